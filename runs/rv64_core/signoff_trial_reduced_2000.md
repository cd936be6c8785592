# First sign-off of the reduced baseline at 2000 ps, seed 1

We judged the one routed rv64_core that exists, the reduced configuration through the baseline flow at PERIOD 2000 ps
and seed 1 (run record "Reduced baseline at 2000 ps, seed 1"), with signoff in fresh processes and its own extraction.
This database predates the frozen RTL and period. It was built from the RTL of commit 9effa9f, before
u_core.u_bus_port gained its rising-edge capture register, and the period is a working figure that five seeds have not
yet confirmed. So the figures below describe this layout only, and the rtl check was run against an export of 9effa9f
through a run-time copy of the configuration.

The timing group, the layout group and the scan-path judge ran through `make judge-rv64_core_reduced FLOW=baseline
SEED=1`. equiv, structure and crossings ran on the committed configuration, rtl on the run-time copy, and drc and lvs in
a run of their own. The runs shared at most four cores between them and took from half a minute (structure) to 15
minutes (the timing and layout groups, and drc).

## Configuration fixes

The configuration was written for a 500 ps placeholder. A layout built at 2000 ps and timed at that period can only
fail by a wide margin and tell us nothing, and the make targets passed the placeholder to the scan judge too. The
reduced configuration now follows the reduced flow's 2000 ps: `period` in `[vars]` is 2000, the design's target_ns is 2.0, and
clk_bus_div, clk_bus and clk_bus_out are held to 4.0 ns. The make targets read the period from `clock_period.txt`
beside the flow's results and stop when it is missing:

    signoff.mk: no clock_period.txt in build/flow/rv64_core-reduced/stitched/seed9
    make: *** [flow/signoff.mk:34: judge-rv64_core_reduced] Error 2

Two rows of the open list no longer covered a failure (the design files now exist, and the bench takes its size from a
define), so signoff's design check asked for their removal, and they are removed.

## Results

| mode | corner | setup slack (ps) | hold slack (ps) | flow's own report (ps) |
|---|---|---|---|---|
| func | SS | 11.6 | 24.9 | setup 11.6 |
| func | TT | 322.8 | 18.6 | |
| func | FF | 427.8 | 11.7 | hold 12.4 |
| shift | SS | 10.1 | 24.9 | setup 10.1 |
| shift | FF | 89.7 | 9.7 | hold 9.7 |

The func FF hold figure is the output hold of scan_out[3] (11.7 ps). The register-to-register worst is 12.4 ps, as the
flow reported. The worst setup path in both modes is the half-cycle path that the capture register removes:

    pass setup/func/SS: 0.011559 ns (at least 0), u_core.u_bus_port.rdata[15]$_DFF_N_/QN to u_core.wb_data[34]$_DFFE_PP_/D

| bar | figure | value |
|---|---|---|
| 1 | shift hold at FF, worst of 2,217 scan endpoints | 13.42 ps (u_core.u_dtlb.g_entry[1].entry_ppn[0]$_DFF_P_/SI), 0 failing |
| 2 | shift setup at SS, worst of 2,217 scan endpoints | 300.44 ps (scan_out[1]), 0 failing |
| 3 | equiv against 1_2_yosys.v, scan_en held at 0 | pass: 2,214 registers, 99 outputs, 148 macro inputs |
| 3 | rtl against 9effa9f, scan_en held at 0 | pass: 2,210 of 2,212 registers proved, u_core.data_way and u_core.refill_way by 64 random runs of 20,000 cycles |
| 3 | structure | pass, no latch, loop or constant output |
| 3 | chain lengths (stock stitching) | 104, 69, 1,975 and 65 flops |
| 4 | cell area | 2,533.7 um2 |
| 4 | router violations, global-route overflow | 0, 0 |
| 4 | scan wirelength | 5,669.7 um |
| | placed cells, utilisation | 18,542, 70.8% |
| | clock latency, port skew (limit) | 598 ps, 70.8 ps (100 ps) |

The scan judge agreed with signoff's own shift-mode slack at every one of the 2,217 endpoints to within 0.005 ps, at
both corners. placement, grid, routing, macros, lvs and drc passed, and antenna is not applicable on ASAP7. Note that
ASAP7 has no LVS deck, so lvs traced the GDS's metal to the cells' pins and extracted no device, and that drc ran the
deck on 36 of the die's 64 windows and set aside 10,654 markers in the 14 rules that stock blocks break too.

## Failures and causes

| check and item | cause | owner |
|---|---|---|
| crossings synchroniser/rst_n | the stock stitching orders u_sync_rst_bus.u_stage2 ahead of u_stage1 and ends chain 0 on the first stage, whose QN also drives scan_out[0] | flow (stitch_baseline.tcl) |
| electrical port_buffers | buffer_ports runs before the stitching, so scan_in[0], [2], [3] and scan_out[1] to [3] meet a flop directly | flow (stitch_baseline.tcl) |
| clocks slew/func/TT | 89.4 ps at u_clk_div.u_flop/CLK against 60 ps; the flop is reconnected to the root where it stands, about 60 um from the AO22x1 root mux | flow (pre_cts.tcl, post_cts.tcl) |
| sdc derate/func, derate/shift | the fakeram7 instances, which have a typical view only, are derated 5% where 10% is needed | SDCs |
| constrained output_delay/shift, endpoints/shift | shift.sdc puts no forwarded clock on clk_bus_out | SDCs |
| power, ir | the bench probes u_dut.u_core and u_dut.clk_core_root, which the flat netlist lacks, so it does not build | bench |
| size cells | 15,720 logic cells against at most 12,000 (1.5 times the 8,000 planned) | block |

The two SDC causes were confirmed on run-time copies of the SDCs with 10% lib-cell derates on `*/fakeram7_*` and a
generated clock scan_clk_bus_out on clk_bus_out: sdc then passed 21 of 21 items and constrained 19 of 19, and every
slack figure stayed the same. Every failure above stands in signoff/pending, and a last run of the timing and layout
groups with equiv, structure, crossings and size ended with each of them open:

    SIGNOFF PARTIAL rv64_core_reduced-baseline (not signed off): 10 passed; open: size, crossings, power, ir, clocks, electrical, sdc, constrained; not applicable: antenna

## Not run

The bench, gatesim, coverage and mutants groups were not run, nor the bar table of tools/compare, since no stitched
layout exists. The full configuration was not run and still holds the 500 ps placeholder.
