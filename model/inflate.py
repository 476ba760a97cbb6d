from model.deflate import (LENGTH_BASE, LENGTH_EXTRA, DISTANCE_BASE, DISTANCE_EXTRA, CODE_LENGTH_ORDER,
                           END_OF_BLOCK, WINDOW_SIZE, STORED, FIXED, DYNAMIC, copy_bytes,
                           fixed_literal_lengths, fixed_distance_lengths)
from model.gzipgen import Block, FLAG_HEADER_CRC, FLAG_EXTRA, FLAG_NAME, FLAG_COMMENT, FLAG_RESERVED

END_OK = 0
END_BAD_BLOCK_TYPE = 1
END_BAD_CODE = 2
END_BAD_DISTANCE = 3
END_NOT_ON_BOUNDARY = 4
END_BAD_STORED_LENGTH = 5
END_BAD_MEMBER_HEADER = 6
END_DATA_EXHAUSTED = 7


class SegmentEnd(Exception):
    def __init__(self, code):
        super().__init__(code)
        self.code = code


class BitReader:
    """reads fields least significant bit first; a field with any bit at or past limit is not taken"""

    def __init__(self, data, position, limit):
        self.data = data
        self.position = position
        self.limit = limit

    def peek(self, bits):
        start = self.position >> 3
        chunk = int.from_bytes(self.data[start:start + 5], "little")
        return (chunk >> (self.position & 7)) & ((1 << bits) - 1)

    def bits(self, count):
        if self.position + count > self.limit:
            raise SegmentEnd(END_DATA_EXHAUSTED)
        value = self.peek(count)
        self.position += count
        return value

    def align(self):
        self.position = (self.position + 7) & ~7

    def byte_string(self, count):
        for _ in range(count):
            self.bits(8)


class Huffman:
    def __init__(self, lengths):
        self.counts = [0] * 16
        for length in lengths:
            self.counts[length] += 1

        # an over-subscribed set is refused, an incomplete one only fails on a pattern without a code
        left = 1
        for bits in range(1, 16):
            left = (left << 1) - self.counts[bits]
            if left < 0:
                raise SegmentEnd(END_BAD_CODE)

        offsets = [0] * 16
        for bits in range(1, 15):
            offsets[bits + 1] = offsets[bits] + self.counts[bits]
        self.symbols = [0] * sum(self.counts[1:])
        for symbol, length in enumerate(lengths):
            if length:
                self.symbols[offsets[length]] = symbol
                offsets[length] += 1

    def decode(self, reader):
        available = reader.limit - reader.position
        window = reader.peek(15)
        code = 0
        first = 0
        index = 0
        counts = self.counts
        for bits in range(1, 16):
            if bits > available:
                raise SegmentEnd(END_DATA_EXHAUSTED)
            code |= (window >> (bits - 1)) & 1
            count = counts[bits]
            if code - count < first:
                reader.position += bits
                return self.symbols[index + code - first]
            index += count
            first = (first + count) << 1
            code <<= 1
        raise SegmentEnd(END_BAD_CODE)


FIXED_LITERAL = Huffman(fixed_literal_lengths())
FIXED_DISTANCE = Huffman(fixed_distance_lengths())


