// Hand-worked checks of the descriptor arithmetic and hand-made patches
#include <array>
#include <cstdint>
#include <exception>
#include <iostream>
#include <sstream>
#include <string>
#include <type_traits>
#include <vector>

#include "lapwing/model.hpp"

using namespace lapwing;

namespace {

int passed = 0, failed = 0;

template <typename A, typename B>
void expect_equal(const A& got, const B& expected, const char* what, int line) {
  bool same;
  if constexpr (std::is_integral_v<A> && std::is_integral_v<B>)
    same = static_cast<long long>(got) == static_cast<long long>(expected);
  else
    same = got == expected;
  if (same) {
    passed++;
    return;
  }
  failed++;
  std::cout << "FAIL line " << line << ": " << what << "\n  got      ";
  if constexpr (std::is_integral_v<A>) std::cout << static_cast<long long>(got); else std::cout << got;
  std::cout << "\n  expected ";
  if constexpr (std::is_integral_v<B>) std::cout << static_cast<long long>(expected); else std::cout << expected;
  std::cout << '\n';
}

#define CHECK_EQ(got, expected) expect_equal((got), (expected), #got, __LINE__)

// A model exception fails the group instead of ending the program
template <typename Body>
void group(const char* name, Body body) {
  try {
    body();
  } catch (const std::exception& error) {
    failed++;
    std::cout << "FAIL " << name << ": exception " << error.what() << '\n';
  }
}

Image blank(int width, int height) {
  Image image;
  image.width = width;
  image.height = height;
  image.pixels.assign(static_cast<size_t>(width) * height, 0);
  return image;
}

void set(Image& image, int x, int y, int value) { image.pixels[static_cast<size_t>(y) * image.width + x] = value; }

// Run-length text of the elements and the flag, e.g. "126 -2x63 zero 0"
std::string text(const Descriptor& descriptor) {
  std::ostringstream os;
  for (int c = 0; c < 64;) {
    int run = 1;
    while (c + run < 64 && descriptor.v[c + run] == descriptor.v[c]) run++;
    os << static_cast<int>(descriptor.v[c]);
    if (run > 1) os << 'x' << run;
    os << ' ';
    c += run;
  }
  os << "zero " << descriptor.zero;
  return os.str();
}

// Patch of keypoint (40, 30) in a 128 x 64 frame: P(i, j) = p(24 + j, 14 + i)
void set_patch(Image& image, int i, int j, int value) { set(image, 24 + j, 14 + i, value); }

void square_root() {
  const uint64_t inputs[] = {0, 1, 2, 3, 4, 8, 9, 15, 16, 64515, 64516, 65024, 65025, 4294967295ull, 4294967296ull,
                             1868790016ull, 17045913599ull, 17045913600ull, 18446744065119617025ull,
                             18446744073709551615ull};
  const uint32_t roots[] = {0, 1, 1, 1, 2, 2, 3, 3, 4, 253, 254, 254, 255, 65535, 65536,
                            43229, 130559, 130560, 4294967295u, 4294967295u};
  for (size_t i = 0; i < sizeof inputs / sizeof inputs[0]; i++) CHECK_EQ(isqrt64(inputs[i]), roots[i]);
}

// floor(127·2^20 / n) = floor(133169152 / n)
void reciprocal() {
  CHECK_EQ(descriptor_reciprocal(1), 133169152u);
  CHECK_EQ(descriptor_reciprocal(2), 66584576u);
  CHECK_EQ(descriptor_reciprocal(3), 44389717u);
  CHECK_EQ(descriptor_reciprocal(127), 1048576u);
  CHECK_EQ(descriptor_reciprocal(254), 524288u);
  CHECK_EQ(descriptor_reciprocal(1012), 131590u);
  CHECK_EQ(descriptor_reciprocal(16191), 8224u);
  CHECK_EQ(descriptor_reciprocal(25600), 5201u);
  CHECK_EQ(descriptor_reciprocal(43229), 3080u);
  CHECK_EQ(descriptor_reciprocal(130560), 1019u);
  CHECK_EQ(descriptor_reciprocal(131071), 1016u);
}

void flat_patches() {
  // Uniform: every cell sum equal, n = 0
  Image uniform = blank(128, 64);
  for (uint8_t& pixel : uniform.pixels) pixel = 100;
  CHECK_EQ(text(describe(uniform, 40, 30)), "0x64 zero 1");

  // Checkerboard of 0 and 200: not uniform, but every cell sums to 1600, so it is flat too
  Image checker = blank(128, 64);
  for (int i = 0; i < 32; i++)
    for (int j = 0; j < 32; j++) set_patch(checker, i, j, (i + j) % 2 ? 200 : 0);
  CHECK_EQ(text(describe(checker, 40, 30)), "0x64 zero 1");

  // A bright pixel just outside the patch leaves it flat
  Image outside = blank(128, 64);
  set(outside, 23, 14, 255);
  set(outside, 56, 46, 255);
  CHECK_EQ(text(describe(outside, 40, 30)), "0x64 zero 1");
}

void hand_made_patches() {
  // Cell 27 (r = 3, q = 3) at 255: S = 4080, T = 4080, u = 16065 and -255,
  // N2 = 262180800, n = 16191, r = 8224. d = (16065·8224 + 2^19) >>> 20 = 126 and
  // (-255·8224 + 2^19) >>> 20 = -1572832 >>> 20 = -2 (truncation would give -1).
  Image cell = blank(128, 64);
  for (int i = 12; i < 16; i++)
    for (int j = 12; j < 16; j++) set_patch(cell, i, j, 255);
  CHECK_EQ(isqrt64(262180800), 16191u);
  CHECK_EQ(text(describe(cell, 40, 30)), "-2x27 126 -2x36 zero 0");

  // Left half at 100: u = ±3200, N2 = 655360000, n = 25600, r = 5201, d = ±16.
  // The bound of 16 on the largest element of a non-flat patch is reached here.
  Image two_level = blank(128, 64);
  for (int i = 0; i < 32; i++)
    for (int j = 0; j < 16; j++) set_patch(two_level, i, j, 100);
  CHECK_EQ(text(describe(two_level, 40, 30)), "16x4 -16x4 16x4 -16x4 16x4 -16x4 16x4 -16x4 16x4 -16x4 16x4 -16x4 16x4 "
                                             "-16x4 16x4 -16x4 zero 0");

  // Halves round up: cells 0..11 hold one pixel of 20 and cell 12 one of 17, so T = 257 and
  // u = 63, 51 and -17 (floor(-257/16)). N2 = 64968, n = 254 and r = 2^19, so d = floor((u + 1) / 2):
  // 31.5 -> 32, 25.5 -> 26 and -8.5 -> -8.
  Image halves = blank(128, 64);
  for (int c = 0; c < 13; c++) set_patch(halves, 4 * (c / 8), 4 * (c % 8), c < 12 ? 20 : 17);
  CHECK_EQ(isqrt64(64968), 254u);
  CHECK_EQ(text(describe(halves, 40, 30)), "32x12 26 -8x51 zero 0");

  // u floors too: cells 0 and 1 hold one pixel of 28 and 58, so T = 86 and the other cells have
  // u = floor(-86/16) = -6, not -5. u = 106 and 226, N2 = 64544, n = 254, r = 2^19, and
  // d = floor((u + 1) / 2) = 53, 113 and -3.
  Image centred = blank(128, 64);
  set_patch(centred, 0, 0, 28);
  set_patch(centred, 0, 4, 58);
  CHECK_EQ(isqrt64(64544), 254u);
  CHECK_EQ(text(describe(centred, 40, 30)), "53 113 -3x62 zero 0");

  // Patch corners at the frame corners: P(0, 0) = p(x-16, y-16) and P(31, 31) = p(x+15, y+15).
  // One pixel of 255: u = 1004 and -16, N2 = 1024144 = 1012², r = 131590, d = 126 and -2.
  Image top_left = blank(128, 64);
  set(top_left, 0, 0, 255);
  CHECK_EQ(text(describe(top_left, 16, 16)), "126 -2x63 zero 0");
  Image bottom_right = blank(1280, 800);
  set(bottom_right, 1278, 798, 255);
  CHECK_EQ(text(describe(bottom_right, 1263, 783)), "-2x63 126 zero 0");
  set(bottom_right, 1278, 798, 0);
  set(bottom_right, 1279, 799, 255);
  CHECK_EQ(text(describe(bottom_right, 1263, 783)), "0x64 zero 1");
}

// Descriptor example of the specification: top-left quadrant at 200, keypoint (63, 31)
void descriptor_example() {
  Image image = blank(128, 64);
  for (int y = 0; y < 32; y++)
    for (int x = 0; x < 64; x++) set(image, x, y, 200);
  std::vector<Candidate> keypoints = select_keypoints(detect_candidates(image, 256), 128, 64);
  CHECK_EQ(keypoints.size(), 1u);
  if (keypoints.empty()) return;
  CHECK_EQ(keypoints[0].x, 63);
  CHECK_EQ(keypoints[0].y, 31);
  CHECK_EQ(keypoints[0].key, 23117);

  CHECK_EQ(isqrt64(1868790016ull), 43229u);
  CHECK_EQ(descriptor_reciprocal(43229), 3080u);

  Descriptor descriptor = describe(image, 63, 31);
  CHECK_EQ(descriptor.zero, false);
  int wrong = 0, sum_of_squares = 0;
  for (int c = 0; c < 64; c++) {
    const int r = c / 8, q = c % 8;
    int expected = -11;
    if (r <= 3 && q <= 3) expected = 27;
    else if ((r == 4 && q <= 3) || (r <= 3 && q == 4)) expected = -1;
    else if (r == 4 && q == 4) expected = -8;
    if (descriptor.v[c] != expected) {
      wrong++;
      std::cout << "  element " << c << " got " << static_cast<int>(descriptor.v[c]) << " expected " << expected << '\n';
    }
    sum_of_squares += descriptor.v[c] * descriptor.v[c];
  }
  CHECK_EQ(wrong, 0);
  CHECK_EQ(sum_of_squares, 16455);
  CHECK_EQ(distance(dot(descriptor, descriptor)), 0u);
}

}  // namespace

int main() {
  group("square root", square_root);
  group("reciprocal", reciprocal);
  group("flat patches", flat_patches);
  group("hand-made patches", hand_made_patches);
  group("descriptor example", descriptor_example);

  std::cout << passed << " passed, " << failed << " failed\n";
  return failed == 0 && passed > 0 ? 0 : 1;
}
