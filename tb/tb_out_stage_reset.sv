// Unit bench for the host receive port of the output stage through a core reset asserted at any phase.
`timescale 1ps/1ps

module tb_out_stage_reset;

  localparam real CORE_HALF_PS = 470.59;
  localparam int  SLICES = 16;
  localparam int  TRIALS = 8;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         core_rst_sync_n;
  logic         advance = 1'b0;
  logic         arriving = 1'b0;
  logic [511:0] read_data = '0;
  logic         room;
  logic         empty;
  logic         host_rx_valid;
  logic         host_rx_ready = 1'b0;
  logic [511:0] host_rx_data;

  always #(CORE_HALF_PS) core_clk = !core_clk;

  // DESIGN UNDER TEST
  llr_reset_sync u_core_reset (
    .clk   (core_clk),
    .arst_n(core_rst_n),
    .rst_n (core_rst_sync_n)
  );

  llr_out_stage #(.SLICES(SLICES)) u_out_stage (
    .clk          (core_clk),
    .reset        (!core_rst_sync_n),
    .advance      (advance),
    .arriving     (arriving),
    .read_data    (read_data),
    .room         (room),
    .empty        (empty),
    .host_rx_valid(host_rx_valid),
    .host_rx_ready(host_rx_ready),
    .host_rx_data (host_rx_data)
  );

  // FRAMES
  // Every 32-bit slice of frame k holds k and the slice's index, so a beat made of two entries, or
  // with cleared slices, matches no frame.
  function automatic logic [511:0] frame(input int number);
    logic [511:0] value;
    for (int s = 0; s < SLICES; s++) begin
      value[32 * s +: 32] = {16'(number), 16'(s)};
    end
    return value;
  endfunction

  int sent;
  int taken;
  int misses;

  // The port is sampled at the falling edge, where a beat that the next rising edge takes is settled.
  always @(negedge core_clk) begin
    if (host_rx_valid && host_rx_ready) begin
      if (host_rx_data != frame(taken + 1)) begin
        $display("FAIL beat %0d: host_rx_data slice 0 0x%08h, slice %0d 0x%08h, expected frame %0d", taken + 1,
                 host_rx_data[31:0], SLICES - 1, host_rx_data[32 * (SLICES - 1) +: 32], taken + 1);
        misses++;
      end
      taken++;
    end
  end

  task automatic push_frame();
    @(posedge core_clk);
    advance <= 1'b1;
    @(posedge core_clk);
    advance <= 1'b0;
    arriving <= 1'b1;
    sent++;
    read_data <= frame(sent);
    @(posedge core_clk);
    arriving <= 1'b0;
  endtask

  // Three frames land and the host takes the first, so the head is entry 1 with two frames held. The
  // reset is asserted 100 ps before a core_clk edge with host_rx_ready low. With late set, the held
  // count and the upper half of the slice selects miss that edge, as a synchronizer output asserted
  // at any phase allows, and keep their values for one more edge. The host then takes every beat
  // offered, each of which must be a whole frame in order.
  task automatic reset_trial(input bit late, input int gap);
    logic [1:0] held_value;
    logic [2:0] select_value [SLICES];

    repeat (3) push_frame();
    @(posedge core_clk);
    host_rx_ready <= 1'b1;
    @(posedge core_clk);
    host_rx_ready <= 1'b0;
    repeat (gap) @(posedge core_clk);
    #(2 * CORE_HALF_PS - 100.0);
    core_rst_n = 1'b0;
    if (late) begin
      #50;
      held_value = u_out_stage.held;
      force u_out_stage.held = held_value;
      for (int s = SLICES / 2; s < SLICES; s++) begin
        select_value[s] = u_out_stage.slice_select[s];
      end
      force u_out_stage.slice_select[8] = select_value[8];
      force u_out_stage.slice_select[9] = select_value[9];
      force u_out_stage.slice_select[10] = select_value[10];
      force u_out_stage.slice_select[11] = select_value[11];
      force u_out_stage.slice_select[12] = select_value[12];
      force u_out_stage.slice_select[13] = select_value[13];
      force u_out_stage.slice_select[14] = select_value[14];
      force u_out_stage.slice_select[15] = select_value[15];
      #100;
      release u_out_stage.held;
      release u_out_stage.slice_select[8];
      release u_out_stage.slice_select[9];
      release u_out_stage.slice_select[10];
      release u_out_stage.slice_select[11];
      release u_out_stage.slice_select[12];
      release u_out_stage.slice_select[13];
      release u_out_stage.slice_select[14];
      release u_out_stage.slice_select[15];
    end
    @(negedge core_clk);
    host_rx_ready = 1'b1;
    repeat (4) @(posedge core_clk);
    if (host_rx_valid) begin
      $display("FAIL host_rx_valid high four cycles into the reset");
      misses++;
    end
    host_rx_ready = 1'b0;
    core_rst_n = 1'b1;
    repeat (6) @(posedge core_clk);

    // Frames not taken before the reset are lost with it.
    taken = sent;
  endtask

  // STEPS
  initial begin
    repeat (6) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (6) @(posedge core_clk);
    for (int trial = 0; trial < TRIALS; trial++) begin
      reset_trial(trial % 2, trial / 2);
    end
    $display("out stage reset: %0d trials, %0d frames sent, %0d misses", TRIALS, sent, misses);
    if (misses == 0) begin
      $display("OUT STAGE RESET PASS");
    end else begin
      $display("OUT STAGE RESET FAIL: %0d misses", misses);
    end
    $finish;
  end

endmodule
