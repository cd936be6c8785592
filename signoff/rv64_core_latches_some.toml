# A layout with lockup latches (make passes latches = "some" when the final netlist has one)

[[allow]]
what = "latch"
names = ["ladysmith_lockup_*"]
reason = "lockup latches on scan hops between shift clock trees; transparent while their clock is low (DLLx1) or high (DHLx1), so they add no stage"
