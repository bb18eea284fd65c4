#pragma once

#include <array>
#include <cmath>
#include <cstdint>
#include <map>
#include <random>
#include <string>
#include <vector>

// DEVICE AND LINK CONSTANTS
constexpr int LANES = 16;
constexpr int GROUP_LANES = 8;
constexpr int GROUPS = 2;
constexpr int SLOTS = 6;
constexpr int RX_LATENCY = 14;
constexpr int LATE_SPAN = 8;
constexpr double CORE_PS = 1e6 / 96.0;
constexpr double SYMBOL_PS = 1e6 / 56.0;
constexpr double GROUP_HALF_PS = 1e6 / 140.0 / 2.0;
constexpr double PERIOD_PS = 3.2e6;
constexpr double US = 1e6;
constexpr int64_t TIME_OFFSET = 64000;  // time_now wraps early in every run

enum Kind { KIND_TRACK = 0, KIND_START = 1, KIND_END = 2 };

struct Track {
  std::array<uint32_t, 4> w{};  // w[0] holds bits 31:0
  bool operator==(const Track &other) const { return w == other.w; }
};

// STIMULUS PLAN
struct LanePlan {
  bool header_ok = true;
  int tracks = 0;
  bool overflow = false;
  bool clipped = false;
  int cut_after = -1;     // frame stops after this many tracks, with no end word
  uint32_t crc_drop = 0;  // positions that the receiver drops
  uint32_t lost = 0;      // positions delivered with an uncorrectable beat
  double skew_symbols = 0;
  bool swap = false;      // positions 1 and 2 written in the wrong order
};

struct FramePlan {
  uint16_t evt = 0;
  int group = 0;
  double k27_ps = 0;      // start of frame of the earliest lane at the pins
  std::array<LanePlan, GROUP_LANES> lanes{};
};

struct Stop {
  int group;
  double from_ps, to_ps;
  bool relock;  // the return is held to the specification's relock limit
};

struct Scenario {
  std::string name;
  std::vector<FramePlan> frames;
  std::vector<Stop> stops;
  int train_cycles = 3168;           // receiver eye training after train_start, 33 us
  int window = 48, frame_time = 288, fresh = 614, lapse = 922;
  int hold_min = 300, hold_max = 900;  // scheduler: close to slot_free, core clocks
  int64_t hold_from = -1, hold_until = -1;
  double end_ps = 0;
  bool sweep = false;
  double bubbles = 0;  // share of pops after which the next word takes a clock longer
};

// RECORDED RUN
struct Word {
  int lane = 0, kind = 0, pos = 0, flags = 0;
  uint16_t evt = 0;
  Track track;
  bool lost = false;
  double pin_ps = 0;
  int64_t commit = 0, head = -1, pop = -1;
  int frame = -1;
};

struct TrackOut {
  int64_t cycle;
  int group, slot, index, flags;
  Track word;
};

struct OpenOut {
  int64_t cycle;
  int slot;
  uint16_t evt;
};

struct CloseOut {
  int64_t cycle;
  int slot;
  uint16_t evt;
  int status;
  uint16_t stamp;
};

struct RejoinOut {
  int64_t cycle;
  int group;
  bool any;
  uint16_t evt;
  uint16_t newest;
  bool fresh;
};

struct Record {
  std::vector<Word> words;
  std::vector<TrackOut> tracks;
  std::vector<OpenOut> opens;
  std::vector<CloseOut> closes;
  std::vector<RejoinOut> rejoins;
  std::vector<std::pair<int64_t, int>> stats;            // cycle, pulse bits
  std::vector<std::pair<int64_t, int64_t>> down[GROUPS];  // group_down intervals, end -1 while down
  std::vector<int64_t> train_start[GROUPS];
  std::vector<std::pair<int64_t, int>> release;          // slot_free rise after a close
  int most_pops = 0;  // words taken from one group in one clock
  int64_t t0_cycle = 0;
  int64_t end_cycle = 0;
};

// CHECK LOG
struct Checks {
  std::map<std::string, int> failures;
  long passed = 0;
  void ok() { passed++; }
  void fail(const std::string &check, const std::string &detail);
  bool any_failed() const { return !failures.empty(); }
};

// STAT PULSE BITS
enum StatBit {
  STAT_BAD_SLOT = 0, STAT_LOST_WORD, STAT_SEQUENCE_BREAK, STAT_SLOT_OVERFLOW, STAT_REJOIN_DROP,
  STAT_LATE_FRAME, STAT_BAD_POSITION, STAT_BAD_KIND, STAT_STRAY_WORD
};

// CLOSE STATUS BITS
enum StatusBit {
  ST_SEQUENCE_BREAK = 0, ST_TRACK_DROPPED, ST_COUNT_CLIPPED, ST_FINDER_OVERFLOW,
  ST_INCOMPLETE_1, ST_INCOMPLETE_0, ST_MISSING_1, ST_MISSING_0
};

inline int64_t cycle_of(double ps) { return (int64_t)std::ceil(ps / CORE_PS - 1e-9); }
inline uint16_t time_at(int64_t cycle) { return (uint16_t)((cycle + TIME_OFFSET) & 0xffff); }
inline bool evt_before(uint16_t a, uint16_t b) { return (uint16_t)(a - b) >= 0x8000; }

Track track_word(uint16_t evt, int group, int lane, int pos, uint32_t salt);
Scenario build_scenario(const std::string &name, double t0_ps, std::mt19937 &rng, const std::string &plant);
void run_reference(const Scenario &scenario, const Record &record, const std::string &plant, Checks &checks);
