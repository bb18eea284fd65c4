// CRCs, 8b/10b line code, lane frames and output packets.
#include <map>
#include <set>

#include "check.hpp"
#include "event.hpp"
#include "link.hpp"

using namespace vtx;

namespace {

unsigned code_of(const char* abcdeifghj)
{
    unsigned value = 0, bit = 0;
    for (const char* p = abcdeifghj; *p; ++p) {
        if (*p == ' ')
            continue;
        if (*p == '1')
            value |= 1u << bit;
        ++bit;
    }
    return value;
}

// CRC
// One zero byte from the 0xFF preset, worked bit by bit: FF F9 F5 ED DD BD 7D FA F3.
void crc8_values(check::Context& c)
{
    uint8_t zero = 0;
    c.expect(crc8(&zero, 1) == (c.plant ? 0xf2 : 0xf3), "CRC-8 of 0x00 is 0xF3");
    c.expect(crc8(nullptr, 0) == 0xff, "CRC-8 of nothing is the preset");
    const uint8_t digits[] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};
    c.expect(crc8(digits, 9, 0x00) == 0xf4, "CRC-8 with zero preset gives the catalogue check 0xF4");
    uint8_t message[5] = {0x12, 0x34, 0x56, 0x78, 0};
    message[4] = crc8(message, 4);
    c.expect(crc8(message, 5) == 0, "a message followed by its CRC-8 leaves zero");
}

// CRC-32 with these settings is the catalogue's CRC-32/BZIP2, check value 0xFC891918.
void crc32_values(check::Context& c)
{
    const uint8_t digits[] = {'1', '2', '3', '4', '5', '6', '7', '8', c.plant ? uint8_t('8') : uint8_t('9')};
    c.expect(crc32(digits, 9) == 0xfc891918u, "CRC-32 of 123456789");
    c.expect(crc32(nullptr, 0) == 0x00000000u, "CRC-32 of nothing is the inverted preset");
    uint8_t message[6] = {0xa5, 0x00, 0xff, 0x3c, 0, 0};
    uint32_t crc = crc32(message, 4);
    c.expect(crc32(message, 4) != crc32(message, 3), "CRC-32 depends on the last byte");
    c.expect(crc != 0, "CRC-32 of a short message is not zero");
    uint8_t zero = 0;
    c.expect(crc32(&zero, 1) == 0xb1f7404bu, "CRC-32 of 0x00, from a separate bitwise calculation");
}

// 8B/10B
void known_codes(check::Context& c)
{
    struct Row {
        Symbol symbol;
        bool start_positive;
        const char* code;
    };
    const Row rows[] = {
        {{k28_5, true}, false, "001111 1010"}, {{k28_5, true}, true, "110000 0101"},
        {{0xb5, false}, false, "101010 1010"}, {{0x00, false}, false, "100111 0100"},
        {{0x00, false}, true, "011000 1011"},  {{0x4a, false}, false, "010101 0101"},
        {{k27_7, true}, false, "110110 1000"}, {{k29_7, true}, false, "101110 1000"},
        {{0xf1, false}, false, "100011 0111"}, {{0xeb, false}, true, "110100 1000"},
        {{0x07, false}, false, "111000 1011"}, {{0xfc, true}, false, "001111 1000"},
    };
    for (const Row& row : rows) {
        bool rd = row.start_positive;
        unsigned code = encode_8b10b(row.symbol, rd);
        unsigned expected = code_of(row.code);
        if (c.plant && row.symbol.value == 0xb5)
            expected ^= 1;
        c.expect(code == expected, std::string("code ") + row.code);
    }
}

void round_trip_all(check::Context& c)
{
    std::vector<Symbol> symbols;
    for (int v = 0; v < 256; ++v)
        symbols.push_back({uint8_t(v), false});
    for (int v = 0; v < 256; ++v)
        if (valid_control(uint8_t(v)))
            symbols.push_back({uint8_t(v), true});
    c.expect(symbols.size() == 268, "256 data and 12 control symbols");

    int bad = 0;
    std::map<unsigned, std::set<int>> seen;
    for (bool start : {false, true})
        for (const Symbol& s : symbols) {
            bool encode_rd = start, decode_rd = start;
            unsigned code = encode_8b10b(s, encode_rd);
            if (c.plant && s.value == 0x55 && !s.k && start)
                code ^= 0x300;
            int disparity = 2 * __builtin_popcount(code) - 10;
            bad += disparity != 0 && disparity != (start ? -2 : 2);
            bad += encode_rd != (disparity == 0 ? start : !start);
            Decoded d = decode_8b10b(uint16_t(code), decode_rd);
            bad += !(d.symbol == s) || d.code_error || d.disparity_error;
            bad += decode_rd != encode_rd;
            seen[code].insert(s.value | (s.k ? 0x100 : 0));
        }
    int repeated = 0;
    for (auto& entry : seen)
        repeated += entry.second.size() > 1;
    c.expect(bad == 0, "encode, disparity and decode of every symbol from both disparities, " +
                           std::to_string(bad) + " faults");
    c.expect(repeated == 0, "no code word stands for two symbols");
}

