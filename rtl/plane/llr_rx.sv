// Receive path of a plane from the lane pins to the received frame port.
module llr_rx #(
  parameter int EB_DEPTH = 10
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_reset,
  input  logic         rx0_clk,
  input  logic         rx0_rst_n,
  input  logic [63:0]  rx0_data,
  input  logic         rx1_clk,
  input  logic         rx1_rst_n,
  input  logic [63:0]  rx1_data,
  input  logic         scan_en,
  output logic         rxf_valid,
  output logic [127:0] rxf_data,
  output logic         rxf_last,
  output logic         rxf_good,
  input  logic         rxf_ready,
  output logic         credit_valid,
  output logic [15:0]  credit_tag,
  input  logic         link_up,
  input  logic         link_failed,
  input  logic         rx_restart,
  input  logic [7:0]   start_seq,
  input  logic         ack_used,
  output logic [1:0]   rx_lock,
  output logic         rx_frame_end,
  output logic         rx_frame_good,
  output logic [1:0]   rx_hdr_kind,
  output logic [7:0]   rx_hdr_seq,
  output logic [1:0]   rx_hdr_ack_kind,
  output logic [7:0]   rx_hdr_ack_seq,
  output logic         rx_synced,
  output logic         rx_init_error,
  output logic [1:0]   ack_kind,
  output logic [7:0]   ack_seq,
  output logic         sts_crc_error,
  output logic         sts_seq_error,
  output logic [1:0]   overrun,
  output logic [1:0]   overrun_event
);

  // LANES
  logic [1:0]  word_valid;
  logic [63:0] word0_data;
  logic [63:0] word1_data;
  logic [1:0]  lane_reset;

  llr_rx_lane #(
    .EB_DEPTH(EB_DEPTH)
  ) u_lane0 (
    .lane_clk     (rx0_clk),
    .lane_rst_n   (rx0_rst_n),
    .lane_data    (rx0_data),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .word_valid   (word_valid[0]),
    .word_data    (word0_data),
    .lane_reset   (lane_reset[0]),
    .overrun      (overrun[0]),
    .overrun_event(overrun_event[0])
  );

  llr_rx_lane #(
    .EB_DEPTH(EB_DEPTH)
  ) u_lane1 (
    .lane_clk     (rx1_clk),
    .lane_rst_n   (rx1_rst_n),
    .lane_data    (rx1_data),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .word_valid   (word_valid[1]),
    .word_data    (word1_data),
    .lane_reset   (lane_reset[1]),
    .overrun      (overrun[1]),
    .overrun_event(overrun_event[1])
  );

  // MARKER LOCK
  // An overrun holds the lane's lock clear as its reset does, for as long as it is reported.
  logic [1:0]  lock_clear;
  logic [1:0]  locked_valid;
  logic [1:0]  locked_marker;
  logic [63:0] locked0_data;
  logic [63:0] locked1_data;
  logic [1:0]  locked;
  logic        skew_error;

  assign lock_clear = lane_reset | overrun;

  llr_rx_lock u_lock0 (
    .clk       (core_clk),
    .reset     (core_reset),
    .lane_reset(lock_clear[0]),
    .restart   (skew_error),
    .scan_en   (scan_en),
    .word_valid   (word_valid[0]),
    .word_data (word0_data),
    .out_valid (locked_valid[0]),
    .out_marker(locked_marker[0]),
    .out_data  (locked0_data),
    .locked    (locked[0])
  );

  llr_rx_lock u_lock1 (
    .clk       (core_clk),
    .reset     (core_reset),
    .lane_reset(lock_clear[1]),
    .restart   (skew_error),
    .scan_en   (scan_en),
    .word_valid   (word_valid[1]),
    .word_data (word1_data),
    .out_valid (locked_valid[1]),
    .out_marker(locked_marker[1]),
    .out_data  (locked1_data),
    .locked    (locked[1])
  );

  // DESKEW
  logic         beat_valid;
  logic         beat_marker;
  logic [127:0] beat_data;
  logic         aligned;

  llr_rx_deskew u_deskew (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .word_valid (locked_valid),
    .word_marker(locked_marker),
    .word0_data (locked0_data),
    .word1_data (locked1_data),
    .locked     (locked),
    .beat_valid (beat_valid),
    .beat_marker(beat_marker),
    .beat_data  (beat_data),
    .aligned    (aligned),
    .lane_lock  (rx_lock),
    .skew_error (skew_error)
  );

  // FRAMES
  logic         frame_valid;
  logic         frame_first;
  logic         frame_last;
  logic [127:0] frame_data;
  logic         frame_crc_ok;
  logic [1:0]   hdr_kind;
  logic [7:0]   hdr_seq;
  logic [1:0]   hdr_ack_kind;
  logic [7:0]   hdr_ack_seq;
  logic [15:0]  hdr_credit;

  llr_rx_frame u_frame (
    .clk         (core_clk),
    .reset       (core_reset),
    .beat_valid  (beat_valid),
    .beat_marker (beat_marker),
    .beat_data   (beat_data),
    .frame_valid (frame_valid),
    .frame_first (frame_first),
    .frame_last  (frame_last),
    .frame_data  (frame_data),
    .frame_crc_ok(frame_crc_ok),
    .hdr_kind    (hdr_kind),
    .hdr_seq     (hdr_seq),
    .hdr_ack_kind(hdr_ack_kind),
    .hdr_ack_seq (hdr_ack_seq),
    .hdr_credit  (hdr_credit)
  );

  // LINK STATE
  logic out_beat;
  logic out_close;
  logic out_good;
  logic credit_next;
  logic frame_taken;

  llr_rx_link u_link (
    .clk            (core_clk),
    .reset          (core_reset),
    .frame_valid    (frame_valid),
    .frame_first    (frame_first),
    .frame_last     (frame_last),
    .frame_crc_ok   (frame_crc_ok),
    .hdr_kind       (hdr_kind),
    .hdr_seq        (hdr_seq),
    .hdr_ack_kind   (hdr_ack_kind),
    .hdr_ack_seq    (hdr_ack_seq),
    .aligned        (aligned),
    .link_up        (link_up),
    .link_failed    (link_failed),
    .rx_restart     (rx_restart),
    .start_seq      (start_seq),
    .ack_used       (ack_used),
    .frame_taken    (frame_taken),
    .out_beat       (out_beat),
    .out_close      (out_close),
    .out_good       (out_good),
    .credit_next    (credit_next),
    .rx_frame_end   (rx_frame_end),
    .rx_frame_good  (rx_frame_good),
    .rx_hdr_kind    (rx_hdr_kind),
    .rx_hdr_seq     (rx_hdr_seq),
    .rx_hdr_ack_kind(rx_hdr_ack_kind),
    .rx_hdr_ack_seq (rx_hdr_ack_seq),
    .rx_synced      (rx_synced),
    .rx_init_error  (rx_init_error),
    .ack_kind       (ack_kind),
    .ack_seq        (ack_seq),
    .sts_crc_error  (sts_crc_error),
    .sts_seq_error  (sts_seq_error)
  );

  // PORTS
  llr_rx_deliver u_deliver (
    .clk            (core_clk),
    .reset          (core_reset),
    .out_beat       (out_beat),
    .out_close      (out_close),
    .out_first      (frame_first),
    .out_last       (frame_last),
    .out_good       (out_good),
    .out_data       (frame_data),
    .credit_next    (credit_next),
    .credit_tag_next(hdr_credit),
    .rxf_valid      (rxf_valid),
    .rxf_data       (rxf_data),
    .rxf_last       (rxf_last),
    .rxf_good       (rxf_good),
    .rxf_ready      (rxf_ready),
    .credit_valid   (credit_valid),
    .credit_tag     (credit_tag),
    .frame_taken    (frame_taken)
  );

endmodule