class Inflater:
    """decodes from a block or member header; length None decodes a whole stream"""

    def __init__(self, data, start_bit, limit_bit, length=None, history=b"", member_start=True):
        self.reader = BitReader(data, start_bit, limit_bit)
        self.length = length
        self.buffer = bytearray(history)
        self.history = len(history)
        self.member_start = member_start
        self.blocks = []
        self.windows = None

    def produced(self):
        return len(self.buffer) - self.history

    def output(self):
        return bytes(self.buffer[self.history:])

    def run(self):
        try:
            self.segment()
        except SegmentEnd as end:
            return end.code
        return END_OK

    def segment(self):
        reader = self.reader
        member_start = self.member_start
        while True:
            checkpoint_bit = reader.position
            if member_start:
                self.member_header()
            start = self.produced()
            if self.windows is not None:
                window = self.buffer[max(0, len(self.buffer) - WINDOW_SIZE):]
                self.windows.append(bytes(WINDOW_SIZE - len(window)) + window)
            final, block_type = self.block()
            self.blocks.append(Block(checkpoint_bit, member_start, start, self.produced(), reader.position,
                                     block_type, final))
            if self.length is not None and self.produced() == self.length:
                return
            member_start = False
            if final:
                reader.align()
                reader.byte_string(8)
                if self.length is None and reader.position >= reader.limit:
                    return
                member_start = True

    def member_header(self):
        reader = self.reader
        reader.align()
        for expected in (0x1F, 0x8B, 8):
            if reader.bits(8) != expected:
                raise SegmentEnd(END_BAD_MEMBER_HEADER)
        flags = reader.bits(8)
        if flags & FLAG_RESERVED:
            raise SegmentEnd(END_BAD_MEMBER_HEADER)
        reader.byte_string(6)
        if flags & FLAG_EXTRA:
            reader.byte_string(reader.bits(16))
        if flags & FLAG_NAME:
            while reader.bits(8):
                pass
        if flags & FLAG_COMMENT:
            while reader.bits(8):
                pass
        if flags & FLAG_HEADER_CRC:
            reader.bits(16)

    def block(self):
        reader = self.reader
        final = reader.bits(1)
        block_type = reader.bits(2)
        if block_type == STORED:
            self.stored()
        elif block_type == FIXED:
            self.codes(FIXED_LITERAL, FIXED_DISTANCE)
        elif block_type == DYNAMIC:
            self.codes(*self.dynamic_header())
        else:
            raise SegmentEnd(END_BAD_BLOCK_TYPE)
        return bool(final), block_type

    def room(self):
        return None if self.length is None else self.length - self.produced()

    def stored(self):
        reader = self.reader
        reader.align()
        size = reader.bits(16)
        complement = reader.bits(16)
        if size != (~complement & 0xFFFF):
            raise SegmentEnd(END_BAD_STORED_LENGTH)

        # bytes are taken in order until the block, the segment length or the data limit runs out
        room = self.room()
        wanted = size if room is None else min(size, room)
        available = (reader.limit - reader.position) // 8
        take = min(wanted, available)
        start = reader.position >> 3
        self.buffer += reader.data[start:start + take]
        reader.position += 8 * take
        if take == size:
            return
        if take == room:
            raise SegmentEnd(END_NOT_ON_BOUNDARY)
        raise SegmentEnd(END_DATA_EXHAUSTED)

    def dynamic_header(self):
        reader = self.reader
        literal_count = reader.bits(5) + 257
        distance_count = reader.bits(5) + 1
        code_count = reader.bits(4) + 4
        code_lengths = [0] * 19
        for symbol in CODE_LENGTH_ORDER[:code_count]:
            code_lengths[symbol] = reader.bits(3)
        code = Huffman(code_lengths)

        lengths = []
        total = literal_count + distance_count
        while len(lengths) < total:
            symbol = code.decode(reader)
            if symbol < 16:
                lengths.append(symbol)
                continue
            if symbol == 16:
                if not lengths:
                    raise SegmentEnd(END_BAD_CODE)
                value = lengths[-1]
                repeat = 3 + reader.bits(2)
            elif symbol == 17:
                value = 0
                repeat = 3 + reader.bits(3)
            else:
                value = 0
                repeat = 11 + reader.bits(7)
            if len(lengths) + repeat > total:
                raise SegmentEnd(END_BAD_CODE)
            lengths.extend([value] * repeat)
        return Huffman(lengths[:literal_count]), Huffman(lengths[literal_count:])

    def codes(self, literal, distance):
        reader = self.reader
        buffer = self.buffer
        while True:
            symbol = literal.decode(reader)
            if symbol < END_OF_BLOCK:
                if self.length is not None and self.produced() == self.length:
                    raise SegmentEnd(END_NOT_ON_BOUNDARY)
                buffer.append(symbol)
                continue
            if symbol == END_OF_BLOCK:
                return
            if symbol >= 286:
                raise SegmentEnd(END_BAD_CODE)
            index = symbol - 257
            length = LENGTH_BASE[index] + reader.bits(LENGTH_EXTRA[index])
            symbol = distance.decode(reader)
            if symbol >= 30:
                raise SegmentEnd(END_BAD_CODE)
            distance_value = DISTANCE_BASE[symbol] + reader.bits(DISTANCE_EXTRA[symbol])
            if distance_value > len(buffer) or distance_value > WINDOW_SIZE:
                raise SegmentEnd(END_BAD_DISTANCE)
            room = self.room()
            if room is not None and length > room:
                copy_bytes(buffer, room, distance_value)
                raise SegmentEnd(END_NOT_ON_BOUNDARY)
            copy_bytes(buffer, length, distance_value)


def checkpoints(compressed):
    """every block of a well-formed gzip stream with the bit address a segment starts from and its window"""
    inflater = Inflater(compressed, 0, len(compressed) * 8)
    inflater.windows = []
    code = inflater.run()
    if code != END_OK:
        raise ValueError(f"stream does not decode, end code {code}")
    return inflater.blocks, inflater.windows, inflater.output()
