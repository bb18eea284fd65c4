// Integer shift, rounding and saturation rules shared by the fixed-point model.
#pragma once

#include <cstdint>

namespace vtx {
namespace fixed {
namespace ops {

using i64 = int64_t;

// Arithmetic shift right by k (left when k is negative), rounding toward minus infinity.
inline i64 floor_shift(i64 value, int k)
{
    if (k >= 63)
        return value < 0 ? -1 : 0;
    if (k >= 0)
        return value >> k;
    return value * (i64(1) << -k);
}

// Shift right by k with round half up. Left shifts are exact.
inline i64 round_shift(i64 value, int k)
{
    if (k <= 0)
        return floor_shift(value, k);
    if (k >= 62)
        return 0;
    return (value + (i64(1) << (k - 1))) >> k;
}

// Shift right by k > 0, setting the LSB of the result when a dropped bit is set (round to odd,
// sticky). The error is below one LSB and near zero on average, exact values stay exact, and
// no carry follows the shift.
inline i64 jam_shift(i64 value, int k)
{
    i64 dropped = value & ((i64(1) << k) - 1);
    return floor_shift(value, k) | (dropped != 0 ? 1 : 0);
}

// Symmetric saturation to a signed width, so that every result can be negated.
inline i64 saturate(i64 value, int width, bool& flag)
{
    i64 limit = (i64(1) << (width - 1)) - 1;
    if (value > limit) {
        flag = true;
        return limit;
    }
    if (value < -limit) {
        flag = true;
        return -limit;
    }
    return value;
}

// Flags a value outside the two's-complement range of a width and returns it unchanged. Used
// where the flag refuses the update, so the value itself never reaches an output.
inline i64 check_width(i64 value, int width, bool& flag)
{
    if (value >= (i64(1) << (width - 1)) || value < -(i64(1) << (width - 1)))
        flag = true;
    return value;
}

// Index of the highest set bit of a positive value.
inline int msb_index(i64 value)
{
    int index = 0;
    while (index < 62 && (value >> (index + 1)) != 0)
        ++index;
    return index;
}

inline int floor_div2(int value) { return value >= 0 ? value / 2 : -((1 - value) / 2); }

struct ReciprocalEntry {
    uint32_t base;   // 1/x at the segment start, lowered by half the largest gap, LSB 2^-17
    uint32_t slope;  // drop over the segment, LSB 2^-21
};

const ReciprocalEntry& reciprocal_entry(int index);

}  // namespace ops
}  // namespace fixed
}  // namespace vtx
