# Tie cells left without loads after stitching (the swap's SI tie, the scan_out ties) are removed

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^TIE(LO|HI)x} [[$inst getMaster] getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
utl::info FLW 920 "stitching: $removed tie cells without loads removed"
