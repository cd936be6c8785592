#!/usr/bin/env tclsh
# Scan-path timing judge: shift hold at the fast corner and shift setup at the slow corner, each in a fresh openroad

package require json::write

set usage {usage: tclsh tools/scan_timing/scan_timing.tcl -odb FILE -sdc FILE [-sdc FILE ...]
       (-parasitics DIR | -spef CORNER=FILE ...) -out DIR [options]
  -fast NAME          fast corner, default FF (WC, TC, BC are the flow's names for SS, TT, FF)
  -slow NAME          slow corner, default SS
  -var NAME=VALUE     Tcl and environment variable for the SDC, as a signoff [[mode]] gives it
  -macro_lib FILE     Liberty for a macro that the platform lacks (any number)
  -exceptions FILE    endpoints that may fail, one a line: endpoint, then its reason
  -scan_cells LIST    scan flop masters, default {SDFH* SDFL*}; -scan_pin, default SI
  -latch_cells LIST   lockup latch masters, default {DLL* DHL*}; -latch_pin, default D
  -scan_out LIST      scan output ports, default scan_out*
  -timeout SECONDS    per corner, default 3600
  -judge_only         judge the corner reports already in -out, running no timer}

set settings [dict create odb "" sdc {} parasitics "" spef {} out "" fast FF slow SS vars {} macro_libs {} \
  exceptions "" scan_cells {SDFH* SDFL*} scan_pin SI latch_cells {DLL* DHL*} latch_pin D scan_out {scan_out*} \
  timeout 3600 judge_only 0]
set errors {}

proc stop_usage {message} {
  puts stderr "scan_timing: error: $message\n$::usage"
  exit 2
}

proc error_line {message} {
  lappend ::errors $message
  puts stderr "scan_timing: error: $message"
}

# arguments
set arguments $argv
while {[llength $arguments]} {
  set arguments [lassign $arguments option]
  if {$option eq "-judge_only"} {
    dict set settings judge_only 1
    continue
  }
  if {![llength $arguments]} {
    stop_usage "$option needs a value"
  }
  set arguments [lassign $arguments value]
  switch -- $option {
    -odb - -parasitics - -out - -fast - -slow - -exceptions - -scan_pin - -latch_pin - -timeout -
    -scan_cells - -latch_cells - -scan_out {
      dict set settings [string range $option 1 end] $value
    }
    -sdc { dict lappend settings sdc $value }
    -macro_lib { dict lappend settings macro_libs [file normalize $value] }
    -spef {
      if {![regexp {^([^=]+)=(.+)$} $value -> corner file]} {
        stop_usage "-spef takes CORNER=FILE"
      }
      dict set settings spef $corner [file normalize $file]
    }
    -var {
      if {![regexp {^(\w+)=(.*)$} $value -> name text]} {
        stop_usage "-var takes NAME=VALUE"
      }
      dict lappend settings vars $name $text
    }
    default { stop_usage "unknown option $option" }
  }
}
foreach key {odb out} {
  if {[dict get $settings $key] eq ""} {
    stop_usage "-$key is required"
  }
}
if {![llength [dict get $settings sdc]]} {
  stop_usage "-sdc is required"
}
if {![string is integer -strict [dict get $settings timeout]]} {
  stop_usage "-timeout takes whole seconds"
}
set out [file normalize [dict get $settings out]]
file mkdir $out

# Liberty files end in SS, TT or FF; the flow calls the same corners WC, TC and BC.
proc kit_tag {corner} {
  set stem [regsub {_rc(min|max|nom)$} $corner {}]
  return [dict get {SS SS TT TT FF FF WC SS TC TT BC FF} [string toupper $stem]]
}

proc spef_of {corner} {
  global settings
  if {[dict exists $settings spef $corner]} {
    return [dict get $settings spef $corner]
  }
  if {[dict get $settings parasitics] ne ""} {
    return [file normalize [file join [dict get $settings parasitics] $corner.spef]]
  }
  stop_usage "no parasitics for corner $corner: give -parasitics DIR or -spef $corner=FILE"
}

# one child per corner
set here [file dirname [file normalize [info script]]]
set runs [list [list [dict get $settings fast] hold] [list [dict get $settings slow] setup]]
set running {}

proc copy_output {corner channel log} {
  global running
  puts -nonewline $log [read $channel]
  if {![eof $channel]} {
    return
  }
  close $log
  fconfigure $channel -blocking 1
  set status 0
  if {[catch {close $channel} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 1}]
  }
  dict set running $corner $status
}

