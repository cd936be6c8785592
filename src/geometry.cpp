#include "geometry.hpp"

#include <algorithm>
#include <cmath>
#include <limits>
#include <utility>

namespace ladysmith {

namespace {

bool inside(const Rect& box, const Point& point) {
  return point.x > box.llx && point.x < box.urx && point.y > box.lly && point.y < box.ury;
}

}  // namespace

ObstacleMap::ObstacleMap(const std::vector<Obstacle>& obstacles) {
  for (const Obstacle& obstacle : obstacles) boxes_.push_back(obstacle.box);
}

double ObstacleMap::detour(const Point& from, const Point& to) const {
  if (boxes_.empty()) return 0.0;
  const double low_x = std::min(from.x, to.x);
  const double high_x = std::max(from.x, to.x);
  const double low_y = std::min(from.y, to.y);
  const double high_y = std::max(from.y, to.y);

  double over_top = 0.0, under_bottom = 0.0, right_of = 0.0, left_of = 0.0;
  bool across_x = false, across_y = false;
  for (const Rect& box : boxes_) {
    if (box.urx < low_x || box.llx > high_x || box.ury < low_y || box.lly > high_y) continue;
    if (inside(box, from) || inside(box, to)) continue;

    // wall across the x run, spanning all of the y extent
    if (box.lly <= low_y && box.ury >= high_y && box.llx < high_x && box.urx > low_x) {
      across_x = true;
      over_top = std::max(over_top, box.ury - high_y);
      under_bottom = std::max(under_bottom, low_y - box.lly);
    } else if (box.llx <= low_x && box.urx >= high_x && box.lly < high_y && box.ury > low_y) {
      across_y = true;
      right_of = std::max(right_of, box.urx - high_x);
      left_of = std::max(left_of, low_x - box.llx);
    }
  }
  double detour = 0.0;
  if (across_x) detour += 2.0 * std::min(over_top, under_bottom);
  if (across_y) detour += 2.0 * std::min(right_of, left_of);
  return detour;
}

std::vector<std::vector<int>> nearest_neighbours(const std::vector<Point>& points, int count) {
  const int size = static_cast<int>(points.size());
  std::vector<std::vector<int>> result(size);
  if (size <= 1 || count <= 0) return result;
  count = std::min(count, size - 1);

  auto closer = [](const std::pair<double, int>& a, const std::pair<double, int>& b) {
    return a.first < b.first || (a.first == b.first && a.second < b.second);
  };

  if (size <= 64) {
    for (int i = 0; i < size; ++i) {
      std::vector<std::pair<double, int>> others;
      for (int j = 0; j < size; ++j) {
        if (j != i) others.emplace_back(manhattan(points[i], points[j]), j);
      }
      std::partial_sort(others.begin(), others.begin() + count, others.end(), closer);
      for (int k = 0; k < count; ++k) result[i].push_back(others[k].second);
    }
    return result;
  }

  // bucket grid of about two points a cell
  double low_x = points[0].x, high_x = points[0].x, low_y = points[0].y, high_y = points[0].y;
  for (const Point& point : points) {
    low_x = std::min(low_x, point.x);
    high_x = std::max(high_x, point.x);
    low_y = std::min(low_y, point.y);
    high_y = std::max(high_y, point.y);
  }
  const int side = std::max(1, static_cast<int>(std::sqrt(size / 2.0)));
  const double width = std::max((high_x - low_x) / side, 1e-6);
  const double height = std::max((high_y - low_y) / side, 1e-6);
  auto cell_x = [&](double x) { return std::min(side - 1, static_cast<int>((x - low_x) / width)); };
  auto cell_y = [&](double y) { return std::min(side - 1, static_cast<int>((y - low_y) / height)); };
  std::vector<std::vector<int>> cells(static_cast<size_t>(side) * side);
  for (int i = 0; i < size; ++i) cells[cell_y(points[i].y) * side + cell_x(points[i].x)].push_back(i);

  const double step = std::min(width, height);
  std::vector<std::pair<double, int>> best;
  for (int i = 0; i < size; ++i) {
    best.clear();
    const int cx = cell_x(points[i].x);
    const int cy = cell_y(points[i].y);
    for (int ring = 0; ring <= side; ++ring) {
      // every point from this ring outwards lies at least this far away
      if (static_cast<int>(best.size()) >= count && best[count - 1].first <= (ring - 1) * step) break;
      for (int y = cy - ring; y <= cy + ring; ++y) {
        if (y < 0 || y >= side) continue;
        for (int x = cx - ring; x <= cx + ring; ++x) {
          if (x < 0 || x >= side) continue;
          if (std::max(std::abs(x - cx), std::abs(y - cy)) != ring) continue;
          for (int j : cells[y * side + x]) {
            if (j != i) best.emplace_back(manhattan(points[i], points[j]), j);
          }
        }
      }
      std::sort(best.begin(), best.end(), closer);
      if (static_cast<int>(best.size()) > count) best.resize(count);
    }
    for (const auto& entry : best) result[i].push_back(entry.second);
  }
  return result;
}

}  // namespace ladysmith
