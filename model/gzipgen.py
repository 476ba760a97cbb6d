import gzip
import zlib
from dataclasses import dataclass

from model.deflate import (BitWriter, Matcher, STORED, FIXED, tokens_to_bytes,
                           write_stored, write_fixed, write_dynamic)

FLAG_HEADER_CRC = 0x02
FLAG_EXTRA = 0x04
FLAG_NAME = 0x08
FLAG_COMMENT = 0x10
FLAG_RESERVED = 0xE0


def member_header(name=None, extra=None, comment=None, header_crc=False, magic=(0x1F, 0x8B), method=8, reserved=0):
    flags = reserved
    flags |= FLAG_EXTRA if extra is not None else 0
    flags |= FLAG_NAME if name is not None else 0
    flags |= FLAG_COMMENT if comment is not None else 0
    flags |= FLAG_HEADER_CRC if header_crc else 0
    header = bytearray([magic[0], magic[1], method, flags, 0, 0, 0, 0, 0, 255])
    if extra is not None:
        header += len(extra).to_bytes(2, "little") + extra
    if name is not None:
        header += name + b"\0"
    if comment is not None:
        header += comment + b"\0"
    if header_crc:
        header += (zlib.crc32(header) & 0xFFFF).to_bytes(2, "little")
    return bytes(header)


@dataclass
class Block:
    checkpoint_bit: int
    member_start: bool
    start: int
    end: int
    end_bit: int
    block_type: int
    final: bool


@dataclass
class Stream:
    compressed: bytes
    data: bytes
    blocks: list
    well_formed: bool = True
    address: int = None
    skew: int = 0

    def block_index(self, offset):
        """first block that starts at the uncompressed offset"""
        for index, block in enumerate(self.blocks):
            if block.start == offset:
                return index
        raise ValueError(f"no checkpoint at offset {offset}")


class StreamBuilder:
    def __init__(self, chain=24):
        self.chain = chain
        self.writer = BitWriter()
        self.data = bytearray()
        self.blocks = []
        self.member_data = None
        self.member_bit = None
        self.final_written = False
        self.well_formed = True

    def begin_member(self, **header):
        assert self.member_data is None
        if header.get("reserved"):
            self.well_formed = False
        self.writer.align()
        self.member_bit = self.writer.position()
        self.writer.write_bytes(member_header(**header))
        self.member_data = bytearray()
        self.matcher = Matcher(self.member_data, self.chain)
        self.final_written = False

    def block(self, block_type, data=None, tokens=None, mode="greedy", final=False, join_runs=False,
              code_lengths=None, lengths=None):
        assert not self.final_written
        member_data = self.member_data
        start = len(member_data)
        if data is not None:
            member_data += data
            if block_type != STORED:
                tokens = self.matcher.tokens(start, len(member_data), mode)
        else:
            member_data += tokens_to_bytes(tokens, member_data)
        produced = bytes(member_data[start:])

        header_bit = self.writer.position()
        checkpoint_bit = self.member_bit if start == 0 else header_bit
        if block_type == STORED:
            write_stored(self.writer, produced, final)
        elif block_type == FIXED:
            write_fixed(self.writer, tokens, final)
        else:
            write_dynamic(self.writer, tokens, final, join_runs, code_lengths, lengths)

        stream_start = len(self.data)
        self.data += produced
        self.blocks.append(Block(checkpoint_bit, start == 0, stream_start, len(self.data),
                                 self.writer.position(), block_type, final))
        self.final_written = final
        return tokens

    def raw_block(self, write, produced=b""):
        """a block written by the caller, for streams that are malformed on purpose"""
        self.well_formed = False
        start = len(self.member_data)
        header_bit = self.writer.position()
        checkpoint_bit = self.member_bit if start == 0 else header_bit
        write(self.writer)
        self.member_data += produced
        stream_start = len(self.data)
        self.data += produced
        self.blocks.append(Block(checkpoint_bit, start == 0, stream_start, len(self.data),
                                 self.writer.position(), -1, False))

    def end_member(self):
        assert self.final_written
        self.writer.align()
        crc = zlib.crc32(self.member_data)
        self.writer.write_bytes(crc.to_bytes(4, "little") + (len(self.member_data) & 0xFFFFFFFF).to_bytes(4, "little"))
        self.member_data = None

    def finish(self):
        if self.member_data is not None:
            assert not self.well_formed, "member left open"
            self.writer.align()
        stream = Stream(self.writer.getvalue(), bytes(self.data), self.blocks, self.well_formed)
        if stream.well_formed:
            assert gzip.decompress(stream.compressed) == stream.data
        return stream
