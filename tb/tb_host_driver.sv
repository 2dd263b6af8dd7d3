`timescale 1ns/1ps

module tb_host_driver
  import tb_llr_pkg::*;
(
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            host_tx_ready,
  output logic            host_tx_valid,
  output logic [511:0]    host_tx_data,

  input  logic            enable,
  input  int              rate_percent,
  input  int unsigned     seed,
  input  logic            payload_markers,
  output longint unsigned taken,         // frames taken since time 0
  output longint unsigned epoch_base     // frames taken before the last core reset
);

  logic [31:0] random_state = 32'h0;
  bit          reset_seen = 1'b0;

  initial begin
    host_tx_valid = 1'b0;
    host_tx_data = '0;
    taken = 0;
    epoch_base = 0;
  end

  // A frame is taken at an edge with valid and ready high and the core out of reset.
  // The offered frame is held until taken, also through a core reset.
  always @(posedge core_clk) begin
    longint unsigned next_taken;
    if (random_state == 0) begin
      random_state = mix32(seed ^ 32'h5EED_0001);
    end
    random_state = xorshift(random_state);
    next_taken = taken;

    if (!core_rst_n) begin
      reset_seen = 1'b1;
      epoch_base <= taken;
    end else if (reset_seen && host_tx_valid && host_tx_ready) begin
      next_taken = taken + 1;
      taken <= next_taken;
    end

    if (!reset_seen) begin
      host_tx_valid <= 1'b0;
    end else if (!host_tx_valid || next_taken != taken) begin
      host_tx_valid <= enable && (random_state % 100) < rate_percent;
      host_tx_data <= host_frame(next_taken, seed, payload_markers);
    end
  end

endmodule
