#include <algorithm>
#include <chrono>
#include <limits>
#include <map>

#include "checks.hpp"
#include "error.hpp"
#include "geometry.hpp"
#include "match.hpp"
#include "passes.hpp"

namespace ladysmith {

EdgeClass edge_class_of(const Element& element) {
  if (element.half_cycle()) return EdgeClass::half_cycle;
  return element.entry_edge == Edge::fall ? EdgeClass::falling : EdgeClass::rising;
}

LocalChain make_local_chain(const Problem& problem, const std::vector<int>& elements) {
  LocalChain chain;
  chain.global = elements;
  for (int index : elements) {
    const Element& element = problem.elements[index];
    chain.centre.push_back(midpoint(element.entry, element.exit));
    chain.edge_class.push_back(edge_class_of(element));
    chain.domain.push_back(element.entry_domain);
  }
  return chain;
}

std::vector<int> group_index(const std::vector<Group>& groups, size_t size) {
  std::vector<int> index(size, 0);
  for (size_t g = 0; g < groups.size(); ++g) {
    for (int element : groups[g].path) index[element] = static_cast<int>(g);
  }
  return index;
}

std::string hop_edges(const Element& from, const Element& to) {
  if (from.exit_edge == Edge::rise && to.entry_edge == Edge::fall) {
    throw std::logic_error("rising-to-falling hop in a planned chain");
  }
  if (from.exit_edge == Edge::fall) return to.entry_edge == Edge::fall ? "ff" : "fr";
  return "rr";
}

namespace {

using Clock = std::chrono::steady_clock;

double seconds_since(Clock::time_point start) {
  return std::chrono::duration<double>(Clock::now() - start).count();
}

struct ChainQuota {
  int length = 0;
  std::vector<std::pair<int, int>> pieces;
};

// Chains to domains in proportion to their flop counts.
//
// Lengths are the floor q or the ceiling q+1 of the mean. Every domain fills as many whole chains of its own as the
// long-chain budget allows, and the remainders share the rest, so the count of mixed chains is the smallest possible.
std::vector<ChainQuota> allocate_chains(const std::vector<int>& domain_flops, int chains) {
  const int domains = static_cast<int>(domain_flops.size());
  int total = 0;
  for (int flops : domain_flops) total += flops;
  const int base = total / chains;
  const int longs = total % chains;

  // best[d][k]: most long chains that the first d domains could hold in k whole chains
  std::vector<std::vector<int>> best(domains + 1, std::vector<int>(chains + 1, -1));
  std::vector<std::vector<int>> choice(domains + 1, std::vector<int>(chains + 1, 0));
  best[0][0] = 0;
  auto long_limit = [&](int d, int k) { return std::min(k, domain_flops[d] - k * base); };
  for (int d = 0; d < domains; ++d) {
    const int most = domain_flops[d] / base;
    for (int before = 0; before <= chains; ++before) {
      if (best[d][before] < 0) continue;
      for (int k = std::min(most, chains - before); k >= 0; --k) {
        int value = best[d][before] + long_limit(d, k);
        if (value > best[d + 1][before + k]) {
          best[d + 1][before + k] = value;
          choice[d + 1][before + k] = k;
        }
      }
    }
  }
  int whole = -1;
  for (int k = chains; k >= 0; --k) {
    if (best[domains][k] >= std::max(0, k - (chains - longs))) {
      whole = k;
      break;
    }
  }
  std::vector<int> own(domains, 0);
  for (int d = domains, k = whole; d > 0; --d) {
    own[d - 1] = choice[d][k];
    k -= own[d - 1];
  }

  int needed_longs = std::max(0, whole - (chains - longs));
  std::vector<ChainQuota> quotas;
  std::vector<int> remainder(domains, 0);
  for (int d = 0; d < domains; ++d) {
    int long_count = std::min(long_limit(d, own[d]), needed_longs);
    needed_longs -= long_count;
    for (int k = 0; k < own[d]; ++k) {
      int length = base + (k < long_count ? 1 : 0);
      quotas.push_back({length, {{d, length}}});
    }
    remainder[d] = domain_flops[d] - own[d] * base - long_count;
  }
  int used_longs = 0;
  for (const ChainQuota& quota : quotas) used_longs += quota.length - base;

  // remainders, largest first, sliced into the mixed chains
  std::vector<int> by_size(domains);
  for (int d = 0; d < domains; ++d) by_size[d] = d;
  std::stable_sort(by_size.begin(), by_size.end(), [&](int a, int b) { return remainder[a] > remainder[b]; });
  const int mixed = chains - whole;
  size_t next = 0;
  for (int m = 0; m < mixed; ++m) {
    ChainQuota quota;
    quota.length = base + (m < longs - used_longs ? 1 : 0);
    int space = quota.length;
    while (space > 0) {
      while (next < by_size.size() && remainder[by_size[next]] == 0) ++next;
      int d = by_size[next];
      int take = std::min(space, remainder[d]);
      quota.pieces.push_back({d, take});
      remainder[d] -= take;
      space -= take;
    }
    quotas.push_back(quota);
  }
  return quotas;
}

// A domain with h falling-entry rising-exit segments must stand in h chains, since a chain holds one at most. Where
// the allocation leaves it in fewer, a piece of it is swapped into another chain for as many flops of a second domain.
void spread_half_cycles(std::vector<ChainQuota>& quotas, const std::vector<int>& halves,
                        const std::vector<int>& longest_half) {
  auto piece_of = [](ChainQuota& quota, int domain) -> int* {
    for (auto& piece : quota.pieces) {
      if (piece.first == domain) return &piece.second;
    }
    return nullptr;
  };
  auto add = [&](ChainQuota& quota, int domain, int flops) {
    if (int* piece = piece_of(quota, domain)) {
      *piece += flops;
    } else {
      quota.pieces.push_back({domain, flops});
    }
  };
  for (size_t round = 0; round < 4 * quotas.size() + 4; ++round) {
    int short_domain = -1;
    for (size_t d = 0; d < halves.size() && short_domain < 0; ++d) {
      int coverage = 0;
      for (ChainQuota& quota : quotas) {
        const int* piece = piece_of(quota, static_cast<int>(d));
        coverage += piece && *piece >= longest_half[d] ? 1 : 0;
      }
      if (coverage < halves[d]) short_domain = static_cast<int>(d);
    }
    if (short_domain < 0) return;
    const int flops = longest_half[short_domain];

    ChainQuota* giver = nullptr;
    for (ChainQuota& quota : quotas) {
      int* piece = piece_of(quota, short_domain);
      if (piece && *piece >= 2 * flops && (!giver || *piece > *piece_of(*giver, short_domain))) giver = &quota;
    }
    ChainQuota* taker = nullptr;
    int swapped = -1, swapped_size = 0;
    for (ChainQuota& quota : quotas) {
      const int* own = piece_of(quota, short_domain);
      if (own && *own >= flops) continue;
      for (const auto& piece : quota.pieces) {
        if (piece.first != short_domain && piece.second > flops && piece.second > swapped_size) {
          taker = &quota;
          swapped = piece.first;
          swapped_size = piece.second;
        }
      }
    }
    if (!giver || !taker) return;
    *piece_of(*giver, short_domain) -= flops;
    add(*giver, swapped, flops);
    *piece_of(*taker, swapped) -= flops;
    add(*taker, short_domain, flops);
  }
}

class Partitioner {
 public:
  Partitioner(const Problem& problem, const ObstacleMap& obstacles, std::uint64_t seed)
      : problem_(problem), obstacles_(obstacles), seed_(seed) {
    for (const Element& element : problem.elements) centre_.push_back(midpoint(element.entry, element.exit));
  }

