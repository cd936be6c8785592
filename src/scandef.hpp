#pragma once

#include <iosfwd>
#include <string>
#include <vector>

#include "model.hpp"

namespace ladysmith {

struct ScanCell {
  std::string instance;
  bool latch = false;
};

struct ScanChainOrder {
  std::string name;
  std::string scan_in;
  std::string scan_out;
  std::vector<ScanCell> cells;
};

void write_scandef(std::ostream& out, const Problem& problem, const Plan& plan);
std::vector<ScanChainOrder> read_scandef(const std::string& path);

// Compares a trace with the chains of a SCANDEF, writing one line for every difference; returns their count
int check_trace(const Trace& trace, const std::vector<ScanChainOrder>& chains, int expected_chains, std::ostream& out,
                std::string& summary);

}  // namespace ladysmith
