// End-to-end checks of the model on generated scenes
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <filesystem>
#include <fstream>
#include <iostream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "lapwing/model.hpp"

using namespace lapwing;

namespace {

int passed = 0, failed = 0;

void check(bool ok, const std::string& name) {
  if (ok) {
    passed++;
  } else {
    failed++;
    std::cout << "FAIL " << name << '\n';
  }
}

std::string environment(const char* name) {
  const char* value = std::getenv(name);
  return value != nullptr ? value : "";
}

struct Scene {
  bool ok = false;
  int frames = 0, dx = 0, dy = 0, disparity = 0;
  std::vector<std::unique_ptr<Image>> left, right;  // null where a frame was dropped
  std::string dir;
};

// Runs lwscene into the test directory and loads what it wrote
Scene generate(const std::string& name, const std::string& options) {
  Scene scene;
  std::string tool = environment("LWSCENE"), work = environment("LW_TEST_DIR");
  if (tool.empty() || work.empty()) {
    std::cout << "LWSCENE and LW_TEST_DIR must be set\n";
    return scene;
  }
  scene.dir = work + "/" + name;
  std::filesystem::remove_all(scene.dir);
  std::string command = tool + " --out " + scene.dir + " " + options;
  if (std::system(command.c_str()) != 0) {
    std::cout << "command failed: " << command << '\n';
    return scene;
  }

  std::ifstream truth(scene.dir + "/truth.txt");
  std::string key;
  bool have_frames = false, have_motion = false, have_disparity = false;
  while (truth >> key) {
    if (key == "frames") have_frames = static_cast<bool>(truth >> scene.frames);
    else if (key == "motion") have_motion = static_cast<bool>(truth >> scene.dx >> scene.dy);
    else if (key == "disparity") have_disparity = static_cast<bool>(truth >> scene.disparity);
    else truth.ignore(1000, '\n');
  }
  if (!have_frames || !have_motion || !have_disparity) {
    std::cout << "incomplete truth file in " << scene.dir << '\n';
    return scene;
  }

  for (int t = 0; t < scene.frames; t++) {
    for (char camera : {'L', 'R'}) {
      char file[32];
      std::snprintf(file, sizeof file, "/%c%04d.pgm", camera, t);
      std::unique_ptr<Image> image;
      if (std::filesystem::exists(scene.dir + file)) {
        image = std::make_unique<Image>();
        if (!read_pgm(scene.dir + file, *image)) {
          std::cout << "cannot read " << scene.dir << file << '\n';
          return scene;
        }
      }
      (camera == 'L' ? scene.left : scene.right).push_back(std::move(image));
    }
  }
  scene.ok = true;
  return scene;
}

std::vector<PairOutput> run(const Scene& scene, const Config& config) {
  Subsystem subsystem(config);
  std::vector<PairOutput> outputs;
  for (int t = 0; t < scene.frames; t++) outputs.push_back(subsystem.process_pair(scene.left[t].get(), scene.right[t].get()));
  return outputs;
}

// Share of matches whose B keypoint lies within one pixel of the A keypoint
// plus the expected shift
double agreement(const PairingOutput& pairing, const CameraOutput& a, const CameraOutput& b, int shift_x, int shift_y) {
  if (pairing.matches.empty()) return 0;
  int good = 0;
  for (const Match& match : pairing.matches) {
    const Candidate& ka = a.keypoints.at(match.a);
    const Candidate& kb = b.keypoints.at(match.b);
    if (std::abs(kb.x - ka.x - shift_x) <= 1 && std::abs(kb.y - ka.y - shift_y) <= 1) good++;
  }
  return static_cast<double>(good) / pairing.matches.size();
}

bool keypoints_sane(const PairOutput& out, const CameraOutput& camera, int k) {
  if (camera.keypoints.size() > static_cast<size_t>(k) || camera.descriptors.size() != camera.keypoints.size())
    return false;
  for (size_t j = 0; j < camera.keypoints.size(); j++) {
    const Candidate& keypoint = camera.keypoints[j];
    if (!in_candidate_region(out.width, out.height, keypoint.x, keypoint.y) || keypoint.key == 0) return false;
    if (j > 0 && camera.keypoints[j - 1].key < keypoint.key) return false;
  }
  return true;
}

// Normal sequence: records, counts and motion of every pairing
void check_sequence(const std::string& name, const Scene& scene, const std::vector<PairOutput>& outputs, size_t min_keypoints,
                    size_t min_matches) {
  const int k = Config{}.k;
  for (size_t t = 0; t < outputs.size(); t++) {
    const PairOutput& out = outputs[t];
    std::string pair = name + " pair " + std::to_string(t);
    check(out.seq == t && out.left.present && out.right.present, pair + " header");
    check(out.left.prev_seq == static_cast<int>(t) - 1 && out.right.prev_seq == static_cast<int>(t) - 1,
          pair + " previous frames");
    check(keypoints_sane(out, out.left, k) && keypoints_sane(out, out.right, k), pair + " keypoint lists");
    check(out.left.keypoints.size() >= min_keypoints && out.right.keypoints.size() >= min_keypoints,
          pair + " keypoint counts " + std::to_string(out.left.keypoints.size()) + " " +
              std::to_string(out.right.keypoints.size()));

    check(out.lr.run && out.lr.matches.size() >= min_matches, pair + " LR match count");
    check(agreement(out.lr, out.left, out.right, -scene.disparity, 0) >= 0.9, pair + " LR matches follow the disparity");
    if (t == 0) {
      check(!out.ll.run && !out.rr.run && out.ll.matches.empty() && out.rr.matches.empty(), pair + " no temporal pairing");
      continue;
    }
    const PairOutput& previous = outputs[t - 1];
    check(out.ll.run && out.rr.run && out.ll.matches.size() >= min_matches && out.rr.matches.size() >= min_matches,
          pair + " temporal match counts");
    check(agreement(out.ll, out.left, previous.left, -scene.dx, -scene.dy) >= 0.9, pair + " LL matches follow the motion");
    check(agreement(out.rr, out.right, previous.right, -scene.dx, -scene.dy) >= 0.9, pair + " RR matches follow the motion");
  }
}

// lwmodel on the scene files must print what write_text prints
void check_tool(const Scene& scene, const std::vector<PairOutput>& outputs) {
  std::string tool = environment("LWMODEL");
  if (tool.empty()) {
    check(false, "LWMODEL is set");
    return;
  }
  std::string text_file = scene.dir + "/lwmodel.txt";
  std::string command = tool + " --descriptors --left " + scene.dir + "/L%04d.pgm --right " + scene.dir +
                        "/R%04d.pgm --first 0 --count " + std::to_string(scene.frames) + " > " + text_file;
  check(std::system(command.c_str()) == 0, "lwmodel runs");

  std::ostringstream expected;
  for (const PairOutput& out : outputs) write_text(expected, out, true);
  std::ifstream file(text_file);
  std::stringstream actual;
  actual << file.rdbuf();
  check(!expected.str().empty() && actual.str() == expected.str(), "lwmodel output equals write_text");
}

}  // namespace

