// CRCs, 8b/10b line code, input lane frames and output packets.
#include "link.hpp"

#include <algorithm>
#include <map>
#include <stdexcept>
#include <string>

namespace vtx {

// CRC
uint8_t crc8(const uint8_t* bytes, size_t count, uint8_t preset)
{
    uint8_t crc = preset;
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

// 8B/10B ENCODER
namespace {

// 5b/6b codes abcdei for RD-, written as sent.
const char* const six_minus[32] = {
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011"};
const char* const k28_six_minus = "001111";

// 3b/4b codes fghj by the running disparity at the start of the 4-bit block.
const char* const four_data_minus[8] = {"1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"};
const char* const four_data_plus[8] = {"0100", "1001", "0101", "0011", "0010", "1010", "0110", "0001"};
const char* const four_k28_minus[8] = {"1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"};
const char* const four_k28_plus[8] = {"0100", "1001", "0101", "0011", "0010", "1010", "0110", "1000"};

unsigned bits_of(const char* text)
{
    unsigned value = 0;
    for (int i = 0; text[i]; ++i)
        if (text[i] == '1')
            value |= 1u << i;
    return value;
}

int ones(unsigned value, int width)
{
    int count = 0;
    for (int i = 0; i < width; ++i)
        count += (value >> i) & 1;
    return count;
}

unsigned six_code(const char* minus_code, bool positive, bool alternates)
{
    unsigned code = bits_of(minus_code);
    if (positive && (ones(code, 6) != 3 || alternates))
        code = ~code & 0x3f;
    return code;
}

}  // namespace

bool valid_control(uint8_t value)
{
    int x = value & 0x1f, y = value >> 5;
    return x == 28 || (y == 7 && (x == 23 || x == 27 || x == 29 || x == 30));
}

uint16_t encode_8b10b(Symbol symbol, bool& running_positive)
{
    int x = symbol.value & 0x1f, y = symbol.value >> 5;
    if (symbol.k && !valid_control(symbol.value))
        throw std::invalid_argument("no such control symbol");

    // 6-bit block
    unsigned six;
    if (symbol.k && x == 28)
        six = six_code(k28_six_minus, running_positive, false);
    else
        six = six_code(six_minus[x], running_positive, x == 7);
    if (ones(six, 6) != 3)
        running_positive = !running_positive;

    // 4-bit block
    unsigned four;
    if (symbol.k && x == 28) {
        four = bits_of(running_positive ? four_k28_plus[y] : four_k28_minus[y]);
    } else if (y == 7 && (symbol.k || (!running_positive && (x == 17 || x == 18 || x == 20)) ||
                          (running_positive && (x == 11 || x == 13 || x == 14)))) {
        four = bits_of(running_positive ? "1000" : "0111");
    } else {
        four = bits_of(running_positive ? four_data_plus[y] : four_data_minus[y]);
    }
    if (ones(four, 4) != 2)
        running_positive = !running_positive;

    return uint16_t(six | (four << 6));
}

// 8B/10B DECODER
// Its own tables, listing both columns as received, so that it checks the encoder rather
// than mirroring it.
namespace {

struct SixEntry {
    int value;
    bool k28;
    bool legal_minus;
    bool legal_plus;
};

std::map<unsigned, SixEntry> build_six_table()
{
    struct Row {
        const char* minus;
        const char* plus;
    };
    const Row rows[32] = {
        {"100111", "011000"}, {"011101", "100010"}, {"101101", "010010"}, {"110001", "110001"},
        {"110101", "001010"}, {"101001", "101001"}, {"011001", "011001"}, {"111000", "000111"},
        {"111001", "000110"}, {"100101", "100101"}, {"010101", "010101"}, {"110100", "110100"},
        {"001101", "001101"}, {"101100", "101100"}, {"011100", "011100"}, {"010111", "101000"},
        {"011011", "100100"}, {"100011", "100011"}, {"010011", "010011"}, {"110010", "110010"},
        {"001011", "001011"}, {"101010", "101010"}, {"011010", "011010"}, {"111010", "000101"},
        {"110011", "001100"}, {"100110", "100110"}, {"010110", "010110"}, {"110110", "001001"},
        {"001110", "001110"}, {"101110", "010001"}, {"011110", "100001"}, {"101011", "010100"}};
    std::map<unsigned, SixEntry> table;
    for (int x = 0; x < 32; ++x) {
        unsigned minus = bits_of(rows[x].minus), plus = bits_of(rows[x].plus);
        table[minus] = {x, false, true, minus == plus};
        if (plus != minus)
            table[plus] = {x, false, false, true};
    }
    table[bits_of("001111")] = {28, true, true, false};
    table[bits_of("110000")] = {28, true, false, true};
    return table;
}

struct FourEntry {
    int value;
    bool legal_minus;
    bool legal_plus;
    bool alternate;  // A7, 0111 or 1000
};

std::map<unsigned, FourEntry> build_four_table()
{
    std::map<unsigned, FourEntry> table;
    auto add = [&](const char* code, int value, bool minus, bool plus, bool alternate) {
        table[bits_of(code)] = {value, minus, plus, alternate};
    };
    add("1011", 0, true, false, false);
    add("0100", 0, false, true, false);
    add("1001", 1, true, true, false);
    add("0101", 2, true, true, false);
    add("1100", 3, true, false, false);
    add("0011", 3, false, true, false);
    add("1101", 4, true, false, false);
    add("0010", 4, false, true, false);
    add("1010", 5, true, true, false);
    add("0110", 6, true, true, false);
    add("1110", 7, true, false, false);
    add("0001", 7, false, true, false);
    add("0111", 7, true, false, true);
    add("1000", 7, false, true, true);
    return table;
}

}  // namespace

Decoded decode_8b10b(uint16_t code, bool& running_positive)
{
    static const std::map<unsigned, SixEntry> six_table = build_six_table();
    static const std::map<unsigned, FourEntry> four_table = build_four_table();
    Decoded out;
    unsigned six = code & 0x3f, four = (code >> 6) & 0xf;

    auto six_found = six_table.find(six);
    auto four_found = four_table.find(four);
    if (six_found == six_table.end() || four_found == four_table.end()) {
        out.code_error = true;
        int disparity = ones(code & 0x3ff, 10) - 5;
        if (disparity != 0)
            running_positive = disparity > 0;
        return out;
    }
    const SixEntry& s = six_found->second;
    const FourEntry& f = four_found->second;

    // 6-bit block
    if (!(running_positive ? s.legal_plus : s.legal_minus))
        out.disparity_error = true;
    int six_disparity = ones(six, 6) - 3;
    if (six_disparity != 0)
        running_positive = six_disparity > 0;
    bool rd_before_four = running_positive;

    // 4-bit block
    int y = f.value;
    bool k = false;
    if (s.k28) {
        k = true;
        const char* const* column = rd_before_four ? four_k28_plus : four_k28_minus;
        y = -1;
        for (int i = 0; i < 8; ++i)
            if (bits_of(column[i]) == four)
                y = i;
        if (y < 0)
            out.code_error = true;
    } else {
        bool legal = rd_before_four ? f.legal_plus : f.legal_minus;
        if (!legal)
            out.disparity_error = true;
        int x = s.value;
        bool wants_alternate = (!rd_before_four && (x == 17 || x == 18 || x == 20)) ||
                               (rd_before_four && (x == 11 || x == 13 || x == 14));
        bool control_six = x == 23 || x == 27 || x == 29 || x == 30;
        if (f.alternate && !wants_alternate) {
            if (control_six && six_disparity != 0)
                k = true;
            else
                out.code_error = true;
        } else if (!f.alternate && f.value == 7 && wants_alternate) {
            out.code_error = true;
        }
    }
    int four_disparity = ones(four, 4) - 2;
    if (four_disparity != 0)
        running_positive = four_disparity > 0;

    if (y < 0)
        y = 0;
    out.symbol.value = uint8_t((y << 5) | s.value);
    out.symbol.k = k;
    return out;
}

// INPUT LANE FRAME
std::vector<Symbol> encode_lane_frame(const LaneFrame& frame)
{
    if (frame.tracks.size() > 10)
        throw std::invalid_argument("more than 10 tracks do not fit one event period");
    std::vector<Symbol> symbols;
    symbols.push_back({k27_7, true});

    uint8_t header[4] = {uint8_t(frame.event >> 8), uint8_t(frame.event),
                         uint8_t((frame.tracks.size() << 4) | (frame.flags & 0x0f)), uint8_t(frame.lane & 0x0f)};
    for (uint8_t byte : header)
        symbols.push_back({byte, false});
    symbols.push_back({crc8(header, 4), false});

    for (const Word128& word : frame.tracks) {
        std::array<uint8_t, 16> bytes = to_bytes(word);
        for (uint8_t byte : bytes)
            symbols.push_back({byte, false});
        symbols.push_back({crc8(bytes.data(), bytes.size()), false});
    }
    symbols.push_back({k29_7, true});
    while (symbols.size() < size_t(lane_symbols_per_event))
        symbols.push_back({k28_5, true});
    return symbols;
}

ParsedFrame parse_lane_frame(const std::vector<Symbol>& symbols)
{
    ParsedFrame parsed;
    if (symbols.size() < 7 || !(symbols[0] == Symbol{k27_7, true}))
        return parsed;
    uint8_t header[4];
    for (int i = 0; i < 4; ++i) {
        if (symbols[1 + i].k)
            return parsed;
        header[i] = symbols[1 + i].value;
    }
    if (symbols[5].k || crc8(header, 4) != symbols[5].value)
        return parsed;
    parsed.header_ok = true;
    parsed.frame.event = uint16_t((header[0] << 8) | header[1]);
    parsed.count_field = header[2] >> 4;
    parsed.frame.flags = header[2] & 0x0f;
    parsed.frame.lane = header[3] & 0x0f;

    size_t at = 6;
    for (int t = 0; t < parsed.count_field && at + 17 <= symbols.size(); ++t, at += 17) {
        uint8_t bytes[16];
        bool control = false;
        for (int i = 0; i < 16; ++i) {
            bytes[i] = symbols[at + i].value;
            control |= symbols[at + i].k;
        }
        if (control || symbols[at + 16].k || crc8(bytes, 16) != symbols[at + 16].value) {
            ++parsed.dropped;
            continue;
        }
        parsed.frame.tracks.push_back(from_bytes(bytes));
    }
    return parsed;
}

// OUTPUT PACKETS
std::vector<OutputWord> make_packet(PacketType type, uint16_t event, int vertex, uint16_t status_field,
                                    const std::vector<Word128>& records,
                                    const std::vector<MomentumEntry>& entries)
{
    std::vector<OutputWord> words;
    OutputWord start;
    start.data = (uint64_t(k27_7) << 56) | (uint64_t(type) << 48) | (uint64_t(event) << 32) |
                 (uint64_t(vertex & 0xff) << 24) | (uint64_t(entries.size() & 0xff) << 16) | status_field;
    start.control = 0x80;
    words.push_back(start);

    for (const Word128& record : records) {
        words.push_back({record.high, 0});
        words.push_back({record.low, 0});
    }

    // Entries back to back in 48-bit slots, zero filled to a whole word
    std::vector<uint8_t> bytes;
    for (const MomentumEntry& entry : entries) {
        uint64_t bits = pack(entry);
        for (int i = 5; i >= 0; --i)
            bytes.push_back(uint8_t(bits >> (8 * i)));
    }
    while (bytes.size() % 8)
        bytes.push_back(0);
    for (size_t i = 0; i < bytes.size(); i += 8) {
        uint64_t data = 0;
        for (int j = 0; j < 8; ++j)
            data = (data << 8) | bytes[i + j];
        words.push_back({data, 0});
    }

    std::vector<uint8_t> covered;
    for (int i = 6; i >= 0; --i)
        covered.push_back(uint8_t(start.data >> (8 * i)));
    for (size_t w = 1; w < words.size(); ++w)
        for (int i = 7; i >= 0; --i)
            covered.push_back(uint8_t(words[w].data >> (8 * i)));
    uint32_t crc = crc32(covered.data(), covered.size());

    OutputWord end;
    end.data = (uint64_t(crc) << 32) | (uint64_t(k29_7) * 0x01010101u);
    end.control = 0x0f;
    words.push_back(end);
    return words;
}

std::vector<OutputWord> format_event(uint16_t event, const std::vector<VertexRecord>& records,
                                     const std::vector<int>& completion_order,
                                     const std::vector<ReportedTrack>& tracks, uint16_t event_status)
{
    int vertex_count = int(records.size());
    if (int(completion_order.size()) != vertex_count)
        throw std::invalid_argument("completion order must name every vertex once");
    std::vector<int> position(vertex_count, -1);
    for (int i = 0; i < vertex_count; ++i) {
        int v = completion_order[i];
        if (v < 0 || v >= vertex_count || position[v] >= 0)
            throw std::invalid_argument("completion order must name every vertex once");
        position[v] = i;
    }

    std::vector<ReportedTrack> sorted = tracks;
    std::sort(sorted.begin(), sorted.end(),
              [](const ReportedTrack& a, const ReportedTrack& b) { return a.entry.track < b.entry.track; });

    std::vector<std::vector<MomentumEntry>> direct(vertex_count), deferred(vertex_count);
    for (const ReportedTrack& t : sorted) {
        if (t.vertex < 0 || t.vertex >= vertex_count || t.nearest < 0 || t.nearest >= vertex_count)
            throw std::invalid_argument("reported track names no vertex of the event");
        bool waits = t.nearest != t.vertex && position[t.nearest] > position[t.vertex];
        (waits ? deferred : direct)[t.vertex].push_back(t.entry);
    }

    std::vector<OutputWord> words;
    uint16_t status_field = uint16_t(event_status | (vertex_count & 0x0f));
    for (int v : completion_order) {
        if (records[v].candidate_overflow)
            status_field |= status::candidate_overflow;
        std::vector<OutputWord> packet = make_packet(vertex_packet, event, v, 0, {pack(records[v])}, direct[v]);
        words.insert(words.end(), packet.begin(), packet.end());
    }
    for (int v = 0; v < vertex_count; ++v) {
        if (deferred[v].empty())
            continue;
        std::vector<OutputWord> packet = make_packet(deferred_packet, event, v, 0, {}, deferred[v]);
        words.insert(words.end(), packet.begin(), packet.end());
    }
    std::vector<OutputWord> trailer = make_packet(event_trailer, event, 0, status_field, {}, {});
    words.insert(words.end(), trailer.begin(), trailer.end());
    return words;
}

std::vector<ParsedPacket> parse_output(const std::vector<OutputWord>& words)
{
    std::vector<ParsedPacket> packets;
    const OutputWord idle{0xbcbcbcbcbcbcbcbcull, 0xff};
    size_t at = 0;
    while (at < words.size()) {
        if (words[at] == idle) {
            ++at;
            continue;
        }
        const OutputWord& start = words[at];
        if (start.control != 0x80 || uint8_t(start.data >> 56) != k27_7)
            throw std::runtime_error("packet does not begin with a start word at word " + std::to_string(at));
        ParsedPacket packet;
        packet.type = PacketType(uint8_t(start.data >> 48));
        packet.event = uint16_t(start.data >> 32);
        packet.vertex = uint8_t(start.data >> 24);
        packet.count = uint8_t(start.data >> 16);
        packet.status_field = uint16_t(start.data);

        std::vector<uint64_t> data;
        size_t end = at + 1;
        while (end < words.size() && words[end].control == 0)
            data.push_back(words[end++].data);
        if (end >= words.size() || words[end].control != 0x0f ||
            uint32_t(words[end].data) != uint32_t(k29_7) * 0x01010101u)
            throw std::runtime_error("packet has no end word");

        std::vector<uint8_t> covered;
        for (int i = 6; i >= 0; --i)
            covered.push_back(uint8_t(start.data >> (8 * i)));
        for (uint64_t d : data)
            for (int i = 7; i >= 0; --i)
                covered.push_back(uint8_t(d >> (8 * i)));
        packet.crc_ok = crc32(covered.data(), covered.size()) == uint32_t(words[end].data >> 32);

        size_t first_entry_word = 0;
        if (packet.type == vertex_packet) {
            if (data.size() < 2)
                throw std::runtime_error("vertex packet without its record");
            packet.has_record = true;
            packet.record = unpack_vertex({data[0], data[1]});
            first_entry_word = 2;
        }
        std::vector<uint8_t> bytes;
        for (size_t w = first_entry_word; w < data.size(); ++w)
            for (int i = 7; i >= 0; --i)
                bytes.push_back(uint8_t(data[w] >> (8 * i)));
        size_t expected_words = (6 * size_t(packet.count) + 7) / 8;
        if (data.size() - first_entry_word != expected_words)
            throw std::runtime_error("packet length does not match its entry count");
        for (int e = 0; e < packet.count; ++e) {
            uint64_t bits = 0;
            for (int i = 0; i < 6; ++i)
                bits = (bits << 8) | bytes[6 * e + i];
            packet.entries.push_back(unpack_momentum(bits));
        }
        packets.push_back(packet);
        at = end + 1;
    }
    return packets;
}

}  // namespace vtx
