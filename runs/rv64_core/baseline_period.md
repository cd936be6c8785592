# Finding the baseline period

The functional period is to be set where the stock baseline just closes functional setup at the slow corner, on the
median of five seeds. We started from a guess and raised it while the tree-stage repair was still far from zero,
since a run that misses by hundreds of picoseconds spends most of its time in repair and says little about the
closing point. All runs below are the baseline flow at seed 1 and were stopped in the tree stage by hand.

| size | PERIOD (ps) | repair at the tree stage, first line | where it stood when stopped | worst endpoint |
|---|---|---|---|---|
| reduced | 800 | WNS -620.6 ps, 1,709 failing endpoints | WNS -540.2 ps after 60 moves | u_core.u_gate_decode.u_icg/ENA |
| reduced | 1200 | WNS -288.1 ps, 821 failing endpoints | WNS -207.1 ps after 1,320 moves, about 40 minutes (best seen -204.4) | u_core.u_gate_decode.u_icg/ENA |
| reduced | 1450 | WNS -262.5 ps, 713 failing endpoints | WNS -156.6 ps after 510 moves | u_core.u_gate_decode.u_icg/ENA, then u_core.u_muldiv |
| full | 1400 | WNS -303.7 ps, 2,027 failing endpoints | stopped after 50 moves | icache data addr_in, then BTB clock-gate enables |

The worst path starts at a falling-edge flop, u_core.u_bus_port.staged_toggle, and runs through the stall logic to
the enable of the decode stage's clock gate (u_core.u_gate_decode.u_icg/ENA), which is checked at the next rising
edge. It is a half-cycle path: at 1450 ps it had 725 ps, and with ideal clocks after placement it took 674 ps of
logic (16 cells) and missed by 29 ps. After the tree it lost another 230 ps, because a clock gate's enable is
checked at the gate's own clock pin, above the gated subtree, while the launching flop sits at a leaf. Raising the
period buys only half as much on this path, and 1200 ps and 1450 ps started the repair only 26 ps apart.

A half-cycle path through the stall logic sets the period of the whole core. Moving staged_toggle (and whatever else
of the falling-edge port feeds the stall) onto the rising edge, or registering it once more on the rising edge before
the stall logic, would lift that. We ask for it before the period is frozen. Until then the next guess is 2000 ps for
the reduced core and 1750 ps for the full core (started before the half-cycle path was found). The period is not
frozen: it needs a run that closes, and then the five seeds.

## Reduced baseline at 2000 ps

The reduced baseline at 2000 ps, seed 1, finished the tree stage in 16.4 minutes and went on to global routing. Its
setup repair ended here:

    final |  0 | 194 | 7 | 3 | 1 | +0.1% | -31.770 | -31.8 | -1784.2 | 65 | u_bus_bridge.response_data\[30\]$_DFFE_NP_/D
    [INFO RSZ-0046] Found 1660 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1499 hold buffers.            (area +4.9%)

The core's own paths closed at this period. The remaining miss is a falling-edge bus register fed from
bus_resp_data, which the flow SDC then timed at the core period instead of the bus period, and the stock hold repair
took 1,499 buffers for 2,213 flops with scan_en free. The run had not finished routing when the session's work was
committed, and the flow SDC's bus-period change that answers the -31.8 ps had not been run.
