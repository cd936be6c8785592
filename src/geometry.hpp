#pragma once

#include <vector>

#include "model.hpp"

namespace ladysmith {

inline double manhattan(const Point& a, const Point& b) {
  double dx = a.x > b.x ? a.x - b.x : b.x - a.x;
  double dy = a.y > b.y ? a.y - b.y : b.y - a.y;
  return dx + dy;
}

inline Point midpoint(const Point& a, const Point& b) { return {(a.x + b.x) / 2.0, (a.y + b.y) / 2.0}; }

// Rectilinear distance around the macro outlines.
//
// A rectangle adds a detour only when it cuts every monotone path between the two points, that is when it spans the
// pair's whole extent in one direction and lies across it in the other. The path then goes around the nearer side,
// at twice the overhang. Several blockers of one direction are passed on one common side, and the two directions add.
// This is exact for one rectangle and an upper bound for staggered rows, where a real path may weave between them.
class ObstacleMap {
 public:
  ObstacleMap() = default;
  explicit ObstacleMap(const std::vector<Obstacle>& obstacles);

  double distance(const Point& from, const Point& to) const { return manhattan(from, to) + detour(from, to); }
  double detour(const Point& from, const Point& to) const;
  bool empty() const { return boxes_.empty(); }

 private:
  std::vector<Rect> boxes_;
};

// The nearest `count` other points of each point by plain rectilinear distance, ties by index
std::vector<std::vector<int>> nearest_neighbours(const std::vector<Point>& points, int count);

}  // namespace ladysmith
