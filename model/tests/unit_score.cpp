// Hand-worked checks of the frame size, score pipeline and suppression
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

// Fills the rectangle x0..x1, y0..y1 (inclusive)
void fill(Image& image, int x0, int y0, int x1, int y1, int value) {
  for (int y = y0; y <= y1; y++)
    for (int x = x0; x <= x1; x++) set(image, x, y, value);
}

void paste(Image& image, int x0, int y0, const std::vector<std::vector<int>>& rows) {
  for (size_t i = 0; i < rows.size(); i++)
    for (size_t j = 0; j < rows[i].size(); j++) set(image, x0 + static_cast<int>(j), y0 + static_cast<int>(i), rows[i][j]);
}

std::string text(const std::vector<Candidate>& candidates) {
  std::ostringstream os;
  for (const Candidate& candidate : candidates) os << '(' << candidate.x << ',' << candidate.y << ',' << candidate.key << ')';
  return os.str();
}

std::string text(const Gradient& g) {
  std::ostringstream os;
  os << "gx " << g.gx << " gy " << g.gy << " ax " << g.ax << " ay " << g.ay;
  return os.str();
}

std::string text(const Products& p) {
  std::ostringstream os;
  os << "xx " << p.xx << " yy " << p.yy << " xy " << p.xy;
  return os.str();
}

std::string text(const WindowSums& s) {
  std::ostringstream os;
  os << "sxx " << s.sxx << " syy " << s.syy << " sxy " << s.sxy;
  return os.str();
}

int key_at(const Image& image, int x, int y) { return score_key(harris_score(image, x, y)); }

// Bright quadrant of the given level; the corner pixel (x, y) is its innermost bright pixel
enum class Quadrant { top_left, top_right, bottom_left, bottom_right };

Image quadrant(int width, int height, Quadrant where, int x, int y, int level) {
  Image image = blank(width, height);
  switch (where) {
    case Quadrant::top_left: fill(image, 0, 0, x, y, level); break;
    case Quadrant::top_right: fill(image, x, 0, width - 1, y, level); break;
    case Quadrant::bottom_left: fill(image, 0, y, x, height - 1, level); break;
    case Quadrant::bottom_right: fill(image, x, y, width - 1, height - 1, level); break;
  }
  return image;
}

void frame_size() {
  CHECK_EQ(clamp_width_register(-5), 2);
  CHECK_EQ(clamp_width_register(0), 2);
  CHECK_EQ(clamp_width_register(1), 2);
  CHECK_EQ(clamp_width_register(2), 2);
  CHECK_EQ(clamp_width_register(11), 11);
  CHECK_EQ(clamp_width_register(20), 20);
  CHECK_EQ(clamp_width_register(21), 20);
  CHECK_EQ(clamp_width_register(4095), 20);
  CHECK_EQ(clamp_height_register(0), 2);
  CHECK_EQ(clamp_height_register(1), 2);
  CHECK_EQ(clamp_height_register(2), 2);
  CHECK_EQ(clamp_height_register(13), 13);
  CHECK_EQ(clamp_height_register(25), 25);
  CHECK_EQ(clamp_height_register(26), 25);
  CHECK_EQ(clamp_height_register(1023), 25);

  CHECK_EQ(frame_size_legal(128, 64), true);
  CHECK_EQ(frame_size_legal(1280, 800), true);
  CHECK_EQ(frame_size_legal(192, 96), true);
  CHECK_EQ(frame_size_legal(1216, 608), true);
  CHECK_EQ(frame_size_legal(64, 64), false);
  CHECK_EQ(frame_size_legal(1344, 800), false);
  CHECK_EQ(frame_size_legal(130, 64), false);
  CHECK_EQ(frame_size_legal(128, 48), false);
  CHECK_EQ(frame_size_legal(128, 832), false);
  CHECK_EQ(frame_size_legal(128, 80), false);
}

