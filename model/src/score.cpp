// Gradients, Harris score, key and suppression
#include <algorithm>
#include <stdexcept>

#include "lapwing/model.hpp"

namespace lapwing {

uint8_t Image::at(int x, int y) const { return pixels[static_cast<size_t>(y) * width + x]; }

bool frame_size_legal(int width, int height) {
  return width % 64 == 0 && width >= 128 && width <= 1280 && height % 32 == 0 && height >= 64 && height <= 800;
}

int clamp_width_register(int value) { return std::clamp(value, 2, 20); }

int clamp_height_register(int value) { return std::clamp(value, 2, 25); }

static bool inside(const Image& image, int x, int y) {
  return x >= 0 && x < image.width && y >= 0 && y < image.height;
}

// Sobel with border
Gradient gradient(const Image& image, int x, int y) {
  Gradient g{0, 0, 0, 0};
  if (x < 1 || x > image.width - 2 || y < 1 || y > image.height - 2) return g;

  auto p = [&](int px, int py) { return static_cast<int>(image.at(px, py)); };
  g.gx = p(x + 1, y - 1) + 2 * p(x + 1, y) + p(x + 1, y + 1) - p(x - 1, y - 1) - 2 * p(x - 1, y) - p(x - 1, y + 1);
  g.gy = p(x - 1, y + 1) + 2 * p(x, y + 1) + p(x + 1, y + 1) - p(x - 1, y - 1) - 2 * p(x, y - 1) - p(x + 1, y - 1);

  // >> on a negative int is arithmetic (floor) in g++, as in the RTL
  g.ax = g.gx >> 2;
  g.ay = g.gy >> 2;
  return g;
}

Products products(const Image& image, int x, int y) {
  if (!inside(image, x, y)) return Products{0, 0, 0};
  Gradient g = gradient(image, x, y);
  return Products{(g.ax * g.ax) >> 6, (g.ay * g.ay) >> 6, (g.ax * g.ay) >> 6};
}

WindowSums window_sums(const Image& image, int x, int y) {
  WindowSums sums{0, 0, 0};
  for (int dy = -1; dy <= 1; dy++) {
    for (int dx = -1; dx <= 1; dx++) {
      Products p = products(image, x + dx, y + dy);
      sums.sxx += p.xx;
      sums.syy += p.yy;
      sums.sxy += p.xy;
    }
  }
  return sums;
}

int32_t harris_score(const WindowSums& sums) {
  int32_t det = sums.sxx * sums.syy - sums.sxy * sums.sxy;
  int32_t trace = sums.sxx + sums.syy;
  return det - ((trace * trace) >> 4);
}

int32_t harris_score(const Image& image, int x, int y) { return harris_score(window_sums(image, x, y)); }

uint16_t score_key(int32_t score) {
  if (score <= 0) return 0;
  if (score < 4096) return static_cast<uint16_t>(score);

  int length = 0;
  while ((score >> length) != 0) length++;
  int exponent = length - 11;
  int mantissa = (score >> (length - 12)) & 2047;
  return static_cast<uint16_t>((exponent << 11) | mantissa);
}

bool in_candidate_region(int width, int height, int x, int y) {
  return x >= 16 && x <= width - 17 && y >= 16 && y <= height - 17;
}

// Suppression
std::vector<Candidate> detect_candidates(const Image& image, int32_t min_score) {
  const int width = image.width, height = image.height;
  const int32_t threshold = std::max<int32_t>(1, min_score);

  // Product map of the whole frame, then score and key for the region and its ring.
  // The maps only avoid recomputing neighbours; every value is the per-pixel formula.
  std::vector<Products> product_map(static_cast<size_t>(width) * height);
  for (int y = 0; y < height; y++)
    for (int x = 0; x < width; x++) product_map[static_cast<size_t>(y) * width + x] = products(image, x, y);

  std::vector<int32_t> score_map(product_map.size(), 0);
  std::vector<uint16_t> key_map(product_map.size(), 0);
  for (int y = 15; y <= height - 16; y++) {
    for (int x = 15; x <= width - 16; x++) {
      WindowSums sums{0, 0, 0};
      for (int dy = -1; dy <= 1; dy++) {
        for (int dx = -1; dx <= 1; dx++) {
          const Products& p = product_map[static_cast<size_t>(y + dy) * width + (x + dx)];
          sums.sxx += p.xx;
          sums.syy += p.yy;
          sums.sxy += p.xy;
        }
      }
      size_t index = static_cast<size_t>(y) * width + x;
      score_map[index] = harris_score(sums);
      key_map[index] = score_key(score_map[index]);
    }
  }

  std::vector<Candidate> candidates;
  for (int y = 16; y <= height - 17; y++) {
    for (int x = 16; x <= width - 17; x++) {
      size_t index = static_cast<size_t>(y) * width + x;
      if (score_map[index] < threshold) continue;

      uint16_t key = key_map[index];
      bool is_max = true;
      for (int dy = -1; dy <= 1 && is_max; dy++) {
        for (int dx = -1; dx <= 1; dx++) {
          if (dx == 0 && dy == 0) continue;
          uint16_t neighbour = key_map[static_cast<size_t>(y + dy) * width + (x + dx)];
          bool after = dy > 0 || (dy == 0 && dx > 0);
          if (neighbour > key || (neighbour == key && !after)) {
            is_max = false;
            break;
          }
        }
      }
      if (is_max) candidates.push_back(Candidate{x, y, key});
    }
  }
  return candidates;
}

}  // namespace lapwing
