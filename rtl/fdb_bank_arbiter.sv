// Bank arbiter: background access to the banks that the L1B lookup leaves free
//
// Each cycle the lookup in L1B holds one bank of every way. Of the other banks
// we grant one write (sweeper delete, insert, CPU) and one read (insert,
// sweeper, CPU), and the read waits when it falls on the written bank. Both
// decisions are registered here and drive the ways in L2. Every writer's entry
// is encoded alongside the arbitration, so the registered code word goes to the
// banks as it is. The read comes back from its way in L3 and is decoded here,
// four cycles after its grant.
module fdb_bank_arbiter
  import fdb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_en,

  // L1B lookup
  input  logic                        l1b_read,
  input  logic [WAYS-1:0][INDEX_W-1:0] l1b_index,
  input  logic                        init_active,
  output logic [BANKS-1:0]            bank_free,
  output logic                        l1b_blocks_overdue,

  // Read requests
  input  logic                        ins_rd_req,
  input  logic [ID_W-1:0]             ins_rd_id,
  output logic                        ins_rd_gnt,
  input  logic                        swp_rd_req,
  input  logic [ID_W-1:0]             swp_rd_id,
  output logic                        swp_rd_gnt,
  input  logic                        cpu_rd_req,
  input  logic [ID_W-1:0]             cpu_rd_id,
  output logic                        cpu_rd_gnt,

  // Write requests
  input  logic                        ins_wr_req,
  input  logic [ID_W-1:0]             ins_wr_id,
  input  logic [ENTRY_W-1:0]          ins_wr_entry,
  output logic                        ins_wr_gnt,
  input  logic                        swp_wr_req,
  input  logic [ID_W-1:0]             swp_wr_id,
  input  logic [ENTRY_W-1:0]          swp_wr_entry,
  input  logic                        swp_wr_hold,
  output logic                        swp_wr_gnt,
  input  logic                        cpu_wr_req,
  input  logic [ID_W-1:0]             cpu_wr_id,
  input  logic [ENTRY_W-1:0]          cpu_wr_entry,
  input  logic [CHECK_W-1:0]          cpu_wr_check_flip,
  output logic                        cpu_wr_gnt,

  // Table-write event, one cycle after the grant
  output logic                        tw_q_valid,
  output logic [1:0]                  tw_q_requester,
  output logic [ID_W-1:0]             tw_q_id,
  output logic [ENTRY_W-1:0]          tw_q_entry,

  // L2 bank controls
  output logic                        bg_read_valid,
  output logic [ID_W-1:0]             bg_read_id,
  output logic [RAM_W-1:0]            write_data,
  input  logic [WAYS-1:0][CODE_W-1:0] way_bg_code,

  // Background read data
  output logic                        bg_rsp_valid,
  output logic [1:0]                  bg_rsp_requester,
  output logic [ID_W-1:0]             bg_rsp_id,
  output logic [ENTRY_W-1:0]          bg_rsp_entry,
  output logic [CODE_W-1:0]           bg_rsp_raw,
  output logic                        bg_rsp_corrected,
  output logic                        bg_rsp_uncorrectable,
  output logic [CHECK_W-1:0]          bg_rsp_syndrome
);

  localparam int CPU_URGENT_WAIT = 16;
  localparam int OVERDUE_WAIT = 16;
  localparam int CPU_WRITE_SPACING = 5;
  localparam int BG_STAGES = 4;

  logic [4:0]                      cpu_rd_wait;
  logic [4:0]                      cpu_wr_wait;
  logic [2:0]                      cpu_wr_blocked;
  logic                            cpu_rd_urgent;
  logic                            cpu_wr_urgent;
  logic [4:0]                      swp_rd_wait;
  logic [4:0]                      swp_wr_wait;
  logic [4:0]                      ins_wr_wait;
  logic                            swp_rd_overdue;
  logic                            swp_wr_overdue;
  logic                            ins_wr_overdue;

  logic                            swp_wr_ok;
  logic                            ins_wr_ok;
  logic                            cpu_wr_ok;
  logic                            ins_rd_ok;
  logic                            swp_rd_ok;
  logic                            cpu_rd_ok;
  logic                            ins_rd_first;
  logic                            swp_rd_first;
  logic                            cpu_rd_first;
  logic [REQ_COUNT-1:0]            read_on_write;
  logic [REQ_COUNT-1:0]            write_ok;
  logic [REQ_COUNT-1:0][3:0]       read_bank;
  logic [REQ_COUNT-1:0][3:0]       write_bank;
  logic [REQ_COUNT*REQ_COUNT-1:0]  bank_clash;
  logic [WAYS-1:0]                 lookup_bank;
  logic [REQ_CPU:REQ_SWEEP]        read_free;
  logic [REQ_COUNT-1:0]            write_free;
  logic                            read_granted;
  logic [1:0]                      read_requester;
  logic [ID_W-1:0]                 read_id;

  logic                            tw_valid;
  logic [1:0]                      tw_requester;
  logic [ID_W-1:0]                 tw_id;
  logic [ENTRY_W-1:0]              tw_entry;
  logic [CHECK_W-1:0]              ins_wr_check;
  logic [CHECK_W-1:0]              swp_wr_check;
  logic [CHECK_W-1:0]              cpu_wr_check;
  logic [CHECK_W-1:0]              tw_check;
  logic [CHECK_W-1:0]              tw_q_check;

  logic                            bg_valid [1:BG_STAGES];
  logic [1:0]                      bg_requester [1:BG_STAGES];
  logic [ID_W-1:0]                 bg_id [1:BG_STAGES];
  logic [CODE_W-1:0]               bg_code_any;
  logic [CODE_W-1:0]               bg_code_q;
  logic                            bg_code_enable;
  logic                            bg_code_clk;
  logic                            bg_decode_enable;
  logic                            bg_decode_clk;

  // Banks free of the L1B lookup
  for (genvar way = 0; way < WAYS; way++) begin : lookup_way
    assign lookup_bank[way] = l1b_index[way][INDEX_W-1];
    assign bank_free[2*way] = !init_active && !(l1b_read && !lookup_bank[way]);
    assign bank_free[2*way+1] = !init_active && !(l1b_read && lookup_bank[way]);
  end

  // A request's bank is free unless the lookup reads that bank of its way.
  // We select the lookup's bank bit by the request's way rather than index
  // bank_free, which saves a mux level on the grant path. The insert engine
  // raises its requests only for a bank in bank_free, so its reads and
  // writes skip this check, which takes the engine's own bank_free logic
  // and ours out of series on the grant path.
  assign read_free[REQ_SWEEP] = !init_active
                              && !(l1b_read && lookup_bank[swp_rd_id[ID_W-1:INDEX_W]] == swp_rd_id[INDEX_W-1]);
  assign read_free[REQ_CPU] = !init_active
                            && !(l1b_read && lookup_bank[cpu_rd_id[ID_W-1:INDEX_W]] == cpu_rd_id[INDEX_W-1]);
  assign write_free[REQ_INSERT] = !init_active
                                && !(l1b_read && lookup_bank[ins_wr_id[ID_W-1:INDEX_W]] == ins_wr_id[INDEX_W-1]);
  assign write_free[REQ_SWEEP] = !init_active
                               && !(l1b_read && lookup_bank[swp_wr_id[ID_W-1:INDEX_W]] == swp_wr_id[INDEX_W-1]);
  assign write_free[REQ_CPU] = !init_active
                             && !(l1b_read && lookup_bank[cpu_wr_id[ID_W-1:INDEX_W]] == cpu_wr_id[INDEX_W-1]);

  // Write grant
  assign cpu_wr_urgent = cpu_wr_wait >= 5'(CPU_URGENT_WAIT);
  assign swp_wr_ok = swp_wr_req && !swp_wr_hold && write_free[REQ_SWEEP];
  assign ins_wr_ok = ins_wr_req;
  assign cpu_wr_ok = cpu_wr_req && cpu_wr_blocked == '0 && write_free[REQ_CPU];

  assign cpu_wr_gnt = cpu_wr_ok && (cpu_wr_urgent || (!swp_wr_ok && !ins_wr_ok));
  assign swp_wr_gnt = swp_wr_ok && !(cpu_wr_ok && cpu_wr_urgent);
  assign ins_wr_gnt = ins_wr_ok && !swp_wr_ok && !(cpu_wr_ok && cpu_wr_urgent);

  assign tw_valid = swp_wr_gnt | ins_wr_gnt | cpu_wr_gnt;
  assign tw_requester = ({2{ins_wr_gnt}} & 2'(REQ_INSERT))
                      | ({2{swp_wr_gnt}} & 2'(REQ_SWEEP))
                      | ({2{cpu_wr_gnt}} & 2'(REQ_CPU));
  assign tw_id = ({ID_W{swp_wr_gnt}} & swp_wr_id)
               | ({ID_W{ins_wr_gnt}} & ins_wr_id)
               | ({ID_W{cpu_wr_gnt}} & cpu_wr_id);
  assign tw_entry = ({ENTRY_W{swp_wr_gnt}} & swp_wr_entry)
                  | ({ENTRY_W{ins_wr_gnt}} & ins_wr_entry)
                  | ({ENTRY_W{cpu_wr_gnt}} & cpu_wr_entry);

  // Read grant, in parallel with the write. A read waits when its bank is
  // that of any write that could be granted, not only the one that is, and
  // it does not pass to the next reader. Both keep the grant path short.
  assign cpu_rd_urgent = cpu_rd_wait >= 5'(CPU_URGENT_WAIT);
  assign ins_rd_ok = ins_rd_req;
  assign swp_rd_ok = swp_rd_req && read_free[REQ_SWEEP];
  assign cpu_rd_ok = cpu_rd_req && read_free[REQ_CPU];

  assign cpu_rd_first = cpu_rd_ok && (cpu_rd_urgent || (!ins_rd_ok && !swp_rd_ok));
  assign ins_rd_first = ins_rd_ok && !(cpu_rd_ok && cpu_rd_urgent);
  assign swp_rd_first = swp_rd_ok && !ins_rd_ok && !(cpu_rd_ok && cpu_rd_urgent);

  assign write_ok[REQ_INSERT] = ins_wr_ok;
  assign write_ok[REQ_SWEEP] = swp_wr_ok;
  assign write_ok[REQ_CPU] = cpu_wr_ok;

  assign read_bank[REQ_INSERT] = ins_rd_id[ID_W-1:INDEX_W-1];
  assign read_bank[REQ_SWEEP] = swp_rd_id[ID_W-1:INDEX_W-1];
  assign read_bank[REQ_CPU] = cpu_rd_id[ID_W-1:INDEX_W-1];
  assign write_bank[REQ_INSERT] = ins_wr_id[ID_W-1:INDEX_W-1];
  assign write_bank[REQ_SWEEP] = swp_wr_id[ID_W-1:INDEX_W-1];
  assign write_bank[REQ_CPU] = cpu_wr_id[ID_W-1:INDEX_W-1];

  // At most one reader is first, so each reader checks only its own bank
  // against the writes, in parallel with the read priority.
  for (genvar reader = 0; reader < REQ_COUNT; reader++) begin : read_clash
    for (genvar writer = 0; writer < REQ_COUNT; writer++) begin : write_clash
      assign bank_clash[reader*REQ_COUNT + writer] = write_ok[writer] && read_bank[reader] == write_bank[writer];
    end

    assign read_on_write[reader] = bank_clash[reader*REQ_COUNT +: REQ_COUNT] != '0;
  end

  assign ins_rd_gnt = ins_rd_first && !read_on_write[REQ_INSERT];
  assign swp_rd_gnt = swp_rd_first && !read_on_write[REQ_SWEEP];
  assign cpu_rd_gnt = cpu_rd_first && !read_on_write[REQ_CPU];

  // The read's id and requester are picked by priority alone, without the
  // clash check, since every user qualifies them with the read's valid bit.
  assign read_granted = ins_rd_gnt | swp_rd_gnt | cpu_rd_gnt;
  assign read_requester = ({2{ins_rd_first}} & 2'(REQ_INSERT))
                        | ({2{swp_rd_first}} & 2'(REQ_SWEEP))
                        | ({2{cpu_rd_first}} & 2'(REQ_CPU));
  assign read_id = ({ID_W{ins_rd_first}} & ins_rd_id)
                 | ({ID_W{swp_rd_first}} & swp_rd_id)
                 | ({ID_W{cpu_rd_first}} & cpu_rd_id);

  // Overdue background work. A request that has waited 16 cycles and is
  // refused again because the L1B lookup holds its bank asks the lookup
  // front to retain that lookup. Insert reads are left out, since they
  // always name a free bank.
  assign swp_rd_overdue = swp_rd_wait >= 5'(OVERDUE_WAIT);
  assign swp_wr_overdue = swp_wr_wait >= 5'(OVERDUE_WAIT);
  assign ins_wr_overdue = ins_wr_wait >= 5'(OVERDUE_WAIT);

  assign l1b_blocks_overdue = l1b_read
                            && ((swp_rd_overdue && swp_rd_req && !read_free[REQ_SWEEP])
                                || (cpu_rd_urgent && cpu_rd_req && !read_free[REQ_CPU])
                                || (swp_wr_overdue && swp_wr_req && !write_free[REQ_SWEEP])
                                || (ins_wr_overdue && ins_wr_req && !write_free[REQ_INSERT])
                                || (cpu_wr_urgent && cpu_wr_req && !write_free[REQ_CPU]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swp_rd_wait <= '0;
      swp_wr_wait <= '0;
      ins_wr_wait <= '0;
    end else begin
      if (!swp_rd_req || swp_rd_gnt) begin
        swp_rd_wait <= '0;
      end else if (!swp_rd_overdue) begin
        swp_rd_wait <= swp_rd_wait + 1'b1;
      end

      if (!swp_wr_req || swp_wr_gnt) begin
        swp_wr_wait <= '0;
      end else if (!swp_wr_overdue) begin
        swp_wr_wait <= swp_wr_wait + 1'b1;
      end

      if (!ins_wr_req || ins_wr_gnt) begin
        ins_wr_wait <= '0;
      end else if (!ins_wr_overdue) begin
        ins_wr_wait <= ins_wr_wait + 1'b1;
      end
    end
  end

  // CPU wait and write spacing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpu_rd_wait <= '0;
      cpu_wr_wait <= '0;
      cpu_wr_blocked <= '0;
    end else begin
      if (!cpu_rd_req || cpu_rd_gnt) begin
        cpu_rd_wait <= '0;
      end else if (!cpu_rd_urgent) begin
        cpu_rd_wait <= cpu_rd_wait + 1'b1;
      end

      if (!cpu_wr_req || cpu_wr_gnt) begin
        cpu_wr_wait <= '0;
      end else if (!cpu_wr_urgent) begin
        cpu_wr_wait <= cpu_wr_wait + 1'b1;
      end

      if (cpu_wr_gnt) begin
        cpu_wr_blocked <= 3'(CPU_WRITE_SPACING);
      end else if (cpu_wr_blocked != '0) begin
        cpu_wr_blocked <= cpu_wr_blocked - 1'b1;
      end
    end
  end

  // Write data, L2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tw_q_valid <= 1'b0;
    end else begin
      tw_q_valid <= tw_valid;
    end
  end

  // Check bits of every writer. The requesters' entries come from flops, so
  // the encoders run in parallel with the arbitration and only the grant
  // select lies between them and the write word register.
  fdb_ecc_encode u_encode_insert (
    .entry (ins_wr_entry),
    .check (ins_wr_check)
  );

  fdb_ecc_encode u_encode_sweep (
    .entry (swp_wr_entry),
    .check (swp_wr_check)
  );

  fdb_ecc_encode u_encode_cpu (
    .entry (cpu_wr_entry),
    .check (cpu_wr_check)
  );

  assign tw_check = ({CHECK_W{swp_wr_gnt}} & swp_wr_check)
                  | ({CHECK_W{ins_wr_gnt}} & ins_wr_check)
                  | ({CHECK_W{cpu_wr_gnt}} & (cpu_wr_check ^ cpu_wr_check_flip));

  // With no grant the AND-OR select gives zero, which is the code word that
  // the table initialization writes.
  always_ff @(posedge clk) begin
    tw_q_requester <= tw_requester;
    tw_q_id <= tw_id;
    tw_q_entry <= tw_entry;
    tw_q_check <= tw_check;
  end

  assign write_data = {{(RAM_W-CODE_W){1'b0}}, tw_q_check, tw_q_entry};

  // Background read tracking, one stage a cycle after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= BG_STAGES; stage++) begin
        bg_valid[stage] <= 1'b0;
      end
    end else begin
      bg_valid[1] <= read_granted;
      for (int stage = 2; stage <= BG_STAGES; stage++) begin
        bg_valid[stage] <= bg_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    bg_requester[1] <= read_requester;
    bg_id[1] <= read_id;
    for (int stage = 2; stage <= BG_STAGES; stage++) begin
      bg_requester[stage] <= bg_requester[stage-1];
      bg_id[stage] <= bg_id[stage-1];
    end
  end

  assign bg_read_valid = bg_valid[1];
  assign bg_read_id = bg_id[1];

  // Background read data: only the way that was read drives its bus
  always_comb begin
    bg_code_any = '0;
    for (int way = 0; way < WAYS; way++) begin
      bg_code_any = bg_code_any | way_bg_code[way];
    end
  end

  // The read data register and the decode's first stage load only behind a
  // granted read, in its third and fourth cycles. Their outputs between reads
  // are never used, since every requester takes bg_rsp_* only with
  // bg_rsp_valid.
  assign bg_code_enable = bg_valid[2];
  assign bg_decode_enable = bg_valid[3];

  fdb_clock_gate u_bg_code_gate (
    .clk     (clk),
    .en      (bg_code_enable),
    .test_en (test_en),
    .gclk    (bg_code_clk)
  );

  fdb_clock_gate u_bg_decode_gate (
    .clk     (clk),
    .en      (bg_decode_enable),
    .test_en (test_en),
    .gclk    (bg_decode_clk)
  );

  always_ff @(posedge bg_code_clk) begin
    bg_code_q <= bg_code_any;
  end

  fdb_ecc_decode u_decode (
    .clk           (bg_decode_clk),
    .code          (bg_code_q),
    .raw           (bg_rsp_raw),
    .syndrome      (bg_rsp_syndrome),
    .flip          (),
    .entry         (bg_rsp_entry),
    .corrected     (bg_rsp_corrected),
    .uncorrectable (bg_rsp_uncorrectable)
  );

  assign bg_rsp_valid = bg_valid[BG_STAGES];
  assign bg_rsp_requester = bg_requester[BG_STAGES];
  assign bg_rsp_id = bg_id[BG_STAGES];

endmodule
