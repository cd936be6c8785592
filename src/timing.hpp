#pragma once

#include <array>
#include <map>
#include <string>

#include "geometry.hpp"
#include "model.hpp"

namespace ladysmith {

struct Slack {
  double hold = 0.0;
  double setup = 0.0;
};

class HopModel {
 public:
  HopModel(const Problem& problem, const ObstacleMap& obstacles);

  double length(int from, int to) const;
  double in_length(const Port& port, int to) const;
  double out_length(int from, const Port& port) const;
  double wire(Corner corner, double length) const;
  double credit(Corner corner, int from_leaf, int to_leaf) const;

  Slack element_hop(int from, int to, double length) const;
  Slack latched_hop(int from, int to, double length, const CellType& latch) const;
  Slack port_in(const Port& port, int to, double length) const;
  Slack port_out(int from, const Port& port, double length) const;

  // ps by which an element's entry (or exit) arrivals lie outside the port window, 0 inside
  double window_excess(int element, bool entry) const;

  const CellType* lockup_cell(Edge edge) const;
  const CellType* largest_delay_cell() const { return largest_; }
  bool latch_rule(int from, int to, double hold) const;

 private:
  struct Mean {
    std::array<double, 2> early{0.0, 0.0};
    std::array<double, 2> late{0.0, 0.0};
  };

  const Mean& port_mean(const Port& port, const std::string& domain) const;

  const Problem& problem_;
  const ObstacleMap& obstacles_;
  const CellType* largest_ = nullptr;
  std::map<std::string, Mean> mean_;
  std::map<std::string, std::string> port_domain_;
};

}  // namespace ladysmith
