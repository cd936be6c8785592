proc chain_lengths {flops chains} {
    set lengths {}
    for {set index 0} {$index < $chains} {incr index} {
        set length [expr {$flops / $chains}]
        if {$index < $flops % $chains} {
            incr length
        }
        lappend lengths $length
    }
    return $lengths
}

if {[chain_lengths 10 4] ne {3 3 2 2}} {
    puts "wrong lengths: [chain_lengths 10 4]"
    exit 1
}
