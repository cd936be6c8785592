# SCANDEF reading, shared with the hand cases

# Returns a list of chain dicts: name, start {comp pin}, stop {comp pin}, lists {{kind {{comp in out} ...}} ...}
proc parse_scandef {path} {
    set in [open $path r]
    set text [read $in]
    close $in
    regsub -all {#[^\n]*} $text {} text
    set tokens [regexp -all -inline {[();]|[^\s();]+} $text]
    set start [lsearch -exact $tokens SCANCHAINS]
    if {$start < 0} {
        error "$path: no SCANCHAINS section"
    }
    set chains {}
    set position [expr {$start + 3}]
    set chain {}
    set list_kind ""
    set items {}
    while {$position < [llength $tokens]} {
        set token [lindex $tokens $position]
        if {$token eq "END"} {
            break
        }
        switch -- $token {
            - {
                set chain [dict create name [lindex $tokens [incr position]] start {} stop {} lists {}]
                set list_kind ""
            }
            + {
                set keyword [lindex $tokens [incr position]]
                switch -- $keyword {
                    START - STOP {
                        set comp [lindex $tokens [incr position]]
                        set pin ""
                        set next [lindex $tokens [expr {$position + 1}]]
                        if {$next ni {+ ;}} {
                            set pin $next
                            incr position
                        }
                        dict set chain [string tolower $keyword] [list $comp $pin]
                        set list_kind ""
                    }
                    FLOATING - ORDERED {
                        set list_kind $keyword
                        dict lappend chain lists [list $keyword {}]
                    }
                    default {
                        set list_kind ""
                    }
                }
            }
            ; {
                if {$chain ne ""} {
                    lappend chains $chain
                }
                set chain {}
                set list_kind ""
            }
            ( {
                set direction [lindex $tokens [incr position]]
                set pin [lindex $tokens [incr position]]
                incr position
                if {$list_kind ne "" && $direction in {IN OUT}} {
                    set lists [dict get $chain lists]
                    lassign [lindex $lists end] kind list_items
                    set item [lindex $list_items end]
                    dict set item [string tolower $direction] $pin
                    lset list_items end $item
                    lset lists end [list $kind $list_items]
                    dict set chain lists $lists
                }
            }
            default {
                if {$list_kind ne ""} {
                    set lists [dict get $chain lists]
                    lassign [lindex $lists end] kind list_items
                    lappend list_items [dict create comp $token in "" out ""]
                    lset lists end [list $kind $list_items]
                    dict set chain lists $lists
                }
            }
        }
        incr position
    }
    return $chains
}

proc scandef_components {chain} {
    set comps {}
    foreach list [dict get $chain lists] {
        foreach item [lindex $list 1] {
            lappend comps [dict get $item comp]
        }
    }
    return $comps
}
