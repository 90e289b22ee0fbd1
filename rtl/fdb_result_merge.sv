// Result merge: picks the answer of a lookup and raises its events
//
// In L5 we pick the winning way: a static entry first, then the lowest way.
// In L6 a coalesced lookup takes instead the table result of the lookup it
// matched, which we keep for four cycles after L6, or that of the retained
// lookup, which we keep until another is retained. The CAM result counts
// only when no way matched, and then the learn decision is made and the
// response registers are loaded.
module fdb_result_merge
  import fdb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_en,
  input  logic                          learn_en,

  // L5 lookup
  input  logic                          l5_valid,
  input  logic [KEY_W-1:0]              l5_key,
  input  logic                          l5_learn,
  input  logic [RESULT_W-1:0]           l5_src_result,
  input  logic [TAG_W-1:0]              l5_tag,
  input  logic [WAYS-1:0][INDEX_W-1:0]  l5_index,
  input  logic                          l5_coalesced,
  input  logic [1:0]                    l5_source,
  input  logic                          l5_retain,
  input  logic                          l5_from_retained,
  input  logic                          l5_cam_hit,
  input  logic [RESULT_W-1:0]           l5_cam_result,

  // L5 way results
  input  logic [WAYS-1:0]               way_hit,
  input  logic [WAYS-1:0]               way_static,
  input  logic [WAYS-1:0][RESULT_W-1:0] way_result,
  input  logic [WAYS-1:0]               way_free,
  input  logic [WAYS-1:0]               way_corrected,
  input  logic [WAYS-1:0]               way_uncorrectable,
  input  logic [WAYS-1:0][CHECK_W-1:0]  way_syndrome,

  // CPU write request and table writes
  input  logic [ENTRY_W-1:0]            cpu_wr_entry,
  input  logic                          tw_q_valid,
  input  logic [1:0]                    tw_q_requester,
  input  logic [ENTRY_W-1:0]            tw_q_entry,

  // L6 lookup, also the CAM compare
  output logic                          l6_valid,
  output logic [KEY_W-1:0]              l6_key,

  // L6 events
  output logic                          l6_learn_req,
  output logic [RESULT_W-1:0]           l6_src_result,
  output logic [WAYS-1:0]               l6_free_mask,
  output logic [WAYS-1:0][INDEX_W-1:0]  l6_index,
  output logic                          hit_update,
  output logic [ID_W-1:0]               hit_update_id,
  output logic [3:0]                    l6_ecc_corrected_count,
  output logic [3:0]                    l6_ecc_uncorrectable_count,
  output logic                          l6_ecc_error,
  output logic [ID_W-1:0]               l6_ecc_id,
  output logic                          l6_ecc_uncorrectable,
  output logic [CHECK_W-1:0]            l6_ecc_syndrome,

  // Response
  output logic                          rsp_valid,
  output logic                          rsp_hit,
  output logic [RESULT_W-1:0]           rsp_result,
  output logic [TAG_W-1:0]              rsp_tag
);

  localparam int HISTORY = 4;
  localparam int WAY_W = 3;
  localparam int CPU_WINDOW = 5;

  // Table answers: the lookup's own, the one used in L6, and four past ones
  logic                 own_hit_l6;
  logic [ID_W-1:0]      own_id_l6;
  logic [RESULT_W-1:0]  own_result_l6;
  logic [WAYS-1:0]      own_free_l6;
  logic                 l6_coalesced;
  logic [1:0]           l6_source;
  logic                 l6_retain;
  logic                 l6_from_retained;

  logic                 table_hit;
  logic [ID_W-1:0]      table_id;
  logic [RESULT_W-1:0]  table_result;
  logic [WAYS-1:0]      table_free;

  logic                 past_hit [0:HISTORY-1];
  logic [ID_W-1:0]      past_id [0:HISTORY-1];
  logic [RESULT_W-1:0]  past_result [0:HISTORY-1];
  logic [WAYS-1:0]      past_free [0:HISTORY-1];

  logic                 retained_hit;
  logic [ID_W-1:0]      retained_id;
  logic [RESULT_W-1:0]  retained_result;
  logic [WAYS-1:0]      retained_free;

  logic [WAYS-1:0]      static_hits;
  logic [WAYS-1:0]      candidates;
  logic [WAYS-1:0]      winner;
  logic [RESULT_W-1:0]  winner_result;
  logic                 own_hit;
  logic [ID_W-1:0]      own_id;

  logic [WAYS-1:0]      error_ways;
  logic [WAYS-1:0]      first_error;
  logic [ID_W-1:0]      error_id;
  logic [3:0]           corrected_count;
  logic [3:0]           uncorrectable_count;
  logic [CHECK_W-1:0]   error_syndrome;

  logic                 l6_learn;
  logic [TAG_W-1:0]     l6_tag;
  logic                 l6_cam_hit;
  logic [RESULT_W-1:0]  l6_cam_result;
  logic                 l6_hit;
  logic [RESULT_W-1:0]  l6_result;

  logic                 l6_enable;
  logic                 l6_clk;
  logic                 retained_enable;
  logic                 retained_clk;
  logic                 cpu_key_enable;
  logic                 cpu_key_clk;

  logic                 cpu_write_now;
  logic [KEY_W-1:0]     cpu_key;
  logic                 cpu_entry_valid;
  logic [2:0]           cpu_age;
  logic [KEY_W-1:0]     newest_key;
  logic                 newest_valid;
  logic                 recent_match_l6;
  logic                 request_match_l6;
  logic                 cpu_learned;

  // Way select
  assign static_hits = way_hit & way_static;
  assign candidates = (static_hits != '0) ? static_hits : way_hit;
  assign winner = candidates & (~candidates + 1'b1);

  always_comb begin
    own_id = '0;
    winner_result = '0;
    for (int way = 0; way < WAYS; way++) begin
      own_id = own_id | ({ID_W{winner[way]}} & {WAY_W'(way), l5_index[way]});
      winner_result = winner_result | ({RESULT_W{winner[way]}} & way_result[way]);
    end
  end

  assign own_hit = way_hit != '0;

  // ECC events
  assign error_ways = way_corrected | way_uncorrectable;
  assign first_error = error_ways & (~error_ways + 1'b1);

  always_comb begin
    error_id = '0;
    error_syndrome = '0;
    corrected_count = '0;
    uncorrectable_count = '0;
    for (int way = 0; way < WAYS; way++) begin
      error_id = error_id | ({ID_W{first_error[way]}} & {WAY_W'(way), l5_index[way]});
      error_syndrome = error_syndrome | ({CHECK_W{first_error[way]}} & way_syndrome[way]);
      corrected_count = corrected_count + 4'(way_corrected[way]);
      uncorrectable_count = uncorrectable_count + 4'(way_uncorrectable[way]);
    end
  end

  // L6 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l6_valid <= 1'b0;
      l6_ecc_error <= 1'b0;
      l6_ecc_corrected_count <= '0;
      l6_ecc_uncorrectable_count <= '0;
    end else begin
      l6_valid <= l5_valid;
      l6_ecc_error <= error_ways != '0;
      l6_ecc_corrected_count <= corrected_count;
      l6_ecc_uncorrectable_count <= uncorrectable_count;
    end
  end

  // The L6 data registers load only with a lookup in L5. Between lookups
  // their values reach only consumers that are qualified by l6_valid, by
  // hit_update or by the learn request.
  assign l6_enable = l5_valid;

  fdb_clock_gate u_l6_gate (
    .clk     (clk),
    .en      (l6_enable),
    .test_en (test_en),
    .gclk    (l6_clk)
  );

  always_ff @(posedge l6_clk) begin
    l6_key <= l5_key;
    l6_learn <= l5_learn;
    l6_src_result <= l5_src_result;
    l6_tag <= l5_tag;
    l6_cam_hit <= l5_cam_hit;
    l6_cam_result <= l5_cam_result;
    l6_ecc_id <= error_id;
    l6_ecc_uncorrectable <= (first_error & way_uncorrectable) != '0;
    l6_ecc_syndrome <= error_syndrome;
    own_hit_l6 <= own_hit;
    own_id_l6 <= own_id;
    own_result_l6 <= winner_result;
    own_free_l6 <= way_free;
    l6_index <= l5_index;
    l6_coalesced <= l5_coalesced;
    l6_source <= l5_source;
    l6_retain <= l5_retain;
    l6_from_retained <= l5_from_retained;
  end

  // Reuse of a source lookup's result
  always_comb begin
    if (l6_coalesced && l6_from_retained) begin
      table_hit = retained_hit;
      table_id = retained_id;
      table_result = retained_result;
      table_free = retained_free;
    end else if (l6_coalesced) begin
      table_hit = past_hit[l6_source];
      table_id = past_id[l6_source];
      table_result = past_result[l6_source];
      table_free = past_free[l6_source];
    end else begin
      table_hit = own_hit_l6;
      table_id = own_id_l6;
      table_result = own_result_l6;
      table_free = own_free_l6;
    end
  end

  // Table answers of the four cycles after L6
  always_ff @(posedge clk) begin
    past_hit[0] <= l6_valid && table_hit;
    past_id[0] <= table_id;
    past_result[0] <= table_result;
    past_free[0] <= table_free;
    for (int age = 1; age < HISTORY; age++) begin
      past_hit[age] <= past_hit[age-1];
      past_id[age] <= past_id[age-1];
      past_result[age] <= past_result[age-1];
      past_free[age] <= past_free[age-1];
    end
  end

  // Retained table answer, kept until the lookup front retains another
  assign retained_enable = l6_valid && l6_retain;

  fdb_clock_gate u_retained_gate (
    .clk     (clk),
    .en      (retained_enable),
    .test_en (test_en),
    .gclk    (retained_clk)
  );

  always_ff @(posedge retained_clk) begin
    retained_hit <= table_hit;
    retained_id <= table_id;
    retained_result <= table_result;
    retained_free <= table_free;
  end

  // Newest CPU write. The arbiter spaces CPU writes six cycles apart, so at
  // most one falls in a lookup's window from L1B to L5. Learns presented up
  // to its grant cycle are cancelled in the queue instead. Its age counts
  // from the grant, one cycle before tw_q.
  assign cpu_write_now = tw_q_valid && tw_q_requester == 2'(REQ_CPU);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpu_entry_valid <= 1'b0;
      cpu_age <= '1;
    end else if (cpu_write_now) begin
      cpu_entry_valid <= tw_q_entry[E_VALID];
      cpu_age <= 3'd2;
    end else if (cpu_age != '1) begin
      cpu_age <= cpu_age + 1'b1;
    end
  end

  assign cpu_key_enable = cpu_write_now;

  fdb_clock_gate u_cpu_key_gate (
    .clk     (clk),
    .en      (cpu_key_enable),
    .test_en (test_en),
    .gclk    (cpu_key_clk)
  );

  always_ff @(posedge cpu_key_clk) begin
    cpu_key <= tw_q_entry[E_KEY_LSB +: KEY_W];
  end

  // We compare the CPU keys with the lookup in L5 and register the result,
  // so that the learn request leaves L6 with no key compare in front of it.
  // Writes granted up to the L5 cycle are seen through tw_q and the stored
  // key. A write granted in the L5 cycle itself is still the CPU's request,
  // and its compare counts in L6 when tw_q shows that it was the one granted.
  assign newest_key = cpu_write_now ? tw_q_entry[E_KEY_LSB +: KEY_W] : cpu_key;
  assign newest_valid = cpu_write_now ? tw_q_entry[E_VALID] : (cpu_entry_valid && cpu_age < 3'(CPU_WINDOW));

  always_ff @(posedge l6_clk) begin
    recent_match_l6 <= newest_valid && newest_key == l5_key;
    request_match_l6 <= cpu_wr_entry[E_VALID] && cpu_wr_entry[E_KEY_LSB +: KEY_W] == l5_key;
  end

  assign cpu_learned = recent_match_l6 || (cpu_write_now && request_match_l6);

  // L6 answer and events
  assign l6_hit = l6_valid && (table_hit || l6_cam_hit);
  assign l6_result = table_hit ? table_result : l6_cam_result;
  assign l6_free_mask = table_free;
  assign l6_learn_req = l6_valid && l6_learn && learn_en && !table_hit && !l6_cam_hit && !cpu_learned;
  assign hit_update = l6_valid && table_hit;
  assign hit_update_id = table_id;

  // Response registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_hit <= 1'b0;
      rsp_result <= '0;
      rsp_tag <= '0;
    end else begin
      rsp_valid <= l6_valid;
      rsp_hit <= l6_hit;
      rsp_result <= {RESULT_W{l6_hit}} & l6_result;
      rsp_tag <= {TAG_W{l6_valid}} & l6_tag;
    end
  end

endmodule
