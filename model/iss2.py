# ============================================================================
# iss2.py
# Cycle-exact simulator of the correction-solve instruction set
# ============================================================================

import asm
import asm2
import fp32
import iss
from layout import MEMORY_NAMES, words_used

PES, TILES, LANES = 8, 4, 2
RF_WORDS, SRAM_WORDS, MEMORIES = 128, 512, 6
SCALARS = 8

# what-if options, off by default: a pass path beside the command's
# reduction, more register-file words a PE and the unit of KSET's stride
PASS_PATH = False
STRIDE_UNIT = 4

ONE = 0x3F800000
NEG_ZERO = fp32.NEG_ZERO
POS_ZERO = fp32.POS_ZERO
POS_INF = fp32.POS_INF

# ---------------------------------------------------------------- timing
# Cycles after the launch T of a command. An element expanded in E is
# launched in T = E + 3.
LAUNCH = 3
READ = 1                # SRAM read addresses at the macro in E + 1
OPERANDS = 2
RF_WRITE = 7
TILE_ERROR = 9
LANE_SUM = 12
EIGHT_SUM = 13
PIVOT_LATENCY = 16
TO_BCQ = 2

ERR_TILE, ERR_REDUCTION, ERR_SQRT, ERR_RECIP = 1, 2, 3, 4

# ---------------------------------------------------------------- program-error rules
RULE_PORT = 'two accesses to one SRAM port in one cycle'
RULE_READ_WRITE = 'read and write of one SRAM word in one cycle'
RULE_WRITE_MACRO = 'two write channels on one macro'
RULE_WRITE_CHANNEL = 'two writes of one write channel in one cycle'
RULE_RF_WRITE = 'two writes of one register-file word in one cycle'
RULE_CAPTURE = 'two captures into one PE in one cycle'
RULE_BROADCAST = 'result capture into a bc_q in use with another source'
RULE_SCALAR = 'two writes of one scalar register at one edge'
RULE_OUTSIDE = 'access outside a macro'
RULE_UNWRITTEN = 'read of a word never written'
RULE_UNDEFINED = 'use of an undefined result'
RULE_PASS = 'pass on a command that reads its B port'
RULE_PIVOT = 'pivot unit taken twice in one cycle'
RULE_LOOP = 'loop control'
RULE_CODE = 'reserved code'
RULE_END = 'program end'
RULE_AFTER_HALT = 'error after HALT'
RULE_IN_FLIGHT = 'read of a word whose write is in flight'
RULE_PASS_SUM = 'pass on an element that sends a command sum'
RULE_OFFSET = 'stage offset of S or more in an open loop'
RULE_STREAM_SETUP = 'stream used before its setup'
RULE_STREAM_COUNT = 'stream stepped past its count'
RULE_STREAM_CHANNEL = 'stream step on a channel that the element uses'
RULE_STREAM_BROADCAST = 'stream capture into a broadcast word in use'
RULE_STREAM_LANE = 'stream pass in a lane or B port in use'


class ProgramError(iss.ProgramError):
    def __init__(self, cycle, rule, detail):
        super().__init__('cycle %d: %s: %s' % (cycle, rule, detail))
        self.cycle = cycle
        self.rule = rule
        self.detail = detail


class Undefined:
    """A register word that no result fills in its cycle."""

    def __init__(self, rule, text):
        self.rule = rule
        self.text = text


def lane_of(pe):
    return pe // TILES


def partner(pe):
    return pe ^ TILES


def held(register, cycle, text):
    word = register.get(cycle)
    return Undefined(RULE_UNDEFINED, text) if word is None else word


def in_range(code, k, stages):
    if code == asm2.RANGE_ALWAYS:
        return True
    if code == asm2.RANGE_STAGES:
        return 0 <= k <= stages - 1
    if code == asm2.RANGE_STATE_STAGES:
        return 1 <= k <= stages - 1
    return k == 0


def index_mask(mask, mode, outer, inner, offset=0):
    """PEs of a mask field with its mask mode."""
    if mode == 1:
        return mask | (1 << (inner + offset) if inner + offset < PES else 0)
    if mode == 2:
        return mask | (1 << (outer + offset) if outer + offset < PES else 0)
    if mode == 3:
        return mask & ((1 << inner) | (1 << (inner + TILES))) if inner < TILES else 0
    return mask


class Stage:
    def __init__(self, k, acts, down, banks, stride, words=RF_WORDS):
        self.k = k
        self.words = words
        self.acts = acts
        self.down = down
        self.banks = banks
        self.stride = stride
        self.bank = k % banks

    def word(self, address, code):
        """Register-file word of an address with its stage code."""
        if code == asm2.STAGE_NONE:
            return address % self.words
        step = 1 if self.down else -1
        stage = {asm2.STAGE_OWN: self.k, asm2.STAGE_BEFORE: self.k + step, asm2.STAGE_AFTER: self.k - step}[code]
        return (address + self.stride * (stage % self.banks)) % self.words


class Capture:
    def __init__(self, cycle, pe, word_address, tag, source):
        self.cycle = cycle
        self.pe = pe
        self.word_address = word_address
        self.tag = tag
        self.source = source
        self.word = None


class Element:
    def __init__(self, cycle, pc, instr):
        self.cycle = cycle
        self.launch = cycle + LAUNCH
        self.pc = pc
        self.instr = instr
        self.reads = [Undefined(RULE_UNDEFINED, 'read channel %d is idle' % n) for n in range(4)]
        self.own_bc = [None] * PES
        self.enable = [False] * PES
        self.writes = []
        self.scalar_write = None
        self.pivot = None
        self.pivot_words = {}
        self.captures = []
        self.load_captures = []
        self.stream_bc = {}
        self.stream_passes = {}
        self.pass_lanes = set()
        self.stream_writes = []

    def name(self):
        return 'element of address %d expanded in %d' % (self.pc, self.cycle)


