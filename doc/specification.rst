Scan stitcher specification
===========================

The stitcher chains every scannable flop of a placed ASAP7 block into a fixed number of balanced scan chains, and keeps
those chains safe in shift mode once the clock tree exists. It runs twice in the flow. The form pass runs after the full
global placement and builds the chains from placement alone. The refine pass runs after clock tree synthesis, before the
stock timing repair. It reorders each chain against the real leaf clock arrivals, inserts lockup latches where the skew
demands them and fixes the remaining shift hold with delay cells. The stock repair, detailed placement and routing then
finish the block.

The work is split between a C++ core and a Tcl layer that runs inside OpenROAD. The Tcl layer reads the database and the
timer, writes a *scan problem*, runs the core, reads back a *scan plan* and applies it through odb and OpenSTA commands.
The core never sees the database. The same core also runs as the standalone command ``scan_plan``, so every algorithm can
be tested and profiled on a saved problem.

Terms
-----

We use these terms throughout.

.. list-table::
   :header-rows: 1

   * - term
     - meaning
   * - scannable flop
     - every SDFHx* (rising edge) and SDFLx* (falling edge) instance that is not excluded
   * - element
     - the unit the core orders: one flop, or a fixed segment of flops that must stay together in its given order
   * - shift domain
     - the clock that reaches an element's clock pin in shift mode, found by the timer with the shift SDC
   * - launch edge
     - the clock edge on which an element's output changes in shift mode (``rise`` or ``fall``)
   * - hop
     - one scan connection: scan-in port to the first element, element to element, or the last element to the scan-out port
   * - leaf
     - the clock net that drives a flop's clock pin after the clock tree is built
   * - run
     - a maximal part of a chain whose elements share one shift domain and launch edge

Every SDFH and SDFL cell has only a QN output, so each flop inverts. A chain of n flops therefore shifts out the
complement of what was shifted in when n is odd. Tests and the flush must expect each chain's parity.

Normal operation
----------------

Form pass
~~~~~~~~~

``form_scan_chains`` runs on the placed database after the full global placement.

1. The Tcl layer collects every scannable flop, builds the fixed segments from ``-segments``, and classifies every
   element by shift domain and launch edge in a child OpenROAD process with the shift SDC loaded. All input checks run
   here. Nothing in the database is edited until every check has passed.
2. Chains are allocated to shift domains in proportion to their flop counts. The chain lengths are the floor or ceiling of
   the total length divided by the chain count, so they differ by at most one flop. Where a domain's flops do not fill
   whole chains, the remainders are merged into as few mixed chains as possible.
3. Each domain's elements are partitioned into its chains by recursive bisection on placement with exact length targets.
   The distance used for the cut goes around the macros and their halos, so a chain does not reach across a macro when it
   can stay on one side.
4. Each chain is ordered as an open travelling-salesman path (multi-fragment greedy construction, then Or-opt moves that
   never reverse a fixed segment). The hop cost is the rectilinear distance around the obstacles.
5. Chains are matched to scan port pairs by minimum total distance, and the SI pins and ports are connected. Only nets,
   port buffers and entry buffers change in this pass. A segment that is already stitched in its order is kept as it is.
   The SI of a dont-touch flop keeps its own net, and its tie cell is replaced by an entry buffer
   (``ladysmith_scan_entry_buffer_<n>``) driven from the chain.

Order rules inside a chain
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every falling-edge element of a chain comes before every rising-edge element, and inside each edge class the domains are
contiguous. A falling-to-rising hop is a half-cycle path. A rising-to-falling hop would make two flops shift as one stage,
so it never occurs.

An element stores its edge and domain separately for its entry (first flop) and its exit (last flop). A fixed segment with
a falling entry and a rising exit (for example a half-cycle synchronizer) can stand only at the chain's edge boundary, and
a chain holds at most one such segment. A segment whose entry is rising and whose exit is falling, or whose entry and exit
domains differ, is rejected before any edit. ``check_scan_chains`` tests the edges of every hop, so a chain that breaks
these rules fails the check even when its order matches the SCANDEF.

Refine pass
~~~~~~~~~~~

``refine_scan_chains`` runs on the clock-tree database, before the stock timing repair.

1. The Tcl layer traces the present chains from the netlist, reads the leaf arrivals, clock-to-output delays, SI setup and
   hold times and the clock tree in two child processes (fast corner, slow corner), each with the shift SDC, the
   sign-off derates and uncertainty, and estimated parasitics.
2. The core reorders inside each chain and keeps its membership, so the balance of the form pass stands. Moves keep each
   segment's direction. A hop that would still fail setup is not allowed, and no chain may grow beyond its wirelength
   budget (below).
3. Lockup latches and delay cells are planned per hop (rules below).
4. The Tcl layer applies the edits, places the new cells beside their targets and legalizes them incrementally, then times
   every real hop again in child processes, one for each mode and corner: the shift SDC at both corners and, when
   ``-func_sdc`` is given, the functional SDC at both corners. When a hop is timed short of its margins at either
   corner, a later round adds delay cells to it and the hops are timed again. There are at most three later rounds
   (rounds 2 to 4).
5. The report gives the predicted and the timed slack of every hop, so the model's error is visible.

The flow session's own constraints are never changed by either pass. Every timer read happens in a child process on a
saved copy of the database, with one mode and one corner loaded.

Wirelength budget
~~~~~~~~~~~~~~~~~

The refine pass charges a hop for the delay cells it would need, so a search left to itself will lengthen a chain to
spare cells. Each chain therefore has a wirelength cap for the reordering.

