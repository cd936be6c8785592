# Chain flush

The flush shifts a pseudo-random pattern through every scan chain of a gate-level netlist in Verilator and checks
that it comes out intact. It reads the chains from a SCANDEF or from a scan trace in the specification's formats, and
the netlist is simulated with the ASAP7 cell models from the platform, read at run time.

    tclsh tools/flush/flush.tcl -netlist 6_final.v -top rv64_core -scandef scan.def -chains 4 \
        -model tests/cases/rv64_core/rtl/models/fakeram7_64x25.v

The testbench holds test_mode and scan_en at 1 and every other input at 0 (`-hold PORT=1` changes one), so the
functional clock and reset stay quiet. It drives each scan_in bit a quarter cycle after scan_clk falls and keeps it
through the next high pulse, which loads one bit per cycle into a chain whether its head flop captures on the rising
or the falling edge. The pattern is as long as the longest chain plus a margin of 16 cycles.

Just before each rising edge of scan_clk the testbench compares two things with the expected stream.

| observed | expected value at cycle n |
|---|---|
| scan_out of a chain of L flops | bit n-1-L of the input stream, inverted when L is odd |
| QN of the flop at position p (counting from 1 at scan_in) | bit n-1-p of the input stream, inverted when p is odd |

Every SDFH and SDFL inverts, so a chain inverts once per flop. Lockup latches (DLLx*, DHLx*) hold the bit for half a
cycle and add no stage. A cut SI, a missing or extra stage or an inverter on the path changes the scan_out stream. Two
members swapped against the SCANDEF leave scan_out intact, and so can a wrong edge order where a lost stage and a
gained half cycle cancel (the rise_before_fall case below). The flop comparison finds both.

The tool prints one line per chain, the first mismatch with its chain and cycle, and a summary line. The exit status
is 0 for a pass, 1 for a mismatch and 2 when the flush cannot run (a bad option, an unparsed netlist statement or
SCANDEF token, a member missing from the netlist, a cell without a model, a Verilator or simulation failure, a time-out
or a missing result line). Work files go to build/verify/flush/TOP unless `-work` names another folder.

## Cell models

We read the kit's combinational models as they are. The sequential models are copied at run time with a 10 ps delay
on every flop and latch output, because Verilator evaluates the kit's sequential UDPs in the same time step as the
clock edge. A chain of four SDFHx1 on one clock then shifted a bit through all four flops in one edge. The delay keeps
each cell's function and removes the race. Clock gates are left unchanged, since their output is the clock itself.

The UDPs make a large netlist slow to build, so `-sequential own` replaces the kit's sequential file with our own
models, written from the Liberty functions with nonblocking updates. On a stitched block of 8,066 flops in 4 chains,
the kit models took 29.5 minutes to build on four loaded cores and the simulation 42 seconds, and our own models took
3.4 minutes in all. Both passed. The kit models stay the default, and we use our own for full-size blocks.

Verilator 5.046 is required, and the tool refuses an older one (the Debian build in /usr/bin, 5.032, rejects the UDP
tables). Cells in the L and SL flavours are simulated with the R models. A cell without any model stops the flush,
and macros need their own model files given with `-model`.

`cell_check.tcl` simulates every sequential kit model, as the flush runs it, and our own model of the same cell
beside it, against a reference written from the Liberty function (SDFH and SDFL capture `SE ? SI : D` inverted on the
rising or falling edge, DLL and DHL are transparent while the clock is low or high, an ICG passes the clock while
`ENA | SE` was high when the clock was low). All 32 such cells pass in both forms. DFFASRHQNx1 is not checked and has
no own model, since no chain can hold it.

## Tests

`tools/flush/test_flush.sh` runs the flush on the hand-stitched case in tests/cases/flush (two chains with falling
and rising flops, a DHLx1 and a DLLx1 lockup, a clock gate, a delay cell, port buffers and cells of all three
flavours) from its SCANDEF and from its trace, and on broken copies of it.

| case | expected |
|---|---|
| scandef, trace | pass, 9 flops and 2 lockups |
| cut_si (g2 loses its SI) | mismatch on chain_1 |
| swapped (f3 and f4 exchange names) | mismatch on flop f3 or f4 of chain_0 |
| inverter (an INVx1 before g1) | scan_out mismatch on chain_1 |
| rise_before_fall (f1 and f2 exchange edges) | mismatch on chain_0 |
| unknown_member, chain_count, no_model, no_verilator, old_verilator | exit 2 with the reason |
| scandef_own, and the four broken copies with `-sequential own` | as above |
| cell_check | pass |
| cell_check_wrong_latch (a kit DLLx1 transparent while high) | mismatch on the kit model of DLLx1 |
| cell_check_wrong_own_flop (our SDFLx1 on the rising edge) | mismatch on our model of SDFLx1 |

It takes about two minutes on four cores.
