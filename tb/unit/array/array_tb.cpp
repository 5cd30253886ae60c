// Matcher testbench against the bit-exact model
#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <stdexcept>
#include <string>
#include <vector>

#include <verilated.h>

#include "Vlw_matcher.h"
#include "Vlw_matcher__Dpi.h"
#include "lapwing/model.hpp"

using lapwing::Descriptor;
using lapwing::Image;
using lapwing::Match;

namespace {

constexpr int kK = lapwing::kK;
constexpr int kBlocks = (kK + 63) / 64;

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

// RAM accesses reported by the bound monitors

enum class Role { StoreBank, Overflow, Copy, Other };

struct Ram {
  std::string name;
  int kind, width, depth;
  Role role;
};

struct Access {
  int id, port;
  bool write;
  int address;
};

std::vector<Ram> rams;
std::vector<Access> accesses;

}  // namespace

extern "C" int tb_ram_register(const char* name, int kind, int width, int depth) {
  std::string text = name;
  Role role = Role::Other;
  if (kind == 2 && text.find("gen_bank") != std::string::npos) role = Role::StoreBank;
  else if (kind == 1 && text.find("gen_overflow_bank") != std::string::npos) role = Role::Overflow;
  else if (kind == 1 && text.find(".copy.") != std::string::npos) role = Role::Copy;
  rams.push_back({text, kind, width, depth, role});
  return static_cast<int>(rams.size()) - 1;
}

extern "C" void tb_ram_access(int id, int port, svBit write, int address) {
  accesses.push_back({id, port, write != 0, address});
}

namespace {

// Descriptor sets

Descriptor zero_descriptor() { return Descriptor{}; }

// a random direction scaled to a norm of about 127, as the sampler makes them
Descriptor random_descriptor(Random& random) {
  Descriptor descriptor;
  int values[64];
  long norm2 = 0;
  for (int& value : values) {
    value = random.uniform(-40, 40);
    norm2 += value * value;
  }
  if (norm2 == 0) values[0] = 1, norm2 = 1;
  double scale = 127.0 / std::sqrt(static_cast<double>(norm2));
  bool any = false;
  for (int k = 0; k < 64; k++) {
    int value = static_cast<int>(std::lround(values[k] * scale));
    descriptor.v[k] = static_cast<int8_t>(std::clamp(value, -127, 127));
    any = any || descriptor.v[k] != 0;
  }
  descriptor.zero = !any;
  return descriptor;
}

Descriptor noisy(Random& random, const Descriptor& base, int amount) {
  Descriptor descriptor = base;
  bool any = false;
  for (auto& value : descriptor.v) {
    value = static_cast<int8_t>(std::clamp(value + random.uniform(-amount, amount), -127, 127));
    any = any || value != 0;
  }
  descriptor.zero = !any;
  return descriptor;
}

// The matching example of the specification: s is +16 on elements 0 to 31
// and -16 on 32 to 63, and each range given flips the signs in it.
Descriptor signs(std::vector<std::pair<int, int>> flips) {
  Descriptor descriptor;
  for (int k = 0; k < 64; k++) descriptor.v[k] = k < 32 ? 16 : -16;
  for (auto [from, to] : flips)
    for (int k = from; k <= to; k++) descriptor.v[k] = static_cast<int8_t>(-descriptor.v[k]);
  descriptor.zero = false;
  return descriptor;
}

std::vector<Descriptor> random_set(Random& random, int count) {
  std::vector<Descriptor> set;
  for (int i = 0; i < count; i++) set.push_back(random_descriptor(random));
  return set;
}

// A is B shuffled with noise, so that many pairs match
std::vector<Descriptor> related_set(Random& random, const std::vector<Descriptor>& base, int count, int amount) {
  std::vector<Descriptor> set;
  for (int i = 0; i < count; i++) {
    if (!base.empty() && random.chance(0.8)) set.push_back(noisy(random, base[random.uniform(0, static_cast<int>(base.size()) - 1)], amount));
    else set.push_back(random_descriptor(random));
  }
  return set;
}

// Test plan

struct WriteJob {
  int set;
  std::vector<Descriptor> descriptors;
  bool shuffled = false;
};

struct PairJob {
  int set_a, count_a, set_b, count_b, ratio;
};

struct ReadJob {
  int set, index;
};

// Jobs of a group run at the same time: each write port takes its writes in
// order, pairings run one after another, and readouts one after another.
struct Group {
  std::vector<WriteJob> writes;
  std::vector<PairJob> pairs;
  std::vector<ReadJob> reads;
  long reset_after = -1;   // cycles from the start of the group
  int reset_length = 3;
  bool time_reads = false; // readouts alone, their time is checked
};

struct Stress {
  double write_valid = 1.0;
  double match_ready = 1.0;
  double data_ready = 1.0;
  double clock_enable = 1.0;
  double stray_pair = 0.0;
};

struct Test {
  std::string name;
  Stress stress;
  std::vector<Group> groups;
};

struct ByteWrite {
  int set, index, element;
  int8_t byte;
  bool zero;
};

uint64_t pairing_cycles(int count_a, int count_b, bool any_match) {
  if (count_a == 0 || count_b == 0) return 1;
  return 64ULL * count_a * ((count_b + 63) / 64) + count_a + 80 + (any_match ? 1 : 0);
}

class Bench {
 public:
  Bench(const std::string& name, uint64_t seed) : name_(name), random_{seed}, seed_(seed) {
    context_ = std::make_unique<VerilatedContext>();
    context_->randReset(2);
    context_->randSeed(static_cast<int>(seed % 1000000007));
    rams.clear();
    accesses.clear();
    dut_ = std::make_unique<Vlw_matcher>(context_.get());
    for (int s = 0; s < 4; s++) {
      shadow_[s].assign(kK, Descriptor{});
      written_[s].assign(kK, 0);
    }
  }