A chain's length is the sum of its hop lengths as the hop model measures them, rectilinear around the obstacles, with
the scan_in and scan_out hops included. It is the ``wirelength`` column of the report. Latches and delay cells add
nothing to it, since they are placed beside their pins. The cap is ``(1 + max_wirelength_growth)`` times the chain's
length in its present order, as traced when the pass starts. With the default growth of 0.02, a chain that enters the
pass at 1,000 um leaves it at 1,020 um or less.

The search refuses every step that would lower the cost but leave the chain above its cap and longer than before the
step. A step is a group arrangement, a 2-opt reversal or an Or-opt move, and the final choice between the candidate
orders counts as a step too. The fresh greedy order is built without the cap and is dropped if it comes out above it.
The present order is a candidate of its own, so when nothing cheaper is found within the cap, the chain keeps its
present order and only its hops are fixed. The cap is never below the present length, so a present order that obeys
the order rules always fits. Where the present order breaks the order rules and no legal order within the cap is found,
the shortest legal order found is taken.

The cap gives way only to the hard rules of the order. These carry penalties of 100,000 and more in the search's cost,
far above any length or cell charge, and a step that lowers the cost by at least 50,000 is taken even when it leaves the
chain above its cap. Only three kinds of step gain that much: one that brings a chain end into the port window, one
that removes a hop whose hold cannot be fixed without failing setup, and one that removes a hop failing setup or cuts
its failure by 50 ps or more (the setup penalty grows by 1,000 for each ps). For example, a chain whose present head
lies 20 ps outside the window may grow by more than 2% to bring another element to the head.

The report's wirelength budget section has a line for every chain with its present length, its cap, its new length,
the number of refused steps and a state. The state is ``above`` for a chain that ends above its cap, ``held`` for one on
which the cap refused at least one step, and ``free`` otherwise. A held chain may still end well below its cap, because a
step is refused by the length it would leave at that point of the search, not at its end.

The charge for a delay cell stays at 5 um (``delay_cell_cost``). Once the cap binds, the charge only decides how the
search spends the allowance. On a saved refine problem of the minicore (315 flops in 3 chains) under the default cap,
charges of 5 and 10 um gave the same orders, 1.9% longer than present with 33 delay cells, and a charge of 1 um gave 40
cells for chains 0.3% longer. Without the cap, the 5 um charge grew the chains by 9% to plan 14 cells. A lower charge
therefore spends cells, which count against the area bar, on wire that the cap already bounds, and a higher one changes
nothing where the cap binds.

Hop timing model
----------------

All times are in ps, all distances in um. For a hop from element *a* to element *b*, *a* launches from its exit flop and
*b* captures at its entry flop. At corner *c*, early\ :sub:`c` and late\ :sub:`c` are the derated clock arrivals at a
flop's clock pin, cq\ :sub:`c` is the exit flop's clock-to-output delay, and setup\ :sub:`c` and hold\ :sub:`c` belong to
the entry flop's SI pin.

::

    hold  = H_edge + early_fast(a) + cq_fast(a) + wire_fast(a,b) - late_fast(b) - hold_fast(b) + credit_fast(a,b) - hold_margin
    setup = S_edge + early_slow(b) - setup_slow(b) - late_slow(a) - cq_slow(a) - wire_slow(a,b) + credit_slow(a,b) - setup_margin

.. list-table:: Edge offsets (T is the functional core period)
   :header-rows: 1

   * - launch, capture
     - H_edge
     - S_edge
   * - rise, rise
     - 0
     - T
   * - fall, fall
     - 0
     - T
   * - fall, rise
     - T/2
     - T/2
   * - rise, fall
     - never allowed
     - never allowed

The wire delay of a hop of rectilinear length L (around obstacles) is an Elmore estimate with the driver's resistance::

    wire(L) = derate * 1e-3 * ( r_drive * c * L + r * L * (c * L / 2 + c_pin) )

with r in ohm/um, c in fF/um, c_pin in fF and r_drive in ohm, all from the problem. ``derate`` is the early net derate for
the fast corner and the late one for the slow corner. r_drive is the scan flops' driver resistance at that corner,
fitted from their clock-to-output delays against their output loads. The slow corner's is about twice the fast one's,
so a single value would leave a 100 um hop's slow wire delay some 70 ps short.

The common-path credit of a hop is found on the clock tree. The lowest common node of *a*'s launch leaf and *b*'s capture
leaf gives ``credit_c = late_c(node) - early_c(node)``. Where the two leaves share no node (two trees that meet only above
the tree the problem describes), the credit is zero. Two flops on one leaf net therefore get the full credit of that net,
while a hop between the core and the bus trees gets only what lies above their common node.

Delay cells
~~~~~~~~~~~

A hop with negative predicted hold gets delay cells on its SI branch. Each added cell adds its own fast and slow delay to
the hop. The core chooses the fewest cells of the listed types that bring the hold slack to zero or above, provided the
setup slack stays at zero or above and the entry element has room for them. Room is the number of free placement sites
within ``max_displacement`` of the entry pin, given per element in the problem. The cells are placed beside the SI pin.
A hop with no room, or whose nets are dont-touch, is reported as unfixed with that cause and left to the stock repair.
A hop whose shortfall is more than 16 of the largest listed cells cover is unfixed as ``cell_limit``, in the first
round as in the later ones, and so is a hop that some set of more than 16 cells would fix while no set of 16 does.

Later rounds work on timed slack. After the first round's cells are legalized, every real hop is timed again and the
raw slacks, without any margin, go to the core as ``[measured]``. Hold is taken at both corners. The hop model is
built for the fast corner's hold, but a hop can be shorter at the slow one. A scan_in hop, for example, has a fixed
input delay while its capture leaf's latency grows more at SS than at FF, and on the routed reduced rv64_core the
scan_in[1] hop had +23.65 ps of hold at FF and -0.175 ps at SS. Setup is taken at the slow corner only.

