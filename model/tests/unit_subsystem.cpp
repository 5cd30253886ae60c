// Hand-worked checks of pair processing, set rotation and the text records
#include <cstdint>
#include <cstdlib>
#include <exception>
#include <filesystem>
#include <fstream>
#include <iostream>
#include <set>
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

// 128 x 64 frames with one bright quadrant at 200. Each has exactly one keypoint, and the
// distances between their descriptors are worked from the descriptor formulas:
//              TL     TR     BR     BL
//        TL     0  42800  44480  42800
//        TR         122  40970  44416
//        BR               1154  40970
//        BL                       122
enum Frame { top_left, top_right, bottom_right, bottom_left, flat };

Image frame(Frame kind) {
  Image image;
  image.width = 128;
  image.height = 64;
  image.pixels.assign(128 * 64, 0);
  for (int y = 0; y < 64; y++) {
    for (int x = 0; x < 128; x++) {
      const bool left = x < 64, top = y < 32;
      bool bright = false;
      switch (kind) {
        case top_left: bright = left && top; break;
        case top_right: bright = !left && top; break;
        case bottom_right: bright = !left && !top; break;
        case bottom_left: bright = left && !top; break;
        case flat: bright = true; break;
      }
      if (bright) image.pixels[y * 128 + x] = 200;
    }
  }
  return image;
}

// Frame of pair t: TL, TR, BR, BL in turn
Frame frame_of(int t) { return static_cast<Frame>(t % 4); }

std::string text(const PairingOutput& pairing) {
  if (!pairing.run) return pairing.matches.empty() ? "skipped" : "skipped with matches";
  std::ostringstream os;
  os << "run";
  for (const Match& match : pairing.matches) os << " (" << match.a << ',' << match.b << ',' << match.d1 << ',' << match.d2 << ')';
  return os.str();
}

std::string text(const PairOutput& out) {
  std::ostringstream os;
  os << "pair " << out.seq << " present " << out.left.present << out.right.present << " keypoints "
     << out.left.keypoints.size() << ' ' << out.right.keypoints.size() << " prev " << out.left.prev_seq << ' '
     << out.right.prev_seq << " LL " << text(out.ll) << " RR " << text(out.rr) << " LR " << text(out.lr);
  return os.str();
}

// Pairs 0..last, with the frame of one camera missing in the listed pairs
std::vector<PairOutput> sequence(int last, char lost_camera, std::set<int> lost_pairs) {
  Subsystem subsystem{Config{}};
  std::vector<PairOutput> outputs;
  for (int t = 0; t <= last; t++) {
    const Image image = frame(frame_of(t));
    const bool lost = lost_pairs.count(t) > 0;
    const Image* left = lost && lost_camera == 'L' ? nullptr : &image;
    const Image* right = lost && lost_camera == 'R' ? nullptr : &image;
    outputs.push_back(subsystem.process_pair(left, right));
  }
  return outputs;
}

void first_pair() {
  Subsystem subsystem{Config{}};
  const Image left = frame(top_left), right = frame(bottom_right);
  PairOutput out = subsystem.process_pair(&left, &right);
  CHECK_EQ(text(out), "pair 0 present 11 keypoints 1 1 prev -1 -1 LL skipped RR skipped LR run (0,0,44480,4194303)");
  CHECK_EQ(out.width, 128);
  CHECK_EQ(out.height, 64);

  out = subsystem.process_pair(&right, &left);
  CHECK_EQ(text(out), "pair 1 present 11 keypoints 1 1 prev 0 0 LL run (0,0,44480,4194303) RR run (0,0,44480,4194303) "
                      "LR run (0,0,44480,4194303)");

  // A reset forgets both previous frames and restarts the sequence
  subsystem.reset();
  out = subsystem.process_pair(&left, &left);
  CHECK_EQ(text(out), "pair 0 present 11 keypoints 1 1 prev -1 -1 LL skipped RR skipped LR run (0,0,0,4194303)");

  // A camera lost in the very first pair: nothing to pair with at all
  Subsystem lonely{Config{}};
  out = lonely.process_pair(nullptr, &right);
  CHECK_EQ(text(out), "pair 0 present 01 keypoints 0 1 prev -1 -1 LL skipped RR skipped LR skipped");
  out = lonely.process_pair(&left, &right);
  CHECK_EQ(text(out), "pair 1 present 11 keypoints 1 1 prev -1 0 LL skipped RR run (0,0,1154,4194303) "
                      "LR run (0,0,44480,4194303)");
}

