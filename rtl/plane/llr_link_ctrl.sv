// Link state of one plane: handshake, failure, re-enable, replay timeout and retry count.
module llr_link_ctrl
  import llr_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic [15:0] cfg_replay_timeout,
  input  logic [3:0]  cfg_retry_limit,
  input  logic [15:0] cfg_lock_timeout,
  input  logic        cfg_force_fail,
  input  logic        cfg_reenable,

  // from the receive path
  input  logic [1:0]  rx_lock,
  input  logic        rx_frame_end,
  input  logic        rx_frame_good,
  input  logic [1:0]  rx_hdr_ack_kind,
  input  logic [7:0]  rx_hdr_ack_seq,
  input  logic        rx_synced,
  input  logic        rx_init_error,

  // from replay and drain
  input  logic        outstanding,
  input  logic        ack_progress,
  input  logic        nack_request,
  input  logic [7:0]  oldest_seq,
  input  logic        drain_boundary,

  output logic        link_up,
  output logic        link_failed,
  output logic        send_init,           // transmit side of the handshake not done
  output logic [7:0]  start_seq,
  output logic        rx_restart,
  output logic        restart,             // re-enable takes effect
  output logic        reenable_pending,
  output logic        rewind,
  output logic        rewind_by_timeout,
  output logic        fail_event,
  output logic        init_error_event
);

  // CONFIGURATION
  logic [15:0] timeout_last;   // replay timeout minus one, at least 63
  logic [3:0]  retry_max;      // retry limit, at least 1

  always_ff @(posedge clk) begin
    timeout_last <= (cfg_replay_timeout < 16'd64) ? 16'd63 : cfg_replay_timeout - 16'd1;
    retry_max <= (cfg_retry_limit == 4'd0) ? 4'd1 : cfg_retry_limit;
  end

  // LOCK TIMEOUT
  logic [15:0] lock_count;
  logic        lock_lost;
  logic        lock_expired;

  assign lock_lost = (rx_lock != 2'b11);
  assign lock_expired = lock_lost && (lock_count >= cfg_lock_timeout);

  always_ff @(posedge clk) begin
    if (reset || restart || link_failed || !lock_lost) begin
      lock_count <= '0;
    end else if (!lock_expired) begin
      lock_count <= lock_count + 16'd1;
    end
  end

  // HANDSHAKE TIMEOUT
  logic [15:0] handshake_count;
  logic        handshake_expired;

  assign handshake_expired = !link_up && (handshake_count >= cfg_lock_timeout);

  always_ff @(posedge clk) begin
    if (reset || restart || link_up || link_failed) begin
      handshake_count <= '0;
    end else if (!handshake_expired) begin
      handshake_count <= handshake_count + 16'd1;
    end
  end

  // REPLAY TIMEOUT
  logic [15:0] timeout_count;
  logic        timeout_counting;
  logic        timeout_hit;

  assign timeout_counting = link_up && outstanding;
  assign timeout_hit = timeout_counting && (timeout_count >= timeout_last);

  always_ff @(posedge clk) begin
    if (reset || !timeout_counting || ack_progress || timeout_hit || nack_request) begin
      timeout_count <= '0;
    end else begin
      timeout_count <= timeout_count + 16'd1;
    end
  end

  // REWIND AND RETRY COUNT
  // A nack that also frees frames counts against a cleared retry count.
  logic [3:0] retry_count;
  logic [3:0] retry_base;
  logic       rewind_wanted;
  logic       retry_exceeded;

  assign retry_base = ack_progress ? 4'd0 : retry_count;
  assign rewind_wanted = link_up && (nack_request || timeout_hit);
  assign retry_exceeded = rewind_wanted && (retry_base >= retry_max);

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      retry_count <= '0;
    end else if (rewind_wanted && !retry_exceeded) begin
      retry_count <= retry_base + 4'd1;
    end else begin
      retry_count <= retry_base;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rewind <= 1'b0;
      rewind_by_timeout <= 1'b0;
    end else begin
      rewind <= rewind_wanted && !retry_exceeded;
      rewind_by_timeout <= !nack_request;
    end
  end

  // FAILURE
  logic fail_now;
  logic reenable_now;

  assign fail_now = !link_failed && (cfg_force_fail || rx_init_error || lock_expired || handshake_expired || retry_exceeded);
  assign reenable_now = reenable_pending && drain_boundary;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_failed <= 1'b0;
      reenable_pending <= 1'b0;
      restart <= 1'b0;
      fail_event <= 1'b0;
      init_error_event <= 1'b0;
    end else begin
      if (fail_now) begin
        link_failed <= 1'b1;
      end else if (reenable_now) begin
        link_failed <= 1'b0;
      end
      if (reenable_now) begin
        reenable_pending <= 1'b0;
      end else if (cfg_reenable && (link_failed || fail_now)) begin
        reenable_pending <= 1'b1;
      end
      restart <= reenable_now;
      fail_event <= fail_now;
      init_error_event <= rx_init_error && !link_failed;
    end
  end

  // HANDSHAKE
  logic tx_done;
  logic receive_done;
  logic init_acknowledged;

  // An init acknowledge counts only after the receive side is done. Before that it can be a stale one
  // from before a re-enable, and taking it would stop the init frames that the far end still needs.
  // Note that rx_synced still shows the old handshake in the rx_restart cycle.
  assign receive_done = rx_synced && !rx_restart;
  assign init_acknowledged = rx_frame_end && rx_frame_good && receive_done && (rx_hdr_ack_kind == ACK_INIT) && (rx_hdr_ack_seq == start_seq);

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_done <= 1'b0;
      start_seq <= '0;
      rx_restart <= 1'b1;
      link_up <= 1'b0;
    end else begin
      if (reenable_now) begin
        tx_done <= 1'b0;
        start_seq <= oldest_seq;
      end else if (init_acknowledged && !link_failed) begin
        tx_done <= 1'b1;
      end
      rx_restart <= reenable_now;
      link_up <= tx_done && rx_synced && !link_failed && !fail_now && !reenable_now;
    end
  end

  assign send_init = !tx_done && !link_failed;

endmodule
