// 8b/10b line code and the link CRCs, written from the standard tables for the testbench.
#include "line_code.hpp"

#include <stdexcept>

namespace toptb {

namespace {

// CODE TABLES
// Sub-blocks as sent from RD-, first bit (a or f) in the most significant position
constexpr std::array<uint8_t, 32> six_negative = {
    0b100111, 0b011101, 0b101101, 0b110001, 0b110101, 0b101001, 0b011001, 0b111000,
    0b111001, 0b100101, 0b010101, 0b110100, 0b001101, 0b101100, 0b011100, 0b010111,
    0b011011, 0b100011, 0b010011, 0b110010, 0b001011, 0b101010, 0b011010, 0b111010,
    0b110011, 0b100110, 0b010110, 0b110110, 0b001110, 0b101110, 0b011110, 0b101011};
constexpr uint8_t six_k28_negative = 0b001111;

constexpr std::array<uint8_t, 8> four_data_negative = {0b1011, 0b1001, 0b0101, 0b1100,
                                                       0b1101, 0b1010, 0b0110, 0b1110};
constexpr uint8_t four_alternate_negative = 0b0111;
constexpr std::array<uint8_t, 8> four_control_negative = {0b1011, 0b0110, 0b1010, 0b1100,
                                                          0b1101, 0b0101, 0b1001, 0b0111};

int ones(unsigned value)
{
    return __builtin_popcount(value);
}

// Sub-block as sent from the given disparity, and the disparity after it
unsigned sub_block(unsigned negative_form, int width, bool& running_positive)
{
    int weight = ones(negative_form);
    bool balanced = 2 * weight == width;
    unsigned mask = (1u << width) - 1;
    unsigned code = negative_form;
    bool special = (width == 6 && negative_form == 0b111000) || (width == 4 && negative_form == 0b1100);
    if (running_positive && (!balanced || special))
        code = ~negative_form & mask;
    if (!balanced)
        running_positive = !running_positive;
    return code;
}

unsigned reverse(unsigned value, int width)
{
    unsigned out = 0;
    for (int i = 0; i < width; ++i)
        if (value & (1u << i))
            out |= 1u << (width - 1 - i);
    return out;
}

bool valid_control(uint8_t value)
{
    int low = value & 0x1f;
    int high = value >> 5;
    return low == 28 || (high == 7 && (low == 23 || low == 27 || low == 29 || low == 30));
}

struct Entry {
    bool valid = false;
    LineSymbol symbol;
    bool next_positive = false;
};

// Decode tables indexed by the starting disparity and the code
struct DecodeTable {
    std::array<std::array<Entry, 1024>, 2> entries;

    DecodeTable()
    {
        for (int start = 0; start < 2; ++start)
            for (int k = 0; k < 2; ++k)
                for (int value = 0; value < 256; ++value) {
                    LineSymbol symbol{uint8_t(value), k == 1};
                    if (symbol.control && !valid_control(symbol.value))
                        continue;
                    bool running = start == 1;
                    uint16_t code = encode(symbol, running);
                    entries[start][code] = {true, symbol, running};
                }
    }
};

const DecodeTable& decode_table()
{
    static const DecodeTable table;
    return table;
}

}  // namespace

// ENCODER
uint16_t encode(LineSymbol symbol, bool& running_positive)
{
    if (symbol.control && !valid_control(symbol.value))
        throw std::invalid_argument("no 8b/10b control symbol for this value");
    int low = symbol.value & 0x1f;
    int high = symbol.value >> 5;

    bool k28 = symbol.control && low == 28;
    unsigned six = sub_block(k28 ? six_k28_negative : six_negative[low], 6, running_positive);

    unsigned four_negative;
    if (symbol.control)
        four_negative = four_control_negative[high];
    else if (high == 7 && ((!running_positive && (low == 17 || low == 18 || low == 20)) ||
                           (running_positive && (low == 11 || low == 13 || low == 14))))
        four_negative = four_alternate_negative;
    else
        four_negative = four_data_negative[high];
    // K28.1, K28.5 and K28.6 flip their balanced sub-block with the disparity
    unsigned four;
    if (symbol.control && 2 * ones(four_negative) == 4 && running_positive && k28)
        four = ~four_negative & 0xf;
    else
        four = sub_block(four_negative, 4, running_positive);

    return uint16_t(reverse(six, 6) | (reverse(four, 4) << 6));
}

// DECODER
DecodedSymbol decode(uint16_t code, bool& running_positive)
{
    const DecodeTable& table = decode_table();
    DecodedSymbol out;
    const Entry& expected = table.entries[running_positive ? 1 : 0][code & 0x3ff];
    if (expected.valid) {
        out.symbol = expected.symbol;
        running_positive = expected.next_positive;
        return out;
    }
    const Entry& other = table.entries[running_positive ? 0 : 1][code & 0x3ff];
    if (other.valid) {
        out.symbol = other.symbol;
        out.disparity_error = true;
        running_positive = other.next_positive;
        return out;
    }
    out.code_error = true;
    int weight = ones(code & 0x3ff);
    if (weight > 5)
        running_positive = true;
    else if (weight < 5)
        running_positive = false;
    return out;
}

// CRC
uint8_t crc8(const uint8_t* bytes, size_t count)
{
    uint8_t crc = 0xff;
    for (size_t i = 0; i < count; ++i) {
        crc ^= bytes[i];
        for (int bit = 0; bit < 8; ++bit)
            crc = (crc & 0x80) ? uint8_t((crc << 1) ^ 0x07) : uint8_t(crc << 1);
    }
    return crc;
}

uint32_t crc32(const uint8_t* bytes, size_t count)
{
    uint32_t crc = 0xffffffffu;
    for (size_t i = 0; i < count; ++i) {
        crc ^= uint32_t(bytes[i]) << 24;
        for (int bit = 0; bit < 8; ++bit)
            crc = (crc & 0x80000000u) ? (crc << 1) ^ 0x04c11db7u : crc << 1;
    }
    return ~crc;
}

}  // namespace toptb
