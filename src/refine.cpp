#include <algorithm>
#include <chrono>
#include <climits>
#include <cmath>
#include <functional>
#include <map>

#include "checks.hpp"
#include "error.hpp"
#include "passes.hpp"
#include "table_file.hpp"
#include "timing.hpp"

namespace ladysmith {

namespace {

using Clock = std::chrono::steady_clock;

double seconds_since(Clock::time_point start) {
  return std::chrono::duration<double>(Clock::now() - start).count();
}

// A later round's cells are numbered from its round's million, clear of every earlier round's names.
constexpr int later_round_names = 1000000;
constexpr int most_cells_per_hop = 16;
constexpr double forbidden_cost = 1e6;
constexpr double window_cost = 1e5;
constexpr double no_need = -1e300;

// What a stage's cells must add: at least fast at the fast corner and slow at the slow corner, and at most
// slow_limit at the slow corner, which is the setup slack left above its margin.
struct CellNeed {
  double fast = no_need;
  double slow = no_need;
  double slow_limit = 0.0;

  bool short_of_hold() const { return fast > 0 || slow > 0; }
};

struct CellChoice {
  bool found = false;
  std::vector<const CellType*> cells;
  double fast = 0.0;
  double slow = 0.0;
  int sites = 0;
};

// Fewest delay cells that meet the need within the room; ties go to fewer sites, then to more setup slack left
CellChoice choose_cells(const std::vector<CellType>& types, const CellNeed& need, long long room) {
  CellChoice best;
  if (types.empty()) return best;
  std::vector<const CellType*> sorted;
  for (const CellType& cell : types) sorted.push_back(&cell);
  std::sort(sorted.begin(), sorted.end(), [](const CellType* a, const CellType* b) {
    if (a->delay[fast] != b->delay[fast]) return a->delay[fast] > b->delay[fast];
    return a->name < b->name;
  });
  const double largest_fast = sorted.front()->delay[fast];
  double largest_slow = 0.0;
  for (const CellType* cell : sorted) largest_slow = std::max(largest_slow, cell->delay[slow]);

  std::vector<const CellType*> current;
  std::function<void(size_t, int, double, double, int)> search = [&](size_t first, int left, double fast_sum,
                                                                     double slow_sum, int sites) {
    if (slow_sum > need.slow_limit || sites > room) return;
    if (left == 0) {
      if (fast_sum < need.fast || slow_sum < need.slow) return;
      const bool better = !best.found || sites < best.sites || (sites == best.sites && slow_sum < best.slow);
      if (better) {
        best.found = true;
        best.cells = current;
        best.fast = fast_sum;
        best.slow = slow_sum;
        best.sites = sites;
      }
      return;
    }
    if (fast_sum + left * largest_fast < need.fast || slow_sum + left * largest_slow < need.slow) return;
    for (size_t i = first; i < sorted.size(); ++i) {
      current.push_back(sorted[i]);
      search(i, left - 1, fast_sum + sorted[i]->delay[fast], slow_sum + sorted[i]->delay[slow],
             sites + sorted[i]->sites);
      current.pop_back();
    }
  };
  for (int count = 1; count <= most_cells_per_hop && !best.found; ++count) {
    if (count * largest_fast < need.fast || count * largest_slow < need.slow) continue;
    search(0, count, 0.0, 0.0, 0);
  }
  std::sort(best.cells.begin(), best.cells.end(),
            [](const CellType* a, const CellType* b) { return a->name < b->name; });
  return best;
}

// Whether cells of any count meet the need within its setup limit. Types are tried best fast-to-slow ratio first, and
// a branch is cut when even the best remaining ratio cannot make up the fast shortfall in the setup left.
bool any_count_meets(const std::vector<CellType>& types, const CellNeed& need) {
  std::vector<const CellType*> sorted;
  for (const CellType& cell : types) {
    if (cell.delay[fast] > 0 && cell.delay[slow] > 0) sorted.push_back(&cell);
  }
  if (sorted.empty()) return false;
  auto ratio = [](const CellType* cell) { return cell->delay[fast] / cell->delay[slow]; };
  std::sort(sorted.begin(), sorted.end(), [&](const CellType* a, const CellType* b) { return ratio(a) > ratio(b); });

  std::function<bool(size_t, double, double)> search = [&](size_t first, double fast_sum, double slow_sum) {
    if (slow_sum > need.slow_limit) return false;
    if (fast_sum >= need.fast && slow_sum >= need.slow) return true;
    if (first == sorted.size()) return false;
    if (fast_sum + (need.slow_limit - slow_sum) * ratio(sorted[first]) < need.fast) return false;
    const CellType* cell = sorted[first];
    const int most = static_cast<int>(std::floor((need.slow_limit - slow_sum) / cell->delay[slow]));
    for (int count = most; count >= 0; --count) {
      if (search(first + 1, fast_sum + count * cell->delay[fast], slow_sum + count * cell->delay[slow])) return true;
    }
    return false;
  };
  return search(0, 0.0, 0.0);
}

// Why no set of cells was found within the room: no_room when the room alone stood in the way, cell_limit when only
// more than the per-hop limit of cells would do, else hold_and_setup
std::string fixed_cause(const std::vector<CellType>& types, const CellNeed& need) {
  if (choose_cells(types, need, LLONG_MAX).found) return "no_room";
  return any_count_meets(types, need) ? "cell_limit" : "hold_and_setup";
}

// A shortfall that even the per-hop limit of the largest cells leaves short at either corner
bool beyond_cell_limit(const std::vector<CellType>& types, const CellNeed& need) {
  double largest_fast = 0.0, largest_slow = 0.0;
  for (const CellType& cell : types) {
    largest_fast = std::max(largest_fast, cell.delay[fast]);
    largest_slow = std::max(largest_slow, cell.delay[slow]);
  }
  return most_cells_per_hop * largest_fast < need.fast || most_cells_per_hop * largest_slow < need.slow;
}

// A hop's place in its chain, its ends, edges and length
PlanHop hop_header(const Problem& problem, const HopModel& model, const ChainInput& chain, const Port& scan_in,
                   const Port& scan_out, int position, int from, int to) {
  PlanHop hop;
  hop.chain = chain.name;
  hop.position = position;
  hop.from = from < 0 ? chain.scan_in : std::to_string(problem.elements[from].id);
  hop.to = to < 0 ? chain.scan_out : std::to_string(problem.elements[to].id);
  if (from < 0) {
    hop.edges = "in";
    hop.length = model.in_length(scan_in, to);
  } else if (to < 0) {
    hop.edges = "out";
    hop.length = model.out_length(from, scan_out);
  } else {
    hop.edges = hop_edges(problem.elements[from], problem.elements[to]);
    hop.length = model.length(from, to);
  }
  return hop;
}

struct HopResult {
  Slack slack;
  const CellType* latch = nullptr;
  std::vector<const CellType*> cells;
  std::string status = "ok";
  std::string cause = "-";
  std::string reason;
};

class Refiner {
 public:
  Refiner(const Problem& problem, const ObstacleMap& obstacles)
      : problem_(problem), obstacles_(obstacles), model_(problem, obstacles), room_(problem.room) {
    for (const Port& port : problem.ports) ports_[port.name] = &port;
  }

