#!/usr/bin/env python3
# ============================================================================
# test_program2_vectors.py
# Vector phases of the correction solve against the FP32 model
# ============================================================================

import argparse
import os
import sys
import time

for variable in ('OPENBLAS_NUM_THREADS', 'OMP_NUM_THREADS', 'MKL_NUM_THREADS'):
    os.environ.setdefault(variable, '1')

import asm2  # noqa: E402
import formulation_values as model  # noqa: E402
import fp32  # noqa: E402
import iss2  # noqa: E402
import program2  # noqa: E402
import program2_vectors as vectors  # noqa: E402
from test_program2 import iterate_state, element_word, slot_word, load, same, break_instruction  # noqa: E402

DYN0, DYN1, CTG0, CTG1, ITR0, ITR1 = range(6)
ZERO = fp32.POS_ZERO
ZEROS = (fp32.POS_ZERO, fp32.NEG_ZERO)


def slot_offset(kind, k, index):
    """Offset of an element's a and v in their regions, memory map section 5.6."""
    return 12 * (k - 1) + index if kind == 'x' else 12 * k + 8 + index


def factored(size, seed, iteration):
    """The model after factor sweep `iteration`, where the predictor begins."""
    _, solver = iterate_state(size, seed, iteration)
    solver.factor_sweep()
    return solver


# ---------------------------------------------------------------- load words

def load_phase(machine, solver, phase):
    """The words that the phase reads, from the model's state at its start."""
    load(machine, solver)
    stages, nx, nu = solver.stages, solver.nx, solver.nu
    for element in solver.elements:
        for side in range(2):
            machine.host_write(ITR1, 240 + slot_word(*element, side), solver.recip[(element, side)])
    for address in range(240):
        machine.host_write(CTG0, address, ZERO)
        machine.host_write(CTG1, address, ZERO)
    for address in range(240, 320):
        machine.host_write(CTG1, address, ZERO)
    for k in range(stages):
        stored = solver.stored[k]
        for j in range(nu):
            machine.host_write(CTG1, 4 * k + j, stored['kff'][j])
            if 'kff_corr' in stored:
                machine.host_write(CTG1, 200 + 4 * k + j, stored['kff_corr'][j])
            for unit in range(nu):
                machine.host_write(CTG1, 40 + 16 * k + 4 * unit + j, stored['Hinv'][unit][j])
            for row in range(nx if k > 0 else 0):
                memory, address = (CTG0, 24 * k + 4 * row + j) if row < 6 else \
                    (CTG1, 240 + 8 * k + 4 * (row - 6) + j)
                machine.host_write(memory, address, stored['K'][row][j])
    if phase != 'predictor':
        for address in range(120):
            machine.host_write(CTG0, 240 + address, ZERO)
            machine.host_write(ITR0, 328 + address, ZERO)
        for element in solver.elements:
            machine.host_write(CTG0, 240 + slot_offset(*element), solver.a[element])
            machine.host_write(ITR0, 328 + slot_offset(*element), solver.v[element])
    machine.scalar[0] = solver.mu
    if phase != 'predictor':
        machine.scalar[2] = solver.sigma_mu


def run(code, solver, phase):
    records = code.records + [asm2.instruction(ctl='HALT')]
    machine = iss2.Machine(records, vectors.CONSTANTS)
    load_phase(machine, solver, phase)
    before = [list(words) for words in machine.sram] + [list(machine.scalar)]
    size_word = solver.nx | (solver.nu << 8) | (solver.stages << 16) | (5 << 24)
    return machine, machine.solve(size_word, 0x3727C5AC), before


# ---------------------------------------------------------------- checks

def region(stages, *parts):
    """Words of slots 0 to N - 1 at full size: (memory, base, stride, count)."""
    return {(memory, base + stride * k + index) for memory, base, stride, count in parts
            for k in range(stages) for index in range(count)}


def compare(machine, before, expected, written, misses):
    """Every expected word, and every other word that the phase changed,
    which must be a zero in the region that it writes, of an element beyond
    the problem's size."""
    for (memory, address), (want, what) in expected.items():
        same(machine.sram[memory][address], want, what, misses)
    beyond = 0
    for memory in range(6):
        for address, word in enumerate(machine.sram[memory]):
            if (memory, address) in expected or word == before[memory][address]:
                continue
            if word in ZEROS and (memory, address) in written:
                beyond += 1
            else:
                misses.append('%s word %d: changed to %08x, not written by the model'
                              % ('dyn0 dyn1 ctg0 ctg1 itr0 itr1'.split()[memory], address, word))
    return beyond


