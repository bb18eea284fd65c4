#include <algorithm>
#include <cstdio>
#include <cstring>
#include <deque>
#include <memory>

#include "Vbuilder_tb_top.h"
#include "tb.hpp"
#include "verilated.h"

void Checks::fail(const std::string &check, const std::string &detail) {
  int &count = failures[check];
  if (count < 8) std::printf("FAIL %s: %s\n", check.c_str(), detail.c_str());
  count++;
}

namespace {

struct Options {
  std::string name = "normal";
  std::string plant;
  unsigned seed = 1;
  bool verbose = false;
};

Options parse(int argc, char **argv) {
  Options options;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    auto value = [&](const char *key) -> const char * {
      size_t length = std::strlen(key);
      return arg.compare(0, length, key) == 0 ? arg.c_str() + length : nullptr;
    };
    if (const char *v = value("--case=")) options.name = v;
    else if (const char *v = value("--plant=")) options.plant = v;
    else if (const char *v = value("--seed=")) options.seed = (unsigned)std::stoul(v);
    else if (arg == "--verbose") options.verbose = true;
    else if (arg.compare(0, 1, "+") == 0) continue;  // Verilator plusargs
    else {
      std::fprintf(stderr, "unknown option %s\n", arg.c_str());
      std::exit(2);
    }
  }
  return options;
}

class Bench {
 public:
  Bench(const Options &options) : options_(options), rng_(options.seed) {
    context_ = std::make_unique<VerilatedContext>();
    top_ = std::make_unique<Vbuilder_tb_top>(context_.get());
    for (int g = 0; g < GROUPS; g++) {
      group_half_[g] = GROUP_HALF_PS * (g == 0 ? 1.0 + 30e-6 : 1.0 - 40e-6);
      group_next_[g] = std::uniform_real_distribution<double>(0.0, group_half_[g])(rng_);
    }
  }

  int run();

 private:
  bool clock_running(int group, double ps) const {
    for (const Stop &stop : scenario_.stops)
      if (stop.group == group && ps >= stop.from_ps && ps < stop.to_ps) return false;
    return true;
  }

  void load_words();
  void step();
  void drive_inputs();
  void observe();
  void write_words();
  void apply_pops_and_flush();

  Options options_;
  std::mt19937 rng_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vbuilder_tb_top> top_;
  Scenario scenario_;
  Record record_;
  int64_t cycle_ = 0;
  bool scenario_loaded_ = false;

  // GROUP CLOCKS AND RECEIVERS
  double group_half_[GROUPS]{};
  double group_next_[GROUPS]{};
  int group_level_[GROUPS]{};
  int64_t trained_[LANES];
  int64_t locked_[LANES];  // comma lock comes early in training
  int64_t train_due_[GROUPS] = {-1, -1};
  int train_cycles_ = 500;
  bool flush_done_[GROUPS]{};

  // LANE FIFOS
  std::vector<Word> pending_[LANES];
  size_t pending_next_[LANES]{};
  std::deque<int> fifo_[LANES];
  int64_t last_pop_[LANES];
  int64_t hold_head_[LANES];
  bool pop_[LANES]{};

  // SCHEDULER
  int slot_free_ = (1 << SLOTS) - 1;
  int64_t fall_due_[SLOTS];
  int64_t rise_due_[SLOTS];

  // OUTPUT EDGES
  int last_down_ = 0, last_rejoin_ = 0, last_train_ = 0;
};

