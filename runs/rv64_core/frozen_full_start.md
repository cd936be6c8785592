# Frozen rv64_core at full size: the start of five baseline seeds

The block was frozen at commit 03c7031 (1500 ps, seeds 1 to 5) and `make baseline-full SEED=n` started for all five
seeds at once, three cores each, next to the stitched seed 1 and both reduced flows. They were stopped by hand after
about 100 minutes, in the tree-stage setup repair, to give the reduced flows' detailed routing the machine. Every
stage up to placement is kept (`3_place.odb`), and the same command resumes from there while the inputs are
unchanged.

## Start

| figure | value |
|---|---|
| cells after ORFS synthesis (macros included) | 51,895 |
| flops (DFFHQNx1 and DFFLQNx1 before the scan swap) | 9,728 rising, 198 falling |
| macros | 12 fakeram7 |
| effective utilization at floorplan | 58.7% |
| synthesis, floorplan, global placement, resize, detailed placement | 4.5, 1.1, 15.5, 1.6 and 1.5 minutes (seed 1) |

Seed 2 left 48,412 of 52,841 instances more than 1 um from where seed 1 put them after placement, 8.65 um apart on
average, so the seed now gives each run its own placement.

The stock stitching needed its two mends on every seed. Between one and three synchronizer first stages were moved
ahead of their second stages (2, 3, 3, 1 and 2 for seeds 1 to 5), and all 32 scan ports got a buffer.

## Tree stage

| seed | level buffers, bus behind core after leveling | setup endpoints failing at the start | WNS at the start | WNS when stopped | worst endpoint then |
|---|---|---|---|---|---|
| 1 | 12, 2.7 ps | 2,629 | -299.7 ps | -82.4 ps after 60 moves | u_core.u_icache.g_way[0].g_bank[1].u_data/addr_in[6] |
| 2 | 12, -2.0 ps | 2,768 | -181.6 ps | -74.1 ps after 80 moves | u_core.u_gate_decode.u_icg/ENA |
| 3 | 13, -6.5 ps | 2,462 | -316.7 ps | -71.3 ps after 70 moves | u_core.u_gate_decode.u_icg/ENA |
| 4 | 13, 0.9 ps | 3,349 | -544.1 ps | -72.8 ps after 130 moves | u_core.refill_line[7] |
| 5 | 13, -9.6 ps | 2,617 | -385.4 ps | -92.0 ps after 70 moves | u_core.wb_data[34] |

These slacks are the flow SDC's, which also times scan_en to the SE pins, and the repair had most of its moves still
ahead, so they say only that 1500 ps will not close easily at the tree stage. Whether it closes after the tree stage,
global-route repair and routing is what the five routed seeds must show. At the same stage the 1450 ps search run
stood at -81.8 ps after 130 moves.

Nothing here is judged yet: no seed reached the hold repair, routing or sign-off.