def forward(solver, corrector):
    """The model's forward sweep, with the least ratio term and the sum of ds
    dlambda_aff of each PE's elements, where the program keeps them in words
    LEAST and SUM."""
    terms, sums = {}, {}
    ratio_terms = solver.ratio_terms

    def recording(element, new, corrector, sigma_mu, parts):
        out = ratio_terms(element, new, corrector, sigma_mu, parts)
        terms.setdefault(solver.pe(element), []).extend(out)
        sums.update(parts)
        return out

    solver.ratio_terms = recording
    try:
        total = solver.forward(corrector, solver.sigma_mu if corrector else None)
    finally:
        del solver.ratio_terms
    floor = model.word(-model.ETA) if corrector else model.MINUS_ONE
    words = {}
    for pe in range(8):
        words[(pe, vectors.LEAST)] = (fp32.least(terms.get(pe, []) + [floor])[0], 'least ratio term of PE %d' % pe)
        if not corrector:
            words[(pe, vectors.SUM)] = (sums.get(pe, fp32.NEG_ZERO), 'sum of ds dlambda_aff of PE %d' % pe)
    return total, words


def predictor_words(solver):
    """The model's predictor and centring: its words, the region that its
    stores write, and its scalar and register-file results."""
    total, words = forward(solver, False)
    solver.sigma_mu = solver.centring(total)
    expected = {}
    for element in solver.elements:
        name = '%s(%d)_%d' % element
        expected[(ITR0, 120 + element_word(*element))] = (solver.newton[element], 'affine point of ' + name)
        expected[(CTG0, 240 + slot_offset(*element))] = (solver.a[element], 'a of ' + name)
        expected[(ITR0, 328 + slot_offset(*element))] = (solver.v[element], 'v of ' + name)
    written = region(solver.stages, (ITR0, 128, 12, 12), (CTG0, 240, 12, 12), (ITR0, 328, 12, 12))
    scalars = {2: (solver.sigma_mu, 'sigma mu in S2')}
    words.update({(0, vectors.C_ALPHA): (solver.alpha_next, 'alpha_aff'),
                  (0, vectors.C_TOTAL): (total, 'sum of ds dlambda_aff'),
                  (0, vectors.C_MU_AFF): (solver.mu_aff, 'mu_aff')})
    return expected, written, scalars, words


def backward_words(solver):
    solver.corrector_backward(solver.sigma_mu)
    expected = {}
    for k in range(solver.stages):
        for j in range(solver.nu):
            expected[(CTG1, 200 + 4 * k + j)] = (solver.stored[k]['kff_corr'][j], "kff'(%d)(%d)" % (k, j))
    return expected, region(solver.stages, (CTG1, 200, 4, 4)), {}, {}


def corrector_words(solver):
    _, words = forward(solver, True)
    expected = {}
    for element in solver.elements:
        name = '%s(%d)_%d' % element
        expected[(ITR0, 120 + element_word(*element))] = (solver.newton[element], 'corrected point of ' + name)
        for side in range(2):
            expected[(ITR1, 240 + slot_word(*element, side))] = (solver.step[(element, side)],
                                                                  'dual step %d of %s' % (side, name))
    written = region(solver.stages, (ITR0, 128, 12, 12), (ITR1, 240, 24, 24))
    return expected, written, {1: (solver.alpha_next, 'alpha in S1')}, words


def check_results(machine, scalars, words, misses):
    for index, (want, what) in scalars.items():
        same(machine.scalar[index], want, what, misses)
    for (pe, address), (want, what) in words.items():
        same(machine.rf[pe][address], want, what, misses)
    return len(scalars) + len(words)


PHASES = [('predictor', vectors.predictor, predictor_words),
          ('backward', vectors.corrector_backward, backward_words),
          ('corrector', vectors.corrector_forward, corrector_words)]

# size, seed of the problem, factor sweep after which the phases run
SIZES = [((8, 4, 10), 10, 2), ((5, 3, 7), 5, 3), ((1, 1, 1), 1, 2), ((3, 2, 3), 3, 2)]
# Problems where the least ratio term of some PE is ds n of a lower or an
# upper slack, of a state or an input, in the predictor and in the corrector
# (the term of a step that crosses the bound), which the problems above
# never give.
PRIMAL_LIMITED = [((5, 3, 7), 17, 2), ((5, 3, 7), 17, 3), ((8, 4, 10), 27, 2)]


