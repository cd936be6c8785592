# Both flows routed and judged on the reduced core, 1500 ps, seed 1

This is the first comparison of the stitcher against the stock baseline on routed layouts of rv64_core. Both flows
ran the reduced configuration at 1500 ps on seed 1. Every stage up to global routing ran at commit 08ec1e3. Detailed
routing had been lost when the previous work stopped, so it was rerun from the kept global-route databases at
0f221df, straight through ORFS with the same settings, and the stamps were passed over on purpose: the scripts
changed since then (mirroring after the tree, the scan enable buffer) run before global routing and did not touch
these databases. Because of that, these layouts have neither change.

We judged both at 594ad32 with signoff 1.6d (`make judge-rv64_core_reduced`, the timing and layout groups in a fresh
process with signoff's own extraction), the scan judge, the scan wirelength script, `make chains-rv64_core_reduced`
(stitched) and `make logic-rv64_core_reduced` (both). `make compare-rv64_core_reduced SEEDS=1` gave the table.

## Bars

| bar | figure | baseline | stitched | verdict |
|---|---|---|---|---|
| 1 | shift hold at FF, worst of 2,282 scan endpoints | +9.42 ps | +12.39 ps, 0 failing | met |
| 2 | shift setup at SS, worst of 2,282 scan endpoints | +91.08 ps | +245.33 ps, 0 failing | met |
| 4 | functional setup, worst corner | +13.9 ps | -14.8 ps (34 endpoints at SS) | missed |
| 4 | functional hold, worst corner | +9.3 ps | -25.7 ps (1 endpoint, at FF) | missed |
| 4 | router DRC violations, global-route overflow | 0, 0 | 0, 0 | met |
| 4 | cell area | 2,548.7 um2 | 2,485.1 um2 (-2.5%) | met |
| 4 | scan wirelength | 5,806.8 um | 5,462.4 um (-5.9%) | met |

With one seed there is no spread to allow for rerun noise, so the two misses and the two gains are each one sample.

Bar 3 on the stitched layout: check_scan_chains passed, and the flush shifted 587 cycles through 4 chains of 2,278
flops with no mismatch at scan_out or at any flop. Signoff's equiv passed (scan_en held at 0), rtl passed with 2 of
7,060 compare points (u_core.data_way and u_core.refill_way) resting on 20,000 random cycles, and crossings passed.
structure is open only because no lockup latch was placed on this seed, so the allow for them matched nothing.

## Where the time went

| stage (minutes) | baseline | stitched |
|---|---|---|
| tree stage (leveling, refine, repair) | 35.5 | 24.7 |
| global route with its repair | 13.5 | 15.0 |
| detailed route, 3 threads on a loaded machine | 184.6 | 174.7 |

The stock hold repair at the tree stage found 1,847 failing endpoints in the baseline and inserted 1,407 buffers
(+5.4% area); behind refine's 1,330 delay cells it found 340 and inserted 48. After global routing it inserted 39
(baseline) and 101 (stitched), most of the latter on SI pins (u_core.u_muldiv.operand[63]/SI was the last).

## The two misses

Functional hold. The one failing endpoint is a scan hop from the bus domain into the core:

    fail hold/func/FF: -0.02572 ns, u_bus_bridge.command_seen$_SDFFE_PN0P_/QN to u_core.u_itlb.g_entry[0].entry_vpn[7]$_DFF_P_/SI

The SI pin's hold check is part of the flop's Liberty whatever scan_en holds, so signoff times the hop in the
functional mode too. There the bus register is clocked through the divider, at 223 ps at FF, while the ITLB entry sits
behind its clock gate at 335 ps, and 96 ps of clock-to-output and wire cannot cover the 112 ps between them. Refine
timed this hop in shift mode only, where the bus tree is tapped level with the core tree, so it saw no need for a
latch or a delay cell. The stock repair did not fix it either, since the flow SDC stands the divided clock in with a
port clock leveled at the slow corner. The baseline never chains across the two domains. Refine must judge a hop
that changes functional clock in the functional mode as well, at the fast corner, and put a delay cell or a latch
there. That is open.

Functional setup. The worst path, u_core.ex_alu_op[2] to u_core.fetch_walk_vpn[9], is plain logic behind the execute
stage's clock gate, with no scan cell on it but its end points. At the tree stage the stitched flow's repair had
already ended at +0.3 ps against the baseline's +17.9 ps. The stitched flow's placement differs from global placement
on, and refine's 1,330 delay cells were legalized among the logic, which may have cost the functional paths; one
seed cannot separate the two. The five-seed runs of the full core will show whether this is noise.

## Also seen

Both flows fail shift-mode setup on functional D pins, from bus_resp_valid to the falling-edge u_bus_bridge
response registers (-56.2 ps baseline, 65 endpoints; -58.5 ps stitched, 99 endpoints). The shift SDC times the bus
inputs at speed into half-cycle paths, although these registers capture nothing while scan_en is high. It is the same
in both flows and touches no scan path, and it is listed as a known issue of the block's constraints.

The divider flop's clock pin is 0.8 to 1.3 ps over the 60 ps slew limit at TT in both flows (pre_cts.tcl's move beside
the root mux was not enough, and the AO22x1 root mux is in the frozen RTL). signoff/pending lists it.

