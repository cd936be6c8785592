# rv64_core

rv64_core is the first test block of the scan stitcher. It is a five-stage in-order RV64IM core (IF, ID, EX, MEM, WB) with
L1 instruction and data caches in fakeram7 macros, instruction and data TLBs refilled by an Sv39 page-table walker, a
branch predictor and a single-word bus interface on a divided clock. It is written to give the stitcher what a real block
has: two functional clocks, falling-edge flops in both domains, many clock gates, synchronizers and macros. All resets are
synchronous, since no ASAP7 scan flop has an asynchronous reset.

## Design

Branches, jumps and returns are predicted in IF and resolved in EX, where a wrong guess flushes IF and ID. Because fetch is
in order, EX checks its actual next pc against the pc of the next instruction behind it, so the predicted target is not
carried down the pipe. EX forwards from MEM and WB. A load or CSR read that has not left MEM stalls a dependent
instruction in ID, and WB holds its value while MEM is busy so that a stalled EX can keep forwarding from it. Multiply,
divide and (in the reduced configuration) shifts run in an iterative unit in EX: a radix-2 signed shift-add multiplier of
65 steps and a restoring divider of 64 steps on the dividend's magnitude, which share one 66-bit adder. The unit takes
one step a clk_core cycle, with one cycle to start and one to hand over the result, so a multiply holds EX for 67 cycles,
a divide for 66 to 68 (one more for a negative dividend and one more when the result is negated), and a shift in the
reduced configuration for its shift amount plus 3.

MEM is the commit point. It runs the data cache, takes traps and interrupts, and writes CSRs. An interrupt is taken only in
the first cycle of an instruction in MEM, before any of its side effects, and an enabled interrupt is taken by the next
instruction to enter MEM after irq has passed its synchronizer. A write to satp or an sfence.vma flushes both
TLBs and refetches the next instruction.

Both caches have 32-byte lines, read the data and tag macros one cycle after the address, and compare physical tags
(the index lies inside the page offset). The data cache is write-back and write-allocate. A store takes two cycles
because the macros have no byte mask: the word is read, merged and written back. Valid, dirty and LRU bits are flops.
Loads and stores to physical addresses with the top bit set (bit ADDR_W-1) are uncached IO and go to the bus as single
words. Instruction fetch still fills whole lines there, so code must not be fetched from IO space.

The page-table walker reads PTEs straight from the bus, not through the data cache, so page tables must be in memory. It
follows Sv39 from satp.PPN and checks the V bit, leaf placement, and the R and W bits against the kind of access, so a
load needs R and a store needs W. The TLB entries keep R and W, and a hit is checked the same way. A superpage leaf is
entered in the TLB as the 4 KiB translation that was asked for. The TLBs are fully associative with round-robin refill.

After reset the core fetches from address 0, satp is Bare and mtvec is 0. mtvec is writable in direct mode only (bits
1:0 read 0). The core runs in machine mode only, and translation applies to it whenever satp.MODE is Sv39. This differs
from the privileged specification and exists so that the smoke test can use the TLBs without a second privilege level.
With Sv39 on, a load or store address whose bits 63 to 39 are not all equal to bit 38 raises a page fault of its access
type.

The CSRs are mstatus (MIE and MPIE), mie (MEIE), mip (MEIP), mtvec, mscratch, mepc, mcause, satp, minstret and, in the
full configuration, mcycle. minstret counts the instructions that commit in MEM, so a trapping one, ecall and ebreak
included, does not count. A write to minstret replaces the writing instruction's own count, so the next instruction
reads the value written. csrrs and csrrc with x0, and their immediate forms with 0, do not write their CSR. ecall, ebreak (cause 3) and a taken jump or branch to a target that is not a multiple of four
(cause 0, rd not written) trap with mepc at the instruction. The other simplifications are listed under known limits.

### Configurations

The configuration is chosen by the `CONFIG` parameter, whose default comes from the define `RV64_CORE_CONFIG` (0 or 1). The testbench and sign-off set the define, because a bench may not override parameters, and ORFS may set either.

