#include "scandef.hpp"

#include <algorithm>
#include <cctype>
#include <fstream>
#include <map>
#include <ostream>
#include <set>

#include "error.hpp"
#include "formats.hpp"
#include "table_file.hpp"

namespace ladysmith {

namespace {

struct Part {
  bool ordered = false;
  std::string domain;
  Edge edge = Edge::rise;
  std::vector<ScanCell> cells;
};

void write_cell(std::ostream& out, const ScanCell& cell) {
  out << "    " << cell.instance << (cell.latch ? " ( IN D ) ( OUT Q )\n" : " ( IN SI ) ( OUT QN )\n");
}

}  // namespace

void write_scandef(std::ostream& out, const Problem& problem, const Plan& plan) {
  std::map<std::pair<std::string, int>, const PlanLockup*> latches;
  for (const PlanLockup& lockup : plan.lockups) {
    if (!latches.emplace(std::make_pair(lockup.chain, lockup.position), &lockup).second) {
      throw InputError("two latches on one hop", file_line(plan.path, lockup.line));
    }
  }

  std::vector<std::pair<std::string, std::vector<Part>>> physical;
  std::set<std::string> chain_names;
  int scandef_chains = 0;
  for (const PlanChain& chain : plan.chains) {
    chain_names.insert(chain.name);
    const std::vector<int> order = plan_order(problem, plan, chain);

    std::vector<Part> parts;
    for (size_t position = 0; position < order.size(); ++position) {
      const Element& element = problem.elements[order[position]];
      auto latch = latches.find({chain.name, static_cast<int>(position) + 1});
      const bool latch_after = latch != latches.end();
      if (latch_after && position + 1 == order.size()) {
        throw InputError("latch on a scan_out hop", file_line(plan.path, latch->second->line));
      }
      if (latch_after && latch->second->clock_from != element.members.back()) {
        throw InputError("latch clocked from a flop other than its launching flop " + element.members.back(),
                         file_line(plan.path, latch->second->line));
      }
      const bool floating = !element.is_segment() && !latch_after;
      if (floating) {
        if (parts.empty() || parts.back().ordered || parts.back().domain != element.entry_domain ||
            parts.back().edge != element.entry_edge) {
          parts.push_back(Part{false, element.entry_domain, element.entry_edge, {}});
        }
        parts.back().cells.push_back({element.members.front(), false});
        continue;
      }
      Part part{true, element.exit_domain, element.exit_edge, {}};
      for (const std::string& member : element.members) part.cells.push_back({member, false});
      if (latch_after) part.cells.push_back({latch->second->name, true});
      parts.push_back(std::move(part));
    }
    scandef_chains += static_cast<int>(parts.size());
    physical.emplace_back(chain.name, std::move(parts));
  }
  for (const auto& entry : latches) {
    if (!chain_names.count(entry.first.first) || entry.first.second == 0) {
      throw InputError("latch on no element-to-element hop", file_line(plan.path, entry.second->line));
    }
  }

  out << "# SCANDEF written by ladysmith scan_plan\n";
  out << "VERSION 5.8 ;\n";
  out << "DIVIDERCHAR \"/\" ;\n";
  out << "BUSBITCHARS \"[]\" ;\n";
  out << "DESIGN " << problem.design.block << " ;\n\n";
  out << "SCANCHAINS " << scandef_chains << " ;\n";
  for (size_t c = 0; c < physical.size(); ++c) {
    const PlanChain& chain = plan.chains[c];
    const std::vector<Part>& parts = physical[c].second;
    for (size_t p = 0; p < parts.size(); ++p) {
      out << "- " << chain.name << "_" << p << "\n";
      if (p == 0) {
        out << "  + START PIN " << chain.scan_in << "\n";
      } else {
        const ScanCell& last = parts[p - 1].cells.back();
        out << "  + START " << last.instance << (last.latch ? " Q\n" : " QN\n");
      }
      out << (parts[p].ordered ? "  + ORDERED\n" : "  + FLOATING\n");
      for (const ScanCell& cell : parts[p].cells) write_cell(out, cell);
      if (p + 1 == parts.size()) {
        out << "  + STOP PIN " << chain.scan_out << " ;\n";
      } else {
        out << "  + STOP " << parts[p + 1].cells.front().instance << " SI ;\n";
      }
    }
  }
  out << "END SCANCHAINS\n\nEND DESIGN\n";
}

namespace {

struct Token {
  std::string text;
  int line;
};

class DefTokens {
 public:
  explicit DefTokens(const std::string& path) : path_(path) {
    std::ifstream in(path, std::ios::binary);
    if (!in) throw InputError("cannot open file", path);
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
      ++number;
      size_t i = 0;
      while (i < line.size()) {
        if (std::isspace(static_cast<unsigned char>(line[i]))) {
          ++i;
          continue;
        }
        if (line[i] == '#') break;
        size_t start = i;
        if (line[i] == '"') {
          size_t end = line.find('"', i + 1);
          if (end == std::string::npos) throw InputError("unterminated string", file_line(path, number));
          i = end + 1;
        } else {
          while (i < line.size() && !std::isspace(static_cast<unsigned char>(line[i]))) ++i;
        }
        tokens_.push_back({line.substr(start, i - start), number});
      }
    }
  }