// Descriptor-set table of the specification, pairs 10 to 13, for either camera
void rotation() {
  // Right camera lost for pair 11 only
  std::vector<PairOutput> one = sequence(12, 'R', {11});
  CHECK_EQ(text(one[10]), "pair 10 present 11 keypoints 1 1 prev 9 9 LL run (0,0,40970,4194303) "
                          "RR run (0,0,40970,4194303) LR run (0,0,1154,4194303)");
  CHECK_EQ(text(one[11]), "pair 11 present 10 keypoints 1 0 prev 10 -1 LL run (0,0,40970,4194303) RR skipped LR skipped");
  CHECK_EQ(text(one[12]), "pair 12 present 11 keypoints 1 1 prev 11 10 LL run (0,0,42800,4194303) "
                          "RR run (0,0,44480,4194303) LR run (0,0,0,4194303)");

  // Right camera lost for pairs 11 and 12
  std::vector<PairOutput> two = sequence(13, 'R', {11, 12});
  CHECK_EQ(text(two[12]), "pair 12 present 10 keypoints 1 0 prev 11 -1 LL run (0,0,42800,4194303) RR skipped LR skipped");
  CHECK_EQ(text(two[13]), "pair 13 present 11 keypoints 1 1 prev 12 10 LL run (0,0,42800,4194303) "
                          "RR run (0,0,40970,4194303) LR run (0,0,122,4194303)");

  // The same with the left camera lost
  one = sequence(12, 'L', {11});
  CHECK_EQ(text(one[11]), "pair 11 present 01 keypoints 0 1 prev -1 10 LL skipped RR run (0,0,40970,4194303) LR skipped");
  CHECK_EQ(text(one[12]), "pair 12 present 11 keypoints 1 1 prev 10 11 LL run (0,0,44480,4194303) "
                          "RR run (0,0,42800,4194303) LR run (0,0,0,4194303)");
  two = sequence(13, 'L', {11, 12});
  CHECK_EQ(text(two[12]), "pair 12 present 01 keypoints 0 1 prev -1 11 LL skipped RR run (0,0,42800,4194303) LR skipped");
  CHECK_EQ(text(two[13]), "pair 13 present 11 keypoints 1 1 prev 10 12 LL run (0,0,40970,4194303) "
                          "RR run (0,0,42800,4194303) LR run (0,0,122,4194303)");

  // Pair numbers keep counting through lost pairs
  for (size_t t = 0; t < two.size(); t++) CHECK_EQ(two[t].seq, t);
}

void configuration() {
  const Image left = frame(top_left), right = frame(bottom_right), blank = frame(flat);

  // A flat frame: camera present, no keypoints, its pairings run with no match, and it is
  // the previous frame of the next pair
  Subsystem subsystem{Config{}};
  subsystem.process_pair(&left, &right);
  PairOutput out = subsystem.process_pair(&blank, &right);
  CHECK_EQ(text(out), "pair 1 present 11 keypoints 0 1 prev 0 0 LL run RR run (0,0,1154,4194303) LR run");
  out = subsystem.process_pair(&left, &right);
  CHECK_EQ(text(out), "pair 2 present 11 keypoints 1 1 prev 1 1 LL run RR run (0,0,1154,4194303) LR run (0,0,44480,4194303)");

  // R = 0 disables matching; the pairings still run
  Config no_ratio;
  no_ratio.ratio_q8 = 0;
  Subsystem strict{no_ratio};
  strict.process_pair(&left, &right);
  out = strict.process_pair(&left, &right);
  CHECK_EQ(text(out), "pair 1 present 11 keypoints 1 1 prev 0 0 LL run RR run LR run");

  // min_score above the corner score (2701299) removes the keypoints
  Config high;
  high.min_score = 2701300;
  Subsystem threshold{high};
  out = threshold.process_pair(&left, &right);
  CHECK_EQ(text(out), "pair 0 present 11 keypoints 0 0 prev -1 -1 LL skipped RR skipped LR run");
  high.min_score = 2701299;
  Subsystem at_score{high};
  out = at_score.process_pair(&left, &right);
  CHECK_EQ(text(out), "pair 0 present 11 keypoints 1 1 prev -1 -1 LL skipped RR skipped LR run (0,0,44480,4194303)");

  CHECK_EQ(Config{}.min_score, 256);
  CHECK_EQ(Config{}.ratio_q8, 164);
  CHECK_EQ(Config{}.k, LW_K);
}

