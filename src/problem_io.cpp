#include <algorithm>
#include <ostream>

#include "error.hpp"
#include "formats.hpp"

namespace ladysmith {

const char* const problem_format = "ladysmith_scan_problem";

const char* edge_name(Edge edge) { return edge == Edge::rise ? "rise" : "fall"; }

bool parse_edge(const std::string& text, Edge& edge) {
  if (text == "rise") {
    edge = Edge::rise;
    return true;
  }
  if (text == "fall") {
    edge = Edge::fall;
    return true;
  }
  return false;
}

namespace {

const SectionFormat design_section{"design", {"key", "value"}};
const SectionFormat ports_section{"ports", {"name", "direction", "pair", "x", "y", "delay_min", "delay_max"}};
const SectionFormat obstacles_section{"obstacles", {"name", "llx", "lly", "urx", "ury"}};
const SectionFormat elements_section{
    "elements",
    {"id", "members", "rigid", "entry_term", "exit_term", "entry_x", "entry_y", "exit_x", "exit_y", "entry_domain",
     "entry_edge", "exit_domain", "exit_edge", "dont_touch_net"}};
const SectionFormat chains_section{"chains", {"chain", "scan_in", "scan_out", "elements"}};
const SectionFormat timing_section{
    "timing",
    {"element", "corner", "entry_early", "entry_late", "exit_early", "exit_late", "clock_to_q", "setup", "hold",
     "entry_leaf", "exit_leaf"}};
const SectionFormat opposite_edge_section{"opposite_edge", {"element", "corner", "early", "late"}};
const SectionFormat clock_tree_section{
    "clock_tree", {"node", "parent", "fast_early", "fast_late", "slow_early", "slow_late"}};
const SectionFormat room_section{"room", {"element", "free_sites"}};
const SectionFormat delay_cells_section{"delay_cells", {"cell", "edge", "fast", "slow", "sites"}};
const SectionFormat lockup_cells_section{"lockup_cells", {"cell", "edge", "fast", "slow", "sites"}};
const SectionFormat measured_section{
    "measured",
    {"chain", "position", "hold", "slow_hold", "setup", "cross_hold", "slow_cross_hold", "latch_hold",
     "latch_slow_hold", "latch_setup"},
    {{"chain", "position", "hold", "setup", "cross_hold"}},
    {{"slow_hold", "-"},
     {"cross_hold", "-"},
     {"slow_cross_hold", "-"},
     {"latch_hold", "-"},
     {"latch_slow_hold", "-"},
     {"latch_setup", "-"}}};
const SectionFormat steps_section{"steps", {"step", "seconds"}};

const std::vector<SectionFormat> problem_sections{
    design_section, ports_section, obstacles_section, elements_section, chains_section, timing_section,
    opposite_edge_section, clock_tree_section, room_section, delay_cells_section, lockup_cells_section,
    measured_section, steps_section};

std::vector<Measured> read_measured_rows(const std::string& path, const Section& section) {
  std::vector<Measured> measured;
  for (const Row& row : section.rows) {
    RowReader reader(path, row);
    Measured entry;
    entry.chain = reader.name(0);
    long long position = reader.integer(1);
    if (position < 0 || position > 100000000) reader.fail("hop position out of range");
    entry.position = static_cast<int>(position);
    auto optional = [&](size_t column) -> std::optional<double> {
      if (reader.text(column) == "-") return std::nullopt;
      return reader.number(column);
    };
    entry.hold = reader.number(2);
    entry.slow_hold = optional(3);
    entry.setup = reader.number(4);
    entry.cross_hold = optional(5);
    entry.slow_cross_hold = optional(6);
    entry.latch_hold = optional(7);
    entry.latch_slow_hold = optional(8);
    entry.latch_setup = optional(9);
    if (!entry.latch_hold && (entry.latch_slow_hold || entry.latch_setup)) {
      reader.fail("latch_slow_hold or latch_setup without latch_hold");
    }
    if (entry.latch_hold && !entry.latch_setup) reader.fail("latch_hold without latch_setup");
    entry.line = row.line;
    measured.push_back(entry);
  }
  return measured;
}

void read_design(const std::string& path, const Section& section, Design& design) {
  for (const Row& row : section.rows) {
    RowReader reader(path, row);
    const std::string& key = reader.text(0);
    if (!design.keys.insert(key).second) reader.fail("repeated key '" + key + "'");
    auto positive = [&](double value) {
      if (value <= 0.0) reader.fail("'" + key + "' must be positive");
      return value;
    };
    auto not_negative = [&](double value) {
      if (value < 0.0) reader.fail("'" + key + "' must not be negative");
      return value;
    };
    if (key == "block") {
      design.block = reader.name(1);
    } else if (key == "pass") {
      if (reader.text(1) == "form") {
        design.pass = Pass::form;
      } else if (reader.text(1) == "refine") {
        design.pass = Pass::refine;
      } else {
        reader.fail("pass must be 'form' or 'refine'");
      }
    } else if (key == "chains") {
      long long chains = reader.integer(1);
      if (chains < 1 || chains > 1000000) {
        throw InputError("chain count below one or out of range " + reader.text(1), file_line(path, row.line));
      }
      design.chains = static_cast<int>(chains);
    } else if (key == "period") {
      design.period = positive(reader.number(1));
    } else if (key == "hold_margin") {
      design.hold_margin = reader.number(1);
    } else if (key == "cross_clock_hold_margin") {
      design.cross_clock_hold_margin = reader.number(1);
    } else if (key == "port_hold_margin") {
      design.port_hold_margin = reader.number(1);
    } else if (key == "round") {
      long long round = reader.integer(1);
      if (round < 1 || round > 4) reader.fail("'round' must be 1, 2, 3 or 4");
      design.round = static_cast<int>(round);
    } else if (key == "rounds") {
      long long rounds = reader.integer(1);
      if (rounds < 1 || rounds > 4) reader.fail("'rounds' must be 1, 2, 3 or 4");
      design.rounds = static_cast<int>(rounds);
    } else if (key == "setup_margin") {
      design.setup_margin = reader.number(1);
    } else if (key == "port_window") {
      design.port_window = not_negative(reader.number(1));
    } else if (key == "max_displacement") {
      design.max_displacement = not_negative(reader.number(1));
    } else if (key == "wire_r") {
      design.wire_r = not_negative(reader.number(1));
    } else if (key == "wire_c") {
      design.wire_c = not_negative(reader.number(1));
    } else if (key == "pin_c") {
      design.pin_c = not_negative(reader.number(1));
    } else if (key == "drive_r") {
      design.drive_r = not_negative(reader.number(1));
    } else if (key == "drive_r_slow") {
      design.drive_r_slow = not_negative(reader.number(1));
    } else if (key == "net_derate_early") {
      design.net_derate_early = positive(reader.number(1));
    } else if (key == "net_derate_late") {
      design.net_derate_late = positive(reader.number(1));
    } else if (key == "delay_cell_cost") {
      design.delay_cell_cost = not_negative(reader.number(1));
    } else if (key == "max_wirelength_growth") {
      design.max_wirelength_growth = not_negative(reader.number(1));
    } else if (key == "seed") {
      design.seed = reader.integer(1);
    } else {
      reader.fail("unknown key '" + key + "' in [design]");
    }
  }
  if (!design.keys.count("drive_r_slow")) design.drive_r_slow = design.drive_r;
  if (!design.keys.count("cross_clock_hold_margin")) design.cross_clock_hold_margin = design.hold_margin;
  if (!design.keys.count("port_hold_margin")) design.port_hold_margin = design.hold_margin;
}

void read_cells(const std::string& path, const Section& section, bool lockup, std::vector<CellType>& cells) {
  for (const Row& row : section.rows) {
    RowReader reader(path, row);
    CellType cell;
    cell.name = reader.name(0);
    cell.edge = reader.text(1);
    cell.line = row.line;
    Edge edge;
    if (lockup ? !parse_edge(cell.edge, edge) : cell.edge != "-") {
      reader.fail(lockup ? "lockup cell edge must be 'rise' or 'fall'" : "delay cell edge must be '-'");
    }
    cell.delay[fast] = reader.number(2);
    cell.delay[slow] = reader.number(3);
    if (cell.delay[fast] <= 0.0 || cell.delay[slow] <= 0.0) reader.fail("cell delay must be positive");
    long long sites = reader.integer(4);
    if (sites < 1 || sites > 100000) reader.fail("cell width in sites out of range");
    cell.sites = static_cast<int>(sites);
    for (const CellType& other : cells) {
      if (other.name == cell.name) reader.fail("repeated cell " + cell.name);
    }
    cells.push_back(cell);
  }
}

}  // namespace

Problem read_problem(const std::string& path) {
  TableFile file = read_table_file(path, problem_format, problem_sections);
  Problem problem;
  problem.path = path;
  for (const Section& section : file.sections) problem.sections.insert(section.name);

  const Section* design = file.find("design");
  if (!design) throw InputError("missing section [design]", path);
  read_design(path, *design, problem.design);

  if (const Section* ports = file.find("ports")) {
    for (const Row& row : ports->rows) {
      RowReader reader(path, row);
      Port port;
      port.name = reader.name(0);
      if (reader.text(1) == "in") {
        port.input = true;
      } else if (reader.text(1) == "out") {
        port.input = false;
      } else {
        reader.fail("port direction must be 'in' or 'out'");
      }
      long long pair = reader.integer(2);
      if (pair < 0 || pair > 1000000) reader.fail("pair index out of range");
      port.pair = static_cast<int>(pair);
      port.position = {reader.number(3), reader.number(4)};
      port.delay_min = reader.number(5);
      port.delay_max = reader.number(6);
      port.line = row.line;
      problem.ports.push_back(port);
    }
  }

  if (const Section* obstacles = file.find("obstacles")) {
    for (const Row& row : obstacles->rows) {
      RowReader reader(path, row);
      Obstacle obstacle;
      obstacle.name = reader.name(0);
      obstacle.box = {reader.number(1), reader.number(2), reader.number(3), reader.number(4)};
      if (obstacle.box.urx <= obstacle.box.llx || obstacle.box.ury <= obstacle.box.lly) {
        reader.fail("empty obstacle outline");
      }
      problem.obstacles.push_back(obstacle);
    }
  }

  if (const Section* elements = file.find("elements")) {
    for (const Row& row : elements->rows) {
      RowReader reader(path, row);
      Element element;
      element.id = reader.integer(0);
      if (element.id < 0) reader.fail("negative element id");
      element.members = reader.list(1);
      element.rigid = reader.name(2);
      element.entry_term = reader.name(3);
      element.exit_term = reader.name(4);
      element.entry = {reader.number(5), reader.number(6)};
      element.exit = {reader.number(7), reader.number(8)};
      element.entry_domain = reader.name(9);
      if (!parse_edge(reader.text(10), element.entry_edge)) reader.fail("entry_edge must be 'rise' or 'fall'");
      element.exit_domain = reader.name(11);
      if (!parse_edge(reader.text(12), element.exit_edge)) reader.fail("exit_edge must be 'rise' or 'fall'");
      if (reader.text(13) == "1") {
        element.dont_touch_net = true;
      } else if (reader.text(13) != "0") {
        reader.fail("dont_touch_net must be 0 or 1");
      }
      element.line = row.line;
      int index = static_cast<int>(problem.elements.size());
      if (!problem.element_index.emplace(element.id, index).second) {
        reader.fail("repeated element id " + std::to_string(element.id));
      }
      problem.elements.push_back(std::move(element));
    }
  }

  auto corner_of = [](const RowReader& reader, const std::string& text) {
    if (text == "fast") return static_cast<int>(fast);
    if (text != "slow") reader.fail("corner must be 'fast' or 'slow'");
    return static_cast<int>(slow);
  };

  auto element_of = [&](const RowReader& reader, const std::string& text) {
    long long id = 0;
    if (!parse_integer(text, id)) reader.fail("cannot parse element id '" + text + "'");
    auto found = problem.element_index.find(id);
    if (found == problem.element_index.end()) reader.fail("unknown element " + text);
    return found->second;
  };

  // the element and corner of a [timing] or [opposite_edge] row, each given once
  auto timing_of = [&](const RowReader& reader, bool CornerTiming::*given, const std::string& what) -> CornerTiming& {
    const int element = element_of(reader, reader.text(0));
    const int corner = corner_of(reader, reader.text(1));
    CornerTiming& entry = problem.timing[element][corner];
    if (entry.*given) reader.fail("repeated " + what + " of element " + reader.text(0) + " at " + reader.text(1));
    entry.*given = true;
    return entry;
  };

  if (const Section* chains = file.find("chains")) {
    for (const Row& row : chains->rows) {
      RowReader reader(path, row);
      ChainInput chain;
      chain.name = reader.name(0);
      chain.scan_in = reader.name(1);
      chain.scan_out = reader.name(2);
      for (const std::string& id : split(reader.text(3), ',')) chain.elements.push_back(element_of(reader, id));
      chain.line = row.line;
      for (const ChainInput& other : problem.chains) {
        if (other.name == chain.name) reader.fail("repeated chain " + chain.name);
      }
      problem.chains.push_back(std::move(chain));
    }
  }

  if (const Section* tree = file.find("clock_tree")) {
    for (const Row& row : tree->rows) {
      RowReader reader(path, row);
      ClockNode node;
      node.name = reader.name(0);
      node.parent_name = reader.name(1);
      node.early[fast] = reader.number(2);
      node.late[fast] = reader.number(3);
      node.early[slow] = reader.number(4);
      node.late[slow] = reader.number(5);
      node.line = row.line;
      if (node.late[fast] < node.early[fast] || node.late[slow] < node.early[slow]) {
        reader.fail("late arrival below early arrival at node " + node.name);
      }
      int index = static_cast<int>(problem.clock_nodes.size());
      if (!problem.clock_index.emplace(node.name, index).second) reader.fail("repeated clock node " + node.name);
      problem.clock_nodes.push_back(node);
    }
    for (ClockNode& node : problem.clock_nodes) {
      if (node.parent_name == "-") continue;
      auto found = problem.clock_index.find(node.parent_name);
      if (found == problem.clock_index.end()) {
        throw InputError("unknown parent " + node.parent_name + " of clock node " + node.name,
                         file_line(path, node.line));
      }
      node.parent = found->second;
    }
    // depths, rejecting cycles
    std::vector<int> state(problem.clock_nodes.size(), 0);
    for (size_t start = 0; start < problem.clock_nodes.size(); ++start) {
      std::vector<int> walk;
      int node = static_cast<int>(start);
      while (node >= 0 && state[node] == 0) {
        state[node] = 1;
        walk.push_back(node);
        node = problem.clock_nodes[node].parent;
      }
      if (node >= 0 && state[node] == 1) {
        throw InputError("clock tree has a cycle at node " + problem.clock_nodes[node].name,
                         file_line(path, problem.clock_nodes[node].line));
      }
      int depth = node >= 0 ? problem.clock_nodes[node].depth + 1 : 0;
      for (auto it = walk.rbegin(); it != walk.rend(); ++it) {
        problem.clock_nodes[*it].depth = depth++;
        state[*it] = 2;
      }
    }
  }

  problem.timing.assign(problem.elements.size(), {});
  if (const Section* timing = file.find("timing")) {
    for (const Row& row : timing->rows) {
      RowReader reader(path, row);
      CornerTiming& entry = timing_of(reader, &CornerTiming::present, "timing");
      entry.entry_early = reader.number(2);
      entry.entry_late = reader.number(3);
      entry.exit_early = reader.number(4);
      entry.exit_late = reader.number(5);
      entry.clock_to_q = reader.number(6);
      entry.setup = reader.number(7);
      entry.hold = reader.number(8);
      entry.line = row.line;
      if (entry.entry_late < entry.entry_early || entry.exit_late < entry.exit_early) {
        reader.fail("late arrival below early arrival");
      }
      for (int column : {9, 10}) {
        auto found = problem.clock_index.find(reader.text(column));
        if (found == problem.clock_index.end()) reader.fail("unknown clock tree node " + reader.text(column));
        (column == 9 ? entry.entry_leaf : entry.exit_leaf) = found->second;
      }
    }
  }

  // Without the section, or a row for an element, a latch is taken to open at the launch edge's arrivals.
  for (auto& corners : problem.timing) {
    for (CornerTiming& entry : corners) {
      entry.opposite_early = entry.exit_early;
      entry.opposite_late = entry.exit_late;
    }
  }
  if (const Section* opposite = file.find("opposite_edge")) {
    for (const Row& row : opposite->rows) {
      RowReader reader(path, row);
      CornerTiming& entry = timing_of(reader, &CornerTiming::has_opposite, "opposite edge");
      entry.opposite_early = reader.number(2);
      entry.opposite_late = reader.number(3);
      if (entry.opposite_late < entry.opposite_early) reader.fail("late arrival below early arrival");
    }
  }

  problem.room.assign(problem.elements.size(), 0);
  if (const Section* room = file.find("room")) {
    std::vector<bool> seen(problem.elements.size(), false);
    for (const Row& row : room->rows) {
      RowReader reader(path, row);
      int element = element_of(reader, reader.text(0));
      if (seen[element]) reader.fail("repeated room of element " + reader.text(0));
      seen[element] = true;
      long long sites = reader.integer(1);
      if (sites < 0 || sites > 100000000) reader.fail("free_sites out of range");
      problem.room[element] = static_cast<int>(sites);
    }
  }

  if (const Section* cells = file.find("delay_cells")) read_cells(path, *cells, false, problem.delay_cells);
  if (const Section* cells = file.find("lockup_cells")) read_cells(path, *cells, true, problem.lockup_cells);

  if (const Section* measured = file.find("measured")) problem.measured = read_measured_rows(path, *measured);
  return problem;
}

RunResults read_results(const std::string& path) {
  TableFile file = read_table_file(path, problem_format, problem_sections);
  const Section* measured = file.find("measured");
  const Section* steps = file.find("steps");
  if (!measured && !steps) throw InputError("missing section [measured] or [steps]", path);
  RunResults results;
  if (const Section* design = file.find("design")) {
    Design keys;
    read_design(path, *design, keys);
    results.rounds = keys.rounds;
  }
  if (measured) results.measured = read_measured_rows(path, *measured);
  if (steps) {
    for (const Row& row : steps->rows) {
      RowReader reader(path, row);
      const double seconds = reader.number(1);
      if (seconds < 0.0) reader.fail("negative step time");
      results.steps.push_back({reader.name(0), seconds});
    }
  }
  return results;
}

void write_problem(std::ostream& out, const Problem& problem) {
  TableWriter writer(out, problem_format);
  const Design& design = problem.design;

  writer.section(design_section);
  writer.row({"block", design.block});
  writer.row({"pass", design.pass == Pass::form ? "form" : "refine"});
  writer.row({"chains", std::to_string(design.chains)});
  if (design.pass == Pass::refine) {
    writer.row({"period", format_number(design.period)});
    writer.row({"hold_margin", format_number(design.hold_margin)});
    if (design.keys.count("cross_clock_hold_margin")) {
      writer.row({"cross_clock_hold_margin", format_number(design.cross_clock_hold_margin)});
    }
    if (design.keys.count("port_hold_margin")) {
      writer.row({"port_hold_margin", format_number(design.port_hold_margin)});
    }
    if (design.keys.count("round")) writer.row({"round", std::to_string(design.round)});
    writer.row({"setup_margin", format_number(design.setup_margin)});
    writer.row({"port_window", format_number(design.port_window)});
    writer.row({"max_displacement", format_number(design.max_displacement)});
    writer.row({"wire_r", format_number(design.wire_r)});
    writer.row({"wire_c", format_number(design.wire_c)});
    writer.row({"pin_c", format_number(design.pin_c)});
    writer.row({"drive_r", format_number(design.drive_r)});
    writer.row({"drive_r_slow", format_number(design.drive_r_slow)});
    writer.row({"net_derate_early", format_number(design.net_derate_early)});
    writer.row({"net_derate_late", format_number(design.net_derate_late)});
    writer.row({"delay_cell_cost", format_number(design.delay_cell_cost)});
    writer.row({"max_wirelength_growth", format_number(design.max_wirelength_growth)});
  }
  writer.row({"seed", std::to_string(design.seed)});

  writer.section(ports_section);
  for (const Port& port : problem.ports) {
    writer.row({port.name, port.input ? "in" : "out", std::to_string(port.pair), format_number(port.position.x),
                format_number(port.position.y), format_number(port.delay_min), format_number(port.delay_max)});
  }

  writer.section(obstacles_section);
  for (const Obstacle& obstacle : problem.obstacles) {
    writer.row({obstacle.name, format_number(obstacle.box.llx), format_number(obstacle.box.lly),
                format_number(obstacle.box.urx), format_number(obstacle.box.ury)});
  }

  writer.section(elements_section);
  for (const Element& element : problem.elements) {
    writer.row({std::to_string(element.id), join(element.members, ","), element.rigid, element.entry_term,
                element.exit_term, format_number(element.entry.x), format_number(element.entry.y),
                format_number(element.exit.x), format_number(element.exit.y), element.entry_domain,
                edge_name(element.entry_edge), element.exit_domain, edge_name(element.exit_edge),
                element.dont_touch_net ? "1" : "0"});
  }

  if (problem.has("chains")) {
    writer.section(chains_section);
    for (const ChainInput& chain : problem.chains) {
      std::vector<std::string> ids;
      for (int element : chain.elements) ids.push_back(std::to_string(problem.elements[element].id));
      writer.row({chain.name, chain.scan_in, chain.scan_out, join(ids, ",")});
    }
  }

  if (problem.has("timing")) {
    writer.section(timing_section);
    for (size_t element = 0; element < problem.elements.size(); ++element) {
      for (int corner : {fast, slow}) {
        const CornerTiming& entry = problem.timing[element][corner];
        if (!entry.present) continue;
        writer.row({std::to_string(problem.elements[element].id), corner == fast ? "fast" : "slow",
                    format_number(entry.entry_early), format_number(entry.entry_late),
                    format_number(entry.exit_early), format_number(entry.exit_late),
                    format_number(entry.clock_to_q), format_number(entry.setup), format_number(entry.hold),
                    problem.clock_nodes[entry.entry_leaf].name, problem.clock_nodes[entry.exit_leaf].name});
      }
    }
  }

  if (problem.has("opposite_edge")) {
    writer.section(opposite_edge_section);
    for (size_t element = 0; element < problem.elements.size(); ++element) {
      for (int corner : {fast, slow}) {
        const CornerTiming& entry = problem.timing[element][corner];
        if (!entry.has_opposite) continue;
        writer.row({std::to_string(problem.elements[element].id), corner == fast ? "fast" : "slow",
                    format_number(entry.opposite_early), format_number(entry.opposite_late)});
      }
    }
  }

  if (problem.has("clock_tree")) {
    writer.section(clock_tree_section);
    for (const ClockNode& node : problem.clock_nodes) {
      writer.row({node.name, node.parent < 0 ? "-" : problem.clock_nodes[node.parent].name,
                  format_number(node.early[fast]), format_number(node.late[fast]), format_number(node.early[slow]),
                  format_number(node.late[slow])});
    }
  }

  if (problem.has("room")) {
    writer.section(room_section);
    for (size_t element = 0; element < problem.elements.size(); ++element) {
      writer.row({std::to_string(problem.elements[element].id), std::to_string(problem.room[element])});
    }
  }

  auto write_cells = [&](const SectionFormat& format, const std::vector<CellType>& cells) {
    writer.section(format);
    for (const CellType& cell : cells) {
      writer.row({cell.name, cell.edge, format_number(cell.delay[fast]), format_number(cell.delay[slow]),
                  std::to_string(cell.sites)});
    }
  };
  if (problem.has("delay_cells")) write_cells(delay_cells_section, problem.delay_cells);
  if (problem.has("lockup_cells")) write_cells(lockup_cells_section, problem.lockup_cells);

  if (problem.has("measured")) {
    writer.section(measured_section);
    for (const Measured& entry : problem.measured) {
      auto optional = [](const std::optional<double>& value) { return value ? format_number(*value) : "-"; };
      writer.row({entry.chain, std::to_string(entry.position), format_number(entry.hold), optional(entry.slow_hold),
                  format_number(entry.setup), optional(entry.cross_hold), optional(entry.slow_cross_hold),
                  optional(entry.latch_hold), optional(entry.latch_slow_hold), optional(entry.latch_setup)});
    }
  }
}

}  // namespace ladysmith
