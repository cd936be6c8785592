#include "checks.hpp"

#include <algorithm>
#include <set>

#include "error.hpp"
#include "table_file.hpp"

namespace ladysmith {

std::string describe_element(const Element& element) {
  std::string text = "element " + std::to_string(element.id) + " (" + element.members.front();
  if (element.members.size() > 1) text += " .. " + element.members.back();
  return text + ")";
}

int total_flops(const Problem& problem) {
  int total = 0;
  for (const Element& element : problem.elements) total += element.length();
  return total;
}

std::vector<PortPair> port_pairs(const Problem& problem) {
  std::map<int, PortPair> pairs;
  for (const Port& port : problem.ports) {
    PortPair& pair = pairs[port.pair];
    pair.pair = port.pair;
    (port.input ? pair.scan_in : pair.scan_out) = &port;
  }
  std::vector<PortPair> result;
  for (const auto& entry : pairs) result.push_back(entry.second);
  return result;
}

namespace {

void require_key(const Problem& problem, const std::string& key) {
  if (!problem.design.keys.count(key)) throw InputError("missing key '" + key + "' in [design]", problem.path);
}

void require_section(const Problem& problem, const std::string& name) {
  if (!problem.has(name)) throw InputError("missing section [" + name + "]", problem.path);
}

void check_ports(const Problem& problem) {
  std::set<std::string> names;
  std::map<int, std::pair<int, int>> pairs;
  for (const Port& port : problem.ports) {
    if (!names.insert(port.name).second) throw InputError("repeated scan port", port.name);
    auto& counts = pairs[port.pair];
    if (port.input) {
      if (++counts.first > 1) throw InputError("second scan_in port in pair " + std::to_string(port.pair), port.name);
    } else {
      if (++counts.second > 1) {
        throw InputError("second scan_out port in pair " + std::to_string(port.pair), port.name);
      }
    }
  }
  for (const Port& port : problem.ports) {
    const auto& counts = pairs[port.pair];
    if (counts.first != 1 || counts.second != 1) {
      throw InputError("scan_in and scan_out lists of different lengths, no partner in pair " +
                           std::to_string(port.pair),
                       port.name);
    }
  }
  if (static_cast<int>(pairs.size()) < problem.design.chains) {
    throw InputError("fewer scan port pairs than chains",
                     std::to_string(pairs.size()) + " pairs, " + std::to_string(problem.design.chains) + " chains");
  }
}

void check_flop_count(const Problem& problem) {
  if (problem.elements.empty()) throw InputError("no scannable flops", problem.path);
  const int total = total_flops(problem);
  if (total < problem.design.chains) {
    throw InputError("fewer scannable flops than chains",
                     std::to_string(total) + " flops, " + std::to_string(problem.design.chains) + " chains");
  }
}

void check_elements(const Problem& problem) {
  std::map<std::string, const Element*> owner;
  for (const Element& element : problem.elements) {
    for (const std::string& member : element.members) {
      auto inserted = owner.emplace(member, &element);
      if (!inserted.second) {
        throw InputError("flop stands in two elements",
                         member + " in " + describe_element(*inserted.first->second) + " and " +
                             describe_element(element));
      }
    }
    if (!element.is_rigid() && element.is_segment()) {
      throw InputError("free element with more than one flop", describe_element(element));
    }
    if (!element.is_segment() && (element.entry_edge != element.exit_edge || element.entry_domain != element.exit_domain)) {
      throw InputError("lone flop with two launch edges or two domains", describe_element(element));
    }
    if (element.entry_domain != element.exit_domain) {
      throw InputError("segment spans two domains " + element.entry_domain + " and " + element.exit_domain,
                       describe_element(element));
    }
    if (element.entry_edge == Edge::rise && element.exit_edge == Edge::fall) {
      throw InputError("segment enters on the rising edge and leaves on the falling edge", describe_element(element));
    }
  }

  const int total = total_flops(problem);
  const int chains = problem.design.chains;
  const int longest = (total + chains - 1) / chains;
  int half_cycle = 0;
  for (const Element& element : problem.elements) {
    if (element.length() > longest) {
      throw InputError("rigid segment longer than a chain",
                       describe_element(element) + ", " + std::to_string(element.length()) +
                           " flops, chains of at most " + std::to_string(longest));
    }
    if (element.half_cycle()) ++half_cycle;
  }
  if (half_cycle > chains) {
    throw InputError("more falling-entry rising-exit segments than chains",
                     std::to_string(half_cycle) + " segments, " + std::to_string(chains) + " chains");
  }
}

void check_refine(Problem& problem) {
  for (const char* key : {"period", "wire_r", "wire_c", "pin_c", "drive_r"}) require_key(problem, key);
  for (const char* section : {"chains", "timing", "clock_tree"}) require_section(problem, section);
  Design& design = problem.design;
  if (!design.keys.count("port_window")) design.port_window = std::max(0.05 * design.period, 30.0);
  if (design.cross_clock_hold_margin < design.hold_margin) {
    throw InputError("cross_clock_hold_margin below hold_margin",
                     format_number(design.cross_clock_hold_margin) + " < " + format_number(design.hold_margin));
  }
  if (design.port_hold_margin < design.hold_margin) {
    throw InputError("port_hold_margin below hold_margin",
                     format_number(design.port_hold_margin) + " < " + format_number(design.hold_margin));
  }
  if (design.setup_margin < 0) throw InputError("setup_margin below zero", format_number(design.setup_margin));
  // A problem with timed slacks plans a later round, 2 unless it says otherwise, and one without plans the first.
  if (problem.has("measured")) {
    if (!design.keys.count("round")) design.round = 2;
    if (design.round < 2) throw InputError("round 1 with [measured] (later rounds are 2 to 4)", problem.path);
  } else if (design.round != 1) {
    throw InputError("round " + std::to_string(design.round) + " without [measured]", problem.path);
  }

  if (static_cast<int>(problem.chains.size()) != design.chains) {
    throw InputError("traced chain count differs from the design's",
                     std::to_string(problem.chains.size()) + " in [chains], " + std::to_string(design.chains) +
                         " in [design]");
  }
  std::map<std::string, const Port*> ports;
  for (const Port& port : problem.ports) ports[port.name] = &port;
  std::vector<int> seen(problem.elements.size(), 0);
  std::set<std::string> used_ports;
  for (const ChainInput& chain : problem.chains) {
    auto scan_in = ports.find(chain.scan_in);
    if (scan_in == ports.end() || !scan_in->second->input) {
      throw InputError("chain " + chain.name + " starts at a port that is not a scan_in port", chain.scan_in);
    }
    auto scan_out = ports.find(chain.scan_out);
    if (scan_out == ports.end() || scan_out->second->input) {
      throw InputError("chain " + chain.name + " ends at a port that is not a scan_out port", chain.scan_out);
    }
    for (const std::string& port : {chain.scan_in, chain.scan_out}) {
      if (!used_ports.insert(port).second) throw InputError("scan port used by two chains", port);
    }
    for (int element : chain.elements) {
      if (seen[element]++) {
        throw InputError("element stands twice in the traced chains", describe_element(problem.elements[element]));
      }
    }
  }
  for (size_t element = 0; element < problem.elements.size(); ++element) {
    if (!seen[element]) {
      throw InputError("element on no traced chain", describe_element(problem.elements[element]));
    }
    for (int corner : {fast, slow}) {
      if (!problem.timing[element][corner].present) {
        throw InputError(std::string("missing ") + (corner == fast ? "fast" : "slow") + " corner timing",
                         describe_element(problem.elements[element]));
      }
    }
  }

  std::map<std::pair<std::string, int>, int> measured;
  for (const Measured& entry : problem.measured) {
    auto chain = std::find_if(problem.chains.begin(), problem.chains.end(),
                              [&](const ChainInput& candidate) { return candidate.name == entry.chain; });
    if (chain == problem.chains.end()) {
      throw InputError("measured hop on an unknown chain " + entry.chain, file_line(problem.path, entry.line));
    }
    if (entry.position > static_cast<int>(chain->elements.size())) {
      throw InputError("measured hop beyond the chain's end", file_line(problem.path, entry.line));
    }
    if (measured[{entry.chain, entry.position}]++) {
      throw InputError("repeated measured hop", file_line(problem.path, entry.line));
    }
    if (!entry.has_latch_stage()) continue;
    if (entry.position == 0 || entry.position == static_cast<int>(chain->elements.size())) {
      throw InputError("latch stage timed on a port hop", file_line(problem.path, entry.line));
    }

    // latch figures only where the latch rule allows a latch
    const Element& launch = problem.elements[chain->elements[entry.position - 1]];
    const Element& capture = problem.elements[chain->elements[entry.position]];
    const std::string hop = chain->name + " position " + std::to_string(entry.position);
    if (launch.exit_edge != capture.entry_edge) {
      throw InputError("latch figures on a hop between unlike edges, which never takes a lockup latch", hop);
    }
    if (launch.exit_domain == capture.entry_domain) {
      throw InputError("latch figures on a hop inside shift domain " + launch.exit_domain +
                           ", which never takes a lockup latch",
                       hop);
    }
  }
  if (problem.has("measured")) {
    for (const ChainInput& chain : problem.chains) {
      for (size_t position = 0; position <= chain.elements.size(); ++position) {
        if (!measured.count({chain.name, static_cast<int>(position)})) {
          throw InputError("hop without a measured slack", chain.name + " position " + std::to_string(position));
        }
      }
    }
  }
}

}  // namespace

void check_problem(Problem& problem) {
  for (const char* key : {"block", "pass", "chains"}) require_key(problem, key);
  require_section(problem, "ports");
  require_section(problem, "elements");
  check_flop_count(problem);
  check_ports(problem);
  check_elements(problem);
  if (problem.design.pass == Pass::refine) check_refine(problem);
}

}  // namespace ladysmith
