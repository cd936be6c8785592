#pragma once

#include <ostream>
#include <string>
#include <vector>

namespace ladysmith {

// Runs one scan_plan command. Returns 0 on success, 1 on a failed check and 2 on an input error.
int run_command(const std::vector<std::string>& arguments, std::ostream& out, std::ostream& err);

}  // namespace ladysmith
