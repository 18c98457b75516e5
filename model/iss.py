# ============================================================================
# iss.py
# Cycle-accurate instruction-set simulator of the solver
# ============================================================================

import math
import struct

import asm
import fp32

LANES = 2
TILES = 4
PES = 8
RF_WORDS = 64
SRAM_WORDS = 512
MEMORIES = 6

ONE = 0x3F800000
NEG_ZERO = 0x80000000
POS_ZERO = 0x00000000
POS_INF = 0x7F800000

# delays from the command launch cycle T
RF_VISIBLE = 7          # written at the edge ending T+6
TILE_ERROR = 8
RED_RESULT = 11
PIVOT_RESULT = 27
LAUNCH = 3              # T = E + 3

ERR_TILE, ERR_RED, ERR_SQRT, ERR_RECIP, ERR_ABORT = 1, 2, 3, 4, 5


class ProgramError(Exception):
    pass


# ---------------------------------------------------------------- fast FMA
# Normal operands and a normal result are computed in double precision. The
# product is exact there, and TwoSum gives the rounding error of the sum, so
# only a sum lying exactly on a single-precision midpoint, or any zero,
# flushed, overflowing or special case, goes to the exact model.

_PACK = struct.Struct('<f')
_UNPACK = struct.Struct('<I')
_to_float = {}


def _value(bits):
    value = _to_float.get(bits)
    if value is None:
        value = struct.unpack('<f', struct.pack('<I', bits))[0]
        if len(_to_float) < 1 << 20:
            _to_float[bits] = value
    return value


def fast_fma(a, b, c, neg):
    ea, eb, ec = (a >> 23) & 0xFF, (b >> 23) & 0xFF, (c >> 23) & 0xFF
    if ea == 255 or eb == 255 or ec == 255:
        return fp32.fma(a, b, c, neg)
    if ea == 0 or eb == 0:
        if ec:
            return c, 0
        negative = ((a ^ b) >> 31) ^ neg
        return (0x80000000 if negative and c >> 31 else 0), 0
    if ec == 0:
        c = 0
    product = _value(a) * _value(b)
    if neg:
        product = -product
    addend = _value(c)
    total = product + addend
    virtual = total - product
    error = (product - (total - virtual)) + (addend - virtual)
    try:
        bits = _UNPACK.unpack(_PACK.pack(total))[0]
    except OverflowError:
        return fp32.fma(a, b, c, neg)
    exponent = (bits >> 23) & 0xFF
    if exponent == 0 or exponent == 255 or total == 0.0:
        return fp32.fma(a, b, c, neg)
    if error != 0.0 and (math.frexp(total)[0] * 33554432.0).is_integer() and _value(bits) != total:
        return fp32.fma(a, b, c, neg)
    return bits, 0


