#!/usr/bin/env python3
import argparse
import os
import random
import re
import struct
import zlib

LENGTH_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258]
LENGTH_EXTRA = [0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2,
                3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0]
DISTANCE_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
                 257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
                 8193, 12289, 16385, 24577]
DISTANCE_EXTRA = [0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6,
                  7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13]
CODE_LENGTH_ORDER = [16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15]

LITERAL, MATCH, BLOCK_END, ERROR = 0, 1, 2, 3

CMD_DESC_A, CMD_DESC_B, CMD_DESC_C, CMD_TABLE_ADDR, CMD_TABLE_DATA = 1, 2, 3, 4, 5


# deflate reader

class SegmentEnd(Exception):
    def __init__(self, code):
        super().__init__(code)
        self.code = code


class BitReader:
    def __init__(self, data, position, limit):
        self.data = data
        self.position = position
        self.limit = limit

    def bit(self):
        if self.position >= self.limit:
            raise SegmentEnd(7)
        byte = self.data[self.position >> 3] if (self.position >> 3) < len(self.data) else 0
        value = (byte >> (self.position & 7)) & 1
        self.position += 1
        return value

    def bits(self, count):
        value = 0
        for index in range(count):
            value |= self.bit() << index
        return value

    def align(self):
        self.position = (self.position + 7) & ~7

    def byte(self):
        return self.bits(8)


def build_code(lengths):
    counts = [0] * 16
    for length in lengths:
        counts[length] += 1
    counts[0] = 0
    left = 1
    for length in range(1, 16):
        left = (left << 1) - counts[length]
        if left < 0:
            raise SegmentEnd(2)
    code = 0
    first = [0] * 16
    for length in range(1, 16):
        code = (code + counts[length - 1]) << 1
        first[length] = code
    table = {}
    for symbol, length in enumerate(lengths):
        if length:
            table[(length, first[length])] = symbol
            first[length] += 1
    return table


def decode_symbol(reader, table):
    code = 0
    for length in range(1, 16):
        code = (code << 1) | reader.bit()
        if (length, code) in table:
            return table[(length, code)]
    raise SegmentEnd(2)


FIXED_LITERAL = build_code([8] * 144 + [9] * 112 + [7] * 24 + [8] * 8)
FIXED_DISTANCE = build_code([5] * 30)


def read_member_header(reader):
    reader.align()
    identity1 = reader.byte()
    identity2 = reader.byte()
    method = reader.byte()
    if identity1 != 0x1F or identity2 != 0x8B or method != 8:
        raise SegmentEnd(6)
    flags = reader.byte()
    reader.bits(48)
    if flags & 4:
        extra = reader.bits(16)
        reader.bits(8 * extra)
    if flags & 8:
        while reader.byte() != 0:
            pass
    if flags & 16:
        while reader.byte() != 0:
            pass
    if flags & 2:
        reader.bits(16)


def read_dynamic(reader):
    literal_count = reader.bits(5) + 257
    distance_count = reader.bits(5) + 1
    length_count = reader.bits(4) + 4
    code_lengths = [0] * 19
    for index in range(length_count):
        code_lengths[CODE_LENGTH_ORDER[index]] = reader.bits(3)
    length_table = build_code(code_lengths)
    lengths = []
    while len(lengths) < literal_count + distance_count:
        symbol = decode_symbol(reader, length_table)
        if symbol < 16:
            lengths.append(symbol)
        elif symbol == 16:
            if not lengths:
                raise SegmentEnd(2)
            lengths += [lengths[-1]] * (3 + reader.bits(2))
        elif symbol == 17:
            lengths += [0] * (3 + reader.bits(3))
        else:
            lengths += [0] * (11 + reader.bits(7))
        if len(lengths) > literal_count + distance_count:
            raise SegmentEnd(2)
    return build_code(lengths[:literal_count]), build_code(lengths[literal_count:])


