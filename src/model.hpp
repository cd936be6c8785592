#pragma once

#include <array>
#include <map>
#include <optional>
#include <set>
#include <string>
#include <vector>

namespace ladysmith {

enum class Edge { rise, fall };
enum class Pass { form, refine };
enum Corner { fast = 0, slow = 1 };

struct Point {
  double x = 0.0;
  double y = 0.0;
};

struct Rect {
  double llx = 0.0;
  double lly = 0.0;
  double urx = 0.0;
  double ury = 0.0;
};

struct Design {
  std::string block;
  Pass pass = Pass::form;
  int chains = 0;
  double period = 0.0;
  double hold_margin = 0.0;
  double cross_clock_hold_margin = 0.0;
  double port_hold_margin = 0.0;
  double setup_margin = 0.0;
  double port_window = 0.0;
  double max_displacement = 0.0;
  double wire_r = 0.0;
  double wire_c = 0.0;
  double pin_c = 0.0;
  double drive_r = 0.0;
  double drive_r_slow = 0.0;
  double net_derate_early = 1.0;
  double net_derate_late = 1.0;
  double delay_cell_cost = 5.0;
  double max_wirelength_growth = 0.02;
  long long seed = 1;
  // the round a refine problem plans (1 the model's, 2 to 4 on timed slack), and the rounds a pass ran
  int round = 1;
  int rounds = 0;
  std::set<std::string> keys;
};

struct Port {
  std::string name;
  bool input = true;
  int pair = 0;
  Point position;
  double delay_min = 0.0;
  double delay_max = 0.0;
  int line = 0;
};

struct Obstacle {
  std::string name;
  Rect box;
};

struct Element {
  long long id = 0;
  std::vector<std::string> members;
  std::string rigid;
  std::string entry_term;
  std::string exit_term;
  Point entry;
  Point exit;
  std::string entry_domain;
  std::string exit_domain;
  Edge entry_edge = Edge::rise;
  Edge exit_edge = Edge::rise;
  bool dont_touch_net = false;
  int line = 0;

  int length() const { return static_cast<int>(members.size()); }
  bool is_rigid() const { return rigid != "-"; }
  bool is_segment() const { return members.size() > 1; }
  bool half_cycle() const { return entry_edge == Edge::fall && exit_edge == Edge::rise; }
};

struct ChainInput {
  std::string name;
  std::string scan_in;
  std::string scan_out;
  std::vector<int> elements;
  int line = 0;
};

struct CornerTiming {
  bool present = false;
  double entry_early = 0.0;
  double entry_late = 0.0;
  double exit_early = 0.0;
  double exit_late = 0.0;
  double clock_to_q = 0.0;
  double setup = 0.0;
  double hold = 0.0;
  int entry_leaf = -1;
  int exit_leaf = -1;
  // arrivals of the edge opposite to the exit flop's launch edge, on which a lockup latch on its leaf opens
  double opposite_early = 0.0;
  double opposite_late = 0.0;
  bool has_opposite = false;
  int line = 0;
};

struct ClockNode {
  std::string name;
  std::string parent_name;
  int parent = -1;
  int depth = 0;
  std::array<double, 2> early{0.0, 0.0};
  std::array<double, 2> late{0.0, 0.0};
  int line = 0;
};

struct CellType {
  std::string name;
  std::string edge;
  std::array<double, 2> delay{0.0, 0.0};
  int sites = 0;
  int line = 0;
};

// Raw timed slacks of one hop: hold and cross_hold at the fast corner, the slow_ ones at the slow corner, setup at
// the slow corner in shift mode. The latch_ figures belong to the stage from the launching flop into a lockup latch.
struct Measured {
  std::string chain;
  int position = 0;
  double hold = 0.0;
  std::optional<double> slow_hold;
  double setup = 0.0;
  std::optional<double> cross_hold;
  std::optional<double> slow_cross_hold;
  std::optional<double> latch_hold;
  std::optional<double> latch_slow_hold;
  std::optional<double> latch_setup;
  int line = 0;

  bool has_latch_stage() const { return latch_hold.has_value(); }
};

struct StepTime {
  std::string step;
  double seconds = 0.0;
};

struct RunResults {
  std::vector<Measured> measured;
  std::vector<StepTime> steps;
  int rounds = 0;
};

struct Problem {
  std::string path;
  Design design;
  std::vector<Port> ports;
  std::vector<Obstacle> obstacles;
  std::vector<Element> elements;
  std::map<long long, int> element_index;
  std::vector<ChainInput> chains;
  std::vector<std::array<CornerTiming, 2>> timing;
  std::vector<ClockNode> clock_nodes;
  std::map<std::string, int> clock_index;
  std::vector<int> room;
  std::vector<CellType> delay_cells;
  std::vector<CellType> lockup_cells;
  std::vector<Measured> measured;
  std::set<std::string> sections;

  bool has(const std::string& section) const { return sections.count(section) != 0; }
};

struct PlanChain {
  std::string name;
  std::string scan_in;
  std::string scan_out;
  int length = 0;
  std::vector<std::string> elements;
  int line = 0;
};

struct PlanHop {
  std::string chain;
  int position = 0;
  std::string from;
  std::string to;
  std::string edges;
  double length = 0.0;
  std::string lockup = "-";
  std::vector<std::string> delay_cells;
  std::optional<double> hold;
  std::optional<double> setup;
  std::string status = "ok";
  std::string cause = "-";
  int line = 0;
};

struct PlanLockup {
  std::string name;
  std::string cell;
  std::string chain;
  int position = 0;
  std::string clock_from;
  Point at;
  std::string reason;
  int line = 0;
};

// stage hop: on the SI branch of the capturing element; stage latch: between the launching flop and its lockup latch
struct PlanDelay {
  std::string name;
  std::string cell;
  std::string chain;
  int position = 0;
  int index = 0;
  Point at;
  std::string stage = "hop";
  int line = 0;
};

struct PlanUnfixed {
  std::string chain;
  std::optional<int> position;
  std::string object;
  std::string cause;
  int line = 0;
};

// A chain's length in um before and after reordering, against its cap
struct PlanBudget {
  std::string chain;
  double present = 0.0;
  double cap = 0.0;
  double length = 0.0;
  long long refused = 0;
  int line = 0;

  // above: longer than the cap, held: the cap refused a step, free: neither
  std::string state() const {
    if (length > cap + 1e-3) return "above";
    return refused > 0 ? "held" : "free";
  }
};

struct Plan {
  std::string path;
  std::vector<PlanChain> chains;
  std::vector<PlanHop> hops;
  std::vector<PlanLockup> lockups;
  std::vector<PlanDelay> delays;
  std::vector<PlanUnfixed> unfixed;
  std::vector<PlanBudget> budgets;
  std::set<std::string> sections;
};

struct TraceEntry {
  std::string scan_in;
  int position = 0;
  std::string instance;
  std::string cell;
  std::string role;
  std::string edge;
  std::string domain;
  int line = 0;
};

struct ScannableEntry {
  std::string instance;
  std::string edge;
  std::string domain;
  int line = 0;
};

struct Trace {
  std::string path;
  std::vector<TraceEntry> entries;
  std::vector<ScannableEntry> scannable;
  std::set<std::string> sections;
};

const char* edge_name(Edge edge);

}  // namespace ladysmith
