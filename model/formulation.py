#!/usr/bin/env python3
# ============================================================================
# formulation.py
# Element schedules of the reformulated iteration
# ============================================================================

import argparse
import collections
import sys

NX, NU, STAGES = 8, 4, 10
COLUMNS = NU + NX                 # [B A]
PES = 8

# distances in element cycles, producer to consumer
RF_DISTANCE = 6
SUM4_DISTANCE = 12                # round trip of today's network
SUM8_DISTANCE = 13                # one more adder stage, 7 of the 9 cycles allowed
PIVOT_OPERAND = 11                # lane 0 sum to the pivot unit

# n, D and g_aff of two elements in the PEs that hold an input and a state element
BARRIER_ELEMENTS = 10

# Broadcast slots of a cycle, one a PE: a word for every PE takes all eight, and
# a word for one PE its lane's four, or one slot with a word a tile and lane.
# The reads of a cycle are the two channels, or four with a word a tile.
DELIVERY = {'slots': {2: 8, 1: 4}, 'reads': 2}


def set_delivery(words):
    DELIVERY['slots'][1] = 4 if words == 2 else 1
    DELIVERY['reads'] = words


class Op:
    __slots__ = ('name', 'kind', 'pe_ops', 'lanes', 'ps', 'pivot', 'reads', 'writes',
                 'deps', 'exact', 'cycle', 'priority', 'stage', 'group', 'exact_users',
                 'rf', 'rf_words', 'rf_from', 'carrier')

    def __init__(self, name, kind='pe', pe_ops=PES, lanes=0, ps=None, pivot=False,
                 reads=(), writes=(), stage=None, group=''):
        self.name = name
        self.kind = kind          # pe: needs a slot; ride: a capture or load on any free slot
        self.pe_ops = pe_ops
        self.lanes = lanes        # broadcast lanes used (0, 1 or 2)
        self.ps = ps              # None, 'sum4', 'sum8'
        self.pivot = pivot
        self.reads = tuple(reads)
        self.writes = tuple(writes)
        self.deps = []            # (op, distance): at least
        self.exact = None         # (op, distance): exactly
        self.cycle = None
        self.priority = 0
        self.stage = stage
        self.group = group
        self.exact_users = []
        self.rf = None            # PEs whose register file the result is written to
        self.rf_words = 1
        self.rf_from = None       # the op whose cycle starts the value, if not this one
        self.carrier = lanes == 2 and kind == 'pe' and ps is None


ALL = tuple(range(PES))
INPUT_PES = tuple(range(NU))