| parameter or feature | full (`CONFIG=0`) | reduced (`CONFIG=1`) |
|---|---|---|
| SCAN_CHAINS | 16 | 4 |
| ADDR_W (physical address, bus address width) | 32 | 24 |
| integer registers implemented | 32 | 8 (x0 to x7; register numbers are taken modulo 8) |
| instruction cache | 2 ways, 64 sets, 4 KiB | 1 way, 2 sets, 64 B, tags in flops |
| data cache | 2 ways, 64 sets, 4 KiB | 1 way, 2 sets, 64 B, tags in flops |
| ITLB and DTLB entries | 16 each | 2 each |
| BTB entries, BHT counters, return stack | 64, 512, 8 | 2, 4, 2 |
| shifts | single-cycle shifter in the ALU | iterative unit, one bit a cycle |
| mcycle | falling-edge counter | absent, reads 0 |
| macros | 12 | 2 |

### Ports

| port | direction | width | clock | description |
|---|---|---|---|---|
| clk_core | in | 1 | | functional core clock |
| rst_n | in | 1 | async | active-low reset, synchronized into each domain |
| irq | in | 1 | async | level interrupt request (machine external), synchronized into clk_core |
| bus_req_valid | out | 1 | clk_bus | request valid, held until accepted, with bus_req_write, bus_req_addr, bus_req_wdata and bus_req_wstrb steady |
| bus_req_ready | in | 1 | clk_bus | request accepted when high with bus_req_valid at a rising edge |
| bus_req_write | out | 1 | clk_bus | 1 for a write |
| bus_req_addr | out | ADDR_W | clk_bus | byte address, always 8-byte aligned |
| bus_req_wdata | out | 64 | clk_bus | write data |
| bus_req_wstrb | out | 8 | clk_bus | byte enables of a write |
| bus_resp_valid | in | 1 | clk_bus | one-cycle pulse with the data of the oldest outstanding read, sampled on the falling edge of clk_bus |
| bus_resp_data | in | 64 | clk_bus | read data, sampled with bus_resp_valid on the falling edge of clk_bus |
| clk_bus_out | out | 1 | | the bus clock itself (clk_bus_root), for the bus partner |
| scan_clk | in | 1 | | test clock |
| test_mode | in | 1 | static | selects scan_clk at the root mux and bypasses the divider, and changes only while clk_core and scan_clk are both held low and rst_n is low |
| scan_en | in | 1 | scan_clk | scan enable, drives the SE pin of every clock gate |
| scan_in | in | SCAN_CHAINS | scan_clk | unused until stitching |
| scan_out | out | SCAN_CHAINS | scan_clk | tied low until stitching |

Each read gets exactly one response and responses come in request order. A read may be answered at the first falling
edge of clk_bus after its accepting rising edge or at any later one, with no upper bound on the latency. A write gets no
response. A read still outstanding when rst_n falls is void, and the partner must not answer it once rst_n has risen,
because the block cannot tell that answer from the answer to its first read after reset. The block has at most
one request outstanding, and requests bus_req_valid only after its bus domain has left reset.

### Clocks and resets

The clock and test primitives are wrappers in `tests/cases/common/rtl/` that instantiate ASAP7 cells by name, so their
pins keep these names after flattening:

| object | flat name | cells |
|---|---|---|
| root mux output, clk_core_root | `u_clk_root_mux.u_mux/Y` | INVx1 `u_clk_root_mux.u_inv`, AO22x2 `u_clk_root_mux.u_mux` |
| divider flop | `u_clk_div.u_flop` (CLK, D, QN) | DFFHQNx1, with INVx1 `u_clk_div.u_rst_inv` and OR2x2 `u_clk_div.u_next` |
| divided clock (define the generated clock here) | `u_clk_div.u_buf/Y` | BUFx2 |
| bus mux output, clk_bus_root | `u_clk_bus_mux.u_mux/Y` | INVx1 `u_clk_bus_mux.u_inv`, AO22x2 `u_clk_bus_mux.u_mux` |
| core reset synchronizer | `u_sync_rst_core.u_stage1`, `u_sync_rst_core.u_stage2` | DFFHQNx1 on clk_core_root |
| bus reset synchronizer | `u_sync_rst_bus.u_stage1`, `u_sync_rst_bus.u_stage2` | DFFHQNx1 on clk_bus_root |
| irq synchronizer | `u_sync_irq.u_stage1`, `u_sync_irq.u_stage2` | DFFHQNx1 on clk_core_root |
| bus clock gate | `u_bus_bridge.u_gate_request.u_icg` | ICGx1 on clk_bus_root |
| core clock gates | `u_core.u_gate_decode.u_icg`, `u_core.u_gate_execute.u_icg`, `u_core.u_gate_memory.u_icg`, `u_core.u_gate_writeback.u_icg`, `u_core.u_muldiv.u_gate.u_icg`, `u_core.u_regfile.g_reg[N].u_gate.u_icg`, `u_core.u_itlb.g_entry[N].u_gate.u_icg`, `u_core.u_dtlb.g_entry[N].u_gate.u_icg`, `u_core.u_predictor.g_btb[N].u_gate.u_icg`, and in the reduced configuration `u_core.u_icache.g_tag[0].g_flops.g_set[N].u_gate.u_icg` and the same under `u_dcache` | ICGx1 on clk_core_root |

clk_bus is clk_core_root divided by two. The divider is held in reset by the synchronized core reset, which holds clk_bus
low. In test mode both muxes select scan_clk, so both domains run on it and the divider output is unused. The divider flop
still toggles on scan_clk then, and it is a functional flop that the scan swap must leave out. Each synchronizer's first
stage drives only its second stage, and the two QN inversions cancel.

Because clk_bus stops while the core domain is in reset, the bus domain could miss a reset that it never clocks. A
falling-edge counter on clk_core_root (`u_reset_seq`) therefore starts when the core domain leaves reset, keeps the input
of the bus reset synchronizer low for 8 core cycles while clk_bus runs, and releases the core logic after 15 cycles.
Its release, core_release, leaves falling-edge flops, so it resets only the core's falling-edge flops (`mcycle` and the
bus port's `staged_toggle`) directly. Every rising-edge register, in the core, in the bus bridge and at the port, is
reset by a rising-edge copy (`core_release_rise`), so that each release path has a full core period. The bus bridge is
held in reset while the core logic is (its reset is `NOT rst_bus_n OR NOT core_release_rise`), so it is reset at the
first bus edge after the divider restarts and never runs from the state it had before the reset or at power-up. Until
then that state stands still on a stopped clock, so the port's bus_req_valid is gated with rst_n and with
core_release_rise. The bus synchronizer's D pin is `rst_n AND bus_release`, so it has both the asynchronous rst_n path
and a timed path from the counter's falling-edge flops.

rst_n must stay low across at least 4 rising edges of clk_core. A shorter pulse is forbidden, because the core
synchronizer may miss it while the bus synchronizer does not, and that would reset the bus domain alone and leave the
command and response toggles one answer apart. With that minimum, neither domain is ever reset alone. Counting the
first rising edge of clk_core after rst_n rises as edge 1, clk_bus_out has its first rising edge at edge 3, the core
logic runs from edge 18, and bus_req_valid rises at edge 23 at the earliest, with the fetch of the reset-vector line.
From rst_n falling until edge 18 bus_req_valid is low.

Commands cross from core to bus as a toggle with the owner's request held steady until it is answered, and answers cross
back as a toggle, so either domain may sample the other one edge early or late. The bus side loads its request buffer one
bus cycle after it sees a new toggle, because the clock gate's enable must come from a bus-side flop (with the enable taken
straight from the core toggle, simulation showed the gate and the state machine seeing different values at the same edge).

