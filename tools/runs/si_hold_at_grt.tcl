# SI-pin hold at FF in shift mode on a tree-stage database, placement estimate against global-route estimate
# Environment: RUN (an ORFS work folder of rv64_core), OUT (tab-separated pin, placement hold, global-route hold),
# PERIOD, MACROS (fakeram names), and the platform's MIN_ROUTING_LAYER, MIN_CLK_ROUTING_LAYER, MAX_ROUTING_LAYER.
# PINS (default */SI) and STAGE (default 4_cts) time other pins or another stage's database.

set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set ::env(PLATFORM_DIR) $platform

foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_FF_nldm_2*.lib*] {
  read_liberty $lib
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_cts"}]
read_db $::env(RUN)/results/asap7/rv64_core/base/$stage.odb
source $root/flow/set_rc.tcl

# OpenSTA passes no edge through a clock gate whose SE is held at 1, so scan_en is left free here.
read_sdc $root/tests/cases/rv64_core/constraints/shift.sdc
unset_case_analysis [get_ports scan_en]

set pattern [expr {[info exists ::env(PINS)] ? $::env(PINS) : "*/SI"}]
set pins [get_pins -hierarchical $pattern]
if {[llength $pins] == 0} {
  error "si_hold_at_grt: no pins $pattern in $::env(RUN)"
}
estimate_parasitics -placement
set placement [dict create]
foreach pin $pins {
  dict set placement [get_full_name $pin] [get_property $pin slack_min]
}

source $platform/fastroute.tcl
global_route -allow_congestion
estimate_parasitics -global_routing
set out [open $::env(OUT) w]
foreach pin $pins {
  set name [get_full_name $pin]
  puts $out "$name\t[dict get $placement $name]\t[get_property $pin slack_min]"
}
close $out
