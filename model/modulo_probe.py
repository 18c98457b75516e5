#!/usr/bin/env python3
# ============================================================================
# modulo_probe.py
# Modulo schedules of the element graph's stage loops
# ============================================================================

import collections
import os
import sys

for variable in ('OPENBLAS_NUM_THREADS', 'OMP_NUM_THREADS', 'MKL_NUM_THREADS'):
    os.environ.setdefault(variable, '1')

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import numpy as np  # noqa: E402

import formulation as f  # noqa: E402
import formulation_probe as probe  # noqa: E402

STAGES = f.STAGES
# placements tried at one II, as a multiple of the body's groups
BUDGET = 6


# ---------------------------------------------------------------- stage keys

def split(op):
    """The name with the stage field taken out, and the text before it."""
    parts = op.name.split('_')
    for index, part in enumerate(parts):
        if part.isdigit() and int(part) == op.stage:
            return '_'.join(parts[:index] + ['#'] + parts[index + 1:]), '_'.join(parts[:index])
    return op.name, op.name


def footprint(op):
    return (op.kind, op.ps, op.pivot, op.carrier)


def covers(body, op):
    """A body element can stand for op with some of its lanes, reads or writes off."""
    return (footprint(body) == footprint(op) and op.lanes <= body.lanes and
            set(op.reads) <= set(body.reads) and set(op.writes) <= set(body.writes) and
            (op.kind != 'ride' or op.lanes != 1 or body.rf == op.rf))


def groups_of(ops):
    """Each exact producer with the users that hang on it, at their offsets."""
    anchor, offset, members = {}, {}, collections.defaultdict(list)

    def attach(op, root, distance):
        anchor[id(op)], offset[id(op)] = root, distance
        members[id(root)].append(op)
        for user in op.exact_users:
            attach(user, root, distance + user.exact[1])

    for op in ops:
        if op.exact is None:
            attach(op, op, 0)
    return anchor, offset, members


# ---------------------------------------------------------------- modulo reservation table

def folded(period, key):
    if isinstance(key, int):
        return key % period
    if isinstance(key, tuple) and isinstance(key[0], int):
        return (key[0] % period,) + key[1:]
    return key


def modulo(base, period):
    """A container of the list scheduler's table whose cycle keys wrap at period."""
    class Wrapped(base):
        def __getitem__(self, key):
            return base.__getitem__(self, folded(period, key))

        def __setitem__(self, key, value):
            base.__setitem__(self, folded(period, key), value)

        def __contains__(self, key):
            return base.__contains__(self, folded(period, key))

        def add(self, key):
            base.add(self, folded(period, key))
    return Wrapped


class ModuloTable(probe.Probe):
    """The probe's resource rules, every cycle taken modulo II."""

    def __init__(self, period):
        probe.Probe.__init__(self)
        self.slot = modulo(dict, period)()
        self.lanes = modulo(collections.Counter, period)()
        self.ports = modulo(collections.Counter, period)()
        self.pivot = modulo(set, period)()
        self.carried = modulo(set, period)()
        self.captures = modulo(set, period)()


# ---------------------------------------------------------------- phase

