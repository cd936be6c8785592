# Quick synthesis for early cell counts and a gate-level netlist
yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set config $::env(CONFIG)
set out $::env(OUT)
set case_dir [file dirname [file dirname [file normalize [info script]]]]

set liberty_files [concat \
  [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*] \
  [list $platform/lib/NLDM/fakeram7_128x64.lib \
        $platform/lib/NLDM/fakeram7_64x25.lib \
        $platform/lib/NLDM/fakeram7_64x28.lib]]

set cell_args {}
foreach lib [lrange $liberty_files 0 4] { lappend cell_args -liberty $lib }
set dont_use {-dont_use *DFFHQx4* -dont_use *DFFLQx4* -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*}

foreach lib $liberty_files { read_liberty -lib $lib }

read_slang -G CONFIG=$config --top rv64_core \
  {*}[glob $case_dir/../common/rtl/*.sv] {*}[glob $case_dir/rtl/*.sv]

hierarchy -check -top rv64_core
synth -flatten -top rv64_core
dfflibmap {*}$cell_args {*}$dont_use
abc {*}$cell_args {*}$dont_use
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
setundef -zero
tee -o $out/stat.txt stat {*}$cell_args
write_verilog -noattr -noexpr $out/netlist.v
