import gzip
import unittest
from pathlib import Path

from model.deflate import (BitWriter, STORED, FIXED, DYNAMIC, limited_lengths, kraft_ok, write_fixed,
                           write_stored, write_dynamic_header)
from model.dfa import Dfa, PatternError
from model.gzipgen import StreamBuilder, member_header
from model.inflate import Inflater, checkpoints
from model.slice import (END_BAD_DESCRIPTOR, MEMORY_BYTES, BEAT_BYTES, Descriptor, REPLAY_BYTES, local_descriptor,
                         run_segment, window_of)
from model.text import Random, english, binary

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def raw_blocks(write):
    writer = BitWriter()
    write(writer)
    writer.align()
    return writer.getvalue() + bytes(8)


def end_code(data, length, history=b"", limit=None, member_start=False):
    limit = len(data) * 8 if limit is None else limit
    inflater = Inflater(data, 0, limit, length, history, member_start)
    return inflater.run(), inflater.output()


def naive_hits(patterns, data):
    return [index for index in range(len(data))
            if any(data[max(0, index + 1 - len(pattern)):index + 1] == pattern for pattern in patterns)]


class PatternCompiler(unittest.TestCase):
    def test_refuses_pattern_longer_than_256_bytes(self):
        Dfa([b"a" * 255])
        with self.assertRaisesRegex(PatternError, "257 bytes, longer than 256"):
            Dfa([b"a" * 257])

    def test_refuses_more_than_256_states(self):
        patterns = [bytes([65 + first, 65 + second, 65 + third])
                    for first in range(7) for second in range(7) for third in range(7)]
        with self.assertRaisesRegex(PatternError, "400 states"):
            Dfa(patterns)

    def test_refuses_more_than_16_classes(self):
        Dfa([bytes([byte]) for byte in b"abcdefghijklmno"])
        with self.assertRaisesRegex(PatternError, "17 byte classes"):
            Dfa([bytes([byte]) for byte in b"abcdefghijklmnop"])

    def test_up_to_32_classes_on_request(self):
        self.assertEqual(Dfa([bytes([byte]) for byte in b"abcdefghijklmnopqrstuvwxyz01234"], 32).classes, 32)
        with self.assertRaisesRegex(PatternError, "33 byte classes"):
            Dfa([bytes([byte]) for byte in b"abcdefghijklmnopqrstuvwxyz012345"], 32)

    def test_hits_match_a_naive_search(self):
        rng = Random(3)
        for _ in range(20):
            patterns = [bytes(rng.choice(b"abc") for _ in range(rng.between(1, 5))) for _ in range(4)]
            data = bytes(rng.choice(b"abcd") for _ in range(400))
            hits, _ = Dfa(patterns).scan(data, 0, 0)
            self.assertEqual([record >> 16 for record in hits], naive_hits(patterns, data))

    def test_replay_restores_the_state_of_a_continuous_scan(self):
        rng = Random(4)
        pattern = bytes(rng.choice(b"xy") for _ in range(250))
        dfa = Dfa([pattern, b"yx"])
        data = bytes(rng.choice(b"xy") for _ in range(3000)) + pattern + pattern
        for offset in (1, 255, 256, 300, 3100, 3300):
            state = dfa.replay(window_of(data, offset)[-min(REPLAY_BYTES, offset):])
            self.assertEqual(state, dfa.scan(data[:offset], 0, 0)[1])


class Encoder(unittest.TestCase):
    def test_lengths_are_limited_to_15_bits(self):
        fibonacci = [1, 1]
        while len(fibonacci) < 30:
            fibonacci.append(fibonacci[-1] + fibonacci[-2])
        lengths = limited_lengths(fibonacci, 15)
        self.assertEqual(max(lengths), 15)
        self.assertEqual(sum(2 ** (15 - length) for length in lengths), 2 ** 15)
        self.assertTrue(kraft_ok(limited_lengths([5, 0, 0, 9], 7)))

    def test_streams_decode_with_zlib_and_own_inflate(self):
        rng = Random(5)
        builder = StreamBuilder()
        builder.begin_member(name=b"a", extra=b"xyz", comment=b"c", header_crc=True)
        builder.block(DYNAMIC, data=english(rng, 5000))
        builder.block(FIXED, data=english(rng, 3000), mode="short")
        builder.block(STORED, data=binary(rng, 2000))
        builder.block(DYNAMIC, data=english(rng, 3000), mode="alternate", join_runs=True)
        builder.block(FIXED, tokens=list(b"ab") + [(258, 2), (258, 1), (3, 3)])
        builder.block(DYNAMIC, data=b"A", final=True)
        builder.end_member()
        builder.begin_member()
        builder.block(DYNAMIC, data=english(rng, 40000))
        builder.block(FIXED, tokens=[(258, 32768), (3, 32768)], final=True)
        builder.end_member()
        stream = builder.finish()
        self.assertEqual(gzip.decompress(stream.compressed), stream.data)
        blocks, windows, data = checkpoints(stream.compressed)
        self.assertEqual(data, stream.data)
        self.assertEqual(blocks, stream.blocks)
        self.assertEqual([block.member_start for block in blocks], [True] + [False] * 5 + [True, False])
        self.assertEqual(windows[7], stream.data[blocks[7].start - 32768:blocks[7].start])


