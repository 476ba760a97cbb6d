import argparse
import filecmp
import gzip
import sys
import tempfile
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.deflate import (STORED, FIXED, DYNAMIC, END_OF_BLOCK, LENGTH_BASE, MAX_MATCH, DISTANCE_BASE,
                           DISTANCE_EXTRA, WINDOW_SIZE, distance_symbol, dynamic_lengths, length_symbol,
                           run_length_symbols, write_dynamic_header, write_fixed, write_stored)
from model.gzipgen import Stream, StreamBuilder, member_header
from model.inflate import (END_OK, END_BAD_BLOCK_TYPE, END_BAD_CODE, END_BAD_DISTANCE, END_NOT_ON_BOUNDARY,
                           END_BAD_STORED_LENGTH, END_BAD_MEMBER_HEADER, END_DATA_EXHAUSTED, Inflater, checkpoints)
from model.slice import END_BAD_DESCRIPTOR, Case, window_of
from model.text import WORDS, Random, binary, english, word, zeros

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
WORD_PATTERNS = [b" and ", b"with", b"river", b"stone"]

# 31 byte classes, so that transitions of classes 16 to 31 come from transition macros 2 and 3
PANGRAM_PATTERNS = [b"the ", b"quick", b"brown", b"fox", b"jumps", b"over", b"lazy", b"dog.", b"with", b"years",
                    b"which", b"What", b"The"]

# a complete code length code over all 19 symbols, with lengths 2 to 7
SPREAD_CODE_LENGTHS = [2, 2, 3, 3, 4, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7, 7, 7, 7, 7]


def checked(builder):
    stream = builder.finish()
    if stream.well_formed:
        blocks, windows, data = checkpoints(stream.compressed)
        assert data == stream.data
        assert blocks == stream.blocks
        assert all(window == window_of(data, block.start) for block, window in zip(blocks, windows))
    else:
        rejected(stream)
    return stream


def rejected(stream):
    # python's gzip module reads every member but passes reserved FLG bits, which zlib refuses
    for decompress in (gzip.decompress, lambda data: zlib.decompress(data, 31)):
        try:
            decompress(stream.compressed)
        except (OSError, EOFError, zlib.error):
            return
    raise AssertionError("a stream that is malformed on purpose decodes with zlib")


def text_stream(seed, sizes, types):
    rng = Random(seed)
    builder = StreamBuilder()
    builder.begin_member(name=b"text.txt")
    for index, (size, block_type) in enumerate(zip(sizes, types)):
        builder.block(block_type, data=english(rng, size), final=index == len(sizes) - 1)
    builder.end_member()
    return builder


def three_byte_tokens(rng, history, count, alternate):
    """back-to-back 3-byte matches, or a literal before each of them"""
    tokens = []
    position = history
    for _ in range(count):
        if alternate:
            tokens.append(rng.choice(b"etaoin shrdlu"))
            position += 1
        if rng.below(4) == 0:
            distance = rng.between(1, 16)
        else:
            distance = rng.between(1, min(position, 32768))
        tokens.append((3, distance))
        position += 3
    return tokens


def skewed_literals(rng):
    """fibonacci counts of 17 letters, so that the literal code needs the full 15 bits"""
    counts = [1, 2]
    while len(counts) < 17:
        counts.append(counts[-1] + counts[-2])
    data = bytearray()
    for letter, count in zip(b"etaoinshrdlucmfwy", counts):
        data += bytes([letter]) * count
    for index in range(len(data) - 1, 0, -1):
        other = rng.below(index + 1)
        data[index], data[other] = data[other], data[index]
    return bytes(data)


def ten_bit_tokens(rng, literal_lengths, length_symbols):
    """literals with the given code lengths, and one match for each length symbol, so that end of block and
    every length symbol get 10-bit codes behind all literal codes"""
    tokens = []
    for letter, bits in zip(b"etaoinsh", literal_lengths):
        tokens += [letter] * (1 << (10 - bits))
    for symbol in length_symbols:
        index = symbol - 257
        top = MAX_MATCH if index == 28 else LENGTH_BASE[index + 1] - 1
        tokens.append((rng.between(LENGTH_BASE[index], top), rng.between(1, 4096)))
    for index in range(len(tokens) - 1, 0, -1):
        other = rng.below(index + 1)
        tokens[index], tokens[other] = tokens[other], tokens[index]
    return tokens


# complete codes of up to 15 bits in both alphabets, as symbols by code length. the first puts end of block and
# every length symbol among the 15-bit codes, the second spreads them from 10 to 15 bits, and the distance codes
# have two and nine codes of 13 bits
DEEP_TREES = [
    ({**{bits: [letter] for bits, letter in zip(range(1, 11), b" etaonishr")},
      15: list(b"dl") + list(range(END_OF_BLOCK, 286))},
     {**{bits: [symbol] for bits, symbol in zip(range(1, 12), [0, 3, 6, 9, 12, 16, 18, 21, 24, 27, 29])},
      13: [2, 26], 14: [8, 17], 15: [1, 11, 20, 28]}),
    ({1: list(b"e"), 2: list(b" "), 3: list(b"t"), 4: list(b"a"), 5: list(b"c"), 6: list(b"n"),
      10: list(range(265, 277)), 11: list(b"dsi"), 12: list(b"h") + list(range(277, 281)),
      13: list(b"rl") + [281, 282], 14: list(b"$/") + [283, 284],
      15: list(range(END_OF_BLOCK, 265)) + [285] + list(b";o:!G,")},
     {**{bits: [symbol] for bits, symbol in zip(range(1, 10), [4, 0, 8, 12, 16, 20, 24, 28, 29])},
      12: [1, 2], 13: [3, 5, 6, 7, 9, 10, 11, 13, 14], 14: [15, 17, 18, 19], 15: [21, 22, 23, 25]}),
]


def tree_lengths(groups, size):
    lengths = [0] * size
    for bits, symbols in groups.items():
        for symbol in symbols:
            assert lengths[symbol] == 0
            lengths[symbol] = bits
    assert sum(1 << (15 - bits) for bits in lengths if bits) == 1 << 15, "code not complete"
    return lengths