An SI pin's hold check does not depend on scan_en, so sign-off times it in the functional mode too, where a hop between
two functional clocks (a divided bus clock and a gated core clock, say) can see another skew than in shift mode, which
the hop model does not know. With ``-func_sdc`` a hop's timed hold at each corner is therefore the lower of its
shift-mode and functional-mode hold at that corner. A pin that the functional SDC leaves untimed keeps its shift-mode
hold. Timed setup is always the shift mode's.

A functional-mode path from one register to another that changes clock on the way (the bus clock into the core clock,
say) has a larger margin, ``cross_clock_hold_margin``. Routing changes the latency of each clock tree on its own, so
the two ends of such a hop do not move together as they do on one tree. On the reduced rv64_core at 1500 ps the one
hop of this kind was timed at 15 ps or more by refine and at +3.2 ps after routing, while the other hops of that run
gained 3.2 ps on average, and with a margin 15 ps above ``hold_margin`` it lost 15.6 ps to routing. On the full core at
1650 ps, seed 1, the one such hop (from the bus clock through a lockup latch into a gated core leaf) was timed at
34.4 ps and kept +5.6 ps, a loss of 28.8 ps. Both the placement and the global-route estimates put the bus clock's
path through the divider and the bus mux about 43 ps later than the extracted layout does, and the core leaf about
20 ps later, so the launch moves ahead of the capture. The default is therefore ``hold_margin`` plus 30 ps, which
covers the 28.8 ps seen there and is the same allowance as the port margin below. The clock of a path is its SDC clock, so two generated clocks on one tree
count as two clocks. A path between a register and a port changes clock in the same way when the port's delay is
given against another clock than the register's, because a port budget counts from the mean arrival at that clock's
registers and so moves with that clock's tree. On the full core at 1700 ps, stitched seed 2, chain 12 ended on a
bus-clock flop whose hop to scan_out[12], budgeted against the core clock, was timed at 24.1 ps at FF and kept only
+1.20 ps of functional hold after routing. A path between a port and a register of the port's own clock keeps
``hold_margin``. The worst such path into each hop, port hops included, goes to the core as ``cross_hold`` and
``slow_cross_hold``.

A hop's hold target is ``hold_margin``, or ``port_hold_margin`` for a scan_in hop (below). In a later round the order
and the latches stand, and each hop that is short gets the fewest delay cells that bring its timed hold to its target
at both corners and its cross-clock holds, where it has them, to ``cross_clock_hold_margin`` at both corners, while its
timed setup stays at ``setup_margin`` or above, within the room that the earlier rounds left. Each cell adds its fast
delay to the fast-corner holds, its slow delay to the slow-corner holds, and takes its slow delay from the timed setup.
The round aims at the margins rather than at zero because the stock hold repair that follows pads every hop below its
own margin. The flow should therefore give ``-hold_margin`` the stock repair's hold margin.

Cells stacked at one SI pin delay less than their listed delays add up to (three cells of 64.5 ps listed gave about
50 ps on the two_trees case), so a hop padded up to its target can still be timed short of it. After a later round
adds cells, every hop is timed again, and the next round works on that timing. The rounds stop after round 4, or
earlier when a round adds no cell. Such a round is not counted among the rounds run, but its unfixed hops are kept. A
round gives one stage of a hop at most 16 cells. A stage whose shortfall at either corner is more than 16 times the
largest listed cell's delay at that corner is unfixed with the cause ``cell_limit`` and gets no cells in that round.

A hop that cannot reach its targets is unfixed with the causes of the first round, taken in this order:
``dont_touch``, ``no_cells``, ``hold_and_setup`` (its timed setup is already below ``setup_margin``), ``cell_limit``,
then ``no_room`` where no set of cells fits the room, or ``hold_and_setup`` where no set meets both margins even
without a room limit. A hop that meets its hold targets gets no cells, and is unfixed as ``setup`` when its timed setup
is below ``setup_margin``. A hop's status and causes in the final plan and the report are those of the last round
that timed it, so a cause from an earlier round that a later round cleared is dropped, and a hop has at most one
``[unfixed]`` row for each stage. The report, ``[measured]`` in the kept
results and the final message give the last timing, as raw slack. Every hop whose last timed hold at either corner is
below ``hold_margin``, or whose last cross-clock hold at either corner is below ``cross_clock_hold_margin``, and that has
no other cause is unfixed with the cause ``timed_hold`` and left to the stock repair. A scan_in hop is judged against
``hold_margin`` here, not against its port target. The plan's slacks keep ``hold_margin`` and ``setup_margin``
subtracted, as in the first round, for scan_in hops too, so a hop with later-round cells has its fast timed slack plus
the fast delays of those cells, less the margin, as its predicted slack. A latched hop's slack is the worse of its two
stages.

Lockup latches
~~~~~~~~~~~~~~

A latch is inserted only at a hop between like edges, where the launch and capture leaves are on different shift clock
trees (different domains) and the predicted hold shortfall, after reordering, is more than one delay cell of the largest
listed type covers. Between rising elements the latch is a DLLx1 (transparent while the clock is low). Between falling
elements it is a DHLx1 (transparent while the clock is high). A falling-to-rising hop never gets a latch, because the
latch would open on the capture edge.