void stream_properties(check::Context& c)
{
    Random random(3);
    bool rd = false, decode_rd = false;
    std::vector<int> bits;
    int bad = 0;
    for (int i = 0; i < 20000; ++i) {
        Symbol s{uint8_t(random.bits()), false};
        if (random.below(8) == 0)
            s = {k28_5, true};
        unsigned code = encode_8b10b(s, rd);
        Decoded d = decode_8b10b(uint16_t(code), decode_rd);
        bad += !(d.symbol == s);
        for (int b = 0; b < 10; ++b)
            bits.push_back((code >> b) & 1);
    }
    if (c.plant)
        for (int b = 5000; b < 5006; ++b)
            bits[b] = 1;

    // RD- is a running digital sum of -1 at symbol boundaries.
    int run = 0, longest = 0, balance = -1, worst = 0;
    for (size_t i = 0; i < bits.size(); ++i) {
        run = (i && bits[i] == bits[i - 1]) ? run + 1 : 1;
        longest = std::max(longest, run);
        balance += bits[i] ? 1 : -1;
        worst = std::max(worst, std::abs(balance));
    }
    c.expect(bad == 0, "stream decodes");
    c.expect(longest <= 5, "run length at most 5, found " + std::to_string(longest));
    c.expect(worst <= 3, "running digital sum within +-3, found " + std::to_string(worst));
}

void decoder_flags_errors(check::Context& c)
{
    Random random(11);
    int detected = 0, trials = 2000;
    for (int t = 0; t < trials; ++t) {
        bool rd = false;
        std::vector<unsigned> codes;
        for (int i = 0; i < 8; ++i)
            codes.push_back(encode_8b10b({uint8_t(random.bits()), false}, rd));
        if (!c.plant)
            codes[2] ^= 1u << random.below(10);
        bool decode_rd = false;
        bool error = false;
        for (unsigned code : codes) {
            Decoded d = decode_8b10b(uint16_t(code), decode_rd);
            error |= d.code_error || d.disparity_error;
        }
        detected += error;
    }
    // A single flipped bit changes the disparity of its block, so it is seen as a code or
    // disparity error in the same or a later symbol of most streams.
    c.expect(detected > trials * 9 / 10, "single bit flips detected in " + std::to_string(detected) + " of " +
                                              std::to_string(trials) + " streams");
}

// LANE FRAME
void lane_frame(check::Context& c)
{
    LaneFrame frame;
    frame.event = 0xbeef;
    frame.lane = 11;
    frame.flags = 1;
    for (int i = 0; i < 9; ++i)
        frame.tracks.push_back({0x0123456789abcdefull * (i + 1), 0xfedcba9876543210ull ^ uint64_t(i)});
    std::vector<Symbol> symbols = encode_lane_frame(frame);
    c.expect(symbols.size() == 179, "one event period of symbols");
    c.expect(symbols[0] == Symbol{k27_7, true} && symbols[159] == Symbol{k29_7, true}, "K27.7 and K29.7 framing");
    c.expect(symbols[160] == Symbol{k28_5, true} && symbols[178] == Symbol{k28_5, true}, "idles to the end");
    c.expect(symbols[1].value == 0xbe && symbols[2].value == 0xef && symbols[3].value == 0x91 &&
                 symbols[4].value == 0x0b,
             "header bytes");
    uint8_t header[4] = {0xbe, 0xef, 0x91, 0x0b};
    c.expect(symbols[5].value == crc8(header, 4), "header CRC-8");

    if (c.plant)
        symbols[6 + 17 * 4 + 3].value ^= 0x10;
    ParsedFrame parsed = parse_lane_frame(symbols);
    c.expect(parsed.header_ok, "header accepted");
    c.expect(parsed.frame.event == 0xbeef && parsed.frame.lane == 11 && parsed.frame.flags == 1, "header fields");
    c.expect(parsed.frame.tracks.size() == 9 && parsed.dropped == 0, "nine tracks back");
    for (size_t i = 0; i < parsed.frame.tracks.size() && i < 9; ++i)
        c.expect(parsed.frame.tracks[i] == frame.tracks[i], "track " + std::to_string(i));

    std::vector<Symbol> damaged = encode_lane_frame(frame);
    damaged[6 + 17 * 2 + 5].value ^= 0x01;
    ParsedFrame after = parse_lane_frame(damaged);
    c.expect(after.dropped == 1 && after.frame.tracks.size() == 8, "a bad track CRC drops that track alone");
}

