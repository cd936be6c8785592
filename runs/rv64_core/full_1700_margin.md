# Full core at 1700 ps with the setup margin: the baseline seeds

The five baseline runs of the margin setting (record "Refreeze of rv64_core at 1700 ps with a setup margin in the
repairs", 55d2cea) were resumed at 15:05 UTC on 2026-12-23 from their tree-stage databases, took global routing with
three cores each, and were routed one at a time with thirteen threads in the order in which they reached the route
lock. Each was then judged by `make judge-rv64_core FLOW=baseline SEED=n` (timing, layout, decks and the scan judge)
and `make logic-rv64_core FLOW=baseline SEED=n`. This record decides review row R9: the functional period stands
where the median of the five baseline seeds closes functional setup at the slow corner.

## Routed baselines

| figure | seed 4 | seed 1 | seed 2 |
|---|---|---|---|
| global-route repair end (setup, flow SDC) | +45.63 ps | +36.15 ps | +51.32 ps |
| detailed route | 73.6 min, 0 violations, peak 23.3 GB | 83.8 min, 0 violations, peak 22.8 GB | 80.7 min, 0 violations, peak 23.2 GB |
| functional setup at SS (signoff) | +0.79 ps | +29.41 ps | +21.05 ps |
| functional hold at FF | +7.13 ps | +9.78 ps | +7.87 ps |
| shift hold at FF, scan paths (scan judge) | +7.13 ps, 0 of 9,941 failing | +9.78 ps, 0 of 9,941 failing | +12.03 ps, 0 of 9,941 failing |
| shift setup at SS, scan paths | +103.21 ps, 0 failing | +96.31 ps, 0 failing | +84.85 ps, 0 failing |
| signoff's shift-mode hold at FF | -2.15 ps on 5 endpoints (staged_data crossing) | -0.02 ps on 1 endpoint (staged_data crossing) | -2.76 ps on 3 endpoints (staged_data crossing) |
| signoff's shift-mode setup at SS | -13.47 ps on 28 endpoints, bus_resp_valid to u_bus_bridge.response_data[55]/D (known issues, "shift-mode setup on bus inputs") | -5.26 ps on 23 endpoints, bus_resp_valid to u_bus_bridge.response_data[49]/D | -10.01 ps on 24 endpoints, bus_resp_valid to u_bus_bridge.response_data[60]/D |
| hold buffers (tree stage, global route) | 6, 86 | 30, 4 | 8, 2 |
| standard-cell area | 8,834.0 um2 | 8,829.5 um2 | 8,847.5 um2 |
| scan wirelength | 33,412.1 um, 3 macro crossings | 31,756.3 um, 4 macro crossings | 31,542.3 um, 3 macro crossings |
| DRC (router), overflow | 0, 0 | 0, 0 | 0, 0 |
| signoff decks | drc and lvs pass (drc on 40 of 196 windows) | drc and lvs pass | drc and lvs pass |
| signoff electrical | fail, slew over the limit on 17 pins at FF in both modes (worst 326.1 ps against 320) | pass | fail, slew over the limit on 62 pins at SS, the predictor's SE pins at 611.5 ps against 320 |
| signoff clocks | open, divider flop clock slew 72.1 ps against 60 at TT | open, clock slew at TT on 10 pins, worst the divider flop at 97.0 ps against 60 | fail, port skew 86.2 ps against 85 at SS (u_core.u_bus_port.staged_data[22]) and clock slew at TT on 7 pins, worst the divider flop at 92.5 ps |
| signoff logic (equiv, rtl, structure, crossings) | pass | pass | pass |

Seed 4 closes functional setup at SS by 0.79 ps, having lost 44.8 ps between the global-route repair's end and
signoff, and seed 1 by 29.41 ps, having lost 6.7 ps. Without the margin these seeds missed by 11.71 and 13.18 ps.
Seed 2 closes by 21.05 ps, having lost 30.3 ps, where it missed by 31.29 ps without the margin.

## Review row R9

Three of the five seeds close functional setup at SS (+0.79, +21.05 and +29.41 ps), so the median of the five is at
least +0.79 ps whatever seeds 3 and 5 give, and the period of 1700 ps with the 50 ps margin stands. This was the
second attempt at the period rule, after the move from 1650 to 1700 ps. Depending on seeds 3 and 5 the median lies
between +0.79 and +29.41 ps, and one seed closes by less than a picosecond, so the baseline closes at this period
with little to spare. Seeds 3 and 5 have finished global routing
(+50.56 and +43.03 ps at the repair's end) and were not routed in this session; the block's record of five routed
and signed-off baselines needs them.

## Unchecked

- Seeds 3 and 5 are not routed.
- Seed 3's detailed route was started and stopped after 13 minutes so that the landing check had the machine.
- The shift-mode setup misses on the bus inputs and the staged_data crossing's shift hold are the block's, in every
  seed, and are in the known issues; no bar covers them.
