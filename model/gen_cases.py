#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Writes the sequencer ROM and the testbench cases
# ============================================================================

import argparse
import glob
import os
import sys

# pin numpy to one thread on the shared machine
for variable in ('OPENBLAS_NUM_THREADS', 'OMP_NUM_THREADS', 'MKL_NUM_THREADS'):
    os.environ.setdefault(variable, '1')

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import asm  # noqa: E402
import iss  # noqa: E402

ROOT = os.path.dirname(HERE)
CASES = os.path.join(ROOT, 'tests', 'cases')
ROM = os.path.join(ROOT, 'rtl', 'ipm_seq_rom.sv')
GENERATOR = 'model/gen_cases.py'
TOL_DEFAULT = 0x3727C5AC
TOL_LOOSE = 0x3F000000      # 0.5


def size_word(nx, nu, stages, limit):
    return nx | (nu << 8) | (stages << 16) | (limit << 24)


def write_case(name, size, tol, beats, solution, result, compare):
    config = [size, tol, len(beats), len(solution), result.status(),
              result.solve_cycles, result.iter_cycles, 1 if compare else 0]
    with open(os.path.join(CASES, name + '.cfg.hex'), 'w') as handle:
        handle.write(''.join('%08x\n' % word for word in config))
    with open(os.path.join(CASES, name + '.ld.hex'), 'w') as handle:
        handle.write(''.join('%016x\n' % beat for beat in beats))
    with open(os.path.join(CASES, name + '.sol.hex'), 'w') as handle:
        handle.write(''.join('%016x\n' % beat for beat in solution))


def run(machine, size, tol, beats):
    machine.load_beats(beats)
    result = machine.solve(size, tol)
    nx, nu, stages = size & 0xF, (size >> 8) & 7, (size >> 16) & 0xF
    return result, machine.solution_beats(nx, nu, stages, result)


# ---------------------------------------------------------------- full-size loads

# The full-size loads carry distinct words wherever the load format
# allows, so that a word written to the wrong address changes the result:
# the upper triangles of Q, Q(N) and R are raised by 2^-16 of their value,
# and the start point and the start duals differ from slot to slot.
def distinct(data, seed):
    import numpy as np
    import qp_ref
    rng = np.random.default_rng(seed)
    data = dict(data)
    for key in ('Q', 'QN', 'R'):
        matrix = data[key].copy()
        upper = np.triu_indices(len(matrix), 1)
        matrix[upper] *= 1.0 + 2.0 ** -16
        data[key] = matrix
    low = np.concatenate([data['xmin'], data['umin']])
    high = np.concatenate([data['xmax'], data['umax']])
    nx, nu, stages = data['nx'], data['nu'], data['N']
    start = 0.5 * (low + high) + 0.25 * (high - low) * rng.uniform(-1.0, 1.0, (stages + 1, nx + nu))
    data['x_start'] = [None] + [start[k, :nx] for k in range(1, stages + 1)]
    data['u_start'] = [start[k, nx:] for k in range(stages)]
    data['duals'] = rng.uniform(0.5, 2.0, (stages, 24))
    return qp_ref.rounded(data)


# ---------------------------------------------------------------- bring-up set

def bringup_cases():
    import bringup
    program = bringup.build()
    words, constants = program.rom_words()
    asm.write_rom(program, ROM, GENERATOR + ' --bringup')

    index = []
    for name, (nx, nu, stages), seed in (('bringup_full', (8, 4, 10), 1),
                                         ('bringup_small', (3, 2, 4), 2),
                                         ('bringup_tiny', (1, 1, 1), 3)):
        a, x0 = bringup.problem(seed, nx, nu, stages)
        beats = bringup.load_beats(a, x0)
        size = size_word(nx, nu, stages, 2)
        machine = iss.Machine(words, constants, regions=bringup.REGIONS)
        result, solution = run(machine, size, TOL_DEFAULT, beats)
        write_case(name, size, TOL_DEFAULT, beats, solution, result, True)
        index.append((name, 'reset', result))
    return index


# ---------------------------------------------------------------- solver set

