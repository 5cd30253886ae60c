// Score pipeline testbench against the bit-exact model
#include <algorithm>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <string>
#include <vector>

#include <verilated.h>

#include "Vlw_score_pipeline.h"
#include "lapwing/model.hpp"

using lapwing::Candidate;
using lapwing::Image;

namespace {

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

constexpr int32_t kMinScoreMax = (1 << 27) - 1;

// Frame generators

Image blank(int width, int height, int level) {
  Image image;
  image.width = width;
  image.height = height;
  image.pixels.assign(static_cast<size_t>(width) * height, static_cast<uint8_t>(level));
  return image;
}

void plot(Image& image, int x, int y, int level) {
  if (x >= 0 && x < image.width && y >= 0 && y < image.height)
    image.pixels[static_cast<size_t>(y) * image.width + x] = static_cast<uint8_t>(level);
}

void fill_rectangle(Image& image, int x0, int y0, int width, int height, int level) {
  for (int y = y0; y < y0 + height; y++)
    for (int x = x0; x < x0 + width; x++) plot(image, x, y, level);
}

// rectangles and discs on a ramp, with a little noise
Image scene(int width, int height, uint64_t seed) {
  Random random{seed};
  Image image = blank(width, height, 0);
  for (int y = 0; y < height; y++)
    for (int x = 0; x < width; x++) plot(image, x, y, 80 + 50 * x / width + 40 * y / height);

  long shapes = static_cast<long>(width) * height / 900 + 6;
  for (long s = 0; s < shapes; s++) {
    int level = random.uniform(0, 255);
    int x0 = random.uniform(-10, width + 10), y0 = random.uniform(-10, height + 10);
    if (random.chance(0.6)) {
      fill_rectangle(image, x0, y0, random.uniform(3, 40), random.uniform(3, 40), level);
    } else {
      int radius = random.uniform(2, 12);
      for (int y = -radius; y <= radius; y++)
        for (int x = -radius; x <= radius; x++)
          if (x * x + y * y <= radius * radius) plot(image, x0 + x, y0 + y, level);
    }
  }
  for (uint8_t& pixel : image.pixels) pixel = static_cast<uint8_t>(std::clamp(pixel + random.uniform(-2, 2), 0, 255));
  return image;
}

Image noise(int width, int height, uint64_t seed) {
  Random random{seed};
  Image image = blank(width, height, 0);
  for (uint8_t& pixel : image.pixels) pixel = static_cast<uint8_t>(random.uniform(0, 255));
  return image;
}

// Symmetric marks on a flat ground give equal keys on neighbouring pixels, and
// checkerboard patches give repeated saturated keys.
Image plateaus(int width, int height, uint64_t seed) {
  Random random{seed};
  Image image = blank(width, height, 100);
  for (int y0 = 6; y0 + 6 < height; y0 += 13) {
    for (int x0 = 6; x0 + 6 < width; x0 += 13) {
      int level = random.chance(0.5) ? 100 + random.uniform(20, 155) : 100 - random.uniform(20, 100);
      switch (random.uniform(0, 7)) {
        case 0: plot(image, x0, y0, level); break;
        case 1: fill_rectangle(image, x0, y0, 2, 2, level); break;
        case 2: fill_rectangle(image, x0, y0, 2, 1, level); break;
        case 3: fill_rectangle(image, x0, y0, 1, 2, level); break;
        case 4: fill_rectangle(image, x0 - 1, y0 - 1, 3, 3, level); plot(image, x0, y0, 100); break;
        case 5: fill_rectangle(image, x0 - 1, y0, 3, 1, level); fill_rectangle(image, x0, y0 - 1, 1, 3, level); break;
        case 6: plot(image, x0, y0, level); plot(image, x0 + 1, y0 + 1, level); break;
        default:
          for (int y = -4; y < 4; y++)
            for (int x = -4; x < 4; x++) plot(image, x0 + x, y0 + y, (((x + 8) / 2 + (y + 8) / 2) & 1) ? 255 : 0);
          break;
      }
    }
  }
  return image;
}

bool read_scene(const std::string& path, Image& image) { return lapwing::read_pgm(path, image); }

// Candidates that have a neighbour with the same key, so the raster tie rule decided them
int tie_count(const Image& image, const std::vector<Candidate>& candidates) {
  int ties = 0;
  for (const Candidate& candidate : candidates) {
    bool tie = false;
    for (int dy = -1; dy <= 1; dy++)
      for (int dx = -1; dx <= 1; dx++)
        if ((dx || dy) && lapwing::score_key(lapwing::harris_score(image, candidate.x + dx, candidate.y + dy)) == candidate.key)
          tie = true;
    ties += tie;
  }
  return ties;
}

// Test plan

enum class ResetWhen { Never, AtPixel, WhileDoneWaiting, OnFrameDone, WhileIdle };

struct FramePlan {
  Image image;
  int32_t min_score = 256;
  long abandon_at = -1;          // the next frame_start comes with this pixel (or, without_pixel, instead of it)
  bool abandon_with_pixel = true;
  int gap = 0;                   // cycles between the end of the previous frame and frame_start
  long stall_from = -1, stall_to = -1;  // cand_ready held low while these pixels are fed
  int stall_after_end = 0;       // and for this many cycles after the last pixel
  ResetWhen reset = ResetWhen::Never;
  long reset_pixel = 0;
  int reset_length = 3;
};

struct Stress {
  double pixel_valid = 1.0;
  double cand_ready = 1.0;
  double clock_enable = 1.0;
};

struct Test {
  std::string name;
  Stress stress;
  std::vector<FramePlan> frames;
  bool check_frame_period = false;
};

// One frame as the bench tracks it
struct FrameState {
  const FramePlan* plan = nullptr;
  std::vector<Candidate> expected;
  std::vector<long> entry;   // raster index of the pixel whose step queues the candidate
  size_t pushed = 0, delivered = 0;
  long pixels = 0;
  bool decided = false;      // pixel (W-1, H-14) taken
  uint64_t end_cycle = 0;
  uint64_t decided_enabled = 0, last_transfer_enabled = 0;
  bool abandoned = false, reset = false, done_seen = false;
};

struct QueueEntry {
  int frame;
  Candidate candidate;
};

class Bench {
 public:
  Bench(const std::string& test_name, uint64_t seed) : name_(test_name), random_{seed}, seed_(seed) {
    // Flops and RAM words without a reset start random, so stale state cannot hide.
    context_ = std::make_unique<VerilatedContext>();
    context_->randReset(2);
    context_->randSeed(static_cast<int>(seed % 1000000007));
    dut_ = std::make_unique<Vlw_score_pipeline>(context_.get());
  }

