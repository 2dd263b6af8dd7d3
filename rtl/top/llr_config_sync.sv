// Core side of the configuration handshake, with plane status, events and error counters.
module llr_config_sync (
  input  logic              clk,
  input  logic              reset,
  input  logic              request,          // APB side toggle, not yet synchronized
  output logic              acknowledge,
  input  logic [63:0]       command,
  output logic [456:0]      snapshot,         // [456] served in reset
  input  logic [3:0]        sts_up,           // plane pins
  input  logic [3:0]        sts_failed,
  input  logic [3:0]        sts_draining,
  input  logic [3:0][1:0]   sts_lock,
  input  logic [3:0][7:0]   sts_next_seq,
  input  logic [3:0]        sts_fail_event,
  input  logic [3:0]        sts_init_error,
  input  logic [3:0]        sts_crc_error,
  input  logic [3:0]        sts_seq_error,
  input  logic [3:0]        sts_replay,
  input  logic [3:0]        sts_timeout,
  input  logic [3:0][1:0]   sts_overrun,
  input  logic [3:0][1:0]   sts_overflow,
  input  logic [3:0]        recall,           // the lap guard fails these planes
  output logic [3:0]        live,
  output logic [3:0]        live_next,
  output logic [3:0]        failed,
  output logic [3:0]        draining,
  output logic [15:0]       cfg_replay_timeout,
  output logic [3:0]        cfg_retry_limit,
  output logic [15:0]       cfg_lock_timeout,
  output logic [3:0]        cfg_force_fail,
  output logic [3:0]        cfg_reenable
);

  logic              request_sync;
  logic              serve;
  logic              reset_held;      // the reset one cycle late
  logic              take;            // a round served out of reset
  logic [3:0]        up;
  logic [3:0][1:0]   lock;
  logic [3:0][7:0]   next_seq;
  logic [3:0][1:0]   overrun;
  logic [3:0]        fail_event;
  logic [3:0]        init_error;
  logic [3:0]        overrun_event;
  logic [23:0]       count_event;     // 4P + K: CRC, sequence, replay, timeout; 16 + 2P + L: overruns
  logic [23:0][15:0] counter;
  logic [11:0]       events;
  logic [15:0]       command_replay_timeout;
  logic [3:0]        command_retry_limit;
  logic [15:0]       command_lock_timeout;
  logic [23:0]       clear;

  // STATUS INPUTS
  // Every register whose value the snapshot carries is cleared by reset_held, the register that makes
  // the snapshot's mark, so a round that sees any of them cleared is marked.
  always_ff @(posedge clk) begin
    if (reset_held) begin
      up <= '0;
      failed <= '0;
      draining <= '0;
      fail_event <= '0;
      init_error <= '0;
      overrun_event <= '0;
      count_event <= '0;
    end else begin
      up <= sts_up;
      failed <= sts_failed;
      draining <= sts_draining;
      fail_event <= sts_fail_event;
      init_error <= sts_init_error;
      for (int p = 0; p < 4; p++) begin
        count_event[4*p] <= sts_crc_error[p];
        count_event[4*p+1] <= sts_seq_error[p];
        count_event[4*p+2] <= sts_replay[p];
        count_event[4*p+3] <= sts_timeout[p];
        count_event[16+2*p +: 2] <= sts_overflow[p];
        overrun_event[p] <= |sts_overflow[p];
      end
    end
    lock <= sts_lock;
    next_seq <= sts_next_seq;
    overrun <= sts_overrun;
  end

  assign live = up & ~failed;
  assign live_next = sts_up & ~sts_failed;

  // HANDSHAKE
  // The command is stable from before the request toggles until the acknowledge returns. The acknowledge
  // follows the request in reset too. A round served in reset is marked in the snapshot, and the APB side
  // then keeps its status and sends the round's one-shot bits again. The mark, whether a round acts, and
  // the clear of the status, events and counters that the snapshot carries all come from the reset
  // registered once, because the snapshot has no reset and the synchronizer output is asserted at any
  // phase of the clock.
  llr_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  assign serve = (request_sync != acknowledge);
  assign take = serve & !reset_held;

  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
    reset_held <= reset;
  end

  // A plane's overrun clear covers both of its lanes.
  assign clear = {24{take}} & {{2{command[63]}}, {2{command[62]}}, {2{command[61]}}, {2{command[60]}},
                               command[59:44]};

  // CONFIGURATION
  // Values below the minimum act as the minimum, because the plane counters assume it.
  assign command_replay_timeout = command[15:0];
  assign command_retry_limit = command[19:16];
  assign command_lock_timeout = command[35:20];

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_replay_timeout <= 16'd1024;
      cfg_retry_limit <= 4'd4;
      cfg_lock_timeout <= 16'd4096;
      cfg_force_fail <= '0;
      cfg_reenable <= '0;
    end else begin
      if (take) begin
        cfg_replay_timeout <= (command_replay_timeout < 16'd64) ? 16'd64 : command_replay_timeout;
        cfg_retry_limit <= (command_retry_limit == 4'd0) ? 4'd1 : command_retry_limit;
        cfg_lock_timeout <= (command_lock_timeout < 16'd1024) ? 16'd1024 : command_lock_timeout;
      end
      cfg_force_fail <= ({4{take}} & command[39:36]) | recall;
      cfg_reenable <= {4{take}} & command[43:40];
    end
  end

  // ERROR COUNTERS
  // A clear acts before an event of the same cycle, so that event is counted.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 24; i++) begin
      if (reset_held) begin
        counter[i] <= '0;
      end else if (clear[i]) begin
        counter[i] <= {15'd0, count_event[i]};
      end else if (count_event[i] & (counter[i] != 16'hFFFF)) begin
        counter[i] <= counter[i] + 16'd1;
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset_held | take) begin
      events <= '0;
    end else begin
      events <= events | {overrun_event, init_error, fail_event};
    end
  end

  // SNAPSHOT
  always_ff @(posedge clk) begin
    if (serve) begin
      snapshot[456] <= reset_held;
      snapshot[455:444] <= events | {overrun_event, init_error, fail_event};
      snapshot[443:60] <= counter;
      for (int p = 0; p < 4; p++) begin
        snapshot[15*p +: 15] <= {next_seq[p], overrun[p], lock[p], draining[p], failed[p], up[p]};
      end
    end
  end

endmodule
