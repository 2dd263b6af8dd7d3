// Elastic buffer between two clock domains with Gray-coded pointers.
module llr_eb #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_reset,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_room,          // current view below DEPTH
  output logic [$clog2(DEPTH):0] wr_used,    // words the write side counts as unread
  output logic [$clog2(DEPTH):0] wr_read_count,
  input  logic             rd_clk,
  input  logic             rd_reset,
  input  logic             rd_pop,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             scan_en
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS = ADDR_BITS + 1;
  localparam logic [PTR_BITS-1:0] PTR_DEPTH = PTR_BITS'(DEPTH);
  localparam logic [PTR_BITS-1:0] PTR_LAST = PTR_BITS'(2 * DEPTH - 1);

  // The pointer runs over 2*DEPTH values placed symmetrically in the middle of the
  // reflected Gray code, so the wrap also changes a single bit for any even depth.
  localparam logic [PTR_BITS-1:0] GRAY_OFFSET = PTR_BITS'((1 << ADDR_BITS) - DEPTH);

  // POINTER CODING
  function automatic logic [PTR_BITS-1:0] next_count(input logic [PTR_BITS-1:0] count);
    return (count == PTR_LAST) ? '0 : count + 1'b1;
  endfunction

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] count);
    logic [PTR_BITS-1:0] code;
    code = count + GRAY_OFFSET;
    return code ^ (code >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] code;
    code[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      code[i] = code[i+1] ^ gray[i];
    end
    return code - GRAY_OFFSET;
  endfunction

  function automatic logic [ADDR_BITS-1:0] row_of(input logic [PTR_BITS-1:0] count);
    return (count >= PTR_DEPTH) ? ADDR_BITS'(count - PTR_DEPTH) : ADDR_BITS'(count);
  endfunction

  logic [PTR_BITS-1:0] wr_count;
  logic [PTR_BITS-1:0] wr_count_next;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] wr_gray_sync;
  logic [PTR_BITS-1:0] rd_count;
  logic [PTR_BITS-1:0] rd_count_next;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_gray_next;
  logic [PTR_BITS-1:0] rd_gray_sync;

  // WRITE SIDE
  // A write is taken whenever wr_valid is high, so the writer must hold off while wr_full is set.
  // The registered full flag sees the read pointer one write cycle after wr_room does. A writer
  // that cannot wait uses wr_room instead, and drops the words that find no room.
  logic [PTR_BITS-1:0] rd_count_sync;
  logic [PTR_BITS-1:0] full_count;

  assign wr_count_next = wr_valid ? next_count(wr_count) : wr_count;
  assign rd_count_sync = from_gray(rd_gray_sync);
  assign full_count = (rd_count_sync >= PTR_DEPTH) ? rd_count_sync - PTR_DEPTH : rd_count_sync + PTR_DEPTH;

  // Write-side view
  assign wr_used = (wr_count >= rd_count_sync) ? wr_count - rd_count_sync
                                               : wr_count + PTR_BITS'(2 * DEPTH) - rd_count_sync;
  assign wr_room = (wr_used < PTR_DEPTH);
  assign wr_read_count = rd_count_sync;

  always_ff @(posedge wr_clk) begin
    if (wr_reset) begin
      wr_count <= '0;
      wr_gray <= to_gray('0);
    end else begin
      wr_count <= wr_count_next;
      wr_gray <= to_gray(wr_count_next);
    end
  end

  // The full flag follows the pointers and takes no reset of its own. The writer's enable depends on
  // it, and the reset is asserted at any phase of wr_clk.
  always_ff @(posedge wr_clk) begin
    wr_full <= (wr_count_next == full_count);
  end

  llr_sync #(
    .WIDTH(PTR_BITS)
  ) u_rd_gray_sync (
    .clk(wr_clk),
    .d  (rd_gray),
    .q  (rd_gray_sync)
  );

  // STORAGE ROWS
  logic [WIDTH-1:0] row_data [DEPTH];
  logic [ADDR_BITS-1:0] wr_row;

  assign wr_row = row_of(wr_count);

  for (genvar r = 0; r < DEPTH; r++) begin : g_row
    logic             row_clk;
    logic [WIDTH-1:0] word;

    llr_icg u_icg (
      .clk    (wr_clk),
      .enable (wr_valid && (wr_row == ADDR_BITS'(r))),
      .scan_en(scan_en),
      .gclk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      word <= wr_data;
    end

    assign row_data[r] = word;
  end

  // READ SIDE
  assign rd_count_next = (rd_pop && rd_valid) ? next_count(rd_count) : rd_count;
  assign rd_gray_next = to_gray(rd_count_next);

  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      rd_count <= '0;
      rd_gray <= to_gray('0);
      rd_valid <= 1'b0;
    end else begin
      rd_count <= rd_count_next;
      rd_gray <= rd_gray_next;
      rd_valid <= (rd_gray_next != wr_gray_sync);
    end
  end

  llr_sync #(
    .WIDTH(PTR_BITS)
  ) u_wr_gray_sync (
    .clk(rd_clk),
    .d  (wr_gray),
    .q  (wr_gray_sync)
  );

  assign rd_data = row_data[row_of(rd_count)];

endmodule