  bool done() const { return next_ >= tokens_.size(); }
  const Token& peek() const {
    if (done()) throw InputError("unexpected end of file", path_);
    return tokens_[next_];
  }
  Token take() {
    const Token& token = peek();
    ++next_;
    return token;
  }
  void expect(const std::string& text) {
    Token token = take();
    if (token.text != text) fail("expected '" + text + "' but found '" + token.text + "'", token);
  }
  void skip_statement() {
    while (take().text != ";") {
    }
  }
  [[noreturn]] void fail(const std::string& what, const Token& token) const {
    throw InputError(what, file_line(path_, token.line));
  }
  int last_line() const { return tokens_.empty() ? 1 : tokens_.back().line; }

 private:
  std::string path_;
  std::vector<Token> tokens_;
  size_t next_ = 0;
};

struct DefPart {
  std::string name;
  std::string start_port, start_instance;
  std::string stop_port, stop_instance;
  std::vector<ScanCell> cells;
  int line = 0;
};

bool part_keyword(const std::string& text) { return text == "+" || text == ";"; }

void read_list(DefTokens& tokens, DefPart& part) {
  while (!part_keyword(tokens.peek().text)) {
    Token instance = tokens.take();
    if (instance.text == "(" || instance.text == ")") tokens.fail("expected an instance name", instance);
    ScanCell cell{instance.text, false};
    while (tokens.peek().text == "(") {
      tokens.take();
      Token kind = tokens.take();
      Token value = tokens.take();
      if (kind.text == "IN") {
        cell.latch = value.text == "D";
      } else if (kind.text != "OUT" && kind.text != "BITS") {
        tokens.fail("unknown scan cell pin keyword '" + kind.text + "'", kind);
      }
      tokens.expect(")");
    }
    part.cells.push_back(cell);
  }
}

DefPart read_part(DefTokens& tokens) {
  DefPart part;
  Token name = tokens.take();
  part.name = name.text;
  part.line = name.line;
  while (true) {
    Token token = tokens.take();
    if (token.text == ";") break;
    if (token.text != "+") tokens.fail("expected '+' or ';' but found '" + token.text + "'", token);
    Token keyword = tokens.take();
    if (keyword.text == "START" || keyword.text == "STOP") {
      const bool start = keyword.text == "START";
      Token object = tokens.take();
      if (object.text == "PIN") {
        (start ? part.start_port : part.stop_port) = tokens.take().text;
      } else {
        (start ? part.start_instance : part.stop_instance) = object.text;
        if (!part_keyword(tokens.peek().text)) tokens.take();
      }
    } else if (keyword.text == "FLOATING" || keyword.text == "ORDERED") {
      read_list(tokens, part);
    } else if (keyword.text == "PARTITION") {
      tokens.take();
      if (tokens.peek().text == "MAXBITS") {
        tokens.take();
        tokens.take();
      }
    } else if (keyword.text == "COMMONSCANPINS") {
      while (tokens.peek().text == "(") {
        tokens.take();
        tokens.take();
        tokens.take();
        tokens.expect(")");
      }
    } else {
      tokens.fail("unsupported scan chain statement '" + keyword.text + "'", keyword);
    }
  }
  if (part.start_port.empty() == part.start_instance.empty()) {
    throw InputError("scan chain without one START", part.name);
  }
  if (part.stop_port.empty() == part.stop_instance.empty()) {
    throw InputError("scan chain without one STOP", part.name);
  }
  if (part.cells.empty()) throw InputError("scan chain without cells", part.name);
  return part;
}

std::string physical_name(const std::string& part) {
  size_t cut = part.rfind('_');
  if (cut == std::string::npos || cut + 1 == part.size()) return part;
  for (size_t i = cut + 1; i < part.size(); ++i) {
    if (!std::isdigit(static_cast<unsigned char>(part[i]))) return part;
  }
  return part.substr(0, cut);
}

}  // namespace