void gradients() {
  // Single pixel of 100 at (10, 10), worked from the Sobel formulas
  Image bright = blank(128, 64);
  set(bright, 10, 10, 100);
  CHECK_EQ(text(gradient(bright, 9, 9)), "gx 100 gy 100 ax 25 ay 25");
  CHECK_EQ(text(gradient(bright, 10, 9)), "gx 0 gy 200 ax 0 ay 50");
  CHECK_EQ(text(gradient(bright, 11, 9)), "gx -100 gy 100 ax -25 ay 25");
  CHECK_EQ(text(gradient(bright, 9, 10)), "gx 200 gy 0 ax 50 ay 0");
  CHECK_EQ(text(gradient(bright, 10, 10)), "gx 0 gy 0 ax 0 ay 0");
  CHECK_EQ(text(gradient(bright, 11, 10)), "gx -200 gy 0 ax -50 ay 0");
  CHECK_EQ(text(gradient(bright, 9, 11)), "gx 100 gy -100 ax 25 ay -25");
  CHECK_EQ(text(gradient(bright, 10, 11)), "gx 0 gy -200 ax 0 ay -50");
  CHECK_EQ(text(gradient(bright, 11, 11)), "gx -100 gy -100 ax -25 ay -25");
  CHECK_EQ(text(gradient(bright, 12, 10)), "gx 0 gy 0 ax 0 ay 0");

  // Negative gradients floor: -5 >>> 2 = -2, -10 >>> 2 = -3 (truncation would give -1 and -2)
  Image five = blank(128, 64);
  set(five, 10, 10, 5);
  CHECK_EQ(text(gradient(five, 11, 9)), "gx -5 gy 5 ax -2 ay 1");
  CHECK_EQ(text(gradient(five, 9, 10)), "gx 10 gy 0 ax 2 ay 0");
  CHECK_EQ(text(gradient(five, 11, 10)), "gx -10 gy 0 ax -3 ay 0");
  Image one = blank(128, 64);
  set(one, 10, 10, 1);
  CHECK_EQ(text(gradient(one, 11, 9)), "gx -1 gy 1 ax -1 ay 0");

  // Ramp p = x + 2y: interior gx = 8, gy = 16; every border row and column is zero
  Image ramp = blank(128, 64);
  for (int y = 0; y < 64; y++)
    for (int x = 0; x < 128; x++) set(ramp, x, y, x + 2 * y);
  for (auto [x, y] : {std::pair{0, 0}, {127, 0}, {0, 63}, {127, 63}, {0, 30}, {127, 30}, {50, 0}, {50, 63}})
    CHECK_EQ(text(gradient(ramp, x, y)), "gx 0 gy 0 ax 0 ay 0");
  for (auto [x, y] : {std::pair{1, 1}, {126, 1}, {1, 62}, {126, 62}, {64, 32}})
    CHECK_EQ(text(gradient(ramp, x, y)), "gx 8 gy 16 ax 2 ay 4");

  // Full-swing step across the right border column of a 1280 x 800 frame
  Image edge = blank(1280, 800);
  fill(edge, 1279, 0, 1279, 799, 255);
  CHECK_EQ(text(gradient(edge, 1278, 400)), "gx 1020 gy 0 ax 255 ay 0");
  CHECK_EQ(text(gradient(edge, 1279, 400)), "gx 0 gy 0 ax 0 ay 0");
  CHECK_EQ(text(gradient(edge, 1278, 799)), "gx 0 gy 0 ax 0 ay 0");
}

