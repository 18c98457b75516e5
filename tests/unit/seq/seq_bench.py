#!/usr/bin/env python3
# ============================================================================
# seq_bench.py
# Program, stimulus and expected pins for the sequencer bench
# ============================================================================
"""Writes the files that tb_seq.sv reads, or explains a failed run.

    seq_bench.py generate DIR     program table, stimulus, expected pins
    seq_bench.py compare DIR      field-by-field report of DIR/pins.txt

Generate into build/unit_seq, then simulate seq.f with top tb from the
repository root (+bench_dir=DIR picks another folder). The expected pins
come from a cycle model of ipm_seq and ipm_step, in which each executed
slot schedules its actions at fixed offsets from its expansion cycle E.
"""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

import asm  # noqa: E402

MASK32 = 0xFFFFFFFF
TILES = 4
LANES = 2

# ---------------------------------------------------------------- timing from E
READ_DATA = 2
BROADCAST_SELECT = 2        # T - 1
LAUNCH = 3                  # T
MODE = LAUNCH + 7
REDUCTION = LAUNCH + 11
PIVOT = LAUNCH + 27
START_TO_FIRST_SLOT = 2
DRAIN = 30

ERR_TILE, ERR_RED, ERR_SQRT, ERR_RECIP, ERR_ABORT = 1, 2, 3, 4, 5

# ---------------------------------------------------------------- pin word layout
# Same order as the concatenation in tb_seq.sv, first field in the highest bits.
PIN_FIELDS = [
    ('busy', 1), ('done', 1),
    ('cmd', 34), ('cmd_en', 8),
    ('bc_sel', 6), ('scalar_sel', 10), ('scalar_word', 64),
    ('red_mode', 1), ('piv_op', 2),
    ('rda_mem', 3), ('rda_addr', 9), ('rdb_mem', 3), ('rdb_addr', 9),
    ('rda_data_mem', 3), ('rdb_data_mem', 3),
    ('wr_red_mem', 3), ('wr_red_addr', 9), ('wr_red_lane', 1),
    ('wr_piv_mem', 3), ('wr_piv_addr', 9),
    ('sw_red_en', 1), ('sw_red_idx', 3), ('sw_red_lane', 1),
    ('sw_piv_en', 1), ('sw_piv_idx', 3),
    ('check_x', 5), ('check_y', 5),
    ('code', 3), ('converged', 1), ('iterations', 8), ('cycles', 32), ('iter_cycles', 32),
    ('size_nx', 4), ('size_nu', 3), ('size_n', 4),
]
PIN_W = sum(width for _, width in PIN_FIELDS)
PIN_HEX = (PIN_W + 3) // 4

# stimulus word: rst_n start abort tile_error red_error err_sqrt err_recip nx nu n limit tol
STIM_FIELDS = [
    ('rst_n', 1), ('start', 1), ('abort', 1), ('tile_error', 1), ('red_error', 1),
    ('err_sqrt', 1), ('err_recip', 1),
    ('nx', 4), ('nu', 3), ('n', 4), ('limit', 8), ('tol', 32),
]
STIM_W = 64


def pack(fields, values):
    word = 0
    for name, width in fields:
        word = (word << width) | (values.get(name, 0) & ((1 << width) - 1))
    return word


def unpack(fields, word):
    values = {}
    position = sum(width for _, width in fields)
    for name, width in fields:
        position -= width
        values[name] = (word >> position) & ((1 << width) - 1)
    return values


# ---------------------------------------------------------------- bench data words
def hash32(count, salt):
    value = (count * 0x9E3779B1 + salt * 0x85EBCA77) & MASK32
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & MASK32
    value ^= value >> 12
    return value


def red_word(cycle, lane):
    return hash32(cycle, lane + 1)


def pivot_word(cycle):
    return hash32(cycle, 7)


def small_float(value):
    return asm.fbits(float(value)) if value else 0


