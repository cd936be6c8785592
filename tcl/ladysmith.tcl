# Scan stitcher commands for OpenROAD

namespace eval ladysmith {
  variable script_dir [file dirname [file normalize [info script]]]
  variable repo_dir [file dirname $script_dir]
  variable core_loaded 0
  variable child_timeout 1800
  variable last_run {}
  variable scandef_file ""
}

proc ladysmith::fail {what object} {
  error "ladysmith: error: $what: $object"
}

proc ladysmith::message {text} {
  puts "ladysmith: $text"
}

# core library
proc ladysmith::load_core {} {
  variable core_loaded
  variable repo_dir
  if {$core_loaded || [info commands ::ladysmith::core] ne ""} {
    set core_loaded 1
    return
  }
  if {[info exists ::env(LADYSMITH_LIB)] && $::env(LADYSMITH_LIB) ne ""} {
    set library $::env(LADYSMITH_LIB)
  } else {
    set library [file join $repo_dir build core src libladysmith.so]
  }
  if {![file readable $library]} {
    fail "core library not found" $library
  }
  if {[catch {load $library Ladysmith} result]} {
    fail "core library does not load ($result)" $library
  }
  set core_loaded 1
}

proc ladysmith::run_core {args} {
  load_core
  return [::ladysmith::core {*}$args]
}

# names and numbers
proc ladysmith::check_name {name} {
  if {[regexp {[\t\n,]} $name]} {
    fail "name contains a tab, comma or newline" $name
  }
}

proc ladysmith::check_number {option value {minimum ""}} {
  # Tcl's own test takes Inf, NaN and hexadecimal, and NaN passes every comparison, so a plain decimal is required.
  if {![regexp {^[-+]?([0-9]+\.?[0-9]*|\.[0-9]+)([eE][-+]?[0-9]+)?$} $value]
      || ![string is double -strict $value] || abs($value) > 1e300} {
    fail "option $option needs a number" $value
  }
  if {$minimum ne "" && $value < $minimum} {
    fail "option $option below $minimum" $value
  }
}

proc ladysmith::check_integer {option value minimum} {
  if {![string is integer -strict $value] || $value < $minimum} {
    fail "option $option needs an integer of at least $minimum" $value
  }
}

