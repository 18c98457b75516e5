#!/usr/bin/env python3
# ============================================================================
# floors.py
# Resource and dependency floors of the iteration phases
# ============================================================================

import argparse
import os
import sys

for variable in ('OPENBLAS_NUM_THREADS', 'OMP_NUM_THREADS', 'MKL_NUM_THREADS'):
    os.environ.setdefault(variable, '1')

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import asm  # noqa: E402
import image  # noqa: E402
import iss  # noqa: E402
import program  # noqa: E402
import qp_ref  # noqa: E402
from layout import REGIONS  # noqa: E402

GENERATOR = 'model/floors.py'

# first label of each phase; the last phase ends at ITER
PHASES = [('iteration', 'update, reciprocal products and mu', 500),
          ('factor', 'factor sweep with the predictor backward sweep', 3700),
          ('predictor sweep', 'predictor forward sweep and step', 800),
          ('centring', 'centring, corrector sweeps and step', 1500)]

# distances of section 7.3, in expansion cycles
RF_DISTANCE = 6
RED_DISTANCE = 12
PIVOT_DISTANCE = 28
SCALAR_DISTANCE = 13
SRAM_FROM_RED = 15
SRAM_FROM_PIVOT = 31

DATA_SOURCES = (asm.BC_RED0, asm.BC_RED1, asm.BC_READ_A, asm.BC_READ_B, asm.BC_PIVOT)


class Element:
    __slots__ = ('expanded', 'launch', 'ops', 'moves', 'lanes_bc', 'reduction', 'pivot', 'ports',
                 'producers', 'kind')


def uses(instr, enable):
    """RF words read, broadcast codes used per lane and arithmetic count of one command."""
    reads = []
    lanes = [set(), set()]
    ops = moves = 0
    op = instr['op']
    move = op == asm.PE_FMA and instr['asel'] and instr['csel'] == asm.CSEL_ZERO
    for tile in range(iss.TILES):
        for lane in range(iss.LANES):
            if not enable[tile][lane]:
                continue
            pe = iss.pe_of(tile, lane)
            if move:
                moves += 1
            else:
                ops += 1
            if op != asm.PE_MIN and not instr['asel']:
                reads.append((pe, 'a'))
            if instr['bsel']:
                lanes[lane].add(instr['bc%d' % lane])
            else:
                reads.append((pe, 'b'))
            if instr['csel'] == asm.CSEL_RF:
                reads.append((pe, 'c'))
            elif instr['csel'] == asm.CSEL_OTHER:
                lanes[lane].add(instr['bc%d' % (1 - lane)])
    return reads, lanes, ops, moves


def run(nx=8, nu=4, stages=10, iterations=2):
    """Second iteration of the problem of section 7.4, one Element per command."""
    code = program.build()
    words, constants = code.rom_words()
    machine = iss.Machine(words, constants, regions=REGIONS)
    machine.trace = []
    elements = []

    rf_writer = {}
    sram_writer = {}
    scalar_writer = {}
    by_launch = {}

    def observe(launch, command, bc):
        instr = command['instr']
        element = Element()
        element.launch = launch
        element.expanded = command['expanded']
        reads, lanes, element.ops, element.moves = uses(instr, command['enable'])
        element.lanes_bc = lanes
        element.reduction = bool(instr['ps'])
        element.pivot = bool(instr['piv'])
        producers = []
        for pe, field in reads:
            writer = rf_writer.get((pe, command[field]))
            if writer is not None:
                producers.append((writer, RF_DISTANCE))
        codes = lanes[0] | lanes[1]
        for code_ in codes:
            if code_ in (asm.BC_RED0, asm.BC_RED1):
                source = by_launch.get(launch - RED_DISTANCE)
                if source is not None:
                    producers.append((source, RED_DISTANCE))
            elif code_ == asm.BC_PIVOT:
                source = by_launch.get(launch - PIVOT_DISTANCE)
                if source is not None:
                    producers.append((source, PIVOT_DISTANCE))
        for lane in range(2):
            if asm.BC_SCALAR in lanes[lane]:
                index = instr['sx%d' % lane]
                if 16 <= index < 24 and index - 16 in scalar_writer:
                    producers.append((scalar_writer[index - 16], SCALAR_DISTANCE))
        ports = []
        for channel, port in (('ra', 1), ('rb', 0)):
            if channel in command['read_at']:
                memory, address = command['read_at'][channel]
                ports.append((memory, port))
                writer = sram_writer.get((memory, address))
                if writer is not None:
                    producers.append(writer)
        element.producers = producers
        if element.moves and not element.ops and codes & {asm.BC_READ_A, asm.BC_READ_B}:
            element.kind = 'load'
        elif command['write'] is not None or instr['s_en']:
            element.kind = 'store'
        elif element.ops > 4:
            element.kind = 'all lanes'
        elif element.ops or element.moves:
            element.kind = 'four lanes or fewer'
        else:
            element.kind = 'no lane'
        if command['write'] is not None:
            ports.append((command['write'][0], 0))
            distance = SRAM_FROM_PIVOT if instr['w_src'] == asm.SRC_PIVOT else SRAM_FROM_RED
            sram_writer[command['write']] = (element, distance)
        element.ports = ports
        if instr['s_en']:
            scalar_writer[instr['s_idx']] = element
        if instr['wr']:
            for tile in range(iss.TILES):
                for lane in range(iss.LANES):
                    if command['enable'][tile][lane]:
                        rf_writer[(iss.pe_of(tile, lane), command['d'])] = element
        by_launch[launch] = element
        by_launch.pop(launch - 64, None)
        elements.append(element)

    machine.observer = observe
    machine.load_beats(image.beats(qp_ref.random_problem(5, nx, nu, stages)))
    result = machine.solve(nx | (nu << 8) | (stages << 16) | (iterations << 24), 0x3727C5AC)
    return code, machine.trace, result, elements


