// Double-precision vertex fit and momentum smoother.
#pragma once

#include <functional>
#include <vector>

#include "event.hpp"
#include "linalg.hpp"
#include "seeding.hpp"

namespace vtx {

// 99 % point of the chi-square distribution for 2 degrees of freedom.
constexpr double default_chi2_cut = 9.21;

struct FitConfig {
    BeamSpot beam_spot;
    double chi2_cut = default_chi2_cut;
};

struct VertexState {
    Vec3 x;  // um
    Mat3 C;  // um^2
    double chi2 = 0.0;
    int accepted = 0;
};

VertexState beam_spot_state(const BeamSpot& spot);

// Rows (sin phi, -cos phi, 0) and (-cot cos phi, -cot sin phi, 1).
Matrix<2, 3> measurement_matrix(double phi, double cot);

// Every quantity of one update, in the order the lane forms them.
struct UpdateTrace {
    int update = 0;          // position in the vertex's offer order
    int accepted_before = 0; // 0 while the state is still the beam spot
    Vec2 m;
    Matrix<2, 3> H;
    Vec3 x;
    Mat3 C;
    Vec2 r;
    Matrix<3, 2> P;
    Mat2 R;
    double det = 0;
    Mat2 adj;
    Matrix<3, 2> gain_scaled;   // P adj(R)
    Mat3 correction_scaled;     // P adj(R) P^T
    Vec3 step_scaled;           // P adj(R) r
    double inv_det = 0;
    double chi2 = 0;
    double chi2_scaled = 0;     // r^T adj(R) r
    double cut_det = 0;
    bool accepted = false;
    Vec3 x_new;
    Mat3 C_new;
};

struct UpdateOutcome {
    bool accepted = false;
    double chi2 = 0.0;
};

UpdateOutcome kalman_update(VertexState& state, const TrackMeasurement& track, const Mat2& V,
                            double cut, UpdateTrace* trace = nullptr);

struct TrackUpdate {
    int track = 0;
    bool accepted = false;
    double chi2 = 0.0;
};

struct VertexFit {
    VertexCandidates candidates;
    VertexState state;
    std::vector<TrackUpdate> updates;
};

struct SmoothedTrack {
    int track = 0;
    int vertex = 0;
    double qinvpt = 0, phi = 0, cot = 0;
    Vec2 residual;    // H x - m
    Vec3 correction;  // G (H x - m)
};

struct EventFit {
    std::vector<VertexFit> vertices;
    std::vector<SmoothedTrack> momenta;  // ordered by track index
};

// Vertex that reports a track: its nearest seed if that fit accepted it, else the
// second-nearest if that one did, else -1.
int reporting_vertex(int track, const Assignment& assignment,
                     const std::vector<std::vector<bool>>& accepted_by_vertex);

using UpdateObserver = std::function<void(const UpdateTrace&)>;

EventFit fit_event(const std::vector<InputTrack>& tracks, const Assignment& assignment,
                   const FitConfig& config, const UpdateObserver& observer = nullptr);

SmoothedTrack smooth(const TrackWord& word, int track, int vertex, const Vec3& x);

}  // namespace vtx
