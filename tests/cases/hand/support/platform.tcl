# ASAP7 views and placement helpers shared by the hand cases

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set platform_lib_dir [file join $platform_dir lib NLDM]

proc corner_libs {corner {macros {}}} {
    set tag [dict get {slow SS fast FF} $corner]
    set libs {}
    foreach group {AO INVBUF OA SIMPLE} {
        set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        lappend libs [file join $::platform_lib_dir asap7sc7p5t_${group}_RVT_${tag}_nldm_${date}.lib.gz]
    }
    lappend libs [file join $::platform_lib_dir asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib]
    foreach macro $macros {
        lappend libs [file join $::platform_lib_dir $macro.lib]
    }
    return $libs
}

proc read_platform_lefs {{macros {}}} {
    read_lef [file join $::platform_dir lef asap7_tech_1x_201209.lef]
    read_lef [file join $::platform_dir lef asap7sc7p5t_28_R_1x_220121a.lef]
    foreach macro $macros {
        read_lef [file join $::platform_dir lef $macro.lef]
    }
}

# Both corners in one session, as the flow has them
proc read_flow_corners {{macros {}}} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [corner_libs $corner $macros] {
            read_liberty -corner $corner $lib
        }
    }
}

# Liberty lists for the stitcher's child processes
proc export_corner_lists {{macros {}}} {
    set ::env(SLOW_LIB_FILES) [join [corner_libs slow $macros]]
    set ::env(FAST_LIB_FILES) [join [corner_libs fast $macros]]
}

proc um_to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Rough location in um, snapped to a legal site later by detailed_placement
proc place_at {name x y} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
    $inst setPlacementStatus PLACED
}

proc place_row {names x y step} {
    foreach name $names {
        place_at $name $x $y
        set x [expr {$x + $step}]
    }
}

proc place_fixed_macro {name x y} {
    place_at $name $x $y
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

proc hand_build_dir {case} {
    set dir [file join $::env(HAND_BUILD_DIR) $case]
    file mkdir $dir
    return $dir
}

# Netlist, floorplan and tracks of a case, before its own pins and placement
proc start_case {case top die_size {macros {}}} {
    set case_dir [file join [file dirname [file normalize [info script]]]]
    read_platform_lefs $macros
    foreach lib [corner_libs slow $macros] {
        read_liberty $lib
    }
    read_verilog [file join $case_dir $top.v]
    link_design $top
    read_sdc [file join $case_dir flow.sdc]
    lassign $die_size width height
    initialize_floorplan -die_area [list 0 0 $width $height] \
        -core_area [list 1.08 1.08 [expr {$width - 1.08}] [expr {$height - 1.08}]] -site asap7sc7p5t
    source [file join $::platform_dir openRoad make_tracks.tcl]
}

proc pin_at {name x y} {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.24 0.024}
}

proc finish_case {case} {
    place_pins -hor_layers M4 -ver_layers M5
    detailed_placement
    check_placement
    write_db [file join [hand_build_dir $case] placed.odb]
}
