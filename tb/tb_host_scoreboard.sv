`timescale 1ns/1ps

module tb_host_scoreboard
  import tb_llr_pkg::*;
(
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            host_tx_ready,
  input  logic            host_rx_valid,
  input  logic [511:0]    host_rx_data,
  output logic            host_rx_ready,

  input  int              ready_percent,
  input  int unsigned     seed,
  input  int unsigned     frame_seed,
  input  logic            payload_markers,
  input  longint unsigned taken,
  input  longint unsigned epoch_base,
  output longint unsigned received,       // frames since time 0
  output longint unsigned epoch_received, // frames since the last core reset
  output longint unsigned cycles
);

  logic [31:0]  random_state = 32'h0;
  bit           reset_seen = 1'b0;
  int           reset_edges = 0;
  bit           held = 1'b0;
  logic [511:0] held_data = '0;

  initial begin
    host_rx_ready = 1'b0;
    received = 0;
    epoch_received = 0;
    cycles = 0;
  end

  task automatic check_frame(input logic [511:0] frame);
    longint unsigned index;
    logic [511:0] expected;
    index = epoch_base + epoch_received;
    expected = host_frame(index, frame_seed, payload_markers);
    if (index >= taken) begin
      $error("host receive: extra frame (tag %04h, payload index %0d) after all %0d sent frames came back",
             frame[47:32], frame[95:64], taken - epoch_base);
    end else if (frame[1:0] != KIND_DATA) begin
      $error("host receive: frame kind %0d, expected data (tag %04h)", frame[1:0], frame[47:32]);
    end else if (frame[47:32] != epoch_received[15:0]) begin
      $error("host receive: tag %04h (payload index %0d), expected tag %04h (index %0d)",
             frame[47:32], frame[95:64], epoch_received[15:0], index);
    end else if (frame_payload(frame) != frame_payload(expected)) begin
      $error("host receive: payload of tag %04h differs (payload index %0d, expected %0d)",
             frame[47:32], frame[95:64], index);
    end else if (frame[511:480] != frame_crc(frame)) begin
      $error("host receive: CRC %08h of tag %04h, expected %08h", frame[511:480], frame[47:32],
             frame_crc(frame));
    end
  endtask

  always @(posedge core_clk) begin
    if (random_state == 0) begin
      random_state = mix32(seed ^ 32'h5EED_0002);
    end
    random_state = xorshift(random_state);
    cycles <= cycles + 1;

    // RESET BEHAVIOUR
    if (!core_rst_n) begin
      reset_seen = 1'b1;
      reset_edges = reset_edges + 1;
      epoch_received <= 0;
      held = 1'b0;
      // host_rx_valid falls one edge after host_tx_ready, since the output stage takes the reset through
      // a register of its own. A simulation that starts with core_rst_n low asserts the synchronizer
      // output only at the first edge.
      if ((reset_edges >= 3 && host_tx_ready) || (reset_edges >= 4 && host_rx_valid)) begin
        $error("host ports: host_tx_ready %0b, host_rx_valid %0b during core reset", host_tx_ready, host_rx_valid);
      end
    end else begin
      reset_edges = 0;
    end

    // RECEIVE PORT
    if (reset_seen && core_rst_n) begin
      if (held && (!host_rx_valid || host_rx_data != held_data)) begin
        $error("host receive: valid or data changed before ready (tag %04h)", held_data[47:32]);
      end
      if (host_rx_valid && host_rx_ready) begin
        check_frame(host_rx_data);
        received <= received + 1;
        epoch_received <= epoch_received + 1;
      end
      held = host_rx_valid && !host_rx_ready;
      held_data = host_rx_data;
    end

    if (ready_percent >= 100) begin
      host_rx_ready <= 1'b1;
    end else begin
      host_rx_ready <= (random_state % 100) < ready_percent;
    end
  end

endmodule
