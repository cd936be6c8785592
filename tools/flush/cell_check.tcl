#!/usr/bin/env tclsh
# Check of the ASAP7 sequential cell models as the flush runs them, against their Liberty functions

set usage {usage: cell_check.tcl [-replace FILE] [-work DIR] [-jobs N] [-cycles N]}

source [file join [file dirname [info script]] kit_models.tcl]
set ::tool cell_check

set options [dict create -replace {} -work {} -jobs 4 -cycles 400]
for {set i 0} {$i < $argc} {incr i 2} {
    set option [lindex $argv $i]
    if {![dict exists $options $option] || $i + 1 >= $argc} {
        input_error "bad option $option\n$usage"
    }
    dict set options $option [lindex $argv [expr {$i + 1}]]
}
if {![info exists ::env(FLOW_HOME)]} {
    input_error "FLOW_HOME is not set, so the ASAP7 cell models cannot be found"
}
set work [dict get $options -work]
if {$work eq ""} {
    set work [file join [file dirname [info script]] .. .. build verify cell_check]
}
set work [file normalize $work]
file mkdir [file join $work models]
lassign [prepare_kit_models [file join $work models]] model_files model_of

# A replacement file stands in for the kit's model, or for our own (own_ and the cell name), of each
# module it defines.
set replaced {}
if {[dict get $options -replace] ne ""} {
    set replacement [file normalize [dict get $options -replace]]
    foreach {name body} [split_modules [read_text $replacement]] {
        lappend replaced $name
    }
    set filtered {}
    foreach path $model_files {
        set text [read_text $path]
        foreach name $replaced {
            if {![regexp -indices "\\mmodule\\s+$name\\M" $text start]} {
                continue
            }
            set end [string first endmodule $text [lindex $start 1]]
            set text [string replace $text [lindex $start 0] [expr {$end + [string length endmodule] - 1}] {}]
        }
        set path [file join $work models "replaced_[file tail $path]"]
        write_text $path $text
        lappend filtered $path
    }
    set model_files [concat $filtered [list $replacement]]
}

# cells, each beside our own model and its reference

set checked {}
set unchecked {}
set own_models "`timescale 1ns/10ps\n"
foreach cell [lsort [dict keys $model_of]] {
    set family [sequential_family $cell]
    if {$family ne ""} {
        lappend checked [concat [list $cell] $family]
        if {"own_$cell" ni $replaced} {
            append own_models [own_model own_$cell $cell]
        }
    } elseif {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $cell]} {
        lappend unchecked $cell
    }
}
set own_file [file join $work models own_models.v]
write_text $own_file $own_models
lappend model_files $own_file

set tb "`timescale 1ns/1ps\nmodule cell_check_tb;\n"
append tb "  logic CLK = 1'b0, D = 1'b0, SE = 1'b0, SI = 1'b0, ENA = 1'b0;\n"
append tb "  int mismatches = 0;\n  int compared = 0;\n  bit armed = 1'b0;\n\n"
set index 0
foreach entry $checked {
    lassign $entry cell pins kind event function
    set output [lindex $pins 0]
    set connections {}
    foreach pin [lrange $pins 1 end] {
        lappend connections ".$pin\($pin\)"
    }
    append tb "  wire kit_$index, own_$index;\n  logic reference_$index;\n"
    append tb "  $cell kit_cell_$index (.$output\(kit_$index\), [join $connections {, }]);\n"
    append tb "  own_$cell own_cell_$index (.$output\(own_$index\), [join $connections {, }]);\n"
    switch -- $kind {
        flop {
            append tb "  always @($event) reference_$index <= $function;\n"
        }
        latch {
            append tb "  always @* if ($event) reference_$index = $function;\n"
        }
        gate {
            append tb "  logic enable_$index;\n"
            append tb "  always @* if ($event) enable_$index = $function;\n"
            append tb "  assign reference_$index = CLK & enable_$index;\n"
        }
    }
    foreach model {kit own} {
        append tb "  always @(posedge compare) if (armed) begin\n"
        append tb "    compared++;\n"
        append tb "    if (${model}_$index !== reference_$index) begin\n"
        append tb "      mismatches++;\n"
        append tb "      if (mismatches <= 10) \$display(\"cell_check: mismatch $model model of $cell at %0.1f ns:"
        append tb " model %0b reference %0b\", \$realtime, ${model}_$index, reference_$index);\n"
        append tb "    end\n  end\n"
    }
    append tb "\n"
    incr index
}
append tb [string map [list @CYCLES@ [dict get $options -cycles] @CELLS@ [llength $checked]] {
  logic compare = 1'b0;

  // Inputs change 0.3 ns after each quarter point and are compared 0.5 ns later, so no input
  // ever moves on a clock edge.
  initial begin
    int unsigned state = 32'h2545f491;
    for (int step = 0; step < @CYCLES@ * 4; step++) begin
      #0.3;
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      {D, SE, SI, ENA} = state[11:8];
      #0.5 compare = 1'b1;
      #0.1 compare = 1'b0;
      #0.6;
      if (step % 2 == 1) CLK = ~CLK;
      if (step == 8) armed = 1'b1;
    end
    $display("cell_check: result cells %0d compared %0d mismatches %0d", @CELLS@, compared, mismatches);
    $finish;
  end
endmodule
}]
set testbench [file join $work cell_check_tb.sv]
write_text $testbench $tb

set log [file join $work verilator.log]
require_verilator
if {[catch {exec verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
        --top-module cell_check_tb --Mdir [file join $work obj] --build-jobs [dict get $options -jobs] -o cell_check_sim \
        $testbench {*}$model_files > $log 2>@1} message]} {
    input_error "verilator build failed, see $log"
}
set simulation_log [file join $work simulation.log]
if {[catch {exec [file join $work obj cell_check_sim] +verilator+rand+reset+2 > $simulation_log 2>@1} message]} {
    input_error "simulation failed, see $simulation_log"
}
set result {}
set first {}
foreach line [split [read_text $simulation_log] "\n"] {
    if {[regexp {^cell_check: result cells (\d+) compared (\d+) mismatches (\d+)$} $line -> cells compared mismatches]} {
        set result $line
    } elseif {$first eq "" && [string match "cell_check: mismatch *" $line]} {
        set first $line
    }
}
if {$result eq "" || $cells != [llength $checked] || $compared == 0} {
    input_error "the simulation gave no complete result, see $simulation_log"
}
if {[llength $replaced] > 0} {
    puts "cell_check: replaced by [dict get $options -replace]: [join $replaced {, }]"
}
if {[llength $unchecked] > 0} {
    puts "cell_check: not checked (no reference here): [join $unchecked {, }]"
}
if {$mismatches > 0} {
    puts $first
    puts "cell_check: FAIL $cells cells, $compared comparisons, $mismatches mismatches"
    exit 1
}
puts "cell_check: PASS $cells cells, $compared comparisons, 0 mismatches"
exit 0
