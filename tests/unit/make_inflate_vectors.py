#!/usr/bin/env python3
"""Vectors for the inflate unit testbench, written into the folder named on the command line."""

import gzip
import io
import random
import sys
import zlib
from pathlib import Path

LENGTH_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31, 35, 43, 51, 59,
               67, 83, 99, 115, 131, 163, 195, 227, 258]
LENGTH_EXTRA = [0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3,
                4, 4, 4, 4, 5, 5, 5, 5, 0]
DISTANCE_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193, 257, 385,
                 513, 769, 1025, 1537, 2049, 3073, 4097, 6145, 8193, 12289, 16385, 24577]
DISTANCE_EXTRA = [0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7,
                  8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13]
CODE_LENGTH_ORDER = [16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15]

FIXED_LITLEN = [8] * 144 + [9] * 112 + [7] * 24 + [8] * 8
FIXED_DISTANCE = [5] * 32

TOKEN_LITERAL = 0
TOKEN_MATCH = 1
TOKEN_END = 2
TOKEN_ERROR = 3


# reference decoder

class Exhausted(Exception):
    pass


class BadData(Exception):
    def __init__(self, code):
        super().__init__(code)
        self.code = code


class Reader:
    def __init__(self, data, position, limit):
        self.data = data
        self.position = position
        self.limit = limit

    def bits(self, count):
        value = 0
        for i in range(count):
            if self.position >= self.limit:
                raise Exhausted()
            byte = self.data[self.position >> 3]
            value |= ((byte >> (self.position & 7)) & 1) << i
            self.position += 1
        return value

    def align(self):
        while self.position & 7:
            self.bits(1)


class Huffman:
    def __init__(self, lengths):
        self.count = [0] * 16
        for length in lengths:
            self.count[length] += 1
        self.count[0] = 0
        offsets = [0] * 16
        for length in range(1, 15):
            offsets[length + 1] = offsets[length] + self.count[length]
        self.symbol = [0] * sum(self.count)
        for symbol, length in enumerate(lengths):
            if length:
                self.symbol[offsets[length]] = symbol
                offsets[length] += 1
        left = 1
        self.oversubscribed = False
        for length in range(1, 16):
            left = left * 2 - self.count[length]
            if left < 0:
                self.oversubscribed = True

    def decode(self, reader):
        code = first = index = 0
        for length in range(1, 16):
            code |= reader.bits(1)
            count = self.count[length]
            if code - count < first:
                return self.symbol[index + (code - first)]
            index += count
            first += count
            first <<= 1
            code <<= 1
        raise BadData(2)


def member_header(reader):
    if reader.bits(8) != 0x1f:
        raise BadData(6)
    if reader.bits(8) != 0x8b:
        raise BadData(6)
    if reader.bits(8) != 8:
        raise BadData(6)
    flags = reader.bits(8)
    for _ in range(6):
        reader.bits(8)
    if flags & 4:
        extra_length = reader.bits(16)
        for _ in range(extra_length):
            reader.bits(8)
    if flags & 8:
        while reader.bits(8) != 0:
            pass
    if flags & 16:
        while reader.bits(8) != 0:
            pass
    if flags & 2:
        reader.bits(16)


def decode_symbols(reader, litlen, distance, final, tokens):
    while True:
        symbol = litlen.decode(reader)
        if symbol < 256:
            tokens.append((TOKEN_LITERAL, symbol))
        elif symbol == 256:
            tokens.append((TOKEN_END, final))
            return
        else:
            symbol -= 257
            if symbol >= 29:
                raise BadData(2)
            length = LENGTH_BASE[symbol] + reader.bits(LENGTH_EXTRA[symbol])
            symbol = distance.decode(reader)
            if symbol >= 30:
                raise BadData(2)
            gap = DISTANCE_BASE[symbol] + reader.bits(DISTANCE_EXTRA[symbol])
            tokens.append((TOKEN_MATCH, length, gap))


