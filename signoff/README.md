# Sign-off configurations

rv64_core is judged by signoff in both flows and at both sizes. `rv64_core.toml` is the full block and
`rv64_core_reduced.toml` the reduced one. Each takes the flow and the placement seed as variables, so one file serves
the baseline and the stitched flow:

    signoff run signoff/rv64_core_reduced.toml -D flow=stitched -D seed=3 --out build/signoff/rv64_core_reduced-stitched-seed3

or `make signoff-rv64_core_reduced FLOW=stitched SEED=3`.

| file | holds |
|---|---|
| `rv64_core.limits.toml` | kind, kit, corners, clock and port limits, the asynchronous inputs |
| `rv64_core_full.limits.toml`, `rv64_core_reduced.limits.toml` | planned cells and the divided clock's period of each size |
| `rv64_core_common.toml` | the ORFS results, the two modes, the macros and their models, the inserted scan logic |
| `rv64_core_latches_some.toml`, `rv64_core_latches_none.toml` | the allow entry of the lockup latches, or none, chosen by `latches` |
| `pending` | what is known to be open, a row each with its reason |

The design files are designs/rv64_core.json and designs/rv64_core_reduced.json. The corners are SS, TT and FF with 5%
derates. The func mode reads func.sdc at all three, and the shift mode reads shift.sdc at SS and FF only. The shift
mode is never searched for clock crossings by signoff, so the reset synchronizers have one entry, for the func mode.

## Period

The SDCs take the core period in ps from `period` in `[vars]`. The make targets pass the period that the flow wrote
beside its results (`clock_period.txt`), so a layout is never timed at another period than its own, and they stop
when that file is missing. A direct `signoff run` takes the default in `[vars]` unless `-D period=` is given.

The full configuration is frozen at 1700 ps, with target_ns 1.7, and the reduced one runs at 1500 ps, with target_ns
1.5. The divided bus clock, the bus mux output and the forwarded bus clock (clk_bus_div, clk_bus and clk_bus_out) are
held to twice the core period, 3.4 ns and 3.0 ns.

Signoff fails an allow entry that matches nothing, and a latch that no entry allows, so the lockup latches' entry is
included only when the layout has one. The make targets set `latches` to `some` when the final netlist holds a
`ladysmith_lockup_` instance and to `none` otherwise, and stop when there is no final netlist. A direct `signoff run`
takes `none` unless `-D latches=some` is given.

