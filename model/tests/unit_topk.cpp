// Hand-worked checks of the tile lists and the global top-k
#include <algorithm>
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

std::string text(const std::vector<Candidate>& candidates) {
  std::ostringstream os;
  for (const Candidate& candidate : candidates) os << '(' << candidate.x << ',' << candidate.y << ',' << candidate.key << ')';
  return os.str();
}

// Non-empty lists as "tile:(x,y,key)..." separated by spaces
std::string text(const std::vector<std::vector<Candidate>>& lists) {
  std::ostringstream os;
  for (size_t tile = 0; tile < lists.size(); tile++)
    if (!lists[tile].empty()) os << (os.tellp() > 0 ? " " : "") << tile << ':' << text(lists[tile]);
  return os.str();
}

void sort_raster(std::vector<Candidate>& candidates, int width) {
  std::stable_sort(candidates.begin(), candidates.end(),
                   [width](const Candidate& a, const Candidate& b) { return a.y * width + a.x < b.y * width + b.x; });
}

// Tile of the first and last pixel of every tile row and column, tw and th from the
// tables of the specification
void tile_grid() {
  struct Size {
    int width, height, tile_width, tile_height;
  };
  const Size sizes[] = {{128, 64, 16, 16},    {192, 96, 24, 24},     {640, 480, 80, 120},
                        {832, 416, 104, 104}, {1216, 608, 152, 152}, {1280, 800, 160, 200}};
  for (const Size& size : sizes) {
    for (int corner = 0; corner < 4; corner++) {
      const bool last_column = corner & 1, last_row = corner & 2;
      std::vector<Candidate> candidates;
      std::ostringstream expected;
      for (int ty = 0; ty < 4; ty++) {
        for (int tx = 0; tx < 8; tx++) {
          const int x = size.tile_width * tx + (last_column ? size.tile_width - 1 : 0);
          const int y = size.tile_height * ty + (last_row ? size.tile_height - 1 : 0);
          const uint16_t key = static_cast<uint16_t>(100 + 8 * ty + tx);
          candidates.push_back(Candidate{x, y, key});
          expected << (ty + tx > 0 ? " " : "") << 8 * ty + tx << ":(" << x << ',' << y << ',' << key << ')';
        }
      }
      std::vector<std::vector<Candidate>> lists = tile_lists(candidates, size.width, size.height);
      CHECK_EQ(lists.size(), 32u);
      CHECK_EQ(text(lists), expected.str());
    }
  }

  // Last pixel of the frame and the pixels either side of one tile boundary at 128 x 64
  CHECK_EQ(text(tile_lists({{127, 63, 5}}, 128, 64)), "31:(127,63,5)");
  CHECK_EQ(text(tile_lists({{15, 16, 5}, {16, 16, 6}}, 128, 64)), "8:(15,16,5) 9:(16,16,6)");
  CHECK_EQ(text(tile_lists({{20, 15, 5}, {20, 16, 6}}, 128, 64)), "1:(20,15,5) 9:(20,16,6)");
  CHECK_EQ(text(tile_lists({{1279, 799, 5}}, 1280, 800)), "31:(1279,799,5)");
  CHECK_EQ(text(tile_lists({{1119, 599, 5}, {1120, 600, 6}}, 1280, 800)), "22:(1119,599,5) 31:(1120,600,6)");
}

// 33 candidates of tile 9 of a 128 x 64 frame (x 16..31, y 16..31), in raster order
std::vector<Candidate> crowded_tile(uint16_t last_key) {
  std::vector<Candidate> candidates;
  for (int i = 0; i < 33; i++) {
    uint16_t key = 50;
    if (i == 30) key = 60;
    if (i == 32) key = last_key;
    candidates.push_back(Candidate{16 + 2 * (i % 8), 16 + i / 8, key});
  }
  return candidates;
}

void tile_overflow() {
  // Keys 50 except entry 30 (60). The 33rd candidate ties with the tail, so it is itself dropped.
  std::vector<Candidate> candidates = crowded_tile(50);
  std::vector<std::vector<Candidate>> lists = tile_lists(candidates, 128, 64);
  std::vector<Candidate> expected = {candidates[30]};
  for (int i = 0; i < 30; i++) expected.push_back(candidates[i]);
  expected.push_back(candidates[31]);
  CHECK_EQ(text(lists[9]), text(expected));
  CHECK_EQ(lists[9].size(), 32u);

  // A 33rd candidate of key 70 goes to the head, and entry 31 (key 50, last of the ties) falls out
  candidates = crowded_tile(70);
  lists = tile_lists(candidates, 128, 64);
  expected = {candidates[32], candidates[30]};
  for (int i = 0; i < 30; i++) expected.push_back(candidates[i]);
  CHECK_EQ(text(lists[9]), text(expected));

  // The dropped candidate never reaches the global list, although its key 50 beats the 40 of tile 10
  candidates.push_back(Candidate{40, 25, 40});
  std::vector<Candidate> global = select_keypoints(candidates, 128, 64, 40);
  expected.push_back(Candidate{40, 25, 40});
  CHECK_EQ(text(global), text(expected));
  CHECK_EQ(global.size(), 33u);

  // Fewer than 32 candidates all stay, and a tile never holds more than 32
  CHECK_EQ(tile_lists(std::vector<Candidate>(candidates.begin(), candidates.begin() + 31), 128, 64)[9].size(), 31u);
  std::vector<Candidate> many;
  for (int i = 0; i < 200; i++) many.push_back(Candidate{16 + i % 16, 16 + i / 16, static_cast<uint16_t>(i)});
  lists = tile_lists(many, 128, 64);
  CHECK_EQ(lists[9].size(), 32u);
  CHECK_EQ(lists[9].front().key, 199);
  CHECK_EQ(lists[9].back().key, 168);
}

