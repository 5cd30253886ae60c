// Hand-worked checks of similarity, distance, mutual nearest neighbours and the ratio test
#include <cstdint>
#include <exception>
#include <initializer_list>
#include <iostream>
#include <sstream>
#include <string>
#include <type_traits>
#include <utility>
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

constexpr uint32_t kMax = 4194303;

// s: elements 0..31 are 16, 32..63 are -16; flipped() inverts the signs of the given ranges
Descriptor flipped(std::initializer_list<std::pair<int, int>> ranges) {
  Descriptor d;
  d.zero = false;
  for (int c = 0; c < 64; c++) d.v[c] = c < 32 ? 16 : -16;
  for (auto [first, last] : ranges)
    for (int c = first; c <= last; c++) d.v[c] = static_cast<int8_t>(-d.v[c]);
  return d;
}

Descriptor s() { return flipped({}); }

Descriptor flagged() { return Descriptor{}; }

// Element 0 only, for distances 32258 - 254·first when the other side is element 0 = 127
Descriptor single(int first) {
  Descriptor d;
  d.zero = false;
  d.v[0] = static_cast<int8_t>(first);
  return d;
}

Descriptor pair(int first, int second) {
  Descriptor d = single(first);
  d.v[1] = static_cast<int8_t>(second);
  return d;
}

Descriptor constant(int value) {
  Descriptor d;
  d.zero = false;
  d.v.fill(static_cast<int8_t>(value));
  return d;
}

std::string text(const std::vector<Match>& matches) {
  std::ostringstream os;
  for (const Match& match : matches) os << '(' << match.a << ',' << match.b << ',' << match.d1 << ',' << match.d2 << ')';
  return os.str();
}

void dot_and_distance() {
  CHECK_EQ(dot(s(), s()), 16384);
  CHECK_EQ(dot(s(), flipped({{0, 23}})), 4096);
  CHECK_EQ(dot(s(), flagged()), 0);
  CHECK_EQ(dot(constant(127), constant(127)), 1032256);
  CHECK_EQ(dot(constant(127), constant(-127)), -1032256);
  CHECK_EQ(dot(single(127), single(-127)), -16129);

  CHECK_EQ(distance(0), 32258u);
  CHECK_EQ(distance(-1), 32260u);
  CHECK_EQ(distance(16128), 2u);
  CHECK_EQ(distance(16129), 0u);
  CHECK_EQ(distance(16130), 0u);
  CHECK_EQ(distance(16384), 0u);
  CHECK_EQ(distance(1032256), 0u);
  CHECK_EQ(distance(-1032256), 2096770u);
  CHECK_EQ(kDistanceMax, kMax);
}

// Matching example of the specification
void matching_example() {
  const Descriptor b0 = s(), b1 = flipped({{0, 23}}), b2 = flipped({{24, 39}});
  const Descriptor a0 = s(), a1 = flipped({{0, 13}, {24, 33}}), a2 = flipped({{24, 36}, {40, 53}}), a3 = flagged();
  const Descriptor* rows[3] = {&a0, &a1, &a2};
  const Descriptor* columns[3] = {&b0, &b1, &b2};
  const uint32_t table[3][3] = {{0, 24066, 15874}, {24066, 19970, 19970}, {27138, 51714, 16898}};
  for (int a = 0; a < 3; a++)
    for (int b = 0; b < 3; b++) CHECK_EQ(distance(dot(*rows[a], *columns[b])), table[a][b]);
  CHECK_EQ(dot(a0, b0), 16384);

  CHECK_EQ(text(match_sets({a0, a1, a2, a3}, {b0, b1, b2}, 164)), "(0,0,0,15874)");
  CHECK_EQ(text(match_sets({a0, a1, a2, a3}, {b0}, 164)), "(0,0,0,4194303)");

  // a1 ties between b1 and b2, so it fails even at R = 255
  CHECK_EQ(text(match_sets({a1}, {b0, b1, b2}, 255)), "");
  // a2 alone: b2 is then mutual and 16898·256 = 4325888 < 164·27138 = 4450632
  CHECK_EQ(text(match_sets({a2}, {b0, b1, b2}, 164)), "(0,2,16898,27138)");
  // and fails at R = 159: 159·27138 = 4314942
  CHECK_EQ(text(match_sets({a2}, {b0, b1, b2}, 159)), "");
  CHECK_EQ(text(match_sets({a2}, {b0, b1, b2}, 160)), "(0,2,16898,27138)");
}