foreach run $runs {
  lassign $run corner check
  if {[catch {kit_tag $corner}]} {
    stop_usage "corner $corner is none of SS, TT, FF, WC, TC, BC"
  }
  if {[dict get $settings judge_only]} {
    continue
  }
  set job [file join $out $corner.job.tcl]
  set channel [open $job w]
  foreach {key value} [list odb [file normalize [dict get $settings odb]] spef [spef_of $corner] \
      sdc [lmap file [dict get $settings sdc] {file normalize $file}] vars [dict get $settings vars] \
      corner $corner tag [kit_tag $corner] check $check macro_libs [dict get $settings macro_libs] \
      scan_cells [dict get $settings scan_cells] scan_pin [dict get $settings scan_pin] \
      latch_cells [dict get $settings latch_cells] latch_pin [dict get $settings latch_pin] \
      scan_out [dict get $settings scan_out] helper /opt/signoff/sdc.tcl out $out \
      report [file join $out $corner.rpt] worst [file join $out ${corner}_worst.rpt]] {
    puts $channel [list set job($key) $value]
  }
  close $channel
  file delete [file join $out $corner.rpt]
  set ::env(LADYSMITH_SCAN_TIMING_JOB) $job
  set log [open [file join $out $corner.log] w]
  set channel [open |[list timeout [dict get $settings timeout] openroad -no_init -no_splash -exit \
      [file join $here corner.tcl] 2>@1] r]
  fconfigure $channel -blocking 0
  fileevent $channel readable [list copy_output $corner $channel $log]
  dict set running $corner ""
}
while {[llength [dict values $running]] && "" in [dict values $running]} {
  vwait running
}
dict for {corner status} $running {
  if {$status == 124} {
    error_line "corner $corner: openroad ran past [dict get $settings timeout] s"
  } elseif {$status != 0} {
    error_line "corner $corner: openroad stopped with status $status (see $out/$corner.log)"
  }
}

# Warnings that mean the SDC or the SPEF was not read as written
proc scan_log {corner} {
  global out
  set file [file join $out $corner.log]
  if {![file readable $file]} {
    error_line "corner $corner: no log $file"
    return
  }
  set channel [open $file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {scan_timing: error: (.*)} $line -> message]} {
      error_line "corner $corner: $message"
    } elseif {[string match {\[ERROR*} $line]} {
      error_line "corner $corner: $line"
    } elseif {[regexp {^\[WARNING (STA|ORD|ODB)-\d+\]} $line]
              && [regexp {not found|no valid|ignored|unknown|extra positional|required|not allowed|not supported} $line]} {
      error_line "corner $corner: $file:$number: $line"
    }
  }
  close $channel
}

