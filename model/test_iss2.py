#!/usr/bin/env python3
# ============================================================================
# test_iss2.py
# Feature tests of the correction-solve simulator and assembler
# ============================================================================

import os
import random
import sys
import time
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import asm2  # noqa: E402
import fp32  # noqa: E402
import iss2  # noqa: E402
from asm2 import instruction, rf, read, write, wait  # noqa: E402

F = fp32.to_bits
NZ = fp32.NEG_ZERO
ONE = F(1.0)
DYN0, DYN1, CTG0, CTG1, ITR0, ITR1 = range(6)
HALT = instruction(ctl='HALT')

TESTS = []


class Miss(Exception):
    pass


def test(function):
    TESTS.append(function)
    return function


def expect(condition, text):
    if not condition:
        raise Miss(text)


def show(word):
    if word is None:
        return 'never written'
    return '%08x' % word


def same(got, want, what):
    expect(got == want, '%s: got %s, want %s' % (what, show(got), show(want)))


def size(nx=8, nu=4, stages=10, limit=1):
    return nx | (nu << 8) | (stages << 16) | (limit << 24)


def run(program, constants=(), setup=None, tol=0, max_cycles=20000, **sizes):
    machine = iss2.Machine(program, constants)
    if setup is not None:
        setup(machine)
    result = machine.solve(size(**sizes), tol, max_cycles=max_cycles)
    return machine, result


def expect_error(rule, cycle, program, **options):
    try:
        run(program, **options)
    except iss2.ProgramError as error:
        expect(error.rule == rule, 'raised "%s", not "%s"' % (error, rule))
        expect(error.cycle == cycle, 'raised in cycle %d, not %d: %s' % (error.cycle, cycle, error))
        return str(error)
    raise Miss('no program error, "%s" expected in cycle %d' % (rule, cycle))


# ---------------------------------------------------------------- reference arithmetic

def exact(result):
    word, error = result
    expect(not error, 'reference arithmetic raised an error')
    return word


def product(a, b, c=NZ):
    return exact(fp32.fma(a, b, c, 0))


def lane_sum(words):
    return exact(fp32.add4(list(words)))


def eight_sum(parts):
    return exact(fp32.add8(list(parts)))


def copied(word):
    """What a reader D = 1.0 x B + -0.0 writes."""
    return product(ONE, word)


def reader(d, **fields):
    """One PE 0 command that copies B into RF[d]."""
    options = {'mask': 1, 'asel': 1, 'csel': asm2.CSEL_ZERO, 'd': rf(d), 'wr': 1}
    options.update(fields)
    return instruction(**options)


def broadcast_reader(d, code, mask=1):
    return reader(d, mask=mask, bsel=1, bc=code)


def fill(machine, address, values):
    for pe, value in enumerate(values):
        machine.rf_write(pe, address, value)


A_WORDS = [F(1.0 + 0.37 * pe) for pe in range(8)]
B_WORDS = [F(0.5 - 0.11 * pe) for pe in range(8)]
C_WORDS = [F(3.0 + pe) for pe in range(8)]


def products(a_words, b_words):
    return [product(a, b) for a, b in zip(a_words, b_words)]


def sums_of(words):
    return lane_sum(words[:4]), lane_sum(words[4:])


# ---------------------------------------------------------------- encoding

@test
def test_field_widths():
    expect(asm2.check_width(asm2.FIELDS, 459) == 459, 'instruction width')
    expect(asm2.check_width(asm2.INDEXED_FIELDS, 327) == 327, 'indexed width')
    try:
        asm2.check_width(asm2.FIELDS[:-1], 459)
    except ValueError as error:
        return '459 and 327 bits; a table without sidx: %s' % error
    raise Miss('a short field table passed the width check')


@test
def test_field_positions():
    positions = {'ni_sel': 453, 'a_stage': 387, 'r0_mem': 259, 'r0_base': 250, 'r0_stage': 231,
                 'kmirror': 80, 'w0_mem': 72, 'sidx': 0}
    for name, position in positions.items():
        word = asm2.encode(instruction(**{name: 1}))
        same(word, 1 << position, 'field %s' % name)
    word = asm2.encode(instruction(r0_stage=-1))
    same(word, 0x7F << 231, 'stage stride -1')
    return 'first field in the highest bits, generators as base, stage code or strides'


def random_record(generator):
    record = {}
    for name, width, signed in asm2.FIELDS:
        if signed:
            record[name] = generator.randint(-(1 << (width - 1)), (1 << (width - 1)) - 1)
        else:
            record[name] = generator.randint(0, (1 << width) - 1)
    return record


@test
def test_round_trip():
    generator = random.Random(11)
    for _ in range(500):
        record = random_record(generator)
        word = asm2.encode(record)
        expect(word < 1 << 459, 'word wider than 459 bits')
        expect(asm2.decode(word) == record, 'decode(encode(r)) differs from r')

    # a program whose generators come from a pool of 60 of each kind
    reads = [random_record(generator) for _ in range(60)]
    writes = [random_record(generator) for _ in range(60)]
    program = []
    for _ in range(300):
        record = random_record(generator)
        for channel in asm2.READ_CHANNELS:
            source = generator.choice(reads)
            for part in asm2.GENERATOR_PARTS:
                record['%s_%s' % (channel, part)] = source['r0_' + part]
        for channel in asm2.WRITE_CHANNELS:
            source = generator.choice(writes)
            for part in asm2.GENERATOR_PARTS:
                record['%s_%s' % (channel, part)] = source['w0_' + part]
        program.append(record)
    words, read_table, write_table = asm2.encode_indexed(program)
    expect(len(read_table) <= 64 and len(write_table) <= 64, 'descriptor tables over 64 entries')
    for word, record in zip(words, program):
        expect(word < 1 << 327, 'indexed word wider than 327 bits')
        expect(asm2.decode_indexed(word, read_table, write_table) == record, 'indexed round trip differs')
    return '500 random records, and 300 in the indexed form with %d read and %d write descriptors' % (
        len(read_table), len(write_table))


@test
def test_field_overflow():
    bad = [('unsigned field', {'mask': 256}), ('negative unsigned field', {'ctl': -1}),
           ('signed stride above range', {'a_inner': 8}), ('signed stride below range', {'r1_outer': -33}),
           ('stage stride', {'w1_stage': 64}), ('target', {'target': 1024})]
    for what, fields in bad:
        try:
            asm2.encode(instruction(**fields))
        except ValueError:
            continue
        raise Miss('%s %r encoded without an error' % (what, fields))
    try:
        instruction(no_such_field=1)
        raise Miss('unknown field accepted')
    except KeyError:
        pass
    record = instruction()
    del record['sx']
    try:
        asm2.encode(record)
        raise Miss('record without sx encoded')
    except KeyError:
        pass
    program = [instruction(r0=read('itr0', address)) for address in range(65)]
    try:
        asm2.encode_indexed(program)
        raise Miss('65 read generators fitted a 64-entry table')
    except ValueError:
        pass
    words, reads, writes = asm2.encode_indexed(program[:2])
    try:
        asm2.decode_indexed(words[1], reads[:1], writes)
        raise Miss('an index past the descriptor table decoded')
    except ValueError:
        pass
    return '%d bad fields raise, as do 65 generators and an index past the table' % len(bad)


# ---------------------------------------------------------------- distances

@test
def test_rf_result_distance():
    program = ([instruction(mask=1, a=rf(1), b=rf(2), c=rf(3), d=rf(10), wr=1)] + wait(4)
               + [reader(11, b=rf(10)), reader(12, b=rf(10)), HALT])

    def setup(machine):
        for address, value in ((1, 1.5), (2, 2.25), (3, 0.1), (10, 7.0)):
            machine.rf_write(0, address, F(value))

    late = program[:1] + wait(5) + program[-2:]
    machine, _ = run(late, setup=setup)
    want = product(F(1.5), F(2.25), F(0.1))
    same(machine.rf[0][12], want, 'reader at distance 6')
    expect_error(iss2.RULE_IN_FLIGHT, 10, program, setup=setup)
    return 'a read at distance 5 is in flight, FMA result %08x at 6' % want


@test
def test_lane_sum_distance():
    program = ([instruction(mask=0xFF, a=rf(4), b=rf(2), csel=asm2.CSEL_ZERO, ps=1),
                instruction(mask=0xFF, a=rf(1), b=rf(2), csel=asm2.CSEL_ZERO, ps=1)] + wait(10)
               + [broadcast_reader(20, [asm2.BC_LANE0] * 4 + [asm2.BC_OWN_LANE] * 4, mask=0x11),
                  broadcast_reader(21, [asm2.BC_LANE0] * 4 + [asm2.BC_OWN_LANE] * 4, mask=0x11), HALT])

    def setup(machine):
        fill(machine, 1, A_WORDS)
        fill(machine, 2, B_WORDS)
        fill(machine, 4, C_WORDS)

    machine, _ = run(program, setup=setup)
    earlier = sums_of(products(C_WORDS, B_WORDS))
    sums = sums_of(products(A_WORDS, B_WORDS))
    same(machine.rf[0][20], copied(earlier[0]), 'lane 0 sum at distance 11')
    same(machine.rf[0][21], copied(sums[0]), 'lane 0 sum at distance 12')
    same(machine.rf[4][20], copied(earlier[1]), 'own lane sum of PE 4 at distance 11')
    same(machine.rf[4][21], copied(sums[1]), 'own lane sum of PE 4 at distance 12')
    return 'lane sums %08x %08x usable at distance 12' % sums


@test
def test_eight_sum_distance():
    program = ([instruction(mask=0xFF, a=rf(4), b=rf(2), csel=asm2.CSEL_ZERO, ps=1),
                instruction(mask=0xFF, a=rf(1), b=rf(2), csel=asm2.CSEL_ZERO, ps=1)] + wait(11)
               + [broadcast_reader(20, asm2.BC_EIGHT), broadcast_reader(21, asm2.BC_EIGHT), HALT])

    def setup(machine):
        fill(machine, 1, A_WORDS)
        fill(machine, 2, B_WORDS)
        fill(machine, 4, C_WORDS)

    machine, _ = run(program, setup=setup)
    earlier = eight_sum(products(C_WORDS, B_WORDS))
    want = eight_sum(products(A_WORDS, B_WORDS))
    same(machine.rf[0][20], copied(earlier), 'eight-input sum at distance 12')
    same(machine.rf[0][21], copied(want), 'eight-input sum at distance 13')
    return 'eight-input sum %08x usable at distance 13' % want