def parse(data, start_bit, limit_bit, member_start, length, blocks=None):
    """tokens of one segment, as (kind, value, distance, final); value is the literal, length or code"""
    reader = BitReader(data, start_bit, limit_bit)
    tokens = []
    produced = 0
    try:
        if member_start:
            read_member_header(reader)
        while True:
            if blocks is not None:
                blocks.append((reader.position, produced, False))
            final = reader.bit()
            kind = reader.bits(2)
            if kind == 3:
                raise SegmentEnd(1)
            if kind == 0:
                reader.align()
                size = reader.bits(16)
                check = reader.bits(16)
                if size != (check ^ 0xFFFF):
                    raise SegmentEnd(5)
                for _ in range(size):
                    tokens.append((LITERAL, reader.byte(), 0, 0))
                    produced += 1
            else:
                if kind == 1:
                    literal_table, distance_table = FIXED_LITERAL, FIXED_DISTANCE
                else:
                    literal_table, distance_table = read_dynamic(reader)
                while True:
                    symbol = decode_symbol(reader, literal_table)
                    if symbol < 256:
                        tokens.append((LITERAL, symbol, 0, 0))
                        produced += 1
                    elif symbol == 256:
                        break
                    elif symbol > 285:
                        raise SegmentEnd(2)
                    else:
                        index = symbol - 257
                        match_length = LENGTH_BASE[index] + reader.bits(LENGTH_EXTRA[index])
                        code = decode_symbol(reader, distance_table)
                        if code > 29:
                            raise SegmentEnd(2)
                        distance = DISTANCE_BASE[code] + reader.bits(DISTANCE_EXTRA[code])
                        tokens.append((MATCH, match_length, distance, 0))
                        produced += match_length
            tokens.append((BLOCK_END, 0, 0, final))
            if length is not None and produced >= length:
                return tokens, reader.position
            if final:
                reader.align()
                reader.bits(64)
                if blocks is not None and reader.position >= limit_bit:
                    return tokens, reader.position
                if blocks is not None:
                    blocks.append((reader.position, produced, True))
                read_member_header(reader)
    except SegmentEnd as end:
        tokens.append((ERROR, end.code, 0, 0))
        return tokens, reader.position


# deflate writer

