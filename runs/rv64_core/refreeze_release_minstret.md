# Refreeze of rv64_core for the core release and minstret writes

The freeze of d1a3ef0 left two RTL defects. minstret ignored CSR writes, and the core release reached every register
with a synchronous reset from u_reset_seq's falling-edge counter, with half a core period. On stitched seed 2 of
d1a3ef0 that release was the one failing endpoint of functional setup at SS (-6.68 ps into
u_bus_bridge.response_valid_fall/D), and on stitched seed 3 the worst (+0.64 ps into a predictor BHT flop). Both are
mended in 861b1e2, so the block is frozen again with the same period (1700 ps), setup margin (50 ps), settings and
seeds (1 to 5). The layouts and figures of d1a3ef0 stay the record of that freeze.

## What changed

| input | change |
|---|---|
| rv64_core.sv | the rising-edge copy of the release (`core_release_rise`, before this `port_release`) now resets the core's rising-edge registers and the bus bridge, and still gates the port |
| rv_core.sv | a new `rst_fall` input takes core_release itself for the falling-edge mcycle; minstret takes a CSR write in place of its own count; csrrs and csrrc with x0 (and their immediate forms with 0) no longer write their CSR |
| rv_bus_port.sv | `staged_toggle`, a falling-edge flop, is reset by `rst_fall` |

The manifest was written again with tools/freeze/freeze.py over the same 39 files, and three hashes changed. ORFS
synthesis of the full core (baseline seed 1) gives 52,509 cells with 10,101 flops, against 52,675 and 10,099 at
d1a3ef0; the two new flops carry the CSR write enable through EX and MEM. The CSR
write enable is what lets the minstret mend keep counting: without it a `csrr minstret` would write back the value it
read and drop its own count. It also stops a read of satp from flushing both TLBs, which the earlier RTL did.

Every release path now has a full core period: rising-edge launch to rising-edge capture in the core, to either edge
of the divided clock in the bridge (both coincide with rising core edges), and falling to falling for mcycle and
staged_toggle. The core logic runs one edge later than before, from edge 18 after rst_n rises, and the first request
rises at edge 23 instead of 21, since the bridge moves on bus edges. These edges were read with a probe added to a copy
of the testbench, on the reduced smoke run, against 17 and 21 with the sources of d1a3ef0.

## Tests

The directed program `minstret_write` (three writes, each read back by the next instruction, and a csrrs that sets
bits in a known count) was written from the rule in a separate work tree. On the sources of d1a3ef0 it fails in both
configurations, in Verilator and in Icarus, with five mismatches each, the count running on through every write:

    word 0 (write 1000000, read back, less 1000000): expected 0, full fffffffffff0bdc9, reduced fffffffffff0bdc8
    word 3 (read after csrrs of 0x104 on a count of 5): expected 0x105, full 0x21, reduced 0x20

With the mends it passes. On the new freeze these pass: smoke on RTL (full 7,231 and reduced 10,665 core cycles, as
before), mid-reset (18,290), the directed set (13 of 13 at both sizes), random power-up (5 of 5 at both sizes), reset
while a read waits, the corrupted-signature check, four-state Icarus (7,351 and 10,819 core cycles), the reduced
quick-synthesis netlist, and the ORFS-synthesis netlist of baseline seed 1 at full size in Verilator. For the release
timing the test is the sign-off of the new layouts.

## Stitched seed 5 of d1a3ef0 lost

Stitched seed 5 of d1a3ef0 had stopped after global routing in the earlier session. Its detailed routing was started
at 20:11 UTC on 2026-12-25 beside the first three flows of the new freeze and a trial run of `.ci/run` on the new
freeze, whose two reduced flows were routing at six threads each. At 36 minutes, with 22.3 GB resident, the router was
killed by the kernel for memory. The scheduler of the new freeze then saw no router and started `make stitched-full
SEED=5`, whose inputs had changed, so the run folder was emptied and stitched seed 5 of the new freeze started from
synthesis. The comparison at d1a3ef0 therefore stays at five baseline seeds against four stitched seeds. The scheduler
then started a route only with 26 GB free and held new flows by count while one routed. Its loop meant to mark the
router as the process to keep when memory runs out did not: the kernel here refuses a negative oom_score_adj (Permission
denied, which the loop's error redirection hid), and the +300 it gave the other flows left the router, at over half the
memory, the largest score. Stitched seed 1's router was killed the same way at 37 minutes, with an adjustment of 0 in
the kernel's report (record "Full core at the freeze of 861b1e2: first runs"). Every other OpenROAD process now gets
+1000, which puts a 3 GB flow (score about 1,370) ahead of a 25 GB router (about 680). The trial of `.ci/run` (a clean checkout of 9d358f6 at nice 10 beside the full-size flows) ended with 17 passed and 2
failed in 84 minutes. Both failures are hand cases past their time-outs, as when CI is starved (known issues, "CI
time"): eight in the CTest step, and in the planted-fault step the two_trees cases timed out on the clean build, so
fault F003 had no passing test left to catch it. Neither step reads the RTL. Both reduced rv64_core flows of the new
freeze passed with their checks (baseline 4,775 s, stitched 3,968 s).
