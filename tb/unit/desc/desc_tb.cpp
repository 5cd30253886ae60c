// Descriptor sampler testbench against the bit-exact model
#include <algorithm>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <stdexcept>
#include <string>
#include <vector>

#include <verilated.h>

#include "Vlw_descriptor_sampler.h"
#include "lapwing/model.hpp"

using lapwing::Candidate;
using lapwing::Descriptor;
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

Image noise(int width, int height, uint64_t seed) {
  Random random{seed};
  Image image = blank(width, height, 0);
  for (uint8_t& pixel : image.pixels) pixel = static_cast<uint8_t>(random.uniform(0, 255));
  return image;
}

// Four bands of 160 columns: random blocks, a uniform level, a texture of
// period four (every cell has the same sum, so the patch is flat without
// being uniform), and 0/255 blocks for the largest norms.
Image bands(uint64_t seed) {
  Random random{seed};
  Image image = blank(640, 192, 0);
  for (int y = 0; y < 192; y++)
    for (int x = 0; x < 160; x++) plot(image, x, y, ((x / 5 + y / 7) * 37 + random.uniform(0, 40)) & 255);
  for (int y = 0; y < 192; y++)
    for (int x = 160; x < 320; x++) plot(image, x, y, 77);
  int tile[4][4];
  for (auto& row : tile)
    for (int& value : row) value = random.uniform(0, 255);
  for (int y = 0; y < 192; y++)
    for (int x = 320; x < 480; x++) plot(image, x, y, tile[y % 4][x % 4]);
  for (int y = 0; y < 192; y += 4)
    for (int x = 480; x < 640; x += 4) {
      int level = random.chance(0.5) ? 255 : 0;
      for (int dy = 0; dy < 4; dy++)
        for (int dx = 0; dx < 4; dx++) plot(image, x + dx, y + dy, level);
    }
  return image;
}

struct Point {
  int x, y;
};

// keypoints whose patches stay inside columns [left, right) of the band, all four alignments
std::vector<Point> band_points(int left, int right, int height, Random& random, int count) {
  std::vector<Point> points;
  for (int i = 0; i < count; i++) {
    int x = random.uniform(left + 16, right - 17);
    x = (x & ~3) + (i % 4);
    if (x > right - 17) x -= 4;
    points.push_back({x, random.uniform(16, height - 17)});
  }
  return points;
}

// Test plan

enum class ResetWhen { Never, InPatchData, InWriteStall, OnDescDone, WhileRequesting };

struct ListPlan {
  std::shared_ptr<const Image> image;
  std::vector<Point> points;
  int gap = 0;  // cycles without a list before this one is shown
};

struct Stress {
  double clock_enable = 1.0;
  double grant = 1.0;
  bool grant_held = false;
  double request_ready = 1.0;
  int latency_max = 0;
  double data_valid = 1.0;
  double write_ready = 1.0;
  bool scramble = false;  // list_count after the grant, and list_x/y outside their read cycle, are random
};

struct Test {
  std::string name;
  Stress stress;
  std::vector<ListPlan> lists;
  bool check_cycles = false;  // memory answers at once and every write is taken
  ResetWhen reset = ResetWhen::Never;
  int reset_list = 0, reset_keypoint = 0;
};

struct Activity {
  uint64_t cycles = 0;
  long keypoints = 0, flat = 0, writes = 0, requests = 0, resets = 0, write_stalls = 0, memory_waits = 0;
  long alignment[4] = {0, 0, 0, 0};
};

enum class State { Idle, Requesting, Working };

class Bench {
 public:
  Bench(const std::string& name, uint64_t seed) : name_(name), random_{seed}, seed_(seed) {
    // Flops and RAM words without a reset start random, so stale state cannot hide.
    context_ = std::make_unique<VerilatedContext>();
    context_->randReset(2);
    context_->randSeed(static_cast<int>(seed % 1000000007));
    dut_ = std::make_unique<Vlw_descriptor_sampler>(context_.get());
  }

  bool run(const Test& test);
  Activity activity;

 private:
  void error(const std::string& message) {
    errors_++;
    if (errors_ <= 8)
      std::printf("  %s seed %llu cycle %llu: %s\n", name_.c_str(), static_cast<unsigned long long>(seed_),
                  static_cast<unsigned long long>(cycle_), message.c_str());
  }

  void clock() {
    dut_->clk = 1;
    dut_->eval();
    dut_->clk = 0;
    dut_->eval();
    cycle_++;
  }

  void check_in_reset();
  void restart_after_reset();

  std::string name_;
  Random random_;
  uint64_t seed_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vlw_descriptor_sampler> dut_;
  uint64_t cycle_ = 0, enabled_cycles_ = 0;
  long errors_ = 0;

  // list source
  int list_ = -1;          // list shown, -1 for none
  int list_gap_ = 0;
  uint32_t list_x_ = 0, list_y_ = 0;
  bool list_data_valid_ = false;
  uint32_t flight_x_ = 0, flight_y_ = 0;  // read taken at the last enabled edge
  bool flight_valid_ = false;

  // sampler as the bench expects it
  State state_ = State::Idle;
  int count_ = 0;
  std::vector<Descriptor> expected_;
  int write_index_ = 0, write_element_ = 0;
  bool done_high_ = false, done_scheduled_ = false;
  uint64_t done_due_ = 0;
  bool count_known_ = false;
  uint32_t count_latched_ = 0;

  // patch port
  int requested_ = 0;      // requests accepted for this list
  bool data_phase_ = false;
  int words_left_ = 0, word_ = 0, words_per_line_ = 0, latency_ = 0;
  Point patch_origin_{0, 0};
  bool data_held_ = false;
  long memory_cycles_ = 0;
  uint64_t grant_enabled_ = 0;
  long fetch_cycles_ = 0;

  // previous outputs, for the hold rules
  bool last_request_valid_ = false, last_request_taken_ = false;
  uint32_t last_x0_ = 0, last_y0_ = 0;
  bool last_write_valid_ = false, last_write_taken_ = false;
  uint32_t last_write_index_ = 0, last_write_element_ = 0, last_write_byte_ = 0, last_write_zero_ = 0;
};

void Bench::check_in_reset() {
  if (dut_->set_request) error("set_request high in reset");
  if (dut_->list_read_en) error("list_read_en high in reset");
  if (dut_->list_release) error("list_release high in reset");
  if (dut_->busy) error("busy high in reset");
  if (dut_->patch_req_valid) error("patch_req_valid high in reset");
  if (dut_->patch_data_ready) error("patch_data_ready high in reset");
  if (dut_->desc_write_valid) error("desc_write_valid high in reset");
  if (dut_->desc_done) error("desc_done high in reset");
}

void Bench::restart_after_reset() {
  state_ = State::Idle;
  write_index_ = write_element_ = 0;
  done_high_ = done_scheduled_ = false;
  count_known_ = false;
  requested_ = 0;
  data_phase_ = false;
  data_held_ = false;
  last_request_valid_ = last_write_valid_ = false;
}

uint32_t patch_word(const Image& image, int x0, int y0, int line, int word) {
  int column = (x0 / 4 + word) * 4;
  uint32_t value = 0;
  for (int byte = 0; byte < 4; byte++) value |= static_cast<uint32_t>(image.at(column + byte, y0 + line)) << (8 * byte);
  return value;
}

bool Bench::run(const Test& test) {
  // expected descriptors
  std::vector<std::vector<Descriptor>> descriptors;
  for (const ListPlan& list : test.lists) {
    std::vector<Descriptor> list_descriptors;
    for (const Point& point : list.points) {
      list_descriptors.push_back(lapwing::describe(*list.image, point.x, point.y));
      activity.keypoints++;
      activity.alignment[(point.x - 16) % 4]++;
      activity.flat += list_descriptors.back().zero;
    }
    descriptors.push_back(std::move(list_descriptors));
  }

  // a falling edge on rst_n, because the simulator starts with random flops
  dut_->clk = 0;
  dut_->rst_n = 1;
  dut_->eval();
  dut_->rst_n = 0;
  dut_->clk_en = 1;
  dut_->list_valid = 0;
  dut_->set_grant = 0;
  dut_->patch_req_ready = 0;
  dut_->patch_data_valid = 0;
  dut_->desc_write_ready = 0;
  dut_->eval();
  for (int i = 0; i < 4; i++) {
    check_in_reset();
    clock();
  }
  dut_->rst_n = 1;
  dut_->eval();

  size_t next_list = 0;
  list_gap_ = test.lists.empty() ? 0 : test.lists[0].gap;
  long total_keypoints = 0;
  for (const ListPlan& list : test.lists) total_keypoints += static_cast<long>(list.points.size());
  const uint64_t cycle_limit = cycle_ + 4000 * static_cast<uint64_t>(total_keypoints + test.lists.size()) + 100000;
  bool reset_done = false;
  bool first_after_reset = false;
  int idle_tail = 0;

  while (true) {
    if (cycle_ > cycle_limit) {
      error("time-out in state " + std::to_string(static_cast<int>(state_)) + ", list " + std::to_string(list_) +
            ", keypoint " + std::to_string(write_index_));
      break;
    }

    // list source
    if (list_ < 0 && next_list < test.lists.size()) {
      if (list_gap_ > 0) list_gap_--;
      else list_ = static_cast<int>(next_list++);
    }
    const ListPlan* list = list_ >= 0 ? &test.lists[list_] : nullptr;

    // stimulus
    bool enable = first_after_reset || random_.chance(test.stress.clock_enable);
    dut_->clk_en = enable;
    dut_->list_valid = list != nullptr;
    bool scramble_count = !list || (test.stress.scramble && state_ == State::Working);
    dut_->list_count = scramble_count ? static_cast<uint32_t>(random_.uniform(0, 1023)) : static_cast<uint32_t>(list->points.size());
    bool scramble_data = test.stress.scramble && !list_data_valid_;
    dut_->list_x = scramble_data ? static_cast<uint32_t>(random_.uniform(0, 2047)) : list_x_;
    dut_->list_y = scramble_data ? static_cast<uint32_t>(random_.uniform(0, 1023)) : list_y_;
    dut_->list_key = static_cast<uint32_t>(random_.uniform(0, 65535));
    dut_->set_grant = first_after_reset || test.stress.grant_held || random_.chance(test.stress.grant);
    if (test.reset == ResetWhen::WhileRequesting && !reset_done && list_ == test.reset_list && state_ == State::Requesting)
      dut_->set_grant = 0;
    dut_->patch_req_ready = first_after_reset || random_.chance(test.stress.request_ready);
    dut_->desc_write_ready = first_after_reset || random_.chance(test.stress.write_ready);

    bool data_valid = false;
    uint32_t data = static_cast<uint32_t>(random_.next());
    if (data_phase_) {
      if (latency_ > 0) {
        if (enable) latency_--;
      } else {
        data_valid = data_held_ || random_.chance(test.stress.data_valid);
      }
      int line = word_ / words_per_line_, column = word_ % words_per_line_;
      if (data_valid) data = patch_word(*test.lists[list_].image, patch_origin_.x, patch_origin_.y, line, column);
    }
    dut_->patch_data_valid = data_valid;
    dut_->patch_data = data;
    dut_->eval();

    // reset in mid-traffic
    bool do_reset = false;
    if (!reset_done && list_ == test.reset_list && test.reset != ResetWhen::Never) {
      switch (test.reset) {
        case ResetWhen::InPatchData: do_reset = data_phase_ && requested_ == test.reset_keypoint + 1 && word_ > 100; break;
        case ResetWhen::InWriteStall:
          do_reset = dut_->desc_write_valid && !dut_->desc_write_ready && write_index_ == test.reset_keypoint && write_element_ > 20;
          break;
        case ResetWhen::OnDescDone: do_reset = done_high_; break;
        case ResetWhen::WhileRequesting: do_reset = state_ == State::Requesting && !dut_->set_grant; break;
        default: break;
      }
    }
    if (do_reset) {
      reset_done = true;
      activity.resets++;
      dut_->rst_n = 0;
      dut_->eval();
      for (int i = 0; i < 3; i++) {
        check_in_reset();
        dut_->clk_en = random_.chance(0.5);
        dut_->set_grant = 1;
        dut_->patch_req_ready = 1;
        dut_->desc_write_ready = 1;
        dut_->eval();
        check_in_reset();
        clock();
      }
      dut_->rst_n = 1;
      dut_->eval();
      restart_after_reset();
      first_after_reset = true;
      continue;
    }

    // outputs against the expected state
    if (dut_->set_request != (state_ == State::Requesting))
      error("set_request " + std::to_string(dut_->set_request) + ", expected " + std::to_string(state_ == State::Requesting));
    if (dut_->busy != (state_ == State::Working))
      error("busy " + std::to_string(dut_->busy) + ", expected " + std::to_string(state_ == State::Working));
    if (dut_->desc_done != done_high_)
      error("desc_done " + std::to_string(dut_->desc_done) + ", expected " + std::to_string(done_high_));
    if (dut_->list_release != done_high_)
      error("list_release " + std::to_string(dut_->list_release) + ", expected " + std::to_string(done_high_));
    if (count_known_ && dut_->desc_count != count_latched_)
      error("desc_count " + std::to_string(dut_->desc_count) + ", expected " + std::to_string(count_latched_));
    if (dut_->patch_data_ready != data_phase_)
      error("patch_data_ready " + std::to_string(dut_->patch_data_ready) + " with the data phase " +
            (data_phase_ ? "open" : "closed"));
    if (dut_->patch_req_valid && (data_phase_ || state_ != State::Working || requested_ >= count_))
      error("patch request while " + std::string(data_phase_ ? "data is outstanding" : "no keypoint is left"));
    if (dut_->list_read_en && (state_ != State::Working || dut_->list_read_index >= static_cast<uint32_t>(count_)))
      error("list read of index " + std::to_string(dut_->list_read_index) + " outside the granted list");
    if (dut_->desc_write_valid && state_ != State::Working) error("descriptor write outside a granted list");

    // hold rules
    if (last_request_valid_ && !last_request_taken_ &&
        (!dut_->patch_req_valid || dut_->patch_req_x0 != last_x0_ || dut_->patch_req_y0 != last_y0_))
      error("patch request changed or dropped while not accepted");
    if (last_write_valid_ && !last_write_taken_ &&
        (!dut_->desc_write_valid || dut_->desc_write_index != last_write_index_ ||
         dut_->desc_write_element != last_write_element_ || dut_->desc_write_byte != last_write_byte_ ||
         dut_->desc_write_zero != last_write_zero_))
      error("descriptor write changed or dropped while not accepted");

    bool request_taken = enable && dut_->patch_req_valid && dut_->patch_req_ready;
    bool data_taken = enable && data_valid && dut_->patch_data_ready;
    bool write_taken = enable && dut_->desc_write_valid && dut_->desc_write_ready;
    bool grant_taken = enable && dut_->set_request && dut_->set_grant;
    bool read = enable && dut_->list_read_en;
    uint32_t read_index = dut_->list_read_index;
    if (enable && dut_->desc_write_valid && !dut_->desc_write_ready) activity.write_stalls++;
    if (enable && data_phase_ && !data_valid) memory_cycles_++, activity.memory_waits++;

    last_request_valid_ = dut_->patch_req_valid;
    last_request_taken_ = request_taken;
    last_x0_ = dut_->patch_req_x0;
    last_y0_ = dut_->patch_req_y0;
    last_write_valid_ = dut_->desc_write_valid;
    last_write_taken_ = write_taken;
    last_write_index_ = dut_->desc_write_index;
    last_write_element_ = dut_->desc_write_element;
    last_write_byte_ = dut_->desc_write_byte;
    last_write_zero_ = dut_->desc_write_zero;

    // descriptor byte against the model
    if (write_taken) {
      activity.writes++;
      if (write_index_ >= count_) {
        error("write beyond the list, index " + std::to_string(dut_->desc_write_index));
      } else {
        const Descriptor& descriptor = descriptors[list_][write_index_];
        int expected_byte = descriptor.v[write_element_];
        int got_byte = static_cast<int8_t>(dut_->desc_write_byte);
        if (dut_->desc_write_index != static_cast<uint32_t>(write_index_) ||
            dut_->desc_write_element != static_cast<uint32_t>(write_element_) || got_byte != expected_byte ||
            dut_->desc_write_zero != descriptor.zero) {
          const Point& point = test.lists[list_].points[write_index_];
          error("list " + std::to_string(list_) + " keypoint " + std::to_string(write_index_) + " at (" +
                std::to_string(point.x) + ", " + std::to_string(point.y) + "): expected element " +
                std::to_string(write_element_) + " = " + std::to_string(expected_byte) + " zero " +
                std::to_string(descriptor.zero) + ", got index " + std::to_string(dut_->desc_write_index) + " element " +
                std::to_string(dut_->desc_write_element) + " = " + std::to_string(got_byte) + " zero " +
                std::to_string(dut_->desc_write_zero));
        }
      }
      if (++write_element_ == 64) {
        write_element_ = 0;
        write_index_++;
      }
    }

    // patch request against the list
    if (request_taken) {
      activity.requests++;
      if (requested_ < count_ && list_ >= 0) {
        const Point& point = test.lists[list_].points[requested_];
        if (dut_->patch_req_x0 != static_cast<uint32_t>(point.x - 16) || dut_->patch_req_y0 != static_cast<uint32_t>(point.y - 16))
          error("list " + std::to_string(list_) + " keypoint " + std::to_string(requested_) + ": patch request (" +
                std::to_string(dut_->patch_req_x0) + ", " + std::to_string(dut_->patch_req_y0) + "), expected (" +
                std::to_string(point.x - 16) + ", " + std::to_string(point.y - 16) + ")");
        patch_origin_ = {point.x - 16, point.y - 16};
      } else {
        patch_origin_ = {static_cast<int>(dut_->patch_req_x0), static_cast<int>(dut_->patch_req_y0)};
      }
      requested_++;
    }

    clock();

    if (enable) {
      uint64_t now = enabled_cycles_++;

      // list read data, two enabled cycles after the read
      list_data_valid_ = flight_valid_;
      if (flight_valid_) {
        list_x_ = flight_x_;
        list_y_ = flight_y_;
      }
      flight_valid_ = read;
      if (read) {
        if (list && read_index < list->points.size()) {
          flight_x_ = static_cast<uint32_t>(list->points[read_index].x);
          flight_y_ = static_cast<uint32_t>(list->points[read_index].y);
        } else {
          flight_x_ = static_cast<uint32_t>(random_.uniform(0, 2047));
          flight_y_ = static_cast<uint32_t>(random_.uniform(0, 1023));
        }
      }

      // patch data
      if (data_phase_) {
        if (data_taken) {
          data_held_ = false;
          word_++;
          if (--words_left_ == 0) {
            data_phase_ = false;
            fetch_cycles_ += 4 + 32 * words_per_line_;
          }
        } else if (data_valid) {
          data_held_ = true;
        }
      }
      if (request_taken) {
        int words = (patch_origin_.x % 4 == 0) ? 8 : 9;
        bool inside = patch_origin_.x >= 0 && patch_origin_.y >= 0 && list_ >= 0 &&
                      (patch_origin_.x / 4 + words) * 4 <= test.lists[list_].image->width &&
                      patch_origin_.y + 32 <= test.lists[list_].image->height;
        if (!inside) error("patch request outside the frame, no data can be given");
        if (inside) {
          data_phase_ = true;
          words_per_line_ = (patch_origin_.x % 4 == 0) ? 8 : 9;
          words_left_ = 32 * words_per_line_;
          word_ = 0;
          latency_ = test.stress.latency_max ? random_.uniform(0, test.stress.latency_max) : 0;
          data_held_ = false;
        }
      }

      // desc_done and list_release
      if (done_high_ && now == done_due_) {
        done_high_ = false;
        done_scheduled_ = false;
        state_ = State::Idle;
        if (test.check_cycles && count_ > 0) {
          bool last_flat = descriptors[list_].back().zero;
          uint64_t expected = grant_enabled_ + fetch_cycles_ + (last_flat ? 160 : 187) + memory_cycles_;
          if (now != expected)
            error("list " + std::to_string(list_) + " of " + std::to_string(count_) + " keypoints: desc_done " +
                  std::to_string(now - grant_enabled_) + " cycles after the grant, expected " +
                  std::to_string(expected - grant_enabled_));
        }
        if (write_index_ != count_) error("desc_done after " + std::to_string(write_index_) + " of " + std::to_string(count_) + " descriptors");
        list_ = -1;
        if (next_list < test.lists.size()) list_gap_ = test.lists[next_list].gap;
      } else if (done_scheduled_ && now + 1 == done_due_) {
        done_high_ = true;
      }

      if (state_ == State::Working && write_taken && write_index_ == count_ && !done_scheduled_) {
        done_scheduled_ = true;
        done_due_ = now + 2;
      }

      if (grant_taken && state_ == State::Requesting) {
        state_ = State::Working;
        count_ = static_cast<int>(test.lists[list_].points.size());
        count_latched_ = static_cast<uint32_t>(count_);
        count_known_ = true;
        write_index_ = write_element_ = 0;
        requested_ = 0;
        memory_cycles_ = 0;
        fetch_cycles_ = 0;
        grant_enabled_ = now;
        if (count_ == 0) {
          done_scheduled_ = true;
          done_due_ = now + 1;
          done_high_ = true;
        }
      } else if (state_ == State::Idle && list != nullptr && list_ >= 0) {
        state_ = State::Requesting;
      }
    }
    first_after_reset = false;

    if (next_list >= test.lists.size() && list_ < 0 && state_ == State::Idle) {
      if (++idle_tail > 30) break;
    } else {
      idle_tail = 0;
    }
  }
  activity.cycles = cycle_;
  return errors_ == 0;
}

