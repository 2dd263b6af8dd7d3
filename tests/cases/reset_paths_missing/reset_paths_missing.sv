// Counter whose state reaches registers that its reset leaves alone.
module reset_paths_missing (
  input  logic       clk,
  input  logic       arst_n,
  input  logic       valid,
  output logic [3:0] count,
  output logic       wrapped,
  output logic [3:0] last
);

  logic rst_n;
  logic reset;

  llr_reset_sync u_reset_sync (
    .clk   (clk),
    .arst_n(arst_n),
    .rst_n (rst_n)
  );

  assign reset = !rst_n;

  // CLEARED
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (valid) begin
      count <= count + 1'b1;
    end
  end

  // NO RESET
  always_ff @(posedge clk) begin
    wrapped <= valid && (count == 4'hF);
    if (valid) begin
      last <= count;
    end
  end

endmodule