int main() {
  const Config config;
  check(config.k == LW_K && kK == LW_K, "K follows LW_K");

  // Short frames
  Scene short_scene = generate("short", "--width 256 --height 128 --frames 3");
  check(short_scene.ok, "short scene generated");
  if (short_scene.ok) {
    std::vector<PairOutput> outputs = run(short_scene, config);
    check_sequence("short", short_scene, outputs, 20, 10);
    check_tool(short_scene, outputs);
  }

  // Full size, which must fill the keypoint list
  Scene full_scene = generate("full", "--width 1280 --height 800 --frames 3");
  check(full_scene.ok, "full scene generated");
  if (full_scene.ok) {
    auto start = std::chrono::steady_clock::now();
    std::vector<PairOutput> outputs = run(full_scene, config);
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    std::cout << "1280x800: " << seconds / full_scene.frames << " s per pair, K " << kK << ", LL/RR/LR matches "
              << outputs[1].ll.matches.size() << "/" << outputs[1].rr.matches.size() << "/"
              << outputs[1].lr.matches.size() << '\n';
    check_sequence("full", full_scene, outputs, kK, 200);
    check(seconds / full_scene.frames < 1.0, "1280x800 pair in under a second");
  }

  // Smallest frame
  Scene tiny_scene = generate("tiny", "--width 128 --height 64 --frames 2");
  check(tiny_scene.ok, "tiny scene generated");
  if (tiny_scene.ok) {
    std::vector<PairOutput> outputs = run(tiny_scene, config);
    check(!outputs[0].left.keypoints.empty() && !outputs[0].right.keypoints.empty(), "128x64 has keypoints");
    check(outputs[1].ll.run && outputs[1].rr.run && outputs[0].lr.run, "128x64 pairings run");
  }

  // Right camera lost for one pair: RR on rejoin uses the frame of pair 1
  Scene right_lost = generate("right_lost_one", "--width 256 --height 128 --frames 4 --drop R:2");
  check(right_lost.ok, "right-lost scene generated");
  if (right_lost.ok) {
    std::vector<PairOutput> outputs = run(right_lost, config);
    const PairOutput& lost = outputs[2];
    check(lost.seq == 2 && lost.left.present && !lost.right.present && lost.right.keypoints.empty(), "right lost, header");
    check(lost.ll.run && lost.left.prev_seq == 1 && !lost.rr.run && !lost.lr.run && lost.right.prev_seq == -1,
          "right lost, pairings");
    check(agreement(lost.ll, lost.left, outputs[1].left, -right_lost.dx, -right_lost.dy) >= 0.9,
          "right lost, LL unaffected");

    const PairOutput& back = outputs[3];
    check(back.right.present && back.rr.run && back.lr.run && back.right.prev_seq == 1 && back.left.prev_seq == 2,
          "right rejoins against pair 1");
    check(back.rr.matches.size() >= 10 &&
              agreement(back.rr, back.right, outputs[1].right, -2 * right_lost.dx, -2 * right_lost.dy) >= 0.9,
          "right rejoin matches span two frames of motion");
  }

  // Left camera lost for two pairs
  Scene left_lost = generate("left_lost_two", "--width 256 --height 128 --frames 5 --drop L:2 --drop L:3");
  check(left_lost.ok, "left-lost scene generated");
  if (left_lost.ok) {
    std::vector<PairOutput> outputs = run(left_lost, config);
    bool skipped = true;
    for (int t : {2, 3}) {
      const PairOutput& out = outputs[t];
      skipped = skipped && !out.left.present && !out.ll.run && !out.lr.run && out.rr.run && out.left.prev_seq == -1 &&
                out.right.prev_seq == t - 1;
    }
    check(skipped, "left lost for two pairs, pairings skipped");

    const PairOutput& back = outputs[4];
    check(back.seq == 4 && back.left.present && back.ll.run && back.lr.run && back.left.prev_seq == 1,
          "left rejoins against pair 1");
    check(back.ll.matches.size() >= 10 &&
              agreement(back.ll, back.left, outputs[1].left, -3 * left_lost.dx, -3 * left_lost.dy) >= 0.9,
          "left rejoin matches span three frames of motion");
  }

  // Flat left frame: no keypoints, pairings still run with no match
  Scene flat_scene = generate("flat", "--width 256 --height 128 --frames 3 --flat L:1");
  check(flat_scene.ok, "flat scene generated");
  if (flat_scene.ok) {
    std::vector<PairOutput> outputs = run(flat_scene, config);
    const PairOutput& flat = outputs[1];
    check(flat.left.present && flat.left.keypoints.empty(), "flat frame has no keypoints");
    check(flat.ll.run && flat.ll.matches.empty() && flat.lr.run && flat.lr.matches.empty(), "flat frame pairings run empty");
    check(outputs[2].ll.run && outputs[2].ll.matches.empty() && outputs[2].left.prev_seq == 1, "flat frame as previous");
    check(!flat.rr.matches.empty(), "right camera unaffected by a flat left frame");
  }

  // Sensor noise
  Scene noisy_scene = generate("noisy", "--width 640 --height 480 --frames 2 --noise 2");
  check(noisy_scene.ok, "noisy scene generated");
  if (noisy_scene.ok) {
    std::vector<PairOutput> outputs = run(noisy_scene, config);
    check(outputs[1].ll.matches.size() >= 50 && outputs[1].lr.matches.size() >= 50, "noisy scene match counts");
    check(agreement(outputs[1].ll, outputs[1].left, outputs[0].left, -noisy_scene.dx, -noisy_scene.dy) >= 0.9 &&
              agreement(outputs[1].lr, outputs[1].left, outputs[1].right, -noisy_scene.disparity, 0) >= 0.9,
          "noisy scene matches follow the motion");
  }

  // Reset restarts the sequence and forgets the previous frames
  if (short_scene.ok) {
    Subsystem subsystem(config);
    subsystem.process_pair(short_scene.left[0].get(), short_scene.right[0].get());
    subsystem.reset();
    PairOutput out = subsystem.process_pair(short_scene.left[1].get(), short_scene.right[1].get());
    check(out.seq == 0 && !out.ll.run && !out.rr.run && out.left.prev_seq == -1, "reset clears sequence and sets");
  } else {
    check(false, "reset check needs the short scene");
  }

  std::cout << passed << " passed, " << failed << " failed\n";
  return failed == 0 ? 0 : 1;
}
