# ============================================================================
# asm2.py
# Instruction record and encoders of the correction solve
# ============================================================================

import asm

WIDTH = 459
INDEXED_WIDTH = 327
TABLE_ENTRIES = 64
DESCRIPTOR_WIDTH = 28

# ---------------------------------------------------------------- field codes
CNT_CONST, CNT_NX, CNT_NU = asm.CNT_CONST, asm.CNT_NX, asm.CNT_NU

CTL_NONE, CTL_KSET, CTL_KLOOP, CTL_ITSTART, CTL_ITER, CTL_CHECK, CTL_JUMP, CTL_HALT, CTL_SSET = range(9)
CTL_NAMES = ['none', 'KSET', 'KLOOP', 'ITSTART', 'ITER', 'CHECK', 'JUMP', 'HALT', 'SSET']

START_FIRST, START_N, START_ZERO = range(3)

RANGE_ALWAYS, RANGE_STAGES, RANGE_STATE_STAGES, RANGE_FIRST = range(4)

PE_FMA, PE_MIN, PE_CMIN = asm.PE_FMA, asm.PE_MIN, asm.PE_CMIN
CSEL_RF, CSEL_ZERO, CSEL_OTHER, CSEL_ADDEND = range(4)
SIZE_NONE, SIZE_STATE, SIZE_INPUT_LANE1, SIZE_INPUT_LANE0 = range(4)
RMODE_SUM, RMODE_MIN = asm.RMODE_SUM, asm.RMODE_MIN
POP_NONE, POP_RECIP, POP_SQRT, POP_BOTH = range(4)
PSRC_LANE0, PSRC_LANE1, PSRC_EIGHT = range(3)

BC_NEG_ZERO, BC_POS_ZERO = 0, 1
BC_READ = 2                     # read channel n is code 2 + n
BC_SCALAR = 6
BC_LANE0, BC_LANE1, BC_OWN_LANE, BC_EIGHT, BC_RECIP, BC_SQRT = range(7, 13)

KSRC_NONE, KSRC_LANE0, KSRC_LANE1, KSRC_OWN_LANE, KSRC_EIGHT, KSRC_RECIP, KSRC_SQRT, KSRC_BOTH = range(8)
SRC_LANE0, SRC_LANE1, SRC_EIGHT, SRC_RECIP, SRC_SQRT = range(5)
SRC_PASS = 5                    # store streams only: a pass of the stream's own

# ---------------------------------------------------------------- streams
LOAD_STREAMS = STORE_STREAMS = 2
LOAD_STREAM_CHANNELS = ['r0', 'r2']     # load stream n reads through this channel
STORE_STREAM_CHANNELS = ['w0', 'w1']
STREAM_COUNT_NX, STREAM_COUNT_NU = 16, 17

MEM_NAMES = asm.MEM_NAMES
MEMORY_CODES = {name: code for code, name in enumerate(MEM_NAMES)}

SX_TOL, SX_NX, SX_NU, SX_N, SX_ZERO = asm.SX_TOL, asm.SX_NX, asm.SX_NU, asm.SX_N, asm.SX_ZERO
SX_SCALAR = asm.SX_SCALAR


# ---------------------------------------------------------------- field tables
# (name, width, signed), first field in the highest bits

def rf_generator(prefix):
    return [(prefix + '_base', 7, False), (prefix + '_stage', 2, False),
            (prefix + '_inner', 4, True), (prefix + '_outer', 4, True)]


def sram_generator(prefix):
    return [(prefix + '_base', 9, False), (prefix + '_inner', 6, True),
            (prefix + '_outer', 6, True), (prefix + '_stage', 7, True)]


