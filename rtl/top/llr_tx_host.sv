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
  logic         pair_full;             // both entries hold a frame
  logic         pair_full_next;
  logic         pair_room;
  logic         full_next;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   entry_clk;
  logic [1:0][511:0] entry;            // tag field unused, the tag is inserted
  logic [511:0] oldest;
  logic [15:0]  tag;
  logic [15:0]  window_used;
  logic         below_511;
  logic         below_512;
  logic         took;

  // READY
  // The port sees only the ready register, and take reaches only its input. A frame that comes
  // while the oldest frame stays waits in the second entry, and ready is low until the striper
  // takes. The second entry is used only while the window has room for both frames, so that with
  // the window closed the block holds one untagged frame at most, as with one entry.
  assign host_tx_ready = ready;
  assign accept = host_tx_valid & ready;
  assign pair_room = (window_used < 16'd510);
  assign full_next = (full & !take) | pair_full | accept;
  assign pair_full_next = full & !take & (pair_full | accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      full <= 1'b0;
      pair_full <= 1'b0;
      ready <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      full <= full_next;
      pair_full <= pair_full_next;
      ready <= !full_next | (pair_room & !pair_full_next);
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ take;
    end
  end

  // ENTRIES
  // Two entries are written and read in turn. While ready is high the entry at the write pointer
  // is free, so it is clocked in every such cycle and the gate's enable comes from registers
  // alone. The gate's clock runs ahead of the registers' by its own subtree, and the port's
  // valid or the striper's take at its enable missed setup by up to 62.7 ps at SS after routing.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    llr_icg u_gate (
      .clk    (clk),
      .enable (ready & (write_pointer == 1'(e))),
      .scan_en(scan_en),
      .gclk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry[e] <= host_tx_data;
    end
  end

  assign oldest = read_pointer ? entry[1] : entry[0];
  assign frame = {oldest[511:48], tag, oldest[31:0]};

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
