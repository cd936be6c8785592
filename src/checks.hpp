#pragma once

#include <map>
#include <string>
#include <vector>

#include "model.hpp"

namespace ladysmith {

struct PortPair {
  int pair = 0;
  const Port* scan_in = nullptr;
  const Port* scan_out = nullptr;
};

// Every check that both passes share, then those of the problem's own pass
void check_problem(Problem& problem);

std::vector<PortPair> port_pairs(const Problem& problem);
std::string describe_element(const Element& element);
int total_flops(const Problem& problem);

}  // namespace ladysmith