def solver_plan():
    import numpy as np
    import qp_ref

    def problem(seed, nx, nu, stages, **changes):
        data = qp_ref.well_posed_problem(seed, nx, nu, stages)
        for key, value in changes.items():
            data[key] = value
        return data

    pivot_error = problem(41, 4, 2, 3)
    pivot_error['R'] = -5.0 * np.eye(2)
    tile_error = problem(42, 3, 2, 2)
    tile_error['A'][1] = tile_error['A'][1].copy()
    tile_error['A'][1][1, 2] = np.inf

    # Loose bounds on states 4 and 5 overflow the lane 1 reduction of the
    # first iteration (a sum in [2^128, 2^129)), and a bound of 2^123 on
    # state 4 alone leaves a sum in [2^124, 2^125) there.
    def loose_bounds(seed, rows, bound):
        data = problem(seed, 8, 1, 1)
        data['xmin'] = data['xmin'].copy()
        data['xmax'] = data['xmax'].copy()
        for row in rows:
            data['xmin'][row] = -bound
            data['xmax'][row] = bound
        return data

    reduction_overflow = loose_bounds(71, (4, 5), 2.0 ** 126)
    reduction_large = loose_bounds(71, (4,), 2.0 ** 123)

    # State 7 is decoupled from the others and starts at 2^-100, so PE 7
    # computes products and sums far below 2^-80.
    tiny_state = problem(61, 8, 1, 1)
    for key in ('A', 'B'):
        tiny_state[key] = [matrix.copy() for matrix in tiny_state[key]]
    for a, b in zip(tiny_state['A'], tiny_state['B']):
        a[7, :] = 0.0
        a[:, 7] = 0.0
        a[7, 7] = 1.0
        b[7, :] = 0.0
    for key in ('Q', 'QN'):
        tiny_state[key] = tiny_state[key].copy()
        tiny_state[key][7, :] = 0.0
        tiny_state[key][:, 7] = 0.0
        tiny_state[key][7, 7] = 1.0
    tiny_state['c'] = [vector.copy() for vector in tiny_state['c']]
    tiny_state['q'] = [None] + [vector.copy() for vector in tiny_state['q'][1:]]
    for vector in tiny_state['c'] + tiny_state['q'][1:]:
        vector[7] = 0.0
    for key, value in (('x0', 2.0 ** -100), ('xmin', -1.0), ('xmax', 1.0)):
        tiny_state[key] = tiny_state[key].copy()
        tiny_state[key][7] = value

    # Rows 0, 1, 4 and 5 of c'(0) = A(0) x(0) + c(0) hit FMA corner cases in
    # the prologue: an addend of 2^-110 against a product near 0.44, so the
    # alignment shift exceeds 127 places; an A(0) word with the smallest
    # normal exponent times x(0) = 2^100; a sum that cancels 19 bits; and a
    # product minus its own rounded value, which leaves a sum of 8 in the
    # lowest bits of the window. Rows 1, 4 and 5 take no input and have a box
    # centred on zero, so the small values reach x(1) and the solution
    # unchanged.
    fma_corners = problem(81, 6, 1, 1)
    a, b, c = (fma_corners[key][0].copy() for key in ('A', 'B', 'c'))
    x0, xmin, xmax = (fma_corners[key].copy() for key in ('x0', 'xmin', 'xmax'))
    a[:, 1] = 0.0
    for row in (1, 4, 5):
        a[row, :] = 0.0
        b[row, :] = 0.0
        xmin[row], xmax[row] = -1.0, 1.0
    x0[0], x0[1] = 1.0 + 2.0 ** -21, 2.0 ** 100
    c[0] = 2.0 ** -110
    a[1, 1] = 1.5 * 2.0 ** -126
    a[4, 0], c[4] = 1.0, -(1.0 - 2.0 ** -19)
    a[5, 0], c[5] = 1.0 + 2.0 ** -23, -(1.0 + 5 * 2.0 ** -23)
    fma_corners.update(A=[a], B=[b], c=[c], x0=x0, xmin=xmin, xmax=xmax)

    # name, before, problem, iteration limit, TOL, compare values. The
    # converging cases that run at full size or after another case use the
    # loose TOL, under which they converge in two or three iterations.
    plan = [
        ('full_a', 'reset', distinct(problem(11, 8, 4, 10), 11), 30, TOL_LOOSE, True),
        ('full_b', 'none', distinct(problem(12, 8, 4, 10), 12), 2, TOL_DEFAULT, True),
        ('full_c', 'none', distinct(problem(13, 8, 4, 10), 13), 2, TOL_DEFAULT, True),
        ('size_1_1_1', 'reset', problem(21, 1, 1, 1), 30, TOL_DEFAULT, True),
        ('size_1_4_1', 'reset', problem(22, 1, 4, 1), 30, TOL_DEFAULT, True),
        ('size_8_1_10', 'reset', problem(23, 8, 1, 10), 2, TOL_DEFAULT, True),
        ('size_5_3_7', 'reset', problem(24, 5, 3, 7), 2, TOL_DEFAULT, True),
        ('pair_full', 'reset', problem(31, 8, 4, 10), 1, TOL_DEFAULT, True),
        ('pair_small', 'none', problem(32, 5, 3, 4), 30, TOL_LOOSE, True),
        ('error_pivot', 'reset', pivot_error, 30, TOL_DEFAULT, False),
        ('error_tile', 'reset', tile_error, 30, TOL_DEFAULT, False),
        ('after_error', 'none', problem(43, 2, 1, 2), 30, TOL_LOOSE, True),
        ('iteration_limit', 'reset', problem(51, 3, 2, 3), 2, TOL_DEFAULT, True),
        ('restart_unloaded', 'again', None, 2, TOL_DEFAULT, False),
        ('reduction_overflow', 'reset', reduction_overflow, 2, TOL_DEFAULT, False),
        ('reduction_large', 'reset', reduction_large, 2, TOL_DEFAULT, True),
        ('tiny_state', 'reset', tiny_state, 2, TOL_DEFAULT, True),
        ('fma_corners', 'reset', fma_corners, 2, TOL_DEFAULT, True),
        ('short_solve', 'reset', problem(81, 1, 1, 1), 1, TOL_DEFAULT, True),
        # a solution on its bounds, in units of 2^30
        ('scaled_box', 'reset', qp_ref.box_problem(2.0 ** -30), 30, TOL_DEFAULT, True),
    ]
    return plan


