# Refreeze of rv64_core at 1650 ps

The block was frozen at 1500 ps (commit 03c7031) on the judgement that the tree-stage repair would close there. The
five frozen seeds said otherwise. Each started the tree-stage setup repair with 2,462 to 3,349 failing endpoints and
stood at -71.3 to -92.0 ps when it was stopped after 60 to 130 moves (record "Frozen rv64_core at full size: the start of five baseline seeds"), gaining
about a picosecond a move and less as it went. The 1450 ps search run reached -55.7 ps after 240 moves and then gained
0.2 ps a move. At about 10 s a move on a loaded machine, none of these repairs could end within a working session, so
no seed would ever reach routing, and the rule we set at the first freeze (raise the period by the shortfall when the
median misses) could not even be applied.

We raised the full configuration's period to 1650 ps at commit 0f221df, which covers the worst seed's -92 ps with
about 60 ps left for the hold repair, the global-route repair and routing. Most of the failing endpoints were clock-gate
enables, which lose the gated subtree's insertion delay, and full-cycle register paths, so each picosecond of period
counts in full there. The SE pins of the falling-edge flops get half of it, and the repair cleared those first at
1500 ps already. The reduced configuration stays at 1500 ps, where its tree stage ended at +17.9 ps on seed 1.

The same commit changed one shared flow script. ORFS's tree stage runs `detailed_placement`, which sets every cell to
its row's orientation, and the tree-stage hook now runs the stock `optimize_mirroring` after it and after its own
final legalization, as the placement stage does. On the reduced core's tree database that mirrored 7,019 cells and
cut HPWL by 2.0%. Both flows run the same script, and the reduced study had shown the tree stage undoing about 9% of
chain length this way (record "Refine's wirelength cap against delay cells, reduced rv64_core").

The manifest was rewritten with tools/freeze/freeze.py over the same 39 files and the same seeds 1 to 5, and the
sign-off configuration of the full size follows (target_ns 1.65, bus clocks at 3.3 ns). Nothing about the stitcher
changed. Its only full-size run so far (record "Stitched rv64_core at full size, frozen block, seed 1: both passes") ended in the stock
repair at 1500 ps and was not judged, and no setting of the stitcher was chosen from it.

All five baseline seeds and stitched seed 1 were started again from synthesis at 0f221df.

Whether 1650 ps is where the baseline just closes is still for the five routed seeds to show. If their median misses
functional setup at the slow corner, the period moves up by the shortfall again. If it passes by a wide margin, the
closing point lies between 1500 and 1650 ps and the record of those runs says so.