// Records of three pairs: TL left and BR right, the left frame again with the right one lost,
// then BR left and TL right, where every pairing has a match
const char* const kRecords =
    "pair 0 width 128 height 64 left 1 right 1 prev_left - prev_right -\n"
    "kp L 0 63 31 23117\n"
    "kp R 0 64 32 23117\n"
    "%DESC0%"
    "pairing LL skipped 0\n"
    "pairing RR skipped 0\n"
    "pairing LR run 1\n"
    "match LR 0 0 44480 4194303\n"
    "end 0\n"
    "pair 1 width 128 height 64 left 1 right 0 prev_left 0 prev_right -\n"
    "kp L 0 63 31 23117\n"
    "%DESC1%"
    "pairing LL run 1\n"
    "pairing RR skipped 0\n"
    "pairing LR skipped 0\n"
    "match LL 0 0 0 4194303\n"
    "end 1\n"
    "pair 2 width 128 height 64 left 1 right 1 prev_left 1 prev_right 0\n"
    "kp L 0 64 32 23117\n"
    "kp R 0 63 31 23117\n"
    "%DESC2%"
    "pairing LL run 1\n"
    "pairing RR run 1\n"
    "pairing LR run 1\n"
    "match LL 0 0 44480 4194303\n"
    "match RR 0 0 44480 4194303\n"
    "match LR 0 0 44480 4194303\n"
    "end 2\n";

// Descriptor elements and zero flag of the two quadrants (TL is the example of the specification)
const char* const kTopLeft =
    " 0 27 27 27 27 -1 -11 -11 -11 27 27 27 27 -1 -11 -11 -11 27 27 27 27 -1 -11 -11 -11 27 27 27 27 -1 -11 -11 "
    "-11 -1 -1 -1 -1 -8 -11 -11 -11 -11 -11 -11 -11 -11 -11 -11 -11 -11 -11 -11 -11 -11 -11 -11 -11 -11 -11 -11 -11 "
    "-11 -11 -11 -11 0\n";
const char* const kBottomRight =
    " 0 -9 -9 -9 -9 -9 -9 -9 -9 -9 -9 -9 -9 -9 -9 -9 -9 -9 -9 -9 -9 -9 -9 -9 -9 -9 -9 -9 -9 -9 -9 -9 -9 -9 -9 "
    "-9 -9 27 27 27 27 -9 -9 -9 -9 27 27 27 27 -9 -9 -9 -9 27 27 27 27 -9 -9 -9 -9 27 27 27 27 0\n";

std::string records(bool descriptors) {
  std::string text = kRecords;
  auto replace = [&text, descriptors](const std::string& mark, const std::string& by) {
    text.replace(text.find(mark), mark.size(), descriptors ? by : "");
  };
  replace("%DESC0%", std::string("desc L") + kTopLeft + "desc R" + kBottomRight);
  replace("%DESC1%", std::string("desc L") + kTopLeft);
  replace("%DESC2%", std::string("desc L") + kBottomRight + "desc R" + kTopLeft);
  return text;
}

void text_records() {
  const Image left = frame(top_left), right = frame(bottom_right);
  for (bool descriptors : {false, true}) {
    Subsystem subsystem{Config{}};
    std::ostringstream os;
    write_text(os, subsystem.process_pair(&left, &right), descriptors);
    write_text(os, subsystem.process_pair(&left, nullptr), descriptors);
    write_text(os, subsystem.process_pair(&right, &left), descriptors);
    CHECK_EQ(os.str(), records(descriptors));
  }

  // The command-line tool on the same frames, the missing R0001.pgm being the lost camera
  const char* tool = std::getenv("LWMODEL");
  const char* work = std::getenv("LW_TEST_DIR");
  if (tool == nullptr || work == nullptr) {
    failed++;
    std::cout << "FAIL LWMODEL and LW_TEST_DIR must be set to run lwmodel\n";
    return;
  }
  const std::string dir = std::string(work) + "/records";
  std::filesystem::remove_all(dir);
  std::filesystem::create_directories(dir);
  CHECK_EQ(write_pgm(dir + "/L0000.pgm", left), true);
  CHECK_EQ(write_pgm(dir + "/R0000.pgm", right), true);
  CHECK_EQ(write_pgm(dir + "/L0001.pgm", left), true);
  CHECK_EQ(write_pgm(dir + "/L0002.pgm", right), true);
  CHECK_EQ(write_pgm(dir + "/R0002.pgm", left), true);
  for (bool descriptors : {false, true}) {
    const std::string output = dir + (descriptors ? "/with_descriptors.txt" : "/plain.txt");
    const std::string command = std::string(tool) + (descriptors ? " --descriptors" : "") + " --left " + dir +
                                "/L%04d.pgm --right " + dir + "/R%04d.pgm --first 0 --count 3 > " + output;
    CHECK_EQ(std::system(command.c_str()), 0);
    std::ifstream file(output);
    std::stringstream contents;
    contents << file.rdbuf();
    CHECK_EQ(contents.str(), records(descriptors));
  }
}

}  // namespace

int main() {
  group("first pair", first_pair);
  group("rotation", rotation);
  group("configuration", configuration);
  group("text records", text_records);

  std::cout << passed << " passed, " << failed << " failed\n";
  return failed == 0 && passed > 0 ? 0 : 1;
}
