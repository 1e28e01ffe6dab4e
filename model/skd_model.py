#!/usr/bin/env python3
# ============================================================================
# skd_model.py  --  reference model of the selective skip decoder
# ============================================================================

import argparse
import random
import sys

# ---------------------------------------------------------------- error causes
LVL_HEADER = 0
LVL_OVERRUN = 1
VAL_HEADER = 2
VAL_OVERRUN = 3
VAL_COUNT = 4
SEL_LENGTH = 5
LIMIT = 6

ERROR_NAMES = ["LVL_HEADER", "LVL_OVERRUN", "VAL_HEADER", "VAL_OVERRUN",
               "VAL_COUNT", "SEL_LENGTH", "LIMIT"]

# ---------------------------------------------------------------- page limits
BEAT_BYTES = 32
LEVEL_PAGE_BYTES = 4096
VALUE_PAGE_BYTES = 8192
MAX_ROWS = 16384
MAX_ENTRIES = 65535
ROWS_PER_BEAT = 256
MAX_RLE_COUNT = 65535
MAX_GROUPS = 8191


class PageError(Exception):
    def __init__(self, cause, text):
        super().__init__(text)
        self.cause = cause


def bit(cause):
    return 1 << cause


def error_text(bits):
    return "|".join(ERROR_NAMES[i] for i in range(7) if bits >> i & 1) or "none"


# ============================================================================
# RLE/bit-packed hybrid encoding
# ============================================================================

# A run is ("rle", count, value) or ("bp", values), where len(values) is a
# multiple of eight.

def encode_varint(number):
    out = bytearray()
    while True:
        low = number & 0x7F
        number >>= 7
        if number:
            out.append(low | 0x80)
        else:
            out.append(low)
            return bytes(out)


