// Tiled top-k testbench against the bit-exact model
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include <verilated.h>

#include "Vlw_topk.h"
#include "lapwing/model.hpp"

using lapwing::Candidate;
using lapwing::Image;

namespace {

constexpr int kK = lapwing::kK;

struct Random {
  uint64_t state;

  uint64_t next() {
    state += 0x9e3779b97f4a7c15ULL;
    uint64_t z = state;
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
    return z ^ (z >> 31);
  }

  int uniform(int low, int high) { return low + static_cast<int>(next() % static_cast<uint64_t>(high - low + 1)); }
  bool chance(double probability) { return probability >= 1.0 || static_cast<double>(next() >> 11) * 0x1p-53 < probability; }
};

std::string text(const Candidate& candidate) {
  return "(" + std::to_string(candidate.x) + ", " + std::to_string(candidate.y) + ", key " +
         std::to_string(candidate.key) + ")";
}

// Candidate streams

struct Frame {
  int width = 128, height = 64;
  std::vector<Candidate> candidates;  // raster order
  std::string label;
};

void sort_raster(std::vector<Candidate>& candidates) {
  std::sort(candidates.begin(), candidates.end(),
            [](const Candidate& a, const Candidate& b) { return a.y != b.y ? a.y < b.y : a.x < b.x; });
}

// Positions drawn from the candidate region, at most one per pixel. A key range
// of a few values gives many equal keys.
Frame random_frame(Random& random, int width, int height, int count, int key_low, int key_high) {
  Frame frame{width, height, {}, "random"};
  std::set<long> used;
  long region = static_cast<long>(width - 32) * (height - 32);
  count = static_cast<int>(std::min<long>(count, region));
  while (static_cast<int>(frame.candidates.size()) < count) {
    int x = random.uniform(16, width - 17), y = random.uniform(16, height - 17);
    if (!used.insert(static_cast<long>(y) * width + x).second) continue;
    frame.candidates.push_back({x, y, static_cast<uint16_t>(random.uniform(key_low, key_high))});
  }
  sort_raster(frame.candidates);
  return frame;
}

// count candidates inside one tile
Frame tile_frame(Random& random, int width, int height, int tile, int count, int key_low, int key_high) {
  int tile_width = width / 8, tile_height = height / 4;
  int x0 = std::max(16, (tile % 8) * tile_width), x1 = std::min(width - 17, (tile % 8 + 1) * tile_width - 1);
  int y0 = std::max(16, (tile / 8) * tile_height), y1 = std::min(height - 17, (tile / 8 + 1) * tile_height - 1);
  Frame frame{width, height, {}, "tile"};
  std::set<long> used;
  count = std::min(count, (x1 - x0 + 1) * (y1 - y0 + 1));
  while (static_cast<int>(frame.candidates.size()) < count) {
    int x = random.uniform(x0, x1), y = random.uniform(y0, y1);
    if (!used.insert(static_cast<long>(y) * width + x).second) continue;
    frame.candidates.push_back({x, y, static_cast<uint16_t>(random.uniform(key_low, key_high))});
  }
  sort_raster(frame.candidates);
  return frame;
}

Frame merge_frames(const Frame& a, const Frame& b) {
  Frame frame = a;
  std::set<long> used;
  for (const Candidate& c : a.candidates) used.insert(static_cast<long>(c.y) * a.width + c.x);
  for (const Candidate& c : b.candidates)
    if (used.insert(static_cast<long>(c.y) * a.width + c.x).second) frame.candidates.push_back(c);
  sort_raster(frame.candidates);
  return frame;
}

// the densest detector pattern, every second pixel of every second line
Frame checker_frame(int width, int height, bool ascending) {
  Frame frame{width, height, {}, ascending ? "dense-ascending" : "dense"};
  int key = 1;
  for (int y = 16; y <= height - 17; y += 2)
    for (int x = 16; x <= width - 17; x += 2) {
      uint16_t value = ascending ? static_cast<uint16_t>(std::min(key++, 65535))
                                 : static_cast<uint16_t>(1 + (x * 7919 + y * 104729) % 60000);
      frame.candidates.push_back({x, y, value});
    }
  return frame;
}

// one candidate every four pixels on every line
Frame sparse_lines_frame(Random& random, int width, int height) {
  Frame frame{width, height, {}, "every-fourth"};
  for (int y = 16; y <= height - 17; y++)
    for (int x = 16; x <= width - 17; x += 4) frame.candidates.push_back({x, y, static_cast<uint16_t>(random.uniform(1, 65535))});
  return frame;
}

// candidates two pixels either side of every tile edge
Frame tile_edge_frame(Random& random, int width, int height) {
  Frame frame{width, height, {}, "tile-edges"};
  int tile_width = width / 8;
  for (int y = 16; y <= height - 17; y += 2)
    for (int column = 1; column < 8; column++)
      for (int x : {column * tile_width - 2, column * tile_width})
        if (x >= 16 && x <= width - 17) frame.candidates.push_back({x, y, static_cast<uint16_t>(random.uniform(1, 65535))});
  sort_raster(frame.candidates);
  return frame;
}

// Every tile holds `per_tile` candidates of one key, so the order is decided by
// raster position alone, across tiles too.
Frame equal_key_frame(Random& random, int width, int height, int per_tile, uint16_t key) {
  Frame frame{width, height, {}, "equal-keys"};
  for (int tile = 0; tile < 32; tile++) {
    Frame part = tile_frame(random, width, height, tile, per_tile, key, key);
    frame = merge_frames(frame, part);
  }
  frame.label = "equal-keys";
  return frame;
}

// exactly `entries` tile-list entries: full tiles of 32 and one partial tile
Frame entries_frame(Random& random, int width, int height, int entries) {
  Frame frame{width, height, {}, "entries"};
  for (int tile = 0; tile < 32 && entries > 0; tile++) {
    int count = std::min(32, entries);
    frame = merge_frames(frame, tile_frame(random, width, height, tile, count, 1, 400));
    entries -= count;
  }
  frame.label = "entries";
  return frame;
}

Frame scene_frame(const Image& image, int32_t min_score, const std::string& label) {
  Frame frame{image.width, image.height, lapwing::detect_candidates(image, min_score), label};
  return frame;
}

int entry_count(const Frame& frame) {
  int count = 0;
  for (const auto& list : lapwing::tile_lists(frame.candidates, frame.width, frame.height))
    count += static_cast<int>(list.size());
  return count;
}

// Test plan

enum class ResetPhase { Streaming, Merging, Held };

struct ResetPoint {
  int frame;          // plan index
  ResetPhase phase;
  long offset;        // candidates accepted, or cycles since frame_done or since the list was presented
  int length;
};

struct Stress {
  double cand_valid = 1.0;
  double clock_enable = 1.0;
  double read = 0.5;            // chance of a read in a cycle while a list is held
  int hold_min = 0, hold_max = 20;
  int hold_frames = 0;          // keep a list until this many later frames have ended
  int hold_after_done = 0;      // and up to this many cycles more
  double stray_start = 0.0;     // frame_start pulses while start_ready is low
  double stray_done = 0.0;      // frame_done pulses outside a frame
  double stray_read = 0.0;      // list reads while list_valid is low
  int start_gap_max = 4;
  int done_gap_min = 1, done_gap_max = 6;
  bool paced = false;           // candidate offered no earlier than its pixel cycle
};

struct Test {
  std::string name;
  Stress stress;
  std::vector<Frame> frames;
  std::vector<ResetPoint> resets;
  bool expect_no_stall = false;
  bool expect_wait = false;
  bool check_merge_time = false;
};

// Bench

struct Record {
  int plan = 0;
  int width = 0, height = 0;
  std::vector<Candidate> expected;
  int rounds = 0;                 // R of the merge time
  enum { Open, Done, Written } state = Open;
  uint64_t done_edge = 0;         // enabled edge that took frame_done
  bool timed = false;             // merge time is checked
};

class Bench {
 public:
  Bench(const std::string& name, uint64_t seed) : name_(name), random_{seed}, seed_(seed) {
    context_ = std::make_unique<VerilatedContext>();
    context_->randReset(2);
    context_->randSeed(static_cast<int>(seed % 1000000007));
    dut_ = std::make_unique<Vlw_topk>(context_.get());
  }

