// Tile lists and global top-k
#include <algorithm>
#include <stdexcept>

#include "lapwing/model.hpp"

namespace lapwing {

namespace {

constexpr int kTileColumns = 8;
constexpr int kTileRows = 4;
constexpr size_t kTileDepth = 32;

}  // namespace

// Insertion as the stream arrives: a candidate goes after every entry whose
// key is at least its own, so equal keys stay in arrival (raster) order.
std::vector<std::vector<Candidate>> tile_lists(const std::vector<Candidate>& candidates, int width, int height) {
  if (!frame_size_legal(width, height)) throw std::invalid_argument("tile_lists: illegal frame size");

  const int tile_width = width / kTileColumns;
  const int tile_height = height / kTileRows;
  std::vector<std::vector<Candidate>> lists(kTileColumns * kTileRows);

  for (const Candidate& candidate : candidates) {
    if (candidate.x < 0 || candidate.x >= width || candidate.y < 0 || candidate.y >= height)
      throw std::invalid_argument("tile_lists: candidate outside the frame");

    std::vector<Candidate>& list = lists[(candidate.y / tile_height) * kTileColumns + candidate.x / tile_width];
    size_t position = 0;
    while (position < list.size() && list[position].key >= candidate.key) position++;
    if (position == kTileDepth) continue;

    list.insert(list.begin() + position, candidate);
    if (list.size() > kTileDepth) list.pop_back();
  }
  return lists;
}

std::vector<Candidate> select_keypoints(const std::vector<Candidate>& candidates, int width, int height, int k) {
  if (k < 0) throw std::invalid_argument("select_keypoints: negative k");

  std::vector<Candidate> entries;
  for (const std::vector<Candidate>& list : tile_lists(candidates, width, height))
    entries.insert(entries.end(), list.begin(), list.end());

  std::sort(entries.begin(), entries.end(), [width](const Candidate& a, const Candidate& b) {
    if (a.key != b.key) return a.key > b.key;
    return a.y * width + a.x < b.y * width + b.x;
  });
  if (entries.size() > static_cast<size_t>(k)) entries.resize(k);
  return entries;
}

}  // namespace lapwing
