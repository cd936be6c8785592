#pragma once

#include <iosfwd>
#include <string>

#include "model.hpp"
#include "table_file.hpp"

namespace ladysmith {

extern const char* const problem_format;
extern const char* const plan_format;
extern const char* const trace_format;

extern const SectionFormat plan_chains_section;
extern const SectionFormat plan_hops_section;
extern const SectionFormat plan_lockups_section;
extern const SectionFormat plan_delays_section;
extern const SectionFormat plan_unfixed_section;
extern const SectionFormat plan_budget_section;

Problem read_problem(const std::string& path);
void write_problem(std::ostream& out, const Problem& problem);

// The timed hops and step times of a pass: [measured], [steps] or both, in a file of the problem format
RunResults read_results(const std::string& path);

Plan read_plan(const std::string& path);
// A plan chain's elements as indices into the problem
std::vector<int> plan_order(const Problem& problem, const Plan& plan, const PlanChain& chain);
void write_plan(std::ostream& out, const Plan& plan);

Trace read_trace(const std::string& path);

bool parse_edge(const std::string& text, Edge& edge);

}  // namespace ladysmith
