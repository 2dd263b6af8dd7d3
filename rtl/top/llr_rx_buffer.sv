// Two receive frame buffers of one plane, filled beat by beat from its rxf port.
module llr_rx_buffer (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              rxf_valid,     // plane pins
  input  logic [127:0]      rxf_data,
  input  logic              rxf_last,
  input  logic              rxf_good,
  output logic              rxf_ready,
  input  logic [1:0]        release_buffer, // written or dropped
  output logic [1:0]        full,           // a good frame waits to be written
  output logic [1:0]        full_next,
  output logic              older,          // buffer that filled first while both are full
  output logic [1:0][511:0] frame,
  output logic              good_end,       // the last beat of an accepted good frame is at the pins
  output logic [15:0]       open_tag
);

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    SKIP
  } mode_t;

  mode_t        mode;
  logic         index;          // buffer of the open frame
  logic [1:0]   beat;
  logic [1:0]   busy;
  logic         free;           // a buffer holds no frame
  logic         first;
  logic         accept;
  logic         choice;
  logic         current;
  logic [1:0]   position;
  logic         ends;
  logic         owned;
  logic [1:0]   busy_next;
  logic [1:0][3:0] slot_enable;
  logic [1:0][3:0] slot_clk;

  // BEAT DECODE
  // Frames are taken or refused at their first beat. A refused frame is skipped up to its last beat.
  assign first = rxf_valid & (mode == IDLE);
  assign accept = first & rxf_ready;
  // A buffer takes a new frame in its own write cycle, only when the other buffer is busy too. The reorder
  // SRAMs take the old beats at the edge that stores the new beat 0.
  assign choice = busy[0] & (!busy[1] | !release_buffer[0]);
  assign current = accept ? choice : index;
  assign position = first ? 2'd0 : beat;
  assign ends = rxf_valid & (rxf_last | (position == 2'd3));
  assign owned = accept | (mode == RECEIVE);
  assign good_end = ends & owned & rxf_last & rxf_good & (position == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= IDLE;
      index <= 1'b0;
      beat <= 2'd0;
    end else if (rxf_valid) begin
      if (ends) begin
        mode <= IDLE;
        beat <= 2'd0;
      end else begin
        beat <= position + 2'd1;
        if (first) begin
          mode <= accept ? RECEIVE : SKIP;
        end
      end
      if (accept) begin
        index <= choice;
      end
    end
  end

  // BUFFER STATE
  always_comb begin
    busy_next = busy & ~release_buffer;
    full_next = full & ~release_buffer;
    for (int b = 0; b < 2; b++) begin
      if (accept & (choice == 1'(b))) begin
        busy_next[b] = 1'b1;
      end
      if (ends & owned & (current == 1'(b))) begin
        busy_next[b] = good_end;
        full_next[b] = good_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      full <= '0;
      older <= 1'b0;
      free <= 1'b0;
    end else begin
      busy <= busy_next;
      full <= full_next;
      free <= !(&busy_next);
      if (good_end) begin
        older <= full[!current] ? !current : current;
      end
    end
  end

  // READY
  // A buffer that is written or dropped at the coming edge takes the first beat of the next frame, so
  // the port is the OR of two registers rather than a register. Decoding the write decision ahead for a
  // registered port would put every plane's rxf pins in front of every plane's rxf_ready.
  assign rxf_ready = free | (|release_buffer);

  // FRAME STORAGE
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar k = 0; k < 4; k++) begin : g_slot
      assign slot_enable[b][k] = rxf_valid & owned & (current == 1'(b)) & (position == 2'(k));

      llr_icg u_gate (
        .clk    (clk),
        .enable (slot_enable[b][k]),
        .scan_en(scan_en),
        .gclk   (slot_clk[b][k])
      );

      logic [127:0] stored;

      always_ff @(posedge slot_clk[b][k]) begin
        stored <= rxf_data;
      end

      assign frame[b][128*k +: 128] = stored;
    end
  end

  assign open_tag = frame[index][47:32];

endmodule