def deep_tokens(rng, literal_lengths, distance_lengths, history):
    """every literal and distance code of the tree, every length symbol at both ends of its extra bits and
    between, and overlapping copies below 16 bytes"""
    literals = [symbol for symbol in range(END_OF_BLOCK) if literal_lengths[symbol]]
    distances = [symbol for symbol in range(30) if distance_lengths[symbol]]
    lengths = []
    for symbol in range(257, 286):
        if not literal_lengths[symbol]:
            continue
        index = symbol - 257
        low = LENGTH_BASE[index]
        high = MAX_MATCH if index == 28 else LENGTH_BASE[index + 1] - 1
        span = list(range(low, high + 1))
        lengths += span if len(span) <= 4 else [low, high] + [rng.between(low + 1, high - 1) for _ in range(3)]
    near = [symbol for symbol in distances if DISTANCE_BASE[symbol] < 16]

    # literals as words of the tree's letters, so that the patterns still hit between the copies
    words = [entry.encode() for entry in WORDS if set(entry.encode()) <= set(literals)]
    items = [[letter] for letter in literals]
    items += [list(word(rng, words) + b" ") for _ in range(3 * len(lengths))]
    for index, length in enumerate(lengths):
        symbol = rng.choice(near) if index % 4 == 0 else distances[(index - index // 4 - 1) % len(distances)]
        items.append([(length, symbol)])
    for index in range(len(items) - 1, 0, -1):
        other = rng.below(index + 1)
        items[index], items[other] = items[other], items[index]

    # distances drawn once the position is known, within the history
    position = history
    placed = []
    for token in [token for item in items for token in item]:
        if isinstance(token, int):
            placed.append(token)
            position += 1
            continue
        length, symbol = token
        top = min(DISTANCE_BASE[symbol] + (1 << DISTANCE_EXTRA[symbol]) - 1, position, WINDOW_SIZE)
        assert top >= DISTANCE_BASE[symbol]
        placed.append((length, rng.between(DISTANCE_BASE[symbol], top)))
        position += length
    matches = [token for token in placed if not isinstance(token, int)]
    assert {length_symbol(length)[0] for length, _ in matches} == {symbol for symbol in range(257, 286)
                                                                    if literal_lengths[symbol]}
    assert {distance_symbol(distance)[0] for _, distance in matches} == set(distances)
    return placed


def joined_runs(tokens):
    """how the code length runs of a block pass from the literal/length list into the distance list"""
    literal_lengths, distance_lengths = dynamic_lengths(tokens)
    literal_count = max(257, max(index for index, length in enumerate(literal_lengths) if length) + 1)
    distance_count = max(1, max(index for index, length in enumerate(distance_lengths) if length) + 1)
    kinds = set()
    position = 0
    for symbol, _, extra in run_length_symbols(literal_lengths[:literal_count] + distance_lengths[:distance_count]):
        count = 1 if symbol < 16 else extra + (11 if symbol == 18 else 3)
        if position < literal_count < position + count:
            kinds.add("across")
        if symbol == 16 and position == literal_count:
            kinds.add("repeat")
        position += count
    return kinds


def workload():
    rng = Random(0x5741)
    case = Case("workload", WORD_PATTERNS, ring_base=0x400, throughput_index=4)
    text = english(rng, 12 * 16384)
    builder = StreamBuilder()
    builder.begin_member(name=b"workload.txt")
    for index in range(24):
        builder.block(DYNAMIC, data=text[8192 * index:8192 * (index + 1)], final=index == 23)
    builder.end_member()
    stream = case.add_stream(checked(builder), skew=0)
    for index in range(12):
        case.add_segment(stream, 16384 * index, 16384, 0x10 + index)
    return case


def short_match():
    rng = Random(0x5348)
    case = Case("short_match", [b"the", b"and", b"ing ", b"e t"], ring_base=0x2000)
    builder = StreamBuilder()
    builder.begin_member(name=b"short.txt")
    builder.block(DYNAMIC, data=english(rng, 3000))
    plan = [(FIXED, False), (DYNAMIC, False), (FIXED, True), (DYNAMIC, True), (DYNAMIC, False), (FIXED, True)]
    for block_type, alternate in plan:
        count = 1000 if alternate else 1365
        tokens = three_byte_tokens(rng, len(builder.member_data), count, alternate)
        builder.block(block_type, tokens=tokens)
    tokens = builder.block(DYNAMIC, data=skewed_literals(rng), mode="literal")
    assert max(dynamic_lengths(tokens)[0]) == 15

    # end of block and the length symbols take the last 10-bit codes, from 1016 in the first block and 1014
    # in the second. the decoder's rank select treats rank 4 apart, which is symbol 265 with an extra bit
    # in both blocks. the two blocks form one segment, so that a wrong end of block shows in the second
    joined = len(builder.blocks)
    rank_rng = Random(0x5442)
    plan = [([1, 2, 3, 4, 5, 6, 7], [257, 258, 259, 265, 270, 275, 280]),
            ([1, 2, 3, 4, 5, 6, 8, 9], [257, 258, 259, 265, 268, 272, 276, 280, 284])]
    for literal_lengths, length_symbols in plan:
        tokens = builder.block(DYNAMIC, tokens=ten_bit_tokens(rank_rng, literal_lengths, length_symbols))
        lengths = dynamic_lengths(tokens)[0]
        assert all(lengths[symbol] == 10 for symbol in [END_OF_BLOCK] + length_symbols)
        assert sorted(length for length in lengths[:END_OF_BLOCK] if length) == literal_lengths
    builder.block(FIXED, data=english(rng, 3000), mode="short")
    builder.block(DYNAMIC, data=english(rng, 3000), mode="alternate")

    # codes of up to 15 bits in both alphabets, every repeat code of the code lengths at its shortest and longest
    tree_rng = Random(0x4454)
    repeats = set()
    for index, (literal_groups, distance_groups) in enumerate(DEEP_TREES):
        literal_lengths = tree_lengths(literal_groups, 286)
        distance_lengths = tree_lengths(distance_groups, 30)
        tokens = deep_tokens(tree_rng, literal_lengths, distance_lengths, len(builder.member_data))
        builder.block(DYNAMIC, tokens=tokens, lengths=(literal_lengths, distance_lengths),
                      final=index == len(DEEP_TREES) - 1)
        for symbol, _, extra in run_length_symbols(literal_lengths) + run_length_symbols(distance_lengths):
            if symbol >= 16:
                repeats.add((symbol, extra))
    assert {(16, 0), (16, 3), (17, 0), (17, 7), (18, 0), (18, 127)} <= repeats
    builder.end_member()
    stream = case.add_stream(checked(builder), skew=5)
    blocks = stream.blocks[:joined + 1] + stream.blocks[joined + 2:]
    for index, block in enumerate(blocks):
        end = stream.blocks[joined + 1].end if index == joined else block.end
        case.add_segment(stream, block.start, end - block.start, 0x30 + index)
    return case


def stored():
    rng = Random(0x5354)
    # 0xff gives the last class word a class of its own, which any class word written in its place would show
    case = Case("stored", [b"river", b"stone", b"\xf0\xf0\xf0", b"\0\0\0\0", b"\xff"], ring_base=0x800)
    builder = StreamBuilder()
    builder.begin_member(name=b"stored.bin")
    builder.block(STORED, data=english(rng, 3000))
    builder.block(STORED, data=binary(rng, 2500))
    builder.block(FIXED, data=english(rng, 2000))
    builder.block(STORED, data=b"\xf0")
    builder.block(FIXED, data=binary(rng, 700))
    builder.block(STORED, data=english(rng, 1500))
    builder.block(STORED, data=b"")
    builder.block(STORED, data=english(rng, 4000) + zeros(40))
    builder.block(DYNAMIC, data=english(rng, 1500))
    builder.block(STORED, data=english(rng, 40000) + binary(rng, 25535), final=True)
    builder.end_member()
    stream = case.add_stream(checked(builder), skew=17)
    starts = [block.start for block in stream.blocks]
    ends = [starts[1], starts[5], starts[8], len(stream.data)]
    begin = 0
    for index, end in enumerate(ends):
        case.add_segment(stream, begin, end - begin, 0x50 + index)
        begin = end
    return case


def straddle():
    rng = Random(0x5354_5241)
    words = [b"river", b"stone", b"light"]
    case = Case("straddle", [zeros(200)] + words, ring_base=0x1000)
    run_start = 6000
    data = zeros(150) + english(rng, run_start - 150) + zeros(300) + english(rng, 8000)

    # cut inside word matches, so that each is found by the segment that holds its last byte
    boundaries = {1, 255, 256, run_start + 100, run_start + 250}
    previous = 256
    for position in range(300, len(data) - 600):
        for word in words:
            if data.startswith(word, position) and position - previous > 700 and abs(position - run_start) > 700:
                boundaries.add(position + 1 + rng.below(len(word) - 1))
                previous = position
    boundaries = sorted(boundaries) + [len(data)]

    builder = StreamBuilder()
    builder.begin_member(name=b"straddle.txt")
    begin = 0
    for index, end in enumerate(boundaries):
        block_type = (FIXED, DYNAMIC, STORED)[index % 3]
        builder.block(block_type, data=data[begin:end], final=end == len(data))
        begin = end
    builder.end_member()
    stream = case.add_stream(checked(builder), skew=31)
    for index, block in enumerate(stream.blocks):
        case.add_segment(stream, block.start, block.end - block.start, 0x60 + index)
    return case


def copies():
    rng = Random(0x434F)
    case = Case("copies", [b"baba", b"cabcab", b"dabcd", b"river", b"stone"], ring_base=0x400)

    # overlapping copies, and copies 32768 bytes back through the window
    builder = StreamBuilder()
    builder.begin_member(name=b"copies.txt")
    builder.block(DYNAMIC, data=english(rng, 20000))
    overlap = []
    for distance in range(1, 16):
        overlap += list(b"abcdefghijklmno"[:distance]) + [(258, distance), (258, distance), (100 + distance, distance)]
    builder.block(FIXED, tokens=overlap)
    builder.block(DYNAMIC, tokens=[ord("x"), (258, 1), (257, 1), ord("y"), (31, 2)] + overlap)
    builder.block(DYNAMIC, data=english(rng, 3000), join_runs=True)

    # one run of code lengths across the two lists, and one repeat of the last literal/length code length
    across = list(b"ab" * 2) + [(258, 1), (258, 2), (258, 3), (258, 4), (227, 1), (227, 2)]
    repeat = list(b"ab" * 3) + [(258, 1), (258, 2), (258, 3), (258, 4), (227, 1), (227, 2)]
    assert joined_runs(across) == {"across"} and joined_runs(repeat) == {"repeat"}
    builder.block(DYNAMIC, tokens=across, join_runs=True)
    builder.block(DYNAMIC, tokens=repeat, join_runs=True)
    far = [(258, 32768), (258, 32768)]
    far += list(b"far copy ") + [(3, 32768), (200, 32768), (4, 32768)]
    far += [(258, 32768)] * 8 + [(10, 9), (258, 32768)]
    builder.block(DYNAMIC, tokens=far)
    builder.block(FIXED, tokens=[(258, 32768), (58, 32768)] + list(b" the end"))
    builder.block(DYNAMIC, data=english(rng, 4000), final=True)
    builder.end_member()
    stream = case.add_stream(checked(builder), skew=3)
    assert stream.blocks[6].start >= 32768
    starts = [block.start for block in stream.blocks] + [len(stream.data)]
    for index, (begin, end) in enumerate([(0, 1), (1, 2), (2, 6), (6, 7), (7, 9)]):
        case.add_segment(stream, starts[begin], starts[end] - starts[begin], 0x70 + index)

    # three members, with segments from a member header and across member boundaries
    builder = StreamBuilder()
    headers = [dict(name=b"part1.txt"),
               dict(name=b"part2.txt", extra=b"RN\x04\x00abcd"),
               dict(name=b"part3.txt", extra=b"RN\x02\x00zz", comment=b"last part", header_crc=True)]
    sizes = [[3000, 3000], [2500, 2500, 2000], [3000, 3000]]
    for header, member in zip(headers, sizes):
        builder.begin_member(**header)
        for index, size in enumerate(member):
            builder.block((DYNAMIC, FIXED)[index % 2], data=english(rng, size), final=index == len(member) - 1)
        builder.end_member()
    members = case.add_stream(checked(builder), skew=0)
    starts = [block.start for block in members.blocks] + [len(members.data)]
    for index, (begin, end) in enumerate([(0, 1), (1, 3), (3, 5), (5, 7)]):
        case.add_segment(members, starts[begin], starts[end] - starts[begin], 0x78 + index)
    assert [segment.member_start for segment in case.segments[-4:]] == [True, False, False, True]
    return case


def literal_without_code(writer):
    """40 literals of an incomplete literal/length code, then a bit pattern that is no code; 15 more bits follow,
    so that the pattern is judged rather than the end of the data"""
    literal_lengths = [0] * 257
    literal_lengths[ord("a")] = 1
    literal_lengths[END_OF_BLOCK] = 2
    write_dynamic_header(writer, literal_lengths, [1], True)
    for _ in range(40):
        writer.write_code(0, 1)
    writer.write_code(3, 2)
    writer.write(0x7FFF, 15)


def malformed():
    rng = Random(0x4D41)
    case = Case("malformed", WORD_PATTERNS, ring_base=0x600)
    good = case.add_stream(checked(text_stream(0x474F, [1500, 1700, 1200, 2000, 1600, 1400, 1800, 1300, 1500,
                                                        1700, 1200, 1600, 1400, 1300, 1100, 1500, 1400],
                                               [DYNAMIC, FIXED, DYNAMIC, STORED, DYNAMIC, FIXED] * 2
                                               + [DYNAMIC, FIXED, STORED, DYNAMIC, FIXED])), skew=9)
    plain = case.add_stream(checked(text_stream(0x504C, [3000, 3000, 3000, 3000],
                                                [DYNAMIC, DYNAMIC, FIXED, DYNAMIC])), skew=21)
    bad = []
    end_bytes = {}

    def crafted(write, produced=b"", prefix=1500, prefix_type=FIXED, **header):
        builder = StreamBuilder()
        builder.begin_member(**header)
        if prefix:
            builder.block(prefix_type, data=english(rng, prefix))
        builder.raw_block(write, produced)
        builder.well_formed = False
        return case.add_stream(checked(builder), skew=rng.below(32))

    # block type 3
    stream = crafted(lambda writer: (writer.write(1, 1), writer.write(3, 2)), name=b"bad_type")
    bad.append((stream, 0, 5000, False, END_BAD_BLOCK_TYPE))

    # over-subscribed literal/length code
    lengths = [8] * 257 + [9]
    stream = crafted(lambda writer: write_dynamic_header(writer, lengths, [1, 1], True), prefix_type=DYNAMIC)
    bad.append((stream, 0, 5000, False, END_BAD_CODE))

    # literal/length symbol 286 after some literals
    literals = english(rng, 300)
    stream = crafted(lambda writer: write_fixed(writer, list(literals) + [("symbol", 286)], True), literals)
    bad.append((stream, 0, 5000, False, END_BAD_CODE))

    # a distance into the window of a segment without one
    bad.append((plain, 3000, 3000, False, END_BAD_DISTANCE))

    # a distance beyond the start of the stream, with a window
    literals = english(rng, 40)
    stream = crafted(lambda writer: write_fixed(writer, list(literals) + [(10, 1500)], True), literals, prefix=1000)
    bad.append((stream, 1000, 2000, True, END_BAD_DISTANCE))

    # a length that ends inside a block, without and with a window
    bad.append((plain, 0, 2900, False, END_NOT_ON_BOUNDARY))
    bad.append((plain, 6000, 3100, True, END_NOT_ON_BOUNDARY))

    # LEN and NLEN that do not match
    literals = english(rng, 200)
    stream = crafted(lambda writer: write_stored(writer, literals, True, length_complement=len(literals)))
    bad.append((stream, 0, 5000, False, END_BAD_STORED_LENGTH))

    # wrong ID2
    stream = crafted(lambda writer: write_fixed(writer, list(b"never read"), True), magic=(0x1F, 0x8C))
    bad.append((stream, 0, 5000, False, END_BAD_MEMBER_HEADER))

    # a code-length repeat with nothing to repeat
    literal_lengths, distance_lengths = dynamic_lengths(list(english(rng, 500)))
    symbols = [(16, 2, 0)] + run_length_symbols(literal_lengths[:257]) + run_length_symbols(distance_lengths[:2])
    stream = crafted(lambda writer: write_dynamic_header(writer, literal_lengths, distance_lengths, True,
                                                         symbols=symbols))
    bad.append((stream, 0, 5000, False, END_BAD_CODE))

    # distance symbol 30
    literals = english(rng, 100)
    stream = crafted(lambda writer: write_fixed(writer, list(literals) + [("distance_symbol", 4, 30)], True),
                     literals)
    bad.append((stream, 0, 5000, False, END_BAD_CODE))

    # an end_address inside the segment
    bad.append((plain, 9000, 3000, True, END_DATA_EXHAUSTED))

    # CM other than 8
    stream = crafted(lambda writer: write_fixed(writer, list(b"never read"), True), method=7)
    bad.append((stream, 0, 5000, False, END_BAD_MEMBER_HEADER))

    # a bit pattern that is no code of an incomplete literal/length code
    stream = crafted(literal_without_code, b"a" * 40, prefix_type=DYNAMIC)
    bad.append((stream, 0, 5000, False, END_BAD_CODE))

    # the same in the code length code, whose only codes are 0 for symbol 18 and 10 for length 0
    def length_without_code(writer):
        writer.write(1, 1)
        writer.write(DYNAMIC, 2)
        writer.write(0, 5)
        writer.write(0, 5)
        writer.write(0, 4)
        for length in (0, 0, 1, 2):
            writer.write(length, 3)
        writer.write_code(3, 2)
        writer.write(0x7FFF, 15)

    stream = crafted(length_without_code)
    bad.append((stream, 0, 5000, False, END_BAD_CODE))

    # a run of zero lengths past the end of the lists
    literal_lengths, distance_lengths = dynamic_lengths(list(english(rng, 500)))
    symbols = run_length_symbols(literal_lengths[:257]) + [(18, 7, 127)]

    def repeat_past_end(writer):
        write_dynamic_header(writer, literal_lengths, distance_lengths, True, symbols=symbols)
        writer.write(0, 32)

    stream = crafted(repeat_past_end, prefix_type=STORED)
    bad.append((stream, 0, 5000, False, END_BAD_CODE))

    # an end_address one bit short of the end of a distance field with a 2-bit code and 3 extra bits
    stream, skew, end_byte = distance_past_limit()
    case.add_stream(stream, skew=skew)
    end_bytes[len(bad)] = end_byte
    bad.append((stream, 0, len(stream.data), False, END_DATA_EXHAUSTED))

    good_starts = [block.start for block in good.blocks] + [len(good.data)]
    tag = 0x80
    for index, (stream, offset, length, has_window, code) in enumerate(bad):
        end_byte = end_bytes.get(index)
        if code == END_DATA_EXHAUSTED and end_byte is None:
            block = stream.blocks[stream.block_index(offset)]
            end_byte = (block.checkpoint_bit + block.end_bit) // 16
        case.add_segment(stream, offset, length, tag, has_window=has_window, expected=code, end_byte=end_byte)
        case.add_segment(good, good_starts[index], good_starts[index + 1] - good_starts[index], tag + 1)
        tag += 2
    assert len(bad) == len(good.blocks)
    return case


def produced_within(stream, limit):
    inflater = Inflater(stream.compressed, 0, limit, len(stream.data))
    inflater.run()
    return len(inflater.output())


def distance_past_limit():
    """one member whose only match, at distance 20 into a run of "with", has a distance field that ends one bit
    past a byte; a skew puts that byte at the end of a 128-bit line"""
    distance_lengths = [0] * 30
    distance_lengths[0] = 1
    distance_lengths[8] = 2
    distance_lengths[9] = 2
    for padding in range(64):
        head = b" " * padding + b"with" * 8
        tokens = list(head) + [(4, 20)] + list(b" the river and the stone with the river" * 4)
        builder = StreamBuilder()
        builder.begin_member(name=b"edge.txt")
        builder.block(DYNAMIC, tokens=tokens, lengths=(dynamic_lengths(tokens)[0], distance_lengths), final=True)
        builder.end_member()
        stream = checked(builder)

        # the field ends at the first limit that lets the copy out
        field_end = next(limit for limit in range(8 * len(stream.compressed))
                         if produced_within(stream, limit) > len(head))
        if field_end % 8 == 1:
            end_byte = (field_end - 1) // 8
            return stream, -end_byte % 16, end_byte
    raise AssertionError("no padding puts the distance field one bit past a byte")


def spread_code_lengths(rotation):
    """code length code lengths by symbol, rotated so that the symbols take other lengths in each member"""
    return SPREAD_CODE_LENGTHS[rotation:] + SPREAD_CODE_LENGTHS[:rotation]


def member_blocks(builder, rng, rotation, size, skewed=False):
    """a member body: a long dynamic header, a fixed block, then one closing literal in its own dynamic
    block, which reaches the scanner only after its header and completes a match"""
    builder.block(DYNAMIC, data=english(rng, size), code_lengths=spread_code_lengths(rotation))
    if skewed:
        tokens = builder.block(DYNAMIC, data=skewed_literals(rng), mode="literal",
                               code_lengths=spread_code_lengths(rotation + 7))
        assert max(dynamic_lengths(tokens)[0]) == 15
    builder.block(FIXED, data=english(rng, size // 2) + b" the lazy dog")
    builder.block(DYNAMIC, data=b".", mode="literal", final=True)


def members():
    rng = Random(0x4D42)
    case = Case("members", PANGRAM_PATTERNS, ring_base=0x400, classes=32)
    assert case.dfa.classes > 24

    # every segment starts at a member header and needs no window, so the first four go to lanes 0 to 3 in order
    headers = [dict(name=b"one.txt"),
               dict(name=b"two.txt", extra=b"RN\x06\x00abcdef", comment=b"second member", header_crc=True),
               None,
               dict(extra=bytes(range(256)) + b"RN\x20\x00" + bytes(32), comment=b"x"),
               dict(header_crc=True),
               dict(name=b"s", comment=b"no"),
               None,
               dict(extra=b"AB\x00\x00")]
    follow = {3: dict(comment=b"joined member"), 7: dict()}
    rotation = 0
    for index, header in enumerate(headers):
        tag = 0xD0 + index
        builder = StreamBuilder()
        if header is None:
            # data exhausted, or literal/length symbol 286, at the end of a long member
            builder.begin_member(name=b"bad.txt")
            builder.block(DYNAMIC, data=english(rng, 2400), code_lengths=spread_code_lengths(rotation))
            if index == 2:
                builder.block(DYNAMIC, data=english(rng, 1200), final=True)
                builder.end_member()
                stream = case.add_stream(checked(builder), skew=rng.below(32))
                block = stream.blocks[1]
                end_byte = (block.checkpoint_bit + block.end_bit) // 16
                case.add_segment(stream, 0, len(stream.data), tag, expected=END_DATA_EXHAUSTED, end_byte=end_byte)
            else:
                literals = english(rng, 300)
                builder.raw_block(lambda writer: write_fixed(writer, list(literals) + [("symbol", 286)], True),
                                  literals)
                stream = case.add_stream(checked(builder), skew=rng.below(32))
                case.add_segment(stream, 0, len(stream.data), tag, expected=END_BAD_CODE)
            rotation += 3
            continue
        builder.begin_member(**header)
        member_blocks(builder, rng, rotation, 1200, skewed=index < 2)
        builder.end_member()
        if index in follow:
            builder.begin_member(**follow[index])
            member_blocks(builder, rng, rotation + 1, 600)
            builder.end_member()
        stream = case.add_stream(checked(builder), skew=rng.below(32))
        case.add_segment(stream, 0, len(stream.data), tag)
        rotation += 3
    assert all(segment.member_start and not segment.has_window for segment in case.segments)
    return case


def dense():
    rng = Random(0x4445)
    case = Case("dense", [b"AA", b"ABA", b"BAB", b"river", b"stone"], ring_base=0x400)
    builder = StreamBuilder()
    builder.begin_member(name=b"dense.txt")
    builder.block(DYNAMIC, data=english(rng, 4000))
    builder.block(DYNAMIC, data=b"A" * 6000)
    builder.block(FIXED, data=b"AB" * 3000)
    builder.block(DYNAMIC, data=b"A" * 5000, mode="literal")
    builder.block(DYNAMIC, data=b"BA" * 2500)
    builder.block(DYNAMIC, data=english(rng, 3000))
    builder.block(STORED, data=b"AB" * 1000 + english(rng, 1000))
    builder.block(DYNAMIC, data=english(rng, 2000), final=True)
    builder.end_member()
    stream = case.add_stream(checked(builder), skew=11)
    for index, block in enumerate(stream.blocks):
        case.add_segment(stream, block.start, block.end - block.start, 0xA0 + index)
    return case


def small():
    rng = Random(0x534D)
    case = Case("small", WORD_PATTERNS, ring_base=0x200)
    builder = StreamBuilder()
    builder.begin_member(name=b"small.txt")
    builder.block(FIXED, data=english(rng, 1200))
    builder.block(DYNAMIC, data=english(rng, 1000))
    builder.block(STORED, data=english(rng, 1000))
    builder.block(DYNAMIC, data=english(rng, 1024), mode="literal")
    builder.block(FIXED, data=english(rng, 1500))
    builder.block(DYNAMIC, data=english(rng, 1500))
    builder.block(DYNAMIC, data=english(rng, 2500), final=True)
    builder.end_member()
    stream = case.add_stream(checked(builder), skew=7)
    starts = [block.start for block in stream.blocks] + [len(stream.data)]

    # the literal-only block can run without a window, from state 0
    for index, (begin, end, has_window) in enumerate([(0, 1, False), (1, 3, True), (3, 4, False),
                                                      (4, 6, True), (6, 7, True)]):
        case.add_segment(stream, starts[begin], starts[end] - starts[begin], 0xC0 + index, has_window=has_window)

    # the last block again, ending inside it, so that a lane holds an error code when a reset comes
    case.add_segment(stream, starts[6], starts[7] - starts[6] - 100, 0xC5, expected=END_NOT_ON_BOUNDARY)
    return case


def bad_descriptor():
    case = Case("bad_descriptor", WORD_PATTERNS, ring_base=0x400)
    good = case.add_stream(checked(text_stream(0x4244, [1600, 1500, 1800, 1400, 1700],
                                               [DYNAMIC, FIXED, STORED, DYNAMIC, FIXED])), skew=13)

    # refused descriptors point into a stream and windows of their own, so that a fetch for one shows by its
    # address as well as by its tag
    refused = case.add_stream(checked(text_stream(0x5246, [1200, 1300, 1100, 1400, 900],
                                                  [FIXED, DYNAMIC, FIXED, DYNAMIC, STORED])), skew=5)
    good_starts = [block.start for block in good.blocks] + [len(good.data)]

    def take(index, tag):
        case.add_segment(good, good_starts[index], good_starts[index + 1] - good_starts[index], tag)

    def refuse(index, tag, below, has_window):
        block = refused.blocks[index]
        case.add_segment(refused, block.start, block.end - block.start, tag, has_window=has_window,
                         expected=END_BAD_DESCRIPTOR, end_byte=block.checkpoint_bit // 8 - below)

    # end at the start byte, first in the ring and again with a start bit inside the byte
    refuse(0, 0xE0, 0, False)
    take(0, 0xE1)
    take(1, 0xE2)
    assert refused.blocks[1].checkpoint_bit % 8 != 0
    refuse(1, 0xE3, 0, True)
    take(2, 0xE4)

    # end below the start, twice in a row
    refuse(3, 0xE5, 700, True)
    refuse(4, 0xE6, 1, False)

    # one byte past the start byte is a descriptor like any other, which runs out of data
    block = good.blocks[3]
    case.add_segment(good, block.start, block.end - block.start, 0xE7, expected=END_DATA_EXHAUSTED,
                     end_byte=block.checkpoint_bit // 8 + 1)
    take(3, 0xE8)
    take(4, 0xE9)
    return case

# a member header with FLG 0x1d, a fixed block of 322 bytes that ends just as the lane has the header bits of the
# next block, and three more blocks; the stream stops inside a fifth block
FLUSH_STREAM = bytes.fromhex(
    "1f8b081d5a5b5c5d00031d00a643a901bb24331e81593129f59db5a6bd2143fb5e36b4ec6b84ca4f9f0050464e574842"
    "005a0e04aca3802c505c925f94aa0090de7000bab800803dfac5e10880a3001e7f37f86d36411525d101447380ef1f82"
    "cd663341921d437206c34c7202553141b5c9184910049be0b3b7b7d7dfbb1d0fcc7564e910e761aa98bd51fd90108998"
    "78cb3e8191810108b646286f129ee404aee74bf2d92cb6cb68778916b1da14d9307d9ef1bfb66a1002606a4e4c068224"
    "50b24e4c06a668607206f181cca4a4a4944b8e6f12737d9616ce8f7e66691e1d586b400980e42088d12940db4cd62b54"
    "5cf0baa9c730676ecafc49370380d909a82425391900f1020efd63616363636261626261616362626361616264646262"
    "648686868686868686868686868686868686868686868686868686868686868686868686868686868686868686868686"
    "868686868686868686868686868686868686868686868686868686868686868686868686868686868686868686868686"
    "868686")


def cut_stream(compressed):
    """the complete blocks of a stream that ends without its final block"""
    inflater = Inflater(compressed, 0, 8 * len(compressed))
    assert inflater.run() == END_DATA_EXHAUSTED
    blocks = inflater.blocks
    return Stream(compressed, inflater.output()[:blocks[-1].end], blocks, well_formed=False)


def flush():
    case = Case("flush", [b"store", b"jumps", b"dab", b"0000", b"\xa7\x05"], ring_base=0x400)
    stream = case.add_stream(cut_stream(FLUSH_STREAM), skew=9)
    first = stream.blocks[0]
    assert [block.block_type for block in stream.blocks] == [FIXED, FIXED, DYNAMIC, FIXED]
    assert first.member_start and not first.final and first.end == 322 and first.end_bit == 507
    length = stream.blocks[3].end - first.end

    # the second segment starts with a fixed block, in the lane that has just ended the first
    case.add_segment(stream, 0, first.end, 0x10, end_byte=165)
    case.add_segment(stream, first.end, length, 0x11, end_byte=len(FLUSH_STREAM))

    # the same segment after one that ends inside its first block, and after one without a window
    case.add_segment(stream, first.end, 100, 0x12, expected=END_NOT_ON_BOUNDARY)
    case.add_segment(stream, first.end, length, 0x13, end_byte=len(FLUSH_STREAM))
    case.add_segment(stream, first.end, length, 0x14, has_window=False, expected=END_BAD_DISTANCE)
    case.add_segment(stream, first.end, length, 0x15, end_byte=len(FLUSH_STREAM))
    return case


def late_error():
    rng = Random(0x4C45)
    case = Case("late_error", WORD_PATTERNS, ring_base=0x400)

    # the last block copies long matches, so the token queue is full when the lane reads past the trailer into a
    # member header, whose first block header has BTYPE 3
    padding = member_header() + b"\xff" * 64
    for index, past in enumerate((7, 8, 9)):
        builder = StreamBuilder()
        builder.begin_member(name=b"late.txt")
        builder.block(DYNAMIC, data=english(rng, 600))
        text = english(rng, 800)
        builder.block(DYNAMIC, data=text)
        tokens = list(b" the river and the stone") + [(258, rng.between(300, 1300)) for _ in range(16)]
        builder.block(FIXED, tokens=tokens, final=True)
        builder.end_member()
        member = checked(builder)
        stream = Stream(member.compressed + padding, member.data, member.blocks, well_formed=False)

        # end_address on a line boundary inside that member header, then the lane's next segment
        end_byte = len(member.compressed) + past
        case.add_stream(stream, skew=(16 * index - end_byte) % 32)
        start = stream.blocks[1].start
        case.add_segment(stream, start, len(stream.data) - start + 1, 0x40 + 2 * index, expected=END_DATA_EXHAUSTED,
                         end_byte=end_byte)
        case.add_segment(stream, start, len(text), 0x41 + 2 * index)
    return case


def end_address():
    rng = Random(0x4541)
    case = Case("end_address", WORD_PATTERNS, ring_base=0x400)

    # one final fixed block of 40 literals whose last literal completes a match, read from its block header, with
    # end_address one byte before the block's last byte at the given byte of its line
    def cut(tag, position):
        builder = StreamBuilder()
        builder.begin_member(name=b"end.txt")
        builder.block(STORED, data=english(rng, 90 + tag % 8))
        builder.block(FIXED, data=english(rng, 40)[:34] + b" river", mode="literal", final=True)
        builder.end_member()
        stream = checked(builder)
        block = stream.blocks[1]
        end_byte = (block.end_bit - 1) // 8 - 1
        case.add_stream(stream, skew=(position - end_byte) % 16 + 16 * (tag % 2))
        case.add_segment(stream, block.start, 40, tag, has_window=False, expected=END_DATA_EXHAUSTED,
                         end_byte=end_byte)
        return stream, block

    cuts = [cut(0x50 + index, position) for index, position in enumerate((3, 5, 7, 9, 11))]

    # a member trailer that ends at end_address, in mid-line, before bytes that are no member header, and a length
    # that needs another member
    builder = StreamBuilder()
    builder.begin_member(name=b"first.txt")
    builder.block(FIXED, data=english(rng, 600), final=True)
    builder.end_member()
    member = checked(builder)
    stream = Stream(member.compressed + b"no member follows", member.data, member.blocks, well_formed=False)
    case.add_stream(stream, skew=(5 - len(member.compressed)) % 16)
    case.add_segment(stream, 0, len(member.data) + 1, 0x55, expected=END_DATA_EXHAUSTED,
                     end_byte=len(member.compressed))

    # the first block again with all of its bytes, then a cut at byte 1 of its line
    stream, block = cuts[0]
    case.add_segment(stream, block.start, 40, 0x56, has_window=False)
    cut(0x57, 1)
    return case


def high_address():
    case = Case("high_address", WORD_PATTERNS, ring_base=0x400)
    stream = case.add_stream(checked(text_stream(0x4841, [1400, 1600, 1500, 1300, 1700],
                                                 [DYNAMIC, FIXED, DYNAMIC, STORED, FIXED])))
    starts = [block.start for block in stream.blocks] + [len(stream.data)]
    for index in range(len(stream.blocks)):
        case.add_segment(stream, starts[index], starts[index + 1] - starts[index], 0x70 + index)

    # the image lies below and above 2^38: the ring, the windows and the first segment have address bits 37 to 18
    # set, and the second segment's end_address is 2^38, whose final beat needs a borrow from bit 16 up to bit 38.
    # The third segment, and one more over the second and third blocks, start below 2^38 and end above it, so
    # that their data fetch carries from bit 21 into bit 38
    second = case.segments[1]
    assert 8 * second.end_byte != stream.blocks[1].end_bit
    case.place_byte_at(stream, second.end_byte, 1 << 38)
    case.add_segment(stream, starts[1], starts[3] - starts[1], 0x75)
    return case


def reserved_flags():
    rng = Random(0x5246)
    case = Case("reserved_flags", WORD_PATTERNS, ring_base=0x400)

    # each reserved FLG bit alone, with a good final block after the header, then the same member without it
    tag = 0x60
    for reserved in (0x20, 0x40, 0x80):
        for flags in (reserved, 0):
            builder = StreamBuilder()
            builder.begin_member(name=b"flags.txt", reserved=flags)
            builder.block(FIXED, data=english(rng, 800), final=True)
            builder.end_member()
            stream = case.add_stream(checked(builder), skew=rng.below(32))
            case.add_segment(stream, 0, len(stream.data), tag,
                             expected=END_BAD_MEMBER_HEADER if flags else END_OK)
            tag += 1
    return case


# records in the four segments of reorder_room, one segment per lane
ROOM_RECORDS = [251, 252, 249, 250]


def reorder_room():
    rng = Random(0x524F)
    case = Case("reorder_room", [b"\xff"], ring_base=0x400)

    # literals only, so that no segment needs a window and all four are dispatched at once
    builder = StreamBuilder()
    builder.begin_member(name=b"room.bin")
    for index, count in enumerate(ROOM_RECORDS):
        data = bytearray(english(rng, 600 - count))
        for _ in range(count):
            data.insert(rng.below(len(data) + 1), 0xFF)
        builder.block(FIXED, data=bytes(data), mode="literal", final=index == len(ROOM_RECORDS) - 1)
    builder.end_member()
    stream = case.add_stream(checked(builder), skew=19)
    for index, block in enumerate(stream.blocks):
        case.add_segment(stream, block.start, block.end - block.start, 0xB0 + index, has_window=False)
    return case


# 35 literals that fill a complete code around 30 codes of 13 bits
LONG_CODE_LITERALS = b" etaoinshrdlucmfwypvbgkjqxz.,;:!?-'"


def long_code_lengths():
    """every length symbol and end of block at 13 bits, and distance symbols 0 to 17 at 13 bits behind twelve
    shorter ones, so that both alphabets fill the last groups of the rank lookup at that length"""
    literal_groups = {5: list(LONG_CODE_LITERALS[:31]), 6: [LONG_CODE_LITERALS[31]], 7: [LONG_CODE_LITERALS[32]],
                      8: [LONG_CODE_LITERALS[33]], 12: [LONG_CODE_LITERALS[34]], 13: list(range(END_OF_BLOCK, 286))}
    distance_groups = {bits: [symbol] for bits, symbol in zip([1, 2, 3, 4, 5, 6, 7, 10, 11, 12], range(18, 28))}
    distance_groups[9] = [28, 29]
    distance_groups[13] = list(range(18))
    return tree_lengths(literal_groups, 286), tree_lengths(distance_groups, 30)


def long_code_tokens(rng):
    """words of the code's letters, then each length symbol at both ends of its extra bits, with distances that
    cycle through symbols 0 to 17"""
    words = [entry.encode() for entry in WORDS if set(entry.encode()) <= set(LONG_CODE_LITERALS)]
    items = [list(word(rng, words) + b" ") for _ in range(180)]
    matches = []
    for index in range(29):
        low = LENGTH_BASE[index]
        high = MAX_MATCH if index == 28 else LENGTH_BASE[index + 1] - 1
        matches += [low, high]
    for index, length in enumerate(matches):
        items.append([(length, index % 18)])
    head = [token for item in items[:120] for token in item]
    items = items[120:]
    for index in range(len(items) - 1, 0, -1):
        other = rng.below(index + 1)
        items[index], items[other] = items[other], items[index]

    position = len(head)
    placed = head
    for token in [token for item in items for token in item]:
        if isinstance(token, int):
            placed.append(token)
            position += 1
            continue
        length, symbol = token
        top = min(DISTANCE_BASE[symbol] + (1 << DISTANCE_EXTRA[symbol]) - 1, position)
        assert top >= DISTANCE_BASE[symbol]
        placed.append((length, rng.between(DISTANCE_BASE[symbol], top)))
        position += length
    return placed


def unit_error_stream(rng, code):
    """a member that ends with an error of the header or the table build after a block of 1500 bytes"""
    builder = StreamBuilder()
    builder.begin_member(name=b"unit.txt")
    if code == END_BAD_BLOCK_TYPE:
        builder.block(FIXED, data=english(rng, 1500))
        builder.raw_block(lambda writer: (writer.write(1, 1), writer.write(3, 2)))
    elif code == END_BAD_CODE:
        builder.block(DYNAMIC, data=english(rng, 1500))
        builder.raw_block(lambda writer: write_dynamic_header(writer, [8] * 257 + [9], [1, 1], True))
    elif code == END_BAD_STORED_LENGTH:
        builder.block(FIXED, data=english(rng, 1500))
        literals = english(rng, 200)
        builder.raw_block(lambda writer: write_stored(writer, literals, True, length_complement=len(literals)))
    else:
        # the next member header has a wrong ID2
        builder.block(FIXED, data=english(rng, 1500), final=True)
        builder.end_member()
        builder.begin_member(magic=(0x1F, 0x8C))
        builder.raw_block(lambda writer: write_fixed(writer, list(b"never read"), True))
    builder.well_formed = False
    return checked(builder)


def rounds():
    rng = Random(0x524E)
    case = Case("rounds", WORD_PATTERNS, ring_base=0x400)

    # runs four descriptors at a time, and every segment outlasts the dispatch of the round, so each round
    # takes lanes 0 to 3 in order. each error of a unit comes once in every lane
    codes = [END_BAD_BLOCK_TYPE, END_BAD_CODE, END_BAD_STORED_LENGTH, END_BAD_MEMBER_HEADER]
    streams = {code: case.add_stream(unit_error_stream(rng, code), skew=rng.below(32)) for code in codes}
    tag = 0x10
    for turn in range(4):
        for lane in range(4):
            code = codes[(turn + lane) % 4]
            stream = streams[code]
            case.add_segment(stream, 0, len(stream.data) + 100, tag, expected=code,
                             end_byte=len(stream.compressed))
            tag += 1

    # a block whose length and distance codes take 13 bits, in every lane
    for lane in range(4):
        builder = StreamBuilder()
        builder.begin_member(name=b"long.txt")
        builder.block(DYNAMIC, tokens=long_code_tokens(rng), lengths=long_code_lengths(), final=True)
        builder.end_member()
        stream = case.add_stream(checked(builder), skew=rng.below(32))
        case.add_segment(stream, 0, len(stream.data), tag)
        tag += 1

    # a bit pattern with no code in an incomplete literal/length code, in every lane
    builder = StreamBuilder()
    builder.begin_member(name=b"gap.txt")
    builder.block(DYNAMIC, data=english(rng, 1500))
    builder.raw_block(literal_without_code, b"a" * 40)
    stream = case.add_stream(checked(builder), skew=rng.below(32))
    for lane in range(4):
        case.add_segment(stream, 0, len(stream.data) + 100, tag, expected=END_BAD_CODE,
                         end_byte=len(stream.compressed))
        tag += 1
    return case


CASES = [workload, short_match, stored, straddle, copies, malformed, dense, small, members, bad_descriptor, flush,
         late_error, end_address, high_address, reserved_flags, reorder_room, rounds]


def write_cases(directory):
    for make in CASES:
        case = make()
        folder = directory / case.name
        folder.mkdir(parents=True, exist_ok=True)
        for name, text in case.files().items():
            path = folder / name
            if not path.exists() or path.read_text() != text:
                path.write_text(text)


def check(directory):
    with tempfile.TemporaryDirectory() as scratch:
        write_cases(Path(scratch))
        names = sorted(make.__name__ for make in CASES)
        differences = []
        for name in names:
            fresh = Path(scratch) / name
            for file in sorted(fresh.iterdir()):
                kept = directory / name / file.name
                if not kept.exists() or not filecmp.cmp(file, kept, shallow=False):
                    differences.append(str(kept))
        for path in differences:
            print(f"differs from a fresh run: {path}")
        return not differences


def main():
    parser = argparse.ArgumentParser(description="write the test cases of the slice")
    parser.add_argument("--check", action="store_true", help="compare a fresh run with the kept cases")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    arguments = parser.parse_args()
    if arguments.check:
        if not check(arguments.out):
            sys.exit(1)
        print("cases match a fresh run")
        return
    write_cases(arguments.out)


if __name__ == "__main__":
    main()
