# Places the hand-stitched flush case by a fixed table (PLACEMENT), for the scan wirelength tests
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_verilog $::env(CASE_DIR)/../flush/handchain.v
link_design handchain
initialize_floorplan -die_area {0 0 40 30} -core_area {1 1 39 29} -site asap7sc7p5t

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer M4]
set placement $::env(CASE_DIR)/handchain_placement.tsv
if {[info exists ::env(PLACEMENT)]} {
    set placement $::env(PLACEMENT)
}
set channel [open $placement r]
foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line "\t"] name x y master
    set x [expr {round($x * $micron)}]
    set y [expr {round($y * $micron)}]

    # a master in the fourth column adds a macro that the netlist does not have
    if {$master ne ""} {
        if {[[ord::get_db] findMaster $master] eq "NULL"} {
            read_lef $platform/$master.lef
        }
        odb::dbInst_create $block [[ord::get_db] findMaster $master] $name
    }
    set instance [$block findInst $name]
    if {$instance ne "NULL"} {
        $instance setOrient R0
        $instance setLocation $x $y
        $instance setPlacementStatus PLACED
        continue
    }
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "$name is neither an instance nor a port"
    }
    set pin [odb::dbBPin_create $port]
    set half [expr {round(0.05 * $micron)}]
    odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    $pin setPlacementStatus PLACED
}
close $channel
write_db $::env(DATABASE)
