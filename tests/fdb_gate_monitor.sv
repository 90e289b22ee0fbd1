// Clock gate and macro clock monitors for fdb_gate_tb
`timescale 1ns/1ps

package fdb_gate_pkg;

  typedef enum int {
    WINDOW_NONE,
    WINDOW_ACTIVE,
    WINDOW_IDLE,
    WINDOW_SHIFT
  } window_t;

  // Set by the bench at falling clock edges only
  window_t window = WINDOW_NONE;
  bit      macro_check_on = 1'b0;

  // Clock gates
  string   gate_name[$];
  longint  gate_active_edges[$];
  longint  gate_idle_edges[$];
  realtime gate_first_idle_edge[$];
  longint  gate_shift_edges[$];
  longint  gate_shift_clocks[$];

  function automatic int add_gate(input string name);
    gate_name.push_back(name);
    gate_active_edges.push_back(0);
    gate_idle_edges.push_back(0);
    gate_first_idle_edge.push_back(0.0);
    gate_shift_edges.push_back(0);
    gate_shift_clocks.push_back(0);
    return gate_name.size() - 1;
  endfunction

  // Macro clock pins
  string   port_name[$];
  longint  port_enables[$];
  longint  port_pulses[$];
  longint  port_mismatches[$];
  realtime port_first_mismatch[$];
  bit      port_first_was_extra[$];

  function automatic int add_port(input string name);
    port_name.push_back(name);
    port_enables.push_back(0);
    port_pulses.push_back(0);
    port_mismatches.push_back(0);
    port_first_mismatch.push_back(0.0);
    port_first_was_extra.push_back(1'b0);
    return port_name.size() - 1;
  endfunction

  // Instance name without the bench, the cell and the monitor
  function automatic string short_name(input string name);
    string kept;
    kept = "";
    for (int i = 0; i < name.len(); i++)
      if (name[i] != "\\" && name[i] != " ")
        kept = {kept, string'(name[i])};
    for (int i = 0; i + 4 <= kept.len(); i++)
      if (kept.substr(i, i + 3) == "dut.") begin
        kept = kept.substr(i + 4, kept.len() - 1);
        break;
      end
    for (int i = kept.len() - 1; i > 0; i--)
      if (kept[i] == ".") begin
        kept = kept.substr(0, i - 1);
        break;
      end
    return kept;
  endfunction

endpackage

// Bound into every integrated clock gate cell
module fdb_gate_monitor (
  input wire clk,
  input wire enable,
  input wire test_enable,
  input wire gated_clk
);
  import fdb_gate_pkg::*;

  int id = -1;

  initial id = add_gate($sformatf("%m"));

  always @(posedge gated_clk) begin
    if (id >= 0) begin
      case (window)
        WINDOW_ACTIVE: gate_active_edges[id]++;
        WINDOW_SHIFT:  gate_shift_edges[id]++;
        WINDOW_IDLE: begin
          if (gate_idle_edges[id] == 0)
            gate_first_idle_edge[id] = $realtime;
          gate_idle_edges[id]++;
        end
        default: ;
      endcase
    end
  end

  always @(posedge clk)
    if (id >= 0 && window == WINDOW_SHIFT)
      gate_shift_clocks[id]++;

endmodule

// Bound into every macro clock pin. The clock of the whole block comes from
// the bench, so the pin's pulses are compared with the enable that the macro
// samples at each clock edge.
module fdb_macro_clock_monitor (
  input wire clk,
  input wire gated_clk,
  input wire enable
);
  import fdb_gate_pkg::*;

  int     id = -1;
  longint enabled = 0;
  longint pulses = 0;

  initial id = add_port($sformatf("%m"));

  always @(posedge clk) begin
    if (id >= 0 && macro_check_on && enable === 1'b1) begin
      enabled++;
      port_enables[id]++;
    end
  end

  always @(posedge gated_clk) begin
    if (id >= 0 && macro_check_on) begin
      pulses++;
      port_pulses[id]++;
    end
  end

  // Both counts are complete at the falling edge
  always @(negedge clk) begin
    if (id >= 0 && enabled != pulses) begin
      if (port_mismatches[id] == 0) begin
        port_first_mismatch[id] = $realtime;
        port_first_was_extra[id] = pulses > enabled;
      end
      port_mismatches[id]++;
      pulses = enabled;
    end
  end

endmodule

// Every clock gate, found by its cell. The cell survives flattening, so the
// same bind serves the RTL and the design as the mutants check reads it.
bind ICGx1_ASAP7_75t_L fdb_gate_monitor u_gate_monitor (
  .clk         (CLK),
  .enable      (ENA),
  .test_enable (SE),
  .gated_clk   (GCLK)
);

bind fakeram_256x128 fdb_macro_clock_monitor u_clock_monitor (
  .clk       (fdb_gate_tb.clk),
  .gated_clk (clk),
  .enable    (ce_in)
);

bind fakeregfile_32x46 fdb_macro_clock_monitor u_read_clock_monitor (
  .clk       (fdb_gate_tb.clk),
  .gated_clk (rclk),
  .enable    (ren_in)
);

bind fakeregfile_32x46 fdb_macro_clock_monitor u_write_clock_monitor (
  .clk       (fdb_gate_tb.clk),
  .gated_clk (wclk),
  .enable    (wen_in)
);

bind fakeregfile_128x64 fdb_macro_clock_monitor u_read_clock_monitor (
  .clk       (fdb_gate_tb.clk),
  .gated_clk (rclk),
  .enable    (ren_in)
);

bind fakeregfile_128x64 fdb_macro_clock_monitor u_write_clock_monitor (
  .clk       (fdb_gate_tb.clk),
  .gated_clk (wclk),
  .enable    (wen_in)
);