A latch is never put on a dont-touch net, and where the latched hop would fail setup the hop falls back to delay
cells. The latch is clocked from the launching flop's own leaf net and placed beside that flop, so the latch's own hold check is
between two sinks of one leaf. With a latch, the hop's offsets become ``H_edge = T/2`` and ``S_edge = T/2``, and the
latch opens on the edge opposite the launch edge of its clock, so its output is timed from that edge's arrivals at the
launching flop's clock pin (opp\_early and opp\_late, read by the timer)::

    latch to b hold  = T/2 + opp_early_fast(a) + latch_fast + wire_fast - late_fast(b) - hold_fast(b) + credit_fast - hold_margin
    latch to b setup = T/2 + early_slow(b) - setup_slow(b) - opp_late_slow(a) - latch_slow - wire_slow + credit_slow - setup_margin
    a to latch setup = T/2 + opp_early_slow(a) - late_slow(a) - cq_slow(a) + credit_slow - setup_margin

The hop from the launching flop into the latch is checked for hold as a same-leaf hop with ``H_edge = 0``. The problem
carries no setup or hold time for the latch's D pin, so the first round takes both as zero and reports the worse of the
two stages.

The later rounds time the latch's D pin as a stage of its own, hold at both corners (the worse of the two modes) and
setup at the slow corner, as ``latch_hold``, ``latch_slow_hold`` and ``latch_setup``. The D pin has a real hold time,
and on the full rv64_core the stock repair had to add a buffer ahead of the one latch, whose D pin refine had left at
14.6 ps of hold at FF. A latch stage short of ``hold_margin`` at either corner gets the fewest delay cells that bring it
there while ``latch_setup`` stays at ``setup_margin`` or above. These cells lie between the launching flop's output and
the latch's D pin, beside the launching element's exit pin, within the room of the launching element, which its own
SI cells share. A dont-touch net on the launching element stops them as it stops a hop's cells. Cells on the hop itself
lie after the latch and cannot help that stage. A latch stage is unfixed with the causes of a hop and, when it is still
short after the last round with no other cause, with ``timed_hold``. Its ``[unfixed]`` row names the latch as its
object. The core learns which hops have a latch from ``[measured]``, where only they carry latch figures, so a hop
between like edges and two domains that carries them is taken as latched.

Port hops and the chain ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

scan_in changes after scan_clk falls and is stable through the next high pulse. The shift SDC states this with
``set_input_delay -clock_fall`` on every scan_in port, the port budgets use it, and the flush drives the inputs the same
way. A chain whose head is a falling element and a chain whose head is a rising element then both load one bit per
cycle. scan_out is timed against the rising edge of scan_clk.

For a port hop, the port's own clock arrival is the mean arrival of the registers of one domain at that corner. The
input delays in the problem are measured from that mean and from the falling edge (scan_in), or from the rising edge
(scan_out). The domain is that of the head (or tail) of the chain in its present order, as given in ``[chains]``, and it
stays the port's reference when reordering puts an element of another domain at that end, because the budget would
otherwise shift by the difference between the two domains' mean arrivals, which can be hundreds of ps. A problem without
``[chains]`` takes the domain of the element at the end.

Where a scan_out port is driven through port buffers, the scan hop ends at the input of the first of them, and the
scan_out budget is taken from the timer's required times at that pin, so the buffers' delay is part of the budget. A
BUFx2 port buffer takes about 60 ps at the slow corner, which the model would otherwise miss.

The port hops are timed as follows, where mean\ :sub:`c` is the domain's mean arrival (early for hold, late for setup)
over the entry pins of its elements and the exit pins of its segments, and the common-path credit is zero::

    scan_in hold   = H_in + mean_fast + delay_min + wire_fast - late_fast(head) - hold_fast(head) - hold_margin
    scan_in setup  = S_in + early_slow(head) - setup_slow(head) - mean_slow - delay_max - wire_slow - setup_margin
    scan_out hold  = early_fast(tail) + cq_fast(tail) + wire_fast - mean_fast + delay_min - hold_margin
    scan_out setup = T + mean_slow - delay_max - late_slow(tail) - cq_slow(tail) - wire_slow - setup_margin

For a rising head H_in and S_in are both T/2. For a falling head H_in is 0 and S_in is T.

The later rounds pad a scan_in hop to ``port_hold_margin`` rather than to ``hold_margin``. The port's input delay stays
where the constraints put it, while routing lengthens the capture leaf's latency, so a scan_in hop loses more hold to
routing than a hop between two flops of one tree, whose ends move together. On the reduced rv64_core at 1500 ps, timed
after the tree stage with placement parasitics and again routed with sign-off's parasitics, the scan_in[1] hop lost
26.3 ps at SS and 20.3 ps at FF, and the other scan_in hops lost 3 to 14 ps at SS. The default is ``hold_margin`` plus
30 ps, which covers the 26.3 ps seen with about 4 ps to spare. Where a scan_in hop cannot reach ``port_hold_margin``
for any of the causes below (setup, room or the cell limit), it gets the fewest cells that bring it to the highest
target between ``hold_margin`` and ``port_hold_margin``, in steps of 1 ps, that setup, room and the limit allow at both
corners. A hop already above that target gets none. It is unfixed only when it cannot reach ``hold_margin``, with
that attempt's cause. The report's port hops section lists every scan_in hop whose last timed hold at either corner
is below ``port_hold_margin``, with the corner figures and the reason it stopped there (``setup``, ``no_room`` or
``cell_limit``, or the unfixed cause of a hop that got no cells). scan_out hops keep ``hold_margin``, since routing
delays their launch leaf, which adds to their hold.