def dynamic_tables(reader):
    litlen_count = reader.bits(5) + 257
    distance_count = reader.bits(5) + 1
    code_count = reader.bits(4) + 4
    code_lengths = [0] * 19
    for i in range(code_count):
        code_lengths[CODE_LENGTH_ORDER[i]] = reader.bits(3)
    code_table = Huffman(code_lengths)
    if code_table.oversubscribed:
        raise BadData(2)
    total = litlen_count + distance_count
    lengths = []
    while len(lengths) < total:
        symbol = code_table.decode(reader)
        if symbol < 16:
            lengths.append(symbol)
            continue
        if symbol == 16:
            if not lengths:
                raise BadData(2)
            value = lengths[-1]
            repeat = 3 + reader.bits(2)
        elif symbol == 17:
            value = 0
            repeat = 3 + reader.bits(3)
        else:
            value = 0
            repeat = 11 + reader.bits(7)
        if len(lengths) + repeat > total:
            raise BadData(2)
        lengths += [value] * repeat
    litlen = Huffman(lengths[:litlen_count])
    distance = Huffman(lengths[litlen_count:])
    if litlen.oversubscribed or distance.oversubscribed:
        raise BadData(2)
    return litlen, distance


def reference(data, start, limit, member):
    """Tokens of a segment and the (bit, output) position of each block."""
    reader = Reader(data, start, limit)
    tokens = []
    blocks = []
    produced = 0
    try:
        if member:
            member_header(reader)
        while True:
            blocks.append((reader.position, produced))
            final = reader.bits(1)
            kind = reader.bits(2)
            before = len(tokens)
            if kind == 0:
                reader.align()
                length = reader.bits(16)
                if reader.bits(16) != length ^ 0xffff:
                    raise BadData(5)
                for _ in range(length):
                    tokens.append((TOKEN_LITERAL, reader.bits(8)))
                tokens.append((TOKEN_END, final))
            elif kind == 1:
                decode_symbols(reader, Huffman(FIXED_LITLEN), Huffman(FIXED_DISTANCE), final, tokens)
            elif kind == 2:
                litlen, distance = dynamic_tables(reader)
                decode_symbols(reader, litlen, distance, final, tokens)
            else:
                raise BadData(1)
            for token in tokens[before:]:
                if token[0] == TOKEN_LITERAL:
                    produced += 1
                elif token[0] == TOKEN_MATCH:
                    produced += token[1]
            if final:
                reader.align()
                for _ in range(8):
                    reader.bits(8)
                member_header(reader)
    except Exhausted:
        tokens.append((TOKEN_ERROR, 7))
    except BadData as error:
        tokens.append((TOKEN_ERROR, error.code))
    return tokens, blocks


def expand(tokens, window):
    history = bytearray(window)
    start = len(history)
    for token in tokens:
        if token[0] == TOKEN_LITERAL:
            history.append(token[1])
        elif token[0] == TOKEN_MATCH:
            for _ in range(token[1]):
                history.append(history[-token[2]])
    return bytes(history[start:])


# encoder for crafted streams

class BitWriter:
    def __init__(self):
        self.bits = []

    def write(self, value, count):
        for i in range(count):
            self.bits.append((value >> i) & 1)

    def code(self, value, length):
        for i in range(length - 1, -1, -1):
            self.bits.append((value >> i) & 1)

    def align(self):
        while len(self.bits) % 8:
            self.bits.append(0)

    def data(self):
        self.align()
        out = bytearray()
        for i in range(0, len(self.bits), 8):
            byte = 0
            for j in range(8):
                byte |= self.bits[i + j] << j
            out.append(byte)
        return bytes(out)


def canonical_codes(lengths):
    count = [0] * 16
    for length in lengths:
        count[length] += 1
    count[0] = 0
    code = 0
    next_code = [0] * 16
    for length in range(1, 16):
        code = (code + count[length - 1]) << 1
        next_code[length] = code
    codes = [0] * len(lengths)
    for symbol, length in enumerate(lengths):
        if length:
            codes[symbol] = next_code[length]
            next_code[length] += 1
    return codes


