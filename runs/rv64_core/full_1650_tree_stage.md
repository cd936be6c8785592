# Full core at 1650 ps, seeds 1 to 3: both flows through the tree stage

All six runs used the frozen inputs of commit 10393b1 and the stitcher of d59983e (refine with the functional SDC).
Baseline seeds 1 to 3 and stitched seeds 2 and 3 resumed from placements kept from the previous session at the same
inputs, and stitched seed 1 started again from synthesis. Up to ten flows shared the machine. The figures come from the
stage logs (tools/runs/stage_summary.py), the refine reports, and a count of standard-cell area (tap and filler cells
left out) on each kept database.

## Refine on the full core

| seed | form | refine | latches | delay cells | their area | worst timed hold after refine | unfixed |
|---|---|---|---|---|---|---|---|
| 1 | 54.7 s | 583.6 s | 1 | 7,882 | 533.6 um2 | 8.645 ps | 1, timed_hold |
| 2 | 136.9 s | 388.0 s | 1 | 7,552 | 531.5 um2 | 12.195 ps | 1, timed_hold |
| 3 | 408.0 s | 376.3 s | 1 | 7,743 | 542.7 um2 | 9.245 ps | 1, timed_hold |

Every seed got 16 chains of 620 and 621 flops and one DLLx1 on a hop from the bus domain into the core, and on every
seed that latch hop is the one left short of the 15 ps margin after round two. The stock repair pads it. Most of refine's
time is the re-timing after each round (280 to 438 s). Form ran beside nine other flows, which is why seed 3 took 408 s.
Over each seed's 9,906 flop-to-flop hops the model's worst error against the timed slack was 9.7 to 20.6 ps on hold
and 19.2 to 35.3 ps on setup.

## The tree stage

| | baseline 1 | baseline 2 | baseline 3 | stitched 1 | stitched 2 | stitched 3 |
|---|---|---|---|---|---|---|
| setup endpoints failing at the start | 1,296 | 587 | 1,813 | 270 | 416 | 1,353 |
| setup repair, end | +0.288 ps | +0.284 ps | +0.571 ps | +0.833 ps | +0.955 ps | +0.730 ps |
| hold endpoints failing at the start | 7,788 | 8,030 | 7,939 | 531 | 519 | 464 |
| hold repair, end | +15.005 ps | +15.003 ps | -86.564 ps (RSZ-0064) | +15.000 ps | +15.002 ps | +15.000 ps |
| standard-cell area after placement | 7,472.8 um2 | 7,476.9 um2 | 7,472.5 um2 | 7,403.2 um2 | 7,405.9 um2 | 7,402.1 um2 |
| standard-cell area after the tree stage | 8,795.4 um2 | 8,843.0 um2 | 8,833.2 um2 | 8,529.3 um2 | 8,557.2 um2 | 8,563.8 um2 |
| of that, HB delay cells | 767.1 um2 | 786.2 um2 | 780.8 um2 | 576.0 um2 | 571.4 um2 | 584.6 um2 |
| stage time | 230.7 min | 234.3 min | 259.3 min | 87.1 min | 65.1 min | 109.7 min |

After the tree stage the stitched layouts are 3.0% (seed 1), 3.2% (seed 2) and 3.0% (seed 3) smaller in standard-cell
area than the baseline's of the same seed. Refine's delay cells cost about 535 um2, and the stock hold repair on the baseline spent
about 770 um2 of HB cells plus buffers to fix the same shift hold. The baseline's stage took 3.8 to 4.3 hours against 1.1
to 1.8 for the stitched flow, since the stock repair pads the scan hops one endpoint at a time (roughly 25 to 60 passes a
minute here), where refine plans them all at once.

The baseline's hold repair kept one endpoint at its starting slack for almost all of its passes
(u_core.u_predictor.bht[77][0]/SE at -90.286 ps on seed 2, bht[70][1]/SE at -19.910 ps on seed 1), which looked like
the stall of the earlier run:

     5110 |      94 |       5 |            0 |    +4.5% | -90.286 | -1541.814 | u_core.u_predictor.bht[77][0]$_SDFFCE_PN1P_/SE

On seeds 1 and 2 it was only the order of the work. The repair first took every endpoint below its 15 ps margin, most
of them SI pins with small positive slack that do not count in the negative total, and it fixed the SE pins at the
end, finishing at +15.0 ps. On seed 3 it ended with RSZ-0064 (unable to repair all hold checks within margin) and the
predictor's SE pins still at -86.6 ps, 2,309.5 ps in all. We built the tree on a copy of seed 2's placement and timed the SE pin with the flow SDC.
The scan enable now leaves the port through its buffer (scan_port_buffer_0, fanout 22), and the SE pin misses hold only
because the predictor's registers sit 71 ps behind the register that sets the input delay's reference:

    329.6 v input external delay
    369.8 v scan_port_buffer_0/Y (BUFx16f_ASAP7_75t_R)
    372.2 v u_core.u_predictor.bht[77][0]$_SDFFCE_PN1P_/SE (SDFHx1_ASAP7_75t_L)
    400.8 ^ u_core.u_predictor.bht[77][0]$_SDFFCE_PN1P_/CLK (SDFHx1_ASAP7_75t_L)
    -45.6   slack (VIOLATED), at the fast corner before any repair

The same timing shows the scan enable's at-speed setup into falling-edge flops failing by up to 150 ps
(u_core.mcycle[30]/SE, SDFLx1) before the setup repair, which speeds the enable tree up and so deepens the hold misses
on it. Neither judged mode times the SE pins (scan_en is held by case analysis in both), so this costs repair time and
some buffers but does not reach the bars.

## Global routing

The three stitched runs entered global routing's setup repair with 1,074, 1,721 and 1,213 failing endpoints (worst
-91.7, -133.3 and -74.4 ps), against +0.7 to +1.0 ps at the end of the tree stage, and the repair moved at about one
pass a minute. Stitched seed 2 finished the stage in 199.9 minutes with overflow 0: the setup repair ended at +0.069 ps,
and the hold repair then found 786 endpoints below the 15 ps margin, most of them SI pins that refine and the
tree-stage repair had left just above it, and inserted 784 buffers (+0.7% of the design area) to reach +15.002 ps.
Its detailed routing was started with 14 threads and stopped after 50 minutes, before the end of its first pass, when
it was clear that it could not finish within the session; the other five runs were still in global routing, so nothing
here is judged.
