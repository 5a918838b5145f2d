import zlib


class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def append(self, value, width):
        self.value = (self.value << width) | (value & ((1 << width) - 1))
        self.length += width

    def to_bytes(self):
        pad = -self.length % 8
        return (self.value << pad).to_bytes((self.length + pad) // 8, "big")


class BitReader:
    """Reads MSB first from a segment and refuses to read past its length."""

    def __init__(self, data, length):
        self.bits = format(int.from_bytes(data, "big"), f"0{8 * len(data)}b")[:length] if data else ""
        self.length = length
        self.pointer = 0

    def remaining(self):
        return self.length - self.pointer

    def read(self, width):
        if self.pointer + width > self.length:
            raise ValueError("read past segment length")
        chunk = self.bits[self.pointer:self.pointer + width]
        self.pointer += width
        return int(chunk, 2) if width else 0


# CRCS

def crc8(value, width, poly=0x07):
    crc = 0
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 7) ^ (value >> bit)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= poly
    return crc


def _crc16_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
        table.append(crc & 0xFFFF)
    return table


_CRC16 = _crc16_table()


def crc16_ccitt_false(data):
    crc = 0xFFFF
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ _CRC16[(crc >> 8) ^ byte]
    return crc


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF

