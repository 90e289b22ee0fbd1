// This unit clocks the thermal monitor and brings its readings and alarm into
// the clk domain. We divide clk by 16 for ts_clk, which rises when the count
// goes from 7 to 8, and sample the sensor outputs on the fourth clk edge after
// that (count 11), well after their 900 ps clock-to-out. The alarm level leaves
// for the ts_alarm port with no flop, and a synchronized copy goes to TS_ALARM.
module fdb_sensor_if (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_en,

  // register side
  input  logic       ts_enable,
  input  logic [3:0] ts_trim,
  output logic [9:0] ts_temp,
  output logic [7:0] ts_droop,
  output logic       ts_valid,
  output logic       ts_alarm_sync,

  // sensor side
  output logic       ts_clk,
  output logic       sensor_en,
  output logic [3:0] sensor_trim,
  input  logic [9:0] sensor_temp,
  input  logic [7:0] sensor_droop,
  input  logic       sensor_valid,
  input  logic       sensor_alarm,

  // north edge
  output logic       ts_alarm
);

  localparam logic [3:0] SAMPLE_COUNT = 4'd11;

  logic [3:0] divider_q;
  logic       en_q;
  logic [3:0] trim_q;
  logic [9:0] temp_q;
  logic [7:0] droop_q;
  logic       valid_q;
  logic       sample_enable;
  logic       sample_clk;

  // Divider
  always_ff @(posedge clk) begin
    if (!rst_n)
      divider_q <= '0;
    else
      divider_q <= divider_q + 4'd1;
  end

  BUFx4_ASAP7_75t_L u_ts_clk_buf (
    .A (divider_q[3]),
    .Y (ts_clk)
  );

  // Sensor inputs on ts_clk
  // No reset here: ts_clk stops while the divider is held in reset, so these
  // flops load the reset value of TS_CTRL at the first ts_clk edge after it.
  always_ff @(posedge ts_clk) begin
    en_q <= ts_enable;
    trim_q <= ts_trim;
  end

  assign sensor_en = en_q;
  assign sensor_trim = trim_q;

  // Output sampling
  // These flops stay the endpoints of the multicycle paths from the sensor.
  // Outside reset their gate opens only while the count is 11, which is what
  // the exception relies on.
  assign sample_enable = !rst_n || divider_q == SAMPLE_COUNT;

  fdb_clock_gate u_sample_gate (
    .clk     (clk),
    .en      (sample_enable),
    .test_en (test_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (!rst_n) begin
      temp_q <= '0;
      droop_q <= '0;
      valid_q <= 1'b0;
    end else begin
      temp_q <= sensor_temp;
      droop_q <= sensor_droop;
      valid_q <= sensor_valid;
    end
  end

  assign ts_temp = temp_q;
  assign ts_droop = droop_q;
  assign ts_valid = valid_q;

  // Alarm
  assign ts_alarm = sensor_alarm;

  // The reset synchronizer is a plain two-flop synchronizer, so it serves the
  // alarm level too. Its test bypass is tied off.
  fdb_reset_sync u_alarm_sync (
    .clk       (clk),
    .rst_in_n  (sensor_alarm),
    .test_mode (1'b0),
    .rst_out_n (ts_alarm_sync)
  );

endmodule
