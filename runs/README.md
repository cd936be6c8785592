# Run records

Each record says what was run, from which commit, what it showed and what followed.

| record | block | what it decided |
|---|---|---|
| rv64_core/explore_full_900.md | rv64_core full | the period lies well above 900 ps; generated clocks name their master |
| minicore/stitched_seed1.md | minicore | the stitched flow routes and passes the chain check, flush and shift timing; the run CI repeats |
| faults/first_run.md | | F001 was missed, and a report test now catches it |