proc ladysmith::lookup {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

proc ladysmith::format_number {value} {
  return [format %.3f $value]
}

proc ladysmith::block {} {
  if {[catch {ord::get_db_block} block] || $block eq "NULL" || $block eq ""} {
    fail "no design loaded" "block"
  }
  return $block
}

proc ladysmith::dbu {} {
  return [[block] getDefUnits]
}

proc ladysmith::microns {value} {
  return [expr {double($value) / [dbu]}]
}

proc ladysmith::read_lines {path} {
  if {![file readable $path]} {
    fail "file not readable" $path
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return [split $text "\n"]
}

proc ladysmith::write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# work folders
proc ladysmith::start_work {command} {
  variable last_run
  set last_run {}
  return [make_work_dir $command]
}

proc ladysmith::make_work_dir {command} {
  if {[keep_work]} {
    set root $::env(LADYSMITH_WORK)
  } elseif {[info exists ::env(TMPDIR)] && $::env(TMPDIR) ne ""} {
    set root $::env(TMPDIR)
  } else {
    set root /tmp
  }
  set base [file join $root "ladysmith_[pid]_$command"]
  set work $base
  set count 0
  while {[file exists $work]} {
    incr count
    set work "${base}_$count"
  }
  file mkdir $work
  return $work
}

proc ladysmith::keep_work {} {
  return [expr {[info exists ::env(LADYSMITH_WORK)] && $::env(LADYSMITH_WORK) ne ""}]
}

proc ladysmith::close_work {work} {
  if {![keep_work]} {
    file delete -force $work
  }
}

# Runs a script that uses a work folder. The folder goes on success and stays after an error, which names it.
proc ladysmith::in_work {work script} {
  if {[catch {uplevel 1 $script} result options] == 1} {
    return -code error -errorcode [dict get $options -errorcode] "$result (work folder kept: $work)"
  }
  return $result
}

# The last pass's problem, plan and results (step times, timed hops) are kept as text for write_scandef and
# report_scan_chains, since its work folder goes.
proc ladysmith::keep_run {work pass problem_path plan_path chains timer {measured {}} {rounds ""}} {
  variable last_run
  set design [dict create block [[block] getName] pass $pass chains $chains]
  if {$rounds ne ""} {
    dict set design rounds $rounds
  }
  set results [dict create design $design steps [step_rows $timer]]
  if {[llength $measured] > 0} {
    dict set results measured $measured
  }
  set results_path [file join $work $pass.results]
  write_problem $results_path $results
  set last_run {}
  foreach name {problem plan results} path [list $problem_path $plan_path $results_path] {
    set channel [open $path r]
    dict set last_run $name [read $channel]
    close $channel
  }
}

proc ladysmith::write_outputs {options} {
  if {[option $options -scandef] ne ""} {
    write_scandef_file [option $options -scandef]
  }
  if {[option $options -report] ne ""} {
    write_report [option $options -report]
  }
}

# step times
proc ladysmith::start_steps {names} {
  set steps [dict create]
  foreach name $names {
    dict set steps $name 0
  }
  return [dict create mark [clock milliseconds] steps $steps]
}

proc ladysmith::lap {timer_name step} {
  upvar 1 $timer_name timer
  set now [clock milliseconds]
  set steps [dict get $timer steps]
  dict incr steps $step [expr {$now - [dict get $timer mark]}]
  dict set timer steps $steps
  dict set timer mark $now
}

proc ladysmith::step_rows {timer} {
  set rows {}
  dict for {step milliseconds} [dict get $timer steps] {
    lappend rows [list $step [format %.3f [expr {$milliseconds / 1000.0}]]]
  }
  return $rows
}

proc ladysmith::run_files {work} {
  variable last_run
  if {$last_run eq ""} {
    fail "no scan pass has run in this session" "form_scan_chains or refine_scan_chains"
  }
  set paths {}
  foreach name {problem plan results} {
    set path [file join $work last.$name]
    write_text $path [dict get $last_run $name]
    lappend paths $path
  }
  return $paths
}

# Library lists for the two corners. The flow sets SLOW_LIB_FILES and FAST_LIB_FILES with the macro views in
# both; ADDITIONAL_LIBS are appended only where a list lacks them.
proc ladysmith::corner_libs {slow_option fast_option} {
  set libraries {}
  foreach corner {slow fast} option [list $slow_option $fast_option] {
    set variable [string toupper $corner]_LIB_FILES
    if {$option ne ""} {
      set files $option
    } elseif {[info exists ::env($variable)] && [string trim $::env($variable)] ne ""} {
      set files $::env($variable)
    } else {
      fail "corner has no Liberty list (set $variable or -${corner}_libs)" $corner
    }
    if {[info exists ::env(ADDITIONAL_LIBS)]} {
      foreach file $::env(ADDITIONAL_LIBS) {
        if {[lsearch -exact $files $file] < 0} {
          lappend files $file
        }
      }
    }
    foreach file $files {
      if {![file readable $file]} {
        fail "Liberty file of the $corner corner not readable" $file
      }
    }
    dict set libraries $corner $files
  }
  return $libraries
}

proc ladysmith::check_sdc {path} {
  if {$path eq ""} {
    fail "missing option" "-shift_sdc"
  }
  if {![file readable $path]} {
    fail "shift SDC not readable" $path
  }
  return [file normalize $path]
}

proc ladysmith::parasitics_script {} {
  foreach variable {LAYER_PARASITICS_FILE SET_RC_TCL} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      if {![file readable $::env($variable)]} {
        fail "parasitics script not readable" $::env($variable)
      }
      return $::env($variable)
    }
  }
  foreach variable {PLATFORM_DIR FLOW_HOME} suffix {setRC.tcl platforms/asap7/setRC.tcl} {
    if {[info exists ::env($variable)]} {
      set path [file join $::env($variable) $suffix]
      if {[file readable $path]} {
        return $path
      }
    }
  }
  fail "no parasitics script (set LAYER_PARASITICS_FILE, PLATFORM_DIR or FLOW_HOME)" "setRC.tcl"
}

set ladysmith_dir [file dirname [file normalize [info script]]]
foreach ladysmith_file {design.tcl files.tcl timer.tcl edit.tcl form.tcl refine.tcl check.tcl} {
  source [file join $ladysmith_dir $ladysmith_file]
}
unset ladysmith_dir ladysmith_file
