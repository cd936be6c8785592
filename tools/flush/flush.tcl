#!/usr/bin/env tclsh
# Scan chain flush of a gate-level netlist in Verilator

set usage {usage: flush.tcl -netlist FILE -top MODULE (-scandef FILE | -trace FILE) -chains N
       [-model FILE]... [-scan_clk PORT] [-scan_enable PORT] [-test_mode PORT] [-hold PORT=VALUE]...
       [-sequential kit|own] [-margin CYCLES] [-seed N] [-work DIR] [-jobs N] [-timeout SECONDS]}

source [file join [file dirname [info script]] kit_models.tcl]
set ::tool flush

# A port reference such as scan_in[3] or scan_out.
proc split_port {reference} {
    if {[regexp {^(.+)\[(\d+)\]$} $reference -> base index]} {
        return [list $base $index]
    }
    return [list $reference {}]
}

# options

set options [dict create -scan_clk scan_clk -scan_enable scan_en -test_mode test_mode -margin 16 -seed 1 \
    -jobs 4 -timeout 3600 -work {} -netlist {} -top {} -scandef {} -trace {} -chains {} -sequential kit]
set models {}
set holds {}
for {set i 0} {$i < $argc} {incr i} {
    set option [lindex $argv $i]
    if {$i + 1 >= $argc} {
        input_error "option $option needs a value\n$usage"
    }
    set value [lindex $argv [incr i]]
    switch -- $option {
        -model { lappend models $value }
        -hold {
            if {![regexp {^([^=]+)=([01])$} $value -> port level]} {
                input_error "-hold wants PORT=0 or PORT=1: $value"
            }
            dict set holds $port $level
        }
        default {
            if {![dict exists $options $option]} {
                input_error "unknown option $option\n$usage"
            }
            dict set options $option $value
        }
    }
}
foreach required {-netlist -top -chains} {
    if {[dict get $options $required] eq ""} {
        input_error "missing $required\n$usage"
    }
}
if {([dict get $options -scandef] eq "") == ([dict get $options -trace] eq "")} {
    input_error "give exactly one of -scandef and -trace\n$usage"
}
foreach numeric {-chains -margin -seed -jobs -timeout} {
    if {![string is integer -strict [dict get $options $numeric]] || [dict get $options $numeric] < 0} {
        input_error "$numeric wants a non-negative integer"
    }
}
if {[dict get $options -sequential] ni {kit own}} {
    input_error "-sequential wants kit or own"
}
if {[dict get $options -chains] < 1} {
    input_error "-chains must be at least 1"
}
if {![info exists ::env(FLOW_HOME)]} {
    input_error "FLOW_HOME is not set, so the ASAP7 cell models cannot be found"
}
require_verilator
set top [dict get $options -top]
set repository [file normalize [file join [file dirname [info script]] .. ..]]
set work [dict get $options -work]
if {$work eq ""} {
    set work [file join $repository build verify flush $top]
}
file mkdir $work

# netlist

