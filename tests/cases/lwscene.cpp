// lwscene: synthetic stereo sequences with known motion and disparity
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <filesystem>
#include <fstream>
#include <iostream>
#include <set>
#include <string>
#include <utility>
#include <vector>

#include "lapwing/model.hpp"

namespace {

const char* const kUsage =
    "usage: lwscene --out DIR [--width 1280] [--height 800] [--frames 3] [--seed 1]\n"
    "               [--dx 3] [--dy -2] [--disparity 12] [--noise SIGMA]\n"
    "               [--drop L|R:FRAME]... [--flat L|R:FRAME]...\n";

[[noreturn]] void fail(const std::string& message) {
  std::cerr << "lwscene: " << message << '\n' << kUsage;
  std::exit(2);
}

long parse_number(const std::string& option, const std::string& text, long low, long high) {
  char* end = nullptr;
  long value = std::strtol(text.c_str(), &end, 10);
  if (text.empty() || *end != '\0' || value < low || value > high)
    fail(option + " needs a number in " + std::to_string(low) + ".." + std::to_string(high));
  return value;
}

std::pair<char, long> parse_camera_frame(const std::string& option, const std::string& text) {
  if (text.size() < 3 || (text[0] != 'L' && text[0] != 'R') || text[1] != ':')
    fail(option + " takes L:FRAME or R:FRAME");
  return {text[0], parse_number(option, text.substr(2), 0, 9999)};
}

// Only integer operations and IEEE basic arithmetic are used below, so a seed
// gives the same scene on every host.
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

  // Sum of four uniform variables, scaled to unit variance
  double normal() {
    double sum = 0;
    for (int i = 0; i < 4; i++) sum += static_cast<double>(next() >> 40) / 16777216.0;
    return (sum - 2.0) * 1.7320508075688772;
  }
};

struct Canvas {
  int width = 0, height = 0;
  std::vector<uint8_t> pixels;

  void plot(int x, int y, int level) {
    if (x >= 0 && x < width && y >= 0 && y < height) pixels[static_cast<size_t>(y) * width + x] = static_cast<uint8_t>(level);
  }
};

// Background ramp, then rectangles, blobs and text-like strokes painted in turn
void paint_scene(Canvas& canvas, Random& random) {
  for (int y = 0; y < canvas.height; y++)
    for (int x = 0; x < canvas.width; x++)
      canvas.pixels[static_cast<size_t>(y) * canvas.width + x] =
          static_cast<uint8_t>(90 + 40 * x / canvas.width + 30 * y / canvas.height);

  const long shapes = static_cast<long>(canvas.width) * canvas.height / 1200 + 8;
  for (long s = 0; s < shapes; s++) {
    int kind = random.uniform(0, 3);
    int level = random.uniform(10, 245);
    int x0 = random.uniform(-20, canvas.width + 20);
    int y0 = random.uniform(-20, canvas.height + 20);

    if (kind <= 1) {
      int rectangle_width = random.uniform(5, 40), rectangle_height = random.uniform(5, 40);
      for (int y = y0; y < y0 + rectangle_height; y++)
        for (int x = x0; x < x0 + rectangle_width; x++) canvas.plot(x, y, level);
    } else if (kind == 2) {
      int radius = random.uniform(3, 12);
      for (int y = -radius; y <= radius; y++)
        for (int x = -radius; x <= radius; x++)
          if (x * x + y * y <= radius * radius) canvas.plot(x0 + x, y0 + y, level);
    } else {
      // A glyph of two to four connected strokes, two pixels thick
      int segments = random.uniform(2, 4);
      int x = x0, y = y0;
      for (int k = 0; k < segments; k++) {
        int x1 = x + random.uniform(-16, 16), y1 = y + random.uniform(-16, 16);
        int steps = std::max(std::abs(x1 - x), std::abs(y1 - y));
        for (int i = 0; i <= steps; i++) {
          int px = steps == 0 ? x : x + (x1 - x) * i / steps;
          int py = steps == 0 ? y : y + (y1 - y) * i / steps;
          canvas.plot(px, py, level);
          canvas.plot(px + 1, py, level);
          canvas.plot(px, py + 1, level);
          canvas.plot(px + 1, py + 1, level);
        }
        x = x1;
        y = y1;
      }
    }
  }
}

lapwing::Image crop(const Canvas& canvas, int left, int top, int width, int height) {
  lapwing::Image image;
  image.width = width;
  image.height = height;
  image.pixels.resize(static_cast<size_t>(width) * height);
  for (int y = 0; y < height; y++)
    for (int x = 0; x < width; x++)
      image.pixels[static_cast<size_t>(y) * width + x] = canvas.pixels[static_cast<size_t>(top + y) * canvas.width + left + x];
  return image;
}

