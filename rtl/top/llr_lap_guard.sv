// Tag quarters held in the block, with the lap stall of host tags and the recall of planes that hold old frames.
module llr_lap_guard (
  input  logic            clk,
  input  logic            reset,
  input  logic [15:0]     tag,              // next host tag
  input  logic [3:0]      live,
  input  logic [3:0]      start,            // a queue entry starts its frame on txq
  input  logic [3:0]      waiting,
  input  logic [3:0][1:0] entry_quarter,
  input  logic            drain_full,
  input  logic [1:0]      drain_quarter,
  input  logic [3:0]      returned,         // last beat of a drained frame reaches the drain buffer
  input  logic [3:0][7:0] ack_count,        // plane pins
  output logic            open,
  output logic [3:0]      recall
);

  logic [3:0][7:0]      acked;
  logic [3:0][7:0]      sent;
  logic [3:0][7:0]      drained;
  logic [3:0][7:0]      freed;
  logic [3:0][3:0]      sent_now;
  logic [3:0][3:0][7:0] distance;
  logic [3:0][3:0][7:0] newest;           // index of the newest frame of each quarter sent to a plane
  logic [3:0][3:0]      holds;
  logic [3:0]           held;
  logic [1:0]           lapped;           // quarter that the next tag comes within a quarter of lapping
  logic [1:0]           lapped_after;     // the same for the tag after it

  // FRAMES SENT AND FREED PER PLANE
  // A plane frees its frames in the order they came on txq, by acknowledgement or by drain. A drained
  // frame counts as freed once it is in the drain buffer, and the plane's count arrives late, so a frame
  // is always seen either in the plane or in the top.
  always_ff @(posedge clk) begin
    if (reset) begin
      acked <= '0;
      sent <= '0;
      drained <= '0;
    end else begin
      acked <= ack_count;
      for (int p = 0; p < 4; p++) begin
        if (start[p]) begin
          sent[p] <= sent[p] + 8'd1;
        end
        if (returned[p]) begin
          drained[p] <= drained[p] + 8'd1;
        end
      end
    end
  end

  // QUARTERS HELD BY EACH PLANE
  // A quarter stays held until the newest of its frames sent to the plane is freed. A plane holds at most
  // 68 frames, so the 8-bit distance cannot wrap.
  for (genvar p = 0; p < 4; p++) begin : g_plane
    assign freed[p] = acked[p] + drained[p];

    for (genvar q = 0; q < 4; q++) begin : g_quarter
      assign sent_now[p][q] = start[p] && (entry_quarter[p] == 2'(q));
      assign distance[p][q] = freed[p] - newest[p][q];

      always_ff @(posedge clk) begin
        if (reset) begin
          holds[p][q] <= 1'b0;
        end else if (sent_now[p][q]) begin
          holds[p][q] <= 1'b1;
        end else if ((distance[p][q] != 8'd0) && !distance[p][q][7]) begin
          holds[p][q] <= 1'b0;
        end
        if (sent_now[p][q]) begin
          newest[p][q] <= sent[p];
        end
      end
    end
  end

  // QUARTERS HELD IN THE BLOCK
  for (genvar q = 0; q < 4; q++) begin : g_held
    logic [3:0] in_plane;           // held by each plane or waiting in its queue entry

    for (genvar p = 0; p < 4; p++) begin : g_plane
      assign in_plane[p] = holds[p][q] | (waiting[p] && (entry_quarter[p] == 2'(q)));
    end

    assign held[q] = (drain_full && (drain_quarter == 2'(q))) | (|in_plane);
  end

  // LAP STALL AND RECALL
  // A tag of quarter q is given out only while no frame of quarter q + 1 is held. The flag is registered,
  // so it covers the next tag and the one after it. A plane that is not live and holds such frames is
  // failed while another plane is live, so that its frames drain.
  assign lapped = tag[15:14] + 2'd1;
  assign lapped_after = lapped + {1'b0, &tag[13:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
    end else begin
      open <= !held[lapped] && !held[lapped_after];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_recall
    always_ff @(posedge clk) begin
      if (reset) begin
        recall[p] <= 1'b0;
      end else begin
        recall[p] <= (|live) && !live[p] && (holds[p][lapped] || holds[p][lapped_after]);
      end
    end
  end

endmodule