A port hop whose functional path changes clock has the cross-clock target as well, at both corners. Every hop with a
cross-clock hold, port hop or not, falls back in the same way as a scan_in hop when its first attempt fails for any
cause but ``setup``: its hold target and its cross-clock target are lowered together, 1 ps at a time and neither below
``hold_margin``, and the hop gets the fewest cells for the first pair of targets that setup, room and the limit allow
at both corners. It is unfixed only when it cannot reach ``hold_margin`` on every path, with the cause of that last
attempt. Otherwise the cause of the first attempt is the reason it stopped short, with ``setup`` for
``hold_and_setup``, and it goes in the plan's cause column of the hop unless the hop has a latch, whose reason the
final plan keeps in that column. A hop whose only shortfall is its setup gets no fallback. A step whose targets the
hop already meets ends the fallback without cells, and the hop is then unfixed ``setup`` if its timed setup is below
``setup_margin``, as any hop that meets its hold targets. A hop on a dont-touch net gets no cells at any step, so it
is unfixed ``dont_touch`` only when it is below ``hold_margin``. A cross-clock hop still below
``cross_clock_hold_margin`` after the last round is unfixed ``timed_hold``, as above, and the stock repair pads it
after refine. For example, on the two_trees hand case with a functional SDC that budgets scan_in[1] on another clock,
refine at f95a4a0 had no fallback for cross-clock hops, so that hop got no cells and kept -28.1 ps at FF, unfixed as
``hold_and_setup``, where the rule before f95a4a0, which gave port hops no cross-clock target, had padded it to +22.5
ps.

A chain's head and tail are kept to elements whose leaf arrivals lie inside sign-off's window for registers on port
paths: within ``port_window`` of their domain's mean arrival at both corners. On ASAP7 the window is 5% of the period or
30 ps, whichever is larger. Where a chain holds no element inside the window, the nearest one is used and the case is
reported.

Input checks and errors
-----------------------

Every error stops the command before any edit, with a message that names the object, in the form
``ladysmith: error: <what>: <object>``. The design database and netlist are left unchanged. Refine therefore reads
every mode and corner that its later rounds will time (the shift SDC at both corners and, with ``-func_sdc``, the
functional SDC at both corners) in child processes on the unedited database before its first edit, and checks there
that every SI pin has hold at both corners and setup at the slow corner, and that the lockup cell masters have setup
and hold on their D pin at both corners.

.. list-table::
   :header-rows: 1

   * - case
     - message names
   * - a sequential cell that is neither a scan flop, a clock gate nor excluded (for example DFFHQx4)
     - the instance and its cell
   * - a scannable flop with no shift clock, or with two
     - the flop
   * - fewer scannable flops than chains, or a chain count below one
     - the counts
   * - a scan port that does not exist, or a scan_in and scan_out list of different lengths
     - the port
   * - a segment member that does not exist, is not scannable, is excluded, or stands in two segments
     - the member and the segment
   * - a segment that enters on the rising edge and leaves on the falling edge, or spans two domains
     - the segment
   * - a rigid segment longer than a chain
     - the segment and both lengths
   * - segment lengths that no set of balanced chains can hold (13 flops in 6 chains with two 3-flop segments)
     - the domain
   * - a hop that would need to move a dont-touch pin, drive a dont-touch net or replace a dont-touch tie, or a net to be
       driven that also feeds other logic
     - the pin, net or tie
   * - a missing corner, Liberty file, SDC or child process failure
     - the corner or file
   * - an option value that is not a finite number, or is out of range (a negative ``-max_wirelength_growth``, a
       ``-cross_clock_hold_margin`` or ``-port_hold_margin`` below ``-hold_margin``, a negative ``-setup_margin``)
     - the option and the value
   * - a problem or plan file with an unknown version, an unknown section or an unparsed line
     - the file and line number
   * - latch figures in ``[measured]`` on a hop between unlike edges, or on a hop whose launching and capturing
       elements share a shift domain, since neither kind of hop ever takes a lockup latch
     - the chain and the hop position
   * - an object name containing a tab, a comma or a newline
     - the name

File formats
------------

The scan problem and the scan plan are text files of tab-separated sections. The first line is the format name and
version, separated by a tab. A section starts with a line ``[name]``. The next line is a header naming the columns, in
the order given below, and every further line up to the next section is one row. Blank lines and lines that begin with
``#`` are ignored. A reader rejects an unknown version, an unknown section, a missing header, a wrong column count or a
number it cannot parse, naming the file and the line. Sections may appear in any order, and a section that is not
required by the pass may be absent. Instance names are given as odb reports them. Lists inside a cell are separated by
commas. Distances are in um, times in ps, capacitance in fF, resistance in ohm, area in um2.

Scan problem
~~~~~~~~~~~~

First line ``ladysmith_scan_problem<TAB>1``.

.. list-table:: ``[design]`` (columns ``key value``)
   :header-rows: 1

   * - key
     - meaning
     - pass
   * - block
     - design name, used in the SCANDEF
     - both
   * - pass
     - ``form`` or ``refine``
     - both
   * - chains
     - chain count
     - both
   * - period
     - functional core period T, ps
     - refine
   * - hold_margin, setup_margin
     - ps, subtracted from every predicted slack
     - refine
   * - cross_clock_hold_margin
     - ps, later rounds only, the hold margin of functional paths between two clocks (absent: hold_margin; below
       hold_margin: an input error)
     - refine
   * - port_hold_margin
     - ps, later rounds only, the hold target of scan_in hops (absent: hold_margin; below hold_margin: an input error)
     - refine
   * - round
     - the round the problem is for: 1 without ``[measured]``, 2 to 4 with it (absent: 1 or 2), which numbers its
       delay cells; any other value is an input error
     - refine
   * - rounds
     - results file of the report only, the rounds the pass ran, 1 to 4
     - refine
   * - port_window
     - ps, head and tail window
     - refine
   * - max_displacement
     - um, radius for latches and delay cells
     - refine
   * - wire_r, wire_c, pin_c, drive_r
     - ohm/um, fF/um, fF, ohm for the wire model, drive_r at the fast corner
     - refine
   * - drive_r_slow
     - ohm, driver resistance at the slow corner (absent: drive_r)
     - refine
   * - net_derate_early, net_derate_late
     - for example 0.95 and 1.05
     - refine
   * - delay_cell_cost
     - um of hop length charged for each planned delay cell (absent: 5)
     - refine
   * - max_wirelength_growth
     - fraction by which reordering may lengthen each chain, not negative (absent: 0.02)
     - refine
   * - seed
     - integer, for the tie-breaks of the ordering
     - both

