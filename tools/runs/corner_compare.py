#!/usr/bin/env python3
"""One corner of a two-corner session against the same corner loaded alone (tools/runs/corner_sessions.tcl)."""
import csv
import sys
from collections import defaultdict

both, alone, corner = sys.argv[1], sys.argv[2], sys.argv[3]
margin = 15.0


def latencies(prefix):
    table = defaultdict(dict)
    with open(prefix + ".latency.tsv") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["corner"] == corner:
                table[(row["clock"], row["edge"], row["side"])][row["pin"]] = float(row["ps"])
    return table


def holds(prefix):
    table = {}
    with open(prefix + ".hold.tsv") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["corner"] == corner:
                table[(row["launch"], row["capture"], row["endpoint"])] = (float(row["slack"]), row["startpoint"])
    return table


print(f"corner {corner}: {both} (both corners) against {alone} (alone)")
print("\nregister clock-pin latency, ps")
print(f"{'clock':9} {'edge':5} {'side':4} {'pins':>5} {'mean both':>10} {'mean alone':>10} {'diff mean':>10} {'diff min':>9} {'diff max':>9}")
first, second = latencies(both), latencies(alone)
for key in sorted(first):
    pins = sorted(set(first[key]) & set(second.get(key, {})))
    if not pins:
        continue
    differences = [first[key][pin] - second[key][pin] for pin in pins]
    mean_first = sum(first[key][pin] for pin in pins) / len(pins)
    mean_second = sum(second[key][pin] for pin in pins) / len(pins)
    print(f"{key[0]:9} {key[1]:5} {key[2]:4} {len(pins):5} {mean_first:10.3f} {mean_second:10.3f} "
          f"{mean_first - mean_second:10.3f} {min(differences):9.3f} {max(differences):9.3f}")

first, second = holds(both), holds(alone)
print(f"\nhold by capture clock (endpoints with slack under 100 ps are listed; below {margin} ps counted)")
print(f"{'launch':9} {'capture':9} {'kind':6} {'worst both':>10} {'worst alone':>11} {'<15 both':>8} {'<15 alone':>9} "
      f"{'<0 both':>7} {'<0 alone':>8} {'only both':>9} {'diff min':>9} {'diff max':>9}")
pairs = sorted({key[:2] for key in first} | {key[:2] for key in second})
for launch, capture in pairs:
    kind = "same" if launch == capture else "cross"
    a = {key[2]: value[0] for key, value in first.items() if key[:2] == (launch, capture)}
    b = {key[2]: value[0] for key, value in second.items() if key[:2] == (launch, capture)}
    common = set(a) & set(b)
    differences = [a[end] - b[end] for end in common]
    under_a = {end for end, slack in a.items() if slack < margin}
    under_b = {end for end, slack in b.items() if slack < margin}
    worst_a = min(a.values()) if a else float("nan")
    worst_b = min(b.values()) if b else float("nan")
    print(f"{launch:9} {capture:9} {kind:6} {worst_a:10.3f} {worst_b:11.3f} {len(under_a):8} {len(under_b):9} "
          f"{sum(v < 0 for v in a.values()):7} {sum(v < 0 for v in b.values()):8} {len(under_a - under_b):9} "
          f"{(min(differences) if differences else 0):9.3f} {(max(differences) if differences else 0):9.3f}")
    for end in sorted(under_a ^ under_b)[:10]:
        print(f"    differs: {end} both {a.get(end, '>=100')} alone {b.get(end, '>=100')}")
