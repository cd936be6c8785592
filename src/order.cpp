#include "order.hpp"

#include <algorithm>
#include <cmath>
#include <deque>
#include <limits>
#include <numeric>
#include <stdexcept>

#include "geometry.hpp"

namespace ladysmith {

std::uint64_t mix_hash(std::uint64_t seed, std::uint64_t a, std::uint64_t b) {
  std::uint64_t value = seed * 0x9E3779B97F4A7C15ull ^ (a + 0x632BE59BD9B4E019ull) * 0xBF58476D1CE4E5B9ull ^
                        (b + 0x85157AF5ull) * 0x94D049BB133111EBull;
  value ^= value >> 30;
  value *= 0xBF58476D1CE4E5B9ull;
  value ^= value >> 27;
  value *= 0x94D049BB133111EBull;
  value ^= value >> 31;
  return value;
}

bool LengthCap::allows(double before, double after, double gain) const {
  const double slack = 1e-9 * (1.0 + std::fabs(limit));
  return after <= limit + slack || after <= before + slack || gain >= exempt_gain;
}

double path_cost(const std::vector<int>& order, const HopCost& cost) {
  if (order.empty()) return 0.0;
  double total = cost(-1, order.front()) + cost(order.back(), -1);
  for (size_t i = 1; i < order.size(); ++i) total += cost(order[i - 1], order[i]);
  return total;
}

namespace {

struct Candidate {
  double cost;
  std::uint64_t tie;
  int from;
  int to;
};

bool candidate_before(const Candidate& a, const Candidate& b) {
  if (a.cost != b.cost) return a.cost < b.cost;
  if (a.tie != b.tie) return a.tie < b.tie;
  if (a.from != b.from) return a.from < b.from;
  return a.to < b.to;
}

int find_root(std::vector<int>& parent, int node) {
  while (parent[node] != node) {
    parent[node] = parent[parent[node]];
    node = parent[node];
  }
  return node;
}

}  // namespace

std::vector<int> greedy_path(const std::vector<int>& items, const std::vector<Point>& positions, const HopCost& cost,
                             std::uint64_t seed) {
  const int size = static_cast<int>(items.size());
  if (size <= 1) return items;

  std::vector<Point> points(size);
  for (int i = 0; i < size; ++i) points[i] = positions[items[i]];
  std::vector<std::vector<int>> near = nearest_neighbours(points, 10);

  std::vector<Candidate> candidates;
  candidates.reserve(static_cast<size_t>(size) * 20);
  auto add = [&](int from, int to) {
    candidates.push_back({cost(items[from], items[to]), mix_hash(seed, items[from], items[to]), from, to});
  };
  for (int a = 0; a < size; ++a) {
    for (int b : near[a]) {
      add(a, b);
      add(b, a);
    }
  }
  std::sort(candidates.begin(), candidates.end(),
            [](const Candidate& a, const Candidate& b) { return a.from != b.from ? a.from < b.from : a.to < b.to; });
  candidates.erase(std::unique(candidates.begin(), candidates.end(),
                               [](const Candidate& a, const Candidate& b) { return a.from == b.from && a.to == b.to; }),
                   candidates.end());

  std::vector<int> next(size, -1), previous(size, -1), parent(size);
  std::iota(parent.begin(), parent.end(), 0);
  int fragments = size;
  auto accept = [&](std::vector<Candidate>& list) {
    std::sort(list.begin(), list.end(), candidate_before);
    for (const Candidate& candidate : list) {
      if (fragments == 1) break;
      if (next[candidate.from] != -1 || previous[candidate.to] != -1) continue;
      int root_from = find_root(parent, candidate.from);
      int root_to = find_root(parent, candidate.to);
      if (root_from == root_to) continue;
      next[candidate.from] = candidate.to;
      previous[candidate.to] = candidate.from;
      parent[root_to] = root_from;
      --fragments;
    }
  };
  accept(candidates);

  // join the fragments, tail to head
  while (fragments > 1) {
    std::vector<int> heads, tails;
    for (int i = 0; i < size; ++i) {
      if (previous[i] == -1) heads.push_back(i);
      if (next[i] == -1) tails.push_back(i);
    }
    std::vector<Candidate> joins;
    if (heads.size() <= 1500) {
      for (int tail : tails) {
        for (int head : heads) {
          if (find_root(parent, tail) != find_root(parent, head)) {
            joins.push_back({cost(items[tail], items[head]), mix_hash(seed, items[tail], items[head]), tail, head});
          }
        }
      }
    } else {
      std::vector<int> ends = heads;
      ends.insert(ends.end(), tails.begin(), tails.end());
      std::vector<Point> end_points;
      for (int end : ends) end_points.push_back(points[end]);
      std::vector<std::vector<int>> end_near = nearest_neighbours(end_points, 12);
      for (size_t a = 0; a < ends.size(); ++a) {
        for (int b : end_near[a]) {
          int from = ends[a], to = ends[b];
          for (int turn = 0; turn < 2; ++turn, std::swap(from, to)) {
            if (next[from] == -1 && previous[to] == -1 && find_root(parent, from) != find_root(parent, to)) {
              joins.push_back({cost(items[from], items[to]), mix_hash(seed, items[from], items[to]), from, to});
            }
          }
        }
      }
      if (joins.empty()) {
        // neighbours all inside their own fragments, so join the first two fragments outright
        int tail = tails.front();
        for (int head : heads) {
          if (find_root(parent, tail) != find_root(parent, head)) {
            joins.push_back({0.0, 0, tail, head});
            break;
          }
        }
      }
    }
    accept(joins);
  }

  std::vector<int> path;
  int start = 0;
  while (previous[start] != -1) start = previous[start];
  for (int node = start; node != -1; node = next[node]) path.push_back(items[node]);
  return path;
}

std::vector<Group> make_groups(const std::vector<int>& order, const std::vector<EdgeClass>& edge_class,
                               const std::vector<std::string>& domain) {
  std::vector<Group> groups;
  for (int element : order) {
    Group* group = nullptr;
    for (Group& candidate : groups) {
      if (candidate.edge_class == edge_class[element] && candidate.domain == domain[element] &&
          edge_class[element] != EdgeClass::half_cycle) {
        group = &candidate;
      }
    }
    if (!group) {
      groups.push_back(Group{edge_class[element], domain[element], {}});
      group = &groups.back();
    }
    group->path.push_back(element);
  }
  std::stable_sort(groups.begin(), groups.end(), [](const Group& a, const Group& b) {
    if (a.edge_class != b.edge_class) return a.edge_class < b.edge_class;
    return a.domain < b.domain;
  });
  return groups;
}

namespace {

void permutations(std::vector<int> items, const std::function<bool(const std::vector<int>&)>& allowed,
                  std::vector<std::vector<int>>& result) {
  std::sort(items.begin(), items.end());
  do {
    if (allowed(items)) result.push_back(items);
  } while (std::next_permutation(items.begin(), items.end()));
}

}  // namespace

std::vector<int> arrange_groups(const std::vector<Group>& groups, const HopCost& cost, LengthCap* cap) {
  std::vector<int> falling, rising;
  int half_cycle = -1;
  for (size_t i = 0; i < groups.size(); ++i) {
    if (groups[i].edge_class == EdgeClass::falling) falling.push_back(static_cast<int>(i));
    if (groups[i].edge_class == EdgeClass::rising) rising.push_back(static_cast<int>(i));
    if (groups[i].edge_class == EdgeClass::half_cycle) {
      if (half_cycle >= 0) throw std::logic_error("two falling-entry rising-exit segments in one chain");
      half_cycle = static_cast<int>(i);
    }
  }
  const std::string bridge = half_cycle >= 0 ? groups[half_cycle].domain : std::string();

  // The half-cycle segment keeps its own domain contiguous on both sides of the edge boundary.
  auto falling_allowed = [&](const std::vector<int>& order) {
    if (half_cycle < 0) return true;
    for (size_t i = 0; i + 1 < order.size(); ++i) {
      if (groups[order[i]].domain == bridge) return false;
    }
    return true;
  };
  auto rising_allowed = [&](const std::vector<int>& order) {
    if (half_cycle < 0) return true;
    for (size_t i = 1; i < order.size(); ++i) {
      if (groups[order[i]].domain == bridge) return false;
    }
    return true;
  };

  const size_t count = groups.size();
  std::vector<double> forward(count, 0.0), backward(count, 0.0);
  std::vector<double> forward_length(count, 0.0), backward_length(count, 0.0);
  auto hop_length = [&](int from, int to) { return cap ? cap->length(from, to) : 0.0; };
  for (size_t g = 0; g < count; ++g) {
    const std::vector<int>& path = groups[g].path;
    for (size_t i = 1; i < path.size(); ++i) {
      forward[g] += cost(path[i - 1], path[i]);
      backward[g] += cost(path[i], path[i - 1]);
      forward_length[g] += hop_length(path[i - 1], path[i]);
      backward_length[g] += hop_length(path[i], path[i - 1]);
    }
  }
  auto first = [&](int g, bool reversed) { return reversed ? groups[g].path.back() : groups[g].path.front(); };
  auto last = [&](int g, bool reversed) { return reversed ? groups[g].path.front() : groups[g].path.back(); };

  std::vector<std::vector<int>> falling_orders, rising_orders;
  const bool small = falling.size() <= 4 && rising.size() <= 4 && count <= 9;
  if (small) {
    permutations(falling, falling_allowed, falling_orders);
    permutations(rising, rising_allowed, rising_orders);
  }
  if (falling_orders.empty()) {
    std::vector<int> order = falling;
    std::stable_partition(order.begin(), order.end(), [&](int g) { return groups[g].domain != bridge; });
    falling_orders.push_back(order);
  }
  if (rising_orders.empty()) {
    std::vector<int> order = rising;
    std::stable_partition(order.begin(), order.end(), [&](int g) { return groups[g].domain == bridge; });
    rising_orders.push_back(order);
  }

  using Arrangement = std::pair<std::vector<int>, std::vector<bool>>;
  CappedChoice<Arrangement> choice(cap);
  auto consider = [&](double total, double length, const std::vector<int>& sequence, const std::vector<bool>& reversed) {
    choice.offer(total, length, [&]() { return Arrangement{sequence, reversed}; });
  };
  for (const std::vector<int>& falling_order : falling_orders) {
    for (const std::vector<int>& rising_order : rising_orders) {
      std::vector<int> sequence = falling_order;
      if (half_cycle >= 0) sequence.push_back(half_cycle);
      sequence.insert(sequence.end(), rising_order.begin(), rising_order.end());
      const size_t length = sequence.size();
      if (length <= 12) {
        std::vector<bool> reversed(length, false);
        for (unsigned mask = 0; mask < (1u << length); ++mask) {
          double total = 0.0, wire = 0.0;
          int previous = -1;
          bool legal = true;
          for (size_t i = 0; i < length; ++i) {
            int g = sequence[i];
            reversed[i] = (mask >> i) & 1u;
            if (reversed[i] && groups[g].path.size() == 1) {
              legal = false;
              break;
            }
            total += cost(previous, first(g, reversed[i])) + (reversed[i] ? backward[g] : forward[g]);
            wire += hop_length(previous, first(g, reversed[i])) +
                    (reversed[i] ? backward_length[g] : forward_length[g]);
            previous = last(g, reversed[i]);
          }
          if (!legal) continue;
          total += cost(previous, -1);
          wire += hop_length(previous, -1);
          consider(total, wire, sequence, reversed);
        }
      } else {
        // too many groups to try every direction, so choose each in turn
        double total = 0.0, wire = 0.0;
        int previous = -1;
        std::vector<bool> reversed(length, false);
        for (size_t i = 0; i < length; ++i) {
          int g = sequence[i];
          double ahead = cost(previous, first(g, false)) + forward[g];
          double behind = cost(previous, first(g, true)) + backward[g];
          reversed[i] = behind < ahead;
          total += reversed[i] ? behind : ahead;
          wire += hop_length(previous, first(g, reversed[i])) +
                  (reversed[i] ? backward_length[g] : forward_length[g]);
          previous = last(g, reversed[i]);
        }
        total += cost(previous, -1);
        wire += hop_length(previous, -1);
        consider(total, wire, sequence, reversed);
      }
    }
  }

  const std::vector<int>& best_sequence = choice.chosen()->first;
  const std::vector<bool>& best_reversed = choice.chosen()->second;
  std::vector<int> order;
  for (size_t i = 0; i < best_sequence.size(); ++i) {
    const std::vector<int>& path = groups[best_sequence[i]].path;
    if (best_reversed[i]) {
      order.insert(order.end(), path.rbegin(), path.rend());
    } else {
      order.insert(order.end(), path.begin(), path.end());
    }
  }
  return order;
}

std::vector<std::vector<int>> group_neighbours(const std::vector<Group>& groups, const std::vector<Point>& positions,
                                               int count) {
  std::vector<std::vector<int>> neighbours(positions.size());
  for (const Group& group : groups) {
    std::vector<Point> points;
    for (int element : group.path) points.push_back(positions[element]);
    std::vector<std::vector<int>> near = nearest_neighbours(points, count);
    for (size_t i = 0; i < group.path.size(); ++i) {
      for (int j : near[i]) neighbours[group.path[i]].push_back(group.path[j]);
    }
  }
  return neighbours;
}

void or_opt(std::vector<int>& order, const std::vector<int>& group_of, const std::vector<std::vector<int>>& neighbours,
            const HopCost& cost, LengthCap* cap) {
  const int size = static_cast<int>(order.size());
  if (size < 3) return;
  const int groups = *std::max_element(group_of.begin(), group_of.end()) + 1;

  std::vector<int> position(group_of.size(), -1);
  std::vector<int> group_first(groups), group_last(groups), group_size(groups, 0);
  auto reindex = [&]() {
    std::fill(group_first.begin(), group_first.end(), size);
    std::fill(group_last.begin(), group_last.end(), -1);
    for (int i = 0; i < size; ++i) {
      position[order[i]] = i;
      int g = group_of[order[i]];
      group_first[g] = std::min(group_first[g], i);
      group_last[g] = std::max(group_last[g], i);
    }
  };
  for (int element : order) ++group_size[group_of[element]];
  reindex();

  auto at = [&](int index) { return index < 0 || index >= size ? -1 : order[index]; };
  auto group_at = [&](int index) { return index < 0 || index >= size ? -1 : group_of[order[index]]; };

  std::deque<int> queue(order.begin(), order.end());
  std::vector<char> queued(group_of.size(), 0);
  for (int element : order) queued[element] = 1;
  long long budget = 200LL * size + 10000;
  std::vector<int> slots;
  auto hop_length = [&](int from, int to) { return cap ? cap->length(from, to) : 0.0; };
  double wire = cap ? path_cost(order, cap->length) : 0.0;

  while (!queue.empty() && budget-- > 0) {
    const int element = queue.front();
    queue.pop_front();
    queued[element] = 0;

    for (int length = 1; length <= 3; ++length) {
      const int start = position[element];
      if (start + length > size) break;
      const int g = group_of[element];
      if (group_size[g] <= length) break;
      bool same_group = true;
      for (int k = 1; k < length; ++k) same_group &= group_of[order[start + k]] == g;
      if (!same_group) break;

      const int head = order[start];
      const int tail = order[start + length - 1];
      const int before = at(start - 1);
      const int after = at(start + length);
      double inside_forward = 0.0, inside_backward = 0.0;
      double inside_forward_length = 0.0, inside_backward_length = 0.0;
      for (int k = start + 1; k < start + length; ++k) {
        inside_forward += cost(order[k - 1], order[k]);
        inside_backward += cost(order[k], order[k - 1]);
        inside_forward_length += hop_length(order[k - 1], order[k]);
        inside_backward_length += hop_length(order[k], order[k - 1]);
      }
      const double removal = cost(before, after) - cost(before, head) - cost(tail, after) - inside_forward;
      const double removal_length =
          hop_length(before, after) - hop_length(before, head) - hop_length(tail, after) - inside_forward_length;

      slots.clear();
      for (int end : {head, tail}) {
        for (int near : neighbours[end]) {
          slots.push_back(position[near]);
          slots.push_back(position[near] + 1);
        }
      }
      slots.push_back(group_first[g]);
      slots.push_back(group_last[g] + 1);
      std::sort(slots.begin(), slots.end());
      slots.erase(std::unique(slots.begin(), slots.end()), slots.end());

      // the best move that fits the cap, and whether the best of all was refused
      double best = -1e-6, best_length = 0.0, unbounded = -1e-6;
      bool unbounded_fits = true;
      int best_slot = -1;
      bool best_reversed = false;
      auto offer = [&](double gain, double added_length, int slot, bool reversed) {
        const bool fits = !cap || cap->allows(wire, wire + added_length, -gain);
        if (gain < unbounded) {
          unbounded = gain;
          unbounded_fits = fits;
        }
        if (fits && gain < best) {
          best = gain;
          best_length = added_length;
          best_slot = slot;
          best_reversed = reversed;
        }
      };
      for (int slot : slots) {
        if (slot >= start && slot <= start + length) continue;
        if (group_at(slot - 1) != g && group_at(slot) != g) continue;
        const int left = at(slot - 1);
        const int right = at(slot);
        const double gap = cost(left, right);
        const double ahead = removal + cost(left, head) + inside_forward + cost(tail, right) - gap;
        const double behind = removal + cost(left, tail) + inside_backward + cost(head, right) - gap;
        if (cap) {
          const double gap_length = hop_length(left, right);
          offer(ahead,
                removal_length + hop_length(left, head) + inside_forward_length + hop_length(tail, right) - gap_length,
                slot, false);
          if (length > 1) {
            offer(behind,
                  removal_length + hop_length(left, tail) + inside_backward_length + hop_length(head, right) -
                      gap_length,
                  slot, true);
          }
        } else {
          offer(ahead, 0.0, slot, false);
          if (length > 1) offer(behind, 0.0, slot, true);
        }
      }
      if (cap && !unbounded_fits) ++cap->refused;
      if (best_slot < 0) continue;
      wire += best_length;

      std::vector<int> run(order.begin() + start, order.begin() + start + length);
      if (best_reversed) std::reverse(run.begin(), run.end());
      const int left = at(best_slot - 1);
      const int right = at(best_slot);
      order.erase(order.begin() + start, order.begin() + start + length);
      const int insert_at = best_slot > start ? best_slot - length : best_slot;
      order.insert(order.begin() + insert_at, run.begin(), run.end());
      reindex();
      for (int touched : {before, after, left, right}) {
        if (touched >= 0 && !queued[touched]) {
          queued[touched] = 1;
          queue.push_back(touched);
        }
      }
      for (int touched : run) {
        if (!queued[touched]) {
          queued[touched] = 1;
          queue.push_back(touched);
        }
      }
      break;
    }
  }
}

void two_opt(std::vector<int>& order, const std::vector<int>& group_of, const std::vector<std::vector<int>>& neighbours,
             const HopCost& cost, LengthCap* cap) {
  const int size = static_cast<int>(order.size());
  if (size < 3) return;
  std::vector<int> position(group_of.size(), -1);
  std::vector<double> ahead(size, 0.0), behind(size, 0.0);
  std::vector<double> ahead_length(cap ? size : 0, 0.0), behind_length(cap ? size : 0, 0.0);

  // prefix sums of a hop measure both ways, redone from `first` and shifted beyond `last`
  auto prefix = [&](std::vector<double>& forward, std::vector<double>& backward, const HopCost& measure, int first,
                    int last) {
    const int end = std::min(size - 1, last + 1);
    const double old_forward = forward[end], old_backward = backward[end];
    for (int i = std::max(1, first); i <= end; ++i) {
      forward[i] = forward[i - 1] + measure(order[i - 1], order[i]);
      backward[i] = backward[i - 1] + measure(order[i], order[i - 1]);
    }
    const double shift_forward = forward[end] - old_forward, shift_backward = backward[end] - old_backward;
    for (int i = end + 1; i < size; ++i) {
      forward[i] += shift_forward;
      backward[i] += shift_backward;
    }
  };
  auto reindex = [&](int first, int last) {
    for (int i = first; i <= last; ++i) position[order[i]] = i;
    prefix(ahead, behind, cost, first, last);
    if (cap) prefix(ahead_length, behind_length, cap->length, first, last);
  };
  for (int i = 0; i < size; ++i) position[order[i]] = i;
  reindex(0, size - 1);
  auto at = [&](int index) { return index < 0 || index >= size ? -1 : order[index]; };
  auto hop_length = [&](int from, int to) { return cap ? cap->length(from, to) : 0.0; };
  double wire = cap ? path_cost(order, cap->length) : 0.0;

  long long budget = 50LL * size + 1000;
  bool improved = true;
  while (improved && budget > 0) {
    improved = false;
    for (int p = 0; p < size && budget > 0; ++p) {
      const int element = order[p];
      double best = -1e-6, unbounded = -1e-6;
      bool unbounded_fits = true;
      int best_first = -1, best_last = -1;
      for (int near : neighbours[element]) {
        const int q = position[near];
        // reverse first..last so that `element` and `near` become adjacent
        const int first = q > p ? p + 1 : q;
        const int last = q > p ? q : p - 1;
        if (last - first < 1) continue;
        if (group_of[order[first]] != group_of[order[last]]) continue;
        const int left = at(first - 1), right = at(last + 1);
        const double delta = cost(left, order[last]) + cost(order[first], right) + (behind[last] - behind[first]) -
                             cost(left, order[first]) - cost(order[last], right) - (ahead[last] - ahead[first]);
        if (delta >= best && delta >= unbounded) continue;
        bool fits = true;
        if (cap) {
          const double added = hop_length(left, order[last]) + hop_length(order[first], right) +
                               (behind_length[last] - behind_length[first]) - hop_length(left, order[first]) -
                               hop_length(order[last], right) - (ahead_length[last] - ahead_length[first]);
          fits = cap->allows(wire, wire + added, -delta);
        }
        if (delta < unbounded) {
          unbounded = delta;
          unbounded_fits = fits;
        }
        if (fits && delta < best) {
          best = delta;
          best_first = first;
          best_last = last;
        }
      }
      if (cap && !unbounded_fits) ++cap->refused;
      if (best_first < 0) continue;

      // Prefix sums round off against the large penalty costs, so the chosen move is summed afresh before it is
      // taken. Without this check a false gain can undo and redo one move until the budget runs out.
      const int left = at(best_first - 1), right = at(best_last + 1);
      double before = cost(left, order[best_first]) + cost(order[best_last], right);
      double after = cost(left, order[best_last]) + cost(order[best_first], right);
      double length_before = hop_length(left, order[best_first]) + hop_length(order[best_last], right);
      double length_after = hop_length(left, order[best_last]) + hop_length(order[best_first], right);
      for (int i = best_first + 1; i <= best_last; ++i) {
        before += cost(order[i - 1], order[i]);
        after += cost(order[i], order[i - 1]);
        length_before += hop_length(order[i - 1], order[i]);
        length_after += hop_length(order[i], order[i - 1]);
      }
      if (after >= before - 1e-6) continue;
      if (cap && !cap->allows(wire, wire + length_after - length_before, before - after)) continue;
      wire += length_after - length_before;
      std::reverse(order.begin() + best_first, order.begin() + best_last + 1);
      reindex(best_first, best_last);
      improved = true;
      --budget;
    }
  }
}

void improve(std::vector<int>& order, const std::vector<int>& group_of, const std::vector<std::vector<int>>& neighbours,
             const HopCost& cost, LengthCap* cap) {
  double previous = path_cost(order, cost);
  for (int round = 0; round < 4; ++round) {
    two_opt(order, group_of, neighbours, cost, cap);
    or_opt(order, group_of, neighbours, cost, cap);
    const double now = path_cost(order, cost);
    if (now > previous - 1e-6 * (1.0 + previous)) break;
    previous = now;
  }
}

}  // namespace ladysmith
