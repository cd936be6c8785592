# Planted faults

CI plants faults in copies of the repository and fails unless the project's own checks catch each one. The faults
are drawn by a script from a fixed list of operators, and the table of them is committed before any run.

## Table

tests/faults/table.tsv holds one fault a row.

| column | meaning |
|---|---|
| id | F001 upwards, in drawing order |
| file, line | where the fault is planted |
| operator | one of the operators below |
| check | the quick check that must fail with the fault planted |
| status | `active`, or `equivalent` for a fault shown to change no behaviour |
| original, mutated | the line before and after (an empty mutated line drops the statement) |

Rows are only ever appended. A row leaves the table only when it does not build or its line is gone, which the runner
reports. A fault shown to be equivalent keeps its row with the status `equivalent` and the reason in the commit that
changes it, and another fault is drawn in its place.

## Operators

| kind | operator | change |
|---|---|---|
| C++ and Tcl | negate_relation | `==` and `!=`, `<` and `>=`, `>` and `<=` exchanged (Tcl also `eq` and `ne`) |
| C++ and Tcl | shift_boundary | `<` and `<=`, `>` and `>=` exchanged |
| C++ and Tcl | swap_connective | `&&` and `\|\|` exchanged |
| C++ and Tcl | flip_sign | binary `+` and `-` exchanged |
| C++ and Tcl | off_by_one | an integer literal raised by one |
| C++ | halve_constant | a floating-point literal halved |
| C++ | swap_arguments | the two arguments of a call exchanged |
| C++ and Tcl | drop_statement | an assignment, increment or call statement removed |
| SDC | drop_case_analysis | a `set_case_analysis` removed |
| SDC | clock_fall_to_rise | `-clock_fall` removed from a port delay |
| SDC | cut_period | a clock period halved |
| SDC | drop_port_delay | a `set_input_delay` or `set_output_delay` removed |

Operators touch only code on a single line. Comments, string literals, preprocessor lines and commands continued
over several lines are left alone. The C++ and Tcl operators match only operators written with a space on each side,
which keeps them off templates, shifts and stream operators.

## Drawing

    python3 tests/faults/draw.py --draw core=1 --draw tcl=1 --draw sdc=1

Each group names its files and its check.

| group | files | check |
|---|---|---|
| core | src/*.cpp | `unit`: `ctest -L unit` |
| tcl | tcl/*.tcl | `hand:two_trees`: every CTest test named `*_two_trees` |
| sdc | tests/cases/hand/*/shift.sdc | `hand:CASE` for the case that owns the file |

The draw picks a line uniformly among the group's lines that some operator fits, then one of those operators, then
one place in the line. Its random generator is seeded with `--seed` (1 unless given) and the number of rows already in
the table, so a later draw is reproducible as well and never repeats a line. The flow SDCs of the test blocks are not
drawn from, because no check on them finishes in CI's time.

## Running

    python3 tests/faults/run.py

The runner copies the repository without build/ and .git into build/verify/faults/clean, builds it and runs every
check named by an active row. Then for each active row it copies the repository into build/verify/faults/ID, plants
the fault (following the line if it has only moved), builds and runs the row's check. A fault is caught when a test
that passes on the clean tree fails with the fault planted. The tcltest cases inside a unit test count one by one, so
a unit test file that already fails on the clean tree still judges through its passing cases. Tests that fail on the
clean tree are listed and not counted.

The run fails on a missed fault, a fault that does not build, a line that is gone, a check with no passing test on
the clean tree, and a table with fewer than three active faults or none in constraints. Builds and checks use four
jobs. A row costs a build of the core (about 25 seconds) and its check, which is a second for the unit tests and one
to two minutes for a hand case.

`tests/faults/selftest.sh` runs both scripts on the stand-in repository in tests/cases/fault_demo and checks that a
caught fault passes and that a missed fault, a gone line, an unbuildable fault, too few faults, no constraint fault
and a check without tests each fail the run, and that two draws from the same table agree.
