# Physical-design flow

The flow takes a test block from RTL to a routed and extracted layout on ASAP7 with OpenROAD-flow-scripts (ORFS,
`/opt/orfs/flow`). It runs in two variants that share every setting. The baseline stitches the scan chains with
OpenROAD's `execute_dft_plan`. The stitched flow runs the project's own passes, `form_scan_chains` after global
placement and `refine_scan_chains` after the clock tree. Everything here is ORFS run with a block configuration
(`tests/cases/<block>/flow/`) and a few hook scripts, so a stage log under `build/flow` reads like any ORFS log.

## Stages

| stage | what the flow sets or adds | where |
|---|---|---|
| synthesis | CORNER=WC, LVT then RVT and SLVT, empty ADDER_MAP_FILE, SYNTH_ARGS=-noabc, DFFHQx4, DFFLQx4 and the HB delay cells barred | `config.mk`, `flow.mk` |
| floorplan | fixed die, macros on the core edges with their pins toward the logic, scan ports at fixed places, scan swap | block `*.mk`, `io.tcl`, `macros_*.tcl`, `scan_swap.tcl` |
| placement | port buffers of BUFx4, stitching at the end of the full global placement | `stitch_baseline.tcl`, `stitch_stitched.tcl` |
| clock tree | divider, bypass, SRAM and forwarded clock pins detached for the tree builder, then reattached, bus tree leveled, flow SDC read again, refinement (stitched flow), stock repair of setup and hold, detailed placement | `pre_cts.tcl`, `post_cts.tcl` |
| routing and finish | stock | |

The stock repair runs once, in the clock-tree stage, with SKIP_CTS_REPAIR_TIMING=1 so that the hook can first
rebuild the constraints on the built tree. Global routing repairs again as ORFS always does. HOLD_SLACK_MARGIN is
15 ps. The HB delay cells, which the platform bars through its `*xp*` pattern, are free for hold repair from the
floorplan on. Synthesis still bars them, because ABC takes them for the smallest buffers.

Both corners are loaded in every stage (CORNERS = slow fast, with the WC and BC lists and the macros' single view in
both). The estimated clock wires use M5's resistance (`set_rc.tcl`), since the tree is routed on M4 and above and
the platform's 51 ohm/um overstates it. SKIP_REPORT_METRICS is set, because `report_checks -from` did not return on
minicore once the port budgets referred to register clock pins behind the test-mode clock mux.

## Scan swap

`scan_swap.tcl` runs at the end of the floorplan. Every DFFHQNx*n* becomes SDFHx*n* and every DFFLQNx*n* becomes
SDFLx*n* of the same threshold voltage, under the same instance name. SI goes to one tie net (`scan_swap_tie`, driven
by a TIELO cell) and SE to the scan enable port. The stitching steps take every SI off that net, and the tie cells
left without a load are then removed (`remove_dead_ties.tcl`).

Every other sequential cell stops the swap before any edit, with the list of instances and cells. That includes a
leftover DFFHQx4 or DFFLQx4 and any latch. Instances named by the glob patterns in SCAN_EXCLUDE are kept as they
are, and a pattern that matches no sequential cell is an error too. Clock gates are not registers to the timer, so
they pass. `make minicore-swap-check` plants a DFFHQx4 and a DLLx1 in the minicore netlist and checks that the swap
refuses both and leaves the design unchanged, then checks a clean swap.

## Clock tree

Both test blocks take their bus clock from a divide-by-two flop on the root clock, through a buffer and the bus
mux. Left to itself the tree builder gets this badly wrong, for two reasons. The divider flop is one of the core
tree's sinks, so the bus tree hangs a whole core insertion delay behind the core registers. And the tree builder
reaches the bus tree through the bypass input of the bus mux, balances it as a branch of the core tree, and inserts
delay buffers for a structure that functional mode never uses. On minicore this left the bus registers 290 ps behind
the core registers at a 500 ps period.

`pre_cts.tcl` therefore detaches clock pins before the tree is built: the divider flop's CLK (CLOCK_ROOT_SINKS),
the bypass input of the bus mux (CLOCK_BYPASS_PINS), every SRAM clock pin and the input of a port buffer on a clock
net. The tree builder
then builds the core tree and, below the divider, the bus tree. `post_cts.tcl` puts the divider on the root net and
each SRAM on the register leaf nearest its clock pin. It then levels the two trees (CLOCK_LEVEL). A chain of BUFx4
cells is inserted between the root net and the core tree, one at a time, until the mean slow-corner arrival of the
core registers reaches that of the bus registers. The bypass input is then tapped from the chain node whose arrival
is closest to the divider output's, so that both trees are also level in shift mode. On minicore the gap went from
202 ps to 8 ps with seven buffers, and the bypass tap came within 5 ps of the divider output.

