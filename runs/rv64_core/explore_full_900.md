# Exploratory full-size run at 900 ps, unstitched

We took the full rv64_core (CONFIG 0) through ORFS at a 900 ps core period to see the stage runtimes and how far the
block is from a closing period, before the flow settings existed. It used a throwaway SDC (clk_core, the divided bus
clock, test_mode and scan_en held at 0), the scan swap, CORE_UTILIZATION 45, PLACE_DENSITY 0.62, seed 1 and 5 cores.
Nothing of it is frozen or compared.

## What happened

The first attempt hung in floorplan's check_setup for over 18 minutes of CPU. A backtrace showed OpenSTA in
`Genclks::ensureMaster`, searching for the master of the divided clock, which had been created with `-source` but no
`-master_clock`. With `-master_clock clk_core` the same step took seconds, and every SDC of the project names the
master of its generated clocks.

The second attempt was stopped by hand ten minutes into the tree stage's timing repair, because the period was clearly
out of reach:

    Timing-driven: worst slack -4.4134918e-10                   (global placement)
    repair_timing  WNS -466.3 ps  TNS -569.8 ns  3,707 failing endpoints
    worst endpoints  u_core.u_predictor.g_btb[45].u_gate.u_icg/ENA, u_core.u_gate_decode.u_icg/ENA

| stage | minutes |
|---|---|
| synthesis | 4.5 |
| floorplan | 3.6 |
| macro placement | 5.0 |
| global placement | 8.4 |
| resize and detailed placement | 2.6 |

The core area was 21,924 um2 at a design utilization of 0.48. The worst paths end at clock-gate enables, which are
timed against the gated clock's rising edge, so the functional period at the slow corner lies well above 900 ps. The
period is to be set from the baseline's median seed, as the specification requires, and this run does not set it.
