# Finding the baseline period

The functional period is to be set where the stock baseline just closes functional setup at the slow corner, on the
median of five seeds. We started from a guess and raised it while the tree-stage repair was still far from zero,
since a run that misses by hundreds of picoseconds spends most of its time in repair and says little about the
closing point. All runs below are the baseline flow at seed 1. All but the one at 2000 ps were stopped in the tree
stage by hand.

| size | PERIOD (ps) | repair at the tree stage, first line | where it stood when stopped | worst endpoint |
|---|---|---|---|---|
| reduced | 800 | WNS -620.6 ps, 1,709 failing endpoints | WNS -540.2 ps after 60 moves | u_core.u_gate_decode.u_icg/ENA |
| reduced | 1200 | WNS -288.1 ps, 821 failing endpoints | WNS -207.1 ps after 1,320 moves, about 40 minutes (best seen -204.4) | u_core.u_gate_decode.u_icg/ENA |
| reduced | 1450 | WNS -262.5 ps, 713 failing endpoints | WNS -156.6 ps after 510 moves | u_core.u_gate_decode.u_icg/ENA, then u_core.u_muldiv |
| reduced | 2000 | WNS -217.6 ps, 509 failing endpoints | ran to the end: func setup +11.6 ps at the slow corner after routing | |
| full | 1400 | WNS -303.7 ps, 2,027 failing endpoints | stopped after 50 moves | icache data addr_in, then BTB clock-gate enables |

The worst path starts at a falling-edge flop, u_core.u_bus_port.staged_toggle, and runs through the stall logic to
the enable of the decode stage's clock gate (u_core.u_gate_decode.u_icg/ENA), which is checked at the next rising
edge. It is a half-cycle path: at 1450 ps it had 725 ps, and with ideal clocks after placement it took 674 ps of
logic (16 cells) and missed by 29 ps. After the tree it lost another 230 ps, because a clock gate's enable is
checked at the gate's own clock pin, above the gated subtree, while the launching flop sits at a leaf. Raising the
period buys only half as much on this path, and 1200 ps and 1450 ps started the repair only 26 ps apart.

A half-cycle path through the stall logic sets the period of the whole core. Moving staged_toggle (and whatever else
of the falling-edge port feeds the stall) onto the rising edge, or registering it once more on the rising edge before
the stall logic, would lift that. We ask for it before the period is frozen. At 2000 ps the reduced core closed
functional setup at the slow corner on seed 1, with 11.6 ps to spare (run record of that run). On the half-cycle
path each picosecond of slack is worth two of period, so the reduced core's closing point on this seed lies near
1980 ps. The full core is running at 1750 ps. The period is not frozen: it needs the five seeds, and the RTL change
above would move it a long way.

## Reduced baseline at 2000 ps

This run went on to the final layout, and its record is baseline_reduced_2000_seed1.md. The tree stage's own repair,
with the first flow SDC that timed the bus registers at the core period, ended at -31.8 ps on a falling-edge bus
register fed from bus_resp_data, and the stock hold repair took 1,499 buffers for 2,213 flops with scan_en free. The
routed block, timed one mode and corner at a time with the mode SDCs, has no failing endpoint in func or shift at
either corner.