  std::vector<std::vector<int>> run(const std::vector<ChainQuota>& quotas, const std::vector<std::string>& domains);

 private:
  bool pick_exact(const std::vector<int>& sorted, int target, int minimum_half, int maximum_half,
                  std::vector<int>& picked, std::vector<int>& rest) const;
  bool pick_packable(const std::vector<int>& sorted, const std::vector<int>& picked_slots,
                     const std::vector<int>& rest_slots, int minimum_half, int maximum_half, std::vector<int>& picked,
                     std::vector<int>& rest) const;
  bool packable(const std::vector<int>& items, std::vector<int> capacity) const;
  void bisect(const std::vector<int>& items, const std::vector<int>& slots, const std::string& domain);
  double spread(const std::vector<int>& items) const;
  void sort_by(std::vector<int>& items, const std::vector<double>& key) const;
  bool half(int element) const { return problem_.elements[element].half_cycle(); }
  int length(int element) const { return problem_.elements[element].length(); }

  const Problem& problem_;
  const ObstacleMap& obstacles_;
  std::uint64_t seed_;
  std::vector<Point> centre_;
  std::vector<int> target_;
  std::vector<std::vector<int>> result_;
};

void Partitioner::sort_by(std::vector<int>& items, const std::vector<double>& key) const {
  std::vector<size_t> order(items.size());
  for (size_t i = 0; i < order.size(); ++i) order[i] = i;
  std::sort(order.begin(), order.end(), [&](size_t a, size_t b) {
    if (key[a] != key[b]) return key[a] < key[b];
    std::uint64_t tie_a = mix_hash(seed_, items[a], 0), tie_b = mix_hash(seed_, items[b], 0);
    if (tie_a != tie_b) return tie_a < tie_b;
    return items[a] < items[b];
  });
  std::vector<int> sorted;
  sorted.reserve(items.size());
  for (size_t i : order) sorted.push_back(items[i]);
  items.swap(sorted);
}

// Takes elements in the given preference order until their lengths sum to the target exactly. A subset sum over the
// segments repairs the rare case where the greedy pass is blocked by long segments.
bool Partitioner::pick_exact(const std::vector<int>& sorted, int target, int minimum_half, int maximum_half,
                             std::vector<int>& picked, std::vector<int>& rest) const {
  std::vector<char> chosen(sorted.size(), 0);
  int remaining = target;
  int halves = 0;
  for (size_t i = 0; i < sorted.size() && halves < minimum_half; ++i) {
    if (half(sorted[i]) && length(sorted[i]) <= remaining) {
      chosen[i] = 1;
      remaining -= length(sorted[i]);
      ++halves;
    }
  }
  if (halves < minimum_half) return false;
  for (size_t i = 0; i < sorted.size() && remaining > 0; ++i) {
    if (chosen[i] || length(sorted[i]) > remaining) continue;
    if (half(sorted[i]) && halves >= maximum_half) continue;
    chosen[i] = 1;
    remaining -= length(sorted[i]);
    if (half(sorted[i])) ++halves;
  }

  if (remaining != 0) {
    std::fill(chosen.begin(), chosen.end(), 0);
    std::vector<size_t> lone, segments;
    for (size_t i = 0; i < sorted.size(); ++i) (length(sorted[i]) == 1 ? lone : segments).push_back(i);
    std::vector<int> reached_by(target + 1, -1);
    reached_by[0] = static_cast<int>(segments.size());
    for (size_t s = 0; s < segments.size(); ++s) {
      int size = length(sorted[segments[s]]);
      for (int sum = target; sum >= size; --sum) {
        if (reached_by[sum] < 0 && reached_by[sum - size] >= 0) reached_by[sum] = static_cast<int>(s);
      }
    }
    int sum = -1;
    for (int candidate = target; candidate >= 0; --candidate) {
      if (reached_by[candidate] >= 0 && target - candidate <= static_cast<int>(lone.size())) {
        sum = candidate;
        break;
      }
    }
    if (sum < 0) return false;
    halves = 0;
    for (int at = sum; at > 0;) {
      size_t s = segments[reached_by[at]];
      chosen[s] = 1;
      if (half(sorted[s])) ++halves;
      at -= length(sorted[s]);
    }
    for (int k = 0; k < target - sum; ++k) chosen[lone[k]] = 1;
    if (halves < minimum_half || halves > maximum_half) return false;
  }

  picked.clear();
  rest.clear();
  for (size_t i = 0; i < sorted.size(); ++i) (chosen[i] ? picked : rest).push_back(sorted[i]);
  return true;
}

// Whether the segments fit the chain lengths, placed longest first into the emptiest chain; lone flops fill the rest
bool Partitioner::packable(const std::vector<int>& items, std::vector<int> capacity) const {
  std::vector<int> lengths;
  for (int element : items) {
    if (length(element) > 1) lengths.push_back(length(element));
  }
  std::sort(lengths.rbegin(), lengths.rend());
  for (int size : lengths) {
    auto roomiest = std::max_element(capacity.begin(), capacity.end());
    if (roomiest == capacity.end() || *roomiest < size) return false;
    *roomiest -= size;
  }
  return true;
}

// An exact pick whose both sides still pack into their chains. A segment that does not fit its side is moved to the
// front or the back of the preference order and the pick is made again.
bool Partitioner::pick_packable(const std::vector<int>& sorted, const std::vector<int>& picked_slots,
                                const std::vector<int>& rest_slots, int minimum_half, int maximum_half,
                                std::vector<int>& picked, std::vector<int>& rest) const {
  int target = 0;
  for (int slot : picked_slots) target += target_[slot];
  std::vector<int> capacity_picked, capacity_rest;
  for (int slot : picked_slots) capacity_picked.push_back(target_[slot]);
  for (int slot : rest_slots) capacity_rest.push_back(target_[slot]);

  std::vector<int> order = sorted;
  for (int attempt = 0; attempt < 16; ++attempt) {
    if (!pick_exact(order, target, minimum_half, maximum_half, picked, rest)) return false;
    const bool picked_fits = packable(picked, capacity_picked);
    const bool rest_fits = packable(rest, capacity_rest);
    if (picked_fits && rest_fits) return true;

    // longest segment of the side that does not pack goes to the other side
    const std::vector<int>& side = rest_fits ? picked : rest;
    int moved = -1;
    for (int element : side) {
      if (length(element) > 1 && (moved < 0 || length(element) > length(moved))) moved = element;
    }
    if (moved < 0) return false;
    order.erase(std::find(order.begin(), order.end(), moved));
    if (rest_fits) {
      order.push_back(moved);
    } else {
      order.insert(order.begin(), moved);
    }
  }
  return false;
}

// Sum of distances around the obstacles from the element nearest the median point
double Partitioner::spread(const std::vector<int>& items) const {
  if (items.empty()) return 0.0;
  std::vector<double> xs, ys;
  for (int element : items) {
    xs.push_back(centre_[element].x);
    ys.push_back(centre_[element].y);
  }
  std::nth_element(xs.begin(), xs.begin() + xs.size() / 2, xs.end());
  std::nth_element(ys.begin(), ys.begin() + ys.size() / 2, ys.end());
  const Point median{xs[xs.size() / 2], ys[ys.size() / 2]};
  int centre = items.front();
  for (int element : items) {
    if (manhattan(centre_[element], median) < manhattan(centre_[centre], median)) centre = element;
  }
  double total = 0.0;
  for (int element : items) total += obstacles_.distance(centre_[centre], centre_[element]);
  return total;
}

void Partitioner::bisect(const std::vector<int>& items, const std::vector<int>& slots, const std::string& domain) {
  if (slots.size() == 1) {
    result_[slots.front()] = items;
    return;
  }
  const std::vector<int> left_slots(slots.begin(), slots.begin() + slots.size() / 2);
  const std::vector<int> right_slots(slots.begin() + slots.size() / 2, slots.end());
  int left_target = 0;
  for (int slot : left_slots) left_target += target_[slot];
  int halves = 0;
  for (int element : items) halves += half(element) ? 1 : 0;
  const int minimum_half = std::max(0, halves - static_cast<int>(right_slots.size()));
  const int maximum_half = std::min(static_cast<int>(left_slots.size()), halves);

  // cut candidates: across x, across y, and between two seeds by distance around the obstacles
  double low_x = std::numeric_limits<double>::max(), high_x = -low_x, low_y = low_x, high_y = -low_x;
  for (int element : items) {
    low_x = std::min(low_x, centre_[element].x);
    high_x = std::max(high_x, centre_[element].x);
    low_y = std::min(low_y, centre_[element].y);
    high_y = std::max(high_y, centre_[element].y);
  }
  const bool wide = high_x - low_x >= high_y - low_y;
  const Point low_end = wide ? Point{low_x, (low_y + high_y) / 2} : Point{(low_x + high_x) / 2, low_y};
  const Point high_end = wide ? Point{high_x, (low_y + high_y) / 2} : Point{(low_x + high_x) / 2, high_y};
  int low_seed = items.front(), high_seed = items.front();
  for (int element : items) {
    if (manhattan(centre_[element], low_end) < manhattan(centre_[low_seed], low_end)) low_seed = element;
    if (manhattan(centre_[element], high_end) < manhattan(centre_[high_seed], high_end)) high_seed = element;
  }

  std::vector<int> best_left, best_right, left, right;
  double best_spread = std::numeric_limits<double>::infinity();
  for (int cut = 0; cut < 3; ++cut) {
    std::vector<double> key;
    for (int element : items) {
      const Point& point = centre_[element];
      if (cut == 0) {
        key.push_back(point.x);
      } else if (cut == 1) {
        key.push_back(point.y);
      } else {
        key.push_back(obstacles_.distance(centre_[low_seed], point) - obstacles_.distance(centre_[high_seed], point));
      }
    }
    std::vector<int> sorted = items;
    sort_by(sorted, key);
    if (!pick_packable(sorted, left_slots, right_slots, minimum_half, maximum_half, left, right)) continue;
    double total = spread(left) + spread(right);
    if (total < best_spread) {
      best_spread = total;
      best_left = left;
      best_right = right;
    }
  }
  if (best_spread == std::numeric_limits<double>::infinity()) {
    throw InputError("segment lengths do not fit the chain lengths", "domain " + domain);
  }
  bisect(best_left, left_slots, domain);
  bisect(best_right, right_slots, domain);
}

std::vector<std::vector<int>> Partitioner::run(const std::vector<ChainQuota>& quotas,
                                               const std::vector<std::string>& domains) {
  result_.assign(quotas.size(), {});
  target_.assign(quotas.size(), 0);
  for (size_t slot = 0; slot < quotas.size(); ++slot) target_[slot] = quotas[slot].length;
  std::vector<std::vector<int>> pool(domains.size());
  for (size_t element = 0; element < problem_.elements.size(); ++element) {
    auto found = std::lower_bound(domains.begin(), domains.end(), problem_.elements[element].entry_domain);
    pool[found - domains.begin()].push_back(static_cast<int>(element));
  }

  // mixed chains take the elements nearest a corner of the block, so their parts lie together
  double low_x = std::numeric_limits<double>::max(), high_x = -low_x, low_y = low_x, high_y = -low_x;
  for (const Point& point : centre_) {
    low_x = std::min(low_x, point.x);
    high_x = std::max(high_x, point.x);
    low_y = std::min(low_y, point.y);
    high_y = std::max(high_y, point.y);
  }
  const std::vector<Point> anchors{{low_x, low_y},
                                   {high_x, high_y},
                                   {high_x, low_y},
                                   {low_x, high_y},
                                   {(low_x + high_x) / 2, (low_y + high_y) / 2}};
  // chains still open to each domain, for the half-cycle segments that a mixed chain must take
  std::vector<int> open_chains(domains.size(), 0);
  for (const ChainQuota& quota : quotas) {
    for (const auto& piece : quota.pieces) ++open_chains[piece.first];
  }
  int mixed = 0;
  for (size_t slot = 0; slot < quotas.size(); ++slot) {
    target_[slot] = quotas[slot].length;
    if (quotas[slot].pieces.size() == 1) continue;
    const Point anchor = anchors[mixed++ % anchors.size()];

    // a piece whose domain has no later chain for one of its half-cycle segments goes first and takes the slot
    std::vector<std::pair<int, int>> pieces = quotas[slot].pieces;
    std::vector<int> need(domains.size(), 0);
    for (const auto& piece : pieces) {
      int pooled = 0;
      for (int element : pool[piece.first]) pooled += half(element) ? 1 : 0;
      need[piece.first] = std::max(0, pooled - (open_chains[piece.first] - 1));
    }
    std::stable_sort(pieces.begin(), pieces.end(),
                     [&](const auto& a, const auto& b) { return need[a.first] > need[b.first]; });
    int reserved = 0;
    for (const auto& piece : pieces) reserved += need[piece.first] > 0 ? 1 : 0;

    int halves = 0;
    for (const auto& piece : pieces) {
      std::vector<int>& items = pool[piece.first];
      std::vector<double> key;
      for (int element : items) key.push_back(obstacles_.distance(anchor, centre_[element]));
      sort_by(items, key);
      --open_chains[piece.first];
      const bool needy = need[piece.first] > 0;
      const int maximum_half = halves > 0 || (!needy && reserved > 0) ? 0 : 1;
      const int minimum_half = std::min(maximum_half, need[piece.first]);

      // this piece, and every later piece and chain of the domain, as slots of their own
      std::vector<int> piece_slot{static_cast<int>(target_.size())};
      target_.push_back(piece.second);
      std::vector<int> later_slots;
      for (size_t other = 0; other < quotas.size(); ++other) {
        const bool pure = quotas[other].pieces.size() == 1;
        if (!pure && other <= slot) continue;
        for (const auto& later : quotas[other].pieces) {
          if (later.first != piece.first) continue;
          later_slots.push_back(static_cast<int>(target_.size()));
          target_.push_back(later.second);
        }
      }
      std::vector<int> picked, rest;
      const bool found = pick_packable(items, piece_slot, later_slots, minimum_half, maximum_half, picked, rest);
      target_.resize(quotas.size());
      if (!found) {
        throw InputError("segment lengths do not fit the chain lengths", "domain " + domains[piece.first]);
      }
      for (int element : picked) halves += half(element) ? 1 : 0;
      result_[slot].insert(result_[slot].end(), picked.begin(), picked.end());
      items.swap(rest);
    }
  }

  for (size_t d = 0; d < domains.size(); ++d) {
    std::vector<int> slots;
    for (size_t slot = 0; slot < quotas.size(); ++slot) {
      if (quotas[slot].pieces.size() == 1 && quotas[slot].pieces.front().first == static_cast<int>(d)) {
        slots.push_back(static_cast<int>(slot));
      }
    }
    if (slots.empty()) continue;
    bisect(pool[d], slots, domains[d]);
  }
  for (std::vector<int>& chain : result_) {
    std::sort(chain.begin(), chain.end());
    std::vector<int> halves;
    for (int element : chain) {
      if (half(element)) halves.push_back(element);
    }
    if (halves.size() > 1) {
      throw InputError("falling-entry rising-exit segments do not spread one to a chain",
                       describe_element(problem_.elements[halves[0]]) + " and " +
                           describe_element(problem_.elements[halves[1]]));
    }
  }
  return result_;
}

class ChainOrderer {
 public:
  ChainOrderer(const Problem& problem, const ObstacleMap& obstacles, const std::vector<int>& elements,
               std::uint64_t seed)
      : problem_(problem), obstacles_(obstacles), local_(make_local_chain(problem, elements)), seed_(seed) {}

