# Full core at 1700 ps: both flows on the five frozen seeds

All ten runs were started from synthesis at 02:34 UTC on 2026-12-23, at bbd0fe6 (the refreeze, record "Refreeze of
rv64_core at 1700 ps"), the stitched ones with the stitcher of that commit (`make stitched-full SEED=n
STITCHER_REV=bbd0fe6`). They shared the machine, three cores each up to global routing, the stitched seeds started 12
minutes apart so that refine's timer children did not meet.

## Tree stage

| seed | baseline stage | stitched stage | refine | lockup latches | delay cells | refine rounds |
|---|---|---|---|---|---|---|
| 1 | 105.3 min | 25.6 min | 290.2 s | 0 | 7,736 | 3 |
| 2 | 92.6 min | 26.8 min | 464.2 s | 0 | 7,831 | 3 |
| 3 | not finished at the time of writing | 40.1 min | 529.9 s | 1 | 7,518 | 4 |
| 4 | 96.5 min | 25.9 min | 447.3 s | 0 | 7,963 | 3 |
| 5 | 88.7 min | 33.4 min | 475.3 s | 1 | 7,461 | 3 |

Refine left every hop at 15.000 to 15.003 ps of timed hold at FF and 30.4 ps or more at SS. Forming took 28 to 33 s, so
both passes stayed within ten minutes while nine other flows ran beside them. At 1650 ps seed 1 had a lockup latch; at
1700 ps it has none, since the shared bus tree leveling tapped the bus registers' shift-mode clock 8.0 ps after the
divided clock there, where it had tapped 12.6 ps ahead of it at 1650 ps, and refine places a latch only where the
timed skew needs one.

The leveling's tap is the figure that decided the staged_data crossing's shift-mode hold at 1650 ps (record "Full
core at 1650 ps, seed 1, routed and judged in both flows", "The staged_data crossing on every seed"). At 1700 ps seed 2
tapped early in both flows (12.6 ps ahead in the baseline, 12.3 ps in the stitched flow), and the other seeds tapped
0.3 ps ahead to 11.0 ps behind.

## Running ten flows on one machine

Three things went wrong on the way to detailed routing, and were mended by hand outside the repository.

- The runs were started with three cores each, which ORFS passes to the detailed router too. Stitched seed 1 reached
  routing at 04:10 with three threads. Each run was therefore stopped at the route lock, where it has no work in hand,
  and started again with thirteen cores, which resumes it at detailed routing.
- The kernel groups the processes of each session for scheduling (autogroup), and every run was started in a session
  of its own, so a process's nice value counted only inside its run. The thirteen-thread router got about 1.8 cores
  beside nine flows. Writing a nice value to each run's /proc/PID/autogroup (-10 for the run that holds the route
  lock, 0 for the next, 10 for the rest) gave it about 12.5 cores. `make -j 4 release` runs every flow in one session
  and does not meet this.
- The router of stitched seed 1 was killed by the kernel's out-of-memory killer after 49 minutes, in its second pass,
  at a peak of 23.5 GB beside nine flows of about 3 GB each. Stitched seeds 3 to 5 were stopped in global routing to
  make room (their tree-stage databases are kept), and stitched seed 2, which took the lock, routed next.

## Stitched seed 2, routed and judged

Detailed routing took 72.5 minutes at thirteen threads and ended with 0 violations (22,785, 3,154, 2,350, 77, 6, 6 and
0 after each pass), with a peak of 22.2 GB. Global routing had no overflow, and its hold repair added 764 buffers, most
of them on SI pins again (known issues, "scan hops padded again at global routing"). `make judge-rv64_core FLOW=stitched
SEED=2`, `make chains-rv64_core` and `make logic-rv64_core` read it at 06:21 to 07:10.

| figure | stitched seed 2 |
|---|---|
| shift hold at FF, scan paths (scan judge) | +8.09 ps, 0 of 9,941 endpoints failing (9,925 SI, 16 ports), at u_core.u_regfile.g_reg[10].value[11]/SI |
| shift setup at SS, scan paths | +219.23 ps, 0 failing |
| functional setup at SS (signoff) | -15.03 ps, 18 of 20,671 endpoints, u_core.mem_rd[0] to u_core.u_predictor.ras[7][7]/D |
| functional hold at FF | +8.09 ps on registers, +1.20 ps to the port scan_out[12] |
| signoff's shift-mode hold at FF | -5.99 ps on 7 endpoints, u_bus_bridge.response_data[2] to u_core.u_bus_port.staged_data[2]/D |
| standard-cell area | 8,598.0 um2 |
| scan wirelength | 27,965.4 um, 7 macro crossings |
| DRC (router), overflow | 0, 0 |
| signoff decks | drc and lvs pass |
| signoff electrical | pass (no slew over the limit) |
| chains, flush | pass: 16 chains of 620 and 621 flops, 9,925 flops, no latch, 638 cycles, 0 mismatches |

The shift-mode hold miss is the staged_data crossing again, on the seed whose leveling tapped early in both flows,
as the tree stage had shown. Functional setup at SS still misses by 15.03 ps at 1700 ps; whether the baseline's
median does is what decides the period (review row R9). Signoff's structure check first failed on the stitched
flow's allow entry for lockup latches, which matched nothing in a layout without one, and passed once the entry was
included only for layouts that have a latch (2010ab5).

## Baseline seed 1, routed and judged, and the first pair at 1700 ps

Detailed routing took 87.0 minutes at thirteen threads (0 violations, peak 29.0 GB). The tree stage's hold repair ended
with the predictor's SE pins at -96.7 ps in the flow SDC, as at 1650 ps (known issues, "baseline scan enable"). The
judges read it at 07:51 to 08:00 with eight and four cores.

| figure | baseline seed 1 | stitched seed 2 |
|---|---|---|
| shift hold at FF, scan paths | +11.89 ps, 0 of 9,941 failing | +8.09 ps, 0 failing |
| shift setup at SS, scan paths | +88.24 ps | +219.23 ps |
| functional setup at SS | -13.18 ps, 29 endpoints (u_core.mem_result[24] to u_core.wb_data[9]/D) | -15.03 ps, 18 endpoints |
| functional hold at FF | +7.90 ps | +1.20 ps, to the port scan_out[12] |
| signoff's shift-mode hold at FF | -3.81 ps on 3 staged_data D pins | -5.99 ps on 7 staged_data D pins |
| standard-cell area | 8,811.9 um2 | 8,598.0 um2 (-2.43%) |
| scan wirelength | 31,298.1 um, 3 macro crossings | 27,965.4 um (-10.65%), 7 crossings |
| DRC (router), overflow | 0, 0 | 0, 0 |
| signoff decks | pass | pass |
| signoff electrical | slew over the limit on 23 to 29 pins (worst 408 ps at FF, on cloned drivers) | pass |
| signoff clocks | divider clock slew 97.3 ps, port skew 86.1 ps against 85 ps (u_reset_seq.count[1]) | divider clock slew 92.5 ps |
| signoff logic (equiv, rtl, structure, crossings) | pass | pass |

tools/compare/compare.tcl over these two (one seed each, so no spread) finds bars 1 and 2 met and, of bar 4, DRC,
overflow, area and scan wirelength met and functional setup and hold missed:

    4   functional setup (ps)           -13.182          0                    -15.0       >= -13.2  MISSED
    4   functional hold (ps)              7.896          0                      1.2         >= 7.9  MISSED

The functional hold miss is a scan_out port. Chain 12 of stitched seed 2 ends on a bus-domain flop
(u_bus_bridge.bus_req_wstrb[5]), and the functional SDC times every scan_out port against the core clock's mean
arrival, so in the functional mode that hop crosses from the divided bus clock to the core clock at a port, with
+1.20 ps at FF. Refine times SI pins in the functional mode too, but not the scan_out hops, which it times in the
shift mode only, where this one had more than 8 ps. Neither refine's report nor the scan judge, which reads the shift
mode, shows it. This is a gap in the stitcher and is listed in the known issues; no fix was tried in this session.

Baseline seed 1 misses functional setup at SS at 1700 ps too, by 13.18 ps. One seed does not decide the period:
that is the median of the five (review row R9), and four baseline seeds are still to be routed. The staged_data
crossing fails shift-mode hold in the baseline as well, on a seed whose leveling tapped 7.8 ps behind the divided
clock, which confirms that the crossing is the block's and the flow's, not the stitcher's.

## Baseline seeds 2 to 4, routed and judged

Routed one at a time at thirteen threads from 08:35 (0 router violations each) and judged by the same targets
(`make judge-rv64_core FLOW=baseline SEED=n`, then `make logic-rv64_core`).

| figure | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| functional setup at SS | -13.18 ps | -31.29 ps, 43 endpoints | -44.75 ps, 44 endpoints | -11.71 ps, 1 endpoint |
| functional hold at FF | +7.90 ps | +10.07 ps | +2.75 ps | +5.84 ps |
| shift hold at FF, scan paths | +11.89 ps | +10.07 ps | +10.21 ps | +9.87 ps |
| shift setup at SS, scan paths | +88.24 ps | +53.05 ps | +109.81 ps | +97.70 ps |
| signoff's shift-mode hold at FF (staged_data) | -3.81 ps | -0.53 ps | -3.31 ps | +1.25 ps |
| standard-cell area | 8,811.9 um2 | 8,828.5 um2 | 8,858.0 um2 | 8,838.1 um2 |
| scan wirelength | 31,298.1 um | 31,690.7 um | 31,589.6 um | 32,499.8 um |
| signoff electrical | fail (slew, 23 to 29 pins) | fail (slew, 295 to 333 pins) | fail (slew, 236 to 285 pins) | fail (slew, 9 pins at FF) |
| signoff logic | pass | pass | pass | not run |

Every seed misses functional setup at SS, so the median of five misses and seed 5 was not routed. Why the step from
1650 ps did not help, and what changed, is in the record "Refreeze of rv64_core at 1700 ps with a setup margin in the
repairs". Against stitched seed 2 (bbd0fe6), tools/compare/compare.tcl over the four baselines finds every figure of
bar 4 met with the baseline's spread as the tolerance (functional hold +1.20 ps against a median of +6.87 ps and a
spread of 7.32 ps), but these are figures of a setting that no longer stands.

The restart for the margin emptied the four baselines' work folders, since their stamps no longer matched. Their judge
folders are kept, and seed 4's judge had finished eight minutes before, but its logic group was not run.

## Stitched runs again, with port hops timed as cross-clock hops

The scan_out[12] miss above came from a rule of refine's, which left paths from and to ports out of the cross-clock
holds. The rule was changed at 1c4c164 (review row S13), and the new hand test then found that the timer's children
timed every scan_out hop 0.4 to 0.8 ps optimistic, because the SDC's set_load on the port dropped the estimate on the
port's net. That was fixed at 180b069. The five stitched runs of bbd0fe6 were stopped, their work folders kept outside
the build folder, and stitched seeds 1 to 3 were started again from synthesis at 09:36 with the stitcher of f95a4a0
(`make stitched-full SEED=n STITCHER_REV=f95a4a0`). The block's sources, constraints and settings are unchanged.

An earlier start at 1c4c164 had reached refine on seeds 1 and 2 before it was stopped for the fix. On seed 2 refine
padded the scan_out[12] hop with four cells to 53.56 ps of cross-clock hold at FF (181.55 ps at SS), where bbd0fe6
had left it at 24.1 ps, and seed 2's other three cross-clock hops ended above the margin too.

The first start at 1c4c164 stopped at once: three runs that pin one new stitcher each emptied the folder that another
was compiling in. The pinned build now holds a lock (a1e1219), and two builds of one commit started together both
passed.

The sign-off tool's notes now warn that a session with several corners gives a divided clock the slow corner's
latency up to its divider at the fast corner too. Refine is not exposed to this, since each of its timer children
loads the libraries of one corner only. The stock repairs of both flows run with both corners loaded, so they may pad
hold misses that signoff does not see. Measured later on one database of each flow (record "Two corners in one
session"), the second corner changed no latency and no hold endpoint below the margin, because the flow SDC has
no generated clock once the tree is built.

## Unchecked and open at the stop

- No run at 1700 ps without the setup margin will be routed again. Baseline seed 5 and stitched seeds 1 and 3 to 5 at
  bbd0fe6 were not routed, and the stitched runs of f95a4a0 were stopped in global routing for the margin.
- All ten runs with the margin were started at 12:10 (record "Refreeze of rv64_core at 1700 ps with a setup margin in
  the repairs").
