#include "report.hpp"

#include <algorithm>
#include <cmath>
#include <limits>
#include <map>
#include <optional>
#include <ostream>
#include <set>
#include <string>

#include "error.hpp"
#include "formats.hpp"
#include "geometry.hpp"
#include "table_file.hpp"

namespace ladysmith {

namespace {

class TextTable {
 public:
  explicit TextTable(std::vector<std::string> header) { rows_.push_back(std::move(header)); }
  void add(std::vector<std::string> row) { rows_.push_back(std::move(row)); }
  void write(std::ostream& out, const std::string& title) const {
    std::vector<size_t> width(rows_.front().size(), 0);
    for (const auto& row : rows_) {
      for (size_t i = 0; i < row.size(); ++i) width[i] = std::max(width[i], row[i].size());
    }
    out << title << "\n";
    for (const auto& row : rows_) {
      std::string line;
      for (size_t i = 0; i < row.size(); ++i) {
        line += row[i];
        if (i + 1 < row.size()) line += std::string(width[i] - row[i].size() + 2, ' ');
      }
      out << line << "\n";
    }
    out << "\n";
  }

 private:
  std::vector<std::vector<std::string>> rows_;
};

std::string optional_text(const std::optional<double>& value) {
  return value ? format_number(*value) : std::string("-");
}

}  // namespace

void write_report(std::ostream& out, const Problem& problem, const Plan& plan, const RunResults* results) {
  const ObstacleMap obstacles(problem.obstacles);
  std::map<std::string, const Port*> ports;
  for (const Port& port : problem.ports) ports[port.name] = &port;

  std::map<std::pair<std::string, int>, const Measured*> timed;
  if (results) {
    for (const Measured& entry : results->measured) timed[{entry.chain, entry.position}] = &entry;
  }

  // chains
  TextTable chains({"chain", "scan_in", "scan_out", "length", "runs", "wirelength", "bounding_box", "crossings"});
  int flops = 0, elements = 0;
  for (const PlanChain& chain : plan.chains) {
    const std::vector<int> order = plan_order(problem, plan, chain);
    auto in = ports.find(chain.scan_in);
    auto out_port = ports.find(chain.scan_out);
    if (in == ports.end() || out_port == ports.end()) {
      throw InputError("plan chain " + chain.name + " uses a port the problem does not list",
                       file_line(plan.path, chain.line));
    }

    std::vector<std::string> runs;
    std::string run_key;
    int run_length = 0;
    auto close_run = [&]() {
      if (run_length) runs.push_back(run_key + ":" + std::to_string(run_length));
    };
    std::vector<Point> points{in->second->position};
    double low_x = std::numeric_limits<double>::max(), low_y = low_x, high_x = -low_x, high_y = -low_x;
    for (int index : order) {
      const Element& element = problem.elements[index];
      flops += element.length();
      ++elements;
      for (size_t m = 0; m < element.members.size(); ++m) {
        const bool first = m == 0;
        const Edge edge = first ? element.entry_edge : element.exit_edge;
        const std::string& domain = first ? element.entry_domain : element.exit_domain;
        const std::string key = std::string(edge_name(edge)) + "/" + domain;
        if (key != run_key) {
          close_run();
          run_key = key;
          run_length = 0;
        }
        ++run_length;
      }
      points.push_back(element.entry);
      points.push_back(element.exit);
      for (const Point& point : {element.entry, element.exit}) {
        low_x = std::min(low_x, point.x);
        low_y = std::min(low_y, point.y);
        high_x = std::max(high_x, point.x);
        high_y = std::max(high_y, point.y);
      }
    }
    close_run();
    points.push_back(out_port->second->position);

    double wirelength = 0.0;
    int crossings = 0;
    for (size_t i = 0; i + 1 < points.size(); i += 2) {
      wirelength += obstacles.distance(points[i], points[i + 1]);
      if (obstacles.detour(points[i], points[i + 1]) > 0) ++crossings;
    }
    chains.add({chain.name, chain.scan_in, chain.scan_out, std::to_string(chain.length), join(runs, " "),
                format_number(wirelength),
                format_number(low_x) + "," + format_number(low_y) + " " + format_number(high_x) + "," +
                    format_number(high_y),
                std::to_string(crossings)});
  }

  std::optional<double> worst_hold, worst_setup, worst_timed_hold, worst_timed_slow_hold, worst_timed_setup,
      worst_error_hold, worst_error_setup;
  auto lower = [](std::optional<double>& worst, double value) {
    if (!worst || value < *worst) worst = value;
  };
  auto lower_given = [&](std::optional<double>& worst, const std::optional<double>& value) {
    if (value) lower(worst, *value);
  };
  auto larger = [](std::optional<double>& worst, double value) {
    if (!worst || value > *worst) worst = value;
  };

  // latches, with the last timing of the stage into each
  TextTable latches({"latch", "chain", "position", "cell", "clock_from", "timed_latch_hold", "timed_latch_slow_hold",
                     "timed_latch_setup", "reason"});
  std::set<std::string> latch_names;
  for (const PlanLockup& lockup : plan.lockups) {
    latch_names.insert(lockup.name);
    std::optional<double> hold, slow_hold, setup;
    auto found = timed.find({lockup.chain, lockup.position});
    if (found != timed.end()) {
      hold = found->second->latch_hold;
      slow_hold = found->second->latch_slow_hold;
      setup = found->second->latch_setup;
      lower_given(worst_timed_hold, hold);
      lower_given(worst_timed_slow_hold, slow_hold);
      lower_given(worst_timed_setup, setup);
    }
    latches.add({lockup.name, lockup.chain, std::to_string(lockup.position), lockup.cell, lockup.clock_from,
                 optional_text(hold), optional_text(slow_hold), optional_text(setup), lockup.reason});
  }

  // cells between a launching flop and its latch, in wiring order
  std::map<std::pair<std::string, int>, std::vector<const PlanDelay*>> latch_stage_cells;
  for (const PlanDelay& delay : plan.delays) {
    if (delay.stage == "latch") latch_stage_cells[{delay.chain, delay.position}].push_back(&delay);
  }

  // delay cells, unfixed, hops
  TextTable delays({"chain", "position", "stage", "cells"});
  TextTable hops({"chain", "position", "from", "to", "edges", "length", "hold", "setup", "timed_hold",
                  "timed_slow_hold", "timed_setup", "error_hold", "error_setup"});
  int delay_cells = 0;
  for (const PlanHop& hop : plan.hops) {
    auto stage = latch_stage_cells.find({hop.chain, hop.position});
    if (stage != latch_stage_cells.end()) {
      std::vector<const PlanDelay*> rows = stage->second;
      std::stable_sort(rows.begin(), rows.end(),
                       [](const PlanDelay* a, const PlanDelay* b) { return a->index < b->index; });
      std::vector<std::string> masters;
      for (const PlanDelay* row : rows) masters.push_back(row->cell);
      delays.add({hop.chain, std::to_string(hop.position), "latch", join(masters, ",")});
      delay_cells += static_cast<int>(masters.size());
    }
    if (!hop.delay_cells.empty()) {
      delays.add({hop.chain, std::to_string(hop.position), "hop", join(hop.delay_cells, ",")});
      delay_cells += static_cast<int>(hop.delay_cells.size());
    }
    if (hop.hold) lower(worst_hold, *hop.hold);
    if (hop.setup) lower(worst_setup, *hop.setup);
    std::optional<double> timed_hold, timed_slow_hold, timed_setup, error_hold, error_setup;
    auto found = timed.find({hop.chain, hop.position});
    if (found != timed.end()) {
      timed_hold = found->second->hold;
      timed_slow_hold = found->second->slow_hold;
      timed_setup = found->second->setup;
      lower(worst_timed_hold, *timed_hold);
      lower_given(worst_timed_slow_hold, timed_slow_hold);
      lower(worst_timed_setup, *timed_setup);
      // Predicted slack has the margins subtracted and timed slack is raw. A latched hop is predicted as the worse
      // of its two stages, so it is compared with the worse of their timings.
      double hold_stage = *timed_hold, setup_stage = *timed_setup;
      if (found->second->latch_hold) hold_stage = std::min(hold_stage, *found->second->latch_hold);
      if (found->second->latch_setup) setup_stage = std::min(setup_stage, *found->second->latch_setup);
      if (hop.hold) {
        error_hold = *hop.hold + problem.design.hold_margin - hold_stage;
        larger(worst_error_hold, std::fabs(*error_hold));
      }
      if (hop.setup) {
        error_setup = *hop.setup + problem.design.setup_margin - setup_stage;
        larger(worst_error_setup, std::fabs(*error_setup));
      }
    }
    hops.add({hop.chain, std::to_string(hop.position), hop.from, hop.to, hop.edges, format_number(hop.length),
              optional_text(hop.hold), optional_text(hop.setup), optional_text(timed_hold),
              optional_text(timed_slow_hold), optional_text(timed_setup), optional_text(error_hold),
              optional_text(error_setup)});
  }

  // cross-clock hops
  const bool measured = results && !results->measured.empty();
  TextTable cross({"chain", "position", "timed_cross_hold", "timed_slow_cross_hold"});
  if (measured) {
    for (const Measured& entry : results->measured) {
      if (entry.cross_hold || entry.slow_cross_hold) {
        cross.add({entry.chain, std::to_string(entry.position), optional_text(entry.cross_hold),
                   optional_text(entry.slow_cross_hold)});
      }
    }
  }

  // scan_in hops left below the port margin, and why. The reason is the hop's unfixed cause, else the cause its last
  // round gave for stopping short, else timed_hold for one padded to the margin and still timed short of it.
  TextTable port_hops({"chain", "position", "timed_hold", "timed_slow_hold", "reason"});
  if (measured) {
    std::map<std::pair<std::string, int>, std::string> hop_causes;
    for (const PlanUnfixed& entry : plan.unfixed) {
      if (entry.position && *entry.position == 0 && !hop_causes.count({entry.chain, 0})) {
        hop_causes[{entry.chain, 0}] = entry.cause;
      }
    }
    for (const PlanHop& hop : plan.hops) {
      if (hop.edges != "in") continue;
      auto found = timed.find({hop.chain, hop.position});
      if (found == timed.end()) continue;
      const Measured& entry = *found->second;
      const double margin = problem.design.port_hold_margin;
      if (entry.hold >= margin && (!entry.slow_hold || *entry.slow_hold >= margin)) continue;
      auto cause = hop_causes.find({hop.chain, hop.position});
      std::string reason = cause != hop_causes.end() ? cause->second : hop.cause;
      if (reason == "-") reason = "timed_hold";
      port_hops.add({hop.chain, std::to_string(hop.position), format_number(entry.hold),
                     optional_text(entry.slow_hold), reason});
    }
  }

  // A row that names a latch is its stage from the launching flop, and one that names neither an element, a port
  // nor a latch is a new cell placed beyond the legalizer's radius.
  TextTable unfixed({"chain", "position", "object", "cause"});
  int unfixed_hops = 0, unfixed_flops = 0, unfixed_latch_stages = 0, displaced_cells = 0;
  for (const PlanUnfixed& entry : plan.unfixed) {
    unfixed.add({entry.chain, entry.position ? std::to_string(*entry.position) : "-", entry.object, entry.cause});
    long long id = 0;
    const bool element = parse_integer(entry.object, id) && problem.element_index.count(id);
    if (!entry.position) {
      ++unfixed_flops;
    } else if (element || ports.count(entry.object)) {
      ++unfixed_hops;
    } else if (latch_names.count(entry.object)) {
      ++unfixed_latch_stages;
    } else {
      ++displaced_cells;
    }
  }

  // wirelength budget
  const bool budgeted = plan.sections.count("budget") != 0;
  TextTable budget({"chain", "present", "cap", "length", "refused", "state"});
  std::map<std::string, int> states;
  for (const PlanBudget& entry : plan.budgets) {
    ++states[entry.state()];
    budget.add({entry.chain, format_number(entry.present), format_number(entry.cap), format_number(entry.length),
                std::to_string(entry.refused), entry.state()});
  }

  TextTable summary({"figure", "value"});
  summary.add({"block", problem.design.block});
  summary.add({"chains", std::to_string(plan.chains.size())});
  summary.add({"flops", std::to_string(flops)});
  summary.add({"elements", std::to_string(elements)});
  summary.add({"hops", std::to_string(plan.hops.size())});
  summary.add({"latches", std::to_string(plan.lockups.size())});
  summary.add({"delay_cells", std::to_string(delay_cells)});
  summary.add({"unfixed_hops", std::to_string(unfixed_hops)});
  summary.add({"unfixed_chain_ends", std::to_string(unfixed_flops)});
  summary.add({"unfixed_latch_stages", std::to_string(unfixed_latch_stages)});
  summary.add({"displaced_cells", std::to_string(displaced_cells)});
  if (budgeted) {
    summary.add({"chains_held_by_budget", std::to_string(states["held"])});
    summary.add({"chains_above_budget", std::to_string(states["above"])});
  }
  summary.add({"worst_predicted_hold", optional_text(worst_hold)});
  summary.add({"worst_predicted_setup", optional_text(worst_setup)});
  summary.add({"worst_timed_hold", optional_text(worst_timed_hold)});
  summary.add({"worst_timed_slow_hold", optional_text(worst_timed_slow_hold)});
  summary.add({"worst_timed_setup", optional_text(worst_timed_setup)});
  summary.add({"worst_model_error_hold", optional_text(worst_error_hold)});
  summary.add({"worst_model_error_setup", optional_text(worst_error_setup)});
  if (results && results->rounds > 0) summary.add({"rounds", std::to_string(results->rounds)});
  if (results) {
    for (const StepTime& step : results->steps) summary.add({step.step + "_seconds", format_number(step.seconds)});
  }

  out << "Scan chain report of " << problem.design.block << "\n\n";
  chains.write(out, "chains");
  latches.write(out, "latches");
  delays.write(out, "delay cells");
  unfixed.write(out, "unfixed");
  if (budgeted) budget.write(out, "wirelength budget");
  hops.write(out, "hops");
  if (measured) port_hops.write(out, "port hops");
  if (measured) cross.write(out, "cross-clock hops");
  summary.write(out, "summary");
}

}  // namespace ladysmith