@test
def test_pivot_distance():
    def pivot(address, operation, source):
        return instruction(mask=0xFF, a=rf(address), b=rf(2), csel=asm2.CSEL_ZERO, ps=1,
                           pop=operation, psrc=source)

    program = ([pivot(4, asm2.POP_RECIP, asm2.PSRC_LANE0), pivot(1, asm2.POP_RECIP, asm2.PSRC_LANE0),
                pivot(4, asm2.POP_SQRT, asm2.PSRC_EIGHT), pivot(1, asm2.POP_SQRT, asm2.PSRC_EIGHT)]
               + wait(24)
               + [broadcast_reader(20, asm2.BC_RECIP), broadcast_reader(21, asm2.BC_RECIP)] + wait(1)
               + [broadcast_reader(22, asm2.BC_SQRT), broadcast_reader(23, asm2.BC_SQRT), HALT])

    def setup(machine):
        fill(machine, 1, A_WORDS)
        fill(machine, 2, [F(0.5 + 0.01 * pe) for pe in range(8)])
        fill(machine, 4, C_WORDS)

    machine, _ = run(program, setup=setup)
    b_words = [F(0.5 + 0.01 * pe) for pe in range(8)]
    early, late = sums_of(products(C_WORDS, b_words)), sums_of(products(A_WORDS, b_words))
    same(machine.rf[0][20], copied(exact(fp32.recip(early[0]))), 'reciprocal at distance 27')
    same(machine.rf[0][21], copied(exact(fp32.recip(late[0]))), 'reciprocal at distance 28')
    same(machine.rf[0][22], copied(exact(fp32.sqrt(eight_sum(products(C_WORDS, b_words))))),
         'square root at distance 28')
    same(machine.rf[0][23], copied(exact(fp32.sqrt(eight_sum(products(A_WORDS, b_words))))),
         'square root at distance 29')

    lone = [pivot(1, asm2.POP_RECIP, asm2.PSRC_LANE0)] + wait(26) + [broadcast_reader(20, asm2.BC_RECIP), HALT]
    expect_error(iss2.RULE_UNDEFINED, 27 + 5, lone, setup=setup)
    return 'lane operand at 28, eight-input operand at 29, nothing valid at 27'


@test
def test_capture_distance():
    program = ([instruction(mask=0xFF, a=rf(1), b=rf(2), csel=asm2.CSEL_ZERO, ps=1,
                            ksrc=asm2.KSRC_LANE0, kmask=0x01, kaddr=rf(20))] + wait(11)
               + [reader(21, b=rf(20)), reader(22, b=rf(20)), HALT])

    def setup(machine):
        fill(machine, 1, A_WORDS)
        fill(machine, 2, B_WORDS)
        machine.rf_write(0, 20, F(-9.0))

    machine, _ = run(program, setup=setup)
    want = sums_of(products(A_WORDS, B_WORDS))[0]
    same(machine.rf[0][20], want, 'captured word')
    same(machine.rf[0][21], F(-9.0), 'reader at distance 12')
    same(machine.rf[0][22], copied(want), 'reader at distance 13')
    return 'lane sum captured in T+14, read from distance 13'


@test
def test_pivot_capture_distance():
    def program(readers):
        return ([instruction(mask=1, a=rf(1), b=rf(2), csel=asm2.CSEL_ZERO, ps=1, pop=asm2.POP_BOTH,
                             ksrc=asm2.KSRC_BOTH, kmask=0x01, kaddr=rf(30),
                             w0=write('itr0', asm2.SRC_RECIP, 5), w1=write('itr1', asm2.SRC_SQRT, 5))]
                + wait(27) + readers + [HALT])

    def setup(machine):
        machine.rf_write(0, 1, F(4.0))
        machine.rf_write(0, 2, F(1.0))
        machine.rf_write(0, 30, F(-1.0))
        machine.rf_write(0, 31, F(-2.0))

    machine, _ = run(program([reader(40, b=rf(30)), reader(41, b=rf(30)), reader(42, b=rf(31))]), setup=setup)
    same(machine.rf[0][30], F(2.0), 'square root at kaddr')
    same(machine.rf[0][31], F(0.25), 'reciprocal at kaddr + 1')
    same(machine.rf[0][40], F(-1.0), 'square root read at distance 28')
    same(machine.rf[0][41], F(2.0), 'square root read at distance 29')
    same(machine.rf[0][42], F(0.25), 'reciprocal read at distance 30')
    same(machine.sram[ITR0][5], F(0.25), 'reciprocal written to itr0')
    same(machine.sram[ITR1][5], F(2.0), 'square root written to itr1')

    machine, _ = run(program([reader(40, b=rf(30)), reader(41, b=rf(31))]), setup=setup)
    same(machine.rf[0][41], F(-2.0), 'reciprocal read at distance 29')

    # the readers of the result registers use the word that PE 0 captures
    machine, _ = run(program([broadcast_reader(43, asm2.BC_SQRT), broadcast_reader(44, asm2.BC_RECIP)]),
                     setup=setup)
    same(machine.rf[0][43], F(2.0), 'square root broadcast at distance 28')
    same(machine.rf[0][44], F(0.25), 'reciprocal broadcast at distance 29')
    return 'both: square root in T+28, reciprocal in T+29, captured and written'


@test
def test_load_capture_distance():
    program = [instruction(r0=read('itr0', 40), bc=asm2.BC_READ, lmask=0x03, laddr=rf(25),
                           mask=1, asel=1, b=rf(25), csel=asm2.CSEL_ZERO, d=rf(26), wr=1),
               reader(27, b=rf(25)), HALT]

    def setup(machine):
        machine.host_write(ITR0, 40, F(6.5))
        machine.rf_write(0, 25, F(-3.0))

    machine, _ = run(program, setup=setup)
    same(machine.rf[0][26], F(-3.0), 'same element reads the old word')
    same(machine.rf[0][27], F(6.5), 'next element reads the capture')
    same(machine.rf[1][25], F(6.5), 'PE 1 captures its own word')
    same(machine.rf[2][25], None, 'PE 2 is not in lmask')
    return 'read at the macro in E + 1, captured at the end of T+2, read from distance 1'


@test
def test_sram_write_timing():
    writer = instruction(mask=1, asel=1, bsel=1, bc=asm2.BC_SCALAR, sx=0, csel=asm2.CSEL_ZERO, ps=1,
                         w0=write('itr0', asm2.SRC_LANE0, 7))
    reader_of = instruction(r1=read('itr0', 7), bc=asm2.BC_READ + 1, lmask=1, laddr=rf(11))

    def setup(machine):
        machine.host_write(ITR0, 7, F(1.25))

    machine, _ = run([writer] + wait(14) + [reader_of, HALT], constants=[F(-8.0)], setup=setup)
    same(machine.rf[0][11], F(-8.0), 'read at the macro in T+13 of the writer')
    expect_error(iss2.RULE_READ_WRITE, 15, [writer] + wait(13) + [reader_of, HALT], constants=[F(-8.0)],
                 setup=setup)
    expect_error(iss2.RULE_IN_FLIGHT, 14, [writer] + wait(12) + [reader_of, HALT], constants=[F(-8.0)],
                 setup=setup)
    own = instruction(mask=1, asel=1, bsel=1, bc=asm2.BC_READ, csel=asm2.CSEL_ZERO, ps=1,
                      r0=read('itr0', 7), w0=write('itr0', asm2.SRC_LANE0, 7))
    machine, _ = run([own, HALT], setup=setup)
    same(machine.sram[ITR0][7], copied(F(1.25)), 'an element that reads the word it writes')
    return 'lane sum written in T+12, read from T+13, in flight before, and its own read allowed'


@test
def test_scalar_timing():
    program = ([instruction(mask=1, asel=1, bsel=1, bc=asm2.BC_SCALAR, sx=0, csel=asm2.CSEL_ZERO, ps=1,
                            sen=1, ssrc=asm2.SRC_LANE0, sidx=2)] + wait(15)
               + [instruction(ctl='CHECK', compare=(asm2.SX_SCALAR + 2, asm2.SX_TOL)), HALT])
    machine, result = run(program, constants=[F(1e-8)], tol=F(1e-6))
    expect(result.converged, 'S2 = 1e-8 is below TOL')
    same(machine.scalar[2], F(1e-8), 'S2')
    early = ([program[0]] + wait(14) + program[-2:])
    expect_error(iss2.RULE_UNWRITTEN, 15, early)
    return 'S2 loaded at the edge that ends T+12, CHECK from distance 16'


# ---------------------------------------------------------------- loops and stages

def sweep_program(down):
    load = instruction(ctl='KSET', loop=(down, 3, asm2.START_FIRST), ls=2, lr=asm2.RANGE_STAGES,
                       r0=read('dyn0', 100, stage=1), bc=asm2.BC_READ, lmask=0x01, laddr=rf(37, stage=asm2.STAGE_OWN))
    command = instruction(cs=0, cr=asm2.RANGE_STAGES, mask=0x02, asel=1, bsel=1, bc=asm2.BC_SCALAR,
                          sx=asm2.SX_N, csel=asm2.CSEL_ZERO, ps=1, d=rf(38, stage=asm2.STAGE_OWN), wr=1,
                          w0=write('itr0', asm2.SRC_LANE0, 200, stage=1))
    passes = instruction(ctl='KLOOP', ps_s=1, pr=asm2.RANGE_STAGES, pass_en=0b10, pass_tile=(0, 0), bsel=1,
                         b=rf(41, stage=asm2.STAGE_OWN), w0=write('itr0', asm2.SRC_LANE1, 300, stage=1))
    return [load, command, passes, HALT]


@test
def test_stage_loops():
    checked = []
    for down in (False, True):
        for stages in (1, 2, 10):
            def setup(machine):
                for k in range(10):
                    machine.host_write(DYN0, 100 + k, F(1.0 + k))
                for bank in range(3):
                    machine.rf_write(4, 32 + 32 * bank + 9, F(10.0 + bank))

            machine, result = run(sweep_program(down), setup=setup, stages=stages)
            where = '%s N=%d' % ('backward' if down else 'forward', stages)
            order = list(range(stages - 1, -1, -1)) if down else list(range(stages))

            # which stages each group acts for, and its bank
            for pc, group in ((0, 'load'), (1, 'command'), (2, 'pass')):
                acted = [entry[group] for entry in machine.trace if entry['pc'] == pc and entry[group]]
                expect([k for k, _ in acted] == order, '%s: %s group acts for %s' % (where, group, acted))
                expect(all(bank == k % 3 for k, bank in acted), '%s: %s group banks %s' % (where, group, acted))
                ends = (acted[0], acted[-1])
                expect(ends == ((order[0], order[0] % 3), (order[-1], order[-1] % 3)),
                       '%s: %s group ends %s' % (where, group, ends))
            count = len([entry for entry in machine.trace if entry['pc'] == 0])
            expect(count == stages + 2, '%s: %d loop passes, not N + 2' % (where, count))
            expect(result.solve_cycles == 3 * (stages + 2) + 1,
                   '%s: %d cycles, not 3 (N + 2) + 1' % (where, result.solve_cycles))
            expect(machine.i == (-2 if down else stages + 1), '%s: final i = %d' % (where, machine.i))

            # the words each group wrote
            for bank in range(3):
                ks = [k for k in order if k % 3 == bank]
                same(machine.rf[0][32 + 32 * bank + 5], F(1.0 + ks[-1]) if ks else None,
                     '%s: load capture into bank %d' % (where, bank))
                same(machine.rf[1][32 + 32 * bank + 6], F(float(stages)) if ks else None,
                     '%s: command result in bank %d' % (where, bank))
            for k in range(11):
                same(machine.sram[ITR0][200 + k], F(float(stages)) if k < stages else None,
                     '%s: command write of stage %d' % (where, k))
                same(machine.sram[ITR0][300 + k], F(10.0 + k % 3) if k < stages else None,
                     '%s: pass write of stage %d' % (where, k))
            checked.append(where)
    return 'S = 3: ' + ', '.join(checked)


