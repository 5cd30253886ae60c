// Lapwing keypoint subsystem, bit-exact reference model
#ifndef LAPWING_MODEL_HPP
#define LAPWING_MODEL_HPP

#include <array>
#include <cstdint>
#include <ostream>
#include <string>
#include <vector>

#ifndef LW_K
#define LW_K 512
#endif

namespace lapwing {

constexpr int kK = LW_K;
static_assert(kK >= 1 && kK <= 1023, "K must fit the 10-bit keypoint index");

// Frame
struct Image {
  int width = 0, height = 0;
  std::vector<uint8_t> pixels;  // row-major
  uint8_t at(int x, int y) const;
};

bool frame_size_legal(int width, int height);
int clamp_width_register(int value);   // width/64 register value, clamped to 2..20
int clamp_height_register(int value);  // height/32 register value, clamped to 2..25

// Score pipeline
struct Gradient { int gx, gy, ax, ay; };
Gradient gradient(const Image&, int x, int y);

struct Products { int xx, yy, xy; };
Products products(const Image&, int x, int y);

struct WindowSums { int sxx, syy, sxy; };
WindowSums window_sums(const Image&, int x, int y);

int32_t harris_score(const WindowSums&);
int32_t harris_score(const Image&, int x, int y);
uint16_t score_key(int32_t score);

bool in_candidate_region(int width, int height, int x, int y);

struct Candidate { int x, y; uint16_t key; };
std::vector<Candidate> detect_candidates(const Image&, int32_t min_score);

// Top-k
std::vector<std::vector<Candidate>> tile_lists(const std::vector<Candidate>&, int width, int height);
std::vector<Candidate> select_keypoints(const std::vector<Candidate>&, int width, int height, int k = kK);

// Descriptor
struct Descriptor {
  std::array<int8_t, 64> v{};
  bool zero = true;
};

uint32_t isqrt64(uint64_t);
uint32_t descriptor_reciprocal(uint32_t n);
Descriptor describe(const Image&, int x, int y);

// Matching
int32_t dot(const Descriptor&, const Descriptor&);
uint32_t distance(int32_t dot);
constexpr uint32_t kDistanceMax = (1u << 22) - 1;

struct Match { int a, b; uint32_t d1, d2; };
std::vector<Match> match_sets(const std::vector<Descriptor>& a, const std::vector<Descriptor>& b, int ratio_q8);

// Subsystem
struct Config {
  int k = kK;
  int32_t min_score = 256;
  int ratio_q8 = 164;
  bool descriptors = false;
};

struct CameraOutput {
  bool present = false;
  int prev_seq = -1;
  std::vector<Candidate> keypoints;
  std::vector<Descriptor> descriptors;
};

struct PairingOutput {
  bool run = false;
  std::vector<Match> matches;
};

struct PairOutput {
  uint32_t seq = 0;
  int width = 0, height = 0;
  CameraOutput left, right;
  PairingOutput ll, rr, lr;
};

class Subsystem {
 public:
  explicit Subsystem(const Config&);
  PairOutput process_pair(const Image* left, const Image* right);  // nullptr: camera lost for this pair
  void reset();

 private:
  struct DescriptorSet {
    bool valid = false;
    uint32_t seq = 0;
    std::vector<Descriptor> descriptors;
  };

  struct Camera {
    int slot = 0;
    std::array<DescriptorSet, 2> sets;
  };

  Config config_;
  uint32_t next_seq_ = 0;
  Camera left_, right_;
};

// Text output and PGM files
void write_text(std::ostream&, const PairOutput&, bool descriptors);
bool read_pgm(const std::string& path, Image&);
bool write_pgm(const std::string& path, const Image&);

}  // namespace lapwing

#endif
