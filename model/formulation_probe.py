#!/usr/bin/env python3
# ============================================================================
# formulation_probe.py
# Element schedule with the review's stricter rules
# ============================================================================

# Options, any combination:
#   --map            every word in the macro of memory map section 5.6
#   --physical       SRAM writes booked where they reach the macro (sequencer section 4.6)
#   --captures       at most one broadcast capture a PE a cycle
#   --two-stages     the loads of stage k wait for every element of stage k - 2
#   --three-stages   the same with stage k - 3, for a stage term of three values
#   --absorb         a pass alone in its cycle rides on a carrier element placed later
#   --floors         also print each phase's issue slots, PE operations, partial
#                    sums, delivery words and chain
#   --reform-e       the corrector forward sweep forms e again from z_aff, five
#                    elements a slack (ds_aff, t_aff - 1, dlambda_aff, p, e)
#   --reform-e-short the same as e r = sigma mu r + m (m + 1), m = n ds_aff, three
#   --lane-stores    stores counted by lane, one word a lane a store
#   --terminal-loads the correction's first step loads x(N)'s words, stage 0 its inputs'
# The stage hold covers every element of the earlier stage, the stores that the
# map adds included, and the probe fails when it counts a port fault.
#   --reciprocals2   two reciprocals an element in the update pass
#   --recips-ctg1    reciprocals in ctg1 in place of itr1
#   --fused          the update pass inside the factor sweep
#   --correction     the corrector solves for its correction, with the factor
#                    pair's stores split over both macros
#   --affine-word    z_aff loaded for the corrector's ratio terms (a sixth word)
#   --factors        U and 1/d stored in place of H^-1, and solved for in the
#                    corrector backward sweep
#   --cholesky       each pivot of the input block gives sqrt(d) and 1/d, both
#                    captured, and 1/l = sqrt(d) (1/d) formed in every PE
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import formulation as f  # noqa: E402

MAP, PHYS, CAPS = '--map' in sys.argv, '--physical' in sys.argv, '--captures' in sys.argv
RECIPROCALS = 2 if '--reciprocals2' in sys.argv else 1
RMACRO = 'ctg1' if '--recips-ctg1' in sys.argv else 'itr1'
f.set_delivery(4)
Base = f.Table
Base.absorb = '--absorb' in sys.argv

def wcycle(op, cycle):
    if not PHYS:
        return cycle
    return cycle + 2 if op.kind == 'ride' else cycle + (14 if op.ps == 'sum4' else 15)

class Probe(Base):
    def __init__(self):
        Base.__init__(self)
        self.captures = set()

    @staticmethod
    def targets(op):
        return op.rf if CAPS and op.kind == 'ride' and op.rf and op.lanes == 1 else ()

    def free(self, op, cycle):
        reads, writes = op.reads, op.writes
        op.reads, op.writes = (), ()
        try:
            if not Base.free(self, op, cycle):
                return False
        finally:
            op.reads, op.writes = reads, writes
        if reads and self.ports[(cycle, 'reads')] + len(reads) > f.DELIVERY['reads']:
            return False
        for m in set(reads):
            if self.ports[(cycle, m)] + reads.count(m) > 2:
                return False
        if writes:
            w = wcycle(op, cycle)
            if self.ports[(w, 'writes')] + len(writes) > 2:
                return False
            for m in writes:
                if self.ports[(w, m, 'write')] or self.ports[(w, m)] + 1 > 2:
                    return False
        return not any((cycle, pe) in self.captures for pe in self.targets(op))

    def take(self, op, cycle):
        reads, writes = op.reads, op.writes
        op.reads, op.writes = (), ()
        Base.take(self, op, cycle)
        op.reads, op.writes = reads, writes
        for m in reads:
            self.ports[(cycle, m)] += 1
        self.ports[(cycle, 'reads')] += len(reads)
        w = wcycle(op, cycle)
        for m in writes:
            self.ports[(w, m)] += 1
            self.ports[(w, m, 'write')] += 1
        self.ports[(w, 'writes')] += len(writes)
        for pe in self.targets(op):
            self.captures.add((cycle, pe))

f.Table = Probe

def faults(ops):
    use, wr, cap = collections.Counter(), collections.Counter(), collections.Counter()
    for op in ops:
        for m in op.reads:
            use[(op.cycle, m)] += 1
        for m in op.writes:
            w = wcycle(op, op.cycle) if PHYS else (op.cycle + 2 if op.kind == 'ride' else op.cycle + (14 if op.ps == 'sum4' else 15))
            use[(w, m)] += 1
            wr[(w, m)] += 1
        if op.kind == 'ride' and op.rf and op.lanes == 1:
            for pe in op.rf:
                cap[(op.cycle, pe)] += 1
    return (sum(1 for n in wr.values() if n > 1), sum(1 for n in use.values() if n > 2),
            sum(1 for n in cap.values() if n > 1))

