#include <algorithm>
#include <climits>
#include <cstdarg>
#include <cstdio>
#include <set>

#include "tb.hpp"

namespace {

// Decisions closer than this to a boundary are left open in both directions.
constexpr int MARGIN = 4;
constexpr int64_t NEVER = INT64_MAX / 4;
constexpr int CLOSE_SLACK = 16;  // clocks from the last deciding input to the close
constexpr int LOSS_DETECT = 30;  // clocks from a stopped group clock to group_down
constexpr double RELOCK_LIMIT_US = 100.0;

enum GState { G_WAIT, G_ACTIVE, G_DONE, G_MISSING, G_INCOMPLETE, G_DOWN, G_EITHER };
enum TrackClass { MUST, MAY, MUST_NOT };
enum Mode { MODE_UP, MODE_DOWN, MODE_REJOIN };

std::string fmt(const char *format, ...) __attribute__((format(printf, 1, 2)));
std::string fmt(const char *format, ...) {
  char text[512];
  va_list args;
  va_start(args, format);
  std::vsnprintf(text, sizeof text, format, args);
  va_end(args);
  return text;
}

struct LaneFrame {
  int start = -1, end = -1;
  std::vector<int> tracks;
};

struct GroupFrame {
  int plan = 0, group = 0;
  uint16_t evt = 0;
  double k27 = 0;
  LaneFrame lanes[GROUP_LANES];
  int64_t first_head = NEVER;
};

struct FrameEnd {
  int64_t end = 0;
  bool complete = false, timeout = false, undecided = false;
  int64_t timeout_at = 0;
};

struct Joined {
  int frame = -1;
  int64_t join = 0, down = -1, delay = 0;
  FrameEnd end;
};

struct RefEvent {
  uint16_t evt = 0;
  int64_t open = 0;
  int seq = -1;
  GState state[GROUPS] = {G_WAIT, G_WAIT};
  Joined joined[GROUPS];
  int64_t resolve[GROUPS] = {0, 0};
  int obs = -1;
};

struct Observed {
  int64_t open = 0, close = -1, release = -1;
  int slot = 0, close_index = -1;
  uint16_t evt = 0;
};

struct ModeAt {
  Mode mode;
  uint16_t rejoin = 0;
  bool undecided = false;
};

class Reference {
 public:
  Reference(const Scenario &scenario, const Record &record, const std::string &plant, Checks &checks)
      : s_(scenario), r_(record), plant_(plant), c_(checks) {}

  void run();

 private:
  int64_t head(int word) const {
    if (word < 0 || r_.words[word].head < 0) return NEVER;
    return r_.words[word].head;
  }

  void build_frames();
  void match_observed();
  ModeAt mode(int group, int64_t t) const;
  FrameEnd frame_end(const GroupFrame &frame, int64_t start) const;
  int64_t next_start(int lane, int plan) const;
  void process_frames();
  void join(RefEvent &event, int group, int frame, int64_t start);
  void finish_events();
  void check_rejoin(const RejoinOut &rejoin);
  void check_events();
  void check_tracks();
  void check_stamps();
  void check_stats();
  void check_monitor();
  void check_sweep();
  TrackClass classify(const RefEvent &event, int group, int word) const;
  int64_t down_start(int group, int64_t from, int64_t to) const;

  const Scenario &s_;
  const Record &r_;
  std::string plant_;
  Checks &c_;

