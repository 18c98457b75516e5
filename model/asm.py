# ============================================================================
# asm.py
# Assembler and ROM writer for the stage sequencer
# ============================================================================

import struct

# ---------------------------------------------------------------- opcodes
OP_VEC, OP_WAIT, OP_KSET, OP_KLOOP, OP_ITER, OP_CHECK, OP_JUMP, OP_HALT, OP_ITSTART = range(9)
OPCODE_NAMES = ['VEC', 'WAIT', 'KSET', 'KLOOP', 'ITER', 'CHECK', 'JUMP', 'HALT', 'ITSTART']

INSTR_W = 205
PAYLOAD_W = 201
ROM_WORDS = 512
CONSTANTS = 16

# ---------------------------------------------------------------- field codes
CNT_CONST, CNT_NX, CNT_NU = 0, 1, 2
PE_FMA, PE_MIN, PE_CMIN = 0, 1, 2
CSEL_RF, CSEL_ZERO, CSEL_OTHER = 0, 1, 2
ROWS_ALL, ROWS_STATE, ROWS_INPUT, ROWS_NONE = range(4)
TILES_ALL, TILES_INNER, TILES_OUTER, TILES_STAGE = range(4)
BC_NEG_ZERO, BC_RED0, BC_RED1, BC_READ_A, BC_READ_B, BC_PIVOT, BC_SCALAR, BC_POS_ZERO = range(8)
MEM_NONE, DYN0, DYN1, CTG0, CTG1, ITR0, ITR1 = range(7)
MEM_NAMES = ['none', 'dyn0', 'dyn1', 'ctg0', 'ctg1', 'itr0', 'itr1']
SRC_RED0, SRC_RED1, SRC_PIVOT = range(3)
RMODE_SUM, RMODE_MIN = 0, 1
PIV_NONE, PIV_RECIP, PIV_SQRT = range(3)

# scalar sources
SX_SCALAR = 16
SX_TOL, SX_NX, SX_NU, SX_N = 24, 25, 26, 27
SX_ZERO = 28

# VEC payload, first field in the highest bits
VEC_FIELDS = [
    ('ni_sel', 2), ('ni', 4), ('no_sel', 2), ('no', 4),
    ('op', 2), ('neg', 1), ('asel', 1), ('bsel', 1), ('csel', 2), ('wr', 1), ('ps', 1),
    ('a_base', 6), ('a_inner', 4), ('a_outer', 4),
    ('b_base', 6), ('b_inner', 4), ('b_outer', 4),
    ('c_base', 6), ('c_inner', 4), ('c_outer', 4),
    ('d_base', 6), ('d_inner', 4), ('d_outer', 4),
    ('rows', 2), ('tiles', 2), ('bc0', 3), ('bc1', 3), ('sx0', 5), ('sx1', 5),
    ('ra_mem', 3), ('rb_mem', 3),
    ('ra_base', 9), ('ra_inner', 6), ('ra_outer', 6), ('ra_stage', 7),
    ('rb_base', 9), ('rb_inner', 6), ('rb_outer', 6), ('rb_stage', 7),
    ('w_mem', 3), ('w_src', 2),
    ('w_base', 9), ('w_inner', 6), ('w_outer', 6), ('w_stage', 7),
    ('rmode', 1), ('piv', 2), ('s_en', 1), ('s_src', 2), ('s_idx', 3),
]
SIGNED_FIELDS = {name for name, _ in VEC_FIELDS
                 if name.endswith('_inner') or name.endswith('_outer')}

CTL_FIELDS = [('target', 9), ('count', 12), ('m', 2), ('down', 1), ('x', 5), ('y', 5)]

assert sum(width for _, width in VEC_FIELDS) == PAYLOAD_W
assert sum(width for _, width in CTL_FIELDS) + 167 == PAYLOAD_W