The SRAMs come off the tree builder's macro tree because it clocks them well ahead of the registers, which costs
hold buffers on every SRAM input. The port buffer of a forwarded clock (clk_bus_out of rv64_core) is detached too and
hung on the nearest bus leaf, because with it on the bus root net the tree builder took that net as already buffered
and built no bus tree at all (CTS-0105). The bus registers were then 539 ps behind the core registers.

Global placement puts the divider wherever its data pulls it. On the reduced core at 2000 ps it stood 60 um from the
root mux that clocks it after the tree, and that wire alone gave 89 ps of clock slew against sign-off's 60 ps limit.
`pre_cts.tcl` therefore moves the divider flop and the cells on its D and QN nets beside the root driver, and the
detailed placement after the tree legalizes them.

## Constraints inside the flow

Each block has three SDCs: `func.sdc` and `shift.sdc` for sign-off, one mode each, and `flow.sdc`, which is read
inside the flow. `flow.sdc` leaves test_mode and scan_en free, so that functional and shift paths are repaired
together, and it has no clock generated at a mux output. With both corners loaded, OpenSTA takes a generated
clock's source latency from the slow corner in fast-corner hold checks and from the fast corner in slow-corner
setup checks. On minicore that made the bus registers 120 ps late in fast hold checks, and the repair filled the
design with hold buffers that a one-corner timer does not ask for, while the slow setup checks were as much too
optimistic. In `flow.sdc` the port clocks clk_core and scan_clk therefore reach every register directly, the bus registers
through the bypass tap. Before the tree the divided clock is also defined, on the divider's buffer, where the tree
builder accepts it. Once the tree is built it is left out. A second port clock on clk_core, clk_bus at twice the
period, stands for it at the bus registers, and `set_sense -stop_propagation` keeps clk_core itself off the bus
registers, so bus-to-bus paths keep the bus period. With only port clocks left, every clock takes each corner's
own latency. The mode SDCs keep the generated clocks, since sign-off reads one corner at a time.

The port budgets count from the registers' mean clock arrival (`at_mean_arrival` from `/opt/signoff/sdc.tcl`).
After the tree, `post_cts.tcl` deletes every clock, which removes the pre-tree port delays, and reads `flow.sdc`
again with `::clock_tree_built` set.

## Stitching

The stitched flow calls `form_scan_chains` in `stitch_stitched.tcl` and `refine_scan_chains` in `refine_stitched.tcl`,
which `post_cts.tcl` sources, with
the block's scan ports, the shift SDC, the fixed segments of SCAN_SEGMENTS (the synchronizers) and SCAN_EXCLUDE.
Their change lists, reports and SCANDEF files go to `results/.../scan/`.

The baseline calls `execute_dft_plan` in `stitch_baseline.tcl`. It finds scan flops only through Liberty
`test_cell` groups, which the ASAP7 libraries lack, so it first refused every SDFH and SDFL cell (DFT-0007, "is not
a scan cell"). `scan_liberty.tcl` writes run-time copies of the six sequential libraries (three threshold voltages,
two corners) into `build/flow/liberty` with a `test_cell` group added to each SDFH and SDFL cell, and the baseline
reads those copies in every stage. No timing table changes.

The DFT step names a flop's clock domain after the first clock at its clock pin. Before the tree every flop shows
clk_core, so the hook reads the shift SDC for the planning and reads the flow SDC back afterwards. With
`-clock_mixing no_mix` the blocks have four groups (core and bus, rising and falling). In our runs the DFT step took
one chain length from the largest group (core, rising) and its chain limit, and every smaller group fitted one
chain: with a limit of 4 the full block got 7 chains (2,388 flops four times, then 133, 112 and 65). DFT_MAX_CHAINS is
therefore the block's chain count less three (1 reduced, 13 full), which keeps the chain count and the scan ports
the block's own but gives chains of very different lengths. That is the stock method as it stands.

Two things that the stock step does are against the block's rules, and the hook mends them with the least change.
The step orders by placement alone, so it put the second stage of all three rv64_core synchronizers ahead of the
first, and two chains ended on a first stage, whose output then also drove a scan port. Each first stage named in
SCAN_SEGMENTS is taken out of its place and put back just ahead of its second stage. The step also connects the scan
ports straight to flops, while every port must pass a buffer. `scan_port_buffers.tcl` puts a buffer between each scan
port and its chain where there is none, in both flows (the form pass already drives each scan_out through its own
buffer, so there it adds only the scan_in buffers).

