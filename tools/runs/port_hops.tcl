# Hold of every scan port hop in shift mode at one corner: a tree-stage database with the placement estimate, or a
# routed one with sign-off's SPEF of that corner.
# Environment: DB (an .odb), CORNER (SS or FF), PERIOD, MACROS (fakeram names), SPEF (only for a routed database).

set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set ::env(PLATFORM_DIR) $platform
if {$::env(CORNER) ni {SS FF}} {
  error "port_hops: CORNER must be SS or FF"
}

foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_$::env(CORNER)_nldm_2*.lib*] {
  read_liberty $lib
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(DB)

# OpenSTA passes no edge through a clock gate whose SE is held at 1, so scan_en is left free here.
read_sdc $root/tests/cases/rv64_core/constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $root/flow/set_rc.tcl
  estimate_parasitics -placement
}

# A search frees the paths of the one before it, so each list is printed before the next search.
set inputs [find_timing_paths -from [get_ports scan_in*] -path_delay min -group_path_count 1000 -endpoint_path_count 1]
if {[llength $inputs] == 0} {
  error "port_hops: no timed path from a scan_in port"
}
foreach path $inputs {
  puts "in\t[get_full_name [get_property $path startpoint]]\t[format %.2f [get_property $path slack]]"
}

set outputs [find_timing_paths -to [get_ports scan_out*] -path_delay min -group_path_count 1000 -endpoint_path_count 1]
if {[llength $outputs] == 0} {
  error "port_hops: no timed path to a scan_out port"
}
foreach path $outputs {
  puts "out\t[get_full_name [get_property $path endpoint]]\t[format %.2f [get_property $path slack]]"
}
