#!/usr/bin/env python3
# ============================================================================
# what_if.py
# Simulator what-ifs: pass path and register-file words
# ============================================================================

import argparse
import os
import sys

for variable in ('OPENBLAS_NUM_THREADS', 'OMP_NUM_THREADS', 'MKL_NUM_THREADS'):
    os.environ.setdefault(variable, '1')

import asm2  # noqa: E402
import iss2  # noqa: E402
import program2  # noqa: E402

SHARED_WORDS = 32               # words 0 to 31 live across the stages

# factor loop of each what-if as found by search(): II and release of the
# reads of P(k+1), with the loads and streams of the default loop
LOOPS = {(True, 128): (553, 80), (False, 136): (546, 0), (False, 144): (546, 0), (False, 152): (546, 0),
         (False, 160): (546, 0), (False, 192): (546, 0), (True, 136): (546, 0), (True, 160): (546, 0)}


def add_options(parser):
    parser.add_argument('--pass-path', action='store_true',
                        help='what-if: a pass may ride on an element that sends a command sum')
    parser.add_argument('--words', type=int, help='what-if: register-file words a PE, 152, 160 or 192')


def apply(pass_path=False, words=None):
    """Switch the what-ifs on in the simulator and the program builders.
    `words` is the register file's size a PE, and the factor sweep's two
    banks take what the shared words leave."""
    iss2.PASS_PATH = program2.PASS_PATH = bool(pass_path)
    if words:
        bank = (words - SHARED_WORDS) // 2
        # KSET's stride field holds 15 units, so a bank above 60 words
        # counts the stride in units of 8
        unit = 4 if bank <= 60 else 8
        if words > 256 or words % 2 or bank % unit or bank < program2.FACTOR_BANKS[1]:
            raise ValueError('%d words a PE give no bank that KSET can name' % words)
        iss2.RF_WORDS = words
        iss2.STRIDE_UNIT = asm2.STRIDE_UNIT = unit
        program2.FACTOR_BANKS = (2, bank)
        program2.WORD_TRACKS = range(SHARED_WORDS, SHARED_WORDS + bank)
    key = (bool(pass_path), words or iss2.RF_WORDS)
    if key in LOOPS:
        program2.LOOPS[False] = LOOPS[key] + program2.FACTOR_LOOP[2:]
    return key


def search(low, high, releases=range(0, 320, 20)):
    """The least II from `low` to `high` at which the factor loop places its
    steps and words, with its release."""
    _, _, loads, streams, lead = program2.FACTOR_LOOP
    for interval in range(low, high + 1):
        loop = program2.factor_loop([(interval, release) for release in releases], loads, streams, lead)
        if loop is not None:
            return loop
    return None


def census():
    """Pairs of a pass instruction and a command that sends a sum in the
    same phase of the whole program, by the first field that keeps the pass
    off the command with the pass path on."""
    import collections
    import program2_solve
    apply(pass_path=True)
    code = program2_solve.build()
    starts = [first for _, first in code.phases] + [len(code.records)]
    pairs = collections.Counter()
    carried = set()
    for first, last in zip(starts, starts[1:]):
        records = code.records[first:last]
        passes = [(first + n, r) for n, r in enumerate(records) if r['pass_en'] and not (r['mask'] or r['mmode'])]
        hosts = [r for r in records if r['ps']]
        for index, record in passes:
            for host in hosts:
                if any(host[name] != record[name] for name in program2.COUNT_FIELDS):
                    pairs['counts'] += 1
                elif host['mask'] and not host['bsel']:
                    pairs['B port'] += 1
                elif not program2.pass_beside(host, record):
                    pairs['routing'] += 1
                else:
                    pairs['none'] += 1
                    carried.add(index)
    count = sum(1 for r in code.records if r['pass_en'] and not (r['mask'] or r['mmode']))
    print('pass instructions %d, with a command sum in their phase that could carry them %d'
          % (count, len(carried)))
    print('pairs by first obstacle: %s' % ', '.join('%s %d' % item for item in pairs.most_common()))


def merges():
    """Merges of a pass with a command sum of the same counts that the
    schedulers try while the program is built with the pass path on, by
    the routing fields and the host's B port."""
    import collections
    import program2_solve
    import program2_vectors
    apply(pass_path=True)
    tried = collections.Counter()

    def counted(function, scheduler):
        def merge(host, other):
            merged = function(host, other)
            if host['ps'] and other['pass_en'] and all(host[name] == other[name]
                                                       for name in program2.COUNT_FIELDS):
                fields = 'fields free' if program2.pass_beside(host, other) else 'fields clash'
                port = 'B port busy' if host['mask'] and not host['bsel'] else 'B port free'
                tried[(scheduler, fields, port, 'merged' if merged else 'refused')] += 1
            return merged
        return merge

    saved = program2.merge, program2_vectors.merge_rider
    program2.merge = counted(saved[0], 'factor and list')
    program2_vectors.merge_rider = counted(saved[1], 'vector')
    try:
        program2_solve.build()
    finally:
        program2.merge, program2_vectors.merge_rider = saved
    print('merges of a pass with a command sum of its counts: %d' % sum(tried.values()))
    for key, count in sorted(tried.items()):
        print('  %s: %d' % (', '.join(key), count))


def main(argv=None):
    parser = argparse.ArgumentParser(description='least II of the factor loop under the what-ifs')
    add_options(parser)
    parser.add_argument('--low', type=int, default=480)
    parser.add_argument('--high', type=int, default=program2.FACTOR_LOOP[0])
    parser.add_argument('--census', action='store_true',
                        help='what keeps the passes off the commands that send a sum, pass path on')
    parser.add_argument('--merges', action='store_true',
                        help='the merges of a pass with a command sum that the schedulers try, pass path on')
    args = parser.parse_args(argv)
    if args.census:
        census()
        return 0
    if args.merges:
        merges()
        return 0
    key = apply(args.pass_path, args.words)
    loop = search(args.low, args.high)
    if loop is None:
        print('%s: no factor loop from II %d to %d' % (key, args.low, args.high))
        return 1
    hosts = loop['hosts']
    busy = sum(host['length'] for host in hosts)
    rows = program2.word_map(loop)
    top = max(address + size for _, size, address, _, _, _ in rows)
    print('%s: II %d, release %d, %d busy cycles, %d instructions, stage words up to %d'
          % (key, loop['interval'], loop['release'], busy, len(hosts), top - 1))
    return 0


if __name__ == '__main__':
    sys.exit(main())