void Bench::load_words() {
  for (size_t f = 0; f < scenario_.frames.size(); f++) {
    const FramePlan &frame = scenario_.frames[f];
    for (int j = 0; j < GROUP_LANES; j++) {
      const LanePlan &plan = frame.lanes[j];
      if (!plan.header_ok) continue;
      int lane = frame.group * GROUP_LANES + j;
      double k27 = frame.k27_ps + plan.skew_symbols * SYMBOL_PS;
      std::vector<Word> words;
      auto add = [&](int kind, int pos, int flags, double pin) {
        Word word;
        word.lane = lane;
        word.kind = kind;
        word.evt = frame.evt;
        word.pos = pos;
        word.flags = flags;
        word.pin_ps = pin;
        word.frame = (int)f;
        if (kind == KIND_TRACK) word.track = track_word(frame.evt, frame.group, j, pos, (uint32_t)f);
        words.push_back(word);
      };

      add(KIND_START, 0, (plan.overflow ? 1 : 0) | (plan.clipped ? 2 : 0), k27 + 6 * SYMBOL_PS);
      int written = 0;
      bool cut = false;
      for (int p = 0; p < plan.tracks; p++) {
        if (plan.cut_after >= 0 && p >= plan.cut_after) {
          cut = true;
          break;
        }
        if (plan.crc_drop & (1u << p)) continue;
        add(KIND_TRACK, p, 0, k27 + (23 + 17 * p) * SYMBOL_PS);
        if (plan.lost & (1u << p)) {
          words.back().lost = true;
          words.back().track.w[1] ^= 3u << 20;  // two bits of one beat
        }
        written++;
      }
      if (plan.cut_after >= 0 && plan.cut_after >= plan.tracks) cut = true;
      if (plan.swap && words.size() > 3) std::swap(words[2].pin_ps, words[3].pin_ps);
      if (!cut) add(KIND_END, written, plan.crc_drop ? 4 : 0, k27 + (7 + 17 * plan.tracks) * SYMBOL_PS);

      for (Word &word : words) {
        word.commit = cycle_of(word.pin_ps) + RX_LATENCY;
        pending_[lane].push_back(word);
      }
    }
  }
  for (int l = 0; l < LANES; l++)
    std::stable_sort(pending_[l].begin(), pending_[l].end(),
                     [](const Word &a, const Word &b) { return a.pin_ps < b.pin_ps; });
}

// Receivers write a word once its last symbol has passed the parser, and only for frames
// whose start of frame came after the lane finished training.
void Bench::write_words() {
  for (int l = 0; l < LANES; l++) {
    int group = l / GROUP_LANES;
    while (pending_next_[l] < pending_[l].size() && pending_[l][pending_next_[l]].commit <= cycle_) {
      Word word = pending_[l][pending_next_[l]++];
      const FramePlan &frame = scenario_.frames[word.frame];
      double k27 = frame.k27_ps + frame.lanes[l % GROUP_LANES].skew_symbols * SYMBOL_PS;
      bool trained = trained_[l] >= 0 && trained_[l] <= cycle_of(k27);
      if (top_->group_reset >> group & 1) continue;
      if (!trained || !clock_running(group, word.pin_ps)) continue;
      bool stopped_inside = false;
      for (const Stop &stop : scenario_.stops)
        if (stop.group == group && stop.from_ps > k27 && stop.from_ps <= word.pin_ps) stopped_inside = true;
      if (stopped_inside) continue;
      record_.words.push_back(word);
      fifo_[l].push_back((int)record_.words.size() - 1);
    }
  }
}

void Bench::drive_inputs() {
  top_->time_now = time_at(cycle_);
  top_->cfg_window = scenario_.window;
  top_->cfg_frame_time = scenario_.frame_time;
  top_->cfg_fresh = scenario_.fresh;
  top_->cfg_rejoin_lapse = scenario_.lapse;

  uint32_t valid = 0, lost = 0;
  for (int l = 0; l < LANES; l++) {
    bool visible = !fifo_[l].empty() && cycle_ > last_pop_[l] && cycle_ >= hold_head_[l];
    for (int k = 0; k < 5; k++) top_->lane_word[5 * l + k] = 0;
    if (!visible) continue;
    Word &word = record_.words[fifo_[l].front()];
    if (word.head < 0) word.head = cycle_;
    valid |= 1u << l;
    if (word.lost) lost |= 1u << l;
    for (int k = 0; k < 4; k++) top_->lane_word[5 * l + k] = word.track.w[k];
    top_->lane_word[5 * l + 4] = (uint32_t)word.kind << 30 | (uint32_t)word.evt << 14 | (uint32_t)word.pos << 10 |
                                 (uint32_t)word.flags << 2;
  }
  top_->lane_valid = valid;
  top_->lane_double = lost;

  uint32_t trained = 0, locked = 0;
  for (int l = 0; l < LANES; l++) {
    if (trained_[l] >= 0 && trained_[l] <= cycle_) trained |= 1u << l;
    if (locked_[l] >= 0 && locked_[l] <= cycle_) locked |= 1u << l;
  }
  top_->lane_trained = trained;
  top_->lane_locked = locked;
  top_->flush_done = (flush_done_[0] ? 1 : 0) | (flush_done_[1] ? 2 : 0);
  top_->slot_free = slot_free_;
}