class SegmentEnds(unittest.TestCase):
    def test_bad_block_type(self):
        data = raw_blocks(lambda writer: (writer.write(0, 1), writer.write(3, 2)))
        self.assertEqual(end_code(data, 10)[0], 1)

    def test_bad_codes(self):
        data = raw_blocks(lambda writer: write_dynamic_header(writer, [8] * 257 + [9], [1, 1], True))
        self.assertEqual(end_code(data, 10)[0], 2)
        data = raw_blocks(lambda writer: write_fixed(writer, list(b"abc") + [("symbol", 287)], True))
        self.assertEqual(end_code(data, 10), (2, b"abc"))
        data = raw_blocks(lambda writer: write_fixed(writer, list(b"abc") + [("distance_symbol", 3, 31)], True))
        self.assertEqual(end_code(data, 10), (2, b"abc"))

    def test_bad_distance(self):
        data = raw_blocks(lambda writer: write_fixed(writer, list(b"abc") + [(3, 4)], True))
        self.assertEqual(end_code(data, 10), (3, b"abc"))
        self.assertEqual(end_code(data, 6, history=b"z"), (0, b"abczab"))

    def test_length_inside_a_block(self):
        data = raw_blocks(lambda writer: write_fixed(writer, list(b"abc") + [(5, 3)], True))
        self.assertEqual(end_code(data, 8), (0, b"abcabcab"))
        self.assertEqual(end_code(data, 6), (4, b"abcabc"))
        self.assertEqual(end_code(data, 2), (4, b"ab"))

    def test_bad_stored_length(self):
        data = raw_blocks(lambda writer: write_stored(writer, b"abc", True, length_complement=3))
        self.assertEqual(end_code(data, 3)[0], 5)

    def test_bad_member_header(self):
        data = member_header(magic=(0x1F, 0x8C)) + bytes(16)
        self.assertEqual(end_code(data, 3, member_start=True)[0], 6)

    def test_reserved_flags(self):
        body = raw_blocks(lambda writer: write_fixed(writer, list(b"abc"), True))
        self.assertEqual(end_code(member_header(name=b"n") + body, 3, member_start=True), (0, b"abc"))
        for reserved in (0x20, 0x40, 0x80):
            data = member_header(name=b"n", reserved=reserved) + body
            self.assertEqual(end_code(data, 3, member_start=True), (6, b""))

    def test_data_limit(self):
        data = raw_blocks(lambda writer: write_stored(writer, b"abcdef", True))
        self.assertEqual(end_code(data, 6, limit=8 * 9), (7, b"abcd"))
        self.assertEqual(end_code(data, 6, limit=8 * 11), (0, b"abcdef"))

    def test_data_lines(self):
        descriptor = Descriptor(8 * 100 + 3, 161, 0, 0, 1, 1, False, False)
        self.assertEqual(descriptor.data_lines(), 5)
        self.assertEqual(descriptor.data_limit(), 8 * 161)

    def test_limit_within_the_last_line(self):
        # end_address one byte before the block's last byte, in the same line, with the block's bytes after it
        data = raw_blocks(lambda writer: write_fixed(writer, list(b"abcdefgh"), True))
        memory = bytearray(1024)
        memory[101:101 + len(data)] = data
        last_byte = 101 + len(data) - 9
        dfa = Dfa([b"g", b"h"])
        descriptor = Descriptor(8 * 101, last_byte - 1, 0, 0, 8, 1, False, False)
        code, output, hits = run_segment(memory, descriptor, dfa)
        self.assertEqual((code, output), (7, b"abcdefg"))
        self.assertEqual([record >> 16 for record in hits], [6])

    def test_bad_descriptor(self):
        data = raw_blocks(lambda writer: write_stored(writer, b"ab", True))
        memory = bytearray(1024)
        memory[100:100 + len(data)] = data
        dfa = Dfa([b"ab"])
        for start_bit, end_address in ((8 * 100 + 3, 99), (8 * 100 + 3, 100), (8 * 100, 100)):
            descriptor = Descriptor(start_bit, end_address, 0, 0, 2, 1, False, False)
            self.assertEqual(run_segment(memory, descriptor, dfa), (END_BAD_DESCRIPTOR, b"", []))

        # one byte past the start byte is a segment like any other, which runs out of data
        descriptor = Descriptor(8 * 100, 101, 0, 0, 2, 1, False, False)
        self.assertEqual(run_segment(memory, descriptor, dfa)[:2], (7, b""))


