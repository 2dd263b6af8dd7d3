// Three-entry output stage in front of the host receive port.
module llr_out_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_enable,     // low while the core is in reset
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
  logic [2:0]        occupied;
  logic [511:0]      second;
  logic [511:0]      third;
  logic              pop;
  logic [1:0]        filled;
  (* keep *) logic [2:0] load_kept;     // kept as nets, so that synthesis leaves the late select last
  (* keep *) logic [2:0] load_popped;
  logic [2:0]        load;

  // ROOM
  // The count is registered and ignores this cycle's pop, so host_rx_ready stays out of the head loop.
  assign room = (count != 2'd3);
  assign empty = (count == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, advance} - {1'b0, pop};
    end
  end

  // ENTRIES
  // Entry 0 drives the port. A new frame lands in the lowest entry free after this cycle's pop.
  // The loads with and without a pop are formed from registers alone, and host_rx_ready only
  // selects between them. The entries take the load as a register enable, not through a clock
  // gate: a gate samples its enable well before the edge, and host_rx_ready arrives late.
  assign pop = occupied[0] & host_rx_ready;
  assign filled = {1'b0, occupied[0]} + {1'b0, occupied[1]} + {1'b0, occupied[2]};

  assign load_kept[0] = arriving & (filled == 2'd0);
  assign load_kept[1] = arriving & (filled == 2'd1);
  assign load_kept[2] = arriving & (filled == 2'd2);
  assign load_popped[0] = occupied[1] | (arriving & (filled == 2'd1));
  assign load_popped[1] = occupied[2] | (arriving & (filled == 2'd2));
  assign load_popped[2] = arriving & (filled == 2'd3);
  assign load = pop ? load_popped : load_kept;

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
    end else begin
      case (filled - {1'b0, pop} + {1'b0, arriving})
        2'd0: occupied <= 3'b000;
        2'd1: occupied <= 3'b001;
        2'd2: occupied <= 3'b011;
        default: occupied <= 3'b111;
      endcase
    end
  end

  // An entry that loads while the one behind it is occupied always takes that frame, so the data
  // selects are registers and host_rx_ready reaches only the load enables.
  always_ff @(posedge clk) begin
    if (load[0]) begin
      host_rx_data <= occupied[1] ? second : read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (load[1]) begin
      second <= occupied[2] ? third : read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (load[2]) begin
      third <= read_data;
    end
  end

  assign host_rx_valid = port_enable & occupied[0];

endmodule