  bool run(const Test& test);

  struct Activity {
    uint64_t cycles = 0, stalls = 0, reads = 0, strays = 0, waits = 0;
    long lists = 0, timed = 0, resets = 0, entries = 0;
  } activity;

 private:
  void error(const std::string& message) {
    errors_++;
    if (errors_ <= 10)
      std::printf("  %s seed %llu cycle %llu: %s\n", name_.c_str(), static_cast<unsigned long long>(seed_),
                  static_cast<unsigned long long>(cycle_), message.c_str());
  }

  void edge() {
    dut_->clk = 1;
    dut_->eval();
    dut_->clk = 0;
    dut_->eval();
    cycle_++;
  }

  void check_ready_from_registers();
  void reset_source_and_reader(const Test& test);

  std::string name_;
  Random random_;
  uint64_t seed_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vlw_topk> dut_;
  uint64_t cycle_ = 0, enabled_edges_ = 0;
  long errors_ = 0;

  // expected lists, oldest first, until released
  std::deque<Record> records_;

  // source
  enum class Source { Gap, Start, Stream, DoneGap, Done, Finished } source_ = Source::Gap;
  size_t plan_ = 0;
  int gap_ = 0;
  size_t next_candidate_ = 0;
  bool offering_ = false;
  uint64_t stream_start_edge_ = 0;
  uint64_t last_accept_cycle_ = 0;

