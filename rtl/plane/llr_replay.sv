// Replay memory, sequence pointers and acknowledgement processing of the transmit path.
module llr_replay
  import llr_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         link_up,
  input  logic         link_failed,
  input  logic         restart,            // re-enable resumes at the oldest undrained frame

  // acknowledgement fields of received frames
  input  logic         rx_frame_end,
  input  logic         rx_frame_good,
  input  logic [1:0]   rx_hdr_ack_kind,
  input  logic [7:0]   rx_hdr_ack_seq,

  // rewind from the link controller
  input  logic         rewind,
  input  logic         rewind_by_timeout,

  // frame starts from the sequencer
  input  logic         start_new,
  input  logic         start_replay,

  // frame taken by the drain
  input  logic         drain_take,

  // memory port of the sequencer
  input  logic         tx_enable,
  input  logic         tx_write,
  input  logic [7:0]   tx_address,

  // memory port of the drain
  input  logic         drain_enable,
  input  logic         drain_write,
  input  logic [7:0]   drain_address,

  input  logic [127:0] write_data,

  output logic [7:0]   next_seq,
  output logic [7:0]   oldest_seq,
  output logic [7:0]   send_seq,
  output logic [7:0]   ack_count,          // frames freed by acknowledgement
  output logic         replay_running,
  output logic         window_open,
  output logic         outstanding,
  output logic         ack_progress,
  output logic         nack_request,
  output logic [127:0] read_data,          // raw, valid in the cycle after a read
  output logic [127:0] replay_data         // read data held until the next read
);

  // SEQUENCE POINTERS
  logic [7:0] nack_seq;
  logic [7:0] replay_start;
  logic [6:0] outstanding_count;  // next_seq - oldest_seq, one cycle late
  logic       ack_free;
  logic [7:0] ack_next_oldest;

  assign replay_running = (send_seq != next_seq);

  // The rewind controls are registers, so this loop is a multiplexer and an incrementer.
  always_ff @(posedge clk) begin
    if (reset) begin
      send_seq <= '0;
    end else if (restart) begin
      send_seq <= oldest_seq;
    end else if (rewind) begin
      send_seq <= rewind_by_timeout ? oldest_seq : nack_seq;
    end else if (start_new || start_replay) begin
      send_seq <= send_seq + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_seq <= '0;
      oldest_seq <= '0;
      replay_start <= '0;
      outstanding_count <= '0;
    end else begin
      if (start_new) begin
        next_seq <= next_seq + 8'd1;
      end
      if (drain_take) begin
        oldest_seq <= oldest_seq + 8'd1;
      end else if (ack_free && !link_failed) begin
        oldest_seq <= ack_next_oldest;
      end
      if (rewind) begin
        replay_start <= rewind_by_timeout ? oldest_seq : nack_seq;
      end
      outstanding_count <= 7'(next_seq - oldest_seq);
    end
  end

  // The drain moves oldest_seq as well, so the frames it takes are counted apart and taken off.
  logic [7:0] drain_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_count <= '0;
    end else if (drain_take) begin
      drain_count <= drain_count + 8'd1;
    end
  end

  assign ack_count = oldest_seq - drain_count;

  assign window_open = !outstanding_count[6];
  assign outstanding = (outstanding_count != 7'd0);

  // ACKNOWLEDGEMENT, FIRST STAGE
  // An ack of n frees up to n, a nack or init acknowledge of e frees up to e - 1.
  // Acknowledgements are taken only while up. In the handshake after a re-enable they can come from frames
  // sent before the restart, and freeing frames from the start number on would leave the replay without them.
  logic       event_valid;
  logic       event_ack;
  logic       event_nack;
  logic [7:0] event_seq;
  logic [7:0] event_distance;   // acknowledged sequence number minus oldest_seq

  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= rx_frame_end && rx_frame_good && link_up && (rx_hdr_ack_kind != ACK_NONE);
    end
  end

  always_ff @(posedge clk) begin
    event_ack <= (rx_hdr_ack_kind == ACK_ACK);
    event_nack <= (rx_hdr_ack_kind == ACK_NACK);
    event_seq <= rx_hdr_ack_seq;
    event_distance <= rx_hdr_ack_seq - oldest_seq;
  end

  // ACKNOWLEDGEMENT, SECOND STAGE
  logic inside_window; // distance below the outstanding count
  logic at_limit;      // distance equal to the outstanding count
  logic free_ok;
  logic rewind_ok;

  assign inside_window = (event_distance < {1'b0, outstanding_count});
  assign at_limit = (event_distance == {1'b0, outstanding_count});
  assign free_ok = event_ack ? inside_window : ((inside_window || at_limit) && (event_distance != 8'd0));
  assign rewind_ok = event_nack && inside_window && link_up && !(replay_running && (replay_start == event_seq));

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_free <= 1'b0;
      nack_request <= 1'b0;
    end else begin
      ack_free <= event_valid && free_ok;
      nack_request <= event_valid && rewind_ok;
    end
  end

  always_ff @(posedge clk) begin
    ack_next_oldest <= event_ack ? event_seq + 8'd1 : event_seq;
    if (event_valid) begin
      nack_seq <= event_seq;
    end
  end

  assign ack_progress = ack_free && !link_failed;

  // MEMORY
  logic       memory_enable;
  logic       memory_write;
  logic [7:0] memory_address;
  logic       read_issued;
  logic [127:0] read_hold;

  assign memory_enable = tx_enable || drain_enable;
  assign memory_write = link_failed ? drain_write : tx_write;
  assign memory_address = link_failed ? drain_address : tx_address;

  llr_sram_256x64 u_memory_low (
    .clk       (clk),
    .enable    (memory_enable),
    .write     (memory_write),
    .address   (memory_address),
    .write_data(write_data[63:0]),
    .read_data (read_data[63:0])
  );

  llr_sram_256x64 u_memory_high (
    .clk       (clk),
    .enable    (memory_enable),
    .write     (memory_write),
    .address   (memory_address),
    .write_data(write_data[127:64]),
    .read_data (read_data[127:64])
  );

  // READ CAPTURE
  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= memory_enable && !memory_write;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_hold <= read_data;
    end
  end

  assign replay_data = read_issued ? read_data : read_hold;

endmodule