def fbits(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


# ---------------------------------------------------------------- encode and decode

def encode(instr):
    opcode = instr['opcode']
    payload = 0
    position = PAYLOAD_W
    fields = VEC_FIELDS if opcode == OP_VEC else CTL_FIELDS
    for name, width in fields:
        value = instr.get(name, 0)
        if name in SIGNED_FIELDS:
            if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
                raise ValueError('%s = %d does not fit %d signed bits' % (name, value, width))
            value &= (1 << width) - 1
        elif not 0 <= value < (1 << width):
            raise ValueError('%s = %d does not fit %d bits' % (name, value, width))
        position -= width
        payload |= value << position
    return (opcode << PAYLOAD_W) | payload


def decode(word):
    opcode = word >> PAYLOAD_W
    instr = {'opcode': opcode}
    position = PAYLOAD_W
    fields = VEC_FIELDS if opcode == OP_VEC else CTL_FIELDS
    for name, width in fields:
        position -= width
        value = (word >> position) & ((1 << width) - 1)
        if name in SIGNED_FIELDS and value >> (width - 1):
            value -= 1 << width
        instr[name] = value
    return instr


# ---------------------------------------------------------------- program builder

class Program:
    def __init__(self, name):
        self.name = name
        self.code = []
        self.notes = []
        self.labels = {}
        self.fixups = []
        self.constants = []

    def const(self, value):
        word = value if isinstance(value, int) else fbits(value)
        if word not in self.constants:
            if len(self.constants) == CONSTANTS:
                raise ValueError('more than %d program constants' % CONSTANTS)
            self.constants.append(word)
        return self.constants.index(word)

    def label(self, name):
        self.labels[name] = len(self.code)
        self.block_start = len(self.code)

    # ------------------------------------------------------------ schedule
    # Start offsets are kept from the last label, with the shortest and the
    # longest duration of every instruction over all problem sizes.

    block_start = 0

    def duration(self, index):
        instr = self.code[index]
        opcode = instr['opcode']
        if opcode == OP_WAIT:
            return instr['count'] + 1, instr['count'] + 1
        if opcode != OP_VEC:
            return 1, 1
        low = high = 1
        for sel, const in (('no_sel', 'no'), ('ni_sel', 'ni')):
            if instr[sel] == CNT_NX:
                low, high = low * 1, high * 8
            elif instr[sel] == CNT_NU:
                low, high = low * 1, high * 4
            else:
                low, high = low * (instr[const] + 1), high * (instr[const] + 1)
        return low, high

    def offset(self, index):
        low = high = 0
        for previous in range(self.block_start, index):
            short, long = self.duration(previous)
            low += short
            high += long
        return low, high

    def after(self, index, cycles, last=True):
        """Delay the next instruction so that its first element comes at
        least `cycles` after the last (or first) element of `index`."""
        if index < self.block_start:
            raise ValueError('dependency across a label')
        start_low, _ = self.offset(index)
        short, _ = self.duration(index)
        anchor = start_low + (short - 1 if last else 0)
        here_low, _ = self.offset(len(self.code))
        need = anchor + cycles - here_low
        if need > 0:
            self.wait(need, 'wait')

    def exactly(self, index, cycles):
        """Start the next instruction exactly `cycles` after the first
        element of `index`. Every instruction in between must have a fixed
        length."""
        if index < self.block_start:
            raise ValueError('alignment across a label')
        start_low, start_high = self.offset(index)
        here_low, here_high = self.offset(len(self.code))
        if here_low - start_low != here_high - start_high:
            raise ValueError('alignment to %d across a size-dependent instruction' % index)
        need = start_low + cycles - here_low
        if need < 0:
            raise ValueError('instruction %d is already %d cycles back' % (index, here_low - start_low))
        if need:
            self.wait(need, 'align')

    def here(self):
        return len(self.code)

    def emit(self, instr, note=''):
        if len(self.code) == ROM_WORDS:
            raise ValueError('program longer than %d instructions' % ROM_WORDS)
        self.code.append(instr)
        self.notes.append(note)
        return len(self.code) - 1

    def _target(self, target):
        if isinstance(target, str):
            self.fixups.append((len(self.code), target))
            return 0
        return target

    # control instructions
    def wait(self, count, note=''):
        while count > 4096:
            self.emit({'opcode': OP_WAIT, 'count': 4095}, note)
            count -= 4096
        if count > 0:
            self.emit({'opcode': OP_WAIT, 'count': count - 1}, note)

    def kset(self, mode, note=''):
        return self.emit({'opcode': OP_KSET, 'm': mode}, note)

    def kloop(self, down, target, note=''):
        return self.emit({'opcode': OP_KLOOP, 'down': 1 if down else 0,
                          'target': self._target(target)}, note)

    def iter(self, target, note=''):
        return self.emit({'opcode': OP_ITER, 'target': self._target(target)}, note)

    def check(self, x, y, note=''):
        return self.emit({'opcode': OP_CHECK, 'x': x, 'y': y}, note)

    def jump(self, target, note=''):
        return self.emit({'opcode': OP_JUMP, 'target': self._target(target)}, note)

    def halt(self, note=''):
        return self.emit({'opcode': OP_HALT}, note)

    def itstart(self, note=''):
        return self.emit({'opcode': OP_ITSTART}, note)

    # vector instruction
    def vec(self, note='', ni=1, no=1, a=None, b=None, c=None, d=None, ra=None, rb=None, w=None, **fields):
        """ni, no: 'nx', 'nu' or a constant 1..16. a..d: (base, inner, outer).
        ra, rb, w: (mem, base, inner, outer, stage)."""
        instr = {'opcode': OP_VEC}
        for prefix, count in (('ni', ni), ('no', no)):
            if count == 'nx':
                instr[prefix + '_sel'] = CNT_NX
            elif count == 'nu':
                instr[prefix + '_sel'] = CNT_NU
            else:
                if not 1 <= count <= 16:
                    raise ValueError('count %r out of range' % count)
                instr[prefix + '_sel'] = CNT_CONST
                instr[prefix] = count - 1
        for prefix, gen in (('a', a), ('b', b), ('c', c), ('d', d)):
            if gen is None:
                continue
            gen = tuple(gen) + (0, 0)
            instr[prefix + '_base'] = gen[0] % 64
            instr[prefix + '_inner'] = gen[1]
            instr[prefix + '_outer'] = gen[2]
        for prefix, gen, mem_field in (('ra', ra, 'ra_mem'), ('rb', rb, 'rb_mem'), ('w', w, 'w_mem')):
            if gen is None:
                continue
            gen = tuple(gen) + (0, 0, 0)
            instr[mem_field] = gen[0]
            instr[prefix + '_base'] = gen[1] % 512
            instr[prefix + '_inner'] = gen[2]
            instr[prefix + '_outer'] = gen[3]
            instr[prefix + '_stage'] = gen[4]
        for name, value in fields.items():
            if name not in dict(VEC_FIELDS):
                raise KeyError('unknown VEC field %s' % name)
            instr[name] = value
        encode(instr)
        return self.emit(instr, note)

    def link(self):
        for index, name in self.fixups:
            self.code[index]['target'] = self.labels[name]
        self.fixups = []
        return [encode(instr) for instr in self.code]

    def rom_words(self):
        return self.link(), list(self.constants) + [0] * (CONSTANTS - len(self.constants))


# ---------------------------------------------------------------- listing and ROM file

def listing(program):
    words = program.link()
    lines = []
    for address, (instr, note) in enumerate(zip(program.code, program.notes)):
        name = OPCODE_NAMES[instr['opcode']]
        lines.append('%3d  %-7s %052x  %s' % (address, name, words[address], note))
    return '\n'.join(lines)


HALT_WORD = OP_HALT << PAYLOAD_W


def write_rom(program, path, generator):
    words, constants = program.rom_words()
    out = []
    rule = '// ' + '=' * 76
    out.append(rule)
    out.append('// ipm_seq_rom.sv')
    out.append('// Sequencer program and constants, generated by %s' % generator)
    out.append(rule)
    out.append('')
    out.append('// Generated file. Edit the program generator in model/ and run %s.' % generator)
    out.append('// Program: %s, %d instructions, %d constants.' % (program.name, len(words), len(program.constants)))
    out.append('')
    out.append('module ipm_seq_rom (')
    out.append('  input  logic [8:0]   addr,')
    out.append('  output logic [204:0] instr,')
    out.append('  input  logic [3:0]   const_idx,')
    out.append('  output logic [31:0]  const_word')
    out.append(');')
    out.append('')
    out.append('  always_comb begin')
    out.append('    case (addr)')
    for address, word in enumerate(words):
        note = program.notes[address]
        comment = ('  // %s' % note) if note else ''
        out.append("      9'd%-3d: instr = 205'h%052x;%s" % (address, word, comment))
    out.append("      default: instr = 205'h%052x;" % HALT_WORD)
    out.append('    endcase')
    out.append('  end')
    out.append('')
    out.append('  always_comb begin')
    out.append('    case (const_idx)')
    for index, word in enumerate(constants):
        out.append("      4'd%-2d: const_word = 32'h%08x;" % (index, word))
    out.append('    endcase')
    out.append('  end')
    out.append('')
    out.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(out) + '\n')
