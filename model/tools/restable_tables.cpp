// Writes the default resolution table and the sine and cosine octant of the unpack units as
// SystemVerilog, from the model's own quantization and linearization.
#include <algorithm>
#include <array>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <string>

#include "event.hpp"
#include "fixed.hpp"

using namespace vtx;

namespace {

constexpr int octant_entries = 512;

// sin and cos of the phase bin k of the 4096-entry table, taken through linearize
void phase_values(int k, int32_t& sin_phi, int32_t& cos_phi)
{
    static const fixed::FixedResolutionTable table = fixed::quantize_resolution(resolution_table());
    TrackWord track;
    track.phi0 = uint16_t(k << 4);
    fixed::UpdatePayload payload = fixed::linearize(track, table, 0);
    sin_phi = payload.sin_phi;
    cos_phi = payload.cos_phi;
}

// The rule of unpack_sincos and unpack: octant fold, then quadrant rotation
void folded(int k, int32_t& sin_phi, int32_t& cos_phi)
{
    int quadrant = (k >> 10) & 3, quarter = k & 1023;
    bool upper = quarter >= octant_entries;
    int index = upper ? 1023 - quarter : quarter;
    int32_t s, c;
    phase_values(index, s, c);
    if (upper)
        std::swap(s, c);
    switch (quadrant) {
    case 0: sin_phi = s; cos_phi = c; break;
    case 1: sin_phi = c; cos_phi = -s; break;
    case 2: sin_phi = -s; cos_phi = -c; break;
    default: sin_phi = -c; cos_phi = s; break;
    }
}

std::string hex(uint64_t value, int digits)
{
    char text[32];
    std::snprintf(text, sizeof text, "%0*llx", digits, (unsigned long long)value);
    return text;
}

uint64_t field(int64_t value, int width) { return uint64_t(value) & ((uint64_t(1) << width) - 1); }

bool write_rom(const char* path)
{
    std::ofstream out(path);
    if (!out) {
        std::fprintf(stderr, "cannot write %s\n", path);
        return false;
    }
    const fixed::FixedResolutionTable table = fixed::quantize_resolution(resolution_table());
    out << "// Default resolution table, written by model/tools/restable_tables.cpp.\n"
        << "module restable_rom\n"
        << "  import restable_pkg::*;\n"
        << "(\n"
        << "  input  logic [5:0] bin,\n"
        << "  output res_v_t     v,\n"
        << "  output res_g_t     g\n"
        << ");\n\n"
        << "  // Kept in LUTs, because a block RAM here would have neither ECC nor a scrubber\n"
        << "  always_comb begin\n"
        << "    (* rom_style = \"logic\" *)\n"
        << "    case (bin)\n";
    for (int k = 0; k < resolution_bins; ++k) {
        const fixed::ResolutionEntry& entry = table[k];
        uint64_t v_high = field(entry.v[0], 18) << 18 | field(entry.v[1], 18);
        uint64_t v_low = field(entry.v[2], 18) << 10 | field(entry.v_exp0, 5) << 5 | field(entry.v_exp1, 5);
        out << "      6'd" << k << ": begin\n"
            << "        v = {36'h" << hex(v_high, 9) << ", 28'h" << hex(v_low, 7) << "};\n"
            << "        g = {";
        for (int k = 5; k >= 0; --k) {
            int i = k / 2, j = k % 2;
            uint64_t word = field(entry.gain[i][j], 18) << 5 | field(entry.gain_shift[i][j], 5);
            out << "23'h" << hex(word, 6) << (k == 0 ? "};\n" : ", ");
        }
        out << "      end\n";
    }
    out << "      default: begin v = '0; g = '0; end\n"
        << "    endcase\n"
        << "  end\n\n"
        << "endmodule\n";
    return bool(out);
}

// OCTANT TABLE
// Each function is a line per segment of 16 bins and a small correction per bin:
// f(16 s + o) = base(s) + floor(delta(s) o / 16) + correction(16 s + o).
constexpr int segment_bins = 16;
constexpr int segments = octant_entries / segment_bins;
constexpr int correction_bits = 3;

struct Segment {
    int32_t base = 0, delta = 0;
    std::array<int32_t, segment_bins> correction{};
};

int32_t floor_div16(int32_t value) { return value >= 0 ? value / 16 : -((15 - value) / 16); }

// The slope with the smallest largest correction, all corrections being at least zero
bool fit_segment(const int32_t* values, Segment& out)
{
    int32_t rise = (values[segment_bins - 1] - values[0]) * segment_bins / (segment_bins - 1);
    bool found = false;
    int32_t best = 0;
    for (int32_t delta = rise - 64; delta <= rise + 64; ++delta) {
        int32_t low = 0, high = 0;
        for (int o = 0; o < segment_bins; ++o) {
            int32_t correction = values[o] - values[0] - floor_div16(delta * o);
            low = std::min(low, correction);
            high = std::max(high, correction);
        }
        if (low < 0 || (found && high >= best))
            continue;
        found = true;
        best = high;
        out.base = values[0];
        out.delta = delta;
        for (int o = 0; o < segment_bins; ++o)
            out.correction[o] = values[o] - values[0] - floor_div16(delta * o);
    }
    return found && best < (1 << correction_bits);
}

bool write_sincos(const char* path)
{
    // The octant table is exact only if the model's full table has the symmetry of the fold
    for (int k = 0; k < 4096; ++k) {
        int32_t s, c, fs, fc;
        phase_values(k, s, c);
        folded(k, fs, fc);
        if (s != fs || c != fc) {
            std::fprintf(stderr, "phase bin %d: table (%d, %d), folded octant (%d, %d)\n", k, s, c, fs, fc);
            return false;
        }
    }
    int32_t sin_values[octant_entries], cos_values[octant_entries];
    for (int k = 0; k < octant_entries; ++k)
        phase_values(k, sin_values[k], cos_values[k]);
    Segment sin_segments[segments], cos_segments[segments];
    for (int s = 0; s < segments; ++s)
        if (!fit_segment(sin_values + s * segment_bins, sin_segments[s]) ||
            !fit_segment(cos_values + s * segment_bins, cos_segments[s])) {
            std::fprintf(stderr, "segment %d needs a correction wider than %d bits\n", s, correction_bits);
            return false;
        }

    std::ofstream out(path);
    if (!out) {
        std::fprintf(stderr, "cannot write %s\n", path);
        return false;
    }
    out << "// Sine and cosine of the first octant, written by model/tools/restable_tables.cpp.\n"
        << "module unpack_sincos (\n"
        << "  input  logic [8:0]         index,\n"
        << "  output logic [15:0]        sin_base,        // LSB 2^-16\n"
        << "  output logic [16:0]        cos_base,        // LSB 2^-16\n"
        << "  output logic signed [11:0] sin_delta,       // rise over 16 bins\n"
        << "  output logic signed [11:0] cos_delta,\n"
        << "  output logic [2:0]         sin_correction,\n"
        << "  output logic [2:0]         cos_correction\n"
        << ");\n\n"
        << "  // Kept in LUTs, because a block RAM here would have neither ECC nor a scrubber\n"
        << "  always_comb begin\n"
        << "    (* rom_style = \"logic\" *)\n"
        << "    case (index[8:4])\n";
    for (int s = 0; s < segments; ++s)
        out << "      5'd" << s << ": begin sin_base = 16'd" << sin_segments[s].base << "; cos_base = 17'd"
            << cos_segments[s].base << "; sin_delta = " << (sin_segments[s].delta < 0 ? "-" : "") << "12'sd"
            << std::abs(sin_segments[s].delta) << "; cos_delta = " << (cos_segments[s].delta < 0 ? "-" : "")
            << "12'sd" << std::abs(cos_segments[s].delta) << "; end\n";
    out << "      default: begin sin_base = '0; cos_base = '0; sin_delta = '0; cos_delta = '0; end\n"
        << "    endcase\n"
        << "  end\n\n"
        << "  always_comb begin\n"
        << "    (* rom_style = \"logic\" *)\n"
        << "    case (index)\n";
    for (int k = 0; k < octant_entries; ++k)
        out << "      9'd" << k << ": begin sin_correction = 3'd"
            << sin_segments[k / segment_bins].correction[k % segment_bins] << "; cos_correction = 3'd"
            << cos_segments[k / segment_bins].correction[k % segment_bins] << "; end\n";
    out << "      default: begin sin_correction = '0; cos_correction = '0; end\n"
        << "    endcase\n"
        << "  end\n\n"
        << "endmodule\n";
    return bool(out);
}

}  // namespace

int main(int argc, char** argv)
{
    if (argc != 3) {
        std::fprintf(stderr, "usage: restable_tables <restable_rom.sv> <unpack_sincos.sv>\n");
        return 2;
    }
    if (!write_rom(argv[1]) || !write_sincos(argv[2]))
        return 1;
    return 0;
}
