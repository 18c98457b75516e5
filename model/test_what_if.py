#!/usr/bin/env python3
# ============================================================================
# test_what_if.py
# Tests of the simulator what-ifs and their merges
# ============================================================================

import argparse
import sys

import asm2
import iss2
import program2
from asm2 import instruction, rf, write, wait
from test_iss2 import (A_WORDS, F, ITR0, CTG0, CTG1, Miss, copied, eight_sum, expect, expect_error, fill,
                       lane_sum, product, same, size, HALT, broadcast_reader)

SCALE = F(2.0)


def sum_and_pass(tile=2, **fields):
    """A command in every PE that sends its sum, and a pass of PE `tile` in
    lane 0 beside it, each routed on its own."""
    options = dict(mask=0xFF, a=rf(1), bsel=1, bc=asm2.BC_SCALAR, sx=0, csel=asm2.CSEL_ZERO, ps=1,
                   pass_en=0b01, pass_tile=(tile, 0), b=rf(7),
                   w0=write('ctg0', asm2.SRC_LANE0, 10), w1=write('ctg1', asm2.SRC_LANE1, 10),
                   sen=1, ssrc=asm2.SRC_EIGHT, sidx=0, ksrc=asm2.KSRC_LANE0, kmask=0x02, kaddr=rf(20))
    options.update(fields)
    return instruction(**options)


def setup(machine):
    fill(machine, 1, A_WORDS)
    fill(machine, 7, [F(-20.0 - pe) for pe in range(8)])


def check_sums_apart(tile=2):
    """The pass path's lane 0 word against the command's sums. Returns the
    misses."""
    program = [sum_and_pass(tile)] + wait(11) + [broadcast_reader(30, asm2.BC_LANE0), HALT]
    misses = []
    machine = iss2.Machine(program, [SCALE], pass_path=True)
    setup(machine)
    machine.solve(size(), 0)
    results = [product(word, SCALE) for word in A_WORDS]
    lanes = lane_sum(results[:4]), lane_sum(results[4:])
    for got, want, what in ((machine.sram[CTG0][10], F(-22.0), 'write of lane 0, the pass of PE 2'),
                            (machine.rf[1][20], F(-22.0), 'capture of lane 0, the pass'),
                            (machine.sram[CTG1][10], lanes[1], "write of lane 1, the command's sum"),
                            (machine.scalar[0], eight_sum(results), "scalar, the command's eight-input sum"),
                            (machine.rf[0][30], copied(lanes[0]), "broadcast of lane 0, the command's sum")):
        try:
            same(got, want, what)
        except Miss as miss:
            misses.append(str(miss))
    return misses


TESTS = []


def test(function):
    TESTS.append(function)
    return function


@test
def test_sums_apart():
    misses = check_sums_apart()
    expect(not misses, '; '.join(misses))
    return 'pass of PE 2 to ctg0 and PE 1, the command sum of lane 1 to ctg1, its eight-input sum to S0'


@test
def test_off_by_default():
    expect(not iss2.PASS_PATH and iss2.RF_WORDS == 128 and asm2.STRIDE_UNIT == 4, 'a what-if is on')
    expect_error(iss2.RULE_PASS_SUM, 0, [sum_and_pass(), HALT], constants=[SCALE], setup=setup)
    return 'a pass with a command sum is a program error without the pass path'


def expect_rule(rule, program, what):
    machine = iss2.Machine(program, [SCALE], pass_path=True)
    setup(machine)
    try:
        machine.solve(size(), 0)
    except iss2.ProgramError as error:
        expect(error.rule == rule, '%s raised "%s"' % (what, error))
        return
    raise Miss('%s ran' % what)


@test
def test_pass_path_rules():
    expect_rule(iss2.RULE_CODE, [sum_and_pass(ksrc=asm2.KSRC_OWN_LANE, kmask=0x01), HALT],
                'an own-lane capture beside a pass')
    expect_rule(iss2.RULE_PASS, [sum_and_pass(bsel=0, b=rf(1)), HALT],
                'a pass beside a command that reads B from the register file')
    return 'own-lane capture and a command that reads its B port still fail'