@test
def test_range_codes():
    def program():
        common = {'mask': 1, 'asel': 1, 'bsel': 1, 'bc': asm2.BC_SCALAR, 'sx': asm2.SX_N,
                  'csel': asm2.CSEL_ZERO, 'ps': 1}
        return [instruction(ctl='KSET', loop=(0, 1, asm2.START_FIRST), cr=asm2.RANGE_STATE_STAGES,
                            w0=write('itr0', asm2.SRC_LANE0, 200, stage=1), **common),
                instruction(ctl='KLOOP', cr=asm2.RANGE_FIRST, w0=write('itr0', asm2.SRC_LANE0, 220, stage=1),
                            **common),
                instruction(cr=asm2.RANGE_ALWAYS, w0=write('itr0', asm2.SRC_LANE0, 240, stage=1), **common),
                instruction(ctl='KSET', loop=(0, 3, asm2.START_FIRST), cs=2, cr=asm2.RANGE_FIRST,
                            w0=write('itr0', asm2.SRC_LANE0, 262, stage=1), **common),
                instruction(ctl='KLOOP'),
                HALT]

    for stages, code2, code3, code0 in ((3, [1, 2], [0], 242), (1, [], [0], 240)):
        machine, _ = run(program(), stages=stages)
        value = F(float(stages))
        for k in range(4):
            same(machine.sram[ITR0][200 + k], value if k in code2 else None, 'N=%d code 2, stage %d' % (stages, k))
            same(machine.sram[ITR0][220 + k], value if k in code3 else None, 'N=%d code 3, stage %d' % (stages, k))
        same(machine.sram[ITR0][code0], value, 'N=%d code 0 after the loop' % stages)
        for k in (-2, -1, 0, 1):
            same(machine.sram[ITR0][262 + k], value if k == 0 else None, 'N=%d code 3 at offset 2, k = %d' % (stages, k))
    return 'code 2 acts for 1..N-1, code 3 for 0 only, also where k < 0, code 0 with the last i'


# ---------------------------------------------------------------- partial sums and routing

@test
def test_pass_on_carrier():
    program = ([instruction(mask=0xFF, a=rf(1), bsel=1, bc=asm2.BC_SCALAR, sx=0, csel=asm2.CSEL_ZERO,
                            d=rf(8), wr=1, pass_en=0b01, pass_tile=(2, 0), b=rf(7),
                            w0=write('itr0', asm2.SRC_LANE0, 10))]
               + wait(11) + [broadcast_reader(30, asm2.BC_LANE0),
                             instruction(bsel=1, pass_en=0b11, pass_tile=(1, 3), b=rf(7),
                                         w0=write('ctg0', asm2.SRC_LANE0, 10),
                                         w1=write('ctg1', asm2.SRC_LANE1, 10),
                                         sen=1, ssrc=asm2.SRC_EIGHT, sidx=0), HALT])

    def setup(machine):
        fill(machine, 1, A_WORDS)
        fill(machine, 7, [F(-20.0 - pe) for pe in range(8)])

    machine, _ = run(program, constants=[F(2.0)], setup=setup)
    same(machine.sram[ITR0][10], F(-22.0), 'lane 0 sum, the pass of PE 2')
    same(machine.rf[3][8], product(A_WORDS[3], F(2.0)), 'carrier result')
    same(machine.rf[0][30], copied(F(-22.0)), 'pass as the broadcast at distance 12')
    same(machine.rf[2][7], F(-22.0), 'passing word left in place')
    same(machine.sram[CTG0][10], F(-21.0), 'pass of tile 1 in lane 0')
    same(machine.sram[CTG1][10], F(-27.0), 'pass of tile 3 in lane 1')
    same(machine.scalar[0], eight_sum([NZ, F(-21.0), NZ, NZ, NZ, NZ, NZ, F(-27.0)]), 'eight-input sum of passes')
    expect_error(iss2.RULE_PASS_SUM, 0, [instruction(mask=0xFF, a=rf(1), bsel=1, csel=asm2.CSEL_ZERO, ps=1,
                                                      pass_en=0b01, b=rf(7)), HALT])
    return 'pass of PE 2 on a carrier, then passes of PE 1 and PE 7; a pass with a command sum fails'


@test
def test_mirror_capture():
    """Row s = 2 of a symmetric block: entry (2, 2 + i) goes to PE 2 at
    a + 2 + i and to PE 2 + i at a + 2."""
    program = [instruction(inner=6, mask=0xFF, a=rf(1), b=rf(2), csel=asm2.CSEL_ZERO, ps=1,
                           ksrc=asm2.KSRC_EIGHT, kmask=1 << 2, kmode=1, moff=2, kaddr=rf(40),
                           kmirror=1, kx=4, kx_step=1),
               HALT]

    def setup(machine):
        fill(machine, 1, A_WORDS)
        fill(machine, 2, B_WORDS)

    machine, _ = run(program, setup=setup)
    want = eight_sum(products(A_WORDS, B_WORDS))
    for pe in range(8):
        for word in range(40, 48):
            if pe == 2:
                expected = want if word >= 42 else None
            else:
                expected = want if pe > 2 and word == 42 else None
            same(machine.rf[pe][word], expected, 'PE %d word %d' % (pe, word))
    return 'PE 2 holds words 42 to 47, PEs 3 to 7 word 42'


@test
def test_addend_select():
    program = [instruction(mask=0xFF, a=rf(1), b=rf(2), c=rf(3), csel=asm2.CSEL_ADDEND, add_pe=5, ps=1,
                           w0=write('itr0', asm2.SRC_EIGHT, 12)), HALT]

    def setup(machine):
        fill(machine, 1, A_WORDS)
        fill(machine, 2, B_WORDS)
        machine.rf_write(5, 3, F(100.0))

    machine, _ = run(program, setup=setup)
    parts = products(A_WORDS, B_WORDS)
    parts[5] = product(A_WORDS[5], B_WORDS[5], F(100.0))
    want = eight_sum(parts)
    same(machine.sram[ITR0][12], want, 'eight-input sum with the addend in PE 5')
    return 'RF[c] read in PE 5 only, %08x' % want


@test
def test_identity_sums():
    stale = F(3.0e38)
    program = ([instruction(mask=0xFF, size=asm2.SIZE_STATE, a=rf(1), b=rf(2), csel=asm2.CSEL_ZERO, ps=1,
                            w0=write('itr0', asm2.SRC_EIGHT, 20), w1=write('itr1', asm2.SRC_LANE1, 20)),
                instruction(mask=0xFF, size=asm2.SIZE_STATE, op=asm2.PE_MIN, rmode=asm2.RMODE_MIN, b=rf(2),
                            c=rf(1), ps=1, w0=write('ctg1', asm2.SRC_EIGHT, 0), w1=write('ctg0', asm2.SRC_LANE1, 0)),
                instruction(mask=0xFF, size=asm2.SIZE_INPUT_LANE1, asel=1, bsel=1, bc=asm2.BC_POS_ZERO,
                            csel=asm2.CSEL_ZERO, d=rf(50), wr=1),
                instruction(mask=0xFF, size=asm2.SIZE_INPUT_LANE0, asel=1, bsel=1, bc=asm2.BC_POS_ZERO,
                            csel=asm2.CSEL_ZERO, d=rf(51), wr=1),
                instruction(mask=0x7E, size=asm2.SIZE_STATE, asel=1, bsel=1, bc=asm2.BC_POS_ZERO,
                            csel=asm2.CSEL_ZERO, d=rf(52), wr=1),
                instruction(mask=0xFF, cr=asm2.RANGE_STATE_STAGES, a=rf(1), b=rf(2), ps=1)]
               + wait(12) + [broadcast_reader(53, asm2.BC_EIGHT), HALT])

    def setup(machine):
        for pe in range(3):
            machine.rf_write(pe, 1, A_WORDS[pe])
            machine.rf_write(pe, 2, B_WORDS[pe])
        for pe in range(3, 8):
            machine.rf_write(pe, 1, stale)
            machine.rf_write(pe, 2, stale)

    machine, _ = run(program, setup=setup, nx=3, nu=2)
    lane0 = lane_sum(products(A_WORDS[:3], B_WORDS[:3]) + [NZ])
    same(machine.sram[ITR1][20], NZ, 'SUM of a lane with every PE off')
    same(machine.sram[ITR0][20], eight_sum(products(A_WORDS[:3], B_WORDS[:3]) + [NZ] * 5),
         'eight-input sum of three PEs')
    minimum = exact(fp32.min4([exact(fp32.fmin(b, a)) for a, b in zip(A_WORDS[:3], B_WORDS[:3])]
                              + [fp32.POS_INF]))
    same(machine.sram[CTG0][0], fp32.POS_INF, 'MIN of a lane with every PE off')
    same(machine.sram[CTG1][0], minimum, 'eight-input MIN')
    for address, enabled in ((50, {4, 5}), (51, {0, 1}), (52, {1, 2})):
        for pe in range(8):
            same(machine.rf[pe][address], fp32.POS_ZERO if pe in enabled else None,
                 'size bound, word %d of PE %d' % (address, pe))
    same(machine.rf[0][53], copied(NZ), 'sum of a command group that does not act')
    return 'identity -0.0 and +inf, size bounds 1 to 3 with nx = 3, nu = 2'


@test
def test_counts_and_strides():
    program = [instruction(inner='nx', outer='nu', mask=1, asel=1, bsel=1, bc=asm2.BC_SCALAR, sx=asm2.SX_NX,
                           csel=asm2.CSEL_ZERO, d=rf(64, inner=1, outer=7), wr=1), HALT]
    machine, result = run(program, nx=3, nu=2)
    written = [address for address in range(128) if machine.rf[0][address] is not None]
    expect(written == [64, 65, 66, 71, 72, 73], 'words written %s' % written)
    expect(result.solve_cycles == 7, '%d cycles for nx nu = 6 elements and HALT' % result.solve_cycles)
    return 'inner count nx, outer count nu, strides 1 and 7'


# ---------------------------------------------------------------- pivot and error stops

def pivot_stop(operand, operation, source=asm2.PSRC_LANE0, until=31):
    program = ([instruction(mask=1, a=rf(1), b=rf(2), csel=asm2.CSEL_ZERO, ps=1, pop=operation, psrc=source)]
               + wait(until - 1) + [reader(60, b=rf(2)), reader(61, b=rf(2)), HALT])

    def setup(machine):
        machine.rf_write(0, 1, operand)
        machine.rf_write(0, 2, ONE)

    return run(program, setup=setup)


