// Wide bit vectors for packed request and result payloads.
#pragma once

#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

#include "verilated.h"

struct Bits {
    int width = 0;
    std::vector<uint32_t> words;

    Bits() = default;
    explicit Bits(int bits) : width(bits), words((bits + 31) / 32, 0u) {}

    bool bit(int index) const { return (words[index / 32] >> (index % 32)) & 1u; }

    void set_bit(int index, bool value)
    {
        uint32_t mask = 1u << (index % 32);
        if (value)
            words[index / 32] |= mask;
        else
            words[index / 32] &= ~mask;
    }

    void flip(int index) { set_bit(index, !bit(index)); }

    uint64_t get(int low, int count) const
    {
        uint64_t value = 0;
        for (int i = 0; i < count; ++i)
            if (bit(low + i))
                value |= uint64_t(1) << i;
        return value;
    }

    void set(int low, int count, uint64_t value)
    {
        for (int i = 0; i < count; ++i)
            set_bit(low + i, (value >> i) & 1u);
    }

    bool operator==(const Bits& other) const { return width == other.width && words == other.words; }
    bool operator!=(const Bits& other) const { return !(*this == other); }

    std::string hex() const
    {
        std::string text;
        char digit[2] = {0, 0};
        for (int nibble = (width + 3) / 4 - 1; nibble >= 0; --nibble) {
            int count = (nibble * 4 + 4 <= width) ? 4 : width - nibble * 4;
            digit[0] = "0123456789abcdef"[get(nibble * 4, count)];
            text += digit;
        }
        return text;
    }
};

// PORT CONVERSION
inline void put_port(CData& port, const Bits& value) { port = CData(value.get(0, value.width)); }
inline void put_port(SData& port, const Bits& value) { port = SData(value.get(0, value.width)); }
inline void put_port(IData& port, const Bits& value) { port = IData(value.get(0, value.width)); }
inline void put_port(QData& port, const Bits& value) { port = QData(value.get(0, value.width)); }

template <std::size_t N>
void put_port(VlWide<N>& port, const Bits& value)
{
    for (std::size_t i = 0; i < N; ++i)
        port[i] = i < value.words.size() ? value.words[i] : 0u;
}

inline Bits take_port(uint64_t port, int width)
{
    Bits value(width);
    value.set(0, width, port);
    return value;
}

template <std::size_t N>
Bits take_port(const VlWide<N>& port, int width)
{
    Bits value(width);
    for (std::size_t i = 0; i < value.words.size() && i < N; ++i)
        value.words[i] = port[i];
    if (width % 32)
        value.words.back() &= (1u << (width % 32)) - 1u;
    return value;
}
