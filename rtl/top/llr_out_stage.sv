// Three-entry output stage in front of the host receive port.
module llr_out_stage #(
  parameter int SLICES = 16             // port slices, each with its own copy of the read select
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         advance,         // a read is issued this cycle
  input  logic         arriving,        // read data of the last cycle is on read_data
  input  logic [511:0] read_data,
  output logic         room,
  output logic         empty,           // no entry taken and no read in flight
  output logic         host_rx_valid,
  input  logic         host_rx_ready,
  output logic [511:0] host_rx_data
);

  logic [1:0]        count;           // occupied entries plus the read in flight
  logic [1:0]        held;            // occupied entries
  logic [2:0]        write_select;    // one-hot: the entry that the next frame lands in
  (* keep *)
  logic [2:0]        slice_select [SLICES]; // copies of the read select, one for each port slice
  logic [511:0]      entry [3];
  logic              pop;
  logic [511:0]      selected [3];
  logic              reset_held;      // the reset one cycle late

  // RESET
  // Every register of the stage takes the reset from one register, so the counts and the selects
  // behind host_rx_valid and host_rx_data are cleared at the same edge. The synchronizer output is
  // asserted at any phase of the clock, and taken at different edges it could leave the port valid
  // with some slices cleared, a frame made of two entries or of zeros.
  always_ff @(posedge clk) begin
    reset_held <= reset;
  end

  // ROOM
  // The count is registered and ignores this cycle's pop, so host_rx_ready stays out of the head loop.
  assign room = (count != 2'd3);
  assign empty = (count == 2'd0);

  always_ff @(posedge clk) begin
    if (reset_held) begin
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, advance} - {1'b0, pop};
    end
  end

  // ENTRIES
  // The entries form a ring. A frame lands in the entry under the write select and stays there
  // until the host takes it; the read select (one-hot, one copy for each port slice) picks the entry on the port. host_rx_ready reaches
  // only the read select and the counts, never the 1,536 data registers: as a load enable of
  // every entry it missed setup by 172 ps at SS, and through clock gates by 62 ps.
  assign pop = (held != 2'd0) & host_rx_ready;

  always_ff @(posedge clk) begin
    if (reset_held) begin
      held <= 2'd0;
    end else begin
      held <= held + {1'b0, arriving} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_held) begin
      write_select <= 3'b001;
    end else if (arriving) begin
      write_select <= {write_select[1:0], write_select[2]};
    end
  end

  // SLICE SELECTS
  // Each slice of the port has its own copy of the read select, placed with its 32 bits. With one
  // register for all 512 bits, the select's buffer tree across the north edge missed setup at
  // the host_rx_data ports by 34.6 ps at SS after the clock tree.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    always_ff @(posedge clk) begin
      if (reset_held) begin
        slice_select[s] <= 3'b001;
      end else if (pop) begin
        slice_select[s] <= {slice_select[s][1:0], slice_select[s][2]};
      end
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (arriving & write_select[e]) begin
        entry[e] <= read_data;
      end
    end

    for (genvar s = 0; s < SLICES; s++) begin : g_part
      assign selected[e][s * (512 / SLICES) +: 512 / SLICES] =
        slice_select[s][e] ? entry[e][s * (512 / SLICES) +: 512 / SLICES] : '0;
    end
  end

  // PORT
  assign host_rx_data = selected[0] | selected[1] | selected[2];
  assign host_rx_valid = (held != 2'd0);

endmodule