@test
def test_pivot_both_errors():
    cases = [('zero, both', F(0.0), asm2.POP_BOTH, asm2.PSRC_LANE0, 3, 31),
             ('negative, both', F(-4.0), asm2.POP_BOTH, asm2.PSRC_LANE0, 3, 31),
             ('zero, reciprocal', F(0.0), asm2.POP_RECIP, asm2.PSRC_LANE0, 4, 31),
             ('negative, square root', F(-4.0), asm2.POP_SQRT, asm2.PSRC_LANE0, 3, 31),
             ('zero, both, eight-input operand', F(0.0), asm2.POP_BOTH, asm2.PSRC_EIGHT, 3, 32)]
    for what, operand, operation, source, code, stop in cases:
        machine, result = pivot_stop(operand, operation, source, until=stop)
        expect(result.code == code, '%s: code %d, not %d' % (what, result.code, code))
        expect(result.solve_cycles == stop + 1, '%s: %d cycles, not %d' % (what, result.solve_cycles, stop + 1))
        same(result.status(), 0x06 | (code << 4), '%s: status' % what)
        same(machine.rf[0][60], ONE, '%s: element expanded in the stop cycle' % what)
        same(machine.rf[0][61], None, '%s: element after the stop cycle' % what)

    machine, result = pivot_stop(F(-4.0), asm2.POP_RECIP)
    expect(result.code == 0, 'reciprocal of -4.0 stopped with code %d' % result.code)
    return 'codes 3 and 4 in T+28, T+29 with the eight-input operand'


@test
def test_error_order():
    def program(with_pivot):
        first = (instruction(mask=1, a=rf(1), b=rf(2), csel=asm2.CSEL_ZERO, ps=1, pop=asm2.POP_RECIP)
                 if with_pivot else instruction())
        return ([first] + wait(15)
                + [instruction(mask=0x0F, a=rf(3), b=rf(2), csel=asm2.CSEL_ZERO, ps=1)] + wait(2)
                + [instruction(mask=1, a=rf(3), b=rf(3), csel=asm2.CSEL_ZERO)] + wait(20) + [HALT])

    def setup(machine):
        fill(machine, 1, [F(0.0)] * 8)
        fill(machine, 2, [ONE] * 8)
        fill(machine, 3, [F(3.0e38)] * 8)

    outcomes = []
    for with_pivot, code in ((True, 4), (False, 2)):
        _, result = run(program(with_pivot), setup=setup)
        expect(result.code == code and result.solve_cycles == 32,
               'code %d after %d cycles, code %d after 32 expected' % (result.code, result.solve_cycles, code))
        outcomes.append('code %d' % code)
    return 'pivot, reduction and tile errors in cycle 31: %s' % ', then '.join(outcomes)


# ---------------------------------------------------------------- control

@test
def test_iteration_control():
    def program(x, y):
        return [instruction(ctl='ITSTART'), instruction(inner=2), instruction(ctl='CHECK', compare=(x, y)),
                instruction(ctl='ITER', target=0), HALT]

    _, result = run(program(1, 0), constants=[F(1.0), F(2.0)], limit=3)
    expect((result.iterations, result.converged, result.iter_cycles, result.solve_cycles) == (3, False, 5, 16),
           'limit run: %d iterations, converged %s, %d iteration cycles, %d solve cycles'
           % (result.iterations, result.converged, result.iter_cycles, result.solve_cycles))
    same(result.status(), 0x0302, 'status after the limit')

    _, result = run(program(0, 1), constants=[F(1.0), F(2.0)], limit=3)
    expect((result.iterations, result.converged, result.solve_cycles) == (1, True, 6),
           'converged run: %d iterations, converged %s, %d solve cycles'
           % (result.iterations, result.converged, result.solve_cycles))
    same(result.status(), 0x010A, 'status when converged')

    machine, result = run([instruction(ctl='JUMP', target=2), reader(10, bsel=1), HALT])
    same(machine.rf[0][10], None, 'instruction jumped over')
    expect(result.solve_cycles == 2, 'JUMP takes no cycle of its own')
    return 'ITSTART, CHECK, ITER to the limit and to convergence, JUMP'


# ---------------------------------------------------------------- program errors

def preload_itr0(machine):
    for address in range(16):
        machine.host_write(ITR0, address, F(float(address)))


@test
def test_error_port():
    good = [instruction(r0=read('itr0', 1), r2=read('itr0', 2)), HALT]
    run(good, setup=preload_itr0)
    bad = [instruction(r0=read('itr0', 1), r1=read('itr0', 2)), HALT]
    return expect_error(iss2.RULE_PORT, 1, bad, setup=preload_itr0)


@test
def test_error_read_write():
    writer = instruction(ps=1, w0=write('itr0', asm2.SRC_LANE0, 7))
    run([writer] + wait(13) + [instruction(r0=read('itr0', 8)), HALT], setup=preload_itr0)
    bad = [writer] + wait(13) + [instruction(r0=read('itr0', 7)), HALT]
    return expect_error(iss2.RULE_READ_WRITE, 15, bad, setup=preload_itr0)


@test
def test_error_write_macro():
    run([instruction(ps=1, w0=write('itr0', asm2.SRC_LANE0, 7), w1=write('itr1', asm2.SRC_LANE1, 7)), HALT])
    bad = [instruction(ps=1, w0=write('itr0', asm2.SRC_LANE0, 7), w1=write('itr0', asm2.SRC_EIGHT, 8)), HALT]
    return expect_error(iss2.RULE_WRITE_MACRO, 0, bad)


@test
def test_error_rf_write():
    def program(address):
        return ([instruction(mask=1, asel=1, bsel=1, bc=asm2.BC_POS_ZERO, csel=asm2.CSEL_ZERO, d=rf(30), wr=1)]
                + wait(4) + [instruction(bc=asm2.BC_POS_ZERO, lmask=1, laddr=rf(address)), HALT])

    run(program(31))
    return expect_error(iss2.RULE_RF_WRITE, 10, program(30))


@test
def test_error_two_captures():
    def program(mask):
        return ([instruction(ps=1, ksrc=asm2.KSRC_LANE0, kmask=1, kaddr=rf(40))] + wait(11)
                + [instruction(bc=asm2.BC_LANE0, lmask=mask, laddr=rf(41)), HALT])

    run(program(2))
    return expect_error(iss2.RULE_CAPTURE, 17, program(1))


@test
def test_error_broadcast_in_use():
    def program(user):
        return [instruction(ps=1, ksrc=asm2.KSRC_LANE0, kmask=1, kaddr=rf(40))] + wait(11) + [user, HALT]

    machine, _ = run(program(broadcast_reader(41, asm2.BC_LANE0)))
    same(machine.rf[0][41], copied(NZ), 'same source through the capture')
    expect_error(iss2.RULE_BROADCAST, 17, program(broadcast_reader(41, asm2.BC_POS_ZERO)))
    other_lane = instruction(mask=0x10, asel=1, bsel=1, bc=asm2.BC_POS_ZERO, csel=asm2.CSEL_OTHER, d=rf(41), wr=1)
    return expect_error(iss2.RULE_BROADCAST, 17, program(other_lane))


@test
def test_error_scalar():
    def program(index):
        return ([instruction(mask=1, a=rf(1), b=rf(1), csel=asm2.CSEL_ZERO, ps=1, pop=asm2.POP_RECIP,
                             sen=1, ssrc=asm2.SRC_RECIP, sidx=3)] + wait(15)
                + [instruction(ps=1, sen=1, ssrc=asm2.SRC_LANE0, sidx=index)] + wait(20) + [HALT])

    def setup(machine):
        machine.rf_write(0, 1, F(2.0))

    run(program(4), setup=setup)
    return expect_error(iss2.RULE_SCALAR, 31, program(3), setup=setup)


@test
def test_error_outside():
    def setup(machine):
        machine.host_write(ITR1, 480, ONE)

    run([instruction(r0=read('itr1', 480)), HALT], setup=setup)
    expect_error(iss2.RULE_OUTSIDE, 0, [instruction(r0=read('itr1', 481)), HALT], setup=setup)
    return expect_error(iss2.RULE_OUTSIDE, 15, [instruction(ps=1, w0=write('dyn1', asm2.SRC_LANE0, 480)), HALT])


@test
def test_error_unwritten():
    expect_error(iss2.RULE_UNWRITTEN, 1, [instruction(r0=read('itr0', 3)), HALT])
    expect_error(iss2.RULE_UNWRITTEN, 5, [reader(10, b=rf(50)), HALT])
    return expect_error(iss2.RULE_UNWRITTEN, 0,
                        [instruction(ctl='CHECK', compare=(asm2.SX_SCALAR, asm2.SX_TOL)), HALT])


@test
def test_error_undefined():
    expect_error(iss2.RULE_UNDEFINED, 17, [instruction()] + wait(11) + [broadcast_reader(10, asm2.BC_LANE0), HALT])
    return expect_error(iss2.RULE_UNDEFINED, 0,
                        [instruction(ps=1, pop=asm2.POP_SQRT, w0=write('itr0', asm2.SRC_RECIP, 1)), HALT])


@test
def test_error_pass():
    return expect_error(iss2.RULE_PASS, 0, [instruction(pass_en=1, b=rf(3)), HALT])


@test
def test_error_pivot():
    def setup(machine):
        fill(machine, 1, [F(2.0)] * 8)

    pivot = {'mask': 1, 'a': rf(1), 'b': rf(1), 'csel': asm2.CSEL_ZERO, 'ps': 1}
    expect_error(iss2.RULE_PIVOT, 16,
                 [instruction(pop=asm2.POP_RECIP, psrc=asm2.PSRC_EIGHT, **pivot),
                  instruction(pop=asm2.POP_RECIP, psrc=asm2.PSRC_LANE0, **pivot), HALT], setup=setup)
    return expect_error(iss2.RULE_PIVOT, 32,
                        [instruction(pop=asm2.POP_BOTH, **pivot), instruction(pop=asm2.POP_RECIP, **pivot), HALT],
                        setup=setup)


@test
def test_error_loop():
    expect_error(iss2.RULE_LOOP, 0, [instruction(ctl='KLOOP'), HALT])
    return expect_error(iss2.RULE_LOOP, 0, [instruction(ctl='KSET', arg=0), HALT])


@test
def test_error_codes():
    expect_error(iss2.RULE_CODE, 0, [instruction(r0_mem=7), HALT])
    expect_error(iss2.RULE_CODE, 0, [instruction(ctl=8), HALT])
    expect_error(iss2.RULE_CODE, 0, [instruction(ls=3), HALT])
    return expect_error(iss2.RULE_CODE, 0, [instruction(ps=1, w0=write('itr0', 5, 0)), HALT])


@test
def test_error_program_end():
    expect_error(iss2.RULE_END, 2, [instruction(), instruction()])
    return expect_error(iss2.RULE_END, 100, [instruction(ctl='JUMP', target=0)], max_cycles=100)


@test
def test_error_after_halt():
    def setup(machine):
        machine.rf_write(0, 1, F(3.0e38))

    return expect_error(iss2.RULE_AFTER_HALT, 12, [instruction(mask=1, a=rf(1), b=rf(1), csel=asm2.CSEL_ZERO),
                                                   HALT], setup=setup)


@test
def test_size_range():
    try:
        run([HALT], stages=11)
    except ValueError as error:
        return str(error)
    raise Miss('N = 11 accepted')


# ---------------------------------------------------------------- index modes and banks

