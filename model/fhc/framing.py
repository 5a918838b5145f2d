from typing import NamedTuple

from fhc import params as p
from fhc.bits import crc16_ccitt_false, crc32

PREAMBLE = bytes([0x55] * 7 + [0xD5])
MAC_DST_DEFAULT = bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x02])
MAC_SRC_DEFAULT = bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x01])
HEADER_END = p.PREAMBLE_BYTES + p.MAC_HEADER_BYTES + p.META_BYTES


class Window(NamedTuple):
    sequence: int
    bf_number: int
    ratio_bit: int
    lengths: tuple                 # bits, engine 0 first
    segments: tuple                # bytes, padded


def segment_bytes(length):
    return (length + 7) // 8


def metadata(sequence, bf_number, ratio_bit, lengths):
    packed = 0
    for length in lengths:
        packed = packed << p.SEGMENT_LENGTH_BITS | length
    body = (sequence.to_bytes(2, "big") + bf_number.to_bytes(2, "big")
            + bytes([p.BF_PER_WINDOW, ratio_bit]) + packed.to_bytes(12, "big"))
    return body + crc16_ccitt_false(body).to_bytes(2, "big")


def build_frame(sequence, bf_number, ratio_bit, segments, lengths,
                mac_dst=MAC_DST_DEFAULT, mac_src=MAC_SRC_DEFAULT):
    body = bytearray(mac_dst + mac_src + p.ETHERTYPE.to_bytes(2, "big"))
    body += metadata(sequence & 0xFFFF, bf_number, ratio_bit, lengths)
    for segment, length in zip(segments, lengths):
        assert len(segment) == segment_bytes(length)
        body += segment
    return PREAMBLE + bytes(body) + crc32(body).to_bytes(4, "little")


def frame_length(lengths):
    return p.FRAME_OVERHEAD_BYTES + sum(segment_bytes(length) for length in lengths)


class FrameError(Exception):
    def __init__(self, kind, message):
        super().__init__(message)
        self.kind = kind               # "header" or "fcs"


def parse_header(data):
    """Check the bytes up to the end of the metadata header, return (sequence, bfn, ratio, lengths)."""
    if len(data) < HEADER_END:
        raise FrameError("header", "frame shorter than its headers")
    if bytes(data[:p.PREAMBLE_BYTES]) != PREAMBLE:
        raise FrameError("header", "no preamble and SFD")
    meta = bytes(data[HEADER_END - p.META_BYTES:HEADER_END])
    if crc16_ccitt_false(meta[:18]) != int.from_bytes(meta[18:20], "big"):
        raise FrameError("header", "header CRC")
    ethertype = int.from_bytes(data[p.PREAMBLE_BYTES + 12:p.PREAMBLE_BYTES + 14], "big")
    sequence = int.from_bytes(meta[0:2], "big")
    bf_number = int.from_bytes(meta[2:4], "big")
    packed = int.from_bytes(meta[6:18], "big")
    lengths = tuple((packed >> (p.SEGMENT_LENGTH_BITS * (7 - e))) & 0xFFF for e in range(p.NUM_ENGINES))
    if (ethertype != p.ETHERTYPE or meta[4] != p.BF_PER_WINDOW or meta[5] & 0xFE
            or bf_number % p.BF_PER_WINDOW or bf_number >= p.BF_PER_RADIO_FRAME
            or max(lengths) > p.SEGMENT_CAP_BITS):
        raise FrameError("header", "malformed metadata")
    return sequence, bf_number, meta[5] & 1, lengths


def parse_frame(data):
    sequence, bf_number, ratio_bit, lengths = parse_header(data)
    if len(data) != frame_length(lengths):
        raise FrameError("header", "frame length disagrees with the segment lengths")
    body = bytes(data[p.PREAMBLE_BYTES:-p.FCS_BYTES])
    if crc32(body) != int.from_bytes(data[-p.FCS_BYTES:], "little"):
        raise FrameError("fcs", "FCS")
    segments = []
    position = HEADER_END
    for length in lengths:
        segments.append(bytes(data[position:position + segment_bytes(length)]))
        position += segment_bytes(length)
    return Window(sequence, bf_number, ratio_bit, lengths, tuple(segments))
