`timescale 1ns/1ps

module tb_apb_driver (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  localparam int SETTLE_CYCLES = 4;   // synchronizer release after apb_rst_n rises
  localparam int WAIT_LIMIT = 32;

  bit reset_seen = 1'b0;
  int reset_edges = 0;
  int awake_edges = 0;
  int reset_count = 0;                  // edges seen in reset

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      reset_seen = 1'b1;
      reset_count = reset_count + 1;
      reset_edges = reset_edges + 1;
      awake_edges = 0;
      // pready falls at the second edge after the synchronizer output, which a simulation that starts
      // with apb_rst_n low asserts only at the first edge.
      if (reset_edges >= 4 && apb_pready) begin
        $error("apb: pready high during APB reset");
      end
    end else begin
      reset_edges = 0;
      awake_edges = awake_edges + 1;
    end
  end

  // Setup phase at the next edge, access phase after it, done at the first edge with pready.
  // Transfers complete with no wait state once the reset synchronizer has released.
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error);
    int waits;
    int resets_before;
    bit settled;
    @(posedge apb_clk);
    resets_before = reset_count;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    settled = reset_seen && awake_edges > SETTLE_CYCLES;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready) begin
        break;
      end
      waits = waits + 1;
      if (waits >= WAIT_LIMIT) begin
        $error("apb: no pready within %0d cycles at address %03h", WAIT_LIMIT, addr);
        break;
      end
    end
    // Wait states are expected where an APB reset comes during the transfer.
    if (settled && waits != 0 && reset_count == resets_before) begin
      $error("apb: %0d wait states at address %03h", waits, addr);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    transfer(1'b1, addr, data, unused, error);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic error);
    transfer(1'b0, addr, 32'h0, data, error);
  endtask

endmodule