@test
def test_pass_stage():
    """In a loop with the pass one stage behind the command, the pass's
    write takes the pass stage and the eight-input sum's the command's."""
    body = instruction(ctl='KSET', loop=(0, 2, asm2.START_FIRST), mask=0xFF, a=rf(1), bsel=1, bc=asm2.BC_SCALAR,
                       sx=0, csel=asm2.CSEL_ZERO, ps=1, cs=0, cr=asm2.RANGE_STAGES, ps_s=1,
                       pr=asm2.RANGE_STAGES, pass_en=0b01, pass_tile=(2, 0), b=rf(7),
                       w0=write('itr0', asm2.SRC_LANE0, 200, stage=1),
                       w1=write('ctg1', asm2.SRC_EIGHT, 100, stage=1))
    machine = iss2.Machine([body, instruction(ctl='KLOOP'), HALT], [SCALE], pass_path=True)
    setup(machine)
    machine.solve(size(stages=3), 0)
    eight = eight_sum([product(word, SCALE) for word in A_WORDS])
    for k in range(4):
        same(machine.sram[ITR0][200 + k], F(-22.0) if k < 3 else None, 'pass write of stage %d' % k)
        same(machine.sram[CTG1][100 + k], eight if k < 3 else None, 'command write of stage %d' % k)
    trace = [(entry['command'], entry['pass']) for entry in machine.trace if entry['pc'] == 0]
    expect(trace[0][1] is None and trace[-1][0] is None, 'groups act at %s' % trace)
    return 'N = 3, S = 2: pass writes and command writes each at their own stage'


@test
def test_words():
    """160 words with banks of 64 in units of 8: bank 1 of stage 1 lies at
    word 96 + a."""
    saved = asm2.STRIDE_UNIT
    asm2.STRIDE_UNIT = 8
    try:
        program = [instruction(ctl='KSET', loop=(0, 2, asm2.START_FIRST, 2, 64), mask=1, asel=1, bsel=1,
                               bc=asm2.BC_SCALAR, sx=0, csel=asm2.CSEL_ZERO, cr=asm2.RANGE_STAGES,
                               d=rf(32 + 30, stage=asm2.STAGE_OWN), wr=1),
                   instruction(ctl='KLOOP'), HALT]
    finally:
        asm2.STRIDE_UNIT = saved
    encoded = [asm2.encode(record) for record in program]
    machine = iss2.Machine(encoded, [SCALE], rf_words=160, stride_unit=8)
    machine.solve(size(stages=2), 0)
    same(machine.rf[0][62], SCALE, 'stage 0 at word 62')
    same(machine.rf[0][126], SCALE, 'stage 1 at word 126')
    expect(len(machine.rf[0]) == 160, '%d words a PE' % len(machine.rf[0]))
    return 'stage 0 at word 62, stage 1 at word 126 of 160'


@test
def test_merge():
    host = instruction(mask=0xFF, a=rf(1), bsel=1, bc=asm2.BC_SCALAR, sx=0, csel=asm2.CSEL_ZERO, ps=1,
                       ksrc=asm2.KSRC_EIGHT, kmask=0xFF, kaddr=rf(20))
    store = instruction(bsel=1, pass_en=0b01, pass_tile=(2, 0), b=rf(7), w0=write('ctg0', asm2.SRC_LANE0, 10))
    spread = instruction(bsel=1, pass_en=0b01, pass_tile=(2, 0), b=rf(7), ksrc=asm2.KSRC_LANE0, kmask=0xFF,
                         kaddr=rf(21))
    saved = program2.PASS_PATH
    try:
        program2.PASS_PATH = False
        expect(program2.merge(host, store) is None, 'a store rode on a sum without the pass path')
        program2.PASS_PATH = True
        merged = program2.merge(host, store)
        expect(merged is not None, 'the store did not ride on the sum')
        expect(merged['ksrc'] == asm2.KSRC_EIGHT and merged['w0_src'] == asm2.SRC_LANE0 and merged['ps'],
               'the merge lost a field')
        expect(program2.merge(host, spread) is None, 'two captures shared the capture fields')
        expect(program2.merge(dict(host, bsel=0, b_base=1), store) is None, 'a pass took a busy B port')
    finally:
        program2.PASS_PATH = saved
    return 'a store rides on an eight-input sum; a second capture and a busy B port are refused'


def main(argv=None):
    parser = argparse.ArgumentParser(description='tests of the what-ifs of the simulator')
    parser.add_argument('--self-test', action='store_true',
                        help='a pass of the wrong PE must be caught by the sums-apart check')
    args = parser.parse_args(argv)
    if args.self_test:
        misses = check_sums_apart(tile=1)
        print('self-test: pass of PE 1 %s, %d misses: %s'
              % ('caught' if misses else 'passed', len(misses), '; '.join(misses[:2]) or 'none'))
        return 0 if misses else 1
    failures = 0
    for function in TESTS:
        name = function.__name__[len('test_'):].replace('_', ' ')
        try:
            detail, passed = function() or '', True
        except Miss as miss:
            detail, passed = str(miss), False
        except Exception as error:
            detail, passed = 'crash: %r' % error, False
        failures += 0 if passed else 1
        print('%-20s %s  %s' % (name, 'pass' if passed else 'FAIL', detail))
    print('%d tests, %d failed' % (len(TESTS), failures))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