  // reader
  enum class Reader { Idle, Reading, Release } reader_ = Reader::Idle;
  std::vector<int> read_order_;
  size_t read_next_ = 0;
  long hold_left_ = 0;
  int hold_until_done_ = 0;
  bool after_done_drawn_ = false;
  uint64_t presented_cycle_ = 0;
  // A list read returns two enabled edges later: in flight after the edge
  // that took it, checked after the next enabled edge.
  struct ListRead {
    bool valid = false;
    int index = 0;
    int plan = 0;
    bool in_list = false;
    Candidate expected{};
  };
  ListRead read_in_flight_, read_to_check_;
  int frames_done_ = 0;         // frame_done taken, plan frames
};

// which planned frames hold a candidate, to name the source of a wrong entry
std::string origin(const Test& test, uint32_t x, uint32_t y, uint32_t key) {
  std::string frames;
  for (size_t f = 0; f < test.frames.size(); f++)
    for (const Candidate& candidate : test.frames[f].candidates)
      if (static_cast<uint32_t>(candidate.x) == x && static_cast<uint32_t>(candidate.y) == y && candidate.key == key)
        frames += " " + std::to_string(f);
  return frames.empty() ? "" : ", a candidate of frame" + frames;
}

void Bench::check_ready_from_registers() {
  // cand_ready and start_ready depend on registers only
  uint8_t ready = dut_->cand_ready, start_ready = dut_->start_ready;
  uint8_t saved_valid = dut_->cand_valid, saved_done = dut_->frame_done, saved_start = dut_->frame_start,
          saved_read = dut_->list_read_en, saved_release = dut_->list_release;
  dut_->cand_valid = !saved_valid;
  dut_->frame_done = !saved_done;
  dut_->list_read_en = !saved_read;
  dut_->eval();
  if (dut_->cand_ready != ready) error("cand_ready follows cand_valid, frame_done or list_read_en combinationally");
  dut_->frame_start = !saved_start;
  dut_->list_release = !saved_release;
  dut_->eval();
  if (dut_->start_ready != start_ready) error("start_ready follows an input combinationally");
  dut_->cand_valid = saved_valid;
  dut_->frame_done = saved_done;
  dut_->frame_start = saved_start;
  dut_->list_read_en = saved_read;
  dut_->list_release = saved_release;
  dut_->eval();
}

void Bench::reset_source_and_reader(const Test& test) {
  records_.clear();
  // the frame in progress is lost; a start not yet taken is offered again
  if (source_ != Source::Gap && source_ != Source::Start && source_ != Source::Finished) {
    plan_++;
    frames_done_ = static_cast<int>(plan_);
  }
  if (source_ != Source::Finished) source_ = plan_ < test.frames.size() ? Source::Start : Source::Finished;
  offering_ = false;
  reader_ = Reader::Idle;
  read_in_flight_ = ListRead{};
  read_to_check_ = ListRead{};
}

bool Bench::run(const Test& test) {
  const Stress& stress = test.stress;

  // power-up reset, entered with a falling edge because flops start random
  dut_->clk = 0;
  dut_->clk_en = 1;
  dut_->rst_n = 1;
  dut_->eval();
  dut_->rst_n = 0;
  dut_->eval();
  for (int i = 0; i < 4; i++) edge();

  uint64_t total = 0;
  for (const Frame& frame : test.frames) {
    total += frame.candidates.size() * 4 + 40 * static_cast<uint64_t>(kK) + 20000;
    if (stress.paced) total += static_cast<uint64_t>(frame.width) * frame.height * 2;
  }
  const uint64_t limit = static_cast<uint64_t>(total / std::min(stress.cand_valid, stress.clock_enable)) + 100000;

  std::vector<bool> reset_done(test.resets.size(), false);
  int reset_left = 0;              // cycles of reset still to apply
  bool first_after_reset = true;   // this cycle is the first after a reset ended
  bool last_start_ready = false, last_cand_ready = false, last_list_valid = false;
  uint32_t last_count = 0;
  bool last_enabled = true, last_in_reset = true;
  source_ = test.frames.empty() ? Source::Finished : Source::Gap;
  gap_ = random_.uniform(0, stress.start_gap_max);

  while (true) {
    if (cycle_ > limit) {
      error("time-out, " + std::to_string(records_.size()) + " lists outstanding, source at frame " +
            std::to_string(plan_));
      break;
    }
    if (source_ == Source::Finished && records_.empty() && reset_left == 0) break;

    // reset in mid-traffic
    if (reset_left == 0) {
      for (size_t i = 0; i < test.resets.size(); i++) {
        const ResetPoint& point = test.resets[i];
        if (reset_done[i]) continue;
        bool hit = false;
        if (point.phase == ResetPhase::Streaming)
          hit = plan_ == static_cast<size_t>(point.frame) && source_ == Source::Stream &&
                static_cast<long>(next_candidate_) >= point.offset;
        for (const Record& record : records_) {
          if (record.plan != point.frame) continue;
          if (point.phase == ResetPhase::Merging)
            hit = record.state == Record::Done && enabled_edges_ - record.done_edge >= static_cast<uint64_t>(point.offset);
          if (point.phase == ResetPhase::Held)
            hit = &record == &records_.front() && reader_ != Reader::Idle &&
                  (cycle_ - presented_cycle_ >= static_cast<uint64_t>(point.offset) || reader_ == Reader::Release);
        }
        if (hit) {
          reset_done[i] = true;
          reset_left = point.length;
          activity.resets++;
          break;
        }
      }
    }
    bool in_reset = reset_left > 0;

    // stimulus
    bool enable = random_.chance(stress.clock_enable);
    bool frame_start = false, frame_done = false, read_en = false, release = false, reread = false;
    int width = random_.uniform(0, 2047), height = random_.uniform(0, 1023);
    int read_index = random_.uniform(0, 1023);

    if (source_ == Source::Gap) {
      if (gap_ > 0) gap_--;
      else source_ = Source::Start;
    }
    if (source_ == Source::Start) {
      frame_start = true;
      width = test.frames[plan_].width;
      height = test.frames[plan_].height;
    } else if (!dut_->start_ready && !in_reset && random_.chance(stress.stray_start)) {
      frame_start = true;
      activity.strays++;
    }
    if (source_ == Source::Gap && !in_reset && random_.chance(stress.stray_done)) {
      frame_done = true;
      activity.strays++;
    }
    const Frame* frame = plan_ < test.frames.size() ? &test.frames[plan_] : nullptr;
    if (source_ == Source::Stream && !offering_ && next_candidate_ < frame->candidates.size()) {
      const Candidate& next = frame->candidates[next_candidate_];
      bool due = !stress.paced ||
                 enabled_edges_ - stream_start_edge_ >= static_cast<uint64_t>(next.y) * frame->width + next.x;
      if (due && random_.chance(stress.cand_valid)) offering_ = true;
    }
    if (source_ == Source::DoneGap) {
      if (gap_ > 0) gap_--;
      else source_ = Source::Done;
    }
    if (source_ == Source::Done) frame_done = true;


    // reader
    if (reader_ == Reader::Reading) {
      if (read_next_ < read_order_.size()) {
        if (random_.chance(stress.read)) {
          read_en = true;
          read_index = read_order_[read_next_];
        }
      } else {
        // while held, entries are read again now and then
        int count = static_cast<int>(records_.front().expected.size());
        if (count > 0 && (hold_left_ > 0 || !after_done_drawn_) && random_.chance(stress.read * 0.1)) {
          read_en = reread = true;
          read_index = random_.uniform(0, count - 1);
        }
        if (hold_left_ > 0) {
          hold_left_--;
        } else if (!after_done_drawn_ && (frames_done_ >= hold_until_done_ || source_ == Source::Finished)) {
          after_done_drawn_ = true;
          hold_left_ = random_.uniform(0, stress.hold_after_done);
        } else if (after_done_drawn_) {
          reader_ = Reader::Release;
        }
      }
    }
    if (reader_ == Reader::Release) release = true;
    bool stray_read = false;
    if (reader_ == Reader::Idle && !dut_->list_valid && !in_reset && random_.chance(stress.stray_read)) {
      read_en = stray_read = true;
      activity.strays++;
    }

    // In reset and in the first cycle after it every input is offered, and
    // none may be taken.
    bool stray_candidate = false;
    if (in_reset || first_after_reset) {
      frame_start = true;
      frame_done = true;
      read_en = stray_read = reader_ == Reader::Idle;
      release = true;
      stray_candidate = !offering_;
    }

    dut_->rst_n = !in_reset;
    dut_->clk_en = enable;
    dut_->frame_start = frame_start;
    dut_->width = static_cast<uint32_t>(width);
    dut_->height = static_cast<uint32_t>(height);
    if (offering_) {
      const Candidate& candidate = frame->candidates[next_candidate_];
      dut_->cand_valid = 1;
      dut_->cand_x = static_cast<uint32_t>(candidate.x);
      dut_->cand_y = static_cast<uint32_t>(candidate.y);
      dut_->cand_key = candidate.key;
    } else {
      dut_->cand_valid = stray_candidate;
      dut_->cand_x = static_cast<uint32_t>(random_.uniform(0, 2047));
      dut_->cand_y = static_cast<uint32_t>(random_.uniform(0, 1023));
      dut_->cand_key = static_cast<uint32_t>(random_.uniform(0, 65535));
    }
    dut_->frame_done = frame_done;
    dut_->list_read_en = read_en;
    dut_->list_read_index = static_cast<uint32_t>(read_index);
    dut_->list_release = release;
    dut_->eval();

    // A read whose entry was loaded at the last edge is checked with the
    // inputs of this cycle applied, so a late multiplexer shows. A reset
    // asserted now may clear it.
    if (read_to_check_.valid && read_to_check_.in_list && !in_reset) {
      const Candidate& expected = read_to_check_.expected;
      if (dut_->list_x != static_cast<uint32_t>(expected.x) || dut_->list_y != static_cast<uint32_t>(expected.y) ||
          dut_->list_key != expected.key)
        error("frame " + std::to_string(read_to_check_.plan) + " (" + test.frames[read_to_check_.plan].label +
              ") entry " + std::to_string(read_to_check_.index) + ": expected " + text(expected) + ", got (" +
              std::to_string(dut_->list_x) + ", " + std::to_string(dut_->list_y) + ", key " +
              std::to_string(dut_->list_key) + ")" + origin(test, dut_->list_x, dut_->list_y, dut_->list_key));
    }
    read_to_check_.valid = false;

    // rules of this cycle
    if (in_reset || first_after_reset || last_in_reset) {
      if (dut_->start_ready) error("start_ready high in reset or in the first cycle after it");
      if (dut_->cand_ready) error("cand_ready high in reset or in the first cycle after it");
      if (dut_->list_valid) error("list_valid high in reset or in the first cycle after it");
    }
    check_ready_from_registers();

    bool frame_open = !records_.empty() && records_.back().state == Record::Open;
    if (dut_->cand_ready && !frame_open) error("cand_ready high outside a frame");
    if (dut_->start_ready && frame_open) error("start_ready high while a frame is open");
    if (dut_->start_ready && !records_.empty() && records_.back().state == Record::Done)
      error("start_ready high before the list of frame " + std::to_string(records_.back().plan) + " was written");

    bool expect_valid = !records_.empty() && records_.front().state == Record::Written;
    if (!in_reset && dut_->list_valid != expect_valid)
      error(std::string("list_valid ") + (dut_->list_valid ? "high" : "low") + ", expected " +
            (expect_valid ? "high" : "low") +
            (records_.empty() ? "" : " (oldest frame " + std::to_string(records_.front().plan) + ")"));
    if (dut_->list_valid && expect_valid && dut_->list_count != records_.front().expected.size())
      error("frame " + std::to_string(records_.front().plan) + " (" + test.frames[records_.front().plan].label +
            ") list_count " + std::to_string(dut_->list_count) + ", expected " +
            std::to_string(records_.front().expected.size()));
    long written = 0;
    for (const Record& record : records_) written += record.state == Record::Written;
    if (written > 2) error("more than two lists written");
    if (written == 2 && records_.back().state == Record::Done) {
      activity.waits++;
      if (dut_->cand_ready || dut_->start_ready) error("cand_ready or start_ready high while no list buffer is free");
    }

    // nothing moves across an edge with clk_en low
    if (!last_enabled && !last_in_reset && !in_reset) {
      if (dut_->start_ready != last_start_ready || dut_->cand_ready != last_cand_ready ||
          dut_->list_valid != last_list_valid || (dut_->list_valid && dut_->list_count != last_count))
        error("an output changed across an edge with clk_en low");
    }

    if (offering_ && !dut_->cand_ready && !in_reset) activity.stalls++;

    // events of the edge at the end of this cycle
    bool enabled = enable && !in_reset;
    bool start_taken = enabled && frame_start && dut_->start_ready;
    bool accept = enabled && offering_ && dut_->cand_ready;
    bool done_taken = enabled && frame_done && frame_open;
    bool read_taken = enabled && read_en && dut_->list_valid;
    if (read_taken && stray_read) {
      error("list_valid rose combinationally with a list read");
      read_taken = false;
    }
    bool release_taken = enabled && release && dut_->list_valid;

    if (start_taken) {
      if (source_ != Source::Start) error("a stray frame_start was taken");
      Record record;
      record.plan = static_cast<int>(plan_);
      record.width = frame->width;
      record.height = frame->height;
      record.expected = lapwing::select_keypoints(frame->candidates, frame->width, frame->height, kK);
      int entries = entry_count(*frame);
      record.rounds = entries >= kK ? kK : entries + 1;
      records_.push_back(std::move(record));
      source_ = Source::Stream;
      next_candidate_ = 0;
      offering_ = false;
      stream_start_edge_ = enabled_edges_ + 1;
    }
    if (accept) {
      next_candidate_++;
      offering_ = false;
      last_accept_cycle_ = cycle_;
    }
    if (source_ == Source::Stream && !start_taken && next_candidate_ >= frame->candidates.size() && !offering_) {
      source_ = Source::DoneGap;
      gap_ = random_.uniform(stress.done_gap_min, stress.done_gap_max);
    }
    if (done_taken) {
      if (source_ != Source::Done) error("a stray frame_done was taken");
      Record& record = records_.back();
      record.state = Record::Done;
      record.done_edge = enabled_edges_ + 1;
      // The merge time holds with an empty queue, a free buffer and no list
      // reads, and only without clk_en gaps.
      record.timed = test.check_merge_time && written < 2 && cycle_ - last_accept_cycle_ >= 200 &&
                     stress.clock_enable >= 1.0;
      frames_done_ = record.plan + 1;
      plan_++;
      source_ = plan_ < test.frames.size() ? Source::Gap : Source::Finished;
      gap_ = random_.uniform(0, stress.start_gap_max);
    }
    if (enabled) {
      read_to_check_ = read_in_flight_;
      read_in_flight_ = ListRead{};
    }
    if (in_reset) read_in_flight_ = ListRead{};
    if (read_taken) {
      activity.reads++;
      const Record& record = records_.front();
      read_in_flight_.valid = true;
      read_in_flight_.index = read_index;
      read_in_flight_.plan = record.plan;
      read_in_flight_.in_list = read_index < static_cast<int>(record.expected.size());
      if (read_in_flight_.in_list) read_in_flight_.expected = record.expected[read_index];
      if (!reread) read_next_++;
      for (Record& record : records_)
        if (record.state == Record::Done) record.timed = false;
    }
    if (release_taken) {
      records_.pop_front();
      reader_ = Reader::Idle;
    }

    last_start_ready = dut_->start_ready;
    last_cand_ready = dut_->cand_ready;
    last_list_valid = dut_->list_valid;
    last_count = dut_->list_count;
    last_enabled = enable;
    last_in_reset = in_reset;
    first_after_reset = false;

    edge();
    activity.cycles++;
    if (enabled) enabled_edges_++;

    if (in_reset) {
      if (--reset_left == 0) {
        reset_source_and_reader(test);
        first_after_reset = true;
      }
      continue;
    }

    // list written: start_ready rises after frame_done
    dut_->eval();
    if (dut_->start_ready && !last_start_ready) {
      for (Record& record : records_) {
        if (record.state != Record::Done) continue;
        record.state = Record::Written;
        activity.lists++;
        activity.entries += static_cast<long>(record.expected.size());
        if (record.timed) {
          activity.timed++;
          uint64_t measured = enabled_edges_ - record.done_edge;
          // a merge stopped by K waits 3 cycles for its last output
          uint64_t stop_wait = record.expected.size() >= static_cast<size_t>(kK) ? 3 : 0;
          uint64_t expected = 13 + stop_wait + 34 * static_cast<uint64_t>(record.rounds);
          if (measured != expected)
            error("frame " + std::to_string(record.plan) + " (" + test.frames[record.plan].label + "): list written " +
                  std::to_string(measured) + " cycles after frame_done, expected " + std::to_string(13 + stop_wait) +
                  " + 34 * " + std::to_string(record.rounds) + " = " + std::to_string(expected));
        }
      }
    }
    if (dut_->start_ready && !records_.empty() && records_.back().state == Record::Done)
      error("start_ready rose before the list of frame " + std::to_string(records_.back().plan) + " was written");

    // reader takes a newly presented list
    if (reader_ == Reader::Idle && dut_->list_valid && !records_.empty() && records_.front().state == Record::Written) {
      const Record& record = records_.front();
      int count = static_cast<int>(record.expected.size());
      read_order_.clear();
      if (stress.read > 0) {
        for (int i = 0; i < count; i++) read_order_.push_back(i);
        for (int i = count - 1; i > 0; i--) std::swap(read_order_[i], read_order_[random_.uniform(0, i)]);
        for (int i = 0; i < 4; i++) read_order_.push_back(random_.uniform(0, 1023));
        for (int i = 0; i < 4 && count > 0; i++) read_order_.push_back(random_.uniform(0, count - 1));
      }
      read_next_ = 0;
      hold_left_ = random_.uniform(stress.hold_min, stress.hold_max);
      hold_until_done_ = record.plan + 1 + stress.hold_frames;
      after_done_drawn_ = false;
      presented_cycle_ = cycle_;
      reader_ = Reader::Reading;
    }
  }

  for (size_t i = 0; i < test.resets.size(); i++)
    if (!reset_done[i]) error("reset point " + std::to_string(i) + " was never reached");
  if (test.expect_wait && activity.waits == 0) error("no frame ever waited for a list buffer");
  if (test.expect_no_stall && activity.stalls != 0)
    error("cand_ready stalled a paced source for " + std::to_string(activity.stalls) + " cycles");
  if (source_ != Source::Finished) error("the source did not finish");
  return errors_ == 0;
}

// Suites

struct Options {
  std::string suite = "ci", scenes, only;
  uint64_t seed = 1;
};

bool load_scene(const Options& options, const std::string& size, Image& image) {
  return lapwing::read_pgm(options.scenes + "/" + size + "/L0000.pgm", image);
}

std::vector<Test> make_tests(const Options& options, bool& ok) {
  std::vector<Test> tests;
  Random random{options.seed * 7919 + 17};
  bool long_suite = options.suite == "long";

  // scenes from the generator, candidates from the model's detector
  std::vector<std::string> sizes = {"128x64", "256x128", "1280x800"};
  if (long_suite) sizes.push_back("640x480");
  for (const std::string& size : sizes) {
    Image image;
    if (!load_scene(options, size, image)) {
      std::printf("missing scene %s/%s/L0000.pgm\n", options.scenes.c_str(), size.c_str());
      ok = false;
      continue;
    }
    Test test{"scene-" + size, {}, {}, {}, false};
    test.frames.push_back(scene_frame(image, 256, "scene " + size + " min_score 256"));
    test.frames.push_back(scene_frame(image, 1, "scene " + size + " min_score 1"));
    test.frames.push_back(scene_frame(image, 20000, "scene " + size + " min_score 20000"));
    tests.push_back(test);

    Test stressed{"scene-" + size + "-stressed", {}, test.frames, {}, false};
    stressed.stress.cand_valid = 0.6;
    stressed.stress.clock_enable = 0.7;
    stressed.stress.read = 0.3;
    stressed.stress.stray_start = 0.05;
    stressed.stress.stray_done = 0.05;
    stressed.stress.stray_read = 0.05;
    tests.push_back(stressed);

    Test paced{"scene-" + size + "-paced", {}, {test.frames[0], test.frames[1]}, {}, true};
    paced.stress.paced = true;
    paced.stress.read = 0.0;
    tests.push_back(paced);
  }

  // frame-size corners
  for (auto [width, height] : std::vector<std::pair<int, int>>{{128, 64}, {1280, 64}, {128, 800}, {1280, 800}, {192, 96}}) {
    std::string size = std::to_string(width) + "x" + std::to_string(height);
    Test test{"corner-" + size, {}, {}, {}, false};
    test.frames.push_back(random_frame(random, width, height, 1500, 1, 65535));
    test.frames.push_back(random_frame(random, width, height, 300, 1, 12));
    test.frames.push_back(tile_frame(random, width, height, random.uniform(0, 31), 90, 1, 50));
    test.frames.push_back(random_frame(random, width, height, 0, 1, 1));
    test.stress.cand_valid = 0.8;
    test.stress.stray_read = 0.1;
    tests.push_back(test);
  }

  // ties, full tiles and empty tiles
  {
    Test test{"ties-across-tiles", {}, {}, {}, false};
    test.frames.push_back(equal_key_frame(random, 1280, 800, 40, 1000));
    test.frames.push_back(equal_key_frame(random, 256, 128, 20, 65535));
    test.frames.push_back(equal_key_frame(random, 512, 256, 33, 1));
    Frame mixed = equal_key_frame(random, 640, 320, 25, 700);
    mixed = merge_frames(mixed, random_frame(random, 640, 320, 400, 699, 701));
    test.frames.push_back(mixed);
    tests.push_back(test);
  }
  {
    Test test{"crowded-tile", {}, {}, {}, false};
    test.frames.push_back(tile_frame(random, 1280, 800, 9, 300, 1, 65535));
    test.frames.push_back(tile_frame(random, 1280, 800, 31, 100, 5, 9));
    test.frames.push_back(merge_frames(tile_frame(random, 256, 128, 0, 200, 1, 100),
                                       tile_frame(random, 256, 128, 27, 33, 100, 100)));
    tests.push_back(test);
  }
  {
    Test test{"empty-tiles", {}, {}, {}, false};
    test.frames.push_back(random_frame(random, 1280, 800, 0, 1, 1));
    test.frames.push_back(tile_frame(random, 1280, 800, 0, 1, 1, 1));
    test.frames.push_back(tile_frame(random, 1280, 800, 31, 1, 65535, 65535));
    Frame some = tile_frame(random, 640, 480, 5, 32, 1, 3000);
    some = merge_frames(some, tile_frame(random, 640, 480, 18, 3, 1, 3000));
    some = merge_frames(some, tile_frame(random, 640, 480, 30, 40, 1, 3000));
    test.frames.push_back(some);
    tests.push_back(test);
  }
  {
    Test test{"list-length", {}, {}, {}, false};
    for (int entries : {kK - 1, kK, kK + 1, 1023, 1024, 1, 31, 32, 33})
      test.frames.push_back(entries_frame(random, 1280, 800, entries));
    test.stress.read = 1.0;
    tests.push_back(test);
  }
  // merge time from frame_done to the written list, for list lengths around K
  {
    Test test{"merge-time", {}, {}, {}, false};
    for (int entries : {0, 1, 31, 200, kK - 1, kK, kK + 1, 1024})
      test.frames.push_back(entries_frame(random, 64 * random.uniform(2, 20), 32 * random.uniform(3, 25), entries));
    test.frames.push_back(random_frame(random, 128, 64, 0, 1, 1));
    test.stress.read = 1.0;
    test.stress.stray_read = 0.2;
    test.stress.done_gap_min = test.stress.done_gap_max = 250;
    test.check_merge_time = true;
    tests.push_back(test);
  }
  {
    Test test{"evict-every", {}, {}, {}, false};
    test.frames.push_back(checker_frame(128, 64, true));
    test.frames.push_back(checker_frame(256, 128, false));
    test.frames.push_back(tile_edge_frame(random, 256, 96));
    test.frames.push_back(sparse_lines_frame(random, 128, 96));
    tests.push_back(test);
  }
  {
    Test test{"paced-patterns", {}, {}, {}, true};
    test.frames.push_back(checker_frame(128, 64, false));
    test.frames.push_back(checker_frame(128, 64, true));
    test.frames.push_back(tile_edge_frame(random, 192, 96));
    test.frames.push_back(sparse_lines_frame(random, 128, 64));
    test.stress.paced = true;
    test.stress.read = 0.0;
    tests.push_back(test);
  }

  // double buffering: frames n+1 and n+2 end while list n is held
  {
    Test test{"double-buffer", {}, {}, {}, false};
    for (int i = 0; i < 6; i++)
      test.frames.push_back(random_frame(random, 256, 128, random.uniform(0, 1200), 1, random.chance(0.5) ? 30 : 65535));
    test.stress.hold_frames = 2;
    test.stress.hold_after_done = 25000;
    test.stress.hold_min = 50;
    test.stress.hold_max = 3000;
    test.stress.read = 0.2;
    test.stress.stray_start = 0.2;
    test.expect_wait = true;
    tests.push_back(test);

    Test stressed{"double-buffer-stressed", test.stress, test.frames, {}, false};
    stressed.stress.cand_valid = 0.5;
    stressed.stress.clock_enable = 0.6;
    stressed.stress.stray_done = 0.1;
    stressed.stress.stray_read = 0.2;
    stressed.expect_wait = true;
    tests.push_back(stressed);
  }

  // resets in mid-traffic
  {
    Test test{"reset-streaming", {}, {}, {}, false};
    for (int i = 0; i < 4; i++) test.frames.push_back(random_frame(random, 384, 192, 700, 1, 65535));
    test.resets.push_back({1, ResetPhase::Streaming, 350, 3});
    test.resets.push_back({3, ResetPhase::Streaming, 0, 1});
    test.stress.cand_valid = 0.7;
    tests.push_back(test);
  }
  {
    Test test{"reset-merging", {}, {}, {}, false};
    for (int i = 0; i < 4; i++) test.frames.push_back(random_frame(random, 384, 192, 900, 1, 100));
    test.resets.push_back({0, ResetPhase::Merging, 5, 2});
    test.resets.push_back({2, ResetPhase::Merging, 3000, 17});
    tests.push_back(test);
  }
  {
    Test test{"reset-held", {}, {}, {}, false};
    for (int i = 0; i < 5; i++) test.frames.push_back(random_frame(random, 256, 128, 600, 1, 65535));
    test.stress.hold_frames = 2;
    test.stress.hold_min = 100;
    test.stress.hold_max = 400;
    test.resets.push_back({0, ResetPhase::Held, 40, 4});
    test.resets.push_back({3, ResetPhase::Held, 0, 1});
    tests.push_back(test);
  }

  // random mixes
  int random_tests = long_suite ? 40 : 8;
  for (int t = 0; t < random_tests; t++) {
    Test test{"random-" + std::to_string(t), {}, {}, {}, false};
    int frames = random.uniform(2, 5);
    for (int f = 0; f < frames; f++) {
      int width = 64 * random.uniform(2, 20), height = 32 * random.uniform(2, 25);
      int key_high = random.chance(0.3) ? random.uniform(1, 20) : 65535;
      if (random.chance(0.2))
        test.frames.push_back(tile_frame(random, width, height, random.uniform(0, 31), random.uniform(0, 200), 1, key_high));
      else
        test.frames.push_back(random_frame(random, width, height, random.uniform(0, long_suite ? 4000 : 1500), 1, key_high));
    }
    test.stress.cand_valid = random.chance(0.5) ? 1.0 : 0.3 + 0.7 * random.uniform(0, 100) / 100.0;
    test.stress.clock_enable = random.chance(0.5) ? 1.0 : 0.5 + 0.5 * random.uniform(0, 100) / 100.0;
    test.stress.read = 0.05 + random.uniform(0, 95) / 100.0;
    test.stress.hold_frames = random.uniform(0, 2);
    test.stress.hold_after_done = random.uniform(0, 20000);
    test.stress.hold_max = random.uniform(0, 5000);
    test.stress.stray_start = 0.05;
    test.stress.stray_done = 0.05;
    test.stress.stray_read = 0.05;
    if (random.chance(0.5)) {
      ResetPhase phase = static_cast<ResetPhase>(random.uniform(0, 2));
      int target = random.uniform(0, frames - 1);
      long offset = random.uniform(0, 40);
      if (phase == ResetPhase::Streaming)
        offset = random.uniform(0, static_cast<int>(test.frames[target].candidates.size()));
      test.resets.push_back({target, phase, offset, random.uniform(1, 20)});
    }
    tests.push_back(test);
  }
  return tests;
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  for (int i = 1; i < argc; i++) {
    std::string argument = argv[i];
    if (argument == "--suite" && i + 1 < argc) options.suite = argv[++i];
    else if (argument == "--seed" && i + 1 < argc) options.seed = std::strtoull(argv[++i], nullptr, 10);
    else if (argument == "--scenes" && i + 1 < argc) options.scenes = argv[++i];
    else if (argument == "--only" && i + 1 < argc) options.only = argv[++i];
    else if (argument.rfind("+verilator", 0) == 0) continue;
    else {
      std::printf("unknown argument %s\n0 passed, 1 failed\n", argument.c_str());
      return 1;
    }
  }
  if (options.suite != "ci" && options.suite != "long") {
    std::printf("unknown suite %s\n0 passed, 1 failed\n", options.suite.c_str());
    return 1;
  }

  bool scenes_ok = true;
  std::vector<Test> tests = make_tests(options, scenes_ok);
  int passed = 0, failed = scenes_ok ? 0 : 1;
  uint64_t index = 0;
  for (const Test& test : tests) {
    index++;
    if (!options.only.empty() && test.name != options.only) continue;
    Bench bench(test.name, options.seed * 1000003 + index);
    bool ok = bench.run(test);
    const auto& a = bench.activity;
    std::printf("%-28s %s  K %d, %zu frames, %llu cycles, %ld lists, %ld entries, %llu reads, %ld timed, "
                "%llu stall cycles, %llu wait cycles, %llu strays, %ld resets\n",
                test.name.c_str(), ok ? "pass" : "FAIL", kK, test.frames.size(),
                static_cast<unsigned long long>(a.cycles), a.lists, a.entries, static_cast<unsigned long long>(a.reads),
                a.timed, static_cast<unsigned long long>(a.stalls), static_cast<unsigned long long>(a.waits),
                static_cast<unsigned long long>(a.strays), a.resets);
    (ok ? passed : failed)++;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 && passed > 0 ? 0 : 1;
}