def order_key(word):
    if (word >> 23) & 0xFF == 0:
        word &= 0x80000000
    return (~word & MASK32) if word >> 31 else (word | 0x80000000)


# ---------------------------------------------------------------- test program
def build_program():
    p = asm.Program('sequencer unit bench')
    c_half = p.const(0.5)
    c_two = p.const(2.0)
    c_big = p.const(0x7F000000)
    for value in (-1.0, 3.0, -0.0, 1e-20, 0x80000001, 7.0, -7.0, 100.0, 0x00000001, 0.25, -3.5, 9.0, 1e30):
        p.const(value)
    assert len(p.constants) == 16

    p.kset(0, 'k = 0')

    # Each probe skips its marker element when the flag is clear and the
    # iteration limit is not yet reached.
    c_pos_sub = p.constants.index(0x00000001)
    c_neg_sub = p.constants.index(0x80000001)
    c_neg_zero = p.constants.index(asm.fbits(-0.0))
    probes = [(asm.SX_ZERO, c_pos_sub), (c_neg_sub, c_neg_zero), (c_neg_zero, asm.SX_ZERO + 1),
              (c_two, c_two), (asm.SX_NU, asm.SX_NX), (c_big, asm.SX_TOL)]
    for index, (x, y) in enumerate(probes):
        p.check(x, y, 'flag probe %d' % index)
        p.iter('probe%d' % index)
        p.vec('probe marker %d' % index, ra=(asm.ITR1, 100 + index, 0, 0, 0))
        p.label('probe%d' % index)
    p.jump('high', 'to the block above address 255')
    p.label('back')
    p.label('first')
    p.vec('wrap and strides', ni=3, no=2,
          a=(62, 3, -7), b=(5, -1, 2), c=(0, 7, -8), d=(33, -8, 7),
          ra=(asm.DYN0, 510, 1, -5, 7), rb=(asm.CTG1, 3, -2, 31, 100),
          w=(asm.CTG0, 500, 6, 9, 1), w_src=asm.SRC_RED0,
          op=asm.PE_CMIN, neg=1, asel=1, bsel=1, csel=2, wr=1, ps=1,
          rows=asm.ROWS_ALL, tiles=asm.TILES_INNER,
          bc0=asm.BC_READ_A, bc1=asm.BC_SCALAR, sx0=0, sx1=c_half,
          rmode=1, s_en=1, s_src=asm.SRC_RED1, s_idx=2)
    p.label('iteration')
    p.itstart()
    p.kset(1, 'k = N-1')
    p.label('down')
    p.vec('state rows by outer index', ni='nx', no='nu',
          a=(1, 1, 7), b=(2, 0, 1), c=(3, 2, 0), d=(40, 1, -8),
          ra=(asm.ITR0, 7, 1, 12, 12), w=(asm.ITR1, 20, 1, 8, 33), w_src=asm.SRC_PIVOT,
          op=asm.PE_FMA, ps=1, rows=asm.ROWS_STATE, tiles=asm.TILES_OUTER,
          bc0=asm.BC_RED0, bc1=asm.BC_RED1, sx0=asm.SX_SCALAR + 7, sx1=asm.SX_TOL,
          piv=asm.PIV_RECIP, s_en=1, s_src=asm.SRC_PIVOT, s_idx=5)
    p.vec('input rows by stage', ni='nu', no=1,
          a=(9, -3, 0), d=(10, 5, 0),
          rb=(asm.DYN0, 300, -31, 0, 127),
          op=asm.PE_MIN, ps=1, rows=asm.ROWS_INPUT, tiles=asm.TILES_STAGE,
          bc0=asm.BC_PIVOT, bc1=asm.BC_READ_B, sx0=asm.SX_NX, sx1=asm.SX_NU,
          piv=asm.PIV_SQRT, s_en=1, s_src=asm.SRC_RED0, s_idx=0)
    p.kloop(True, 'down')
    p.jump('skip')
    p.vec('never expanded', ni=16, no=16, rows=asm.ROWS_ALL,
          ra=(asm.DYN0, 1, 1, 1, 1), w=(asm.DYN0, 2, 1, 1, 1))
    p.label('skip')
    p.wait(3)
    p.check(asm.SX_SCALAR + 0, c_two)
    p.vec('no rows, scalar sources', ni=16, no=1,
          a=(0, 1, 0), op=asm.PE_FMA, rows=asm.ROWS_NONE, tiles=asm.TILES_ALL,
          bc0=asm.BC_SCALAR, bc1=asm.BC_SCALAR, sx0=asm.SX_N, sx1=asm.SX_ZERO + 3,
          ra=(asm.CTG0, 100, 1, 0, 0), rb=(asm.DYN0, 200, -1, 0, 0))
    p.kset(2, 'k = N')
    p.vec('stage tile at k = N', ni=2, no=2, ni_sel=3, no_sel=3,
          a=(60, 1, 2), b=(61, 2, 1), c=(62, 3, 3), d=(63, 1, 1),
          ra=(asm.DYN1, 400, 3, 5, 40), rb=(asm.CTG1, 0, 0, 0, 51),
          w=(asm.DYN1, 0, 1, 2, 60), w_src=asm.SRC_RED1,
          op=3, csel=3, ps=1,
          rows=asm.ROWS_STATE, tiles=asm.TILES_STAGE,
          bc0=asm.BC_POS_ZERO, bc1=asm.BC_NEG_ZERO, sx0=asm.SX_SCALAR + 2, sx1=asm.SX_SCALAR + 5,
          s_en=1, s_src=asm.SRC_RED1, s_idx=7)
    p.kset(3, 'reserved mode')
    p.vec('stage address after the reserved mode', ni=2, no=1,
          ra=(asm.ITR1, 9, 1, 0, 13), bc0=asm.BC_POS_ZERO, bc1=asm.BC_POS_ZERO)
    p.kset(0, 'k = 0')
    p.label('up')
    p.vec('stage loop upward', ni=1, no='nx',
          a=(20, 0, 1), d=(21, 0, -1),
          w=(asm.ITR0, 480, 0, 1, 3), w_src=asm.SRC_RED0,
          ps=1, rows=asm.ROWS_ALL, tiles=asm.TILES_STAGE,
          bc0=asm.BC_SCALAR, bc1=asm.BC_SCALAR, sx0=asm.SX_SCALAR + 1, sx1=c_big,
          s_en=1, s_src=asm.SRC_RED0, s_idx=1)
    p.kloop(False, 'up')
    p.check(asm.SX_SCALAR + 2, asm.SX_SCALAR + 5)
    p.iter('iteration')
    p.emit({'opcode': 12}, 'reserved opcode')
    p.vec('scalar sources after the loop', ni=4, no=4,
          rows=asm.ROWS_ALL, tiles=asm.TILES_ALL,
          bc0=asm.BC_SCALAR, bc1=asm.BC_SCALAR, sx0=asm.SX_SCALAR + 3, sx1=asm.SX_SCALAR + 6)
    for index in range(0, 32, 2):
        p.vec('scalar index %d' % index, bc0=asm.BC_SCALAR, bc1=asm.BC_SCALAR, sx0=index, sx1=index + 1)
    p.wait(4096)
    p.check(c_half, c_two)
    p.halt()

    while p.here() < 300:
        p.halt('unused')
    p.label('high')
    p.vec('marker above address 255', ni=2, ra=(asm.ITR1, 300, 1, 0, 0))
    p.jump('back')
    return p