class Sweep:
    def __init__(self, pivot_latency, reduction, merged_check=True, addend_select=True,
                 paired=True, inverse=True, side_pass=True):
        self.ops = []
        # A pass sends a register-file word, read on the B port that an element
        # with a broadcast B leaves idle, as that element's partial sum.
        self.pass_kind = 'pass' if side_pass else 'pe'
        self.paired = paired
        self.inverse = inverse
        self.merged_check = merged_check
        self.addend_select = addend_select
        self.pivot_latency = pivot_latency
        self.reduction = reduction
        self.red_distance = SUM8_DISTANCE if reduction == 'sum8' else SUM4_DISTANCE

    def add(self, name, deps=(), **fields):
        op = Op(name, **fields)
        for dep in deps:
            if dep is not None:
                op.deps.append(dep)
        self.ops.append(op)
        return op

    def exact(self, op, producer, distance):
        op.exact = (producer, distance)
        producer.exact_users.append(op)

    def pivot_distance(self):
        # operand one cycle later through the eight-input sum
        extra = 1 if self.reduction == 'sum8' else 0
        return PIVOT_OPERAND + extra + self.pivot_latency + 1

    # ------------------------------------------------------------ one stage
    def stage(self, k, previous):
        """previous: dict with 'pcol' (op writing column j of P in every PE) and 'p' (vector)."""
        # A stage's loads wait for the reductions of the stage before, and its
        # reductions for the stores of the stage before, so that register-file
        # words are reused from stage to stage.
        window = previous.get('window', [])
        spent = previous.get('spent', [])
        red = self.red_distance
        grp = lambda g: dict(stage=k, group=g)  # noqa: E731
        # x(0) is fixed and A(0) cleared, so stage 0 forms only H, h and their gains
        states = k > 0
        columns = list(range(COLUMNS)) if states else list(range(NU))

        # barrier terms of the slot from z, the duals, the reciprocals and q, each word
        # kept by the PE of its element on a free broadcast lane
        loads = []
        updated = []
        if self.fused:
            # the update of u(k) and x(k) runs here, so z, the duals and the
            # reciprocals are already in the PEs
            updated = self.update_elements(k, range(0 if states else NX, NX + NU), window)
        for element in range(0 if states else NX, NX + NU):
            for word in ('q',) if self.fused else ('z', 'lambda_l', 'lambda_u', 'recip_l', 'recip_u', 'q'):
                memory = 'dyn%d' % (element % 2) if word == 'q' else 'itr%d' % (element % 2)
                load = self.add('load_%d_%d_%s' % (k, element, word), [(op, 0) for op in window],
                                kind='ride', lanes=1, reads=(memory,), **grp('barrier loads'))
                load.rf = (element if element < NX else element - NX + NU,)
                loads.append(load)
        barrier = []
        for step in range(BARRIER_ELEMENTS if states else BARRIER_ELEMENTS // 2):
            deps = [(op, RF_DISTANCE) for op in loads + updated] + \
                [(op, RF_DISTANCE) for op in barrier[-1:]]
            barrier.append(self.add('barrier_%d_%d' % (k, step), deps, **grp('barrier terms')))
        # input terms reach every PE through the eight-input sum
        spread = []
        for word in range(2 * NU):
            s = self.add('spread_%d_%d' % (k, word), [(barrier[-1], RF_DISTANCE)], pe_ops=1,
                         ps=self.reduction, **grp('barrier terms'))
            keep = self.add('keep_spread_%d_%d' % (k, word), kind='ride', lanes=2,
                            **grp('barrier terms'))
            keep.rf = ALL
            self.exact(keep, s, self.red_distance)
            spread.append(keep)
        loads = [barrier[-1]] * 8 + spread
        qd = self.add('qd_%d' % k, [(op, RF_DISTANCE) for op in loads[:8]], **grp('add-ins')) \
            if states else None
        rd = [self.add('rd_%d_%d' % (k, j), [(op, RF_DISTANCE) for op in loads[8:]],
                       **grp('add-ins')) for j in range(NU)]

        # T = P(k+1) [B A], and P(k+1) c(k), with the PE of row j keeping G(j, c)
        tcol = {}
        for c in columns + ['c']:
            last = None
            for j in range(NX):
                deps = [(previous['pcol'][j], RF_DISTANCE)]
                if last is not None:
                    deps.append((last, RF_DISTANCE))
                last = self.add('T_%d_%s_%d' % (k, c, j), deps, lanes=2, reads=('dyn%d' % (j % 2),),
                                **grp('P [B A] and P c'))
                tcol[(c, j)] = last
            tcol[c] = last
        # G(j, c) kept by PE j in the T element, counted from the first of them
        own_row = {}
        for c in columns:
            own_row[c] = self.add('G_own_%d_%d' % (k, c), [(tcol[(c, j)], 0) for j in range(NX)],
                                  kind='mark', pe_ops=0, **grp('P [B A] and P c'))
            own_row[c].rf = ALL
            own_row[c].rf_from = tcol[(c, 0)]
        w = self.add('w_%d' % k, [(tcol['c'], RF_DISTANCE), (previous['p'], RF_DISTANCE)],
                     **grp('P [B A] and P c'))

        # S = [B A]' T through the eight-input sum, each result kept where it is used
        svalue = {}
        order = [(a, b) for a in range(NU) for b in range(a, NU)]
        if states:
            order += [(a, b) for a in range(NU) for b in range(NU, COLUMNS)]
            order += [(a, b) for a in range(NU, COLUMNS) for b in range(a, COLUMNS)]
        order += [(a, 'w') for a in columns]
        for a, b in order:
            tdep = w if b == 'w' else tcol[b]
            s = self.add('S_%d_%s_%s' % (k, a, b), [(tdep, RF_DISTANCE), (own_row[a], RF_DISTANCE)] +
                         [(op, 0) for op in spent], ps=self.reduction, **grp('[B A]\' T reductions'))
            # two lane sums are added by an element in the PEs that keep the entry
            kind = 'ride' if self.reduction == 'sum8' else 'pe'
            keep = self.add('keep_S_%d_%s_%s' % (k, a, b), kind=kind, lanes=2,
                            **grp('[B A]\' T reductions'))
            self.exact(keep, s, red)
            if b == 'w':
                keep.rf = ALL if a < NU else (a - NU,)
            elif b < NU:
                keep.rf = ALL
            elif a < NU:
                keep.rf = (b - NU,)
            else:
                keep.rf = tuple(sorted({a - NU, b - NU}))
            svalue[(a, b)] = keep

        # addends: H + R + D, h + g, E + Q + D, e + g
        # With the addend select, the PE that holds an addend passes it as C of the
        # reduction's product, so the kept entry is complete.
        def addend(name, deps, group='add-ins'):
            if self.addend_select:
                return None
            return self.add(name, deps, **grp(group))

        hfull = {}
        for a, b in order[:10]:
            deps = [(svalue[(a, b)], RF_DISTANCE)]
            if a == b:
                deps.append((rd[a], RF_DISTANCE))
            hfull[(a, b)] = addend('H_%d_%d_%d' % (k, a, b), deps) or svalue[(a, b)]
        hvec = {a: addend('h_%d_%d' % (k, a), [(svalue[(a, 'w')], RF_DISTANCE)] +
                          [(op, RF_DISTANCE) for op in loads[8:]]) or svalue[(a, 'w')]
                for a in range(NU)}
        ecol = {}
        for b in range(NX if states else 0):
            deps = [(svalue[(min(a, b) + NU, max(a, b) + NU)], RF_DISTANCE) for a in range(NX)]
            ecol[b] = (addend('E_%d_%d' % (k, b), deps + [(qd, RF_DISTANCE)]) or
                       self.add('E_%d_%d' % (k, b), deps, kind='mark', pe_ops=0, **grp('add-ins')))
        evec = None if not states else (addend('e_%d' % k, [(svalue[(a, 'w')], RF_DISTANCE) for a in range(NU, COLUMNS)] +
                       [(op, RF_DISTANCE) for op in loads[:8]]) or
                self.add('e_%d' % k, [(svalue[(a, 'w')], RF_DISTANCE) for a in range(NU, COLUMNS)],
                         kind='mark', pe_ops=0, **grp('add-ins')))
        if self.addend_select:
            # the S elements read the diagonal addends
            for a, b in order:
                target = svalue[(a, b)].exact[0]
                if a == b:
                    target.deps.append((rd[a] if a < NU else qd, RF_DISTANCE))
                elif b == 'w':
                    target.deps += [(op, RF_DISTANCE) for op in (loads[8:] if a < NU else loads[:8])]
        zcol = {j: [(svalue[(j, b)], RF_DISTANCE) for b in range(NU, COLUMNS) if states]
                for j in range(NU)}

        # H = U' diag(r) U in every PE, state rows and the vector alongside
        u = dict(hfull)
        hv = dict(hvec)
        z = {j: list(zcol[j]) for j in range(NU)}
        e = evec
        fprime = {}
        pivots = []
        first_pass = {}
        firsti = {}
        zi = {j: [] for j in range(NU)}
        for j in range(NU):
            piv = self.add('piv_%d_%d' % (k, j), [(u[(j, j)], RF_DISTANCE)], pe_ops=1,
                           ps='sum4', pivot=True, **grp('input block'))
            pivots.append(piv)
            if not self.merged_check:
                self.add('sqrt_%d_%d' % (k, j), [(u[(j, j)], RF_DISTANCE)], pe_ops=1, ps='sum4',
                         pivot=True, **grp('input block'))
            rcap = self.add('keep_r_%d_%d' % (k, j), kind='ride', lanes=2, **grp('input block'))
            rcap.rf = ALL
            self.exact(rcap, piv, self.pivot_distance())
            for jj in range(j + 1, NU):
                fprime[(j, jj)] = self.add('fp_%d_%d_%d' % (k, j, jj),
                                           [(rcap, RF_DISTANCE), (u[(j, jj)], RF_DISTANCE)],
                                           **grp('input block'))
            for a in range(j + 1, NU):
                for b in range(a, NU):
                    u[(a, b)] = self.add('U_%d_%d_%d_%d' % (k, j, a, b),
                                         [(fprime[(j, a)], RF_DISTANCE), (u[(j, b)], RF_DISTANCE),
                                          (u[(a, b)], RF_DISTANCE)], **grp('input block'))
                hv[a] = self.add('hv_%d_%d_%d' % (k, j, a), [(fprime[(j, a)], RF_DISTANCE),
                                 (hv[j], RF_DISTANCE), (hv[a], RF_DISTANCE)], **grp('input block'))

            first_pass[j] = rcap
            if states:
                # state rows: f = Z(:, j) r(j), passed out of the PE that formed it
                fdeps = [(rcap, RF_DISTANCE)] + z[j]
                passes = []
                count = NX // 2 if self.paired else NX
                fvalue = self.add('f_%d_%d' % (k, j), fdeps, **grp('state rows'))
                for b in range(count):
                    f = self.add('fpass_%d_%d_%d' % (k, j, b), [(fvalue, RF_DISTANCE)],
                                 kind=self.pass_kind, pe_ops=0,
                                 ps='sum4' if self.paired else self.reduction, **grp('state rows'))
                    passes.append(f)
                first_pass[j] = fvalue
                for jj in range(j + 1, NU):
                    z[jj] = z[jj] + [(self.add('Z_%d_%d_%d' % (k, j, jj),
                                               [(passes[0], RF_DISTANCE), (u[(j, jj)], RF_DISTANCE)] + z[jj],
                                               **grp('state rows')), RF_DISTANCE)]
            if self.inverse:
                # columns of H^-1 as rows of the identity in PEs 0 to 3
                fi = self.add('fI_%d_%d' % (k, j), [(rcap, RF_DISTANCE)] + zi[j], pe_ops=NU,
                              **grp('inverse rows'))
                firsti[j] = fi
                for jj in range(j + 1, NU):
                    zi[jj] = zi[jj] + [(self.add('ZI_%d_%d_%d' % (k, j, jj),
                                                 [(fi, RF_DISTANCE), (u[(j, jj)], RF_DISTANCE)] + zi[jj],
                                                 pe_ops=NU, **grp('inverse rows')), RF_DISTANCE)]
            if states:
                e = self.add('ev_%d_%d' % (k, j), [(passes[0], RF_DISTANCE), (hv[j], RF_DISTANCE),
                                                   (e, RF_DISTANCE)], **grp('state rows'))
                if self.paired:
                    # each pass carries f of rows b and b + 4. The first update takes both
                    # lanes' words and keeps the other lane's, the second reads it back.
                    for b in range(NX // 2):
                        first = self.add('UE_%d_%d_%d' % (k, j, b), [(ecol[b], RF_DISTANCE),
                                         (ecol[b + 4], RF_DISTANCE)] + z[j], lanes=2, **grp('P(k) updates'))
                        self.exact(first, passes[b], SUM4_DISTANCE)
                        first.rf_words = 2
                        second = self.add('UE_%d_%d_%d' % (k, j, b + 4), [(first, RF_DISTANCE)] + z[j],
                                          **grp('P(k) updates'))
                        ecol[b] = ecol[b + 4] = second
                else:
                    for b in range(NX):
                        upd = self.add('UE_%d_%d_%d' % (k, j, b), [(ecol[b], RF_DISTANCE)] + z[j],
                                       lanes=2, **grp('P(k) updates'))
                        self.exact(upd, passes[b], red)
                        ecol[b] = upd

        # gains K' and kff by back substitution, kept for the solves
        gains = {}
        for j in reversed(range(NU)):
            for vector in ('K', 'kff') if states else ('kff',):
                deps = [(first_pass[j], RF_DISTANCE)] + z[j]
                if vector == 'kff':
                    gains[(vector, j)] = self.add('g_%d_%d' % (k, j), deps + [(hv[j], RF_DISTANCE)],
                                                  **grp('gains'))
                else:
                    gains[(vector, j)] = first_pass[j]
                for jj in range(j + 1, NU):
                    gains[(vector, j)] = self.add('%s_%d_%d_%d' % (vector, k, j, jj),
                                                  [(gains[(vector, j)], RF_DISTANCE),
                                                   (gains[(vector, jj)], RF_DISTANCE),
                                                   (fprime[(j, jj)], RF_DISTANCE)], **grp('gains'))
            if self.inverse:
                gains[('inv', j)] = firsti[j]
                for jj in range(j + 1, NU):
                    gains[('inv', j)] = self.add('inv_%d_%d_%d' % (k, j, jj),
                                                 [(gains[('inv', j)], RF_DISTANCE),
                                                  (gains[('inv', jj)], RF_DISTANCE),
                                                  (fprime[(j, jj)], RF_DISTANCE)], pe_ops=NU,
                                                 **grp('inverse rows'))
        kdone = list(gains.values())
        stores = []
        # gains, kff, H^-1 (or U and 1/d) and P c at two words an element; stage 0
        # only kff and H^-1
        inverse_words = NU * NU if self.inverse else NU * (NU + 1) // 2
        for word in range(self.store_words if states else (NU + inverse_words) // 2):
            stores.append(self.add('store_%d_%d' % (k, word), [(op, RF_DISTANCE) for op in kdone],
                                   kind=self.pass_kind, pe_ops=0, ps='sum4', writes=('ctg0', 'ctg1'), **grp('stores')))

        first_reductions = [op.exact[0] for op in svalue.values()][:1]
        return {'pcol': ecol, 'p': e, 'window': first_reductions, 'spent': stores}

    def update_elements(self, k, elements, window):
        """Step, reciprocals, stores and mu of the given elements, inside the factor sweep."""
        grp = dict(stage=k, group='update')
        loads = []
        for element in elements:
            for word in ('z', 'z_plus', 'lambda_l', 'lambda_u', 'step_l', 'step_u'):
                memory = 'itr0' if word.startswith('z') else 'itr1'
                load = self.add('fuse_%d_%d_%s' % (k, element, word), [(op, 0) for op in window],
                                kind='ride', lanes=1, reads=(memory,), **grp)
                load.rf = (element if element < NX else element - NX + NU,)
                loads.append(load)
        rounds = 2 if max(elements) >= NX else 1
        ends = []
        for chain in range(2 * rounds):
            last = None
            for step in range(5):
                deps = [(op, RF_DISTANCE) for op in loads] + ([(last, RF_DISTANCE)] if last else [])
                last = self.add('fupd_%d_%d_%d' % (k, chain, step), deps, lanes=2 if step < 2 else 0,
                                **grp)
                last.carrier = step < 2
            ends.append(last)
        kept = []
        for index, element in enumerate(elements):
            pe = element if element < NX else element - NX + NU
            for side in range(2):
                piv = self.add('frp_%d_%d_%d' % (k, element, side), [(op, RF_DISTANCE) for op in ends],
                               kind=self.pass_kind, pe_ops=0, ps='sum4', pivot=True, **grp)
                keep = self.add('keep_frp_%d_%d_%d' % (k, element, side), kind='ride', lanes=1,
                                writes=('itr1',), **grp)
                keep.rf = (pe,)
                self.exact(keep, piv, self.pivot_distance())
                kept.append(keep)
            # z and lambda_l, then lambda_u
            self.add('fst_%d_%d_a' % (k, element), [(op, RF_DISTANCE) for op in ends],
                     kind=self.pass_kind, pe_ops=0, ps='sum4', writes=('itr0', 'itr1'), **grp)
            self.add('fst_%d_%d_b' % (k, element), [(op, RF_DISTANCE) for op in ends],
                     kind=self.pass_kind, pe_ops=0, ps='sum4', writes=('itr1',), **grp)
        self.mu = [self.add('fmu_%d_%d' % (k, chain), [(ends[chain], RF_DISTANCE)] +
                            ([(self.mu[chain], RF_DISTANCE)] if chain < len(self.mu) else []), **grp)
                   for chain in range(len(ends))]
        return ends + kept

    def terminal(self):
        pcol = {}
        updated = self.update_elements(STAGES, range(NX), []) if self.fused else []
        for b in range(NX):
            pcol[b] = self.add('PN_%d' % b, [(op, RF_DISTANCE) for op in updated], stage=STAGES,
                               group='terminal')
        p = self.add('pN', [(op, RF_DISTANCE) for op in updated], stage=STAGES, group='terminal')
        return {'pcol': pcol, 'p': p}

    fused = False

    def build(self, stages, store_words):
        self.store_words = store_words
        self.mu = []
        state = self.terminal()
        for k in reversed(range(stages)):
            state = self.stage(k, state)
        if self.fused:
            total = self.add('mu_sum', [(op, RF_DISTANCE) for op in self.mu], ps=self.reduction,
                             stage=-1, group='update')
            keep = self.add('keep_mu_sum', kind='ride', lanes=2, stage=-1, group='update')
            keep.rf = ALL
            self.exact(keep, total, self.red_distance)
            self.add('mu_scale', [(keep, RF_DISTANCE)], stage=-1, group='update')
        return self


# ---------------------------------------------------------------- vector phases
# Element e of a slot lives in one PE: state g in PE g, input j in PE 4 + j, so
# PEs 4 to 7 run each per-element step twice.

def element_pe(element):
    return element if element < NX else NU + element - NX


ELEMENT_ROUNDS = 2
# The load image holds the Newton point and the dual steps in the iterate pair,
# and the stored gains fill the factor pair, so they stay there.
NEWTON_PAIR = 'itr'


class Vectors(Sweep):
    def load(self, name, pe, memory, deps=(), group='loads'):
        op = self.add(name, deps, kind='ride', lanes=2 if pe is None else 1, reads=(memory,),
                      group=group, stage=self.k)
        op.rf = ALL if pe is None else (pe,)
        return op

    def loads(self, prefix, words, memory, deps=()):
        """words: list of target PEs, None for every PE."""
        return [self.load('%s_%d_%d' % (prefix, self.k, index), pe,
                          '%s%d' % (memory, index % 2), deps)
                for index, pe in enumerate(words)]

    def reduce(self, name, deps, keep_pes, writes=(), group='products'):
        s = self.add(name, deps, ps='sum8', group=group, stage=self.k)
        keep = self.add('keep_' + name, kind='ride', lanes=2 if keep_pes is None or
                        len(keep_pes) > 1 else 1, writes=writes, group=group, stage=self.k)
        keep.rf = ALL if keep_pes is None else keep_pes
        self.exact(keep, s, SUM8_DISTANCE)
        return keep

    def steps(self, name, count, deps, group):
        ops = []
        for step in range(count):
            ops.append(self.add('%s_%d_%d' % (name, self.k, step),
                                list(deps) + [(op, RF_DISTANCE) for op in ops[-1:]],
                                group=group, stage=self.k))
        return ops

    def rf(self, ops):
        return [(op, RF_DISTANCE) for op in ops]

    def chains(self, name, count, length, deps, group, alpha=0):
        """Independent chains of dependent steps, one a slack; the first alpha take the
        step length from the broadcast."""
        ends = []
        for chain in range(count):
            steps = self.steps('%s%d' % (name, chain), length, deps, group)
            for step in steps[:alpha]:
                step.lanes = 2
                step.carrier = True
            ends.append(steps[-1])
        return ends

    def window(self):
        """Loads of a stage wait for the first step of the stage before."""
        return [(op, 0) for op in self.previous[:1]]

    # ------------------------------------------------------------ update pass
    reciprocals = 2

    def update(self, stages):
        self.previous = []
        accumulators = []
        for k in range(stages):
            self.k = k
            # z and the duals, then the Newton point and the dual steps
            data = self.loads('it', [element_pe(e) for e in range(NX + NU) for _ in range(3)], 'itr',
                              self.window())
            data += self.loads('nt', [element_pe(e) for e in range(NX + NU) for _ in range(3)], NEWTON_PAIR,
                               self.window())
            # z, both slacks, both duals, the floored slacks and s lambda, a chain a slack
            # one reciprocal of s_l s_u an element needs two more steps for 1/s_l and 1/s_u
            length = 5 if self.reciprocals == 2 else 6
            ops = self.chains('upd', 2 * ELEMENT_ROUNDS, length, self.rf(data), 'update steps', alpha=2)
            self.previous = ops
            # one reciprocal a cycle, kept by its PE and written to the iterate pair; the
            # other lane passes z or a dual to its store
            stores = (NX + NU) * 3
            reciprocals = (NX + NU) * self.reciprocals
            for slack in range(reciprocals):
                writes = ('itr%d' % (1 - slack % 2),) if slack < stores else ()
                piv = self.add('rp_%d_%d' % (k, slack), self.rf(ops), kind=self.pass_kind, pe_ops=0, ps='sum4',
                               pivot=True, writes=writes, group='reciprocals', stage=k)
                keep = self.add('keep_rp_%d_%d' % (k, slack), kind='ride', lanes=1,
                                writes=('itr%d' % (slack % 2),), group='reciprocals', stage=k)
                keep.rf = (element_pe(slack // self.reciprocals),)
                self.exact(keep, piv, self.pivot_distance())
            for word in range(reciprocals, stores, 2):
                self.add('st_%d_%d' % (k, word), self.rf(ops), kind=self.pass_kind, pe_ops=0, ps='sum4',
                         writes=('itr0', 'itr1'), group='stores', stage=k)
            accumulators = [self.steps('mu%d' % chain, 1, self.rf(ops) + self.rf(accumulators[chain:chain + 1]),
                                       'update steps')[-1] for chain in range(2 * ELEMENT_ROUNDS)]
        self.k = stages
        total = self.reduce('mu_sum', self.rf(accumulators), None, group='tail')
        self.steps('mu_scale', 2, self.rf([total]), 'tail')
        return self

    # ------------------------------------------------------------ forward sweep
    # The corrector solves for its correction to the affine point, so the
    # predictor leaves two words an element for its gradient.
    correction = False
    # z_aff for e = sigma mu - ds_aff dlambda_aff in the corrector's ratio terms
    affine_word = False
    # elements a slack that form e again from z_aff in the corrector's ratio terms
    reform_e = 0
    # a store sends one word a lane, from the PE that holds it
    lane_stores = False
    # dw(N - 1) loads a and v of x(N), and stage 0 loads its inputs' words only
    terminal_loads = False

    def forward(self, stages, corrector):
        self.k = 0
        self.previous = []
        x = self.loads('x0', range(NX), 'itr')
        accumulators = []
        finished = []
        terms = not corrector and self.correction
        ratio_steps = 7 + self.reform_e if corrector else 5
        for k in range(stages):
            self.k = k
            gains = self.loads('K', [s for s in range(NX) for _ in range(NU)] + list(range(NU)), 'ctg',
                               self.window())
            columns = self.loads('A', [s for s in range(NX) for _ in range(NX)], 'dyn', self.window())
            columns += self.loads('B', [j for j in range(NU) for _ in range(NX)], 'dyn', self.window())
            columns += self.loads('c', range(NX), 'dyn', self.window())
            # ratio words of a stage wait until the ratio terms of two stages before are done
            words = 6 if corrector and self.affine_word else 5
            ratio = self.loads('r', [element_pe(e) for e in range(NX + NU) for _ in range(words)], 'itr',
                               self.window() + [(op, 0) for op in finished[-2:-1]])
            u = [self.reduce('u_%d_%d' % (k, j), self.rf(x) + self.rf(gains), None,
                             writes=('itr0',)) for j in range(NU)]
            partial = [self.add('p_%d_%d' % (k, g), self.rf(x) + self.rf(columns), group='products',
                                stage=k) for g in range(NX)]
            self.previous = u
            x = [self.reduce('x_%d_%d' % (k, g), self.rf([partial[g]]) + self.rf(u) + self.rf(columns),
                             (g,), writes=('itr1',)) for g in range(NX)]
            steps = self.chains('ratio', 2 * ELEMENT_ROUNDS, ratio_steps,
                                self.rf(x) + self.rf(u) + self.rf(ratio), 'ratio terms')
            finished.append(steps[-1])
            # step minimum and, in the predictor, the sum of ds dlambda
            accumulators = [self.steps('acc%d' % chain, 1, self.rf(steps) +
                                       self.rf(accumulators[chain:chain + 1]), 'ratio terms')[-1]
                            for chain in range(2 * ELEMENT_ROUNDS)]
            if corrector:
                for word in range(NX + NU):
                    self.add('dl_%d_%d' % (k, word), self.rf(steps), pe_ops=2, ps='sum4',
                             writes=('itr0', 'itr1'), group='stores', stage=k)
            if terms:
                # a = p_l n_l - p_u n_u after both slacks' chains, and v = n_u - n_l
                # once n_l is formed, then one store a lane
                terms = []
                for chain in range(ELEMENT_ROUNDS):
                    lower, upper = steps[2 * chain], steps[2 * chain + 1]
                    product = self.add('pn_%d_%d' % (k, chain), self.rf([upper]), group='ratio terms',
                                       stage=k)
                    terms.append(self.add('a_%d_%d' % (k, chain), self.rf([lower, product]),
                                          group='ratio terms', stage=k))
                    terms.append(self.add('v_%d_%d' % (k, chain), [(op, 2 * RF_DISTANCE) for op in ratio],
                                          group='ratio terms', stage=k))
                # lane 1 holds 16 of the 24 words: 8 stores write both macros, 4 each one
                targets = [('ctg0', 'itr0')] * 8 + [('ctg0',)] * 4 + [('itr0',)] * 4 \
                    if self.lane_stores else [('ctg0', 'itr0')] * (NX + NU)
                for word, writes in enumerate(targets):
                    self.add('cs_%d_%d' % (k, word), self.rf(terms), kind=self.pass_kind, pe_ops=0,
                             ps='sum4', writes=writes, group='stores', stage=k)
        self.k = stages
        low = self.reduce('step_min', self.rf(accumulators), None, group='tail')
        piv = self.add('step_recip', self.rf([low]), pe_ops=1, ps='sum4', pivot=True, group='tail',
                       stage=stages)
        keep = self.add('keep_step', kind='ride', lanes=2, group='tail', stage=stages)
        keep.rf = ALL
        self.exact(keep, piv, self.pivot_distance())
        self.steps('step', 2, self.rf([keep]), 'tail')
        return self

    # ------------------------------------------------------------ corrector backward sweep
    def backward(self, stages):
        self.k = stages
        self.previous = []
        start = []
        if self.correction and self.terminal_loads:
            start = self.rf(self.loads('cv', [element_pe(e) for e in range(NX) for _ in range(2)], 'ctg'))
        w = self.steps('w_start', 1, start, 'products')
        for k in reversed(range(stages)):
            self.k = k
            rows = self.loads('G', [s for s in range(NX) for _ in range(COLUMNS)], 'dyn', self.window())
            gains = self.loads('K', [s for s in range(NX) for _ in range(NU)], 'ctg', self.window())
            if self.factors:
                # U and 1/d of the input block, for every PE
                inverse = self.loads('Ur', [None] * (NU * (NU - 1) // 2 + NU), 'ctg', self.window())
            else:
                inverse = self.loads('Hi', [j for j in range(NU) for _ in range(NU)], 'ctg', self.window())
            if self.correction:
                # the correction's gradient is sigma mu v + a, and c(k) has no part in it
                pc = []
                affine = self.loads('kf', [None if self.factors else j for j in range(NU)], 'ctg',
                                    self.window())
                first = NX if k == 0 and self.terminal_loads else 0
                data = self.loads('cv', [element_pe(e) for e in range(first, NX + NU) for _ in range(2)],
                                  'ctg', self.window())
                gradient = self.chains('grad', ELEMENT_ROUNDS, 1, self.rf(data), 'gradient')
            else:
                affine = []
                pc = self.loads('Pc', range(NX), 'ctg', self.window())
                data = self.loads('g', [element_pe(e) for e in range(NX + NU) for _ in range(7)], 'itr',
                                  self.window())
                gradient = self.chains('grad', 2 * ELEMENT_ROUNDS, 5, self.rf(data), 'gradient')
            h = [self.reduce('h_%d_%d' % (k, j), self.rf(w) + self.rf(rows) + self.rf(gradient), None)
                 for j in range(NU)]
            self.previous = h
            aw = [self.reduce('aw_%d_%d' % (k, g), self.rf(w) + self.rf(rows) + self.rf(gradient), (g,))
                  for g in range(NX)]
            if self.factors:
                self.solve(k, h, inverse, affine)
            else:
                for j in range(NU):
                    self.reduce('kff_%d_%d' % (k, j), self.rf(h) + self.rf(inverse) + self.rf(affine), (),
                                writes=('ctg0',))
            chain = self.steps('pw', NU, self.rf(h) + self.rf(aw) + self.rf(gains), 'products')
            if self.correction:
                w = chain[-1:]
            else:
                w = self.steps('w', 1, self.rf(chain) + self.rf(pc), 'products')
        return self

    factors = False

    def solve(self, k, h, factors, affine):
        """kff' = kff + U^-1 diag(1/d) U'^-1 h in every PE, off the sweep's chain."""
        grp = dict(group='input solve', stage=k)
        base = self.rf(factors) + self.rf(affine)
        y = {}
        for j in range(NU):
            last = None
            for i in range(j):
                deps = base + self.rf(h) + self.rf([y[i]]) + ([(last, RF_DISTANCE)] if last else [])
                last = self.add('fs_%d_%d_%d' % (k, j, i), deps, **grp)
            y[j] = last if last else h[j]
        z = {j: self.add('sc_%d_%d' % (k, j), base + self.rf([y[j]]), **grp) for j in range(NU)}
        x = {}
        for j in reversed(range(NU)):
            last = None
            for i in reversed(range(j + 1, NU)):
                deps = base + self.rf([z[j], x[i]]) + ([(last, RF_DISTANCE)] if last else [])
                last = self.add('bs_%d_%d_%d' % (k, j, i), deps, **grp)
            x[j] = last if last else z[j]
        total = [self.add('kp_%d_%d' % (k, j), base + self.rf([x[j]]), **grp) for j in range(NU)]
        for word in range(NU // 2):
            self.add('skp_%d_%d' % (k, word), self.rf(total), kind=self.pass_kind, pe_ops=0, ps='sum4',
                     writes=('ctg1',), group='stores', stage=k)


# ---------------------------------------------------------------- scheduler

def producers(op):
    return [dep for dep, _ in op.deps] + ([op.exact[0]] if op.exact else [])


def topological(ops):
    """The ops with every producer ahead of its users, whatever order they were built in."""
    users = collections.defaultdict(list)
    waiting = {}
    for op in ops:
        waiting[id(op)] = len(producers(op))
        for dep in producers(op):
            users[id(dep)].append(op)
    order = [op for op in ops if not waiting[id(op)]]
    for op in order:
        for user in users[id(op)]:
            waiting[id(user)] -= 1
            if not waiting[id(user)]:
                order.append(user)
    if len(order) != len(ops):
        raise RuntimeError('the element graph has a cycle')
    return order


def longest_paths(ops):
    users = collections.defaultdict(list)
    for op in ops:
        for dep, distance in op.deps:
            users[id(dep)].append((op, distance))
        if op.exact:
            users[id(op.exact[0])].append((op, op.exact[1]))
    for op in reversed(topological(ops)):
        tail = 0
        for user, distance in users[id(op)]:
            tail = max(tail, user.priority + distance)
        op.priority = tail + 1


class Table:
    def __init__(self):
        self.slot = {}
        self.lanes = collections.Counter()
        self.ports = collections.Counter()
        self.pivot = set()
        self.carried = set()

    # With absorb set, a pass alone in its cycle gives the cycle to a carrier
    # element placed later and rides on it.
    absorb = False

    def free(self, op, cycle):
        if op.kind == 'pe' and cycle in self.slot and not self.absorbs(op, cycle):
            return False
        if op.kind == 'pass' and cycle in self.slot and (not self.slot[cycle].carrier or
                                                         cycle in self.carried):
            return False
        if op.lanes and self.lanes[cycle] + DELIVERY['slots'][op.lanes] > PES:
            return False
        if op.pivot and cycle in self.pivot:
            return False
        if op.reads and self.ports[(cycle, 'reads')] + len(op.reads) > DELIVERY['reads']:
            return False
        if op.writes and self.ports[(cycle, 'writes')] + len(op.writes) > 2:
            return False
        for memory in op.writes:
            if self.ports[(cycle, memory, 'write')]:
                return False
        for memory in set(op.reads + op.writes):
            if self.ports[(cycle, memory)] + (op.reads + op.writes).count(memory) > 2:
                return False
        return True

    def absorbs(self, op, cycle):
        return (self.absorb and op.carrier and self.slot[cycle].kind == 'pass' and
                cycle not in self.carried)

    def take(self, op, cycle):
        if op.kind == 'pass' and cycle in self.slot:
            self.carried.add(cycle)
        elif op.kind == 'pe' and cycle in self.slot:
            self.carried.add(cycle)
            self.slot[cycle] = op
        elif op.kind in ('pe', 'pass'):
            self.slot[cycle] = op
        self.lanes[cycle] += DELIVERY['slots'][op.lanes] if op.lanes else 0
        if op.pivot:
            self.pivot.add(cycle)
        for memory in op.reads + op.writes:
            self.ports[(cycle, memory)] += 1
        for memory in op.writes:
            self.ports[(cycle, memory, 'write')] += 1
        self.ports[(cycle, 'reads')] += len(op.reads)
        self.ports[(cycle, 'writes')] += len(op.writes)
        op.cycle = cycle


def schedule(ops):
    longest_paths(ops)
    table = Table()
    # topological list scheduling in order of the longest path to the end
    indegree = {id(op): 0 for op in ops}
    users = collections.defaultdict(list)
    for op in ops:
        needs = [dep for dep, _ in op.deps]
        for user in op.exact_users:
            needs += [dep for dep, _ in user.deps]
        needs = [dep for dep in needs if dep.exact is None or dep is not op]
        for dep in set(map(id, needs)):
            indegree[id(op)] += 1
            users[dep].append(op)
    ready = [op for op in ops if op.exact is None and indegree[id(op)] == 0]
    while ready:
        ready.sort(key=lambda op: (-op.priority, ops_index[id(op)]))
        op = ready.pop(0)
        place(op, table)
        for done in [op] + op.exact_users:
            for user in users[id(done)]:
                indegree[id(user)] -= 1
                if indegree[id(user)] == 0 and user.exact is None:
                    ready.append(user)
    missing = [op.name for op in ops if op.cycle is None]
    if missing:
        raise RuntimeError('unscheduled: %s' % ', '.join(missing[:5]))
    return table


def earliest(op):
    start = 0
    for dep, distance in op.deps:
        if dep.cycle is None:
            raise RuntimeError('%s placed before %s' % (op.name, dep.name))
        start = max(start, dep.cycle + distance)
    return start


def place(op, table):
    start = earliest(op)
    for user in op.exact_users:
        distance = user.exact[1]
        start = max(start, earliest(user) - distance)
    cycle = start
    while True:
        if table.free(op, cycle) and all(table.free(user, cycle + user.exact[1])
                                         for user in op.exact_users):
            break
        cycle += 1
    table.take(op, cycle)
    for user in op.exact_users:
        table.take(user, cycle + user.exact[1])


ops_index = {}


def verify(ops):
    """Every rule of the schedule, checked again from the placed cycles."""
    faults = []
    slots = collections.Counter(op.cycle for op in ops if op.kind == 'pe')
    faults += ['two elements in cycle %d' % cycle for cycle, count in slots.items() if count > 1]
    carriers = {op.cycle: op for op in ops if op.kind == 'pe'}
    passes = collections.Counter(op.cycle for op in ops if op.kind == 'pass')
    for cycle, count in passes.items():
        host = carriers.get(cycle)
        if count > 1 or (host is not None and not host.carrier):
            faults.append('pass in cycle %d without a free B port' % cycle)
    for op in ops:
        for dep, distance in op.deps:
            if op.cycle < dep.cycle + distance:
                faults.append('%s %d cycles after %s, needs %d' % (op.name, op.cycle - dep.cycle,
                                                                   dep.name, distance))
        if op.exact and op.cycle != op.exact[0].cycle + op.exact[1]:
            faults.append('%s not exactly %d after %s' % (op.name, op.exact[1], op.exact[0].name))
    lanes = collections.Counter()
    pivots = collections.Counter()
    access = collections.Counter()
    for op in ops:
        lanes[op.cycle] += DELIVERY['slots'][op.lanes] if op.lanes else 0
        pivots[op.cycle] += op.pivot
        access[(op.cycle, 'reads')] += len(op.reads)
        access[(op.cycle, 'writes')] += len(op.writes)
        for memory in op.reads + op.writes:
            access[(op.cycle, memory)] += 1
        for memory in op.writes:
            access[(op.cycle, memory, 'write')] += 1
    faults += ['%d broadcast slots in cycle %d' % (n, c) for c, n in lanes.items() if n > PES]
    faults += ['%d pivot operations in cycle %d' % (n, c) for c, n in pivots.items() if n > 1]
    for key, count in access.items():
        limit = 1 if key[-1] == 'write' else DELIVERY['reads'] if key[-1] == 'reads' else 2
        if count > limit:
            faults.append('%d accesses %s' % (count, key))
    return faults


def self_test(sweep):
    """The checker must reject a schedule with one exact consumer moved."""
    faults = verify(sweep.ops)
    if faults:
        print('schedule faults: %s' % '; '.join(faults[:5]))
        return 1
    moved = next(op for op in sweep.ops if op.exact and op.kind == 'pe')
    moved.cycle += 1
    caught = verify(sweep.ops)
    moved.cycle -= 1
    if not caught:
        print('self-test: a moved exact consumer was not caught')
        return 1
    print('self-test: schedule clean, moved %s caught (%s)' % (moved.name, caught[0]))
    return 0


# ---------------------------------------------------------------- register files
# Persistent words of every PE: Q row, R row, 1.0 and four bounds
PERSISTENT_WORDS = 8 + NU + 1 + 4


def written(op):
    if op.rf is not None:
        return op.rf
    if op.kind != 'pe' or op.ps or op.pivot or op.group == 'stores':
        return ()
    return ALL if op.pe_ops == PES else INPUT_PES if op.pe_ops == NU else ()


def live_words(ops):
    """Largest count of live register-file words in any PE, and that PE."""
    readers = collections.defaultdict(list)
    for op in ops:
        for dep, distance in op.deps:
            if distance == RF_DISTANCE:
                readers[id(dep)].append(op)

    def last_read(op, seen=()):
        last = None
        for reader in readers[id(op)]:
            if reader.kind == 'mark' and not written(reader):
                cycle = last_read(reader)
            else:
                cycle = reader.cycle
            if cycle is not None and (last is None or cycle > last):
                last = cycle
        return last

    events = collections.defaultdict(collections.Counter)
    for op in ops:
        pes = written(op)
        if not pes:
            continue
        end = last_read(op)
        start = (op.rf_from or op).cycle + RF_DISTANCE
        if end is None or end < start:
            continue
        for pe in pes:
            events[pe][start] += op.rf_words
            events[pe][end + 1] -= op.rf_words
    best = (0, None, None)
    for pe, counter in events.items():
        level = 0
        for cycle in sorted(counter):
            level += counter[cycle]
            if level > best[0]:
                best = (level, pe, cycle)
    return best[0] + PERSISTENT_WORDS, best[1], best[2]


# ---------------------------------------------------------------- report

def report(sweep, table):
    ops = sweep.ops
    first = min(op.cycle for op in ops)
    last = max(op.cycle for op in ops)
    busy = set(table.slot) | {op.cycle for op in ops if op.kind in ('ride', 'pass')}
    issued = len(busy)
    pe_ops = sum(op.pe_ops for op in ops if op.kind == 'pe')
    reductions = sum(1 for op in ops if op.ps)
    lane_words = sum(op.lanes for op in ops) / 2
    ports = collections.Counter()
    for op in ops:
        for memory in op.reads + op.writes:
            ports[memory] += 1
    ends = {}
    for op in ops:
        if op.group == 'P(k) updates':
            ends[op.stage] = max(ends.get(op.stage, 0), op.cycle)
    return {'cycles': last - first + 1, 'issued': issued, 'pe_ops': pe_ops,
            'reductions': reductions, 'broadcast': lane_words, 'ports': ports,
            'chain': critical_path(ops), 'groups': group_counts(ops), 'ends': ends}


def critical_path(ops):
    """Longest path with unlimited issue. A late input of an exact consumer does not
    hold back its producer here, so the figure is a lower bound."""
    finish = {}
    for op in topological(ops):
        start = 0
        for dep, distance in op.deps:
            start = max(start, finish[id(dep)] + distance)
        if op.exact:
            start = max(start, finish[id(op.exact[0])] + op.exact[1])
        finish[id(op)] = start
    return max(finish.values()) + 1


def group_counts(ops):
    counts = collections.Counter()
    for op in ops:
        if op.kind == 'pe':
            counts[op.group] += 1
    return counts


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--pivot', type=int, default=16, help='pivot latency P')
    parser.add_argument('--reduction', choices=('sum4', 'sum8'), default='sum8')
    parser.add_argument('--stages', type=int, default=STAGES)
    switches = [
        ('--self-test', None),
        ('--fused', 'the update pass inside the factor sweep, two reciprocals an element'),
        ('--paired-passes', 'two f words a pass, one a lane, with the other lane kept'),
        ('--no-inverse', 'H^-1 not formed'),
        ('--pass-elements', 'every pass in an element of its own'),
        ('--separate-check', 'square-root check in an element of its own'),
        ('--addend-elements', 'addends in elements of their own'),
        ('--correction', 'the corrector solves for its correction to the affine point'),
        ('--factors', 'U and 1/d stored in place of H^-1 and solved for in the corrector'),
        ('--affine-word', 'z_aff loaded for the corrector\'s ratio terms'),
        ('--absorb', 'a pass alone in its cycle rides on a carrier element placed later'),
    ]
    for flag, text in switches:
        parser.add_argument(flag, action='store_true', help=text)
    parser.add_argument('--delivery', type=int, choices=(2, 4), default=4,
                        help='words a cycle that differ between PEs, 2 today, 4 with a word a tile')
    parser.add_argument('--reciprocals', type=int, choices=(1, 2), default=1,
                        help='reciprocals an element in the update pass')
    parser.add_argument('--stores', type=int, help='store elements a stage (30, or 26 with --correction)')
    args = parser.parse_args(argv)
    if args.factors:
        args.no_inverse = True
    if args.stores is None:
        args.stores = (23 if args.factors else 26) if args.correction else 30
    set_delivery(args.delivery)
    Table.absorb = args.absorb
    sweep = Sweep(args.pivot, args.reduction, not args.separate_check,
                  not args.addend_elements, args.paired_passes,
                  not args.no_inverse, not args.pass_elements)
    sweep.fused = args.fused
    sweep.build(args.stages, args.stores)
    for index, op in enumerate(sweep.ops):
        ops_index[id(op)] = index
    table = schedule(sweep.ops)
    faults = verify(sweep.ops)
    if faults:
        print('schedule faults: %s' % '; '.join(faults[:5]))
        return 1
    if args.self_test:
        return self_test(sweep)
    result = report(sweep, table)
    print('factor sweep, P = %d, %s, %d stages, %d store elements a stage'
          % (args.pivot, args.reduction, args.stages, args.stores))
    print('  scheduled cycles  %6d' % result['cycles'])
    print('  issued elements   %6d' % result['issued'])
    print('  PE operations     %6d  (%d cycles on 8 PEs)' % (result['pe_ops'], result['pe_ops'] / 8))
    print('  reductions        %6d' % result['reductions'])
    print('  broadcast words   %6d  (lane words / 2)' % result['broadcast'])
    print('  chain             %6d' % result['chain'])
    words, pe, cycle = live_words(sweep.ops)
    print('  live RF words     %6d  (PE %d, cycle %d, %d of them persistent)'
          % (words, pe, cycle, PERSISTENT_WORDS))
    for memory, count in sorted(result['ports'].items()):
        print('  port accesses %-4s %5d' % (memory, count))
    print()
    print('phases, scheduled, %d words a cycle that differ between PEs' % args.delivery)
    total = result['cycles']
    words, pe, cycle = live_words(sweep.ops)
    rows = [('factor sweep with the predictor backward sweep', result, words, 3700)]
    builds = [] if args.fused else [('update, reciprocal products and mu',
                                     lambda v: v.update(args.stages), 500)]
    builds += [('predictor forward sweep and step', lambda v: v.forward(args.stages, False), 800),
               ('corrector backward sweep', lambda v: v.backward(args.stages), None),
               ('corrector forward sweep and step', lambda v: v.forward(args.stages, True), None)]
    for name, build, budget in builds:
        vectors = Vectors(args.pivot, args.reduction, side_pass=not args.pass_elements)
        vectors.reciprocals = args.reciprocals
        vectors.correction = args.correction
        vectors.factors = args.factors
        vectors.affine_word = args.affine_word
        phase = build(vectors)
        for index, op in enumerate(phase.ops):
            ops_index[id(op)] = index
        table = schedule(phase.ops)
        faults = verify(phase.ops)
        if faults:
            print('schedule faults in %s: %s' % (name, '; '.join(faults[:5])))
            return 1
        part = report(phase, table)
        words, pe, cycle = live_words(phase.ops)
        rows.append((name, part, words, budget))
        total += part['cycles']
    print('  %-48s %6s %6s %7s %6s %6s %6s %5s %5s %6s' % ('phase', 'cycles', 'issued', 'PE ops',
          'reduce', 'bcast', 'port', 'chain', 'RF', 'budget'))
    for name, part, words, budget in rows:
        print('  %-48s %6d %6d %7d %6d %6d %6d %5d %5d %6s'
              % (name, part['cycles'], part['issued'], part['pe_ops'], part['reductions'],
                 part['broadcast'], max(part['ports'].values()), part['chain'], words,
                 budget or ''))
    print('  iteration: %d cycles (corrector phases together: budget 1500)' % total)
    ends = [result['ends'][k] for k in sorted(result['ends'], reverse=True)]
    print('  stage lengths     ' + ' '.join('%d' % (b - a) for a, b in zip(ends, ends[1:])))
    for group, count in sorted(result['groups'].items()):
        print('  %-28s %5d elements' % (group, count))
    return 0


if __name__ == '__main__':
    sys.exit(main())