# Every section, key and row of a corner report must parse, or the corner fails.
proc parse_report {corner check} {
  global out
  set file [file join $out $corner.rpt]
  set result [dict create corner $corner check $check rows {} keys {}]
  if {![file readable $file]} {
    error_line "corner $corner: no report $file"
    return $result
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set problem {}
  if {[lindex $lines 0] ne "ladysmith_scan_timing\t1"} {
    lappend problem "line 1: not a scan timing report of version 1"
  }
  set section ""
  set seen {}
  set header ""
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    if {[regexp {^\[(\w+)\]$} $line -> name]} {
      set expected [lindex {corner endpoints end} [llength $seen]]
      if {$name ne $expected} {
        lappend problem "line $number: section \[$name\] where \[$expected\] was due"
      }
      lappend seen $name
      set section $name
      set header ""
      continue
    }
    set fields [split $line \t]
    switch -- $section {
      corner - endpoints {
        set wanted [expr {$section eq "corner" ? {key value} : {endpoint kind slack_ps}}]
        if {$header eq ""} {
          set header $line
          if {$fields ne $wanted} {
            lappend problem "line $number: header of \[$section\] is not [join $wanted { }]"
          }
          continue
        }
        if {[llength $fields] != [llength $wanted]} {
          lappend problem "line $number: [llength $fields] columns in \[$section\]"
          continue
        }
        if {$section eq "corner"} {
          dict set result keys [lindex $fields 0] [lindex $fields 1]
          continue
        }
        lassign $fields endpoint kind slack
        if {$kind ni {si latch port} || ($slack ne "untimed" && ![string is double -strict $slack])} {
          lappend problem "line $number: unparsed row '$line'"
          continue
        }
        dict lappend result rows $endpoint $kind $slack
      }
      default {
        lappend problem "line $number: '$line' outside a section"
      }
    }
  }
  if {$seen ne {corner endpoints end}} {
    lappend problem "sections [join $seen ,] (corner, endpoints and end are needed)"
  }
  set keys [dict get $result keys]
  foreach key {name check clocks libraries unannotated unloaded} {
    if {![dict exists $keys $key]} {
      lappend problem "\[corner\] lacks $key"
    }
  }
  if {![llength $problem]} {
    if {[dict get $keys name] ne $corner || [dict get $keys check] ne $check} {
      lappend problem "the report is for [dict get $keys name] [dict get $keys check], not $corner $check"
    }
    if {![string is integer -strict [dict get $keys unannotated]]} {
      lappend problem "unannotated is no count"
    } elseif {[dict get $keys unannotated] > 0} {
      lappend problem "[dict get $keys unannotated] drivers have no parasitics"
    }
    if {[dict get $keys clocks] eq ""} {
      lappend problem "the SDC defines no clock"
    }
  }
  foreach message $problem {
    error_line "corner $corner: $file: $message"
  }
  return $result
}

# exceptions
set exceptions {}
if {[dict get $settings exceptions] ne ""} {
  set file [dict get $settings exceptions]
  if {[catch {open $file} channel]} {
    error_line "no exceptions file $file"
  } else {
    set number 0
    while {[gets $channel line] >= 0} {
      incr number
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+(\S.*\S)$} $line -> endpoint reason] || [llength $reason] < 3} {
        error_line "$file:$number: an exception needs its endpoint and a reason of three words or more"
        continue
      }
      dict set exceptions $endpoint $reason
    }
    close $channel
  }
}

# judgement
set summary [dict create]
set failing_names {}
set used {}
set lines {}
foreach run $runs {
  lassign $run corner check
  scan_log $corner
  set result [parse_report $corner $check]
  set counts [dict create si 0 latch 0 port 0]
  set untimed {}
  set failing {}
  set waived {}
  set worst ""
  set worst_endpoint ""
  foreach {endpoint kind slack} [dict get $result rows] {
    dict incr counts $kind
    if {$slack eq "untimed"} {
      lappend untimed $endpoint
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_endpoint $endpoint
    }
    if {$slack < 0} {
      if {[dict exists $exceptions $endpoint]} {
        lappend waived $endpoint $slack
        dict set used $endpoint 1
      } else {
        lappend failing $endpoint $slack
        lappend failing_names $endpoint
      }
    }
  }
  if {[dict get $counts si] == 0 || [dict get $counts port] == 0} {
    error_line "corner $corner: the report holds [dict get $counts si] SI pins and [dict get $counts port] scan outputs"
  }
  dict set summary $check [dict create corner $corner worst_ps $worst worst_endpoint $worst_endpoint \
    endpoints [expr {[llength [dict get $result rows]] / 3}] si [dict get $counts si] latch [dict get $counts latch] \
    port [dict get $counts port] untimed [llength $untimed] failing [expr {[llength $failing] / 2}] \
    waived [expr {[llength $waived] / 2}] clocks [expr {[dict exists $result keys clocks] ? [dict get $result keys clocks] : ""}]]
  lappend lines [format "%-6s %-5s worst %9s ps  failing %5d  waived %3d  untimed %5d  of %6d endpoints (%d SI, %d latch D, %d ports)%s" \
    $corner $check [expr {$worst eq "" ? "-" : $worst}] [expr {[llength $failing] / 2}] [expr {[llength $waived] / 2}] \
    [llength $untimed] [expr {[llength [dict get $result rows]] / 3}] [dict get $counts si] [dict get $counts latch] \
    [dict get $counts port] [expr {$worst_endpoint eq "" ? "" : "  at $worst_endpoint"}]]
  dict set details $check [list $failing $waived $untimed]
}
foreach endpoint [dict keys $exceptions] {
  if {![dict exists $used $endpoint]} {
    error_line "exception $endpoint fails at no corner: remove it"
  }
}

