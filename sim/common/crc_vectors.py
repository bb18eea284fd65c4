#!/usr/bin/env python3
import random
import sys
from pathlib import Path


def crc8(data):
    crc = 0xFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ 0x04C11DB7) & 0xFFFFFFFF if crc & 0x80000000 else (crc << 1) & 0xFFFFFFFF
    return crc ^ 0xFFFFFFFF


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    # Published check value of this CRC-32 (non-reflected, as in bzip2)
    assert crc32(b"123456789") == 0xFC891918
    assert crc8(bytes([0x00])) == 0xF3
    rng = random.Random(5)
    messages = [b"123456789", bytes(1), bytes([0xFF] * 17)]
    messages += [bytes(rng.randrange(256) for _ in range(rng.randint(1, 64))) for _ in range(200)]
    with open(out / "crc8.txt", "w") as f:
        for m in messages:
            f.write(f"{len(m)} {crc8(m):02x} " + " ".join(f"{b:02x}" for b in m) + "\n")
    with open(out / "crc32.txt", "w") as f:
        for m in messages:
            f.write(f"{len(m)} {crc32(m):08x} " + " ".join(f"{b:02x}" for b in m) + "\n")


if __name__ == "__main__":
    main()
