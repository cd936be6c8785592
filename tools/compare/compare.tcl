#!/usr/bin/env tclsh
# Bar table of the baseline and stitched flows, from their signoff, scan timing, wirelength, global-route, chain and
# logic results

package require json
package require json::write

set usage {usage: tclsh tools/compare/compare.tcl -baseline DIR [-baseline DIR ...] -stitched DIR [-stitched DIR ...]
       [-mode NAME] [-out FILE]
Each DIR is one seed of one flow and holds
  signoff/report.json             signoff run CONFIG --out DIR/signoff (timing, placement and routing at least)
  scan_timing/scan_timing.json    tools/scan_timing/scan_timing.tcl ... -out DIR/scan_timing
  wirelength.txt                  the output of tools/wirelength/scan_wirelength.sh
  5_1_grt.log                     the flow's global-route log
and each stitched DIR also
  chains/summary.txt              make chains-rv64_core (chain check and flush, then the exit status)
  logic/report.json               make logic-rv64_core (signoff's equiv, rtl, structure and crossings)}

set runs [dict create baseline {} stitched {}]
set mode func
set out ""
set errors {}

proc stop_usage {message} {
  puts stderr "compare: error: $message\n$::usage"
  exit 2
}

proc missing {message} {
  lappend ::errors $message
  puts stderr "compare: error: $message"
}

# arguments
set arguments $argv
while {[llength $arguments]} {
  set arguments [lassign $arguments option value]
  if {$value eq ""} {
    stop_usage "$option needs a value"
  }
  switch -- $option {
    -baseline - -stitched { dict lappend runs [string range $option 1 end] $value }
    -mode { set mode $value }
    -out { set out $value }
    default { stop_usage "unknown option $option" }
  }
}
foreach flow {baseline stitched} {
  if {![llength [dict get $runs $flow]]} {
    stop_usage "no -$flow run"
  }
}

proc read_text {file} {
  if {[catch {open $file} channel]} {
    missing "no file $file"
    return ""
  }
  set text [read $channel]
  close $channel
  return $text
}

proc read_json {file} {
  set text [read_text $file]
  if {$text eq ""} {
    if {[file exists $file]} {
      missing "$file is empty"
    }
    return {}
  }
  if {[catch {json::json2dict $text} data] || [catch {dict size $data}]} {
    missing "$file is no JSON object"
    return {}
  }
  return $data
}

# Worst of a figure over the mode's corners, in ps
proc worst_slack {report file kind} {
  global mode
  set values {}
  dict for {name value} [dict get $report figures] {
    if {[regexp "^${kind}_slack_${mode}_\\S+_ns\$" $name] && [string is double -strict $value]} {
      lappend values [expr {1000.0 * $value}]
    }
  }
  if {![llength $values]} {
    missing "$file has no ${kind}_slack_${mode}_*_ns figure (run the timing group)"
    return ""
  }
  return [tcl::mathfunc::min {*}$values]
}

proc figure {report file name} {
  if {![dict exists $report figures $name] || ![string is double -strict [dict get $report figures $name]]} {
    missing "$file has no figure $name"
    return ""
  }
  return [dict get $report figures $name]
}

# Chain check and flush of a stitched run: pass, or what failed. Every line must be one that
# tools/chains/rv64_chain_checks.sh prints, so a summary cut short or from another script is never read as a pass.
proc read_chains {dir} {
  set file [file join $dir chains summary.txt]
  set text [string trimright [read_text $file]]
  if {$text eq ""} {
    if {[file exists $file]} {
      missing "$file is empty"
    }
    return ""
  }
  set lines [split $text \n]
  if {![regexp {^exit (\d+)$} [lindex $lines end] -> status]} {
    missing "$file does not end in the checks' exit status"
    return ""
  }
  if {$status ni {0 1}} {
    missing "$file: the chain checks ended in exit $status, which is no verdict"
    return ""
  }
  set results [dict create]
  foreach line [lrange $lines 0 end-1] {
    if {[regexp {^chain check: (pass)$} $line -> result] || [regexp {^chain check: (FAIL) \(.*\)$} $line -> result]} {
      set check "chain check"
    } elseif {[regexp {^flush: (pass|FAIL) \(.*\)$} $line -> result]} {
      set check flush
    } else {
      missing "$file: unknown line '$line'"
      return ""
    }
    if {[dict exists $results $check]} {
      missing "$file has two $check lines"
      return ""
    }
    dict set results $check $result
  }
  foreach check {"chain check" flush} {
    if {![dict exists $results $check]} {
      missing "$file has no $check line"
      return ""
    }
  }
  set failed [lmap check {"chain check" flush} {
    if {[dict get $results $check] eq "pass"} continue
    string cat $check " FAIL"
  }]
  if {![llength $failed] && $status != 0} {
    lappend failed "exit $status"
  }
  return [expr {[llength $failed] ? [join $failed ", "] : "pass"}]
}

# signoff's logic checks of a stitched run: pass, or each check that did not pass with its status
proc read_logic {dir} {
  set file [file join $dir logic report.json]
  set report [read_json $file]
  if {![dict size $report]} {
    return ""
  }
  set failed {}
  foreach check {equiv rtl structure crossings} {
    if {![dict exists $report checks $check status]} {
      missing "$file has no $check check (run make logic-rv64_core)"
      return ""
    }
    set status [dict get $report checks $check status]
    if {$status ne "pass"} {
      lappend failed "$check $status"
    }
  }
  return [expr {[llength $failed] ? [join $failed ", "] : "pass"}]
}

proc read_run {flow dir} {
  set run [dict create dir $dir]

  # signoff
  set file [file join $dir signoff report.json]
  set report [read_json $file]
  if {[dict size $report] && ![dict exists $report figures]} {
    missing "$file holds no figures"
    set report {}
  }
  if {[dict size $report]} {
    dict set run signoff [dict get $report verdict]
    dict set run func_setup [worst_slack $report $file setup]
    dict set run func_hold [worst_slack $report $file hold]
    dict set run drc [figure $report $file router_violations]
    dict set run cell_area [figure $report $file cell_area_um2]
  }

  # shift timing
  set file [file join $dir scan_timing scan_timing.json]
  set scan [read_json $file]
  if {[dict size $scan]} {
    if {[dict get $scan verdict] eq "error"} {
      missing "$file: the scan timing judge could not run ([join [dict get $scan errors] {; }])"
    } else {
      foreach check {hold setup} {
        dict set run shift_$check [dict get $scan $check worst_ps]
        dict set run failing_$check [expr {[dict get $scan $check failing] + [dict get $scan $check untimed]}]
      }
    }
  }

  # scan wirelength
  set file [file join $dir wirelength.txt]
  set totals [regexp -all -inline -line {^scan_wirelength: total \d+ chains\s+flops \d+\s+wirelength ([0-9.]+) um$} [read_text $file]]
  if {[llength $totals] == 2 && [string is double -strict [lindex $totals 1]]} {
    dict set run scan_wirelength [lindex $totals 1]
  } elseif {[file exists $file]} {
    missing "$file needs exactly one total line of tools/wirelength/scan_wirelength.sh"
  }

  # global-route overflow, from the last congestion report
  set file [file join $dir 5_1_grt.log]
  set text [read_text $file]
  set at [string last "Final congestion report" $text]
  if {$at >= 0 && [regexp -line {^Total\s.*/\s*(\d+)\s*$} [string range $text $at end] -> overflow]} {
    dict set run overflow $overflow
  } elseif {$text ne ""} {
    missing "$file holds no final congestion report"
  }

  # bar 3, stitched runs only
  if {$flow eq "stitched"} {
    dict set run chains [read_chains $dir]
    dict set run logic [read_logic $dir]
  }
  return $run
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set data [dict create]
foreach flow {baseline stitched} {
  dict set data $flow [lmap dir [dict get $runs $flow] {read_run $flow $dir}]
}

proc values {flow key} {
  set found {}
  foreach run [dict get $::data $flow] {
    if {![dict exists $run $key] || [dict get $run $key] eq ""} {
      return {}
    }
    lappend found [dict get $run $key]
  }
  return $found
}

# bars
# kind: zero (every stitched seed), every (every stitched seed passes), higher or lower (against the baseline's
# median less or plus its spread), or a ratio of the baseline's median.
set bars {
  1 "shift hold, fast (ps)"         shift_hold      failing_hold  zero   0
  2 "shift setup, slow (ps)"        shift_setup     failing_setup zero   0
  3 "chain check and flush"         chains          -             every  0
  3 "equivalence, rtl, structure and crossings" logic -           every  0
  4 "functional setup (ps)"         func_setup      -             higher 0
  4 "functional hold (ps)"          func_hold       -             higher 0
  4 "router DRC violations"         drc             -             lower  0
  4 "global-route overflow"         overflow        -             lower  0
  4 "cell area (um2)"               cell_area       -             ratio  1.02
  4 "scan wirelength (um)"          scan_wirelength -             ratio  1.05
}
set rows {}
set misses 0
foreach {bar title key count_key kind factor} $bars {
  if {$kind eq "every"} {
    set ours [values stitched $key]
    if {![llength $ours]} {
      lappend rows [list $bar $title - - - - "not judged"]
      continue
    }
    set passing [llength [lsearch -all -exact $ours pass]]
    set met [expr {$passing == [llength $ours]}]
    if {!$met} {
      incr misses
    }
    lappend rows [list $bar $title - - "$passing of [llength $ours] seeds pass" "every seed" [expr {$met ? "met" : "MISSED"}]]
    continue
  }
  set base [values baseline $key]
  set ours [values stitched $key]
  if {![llength $base] || ![llength $ours]} {
    lappend rows [list $bar $title - - - - "not judged"]
    continue
  }
  set base_median [median $base]
  set base_spread [spread $base]
  set our_median [median $ours]
  switch $kind {
    zero {
      set counts [values stitched $count_key]
      set failing [tcl::mathfunc::max {*}$counts]
      set limit "0 failing"
      set met [expr {$failing == 0}]
      set shown "[format %.1f $our_median] ($failing failing)"
    }
    higher {
      set limit [format ">= %.1f" [expr {$base_median - $base_spread}]]
      set met [expr {$our_median >= $base_median - $base_spread}]
      set shown [format %.1f $our_median]
    }
    lower {
      set limit [format "<= %g" [expr {$base_median + $base_spread}]]
      set met [expr {$our_median <= $base_median + $base_spread}]
      set shown [format %g $our_median]
    }
    ratio {
      set limit [format "<= %.1f" [expr {$factor * $base_median}]]
      set met [expr {$our_median <= $factor * $base_median}]
      set shown [format "%.1f (%+.2f%%)" $our_median [expr {100.0 * ($our_median / $base_median - 1)}]]
    }
  }
  if {!$met} {
    incr misses
  }
  lappend rows [list $bar $title [format %g $base_median] [format %g $base_spread] $shown $limit [expr {$met ? "met" : "MISSED"}]]
}

# table
set seeds [list [llength [dict get $data baseline]] [llength [dict get $data stitched]]]
set lines {}
lappend lines "Bars of the requirements: baseline [lindex $seeds 0] seeds, stitched [lindex $seeds 1] seeds, medians, the baseline's spread as noise"
set row_format "%-3s %-41s %12s %10s %24s %14s  %s"
lappend lines [format $row_format bar figure baseline spread stitched limit verdict]
foreach row $rows {
  lappend lines [format $row_format {*}$row]
}
foreach flow {baseline stitched} {
  foreach run [dict get $data $flow] {
    set parts {}
    foreach {key label} {signoff "signoff" chains "chains:" logic "logic:"} {
      if {[dict exists $run $key] && [dict get $run $key] ne ""} {
        lappend parts "$label [dict get $run $key]"
      }
    }
    if {[llength $parts]} {
      lappend lines "$flow [dict get $run dir]: [join $parts {; }]"
    }
  }
}
if {[lindex $seeds 0] < 5} {
  lappend lines "note: the release comparison takes five seeds of each flow; with fewer the noise tolerance is understated"
}
set verdict [expr {[llength $errors] ? "error" : $misses ? "fail" : "pass"}]
lappend lines "COMPARE [string toupper $verdict]: $misses bars missed, [llength $errors] inputs missing or unread"

foreach line $lines {
  puts $line
}
if {$out ne ""} {
  file mkdir [file dirname $out]
  set channel [open $out w]
  puts $channel [join $lines \n]
  close $channel
  set channel [open [file rootname $out].json w]
  puts $channel [json::write object verdict [json::write string $verdict] misses $misses \
    rows [json::write array {*}[lmap row $rows {
      json::write object {*}[concat {*}[lmap key {bar figure baseline spread stitched limit verdict} value $row {
        list $key [json::write string $value]
      }]]
    }]] \
    errors [json::write array {*}[lmap message $errors {json::write string $message}]]]
  close $channel
}
exit [dict get {pass 0 fail 1 error 2} $verdict]