def read_words(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


def read_memory(path):
    memory = bytearray(MEMORY_BYTES)
    beat = 0
    for line in path.read_text().splitlines():
        if not line or line.startswith("//"):
            continue
        if line.startswith("@"):
            beat = int(line[1:], 16)
            continue
        memory[beat * BEAT_BYTES:(beat + 1) * BEAT_BYTES] = int(line, 16).to_bytes(BEAT_BYTES, "little")
        beat += 1
    return memory


def table_machine(words):
    """the dfa as the lane holds it, rebuilt from the table words alone"""
    transitions = [[0] * 32 for _ in range(256)]
    classes = [0] * 256
    accepting = [False] * 256
    for entry in words:
        address = entry >> 64
        word = entry & ((1 << 64) - 1)
        target = address >> 10
        index = address & 0x3FF
        if target == 0:
            for lane in range(8):
                transitions[index >> 2][8 * (index & 3) + lane] = (word >> (8 * lane)) & 0xFF
        elif target == 1:
            for lane in range(8):
                classes[8 * index + lane] = (word >> (8 * lane)) & 0x1F
        elif target == 2:
            for bit in range(64):
                accepting[64 * index + bit] = bool(word >> bit & 1)
    return transitions, classes, accepting


class CaseFiles(unittest.TestCase):
    """every kept case, read back from its files as a testbench would"""

    def test_cases(self):
        folders = sorted(path for path in CASES_DIR.iterdir() if (path / "params.hex").exists())
        self.assertTrue(folders, "no cases; run model/make_cases.py")
        for folder in folders:
            with self.subTest(case=folder.name):
                self.replay(folder)

    def replay(self, folder):
        ring, count, table_count, hit_count, error_count, total, _, needed, base = read_words(folder / "params.hex")
        ring -= base
        words = read_words(folder / "tables.hex")
        self.assertEqual(len(words), table_count)
        transitions, classes, accepting = table_machine(words)
        self.assertTrue(all(value < needed for value in classes))
        memory = read_memory(folder / "mem.hex")
        self.assertLessEqual(len((folder / "mem.hex").read_text().splitlines()), 65536 + 1000)

        hits = []
        ends = []
        for index in range(count):
            value = int.from_bytes(memory[ring + BEAT_BYTES * index:ring + BEAT_BYTES * (index + 1)], "little")
            fields = [value & (1 << 48) - 1, value >> 48 & (1 << 48) - 1, value >> 96 & (1 << 48) - 1,
                      value >> 144 & (1 << 48) - 1, value >> 192 & 0xFFFFFFFF, value >> 224 & 0xFF,
                      bool(value >> 232 & 1), bool(value >> 233 & 1)]
            self.assertEqual(value >> 234, 0)
            descriptor = local_descriptor(Descriptor(*fields), base)
            self.assertEqual(descriptor.window_address % BEAT_BYTES, 0)
            self.assertLess(descriptor.start_beat() + descriptor.data_lines() // 2 + 2, 65536)

            history = b""
            state = 0
            if descriptor.has_window:
                end = descriptor.window_address + 32768
                history = bytes(memory[end - min(32768, descriptor.offset):end])
                for byte in memory[end - min(256, descriptor.offset):end]:
                    state = transitions[state][classes[byte]]
            inflater = Inflater(memory, descriptor.start_bit, descriptor.data_limit(), descriptor.length, history,
                                descriptor.member_start)
            code = END_BAD_DESCRIPTOR if descriptor.refused() else inflater.run()
            for position, byte in enumerate(inflater.output()):
                state = transitions[state][classes[byte]]
                if accepting[state]:
                    hits.append((descriptor.offset + position) << 16 | state << 8 | descriptor.tag)
            ends.append(descriptor.length << 32 | code << 8 | descriptor.tag)

        self.assertEqual(read_words(folder / "ends.hex"), ends)
        self.assertEqual(read_words(folder / "hits.hex"), hits)
        self.assertEqual(len(hits), hit_count)
        self.assertEqual(sum(1 for end in ends if end >> 8 & 0xF), error_count)
        self.assertEqual(sum(end >> 32 for end in ends), total)


if __name__ == "__main__":
    unittest.main()
