# Standard-cell area and count of one database, macros, taps and spacers left out. Environment: DB (an .odb).

read_db $::env(DB)
set area 0.0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  incr count
}
if {$count == 0} {
  error "cell_area: no standard cell in $::env(DB)"
}
puts "area [format %.1f $area] um2, $count cells"
