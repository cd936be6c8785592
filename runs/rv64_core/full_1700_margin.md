# Full core at 1700 ps with the setup margin: the baseline seeds

The five baseline runs of the margin setting (record "Refreeze of rv64_core at 1700 ps with a setup margin in the
repairs", 55d2cea) were resumed at 15:05 UTC on 2026-12-23 from their tree-stage databases, took global routing with
three cores each, and were routed one at a time with thirteen threads in the order in which they reached the route
lock. Each was then judged by `make judge-rv64_core FLOW=baseline SEED=n` (timing, layout, decks and the scan judge)
and `make logic-rv64_core FLOW=baseline SEED=n`. This record decides review row R9: the functional period stands
where the median of the five baseline seeds closes functional setup at the slow corner.

## Routed baselines

| figure | seed 4 | seed 1 |
|---|---|---|
| global-route repair end (setup, flow SDC) | +45.63 ps | +36.15 ps |
| detailed route | 73.6 min, 0 violations, peak 23.3 GB | 83.8 min, 0 violations, peak 22.8 GB |
| functional setup at SS (signoff) | +0.79 ps | +29.41 ps |
| functional hold at FF | +7.13 ps | +9.78 ps |
| shift hold at FF, scan paths (scan judge) | +7.13 ps, 0 of 9,941 failing | +9.78 ps, 0 of 9,941 failing |
| shift setup at SS, scan paths | +103.21 ps, 0 failing | +96.31 ps, 0 failing |
| signoff's shift-mode hold at FF | -2.15 ps on 5 endpoints (staged_data crossing) | -0.02 ps on 1 endpoint (staged_data crossing) |
| signoff's shift-mode setup at SS | -13.47 ps on 28 endpoints, bus_resp_valid to u_bus_bridge.response_data[55]/D (known issues, "shift-mode setup on bus inputs") | -5.26 ps on 23 endpoints, bus_resp_valid to u_bus_bridge.response_data[49]/D |
| hold buffers (tree stage, global route) | 6, 86 | 30, 4 |
| standard-cell area | 8,834.0 um2 | 8,829.5 um2 |
| scan wirelength | 33,412.1 um, 3 macro crossings | 31,756.3 um, 4 macro crossings |
| DRC (router), overflow | 0, 0 | 0, 0 |
| signoff decks | drc and lvs pass (drc on 40 of 196 windows) | drc and lvs pass |
| signoff electrical | fail, slew over the limit on 17 pins at FF in both modes (worst 326.1 ps against 320) | pass |
| signoff clocks | open, divider flop clock slew 72.1 ps against 60 at TT | open, clock slew at TT on 10 pins, worst the divider flop at 97.0 ps against 60 |
| signoff logic (equiv, rtl, structure, crossings) | pass | structure, equiv and crossings pass, rtl running at the time of writing |

Seed 4 closes functional setup at SS by 0.79 ps, having lost 44.8 ps between the global-route repair's end and
signoff, and seed 1 by 29.41 ps, having lost 6.7 ps. Without the margin these seeds missed by 11.71 and 13.18 ps.