void products_and_sums() {
  // Products of the single bright pixel: 625 >> 6 = 9, -625 >>> 6 = -10, 2500 >> 6 = 39
  Image bright = blank(128, 64);
  set(bright, 10, 10, 100);
  CHECK_EQ(text(products(bright, 9, 9)), "xx 9 yy 9 xy 9");
  CHECK_EQ(text(products(bright, 11, 9)), "xx 9 yy 9 xy -10");
  CHECK_EQ(text(products(bright, 9, 11)), "xx 9 yy 9 xy -10");
  CHECK_EQ(text(products(bright, 9, 10)), "xx 39 yy 0 xy 0");
  CHECK_EQ(text(products(bright, 10, 11)), "xx 0 yy 39 xy 0");

  // ax·ay = -2 gives -1, not 0
  Image five = blank(128, 64);
  set(five, 10, 10, 5);
  CHECK_EQ(text(products(five, 11, 9)), "xx 0 yy 0 xy -1");

  // Largest products: ax = 255 gives 65025 >> 6 = 1016
  Image edge = blank(128, 64);
  fill(edge, 64, 0, 127, 63, 255);
  CHECK_EQ(text(products(edge, 63, 32)), "xx 1016 yy 0 xy 0");

  // Outside the frame the products are zero
  CHECK_EQ(text(products(bright, -1, 10)), "xx 0 yy 0 xy 0");
  CHECK_EQ(text(products(bright, 128, 10)), "xx 0 yy 0 xy 0");
  CHECK_EQ(text(products(bright, 10, -1)), "xx 0 yy 0 xy 0");
  CHECK_EQ(text(products(bright, 10, 64)), "xx 0 yy 0 xy 0");

  // Column x = 2, rows 0..2 at 200. Product (1, 1) is the only non-zero one next to (0, 0):
  // gx = 800, ax = 200, 40000 >> 6 = 625. (1, 2) has ax = 150, ay = -50, xy = -7500 >>> 6 = -118,
  // and its mirror (3, 2) has +117.
  Image corner = blank(128, 64);
  fill(corner, 2, 0, 2, 2, 200);
  CHECK_EQ(text(products(corner, 1, 1)), "xx 625 yy 0 xy 0");
  CHECK_EQ(text(products(corner, 1, 2)), "xx 351 yy 39 xy -118");
  CHECK_EQ(text(products(corner, 3, 2)), "xx 351 yy 39 xy 117");
  CHECK_EQ(text(products(corner, 2, 2)), "xx 0 yy 156 xy 0");
  CHECK_EQ(text(window_sums(corner, 0, 0)), "sxx 625 syy 0 sxy 0");
  CHECK_EQ(text(window_sums(corner, 1, 0)), "sxx 625 syy 0 sxy 0");
  CHECK_EQ(text(window_sums(corner, 0, 1)), "sxx 976 syy 39 sxy -118");
  CHECK_EQ(text(window_sums(corner, 1, 1)), "sxx 976 syy 195 sxy -118");

  // The same column at the bottom-right corner of the frame
  Image far = blank(128, 64);
  fill(far, 125, 61, 125, 63, 200);
  CHECK_EQ(text(window_sums(far, 127, 63)), "sxx 625 syy 0 sxy 0");
  CHECK_EQ(text(window_sums(far, 126, 62)), "sxx 976 syy 195 sxy -118");
}

void harris_and_key() {
  // det - ((trace·trace) >> 4)
  CHECK_EQ(harris_score(WindowSums{0, 0, 0}), 0);
  CHECK_EQ(harris_score(WindowSums{22, 22, 6}), 327);
  CHECK_EQ(harris_score(WindowSums{16, 0, 0}), -16);
  CHECK_EQ(harris_score(WindowSums{5, 0, 0}), -1);
  CHECK_EQ(harris_score(WindowSums{3, 3, 0}), 7);
  CHECK_EQ(harris_score(WindowSums{100, 100, 0}), 7500);
  CHECK_EQ(harris_score(WindowSums{45, 27, 27}), 162);
  CHECK_EQ(harris_score(WindowSums{2030, 2030, 624}), 2701299);
  CHECK_EQ(harris_score(WindowSums{9144, 9144, 0}), 62709552);
  CHECK_EQ(harris_score(WindowSums{0, 0, -9153}), -83777409);
  CHECK_EQ(harris_score(WindowSums{9144, 0, -9153}), -89003205);

  // Key at every boundary of the float format
  CHECK_EQ(score_key(-104680593), 0);
  CHECK_EQ(score_key(-1), 0);
  CHECK_EQ(score_key(0), 0);
  CHECK_EQ(score_key(1), 1);
  CHECK_EQ(score_key(327), 327);
  CHECK_EQ(score_key(4095), 4095);
  CHECK_EQ(score_key(4096), 4096);
  CHECK_EQ(score_key(4097), 4096);
  CHECK_EQ(score_key(4098), 4097);
  CHECK_EQ(score_key(8191), 6143);
  CHECK_EQ(score_key(8192), 6144);
  CHECK_EQ(score_key(2701299), 23117);
  CHECK_EQ(score_key(62709552), 32499);
  CHECK_EQ(score_key(83612736), 33271);
  CHECK_EQ(score_key((1 << 27) - 1), 34815);
}