def solver_cases(program_, plan):
    import image
    from layout import REGIONS

    words, constants = program_.rom_words()
    asm.write_rom(program_, ROM, GENERATOR)

    def fresh():
        return iss.Machine(words, constants, regions=REGIONS)

    # A case marked "again" sends no load and starts the previous case's size
    # once more, on the words that the previous solve left behind. The
    # interface specification leaves the values open, so only the status,
    # the cycle counts and the beat count are compared.
    index = []
    machine = None
    for name, before, data, limit, tol, compare in plan:
        if before == 'again':
            beats = []
        else:
            beats = image.beats(data)
            size = size_word(data['nx'], data['nu'], data['N'], limit)
        if before == 'reset' or machine is None:
            machine = fresh()
        result, solution = run(machine, size, tol, beats)
        if before == 'none':
            clean_result, clean_solution = run(fresh(), size, tol, beats)
            assert clean_solution == solution, '%s differs from the same problem on a clean machine' % name
            assert (clean_result.status(), clean_result.solve_cycles) == (result.status(), result.solve_cycles)
        write_case(name, size, tol, beats, solution, result, compare)
        index.append((name, before, result))
    return index


# ---------------------------------------------------------------- reset points

# The testbench's reset_clk run asserts rst_n a fixed number of clk cycles
# after START in two cases, each inside the phase named here.
RESET_POINTS = [('reduction_overflow', 100, 'prologue'),
                ('short_solve',        900, 'factor sweep')]

# The bench's wait starts 51 ns after the pclk edge that takes the START
# write, between the 4th and 5th clk edges after it (5th and 6th when the
# first comes within 3 ns), and rst_n falls just after the wait's
# (delay + 1)th edge. START reaches the sequencer after the 4th edge and
# address 0 executes after the 6th, so the reset lands in model cycle
# delay - 1, or delay in 3 of the 12 clock phases.
RESET_OFFSET = -1

# Every cycle within 4 of that one is checked as well. The clock phase
# moves the point by one cycle, and the other 3 allow for a longer or
# shorter START path.
RESET_MARGIN = 4

# program steps and the label at the first address of each
STEPS = [('prologue',                 'prologue'),
         ('update pass',              'iteration'),
         ('factor sweep',             'factor'),
         ('predictor forward sweep',  'predictor sweep'),
         ('centring',                 'centring'),
         ('corrector backward sweep', 'corrector backward'),
         ('corrector forward sweep',  'corrector sweep'),
         ('convergence check',        'check'),
         ('costate pass',             'costate pass')]