void global_order() {
  // Worked example of the specification: 256 x 64, tw = 32, th = 16
  std::vector<Candidate> example = {{40, 17, 900}, {38, 18, 700}, {50, 19, 700}, {20, 21, 700}, {35, 21, 700}};
  std::vector<std::vector<Candidate>> lists = tile_lists(example, 256, 64);
  CHECK_EQ(text(lists), "8:(20,21,700) 9:(40,17,900)(38,18,700)(50,19,700)(35,21,700)");
  CHECK_EQ(text(select_keypoints(example, 256, 64)), "(40,17,900)(38,18,700)(50,19,700)(20,21,700)(35,21,700)");

  // Equal keys across tiles go by y·W + x, not by tile number
  std::vector<Candidate> ties = {{100, 16, 9}, {17, 17, 9}, {90, 17, 9}, {20, 40, 10}};
  CHECK_EQ(text(select_keypoints(ties, 128, 64)), "(20,40,10)(100,16,9)(17,17,9)(90,17,9)");

  // n = min(K, entries)
  CHECK_EQ(text(select_keypoints(ties, 128, 64, 2)), "(20,40,10)(100,16,9)");
  CHECK_EQ(select_keypoints(ties, 128, 64, 10).size(), 4u);
  CHECK_EQ(select_keypoints({}, 128, 64).size(), 0u);
}

// 1280 x 800 with 32 candidates in each of the 32 tiles: tile (tx, ty) holds slot m at
// x = 160·tx + 2·(m % 8), y = 200·ty + m / 8
std::vector<Candidate> full_tiles(bool equal_keys) {
  std::vector<Candidate> candidates;
  for (int ty = 0; ty < 4; ty++)
    for (int tx = 0; tx < 8; tx++)
      for (int m = 0; m < 32; m++) {
        const uint16_t key = equal_keys ? 7 : static_cast<uint16_t>(1000 + 32 * (8 * ty + tx) + m);
        candidates.push_back(Candidate{160 * tx + 2 * (m % 8), 200 * ty + m / 8, key});
      }
  sort_raster(candidates, 1280);
  return candidates;
}

void truncation() {
  CHECK_EQ(kK, LW_K);
  CHECK_EQ(Config{}.k, LW_K);

  // Equal keys: the first K in raster order. Each tile row holds 4 lines of 64.
  std::vector<Candidate> equal = full_tiles(true);
  std::vector<Candidate> list512 = select_keypoints(equal, 1280, 800, 512);
  CHECK_EQ(list512.size(), 512u);
  CHECK_EQ(text({list512.front()}), "(0,0,7)");
  CHECK_EQ(text({list512[63]}), "(1134,0,7)");
  CHECK_EQ(text({list512[64]}), "(0,1,7)");
  CHECK_EQ(text({list512.back()}), "(1134,203,7)");
  std::vector<Candidate> list560 = select_keypoints(equal, 1280, 800, 560);
  CHECK_EQ(list560.size(), 560u);
  CHECK_EQ(text({list560[512]}), "(0,400,7)");
  CHECK_EQ(text({list560.back()}), "(814,400,7)");
  CHECK_EQ(select_keypoints(equal, 1280, 800, 1023).size(), 1023u);

  // Default K of this build
  std::vector<Candidate> defaulted = select_keypoints(equal, 1280, 800);
  CHECK_EQ(defaulted.size(), static_cast<size_t>(LW_K));
#if LW_K == 560
  CHECK_EQ(text({defaulted.back()}), "(814,400,7)");
#elif LW_K == 512
  CHECK_EQ(text({defaulted.back()}), "(1134,203,7)");
#endif

  // Distinct keys 1000 + 32·tile + slot: the highest tiles come first, slot 31 down to 0
  std::vector<Candidate> distinct = full_tiles(false);
  std::vector<Candidate> top = select_keypoints(distinct, 1280, 800, 560);
  CHECK_EQ(text({top.front()}), "(1134,603,2023)");
  CHECK_EQ(text({top[511]}), "(0,400,1512)");
  CHECK_EQ(text({top[512]}), "(1134,203,1511)");
  CHECK_EQ(text({top.back()}), "(960,202,1464)");
  CHECK_EQ(text(select_keypoints(distinct, 1280, 800, 3)), "(1134,603,2023)(1132,603,2022)(1130,603,2021)");
}

}  // namespace

int main() {
  group("tile grid", tile_grid);
  group("tile overflow", tile_overflow);
  group("global order", global_order);
  group("truncation", truncation);

  std::cout << passed << " passed, " << failed << " failed\n";
  return failed == 0 && passed > 0 ? 0 : 1;
}
