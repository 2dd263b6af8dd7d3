`timescale 1ns/1ps

module sram_model #(
  parameter int BITS = 64
) (
  input  logic            clk,
  input  logic            ce_in,
  input  logic            we_in,
  input  logic [7:0]      addr_in,
  input  logic [BITS-1:0] wd_in,
  output logic [BITS-1:0] rd_out
);

  logic [BITS-1:0] memory [256];

  // A write replaces the word, and the read in the same cycle returns the old one. Without a chip
  // enable the output goes unknown, as in the kit's model.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
