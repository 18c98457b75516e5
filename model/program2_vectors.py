# ============================================================================
# program2_vectors.py
# Vector phases of the correction-solve program
# ============================================================================

import numpy as np

import asm2
import iss2
from asm2 import rf, read, write
from program2 import (ALL, LANE0, LANE1, RF_DISTANCE, LOAD_DISTANCE, LANE_CAPTURE, EIGHT_CAPTURE,
                      PIVOT_CAPTURE, COUNT,
                      DYN0, DYN1, CTG0, CTG1, ITR0, ITR1, own, before)
import program2

VECTOR_BANKS = (3, 32)

# a phase's first element after the last element of the phase before, whose
# stores and scalar write are then done
PHASE_CHANGE = LANE_CAPTURE + 2
STAGES, STATE_STAGES, FIRST = asm2.RANGE_STAGES, asm2.RANGE_STATE_STAGES, asm2.RANGE_FIRST

# scalar sources
SX_ONE_DOWN = 1                 # -1.0
SX_ETA = 2                      # -0.95
SX_MU = asm2.SX_SCALAR + 0
SX_SIGMA_MU = asm2.SX_SCALAR + 2

CONSTANTS = program2.CONSTANTS + [0xBF800000, 0xBF733333]

# ---------------------------------------------------------------- register-file map
# persistent words of the vector phases
SUM = 30                        # sum of ds dlambda_aff of the PE's elements
LEAST = 31                      # least ratio term of the PE's elements

# forward stage k in its own bank: x(k) is X of the bank before
K_ROW = 32                      # K(k)(l, j) at 32 + j in PE l
A_COLUMN = 36                   # A(k)(g, l) at 36 + g in PE l
PART = 44                       # A(k)(g, l) x(l), then + B u, at 44 + g
B_COLUMN = 52                   # B(k)(g, j) at 52 + g in PE j < 4
X = 60                          # x(k+1)(g) in PE g
U = 61                          # u(k)(j) in PE 4 + j
S = 63                          # K x + kff in PE j, at S - 4 in PE 4 + j

# ratio terms of one round: the state round's over the dynamics words once
# the sums are taken, the input round's at the same addresses in the bank
# before, where only X is live
Z, LAMBDA_L, LAMBDA_U, RECIP_L, RECIP_U, AFFINE = range(32, 38)
SIDE, SIDE_WORDS = 38, 11       # words of side 0 (lower), then of side 1 (upper)
MOVE, N, T_LESS, TERM = range(4)
DUAL, PRODUCT = 4, 5            # predictor
AFFINE_MOVE, AFFINE_T, AFFINE_DUAL, AFFINE_PRODUCT, E, RATIO, STEP = range(4, 11)
NEG_PN_U, A_TERM, V_TERM = SIDE + 6, SIDE + 7, SIDE + 8      # predictor, in side 0's spare words

# corrector backward stage k in its own bank: dw(k) is DW of the bank before
ROW = 32                        # [B(k) A(k)](i, col) at 32 + col in PE i
GAIN = 44                       # K(k)(s, j) at 44 + j in PE s
H_INVERSE = 48                  # H(k)^-1(l, j) at 48 + j in PE l < 4
V_X, A_X, V_U, A_U = 52, 53, 54, 55       # dg in place of a
DH = 56                         # dh(j) at 56 + j in every PE
DH_OWN = 60                     # dh(l) in PE l < 4
DW = 61                         # dw(k - 1)(s) in PE s

# centring, in PE 0 after the loop
(C_RECIP, C_ALPHA, C_TOTAL, C_SCALED, C_COUNTED, C_KEEP, C_MU_AFF, C_RECIP_MU, C_RATIO,
 C_SQUARE) = range(32, 42)


# ---------------------------------------------------------------- loop bodies

FULL_STAGES = 10
SRAM_TAIL = program2.TAIL


def counts(record):
    def count(select, constant):
        return {asm2.CNT_NX: 8, asm2.CNT_NU: 4}.get(select, constant + 1)
    return count(record['ni_sel'], record['ni']), count(record['no_sel'], record['no'])


def capture_distances(record):
    """Register-file offset and distance of each result that the capture
    field writes."""
    kind = record['ksrc']
    pivot = PIVOT_CAPTURE + (1 if record['psrc'] == asm2.PSRC_EIGHT else 0)
    if kind in (asm2.KSRC_LANE0, asm2.KSRC_LANE1, asm2.KSRC_OWN_LANE):
        return [(0, LANE_CAPTURE)]
    if kind == asm2.KSRC_EIGHT:
        return [(0, EIGHT_CAPTURE)]
    if kind == asm2.KSRC_RECIP:
        return [(0, pivot + (1 if record['pop'] == asm2.POP_BOTH else 0))]
    if kind == asm2.KSRC_SQRT:
        return [(0, pivot)]
    if kind == asm2.KSRC_BOTH:
        return [(0, pivot), (1, pivot + 1)]
    return []


def word_accesses(record, down, in_flight=1, iterations=None, banks=VECTOR_BANKS, stages=FULL_STAGES):
    """Words read and written in each loop iteration at full size, as
    {i: (reads, {word: distance})}. Size bounds are ignored, so that a
    problem of any size touches no more words."""
    count, stride = banks
    inner_count, outer_count = counts(record)
    direction = -1 if down else 1
    if iterations is None:
        iterations = range(stages - 1, -in_flight, -1) if down else range(stages + in_flight - 1)
    out = {}
    for i in iterations:
        reads, writes = set(), {}

        def group(offset, code):
            k = i - direction * offset
            return k, iss2.in_range(code, k, stages)

        def rf_word(pe, address, code, k):
            if code != asm2.STAGE_NONE:
                stage = {asm2.STAGE_OWN: k, asm2.STAGE_BEFORE: k - direction, asm2.STAGE_AFTER: k + direction}[code]
                address += stride * (stage % count)
            return ('rf', pe, address % iss2.RF_WORDS)

        def sram_word(channel, outer, inner, k):
            address = (record[channel + '_base'] + inner * record[channel + '_inner'] +
                       outer * record[channel + '_outer'] + k * record[channel + '_stage'])
            return ('sram', record[channel + '_mem'], address % iss2.SRAM_WORDS)

        def write(word, distance):
            writes[word] = max(writes.get(word, 0), distance)

        command_k, command = group(record['cs'], record['cr'])
        pass_k, passes = group(record['ps_s'], record['pr'])
        load_k, load = group(record['ls'], record['lr'])
        route_k, route = (pass_k, passes) if record['pass_en'] else (command_k, command)
        for element in range(inner_count * outer_count):
            outer, inner = divmod(element, inner_count)

            def address(prefix):
                return (record[prefix + '_base'] + inner * record[prefix + '_inner'] +
                        outer * record[prefix + '_outer'])

            if command:
                mask = program2.index_mask(record['mask'], record['mmode'], outer, inner, record['moff'])
                addend = (record['add_pe'] + (inner if record['add_step'] else 0)) % 8
                for pe in range(8):
                    enabled = mask >> pe & 1
                    if enabled and record['op'] != asm2.PE_MIN and not record['asel']:
                        reads.add(rf_word(pe, address('a'), record['a_stage'], command_k))
                    if enabled and not record['bsel']:
                        reads.add(rf_word(pe, address('b'), record['b_stage'], command_k))
                    if enabled and record['csel'] == asm2.CSEL_RF or record['csel'] == asm2.CSEL_ADDEND and \
                            pe == addend and (enabled or record['ps']):
                        reads.add(rf_word(pe, address('c'), record['c_stage'], command_k))
                    if enabled and record['wr']:
                        write(rf_word(pe, address('d'), record['d_stage'], command_k), RF_DISTANCE)
            if passes:
                for lane in range(2):
                    if record['pass_en'] >> lane & 1:
                        tile = (record['pass_tile%d' % lane] + (inner if record['pass_step'] else 0)) % 4
                        reads.add(rf_word(4 * lane + tile, address('b'), record['b_stage'], pass_k))
            if load:
                for channel in ('r0', 'r1', 'r2', 'r3'):
                    if record[channel + '_mem']:
                        reads.add(sram_word(channel, outer, inner, load_k))
                lmask = program2.index_mask(record['lmask'], record['lmode'], outer, inner, record['moff'])
                for pe in range(8):
                    if lmask >> pe & 1:
                        write(rf_word(pe, address('laddr'), record['laddr_stage'], load_k), LOAD_DISTANCE)
            if route:
                for channel in ('w0', 'w1'):
                    if record[channel + '_mem']:
                        write(sram_word(channel, outer, inner, route_k), SRAM_TAIL)
                if record['sen']:
                    write(('scalar', record['sidx']), SRAM_TAIL)
                kmask = program2.index_mask(record['kmask'], record['kmode'], outer, inner, record['moff'])
                index = record['kx'] + (inner if record['kx_step'] else 0)
                for offset, distance in capture_distances(record):
                    for pe in range(8):
                        if kmask >> pe & 1:
                            target = address('kaddr') + offset + (index - pe if record['kmirror'] else 0)
                            write(rf_word(pe, target, record['kaddr_stage'], route_k), distance)
        if reads or writes:
            out[i] = (reads, writes)
    return out


