# One corner of the scan-path timing judge, run by scan_timing.tcl in a fresh openroad

proc stop {message} {
  puts stderr "scan_timing: error: $message"
  exit 2
}

proc to_ps {value} {
  if {$value eq "INF" || $value eq "-INF" || abs($value) > 1e20} {
    return untimed
  }
  return [format %.2f [expr {$value * [sta::unit_scale time] / 1e-12}]]
}

proc matching_cells {patterns} {
  set cells {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet -filter "ref_name =~ $pattern" *] {
      lappend cells $cell
    }
  }
  return $cells
}

proc lib_pins {cells pin_name} {
  set pins {}
  foreach cell $cells {
    set found 0
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq $pin_name} {
        lappend pins $pin
        set found 1
      }
    }
    if {!$found} {
      stop "[get_full_name $cell] ([get_property $cell ref_name]) has no pin $pin_name"
    }
  }
  return $pins
}

proc judge_corner {} {
  global job

  # design
  if {![file readable $job(odb)]} {
    stop "no database $job(odb)"
  }
  read_db $job(odb)
  set block [ord::get_db_block]
  set flavours {R}
  set macros {}
  set has_clock_gate 0
  foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavour]} {
      lappend flavours $flavour
      if {[string match ICG* $master]} {
        set has_clock_gate 1
      }
    } elseif {[[[ord::get_db] findMaster $master] isBlock]} {
      lappend macros $master
    }
  }

  # libraries
  set nldm [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
  set libs {}
  foreach flavour [lsort -unique $flavours] {
    foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend libs [file join $nldm asap7sc7p5t_${group}_${flavour}VT_$job(tag)_nldm_$date]
    }
  }
  foreach macro $macros {
    set own [lsearch -inline -glob $job(macro_libs) */$macro.lib]
    lappend libs [expr {$own ne "" ? $own : [file join $nldm $macro.lib]}]
  }
  suppress_message STA 1212
  foreach lib $libs {
    if {![file readable $lib]} {
      stop "no Liberty file $lib"
    }
    # OpenSTA passes no rising edge through an ICG whose SE is held at 1, because the condition on its falling-only
    # arc disables the default arc. A run-time copy without that condition is read instead, as sign-off does.
    if {$has_clock_gate && [file extension $lib] eq ".lib"} {
      set channel [open $lib]
      set text [read $channel]
      close $channel
      if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        set lib [file join $job(out) liberty [file tail $lib]]
        file mkdir [file dirname $lib]
        set channel [open $lib w]
        puts -nonewline $channel $text
        close $channel
      }
    }
    read_liberty $lib
  }

  # parasitics
  if {![file readable $job(spef)]} {
    stop "no parasitics $job(spef)"
  }
  read_job_spef

  # shift mode
  foreach {name value} $job(vars) {
    set ::$name $value
    set ::env($name) $value
  }
  set ::clock_tree_built 1
  source $job(helper)
  foreach sdc $job(sdc) {
    if {![file readable $sdc]} {
      stop "no SDC $sdc"
    }
    if {[catch {uplevel #0 [list source $sdc]} message]} {
      stop "$sdc: $message"
    }
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation

  # The bars are judged with exactly 5% derates on cells and nets, whatever the SDC set globally.
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay

  # The SDC asked for arrivals before its loads were final, so the parasitics are read again.
  read_job_spef
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $text \
        -> count listed partial_count partial_listed]} {
    stop "report_parasitic_annotation gave no count"
  }

  # A driver whose net has no load carries no wire and needs no parasitics.
  set unannotated 0
  set unloaded 0
  foreach name [concat $listed $partial_listed] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} {
      set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
    }
    if {$net eq "" || $net eq "NULL"} {
      incr unloaded
      continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$net ne "" && $loads == 0} {
      incr unloaded
    } else {
      incr unannotated
    }
  }
  if {[llength [concat $listed $partial_listed]] != $count + $partial_count} {
    stop "report_parasitic_annotation listed [llength [concat $listed $partial_listed]] drivers for [expr {$count + $partial_count}]"
  }

  # scan endpoints
  set scan_cells [matching_cells $job(scan_cells)]
  if {![llength $scan_cells]} {
    stop "no cell matches the scan flops $job(scan_cells)"
  }
  set endpoints {}
  foreach pin [lib_pins $scan_cells $job(scan_pin)] {
    lappend endpoints $pin si
  }
  foreach pin [lib_pins [matching_cells $job(latch_cells)] $job(latch_pin)] {
    lappend endpoints $pin latch
  }
  set ports 0
  foreach pattern $job(scan_out) {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "output"} {
        lappend endpoints $port port
        incr ports
      }
    }
  }
  if {!$ports} {
    stop "no output port matches $job(scan_out)"
  }

  # slacks
  set property [expr {$job(check) eq "hold" ? "slack_min" : "slack_max"}]
  set rows {}
  set worst ""
  set worst_object ""
  foreach {object kind} $endpoints {
    set slack [to_ps [get_property $object $property]]
    lappend rows [get_full_name $object] $kind $slack
    if {$slack ne "untimed" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set worst_object $object
    }
  }

  # worst path
  set path_delay [expr {$job(check) eq "hold" ? "min" : "max"}]
  sta::redirect_file_begin $job(worst)
  if {$worst_object ne ""} {
    report_checks -path_delay $path_delay -to $worst_object -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 2
  } else {
    puts "no scan endpoint is timed"
  }
  sta::redirect_file_end

  # report
  set channel [open $job(report) w]
  puts $channel "ladysmith_scan_timing\t1"
  puts $channel "\[corner\]"
  puts $channel "key\tvalue"
  puts $channel "name\t$job(corner)"
  puts $channel "check\t$job(check)"
  puts $channel "clocks\t[join [lsort [lmap clock [all_clocks] {get_full_name $clock}]] ,]"
  puts $channel "libraries\t[llength $libs]"
  puts $channel "unannotated\t$unannotated"
  puts $channel "unloaded\t$unloaded"
  puts $channel "\[endpoints\]"
  puts $channel "endpoint\tkind\tslack_ps"
  foreach {name kind slack} $rows {
    puts $channel "$name\t$kind\t$slack"
  }
  puts $channel "\[end\]"
  close $channel
}

proc read_job_spef {} {
  global job
  set channel [open $job(spef)]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel

  # signoff writes a flat layout's SPEF with | as divider, since its names hold slashes.
  sta::set_path_divider $divider
  read_spef $job(spef)
  sta::set_path_divider /
}

source $::env(LADYSMITH_SCAN_TIMING_JOB)
if {[catch judge_corner message]} {
  stop $message
}
exit 0
