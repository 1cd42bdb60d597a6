#!/usr/bin/env python3
# Snoqualmie-IECC reference model

import argparse
import random
import sys
from pathlib import Path

ID_VALUE = 0x1ECC0100
REG_ID = 0
REG_CTRL = 1
REG_CMD = 2
REG_STATUS = 3

OP_READ = 0
OP_WRITE = 1
OP_CFG_WRITE = 2
OP_CFG_READ = 3

FULL_MASK = (1 << 32) - 1
LOST_FLAGS = 0xAA


def popcount(value):
    return bin(value).count("1")


# check matrix columns
H = [v for v in range(256) if popcount(v) == 3] + [v for v in range(256) if popcount(v) == 5][:8]


def encode_word(data):
    check = 0
    for i in range(64):
        if (data >> i) & 1:
            check ^= H[i]
    return check


def decode_word(data, check):
    """Return (data, corrected, uncorrectable) for one stored 64-bit word."""
    syndrome = check ^ encode_word(data)
    if syndrome == 0:
        return data, 0, 0
    if syndrome in H:
        return data ^ (1 << H.index(syndrome)), 1, 0
    if popcount(syndrome) == 1:
        return data, 1, 0
    return data, 0, 1


def word(value, k):
    return (value >> (64 * k)) & ((1 << 64) - 1)


def encode_sector(data):
    check = 0
    for k in range(4):
        check |= encode_word(word(data, k)) << (8 * k)
    return check


def decode_sector(data, check):
    """Return (data, flags) of a stored sector; flags bit 2k corrected, bit 2k+1 uncorrectable."""
    out = 0
    flags = 0
    for k in range(4):
        value, corrected, uncorrectable = decode_word(word(data, k), (check >> (8 * k)) & 0xFF)
        out |= value << (64 * k)
        flags |= (corrected << (2 * k)) | (uncorrectable << (2 * k + 1))
    return out, flags


def mask_bits(mask):
    bits = 0
    for b in range(32):
        if (mask >> b) & 1:
            bits |= 0xFF << (8 * b)
    return bits


def merge(old_data, old_check, new_data, mask):
    """Partial write. Return (stored data, stored check, response flags)."""
    corrected_data, old_flags = decode_sector(old_data, old_check)
    bits = mask_bits(mask)
    merged = (corrected_data & ~bits) | (new_data & bits)
    check = 0
    flags = 0
    for k in range(4):
        whole = ((mask >> (8 * k)) & 0xFF) == 0xFF
        code = encode_word(word(merged, k))
        if (old_flags >> (2 * k + 1)) & 1 and not whole:
            code ^= 0xFF
            flags |= 2 << (2 * k)
        elif (old_flags >> (2 * k)) & 1 and not whole:
            flags |= 1 << (2 * k)
        check |= code << (8 * k)
    return merged, check, flags


def ecc_on_place(sector):
    """Return (row, data column, parity column, slot) of a sector with ECC on."""
    group = sector >> 3
    slot = sector & 7
    row = group // 7
    base = 9 * (group % 7)
    return row, base + slot, base + 8, slot


def ecc_off_place(sector):
    return sector >> 6, sector & 63


def ecc_on_sector(row, col):
    """Return (group, slot, is_parity) of an ECC-on column, or None for column 63."""
    if col >= 63:
        return None
    group = 7 * row + col // 9
    slot = col % 9
    return group, slot, slot == 8


class Channel:
    """Per-channel memory of sectors as the engine stores them (data and check bytes)."""

    def __init__(self):
        self.stored = {}

    def get(self, sector):
        return self.stored.get(sector, (0, 0))

    def read(self, sector):
        data, check = self.get(sector)
        return decode_sector(data, check)

    def write(self, sector, data, mask):
        if mask == FULL_MASK:
            self.stored[sector] = (data, encode_sector(data))
            return 0
        old_data, old_check = self.get(sector)
        merged, check, flags = merge(old_data, old_check, data, mask)
        self.stored[sector] = (merged, check)
        return flags

    def flip_data(self, sector, bit):
        data, check = self.get(sector)
        self.stored[sector] = (data ^ (1 << bit), check)

    def flip_check(self, sector, bit):
        data, check = self.get(sector)
        self.stored[sector] = (data, check ^ (1 << bit))

    def parity_sector(self, group):
        value = 0
        for slot in range(8):
            value |= self.get(group * 8 + slot)[1] << (32 * slot)
        return value