// Suites

struct Summary {
  int passed = 0, failed = 0;
};

ListPlan list_of(std::shared_ptr<const Image> image, std::vector<Point> points, int gap = 0) {
  ListPlan list;
  list.image = std::move(image);
  list.points = std::move(points);
  list.gap = gap;
  return list;
}

std::vector<Point> keypoints_of(const Image& image, int32_t min_score, int k = lapwing::kK) {
  std::vector<Point> points;
  auto candidates = lapwing::detect_candidates(image, min_score);
  for (const Candidate& candidate : lapwing::select_keypoints(candidates, image.width, image.height, k))
    points.push_back({candidate.x, candidate.y});
  return points;
}

std::vector<Test> ci_tests(const std::string& scene_dir, uint64_t seed, Summary& summary, bool long_suite) {
  std::vector<Test> tests;
  Random random{seed};
  const Stress full;
  const Stress stressed{0.8, 0.3, false, 0.6, 12, 0.7, 0.6, true};

  // keypoint lists of scene frames, at full rate with the cycle count checked
  std::vector<std::shared_ptr<const Image>> scenes;
  for (const char* name : long_suite ? std::vector<const char*>{"1280x800/L0000", "1280x800/L0001"}
                                     : std::vector<const char*>{"128x64/L0000", "256x128/L0000", "256x128/L0001"}) {
    auto image = std::make_shared<Image>();
    std::string path = scene_dir + "/" + name + ".pgm";
    if (!lapwing::read_pgm(path, *image)) {
      std::printf("FAIL %-20s cannot read %s\n", "scene", path.c_str());
      summary.failed++;
      continue;
    }
    scenes.push_back(image);
  }
  if (!scenes.empty()) {
    Test test;
    test.name = "scene-full-rate";
    test.stress = full;
    test.check_cycles = true;
    for (auto& image : scenes) test.lists.push_back(list_of(image, keypoints_of(*image, 256)));
    tests.push_back(test);

    test.name = "scene-memory-latency";
    test.stress = {1.0, 1.0, true, 1.0, 20, 0.8, 1.0};
    tests.push_back(test);

    test.name = "scene-clock-enable";
    test.stress = {0.7, 1.0, true, 1.0, 6, 0.9, 1.0};
    tests.push_back(test);

    test.name = "scene-stressed";
    test.stress = stressed;
    test.check_cycles = false;
    tests.push_back(test);
  }

  // a full list of K keypoints
  {
    auto image = std::make_shared<Image>(noise(long_suite ? 1280 : 384, long_suite ? 800 : 256, seed + 10));
    Test test;
    test.name = "full-list";
    test.stress = long_suite ? stressed : Stress{0.9, 0.5, false, 0.8, 4, 0.9, 0.8};
    test.lists.push_back(list_of(image, keypoints_of(*image, 0)));
    if (test.lists.back().points.size() != static_cast<size_t>(lapwing::kK)) {
      std::printf("FAIL %-20s the frame has only %zu keypoints\n", test.name.c_str(), test.lists.back().points.size());
      summary.failed++;
    } else {
      tests.push_back(test);
    }
  }

  // the longest list of the 560-keypoint build
  if (long_suite) {
    auto image = std::make_shared<Image>(noise(1280, 800, seed + 11));
    Test test;
    test.name = "list-560";
    test.stress = stressed;
    test.lists.push_back(list_of(image, keypoints_of(*image, 0, 560)));
    tests.push_back(test);
  }

  // flat, textured, extreme and edge patches in every alignment
  auto band_image = std::make_shared<Image>(bands(seed + 20));
  {
    Test test;
    test.name = "special-patches";
    test.stress = {0.9, 0.5, false, 0.7, 5, 0.8, 0.7, true};
    std::vector<Point> points;
    for (int band = 0; band < 4; band++) {
      auto part = band_points(160 * band, 160 * band + 160, 192, random, 12);
      points.insert(points.end(), part.begin(), part.end());
    }
    for (Point corner : {Point{16, 16}, Point{623, 16}, Point{16, 175}, Point{623, 175}, Point{17, 100}, Point{622, 100},
                         Point{18, 30}, Point{621, 31}})
      points.push_back(corner);
    test.lists.push_back(list_of(band_image, points));

    // one pixel off a uniform patch gives the smallest norms
    auto bump = std::make_shared<Image>(blank(128, 96, 130));
    plot(*bump, 60, 45, 131);
    std::vector<Point> near_flat;
    for (int i = 0; i < 12; i++) near_flat.push_back({60 - 15 + random.uniform(0, 30), 45 - 15 + random.uniform(0, 30)});
    auto dip = std::make_shared<Image>(blank(128, 96, 0));
    plot(*dip, 70, 50, 255);
    for (int i = 0; i < 4; i++) near_flat.push_back({70 - 15 + i * 9, 50 - 15 + i * 8});
    test.lists.push_back(list_of(bump, near_flat, 3));
    test.lists.push_back(list_of(dip, {{70, 50}, {55, 35}, {85, 65}, {71, 51}}));

    // the specification's descriptor example
    auto quadrant = std::make_shared<Image>(blank(128, 64, 0));
    for (int y = 0; y < 32; y++)
      for (int x = 0; x < 64; x++) plot(*quadrant, x, y, 200);
    test.lists.push_back(list_of(quadrant, {{63, 31}}));
    tests.push_back(test);
  }

  // empty and one-entry lists, back to back
  {
    Test test;
    test.name = "short-lists";
    test.stress = {0.85, 0.4, false, 0.7, 3, 0.8, 0.7};
    for (int i = 0; i < 12; i++) {
      int kind = i % 4;
      std::vector<Point> points;
      int band = random.uniform(0, 3);
      if (kind == 1 || kind == 3) points.push_back(band_points(160 * band, 160 * band + 160, 192, random, 4)[random.uniform(0, 3)]);
      if (kind == 3) points.push_back(band_points(0, 640, 192, random, 4)[random.uniform(0, 3)]);
      test.lists.push_back(list_of(band_image, points, i % 3 == 0 ? 0 : random.uniform(1, 5)));
    }
    tests.push_back(test);

    test.name = "short-lists-held-grant";
    test.stress.grant_held = true;
    test.stress.clock_enable = 1.0;
    tests.push_back(test);
  }

  // resets in mid-traffic, each followed by transfers offered in the first cycle
  {
    std::vector<Point> points = band_points(0, 640, 192, random, 6);
    Test base;
    base.stress = {0.9, 0.5, false, 0.8, 4, 0.8, 0.6, true};
    base.lists.push_back(list_of(band_image, points));
    base.lists.push_back(list_of(band_image, band_points(0, 640, 192, random, 3)));
    base.reset_list = 0;
    base.reset_keypoint = 2;

    for (auto variant : std::vector<std::pair<const char*, ResetWhen>>{{"reset-patch-data", ResetWhen::InPatchData},
                                                                       {"reset-write-stall", ResetWhen::InWriteStall},
                                                                       {"reset-desc-done", ResetWhen::OnDescDone},
                                                                       {"reset-requesting", ResetWhen::WhileRequesting}}) {
      Test test = base;
      test.name = variant.first;
      test.reset = variant.second;
      tests.push_back(test);
    }
  }

  // random lists and settings
  for (int round = 0; round < (long_suite ? 40 : 12); round++) {
    Test test;
    test.name = "random-" + std::to_string(round);
    test.stress = {random.chance(0.5) ? 1.0 : 0.75, random.chance(0.5) ? 1.0 : 0.3, random.chance(0.3),
                   random.chance(0.5) ? 1.0 : 0.5, random.uniform(0, 30), random.chance(0.5) ? 1.0 : 0.6,
                   random.chance(0.5) ? 1.0 : 0.4, random.chance(0.7)};
    int width = 64 * random.uniform(2, long_suite ? 20 : 6), height = 32 * random.uniform(2, long_suite ? 25 : 6);
    auto image = std::make_shared<Image>(noise(width, height, random.next()));
    for (int i = 0; i < 3; i++) {
      auto points = keypoints_of(*image, random.uniform(0, 20000), random.uniform(0, long_suite ? 512 : 40));
      test.lists.push_back(list_of(image, points, random.uniform(0, 4)));
    }
    tests.push_back(test);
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
  if (suite == "ci" || suite == "long") {
    tests = ci_tests(scene_dir, seed, summary, suite == "long");
  } else {
    std::printf("unknown suite %s\n", suite.c_str());
    summary.failed++;
  }

  for (size_t i = 0; i < tests.size(); i++) {
    auto begin = std::chrono::steady_clock::now();
    Bench bench(tests[i].name, seed * 1000 + i);
    bool ok = false;
    try {
      ok = bench.run(tests[i]);
    } catch (const std::exception& exception) {
      std::printf("  %s: %s\n", tests[i].name.c_str(), exception.what());
    }
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
    const Activity& activity = bench.activity;
    std::printf("%s %-22s lists %zu keypoints %ld flat %ld x0 mod 4 %ld/%ld/%ld/%ld | cycles %llu requests %ld writes %ld "
                "write stalls %ld memory waits %ld resets %ld (%.1f s)\n",
                ok ? "PASS" : "FAIL", tests[i].name.c_str(), tests[i].lists.size(), activity.keypoints, activity.flat,
                activity.alignment[0], activity.alignment[1], activity.alignment[2], activity.alignment[3],
                static_cast<unsigned long long>(activity.cycles), activity.requests, activity.writes, activity.write_stalls,
                activity.memory_waits, activity.resets, seconds);
    (ok ? summary.passed : summary.failed)++;
  }

  std::printf("%d passed, %d failed\n", summary.passed, summary.failed);
  return summary.failed == 0 && summary.passed > 0 ? 0 : 1;
}
