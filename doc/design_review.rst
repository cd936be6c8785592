Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and got only the requirements and the
plan. Each row below is a fault shown with a failing case, the fix taken into the specification, and the test or run that
covers it. Rows R1 to R9 come from the first review, rows S1 to S4 from a second reading of the plan, S5 to S10 from
routed and tree-stage runs that showed a fault the plan had missed, S11 and S12 from a reading of the later rounds'
code, S13 from the routed full core at 1700 ps, and S14 from the hand test of S13. The last column says
what that test or run showed at the commit named in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 26 22 12

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - R1
     - high
     - Yosys maps every flop to DFFHQx4 or DFFLQx4, which have no scan twin, so a swap of DFFHQN and DFFLQN finds nothing
       and a check built from the swapped cells still passes.
     - Both cells in DONT_USE_CELLS on make's command line. The swap and ``check_scan_chains`` stop on any sequential
       cell that is neither a scan cell nor excluded. The flush expects each chain's QN parity.
     - hand case with one DFFHQx4 left; flush of the reduced core
     - hand tests of a leftover DFFHQx4 pass; the flush of the routed reduced core (1500 ps, seed 1) shifted 587 cycles through 4 chains of 2,278 flops with no mismatch, and the stitched minicore's flush passes in CI
   * - R2
     - high
     - A falling-to-rising hop across trees (SDFL on the core tree at 150 ps, SDFH on the bus tree at 230 ps, fast) reads
       -52 ps of hold without the half cycle, so a DHLx1 goes in, opens on the capture edge and makes a real -60 ps miss.
     - H_edge and S_edge of T/2 for falling-to-rising hops. A latch only between like edges, never on a
       falling-to-rising hop.
     - unit tests of the hop model for every edge pair and of the latch rule; hand case with a falling-to-rising hop
       across trees; flush through every latch kind
     - unit tests of every edge pair and of the latch rule pass, and the flush test through a DLLx1 and a DHLx1 passes; the half_cycle hand case (falling core flops, rising bus flops, the bus tree about 70 ps late at the fast corner, -70 ps of hold on the edge hop without the half cycle) places no latch, and its falling-to-rising hop is predicted within 2.6 ps on hold and 0.2 ps on setup of the timed slack; its planted faults (old model, a DHLx1 on the hop, a rising flop ahead of a falling one) are each caught
   * - R3
     - high
     - Fast arrivals read with both corners loaded give the bus tree the slow latency up to the bypass mux (about 20 ps a
       stage late), so a bus-to-core hop at -8 ps reads +12 ps and is left. One arrival per element cannot carry the 5%
       early and late derates across trees (about 15 ps at 150 ps insertion).
     - Timer reads in child processes with one corner each. Early and late arrivals per element. Common-path credit from
       the clock tree.
     - predicted hop slacks against a fresh one-corner OpenSTA run on the same database, worst difference recorded
     - predicted against timed before routing: worst error 23.5 ps hold and 30.9 ps setup on the minicore and 39.2 ps and 63.5 ps on the full core before four model faults were fixed; after them the minicore's flop-to-flop hops are 3 to 5 ps pessimistic on hold and 11 to 15 ps on setup. On the full core at 1650 ps, seeds 1 to 3 (stitcher of d59983e), the worst error over each seed's 9,906 flop-to-flop hops was 9.7 to 20.6 ps on hold (99% within 5.4 ps on seed 2) and 19.2 to 35.3 ps on setup; port hops were off by up to 77.5 ps on hold and 199.6 ps on setup, and wherever the model was optimistic on a port hop's hold the timed hold was at least 69 ps. After routing (tools/runs/hop_error.py against the scan judge, reduced core at 1500 ps, seed 1, judged at e0ee6af), the routed hold of the 2,271 flop-to-flop hops differed from refine's last timing by -22.8 ps at worst and +3.2 ps on average (1% lost more than 5.4 ps), and the worst routed hop held +12.14 ps. On the routed full core, seed 1 (stitcher of be4868e), routed less timed hold over the 9,906 flop-to-flop hops was -15.73 ps at worst and +3.13 ps on average, routed less predicted -14.59 and +2.97 ps, and the 32 port hops lost up to 39.9 ps against refine's timing
   * - R4
     - high
     - The form pass in the flow session sees the union SDC with the mux clocks left out until after the tree, so every
       flop sees two clocks or the domains merge, and a shift SDC read by the refine pass stays in force for the stock
       repair.
     - Both passes read the shift SDC in child processes. The flow session's constraints are never changed.
     - hand case comparing the flow session's timing report before and after each pass with no edits applied
     - hand test passes
   * - R5
     - medium
     - Chains formed after the skip-IO placement are re-placed from the centre by the full global placement, so a flop
       that sat west of an SRAM ends up east of it and stays chained west.
     - Both flows stitch after the full global placement. Scan ports are pinned by the floorplan.
     - run record of macro crossings and chain bounding boxes at final placement, both flows
     - routed full core, seed 1: 7 macro crossings over the 16 stitched chains against 3 for the stock chains, a mean chain bounding box of 1,474 um2 against 4,295 um2, and box overlap 0.53 against 2.60 (scan_wirelength.sh -geometry); both flows stitch after the full global placement
   * - R6
     - medium
     - One SCANDEF partition per domain and edge fits no chain that mixes them, and a reader may reorder a FLOATING list
       across an edge change or a latch.
     - One SCANDEF chain for each run of a single domain and edge, joined by START and STOP. Latches ORDERED with their
       launching flop. The check compares the full order.
     - check fails on two flops swapped across an edge change; SCANDEF round trip
     - unit and hand tests pass
   * - R7
     - high
     - A netlist drop removing 200 of 8,000 flops leaves kept runs of 500 that cannot fit targets of 487 and 488, and a kept
       run that enters falling and leaves rising forces a rising-to-falling hop where two meet.
     - Only synchronizers and dont-touch groups are rigid. Kept runs are cut at length targets and at edge or domain
       changes. A rigid segment longer than a chain is rejected before any edit.
     - hand case with an over-long rigid segment; netlist drop on the core (second release)
     - the over-long rigid segment is rejected in the hand bad-input test; the netlist drop is not built
   * - R8
     - medium
     - Ordering from later to earlier leaves puts chain heads on the latest leaf (40 ps late under a clock gate), outside
       sign-off's window for registers on port paths, and scan_in hold loses those 40 ps.
     - Heads and tails only from elements inside the port window. Port hops costed against the port budgets.
     - unit test of head and tail choice; signoff's clocks check in shift mode
     - unit tests of the window pass; signoff's clocks check passed in shift mode on the routed reduced core at 1500 ps, seed 1, in both flows (stitched: scan_clk_core port skew 66.6 ps at SS against 75 ps). Not met on the full core at 1700 ps, stitched seed 1 (stitcher of 0d01906): chain_12's falling run held no element inside the window, refine reported the chain end as unfixed, and the routed head arrives 89.5 ps after the mean at SS against 85 ps, so port skew fails and the scan_in hop misses shift hold at SS by 2.58 ps; stitched seeds 3 and 5 have no unfixed chain end, and their port skew misses (86.3 and 85.7 ps in shift mode) are on u_core.u_bus_port.staged_data registers on a functional port path, not chain ends. At the freeze of d1a3ef0, stitched seed 1 (run at 9e30de1) has no unfixed chain end, its port skew passes at 70.1 ps at SS in shift mode, and signoff's shift-mode hold at SS passes at +28.93 ps. Stitched seed 2 (run at 0751931, runs/rv64_core/full_d1a3ef0_seeds2_3.md) has two unfixed chain ends (chain_11 and chain_13, port_window), and its routed scan paths still pass the scan judge and signoff's shift-mode hold at SS (+32.47 ps); its port skew miss at SS (91.9 ps in shift mode) is on u_core.u_bus_port.staged_data[11], a functional port register, not a chain end. Stitched seed 3 has no unfixed chain end and passes port skew at 73.5 ps. Stitched seed 4 (run at c0290ea, runs/rv64_core/full_d1a3ef0_seeds4_5.md) has no unfixed chain end, passes port skew at 67.3 ps and signoff's shift-mode hold at SS at +26.27 ps. Stitched seed 5 of d1a3ef0 was never routed, its router killed for memory. At the freeze of 861b1e2 (run at 9d358f6, runs/rv64_core/full_861b1e2_first_runs.md) refine left no unfixed chain end on stitched seeds 1, 2, 4 and 5 and one on seed 3 at the tree stage; stitched seed 5, the only one routed, passes signoff's shift-mode hold at SS (+31.62 ps), and its port skew miss (86.8 ps in shift mode at SS) is on u_core.u_bus_port.staged_data[17], a functional port register, not a chain end
   * - R9
     - high
     - One stitched run against a three-seed baseline spread fails an equal flow 27 to 44% of the time on setup and hold
       together.
     - Both flows on the same five seeds, medians compared, the baseline's spread as the tolerance. Period set from the
       baseline's median seed.
     - release run of both flows on five seeds
     - not run at the frozen settings: at 1650 ps the routed baseline missed functional setup at SS on seeds 1 to 3 and at 1700 ps on seeds 1 to 4, because the global-route repair stops at zero and routing takes 13 to 57 ps, so the repairs now aim 50 ps above zero (55d2cea); with that setting all five baseline seeds close functional setup at SS (+0.04, +0.79, +21.05, +29.41 and +32.92 ps, median +21.05 ps, runs/rv64_core/full_1700_margin.md), so the period stands on that RTL. At the freeze of d1a3ef0 (RTL mends, same period and margin) only seed 1 of each flow is routed and judged (runs/rv64_core/full_d1a3ef0_seed1.md): the baseline closes functional setup at SS by +21.81 ps and the stitched layout by +9.76 ps. Seeds 2 and 3 of both flows followed (run at 0751931, runs/rv64_core/full_d1a3ef0_seeds2_3.md): baseline +10.24 and +31.13 ps, stitched -6.68 and +0.64 ps, and tools/compare on the three seeds of each flow misses functional setup and, by 0.006 ps, functional hold. Seeds 4 and 5 followed (run at c0290ea, runs/rv64_core/full_d1a3ef0_seeds4_5.md): baseline seeds 4 and 5 close functional setup at SS by -3.49 and -4.88 ps, so the five baseline seeds give a median of +10.24 ps and the period stands by the rule, with two seeds missing by under 5 ps on core-to-bus paths that the flow SDC times 56 to 61 ps better than signoff. Stitched seed 4 misses by 22.80 ps; stitched seed 5 stopped after global routing, so the comparison of both flows on five seeds has not been run. tools/compare on baseline seeds 1 to 5 against stitched seeds 1 to 4 misses functional hold (+5.66 against +5.91 ps) and meets the other bars. Stitched seed 5 of d1a3ef0 was never routed (its router killed for memory), so that freeze ends at four stitched seeds. The freeze of 861b1e2 (minstret writes, a full core period on the core release) keeps the period, margin, settings and seeds; of its ten runs only stitched seed 5 is routed and judged (functional setup at SS +33.51 ps, runs/rv64_core/full_861b1e2_first_runs.md), and the baseline seeds that the period rule needs are not yet routed
   * - S1
     - high
     - A dont-touch half-cycle synchronizer, F1 (falling) then R1 (rising), classified by its exit flop follows rising flop
       R0. F1 then copies on the fall the bit that R0 took on the rise, so R0 and F1 shift as one stage and the chain loses
       a bit, while order, balance and membership all match.
     - Edge and domain are stored for entry and exit. A falling-to-rising segment stands only at the chain's edge
       boundary, at most one per chain. Other mixes are rejected before any edit. The check tests every hop's edges.
     - unit tests of segment placement and of rejected mixes; check fails on a rising-to-falling hop in a trace
     - unit tests pass
   * - S2
     - high
     - With scan_in changing after each rise, a chain with a falling head captures b1 at the first fall and loses b0,
       while a rising head keeps it. Sign-off and the flush can each pass under different assumptions.
     - scan_in changes after scan_clk falls and is stable through the next high pulse. The shift SDC uses
       ``set_input_delay -clock_fall``, and the port budgets and the flush use the same timing.
     - flush of chains with falling and rising heads; shift SDC review
     - shift SDCs use -clock_fall and the flush drives scan_in after the falling edge; the minicore flush passes in CI
   * - S3
     - high
     - An unchanged run A-B-C-D becomes A-C-B-D after a netlist drop when that is shorter by more than the old-hop bonus,
       and the refine pass has no term for the old order. The check compares against the new SCANDEF and passes.
     - Unchanged runs are carried through both passes as fixed segments, cut only where length, edge, domain or setup
       forces it. Their order is compared with the previous SCANDEF and each cut is reported.
     - netlist drop case (second release); rule written in the specification
     - not built yet (second release); the rule stands in the specification
   * - S4
     - medium
     - A DEF 5.8 chain has one FLOATING list and ORDERED lists whose place among the floating flops is not recorded, so
       the orders a, b, s1, s2, c, d and a, s1, s2, b, c, d give the same file.
     - SCANDEF chains are also split at every fixed segment and latch, so no SCANDEF chain holds both a FLOATING and an
       ORDERED list.
     - SCANDEF round trip with a mid-run segment; unit test that no part mixes list kinds
     - unit tests pass
   * - S5
     - high
     - A hop from the divided bus clock into a gated core leaf meets hold in shift mode, where both trees are fed level
       from the scan clock, but signoff also times the SI pin in the functional mode, where the divided clock leads the
       gated leaf by 112 ps at FF. The routed reduced core missed functional hold by 25.7 ps on such a hop.
     - With ``-func_sdc``, refine times every hop's hold in the functional mode at the fast corner as well, and round two
       pads to the worse of the two modes.
     - two_trees hand test with a functional SDC that asks 60 ps more hold; a routed stitched run judged by signoff
     - the hand test passes; the routed reduced core (1500 ps, seed 1) with the option passed functional hold at every corner, its worst a padded bus-to-core scan hop at +3.2 ps at FF where the layout without it missed by 25.7 ps
   * - S6
     - medium
     - Refine pads a hop from the bus clock into the core clock to the ordinary 15 ps in the functional mode, and
       routing then moves the two trees' latencies apart. On the routed reduced core that hop fell from 15 ps or more
       to +3.2 ps, where the other hops gained 3.2 ps on average.
     - Round two times each hop's functional register-to-register paths that change clock on their own and pads them to
       ``-cross_clock_hold_margin``, by default 15 ps above the hold margin, and 30 ps above it since the routed full
       core lost 28.8 ps on such a hop.
     - unit test of the core's second round with cross-clock slacks; two_trees hand test with a functional SDC that
       splits a chain between two clocks; a routed stitched reduced run judged by signoff
     - unit and hand tests pass at the README's commit; on the reduced core at 1500 ps, seed 1, refine padded the one
       cross-clock hop to 31.7 ps (timed after the tree-stage repair with placement parasitics); on the full core,
       seeds 1 to 3, the one such hop runs through the lockup latch and ended round two at 19.9 to 26.7 ps, short of
       the margin because stacked delay cells delay less than their sum, and is left to the stock repair; routed and
       judged at 9d52e64, the reduced core's hop had +16.1 ps of functional hold at FF (+3.2 ps without the margin),
       having lost 15.6 ps to routing; on the routed full core, seed 1 (be4868e), the latched hop kept +5.56 ps of
       functional hold at FF from the 34.4 ps refine left it, a loss of 28.8 ps that the 30 ps margin only just covers,
       and below the baseline's worst functional hold of +9.68 ps, so bar 4 is missed on that seed
   * - S7
     - medium
     - Refine times hold at the fast corner only. A scan_in hop whose input delay is taken from the bus tree's clock and
       whose flop sits on the core tree loses hold at SS, where the core tree's latency grows against the fixed budget:
       on the routed reduced core scan_in[1] had +23.65 ps at FF and -0.175 ps at SS.
     - The later rounds time every hop's hold at both corners, each the worse of the two modes, and pad to both.
     - unit test of a later round whose hop is short at the slow corner only; hand case timed at both corners; the
       routed reduced core judged by signoff's slack group at every corner
     - unit tests (later_rounds) and the lockup hand case pass at be4868e; at the tree stage the full core, seed 1, has every hop at 15.0 ps or more at FF and 32.7 ps or more at SS; routed and judged, the reduced core (be4868e) passed shift hold at SS with +16.18 ps where it had missed by 0.175 ps, and the full core, seed 1, passed signoff's shift hold at SS
   * - S8
     - medium
     - A scan_in hop's input delay stays put while routing lengthens its capture leaf, so such a hop padded to the
       hold margin loses more to routing than a hop on one tree: 26.3 ps at SS and 20.3 ps at FF on scan_in[1] of the
       reduced core, and 3 to 14 ps at SS on the other scan_in hops.
     - Later rounds pad scan_in hops to ``port_hold_margin``, by default 30 ps above the hold margin, and fall back to the
       hold margin where setup or room does not allow more.
     - unit tests of the port target and its fallback; an input error for a port margin below the hold margin; the
       routed reduced core judged by signoff
     - unit tests (port_margin), the error case and the lockup hand case pass at be4868e; every scan_in hop of the full core, seed 1, ends at 45.4 ps or more at both corners at the tree stage, and the reduced core's at 46.8 ps or more at SS; routed, the reduced core's worst scan_in hop kept +16.18 ps at SS after losing 30.7 ps, and the full core's scan_in hops kept 31.28 ps or more at FF
   * - S9
     - medium
     - Cells stacked at one SI pin delay less than their listed sum, so a hop padded once to its margin is timed short
       of it and left to the stock repair. On the full core the hop through the lockup latch ended round two at 19.9 to
       26.7 ps of cross-clock hold against 30.
     - Later rounds repeat on the new timing up to round 4, at most 16 cells a hop a round (``cell_limit`` beyond). The
       netlist tracers follow 72 cells in series.
     - unit test of a hop padded in two rounds; unit test of ``cell_limit``; chain check through a long delay chain
     - unit tests and the 72-cell chain check pass at be4868e; on the full core, seed 1, round 3 took the latched hop from 23.7 to 34.4 ps of cross-clock hold and no hop was left to the stock repair; routed, that hop kept +5.56 ps (row S6)
   * - S10
     - medium
     - The problem carries no setup or hold time for a lockup latch's D pin, so the stage into the latch is never padded
       and later-round cells go after the latch. On the full core, seed 1, the stock repair had to add an HB4 ahead of
       the latch, whose D pin refine had left at 14.6 ps of hold at FF.
     - The later rounds time the latch's D pin and pad that stage with cells between the launching flop and the latch.
       ``[delays]`` gives each cell its stage.
     - unit test of a short latch stage; hand case with a latch, flushed through the latch-stage cells
     - unit tests (latch_stage) and the lockup hand case, flushed through its latch-stage cell, pass at be4868e; on the full core, seed 1, one HB1xp67 took the latch's D pin from 14.6 to 26.7 ps at FF, and the routed layout kept 25.97 ps there
   * - S11
     - medium
     - Everything after refine's first round runs on the edited design, so a functional SDC that the timer rejects, an
       SI pin without hold at the slow corner, a lockup master without D setup or hold at one corner, or a hop whose
       nets cannot take cells stopped the pass after its edits.
     - Every mode and corner that the later rounds time is read on the unedited database before the first edit, with
       those pins checked, and a hop that could not take cells is found there too.
     - hand cases with a bad functional SDC, a lockup master without D checks at one corner and a negative setup
       margin, each leaving the netlist and placement unchanged
     - the hand cases pass at 14af675
   * - S12
     - medium
     - A scan_in hop that could not reach the port margin fell back to the hold margin, which adds nothing to a hop
       already above it, so setup or room that would still have allowed some padding went unused and nothing reported it.
     - The fallback pads to the highest target between the two margins that fits, and the report lists every scan_in
       hop left below the port margin with its reason.
     - unit tests of the fallback targets and the port hops section
     - the unit tests pass at 14af675
   * - S13
     - medium
     - Refine left paths from and to ports out of the cross-clock holds. A chain that ends on a bus-clock flop has a
       functional hop to its scan_out port, whose budget counts from the core clock's registers, so routing moves the
       two ends apart as on any cross-clock hop. On stitched seed 2 at 1700 ps (bbd0fe6) the scan_out[12] hop was timed
       at 24.1 ps at FF and kept +1.20 ps of functional hold, the layout's worst, against the baseline's +7.90 ps.
     - A path between a register and a port whose delay is given against another clock counts as cross-clock, so the
       port hop is padded to ``cross_clock_hold_margin`` at both corners, and the scan_in fallback leaves that target
       where it is.
     - unit tests of port hops with cross-clock holds; two_trees hand test with a functional SDC that budgets a port on
       the other clock; the routed full core judged by signoff
     - unit tests (port_cross) and the two_trees hand tests (refine_port_cross, refine_cross_clock) pass at f95a4a0,
       after the hand test found scan_out hops timed 0.4 to 0.8 ps optimistic (the SDC's port load dropped the port
       net's estimate), fixed there; on the full core, stitched seed 2, refine at 1c4c164 took the scan_out[12] hop to
       53.56 ps of cross-clock hold at FF with four cells (that run was stopped before routing for the fix); no routed
       layout at f95a4a0 yet
   * - S14
     - low
     - A hop with a cross-clock hold that could not reach ``cross_clock_hold_margin`` got no cells at all, even where
       cells would have brought it to ``hold_margin``. On the two_trees hand case with a functional SDC that budgets
       scan_in[1] on another clock, that hop kept its round-one -28.1 ps at FF, left to the stock repair.
     - Such a hop falls back as a scan_in hop does for the port margin: its hold and cross-clock targets come down
       together, 1 ps at a time and neither below ``hold_margin``, and it gets the fewest cells for the first pair it
       can reach. It is unfixed only when it cannot reach ``hold_margin``.
     - unit tests of register, scan_in and scan_out hops capped by setup, room and the cell limit; the two_trees hand
       tests with cross margins the hops cannot reach
     - unit tests (cross_fallback, cross_clock, port_cross) and the two_trees and lockup hand tests pass at b6d2414;
       scan_in[1] on two_trees ends at +31.7 ps at FF and +42.5 ps at SS; no full-size layout with the fallback yet