void ties() {
  // Row ties: distances by b are 32258 - 254·first. Values 508 (b0), 762 (b1), 762 (b2):
  // b1 = 0, D2 = 762. Values 762, 508, 508: b1 = 1 (lowest index), D2 = D1 = 508, fails.
  CHECK_EQ(distance(dot(single(127), single(125))), 508u);
  CHECK_EQ(text(match_sets({single(127)}, {single(125), single(124), single(124)}, 255)), "(0,0,508,762)");
  CHECK_EQ(text(match_sets({single(127)}, {single(124), single(125), single(125)}, 255)), "");
  CHECK_EQ(text(match_sets({single(127)}, {single(124), single(125), single(123)}, 255)), "(0,1,508,762)");

  // D1 = D2 = 0 fails even at R = 255
  CHECK_EQ(text(match_sets({s()}, {s(), s()}, 255)), "");

  // Column tie: a0 and a1 equal, so b0 picks a0 and only a0 matches (one valid b, D2 = MAX)
  CHECK_EQ(text(match_sets({s(), s()}, {s()}, 164)), "(0,0,0,4194303)");
  // Column tie at 508 between a0 = (127, 0) and a1 = (0, 127) for b0 = (125, 125): b0 picks a0,
  // although a0 prefers b1 = (127, 0) at distance 0, so a1, whose nearest is b0, gets no match
  CHECK_EQ(distance(dot(pair(127, 0), pair(125, 125))), 508u);
  CHECK_EQ(distance(dot(pair(0, 127), pair(125, 125))), 508u);
  CHECK_EQ(text(match_sets({pair(127, 0), pair(0, 127)}, {pair(125, 125), pair(127, 0)}, 255)), "(0,1,0,508)");

  // Both sides tied: no match at all
  CHECK_EQ(text(match_sets({s(), s()}, {s(), s()}, 255)), "");
}

void mutual_and_ratio() {
  // Crossed pairs match each other; output in ascending a
  const Descriptor left = flipped({{0, 23}});
  CHECK_EQ(text(match_sets({left, s()}, {s(), left}, 164)), "(0,1,0,24066)(1,0,0,24066)");

  // Mutual failure: a1 prefers b0 (508) but b0 prefers a0 (0)
  CHECK_EQ(text(match_sets({single(127), single(125)}, {single(127), single(0)}, 255)), "(0,0,0,32258)");
  CHECK_EQ(distance(dot(single(125), single(127))), 508u);

  // Strict test at equality: D1 = 6858 (first 100), D2 = 13716 (first 73), 128·13716 = 256·6858
  CHECK_EQ(text(match_sets({single(127)}, {single(100), single(73)}, 128)), "");
  CHECK_EQ(text(match_sets({single(127)}, {single(100), single(73)}, 129)), "(0,0,6858,13716)");

  // R = 0 disables matching, even at D1 = 0
  CHECK_EQ(text(match_sets({s()}, {s(), flipped({{0, 23}})}, 0)), "");
  CHECK_EQ(text(match_sets({s()}, {s(), flipped({{0, 23}})}, 1)), "(0,0,0,24066)");

  // One valid b: D2 = MAX, and the largest distance 2096770 passes from R = 128 but not at 127
  CHECK_EQ(text(match_sets({constant(127)}, {constant(-127)}, 128)), "(0,0,2096770,4194303)");
  CHECK_EQ(text(match_sets({constant(127)}, {constant(-127)}, 127)), "");
  CHECK_EQ(text(match_sets({constant(127)}, {constant(-127)}, 255)), "(0,0,2096770,4194303)");
}

void degenerate_sets() {
  // The zero flag, not the elements, takes a descriptor out
  Descriptor ghost = s();
  ghost.zero = true;
  CHECK_EQ(text(match_sets({s()}, {ghost, flipped({{0, 23}})}, 164)), "(0,1,24066,4194303)");
  CHECK_EQ(text(match_sets({flagged(), s()}, {s()}, 164)), "(1,0,0,4194303)");
  CHECK_EQ(text(match_sets({s()}, {flagged(), s()}, 164)), "(0,1,0,4194303)");
  CHECK_EQ(text(match_sets({flagged(), flagged()}, {s()}, 164)), "");
  CHECK_EQ(text(match_sets({s()}, {flagged(), flagged()}, 164)), "");

  // Empty sets
  CHECK_EQ(text(match_sets({}, {s()}, 164)), "");
  CHECK_EQ(text(match_sets({s()}, {}, 164)), "");
  CHECK_EQ(text(match_sets({}, {}, 164)), "");
}

}  // namespace

int main() {
  group("dot and distance", dot_and_distance);
  group("matching example", matching_example);
  group("ties", ties);
  group("mutual and ratio", mutual_and_ratio);
  group("degenerate sets", degenerate_sets);

  std::cout << passed << " passed, " << failed << " failed\n";
  return failed == 0 && passed > 0 ? 0 : 1;
}