@test
def test_mask_modes():
    program = [instruction(inner=8, mask=0, mmode=1, asel=1, bsel=1, bc=asm2.BC_SCALAR, sx=0,
                           csel=asm2.CSEL_ZERO, d=rf(20, inner=1), wr=1),
               instruction(inner=4, outer=2, mask=0x01, mmode=2, asel=1, bsel=1, bc=asm2.BC_SCALAR, sx=0,
                           csel=asm2.CSEL_ZERO, d=rf(30, inner=1, outer=4), wr=1),
               instruction(inner=4, mask=0xF0, mmode=3, asel=1, bsel=1, bc=asm2.BC_SCALAR, sx=0,
                           csel=asm2.CSEL_ZERO, d=rf(40, inner=1), wr=1),
               HALT]
    machine, _ = run(program, constants=[F(5.0)])
    five = copied(F(5.0))
    for pe in range(8):
        for index in range(8):
            same(machine.rf[pe][20 + index], five if index == pe else None, 'mode 1, PE %d word %d' % (pe, 20 + index))
            outer, inner = index // 4, index % 4
            same(machine.rf[pe][30 + index], five if pe in (0, outer) else None,
                 'mode 2, PE %d element (%d, %d)' % (pe, outer, inner))
        for tile in range(4):
            same(machine.rf[pe][40 + tile], five if pe == tile + 4 else None, 'mode 3, PE %d tile %d' % (pe, tile))
    return 'PE i, the mask and PE o, and lane 1 of tile i'


@test
def test_index_steps():
    program = [instruction(inner=4, bsel=1, pass_en=0b10, pass_tile=(0, 1), pass_step=1, b=rf(7),
                           w0=write('itr0', asm2.SRC_LANE1, 40, inner=1)),
               instruction(inner=3, mask=0xFF, a=rf(1), b=rf(2), c=rf(3), csel=asm2.CSEL_ADDEND, add_pe=6,
                           add_step=1, ps=1, w0=write('itr1', asm2.SRC_EIGHT, 40, inner=1)),
               HALT]

    def setup(machine):
        fill(machine, 1, A_WORDS)
        fill(machine, 2, B_WORDS)
        fill(machine, 3, C_WORDS)
        fill(machine, 7, [F(-20.0 - pe) for pe in range(8)])

    machine, _ = run(program, setup=setup)
    for element in range(4):
        same(machine.sram[ITR0][40 + element], F(-20.0 - (4 + (1 + element) % 4)), 'pass tile of element %d' % element)
    for element in range(3):
        parts = products(A_WORDS, B_WORDS)
        addend = (6 + element) % 8
        parts[addend] = product(A_WORDS[addend], B_WORDS[addend], C_WORDS[addend])
        same(machine.sram[ITR1][40 + element], eight_sum(parts), 'addend in PE %d' % addend)
    return 'pass tiles 1, 2, 3, 0 of lane 1, addends in PEs 6, 7, 0'


@test
def test_stage_codes():
    """A backward sweep of N = 3 with two banks of 48: each stage reads the
    word that the stage before it wrote, through stage code 2."""
    program = [instruction(ctl='KSET', loop=(True, 1, asm2.START_FIRST, 2, 48), cr=asm2.RANGE_STAGES, mask=1,
                           asel=1, bsel=1, bc=asm2.BC_SCALAR, sx=asm2.SX_N, c=rf(50, stage=asm2.STAGE_BEFORE),
                           d=rf(50, stage=asm2.STAGE_OWN), wr=1)] + wait(5) + [
               instruction(ctl='KLOOP', cr=asm2.RANGE_STAGES, mask=1, asel=1, bsel=1, bc=asm2.BC_SCALAR,
                           sx=asm2.SX_N, csel=asm2.CSEL_ZERO, d=rf(60, stage=asm2.STAGE_AFTER), wr=1),
               HALT]

    def setup(machine):
        machine.rf_write(0, 50 + 48 * (3 % 2), F(100.0))

    machine, _ = run(program, setup=setup, stages=3)
    three = F(3.0)
    total = F(100.0)
    for k in (2, 1, 0):
        total = exact(fp32.fma(ONE, three, total, 0))
        if k < 2:
            same(machine.rf[0][50 + 48 * (k % 2)], total, 'stage %d, bank %d' % (k, k % 2))
    same(machine.rf[0][60 + 48 * ((0 - 1) % 2)], copied(three), 'stage after 0 in a backward sweep')
    return 'stage k adds N to the word of stage k + 1, banks of 48 words'


@test
def test_address_wrap():
    program = [instruction(ctl='KSET', loop=(False, 1, asm2.START_N)),
               instruction(r0=read('itr1', 488, inner=1, stage=24), bc=asm2.BC_READ, lmask=1,
                           laddr=rf(100, stage=asm2.STAGE_OWN)),
               HALT]

    def setup(machine):
        machine.host_write(ITR1, 216, F(9.0))

    machine, _ = run(program, setup=setup, stages=10)
    same(machine.rf[0][4], F(9.0), 'itr1 word 488 + 24 x 10 - 512 into register word 100 + 32 - 128')
    return 'SRAM modulo 512 and register file modulo 128'


@test
def test_error_offset():
    program = [instruction(ctl='KSET', loop=(False, 2, asm2.START_FIRST)),
               instruction(ctl='KLOOP', cs=2, cr=asm2.RANGE_STAGES), HALT]
    return expect_error(iss2.RULE_OFFSET, 1, program)


@test
def test_addend_disabled():
    program = [instruction(mask=0xFF, size=asm2.SIZE_STATE, a=rf(1), b=rf(2), c=rf(3), csel=asm2.CSEL_ADDEND,
                           add_pe=5, ps=1, w0=write('itr0', asm2.SRC_EIGHT, 30)), HALT]

    def setup(machine):
        fill(machine, 1, A_WORDS)
        fill(machine, 2, B_WORDS)
        fill(machine, 3, C_WORDS)

    machine, _ = run(program, setup=setup, nx=3)
    same(machine.sram[ITR0][30], eight_sum(products(A_WORDS[:3], B_WORDS[:3]) + [NZ, NZ, C_WORDS[5], NZ, NZ]),
         'rows 0 to 2 and the addend of PE 5, beyond nx')
    return 'the addend of a PE that the size bound disables still reaches the sum'


@test
def test_pass_size_bound():
    program = [instruction(inner=4, bsel=1, pass_en=0b01, pass_tile=(0, 0), pass_step=1, size=asm2.SIZE_STATE,
                           b=rf(7), w0=write('itr0', asm2.SRC_LANE0, 50, inner=1)), HALT]

    def setup(machine):
        for pe in range(2):
            machine.rf_write(pe, 7, F(1.0 + pe))

    machine, _ = run(program, setup=setup, nx=2)
    for tile in range(4):
        same(machine.sram[ITR0][50 + tile], F(1.0 + tile) if tile < 2 else NZ, 'pass of PE %d with nx = 2' % tile)
    return 'passes of PEs 2 and 3 beyond nx send -0.0 and read no stale word'


@test
def test_pivot_pass_bound():
    program = [instruction(inner=4, bsel=1, pass_en=0b10, pass_tile=(0, 0), pass_step=1, size=asm2.SIZE_STATE,
                           b=rf(7), pop=asm2.POP_RECIP, psrc=1, ksrc=asm2.KSRC_RECIP, kmask=0xF0, kmode=3,
                           kaddr=rf(9), w0=write('itr1', asm2.SRC_RECIP, 70, inner=1)), HALT]

    def setup(machine):
        for pe in range(4, 6):
            machine.rf_write(pe, 7, F(2.0 + pe))

    machine, result = run(program, setup=setup, nx=6)
    expect(result.code == 0, 'stopped with code %d' % result.code)
    for tile in range(4):
        want = exact(fp32.recip(F(6.0 + tile))) if tile < 2 else None
        same(machine.sram[ITR1][70 + tile], want, 'reciprocal of PE %d with nx = 6' % (4 + tile))
        same(machine.rf[4 + tile][9], want, 'captured reciprocal in PE %d' % (4 + tile))
    return 'PEs 6 and 7 beyond nx take no reciprocal of -0.0 and write nothing'


@test
def test_eight_sum_rounding():
    tiny = F(2.0 ** -24)
    program = [instruction(mask=0x13, asel=1, b=rf(1), csel=asm2.CSEL_ZERO, ps=1,
                           w0=write('itr0', asm2.SRC_EIGHT, 60), w1=write('itr1', asm2.SRC_LANE0, 60)), HALT]

    def setup(machine):
        machine.rf_write(0, 1, ONE)
        machine.rf_write(1, 1, tiny)
        machine.rf_write(4, 1, tiny)

    machine, _ = run(program, setup=setup)
    same(machine.sram[ITR0][60], 0x3F800001, 'one rounding of 1 + 2^-24 + 2^-24')
    same(machine.sram[ITR1][60], ONE, 'lane 0 alone rounds 1 + 2^-24 to 1.0')
    return '0x3F800001 from eight inputs, where two lane sums would give 0x3F800000'


# ---------------------------------------------------------------- load and store streams

def load_setup(stream, memory, base, laddr, lmask, lmode=3, inner=4, outer=1, stage=0, moff=0, **fields):
    """An SSET that gives load stream `stream` its read and capture."""
    return instruction(stream=dict(load=stream, inner=inner, outer=outer, moff=moff),
                       r0=read(memory, base, inner=1, stage=stage), lmask=lmask, lmode=lmode, laddr=laddr, **fields)


def store_setup(stream, memory, base, lane=None, b=None, source=asm2.SRC_PASS, inner=4, stage=0, **fields):
    """An SSET that gives store stream `stream` its write and, for a pass,
    the passing PE of tile i in `lane` and its B address."""
    options = dict(stream=dict(store=stream, inner=inner), w0=write(memory, source, base, inner=1, stage=stage))
    if source == asm2.SRC_PASS:
        options.update(pass_en=1 << lane, pass_tile=(0, 0), pass_step=1, b=b)
    options.update(fields)
    return instruction(**options)


def both_setups(stream, lane, stage=0):
    """Load stream and store stream `stream` for lane `lane`, as one SSET."""
    return instruction(stream=dict(load=stream, store=stream, inner=4),
                       r0=read('itr0', 4 * lane, inner=1, stage=stage), lmask=0x0F << 4 * lane, lmode=3,
                       laddr=rf(20, stage=asm2.STAGE_OWN),
                       w0=write(('ctg0', 'ctg1')[lane], asm2.SRC_PASS, 4 * lane, inner=1, stage=stage),
                       pass_en=1 << lane, pass_tile=(0, 0), pass_step=1, b=rf(20, stage=asm2.STAGE_OWN))


PRODUCT = dict(inner=4, mask=0xFF, a=rf(1), b=rf(2), csel=asm2.CSEL_ZERO, d=rf(21, stage=asm2.STAGE_OWN), wr=1,
               cr=asm2.RANGE_STAGES)
SCALED = dict(inner=4, mask=0xFF, asel=1, bsel=1, bc=asm2.BC_SCALAR, sx=0, csel=asm2.CSEL_ZERO,
              d=rf(22, stage=asm2.STAGE_OWN), wr=1, cr=asm2.RANGE_STAGES)


