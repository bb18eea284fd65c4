#!/usr/bin/env python3
import random
import sys
from pathlib import Path

# 5b/6b and 3b/4b tables as printed in the code's definition, abcdei and fghj,
# RD negative column first
SIX = {
    0: ("100111", "011000"), 1: ("011101", "100010"), 2: ("101101", "010010"),
    3: ("110001", "110001"), 4: ("110101", "001010"), 5: ("101001", "101001"),
    6: ("011001", "011001"), 7: ("111000", "000111"), 8: ("111001", "000110"),
    9: ("100101", "100101"), 10: ("010101", "010101"), 11: ("110100", "110100"),
    12: ("001101", "001101"), 13: ("101100", "101100"), 14: ("011100", "011100"),
    15: ("010111", "101000"), 16: ("011011", "100100"), 17: ("100011", "100011"),
    18: ("010011", "010011"), 19: ("110010", "110010"), 20: ("001011", "001011"),
    21: ("101010", "101010"), 22: ("011010", "011010"), 23: ("111010", "000101"),
    24: ("110011", "001100"), 25: ("100110", "100110"), 26: ("010110", "010110"),
    27: ("110110", "001001"), 28: ("001110", "001110"), 29: ("101110", "010001"),
    30: ("011110", "100001"), 31: ("101011", "010100"),
}
K28_SIX = ("001111", "110000")
FOUR = {
    0: ("1011", "0100"), 1: ("1001", "1001"), 2: ("0101", "0101"), 3: ("1100", "0011"),
    4: ("1101", "0010"), 5: ("1010", "1010"), 6: ("0110", "0110"), 7: ("1110", "0001"),
}
FOUR_A7 = ("0111", "1000")
FOUR_K = {
    0: ("1011", "0100"), 1: ("0110", "1001"), 2: ("1010", "0101"), 3: ("1100", "0011"),
    4: ("1101", "0010"), 5: ("0101", "1010"), 6: ("1001", "0110"), 7: ("0111", "1000"),
}
CONTROLS = [(28, y) for y in range(8)] + [(23, 7), (27, 7), (29, 7), (30, 7)]


def after(rd, block):
    ones = block.count("1")
    zeros = len(block) - ones
    if ones == zeros:
        return rd
    return 1 if ones > zeros else 0


def encode(byte, k, rd):
    x, y = byte & 31, byte >> 5
    if k:
        assert (x, y) in CONTROLS
        six = K28_SIX[rd] if x == 28 else SIX[x][rd]
        rd6 = after(rd, six)
        four = FOUR_K[y][rd6] if x == 28 else FOUR_A7[rd6]
    else:
        six = SIX[x][rd]
        rd6 = after(rd, six)
        alternate = y == 7 and ((rd6 == 0 and x in (17, 18, 20)) or (rd6 == 1 and x in (11, 13, 14)))
        four = FOUR_A7[rd6] if alternate else FOUR[y][rd6]
    bits = six + four                          # a first
    code = sum(1 << i for i, c in enumerate(bits) if c == "1")
    return code, after(rd6, four), bits


def self_check():
    assert encode(0xBC, 1, 0)[2] == "0011111010"   # K28.5, RD negative
    assert encode(0xBC, 1, 1)[2] == "1100000101"
    assert encode(0xB5, 0, 0)[2] == "1010101010"   # D21.5
    assert encode(0x00, 0, 0)[2] == "1001110100"   # D0.0
    assert encode(0xFB, 1, 0)[2] == "1101101000"   # K27.7
    assert encode(0xFD, 1, 1)[2] == "0100010111"   # K29.7
    # A long random stream keeps runs at five and commas at K28.1, .5 and .7 only
    rng = random.Random(7)
    rd, bits, comma_symbols = 0, "", set()
    symbols = []
    for _ in range(20000):
        if rng.random() < 0.1:
            x, y = rng.choice(CONTROLS)
            byte, k = (y << 5) | x, 1
        else:
            byte, k = rng.randrange(256), 0
        code, rd, text = encode(byte, k, rd)
        symbols.append((byte, k))
        bits += text
    assert "111111" not in bits and "000000" not in bits
    for start in range(len(bits) - 7):
        window = bits[start:start + 7]
        if window in ("0011111", "1100000"):
            byte, k = symbols[start // 10]
            if start % 10:
                # only K28.7 may leave a comma across the next symbol boundary
                assert k and byte == 0xFC, f"comma at bit {start % 10} after {byte:02x}"
                continue
            comma_symbols.add(byte)
            assert k and byte in (0x3C, 0xBC, 0xFC), hex(byte)
    assert comma_symbols == {0x3C, 0xBC, 0xFC}


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    self_check()

    valid = {}
    for rd in (0, 1):
        for byte in range(256):
            valid[(encode(byte, 0, rd)[0], rd)] = (byte, 0)
        for x, y in CONTROLS:
            byte = (y << 5) | x
            valid[(encode(byte, 1, rd)[0], rd)] = (byte, 1)

    # Stream through the encoder until every symbol was sent from both disparities
    rng = random.Random(11)
    wanted = {(b, 0, rd) for b in range(256) for rd in (0, 1)}
    wanted |= {((y << 5) | x, 1, rd) for x, y in CONTROLS for rd in (0, 1)}
    rd, lines = 0, []
    pool = sorted({(b, k) for b, k, _ in wanted})
    while wanted:
        byte, k = rng.choice(pool)
        code, end, _ = encode(byte, k, rd)
        wanted.discard((byte, k, rd))
        lines.append(f"{byte:02x} {k} {code:03x}")
        rd = end
    (out / "stream.txt").write_text("\n".join(lines) + "\n")

    # Every 10-bit value from both disparities: valid, disparity error or code error
    lines = []
    for rd in (0, 1):
        for code in range(1024):
            if (code, rd) in valid:
                byte, k = valid[(code, rd)]
                lines.append(f"{code:03x} {rd} 0 0 {byte:02x} {k}")
            elif (code, 1 - rd) in valid:
                byte, k = valid[(code, 1 - rd)]
                lines.append(f"{code:03x} {rd} 0 1 {byte:02x} {k}")
            else:
                lines.append(f"{code:03x} {rd} 1 0 00 0")
    (out / "codes.txt").write_text("\n".join(lines) + "\n")

    # Single-bit flips of valid codes that leave the code set, for the record
    flips = sum(1 for (code, rd) in valid for b in range(10)
                if (code ^ (1 << b), rd) not in valid and (code ^ (1 << b), 1 - rd) not in valid)
    print(f"{len(valid)} valid codes, {flips} single-bit flips give an invalid code")


if __name__ == "__main__":
    main()