void Bench::observe() {
  int pops[GROUPS] = {0, 0};
  for (int l = 0; l < LANES; l++) {
    pop_[l] = (top_->lane_pop >> l & 1) && (top_->lane_valid >> l & 1);
    pops[l / GROUP_LANES] += pop_[l];
  }
  record_.most_pops = std::max({record_.most_pops, pops[0], pops[1]});

  for (int g = 0; g < GROUPS; g++) {
    if (!(top_->trk_valid >> g & 1)) continue;
    TrackOut out;
    out.cycle = cycle_;
    out.group = g;
    out.slot = top_->trk_slot >> (3 * g) & 7;
    out.index = top_->trk_index >> (8 * g) & 0xff;
    out.flags = top_->trk_flags >> (2 * g) & 3;
    for (int k = 0; k < 4; k++) out.word.w[k] = top_->trk_word[4 * g + k];
    record_.tracks.push_back(out);
  }

  if (top_->open_valid) {
    record_.opens.push_back({cycle_, top_->open_slot, (uint16_t)top_->open_evt});
    int slot = top_->open_slot;
    if (slot < SLOTS) fall_due_[slot] = cycle_ + 1 + (int64_t)(rng_() & 1);
    if (options_.verbose) std::printf("%8lld open  slot %d evt %u\n", (long long)cycle_, slot, top_->open_evt);
  }
  if (top_->close_valid) {
    CloseOut out{cycle_, top_->close_slot, (uint16_t)top_->close_evt, top_->close_status, (uint16_t)top_->close_stamp};
    record_.closes.push_back(out);
    int slot = out.slot;
    if (slot < SLOTS) {
      int64_t hold = std::uniform_int_distribution<int>(scenario_.hold_min, scenario_.hold_max)(rng_);
      int64_t rise = cycle_ + hold;
      if (scenario_.hold_from >= 0 && cycle_ >= scenario_.hold_from) rise = std::max(rise, scenario_.hold_until);
      rise_due_[slot] = rise;
    }
    if (options_.verbose)
      std::printf("%8lld close slot %d evt %u status %02x stamp %u\n", (long long)cycle_, slot, out.evt, out.status,
                  out.stamp);
  }
  if (top_->stats) record_.stats.push_back({cycle_, (int)top_->stats});

  for (int g = 0; g < GROUPS; g++) {
    int down = top_->group_down >> g & 1;
    if (down && !(last_down_ >> g & 1)) record_.down[g].push_back({cycle_, -1});
    if (!down && (last_down_ >> g & 1)) record_.down[g].back().second = cycle_;
    int rejoin = top_->rejoin_valid >> g & 1;
    if (rejoin && !(last_rejoin_ >> g & 1)) {
      RejoinOut out{cycle_, g, (top_->rejoin_any >> g & 1) != 0, (uint16_t)(top_->rejoin_evt >> (16 * g)),
                    (uint16_t)top_->newest_evt, top_->newest_fresh != 0};
      record_.rejoins.push_back(out);
      if (options_.verbose)
        std::printf("%8lld rejoin group %d any %d evt %u newest %u fresh %d\n", (long long)cycle_, g, out.any, out.evt,
                    out.newest, out.fresh);
    }
    int train = top_->train_start >> g & 1;
    if (train && !(last_train_ >> g & 1)) {
      record_.train_start[g].push_back(cycle_);
      train_due_[g] = cycle_ + train_cycles_;
      for (int j = 0; j < GROUP_LANES; j++) locked_[g * GROUP_LANES + j] = cycle_ + 50;
    }
  }
  last_down_ = top_->group_down;
  last_rejoin_ = top_->rejoin_valid;
  last_train_ = top_->train_start;
}

