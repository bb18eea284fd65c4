// Packing of the track word, vertex record and momentum entry.
#include "check.hpp"
#include "event.hpp"
#include "formats.hpp"

using namespace vtx;

namespace {

// HAND-PACKED WORDS
void track_layout(check::Context& c)
{
    TrackWord t;
    t.qinvpt = 0x1234;
    t.phi0 = 0xabcd;
    t.cot = -2;
    t.d0 = 0x0102;
    t.z0 = -32768;
    t.rbin = 63;
    t.quality = c.plant ? 0xa4 : 0xa5;
    Word128 w = pack(t);
    c.expect(w.high == 0x1234abcdfffe0102ull, "track word bits 127:64");
    c.expect(w.low == 0x8000fe9400000000ull, "track word bits 63:0");
}

void vertex_layout(check::Context& c)
{
    VertexRecord v;
    v.x = 0x0102;
    v.y = -1;
    v.z = 0x7fff;
    v.cxx = 0xabc;
    v.cyy = 0x123;
    v.czz = 0xfff;
    v.chi2 = 0x800;
    v.naccepted = 40;
    v.ncandidate = c.plant ? 47 : 48;
    v.candidate_overflow = true;
    v.ecc_double = true;
    Word128 w = pack(v);
    c.expect(w.high == 0x0102ffff7fffabc1ull, "vertex record bits 127:64");
    c.expect(w.low == 0x23fff800a30a0000ull, "vertex record bits 63:0");
}

void momentum_layout(check::Context& c)
{
    MomentumEntry m;
    m.track = 143;
    m.qinvpt = -1;
    m.phi = 0x2aaa;
    m.cot = c.plant ? 2046 : 2047;
    c.expect(pack(m) == 0x8ffffeaaa7ffull, "momentum entry bits 47:0");
}

void variance_code(check::Context& c)
{
    c.expect(encode_variance(100.0) == 100, "100 um^2 is exponent 0, mantissa 100");
    c.expect(encode_variance(c.plant ? 1016.0 : 1000.0) == ((3 << 7) | 125), "1000 um^2 is 125 * 2^3");
    c.expect(encode_variance(1e15) == 0xfff, "large variance saturates");
    c.expect(encode_variance(0.0) == 0, "zero variance");
    c.near(decode_variance((3 << 7) | 125), 1000.0, 0.0, "decode 125 * 2^3");
}

// RANDOM ROUND TRIPS
void round_trips(check::Context& c)
{
    Random random(7);
    int bad = 0;
    for (int i = 0; i < 20000; ++i) {
        TrackWord t;
        t.qinvpt = int16_t(random.bits());
        t.phi0 = uint16_t(random.bits());
        t.cot = int16_t(random.bits());
        t.d0 = int16_t(random.bits());
        t.z0 = int16_t(random.bits());
        t.rbin = uint8_t(random.bits() & 0x3f);
        t.quality = uint8_t(random.bits());
        Word128 w = pack(t);
        if (c.plant && i == 1234)
            w.low ^= 1ull << 40;
        bad += !(unpack_track(w) == t);
        bad += !(from_bytes(to_bytes(w).data()) == w);
        bad += (w.low & 0x3ffffffffull) != 0;

        VertexRecord v;
        v.x = int16_t(random.bits());
        v.y = int16_t(random.bits());
        v.z = int16_t(random.bits());
        v.cxx = uint16_t(random.bits() & 0xfff);
        v.cyy = uint16_t(random.bits() & 0xfff);
        v.czz = uint16_t(random.bits() & 0xfff);
        v.chi2 = uint16_t(random.bits() & 0xfff);
        v.naccepted = uint8_t(random.bits() & 0x3f);
        v.ncandidate = uint8_t(random.bits() & 0x3f);
        uint64_t f = random.bits();
        v.candidate_overflow = f & 1;
        v.aborted = f & 2;
        v.ecc_double = f & 4;
        v.lane_timeout = f & 8;
        Word128 r = pack(v);
        bad += !(unpack_vertex(r) == v);
        bad += (r.low & 0xffff) != 0;

        MomentumEntry m;
        m.track = uint8_t(random.below(144));
        m.qinvpt = int16_t(int(random.bits() & 0x3fff) - 8192);
        m.phi = uint16_t(random.bits() & 0x3fff);
        m.cot = int16_t(int(random.bits() & 0xfff) - 2048);
        uint64_t bits = pack(m);
        bad += !(unpack_momentum(bits) == m);
        bad += (bits >> 48) != 0;
    }
    c.expect(bad == 0, "random round trips, " + std::to_string(bad) + " mismatches");
}

void saturation(check::Context& c)
{
    c.expect(saturate_signed16(40000.0) == 32767, "positive saturation");
    c.expect(saturate_signed16(-40000.0) == -32768, "negative saturation");
    c.expect(saturate_signed16(c.plant ? 2.6 : 2.4) == 2, "round to nearest");
    Helix h;
    h.qinvpt = 0.5;
    h.phi = 3.141592653589793;
    h.z0 = 200000.0;
    TrackWord t = quantize(h, 5, 0);
    c.expect(t.qinvpt == 32767 && t.z0 == 32767, "q/pT of 0.5 and z0 of 200 mm saturate");
    c.expect(t.phi0 == 0x8000, "phi of pi wraps to 0x8000");
}

}  // namespace

int main(int argc, char** argv)
{
    return check::run(argc, argv,
                      {{"track word layout", track_layout},
                       {"vertex record layout", vertex_layout},
                       {"momentum entry layout", momentum_layout},
                       {"variance code", variance_code},
                       {"round trips", round_trips},
                       {"saturation", saturation}});
}