def sweep_offsets(in_flight):
    """Loads of stage i, commands of the stage in the middle and passes of
    the oldest stage in flight."""
    return dict(ls=0), dict(cs=(in_flight - 1) // 2), dict(ps_s=in_flight - 1)


def channel_sweep(down, in_flight=1):
    """Tile loads of itr0 and pass stores to ctg0 and ctg1 in the read and
    write channels."""
    load, command, passes = sweep_offsets(in_flight)
    return [instruction(ctl='KSET', loop=(down, in_flight, asm2.START_FIRST), inner=4, lr=asm2.RANGE_STAGES,
                        r0=read('itr0', 0, inner=1, stage=8), r2=read('itr0', 4, inner=1, stage=8),
                        bc=[asm2.BC_READ] * 4 + [asm2.BC_READ + 2] * 4, lmask=0xFF, lmode=3,
                        laddr=rf(20, stage=asm2.STAGE_OWN), **load),
            instruction(**dict(PRODUCT, **command)),
            instruction(**dict(SCALED, **command))] + [
            instruction(inner=4, bsel=1, pr=asm2.RANGE_STAGES, pass_en=1 << lane, pass_tile=(0, 0), pass_step=1,
                        b=rf(20, stage=asm2.STAGE_OWN),
                        w0=write(('ctg0', 'ctg1')[lane], asm2.SRC_LANE0 + lane, 4 * lane, inner=1, stage=8),
                        ctl='KLOOP' if lane else 'none', **passes)
            for lane in (0, 1)] + [HALT]


def stream_sweep(down, in_flight=1):
    """The same words with the loads riding on one command and the stores
    on the next."""
    load, command, passes = sweep_offsets(in_flight)
    return [both_setups(0, 0, stage=8), both_setups(1, 1, stage=8),
            instruction(ctl='KSET', loop=(down, in_flight, asm2.START_FIRST), lstep=3, lr=asm2.RANGE_STAGES,
                        **dict(PRODUCT, **command, **load)),
            instruction(ctl='KLOOP', sstep=3, pr=asm2.RANGE_STAGES, **dict(SCALED, **command, **passes)), HALT]


def sweep_words(machine):
    for k in range(10):
        for word in range(8):
            machine.host_write(ITR0, 8 * k + word, F(0.25 * (8 * k + word) - 3.0))
    fill(machine, 1, A_WORDS)
    fill(machine, 2, B_WORDS)


@test
def test_stream_fields():
    same(asm2.encode(instruction(lstep=1)), 1 << 457, 'lstep above ni_sel')
    same(asm2.encode(instruction(sstep=2)), 1 << 456, 'sstep')
    record = instruction(stream=dict(load=1, store=0, inner='nx', outer=3, moff=5))
    expect(record['ctl'] == asm2.CTL_SSET == 8, 'SSET is control code 8')
    same(record['arg'], 0b1110101000, 'SSET argument')
    same(record['target'], (16 << 5) | 2, 'SSET counts')
    bad = [dict(), dict(load=2), dict(load=0, inner=17), dict(store=0, outer=0), dict(load=0, moff=8)]
    for setup in bad:
        try:
            instruction(stream=setup)
        except ValueError:
            continue
        raise Miss('SSET %r built without an error' % setup)
    return 'lstep and sstep in bits 458 to 455, SSET argument and counts, %d bad setups raise' % len(bad)


@test
def test_stream_same_words():
    checked = []
    for down in (False, True):
        for stages in (1, 3, 10):
            runs = [run(build(down), setup=sweep_words, constants=[F(1.5)], stages=stages)
                    for build in (channel_sweep, stream_sweep)]
            (channels, channel_result), (streams, stream_result) = runs
            where = '%s N=%d' % ('backward' if down else 'forward', stages)
            expect(channels.rf == streams.rf, '%s: register files differ' % where)
            expect(channels.sram == streams.sram, '%s: SRAM differs' % where)
            written = [word for memory in (CTG0, CTG1) for word in streams.sram[memory] if word is not None]
            expect(len(written) == 8 * stages, '%s: %d words stored' % (where, len(written)))
            expect(all(streams.rf[pe][20 + 32 * (k % 3)] is not None for pe in range(8) for k in range(stages)),
                   '%s: a capture is missing' % where)
            checked.append('%s %d against %d cycles' % (where, stream_result.solve_cycles,
                                                        channel_result.solve_cycles))
    return 'every word equal; ' + ', '.join(checked)


@test
def test_stream_position():
    """A stream of 3 x 2 words stepped by instructions of 1, 4 and 1
    elements, then again from its first word after a KSET that opens a
    loop."""
    setup = load_setup(0, 'itr0', 0, rf(40, inner=1, outer=4), lmask=0, lmode=1, inner=2, outer=3,
                       moff=2, **{'r0_outer': 2})
    steps = [instruction(lstep=1), instruction(inner=4, lstep=1), instruction(lstep=1)]
    program = [setup] + steps + [instruction(ctl='KSET', loop=(0, 1, asm2.START_FIRST), lstep=1),
                                 instruction(ctl='KLOOP'), HALT]
    machine, _ = run(program, setup=preload_itr0, stages=1)
    for outer in range(3):
        for inner in range(2):
            same(machine.rf[inner + 2][40 + inner + 4 * outer], F(float(2 * outer + inner)),
                 'word (%d, %d) in PE %d' % (outer, inner, inner + 2))
    same(machine.rf[2][40], F(0.0), 'first word again after KSET')
    expect_error(iss2.RULE_STREAM_COUNT, 7, [setup] + steps + [instruction(lstep=1), HALT], setup=preload_itr0)
    return 'position kept across three instructions, restarted by KSET, a seventh step fails'


@test
def test_stream_stage_restart():
    """A two-word store stream stepped twice a stage: KLOOP restarts it and
    the stage stride moves it; a stage outside the range code steps it
    without a write."""
    program = [store_setup(0, 'itr1', 100, source=asm2.SRC_LANE0, inner=2, stage=4),
               instruction(ctl='KSET', loop=(0, 1, asm2.START_FIRST), inner=2, mask=1, asel=1, bsel=1,
                           bc=asm2.BC_SCALAR, sx=asm2.SX_N, csel=asm2.CSEL_ZERO, ps=1, sstep=1,
                           cr=asm2.RANGE_STATE_STAGES),
               instruction(ctl='KLOOP'), HALT]
    machine, _ = run(program, stages=3)
    for k in range(4):
        for word in range(2):
            same(machine.sram[ITR1][100 + 4 * k + word], F(3.0) if 1 <= k <= 2 else None,
                 'stage %d word %d' % (k, word))
    return 'stages 1 and 2 store both words at 100 + 4 k, stage 0 steps without a write'


@test
def test_stream_setup_view():
    """An SSET's own read channel 0, load capture, write channel 0 and
    pass do not act, and its other fields do."""
    program = [instruction(stream=dict(load=0, store=1, inner=1), r0=read('itr0', 3), lmask=0xFF, laddr=rf(9),
                           w0=write('itr0', asm2.SRC_PASS, 5), pass_en=1, b=rf(1),
                           r2=read('itr0', 2), bc=asm2.BC_READ + 2, mask=1, asel=1, bsel=1,
                           csel=asm2.CSEL_ZERO, d=rf(10), wr=1), HALT]

    def setup(machine):
        machine.host_write(ITR0, 2, F(7.0))
        machine.rf_write(0, 1, F(2.0))

    machine, _ = run(program, setup=setup)
    same(machine.rf[0][10], copied(F(7.0)), 'command on read channel 2')
    same(machine.rf[0][9], None, 'no load capture')
    same(machine.sram[ITR0][5], None, 'no write')
    return 'itr0 word 3 is never written and not read; the command runs on channel 2'


@test
def test_stream_host_source():
    """A store stream that writes the lane-1 sum of the host's command, as
    write channel 0 would."""
    command = dict(inner=2, mask=0xF0, a=rf(1), b=rf(2), csel=asm2.CSEL_ZERO, ps=1)
    channel = [instruction(w0=write('ctg1', asm2.SRC_LANE1, 30, inner=1), **command), HALT]
    streamed = [store_setup(1, 'ctg1', 30, source=asm2.SRC_LANE1, inner=2), instruction(sstep=2, **command), HALT]

    def setup(machine):
        fill(machine, 1, A_WORDS)
        fill(machine, 2, B_WORDS)

    first, _ = run(channel, setup=setup)
    second, _ = run(streamed, setup=setup)
    same(second.sram[CTG1][30], sums_of(products(A_WORDS, B_WORDS))[1], 'lane 1 sum')
    expect(first.sram == second.sram, 'SRAM differs from write channel 0')
    return 'store stream 1 on ctg1 gives the words of write channel 0'


@test
def test_stream_lane_sum():
    """A store stream's pass fills its lane's sum register for a later
    element, but its own element's routing cannot use that lane."""
    setup = store_setup(0, 'ctg0', 0, lane=1, b=rf(7), inner=1)

    def fill_b(machine):
        fill(machine, 7, [F(-1.0 - pe) for pe in range(8)])

    machine, _ = run([setup, instruction(sstep=1)] + wait(11) + [broadcast_reader(30, asm2.BC_LANE1), HALT],
                     setup=fill_b)
    same(machine.rf[0][30], copied(F(-5.0)), 'lane 1 sum at distance 12')
    expect_error(iss2.RULE_UNDEFINED, 16, [setup, instruction(sstep=1, w1=write('itr0', asm2.SRC_LANE1, 3)), HALT],
                 setup=fill_b)
    return expect_error(iss2.RULE_UNDEFINED, 17,
                        [setup, instruction(sstep=1, bsel=1, pass_en=1, b=rf(7), w1=write('itr0', asm2.SRC_EIGHT, 3)),
                         HALT], setup=fill_b)


@test
def test_stream_groups():
    """With two stages in flight, loads step in the load group (k = i - 1,
    from stage 1 in the first element) and stores of the lane 1 sum in the
    command group that forms it (k = i), and a step whose group does not
    act still moves the position on."""
    host = dict(mask=0x10, asel=1, bsel=1, bc=asm2.BC_SCALAR, sx=asm2.SX_N, csel=asm2.CSEL_ZERO, ps=1,
                ls=1, lstep=1, cr=asm2.RANGE_STAGES, sstep=1)
    program = [load_setup(0, 'itr0', 0, rf(50, stage=asm2.STAGE_OWN), lmask=0, lmode=1, inner=2, stage=8),
               store_setup(0, 'itr1', 100, source=asm2.SRC_LANE1, inner=2, stage=4),
               instruction(ctl='KSET', loop=(0, 2, asm2.START_FIRST), lr=asm2.RANGE_STATE_STAGES, **host),
               instruction(ctl='KLOOP', lr=asm2.RANGE_STAGES, **host), HALT]

    def setup(machine):
        for address in range(32):
            machine.host_write(ITR0, address, F(float(address)))

    machine, _ = run(program, setup=setup, stages=3)
    for k in range(3):
        same(machine.rf[0][50 + 32 * k], F(8.0 * k) if k else None, 'word 0 of stage %d in PE 0' % k)
        same(machine.rf[1][50 + 32 * k], F(8.0 * k + 1), 'word 1 of stage %d in PE 1' % k)
    for k in range(4):
        for word in range(2):
            same(machine.sram[ITR1][100 + 4 * k + word], F(3.0) if k < 3 else None, 'store %d of stage %d' % (word, k))
    return 'stage 0 skips word 0 and still loads word 1, stores for stages 0 to 2'


@test
def test_stream_pass_size():
    program = [store_setup(0, 'itr0', 50, lane=0, b=rf(7), size=asm2.SIZE_STATE), instruction(inner=4, sstep=1),
               HALT]

    def setup(machine):
        fill(machine, 7, [F(1.0 + pe) for pe in range(8)])

    machine, _ = run(program, setup=setup, nx=2)
    for tile in range(4):
        same(machine.sram[ITR0][50 + tile], F(1.0 + tile) if tile < 2 else NZ, 'pass of PE %d with nx = 2' % tile)
    return 'a store stream pass of PEs 2 and 3 beyond nx stores -0.0'


@test
def test_error_stream_setup():
    setup = load_setup(0, 'itr0', 0, rf(40), lmask=1, lmode=0, inner=2)
    run([setup, instruction(lstep=1), HALT], setup=preload_itr0)
    expect_error(iss2.RULE_STREAM_SETUP, 0, [instruction(lstep=1), HALT], setup=preload_itr0)
    expect_error(iss2.RULE_STREAM_SETUP, 1, [setup, instruction(sstep=1), HALT], setup=preload_itr0)
    own = load_setup(0, 'itr0', 0, rf(40), lmask=1, lmode=0, inner=2, ni=1, lstep=1)
    return expect_error(iss2.RULE_STREAM_SETUP, 0, [own, HALT], setup=preload_itr0)


@test
def test_error_stream_port():
    setup = load_setup(0, 'itr0', 0, rf(40), lmask=1, lmode=0)
    run([setup, instruction(lstep=1, r2=read('itr0', 9)), HALT], setup=preload_itr0)
    run([load_setup(1, 'itr0', 0, rf(40), lmask=1, lmode=0), instruction(lstep=2, r1=read('itr0', 9)), HALT],
        setup=preload_itr0)
    expect_error(iss2.RULE_PORT, 2, [setup, instruction(lstep=1, r1=read('itr0', 9)), HALT], setup=preload_itr0)
    stores = [store_setup(0, 'itr1', 0, source=asm2.SRC_LANE0), store_setup(1, 'itr1', 8, source=asm2.SRC_LANE1)]
    return expect_error(iss2.RULE_WRITE_MACRO, 2, stores + [instruction(ps=1, sstep=3), HALT])


@test
def test_error_stream_channel():
    setup = load_setup(0, 'itr0', 0, rf(40), lmask=1, lmode=0)
    expect_error(iss2.RULE_STREAM_CHANNEL, 1, [setup, instruction(lstep=1, r0=read('itr0', 9)), HALT],
                 setup=preload_itr0)
    store = store_setup(1, 'itr1', 0, source=asm2.SRC_LANE0)
    run([store, instruction(ps=1, sstep=2, w0=write('ctg0', asm2.SRC_LANE1, 0)), HALT])
    return expect_error(iss2.RULE_STREAM_CHANNEL, 1, [store, instruction(ps=1, sstep=2,
                                                                         w1=write('ctg0', asm2.SRC_LANE1, 0)), HALT])


@test
def test_error_stream_read_write():
    store = store_setup(0, 'itr0', 7, source=asm2.SRC_LANE0, inner=1)
    reader_of = load_setup(0, 'itr0', 7, rf(40), lmask=1, lmode=0, inner=1)
    good = [store, reader_of, instruction(ps=1, sstep=1)] + wait(14) + [instruction(lstep=1), HALT]
    machine, _ = run(good, setup=preload_itr0)
    same(machine.rf[0][40], NZ, 'stored identity read back')
    bad = [store, reader_of, instruction(ps=1, sstep=1)] + wait(13) + [instruction(lstep=1), HALT]
    expect_error(iss2.RULE_IN_FLIGHT, 16, [store, reader_of, instruction(ps=1, sstep=1)] + wait(12)
                 + [instruction(lstep=1), HALT], setup=preload_itr0)
    return expect_error(iss2.RULE_READ_WRITE, 17, bad, setup=preload_itr0)


@test
def test_error_stream_captures():
    def program(lmask):
        return [load_setup(0, 'itr0', 0, rf(40), lmask=0x01, lmode=0),
                load_setup(1, 'itr0', 4, rf(41), lmask=lmask, lmode=0), instruction(lstep=3), HALT]

    machine, _ = run(program(0x02), setup=preload_itr0)
    same(machine.rf[0][40], F(0.0), 'PE 0 from load stream 0')
    same(machine.rf[1][41], F(4.0), 'PE 1 from load stream 1')
    expect_error(iss2.RULE_CAPTURE, 7, program(0x01), setup=preload_itr0)
    return expect_error(iss2.RULE_CAPTURE, 6, [program(0)[0], instruction(lstep=1, bc=asm2.BC_POS_ZERO, lmask=1,
                                                                        laddr=rf(42)), HALT], setup=preload_itr0)


@test
def test_error_stream_broadcast():
    setup = load_setup(0, 'itr0', 0, rf(40), lmask=0x01, lmode=0, inner=1)
    command = dict(asel=1, bsel=1, bc=asm2.BC_POS_ZERO, csel=asm2.CSEL_ZERO, d=rf(41), wr=1, lstep=1)
    machine, _ = run([setup, instruction(mask=0x02, **command), HALT], setup=preload_itr0)
    same(machine.rf[1][41], copied(F(0.0)), 'PE 1 on its own word')
    expect_error(iss2.RULE_STREAM_BROADCAST, 1, [setup, instruction(mask=0x01, **command), HALT],
                 setup=preload_itr0)
    other = dict(command, bsel=0, b=rf(1), csel=asm2.CSEL_OTHER)
    return expect_error(iss2.RULE_STREAM_BROADCAST, 1, [setup, instruction(mask=0x10, **other), HALT],
                        setup=preload_itr0)


@test
def test_error_stream_lane():
    setup = store_setup(0, 'ctg0', 0, lane=1, b=rf(7), inner=1)

    def fill_b(machine):
        fill(machine, 7, [F(-1.0 - pe) for pe in range(8)])

    machine, _ = run([setup, instruction(mask=0x0F, a=rf(7), b=rf(7), csel=asm2.CSEL_ZERO, sstep=1,
                                         pass_en=0, bsel=0), HALT], setup=fill_b)
    same(machine.sram[CTG0][0], F(-5.0), 'pass of PE 4 beside a command in lane 0')
    misses = []
    for what, fields in (('command sum', dict(ps=1)),
                         ('pass in lane 1', dict(bsel=1, pass_en=2, b=rf(7))),
                         ('B port of PE 4', dict(mask=0x10, a=rf(7), b=rf(7), csel=asm2.CSEL_ZERO)),
                         ('MIN identity under SUM', dict(op=asm2.PE_MIN, bsel=1))):
        misses.append(expect_error(iss2.RULE_STREAM_LANE, 1, [setup, instruction(sstep=1, **fields), HALT],
                                   setup=fill_b))
    two = store_setup(1, 'ctg1', 0, lane=1, b=rf(7), inner=1)
    expect_error(iss2.RULE_STREAM_LANE, 2, [setup, two, instruction(sstep=3), HALT], setup=fill_b)
    return '%d bad hosts fail, and two store streams in one lane' % len(misses)


@test
def test_error_stream_codes():
    setup = load_setup(0, 'itr0', 0, rf(40), lmask=1, lmode=0)
    for bad in (dict(ctl=9), dict(arg=setup['arg'] | 1), dict(target=18 << 5), dict(r0_mem=0),
                dict(r0_mem=7)):
        record = dict(setup)
        record.update(bad)
        expect_error(iss2.RULE_CODE, 0, [record, HALT], setup=preload_itr0)
    store = store_setup(0, 'ctg0', 0, lane=0, b=rf(7))
    for bad in (dict(pass_en=3), dict(pass_en=0), dict(w0_src=6)):
        record = dict(store)
        record.update(bad)
        expect_error(iss2.RULE_CODE, 0, [record, HALT])
    return expect_error(iss2.RULE_CODE, 0, [instruction(ctl='SSET'), HALT])


# ---------------------------------------------------------------- stream review cases

@test
def test_stream_three_stages():
    checked = []
    for down in (False, True):
        for stages in (1, 2, 4, 10):
            runs = [run(build(down, 3), setup=sweep_words, constants=[F(1.5)], stages=stages)
                    for build in (channel_sweep, stream_sweep)]
            (channels, channel_result), (streams, stream_result) = runs
            where = '%s N=%d' % ('backward' if down else 'forward', stages)
            expect(channels.sram == streams.sram, '%s: SRAM differs' % where)
            for pe in range(8):
                for bank in range(3):
                    same(streams.rf[pe][20 + 32 * bank], channels.rf[pe][20 + 32 * bank],
                         '%s: PE %d bank %d' % (where, pe, bank))
            written = [word for memory in (CTG0, CTG1) for word in streams.sram[memory] if word is not None]
            expect(len(written) == 8 * stages, '%s: %d words stored' % (where, len(written)))
            checked.append('%s %d against %d' % (where, stream_result.solve_cycles, channel_result.solve_cycles))
    return 'S = 3, every word equal; ' + ', '.join(checked)


@test
def test_stream_size_counts():
    """A load stream of nx x nu words, at (1, 1, 1) and (8, 4, 10)."""
    setup = load_setup(0, 'itr0', 0, rf(40, outer=1), lmask=0, lmode=1, inner='nx', outer='nu', r0_outer=8)
    steps = [setup, instruction(inner='nx', outer='nu', lstep=1)]

    def words(machine):
        for address in range(32):
            machine.host_write(ITR0, address, F(float(address)))

    for nx, nu in ((1, 1), (8, 4)):
        machine, _ = run(steps + [HALT], setup=words, nx=nx, nu=nu, stages=10 if nx > 1 else 1)
        for outer in range(nu):
            for inner in range(nx):
                same(machine.rf[inner][40 + outer], F(8.0 * outer + inner), '(%d, %d) word (%d, %d)'
                     % (nx, nu, outer, inner))
        expect_error(iss2.RULE_STREAM_COUNT, 1 + nx * nu, steps + [instruction(lstep=1), HALT], setup=words,
                     nx=nx, nu=nu)
    return 'nx x nu words at (1, 1, 1) and (8, 4, 10), and one step more fails at each'


@test
def test_stream_start_clears():
    """A solve that stops with code 4 after one step, then a second solve
    on the same machine without a load or reset."""
    setup = load_setup(0, 'itr0', 0, rf(40, inner=1), lmask=1, lmode=0)
    first = [setup, instruction(lstep=1), instruction(ps=1, pop=asm2.POP_RECIP)] + wait(40) + [HALT]
    machine = iss2.Machine(first)
    preload_itr0(machine)
    result = machine.solve(size(), 0)
    expect(result.code == iss2.ERR_RECIP, 'first solve ends with code %d, not 4' % result.code)
    same(machine.rf[0][40], F(0.0), 'word 0 of the first solve')
    machine.program = [asm2.decode(asm2.encode(record)) for record in (instruction(lstep=1), HALT)]
    try:
        machine.solve(size(), 0)
        raise Miss('the second solve steps the first solve\'s stream')
    except iss2.ProgramError as error:
        expect(error.rule == iss2.RULE_STREAM_SETUP, 'second solve: %s' % error)
    machine.program = [asm2.decode(asm2.encode(record)) for record in (setup, instruction(lstep=1), HALT)]
    machine.rf_write(0, 40, F(-1.0))
    machine.solve(size(), 0)
    same(machine.rf[0][40], F(0.0), 'word 0 of the second solve')
    return 'no setup survives START, and a new setup starts at word 0'


@test
def test_stream_position_width():
    """A load stream of 1 x 16 words ends at outer index 16, one bit more
    than its position field holds."""
    setup = load_setup(0, 'itr0', 0, rf(40, outer=1), lmask=1, lmode=0, inner=1, outer=16, r0_outer=1)
    machine, _ = run([setup, instruction(inner=16, lstep=1), HALT], setup=preload_itr0)
    for outer in range(16):
        same(machine.rf[0][40 + outer], F(float(outer)), 'word %d' % outer)
    position = machine.load_streams[0]['position']
    expect(position == (16, 0), 'position (%d, %d) after the last word' % position)
    expect_error(iss2.RULE_STREAM_COUNT, 17, [setup, instruction(inner=16, lstep=1), instruction(lstep=1), HALT],
                 setup=preload_itr0)
    return 'position (16, 0) after 16 words needs 5 outer bits, and the seventeenth step fails'


def staged_store(streamed, source, pop=asm2.POP_NONE):
    """Two stages in flight, the command on stage i and the pass group on
    stage i - 1, and the command's result stored by write channel 0 or by
    store stream 0."""
    command = dict(mask=1, a=rf(1, stage=asm2.STAGE_OWN), bsel=1, bc=asm2.BC_SCALAR, sx=0, csel=asm2.CSEL_ZERO,
                   ps=1, pop=pop, cr=asm2.RANGE_STAGES, ps_s=1, pr=asm2.RANGE_STAGES)
    target = write('itr1', source, 100, stage=4)
    setups = []
    if streamed:
        setups = [instruction(stream=dict(store=0, inner=1), w0=target)]
        command['sstep'] = 1
    else:
        command['w0'] = target
    return setups + [instruction(ctl='KSET', loop=(0, 2, asm2.START_FIRST), **command), instruction(ctl='KLOOP'),
                     HALT]


@test
def test_stream_store_stage():
    """A store stream with a routing source against the write channel that
    it replaces, with the command and pass groups one stage apart."""
    def setup(machine):
        for bank in range(3):
            machine.rf_write(0, 1 + 32 * bank, F(2.0 + bank))

    misses = []
    for name, source, pop in (('lane 0 sum', asm2.SRC_LANE0, asm2.POP_NONE),
                              ('reciprocal', asm2.SRC_RECIP, asm2.POP_RECIP)):
        channel, _ = run(staged_store(False, source, pop), constants=[ONE], setup=setup, stages=3)
        try:
            streamed, _ = run(staged_store(True, source, pop), constants=[ONE], setup=setup, stages=3)
        except iss2.ProgramError as error:
            misses.append('%s: %s' % (name, error))
            continue
        for k in range(3):
            got, want = streamed.sram[ITR1][100 + 4 * k], channel.sram[ITR1][100 + 4 * k]
            if got != want:
                misses.append('%s of stage %d: %s, write channel %s' % (name, k, show(got), show(want)))
    expect(not misses, '; '.join(misses))
    return 'the stream stores what write channel 0 stores'


@test
def test_stream_write_channel_cycle():
    """Store stream 0 writes through write channel 0 in cycle 17, where the
    element before it writes its eight-input sum through write channel 0,
    and the same meeting of two elements' own write channels."""
    sums = dict(mask=0xFF, a=rf(1), b=rf(2), csel=asm2.CSEL_ZERO, ps=1)
    first = instruction(w0=write('ctg0', asm2.SRC_EIGHT, 30), **sums)
    program = [store_setup(0, 'ctg1', 30, source=asm2.SRC_LANE0, inner=1), first, instruction(sstep=1, **sums),
               HALT]

    def setup(machine):
        fill(machine, 1, A_WORDS)
        fill(machine, 2, B_WORDS)

    try:
        machine, _ = run(program, setup=setup)
    except iss2.ProgramError as error:
        expect(error.rule == iss2.RULE_WRITE_CHANNEL and error.cycle == 17, 'stream: %s' % error)
    else:
        raise Miss('write channel 0 carries two writes in cycle 17 (ctg0 word 30 %s, ctg1 word 30 %s) '
                   'without a program error' % (show(machine.sram[CTG0][30]), show(machine.sram[CTG1][30])))
    run([first, instruction(w1=write('ctg1', asm2.SRC_LANE0, 30), **sums), HALT], setup=setup)
    return expect_error(iss2.RULE_WRITE_CHANNEL, 16, [first, instruction(w0=write('ctg1', asm2.SRC_LANE0, 30),
                                                                         **sums), HALT], setup=setup)


@test
def test_stream_setup_codes():
    """SSET argument bits that belong to a stream that the SSET does not
    fill."""
    load = load_setup(0, 'itr0', 0, rf(40), lmask=1, lmode=0)
    store = store_setup(0, 'ctg0', 0, source=asm2.SRC_LANE0)
    misses = []
    for what, record, bits in (('load stream number without a load', store, 1 << 8),
                               ('store stream number without a store', load, 1 << 6),
                               ('capture offset without a load', store, 5 << 3)):
        record = dict(record, arg=record['arg'] | bits)
        try:
            run([record, HALT], setup=preload_itr0)
            misses.append('%s (argument %03x) accepted' % (what, record['arg']))
        except iss2.ProgramError as error:
            if error.rule != iss2.RULE_CODE:
                misses.append('%s: %s' % (what, error))
    try:
        instruction(stream=dict(store=0, moff=5))
        misses.append('the assembler builds a capture offset without a load')
    except ValueError:
        pass
    expect(not misses, '; '.join(misses))
    return 'each stops with a reserved code, and the assembler refuses the offset'


@test
def test_stream_read_code():
    """Broadcast codes 2 and 4 in a PE that the load stream does not fill,
    in the element that steps the stream through read channel 0 or 2."""
    for n, code in ((0, asm2.BC_READ), (1, asm2.BC_READ + 2)):
        setup = load_setup(n, 'itr0', 5 + n, rf(40), lmask=1, lmode=0, inner=1)
        user = instruction(lstep=1 << n, mask=2, asel=1, bsel=1, bc=code, csel=asm2.CSEL_ZERO, d=rf(41), wr=1)
        machine, _ = run([setup, user, HALT], setup=preload_itr0)
        same(machine.rf[1][41], copied(F(5.0 + n)), 'PE 1 on code %d beside load stream %d' % (code, n))
        same(machine.rf[0][40], F(5.0 + n), 'capture of load stream %d in PE 0' % n)
    return 'codes 2 and 4 give the word of load streams 0 and 1'


@test
def test_stream_kset_rewind():
    """A KSET that opens no loop leaves a store stream's position alone
    between its second and third steps."""
    command = dict(inner=2, mask=1, asel=1, bsel=1, bc=asm2.BC_SCALAR, sx=asm2.SX_N, csel=asm2.CSEL_ZERO, ps=1,
                   sstep=1)
    program = [store_setup(0, 'itr1', 200, source=asm2.SRC_LANE0, inner=4), instruction(**command),
               instruction(ctl='KSET', loop=(0, 1, asm2.START_N)), instruction(**dict(command, sx=asm2.SX_NX)),
               HALT]
    machine, _ = run(program, nx=2, stages=5)
    for word, want in enumerate((F(5.0), F(5.0), F(2.0), F(2.0))):
        same(machine.sram[ITR1][200 + word], want, 'word %d' % word)
    return 'words 0 and 1 hold N, words 2 and 3 nx'


@test
def test_error_stream_rules():
    """A store stream on its element's write channel macro, a stream capture
    and port W on one word, stream accesses outside a macro, both identity
    mismatches and store source 7."""
    store = store_setup(0, 'itr1', 0, source=asm2.SRC_LANE0, inner=1)
    expect_error(iss2.RULE_WRITE_MACRO, 1, [store, instruction(ps=1, sstep=1, w1=write('itr1', asm2.SRC_LANE1, 9)),
                                            HALT])
    load = load_setup(0, 'itr0', 0, rf(40), lmask=1, lmode=0, inner=1)
    writer = instruction(mask=1, asel=1, bsel=1, bc=asm2.BC_POS_ZERO, csel=asm2.CSEL_ZERO, d=rf(40), wr=1)
    expect_error(iss2.RULE_RF_WRITE, 11, [load, writer] + wait(4) + [instruction(lstep=1), HALT], setup=preload_itr0)
    expect_error(iss2.RULE_OUTSIDE, 1, [load_setup(0, 'itr0', 511, rf(40), lmask=1, lmode=0, inner=1),
                                        instruction(lstep=1), HALT], setup=preload_itr0)
    expect_error(iss2.RULE_OUTSIDE, 16, [store_setup(0, 'itr1', 511, source=asm2.SRC_LANE0, inner=1),
                                         instruction(ps=1, sstep=1), HALT])
    passing = store_setup(0, 'ctg0', 0, lane=1, b=rf(7), inner=1)
    for fields in (dict(rmode=asm2.RMODE_MIN), dict(op=asm2.PE_CMIN)):
        expect_error(iss2.RULE_STREAM_LANE, 1, [passing, instruction(sstep=1, bsel=1, **fields), HALT],
                     setup=lambda machine: fill(machine, 7, A_WORDS))
    return expect_error(iss2.RULE_CODE, 0, [dict(passing, w0_src=7), HALT])



@test
def test_error_stream_store_macro():
    """Store stream macro codes 0 and 7, which no other test fires."""
    store = store_setup(0, 'ctg0', 0, source=asm2.SRC_LANE0)
    run([store, instruction(ps=1, sstep=1), HALT])
    for memory in (0, 7):
        text = expect_error(iss2.RULE_CODE, 0, [dict(store, w0_mem=memory), HALT])
    return text

# ---------------------------------------------------------------- runner

def main():
    start = time.time()
    failures = 0
    for function in TESTS:
        name = function.__name__[len('test_'):].replace('_', ' ')
        try:
            detail = function() or ''
            passed = True
        except Miss as miss:
            detail, passed = str(miss), False
        except Exception:
            detail, passed = 'crash: ' + traceback.format_exc().strip().splitlines()[-1], False
        failures += 0 if passed else 1
        print('%-28s %s  %s' % (name, 'pass' if passed else 'FAIL', detail))
    print('%d tests, %d failed, %.1f s' % (len(TESTS), failures, time.time() - start))
    return 1 if failures else 0


if __name__ == '__main__':
    raise SystemExit(main())