std::vector<ScanChainOrder> read_scandef(const std::string& path) {
  DefTokens tokens(path);
  std::vector<DefPart> parts;
  bool seen_chains = false;
  while (!tokens.done()) {
    Token token = tokens.take();
    if (token.text == "VERSION" || token.text == "NAMESCASESENSITIVE" || token.text == "DIVIDERCHAR" ||
        token.text == "BUSBITCHARS" || token.text == "DESIGN" || token.text == "UNITS" ||
        token.text == "TECHNOLOGY") {
      tokens.skip_statement();
    } else if (token.text == "SCANCHAINS") {
      if (seen_chains) tokens.fail("second SCANCHAINS section", token);
      seen_chains = true;
      Token count = tokens.take();
      long long declared = 0;
      if (!parse_integer(count.text, declared) || declared < 0) tokens.fail("bad scan chain count", count);
      tokens.expect(";");
      while (tokens.peek().text == "-") {
        tokens.take();
        parts.push_back(read_part(tokens));
      }
      Token end = tokens.take();
      if (end.text != "END") tokens.fail("expected '-' or 'END SCANCHAINS'", end);
      tokens.expect("SCANCHAINS");
      if (static_cast<long long>(parts.size()) != declared) {
        tokens.fail("SCANCHAINS declares " + std::to_string(declared) + " chains but holds " +
                        std::to_string(parts.size()),
                    count);
      }
    } else if (token.text == "END") {
      tokens.expect("DESIGN");
      if (!tokens.done()) tokens.fail("text after END DESIGN", tokens.peek());
    } else {
      tokens.fail("unsupported DEF statement '" + token.text + "' in a SCANDEF", token);
    }
  }
  if (!seen_chains) throw InputError("no SCANCHAINS section", path);

  // rebuild the physical chains by following START and STOP
  std::map<std::string, size_t> by_start;
  for (size_t p = 0; p < parts.size(); ++p) {
    if (parts[p].start_instance.empty()) continue;
    if (!by_start.emplace(parts[p].start_instance, p).second) {
      throw InputError("two scan chains START at one cell " + parts[p].start_instance, file_line(path, parts[p].line));
    }
  }
  std::vector<bool> used(parts.size(), false);
  std::vector<ScanChainOrder> chains;
  for (size_t head = 0; head < parts.size(); ++head) {
    if (parts[head].start_port.empty()) continue;
    ScanChainOrder chain;
    chain.name = physical_name(parts[head].name);
    chain.scan_in = parts[head].start_port;
    size_t current = head;
    while (true) {
      used[current] = true;
      const DefPart& part = parts[current];
      chain.cells.insert(chain.cells.end(), part.cells.begin(), part.cells.end());
      if (!part.stop_port.empty()) {
        chain.scan_out = part.stop_port;
        break;
      }
      auto next = by_start.find(part.cells.back().instance);
      if (next == by_start.end()) {
        throw InputError("no scan chain STARTs at the last cell of " + part.name, file_line(path, part.line));
      }
      const DefPart& following = parts[next->second];
      if (used[next->second]) throw InputError("scan chains form a loop at " + following.name, file_line(path, following.line));
      if (following.cells.front().instance != part.stop_instance) {
        throw InputError("STOP of " + part.name + " is not the first cell of " + following.name,
                         file_line(path, part.line));
      }
      current = next->second;
    }
    chains.push_back(std::move(chain));
  }
  for (size_t p = 0; p < parts.size(); ++p) {
    if (!used[p]) throw InputError("scan chain not reached from any scan_in port", file_line(path, parts[p].line));
  }
  return chains;
}

