// Patch descriptor
#include <algorithm>
#include <cstdlib>
#include <stdexcept>

#include "lapwing/model.hpp"

namespace lapwing {

// Restoring square root, two result bits per step from the top.
uint32_t isqrt64(uint64_t value) {
  uint64_t remainder = value;
  uint64_t root = 0;
  uint64_t bit = uint64_t{1} << 62;
  while (bit > value) bit >>= 2;

  while (bit != 0) {
    if (remainder >= root + bit) {
      remainder -= root + bit;
      root = (root >> 1) + bit;
    } else {
      root >>= 1;
    }
    bit >>= 2;
  }
  return static_cast<uint32_t>(root);
}

uint32_t descriptor_reciprocal(uint32_t n) {
  if (n == 0) throw std::domain_error("descriptor_reciprocal: n must be at least 1");
  return static_cast<uint32_t>((uint64_t{127} << 20) / n);
}

Descriptor describe(const Image& image, int x, int y) {
  if (x - 16 < 0 || x + 15 >= image.width || y - 16 < 0 || y + 15 >= image.height)
    throw std::out_of_range("describe: patch outside the frame");

  // Cell sums
  std::array<int32_t, 64> cell_sum{};
  for (int i = 0; i < 32; i++)
    for (int j = 0; j < 32; j++) cell_sum[(i / 4) * 8 + j / 4] += image.at(x - 16 + j, y - 16 + i);

  // Mean removal and scaling
  int32_t total = 0;
  for (int32_t sum : cell_sum) total += sum;

  std::array<int32_t, 64> centred{};
  uint64_t norm_squared = 0;
  for (int c = 0; c < 64; c++) {
    centred[c] = (64 * cell_sum[c] - total) >> 4;
    norm_squared += static_cast<uint64_t>(static_cast<int64_t>(centred[c]) * centred[c]);
  }

  // Normalization
  Descriptor descriptor;
  uint32_t norm = isqrt64(norm_squared);
  if (norm == 0) return descriptor;

  int64_t reciprocal = descriptor_reciprocal(norm);
  int max_magnitude = 0;
  for (int c = 0; c < 64; c++) {
    int64_t value = (static_cast<int64_t>(centred[c]) * reciprocal + (int64_t{1} << 19)) >> 20;
    if (value > 127) value = 127;
    if (value < -127) value = -127;
    descriptor.v[c] = static_cast<int8_t>(value);
    max_magnitude = std::max(max_magnitude, std::abs(static_cast<int>(value)));
  }
  descriptor.zero = false;

  // A non-flat patch always has an element of magnitude 16 or more, so the
  // zero flag can be taken from n = 0 alone.
  if (max_magnitude < 16) throw std::logic_error("describe: non-flat patch with a small descriptor");
  return descriptor;
}

}  // namespace lapwing
