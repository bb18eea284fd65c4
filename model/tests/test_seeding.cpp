// Histogram, peak search and assignment rules.
#include "check.hpp"
#include "seeding.hpp"

using namespace vtx;

namespace {

InputTrack track_at(int index, int z0, int16_t qinvpt)
{
    InputTrack t;
    t.index = index;
    t.word.z0 = int16_t(z0);
    t.word.qinvpt = qinvpt;
    return t;
}

int centre(int bin) { return (bin - 128) * 256 + 128; }

// Adds tracks of weight 15 (q/pT = 0) until the bin holds the given weight, rounded up.
void fill(std::vector<InputTrack>& tracks, int bin, int weight)
{
    for (int w = 0; w < weight; w += 15)
        tracks.push_back(track_at(int(tracks.size()), centre(bin), 0));
}

void bins_and_weights(check::Context& c)
{
    c.expect(histogram_bin(-32768) == 0 && histogram_bin(32767) == 255, "bin range ends");
    c.expect(histogram_bin(0) == 128 && histogram_bin(-1) == 127 && histogram_bin(255) == 128 &&
                 histogram_bin(256) == 129,
             "bin boundaries at multiples of 256 LSB");
    c.expect(track_weight(0) == 15 && track_weight(-32768) == 1 && track_weight(32767) == 1, "weight ends");
    c.expect(track_weight(16384) == 2 && track_weight(-16384) == 2, "4 GeV weighs 2");
    c.expect(track_weight(2184) == 15 && track_weight(2185) == 14, "15 * 2184 <= 2^15 < 15 * 2185");
    c.expect(track_weight(c.plant ? 10923 : 10922) == 3, "3 * 10922 <= 2^15");
}

void peak_rules(check::Context& c)
{
    // Lone bins of weight 30 at 40 and 43, 60 at 46, and a plateau of 30 at 100 and 101.
    std::vector<InputTrack> tracks;
    fill(tracks, 40, 30);
    fill(tracks, c.plant ? 42 : 43, 30);
    fill(tracks, 46, 60);
    fill(tracks, 100, 30);
    fill(tracks, 101, 30);
    SeedConfig config;
    Assignment a = assign(tracks, config);
    std::vector<int> bins;
    for (const VertexCandidates& v : a.vertices)
        bins.push_back(v.seed.bin);
    // Bin 46 and the plateau both sum to 60, and 46 wins on its centre bin. The plateau has
    // equal keys at 100 and 101, so the left one is the peak. Bins 40 and 43 tie and rank
    // by bin.
    c.expect(bins == std::vector<int>({46, 100, 40, 43}), "peaks at 46, 100, 40 and 43");
    c.expect(a.vertices.size() == 4 && a.vertices[1].seed.sum == 60 && a.vertices[2].seed.sum == 30,
             "sums of the peaks");
    c.expect(a.vertices.size() == 4 && a.vertices[2].seed.z == centre(40), "seed z is the bin centre");

    // Below threshold
    std::vector<InputTrack> weak = {track_at(0, centre(60), 6553)};  // weight 5
    config.threshold = 6;
    c.expect(assign(weak, config).vertices.empty(), "a sum under the threshold gives no seed");
    config.threshold = 5;
    c.expect(assign(weak, config).vertices.size() == 1, "a sum at the threshold gives a seed");
}

void eight_seeds(check::Context& c)
{
    std::vector<InputTrack> tracks;
    for (int p = 0; p < 10; ++p)
        fill(tracks, 20 + 10 * p, p == 4 ? 45 : 30);
    Assignment a = assign(tracks, SeedConfig{});
    c.expect(a.vertices.size() == 8, "at most eight seeds");
    if (a.vertices.size() != 8)
        return;
    c.expect(a.vertices[0].seed.bin == 60, "largest sum first");
    // Equal keys rank by lower bin, so the two highest bins are the ones left out.
    int expected_last = c.plant ? 100 : 90;
    c.expect(a.vertices[7].seed.bin == expected_last, "ties rank by lower bin");
}

void windows(check::Context& c)
{
    std::vector<InputTrack> tracks;
    fill(tracks, 100, 30);  // tracks 0, 1
    fill(tracks, 110, 30);  // tracks 2, 3
    int a = centre(100), b = centre(110);
    tracks.push_back(track_at(10, a + 1280, 32767));  // 6.4 mm from both seeds
    tracks.push_back(track_at(11, a + 300, 32767));   // 11.3 mm from B
    tracks.push_back(track_at(12, b - 1000, 32767));  // 5 mm from B, 7.8 mm from A
    tracks.push_back(track_at(13, b + 2048, 32767));  // at the near window of B
    tracks.push_back(track_at(14, b + (c.plant ? 2049 : 2047), 32767));
    SeedConfig config;
    config.second_window = 1600;
    Assignment x = assign(tracks, config);
    c.expect(x.vertices.size() == 2, "two seeds");
    if (x.vertices.size() != 2)
        return;
    c.expect(x.nearest[10] == 0 && x.second[10] == 1, "equal distance goes to the lower vertex index");
    c.expect(x.nearest[11] == 0 && x.second[11] == -1, "outside the second window");
    c.expect(x.nearest[12] == 1 && x.second[12] == 0, "nearest B by distance, second A");
    c.expect(x.nearest[13] == 1 && x.nearest[14] == 1, "inside the near window, at its edge");
    SeedConfig narrow = config;
    narrow.near_window = 2047;
    Assignment y = assign(tracks, narrow);
    c.expect(y.nearest[13] == -1 && y.second[13] == -1 && y.nearest[14] == 1, "near window is inclusive");
    c.expect(y.unassigned == 1, "one track unassigned");
}

void candidate_limit(check::Context& c)
{
    // 40 tracks nearest A and 20 nearest B, all within the second window of the other.
    std::vector<InputTrack> tracks;
    int a = centre(100), b = centre(103);
    for (int i = 0; i < 60; ++i) {
        int index = i < 40 ? 2 * i : 80 + (i - 40);
        tracks.push_back(track_at(index, i < 40 ? a : b, 32767));
    }
    SeedConfig config;
    config.second_window = 800;
    config.threshold = 1;
    Assignment x = assign(tracks, config);
    c.expect(x.vertices.size() == 2, "two seeds");
    if (x.vertices.size() != 2)
        return;
    const VertexCandidates& va = x.vertices[0];
    const VertexCandidates& vb = x.vertices[1];
    c.expect(va.seed.bin == 100 && vb.seed.bin == 103, "seeds at 100 and 103");
    c.expect(va.tracks.size() == 48 && va.dropped == 12 && va.overflow(), "A keeps 48 and drops 12");
    c.expect(va.primaries == 40, "A's own 40 tracks come first");
    bool order = true;
    for (int i = 0; i < 40; ++i)
        order &= va.tracks[i] == 2 * i;
    for (int i = 0; i < 8; ++i)
        order &= va.tracks[40 + i] == 80 + i;
    c.expect(order, "nearest-seed tracks by index, then second-nearest by index, the rest dropped");
    c.expect(vb.tracks.size() == 48 && vb.dropped == 12 && vb.tracks[19] == 99 && vb.tracks[20] == 0,
             "B keeps its 20 and the first 28 of A's");
    c.expect(x.updates == (c.plant ? 97 : 96) && x.dropped == 24, "updates and drops counted");
}

void update_bound(check::Context& c)
{
    GeneratorConfig g;
    g.seed = 5;
    Generator generator(g);
    SeedConfig wide;
    wide.near_window = 32767;
    wide.second_window = c.plant ? 0 : 32767;
    int most = 0;
    for (int e = 0; e < 200; ++e) {
        Event event = generator.next();
        Assignment x = assign(inputs_of(event), wide);
        most = std::max(most, x.updates);
        c.expect(x.updates <= 2 * int(event.tracks.size()), "at most two updates per track");
        for (size_t i = 0; i < x.vertices.size(); ++i)
            for (size_t j = 0; j < i; ++j)
                c.expect(std::abs(x.vertices[i].seed.bin - x.vertices[j].seed.bin) >= 3, "seeds three bins apart");
    }
    c.expect(most > 200, "wide windows reach beyond 200 updates, most " + std::to_string(most));
}

}  // namespace

int main(int argc, char** argv)
{
    return check::run(argc, argv,
                      {{"bins and weights", bins_and_weights},
                       {"peak rules", peak_rules},
                       {"eight seeds", eight_seeds},
                       {"assignment windows", windows},
                       {"candidate limit", candidate_limit},
                       {"update bound", update_bound}});
}
