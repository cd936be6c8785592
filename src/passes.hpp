#pragma once

#include <string>
#include <utility>
#include <vector>

#include "model.hpp"
#include "order.hpp"

namespace ladysmith {

struct StepTimes {
  std::vector<std::pair<std::string, double>> steps;
};

Plan run_form(const Problem& problem, StepTimes& times);
Plan run_refine(const Problem& problem, StepTimes& times);

// One chain's elements by local index
struct LocalChain {
  std::vector<int> global;
  std::vector<Point> centre;
  std::vector<EdgeClass> edge_class;
  std::vector<std::string> domain;
};

LocalChain make_local_chain(const Problem& problem, const std::vector<int>& elements);
EdgeClass edge_class_of(const Element& element);
std::vector<int> group_index(const std::vector<Group>& groups, size_t size);
std::string hop_edges(const Element& from, const Element& to);

}  // namespace ladysmith