.. list-table:: ``[ports]``
   :header-rows: 1

   * - column
     - meaning
   * - name
     - port name, for example ``scan_in[3]``
   * - direction
     - ``in`` or ``out``
   * - pair
     - index of the scan port pair; scan_in and scan_out of one pair share it
   * - x, y
     - pin position
   * - delay_min, delay_max
     - port budget in ps (refine; 0 in the form pass)

.. list-table:: ``[obstacles]``
   :header-rows: 1

   * - column
     - meaning
   * - name
     - macro instance
   * - llx, lly, urx, ury
     - its outline with the halo

.. list-table:: ``[elements]``
   :header-rows: 1

   * - column
     - meaning
   * - id
     - integer, unique, from 0
   * - members
     - the flops in shift order, comma separated; one name for a lone flop
   * - rigid
     - ``-`` for a free flop, otherwise the reason the element is fixed (``segment``, ``dont_touch``)
   * - entry_term, exit_term
     - the entry flop's scan input term (SI) and the exit flop's output term (QN)
   * - entry_x, entry_y, exit_x, exit_y
     - the positions of those pins
   * - entry_domain, entry_edge, exit_domain, exit_edge
     - shift domain names and ``rise`` or ``fall``
   * - dont_touch_net
     - ``1`` where the exit net may not be split for delay cells, else ``0``

.. list-table:: ``[chains]`` (refine: the chains as traced from the netlist)
   :header-rows: 1

   * - column
     - meaning
   * - chain
     - chain name
   * - scan_in, scan_out
     - port names
   * - elements
     - element ids in present order, comma separated

.. list-table:: ``[timing]`` (refine: one row per element and corner)
   :header-rows: 1

   * - column
     - meaning
   * - element
     - element id
   * - corner
     - ``fast`` or ``slow``
   * - entry_early, entry_late
     - derated clock arrival at the entry flop's clock pin
   * - exit_early, exit_late
     - derated clock arrival at the exit flop's clock pin
   * - clock_to_q
     - exit flop, at this corner's derate (early at fast, late at slow)
   * - setup, hold
     - entry flop's SI pin
   * - entry_leaf, exit_leaf
     - clock tree node ids of the two leaves

.. list-table:: ``[clock_tree]`` (refine)
   :header-rows: 1

   * - column
     - meaning
   * - node
     - node id (a net name)
   * - parent
     - parent node id, ``-`` for a root
   * - fast_early, fast_late, slow_early, slow_late
     - derated arrivals at the node

.. list-table:: ``[room]`` (refine)
   :header-rows: 1

   * - column
     - meaning
   * - element
     - element id
   * - free_sites
     - free placement sites within max_displacement of its entry pin

.. list-table:: ``[delay_cells]`` and ``[lockup_cells]`` (refine)
   :header-rows: 1

   * - column
     - meaning
   * - cell
     - master name
   * - edge
     - ``-`` for a delay cell; for a latch the launch edge it serves (``rise``: DLLx1, ``fall``: DHLx1)
   * - fast, slow
     - delay through the cell at each corner (for a latch, clock to Q), derated
   * - sites
     - width in placement sites

.. list-table:: ``[opposite_edge]`` (refine, optional; without it the launch edge's arrivals are used)
   :header-rows: 1

   * - column
     - meaning
   * - element
     - element id
   * - corner
     - ``fast`` or ``slow``
   * - early, late
     - derated arrivals, at the exit flop's clock pin, of the edge opposite its launch edge

.. list-table:: ``[measured]`` (refine, later rounds only)
   :header-rows: 1

   * - column
     - meaning
   * - chain, position
     - the hop
   * - hold, slow_hold
     - timed hold in ps at the fast and at the slow corner of the hop's SI pin (after the latch on a latched hop),
       or of the scan_out port on a chain's last hop, raw (no margin is subtracted), each the worse of the two modes
       with ``-func_sdc``
   * - setup
     - timed setup in ps at the slow corner of the same pin, raw
   * - cross_hold, slow_cross_hold
     - timed hold in ps at the fast and at the slow corner, raw, of the worst functional path into the hop that changes
       clock (between two registers, or between a register and a port whose delay is given against another clock), or
       ``-`` where there is none
   * - latch_hold, latch_slow_hold, latch_setup
     - for a hop with a lockup latch, the timed hold at both corners and the timed setup of the latch's D pin, raw, else
       ``-``

A reader also takes ``[measured]`` with the earlier header ``chain position hold setup cross_hold``, whose missing
columns are ``-``. Any other header is an error, and so are latch figures on a port hop, ``latch_hold`` without
``latch_setup``, and ``latch_slow_hold`` or ``latch_setup`` without ``latch_hold``.

Scan plan
~~~~~~~~~

First line ``ladysmith_scan_plan<TAB>1``. A plan names elements by id and hops by chain and position. Position 0 is the
hop from the scan_in port to the first element, and the last position is the hop to the scan_out port.

.. list-table:: ``[chains]``
   :header-rows: 1

   * - column
     - meaning
   * - chain
     - chain name, ``chain_0`` upwards
   * - scan_in, scan_out
     - the matched port pair
   * - length
     - flops on the chain
   * - elements
     - element ids in shift order, comma separated

.. list-table:: ``[hops]``
   :header-rows: 1

   * - column
     - meaning
   * - chain, position
     - the hop
   * - from, to
     - element id or port name
   * - edges
     - ``rr``, ``ff``, ``fr``, ``in`` or ``out``
   * - length
     - rectilinear length around obstacles, um
   * - lockup
     - latch instance name or ``-``
   * - delay_cells
     - planned delay cell masters on the hop's own SI branch, comma separated, or ``-`` (latch-stage cells are listed
       in ``[delays]`` only)
   * - hold, setup
     - predicted slack, ps, with the planned cells and the margins subtracted (``-`` in the form pass)
   * - status
     - ``ok``, ``latch``, ``delay`` or ``unfixed``
   * - cause
     - why a hop is unfixed or a latch was placed, or why a scan_in hop stopped below ``port_hold_margin`` (its status
       then stays ``delay`` or ``ok``), else ``-``

