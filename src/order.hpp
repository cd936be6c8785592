#pragma once

#include <cstdint>
#include <functional>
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

std::uint64_t mix_hash(std::uint64_t seed, std::uint64_t a, std::uint64_t b);

// Open path through `items` by multi-fragment greedy construction
std::vector<int> greedy_path(const std::vector<int>& items, const std::vector<Point>& positions, const HopCost& cost,
                             std::uint64_t seed);

// Splits an order into groups of one edge class and domain, keeping each group's present order
std::vector<Group> make_groups(const std::vector<int>& order, const std::vector<EdgeClass>& edge_class,
                               const std::vector<std::string>& domain);

// Orders the groups and picks each group's direction, by the full path cost
std::vector<int> arrange_groups(const std::vector<Group>& groups, const HopCost& cost);

// Or-opt: moves runs of one to three elements, forwards or backwards, inside their own group. An element is never
// turned around, so a fixed segment keeps its direction.
void or_opt(std::vector<int>& order, const std::vector<int>& group_of, const std::vector<std::vector<int>>& neighbours,
            const HopCost& cost);

// 2-opt: reverses the order of a run inside one group. Each element still enters at its entry and leaves at its exit,
// so the asymmetric hop costs are summed both ways along the path.
void two_opt(std::vector<int>& order, const std::vector<int>& group_of, const std::vector<std::vector<int>>& neighbours,
             const HopCost& cost);

// Alternating 2-opt and Or-opt until neither gains
void improve(std::vector<int>& order, const std::vector<int>& group_of, const std::vector<std::vector<int>>& neighbours,
             const HopCost& cost);

double path_cost(const std::vector<int>& order, const HopCost& cost);

// Neighbour lists limited to each element's own group
std::vector<std::vector<int>> group_neighbours(const std::vector<Group>& groups, const std::vector<Point>& positions,
                                               int count);

}  // namespace ladysmith
