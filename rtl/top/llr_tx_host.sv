// Host transmit entries with the tag counter and its credit window.
module llr_tx_host (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         host_tx_valid,
  output logic         host_tx_ready,
  input  logic [511:0] host_tx_data,
  input  logic [15:0]  credit,
  input  logic         take,            // the striper moves the frame out this cycle
  output logic         full,
  output logic         window_open,
  output logic [511:0] frame            // tag already inserted
);

  logic         accept;
  logic         ready;
  logic         load_frame;
  logic         load_skid;
  logic         skid_full;
  logic         skid_empty;            // a copy of !skid_full for the frame register's source select
  logic         skid_full_next;
  logic         skid_room;
  logic         full_next;
  logic         frame_clk;
  logic         skid_clk;
  logic [511:0] held;              // tag field unused, the tag is inserted
  logic [511:0] skid;              // tag field unused
  logic [511:0] source;
  logic [15:0]  tag;
  logic [15:0]  window_used;
  logic         below_511;
  logic         below_512;
  logic         took;

  // READY
  // The port sees only the ready register, and take reaches only its input. A frame that comes
  // while the frame register stays full waits in the skid register, and ready is low until the
  // striper takes. The skid register is used only while the window has room for both frames, so
  // that with the window closed the block holds one untagged frame at most, as with one entry.
  assign host_tx_ready = ready;
  assign accept = host_tx_valid & ready;
  assign skid_room = (window_used < 16'd510);
  assign full_next = (full & !take) | skid_full | accept;
  assign skid_full_next = full & !take & (skid_full | accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      full <= 1'b0;
      skid_full <= 1'b0;
      skid_empty <= 1'b1;
      ready <= 1'b0;
    end else begin
      full <= full_next;
      skid_full <= skid_full_next;
      skid_empty <= !skid_full_next;
      ready <= !full_next | (skid_room & !skid_full_next);
    end
  end

  // FRAME REGISTER
  // The frame register feeds the striper. It takes the skid register's frame first, so frames
  // leave in the order the host gave them.
  assign load_frame = (take | !full) & (skid_full | accept);

  llr_icg u_gate (
    .clk    (clk),
    .enable (load_frame),
    .scan_en(scan_en),
    .gclk   (frame_clk)
  );

  assign source = ({512{skid_full}} & skid) | ({512{skid_empty}} & host_tx_data);

  always_ff @(posedge frame_clk) begin
    held[511:48] <= source[511:48];
    held[31:0] <= source[31:0];
  end

  assign held[47:32] = tag;
  assign frame = held;

  // SKID REGISTER
  assign load_skid = accept & full & !take;

  llr_icg u_skid_gate (
    .clk    (clk),
    .enable (load_skid),
    .scan_en(scan_en),
    .gclk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= host_tx_data;
  end

  // TAG COUNTER
  always_ff @(posedge clk) begin
    if (reset) begin
      tag <= '0;
    end else if (take) begin
      tag <= tag + 16'd1;
    end
  end

  // CREDIT WINDOW
  // The flags lag the tag by one cycle, so a tag taken in the last cycle tightens the bound by one.
  assign window_used = tag - credit;

  always_ff @(posedge clk) begin
    if (reset) begin
      below_511 <= 1'b0;
      below_512 <= 1'b0;
      took <= 1'b0;
    end else begin
      below_511 <= (window_used < 16'd511);
      below_512 <= (window_used < 16'd512);
      took <= take;
    end
  end

  assign window_open = took ? below_511 : below_512;

endmodule