def length_symbol(length):
    for symbol in range(28, -1, -1):
        if length >= LENGTH_BASE[symbol]:
            if symbol == 28 or length < 258 or LENGTH_BASE[symbol] == 258:
                return symbol
    raise ValueError(length)


def distance_symbol(gap):
    for symbol in range(29, -1, -1):
        if gap >= DISTANCE_BASE[symbol]:
            return symbol
    raise ValueError(gap)


def write_symbols(writer, tokens, litlen, distance):
    litlen_codes = canonical_codes(litlen)
    distance_codes = canonical_codes(distance)
    for token in tokens:
        if token[0] == TOKEN_LITERAL:
            writer.code(litlen_codes[token[1]], litlen[token[1]])
        else:
            symbol = length_symbol(token[1])
            writer.code(litlen_codes[257 + symbol], litlen[257 + symbol])
            writer.write(token[1] - LENGTH_BASE[symbol], LENGTH_EXTRA[symbol])
            symbol = distance_symbol(token[2])
            writer.code(distance_codes[symbol], distance[symbol])
            writer.write(token[2] - DISTANCE_BASE[symbol], DISTANCE_EXTRA[symbol])
    writer.code(litlen_codes[256], litlen[256])


def run_length(lengths, rng):
    out = []
    i = 0
    while i < len(lengths):
        value = lengths[i]
        run = 1
        while i + run < len(lengths) and lengths[i + run] == value:
            run += 1
        if rng.random() < 0.2:
            run = 1
        if value == 0 and run >= 11:
            take = min(run, 138)
            out.append((18, take - 11))
            i += take
        elif value == 0 and run >= 3:
            take = min(run, 10)
            out.append((17, take - 3))
            i += take
        elif value != 0 and run >= 4:
            out.append((value, None))
            take = min(run - 1, 6)
            out.append((16, take - 3))
            i += 1 + take
        else:
            out.append((value, None))
            i += 1
    return out


def random_code_lengths(count, rng, limit):
    depths = [0]
    while len(depths) < count:
        weights = [(depth + 1) ** 3 if depth < limit else 0 for depth in depths]
        pick = rng.choices(range(len(depths)), weights)[0]
        depth = depths.pop(pick)
        depths += [depth + 1, depth + 1]
    rng.shuffle(depths)
    return depths


def write_dynamic(writer, tokens, litlen, distance, final, rng):
    litlen_count = max(257, max(i for i, v in enumerate(litlen) if v) + 1)
    used = [i for i, v in enumerate(distance) if v]
    distance_count = max(used) + 1 if used else 1
    sequence = litlen[:litlen_count] + distance[:distance_count]
    runs = run_length(sequence, rng)
    code_lengths = [0] * 19
    for symbol, length in zip(range(19), random_code_lengths(19, rng, 7)):
        code_lengths[symbol] = length
    code_codes = canonical_codes(code_lengths)
    writer.write(final, 1)
    writer.write(2, 2)
    writer.write(litlen_count - 257, 5)
    writer.write(distance_count - 1, 5)
    writer.write(19 - 4, 4)
    for symbol in CODE_LENGTH_ORDER:
        writer.write(code_lengths[symbol], 3)
    for symbol, extra in runs:
        writer.code(code_codes[symbol], code_lengths[symbol])
        if symbol == 16:
            writer.write(extra, 2)
        elif symbol == 17:
            writer.write(extra, 3)
        elif symbol == 18:
            writer.write(extra, 7)
    write_symbols(writer, tokens, litlen, distance)


def write_fixed(writer, tokens, final):
    writer.write(final, 1)
    writer.write(1, 2)
    write_symbols(writer, tokens, FIXED_LITLEN, FIXED_DISTANCE)


# data

WORDS = ("the of and to in is was for on that with as by at from this be are it an or have "
         "not which but their one had all were we there can been has more if will would who "
         "segment window decode block header match literal lane scan engine gzip stream "
         "distance length table symbol code buffer credit fetch line register").split()