# ---------------------------------------------------------------- counts and fields
def count(sel, value, sizes):
    if sel == asm.CNT_NX:
        return sizes['nx']
    if sel == asm.CNT_NU:
        return sizes['nu']
    return value + 1


def rf_address(instr, prefix, i, o):
    return (instr[prefix + '_base'] + i * instr[prefix + '_inner'] + o * instr[prefix + '_outer']) % 64


def mem_address(instr, prefix, i, o, k):
    return (instr[prefix + '_base'] + i * instr[prefix + '_inner'] + o * instr[prefix + '_outer']
            + k * instr[prefix + '_stage']) % 512


def lane_enables(instr, i, o, k, sizes):
    bits = 0
    for tile in range(TILES):
        tiles = instr['tiles']
        if tiles == asm.TILES_ALL:
            tile_on = True
        elif tiles == asm.TILES_INNER:
            tile_on = tile == i
        elif tiles == asm.TILES_OUTER:
            tile_on = tile == o
        else:
            tile_on = tile == k % 4
        for lane in range(LANES):
            rows = instr['rows']
            if rows == asm.ROWS_ALL:
                row_on = True
            elif rows == asm.ROWS_STATE:
                row_on = lane * TILES + tile < sizes['nx']
            elif rows == asm.ROWS_INPUT:
                row_on = lane == 0 and tile < sizes['nu']
            else:
                row_on = False
            if tile_on and row_on:
                bits |= 1 << (tile * LANES + lane)
    return bits


