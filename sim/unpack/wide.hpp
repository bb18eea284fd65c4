// Bit fields of Verilator wide ports, bit 0 in bit 0 of word 0.
#pragma once

#include <cstdint>

template <typename Wide>
uint64_t get_bits(const Wide& wide, int low, int count)
{
    uint64_t value = 0;
    for (int i = 0; i < count; ++i)
        if ((wide[(low + i) / 32] >> ((low + i) % 32)) & 1u)
            value |= uint64_t(1) << i;
    return value;
}

template <typename Wide>
void set_bits(Wide& wide, int low, int count, uint64_t value)
{
    for (int i = 0; i < count; ++i) {
        uint32_t mask = 1u << ((low + i) % 32);
        if ((value >> i) & 1u)
            wide[(low + i) / 32] |= mask;
        else
            wide[(low + i) / 32] &= ~mask;
    }
}

inline int64_t sign_extend(uint64_t value, int width)
{
    uint64_t sign = uint64_t(1) << (width - 1);
    return int64_t((value ^ sign) - sign);
}