def run(name, ops):
    for i, op in enumerate(ops):
        f.ops_index[id(op)] = i
    f.schedule(ops)
    ports = collections.Counter()
    for op in ops:
        for m in op.reads + op.writes:
            ports[m] += 1
    cycles = max(o.cycle for o in ops) - min(o.cycle for o in ops) + 1
    two, over, caps = faults(ops)
    # the model's own checks, with port use left to faults() above
    broken = [fault for fault in f.verify(ops) if ' accesses ' not in fault]
    if broken:
        sys.exit('%s: schedule faults: %s' % (name, '; '.join(broken[:5])))
    words = f.live_words(ops)[0]
    print('  %-20s %5d cycles  busiest macro %4d  RF %3d  at the macro: %3d double writes, %3d over two'
          ' accesses; %3d double captures' % (name, cycles, max(ports.values()), words, two, over, caps))
    if two or over or caps:
        sys.exit('%s: port or capture faults, no figure' % name)
    if '--floors' in sys.argv:
        issued = len({op.cycle for op in ops if op.kind in ('pe', 'pass')})
        pe_ops = sum(op.pe_ops for op in ops if op.kind == 'pe')
        sums = sum(1 for op in ops if op.ps)
        words_delivered = sum(op.lanes for op in ops) / 2
        print('  %-20s issued %5d  PE ops %6d  partial sums %5d  delivery words %5d  chain %5d'
              % ('', issued, pe_ops, sums, words_delivered, f.critical_path(ops)))
    return cycles

# factor sweep
class MapSweep(f.Sweep):
    def add(self, name, deps=(), **fields):
        if MAP and name.startswith('load_'):
            word = name.split('_', 3)[3]
            fields['reads'] = {'z': ('itr0',), 'q': ('ctg1',), 'recip_l': (RMACRO,), 'recip_u': (RMACRO,)}.get(word, ('itr1',))
        return f.Sweep.add(self, name, deps, **fields)

FUSED = '--fused' in sys.argv
CORRECTION = '--correction' in sys.argv
# K' rows 0 to 5 in ctg0, rows 6 and 7, kff and H^-1 in ctg1
K_CTG0 = 24 if CORRECTION else 32
FACTORS = '--factors' in sys.argv
# H^-1 takes 16 words, U and 1/d 10
CTG1_WORDS = 8 + f.NU + (10 if FACTORS else 16)
LANES = '--lane-stores' in sys.argv
# by lane: 20 stores write both macros, 8 ctg1 only and 4 ctg0 only
STORES = 32 if LANES and CORRECTION else max(24, CTG1_WORDS) if CORRECTION else 40
CHOLESKY = '--cholesky' in sys.argv


def cholesky(sweep):
    """Pivot elements give sqrt(d) and 1/d together, and every PE forms 1/l = sqrt(d) (1/d)."""
    for pivot in [op for op in sweep.ops if op.name.startswith('piv_')]:
        capture = pivot.exact_users[0]
        capture.rf_words = 2
        scale = f.Op('li' + pivot.name[3:], stage=pivot.stage, group=pivot.group)
        for op in sweep.ops:
            op.deps = [(scale if dep is capture else dep, distance) for dep, distance in op.deps]
        scale.deps.append((capture, f.RF_DISTANCE))
        sweep.ops.insert(sweep.ops.index(capture) + 1, scale)


def factor_sweep():
    sw = MapSweep(16, 'sum8', True, True, False, not FACTORS, True)
    sw.fused = FUSED
    sw.build(10, STORES if MAP else (26 if CORRECTION else 30))
    if CHOLESKY:
        cholesky(sw)
    if MAP:
        for op in list(sw.ops):
            if op.name.startswith('store_'):
                k, word = map(int, op.name.split('_')[1:])
                if k > 0 and CORRECTION and LANES:
                    op.writes = ('ctg0', 'ctg1') if word < 20 else ('ctg1',) if word < 28 else ('ctg0',)
                elif k > 0 and CORRECTION:
                    op.writes = ('ctg0', 'ctg1') if word < min(24, CTG1_WORDS) else \
                        ('ctg1',) if CTG1_WORDS > 24 else ('ctg0',)
                elif k > 0:
                    op.writes = ('ctg0', 'ctg1') if word < 20 else ('ctg0',)
                else:
                    op.writes = ('ctg1',)
                    sw.add(op.name + '_b', list(op.deps), kind=op.kind, pe_ops=0, ps='sum4',
                           writes=('ctg1',), stage=0, group='stores')
    return sw.ops

TWO = '--two-stages' in sys.argv
IN_FLIGHT = 3 if '--three-stages' in sys.argv else 2
TWO = TWO or IN_FLIGHT == 3

