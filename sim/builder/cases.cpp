#include "tb.hpp"

namespace {

uint32_t mix(uint32_t x) {
  x ^= x >> 16;
  x *= 0x7feb352du;
  x ^= x >> 15;
  x *= 0x846ca68bu;
  x ^= x >> 16;
  return x;
}

struct Builder {
  Scenario scenario;
  double t0;
  std::mt19937 &rng;

  int uniform(int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng); }

  // One group frame with the given track counts, or random counts when tracks is negative.
  FramePlan &frame(uint16_t evt, int group, double k27, int tracks) {
    FramePlan plan;
    plan.evt = evt;
    plan.group = group;
    plan.k27_ps = k27;
    for (int j = 0; j < GROUP_LANES; j++) {
      plan.lanes[j].tracks = tracks >= 0 ? tracks : uniform(0, 9);
      plan.lanes[j].skew_symbols = j == 0 ? 0.0 : std::uniform_real_distribution<double>(0.0, 2.0)(rng);
    }
    scenario.frames.push_back(plan);
    return scenario.frames.back();
  }

  double at(int k) const { return t0 + k * PERIOD_PS; }

  void pair(uint16_t evt, int k, double skew_ps, int tracks0, int tracks1) {
    frame(evt, 0, at(k) + (skew_ps < 0 ? -skew_ps : 0), tracks0);
    frame(evt, 1, at(k) + (skew_ps > 0 ? skew_ps : 0), tracks1);
  }

  FramePlan &find(int k, int group) {
    for (FramePlan &plan : scenario.frames)
      if (std::abs(plan.k27_ps - at(k)) < PERIOD_PS / 2 && plan.group == group) return plan;
    static FramePlan none;
    return none;
  }
};

void normal(Builder &b, const std::string &plant) {
  b.scenario.bubbles = 0.1;
  for (int k = 0; k < 40; k++) {
    int tracks = k % 5 == 0 ? 9 : -1;
    b.pair((uint16_t)(65500 + k), k, (k < 20 ? 0.3 : -0.3) * US, tracks, tracks);
  }
  b.find(7, 0).lanes[3].overflow = true;
  LanePlan &clipped = b.find(11, 1).lanes[4];
  clipped.tracks = 9;
  clipped.clipped = true;
  LanePlan &dropped = b.find(15, 0).lanes[5];
  dropped.tracks = 6;
  dropped.crc_drop = 1u << 2;
  LanePlan &lost = b.find(23, 1).lanes[1];
  lost.tracks = 4;
  lost.lost = 1u << 0;
  b.find(30, 1).lanes[7].overflow = true;
  if (plant == "silence")
    for (FramePlan &frame : b.scenario.frames)
      for (LanePlan &lane : frame.lanes) lane.header_ok = false;
  if (plant == "order") {
    b.find(9, 0).lanes[2].tracks = 5;
    b.find(9, 0).lanes[2].swap = true;
  }
}

void mixed(Builder &b) {
  b.scenario.bubbles = 0.1;
  for (int k = 0; k < 150; k++) {
    double skew_us = std::uniform_real_distribution<double>(-0.4, 0.4)(b.rng);
    b.pair((uint16_t)(65450 + k), k, skew_us * US, -1, -1);
    for (int g = 0; g < GROUPS; g++)
      for (LanePlan &lane : b.find(k, g).lanes) {
        int draw = b.uniform(0, 199);
        if (draw == 0) lane.header_ok = false;
        else if (draw == 1) lane.cut_after = b.uniform(0, lane.tracks);
        else if (draw == 2 && lane.tracks > 0) lane.lost = 1u << b.uniform(0, lane.tracks - 1);
        else if (draw == 3 && lane.tracks > 0) lane.crc_drop = 1u << b.uniform(0, lane.tracks - 1);
        else if (draw == 4) lane.overflow = true;
        else if (draw == 5) {
          lane.tracks = 9;
          lane.clipped = true;
        }
      }
  }
}

void unbalanced(Builder &b) {
  for (int k = 0; k < 16; k++) b.pair((uint16_t)(700 + k), k, (k < 8 ? 0.3 : -0.3) * US, 9, k % 2 ? 2 : 0);
}

void skew(Builder &b, const std::string &plant) {
  for (int k = 0; k < 30; k++) {
    double skew_us = k < 10 ? 0.4 : k < 20 ? 0.6 : -0.6;
    b.pair((uint16_t)(1200 + k), k, skew_us * US, -1, -1);

    // A late frame of more than seven tracks would still run when the next frame starts.
    if (k >= 10 && plant != "overlap")
      for (LanePlan &lane : b.find(k, k < 20 ? 1 : 0).lanes) lane.tracks = std::min(lane.tracks, 7);
  }

  // The start words of both groups reach their FIFO heads exactly 48 + delta clocks apart.
  b.scenario.sweep = true;
  for (int k = 30; k < 56; k++) {
    int delta = (k - 30) / 2 - 6;
    double start0 = (cycle_of(b.at(k)) + 0.5) * CORE_PS - 6 * SYMBOL_PS;
    FramePlan &first = b.frame((uint16_t)(1200 + k), 0, start0, -1);
    for (LanePlan &lane : first.lanes) lane.skew_symbols = 0;
    FramePlan &second = b.frame((uint16_t)(1200 + k), 1, start0 + (b.scenario.window + delta) * CORE_PS, -1);
    for (LanePlan &lane : second.lanes) {
      lane.skew_symbols = 0;
      lane.tracks = b.uniform(1, 9);
    }
  }
}

