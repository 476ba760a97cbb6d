import bisect

WINDOW_SIZE = 32768
MIN_MATCH = 3
MAX_MATCH = 258
MAX_STORED = 65535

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
END_OF_BLOCK = 256

STORED = 0
FIXED = 1
DYNAMIC = 2


def length_symbol(length):
    # 258 has its own symbol, 285, ahead of 284 with all extra bits set
    if length == MAX_MATCH:
        return 285, 0, 0
    index = bisect.bisect_right(LENGTH_BASE, length) - 1
    return 257 + index, LENGTH_EXTRA[index], length - LENGTH_BASE[index]


def distance_symbol(distance):
    index = bisect.bisect_right(DISTANCE_BASE, distance) - 1
    return index, DISTANCE_EXTRA[index], distance - DISTANCE_BASE[index]


def fixed_literal_lengths():
    return [8] * 144 + [9] * 112 + [7] * 24 + [8] * 8


def fixed_distance_lengths():
    return [5] * 32


class BitWriter:
    def __init__(self):
        self.out = bytearray()
        self.accumulator = 0
        self.count = 0

    def write(self, value, bits):
        self.accumulator |= value << self.count
        self.count += bits
        while self.count >= 8:
            self.out.append(self.accumulator & 0xFF)
            self.accumulator >>= 8
            self.count -= 8

    def write_code(self, code, bits):
        # huffman codes go most significant bit first
        reversed_code = 0
        for _ in range(bits):
            reversed_code = (reversed_code << 1) | (code & 1)
            code >>= 1
        self.write(reversed_code, bits)

    def align(self):
        if self.count:
            self.write(0, 8 - self.count)

    def write_bytes(self, data):
        assert self.count == 0
        self.out += data

    def position(self):
        return len(self.out) * 8 + self.count

    def getvalue(self):
        assert self.count == 0
        return bytes(self.out)


def tokens_to_bytes(tokens, history):
    out = bytearray(history)
    start = len(out)
    for token in tokens:
        if isinstance(token, int):
            out.append(token)
            continue
        length, distance = token[0], token[1]
        assert 1 <= distance <= len(out) and distance <= WINDOW_SIZE
        copy_bytes(out, length, distance)
    return bytes(out[start:])


