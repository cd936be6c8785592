# Clock tree and flow constraints on minicore

We brought the shared flow up on the minicore hand case (315 scan flops, one SRAM, PERIOD 500 ps, unstitched) and
took it to the clock tree several times. Each run below changed one thing. Slacks marked "one corner" were read
afterwards in a session with only that corner's Liberty and the run's own flow SDC, with placement parasitics. The
others are the first line of the flow's own repair log, with both corners loaded.

## Divider and bypass

With the stock tree the divider flop was one of the core tree's sinks, so the bus tree started a whole core insertion
delay late. The tree builder also reached the bus tree through the bypass input of the bus mux and inserted delay
buffers on the core side to balance that path, which functional mode never uses.

    post-tree arrival, slow corner:  core registers 297 ps, bus registers 587 ps
    repair_timing: WNS -276.2 ps, 436 failing endpoints, worst bus_fall[*] and status

Clocking the divider from the root alone still left the core tree 112 ps behind the bus tree, because the builder kept
its delay buffers. Detaching the bypass input as well (it is tapped from the leveled root afterwards) let the builder
build the two trees separately, and the leveling chain then closed the gap.

## Generated clocks with both corners loaded

With generated clocks on the mux outputs in the flow SDC, the fast-corner hold check from acc[23] to the SRAM's
wd_in read -142.9 ps in the flow and -22.2 ps in a one-corner session. The capture clock's source latency up to the
bus mux was 224 ps in the flow and 128 ps in the fast session. The repair inserted 116 hold buffers on false misses,
one of them an HB4xp67 of 138 ps on a bus-to-core path, which then failed setup by 122 ps. A slow-corner setup check
showed the opposite: the capture clock took the fast corner's source latency. Making the bus clock combinational
did not help, as any generated clock showed it. The flow SDC now has no generated clock after the tree.

## Runs

| run | change | bus behind core before leveling | level buffers | slow setup WNS | fast hold WNS |
|---|---|---|---|---|---|
| 1 | stock tree | 290 ps, not leveled | 0 | -276.2 (flow) | |
| 2 | divider on the root | -112 ps, not leveled | 0 | -253.1 (flow, at status outputs) | |
| 3 | bypass detached, leveled, mux clocks in the flow SDC | 142 ps | 5 | -121.9 (one corner) | -22.2 (one corner) |
| 4 | as 3, no generated clock after the tree | 202 ps | 7 | -13.1 (one corner) | -5.4 (one corner) |

The gap in run 4 counts the divider's slow-corner delay over the bypass tap, which run 3 measured through the mux
clocks, so the two are not the same measure. After run 4 the bypass tap's arrival was 233.1 ps against 227.9 ps at
the divider output. The remaining setup miss is the reset synchronizer driving the divider's reset gate, a path from
a leveled core register to the root-clocked divider. The remaining hold miss is an SRAM data input (50 ps hold). Run 4
is the database given to the stitcher's tests. Between runs 2 and 3 the status outputs were moved behind a rising-edge
register in the RTL, because their falling-edge source left a tenth of the period inside the block.

## rv64_core reduced

On the reduced core the same flow left the bus tree unbuilt: buffer_ports had put a BUFx4 on the forwarded clock
clk_bus_out, and the tree builder skipped the whole bus root net as already buffered (CTS-0105). The bus registers
were 539 ps behind before leveling. The port buffer is now detached before the tree and hung on the nearest bus
leaf afterwards, which brought the gap to 254 ps before leveling and 12 ps after nine level buffers. The bypass tap
came within 2 ps of the divider output.

## Bus period inside the flow

Without generated clocks after the tree, the first version of the flow SDC timed the bus registers with clk_core
itself, at the core period. On rv64_core at 2000 ps the tree-stage repair then ended on
u_bus_bridge.response_data[30] (a falling-edge flop fed from bus_resp_data) at -31.8 ps, with half the core period
where the bus gives half the bus period. The flow SDC now adds clk_bus, a second clock on the clk_core port at twice
the period, and stops clk_core at the bus mux output with `set_sense -stop_propagation`, so the bus registers see
the bus period while every clock stays a port clock. That run was not repeated with the change.