def text(rng, size):
    out = []
    total = 0
    while total < size:
        choice = rng.random()
        if choice < 0.8:
            word = rng.choice(WORDS)
        elif choice < 0.9:
            word = str(rng.randrange(100000))
        else:
            word = "".join(chr(rng.randrange(33, 127)) for _ in range(rng.randrange(1, 9)))
        out.append(word)
        total += len(word) + 1
        if rng.random() < 0.08:
            out.append("\n")
    return " ".join(out).encode()[:size]


def deflate_raw(data, level, strategy=zlib.Z_DEFAULT_STRATEGY, flush_every=0):
    compressor = zlib.compressobj(level, zlib.DEFLATED, -15, 8, strategy)
    out = bytearray()
    if flush_every:
        for i in range(0, len(data), flush_every):
            out += compressor.compress(data[i:i + flush_every])
            out += compressor.flush(zlib.Z_FULL_FLUSH)
    else:
        out += compressor.compress(data)
    out += compressor.flush(zlib.Z_FINISH)
    return bytes(out)


def gzip_member(data, name=None, level=6):
    buffer = io.BytesIO()
    with gzip.GzipFile(filename=name or "", mode="wb", fileobj=buffer, mtime=0, compresslevel=level) as handle:
        handle.write(data)
    return buffer.getvalue()


def gzip_all_fields(data):
    header = bytearray([0x1f, 0x8b, 8, 2 | 4 | 8 | 16, 1, 2, 3, 4, 0, 3])
    extra = bytes(range(1, 30))
    header += len(extra).to_bytes(2, "little") + extra
    header += b"file-with-a-longer-name.txt\0"
    header += b"comment\0"
    header += zlib.crc32(bytes(header)).to_bytes(4, "little")[:2]
    trailer = zlib.crc32(data).to_bytes(4, "little") + (len(data) & 0xffffffff).to_bytes(4, "little")
    return bytes(header) + deflate_raw(data, 6) + trailer


# cases

class Case:
    def __init__(self, name, stream, start=0, member=False, expect=None, limit=None,
                 window=b"", ready=1, supply=1, end_tokens=None, original=None, pad=None):
        self.name = name
        self.stream = stream
        self.start = start
        self.member = member
        self.window = window
        self.ready = ready
        self.supply = supply
        self.limit = limit
        self.end_tokens = end_tokens
        self.original = original
        self.pad = pad