void cut(Builder &b, bool long_frames) {
  if (long_frames) b.scenario.frame_time = 400;
  for (int k = 0; k < 14; k++) b.pair((uint16_t)(2000 + k), k, 0.3 * US, -1, -1);
  LanePlan &early = b.find(3, 0).lanes[2];
  early.tracks = 7;
  early.cut_after = 4;
  LanePlan &late = b.find(6, 1).lanes[6];
  late.tracks = 9;
  late.cut_after = 8;
  b.find(9, 0).lanes[4].header_ok = false;
  LanePlan &bare = b.find(10, 1).lanes[0];
  bare.tracks = 5;
  bare.cut_after = 0;
}

void loss(Builder &b, bool slow) {
  if (slow) b.scenario.train_cycles = 5664;
  // The rejoin number is named as the newest number is 65,534 (65,535 with slow training), so it wraps.
  for (int k = 0; k < 45; k++) b.pair((uint16_t)((slow ? 65506 : 65513) + k), k, 0.3 * US, -1, -1);
  double stop = b.at(5) + 0.3 * US + 1.5 * US;
  b.scenario.stops.push_back({1, stop, stop + 10 * US, true});
}

// Track finders keep numbering through a crate restart of about 150 ms, so the numbers
// jump by 46,875. The stop is kept short, because the builder's timers saturate at 4,095.
void long_stop(Builder &b) {
  for (int k = 0; k < 56; k++) b.pair((uint16_t)(1000 + k + (k >= 5 ? 46875 : 0)), k, 0.3 * US, -1, -1);
  double stop = b.at(4) + 1.5 * US;
  b.scenario.stops.push_back({0, stop, stop + 20 * US, true});
  b.scenario.stops.push_back({1, stop, stop + 80 * US, true});
}

void silent(Builder &b) {
  for (int k = 0; k < 36; k++) {
    b.pair((uint16_t)(3000 + k + (k >= 6 ? 46875 : 0)), k, 0.3 * US, -1, -1);
    if (k >= 4 && k < 24)
      for (LanePlan &lane : b.find(k, 1).lanes) lane.header_ok = false;
  }
  double stop = b.at(4) + 1.5 * US;
  b.scenario.stops.push_back({0, stop, stop + 10 * US, true});
}

void lapse(Builder &b) {
  for (int k = 0; k < 34; k++) {
    b.pair((uint16_t)(5000 + k + (k >= 21 ? 40000 : 0)), k, 0.3 * US, -1, -1);
    if (k >= 19 && k < 26)
      for (LanePlan &lane : b.find(k, 1).lanes) lane.header_ok = false;
  }
  double stop = b.at(3) + 1.8 * US;
  b.scenario.stops.push_back({1, stop, stop + 10 * US, false});
}

void sequence(Builder &b) {
  std::vector<int> numbers;
  for (int n = 200; n <= 205; n++) numbers.push_back(n);
  for (int n = 310; n <= 314; n++) numbers.push_back(n);
  for (int n = 250; n <= 254; n++) numbers.push_back(n);
  numbers.push_back(248);
  numbers.push_back(255);
  numbers.push_back(256);
  numbers.push_back(256);
  for (int n = 257; n <= 276; n++) numbers.push_back(n);
  for (size_t k = 0; k < numbers.size(); k++) b.pair((uint16_t)numbers[k], (int)k, 0.3 * US, -1, -1);

  // The scheduler holds every slot that closes from event 23 on until the middle of event 36.
  b.scenario.hold_from = cycle_of(b.at(23));
  b.scenario.hold_until = cycle_of(b.at(36) + PERIOD_PS / 2);
}

}  // namespace

Track track_word(uint16_t evt, int group, int lane, int pos, uint32_t salt) {
  uint32_t seed = mix((uint32_t)evt << 16 ^ (uint32_t)group << 12 ^ (uint32_t)lane << 8 ^ (uint32_t)pos ^ salt * 0x9e37u);
  Track track;
  track.w[3] = mix(seed + 1);                        // qinvpt, phi0
  track.w[2] = mix(seed + 2);                        // cot, d0
  uint32_t rbin = mix(seed + 3) % 64;
  uint32_t quality = mix(seed + 4) & 0xff;
  track.w[1] = (mix(seed + 5) & 0xffff0000u) | rbin << 10 | quality << 2;  // z0, rbin, quality
  track.w[0] = 0;                                    // reserved
  return track;
}

Scenario build_scenario(const std::string &name, double t0_ps, std::mt19937 &rng, const std::string &plant) {
  Builder b{Scenario{}, t0_ps, rng};
  b.scenario.name = name;
  if (name == "normal") normal(b, plant);
  else if (name == "mixed") mixed(b);
  else if (name == "unbalanced") unbalanced(b);
  else if (name == "skew") skew(b, plant);
  else if (name == "cut") cut(b, false);
  else if (name == "cut-long") cut(b, true);
  else if (name == "loss") loss(b, false);
  else if (name == "loss-slow") loss(b, true);
  else if (name == "stop") long_stop(b);
  else if (name == "silent") silent(b);
  else if (name == "lapse") lapse(b);
  else if (name == "sequence") sequence(b);
  double last = t0_ps;
  for (const FramePlan &plan : b.scenario.frames) last = std::max(last, plan.k27_ps);
  b.scenario.end_ps = last + PERIOD_PS;
  return b.scenario;
}
