#include "commands.hpp"

#include <chrono>
#include <cstdio>
#include <fstream>
#include <sstream>

#include "checks.hpp"
#include "error.hpp"
#include "formats.hpp"
#include "passes.hpp"
#include "report.hpp"
#include "scandef.hpp"
#include "table_file.hpp"

namespace ladysmith {

namespace {

const char* const usage =
    "usage: scan_plan plan PROBLEM PLAN\n"
    "       scan_plan scandef PROBLEM PLAN DEF\n"
    "       scan_plan read_scandef DEF PLAN\n"
    "       scan_plan check TRACE DEF CHAINS\n"
    "       scan_plan report PROBLEM PLAN [RESULTS] REPORT\n";

// The whole file or nothing, so a failed command never leaves half an output behind
void write_file(const std::string& path, const std::string& text) {
  const std::string partial = path + ".partial";
  {
    std::ofstream file(partial, std::ios::binary | std::ios::trunc);
    if (!file) throw InputError("cannot write file", path);
    file << text;
    file.flush();
    if (!file) {
      std::remove(partial.c_str());
      throw InputError("cannot write file", path);
    }
  }
  if (std::rename(partial.c_str(), path.c_str()) != 0) {
    std::remove(partial.c_str());
    throw InputError("cannot write file", path);
  }
}

int plan_command(const std::string& problem_path, const std::string& plan_path, std::ostream& out) {
  auto start = std::chrono::steady_clock::now();
  Problem problem = read_problem(problem_path);
  check_problem(problem);
  StepTimes times;
  times.steps.push_back(
      {"read and check", std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count()});
  Plan plan = problem.design.pass == Pass::form ? run_form(problem, times) : run_refine(problem, times);

  std::ostringstream text;
  write_plan(text, plan);
  write_file(plan_path, text.str());

  int flops = 0;
  for (const PlanChain& chain : plan.chains) flops += chain.length;
  out << "ladysmith: " << (problem.design.pass == Pass::form ? "form" : "refine") << " plan of "
      << problem.design.block << ": " << plan.chains.size() << " chains, " << flops << " flops, "
      << plan.lockups.size() << " latches, " << plan.delays.size() << " delay cells, " << plan.unfixed.size() << " unfixed\n";
  for (const auto& step : times.steps) {
    char seconds[32];
    std::snprintf(seconds, sizeof seconds, "%.3f", step.second);
    out << "ladysmith: step " << step.first << " " << seconds << " s\n";
  }
  return 0;
}

int scandef_command(const std::string& problem_path, const std::string& plan_path, const std::string& def_path,
                    std::ostream& out) {
  Problem problem = read_problem(problem_path);
  Plan plan = read_plan(plan_path);
  std::ostringstream text;
  write_scandef(text, problem, plan);
  write_file(def_path, text.str());
  out << "ladysmith: wrote SCANDEF of " << plan.chains.size() << " chains to " << def_path << "\n";
  return 0;
}

int read_scandef_command(const std::string& def_path, const std::string& plan_path, std::ostream& out) {
  std::vector<ScanChainOrder> chains = read_scandef(def_path);
  Plan plan;
  plan.sections = {"chains"};
  for (const ScanChainOrder& chain : chains) {
    PlanChain planned;
    planned.name = chain.name;
    planned.scan_in = chain.scan_in;
    planned.scan_out = chain.scan_out;
    for (const ScanCell& cell : chain.cells) {
      planned.elements.push_back(cell.instance);
      if (!cell.latch) ++planned.length;
    }
    if (planned.length == 0) throw InputError("scan chain without flops", chain.name);
    plan.chains.push_back(std::move(planned));
  }
  std::ostringstream text;
  write_plan(text, plan);
  write_file(plan_path, text.str());
  out << "ladysmith: read " << chains.size() << " chains from " << def_path << "\n";
  return 0;
}

int check_command(const std::string& trace_path, const std::string& def_path, const std::string& chains_text,
                  std::ostream& out) {
  long long chains = 0;
  if (!parse_integer(chains_text, chains) || chains < 1) throw InputError("chain count below one", chains_text);
  Trace trace = read_trace(trace_path);
  std::vector<ScanChainOrder> order = read_scandef(def_path);
  std::string summary;
  int differences = check_trace(trace, order, static_cast<int>(chains), out, summary);
  if (differences) {
    out << "ladysmith: check failed: " << differences << " differences\n";
    return 1;
  }
  out << "ladysmith: check passed: " << summary << "\n";
  return 0;
}

int report_command(const std::string& problem_path, const std::string& plan_path, const std::string* results_path,
                   const std::string& report_path, std::ostream& out) {
  Problem problem = read_problem(problem_path);
  Plan plan = read_plan(plan_path);
  RunResults results;
  if (results_path) results = read_results(*results_path);
  std::ostringstream text;
  write_report(text, problem, plan, results_path ? &results : nullptr);
  write_file(report_path, text.str());
  out << "ladysmith: wrote report to " << report_path << "\n";
  return 0;
}

}  // namespace

int run_command(const std::vector<std::string>& arguments, std::ostream& out, std::ostream& err) {
  const std::string command = arguments.empty() ? std::string() : arguments[0];
  const size_t count = arguments.size();
  try {
    if (command == "plan" && count == 3) return plan_command(arguments[1], arguments[2], out);
    if (command == "scandef" && count == 4) return scandef_command(arguments[1], arguments[2], arguments[3], out);
    if (command == "read_scandef" && count == 3) return read_scandef_command(arguments[1], arguments[2], out);
    if (command == "check" && count == 4) return check_command(arguments[1], arguments[2], arguments[3], out);
    if (command == "report" && count == 4) return report_command(arguments[1], arguments[2], nullptr, arguments[3], out);
    if (command == "report" && count == 5) {
      return report_command(arguments[1], arguments[2], &arguments[3], arguments[4], out);
    }
  } catch (const InputError& error) {
    err << error.what() << "\n";
    return 2;
  } catch (const std::exception& error) {
    err << "ladysmith: error: internal failure: " << error.what() << "\n";
    return 2;
  }
  err << "ladysmith: error: unknown command or wrong argument count: " << (command.empty() ? "-" : command) << "\n"
      << usage;
  return 2;
}

}  // namespace ladysmith
