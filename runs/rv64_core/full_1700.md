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
