# Scan wirelength

The scan wirelength of a block is the sum of the rectilinear pin-to-pin distances along every chain. The script traces
each chain in the netlist of a loaded database, from a scan_in port through the SI pins of the flops, the D pins of the
lockup latches and any buffers, inverters or delay cells between them, to a scan_out port. It never reads a SCANDEF,
so the baseline's chains and ours are measured the same way on both final databases.

    tools/wirelength/scan_wirelength.sh build/flow/.../6_final.odb -chains 4

Inside an openroad session with a database loaded, `source tools/wirelength/scan_wirelength.tcl` and call
`report_scan_wirelength` with the same options.

| option | default | meaning |
|---|---|---|
| `-chains N` | none | fail unless exactly N chains are traced |
| `-scan_in PATTERN` | `scan_in*` | input ports where chains start |
| `-scan_out PATTERN` | `scan_out*` | output ports where chains end |
| `-latch_cells PATTERNS` | `DLLx* DHLx*` | masters that count as lockup latches |
| `-output FILE` | none | a copy of the printed lines |
| `-trace FILE` | none | the traced chains as a scan trace, for the flush of a netlist that has no SCANDEF (the baseline's) |
| `-geometry 1` | 0 | also print each chain's bounding box and macro crossings (below) |

The trace is in the specification's format with `-` for every edge and domain, since no timer is read here.

Each wire on the path counts once, from the driving pin to the pin it feeds. A hop from flop A to flop B through two
delay cells is therefore |QN(A) - A(d1)| + |Y(d1) - A(d2)| + |Y(d2) - SI(B)|, each distance rectilinear. A pin's
position is the mean of the centres of its shapes, as odb gives it, and a port's is the centre of its pin box. Any cell
with one signal input and one signal output is followed as a repeater.

    scan_wirelength: chain scan_in[0] -> scan_out[0]  flops 5  latches 2  repeaters 1  wirelength 47.714 um
    scan_wirelength: chain scan_in[1] -> scan_out[1]  flops 4  latches 0  repeaters 3  wirelength 51.023 um
    scan_wirelength: total 2 chains  flops 9  wirelength 98.737 um

## Chain geometry

With `-geometry 1` the script also prints a `scan_geometry:` line for every chain and a total, after the wirelength
lines. These measure how local a chain is and how often it reaches across a macro, on the same traced chains.

    tools/wirelength/scan_wirelength.sh build/flow/.../6_final.odb -chains 4 -geometry 1

    scan_geometry: chain scan_in[0] -> scan_out[0]  box 4.502,12.135 31.348,21.135  width 26.846 um  height 9.000 um  area 241.614 um2  hops 8  crossings 1
    scan_geometry: chain scan_in[1] -> scan_out[1]  box 6.509,4.135 26.312,13.644  width 19.803 um  height 9.509 um  area 188.307 um2  hops 5  crossings 2
    scan_geometry: total 2 chains  macros 1  hops 13  crossings 3  area mean 214.960 um2  max 241.614 um2  overlap 0.0695

A chain's box is the smallest rectangle that contains the scan input pin (SI, or D of a latch) and the output pin (QN
or Q) of every flop and lockup latch on it, at the pin positions used for the wirelength. Ports and repeaters are not
in the box. It is given by its lower left and upper right corners in um.

A hop runs from a scan_in port or the output pin of a flop or latch to the next SI pin, latch D pin or scan_out port,
so a chain with n flops and latches has n + 1 hops. Repeaters between the two pins are ignored, and the hop is the
straight segment from one pin to the other. A macro is a placed instance whose master has LEF class BLOCK (of any
subclass), taken as its placement outline without a halo. A hop crosses a macro when its segment has a point strictly
inside that outline. A segment that runs along an edge or touches a corner does not cross, and a hop over two macros
counts once. The test is exact in database units.

The total gives the summed crossings, the mean and largest box area, and the overlap. The overlap is the summed area
shared by every pair of chain boxes, divided by the summed box areas. It is 0 when no two boxes meet and grows as the
chains interleave. For n chains with one common box it is (n - 1) / 2. It is printed as `-` when every box has zero area.

Note that the stitcher's own report counts a crossing differently. There a hop crosses when its rectilinear distance
around the macros and their halos is longer than the plain rectilinear distance. The two counts can therefore differ
on a hop that cuts a macro's corner (counted here only) or one that passes through a halo (counted there only).

## Errors

The script stops with an error, and the shell wrapper exits 1, when a scan path ends nowhere, branches to two scan
inputs, reaches an instance or a scan_out port twice, passes no flop, meets an unplaced instance, or traces a chain
count other than `-chains`. A database with no chains fails at its first scan_in port. With `-geometry 1`, an unplaced
macro is an error too, since its crossings cannot be counted.

## Test

`tools/wirelength/test_wirelength.sh` places the hand-stitched flush case by a fixed table
(tests/cases/wirelength), measures it, and compares each chain with a figure computed separately from the placement
table, the cells' LEF and a hand-written list of the chains' hops. The two agree within 4 nm a hop, which is the
rounding of odb's pin centres to whole database units. The same calculation gives each chain's box, which must agree
within 2 nm a coordinate, and counts crossings by sampling each hop at 10,000 points.

A second placement of the same netlist (macro_placement.tsv) adds sram, a fakeram7_64x21 read from the platform at run
time, with its outline from (18.000, 4.135) to (23.510, 15.335) um. The hops lockup_rise to f3, g1 to g2 and g2 to g3
cross it. The scan_out[1] hop runs from g3/QN along its lower edge at y 4.135 um and does not cross. The hop from g0 to
g1 does not cross either, although both of its wires through hold_delay do. The crossings must match this hand count
as well as the sampled one.

| case | expected |
|---|---|
| placed | 47.714 and 51.023 um, against 47.719 and 51.025 um computed from the LEF |
| traced | the written trace lists the same chain members as tests/cases/flush/handchain.trace |
| renamed (f3 and f4 exchange names) | the written trace differs from the hand-written one |
| moved (f3 5 um further north) | the comparison fails, by 10 um on chain scan_in[0] |
| cut (g2 loses its SI) | error, the path from g1/QN reaches nothing |
| branch (g2/SI also on f0/QN) | error, the path from f0/QN branches |
| unstitched (every SI and scan port disconnected) | error, scan_in[0] drives no net |
| chain_count (`-chains 3`) | error, 2 chains traced |
| crossing rule (ten segments against one box) | a crossing through the box, corner to corner, from inside and at a lone point inside, none along an edge, touching only a corner or ending on an edge |
| placed, `-geometry 1` | boxes as computed from the LEF, 0 crossings, the wirelength lines the same as without the option |
| macro | 53.752 and 125.102 um against 53.756 and 125.102 um, 1 and 2 crossings, boxes as computed |
| lowered (sram 1 nm lower) | the comparison fails, by a third crossing on chain scan_in[1] |
| unplaced macro | error, macro sram is not placed |
| geometry option (`-geometry yes`) | error |
| bar table | tools/compare/compare.tcl prints the same table when every wirelength file also holds geometry lines |
