#include "timing.hpp"

#include <cmath>

namespace ladysmith {

HopModel::HopModel(const Problem& problem, const ObstacleMap& obstacles) : problem_(problem), obstacles_(obstacles) {
  for (const CellType& cell : problem.delay_cells) {
    if (!largest_ || cell.delay[fast] > largest_->delay[fast]) largest_ = &cell;
  }

  // domain mean arrivals, from every clock pin the problem gives
  std::map<std::string, int> count;
  auto add = [&](const std::string& domain, int element, bool entry) {
    Mean& mean = mean_[domain];
    for (int corner : {fast, slow}) {
      const CornerTiming& timing = problem.timing[element][corner];
      mean.early[corner] += entry ? timing.entry_early : timing.exit_early;
      mean.late[corner] += entry ? timing.entry_late : timing.exit_late;
    }
    ++count[domain];
  };
  for (size_t element = 0; element < problem.elements.size(); ++element) {
    add(problem.elements[element].entry_domain, static_cast<int>(element), true);
    if (problem.elements[element].is_segment()) add(problem.elements[element].exit_domain, static_cast<int>(element), false);
  }
  for (auto& entry : mean_) {
    for (int corner : {fast, slow}) {
      entry.second.early[corner] /= count[entry.first];
      entry.second.late[corner] /= count[entry.first];
    }
  }

  // The port budgets are measured from the mean of the present head's or tail's domain, so that domain stays the
  // port's reference when reordering ends the chain in another one.
  for (const ChainInput& chain : problem.chains) {
    if (chain.elements.empty()) continue;
    port_domain_[chain.scan_in] = problem.elements[chain.elements.front()].entry_domain;
    port_domain_[chain.scan_out] = problem.elements[chain.elements.back()].exit_domain;
  }
}

const HopModel::Mean& HopModel::port_mean(const Port& port, const std::string& domain) const {
  auto found = port_domain_.find(port.name);
  return mean_.at(found != port_domain_.end() ? found->second : domain);
}

double HopModel::length(int from, int to) const {
  return obstacles_.distance(problem_.elements[from].exit, problem_.elements[to].entry);
}

double HopModel::in_length(const Port& port, int to) const {
  return obstacles_.distance(port.position, problem_.elements[to].entry);
}

double HopModel::out_length(int from, const Port& port) const {
  return obstacles_.distance(problem_.elements[from].exit, port.position);
}

double HopModel::wire(Corner corner, double length) const {
  const Design& design = problem_.design;
  const double derate = corner == fast ? design.net_derate_early : design.net_derate_late;
  const double drive_r = corner == fast ? design.drive_r : design.drive_r_slow;
  return derate * 1e-3 *
         (drive_r * design.wire_c * length + design.wire_r * length * (design.wire_c * length / 2 + design.pin_c));
}

double HopModel::credit(Corner corner, int from_leaf, int to_leaf) const {
  const std::vector<ClockNode>& nodes = problem_.clock_nodes;
  int a = from_leaf, b = to_leaf;
  while (a >= 0 && b >= 0 && a != b) {
    if (nodes[a].depth >= nodes[b].depth) {
      a = nodes[a].parent;
    } else {
      b = nodes[b].parent;
    }
  }
  if (a < 0 || b < 0) return 0.0;
  return nodes[a].late[corner] - nodes[a].early[corner];
}

Slack HopModel::element_hop(int from, int to, double length) const {
  const Element& launch = problem_.elements[from];
  const Element& capture = problem_.elements[to];
  const double period = problem_.design.period;
  double hold_edge = 0.0, setup_edge = period;
  if (launch.exit_edge == Edge::fall && capture.entry_edge == Edge::rise) {
    hold_edge = setup_edge = period / 2;
  } else if (launch.exit_edge == Edge::rise && capture.entry_edge == Edge::fall) {
    return {-1e9, -1e9};
  }
  const CornerTiming& a_fast = problem_.timing[from][fast];
  const CornerTiming& a_slow = problem_.timing[from][slow];
  const CornerTiming& b_fast = problem_.timing[to][fast];
  const CornerTiming& b_slow = problem_.timing[to][slow];
  Slack slack;
  slack.hold = hold_edge + a_fast.exit_early + a_fast.clock_to_q + wire(fast, length) - b_fast.entry_late -
               b_fast.hold + credit(fast, a_fast.exit_leaf, b_fast.entry_leaf) - problem_.design.hold_margin;
  slack.setup = setup_edge + b_slow.entry_early - b_slow.setup - a_slow.exit_late - a_slow.clock_to_q -
                wire(slow, length) + credit(slow, a_slow.exit_leaf, b_slow.entry_leaf) - problem_.design.setup_margin;
  return slack;
}

// The worse of the two stages: launching flop into the latch beside it, and latch to the capturing element. The
// latch opens on the launch flop's opposite edge, whose arrival through the tree can differ from the launch edge's
// by tens of ps, so both stages time that edge where the latch opens.
Slack HopModel::latched_hop(int from, int to, double length, const CellType& latch) const {
  const double period = problem_.design.period;
  const CornerTiming& a_fast = problem_.timing[from][fast];
  const CornerTiming& a_slow = problem_.timing[from][slow];
  const CornerTiming& b_fast = problem_.timing[to][fast];
  const CornerTiming& b_slow = problem_.timing[to][slow];
  const Design& design = problem_.design;

  Slack into_latch;
  into_latch.hold = a_fast.exit_early + a_fast.clock_to_q - a_fast.exit_late +
                    credit(fast, a_fast.exit_leaf, a_fast.exit_leaf) - design.hold_margin;
  into_latch.setup = period / 2 + a_slow.opposite_early - a_slow.exit_late - a_slow.clock_to_q +
                     credit(slow, a_slow.exit_leaf, a_slow.exit_leaf) - design.setup_margin;

  Slack out_of_latch;
  out_of_latch.hold = period / 2 + a_fast.opposite_early + latch.delay[fast] + wire(fast, length) -
                      b_fast.entry_late - b_fast.hold + credit(fast, a_fast.exit_leaf, b_fast.entry_leaf) -
                      design.hold_margin;
  out_of_latch.setup = period / 2 + b_slow.entry_early - b_slow.setup - a_slow.opposite_late - latch.delay[slow] -
                       wire(slow, length) + credit(slow, a_slow.exit_leaf, b_slow.entry_leaf) - design.setup_margin;
  return {std::min(into_latch.hold, out_of_latch.hold), std::min(into_latch.setup, out_of_latch.setup)};
}

// scan_in launches on the falling edge from the mean arrival of the capturing element's domain
Slack HopModel::port_in(const Port& port, int to, double length) const {
  const Element& capture = problem_.elements[to];
  const double period = problem_.design.period;
  const double hold_edge = capture.entry_edge == Edge::rise ? period / 2 : 0.0;
  const double setup_edge = capture.entry_edge == Edge::rise ? period / 2 : period;
  const Mean& mean = port_mean(port, capture.entry_domain);
  const CornerTiming& b_fast = problem_.timing[to][fast];
  const CornerTiming& b_slow = problem_.timing[to][slow];
  Slack slack;
  slack.hold = hold_edge + mean.early[fast] + port.delay_min + wire(fast, length) - b_fast.entry_late - b_fast.hold -
               problem_.design.hold_margin;
  slack.setup = setup_edge + b_slow.entry_early - b_slow.setup - mean.late[slow] - port.delay_max -
                wire(slow, length) - problem_.design.setup_margin;
  return slack;
}

// scan_out captures on the rising edge at the mean arrival of the launching element's domain
Slack HopModel::port_out(int from, const Port& port, double length) const {
  const Element& launch = problem_.elements[from];
  const double period = problem_.design.period;
  const double hold_edge = launch.exit_edge == Edge::fall ? period / 2 : 0.0;
  const double setup_edge = launch.exit_edge == Edge::fall ? period / 2 : period;
  const Mean& mean = port_mean(port, launch.exit_domain);
  const CornerTiming& a_fast = problem_.timing[from][fast];
  const CornerTiming& a_slow = problem_.timing[from][slow];
  Slack slack;
  slack.hold = hold_edge + a_fast.exit_early + a_fast.clock_to_q + wire(fast, length) - mean.late[fast] +
               port.delay_min - problem_.design.hold_margin;
  slack.setup = setup_edge + mean.early[slow] - port.delay_max - a_slow.exit_late - a_slow.clock_to_q -
                wire(slow, length) - problem_.design.setup_margin;
  return slack;
}

double HopModel::window_excess(int element, bool entry) const {
  const Element& info = problem_.elements[element];
  const Mean& mean = mean_.at(entry ? info.entry_domain : info.exit_domain);
  const double window = problem_.design.port_window;
  double excess = 0.0;
  for (int corner : {fast, slow}) {
    const CornerTiming& timing = problem_.timing[element][corner];
    const double early = entry ? timing.entry_early : timing.exit_early;
    const double late = entry ? timing.entry_late : timing.exit_late;
    excess = std::max(excess, std::fabs(early - mean.early[corner]) - window);
    excess = std::max(excess, std::fabs(late - mean.late[corner]) - window);
  }
  return excess;
}

const CellType* HopModel::lockup_cell(Edge edge) const {
  const CellType* chosen = nullptr;
  for (const CellType& cell : problem_.lockup_cells) {
    if (cell.edge == edge_name(edge) && (!chosen || cell.sites < chosen->sites)) chosen = &cell;
  }
  return chosen;
}

// like edges, different domains, and a shortfall beyond one delay cell of the largest type
bool HopModel::latch_rule(int from, int to, double hold) const {
  const Element& launch = problem_.elements[from];
  const Element& capture = problem_.elements[to];
  if (launch.exit_edge != capture.entry_edge) return false;
  if (launch.exit_domain == capture.entry_domain) return false;
  const double one_cell = largest_ ? largest_->delay[fast] : 0.0;
  return -hold > one_cell;
}

}  // namespace ladysmith