def loop_body(code):
    """Instructions and cycles a stage of the last loop, from its KSET to its KLOOP."""
    end = max(index for index, record in enumerate(code.records) if record['ctl'] == asm2.CTL_KLOOP)
    start = max(index for index, record in enumerate(code.records[:end + 1])
                if record['ctl'] == asm2.CTL_KSET and (record['arg'] >> 5) & 3 == asm2.START_FIRST)
    return end - start + 1, code.last(end) - code.starts[start] + 1


def outcome(name, code, run_and_check):
    """A row of the report: the phase, its misses and the detail line."""
    misses = []
    waits = code.notes.count('wait')
    try:
        result, count, beyond = run_and_check(misses)
        detail = '%d instructions (%d waits), %d cycles' % (len(code.records), waits, result.solve_cycles)
        if name != 'iteration':
            detail += ' (a stage: %d instructions, %d cycles)' % loop_body(code)
        detail += ', %d words checked, %d wrong' % (count, len(misses))
        if beyond is not None:
            detail += ', %d zeros beyond the size' % beyond
        if misses:
            detail += ': ' + '; '.join(misses[:4])
    except iss2.ProgramError as error:
        misses, detail = ['program error'], 'program error: %s' % error
    return name, misses, detail


def check_size(size, seed, iteration, broken=None):
    """Every phase of one problem, each from the model's state at its start."""
    solver = factored(size, seed, iteration)
    rows = []
    for name, build, model_words in PHASES:
        code = program2.Code()
        build(code)
        if broken and broken[0] == name:
            # the step may share its instruction with riders and stream steps
            note = next(note for note in code.notes if broken[1] in note.split('; '))
            break_instruction(code, note, *broken[2:])

        def run_and_check(misses):
            machine, result, before = run(code, solver, name)
            expected, written, scalars, words = model_words(solver)
            beyond = compare(machine, before, expected, written, misses)
            for index, word in enumerate(before[-1]):
                if index not in scalars and machine.scalar[index] != word:
                    misses.append('S%d: changed, not written by the model' % index)
            return result, len(expected) + check_results(machine, scalars, words, misses), beyond

        rows.append(outcome(name, code, run_and_check))
        if rows[-1][1]:
            break
    return rows


def check_iteration(size, seed, iteration):
    """The factor sweep and the three phases as one program, from the
    model's state before factor sweep `iteration`."""
    _, solver = iterate_state(size, seed, iteration)
    code = program2.Code()
    last = program2.factor_sweep(code)
    for _, build, _ in PHASES:
        last = build(code, [(last, vectors.PHASE_CHANGE)])

    def run_and_check(misses):
        machine = iss2.Machine(code.records + [asm2.instruction(ctl='HALT')], vectors.CONSTANTS)
        load(machine, solver)
        size_word = solver.nx | (solver.nu << 8) | (solver.stages << 16) | (5 << 24)
        result = machine.solve(size_word, 0x3727C5AC)
        solver.factor_sweep()
        # the corrector writes the corrected point over the affine point
        final, scalars = {}, {0: (solver.mu, 'mu in S0')}
        for _, _, model_words in PHASES:
            expected, _, results, _ = model_words(solver)
            final.update(expected)
            scalars.update(results)
        for (memory, address), (want, what) in final.items():
            same(machine.sram[memory][address], want, what, misses)
        return result, len(final) + check_results(machine, scalars, {}, misses), None

    return outcome('iteration', code, run_and_check)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--self-test', action='store_true',
                        help='v formed from n_l alone must be caught')
    args = parser.parse_args(argv)
    start = time.time()
    if args.self_test:
        rows = check_size((8, 4, 10), 10, 2, ('predictor', 'v', 'c_base', vectors.side_word(0, vectors.N)))
        misses = rows[0][1]
        print('self-test: v formed with n_l in place of n_u %s, %d words wrong'
              % ('caught' if misses else 'passed', len(misses)))
        return 0 if misses else 1
    failures = 0
    for size, seed, iteration in SIZES + PRIMAL_LIMITED:
        for name, misses, detail in check_size(size, seed, iteration) + [check_iteration(size, seed, iteration)]:
            failures += 1 if misses else 0
            case = '%d,%d,%d seed %d sweep %d' % (size + (seed, iteration))
            print('%-10s %-25s %s  %s' % (name, case, 'FAIL' if misses else 'pass', detail))
    print('%d failed, %.1f s' % (failures, time.time() - start))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
