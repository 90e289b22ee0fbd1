// One hash way: its two banks, lookup read, decode and compare
//
// The bank controls arrive registered from the center in L2, and we decode
// them here into enables and addresses for the two banks, which sample at the
// end of L2. The lookup's bank is picked in L3, where we also compute the
// syndrome and the key difference, and in L4 we correct both and raise the
// way's flags. The other bank can serve one background read, whose data
// leaves in L3 for the central decoder, and one write of the broadcast word.
module fdb_way
  import fdb_pkg::*;
#(
  parameter int WAY = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,

  // L2 bank controls
  input  logic                lookup_read,
  input  logic [INDEX_W-1:0]  lookup_index,
  input  logic                bg_read_valid,
  input  logic [ID_W-1:0]     bg_read_id,
  input  logic                bg_write_valid,
  input  logic [ID_W-1:0]     bg_write_id,
  input  logic [RAM_W-1:0]    write_data,
  input  logic                init_active,
  input  logic [WORD_AW-1:0]  init_word,

  // L3 key
  input  logic [KEY_W-1:0]    l3_key,

  // Background read data, L3
  output logic [CODE_W-1:0]   bg_code,

  // Way result, L5
  output logic                way_hit,
  output logic                way_static,
  output logic [RESULT_W-1:0] way_result,
  output logic                way_free,
  output logic                way_corrected,
  output logic                way_uncorrectable,
  output logic [CHECK_W-1:0]  way_syndrome
);

  localparam logic [ID_W-INDEX_W-1:0] WAY_ID = (ID_W - INDEX_W)'(WAY);

  logic                 read_here;
  logic                 write_here;
  logic [1:0]           lookup_bank;
  logic [1:0]           read_bank;
  logic [1:0]           write_bank;
  logic [1:0]           bank_ce;
  logic [1:0]           bank_we;
  logic [WORD_AW-1:0]   bank_addr [2];
  logic [RAM_W-1:0]     bank_rdata [2];

  logic                 l4_enable;
  logic                 l4_clk;
  logic                 l5_enable;
  logic                 l5_clk;

  logic                 lookup_valid_l3;
  logic                 lookup_bank_l3;
  logic                 lookup_valid_l4;
  logic [1:0]           bg_select_l3;

  logic [CODE_W-1:0]    lookup_code;
  logic [KEY_W-1:0]     key_difference;
  logic [ENTRY_W-1:0]   flip;
  logic [ENTRY_W-1:0]   entry;
  logic [CHECK_W-1:0]   syndrome;
  logic                 corrected;
  logic                 uncorrectable;
  logic                 key_equal;

  // Bank controls. We OR the addresses, since the arbiter never sends two
  // accesses to one bank.
  assign read_here = bg_read_valid && bg_read_id[ID_W-1:INDEX_W] == WAY_ID;
  assign write_here = bg_write_valid && bg_write_id[ID_W-1:INDEX_W] == WAY_ID;

  for (genvar bank = 0; bank < 2; bank++) begin : bank_control
    assign lookup_bank[bank] = lookup_read && lookup_index[8] == 1'(bank);
    assign read_bank[bank] = read_here && bg_read_id[8] == 1'(bank);
    assign write_bank[bank] = write_here && bg_write_id[8] == 1'(bank);
    assign bank_ce[bank] = init_active || lookup_bank[bank] || read_bank[bank] || write_bank[bank];
    assign bank_we[bank] = init_active || write_bank[bank];
    assign bank_addr[bank] = ({WORD_AW{init_active}} & init_word)
                           | ({WORD_AW{lookup_bank[bank]}} & lookup_index[7:0])
                           | ({WORD_AW{read_bank[bank]}} & bg_read_id[7:0])
                           | ({WORD_AW{write_bank[bank]}} & bg_write_id[7:0]);
  end

  // Banks. The named blocks give them the instance paths
  // u_way_W.u_bank_B.u_ram that the floorplan and constraints look for.
  if (1) begin : u_bank_0
    fdb_bank_ram u_ram (
      .clk     (clk),
      .test_en (test_en),
      .ce      (bank_ce[0]),
      .we      (bank_we[0]),
      .addr    (bank_addr[0]),
      .wdata   (write_data),
      .rdata   (bank_rdata[0])
    );
  end

  if (1) begin : u_bank_1
    fdb_bank_ram u_ram (
      .clk     (clk),
      .test_en (test_en),
      .ce      (bank_ce[1]),
      .we      (bank_we[1]),
      .addr    (bank_addr[1]),
      .wdata   (write_data),
      .rdata   (bank_rdata[1])
    );
  end

  // Read tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_l3 <= 1'b0;
      lookup_valid_l4 <= 1'b0;
      bg_select_l3 <= '0;
    end else begin
      lookup_valid_l3 <= lookup_read;
      lookup_valid_l4 <= lookup_valid_l3;
      bg_select_l3 <= read_bank;
    end
  end

  always_ff @(posedge clk) begin
    lookup_bank_l3 <= lookup_index[8];
  end

  // Background read data
  assign bg_code = ({CODE_W{bg_select_l3[0]}} & bank_rdata[0][CODE_W-1:0])
                 | ({CODE_W{bg_select_l3[1]}} & bank_rdata[1][CODE_W-1:0]);

  // L4 and L5 register gates. The decode's first-cycle registers and the
  // key difference load only with a lookup in L3, the way results only with
  // one in L4. Their values between lookups are never used, since every
  // reader is qualified by lookup_valid_l4 or by the way flags that carry it.
  assign l4_enable = lookup_valid_l3;
  assign l5_enable = lookup_valid_l4;

  fdb_clock_gate u_l4_gate (
    .clk     (clk),
    .en      (l4_enable),
    .test_en (test_en),
    .gclk    (l4_clk)
  );

  fdb_clock_gate u_l5_gate (
    .clk     (clk),
    .en      (l5_enable),
    .test_en (test_en),
    .gclk    (l5_clk)
  );

  // Lookup decode
  assign lookup_code = lookup_bank_l3 ? bank_rdata[1][CODE_W-1:0] : bank_rdata[0][CODE_W-1:0];

  fdb_ecc_decode u_decode (
    .clk           (l4_clk),
    .code          (lookup_code),
    .raw           (),
    .syndrome      (syndrome),
    .flip          (flip),
    .entry         (entry),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  // We take the key difference before correction, so that L4 only has to
  // cancel the corrected bit before the compare.
  always_ff @(posedge l4_clk) begin
    key_difference <= lookup_code[E_KEY_LSB +: KEY_W] ^ l3_key;
  end

  assign key_equal = (key_difference ^ flip[E_KEY_LSB +: KEY_W]) == '0;

  // Way flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_hit <= 1'b0;
      way_free <= 1'b0;
      way_corrected <= 1'b0;
      way_uncorrectable <= 1'b0;
    end else begin
      way_hit <= lookup_valid_l4 && entry[E_VALID] && key_equal && !uncorrectable;
      way_free <= lookup_valid_l4 && !entry[E_VALID] && !uncorrectable;
      way_corrected <= lookup_valid_l4 && corrected;
      way_uncorrectable <= lookup_valid_l4 && uncorrectable;
    end
  end

  always_ff @(posedge l5_clk) begin
    way_static <= entry[E_STATIC];
    way_result <= entry[E_RESULT_LSB +: RESULT_W];
    way_syndrome <= syndrome;
  end

endmodule