The core side stages each answer on the falling edge and captures it again on the rising edge (`captured_toggle`,
`captured_data`) before the clients see it. Without that second register the staged flops reached the decode stage's
clock-gate enable through the stall logic in half a cycle, and that one path set the period of the whole core (run record
"Finding the baseline period").

Falling-edge flops, all functional and used by every bus read:

| register | domain | flops |
|---|---|---|
| `u_bus_bridge.response_valid_fall`, `response_data_fall` | bus | 65 |
| `u_core.u_bus_port.staged_toggle`, `staged_data` | core | 65 |
| `u_reset_seq.count` | core | 4 |
| `u_core.g_cycle.mcycle` (full only) | core | 64 |

### Macros

| instance | macro | use |
|---|---|---|
| `u_core.u_icache.g_way[W].g_bank[B].u_data` | fakeram7_128x64 | instruction data, way W, sets 32B to 32B+31 |
| `u_core.u_dcache.g_way[W].g_bank[B].u_data` | fakeram7_128x64 | data, way W, sets 32B to 32B+31 |
| `u_core.u_icache.g_tag[W].g_macro25.u_tag` | fakeram7_64x25 | instruction tags (21 bits used) |
| `u_core.u_dcache.g_tag[W].g_macro28.u_tag` | fakeram7_64x28 | data tags (21 bits used) |

The full configuration has W and B in 0 and 1, which makes 8 data and 4 tag macros. The reduced configuration has only
`g_way[0].g_bank[0].u_data` in each cache, with 8 of its 128 words in use. Every macro is read in every cycle (ce_in high).

All four macro types used here have only an empty stub in the platform, so our behavioural models are in `rtl/models/`,
with the LEF's pin names (clk, ce_in, we_in, addr_in, wd_in, rd_out), a one-cycle read, read-before-write and an unknown
output after a cycle without ce_in. The platform's models for the sizes that have one (256x32, 256x34, 64x21, 256x256,
2048x39) OR the write data into the old word instead of replacing it, so a cache built on them would fail any refill of a
used line. That is why those sizes are not used.

## Smoke test

`sw/gen_smoke.py` holds a small RV64IM encoder, the program, and the expected signature, which it computes with Python's
own arithmetic and reference functions for the M instructions, not by running the program. The program writes each result
to an IO word, and the testbench compares the list with the expected one when the program writes 1 to the tohost word.
The program covers ALU and shift operations in 64 and 32 bits, every M instruction including division by zero and
overflow, a counted loop, calls and returns through three functions 2 KiB apart (so they share an instruction cache set),
four data lines 2 KiB apart with partial stores and sign-extending loads (dirty evictions), a load-use pair, an ecall,
translation on through a gigapage and two 4 KiB pages, a load page fault, an interrupt taken while spinning on a flag,
and mcycle. The images `sw/smoke_full.hex` and `sw/smoke_reduced.hex` and their signature files are generated; make
rebuilds them when the generator changes.

| IO word (offset from 1 << (ADDR_W-1)) | write | read |
|---|---|---|
| 0x00 | tohost, ends the test | |
| 0x08 | appends a signature word | |
| 0x10 | 1 raises irq after a random delay, 0 drops it | irq level |

The testbench (`tb/tb_rv64_core.sv`) runs clk_core at 10 ns, or at `+period_ns=` (sign-off gives 1.5 ns). It releases
rst_n 3.7 ns after the 13th rising edge, checks that clk_bus_out runs at twice the core period, changes irq at times
unrelated to either clock, and ends with BENCH PASS or BENCH FAIL. The define GATE_LEVEL, which the bench gets in
sign-off, leaves out the event checks, because they look inside the design. Its memory model has 64 KiB, stalls bus_req_ready about one cycle in eight and answers
reads one to four bus cycles late. It holds bus_req_ready low while rst_n is low and high from the rise of rst_n until
the first request is accepted, and it drops every request and read of an earlier reset. It samples requests on the falling edge of clk_bus_out, so it sees the same values
whichever way the simulator orders the clock tree against the flops. A run passes only if every signature word matches, the
interrupt was requested exactly once, no control output is unknown from the rise of rst_n on, bus_req_valid is low
whenever rst_n is low, the first request after each rise of rst_n is a read of the reset-vector line, and, on RTL, no
request comes before the core logic is released and each of these events
happened at least once: instruction cache refill, data cache write-back and refill, page walk, predicted-taken fetch,
return predicted from the stack, mispredict, interrupt, and an iterative operation.