def fields(indexed=False):
    def address(prefix):
        return [(prefix + '_index', 6, False)] if indexed else sram_generator(prefix)

    table = [('lstep', 2, False), ('sstep', 2, False),
             ('ni_sel', 2, False), ('ni', 4, False), ('no_sel', 2, False), ('no', 4, False),
             ('ctl', 4, False), ('target', 10, False), ('arg', 10, False),
             ('cs', 2, False), ('cr', 2, False), ('ps_s', 2, False), ('pr', 2, False),
             ('ls', 2, False), ('lr', 2, False),
             ('op', 2, False), ('neg', 1, False), ('asel', 1, False), ('bsel', 1, False),
             ('csel', 2, False), ('add_pe', 3, False), ('add_step', 1, False)]
    for prefix in 'abcd':
        table += rf_generator(prefix)
    table += [('wr', 1, False), ('ps', 1, False), ('mask', 8, False), ('mmode', 2, False), ('moff', 3, False),
              ('size', 2, False),
              ('pass_en', 2, False), ('pass_tile0', 2, False), ('pass_tile1', 2, False),
              ('pass_step', 1, False),
              ('rmode', 1, False), ('pop', 2, False), ('psrc', 2, False)]
    table += [('bc%d' % pe, 4, False) for pe in range(8)]
    table += [('sx', 5, False)]
    for channel in range(4):
        table += [('r%d_mem' % channel, 3, False)] + address('r%d' % channel)
    table += [('lmask', 8, False), ('lmode', 2, False)] + rf_generator('laddr')
    table += [('ksrc', 3, False), ('kmask', 8, False), ('kmode', 2, False)]
    table += rf_generator('kaddr')
    table += [('kmirror', 1, False), ('kx', 4, False), ('kx_step', 1, False)]
    for channel in range(2):
        table += [('w%d_mem' % channel, 3, False), ('w%d_src' % channel, 3, False)] + address('w%d' % channel)
    table += [('sen', 1, False), ('ssrc', 3, False), ('sidx', 3, False)]
    return table


def check_width(table, expected):
    width = sum(width for _, width, _ in table)
    if width != expected:
        raise ValueError('field table is %d bits wide, not %d' % (width, expected))
    return width


FIELDS = fields()
INDEXED_FIELDS = fields(indexed=True)
DESCRIPTOR_FIELDS = [(name[2:], width, signed) for name, width, signed in sram_generator('g')]
check_width(FIELDS, WIDTH)
check_width(INDEXED_FIELDS, INDEXED_WIDTH)
check_width(DESCRIPTOR_FIELDS, DESCRIPTOR_WIDTH)

DEFAULTS = {name: 0 for name, _, _ in FIELDS}
READ_CHANNELS = ['r%d' % channel for channel in range(4)]
WRITE_CHANNELS = ['w%d' % channel for channel in range(2)]
GENERATOR_PARTS = ['base', 'inner', 'outer', 'stage']

# fields that an SSET takes into a stream register and does not execute itself
LOAD_SETUP_FIELDS = ['r0_mem'] + ['r0_' + part for part in GENERATOR_PARTS] + \
    ['lmask', 'lmode'] + [name for name, _, _ in rf_generator('laddr')]
STORE_SETUP_FIELDS = ['w0_mem', 'w0_src'] + ['w0_' + part for part in GENERATOR_PARTS]
STORE_PASS_FIELDS = ['pass_en', 'pass_tile0', 'pass_tile1', 'pass_step']


# ---------------------------------------------------------------- packing

def pack(values, table, width):
    word = 0
    position = width
    for name, bits, signed in table:
        value = values[name]
        if not isinstance(value, int):
            raise ValueError('%s = %r is not an integer' % (name, value))
        if signed:
            if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
                raise ValueError('%s = %d does not fit %d signed bits' % (name, value, bits))
            value &= (1 << bits) - 1
        elif not 0 <= value < (1 << bits):
            raise ValueError('%s = %d does not fit %d bits' % (name, value, bits))
        position -= bits
        word |= value << position
    return word


def unpack(word, table, width):
    if not 0 <= word < (1 << width):
        raise ValueError('word does not fit %d bits' % width)
    values = {}
    position = width
    for name, bits, signed in table:
        position -= bits
        value = (word >> position) & ((1 << bits) - 1)
        if signed and value >> (bits - 1):
            value -= 1 << bits
        values[name] = value
    return values


def checked_record(record):
    unknown = set(record) - set(DEFAULTS)
    if unknown:
        raise KeyError('unknown fields: %s' % ', '.join(sorted(unknown)))
    missing = set(DEFAULTS) - set(record)
    if missing:
        raise KeyError('missing fields: %s' % ', '.join(sorted(missing)))
    return record