class TwoStage(f.Vectors):
    # the stage that is IN_FLIGHT stages earlier in the sweep's own order
    order = 1

    def backward(self, stages):
        self.order = -1
        return f.Vectors.backward(self, stages)

    def hold(self):
        """Loads of stage k wait for every element of the stage IN_FLIGHT earlier."""
        if not TWO:
            return self.ops
        by_stage = collections.defaultdict(list)
        for op in self.ops:
            by_stage[op.stage].append(op)
        for op in self.ops:
            if op.group == 'loads' and op.stage is not None:
                op.deps += [(earlier, 0) for earlier in by_stage.get(op.stage - self.order * IN_FLIGHT, [])]
        return self.ops

def vec():
    v = TwoStage(16, 'sum8')
    v.reciprocals = RECIPROCALS
    v.correction = CORRECTION
    v.affine_word = '--affine-word' in sys.argv
    v.factors = FACTORS
    v.reform_e = 5 if '--reform-e' in sys.argv else 3 if '--reform-e-short' in sys.argv else 0
    v.lane_stores = LANES
    v.terminal_loads = '--terminal-loads' in sys.argv
    return v


def update_pass():
    v = vec(); ops = v.update(10).ops
    if MAP:
        for op in ops:
            parts = op.name.split('_')
            if parts[0] in ('it', 'nt'):
                op.reads = ('itr0',) if int(parts[-1]) % 3 == 0 else ('itr1',)
            elif op.name.startswith('keep_rp_'):
                op.writes = (RMACRO,)
            elif op.name.startswith('rp_'):
                slack = int(parts[-1])
                op.writes = ('itr1',) if RECIPROCALS == 1 or slack >= 12 else ('itr0',)
        if MAP and RECIPROCALS == 2:
            for op in list(ops):
                if op.name.startswith('st_'):
                    op.writes = ('itr1',)
                    v.add(op.name + '_b', list(op.deps), kind=op.kind, pe_ops=0, ps='sum4', pivot=False,
                          writes=('itr1',), group='stores', stage=op.stage)
    return v.hold()

# z, both duals, both reciprocals (the second one z_aff with one reciprocal), z_aff
RATIO = {0: 'itr0', 1: 'itr1', 2: 'itr1', 3: RMACRO, 4: RMACRO if RECIPROCALS == 2 else 'itr0', 5: 'itr0'}


def forward_sweep(corrector):
    v = vec(); ops = v.forward(10, corrector).ops
    if MAP:
        for op in list(ops):
            parts = op.name.split('_')
            if parts[0] in ('x0', 'c'):
                op.reads = ('itr0',)
            elif parts[0] == 'K':
                op.reads = ('ctg0',) if int(parts[-1]) < K_CTG0 else ('ctg1',)
            elif parts[0] == 'r':
                op.reads = (RATIO[int(parts[-1]) % (6 if v.affine_word and corrector else 5)],)
            elif op.name.startswith('keep_x_'):
                op.writes = ('itr0',)
            elif parts[0] == 'dl':
                op.writes = ('itr1',)
                v.add(op.name + '_b', list(op.deps), pe_ops=2, ps='sum4', writes=('itr1',),
                      group='stores', stage=op.stage)
    return v.hold()

GRAD = {0: 'itr0', 1: 'itr1', 2: 'itr1', 3: RMACRO, 4: 'itr0', 5: 'ctg1'}


def backward_sweep():
    v = vec(); ops = v.backward(10).ops
    if MAP:
        for op in ops:
            parts = op.name.split('_')
            if parts[0] == 'K':
                op.reads = ('ctg0',) if int(parts[-1]) < K_CTG0 else ('ctg1',)
            elif parts[0] == 'Pc':
                op.reads = ('ctg0',)
            elif parts[0] in ('Hi', 'kf', 'Ur'):
                op.reads = ('ctg1',)
            elif parts[0] == 'cv':
                op.reads = ('ctg0',) if int(parts[-1]) % 2 == 0 else ('itr0',)
            elif parts[0] == 'g':
                op.reads = (GRAD.get(int(parts[-1]) % 7, op.reads[0]),)
            elif op.name.startswith('keep_kff_'):
                op.writes = ('ctg1',)
    return v.hold()


# the phases in their order in the iteration, and the order of their stages
PHASES = [('factor', factor_sweep, -1)] + ([] if FUSED else [('update', update_pass, 1)]) + [
    ('predictor forward', lambda: forward_sweep(False), 1),
    ('corrector backward', backward_sweep, -1),
    ('corrector forward', lambda: forward_sweep(True), 1)]


def main():
    total = 0
    for name, build, _ in PHASES:
        total += run(name, build())
    print('  iteration %d cycles' % total)


if __name__ == '__main__':
    main()
