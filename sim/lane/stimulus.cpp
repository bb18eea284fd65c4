// Vertex fits drawn from the model's generated events.
#include "stimulus.hpp"

#include <map>
#include <stdexcept>

using namespace vtx;

// PACKING
Bits state_bits(const fixed::LaneState& state)
{
    fixed::StateBits packed = fixed::pack_state(state);
    Bits value(fixed::state_bits);
    for (std::size_t i = 0; i < packed.size(); ++i)
        value.words[i] = packed[i];
    return value;
}

Bits update_bits(const fixed::UpdatePayload& payload)
{
    fixed::UpdateBits packed = fixed::pack_update(payload);
    Bits value(fixed::update_bits);
    for (std::size_t i = 0; i < packed.size(); ++i)
        value.words[i] = packed[i];
    return value;
}

fixed::LaneState state_of(const Bits& bits)
{
    fixed::StateBits packed{};
    for (std::size_t i = 0; i < packed.size(); ++i)
        packed[i] = bits.words[i];
    return fixed::unpack_state(packed);
}

fixed::UpdatePayload payload_of(const Bits& bits)
{
    fixed::UpdateBits packed{};
    for (std::size_t i = 0; i < packed.size(); ++i)
        packed[i] = bits.words[i];
    return fixed::unpack_update(packed);
}

// SOURCE
static GeneratorConfig generator_config(uint64_t seed, uint16_t first_event, bool double_assign)
{
    GeneratorConfig config;
    config.seed = seed;
    config.load = double_assign ? Load::double_assign : Load::full;
    config.first_event = first_event;
    return config;
}

FitSource::FitSource(uint64_t seed, const std::vector<double>& cuts, uint16_t first_event, bool double_assign)
    : generator_(generator_config(seed, first_event, double_assign)),
      table_(fixed::quantize_resolution(resolution_table())),
      open_(fixed::open_state(fixed::beam_spot_registers(generator_.config().beam_spot))),
      seeding_(double_assign ? double_assign_seed_config() : SeedConfig{})
{
    for (double cut : cuts)
        cuts_.push_back(fixed::quantize_cut(cut));
    if (cuts_.empty())
        throw std::runtime_error("no chi-square cut given");
}

void FitSource::evaluate(PlannedFit& fit)
{
    fixed::LaneState state = state_of(fit.open_state);
    for (PlannedUpdate& step : fit.updates) {
        fixed::UpdateResult result = fixed::update(state, payload_of(step.payload));
        step.accepted = result.accepted;
        step.chi2 = result.chi2_inc;
        step.state_after = state_bits(state);
    }
}

void FitSource::refill()
{
    Event event = generator_.next();
    std::vector<InputTrack> inputs = inputs_of(event);
    Assignment assignment = assign(inputs, seeding_);
    uint16_t cut = cuts_[events_++ % long(cuts_.size())];

    std::map<int, TrackWord> words;
    for (const InputTrack& input : inputs)
        words[input.index] = input.word;

    for (int v = 0; v < int(assignment.vertices.size()); ++v) {
        PlannedFit fit;
        fit.evt = event.number;
        fit.slot = event.number % 6;
        fit.vtx = v;
        fit.open_state = state_bits(open_);
        for (int track : assignment.vertices[v].tracks) {
            auto found = words.find(track);
            if (found == words.end())
                throw std::runtime_error("assignment names a track that is not in the event");
            PlannedUpdate step;
            step.trk = track;
            step.payload = update_bits(fixed::linearize(found->second, table_, cut));
            fit.updates.push_back(step);
        }
        evaluate(fit);
        pending_.push_back(fit);
    }
}

PlannedFit FitSource::next()
{
    while (pending_.empty())
        refill();
    PlannedFit fit = pending_.front();
    pending_.erase(pending_.begin());
    return fit;
}

PlannedFit FitSource::next_with_tracks(int tracks, int search_limit)
{
    for (int attempt = 0; attempt < search_limit; ++attempt) {
        while (pending_.empty())
            refill();
        PlannedFit fit = pending_.front();
        pending_.erase(pending_.begin());
        if (fit.offered() < tracks)
            continue;
        fit.updates.resize(tracks);
        return fit;
    }
    throw std::runtime_error("no generated vertex has enough tracks");
}