  bool run(const Test& test);

  // activity, to show that a test reached what it aims at
  struct Activity {
    uint64_t cycles = 0;
    long done_pulses = 0, resets = 0, abandoned = 0, held_cycles = 0, full_cycles = 0;
  } activity;

 private:
  void error(const std::string& message) {
    errors_++;
    if (errors_ <= 8)
      std::printf("  %s seed %llu cycle %llu: %s\n", name_.c_str(), static_cast<unsigned long long>(seed_),
                  static_cast<unsigned long long>(cycle_), message.c_str());
  }

  void check_outputs(bool enabled);
  void check_in_reset();
  void clock();

  std::string name_;
  Random random_;
  uint64_t seed_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vlw_score_pipeline> dut_;
  uint64_t cycle_ = 0, enabled_cycles_ = 0;
  long errors_ = 0;

  // expected state
  std::vector<FrameState> frames_;
  std::deque<QueueEntry> queue_;
  int current_ = -1;         // frame that the input belongs to
  bool open_ = false;
  int owing_ = -1;           // frame whose frame_done is waiting
  uint64_t done_due_ = 0;    // enabled cycle in which frame_done must be high
  bool done_high_ = false;

  // previous outputs, for stability checks
  bool last_valid_ = false, last_transfer_ = false;
  uint32_t last_x_ = 0, last_y_ = 0, last_key_ = 0;
};

void Bench::check_in_reset() {
  if (dut_->pixel_ready) error("pixel_ready high in reset");
  if (dut_->cand_valid) error("cand_valid high in reset");
  if (dut_->frame_done) error("frame_done high in reset");
  if (dut_->busy) error("busy high in reset");
}

void Bench::check_outputs(bool enabled) {
  bool expected_ready = open_ && queue_.size() <= 1 && !(frames_[current_].pixels == 0 && owing_ >= 0 && !done_high_);
  if (dut_->pixel_ready != expected_ready)
    error("pixel_ready " + std::to_string(dut_->pixel_ready) + ", expected " + std::to_string(expected_ready) +
          " (open " + std::to_string(open_) + ", queued " + std::to_string(queue_.size()) + ")");

  if (dut_->cand_valid != !queue_.empty()) {
    std::string head;
    if (!queue_.empty())
      head = " with frame " + std::to_string(queue_.front().frame) + " candidate " +
             std::to_string(frames_[queue_.front().frame].delivered) + " (" + std::to_string(queue_.front().candidate.x) +
             ", " + std::to_string(queue_.front().candidate.y) + ", key " + std::to_string(queue_.front().candidate.key) + ")";
    else
      head = ", got (" + std::to_string(dut_->cand_x) + ", " + std::to_string(dut_->cand_y) + ", key " +
             std::to_string(dut_->cand_key) + ")";
    error("cand_valid " + std::to_string(dut_->cand_valid) + ", expected " + std::to_string(!queue_.empty()) + head);
  } else if (dut_->cand_valid) {
    const QueueEntry& head = queue_.front();
    if (dut_->cand_x != static_cast<uint32_t>(head.candidate.x) || dut_->cand_y != static_cast<uint32_t>(head.candidate.y) ||
        dut_->cand_key != head.candidate.key) {
      const FrameState& frame = frames_[head.frame];
      error("frame " + std::to_string(head.frame) + " candidate " + std::to_string(frame.delivered) + ": expected (" +
            std::to_string(head.candidate.x) + ", " + std::to_string(head.candidate.y) + ", key " +
            std::to_string(head.candidate.key) + "), got (" + std::to_string(dut_->cand_x) + ", " +
            std::to_string(dut_->cand_y) + ", key " + std::to_string(dut_->cand_key) + ")");
    }
  }

  // held candidate stays put
  if (last_valid_ && !last_transfer_ &&
      (!dut_->cand_valid || dut_->cand_x != last_x_ || dut_->cand_y != last_y_ || dut_->cand_key != last_key_))
    error("candidate changed or dropped while not accepted");

  if (open_ && !dut_->pixel_ready) activity.held_cycles++;
  if (queue_.size() >= 2) activity.full_cycles++;
  if (done_high_ && enabled) activity.done_pulses++;

  if (dut_->frame_done != done_high_)
    error("frame_done " + std::to_string(dut_->frame_done) + ", expected " + std::to_string(done_high_) +
          (enabled ? "" : " (clk_en low)"));

  bool expected_busy = open_ || !queue_.empty() || owing_ >= 0 || done_high_;
  if (dut_->busy != expected_busy)
    error("busy " + std::to_string(dut_->busy) + ", expected " + std::to_string(expected_busy));
}

void Bench::clock() {
  dut_->clk = 1;
  dut_->eval();
  dut_->clk = 0;
  dut_->eval();
  cycle_++;
}

bool Bench::run(const Test& test) {
  // expected candidates of every frame
  frames_.clear();
  for (const FramePlan& plan : test.frames) {
    FrameState state;
    state.plan = &plan;
    state.expected = lapwing::detect_candidates(plan.image, plan.min_score);
    for (const Candidate& candidate : state.expected)
      state.entry.push_back(static_cast<long>(candidate.y + 3) * plan.image.width + candidate.x + 16);
    frames_.push_back(std::move(state));
  }

  // reset
  // a falling edge on rst_n, because the simulator starts with random flops
  dut_->clk = 0;
  dut_->rst_n = 1;
  dut_->eval();
  dut_->rst_n = 0;
  dut_->clk_en = 1;
  dut_->frame_start = 0;
  dut_->pixel_valid = 0;
  dut_->cand_ready = 0;
  dut_->width = 128;
  dut_->height = 64;
  dut_->min_score = 0;
  dut_->eval();
  for (int i = 0; i < 4; i++) {
    check_in_reset();
    clock();
  }
  dut_->rst_n = 1;
  dut_->eval();

  long total_pixels = 0;
  for (const FramePlan& plan : test.frames) total_pixels += static_cast<long>(plan.image.width) * plan.image.height;
  const uint64_t cycle_limit = cycle_ + 20 * static_cast<uint64_t>(total_pixels) + 200000;

  size_t next_frame = 0;      // next plan to start
  int gap = test.frames.empty() ? 0 : test.frames[0].gap;
  bool starting = false;      // frame_start held until an enabled cycle
  bool start_first_cycle = false;
  long fed = 0;               // pixels of the current frame accepted
  bool feeding = false;
  bool valid_held = false;
  int after_end = 0;          // cycles since the last pixel of the current frame
  int idle_tail = 0;
  uint64_t last_start_cycle = 0;
  bool have_last_start = false;
  bool reset_done = false;
  bool preoffered = false;

  while (true) {
    if (cycle_ > cycle_limit) {
      error("time-out, the test did not finish");
      break;
    }

    // stimulus
    const FramePlan* feeding_plan = feeding ? frames_[current_].plan : nullptr;
    bool enable = start_first_cycle || random_.chance(test.stress.clock_enable);
    bool frame_start = false;
    bool abandon_now = false;

    if (start_first_cycle) starting = true;
    if (!starting && !feeding && next_frame < test.frames.size()) {
      if (gap > 0) gap--;
      else starting = true;
    }
    if (feeding && feeding_plan->abandon_at >= 0 && fed == feeding_plan->abandon_at && next_frame < test.frames.size()) {
      // abandon either with a pixel taken in the same cycle or with none offered
      if (feeding_plan->abandon_with_pixel && dut_->pixel_ready) {
        abandon_now = true;
        enable = true;
      } else if (!feeding_plan->abandon_with_pixel && !valid_held) {
        abandon_now = true;
        enable = true;
      }
    }
    if (starting || abandon_now) frame_start = true;

    bool pixel_valid = false;
    if (feeding && fed < static_cast<long>(feeding_plan->image.pixels.size())) {
      if (abandon_now) pixel_valid = feeding_plan->abandon_with_pixel;
      else if (feeding_plan->abandon_at >= 0 && fed == feeding_plan->abandon_at && next_frame < test.frames.size())
        pixel_valid = valid_held;  // wait for the abandon cycle
      else pixel_valid = valid_held || random_.chance(test.stress.pixel_valid);
    }
    // The first pixel may be offered with frame_start, before the frame is open.
    const Image* next_image = next_frame < test.frames.size() ? &test.frames[next_frame].image : nullptr;
    if (starting && !feeding && (start_first_cycle || preoffered || random_.chance(0.5))) preoffered = true;
    if (starting && !feeding && preoffered) pixel_valid = true;

    // A stall window keeps the queue full and lets a candidate go now and then,
    // so that the pixels behind it still move.
    bool cand_ready = random_.chance(test.stress.cand_ready);
    if (feeding && fed >= feeding_plan->stall_from && fed < feeding_plan->stall_to)
      cand_ready = queue_.size() >= 2 && random_.chance(0.05);
    if (current_ >= 0 && !feeding && after_end < frames_[current_].plan->stall_after_end) cand_ready = false;

    dut_->clk_en = enable;
    dut_->frame_start = frame_start;
    if (frame_start) {
      const Image& image = test.frames[next_frame].image;
      dut_->width = image.width;
      dut_->height = image.height;
      dut_->min_score = static_cast<uint32_t>(test.frames[next_frame].min_score);
    } else {
      // size inputs matter only with frame_start
      dut_->width = random_.uniform(0, 2047);
      dut_->height = random_.uniform(0, 1023);
      dut_->min_score = static_cast<uint32_t>(random_.next() & kMinScoreMax);
    }
    dut_->pixel_valid = pixel_valid;
    if (feeding && fed < static_cast<long>(feeding_plan->image.pixels.size()))
      dut_->pixel = feeding_plan->image.pixels[fed];
    else if (starting && preoffered && next_image)
      dut_->pixel = next_image->pixels[0];
    else
      dut_->pixel = static_cast<uint8_t>(random_.uniform(0, 255));
    dut_->cand_ready = cand_ready;
    dut_->eval();

    // reset in mid-traffic, asserted asynchronously inside the cycle
    bool do_reset = false;
    int reset_frame = -1;
    for (int i = 0; i <= current_ && reset_frame < 0; i++)
      if (frames_[i].plan->reset != ResetWhen::Never) reset_frame = i;
    if (!reset_done && reset_frame >= 0) {
      const FrameState& frame = frames_[reset_frame];
      bool ended = frame.pixels == static_cast<long>(frame.plan->image.pixels.size());
      switch (frame.plan->reset) {
        case ResetWhen::AtPixel: do_reset = feeding && current_ == reset_frame && fed >= frame.plan->reset_pixel; break;
        case ResetWhen::WhileDoneWaiting: do_reset = ended && owing_ == reset_frame && !done_high_ && cycle_ > frame.end_cycle + 2; break;
        case ResetWhen::OnFrameDone: do_reset = done_high_ && owing_ == reset_frame; break;
        case ResetWhen::WhileIdle: do_reset = ended && !feeding && !starting && owing_ < 0 && queue_.empty() && cycle_ > frame.end_cycle + 4; break;
        default: break;
      }
    }
    if (do_reset) {
      const FramePlan& plan = *frames_[reset_frame].plan;
      reset_done = true;
      activity.resets++;
      check_outputs(enable);
      dut_->rst_n = 0;
      dut_->eval();
      for (int i = 0; i < plan.reset_length; i++) {
        check_in_reset();
        dut_->clk_en = random_.chance(0.5);
        dut_->pixel_valid = 1;
        dut_->frame_start = random_.chance(0.5);
        dut_->cand_ready = random_.chance(0.5);
        dut_->eval();
        check_in_reset();
        clock();
      }
      check_in_reset();
      dut_->rst_n = 1;
      dut_->eval();
      for (int i = 0; i <= current_; i++)
        if (!frames_[i].done_seen && !frames_[i].abandoned) frames_[i].reset = true;
      queue_.clear();
      open_ = false;
      owing_ = -1;
      done_high_ = false;
      feeding = false;
      valid_held = false;
      starting = false;
      preoffered = false;
      last_valid_ = false;
      after_end = 1000000;
      if (next_frame < test.frames.size()) start_first_cycle = true;
      continue;
    }

    check_outputs(enable);

    // transfers at this edge
    bool pop = enable && dut_->cand_valid && cand_ready;
    bool step = enable && pixel_valid && dut_->pixel_ready;
    bool start_taken = enable && frame_start;
    if (start_first_cycle && dut_->pixel_ready) error("pixel taken in the first cycle after reset before frame_start");

    last_valid_ = dut_->cand_valid;
    last_transfer_ = pop;
    last_x_ = dut_->cand_x;
    last_y_ = dut_->cand_y;
    last_key_ = dut_->cand_key;

    clock();

    if (feeding) {
      if (pixel_valid && !step) valid_held = true;
      if (step) valid_held = false;
    }
    if (!feeding) after_end++;

    if (enable) {
      uint64_t now = enabled_cycles_++;

      if (pop && queue_.empty()) {
        error("candidate (" + std::to_string(last_x_) + ", " + std::to_string(last_y_) + ", key " +
              std::to_string(last_key_) + ") transferred that the model does not have");
      } else if (pop) {
        QueueEntry head = queue_.front();
        queue_.pop_front();
        FrameState& frame = frames_[head.frame];
        frame.delivered++;
        frame.last_transfer_enabled = now;
      }

      if (step && !start_first_cycle && open_) {
        FrameState& frame = frames_[current_];
        const Image& image = frame.plan->image;
        long index = frame.pixels;
        if (frame.pushed < frame.entry.size() && frame.entry[frame.pushed] == index) {
          queue_.push_back({current_, frame.expected[frame.pushed]});
          frame.pushed++;
        }
        if (index == static_cast<long>(image.height - 14) * image.width + image.width - 1) {
          frame.decided = true;
          frame.decided_enabled = now;
          owing_ = current_;
        }
        frame.pixels++;
        fed++;
        if (frame.pixels == static_cast<long>(image.pixels.size())) {
          frame.end_cycle = cycle_;
          open_ = false;
          feeding = false;
          after_end = 0;
          if (next_frame < test.frames.size()) gap = test.frames[next_frame].gap;
        }
      }

      // frame_done pulse, then its schedule
      if (done_high_ && now == done_due_) {
        done_high_ = false;
        frames_[owing_].done_seen = true;
        owing_ = -1;
      }
      if (owing_ >= 0 && !done_high_) {
        FrameState& frame = frames_[owing_];
        if (frame.delivered == frame.pushed) {
          uint64_t due = std::max(frame.decided_enabled, frame.delivered ? frame.last_transfer_enabled : 0) + 2;
          if (now + 1 == due) {
            done_high_ = true;
            done_due_ = due;
          }
        }
      }

      if (start_taken) {
        if (test.check_frame_period && have_last_start && !abandon_now) {
          const Image& previous = frames_[current_].plan->image;
          uint64_t expected_period = static_cast<uint64_t>(previous.width) * previous.height + 1;
          if (cycle_ - last_start_cycle != expected_period)
            error("frame period " + std::to_string(cycle_ - last_start_cycle) + " cycles, expected " +
                  std::to_string(expected_period));
        }
        last_start_cycle = cycle_;
        have_last_start = true;
        if (open_ && current_ >= 0) {
          frames_[current_].abandoned = true;
          activity.abandoned++;
        }
        current_ = static_cast<int>(next_frame++);
        open_ = true;
        feeding = true;
        fed = 0;
        valid_held = preoffered;
        preoffered = false;
        starting = false;
        after_end = 0;
      }
    }
    start_first_cycle = false;

    // finished when every frame has been fed and everything has drained
    if (next_frame >= test.frames.size() && !feeding && !starting && queue_.empty() && owing_ < 0 && !done_high_) {
      if (++idle_tail > 40) break;
    } else {
      idle_tail = 0;
    }
  }

  // every frame complete
  for (size_t i = 0; i < frames_.size(); i++) {
    const FrameState& frame = frames_[i];
    if (frame.reset) continue;
    if (frame.abandoned) {
      if (frame.delivered != frame.pushed)
        error("abandoned frame " + std::to_string(i) + " delivered " + std::to_string(frame.delivered) + " of " +
              std::to_string(frame.pushed) + " queued candidates");
      if (frame.done_seen != frame.decided) error("abandoned frame " + std::to_string(i) + " frame_done mismatch");
      continue;
    }
    if (frame.delivered != frame.expected.size())
      error("frame " + std::to_string(i) + " delivered " + std::to_string(frame.delivered) + " of " +
            std::to_string(frame.expected.size()) + " candidates");
    if (!frame.done_seen) error("frame " + std::to_string(i) + " gave no frame_done");
  }
  activity.cycles = cycle_;
  return errors_ == 0;
}

// Suites

struct Summary {
  int passed = 0, failed = 0;
};

std::string size_name(int width, int height) { return std::to_string(width) + "x" + std::to_string(height); }

void report(Summary& summary, const Test& test, bool ok, const Bench::Activity& activity, double seconds) {
  long candidates = 0, ties = 0, pixels = 0;
  for (const FramePlan& plan : test.frames) {
    auto expected = lapwing::detect_candidates(plan.image, plan.min_score);
    candidates += static_cast<long>(expected.size());
    ties += tie_count(plan.image, expected);
    pixels += static_cast<long>(plan.image.pixels.size());
  }
  std::printf("%s %-22s frames %zu pixels %ld candidates %ld tied %ld | cycles %llu held %ld full %ld done %ld abandoned %ld "
              "resets %ld (%.1f s)\n",
              ok ? "PASS" : "FAIL", test.name.c_str(), test.frames.size(), pixels, candidates, ties,
              static_cast<unsigned long long>(activity.cycles), activity.held_cycles, activity.full_cycles,
              activity.done_pulses, activity.abandoned, activity.resets, seconds);
  (ok ? summary.passed : summary.failed)++;
}

FramePlan plan_of(Image image, int32_t min_score = 256) {
  FramePlan plan;
  plan.image = std::move(image);
  plan.min_score = min_score;
  return plan;
}

// Random sizes, contents, thresholds, stress and frame_start timing
void add_random_tests(std::vector<Test>& tests, uint64_t seed, int rounds, long max_area) {
  Random random{seed};
  for (int round = 0; round < rounds; round++) {
    Test test;
    test.name = "random-" + std::to_string(round);
    test.stress = {random.chance(0.4) ? 1.0 : 0.6, random.chance(0.4) ? 1.0 : 0.4, random.chance(0.4) ? 1.0 : 0.75};
    int frames = random.uniform(2, 4);
    for (int frame = 0; frame < frames; frame++) {
      int width, height;
      do {
        width = 64 * random.uniform(2, 20);
        height = 32 * random.uniform(2, 25);
      } while (static_cast<long>(width) * height > max_area);
      int kind = random.uniform(0, 2);
      Image image = kind == 0 ? scene(width, height, random.next())
                  : kind == 1 ? noise(width, height, random.next())
                              : plateaus(width, height, random.next());
      FramePlan plan = plan_of(std::move(image), random.chance(0.5) ? 256 : random.uniform(0, 5000));
      plan.gap = random.uniform(0, 3);
      if (random.chance(0.25)) plan.abandon_at = random.uniform(0, width * height - 1);
      plan.abandon_with_pixel = random.chance(0.5);
      if (frame == 0 && random.chance(0.3)) {
        plan.reset = ResetWhen::AtPixel;
        plan.reset_pixel = random.uniform(0, width * height - 1);
      }
      test.frames.push_back(std::move(plan));
    }
    tests.push_back(std::move(test));
  }
}

std::vector<Test> ci_tests(const std::string& scene_dir, uint64_t seed, Summary& summary) {
  std::vector<Test> tests;
  const Stress full;
  const Stress stressed{0.7, 0.6, 0.8};
  const Stress heavy{0.5, 0.3, 0.6};

  // normal operation on scene frames, at full rate and back to back
  for (auto size : std::vector<std::pair<int, int>>{{128, 64}, {1280, 64}, {256, 800}}) {
    Test test;
    test.name = "scene-" + size_name(size.first, size.second);
    test.stress = full;
    test.check_frame_period = true;
    for (int frame = 0; frame < 2; frame++) {
      Image image;
      std::string path = scene_dir + "/" + size_name(size.first, size.second) + "/L" +
                         (frame == 0 ? std::string("0000") : std::string("0001")) + ".pgm";
      if (!read_scene(path, image)) {
        std::printf("FAIL %-22s cannot read %s\n", test.name.c_str(), path.c_str());
        summary.failed++;
        test.frames.clear();
        break;
      }
      test.frames.push_back(plan_of(std::move(image)));
    }
    if (!test.frames.empty()) tests.push_back(std::move(test));
  }

  // frame sizes under bubbles, stalls and clock-enable gaps
  {
    Test test;
    test.name = "sizes-stressed";
    test.stress = stressed;
    int index = 0;
    for (auto size : std::vector<std::pair<int, int>>{{128, 64}, {192, 96}, {1280, 64}, {128, 800}, {640, 160}, {256, 800}, {128, 64}}) {
      FramePlan plan = plan_of(scene(size.first, size.second, seed + 10 + index++));
      plan.gap = index % 3;
      test.frames.push_back(std::move(plan));
    }
    tests.push_back(std::move(test));
  }

  // thresholds
  {
    Image image = scene(256, 128, seed + 20);
    auto reference = lapwing::detect_candidates(image, 1);
    int32_t exact = reference.empty() ? 1000
                                      : lapwing::harris_score(image, reference[reference.size() / 2].x,
                                                              reference[reference.size() / 2].y);
    Test test;
    test.name = "min-score";
    test.stress = stressed;
    for (int32_t min_score : {0, 1, 256, exact, exact + 1, kMinScoreMax, 0})
      test.frames.push_back(plan_of(image, min_score));
    tests.push_back(std::move(test));
  }

  // equal-key plateaus and quantization ties
  {
    Test test;
    test.name = "ties";
    test.stress = stressed;
    test.frames.push_back(plan_of(plateaus(256, 128, seed + 30), 0));
    test.frames.push_back(plan_of(plateaus(128, 64, seed + 31), 1));
    test.frames.push_back(plan_of(plateaus(1280, 64, seed + 32), 256));
    test.frames.push_back(plan_of(noise(256, 96, seed + 33), 0));
    tests.push_back(std::move(test));
  }

  // dense candidates against a slow consumer keep the queue full
  {
    Test test;
    test.name = "queue-full";
    test.stress = heavy;
    test.frames.push_back(plan_of(noise(192, 64, seed + 40), 0));
    test.frames.push_back(plan_of(noise(128, 96, seed + 41), 0));
    tests.push_back(std::move(test));
  }

  // flat frames have no candidates
  {
    Test test;
    test.name = "flat";
    test.stress = stressed;
    test.frames.push_back(plan_of(blank(128, 64, 0), 0));
    test.frames.push_back(plan_of(blank(256, 64, 255), 0));
    tests.push_back(std::move(test));
  }

  // frame_start rules
  {
    Test test;
    test.name = "frame-start-rules";
    test.stress = {0.8, 0.7, 0.85};
    Image a = scene(256, 128, seed + 50), b = noise(128, 64, seed + 51), c = scene(192, 96, seed + 52);
    auto decided = [](const Image& image) { return static_cast<long>(image.height - 14) * image.width + image.width - 1; };

    FramePlan plan = plan_of(a);
    plan.abandon_at = 5000;  // before the last deciding pixel: no frame_done
    test.frames.push_back(plan);
    plan = plan_of(b, 0);
    plan.abandon_at = decided(b);  // with the deciding pixel: frame_done is owed
    test.frames.push_back(plan);
    plan = plan_of(c);
    plan.abandon_at = decided(c) + 1;
    plan.abandon_with_pixel = false;
    test.frames.push_back(plan);
    plan = plan_of(a);
    plan.abandon_at = decided(a) - 1;
    test.frames.push_back(plan);
    plan = plan_of(b, 0);
    plan.abandon_at = 0;  // frame_start again before any pixel
    plan.abandon_with_pixel = false;
    test.frames.push_back(plan);
    plan = plan_of(b, 0);
    plan.stall_from = decided(b) - 300;  // the next frame starts while this frame_done waits
    plan.stall_to = static_cast<long>(b.pixels.size());
    plan.stall_after_end = 60;
    test.frames.push_back(plan);
    plan = plan_of(c);
    plan.stall_from = decided(c) - 400;
    plan.stall_to = static_cast<long>(c.pixels.size());
    plan.stall_after_end = 30;
    test.frames.push_back(plan);
    test.frames.push_back(plan_of(a));
    tests.push_back(std::move(test));
  }

  // resets in mid-traffic, each followed by a frame_start in the first cycle
  {
    Test test;
    test.name = "reset";
    test.stress = stressed;
    Image a = noise(128, 64, seed + 60), b = scene(256, 96, seed + 61);
    FramePlan plan = plan_of(a, 0);
    plan.reset = ResetWhen::AtPixel;
    plan.reset_pixel = 3000;
    plan.stall_from = 2500;
    plan.stall_to = 4000;
    test.frames.push_back(plan);
    plan = plan_of(b);
    plan.reset = ResetWhen::Never;
    test.frames.push_back(plan);
    test.frames.push_back(plan_of(noise(192, 64, seed + 62), 0));
    tests.push_back(std::move(test));

    Test waiting = tests.back();
    waiting.name = "reset-done-waiting";
    waiting.frames[0].reset = ResetWhen::WhileDoneWaiting;
    waiting.frames[0].stall_from = 6000;
    waiting.frames[0].stall_to = 1 << 30;
    waiting.frames[0].stall_after_end = 200;
    tests.push_back(waiting);

    Test on_done = tests.back();
    on_done.name = "reset-on-frame-done";
    on_done.frames[0].reset = ResetWhen::OnFrameDone;
    on_done.frames[0].stall_from = -1;
    on_done.frames[0].stall_to = -1;
    on_done.frames[0].stall_after_end = 0;
    tests.push_back(on_done);

    Test idle = tests.back();
    idle.name = "reset-idle";
    idle.frames[0].reset = ResetWhen::WhileIdle;
    idle.frames[1].gap = 20;
    tests.push_back(idle);
  }

  add_random_tests(tests, seed + 70, 10, 160000);
  return tests;
}

std::vector<Test> long_tests(const std::string& scene_dir, uint64_t seed, Summary& summary) {
  std::vector<Test> tests;
  {
    Test test;
    test.name = "scene-1280x800";
    test.check_frame_period = true;
    for (int frame = 0; frame < 3; frame++) {
      Image image;
      std::string path = scene_dir + "/1280x800/L000" + std::to_string(frame) + ".pgm";
      if (!read_scene(path, image)) {
        std::printf("FAIL %-22s cannot read %s\n", test.name.c_str(), path.c_str());
        summary.failed++;
        test.frames.clear();
        break;
      }
      test.frames.push_back(plan_of(std::move(image)));
    }
    if (!test.frames.empty()) tests.push_back(std::move(test));
  }
  {
    Test test;
    test.name = "full-size-stressed";
    test.stress = {0.7, 0.5, 0.8};
    test.frames.push_back(plan_of(scene(1280, 800, seed + 100)));
    test.frames.push_back(plan_of(noise(1280, 800, seed + 101), 0));
    test.frames.push_back(plan_of(plateaus(1280, 800, seed + 102), 1));
    tests.push_back(std::move(test));
  }

  add_random_tests(tests, seed + 300, 60, 1024000);

  // every legal size, scene or noise, in random order of stress
  Random random{seed + 200};
  for (int width = 128; width <= 1280; width += 64) {
    Test test;
    test.name = "width-" + std::to_string(width);
    test.stress = {random.chance(0.5) ? 1.0 : 0.7, random.chance(0.5) ? 1.0 : 0.5, random.chance(0.5) ? 1.0 : 0.8};
    for (int height = 64; height <= 800; height += 32 * random.uniform(1, 6)) {
      FramePlan plan = plan_of(random.chance(0.3) ? noise(width, height, random.next()) : scene(width, height, random.next()),
                               random.chance(0.5) ? 256 : random.uniform(0, 3000));
      plan.gap = random.uniform(0, 3);
      test.frames.push_back(std::move(plan));
    }
    tests.push_back(std::move(test));
  }
  return tests;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string suite = "ci", scene_dir;
  uint64_t seed = 1;
  for (int i = 1; i + 1 < argc; i += 2) {
    std::string option = argv[i], value = argv[i + 1];
    if (option == "--suite") suite = value;
    else if (option == "--seed") seed = std::strtoull(value.c_str(), nullptr, 10);
    else if (option == "--scenes") scene_dir = value;
  }

  Summary summary;
  std::vector<Test> tests;
  if (suite == "ci") tests = ci_tests(scene_dir, seed, summary);
  else if (suite == "long") tests = long_tests(scene_dir, seed, summary);
  else {
    std::printf("unknown suite %s\n", suite.c_str());
    summary.failed++;
  }

  for (size_t i = 0; i < tests.size(); i++) {
    auto begin = std::chrono::steady_clock::now();
    Bench bench(tests[i].name, seed * 1000 + i);
    bool ok = bench.run(tests[i]);
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
    report(summary, tests[i], ok, bench.activity, seconds);
  }

  std::printf("%d passed, %d failed\n", summary.passed, summary.failed);
  return summary.failed == 0 && summary.passed > 0 ? 0 : 1;
}