  std::vector<GroupFrame> frames_;
  std::map<int, int> frame_of_plan_;
  std::vector<std::pair<int, int>> starts_[LANES];  // plan, word
  std::vector<Observed> observed_;
  std::vector<RefEvent> events_;
  int newest_ = -1;
  int64_t last_open_ = -NEVER;
  int overflows_ = 0;
  std::vector<std::pair<int64_t, int>> rejoin_drops_;  // start, group
  size_t rejoin_next_ = 0;
  bool undecided_reported_ = false;
};

void Reference::build_frames() {
  for (size_t f = 0; f < s_.frames.size(); f++) {
    GroupFrame frame;
    frame.plan = (int)f;
    frame.group = s_.frames[f].group;
    frame.evt = s_.frames[f].evt;
    frame.k27 = s_.frames[f].k27_ps;
    frame_of_plan_[(int)f] = (int)frames_.size();
    frames_.push_back(frame);
  }
  for (size_t i = 0; i < r_.words.size(); i++) {
    const Word &word = r_.words[i];
    GroupFrame &frame = frames_[frame_of_plan_[word.frame]];
    LaneFrame &lane = frame.lanes[word.lane % GROUP_LANES];
    if (word.kind == KIND_START) {
      lane.start = (int)i;
      starts_[word.lane].push_back({word.frame, (int)i});
      frame.first_head = std::min(frame.first_head, head((int)i));
    } else if (word.kind == KIND_END) {
      lane.end = (int)i;
    } else {
      lane.tracks.push_back((int)i);
    }
  }
}

void Reference::match_observed() {
  for (const OpenOut &open : r_.opens) {
    Observed entry;
    entry.open = open.cycle;
    entry.slot = open.slot;
    entry.evt = open.evt;
    observed_.push_back(entry);
  }
  for (size_t k = 0; k < r_.closes.size(); k++) {
    const CloseOut &close = r_.closes[k];
    bool matched = false;
    for (Observed &entry : observed_) {
      if (entry.slot != close.slot || entry.close_index >= 0 || entry.open > close.cycle) continue;
      entry.close = close.cycle;
      entry.close_index = (int)k;
      matched = true;
      break;
    }
    if (!matched) c_.fail("close", fmt("close of slot %d evt %u at %lld with no open event", close.slot, close.evt,
                                      (long long)close.cycle));
  }
  for (Observed &entry : observed_) {
    if (entry.close < 0) continue;
    for (auto &[cycle, slot] : r_.release)
      if (slot == entry.slot && cycle > entry.close) {
        entry.release = cycle;
        break;
      }
  }
}

int64_t Reference::down_start(int group, int64_t from, int64_t to) const {
  for (auto &[start, end] : r_.down[group])
    if (start > from && start < to) return start;
  return -1;
}

ModeAt Reference::mode(int group, int64_t t) const {
  int64_t down = -NEVER;
  for (auto &[start, end] : r_.down[group])
    if (start <= t) down = start;
  const RejoinOut *last = nullptr;
  for (const RejoinOut &rejoin : r_.rejoins)
    if (rejoin.group == group && rejoin.cycle <= t) last = &rejoin;

  ModeAt result{MODE_UP};
  int64_t lapse = plant_ == "no_lapse" ? NEVER : s_.lapse;
  if (down > -NEVER && (!last || last->cycle < down)) result.mode = MODE_DOWN;
  else if (last && !last->any && t < last->cycle + lapse) {
    result.mode = MODE_REJOIN;
    result.rejoin = last->evt;
  }
  if (down > -NEVER && std::abs(t - down) <= MARGIN) result.undecided = true;
  if (last && std::abs(t - last->cycle) <= MARGIN) result.undecided = true;
  if (last && !last->any && std::abs(t - last->cycle - lapse) <= MARGIN) result.undecided = true;
  return result;
}

int64_t Reference::next_start(int lane, int plan) const {
  for (auto &[other, word] : starts_[lane])
    if (other > plan) return head(word);
  return NEVER;
}

// A lane is done at its end word, or when a start of another frame reaches its head.
FrameEnd Reference::frame_end(const GroupFrame &frame, int64_t start) const {
  FrameEnd result;
  int frame_time = s_.frame_time;
  result.timeout_at = start + frame_time;
  int64_t done = start;
  bool complete = true;
  for (int j = 0; j < GROUP_LANES; j++) {
    const LaneFrame &lane = frame.lanes[j];
    int lane_index = frame.group * GROUP_LANES + j;
    int64_t t;
    if (lane.start >= 0 && head(lane.start) < NEVER && lane.end >= 0 && head(lane.end) < NEVER) {
      t = head(lane.end);
    } else {
      complete = false;
      t = next_start(lane_index, frame.plan);
    }
    done = std::max(done, t);
  }
  if (done < result.timeout_at - MARGIN && !(plant_ == "timeout" && !complete)) {
    result.end = done;
    result.complete = complete;
  } else if (done > result.timeout_at + MARGIN || (plant_ == "timeout" && !complete)) {
    result.end = result.timeout_at;
    result.timeout = true;
  } else {
    result.end = result.timeout_at;
    result.timeout = true;
    result.undecided = complete;
  }
  if (plant_ == "cut") result.complete = true;
  return result;
}

void Reference::join(RefEvent &event, int group, int frame, int64_t start) {
  Joined &joined = event.joined[group];
  joined.frame = frame;
  joined.join = start;
  joined.delay = start - event.open;
  joined.end = frame_end(frames_[frame], start);
  if (joined.end.undecided)
    c_.fail("reference", fmt("evt %u group %d: frame end within %d clocks of the time-out", event.evt, group, MARGIN));
  int64_t down = down_start(group, start, joined.end.end);
  if (down >= 0) {
    joined.down = down;
    joined.end.end = down;
    joined.end.complete = false;
  }
  if (event.state[group] != G_EITHER) event.state[group] = joined.end.complete ? G_DONE : G_INCOMPLETE;
}

void Reference::check_rejoin(const RejoinOut &rejoin) {
  int64_t age = rejoin.cycle - last_open_;
  if (std::abs(age) <= MARGIN || std::abs(age - s_.fresh) <= MARGIN) {
    c_.fail("reference", fmt("group %d rejoin named %lld clocks after an open", rejoin.group, (long long)age));
    return;
  }
  bool fresh = newest_ >= 0 && age < s_.fresh;
  if (plant_ == "plan_rule") fresh = newest_ >= 0;
  if (plant_ == "up_rule") fresh = newest_ >= 0 && mode(1 - rejoin.group, rejoin.cycle).mode == MODE_UP;
  uint16_t expected = (uint16_t)(newest_ + (plant_ == "rejoin" ? 3 : 2));

  uint16_t newest = (uint16_t)(newest_ + (plant_ == "newest" ? 1 : 0));
  if (newest_ >= 0 && rejoin.newest != newest)
    c_.fail("newest", fmt("newest_evt %u at %lld, expected %u", rejoin.newest, (long long)rejoin.cycle, newest));
  else
    c_.ok();
  if (fresh && (rejoin.any || rejoin.evt != expected))
    c_.fail("rejoin", fmt("group %d at %lld: any %d evt %u, expected the newest %d plus two", rejoin.group,
                          (long long)rejoin.cycle, rejoin.any, rejoin.evt, newest_));
  else if (!fresh && !rejoin.any)
    c_.fail("rejoin", fmt("group %d at %lld: rejoin number %u named %lld clocks after the newest open, expected any",
                          rejoin.group, (long long)rejoin.cycle, rejoin.evt, (long long)age));
  else
    c_.ok();
}

void Reference::process_frames() {
  std::vector<int> order[GROUPS];
  for (size_t f = 0; f < frames_.size(); f++)
    if (frames_[f].first_head < NEVER) order[frames_[f].group].push_back((int)f);
  for (int g = 0; g < GROUPS; g++)
    std::stable_sort(order[g].begin(), order[g].end(),
                     [&](int a, int b) { return frames_[a].first_head < frames_[b].first_head; });
  size_t next[GROUPS] = {0, 0};
  int64_t busy[GROUPS] = {0, 0}, discarded_until[GROUPS] = {0, 0};
  int window = s_.window + (plant_ == "skew" ? 22 : 0);

  while (true) {
    int64_t start[GROUPS];
    for (int g = 0; g < GROUPS; g++)
      start[g] = next[g] < order[g].size() ? std::max(frames_[order[g][next[g]]].first_head, busy[g]) : NEVER;
    int g = start[1] < start[0] ? 1 : 0;
    if (start[g] >= NEVER) break;
    int f = order[g][next[g]++];
    const GroupFrame &frame = frames_[f];
    int64_t t = start[g];
    uint16_t e = frame.evt;

    while (rejoin_next_ < r_.rejoins.size() && r_.rejoins[rejoin_next_].cycle < t) check_rejoin(r_.rejoins[rejoin_next_++]);

    ModeAt own = mode(g, t);
    if (own.undecided) c_.fail("reference", fmt("evt %u group %d: frame start near a mode change", e, g));
    if (own.mode == MODE_DOWN) continue;

    // Whether a discarded frame holds back the group's next frame start is left open by the
    // documents, so the stimulus keeps discarded frames clear of the next start.
    if (frame.first_head < discarded_until[g])
      c_.fail("reference", fmt("evt %u group %d: frame start overlaps a discarded frame", e, g));
    auto discard = [&]() { discarded_until[g] = frame_end(frame, t).end; };
    if (own.mode == MODE_REJOIN && evt_before(e, own.rejoin)) {
      rejoin_drops_.push_back({t, g});
      discard();
      continue;
    }

    // EVENT TABLE
    RefEvent *holder = nullptr;
    for (RefEvent &event : events_) {
      if (event.evt != e) continue;
      int64_t release = event.obs >= 0 ? observed_[event.obs].release : -1;
      if (release >= 0 && release < t) continue;
      holder = &event;
    }
    if (holder) {
      RefEvent &event = *holder;
      int64_t delay = t - event.open;
      if (event.state[g] == G_WAIT && holder->joined[g].frame < 0) {
        int64_t down = down_start(g, event.open, t);
        if (down >= 0 && down < event.open + window) {
          discard();
          continue;
        }
        if (delay < window - MARGIN) {
          join(event, g, f, t);
          busy[g] = event.joined[g].end.end;
          continue;
        }
        if (delay <= window + MARGIN) {
          if (!s_.sweep) c_.fail("reference", fmt("evt %u group %d: join %lld clocks after the open", e, g, (long long)delay));
          event.state[g] = G_EITHER;
          join(event, g, f, t);
          busy[g] = event.joined[g].end.end;
          continue;
        }
      }
      discard();
      continue;
    }

    uint16_t d = (uint16_t)(e - newest_);
    if (newest_ >= 0 && (d == 0 || (d >= 0x10000 - LATE_SPAN && plant_ != "late"))) {
      discard();
      continue;
    }

    int in_use = 0, near = 0;
    for (const RefEvent &event : events_) {
      int64_t release = event.obs >= 0 ? observed_[event.obs].release : -1;
      if (release >= 0 && std::abs(release - t) <= MARGIN) near++;
      else if (release < 0 || release > t) in_use++;
    }
    if (in_use < SLOTS && in_use + near >= SLOTS)
      c_.fail("reference", fmt("evt %u: slot release near a frame start that finds the slots full", e));
    if (in_use + near >= SLOTS) {
      overflows_++;
      newest_ = e;
      discard();
      continue;
    }

    RefEvent event;
    event.evt = e;
    event.open = t;
    event.seq = newest_ < 0 ? -1 : d != 1;
    event.state[g] = G_ACTIVE;
    int h = 1 - g;
    ModeAt other = mode(h, t);
    if (other.undecided) c_.fail("reference", fmt("evt %u group %d: open near a mode change", e, h));
    bool waits = other.mode == MODE_UP || (other.mode == MODE_REJOIN && !evt_before(e, other.rejoin));
    event.state[h] = waits ? G_WAIT : G_DOWN;
    event.obs = events_.size() < observed_.size() ? (int)events_.size() : -1;
    events_.push_back(event);
    join(events_.back(), g, f, t);
    busy[g] = events_.back().joined[g].end.end;
    newest_ = e;
    last_open_ = events_.back().obs >= 0 ? observed_[events_.back().obs].open : t;
  }
  while (rejoin_next_ < r_.rejoins.size()) check_rejoin(r_.rejoins[rejoin_next_++]);
}

void Reference::finish_events() {
  int window = s_.window + (plant_ == "skew" ? 22 : 0);
  for (RefEvent &event : events_) {
    for (int g = 0; g < GROUPS; g++) {
      if (event.state[g] == G_WAIT) {
        int64_t down = down_start(g, event.open, event.open + window);
        event.state[g] = down >= 0 ? G_DOWN : G_MISSING;
        event.resolve[g] = down >= 0 ? down : event.open + window;
      } else if (event.state[g] == G_DOWN) {
        event.resolve[g] = event.open;
      } else if (event.state[g] == G_EITHER) {
        event.resolve[g] = std::max(event.open + window, event.joined[g].end.end);
      } else {
        event.resolve[g] = event.joined[g].end.end;
      }
    }
    if (plant_ == "review4" && event.evt >= 708 && event.evt < 716) event.state[0] = G_MISSING;
  }
}

TrackClass Reference::classify(const RefEvent &event, int group, int word) const {
  const Joined &joined = event.joined[group];
  const Word &track = r_.words[word];
  if (track.lost) return MUST_NOT;
  int64_t t = head(word);
  if (joined.down >= 0 && (t >= joined.down - 40 || t == NEVER)) return MAY;
  if (joined.end.timeout) {
    if (t < joined.end.timeout_at - MARGIN) return MUST;
    if (t > joined.end.timeout_at + MARGIN) return MUST_NOT;
    return MAY;
  }
  return MUST;
}

void Reference::check_events() {
  if (events_.size() != observed_.size())
    c_.fail("open", fmt("%zu events opened, reference expects %zu", observed_.size(), events_.size()));
  size_t count = std::min(events_.size(), observed_.size());
  int64_t previous_close = 0;
  for (size_t i = 0; i < count; i++) {
    RefEvent &event = events_[i];
    const Observed &seen = observed_[i];
    uint16_t expected_evt = (uint16_t)(event.evt + (plant_ == "evt" && i == 3 ? 1 : 0));
    if (seen.evt != expected_evt) {
      c_.fail("open", fmt("open %zu is evt %u, expected %u", i, seen.evt, expected_evt));
      continue;
    }
    c_.ok();

    // SLOT ALLOCATION
    int strict = -1, lax = -1;
    for (int slot = SLOTS - 1; slot >= 0; slot--) {
      int64_t release = 0;
      bool used = false;
      for (size_t j = 0; j < i; j++)
        if (observed_[j].slot == slot) {
          used = true;
          release = observed_[j].release;
        }
      if (!used || (release >= 0 && release <= seen.open - 5)) strict = slot;
      if (!used || (release >= 0 && release <= seen.open)) lax = slot;
    }
    if (plant_ == "slot" && i == 4) strict = lax = (strict + 1) % SLOTS;
    if (seen.slot != strict && seen.slot != lax)
      c_.fail("slot", fmt("evt %u opened in slot %d, lowest free slot %d", event.evt, seen.slot, strict));
    else
      c_.ok();

    // CLOSE
    if (seen.close_index < 0) {
      c_.fail("close", fmt("evt %u in slot %d never closed", event.evt, seen.slot));
      continue;
    }
    const CloseOut &close = r_.closes[seen.close_index];
    if (seen.close_index != (int)i)
      c_.fail("close", fmt("evt %u closed in position %d, opened in position %zu", event.evt, seen.close_index, i));
    if (close.evt != event.evt) c_.fail("close", fmt("close of slot %d names evt %u, expected %u", close.slot, close.evt, event.evt));
    for (int g = 0; g < GROUPS; g++) {
      if (event.state[g] != G_EITHER) continue;
      bool missing = close.status >> (g == 0 ? ST_MISSING_0 : ST_MISSING_1) & 1;
      event.state[g] = missing ? G_MISSING : event.joined[g].end.complete ? G_DONE : G_INCOMPLETE;
      event.resolve[g] = missing ? event.open + s_.window : event.joined[g].end.end;
      if (missing) event.joined[g].frame = -1;
    }
    int64_t resolve = std::max(event.resolve[0], event.resolve[1]);
    if (plant_ == "close" && i == 8) resolve += 40;
    int64_t latest = std::max(resolve, previous_close + 1) + CLOSE_SLACK;
    if (plant_ == "stall" && event.state[1] == G_DOWN) latest = resolve - 5;
    if (close.cycle < resolve - 2 || close.cycle > latest)
      c_.fail("close", fmt("evt %u closed at %lld, expected %lld to %lld", event.evt, (long long)close.cycle,
                           (long long)resolve - 2, (long long)latest));
    else
      c_.ok();
    previous_close = close.cycle;

    // STATUS
    int expected = 0, unknown = 0;
    for (int g = 0; g < GROUPS; g++) {
      int missing_bit = g == 0 ? ST_MISSING_0 : ST_MISSING_1;
      int incomplete_bit = g == 0 ? ST_INCOMPLETE_0 : ST_INCOMPLETE_1;
      GState state = event.state[g];
      if (state == G_MISSING || state == G_DOWN) expected |= 1 << missing_bit;
      if (state == G_INCOMPLETE) expected |= 1 << incomplete_bit;

      const Joined &joined = event.joined[g];
      if (joined.frame < 0 || state == G_MISSING || state == G_DOWN) continue;
      const GroupFrame &frame = frames_[joined.frame];
      int64_t until = joined.end.end;
      for (const LaneFrame &lane : frame.lanes) {
        auto contributes = [&](int word) -> int {
          if (word < 0 || r_.words[word].pop < 0) return 0;
          int64_t pop = r_.words[word].pop;
          if (pop < until - MARGIN) return 1;
          if (pop <= until + MARGIN) return 2;
          return 0;
        };
        int start = contributes(lane.start);
        if (start && (r_.words[lane.start].flags & 1)) (start == 1 ? expected : unknown) |= 1 << ST_FINDER_OVERFLOW;
        if (start && (r_.words[lane.start].flags & 2)) (start == 1 ? expected : unknown) |= 1 << ST_COUNT_CLIPPED;
        int end = contributes(lane.end);
        if (end && (r_.words[lane.end].flags & 4)) (end == 1 ? expected : unknown) |= 1 << ST_TRACK_DROPPED;
        for (int word : lane.tracks) {
          int lost = contributes(word);
          if (lost && r_.words[word].lost) (lost == 1 ? expected : unknown) |= 1 << ST_TRACK_DROPPED;
        }
        if (joined.down >= 0) unknown |= 1 << ST_TRACK_DROPPED;
      }
    }
    if (event.seq < 0) unknown |= 1 << ST_SEQUENCE_BREAK;
    else if (event.seq) expected |= 1 << ST_SEQUENCE_BREAK;
    if (plant_ == "status" && (expected >> ST_TRACK_DROPPED & 1)) {
      expected &= ~(1 << ST_TRACK_DROPPED);
      plant_ += "-done";
    }
    if (plant_ == "seqbreak" && event.seq == 1) {
      expected &= ~(1 << ST_SEQUENCE_BREAK);
      plant_ += "-done";
    }
    expected &= ~unknown;
    if ((close.status & ~unknown) != expected)
      c_.fail("status", fmt("evt %u status %02x, expected %02x (bits %02x free)", event.evt, close.status, expected, unknown));
    else
      c_.ok();
  }
}

void Reference::check_tracks() {
  std::set<int> seen_words;
  std::map<std::pair<int, int>, int> last_position;  // event and lane
  int last_event[GROUPS] = {-1, -1};
  std::vector<std::array<int, GROUPS>> delivered(events_.size(), {0, 0});

  for (const TrackOut &out : r_.tracks) {
    int index = -1;
    for (size_t i = 0; i < observed_.size(); i++) {
      const Observed &entry = observed_[i];
      if (entry.slot == out.slot && entry.open - 2 <= out.cycle && (entry.close < 0 || entry.close >= out.cycle))
        index = (int)i;
    }
    if (index < 0 || index >= (int)events_.size()) {
      c_.fail("track", fmt("track %d on group %d stream at %lld to slot %d with no open event", out.index, out.group,
                           (long long)out.cycle, out.slot));
      continue;
    }
    RefEvent &event = events_[index];
    int group = out.index / 72, lane = out.index % 72 / 9, pos = out.index % 9;
    if (out.index >= 144 || group != out.group) {
      c_.fail("track", fmt("evt %u: index %d on the group %d stream", event.evt, out.index, out.group));
      continue;
    }
    const Joined &joined = event.joined[group];
    if (joined.frame < 0 || event.state[group] == G_MISSING || event.state[group] == G_DOWN) {
      c_.fail("track", fmt("evt %u: track %d of group %d, which is not part of the event", event.evt, out.index, group));
      continue;
    }
    const LaneFrame &lane_frame = frames_[joined.frame].lanes[lane];
    int word = -1;
    for (int candidate : lane_frame.tracks)
      if (r_.words[candidate].pos == pos) word = candidate;
    if (word < 0) {
      c_.fail("track", fmt("evt %u: track %d was never sent", event.evt, out.index));
      continue;
    }
    if (!seen_words.insert(word).second) {
      c_.fail("track", fmt("evt %u: track %d delivered twice", event.evt, out.index));
      continue;
    }
    delivered[index][group]++;
    Track expected = r_.words[word].track;
    if (plant_ == "track" && index == 5) {
      expected.w[2] ^= 0x100;
      plant_ += "-done";
    }
    int flags = r_.words[lane_frame.start].flags & 3;
    if (plant_ == "flags" && index == 7) flags ^= 1;
    if (!(out.word == expected))
      c_.fail("track", fmt("evt %u: track %d word %08x%08x%08x%08x, expected %08x%08x%08x%08x", event.evt, out.index,
                           out.word.w[3], out.word.w[2], out.word.w[1], out.word.w[0], expected.w[3], expected.w[2],
                           expected.w[1], expected.w[0]));
    else if (out.flags != flags)
      c_.fail("track", fmt("evt %u: track %d flags %d, expected %d", event.evt, out.index, out.flags, flags));
    else if (classify(event, group, word) == MUST_NOT)
      c_.fail("track", fmt("evt %u: track %d should have been dropped", event.evt, out.index));
    else
      c_.ok();

    // DOCUMENTED ORDER
    auto key = std::make_pair(index, group * GROUP_LANES + lane);
    auto found = last_position.find(key);
    if (found != last_position.end() && found->second >= pos)
      c_.fail("order", fmt("evt %u lane %d: position %d after %d", event.evt, group * GROUP_LANES + lane, pos, found->second));
    last_position[key] = pos;
    if (last_event[group] > index)
      c_.fail("order", fmt("group %d stream: evt %u after a later event", group, event.evt));
    last_event[group] = std::max(last_event[group], index);
  }

  for (size_t i = 0; i < events_.size() && i < observed_.size(); i++) {
    const RefEvent &event = events_[i];
    for (int g = 0; g < GROUPS; g++) {
      const Joined &joined = event.joined[g];
      if (joined.frame < 0 || event.state[g] == G_MISSING || event.state[g] == G_DOWN) continue;
      int must = 0;
      for (const LaneFrame &lane : frames_[joined.frame].lanes)
        for (int word : lane.tracks)
          if (classify(event, g, word) == MUST) {
            must++;
            if (!seen_words.count(word))
              c_.fail("missing track", fmt("evt %u: track %d not delivered", event.evt,
                                           72 * g + 9 * (r_.words[word].lane % GROUP_LANES) + r_.words[word].pos));
          }
      if (plant_ == "missing" && i == 10 && g == 0) c_.fail("missing track", fmt("evt %u: planted track not delivered", event.evt));
      if (s_.sweep && plant_ == "sweep" && joined.end.complete && delivered[i][g] != must + 1)
        c_.fail("sweep", fmt("evt %u group %d joined with %d of %d tracks", event.evt, g, delivered[i][g], must + 1));
      else if (s_.sweep && delivered[i][g] != must && joined.end.complete)
        c_.fail("sweep", fmt("evt %u group %d joined with %d of %d tracks", event.evt, g, delivered[i][g], must));
      else
        c_.ok();
    }
  }
}

// The stamp is that of the last word taken for the slot. Words whose part in the event is
// open (lost words, words near a time-out or a group loss) are allowed to set it too.
void Reference::check_stamps() {
  size_t count = std::min(events_.size(), observed_.size());
  for (size_t i = 0; i < count; i++) {
    const RefEvent &event = events_[i];
    const Observed &seen = observed_[i];
    if (seen.close_index < 0 || seen.evt != event.evt) continue;
    int64_t last_pop = -1;
    std::vector<std::pair<int64_t, int>> sure, open;
    for (int g = 0; g < GROUPS; g++) {
      const Joined &joined = event.joined[g];
      if (joined.frame < 0 || event.state[g] == G_MISSING || event.state[g] == G_DOWN) continue;
      int64_t until = joined.end.end;
      for (const LaneFrame &lane : frames_[joined.frame].lanes) {
        std::vector<int> words = lane.tracks;
        if (lane.start >= 0) words.push_back(lane.start);
        if (lane.end >= 0) words.push_back(lane.end);
        for (int word : words) {
          int64_t pop = r_.words[word].pop;
          bool bounded = joined.end.timeout || joined.down >= 0;
          if (pop < 0 || (bounded && pop > until + MARGIN)) continue;
          bool certain = !r_.words[word].lost && (!bounded || pop < until - MARGIN) &&
                         (r_.words[word].kind != KIND_TRACK || classify(event, g, word) == MUST);
          (certain ? sure : open).push_back({pop, word});
          if (certain) last_pop = std::max(last_pop, pop);
        }
      }
    }
    std::set<uint16_t> allowed;
    for (auto &[pop, word] : sure)
      if (pop == last_pop) allowed.insert((uint16_t)(time_at(r_.words[word].head) - RX_LATENCY));
    for (auto &[pop, word] : open)
      if (pop >= last_pop) allowed.insert((uint16_t)(time_at(r_.words[word].head) - RX_LATENCY));
    uint16_t stamp = r_.closes[seen.close_index].stamp;
    if (plant_ == "stamp" && i == 6) stamp++;
    if (!allowed.count(stamp)) {
      std::string list;
      for (uint16_t value : allowed) list += fmt(" %u", value);
      int64_t wait = 0;
      for (auto &[pop, word] : sure)
        if (pop == last_pop) wait = pop - r_.words[word].head;
      c_.fail("stamp", fmt("evt %u stamp %u, expected one of%s (last word taken %lld clocks after it reached its head)",
                           event.evt, stamp, list.c_str(), (long long)wait));
    } else {
      c_.ok();
    }
  }
}

void Reference::check_stats() {
  int pulses[9] = {};
  for (auto &[cycle, bits] : r_.stats)
    for (int b = 0; b < 9; b++) pulses[b] += bits >> b & 1;

  int expected_overflows = overflows_ + (plant_ == "overflow" ? 1 : 0);
  if (pulses[STAT_SLOT_OVERFLOW] != expected_overflows)
    c_.fail("overflow", fmt("%d slot overflows counted, expected %d", pulses[STAT_SLOT_OVERFLOW], expected_overflows));
  else
    c_.ok();

  int most = plant_ == "pops" ? 0 : 1;
  if (r_.most_pops > most)
    c_.fail("pops", fmt("%d words taken from one group in one clock, expected at most %d", r_.most_pops, most));
  else
    c_.ok();

  int lost = 0;
  for (const Word &word : r_.words) lost += word.lost && word.pop >= 0;
  if (plant_ == "lost_count") lost++;
  if (pulses[STAT_LOST_WORD] != lost)
    c_.fail("lost word", fmt("%d lost words counted, %d taken", pulses[STAT_LOST_WORD], lost));
  else
    c_.ok();

  int breaks = 0, unknown = 0;
  for (size_t i = 0; i < events_.size() && i < observed_.size(); i++) {
    breaks += events_[i].seq == 1;
    unknown += events_[i].seq < 0;
  }
  if (plant_ == "break_count") breaks += unknown + 1;
  if (pulses[STAT_SEQUENCE_BREAK] < breaks || pulses[STAT_SEQUENCE_BREAK] > breaks + unknown)
    c_.fail("sequence", fmt("%d sequence breaks counted, expected %d to %d", pulses[STAT_SEQUENCE_BREAK], breaks, breaks + unknown));
  else
    c_.ok();

  // Rejoin drops are counted between one naming and the next, where the other group's
  // naming cannot blur the count.
  for (size_t k = 0; k < r_.rejoins.size(); k++) {
    const RejoinOut &rejoin = r_.rejoins[k];
    int64_t to = k + 1 < r_.rejoins.size() ? r_.rejoins[k + 1].cycle : r_.end_cycle;
    for (int g = 0; g < GROUPS; g++)
      for (auto &[start, end] : r_.down[g])
        if (start > rejoin.cycle) to = std::min(to, start);
    int expected = 0, seen = 0;
    for (auto &[t, g] : rejoin_drops_) expected += t > rejoin.cycle && t < to;
    if (plant_ == "drop_count") expected = expected ? 0 : 1;
    for (auto &[cycle, bits] : r_.stats) seen += cycle > rejoin.cycle && cycle < to && (bits >> STAT_REJOIN_DROP & 1);
    if ((expected == 0) != (seen == 0))
      c_.fail("rejoin drop", fmt("group %d named at %lld: %d rejoin drops counted, %d frames expected dropped",
                                 rejoin.group, (long long)rejoin.cycle, seen, expected));
    else
      c_.ok();
  }
}

void Reference::check_monitor() {
  int bound = plant_ == "loss" ? 5 : LOSS_DETECT;
  for (const Stop &stop : s_.stops) {
    int64_t from = cycle_of(stop.from_ps);
    int64_t down = down_start(stop.group, from - 1, NEVER);
    if (down < 0 || down > from + bound)
      c_.fail("loss", fmt("group %d clock stopped at %lld, group_down at %lld", stop.group, (long long)from, (long long)down));
    else
      c_.ok();
    int other = 1 - stop.group;
    bool other_stopped = false;
    for (const Stop &s : s_.stops) other_stopped |= s.group == other;
    if (!other_stopped && down_start(other, r_.t0_cycle, NEVER) >= 0)
      c_.fail("loss", fmt("group %d went down with only group %d's clock stopped", other, stop.group));

    // Monitor phases after the clock returns
    int64_t back = cycle_of(stop.to_ps);
    int64_t train = -1;
    for (int64_t t : r_.train_start[stop.group])
      if (t > back && train < 0) train = t;
    int64_t earliest = back + (plant_ == "train" ? 0 : 660), latest = back + (plant_ == "train" ? 100 : 800);
    if (train < earliest || train > latest)
      c_.fail("monitor", fmt("group %d: train_start %lld clocks after the clock returned, expected 672 to 768",
                             stop.group, (long long)(train - back)));
    else
      c_.ok();
    const RejoinOut *named = nullptr;
    for (const RejoinOut &rejoin : r_.rejoins)
      if (rejoin.group == stop.group && rejoin.cycle > train && !named) named = &rejoin;
    int64_t trained = train + s_.train_cycles;
    if (!named || named->cycle < trained || named->cycle > trained + 20)
      c_.fail("monitor", fmt("group %d: rejoin named at %lld, lanes trained at %lld", stop.group,
                             named ? (long long)named->cycle : -1LL, (long long)trained));
    else
      c_.ok();

    // Relock as seen at the output, from the clock's return to the first frame joined
    double limit = plant_ == "relock" ? 20.0 : RELOCK_LIMIT_US;
    const RefEvent *first = nullptr;
    for (const RefEvent &event : events_) {
      const Joined &joined = event.joined[stop.group];
      if (joined.frame >= 0 && event.state[stop.group] != G_MISSING && frames_[joined.frame].k27 > stop.to_ps) {
        first = &event;
        break;
      }
    }
    if (!stop.relock) continue;
    if (!first) {
      c_.fail("relock", fmt("group %d never rejoined after its clock returned", stop.group));
      continue;
    }
    double relock_us = (frames_[first->joined[stop.group].frame].k27 - stop.to_ps) / US;
    std::printf("group %d relock: clock back at %.2f us, rejoin named %.2f us later, first joined evt %u starts %.2f us later\n",
                stop.group, stop.to_ps / US, named ? (named->cycle * CORE_PS - stop.to_ps) / US : -1.0, first->evt, relock_us);
    if (relock_us > limit)
      c_.fail("relock", fmt("group %d relock took %.2f us", stop.group, relock_us));
    else
      c_.ok();
    if (named && !named->any && first->evt != named->evt)
      c_.fail("rejoin", fmt("group %d: first joined evt %u, rejoin number %u", stop.group, first->evt, named->evt));
    else
      c_.ok();
  }
}

// Joins and misses around the window expiry must split at one delay.
void Reference::check_sweep() {
  if (!s_.sweep) return;
  int64_t joined_max = -NEVER, missing_min = NEVER;
  for (size_t i = 0; i < events_.size() && i < observed_.size(); i++) {
    const RefEvent &event = events_[i];
    if (event.joined[0].delay != 0 || event.joined[1].delay < s_.window - 8) continue;
    int64_t delay = event.joined[1].delay;
    if (event.state[1] == G_MISSING) missing_min = std::min(missing_min, delay);
    else joined_max = std::max(joined_max, delay);
  }
  std::printf("window sweep: joined up to %lld clocks after the open, missing from %lld\n", (long long)joined_max,
              (long long)missing_min);
  if (plant_ == "split") missing_min -= 2;
  if (joined_max == -NEVER || missing_min == NEVER || joined_max >= missing_min)
    c_.fail("sweep", "no single delay splits joined from missing frames");
  else
    c_.ok();
}

void Reference::run() {
  build_frames();
  match_observed();
  process_frames();
  finish_events();
  check_events();
  check_tracks();
  check_stamps();
  check_stats();
  check_monitor();
  check_sweep();
  if (events_.size() * 4 < s_.frames.size() || r_.tracks.empty())
    c_.fail("coverage", fmt("%zu events and %zu tracks from %zu planned group frames", events_.size(), r_.tracks.size(),
                            s_.frames.size()));
  std::printf("reference: %zu events opened, %d slot overflows, %zu frames dropped before a rejoin number\n",
              events_.size(), overflows_, rejoin_drops_.size());
  if (plant_ == "track" || plant_ == "status" || plant_ == "seqbreak")
    c_.fail("plant", "planted value was never compared");
}

}  // namespace

void run_reference(const Scenario &scenario, const Record &record, const std::string &plant, Checks &checks) {
  Reference reference(scenario, record, plant, checks);
  reference.run();
}
