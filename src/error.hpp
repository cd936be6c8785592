#pragma once

#include <stdexcept>
#include <string>

namespace ladysmith {

// Bad or unsupported input. The commands map it to exit status 2.
class InputError : public std::runtime_error {
 public:
  InputError(const std::string& what, const std::string& object)
      : std::runtime_error("ladysmith: error: " + what + ": " + object) {}
};

inline std::string file_line(const std::string& path, int line) {
  return path + ":" + std::to_string(line);
}

}  // namespace ladysmith