  std::vector<int> reorder(const ChainInput& chain, PlanBudget& budget) const;
  void plan_chain(const ChainInput& chain, const std::vector<int>& order, Plan& plan);

 private:
  double element_cost(int from, int to) const;
  HopResult plan_hop(int from, int to, const Port* scan_in, const Port* scan_out);
  void fix_hold(HopResult& result, int target, bool dont_touch);

  const Problem& problem_;
  const ObstacleMap& obstacles_;
  HopModel model_;
  std::vector<int> room_;
  std::map<std::string, const Port*> ports_;
  int latches_ = 0;
  int delays_ = 0;
};

// Hop length, plus the delay cells or latch the hop would need, plus a small charge for capturing on a later leaf
// than the launch. A hop that fails setup is priced out.
double Refiner::element_cost(int from, int to) const {
  const double length = model_.length(from, to);
  const Slack slack = model_.element_hop(from, to, length);
  const Design& design = problem_.design;
  const CellType* largest = model_.largest_delay_cell();
  const double cell_fast = largest ? largest->delay[fast] : 10.0;
  const double cell_slow = largest ? largest->delay[slow] : 10.0;

  if (slack.setup < 0) return length + forbidden_cost - slack.setup * 1000.0;
  double cost = length;
  if (slack.hold >= 0) {
    const double skew = problem_.timing[to][fast].entry_late - problem_.timing[from][fast].exit_early;
    return cost + 0.1 * design.delay_cell_cost * std::max(0.0, skew) / cell_fast;
  }
  if (model_.latch_rule(from, to, slack.hold)) {
    const CellType* latch = model_.lockup_cell(problem_.elements[from].exit_edge);
    if (latch) {
      const Slack latched = model_.latched_hop(from, to, length, *latch);
      if (latched.setup >= 0 && latched.hold >= 0) return cost + 4.0 * design.delay_cell_cost;
    }
  }
  const double cells = std::ceil(-slack.hold / cell_fast);
  if (slack.setup - cells * cell_slow < 0) return cost + forbidden_cost / 10 - slack.hold;
  return cost + design.delay_cell_cost * cells;
}

// Falling before rising, each domain in one run per edge class, and a half-cycle segment between its own domain's runs
bool obeys_order_rules(const LocalChain& local, const std::vector<int>& order) {
  std::vector<std::pair<EdgeClass, std::string>> runs;
  for (int element : order) {
    const std::pair<EdgeClass, std::string> key{local.edge_class[element], local.domain[element]};
    if (runs.empty() || runs.back() != key || key.first == EdgeClass::half_cycle) runs.push_back(key);
  }
  int bridge = -1;
  for (size_t i = 0; i < runs.size(); ++i) {
    if (i > 0 && runs[i].first < runs[i - 1].first) return false;
    for (size_t j = 0; j < i; ++j) {
      if (runs[j] == runs[i]) return false;
    }
    if (runs[i].first == EdgeClass::half_cycle) bridge = static_cast<int>(i);
  }
  if (bridge < 0) return true;
  const std::string& domain = runs[bridge].second;
  for (size_t i = 0; i < runs.size(); ++i) {
    if (static_cast<int>(i) == bridge || runs[i].second != domain) continue;
    if (runs[i].first == EdgeClass::falling && static_cast<int>(i) != bridge - 1) return false;
    if (runs[i].first == EdgeClass::rising && static_cast<int>(i) != bridge + 1) return false;
  }
  return true;
}

std::vector<int> Refiner::reorder(const ChainInput& chain, PlanBudget& budget) const {
  const LocalChain local = make_local_chain(problem_, chain.elements);
  const Port* scan_in = ports_.at(chain.scan_in);
  const Port* scan_out = ports_.at(chain.scan_out);
  const Design& design = problem_.design;
  const CellType* largest = model_.largest_delay_cell();
  const double cell_fast = largest ? largest->delay[fast] : 10.0;

  auto port_cost = [&](const Slack& slack, double length, double excess) {
    double cost = length;
    if (excess > 0) cost += window_cost + 100.0 * excess;
    if (slack.setup < 0) return cost + forbidden_cost - slack.setup * 1000.0;
    if (slack.hold < 0) cost += design.delay_cell_cost * std::ceil(-slack.hold / cell_fast);
    return cost;
  };
  HopCost cost = [&](int from, int to) -> double {
    if (from < 0 && to < 0) return 0.0;
    if (from < 0) {
      const int element = local.global[to];
      const double length = model_.in_length(*scan_in, element);
      return port_cost(model_.port_in(*scan_in, element, length), length, model_.window_excess(element, true));
    }
    if (to < 0) {
      const int element = local.global[from];
      const double length = model_.out_length(element, *scan_out);
      return port_cost(model_.port_out(element, *scan_out, length), length, model_.window_excess(element, false));
    }
    return element_cost(local.global[from], local.global[to]);
  };

  HopCost hop_length = [&](int from, int to) -> double {
    if (from < 0 && to < 0) return 0.0;
    if (from < 0) return model_.in_length(*scan_in, local.global[to]);
    if (to < 0) return model_.out_length(local.global[from], *scan_out);
    return model_.length(local.global[from], local.global[to]);
  };

  std::vector<int> present(local.global.size());
  for (size_t i = 0; i < present.size(); ++i) present[i] = static_cast<int>(i);
  const double present_length = path_cost(present, hop_length);
  // The cap yields only to the hard rules, whose penalties start at the port window's.
  LengthCap cap;
  cap.length = hop_length;
  cap.limit = (1.0 + design.max_wirelength_growth) * present_length;
  cap.exempt_gain = window_cost / 2;
  std::vector<Group> groups = make_groups(present, local.edge_class, local.domain);
  const std::vector<int> group_of = group_index(groups, present.size());
  const std::vector<std::vector<int>> neighbours = group_neighbours(groups, local.centre, 8);

  // From the present order, and from a fresh greedy order under the timing cost. The greedy order ignores the cap,
  // so it is improved only when it starts inside it.
  std::vector<std::vector<int>> candidates;
  std::vector<int> kept = arrange_groups(groups, cost, &cap);
  improve(kept, group_of, neighbours, cost, &cap);
  candidates.push_back(kept);
  for (Group& group : groups) {
    group.path = greedy_path(group.path, local.centre, cost, static_cast<std::uint64_t>(design.seed));
  }
  std::vector<int> fresh = arrange_groups(groups, cost);
  if (cap.allows(cap.limit, path_cost(fresh, hop_length), 0.0)) {
    improve(fresh, group_of, neighbours, cost, &cap);
    candidates.push_back(fresh);
  }
  if (obeys_order_rules(local, present)) candidates.push_back(present);

  CappedChoice<std::vector<int>> choice(&cap);
  for (const std::vector<int>& candidate : candidates) {
    choice.offer(path_cost(candidate, cost), path_cost(candidate, hop_length), [&]() { return candidate; });
  }
  std::vector<int> order;
  for (int element : *choice.chosen()) order.push_back(local.global[element]);

  budget.chain = chain.name;
  budget.present = present_length;
  budget.cap = cap.limit;
  budget.length = choice.chosen_length();
  budget.refused = cap.refused;
  return order;
}

void Refiner::fix_hold(HopResult& result, int target, bool dont_touch) {
  if (result.slack.hold >= 0) return;
  if (dont_touch) {
    result.cause = "dont_touch";
    return;
  }
  if (problem_.delay_cells.empty()) {
    result.cause = "no_cells";
    return;
  }
  CellNeed need;
  need.fast = -result.slack.hold;
  need.slow_limit = result.slack.setup;
  if (beyond_cell_limit(problem_.delay_cells, need)) {
    result.cause = "cell_limit";
    return;
  }
  CellChoice choice = choose_cells(problem_.delay_cells, need, room_[target]);
  if (!choice.found) {
    result.cause = fixed_cause(problem_.delay_cells, need);
    return;
  }
  room_[target] -= choice.sites;
  result.cells = choice.cells;
  result.slack.hold += choice.fast;
  result.slack.setup -= choice.slow;
}

HopResult Refiner::plan_hop(int from, int to, const Port* scan_in, const Port* scan_out) {
  HopResult result;
  if (from < 0) {
    result.slack = model_.port_in(*scan_in, to, model_.in_length(*scan_in, to));
  } else if (to < 0) {
    result.slack = model_.port_out(from, *scan_out, model_.out_length(from, *scan_out));
  } else {
    const double length = model_.length(from, to);
    result.slack = model_.element_hop(from, to, length);
    if (result.slack.hold < 0 && !problem_.elements[from].dont_touch_net &&
        model_.latch_rule(from, to, result.slack.hold)) {
      const CellType* latch = model_.lockup_cell(problem_.elements[from].exit_edge);
      if (latch && room_[from] >= latch->sites) {
        const Slack latched = model_.latched_hop(from, to, length, *latch);
        if (latched.setup >= 0) {
          room_[from] -= latch->sites;
          result.reason = problem_.elements[from].exit_domain + "->" + problem_.elements[to].entry_domain +
                          " hold " + format_number(result.slack.hold);
          result.latch = latch;
          result.slack = latched;
        }
      }
    }
  }

  if (result.slack.setup < 0) {
    result.cause = result.slack.hold < 0 ? "hold_and_setup" : "setup";
  } else {
    const int target = to >= 0 ? to : from;
    const bool dont_touch = from >= 0 && problem_.elements[from].dont_touch_net;
    fix_hold(result, target, dont_touch);
  }
  if (result.cause != "-") {
    result.status = "unfixed";
  } else if (result.latch) {
    result.status = "latch";
    result.cause = result.reason;
  } else if (!result.cells.empty()) {
    result.status = "delay";
  }
  return result;
}

void Refiner::plan_chain(const ChainInput& chain, const std::vector<int>& order, Plan& plan) {
  const Port* scan_in = ports_.at(chain.scan_in);
  const Port* scan_out = ports_.at(chain.scan_out);
  PlanChain planned;
  planned.name = chain.name;
  planned.scan_in = chain.scan_in;
  planned.scan_out = chain.scan_out;
  for (int element : order) {
    planned.elements.push_back(std::to_string(problem_.elements[element].id));
    planned.length += problem_.elements[element].length();
  }

  // latches first, so that they see the room before the delay cells take it
  const int hops = static_cast<int>(order.size()) + 1;
  std::vector<HopResult> results(hops);
  std::vector<int> sequence;
  for (int position = 1; position < hops - 1; ++position) sequence.push_back(position);
  sequence.push_back(0);
  sequence.push_back(hops - 1);
  for (int position : sequence) {
    const int from = position == 0 ? -1 : order[position - 1];
    const int to = position == hops - 1 ? -1 : order[position];
    results[position] = plan_hop(from, to, scan_in, scan_out);
  }

  for (int position = 0; position < hops; ++position) {
    const HopResult& result = results[position];
    const int from = position == 0 ? -1 : order[position - 1];
    const int to = position == hops - 1 ? -1 : order[position];
    PlanHop hop = hop_header(problem_, model_, chain, *scan_in, *scan_out, position, from, to);
    hop.hold = result.slack.hold;
    hop.setup = result.slack.setup;
    hop.status = result.status;
    hop.cause = result.cause;

    if (result.latch) {
      PlanLockup lockup;
      lockup.name = "ladysmith_lockup_" + std::to_string(latches_++);
      lockup.cell = result.latch->name;
      lockup.chain = chain.name;
      lockup.position = position;
      lockup.clock_from = problem_.elements[from].members.back();
      lockup.at = problem_.elements[from].exit;
      lockup.reason = result.reason;
      hop.lockup = lockup.name;
      plan.lockups.push_back(lockup);
    }
    const Point at = to >= 0 ? problem_.elements[to].entry : problem_.elements[from].exit;
    for (size_t index = 0; index < result.cells.size(); ++index) {
      PlanDelay delay;
      delay.name = "ladysmith_delay_" + std::to_string(delays_++);
      delay.cell = result.cells[index]->name;
      delay.chain = chain.name;
      delay.position = position;
      delay.index = static_cast<int>(index);
      delay.at = at;
      hop.delay_cells.push_back(delay.cell);
      plan.delays.push_back(delay);
    }
    if (result.status == "unfixed") {
      PlanUnfixed entry;
      entry.chain = chain.name;
      entry.position = position;
      entry.object = to >= 0 ? std::to_string(problem_.elements[to].id) : chain.scan_out;
      entry.cause = result.cause;
      plan.unfixed.push_back(entry);
    }
    plan.hops.push_back(hop);
  }

  // chain ends outside the port window
  const int head = order.front(), tail = order.back();
  if (model_.window_excess(head, true) > 0) {
    plan.unfixed.push_back({chain.name, std::nullopt, std::to_string(problem_.elements[head].id), "port_window", 0});
  }
  if (model_.window_excess(tail, false) > 0 && (tail != head || model_.window_excess(head, true) <= 0)) {
    plan.unfixed.push_back({chain.name, std::nullopt, std::to_string(problem_.elements[tail].id), "port_window", 0});
  }
  plan.chains.push_back(planned);
}

// One stage's cells in a later round, or the cause why it gets none
struct StageFix {
  CellChoice choice;
  std::string cause = "-";
};

StageFix fix_stage(const Problem& problem, const CellNeed& need, long long room, bool dont_touch) {
  StageFix fix;
  if (!need.short_of_hold()) {
    if (need.slow_limit < 0) fix.cause = "setup";
    return fix;
  }
  if (dont_touch) {
    fix.cause = "dont_touch";
  } else if (problem.delay_cells.empty()) {
    fix.cause = "no_cells";
  } else if (need.slow_limit < 0) {
    fix.cause = "hold_and_setup";
  } else if (beyond_cell_limit(problem.delay_cells, need)) {
    fix.cause = "cell_limit";
  } else {
    fix.choice = choose_cells(problem.delay_cells, need, room);
    if (!fix.choice.found) fix.cause = fixed_cause(problem.delay_cells, need);
  }
  return fix;
}

// What the hop's cells must add to reach a hold target at both corners, and the cross margin where a functional
// path changes clock
CellNeed hop_need(const Measured& timed, double target, double cross_margin, double setup_margin) {
  CellNeed need;
  need.fast = target - timed.hold;
  if (timed.slow_hold) need.slow = target - *timed.slow_hold;
  if (timed.cross_hold) need.fast = std::max(need.fast, cross_margin - *timed.cross_hold);
  if (timed.slow_cross_hold) need.slow = std::max(need.slow, cross_margin - *timed.slow_cross_hold);
  need.slow_limit = timed.setup - setup_margin;
  return need;
}

// Later rounds: the order and the latches stand, and every hop short of its margins at either corner gets delay cells
// on timed slack. The timed slacks are raw, so the margins are applied here, and the plan's slacks have the hold
// margin subtracted as in the first round.
Plan later_round(const Problem& problem, const ObstacleMap& obstacles) {
  HopModel model(problem, obstacles);
  std::map<std::pair<std::string, int>, const Measured*> measured;
  for (const Measured& entry : problem.measured) measured[{entry.chain, entry.position}] = &entry;
  std::map<std::string, const Port*> ports;
  for (const Port& port : problem.ports) ports[port.name] = &port;
  std::vector<int> room = problem.room;
  int delays = later_round_names * (problem.design.round - 1);
  const double hold_margin = problem.design.hold_margin;
  const double port_margin = problem.design.port_hold_margin;
  const double cross_margin = problem.design.cross_clock_hold_margin;
  const double setup_margin = problem.design.setup_margin;

  Plan plan;
  plan.sections = {"chains", "hops", "lockups", "delays", "unfixed"};
  for (const ChainInput& chain : problem.chains) {
    PlanChain planned{chain.name, chain.scan_in, chain.scan_out, 0, {}, 0};
    const std::vector<int>& order = chain.elements;
    for (int element : order) {
      planned.elements.push_back(std::to_string(problem.elements[element].id));
      planned.length += problem.elements[element].length();
    }
    const int hops = static_cast<int>(order.size()) + 1;
    for (int position = 0; position < hops; ++position) {
      const int from = position == 0 ? -1 : order[position - 1];
      const int to = position == hops - 1 ? -1 : order[position];
      auto found = measured.find({chain.name, position});
      if (found == measured.end()) {
        throw InputError("hop without a measured slack", chain.name + " position " + std::to_string(position));
      }
      const Measured& timed = *found->second;
      if (from >= 0 && to >= 0 && problem.elements[from].exit_edge == Edge::rise &&
          problem.elements[to].entry_edge == Edge::fall) {
        throw InputError("rising-to-falling hop in the present chain",
                         chain.name + " position " + std::to_string(position));
      }
      PlanHop hop = hop_header(problem, model, chain, *ports.at(chain.scan_in), *ports.at(chain.scan_out), position,
                               from, to);
      hop.hold = timed.hold - hold_margin;
      hop.setup = timed.setup - setup_margin;
      const bool dont_touch = from >= 0 && problem.elements[from].dont_touch_net;
      auto add_cells = [&](const CellChoice& choice, const std::string& stage, const Point& at) {
        for (size_t index = 0; index < choice.cells.size(); ++index) {
          PlanDelay delay;
          delay.name = "ladysmith_delay_" + std::to_string(delays++);
          delay.cell = choice.cells[index]->name;
          delay.chain = chain.name;
          delay.position = position;
          delay.index = static_cast<int>(index);
          delay.at = at;
          delay.stage = stage;
          plan.delays.push_back(delay);
        }
      };

      // latch stage, from the launching flop into the latch beside it
      double latch_hold = 0.0, latch_setup = 0.0;
      if (timed.has_latch_stage()) {
        CellNeed need;
        need.fast = hold_margin - *timed.latch_hold;
        if (timed.latch_slow_hold) need.slow = hold_margin - *timed.latch_slow_hold;
        need.slow_limit = *timed.latch_setup - setup_margin;
        StageFix fix = fix_stage(problem, need, room[from], dont_touch);
        latch_hold = *timed.latch_hold;
        latch_setup = *timed.latch_setup;
        if (fix.choice.found) {
          room[from] -= fix.choice.sites;
          latch_hold += fix.choice.fast;
          latch_setup -= fix.choice.slow;
          add_cells(fix.choice, "latch", problem.elements[from].exit);
        }
        if (fix.cause != "-") {
          plan.unfixed.push_back({chain.name, position, std::to_string(problem.elements[from].id), fix.cause, 0});
        }
      }

      // A scan_in hop aims at the port margin, and a hop with a functional path between clocks at the cross-clock
      // margin as well. Where setup, room or the cell limit rule that out, both targets come down 1 ps at a time, to
      // the first pair the hop can reach, and it is unfixed only when even the hold margin fails. The cause of the
      // first attempt goes on the hop as the reason it stopped short.
      const int target = to >= 0 ? to : from;
      const double hold_target = position == 0 ? port_margin : hold_margin;
      const bool cross = timed.cross_hold || timed.slow_cross_hold;
      StageFix fix = fix_stage(problem, hop_need(timed, hold_target, cross_margin, setup_margin), room[target],
                               dont_touch);
      std::string port_reason = "-";
      const bool raised = hold_target > hold_margin || (cross && cross_margin > hold_margin);
      if (raised && fix.cause != "-" && fix.cause != "setup") {
        port_reason = fix.cause == "hold_and_setup" ? "setup" : fix.cause;
        for (double step = 1.0;; step += 1.0) {
          const double hold_lower = std::max(hold_target - step, hold_margin);
          const double cross_lower = std::max(cross_margin - step, hold_margin);
          const CellNeed need = hop_need(timed, hold_lower, cross_lower, setup_margin);
          fix = fix_stage(problem, need, room[target], dont_touch);
          if (fix.choice.found || !need.short_of_hold()) break;
          if (hold_lower <= hold_margin && (!cross || cross_lower <= hold_margin)) break;
        }
      }
      if (fix.choice.found) {
        room[target] -= fix.choice.sites;
        hop.hold = timed.hold + fix.choice.fast - hold_margin;
        hop.setup = timed.setup - fix.choice.slow - setup_margin;
        hop.status = "delay";
        for (const CellType* cell : fix.choice.cells) hop.delay_cells.push_back(cell->name);
        add_cells(fix.choice, "hop", to >= 0 ? problem.elements[to].entry : problem.elements[from].exit);
      }
      // A latched hop is the worse of its two stages, as in the first round.
      if (timed.has_latch_stage()) {
        hop.hold = std::min(*hop.hold, latch_hold - hold_margin);
        hop.setup = std::min(*hop.setup, latch_setup - setup_margin);
      }
      if (fix.cause != "-") {
        hop.status = "unfixed";
        hop.cause = fix.cause;
        plan.unfixed.push_back({chain.name, position,
                                to >= 0 ? std::to_string(problem.elements[to].id) : chain.scan_out, fix.cause, 0});
      } else if (port_reason != "-" && !timed.has_latch_stage()) {
        hop.cause = port_reason;
      }
      plan.hops.push_back(hop);
    }
    plan.chains.push_back(planned);
  }
  return plan;
}

}  // namespace

Plan run_refine(const Problem& problem, StepTimes& times) {
  const ObstacleMap obstacles(problem.obstacles);
  if (problem.has("measured")) {
    auto start = Clock::now();
    Plan plan = later_round(problem, obstacles);
    times.steps.push_back({"round " + std::to_string(problem.design.round), seconds_since(start)});
    return plan;
  }

  Refiner refiner(problem, obstacles);
  auto start = Clock::now();
  Plan plan;
  plan.sections = {"chains", "hops", "lockups", "delays", "unfixed", "budget"};
  std::vector<std::vector<int>> orders;
  for (const ChainInput& chain : problem.chains) {
    plan.budgets.emplace_back();
    orders.push_back(refiner.reorder(chain, plan.budgets.back()));
  }
  times.steps.push_back({"reorder", seconds_since(start)});

  start = Clock::now();
  for (size_t c = 0; c < problem.chains.size(); ++c) refiner.plan_chain(problem.chains[c], orders[c], plan);
  times.steps.push_back({"latches and delay cells", seconds_since(start)});
  return plan;
}

}  // namespace ladysmith