def command_word(instr, i, o):
    fields = [(1, 1), (instr['op'], 2), (instr['neg'], 1), (instr['asel'], 1), (instr['bsel'], 1),
              (instr['csel'], 2),
              (rf_address(instr, 'a', i, o), 6), (rf_address(instr, 'b', i, o), 6),
              (rf_address(instr, 'c', i, o), 6), (rf_address(instr, 'd', i, o), 6),
              (instr['wr'], 1), (instr['ps'], 1)]
    word = 0
    for value, width in fields:
        word = (word << width) | value
    return word


# ---------------------------------------------------------------- cycle model
class Model:
    def __init__(self, program):
        self.rom = [asm.decode(word) for word in program.link()]
        self.constants = list(program.constants)
        self.reset_state()
        self.stats = {'solves': 0, 'iter_taken': 0, 'iter_fell': 0, 'codes': set(), 'converged': 0}

    def reset_state(self):
        self.state = 'idle'
        self.drain = 0
        self.done = False
        self.sizes = {'nx': 1, 'nu': 1, 'n': 1, 'limit': 1}
        self.tol = 0
        self.scalar = [0] * 8
        self.events = {}
        self.code = 0
        self.converged = False
        self.flag = False
        self.cycles = 0
        self.iterations = 0
        self.iter_open = False
        self.iter_span = 0
        self.iter_max = 0
        self.slot_from = None
        self.pc = 0
        self.i = self.o = self.wait = 0
        self.k = 0
        self.result_valid = False
        self.started = False
        self.halt_now = False

    def at(self, cycle):
        return self.events.setdefault(cycle, {})

    def scalar_source(self, index):
        if index < 16:
            return self.constants[index]
        if index < 24:
            return self.scalar[index - 16]
        return {24: self.tol, 25: small_float(self.sizes['nx']), 26: small_float(self.sizes['nu']),
                27: small_float(self.sizes['n'])}.get(index, 0)

    # one slot in its expansion cycle
    def slot(self, cycle):
        instr = self.rom[self.pc] if self.pc < len(self.rom) else {'opcode': asm.OP_HALT}
        opcode = instr['opcode']
        self.cycles += 1
        self.iter_span = 1 if opcode == asm.OP_ITSTART else self.iter_span + 1
        next_pc = (self.pc + 1) % asm.ROM_WORDS
        last = True
        if opcode == asm.OP_VEC:
            inner = count(instr['ni_sel'], instr['ni'], self.sizes)
            outer = count(instr['no_sel'], instr['no'], self.sizes)
            self.element(cycle, instr)
            last = self.i == inner - 1 and self.o == outer - 1
            if not last:
                if self.i == inner - 1:
                    self.i = 0
                    self.o += 1
                else:
                    self.i += 1
        elif opcode == asm.OP_WAIT:
            last = self.wait == instr['count']
            self.wait += 1
        elif opcode == asm.OP_KSET:
            self.k = {0: 0, 1: self.sizes['n'] - 1, 2: self.sizes['n']}.get(instr['m'], 0)
        elif opcode == asm.OP_KLOOP:
            if instr['down'] and self.k > 0:
                self.k -= 1
                next_pc = instr['target']
            elif not instr['down'] and self.k < self.sizes['n'] - 1:
                self.k += 1
                next_pc = instr['target']
        elif opcode == asm.OP_ITER:
            self.iterations = (self.iterations + 1) & 0xFF
            if self.iter_open:
                self.iter_max = max(self.iter_max, self.iter_span)
            if not self.flag and self.iterations < self.sizes['limit']:
                next_pc = instr['target']
                self.stats['iter_taken'] += 1
            else:
                self.stats['iter_fell'] += 1
        elif opcode == asm.OP_CHECK:
            x = self.scalar_source(instr['x'])
            y = self.scalar_source(instr['y'])
            self.flag = order_key(x) < order_key(y)
            self.at(cycle)['check'] = (instr['x'], instr['y'])
        elif opcode == asm.OP_JUMP:
            next_pc = instr['target']
        elif opcode == asm.OP_HALT:
            self.converged = self.flag
            return 'halt'
        elif opcode == asm.OP_ITSTART:
            self.iter_open = True
        if last:
            self.pc = next_pc
            self.i = self.o = self.wait = 0
        return None

    def element(self, cycle, instr):
        i, o, k = self.i, self.o, self.k
        now = self.at(cycle)
        for channel in ('ra', 'rb'):
            memory = instr[channel + '_mem']
            if memory:
                now[channel] = (memory, mem_address(instr, channel, i, o, k))
        self.at(cycle + READ_DATA)['read_select'] = (instr['ra_mem'], instr['rb_mem'])
        self.at(cycle + BROADCAST_SELECT)['broadcast'] = (instr['bc0'], instr['bc1'], instr['sx0'], instr['sx1'])
        self.at(cycle + LAUNCH)['cmd'] = (command_word(instr, i, o), lane_enables(instr, i, o, k, self.sizes))
        self.at(cycle + MODE)['mode'] = instr['rmode']
        red = self.at(cycle + REDUCTION)
        piv = self.at(cycle + PIVOT)
        red['piv_op'] = instr['piv']
        if instr['piv']:
            piv['pending'] = True
        if instr['w_mem']:
            address = mem_address(instr, 'w', i, o, k)
            if instr['w_src'] & 2:
                piv['wr_piv'] = (instr['w_mem'], address)
            else:
                red['wr_red'] = (instr['w_mem'], address, instr['w_src'] & 1)
        if instr['s_en']:
            if instr['s_src'] & 2:
                piv['sw_piv'] = instr['s_idx']
            else:
                red['sw_red'] = (instr['s_idx'], instr['s_src'] & 1)

    # expected pins of one cycle, then the updates at its closing edge
    def step(self, cycle, stim):
        self.tol = stim['tol']
        if self.state == 'run' and self.slot_from is not None and cycle >= self.slot_from:
            if self.slot(cycle) == 'halt':
                self.slot_from = None
                self.halt_now = True

        events = self.events.get(cycle, {})
        pins, care = {}, {}

        def put(name, value, cared=True):
            width = dict(PIN_FIELDS)[name]
            pins[name] = value
            care[name] = (1 << width) - 1 if cared else 0

        put('busy', self.state != 'idle')
        put('done', self.done)
        command = events.get('cmd')
        put('cmd', command[0] if command else 0, True)
        if not command:
            care['cmd'] = 1 << 33
        put('cmd_en', command[1] if command else 0)

        broadcast = events.get('broadcast')
        if broadcast:
            bc0, bc1, sx0, sx1 = broadcast
            put('bc_sel', (bc1 << 3) | bc0)
            put('scalar_sel', (sx1 << 5) | sx0)
            put('scalar_word', (self.scalar_source(sx1) << 32) | self.scalar_source(sx0))
        else:
            put('bc_sel', 0, False)
            put('scalar_sel', 0, False)
            put('scalar_word', 0, False)
        put('red_mode', events.get('mode', 0), 'mode' in events)
        put('piv_op', events.get('piv_op', 0))

        for channel, mem_pin, addr_pin in (('ra', 'rda_mem', 'rda_addr'), ('rb', 'rdb_mem', 'rdb_addr')):
            memory, address = events.get(channel, (0, 0))
            put(mem_pin, memory)
            put(addr_pin, address, memory != 0)
        select_a, select_b = events.get('read_select', (0, 0))
        put('rda_data_mem', select_a)
        put('rdb_data_mem', select_b)

        memory, address, lane = events.get('wr_red', (0, 0, 0))
        put('wr_red_mem', memory)
        put('wr_red_addr', address, memory != 0)
        put('wr_red_lane', lane, memory != 0)
        memory, address = events.get('wr_piv', (0, 0))
        put('wr_piv_mem', memory)
        put('wr_piv_addr', address, memory != 0)

        red_scalar = events.get('sw_red')
        put('sw_red_en', red_scalar is not None)
        put('sw_red_idx', red_scalar[0] if red_scalar else 0, red_scalar is not None)
        put('sw_red_lane', red_scalar[1] if red_scalar else 0, red_scalar is not None)
        piv_scalar = events.get('sw_piv')
        put('sw_piv_en', piv_scalar is not None)
        put('sw_piv_idx', piv_scalar if piv_scalar is not None else 0, piv_scalar is not None)

        check = events.get('check')
        put('check_x', check[0] if check else 0, check is not None)
        put('check_y', check[1] if check else 0, check is not None)

        result = self.result_valid and self.state == 'idle'
        put('code', self.code, result)
        put('converged', self.converged and self.code == 0, result)
        put('iterations', self.iterations, result)
        put('cycles', self.cycles, result)
        put('iter_cycles', self.iter_max, result)
        put('size_nx', self.sizes['nx'], self.started)
        put('size_nu', self.sizes['nu'], self.started)
        put('size_n', self.sizes['n'], self.started)

        self.close(cycle, stim, events)
        return pins, care

    def close(self, cycle, stim, events):
        if not stim['rst_n']:
            self.reset_state()
            self.events = {key: value for key, value in self.events.items() if key <= cycle}
            return

        # scalar registers load at this edge
        if 'sw_piv' in events:
            self.scalar[events['sw_piv']] = pivot_word(cycle)
        if 'sw_red' in events:
            index, lane = events['sw_red']
            if events.get('sw_piv') != index:
                self.scalar[index] = red_word(cycle, lane)

        self.done = False
        active = self.state != 'idle'
        running = self.state == 'run'
        piv_fail = events.get('pending', False) and (stim['err_sqrt'] or stim['err_recip'])
        unit_error = stim['tile_error'] or stim['red_error'] or piv_fail
        stop = running and (unit_error or stim['abort'])
        if active and self.code == 0:
            if unit_error:
                if piv_fail and stim['err_sqrt']:
                    self.code = ERR_SQRT
                elif piv_fail:
                    self.code = ERR_RECIP
                elif stim['red_error']:
                    self.code = ERR_RED
                else:
                    self.code = ERR_TILE
            elif stop:
                self.code = ERR_ABORT

        halted = self.halt_now
        self.halt_now = False
        if self.state == 'idle':
            if stim['start']:
                self.state = 'run'
                self.started = True
                self.result_valid = False
                self.sizes = {'nx': stim['nx'], 'nu': stim['nu'], 'n': stim['n'], 'limit': stim['limit']}
                self.code = 0
                self.converged = False
                self.flag = False
                self.cycles = 0
                self.iterations = 0
                self.iter_open = False
                self.iter_span = 0
                self.iter_max = 0
                self.pc = 0
                self.i = self.o = self.wait = 0
                self.k = 0
                self.slot_from = cycle + START_TO_FIRST_SLOT
        elif self.state == 'run':
            if stop or halted:
                self.state = 'drain'
                self.drain = DRAIN
                self.slot_from = None
        else:
            self.drain -= 1
            if self.drain == 0:
                self.state = 'idle'
                self.done = True
                self.result_valid = True
                self.stats['solves'] += 1
                self.stats['codes'].add(self.code)
                self.stats['converged'] += self.converged and self.code == 0
        self.events.pop(cycle, None)