class Engine:
    """Request-to-response behaviour of both channels, in acceptance order."""

    def __init__(self):
        self.channels = [Channel(), Channel()]
        self.bypass = [dict(), dict()]
        self.ctrl = 0
        self.iso = False

    def ecc_on(self):
        return (self.ctrl & 1) == 1 and not self.iso

    def request(self, channel, op, addr, data=0, mask=FULL_MASK):
        """Return (response data, response flags) of one request."""
        sector = (addr >> 5) & ((1 << 29) - 1)
        register = (addr >> 2) & 63
        if op == OP_CFG_WRITE:
            if register == REG_CTRL:
                self.ctrl = data & 1
            return 0, 0
        if op == OP_CFG_READ:
            if register == REG_ID:
                return ID_VALUE, 0
            if register == REG_CTRL:
                return self.ctrl, 0
            return 0, 0
        if not self.ecc_on():
            memory = self.bypass[channel]
            if op == OP_READ:
                return memory.get(sector, 0), 0
            bits = mask_bits(mask)
            memory[sector] = (memory.get(sector, 0) & ~bits) | (data & bits)
            return 0, 0
        if op == OP_READ:
            return self.channels[channel].read(sector)
        return 0, self.channels[channel].write(sector, data, mask)


# test vectors

def header(name):
    return f"// {name}: generated by \"python3 model/iecc_model.py generate\", do not edit\n"


def address_cases(rng):
    sectors = [0, 1, 7, 8, 9, 0x37, 0x38, 0x3F, 0x40, 0x28, 0x29, 0x30,
               0x1BFFFFF8, 0x1BFFFFFF, 0x1C000000, 0x1C000007, 0x1FFFFFF8, 0x1FFFFFFF]
    sectors += list(range(0, 8 * 22, 3))
    sectors += [(1 << b) - 1 for b in range(3, 30)] + [1 << b for b in range(3, 29)]
    sectors += [7 * 8 * r + d for r in (1, 2, 0x7FFFFF, 0x800000, 0x800001) for d in (0, 7, 8, 55)]
    sectors += [rng.getrandbits(29) for _ in range(160)]
    return [s & ((1 << 29) - 1) for s in sectors]


def address_lines(rng):
    lines = []
    for sector in address_cases(rng):
        row, data_col, parity_col, slot = ecc_on_place(sector)
        off_row, off_col = ecc_off_place(sector)
        fields = [sector, row, data_col, parity_col, slot, off_row, off_col]
        lines.append("".join(f"{f:08x}" for f in fields))
    return lines


def codec_word_cases(rng):
    cases = []
    plain = [0, (1 << 64) - 1, 0x0123456789ABCDEF, 0x8000000000000001]
    plain += [rng.getrandbits(64) for _ in range(20)]
    for data in plain:
        cases.append((data, encode_word(data)))
    for i in range(64):
        data = rng.getrandbits(64)
        cases.append((data ^ (1 << i), encode_word(data)))
    for j in range(8):
        data = rng.getrandbits(64)
        cases.append((data, encode_word(data) ^ (1 << j)))
    for _ in range(48):
        data = rng.getrandbits(64)
        i, j = rng.sample(range(64), 2)
        cases.append((data ^ (1 << i) ^ (1 << j), encode_word(data)))
    for _ in range(16):
        data = rng.getrandbits(64)
        i, j = rng.sample(range(8), 2)
        cases.append((data, encode_word(data) ^ (1 << i) ^ (1 << j)))
    for _ in range(16):
        data = rng.getrandbits(64)
        cases.append((data ^ (1 << rng.randrange(64)), encode_word(data) ^ (1 << rng.randrange(8))))
    for _ in range(24):
        data = rng.getrandbits(64)
        bits = rng.sample(range(64), 3)
        cases.append((data ^ sum(1 << b for b in bits), encode_word(data)))
    for _ in range(8):
        data = rng.getrandbits(64)
        cases.append((data, encode_word(data) ^ 0xFF))
    return cases


def codec_word_lines(rng):
    lines = []
    for data, check in codec_word_cases(rng):
        out, corrected, uncorrectable = decode_word(data, check)
        flags = corrected | (uncorrectable << 1)
        lines.append(f"00{data:016x}{check:02x}{encode_word(data):02x}{out:016x}{flags:02x}")
    return lines


def flip_words(rng, data, check, kinds):
    for k, kind in enumerate(kinds):
        if kind == "data1":
            data ^= 1 << (64 * k + rng.randrange(64))
        elif kind == "data2":
            i, j = rng.sample(range(64), 2)
            data ^= (1 << (64 * k + i)) | (1 << (64 * k + j))
        elif kind == "check1":
            check ^= 1 << (8 * k + rng.randrange(8))
        elif kind == "check2":
            i, j = rng.sample(range(8), 2)
            check ^= (1 << (8 * k + i)) | (1 << (8 * k + j))
    return data, check