| target (from the repository root, `make -f tests/cases/rv64_core/rtl.mk TARGET`) | what it runs |
|---|---|
| `smoke-rtl`, `smoke-rtl-reduced` | RTL in Verilator |
| `smoke-rtl-midreset` | reduced RTL in Verilator, with rst_n asserted again after 45 signature words and the image reloaded |
| `smoke-icarus`, `smoke-icarus-reduced` | RTL in Icarus, four-state, with the platform's UDP cell models |
| `smoke-netlist NETLIST=path RV64_NETLIST_CONFIG=full\|reduced` | a flat netlist in Verilator with the ASAP7 combinational models and our SRAM models |
| `smoke-netlist-icarus NETLIST=path RV64_NETLIST_CONFIG=...` | the same in Icarus with all platform cell models |
| `rv64-quick-synth` | a quick yosys synthesis of both configurations into `build/rtl/quick_synth_*` |
| `smoke-quick-netlist`, `smoke-quick-netlist-reduced` | quick synthesis, then `smoke-netlist` on its netlist |
| `smoke-bad-input` | the reduced RTL test against a signature with one corrupted word, which must fail |
| `directed-rtl`, `directed-rtl-reduced` | the directed programs of `sw/gen_directed.py` (traps and redirects, the ITLB after a satp write, R and W checks, ebreak, mscratch, minstret counting and writes, misaligned jump targets, non-canonical addresses), one image each |
| `directed-bad-input` | one directed program against a corrupted expected word, which must fail |
| `powerup-rtl`, `powerup-rtl-reduced` | the smoke test from a random power-up state of every flop, seeds 1 to 5 (`RV64_SEEDS`) |
| `midreset-waiting-rtl-reduced` | rst_n asserted while a read is held off by bus_req_ready, for 4 and 13 core cycles (`RV64_MIDRESET_CYCLES`), then the whole program from the fresh image |

Every target prints a line ending in PASS or FAIL and exits non-zero on failure. `RV64_PLUSARGS=+trace` prints bus
transfers and, on RTL, committed pcs.

Verilator turns the platform's UDP flops into blocking processes, so a flop can see the value its neighbour took at the same
edge (two DFFHQNx1 in series shift as one stage). The Verilator runs therefore take the sequential cells from
`tb/asap7_seq_models.v`, which has the platform's cell names and ports with nonblocking updates. Icarus runs use the
platform's models unchanged.

## Results

Cell counts are from ORFS synthesis (`make synth`, asap7, CORNER=WC, SYNTH_HDL_FRONTEND=slang, DFFHQx4 and DFFLQx4 added
to DONT_USE_CELLS, a 1000 ps clock, default ABC script), and the quick yosys synthesis of `rv64-quick-synth` for
comparison. Flops are split by `tb/count_flops.py`, which follows each clock pin through the clock gates to the two mux
outputs. All counts include the macros.

| figure | full | reduced |
|---|---|---|
| cells, ORFS synthesis of the frozen RTL (d1a3ef0; full at 1700 ps, reduced at 1500 ps, baseline seed 1) | 52,675 | 17,942 |
| cells, ORFS synthesis before the RTL mends (03c7031, 1500 ps) | 51,895 | 16,848 |
| cells, quick synthesis (d1a3ef0) | 38,623 | 13,900 |
| flops | 10,099 | 2,424 |
| core rising / falling | 9,789 / 133 | 2,186 / 69 |
| bus rising / falling | 112 / 65 | 104 / 65 |
| falling-edge share | 1.9% | 5.5% |
| clock gates core / bus | 132 / 1 | 22 / 1 |
| macros | 12 | 2 |

