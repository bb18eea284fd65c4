// Writes the reciprocal table of the lane as SystemVerilog from the model's own table.
#include <cstdio>
#include <fstream>
#include <string>

#include "fixed.hpp"
#include "fixed_ops.hpp"

using namespace vtx::fixed;

int main(int argc, char** argv)
{
    if (argc != 2) {
        std::fprintf(stderr, "usage: fixed_tables <output .sv>\n");
        return 2;
    }
    std::ofstream out(argv[1]);
    if (!out) {
        std::fprintf(stderr, "cannot write %s\n", argv[1]);
        return 1;
    }
    const int entries = 1 << reciprocal_index_bits;
    out << "// Segment table of 1/x on [1, 2), written by model/tools/fixed_tables.cpp.\n"
        << "module lane_recip_table (\n"
        << "  input  logic [" << reciprocal_index_bits - 1 << ":0] index,\n"
        << "  output logic [16:0] base,   // LSB 2^-17\n"
        << "  output logic [15:0] slope   // drop over the segment, LSB 2^-21\n"
        << ");\n\n"
        << "  always_comb begin\n"
        << "    case (index)\n";
    char line[128];
    for (int k = 0; k < entries; ++k) {
        const ops::ReciprocalEntry& entry = ops::reciprocal_entry(k);
        std::snprintf(line, sizeof line, "      %d'd%d: begin base = 17'd%u; slope = 16'd%u; end\n",
                      reciprocal_index_bits, k, entry.base, entry.slope);
        out << line;
    }
    out << "      default: begin base = '0; slope = '0; end\n"
        << "    endcase\n"
        << "  end\n\n"
        << "endmodule\n";
    return out ? 0 : 1;
}
