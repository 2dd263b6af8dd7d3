// Queue entry of one plane and its credit-based txq sender.
module llr_txq (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         live,
  input  logic         load,          // take the striper's frame this cycle
  input  logic [511:0] load_frame,
  input  logic         move_out,      // the unstarted frame leaves for another plane
  output logic         free,          // a frame can be loaded this cycle
  output logic         waiting,       // holds a frame that has not started
  output logic         start,         // its first beat goes out in the next cycle
  output logic [511:0] frame,
  output logic         txq_valid,
  output logic [127:0] txq_data,
  output logic         txq_last,
  input  logic         txq_credit     // plane pin
);

  logic [4:0]   credits;
  logic         occupied;
  logic         sending;
  logic [1:0]   beat;
  logic         final_beat;
  logic         gated_clk;

  // CREDIT COUNTER
  // Sixteen beat slots of the plane's transmit FIFO are free after reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 5'd16;
    end else begin
      credits <= credits + {4'd0, txq_credit} - {4'd0, sending};
    end
  end

  // SENDER
  // A frame starts only with four credits and then goes out in four consecutive beats.
  assign start = occupied & !sending & live & (credits >= 5'd4);
  assign free = !occupied | final_beat;
  assign waiting = occupied & !sending;

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= 1'b0;
      sending <= 1'b0;
      beat <= 2'd0;
      final_beat <= 1'b0;
    end else begin
      occupied <= load | (occupied & !final_beat & !move_out);
      if (start) begin
        sending <= 1'b1;
      end else if (final_beat) begin
        sending <= 1'b0;
      end
      if (sending) begin
        beat <= beat + 2'd1;
      end
      final_beat <= sending & (beat == 2'd2);
    end
  end

  // QUEUE ENTRY
  // The entry turns by one beat after each sent beat, so txq_data comes straight from its low beat.
  llr_icg u_gate (
    .clk    (clk),
    .enable (load | sending),
    .scan_en(scan_en),
    .gclk   (gated_clk)
  );

  // A load comes only while the entry is idle or at the final beat, so the turn is selected from the
  // sender's registers and the striper's load reaches only the clock gate.
  always_ff @(posedge gated_clk) begin
    if (sending & !final_beat) begin
      frame <= {frame[127:0], frame[511:128]};
    end else begin
      frame <= load_frame;
    end
  end

  assign txq_valid = sending;
  assign txq_data = frame[127:0];
  assign txq_last = final_beat;

endmodule