def copy_bytes(out, length, distance):
    if distance >= length:
        begin = len(out) - distance
        out += out[begin:begin + length]
    else:
        pattern = out[len(out) - distance:]
        out += (pattern * (length // distance + 1))[:length]


def common_length(data, first, second, limit):
    count = 0
    while count + 16 <= limit and data[first + count:first + count + 16] == data[second + count:second + count + 16]:
        count += 16
    while count < limit and data[first + count] == data[second + count]:
        count += 1
    return count


class Matcher:
    """greedy lz77 over the data of one member with hash chains of 3-byte keys"""

    def __init__(self, data, chain=24):
        self.data = data
        self.chain = chain
        self.head = {}
        self.previous = []
        self.inserted = 0

    def insert_until(self, position):
        data = self.data
        head = self.head
        previous = self.previous
        last = min(position, len(data) - 2)
        for index in range(self.inserted, last):
            key = bytes(data[index:index + 3])
            previous.append(head.get(key, -1))
            head[key] = index
        self.inserted = max(self.inserted, last)

    def longest(self, position, limit):
        data = self.data
        best_length = 0
        best_distance = 0
        candidate = self.head.get(bytes(data[position:position + 3]), -1)
        steps = 0
        while candidate >= 0 and position - candidate <= WINDOW_SIZE and steps < self.chain:
            length = common_length(data, candidate, position, limit)
            if length > best_length:
                best_length = length
                best_distance = position - candidate
                if length == limit:
                    break
            candidate = self.previous[candidate]
            steps += 1
        return best_length, best_distance

    def tokens(self, start, end, mode="greedy"):
        # greedy takes the longest match, short keeps every match at 3 bytes,
        # alternate adds a literal after every 3-byte match, literal makes no matches
        longest_allowed = {"greedy": MAX_MATCH, "short": 3, "alternate": 3, "literal": 0}[mode]
        tokens = []
        position = start
        force_literal = False
        while position < end:
            self.insert_until(position)
            limit = min(longest_allowed, end - position)
            length = 0
            if limit >= MIN_MATCH and not force_literal:
                length, distance = self.longest(position, limit)
            if length >= MIN_MATCH:
                tokens.append((length, distance))
                position += length
                force_literal = mode == "alternate"
            else:
                tokens.append(self.data[position])
                position += 1
                force_literal = False
        self.insert_until(end)
        return tokens


def limited_lengths(frequencies, max_bits):
    """package-merge: optimal code lengths of at most max_bits bits"""
    used = [symbol for symbol, frequency in enumerate(frequencies) if frequency > 0]
    lengths = [0] * len(frequencies)

    # a code of one symbol gets a partner so that every code is complete
    if len(used) < 2:
        spare = [symbol for symbol in range(len(frequencies)) if symbol not in used]
        for symbol in used + spare[:2 - len(used)]:
            lengths[symbol] = 1
        return lengths
    assert len(used) <= 1 << max_bits

    leaves = sorted(((frequencies[symbol], (symbol,)) for symbol in used), key=lambda item: (item[0], item[1]))
    current = leaves
    for _ in range(max_bits - 1):
        packages = [(current[index][0] + current[index + 1][0], current[index][1] + current[index + 1][1])
                    for index in range(0, len(current) - 1, 2)]
        current = sorted(leaves + packages, key=lambda item: item[0])
    for _, symbols in current[:2 * len(used) - 2]:
        for symbol in symbols:
            lengths[symbol] += 1
    return lengths


def canonical_codes(lengths):
    counts = [0] * 16
    for length in lengths:
        if length:
            counts[length] += 1
    next_code = [0] * 16
    code = 0
    for bits in range(1, 16):
        code = (code + counts[bits - 1]) << 1
        next_code[bits] = code
    codes = [0] * len(lengths)
    for symbol, length in enumerate(lengths):
        if length:
            codes[symbol] = next_code[length]
            next_code[length] += 1
    return codes


def kraft_ok(lengths):
    total = sum(1 << (15 - length) for length in lengths if length)
    return total <= 1 << 15


def token_frequencies(tokens):
    literal = [0] * 286
    distance = [0] * 30
    for token in tokens:
        if isinstance(token, int):
            literal[token] += 1
        else:
            literal[length_symbol(token[0])[0]] += 1
            distance[distance_symbol(token[1])[0]] += 1
    literal[END_OF_BLOCK] += 1
    return literal, distance


def write_tokens(writer, tokens, literal_lengths, distance_lengths):
    literal_codes = canonical_codes(literal_lengths)
    distance_codes = canonical_codes(distance_lengths)
    for token in tokens:
        if isinstance(token, int):
            writer.write_code(literal_codes[token], literal_lengths[token])
            continue
        if token[0] == "symbol":
            # a bare literal/length symbol, used to build streams with bad codes
            writer.write_code(literal_codes[token[1]], literal_lengths[token[1]])
            continue
        if token[0] == "distance_symbol":
            length, symbol = token[1], token[2]
            length_code, bits, extra = length_symbol(length)
            writer.write_code(literal_codes[length_code], literal_lengths[length_code])
            writer.write(extra, bits)
            writer.write_code(distance_codes[symbol], distance_lengths[symbol])
            continue
        length, distance = token
        length_code, bits, extra = length_symbol(length)
        writer.write_code(literal_codes[length_code], literal_lengths[length_code])
        writer.write(extra, bits)
        distance_code, bits, extra = distance_symbol(distance)
        assert distance_lengths[distance_code], "distance without a code"
        writer.write_code(distance_codes[distance_code], distance_lengths[distance_code])
        writer.write(extra, bits)
    writer.write_code(literal_codes[END_OF_BLOCK], literal_lengths[END_OF_BLOCK])


def write_stored(writer, data, final, length_complement=None):
    assert len(data) <= MAX_STORED
    writer.write(final, 1)
    writer.write(STORED, 2)
    writer.align()
    complement = (~len(data)) & 0xFFFF if length_complement is None else length_complement
    writer.write(len(data), 16)
    writer.write(complement, 16)
    writer.write_bytes(data)


def write_fixed(writer, tokens, final):
    writer.write(final, 1)
    writer.write(FIXED, 2)
    write_tokens(writer, tokens, fixed_literal_lengths(), fixed_distance_lengths())


def run_length_symbols(lengths):
    """code length symbols with repeat codes 16, 17 and 18, as (symbol, extra bits, extra value)"""
    symbols = []
    index = 0
    while index < len(lengths):
        value = lengths[index]
        run = 1
        while index + run < len(lengths) and lengths[index + run] == value:
            run += 1
        index += run
        if value == 0:
            while run >= 11:
                take = min(run, 138)
                symbols.append((18, 7, take - 11))
                run -= take
            if run >= 3:
                symbols.append((17, 3, run - 3))
                run = 0
            symbols.extend((0, 0, 0) for _ in range(run))
            continue
        symbols.append((value, 0, 0))
        run -= 1
        while run >= 3:
            take = min(run, 6)
            symbols.append((16, 2, take - 3))
            run -= take
        symbols.extend((value, 0, 0) for _ in range(run))
    return symbols


def dynamic_lengths(tokens):
    literal_frequencies, distance_frequencies = token_frequencies(tokens)
    literal_lengths = limited_lengths(literal_frequencies, 15)
    distance_lengths = limited_lengths(distance_frequencies, 15)
    return literal_lengths, distance_lengths


def write_dynamic_header(writer, literal_lengths, distance_lengths, final, join_runs=False, symbols=None,
                         code_lengths=None):
    literal_count = max(257, max(index for index, length in enumerate(literal_lengths) if length) + 1)
    distance_count = max(1, max((index for index, length in enumerate(distance_lengths) if length), default=0) + 1)
    literal_part = literal_lengths[:literal_count]
    distance_part = distance_lengths[:distance_count]

    # runs may cross from the literal/length list into the distance list
    if symbols is None:
        if join_runs:
            symbols = run_length_symbols(literal_part + distance_part)
        else:
            symbols = run_length_symbols(literal_part) + run_length_symbols(distance_part)

    frequencies = [0] * 19
    for symbol, _, _ in symbols:
        frequencies[symbol] += 1
    if code_lengths is None:
        code_lengths = limited_lengths(frequencies, 7)
    assert all(code_lengths[symbol] for symbol, _, _ in symbols)
    code_codes = canonical_codes(code_lengths)
    code_count = max(4, max(position for position, symbol in enumerate(CODE_LENGTH_ORDER) if code_lengths[symbol]) + 1)

    writer.write(final, 1)
    writer.write(DYNAMIC, 2)
    writer.write(literal_count - 257, 5)
    writer.write(distance_count - 1, 5)
    writer.write(code_count - 4, 4)
    for symbol in CODE_LENGTH_ORDER[:code_count]:
        writer.write(code_lengths[symbol], 3)
    for symbol, bits, extra in symbols:
        writer.write_code(code_codes[symbol], code_lengths[symbol])
        writer.write(extra, bits)


def write_dynamic(writer, tokens, final, join_runs=False, code_lengths=None, lengths=None):
    # given lengths replace the codes fitted to the tokens
    literal_lengths, distance_lengths = dynamic_lengths(tokens) if lengths is None else lengths
    assert max(literal_lengths) <= 15 and max(distance_lengths) <= 15
    write_dynamic_header(writer, literal_lengths, distance_lengths, final, join_runs, code_lengths=code_lengths)
    write_tokens(writer, tokens, literal_lengths, distance_lengths)
