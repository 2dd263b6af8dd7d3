// Two-flop synchronizer for level signals and Gray-coded pointers.
module llr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

`ifdef LLR_SYNC_JITTER
  // Simulation only. A sample that resolves late reaches q one cycle later, so the whole word is then
  // taken from an extra stage, which never moves q backwards. The choice comes from a shift register
  // that also takes in the sampled bits, so that instances on one clock do not resolve late together.
  logic [WIDTH-1:0] late;
  /* verilator lint_off PROCASSINIT */
  logic [31:0]      chance = 32'h1D87_2B41;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    meta <= d;
    late <= meta;
    chance <= {chance[30:0], chance[31] ^ chance[21] ^ chance[1] ^ chance[0] ^ (^meta)};
    q <= chance[0] ? late : meta;
  end
`else
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end
`endif

endmodule