.. list-table:: ``[lockups]``
   :header-rows: 1

   * - column
     - meaning
   * - name
     - new instance name, ``ladysmith_lockup_<n>``
   * - cell
     - master
   * - chain, position
     - the hop it sits on
   * - clock_from
     - the launching flop, whose clock net clocks the latch
   * - x, y
     - target position (beside the launching flop)
   * - reason
     - domains and predicted hold without the latch

.. list-table:: ``[delays]``
   :header-rows: 1

   * - column
     - meaning
   * - name
     - new instance name, ``ladysmith_delay_<n>``; round k of the later rounds numbers from (k - 1) times 1,000,000, so
       that the names of two rounds never meet; within a hop the latch stage's cells are named first
   * - cell
     - master
   * - chain, position
     - the hop
   * - index
     - order within its stage, 0 nearest the driver
   * - x, y
     - target position (beside the SI pin, or beside the launching flop for the latch stage)
   * - stage
     - ``hop`` for a cell on the capture element's SI branch, ``latch`` for one between the launching flop and the
       latch's D pin

A reader also takes ``[delays]`` without the ``stage`` column, whose cells are then all ``hop``. On a latched hop the
scan path runs from the launching flop through the latch-stage cells, the latch and the hop's cells to the SI pin.

.. list-table:: ``[unfixed]``
   :header-rows: 1

   * - column
     - meaning
   * - chain, position
     - the hop, or ``-`` for a flop
   * - object
     - element id or instance
   * - cause
     - ``no_room``, ``dont_touch``, ``no_cells`` (no delay cell types given), ``setup``, ``hold_and_setup``,
       ``port_window`` (with position ``-``), ``timed_hold`` (refine only: a timed hold at either corner still below
       ``hold_margin``, a cross-clock hold below ``cross_clock_hold_margin``, or a latch stage below ``hold_margin``,
       after the last round), ``cell_limit`` (refine only: more than 16 cells in one round)

.. list-table:: ``[budget]`` (refine, first round, one row per chain)
   :header-rows: 1

   * - column
     - meaning
   * - chain
     - chain name
   * - present
     - length of the present order, um
   * - cap
     - ``(1 + max_wirelength_growth) * present``, um
   * - length
     - length of the planned order, um
   * - refused
     - search steps refused by the cap

Scan trace
~~~~~~~~~~

``check_scan_chains`` traces the netlist and hands the core a trace. First line ``ladysmith_scan_trace<TAB>1``.

.. list-table:: ``[trace]``
   :header-rows: 1

   * - column
     - meaning
   * - scan_in
     - port the chain starts from
   * - position
     - from 0
   * - instance
     - a flop, a latch, or ``-`` with the scan_out port in the cell column for the end
   * - cell
     - master, or the scan_out port name at the end
   * - role
     - ``flop``, ``lockup`` or ``end``
   * - edge, domain
     - for flops and latches, from the timer

.. list-table:: ``[scannable]``
   :header-rows: 1

   * - column
     - meaning
   * - instance
     - every scannable flop of the netlist
   * - edge, domain
     - from the timer

Buffers, inverters and delay cells between two chain members are followed and not listed, up to 72 in series. A
longer series is not followed, so its chain fails the check. An inverter on the path is
reported, because it changes the chain's parity.

SCANDEF
~~~~~~~

The SCANDEF is DEF 5.8 with a ``SCANCHAINS`` section only. Each physical chain is written as several SCANDEF chains,
named ``<chain>_<part>``. A new part starts at every change of domain or edge, at every fixed segment and at every lockup
latch, so no SCANDEF chain holds both a FLOATING and an ORDERED list. Parts are joined by START and STOP on the boundary
cells. Lone flops are FLOATING in their actual order. A fixed segment is ORDERED. A latch is ORDERED together with its
launching flop. Every flop is written with ``( IN SI ) ( OUT QN )`` and every latch with ``( IN D ) ( OUT Q )``.
The reader rebuilds the full order by following START and STOP, so a write and read round trip gives back the same
order, and two flops swapped across an edge change or a segment boundary change the file.

Change list
~~~~~~~~~~~

Each pass writes a change list of plain OpenROAD Tcl commands (odb calls with exact instance and net names, so that
escaped names replay unchanged) that replays on a fresh copy of its input database without
the stitcher loaded, and gives the same netlist and placement as the stitcher's own output database.

Commands
--------