  bool run(const Test& test);

  struct Activity {
    uint64_t cycles = 0, writes = 0, write_waits = 0, matches = 0, pairings = 0, timed = 0, beats = 0,
             readouts = 0, timed_reads = 0, broadcast_reads = 0, lane_reads = 0, overflow_reads = 0, copy_accesses = 0, strays = 0;
    long resets = 0;
    uint64_t longest = 0;
  } activity;

 private:
  void error(const std::string& message) {
    errors_++;
    if (errors_ <= 10)
      std::printf("  %s seed %llu cycle %llu: %s\n", name_.c_str(), static_cast<unsigned long long>(seed_),
                  static_cast<unsigned long long>(cycle_), message.c_str());
  }

  void edge() {
    accesses.clear();
    dut_->clk = 1;
    dut_->eval();
    dut_->clk = 0;
    dut_->eval();
    cycle_++;
  }

  bool classify_rams();
  void check_ram_accesses();
  void start_group(const Group& group);
  bool group_finished() const;

  std::string name_;
  Random random_;
  uint64_t seed_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vlw_matcher> dut_;
  uint64_t cycle_ = 0, enabled_ = 0;  // enabled: enabled edges so far
  long errors_ = 0;

  // what the store holds, with a mask of written elements
  std::vector<Descriptor> shadow_[4];
  std::vector<uint64_t> written_[4];

  // writers, 0 left and 1 right
  std::deque<ByteWrite> write_queue_[2];
  bool write_offering_[2] = {false, false};

  // pairings
  std::deque<PairJob> pair_queue_;
  enum class Pairing { Idle, Offer, Running } pairing_ = Pairing::Idle;
  PairJob pair_{};
  std::vector<Match> expected_;
  size_t next_match_ = 0;
  uint64_t pair_start_index_ = 0;     // enabled cycle index of the start
  uint64_t last_match_cycle_ = 0;
  bool ready_always_ = true;
  bool probe_ = false;
  bool done_seen_ = false;

  // readouts
  std::deque<ReadJob> read_queue_;
  enum class Readout { Idle, Offer, Beats } readout_ = Readout::Idle;
  ReadJob read_{};
  int beat_ = 0;
  uint64_t read_start_index_ = 0;
  bool time_reads_ = false;
  bool beat_ready_always_ = true;

  // last access per RAM port, by cycle stamp
  std::vector<int> port_seen_;
  std::vector<uint64_t> port_stamp_;
  uint64_t stamp_ = 0;

