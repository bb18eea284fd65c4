// Gain-form Kalman vertex update and smoother in double precision.
#include "fit.hpp"

#include <cmath>

namespace vtx {

VertexState beam_spot_state(const BeamSpot& spot)
{
    VertexState state;
    state.x(0, 0) = spot.x;
    state.x(1, 0) = spot.y;
    state.x(2, 0) = spot.z;
    state.C(0, 0) = spot.sigma_x * spot.sigma_x;
    state.C(1, 1) = spot.sigma_y * spot.sigma_y;
    state.C(2, 2) = spot.sigma_z * spot.sigma_z;
    return state;
}

Matrix<2, 3> measurement_matrix(double phi, double cot)
{
    double s = std::sin(phi), c = std::cos(phi);
    Matrix<2, 3> h;
    h(0, 0) = s;
    h(0, 1) = -c;
    h(0, 2) = 0.0;
    h(1, 0) = -cot * c;
    h(1, 1) = -cot * s;
    h(1, 2) = 1.0;
    return h;
}

UpdateOutcome kalman_update(VertexState& state, const TrackMeasurement& track, const Mat2& V,
                            double cut, UpdateTrace* trace)
{
    Matrix<2, 3> H = measurement_matrix(track.phi, track.cot);
    Vec2 m;
    m(0, 0) = track.d0;
    m(1, 0) = track.z0;

    // Residual and its covariance
    Vec2 r = m - H * state.x;
    Matrix<3, 2> P = state.C * transpose(H);
    Mat2 R = V + H * P;
    double det = determinant(R);
    Mat2 adj = adjugate(R);

    // Gain with the reciprocal applied last
    Matrix<3, 2> gain_scaled = P * adj;
    Mat3 correction_scaled = gain_scaled * transpose(P);
    Vec3 step_scaled = gain_scaled * r;
    double chi2_scaled = (transpose(r) * adj * r)(0, 0);
    double inv_det = 1.0 / det;
    double chi2 = chi2_scaled * inv_det;
    bool accepted = chi2_scaled <= cut * det;

    Vec3 x_new = state.x + inv_det * step_scaled;
    Mat3 C_new = state.C - inv_det * correction_scaled;

    if (trace) {
        trace->accepted_before = state.accepted;
        trace->m = m;
        trace->H = H;
        trace->x = state.x;
        trace->C = state.C;
        trace->r = r;
        trace->P = P;
        trace->R = R;
        trace->det = det;
        trace->adj = adj;
        trace->gain_scaled = gain_scaled;
        trace->correction_scaled = correction_scaled;
        trace->step_scaled = step_scaled;
        trace->inv_det = inv_det;
        trace->chi2 = chi2;
        trace->chi2_scaled = chi2_scaled;
        trace->cut_det = cut * det;
        trace->accepted = accepted;
        trace->x_new = x_new;
        trace->C_new = C_new;
    }

    if (accepted) {
        state.x = x_new;
        state.C = C_new;
        state.chi2 += chi2;
        state.accepted++;
    }
    return {accepted, chi2};
}

int reporting_vertex(int track, const Assignment& assignment,
                     const std::vector<std::vector<bool>>& accepted_by_vertex)
{
    int nearest = assignment.nearest[track];
    int second = assignment.second[track];
    if (nearest >= 0 && accepted_by_vertex[nearest][track])
        return nearest;
    if (second >= 0 && accepted_by_vertex[second][track])
        return second;
    return -1;
}

SmoothedTrack smooth(const TrackWord& word, int track, int vertex, const Vec3& x)
{
    TrackMeasurement measured = measurement_of(word);
    const ResolutionBin& bin = resolution_table()[word.rbin];
    Matrix<2, 3> H = measurement_matrix(measured.phi, measured.cot);
    Vec2 m;
    m(0, 0) = measured.d0;
    m(1, 0) = measured.z0;

    SmoothedTrack out;
    out.track = track;
    out.vertex = vertex;
    out.residual = H * x - m;
    out.correction = bin.gain * out.residual;
    out.qinvpt = measured.qinvpt + out.correction(0, 0);
    out.phi = std::remainder(measured.phi + out.correction(1, 0), 2.0 * 3.141592653589793);
    out.cot = measured.cot + out.correction(2, 0);
    return out;
}

EventFit fit_event(const std::vector<InputTrack>& tracks, const Assignment& assignment,
                   const FitConfig& config, const UpdateObserver& observer)
{
    std::vector<const TrackWord*> by_index(max_tracks, nullptr);
    for (const InputTrack& track : tracks)
        by_index[track.index] = &track.word;

    EventFit fit;
    std::vector<std::vector<bool>> accepted(assignment.vertices.size(), std::vector<bool>(max_tracks, false));

    // FIT
    for (size_t v = 0; v < assignment.vertices.size(); ++v) {
        VertexFit vertex;
        vertex.candidates = assignment.vertices[v];
        vertex.state = beam_spot_state(config.beam_spot);
        int update = 0;
        for (int index : vertex.candidates.tracks) {
            const TrackWord& word = *by_index[index];
            const Mat2& V = resolution_table()[word.rbin].measurement_covariance;
            UpdateTrace trace;
            trace.update = update++;
            UpdateOutcome outcome = kalman_update(vertex.state, measurement_of(word), V, config.chi2_cut,
                                                  observer ? &trace : nullptr);
            if (observer)
                observer(trace);
            vertex.updates.push_back({index, outcome.accepted, outcome.chi2});
            if (outcome.accepted)
                accepted[v][index] = true;
        }
        fit.vertices.push_back(vertex);
    }

    // SMOOTHER
    for (int index = 0; index < max_tracks; ++index) {
        if (!by_index[index])
            continue;
        int vertex = reporting_vertex(index, assignment, accepted);
        if (vertex < 0)
            continue;
        fit.momenta.push_back(smooth(*by_index[index], index, vertex, fit.vertices[vertex].state.x));
    }
    return fit;
}

}  // namespace vtx
