// Lane-level bench for the receive overrun rule of one llr_rx_lane.
`timescale 1ps/1ps

module tb_lane_overrun;

  parameter int DEPTH = 10;

  localparam real LANE_HALF_PS = 602.35;
  localparam real CORE_HALF_PS = 470.59;

  logic        lane_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [63:0] lane_data = '0;
  logic        word_valid;
  logic [63:0] word_data;
  logic        lane_reset;
  logic        overrun;
  logic        overrun_event;

  llr_rx_lane #(
    .EB_DEPTH(DEPTH)
  ) dut (
    .lane_clk     (lane_clk),
    .lane_rst_n   (lane_rst_n),
    .lane_data    (lane_data),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .lane_reset   (lane_reset),
    .overrun      (overrun),
    .overrun_event(overrun_event)
  );

  // CLOCKS
  real core_half_ps = CORE_HALF_PS;
  bit  core_running = 1'b1;

  always #(LANE_HALF_PS) lane_clk = !lane_clk;

  initial begin
    forever begin
      #(core_half_ps);
      if (core_running) begin
        core_clk = !core_clk;
      end
    end
  end

  // LANE WORDS
  // Each word is its own index, so a lost word shows as a gap and a stale row as a step back.
  always @(posedge lane_clk) begin
    lane_data <= lane_data + 1;
  end

  // CORE SIDE MONITOR
  // A gap must reach the core side while the lane's lock is held clear, or within DEPTH words after,
  // far below the 257 words that a new lock needs. A cold start is left out, because the rows filled
  // before the core started are read first.
  bit     cold;
  int     events;
  int     gaps;
  int     misses;
  longint last_word = -1;
  int     since_hold = 1 << 30;

  always @(posedge core_clk) begin
    if (lane_reset) begin
      last_word = -1;
    end else begin
      if (overrun_event) begin
        events++;
      end
      if (overrun) begin
        since_hold = 0;
      end
      if (word_valid) begin
        if (last_word >= 0 && word_data <= last_word) begin
          $display("FAIL word %0d read after %0d", word_data, last_word);
          misses++;
        end else if (last_word >= 0 && word_data != last_word + 1) begin
          gaps++;
          if (!overrun && !cold && since_hold > DEPTH) begin
            $display("FAIL word %0d read after %0d, %0d words after the lock was last held clear", word_data,
                     last_word, since_hold);
            misses++;
          end
        end
        last_word = word_data;
        since_hold++;
      end
    end
  end

  // CASES
  task automatic lane_cycles(input int count);
    repeat (count) @(posedge lane_clk);
  endtask

  task automatic expect_events(input string name, input int event_base, input int gap_base, input int lo,
                               input int hi);
    int counted;
    counted = events - event_base;
    if (counted < lo || counted > hi) begin
      $display("FAIL %s: %0d overrun events, expected %0d to %0d", name, counted, lo, hi);
      misses++;
    end
    if (gap_base >= 0 && gaps != gap_base && counted == 0) begin
      $display("FAIL %s: %0d words lost with no overrun event", name, gaps - gap_base);
      misses++;
    end
  endtask

  task automatic stop_core(input string name, input int stop_cycles, input int lo, input int hi);
    int event_base;
    int gap_base;
    event_base = events;
    gap_base = gaps;
    #($urandom_range(1200));
    core_running = 1'b0;
    lane_cycles(stop_cycles);
    #($urandom_range(1200));
    core_running = 1'b1;
    lane_cycles(4000);
    expect_events(name, event_base, gap_base, lo, hi);
  endtask

  task automatic slow_core(input string name, input real ratio, input int slow_cycles);
    int event_base;
    int gap_base;
    event_base = events;
    gap_base = gaps;
    core_half_ps = LANE_HALF_PS / ratio;
    lane_cycles(slow_cycles);
    core_half_ps = CORE_HALF_PS;
    lane_cycles(4000);
    expect_events(name, event_base, gap_base, 1, 1);
  endtask

  // The core reset is released while core_clk is stopped, as with a core PLL that has not locked. The
  // clock runs for the reset's minimum length first, since the jitter option would otherwise hold stale
  // pointers from before the reset one cycle past its release.
  task automatic cold_start(input string name);
    int event_base;
    event_base = events;
    cold = 1'b1;
    core_rst_n = 1'b0;
    lane_cycles(40 + $urandom_range(20));
    #($urandom_range(1200));
    core_running = 1'b0;
    lane_cycles($urandom_range(5));
    core_rst_n = 1'b1;
    lane_cycles(50 + $urandom_range(1500));
    #($urandom_range(1200));
    core_running = 1'b1;
    lane_cycles(4000);
    cold = 1'b0;
    expect_events(name, event_base, -1, 0, 0);
  endtask

  initial begin
    int event_base;
    int gap_base;
    int stops[6] = '{2, 5, 12, 13, 257, 10000};

    lane_cycles(40);
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;

    event_base = events;
    gap_base = gaps;
    lane_cycles(200000);
    expect_events("steady traffic", event_base, gap_base, 0, 0);
    if (gaps != gap_base) begin
      $display("FAIL steady traffic: %0d words lost", gaps - gap_base);
      misses++;
    end

    // A stop of a few lane cycles may lose a word or not, depending on the phase.
    stop_core("stop of 1 lane cycle", 1, 0, 0);
    foreach (stops[i]) begin
      stop_core($sformatf("stop of %0d lane cycles", stops[i]), stops[i], stops[i] < 12 ? 0 : 1, 1);
    end
    for (int i = 0; i < 200; i++) begin
      stop_core($sformatf("random stop %0d", i), 12 + $urandom_range(400), 1, 1);
    end

    slow_core("0.9 of the lane rate for 2 us", 0.9, 1660);
    slow_core("0.9 of the lane rate for 20 us", 0.9, 16600);
    slow_core("0.1% below the lane rate", 0.999, 100000);
    for (int i = 0; i < 20; i++) begin
      slow_core($sformatf("random slowdown %0d", i), 0.85 + 0.149 * $urandom_range(1000) / 1000.0,
                2000 + $urandom_range(4000));
    end

    for (int i = 0; i < 200; i++) begin
      cold_start($sformatf("cold start %0d", i));
    end

    $display("lane overrun: depth %0d, %0d events, %0d gaps", DEPTH, events, gaps);
    if (misses == 0) begin
      $display("LANE OVERRUN PASS");
    end else begin
      $display("LANE OVERRUN FAIL: %0d misses", misses);
    end
    $finish;
  end

endmodule
