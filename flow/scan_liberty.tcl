#!/usr/bin/env tclsh
# Copy an ASAP7 sequential Liberty file, adding test_cell groups to the SDFH and SDFL cells for execute_dft_plan.
# Usage: scan_liberty.tcl INPUT OUTPUT

if {[llength $argv] != 2} {
  puts stderr "usage: scan_liberty.tcl INPUT OUTPUT"
  exit 2
}
lassign $argv input output

set in [open $input r]
set lines [split [read $in] "\n"]
close $in

# The scan flops store the inverted value (ff IQN), and QN carries it, so the scan output is the inverted one.
proc test_cell {clock} {
  return [list \
    "    test_cell () \{" \
    "      pin (CLK) \{ direction : input ; \}" \
    "      pin (D) \{ direction : input ; \}" \
    "      pin (SE) \{ direction : input ; signal_type : test_scan_enable ; \}" \
    "      pin (SI) \{ direction : input ; signal_type : test_scan_in ; \}" \
    "      pin (QN) \{ direction : output ; function : \"IQN\" ; signal_type : test_scan_out_inverted ; \}" \
    "      ff (IQN,IQNN) \{ clocked_on : \"$clock\" ; next_state : \"!D\" ; \}" \
    "    \}"]
}

# A cell group opens with "  cell (NAME) {" and closes with the next line that is exactly "  }".
set result {}
set clock ""
set added 0
foreach line $lines {
  if {[regexp {^  cell \((SDF[HL])x[0-9]+_ASAP7_75t_[A-Z]+\) \{} $line -> kind]} {
    set clock [expr {$kind eq "SDFH" ? "CLK" : "!CLK"}]
  } elseif {$clock ne "" && $line eq "  \}"} {
    lappend result {*}[test_cell $clock]
    set clock ""
    incr added
  }
  lappend result $line
}

if {$added == 0 || $clock ne ""} {
  puts stderr "scan_liberty.tcl: $input: no complete SDFH or SDFL cell found"
  exit 1
}

set out [open $output.tmp w]
puts -nonewline $out [join $result "\n"]
close $out
file rename -force $output.tmp $output
puts "scan_liberty.tcl: $output: test_cell added to $added cells"
