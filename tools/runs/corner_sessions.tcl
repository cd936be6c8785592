# Clock latency and hold slack of one database, with the corners of PROBE_CORNERS loaded as ORFS loads them

set corners $::env(PROBE_CORNERS)
set out $::env(PROBE_OUT)
set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7

# load, as load.tcl and read_liberty.tcl do
source /opt/orfs/flow/platforms/asap7/liberty_suppressions.tcl
define_corners {*}$corners
set stream [open $::env(PROBE_LIBS)]
foreach line [split [read $stream] \n] {
  if {[llength $line] == 4 && [lindex $line 2] in $corners} {
    read_liberty -corner [lindex $line 2] [lindex $line 3]
  }
}
close $stream
read_db $::env(PROBE_DB)
read_sdc $::env(PROBE_SDC)
source $::env(LADYSMITH_ROOT)/flow/set_rc.tcl
set_propagated_clock [all_clocks]

# parasitics
set parasitics $::env(PROBE_PARASITICS)
if {$parasitics eq "global_routing"} {
  if {[catch {estimate_parasitics -global_routing} message]} {
    puts "probe: estimate_parasitics -global_routing failed after read_db: $message"
    if {[catch {read_guides $::env(PROBE_GUIDES); estimate_parasitics -global_routing} message]} {
      puts "probe: with read_guides too: $message; falling back to placement estimates"
      estimate_parasitics -placement
      set parasitics placement
    }
  }
} else {
  estimate_parasitics -placement
}
puts "probe: corners {$corners} parasitics $parasitics"

# the arrival procs of the sign-off SDC helpers
source /opt/signoff/sdc.tcl
report_units

# clock latency of every register clock pin, by clock and corner
sta::worst_slack_cmd max
set latency [open $out.latency.tsv w]
puts $latency "clock\tcorner\tedge\tside\tpin\tps"
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    continue
  }
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
      lassign $key clock corner mark
      puts $latency "$clock\t$corner\t$mark\t$side\t[sta::get_full_name $pin]\t[format %.3f [expr {$time * 1e12}]]"
    }
  }
}
close $latency

# clock pins of the tree's fixed points
foreach name {u_clk_root_mux.u_mux/Y u_clk_div.u_flop/CLK u_clk_div.u_buf/Y u_clk_bus_mux.u_mux/B1 u_clk_bus_mux.u_mux/Y} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
      puts "probe: fixed $name $key $side [format %.3f [expr {$time * 1e12}]]"
    }
  }
}

foreach clock [all_clocks] {
  catch {report_clock_latency -clock $clock -digits 3}
}

# hold, one path per endpoint for every pair of launch and capture clocks
set clocks [lmap clock [all_clocks] {get_name $clock}]
set holds [open $out.hold.tsv w]
puts $holds "corner\tlaunch\tcapture\tendpoint\tstartpoint\tslack"
foreach corner $corners {
  foreach launch $clocks {
    foreach capture $clocks {
      set ends [find_timing_paths -path_delay min -corner $corner -from [get_clocks $launch] -to [get_clocks $capture] \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100]
      foreach end $ends {
        set endpoint [get_full_name [get_property $end endpoint]]
        set startpoint [get_full_name [get_property $end startpoint]]
        puts $holds "$corner\t$launch\t$capture\t$endpoint\t$startpoint\t[get_property $end slack]"
      }
      puts "probe: hold $corner $launch -> $capture [llength $ends] endpoints below 100"
    }
  }
}
close $holds

# worst setup by capture clock
foreach corner $corners {
  foreach capture $clocks {
    set ends [find_timing_paths -path_delay max -corner $corner -to [get_clocks $capture] -group_path_count 1]
    foreach end $ends {
      puts "probe: setup $corner [get_name [get_property $end startpoint_clock]] -> $capture\
        [get_property $end slack] [get_full_name [get_property $end endpoint]]"
    }
  }
}

# the worst hold path at each corner
foreach corner $corners {
  report_checks -path_delay min -corner $corner -format full_clock_expanded -digits 2
}
