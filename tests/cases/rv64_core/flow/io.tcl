# rv64_core pins: inputs on the north edge, outputs on the south edge, scan ports at fixed places among them

set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / 1000.0}]
set height [expr {[$die dy] / 1000.0}]
set chains $::env(SCAN_CHAINS)

for {set i 0} {$i < $chains} {incr i} {
  set x [expr {$width * ($i + 1) / ($chains + 1)}]
  place_pin -pin_name "scan_in\[$i\]" -layer M5 -location [list $x $height] -pin_size {0.024 0.084} \
    -force_to_die_boundary
  place_pin -pin_name "scan_out\[$i\]" -layer M5 -location [list $x 0] -pin_size {0.024 0.084} \
    -force_to_die_boundary
}

# The macros sit on the east and west edges, so the other pins stay on the north and south edges.
set_io_pin_constraint -direction INPUT -region top:*
set_io_pin_constraint -direction OUTPUT -region bottom:*
