#pragma once

#include <vector>

namespace ladysmith {

// Exact minimum-cost assignment of every row to its own column (rows <= columns), returns the column of each row
std::vector<int> assign_minimum_cost(const std::vector<std::vector<double>>& cost);

}  // namespace ladysmith
