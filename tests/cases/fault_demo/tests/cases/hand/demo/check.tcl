# Reads the demo shift SDC with stand-in commands and checks what the shift mode needs
set seen {}
proc get_ports {pattern} { return $pattern }
proc create_clock {args} { lappend ::seen "clock [lindex $args 3]" }
proc set_case_analysis {value port} { lappend ::seen "case $port $value" }
proc set_input_delay {args} { lappend ::seen "input [expr {"-clock_fall" in $args ? "fall" : "rise"}]" }
proc set_output_delay {args} { lappend ::seen output }
source [lindex $argv 0]
foreach wanted {{clock 400} {case test_mode 1} {case scan_en 1} {input fall} output} {
    if {$wanted ni $seen} {
        puts "shift constraints lack: $wanted"
        exit 1
    }
}
