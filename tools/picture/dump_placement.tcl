# Instance boxes of a placed database as TSV (um): openroad -exit dump_placement.tcl with DB and OUT set
set db_path $::env(DB)
set out_path $::env(OUT)
read_db $db_path
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set channel [open $out_path w]
set die [$block getDieArea]
puts $channel "die\t-\t[expr {[$die xMin] / $scale}]\t[expr {[$die yMin] / $scale}]\t[expr {[$die xMax] / $scale}]\t[expr {[$die yMax] / $scale}]\t-"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : ([regexp {^SDF} [$master getName]] ? "flop" : "cell")}]
  puts $channel "[$inst getName]\t[$master getName]\t[expr {[$box xMin] / $scale}]\t[expr {[$box yMin] / $scale}]\t[expr {[$box xMax] / $scale}]\t[expr {[$box yMax] / $scale}]\t$kind"
}
close $channel