def hazard(earlier, later, shift=0):
    """Distance from an earlier step to a later one, `shift` iterations on,
    or None where they share no word."""
    distance = None
    for i, (reads, writes) in earlier.items():
        if i + shift not in later:
            continue
        later_reads, later_writes = later[i + shift]
        for word in later_reads:
            if word in writes:
                distance = max(distance or 0, writes[word])
        for word in later_writes:
            if word in writes:
                distance = max(distance or 0, writes[word])
            elif word in reads:
                distance = max(distance or 0, 0)
    return distance


# ---------------------------------------------------------------- modulo schedule

def has_command(record):
    return bool(record['mask'] or record['mmode'] or record['wr'] or record['ps'] or record['ctl'])


def has_reads(record):
    return any(record[channel + '_mem'] for channel in asm2.READ_CHANNELS)


def load_rider(record):
    return not has_command(record) and not record['pass_en'] and bool(
        record['lmask'] or record['lmode'] or has_reads(record))


def pass_rider(record):
    return not has_command(record) and bool(record['pass_en']) and not (
        record['lmask'] or record['lmode'] or has_reads(record))


def uses_offset(record):
    return record['mmode'] in (1, 2) or record['lmode'] in (1, 2) or (record['ksrc'] and record['kmode'] in (1, 2))


def merge_rider(host, other):
    """The host with the loads or the passes of `other` added, or None where
    a field, the mask offset or a broadcast word would clash. Unlike
    program2.merge it takes loads whose PEs come from the mask mode alone."""
    if any(host[name] != other[name] for name in program2.COUNT_FIELDS):
        return None
    if uses_offset(host) and uses_offset(other) and host['moff'] != other['moff']:
        return None
    merged = dict(host)
    if load_rider(other):
        if host['lmask'] or host['lmode'] or has_reads(host):
            return None
        for name in program2.LOAD_FIELDS:
            merged[name] = other[name]
    elif pass_rider(other):
        beside = program2.pass_beside(host, other)
        if host['pass_en'] or host['ps'] and not beside or not host['bsel'] and host['mask'] or \
                not beside and any(host[name] for name in program2.PASS_FIELDS if not name.startswith('b_')):
            return None
        if host['mask'] and host['size'] != other['size']:
            return None
        if beside:
            program2.add_pass(merged, other)
        else:
            for name in program2.PASS_FIELDS:
                merged[name] = other[name]
        merged['bsel'] = 1
        merged['size'] = other['size']
    else:
        return None
    inner_count = {asm2.CNT_NX: 8, asm2.CNT_NU: 4}.get(host['ni_sel'], host['ni'] + 1)
    used, wanted = set(), set()
    for element in range(program2.Code.length(host)):
        outer, inner = divmod(element, inner_count)
        mask = program2.index_mask(host['mask'], host['mmode'], outer, inner, host['moff'])
        for pe in range(8):
            if mask >> pe & 1 and (host['bsel'] or host['csel'] == asm2.CSEL_OTHER):
                used.add(pe)
                if host['csel'] == asm2.CSEL_OTHER:
                    used.add(pe ^ 4)
        lmask = program2.index_mask(host['lmask'], host['lmode'], outer, inner, host['moff'])
        used |= {pe for pe in range(8) if lmask >> pe & 1}
        lmask = program2.index_mask(other['lmask'], other['lmode'], outer, inner, other['moff'])
        wanted |= {pe for pe in range(8) if lmask >> pe & 1}
    for pe in wanted:
        if pe in used and host['bc%d' % pe] != other['bc%d' % pe]:
            return None
        merged['bc%d' % pe] = other['bc%d' % pe]
    if uses_offset(other):
        merged['moff'] = other['moff']
    return merged


FOOTPRINTS = {}


def modulo_keys(record, time, period):
    """(cycle mod II, resource) of every element of an instruction, or None
    where the instruction meets itself."""
    key = tuple(sorted(record.items()))
    if key not in FOOTPRINTS:
        FOOTPRINTS[key] = [sorted(set(keys)) for keys in program2.footprint(record)]
    out = set()
    for element, keys in enumerate(FOOTPRINTS[key]):
        for offset, resource in keys:
            entry = ((time + element + offset) % period, resource)
            if entry in out:
                return None
            out.add(entry)
    return out


