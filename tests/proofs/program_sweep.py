#!/usr/bin/env python3
# ============================================================================
# program_sweep.py
# Every problem size through the strict instruction-set simulator
# ============================================================================

# Each size is solved on a problem that the reference model solves, from
# START on a machine whose register files and SRAM words are undefined until
# written, twice: to the iteration limit of two and to convergence at a TOL
# of 0.5. The simulator stops on any read of an undefined register-file
# word, a read with a write still in flight, and a port of a memory used
# twice in one cycle, which includes read channel B meeting a write on
# port 0. A solve that stops with an error fails the sweep, because it would
# leave part of the program unchecked.

import argparse
import multiprocessing
import os
import sys

for variable in ('OPENBLAS_NUM_THREADS', 'OMP_NUM_THREADS', 'MKL_NUM_THREADS'):
    os.environ.setdefault(variable, '1')

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import iss  # noqa: E402

TOL_DEFAULT = 0x3727C5AC
TOL_LOOSE = 0x3F000000
RUNS = [('limit', 2, TOL_DEFAULT), ('converged', 30, TOL_LOOSE)]
SEED = 7


def size_word(nx, nu, stages, limit):
    return nx | (nu << 8) | (stages << 16) | (limit << 24)


# The sweep runs the program that the model builds, which must be the one
# that the generator wrote into the RTL's program table.
def rom_matches():
    import re
    import program
    words, _ = program.build().rom_words()
    table = {}
    with open(os.path.join(ROOT, 'rtl', 'ipm_seq_rom.sv')) as handle:
        for match in re.finditer(r"9'd(\d+)\s*:\s*instr = 205'h([0-9a-f]+);", handle.read()):
            table[int(match.group(1))] = int(match.group(2), 16)
    return table == {address: word for address, word in enumerate(words)}


def solve_size(job):
    nx, nu, stages, drop = job
    import numpy as np
    import image
    import program
    import qp_ref
    from layout import REGIONS

    words, constants = program.build().rom_words()
    if drop is not None:
        words = list(words)
        words[drop] = next(word for word in words if word >> 201 == 1)
    data = None
    for seed in range(SEED, SEED + 20):
        try:
            data = qp_ref.well_posed_problem(seed, nx, nu, stages)
            break
        except (ValueError, np.linalg.LinAlgError):
            continue
    if data is None:
        return False, 'size %d,%d,%d: no well-posed problem from seeds %d to %d' % (
            nx, nu, stages, SEED, SEED + 19)
    beats = image.beats(data)
    lines = []
    for name, limit, tol in RUNS:
        machine = iss.Machine(words, constants, regions=REGIONS)
        machine.load_beats(beats)
        try:
            result = machine.solve(size_word(nx, nu, stages, limit), tol)
        except iss.ProgramError as error:
            return False, 'size %d,%d,%d %s: %s' % (nx, nu, stages, name, error)
        # An error stop would leave the rest of the program unread.
        if result.status() & 0x4:
            return False, 'size %d,%d,%d %s: stopped with STATUS %08x' % (nx, nu, stages, name, result.status())
        lines.append('size %d,%d,%d %-9s status %08x %7d cycles %s'
                     % (nx, nu, stages, name, result.status(), result.solve_cycles, result.stop_reason))
    return True, '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--sizes', nargs=3, type=int, metavar=('NX', 'NU', 'STAGES'), action='append',
                        help='only these sizes, instead of all 320')
    parser.add_argument('--drop', type=int, metavar='ADDRESS',
                        help='replace the instruction at ADDRESS with a WAIT (a bad input)')
    args = parser.parse_args()

    sizes = [tuple(size) for size in args.sizes] if args.sizes else [
        (nx, nu, stages) for nx in range(1, 9) for nu in range(1, 5) for stages in range(1, 11)]
    jobs = [(nx, nu, stages, args.drop) for nx, nu, stages in sizes]

    if not rom_matches():
        print('PROOF FAIL: the model builds another program than rtl/ipm_seq_rom.sv holds')
        sys.exit(1)

    with multiprocessing.get_context('fork').Pool(args.jobs) as pool:
        outcomes = pool.map(solve_size, jobs, chunksize=1)

    failures = [text for passed, text in outcomes if not passed]
    for passed, text in outcomes:
        print(text)
    if failures:
        print('PROOF FAIL: %d of %d sizes stopped the simulator' % (len(failures), len(jobs)))
        sys.exit(1)
    print('PROOF PASS: %d sizes, %d solves, no undefined register-file read and no port used twice'
          % (len(jobs), len(jobs) * len(RUNS)))


if __name__ == '__main__':
    main()
