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

The trace is in the specification's format with `-` for every edge and domain, since no timer is read here.

Each wire on the path counts once, from the driving pin to the pin it feeds. A hop from flop A to flop B through two
delay cells is therefore |QN(A) - A(d1)| + |Y(d1) - A(d2)| + |Y(d2) - SI(B)|, each distance rectilinear. A pin's
position is the mean of the centres of its shapes, as odb gives it, and a port's is the centre of its pin box. Any cell
with one signal input and one signal output is followed as a repeater.

    scan_wirelength: chain scan_in[0] -> scan_out[0]  flops 5  latches 2  repeaters 1  wirelength 47.714 um
    scan_wirelength: chain scan_in[1] -> scan_out[1]  flops 4  latches 0  repeaters 3  wirelength 51.023 um
    scan_wirelength: total 2 chains  flops 9  wirelength 98.737 um

The script stops with an error, and the shell wrapper exits 1, when a scan path ends nowhere, branches to two scan
inputs, reaches an instance or a scan_out port twice, passes no flop, meets an unplaced instance, or traces a chain
count other than `-chains`. A database with no chains fails at its first scan_in port.

## Test

`tools/wirelength/test_wirelength.sh` places the hand-stitched flush case by a fixed table
(tests/cases/wirelength), measures it, and compares each chain with a figure computed separately from the placement
table, the cells' LEF and a hand-written list of the chains' hops. The two agree within 4 nm a hop, which is the
rounding of odb's pin centres to whole database units.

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
