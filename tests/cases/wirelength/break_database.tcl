# Broken copies of the placed hand case for the scan wirelength test's failure cases
read_db $::env(DATABASE)
set block [ord::get_db_block]
set base [file rootname $::env(DATABASE)]

proc term {name} {
    lassign [split $name /] instance pin
    return [[$::block findInst $instance] findITerm $pin]
}

# g2 loses its SI connection
set si [term g2/SI]
set net [$si getNet]
$si disconnect
write_db ${base}_cut.odb

# g2/SI hangs on f0/QN too, so that path branches
$si connect [[term f0/QN] getNet]
write_db ${base}_branch.odb
$si disconnect
$si connect $net

# f3 moved 5 um to the north, which lengthens both of its hops
set f3 [$block findInst f3]
lassign [$f3 getLocation] x y
$f3 setLocation $x [expr {$y + 5 * [$block getDbUnitsPerMicron]}]
write_db ${base}_moved.odb
$f3 setLocation $x $y

# f3 and f4 exchange names, so the chain lists them in the other order
[$block findInst f3] rename swap_temporary
[$block findInst f4] rename f3
[$block findInst swap_temporary] rename f4
write_db ${base}_renamed.odb
[$block findInst f3] rename swap_temporary
[$block findInst f4] rename f3
[$block findInst swap_temporary] rename f4

# no chains, as before stitching
foreach instance [$block getInsts] {
    set pin [$instance findITerm SI]
    if {$pin ne "NULL"} {
        $pin disconnect
    }
}
foreach port [$block getBTerms] {
    if {[string match scan_* [$port getName]] && [$port getNet] ne "NULL" && [$port getName] ni {scan_clk scan_en}} {
        $port disconnect
    }
}
write_db ${base}_unstitched.odb