def encode(record):
    return pack(checked_record(record), FIELDS, WIDTH)


def decode(word):
    return unpack(word, FIELDS, WIDTH)


# ---------------------------------------------------------------- indexed form
# Each read and write channel names its address generator by an index into
# one of two descriptor tables. The generator of an idle channel is interned
# as well, so that decoding gives back every field.

def generator_of(record, channel):
    return tuple(record['%s_%s' % (channel, part)] for part in GENERATOR_PARTS)


def encode_descriptor(generator):
    return pack(dict(zip(GENERATOR_PARTS, generator)), DESCRIPTOR_FIELDS, DESCRIPTOR_WIDTH)


def decode_descriptor(word):
    values = unpack(word, DESCRIPTOR_FIELDS, DESCRIPTOR_WIDTH)
    return tuple(values[part] for part in GENERATOR_PARTS)


def encode_indexed(records):
    """Returns the indexed words and the read and write descriptor tables."""
    tables = {'read': [], 'write': []}

    def intern(kind, generator):
        table = tables[kind]
        if generator not in table:
            if len(table) == TABLE_ENTRIES:
                raise ValueError('more than %d %s address generators' % (TABLE_ENTRIES, kind))
            encode_descriptor(generator)
            table.append(generator)
        return table.index(generator)

    words = []
    for record in records:
        checked_record(record)
        values = {name: value for name, value in record.items()}
        for kind, channels in (('read', READ_CHANNELS), ('write', WRITE_CHANNELS)):
            for channel in channels:
                values[channel + '_index'] = intern(kind, generator_of(record, channel))
        words.append(pack(values, INDEXED_FIELDS, INDEXED_WIDTH))
    reads = [encode_descriptor(generator) for generator in tables['read']]
    writes = [encode_descriptor(generator) for generator in tables['write']]
    return words, reads, writes


def decode_indexed(word, reads, writes):
    values = unpack(word, INDEXED_FIELDS, INDEXED_WIDTH)
    record = {}
    for name, _, _ in FIELDS:
        if name in values:
            record[name] = values[name]
    for table, channels in ((reads, READ_CHANNELS), (writes, WRITE_CHANNELS)):
        for channel in channels:
            index = values[channel + '_index']
            if index >= len(table):
                raise ValueError('%s names descriptor %d of %d' % (channel, index, len(table)))
            for part, value in zip(GENERATOR_PARTS, decode_descriptor(table[index])):
                record['%s_%s' % (channel, part)] = value
    return checked_record(record)


# ---------------------------------------------------------------- record builder

# register-file stage codes of an address: none, the group's stage, the
# stage before it and the stage after it in the sweep's order
STAGE_NONE, STAGE_OWN, STAGE_BEFORE, STAGE_AFTER = range(4)


def rf(base, inner=0, outer=0, stage=STAGE_NONE):
    return {'base': base, 'stage': stage, 'inner': inner, 'outer': outer}


def read(memory, base, inner=0, outer=0, stage=0):
    return {'mem': MEMORY_CODES[memory], 'base': base, 'inner': inner, 'outer': outer, 'stage': stage}


def write(memory, source, base, inner=0, outer=0, stage=0):
    entry = read(memory, base, inner, outer, stage)
    entry['src'] = source
    return entry


def count_fields(prefix, count):
    if count == 'nx':
        return {prefix + '_sel': CNT_NX, prefix: 0}
    if count == 'nu':
        return {prefix + '_sel': CNT_NU, prefix: 0}
    if not isinstance(count, int) or not 1 <= count <= 16:
        raise ValueError('count %r is neither nx, nu nor 1 to 16' % (count,))
    return {prefix + '_sel': CNT_CONST, prefix: count - 1}


# words a unit of KSET's bank stride; 8 only in the what-if of more
# register-file words
STRIDE_UNIT = 4