| run | full | reduced |
|---|---|---|
| RTL, Verilator | PASS, 7,231 core cycles | PASS, 10,665 core cycles |
| RTL, Verilator, reset after 45 signature words (`smoke-rtl-midreset`) | not a target | PASS, 18,290 core cycles |
| RTL, Verilator, directed programs (`directed-rtl`, `directed-rtl-reduced`) | PASS, 13 of 13 | PASS, 13 of 13 |
| RTL, Verilator, random power-up, seeds 1 to 5 (`powerup-rtl`, `powerup-rtl-reduced`) | PASS, 5 of 5 | PASS, 5 of 5 |
| RTL, Verilator, reset while a read waits, 4 and 13 cycles | not a target | PASS |
| RTL, Icarus four-state | PASS, 7,351 core cycles | PASS, 10,819 core cycles |
| RTL before the mends, Verilator, `+period_ns=1.5`, plain and mid-reset | PASS, 7,235 and 12,753 core cycles | PASS, 10,713 and 18,296 core cycles |
| sign-off's bench group (`--only bench`), RTL before the mends | PASS | PASS |
| ORFS-synthesis netlist of 861b1e2 (1_2_yosys.v, baseline seed 1 at full size), Verilator | PASS, 7,231 core cycles | PASS, 10,665 core cycles at d1a3ef0 (the baseline-reduced run of CI); not run at 861b1e2 |
| quick-synthesis netlist before the mends, Verilator | PASS | PASS |
| ORFS-synthesis netlist before the mends (1_2_yosys.v), Verilator | PASS | PASS (1.5 ns, plain and mid-reset) |
| quick-synthesis netlist before the mends, Icarus four-state | not run | FAIL, see known issues |
| corrupted signature word (`smoke-bad-input`) | not run | fails as it must |

## Known issues and limits

- The reduced configuration has 17,942 cells after ORFS synthesis of the frozen RTL (16,425 before the capture register and the RTL mends), against a limit of 8,000. The largest parts in a
  hierarchical ORFS synthesis before the mends are the pipeline itself (6,598), the iterative unit (3,257), the ALU (2,465) and the
  register file of 8 registers (2,139). The 64-bit datapath with M alone exceeds the limit, so the limit is not met.
- The four-state gate-level run in Icarus stops at the first bus read, which carries unknown bits in bus_req_addr[3:0].
  The four-state RTL run is clean, so this is taken to be gate-level X pessimism: the unselected clients of the bus
  port (the data cache's word counter and the page walker's registers, which have no reset) reach the synthesized owner
  mux. It is not resolved. A full run of the reduced netlist in Icarus would take about 25 minutes.
- Misaligned loads and stores are not detected and give wrong data. Unknown opcodes execute as no-ops, with no
  illegal-instruction trap. There is no mtval, no PMP, no A extension, and fence.i does not invalidate the instruction cache.
- A jump, branch, mret or trap vector to a pc that is not canonical under Sv39 retires, and the fetch at that pc raises
  an instruction page fault (cause 12) with an invalid address in mepc, so a handler cannot return to mepc plus 4.
- PTE permission bits other than V, R and W, and superpage alignment, are not checked. Physical address bits above ADDR_W are dropped, in Bare mode as in PTEs.
- mcycle cannot be written. mstatus holds only MIE and MPIE, with MPP fixed at machine mode.
- A store that hits a DTLB entry without write permission walks again, and if the PTE was changed without an
  sfence.vma the DTLB can then hold two entries for one page, whose physical page numbers are ORed.
- The return stack is not repaired after a flush, so a wrong-path call or return can cost a later mispredict.
- The instruction cache updates its LRU bit only on refill, so its replacement is round-robin per set.
- Long combinational paths run from the macros' rd_out through the hit compare to the pipeline stall and back into the
  macros' addr_in, because a stall re-reads the same address.