class Modulo:
    """A stage's steps at times t: step s goes to body slot t mod II with the
    stage offset t div II of its groups, and every resource is booked modulo
    II. Commands are placed by height, each as early as it fits, with the
    loads that it reads just before it: a segment's words on a load stream
    where hosts of their counts and an SSET fit, else as late as their users
    allow, riding on a host of their counts where one is free. Stores follow
    as early as their words allow."""

    def __init__(self, loop, period, streams=False, deferred=()):
        self.streams = streams
        self.deferred = set(deferred)
        self.loop = loop
        self.period = period
        self.times = {}
        self.owner = [None] * period
        self.hosts = {}
        self.book = set()
        self.failed = None
        self.first = {}
        self.segments = []

    def length(self, step):
        return program2.Code.length(self.loop.records[step])

    def save(self):
        return (dict(self.times), list(self.owner), set(self.book),
                {slot: dict(host, steps=list(host['steps']), streams=dict(host['streams']))
                 for slot, host in self.hosts.items()}, dict(self.first), list(self.segments))

    def restore(self, saved):
        self.times, self.owner, self.book, self.hosts, self.first, self.segments = saved

    # ------------------------------------------------------------ load streams
    def load_group(self, host):
        """Stage offset and range code of a host's load group where its own
        fields or a stream step use it, else None."""
        for step in host['steps']:
            record = self.loop.records[step]
            if record['lmask'] or record['lmode'] or has_reads(record):
                return self.times[step] // self.period, record['lr']
        for offset, load_range in host['streams'].values():
            return offset, load_range
        return None

    def stream_keys(self, n, word, time):
        pe, memory = word['pe'], word['memory']
        keys = {((time + 1) % self.period, ('port', asm2.MEMORY_CODES[memory], 1 if n == 0 else 0)),
                ((time + 5) % self.period, ('capture', pe)), ((time + 5) % self.period, ('broadcast', pe))}
        return keys

    def step_fits(self, n, words, time, load_range):
        """Steps of load stream n on the instruction that starts at `time`,
        one word each of its elements."""
        host = self.hosts.get(time % self.period)
        if host is None or host['length'] != len(words) or n in host['streams'] or host.get('sset') is not None:
            return False
        record = host['record']
        if record[asm2.LOAD_STREAM_CHANNELS[n] + '_mem']:
            return False
        group = self.load_group(host)
        if group is not None and group != (time // self.period, load_range):
            return False
        inner_count = counts(record)[0]
        keys = set()
        for element, word in enumerate(words):
            pe = word['pe']
            outer, inner = divmod(element, inner_count)
            mask = program2.index_mask(record['mask'], record['mmode'], outer, inner, record['moff'])
            if mask >> pe & 1 and record['bsel'] or mask >> (pe ^ 4) & 1 and record['csel'] == asm2.CSEL_OTHER:
                return False
            keys |= self.stream_keys(n, word, time + element)
        return not keys & self.book

    def setup_fits(self, slot):
        host = self.hosts.get(slot)
        if host is None or slot == 0 or slot + host['length'] == self.period or host.get('sset') is not None:
            return False
        record = host['record']
        return not (record['ctl'] or record['r0_mem'] or record['lmask'] or record['lmode'] or host['streams'])

    def place_segment(self, segment):
        """All words of a load segment as steps of one load stream, with its
        SSET on an earlier instruction of the same pass, or False."""
        steps, words, load_range = segment['steps'], segment['words'], segment['range']
        low = max(self.bounds(step)[0] for step in steps)
        high = min(self.bounds(step)[1] for step in steps)
        if high >= 10 ** 6:
            return False
        for start in range(high - len(words) + 1, max(low, high - self.period) - 1, -1):
            for n in (0, 1):
                if self.step_fits(n, words, start, load_range) and \
                        self.stream_on(segment, n, [start + element for element in range(len(words))], start):
                    return True
        for end in range(high, max(low, high - self.period) - 1, -1):
            window = max(end - end % self.period, end - SEGMENT_SPREAD * len(words))
            for n in (0, 1):
                times = []
                time = end
                for word in reversed(words):
                    while time >= max(low, window) and not self.step_fits(n, [word], time, load_range):
                        time -= 1
                    if time < max(low, window):
                        break
                    times.append(time)
                    time -= 1
                if len(times) < len(words):
                    continue
                times.reverse()
                if self.stream_on(segment, n, times, None):
                    return True
        return False

    def stream_on(self, segment, n, times, host_start):
        """Book the segment's words on stream n at `times`, on one host from
        `host_start` or on the host of each time, with its SSET on an
        earlier instruction of the same pass and no other segment of the
        stream between, or return False."""
        words, load_range = segment['words'], segment['range']
        setup = next((slot for slot in range(times[0] % self.period - 1, 0, -1) if self.setup_fits(slot)), None)
        if setup is None:
            return False
        interval = (setup, times[-1] % self.period)
        if any(interval[0] <= other[1] and other[0] <= interval[1]
               for stream, other in self.segments if stream == n):
            return False
        starts = [host_start] if host_start is not None else times
        for word, time in zip(words, times):
            self.book |= self.stream_keys(n, word, time)
        for start in starts:
            self.hosts[start % self.period]['streams'][n] = (start // self.period, load_range)
            self.hosts[start % self.period].setdefault('stream_notes', []).append(segment['note'])
        self.hosts[setup]['sset'] = (n, segment)
        self.segments.append((n, interval))
        for step in segment['steps']:
            mine = [time for word, time in zip(words, times) if word['step'] == step]
            self.times[step], self.first[step] = max(mine), min(mine)
        return True

    def free(self, slot, length):
        return slot + length <= self.period and all(self.owner[slot + n] is None for n in range(length))

    def bounds(self, step):
        """Earliest and latest time of a step from every placed step."""
        loop, length = self.loop, self.length(step)
        low, high = -10 ** 6, 10 ** 6
        for producer, distance in loop.needs[step]:
            if producer in self.times:
                low = max(low, self.times[producer] + self.length(producer) - 1 + distance)
        for user, distance in loop.users[step]:
            if user in self.times:
                high = min(high, self.first.get(user, self.times[user]) - distance - (length - 1))
        for producer, stages, distance in loop.before[step]:
            if producer in self.times:
                low = max(low, self.times[producer] + self.length(producer) - 1 + distance - stages * self.period)
        for user, stages, distance in loop.after[step]:
            if user in self.times:
                high = min(high, self.first.get(user, self.times[user]) + stages * self.period - distance -
                           (length - 1))
        return low, high

    def standalone(self, step, time):
        record = self.loop.records[step]
        length = self.length(step)
        slot = time % self.period
        if not self.free(slot, length):
            return False
        keys = modulo_keys(record, time, self.period)
        if keys is None or keys & self.book:
            return False
        self.book |= keys
        for n in range(length):
            self.owner[slot + n] = slot
        self.hosts[slot] = {'record': record, 'steps': [step], 'length': length, 'streams': {}}
        self.times[step] = time
        return True

    def ride(self, step, time):
        slot = time % self.period
        host = self.hosts.get(slot)
        if host is None:
            return False
        merged = merge_rider(host['record'], self.loop.records[step])
        if merged is None:
            return False
        if load_rider(self.loop.records[step]) and (host.get('sset') is not None or any(
                merged[asm2.LOAD_STREAM_CHANNELS[n] + '_mem'] for n in host['streams']) or host['streams'] and
                self.load_group(host) != (time // self.period, merged['lr'])):
            return False
        old = modulo_keys(host['record'], slot, self.period)
        keys = modulo_keys(merged, slot, self.period)
        if keys is None or keys & (self.book - old):
            return False
        self.book = (self.book - old) | keys
        host['record'] = merged
        host['steps'].append(step)
        self.times[step] = time
        return True

    def place(self):
        loop = self.loop
        steps = range(len(loop.records))
        riders = {step for step in steps if load_rider(loop.records[step]) or pass_rider(loop.records[step])}
        # a rider that no other step can carry is placed among the commands
        riders = {step for step in riders
                  if any(merge_rider(loop.records[host], loop.records[step]) for host in steps if host != step)}
        commands = [step for step in steps if step not in riders]

        def ready(step):
            return all(producer in self.times or producer in riders and ready(producer)
                       for producer, _ in loop.needs[step])

        later = {step for step in riders if step in loop.segment_of and
                 loop.segment_of[step]['steps'][0] in self.deferred}

        def ancestors(step, found):
            for producer, _ in loop.needs[step]:
                if producer in riders and producer not in self.times and producer not in found | later:
                    found.add(producer)
                    ancestors(producer, found)
            return found

        def rider_times(step):
            low, high = self.bounds(step)
            if load_rider(loop.records[step]):
                if high >= 10 ** 6:
                    high = max(self.times.values())
                return range(high, max(low, high - 2 * self.period) - 1, -1)
            low = max(low, min(self.times.values()))
            return range(low, min(high, low + 2 * self.period) + 1)

        def place_rider(step):
            times = rider_times(step)
            return any(self.ride(step, time) for time in times[:RIDE_WINDOW]) or \
                any(self.ride(step, time) or self.standalone(step, time) for time in times)

        def place_loads(loads):
            for load in loads:
                if load in self.times:
                    continue
                segment = loop.segment_of.get(load) if self.streams else None
                if segment and not any(step in self.times for step in segment['steps']) and \
                        self.place_segment(segment):
                    continue
                if not place_rider(load):
                    return False
            return True

        # each command with the loads that it needs just before it
        waiting = set(commands)
        while waiting:
            step = max((step for step in waiting if ready(step)), key=lambda step: (loop.height[step], -step))
            loads = sorted(ancestors(step, set()), reverse=True)
            low, high = self.bounds(step)
            low = max(0, low)
            for time in range(low, min(high, low + self.period - 1) + 1):
                saved = self.save()
                if self.standalone(step, time) and place_loads(loads):
                    break
                self.restore(saved)
            else:
                self.failed = (step, low, high)
                return False
            waiting.discard(step)

        segments = {loop.segment_of[step]['steps'][0]: loop.segment_of[step] for step in later}
        for _, segment in sorted(segments.items()):
            if not self.place_segment(segment):
                for step in reversed(segment['steps']):
                    if not place_rider(step):
                        self.failed = (step,) + self.bounds(step)
                        return False

        for step in sorted(step for step in riders if step not in self.times):
            if not place_rider(step):
                self.failed = (step,) + self.bounds(step)
                return False

        shift = -(min(self.times.values()) // self.period) * self.period
        self.times = {step: time + shift for step, time in self.times.items()}
        self.first = {step: time + shift for step, time in self.first.items()}
        for host in self.hosts.values():
            host['streams'] = {n: (offset + shift // self.period, load_range)
                               for n, (offset, load_range) in host['streams'].items()}
        self.span = max(time + self.length(step) for step, time in self.times.items())
        self.in_flight = (self.span - 1) // self.period + 1
        return self.in_flight <= 3

    def convert(self):
        """Move every segment whose loads issue alone onto a load stream
        where it fits, and return the first steps of those moved."""
        moved = set()
        for segment in {id(segment): segment for segment in self.loop.segment_of.values()}.values():
            steps = segment['steps']
            slots = [self.times[step] % self.period for step in steps if step in self.times]
            if len(slots) < len(steps) or any(self.hosts.get(slot, {}).get('steps') != [step]
                                              for slot, step in zip(slots, steps)):
                continue
            if any(self.hosts[slot].get('sset') is not None or self.hosts[slot]['streams'] for slot in slots):
                continue
            saved = self.save()
            for slot, step in zip(slots, steps):
                host = self.hosts.pop(slot)
                self.book -= modulo_keys(host['record'], slot, self.period)
                self.owner[slot] = None
                del self.times[step]
            if self.place_segment(segment) and min(self.first[step] for step in steps) >= 0 and \
                    max(self.times[step] for step in steps) < self.in_flight * self.period:
                moved.add(steps[0])
            else:
                self.restore(saved)
        return moved

    def body(self):
        """The body's instructions in slot order, each with its groups'
        stage offsets, and its note."""
        out = []
        for slot in sorted(self.hosts):
            host = self.hosts[slot]
            record = dict(host['record'])
            offsets = {step: self.times[step] // self.period for step in host['steps']}
            first = host['steps'][0]
            record['cs'] = record['ps_s'] = record['ls'] = offsets[first]
            for step in host['steps'][1:]:
                if load_rider(self.loop.records[step]):
                    record['ls'] = offsets[step]
                else:
                    record['ps_s'] = offsets[step]
            notes = [self.loop.notes[step] for step in host['steps']]
            for n, (offset, load_range) in host['streams'].items():
                record['lstep'] |= 1 << n
                record['ls'], record['lr'] = offset, load_range
            notes += ['stream: ' + note for note in host.get('stream_notes', [])]
            if host.get('sset') is not None:
                n, segment = host['sset']
                first = segment['words'][0]
                setup = asm2.instruction(stream=dict(load=n, inner=len(segment['words']), moff=first['pe']),
                                         r0=read(first['memory'], first['address'] % 512, inner=1,
                                                 stage=segment['stride']),
                                         lmode=1, laddr=segment['target'])
                for name in asm2.LOAD_SETUP_FIELDS + ['ctl', 'arg', 'target']:
                    record[name] = setup[name]
                notes.append('set up load stream %d: %s' % (n, segment['note']))
            out.append((slot, record, '; '.join(notes)))
        return out


# load segments may move onto load streams (program section 7.9.10)
LOAD_STREAMS = True
# cycles a word over which the steps of one load segment may spread
SEGMENT_SPREAD = 3
# cycles beyond the latest load or the earliest store over which a host is sought
RIDE_WINDOW = 12
SCHEDULES = {}


class Loop(program2.Body):
    """Body whose steps also need every earlier step that shares a word
    with them: a read after a write at the write's distance, a write after
    a write the same, and a write after a read at 0."""

    def __init__(self, down, in_flight=1):
        super().__init__()
        self.down = down
        self.in_flight = in_flight
        self.words = []
        self.placed = {}
        self.segment_of = {}

    def op(self, note, needs=(), **fields):
        words = word_accesses(asm2.instruction(**fields), self.down, self.in_flight)
        found = []
        for earlier, other in enumerate(self.words):
            distance = hazard(other, words)
            if distance is not None:
                found.append((earlier, distance))
        self.words.append(words)
        return super().op(note, list(needs) + found, **fields)

    def earliest(self, index, placed, now):
        self.placed = placed
        return super().earliest(index, placed, now)

    def end(self, step, distance):
        start, length = self.placed[step]
        return start + length - 1 + distance

    def close(self, code, entry=()):
        """Place the body with KSET on its first instruction and KLOOP on its
        last, and return the index of the last. `entry` gives instructions
        before the loop and the counter each ran with (None outside a loop)."""
        body = program2.Code()
        book = {}
        self.place(body, book)
        length = body.cycle
        direction = -1 if self.down else 1
        iterations = list(range(FULL_STAGES - 1, -self.in_flight, -1) if self.down else
                          range(FULL_STAGES + self.in_flight - 1))

        # the next stage's words and bookings
        tail = 0
        for producer, words in enumerate(self.words):
            for consumer, later in enumerate(self.words):
                distance = hazard(words, later, direction)
                if distance is not None:
                    tail = max(tail, self.end(producer, distance) - length - self.placed[consumer][0])
        while any((cycle - length - tail, key) in book for cycle, key in book if cycle >= length + tail):
            tail += 1

        lead = 0
        for index, counter in entry:
            counter = iterations[0] if counter is None else counter
            words = word_accesses(code.records[index], self.down, self.in_flight, [counter])
            for passed, i in enumerate(iterations):
                earlier = {i: words[counter]} if words else {}
                for step, later in enumerate(self.words):
                    distance = hazard(earlier, later)
                    if distance is not None:
                        start = passed * (length + tail) + self.placed[step][0]
                        lead = max(lead, code.last(index) + distance - code.cycle - start)
        for record in asm2.wait(lead):
            code.emit(record, 'wait')

        first = len(code.records)
        self.start = code.cycle
        for record, note in zip(body.records, body.notes):
            code.emit(record, note)
        for record in asm2.wait(tail):
            code.emit(record, 'wait for the next stage')
        return self.mark(code, first, self.in_flight)

    def mark(self, code, first, in_flight):
        """KSET on the body's first instruction and KLOOP on its last, whose
        index is returned."""
        code.records[first] = dict(code.records[first], ctl=asm2.CTL_KSET,
                                   arg=asm2.loop_arg(self.down, in_flight, asm2.START_FIRST, *VECTOR_BANKS))
        code.records[-1] = dict(code.records[-1], ctl=asm2.CTL_KLOOP)
        return len(code.records) - 1

    def leave(self, code, needs):
        """Wait after the loop until the steps that `needs` names, with their
        distances, are done in the last iteration."""
        cycles = max(self.end(step, distance) for step, distance in needs) - (code.cycle - self.start)
        for record in asm2.wait(cycles):
            code.emit(record, 'wait')


class ModuloLoop(Loop):
    """Loop placed as a modulo schedule. Its steps are written for one stage
    with offset 0, and words shared between stages give needs across the
    stage distance as they do within a stage."""

    streams = LOAD_STREAMS

    def position(self, i):
        return FULL_STAGES - 1 - i if self.down else i

    def stage_needs(self):
        """Needs between stages, as (earlier step, later step, stages
        apart, distance), from every word that two stages share."""
        index = {}
        for step, words in enumerate(self.words):
            for i, (reads, writes) in words.items():
                for word in reads:
                    index.setdefault(word, []).append((self.position(i), step, None))
                for word, distance in writes.items():
                    index.setdefault(word, []).append((self.position(i), step, distance))
        found = {}
        for accesses in index.values():
            for first, earlier, written in accesses:
                for second, later, writes in accesses:
                    if second <= first or written is None and writes is None:
                        continue
                    key = (earlier, later, second - first)
                    found[key] = max(found.get(key, 0), written or 0)
        return [key + (distance,) for key, distance in found.items()]

    def schedule(self):
        key = (self.down, self.streams, tuple(tuple(sorted(record.items())) for record in self.records),
               tuple(tuple(needs) for needs in self.needs))
        if key in SCHEDULES:
            return SCHEDULES[key]
        self.height = self.priorities()
        self.users = [[] for _ in self.records]
        for step, needs in enumerate(self.needs):
            for producer, distance in needs:
                self.users[producer].append((step, distance))
        self.before = [[] for _ in self.records]
        self.after = [[] for _ in self.records]
        for earlier, later, stages, distance in self.stage_needs():
            self.after[earlier].append((later, stages, distance))
            self.before[later].append((earlier, stages, distance))
        period = sum(program2.Code.length(record) for record in self.records if has_command(record))
        limit = sum(program2.Code.length(record) for record in self.records) + 64
        # Segments that a finished schedule can move onto a stream are placed
        # after the commands in the next search, which then starts again.
        best, deferred, start = None, set(), period
        while True:
            period = start
            while True:
                plan = Modulo(self, period, self.streams, deferred)
                if plan.place():
                    break
                if period == limit:
                    raise ValueError('no modulo schedule up to II %d: %s' % (limit, plan.failed))
                period += 1
            moved = plan.convert() if self.streams else set()
            if best is None or plan.period < best.period:
                best = plan
            if moved <= deferred:
                break
            deferred |= moved
        SCHEDULES[key] = best
        return best

    def recurrence(self):
        """Least II at which the needs within and between stages leave a
        timetable, resources aside."""
        count = len(self.records)
        lengths = np.array([program2.Code.length(record) for record in self.records])
        edges = [(producer, step, 0, distance) for step, needs in enumerate(self.needs)
                 for producer, distance in needs]
        edges += [(earlier, later, stages, distance) for earlier, later, stages, distance in self.stage_needs()]

        def feasible(period):
            weight = np.full((count, count), -np.inf)
            for producer, user, stages, distance in edges:
                value = lengths[producer] - 1 + distance - stages * period
                weight[producer, user] = max(weight[producer, user], value)
            for middle in range(count):
                weight = np.maximum(weight, weight[:, middle:middle + 1] + weight[middle:middle + 1, :])
            return not (np.diag(weight) > 0).any()

        low, high = 1, int(lengths.sum()) + 64
        while low < high:
            middle = (low + high) // 2
            if feasible(middle):
                high = middle
            else:
                low = middle + 1
        return low

    def census(self):
        """Elements of one stage by kind, the longest chain through it, the
        recurrence bound and the body that the modulo schedule gave."""
        plan = self.schedule()
        kinds = {'command': 0, 'load': 0, 'store': 0}
        for record in self.records:
            kind = 'load' if load_rider(record) else 'store' if pass_rider(record) else 'command'
            kinds[kind] += program2.Code.length(record)
        issued = sum(host['length'] for host in plan.hosts.values())
        riding = sum(len(host['steps']) - 1 for host in plan.hosts.values())
        streamed = sum(len(segment['words']) for _, segment in
                       (host['sset'] for host in plan.hosts.values() if host.get('sset') is not None))
        return dict(kinds, elements=sum(kinds.values()), chain=max(self.height), recurrence=self.recurrence(),
                    segments=len(plan.segments), streamed=streamed,
                    period=plan.period, in_flight=plan.in_flight, span=plan.span, issued=issued,
                    waits=plan.period - issued, riding=riding, instructions=len(plan.hosts))

    def end(self, step, distance):
        """Last cycle of a step with its distance, from the start of the
        loop's last pass."""
        plan = self.plan
        return plan.times[step] - (plan.in_flight - 1) * plan.period + \
            program2.Code.length(self.records[step]) - 1 + distance

    def close(self, code, entry=()):
        """Emit the modulo body with KSET on its first instruction and KLOOP
        on its last, and return the index of the last. `entry` gives
        instructions before the loop and the counter each ran with (None
        outside a loop)."""
        plan = self.plan = self.schedule()
        period = plan.period

        lead = 0
        for index, counter in entry:
            counter = (FULL_STAGES - 1 if self.down else 0) if counter is None else counter
            words = word_accesses(code.records[index], self.down, iterations=[counter])
            if not words:
                continue
            for i in range(FULL_STAGES):
                earlier = {i: words[counter]}
                for step, later in enumerate(self.words):
                    distance = hazard(earlier, later)
                    if distance is not None:
                        start = self.position(i) * period + plan.times[step]
                        lead = max(lead, code.last(index) + distance - code.cycle - start)
        for record in asm2.wait(lead):
            code.emit(record, 'wait')

        first = len(code.records)
        self.start = code.cycle
        for slot, record, note in plan.body():
            for wait in asm2.wait(self.start + slot - code.cycle):
                code.emit(wait, 'wait')
            code.emit(record, note)
        for wait in asm2.wait(self.start + period - code.cycle):
            code.emit(wait, 'wait')
        return self.mark(code, first, plan.in_flight)


def side_word(side, name):
    return SIDE + SIDE_WORDS * side + name


class Slot:
    """The bounded elements of slot k in a forward stage: x(k+1), state g in
    PE g, or u(k), input j in PE 4 + j."""

    def __init__(self, kind):
        states = kind == 'x'
        self.kind = kind
        self.lanes = (0, 1) if states else (1,)
        self.mask = ALL if states else LANE1
        self.size = asm2.SIZE_STATE if states else asm2.SIZE_INPUT_LANE1
        # element t of lane l is word 4 l + t of the slot part, inputs from 8
        self.offset = 0 if states else 4
        # iterate words: x(k+1) at 12 k + 12, u(k) at 12 k + 8
        self.point = 12 + self.offset if states else self.offset
        self.new = X if states else U

    def command(self, **fields):
        base = dict(mask=self.mask, size=self.size, cr=STAGES)
        base.update(fields)
        return base


def loads(code, note, target, lane0=None, lane1=None, inner=4, outer=1, target_outer=0, load_range=STAGES,
          lmode=3, lmask=None, moff=0, needs=(), **fields):
    """Words into the register files by captures of their own broadcast word,
    a lane's read given as (memory, base, inner, outer, stage stride). Lane 0
    reads on channel 0, and lane 1 on channel 2 where both lanes read one
    macro, else on channel 1, so that only a read of two words of one macro
    takes port 0, which the writes use."""
    channels = {}
    codes = [asm2.BC_NEG_ZERO] * 8
    mask = 0
    if lane0 is not None:
        memory, base, step, outer_step, stride = lane0
        channels['r0'] = read(memory, base % 512, inner=step, outer=outer_step, stage=stride)
        codes[:4] = [asm2.BC_READ + 0] * 4
        mask |= LANE0
    if lane1 is not None:
        memory, base, step, outer_step, stride = lane1
        channel = 2 if lane0 is not None and lane0[0] == memory else 1
        channels['r%d' % channel] = read(memory, base % 512, inner=step, outer=outer_step, stage=stride)
        codes[4:] = [asm2.BC_READ + channel] * 4
        mask |= LANE1
    return code.op(note, needs, inner=inner, outer=outer, bc=codes, lmask=mask if lmask is None else lmask,
                   lmode=lmode, moff=moff, laddr=own(target, outer=target_outer) if not isinstance(target, dict)
                   else target, lr=load_range, **dict(channels, **fields))


def word_loads(code, note, bank, words, load_range=STAGES, needs=()):
    """Words into the register files, one instruction of one element for
    each capture address. `words` lists (address, PE, memory, SRAM word,
    stage stride). An element takes up to two words of a macro, one on each
    port, and up to four in all, each PE capturing its own broadcast word."""
    by_address = {}
    for address, pe, memory, base, stride in words:
        by_address.setdefault(address, []).append((memory, pe, base, stride))
    out = []
    for address in sorted(by_address):
        pending = sorted(by_address[address])
        while pending:
            channels, codes, mask, taken = {}, [asm2.BC_NEG_ZERO] * 8, 0, []
            macros = []
            for entry in pending:
                memory, pe, base, stride = entry
                if memory not in macros and len(macros) == 2:
                    continue
                side = macros.index(memory) if memory in macros else len(macros)
                used = [name for name in channels if channels[name]['mem'] == asm2.MEMORY_CODES[memory]]
                if len(used) == 2:
                    continue
                if memory not in macros:
                    macros.append(memory)
                channel = 'r%d' % (side + 2 * len(used))
                channels[channel] = read(memory, base % 512, stage=stride)
                codes[pe] = asm2.BC_READ + int(channel[1])
                mask |= 1 << pe
                taken.append(entry)
            pending = [entry for entry in pending if entry not in taken]
            out.append(code.op(note, needs, bc=codes, lmask=mask, laddr=bank(address), lr=load_range, **channels))
    return out


def segment_loads(code, note, bank, target, pes, memory, base, stride, load_range=STAGES):
    """Word base + p of a macro into PE p at one address, for consecutive
    PEs. In a loop body the loads also form a segment that the modulo
    schedule can move onto a load stream."""
    steps = word_loads(code, note, bank, row_words(target, pes, memory, base, stride), load_range)
    if isinstance(code, Loop):
        words = [dict(pe=pe, memory=memory, address=base + pe,
                      step=next(step for step in steps if code.records[step]['lmask'] >> pe & 1)) for pe in pes]
        segment = dict(steps=steps, words=words, range=load_range, stride=stride, target=bank(target), note=note)
        for step in steps:
            code.segment_of[step] = segment
    return steps


def row_words(address, pes, memory, base, stride):
    """Word base + p of a macro for each PE p, at one address."""
    return [(address, pe, memory, base + pe, stride) for pe in pes]


def gain_loads(code, target):
    """K(k)' rows: 0 to 5 from ctg0, 6 and 7 from ctg1, row s in PE s at
    `target` + j."""
    words = []
    for j in range(4):
        words += [(target + j, s, CTG0, 4 * s + j, 24) for s in range(6)]
        words += [(target + j, s, CTG1, 240 + 4 * (s - 6) + j, 8) for s in (6, 7)]
    return [(index, LOAD_DISTANCE) for index in word_loads(code, "K' rows", own, words, STATE_STAGES)]


def word_stores(code, note, word, memory, base, stage, lanes=(0, 1), size=asm2.SIZE_STATE, pass_range=STAGES,
                needs=(), bank=own):
    """A word of every PE of the lanes to SRAM, one element a PE through its
    lane sum, so that each can ride on another element."""
    out = []
    for lane in lanes:
        for tile in range(4):
            out.append(code.op('%s, PE %d' % (note, 4 * lane + tile), needs, bsel=1, size=size, pr=pass_range,
                               pass_en=1 << lane, pass_tile=(tile, tile), b=bank(word),
                               w0=write(memory, asm2.SRC_LANE0 + lane, base + 4 * lane + tile, stage=stage)))
    return out


# ---------------------------------------------------------------- forward sweeps

def forward_dynamics(code, feed_forward):
    """u(k) = -(K(k) x(k) + kff(k)) and x(k+1) = A x + B u + c of stage k,
    with the feed-forward term at ctg1 `feed_forward` + 4k."""
    first = code.op('PART = -0', inner=8, mask=ALL, cr=STAGES, asel=1, bsel=1, bc=asm2.BC_NEG_ZERO,
                    csel=asm2.CSEL_ZERO, d=own(PART, inner=1), wr=1)

    # x(0), then the gains and the columns of [B A]
    start = [(index, LOAD_DISTANCE) for index in
             word_loads(code, 'x(0) at stage 0', before, row_words(X, range(8), ITR0, 0, 0), FIRST)]
    gains = gain_loads(code, K_ROW)
    # row g of [B A] lies in dyn0 for g < 4 and in dyn1 for the others
    columns, b_columns = [], []
    for g in range(8):
        memory = DYN0 if g < 4 else DYN1
        columns += segment_loads(code, 'A row %d' % g, own, A_COLUMN + g, range(8), memory, 12 * (g % 4) + 4, 48)
        b_columns += segment_loads(code, 'B row %d' % g, own, B_COLUMN + g, range(4), memory, 12 * (g % 4), 48)

    # K x + kff by eight-input sums, kff as C of PE 0 from PE 4's broadcast
    capture = dict(ps=1, ksrc=asm2.KSRC_EIGHT, kmask=ALL, kmode=3, kmirror=1, kx=0, kx_step=1, kaddr=own(S))
    kff_word = [asm2.BC_NEG_ZERO] * 4 + [asm2.BC_READ + 0] + [asm2.BC_NEG_ZERO] * 3
    kff_read = read(CTG1, feed_forward, inner=1, stage=4)
    sums = code.op('K x + kff', start + gains,
                   inner=4, mask=ALL, size=asm2.SIZE_STATE, cr=STATE_STAGES, lr=STATE_STAGES,
                   a=own(K_ROW, inner=1), b=before(X), csel=asm2.CSEL_OTHER, bc=kff_word, r0=kff_read, **capture)
    alone = code.op('kff alone at stage 0', inner=4, mask=1, cr=FIRST, lr=FIRST, asel=1, bsel=1,
                    csel=asm2.CSEL_OTHER, bc=kff_word, r0=kff_read, **capture)
    captured = [(sums, EIGHT_CAPTURE), (alone, EIGHT_CAPTURE)]
    negate = code.op('u = -(K x + kff)', captured, mask=LANE1, size=asm2.SIZE_INPUT_LANE1,
                     cr=STAGES, neg=1, asel=1, b=own(S - 4), csel=asm2.CSEL_ZERO, d=own(U), wr=1)

    # x(k+1) = A x + c, then + B u in PE j, then the sum
    c_word = [asm2.BC_NEG_ZERO] * 4 + [asm2.BC_READ + 0] + [asm2.BC_NEG_ZERO] * 3
    products = code.op('A x + c', [(first, RF_DISTANCE)] + [(index, LOAD_DISTANCE) for index in columns],
                       inner=8, mask=ALL, size=asm2.SIZE_STATE, cr=STAGES, lr=STAGES,
                       a=own(A_COLUMN, inner=1), b=before(X), csel=asm2.CSEL_OTHER, bc=c_word,
                       r0=read(ITR0, 248, inner=1, stage=8), d=own(PART, inner=1), wr=1)
    inputs = code.op('+ B u', [(products, RF_DISTANCE)] + captured +
                     [(index, LOAD_DISTANCE) for index in b_columns],
                     inner=8, mask=LANE0, size=asm2.SIZE_INPUT_LANE0, cr=STAGES, neg=1,
                     a=own(B_COLUMN, inner=1), b=own(S), c=own(PART, inner=1), d=own(PART, inner=1), wr=1)
    states = code.op('x(k+1)', [(inputs, RF_DISTANCE)], inner=8, mask=ALL, cr=STAGES, asel=1,
                     b=own(PART, inner=1), csel=asm2.CSEL_ZERO, ps=1, ksrc=asm2.KSRC_EIGHT, kmask=0, kmode=1,
                     kaddr=own(X))
    return {'u': negate, 'x': states}


def ratio_round(code, kind, corrector, new, chains, bank=own):
    """Ratio terms of one round of slot k: in the predictor also ds dlambda
    into SUM, a and v, in the corrector the dual steps. `new` gives the step
    that forms the round's new point, `chains` the last updates of LEAST
    and SUM before the round, or None, and `bank` the stage of its words."""
    r = Slot(kind)

    pes = [4 * lane + tile for lane in r.lanes for tile in range(4)]

    def load(note, memory, base, stride, target):
        return segment_loads(code, note, bank, target, pes, memory, base, stride)

    words = [load('load z', ITR0, r.point, 12, Z),
             load('load lambda_l', ITR1, r.offset, 24, LAMBDA_L),
             load('load lambda_u', ITR1, 12 + r.offset, 24, LAMBDA_U),
             load('load 1 / (s_l lambda_l)', ITR1, 240 + r.offset, 24, RECIP_L),
             load('load 1 / (s_u lambda_u)', ITR1, 252 + r.offset, 24, RECIP_U)]
    if corrector:
        words.append(load('load the affine point', ITR0, 120 + r.point, 12, AFFINE))
    loaded = [[(index, LOAD_DISTANCE) for index in group] for group in words]
    point = loaded[0] + [new]

    one_down = dict(csel=asm2.CSEL_OTHER, bc=asm2.BC_SCALAR, sx=SX_ONE_DOWN)
    lambdas, recips = (LAMBDA_L, LAMBDA_U), (RECIP_L, RECIP_U)

    def word(side, name):
        return bank(side_word(side, name))

    def fma(note, needs=(), **fields):
        return code.op(note, needs, **r.command(wr=1, **fields))

    # moves from z: new - z for the lower slack, z - new for the upper
    moves, n = [], []
    for side in range(2):
        b, c = (bank(Z), own(r.new)) if side == 0 else (own(r.new), bank(Z))
        moves.append(fma('ds_%d' % side, point, neg=1, asel=1, b=b, c=c, d=word(side, MOVE)))
        n.append(fma('n_%d = lambda / (s lambda)' % side, loaded[1 + side] + loaded[3 + side],
                     a=bank(lambdas[side]), b=bank(recips[side]), csel=asm2.CSEL_ZERO, d=word(side, N)))
    affine = []
    if corrector:
        for side in range(2):
            b, c = (Z, AFFINE) if side == 0 else (AFFINE, Z)
            affine.append(fma('ds_aff_%d' % side, loaded[0] + loaded[5], neg=1, asel=1, b=bank(b), c=bank(c),
                              d=word(side, AFFINE_MOVE)))

    # t - 1 = -ds n - 1 and the term ds n of the ratio minimum
    t_less, terms = [], []
    for side in range(2):
        needs = [(moves[side], RF_DISTANCE), (n[side], RF_DISTANCE)]
        t_less.append(fma('t_%d - 1' % side, needs, neg=1, a=word(side, MOVE), b=word(side, N),
                          d=word(side, T_LESS), **one_down))
        terms.append(fma('ds_%d n_%d' % (side, side), needs, a=word(side, MOVE), b=word(side, N),
                         csel=asm2.CSEL_ZERO, d=word(side, TERM)))

    ratio = t_less
    if corrector:
        # e = sigma mu - ds_aff dlambda_aff, then (t - 1) + e / (s lambda) and the dual step
        sigma_mu = dict(csel=asm2.CSEL_OTHER, bc=asm2.BC_SCALAR, sx=SX_SIGMA_MU)
        ratio = []
        for side in range(2):
            t_aff = fma('t_aff_%d - 1' % side, [(affine[side], RF_DISTANCE), (n[side], RF_DISTANCE)], neg=1,
                        a=word(side, AFFINE_MOVE), b=word(side, N), d=word(side, AFFINE_T), **one_down)
            dual = fma('dlambda_aff_%d' % side, [(t_aff, RF_DISTANCE)], a=bank(lambdas[side]),
                       b=word(side, AFFINE_T), csel=asm2.CSEL_ZERO, d=word(side, AFFINE_DUAL))
            product = fma('ds_aff_%d dlambda_aff_%d' % (side, side), [(dual, RF_DISTANCE)],
                          a=word(side, AFFINE_MOVE), b=word(side, AFFINE_DUAL), csel=asm2.CSEL_ZERO,
                          d=word(side, AFFINE_PRODUCT))
            e = fma('e_%d' % side, [(product, RF_DISTANCE)], neg=1, asel=1, b=word(side, AFFINE_PRODUCT),
                    d=word(side, E), **sigma_mu)
            ratio.append(fma('ratio_%d' % side, [(e, RF_DISTANCE), (t_less[side], RF_DISTANCE)],
                             a=word(side, E), b=bank(recips[side]), c=word(side, T_LESS), d=word(side, RATIO)))
        steps = [fma('dlambda_%d' % side, [(ratio[side], RF_DISTANCE)], a=bank(lambdas[side]),
                     b=word(side, RATIO), csel=asm2.CSEL_ZERO, d=word(side, STEP)) for side in range(2)]

    # least ratio term
    least = chains['least']
    for side in range(2):
        for name, index in ((TERM, terms[side]), (RATIO if corrector else T_LESS, ratio[side])):
            needs = [(index, RF_DISTANCE), (least, RF_DISTANCE)]
            least = code.op('least ratio term', needs, **r.command(op=asm2.PE_MIN, b=word(side, name),
                                                                   c=rf(LEAST), d=rf(LEAST), wr=1))

    stores = []
    if corrector:
        last = [(index, RF_DISTANCE) for index in steps]
        for side in range(2):
            stores += word_stores(code, 'store dlambda_%d' % side, side_word(side, STEP), ITR1,
                                  240 + 12 * side + r.offset, 24, r.lanes, r.size, STAGES, last, bank)
    else:
        # dlambda_aff, ds dlambda_aff into SUM, then a = p_l n_l - p_u n_u and v = n_u - n_l
        duals = [fma('dlambda_aff_%d' % side, [(t_less[side], RF_DISTANCE)], a=bank(lambdas[side]),
                     b=word(side, T_LESS), csel=asm2.CSEL_ZERO, d=word(side, DUAL)) for side in range(2)]
        total = chains['sum']
        products = []
        for side in range(2):
            needs = [(duals[side], RF_DISTANCE), (total, RF_DISTANCE)]
            total = fma('sum += ds_%d dlambda_aff_%d' % (side, side), needs, a=word(side, MOVE),
                        b=word(side, DUAL), c=rf(SUM), d=rf(SUM))
            products.append(fma('p_%d' % side, [(duals[side], RF_DISTANCE)], a=word(side, MOVE),
                                b=word(side, DUAL), csel=asm2.CSEL_ZERO, d=word(side, PRODUCT)))
        upper = fma('-p_1 n_1', [(products[1], RF_DISTANCE)], neg=1, a=word(1, PRODUCT), b=word(1, N),
                    csel=asm2.CSEL_ZERO, d=bank(NEG_PN_U))
        a_term = fma('a', [(upper, RF_DISTANCE), (products[0], RF_DISTANCE)], a=word(0, PRODUCT), b=word(0, N),
                     c=bank(NEG_PN_U), d=bank(A_TERM))
        v_term = fma('v', [(n[1], RF_DISTANCE)], neg=1, asel=1, b=word(0, N), c=word(1, N), d=bank(V_TERM))
        last = [(a_term, RF_DISTANCE), (v_term, RF_DISTANCE)]
        stores += word_stores(code, 'store a', A_TERM, CTG0, 240 + r.offset, 12, r.lanes, r.size, STAGES, last,
                              bank)
        stores += word_stores(code, 'store v', V_TERM, ITR0, 328 + r.offset, 12, r.lanes, r.size, STAGES, last,
                              bank)
    stores += word_stores(code, 'store the Newton point', r.new, ITR0, 120 + r.point, 12, r.lanes, r.size, STAGES,
                          [new])
    return {'least': least, 'stores': stores, 'sum': chains['sum'] if corrector else total}


def forward_start(code, floor, needs):
    """LEAST = the floor of the ratio minimum in every PE, and in the
    predictor SUM = -0."""
    out = []
    if floor == SX_ONE_DOWN:
        out.append(code.op('SUM = -0', needs, mask=ALL, asel=1, bsel=1, bc=asm2.BC_NEG_ZERO, csel=asm2.CSEL_ZERO,
                           d=rf(SUM), wr=1))
        needs = ()
    return out + [code.op('LEAST = floor', needs, mask=ALL, asel=1, bsel=1, bc=asm2.BC_SCALAR, sx=floor,
                          csel=asm2.CSEL_ZERO, d=rf(LEAST), wr=1)]


def forward_stage(code, corrector, start):
    """Stage k of a forward sweep, a loop up from 0 to N - 1, after the
    accumulators are set by the instructions `start` names."""
    body = ModuloLoop(down=False)
    dynamics = forward_dynamics(body, 200 if corrector else 0)
    inputs = ratio_round(body, 'u', corrector, (dynamics['u'], RF_DISTANCE), {'least': None, 'sum': None},
                         before)
    states = ratio_round(body, 'x', corrector, (dynamics['x'], EIGHT_CAPTURE), inputs)
    body.close(code, [(index, None) for index in start])
    return {'u': inputs, 'x': states, 'body': body}


def step_length(code, floor, needs, **scalar):
    """alpha = floor / min(floor, ratio terms), into C_ALPHA of PE 0 or into
    the scalar register that `scalar` names."""
    least = code.op('least of the PEs', needs, mask=ALL, op=asm2.PE_MIN, b=rf(LEAST), c=rf(LEAST), ps=1,
                    rmode=asm2.RMODE_MIN, pop=asm2.POP_RECIP, psrc=asm2.PSRC_EIGHT, ksrc=asm2.KSRC_RECIP,
                    kmask=1, kaddr=rf(C_RECIP))
    result = scalar or dict(d=rf(C_ALPHA), wr=1)
    return code.op('alpha = floor / least', [(least, PIVOT_CAPTURE + 1)], mask=1, a=rf(C_RECIP), bsel=1,
                   bc=asm2.BC_SCALAR, sx=floor, csel=asm2.CSEL_ZERO, ps=1, **result)


def centring(code, needs):
    """Affine step length, mu_aff and sigma mu into S2."""
    pe0 = dict(mask=1, wr=1)
    alpha = step_length(code, SX_ONE_DOWN, needs)
    total = code.op('sum of ds dlambda_aff', needs, mask=ALL, asel=1, b=rf(SUM), csel=asm2.CSEL_ZERO, ps=1,
                    ksrc=asm2.KSRC_EIGHT, kmask=1, kaddr=rf(C_TOTAL))
    mu = dict(bsel=1, bc=asm2.BC_SCALAR, sx=SX_MU)
    recip_mu = code.op('1 / mu', mask=1, asel=1, csel=asm2.CSEL_ZERO, ps=1, pop=asm2.POP_RECIP,
                       psrc=asm2.PSRC_LANE0, ksrc=asm2.KSRC_RECIP, kmask=1, kaddr=rf(C_RECIP_MU), **mu)
    scaled = code.op('alpha x sum', [(alpha, RF_DISTANCE), (total, EIGHT_CAPTURE)], a=rf(C_ALPHA),
                     b=rf(C_TOTAL), csel=asm2.CSEL_ZERO, d=rf(C_SCALED), **pe0)
    counted = code.op('x count', [(scaled, RF_DISTANCE)], a=rf(C_SCALED), b=rf(COUNT), csel=asm2.CSEL_ZERO,
                      d=rf(C_COUNTED), **pe0)
    kept = code.op('(1 - alpha) mu', [(alpha, RF_DISTANCE)], neg=1, a=rf(C_ALPHA), csel=asm2.CSEL_OTHER,
                   d=rf(C_KEEP), **dict(pe0, **mu))
    mu_aff = code.op('mu_aff', [(counted, RF_DISTANCE), (kept, RF_DISTANCE)], a=rf(C_ALPHA), b=rf(C_COUNTED),
                     c=rf(C_KEEP), d=rf(C_MU_AFF), **pe0)
    ratio = code.op('mu_aff / mu', [(mu_aff, RF_DISTANCE), (recip_mu, PIVOT_CAPTURE)], a=rf(C_MU_AFF),
                    b=rf(C_RECIP_MU), csel=asm2.CSEL_ZERO, d=rf(C_RATIO), **pe0)
    square = code.op('(mu_aff / mu)^2', [(ratio, RF_DISTANCE)], a=rf(C_RATIO), b=rf(C_RATIO),
                     csel=asm2.CSEL_ZERO, d=rf(C_SQUARE), **pe0)
    return code.op('sigma mu into S2', [(square, RF_DISTANCE)], mask=1, a=rf(C_MU_AFF), b=rf(C_SQUARE),
                   csel=asm2.CSEL_ZERO, ps=1, sen=1, ssrc=asm2.SRC_LANE0, sidx=2)


def predictor(code, needs=()):
    """Predictor forward sweep, affine step length and centring, after the
    instructions that `needs` names."""
    stage = forward_stage(code, False, forward_start(code, SX_ONE_DOWN, needs))
    stage['body'].leave(code, [(stage['x']['least'], RF_DISTANCE), (stage['x']['sum'], RF_DISTANCE)])
    return centring(code, ())


def corrector_forward(code, needs=()):
    """Corrector forward sweep with the dual steps, then the step length into S1."""
    stage = forward_stage(code, True, forward_start(code, SX_ETA, needs))
    stage['body'].leave(code, [(stage['x']['least'], RF_DISTANCE)])
    return step_length(code, SX_ETA, (), sen=1, ssrc=asm2.SRC_LANE0, sidx=1)


# ---------------------------------------------------------------- corrector backward sweep

def gradient_round(code, kind, slot, load_range, note, target=None):
    """dg = sigma mu v + a of the state elements of x(k) (slot k - 1) or the
    inputs of u(k) (slot k), over every PE of the round."""
    states = kind == 'x'
    lanes = (0, 1) if states else (1,)
    offset = 0 if states else 4
    v_word, a_word = (V_X, A_X) if states else (V_U, A_U)

    pes = [4 * lane + tile for lane in lanes for tile in range(4)]

    def load(memory, base, target):
        return segment_loads(code, 'load %s of %s' % ('v' if memory == ITR0 else 'a', note), own, target, pes,
                             memory, base + offset, 12, load_range)

    words = load(ITR0, 328 + 12 * slot, v_word) + load(CTG0, 240 + 12 * slot, a_word)
    return code.op('dg of %s' % note, [(index, LOAD_DISTANCE) for index in words],
                   mask=ALL if states else LANE1, cr=load_range, a=own(v_word), bsel=1, bc=asm2.BC_SCALAR,
                   sx=SX_SIGMA_MU, c=own(a_word), d=own(a_word if target is None else target), wr=1)


def backward_start(code, needs):
    """dw(N - 1) = dg of x(N) in the bank of stage N."""
    code.op('i = N', needs, ctl='KSET', loop=(True, 1, asm2.START_N) + VECTOR_BANKS, inner=1)
    first = len(code.records)
    gradient_round(code, 'x', -1, asm2.RANGE_ALWAYS, 'x(N)', DW)
    return range(first, len(code.records))


def backward_stage(code, start):
    """Stage k of the corrector backward sweep, a loop down from N - 1 to 0,
    after the instructions that `start` names have formed dw(N - 1)."""
    body = ModuloLoop(down=True)
    rows = []
    for column in range(12):
        for pe in range(8):
            rows.append((ROW + column, pe, DYN0 if pe < 4 else DYN1, 12 * (pe % 4) + column, 48))
    first = [(index, LOAD_DISTANCE) for index in word_loads(body, '[B A] rows', own, rows)]
    gains = gain_loads(body, GAIN)
    inverse = [(index, LOAD_DISTANCE) for index in word_loads(
        body, 'H^-1 by columns', own, [(H_INVERSE + j, l, CTG1, 40 + l + 4 * j, 16) for j in range(4) for l in range(4)])]
    dg_x = gradient_round(body, 'x', -1, STATE_STAGES, 'x(k)')
    dg_u = gradient_round(body, 'u', 0, STAGES, 'u(k)')

    # dh = dg_u + B' dw, once into PE j for H^-1 dh and once into every PE
    dh = dict(inner=4, mask=ALL, size=asm2.SIZE_STATE, cr=STAGES, a=own(ROW, inner=1), b=before(DW),
              csel=asm2.CSEL_ADDEND, add_pe=4, add_step=1, c=own(A_U), ps=1, ksrc=asm2.KSRC_EIGHT)
    needs = first + [(dg_u, RF_DISTANCE)]
    own_dh = body.op('dh into PE j', needs, kmask=0, kmode=1, kaddr=own(DH_OWN), **dh)
    all_dh = body.op('dh into every PE', needs, kmask=ALL, kaddr=own(DH, inner=1), **dh)

    # kff' = kff + H^-1 dh, one lane sum a word, kff as C of PE 0
    # It waits for every dh capture, because PE 4's broadcast word carries kff.
    kff_word = [asm2.BC_NEG_ZERO] * 4 + [asm2.BC_READ + 0] + [asm2.BC_NEG_ZERO] * 3
    body.op("kff'", [(own_dh, EIGHT_CAPTURE), (all_dh, EIGHT_CAPTURE)] + inverse, inner=4, mask=LANE0,
            size=asm2.SIZE_INPUT_LANE0, cr=STAGES, lr=STAGES, a=own(H_INVERSE, inner=1), b=own(DH_OWN),
            csel=asm2.CSEL_OTHER, bc=kff_word, r0=read(CTG1, 0, inner=1, stage=4), ps=1,
            w0=write(CTG1, asm2.SRC_LANE0, 200, inner=1, stage=4))

    # dw(k - 1) = dg_x + A' dw, then - K dh a step at a time
    total = body.op("dg_x + A' dw", [(dg_x, RF_DISTANCE)], inner=8, mask=ALL, size=asm2.SIZE_STATE,
                    cr=STATE_STAGES, a=own(ROW + 4, inner=1), b=before(DW), csel=asm2.CSEL_ADDEND, add_pe=0,
                    add_step=1, c=own(A_X), ps=1, ksrc=asm2.KSRC_EIGHT, kmask=0, kmode=1, kaddr=own(DW))
    previous = [(total, EIGHT_CAPTURE), (all_dh, EIGHT_CAPTURE)] + gains
    for j in range(4):
        step = body.op('dw -= K(s, %d) dh(%d)' % (j, j), previous, mask=ALL, size=asm2.SIZE_STATE,
                       cr=STATE_STAGES, neg=1, a=own(GAIN + j), b=own(DH + j), c=own(DW), d=own(DW), wr=1)
        previous = [(step, RF_DISTANCE)]
    return body.close(code, [(index, FULL_STAGES) for index in start])


def corrector_backward(code, needs=()):
    return backward_stage(code, backward_start(code, needs))


def main():
    """Print each vector phase's census at full size."""
    bodies = []
    close = ModuloLoop.close

    def keep(body, code, entry=()):
        bodies.append(body)
        return close(body, code, entry)

    ModuloLoop.close = keep
    print('%-20s %7s %5s %5s %8s %5s %11s %3s %3s %4s %6s %6s %5s %12s %8s %8s'
          % ('phase', 'command', 'load', 'store', 'elements', 'chain', 'recurrence', 'II', 'S', 'span',
             'issued', 'riding', 'waits', 'instructions', 'segments', 'streamed'))
    for name, build in (('predictor', predictor), ('corrector backward', corrector_backward),
                        ('corrector forward', corrector_forward)):
        code = program2.Code()
        build(code)
        counts = bodies[-1].census()
        print('%-20s %7d %5d %5d %8d %5d %11d %3d %3d %4d %6d %6d %5d %12d %8d %8d' % (
            name, counts['command'], counts['load'], counts['store'], counts['elements'], counts['chain'],
            counts['recurrence'], counts['period'], counts['in_flight'], counts['span'], counts['issued'],
            counts['riding'], counts['waits'], counts['instructions'], counts['segments'], counts['streamed']))
    ModuloLoop.close = close


if __name__ == '__main__':
    main()
