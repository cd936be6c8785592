# Slack of a routed run in one mode at one corner, with the run's own extraction, as sign-off reads it
# Environment: RUN_RESULTS (an ORFS results folder), MODE_SDC, CORNER (slow or fast), LIBS, REPORT, and for shift
# mode SCAN_ENABLE_PORT

foreach name {RUN_RESULTS MODE_SDC CORNER LIBS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "run_timing.tcl: $name is not set"
  }
}

# The period is the one the run was built with, from its final flow SDC.
set sdc [open $::env(RUN_RESULTS)/6_final.sdc r]
if {![regexp -line {^create_clock -name clk_core -period ([0-9.]+) } [read $sdc] -> ::env(PERIOD)]} {
  error "run_timing.tcl: no clk_core period in $::env(RUN_RESULTS)/6_final.sdc"
}
close $sdc

foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(RUN_RESULTS)/6_final.odb
read_sdc $::env(MODE_SDC)
read_spef $::env(RUN_RESULTS)/6_final.spef

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, which would leave every register behind a
# gate untimed in shift mode. The scan enable's case analysis is therefore moved from its port to the SE pins of the
# scan flops, which is what sign-off times.
if {[info exists ::env(SCAN_ENABLE_PORT)] && $::env(SCAN_ENABLE_PORT) ne ""} {
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
  set enables {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      lappend enables [sta::find_pin "[$inst getName]/SE"]
    }
  }
  set_case_analysis 1 $enables
}

set check [expr {$::env(CORNER) eq "slow" ? "max" : "min"}]
set out [open $::env(REPORT) w]

# all endpoints
set worst [sta::worst_slack_cmd $check]
set total [sta::total_negative_slack_cmd $check]
set failing [sta::endpoint_violation_count $check]

# scan paths: SI pins, lockup latch inputs and scan_out ports (pin slacks come in the session's unit, ps)
set scan_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x} $master]} {
    lappend scan_pins [sta::find_pin "[$inst getName]/SI"]
  } elseif {[regexp {^D[HL]Lx} $master]} {
    lappend scan_pins [sta::find_pin "[$inst getName]/D"]
  }
}
set scan_worst INF
foreach pin $scan_pins {
  set slack [get_property $pin slack_$check]
  if {$slack < $scan_worst} {
    set scan_worst $slack
  }
}
foreach port [get_ports -quiet {scan_out[*]}] {
  set slack [get_property $port slack_$check]
  if {$slack < $scan_worst} {
    set scan_worst $slack
  }
}

# registers the mode leaves without a clock
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    incr unclocked
  }
}

puts $out [format "%s %s %s worst %.1f tns %.1f failing %d scan_worst %s scan_pins %d unclocked_registers %d" \
  [file rootname [file tail $::env(MODE_SDC)]] $::env(CORNER) [expr {$check eq "max" ? "setup" : "hold"}] \
  [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing \
  [expr {$scan_worst eq "INF" ? "none" : [format %.1f $scan_worst]}] [llength $scan_pins] $unclocked]
close $out

report_checks -path_delay $check -group_path_count 3 -format full_clock_expanded -digits 1 > $::env(REPORT).paths