set netlist_text [read_text [dict get $options -netlist]]
regsub -all {/\*.*?\*/} $netlist_text { } netlist_text
regsub -all {//[^\n]*} $netlist_text {} netlist_text

# Every VT flavour has the same function, and the kit models only the RVT names.
regsub -all {(\m[A-Za-z0-9]+_ASAP7_75t_)S?L(\s)} $netlist_text {\1R\2} netlist_text

set module_bodies [dict create]
foreach {name body} [split_modules $netlist_text] {
    dict set module_bodies $name $body
}
if {![dict exists $module_bodies $top]} {
    input_error "module $top not found in [dict get $options -netlist]"
}

set keywords {input output inout wire reg logic tri supply0 supply1 assign parameter localparam defparam}
set instances [dict create]
set cells_used [dict create]
set ports [dict create]
dict for {module body} $module_bodies {
    set statements [split $body ";"]
    set header [lindex $statements 0]
    set statements [lrange $statements 1 end]
    if {$module eq $top && [regexp {\m(input|output|inout)\M} $header]} {
        # ANSI header
        set direction {}
        set range {}
        regexp {\((.*)\)} $header -> list
        foreach item [split $list ,] {
            set item [string trim $item]
            if {[regexp {^(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(\S+)$} \
                    $item -> direction msb lsb name]} {
                set range [expr {$msb eq "" ? {} : [list $msb $lsb]}]
            } elseif {$direction eq "" || ![regexp {^(\S+)$} $item -> name]} {
                input_error "cannot parse the port list of $top: $item"
            }
            dict set ports [unescape $name] [list $direction $range]
        }
    }
    foreach statement $statements {
        set statement [string trim $statement]
        if {$statement eq "" || [regexp {^(endmodule|`)} $statement]} {
            continue
        }
        regexp {^(\S+)} $statement -> first
        if {$first in {input output inout}} {
            if {$module ne $top} {
                continue
            }
            if {![regexp {^(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.+)$} \
                    $statement -> direction msb lsb names]} {
                input_error "cannot parse a port declaration of $top: $statement"
            }
            set range [expr {$msb eq "" ? {} : [list $msb $lsb]}]
            foreach name [split $names ,] {
                dict set ports [unescape [string trim $name]] [list $direction $range]
            }
            continue
        }
        if {$first in $keywords} {
            continue
        }
        if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} \
                $statement -> cell name]} {
            input_error "cannot parse a statement of module $module: [string range $statement 0 120]"
        }
        if {$module eq $top} {
            dict set instances [unescape $name] $cell
        }
        if {![dict exists $module_bodies $cell]} {
            dict incr cells_used $cell
        }
    }
}

# cell models

file mkdir [file join $work models]
lassign [prepare_kit_models [file join $work models] [dict get $options -sequential]] model_files model_of
foreach path $models {
    set text [read_text $path]
    foreach {whole name} [regexp -all -inline {\mmodule\s+(\w+)} $text] {
        if {[dict exists $model_of $name]} {
            input_error "model $name in $path is also defined in [dict get $model_of $name]"
        }
        dict set model_of $name $path
    }
    lappend model_files [file normalize $path]
}
set missing {}
foreach cell [lsort [dict keys $cells_used]] {
    if {![dict exists $model_of $cell]} {
        lappend missing $cell
    }
}
if {[llength $missing] > 0} {
    input_error "no simulation model for [llength $missing] cell(s): [join $missing {, }]"
}
set netlist_copy [file join $work netlist.v]
write_text $netlist_copy $netlist_text

# chains from a SCANDEF

proc read_scandef {path} {
    set text [read_text $path]
    regsub -all -line {^\s*#.*$} $text {} text
    set tokens [regexp -all -inline {\S+} $text]
    set first [lsearch -exact $tokens SCANCHAINS]
    set last [lsearch -exact -start [expr {$first + 1}] $tokens SCANCHAINS]
    if {$first < 0 || $last < 0 || [lindex $tokens [expr {$last - 1}]] ne "END"
            || ![string is integer -strict [lindex $tokens [expr {$first + 1}]]]
            || [lindex $tokens [expr {$first + 2}]] ne ";"} {
        input_error "no SCANCHAINS section in $path"
    }
    set declared [lindex $tokens [expr {$first + 1}]]
    set tokens [lrange $tokens [expr {$first + 3}] [expr {$last - 2}]]
    set parts {}
    set count [llength $tokens]
    set i 0
    while {$i < $count} {
        if {[lindex $tokens $i] ne "-"} {
            input_error "$path: expected '-' before a chain, found [lindex $tokens $i]"
        }
        set part [dict create name [unescape [lindex $tokens [incr i]]] start {} stop {} members {}]
        incr i
        while {$i < $count && [lindex $tokens $i] ne ";"} {
            if {[lindex $tokens $i] ne "+"} {
                input_error "$path: chain [dict get $part name]: expected '+', found [lindex $tokens $i]"
            }
            set keyword [lindex $tokens [incr i]]
            incr i
            switch -- $keyword {
                START - STOP {
                    set first [lindex $tokens $i]
                    if {$first eq "PIN"} {
                        set point [list PIN [unescape [lindex $tokens [incr i]]]]
                        incr i
                    } else {
                        set point [list [unescape $first]]
                        incr i
                        if {[lindex $tokens $i] ni {+ ;}} {
                            lappend point [lindex $tokens $i]
                            incr i
                        }
                    }
                    dict set part [string tolower $keyword] $point
                }
                FLOATING - ORDERED {
                    while {$i < $count && [lindex $tokens $i] ni {+ ; ( )}} {
                        set member [unescape [lindex $tokens $i]]
                        incr i
                        while {[lindex $tokens $i] eq "("} {
                            if {[lindex $tokens [expr {$i + 1}]] ni {IN OUT BITS}
                                    || [lindex $tokens [expr {$i + 3}]] ne ")"} {
                                input_error "$path: cannot parse the pins of $member in [dict get $part name]"
                            }
                            incr i 4
                        }
                        dict lappend part members $member
                    }
                }
                PARTITION {
                    incr i
                    if {[lindex $tokens $i] eq "MAXBITS"} {
                        incr i 2
                    }
                }
                COMMONSCANPINS {
                    while {[lindex $tokens $i] eq "("} {
                        incr i 4
                    }
                }
                default {
                    input_error "$path: unknown keyword + $keyword in chain [dict get $part name]"
                }
            }
        }
        if {$i >= $count} {
            input_error "$path: chain [dict get $part name] is not closed by ';'"
        }
        incr i
        lappend parts $part
    }
    if {[llength $parts] != $declared} {
        input_error "$path: SCANCHAINS declares $declared chains and lists [llength $parts]"
    }

    # Parts are joined where one starts on the cell that the previous one ends on.
    set used [dict create]
    set chains {}
    foreach head $parts {
        if {[lindex [dict get $head start] 0] ne "PIN"} {
            continue
        }
        set chain [dict create name [regsub {_\d+$} [dict get $head name] {}] \
            scan_in [lindex [dict get $head start] 1] scan_out {} members {}]
        set part $head
        while 1 {
            dict set used [dict get $part name] 1
            dict set chain members [concat [dict get $chain members] [dict get $part members]]
            set stop [dict get $part stop]
            if {[lindex $stop 0] eq "PIN"} {
                dict set chain scan_out [lindex $stop 1]
                break
            }
            set last [lindex [dict get $chain members] end]
            set next {}
            foreach candidate $parts {
                if {[dict exists $used [dict get $candidate name]]} {
                    continue
                }
                set start [lindex [dict get $candidate start] 0]
                set first [lindex [dict get $candidate members] 0]
                if {($start ne "PIN" && $start eq $last) || ($stop ne "" && $first eq [lindex $stop 0])} {
                    lappend next $candidate
                }
            }
            if {[llength $next] != 1} {
                input_error "$path: [llength $next] parts follow [dict get $part name], expected exactly one"
            }
            set part [lindex $next 0]
        }
        lappend chains $chain
    }
    foreach part $parts {
        if {![dict exists $used [dict get $part name]]} {
            input_error "$path: part [dict get $part name] is joined to no chain that starts at a scan_in pin"
        }
    }
    return $chains
}

# chains from a trace

proc read_trace {path} {
    set lines [split [read_text $path] "\n"]
    if {[lindex $lines 0] ne "ladysmith_scan_trace\t1"} {
        input_error "$path:1: not a version 1 scan trace"
    }
    set section {}
    set header {}
    set rows [dict create]
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[regexp {^\[(\w+)\]$} $line -> section]} {
            if {$section ni {trace scannable}} {
                input_error "$path:$number: unknown section \[$section\]"
            }
            set header {}
            continue
        }
        set fields [split $line "\t"]
        if {$section eq ""} {
            input_error "$path:$number: row outside a section"
        }
        if {$header eq ""} {
            set header $fields
            set expected [dict get {trace {scan_in position instance cell role edge domain} scannable {instance edge domain}} $section]
            if {$header ne $expected} {
                input_error "$path:$number: header of \[$section\] must be: $expected"
            }
            continue
        }
        if {[llength $fields] != [llength $header]} {
            input_error "$path:$number: [llength $fields] columns, expected [llength $header]"
        }
        if {$section ne "trace"} {
            continue
        }
        lassign $fields scan_in position instance cell role
        if {![string is integer -strict $position] || $role ni {flop lockup end}} {
            input_error "$path:$number: bad position or role"
        }
        dict lappend rows $scan_in [list $position $instance $cell $role]
    }
    set chains {}
    dict for {scan_in list} $rows {
        set members {}
        set scan_out {}
        set expected 0
        foreach row [lsort -integer -index 0 $list] {
            lassign $row position instance cell role
            if {$position != $expected || $scan_out ne ""} {
                input_error "$path: chain from $scan_in has a gap or a row after its end at position $position"
            }
            incr expected
            if {$role eq "end"} {
                set scan_out $cell
            } else {
                lappend members [list [unescape $instance] $cell $role]
            }
        }
        if {$scan_out eq ""} {
            input_error "$path: chain from $scan_in has no end row"
        }
        lappend chains [dict create name $scan_in scan_in $scan_in scan_out $scan_out members $members]
    }
    return $chains
}

if {[dict get $options -scandef] ne ""} {
    set chains [read_scandef [dict get $options -scandef]]
} else {
    set chains [read_trace [dict get $options -trace]]
}
if {[llength $chains] != [dict get $options -chains]} {
    input_error "[llength $chains] chains found, [dict get $options -chains] expected"
}

# chain members against the netlist

proc port_bit {reference direction} {
    global ports top
    lassign [split_port $reference] base index
    if {![dict exists $ports $base] && [dict exists $ports $reference]} {
        set base $reference
        set index {}
    }
    if {![dict exists $ports $base]} {
        input_error "port $reference is not a port of $top"
    }
    lassign [dict get $ports $base] actual range
    if {$actual ne $direction} {
        input_error "port $reference of $top is an $actual, expected an $direction"
    }
    if {$index ne "" && ($range eq "" || $index > max([lindex $range 0], [lindex $range 1])
            || $index < min([lindex $range 0], [lindex $range 1]))} {
        input_error "port $reference is outside the range of $base"
    }
    return [list $base $index]
}

set members {}
set seen [dict create]
set port_user [dict create]
set longest 0
set flop_total 0
set lockup_total 0
set chain_index 0
foreach chain $chains {
    set name [dict get $chain name]
    set position 0
    set lockups 0
    foreach member [dict get $chain members] {
        lassign $member instance traced_cell traced_role
        if {![dict exists $instances $instance]} {
            input_error "chain $name: member $instance is not an instance of $top"
        }
        if {[dict exists $seen $instance]} {
            input_error "chain $name: member $instance is already on chain [dict get $seen $instance]"
        }
        dict set seen $instance $name
        set cell [dict get $instances $instance]
        if {[regexp {^SDF[HL]x} $cell]} {
            set role flop
        } elseif {[regexp {^D[HL]Lx} $cell]} {
            set role lockup
        } else {
            input_error "chain $name: member $instance is a $cell, neither a scan flop nor a lockup latch"
        }
        if {$traced_role ne "" && $traced_role ne $role} {
            input_error "chain $name: the trace calls $instance a $traced_role, the netlist has a $cell"
        }
        if {$role eq "flop"} {
            incr position
            lappend members [list $chain_index $position $instance]
        } else {
            incr lockups
        }
    }
    if {$position == 0} {
        input_error "chain $name holds no scan flop"
    }
    port_bit [dict get $chain scan_in] input
    port_bit [dict get $chain scan_out] output
    foreach end {scan_in scan_out} {
        set port [dict get $chain $end]
        if {[dict exists $port_user $port]} {
            input_error "chains [dict get $port_user $port] and $name share port $port"
        }
        dict set port_user $port $name
    }
    lset chains $chain_index [dict merge $chain [dict create length $position lockups $lockups]]
    set longest [expr {max($longest, $position)}]
    incr flop_total $position
    incr lockup_total $lockups
    incr chain_index
}
set unchained 0
dict for {instance cell} $instances {
    if {[regexp {^SDF[HL]x} $cell] && ![dict exists $seen $instance]} {
        incr unchained
    }
}
foreach control [list [dict get $options -scan_clk] [dict get $options -scan_enable] [dict get $options -test_mode]] {
    if {$control ne ""} {
        port_bit $control input
    }
}
dict for {port level} $holds {
    port_bit $port input
}

# testbench

# Verilator refuses a line of more than 40,000 tokens, so long lists go eight to a line.
proc wrapped {items} {
    set lines {}
    for {set i 0} {$i < [llength $items]} {incr i 8} {
        lappend lines [join [lrange $items $i [expr {$i + 7}]] {, }]
    }
    return [join $lines ",\n      "]
}

set period 10.0
set samples [expr {$longest + [dict get $options -margin] + 1}]
set chain_count [llength $chains]
set member_count [llength $members]

set tb "`timescale 1ns/1ps\n"
append tb "module flush_tb;\n"
append tb "  localparam int CHAINS = $chain_count;\n"
append tb "  localparam int SAMPLES = $samples;\n"
append tb "  localparam int MEMBERS = $member_count;\n"
append tb "  localparam int SEED = [dict get $options -seed];\n\n"

set connections {}
dict for {port declaration} $ports {
    lassign $declaration direction range
    set width [expr {$range eq "" ? "" : "\[[lindex $range 0]:[lindex $range 1]\] "}]
    set signal "port_[regsub -all {[^A-Za-z0-9_]} $port _]"
    dict set signal_of $port $signal
    if {$direction eq "input"} {
        set level 0
        if {$port eq [dict get $options -scan_enable] || $port eq [dict get $options -test_mode]} {
            set level 1
        }
        if {[dict exists $holds $port]} {
            set level [dict get $holds $port]
        }
        append tb "  logic ${width}$signal = '[expr {$level ? 1 : 0}];\n"
        if {$level} {
            append tb "  initial $signal = '1;\n"
        }
    } elseif {$direction eq "output"} {
        append tb "  wire ${width}$signal;\n"
    } else {
        append tb "  wire ${width}$signal;\n"
    }
    lappend connections "    .[verilog_name $port]($signal)"
}
append tb "\n  $top dut (\n[join $connections ,\n]\n  );\n\n"

set chain_names {}
set chain_lengths {}
set chain_inputs {}
set chain_outputs {}
foreach chain $chains {
    lappend chain_names [string_literal "[dict get $chain name] ([dict get $chain scan_in] -> [dict get $chain scan_out])"]
    lappend chain_lengths [dict get $chain length]
}
append tb "  localparam string CHAIN_NAME \[CHAINS\] = '{[wrapped $chain_names]};\n"
append tb "  localparam int CHAIN_LENGTH \[CHAINS\] = '{[wrapped $chain_lengths]};\n"
append tb "  logic \[CHAINS-1:0\] chain_in;\n"
append tb "  wire \[CHAINS-1:0\] chain_out;\n"
set index 0
foreach chain $chains {
    lassign [split_port [dict get $chain scan_in]] base bit
    if {![dict exists $ports $base]} { set base [dict get $chain scan_in]; set bit {} }
    set reference [dict get $signal_of $base][expr {$bit eq "" ? "" : "\[$bit\]"}]
    append tb "  always @* $reference = chain_in\[$index\];\n"
    lassign [split_port [dict get $chain scan_out]] base bit
    if {![dict exists $ports $base]} { set base [dict get $chain scan_out]; set bit {} }
    set reference [dict get $signal_of $base][expr {$bit eq "" ? "" : "\[$bit\]"}]
    append tb "  assign chain_out\[$index\] = $reference;\n"
    incr index
}

set member_chain {}
set member_position {}
set member_name {}
append tb "\n  wire \[[expr {max($member_count, 1) - 1}]:0\] member_state;\n"
set index 0
foreach member $members {
    lassign $member chain position instance
    lappend member_chain $chain
    lappend member_position $position
    lappend member_name [string_literal $instance]
    append tb "  assign member_state\[$index\] = dut.[verilog_name $instance].QN;\n"
    incr index
}
append tb "  localparam int MEMBER_CHAIN \[MEMBERS\] = '{[wrapped $member_chain]};\n"
append tb "  localparam int MEMBER_POSITION \[MEMBERS\] = '{[wrapped $member_position]};\n"
append tb "  localparam string MEMBER_NAME \[MEMBERS\] = '{[wrapped $member_name]};\n"

set scan_clk_signal [dict get $signal_of [dict get $options -scan_clk]]
append tb [string map [list @PERIOD@ $period @CLOCK@ $scan_clk_signal] {
  bit stream [CHAINS][SAMPLES + 1];
  int port_mismatches = 0;
  int flop_mismatches = 0;
  int reported = 0;

  function automatic bit expected(int chain, int depth, int sample);
    return stream[chain][sample - 1 - depth] ^ depth[0];
  endfunction

  task automatic mismatch(string what, int chain, int sample, bit value, bit wanted);
    if (what == "scan_out") port_mismatches++;
    else flop_mismatches++;
    if (reported < 10) begin
      reported++;
      $display("flush: mismatch chain %s cycle %0d %s %0b expected %0b", CHAIN_NAME[chain], sample, what, value, wanted);
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state = 32'h9e3779b9 ^ (SEED * 32'h85ebca6b) ^ ((chain + 1) * 32'hc2b2ae35);
      for (int sample = 0; sample <= SAMPLES; sample++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain][sample] = state[7];
      end
      chain_in[chain] = stream[chain][0];
    end

    // Cycle n is sampled just before the n-th rising edge of scan_clk.
    #(@PERIOD@ * 0.75);
    for (int sample = 1; sample <= SAMPLES; sample++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (sample - 1 - CHAIN_LENGTH[chain] >= 0 && chain_out[chain] !== expected(chain, CHAIN_LENGTH[chain], sample))
          mismatch("scan_out", chain, sample, chain_out[chain], expected(chain, CHAIN_LENGTH[chain], sample));
      end
      for (int member = 0; member < MEMBERS; member++) begin
        if (sample - 1 - MEMBER_POSITION[member] >= 0
            && member_state[member] !== expected(MEMBER_CHAIN[member], MEMBER_POSITION[member], sample))
          mismatch($sformatf("flop %s position %0d", MEMBER_NAME[member], MEMBER_POSITION[member]),
                   MEMBER_CHAIN[member], sample, member_state[member],
                   expected(MEMBER_CHAIN[member], MEMBER_POSITION[member], sample));
      end
      #(@PERIOD@ * 0.25) @CLOCK@ = 1'b1;
      #(@PERIOD@ * 0.5) @CLOCK@ = 1'b0;

      // scan_in changes after the falling edge and holds through the next high pulse
      #(@PERIOD@ * 0.125);
      for (int chain = 0; chain < CHAINS; chain++) chain_in[chain] = stream[chain][sample];
      #(@PERIOD@ * 0.125);
    end
    $display("flush: result chains %0d flops %0d cycles %0d port mismatches %0d flop mismatches %0d",
             CHAINS, MEMBERS, SAMPLES, port_mismatches, flop_mismatches);
    $finish;
  end
endmodule
}]
set testbench [file join $work flush_tb.sv]
write_text $testbench $tb

# build and run

proc run_logged {log timeout args} {
    set command [list timeout --kill-after=30 $timeout {*}$args > $log 2>@1]
    if {[catch {exec {*}$command} message options]} {
        set code [lindex [dict get $options -errorcode] 0]
        if {$code eq "CHILDSTATUS"} {
            set status [lindex [dict get $options -errorcode] 2]
            return [expr {$status == 124 ? "timed out after $timeout s" : "exit status $status"}]
        }
        return $message
    }
    return {}
}

proc log_tail {log} {
    if {![file exists $log]} {
        return {}
    }
    return [join [lrange [split [string trim [read_text $log]] "\n"] end-15 end] "\n"]
}

set build_log [file join $work verilator.log]
set objects [file join $work obj]
file delete -force $objects
set failure [run_logged $build_log [dict get $options -timeout] verilator --binary --timing \
    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module flush_tb --Mdir $objects --build-jobs [dict get $options -jobs] -o flush_sim \
    $testbench $netlist_copy {*}$model_files]
if {$failure ne ""} {
    input_error "verilator build failed ($failure), see $build_log\n[log_tail $build_log]"
}
set simulation_log [file join $work simulation.log]
set failure [run_logged $simulation_log [dict get $options -timeout] [file join $objects flush_sim] \
    +verilator+rand+reset+2 +verilator+seed+[expr {[dict get $options -seed] + 1}]]
if {$failure ne ""} {
    input_error "simulation failed ($failure), see $simulation_log\n[log_tail $simulation_log]"
}

# verdict

set result {}
set first {}
foreach line [split [read_text $simulation_log] "\n"] {
    if {[regexp {^flush: result chains (\d+) flops (\d+) cycles (\d+) port mismatches (\d+) flop mismatches (\d+)$} \
            $line -> simulated_chains simulated_flops cycles port_mismatches flop_mismatches]} {
        set result $line
    } elseif {[regexp {^flush: mismatch } $line] && $first eq ""} {
        set first $line
    }
}
if {$result eq ""} {
    input_error "the simulation printed no result line, see $simulation_log"
}
if {$simulated_chains != $chain_count || $simulated_flops != $flop_total} {
    input_error "the simulation checked $simulated_chains chains and $simulated_flops flops, expected $chain_count and $flop_total"
}
foreach chain $chains {
    set parity [expr {[dict get $chain length] % 2 ? "inverting" : "non-inverting"}]
    puts [format "flush: chain %-12s %s -> %s  %d flops  %d lockups  %s" [dict get $chain name] \
        [dict get $chain scan_in] [dict get $chain scan_out] [dict get $chain length] [dict get $chain lockups] $parity]
}
if {$unchained > 0} {
    puts "flush: note $unchained scan flops of $top are on no chain of the description"
}
set summary "$chain_count chains, $flop_total flops, $lockup_total lockups, $cycles cycles,\
    $port_mismatches scan_out mismatches, $flop_mismatches flop mismatches"
if {$port_mismatches + $flop_mismatches > 0} {
    puts $first
    puts "flush: FAIL $summary"
    exit 1
}
puts "flush: PASS $summary"
exit 0