def merge_cases(rng):
    kinds = ["none", "data1", "data2", "check1", "check2"]
    masks = [0, FULL_MASK, 0x000000FF, 0x0000FF00, 0x00FFFF00, 0xFF00FF00, 0x7FFFFFFF, 0x00000001, 0x80000000]
    cases = []
    for n in range(96):
        data = rng.getrandbits(256)
        word_kinds = [rng.choice(kinds) for _ in range(4)]
        old_data, old_check = flip_words(rng, data, encode_sector(data), word_kinds)
        mask = masks[n] if n < len(masks) else rng.getrandbits(32) & rng.getrandbits(32)
        cases.append((old_data, old_check, rng.getrandbits(256), mask))
    return cases


def merge_lines(rng):
    lines = []
    for old_data, old_check, new_data, mask in merge_cases(rng):
        merged, check, flags = merge(old_data, old_check, new_data, mask)
        lines.append(f"{old_data:064x}{old_check:08x}{new_data:064x}{mask:08x}{merged:064x}{check:08x}{flags:02x}")
    return lines


VECTORS = {
    "address_map.hex": address_lines,
    "codec_word.hex": codec_word_lines,
    "codec_merge.hex": merge_lines,
}


def generate(out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    for name, build in VECTORS.items():
        rng = random.Random(f"iecc-{name}")
        lines = build(rng)
        path = out_dir / name
        path.write_text(header(name) + "\n".join(lines) + "\n")
        print(f"wrote {path} ({len(lines)} vectors)")


def self_test():
    """Check the model against facts stated in the interface description."""
    failures = []

    def expect(condition, text):
        print(("ok   " if condition else "FAIL ") + text)
        if not condition:
            failures.append(text)

    expect(len(H) == 64 and len(set(H)) == 64, "64 distinct check columns")
    expect(H[:5] == [7, 11, 13, 14, 19] and H[55] == 224, "weight-3 columns in increasing order")
    expect(H[56:] == [31, 47, 55, 59, 61, 62, 79, 87], "eight smallest weight-5 columns")
    expect(encode_word(0) == 0, "zero data has a zero check byte")
    expect(ecc_on_place(0x1FFFFFFF)[0] == 9586980, "largest row is 9,586,980")
    expect(ecc_on_place(0x1C000000)[0] == 1 << 23, "S = 0x1C000000 needs row bit 23")
    expect(ecc_on_place(0x1BFFFFFF)[:3] == ((1 << 23) - 1, 61, 62), "S = 0x1BFFFFFF sits at columns 61 and 62")
    expect(all(ecc_on_place(s)[1] != 63 and ecc_on_place(s)[2] != 63 for s in range(4096)), "column 63 unused")
    expect(all(ecc_on_sector(*ecc_on_place(s)[:2]) == (s >> 3, s & 7, False) for s in range(4096)),
           "data columns map back to their sector")
    data = 0x0123456789ABCDEF
    for i in range(64):
        out, corrected, uncorrectable = decode_word(data ^ (1 << i), encode_word(data))
        if (out, corrected, uncorrectable) != (data, 1, 0):
            expect(False, f"single data error at bit {i} corrected")
    for j in range(8):
        out, corrected, uncorrectable = decode_word(data, encode_word(data) ^ (1 << j))
        if (out, corrected, uncorrectable) != (data, 1, 0):
            expect(False, f"single check error at bit {j} corrected")
    double = all(decode_word(data ^ (1 << i) ^ (1 << j), encode_word(data))[2] == 1
                 for i in range(64) for j in range(i + 1, 64))
    expect(double, "every double data error is uncorrectable")
    channel = Channel()
    channel.write(5, 1 << 70, FULL_MASK)
    channel.flip_data(5, 3)
    channel.flip_data(5, 9)
    flags = channel.write(5, (1 << 256) - 1, 0x000000F0)
    expect(flags == 0x02, "partial write over a double error flags word 0 uncorrectable")
    expect(channel.read(5)[1] == 0x02, "the poisoned word reads as uncorrectable")
    channel.write(5, 0, 0x000000FF)
    expect(channel.read(5)[1] == 0x00, "a whole-word write clears the poison")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Snoqualmie-IECC reference model")
    parser.add_argument("command", choices=["generate", "check"])
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    args = parser.parse_args()
    if args.command == "check":
        return 0 if self_test() else 1
    generate(Path(args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
