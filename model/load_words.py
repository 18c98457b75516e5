#!/usr/bin/env python3
# ============================================================================
# load_words.py
# Repeated words of the full-size loads, and a mis-addressing probe
# ============================================================================

import argparse
import collections
import os
import random
import sys

for variable in ('OPENBLAS_NUM_THREADS', 'OMP_NUM_THREADS', 'MKL_NUM_THREADS'):
    os.environ.setdefault(variable, '1')

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import iss  # noqa: E402
import program  # noqa: E402
from layout import *  # noqa: E402,F401,F403

CASES = os.path.join(os.path.dirname(HERE), 'tests', 'cases')
START_COLUMNS = ['R row'] * 4 + ['Q row'] * 8 + ['identity row'] * 8 + ['1.0', 'bound', 'bound', 'bound', 'bound']


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def kind(memory, address):
    """Name of the load word at (memory, address)."""
    if memory == CTG1 and address < 200:
        lane, offset = divmod(address, 100)
        name = START_COLUMNS[offset % 25]
        if lane == 1 and (name == 'R row' or offset % 25 in (22, 24)):
            return 'start table, zero of lane 1'
        return 'start table, ' + name
    if memory == DYN0 and address >= ZMIN:
        return 'bounds'
    if memory == ITR0 and ZP + 8 <= address < ZP + 128:
        return 'Newton point'
    if memory == ITR1 and IC <= address < IC + 240:
        return 'dual steps'
    if memory == ITR1 and address < 240:
        return 'duals'
    if memory == ITR0 and address < 128:
        return 'iterate'
    for low, high, name in REGIONS[memory]:
        if low <= address < high:
            return name
    return 'outside the regions'


def repeats(beats):
    """Words whose value or address was seen before in the same load, by
    kind."""
    values, addresses = set(), set()
    counts = collections.Counter()
    writes = 0
    for beat in beats:
        if beat >> 60 != 1:
            continue
        writes += 1
        memory, address, word = (beat >> 56) & 7, (beat >> 32) & 0x1FF, beat & 0xFFFFFFFF
        if word in values or (memory, address) in addresses:
            counts[kind(memory, address)] += 1
        values.add(word)
        addresses.add((memory, address))
    return writes, counts


def solve(words, constants, config, beats):
    machine = iss.Machine(words, constants, regions=REGIONS)
    for memory in range(6):
        for address in range(512):
            machine.host_write(memory, address, 0)
    machine.load_beats(beats)
    result = machine.solve(config[0], config[1])
    size = config[0]
    return machine.solution_beats(size & 0xF, (size >> 8) & 7, (size >> 16) & 0xF, result)


def probe(name, samples, seed):
    """Send sampled load words to another address of their macro and see
    whether the solution stream changes."""
    config = read_hex(os.path.join(CASES, name + '.cfg.hex'))
    beats = read_hex(os.path.join(CASES, name + '.ld.hex'))
    words, constants = program.build().rom_words()
    reference = solve(words, constants, config, beats)
    rng = random.Random(seed)
    loads = [index for index, beat in enumerate(beats) if beat >> 60 == 1]
    seen = collections.Counter()
    unseen = collections.Counter()
    for index in rng.sample(loads, samples):
        beat = beats[index]
        memory = (beat >> 56) & 7
        others = [beats[other] for other in loads if (beats[other] >> 56) & 7 == memory and other != index]
        target = (rng.choice(others) >> 32) & 0x1FF
        changed = list(beats)
        changed[index] = (beat & ~(0x1FF << 32)) | (target << 32)
        try:
            different = solve(words, constants, config, changed) != reference
        except iss.ProgramError:
            different = True
        (seen if different else unseen)[kind(memory, (beat >> 32) & 0x1FF)] += 1
    return seen, unseen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--probe', type=int, default=0, help='mis-addressed words to try on full_b')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    for name in ('full_a', 'full_b', 'full_c'):
        writes, counts = repeats(read_hex(os.path.join(CASES, name + '.ld.hex')))
        print('%s: %d memory writes, %d repeated words or addresses' % (name, writes, sum(counts.values())))
        for what, count in sorted(counts.items(), key=lambda item: -item[1]):
            print('    %-36s %4d' % (what, count))
    if args.probe:
        seen, unseen = probe('full_b', args.probe, args.seed)
        print('full_b: %d of %d mis-addressed words change the solution stream'
              % (sum(seen.values()), args.probe))
        for what in sorted(set(seen) | set(unseen)):
            print('    %-36s %4d changed, %4d unchanged' % (what, seen[what], unseen[what]))


if __name__ == '__main__':
    main()