.. list-table::
   :header-rows: 1

   * - command and options
     - meaning
   * - ``form_scan_chains -chains N -scan_in PORTS -scan_out PORTS -scan_enable PORT -shift_sdc FILE [-segments FILE] [-exclude PATTERNS] [-change_list FILE] [-report FILE] [-scandef FILE] [-seed N] [-slow_libs FILES] [-fast_libs FILES]``
     - the form pass; it stores the segments, exclusions and scan ports on the block, where the later commands read them
   * - ``refine_scan_chains -shift_sdc FILE [-func_sdc FILE] -period PS [-hold_margin PS] [-cross_clock_hold_margin PS] [-port_hold_margin PS] [-setup_margin PS] [-lockup_cells CELLS] [-delay_cells CELLS] [-max_displacement UM] [-max_wirelength_growth FRACTION] [-change_list FILE] [-report FILE] [-scandef FILE] [-slow_libs FILES] [-fast_libs FILES]``
     - the refine pass (defaults: hold margin 10 ps, cross-clock hold margin and port hold margin 30 ps above the
       hold margin, setup margin 0, 10 um, wirelength growth 0.02, DLLx1 and DHLx1,
       HB1xp67 to HB4xp67)
   * - ``write_scandef FILE``, ``read_scandef FILE``
     - SCANDEF of the present chains; read_scandef fills the chains that ``check_scan_chains`` compares with
   * - ``check_scan_chains -shift_sdc FILE -scandef FILE -chains N [-exclude PATTERNS]``
     - traces every chain from port to port through latches and buffers, and compares the full order with the SCANDEF,
       the balance, the edges of every hop and the scannable set; errors on any difference
   * - ``report_scan_chains FILE``
     - writes the report of the last pass

The segments file has one segment per line: a reason word, then the member instances in shift order, separated by
blanks. Lines that begin with ``#`` are comments.

The shift SDC is read by the child processes only. Each corner is given to them as a Liberty list; the Tcl layer takes
the lists from the environment variables the flow sets (``SLOW_LIB_FILES``, ``FAST_LIB_FILES``) or from
``-slow_libs`` and ``-fast_libs``, and stops if either is missing.

Each command works in a folder of its own whose name begins with ``ladysmith_``, made under ``LADYSMITH_WORK`` when that
is set and not empty, else under ``TMPDIR`` on the same terms, else under /tmp. The folder is removed when the command
succeeds. A command that fails after making it keeps it and ends its error message with the note
``(work folder kept: <folder>)``, while an error found before the folder is made (many of the input checks) leaves
none. Under ``LADYSMITH_WORK`` every folder is kept.

The core as a command
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``scan_plan plan PROBLEM PLAN``
     - solves a problem of either pass
   * - ``scan_plan scandef PROBLEM PLAN DEF``
     - writes the SCANDEF of a plan
   * - ``scan_plan read_scandef DEF PLAN``
     - reads a SCANDEF back into the ``[chains]`` section of a plan (element ids are then instance names)
   * - ``scan_plan check TRACE DEF CHAINS``
     - compares a trace with a SCANDEF; prints every difference and exits 1 on any
   * - ``scan_plan report PROBLEM PLAN [RESULTS] REPORT``
     - writes the report; RESULTS is a problem-format file with ``[measured]``, ``[steps]`` (``step seconds``) or both

Exit status 0 is success, 1 a failed check, 2 an input error. The Tcl extension (``load libladysmith.so``) offers the same
as ``ladysmith::core <command> <arguments>``, which raises a Tcl error with the same message instead of an exit status.

Report
------

The report is plain text with one section per topic, each a table with a header line.

.. list-table::
   :header-rows: 1

   * - section
     - rows
   * - chains
     - chain, ports, length, domains and edges in order, wirelength, bounding box, macro crossings
   * - latches
     - every latch with its hop, cell, clock source, its latch stage's last timed hold at both corners and setup
       (``timed_latch_hold``, ``timed_latch_slow_hold``, ``timed_latch_setup``) where it was timed, and reason
   * - delay cells
     - every hop and stage with delay cells, their masters
   * - unfixed
     - every hop or flop left unfixed, with its cause
   * - wirelength budget
     - refine only, every chain with its present length, cap, new length, refused steps and state (``free``, ``held``
       or ``above``)
   * - hops
     - every hop with predicted hold and setup, timed hold at both corners (``timed_hold``, ``timed_slow_hold``) and
       setup where measured, and the model's error (predicted slack plus its margin, less the fast timed hold, and the
       same for setup)
   * - port hops
     - refine only, when hops were timed: every scan_in hop whose last timed hold at either corner is below
       ``port_hold_margin``, with both corner figures and the reason (``setup``, ``no_room`` or ``cell_limit``)
   * - cross-clock hops
     - refine only, when hops were timed: every hop with a functional path between two clocks, port hops included,
       and its last ``cross_hold`` and ``slow_cross_hold``
   * - summary
     - counts, worst predicted and timed slacks (``worst_timed_hold``, ``worst_timed_slow_hold`` and
       ``worst_timed_setup`` over the hops and latch stages), worst model error, held and above-cap chains (refine), ``rounds`` and ``unfixed_latch_stages``,
       runtime of each step

A chain's bounding box spans the entry and exit pins of its elements, with the ports left out. A hop is a macro crossing
when a macro's outline with its halo lies across the hop's rectangle from one side to the other, so that the
obstacle-aware distance of the hop is longer than its plain rectilinear distance. The scan wirelength judge measures
both flows' chains on the final database with the same boxes, but counts a crossing where the straight segment between
the two pins enters a macro's bare outline, so its count can differ from the report's on a hop that clips a corner or
runs through a halo.

Netlist drop
------------

The netlist drop belongs to the second release and is not built yet. Its rules are fixed here so that the file formats
already carry what it needs. Runs of the previous SCANDEF that contain no changed flop are carried through both passes as
fixed segments. They are cut only where a length target, an edge or domain change or a setup failure forces it, and each
cut is reported. Synchronizers and dont-touch groups stay rigid. New flops are inserted where they cost least. After both
passes the order of every kept run is compared with the previous SCANDEF.
