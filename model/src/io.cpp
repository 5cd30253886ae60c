// Text records and PGM files
#include <cctype>
#include <fstream>
#include <utility>

#include "lapwing/model.hpp"

namespace lapwing {

static void write_pairing(std::ostream& os, const char* name, const PairingOutput& pairing) {
  os << "pairing " << name << ' ' << (pairing.run ? "run" : "skipped") << ' ' << pairing.matches.size() << '\n';
}

static void write_matches(std::ostream& os, const char* name, const PairingOutput& pairing) {
  for (const Match& match : pairing.matches)
    os << "match " << name << ' ' << match.a << ' ' << match.b << ' ' << match.d1 << ' ' << match.d2 << '\n';
}

static void write_previous(std::ostream& os, int seq) {
  if (seq < 0)
    os << '-';
  else
    os << seq;
}

void write_text(std::ostream& os, const PairOutput& out, bool descriptors) {
  os << "pair " << out.seq << " width " << out.width << " height " << out.height << " left " << out.left.present
     << " right " << out.right.present << " prev_left ";
  write_previous(os, out.left.prev_seq);
  os << " prev_right ";
  write_previous(os, out.right.prev_seq);
  os << '\n';

  const std::pair<char, const CameraOutput*> cameras[] = {{'L', &out.left}, {'R', &out.right}};
  for (const auto& [name, camera] : cameras) {
    for (size_t j = 0; j < camera->keypoints.size(); j++) {
      const Candidate& keypoint = camera->keypoints[j];
      os << "kp " << name << ' ' << j << ' ' << keypoint.x << ' ' << keypoint.y << ' ' << keypoint.key << '\n';
    }
  }

  if (descriptors) {
    for (const auto& [name, camera] : cameras) {
      for (size_t j = 0; j < camera->descriptors.size(); j++) {
        const Descriptor& descriptor = camera->descriptors[j];
        os << "desc " << name << ' ' << j;
        for (int8_t value : descriptor.v) os << ' ' << static_cast<int>(value);
        os << ' ' << descriptor.zero << '\n';
      }
    }
  }

  // Every pairing line comes before the first match line.
  write_pairing(os, "LL", out.ll);
  write_pairing(os, "RR", out.rr);
  write_pairing(os, "LR", out.lr);
  write_matches(os, "LL", out.ll);
  write_matches(os, "RR", out.rr);
  write_matches(os, "LR", out.lr);
  os << "end " << out.seq << '\n';
}

// PGM header token, skipping white space and comments
static bool read_header_number(std::istream& is, int& value) {
  int c = is.get();
  while (c != EOF) {
    if (c == '#') {
      while (c != EOF && c != '\n') c = is.get();
    } else if (!std::isspace(c)) {
      break;
    }
    c = is.get();
  }
  if (c == EOF || !std::isdigit(c)) return false;

  long number = 0;
  while (c != EOF && std::isdigit(c)) {
    number = number * 10 + (c - '0');
    if (number > 65535) return false;
    c = is.get();
  }
  // Exactly one white-space character ends the last header field.
  if (c == EOF || !std::isspace(c)) return false;
  value = static_cast<int>(number);
  return true;
}

bool read_pgm(const std::string& path, Image& image) {
  std::ifstream file(path, std::ios::binary);
  if (!file) return false;

  char magic[2];
  if (!file.read(magic, 2) || magic[0] != 'P' || magic[1] != '5') return false;

  int width = 0, height = 0, maxval = 0;
  if (!read_header_number(file, width) || !read_header_number(file, height) || !read_header_number(file, maxval))
    return false;
  if (width <= 0 || height <= 0 || maxval != 255) return false;

  Image loaded;
  loaded.width = width;
  loaded.height = height;
  loaded.pixels.resize(static_cast<size_t>(width) * height);
  if (!file.read(reinterpret_cast<char*>(loaded.pixels.data()), static_cast<std::streamsize>(loaded.pixels.size())))
    return false;
  image = std::move(loaded);
  return true;
}

bool write_pgm(const std::string& path, const Image& image) {
  if (image.width <= 0 || image.height <= 0 || image.pixels.size() != static_cast<size_t>(image.width) * image.height)
    return false;
  std::ofstream file(path, std::ios::binary);
  if (!file) return false;
  file << "P5\n" << image.width << ' ' << image.height << "\n255\n";
  file.write(reinterpret_cast<const char*>(image.pixels.data()), static_cast<std::streamsize>(image.pixels.size()));
  return static_cast<bool>(file);
}

}  // namespace lapwing
