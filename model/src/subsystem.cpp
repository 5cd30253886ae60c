// Pair processing, descriptor sets and pairings
#include <stdexcept>

#include "lapwing/model.hpp"

namespace lapwing {

Subsystem::Subsystem(const Config& config) : config_(config) {
  if (config.k < 1 || config.k > 1023) throw std::invalid_argument("Subsystem: k outside 1..1023");
  if (config.min_score < 0 || config.min_score > (1 << 27) - 1)
    throw std::invalid_argument("Subsystem: min_score outside the 27-bit register");
  if (config.ratio_q8 < 0 || config.ratio_q8 > 255) throw std::invalid_argument("Subsystem: ratio_q8 outside 0..255");
}

void Subsystem::reset() {
  next_seq_ = 0;
  left_ = Camera{};
  right_ = Camera{};
}

static void check_frame(const Image& image) {
  if (!frame_size_legal(image.width, image.height)) throw std::invalid_argument("process_pair: illegal frame size");
  if (image.pixels.size() != static_cast<size_t>(image.width) * image.height)
    throw std::invalid_argument("process_pair: pixel count does not match the frame size");
}

PairOutput Subsystem::process_pair(const Image* left, const Image* right) {
  // The scheduler never admits a pair without a frame, and only pairs frames of equal size.
  if (left == nullptr && right == nullptr) throw std::invalid_argument("process_pair: no camera present");
  if (left != nullptr) check_frame(*left);
  if (right != nullptr) check_frame(*right);
  if (left != nullptr && right != nullptr && (left->width != right->width || left->height != right->height))
    throw std::invalid_argument("process_pair: left and right frame sizes differ");

  PairOutput out;
  out.seq = next_seq_++;
  const Image& sized = left != nullptr ? *left : *right;
  out.width = sized.width;
  out.height = sized.height;

  // Keypoints and descriptors into the camera's current set
  auto detect = [&](const Image* image, Camera& camera, CameraOutput& camera_out) {
    if (image == nullptr) return;
    camera_out.present = true;
    camera_out.keypoints =
        select_keypoints(detect_candidates(*image, config_.min_score), image->width, image->height, config_.k);
    for (const Candidate& keypoint : camera_out.keypoints)
      camera_out.descriptors.push_back(describe(*image, keypoint.x, keypoint.y));

    DescriptorSet& current = camera.sets[camera.slot];
    current.valid = true;
    current.seq = out.seq;
    current.descriptors = camera_out.descriptors;
  };
  detect(left, left_, out.left);
  detect(right, right_, out.right);

  // Temporal pairings against the camera's last processed frame. A frame size
  // change between the two frames does not skip the pairing, because the
  // descriptors do not depend on the frame size.
  auto temporal = [&](Camera& camera, CameraOutput& camera_out, PairingOutput& pairing) {
    const DescriptorSet& previous = camera.sets[camera.slot ^ 1];
    if (!camera_out.present || !previous.valid) return;
    pairing.run = true;
    pairing.matches = match_sets(camera_out.descriptors, previous.descriptors, config_.ratio_q8);
    camera_out.prev_seq = static_cast<int>(previous.seq);
  };
  temporal(left_, out.left, out.ll);
  temporal(right_, out.right, out.rr);

  if (out.left.present && out.right.present) {
    out.lr.run = true;
    out.lr.matches = match_sets(out.left.descriptors, out.right.descriptors, config_.ratio_q8);
  }

  // Set rotation, only for a camera that delivered a frame
  if (out.left.present) left_.slot ^= 1;
  if (out.right.present) right_.slot ^= 1;
  return out;
}

}  // namespace lapwing
