# Helpers shared by the flush and the cell model check

proc input_error {message} {
    puts stderr "$::tool: error: $message"
    exit 2
}

proc unescape {name} {
    if {[string index $name 0] eq "\\"} {
        set name [string range $name 1 end]
    }
    regsub -all {\\(.)} $name {\1}
}

proc verilog_name {name} {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
        return $name
    }
    return "\\$name "
}

proc string_literal {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Module names and bodies, paired by position because Tcl takes a whole expression's
# greediness from its first quantifier, so a lazy .*? between module and endmodule is unsafe.
proc split_modules {text} {
    set result {}
    set starts [regexp -all -indices -inline {\mmodule\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $text]
    set ends [regexp -all -indices -inline {\mendmodule\M} $text]
    if {[llength $starts] != [llength $ends]} {
        input_error "unbalanced module and endmodule"
    }
    foreach start $starts end $ends {
        regexp {^module\s+(\S+)} [string range $text {*}$start] -> name
        lappend result [unescape $name] [string range $text [expr {[lindex $start 1] + 1}] [expr {[lindex $end 0] - 1}]]
    }
    return $result
}

proc read_text {path} {
    if {![file readable $path]} {
        input_error "cannot read file: $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Sequential UDP tables need Verilator 5.046, the release the flush was proven with, or later.
proc require_verilator {} {
    if {[auto_execok verilator] eq ""} {
        input_error "verilator is not on PATH"
    }
    if {![regexp {Verilator (\d+)\.(\d+)} [exec verilator --version] -> major minor]
            || [scan $major %d] * 1000 + [scan $minor %d] < 5046} {
        input_error "verilator [auto_execok verilator] is older than 5.046: [exec verilator --version]"
    }
}

# Liberty function of every sequential cell that a chain or its clocks can hold: the pins with the output
# first, the kind, the clock event or latch enable, and the next state.
set ::sequential_families {
    {^SDFHx\d+_ASAP7_75t_R$}   {QN D SE SI CLK}   flop   {posedge CLK}  {!(SE ? SI : D)}
    {^SDFLx\d+_ASAP7_75t_R$}   {QN D SE SI CLK}   flop   {negedge CLK}  {!(SE ? SI : D)}
    {^DFFHQNx\d+_ASAP7_75t_R$} {QN D CLK}         flop   {posedge CLK}  {!D}
    {^DFFLQNx\d+_ASAP7_75t_R$} {QN D CLK}         flop   {negedge CLK}  {!D}
    {^DFFHQx\d+_ASAP7_75t_R$}  {Q D CLK}          flop   {posedge CLK}  {D}
    {^DFFLQx\d+_ASAP7_75t_R$}  {Q D CLK}          flop   {negedge CLK}  {D}
    {^DHLx\d+_ASAP7_75t_R$}    {Q D CLK}          latch  {CLK}          {D}
    {^DLLx\d+_ASAP7_75t_R$}    {Q D CLK}          latch  {!CLK}         {D}
    {^ICGx\w+_ASAP7_75t_R$}    {GCLK ENA SE CLK}  gate   {!CLK}         {ENA | SE}
}

proc sequential_family {cell} {
    foreach {pattern pins kind event function} $::sequential_families {
        if {[regexp $pattern $cell]} {
            return [list $pins $kind $event $function]
        }
    }
    return {}
}

# Our own model of a sequential cell, written from its Liberty function with nonblocking updates.
proc own_model {module cell} {
    lassign [sequential_family $cell] pins kind event function
    set output [lindex $pins 0]
    set text "module $module ([join $pins {, }]);\n  input [join [lrange $pins 1 end] {, }];\n"
    switch -- $kind {
        flop {
            append text "  output reg $output;\n  always @($event) $output <= $function;\n"
        }
        latch {
            append text "  output reg $output;\n  always_latch if ($event) $output <= $function;\n"
        }
        gate {
            append text "  output $output;\n  reg enable;\n  always_latch if ($event) enable <= $function;\n"
            append text "  assign $output = CLK & enable;\n"
        }
    }
    return "${text}endmodule\n"
}

# Run-time copies of the ASAP7 cell models for Verilator. Returns the model files and a dict from
# module name to file. With sequential set to own, our models replace the kit's sequential file.
proc prepare_kit_models {folder {sequential kit}} {
    set kit [file join $::env(FLOW_HOME) platforms asap7 verilog stdcell]
    set kit_files [lsort [glob -nocomplain [file join $kit asap7sc7p5t_*.v]]]
    if {[llength $kit_files] == 0} {
        input_error "no ASAP7 cell models in $kit"
    }
    lappend kit_files [file join $kit empty.v]
    set model_files {}
    set model_of [dict create]
    foreach path $kit_files {
        set text [read_text $path]
        set modules [split_modules $text]
        set own {}
        foreach {name body} $modules {
            if {[sequential_family $name] ne ""} {
                append own [own_model $name $name]
            }
        }
        if {$sequential eq "own" && $own ne ""} {
            set path [file join $folder own_[file tail $path]]
            write_text $path "`timescale 1ns/10ps\n$own"
            foreach {name body} [split_modules $own] {
                dict set model_of $name $path
            }
            lappend model_files $path
            continue
        }

        # The kit's sequential UDPs update their output in the same time step as the clock edge, so under
        # Verilator a flop whose clock arrives through buffers captures its neighbour's new value. We give
        # every flop and latch output a 10 ps delay in a run-time copy, which keeps each cell's function.
        set patched [regsub -all -line {^(\s*)buf \((QN?), (int_fwire_IQN?)\);} $text {\1buf #0.01 (\2, \3);} text]
        foreach {name body} [split_modules $text] {
            if {[regexp {\maltos_(dff|latch)} $body] && ![regexp {buf #0\.01 \(} $body]
                    && ![regexp {\mand \(GCLK,} $body]} {
                input_error "no output delay could be placed in the kit model of $name ($path)"
            }
            dict set model_of $name $path
        }
        if {$patched > 0} {
            set path [file join $folder [file tail $path]]
            write_text $path $text
        }
        lappend model_files $path
    }
    return [list $model_files $model_of]
}