## Floorplans

The dies are fixed so that the macros and scan ports have known places. Each core was sized from the synthesized
area so that the design area (cells and macros) fills about 65% of it after the scan swap. The macros sit on the
west and east core edges, flush with the core so that no short rows are left beside them, with their pins (all on
the macro's left edge, on M4) turned toward the logic. Stacked macros keep a 4.05 um channel (15 rows).

| block | die (um) | synthesized area, macros (um2) | design area after the swap | macros |
|---|---|---|---|---|
| minicore | 48.6 x 59.4 | 548, 351 | 24% | fakeram7_256x32 in the middle |
| rv64_core reduced | 72.36 x 72.36 | 2,798, 688 | 65% | one instruction and one data SRAM, west and east |
| rv64_core full | 135 x 135 | 9,700, 3,037 | 63% | instruction cache west, data cache east, tags in the middle of each stack |

minicore is kept sparse to keep its runs short. The scan ports of rv64_core are placed at fixed fractions of the die
width, scan_in[i] on the north edge among the other inputs and scan_out[i] on the south edge among the outputs, the
same in both flows. In minicore they are on the west and east edges.

## Make targets

| target | builds |
|---|---|
| `make minicore` | minicore, unstitched, to the clock tree (`build/flow/minicore/none`) |
| `make minicore-swap-check` | the scan swap's refusal and clean-swap check on the minicore netlist |
| `make baseline-reduced SEED=n`, `make stitched-reduced SEED=n` | rv64_core reduced, to the final layout |
| `make baseline-full SEED=n`, `make stitched-full SEED=n` | rv64_core full size, to the final layout |
| `make explore-full PERIOD=n` | rv64_core full baseline to the tree stage, setup repair only, for the period search |
| `make timing-reduced FLOW=baseline SEED=n`, `timing-full` | slack of a routed run, func and shift mode at the slow and fast corner, one session each |

`timing-*` reads each mode SDC at the slow corner (setup) and the fast corner (hold) in a session of its own, with
the run's final extraction, and prints the worst slack of all endpoints and of the scan paths (SI pins, latch
inputs, scan_out). For shift mode it moves scan_en's case analysis from the port to the scan flops' SE pins, because
OpenSTA passes no edge through a clock gate whose SE is held at 1 and would leave the gated registers untimed.

Each rv64_core run builds in `build/flow/rv64_core-<size>/<flow>/seed<n>`, with the ORFS results in
`results/asap7/rv64_core/base`. FLOW_CORES (6) sets NUM_CORES.

A run resumes where it stopped when its inputs are unchanged. `flow/run_stamp.py` hashes the block's RTL,
constraints and flow settings, the shared flow scripts (for the stitched flow also `src/` and `tcl/`), the make
settings and the tool versions, and keeps a work folder only if its stamp matches. It then drops the results of a
stage whose log was still under its temporary name and touches every remaining file in its own order, because ORFS's
make goes by dates and a fresh checkout is newer than every result. Any change of content empties the folder.
FLOW_CLEAN=1 empties it regardless.

The seed goes to detailed routing as OR_SEED. Global placement has no seed of its own, so for any seed but 1
`config.mk` scales the placer's initial density penalty by 1 + (seed - 1) / 100. That small change sends the Nesterov
placement down another path and gives each seed its own placement and clock tree. On minicore, seed 2 left 851 of
2,275 instances more than 1 um from where seed 1 put them after global placement (mean 1.28 um).

`make explore-full PERIOD=n` takes the full baseline to the tree stage with the setup repair alone, in
`build/flow/rv64_core-full/explore/period<n>`. It serves the period search only.

## Block settings

| variable | meaning |
|---|---|
| PERIOD | functional core period in ps, passed to every SDC |
| SCAN_CHAINS | scan chains, equal to the width of scan_in and scan_out |
| DFT_MAX_CHAINS | the baseline's chain limit for `set_dft_config -max_chains` |
| SCAN_EXCLUDE | glob patterns of sequential instances left out of the swap and the chains |
| SCAN_SEGMENTS | fixed segments for the stitched flow, one per line |
| CLOCK_ROOT_SINKS | divider flops, clocked from the tree's root |
| CLOCK_BYPASS_PINS | bypass inputs of the bus mux |
| CLOCK_LEVEL | core clock, divided clock, the mux input that carries it, the bus mux output |
| LADYSMITH_FLOW_SDC, LADYSMITH_SHIFT_SDC | the flow SDC and the shift SDC |