class Phase:
    def __init__(self, name, ops, order):
        self.name, self.ops, self.order = name, ops, order
        self.by_stage = collections.defaultdict(list)
        for op in ops:
            self.by_stage[op.stage].append(op)
        if not any(op.group == 'loads' for op in ops):
            self.hold()
        reference = STAGES // 2 if order > 0 else STAGES - 1 - STAGES // 2
        self.body = self.by_stage[reference]
        self.keys = {split(op)[0]: op for op in self.body}
        if len(self.keys) != len(self.body):
            sys.exit('%s: stage %d has two elements of one name' % (name, reference))
        self.anchor, self.offset, self.members = groups_of(self.body)
        self.groups = [op for op in self.body if op.exact is None]
        self.edges = self.body_edges(reference)

    def position(self, stage):
        """Execution index of a stage: 0 for the first stage of the loop's order."""
        return stage if self.order > 0 else STAGES - 1 - stage

    def hold(self):
        # The factor sweep's graph has no stage hold of its own, so its loads get the
        # vector phases' rule here: they wait for every element IN_FLIGHT stages earlier.
        if not probe.TWO:
            return
        for op in self.ops:
            if op.kind == 'ride' and op.reads and op.stage is not None:
                earlier = self.by_stage.get(op.stage - self.order * probe.IN_FLIGHT, [])
                op.deps += [(other, 0) for other in earlier]

    def body_edges(self, reference):
        """(producer group, user group) -> [(latency, iteration distance)] of the body."""
        edges = collections.defaultdict(list)
        for user in self.body:
            for producer, distance in user.deps:
                if producer.stage is None or not 0 <= producer.stage < STAGES:
                    sys.exit('%s: %s of the reference stage needs %s outside the loop'
                             % (self.name, user.name, producer.name))
                source = self.keys.get(split(producer)[0])
                if source is None:
                    sys.exit('%s: %s has no element in the body' % (self.name, producer.name))
                lag = self.position(reference) - self.position(producer.stage)
                latency = distance + self.offset[id(source)] - self.offset[id(user)]
                edges[(id(self.anchor[id(source)]), id(self.anchor[id(user)]))].append((latency, lag))
        for (source, target), pairs in edges.items():
            for latency, lag in pairs:
                if source == target and lag == 0 and latency > 0:
                    sys.exit('%s: an exact group needs %d cycles within itself' % (self.name, latency))
        return edges

    # ------------------------------------------------------------ bounds
    def longest(self, period):
        """Longest path between groups with weights latency - II lag, -inf where none."""
        count = len(self.groups)
        number = {id(op): index for index, op in enumerate(self.groups)}
        weight = np.full((count, count), -np.inf)
        for (source, target), pairs in self.edges.items():
            value = max(latency - period * lag for latency, lag in pairs)
            i, j = number[source], number[target]
            weight[i, j] = max(weight[i, j], value)
        for middle in range(count):
            weight = np.maximum(weight, weight[:, middle:middle + 1] + weight[middle:middle + 1, :])
            if weight[middle, middle] > 0:
                return None
        if (np.diag(weight) > 0).any():
            return None
        return weight

    def recurrence_bound(self):
        low, high = 1, 1 + sum(max(0, latency) for pairs in self.edges.values() for latency, _ in pairs)
        while low < high:
            middle = (low + high) // 2
            if self.longest(middle) is None:
                low = middle + 1
            else:
                high = middle
        return low

    def resource_bound(self):
        ops = self.body
        elements = sum(op.kind == 'pe' for op in ops)
        passes = sum(op.kind == 'pass' for op in ops)
        carriers = sum(op.kind == 'pe' and op.carrier for op in ops)
        use = {'issue slots': elements + max(0, passes - carriers),
               'broadcast slots': sum(f.DELIVERY['slots'][op.lanes] for op in ops if op.lanes) / f.PES,
               'pivot': sum(op.pivot for op in ops),
               'reads': sum(len(op.reads) for op in ops) / f.DELIVERY['reads'],
               'writes': sum(len(op.writes) for op in ops) / 2}
        for memory in sorted({m for op in ops for m in op.reads + op.writes}):
            use[memory + ' port'] = sum((op.reads + op.writes).count(memory) for op in ops) / 2
            use[memory + ' writes'] = sum(op.writes.count(memory) for op in ops)
        for op in ops:
            for pe in probe.Probe.targets(op):
                use['PE %d captures' % pe] = use.get('PE %d captures' % pe, 0) + 1
        name = max(use, key=lambda item: use[item])
        return -int(-use[name] // 1), name

    # ------------------------------------------------------------ iterative modulo scheduler
    def schedule(self, period):
        weight = self.longest(period)
        if weight is None:
            return None
        height = {id(op): max(0.0, weight[index].max()) for index, op in enumerate(self.groups)}
        rank = {id(op): index for index, op in enumerate(self.groups)}
        predecessors = collections.defaultdict(list)
        successors = collections.defaultdict(list)
        for (source, target), pairs in self.edges.items():
            for latency, lag in pairs:
                predecessors[target].append((source, latency - period * lag))
                successors[source].append((target, latency - period * lag))
        times, last, sequence = {}, {}, []
        table = ModuloTable(period)
        users = collections.defaultdict(set)

        def touched(root, time):
            cycles = []
            for member in self.members[root]:
                cycle = time + self.offset[id(member)]
                cycles.append(cycle % period)
                if member.writes:
                    cycles.append(probe.wcycle(member, cycle) % period)
            return cycles

        def rebuild(without=None):
            fresh = ModuloTable(period)
            for root in sequence:
                if root == without:
                    continue
                for member in self.members[root]:
                    fresh.take(member, times[root] + self.offset[id(member)])
            return fresh

        def fits(root, time, against):
            cycles = touched(root, time)
            if len(set(cycles)) == len(cycles):
                return all(against.free(member, time + self.offset[id(member)])
                           for member in self.members[root])
            # members that meet modulo II are tried one after another on a copy
            trial = ModuloTable(period)
            for other in sequence:
                if set(touched_cache[other]) & set(cycles):
                    for member in self.members[other]:
                        trial.take(member, times[other] + self.offset[id(member)])
            for member in self.members[root]:
                cycle = time + self.offset[id(member)]
                if not trial.free(member, cycle):
                    return False
                trial.take(member, cycle)
            return True

        def evict(root):
            del times[root]
            sequence.remove(root)
            for cycle in set(touched_cache.pop(root)):
                users[cycle].discard(root)

        touched_cache = {}
        budget = BUDGET * len(self.groups)
        waiting = {id(op) for op in self.groups}
        while waiting and budget:
            budget -= 1
            root = max(waiting, key=lambda item: (height[item], -rank[item]))
            start = max([0] + [times[source] + latency for source, latency in predecessors[root]
                               if source in times and source != root])
            time = next((t for t in range(start, start + period) if fits(root, t, table)), None)
            if time is None:
                time = start if root not in last or start > last[root] else last[root] + 1
                rivals = sorted({other for cycle in touched(root, time) for other in users[cycle]},
                                key=lambda item: (height[item], -rank[item]))
                # evict the lowest rival whose leaving is enough, else the lowest one
                while not fits(root, time, table):
                    if not rivals:
                        return None
                    other = next((other for other in rivals if fits(root, time, rebuild(other))), rivals[0])
                    rivals.remove(other)
                    evict(other)
                    waiting.add(other)
                    table = rebuild()
            for member in self.members[root]:
                table.take(member, time + self.offset[id(member)])
            times[root], last[root] = time, time
            sequence.append(root)
            touched_cache[root] = touched(root, time)
            for cycle in touched_cache[root]:
                users[cycle].add(root)
            waiting.discard(root)
            late = [target for target, latency in successors[root]
                    if target in times and target != root and times[target] < time + latency]
            if late:
                for target in set(late):
                    evict(target)
                    waiting.add(target)
                table = rebuild()
        if waiting:
            return None
        first = min(times[id(self.anchor[id(op)])] + self.offset[id(op)] for op in self.body)
        return {id(op): times[id(self.anchor[id(op)])] + self.offset[id(op)] - first for op in self.body}

    # ------------------------------------------------------------ list schedule's own stage
    def list_stage(self, low):
        """The list schedule's timetable of the reference stage, taken as the loop
        body at the smallest II from low up that it fits."""
        for index, op in enumerate(self.ops):
            f.ops_index[id(op)] = index
        f.schedule(self.ops)
        self.listed = max(op.cycle for op in self.ops) - min(op.cycle for op in self.ops) + 1
        starts = [min(op.cycle for op in self.by_stage[stage])
                  for stage in sorted(range(STAGES), key=self.position)]
        self.intervals = [later - earlier for earlier, later in zip(starts, starts[1:])]
        first = min(op.cycle for op in self.body)
        times = {id(op): op.cycle - first for op in self.body}
        for period in range(low, max(times.values()) + 2):
            if self.repeats(times, period):
                return period, times
        return None, None

    def repeats(self, times, period):
        table = ModuloTable(period)
        for op in sorted(self.body, key=lambda op: (times[id(op)], op.kind != 'pe')):
            if not table.free(op, times[id(op)]):
                return False
            table.take(op, times[id(op)])
        return all(times[target] >= times[source] + latency - period * lag
                   for (source, target), pairs in self.edges.items() for latency, lag in pairs)

    # ------------------------------------------------------------ loop and the code around it
    def match(self, stage):
        """Body element of every element of a stage, and the elements without one."""
        mapped, spare = {}, []
        free = {id(op) for op in self.body}
        ops = self.by_stage[stage]
        for op in ops:
            body = self.keys.get(split(op)[0])
            if body is not None and id(body) in free and covers(body, op):
                mapped[id(op)] = body
                free.discard(id(body))
        for op in ops:
            if id(op) in mapped:
                continue
            prefix = split(op)[1]
            body = next((b for b in self.body if id(b) in free and split(b)[1] == prefix and covers(b, op)), None)
            if body is None:
                spare.append(op)
            else:
                mapped[id(op)] = body
                free.discard(id(body))
        # an exact pair is either in the loop or outside it, whole
        changed = True
        while changed:
            changed = False
            for op in ops:
                linked = [op.exact[0]] if op.exact else []
                linked += op.exact_users
                if id(op) in mapped and any(id(other) not in mapped for other in linked):
                    del mapped[id(op)]
                    spare.append(op)
                    changed = True
        return mapped, spare

    def assemble(self, period, times, separate_boundary):
        """Places the whole phase: code before the loop, the loop, code after it."""
        for op in self.ops:
            op.cycle = None
        looped = [stage for stage in range(STAGES)]
        if separate_boundary:
            looped.remove(0)
        positions = sorted(self.position(stage) for stage in looped)
        before, after, loop = [], [], {}
        for stage in self.by_stage:
            if stage in looped:
                mapped, spare = self.match(stage)
                for op in self.by_stage[stage]:
                    if id(op) in mapped:
                        loop[id(op)] = (self.position(stage) - positions[0], times[id(mapped[id(op)])])
                if spare and self.position(stage) not in (positions[0], positions[-1]):
                    sys.exit('%s: stage %d differs from the body: %s'
                             % (self.name, stage, ', '.join(op.name for op in spare[:4])))
                (before if self.position(stage) == positions[0] else after).extend(spare)
            elif stage is not None and 0 <= stage < STAGES:
                (before if self.position(stage) < positions[0] else after).extend(self.by_stage[stage])
            elif stage is not None and (stage < 0) == (self.order < 0):
                after.extend(self.by_stage[stage])
            else:
                before.extend(self.by_stage[stage])
        f.longest_paths(self.ops)
        order = {id(op): index for index, op in enumerate(self.ops)}
        outside = [(op, dep, distance) for op in self.ops if id(op) in loop
                   for dep, distance in op.deps if id(dep) not in loop]
        if any(id(dep) not in {id(other) for other in before} for _, dep, _ in outside):
            return None
        best = None
        for interleaved in (True, False):
            placed = self.place(period, loop, before, after, order, outside, interleaved)
            if best is None or placed['cycles'] < best['cycles']:
                best = placed
        for op in self.ops:
            op.cycle = best['cycle'][id(op)]
        best.update(stages=len(looped), loop=loop, separate=separate_boundary)
        return best

    def place(self, period, loop, before, after, order, outside, interleaved):
        """Code before the loop placed in the loop's free cycles, or first with the loop
        started as early as it fits after it."""
        def at(op, start):
            position, offset = loop[id(op)]
            return start + position * period + offset

        looped = sorted((op for op in self.ops if id(op) in loop), key=lambda op: at(op, 0))
        start = 0
        while interleaved:
            for op in self.ops:
                op.cycle = None
            table = probe.Probe()
            for op in looped:
                table.take(op, at(op, start))
            list_schedule(before, table, order)
            late = max([0] + [dep.cycle + distance - op.cycle for op, dep, distance in outside])
            if late <= 0:
                break
            start += late
        if not interleaved:
            for op in self.ops:
                op.cycle = None
            code = probe.Probe()
            list_schedule(before, code, order)
            end = max([op.cycle for op in before] + [probe.wcycle(op, op.cycle) for op in before if op.writes])
            start = max([0] + [dep.cycle + distance - at(op, 0) for op, dep, distance in outside])
            while True:
                table = probe.Probe()
                for op in before:
                    table.take(op, op.cycle)
                meeting = [op for op in looped if at(op, start) <= end]
                meeting.sort(key=lambda op: (at(op, start), op.kind != 'pe'))
                if all(table.free(op, at(op, start)) and table.take(op, at(op, start)) is None
                       for op in meeting):
                    break
                start += 1
            for op in looped:
                if at(op, start) > end:
                    table.take(op, at(op, start))
        list_schedule(after, table, order)
        first = min(op.cycle for op in self.ops)
        loop_end = max(op.cycle for op in looped)
        last = max(op.cycle for op in self.ops)
        return {'cycles': last - first + 1, 'before': start - first, 'after': last - loop_end,
                'start': start, 'cycle': {id(op): op.cycle for op in self.ops}}


def list_schedule(ops, table, order):
    """The list scheduler's placement of a few elements around a placed loop."""
    waiting = [op for op in ops if op.exact is None]
    while waiting:
        ready = []
        for op in waiting:
            needs = [dep for dep, _ in op.deps]
            for user in op.exact_users:
                needs += [dep for dep, _ in user.deps if dep is not op]
            if all(dep.cycle is not None for dep in needs):
                ready.append(op)
        if not ready:
            sys.exit('outside the loop: %s waits for an element never placed' % waiting[0].name)
        op = min(ready, key=lambda item: (-item.priority, order[id(item)]))
        f.place(op, table)
        waiting.remove(op)


# ---------------------------------------------------------------- checks

def faults(phase, placed, period):
    """Every rule again from the placed cycles of the unrolled phase."""
    ops = phase.ops
    found = [fault for fault in f.verify(ops) if ' accesses ' not in fault]
    doubled, over, captured = probe.faults(ops)
    found += ['%d double writes at a macro' % doubled] if doubled else []
    found += ['%d cycles over two accesses of a macro' % over] if over else []
    found += ['%d double captures' % captured] if captured else []
    reads, writes = collections.Counter(), collections.Counter()
    for op in ops:
        reads[op.cycle] += len(op.reads)
        if op.writes:
            writes[probe.wcycle(op, op.cycle)] += len(op.writes)
    found += ['%d reads in cycle %d' % (n, c) for c, n in reads.items() if n > f.DELIVERY['reads']]
    found += ['%d writes in cycle %d' % (n, c) for c, n in writes.items() if n > 2]
    for op in ops:
        if id(op) in placed['loop']:
            position, offset = placed['loop'][id(op)]
            if op.cycle != placed['start'] + position * period + offset:
                found.append('%s off the timetable of its stage' % op.name)
    return found


def self_test(phase, placed, period):
    """An element of a middle stage moved a cycle early must be caught: one held by a
    dependency into a free cycle, and one with slack into a taken issue slot."""
    loop = [op for op in phase.ops if id(op) in placed['loop'] and op.kind == 'pe' and op.exact is None and
            not op.exact_users and placed['loop'][id(op)][0] == STAGES // 2]
    issued = collections.Counter(op.cycle for op in phase.ops if op.kind in ('pe', 'pass'))
    elements = collections.Counter(op.cycle for op in phase.ops if op.kind == 'pe')
    tight = [op for op in loop if not issued[op.cycle - 1] and
             any(op.cycle == dep.cycle + distance for dep, distance in op.deps)]
    crowded = [op for op in loop if elements[op.cycle - 1] and
               all(op.cycle > dep.cycle + distance for dep, distance in op.deps)]
    results = []
    for case, chosen in (('dependency', tight), ('issue slot', crowded)):
        if not chosen:
            results.append((case, None, []))
            continue
        op = chosen[0]
        op.cycle -= 1
        results.append((case, op.name, faults(phase, placed, period)))
        op.cycle += 1
    return results


# ---------------------------------------------------------------- report

def run(name, build, order):
    """Both loop bodies, each with stage 0 in the loop and apart, verified unrolled;
    the phase takes the shortest."""
    phase = Phase(name, build(), order)
    recurrence = phase.recurrence_bound()
    resource, bound_by = phase.resource_bound()
    low = max(recurrence, resource)
    period = low
    while True:
        times = phase.schedule(period)
        if times is not None:
            break
        period += 1
    bodies = {'iterative': (period, times)}
    listed = phase.list_stage(low)
    if listed[0] is not None:
        bodies['list stage'] = listed
    figures = {'recurrence': recurrence, 'resource': resource, 'bound by': bound_by, 'bodies': {}}
    best = None
    for body, (period, times) in bodies.items():
        span = max(times.values()) + 1
        options = {}
        for separate in (False, True):
            placed = phase.assemble(period, times, separate)
            if placed is None:
                continue
            broken = faults(phase, placed, period)
            if broken:
                sys.exit('%s: schedule faults in the %s body%s: %s'
                         % (name, body, ', stage 0 apart' if separate else '', '; '.join(broken[:5])))
            options[separate] = placed['cycles']
            if best is None or placed['cycles'] < best[0]:
                best = (placed['cycles'], body, separate)
        figures['bodies'][body] = {'II': period, 'span': span, 'in flight': -(-span // period),
                                   'options': options}
    _, body, separate = best
    period, times = bodies[body]
    placed = phase.assemble(period, times, separate)
    broken = faults(phase, placed, period)
    if broken:
        sys.exit('%s: schedule faults: %s' % (name, '; '.join(broken[:5])))
    figures.update(figures['bodies'][body], body=body, cycles=placed['cycles'], listed=phase.listed,
                   intervals=phase.intervals,
                   words=f.live_words(phase.ops)[0],
                   loop=(placed['stages'] - 1) * period + figures['bodies'][body]['span'])
    return phase, placed, figures


def main():
    # the probe reads its own options from sys.argv as well
    testing = '--self-test' in sys.argv
    totals = collections.Counter()
    if not testing:
        print('list schedules')
    rows = []
    misses = 0
    for name, build, order in probe.PHASES:
        listed = 0 if testing else probe.run(name, build())
        phase, placed, figures = run(name, build, order)
        if testing:
            for case, moved, caught in self_test(phase, placed, figures['II']):
                if moved is None:
                    print('  %-20s self-test: no element for the %s case' % (name, case))
                    misses += 1
                elif caught:
                    print('  %-20s self-test, %s: %s a cycle early caught (%s)' % (name, case, moved, caught[0]))
                else:
                    print('  %-20s self-test, %s: %s a cycle early not caught' % (name, case, moved))
                    misses += 1
            continue
        rows.append((name, listed, figures, placed))
        totals['list'] += listed
        totals['loop'] += figures['cycles']
    if testing:
        return 1 if misses else 0
    print()
    print('stage loops, %d stages, every schedule verified unrolled' % STAGES)
    print('  %-20s %-10s %5s %5s %5s %5s %6s %6s %8s %8s  %s'
          % ('phase', 'body', 'rec', 'res', 'II', 'span', 'flight', 'loop', 'stage 0', 'stage 0', 'list'))
    print('  %-20s %-10s %5s %5s %5s %5s %6s %6s %8s %8s' % ('', '', '', '', '', '', '', '', 'apart', 'in loop'))
    for name, listed, figures, placed in rows:
        for body, values in figures['bodies'].items():
            options = values['options']
            print('  %-20s %-10s %5d %5d %5d %5d %6d %6d %8s %8s  %s'
                  % (name, body, figures['recurrence'], figures['resource'], values['II'], values['span'],
                     values['in flight'], (STAGES - 1) * values['II'] + values['span'],
                     options.get(True, '-'), options.get(False, '-'), listed))
    print()
    for name, listed, figures, placed in rows:
        print('  %-20s %s body, stage 0 %s: %d cycles, %d before the loop and %d after it, RF %d'
              % (name, figures['body'], 'apart' if placed['separate'] else 'in the loop', figures['cycles'],
                 placed['before'], placed['after'], figures['words']))
        print('  %-20s resource bound set by %s; list schedule of this graph %d cycles, stages'
              ' started %s apart' % ('', figures['bound by'], figures['listed'],
                                     ' '.join(str(interval) for interval in figures['intervals'])))
    print('  iteration %d cycles as stage loops, %d as list schedules' % (totals['loop'], totals['list']))
    return 0


if __name__ == '__main__':
    sys.exit(main())