def pack_bits(values, width):
    acc = 0
    for index, value in enumerate(values):
        acc |= (value & ((1 << width) - 1)) << (index * width)
    return acc.to_bytes((len(values) * width + 7) // 8, "little")


def unpack_bits(data, width, count):
    acc = int.from_bytes(data, "little")
    mask = (1 << width) - 1
    return [(acc >> (index * width)) & mask for index in range(count)]


def encode_run(run, width):
    if run[0] == "rle":
        _, count, value = run
        return encode_varint(count << 1) + value.to_bytes((width + 7) // 8, "little")
    values = run[1]
    groups = len(values) // 8
    return encode_varint(groups << 1 | 1) + pack_bits(values, width)


def encode_hybrid(runs, width):
    return b"".join(encode_run(run, width) for run in runs)


def decode_hybrid(data, width, header_error, overrun_error):
    """Return the runs of a section, or raise PageError."""
    runs = []
    position = 0
    while position < len(data):
        header = 0
        for shift in range(4):
            if position >= len(data):
                raise PageError(overrun_error, "run header passes the section end")
            byte = data[position]
            position += 1
            if shift == 3:
                raise PageError(header_error, "run header longer than three bytes")
            header |= (byte & 0x7F) << (7 * shift)
            if not byte & 0x80:
                break
        count = header >> 1
        if count == 0:
            raise PageError(header_error, "run of zero count")
        if header & 1 == 0:
            length = (width + 7) // 8
            if position + length > len(data):
                raise PageError(overrun_error, "RLE value passes the section end")
            value = int.from_bytes(data[position:position + length], "little")
            position += length
            if value >> width:
                raise PageError(header_error, "RLE value wider than the field")
            runs.append(("rle", count, value))
        else:
            length = count * width
            if position + length > len(data):
                raise PageError(overrun_error, "bit-packed run passes the section end")
            runs.append(("bp", unpack_bits(data[position:position + length], width, count * 8)))
            position += length
    return runs


def expand_runs(runs):
    values = []
    for run in runs:
        if run[0] == "rle":
            values.extend([run[2]] * run[1])
        else:
            values.extend(run[1])
    return values


def run_length(run):
    return run[1] if run[0] == "rle" else len(run[1])


# ============================================================================
# Run builders
# ============================================================================

def runs_rle(values):
    """Greedy RLE, one run per stretch of equal values."""
    runs = []
    index = 0
    while index < len(values):
        end = index
        while end < len(values) and values[end] == values[index] and end - index < MAX_RLE_COUNT:
            end += 1
        runs.append(("rle", end - index, values[index]))
        index = end
    return runs


def runs_packed(values, group_limit=MAX_GROUPS):
    """Bit-packed runs of up to group_limit groups; the last is zero padded."""
    runs = []
    index = 0
    while index < len(values):
        chunk = list(values[index:index + group_limit * 8])
        index += len(chunk)
        chunk += [0] * (-len(chunk) % 8)
        runs.append(("bp", chunk))
    return runs


def runs_mixed(values, rng, packed_share=0.5):
    """Random mix: bit-packed stretches of whole groups and RLE stretches."""
    runs = []
    index = 0
    while index < len(values):
        left = len(values) - index
        if rng.random() < packed_share:
            groups = rng.randint(1, 6)
            if groups * 8 >= left:
                runs.extend(runs_packed(values[index:]))
                break
            runs.append(("bp", list(values[index:index + groups * 8])))
            index += groups * 8
        else:
            end = index + 1
            while end < len(values) and values[end] == values[index] and end - index < MAX_RLE_COUNT:
                end += 1
            runs.append(("rle", end - index, values[index]))
            index = end
    return runs


def runs_of_lengths(values, lengths, packed_every=0):
    """RLE runs of the given lengths in turn (each run holds one repeated value)."""
    runs = []
    index = 0
    turn = 0
    while index < len(values):
        length = min(lengths[turn % len(lengths)], len(values) - index)
        if packed_every and turn % packed_every == 0 and length % 8 == 0:
            runs.append(("bp", list(values[index:index + length])))
        else:
            runs.append(("rle", length, values[index]))
        index += length
        turn += 1
    return runs


def values_for_runs(lengths, total, width, rng):
    """Values that are constant within each run of the given lengths."""
    values = []
    turn = 0
    while len(values) < total:
        length = min(lengths[turn % len(lengths)], total - len(values))
        values.extend([rng.getrandbits(width)] * length)
        turn += 1
    return values


# ============================================================================
# Pages
# ============================================================================

class Column:
    """One page of a column: levels, level widths and defined values."""

    def __init__(self, rep, dfn, rep_width, def_width, max_def, values, value_width):
        self.rep = rep
        self.dfn = dfn
        self.rep_width = rep_width
        self.def_width = def_width
        self.max_def = max_def
        self.values = values
        self.value_width = value_width

    @property
    def entries(self):
        return len(self.rep)

    def row_starts(self):
        return [index for index, level in enumerate(self.rep) if level == 0]

    @property
    def rows(self):
        return len(self.row_starts())

    @property
    def defined(self):
        return sum(1 for level in self.dfn if level == self.max_def)


def flat_column(rows, value_width, rng, values=None):
    if values is None:
        values = [rng.getrandbits(value_width) for _ in range(rows)]
    return Column([0] * rows, [0] * rows, 0, 0, 0, values, value_width)


def nullable_column(rows, value_width, rng, null_share=0.3, def_width=1, max_def=1):
    dfn = []
    for _ in range(rows):
        if rng.random() < null_share:
            dfn.append(rng.randrange(0, max_def))
        else:
            dfn.append(max_def)
    values = [rng.getrandbits(value_width) for level in dfn if level == max_def]
    return Column([0] * rows, dfn, 0, def_width, max_def, values, value_width)


def repeated_column(row_lengths, value_width, rng, null_share=0.2, rep_width=1,
                    def_width=2, max_def=2, max_rep=1):
    rep = []
    dfn = []
    for length in row_lengths:
        for position in range(length):
            rep.append(0 if position == 0 else rng.randint(1, max_rep))
            if rng.random() < null_share:
                dfn.append(rng.randrange(0, max_def))
            else:
                dfn.append(max_def)
    values = [rng.getrandbits(value_width) for level in dfn if level == max_def]
    return Column(rep, dfn, rep_width, def_width, max_def, values, value_width)


def encode_level_page(entries, rep_width, def_width, max_def, rep_runs, def_runs, reserved=b"\0\0\0",
                      rep_length=None, def_length=None):
    rep_bytes = encode_hybrid(rep_runs, rep_width) if rep_width else b""
    def_bytes = encode_hybrid(def_runs, def_width) if def_width else b""
    out = bytearray()
    out += entries.to_bytes(2, "little")
    out += bytes([rep_width, def_width, max_def])
    out += reserved
    out += (len(rep_bytes) if rep_length is None else rep_length).to_bytes(4, "little")
    out += rep_bytes
    out += (len(def_bytes) if def_length is None else def_length).to_bytes(4, "little")
    out += def_bytes
    return bytes(out)


def encode_value_page(width, runs, reserved=b"\0\0\0", length=None, width_byte=None):
    section = encode_hybrid(runs, width)
    out = bytearray()
    out.append(width if width_byte is None else width_byte)
    out += reserved
    out += (len(section) if length is None else length).to_bytes(4, "little")
    out += section
    return bytes(out)


def encode_selection_page(selected, rows, beats=None):
    if beats is None:
        beats = max(1, (rows + ROWS_PER_BEAT - 1) // ROWS_PER_BEAT)
    acc = 0
    for row in selected:
        acc |= 1 << row
    return acc.to_bytes(beats * BEAT_BYTES, "little")


def level_runs(levels, width, style, rng):
    if width == 0:
        return []
    if style == "rle":
        return runs_rle(levels)
    if style == "bp":
        return runs_packed(levels)
    return runs_mixed(levels, rng)


def value_runs(values, style, rng, lengths=None):
    if style == "rle":
        return runs_rle(values)
    if style == "bp":
        return runs_packed(values)
    if style == "lengths":
        return runs_of_lengths(values, lengths)
    return runs_mixed(values, rng)


def encode_column(column, rng, level_style="mixed", value_style="mixed", runs=None):
    """Return (level page bytes, value page bytes) of a column."""
    rep_runs = level_runs(column.rep, column.rep_width, level_style, rng)
    def_runs = level_runs(column.dfn, column.def_width, level_style, rng)
    level_bytes = encode_level_page(column.entries, column.rep_width, column.def_width,
                                    column.max_def, rep_runs, def_runs)
    if runs is None:
        runs = value_runs(column.values, value_style, rng)
    value_bytes = encode_value_page(column.value_width, runs)
    return level_bytes, value_bytes


# ============================================================================
# Page decoder
# ============================================================================

def pad_to_beats(data):
    beats = max(1, (len(data) + BEAT_BYTES - 1) // BEAT_BYTES)
    return bytes(data) + bytes(beats * BEAT_BYTES - len(data))


def beat_count(data):
    return max(1, (len(data) + BEAT_BYTES - 1) // BEAT_BYTES)


def decode_level_page(data):
    """Return (rep levels, def levels, max_def) of a padded level page."""
    if beat_count(data) * BEAT_BYTES > LEVEL_PAGE_BYTES:
        raise PageError(LIMIT, "level page over 4,096 bytes")
    data = pad_to_beats(data)
    entries = int.from_bytes(data[0:2], "little")
    rep_width, def_width, max_def = data[2], data[3], data[4]
    if entries == 0:
        raise PageError(LVL_HEADER, "entry count 0")
    if rep_width > 4 or def_width > 4:
        raise PageError(LVL_HEADER, "level width over 4 or reserved bits set")
    if any(data[5:8]):
        raise PageError(LVL_HEADER, "reserved header bytes not zero")
    if max_def >= 1 << def_width or max_def > 15:
        raise PageError(LVL_HEADER, "maximum definition level out of range")
    sections = []
    position = 8
    for width in (rep_width, def_width):
        length = int.from_bytes(data[position:position + 4], "little")
        position += 4
        if width == 0:
            if length:
                raise PageError(LVL_HEADER, "section of a zero width not empty")
            sections.append([0] * entries)
            continue
        if position + length > len(data):
            raise PageError(LVL_OVERRUN, "level section passes the page end")
        levels = expand_runs(decode_hybrid(data[position:position + length], width,
                                           LVL_HEADER, LVL_OVERRUN))
        position += length
        if not entries <= len(levels) < entries + 8:
            raise PageError(LVL_OVERRUN, "section holds %d levels for %d entries" % (len(levels), entries))
        sections.append(levels[:entries])
    rep, dfn = sections
    if rep[0] != 0:
        raise PageError(LVL_HEADER, "first entry does not start a row")
    if rep.count(0) > MAX_ROWS:
        raise PageError(LIMIT, "more than 16,384 rows")
    return rep, dfn, max_def


def decode_value_page(data):
    """Return (width, runs, values) of a padded value page."""
    if beat_count(data) * BEAT_BYTES > VALUE_PAGE_BYTES:
        raise PageError(LIMIT, "value page over 8,192 bytes")
    data = pad_to_beats(data)
    width = data[0]
    if not 1 <= width <= 32:
        raise PageError(VAL_HEADER, "value width %d" % width)
    if any(data[1:4]):
        raise PageError(VAL_HEADER, "reserved bytes not zero")
    length = int.from_bytes(data[4:8], "little")
    if 8 + length > len(data):
        raise PageError(VAL_OVERRUN, "encoded length passes the page end")
    runs = decode_hybrid(data[8:8 + length], width, VAL_HEADER, VAL_OVERRUN)
    return width, runs, expand_runs(runs)


# Bits that an error page may also set besides its own cause, because a
# malformed page leaves the counts that the other checks need undefined.
MAY_ALSO = {
    LVL_HEADER: bit(LVL_OVERRUN) | bit(VAL_COUNT) | bit(SEL_LENGTH) | bit(LIMIT),
    LVL_OVERRUN: bit(LVL_HEADER) | bit(VAL_COUNT) | bit(SEL_LENGTH) | bit(LIMIT),
    VAL_HEADER: bit(VAL_OVERRUN) | bit(VAL_COUNT) | bit(LIMIT),
    VAL_OVERRUN: bit(VAL_HEADER) | bit(VAL_COUNT),
    VAL_COUNT: 0,
    SEL_LENGTH: 0,
    LIMIT: bit(LVL_HEADER) | bit(LVL_OVERRUN) | bit(VAL_HEADER) | bit(VAL_OVERRUN)
           | bit(VAL_COUNT) | bit(SEL_LENGTH),
}


class PageResult:
    def __init__(self):
        self.rep = None
        self.dfn = None
        self.max_def = None
        self.row_of_entry = []
        self.values = None
        self.rows = None
        self.slots = []
        self.must = 0
        self.may = 0
        self.notes = []
        self.beat_first_slot = []

    @property
    def ok(self):
        return self.must == 0


def decode_page(level_data, value_data, select_data):
    """Full decode of a page, filtered by the selection."""
    result = PageResult()
    try:
        result.rep, result.dfn, result.max_def = decode_level_page(level_data)
    except PageError as error:
        result.must |= bit(error.cause)
        result.notes.append(str(error))
    try:
        _, _, result.values = decode_value_page(value_data)
    except PageError as error:
        result.must |= bit(error.cause)
        result.notes.append(str(error))
    select_beats = beat_count(select_data)
    if result.rep is not None:
        result.rows = result.rep.count(0)
        if select_beats != (result.rows + ROWS_PER_BEAT - 1) // ROWS_PER_BEAT:
            result.must |= bit(SEL_LENGTH)
            result.notes.append("selection of %d beats for %d rows" % (select_beats, result.rows))
        if result.values is not None:
            defined = sum(1 for level in result.dfn if level == result.max_def)
            if not defined <= len(result.values) < defined + 8:
                result.must |= bit(VAL_COUNT)
                result.notes.append("%d values for %d defined entries" % (len(result.values), defined))
    for cause in range(7):
        if result.must >> cause & 1:
            result.may |= MAY_ALSO[cause]
    result.may &= ~result.must
    if not result.ok:
        return result

    selection = int.from_bytes(select_data, "little")
    value_index = 0
    row = -1
    for rep, dfn in zip(result.rep, result.dfn):
        if rep == 0:
            row += 1
            if row % ROWS_PER_BEAT == 0:
                result.beat_first_slot.append(len(result.slots))
        selected = selection >> row & 1
        if dfn == result.max_def:
            if selected:
                result.slots.append((result.values[value_index], 0))
            value_index += 1
        elif selected:
            result.slots.append((0, 1))
    return result


# ============================================================================
# Stream words
# ============================================================================

def stream_words(data):
    """257-bit words {tlast, tdata} of a page, byte k of a beat at tdata[8k+7:8k]."""
    data = pad_to_beats(data)
    beats = len(data) // BEAT_BYTES
    words = []
    for index in range(beats):
        word = int.from_bytes(data[index * BEAT_BYTES:(index + 1) * BEAT_BYTES], "little")
        if index == beats - 1:
            word |= 1 << 256
        words.append(word)
    return words


# ============================================================================
# Self-test
# ============================================================================

# Hand-worked pages: (name, level bytes, value bytes, selection bytes, slots, errors)
def hand_cases():
    cases = []

    # flat, width 7, RLE run of 3 then one group of eight; rows 0, 2 and 9 selected
    level = bytes([11, 0, 0, 0, 0, 0, 0, 0]) + bytes(4) + bytes(4)
    section = bytes([0x06, 0x55]) + bytes([0x03]) + pack_bits([1, 2, 3, 4, 5, 6, 7, 8], 7)
    value = bytes([7, 0, 0, 0, len(section), 0, 0, 0]) + section
    select = (1 | 1 << 2 | 1 << 9).to_bytes(32, "little")
    cases.append(("flat rle and packed", level, value, select,
                  [(0x55, 0), (0x55, 0), (7, 0)], 0))

    # nullable, DW 1, MD 1: levels 1 0 1 1 as one packed group (0b1101 = 0x0D)
    definition = bytes([0x03, 0x0D])
    level = bytes([4, 0, 0, 1, 1, 0, 0, 0]) + bytes(4) + bytes([len(definition), 0, 0, 0]) + definition
    section = bytes([0x06]) + (0x1ABCD).to_bytes(3, "little")
    value = bytes([17, 0, 0, 0, len(section), 0, 0, 0]) + section
    select = (0b1110).to_bytes(32, "little")
    cases.append(("nullable packed levels", level, value, select,
                  [(0, 1), (0x1ABCD, 0), (0x1ABCD, 0)], 0))

    # repeated: rows of 2, 1 and 3 entries; rep 0 1 0 0 1 1 in RLE runs
    repetition = bytes([0x02, 0, 0x02, 1, 0x04, 0, 0x04, 1])
    level = bytes([6, 0, 1, 0, 0, 0, 0, 0]) + bytes([len(repetition), 0, 0, 0]) + repetition + bytes(4)
    section = bytes([0x03]) + (0x0403020100).to_bytes(8, "little") * 4
    value = bytes([32, 0, 0, 0, len(section), 0, 0, 0]) + section
    select = (0b101).to_bytes(32, "little")
    cases.append(("repeated", level, value, select,
                  [(0x03020100, 0), (0x00000004, 0), (0x00000004, 0), (0x03020100, 0),
                   (0x00000004, 0)], 0))

    # value count short by one
    level = bytes([3, 0, 0, 0, 0, 0, 0, 0]) + bytes(8)
    section = bytes([0x04, 0x01])
    value = bytes([1, 0, 0, 0, len(section), 0, 0, 0]) + section
    cases.append(("value count", level, value, bytes(32), [], bit(VAL_COUNT)))

    # selection one beat too long
    value = bytes([1, 0, 0, 0, 2, 0, 0, 0, 0x06, 0x01])
    cases.append(("selection length", level, value, bytes(64), [], bit(SEL_LENGTH)))

    # run header of four bytes
    section = bytes([0x86, 0x80, 0x80, 0x00, 0x01])
    value = bytes([1, 0, 0, 0, len(section), 0, 0, 0]) + section
    cases.append(("long run header", level, value, bytes(32), [], bit(VAL_HEADER)))
    return cases


def selftest(verbose=True):
    rng = random.Random(7)
    failures = []

    # hybrid round trips
    for trial in range(300):
        width = rng.choice([1, 2, 3, 4, 7, 8, 10, 17, 24, 31, 32])
        count = rng.randint(1, 400)
        values = [rng.getrandbits(width) if rng.random() < 0.5 else 0 for _ in range(count)]
        for style in ("rle", "bp", "mixed"):
            runs = value_runs(values, style, rng)
            decoded = expand_runs(decode_hybrid(encode_hybrid(runs, width), width, VAL_HEADER, VAL_OVERRUN))
            if decoded[:count] != values or len(decoded) - count >= 8:
                failures.append("round trip width %d style %s" % (width, style))

    # column round trips
    for trial in range(60):
        width = rng.choice([1, 7, 17, 32])
        kind = trial % 3
        if kind == 0:
            column = flat_column(rng.randint(1, 600), width, rng)
        elif kind == 1:
            column = nullable_column(rng.randint(1, 600), width, rng)
        else:
            column = repeated_column([rng.randint(1, 5) for _ in range(rng.randint(1, 200))], width, rng)
        level_data, value_data = encode_column(column, rng)
        selected = [row for row in range(column.rows) if rng.random() < 0.5]
        result = decode_page(level_data, value_data, encode_selection_page(selected, column.rows))
        expected = []
        value_index = 0
        row = -1
        for rep, dfn in zip(column.rep, column.dfn):
            row += rep == 0
            if dfn == column.max_def:
                if row in selected:
                    expected.append((column.values[value_index], 0))
                value_index += 1
            elif row in selected:
                expected.append((0, 1))
        if not result.ok or result.slots != expected:
            failures.append("column trial %d: %s" % (trial, result.notes))

    # hand-worked pages
    for name, level, value, select, slots, errors in hand_cases():
        result = decode_page(level, value, select)
        if result.must != errors or (errors == 0 and result.slots != slots):
            failures.append("hand case '%s': slots %s errors %s" % (name, result.slots, error_text(result.must)))

    for line in failures:
        print("FAIL " + line)
    if verbose:
        print("selftest %s (%d failures)" % ("PASS" if not failures else "FAIL", len(failures)))
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Reference model of the selective skip decoder")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    arguments = parser.parse_args()
    if arguments.selftest:
        sys.exit(0 if selftest() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
