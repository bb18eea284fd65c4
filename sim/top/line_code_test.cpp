// The testbench's own 8b/10b and CRCs against the model, and the model's committed lane files.
#include <cstdio>
#include <cstring>
#include <fstream>
#include <sstream>
#include <string>

#include "line_code.hpp"
#include "link.hpp"

using namespace toptb;

int main(int argc, char** argv)
{
    bool plant = argc > 1 && std::strcmp(argv[1], "--plant") == 0;
    std::string cases = "tests/cases/model";
    for (int i = 1; i < argc; ++i)
        if (std::strncmp(argv[i], "--cases=", 8) == 0)
            cases = argv[i] + 8;
    long failures = 0;
    long compared = 0;

    // ENCODER AND DECODER
    for (int start = 0; start < 2; ++start)
        for (int k = 0; k < 2; ++k)
            for (int value = 0; value < 256; ++value) {
                vtx::Symbol model_symbol{uint8_t(value), k == 1};
                if (k && !vtx::valid_control(uint8_t(value)))
                    continue;
                bool model_running = start == 1, own_running = start == 1;
                uint16_t model_code = vtx::encode_8b10b(model_symbol, model_running);
                if (plant && value == 0x5a && k == 0 && start == 0)
                    model_code ^= 0x020;
                uint16_t own_code = encode({uint8_t(value), k == 1}, own_running);
                ++compared;
                if (model_code != own_code || model_running != own_running) {
                    std::printf("FAIL %c%d.%d from RD%c: code %03x, model %03x\n", k ? 'K' : 'D', value & 31,
                                value >> 5, start ? '+' : '-', own_code, model_code);
                    ++failures;
                }
                bool decode_running = start == 1;
                DecodedSymbol back = decode(own_code, decode_running);
                if (back.code_error || back.disparity_error || back.symbol.value != value ||
                    back.symbol.control != (k == 1) || decode_running != own_running) {
                    std::printf("FAIL decode of %03x\n", own_code);
                    ++failures;
                }
            }

    // CRC
    const uint8_t check[] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};
    uint8_t model8 = vtx::crc8(check, sizeof check);
    uint32_t model32 = vtx::crc32(check, sizeof check);
    if (crc8(check, sizeof check) != model8 || crc8(check, sizeof check) != 0xfb) {
        std::printf("FAIL CRC-8 of the check string: %02x, model %02x\n", crc8(check, sizeof check), model8);
        ++failures;
    }
    if (crc32(check, sizeof check) != model32 || crc32(check, sizeof check) != 0xfc891918u) {
        std::printf("FAIL CRC-32 of the check string: %08x, model %08x\n", crc32(check, sizeof check), model32);
        ++failures;
    }

    // COMMITTED LANE FILES
    // Each lane starts from RD- at event 0 and carries its disparity from event to event
    long symbols = 0;
    for (int lane = 0; lane < 16; ++lane) {
        bool running = false;
        for (int event = 0;; ++event) {
            char name[128];
            std::snprintf(name, sizeof name, "%s/event_%d/lane_%02x.txt", cases.c_str(), event, lane);
            std::ifstream in(name);
            if (!in)
                break;
            std::string line;
            while (std::getline(in, line)) {
                std::istringstream fields(line);
                int control = 0;
                unsigned value = 0, code = 0;
                if (!(fields >> control >> std::hex >> value >> code)) {
                    std::printf("FAIL %s: cannot read '%s'\n", name, line.c_str());
                    ++failures;
                    break;
                }
                uint16_t own = encode({uint8_t(value), control == 1}, running);
                ++symbols;
                if (own != code) {
                    std::printf("FAIL %s symbol %ld: code %03x, file %03x\n", name, symbols, own, code);
                    ++failures;
                }
            }
        }
    }
    if (symbols == 0) {
        std::printf("FAIL no lane files under %s\n", cases.c_str());
        ++failures;
    }
    std::printf("%ld symbols compared with the model's encoder, %ld lane file symbols re-encoded\n", compared, symbols);
    std::printf("%s line code: %ld failures\n", failures ? "FAIL" : "PASS", failures);
    return failures ? 1 : 0;
}
