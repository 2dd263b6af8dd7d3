// Reset synchronizer output in the enable of registers that its reset does not clear.
module reset_cone_enable (
  input  logic       clk,
  input  logic       arst_n,
  input  logic       scan_en,
  input  logic       valid,
  input  logic [3:0] data,
  output logic [3:0] count,
  output logic [3:0] held,
  output logic [3:0] word,
  output logic [3:0] stored
);

  logic rst_n;
  logic reset;
  logic advance;
  logic word_clk;
  logic stored_clk;

  llr_reset_sync u_reset_sync (
    .clk   (clk),
    .arst_n(arst_n),
    .rst_n (rst_n)
  );

  assign reset = !rst_n;
  assign advance = valid && !reset;

  // CLEARED
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (advance) begin
      count <= count + 1'b1;
    end
  end

  llr_icg u_word_icg (
    .clk    (clk),
    .enable (advance || reset),
    .scan_en(scan_en),
    .gclk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= reset ? '0 : data;
  end

  // LEFT ALONE
  always_ff @(posedge clk) begin
    if (advance) begin
      held <= data;
    end
  end

  llr_icg u_stored_icg (
    .clk    (clk),
    .enable (advance),
    .scan_en(scan_en),
    .gclk   (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    stored <= data;
  end

endmodule