# ---------------------------------------------------------------- stimulus plan
SOLVES = [
    # sizes, iteration limit, events relative to the start cycle
    dict(nx=8, nu=4, n=10, limit=3, tol=0x3727C5AC, events=[]),
    dict(nx=3, nu=2, n=4, limit=6, tol=0xBF800000, events=[('start', 40), ('abort_idle', -3)]),
    dict(nx=1, nu=1, n=1, limit=2, tol=0x00000000, events=[]),
    dict(nx=5, nu=3, n=2, limit=9, tol=0x7F800000, events=[('tile_error', 150)]),
    dict(nx=8, nu=1, n=10, limit=200, tol=0x3F800000, events=[('red_error', 333), ('tile_error', 335)]),
    dict(nx=7, nu=4, n=6, limit=4, tol=0x3727C5AC, events=[('stray_sqrt', 5), ('pivot_recip', 200)]),
    dict(nx=2, nu=2, n=3, limit=50, tol=0x3727C5AC, events=[('abort', 500)]),
    dict(nx=4, nu=4, n=5, limit=7, tol=0x3727C5AC, events=[('abort', 321), ('red_error', 321)]),
    dict(nx=6, nu=2, n=8, limit=3, tol=0x3727C5AC, events=[('reset', 250)]),
    dict(nx=8, nu=4, n=10, limit=2, tol=0x3727C5AC, events=[('tile_error_after_halt', 0)]),
    dict(nx=8, nu=3, n=9, limit=5, tol=0x3727C5AC, events=[('tile_error', 1)]),
    dict(nx=4, nu=3, n=7, limit=3, tol=0x3727C5AC, events=[('pivot_sqrt', 100)]),
    dict(nx=2, nu=4, n=3, limit=100, tol=0xFF800000, events=[]),
    dict(nx=8, nu=2, n=2, limit=255, tol=0x00000000, events=[]),
]


