#include "match.hpp"

#include <limits>
#include <stdexcept>

namespace ladysmith {

// Hungarian method with potentials, O(rows^2 columns)
std::vector<int> assign_minimum_cost(const std::vector<std::vector<double>>& cost) {
  const int rows = static_cast<int>(cost.size());
  if (rows == 0) return {};
  const int columns = static_cast<int>(cost[0].size());
  if (columns < rows) throw std::logic_error("assignment needs at least as many columns as rows");
  const double infinity = std::numeric_limits<double>::infinity();

  std::vector<double> row_potential(rows + 1, 0.0), column_potential(columns + 1, 0.0);
  std::vector<int> column_row(columns + 1, 0), way(columns + 1, 0);
  for (int row = 1; row <= rows; ++row) {
    column_row[0] = row;
    int column = 0;
    std::vector<double> slack(columns + 1, infinity);
    std::vector<char> used(columns + 1, 0);
    do {
      used[column] = 1;
      const int current_row = column_row[column];
      double delta = infinity;
      int next = 0;
      for (int j = 1; j <= columns; ++j) {
        if (used[j]) continue;
        double reduced = cost[current_row - 1][j - 1] - row_potential[current_row] - column_potential[j];
        if (reduced < slack[j]) {
          slack[j] = reduced;
          way[j] = column;
        }
        if (slack[j] < delta) {
          delta = slack[j];
          next = j;
        }
      }
      for (int j = 0; j <= columns; ++j) {
        if (used[j]) {
          row_potential[column_row[j]] += delta;
          column_potential[j] -= delta;
        } else {
          slack[j] -= delta;
        }
      }
      column = next;
    } while (column_row[column] != 0);
    do {
      int previous = way[column];
      column_row[column] = column_row[previous];
      column = previous;
    } while (column != 0);
  }

  std::vector<int> result(rows, -1);
  for (int j = 1; j <= columns; ++j) {
    if (column_row[j] != 0) result[column_row[j] - 1] = j - 1;
  }
  return result;
}

}  // namespace ladysmith
