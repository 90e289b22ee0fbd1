// Forwarding table slice: 4,096 entries with learning and aging, and the sensor
module hearne_fdb
  import fdb_pkg::*;
#(
  parameter int CAM_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aresetn,
  input  logic         aclken,

  // Lookup request and response, south edge
  input  logic         lkp_valid,
  input  logic [63:0]  lkp_key,
  input  logic         lkp_learn,
  input  logic [23:0]  lkp_src_result,
  input  logic [7:0]   lkp_tag,
  output logic         lkp_ready,
  output logic         rsp_valid,
  output logic         rsp_hit,
  output logic [23:0]  rsp_result,
  output logic [7:0]   rsp_tag,

  // Pass-through, west in, east out
  input  logic         pt_in_valid,
  input  logic [511:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [511:0] pt_out_data,

  // AXI4-Lite, north edge
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // Test, north edge
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Sensor alarm, north edge, unregistered
  output logic         ts_alarm
);

  localparam int CAM_AW = $clog2(CAM_DEPTH);

  // Resets
  logic                         core_rst_n;
  logic                         axi_rst_n;
  logic                         core_rst_edge_n;
  logic                         axi_rst_edge_n;

  // Table initialization
  logic                         init_active;
  logic [WORD_AW-1:0]           init_word;
  logic                         init_done;

  // Lookup pipeline
  logic                         l1_valid;
  logic [KEY_W-1:0]             l1_key;
  logic                         cam_hit;
  logic [RESULT_W-1:0]          cam_result;
  logic                         l1b_read;
  logic [WAYS-1:0][INDEX_W-1:0] l1b_index;
  logic                         l2_read;
  logic [WAYS-1:0][INDEX_W-1:0] l2_index;
  logic [KEY_W-1:0]             l3_key;
  logic                         l5_valid;
  logic [KEY_W-1:0]             l5_key;
  logic                         l5_learn;
  logic [RESULT_W-1:0]          l5_src_result;
  logic [TAG_W-1:0]             l5_tag;
  logic [WAYS-1:0][INDEX_W-1:0] l5_index;
  logic                         l5_coalesced;
  logic [1:0]                   l5_source;
  logic                         l5_retain;
  logic                         l5_from_retained;
  logic                         l1b_blocks_overdue;
  logic                         l5_cam_hit;
  logic [RESULT_W-1:0]          l5_cam_result;

  // Way results
  logic [WAYS-1:0][CODE_W-1:0]   way_bg_code;
  logic [WAYS-1:0]               way_hit;
  logic [WAYS-1:0]               way_static;
  logic [WAYS-1:0][RESULT_W-1:0] way_result;
  logic [WAYS-1:0]               way_free;
  logic [WAYS-1:0]               way_corrected;
  logic [WAYS-1:0]               way_uncorrectable;
  logic [WAYS-1:0][CHECK_W-1:0]  way_syndrome;

  // Lookup events
  logic                         l6_valid;
  logic [KEY_W-1:0]             l6_key;
  logic                         cam_l6_match;
  logic                         l6_learn_req;
  logic [RESULT_W-1:0]          l6_src_result;
  logic [WAYS-1:0]              l6_free_mask;
  logic [WAYS-1:0][INDEX_W-1:0] l6_index;
  logic                         hit_update;
  logic [ID_W-1:0]              hit_update_id;
  logic [3:0]                   l6_ecc_corrected_count;
  logic [3:0]                   l6_ecc_uncorrectable_count;
  logic                         l6_ecc_error;
  logic [ID_W-1:0]              l6_ecc_id;
  logic                         l6_ecc_uncorrectable;
  logic [CHECK_W-1:0]           l6_ecc_syndrome;

  // Bank arbiter
  logic [BANKS-1:0]             bank_free;
  logic                         ins_rd_req;
  logic [ID_W-1:0]              ins_rd_id;
  logic                         ins_rd_gnt;
  logic                         swp_rd_req;
  logic [ID_W-1:0]              swp_rd_id;
  logic                         swp_rd_gnt;
  logic                         cpu_rd_req;
  logic [ID_W-1:0]              cpu_rd_id;
  logic                         cpu_rd_gnt;
  logic                         ins_wr_req;
  logic [ID_W-1:0]              ins_wr_id;
  logic [ENTRY_W-1:0]           ins_wr_entry;
  logic                         ins_wr_gnt;
  logic                         swp_wr_req;
  logic [ID_W-1:0]              swp_wr_id;
  logic [ENTRY_W-1:0]           swp_wr_entry;
  logic                         swp_wr_hold;
  logic                         swp_wr_gnt;
  logic                         cpu_wr_req;
  logic [ID_W-1:0]              cpu_wr_id;
  logic [ENTRY_W-1:0]           cpu_wr_entry;
  logic [CHECK_W-1:0]           cpu_wr_check_flip;
  logic                         cpu_wr_gnt;
  logic                         tw_q_valid;
  logic [1:0]                   tw_q_requester;
  logic [ID_W-1:0]              tw_q_id;
  logic [ENTRY_W-1:0]           tw_q_entry;
  logic                         bg_read_valid;
  logic [ID_W-1:0]              bg_read_id;
  logic [RAM_W-1:0]             write_data;
  logic                         bg_rsp_valid;
  logic [1:0]                   bg_rsp_requester;
  logic [ID_W-1:0]              bg_rsp_id;
  logic [ENTRY_W-1:0]           bg_rsp_entry;
  logic [CODE_W-1:0]            bg_rsp_raw;
  logic                         bg_rsp_corrected;
  logic                         bg_rsp_uncorrectable;
  logic [CHECK_W-1:0]           bg_rsp_syndrome;

  // Learn queue and pending CAM
  logic                         head_valid;
  logic [KEY_W-1:0]             head_key;
  logic [RESULT_W-1:0]          head_result;
  logic [WAYS-1:0]              head_mask;
  logic [WAYS-1:0]              head_exact;
  logic [WAYS-1:0][INDEX_W-1:0] head_index;
  logic                         head_pop;
  logic                         learn_queued;
  logic                         drop_full;
  logic                         drop_duplicate;
  logic [5:0]                   queue_level;
  logic                         queue_full;
  logic                         cam_alloc;
  logic                         alloc_slot;
  logic                         alloc_exact;
  logic [ID_W-1:0]              alloc_id;
  logic                         free_valid;
  logic [CAM_AW-1:0]            free_entry;
  logic                         reclaim_valid;
  logic [CAM_AW-1:0]            reclaim_entry;
  logic                         reclaim_load;
  logic [CAM_AW-1:0]            slot_entry;
  logic [WAYS-1:0][INDEX_W-1:0] load_index;
  logic [WAYS-1:0]              load_conflict;
  logic [WAYS-1:0][INDEX_W-1:0] held_index;
  logic [WAYS-1:0]              held_conflict;
  logic [WAYS-1:0]              head_conflict;
  logic                         claim_done;
  logic [ID_W-1:0]              claim_id;
  logic                         write_valid;
  logic [ID_W-1:0]              write_id;
  logic                         write_done;
  logic                         select_reclaim;
  logic [KEY_W-1:0]             reclaim_key;
  logic [WAYS-1:0]              reclaim_mask;
  logic [KEY_W-1:0]             candidate_key;
  logic [RESULT_W-1:0]          candidate_result;
  logic                         verify_failed;
  logic [4:0]                   cam_level;
  logic                         insert_done;
  logic                         bucket_full;

  // Sweeper and hit-and-stale memory
  logic                         sweep_read;
  logic [HS_AW-1:0]             sweep_word;
  logic                         sweep_rsp_valid;
  logic [HS_W/2-1:0]            sweep_candidates;
  logic [HS_W/2-1:0]            sweep_touched;
  logic                         sweep_restore;
  logic [ID_W-1:0]              sweep_restore_id;
  logic                         aged_delete;
  logic [2:0]                   aged_way;
  logic                         delete_cancelled;
  logic                         sweep_skip;

  // Registers and table commands
  logic                         reg_wr_valid;
  logic [15:0]                  reg_wr_addr;
  logic [31:0]                  reg_wr_data;
  logic [3:0]                   reg_wr_strb;
  logic [3:0]                   reg_wr_tag;
  logic                         reg_wr_command;
  logic [15:0]                  reg_rd_addr;
  logic [31:0]                  reg_rd_data;
  logic                         learn_en;
  logic                         sweep_en;
  logic [15:0]                  sweep_interval;
  logic [15:0]                  timeout_cycles;
  logic                         cmd_valid;
  logic [1:0]                   cmd_op;
  logic [ID_W-1:0]              cmd_index;
  logic [KEY_W-1:0]             cmd_key;
  logic [RESULT_W-1:0]          cmd_result;
  logic                         cmd_valid_bit;
  logic                         cmd_static_bit;
  logic [CHECK_W-1:0]           cmd_check_flip;
  logic [3:0]                   cmd_tag;
  logic                         cmd_busy;
  logic                         done_valid;
  logic [3:0]                   done_tag;
  logic                         done_error;
  logic                         cpu_timeout;
  logic [KEY_W-1:0]             rd_key;
  logic [RESULT_W-1:0]          rd_result;
  logic                         rd_valid_bit;
  logic                         rd_static_bit;
  logic [CHECK_W-1:0]           rd_check;
  logic                         rd_corrected;
  logic                         rd_uncorrectable;
  logic [CHECK_W-1:0]           rd_syndrome;
  logic [WAYS*INDEX_W-1:0]      hash_index;

  // Sensor
  logic                         ts_enable;
  logic [3:0]                   ts_trim;
  logic [9:0]                   ts_temp;
  logic [7:0]                   ts_droop;
  logic                         ts_valid;
  logic                         ts_alarm_sync;
  logic                         ts_clk;
  logic                         sensor_en;
  logic [3:0]                   sensor_trim;
  logic [9:0]                   sensor_temp;
  logic [7:0]                   sensor_droop;
  logic                         sensor_valid;
  logic                         sensor_alarm;

  // The flow stitches the scan chains.
  assign scan_out = '0;

  // Resets
  fdb_reset_sync u_rst_sync_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  fdb_reset_sync u_rst_sync_axi (
    .clk       (clk),
    .rst_in_n  (aresetn),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_n)
  );

  // AXI edge copies of both resets
  // The AXI port must be idle at the AXI edge before a reset enters. When
  // the cycle before the entry has aclken low, that edge comes one cycle
  // before the synchronizer output falls, so the port takes its own copy of
  // each pin, whose second stage loads only at AXI edges. The port outputs
  // that it gates then still change only at AXI edges.
  fdb_edge_sync u_rst_edge_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .load      (aclken),
    .rst_out_n (core_rst_edge_n)
  );

  fdb_edge_sync u_rst_edge_axi (
    .clk       (clk),
    .rst_in_n  (aresetn),
    .test_mode (test_mode),
    .load      (aclken),
    .rst_out_n (axi_rst_edge_n)
  );

  // Table initialization
  fdb_table_init u_table_init (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .init_active (init_active),
    .init_word   (init_word),
    .init_done   (init_done)
  );

  assign lkp_ready = init_done;

  // Lookup path
  fdb_lookup_front u_lookup_front (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_en            (scan_en),
    .lkp_ready          (lkp_ready),
    .lkp_valid          (lkp_valid),
    .lkp_key            (lkp_key),
    .lkp_learn          (lkp_learn),
    .lkp_src_result     (lkp_src_result),
    .lkp_tag            (lkp_tag),
    .l1_valid           (l1_valid),
    .l1_key             (l1_key),
    .cam_hit            (cam_hit),
    .cam_result         (cam_result),
    .ins_wr_req         (ins_wr_req),
    .ins_wr_id          (ins_wr_id),
    .swp_wr_req         (swp_wr_req),
    .swp_wr_id          (swp_wr_id),
    .cpu_wr_req         (cpu_wr_req),
    .cpu_wr_id          (cpu_wr_id),
    .ins_wr_gnt         (ins_wr_gnt),
    .swp_wr_gnt         (swp_wr_gnt),
    .cpu_wr_gnt         (cpu_wr_gnt),
    .tw_q_valid         (tw_q_valid),
    .tw_q_id            (tw_q_id),
    .swp_wr_hold        (swp_wr_hold),
    .l1b_read           (l1b_read),
    .l1b_index          (l1b_index),
    .l1b_blocks_overdue (l1b_blocks_overdue),
    .l2_read            (l2_read),
    .l2_index           (l2_index),
    .l3_key             (l3_key),
    .l5_valid           (l5_valid),
    .l5_key             (l5_key),
    .l5_learn           (l5_learn),
    .l5_src_result      (l5_src_result),
    .l5_tag             (l5_tag),
    .l5_index           (l5_index),
    .l5_coalesced       (l5_coalesced),
    .l5_source          (l5_source),
    .l5_retain          (l5_retain),
    .l5_from_retained   (l5_from_retained),
    .l5_cam_hit         (l5_cam_hit),
    .l5_cam_result      (l5_cam_result)
  );

  fdb_bank_arbiter u_bank_arbiter (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_en              (scan_en),
    .l1b_read             (l1b_read),
    .l1b_index            (l1b_index),
    .init_active          (init_active),
    .bank_free            (bank_free),
    .l1b_blocks_overdue   (l1b_blocks_overdue),
    .ins_rd_req           (ins_rd_req),
    .ins_rd_id            (ins_rd_id),
    .ins_rd_gnt           (ins_rd_gnt),
    .swp_rd_req           (swp_rd_req),
    .swp_rd_id            (swp_rd_id),
    .swp_rd_gnt           (swp_rd_gnt),
    .cpu_rd_req           (cpu_rd_req),
    .cpu_rd_id            (cpu_rd_id),
    .cpu_rd_gnt           (cpu_rd_gnt),
    .ins_wr_req           (ins_wr_req),
    .ins_wr_id            (ins_wr_id),
    .ins_wr_entry         (ins_wr_entry),
    .ins_wr_gnt           (ins_wr_gnt),
    .swp_wr_req           (swp_wr_req),
    .swp_wr_id            (swp_wr_id),
    .swp_wr_entry         (swp_wr_entry),
    .swp_wr_hold          (swp_wr_hold),
    .swp_wr_gnt           (swp_wr_gnt),
    .cpu_wr_req           (cpu_wr_req),
    .cpu_wr_id            (cpu_wr_id),
    .cpu_wr_entry         (cpu_wr_entry),
    .cpu_wr_check_flip    (cpu_wr_check_flip),
    .cpu_wr_gnt           (cpu_wr_gnt),
    .tw_q_valid           (tw_q_valid),
    .tw_q_requester       (tw_q_requester),
    .tw_q_id              (tw_q_id),
    .tw_q_entry           (tw_q_entry),
    .bg_read_valid        (bg_read_valid),
    .bg_read_id           (bg_read_id),
    .write_data           (write_data),
    .way_bg_code          (way_bg_code),
    .bg_rsp_valid         (bg_rsp_valid),
    .bg_rsp_requester     (bg_rsp_requester),
    .bg_rsp_id            (bg_rsp_id),
    .bg_rsp_entry         (bg_rsp_entry),
    .bg_rsp_raw           (bg_rsp_raw),
    .bg_rsp_corrected     (bg_rsp_corrected),
    .bg_rsp_uncorrectable (bg_rsp_uncorrectable),
    .bg_rsp_syndrome      (bg_rsp_syndrome)
  );

  // Ways 0 to 7, banks 2w and 2w+1
  fdb_way #(
    .WAY (0)
  ) u_way_0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_en           (scan_en),
    .lookup_read       (l2_read),
    .lookup_index      (l2_index[0]),
    .bg_read_valid     (bg_read_valid),
    .bg_read_id        (bg_read_id),
    .bg_write_valid    (tw_q_valid),
    .bg_write_id       (tw_q_id),
    .write_data        (write_data),
    .init_active       (init_active),
    .init_word         (init_word),
    .l3_key            (l3_key),
    .bg_code           (way_bg_code[0]),
    .way_hit           (way_hit[0]),
    .way_static        (way_static[0]),
    .way_result        (way_result[0]),
    .way_free          (way_free[0]),
    .way_corrected     (way_corrected[0]),
    .way_uncorrectable (way_uncorrectable[0]),
    .way_syndrome      (way_syndrome[0])
  );

  fdb_way #(
    .WAY (1)
  ) u_way_1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_en           (scan_en),
    .lookup_read       (l2_read),
    .lookup_index      (l2_index[1]),
    .bg_read_valid     (bg_read_valid),
    .bg_read_id        (bg_read_id),
    .bg_write_valid    (tw_q_valid),
    .bg_write_id       (tw_q_id),
    .write_data        (write_data),
    .init_active       (init_active),
    .init_word         (init_word),
    .l3_key            (l3_key),
    .bg_code           (way_bg_code[1]),
    .way_hit           (way_hit[1]),
    .way_static        (way_static[1]),
    .way_result        (way_result[1]),
    .way_free          (way_free[1]),
    .way_corrected     (way_corrected[1]),
    .way_uncorrectable (way_uncorrectable[1]),
    .way_syndrome      (way_syndrome[1])
  );

  fdb_way #(
    .WAY (2)
  ) u_way_2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_en           (scan_en),
    .lookup_read       (l2_read),
    .lookup_index      (l2_index[2]),
    .bg_read_valid     (bg_read_valid),
    .bg_read_id        (bg_read_id),
    .bg_write_valid    (tw_q_valid),
    .bg_write_id       (tw_q_id),
    .write_data        (write_data),
    .init_active       (init_active),
    .init_word         (init_word),
    .l3_key            (l3_key),
    .bg_code           (way_bg_code[2]),
    .way_hit           (way_hit[2]),
    .way_static        (way_static[2]),
    .way_result        (way_result[2]),
    .way_free          (way_free[2]),
    .way_corrected     (way_corrected[2]),
    .way_uncorrectable (way_uncorrectable[2]),
    .way_syndrome      (way_syndrome[2])
  );

  fdb_way #(
    .WAY (3)
  ) u_way_3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_en           (scan_en),
    .lookup_read       (l2_read),
    .lookup_index      (l2_index[3]),
    .bg_read_valid     (bg_read_valid),
    .bg_read_id        (bg_read_id),
    .bg_write_valid    (tw_q_valid),
    .bg_write_id       (tw_q_id),
    .write_data        (write_data),
    .init_active       (init_active),
    .init_word         (init_word),
    .l3_key            (l3_key),
    .bg_code           (way_bg_code[3]),
    .way_hit           (way_hit[3]),
    .way_static        (way_static[3]),
    .way_result        (way_result[3]),
    .way_free          (way_free[3]),
    .way_corrected     (way_corrected[3]),
    .way_uncorrectable (way_uncorrectable[3]),
    .way_syndrome      (way_syndrome[3])
  );

  fdb_way #(
    .WAY (4)
  ) u_way_4 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_en           (scan_en),
    .lookup_read       (l2_read),
    .lookup_index      (l2_index[4]),
    .bg_read_valid     (bg_read_valid),
    .bg_read_id        (bg_read_id),
    .bg_write_valid    (tw_q_valid),
    .bg_write_id       (tw_q_id),
    .write_data        (write_data),
    .init_active       (init_active),
    .init_word         (init_word),
    .l3_key            (l3_key),
    .bg_code           (way_bg_code[4]),
    .way_hit           (way_hit[4]),
    .way_static        (way_static[4]),
    .way_result        (way_result[4]),
    .way_free          (way_free[4]),
    .way_corrected     (way_corrected[4]),
    .way_uncorrectable (way_uncorrectable[4]),
    .way_syndrome      (way_syndrome[4])
  );

  fdb_way #(
    .WAY (5)
  ) u_way_5 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_en           (scan_en),
    .lookup_read       (l2_read),
    .lookup_index      (l2_index[5]),
    .bg_read_valid     (bg_read_valid),
    .bg_read_id        (bg_read_id),
    .bg_write_valid    (tw_q_valid),
    .bg_write_id       (tw_q_id),
    .write_data        (write_data),
    .init_active       (init_active),
    .init_word         (init_word),
    .l3_key            (l3_key),
    .bg_code           (way_bg_code[5]),
    .way_hit           (way_hit[5]),
    .way_static        (way_static[5]),
    .way_result        (way_result[5]),
    .way_free          (way_free[5]),
    .way_corrected     (way_corrected[5]),
    .way_uncorrectable (way_uncorrectable[5]),
    .way_syndrome      (way_syndrome[5])
  );

  fdb_way #(
    .WAY (6)
  ) u_way_6 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_en           (scan_en),
    .lookup_read       (l2_read),
    .lookup_index      (l2_index[6]),
    .bg_read_valid     (bg_read_valid),
    .bg_read_id        (bg_read_id),
    .bg_write_valid    (tw_q_valid),
    .bg_write_id       (tw_q_id),
    .write_data        (write_data),
    .init_active       (init_active),
    .init_word         (init_word),
    .l3_key            (l3_key),
    .bg_code           (way_bg_code[6]),
    .way_hit           (way_hit[6]),
    .way_static        (way_static[6]),
    .way_result        (way_result[6]),
    .way_free          (way_free[6]),
    .way_corrected     (way_corrected[6]),
    .way_uncorrectable (way_uncorrectable[6]),
    .way_syndrome      (way_syndrome[6])
  );

  fdb_way #(
    .WAY (7)
  ) u_way_7 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_en           (scan_en),
    .lookup_read       (l2_read),
    .lookup_index      (l2_index[7]),
    .bg_read_valid     (bg_read_valid),
    .bg_read_id        (bg_read_id),
    .bg_write_valid    (tw_q_valid),
    .bg_write_id       (tw_q_id),
    .write_data        (write_data),
    .init_active       (init_active),
    .init_word         (init_word),
    .l3_key            (l3_key),
    .bg_code           (way_bg_code[7]),
    .way_hit           (way_hit[7]),
    .way_static        (way_static[7]),
    .way_result        (way_result[7]),
    .way_free          (way_free[7]),
    .way_corrected     (way_corrected[7]),
    .way_uncorrectable (way_uncorrectable[7]),
    .way_syndrome      (way_syndrome[7])
  );

  fdb_result_merge u_result_merge (
    .clk                        (clk),
    .rst_n                      (core_rst_n),
    .test_en                    (scan_en),
    .learn_en                   (learn_en),
    .l5_valid                   (l5_valid),
    .l5_key                     (l5_key),
    .l5_learn                   (l5_learn),
    .l5_src_result              (l5_src_result),
    .l5_tag                     (l5_tag),
    .l5_index                   (l5_index),
    .l5_coalesced               (l5_coalesced),
    .l5_source                  (l5_source),
    .l5_retain                  (l5_retain),
    .l5_from_retained           (l5_from_retained),
    .l5_cam_hit                 (l5_cam_hit),
    .l5_cam_result              (l5_cam_result),
    .way_hit                    (way_hit),
    .way_static                 (way_static),
    .way_result                 (way_result),
    .way_free                   (way_free),
    .way_corrected              (way_corrected),
    .way_uncorrectable          (way_uncorrectable),
    .way_syndrome               (way_syndrome),
    .cpu_wr_entry               (cpu_wr_entry),
    .tw_q_valid                 (tw_q_valid),
    .tw_q_requester             (tw_q_requester),
    .tw_q_entry                 (tw_q_entry),
    .l6_valid                   (l6_valid),
    .l6_key                     (l6_key),
    .l6_learn_req               (l6_learn_req),
    .l6_src_result              (l6_src_result),
    .l6_free_mask               (l6_free_mask),
    .l6_index                   (l6_index),
    .hit_update                 (hit_update),
    .hit_update_id              (hit_update_id),
    .l6_ecc_corrected_count     (l6_ecc_corrected_count),
    .l6_ecc_uncorrectable_count (l6_ecc_uncorrectable_count),
    .l6_ecc_error               (l6_ecc_error),
    .l6_ecc_id                  (l6_ecc_id),
    .l6_ecc_uncorrectable       (l6_ecc_uncorrectable),
    .l6_ecc_syndrome            (l6_ecc_syndrome),
    .rsp_valid                  (rsp_valid),
    .rsp_hit                    (rsp_hit),
    .rsp_result                 (rsp_result),
    .rsp_tag                    (rsp_tag)
  );

  // Learning
  fdb_pending_cam #(
    .CAM_DEPTH (CAM_DEPTH)
  ) u_pending_cam (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_en              (scan_en),
    .l1_valid             (l1_valid),
    .l1_key               (l1_key),
    .cam_hit              (cam_hit),
    .cam_result           (cam_result),
    .l6_key               (l6_key),
    .cam_l6_match         (cam_l6_match),
    .tw_q_valid           (tw_q_valid),
    .tw_q_requester       (tw_q_requester),
    .tw_q_id              (tw_q_id),
    .tw_q_entry           (tw_q_entry),
    .bg_rsp_valid         (bg_rsp_valid),
    .bg_rsp_requester     (bg_rsp_requester),
    .bg_rsp_id            (bg_rsp_id),
    .bg_rsp_entry         (bg_rsp_entry),
    .bg_rsp_uncorrectable (bg_rsp_uncorrectable),
    .alloc                (cam_alloc),
    .alloc_slot           (alloc_slot),
    .alloc_key            (head_key),
    .alloc_result         (head_result),
    .alloc_mask           (head_mask),
    .alloc_exact          (alloc_exact),
    .alloc_id             (alloc_id),
    .free_valid           (free_valid),
    .free_entry           (free_entry),
    .reclaim_valid        (reclaim_valid),
    .reclaim_entry        (reclaim_entry),
    .reclaim_load         (reclaim_load),
    .slot_entry           (slot_entry),
    .load_index           (load_index),
    .load_conflict        (load_conflict),
    .held_index           (held_index),
    .held_conflict        (held_conflict),
    .head_index           (head_index),
    .head_conflict        (head_conflict),
    .claim_done           (claim_done),
    .claim_id             (claim_id),
    .write_valid          (write_valid),
    .write_id             (write_id),
    .write_done           (write_done),
    .select_reclaim       (select_reclaim),
    .reclaim_key          (reclaim_key),
    .reclaim_mask         (reclaim_mask),
    .candidate_key        (candidate_key),
    .candidate_result     (candidate_result),
    .verify_failed        (verify_failed),
    .cam_level            (cam_level)
  );

  fdb_learn_queue u_learn_queue (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_en        (scan_en),
    .l6_learn_req   (l6_learn_req),
    .l6_key         (l6_key),
    .l6_src_result  (l6_src_result),
    .l6_free_mask   (l6_free_mask),
    .l6_index       (l6_index),
    .cam_l6_match   (cam_l6_match),
    .tw_q_valid     (tw_q_valid),
    .tw_q_requester (tw_q_requester),
    .tw_q_id        (tw_q_id),
    .tw_q_entry     (tw_q_entry),
    .head_valid     (head_valid),
    .head_key       (head_key),
    .head_result    (head_result),
    .head_mask      (head_mask),
    .head_exact     (head_exact),
    .head_index     (head_index),
    .head_pop       (head_pop),
    .learn_queued   (learn_queued),
    .drop_full      (drop_full),
    .drop_duplicate (drop_duplicate),
    .queue_level    (queue_level),
    .queue_full     (queue_full)
  );

  fdb_insert_engine #(
    .CAM_DEPTH (CAM_DEPTH)
  ) u_insert_engine (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_en          (scan_en),
    .head_valid       (head_valid),
    .head_key         (head_key),
    .head_mask        (head_mask),
    .head_exact       (head_exact),
    .head_index       (head_index),
    .head_pop         (head_pop),
    .cam_alloc        (cam_alloc),
    .alloc_slot       (alloc_slot),
    .alloc_exact      (alloc_exact),
    .alloc_id         (alloc_id),
    .free_valid       (free_valid),
    .free_entry       (free_entry),
    .reclaim_valid    (reclaim_valid),
    .reclaim_entry    (reclaim_entry),
    .reclaim_load     (reclaim_load),
    .slot_entry       (slot_entry),
    .load_index       (load_index),
    .load_conflict    (load_conflict),
    .held_index       (held_index),
    .held_conflict    (held_conflict),
    .head_conflict    (head_conflict),
    .claim_done       (claim_done),
    .claim_id         (claim_id),
    .write_valid      (write_valid),
    .write_id         (write_id),
    .write_done       (write_done),
    .select_reclaim   (select_reclaim),
    .reclaim_key      (reclaim_key),
    .reclaim_mask     (reclaim_mask),
    .candidate_key    (candidate_key),
    .candidate_result (candidate_result),
    .verify_failed    (verify_failed),
    .bank_free        (bank_free),
    .ins_rd_req       (ins_rd_req),
    .ins_rd_id        (ins_rd_id),
    .ins_rd_gnt       (ins_rd_gnt),
    .ins_wr_req       (ins_wr_req),
    .ins_wr_id        (ins_wr_id),
    .ins_wr_entry     (ins_wr_entry),
    .ins_wr_gnt       (ins_wr_gnt),
    .tw_q_valid       (tw_q_valid),
    .tw_q_requester   (tw_q_requester),
    .tw_q_entry       (tw_q_entry),
    .aged_delete      (aged_delete),
    .aged_way         (aged_way),
    .insert_done      (insert_done),
    .bucket_full      (bucket_full)
  );

  // Aging
  fdb_hit_stale u_hit_stale (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_en          (scan_en),
    .init_active      (init_active),
    .init_word        (init_word),
    .hit_update       (hit_update),
    .hit_update_id    (hit_update_id),
    .tw_q_valid       (tw_q_valid),
    .tw_q_id          (tw_q_id),
    .tw_q_entry       (tw_q_entry),
    .sweep_read       (sweep_read),
    .sweep_word       (sweep_word),
    .sweep_rsp_valid  (sweep_rsp_valid),
    .sweep_candidates (sweep_candidates),
    .sweep_touched    (sweep_touched),
    .sweep_restore    (sweep_restore),
    .sweep_restore_id (sweep_restore_id)
  );

  fdb_sweeper u_sweeper (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_en              (scan_en),
    .init_active          (init_active),
    .sweep_en             (sweep_en),
    .sweep_interval       (sweep_interval),
    .sweep_read           (sweep_read),
    .sweep_word           (sweep_word),
    .sweep_rsp_valid      (sweep_rsp_valid),
    .sweep_candidates     (sweep_candidates),
    .sweep_touched        (sweep_touched),
    .sweep_restore        (sweep_restore),
    .sweep_restore_id     (sweep_restore_id),
    .hit_update           (hit_update),
    .hit_update_id        (hit_update_id),
    .tw_q_valid           (tw_q_valid),
    .tw_q_requester       (tw_q_requester),
    .tw_q_id              (tw_q_id),
    .swp_rd_req           (swp_rd_req),
    .swp_rd_id            (swp_rd_id),
    .swp_rd_gnt           (swp_rd_gnt),
    .swp_wr_req           (swp_wr_req),
    .swp_wr_id            (swp_wr_id),
    .swp_wr_entry         (swp_wr_entry),
    .swp_wr_gnt           (swp_wr_gnt),
    .bg_rsp_valid         (bg_rsp_valid),
    .bg_rsp_requester     (bg_rsp_requester),
    .bg_rsp_entry         (bg_rsp_entry),
    .bg_rsp_uncorrectable (bg_rsp_uncorrectable),
    .aged_delete          (aged_delete),
    .aged_way             (aged_way),
    .delete_cancelled     (delete_cancelled),
    .sweep_skip           (sweep_skip)
  );

  // CPU access
  fdb_axi_slave u_axi_slave (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_en        (scan_en),
    .axi_rst_n      (axi_rst_n),
    .rst_edge_n     (core_rst_edge_n),
    .axi_rst_edge_n (axi_rst_edge_n),
    .aclken         (aclken),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .reg_wr_valid   (reg_wr_valid),
    .reg_wr_addr    (reg_wr_addr),
    .reg_wr_data    (reg_wr_data),
    .reg_wr_strb    (reg_wr_strb),
    .reg_wr_tag     (reg_wr_tag),
    .reg_wr_command (reg_wr_command),
    .reg_rd_addr    (reg_rd_addr),
    .reg_rd_data    (reg_rd_data),
    .done_valid     (done_valid),
    .done_tag       (done_tag),
    .done_error     (done_error)
  );

  fdb_regs #(
    .CAM_DEPTH (CAM_DEPTH)
  ) u_regs (
    .clk                        (clk),
    .rst_n                      (core_rst_n),
    .test_en                    (scan_en),
    .reg_wr_valid               (reg_wr_valid),
    .reg_wr_addr                (reg_wr_addr),
    .reg_wr_data                (reg_wr_data),
    .reg_wr_strb                (reg_wr_strb),
    .reg_wr_tag                 (reg_wr_tag),
    .reg_wr_command             (reg_wr_command),
    .reg_rd_addr                (reg_rd_addr),
    .reg_rd_data                (reg_rd_data),
    .learn_en                   (learn_en),
    .sweep_en                   (sweep_en),
    .sweep_interval             (sweep_interval),
    .timeout_cycles             (timeout_cycles),
    .init_done                  (init_done),
    .queue_level                (queue_level),
    .queue_full                 (queue_full),
    .cam_level                  (cam_level),
    .cmd_valid                  (cmd_valid),
    .cmd_op                     (cmd_op),
    .cmd_index                  (cmd_index),
    .cmd_key                    (cmd_key),
    .cmd_result                 (cmd_result),
    .cmd_valid_bit              (cmd_valid_bit),
    .cmd_static_bit             (cmd_static_bit),
    .cmd_check_flip             (cmd_check_flip),
    .cmd_tag                    (cmd_tag),
    .cmd_busy                   (cmd_busy),
    .done_valid                 (done_valid),
    .done_error                 (done_error),
    .cpu_timeout                (cpu_timeout),
    .rd_key                     (rd_key),
    .rd_result                  (rd_result),
    .rd_valid_bit               (rd_valid_bit),
    .rd_static_bit              (rd_static_bit),
    .rd_check                   (rd_check),
    .rd_corrected               (rd_corrected),
    .rd_uncorrectable           (rd_uncorrectable),
    .rd_syndrome                (rd_syndrome),
    .hash_index                 (hash_index),
    .rsp_valid                  (rsp_valid),
    .rsp_hit                    (rsp_hit),
    .l6_valid                   (l6_valid),
    .l6_ecc_corrected_count     (l6_ecc_corrected_count),
    .l6_ecc_uncorrectable_count (l6_ecc_uncorrectable_count),
    .l6_ecc_error               (l6_ecc_error),
    .l6_ecc_id                  (l6_ecc_id),
    .l6_ecc_uncorrectable       (l6_ecc_uncorrectable),
    .l6_ecc_syndrome            (l6_ecc_syndrome),
    .learn_queued               (learn_queued),
    .drop_full                  (drop_full),
    .drop_duplicate             (drop_duplicate),
    .insert_done                (insert_done),
    .bucket_full                (bucket_full),
    .aged_delete                (aged_delete),
    .delete_cancelled           (delete_cancelled),
    .sweep_skip                 (sweep_skip),
    .ts_enable                  (ts_enable),
    .ts_trim                    (ts_trim),
    .ts_temp                    (ts_temp),
    .ts_droop                   (ts_droop),
    .ts_valid                   (ts_valid),
    .ts_alarm_sync              (ts_alarm_sync)
  );

  fdb_cpu_access u_cpu_access (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_en              (scan_en),
    .init_done            (init_done),
    .cmd_valid            (cmd_valid),
    .cmd_op               (cmd_op),
    .cmd_index            (cmd_index),
    .cmd_key              (cmd_key),
    .cmd_result           (cmd_result),
    .cmd_valid_bit        (cmd_valid_bit),
    .cmd_static_bit       (cmd_static_bit),
    .cmd_check_flip       (cmd_check_flip),
    .cmd_tag              (cmd_tag),
    .timeout_cycles       (timeout_cycles),
    .cmd_busy             (cmd_busy),
    .done_valid           (done_valid),
    .done_tag             (done_tag),
    .done_error           (done_error),
    .cpu_timeout          (cpu_timeout),
    .rd_key               (rd_key),
    .rd_result            (rd_result),
    .rd_valid_bit         (rd_valid_bit),
    .rd_static_bit        (rd_static_bit),
    .rd_check             (rd_check),
    .rd_corrected         (rd_corrected),
    .rd_uncorrectable     (rd_uncorrectable),
    .rd_syndrome          (rd_syndrome),
    .hash_index           (hash_index),
    .cpu_rd_req           (cpu_rd_req),
    .cpu_rd_id            (cpu_rd_id),
    .cpu_rd_gnt           (cpu_rd_gnt),
    .cpu_wr_req           (cpu_wr_req),
    .cpu_wr_id            (cpu_wr_id),
    .cpu_wr_entry         (cpu_wr_entry),
    .cpu_wr_check_flip    (cpu_wr_check_flip),
    .cpu_wr_gnt           (cpu_wr_gnt),
    .bg_rsp_valid         (bg_rsp_valid),
    .bg_rsp_requester     (bg_rsp_requester),
    .bg_rsp_entry         (bg_rsp_entry),
    .bg_rsp_raw           (bg_rsp_raw),
    .bg_rsp_corrected     (bg_rsp_corrected),
    .bg_rsp_uncorrectable (bg_rsp_uncorrectable),
    .bg_rsp_syndrome      (bg_rsp_syndrome)
  );

  // Sensor
  fdb_sensor_if u_sensor_if (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .ts_enable     (ts_enable),
    .ts_trim       (ts_trim),
    .ts_temp       (ts_temp),
    .ts_droop      (ts_droop),
    .ts_valid      (ts_valid),
    .ts_alarm_sync (ts_alarm_sync),
    .ts_clk        (ts_clk),
    .sensor_en     (sensor_en),
    .sensor_trim   (sensor_trim),
    .sensor_temp   (sensor_temp),
    .sensor_droop  (sensor_droop),
    .sensor_valid  (sensor_valid),
    .sensor_alarm  (sensor_alarm),
    .ts_alarm      (ts_alarm)
  );

  thermal_monitor u_sensor (
    .CLK   (ts_clk),
    .EN    (sensor_en),
    .TRIM  (sensor_trim),
    .TEMP  (sensor_temp),
    .DROOP (sensor_droop),
    .VALID (sensor_valid),
    .ALARM (sensor_alarm)
  );

  // Pass-through
  fdb_passthrough u_passthrough (
    .clk          (clk),
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data)
  );

endmodule