def generate(directory):
    program = build_program()
    os.makedirs(directory, exist_ok=True)
    asm.write_rom(program, os.path.join(directory, 'ipm_seq_rom.sv'), 'tests/unit/seq/seq_bench.py')

    model = Model(program)
    stims, expects, cares = [], [], []
    cycle = 0

    def run_cycle(stim):
        nonlocal cycle
        full = dict(rst_n=1, start=0, abort=0, tile_error=0, red_error=0, err_sqrt=0, err_recip=0,
                    nx=0, nu=0, n=0, limit=0, tol=0)
        full.update(current_cfg)
        full.update(stim)
        pins, care = model.step(cycle, full)
        stims.append(pack(STIM_FIELDS, full))
        expects.append(pack(PIN_FIELDS, pins))
        cares.append(pack(PIN_FIELDS, care))
        cycle += 1

    current_cfg = {}
    for _ in range(4):
        run_cycle({'rst_n': 0})
    for _ in range(6):
        run_cycle({})

    for solve in SOLVES:
        current_cfg = {name: solve[name] for name in ('nx', 'nu', 'n', 'limit', 'tol')}
        events = dict()
        for name, offset in solve['events']:
            events.setdefault(name, []).append(offset)
        for offset in events.get('abort_idle', []):
            for _ in range(-offset - 1):
                run_cycle({})
            run_cycle({'abort': 1})
        start = cycle
        run_cycle({'start': 1})
        after_halt_done = False
        while True:
            offset = cycle - start
            stim = {}
            if offset in events.get('start', []):
                stim['start'] = 1
            if offset in events.get('tile_error', []):
                stim['tile_error'] = 1
            if offset in events.get('red_error', []):
                stim['red_error'] = 1
            if offset in events.get('abort', []):
                stim['abort'] = 1
            if offset in events.get('reset', []):
                stim['rst_n'] = 0
            pending = model.events.get(cycle, {}).get('pending', False)
            if offset in events.get('stray_sqrt', []):
                assert not pending
                stim['err_sqrt'] = 1
            for kind in ('sqrt', 'recip'):
                name = 'pivot_' + kind
                if events.get(name) and offset >= events[name][0] and pending and not model.code:
                    stim['err_' + kind] = 1
                    events[name] = []
            if 'tile_error_after_halt' in events and model.state == 'drain' and not after_halt_done \
                    and model.drain == 10:
                stim['tile_error'] = 1
                after_halt_done = True
            run_cycle(stim)
            if model.done or (model.state == 'idle' and offset > 300 and 'reset' in events):
                break
            if offset > 200000:
                raise RuntimeError('solve did not end')
        for _ in range(12):
            run_cycle({})

    cares[0] = 0
    with open(os.path.join(directory, 'stim.hex'), 'w') as handle:
        handle.writelines('%016x\n' % word for word in stims)
    with open(os.path.join(directory, 'expect.hex'), 'w') as handle:
        handle.writelines('%0*x\n' % (PIN_HEX, word) for word in expects)
    with open(os.path.join(directory, 'care.hex'), 'w') as handle:
        handle.writelines('%0*x\n' % (PIN_HEX, word) for word in cares)
    with open(os.path.join(directory, 'cycles.hex'), 'w') as handle:
        handle.write('%08x\n' % cycle)

    stats = model.stats
    print('seq_bench: %d cycles, %d solves, ITER taken %d, fell through %d, codes %s, converged %d'
          % (cycle, stats['solves'], stats['iter_taken'], stats['iter_fell'],
             sorted(stats['codes']), stats['converged']))
    return cycle