def segment_lines(case, rng):
    first_line = (case.start // 256) * 2
    skip = case.start - first_line * 128
    body = case.stream[first_line * 16:]
    if case.limit is None:
        limit = (len(body) + 15) // 16
    else:
        limit = case.limit
    lines = (limit + 3) // 4 * 4
    pad = case.pad if case.pad is not None else bytes(rng.randrange(256) for _ in range(lines * 16))
    buffer = (body + pad)[:lines * 16]
    buffer += bytes(lines * 16 - len(buffer))
    return buffer, skip, limit, lines


def token_word(token):
    if token[0] == TOKEN_LITERAL:
        return token[1]
    if token[0] == TOKEN_MATCH:
        return (TOKEN_MATCH << 30) | (token[1] << 16) | token[2]
    if token[0] == TOKEN_END:
        return (TOKEN_END << 30) | (token[1] << 29)
    return (TOKEN_ERROR << 30) | (token[1] << 25)


def build_cases():
    rng = random.Random(20240613)
    cases = []
    data = text(rng, 40000)
    small = text(rng, 9000)
    noise = bytes(rng.randrange(256) for _ in range(6000))

    for level in (0, 1, 6, 9):
        cases.append(Case(f"raw_level{level}", deflate_raw(data, level), original=data))
    cases.append(Case("fixed", deflate_raw(data, 6, zlib.Z_FIXED), original=data))
    cases.append(Case("huffman_only", deflate_raw(small + noise, 6, zlib.Z_HUFFMAN_ONLY), original=small + noise))
    cases.append(Case("rle", deflate_raw(data[:12000], 6, zlib.Z_RLE), original=data[:12000]))
    cases.append(Case("stored_noise", deflate_raw(noise, 0), original=noise))

    # segments from block boundaries after full flushes and in mid-stream
    flushed = deflate_raw(data, 6, flush_every=3000)
    _, blocks = reference(flushed, 0, len(flushed) * 8, False)
    picks = [blocks[3], blocks[8], blocks[len(blocks) // 2], blocks[-3]]
    for index, (bit, produced) in enumerate(picks):
        cases.append(Case(f"flush_segment{index}", flushed, start=bit, window=data[max(0, produced - 32768):produced],
                          original=data[produced:], ready=1 + index % 2))
    plain = deflate_raw(data, 9)
    _, blocks = reference(plain, 0, len(plain) * 8, False)
    bit, produced = blocks[len(blocks) // 2]
    cases.append(Case("mid_stream_segment", plain, start=bit, window=data[max(0, produced - 32768):produced],
                      original=data[produced:]))

    # gzip members
    member = gzip_member(data[:20000], name="segment.txt")
    cases.append(Case("gzip_fname", member, member=True, original=data[:20000]))
    cases.append(Case("gzip_all_fields", gzip_all_fields(small), member=True, original=small))
    two = gzip_member(small, name="one") + gzip_member(data[:7000], level=1)
    cases.append(Case("gzip_two_members", two, member=True, original=small + data[:7000]))
    offset = 5
    shifted = bytes(offset) + member
    cases.append(Case("gzip_offset_start", shifted, start=offset * 8, member=True, original=data[:20000]))

    # crafted dynamic blocks with code lengths up to 15
    for index in range(3):
        writer = BitWriter()
        history = bytearray(b"seed")
        stream_tokens = []
        for block in range(3):
            literals = sorted(rng.sample(range(256), 90 + 40 * index))
            length_symbols = sorted(rng.sample(range(29), 14 + 5 * index))
            alphabet = literals + [256] + [257 + s for s in length_symbols]
            depths = random_code_lengths(len(alphabet), rng, 15)
            litlen = [0] * 288
            for symbol, depth in zip(alphabet, depths):
                litlen[symbol] = depth
            distance_symbols = sorted(set(rng.sample(range(30), 12 + 6 * index)) | {0})
            distance = [0] * 30
            for symbol, depth in zip(distance_symbols, random_code_lengths(len(distance_symbols), rng, 15)):
                distance[symbol] = depth
            tokens = []
            for _ in range(3000):
                if rng.random() < 0.5:
                    byte = rng.choice(literals)
                    tokens.append((TOKEN_LITERAL, byte))
                    history.append(byte)
                else:
                    symbol = rng.choice(length_symbols)
                    length = LENGTH_BASE[symbol] + rng.randrange(1 << LENGTH_EXTRA[symbol])
                    length = min(length, 258)
                    if length_symbol(length) != symbol:
                        length = LENGTH_BASE[symbol]
                    choices = [s for s in distance_symbols
                               if DISTANCE_BASE[s] + (1 << DISTANCE_EXTRA[s]) - 1 <= len(history)]
                    symbol = rng.choice(choices)
                    gap = DISTANCE_BASE[symbol] + rng.randrange(1 << DISTANCE_EXTRA[symbol])
                    tokens.append((TOKEN_MATCH, length, gap))
                    for _ in range(length):
                        history.append(history[-gap])
            write_dynamic(writer, tokens, litlen, distance, 1 if block == 2 else 0, rng)
            stream_tokens += tokens
        cases.append(Case(f"long_codes{index}", writer.data(), window=b"seed", original=bytes(history[4:])))

    # throughput: literals, back-to-back 3-byte matches, literal and match alternating
    writer = BitWriter()
    write_fixed(writer, [(TOKEN_LITERAL, b) for b in b"abc"] + [(TOKEN_MATCH, 3, 3)] * 4000, 1)
    cases.append(Case("perf_matches", writer.data(), ready=0, supply=0, original=b"abc" * 4001))
    writer = BitWriter()
    tokens = [(TOKEN_LITERAL, 120)]
    expected = bytearray(b"x")
    for i in range(3000):
        tokens.append((TOKEN_LITERAL, 97 + i % 26))
        expected.append(97 + i % 26)
        tokens.append((TOKEN_MATCH, 3, 2))
        for _ in range(3):
            expected.append(expected[-2])
    write_fixed(writer, tokens, 1)
    cases.append(Case("perf_alternating", writer.data(), ready=0, supply=0, original=bytes(expected)))
    cases.append(Case("perf_literals", deflate_raw(small, 6, zlib.Z_HUFFMAN_ONLY), ready=0, supply=0, original=small))
    cases.append(Case("perf_stored", deflate_raw(noise, 0), ready=0, supply=0, original=noise))
    cases.append(Case("perf_level6", deflate_raw(data, 6), ready=0, supply=0, original=data))
    skewed = bytes(min(255, int(rng.expovariate(0.02))) for _ in range(30000))
    cases.append(Case("perf_wide_header", deflate_raw(skewed, 9), ready=0, supply=0, original=skewed))

    # long stalls of the token output
    cases.append(Case("long_stalls", deflate_raw(data[:15000], 6), ready=2, original=data[:15000]))

    # errors
    cases.append(Case("error_block_type", bytes([0x07, 0x00, 0xff, 0xff])))
    stored = bytearray(deflate_raw(small[:500], 0))
    stored[3] ^= 0x01
    cases.append(Case("error_stored_length", bytes(stored)))
    bad_magic = bytearray(gzip_member(small[:500]))
    bad_magic[1] = 0x8c
    cases.append(Case("error_magic", bytes(bad_magic), member=True))
    bad_method = bytearray(gzip_member(small[:500]))
    bad_method[2] = 7
    cases.append(Case("error_method", bytes(bad_method), member=True))
    truncated = deflate_raw(data, 6)
    cases.append(Case("error_line_limit", truncated, limit=len(truncated) // 16 // 3))
    literal_only = BitWriter()
    write_fixed(literal_only, [(TOKEN_LITERAL, b) for b in small[:3000]], 1)
    literal_stream = literal_only.data()
    for index, cut in enumerate((37, 61, 90, 131)):
        cases.append(Case(f"error_limit_literal{index}", literal_stream, limit=cut, ready=index % 3))
    huffman = deflate_raw(small, 6, zlib.Z_HUFFMAN_ONLY)
    for index, cut in enumerate((29, 58)):
        cases.append(Case(f"error_limit_huffman{index}", huffman, limit=cut))
    cases.append(Case("error_limit_stored", deflate_raw(noise, 0), limit=150))
    cases.append(Case("gzip_tail", gzip_member(small), member=True, limit=(len(gzip_member(small)) + 15) // 16,
                      pad=bytes(64)))
    codes = canonical_codes(FIXED_LITLEN)
    writer = BitWriter()
    writer.write(1, 1)
    writer.write(1, 2)
    writer.code(codes[65], 8)
    writer.code(codes[286], 8)
    cases.append(Case("error_litlen_286", writer.data() + bytes(8)))
    writer = BitWriter()
    writer.write(1, 1)
    writer.write(1, 2)
    writer.code(codes[65], 8)
    writer.code(codes[257], 7)
    writer.code(30, 5)
    cases.append(Case("error_distance_30", writer.data() + bytes(8)))
    writer = BitWriter()
    writer.write(1, 1)
    writer.write(2, 2)
    writer.write(0, 5)
    writer.write(0, 5)
    writer.write(15, 4)
    for _ in range(19):
        writer.write(1, 3)
    cases.append(Case("error_code_lengths_oversubscribed", writer.data() + bytes(16)))
    for name, sequence in (("error_repeat_first", [(16, 0)]),
                           ("error_repeat_past_end", [(18, 127), (18, 127), (18, 127)]),
                           ("error_litlen_oversubscribed", [(1, None)] * 3 + [(17, 7)] * 25 + [(0, None)] * 5),
                           ("error_no_code", [(18, 54), (1, None), (18, 127), (18, 41), (2, None), (0, None)])):
        writer = BitWriter()
        writer.write(1, 1)
        writer.write(2, 2)
        writer.write(0, 5)
        writer.write(0, 5)
        writer.write(15, 4)
        code_lengths = [0] * 19
        for symbol, length in zip(range(19), random_code_lengths(19, rng, 7)):
            code_lengths[symbol] = length
        code_codes = canonical_codes(code_lengths)
        for symbol in CODE_LENGTH_ORDER:
            writer.write(code_lengths[symbol], 3)
        for symbol, extra in sequence:
            writer.code(code_codes[symbol], code_lengths[symbol])
            if symbol == 16:
                writer.write(extra, 2)
            elif symbol == 17:
                writer.write(extra, 3)
            elif symbol == 18:
                writer.write(extra, 7)
        writer.write(0x7fff, 15)
        cases.append(Case(name, writer.data() + bytes(16)))

    # flush in mid-block, then a segment that must decode cleanly
    cases.append(Case("flush_mid_block", deflate_raw(data, 6), end_tokens=1500))
    cases.append(Case("after_flush", deflate_raw(small, 9), original=small))
    cases.append(Case("flush_early", deflate_raw(data, 1), end_tokens=3))
    cases.append(Case("after_early_flush", gzip_member(small, name="again"), member=True, original=small))
    return cases, rng


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    cases, rng = build_cases()
    lines_out = []
    for number, case in enumerate(cases):
        buffer, skip, limit, lines = segment_lines(case, rng)
        tokens, _ = reference(buffer, skip, limit * 128, case.member)
        if case.end_tokens is not None:
            tokens = tokens[:case.end_tokens]
        elif tokens[-1][0] != TOKEN_ERROR:
            raise SystemExit(f"{case.name}: stream did not end with an error token")
        elif case.original is not None:
            # a whole stream: stop at the last block end that completes the data
            produced = 0
            cut = None
            for i, token in enumerate(tokens):
                if token[0] == TOKEN_LITERAL:
                    produced += 1
                elif token[0] == TOKEN_MATCH:
                    produced += token[1]
                elif token[0] == TOKEN_END and produced == len(case.original):
                    cut = i + 1
                    break
            if cut is None:
                raise SystemExit(f"{case.name}: no block end after {len(case.original)} bytes")
            tokens = tokens[:cut]
        output = expand(tokens, case.window)
        if case.original is not None and output != case.original[:len(output)]:
            raise SystemExit(f"{case.name}: reference output differs from the original data")
        if case.original is not None and case.start == 0 and not case.member and not case.window and case.end_tokens is None:
            if zlib.decompress(case.stream, -15)[:len(output)] != output:
                raise SystemExit(f"{case.name}: reference output differs from zlib")
        base = folder / f"case{number}"
        with open(f"{base}_lines.hex", "w") as handle:
            for i in range(lines):
                handle.write(buffer[i * 16:(i + 1) * 16][::-1].hex() + "\n")
        with open(f"{base}_tokens.hex", "w") as handle:
            for token in tokens:
                handle.write(f"{token_word(token):08x}\n")
        with open(f"{base}_window.hex", "w") as handle:
            for byte in case.window[-32768:]:
                handle.write(f"{byte:02x}\n")
            if not case.window:
                handle.write("00\n")
        with open(f"{base}_bytes.hex", "w") as handle:
            for byte in output:
                handle.write(f"{byte:02x}\n")
            if not output:
                handle.write("00\n")
        flush_mode = 1 if case.end_tokens is not None else 0
        lines_out.append(f"{case.name} {lines} {limit} {skip} {int(case.member)} {len(tokens)} "
                         f"{len(case.window[-32768:])} {len(output)} {case.ready} {case.supply} {flush_mode}\n")
    with open(folder / "cases.txt", "w") as handle:
        handle.write(f"{len(cases)}\n")
        handle.writelines(lines_out)
    print(f"{len(cases)} cases written to {folder}")


if __name__ == "__main__":
    main()
