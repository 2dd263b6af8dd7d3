// One switch plane: go-back-N link over two lanes with replay, drain and the receive path.
module llr_plane #(
  parameter int EB_DEPTH = 10,
  parameter int TX_EB_DEPTH = 10
) (
  input  logic         rx0_clk,
  input  logic         rx0_rst_n,
  input  logic [63:0]  rx0_data,
  input  logic         rx1_clk,
  input  logic         rx1_rst_n,
  input  logic [63:0]  rx1_data,
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic [63:0]  tx0_data,
  output logic [63:0]  tx1_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         txq_valid,
  input  logic [127:0] txq_data,
  input  logic         txq_last,
  output logic         txq_credit,
  output logic         rxf_valid,
  output logic [127:0] rxf_data,
  output logic         rxf_last,
  output logic         rxf_good,
  input  logic         rxf_ready,
  output logic         drain_valid,
  output logic [127:0] drain_data,
  output logic         drain_last,
  input  logic         drain_ready,
  output logic         credit_valid,
  output logic [15:0]  credit_tag,
  input  logic [15:0]  head_tag,
  input  logic [15:0]  cfg_replay_timeout,
  input  logic [3:0]   cfg_retry_limit,
  input  logic [15:0]  cfg_lock_timeout,
  input  logic         cfg_force_fail,
  input  logic         cfg_reenable,
  output logic         sts_up,
  output logic         sts_failed,
  output logic         sts_draining,
  output logic [1:0]   sts_lock,
  output logic [7:0]   sts_next_seq,
  output logic [7:0]   sts_ack_count,
  output logic         sts_fail_event,
  output logic         sts_init_error,
  output logic         sts_crc_error,
  output logic         sts_seq_error,
  output logic         sts_replay,
  output logic         sts_timeout,
  output logic [1:0]   sts_overrun,
  output logic [1:0]   sts_overflow,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,            // chains are stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  assign scan_out = '0;

  // RESETS
  logic core_rst_sync_n;
  logic core_reset;
  logic eb_arst_n;
  logic eb_write_rst_n;
  logic eb_write_retimed_rst_n;
  logic eb_read_rst_n;
  logic eb_write_reset;
  logic eb_write_hold;
  logic tx_reset;

  llr_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .arst_n(core_rst_n),
    .rst_n (core_rst_sync_n)
  );

  assign core_reset = !core_rst_sync_n;

  // A reset of either domain clears both sides of the transmit elastic buffer.
  assign eb_arst_n = tx_rst_n && core_rst_n;

  llr_reset_sync u_eb_write_reset_sync (
    .clk   (core_clk),
    .arst_n(eb_arst_n),
    .rst_n (eb_write_rst_n)
  );

  llr_reset_sync u_eb_read_reset_sync (
    .clk   (tx_clk),
    .arst_n(eb_arst_n),
    .rst_n (eb_read_rst_n)
  );

  // The transmit pipeline holds on a copy of the write-side reset that two more core_clk stages
  // retime. The reset falls at any phase of core_clk, and the pipeline's registers keep their state
  // through it, so they must all see its assertion at the same edge.
  llr_sync u_eb_write_reset_retime (
    .clk(core_clk),
    .d  (eb_write_rst_n),
    .q  (eb_write_retimed_rst_n)
  );

  assign eb_write_reset = !eb_write_rst_n;
  assign eb_write_hold = !eb_write_retimed_rst_n;
  assign tx_reset = !eb_read_rst_n;

  // INPUT REGISTERS
  logic         txq_valid_q;
  logic [127:0] txq_data_q;
  logic         txq_last_q;
  logic         drain_ready_q;
  logic [15:0]  head_tag_q;
  logic [15:0]  cfg_replay_timeout_q;
  logic [3:0]   cfg_retry_limit_q;
  logic [15:0]  cfg_lock_timeout_q;
  logic         cfg_force_fail_q;
  logic         cfg_reenable_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      txq_valid_q <= 1'b0;
      txq_last_q <= 1'b0;
      drain_ready_q <= 1'b0;
      cfg_force_fail_q <= 1'b0;
      cfg_reenable_q <= 1'b0;
    end else begin
      txq_valid_q <= txq_valid;
      txq_last_q <= txq_last;
      drain_ready_q <= drain_ready;
      cfg_force_fail_q <= cfg_force_fail;
      cfg_reenable_q <= cfg_reenable;
    end
  end

  always_ff @(posedge core_clk) begin
    txq_data_q <= txq_data;
    head_tag_q <= head_tag;
    cfg_replay_timeout_q <= cfg_replay_timeout;
    cfg_retry_limit_q <= cfg_retry_limit;
    cfg_lock_timeout_q <= cfg_lock_timeout;
  end

  // RECEIVE PATH
  logic        link_up;
  logic        link_failed;
  logic        rx_restart;
  logic [7:0]  start_seq;
  logic        ack_used;
  logic [1:0]  rx_lock;
  logic        rx_frame_end;
  logic        rx_frame_good;
  logic [1:0]  rx_hdr_ack_kind;
  logic [7:0]  rx_hdr_ack_seq;
  logic        rx_synced;
  logic        rx_init_error;
  logic [1:0]  ack_kind;
  logic [7:0]  ack_seq;
  logic        rx_crc_error;
  logic        rx_seq_error;
  logic [1:0]  rx_overrun;
  logic [1:0]  rx_overrun_event;

  /* verilator lint_off PINCONNECTEMPTY */
  llr_rx #(
    .EB_DEPTH(EB_DEPTH)
  ) u_rx (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_reset     (core_reset),
    .rx0_clk        (rx0_clk),
    .rx0_rst_n      (rx0_rst_n),
    .rx0_data       (rx0_data),
    .rx1_clk        (rx1_clk),
    .rx1_rst_n      (rx1_rst_n),
    .rx1_data       (rx1_data),
    .scan_en        (scan_en),
    .rxf_valid      (rxf_valid),
    .rxf_data       (rxf_data),
    .rxf_last       (rxf_last),
    .rxf_good       (rxf_good),
    .rxf_ready      (rxf_ready),
    .credit_valid   (credit_valid),
    .credit_tag     (credit_tag),
    .link_up        (link_up),
    .link_failed    (link_failed),
    .rx_restart     (rx_restart),
    .start_seq      (start_seq),
    .ack_used       (ack_used),
    .rx_lock        (rx_lock),
    .rx_frame_end   (rx_frame_end),
    .rx_frame_good  (rx_frame_good),
    .rx_hdr_kind    (),
    .rx_hdr_seq     (),
    .rx_hdr_ack_kind(rx_hdr_ack_kind),
    .rx_hdr_ack_seq (rx_hdr_ack_seq),
    .rx_synced      (rx_synced),
    .rx_init_error  (rx_init_error),
    .ack_kind       (ack_kind),
    .ack_seq        (ack_seq),
    .sts_crc_error  (rx_crc_error),
    .sts_seq_error  (rx_seq_error),
    .overrun        (rx_overrun),
    .overrun_event  (rx_overrun_event)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // LINK CONTROL
  logic       send_init;
  logic       restart;
  logic       reenable_pending;
  logic       rewind;
  logic       rewind_by_timeout;
  logic       fail_event;
  logic       init_error_event;
  logic       outstanding;
  logic       ack_progress;
  logic       nack_request;
  logic [7:0] oldest_seq;
  logic [7:0] next_seq;
  logic [7:0] send_seq;
  logic [7:0] ack_count;
  logic       drain_boundary;

  llr_link_ctrl u_link_ctrl (
    .clk               (core_clk),
    .reset             (core_reset),
    .cfg_replay_timeout(cfg_replay_timeout_q),
    .cfg_retry_limit   (cfg_retry_limit_q),
    .cfg_lock_timeout  (cfg_lock_timeout_q),
    .cfg_force_fail    (cfg_force_fail_q),
    .cfg_reenable      (cfg_reenable_q),
    .rx_lock           (rx_lock),
    .rx_frame_end      (rx_frame_end),
    .rx_frame_good     (rx_frame_good),
    .rx_hdr_ack_kind   (rx_hdr_ack_kind),
    .rx_hdr_ack_seq    (rx_hdr_ack_seq),
    .rx_synced         (rx_synced),
    .rx_init_error     (rx_init_error),
    .outstanding       (outstanding),
    .ack_progress      (ack_progress),
    .nack_request      (nack_request),
    .oldest_seq        (oldest_seq),
    .drain_boundary    (drain_boundary),
    .link_up           (link_up),
    .link_failed       (link_failed),
    .send_init         (send_init),
    .start_seq         (start_seq),
    .rx_restart        (rx_restart),
    .restart           (restart),
    .reenable_pending  (reenable_pending),
    .rewind            (rewind),
    .rewind_by_timeout (rewind_by_timeout),
    .fail_event        (fail_event),
    .init_error_event  (init_error_event)
  );

  // TRANSMIT FIFO
  logic         fifo_pop;
  logic         fifo_take;
  logic [127:0] fifo_head;
  logic         fifo_frame_ready;
  logic         fifo_empty;
  logic         tx_fifo_pop;
  logic         tx_fifo_take;
  logic         drain_fifo_pop;
  logic         drain_fifo_take;

  assign fifo_pop = tx_fifo_pop || drain_fifo_pop;
  assign fifo_take = tx_fifo_take || drain_fifo_take;

  llr_tx_fifo u_tx_fifo (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .write_valid(txq_valid_q),
    .write_data (txq_data_q),
    .write_last (txq_last_q),
    .pop        (fifo_pop),
    .frame_take (fifo_take),
    .head_data  (fifo_head),
    .frame_ready(fifo_frame_ready),
    .empty      (fifo_empty)
  );

  // REPLAY
  logic         advance;
  logic         start_new;
  logic         start_replay;
  logic         drain_take;
  logic         tx_memory_enable;
  logic         tx_memory_write;
  logic [7:0]   tx_memory_address;
  logic         drain_memory_enable;
  logic         drain_memory_write;
  logic [7:0]   drain_memory_address;
  logic         replay_running;
  logic         window_open;
  logic [127:0] read_data;
  logic [127:0] replay_data;

  llr_replay u_replay (
    .clk              (core_clk),
    .reset            (core_reset),
    .link_up          (link_up),
    .link_failed      (link_failed),
    .restart          (restart),
    .rx_frame_end     (rx_frame_end),
    .rx_frame_good    (rx_frame_good),
    .rx_hdr_ack_kind  (rx_hdr_ack_kind),
    .rx_hdr_ack_seq   (rx_hdr_ack_seq),
    .rewind           (rewind),
    .rewind_by_timeout(rewind_by_timeout),
    .start_new        (start_new),
    .start_replay     (start_replay),
    .drain_take       (drain_take),
    .tx_enable        (tx_memory_enable),
    .tx_write         (tx_memory_write),
    .tx_address       (tx_memory_address),
    .drain_enable     (drain_memory_enable),
    .drain_write      (drain_memory_write),
    .drain_address    (drain_memory_address),
    .write_data       (fifo_head),
    .next_seq         (next_seq),
    .oldest_seq       (oldest_seq),
    .send_seq         (send_seq),
    .ack_count        (ack_count),
    .replay_running   (replay_running),
    .window_open      (window_open),
    .outstanding      (outstanding),
    .ack_progress     (ack_progress),
    .nack_request     (nack_request),
    .read_data        (read_data),
    .replay_data      (replay_data)
  );

  // FRAME SEQUENCER
  logic         slot_pending;
  logic [1:0]   slot_beat;
  logic [5:0]   slot_row;
  logic         fetch_valid;
  logic         fetch_marker;
  logic [1:0]   fetch_kind;
  logic [7:0]   fetch_seq;
  logic [1:0]   fetch_beat;
  logic         fetch_memory;
  logic         fetch_poison;
  logic [127:0] fetch_data;

  llr_tx_sequencer u_tx_sequencer (
    .clk             (core_clk),
    .reset           (core_reset),
    .advance         (advance),
    .link_up         (link_up),
    .link_failed     (link_failed),
    .send_init       (send_init),
    .start_seq       (start_seq),
    .replay_running  (replay_running),
    .window_open     (window_open),
    .send_seq        (send_seq),
    .fifo_frame_ready(fifo_frame_ready),
    .fifo_head       (fifo_head),
    .start_new       (start_new),
    .start_replay    (start_replay),
    .fifo_take       (tx_fifo_take),
    .fifo_pop        (tx_fifo_pop),
    .memory_enable   (tx_memory_enable),
    .memory_write    (tx_memory_write),
    .memory_address  (tx_memory_address),
    .slot_pending    (slot_pending),
    .slot_beat       (slot_beat),
    .slot_row        (slot_row),
    .fetch_valid     (fetch_valid),
    .fetch_marker    (fetch_marker),
    .fetch_kind      (fetch_kind),
    .fetch_seq       (fetch_seq),
    .fetch_beat      (fetch_beat),
    .fetch_memory    (fetch_memory),
    .fetch_poison    (fetch_poison),
    .fetch_data      (fetch_data)
  );

  // HEADER FILL
  logic         filled_valid;
  logic         filled_marker;
  logic [1:0]   filled_beat;
  logic         filled_poison;
  logic [127:0] filled_data;

  llr_tx_header u_tx_header (
    .clk          (core_clk),
    .reset        (core_reset),
    .advance      (advance),
    .link_failed  (link_failed),
    .credit       (head_tag_q),
    .ack_kind     (ack_kind),
    .ack_seq      (ack_seq),
    .ack_used     (ack_used),
    .fetch_valid  (fetch_valid),
    .fetch_marker (fetch_marker),
    .fetch_kind   (fetch_kind),
    .fetch_seq    (fetch_seq),
    .fetch_beat   (fetch_beat),
    .fetch_memory (fetch_memory),
    .fetch_poison (fetch_poison),
    .fetch_data   (fetch_data),
    .replay_data  (replay_data),
    .filled_valid (filled_valid),
    .filled_marker(filled_marker),
    .filled_beat  (filled_beat),
    .filled_poison(filled_poison),
    .filled_data  (filled_data)
  );

  // CRC INSERTION
  logic         out_valid;
  logic [127:0] out_data;

  llr_tx_crc u_tx_crc (
    .clk          (core_clk),
    .reset        (core_reset),
    .advance      (advance),
    .filled_valid (filled_valid),
    .filled_marker(filled_marker),
    .filled_beat  (filled_beat),
    .filled_poison(filled_poison),
    .filled_data  (filled_data),
    .out_valid    (out_valid),
    .out_data     (out_data)
  );

  // TRANSMIT ELASTIC BUFFER
  logic         eb_full;
  logic         eb_pop;
  logic         eb_valid;
  logic [127:0] eb_data;

  // The pipeline holds while the buffer is full or its write side is in reset.
  assign advance = !eb_full && !eb_write_hold;

  /* verilator lint_off PINCONNECTEMPTY */
  llr_eb #(
    .WIDTH(128),
    .DEPTH(TX_EB_DEPTH)
  ) u_tx_eb (
    .wr_clk       (core_clk),
    .wr_reset     (eb_write_reset),
    .wr_valid     (out_valid && advance),
    .wr_data      (out_data),
    .wr_full      (eb_full),
    .wr_room      (),
    .wr_used      (),
    .wr_read_count(),
    .rd_clk       (tx_clk),
    .rd_reset     (tx_reset),
    .rd_pop       (eb_pop),
    .rd_valid     (eb_valid),
    .rd_data      (eb_data),
    .scan_en      (scan_en)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // LANE OUTPUT
  llr_tx_lane u_tx_lane (
    .tx_clk  (tx_clk),
    .tx_reset(tx_reset),
    .rd_valid(eb_valid),
    .rd_data (eb_data),
    .rd_pop  (eb_pop),
    .tx0_data(tx0_data),
    .tx1_data(tx1_data)
  );

  // DRAIN
  logic         drain_out_valid;
  logic [127:0] drain_out_data;
  logic         drain_out_last;
  logic         draining;

  llr_drain u_drain (
    .clk             (core_clk),
    .reset           (core_reset),
    .link_failed     (link_failed),
    .stop            (reenable_pending),
    .grant           (drain_ready_q),
    .slot_pending    (slot_pending),
    .slot_beat       (slot_beat),
    .slot_row        (slot_row),
    .oldest_seq      (oldest_seq),
    .next_seq        (next_seq),
    .fifo_frame_ready(fifo_frame_ready),
    .fifo_empty      (fifo_empty),
    .fifo_head       (fifo_head),
    .read_data       (read_data),
    .fifo_pop        (drain_fifo_pop),
    .fifo_take       (drain_fifo_take),
    .drain_take      (drain_take),
    .memory_enable   (drain_memory_enable),
    .memory_write    (drain_memory_write),
    .memory_address  (drain_memory_address),
    .out_valid       (drain_out_valid),
    .out_data        (drain_out_data),
    .out_last        (drain_out_last),
    .draining        (draining),
    .boundary        (drain_boundary)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      txq_credit <= 1'b0;
      drain_valid <= 1'b0;
      drain_last <= 1'b0;
      sts_up <= 1'b0;
      sts_failed <= 1'b0;
      sts_draining <= 1'b0;
      sts_lock <= '0;
      sts_next_seq <= '0;
      sts_ack_count <= '0;
      sts_fail_event <= 1'b0;
      sts_init_error <= 1'b0;
      sts_crc_error <= 1'b0;
      sts_seq_error <= 1'b0;
      sts_replay <= 1'b0;
      sts_timeout <= 1'b0;
      sts_overrun <= '0;
      sts_overflow <= '0;
    end else begin
      txq_credit <= fifo_pop;
      drain_valid <= drain_out_valid;
      drain_last <= drain_out_last;
      sts_up <= link_up;
      sts_failed <= link_failed;
      sts_draining <= draining;
      sts_lock <= rx_lock;
      sts_next_seq <= next_seq;
      sts_ack_count <= ack_count;
      sts_fail_event <= fail_event;
      sts_init_error <= init_error_event;
      sts_crc_error <= rx_crc_error;
      sts_seq_error <= rx_seq_error;
      sts_replay <= rewind;
      sts_timeout <= rewind && rewind_by_timeout;
      sts_overrun <= rx_overrun;
      sts_overflow <= rx_overrun_event;
    end
  end

  always_ff @(posedge core_clk) begin
    drain_data <= drain_out_data;
  end

endmodule