class BitWriter:
    def __init__(self):
        self.bits = []

    def write(self, value, count):
        for index in range(count):
            self.bits.append((value >> index) & 1)

    def write_code(self, code, count):
        for index in range(count - 1, -1, -1):
            self.bits.append((code >> index) & 1)

    def align(self):
        while len(self.bits) % 8:
            self.bits.append(0)

    def to_bytes(self):
        padded = self.bits + [0] * (-len(self.bits) % 8)
        return bytes(sum(padded[8 * n + k] << k for k in range(8)) for n in range(len(padded) // 8))


def fixed_literal_code(symbol):
    if symbol < 144:
        return 0x30 + symbol, 8
    if symbol < 256:
        return 0x190 + symbol - 144, 9
    if symbol < 280:
        return symbol - 256, 7
    return 0xC0 + symbol - 280, 8


def write_fixed_block(writer, tokens, final):
    writer.write(final, 1)
    writer.write(1, 2)
    for token in tokens:
        if token[0] == LITERAL:
            writer.write_code(*fixed_literal_code(token[1]))
        else:
            _, match_length, distance = token[:3]
            index = max(n for n in range(29) if LENGTH_BASE[n] <= match_length)
            if match_length == 258:
                index = 28
            writer.write_code(*fixed_literal_code(257 + index))
            writer.write(match_length - LENGTH_BASE[index], LENGTH_EXTRA[index])
            code = max(n for n in range(30) if DISTANCE_BASE[n] <= distance)
            writer.write_code(code, 5)
            writer.write(distance - DISTANCE_BASE[code], DISTANCE_EXTRA[code])
    writer.write_code(0, 7)


def write_stored_block(writer, payload, final, check=None):
    writer.write(final, 1)
    writer.write(0, 2)
    writer.align()
    writer.write(len(payload), 16)
    writer.write((len(payload) ^ 0xFFFF) if check is None else check, 16)
    for byte in payload:
        writer.write(byte, 8)


def member_header(name=None, comment=None, extra=None, header_crc=False):
    flags = (2 if header_crc else 0) | (4 if extra is not None else 0) | (8 if name else 0) | (16 if comment else 0)
    header = bytes([0x1F, 0x8B, 8, flags, 0, 0, 0, 0, 0, 3])
    if extra is not None:
        header += struct.pack('<H', len(extra)) + extra
    if name:
        header += name + b'\0'
    if comment:
        header += comment + b'\0'
    if header_crc:
        header += struct.pack('<H', zlib.crc32(header) & 0xFFFF)
    return header


# reference model of the lane

def lane_model(tokens, history, offset, length, has_window):
    reach = min(32768, offset) if has_window else 0
    output = bytearray()
    for kind, value, distance, _ in tokens:
        if kind == LITERAL:
            if len(output) == length:
                return output, 4
            output.append(value)
        elif kind == MATCH:
            if distance > len(output) + reach:
                return output, 3
            whole = history + output
            start = len(whole) - distance
            copied = bytearray()
            for index in range(value):
                copied.append((whole + copied)[start + index])
            room = length - len(output)
            output += copied[:room]
            if value > room:
                return output, 4
        elif kind == BLOCK_END:
            if len(output) == length:
                return output, 0
        else:
            return output, value
    raise AssertionError('token list ends without a segment end')


# dfa tables

class Automaton:
    def __init__(self, patterns, classes):
        symbols = sorted({byte for pattern in patterns for byte in pattern})
        assert len(symbols) <= classes - 1
        self.classes = classes
        self.byte_class = [0] * 256
        for index, byte in enumerate(symbols):
            self.byte_class[byte] = index + 1
        goto = [{}]
        output = [False]
        for pattern in patterns:
            state = 0
            for byte in pattern:
                symbol = self.byte_class[byte]
                if symbol not in goto[state]:
                    goto.append({})
                    output.append(False)
                    goto[state][symbol] = len(goto) - 1
                state = goto[state][symbol]
            output[state] = True
        assert len(goto) <= 256
        failure = [0] * len(goto)
        self.next = [[0] * classes for _ in range(256)]
        order = [0]
        for state in order:
            for symbol in range(classes):
                if symbol in goto[state]:
                    child = goto[state][symbol]
                    failure[child] = self.next[failure[state]][symbol] if state else 0
                    output[child] = output[child] or output[failure[child]]
                    self.next[state][symbol] = child
                    order.append(child)
                else:
                    self.next[state][symbol] = self.next[failure[state]][symbol] if state else 0
        self.accept = [False] * 256
        for state, flag in enumerate(output):
            self.accept[state] = flag
        self.states = len(goto)

    def commands(self):
        words = []
        words.append((CMD_TABLE_ADDR, 0 << 10))
        for state in range(256):
            for group in range(4):
                word = 0
                for lane in range(8):
                    symbol = 8 * group + lane
                    if symbol < self.classes:
                        word |= self.next[state][symbol] << (8 * lane)
                    else:
                        # groups beyond the configured classes must be ignored
                        word |= 0xA5 << (8 * lane)
                words.append((CMD_TABLE_DATA, word))
        words.append((CMD_TABLE_ADDR, 1 << 10))
        for index in range(32):
            word = 0
            for lane in range(8):
                word |= (0xE0 | self.byte_class[8 * index + lane]) << (8 * lane)
            words.append((CMD_TABLE_DATA, word))
        words.append((CMD_TABLE_ADDR, 2 << 10))
        for index in range(4):
            word = sum(1 << bit for bit in range(64) if self.accept[64 * index + bit])
            words.append((CMD_TABLE_DATA, word))
        # target 3 is ignored
        words.append((CMD_TABLE_ADDR, 3 << 10))
        words.append((CMD_TABLE_DATA, 0xFFFFFFFFFFFFFFFF))
        return words

    def scan(self, replay, data, offset, tag):
        state = 0
        for byte in replay:
            state = self.next[state][self.byte_class[byte]]
        records = []
        for index, byte in enumerate(data):
            state = self.next[state][self.byte_class[byte]]
            if self.accept[state]:
                records.append(((offset + index) << 16) | (state << 8) | tag)
        return records


# test content

def text(generator, size, patterns):
    words = [''.join(generator.choice('abcdefghijklmnopqrstuvwxyz') for _ in range(generator.randint(2, 9))).encode()
             for _ in range(300)]
    out = bytearray()
    while len(out) < size:
        if generator.random() < 0.04:
            out += generator.choice(patterns)
        else:
            out += generator.choice(words)
        out += generator.choice([b' ', b' ', b' ', b'\n', b', '])
    return bytes(out[:size])


class Segment:
    def __init__(self, name, stream, data, start_bit, member_start, has_window, offset, length, **options):
        self.name = name
        self.stream = stream
        self.data = data
        self.start_bit = start_bit
        self.member_start = member_start
        self.has_window = has_window
        self.offset = offset
        self.length = length
        self.line_limit = options.get('line_limit')
        self.pace = options.get('pace', 0)
        self.ready = options.get('ready', 0)
        self.measure = options.get('measure', 0)
        self.early = options.get('early', 0)
        self.tables = options.get('tables')
        self.expect_code = options.get('expect_code')
        self.window = options.get('window')


def crafted(tokens_per_block, prefix_bits=0, stored=None):
    writer = BitWriter()
    # filler bits ahead of the first block header
    writer.write(0x2D5, prefix_bits)
    for index, tokens in enumerate(tokens_per_block):
        final = 1 if index == len(tokens_per_block) - 1 else 0
        if stored is not None and index in stored:
            write_stored_block(writer, bytes(token[1] for token in tokens), final, stored[index])
        elif tokens == 'bad':
            writer.write(0, 1)
            writer.write(3, 2)
        else:
            write_fixed_block(writer, tokens, final)
    return writer.to_bytes()


def literals(data):
    return [(LITERAL, byte, 0) for byte in data]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('out')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--package', default=os.path.join(os.path.dirname(__file__), '..', '..', 'rtl', 'lib', 'dse_pkg.sv'))
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    with open(arguments.package) as handle:
        classes = int(re.search(r'NUM_CLASSES\s*=\s*(\d+)', handle.read()).group(1))

    pattern_pool = [b'needle', b'haystack', b'QUICK', b'fox_jumps', b'0123', b'lazy dog!', b'zebra',
                    b'abcabd', b'wxyz', b'ZIP-89', b'vault', b'gzip', b'scan.lane', b'#47', b'%&']
    patterns = []
    for pattern in pattern_pool:
        if len({byte for item in patterns + [pattern] for byte in item}) <= classes - 1:
            patterns.append(pattern)
    table_a = Automaton(patterns, classes)
    table_b = Automaton([b'e', b'the', b'ea'], classes)

    segments = []

    # gzip stream of two members, the second with every optional header field
    stream_text = text(generator, 150000, patterns)
    first = zlib.compressobj(6, zlib.DEFLATED, 31, 3)
    member1 = first.compress(stream_text[:90000]) + first.flush()
    second = zlib.compressobj(9, zlib.DEFLATED, -15, 2)
    body = second.compress(stream_text[90000:]) + second.flush()
    member2 = (member_header(b'part2.txt', b'second member', b'XY\x04\x00abcd', True) + body
               + struct.pack('<II', zlib.crc32(stream_text[90000:]), 60000))
    gzip_data = member1 + member2
    starts = []
    parse(gzip_data, 0, 8 * len(gzip_data), True, None, starts)
    member_entry = [entry for entry in starts if entry[2]][0]
    assert member_entry[1] == 90000

    def cut(target):
        return min([entry for entry in starts if not entry[2]], key=lambda entry: abs(entry[1] - target))

    # the segment at 90000 starts at the second member header
    boundaries = [(0, 0, True), cut(18000), cut(45000), cut(70000), member_entry, cut(120000), (None, 150000, None)]
    tables = [table_a, table_a, table_b, table_a, table_a, table_a]
    readies = [0, 1, 2, 1, 0, 1]
    for index in range(6):
        start_bit, offset, member = boundaries[index]
        end_offset = boundaries[index + 1][1]
        segments.append(Segment('gzip%d' % index, stream_text, gzip_data, start_bit, member, index > 0, offset,
                                end_offset - offset, ready=readies[index], tables=tables[index],
                                early=index % 2, pace=1 if index == 3 else 0))

    # crafted stream one: short matches at the decoder's rate, then overlapping copies
    body = text(generator, 58, patterns) + b'needle'
    r1_tokens = literals(body)
    produced = len(body)
    for _ in range(2500):
        r1_tokens.append((MATCH, 3, generator.randint(1, min(produced, 300))))
        produced += 3
    r1_data = crafted([r1_tokens], prefix_bits=37)
    r1_stream = lane_model([token + (0,) for token in r1_tokens] + [(BLOCK_END, 0, 0, 1)], b'', 0, produced, False)[0]
    segments.append(Segment('r1_matches', bytes(r1_stream), r1_data, 37, False, False, 0, produced,
                            measure=990, tables=table_a))

    body = text(generator, 40, patterns)
    alternate = literals(body)
    produced = len(body)
    for _ in range(2000):
        alternate.append((LITERAL, generator.choice(b'needlhaystck '), 0))
        alternate.append((MATCH, 3, generator.randint(1, min(produced, 200))))
        produced += 4
    alternate_data = crafted([alternate], prefix_bits=200)
    alternate_stream = lane_model([token + (0,) for token in alternate] + [(BLOCK_END, 0, 0, 1)], b'', 0, produced, False)[0]
    segments.append(Segment('r1_alternate', bytes(alternate_stream), alternate_data, 200, False, False, 0, produced,
                            measure=990, tables=table_a))

    overlap = literals(b'needle haystack ' + text(generator, 100, patterns))
    produced = len(overlap)
    for distance, match_length in [(1, 258), (2, 258), (3, 100), (4, 17), (7, 200), (15, 258), (16, 258), (17, 100),
                                   (31, 77), (32, 64), (33, 3), (47, 50), (48, 40), (49, 40), (50, 60), (63, 33),
                                   (64, 64), (65, 65), (66, 20), (100, 258), (1, 3), (2, 4), (5, 5), (80, 258)]:
        pattern = generator.choice(patterns)
        overlap += literals(pattern)
        produced += len(pattern)
        overlap.append((MATCH, match_length, min(distance, produced)))
        produced += match_length
    overlap_data = crafted([overlap[:150], overlap[150:]], prefix_bits=3)
    overlap_stream = lane_model([token + (0,) for token in overlap] + [(BLOCK_END, 0, 0, 1)], b'', 0, produced, False)[0]
    segments.append(Segment('overlap', bytes(overlap_stream), overlap_data, 3, False, False, 0, produced,
                            ready=1, tables=table_a))

    # line-aligned bursts of whole lines, each followed at once by a read of the lines just completed
    burst = literals(b'needle haystack ' * 5)
    produced = 80
    for _ in range(400):
        pad = generator.randint(0, 15) if generator.random() < 0.3 else (-produced) % 16
        burst += literals(bytes(generator.choice(b'abcdefgh ') for _ in range(pad)))
        produced += pad
        first_length = generator.choice([16, 32, 48, 48, 64])
        burst.append((MATCH, first_length, generator.randint(64, min(produced, 400))))
        produced += first_length
        second_length = generator.randint(3, 40)
        burst.append((MATCH, second_length, generator.randint(1, 70)))
        produced += second_length
    burst_data = crafted([burst[n:n + 300] for n in range(0, len(burst), 300)], prefix_bits=77)
    burst_stream = lane_model([token + (0,) for token in burst] + [(BLOCK_END, 0, 0, 1)], b'', 0, produced, False)[0]
    segments.append(Segment('bursts', bytes(burst_stream), burst_data, 77, False, False, 0, produced,
                            pace=1, tables=table_a))

    # crafted stream two: a full window, distance 32768 and a segment longer than the window
    window_offset = 200000
    history = bytearray(generator.randbytes(32768))
    history[-3:] = b'nee'
    history[-40:-34] = b'needle'
    history[-300:-294] = b'zebra!'
    history[0:16] = b'0123needle zebra'
    far = literals(b'dle') + [(MATCH, 258, 32768), (MATCH, 258, 32768), (MATCH, 100, 32767), (MATCH, 40, 30000)]
    produced = 3 + 258 + 258 + 100 + 40
    while produced < 34000:
        if generator.random() < 0.3:
            pattern = generator.choice(patterns)
            far += literals(pattern)
            produced += len(pattern)
        else:
            match_length = generator.choice([3, 17, 64, 258, 258])
            distance = generator.choice([32768, 32767, 32700, 16384, 4096, 300, 64, 20])
            far.append((MATCH, match_length, distance))
            produced += match_length
    for distance in (32768, 32768, 20000, 32768):
        far.append((MATCH, 258, distance))
        produced += 258
    blocks_far = [far[n:n + 400] for n in range(0, len(far), 400)]
    far_data = crafted(blocks_far, prefix_bits=130)
    far_stream = lane_model([token + (0,) for token in far] + [(BLOCK_END, 0, 0, 1)], bytes(history), window_offset,
                            produced, True)[0]
    segments.append(Segment('far', bytes(history) + bytes(far_stream), far_data, 130, False, True, window_offset,
                            produced, ready=1, tables=table_a, window=bytes(history)))

    # crafted stream three: window of 1000 bytes, history reach, then a distance one beyond it
    short_history = bytes(32768 - 1000) + text(generator, 1000, patterns)
    reach = literals(b'ab') + [(MATCH, 10, 1002), (MATCH, 5, 1), (MATCH, 20, 1017)] + literals(b'cd') + [(MATCH, 3, 1040)]
    reach_data = crafted([reach])
    reach_stream, code = lane_model([token + (0,) for token in reach] + [(BLOCK_END, 0, 0, 1)], short_history, 1000,
                                    10000, True)
    assert code == 3 and len(reach_stream) == 39
    segments.append(Segment('reach', None, reach_data, 0, False, True, 1000, 10000, tables=table_a,
                            expect_code=3, window=short_history))

    # crafted stream four: window of 100 bytes, so a replay of 100
    tiny_history = bytes(32768 - 100) + b'x' * 90 + b'haystneedl'
    tiny = literals(b'e') + [(MATCH, 30, 11), (MATCH, 4, 100)] + literals(b'stack')
    tiny_data = crafted([tiny], prefix_bits=255)
    tiny_length = 40
    segments.append(Segment('tiny_window', None, tiny_data, 255, False, True, 100, tiny_length, tables=table_a,
                            window=tiny_history))

    # errors: distance beyond the own bytes, length overrun by a match and by a literal, block type 3,
    # stored length mismatch, data exhausted and a bad member header
    errors = []
    own = literals(b'needle') + [(MATCH, 4, 7)]
    errors.append(('distance_own', crafted([own]), 0, False, 100, 3))
    overrun = literals(b'hay') + [(MATCH, 40, 3)] + literals(b'stack') + [(MATCH, 30, 1)]
    errors.append(('length_match', crafted([overrun], prefix_bits=9), 9, False, 30, 4))
    errors.append(('length_literal', crafted([literals(b'0123456789'), literals(b'needle')]), 0, False, 8, 4))
    errors.append(('block_type', crafted([literals(b'fox_jumps over'), 'bad', literals(b'x')], prefix_bits=6), 6,
                   False, 100, 1))
    errors.append(('stored_length', crafted([literals(b'QUICK '), literals(b'vault')], stored={1: 0x1234}), 0, False,
                   100, 5))
    big = generator.randbytes(3000) + b'needle' + generator.randbytes(1000)
    errors.append(('exhausted', crafted([literals(big)], stored={0: None}), 0, False, len(big), 7))
    errors.append(('member_header', b'\x1f\x8c\x08\x00' + bytes(60), 0, True, 100, 6))
    for name, data, skip, member, length, code in errors:
        segment = Segment(name, None, data, skip, member, False, 5000 + len(segments), length, tables=table_a,
                          expect_code=code, ready=1)
        if name == 'exhausted':
            segment.line_limit = 100
        segments.append(segment)

    write_vectors(arguments.out, segments, table_a)


def write_vectors(out, segments, first_table):
    os.makedirs(out, exist_ok=True)
    plan = []
    commands = []
    windows = []
    lines = []
    expected = []
    tokens_out = []
    token_plan = []
    loaded = None
    for number, segment in enumerate(segments):
        tag = (0x30 + number) & 0xFF
        table = segment.tables or first_table
        table_first = len(commands)
        if table is not loaded:
            commands += table.commands()
            loaded = table
        table_count = len(commands) - table_first

        beat = (segment.start_bit >> 3) & ~31
        skip = segment.start_bit - 8 * beat
        if segment.line_limit is None:
            _, end_bit = parse(segment.data, segment.start_bit, 8 * len(segment.data), segment.member_start,
                               segment.length)
            end_address = max((end_bit + 7) >> 3, beat + 1)
            line_limit = (end_address - 1) // 16 - beat // 16 + 1
        else:
            line_limit = segment.line_limit
        limit_bit = 8 * beat + 128 * line_limit
        tokens, _ = parse(segment.data, segment.start_bit, limit_bit, segment.member_start, segment.length)

        if segment.has_window:
            if segment.window is not None:
                history = segment.window
            else:
                history = bytes(max(0, 32768 - segment.offset)) + segment.stream[max(0, segment.offset - 32768):segment.offset]
        else:
            history = b''
        output, code = lane_model(tokens, history, segment.offset, segment.length, segment.has_window)
        if segment.stream is not None and code == 0 and segment.window is None:
            assert bytes(output) == segment.stream[segment.offset:segment.offset + segment.length], segment.name
        if segment.expect_code is not None:
            assert code == segment.expect_code, (segment.name, code)
        replay = history[32768 - min(256, segment.offset):] if segment.has_window else b''
        records = table.scan(replay, output, segment.offset, tag)

        expect_first = len(expected)
        expected += [record for record in records]
        expected.append((1 << 64) | (len(output) << 32) | code)

        window_first = len(windows)
        if segment.has_window:
            windows += [int.from_bytes(history[16 * n:16 * n + 16], 'little') for n in range(2048)]

        chunks = -(-line_limit // 4)
        data_first = len(lines)
        for n in range(4 * chunks):
            piece = segment.data[beat + 16 * n:beat + 16 * n + 16]
            lines.append(int.from_bytes(piece.ljust(16, b'\0'), 'little'))

        token_plan.append((len(tokens_out) << 40) | (len(tokens) << 8) | segment.pace)
        for kind, value, distance, final in tokens:
            literal = value & 0xFF if kind == LITERAL else 0
            match_length = value if kind == MATCH else 0
            error = value if kind == ERROR else 0
            tokens_out.append((kind << 38) | (final << 37) | (error << 33) | (match_length << 24) | (literal << 16) | distance)

        plan.append([table_first, table_count, int(segment.has_window), int(segment.member_start), segment.offset,
                     segment.length, tag, skip, line_limit, window_first, data_first, 4 * chunks, expect_first,
                     len(expected) - expect_first, len(replay), segment.ready, segment.measure, segment.early, code])
        print('%-16s window %d offset %6d length %6d lines %5d tokens %6d records %5d code %d' % (
            segment.name, segment.has_window, segment.offset, segment.length, line_limit, len(tokens),
            len(records), code))

    def dump(name, values, digits):
        with open(os.path.join(out, name), 'w') as handle:
            for value in values:
                handle.write('%0*x\n' % (digits, value))

    dump('commands.hex', [(op << 64) | data for op, data in commands], 17)
    dump('windows.hex', windows, 32)
    dump('lines.hex', lines, 32)
    dump('expected.hex', expected, 17)
    dump('tokens.hex', tokens_out, 10)
    dump('token_plan.hex', token_plan, 18)
    with open(os.path.join(out, 'plan.txt'), 'w') as handle:
        handle.write('%d\n' % len(plan))
        for row in plan:
            handle.write(' '.join(str(value) for value in row) + '\n')


if __name__ == '__main__':
    main()
