#!/usr/bin/env python3
# ============================================================================
# edit_load.py
# Copies the test cases with one load word changed
# ============================================================================

import argparse
import os
import shutil
import sys

MEMORIES = ['dyn0', 'dyn1', 'ctg0', 'ctg1', 'itr0', 'itr1']


def word_key(text):
    memory, address = text.split(':')
    return MEMORIES.index(memory), int(address)


def beat_key(beat):
    return (beat >> 56) & 7, (beat >> 32) & 0x1FF


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cases', required=True, help='folder of the cases')
    parser.add_argument('--output', required=True, help='folder for the changed copy')
    parser.add_argument('--case', default='full_b')
    parser.add_argument('--word', required=True, help='MEMORY:ADDRESS of the beat to change, e.g. dyn0:1')
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument('--value-of', help='MEMORY:ADDRESS whose value the word takes')
    change.add_argument('--value', help='new value, 8 hex digits')
    change.add_argument('--address', type=int, help='word address that the beat writes instead')
    args = parser.parse_args()

    if os.path.isdir(args.output):
        shutil.rmtree(args.output)
    shutil.copytree(args.cases, args.output)

    path = os.path.join(args.output, args.case + '.ld.hex')
    with open(path) as handle:
        beats = [int(line, 16) for line in handle if line.strip()]
    writes = {beat_key(beat): index for index, beat in enumerate(beats) if beat >> 60 == 1}

    target = word_key(args.word)
    if target not in writes:
        sys.exit('%s writes no word %s' % (path, args.word))
    index = writes[target]
    beat = beats[index]
    if args.value_of is not None:
        source = word_key(args.value_of)
        if source not in writes:
            sys.exit('%s writes no word %s' % (path, args.value_of))
        beats[index] = (beat & ~0xFFFFFFFF) | (beats[writes[source]] & 0xFFFFFFFF)
    elif args.value is not None:
        beats[index] = (beat & ~0xFFFFFFFF) | int(args.value, 16)
    else:
        beats[index] = (beat & ~(0x1FF << 32)) | (args.address << 32)
    if beats[index] == beat:
        sys.exit('the change leaves beat %d of %s as it was' % (index, path))

    with open(path, 'w') as handle:
        handle.write(''.join('%016x\n' % value for value in beats))
    print('%s: beat %d 0x%016x -> 0x%016x' % (path, index, beat, beats[index]))


if __name__ == '__main__':
    main()