drc and lvs were started on the stitched layout and are not part of this record.

## After the functional SDC went into refine

The reduced stitched flow was started again at d59983e, with refine reading func.sdc as well. On this placement, which
has the tree stage's mirroring and the scan enable buffer too, refine placed 1,362 delay cells (1,330 before) and no
latch, and ended with a worst timed hold of 15.013 ps over both modes. The bus-to-core hop of chain_2 (position 169)
was timed at 21.66 ps. In CI at the same commit, the minicore's functional read found one hop,
bank_high[0][9]/SI, at -8.96 ps where shift mode gave +24.68 ps, and round two padded it; the routed minicore then
passed shift hold at +13.5 ps. The reduced run had not been routed when the work stopped, so the functional hold of the
routed reduced core is still to be judged.


## The stitched layout with the functional SDC, routed

That run was routed in this session (detailed routing from the kept global-route database, same stamp) and judged
at e0ee6af in the same way. The baseline of the same inputs was started again from synthesis beside it, but its
detailed routing was still working through five violations in its stubborn-tile passes when this was written, so the
table sets the new stitched layout beside the baseline layout of 08ec1e3 above, which has neither the mirroring nor
the scan enable buffer.

| figure | baseline (08ec1e3 layout) | stitched, refine with func.sdc |
|---|---|---|
| shift hold at FF, scan endpoints | +9.42 ps | +12.14 ps, 0 of 2,282 failing |
| shift setup at SS, scan endpoints | +91.08 ps | +247.82 ps, 0 failing |
| functional setup, worst corner (SS) | +13.9 ps | +12.8 ps (u_core.mem_valid to the decode clock gate's enable) |
| functional hold, worst corner (FF) | +9.3 ps | +3.2 ps (u_bus_bridge.command_seen to u_core.ex_pc[19]/SI) |
| router DRC, global-route overflow | 0, 0 | 0, 0 |
| cell area | 2,548.7 um2 | 2,491.0 um2 (-2.26%) |
| scan wirelength | 5,806.8 um | 5,605.5 um (-3.47%) |

Both functional misses of the first comparison are gone: the layout passes functional setup and hold at every corner.
The worst functional hold is still a bus-to-core scan hop, now padded, at +3.2 ps after routing where refine had
timed every hop at 15 ps or more. With one seed the comparison takes the baseline's spread as zero, so `make
compare-rv64_core_reduced` still counts both functional figures as missed (12.8 against 13.9 ps, 3.2 against 9.3 ps);
only more seeds can tell whether that is noise. The chain check and the flush passed (4 chains, 2,278 flops, 587
cycles), and signoff's equiv, rtl and crossings passed. The shift-mode setup miss on bus_resp_valid (-55.8 ps, 65
endpoints) is the constraint issue described above, and the divider flop's clock slew at TT (60.5 ps against 60) is
listed in signoff/pending.

## Against a baseline of the same inputs

The baseline started again from synthesis at d59983e, with the mirroring and the scan enable buffer, finished
detailed routing in 205.6 minutes (three threads beside the full-size runs; its stubborn-tile passes went from 5
violations to 0), and was judged at 95383b2 as above. `make compare-rv64_core_reduced SEEDS=1` now sets the two
layouts of the same inputs side by side.

| figure | baseline | stitched, refine with func.sdc |
|---|---|---|
| shift hold at FF, scan endpoints | +12.83 ps | +12.14 ps, 0 of 2,282 failing |
| shift setup at SS, scan endpoints | +114.63 ps | +247.82 ps, 0 failing |
| functional setup, worst corner (SS) | -0.54 ps (u_core.ex_rs1[2] to a data-cache SRAM's addr_in[0], 1 endpoint) | +12.8 ps |
| functional hold, worst corner (FF) | +11.2 ps | +3.2 ps (the bus-to-core scan hop above) |
| hold buffers, tree stage and global route | 1,394 and 97 | 211 and 155 (behind 1,362 delay cells) |
| router DRC, global-route overflow | 0, 0 | 0, 0 |
| cell area | 2,536.4 um2 | 2,491.0 um2 (-1.79%) |
| scan wirelength | 5,861.3 um | 5,605.5 um (-4.36%) |
| chains | 104, 69, 2,040 and 65 flops | 4 of 569 or 570 |

The compare passes every bar but functional hold, which one seed counts as missed (3.2 against 11.2 ps, no spread).
The baseline misses functional setup by 0.5 ps on this seed, where the stitched layout passes with 12.8 ps. Its
equiv, rtl, structure and crossings passed. The stitched layout's worst functional hold is the single hop that joins
the bus domain to the core domain in its chain, which the baseline never builds. Refine timed it at 15 ps or more
before routing and it lost about 12 ps to the routed tree, which is in the range the hop error script found for the
other hops (routed minus refine's timed hold: mean +3.2 ps, worst -22.8 ps over 2,271 flop hops). A larger hold margin
on hops between functional clocks is the fix we would try first, and it is not built yet.

## With the cross-clock hold margin

The reduced stitched flow was run again from synthesis with the stitcher of d1de06d, whose second round pads
functional paths between two clocks to 30 ps. It ran a working copy taken just before that commit, which read those
paths only below the margin and wrote no cross-clock section in the report (runs/rv64_core/full_1650_restart.md
describes the run's refine).
It routed in 160.4 minutes with 0 violations and was judged at 9d52e64 in the same way, against the baseline of the
same inputs above, whose inputs no commit has changed since.

| figure | baseline | stitched, cross-clock margin |
|---|---|---|
| shift hold at FF, scan endpoints | +12.83 ps | +12.86 ps, 0 of 2,282 failing |
| shift setup at SS, scan endpoints | +114.63 ps | +256.29 ps, 0 failing |
| functional setup, worst corner (SS) | -0.54 ps | +7.0 ps |
| functional hold, worst corner (FF) | +11.2 ps | +12.86 ps (u_core.u_regfile.g_reg[7] to g_reg[6], a scan hop in the core) |
| hold buffers, tree stage and global route | 1,394 and 97 | 211 and 155 (behind 1,363 delay cells) |
| router DRC, global-route overflow | 0, 0 | 0, 0 |
| cell area | 2,536.4 um2 | 2,491.0 um2 (-1.79%) |
| scan wirelength | 5,861.3 um | 5,608.6 um (-4.31%) |

The bus-to-core hop (u_bus_bridge.command_seen to u_core.ex_pc[19]/SI) now has +16.12 ps of functional hold at FF
(signoff's database and FF parasitics, with func.sdc, timed in an OpenROAD session of its own), where the layout
before the margin had +3.2 ps. It stood at 31.7 ps after the tree stage, so it lost 15.6 ps to routing, which the
15 ps above the hold margin only just covered. With this the stitched layout is ahead of the baseline on every figure of
the table. The chain check and the flush passed (4 chains, 2,278 flops, 587 cycles), and signoff's equiv, rtl and
crossings passed, with 2 of 7,060 compare points (u_core.data_way and u_core.refill_way) resting on 20,000 random
cycles as before. structure stays open only because no lockup latch was placed on this seed.

Signoff's slack group found one new miss that the scan judge does not look at: shift-mode hold at SS on the scan_in[1]
port hop, -0.175 ps (scan_in[1] to u_core.u_bus_port.staged_data[33]/SI, a falling-edge flop on the core tree whose
input delay is taken from the bus tree's clock). The same hop has +23.65 ps at FF. Refine times hold at the fast corner
only, and at the slow corner the core tree's latency grows faster than the port's budget, so a port hop can be short
at SS while it passes at FF with room. The stock repair did not take it either. Refine should time each hop's hold at
both corners; that is not built, and it is listed in the README. The shift-mode setup miss on bus_resp_valid (65
endpoints, -54.1 ps) is the constraint issue described above.

tools/runs/hop_error.py on this layout gave, over 2,271 flop-to-flop hops, routed minus refine's timed hold of -22.34
ps at worst and +3.25 ps on average, as on the earlier layout.

## With the later rounds (be4868e)

The reduced stitched flow ran once more from synthesis with the stitcher of be4868e (`STITCHER_REV=be4868e`), whose
later rounds time hold at both corners and pad scan_in hops to the port margin of 45 ps. Refine ran two rounds, placed
1,365 delay cells and no latch, and left every scan_in hop at 46.8 ps or more at SS. The tree stage took 12.2
minutes, global routing 10.6 and detailed routing 73.1 at six threads (0 violations after the 6th iteration), beside
eleven other flows. It was judged as above at 28c3e64's judges, against the same baseline.

| figure | baseline | stitched, d1de06d | stitched, be4868e |
|---|---|---|---|
| shift hold at FF, scan endpoints | +12.83 ps | +12.86 ps | +12.49 ps, 0 of 2,282 failing |
| shift hold at SS (signoff's slack group) | | -0.175 ps (scan_in[1] hop) | +16.18 ps (scan_in[3] hop) |
| shift setup at SS, scan endpoints | +114.63 ps | +256.29 ps | +256.35 ps, 0 failing |
| functional setup, worst corner (SS) | -0.54 ps | +7.0 ps | +7.3 ps |
| functional hold, worst corner (FF) | +11.2 ps | +12.86 ps | +11.81 ps (the bus-to-core scan hop) |
| hold buffers, tree stage and global route | 1,394 and 97 | 211 and 155 | 211 and 154 |
| router DRC, global-route overflow | 0, 0 | 0, 0 | 0, 0 |
| cell area | 2,536.4 um2 | 2,491.0 um2 | 2,491.0 um2 (-1.79%) |
| scan wirelength | 5,861.3 um | 5,608.6 um | 5,610.3 um (-4.28%) |

The one miss that signoff's slack group had found on scan paths is gone: the scan_in[1] hop now has +40.13 ps at FF,
and the worst shift-mode hold at SS is +16.18 ps on the scan_in[3] hop, which refine had timed at 51.87 ps at FF
and 46.84 ps at SS. At FF routing took 15.0 ps from it; the routed SS figure of each hop is not in the scan judge's
reports, so the loss at SS is known only for this worst hop (30.7 ps). The bus-to-core hop lost more to routing this time (+11.81 ps against +16.12 ps), which is
still above the baseline's worst functional hold, and its slow-corner figure is not the limit. The chain check and the
flush passed (4 chains, 2,278 flops, 587 cycles), equiv, rtl and crossings passed as before, and structure is open for
the same reason as before (no lockup latch on this seed for the allow to match). The shift-mode setup miss on
bus_resp_valid (65 endpoints, -57.6 ps) and the divider flop's clock slew at TT (60.47 ps against 60) are the known
items above, and not scan paths.

tools/runs/hop_error.py (present form) over 2,271 flop-to-flop hops gave routed minus refine's timed hold of -22.73 ps
at worst and +3.22 ps on average, and over the 8 port hops -15.01 ps at worst. With one seed there is still no spread
to allow for noise.