class Machine:
    """Sequencer, PEs, reduction, pivot unit and SRAMs of the correction solve.

    SRAM, register-file and scalar words hold 32-bit patterns, or None while
    never written, so a clean machine reports any read of stale state.
    """

    def __init__(self, program, constants=(), macro_words=None, pass_path=None, rf_words=None,
                 stride_unit=None):
        self.program = [asm2.decode(entry if isinstance(entry, int) else asm2.encode(entry))
                        for entry in program]
        if len(constants) > 16:
            raise ValueError('more than 16 program constants')
        self.constants = list(constants) + [0] * (16 - len(constants))
        used = words_used()
        self.macro_words = list(macro_words or [used[name] for name in MEMORY_NAMES])
        self.sram = [[None] * SRAM_WORDS for _ in range(MEMORIES)]
        self.pass_path = PASS_PATH if pass_path is None else pass_path
        self.rf_words = RF_WORDS if rf_words is None else rf_words
        self.stride_unit = STRIDE_UNIT if stride_unit is None else stride_unit
        self.rf = [[None] * self.rf_words for _ in range(PES)]
        self.scalar = [None] * SCALARS
        self.trace = []

    # ---------------------------------------------------------------- host side
    def host_write(self, memory, address, word):
        self.sram[memory][address] = word & 0xFFFFFFFF

    def rf_write(self, pe, address, word):
        self.rf[pe][address] = word & 0xFFFFFFFF

    def snapshot(self):
        return {
            'rf': [list(words) for words in self.rf],
            'sram': [list(words) for words in self.sram],
            'scalar': list(self.scalar),
            'i': self.i, 'down': self.down, 'stages_in_flight': self.in_flight,
            'banks': self.banks, 'stride': self.stride,
            'flag': self.flag, 'iterations': self.iterations,
            'sizes': (self.nx, self.nu, self.stages, self.tol, self.limit),
        }

    # ---------------------------------------------------------------- solve
    def solve(self, size_word, tol_word, max_cycles=200000):
        nx = size_word & 0xF
        nu = (size_word >> 8) & 0x7
        stages = (size_word >> 16) & 0xF
        limit = (size_word >> 24) & 0xFF
        if not (1 <= nx <= 8 and 1 <= nu <= 4 and 1 <= stages <= 10 and 1 <= limit):
            raise ValueError('SIZE %08x out of range' % size_word)
        self.nx, self.nu, self.stages, self.limit = nx, nu, stages, limit
        self.tol = tol_word & 0xFFFFFFFF
        self.fixed = {asm2.SX_TOL: self.tol, asm2.SX_NX: asm.fbits(nx),
                      asm2.SX_NU: asm.fbits(nu), asm2.SX_N: asm.fbits(stages)}

        # sequencer
        self.pc = 0
        self.current = None
        self.i = 0
        self.down = False
        self.in_flight = 1
        self.banks = 3
        self.stride = 32
        self.loop = None
        self.reentry = False
        self.iterations = 0
        self.flag = False
        self.iter_start = None
        self.longest = 0
        self.load_streams = [None] * asm2.LOAD_STREAMS
        self.store_streams = [None] * asm2.STORE_STREAMS

        # pipeline
        self.events = {}
        self.rf_updates = {}
        self.sram_updates = {}
        self.scalar_updates = {}
        self.errors = {}
        self.lane_sum = [{}, {}]
        self.eight_sum = {}
        self.recip_reg = {}
        self.sqrt_reg = {}
        self.result_captures = {}
        self.horizon = 0

        # bookings
        self.ports = {}
        self.sram_reads = {}
        self.sram_writes = {}
        self.channel_writes = {}
        self.rf_writes = {}
        self.captures = {}
        self.scalar_edges = {}
        self.pivot_operands = {}
        self.pivot_results = {}
        self.rf_pending = {}
        self.sram_pending = {}

        self.trace = []
        self.halted = None
        self.stopped = None
        self.code = 0
        self.converged = False
        elements = 0

        cycle = 0
        while True:
            self.apply_updates(cycle)
            for event in self.events.pop(cycle, ()):
                event(cycle)
            self.take_errors(cycle)

            if self.halted is None and (self.stopped is None or self.stopped == cycle):
                if cycle >= max_cycles:
                    raise ProgramError(cycle, RULE_END, 'no HALT within %d cycles' % max_cycles)
                self.step(cycle)
                elements += 1

            ended = self.halted if self.halted is not None else self.stopped
            if ended is not None and cycle >= self.horizon:
                break
            cycle += 1

        result = iss.Result()
        result.code = self.code
        result.converged = self.converged
        result.iterations = self.iterations
        result.iter_cycles = self.longest
        result.solve_cycles = (self.halted if self.halted is not None else self.stopped) + 1
        result.stop_reason = 'error %d' % self.code if self.code else 'halt'
        result.elements = elements
        result.state = self.snapshot()
        return result

    def later(self, table, cycle, item):
        table.setdefault(cycle, []).append(item)
        self.horizon = max(self.horizon, cycle)

    def apply_updates(self, cycle):
        for pe, address, word in self.rf_updates.pop(cycle, ()):
            self.rf[pe][address] = word
        for memory, address, word in self.sram_updates.pop(cycle, ()):
            self.sram[memory][address] = word
        for index, word in self.scalar_updates.pop(cycle, ()):
            self.scalar[index] = word

    # Errors that reach the sequencer in one cycle come from different
    # elements, and the oldest element's code is kept.
    def take_errors(self, cycle):
        arrived = self.errors.pop(cycle, None)
        if not arrived:
            return
        launch, code = min(arrived)
        if self.halted is not None:
            raise ProgramError(cycle, RULE_AFTER_HALT, 'code %d of the command launched in %d' % (code, launch))
        if self.stopped is None:
            self.stopped = cycle
            self.code = code

    def arrive(self, cycle, launch, code):
        self.later(self.errors, cycle, (launch, code))

    # ---------------------------------------------------------------- sequencer
    def count(self, select, constant):
        if select == asm2.CNT_NX:
            return self.nx
        if select == asm2.CNT_NU:
            return self.nu
        return constant + 1

    def step(self, cycle):
        if self.current is None:
            if self.pc >= len(self.program):
                raise ProgramError(cycle, RULE_END, 'no instruction at address %d' % self.pc)
            instr = self.program[self.pc]
            self.current = instr
            self.executed = self.executed_view(instr)
            self.outer_count = self.count(instr['no_sel'], instr['no'])
            self.inner_count = self.count(instr['ni_sel'], instr['ni'])
            self.outer = self.inner = 0
        instr = self.current
        first = self.outer == 0 and self.inner == 0
        last = self.outer == self.outer_count - 1 and self.inner == self.inner_count - 1
        ctl = instr['ctl']
        if ctl > asm2.CTL_SSET:
            raise ProgramError(cycle, RULE_CODE, 'control action %d at address %d' % (ctl, self.pc))

        # actions of the first element
        # A KLOOP that continues re-enters the instruction that opened the
        # loop, and its KSET must then leave i alone.
        if first:
            if ctl == asm2.CTL_KSET and not (self.reentry and self.loop and self.loop['start'] == self.pc):
                self.open_loop(cycle, instr['arg'])
            elif ctl == asm2.CTL_ITSTART:
                self.iter_start = cycle
            elif ctl == asm2.CTL_SSET:
                self.setup_streams(cycle, instr)
            self.reentry = False

        self.expand(cycle, self.executed, self.outer, self.inner)

        self.inner += 1
        if self.inner == self.inner_count:
            self.inner = 0
            self.outer += 1
        if not last:
            return

        # actions of the last element
        self.current = None
        next_pc = self.pc + 1
        if ctl == asm2.CTL_KLOOP:
            if self.loop is None:
                raise ProgramError(cycle, RULE_LOOP, 'KLOOP at address %d without an open loop' % self.pc)
            if (self.i > self.loop['last']) if self.down else (self.i < self.loop['last']):
                step = -1 if self.down else 1
                self.i += step
                next_pc = self.loop['start']
                self.reentry = True
                self.restart_streams()
            else:
                self.loop = None
        elif ctl == asm2.CTL_ITER:
            self.iterations += 1
            if self.iter_start is not None:
                self.longest = max(self.longest, cycle - self.iter_start + 1)
            if not self.flag and self.iterations < self.limit:
                next_pc = instr['target']
        elif ctl == asm2.CTL_CHECK:
            x = self.scalar_source(cycle, instr['arg'] >> 5, 'CHECK x')
            y = self.scalar_source(cycle, instr['arg'] & 31, 'CHECK y')
            self.flag = fp32.order_key(fp32.flush(x)) < fp32.order_key(fp32.flush(y))
        elif ctl == asm2.CTL_JUMP:
            next_pc = instr['target']
        elif ctl == asm2.CTL_HALT:
            if self.stopped is None:
                self.halted = cycle
                self.converged = self.flag
        self.pc = next_pc

    def open_loop(self, cycle, arg):
        down = (arg >> 9) & 1
        in_flight = (arg >> 7) & 3
        start = (arg >> 5) & 3
        self.banks = 3 if (arg >> 4) & 1 else 2
        self.stride = self.stride_unit * (arg & 15)
        if not 1 <= in_flight <= 3 or start > asm2.START_ZERO:
            raise ProgramError(cycle, RULE_LOOP, 'KSET with S = %d and start %d' % (in_flight, start))
        self.down = bool(down)
        self.in_flight = in_flight
        if start == asm2.START_FIRST:
            self.i = self.stages - 1 if down else 0
        elif start == asm2.START_N:
            self.i = self.stages
        else:
            self.i = 0
        if start != asm2.START_FIRST:
            self.loop = None
            return
        last = 1 - in_flight if down else self.stages + in_flight - 2
        self.loop = {'start': self.pc, 'last': last}
        self.restart_streams()

    def scalar_source(self, cycle, index, what):
        if index < 16:
            return self.constants[index]
        if index < asm2.SX_TOL:
            word = self.scalar[index - asm2.SX_SCALAR]
            if word is None:
                raise ProgramError(cycle, RULE_UNWRITTEN, '%s reads S%d' % (what, index - asm2.SX_SCALAR))
            return word
        if index < asm2.SX_ZERO:
            return self.fixed[index]
        return POS_ZERO

    # ---------------------------------------------------------------- streams
    @staticmethod
    def executed_view(instr):
        """The instruction as its elements execute it: an SSET's fields that
        fill a stream register act as zero."""
        if instr['ctl'] != asm2.CTL_SSET:
            return instr
        view = dict(instr)
        arg = instr['arg']
        names = []
        if arg >> 9 & 1:
            names += asm2.LOAD_SETUP_FIELDS
        if arg >> 7 & 1:
            names += asm2.STORE_SETUP_FIELDS
            if instr['w0_src'] == asm2.SRC_PASS:
                names += asm2.STORE_PASS_FIELDS
        for name in names:
            view[name] = 0
        return view

    def setup_streams(self, cycle, instr):
        arg, target = instr['arg'], instr['target']
        where = 'SSET at address %d' % self.pc
        load, store = arg >> 9 & 1, arg >> 7 & 1
        # A stream number or capture offset without its stream is reserved.
        stray = (not load and arg & (1 << 8 | 7 << 3)) or (not store and arg & 1 << 6)
        if arg & 7 or not (load or store) or stray:
            raise ProgramError(cycle, RULE_CODE, '%s with argument %03x' % (where, arg))
        counts = (target >> 5, target & 31)
        if max(counts) > asm2.STREAM_COUNT_NU:
            raise ProgramError(cycle, RULE_CODE, '%s with count codes %d and %d' % (where, counts[0], counts[1]))
        common = {'counts': counts, 'position': (0, 0), 'set_at': cycle,
                  'generator': None, 'memory': None}

        if arg >> 9 & 1:
            n = arg >> 8 & 1
            if not 1 <= instr['r0_mem'] <= MEMORIES:
                raise ProgramError(cycle, RULE_CODE, '%s gives load stream %d SRAM code %d'
                                   % (where, n, instr['r0_mem']))
            stream = dict(common, kind='load', n=n, memory=instr['r0_mem'] - 1,
                          generator=asm2.generator_of(instr, 'r0'),
                          lmask=instr['lmask'], lmode=instr['lmode'], moff=arg >> 3 & 7,
                          laddr=[instr['laddr_' + part] for part in ('base', 'stage', 'inner', 'outer')])
            self.load_streams[n] = stream

        if arg >> 7 & 1:
            n = arg >> 6 & 1
            source = instr['w0_src']
            if not 1 <= instr['w0_mem'] <= MEMORIES or source > asm2.SRC_PASS:
                raise ProgramError(cycle, RULE_CODE, '%s gives store stream %d SRAM code %d and source %d'
                                   % (where, n, instr['w0_mem'], source))
            stream = dict(common, kind='store', n=n, memory=instr['w0_mem'] - 1, source=source,
                          generator=asm2.generator_of(instr, 'w0'))
            if source == asm2.SRC_PASS:
                if instr['pass_en'] not in (1, 2):
                    raise ProgramError(cycle, RULE_CODE, '%s gives store stream %d a pass in lanes %d'
                                       % (where, n, instr['pass_en']))
                lane = instr['pass_en'] >> 1
                stream.update(lane=lane, tile=instr['pass_tile%d' % lane], tile_step=instr['pass_step'],
                              size=instr['size'],
                              b=[instr['b_' + part] for part in ('base', 'stage', 'inner', 'outer')])
            self.store_streams[n] = stream

    def restart_streams(self):
        for stream in self.load_streams + self.store_streams:
            if stream is not None:
                stream['position'] = (0, 0)

    def stream_count(self, code):
        if code == asm2.STREAM_COUNT_NX:
            return self.nx
        if code == asm2.STREAM_COUNT_NU:
            return self.nu
        return code + 1

    def advance(self, cycle, streams, n, el):
        """Indices of a stream's next word, and the step to the one after."""
        stream = streams[n]
        kind = 'load' if streams is self.load_streams else 'store'
        if stream is None or stream['set_at'] == cycle:
            raise ProgramError(cycle, RULE_STREAM_SETUP, '%s steps %s stream %d' % (el.name(), kind, n))
        inner_count, outer_count = (self.stream_count(code) for code in stream['counts'])
        outer, inner = stream['position']
        if outer >= outer_count:
            raise ProgramError(cycle, RULE_STREAM_COUNT, '%s steps %s stream %d past its %d words'
                               % (el.name(), kind, n, inner_count * outer_count))
        stream['position'] = (outer + 1, 0) if inner + 1 == inner_count else (outer, inner + 1)
        return stream, outer, inner

    @staticmethod
    def stream_rf_address(generator, outer, inner):
        base, _, inner_stride, outer_stride = generator
        return base + inner * inner_stride + outer * outer_stride

    def broadcast_used(self, el, pe):
        instr = el.instr
        return el.command.acts and ((el.enable[pe] and instr['bsel']) or
                                    (el.enable[partner(pe)] and instr['csel'] == asm2.CSEL_OTHER))

    def step_load(self, cycle, el, n):
        stream, outer, inner = self.advance(cycle, self.load_streams, n, el)
        channel = asm2.LOAD_STREAM_CHANNELS[n]
        what = 'load stream %d of the %s' % (n, el.name())
        if el.instr[channel + '_mem']:
            raise ProgramError(cycle, RULE_STREAM_CHANNEL, '%s, and read channel %s' % (what, channel[1]))
        load = el.load
        if not load.acts:
            return
        when = cycle + READ
        memory, address = self.generator_address(cycle, stream['memory'], stream['generator'], outer, inner,
                                                 load.k, 'load stream %d' % n)
        self.book_port(when, memory, 1 if n == 0 else 0, what)
        self.check_read_write(when, memory, address, what)
        self.sram_reads[(when, memory, address)] = what
        # The word travels on the stream's read channel, so broadcast code 2
        # or 4 of any PE of the element takes it as well.
        index = asm2.READ_CHANNELS.index(channel)
        self.later(self.events, when, lambda now, memory=memory, address=address:
                   self.sram_read(now, el, index, memory, address, what))
        lmask = index_mask(stream['lmask'], stream['lmode'], outer, inner, stream['moff'])
        raw = self.stream_rf_address(stream['laddr'], outer, inner)
        for pe in range(PES):
            if not lmask >> pe & 1:
                continue
            if self.broadcast_used(el, pe):
                raise ProgramError(cycle, RULE_STREAM_BROADCAST, '%s captures into PE %d, whose broadcast '
                                   'word the command uses' % (what, pe))
            word_address = load.word(raw, stream['laddr'][1])
            self.book_capture(el.launch + OPERANDS, pe, word_address, what)
            el.load_captures.append((pe, word_address))
            el.stream_bc[pe] = index

    def step_store(self, cycle, el, n):
        stream, outer, inner = self.advance(cycle, self.store_streams, n, el)
        instr = el.instr
        channel = asm2.STORE_STREAM_CHANNELS[n]
        what = 'store stream %d of the %s' % (n, el.name())
        if instr[channel + '_mem']:
            raise ProgramError(cycle, RULE_STREAM_CHANNEL, '%s, and write channel %s' % (what, channel[1]))
        source = stream['source']
        group = el.passes if source == asm2.SRC_PASS else el.route
        if not group.acts:
            return
        lane = None
        if source == asm2.SRC_PASS:
            lane = stream['lane']
            pe = lane * TILES + (stream['tile'] + (inner if stream['tile_step'] else 0)) % TILES
            minimum = instr['op'] in (asm2.PE_MIN, asm2.PE_CMIN)
            if instr['ps'] or instr['pass_en'] >> lane & 1 or lane in el.stream_passes:
                busy = 'its partial sum'
            elif el.command.acts and el.enable[pe] and not instr['bsel']:
                busy = 'the B port of PE %d' % pe
            elif minimum != (instr['rmode'] == asm2.RMODE_MIN):
                busy = 'a reduction whose identity is not that of its mode'
            else:
                busy = None
            if busy:
                raise ProgramError(cycle, RULE_STREAM_LANE, '%s passes in lane %d, and the element takes %s'
                                   % (what, lane, busy))
            address = group.word(self.stream_rf_address(stream['b'], outer, inner), stream['b'][1])
            el.stream_passes[lane] = (pe, address if self.size_allows(stream['size'], pe) else None)
            when = el.launch + LANE_SUM
        else:
            if source in (asm2.SRC_RECIP, asm2.SRC_SQRT) and not self.pivot_acts(el):
                return
            when = self.source_cycle(el, source, cycle)
        memory, address = self.generator_address(when, stream['memory'], stream['generator'], outer, inner,
                                                 group.k, 'store stream %d' % n)
        macros = [instr[name + '_mem'] - 1 for name in asm2.WRITE_CHANNELS if instr[name + '_mem']]
        if memory in macros + [write[1] for write in el.stream_writes]:
            raise ProgramError(cycle, RULE_WRITE_MACRO, '%s writes %s, which another write channel of the '
                               'element names' % (what, MEMORY_NAMES[memory]))
        self.book_write(cycle, when, memory, address, what, n)
        el.stream_writes.append((when, memory, address, source, lane))

    # ---------------------------------------------------------------- element expansion
    def stage(self, cycle, offset, code):
        if self.loop is not None and offset >= self.in_flight:
            raise ProgramError(cycle, RULE_OFFSET, 'offset %d with S = %d' % (offset, self.in_flight))
        k = self.i + offset if self.down else self.i - offset
        return Stage(k, in_range(code, k, self.stages), self.down, self.banks, self.stride, self.rf_words)

    def size_allows(self, code, pe):
        if code == asm2.SIZE_STATE:
            return pe < self.nx
        if code == asm2.SIZE_INPUT_LANE1:
            return pe >= TILES and pe - TILES < self.nu
        if code == asm2.SIZE_INPUT_LANE0:
            return pe < TILES and pe < self.nu
        return True

    def sram_address(self, cycle, instr, channel, outer, inner, k, what):
        return self.generator_address(cycle, instr[channel + '_mem'] - 1, asm2.generator_of(instr, channel),
                                      outer, inner, k, what)

    def generator_address(self, cycle, memory, generator, outer, inner, k, what):
        base, inner_stride, outer_stride, stage_stride = generator
        address = (base + inner * inner_stride + outer * outer_stride + k * stage_stride) % SRAM_WORDS
        if not 0 <= address < self.macro_words[memory]:
            raise ProgramError(cycle, RULE_OUTSIDE, '%s of %s word %d, which holds %d words'
                               % (what, MEMORY_NAMES[memory], address, self.macro_words[memory]))
        return memory, address

    @staticmethod
    def rf_address(instr, prefix, outer, inner):
        return instr[prefix + '_base'] + inner * instr[prefix + '_inner'] + outer * instr[prefix + '_outer']

    def book(self, table, key, cycle, rule, text):
        if key in table:
            raise ProgramError(cycle, rule, '%s, and %s' % (text, table[key]))
        table[key] = text

    def book_port(self, cycle, memory, port, text):
        self.book(self.ports, (cycle, memory, port), cycle, RULE_PORT,
                  'port %d of %s: %s' % (port, MEMORY_NAMES[memory], text))

    def check_read_write(self, when, memory, address, text):
        if (when, memory, address) in self.sram_writes:
            raise ProgramError(when, RULE_READ_WRITE, '%s word %d: %s, and %s'
                               % (MEMORY_NAMES[memory], address, text, self.sram_writes[(when, memory, address)]))

    def book_write(self, cycle, when, memory, address, text, channel):
        self.book_port(when, memory, 0, text)
        self.book(self.channel_writes, (when, channel), when, RULE_WRITE_CHANNEL,
                  'write channel %d: %s' % (channel, text))
        if (when, memory, address) in self.sram_reads:
            raise ProgramError(when, RULE_READ_WRITE, '%s word %d: %s, and %s'
                               % (MEMORY_NAMES[memory], address, text, self.sram_reads[(when, memory, address)]))
        self.sram_writes[(when, memory, address)] = text
        self.sram_pending[(memory, address)] = (cycle + READ, when + 1, text)

    def book_rf_write(self, edge, pe, address, text):
        self.book(self.rf_writes, (edge, pe, address), edge, RULE_RF_WRITE,
                  'PE %d word %d: %s' % (pe, address, text))

    def book_capture(self, cycle, pe, address, text):
        self.book(self.captures, (cycle, pe), cycle, RULE_CAPTURE, 'PE %d: %s' % (pe, text))
        self.book_rf_write(cycle, pe, address, text)

    def source_cycle(self, el, source, cycle):
        """Cycle of the register that holds a routing source of the element."""
        if source in (asm2.SRC_LANE0, asm2.SRC_LANE1):
            return el.launch + LANE_SUM
        if source == asm2.SRC_EIGHT:
            return el.launch + EIGHT_SUM
        kind = 'recip' if source == asm2.SRC_RECIP else 'sqrt'
        if el.pivot is None or kind not in el.pivot['results']:
            raise ProgramError(cycle, RULE_UNDEFINED, '%s names a %s result that it does not compute'
                               % (el.name(), 'reciprocal' if kind == 'recip' else 'square root'))
        return el.pivot['results'][kind]

    def check_codes(self, cycle, instr):
        for field in ('cs', 'ps_s', 'ls'):
            if instr[field] > 2:
                raise ProgramError(cycle, RULE_CODE, 'stage offset %s = %d' % (field, instr[field]))
        for channel in asm2.READ_CHANNELS + asm2.WRITE_CHANNELS:
            if instr[channel + '_mem'] > 6:
                raise ProgramError(cycle, RULE_CODE, '%s names SRAM %d' % (channel, instr[channel + '_mem']))
        for channel in asm2.WRITE_CHANNELS:
            if instr[channel + '_mem'] and instr[channel + '_src'] > asm2.SRC_SQRT:
                raise ProgramError(cycle, RULE_CODE, '%s data source %d' % (channel, instr[channel + '_src']))
        if instr['sen'] and instr['ssrc'] > asm2.SRC_SQRT:
            raise ProgramError(cycle, RULE_CODE, 'scalar source %d' % instr['ssrc'])
        if instr['pop'] and instr['psrc'] > asm2.PSRC_EIGHT:
            raise ProgramError(cycle, RULE_CODE, 'pivot operand %d' % instr['psrc'])

    def expand(self, cycle, instr, outer, inner):
        self.check_codes(cycle, instr)
        el = Element(cycle, self.pc, instr)
        command = self.stage(cycle, instr['cs'], instr['cr'])
        passes = self.stage(cycle, instr['ps_s'], instr['pr'])
        load = self.stage(cycle, instr['ls'], instr['lr'])
        route = passes if instr['pass_en'] and not (self.pass_path and instr['ps']) else command
        el.command, el.passes, el.load, el.route = command, passes, load, route
        T = el.launch
        self.trace.append({
            'cycle': cycle, 'pc': self.pc, 'i': self.i,
            'command': (command.k, command.bank) if command.acts else None,
            'pass': (passes.k, passes.bank) if passes.acts else None,
            'load': (load.k, load.bank) if load.acts else None,
        })

        if instr['pass_en'] and not instr['bsel']:
            raise ProgramError(cycle, RULE_PASS, '%s sends a pass while B = RF[b]' % el.name())
        if instr['pass_en'] and instr['ps'] and not self.pass_path:
            raise ProgramError(cycle, RULE_PASS_SUM, '%s sends a pass and a command sum' % el.name())
        # On the pass path a routing field takes the pass sum of a lane with a
        # pass, or a pivot result of one, in the pass group's stage, and every
        # other field takes the command's sums in the command group's stage.
        el.pass_lanes = set()
        if instr['pass_en'] and instr['ps']:
            el.pass_lanes = {lane for lane in range(LANES) if instr['pass_en'] >> lane & 1}
            if instr['ksrc'] == asm2.KSRC_OWN_LANE:
                raise ProgramError(cycle, RULE_CODE, '%s captures its own lane sum beside a pass' % el.name())
        if instr['w0_mem'] and instr['w0_mem'] == instr['w1_mem']:
            raise ProgramError(cycle, RULE_WRITE_MACRO, '%s writes %s on both channels'
                               % (el.name(), MEMORY_NAMES[instr['w0_mem'] - 1]))

        # register-file addresses
        el.a = command.word(self.rf_address(instr, 'a', outer, inner), instr['a_stage'])
        el.c = command.word(self.rf_address(instr, 'c', outer, inner), instr['c_stage'])
        el.d = command.word(self.rf_address(instr, 'd', outer, inner), instr['d_stage'])
        b = self.rf_address(instr, 'b', outer, inner)
        el.b_command = command.word(b, instr['b_stage'])
        el.b_pass = passes.word(b, instr['b_stage'])
        el.addend_pe = (instr['add_pe'] + (inner if instr['add_step'] else 0)) % PES
        el.pass_tiles = [(instr['pass_tile%d' % lane] + (inner if instr['pass_step'] else 0)) % TILES
                         for lane in range(LANES)]

        # PE command
        if command.acts:
            mask = index_mask(instr['mask'], instr['mmode'], outer, inner, instr['moff'])
            for pe in range(PES):
                el.enable[pe] = bool(mask >> pe & 1) and self.size_allows(instr['size'], pe)
                if el.enable[pe] and instr['wr']:
                    self.book_rf_write(T + RF_WRITE, pe, el.d, 'port W of the %s' % el.name())

        # reads, at the macro in E + 1, and their captures
        if load.acts:
            when = cycle + READ
            for n, channel in enumerate(asm2.READ_CHANNELS):
                if not instr[channel + '_mem']:
                    continue
                memory, address = self.sram_address(cycle, instr, channel, outer, inner, load.k,
                                                    'read channel %d' % n)
                text = 'read channel %d of the %s' % (n, el.name())
                self.book_port(when, memory, 1 if n < 2 else 0, text)
                self.check_read_write(when, memory, address, text)
                self.sram_reads[(when, memory, address)] = text
                self.later(self.events, when, lambda now, el=el, n=n, memory=memory, address=address, text=text:
                           self.sram_read(now, el, n, memory, address, text))
            lmask = index_mask(instr['lmask'], instr['lmode'], outer, inner, instr['moff'])
            if lmask:
                address = self.rf_address(instr, 'laddr', outer, inner)
                for pe in range(PES):
                    if lmask >> pe & 1:
                        word_address = load.word(address, instr['laddr_stage'])
                        self.book_capture(T + OPERANDS, pe, word_address, 'load capture of the %s' % el.name())
                        el.load_captures.append((pe, word_address))

        # routing of the results
        if route.acts or el.pass_lanes:
            self.expand_routing(cycle, el, outer, inner)

        # stream steps, loads in the load group and stores in the group of their source
        for n in range(asm2.LOAD_STREAMS):
            if instr['lstep'] >> n & 1:
                self.step_load(cycle, el, n)
        for n in range(asm2.STORE_STREAMS):
            if instr['sstep'] >> n & 1:
                self.step_store(cycle, el, n)

        self.later(self.events, T, lambda now, el=el: self.launch_broadcast(now, el))
        self.later(self.events, T + OPERANDS, lambda now, el=el: self.execute(now, el))

    def sram_read(self, cycle, el, n, memory, address, text):
        pending = self.sram_pending.get((memory, address))
        if pending and pending[0] < cycle < pending[1]:
            raise ProgramError(cycle, RULE_IN_FLIGHT, '%s reads %s word %d, written by %s'
                               % (text, MEMORY_NAMES[memory], address, pending[2]))
        word = self.sram[memory][address]
        if word is None:
            raise ProgramError(cycle, RULE_UNWRITTEN, '%s reads %s word %d' % (text, MEMORY_NAMES[memory], address))
        el.reads[n] = word

    # Passes that the size bound all disables take no pivot operation,
    # and nothing is routed from a pivot result.
    def pivot_acts(self, el):
        instr = el.instr
        if not instr['pass_en'] or el.pass_lanes and instr['psrc'] not in el.pass_lanes:
            return True
        lanes = [lane for lane in range(LANES) if instr['pass_en'] >> lane & 1]
        return any(self.size_allows(instr['size'], lane * TILES + el.pass_tiles[lane]) for lane in lanes)

    def pivot_group(self, el):
        return el.passes if el.instr['psrc'] in el.pass_lanes else el.route

    def source_group(self, el, source):
        """Group whose stage a routing source takes: the pass group for a
        lane with a pass on the pass path, else the element's route."""
        if source in (asm2.SRC_LANE0, asm2.SRC_LANE1) and source in el.pass_lanes:
            return el.passes
        if source in (asm2.SRC_RECIP, asm2.SRC_SQRT):
            return self.pivot_group(el)
        return el.route

    def expand_routing(self, cycle, el, outer, inner):
        instr = el.instr
        T = el.launch

        pivot_acts = self.pivot_acts(el)
        pivot_sources = (asm2.SRC_RECIP, asm2.SRC_SQRT)
        pivot_captures = (asm2.KSRC_RECIP, asm2.KSRC_SQRT, asm2.KSRC_BOTH)

        if instr['pop'] and pivot_acts and self.pivot_group(el).acts:
            operand = T + (EIGHT_SUM if instr['psrc'] == asm2.PSRC_EIGHT else LANE_SUM)
            self.book(self.pivot_operands, operand, operand, RULE_PIVOT,
                      'pivot operand of the %s' % el.name())
            ready = operand + PIVOT_LATENCY
            if instr['pop'] == asm2.POP_RECIP:
                results = {'recip': ready}
            elif instr['pop'] == asm2.POP_SQRT:
                results = {'sqrt': ready}
            else:
                results = {'sqrt': ready, 'recip': ready + 1}
            for kind, when in results.items():
                self.book(self.pivot_results, (when, kind), when, RULE_PIVOT,
                          '%s result of the %s' % (kind, el.name()))
            el.pivot = {'operand': operand, 'results': results}

        for n, channel in enumerate(asm2.WRITE_CHANNELS):
            if not instr[channel + '_mem']:
                continue
            source = instr[channel + '_src']
            if source in pivot_sources and not pivot_acts:
                continue
            route = self.source_group(el, source)
            if not route.acts:
                continue
            when = self.source_cycle(el, source, cycle)
            memory, address = self.sram_address(when, instr, channel, outer, inner, route.k,
                                                 'write channel %s' % channel[1])
            text = 'write channel %s of the %s' % (channel[1], el.name())
            self.book_write(cycle, when, memory, address, text, n)
            el.writes.append((when, memory, address, source))

        if instr['sen'] and (pivot_acts or instr['ssrc'] not in pivot_sources) and \
                self.source_group(el, instr['ssrc']).acts:
            when = self.source_cycle(el, instr['ssrc'], cycle)
            self.book(self.scalar_edges, (when, instr['sidx']), when, RULE_SCALAR,
                      'S%d from the %s' % (instr['sidx'], el.name()))
            el.scalar_write = (when, instr['sidx'], instr['ssrc'])

        ksrc = instr['ksrc']
        kmask = index_mask(instr['kmask'], instr['kmode'], outer, inner, instr['moff'])
        kx = instr['kx'] + (inner if instr['kx_step'] else 0)
        capture_source = {asm2.KSRC_LANE0: asm2.SRC_LANE0, asm2.KSRC_LANE1: asm2.SRC_LANE1,
                          asm2.KSRC_EIGHT: asm2.SRC_EIGHT, asm2.KSRC_SQRT: asm2.SRC_SQRT}.get(ksrc, asm2.SRC_RECIP)
        route = self.source_group(el, capture_source) if ksrc != asm2.KSRC_OWN_LANE else el.route
        if ksrc and kmask and (pivot_acts or ksrc not in pivot_captures) and route.acts:
            if ksrc in (asm2.KSRC_LANE0, asm2.KSRC_LANE1, asm2.KSRC_OWN_LANE):
                parts = [(T + LANE_SUM, 'lane', 0)]
            elif ksrc == asm2.KSRC_EIGHT:
                parts = [(T + EIGHT_SUM, 'eight', 0)]
            elif ksrc == asm2.KSRC_RECIP:
                parts = [(self.source_cycle(el, asm2.SRC_RECIP, cycle), 'recip', 0)]
            elif ksrc == asm2.KSRC_SQRT:
                parts = [(self.source_cycle(el, asm2.SRC_SQRT, cycle), 'sqrt', 0)]
            else:
                if instr['pop'] != asm2.POP_BOTH:
                    raise ProgramError(cycle, RULE_UNDEFINED, '%s captures both pivot results of pivot '
                                       'operation %d' % (el.name(), instr['pop']))
                parts = [(el.pivot['results']['sqrt'], 'sqrt', 0), (el.pivot['results']['recip'], 'recip', 1)]
            address = self.rf_address(instr, 'kaddr', outer, inner)
            for register_cycle, kind, offset in parts:
                when = register_cycle + TO_BCQ
                for pe in range(PES):
                    if not kmask >> pe & 1:
                        continue
                    lane = {asm2.KSRC_LANE0: 0, asm2.KSRC_LANE1: 1}.get(ksrc, lane_of(pe))
                    tag = ('lane', lane) if kind == 'lane' else (kind,)
                    if kind == 'lane' and lane in el.pass_lanes:
                        tag = ('pass', lane)
                    raw = address + offset + ((kx - pe) if instr['kmirror'] else 0)
                    word_address = route.word(raw, instr['kaddr_stage'])
                    self.book_capture(when, pe, word_address, 'result capture of the %s' % el.name())
                    capture = Capture(when, pe, word_address, tag, el)
                    self.result_captures.setdefault(when, {})[pe] = capture
                    el.captures.append(capture)

    # ---------------------------------------------------------------- broadcast launch, in T
    def launch_broadcast(self, cycle, el):
        instr = el.instr
        for pe in range(PES):
            code = instr['bc%d' % pe]
            if code == asm2.BC_NEG_ZERO:
                word = NEG_ZERO
            elif asm2.BC_READ <= code < asm2.BC_SCALAR:
                word = el.reads[code - asm2.BC_READ]
            elif code == asm2.BC_SCALAR:
                index = instr['sx']
                if asm2.SX_SCALAR <= index < asm2.SX_TOL and self.scalar[index - asm2.SX_SCALAR] is None:
                    word = Undefined(RULE_UNWRITTEN, 'S%d never written' % (index - asm2.SX_SCALAR))
                else:
                    word = self.scalar_source(cycle, index, 'broadcast')
            elif code in (asm2.BC_LANE0, asm2.BC_LANE1, asm2.BC_OWN_LANE):
                lane = lane_of(pe) if code == asm2.BC_OWN_LANE else code - asm2.BC_LANE0
                word = held(self.lane_sum[lane], cycle, 'lane %d sum register in cycle %d' % (lane, cycle))
            elif code == asm2.BC_EIGHT:
                word = held(self.eight_sum, cycle, 'eight-input sum register in cycle %d' % cycle)
            elif code == asm2.BC_RECIP:
                word = held(self.recip_reg, cycle, 'no reciprocal result in cycle %d' % cycle)
            elif code == asm2.BC_SQRT:
                word = held(self.sqrt_reg, cycle, 'no square root result in cycle %d' % cycle)
            else:
                word = POS_ZERO
            el.own_bc[pe] = word
        for pe, n in el.stream_bc.items():
            el.own_bc[pe] = el.reads[n]

    # ---------------------------------------------------------------- operands and results, in T+2
    def use(self, cycle, word, what):
        if isinstance(word, Undefined):
            raise ProgramError(cycle, word.rule, '%s: %s' % (what, word.text))
        return word

    def rf_read(self, cycle, pe, address, what):
        pending = self.rf_pending.get((pe, address))
        if pending and pending[0] < cycle < pending[1]:
            raise ProgramError(cycle, RULE_IN_FLIGHT, 'PE %d reads word %d (%s), written by %s'
                               % (pe, address, what, pending[2]))
        word = self.rf[pe][address]
        if word is None:
            raise ProgramError(cycle, RULE_UNWRITTEN, 'PE %d reads word %d (%s)' % (pe, address, what))
        return word

    def own_tag(self, el, pe):
        code = el.instr['bc%d' % pe]
        if code in (asm2.BC_LANE0, asm2.BC_LANE1):
            return ('lane', code - asm2.BC_LANE0)
        return {asm2.BC_OWN_LANE: ('lane', lane_of(pe)), asm2.BC_EIGHT: ('eight',),
                asm2.BC_RECIP: ('recip',), asm2.BC_SQRT: ('sqrt',)}.get(code)

    def execute(self, cycle, el):
        instr = el.instr
        T = el.launch

        # A PE that a result capture targets holds the captured word in bc_q,
        # which equals its own word wherever the command may use it.
        bcq = el.own_bc
        for pe, capture in self.result_captures.pop(cycle, {}).items():
            used = el.command.acts and (
                (el.enable[pe] and instr['bsel']) or
                (el.enable[partner(pe)] and instr['csel'] == asm2.CSEL_OTHER))
            if used and self.own_tag(el, pe) != capture.tag:
                raise ProgramError(cycle, RULE_BROADCAST, 'PE %d holds the capture of the %s, and the %s '
                                   'uses broadcast code %d' % (pe, capture.source.name(), el.name(),
                                                                instr['bc%d' % pe]))

        # PE command
        op = instr['op']
        identity = POS_INF if op in (asm2.PE_MIN, asm2.PE_CMIN) else NEG_ZERO
        results = [None] * PES
        tile_error = False
        for pe in range(PES):
            if not el.enable[pe]:
                continue
            a = b = c = None
            if op != asm2.PE_MIN:
                a = ONE if instr['asel'] else self.rf_read(cycle, pe, el.a, 'A')
            if instr['bsel']:
                b = self.use(cycle, bcq[pe], 'B of PE %d' % pe)
            else:
                b = self.rf_read(cycle, pe, el.b_command, 'B')
            csel = instr['csel']
            if csel == asm2.CSEL_RF or (csel == asm2.CSEL_ADDEND and pe == el.addend_pe):
                c = self.rf_read(cycle, pe, el.c, 'C')
            elif csel == asm2.CSEL_OTHER:
                c = self.use(cycle, bcq[partner(pe)], 'C of PE %d' % pe)
            else:
                c = NEG_ZERO
            if op == asm2.PE_MIN:
                word, error = fp32.fmin(b, c)
            elif op == asm2.PE_CMIN:
                word, error = fp32.cmin(a, b, c)
            else:
                word, error = fp32.fma(a, b, c, instr['neg'])
            tile_error |= bool(error)
            results[pe] = word
            if instr['wr']:
                self.later(self.rf_updates, T + RF_WRITE + 1, (pe, el.d, word))
                self.rf_pending[(pe, el.d)] = (cycle, T + RF_WRITE + 1, el.name())
        if tile_error:
            self.arrive(T + TILE_ERROR, T, ERR_TILE)

        # The addend's PE sends its addend alone where it is disabled.
        if el.command.acts and instr['ps'] and instr['csel'] == asm2.CSEL_ADDEND and \
                not el.enable[el.addend_pe]:
            results[el.addend_pe] = self.rf_read(cycle, el.addend_pe, el.c, 'addend')

        # partial sums and passes
        reduce = fp32.min4 if instr['rmode'] == asm2.RMODE_MIN else fp32.add4
        sums = []
        partials = []
        for lane in range(LANES):
            if instr['pass_en'] >> lane & 1 and lane not in el.pass_lanes:
                partial = [identity] * TILES
                tile = el.pass_tiles[lane]
                if el.passes.acts and self.size_allows(instr['size'], lane * TILES + tile):
                    partial[tile] = self.rf_read(cycle, lane * TILES + tile, el.b_pass, 'pass')
            elif instr['ps']:
                partial = [identity if results[lane * TILES + tile] is None else results[lane * TILES + tile]
                           for tile in range(TILES)]
            else:
                sums.append(Undefined(RULE_UNDEFINED, 'lane %d sends no partial sum in the %s'
                                      % (lane, el.name())))
                continue
            word, error = reduce(partial)
            if error:
                self.arrive(T + LANE_SUM, T, ERR_REDUCTION)
            self.lane_sum[lane][T + LANE_SUM] = word
            sums.append(word)
            partials += partial

        if isinstance(sums[0], Undefined) or isinstance(sums[1], Undefined):
            eight = Undefined(RULE_UNDEFINED, 'eight-input sum of the %s' % el.name())
        else:
            eight, error = (fp32.min8 if instr['rmode'] == asm2.RMODE_MIN else fp32.add8)(partials)
            if error:
                self.arrive(T + EIGHT_SUM, T, ERR_REDUCTION)
            self.eight_sum[T + EIGHT_SUM] = eight

        # the pass path: one word a lane with a pass, reduced as the lane's sum
        # but held apart from the command's
        pass_sums = {}
        for lane in sorted(el.pass_lanes):
            partial = [identity] * TILES
            tile = el.pass_tiles[lane]
            if el.passes.acts and self.size_allows(instr['size'], lane * TILES + tile):
                partial[tile] = self.rf_read(cycle, lane * TILES + tile, el.b_pass, 'pass')
            word, error = reduce(partial)
            if error:
                self.arrive(T + LANE_SUM, T, ERR_REDUCTION)
            pass_sums[lane] = word

        # pivot unit
        if el.pivot is not None:
            operand = eight if instr['psrc'] == asm2.PSRC_EIGHT else \
                pass_sums.get(instr['psrc'], sums[instr['psrc']])
            operand = self.use(el.pivot['operand'], operand, 'pivot operand')
            ready = el.pivot['results']
            # The square root fails on every operand on which the reciprocal
            # fails, so both operations stop with code 3 in the square root's cycle.
            if 'recip' in ready:
                word, error = fp32.recip(operand)
                self.recip_reg[ready['recip']] = word
                el.pivot_words[asm2.SRC_RECIP] = word
                if error and 'sqrt' not in ready:
                    self.arrive(ready['recip'], T, ERR_RECIP)
            if 'sqrt' in ready:
                word, error = fp32.sqrt(operand)
                self.sqrt_reg[ready['sqrt']] = word
                el.pivot_words[asm2.SRC_SQRT] = word
                if error:
                    self.arrive(ready['sqrt'], T, ERR_SQRT)

        # routing
        def source(code, when, what):
            if code in (asm2.SRC_LANE0, asm2.SRC_LANE1):
                word = pass_sums.get(code, sums[code])
            elif code == asm2.SRC_EIGHT:
                word = eight
            else:
                word = el.pivot_words[code]
            return self.use(when, word, what)

        for when, memory, address, code in el.writes:
            word = source(code, when, 'write of %s word %d' % (MEMORY_NAMES[memory], address))
            self.later(self.sram_updates, when + 1, (memory, address, word))

        # store streams: a pass of their own, or the element's routing source
        stream_sums = {}
        for lane, (pe, address) in el.stream_passes.items():
            partial = [identity] * TILES
            if address is not None:
                partial[pe % TILES] = self.rf_read(cycle, pe, address, 'store stream pass')
            word, error = reduce(partial)
            if error:
                self.arrive(T + LANE_SUM, T, ERR_REDUCTION)
            self.lane_sum[lane][T + LANE_SUM] = word
            stream_sums[lane] = word
        for when, memory, address, code, lane in el.stream_writes:
            what = 'store stream write of %s word %d' % (MEMORY_NAMES[memory], address)
            word = stream_sums[lane] if code == asm2.SRC_PASS else source(code, when, what)
            self.later(self.sram_updates, when + 1, (memory, address, word))
        if el.scalar_write is not None:
            when, index, code = el.scalar_write
            self.later(self.scalar_updates, when + 1, (index, source(code, when, 'write of S%d' % index)))
        for capture in el.captures:
            kind = capture.tag[0]
            if kind in ('lane', 'pass'):
                code = capture.tag[1]
            else:
                code = {'eight': asm2.SRC_EIGHT, 'recip': asm2.SRC_RECIP, 'sqrt': asm2.SRC_SQRT}[kind]
            capture.word = source(code, capture.cycle, 'capture into PE %d' % capture.pe)
            self.later(self.rf_updates, capture.cycle + 1, (capture.pe, capture.word_address, capture.word))
        for pe, address in el.load_captures:
            word = self.use(cycle, bcq[pe], 'load capture into PE %d' % pe)
            self.later(self.rf_updates, cycle + 1, (pe, address, word))

        self.horizon = max(self.horizon, cycle + 1)