def fbits(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


def fvalue(bits):
    return struct.unpack('<f', struct.pack('<I', bits & 0xFFFFFFFF))[0]


def order_key(word):
    word = fp32.flush(word)
    return fp32.order_key(word)


def pe_of(tile, lane):
    return lane * TILES + tile


class Result:
    def __init__(self):
        self.code = 0
        self.converged = False
        self.iterations = 0
        self.solve_cycles = 0
        self.iter_cycles = 0
        self.stop_reason = ''
        self.elements = 0

    def status(self):
        word = 0x2
        if self.code:
            word |= 0x4
        if self.converged:
            word |= 0x8
        word |= (self.code & 7) << 4
        word |= (self.iterations & 0xFF) << 8
        return word


class Machine:
    """The clk-domain solver: sequencer, four tiles, reduction, pivot, SRAMs.

    SRAM and register-file words hold 32-bit patterns, or None while never
    written. None reaching an enabled lane, a pivot or an SRAM write is a
    program error, so a clean machine catches any read of stale state.
    """

    def __init__(self, rom, constants, regions=None, strict=True):
        self.rom = [asm.decode(word) for word in rom]
        self.constants = list(constants) + [0] * (16 - len(constants))
        self.regions = regions
        self.strict = strict
        self.sram = [[None] * SRAM_WORDS for _ in range(MEMORIES)]
        self.rf = [[None] * RF_WORDS for _ in range(PES)]
        self.scalar = [None] * 8
        self.trace = None
        self.observer = None

    # ---------------------------------------------------------------- host side
    def host_write(self, memory, address, word):
        self.sram[memory][address] = word & 0xFFFFFFFF

    def load_beats(self, beats):
        for beat in beats:
            if beat >> 60 != 1:
                continue
            self.host_write((beat >> 56) & 7, (beat >> 32) & 0x1FF, beat & 0xFFFFFFFF)

    def solution_beats(self, nx, nu, stages, result):
        beats = []
        itr0 = self.sram[4]
        for k in range(stages):
            for j in range(nu):
                beats.append((2 << 60) | (k << 48) | (j << 40) | (itr0[12 * k + 8 + j] or 0))
        for k in range(1, stages + 1):
            for i in range(nx):
                beats.append((3 << 60) | (k << 48) | (i << 40) | (itr0[12 * k + i] or 0))
        beats.append((15 << 60) | result.status())
        return beats

    # ---------------------------------------------------------------- checks
    def fail(self, cycle, text):
        where = ' (instruction %d)' % self.failing_pc if self.failing_pc is not None else ''
        raise ProgramError('cycle %d: %s%s' % (cycle, text, where))

    failing_pc = None
    current_pc = 0

    def check_region(self, cycle, memory, address, what):
        if self.regions is None:
            return
        for low, high, _ in self.regions[memory]:
            if low <= address < high:
                return
        self.fail(cycle, '%s of %s word %d is outside the region table'
                  % (what, asm.MEM_NAMES[memory + 1], address))

    def use_port(self, cycle, memory, port, what, address):
        key = (cycle, memory, port)
        if key in self.ports:
            self.fail(cycle, 'port %d of %s used twice (%s word %d, %s)'
                      % (port, asm.MEM_NAMES[memory + 1], what, address, self.ports[key]))
        self.ports[key] = '%s word %d' % (what, address)

    # ---------------------------------------------------------------- solve
    def solve(self, size_word, tol_word, max_cycles=2000000):
        nx = size_word & 0xF
        nu = (size_word >> 8) & 0x7
        stages = (size_word >> 16) & 0xF
        limit = (size_word >> 24) & 0xFF
        assert 1 <= nx <= 8 and 1 <= nu <= 4 and 1 <= stages <= 10 and 1 <= limit
        self.nx, self.nu, self.stages = nx, nu, stages
        sizes = {asm.CNT_NX: nx, asm.CNT_NU: nu}

        scalar_fixed = {24: tol_word & 0xFFFFFFFF, 25: fbits(nx), 26: fbits(nu), 27: fbits(stages)}
        result = Result()

        # pending effects, keyed by cycle
        self.ports = {}
        self.sram_pending = {}
        commands = {}           # launch cycle -> element
        rf_writes = {}          # visible cycle -> [(pe, address, word)]
        rf_busy = {}            # (pe, address) -> visible cycle of the newest write
        sram_writes = {}        # write cycle -> [(memory, address, word)]
        sram_written = {}       # (cycle, memory, address) of a write on port 0
        scalar_writes = {}      # visible cycle -> [(index, word)]
        errors = {}             # visible cycle -> [(launch cycle, code)]
        reductions = {}         # launch cycle -> (lane 0, lane 1) or None
        pivots = {}             # launch cycle -> word

        pc = 0
        k = 0
        iterations = 0
        flag = False
        iter_start = None
        longest = 0
        wait_left = 0
        element = None          # (instr, counts, o, i)
        cycle = 0
        halted = None
        stop = None
        last_activity = 0

        def add(table, key, item):
            table.setdefault(key, []).append(item)

        def scalar_read(index, at):
            if index < 16:
                return self.constants[index]
            if index < 24:
                return self.scalar_at(index - 16, at)
            if index < 28:
                return scalar_fixed[index]
            return POS_ZERO

        # scalar history lets a broadcast see the value held in a given cycle
        self.scalar_history = [[(-1, self.scalar[s])] for s in range(8)]

        while True:
            # register-file and SRAM writes that land before this cycle
            for pe, address, word in rf_writes.pop(cycle, ()):
                self.rf[pe][address] = word
                if rf_busy.get((pe, address)) == cycle:
                    del rf_busy[(pe, address)]
            for memory, address, word in sram_writes.pop(cycle - 1, ()):
                self.sram[memory][address] = word
            for index, word in scalar_writes.pop(cycle, ()):
                self.scalar[index] = word
                self.scalar_history[index].append((cycle, word))

            # error stop
            # Errors of one cycle come from different elements, and the
            # sequencer keeps the code of the oldest (pivot, reduction, tile).
            if cycle in errors:
                _, code = min(errors[cycle])
                if halted is not None and self.strict:
                    self.fail(cycle, 'error %d after HALT' % code)
                if stop is None and halted is None:
                    stop = cycle
                    result.code = code
                    result.stop_reason = 'error %d' % result.code
            errors.pop(cycle, None)

            # tile reads of the command launched in the previous cycle
            launched = commands.pop(cycle - 1, None)
            if launched is not None:
                self.failing_pc = launched['pc']
                done = self.execute(cycle - 1, launched, rf_writes, rf_busy, sram_writes, sram_written,
                                    scalar_writes, errors, reductions, pivots, scalar_read, add)
                last_activity = max(last_activity, done)

            # sequencer
            self.failing_pc = pc
            # The element expanded in the cycle in which an error arrives
            # still completes, as in the sequencer, and nothing after it.
            if halted is None and (stop is None or stop == cycle):
                if cycle >= max_cycles:
                    self.fail(cycle, 'no HALT within %d cycles' % max_cycles)
                if wait_left:
                    wait_left -= 1
                elif element is not None:
                    element = self.expand(cycle, element, k, sizes, commands, sram_written, add)
                    result.elements += 1
                    if element is None:
                        pc += 1
                else:
                    instr = self.rom[pc] if pc < len(self.rom) else {'opcode': asm.OP_HALT}
                    opcode = instr['opcode']
                    if self.trace is not None:
                        self.trace.append((cycle, pc, k))
                    if opcode == asm.OP_VEC:
                        self.current_pc = pc
                        counts = []
                        for sel, const in (('no_sel', 'no'), ('ni_sel', 'ni')):
                            counts.append(sizes.get(instr[sel], instr[const] + 1))
                        element = self.expand(cycle, (instr, counts, 0, 0), k, sizes, commands,
                                              sram_written, add)
                        result.elements += 1
                        if element is None:
                            pc += 1
                    elif opcode == asm.OP_WAIT:
                        wait_left = instr['count']
                        pc += 1
                    elif opcode == asm.OP_KSET:
                        k = {0: 0, 1: stages - 1, 2: stages}.get(instr['m'], 0)
                        pc += 1
                    elif opcode == asm.OP_KLOOP:
                        if instr['down'] and k > 0:
                            k -= 1
                            pc = instr['target']
                        elif not instr['down'] and k < stages - 1:
                            k += 1
                            pc = instr['target']
                        else:
                            pc += 1
                    elif opcode == asm.OP_ITER:
                        iterations += 1
                        if iter_start is not None:
                            longest = max(longest, cycle - iter_start + 1)
                        if not flag and iterations < limit:
                            pc = instr['target']
                        else:
                            pc += 1
                    elif opcode == asm.OP_CHECK:
                        x = scalar_read(instr['x'], cycle)
                        y = scalar_read(instr['y'], cycle)
                        if x is None or y is None:
                            self.fail(cycle, 'CHECK of an undefined scalar')
                        flag = order_key(x) < order_key(y)
                        pc += 1
                    elif opcode == asm.OP_JUMP:
                        pc = instr['target']
                    elif opcode == asm.OP_HALT:
                        halted = cycle
                        result.converged = flag
                        result.stop_reason = 'halt'
                    elif opcode == asm.OP_ITSTART:
                        iter_start = cycle
                        pc += 1
                    else:
                        self.fail(cycle, 'unknown opcode %d at %d' % (opcode, pc))

            end = halted if halted is not None else stop
            if end is not None:
                pending = commands or rf_writes or sram_writes or scalar_writes
                if not pending and cycle >= last_activity:
                    break
            cycle += 1

        end = halted if halted is not None else stop
        result.solve_cycles = end + 1
        result.iterations = iterations
        result.iter_cycles = longest
        self.k = k
        return result

    def scalar_at(self, index, at):
        word = None
        for visible, value in self.scalar_history[index]:
            if visible <= at:
                word = value
        return word

    # ---------------------------------------------------------------- element expansion
    def expand(self, cycle, state, k, sizes, commands, sram_written, add):
        instr, (outer_count, inner_count), o, i = state

        def rf_address(prefix):
            return (instr[prefix + '_base'] + i * instr[prefix + '_inner'] + o * instr[prefix + '_outer']) % 64

        def mem_address(prefix):
            return (instr[prefix + '_base'] + i * instr[prefix + '_inner'] + o * instr[prefix + '_outer']
                    + k * instr[prefix + '_stage']) % 512

        # lane enables
        tiles = instr['tiles']
        enable = [[False] * LANES for _ in range(TILES)]
        for tile in range(TILES):
            if tiles == asm.TILES_INNER:
                if i >= TILES:
                    self.fail(cycle, 'tile mask by inner index %d' % i)
                tile_on = tile == i
            elif tiles == asm.TILES_OUTER:
                if o >= TILES:
                    self.fail(cycle, 'tile mask by outer index %d' % o)
                tile_on = tile == o
            elif tiles == asm.TILES_STAGE:
                tile_on = tile == k % 4
            else:
                tile_on = True
            for lane in range(LANES):
                pe = pe_of(tile, lane)
                rows = instr['rows']
                if rows == asm.ROWS_ALL:
                    row_on = True
                elif rows == asm.ROWS_STATE:
                    row_on = pe < self.nx
                elif rows == asm.ROWS_INPUT:
                    row_on = lane == 0 and tile < self.nu
                else:
                    row_on = False
                enable[tile][lane] = tile_on and row_on

        # SRAM reads, sampled at the edge ending this cycle
        reads = {}
        read_at = {}
        for channel, port in (('ra', 1), ('rb', 0)):
            memory = instr[channel + '_mem']
            if memory == asm.MEM_NONE:
                continue
            if memory > 6:
                self.fail(cycle, 'bad SRAM select %d' % memory)
            memory -= 1
            address = mem_address(channel)
            self.check_region(cycle, memory, address, 'read')
            self.use_port(cycle, memory, port, 'read ' + channel, address)
            if (cycle, memory, address) in sram_written:
                self.fail(cycle, 'read and write of %s word %d in one cycle'
                          % (asm.MEM_NAMES[memory + 1], address))
            pending = self.sram_pending.get((memory, address))
            if self.strict and pending is not None and pending > cycle:
                self.fail(cycle, 'read of %s word %d with a write in flight (lands in %d)'
                          % (asm.MEM_NAMES[memory + 1], address, pending))
            reads[channel] = self.sram[memory][address]
            read_at[channel] = (memory, address)

        write = None
        if instr['w_mem'] != asm.MEM_NONE:
            write = (instr['w_mem'] - 1, mem_address('w'))

        commands[cycle + LAUNCH] = {
            'instr': instr, 'enable': enable, 'reads': reads, 'write': write, 'k': k,
            'a': rf_address('a'), 'b': rf_address('b'), 'c': rf_address('c'), 'd': rf_address('d'),
            'expanded': cycle, 'pc': self.current_pc, 'read_at': read_at,
        }

        i += 1
        if i == inner_count:
            i = 0
            o += 1
            if o == outer_count:
                return None
        return (instr, (outer_count, inner_count), o, i)

    # ---------------------------------------------------------------- command execution
    def execute(self, launch, command, rf_writes, rf_busy, sram_writes, sram_written,
                scalar_writes, errors, reductions, pivots, scalar_read, add):
        instr = command['instr']
        enable = command['enable']
        reads = command['reads']
        cycle = launch + 1

        # broadcast words, chosen in launch - 1
        held = launch - 1
        bc = []
        for lane, code_field, sx_field in ((0, 'bc0', 'sx0'), (1, 'bc1', 'sx1')):
            code = instr[code_field]
            if code == asm.BC_NEG_ZERO:
                word = NEG_ZERO
            elif code == asm.BC_POS_ZERO:
                word = POS_ZERO
            elif code in (asm.BC_RED0, asm.BC_RED1):
                red = reductions.get(held - RED_RESULT)
                word = None if red is None else red[code - asm.BC_RED0]
            elif code == asm.BC_READ_A:
                word = reads.get('ra')
            elif code == asm.BC_READ_B:
                word = reads.get('rb')
            elif code == asm.BC_PIVOT:
                word = pivots.get(held - PIVOT_RESULT)
            else:
                word = scalar_read(instr[sx_field], held)
            bc.append(word)

        op = instr['op']
        is_min = op in (asm.PE_MIN, asm.PE_CMIN)
        identity = POS_INF if is_min else NEG_ZERO
        partial = [[identity] * TILES for _ in range(LANES)]
        tile_error = False
        for tile in range(TILES):
            for lane in range(LANES):
                if not enable[tile][lane]:
                    continue
                pe = pe_of(tile, lane)
                rf = self.rf[pe]

                def operand(address, name):
                    busy = rf_busy.get((pe, address))
                    if busy is not None and busy > cycle:
                        self.fail(cycle, 'PE %d reads RF[%d] (%s) with a write in flight'
                                  % (pe, address, name))
                    word = rf[address]
                    if word is None:
                        self.fail(cycle, 'PE %d reads undefined RF[%d] (%s)' % (pe, address, name))
                    return word

                def broadcast(which, name):
                    word = bc[which]
                    if word is None:
                        self.fail(cycle, 'PE %d uses an undefined broadcast word (%s, lane %d code %d)'
                                  % (pe, name, which, instr['bc%d' % which]))
                    return word

                a = ONE if instr['asel'] else operand(command['a'], 'a')
                b = broadcast(lane, 'b') if instr['bsel'] else operand(command['b'], 'b')
                csel = instr['csel']
                if csel == asm.CSEL_RF:
                    c = operand(command['c'], 'c')
                elif csel == asm.CSEL_OTHER:
                    c = broadcast(1 - lane, 'c')
                else:
                    c = NEG_ZERO
                if op == asm.PE_MIN:
                    word, err = fp32.fmin(b, c)
                elif op == asm.PE_CMIN:
                    word, err = fp32.cmin(a, b, c)
                else:
                    word, err = fast_fma(a, b, c, instr['neg'])
                if err:
                    tile_error = True
                if instr['wr']:
                    add(rf_writes, launch + RF_VISIBLE, (pe, command['d'], word))
                    rf_busy[(pe, command['d'])] = launch + RF_VISIBLE
                partial[lane][tile] = word

        if tile_error:
            add(errors, launch + TILE_ERROR, (launch, ERR_TILE))

        # reduction network
        red = None
        if instr['ps']:
            red = []
            red_error = False
            for lane in range(LANES):
                if instr['rmode']:
                    word, err = fp32.min4(partial[lane])
                else:
                    word, err = fp32.add4(partial[lane])
                red_error |= bool(err)
                red.append(word)
            if red_error:
                add(errors, launch + RED_RESULT, (launch, ERR_RED))
        reductions[launch] = red
        reductions.pop(launch - 40, None)

        # pivot unit
        if instr['piv']:
            if red is None:
                self.fail(cycle, 'pivot operation without a partial sum')
            if instr['piv'] == asm.PIV_RECIP:
                word, err = fp32.recip(red[0])
                code = ERR_RECIP
            elif instr['piv'] == asm.PIV_SQRT:
                word, err = fp32.sqrt(red[0])
                code = ERR_SQRT
            else:
                self.fail(cycle, 'pivot operation 3')
            if err:
                add(errors, launch + PIVOT_RESULT, (launch, code))
            pivots[launch] = word
        else:
            pivots[launch] = None
        pivots.pop(launch - 60, None)

        def source(src):
            if src == asm.SRC_PIVOT:
                return pivots[launch], launch + PIVOT_RESULT
            if src in (asm.SRC_RED0, asm.SRC_RED1):
                if red is None:
                    self.fail(cycle, 'result written from a command without a partial sum')
                return red[src], launch + RED_RESULT
            self.fail(cycle, 'bad result source %d' % src)

        # SRAM write
        if command['write'] is not None:
            memory, address = command['write']
            word, when = source(instr['w_src'])
            if word is None:
                self.fail(cycle, 'SRAM write of an undefined word')
            self.check_region(when, memory, address, 'write')
            self.use_port(when, memory, 0, 'write', address)
            sram_written[(when, memory, address)] = True
            self.sram_pending[(memory, address)] = max(when, self.sram_pending.get((memory, address), 0))
            add(sram_writes, when, (memory, address, word))

        # scalar register write
        if instr['s_en']:
            word, when = source(instr['s_src'])
            if word is None:
                self.fail(cycle, 'scalar write of an undefined word')
            if any(index == instr['s_idx'] for index, _ in scalar_writes.get(when + 1, ())):
                self.fail(cycle, 'two writes of scalar register S%d at the edge that ends cycle %d'
                          % (instr['s_idx'], when))
            add(scalar_writes, when + 1, (instr['s_idx'], word))

        if self.observer is not None:
            self.observer(launch, command, bc)

        if instr['piv']:
            return launch + PIVOT_RESULT + 1
        if instr['ps']:
            return launch + RED_RESULT + 1
        return launch + RF_VISIBLE

    # ---------------------------------------------------------------- inspection
    def sram_value(self, memory, address):
        word = self.sram[memory][address]
        return None if word is None else fvalue(word)