void Bench::apply_pops_and_flush() {
  for (int l = 0; l < LANES; l++) {
    if (!pop_[l]) continue;
    Word &word = record_.words[fifo_[l].front()];
    word.pop = cycle_;
    fifo_[l].pop_front();
    last_pop_[l] = cycle_;
    if (std::uniform_real_distribution<double>(0.0, 1.0)(rng_) < scenario_.bubbles) hold_head_[l] = cycle_ + 2;
  }

  for (int g = 0; g < GROUPS; g++) {
    bool reset = top_->group_reset >> g & 1;
    if (reset) {
      for (int j = 0; j < GROUP_LANES; j++) trained_[g * GROUP_LANES + j] = locked_[g * GROUP_LANES + j] = -1;
      train_due_[g] = -1;
    }
    if (train_due_[g] >= 0 && cycle_ >= train_due_[g]) {
      for (int j = 0; j < GROUP_LANES; j++) trained_[g * GROUP_LANES + j] = train_due_[g];
      train_due_[g] = -1;
    }
    bool flush = top_->fifo_flush >> g & 1;
    if (flush) {
      for (int j = 0; j < GROUP_LANES; j++) {
        fifo_[g * GROUP_LANES + j].clear();
      }
    }
    flush_done_[g] = flush;
  }

  for (int s = 0; s < SLOTS; s++) {
    if (fall_due_[s] >= 0 && cycle_ + 1 >= fall_due_[s]) {
      slot_free_ &= ~(1 << s);
      fall_due_[s] = -1;
    }
    if (rise_due_[s] >= 0 && cycle_ + 1 >= rise_due_[s]) {
      slot_free_ |= 1 << s;
      rise_due_[s] = -1;
      record_.release.push_back({cycle_ + 1, s});
    }
  }
}

void Bench::step() {
  double now = cycle_ * CORE_PS;
  for (int g = 0; g < GROUPS; g++) {
    while (group_next_[g] < now) {
      if (clock_running(g, group_next_[g])) {
        group_level_[g] ^= 1;
        top_->group_clk = group_level_[0] | group_level_[1] << 1;
        top_->eval();
      }
      group_next_[g] += group_half_[g];
    }
  }

  if (scenario_loaded_) write_words();
  drive_inputs();
  top_->clk = 0;
  top_->eval();
  observe();
  top_->clk = 1;
  top_->eval();
  apply_pops_and_flush();
  cycle_++;
}

int Bench::run() {
  for (int l = 0; l < LANES; l++) {
    trained_[l] = locked_[l] = -1;
    last_pop_[l] = -1;
    hold_head_[l] = -1;
  }
  for (int s = 0; s < SLOTS; s++) fall_due_[s] = rise_due_[s] = -1;

  // RESET AND FIRST LOCK
  top_->rst = 1;
  for (int i = 0; i < 16; i++) step();
  top_->rst = 0;
  int64_t limit = cycle_of(300 * US);
  while (cycle_ < limit && !((top_->group_up & 3) == 3 && record_.rejoins.size() >= 2)) step();
  Checks checks;
  if ((top_->group_up & 3) != 3) {
    checks.fail("startup", "both groups not up 300 us after reset");
    std::printf("FAIL %s\n", options_.name.c_str());
    return 1;
  }

  // TRAFFIC
  double t0 = (cycle_ + 200) * CORE_PS;
  record_.t0_cycle = cycle_ + 200;
  scenario_ = build_scenario(options_.name, t0, rng_, options_.plant);
  if (scenario_.frames.empty()) {
    std::printf("FAIL unknown case %s\n", options_.name.c_str());
    return 2;
  }
  train_cycles_ = scenario_.train_cycles;
  load_words();
  scenario_loaded_ = true;
  int64_t end = cycle_of(scenario_.end_ps + 20 * US);
  while (cycle_ < end) step();
  record_.end_cycle = cycle_;

  run_reference(scenario_, record_, options_.plant, checks);

  long failed = 0;
  for (auto &[check, count] : checks.failures) {
    std::printf("  %-20s %d failures\n", check.c_str(), count);
    failed += count;
  }
  std::printf("%s: %zu events opened, %zu tracks, %ld checks passed, %ld failed\n", options_.name.c_str(),
              record_.opens.size(), record_.tracks.size(), checks.passed, failed);
  if (checks.any_failed()) {
    std::printf("FAIL %s\n", options_.name.c_str());
    return 1;
  }
  std::printf("PASS %s\n", options_.name.c_str());
  return 0;
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  Options options = parse(argc, argv);
  Bench bench(options);
  return bench.run();
}