// OUTPUT PACKETS
void packet_layout(check::Context& c)
{
    std::vector<MomentumEntry> entries;
    for (int i = 0; i < 5; ++i)
        entries.push_back({uint8_t(10 + i), int16_t(-100 * i), uint16_t(1000 + i), int16_t(7 * i)});
    VertexRecord record;
    record.x = 12;
    record.naccepted = 5;
    std::vector<OutputWord> words = make_packet(vertex_packet, 0x1234, 3, 0, {pack(record)}, entries);
    c.expect(words.size() == 4 + (6 * 5 + 7) / 8, "4 + ceil(6n/8) words");
    c.expect(words[0].data == 0xfb01123403050000ull && words[0].control == 0x80, "start word");
    c.expect(words.back().control == 0x0f && uint32_t(words.back().data) == 0xfdfdfdfdu, "end word");
    uint64_t first = (pack(entries[0]) << 16) | (pack(entries[1]) >> 32);
    c.expect(words[3].data == first, "entries packed back to back from bit 63");
    c.expect((words[6].data & 0xffff) == 0 && (words[6].data >> 16) == pack(entries[4]), "last entry then zero fill");

    if (c.plant)
        words[4].data ^= 1ull << 20;
    std::vector<ParsedPacket> parsed = parse_output(words);
    c.expect(parsed.size() == 1 && parsed[0].crc_ok, "CRC-32 checks");
    c.expect(parsed.size() == 1 && parsed[0].entries == entries && parsed[0].record == record, "contents back");
}

void deferral(check::Context& c)
{
    std::vector<VertexRecord> records(2);
    records[1].candidate_overflow = true;
    std::vector<ReportedTrack> tracks = {
        {{5, 1, 2, 3}, 0, 0},
        {{7, 4, 5, 6}, 1, 0},  // nearest vertex 0 rejected it, vertex 1 accepted it
        {{9, 7, 8, 9}, 1, 1},
    };
    auto count_entries = [&](const std::vector<OutputWord>& words, int track) {
        int n = 0;
        for (const ParsedPacket& p : parse_output(words))
            for (const MomentumEntry& e : p.entries)
                n += e.track == track;
        return n;
    };

    std::vector<OutputWord> early = format_event(1, records, {0, 1}, tracks, 0);
    std::vector<ParsedPacket> a = parse_output(early);
    c.expect(a.size() == 3, "two vertex packets and a trailer when vertex 0 completes first");
    c.expect(a.size() == 3 && a[1].entries.size() == 2 && a[1].vertex == 1, "track 7 in vertex 1's packet");

    std::vector<int> order = c.plant ? std::vector<int>{0, 1} : std::vector<int>{1, 0};
    std::vector<OutputWord> late = format_event(1, records, order, tracks, status::group1_missing);
    std::vector<ParsedPacket> b = parse_output(late);
    c.expect(b.size() == 4, "a deferred packet when vertex 1 completes first");
    c.expect(b.size() == 4 && b[2].type == deferred_packet && b[2].vertex == 1 && b[2].entries.size() == 1 &&
                 b[2].entries[0].track == 7,
             "track 7 deferred under vertex 1");
    c.expect(b.size() == 4 && b[3].type == event_trailer &&
                 b[3].status_field == (status::group1_missing | status::candidate_overflow | 2),
             "trailer status");
    for (int t : {5, 7, 9}) {
        c.expect(count_entries(early, t) == 1, "track " + std::to_string(t) + " once, vertex 0 first");
        c.expect(count_entries(late, t) == 1, "track " + std::to_string(t) + " once, vertex 1 first");
    }
}

}  // namespace

int main(int argc, char** argv)
{
    return check::run(argc, argv,
                      {{"CRC-8", crc8_values},
                       {"CRC-32", crc32_values},
                       {"8b/10b known codes", known_codes},
                       {"8b/10b round trip", round_trip_all},
                       {"8b/10b stream", stream_properties},
                       {"8b/10b error detection", decoder_flags_errors},
                       {"lane frame", lane_frame},
                       {"packet layout", packet_layout},
                       {"deferred entries", deferral}});
}
