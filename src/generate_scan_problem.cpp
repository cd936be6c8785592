// Synthetic scan problem generator, for timing the core on full-size data
#include <cmath>
#include <cstdint>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <map>
#include <string>
#include <vector>

#include "error.hpp"
#include "formats.hpp"
#include "geometry.hpp"
#include "model.hpp"

namespace {

using namespace ladysmith;

class Random {
 public:
  explicit Random(std::uint64_t seed) : state_(seed * 0x9E3779B97F4A7C15ull + 1) {}
  std::uint64_t next() {
    std::uint64_t value = (state_ += 0x9E3779B97F4A7C15ull);
    value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
    value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
    return value ^ (value >> 31);
  }
  double uniform(double low, double high) { return low + (high - low) * (next() >> 11) * (1.0 / 9007199254740992.0); }
  int below(int limit) { return static_cast<int>(next() % static_cast<std::uint64_t>(limit)); }

 private:
  std::uint64_t state_;
};

struct Options {
  int flops = 10000;
  int chains = 16;
  int domains = 2;
  int macros = 4;
  int segments = 20;
  double die = 300.0;
  double falling = 0.03;
  long long seed = 1;
  std::string pass = "form";
  std::string plan;
  std::string output;
};

const char* const usage =
    "usage: generate_scan_problem [--flops N] [--chains N] [--domains N] [--macros N] [--segments N]\n"
    "                             [--die UM] [--falling FRACTION] [--seed N] [--pass form|refine]\n"
    "                             [--plan FORM_PLAN] --output FILE\n";

bool inside_any(const std::vector<Obstacle>& obstacles, const Point& point) {
  for (const Obstacle& obstacle : obstacles) {
    const Rect& box = obstacle.box;
    if (point.x >= box.llx && point.x <= box.urx && point.y >= box.lly && point.y <= box.ury) return true;
  }
  return false;
}

Problem generate(const Options& options) {
  Random random(static_cast<std::uint64_t>(options.seed));
  Problem problem;
  Design& design = problem.design;
  design.block = "synthetic";
  design.pass = options.pass == "refine" ? Pass::refine : Pass::form;
  design.chains = options.chains;
  design.seed = options.seed;
  const double die = options.die;

  // macros with halos on a loose grid
  const int columns = std::max(1, static_cast<int>(std::ceil(std::sqrt(options.macros))));
  for (int m = 0; m < options.macros; ++m) {
    const double cell = die / columns;
    const double x = (m % columns) * cell + cell * 0.2;
    const double y = (m / columns) * cell + cell * 0.25;
    problem.obstacles.push_back({"sram_" + std::to_string(m), {x, y, x + cell * 0.45, y + cell * 0.35}});
  }

  // scan ports on the west and east edges
  for (int pair = 0; pair < options.chains; ++pair) {
    const double y = die * (pair + 0.5) / options.chains;
    problem.ports.push_back({"scan_in[" + std::to_string(pair) + "]", true, pair, {0.0, y}, 20.0, 40.0, 0});
    problem.ports.push_back({"scan_out[" + std::to_string(pair) + "]", false, pair, {die, y}, -10.0, 30.0, 0});
  }

  std::vector<std::string> domains;
  for (int d = 0; d < options.domains; ++d) domains.push_back(d == 0 ? "clk_core" : "clk_bus_" + std::to_string(d));
  auto pick_domain = [&]() {
    if (options.domains == 1 || random.uniform(0, 1) < 0.7) return 0;
    return 1 + random.below(options.domains - 1);
  };
  auto free_point = [&]() {
    Point point;
    do {
      point = {random.uniform(1.0, die - 1.0), random.uniform(1.0, die - 1.0)};
    } while (inside_any(problem.obstacles, point));
    return point;
  };

  int flop = 0;
  auto add_element = [&](int length, const std::string& rigid, Edge entry_edge, Edge exit_edge, int domain) {
    Element element;
    element.id = static_cast<long long>(problem.elements.size());
    for (int k = 0; k < length; ++k) element.members.push_back("u_core/reg_" + std::to_string(flop++) + "_");
    element.rigid = rigid;
    element.entry_term = "SI";
    element.exit_term = "QN";
    element.entry = free_point();
    element.exit = length == 1 ? Point{element.entry.x + 0.3, element.entry.y}
                               : Point{element.entry.x + 1.5 * length, element.entry.y};
    element.entry_domain = element.exit_domain = domains[domain];
    element.entry_edge = entry_edge;
    element.exit_edge = exit_edge;
    element.dont_touch_net = rigid != "-" && random.uniform(0, 1) < 0.3;
    problem.element_index[element.id] = static_cast<int>(problem.elements.size());
    problem.elements.push_back(element);
  };

  // synchronizers, then lone flops
  for (int s = 0; s < options.segments && flop + 2 <= options.flops; ++s) {
    add_element(2, "segment", Edge::rise, Edge::rise, pick_domain());
  }
  while (flop < options.flops) {
    const Edge edge = random.uniform(0, 1) < options.falling ? Edge::fall : Edge::rise;
    add_element(1, "-", edge, edge, pick_domain());
  }

  problem.sections = {"design", "ports", "obstacles", "elements"};
  if (design.pass == Pass::form) return problem;

  // refine: chains from the form plan
  design.period = 400.0;
  design.hold_margin = 10.0;
  design.setup_margin = 10.0;
  design.port_window = 30.0;
  design.max_displacement = 5.0;
  design.wire_r = 40.0;
  design.wire_c = 0.2;
  design.pin_c = 0.6;
  design.drive_r = 2000.0;
  design.net_derate_early = 0.95;
  design.net_derate_late = 1.05;
  design.delay_cell_cost = 5.0;
  Plan plan = read_plan(options.plan);
  for (const PlanChain& chain : plan.chains) {
    ChainInput input{chain.name, chain.scan_in, chain.scan_out, {}, 0};
    for (const std::string& id : chain.elements) input.elements.push_back(problem.element_index.at(std::stoll(id)));
    problem.chains.push_back(input);
  }

  // clock tree: one scan clock root, a mux output per domain, a 4x4 grid of branches with four leaves each
  auto add_node = [&](const std::string& name, int parent, double fast_early) {
    ClockNode node;
    node.name = name;
    node.parent = parent;
    node.early = {fast_early, fast_early * 1.8};
    node.late = {fast_early * 1.1, fast_early * 1.8 * 1.1};
    problem.clock_index[name] = static_cast<int>(problem.clock_nodes.size());
    problem.clock_nodes.push_back(node);
    return static_cast<int>(problem.clock_nodes.size()) - 1;
  };
  const int root = add_node("scan_clk", -1, 20.0);
  std::map<std::pair<int, int>, int> leaf_of;
  for (int d = 0; d < options.domains; ++d) {
    const int mux = add_node(domains[d] + "_mux", root, 50.0 + (d ? 25.0 : 0.0));
    for (int b = 0; b < 16; ++b) {
      const double branch_arrival = problem.clock_nodes[mux].early[fast] + random.uniform(25, 35);
      const int branch = add_node(domains[d] + "_b" + std::to_string(b), mux, branch_arrival);
      for (int l = 0; l < 4; ++l) {
        const int leaf = add_node(domains[d] + "_l" + std::to_string(b) + "_" + std::to_string(l), branch,
                                  branch_arrival + random.uniform(15, 25));
        const int grid_x = (b % 4) * 2 + l % 2, grid_y = (b / 4) * 2 + l / 2;
        leaf_of[{d, grid_y * 8 + grid_x}] = leaf;
      }
    }
  }
  auto leaf_for = [&](int d, const Point& point) {
    const int grid_x = std::min(7, static_cast<int>(point.x / die * 8));
    const int grid_y = std::min(7, static_cast<int>(point.y / die * 8));
    return leaf_of.at({d, grid_y * 8 + grid_x});
  };

  problem.timing.assign(problem.elements.size(), {});
  problem.room.assign(problem.elements.size(), 0);
  for (size_t e = 0; e < problem.elements.size(); ++e) {
    const Element& element = problem.elements[e];
    int d = 0;
    while (domains[d] != element.entry_domain) ++d;
    const int entry_leaf = leaf_for(d, element.entry);
    const int exit_leaf = leaf_for(d, element.exit);
    const double entry_wire = random.uniform(0, 3), exit_wire = random.uniform(0, 3);
    for (int corner : {fast, slow}) {
      const double scale = corner == fast ? 1.0 : 1.8;
      CornerTiming& timing = problem.timing[e][corner];
      timing.present = true;
      timing.entry_leaf = entry_leaf;
      timing.exit_leaf = exit_leaf;
      timing.entry_early = problem.clock_nodes[entry_leaf].early[corner] + entry_wire * scale;
      timing.entry_late = problem.clock_nodes[entry_leaf].late[corner] + entry_wire * scale * 1.1;
      timing.exit_early = problem.clock_nodes[exit_leaf].early[corner] + exit_wire * scale;
      timing.exit_late = problem.clock_nodes[exit_leaf].late[corner] + exit_wire * scale * 1.1;
      timing.clock_to_q = (element.exit_edge == Edge::fall ? 20.0 : 18.0) * scale;
      timing.setup = 8.0 * scale;
      timing.hold = 6.0 * scale;
    }
    problem.room[e] = random.uniform(0, 1) < 0.05 ? 0 : random.below(60);
  }

  problem.delay_cells = {{"HB1xp67_ASAP7_75t_R", "-", {12, 22}, 3, 0},
                         {"HB2xp67_ASAP7_75t_R", "-", {16, 28}, 4, 0},
                         {"HB3xp67_ASAP7_75t_R", "-", {20, 34}, 5, 0},
                         {"HB4xp67_ASAP7_75t_R", "-", {26, 44}, 6, 0}};
  problem.lockup_cells = {{"DLLx1_ASAP7_75t_R", "rise", {30, 55}, 9, 0},
                          {"DHLx1_ASAP7_75t_R", "fall", {30, 55}, 9, 0}};
  problem.sections.insert({"chains", "timing", "clock_tree", "room", "delay_cells", "lockup_cells"});
  return problem;
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  for (int i = 1; i < argc; ++i) {
    const std::string option = argv[i];
    if (i + 1 >= argc) {
      std::cerr << usage;
      return 2;
    }
    const std::string value = argv[++i];
    if (option == "--flops") {
      options.flops = std::atoi(value.c_str());
    } else if (option == "--chains") {
      options.chains = std::atoi(value.c_str());
    } else if (option == "--domains") {
      options.domains = std::atoi(value.c_str());
    } else if (option == "--macros") {
      options.macros = std::atoi(value.c_str());
    } else if (option == "--segments") {
      options.segments = std::atoi(value.c_str());
    } else if (option == "--die") {
      options.die = std::atof(value.c_str());
    } else if (option == "--falling") {
      options.falling = std::atof(value.c_str());
    } else if (option == "--seed") {
      options.seed = std::atoll(value.c_str());
    } else if (option == "--pass") {
      options.pass = value;
    } else if (option == "--plan") {
      options.plan = value;
    } else if (option == "--output") {
      options.output = value;
    } else {
      std::cerr << usage;
      return 2;
    }
  }
  if (options.output.empty() || options.flops < 1 || options.chains < 1 || options.domains < 1 ||
      (options.pass != "form" && options.pass != "refine") || (options.pass == "refine" && options.plan.empty())) {
    std::cerr << usage;
    return 2;
  }
  try {
    Problem problem = generate(options);
    std::ofstream out(options.output);
    if (!out) throw InputError("cannot write file", options.output);
    write_problem(out, problem);
  } catch (const std::exception& error) {
    std::cerr << error.what() << "\n";
    return 2;
  }
  return 0;
}