def phase_bounds(code, trace):
    """Phases of the second iteration, from ITSTART to ITER of the trace."""
    second = [cycle for cycle, pc, k in trace if code.labels['iteration'] == pc][1]
    end = min(cycle for cycle, pc, k in trace if cycle > second and code.code[pc]['opcode'] == asm.OP_ITER) + 1
    starts = [min(cycle for cycle, pc, k in trace if pc == code.labels[label] and cycle >= second)
              for label, _, _ in PHASES]
    return list(zip(starts, starts[1:] + [end]))


def floors(elements, begin, end):
    inside = [element for element in elements if begin <= element.expanded < end]
    earliest = {}
    chain = 0
    for element in inside:
        start = begin
        for producer, distance in element.producers:
            if id(producer) in earliest:
                start = max(start, earliest[id(producer)] + distance)
        earliest[id(element)] = start
        chain = max(chain, start + 1 - begin)
    lanes = [sum(1 for element in inside if element.lanes_bc[lane] & set(DATA_SOURCES)) for lane in range(2)]
    ports = {}
    for element in inside:
        for key in element.ports:
            ports[key] = ports.get(key, 0) + 1
    busiest = max(ports.items(), key=lambda item: item[1])
    return {
        'measured': end - begin,
        'elements': len(inside),
        'ops': sum(element.ops for element in inside),
        'moves': sum(element.moves for element in inside),
        'pe': -(-sum(element.ops for element in inside) // iss.PES),
        'reduction': sum(1 for element in inside if element.reduction),
        'broadcast': max(lanes),
        'port': busiest[1],
        'port_name': '%s port %d' % (asm.MEM_NAMES[busiest[0][0] + 1], busiest[0][1]),
        'pivots': sum(1 for element in inside if element.pivot),
        'chain': chain,
        'kinds': {kind: sum(1 for element in inside if element.kind == kind)
                  for kind in ('load', 'store', 'all lanes', 'four lanes or fewer', 'no lane')},
    }


def table(rows):
    heads = ('Phase', 'Measured', 'Issued', 'PE ops', 'Reduction', 'Broadcast', 'SRAM port', 'Chain',
             'Budget')
    widths = (46, 8, 6, 6, 9, 9, 9, 5, 6)
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join('%-*s' % (width, head) for width, head in zip(widths, heads)).rstrip(), rule]
    totals = dict.fromkeys(('measured', 'elements', 'pe', 'reduction', 'broadcast', 'port', 'chain'), 0)
    budget_total = 0
    for (_, name, budget), row in zip(PHASES, rows):
        cells = [name] + ['{:,}'.format(row[key]) for key in totals] + ['{:,}'.format(budget)]
        lines.append('  '.join('%-*s' % (width, cell) if index == 0 else '%*s' % (width, cell)
                               for index, (width, cell) in enumerate(zip(widths, cells))))
        for key in totals:
            totals[key] += row[key]
        budget_total += budget
    cells = ['iteration'] + ['{:,}'.format(totals['measured']), '{:,}'.format(totals['elements'])] \
        + [''] * 5 + ['{:,}'.format(budget_total)]
    lines.append('  '.join('%-*s' % (width, cell) if index == 0 else '%*s' % (width, cell)
                           for index, (width, cell) in enumerate(zip(widths, cells))).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--detail', action='store_true', help='also print PE moves, the busiest port and pivots')
    args = parser.parse_args()

    code, trace, result, elements = run()
    rows = [floors(elements, begin, end) for begin, end in phase_bounds(code, trace)]
    print('.. table generated by %s, second iteration of random problem 5 at 8, 4, 10' % GENERATOR)
    print(table(rows))
    if args.detail:
        for (_, name, _), row in zip(PHASES, rows):
            print('%-46s  PE ops %d, moves %d, busiest %s, pivot operations %d'
                  % (name, row['ops'], row['moves'], row['port_name'], row['pivots']))
            print('%-46s  elements: %s' % ('', ', '.join('%s %d' % item for item in row['kinds'].items())))
    if sum(row['measured'] for row in rows) != result.iter_cycles:
        print('the phases of the trace add up to %d cycles, not to ITER_CYCLES %d'
              % (sum(row['measured'] for row in rows), result.iter_cycles))
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
