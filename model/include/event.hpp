// Generated events, their truth and the per-bin track resolution.
#pragma once

#include <array>
#include <cstdint>
#include <random>
#include <vector>

#include "formats.hpp"
#include "linalg.hpp"

namespace vtx {

constexpr int lanes = 16;
constexpr int tracks_per_lane = 9;
constexpr int max_tracks = lanes * tracks_per_lane;
constexpr int resolution_bins = 64;

// RESOLUTION TABLE
// Parameter order is (q/pT, phi, cot theta, d0, z0) in 1/GeV, rad, 1, um, um.
struct ResolutionBin {
    double eta_low = 0, eta_high = 0;
    double pt_low = 0, pt_high = 0;
    Mat5 covariance;
    Mat2 measurement_covariance;  // V on (d0, z0), um^2
    Matrix<3, 2> gain;            // G = Cov(p, m) V^-1
};

using ResolutionTable = std::array<ResolutionBin, resolution_bins>;

const ResolutionTable& resolution_table();
int resolution_bin_of(double abs_eta, double pt);

// EVENT
struct BeamSpot {
    double x = 100.0, y = -50.0, z = 0.0;        // um
    double sigma_x = 15.0, sigma_y = 15.0, sigma_z = 45000.0;
};

struct Helix {
    double qinvpt = 0, phi = 0, cot = 0, d0 = 0, z0 = 0;
};

struct TrueVertex {
    double x = 0, y = 0, z = 0;
    int tracks = 0;
};

struct GeneratedTrack {
    int index = 0;        // 9 * lane + position
    int vertex = -1;      // true vertex, -1 for a fake
    bool fake = false;
    Helix truth;          // zero for a fake
    Helix smeared;        // before quantization
    TrackWord word;
};

struct Event {
    uint16_t number = 0;
    std::vector<TrueVertex> vertices;
    std::vector<GeneratedTrack> tracks;  // ordered by index
    std::array<int, lanes> lane_count{};
};

// GENERATOR
enum class Load { full, poisson, double_assign };

struct GeneratorConfig {
    uint64_t seed = 1;
    Load load = Load::full;
    double poisson_mean = 100.0;
    int vertices = 8;
    double primary_weight = 3.0;
    double fake_fraction = 0.10;
    double fake_d0_range = 2000.0;   // um, uniform +-
    double fake_z0_range = 150000.0; // um, uniform +-
    double pt_min = 2.0, pt_max = 100.0;
    double eta_max = 2.4;
    BeamSpot beam_spot;
    uint16_t first_event = 0;
};

class Random {
public:
    explicit Random(uint64_t seed) : engine_(seed) {}
    double uniform();                       // [0, 1)
    double uniform(double low, double high);
    double gaussian();
    int below(int limit);                   // [0, limit)
    int poisson(double mean);
    uint64_t bits() { return engine_(); }

private:
    std::mt19937_64 engine_;
    bool spare_ready_ = false;
    double spare_ = 0.0;
};

class Generator {
public:
    explicit Generator(const GeneratorConfig& config);
    Event next();
    const GeneratorConfig& config() const { return config_; }

private:
    Helix random_direction();
    GeneratedTrack real_track(const TrueVertex& vertex, int vertex_index);
    GeneratedTrack fake_track();
    void place(Event& event, std::vector<GeneratedTrack>& tracks);

    GeneratorConfig config_;
    Random random_;
    uint16_t number_;
};

TrackWord quantize(const Helix& helix, int rbin, uint8_t quality);

}  // namespace vtx
