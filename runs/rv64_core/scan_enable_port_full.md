# The scan enable port and the baseline's stuck hold repair, full core at 1650 ps

After the refreeze at 1650 ps (commit 0f221df) both flows on seed 1 closed the tree-stage setup repair, which 1500 ps
never did. The baseline's hold repair then stalled, and the cause was in our flow, not in the stock stitching.

| seed 1, tree stage | baseline | stitched |
|---|---|---|
| setup endpoints failing at the start, WNS | 1,575, -174.6 ps | 270, -157.4 ps |
| setup repair, end | +0.553 ps | +0.833 ps |
| hold endpoints failing at the start | 8,009 | 532 |
| hold repair, end | stopped by hand after 7,270 passes: -68.5 ps, area +6.2% | +15.000 ps, area +0.4% |
| stage time | over 3 hours, not finished | 74.5 minutes |

The stitched run had 16 chains of 620 and 621 flops (form 74.9 s), and refine placed 1 lockup latch and 7,879 delay
cells in 382.0 s, with a worst timed hold of 14.593 ps before the stock repair.

From the 5,190th pass on, the baseline's hold repair kept u_core.u_predictor.bht[80][1]/SE at -68.5 ps and the total
at -377.5 ps while it went on adding buffers elsewhere (area +4.5% then, +6.2% at 7,270 passes):

        5190 |     468 |     178 |            0 |    +4.5% | -68.526 | -377.486 | u_core.u_predictor.bht[80][1]$_SDFFCE_PN0P_/SE
        7270 |     468 |     381 |            0 |    +6.2% | -68.526 | -377.486 | u_core.u_predictor.bht[80][1]$_SDFFCE_PN0P_/SE

We built the tree on a copy of the baseline's placement and timed the SE pins with the flow SDC. The scan enable
port drove ten SE pins directly, bht[80][1] among them, next to three buffers:

    10   13.8   51.7   24.2  349.3 v scan_en (in)
                53.1    0.0  349.3 v u_core.u_predictor.bht[80][1]$_SDFFCE_PN0P_/SE (SDFHx1_ASAP7_75t_L)
                             -65.3   slack (VIOLATED)

The stock hold repair puts its buffers at the driver of a failing load, and a top-level input port is not one it
buffers, so these loads stayed as they were. The reduced baseline had ten SE pins on the port too (all in
u_core.u_muldiv), which happened not to fail hold there. The stitched flow's port drove a single buffer. Our
flow/scan_port_buffers.tcl, which the baseline hook runs after the stock stitching, covered scan_in and scan_out but
not the scan enable, and the placement stage's repairs can move loads back onto the port net after the hook.

The fix, in both flows: the scan enable joins the ports that scan_port_buffers.tcl puts behind a buffer, and
pre_cts.tcl runs it once more before the tree, so that every scan port drives exactly one buffer when the repairs that
can fix hold start. On copies of the placed databases it added one buffer for scan_en on the full baseline
(seed 1) and one on the reduced baseline, and left the port driving only that buffer. It also names its buffers
apart from any it finds, which the second call needs.

This changes frozen flow scripts, so the block was frozen again with the same period and seeds, and every full-size
run restarted. The full stitched seed 1 was left to finish on the old scripts, since neither change alters what the
stitched flow did on it (its scan enable port already drove one buffer). Whether the baseline's hold repair now ends,
and at what area, is for the next runs to show.

The first CI run of the fix stopped in the minicore flow's tree stage, because ORFS removes BUFFER_PORTS_ARGS, a
placement variable, from the tree stage's environment and scan_port_buffers.tcl read its cell from there. The cell
is now SCAN_PORT_BUFFER, and the block was frozen once more for it. The five baseline seeds, restarted at the fix,
were stopped in placement and started again.
