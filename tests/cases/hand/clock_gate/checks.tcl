# clock_gate: the gate's test pin stays on scan_en

set gate [[ord::get_db_block] findInst u_clock_gate]
require {[[[$gate findITerm SE] getNet] getName] eq "scan_en"} "$stage: clock gate test pin moved off scan_en"
