// APB registers and the APB side of the configuration handshake.
module llr_apb_regs (
  input  logic              clk,
  input  logic              reset,
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,
  output logic              apb_irq,
  output logic              request,          // toggles to start a round
  input  logic              acknowledge,      // core side toggle, not yet synchronized
  output logic [63:0]       command,          // held for the core while a round runs
  input  logic [456:0]      snapshot          // held by the core between rounds, [456] served in reset
);

  localparam logic [31:0] BLOCK_ID = 32'h4C4C_5201;

  logic [15:0]       replay_timeout;
  logic [3:0]        retry_limit;
  logic [15:0]       lock_timeout;
  logic [11:0]       irq_status;
  logic [11:0]       irq_enable;
  logic [3:0]        force_pending;
  logic [3:0]        reenable_pending;
  logic [19:0]       clear_pending;    // 16 error counters, then OVERFLOWS of plane P
  logic [3:0][14:0]  plane_status;
  logic [23:0][15:0] counter;          // 4P + K error counters, 16 + 2P + L overruns
  logic              acknowledge_sync;
  logic              launch;
  logic              round_done;
  logic              fresh;            // the round brings status served out of reset
  logic              returned;         // the round was served in reset, so its one-shot bits are sent again
  logic              reset_held;       // the reset one cycle late
  logic              ready;
  logic              access;
  logic              capture;
  logic [9:0]        word;
  logic              counter_word;
  logic              overflow_word;
  logic [31:0]       read_value;
  logic              read_error;
  logic [3:0]        force_next;
  logic [3:0]        reenable_next;
  logic [19:0]       clear_next;
  logic [3:0]        force_after;
  logic [3:0]        reenable_after;
  logic [19:0]       clear_after;
  logic [3:0]        force_write;
  logic [3:0]        reenable_write;
  logic [19:0]       clear_write;
  logic [11:0]       irq_clear;

  // HANDSHAKE
  // A finished round delivers the snapshot and loads the next command. The request toggles one cycle
  // after the command, so the command is settled when the core sees the toggle. The reset leaves a round
  // to launch, because the acknowledge may already equal the request, with a snapshot from before the
  // reset or, after power-up, none. The request and the launch take the reset one cycle after the command
  // and the one-shot bits, because the synchronizer output is asserted at any phase of the clock: a
  // request cleared first would send the core a command from before the reset, perhaps one that it has
  // already served, whose counter clears then act twice.
  llr_sync u_acknowledge_sync (
    .clk(clk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  assign round_done = !launch & (acknowledge_sync == request);
  assign fresh = round_done & !snapshot[456];
  assign returned = round_done & snapshot[456];

  always_ff @(posedge clk) begin
    reset_held <= reset;
    if (reset_held) begin
      request <= 1'b0;
      launch <= 1'b1;
    end else begin
      launch <= round_done;
      if (launch) begin
        request <= !request;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command <= {20'd0, 4'd0, 4'd0, 16'd4096, 4'd4, 16'd1024};
      plane_status <= '0;
      counter <= '0;
    end else begin
      if (round_done) begin
        command <= {clear_next, reenable_next & ~force_next, force_next, lock_timeout, retry_limit,
                    replay_timeout};
      end
      if (fresh) begin
        plane_status <= snapshot[59:0];
        counter <= snapshot[443:60];
      end
    end
  end

  // APB DECODE
  // Registers are decoded on whole words, so apb_paddr[1:0] is ignored.
  assign word = apb_paddr[11:2];
  assign counter_word = (word[9:4] == 6'd1);
  assign overflow_word = (word[9:2] == 8'h08);

  // pready and the read data take the reset one cycle late, from the same register as the request, so
  // they are cleared at one edge and a read that completes as the reset is asserted returns the data
  // captured before it. After the release, pready stays low for one cycle more than the registers, so a
  // transfer that waited through the reset captures its read data once with them out of reset.
  always_ff @(posedge clk) begin
    if (reset_held) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  assign apb_pready = ready;
  assign access = apb_psel & apb_penable & apb_pready;
  assign capture = apb_psel & !access;

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    case (word)
      10'h000: read_value = BLOCK_ID;
      10'h001: read_value = 32'd0;
      10'h002: read_value = {16'd0, replay_timeout};
      10'h003: read_value = {28'd0, retry_limit};
      10'h004: read_value = {16'd0, lock_timeout};
      10'h005: read_value = {20'd0, irq_status};
      10'h006: read_value = {20'd0, irq_enable};
      10'h008: read_value = {16'd0, plane_status[0][14:7], 1'b0, plane_status[0][6:0]};
      10'h009: read_value = {16'd0, plane_status[1][14:7], 1'b0, plane_status[1][6:0]};
      10'h00A: read_value = {16'd0, plane_status[2][14:7], 1'b0, plane_status[2][6:0]};
      10'h00B: read_value = {16'd0, plane_status[3][14:7], 1'b0, plane_status[3][6:0]};
      default: begin
        if (counter_word) begin
          read_value = {16'd0, counter[word[3:0]]};
        end else if (overflow_word) begin
          read_value = {counter[{2'b10, word[1:0], 1'b1}], counter[{2'b10, word[1:0], 1'b0}]};
        end else begin
          read_error = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset_held) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else if (capture) begin
      apb_prdata <= apb_pwrite ? 32'd0 : read_value;
      apb_pslverr <= read_error;
    end
  end

  // WRITES
  always_comb begin
    force_write = '0;
    reenable_write = '0;
    clear_write = '0;
    irq_clear = '0;
    if (access & apb_pwrite) begin
      if (word == 10'h001) begin
        force_write = apb_pwdata[3:0];
        reenable_write = apb_pwdata[11:8];
      end
      if (word == 10'h005) begin
        irq_clear = apb_pwdata[11:0];
      end
      if (counter_word) begin
        clear_write[{1'b0, word[3:0]}] = 1'b1;
      end
      if (overflow_word) begin
        clear_write[{3'b100, word[1:0]}] = 1'b1;
      end
    end
  end

  // Commands written in one round go out at the next start. A re-enable written with a force fail waits
  // one more round so that the force acts first. A later force fail cancels an earlier re-enable. The
  // bits of a round served in reset count as written before the pending ones.
  always_comb begin
    force_next = force_pending | ({4{returned}} & command[39:36]);
    reenable_next = reenable_pending | ({4{returned}} & command[43:40] & ~force_pending);
    clear_next = clear_pending | ({20{returned}} & command[63:44]);
    force_after = round_done ? 4'd0 : force_pending;
    reenable_after = round_done ? (reenable_next & force_next) : reenable_pending;
    clear_after = round_done ? 20'd0 : clear_pending;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_timeout <= 16'd1024;
      retry_limit <= 4'd4;
      lock_timeout <= 16'd4096;
      irq_enable <= '0;
      irq_status <= '0;
      force_pending <= '0;
      reenable_pending <= '0;
      clear_pending <= '0;
    end else begin
      if (access & apb_pwrite) begin
        case (word)
          10'h002: replay_timeout <= apb_pwdata[15:0];
          10'h003: retry_limit <= apb_pwdata[3:0];
          10'h004: lock_timeout <= apb_pwdata[15:0];
          10'h006: irq_enable <= apb_pwdata[11:0];
          default: ;
        endcase
      end
      force_pending <= force_after | force_write;
      reenable_pending <= (reenable_after & ~(force_write & ~reenable_write)) | reenable_write;
      clear_pending <= clear_after | clear_write;
      // A new event wins over a clear in the same cycle.
      irq_status <= (irq_status & ~irq_clear) | ({12{fresh}} & snapshot[455:444]);
    end
  end

  assign apb_irq = |(irq_status & irq_enable);

endmodule
