// Receive lane capture and its elastic buffer into the core clock.
module llr_rx_lane #(
  parameter int EB_DEPTH = 8
) (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [63:0] lane_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        lane_reset,     // core side of the lane reset, retimed
  output logic        overrun,        // core side, high while an overrun is reported
  output logic        overrun_event   // core side, one cycle at the start of an overrun
);

  localparam int COUNT_BITS = $clog2(EB_DEPTH) + 1;

  // RESETS
  logic both_rst_n;
  logic lane_side_rst_n;
  logic core_side_rst_n;
  logic core_retimed_rst_n;
  logic capture_reset;
  logic read_reset;

  assign both_rst_n = lane_rst_n & core_rst_n;

  llr_reset_sync u_lane_reset_sync (
    .clk   (lane_clk),
    .arst_n(both_rst_n),
    .rst_n (lane_side_rst_n)
  );

  llr_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .arst_n(both_rst_n),
    .rst_n (core_side_rst_n)
  );

  // Only the buffer's read side takes the core-side reset as it is. The overrun handshake and outputs
  // and the lane's lock take a copy that two more core_clk stages retime, because the reset falls at
  // any phase of core_clk and they reach registers that it does not clear.
  llr_sync u_core_reset_retime (
    .clk(core_clk),
    .d  (core_side_rst_n),
    .q  (core_retimed_rst_n)
  );

  assign capture_reset = ~lane_side_rst_n;
  assign read_reset = ~core_side_rst_n;
  assign lane_reset = ~core_retimed_rst_n;

  // CAPTURE
  logic [63:0] capture_data;

  always_ff @(posedge lane_clk) begin
    capture_data <= lane_data;
  end

  // ELASTIC BUFFER
  // A word is written only while the write side's view of the buffer is below EB_DEPTH. The core
  // side normally reads 1.28 times faster, so words are dropped only when core_clk stops or runs
  // slow, and an unread row is never overwritten.
  logic                  write_room;
  logic [COUNT_BITS-1:0] write_used;
  logic [COUNT_BITS-1:0] read_count;

  /* verilator lint_off PINCONNECTEMPTY */
  llr_eb #(
    .WIDTH(64),
    .DEPTH(EB_DEPTH)
  ) u_eb (
    .wr_clk       (lane_clk),
    .wr_reset     (capture_reset),
    .wr_valid     (write_room),
    .wr_data      (capture_data),
    .wr_full      (),
    .wr_room      (write_room),
    .wr_used      (write_used),
    .wr_read_count(read_count),
    .rd_clk       (core_clk),
    .rd_reset     (read_reset),
    .rd_pop       (word_valid),
    .rd_valid     (word_valid),
    .rd_data      (word_data),
    .scan_en      (scan_en)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // OVERRUN REQUEST
  // Nothing counts until the lane side has seen EB_DEPTH reads after a reset. While core_clk is late
  // after a reset the buffer fills and drops harmlessly, and the lane side's view stays pinned at
  // full until it has seen those rows read. Only a move of the read pointer counts, since a read
  // side held in reset without its clock keeps its old pointer.
  //
  // The request stays high for the whole episode. It falls once the core has acknowledged and the
  // view is down to EB_DEPTH - 3, one below the view of a slow core after a late synchronizer sample,
  // so that a core that stays slow keeps a single episode open.
  logic [COUNT_BITS-1:0] read_last;
  logic armed;
  logic dropped;
  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;

  assign dropped = armed && !write_room;

  llr_sync u_acknowledge_sync (
    .clk(lane_clk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  always_ff @(posedge lane_clk) begin
    read_last <= read_count;
  end

  always_ff @(posedge lane_clk) begin
    if (capture_reset) begin
      armed <= 1'b0;
      request <= 1'b0;
    end else begin
      armed <= armed || ((read_count != read_last) && (read_count >= COUNT_BITS'(EB_DEPTH)));
      if (!request) begin
        request <= dropped && !acknowledge_sync;
      end else if (acknowledge_sync && (write_used <= COUNT_BITS'(EB_DEPTH - 3))) begin
        request <= 1'b0;
      end
    end
  end

  // OVERRUN ACKNOWLEDGE
  // The synchronizers have no reset, so their stages can still hold a request from before a
  // reset. Nothing leaves while the core side is in reset.
  llr_sync u_request_sync (
    .clk(core_clk),
    .d  (request),
    .q  (request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (lane_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign overrun = request_sync && !lane_reset;
  assign overrun_event = overrun && !acknowledge;

endmodule
