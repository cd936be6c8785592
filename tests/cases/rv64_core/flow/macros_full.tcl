# rv64_core full macros: instruction cache on the west edge, data cache on the east edge, pins facing the logic

# Stacks the macros upward, each on a row boundary with a routing channel above it, centred on one core edge. The
# database keeps the brackets of these names escaped.
proc stack_macros {names side orientation} {
  set names [lmap name $names {string map {[ \\[ ] \\]} $name}]
  set row 0.27
  set site 0.054
  set channel 4.05
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_llx [expr {[$core xMin] / 1000.0}]
  set core_lly [expr {[$core yMin] / 1000.0}]
  set core_urx [expr {[$core xMax] / 1000.0}]
  set core_ury [expr {[$core yMax] / 1000.0}]

  set heights {}
  foreach name $names {
    lappend heights [expr {ceil([[[$block findInst $name] getMaster] getHeight] / 1000.0 / $row) * $row + $channel}]
  }
  set y [expr {$core_lly + round(($core_ury - $core_lly - [tcl::mathop::+ {*}$heights] + $channel) / 2 / $row) * $row}]

  foreach name $names height $heights {
    set width [expr {[[[$block findInst $name] getMaster] getWidth] / 1000.0}]
    if {$side eq "west"} {
      set x $core_llx
    } else {
      set x [expr {$core_llx + floor(($core_urx - $width - $core_llx) / $site) * $site}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set y [expr {$y + $height}]
  }
}

stack_macros {
  u_core.u_icache.g_way[0].g_bank[0].u_data
  u_core.u_icache.g_way[0].g_bank[1].u_data
  u_core.u_icache.g_tag[0].g_macro25.u_tag
  u_core.u_icache.g_tag[1].g_macro25.u_tag
  u_core.u_icache.g_way[1].g_bank[0].u_data
  u_core.u_icache.g_way[1].g_bank[1].u_data
} west MY

stack_macros {
  u_core.u_dcache.g_way[0].g_bank[0].u_data
  u_core.u_dcache.g_way[0].g_bank[1].u_data
  u_core.u_dcache.g_tag[0].g_macro28.u_tag
  u_core.u_dcache.g_tag[1].g_macro28.u_tag
  u_core.u_dcache.g_way[1].g_bank[0].u_data
  u_core.u_dcache.g_way[1].g_bank[1].u_data
} east R0
