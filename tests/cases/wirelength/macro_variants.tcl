# Copies of the macro case for the geometry test's failure cases
read_db $::env(DATABASE)
set macro [[ord::get_db_block] findInst sram]
set base [file rootname $::env(DATABASE)]

# sram one database unit (1 nm) lower, so the scan_out[1] hop along its edge enters it
lassign [$macro getLocation] x y
$macro setLocation $x [expr {$y - 1}]
write_db ${base}_lowered.odb
$macro setLocation $x $y

# sram unplaced
$macro setPlacementStatus UNPLACED
write_db ${base}_unplaced.odb