def loop_arg(down, stages, start=START_FIRST, banks=3, stride=32):
    """KSET argument: direction in bit 9, S in bits 8 and 7, start in 6 and
    5, three banks in bit 4 and the bank stride / 4 in bits 3 to 0."""
    if not 1 <= stages <= 3 or not 0 <= start <= 2 or banks not in (2, 3) or stride % STRIDE_UNIT or \
            not 0 <= stride <= 15 * STRIDE_UNIT:
        raise ValueError('KSET with S = %r, start %r, %r banks of stride %r' % (stages, start, banks, stride))
    return ((1 if down else 0) << 9) | (stages << 7) | (start << 5) | ((banks - 2) << 4) | (stride // STRIDE_UNIT)


def stream_count(count):
    """Count of a stream as SSET's target holds it: 0 to 15 for 1 to 16,
    then nx and nu."""
    if count == 'nx':
        return STREAM_COUNT_NX
    if count == 'nu':
        return STREAM_COUNT_NU
    if not isinstance(count, int) or not 1 <= count <= 16:
        raise ValueError('stream count %r is neither nx, nu nor 1 to 16' % (count,))
    return count - 1


def stream_arg(load=None, store=None, moff=0):
    """SSET argument: load setup in bit 9 with its stream in bit 8, store
    setup in bit 7 with its stream in bit 6, and the load capture's mask
    offset in bits 5 to 3."""
    if load is None and store is None:
        raise ValueError('SSET sets up no stream')
    if load not in (None, 0, 1) or store not in (None, 0, 1) or not 0 <= moff <= 7 or (moff and load is None):
        raise ValueError('SSET of load stream %r, store stream %r, offset %r' % (load, store, moff))
    arg = moff << 3
    if load is not None:
        arg |= (2 | load) << 8
    if store is not None:
        arg |= (2 | store) << 6
    return arg


def stream_target(inner, outer=1):
    """SSET target: inner count in bits 9 to 5, outer count in 4 to 0."""
    return (stream_count(inner) << 5) | stream_count(outer)


def compare_arg(x, y):
    """CHECK argument: x in bits 9 to 5, y in bits 4 to 0."""
    return (x << 5) | y


def instruction(**options):
    """A record of every field, zero unless given.

    Besides the fields themselves it takes inner and outer (counts: 1 to
    16, 'nx' or 'nu'), a, b, c, d, laddr and kaddr from rf(), r0 to r3 from
    read(), w0 and w1 from write(), bc as one code or eight codes by PE,
    pass_tile as a pair, ctl by name, loop=(down, S, start),
    compare=(x, y) and stream=dict(load=, store=, inner=, outer=, moff=)
    for SSET.
    """
    record = dict(DEFAULTS)
    for name, value in options.items():
        if name in ('inner', 'outer'):
            record.update(count_fields('ni' if name == 'inner' else 'no', value))
        elif name in ('a', 'b', 'c', 'd', 'laddr', 'kaddr', 'r0', 'r1', 'r2', 'r3', 'w0', 'w1'):
            for part, part_value in value.items():
                key = '%s_%s' % (name, part)
                if key not in DEFAULTS:
                    raise KeyError('unknown field %s' % key)
                record[key] = part_value
        elif name == 'bc':
            codes = [value] * 8 if isinstance(value, int) else list(value)
            if len(codes) != 8:
                raise ValueError('bc takes one code or eight')
            for pe, code in enumerate(codes):
                record['bc%d' % pe] = code
        elif name == 'pass_tile':
            record['pass_tile0'], record['pass_tile1'] = value
        elif name == 'ctl' and isinstance(value, str):
            record['ctl'] = CTL_NAMES.index(value)
        elif name == 'loop':
            record['arg'] = loop_arg(*value)
        elif name == 'compare':
            record['arg'] = compare_arg(*value)
        elif name == 'stream':
            setup = dict(value)
            counts = (setup.pop('inner', 1), setup.pop('outer', 1))
            record['ctl'] = CTL_SSET
            record['arg'] = stream_arg(**setup)
            record['target'] = stream_target(*counts)
        elif name in DEFAULTS:
            record[name] = value
        else:
            raise KeyError('unknown field %s' % name)
    return record


def wait(cycles):
    """Instructions that enable nothing for the given number of cycles."""
    out = []
    while cycles > 0:
        if cycles >= 16:
            rounds = min(cycles // 16, 16)
            out.append(instruction(inner=16, outer=rounds))
            cycles -= 16 * rounds
        else:
            out.append(instruction(inner=cycles))
            cycles = 0
    return out
