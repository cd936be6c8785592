# Run summaries

`stage_summary.py WORK_HOME` prints a table of each ORFS stage's elapsed time and peak memory, read from the stage
logs' end lines, and below it the repair and routing lines that run records quote: failing endpoints found, buffers
and hold buffers inserted, each repair's final row, global-route overflow and detailed-route violations. It exits
with 1 when a stage log has no end line (a stage still running or stopped), and names those stages.

    python3 tools/runs/stage_summary.py build/flow/rv64_core-full/baseline/seed1
