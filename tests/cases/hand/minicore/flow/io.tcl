# minicore pins: scan_in on the west edge, scan_out on the east edge, at fixed heights

set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / 1000.0}]
set height [expr {[$die dy] / 1000.0}]
set chains $::env(SCAN_CHAINS)

for {set i 0} {$i < $chains} {incr i} {
  set y [expr {$height * ($i + 1) / ($chains + 1)}]
  place_pin -pin_name "scan_in\[$i\]" -layer M4 -location [list 0 $y] -pin_size {0.084 0.024} -force_to_die_boundary
  place_pin -pin_name "scan_out\[$i\]" -layer M4 -location [list $width $y] -pin_size {0.084 0.024} \
    -force_to_die_boundary
}
