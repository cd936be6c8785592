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

## After the capture register (commit fe329bd)

The bus answer now passes a rising-edge register before the clients see it, so the stall logic has a full cycle.
We searched again on the full core with `make explore-full`, the baseline to the tree stage with the setup repair
alone, seed 1. Three periods ran side by side. The stock floorplan-stage repair (ideal clocks) ended as follows.

| PERIOD (ps) | floorplan repair, end | worst endpoint there |
|---|---|---|
| 1000 | -229 ps after 820 moves, stopped | u_core.u_icache.g_tag[0].g_macro25.u_tag/addr_in[0] |
| 1150 | -53.1 ps at the end | u_core.mcycle[63] (falling-edge cycle counter) |
| 1300 | +0.3 ps at the end | u_bus_bridge.response_data[4] (falling edge, bus input) |
| 1450 | +0.5 ps at the end | u_bus_bridge.response_data[58] |

The first pass of the tree stage went wrong twice, both times in our flow rather than in the block:

- The baseline hook stopped in global placement, because the shift SDC that it reads for the DFT step gave the bus
  inputs delays with reference pins, and the flow SDC read after it could not replace them. The hook now reads the
  shift SDC with ideal clocks.
- The flow SDC's stand-in for the divided clock, a second clock on the clk_core port, also reached the core
  registers. Its falling edge then met clk_core's half a core period apart, and at 1450 ps the worst path became
  u_core.mcycle[63] at -437 ps. clk_bus now stops wherever the clock network leaves the way to the bus mux.

With both fixed, and the fakeram7 derates of 10%, the tree stage started its setup repair as below. The leveling of
the bus tree took 12 or 13 BUFx4 cells and about 20 minutes in every run, and left the two trees within 12 ps.

| PERIOD (ps) | repair start | after 70 to 90 moves | worst endpoints |
|---|---|---|---|
| 1300 | -306 ps, 5,639 failing endpoints | -229 ps after 90 moves (stopped) | SE pins of the register file, BTB clock-gate enables, icache addr_in |
| 1450 | -278 ps, 3,863 failing endpoints | -125 ps after 70 moves (left running) | SE pins first, then BTB and decode clock-gate enables |

Two kinds of path remain. The scan enable reaches about 10,000 SE pins through a buffer tree in one cycle, which
the flow SDC times because scan_en is left free there. Neither judged mode times it (scan_en is under case analysis
in func and shift), so it does not bear on the period, but the repair spends its first moves there. The clock-gate
enables are checked at the gate's clock pin, above its gated subtree, and lose that subtree's insertion delay
(about 200 ps) against the launching flop at a leaf. The stock tree builder does not schedule clock gates early,
so only the repair's sizing of the enable logic can win that back.

The repair takes about 10 s a move on the full core with both corners loaded, so a run to the end takes hours. We
froze the period at 1500 ps with this evidence: with ideal clocks 1300 ps and 1450 ps both close, after the tree
1450 ps was recovering about 1.5 ps a move on the clock-gate enables, and 1300 ps started 28 ps further behind and
recovered more slowly. That is a judgement, not the five-seed median that the
period should come from. The five baseline seeds now run at 1500 ps, and if their median misses functional setup at
the slow corner after routing, the period moves up by the shortfall and the block is frozen again with a new record.
The 1450 ps search run was left running beside the frozen runs. It stood at -81.8 ps after 130 moves, -69.2 ps after
180 and -55.7 ps after 240, still on u_core.u_gate_decode.u_icg/ENA and gaining about 0.2 ps a move, when the work
was stopped. It did not reach the end of its repair. At that rate 1500 ps sits within a few tens of picoseconds of
closing at the tree stage, before the global-route repair and routing, which is where a period that just closes
should sit.
