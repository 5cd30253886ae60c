// lwmodel: run the bit-exact model over PGM frame sequences
#include <cctype>
#include <cstdio>
#include <cstdlib>
#include <filesystem>
#include <iostream>
#include <stdexcept>
#include <string>

#include "lapwing/model.hpp"

namespace {

const char* const kUsage =
    "usage: lwmodel [--k N] --left L%04d.pgm --right R%04d.pgm --first A --count C\n"
    "               [--min-score S] [--ratio-q8 R] [--descriptors]\n";

[[noreturn]] void usage_error(const std::string& message) {
  std::cerr << "lwmodel: " << message << '\n' << kUsage;
  std::exit(2);
}

[[noreturn]] void fail(const std::string& message) {
  std::cerr << "lwmodel: " << message << '\n';
  std::exit(1);
}

long parse_number(const std::string& option, const char* text, long low, long high) {
  char* end = nullptr;
  long value = std::strtol(text, &end, 10);
  if (end == text || *end != '\0' || value < low || value > high)
    usage_error(option + " needs a number in " + std::to_string(low) + ".." + std::to_string(high));
  return value;
}

// Expands the one integer conversion (%d or %0Nd) of a file pattern; %% is a
// literal percent sign. Anything else is refused rather than passed to printf.
std::string frame_path(const std::string& pattern, long index) {
  std::string path;
  int conversions = 0;
  for (size_t i = 0; i < pattern.size(); i++) {
    if (pattern[i] != '%') {
      path += pattern[i];
      continue;
    }
    if (i + 1 < pattern.size() && pattern[i + 1] == '%') {
      path += '%';
      i++;
      continue;
    }

    size_t j = i + 1;
    bool zero_fill = j < pattern.size() && pattern[j] == '0';
    int field_width = 0;
    while (j < pattern.size() && std::isdigit(static_cast<unsigned char>(pattern[j])))
      field_width = field_width * 10 + (pattern[j++] - '0');
    if (j >= pattern.size() || pattern[j] != 'd' || field_width > 16)
      usage_error("file pattern '" + pattern + "' must hold one %d or %0Nd");

    std::string number = std::to_string(index);
    if (static_cast<int>(number.size()) < field_width)
      number.insert(0, field_width - number.size(), zero_fill ? '0' : ' ');
    path += number;
    conversions++;
    i = j;
  }
  if (conversions != 1) usage_error("file pattern '" + pattern + "' must hold exactly one %d or %0Nd");
  return path;
}

// A missing file means the camera was lost for that pair; a file that exists
// but does not read as a P5 frame is an error.
bool load_frame(const std::string& path, lapwing::Image& image) {
  if (!std::filesystem::exists(path)) return false;
  if (!lapwing::read_pgm(path, image)) fail("cannot read '" + path + "' as a binary PGM with maxval 255");
  if (!lapwing::frame_size_legal(image.width, image.height))
    fail("'" + path + "' is " + std::to_string(image.width) + "x" + std::to_string(image.height) +
         ", not a legal frame size");
  return true;
}

}  // namespace

int main(int argc, char** argv) {
  lapwing::Config config;
  std::string left_pattern, right_pattern;
  long first = -1, count = -1;

  // Options
  for (int i = 1; i < argc; i++) {
    std::string option = argv[i];
    if (option == "--descriptors") {
      config.descriptors = true;
      continue;
    }
    if (option == "--help" || option == "-h") {
      std::cout << kUsage;
      return 0;
    }
    if (i + 1 >= argc) usage_error("missing value after " + option);
    const char* value = argv[++i];

    if (option == "--k")
      config.k = static_cast<int>(parse_number(option, value, 1, 1023));
    else if (option == "--left")
      left_pattern = value;
    else if (option == "--right")
      right_pattern = value;
    else if (option == "--first")
      first = parse_number(option, value, 0, 99999999);
    else if (option == "--count")
      count = parse_number(option, value, 1, 99999999);
    else if (option == "--min-score")
      config.min_score = static_cast<int32_t>(parse_number(option, value, 0, (1L << 27) - 1));
    else if (option == "--ratio-q8")
      config.ratio_q8 = static_cast<int>(parse_number(option, value, 0, 255));
    else
      usage_error("unknown option " + option);
  }
  if (left_pattern.empty() || right_pattern.empty() || first < 0 || count < 0)
    usage_error("--left, --right, --first and --count are required");

  // Pairs
  long pairs = 0;
  try {
    lapwing::Subsystem subsystem(config);
    for (long index = first; index < first + count; index++) {
      lapwing::Image left, right;
      bool has_left = load_frame(frame_path(left_pattern, index), left);
      bool has_right = load_frame(frame_path(right_pattern, index), right);
      if (!has_left && !has_right) {
        std::cerr << "lwmodel: no frame from either camera at index " << index << ", no pair formed\n";
        continue;
      }
      if (has_left && has_right && (left.width != right.width || left.height != right.height))
        fail("left and right frames differ in size at index " + std::to_string(index));

      lapwing::PairOutput out = subsystem.process_pair(has_left ? &left : nullptr, has_right ? &right : nullptr);
      lapwing::write_text(std::cout, out, config.descriptors);
      pairs++;
    }
  } catch (const std::exception& error) {
    std::cerr << "lwmodel: " << error.what() << '\n';
    return 1;
  }

  // An empty run is more likely a wrong file pattern than a real sequence.
  if (pairs == 0) fail("no frame found for indices " + std::to_string(first) + ".." + std::to_string(first + count - 1));

  std::cout.flush();
  if (!std::cout) {
    std::cerr << "lwmodel: write error on standard output\n";
    return 1;
  }
  return 0;
}