int check_trace(const Trace& trace, const std::vector<ScanChainOrder>& chains, int expected_chains, std::ostream& out,
                std::string& summary) {
  int differences = 0;
  auto report = [&](const std::string& text) {
    out << "ladysmith: check: " << text << "\n";
    ++differences;
  };

  // trace chains, strictly formed
  std::map<std::string, std::vector<const TraceEntry*>> traced;
  for (const TraceEntry& entry : trace.entries) traced[entry.scan_in].push_back(&entry);
  std::map<std::string, std::string> traced_out;
  for (auto& entry : traced) {
    std::vector<const TraceEntry*>& rows = entry.second;
    std::sort(rows.begin(), rows.end(),
              [](const TraceEntry* a, const TraceEntry* b) { return a->position < b->position; });
    for (size_t i = 0; i < rows.size(); ++i) {
      if (rows[i]->position != static_cast<int>(i)) {
        throw InputError("trace positions of " + entry.first + " are not 0 upwards without gaps",
                         file_line(trace.path, rows[i]->line));
      }
      if (rows[i]->role == "end" && i + 1 != rows.size()) {
        throw InputError("end row of " + entry.first + " is not its last row", file_line(trace.path, rows[i]->line));
      }
    }
    if (rows.back()->role == "end") {
      traced_out[entry.first] = rows.back()->cell;
      rows.pop_back();
    }
  }

  // chain count
  if (static_cast<int>(traced.size()) != expected_chains) {
    report("traced " + std::to_string(traced.size()) + " chains, expected " + std::to_string(expected_chains));
  }
  if (static_cast<int>(chains.size()) != expected_chains) {
    report("SCANDEF holds " + std::to_string(chains.size()) + " chains, expected " + std::to_string(expected_chains));
  }

  // full order against the SCANDEF
  std::map<std::string, const ScanChainOrder*> by_port;
  for (const ScanChainOrder& chain : chains) by_port[chain.scan_in] = &chain;
  for (const auto& entry : traced) {
    auto found = by_port.find(entry.first);
    if (found == by_port.end()) {
      report("chain from " + entry.first + " is not in the SCANDEF");
      continue;
    }
    const ScanChainOrder& expected = *found->second;
    if (!traced_out.count(entry.first)) {
      report("chain from " + entry.first + " reaches no scan_out port");
    } else if (traced_out[entry.first] != expected.scan_out) {
      report("chain from " + entry.first + " ends at " + traced_out[entry.first] + ", SCANDEF says " +
             expected.scan_out);
    }
    const std::vector<const TraceEntry*>& rows = entry.second;
    if (rows.size() != expected.cells.size()) {
      report("chain from " + entry.first + " holds " + std::to_string(rows.size()) + " cells, SCANDEF " +
             std::to_string(expected.cells.size()));
    }
    int mismatched = 0;
    std::string first;
    for (size_t i = 0; i < std::min(rows.size(), expected.cells.size()); ++i) {
      const bool latch = rows[i]->role == "lockup";
      if (rows[i]->instance != expected.cells[i].instance || latch != expected.cells[i].latch) {
        if (mismatched++ == 0) {
          first = "position " + std::to_string(i) + " traced " + rows[i]->instance + ", SCANDEF " +
                  expected.cells[i].instance;
        }
      }
    }
    if (mismatched) {
      report("chain from " + entry.first + " differs from the SCANDEF at " + std::to_string(mismatched) +
             " positions, first at " + first);
    }
  }
  for (const ScanChainOrder& chain : chains) {
    if (!traced.count(chain.scan_in)) report("SCANDEF chain " + chain.name + " from " + chain.scan_in + " is not traced");
  }

  // balance
  int shortest = 0, longest = 0, flops = 0, latches = 0;
  std::string shortest_chain, longest_chain;
  for (const auto& entry : traced) {
    int count = 0;
    for (const TraceEntry* row : entry.second) (row->role == "flop" ? count : latches) += 1;
    flops += count;
    if (shortest_chain.empty() || count < shortest) {
      shortest = count;
      shortest_chain = entry.first;
    }
    if (longest_chain.empty() || count > longest) {
      longest = count;
      longest_chain = entry.first;
    }
  }
  if (longest - shortest > 1) {
    report("chains differ by more than one flop: " + longest_chain + " holds " + std::to_string(longest) + ", " +
           shortest_chain + " holds " + std::to_string(shortest));
  }

  // edges of every hop, and domains contiguous inside each edge class
  for (const auto& entry : traced) {
    const std::vector<const TraceEntry*>& rows = entry.second;
    const TraceEntry* previous = nullptr;
    bool latch_pending = false;
    std::map<std::string, std::set<std::string>> closed;
    std::string run_edge, run_domain;
    for (const TraceEntry* row : rows) {
      if (row->role == "lockup") {
        if (!previous) report("latch " + row->instance + " at the start of the chain from " + entry.first);
        if (latch_pending) report("two latches in a row at " + row->instance);
        latch_pending = true;
        continue;
      }
      if (previous) {
        if (previous->edge == "rise" && row->edge == "fall") {
          report("rising-to-falling hop " + previous->instance + " -> " + row->instance);
        }
        if (latch_pending && previous->edge != row->edge) {
          report("latch on a falling-to-rising hop " + previous->instance + " -> " + row->instance);
        }
      }
      if (row->edge != run_edge || row->domain != run_domain) {
        if (!run_domain.empty()) closed[run_edge].insert(run_domain);
        if (closed[row->edge].count(row->domain)) {
          report("domain " + row->domain + " split inside the " + (row->edge == "rise" ? "rising" : "falling") +
                 " class of the chain from " + entry.first + " at " + row->instance);
        }
        run_edge = row->edge;
        run_domain = row->domain;
      }
      previous = row;
      latch_pending = false;
    }
    if (latch_pending) report("latch at the end of the chain from " + entry.first);
  }

  // scannable set
  std::map<std::string, int> on_chain;
  std::map<std::string, const TraceEntry*> traced_flop;
  for (const auto& entry : traced) {
    for (const TraceEntry* row : entry.second) {
      if (row->role != "flop") continue;
      if (on_chain[row->instance]++ == 1) report("flop " + row->instance + " stands twice on the chains");
      traced_flop[row->instance] = row;
    }
  }
  std::set<std::string> scannable;
  for (const ScannableEntry& entry : trace.scannable) {
    if (!scannable.insert(entry.instance).second) {
      throw InputError("repeated scannable flop " + entry.instance, file_line(trace.path, entry.line));
    }
    auto found = traced_flop.find(entry.instance);
    if (found == traced_flop.end()) {
      report("scannable flop " + entry.instance + " is on no chain");
    } else if (found->second->edge != entry.edge || found->second->domain != entry.domain) {
      report("flop " + entry.instance + " traced as " + found->second->edge + " " + found->second->domain +
             ", scannable set says " + entry.edge + " " + entry.domain);
    }
  }
  for (const auto& entry : traced_flop) {
    if (!scannable.count(entry.first)) report("flop " + entry.first + " on a chain is not in the scannable set");
  }

  summary = std::to_string(traced.size()) + " chains, " + std::to_string(flops) + " flops, " +
            std::to_string(latches) + " latches";
  return differences;
}

}  // namespace ladysmith
