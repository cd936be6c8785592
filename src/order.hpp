#pragma once

#include <cstdint>
#include <functional>
#include <limits>
#include <string>
#include <vector>

#include "model.hpp"

namespace ladysmith {

// Cost of a hop between two elements of one chain, by local index; -1 stands for the chain's scan port
using HopCost = std::function<double(int from, int to)>;

enum class EdgeClass { falling = 0, half_cycle = 1, rising = 2 };

struct Group {
  EdgeClass edge_class = EdgeClass::falling;
  std::string domain;
  std::vector<int> path;
};

// A bound on a path's summed hop length. A step that lowers the cost but would leave the path above the limit and
// longer than before is refused and counted, unless it gains at least exempt_gain.
struct LengthCap {
  HopCost length;
  double limit = 0.0;
  double exempt_gain = std::numeric_limits<double>::infinity();
  long long refused = 0;

  bool allows(double before, double after, double gain) const;
};

// One of several whole orders: the cheapest within the cap, or the shortest where none fits, unless another is
// cheaper than that by the exempt gain. Without a cap, the first of the cheapest.
template <typename Order>
class CappedChoice {
 public:
  explicit CappedChoice(LengthCap* cap) : cap_(cap) {}

  // `make` builds the order and is called only when the order is kept
  template <typename Make>
  void offer(double cost, double length, Make make) {
    const bool fits = !cap_ || cap_->allows(cap_->limit, length, 0.0);
    if (fits && (!fitting_.kept || cost < fitting_.cost)) fitting_ = {true, cost, length, make()};
    if (!cheapest_.kept || cost < cheapest_.cost) cheapest_ = {true, cost, length, make()};
    if (cap_ && (!shortest_.kept || length < shortest_.length)) shortest_ = {true, cost, length, make()};
  }

  // Decided on the first call; nullptr when nothing was offered
  const Order* chosen() {
    if (!decided_) {
      decided_ = true;
      choice_ = decide();
    }
    return choice_ ? &choice_->order : nullptr;
  }

  double chosen_length() {
    chosen();
    return choice_ ? choice_->length : 0.0;
  }

 private:
  struct Option {
    bool kept = false;
    double cost = 0.0;
    double length = 0.0;
    Order order;
  };

  const Option* decide() {
    const Option& base = fitting_.kept ? fitting_ : shortest_;
    if (!base.kept) return cheapest_.kept ? &cheapest_ : nullptr;
    if (cap_ && cheapest_.cost < base.cost) {
      if (cheapest_.cost <= base.cost - cap_->exempt_gain) return &cheapest_;
      ++cap_->refused;
    }
    return &base;
  }

  LengthCap* cap_;
  Option fitting_, cheapest_, shortest_;
  bool decided_ = false;
  const Option* choice_ = nullptr;
};

std::uint64_t mix_hash(std::uint64_t seed, std::uint64_t a, std::uint64_t b);

// Open path through `items` by multi-fragment greedy construction
std::vector<int> greedy_path(const std::vector<int>& items, const std::vector<Point>& positions, const HopCost& cost,
                             std::uint64_t seed);

// Splits an order into groups of one edge class and domain, keeping each group's present order
std::vector<Group> make_groups(const std::vector<int>& order, const std::vector<EdgeClass>& edge_class,
                               const std::vector<std::string>& domain);

// Orders the groups and picks each group's direction, by the full path cost. With a cap, the cheapest arrangement
// within it is taken, or the shortest where none fits.
std::vector<int> arrange_groups(const std::vector<Group>& groups, const HopCost& cost, LengthCap* cap = nullptr);

// Or-opt: moves runs of one to three elements, forwards or backwards, inside their own group. An element is never
// turned around, so a fixed segment keeps its direction.
void or_opt(std::vector<int>& order, const std::vector<int>& group_of, const std::vector<std::vector<int>>& neighbours,
            const HopCost& cost, LengthCap* cap = nullptr);

// 2-opt: reverses the order of a run inside one group. Each element still enters at its entry and leaves at its exit,
// so the asymmetric hop costs are summed both ways along the path.
void two_opt(std::vector<int>& order, const std::vector<int>& group_of, const std::vector<std::vector<int>>& neighbours,
             const HopCost& cost, LengthCap* cap = nullptr);

// Alternating 2-opt and Or-opt until neither gains
void improve(std::vector<int>& order, const std::vector<int>& group_of, const std::vector<std::vector<int>>& neighbours,
             const HopCost& cost, LengthCap* cap = nullptr);

double path_cost(const std::vector<int>& order, const HopCost& cost);

// Neighbour lists limited to each element's own group
std::vector<std::vector<int>> group_neighbours(const std::vector<Group>& groups, const std::vector<Point>& positions,
                                               int count);

}  // namespace ladysmith
