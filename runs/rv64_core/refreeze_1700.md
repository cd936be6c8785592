# Refreeze of rv64_core at 1700 ps

The block was frozen at 1650 ps (record "Refreeze of rv64_core at 1650 ps", last manifest at a0020d6) with the rule
that the period moves up by the shortfall when the median of the five routed baseline seeds misses functional setup
at the slow corner (review row R9).

## What the routed baselines at 1650 ps showed

Baseline seeds 1 to 3 were routed and judged at 1650 ps (record "Full core at 1650 ps, seed 1, routed and judged in both
flows", which covers seeds 2 and 3 too). Functional setup at SS, read from signoff's slack table:

| seed | functional setup at SS | failing endpoints | global-route setup repair, end |
|---|---|---|---|
| 1 | -57.95 ps | 515 | -1.009 ps |
| 2 | -20.36 ps | 147 | +0.316 ps |
| 3 | -33.94 ps | 71 | +0.390 ps |
| 4 | not routed at the decision | | +0.145 ps |
| 5 | not routed at the decision | | +0.471 ps |

The median of five seeds is the third of the five figures in order. Three of them are already at or below -20.36 ps,
so at least three of the five are below zero whatever seeds 4 and 5 give, and the median misses. The period therefore
moves, and routing seeds 4 and 5 at 1650 ps could only change the size of the step. On every seed the global-route
repair ended within about 1 ps of zero with estimated parasitics, and the flow runs no setup repair after detailed
routing, so the misses are what detailed routing took from paths that the estimate left at zero: 20 to 58 ps on three
seeds, mostly in the branch predictor on seed 1 (476 of its 515 endpoints).

## The new period

The median of the three routed seeds misses by 33.94 ps, which gives 1683.94 ps. The block's periods so far were
chosen on a 50 ps grid (1500 and 1650 ps), and 1700 ps is that figure rounded up on it, leaving 16 ps above the
median of the three seeds and 8 ps short of covering seed 1's miss. Should seeds 4 and 5 both miss by more than 50 ps
at 1650 ps, the median of five would stand beyond 50 ps and 1700 ps would be short; baseline seed 4 was started on detailed
routing at 1650 ps to check this, from the databases kept outside the checkout, and stopped after 23 minutes in its
first pass, since its eight threads slowed the ten runs at 1700 ps and those show more directly whether 1700 ps
closes. Seeds 4 and 5 at 1650 ps keep their global-route databases and are not routed. Whether 1700 ps is
where the baseline just closes is for the five routed seeds at 1700 ps to show, by the same rule.

A second way was considered and not tried: keeping 1650 ps and giving the flow's repairs a setup slack margin to
absorb routing's loss. The global-route repair already takes 70 to 110 minutes to reach zero on the full core, the
cost of a 40 ps margin there is not known, and the rule sets the period with the flow settings as frozen.

## What changed

- tests/cases/rv64_core/flow/full.mk: the period, 1650 to 1700 ps. The SDCs take it from there.
- designs/rv64_core.json: target_ns 1.7 for clk_core and scan_clk; signoff/rv64_core.toml's default period 1700; the
  bus clocks' limit in signoff/rv64_core_full.limits.toml 3.4 ns, twice the core period.
- The manifest was written again with tools/freeze/freeze.py over the same 39 files and seeds 1 to 5. Only full.mk's
  hash changed.

The reduced configuration stays at 1500 ps. The stitcher did not change. One of its defaults was chosen on this block
at 1650 ps: the cross-clock hold margin of the hold margin plus 30 ps, from the latched hop of stitched seed 1
(specification, "Delay cells"; review row S6). The runs at 1700 ps are therefore not free of tuning on this block.

Every full-size figure at 1650 ps stays in its record as a result at 1650 ps and is not a result of the frozen block.
All five baseline seeds and all five stitched seeds were started again from synthesis at 1700 ps.

## Start at 1700 ps

Synthesis at 1700 ps gave the netlist of 1650 ps byte for byte (1_2_yosys.v and 1_synth.odb of baseline seed 1 at
both periods): 51,895 cells with the macros, 9,728 rising-edge and 198 falling-edge flops before the scan swap, 12
fakeram7 macros, and an effective utilization of 58.7% at the floorplan, as in the start recorded at 1500 ps (record
"Frozen rv64_core at full size: the start of five baseline seeds"). Placement and everything after it depend on the
period.