void add_noise(lapwing::Image& image, double sigma, Random& random) {
  for (uint8_t& pixel : image.pixels) {
    double value = pixel + sigma * random.normal();
    long rounded = static_cast<long>(value + (value >= 0 ? 0.5 : -0.5));
    pixel = static_cast<uint8_t>(std::clamp(rounded, 0L, 255L));
  }
}

}  // namespace

int main(int argc, char** argv) {
  std::string out_dir;
  int width = 1280, height = 800, frames = 3, dx = 3, dy = -2, disparity = 12;
  uint64_t seed = 1;
  double noise = 0;
  std::set<std::pair<char, long>> dropped, flat;

  // Options
  for (int i = 1; i < argc; i++) {
    std::string option = argv[i];
    if (option == "--help" || option == "-h") {
      std::cout << kUsage;
      return 0;
    }
    if (i + 1 >= argc) fail("missing value after " + option);
    std::string value = argv[++i];

    if (option == "--out")
      out_dir = value;
    else if (option == "--width")
      width = static_cast<int>(parse_number(option, value, 1, 100000));
    else if (option == "--height")
      height = static_cast<int>(parse_number(option, value, 1, 100000));
    else if (option == "--frames")
      frames = static_cast<int>(parse_number(option, value, 1, 9999));
    else if (option == "--seed")
      seed = static_cast<uint64_t>(parse_number(option, value, 0, 2147483647));
    else if (option == "--dx")
      dx = static_cast<int>(parse_number(option, value, -64, 64));
    else if (option == "--dy")
      dy = static_cast<int>(parse_number(option, value, -64, 64));
    else if (option == "--disparity")
      disparity = static_cast<int>(parse_number(option, value, -128, 128));
    else if (option == "--noise") {
      char* end = nullptr;
      noise = std::strtod(value.c_str(), &end);
      if (value.empty() || *end != '\0' || !(noise >= 0 && noise <= 64)) fail("--noise needs a value in 0..64");
    } else if (option == "--drop")
      dropped.insert(parse_camera_frame(option, value));
    else if (option == "--flat")
      flat.insert(parse_camera_frame(option, value));
    else
      fail("unknown option " + option);
  }
  if (out_dir.empty()) fail("--out is required");
  if (!lapwing::frame_size_legal(width, height))
    fail(std::to_string(width) + "x" + std::to_string(height) + " is not a legal frame size");

  // World canvas covering every crop of both cameras
  int left_min = std::min({0, -(frames - 1) * dx, disparity, disparity - (frames - 1) * dx});
  int left_max = std::max({0, -(frames - 1) * dx, disparity, disparity - (frames - 1) * dx});
  int top_min = std::min(0, -(frames - 1) * dy), top_max = std::max(0, -(frames - 1) * dy);

  Canvas canvas;
  canvas.width = width + left_max - left_min;
  canvas.height = height + top_max - top_min;
  if (static_cast<long>(canvas.width) * canvas.height > (64L << 20))
    fail("motion over this many frames needs a scene larger than 64 Mpixel");
  canvas.pixels.resize(static_cast<size_t>(canvas.width) * canvas.height);
  Random scene_random{seed};
  paint_scene(canvas, scene_random);

  std::error_code error;
  std::filesystem::create_directories(out_dir, error);
  if (error) fail("cannot create " + out_dir + ": " + error.message());

  // Frames. Content moves by (dx, dy) per frame, so the crop moves the other
  // way, and the right crop starts disparity pixels further right.
  for (int t = 0; t < frames; t++) {
    for (char camera : {'L', 'R'}) {
      if (dropped.count({camera, t})) continue;

      int left = -t * dx + (camera == 'R' ? disparity : 0) - left_min;
      int top = -t * dy - top_min;
      lapwing::Image image = crop(canvas, left, top, width, height);
      if (flat.count({camera, t})) std::fill(image.pixels.begin(), image.pixels.end(), uint8_t{128});

      Random noise_random{seed * 1000003 + static_cast<uint64_t>(t) * 2 + (camera == 'R')};
      if (noise > 0) add_noise(image, noise, noise_random);

      char name[32];
      std::snprintf(name, sizeof name, "%c%04d.pgm", camera, t);
      if (!lapwing::write_pgm(out_dir + "/" + name, image)) fail("cannot write " + out_dir + "/" + name);
    }
  }

  // Truth
  std::ofstream truth(out_dir + "/truth.txt");
  truth << "width " << width << "\nheight " << height << "\nframes " << frames << "\nseed " << seed << "\nmotion "
        << dx << ' ' << dy << "\ndisparity " << disparity << "\nnoise " << noise << '\n';
  for (const auto& [camera, frame] : dropped) truth << "drop " << camera << ' ' << frame << '\n';
  for (const auto& [camera, frame] : flat) truth << "flat " << camera << ' ' << frame << '\n';
  if (!truth) fail("cannot write " + out_dir + "/truth.txt");
  return 0;
}