// Score example of the specification: quadrant x >= 64, y >= 32 of a 128 x 64 frame
void score_example() {
  Image image = quadrant(128, 64, Quadrant::bottom_right, 64, 32, 22);
  const int expected_gradients[3][3][4] = {
      {{22, 22, 5, 5}, {22, 66, 5, 16}, {0, 88, 0, 22}},
      {{66, 22, 16, 5}, {66, 66, 16, 16}, {0, 88, 0, 22}},
      {{88, 0, 22, 0}, {88, 0, 22, 0}, {0, 0, 0, 0}},
  };
  const int expected_products[3][3][3] = {
      {{0, 0, 0}, {0, 4, 1}, {0, 7, 0}},
      {{4, 0, 1}, {4, 4, 4}, {0, 7, 0}},
      {{7, 0, 0}, {7, 0, 0}, {0, 0, 0}},
  };
  for (int row = 0; row < 3; row++) {
    for (int column = 0; column < 3; column++) {
      const int x = 63 + column, y = 31 + row;
      const int* g = expected_gradients[row][column];
      const int* p = expected_products[row][column];
      std::ostringstream gradient_text, product_text;
      gradient_text << "gx " << g[0] << " gy " << g[1] << " ax " << g[2] << " ay " << g[3];
      product_text << "xx " << p[0] << " yy " << p[1] << " xy " << p[2];
      CHECK_EQ(text(gradient(image, x, y)), gradient_text.str());
      CHECK_EQ(text(products(image, x, y)), product_text.str());
    }
  }
  CHECK_EQ(text(window_sums(image, 64, 32)), "sxx 22 syy 22 sxy 6");
  CHECK_EQ(harris_score(image, 64, 32), 327);
  CHECK_EQ(key_at(image, 64, 32), 327);

  const int neighbour_keys[8] = {12, 84, 19, 84, 233, 19, 233, 227};
  int n = 0;
  for (int dy = -1; dy <= 1; dy++)
    for (int dx = -1; dx <= 1; dx++)
      if (dx != 0 || dy != 0) CHECK_EQ(key_at(image, 64 + dx, 32 + dy), neighbour_keys[n++]);
  CHECK_EQ(text(detect_candidates(image, 256)), "(64,32,327)");

  Image strong = quadrant(128, 64, Quadrant::bottom_right, 64, 32, 200);
  CHECK_EQ(text(window_sums(strong, 64, 32)), "sxx 2030 syy 2030 sxy 624");
  CHECK_EQ(harris_score(strong, 64, 32), 2701299);
  CHECK_EQ(key_at(strong, 64, 32), 23117);
  CHECK_EQ(text(detect_candidates(strong, 256)), "(64,32,23117)");
}

// Weakest contrast table of the specification: threshold contrast, position and score;
// one contrast lower gives nothing, and every contrast up to 255 gives exactly one candidate
void weakest_contrast() {
  struct Row {
    Quadrant where;
    int corner_x, corner_y;
    int32_t min_score;
    int contrast, x, y, score;
  };
  const Row rows[] = {
      {Quadrant::top_left, 63, 31, 256, 21, 63, 31, 264},    {Quadrant::top_left, 63, 31, 1, 8, 62, 30, 3},
      {Quadrant::top_right, 64, 31, 256, 22, 64, 31, 263},   {Quadrant::top_right, 64, 31, 1, 8, 65, 30, 2},
      {Quadrant::bottom_left, 63, 32, 256, 22, 63, 32, 263}, {Quadrant::bottom_left, 63, 32, 1, 8, 62, 33, 2},
      {Quadrant::bottom_right, 64, 32, 256, 22, 64, 32, 327}, {Quadrant::bottom_right, 64, 32, 1, 8, 64, 32, 3},
  };
  for (const Row& row : rows) {
    Image below = quadrant(128, 64, row.where, row.corner_x, row.corner_y, row.contrast - 1);
    CHECK_EQ(text(detect_candidates(below, row.min_score)), "");

    Image image = quadrant(128, 64, row.where, row.corner_x, row.corner_y, row.contrast);
    std::ostringstream expected;
    expected << '(' << row.x << ',' << row.y << ',' << row.score << ')';
    CHECK_EQ(text(detect_candidates(image, row.min_score)), expected.str());
    CHECK_EQ(harris_score(image, row.x, row.y), row.score);

    int wrong = 0;
    for (int contrast = row.contrast + 1; contrast <= 255; contrast++)
      if (detect_candidates(quadrant(128, 64, row.where, row.corner_x, row.corner_y, contrast), row.min_score).size() != 1)
        wrong++;
    CHECK_EQ(wrong, 0);
  }
}

