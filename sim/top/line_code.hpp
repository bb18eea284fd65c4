// 8b/10b line code and the link CRCs, written from the standard tables for the testbench.
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>

namespace toptb {

constexpr uint8_t k27_7 = 0xfb;
constexpr uint8_t k28_5 = 0xbc;
constexpr uint8_t k29_7 = 0xfd;

// Code bit a is bit 0 and is sent first
constexpr uint16_t comma_negative = 0x17c;  // K28.5 sent from RD-
constexpr uint16_t comma_positive = 0x283;

struct LineSymbol {
    uint8_t value = 0;
    bool control = false;
};

// Throws on a control value other than K28.0-7, K23.7, K27.7, K29.7 and K30.7
uint16_t encode(LineSymbol symbol, bool& running_positive);

struct DecodedSymbol {
    LineSymbol symbol;
    bool code_error = false;
    bool disparity_error = false;
};

DecodedSymbol decode(uint16_t code, bool& running_positive);

uint8_t crc8(const uint8_t* bytes, size_t count);
uint32_t crc32(const uint8_t* bytes, size_t count);

}  // namespace toptb