set bad_count [llength [lsort -unique $failing_names]]
set untimed_count [llength [lsort -unique [concat [lindex [dict get $details hold] 2] [lindex [dict get $details setup] 2]]]]
if {[llength $errors]} {
  set verdict error
} elseif {$bad_count || $untimed_count} {
  set verdict fail
} else {
  set verdict pass
}

# reports
set channel [open [file join $out scan_timing.rpt] w]
puts $channel "Scan-path timing of [dict get $settings odb]"
puts $channel "shift SDC [join [dict get $settings sdc] {, }], 5% derates, one corner a process\n"
foreach line $lines {
  puts $channel $line
}
foreach check {hold setup} {
  lassign [dict get $details $check] failing waived untimed
  foreach {title pairs} [list "failing $check endpoints" $failing "waived $check endpoints" $waived] {
    if {[llength $pairs]} {
      puts $channel "\n$title"
      foreach {endpoint slack} [lsort -stride 2 -index 1 -real $pairs] {
        puts $channel [format "  %10s ps  %s%s" $slack $endpoint \
          [expr {[dict exists $exceptions $endpoint] ? "  ([dict get $exceptions $endpoint])" : ""}]]
      }
    }
  }
  if {[llength $untimed]} {
    puts $channel "\nuntimed endpoints at $check"
    foreach endpoint $untimed {
      puts $channel "  $endpoint"
    }
  }
}
if {[llength $errors]} {
  puts $channel "\nerrors"
  foreach message $errors {
    puts $channel "  $message"
  }
}
puts $channel "\nSCAN TIMING [string toupper $verdict]"
close $channel

proc json_part {part} {
  set fields {}
  dict for {key value} $part {
    if {[string is double -strict $value] && $key ne "worst_endpoint" && $key ne "corner"} {
      lappend fields $key $value
    } elseif {$value eq "" && $key eq "worst_ps"} {
      lappend fields $key null
    } else {
      lappend fields $key [json::write string $value]
    }
  }
  return [json::write object {*}$fields]
}
set channel [open [file join $out scan_timing.json] w]
puts $channel [json::write object \
  verdict [json::write string $verdict] \
  odb [json::write string [file normalize [dict get $settings odb]]] \
  sdc [json::write array {*}[lmap file [dict get $settings sdc] {json::write string $file}]] \
  hold [json_part [dict get $summary hold]] \
  setup [json_part [dict get $summary setup]] \
  failing_endpoints $bad_count \
  errors [json::write array {*}[lmap message $errors {json::write string $message}]]]
close $channel

foreach line $lines {
  puts $line
}
puts "SCAN TIMING [string toupper $verdict]: $bad_count failing scan endpoints, $untimed_count untimed, [llength $errors] errors ($out/scan_timing.rpt)"
exit [dict get {pass 0 fail 1 error 2} $verdict]