// Threshold: score >= max(1, min_score); bottom-right corner of contrast 8 scores 3
void threshold() {
  Image image = quadrant(128, 64, Quadrant::bottom_right, 64, 32, 8);
  CHECK_EQ(text(detect_candidates(image, 0)), "(64,32,3)");
  CHECK_EQ(text(detect_candidates(image, 1)), "(64,32,3)");
  CHECK_EQ(text(detect_candidates(image, 3)), "(64,32,3)");
  CHECK_EQ(text(detect_candidates(image, 4)), "");
  CHECK_EQ(text(detect_candidates(image, 256)), "");
  CHECK_EQ(text(detect_candidates(image, (1 << 27) - 1)), "");

  // Contrast 22 scores 327
  Image strong = quadrant(128, 64, Quadrant::bottom_right, 64, 32, 22);
  CHECK_EQ(text(detect_candidates(strong, 327)), "(64,32,327)");
  CHECK_EQ(text(detect_candidates(strong, 328)), "");

  // A flat frame and a straight edge give no candidate, even at min_score 0
  Image flat = blank(128, 64);
  fill(flat, 0, 0, 127, 63, 77);
  CHECK_EQ(text(detect_candidates(flat, 0)), "");
  Image step = blank(128, 64);
  fill(step, 64, 0, 127, 63, 200);
  CHECK_EQ(text(detect_candidates(step, 0)), "");
}

// Region 16 <= x <= W-17, 16 <= y <= H-17: a 200-level corner on each corner of the
// region is found, and one pixel outside it gives no candidate at all
void candidate_region() {
  CHECK_EQ(in_candidate_region(128, 64, 16, 16), true);
  CHECK_EQ(in_candidate_region(128, 64, 15, 16), false);
  CHECK_EQ(in_candidate_region(128, 64, 16, 15), false);
  CHECK_EQ(in_candidate_region(128, 64, 111, 47), true);
  CHECK_EQ(in_candidate_region(128, 64, 112, 47), false);
  CHECK_EQ(in_candidate_region(128, 64, 111, 48), false);
  CHECK_EQ(in_candidate_region(1280, 800, 1263, 783), true);
  CHECK_EQ(in_candidate_region(1280, 800, 1264, 783), false);
  CHECK_EQ(in_candidate_region(1280, 800, 1263, 784), false);
  CHECK_EQ(in_candidate_region(1280, 800, 16, 783), true);
  CHECK_EQ(in_candidate_region(1280, 800, 1263, 16), true);

  for (auto [width, height] : {std::pair{128, 64}, {1280, 800}}) {
    const int right = width - 17, bottom = height - 17;
    struct Case {
      Quadrant where;
      int x, y;
      std::string expected;
    };
    const std::string right_text = std::to_string(right), bottom_text = std::to_string(bottom);
    const Case cases[] = {
        {Quadrant::bottom_right, 16, 16, "(16,16,23117)"},
        {Quadrant::bottom_right, 15, 16, ""},
        {Quadrant::bottom_right, 16, 15, ""},
        {Quadrant::top_left, right, bottom, "(" + right_text + "," + bottom_text + ",23117)"},
        {Quadrant::top_left, right + 1, bottom, ""},
        {Quadrant::top_left, right, bottom + 1, ""},
        {Quadrant::bottom_left, right, 16, "(" + right_text + ",16,23113)"},
        {Quadrant::bottom_left, right + 1, 16, ""},
        {Quadrant::bottom_left, right, 15, ""},
        {Quadrant::top_right, 16, bottom, "(16," + bottom_text + ",23113)"},
        {Quadrant::top_right, 15, bottom, ""},
        {Quadrant::top_right, 16, bottom + 1, ""},
    };
    for (const Case& c : cases)
      CHECK_EQ(text(detect_candidates(quadrant(width, height, c.where, c.x, c.y, 200), 256)), c.expected);
  }
}

