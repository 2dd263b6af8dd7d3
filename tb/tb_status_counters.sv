// Unit bench for the saturation, write clears and clear cycle of the APB status counters, and for the
// status that the APB side keeps through a core reset asserted at any phase of the handshake, and for the
// counts kept through an APB reset asserted right after a counter clear, and for a read across the APB reset's
// assertion.
`timescale 1ps/1ps

module tb_status_counters;

  localparam real CORE_HALF_PS = 470.59;
  localparam real APB_HALF_PS = 2000.0;
  localparam int  COUNTERS = 24;          // 4P + K error counters, 16 + 2P + L overrun counters
  localparam int  REGISTERS = 20;         // 16 error counters, then OVERFLOWS of plane P
  localparam int  FULL = 65535;
  localparam int  ROUND_CYCLES = 8;       // apb_clk cycles of the longest handshake round

  // A read may lag by two rounds and a write may take two rounds to reach the core. One round more is
  // allowed for the event pipeline and the phase of the round in flight.
  localparam int  READ_SETTLE = 3 * ROUND_CYCLES;
  localparam int  CLEAR_SETTLE = 5 * ROUND_CYCLES;
  localparam int  CLEAR_BOUND = 2 * ROUND_CYCLES;
  localparam int  EVENT_DELAY_MAX = 11;   // core_clk cycles from the clearing command to a single event
  localparam int  EVENT_SPREAD = 3;       // random delays per counter before the aimed ones
  localparam int  EVENT_TRIALS = 32;      // clears per counter at most

  logic          core_clk = 1'b0;
  logic          apb_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          apb_rst_n = 1'b0;
  logic          core_rst_sync_n;
  logic          apb_rst_sync_n;

  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          apb_irq;
  logic          request;
  logic          acknowledge;
  logic [63:0]   command;
  logic [456:0]  snapshot;

  logic [23:0]   pulse = '0;
  logic [23:0]   probe = '0;            // single events placed around a clear
  logic [3:0]    sts_crc_error;
  logic [3:0]    sts_seq_error;
  logic [3:0]    sts_replay;
  logic [3:0]    sts_timeout;
  logic [3:0][1:0] sts_overflow;
  logic [3:0]    sts_up = '0;
  logic [3:0][1:0] sts_lock = '0;

  logic [3:0]    live;
  logic [3:0]    live_next;
  logic [3:0]    failed;
  logic [3:0]    draining;
  logic [15:0]   cfg_replay_timeout;
  logic [3:0]    cfg_retry_limit;
  logic [15:0]   cfg_lock_timeout;
  logic [3:0]    cfg_force_fail;
  logic [3:0]    cfg_reenable;

  // CLOCKS
  always #(CORE_HALF_PS) core_clk = !core_clk;
  always #(APB_HALF_PS) apb_clk = !apb_clk;

  // DESIGN UNDER TEST
  // The two blocks and their reset synchronizers, wired as in the top.
  llr_reset_sync u_core_reset (
    .clk   (core_clk),
    .arst_n(core_rst_n),
    .rst_n (core_rst_sync_n)
  );

  llr_reset_sync u_apb_reset (
    .clk   (apb_clk),
    .arst_n(apb_rst_n),
    .rst_n (apb_rst_sync_n)
  );

  llr_apb_regs u_apb_regs (
    .clk        (apb_clk),
    .reset      (!apb_rst_sync_n),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq    (apb_irq),
    .request    (request),
    .acknowledge(acknowledge),
    .command    (command),
    .snapshot   (snapshot)
  );

  llr_config_sync u_config_sync (
    .clk               (core_clk),
    .reset             (!core_rst_sync_n),
    .request           (request),
    .acknowledge       (acknowledge),
    .command           (command),
    .snapshot          (snapshot),
    .sts_up            (sts_up),
    .sts_failed        (4'd0),
    .sts_draining      (4'd0),
    .sts_lock          (sts_lock),
    .sts_next_seq      (32'd0),
    .sts_fail_event    (4'd0),
    .sts_init_error    (4'd0),
    .sts_crc_error     (sts_crc_error),
    .sts_seq_error     (sts_seq_error),
    .sts_replay        (sts_replay),
    .sts_timeout       (sts_timeout),
    .sts_overrun       (8'd0),
    .sts_overflow      (sts_overflow),
    .recall            (4'd0),
    .live              (live),
    .live_next         (live_next),
    .failed            (failed),
    .draining          (draining),
    .cfg_replay_timeout(cfg_replay_timeout),
    .cfg_retry_limit   (cfg_retry_limit),
    .cfg_lock_timeout  (cfg_lock_timeout),
    .cfg_force_fail    (cfg_force_fail),
    .cfg_reenable      (cfg_reenable)
  );

  tb_apb_driver u_apb (
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // EVENT PULSES
  // Pulse bit i feeds counter i. Every pulse driven is counted in sent, and each input stops at its limit.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      sts_crc_error[p] = pulse[4*p] | probe[4*p];
      sts_seq_error[p] = pulse[4*p+1] | probe[4*p+1];
      sts_replay[p] = pulse[4*p+2] | probe[4*p+2];
      sts_timeout[p] = pulse[4*p+3] | probe[4*p+3];
      sts_overflow[p] = pulse[16+2*p +: 2] | probe[16+2*p +: 2];
    end
  end

  bit          driving;
  bit          every_cycle;
  longint      sent[COUNTERS];
  longint      limit[COUNTERS];
  longint      cleared_early[COUNTERS];   // sent at the earliest and latest cycle the last clear can act
  longint      cleared_late[COUNTERS];

  always @(posedge core_clk) begin
    logic [23:0] draw;
    logic [23:0] next;
    draw = every_cycle ? '1 : 24'($urandom | $urandom);
    next = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (driving && draw[i] && sent[i] < limit[i]) begin
        next[i] = 1'b1;
        sent[i]++;
      end
    end
    pulse <= next;
  end

  // Each counter gets its amount, drawn at random over about 75% of the cycles, then the pulses stop.
  task automatic send_events(input longint amount[COUNTERS]);
    bit done;
    for (int i = 0; i < COUNTERS; i++) begin
      limit[i] = sent[i] + amount[i];
    end
    every_cycle = 1'b0;
    driving = 1'b1;
    do begin
      @(posedge core_clk);
      done = 1'b1;
      for (int i = 0; i < COUNTERS; i++) begin
        done &= (sent[i] >= limit[i]);
      end
    end while (!done);
    driving = 1'b0;
  endtask

  task automatic start_stream();
    for (int i = 0; i < COUNTERS; i++) begin
      limit[i] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    every_cycle = 1'b1;
    driving = 1'b1;
  endtask

  task automatic stop_stream();
    driving = 1'b0;
    @(posedge core_clk);
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(posedge apb_clk);
  endtask

  // CLEAR CYCLE
  // The ports do not show the cycle in which a clear acts, so the bench takes it from the clear vector of
  // llr_config_sync. The status inputs are registered once, so a probe sampled at one edge reaches the
  // counter at the next.
  longint cycle;
  longint clear_cycle[COUNTERS];
  longint event_cycle[COUNTERS];

  // Both are sampled at the falling edge, where they are settled for the next rising edge: read at the
  // rising edge, the clear vector could show either side of it, depending on the simulator's order.
  always @(posedge core_clk) begin
    cycle++;
  end

  always @(negedge core_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (u_config_sync.clear[i]) begin
        clear_cycle[i] = cycle + 1;
      end
      if (probe[i]) begin
        event_cycle[i] = cycle + 2;
      end
    end
  end

  // MODEL
  // A counter reads the events sent since its last clear, up to FULL. A clear under traffic acts at a cycle
  // that is known within two rounds only, which gives a range.
  function automatic int unsigned saturate(input longint count);
    return (count > FULL) ? FULL : int'(count);
  endfunction

  function automatic int unsigned lowest(input int i);
    return saturate(sent[i] - cleared_late[i]);
  endfunction

  function automatic int unsigned highest(input int i);
    return saturate(sent[i] - cleared_early[i]);
  endfunction

  function automatic longint fewest_since_clear();
    longint fewest = sent[0] - cleared_early[0];
    for (int i = 1; i < COUNTERS; i++) begin
      if (sent[i] - cleared_early[i] < fewest) begin
        fewest = sent[i] - cleared_early[i];
      end
    end
    return fewest;
  endfunction

  function automatic string register_name(input int index);
    string kinds[4] = '{"CRC_ERRORS", "SEQ_ERRORS", "REPLAYS", "TIMEOUTS"};
    if (index < 16) begin
      return $sformatf("%s of plane %0d", kinds[index % 4], index / 4);
    end
    return $sformatf("OVERFLOWS of plane %0d", index - 16);
  endfunction

  function automatic string counter_name(input int i);
    return (i < 16) ? register_name(i) : $sformatf("%s lane %0d", register_name(8 + i / 2), i % 2);
  endfunction

  function automatic logic [11:0] register_address(input int index);
    return (index < 16) ? 12'(12'h040 + 4 * index) : 12'(12'h080 + 4 * (index - 16));
  endfunction

  // CHECKS
  int misses;
  int reads;
  int writes;

  task automatic check_half(input string step, input string name, input int i, input logic [15:0] value);
    if (value < lowest(i) || value > highest(i)) begin
      if (lowest(i) == highest(i)) begin
        $display("FAIL %s: %s reads 0x%04h, expected 0x%04h after %0d events", step, name, value, lowest(i),
                 sent[i] - cleared_early[i]);
      end else begin
        $display("FAIL %s: %s reads 0x%04h, expected 0x%04h to 0x%04h", step, name, value, lowest(i),
                 highest(i));
      end
      misses++;
    end
  endtask

  task automatic check_register(input string step, input int index);
    logic [31:0] value;
    logic        error;
    u_apb.read(register_address(index), value, error);
    reads++;
    if (error) begin
      $display("FAIL %s: %s read with pslverr", step, register_name(index));
      misses++;
    end
    if (index < 16) begin
      check_half(step, register_name(index), index, value[15:0]);
      if (value[31:16] != 16'd0) begin
        $display("FAIL %s: %s reads 0x%08h, bits [31:16] not 0", step, register_name(index), value);
        misses++;
      end
    end else begin
      check_half(step, {register_name(index), " lane 0"}, 2 * index - 16, value[15:0]);
      check_half(step, {register_name(index), " lane 1"}, 2 * index - 15, value[31:16]);
    end
  endtask

  task automatic check_all(input string step);
    for (int index = 0; index < REGISTERS; index++) begin
      check_register(step, index);
    end
  endtask

  task automatic clear_register(input string step, input int index);
    logic error;
    u_apb.write(register_address(index), $urandom, error);
    writes++;
    if (error) begin
      $display("FAIL %s: write to %s with pslverr", step, register_name(index));
      misses++;
    end
  endtask

  // A write clears one error counter, or both lanes of one plane's OVERFLOWS.
  function automatic bit covers(input int index, input int i);
    return (index < 16) ? (i == index) : (i == 2 * index - 16 || i == 2 * index - 15);
  endfunction

  // EVENT NEAR A CLEAR
  int hits[COUNTERS][3];                // events one cycle before, in and one cycle after the clear cycle

  function automatic string placement(input longint offset);
    if (offset == 0) begin
      return "event in the clear cycle";
    end else if (offset == -1) begin
      return "event one cycle before the clear";
    end else if (offset == 1) begin
      return "event one cycle after the clear";
    end else if (offset < 0) begin
      return $sformatf("event %0d cycles before the clear", -offset);
    end
    return $sformatf("event %0d cycles after the clear", offset);
  endfunction

  // Counter i takes one event, delay core_clk cycles after the command that clears it reaches the core side.
  // An event before the clear cycle is lost, and one in or after it is counted.
  task automatic event_near_clear(input int i, input int delay, output longint offset, output bit seen);
    int index = (i < 16) ? i : 8 + i / 2;

    clear_cycle[i] = 0;
    event_cycle[i] = 0;
    clear_register("event near a clear", index);
    do begin
      @(posedge core_clk);
    end while (!command[44 + index]);
    repeat (delay) @(posedge core_clk);
    probe[i] <= 1'b1;
    sent[i]++;
    @(posedge core_clk);
    probe[i] <= 1'b0;
    apb_cycles(READ_SETTLE);

    seen = (clear_cycle[i] != 0 && event_cycle[i] != 0);
    if (!seen) begin
      $display("FAIL event near a clear: %s saw no clear or no event", counter_name(i));
      misses++;
      return;
    end
    offset = event_cycle[i] - clear_cycle[i];
    for (int lane = 0; lane < COUNTERS; lane++) begin
      if (covers(index, lane)) begin
        cleared_early[lane] = sent[lane];
        cleared_late[lane] = sent[lane];
      end
    end
    if (offset >= 0) begin
      cleared_early[i]--;
      cleared_late[i]--;
    end
    if (offset >= -1 && offset <= 1) begin
      hits[i][offset + 1]++;
    end
    check_register(placement(offset), index);
  endtask

  function automatic int fewest_hits(input int slot);
    int fewest = hits[0][slot];
    for (int i = 1; i < COUNTERS; i++) begin
      if (hits[i][slot] < fewest) begin
        fewest = hits[i][slot];
      end
    end
    return fewest;
  endfunction

  // CORE RESET AT EVERY PHASE
  // Plane 0 is up with both lanes locked and its CRC_ERRORS reads 5. The core reset is asserted 100 ps
  // before a core_clk edge, at each of 41 successive edges after a request toggle (more than two rounds),
  // and held for 200 cycles, during which both registers must keep the snapshot from before the reset.
  // With late set, the register that makes the snapshot's mark takes the assertion one edge after the
  // other registers, as the synchronizer output, falling at any phase, allows.
  localparam int  RESET_POSITIONS = 41;
  localparam int  RESET_CYCLES = 200;
  localparam int  CRC_EVENTS = 5;
  localparam logic [6:0] STATUS_UP_LOCKED = 7'h19;

  task automatic reset_at_phase(input int position, input bit late);
    logic [31:0] count;
    logic [31:0] status;
    logic        error;
    string       where;

    where = $sformatf("core reset at edge %0d after a request toggle%s", position,
                      late ? ", mark one edge late" : "");
    repeat (CRC_EVENTS) begin
      @(posedge core_clk);
      probe[0] <= 1'b1;
    end
    @(posedge core_clk);
    probe[0] <= 1'b0;
    apb_cycles(READ_SETTLE);
    u_apb.read(12'h040, count, error);
    u_apb.read(12'h020, status, error);
    reads += 2;
    if (count[15:0] != CRC_EVENTS || status[6:0] != STATUS_UP_LOCKED) begin
      $display("FAIL before the %s: CRC_ERRORS of plane 0 reads 0x%04h, PLANE_STATUS(0)[6:0] 0x%02h", where,
               count[15:0], status[6:0]);
      misses++;
    end

    @(request);
    @(posedge core_clk);
    repeat (position) @(posedge core_clk);
    #(2 * CORE_HALF_PS - 100.0);
    core_rst_n = 1'b0;
    if (late) begin
      #50;
      force u_config_sync.reset_held = 1'b0;
      #100;
      release u_config_sync.reset_held;
      #10;
      if (u_config_sync.reset_held !== 1'b0) begin
        $display("FAIL %s: the mark register took the reset at the assertion edge", where);
        misses++;
      end
    end
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
      end
      begin
        for (int i = 0; i < 2; i++) begin
          apb_cycles(15);
          u_apb.read(12'h040, count, error);
          u_apb.read(12'h020, status, error);
          reads += 2;
          if (count[15:0] != CRC_EVENTS || status[6:0] != STATUS_UP_LOCKED) begin
            $display("FAIL %s: CRC_ERRORS of plane 0 reads 0x%04h, PLANE_STATUS(0)[6:0] 0x%02h during the reset",
                     where, count[15:0], status[6:0]);
            misses++;
          end
        end
      end
    join
    core_rst_n = 1'b1;
    apb_cycles(READ_SETTLE);
  endtask

  // APB RESET AFTER A CLEAR
  // The core serves a round that clears CRC_ERRORS of plane 0, two events follow, and the APB reset is
  // asserted 100 ps before the first apb_clk edge after the core's acknowledge, while the APB side still
  // holds the served command and the request that the reset clears is high. With late set, the command
  // takes the reset one edge after the other registers, as the synchronizer output allows. The clear
  // must not act again, so the count reads 2 after the reset.
  localparam int  APB_RESET_TRIALS = 4;
  localparam int  APB_RESET_ATTEMPTS = 40;
  localparam int  CLEARED_EVENTS = 2;

  realtime     apb_edge;
  logic [63:0] held_command;

  always @(posedge apb_clk) begin
    apb_edge = $realtime;
  end

  task automatic apb_reset_after_clear(input bit late, output bit tried);
    logic [31:0] count;
    logic        error;

    apb_cycles($urandom_range(8, 0));
    clear_register("APB reset after a clear", 0);
    do begin
      @(posedge core_clk);
    end while (!u_config_sync.clear[0]);
    tried = u_apb_regs.request;
    if (!tried) begin
      apb_cycles(READ_SETTLE);
      return;
    end
    repeat (CLEARED_EVENTS) begin
      probe[0] <= 1'b1;
      @(posedge core_clk);
    end
    probe[0] <= 1'b0;
    #(apb_edge + 2 * APB_HALF_PS - $realtime - 100.0);
    apb_rst_n = 1'b0;
    if (late) begin
      held_command = u_apb_regs.command;
      #50;
      force u_apb_regs.command = held_command;
      #100;
      release u_apb_regs.command;
    end
    apb_cycles(6);
    apb_rst_n = 1'b1;
    apb_cycles(2 * READ_SETTLE);
    u_apb.read(12'h040, count, error);
    reads++;
    if (count[15:0] != CLEARED_EVENTS) begin
      $display("FAIL APB reset after a clear%s: CRC_ERRORS of plane 0 reads 0x%04h, expected 0x%04h",
               late ? ", command one edge late" : "", count[15:0], CLEARED_EVENTS);
      misses++;
    end
  endtask

  // APB RESET DURING A READ
  // A read of BLOCK_ID starts its setup phase at the edge where the APB reset is asserted, 100 ps after
  // it. With late set, pready misses that edge and stays high until the next, as the synchronizer output
  // allows. The read must return the block's identifier whenever it completes. The bus is read at the
  // falling edge, as a master sees it at the next rising edge, since the driver samples pready and the
  // read data after the edge.
  localparam logic [31:0] BLOCK_ID = 32'h4C4C_5201;

  task automatic apb_reset_during_read(input bit late);
    logic [31:0] value;
    logic [31:0] unused;
    logic        error;
    bit          done;

    @(posedge apb_clk);
    done = 1'b0;
    fork
      u_apb.read(12'h000, unused, error);
      begin
        repeat (40) begin
          @(negedge apb_clk);
          if (apb_psel && apb_penable && apb_pready) begin
            value = apb_prdata;
            done = 1'b1;
            break;
          end
        end
      end
      begin
        @(posedge apb_clk);
        #(2 * APB_HALF_PS - 100.0);
        apb_rst_n = 1'b0;
        if (late) begin
          #50;
          force u_apb_regs.ready = 1'b1;
          #(2 * APB_HALF_PS - 100.0);
          release u_apb_regs.ready;
        end
        apb_cycles(6);
        apb_rst_n = 1'b1;
      end
    join
    reads++;
    if (!done) begin
      $display("FAIL APB reset during a read: the read never completed");
      misses++;
    end else if (value != BLOCK_ID) begin
      $display("FAIL APB reset during a read%s: BLOCK_ID reads 0x%08h, expected 0x%08h",
               late ? ", pready one edge late" : "", value, BLOCK_ID);
      misses++;
    end
    apb_cycles(2 * READ_SETTLE);
  endtask

  // STEPS
  initial begin
    longint amount[COUNTERS];
    string  step;
    longint offset;
    bit     seen;
    int     delay;
    int     target;
    int     trials;

    foreach (sent[i]) begin
      sent[i] = 0;
      cleared_early[i] = 0;
      cleared_late[i] = 0;
    end

    // Reset
    apb_cycles(6);
    apb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    apb_cycles(READ_SETTLE);
    check_all("reset");

    // Exact counts below saturation, a different amount on every counter
    foreach (amount[i]) begin
      amount[i] = 300 + 37 * i;
    end
    send_events(amount);
    apb_cycles(READ_SETTLE);
    check_all("exact counts");

    // The amounts end between 65,636 and 65,797 events, where a wrapping counter reads far from 0xFFFF.
    foreach (amount[i]) begin
      amount[i] = 65536 + 100 + 7 * i - sent[i];
    end
    send_events(amount);
    apb_cycles(READ_SETTLE);
    check_all("saturation");

    // No wrap under a pulse in every core_clk cycle, with reads during the stream and after it
    start_stream();
    repeat (25) begin
      check_all("saturated under traffic");
    end
    while (sent[0] < 140000) begin
      @(posedge core_clk);
    end
    stop_stream();
    apb_cycles(READ_SETTLE);
    check_all("no wrap");

    // Each register cleared alone, with the others saturated or counting on, then counting from 0
    for (int index = 0; index < REGISTERS; index++) begin
      step = $sformatf("clear of %s", register_name(index));
      clear_register(step, index);
      for (int i = 0; i < COUNTERS; i++) begin
        if (covers(index, i)) begin
          cleared_early[i] = sent[i];
          cleared_late[i] = sent[i];
        end
      end
      apb_cycles(CLEAR_SETTLE);
      check_all(step);

      foreach (amount[i]) begin
        amount[i] = $urandom_range(400, 1);
      end
      send_events(amount);
      apb_cycles(READ_SETTLE);
      check_all({"count after ", step});
    end

    // Saturate again, then clear each register while every counter sees a pulse in every cycle
    start_stream();
    while (fewest_since_clear() < 70000) begin
      @(posedge core_clk);
    end
    stop_stream();
    apb_cycles(READ_SETTLE);
    check_all("saturation again");

    for (int index = 0; index < REGISTERS; index++) begin
      step = $sformatf("clear under traffic of %s", register_name(index));
      start_stream();
      apb_cycles($urandom_range(40, 1));
      clear_register(step, index);
      for (int i = 0; i < COUNTERS; i++) begin
        if (covers(index, i)) begin
          cleared_early[i] = sent[i];
        end
      end
      apb_cycles(CLEAR_BOUND);
      for (int i = 0; i < COUNTERS; i++) begin
        if (covers(index, i)) begin
          cleared_late[i] = sent[i];
        end
      end
      apb_cycles($urandom_range(200, 20));
      stop_stream();
      apb_cycles(READ_SETTLE);
      check_all(step);
    end

    // One event per clear, first at random delays, then aimed at the cycles around the clear not yet hit.
    // The clear cycle moves by a cycle with the phase of the two clocks, so an aimed trial can miss.
    for (int i = 0; i < COUNTERS; i++) begin
      trials = 0;
      do begin
        if (trials < EVENT_SPREAD) begin
          delay = $urandom_range(EVENT_DELAY_MAX, 0);
        end else begin
          target = (hits[i][1] == 0) ? 0 : (hits[i][0] == 0) ? -1 : 1;
          delay = delay - int'(offset) + target;
          delay = (delay < 0) ? 0 : (delay > EVENT_DELAY_MAX) ? EVENT_DELAY_MAX : delay;
        end
        event_near_clear(i, delay, offset, seen);
        trials++;
      end while (seen && trials < EVENT_TRIALS && (hits[i][0] == 0 || hits[i][1] == 0 || hits[i][2] == 0));
      if (hits[i][0] == 0 || hits[i][1] == 0 || hits[i][2] == 0) begin
        $display("FAIL clear cycle coverage: %s had %0d events one cycle before the clear, %0d in it, %0d after it",
                 counter_name(i), hits[i][0], hits[i][1], hits[i][2]);
        misses++;
      end
    end
    $display("status counters: at least %0d, %0d and %0d events one cycle before, in and after the clear cycle",
             fewest_hits(0), fewest_hits(1), fewest_hits(2));

    // The counters start from the state that the steps above leave, so plane 0's CRC_ERRORS is cleared first.
    sts_up[0] = 1'b1;
    sts_lock[0] = 2'b11;
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n = 1'b1;
    apb_cycles(READ_SETTLE);
    for (int late = 0; late < 2; late++) begin
      for (int position = 0; position < RESET_POSITIONS; position++) begin
        reset_at_phase(position, late);
      end
    end
    $display("status counters: core reset asserted at %0d phases, with and without a late mark", RESET_POSITIONS);

    for (int late = 0; late < 2; late++) begin
      int trials;
      int attempts;
      bit tried;
      trials = 0;
      attempts = 0;
      while (trials < APB_RESET_TRIALS && attempts < APB_RESET_ATTEMPTS) begin
        apb_reset_after_clear(late, tried);
        trials += tried;
        attempts++;
      end
      if (trials < APB_RESET_TRIALS) begin
        $display("FAIL APB reset after a clear: %0d of %0d trials found the request high", trials, APB_RESET_TRIALS);
        misses++;
      end
    end
    $display("status counters: APB reset after a clear, %0d trials with and without a late command", APB_RESET_TRIALS);

    for (int late = 0; late < 2; late++) begin
      apb_reset_during_read(late);
    end
    $display("status counters: APB reset during a read, with and without a late pready");

    $display("status counters: %0d events on counter 0, %0d reads, %0d writes, %0d misses", sent[0], reads,
             writes, misses);
    if (misses == 0) begin
      $display("STATUS COUNTERS PASS");
    end else begin
      $display("STATUS COUNTERS FAIL: %0d misses", misses);
    end
    $finish;
  end

endmodule
