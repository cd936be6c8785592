#include <ostream>

#include "error.hpp"
#include "formats.hpp"

namespace ladysmith {

const char* const plan_format = "ladysmith_scan_plan";
const char* const trace_format = "ladysmith_scan_trace";

const SectionFormat plan_chains_section{"chains", {"chain", "scan_in", "scan_out", "length", "elements"}};
const SectionFormat plan_hops_section{
    "hops",
    {"chain", "position", "from", "to", "edges", "length", "lockup", "delay_cells", "hold", "setup", "status", "cause"}};
const SectionFormat plan_lockups_section{
    "lockups", {"name", "cell", "chain", "position", "clock_from", "x", "y", "reason"}};
// A plan written before the stage column has only hop-stage cells
const SectionFormat plan_delays_section{"delays",
                                        {"name", "cell", "chain", "position", "index", "x", "y", "stage"},
                                        {{"name", "cell", "chain", "position", "index", "x", "y"}},
                                        {{"stage", "hop"}}};
const SectionFormat plan_unfixed_section{"unfixed", {"chain", "position", "object", "cause"}};
const SectionFormat plan_budget_section{"budget", {"chain", "present", "cap", "length", "refused"}};

namespace {

const SectionFormat trace_section{"trace", {"scan_in", "position", "instance", "cell", "role", "edge", "domain"}};
const SectionFormat scannable_section{"scannable", {"instance", "edge", "domain"}};

int position_of(const RowReader& reader, size_t column) {
  long long position = reader.integer(column);
  if (position < 0 || position > 100000000) reader.fail("position out of range");
  return static_cast<int>(position);
}

std::optional<double> optional_number(const RowReader& reader, size_t column) {
  if (reader.text(column) == "-") return std::nullopt;
  return reader.number(column);
}

std::string optional_text(const std::optional<double>& value) {
  return value ? format_number(*value) : std::string("-");
}

}  // namespace

Plan read_plan(const std::string& path) {
  TableFile file = read_table_file(
      path, plan_format,
      {plan_chains_section, plan_hops_section, plan_lockups_section, plan_delays_section, plan_unfixed_section,
       plan_budget_section});
  Plan plan;
  plan.path = path;
  for (const Section& section : file.sections) plan.sections.insert(section.name);

  if (const Section* chains = file.find("chains")) {
    for (const Row& row : chains->rows) {
      RowReader reader(path, row);
      PlanChain chain;
      chain.name = reader.name(0);
      chain.scan_in = reader.name(1);
      chain.scan_out = reader.name(2);
      long long length = reader.integer(3);
      if (length < 1) reader.fail("chain length below one");
      chain.length = static_cast<int>(length);
      chain.elements = reader.list(4);
      chain.line = row.line;
      for (const PlanChain& other : plan.chains) {
        if (other.name == chain.name) reader.fail("repeated chain " + chain.name);
      }
      plan.chains.push_back(std::move(chain));
    }
  }

  if (const Section* hops = file.find("hops")) {
    for (const Row& row : hops->rows) {
      RowReader reader(path, row);
      PlanHop hop;
      hop.chain = reader.name(0);
      hop.position = position_of(reader, 1);
      hop.from = reader.name(2);
      hop.to = reader.name(3);
      hop.edges = reader.text(4);
      if (hop.edges != "rr" && hop.edges != "ff" && hop.edges != "fr" && hop.edges != "in" && hop.edges != "out") {
        reader.fail("edges must be rr, ff, fr, in or out");
      }
      hop.length = reader.number(5);
      hop.lockup = reader.name(6);
      if (reader.text(7) != "-") hop.delay_cells = reader.list(7);
      hop.hold = optional_number(reader, 8);
      hop.setup = optional_number(reader, 9);
      hop.status = reader.text(10);
      if (hop.status != "ok" && hop.status != "latch" && hop.status != "delay" && hop.status != "unfixed") {
        reader.fail("status must be ok, latch, delay or unfixed");
      }
      hop.cause = reader.text(11);
      hop.line = row.line;
      plan.hops.push_back(std::move(hop));
    }
  }

  if (const Section* lockups = file.find("lockups")) {
    for (const Row& row : lockups->rows) {
      RowReader reader(path, row);
      PlanLockup lockup;
      lockup.name = reader.name(0);
      lockup.cell = reader.name(1);
      lockup.chain = reader.name(2);
      lockup.position = position_of(reader, 3);
      lockup.clock_from = reader.name(4);
      lockup.at = {reader.number(5), reader.number(6)};
      lockup.reason = reader.text(7);
      lockup.line = row.line;
      plan.lockups.push_back(std::move(lockup));
    }
  }

  if (const Section* delays = file.find("delays")) {
    for (const Row& row : delays->rows) {
      RowReader reader(path, row);
      PlanDelay delay;
      delay.name = reader.name(0);
      delay.cell = reader.name(1);
      delay.chain = reader.name(2);
      delay.position = position_of(reader, 3);
      delay.index = position_of(reader, 4);
      delay.at = {reader.number(5), reader.number(6)};
      delay.stage = reader.text(7);
      if (delay.stage != "hop" && delay.stage != "latch") reader.fail("stage must be hop or latch");
      delay.line = row.line;
      plan.delays.push_back(std::move(delay));
    }
  }

  if (const Section* unfixed = file.find("unfixed")) {
    for (const Row& row : unfixed->rows) {
      RowReader reader(path, row);
      PlanUnfixed entry;
      entry.chain = reader.name(0);
      if (reader.text(1) != "-") entry.position = position_of(reader, 1);
      entry.object = reader.name(2);
      entry.cause = reader.text(3);
      if (entry.cause != "no_room" && entry.cause != "dont_touch" && entry.cause != "setup" &&
          entry.cause != "hold_and_setup" && entry.cause != "port_window" && entry.cause != "no_cells" &&
          entry.cause != "timed_hold" && entry.cause != "cell_limit") {
        reader.fail("unknown cause '" + entry.cause + "'");
      }
      entry.line = row.line;
      plan.unfixed.push_back(std::move(entry));
    }
  }

  if (const Section* budgets = file.find("budget")) {
    for (const Row& row : budgets->rows) {
      RowReader reader(path, row);
      PlanBudget budget;
      budget.chain = reader.name(0);
      budget.present = reader.number(1);
      budget.cap = reader.number(2);
      budget.length = reader.number(3);
      budget.refused = reader.integer(4);
      if (budget.present < 0 || budget.cap < 0 || budget.length < 0 || budget.refused < 0) {
        reader.fail("negative length or count");
      }
      budget.line = row.line;
      plan.budgets.push_back(std::move(budget));
    }
  }
  return plan;
}

std::vector<int> plan_order(const Problem& problem, const Plan& plan, const PlanChain& chain) {
  std::vector<int> order;
  for (const std::string& id : chain.elements) {
    long long value = 0;
    auto found = problem.element_index.end();
    if (parse_integer(id, value)) found = problem.element_index.find(value);
    if (found == problem.element_index.end()) {
      throw InputError("plan names an unknown element " + id, file_line(plan.path, chain.line));
    }
    order.push_back(found->second);
  }
  return order;
}

void write_plan(std::ostream& out, const Plan& plan) {
  TableWriter writer(out, plan_format);

  writer.section(plan_chains_section);
  for (const PlanChain& chain : plan.chains) {
    writer.row({chain.name, chain.scan_in, chain.scan_out, std::to_string(chain.length), join(chain.elements, ",")});
  }
  if (!plan.sections.count("hops")) return;

  writer.section(plan_hops_section);
  for (const PlanHop& hop : plan.hops) {
    writer.row({hop.chain, std::to_string(hop.position), hop.from, hop.to, hop.edges, format_number(hop.length),
                hop.lockup, hop.delay_cells.empty() ? "-" : join(hop.delay_cells, ","), optional_text(hop.hold),
                optional_text(hop.setup), hop.status, hop.cause});
  }

  writer.section(plan_lockups_section);
  for (const PlanLockup& lockup : plan.lockups) {
    writer.row({lockup.name, lockup.cell, lockup.chain, std::to_string(lockup.position), lockup.clock_from,
                format_number(lockup.at.x), format_number(lockup.at.y), lockup.reason});
  }

  writer.section(plan_delays_section);
  for (const PlanDelay& delay : plan.delays) {
    writer.row({delay.name, delay.cell, delay.chain, std::to_string(delay.position), std::to_string(delay.index),
                format_number(delay.at.x), format_number(delay.at.y), delay.stage});
  }

  writer.section(plan_unfixed_section);
  for (const PlanUnfixed& entry : plan.unfixed) {
    writer.row({entry.chain, entry.position ? std::to_string(*entry.position) : "-", entry.object, entry.cause});
  }

  if (!plan.sections.count("budget")) return;
  writer.section(plan_budget_section);
  for (const PlanBudget& budget : plan.budgets) {
    writer.row({budget.chain, format_number(budget.present), format_number(budget.cap), format_number(budget.length),
                std::to_string(budget.refused)});
  }
}

Trace read_trace(const std::string& path) {
  TableFile file = read_table_file(path, trace_format, {trace_section, scannable_section});
  Trace trace;
  trace.path = path;
  for (const Section& section : file.sections) trace.sections.insert(section.name);
  if (!file.find("trace")) throw InputError("missing section [trace]", path);
  if (!file.find("scannable")) throw InputError("missing section [scannable]", path);

  for (const Row& row : file.find("trace")->rows) {
    RowReader reader(path, row);
    TraceEntry entry;
    entry.scan_in = reader.name(0);
    entry.position = position_of(reader, 1);
    entry.instance = reader.name(2);
    entry.cell = reader.name(3);
    entry.role = reader.text(4);
    entry.edge = reader.text(5);
    entry.domain = reader.name(6);
    entry.line = row.line;
    Edge edge;
    if (entry.role == "flop" || entry.role == "lockup") {
      if (entry.instance == "-") reader.fail("a flop or latch row needs an instance");
      if (!parse_edge(entry.edge, edge)) reader.fail("edge must be 'rise' or 'fall'");
    } else if (entry.role == "end") {
      if (entry.instance != "-") reader.fail("an end row has '-' as instance");
    } else {
      reader.fail("role must be flop, lockup or end");
    }
    trace.entries.push_back(std::move(entry));
  }

  for (const Row& row : file.find("scannable")->rows) {
    RowReader reader(path, row);
    ScannableEntry entry;
    entry.instance = reader.name(0);
    entry.edge = reader.text(1);
    entry.domain = reader.name(2);
    entry.line = row.line;
    Edge edge;
    if (!parse_edge(entry.edge, edge)) reader.fail("edge must be 'rise' or 'fall'");
    trace.scannable.push_back(std::move(entry));
  }
  return trace;
}

}  // namespace ladysmith
