# rv64_core implementation, both sizes and both flows

[files]
synth = "build/flow/rv64_core-$size/$flow/seed$seed/results/asap7/rv64_core/base/1_2_yosys.v"
odb = "build/flow/rv64_core-$size/$flow/seed$seed/results/asap7/rv64_core/base/6_final.odb"
gds = "build/flow/rv64_core-$size/$flow/seed$seed/results/asap7/rv64_core/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["tests/cases/rv64_core/constraints/func.sdc"]
vars = { PERIOD = "$period" }

[[mode]]
name = "shift"
sdc = ["tests/cases/rv64_core/constraints/shift.sdc"]
vars = { PERIOD = "$period" }
corners = ["SS", "FF"]

# macros
# The platform ships these three as empty stubs, so the project's models stand in.
[[macro]]
name = "fakeram7_128x64"
model = ["tests/cases/rv64_core/rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x25"
model = ["tests/cases/rv64_core/rtl/models/fakeram7_64x25.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tests/cases/rv64_core/rtl/models/fakeram7_64x28.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan swap and the stitching run after synthesis, so files.synth has plain flops and tied scan outputs"