def compare(directory):
    def read(name):
        with open(os.path.join(directory, name)) as handle:
            return [int(line, 16) for line in handle if line.strip()]
    expects, cares = read('expect.hex'), read('care.hex')
    pins = []
    with open(os.path.join(directory, 'pins.txt')) as handle:
        for index, line in enumerate(handle):
            bits = line.strip().lower()
            if not bits:
                continue
            # an unknown bit reads as the opposite of the expected one
            unknown = int(''.join('1' if c in 'xz' else '0' for c in bits), 2)
            known = int(''.join('0' if c in 'xz' else c for c in bits), 2)
            pins.append(known | (~expects[index] & unknown))
    misses = 0
    for cycle, (expect, care, pin) in enumerate(zip(expects, cares, pins)):
        if (expect ^ pin) & care:
            want, got, cared = (unpack(PIN_FIELDS, word) for word in (expect, pin, care))
            for name, _ in PIN_FIELDS:
                if (want[name] ^ got[name]) & cared[name]:
                    print('cycle %d: %s expected %x, got %x' % (cycle, name, want[name], got[name]))
            misses += 1
            if misses > 20:
                break
    print('%d cycles compared, %d with differences' % (min(len(expects), len(pins)), misses))
    return misses


if __name__ == '__main__':
    if len(sys.argv) != 3 or sys.argv[1] not in ('generate', 'compare'):
        sys.exit(__doc__)
    if sys.argv[1] == 'generate':
        generate(sys.argv[2])
    else:
        sys.exit(1 if compare(sys.argv[2]) else 0)