  // sets that a group writes, for the rules of the test plan
  int group_written_sets_ = 0;
};

bool Bench::classify_rams() {
  int banks = 0, overflow = 0, copies = 0;
  for (const Ram& ram : rams) {
    banks += ram.role == Role::StoreBank;
    overflow += ram.role == Role::Overflow;
    copies += ram.role == Role::Copy;
  }
  int expected_overflow = kK > 512 ? (kK - 512) / 4 : 0, expected_copies = kK > 512 ? 1 : 0;
  if (banks != 64 || overflow != expected_overflow || copies != expected_copies) {
    error("RAM monitors found " + std::to_string(banks) + " store banks, " + std::to_string(overflow) +
          " overflow RAMs and " + std::to_string(copies) + " copy RAMs, expected 64, " +
          std::to_string(expected_overflow) + " and " + std::to_string(expected_copies));
    return false;
  }
  return true;
}

// Port rules of the store, checked on every clock edge
void Bench::check_ram_accesses() {
  int port_a_reads = 0, port_a_writes = 0;
  int lane_address = -1, overflow_address = -1;
  if (port_seen_.size() != rams.size() * 2) {
    port_seen_.assign(rams.size() * 2, -1);
    port_stamp_.assign(rams.size() * 2, 0);
  }
  stamp_++;
  for (size_t i = 0; i < accesses.size(); i++) {
    const Access& access = accesses[i];
    const Ram& ram = rams[access.id];
    size_t slot = static_cast<size_t>(access.id) * 2 + static_cast<size_t>(access.port);
    if (port_stamp_[slot] == stamp_) error(ram.name + ": two accesses on one port in one cycle");
    port_stamp_[slot] = stamp_;
    port_seen_[slot] = static_cast<int>(i);

    // the other port of a true dual-port RAM in the same cycle
    size_t other = slot ^ 1;
    if (ram.kind == 2 && port_stamp_[other] == stamp_) {
      const Access& first = accesses[static_cast<size_t>(port_seen_[other])];
      if (first.address == access.address && (first.write || access.write))
        error(ram.name + ": " + (first.write && access.write ? "two writes" : "a write and a read") + " of word " +
              std::to_string(access.address) + " in one cycle");
    }

    if (ram.role == Role::StoreBank) {
      if (access.port == 0) {
        (access.write ? port_a_writes : port_a_reads)++;
      } else {
        if (access.write) error(ram.name + ": write on the lane port");
        if (lane_address >= 0 && lane_address != access.address) error("lane ports of two banks read different words");
        lane_address = access.address;
        activity.lane_reads++;
      }
    } else if (ram.role == Role::Overflow && access.port == 1) {
      if (overflow_address >= 0 && overflow_address != access.address)
        error("two overflow RAMs read different words in one cycle");
      overflow_address = access.address;
      activity.overflow_reads++;
    } else if (ram.role == Role::Copy) {
      activity.copy_accesses++;
    }
  }
  // one broadcast read and one write or readout read per cycle at most
  if (port_a_writes > 1) error(std::to_string(port_a_writes) + " store writes in one cycle");
  if (port_a_reads + port_a_writes > 2)
    error(std::to_string(port_a_reads) + " reads and " + std::to_string(port_a_writes) + " writes on port A in one cycle");
  activity.broadcast_reads += static_cast<uint64_t>(port_a_reads);
}

void Bench::start_group(const Group& group) {
  group_written_sets_ = 0;
  for (const WriteJob& job : group.writes) {
    int port = job.set >> 1;
    std::vector<ByteWrite> bytes;
    for (size_t j = 0; j < job.descriptors.size(); j++)
      for (int k = 0; k < 64; k++)
        bytes.push_back({job.set, static_cast<int>(j), k, job.descriptors[j].v[k], job.descriptors[j].zero});
    if (job.shuffled)
      for (size_t i = bytes.size(); i > 1; i--) std::swap(bytes[i - 1], bytes[random_.uniform(0, static_cast<int>(i) - 1)]);
    for (const ByteWrite& byte : bytes) write_queue_[port].push_back(byte);
    group_written_sets_ |= 1 << job.set;
  }
  for (const PairJob& job : group.pairs) {
    if (group_written_sets_ & ((1 << job.set_a) | (1 << job.set_b)))
      throw std::logic_error("test plan writes a set that a pairing of the same group reads");
    pair_queue_.push_back(job);
  }
  for (const ReadJob& job : group.reads) {
    if (group_written_sets_ & (1 << job.set)) throw std::logic_error("test plan reads a set that the group writes");
    read_queue_.push_back(job);
  }
  time_reads_ = group.time_reads;
}

bool Bench::group_finished() const {
  return write_queue_[0].empty() && write_queue_[1].empty() && !write_offering_[0] && !write_offering_[1] &&
         pair_queue_.empty() && pairing_ == Pairing::Idle && read_queue_.empty() && readout_ == Readout::Idle;
}

bool Bench::run(const Test& test) {
  const Stress& stress = test.stress;

  dut_->clk = 0;
  dut_->clk_en = 1;
  dut_->rst_n = 1;
  dut_->eval();
  dut_->rst_n = 0;
  dut_->eval();
  for (int i = 0; i < 4; i++) edge();
  if (!classify_rams()) return false;

  uint64_t budget = 0;
  for (const Group& group : test.groups) {
    for (const WriteJob& job : group.writes) budget += job.descriptors.size() * 64 * (kK > 512 ? 10 : 2);
    for (const PairJob& job : group.pairs) budget += pairing_cycles(job.count_a, job.count_b, true) + 64 * 64;
    budget += group.reads.size() * 400 + 1000;
  }
  double slowest = std::min({stress.write_valid, stress.match_ready, stress.data_ready, stress.clock_enable});
  const uint64_t limit = static_cast<uint64_t>(budget / std::max(slowest * stress.clock_enable, 0.05)) + 200000;

  size_t next_group = 0;
  long group_cycle = 0;
  int reset_left = 0;
  bool first_after_reset = false;
  bool group_active = false;
  const Group* group = nullptr;

  // outputs of the last cycle, for the stability rules
  bool last_match_valid = false, last_match_taken = false;
  uint32_t last_match[5] = {};
  bool last_beat_valid = false, last_beat_taken = false;
  uint64_t last_beat = 0;

  while (true) {
    if (cycle_ > limit) {
      error("time-out in group " + std::to_string(next_group) + ", " + std::to_string(pair_queue_.size()) +
            " pairings and " + std::to_string(write_queue_[0].size() + write_queue_[1].size()) + " writes waiting");
      break;
    }
    if (!group_active && reset_left == 0 && !probe_) {
      if (next_group >= test.groups.size()) break;
      group = &test.groups[next_group++];
      start_group(*group);
      group_active = true;
      group_cycle = 0;
    }
    if (group_active && group->reset_after >= 0 && group_cycle == group->reset_after && reset_left == 0) {
      reset_left = group->reset_length;
      activity.resets++;
    }
    bool in_reset = reset_left > 0;

    // stimulus
    bool enable = random_.chance(stress.clock_enable);
    for (int port = 0; port < 2; port++)
      if (!write_offering_[port] && !write_queue_[port].empty() && random_.chance(stress.write_valid))
        write_offering_[port] = true;

    bool pair_start = false;
    PairJob pair_inputs{random_.uniform(0, 3), random_.uniform(0, 1023), random_.uniform(0, 3), random_.uniform(0, 1023),
                        random_.uniform(0, 255)};
    if (pairing_ == Pairing::Idle && !pair_queue_.empty()) {
      pair_ = pair_queue_.front();
      pair_queue_.pop_front();
      pairing_ = Pairing::Offer;
    }
    bool stray_pair = false;
    if (pairing_ == Pairing::Offer) {
      pair_start = true;
      pair_inputs = pair_;
    } else if (pairing_ == Pairing::Running && dut_->pair_busy && !dut_->pair_done && !in_reset &&
               random_.chance(stress.stray_pair)) {
      pair_start = stray_pair = true;
      activity.strays++;
    }

    if (readout_ == Readout::Idle && !read_queue_.empty()) {
      read_ = read_queue_.front();
      read_queue_.pop_front();
      readout_ = Readout::Offer;
    }
    bool match_ready = random_.chance(stress.match_ready);
    bool data_ready = time_reads_ || random_.chance(stress.data_ready);

    // In reset and in the first cycle after it every request is offered.
    bool stray_write[2] = {false, false}, stray_read = false;
    if (in_reset || first_after_reset) {
      for (int port = 0; port < 2; port++) stray_write[port] = !write_offering_[port];
      stray_read = readout_ != Readout::Offer;
      if (in_reset) pair_start = true;
    }

    dut_->rst_n = !in_reset;
    dut_->clk_en = enable;
    for (int port = 0; port < 2; port++) {
      bool valid = write_offering_[port] || stray_write[port];
      ByteWrite byte{port * 2 + random_.uniform(0, 1), random_.uniform(0, 1023), random_.uniform(0, 63),
                     static_cast<int8_t>(random_.uniform(-128, 127)), random_.chance(0.5)};
      if (write_offering_[port]) byte = write_queue_[port].front();
      if (port == 0) {
        dut_->left_desc_write_valid = valid;
        dut_->left_desc_write_index = static_cast<uint32_t>(byte.index);
        dut_->left_desc_write_element = static_cast<uint32_t>(byte.element);
        dut_->left_desc_write_byte = static_cast<uint8_t>(byte.byte);
        dut_->left_desc_write_zero = byte.zero;
        dut_->left_desc_write_slot = byte.set & 1;
      } else {
        dut_->right_desc_write_valid = valid;
        dut_->right_desc_write_index = static_cast<uint32_t>(byte.index);
        dut_->right_desc_write_element = static_cast<uint32_t>(byte.element);
        dut_->right_desc_write_byte = static_cast<uint8_t>(byte.byte);
        dut_->right_desc_write_zero = byte.zero;
        dut_->right_desc_write_slot = byte.set & 1;
      }
    }
    dut_->pair_start = pair_start;
    dut_->set_a = static_cast<uint32_t>(pair_inputs.set_a);
    dut_->count_a = static_cast<uint32_t>(pair_inputs.count_a);
    dut_->set_b = static_cast<uint32_t>(pair_inputs.set_b);
    dut_->count_b = static_cast<uint32_t>(pair_inputs.count_b);
    dut_->ratio_q8 = static_cast<uint32_t>(pair_inputs.ratio);
    dut_->match_ready = match_ready;
    bool read_valid = readout_ == Readout::Offer || stray_read;
    dut_->read_req_valid = read_valid;
    dut_->read_set = static_cast<uint32_t>(readout_ == Readout::Offer ? read_.set : random_.uniform(0, 3));
    dut_->read_index = static_cast<uint32_t>(readout_ == Readout::Offer ? read_.index : random_.uniform(0, 1023));
    dut_->read_data_ready = data_ready;
    dut_->eval();

    // rules of this cycle
    if (in_reset) {
      if (dut_->left_desc_write_ready || dut_->right_desc_write_ready || dut_->read_req_ready)
        error("a ready is high in reset");
      if (dut_->match_valid || dut_->read_data_valid || dut_->pair_busy || dut_->pair_done)
        error("a valid, pair_busy or pair_done is high in reset");
    }
    if (first_after_reset && (dut_->left_desc_write_ready || dut_->right_desc_write_ready || dut_->read_req_ready))
      error("a ready is high in the first cycle after reset");
    if (!in_reset) {
      if (dut_->match_valid && pairing_ != Pairing::Running) error("match_valid outside a pairing");
      if (dut_->pair_done && pairing_ != Pairing::Running) error("pair_done outside a pairing");
      if (dut_->read_data_valid && readout_ != Readout::Beats) error("read_data_valid without a readout");

      // a record or beat that was not taken stays put
      uint32_t match_now[5] = {dut_->match_a, dut_->match_b, dut_->match_d1, dut_->match_d2, dut_->match_last};
      if (last_match_valid && !last_match_taken &&
          (!dut_->match_valid || !std::equal(match_now, match_now + 5, last_match)))
        error("match record changed or dropped while not taken");
      if (last_beat_valid && !last_beat_taken &&
          (!dut_->read_data_valid || dut_->read_data != last_beat))
        error("readout beat changed or dropped while not taken");
      if (readout_ == Readout::Beats && beat_ < 7 && dut_->read_req_ready) error("read_req_ready high during a readout");
    }

    // events of the edge at the end of this cycle
    bool enabled = enable && !in_reset;
    bool write_taken[2] = {enabled && dut_->left_desc_write_valid && dut_->left_desc_write_ready,
                           enabled && dut_->right_desc_write_valid && dut_->right_desc_write_ready};
    for (int port = 0; port < 2; port++) {
      if (write_offering_[port] && !write_taken[port] && !in_reset) activity.write_waits++;
      if (!write_taken[port]) continue;
      if (stray_write[port]) {
        error("a write was taken in the first cycle after reset");
        continue;
      }
      const ByteWrite byte = write_queue_[port].front();
      write_queue_[port].pop_front();
      write_offering_[port] = false;
      Descriptor& descriptor = shadow_[byte.set][byte.index];
      descriptor.v[byte.element] = byte.byte;
      descriptor.zero = byte.zero;
      written_[byte.set][byte.index] |= 1ULL << byte.element;
      activity.writes++;
    }

    bool start_taken = enabled && pair_start && !dut_->pair_busy;
    if (start_taken && pairing_ != Pairing::Offer) {
      error(std::string(stray_pair ? "a pair_start while busy" : "a pair_start in reset") + " was taken");
    } else if (start_taken) {
      for (auto [set, count] : {std::pair{pair_.set_a, pair_.count_a}, std::pair{pair_.set_b, pair_.count_b}})
        for (int j = 0; j < count && !probe_; j++)
          if (written_[set][j] != ~0ULL) throw std::logic_error("test plan pairs a set that is not fully written");
      std::vector<Descriptor> a(shadow_[pair_.set_a].begin(), shadow_[pair_.set_a].begin() + pair_.count_a);
      std::vector<Descriptor> b(shadow_[pair_.set_b].begin(), shadow_[pair_.set_b].begin() + pair_.count_b);
      expected_ = probe_ ? std::vector<Match>{} : lapwing::match_sets(a, b, pair_.ratio);
      next_match_ = 0;
      pair_start_index_ = enabled_;
      ready_always_ = true;
      done_seen_ = false;
      pairing_ = Pairing::Running;
    }

    if (pairing_ == Pairing::Running && !start_taken && !in_reset) {
      if (!match_ready && dut_->match_valid) ready_always_ = false;
      if (!dut_->pair_done && !dut_->pair_busy) error("pair_busy low during a pairing");
      if (dut_->pair_done && !done_seen_) {
        done_seen_ = true;
        uint64_t measured = enabled_ - pair_start_index_;
        uint64_t expected = pairing_cycles(pair_.count_a, pair_.count_b, !expected_.empty());
        std::string what = "pairing " + std::to_string(pair_.set_a) + "x" + std::to_string(pair_.count_a) + " against " +
                           std::to_string(pair_.set_b) + "x" + std::to_string(pair_.count_b) + " ratio " +
                           std::to_string(pair_.ratio);
        if (next_match_ != expected_.size())
          error(what + ": pair_done after " + std::to_string(next_match_) + " of " + std::to_string(expected_.size()) +
                " matches");
        else if (!expected_.empty() && cycle_ != last_match_cycle_ + 1)
          error(what + ": pair_done " + std::to_string(cycle_ - last_match_cycle_) + " cycles after the last match");
        if (ready_always_ && measured != expected)
          error(what + ": pair_done after " + std::to_string(measured) + " cycles, expected " + std::to_string(expected));
        if (!ready_always_ && measured < expected)
          error(what + ": pair_done after " + std::to_string(measured) + " cycles, fewer than " + std::to_string(expected));
        if (ready_always_) activity.timed++;
        activity.longest = std::max(activity.longest, measured);
        activity.pairings++;
      }
      if (dut_->pair_done && enabled) {
        pairing_ = Pairing::Idle;
        probe_ = false;
      }
      bool match_taken = enabled && dut_->match_valid && match_ready;
      if (match_taken) {
        if (next_match_ >= expected_.size()) {
          error("extra match (" + std::to_string(dut_->match_a) + ", " + std::to_string(dut_->match_b) + ", " +
                std::to_string(dut_->match_d1) + ", " + std::to_string(dut_->match_d2) + ")");
        } else {
          const Match& m = expected_[next_match_];
          bool last = next_match_ + 1 == expected_.size();
          if (dut_->match_a != static_cast<uint32_t>(m.a) || dut_->match_b != static_cast<uint32_t>(m.b) ||
              dut_->match_d1 != m.d1 || dut_->match_d2 != m.d2 || dut_->match_last != last)
            error("match " + std::to_string(next_match_) + " of set " + std::to_string(pair_.set_a) + " against " +
                  std::to_string(pair_.set_b) + ": expected (" + std::to_string(m.a) + ", " + std::to_string(m.b) + ", " +
                  std::to_string(m.d1) + ", " + std::to_string(m.d2) + (last ? ", last" : "") + "), got (" +
                  std::to_string(dut_->match_a) + ", " + std::to_string(dut_->match_b) + ", " +
                  std::to_string(dut_->match_d1) + ", " + std::to_string(dut_->match_d2) +
                  (dut_->match_last ? ", last" : "") + ")");
        }
        next_match_++;
        last_match_cycle_ = cycle_;
        activity.matches++;
      }
    }

    bool request_taken = enabled && read_valid && dut_->read_req_ready;
    if (request_taken && stray_read) error("a readout request was taken in reset or in the first cycle after it");
    if (request_taken && readout_ == Readout::Offer) {
      if (written_[read_.set][read_.index] != ~0ULL) throw std::logic_error("test plan reads a descriptor not written");
      readout_ = Readout::Beats;
      beat_ = 0;
      read_start_index_ = enabled_;
      beat_ready_always_ = true;
    } else if (readout_ == Readout::Beats && !in_reset && dut_->read_data_valid) {
      if (!data_ready) beat_ready_always_ = false;
      if (beat_ == 7 && time_reads_ && beat_ready_always_ && !last_beat_valid) {
        uint64_t measured = enabled_ - read_start_index_;
        activity.timed_reads++;
        if (measured != 113) error("readout of set " + std::to_string(read_.set) + " descriptor " +
                                   std::to_string(read_.index) + ": last beat after " + std::to_string(measured) +
                                   " cycles, expected 113");
      }
      if (enabled && data_ready) {
        const Descriptor& descriptor = shadow_[read_.set][read_.index];
        uint64_t expected = 0;
        for (int i = 0; i < 8; i++)
          expected |= static_cast<uint64_t>(static_cast<uint8_t>(descriptor.v[8 * beat_ + i])) << (8 * i);
        bool last = beat_ == 7;
        if (dut_->read_data != expected || dut_->read_data_last != last || (last && dut_->read_data_zero != descriptor.zero))
          error("readout of set " + std::to_string(read_.set) + " descriptor " + std::to_string(read_.index) + " beat " +
                std::to_string(beat_) + ": expected " + std::to_string(expected) + (last ? " last" : "") +
                (last ? (descriptor.zero ? " zero" : " nonzero") : "") + ", got " + std::to_string(dut_->read_data) +
                (dut_->read_data_last ? " last" : "") + (last ? (dut_->read_data_zero ? " zero" : " nonzero") : ""));
        activity.beats++;
        if (++beat_ == 8) {
          readout_ = Readout::Idle;
          activity.readouts++;
        }
      }
    }

    last_match_valid = dut_->match_valid && !in_reset;
    last_match_taken = enabled && match_ready;
    last_match[0] = dut_->match_a;
    last_match[1] = dut_->match_b;
    last_match[2] = dut_->match_d1;
    last_match[3] = dut_->match_d2;
    last_match[4] = dut_->match_last;
    last_beat_valid = dut_->read_data_valid && !in_reset;
    last_beat_taken = enabled && data_ready;
    last_beat = dut_->read_data;
    first_after_reset = false;

    edge();
    activity.cycles++;
    if (enabled) enabled_++;
    group_cycle++;
    if (!in_reset) check_ram_accesses();

    if (in_reset && --reset_left == 0) {
      // Everything in flight is lost and the store content is unknown. The
      // first cycle after reset offers a write on both ports, a readout and a
      // pairing with count_a = 0, which must run as usual.
      for (int port = 0; port < 2; port++) {
        write_queue_[port].clear();
        write_offering_[port] = false;
      }
      pair_queue_.clear();
      read_queue_.clear();
      readout_ = Readout::Idle;
      for (int s = 0; s < 4; s++) std::fill(written_[s].begin(), written_[s].end(), 0);
      group_active = false;
      first_after_reset = true;
      last_match_valid = last_beat_valid = false;
      probe_ = true;
      pair_ = {random_.uniform(0, 3), 0, random_.uniform(0, 3), random_.uniform(0, kK), random_.uniform(0, 255)};
      pairing_ = Pairing::Offer;
      continue;
    }
    if (group_active && group_finished()) group_active = false;
  }

  if (activity.timed > 0 && activity.longest > 1 && activity.lane_reads == 0)
    error("the RAM monitors saw no lane read, so the port rules were not checked");
  return errors_ == 0;
}

// Suites

struct Options {
  std::string suite = "ci", scenes, only;
  uint64_t seed = 1;
};

struct SceneSets {
  std::vector<Descriptor> sets[4];  // L0, L1, R0, R1 as set numbers {camera, slot}
};

bool scene_sets(const Options& options, const std::string& size, SceneSets& scene) {
  for (int frame = 0; frame < 2; frame++)
    for (int camera = 0; camera < 2; camera++) {
      char path[512];
      std::snprintf(path, sizeof path, "%s/%s/%c%04d.pgm", options.scenes.c_str(), size.c_str(), camera ? 'R' : 'L', frame);
      Image image;
      if (!lapwing::read_pgm(path, image)) {
        std::printf("missing scene %s\n", path);
        return false;
      }
      auto keypoints = lapwing::select_keypoints(lapwing::detect_candidates(image, 256), image.width, image.height, kK);
      std::vector<Descriptor>& set = scene.sets[camera * 2 + frame];
      for (const auto& keypoint : keypoints) set.push_back(lapwing::describe(image, keypoint.x, keypoint.y));
    }
  return true;
}

int count(const std::vector<Descriptor>& set) { return static_cast<int>(set.size()); }

std::vector<Test> make_tests(const Options& options, bool& ok) {
  std::vector<Test> tests;
  Random random{options.seed * 104729 + 3};
  bool long_suite = options.suite == "long";

  // the matching example of the specification
  {
    std::vector<Descriptor> b = {signs({}), signs({{0, 23}}), signs({{24, 39}})};
    std::vector<Descriptor> a = {signs({}), signs({{0, 13}, {24, 33}}), signs({{24, 36}, {40, 53}}), zero_descriptor()};
    Test test{"spec-example", {}, {}};
    test.groups.push_back({{{0, a}, {2, b}}, {}, {}});
    test.groups.push_back({{}, {{0, 4, 2, 3, 164}, {0, 4, 2, 1, 164}, {0, 4, 2, 3, 0}, {2, 3, 0, 4, 164}, {0, 4, 0, 4, 255}},
                           {{0, 3}, {2, 1}}});
    tests.push_back(test);
  }

  // scenes: LL, RR and LR of two frame pairs, as a pair runs them
  std::vector<std::string> sizes = {"256x128", "1280x800"};
  for (const std::string& size : sizes) {
    SceneSets scene;
    if (!scene_sets(options, size, scene)) {
      ok = false;
      continue;
    }
    for (bool stressed : {false, true}) {
      if (stressed && size == "1280x800" && !long_suite) continue;
      Test test{"scene-" + size + (stressed ? "-stressed" : ""), {}, {}};
      test.groups.push_back({{{0, scene.sets[0]}, {2, scene.sets[2]}}, {}, {}});
      Group pairs;
      pairs.writes = {{1, scene.sets[1]}, {3, scene.sets[3]}};
      test.groups.push_back(pairs);
      Group matching;
      matching.pairs = {{1, count(scene.sets[1]), 0, count(scene.sets[0]), 164},
                        {3, count(scene.sets[3]), 2, count(scene.sets[2]), 164},
                        {1, count(scene.sets[1]), 3, count(scene.sets[3]), 164}};
      for (int i = 0; i < 6 && count(scene.sets[0]) > 0; i++) matching.reads.push_back({0, random.uniform(0, count(scene.sets[0]) - 1)});
      test.groups.push_back(matching);
      if (stressed) {
        test.stress = {0.5, 0.4, 0.5, 0.7, 0.02};
      }
      tests.push_back(test);
    }
  }

  // clk_en gaps alone: every count is in enabled cycles
  {
    Test test{"clock-gaps", {}, {}};
    std::vector<Descriptor> b = random_set(random, 100), a = related_set(random, b, 70, 3);
    test.groups.push_back({{{1, a}, {3, b}}, {}, {}});
    Group pairs;
    pairs.pairs = {{1, 70, 3, 100, 164}, {3, 100, 1, 70, 200}, {1, 0, 3, 100, 164}};
    test.groups.push_back(pairs);
    Group reads;
    reads.reads = {{1, 0}, {3, 99}, {1, 69}};
    reads.time_reads = true;
    test.groups.push_back(reads);
    test.stress.clock_enable = 0.6;
    tests.push_back(test);
  }

  // counts around the block size, with many matches
  {
    Test test{"counts", {}, {}};
    std::vector<int> counts = {1, 2, 63, 64, 65, 127, 129};
    std::vector<Descriptor> base = random_set(random, kK);
    test.groups.push_back({{{0, related_set(random, base, kK, 3)}, {2, base}}, {}, {}});
    Group pairs;
    for (size_t i = 0; i < counts.size(); i++) pairs.pairs.push_back({0, counts[i], 2, counts[(i * 3 + 2) % counts.size()], 164});
    // block 8 on either side
    if (kK > 512)
      for (auto [count_a, count_b] : std::vector<std::pair<int, int>>{{513, 63}, {2, 559}, {559, 1}, {65, kK}})
        pairs.pairs.push_back({0, count_a, 2, count_b, 164});
    pairs.pairs.push_back({2, 65, 0, 1, 128});
    pairs.pairs.push_back({2, 1, 0, 127, 200});
    test.groups.push_back(pairs);
    tests.push_back(test);
  }

  // every pair of sets, with writes to the other sets during the pairing
  {
    Test test{"set-combinations", {}, {}};
    std::vector<Descriptor> base = random_set(random, 80);
    std::vector<Descriptor> sets[4];
    for (int s = 0; s < 4; s++) sets[s] = related_set(random, base, 80, 4);
    test.groups.push_back({{{0, sets[0]}, {1, sets[1]}, {2, sets[2]}, {3, sets[3]}}, {}, {}});
    for (int set_a = 0; set_a < 4; set_a++)
      for (int set_b = 0; set_b < 4; set_b++) {
        Group group;
        group.pairs.push_back({set_a, 70, set_b, 65, 164 + set_a * 20 - set_b * 10});
        // rewrite a set that the pairing does not read, so port A has writes to serve
        for (int step = 1; step <= 4; step++) {
          int other = (set_a + set_b + step) % 4;
          if (other != set_a && other != set_b) {
            sets[other] = related_set(random, base, 80, 4);
            group.writes.push_back({other, sets[other], random.chance(0.5)});
            break;
          }
        }
        group.reads.push_back({set_a, random.uniform(0, 69)});
        test.groups.push_back(group);
      }
    tests.push_back(test);
  }

  // zero flags, duplicates for ties on rows and columns, one valid candidate
  {
    Test test{"zeros-and-ties", {}, {}};
    std::vector<Descriptor> b = random_set(random, 100);
    b[5] = b[3];
    b[40] = b[3];
    b[70] = b[12];
    b[99] = b[64];
    for (int i : {0, 1, 2, 50, 64 + 1, 98}) b[i] = zero_descriptor();
    std::vector<Descriptor> a = related_set(random, b, 90, 2);
    a[10] = b[3];
    a[11] = b[3];
    a[20] = b[12];
    a[21] = b[70];
    a[30] = b[64];
    a[31] = b[99];
    a[40] = b[7];
    a[41] = b[7];
    for (int i : {0, 5, 63, 64, 89}) a[i] = zero_descriptor();
    // a zero flag on nonzero bytes still keeps the descriptor out
    a[6] = b[8];
    a[6].zero = true;
    std::vector<Descriptor> single(70, zero_descriptor());
    single[66] = b[20];
    std::vector<Descriptor> all_zero(64, zero_descriptor());
    test.groups.push_back({{{0, a}, {2, b}}, {}, {}});
    test.groups.push_back({{{1, single}, {3, all_zero}}, {}, {}});
    Group pairs;
    pairs.pairs = {{0, 90, 2, 100, 164}, {2, 100, 0, 90, 164}, {0, 90, 2, 100, 255}, {0, 90, 1, 70, 255},
                   {0, 90, 1, 70, 127}, {1, 70, 2, 100, 200}, {0, 90, 3, 64, 164}, {3, 64, 0, 90, 164},
                   {0, 90, 0, 90, 255}, {2, 100, 2, 100, 1}};
    pairs.reads = {{0, 6}, {1, 66}, {3, 5}};
    test.groups.push_back(pairs);
    tests.push_back(test);
  }

  // empty sets: pair_done in the cycle after pair_start
  {
    Test test{"empty-sets", {}, {}};
    test.groups.push_back({{{0, random_set(random, 3)}, {2, random_set(random, 3)}}, {}, {}});
    test.groups.push_back({{}, {{0, 0, 2, 3, 164}, {0, 3, 2, 0, 164}, {1, 0, 3, 0, 164}, {0, 3, 2, 3, 255}}, {}});
    tests.push_back(test);
  }

  // readout alone, and its time
  {
    Test test{"readout", {}, {}};
    // only the last set is full, for the last index and block 8
    std::vector<Descriptor> sets[4];
    for (int s = 0; s < 4; s++) sets[s] = random_set(random, s == 3 ? kK : 130);
    sets[1][7] = zero_descriptor();
    sets[3][kK - 1] = zero_descriptor();
    test.groups.push_back({{{0, sets[0]}, {2, sets[2]}}, {}, {}});
    test.groups.push_back({{{1, sets[1]}, {3, sets[3]}}, {}, {}});
    Group alone;
    for (int i = 0; i < 12; i++) {
      int set = random.uniform(0, 3);
      alone.reads.push_back({set, random.uniform(0, count(sets[set]) - 1)});
    }
    alone.reads.push_back({1, 7});
    alone.reads.push_back({3, kK - 1});
    alone.reads.push_back({3, kK - 60});
    alone.reads.push_back({0, 0});
    alone.time_reads = true;
    test.groups.push_back(alone);
    Group during;
    during.pairs = {{0, 130, 1, 70, 164}};
    for (int i = 0; i < 20; i++) during.reads.push_back({random.uniform(0, 1), random.uniform(0, 129)});
    during.writes = {{2, random_set(random, 20)}, {3, random_set(random, 3)}};
    test.groups.push_back(during);
    test.stress.data_ready = 0.6;
    tests.push_back(test);
  }

  // full K, all three pairings, on made-up sets (the 1280 x 800 scene covers full K in CI)
  if (long_suite) {
    Test test{"full-k", {}, {}};
    std::vector<Descriptor> base = random_set(random, kK);
    std::vector<Descriptor> sets[4] = {base, related_set(random, base, kK, 3), related_set(random, base, kK, 3),
                                       related_set(random, base, kK, 5)};
    sets[0][kK - 1] = zero_descriptor();
    sets[1][kK - 2] = sets[0][kK - 3];
    test.groups.push_back({{{0, sets[0]}, {2, sets[2]}}, {}, {}});
    test.groups.push_back({{{1, sets[1]}, {3, sets[3]}}, {}, {}});
    Group pairs;
    pairs.pairs = {{1, kK, 0, kK, 164}, {3, kK, 2, kK, 164}, {1, kK, 3, kK, 164}};
    pairs.reads = {{0, kK - 1}, {2, kK - 1}, {1, 511}};
    test.groups.push_back(pairs);
    tests.push_back(test);
  }

  // resets in a pairing, in writes and in a readout
  {
    Test test{"reset", {}, {}};
    std::vector<Descriptor> b = random_set(random, 150), a = related_set(random, b, 150, 3);
    test.groups.push_back({{{0, a}, {2, b}}, {}, {}});
    Group pairing;
    pairing.pairs = {{0, 150, 2, 150, 164}};
    pairing.reads = {{0, 3}};
    pairing.reset_after = 7000;
    test.groups.push_back(pairing);
    Group writing;
    writing.writes = {{0, a}, {2, b}};
    writing.reset_after = 2000;
    writing.reset_length = 1;
    test.groups.push_back(writing);
    test.groups.push_back({{{0, a}, {2, b}, {1, random_set(random, 40)}}, {}, {}});
    Group reading;
    reading.reads = {{0, 5}, {2, 9}};
    reading.reset_after = 40;
    reading.reset_length = 16;
    test.groups.push_back(reading);
    test.groups.push_back({{{0, a}, {2, b}}, {}, {}});
    Group matching;
    matching.pairs = {{0, 150, 2, 150, 164}, {2, 150, 0, 150, 164}};
    matching.reads = {{2, 149}};
    test.groups.push_back(matching);
    test.stress.match_ready = 0.7;
    test.stress.clock_enable = 0.9;
    tests.push_back(test);
  }

  // random mixes
  int random_tests = long_suite ? 30 : 4;
  for (int t = 0; t < random_tests; t++) {
    Test test{"random-" + std::to_string(t), {}, {}};
    std::vector<Descriptor> base = random_set(random, kK);
    int sizes_of[4];
    std::vector<Descriptor> sets[4];
    Group first;
    for (int s = 0; s < 4; s++) {
      sizes_of[s] = random.chance(0.2) ? random.uniform(0, 3) : random.uniform(1, long_suite ? kK : 200);
      sets[s] = related_set(random, base, sizes_of[s], random.uniform(1, 8));
      for (auto& descriptor : sets[s])
        if (random.chance(0.05)) descriptor = zero_descriptor();
      first.writes.push_back({s, sets[s], random.chance(0.3)});
    }
    test.groups.push_back(first);
    for (int g = 0; g < 3; g++) {
      Group group;
      int set_a = random.uniform(0, 3), set_b = random.uniform(0, 3);
      group.pairs.push_back({set_a, sizes_of[set_a], set_b, sizes_of[set_b], random.uniform(0, 255)});
      if (random.chance(0.5))
        group.pairs.push_back({set_b, random.uniform(0, sizes_of[set_b]), set_a, random.uniform(0, sizes_of[set_a]),
                               random.uniform(100, 255)});
      for (int s = 0; s < 4; s++)
        if (s != set_a && s != set_b && random.chance(0.5)) {
          sizes_of[s] = random.uniform(1, 100);
          sets[s] = related_set(random, base, sizes_of[s], 3);
          group.writes.push_back({s, sets[s], random.chance(0.3)});
        }
      for (int s : {set_a, set_b})
        if (sizes_of[s] > 0) group.reads.push_back({s, random.uniform(0, sizes_of[s] - 1)});
      test.groups.push_back(group);
    }
    if (random.chance(0.5)) test.stress = {0.3 + random.uniform(0, 70) / 100.0, 0.2 + random.uniform(0, 80) / 100.0,
                                           0.3 + random.uniform(0, 70) / 100.0, 0.6 + random.uniform(0, 40) / 100.0, 0.01};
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
    bool ok = false;
    try {
      ok = bench.run(test);
    } catch (const std::exception& exception) {
      std::printf("  %s: %s\n", test.name.c_str(), exception.what());
    }
    const auto& a = bench.activity;
    std::printf("%-22s %s  K %d, %llu cycles, %llu pairings (%llu timed, longest %llu), %llu matches, %llu writes "
                "(%llu wait cycles), %llu readouts (%llu timed), %ld resets, %llu strays, RAM reads: %llu lane, "
                "%llu port A, %llu overflow, %llu copy accesses\n",
                test.name.c_str(), ok ? "pass" : "FAIL", kK, static_cast<unsigned long long>(a.cycles),
                static_cast<unsigned long long>(a.pairings), static_cast<unsigned long long>(a.timed),
                static_cast<unsigned long long>(a.longest), static_cast<unsigned long long>(a.matches),
                static_cast<unsigned long long>(a.writes), static_cast<unsigned long long>(a.write_waits),
                static_cast<unsigned long long>(a.readouts), static_cast<unsigned long long>(a.timed_reads), a.resets,
                static_cast<unsigned long long>(a.strays), static_cast<unsigned long long>(a.lane_reads),
                static_cast<unsigned long long>(a.broadcast_reads), static_cast<unsigned long long>(a.overflow_reads),
                static_cast<unsigned long long>(a.copy_accesses));
    (ok ? passed : failed)++;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 && passed > 0 ? 0 : 1;
}
