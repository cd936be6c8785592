# Scan problem writer and scan plan reader

namespace eval ladysmith {
  variable problem_columns {
    ports         {name direction pair x y delay_min delay_max}
    obstacles     {name llx lly urx ury}
    elements      {id members rigid entry_term exit_term entry_x entry_y exit_x exit_y
                   entry_domain entry_edge exit_domain exit_edge dont_touch_net}
    chains        {chain scan_in scan_out elements}
    timing        {element corner entry_early entry_late exit_early exit_late clock_to_q setup hold
                   entry_leaf exit_leaf}
    opposite_edge {element corner early late}
    clock_tree    {node parent fast_early fast_late slow_early slow_late}
    room          {element free_sites}
    delay_cells   {cell edge fast slow sites}
    lockup_cells  {cell edge fast slow sites}
    measured      {chain position hold slow_hold setup cross_hold slow_cross_hold latch_hold latch_slow_hold
                   latch_setup}
    steps         {step seconds}
  }
  variable plan_columns {
    chains  {chain scan_in scan_out length elements}
    hops    {chain position from to edges length lockup delay_cells hold setup status cause}
    lockups {name cell chain position clock_from x y reason}
    delays  {name cell chain position index x y stage}
    unfixed {chain position object cause}
    budget  {chain present cap length refused}
  }
}

# problem writer
proc ladysmith::write_problem {path problem} {
  variable problem_columns
  set channel [open $path w]
  puts $channel "ladysmith_scan_problem\t1"
  puts $channel "\[design\]"
  puts $channel "key\tvalue"
  dict for {key value} [dict get $problem design] {
    puts $channel "$key\t$value"
  }
  foreach {section columns} $problem_columns {
    if {![dict exists $problem $section]} {
      continue
    }
    puts $channel "\[$section\]"
    puts $channel [join $columns "\t"]
    foreach row [dict get $problem $section] {
      if {[llength $row] != [llength $columns]} {
        close $channel
        error "ladysmith: internal: row of \[$section\] has [llength $row] cells: $row"
      }
      puts $channel [join $row "\t"]
    }
  }
  close $channel
}

# strict plan reader
proc ladysmith::read_plan {path} {
  variable plan_columns
  set lines [read_lines $path]
  if {[lindex $lines 0] ne "ladysmith_scan_plan\t1"} {
    fail "plan has an unknown format or version" "$path:1"
  }
  set plan [dict create]
  foreach {section columns} $plan_columns {
    dict set plan $section {}
  }
  set section ""
  set header ""
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^\[(.*)\]$} $line -> name]} {
      if {![dict exists $plan_columns $name]} {
        fail "plan has an unknown section \[$name\]" "$path:$number"
      }
      set section $name
      set header ""
      continue
    }
    if {$section eq ""} {
      fail "plan line outside any section" "$path:$number"
    }
    set cells [split $line "\t"]
    if {$header eq ""} {
      # A plan written before [delays] had its stage column holds hop-stage cells only.
      set expected [dict get $plan_columns $section]
      if {$cells ne $expected && !($section eq "delays" && $cells eq [lrange $expected 0 end-1])} {
        fail "plan section \[$section\] has an unexpected header" "$path:$number"
      }
      set header $cells
      continue
    }
    if {[llength $cells] != [llength $header]} {
      fail "plan row has [llength $cells] columns, expected [llength $header]" "$path:$number"
    }
    set row [dict create line $number]
    foreach column $header cell $cells {
      dict set row $column $cell
    }
    if {$section eq "delays" && ![dict exists $row stage]} {
      dict set row stage hop
    }
    dict lappend plan $section $row
  }
  return $plan
}

proc ladysmith::plan_number {row column path} {
  set value [dict get $row $column]
  if {![string is double -strict $value]} {
    fail "plan column $column is not a number" "$path:[dict get $row line]"
  }
  return $value
}

proc ladysmith::plan_integer {row column path} {
  set value [dict get $row $column]
  if {![string is integer -strict $value] || $value < 0} {
    fail "plan column $column is not a count" "$path:[dict get $row line]"
  }
  return $value
}

proc ladysmith::split_list {text} {
  if {$text eq "-" || $text eq ""} {
    return {}
  }
  return [split $text ","]
}

proc ladysmith::write_plan {path plan} {
  variable plan_columns
  set text "ladysmith_scan_plan\t1\n"
  foreach {section columns} $plan_columns {
    append text "\[$section\]\n[join $columns "\t"]\n"
    foreach row [dict get $plan $section] {
      set cells {}
      foreach column $columns {
        lappend cells [dict get $row $column]
      }
      append text [join $cells "\t"]\n
    }
  }
  write_text $path $text
}
