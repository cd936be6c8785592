# SCANDEF, chain check and report commands

sta::define_cmd_args "write_scandef" {file}

proc write_scandef {args} {
  sta::check_argc_eq1 "write_scandef" $args
  ladysmith::write_scandef_file [lindex $args 0]
}

sta::define_cmd_args "read_scandef" {file}

proc read_scandef {args} {
  sta::check_argc_eq1 "read_scandef" $args
  ladysmith::read_scandef_file [lindex $args 0]
}

sta::define_cmd_args "check_scan_chains" {-shift_sdc file -scandef file -chains count [-exclude patterns]\
  [-slow_libs files] [-fast_libs files]}

proc check_scan_chains {args} {
  sta::parse_key_args "check_scan_chains" args keys {-shift_sdc -scandef -chains -exclude -slow_libs -fast_libs} \
    flags {}
  sta::check_argc_eq0 "check_scan_chains" $args
  ladysmith::check_chains [array get keys]
}

sta::define_cmd_args "report_scan_chains" {file}

proc report_scan_chains {args} {
  sta::check_argc_eq1 "report_scan_chains" $args
  ladysmith::write_report [lindex $args 0]
}

proc ladysmith::write_scandef_file {path} {
  check_output_path $path
  set work [make_work_dir write_scandef]
  in_work $work {
    lassign [run_files $work] problem plan
    run_core scandef $problem $plan [file normalize $path]
  }
  close_work $work
}

proc ladysmith::read_scandef_file {path} {
  variable scandef_file
  if {![file readable $path]} {
    fail "SCANDEF not readable" $path
  }
  set work [make_work_dir read_scandef]
  in_work $work {
    run_core read_scandef [file normalize $path] [file join $work scandef.plan]
    read_plan [file join $work scandef.plan]
  }
  close_work $work
  set scandef_file [file normalize $path]
  message "read SCANDEF $path"
}

proc ladysmith::write_report {path} {
  check_output_path $path
  set work [make_work_dir report]
  in_work $work {
    run_core report {*}[run_files $work] [file normalize $path]
  }
  close_work $work
}

proc ladysmith::check_chains {options} {
  variable scandef_file
  set sdc [check_sdc [option $options -shift_sdc]]
  set scandef [option $options -scandef $scandef_file]
  if {$scandef eq ""} {
    fail "missing option" -scandef
  }
  if {![file readable $scandef]} {
    fail "SCANDEF not readable" $scandef
  }
  set chains [required $options -chains]
  check_integer -chains $chains 1
  set libraries [corner_libs [option $options -slow_libs] [option $options -fast_libs]]

  set gathered [gather_flops [option $options -exclude [stored_exclude]]]
  set flops [dict get $gathered scannable]
  set scannable_set [dict create]
  foreach flop $flops {
    dict set scannable_set $flop 1
  }
  set work [make_work_dir check]
  in_work $work {
    set scandef_plan [file join $work scandef.plan]
    run_core read_scandef [file normalize $scandef] $scandef_plan
    set scan_out_ports {}
    foreach row [dict get [read_plan $scandef_plan] chains] {
      lappend scan_out_ports [dict get $row scan_out]
    }

    # netlist trace
    set traced [trace_chains $scannable_set $scan_out_ports]
    set instances $flops
    set notes {}
    foreach chain $traced {
      set stages [dict get $chain items]
      if {[dict exists $chain tail_passed]} {
        lappend stages [list [dict get $chain scan_out] port [dict get $chain tail_passed]]
      }
      foreach item $stages {
        lassign $item name role passed
        if {$role eq "lockup"} {
          lappend instances $name
        }
        foreach pass_name $passed {
          if {[liberty_kind [[[find_inst $pass_name] getMaster] getName]] eq "inverter"} {
            lappend notes "inverter $pass_name before $name on the chain from [dict get $chain scan_in]"
          }
        }
      }
    }

    # domains and edges
    set database [save_design $work]
    set classes [classify $work $database $sdc $libraries [lsort -unique $instances] 0]

    # trace file
    set lines [list "ladysmith_scan_trace\t1" {[trace]} [join {scan_in position instance cell role edge domain} "\t"]]
    set problems {}
    foreach chain $traced {
      set position 0
      foreach item [dict get $chain items] {
        lassign $item name role
        lassign [dict get $classes $name] domain edge
        lappend lines [join [list [dict get $chain scan_in] $position $name \
                               [[[find_inst $name] getMaster] getName] $role $edge $domain] "\t"]
        incr position
      }
      if {[dict get $chain scan_out] ne ""} {
        lappend lines [join [list [dict get $chain scan_in] $position - [dict get $chain scan_out] end - -] "\t"]
      }
      if {[dict get $chain problem] ne ""} {
        lappend problems "[dict get $chain scan_in]: [dict get $chain problem]"
      }
    }
    lappend lines {[scannable]} [join {instance edge domain} "\t"]
    foreach flop $flops {
      lassign [dict get $classes $flop] domain edge
      lappend lines [join [list $flop $edge $domain] "\t"]
    }
    set trace_path [file join $work check.trace]
    write_text $trace_path [join $lines "\n"]\n

    foreach note $notes {
      message "note: $note (the chain's parity changes)"
    }
    foreach problem $problems {
      message "trace: $problem"
    }
    if {[catch {run_core check $trace_path $scandef $chains} result]} {
      error "ladysmith: error: scan chains differ from the SCANDEF: $result"
    }
    if {$result ne ""} {
      puts $result
    }
    if {[llength $problems] > 0} {
      fail "scan chain trace broken" [lindex $problems 0]
    }
  }
  close_work $work
  message "[llength $traced] chains of [llength $flops] flops match $scandef"
}
