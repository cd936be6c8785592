# First run of the planted faults

The table was drawn with seed 1 and committed (370db52) before this run. `python3 tests/faults/run.py` took 376 s.

| id | where | operator | caught by |
|---|---|---|---|
| F001 | src/report.cpp:191 | drop_statement | nothing |
| F002 | src/order.cpp:305 | shift_boundary | 77 unit test cases |
| F003 | tcl/design.tcl:450 | drop_statement | 8 two_trees hand tests |
| F004 | tests/cases/hand/dont_touch/shift.sdc:20 | drop_port_delay | hand_passes_dont_touch, hand_replay_dont_touch |

F001 drops the `hops` row of the report's summary, which no test read. It changes the report, so it is not an
equivalent fault. We added tests/unit/report.test, which compares the summary's counts with the plan, and with F001
planted by hand it fails (unit_report), while it passes on the clean tree. The row stays in the table.
