// Event generator with pile-up, per-bin track resolution and fakes.
#include "event.hpp"

#include <algorithm>
#include <cmath>

namespace vtx {

namespace {

constexpr double pi = 3.141592653589793;

const std::array<double, 9> eta_edges = {0.0, 0.3, 0.6, 0.9, 1.2, 1.5, 1.8, 2.1, 2.4};
const std::array<double, 9> pt_edges = {2.0, 2.5, 3.0, 4.0, 5.0, 7.0, 10.0, 20.0, 100.0};

double wrap_angle(double phi)
{
    phi = std::fmod(phi + pi, 2.0 * pi);
    if (phi < 0)
        phi += 2.0 * pi;
    return phi - pi;
}

ResolutionBin make_bin(int eta_bin, int pt_bin)
{
    ResolutionBin bin;
    bin.eta_low = eta_edges[eta_bin];
    bin.eta_high = eta_edges[eta_bin + 1];
    bin.pt_low = pt_edges[pt_bin];
    bin.pt_high = pt_edges[pt_bin + 1];

    double eta = 0.5 * (bin.eta_low + bin.eta_high);
    double pt = std::sqrt(bin.pt_low * bin.pt_high);

    // Widths
    double sigma_qinvpt = std::hypot(0.002, 0.006 / pt) * (1.0 + 0.4 * eta);
    double sigma_phi = std::hypot(0.0003, 0.0015 / pt) * (1.0 + 0.3 * eta);
    double sigma_cot = std::hypot(0.0015, 0.008 / pt) * (1.0 + 0.8 * eta);
    double sigma_d0 = 15.0 + 45.0 * (2.0 / pt) * (0.5 + 0.5 * eta / 2.4);
    double sigma_z0 = 300.0 + 1200.0 * std::sqrt(2.0 / pt) * (0.2 + 0.8 * eta / 2.4);
    std::array<double, 5> sigma = {sigma_qinvpt, sigma_phi, sigma_cot, sigma_d0, sigma_z0};

    // Correlations
    Mat5 rho;
    for (int i = 0; i < 5; ++i)
        rho(i, i) = 1.0;
    rho(0, 1) = rho(1, 0) = 0.6;
    rho(1, 3) = rho(3, 1) = -0.85;
    rho(0, 3) = rho(3, 0) = -0.5;
    rho(2, 4) = rho(4, 2) = -0.85;
    rho(3, 4) = rho(4, 3) = 0.1;

    for (int i = 0; i < 5; ++i)
        for (int j = 0; j < 5; ++j)
            bin.covariance(i, j) = rho(i, j) * sigma[i] * sigma[j];
    cholesky(bin.covariance);

    // Impact-parameter block and smoother gain
    for (int i = 0; i < 2; ++i)
        for (int j = 0; j < 2; ++j)
            bin.measurement_covariance(i, j) = bin.covariance(3 + i, 3 + j);
    Matrix<3, 2> cross;
    for (int i = 0; i < 3; ++i)
        for (int j = 0; j < 2; ++j)
            cross(i, j) = bin.covariance(i, 3 + j);
    bin.gain = cross * inverse(bin.measurement_covariance);
    return bin;
}

ResolutionTable make_table()
{
    ResolutionTable table;
    for (int eta_bin = 0; eta_bin < 8; ++eta_bin)
        for (int pt_bin = 0; pt_bin < 8; ++pt_bin)
            table[8 * eta_bin + pt_bin] = make_bin(eta_bin, pt_bin);
    return table;
}

int find_bin(const std::array<double, 9>& edges, double value)
{
    for (int i = 0; i < 8; ++i)
        if (value < edges[i + 1])
            return i;
    return 7;
}

}  // namespace

const ResolutionTable& resolution_table()
{
    static const ResolutionTable table = make_table();
    return table;
}

int resolution_bin_of(double abs_eta, double pt) { return 8 * find_bin(eta_edges, abs_eta) + find_bin(pt_edges, pt); }

// RANDOM NUMBERS
double Random::uniform() { return double(engine_() >> 11) * (1.0 / 9007199254740992.0); }

double Random::uniform(double low, double high) { return low + (high - low) * uniform(); }

// Box-Muller with both outputs used, so the sequence depends only on the engine.
double Random::gaussian()
{
    if (spare_ready_) {
        spare_ready_ = false;
        return spare_;
    }
    double u1 = 1.0 - uniform();
    double u2 = uniform();
    double radius = std::sqrt(-2.0 * std::log(u1));
    spare_ = radius * std::sin(2.0 * pi * u2);
    spare_ready_ = true;
    return radius * std::cos(2.0 * pi * u2);
}

int Random::below(int limit) { return int(uniform() * limit); }

int Random::poisson(double mean)
{
    double u = uniform();
    double probability = std::exp(-mean);
    double cumulative = probability;
    int n = 0;
    while (u > cumulative && n < 10000) {
        ++n;
        probability *= mean / n;
        cumulative += probability;
    }
    return n;
}

// TRACKS
TrackWord quantize(const Helix& helix, int rbin, uint8_t quality)
{
    TrackWord word;
    word.qinvpt = saturate_signed16(helix.qinvpt / qinvpt_lsb);
    long turn = std::lround(wrap_angle(helix.phi) / phi0_lsb);
    word.phi0 = uint16_t(turn & 0xffff);
    word.cot = saturate_signed16(helix.cot / cot_lsb);
    word.d0 = saturate_signed16(helix.d0 / d0_lsb_um);
    word.z0 = saturate_signed16(helix.z0 / z0_lsb_um);
    word.rbin = uint8_t(rbin & 0x3f);
    word.quality = quality;
    return word;
}

Generator::Generator(const GeneratorConfig& config)
    : config_(config), random_(config.seed), number_(config.first_event)
{
}

// Direction and curvature, with d0 and z0 left at zero.
Helix Generator::random_direction()
{
    Helix helix;
    double low = std::pow(config_.pt_min, -2.0);
    double high = std::pow(config_.pt_max, -2.0);
    double pt = 1.0 / std::sqrt(low - random_.uniform() * (low - high));
    double charge = random_.uniform() < 0.5 ? -1.0 : 1.0;
    helix.qinvpt = charge / pt;
    helix.phi = random_.uniform(-pi, pi);
    helix.cot = std::sinh(random_.uniform(-config_.eta_max, config_.eta_max));
    return helix;
}

GeneratedTrack Generator::real_track(const TrueVertex& vertex, int vertex_index)
{
    GeneratedTrack track;
    track.vertex = vertex_index;
    Helix& truth = track.truth;
    truth = random_direction();
    double cos_phi = std::cos(truth.phi);
    double sin_phi = std::sin(truth.phi);
    truth.d0 = vertex.x * sin_phi - vertex.y * cos_phi;
    truth.z0 = vertex.z - truth.cot * (vertex.x * cos_phi + vertex.y * sin_phi);

    double abs_eta = std::fabs(std::asinh(truth.cot));
    int rbin = resolution_bin_of(abs_eta, 1.0 / std::fabs(truth.qinvpt));
    Mat5 lower = cholesky(resolution_table()[rbin].covariance);

    Vector<5> normal;
    for (int i = 0; i < 5; ++i)
        normal(i, 0) = random_.gaussian();
    Vector<5> error = lower * normal;

    track.smeared = truth;
    track.smeared.qinvpt += error(0, 0);
    track.smeared.phi = wrap_angle(truth.phi + error(1, 0));
    track.smeared.cot += error(2, 0);
    track.smeared.d0 += error(3, 0);
    track.smeared.z0 += error(4, 0);
    track.word = quantize(track.smeared, rbin, uint8_t(random_.bits()));
    return track;
}

GeneratedTrack Generator::fake_track()
{
    GeneratedTrack track;
    track.fake = true;
    Helix helix = random_direction();
    helix.d0 = random_.uniform(-config_.fake_d0_range, config_.fake_d0_range);
    helix.z0 = random_.uniform(-config_.fake_z0_range, config_.fake_z0_range);
    double abs_eta = std::fabs(std::asinh(helix.cot));
    int rbin = resolution_bin_of(abs_eta, 1.0 / std::fabs(helix.qinvpt));
    track.smeared = helix;
    track.word = quantize(helix, rbin, uint8_t(random_.bits()));
    return track;
}

// Shuffled tracks fill lane 0 to 15 in turn, so lane counts differ by at most one.
void Generator::place(Event& event, std::vector<GeneratedTrack>& tracks)
{
    for (int i = int(tracks.size()) - 1; i > 0; --i)
        std::swap(tracks[i], tracks[random_.below(i + 1)]);

    for (size_t i = 0; i < tracks.size(); ++i) {
        int lane = int(i % lanes);
        int position = int(i / lanes);
        tracks[i].index = tracks_per_lane * lane + position;
        event.lane_count[lane] = std::max(event.lane_count[lane], position + 1);
    }
    std::sort(tracks.begin(), tracks.end(),
              [](const GeneratedTrack& a, const GeneratedTrack& b) { return a.index < b.index; });
    event.tracks = std::move(tracks);
}

Event Generator::next()
{
    Event event;
    event.number = number_++;
    std::vector<GeneratedTrack> tracks;
    const BeamSpot& spot = config_.beam_spot;

    auto draw_vertex = [&](double z) {
        TrueVertex vertex;
        vertex.x = spot.x + spot.sigma_x * random_.gaussian();
        vertex.y = spot.y + spot.sigma_y * random_.gaussian();
        vertex.z = z;
        return vertex;
    };

    // Four pairs of vertices 6 mm apart, so that with a wide second window every track
    // is offered to both vertices of its pair.
    if (config_.load == Load::double_assign) {
        const double centres[4] = {-60000.0, -20000.0, 20000.0, 60000.0};
        for (double centre : centres) {
            double z = centre + 2000.0 * random_.gaussian();
            event.vertices.push_back(draw_vertex(z - 3000.0));
            event.vertices.push_back(draw_vertex(z + 3000.0));
        }
        for (int v = 0; v < 8; ++v)
            for (int k = 0; k < 18; ++k) {
                tracks.push_back(real_track(event.vertices[v], v));
                event.vertices[v].tracks++;
            }
        place(event, tracks);
        return event;
    }

    int count = max_tracks;
    if (config_.load == Load::poisson)
        count = std::min(max_tracks, random_.poisson(config_.poisson_mean));

    int vertex_count = std::max(1, config_.vertices);
    for (int v = 0; v < vertex_count; ++v)
        event.vertices.push_back(draw_vertex(spot.z + spot.sigma_z * random_.gaussian()));

    double total_weight = config_.primary_weight + (vertex_count - 1);
    for (int i = 0; i < count; ++i) {
        if (random_.uniform() < config_.fake_fraction) {
            tracks.push_back(fake_track());
            continue;
        }
        double pick = random_.uniform() * total_weight;
        int v = 0;
        if (pick >= config_.primary_weight)
            v = std::min(vertex_count - 1, 1 + int(pick - config_.primary_weight));
        tracks.push_back(real_track(event.vertices[v], v));
        event.vertices[v].tracks++;
    }
    place(event, tracks);
    return event;
}

}  // namespace vtx
