# Reduced baseline at 2000 ps, seed 1

This is the first rv64_core run that went from RTL to the final layout: the reduced configuration, the baseline flow
(stock stitching), PERIOD 2000 ps, seed 1, `make baseline-reduced SEED=1`, with six cores on a machine that other
jobs shared. It closes functional setup at the slow corner with 11.6 ps to spare. Its tree stage used the first
version of the flow SDC after the tree, which timed the bus registers at the core period (see the run record on the
clock tree), so the flow's own last repair ended at -44.3 ps on bus falling-edge flops that the mode SDCs do not find
failing.

## Results

Slack from `make timing-reduced`, one session for each mode and corner, with the run's own extraction:

| mode | corner | check | worst slack (ps) | failing endpoints | worst scan path (ps) |
|---|---|---|---|---|---|
| func | slow | setup | 11.6 | 0 | 329.7 |
| func | fast | hold | 12.4 | 0 | 13.4 |
| shift | slow | setup | 10.1 | 0 | 286.7 |
| shift | fast | hold | 9.7 | 0 | 13.4 |

| figure | value |
|---|---|
| cells (without fill and taps) | 18,542 |
| flops | 2,214 (2,213 scan flops and the divider) |
| HB delay cells | 1,521 (1,499 from the tree stage, 23 from global routing) |
| standard-cell area | 2,534 um2 |
| utilization (cells over the core less the macros) | 64.8% |
| design area (cells and macros over the core) | 70.3% |
| chains (execute_dft_plan) | 4, of 1,975, 104, 69 and 65 flops |
| global routing overflow | 0 |
| detailed routing violations | 0 at the end |
| level buffers | 10, bus registers 259.4 ps behind before, 8.0 ps ahead after |

The shift mode was timed with scan_en's case analysis moved from the port to the scan flops' SE pins, because
OpenSTA passes no edge through a clock gate whose SE is held at 1. No register was left without a clock in either
mode.

## Runtime

| stage | seconds |
|---|---|
| synthesis | 144 |
| floorplan (with the scan swap) | 119 |
| global placement with stitching | 206 |
| other placement steps | 169 |
| clock tree, leveling and repair | 982 |
| global routing and repair | 527 |
| detailed routing | 4,880 |
| fill and final report | 207 |
| total | 7,234 (124 minutes of wall time) |

Detailed routing took two thirds of the run and 8 GB. The run does not fit the CI budget of twenty minutes.

## Not checked

Hold at the slow corner and setup at the fast corner were not reported. The stitched flow was not run. This is one
seed, so the period is not frozen.
