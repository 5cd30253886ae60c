// Similarity, mutual nearest neighbours and ratio test
#include <stdexcept>

#include "lapwing/model.hpp"

namespace lapwing {

int32_t dot(const Descriptor& a, const Descriptor& b) {
  int32_t sum = 0;
  for (int k = 0; k < 64; k++) sum += a.v[k] * b.v[k];
  return sum;
}

uint32_t distance(int32_t dot) {
  int32_t d = 2 * 127 * 127 - 2 * dot;
  return d > 0 ? static_cast<uint32_t>(d) : 0;
}

std::vector<Match> match_sets(const std::vector<Descriptor>& a, const std::vector<Descriptor>& b, int ratio_q8) {
  if (ratio_q8 < 0 || ratio_q8 > 255) throw std::invalid_argument("match_sets: ratio_q8 outside 0..255");

  const size_t count_a = a.size(), count_b = b.size();

  // Row best and second best, column best
  std::vector<uint32_t> row_d1(count_a, kDistanceMax), row_d2(count_a, kDistanceMax);
  std::vector<int> row_best(count_a, -1);
  std::vector<uint32_t> column_d1(count_b, kDistanceMax);
  std::vector<int> column_best(count_b, -1);

  for (size_t i = 0; i < count_a; i++) {
    if (a[i].zero) continue;
    for (size_t j = 0; j < count_b; j++) {
      if (b[j].zero) continue;
      uint32_t d = distance(dot(a[i], b[j]));

      // Strict compares keep the lowest index on a tie; a tie for the row best
      // lands in the second best, so D2 = D1.
      if (row_best[i] < 0 || d < row_d1[i]) {
        if (row_best[i] >= 0) row_d2[i] = row_d1[i];
        row_d1[i] = d;
        row_best[i] = static_cast<int>(j);
      } else if (d < row_d2[i]) {
        row_d2[i] = d;
      }

      if (column_best[j] < 0 || d < column_d1[j]) {
        column_d1[j] = d;
        column_best[j] = static_cast<int>(i);
      }
    }
  }

  // Mutual and ratio test
  std::vector<Match> matches;
  for (size_t i = 0; i < count_a; i++) {
    int j = row_best[i];
    if (j < 0 || column_best[j] != static_cast<int>(i)) continue;
    if (uint64_t{row_d1[i]} * 256 < uint64_t{static_cast<uint32_t>(ratio_q8)} * row_d2[i])
      matches.push_back(Match{static_cast<int>(i), j, row_d1[i], row_d2[i]});
  }
  return matches;
}

}  // namespace lapwing
