// Five-stage in-order RV64IM pipeline (IF ID EX MEM WB) in machine mode, with
// Sv39 translation switched on by satp. Branches resolve in EX against the
// prediction made in IF. MEM is the commit point, where loads, stores, CSR
// accesses, traps and interrupts are handled, and WB only writes registers.
module rv_core #(
  parameter int              ADDR_W       = 32,
  parameter int              NUM_REGS     = 32,
  parameter int              IC_WAYS      = 2,
  parameter int              IC_SETS      = 64,
  parameter int              IC_TAG_MACRO = 25,
  parameter int              DC_WAYS      = 2,
  parameter int              DC_SETS      = 64,
  parameter int              DC_TAG_MACRO = 28,
  parameter int              ITLB_ENTRIES = 8,
  parameter int              DTLB_ENTRIES = 8,
  parameter int              BTB_ENTRIES  = 32,
  parameter int              BHT_ENTRIES  = 256,
  parameter int              RAS_DEPTH    = 4,
  parameter int              BTB_TAG_W    = 8,
  parameter bit              FAST_SHIFT   = 1,
  parameter bit              HAS_CYCLE    = 1,
  parameter logic [38:0]     RESET_PC     = '0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_fall,
  input  logic              scan_en,
  input  logic              irq,

  output logic              command_toggle,
  output logic              command_write,
  output logic [ADDR_W-1:0] command_addr,
  output logic [63:0]       command_wdata,
  output logic [7:0]        command_wstrb,
  input  logic              response_toggle,
  input  logic [63:0]       response_data
);

  localparam int VA_W      = 39;
  localparam int RegBits   = $clog2(NUM_REGS);
  localparam int PpnW      = ADDR_W - 12;
  localparam int IcSetBits = $clog2(IC_SETS);
  localparam int DcSetBits = $clog2(DC_SETS);
  localparam int IcWayBits = IC_WAYS > 1 ? $clog2(IC_WAYS) : 1;
  localparam int DcWayBits = DC_WAYS > 1 ? $clog2(DC_WAYS) : 1;
  localparam int IcTagW    = ADDR_W - 5 - IcSetBits;
  localparam int DcTagW    = ADDR_W - 5 - DcSetBits;

  localparam logic [3:0] AluAdd = 4'd0, AluSub = 4'd1, AluSll = 4'd2, AluSlt = 4'd3,
                         AluSltu = 4'd4, AluXor = 4'd5, AluSrl = 4'd6, AluSra = 4'd7,
                         AluOr = 4'd8, AluAnd = 4'd9, AluPassB = 4'd10;

  localparam logic [3:0] CauseMisaligned = 4'd0, CauseBreakpoint = 4'd3, CauseFetchFault = 4'd12,
                         CauseLoadFault = 4'd13, CauseStoreFault = 4'd15, CauseEcall = 4'd11,
                         CauseExternal = 4'd11;

  // Pipeline control
  logic mem_redirect;
  logic [VA_W-1:0] mem_redirect_pc;
  logic mem_redirect_bad;
  logic ex_redirect;
  logic [VA_W-1:0] ex_redirect_pc;
  logic redirect;
  logic [VA_W-1:0] redirect_pc;
  logic mem_done;
  logic ex_advance;
  logic id_advance;
  logic if_deliver;
  logic translate;
  logic tlb_flush;

  assign redirect    = mem_redirect || ex_redirect;
  assign redirect_pc = mem_redirect ? mem_redirect_pc : ex_redirect_pc;

  // Bus port clients: 0 data cache, 1 page walker, 2 instruction cache
  logic [2:0]          bus_request;
  logic [2:0]          bus_request_write;
  logic [3*ADDR_W-1:0] bus_request_addr;
  logic [3*64-1:0]     bus_request_wdata;
  logic [3*8-1:0]      bus_request_wstrb;
  logic [2:0]          bus_done;
  logic [63:0]         bus_rdata;

  rv_bus_port #(.ADDR_W(ADDR_W), .CLIENTS(3)) u_bus_port (
    .clk            (clk),
    .rst            (rst),
    .rst_fall       (rst_fall),
    .request        (bus_request),
    .request_write  (bus_request_write),
    .request_addr   (bus_request_addr),
    .request_wdata  (bus_request_wdata),
    .request_wstrb  (bus_request_wstrb),
    .done           (bus_done),
    .rdata          (bus_rdata),
    .command_toggle (command_toggle),
    .command_write  (command_write),
    .command_addr   (command_addr),
    .command_wdata  (command_wdata),
    .command_wstrb  (command_wstrb),
    .response_toggle(response_toggle),
    .response_data  (response_data)
  );

  // Page walker
  logic            satp_mode;
  logic [PpnW-1:0] satp_ppn;
  logic            walk_inst_request, walk_data_request, walk_data_write;
  logic [26:0]     walk_inst_vpn, walk_data_vpn;
  logic            walk_inst_done, walk_data_done, walk_fault;
  logic [PpnW-1:0] walk_ppn;
  logic [1:0]      walk_permit;

  assign translate = satp_mode;

  rv_ptw #(.ADDR_W(ADDR_W)) u_ptw (
    .clk         (clk),
    .rst         (rst),
    .root_ppn    (satp_ppn),
    .inst_request(walk_inst_request),
    .inst_vpn    (walk_inst_vpn),
    .data_request(walk_data_request),
    .data_vpn    (walk_data_vpn),
    .data_write  (walk_data_write),
    .inst_done   (walk_inst_done),
    .data_done   (walk_data_done),
    .fault       (walk_fault),
    .result_ppn  (walk_ppn),
    .result_permit(walk_permit),
    .bus_request (bus_request[1]),
    .bus_addr    (bus_request_addr[1*ADDR_W +: ADDR_W]),
    .bus_done    (bus_done[1]),
    .bus_rdata   (bus_rdata)
  );

  assign bus_request_write[1]         = 1'b0;
  assign bus_request_wdata[1*64 +: 64] = '0;
  assign bus_request_wstrb[1*8 +: 8]   = '0;

  // ==========================================================================
  // Fetch
  // ==========================================================================
  localparam logic [1:0] FetchIdle = 2'd0, FetchWalk = 2'd1, FetchRefill = 2'd2;

  logic [VA_W-1:0]      pc_f, pc_f_next;
  logic                 pc_f_bad, pc_f_next_bad;
  logic                 fetch_read_ok;
  logic [1:0]           fetch_state;
  logic                 fetch_fault_pending;
  logic                 fetch_walk_stale;
  logic                 fetch_walk_bad;
  logic [26:0]          fetch_walk_vpn;
  logic [ADDR_W-6:0]    refill_line;
  logic [IcSetBits-1:0] refill_set;
  logic [IcWayBits-1:0] refill_way;
  logic [1:0]           refill_word;

  logic            itlb_hit;
  logic [PpnW-1:0] itlb_ppn;

  rv_tlb #(.ENTRIES(ITLB_ENTRIES), .PPN_W(PpnW)) u_itlb (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .flush     (tlb_flush),
    .lookup_vpn      (pc_f[38:12]),
    .lookup_canonical(!pc_f_bad),
    .lookup_need     (2'b00),
    .lookup_hit      (itlb_hit),
    .lookup_ppn      (itlb_ppn),
    .fill            (fetch_state == FetchWalk && walk_inst_done && !walk_fault && !fetch_walk_stale),
    .fill_vpn        (fetch_walk_vpn),
    .fill_ppn        (walk_ppn),
    .fill_permit     (walk_permit)
  );

  logic [ADDR_W-1:0] fetch_pa;

  assign fetch_pa = translate ? {itlb_ppn, pc_f[11:0]} : pc_f[ADDR_W-1:0];

  // Instruction cache
  logic                     ic_data_write;
  logic [IcSetBits-1:0]     ic_set;
  logic [1:0]               ic_word;
  logic [IC_WAYS*64-1:0]    ic_data;
  logic                     ic_tag_write;
  logic [IC_WAYS*IcTagW-1:0] ic_tags;
  logic [IC_WAYS-1:0]       ic_valid;
  logic [IcWayBits-1:0]     ic_lru;
  logic [IcSetBits-1:0]     ic_state_set;
  logic [IC_WAYS-1:0]       ic_way_hit;
  logic [IcWayBits-1:0]     ic_hit_way;
  logic                     ic_fill;

  assign ic_data_write = fetch_state == FetchRefill && bus_done[2];
  assign ic_fill       = ic_data_write && refill_word == 2'd3;
  assign ic_tag_write  = ic_fill;
  assign ic_set        = ic_data_write ? refill_set : pc_f_next[5 +: IcSetBits];
  assign ic_word       = ic_data_write ? refill_word : pc_f_next[4:3];
  assign ic_state_set  = fetch_state == FetchIdle ? pc_f[5 +: IcSetBits] : refill_set;

  rv_cache_array #(
    .WAYS(IC_WAYS), .SETS(IC_SETS), .TAG_W(IcTagW), .TAG_MACRO(IC_TAG_MACRO)
  ) u_icache (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .data_write(ic_data_write),
    .data_way  (refill_way),
    .data_set  (ic_set),
    .data_word (ic_word),
    .data_wdata(bus_rdata),
    .data_rdata(ic_data),
    .tag_write (ic_tag_write),
    .tag_way   (refill_way),
    .tag_set   (ic_set),
    .tag_wdata (refill_line[ADDR_W-6 -: IcTagW]),
    .tag_rdata (ic_tags),
    .state_set (ic_state_set),
    .valid     (ic_valid),
    .dirty     (),
    .lru       (ic_lru),
    .fill      (ic_fill),
    .mark_dirty(1'b0),
    .touch     (ic_fill),
    .state_way (refill_way)
  );

  always_comb begin
    ic_hit_way = '0;
    for (int way = 0; way < IC_WAYS; way++) begin
      ic_way_hit[way] = ic_valid[way] && ic_tags[way*IcTagW +: IcTagW] == fetch_pa[ADDR_W-1 -: IcTagW];
      if (ic_way_hit[way]) ic_hit_way = IcWayBits'(way);
    end
  end

  logic        fetch_translated;
  logic        fetch_hit;
  logic        fetch_fault_slot;
  logic        fetch_valid;
  logic [63:0] fetch_word;
  logic [31:0] fetch_inst;

  assign fetch_translated = !translate || itlb_hit;
  assign fetch_hit        = fetch_state == FetchIdle && fetch_read_ok && fetch_translated && |ic_way_hit;
  assign fetch_fault_slot = fetch_state == FetchIdle && fetch_fault_pending;
  assign fetch_valid      = fetch_hit || fetch_fault_slot;
  assign fetch_word       = ic_data[ic_hit_way*64 +: 64];
  assign fetch_inst       = pc_f[2] ? fetch_word[63:32] : fetch_word[31:0];

  // Prediction
  logic            predict_taken;
  logic [VA_W-1:0] predict_target;
  logic            update_predictor;
  logic [VA_W-1:0] update_pc;
  logic [1:0]      update_kind;
  logic            update_taken;
  logic [VA_W-1:0] update_target;

  rv_predictor #(
    .VA_W(VA_W), .BTB_ENTRIES(BTB_ENTRIES), .BHT_ENTRIES(BHT_ENTRIES), .RAS_DEPTH(RAS_DEPTH),
    .BTB_TAG_W(BTB_TAG_W)
  ) u_predictor (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .fetch_pc      (pc_f),
    .predict_taken (predict_taken),
    .predict_target(predict_target),
    .fetch_deliver (if_deliver && fetch_hit),
    .update        (update_predictor),
    .update_pc     (update_pc),
    .update_kind   (update_kind),
    .update_taken  (update_taken),
    .update_target (update_target)
  );

  logic id_ready;
  logic fetch_predict_taken;

  assign fetch_predict_taken = predict_taken && fetch_hit;
  assign if_deliver = fetch_valid && id_ready && !redirect;

  always_comb begin
    if (redirect) pc_f_next = redirect_pc;
    else if (if_deliver) pc_f_next = fetch_predict_taken ? predict_target : pc_f + VA_W'(4);
    else pc_f_next = pc_f;
  end

  // Only MEM redirects to a non-canonical pc, and fetch stays there until the trap
  assign pc_f_next_bad = mem_redirect ? mem_redirect_bad : (pc_f_bad && !ex_redirect);

  // Miss handling
  logic [IcWayBits-1:0] fetch_victim;

  always_comb begin
    fetch_victim = ic_lru;
    for (int way = IC_WAYS - 1; way >= 0; way--)
      if (!ic_valid[way]) fetch_victim = IcWayBits'(way);
  end

  assign walk_inst_request = fetch_state == FetchWalk && !fetch_walk_bad;
  assign walk_inst_vpn     = fetch_walk_vpn;

  assign bus_request[2]                = fetch_state == FetchRefill;
  assign bus_request_write[2]          = 1'b0;
  assign bus_request_addr[2*ADDR_W +: ADDR_W] = {refill_line, refill_word, 3'b000};
  assign bus_request_wdata[2*64 +: 64] = '0;
  assign bus_request_wstrb[2*8 +: 8]   = '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pc_f                <= RESET_PC;
      pc_f_bad            <= 1'b0;
      fetch_read_ok       <= 1'b0;
      fetch_state         <= FetchIdle;
      fetch_fault_pending <= 1'b0;
      fetch_walk_stale    <= 1'b0;
    end else begin
      pc_f          <= pc_f_next;
      pc_f_bad      <= pc_f_next_bad;
      fetch_read_ok <= !ic_data_write;
      if (redirect || if_deliver) fetch_fault_pending <= 1'b0;
      case (fetch_state)
        FetchIdle: if (fetch_read_ok && !fetch_fault_pending && !redirect) begin
          if (!fetch_translated) begin
            fetch_state      <= FetchWalk;
            fetch_walk_vpn   <= pc_f[38:12];
            fetch_walk_bad   <= pc_f_bad;
            fetch_walk_stale <= 1'b0;
          end else if (!(|ic_way_hit)) begin
            fetch_state <= FetchRefill;
            refill_line <= fetch_pa[ADDR_W-1:5];
            refill_set  <= pc_f[5 +: IcSetBits];
            refill_way  <= fetch_victim;
            refill_word <= 2'd0;
          end
        end
        FetchWalk: begin
          if (redirect) fetch_walk_stale <= 1'b1;
          if (walk_inst_done || fetch_walk_bad) begin
            fetch_state <= FetchIdle;
            if ((walk_fault || fetch_walk_bad) && !fetch_walk_stale && !redirect) fetch_fault_pending <= 1'b1;
          end
        end
        FetchRefill: if (bus_done[2]) begin
          refill_word <= refill_word + 2'd1;
          if (refill_word == 2'd3) fetch_state <= FetchIdle;
        end
        default: fetch_state <= FetchIdle;
      endcase
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================
  logic            id_valid;
  logic [VA_W-1:0] id_pc;
  logic            id_pc_bad;
  logic [31:0]     id_inst;
  logic            id_fault;

  always_ff @(posedge clk) begin
    if (rst || redirect) id_valid <= 1'b0;
    else if (if_deliver) id_valid <= 1'b1;
    else if (id_advance) id_valid <= 1'b0;
  end

  logic clk_decode;

  tc_clock_gate u_gate_decode (.clk(clk), .enable(if_deliver), .scan_en(scan_en), .clk_gated(clk_decode));

  always_ff @(posedge clk_decode) begin
    id_pc             <= pc_f;
    id_pc_bad         <= pc_f_bad;
    id_inst           <= fetch_hit ? fetch_inst : 32'h0000_0013;
    id_fault          <= !fetch_hit;
  end

  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic [4:0]  rd_field, rs1_field, rs2_field;
  logic [31:0] imm_i, imm_s, imm_b, imm_u, imm_j;

  assign opcode    = id_inst[6:0];
  assign funct3    = id_inst[14:12];
  assign rd_field  = id_inst[11:7];
  assign rs1_field = id_inst[19:15];
  assign rs2_field = id_inst[24:20];
  assign imm_i = {{20{id_inst[31]}}, id_inst[31:20]};
  assign imm_s = {{20{id_inst[31]}}, id_inst[31:25], id_inst[11:7]};
  assign imm_b = {{19{id_inst[31]}}, id_inst[31], id_inst[7], id_inst[30:25], id_inst[11:8], 1'b0};
  assign imm_u = {id_inst[31:12], 12'b0};
  assign imm_j = {{11{id_inst[31]}}, id_inst[31], id_inst[19:12], id_inst[20], id_inst[30:21], 1'b0};

  logic [3:0]  dec_alu_op;
  logic        dec_word, dec_src_a_pc, dec_src_b_imm;
  logic [31:0] dec_imm;
  logic [1:0]  dec_iterative;
  logic        dec_write, dec_uses_rs1, dec_uses_rs2;
  logic        dec_branch, dec_jal, dec_jalr, dec_load, dec_store, dec_muldiv;
  logic        dec_csr, dec_csr_write, dec_ecall, dec_ebreak, dec_mret, dec_sfence;
  logic [1:0]  dec_kind;
  logic [3:0]  op_alu;

  // funct3 to ALU operation
  always_comb begin
    case (funct3)
      3'b000:  op_alu = AluAdd;
      3'b001:  op_alu = AluSll;
      3'b010:  op_alu = AluSlt;
      3'b011:  op_alu = AluSltu;
      3'b100:  op_alu = AluXor;
      3'b101:  op_alu = id_inst[30] ? AluSra : AluSrl;
      3'b110:  op_alu = AluOr;
      default: op_alu = AluAnd;
    endcase
  end

  logic rd_is_link, rs1_is_link;

  assign rd_is_link  = rd_field == 5'd1 || rd_field == 5'd5;
  assign rs1_is_link = rs1_field == 5'd1 || rs1_field == 5'd5;

  always_comb begin
    dec_alu_op    = AluAdd;
    dec_word      = 1'b0;
    dec_src_a_pc  = 1'b0;
    dec_src_b_imm = 1'b1;
    dec_imm       = imm_i;
    dec_write     = 1'b0;
    dec_uses_rs1  = 1'b0;
    dec_uses_rs2  = 1'b0;
    dec_branch    = 1'b0;
    dec_jal       = 1'b0;
    dec_jalr      = 1'b0;
    dec_load      = 1'b0;
    dec_store     = 1'b0;
    dec_muldiv    = 1'b0;
    dec_csr       = 1'b0;
    dec_csr_write = 1'b0;
    dec_ecall     = 1'b0;
    dec_ebreak    = 1'b0;
    dec_mret      = 1'b0;
    dec_sfence    = 1'b0;
    dec_kind      = 2'd1;
    dec_iterative = 2'd0;
    case (opcode)
      7'b0110111: begin
        dec_alu_op = AluPassB;
        dec_imm    = imm_u;
        dec_write  = 1'b1;
      end
      7'b0010111: begin
        dec_src_a_pc = 1'b1;
        dec_imm      = imm_u;
        dec_write    = 1'b1;
      end
      7'b1101111: begin
        dec_jal   = 1'b1;
        dec_imm   = imm_j;
        dec_write = 1'b1;
        dec_kind  = rd_is_link ? 2'd2 : 2'd1;
      end
      7'b1100111: begin
        dec_jalr     = 1'b1;
        dec_write    = 1'b1;
        dec_uses_rs1 = 1'b1;
        dec_kind     = rd_is_link ? 2'd2 : (rs1_is_link && rd_field == 5'd0 ? 2'd3 : 2'd1);
      end
      7'b1100011: begin
        dec_branch    = 1'b1;
        dec_alu_op    = AluSub;
        dec_imm       = imm_b;
        dec_src_b_imm = 1'b0;
        dec_uses_rs1  = 1'b1;
        dec_uses_rs2  = 1'b1;
        dec_kind      = 2'd0;
      end
      7'b0000011: begin
        dec_load     = 1'b1;
        dec_write    = 1'b1;
        dec_uses_rs1 = 1'b1;
      end
      7'b0100011: begin
        dec_store    = 1'b1;
        dec_imm      = imm_s;
        dec_uses_rs1 = 1'b1;
        dec_uses_rs2 = 1'b1;
      end
      7'b0010011, 7'b0011011: begin
        dec_alu_op   = op_alu;
        dec_word     = opcode[3];
        dec_write    = 1'b1;
        dec_uses_rs1 = 1'b1;
        if (!FAST_SHIFT && funct3[1:0] == 2'b01) begin
          dec_muldiv    = 1'b1;
          dec_iterative = 2'd2;
        end
      end
      7'b0110011, 7'b0111011: begin
        dec_alu_op    = (funct3 == 3'b000 && id_inst[30]) ? AluSub : op_alu;
        dec_word      = opcode[3];
        dec_src_b_imm = 1'b0;
        dec_write     = 1'b1;
        dec_uses_rs1  = 1'b1;
        dec_uses_rs2  = 1'b1;
        dec_muldiv    = id_inst[25];
        dec_iterative = {1'b0, funct3[2]};
        if (!FAST_SHIFT && !id_inst[25] && funct3[1:0] == 2'b01) begin
          dec_muldiv    = 1'b1;
          dec_iterative = 2'd2;
        end
      end
      7'b1110011: begin
        // The ALU passes the CSR operand, rs1 or the zero-extended immediate
        dec_alu_op = funct3[2] ? AluPassB : AluOr;
        dec_imm    = funct3[2] ? {27'b0, rs1_field} : 32'b0;
        if (funct3 != 3'b000) begin
          dec_csr       = 1'b1;
          dec_csr_write = funct3[1:0] == 2'b01 || rs1_field != 5'd0;
          dec_write     = 1'b1;
          dec_uses_rs1  = !funct3[2];
        end else if (id_inst[31:25] == 7'b0001001) begin
          dec_sfence = 1'b1;
        end else if (id_inst[31:20] == 12'h000) begin
          dec_ecall = 1'b1;
        end else if (id_inst[31:20] == 12'h001) begin
          dec_ebreak = 1'b1;
        end else if (id_inst[31:20] == 12'h302) begin
          dec_mret = 1'b1;
        end
      end
      default: ;
    endcase
    if (id_fault) begin
      dec_write    = 1'b0;
      dec_uses_rs1 = 1'b0;
      dec_uses_rs2 = 1'b0;
    end
  end

  // Register file
  logic              wb_valid;
  logic [RegBits-1:0] wb_rd;
  logic [63:0]       wb_data;
  logic [63:0]       id_rs1_value, id_rs2_value;

  rv_regfile #(.NUM_REGS(NUM_REGS)) u_regfile (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_enable(wb_valid),
    .write_index (wb_rd),
    .write_data  (wb_data),
    .read_index_a(rs1_field[RegBits-1:0]),
    .read_index_b(rs2_field[RegBits-1:0]),
    .read_data_a (id_rs1_value),
    .read_data_b (id_rs2_value)
  );

  // Load-use hazard
  logic               ex_valid, ex_late, ex_write;
  logic [RegBits-1:0] ex_rd;
  logic               load_use;
  logic               ex_ready;

  logic               mem_valid, mem_write, mem_late;
  logic [RegBits-1:0] mem_rd;

  // A load or CSR read has no result to forward until it leaves MEM
  assign load_use = (ex_valid && ex_late && ex_write && ex_rd != '0 &&
                     ((dec_uses_rs1 && ex_rd == rs1_field[RegBits-1:0]) ||
                      (dec_uses_rs2 && ex_rd == rs2_field[RegBits-1:0]))) ||
                    (mem_valid && mem_late && mem_write && !mem_done && mem_rd != '0 &&
                     ((dec_uses_rs1 && mem_rd == rs1_field[RegBits-1:0]) ||
                      (dec_uses_rs2 && mem_rd == rs2_field[RegBits-1:0])));
  assign id_advance = id_valid && !load_use && (!ex_valid || ex_advance);
  assign id_ready   = !id_valid || id_advance;

  // ==========================================================================
  // Execute
  // ==========================================================================
  logic [VA_W-1:0]    ex_pc;
  logic               ex_pc_bad;
  logic [3:0]         ex_alu_op;
  logic               ex_word, ex_src_a_pc, ex_src_b_imm;
  logic [31:0]        ex_imm;
  logic [1:0]         ex_iterative;
  logic               ex_arithmetic;
  logic [RegBits-1:0] ex_rs1, ex_rs2;
  logic [63:0]        ex_rs1_value, ex_rs2_value;
  logic               ex_branch, ex_jal, ex_jalr, ex_load, ex_store, ex_muldiv;
  logic               ex_csr, ex_csr_write, ex_ecall, ex_ebreak, ex_mret, ex_sfence, ex_fault;
  logic [2:0]         ex_funct3;
  logic [11:0]        ex_csr_addr;
  logic [1:0]         ex_kind;
  logic [63:0]        forward_a, forward_b;

  always_ff @(posedge clk) begin
    if (rst || mem_redirect) ex_valid <= 1'b0;
    else if (id_advance && !ex_redirect) ex_valid <= 1'b1;
    else if (ex_advance || ex_redirect) ex_valid <= 1'b0;
  end

  logic clk_execute;

  tc_clock_gate u_gate_execute (.clk(clk), .enable(id_advance), .scan_en(scan_en), .clk_gated(clk_execute));

  always_ff @(posedge clk_execute) begin
      ex_pc             <= id_pc;
      ex_pc_bad         <= id_pc_bad;
      ex_rs1_value      <= id_rs1_value;
      ex_rs2_value      <= id_rs2_value;
      ex_alu_op         <= dec_alu_op;
      ex_word           <= dec_word;
      ex_src_a_pc       <= dec_src_a_pc;
      ex_src_b_imm      <= dec_src_b_imm;
      ex_imm            <= dec_imm;
      ex_write          <= dec_write && rd_field[RegBits-1:0] != '0;
      ex_late           <= dec_load || dec_csr;
      ex_rd             <= rd_field[RegBits-1:0];
      ex_rs1            <= dec_uses_rs1 ? rs1_field[RegBits-1:0] : '0;
      ex_rs2            <= dec_uses_rs2 ? rs2_field[RegBits-1:0] : '0;
      ex_branch         <= dec_branch;
      ex_jal            <= dec_jal;
      ex_jalr           <= dec_jalr;
      ex_load           <= dec_load;
      ex_store          <= dec_store;
      ex_muldiv         <= dec_muldiv;
      ex_csr            <= dec_csr;
      ex_csr_write      <= dec_csr_write;
      ex_ecall          <= dec_ecall;
      ex_ebreak         <= dec_ebreak;
      ex_mret           <= dec_mret;
      ex_sfence         <= dec_sfence;
      ex_fault          <= id_fault;
      ex_funct3         <= funct3;
      ex_csr_addr       <= id_inst[31:20];
      ex_kind           <= dec_kind;
      ex_iterative      <= dec_iterative;
      ex_arithmetic     <= id_inst[30];
  end

  // Forwarding
  logic [63:0]        mem_result;

  always_comb begin
    forward_a = ex_rs1_value;
    forward_b = ex_rs2_value;
    if (wb_valid && wb_rd == ex_rs1 && ex_rs1 != '0) forward_a = wb_data;
    if (wb_valid && wb_rd == ex_rs2 && ex_rs2 != '0) forward_b = wb_data;
    if (mem_valid && mem_write && mem_rd == ex_rs1 && ex_rs1 != '0) forward_a = mem_result;
    if (mem_valid && mem_write && mem_rd == ex_rs2 && ex_rs2 != '0) forward_b = mem_result;
  end

  logic [63:0] operand_a, operand_b, alu_result;
  logic        alu_equal, alu_less, alu_less_unsigned;

  assign operand_a = ex_src_a_pc ? {{25{ex_pc[VA_W-1]}}, ex_pc} : forward_a;
  assign operand_b = ex_src_b_imm ? {{32{ex_imm[31]}}, ex_imm} : forward_b;

  rv_alu u_alu (
    .op           (ex_alu_op),
    .word         (ex_word),
    .a            (operand_a),
    .b            (operand_b),
    .result       (alu_result),
    .equal        (alu_equal),
    .less         (alu_less),
    .less_unsigned(alu_less_unsigned)
  );

  // Branch resolution
  logic            condition;
  logic            taken;
  logic [VA_W-1:0] target, link, actual_next, predicted_next;

  always_comb begin
    case (ex_funct3)
      3'b000:  condition = alu_equal;
      3'b001:  condition = !alu_equal;
      3'b100:  condition = alu_less;
      3'b101:  condition = !alu_less;
      3'b110:  condition = alu_less_unsigned;
      default: condition = !alu_less_unsigned;
    endcase
  end

  assign taken          = ex_jal || ex_jalr || (ex_branch && condition);
  assign target         = ((ex_jalr ? forward_a[VA_W-1:0] : ex_pc) + VA_W'($signed(ex_imm))) & ~VA_W'(ex_jalr);
  assign link           = ex_pc + VA_W'(4);
  assign actual_next    = taken ? target : link;

  // Checks on the next pc, acted on in MEM
  logic misaligned, target_bad, next_bad;

  assign misaligned = taken && target[1];
  assign target_bad = ex_jalr ? !(&alu_result[63:VA_W-1] || !(|alu_result[63:VA_W-1]))
                              : ex_pc[VA_W-1] == ex_imm[31] && target[VA_W-1] != ex_pc[VA_W-1];
  assign next_bad   = taken ? target_bad : !ex_pc[VA_W-1] && link[VA_W-1];

  // Fetch is in order, so the prediction made for EX is the pc behind it
  assign predicted_next = id_valid ? id_pc : pc_f;

  assign ex_redirect    = ex_valid && ex_advance && actual_next != predicted_next && !mem_redirect;
  assign ex_redirect_pc = actual_next;

  assign update_predictor = ex_valid && ex_advance && !mem_redirect && (ex_branch || ex_jal || ex_jalr);
  assign update_pc        = ex_pc;
  assign update_kind      = ex_kind;
  assign update_taken     = taken;
  assign update_target    = target;

  // Multiply and divide
  logic        muldiv_busy, muldiv_done;
  logic [63:0] muldiv_result;

  rv_muldiv u_muldiv (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .start     (ex_valid && ex_muldiv && !muldiv_busy && !mem_redirect),
    .abort     (mem_redirect),
    .accept    (ex_advance),
    .kind      (ex_iterative),
    .funct3    (ex_funct3),
    .arithmetic(ex_arithmetic),
    .word      (ex_word),
    .a         (operand_a),
    .b         (operand_b),
    .busy   (muldiv_busy),
    .done   (muldiv_done),
    .result (muldiv_result)
  );

  assign ex_ready   = !ex_muldiv || muldiv_done;
  assign ex_advance = ex_valid && ex_ready && mem_done;

  logic [63:0] ex_result;

  always_comb begin
    if (ex_jal || ex_jalr) ex_result = {{25{link[VA_W-1]}}, link};
    else if (ex_muldiv) ex_result = muldiv_result;
    else ex_result = alu_result;
  end

  // ==========================================================================
  // Memory
  // ==========================================================================
  logic [VA_W-1:0] mem_pc;
  logic [63:0]     mem_wdata;
  logic            mem_pc_bad;
  logic            mem_load, mem_store, mem_csr, mem_csr_write, mem_ecall, mem_ebreak, mem_mret, mem_sfence, mem_fault;
  logic            mem_misaligned, mem_next_bad;
  logic [2:0]      mem_funct3;
  logic [11:0]     mem_csr_addr;
  logic            mem_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_valid <= 1'b0;
      mem_first <= 1'b0;
    end else begin
      mem_first <= ex_advance && !mem_redirect;
      if (ex_advance && !mem_redirect) mem_valid <= 1'b1;
      else if (mem_done) mem_valid <= 1'b0;
    end
  end

  logic clk_memory;

  tc_clock_gate u_gate_memory (.clk(clk), .enable(ex_advance), .scan_en(scan_en), .clk_gated(clk_memory));

  always_ff @(posedge clk_memory) begin
        mem_pc       <= ex_pc;
        mem_pc_bad   <= ex_pc_bad;
        mem_result   <= ex_result;
        mem_wdata    <= forward_b;
        mem_write    <= ex_write;
        mem_late     <= ex_late;
        mem_rd       <= ex_rd;
        mem_load     <= ex_load;
        mem_store    <= ex_store;
        mem_csr      <= ex_csr;
        mem_csr_write <= ex_csr_write;
        mem_ecall    <= ex_ecall;
        mem_ebreak   <= ex_ebreak;
        mem_misaligned <= misaligned;
        mem_next_bad <= next_bad;
        mem_mret     <= ex_mret;
        mem_sfence   <= ex_sfence;
        mem_fault    <= ex_fault;
        mem_funct3   <= ex_funct3;
        mem_csr_addr <= ex_csr_addr;
  end

  // Translation
  logic            dtlb_hit;
  logic [PpnW-1:0] dtlb_ppn;
  logic            mem_access;
  logic            mem_translated;
  logic [ADDR_W-1:0] mem_pa;
  logic            mem_uncached;
  logic            mem_canonical;

  assign mem_canonical = &mem_result[63:VA_W-1] || !(|mem_result[63:VA_W-1]);

  localparam logic [2:0] DataIdle = 3'd0, DataStore = 3'd1, DataWalk = 3'd2, DataWriteback = 3'd3,
                         DataRefill = 3'd4, DataReread = 3'd5, DataUncached = 3'd6;

  logic [2:0] data_state;

  rv_tlb #(.ENTRIES(DTLB_ENTRIES), .PPN_W(PpnW)) u_dtlb (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .flush     (tlb_flush),
    .lookup_vpn      (mem_result[38:12]),
    .lookup_canonical(mem_canonical),
    .lookup_need     ({mem_store, !mem_store}),
    .lookup_hit      (dtlb_hit),
    .lookup_ppn      (dtlb_ppn),
    .fill            (data_state == DataWalk && walk_data_done && !walk_fault),
    .fill_vpn        (mem_result[38:12]),
    .fill_ppn        (walk_ppn),
    .fill_permit     (walk_permit)
  );

  assign mem_access     = mem_valid && (mem_load || mem_store);
  assign mem_translated = !translate || dtlb_hit;
  assign mem_pa         = translate ? {dtlb_ppn, mem_result[11:0]} : mem_result[ADDR_W-1:0];
  assign mem_uncached   = mem_pa[ADDR_W-1];

  // Data cache
  logic                      dc_data_write;
  logic [DcWayBits-1:0]      dc_way;
  logic [DcSetBits-1:0]      dc_set;
  logic [1:0]                dc_word;
  logic [63:0]               dc_wdata;
  logic [DC_WAYS*64-1:0]     dc_data;
  logic                      dc_tag_write;
  logic [DC_WAYS*DcTagW-1:0] dc_tags;
  logic [DC_WAYS-1:0]        dc_valid, dc_dirty;
  logic [DcWayBits-1:0]      dc_lru;
  logic                      dc_fill, dc_mark_dirty, dc_touch;
  logic [DC_WAYS-1:0]        dc_way_hit;
  logic [DcWayBits-1:0]      dc_hit_way;
  logic                      dc_read_ok;
  logic [DcWayBits-1:0]      data_way;
  logic [1:0]                data_word;
  logic                      data_primed;
  logic [DcTagW-1:0]         victim_tag;
  logic                      interrupt_take;
  logic                      present_mem;
  logic [ADDR_W-1:0]         ex_pa_index;

  assign ex_pa_index = alu_result[ADDR_W-1:0];

  rv_cache_array #(
    .WAYS(DC_WAYS), .SETS(DC_SETS), .TAG_W(DcTagW), .TAG_MACRO(DC_TAG_MACRO)
  ) u_dcache (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .data_write(dc_data_write),
    .data_way  (dc_way),
    .data_set  (dc_set),
    .data_word (dc_word),
    .data_wdata(dc_wdata),
    .data_rdata(dc_data),
    .tag_write (dc_tag_write),
    .tag_way   (data_way),
    .tag_set   (dc_set),
    .tag_wdata (mem_pa[ADDR_W-1 -: DcTagW]),
    .tag_rdata (dc_tags),
    .state_set (mem_result[5 +: DcSetBits]),
    .valid     (dc_valid),
    .dirty     (dc_dirty),
    .lru       (dc_lru),
    .fill      (dc_fill),
    .mark_dirty(dc_mark_dirty),
    .touch     (dc_touch),
    .state_way (dc_way)
  );

  always_comb begin
    dc_hit_way = '0;
    for (int way = 0; way < DC_WAYS; way++) begin
      dc_way_hit[way] = dc_valid[way] && dc_tags[way*DcTagW +: DcTagW] == mem_pa[ADDR_W-1 -: DcTagW];
      if (dc_way_hit[way]) dc_hit_way = DcWayBits'(way);
    end
  end

  logic [DcWayBits-1:0] data_victim;

  always_comb begin
    data_victim = dc_lru;
    for (int way = DC_WAYS - 1; way >= 0; way--)
      if (!dc_valid[way]) data_victim = DcWayBits'(way);
  end

  // Store lanes, replicated so that the strobes pick the bytes
  logic [63:0] store_shifted, byte_mask, load_raw, load_value, old_word;
  logic [7:0]  store_strobe;

  always_comb begin
    case (mem_funct3[1:0])
      2'b00: begin
        store_strobe  = 8'h01;
        store_shifted = {8{mem_wdata[7:0]}};
      end
      2'b01: begin
        store_strobe  = 8'h03;
        store_shifted = {4{mem_wdata[15:0]}};
      end
      2'b10: begin
        store_strobe  = 8'h0f;
        store_shifted = {2{mem_wdata[31:0]}};
      end
      default: begin
        store_strobe  = 8'hff;
        store_shifted = mem_wdata;
      end
    endcase
    store_strobe = store_strobe << mem_result[2:0];
    for (int lane = 0; lane < 8; lane++) byte_mask[lane*8 +: 8] = {8{store_strobe[lane]}};
  end

  // Load lanes, for naturally aligned accesses only
  logic [7:0]  load_byte0, load_byte1;
  logic [15:0] load_half1;
  logic        load_sign;

  assign old_word   = dc_data[data_way*64 +: 64];
  assign load_raw   = data_state == DataUncached ? bus_rdata : dc_data[dc_hit_way*64 +: 64];
  assign load_byte0 = load_raw[{mem_result[2:0], 3'b000} +: 8];
  assign load_byte1 = load_raw[{mem_result[2:1], 4'b1000} +: 8];
  assign load_half1 = mem_result[2] ? load_raw[63:48] : load_raw[31:16];

  always_comb begin
    case (mem_funct3[1:0])
      2'b00:   load_sign = load_byte0[7];
      2'b01:   load_sign = load_byte1[7];
      default: load_sign = load_half1[15];
    endcase
    load_sign  = load_sign && !mem_funct3[2];
    load_value = {{48{load_sign}}, {8{load_sign}}, load_byte0};
    if (mem_funct3[1:0] != 2'b00) load_value[15:8] = load_byte1;
    if (mem_funct3[1]) load_value[31:16] = load_half1;
    if (mem_funct3[1:0] == 2'b11) load_value[63:32] = load_raw[63:32];
  end

  // Data cache control
  logic data_hit;
  logic data_complete;
  logic data_fault;

  assign data_hit = dc_read_ok && |dc_way_hit;

  always_comb begin
    present_mem   = 1'b0;
    dc_data_write = 1'b0;
    dc_tag_write  = 1'b0;
    dc_fill       = 1'b0;
    dc_mark_dirty = 1'b0;
    dc_touch      = 1'b0;
    dc_way        = data_way;
    dc_word       = data_word;
    dc_wdata      = bus_rdata;
    data_complete = 1'b0;
    data_fault    = 1'b0;
    case (data_state)
      DataIdle: begin
        if (mem_access && mem_translated && !mem_uncached && (mem_store || !dc_read_ok))
          present_mem = 1'b1;
        if (mem_access && !interrupt_take && mem_translated && !mem_uncached && data_hit && mem_load) begin
          data_complete = 1'b1;
          dc_touch      = 1'b1;
          dc_way        = dc_hit_way;
        end
        dc_word = present_mem ? mem_result[4:3] : ex_pa_index[4:3];
      end
      DataStore: begin
        present_mem   = 1'b1;
        dc_data_write = 1'b1;
        dc_mark_dirty = 1'b1;
        dc_touch      = 1'b1;
        dc_word       = mem_result[4:3];
        dc_wdata      = (old_word & ~byte_mask) | (store_shifted & byte_mask);
        data_complete = 1'b1;
      end
      DataWalk: begin
        dc_word = ex_pa_index[4:3];
        if (!mem_canonical || (walk_data_done && walk_fault)) begin
          data_complete = 1'b1;
          data_fault    = 1'b1;
        end
      end
      DataWriteback: present_mem = 1'b1;
      DataRefill: begin
        present_mem = 1'b1;
        if (bus_done[0]) begin
          dc_data_write = 1'b1;
          if (data_word == 2'd3) begin
            dc_tag_write = 1'b1;
            dc_fill      = 1'b1;
          end
        end
      end
      DataReread: begin
        present_mem = 1'b1;
        dc_word     = mem_result[4:3];
      end
      DataUncached: begin
        data_complete = bus_done[0];
        dc_word       = ex_pa_index[4:3];
      end
      default: ;
    endcase
  end

  assign dc_set = present_mem ? mem_result[5 +: DcSetBits] : ex_pa_index[5 +: DcSetBits];
  assign walk_data_request = data_state == DataWalk && mem_canonical;
  assign walk_data_vpn     = mem_result[38:12];
  assign walk_data_write   = mem_store;

  // Bus client 0
  always_comb begin
    bus_request[0]               = 1'b0;
    bus_request_write[0]         = 1'b0;
    bus_request_addr[0 +: ADDR_W] = {mem_pa[ADDR_W-1:5], data_word, 3'b000};
    bus_request_wdata[0 +: 64]   = old_word;
    bus_request_wstrb[0 +: 8]    = 8'hff;
    case (data_state)
      DataWriteback: begin
        bus_request[0]                = data_primed;
        bus_request_write[0]          = 1'b1;
        bus_request_addr[0 +: ADDR_W] = {victim_tag, mem_result[5 +: DcSetBits], data_word, 3'b000};
      end
      DataRefill: bus_request[0] = 1'b1;
      DataUncached: begin
        bus_request[0]                = 1'b1;
        bus_request_write[0]          = mem_store;
        bus_request_addr[0 +: ADDR_W] = {mem_pa[ADDR_W-1:3], 3'b000};
        bus_request_wdata[0 +: 64]    = store_shifted;
        bus_request_wstrb[0 +: 8]     = store_strobe;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_state  <= DataIdle;
      dc_read_ok  <= 1'b0;
      data_primed <= 1'b0;
    end else begin
      dc_read_ok <= present_mem ? (!dc_data_write && !mem_done) : ex_advance;
      case (data_state)
        DataIdle: if (mem_access && !interrupt_take) begin
          if (!mem_translated) begin
            data_state <= DataWalk;
          end else if (mem_uncached) begin
            data_state <= DataUncached;
          end else if (dc_read_ok) begin
            if (data_hit && mem_store) begin
              data_state <= DataStore;
              data_way   <= dc_hit_way;
            end else if (!data_hit) begin
              data_way    <= data_victim;
              data_word   <= 2'd0;
              victim_tag  <= dc_tags[data_victim*DcTagW +: DcTagW];
              data_primed <= 1'b0;
              data_state  <= dc_valid[data_victim] && dc_dirty[data_victim] ? DataWriteback : DataRefill;
            end
          end
        end
        DataStore: data_state <= DataIdle;
        DataWalk: if (walk_data_done || !mem_canonical) data_state <= DataIdle;
        DataWriteback: begin
          data_primed <= 1'b1;
          if (bus_done[0]) begin
            data_word   <= data_word + 2'd1;
            data_primed <= 1'b0;
            if (data_word == 2'd3) data_state <= DataRefill;
          end
        end
        DataRefill: if (bus_done[0]) begin
          data_word <= data_word + 2'd1;
          if (data_word == 2'd3) data_state <= DataReread;
        end
        DataReread: data_state <= DataIdle;
        DataUncached: if (bus_done[0]) data_state <= DataIdle;
        default: data_state <= DataIdle;
      endcase
    end
  end

  // ==========================================================================
  // CSRs and traps
  // ==========================================================================
  logic            mstatus_mie, mstatus_mpie, mie_meie;
  logic [VA_W-1:0] mtvec, mepc;
  logic            mtvec_bad, mepc_bad;
  logic            mcause_interrupt;
  logic [3:0]      mcause_code;
  logic [63:0]     mscratch;
  logic [63:0]     mcycle, minstret;
  logic [63:0]     csr_old, csr_new;
  logic            csr_write;
  logic            exception;
  logic [3:0]      exception_cause;
  logic            trap;
  logic            mem_commit;

  // Cycle counter on the falling edge
  if (HAS_CYCLE) begin : g_cycle
    always_ff @(negedge clk) begin
      if (rst_fall) mcycle <= '0;
      else mcycle <= mcycle + 64'd1;
    end
  end else begin : g_no_cycle
    assign mcycle = '0;
  end

  // A write to minstret overrides the writing instruction's own count
  always_ff @(posedge clk) begin
    if (rst) minstret <= '0;
    else if (csr_write && mem_csr_addr == 12'hb02) minstret <= csr_new;
    else if (mem_commit) minstret <= minstret + 64'd1;
  end

  always_comb begin
    case (mem_csr_addr)
      12'h300: csr_old = {51'b0, 2'b11, 3'b0, mstatus_mpie, 3'b0, mstatus_mie, 3'b0};
      12'h304: csr_old = {52'b0, mie_meie, 11'b0};
      12'h305: csr_old = {{25{mtvec[VA_W-1] ^ mtvec_bad}}, mtvec};
      12'h340: csr_old = mscratch;
      12'h341: csr_old = {{25{mepc[VA_W-1] ^ mepc_bad}}, mepc};
      12'h342: csr_old = {mcause_interrupt, 59'b0, mcause_code};
      12'h344: csr_old = {52'b0, irq, 11'b0};
      12'h180: csr_old = {satp_mode, 3'b000, 16'b0, 44'(satp_ppn)};
      12'hb00,
      12'hc00: csr_old = mcycle;
      12'hb02,
      12'hc02: csr_old = minstret;
      default: csr_old = '0;
    endcase
    case (mem_funct3[1:0])
      2'b01:   csr_new = mem_result;
      2'b10:   csr_new = csr_old | mem_result;
      default: csr_new = csr_old & ~mem_result;
    endcase
  end

  assign interrupt_take  = mem_valid && mem_first && mstatus_mie && mie_meie && irq;
  assign exception       = mem_valid && (mem_fault || mem_ecall || mem_ebreak || mem_misaligned || data_fault);
  assign exception_cause = mem_fault ? CauseFetchFault : (mem_ecall ? CauseEcall :
                           (mem_ebreak ? CauseBreakpoint : (mem_misaligned ? CauseMisaligned :
                           (mem_store ? CauseStoreFault : CauseLoadFault))));
  assign trap            = interrupt_take || exception;
  assign mem_done        = !mem_valid || trap || !mem_access || data_complete;
  assign mem_commit      = mem_valid && mem_done && !trap;
  // csrrs and csrrc with x0, and their immediate forms with 0, only read
  assign csr_write       = mem_commit && mem_csr && mem_csr_write;
  assign tlb_flush       = (csr_write && mem_csr_addr == 12'h180) || (mem_commit && mem_sfence);

  // A next pc that is not canonical under Sv39 is refetched from MEM, marked,
  // so that its fetch faults
  assign mem_redirect    = trap || (mem_commit && (mem_mret || (translate && mem_next_bad))) || tlb_flush;
  always_comb begin
    if (trap) begin
      mem_redirect_pc  = mtvec;
      mem_redirect_bad = translate && mtvec_bad;
    end else if (mem_mret) begin
      mem_redirect_pc  = mepc;
      mem_redirect_bad = translate && mepc_bad;
    end else begin
      mem_redirect_pc  = mem_pc + VA_W'(4);
      mem_redirect_bad = translate && mem_next_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mstatus_mie      <= 1'b0;
      mstatus_mpie     <= 1'b0;
      mie_meie         <= 1'b0;
      satp_mode        <= 1'b0;
      satp_ppn         <= '0;
      mtvec            <= '0;
      mtvec_bad        <= 1'b0;
      mepc             <= '0;
      mepc_bad         <= 1'b0;
      mcause_interrupt <= 1'b0;
      mcause_code      <= '0;
    end else if (trap) begin
      mepc             <= mem_pc;
      mepc_bad         <= mem_pc_bad;
      mcause_interrupt <= interrupt_take;
      mcause_code      <= interrupt_take ? CauseExternal : exception_cause;
      mstatus_mpie     <= mstatus_mie;
      mstatus_mie      <= 1'b0;
    end else if (mem_commit && mem_mret) begin
      mstatus_mie  <= mstatus_mpie;
      mstatus_mpie <= 1'b1;
    end else if (csr_write) begin
      case (mem_csr_addr)
        12'h300: begin
          mstatus_mie  <= csr_new[3];
          mstatus_mpie <= csr_new[7];
        end
        12'h304: mie_meie <= csr_new[11];
        12'h305: begin
          mtvec     <= {csr_new[VA_W-1:2], 2'b00};
          mtvec_bad <= !(&csr_new[63:VA_W-1] || !(|csr_new[63:VA_W-1]));
        end
        12'h341: begin
          mepc     <= {csr_new[VA_W-1:2], 2'b00};
          mepc_bad <= !(&csr_new[63:VA_W-1] || !(|csr_new[63:VA_W-1]));
        end
        12'h342: begin
          mcause_interrupt <= csr_new[63];
          mcause_code      <= csr_new[3:0];
        end
        12'h180: begin
          satp_mode <= csr_new[63:60] == 4'd8;
          satp_ppn  <= csr_new[PpnW-1:0];
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk)
    if (csr_write && mem_csr_addr == 12'h340) mscratch <= csr_new;

  // ==========================================================================
  // Write back
  // ==========================================================================
  // WB holds while MEM is busy, so that EX can keep forwarding from it
  logic clk_writeback;

  tc_clock_gate u_gate_writeback (.clk(clk), .enable(mem_done || rst), .scan_en(scan_en), .clk_gated(clk_writeback));

  always_ff @(posedge clk_writeback) begin
    if (rst) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= mem_commit && mem_write;
      wb_rd    <= mem_rd;
      wb_data  <= mem_csr ? csr_old : (mem_load ? load_value : mem_result);
    end
  end

endmodule