// Plateaus of equal keys. The patterns were found by a search for point-symmetric
// pixel patterns (multiples of 4, so the gradient shifts are exact) whose two central
// pixels share a key above every other neighbour. Keys and candidate lists are worked
// from the formulas of the specification.
void plateaus() {
  // Worked example of the specification: (40, 20) and (41, 20) at key 500
  Image pair = blank(128, 64);
  paste(pair, 38, 18,
        {{32, 40, 36, 40, 24, 32},
         {24, 8, 36, 12, 8, 44},
         {36, 20, 8, 8, 20, 36},
         {44, 8, 12, 36, 8, 24},
         {32, 24, 40, 36, 40, 32}});
  CHECK_EQ(key_at(pair, 40, 20), 500);
  CHECK_EQ(key_at(pair, 41, 20), 500);
  const int pair_neighbours[10][2] = {{39, 19}, {40, 19}, {41, 19}, {42, 19}, {39, 20},
                                      {42, 20}, {39, 21}, {40, 21}, {41, 21}, {42, 21}};
  int higher = 0;
  for (const auto& n : pair_neighbours) higher += key_at(pair, n[0], n[1]) >= 500;
  CHECK_EQ(higher, 0);
  CHECK_EQ(text(detect_candidates(pair, 256)), "(38,18,995)(43,18,935)(40,20,500)(38,22,935)(43,22,995)");

  // Second half of the example: two rows added above the same pattern (found by a search over
  // rows 16 and 17, which the keys of the pair do not depend on) bring (41, 19) to key 500 as
  // well, and it wins over both
  Image triple = pair;
  paste(triple, 36, 16,
        {{28, 4, 44, 4, 0, 36, 40, 56, 40, 44, 48},
         {28, 48, 28, 48, 48, 48, 48, 8, 60, 60, 32}});
  CHECK_EQ(key_at(triple, 40, 20), 500);
  CHECK_EQ(key_at(triple, 41, 20), 500);
  CHECK_EQ(key_at(triple, 41, 19), 500);
  const int triple_neighbours[12][2] = {{40, 18}, {41, 18}, {42, 18}, {39, 19}, {40, 19}, {42, 19},
                                        {39, 20}, {42, 20}, {39, 21}, {40, 21}, {41, 21}, {42, 21}};
  higher = 0;
  for (const auto& n : triple_neighbours) higher += key_at(triple, n[0], n[1]) >= 500;
  CHECK_EQ(higher, 0);
  CHECK_EQ(text(detect_candidates(triple, 256)),
           "(37,17,1391)(39,17,847)(46,17,6409)(38,19,1287)(41,19,500)(38,22,935)(43,22,995)");

  // Vertical pair (60, 30), (60, 31) at key 740: the upper one wins
  Image vertical = blank(128, 64);
  paste(vertical, 56, 27,
        {{0, 0, 24, 16, 40, 12, 4, 4, 12},
         {0, 4, 36, 36, 36, 40, 20, 8, 28},
         {0, 28, 40, 36, 32, 36, 16, 12, 4},
         {0, 28, 28, 8, 4, 24, 28, 44, 40},
         {40, 44, 28, 24, 4, 8, 28, 28, 0},
         {4, 12, 16, 36, 32, 36, 40, 28, 0},
         {28, 8, 20, 40, 36, 36, 36, 4, 0},
         {12, 4, 4, 12, 40, 16, 24, 0, 0}});
  CHECK_EQ(key_at(vertical, 60, 30), 740);
  CHECK_EQ(key_at(vertical, 60, 31), 740);
  CHECK_EQ(text(detect_candidates(vertical, 1)),
           "(58,28,1098)(60,28,484)(60,30,740)(64,30,911)(56,31,911)(60,33,484)(62,33,1098)");

  // Diagonal pair (80, 24), (81, 25) at key 578
  Image diagonal = blank(128, 64);
  paste(diagonal, 77, 21,
        {{12, 40, 36, 44, 44, 0, 32, 40},
         {16, 40, 16, 44, 28, 16, 40, 12},
         {28, 28, 44, 44, 0, 24, 16, 4},
         {32, 24, 20, 4, 8, 40, 44, 24},
         {24, 44, 40, 8, 4, 20, 24, 32},
         {4, 16, 24, 0, 44, 44, 28, 28},
         {12, 40, 16, 28, 44, 16, 40, 16},
         {40, 32, 0, 44, 44, 36, 40, 12}});
  CHECK_EQ(key_at(diagonal, 80, 24), 578);
  CHECK_EQ(key_at(diagonal, 81, 25), 578);
  CHECK_EQ(text(detect_candidates(diagonal, 1)),
           "(78,21,1622)(80,21,1878)(84,21,1541)(80,24,578)(77,28,1541)(81,28,1878)(83,28,1622)");

  // Anti-diagonal pair (30, 30), (29, 31) at key 51: the one on the upper row wins
  Image anti = blank(128, 64);
  paste(anti, 26, 27,
        {{40, 16, 36, 36, 40, 36, 0, 36},
         {32, 0, 8, 28, 28, 40, 40, 4},
         {20, 12, 44, 4, 40, 24, 12, 40},
         {40, 36, 4, 4, 44, 20, 44, 8},
         {8, 44, 20, 44, 4, 4, 36, 40},
         {40, 12, 24, 40, 4, 44, 12, 20},
         {4, 40, 40, 28, 28, 8, 0, 32},
         {36, 0, 36, 40, 36, 36, 16, 40}});
  CHECK_EQ(key_at(anti, 30, 30), 51);
  CHECK_EQ(key_at(anti, 29, 31), 51);
  CHECK_EQ(text(detect_candidates(anti, 1)),
           "(26,27,629)(29,28,302)(32,28,367)(27,30,182)(30,30,51)(32,31,182)(27,33,367)(30,33,302)(33,34,629)");
  CHECK_EQ(text(detect_candidates(anti, 52)),
           "(26,27,629)(29,28,302)(32,28,367)(27,30,182)(32,31,182)(27,33,367)(30,33,302)(33,34,629)");

  // 3 x 3 plateau at key 162 around (90, 32): the ramp 9x + 7y under the 7 x 7 centre gives
  // ax = 18, ay = 14 and products (5, 3, 3) on the 5 x 5 block, so all nine window sums
  // are (45, 27, 27). The surrounding pixels came from a search that keeps the ring lower.
  Image square = blank(128, 64);
  paste(square, 85, 27,
        {{0, 5, 58, 23, 8, 65, 74, 63, 128, 133, 78},
         {0, 0, 57, 26, 67, 44, 69, 70, 99, 132, 93},
         {34, 59, 40, 49, 58, 67, 76, 85, 94, 123, 96},
         {5, 34, 47, 56, 65, 74, 83, 92, 101, 134, 147},
         {40, 65, 54, 63, 72, 81, 90, 99, 108, 157, 134},
         {75, 12, 61, 70, 79, 88, 97, 106, 115, 116, 165},
         {2, 67, 68, 77, 86, 95, 104, 113, 122, 167, 124},
         {89, 66, 75, 84, 93, 102, 111, 120, 129, 154, 175},
         {64, 73, 82, 91, 100, 109, 118, 127, 136, 185, 106},
         {99, 32, 109, 98, 83, 140, 105, 154, 143, 104, 117},
         {78, 107, 112, 145, 74, 115, 96, 129, 166, 191, 212}});
  for (int y = 31; y <= 33; y++) {
    for (int x = 89; x <= 91; x++) {
      CHECK_EQ(text(window_sums(square, x, y)), "sxx 45 syy 27 sxy 27");
      CHECK_EQ(key_at(square, x, y), 162);
    }
  }
  CHECK_EQ(text(detect_candidates(square, 1)),
           "(87,27,4948)(89,27,4169)(94,27,17152)(89,31,162)(93,32,239)(85,33,4517)(88,36,9171)(91,36,1941)"
           "(85,37,12573)(95,37,20914)");
}

}  // namespace

int main() {
  group("frame size", frame_size);
  group("gradients", gradients);
  group("products and sums", products_and_sums);
  group("harris and key", harris_and_key);
  group("score example", score_example);
  group("weakest contrast", weakest_contrast);
  group("threshold", threshold);
  group("candidate region", candidate_region);
  group("plateaus", plateaus);

  std::cout << passed << " passed, " << failed << " failed\n";
  return failed == 0 && passed > 0 ? 0 : 1;
}