  void first_order();
  void order_with_ports(const Port* scan_in, const Port* scan_out);
  const std::vector<int>& order() const { return order_; }
  std::vector<int> global_order() const {
    std::vector<int> result;
    for (int element : order_) result.push_back(local_.global[element]);
    return result;
  }
  double head_cost(const Port& port) const {
    return obstacles_.distance(port.position, problem_.elements[local_.global[order_.front()]].entry);
  }
  double tail_cost(const Port& port) const {
    return obstacles_.distance(problem_.elements[local_.global[order_.back()]].exit, port.position);
  }

 private:
  HopCost cost_function(const Port* scan_in, const Port* scan_out) const;

  const Problem& problem_;
  const ObstacleMap& obstacles_;
  LocalChain local_;
  std::uint64_t seed_;
  std::vector<int> order_;
};

HopCost ChainOrderer::cost_function(const Port* scan_in, const Port* scan_out) const {
  return [this, scan_in, scan_out](int from, int to) -> double {
    if (from < 0 && to < 0) return 0.0;
    if (from < 0) return scan_in ? obstacles_.distance(scan_in->position, problem_.elements[local_.global[to]].entry) : 0.0;
    if (to < 0) return scan_out ? obstacles_.distance(problem_.elements[local_.global[from]].exit, scan_out->position) : 0.0;
    return obstacles_.distance(problem_.elements[local_.global[from]].exit, problem_.elements[local_.global[to]].entry);
  };
}

void ChainOrderer::first_order() {
  std::vector<int> all(local_.global.size());
  for (size_t i = 0; i < all.size(); ++i) all[i] = static_cast<int>(i);
  std::vector<Group> groups = make_groups(all, local_.edge_class, local_.domain);
  HopCost cost = cost_function(nullptr, nullptr);
  for (Group& group : groups) group.path = greedy_path(group.path, local_.centre, cost, seed_);
  order_ = arrange_groups(groups, cost);
  improve(order_, group_index(groups, all.size()), group_neighbours(groups, local_.centre, 8), cost);
}

void ChainOrderer::order_with_ports(const Port* scan_in, const Port* scan_out) {
  std::vector<Group> groups = make_groups(order_, local_.edge_class, local_.domain);
  HopCost cost = cost_function(scan_in, scan_out);
  order_ = arrange_groups(groups, cost);
  improve(order_, group_index(groups, order_.size()), group_neighbours(groups, local_.centre, 8), cost);
}

}  // namespace

Plan run_form(const Problem& problem, StepTimes& times) {
  const ObstacleMap obstacles(problem.obstacles);
  const std::uint64_t seed = static_cast<std::uint64_t>(problem.design.seed);
  const int chains = problem.design.chains;

  // allocate
  auto start = Clock::now();
  std::map<std::string, int> flops_by_domain;
  for (const Element& element : problem.elements) flops_by_domain[element.entry_domain] += element.length();
  std::vector<std::string> domains;
  std::vector<int> domain_flops;
  for (const auto& entry : flops_by_domain) {
    domains.push_back(entry.first);
    domain_flops.push_back(entry.second);
  }
  std::vector<ChainQuota> quotas = allocate_chains(domain_flops, chains);
  std::vector<int> halves(domains.size(), 0), longest_half(domains.size(), 0);
  for (const Element& element : problem.elements) {
    if (!element.half_cycle()) continue;
    const size_t d = std::lower_bound(domains.begin(), domains.end(), element.entry_domain) - domains.begin();
    ++halves[d];
    longest_half[d] = std::max(longest_half[d], element.length());
  }
  spread_half_cycles(quotas, halves, longest_half);
  times.steps.push_back({"allocate", seconds_since(start)});

  // partition
  start = Clock::now();
  Partitioner partitioner(problem, obstacles, seed);
  std::vector<std::vector<int>> members = partitioner.run(quotas, domains);
  times.steps.push_back({"partition", seconds_since(start)});

  // order
  start = Clock::now();
  std::vector<ChainOrderer> orderers;
  for (const std::vector<int>& chain : members) orderers.emplace_back(problem, obstacles, chain, seed);
  for (ChainOrderer& orderer : orderers) orderer.first_order();
  times.steps.push_back({"order", seconds_since(start)});

  // match ports, then order again against them
  start = Clock::now();
  const std::vector<PortPair> pairs = port_pairs(problem);
  std::vector<int> assigned;
  for (int round = 0; round < 3; ++round) {
    std::vector<std::vector<double>> cost(chains, std::vector<double>(pairs.size(), 0.0));
    for (int c = 0; c < chains; ++c) {
      for (size_t p = 0; p < pairs.size(); ++p) {
        cost[c][p] = orderers[c].head_cost(*pairs[p].scan_in) + orderers[c].tail_cost(*pairs[p].scan_out);
      }
    }
    std::vector<int> next = assign_minimum_cost(cost);
    if (next == assigned) break;
    assigned = next;
    for (int c = 0; c < chains; ++c) {
      orderers[c].order_with_ports(pairs[assigned[c]].scan_in, pairs[assigned[c]].scan_out);
    }
  }
  times.steps.push_back({"match", seconds_since(start)});

  for (int c = 0; c < chains; ++c) {
    std::vector<int> order = orderers[c].global_order();
    std::sort(order.begin(), order.end());
    if (order != members[c]) throw std::logic_error("chain order lost or repeated an element");
  }

  // plan, chains named in port pair order
  std::vector<int> by_pair(chains);
  for (int c = 0; c < chains; ++c) by_pair[c] = c;
  std::sort(by_pair.begin(), by_pair.end(), [&](int a, int b) { return assigned[a] < assigned[b]; });
  Plan plan;
  plan.sections = {"chains", "hops", "lockups", "delays", "unfixed"};
  for (int rank = 0; rank < chains; ++rank) {
    const int c = by_pair[rank];
    const PortPair& pair = pairs[assigned[c]];
    const std::vector<int> order = orderers[c].global_order();
    PlanChain chain;
    chain.name = "chain_" + std::to_string(rank);
    chain.scan_in = pair.scan_in->name;
    chain.scan_out = pair.scan_out->name;
    for (int element : order) {
      chain.elements.push_back(std::to_string(problem.elements[element].id));
      chain.length += problem.elements[element].length();
    }
    for (size_t position = 0; position <= order.size(); ++position) {
      PlanHop hop;
      hop.chain = chain.name;
      hop.position = static_cast<int>(position);
      if (position == 0) {
        const Element& to = problem.elements[order.front()];
        hop.from = pair.scan_in->name;
        hop.to = std::to_string(to.id);
        hop.edges = "in";
        hop.length = obstacles.distance(pair.scan_in->position, to.entry);
      } else if (position == order.size()) {
        const Element& from = problem.elements[order.back()];
        hop.from = std::to_string(from.id);
        hop.to = pair.scan_out->name;
        hop.edges = "out";
        hop.length = obstacles.distance(from.exit, pair.scan_out->position);
      } else {
        const Element& from = problem.elements[order[position - 1]];
        const Element& to = problem.elements[order[position]];
        hop.from = std::to_string(from.id);
        hop.to = std::to_string(to.id);
        hop.edges = hop_edges(from, to);
        hop.length = obstacles.distance(from.exit, to.entry);
      }
      plan.hops.push_back(hop);
    }
    plan.chains.push_back(std::move(chain));
  }
  return plan;
}

}  // namespace ladysmith