def step_bounds(program_):
    labels = program_.labels
    missing = [label for _, label in STEPS if label not in labels]
    if missing:
        sys.exit('gen_cases.py: the program has no label %s' % ', '.join(repr(label) for label in missing))
    starts = [labels[label] for _, label in STEPS]
    if starts[0] != 0 or starts != sorted(starts):
        sys.exit('gen_cases.py: the step labels are out of order (addresses %s)' % starts)
    for label, opcode in (('iteration', asm.OP_ITSTART), ('factor', asm.OP_KSET)):
        if program_.code[labels[label]]['opcode'] != opcode:
            sys.exit('gen_cases.py: label %r is not at a %s' % (label, asm.OPCODE_NAMES[opcode]))
    ends = starts[1:] + [len(program_.code)]
    return {name: (start, end) for (name, _), start, end in zip(STEPS, starts, ends)}


# A cycle inside a WAIT or among a vector instruction's elements counts for
# that instruction's address.
def address_trace(trace, cycles):
    addresses = []
    for (fetch, address, _), (following, _, _) in zip(trace, trace[1:] + [(cycles, None, None)]):
        addresses += [address] * (following - fetch)
    return addresses


def check_reset_points(program_, plan, points):
    import image
    from layout import REGIONS

    bounds = step_bounds(program_)
    words, constants = program_.rom_words()
    cases = {entry[0]: entry for entry in plan if entry[2] is not None}
    for name, cycle, phase in points:
        if name not in cases:
            sys.exit('gen_cases.py: no case %r with a load' % name)
        if phase not in bounds:
            sys.exit('gen_cases.py: no phase %r' % phase)
        _, _, data, limit, tol, _ = cases[name]
        machine = iss.Machine(words, constants, regions=REGIONS)
        machine.trace = []
        result, _ = run(machine, size_word(data['nx'], data['nu'], data['N'], limit), tol, image.beats(data))
        addresses = address_trace(machine.trace, result.solve_cycles)

        low, high = bounds[phase]
        centre = cycle + RESET_OFFSET
        window = range(centre - RESET_MARGIN, centre + RESET_MARGIN + 1)
        for at in window:
            if not 0 <= at < len(addresses):
                found = 'outside the solve of %d cycles' % len(addresses)
            elif not low <= addresses[at] < high:
                found = 'at address %d in the %s' % (addresses[at], next(
                    step for step, (start, end) in bounds.items() if start <= addresses[at] < end))
            else:
                continue
            sys.exit('gen_cases.py: %s reset at clk cycle %d: model cycle %d is %s, not in the %s'
                     % (name, cycle, at, found, phase))
        print('%s reset at clk cycle %d: model cycles %d to %d at addresses %d to %d, in the %s (%d to %d)'
              % (name, cycle, window[0], window[-1], min(addresses[at] for at in window),
                 max(addresses[at] for at in window), phase, low, high - 1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--bringup', action='store_true', help='write the bring-up program and cases')
    parser.add_argument('--check-reset-points', action='store_true',
                        help='check the testbench reset points against the program and write nothing')
    parser.add_argument('--reset-point', nargs=3, action='append', metavar=('CASE', 'CYCLE', 'PHASE'),
                        help='with --check-reset-points, check this point instead')
    args = parser.parse_args()
    if args.bringup and args.check_reset_points:
        parser.error('the bring-up set has no reset points')
    if args.reset_point and not args.check_reset_points:
        parser.error('--reset-point needs --check-reset-points')

    # The reset points are checked before any file is removed or written.
    if not args.bringup:
        import program
        program_ = program.build()
        plan = solver_plan()
        points = RESET_POINTS
        if args.reset_point:
            points = [(name, int(cycle), phase) for name, cycle, phase in args.reset_point]
        check_reset_points(program_, plan, points)
        if args.check_reset_points:
            return

    os.makedirs(CASES, exist_ok=True)
    for stale in glob.glob(os.path.join(CASES, '*.hex')) + glob.glob(os.path.join(CASES, 'index.txt')):
        os.remove(stale)

    index = bringup_cases() if args.bringup else solver_cases(program_, plan)

    with open(os.path.join(CASES, 'index.txt'), 'w') as handle:
        handle.write('# case  before  status  solve_cycles  iter_cycles  (generated by %s)\n' % GENERATOR)
        for name, before, result in index:
            handle.write('%-24s %-8s %08x %8d %6d\n' % (name, before, result.status(),
                                                         result.solve_cycles, result.iter_cycles))
    if not args.bringup:
        from layout import words_used
        print('words used: ' + ', '.join('%s %d' % item for item in words_used().items()))
    for name, before, result in index:
        print('%-24s %-8s status %08x  solve %7d  iteration %6d  %s'
              % (name, before, result.status(), result.solve_cycles, result.iter_cycles,
                 result.stop_reason))


if __name__ == '__main__':
    main()
