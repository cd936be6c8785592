#pragma once

#include <iosfwd>
#include <vector>

#include "model.hpp"

namespace ladysmith {

void write_report(std::ostream& out, const Problem& problem, const Plan& plan, const RunResults* results);

}  // namespace ladysmith
