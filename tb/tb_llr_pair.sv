`timescale 1ns/1ps

module tb_llr_pair;
  import tb_llr_pkg::*;

  localparam int DUT = 0;
  localparam int PEER = 1;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int LANE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 8;
  localparam int PEER_CORE_PPM = -150;
  localparam int STATUS_SETTLE = 100;      // two handshake rounds of stale status after a core reset
  localparam int FRAME_SLACK = 12;         // a frame boundary and a marker at each end of a measurement
  localparam int IRQ_SLACK = 100;          // two handshake rounds, the interrupt register and a frame

  // RUN SETTINGS
  string       test_name = "pair_traffic";
  int unsigned seed = 1;
  real         core_period_ns = 0.94118;
  real         watchdog_ns = 30000.0;

  // CLOCKS AND RESETS
  logic core_clk [2] = '{1'b0, 1'b0};
  logic apb_clk [2] = '{1'b0, 1'b0};
  logic core_rst_n [2];
  logic apb_rst_n [2];
  logic rx_rst_n [2][8];
  logic tx_rst_n [2][4];
  logic rx_clk [2][8];
  logic tx_clk [2][4];
  logic core_hold [2] = '{1'b1, 1'b1};
  logic apb_hold [2] = '{1'b1, 1'b1};
  logic lane_hold [2] = '{1'b1, 1'b1};
  logic rx_hold [2] = '{1'b0, 1'b0};     // receive lanes alone

  // PORTS OF BOTH BLOCKS
  logic         host_tx_valid [2];
  logic         host_tx_ready [2];
  logic [511:0] host_tx_data [2];
  logic         host_rx_valid [2];
  logic         host_rx_ready [2];
  logic [511:0] host_rx_data [2];
  logic         apb_psel [2];
  logic         apb_penable [2];
  logic         apb_pwrite [2];
  logic [11:0]  apb_paddr [2];
  logic [31:0]  apb_pwdata [2];
  logic [31:0]  apb_prdata [2];
  logic         apb_pready [2];
  logic         apb_pslverr [2];
  logic         apb_irq [2];
  logic [63:0]  rx_data [2][8];
  logic [63:0]  tx_data [2][8];
  logic [40:0]  scan_out [2];

  // LINKS
  // Link 4s+p carries plane p from side s to the other side.
  int          lane_ppm [8] = '{150, -100, 60, -180, -120, 190, -40, 100};
  int          lane_phase_ps [16] = '{250, 310, 280, 220, 330, 260, 240, 300,
                                      270, 230, 320, 290, 210, 340, 260, 280};
  int          lane_delay [16] = '{3, 5, 6, 2, 4, 4, 2, 6, 5, 3, 2, 5, 6, 4, 3, 3};
  logic        judge = 1'b0;
  logic [7:0]  spoil = '0;
  logic [7:0]  garble = '0;
  longint      link_markers [8];
  longint      link_frames [8];
  logic [63:0] link_header [8];
  int          link_early [8];
  logic [7:0]  link_early_seq [8];

  // HOST SIDE
  logic            traffic_enable [2] = '{1'b0, 1'b0};
  int              tx_rate [2] = '{100, 100};
  int unsigned     frame_seed [2] = '{0, 0};
  longint unsigned taken [2];
  longint unsigned received [2];
  longint unsigned cycles [2];

  // CORE AND APB CLOCKS
  initial begin : dut_core_edges
    real next_ns;
    next_ns = 0.5;
    forever begin
      #(next_ns - $realtime);
      core_clk[DUT] = ~core_clk[DUT];
      next_ns = next_ns + core_period_ns / 2.0;
    end
  end

  initial begin : peer_core_edges
    real next_ns;
    next_ns = 0.71;
    forever begin
      #(next_ns - $realtime);
      core_clk[PEER] = ~core_clk[PEER];
      next_ns = next_ns + core_period_ns * (1.0 + real'(PEER_CORE_PPM) * 1.0e-6) / 2.0;
    end
  end

  initial begin : dut_apb_edges
    forever begin
      #(1.1);
      apb_clk[DUT] = 1'b1;
      #(2.0);
      apb_clk[DUT] = 1'b0;
      #(0.9);
    end
  end

  initial begin : peer_apb_edges
    #(2.3);
    forever begin
      apb_clk[PEER] = 1'b1;
      #(2.0);
      apb_clk[PEER] = 1'b0;
      #(2.0);
    end
  end

  // RESETS
  for (genvar s = 0; s < 2; s++) begin : g_side
    tb_pair_reset #(.CYCLES(CORE_RESET_CYCLES)) u_core_reset (
      .clk  (core_clk[s]),
      .hold (core_hold[s]),
      .rst_n(core_rst_n[s])
    );

    tb_pair_reset #(.CYCLES(APB_RESET_CYCLES)) u_apb_reset (
      .clk  (apb_clk[s]),
      .hold (apb_hold[s]),
      .rst_n(apb_rst_n[s])
    );

    for (genvar n = 0; n < 8; n++) begin : g_lane
      tb_pair_reset #(.CYCLES(LANE_RESET_CYCLES)) u_rx_reset (
        .clk  (rx_clk[s][n]),
        .hold (lane_hold[s] | rx_hold[s]),
        .rst_n(rx_rst_n[s][n])
      );
    end

    for (genvar p = 0; p < 4; p++) begin : g_plane
      tb_pair_reset #(.CYCLES(LANE_RESET_CYCLES)) u_tx_reset (
        .clk  (tx_clk[s][p]),
        .hold (lane_hold[s]),
        .rst_n(tx_rst_n[s][p])
      );

      tb_pair_link #(
        .SIDE    (s),
        .PLANE   (p),
        .START_NS(0.25 + 0.17 * p + 0.09 * s)
      ) u_link (
        .ppm       (lane_ppm[4*s+p]),
        .phase0_ps (lane_phase_ps[8*s+2*p]),
        .phase1_ps (lane_phase_ps[8*s+2*p+1]),
        .delay0    (lane_delay[8*s+2*p]),
        .delay1    (lane_delay[8*s+2*p+1]),
        .judge     (judge),
        .spoil     (spoil[4*s+p]),
        .garble    (garble[4*s+p]),
        .tx0_data  (tx_data[s][2*p]),
        .tx1_data  (tx_data[s][2*p+1]),
        .tx_clk    (tx_clk[s][p]),
        .rx0_clk   (rx_clk[1-s][2*p]),
        .rx1_clk   (rx_clk[1-s][2*p+1]),
        .rx0_data  (rx_data[1-s][2*p]),
        .rx1_data  (rx_data[1-s][2*p+1]),
        .markers   (link_markers[4*s+p]),
        .frames    (link_frames[4*s+p]),
        .header    (link_header[4*s+p]),
        .early_data(link_early[4*s+p]),
        .early_seq (link_early_seq[4*s+p])
      );
    end

    // HOST AND APB AGENTS
    tb_pair_host_tx u_host_tx (
      .core_clk     (core_clk[s]),
      .core_rst_n   (core_rst_n[s]),
      .host_tx_ready(host_tx_ready[s]),
      .host_tx_valid(host_tx_valid[s]),
      .host_tx_data (host_tx_data[s]),
      .enable       (traffic_enable[s]),
      .rate_percent (tx_rate[s]),
      .seed         (frame_seed[s]),
      .taken        (taken[s])
    );

    tb_pair_host_rx #(
      .NAME((s == DUT) ? "dut" : "peer")
    ) u_host_rx (
      .core_clk     (core_clk[s]),
      .core_rst_n   (core_rst_n[s]),
      .host_rx_valid(host_rx_valid[s]),
      .host_rx_data (host_rx_data[s]),
      .host_rx_ready(host_rx_ready[s]),
      .frame_seed   (frame_seed[1-s]),
      .taken        (taken[1-s]),
      .received     (received[s]),
      .cycles       (cycles[s])
    );

    tb_pair_apb u_apb (
      .apb_clk    (apb_clk[s]),
      .apb_psel   (apb_psel[s]),
      .apb_penable(apb_penable[s]),
      .apb_pwrite (apb_pwrite[s]),
      .apb_paddr  (apb_paddr[s]),
      .apb_pwdata (apb_pwdata[s]),
      .apb_prdata (apb_prdata[s]),
      .apb_pready (apb_pready[s]),
      .apb_pslverr(apb_pslverr[s])
    );
  end

  // BLOCKS UNDER TEST
  llr_top dut (
    .core_clk       (core_clk[DUT]),
    .core_rst_n     (core_rst_n[DUT]),
    .host_tx_valid  (host_tx_valid[DUT]),
    .host_tx_ready  (host_tx_ready[DUT]),
    .host_tx_data   (host_tx_data[DUT]),
    .host_rx_valid  (host_rx_valid[DUT]),
    .host_rx_ready  (host_rx_ready[DUT]),
    .host_rx_data   (host_rx_data[DUT]),
    .apb_clk        (apb_clk[DUT]),
    .apb_rst_n      (apb_rst_n[DUT]),
    .apb_psel       (apb_psel[DUT]),
    .apb_penable    (apb_penable[DUT]),
    .apb_pwrite     (apb_pwrite[DUT]),
    .apb_paddr      (apb_paddr[DUT]),
    .apb_pwdata     (apb_pwdata[DUT]),
    .apb_prdata     (apb_prdata[DUT]),
    .apb_pready     (apb_pready[DUT]),
    .apb_pslverr    (apb_pslverr[DUT]),
    .apb_irq        (apb_irq[DUT]),
    .lane0_rx_clk   (rx_clk[DUT][0]),
    .lane0_rx_rst_n (rx_rst_n[DUT][0]),
    .lane0_rx_data  (rx_data[DUT][0]),
    .lane1_rx_clk   (rx_clk[DUT][1]),
    .lane1_rx_rst_n (rx_rst_n[DUT][1]),
    .lane1_rx_data  (rx_data[DUT][1]),
    .lane2_rx_clk   (rx_clk[DUT][2]),
    .lane2_rx_rst_n (rx_rst_n[DUT][2]),
    .lane2_rx_data  (rx_data[DUT][2]),
    .lane3_rx_clk   (rx_clk[DUT][3]),
    .lane3_rx_rst_n (rx_rst_n[DUT][3]),
    .lane3_rx_data  (rx_data[DUT][3]),
    .lane4_rx_clk   (rx_clk[DUT][4]),
    .lane4_rx_rst_n (rx_rst_n[DUT][4]),
    .lane4_rx_data  (rx_data[DUT][4]),
    .lane5_rx_clk   (rx_clk[DUT][5]),
    .lane5_rx_rst_n (rx_rst_n[DUT][5]),
    .lane5_rx_data  (rx_data[DUT][5]),
    .lane6_rx_clk   (rx_clk[DUT][6]),
    .lane6_rx_rst_n (rx_rst_n[DUT][6]),
    .lane6_rx_data  (rx_data[DUT][6]),
    .lane7_rx_clk   (rx_clk[DUT][7]),
    .lane7_rx_rst_n (rx_rst_n[DUT][7]),
    .lane7_rx_data  (rx_data[DUT][7]),
    .lane0_tx_data  (tx_data[DUT][0]),
    .lane1_tx_data  (tx_data[DUT][1]),
    .lane2_tx_data  (tx_data[DUT][2]),
    .lane3_tx_data  (tx_data[DUT][3]),
    .lane4_tx_data  (tx_data[DUT][4]),
    .lane5_tx_data  (tx_data[DUT][5]),
    .lane6_tx_data  (tx_data[DUT][6]),
    .lane7_tx_data  (tx_data[DUT][7]),
    .plane0_tx_clk  (tx_clk[DUT][0]),
    .plane0_tx_rst_n(tx_rst_n[DUT][0]),
    .plane1_tx_clk  (tx_clk[DUT][1]),
    .plane1_tx_rst_n(tx_rst_n[DUT][1]),
    .plane2_tx_clk  (tx_clk[DUT][2]),
    .plane2_tx_rst_n(tx_rst_n[DUT][2]),
    .plane3_tx_clk  (tx_clk[DUT][3]),
    .plane3_tx_rst_n(tx_rst_n[DUT][3]),
    .scan_en        (1'b0),
    .scan_in        (41'h0),
    .scan_out       (scan_out[DUT])
  );

  llr_top peer (
    .core_clk       (core_clk[PEER]),
    .core_rst_n     (core_rst_n[PEER]),
    .host_tx_valid  (host_tx_valid[PEER]),
    .host_tx_ready  (host_tx_ready[PEER]),
    .host_tx_data   (host_tx_data[PEER]),
    .host_rx_valid  (host_rx_valid[PEER]),
    .host_rx_ready  (host_rx_ready[PEER]),
    .host_rx_data   (host_rx_data[PEER]),
    .apb_clk        (apb_clk[PEER]),
    .apb_rst_n      (apb_rst_n[PEER]),
    .apb_psel       (apb_psel[PEER]),
    .apb_penable    (apb_penable[PEER]),
    .apb_pwrite     (apb_pwrite[PEER]),
    .apb_paddr      (apb_paddr[PEER]),
    .apb_pwdata     (apb_pwdata[PEER]),
    .apb_prdata     (apb_prdata[PEER]),
    .apb_pready     (apb_pready[PEER]),
    .apb_pslverr    (apb_pslverr[PEER]),
    .apb_irq        (apb_irq[PEER]),
    .lane0_rx_clk   (rx_clk[PEER][0]),
    .lane0_rx_rst_n (rx_rst_n[PEER][0]),
    .lane0_rx_data  (rx_data[PEER][0]),
    .lane1_rx_clk   (rx_clk[PEER][1]),
    .lane1_rx_rst_n (rx_rst_n[PEER][1]),
    .lane1_rx_data  (rx_data[PEER][1]),
    .lane2_rx_clk   (rx_clk[PEER][2]),
    .lane2_rx_rst_n (rx_rst_n[PEER][2]),
    .lane2_rx_data  (rx_data[PEER][2]),
    .lane3_rx_clk   (rx_clk[PEER][3]),
    .lane3_rx_rst_n (rx_rst_n[PEER][3]),
    .lane3_rx_data  (rx_data[PEER][3]),
    .lane4_rx_clk   (rx_clk[PEER][4]),
    .lane4_rx_rst_n (rx_rst_n[PEER][4]),
    .lane4_rx_data  (rx_data[PEER][4]),
    .lane5_rx_clk   (rx_clk[PEER][5]),
    .lane5_rx_rst_n (rx_rst_n[PEER][5]),
    .lane5_rx_data  (rx_data[PEER][5]),
    .lane6_rx_clk   (rx_clk[PEER][6]),
    .lane6_rx_rst_n (rx_rst_n[PEER][6]),
    .lane6_rx_data  (rx_data[PEER][6]),
    .lane7_rx_clk   (rx_clk[PEER][7]),
    .lane7_rx_rst_n (rx_rst_n[PEER][7]),
    .lane7_rx_data  (rx_data[PEER][7]),
    .lane0_tx_data  (tx_data[PEER][0]),
    .lane1_tx_data  (tx_data[PEER][1]),
    .lane2_tx_data  (tx_data[PEER][2]),
    .lane3_tx_data  (tx_data[PEER][3]),
    .lane4_tx_data  (tx_data[PEER][4]),
    .lane5_tx_data  (tx_data[PEER][5]),
    .lane6_tx_data  (tx_data[PEER][6]),
    .lane7_tx_data  (tx_data[PEER][7]),
    .plane0_tx_clk  (tx_clk[PEER][0]),
    .plane0_tx_rst_n(tx_rst_n[PEER][0]),
    .plane1_tx_clk  (tx_clk[PEER][1]),
    .plane1_tx_rst_n(tx_rst_n[PEER][1]),
    .plane2_tx_clk  (tx_clk[PEER][2]),
    .plane2_tx_rst_n(tx_rst_n[PEER][2]),
    .plane3_tx_clk  (tx_clk[PEER][3]),
    .plane3_tx_rst_n(tx_rst_n[PEER][3]),
    .scan_en        (1'b0),
    .scan_in        (41'h0),
    .scan_out       (scan_out[PEER])
  );

  // EARLY ACKNOWLEDGE OUTCOME
  // The data frame that ends the far end's handshake must be accepted, so the next acknowledgement that
  // comes back after the init acknowledges is an ack of that frame or a later one, never a nack.
  int     early_seen [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  bit     early_open [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  longint reply_frames [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int     early_accepted [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  always @(posedge core_clk[DUT]) begin
    int back;
    logic [63:0] reply;
    for (int n = 0; n < 8; n++) begin
      back = (n + 4) % 8;
      if (link_early[n] != early_seen[n]) begin
        early_seen[n] = link_early[n];
        early_open[n] = 1'b1;
        reply_frames[n] = link_frames[back];
      end else if (early_open[n] && link_frames[back] != reply_frames[n]) begin
        reply_frames[n] = link_frames[back];
        reply = link_header[back];
        if (reply[17:16] == 2'd1 && 8'(reply[31:24] - link_early_seq[n]) < 8'd64) begin
          early_accepted[n] = early_accepted[n] + 1;
          early_open[n] = 1'b0;
        end else if (reply[17:16] != 2'd3) begin
          $error("%s plane %0d: data frame %02h ended the far handshake, and the far end answered with header %016h",
                 side_name(n / 4), n % 4, link_early_seq[n], reply);
          early_open[n] = 1'b0;
        end
      end
    end
  end

  // BASIC STEPS
  function automatic string side_name(input int side);
    return (side == DUT) ? "dut" : "peer";
  endfunction

  task automatic wait_cycles(input int side, input int count);
    if (side == DUT) begin
      repeat (count) @(posedge core_clk[DUT]);
    end else begin
      repeat (count) @(posedge core_clk[PEER]);
    end
  endtask

  task automatic reg_write(input int side, input logic [11:0] addr, input logic [31:0] data);
    logic error;
    if (side == DUT) begin
      g_side[0].u_apb.write(addr, data, error);
    end else begin
      g_side[1].u_apb.write(addr, data, error);
    end
    if (error) begin
      $error("%s apb: pslverr on a write of %08h to %03h", side_name(side), data, addr);
    end
  endtask

  task automatic reg_read(input int side, input logic [11:0] addr, output logic [31:0] data);
    logic error;
    if (side == DUT) begin
      g_side[0].u_apb.read(addr, data, error);
    end else begin
      g_side[1].u_apb.read(addr, data, error);
    end
    if (error) begin
      $error("%s apb: pslverr on a read of %03h", side_name(side), addr);
    end
  endtask

  task automatic reg_expect(input int side, input logic [11:0] addr, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    reg_read(side, addr, value);
    if (value !== expected) begin
      $error("%s: %s register %03h reads %08h, expected %08h", what, side_name(side), addr, value, expected);
    end
  endtask

  function automatic logic [11:0] status_addr(input int plane);
    return REG_PLANE_STATUS + 12'(4 * plane);
  endfunction

  function automatic logic [11:0] counter_addr(input logic [11:0] base, input int plane);
    return base + 12'(16 * plane);
  endfunction

  task automatic configure(input int side, input int replay_timeout, input int retry_limit,
                           input int lock_timeout);
    reg_write(side, REG_REPLAY_TIMEOUT, 32'(replay_timeout));
    reg_write(side, REG_RETRY_LIMIT, 32'(retry_limit));
    reg_write(side, REG_LOCK_TIMEOUT, 32'(lock_timeout));
    reg_write(side, REG_IRQ_ENABLE, 32'hFF);
    reg_expect(side, REG_REPLAY_TIMEOUT, 32'(replay_timeout), "configure");
    reg_expect(side, REG_RETRY_LIMIT, 32'(retry_limit), "configure");
    reg_expect(side, REG_LOCK_TIMEOUT, 32'(lock_timeout), "configure");
  endtask

  task automatic release_core(input int side);
    core_hold[side] = 1'b0;
    while (core_rst_n[side] !== 1'b1) begin
      wait_cycles(side, 1);
    end
  endtask

  // Both cores are held while the lanes and APB come out of reset and both sides are configured.
  task automatic power_up(input int replay_timeout, input int retry_limit, input int lock_timeout);
    lane_hold[DUT] = 1'b0;
    lane_hold[PEER] = 1'b0;
    apb_hold[DUT] = 1'b0;
    apb_hold[PEER] = 1'b0;
    wait (apb_rst_n[DUT] === 1'b1 && apb_rst_n[PEER] === 1'b1);
    repeat (4) @(posedge apb_clk[DUT]);
    fork
      configure(DUT, replay_timeout, retry_limit, lock_timeout);
      configure(PEER, replay_timeout, retry_limit, lock_timeout);
    join
  endtask

  // PLANE STATUS
  task automatic wait_status(input int side, input logic [3:0] planes, input int bit_index, input bit level,
                             input int limit, input string what);
    longint start;
    logic [31:0] status;
    logic [31:0] irq_status;
    bit done;
    start = cycles[side];
    forever begin
      done = 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (planes[p]) begin
          reg_read(side, status_addr(p), status);
          if (status[bit_index] != level) begin
            done = 1'b0;
          end
        end
      end
      if (done) begin
        break;
      end
      if (cycles[side] - start > longint'(limit)) begin
        reg_read(side, REG_IRQ_STATUS, irq_status);
        $error("%s: %s PLANE_STATUS bit %0d of planes %04b not %0b within %0d core cycles (last %08h, IRQ_STATUS %02h)",
               what, side_name(side), bit_index, planes, level, limit, status, irq_status[7:0]);
        break;
      end
      wait_cycles(side, 16);
    end
  endtask

  task automatic wait_up(input int side, input logic [3:0] planes, input int limit, input string what);
    wait_status(side, planes, 0, 1'b1, limit, what);
  endtask

  task automatic wait_failed(input int side, input logic [3:0] planes, input int limit, input string what);
    wait_status(side, planes, 1, 1'b1, limit, what);
  endtask

  task automatic wait_drained(input int side, input logic [3:0] planes, input int limit, input string what);
    wait_status(side, planes, 2, 1'b0, limit, what);
  endtask

  task automatic wait_both_up(input logic [3:0] planes, input int limit, input string what);
    fork
      wait_up(DUT, planes, limit, what);
      wait_up(PEER, planes, limit, what);
    join
  endtask

  task automatic expect_plane_state(input int side, input int plane, input logic [2:0] state, input string what);
    logic [31:0] status;
    reg_read(side, status_addr(plane), status);
    if (status[2:0] != state) begin
      $error("%s: %s plane %0d status %08h, expected up/failed/draining %03b", what, side_name(side), plane,
             status, state);
    end
  endtask

  task automatic reenable(input int side, input logic [3:0] planes);
    reg_write(side, REG_CONTROL, {20'h0, planes, 8'h0});
  endtask

  task automatic force_fail(input int side, input logic [3:0] planes);
    reg_write(side, REG_CONTROL, {28'h0, planes});
  endtask

  task automatic expect_irq(input int side, input logic [7:0] expected, input string what);
    logic [31:0] value;
    reg_read(side, REG_IRQ_STATUS, value);
    if (value !== {24'h0, expected}) begin
      $error("%s: %s IRQ_STATUS %02h, expected %02h", what, side_name(side), value, expected);
    end
    if (apb_irq[side] !== (expected != 0)) begin
      $error("%s: %s apb_irq %0b with IRQ_STATUS %02h and every source enabled", what, side_name(side),
             apb_irq[side], value);
    end
  endtask

  task automatic clear_irq(input int side);
    reg_write(side, REG_IRQ_STATUS, 32'hFF);
  endtask

  // Every counter of the chosen kinds must read 0 on every plane of both sides.
  task automatic expect_counters_zero(input bit crc, input bit seq, input bit replays, input bit timeouts,
                                      input string what);
    logic [31:0] value;
    for (int side = 0; side < 2; side++) begin
      for (int p = 0; p < 4; p++) begin
        if (crc) begin
          reg_read(side, counter_addr(REG_CRC_ERRORS, p), value);
          if (value != 0) $error("%s: %s plane %0d CRC_ERRORS %0d", what, side_name(side), p, value);
        end
        if (seq) begin
          reg_read(side, counter_addr(REG_SEQ_ERRORS, p), value);
          if (value != 0) $error("%s: %s plane %0d SEQ_ERRORS %0d", what, side_name(side), p, value);
        end
        if (replays) begin
          reg_read(side, counter_addr(REG_REPLAYS, p), value);
          if (value != 0) $error("%s: %s plane %0d REPLAYS %0d", what, side_name(side), p, value);
        end
        if (timeouts) begin
          reg_read(side, counter_addr(REG_TIMEOUTS, p), value);
          if (value != 0) $error("%s: %s plane %0d TIMEOUTS %0d", what, side_name(side), p, value);
        end
      end
    end
  endtask

  task automatic clear_counters();
    for (int side = 0; side < 2; side++) begin
      for (int p = 0; p < 4; p++) begin
        reg_write(side, counter_addr(REG_CRC_ERRORS, p), 32'h0);
        reg_write(side, counter_addr(REG_SEQ_ERRORS, p), 32'h0);
        reg_write(side, counter_addr(REG_REPLAYS, p), 32'h0);
        reg_write(side, counter_addr(REG_TIMEOUTS, p), 32'h0);
      end
    end
  endtask

  // TRAFFIC
  task automatic start_traffic();
    traffic_enable[DUT] = 1'b1;
    traffic_enable[PEER] = 1'b1;
  endtask

  task automatic stop_traffic();
    longint start;
    traffic_enable[DUT] = 1'b0;
    traffic_enable[PEER] = 1'b0;
    start = cycles[DUT];
    while (host_tx_valid[DUT] || host_tx_valid[PEER]) begin
      @(posedge core_clk[DUT]);
      if (cycles[DUT] - start > 20000) begin
        $error("host transmit: last frame not taken within 20000 core cycles");
        break;
      end
    end
  endtask

  // Acknowledgements follow the last delivery within a few frames, so the wait ends with every replay
  // memory empty.
  task automatic wait_delivered(input int limit, input string what);
    longint start;
    start = cycles[DUT];
    while (received[PEER] != taken[DUT] || received[DUT] != taken[PEER]) begin
      @(posedge core_clk[DUT]);
      if (cycles[DUT] - start > longint'(limit)) begin
        $error("%s: %0d of %0d frames reached the peer, %0d of %0d the dut, within %0d core cycles", what,
               received[PEER], taken[DUT], received[DUT], taken[PEER], limit);
        break;
      end
    end
    wait_cycles(DUT, 200);
  endtask

  task automatic finish_run(input longint unsigned min_frames);
    stop_traffic();
    wait_delivered(20000, "end of run");
    for (int side = 0; side < 2; side++) begin
      if (received[side] < min_frames) begin
        $error("end of run: %0d frames reached the %s, the run needs at least %0d", received[side],
               side_name(side), min_frames);
      end
    end
    $display("%s: dut sent %0d and received %0d frames, peer sent %0d and received %0d, early acknowledges %0d, %0t",
             test_name, taken[DUT], received[DUT], taken[PEER], received[PEER], early_acknowledges(), $realtime);
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic int early_acknowledges();
    int total;
    total = 0;
    for (int n = 0; n < 8; n++) begin
      total = total + link_early[n];
    end
    return total;
  endfunction

  // Frames per core cycle at each host receive port over a window at load, against the 1.3 cycles per
  // frame that four planes must reach.
  task automatic measure_rate(input int window, input string what);
    longint unsigned start_frames [2];
    longint unsigned start_cycles [2];
    real interval;
    for (int side = 0; side < 2; side++) begin
      start_frames[side] = received[side];
      start_cycles[side] = cycles[side];
    end
    wait_cycles(DUT, window);
    for (int side = 0; side < 2; side++) begin
      if (received[side] == start_frames[side]) begin
        $error("%s: no frame reached the %s in %0d core cycles", what, side_name(side), window);
        continue;
      end
      interval = real'(cycles[side] - start_cycles[side]) / real'(received[side] - start_frames[side]);
      $display("%s: %s release interval %0.4f core cycles per frame", what, side_name(side), interval);
      if (interval > 1.3) begin
        $error("%s: %s receives a frame every %0.4f core cycles, above 1.3", what, side_name(side), interval);
      end
    end
  endtask

  // PAIR TRAFFIC
  task automatic run_pair_traffic();
    watchdog_ns = 12000.0;
    power_up(512, 4, 2048);
    start_traffic();
    release_core(DUT);
    release_core(PEER);
    judge = 1'b1;
    wait_cycles(DUT, STATUS_SETTLE);
    wait_both_up(4'hF, 2000, "pair traffic bring-up");

    // Planes that come up a frame apart stripe the first tags over fewer planes, and a refusal is then
    // allowed, so the counters start from the steady state.
    wait_cycles(DUT, 400);
    clear_counters();
    measure_rate(3000, "pair traffic");
    for (int side = 0; side < 2; side++) begin
      for (int p = 0; p < 4; p++) begin
        expect_plane_state(side, p, 3'b001, "pair traffic");
      end
      expect_irq(side, 8'h00, "pair traffic");
    end
    stop_traffic();
    wait_delivered(4000, "pair traffic");
    expect_counters_zero(1'b1, 1'b1, 1'b1, 1'b1, "pair traffic");
    finish_run(2500);
  endtask

  // PAIR HANDSHAKE
  // The late core leaves reset just after a marker of the early side, so its lanes lock nearly a marker
  // period later. By then the early side has taken the late side's S, and the late side comes up on the
  // first frame it decodes. Its acknowledge still leaves first on init or idle frames, which are spoiled on
  // some planes so that a data frame is the first good one to carry it.
  task automatic release_after_marker(input int early_side, input int late_side, input real least_ns,
                                      input real extra_ns);
    longint markers;
    real start_ns;
    start_ns = $realtime;
    #(least_ns);
    markers = link_markers[4 * early_side];
    while (link_markers[4 * early_side] == markers) begin
      wait_cycles(early_side, 1);
    end
    #(extra_ns);
    release_core(late_side);
    $display("handshake: %s core released %0.1f ns after the %s core", side_name(late_side), $realtime - start_ns,
             side_name(early_side));
  endtask

  // Every spoiled plane must end the early side's handshake with a data frame, and that frame must be
  // accepted.
  task automatic expect_early(input int late_side, input logic [3:0] planes, input int early_before [4],
                              input string what);
    for (int p = 0; p < 4; p++) begin
      if (planes[p] && link_early[4 * late_side + p] == early_before[p]) begin
        $error("%s: %s plane %0d sent no data frame as the first good acknowledge of its handshake", what,
               side_name(late_side), p);
      end
      if (early_open[4 * late_side + p]) begin
        $error("%s: no acknowledgement came back after the data frame that ended the handshake of %s plane %0d",
               what, side_name(1 - late_side), p);
      end
    end
  endtask

  // Planes that come up a frame apart stripe the first tags over fewer planes, where a refusal and its
  // replay are allowed, so of the error counters only TIMEOUTS must stay 0.
  task automatic handshake_round(input int round, input int late_side, input logic [3:0] spoiled,
                                 input real extra_ns);
    string what;
    int early_before [4];
    what = $sformatf("handshake round %0d (%s late)", round, side_name(late_side));
    for (int p = 0; p < 4; p++) begin
      early_before[p] = link_early[4 * late_side + p];
    end
    judge = 1'b0;
    core_hold[DUT] = 1'b1;
    core_hold[PEER] = 1'b1;
    wait_cycles(DUT, 40);
    spoil[4 * late_side +: 4] = spoiled;
    start_traffic();
    release_core(1 - late_side);
    judge = 1'b1;
    release_after_marker(1 - late_side, late_side, 150.0, extra_ns);
    wait_cycles(DUT, STATUS_SETTLE);
    wait_both_up(4'hF, 2500, what);
    spoil = '0;
    wait_cycles(DUT, 400);
    stop_traffic();
    wait_delivered(4000, what);
    for (int side = 0; side < 2; side++) begin
      for (int p = 0; p < 4; p++) begin
        expect_plane_state(side, p, 3'b001, what);
      end
      expect_irq(side, 8'h00, what);
    end
    expect_counters_zero(1'b0, 1'b0, 1'b0, 1'b1, what);
    expect_early(late_side, spoiled, early_before, what);
  endtask

  // Every plane of both ends fails at load, so no plane is live and every unacknowledged frame stays in its
  // plane. The late side's receive lanes are reset before the re-enable, so the early side takes the late
  // side's S first and the late side comes up on the first frame it decodes, replaying at once.
  task automatic held_frames_round(input int round, input int late_side, input logic [3:0] spoiled);
    string what;
    int early_before [4];
    what = $sformatf("handshake round %0d (%s lanes late, frames held)", round, side_name(late_side));
    for (int p = 0; p < 4; p++) begin
      early_before[p] = link_early[4 * late_side + p];
    end
    clear_counters();
    start_traffic();
    wait_cycles(DUT, 400);
    fork
      force_fail(DUT, 4'hF);
      force_fail(PEER, 4'hF);
    join
    fork
      wait_failed(DUT, 4'hF, 500, what);
      wait_failed(PEER, 4'hF, 500, what);
    join
    rx_hold[late_side] = 1'b1;
    wait_cycles(late_side, 30);
    rx_hold[late_side] = 1'b0;
    spoil[4 * late_side +: 4] = spoiled;
    fork
      reenable(DUT, 4'hF);
      reenable(PEER, 4'hF);
    join
    wait_both_up(4'hF, 2500, what);
    spoil = '0;
    wait_cycles(DUT, 400);
    stop_traffic();
    wait_delivered(4000, what);
    for (int side = 0; side < 2; side++) begin
      for (int p = 0; p < 4; p++) begin
        expect_plane_state(side, p, 3'b001, what);
      end
      expect_irq(side, 8'h0F, what);
      clear_irq(side);
    end
    expect_counters_zero(1'b0, 1'b0, 1'b0, 1'b1, what);
    expect_early(late_side, spoiled, early_before, what);
  endtask

  task automatic run_pair_handshake();
    int total;
    watchdog_ns = 14000.0;
    power_up(512, 4, 4096);
    handshake_round(0, PEER, 4'b0101, real'(mix32(seed * 3) % 40) + 0.37);
    handshake_round(1, DUT, 4'b1010, real'(mix32(seed * 3 + 1) % 40) + 0.37);
    held_frames_round(2, PEER, 4'b1010);
    total = 0;
    for (int n = 0; n < 8; n++) begin
      total = total + early_accepted[n];
    end
    $display("pair handshake: %0d data frames ended a far handshake and were accepted", total);
    finish_run(1000);
  endtask

  // PAIR RESTART
  // A fresh handshake with no data since, then one end fails and restarts alone. Its inits carry no
  // acknowledge, so the far end must fail with its init interrupt although S matches.
  task automatic fresh_handshake(input logic [3:0] planes, input string what);
    force_fail(DUT, planes);
    force_fail(PEER, planes);
    wait_failed(DUT, planes, 500, what);
    wait_failed(PEER, planes, 500, what);
    bring_back(planes, 2000, what);
  endtask

  // Both ends drained, re-enabled and up again, with no interrupt left
  task automatic bring_back(input logic [3:0] planes, input int limit, input string what);
    wait_drained(DUT, planes, limit, what);
    wait_drained(PEER, planes, limit, what);
    reenable(DUT, planes);
    reenable(PEER, planes);
    wait_both_up(planes, limit, what);
    wait_cycles(DUT, 300);
    clear_irq(DUT);
    clear_irq(PEER);
    expect_irq(DUT, 8'h00, what);
    expect_irq(PEER, 8'h00, what);
  endtask

  task automatic restart_alone(input int side, input int plane);
    string what;
    int far;
    logic [3:0] mask;
    logic [31:0] status_value;
    far = 1 - side;
    mask = 4'(1 << plane);
    what = $sformatf("restart of %s plane %0d", side_name(side), plane);
    force_fail(side, mask);
    wait_failed(side, mask, 500, what);
    wait_drained(side, mask, 2000, what);
    expect_plane_state(far, plane, 3'b001, what);
    reenable(side, mask);
    wait_failed(far, mask, 600, what);
    wait_cycles(DUT, 100);
    expect_irq(far, 8'(8'h11 << plane), what);
    expect_irq(side, 8'(8'h01 << plane), what);
    reg_read(side, status_addr(plane), status_value);
    if (status_value[1:0] != 2'b00) begin
      $error("%s: %s plane %0d status %08h, expected in its handshake", what, side_name(side), plane, status_value);
    end
    clear_irq(side);
    clear_irq(far);
    wait_drained(far, mask, 2000, what);
    reenable(far, mask);
    wait_both_up(mask, 2000, what);
    wait_cycles(DUT, 300);
    expect_irq(DUT, 8'h00, what);
    expect_irq(PEER, 8'h00, what);
  endtask

  task automatic run_pair_restart();
    int plane;
    watchdog_ns = 14000.0;
    plane = int'(seed % 4);
    power_up(512, 4, 4096);
    start_traffic();
    release_core(DUT);
    release_core(PEER);
    judge = 1'b1;
    wait_cycles(DUT, STATUS_SETTLE);
    wait_both_up(4'hF, 2000, "pair restart bring-up");
    wait_cycles(DUT, 400);
    clear_counters();
    wait_cycles(DUT, 700);
    stop_traffic();
    wait_delivered(4000, "traffic before the restarts");

    fresh_handshake(4'(1 << plane) | 4'(1 << ((plane + 1) % 4)), "fresh handshake");
    restart_alone(DUT, plane);
    restart_alone(PEER, (plane + 1) % 4);

    start_traffic();
    wait_cycles(DUT, 800);
    stop_traffic();
    wait_delivered(4000, "traffic after the restarts");
    for (int side = 0; side < 2; side++) begin
      for (int p = 0; p < 4; p++) begin
        expect_plane_state(side, p, 3'b001, "pair restart");
      end
    end
    expect_counters_zero(1'b0, 1'b0, 1'b0, 1'b1, "pair restart");
    finish_run(1500);
  endtask

  // PAIR TIMEOUT
  // The far plane is failed and sends idle frames without acknowledgement, so a re-enabled plane's
  // handshake never ends. It must fail LOCK_TIMEOUT core cycles after the handshake started, which shows on
  // the wire as the step from init frames back to idle frames.
  localparam int TIMEOUT_LOCK = 1300;

  task automatic run_pair_timeout();
    longint write_cycle;
    longint init_cycle;
    longint end_cycle;
    longint irq_cycle;
    longint last_frames;
    logic [63:0] word;
    logic [31:0] value;
    string what;
    watchdog_ns = 14000.0;
    what = "handshake timeout";
    power_up(256, 3, TIMEOUT_LOCK);
    start_traffic();
    release_core(DUT);
    release_core(PEER);
    judge = 1'b1;
    wait_cycles(DUT, STATUS_SETTLE);
    wait_both_up(4'hF, 2000, "pair timeout bring-up");
    wait_cycles(DUT, 800);

    // Peer plane 1 forced down, dut plane 1 runs out of replays
    force_fail(PEER, 4'b0010);
    wait_failed(PEER, 4'b0010, 500, "peer plane 1 forced down");
    wait_failed(DUT, 4'b0010, 2500, "dut plane 1 without acknowledgement");
    reg_read(DUT, counter_addr(REG_TIMEOUTS, 1), value);
    if (value == 0) begin
      $error("dut plane 1 failed without a replay timeout while its far end sent no acknowledgement");
    end
    wait_drained(DUT, 4'b0010, 3000, what);
    wait_drained(PEER, 4'b0010, 3000, what);
    clear_irq(DUT);
    clear_irq(PEER);
    expect_irq(DUT, 8'h00, what);

    // Re-enable and watch the wire and the interrupt
    reenable(DUT, 4'b0010);
    write_cycle = cycles[DUT];
    init_cycle = -1;
    end_cycle = -1;
    irq_cycle = -1;
    last_frames = link_frames[1];
    while (end_cycle < 0 || irq_cycle < 0) begin
      @(posedge core_clk[DUT]);
      if (link_frames[1] != last_frames) begin
        last_frames = link_frames[1];
        word = link_header[1];
        if (init_cycle < 0 && word[1:0] == KIND_INIT) begin
          init_cycle = cycles[DUT];
        end else if (init_cycle >= 0 && end_cycle < 0 && word[1:0] != KIND_INIT) begin
          end_cycle = cycles[DUT];
          if (word[1:0] != KIND_IDLE || word[17:16] != 2'd0) begin
            $error("%s: dut plane 1 left its handshake with header %016h, expected idle without acknowledgement",
                   what, word);
          end
        end
      end
      if (irq_cycle < 0 && apb_irq[DUT]) begin
        irq_cycle = cycles[DUT];
      end
      if (cycles[DUT] - write_cycle > TIMEOUT_LOCK + 4 * IRQ_SLACK) begin
        break;
      end
    end

    if (init_cycle < 0) begin
      $error("%s: dut plane 1 sent no init frame after its re-enable", what);
    end else if (end_cycle < 0) begin
      $error("%s: dut plane 1 still sends init frames %0d core cycles after its first, LOCK_TIMEOUT is %0d", what,
             cycles[DUT] - init_cycle, TIMEOUT_LOCK);
    end else if (end_cycle - init_cycle < TIMEOUT_LOCK - FRAME_SLACK
                 || end_cycle - init_cycle > TIMEOUT_LOCK + FRAME_SLACK) begin
      $error("%s: dut plane 1 sent init frames for %0d core cycles, LOCK_TIMEOUT is %0d", what,
             end_cycle - init_cycle, TIMEOUT_LOCK);
    end
    if (irq_cycle < 0) begin
      $error("%s: no interrupt from dut within %0d core cycles of the re-enable", what, cycles[DUT] - write_cycle);
    end else if (irq_cycle - write_cycle < TIMEOUT_LOCK) begin
      $error("%s: interrupt %0d core cycles after the re-enable was written, LOCK_TIMEOUT is %0d", what,
             irq_cycle - write_cycle, TIMEOUT_LOCK);
    end else if (init_cycle >= 0 && irq_cycle - init_cycle > TIMEOUT_LOCK + IRQ_SLACK) begin
      $error("%s: interrupt %0d core cycles after the first init frame, LOCK_TIMEOUT is %0d", what,
             irq_cycle - init_cycle, TIMEOUT_LOCK);
    end
    $display("%s: write at %0d, first init at %0d, idle at %0d, interrupt at %0d (dut core cycles)", what,
             write_cycle, init_cycle, end_cycle, irq_cycle);
    reg_read(DUT, status_addr(1), value);
    if (value[1:0] != 2'b10) begin
      $error("%s: dut plane 1 status %08h, expected failed", what, value);
    end
    expect_irq(DUT, 8'h02, what);
    expect_irq(PEER, 8'h00, what);

    // Both ends back, traffic on all planes again
    wait_drained(DUT, 4'b0010, 3000, what);
    reenable(DUT, 4'b0010);
    reenable(PEER, 4'b0010);
    wait_both_up(4'b0010, 2000, "pair timeout recovery");
    clear_irq(DUT);
    expect_irq(DUT, 8'h00, "pair timeout recovery");
    expect_irq(PEER, 8'h00, "pair timeout recovery");
    wait_cycles(DUT, 600);
    for (int side = 0; side < 2; side++) begin
      for (int p = 0; p < 4; p++) begin
        expect_plane_state(side, p, 3'b001, "pair timeout");
      end
    end
    finish_run(2000);
  endtask

  // PAIR LAP
  // A plane that is forced down right after its last data frame still holds the frames whose acks are on
  // the way back, although the peer host already has them. It is re-enabled at once, and again from the
  // interrupt when its handshake runs out, so the newest of those frames sit through two handshakes of
  // LOCK_TIMEOUT core cycles while three planes carry traffic. The dut host then stops with the far head
  // LAP_PARK tags short of a lap of the oldest held tag, so the drain after the second timeout sends the
  // old frames into the far reorder window. A block that drains them first, or ignores a re-enable, ends
  // the attempt early and passes. The peer scoreboard must see no stale frame either way.
  localparam int LAP_LOCK = 65535;
  localparam int LAP_TAGS = 65536;
  localparam int LAP_PARK = 64;
  localparam int LAP_WINDOW = 512;
  localparam int LAP_PAUSE = 10;           // the FIFO runs empty before the force lands, acks still out

  int          lap_plane = 0;
  bit          lap_watch = 1'b0;
  longint      lap_seen [4] = '{0, 0, 0, 0};
  logic [15:0] lap_tag [256];              // tag of each sequence number on the watched plane's wire
  logic [7:0]  lap_last_seq = '0;
  bit          lap_sent [LAP_TAGS];        // tags sent on the watched plane
  bit          lap_count = 1'b0;
  int          lap_moved = 0;              // of those, data frames seen again on another dut plane

  always @(posedge core_clk[DUT]) begin
    logic [63:0] word;
    for (int p = 0; p < 4; p++) begin
      if (lap_watch && link_frames[p] != lap_seen[p]) begin
        lap_seen[p] = link_frames[p];
        word = link_header[p];
        if (word[1:0] == KIND_DATA && p == lap_plane) begin
          lap_tag[word[15:8]] = word[47:32];
          lap_last_seq = word[15:8];
          lap_sent[word[47:32]] = 1'b1;
        end else if (lap_count && word[1:0] == KIND_DATA && lap_sent[word[47:32]]) begin
          lap_moved = lap_moved + 1;
        end
      end
    end
  end

  // Next frame on the watched dut plane that is, or is not, an init frame; -1 after the limit
  task automatic lap_wait_wire(input bit init, input longint limit, output longint at, output logic [63:0] header);
    longint start;
    longint frames;
    start = cycles[DUT];
    frames = link_frames[lap_plane];
    at = -1;
    header = '0;
    while (cycles[DUT] - start <= limit) begin
      @(posedge core_clk[DUT]);
      if (link_frames[lap_plane] != frames) begin
        frames = link_frames[lap_plane];
        if ((link_header[lap_plane][1:0] == KIND_INIT) == init) begin
          at = cycles[DUT];
          header = link_header[lap_plane];
          break;
        end
      end
    end
  endtask

  task automatic lap_wait_irq(input int side, input int limit, input string what);
    longint start;
    start = cycles[side];
    while (apb_irq[side] !== 1'b1) begin
      wait_cycles(side, 1);
      if (cycles[side] - start > longint'(limit)) begin
        $error("%s: no interrupt from %s within %0d core cycles", what, side_name(side), limit);
        break;
      end
    end
  endtask

  task automatic lap_wait_taken(input int limit, input string what);
    longint start;
    start = cycles[DUT];
    while (received[PEER] != taken[DUT]) begin
      @(posedge core_clk[DUT]);
      if (cycles[DUT] - start > longint'(limit)) begin
        $error("%s: the peer has %0d of the %0d frames taken by the dut host after %0d core cycles", what,
               received[PEER], taken[DUT], limit);
        break;
      end
    end
  endtask

  // Frames the plane holds from its init number up to the next new number in PLANE_STATUS
  task automatic lap_held(input logic [7:0] start_seq, input string what, output int held);
    logic [31:0] status;
    reg_read(DUT, status_addr(lap_plane), status);
    held = int'(8'(status[15:8] - start_seq));
    if (status[15:8] != 8'(lap_last_seq + 8'd1)) begin
      $error("%s: dut plane %0d next sequence number %02h, the last data frame on its lanes was %02h", what,
             lap_plane, status[15:8], lap_last_seq);
    end
    $display("%s: dut plane %0d holds %0d frames from %02h (tag %04h), %0d drained so far, core cycle %0d", what,
             lap_plane, held, start_seq, lap_tag[start_seq], lap_moved, cycles[DUT]);
  endtask

  task automatic run_pair_lap();
    logic [3:0]  mask;
    logic [63:0] header;
    logic [7:0]  held_seq;
    longint      init_cycle;
    longint      end_cycle;
    longint      park;
    int          held;
    int          distance;
    bit          holding;
    string       what;
    watchdog_ns = 150000.0;
    lap_plane = int'(seed % 4);
    mask = 4'(1 << lap_plane);
    power_up(512, 4, LAP_LOCK);
    start_traffic();
    release_core(DUT);
    release_core(PEER);
    judge = 1'b1;
    wait_cycles(DUT, STATUS_SETTLE);
    wait_both_up(4'hF, 2000, "pair lap bring-up");
    lap_watch = 1'b1;
    wait_cycles(DUT, 400);

    // FORCED DOWN WITH TAKEN FRAMES
    // The re-enable of the same write follows one round after the force, so the drain has time for
    // one or two frames. Drained frames are counted only while no tag can repeat a lap.
    what = "forced down after the last data frame";
    lap_count = 1'b1;
    traffic_enable[DUT] = 1'b0;
    wait_cycles(DUT, LAP_PAUSE);
    reg_write(DUT, REG_CONTROL, {20'h0, mask, 4'h0, mask});
    lap_wait_wire(1'b1, 400, init_cycle, header);
    if (init_cycle < 0) begin
      $error("%s: dut plane %0d sent no init frame after its re-enable", what, lap_plane);
    end
    held_seq = header[15:8];
    lap_wait_taken(3000, what);
    lap_held(held_seq, what, held);
    if (held + lap_moved == 0) begin
      $error("%s: dut plane %0d held no frame at its failure", what, lap_plane);
    end
    holding = held > 0;
    lap_count = 1'b0;
    wait_failed(PEER, mask, 600, what);
    clear_irq(DUT);
    clear_irq(PEER);
    traffic_enable[DUT] = 1'b1;

    // FIRST HANDSHAKE RUNS OUT
    if (holding) begin
      what = "first handshake";
      lap_count = 1'b1;
      fork
        lap_wait_wire(1'b0, LAP_LOCK + 4 * IRQ_SLACK, end_cycle, header);
        begin
          lap_wait_irq(DUT, LAP_LOCK + 4 * IRQ_SLACK, what);
          reenable(DUT, mask);
        end
      join
      $display("%s: init frames from core cycle %0d to %0d", what, init_cycle, end_cycle);
      if (end_cycle < 0) begin
        $error("%s: dut plane %0d still sends init frames", what, lap_plane);
      end
      clear_irq(DUT);
      lap_wait_wire(1'b1, 400, init_cycle, header);
      if (init_cycle < 0) begin
        $display("%s: the re-enable from the interrupt left dut plane %0d failed", what, lap_plane);
        holding = 1'b0;
      end else begin
        held_seq = header[15:8];
        wait_cycles(DUT, 200);
        lap_held(held_seq, what, held);
        holding = held > 0;
      end
      lap_count = 1'b0;
    end

    // SECOND HANDSHAKE, FAR HEAD PARKED
    if (holding) begin
      what = "second handshake";
      park = longint'(lap_tag[held_seq]) + LAP_TAGS - LAP_PARK;
      while (taken[DUT] + 1 < park) begin
        @(posedge core_clk[DUT]);
        if (cycles[DUT] - init_cycle > LAP_LOCK) begin
          $error("%s: the dut host took %0d frames before the timeout, %0d needed", what, taken[DUT], park);
          break;
        end
      end
      traffic_enable[DUT] = 1'b0;
      lap_wait_taken(4000, what);
      for (int n = 0; n < held; n++) begin
        distance = int'(16'(lap_tag[8'(held_seq + n)] - 16'(taken[DUT])));
        if (distance >= LAP_WINDOW) begin
          $error("%s: held tag %04h is %0d tags ahead of the parked head %04h", what, lap_tag[8'(held_seq + n)],
                 distance, 16'(taken[DUT]));
        end
      end
      $display("%s: far head parked at tag %04h (%0d frames), %0d tags short of held tag %04h, core cycle %0d",
               what, 16'(taken[DUT]), taken[DUT], int'(16'(lap_tag[held_seq] - 16'(taken[DUT]))),
               lap_tag[held_seq], cycles[DUT]);
      lap_count = 1'b1;
      lap_wait_wire(1'b0, LAP_LOCK + 4 * IRQ_SLACK - (cycles[DUT] - init_cycle), end_cycle, header);
      $display("%s: init frames from core cycle %0d to %0d", what, init_cycle, end_cycle);
      if (end_cycle < 0) begin
        $error("%s: dut plane %0d still sends init frames", what, lap_plane);
      end
      wait_drained(DUT, mask, 2000, what);
      wait_cycles(DUT, 200);
      $display("%s: %0d frames of dut plane %0d drained in all", what, lap_moved, lap_plane);
      lap_count = 1'b0;
      traffic_enable[DUT] = 1'b1;
      while (taken[DUT] < park + LAP_WINDOW) begin
        @(posedge core_clk[DUT]);
      end
    end

    // BOTH ENDS BACK
    what = "pair lap recovery";
    bring_back(mask, 3000, what);
    for (int side = 0; side < 2; side++) begin
      for (int p = 0; p < 4; p++) begin
        expect_plane_state(side, p, 3'b001, what);
      end
    end
    finish_run(holding ? LAP_TAGS : 1000);
  endtask

  // PAIR OUTAGE
  // Noise on every lane in both directions takes the whole link down at load, so every plane of both ends
  // fails with unacknowledged frames and, with no plane live, nothing drains. A driver on each end
  // re-enables a failed plane from its fail interrupt up to OUTAGE_RETRIES times while the outage lasts,
  // then leaves it failed until the link is back and re-enables every failed plane once more. Both blocks
  // must come back without a core reset.
  localparam int OUTAGE_LOCK = 1300;
  localparam int OUTAGE_RETRIES = 3;
  localparam int OUTAGE_CYCLES = 5600;     // first failures after about 1100 cycles, then one per retry
  localparam int OUTAGE_RECOVERY = 4 * OUTAGE_LOCK;
  localparam int OUTAGE_TRAFFIC = 1000;

  bit          outage_on = 1'b0;
  bit          driver_on [2] = '{1'b0, 1'b0};
  bit          driver_resume [2] = '{1'b0, 1'b0};     // the link is back
  logic [3:0]  driver_up [2] = '{4'h0, 4'h0};          // up bits of the last status poll
  logic [3:0]  resume_failed [2] = '{4'h0, 4'h0};      // planes failed when the link came back
  logic [7:0]  resume_lock [2] = '{8'h0, 8'h0};        // lane lock bits at that time
  logic [31:0] driver_status [2][4];
  int          outage_reenables [2][4];
  int          outage_draining [2][4];                 // of those, re-enables of a plane still draining
  int          later_reenables [2][4];
  longint      first_fail [2][4];

  // Interrupt service and status poll of one end. Only this task uses the end's APB while it runs.
  task automatic outage_driver(input int side);
    logic [31:0] events;
    logic [31:0] status;
    logic [3:0]  planes;
    while (driver_on[side]) begin
      if (driver_resume[side]) begin
        driver_resume[side] = 1'b0;
        for (int p = 0; p < 4; p++) begin
          reg_read(side, status_addr(p), status);
          resume_failed[side][p] = status[1];
          resume_lock[side][2*p +: 2] = status[4:3];
        end
        reenable(side, resume_failed[side]);
      end

      if (apb_irq[side] === 1'b1) begin
        reg_read(side, REG_IRQ_STATUS, events);
        reg_write(side, REG_IRQ_STATUS, events);
        planes = events[3:0] | events[7:4];
        for (int p = 0; p < 4; p++) begin
          if (planes[p]) begin
            reg_read(side, status_addr(p), status);
            if (first_fail[side][p] < 0) begin
              first_fail[side][p] = cycles[side];
            end
            if (!outage_on) begin
              later_reenables[side][p] = later_reenables[side][p] + 1;
            end else if (outage_reenables[side][p] == OUTAGE_RETRIES) begin
              planes[p] = 1'b0;
            end else begin
              outage_reenables[side][p] = outage_reenables[side][p] + 1;
              if (status[2]) begin
                outage_draining[side][p] = outage_draining[side][p] + 1;
              end
            end
          end
        end
        if (planes != 0) begin
          reenable(side, planes);
        end
      end

      for (int p = 0; p < 4; p++) begin
        reg_read(side, status_addr(p), driver_status[side][p]);
        driver_up[side][p] = driver_status[side][p][0];
      end
    end
  endtask

  function automatic string outage_states();
    string text;
    text = "";
    for (int side = 0; side < 2; side++) begin
      text = {text, (side == DUT) ? "" : ", ", side_name(side), ":"};
      for (int p = 0; p < 4; p++) begin
        text = {text, $sformatf(" %03b", driver_status[side][p][2:0])};
      end
    end
    return text;
  endfunction

  task automatic run_pair_outage();
    longint          start_cycle;
    longint          end_cycle;
    longint          up_cycle;
    longint unsigned offered [2];
    string           what;
    watchdog_ns = 20000.0;
    for (int side = 0; side < 2; side++) begin
      for (int p = 0; p < 4; p++) begin
        outage_reenables[side][p] = 0;
        outage_draining[side][p] = 0;
        later_reenables[side][p] = 0;
        first_fail[side][p] = -1;
        driver_status[side][p] = '0;
      end
    end
    power_up(256, 3, OUTAGE_LOCK);
    start_traffic();
    release_core(DUT);
    release_core(PEER);
    judge = 1'b1;
    wait_cycles(DUT, STATUS_SETTLE);
    wait_both_up(4'hF, 2000, "pair outage bring-up");
    wait_cycles(DUT, 600);
    expect_irq(DUT, 8'h00, "pair outage bring-up");
    expect_irq(PEER, 8'h00, "pair outage bring-up");

    // OUTAGE AND RECOVERY
    what = "link outage";
    driver_on[DUT] = 1'b1;
    driver_on[PEER] = 1'b1;
    up_cycle = -1;
    fork
      outage_driver(DUT);
      outage_driver(PEER);
      begin
        outage_on = 1'b1;
        garble = 8'hFF;
        start_cycle = cycles[DUT];
        wait_cycles(DUT, OUTAGE_CYCLES);
        garble = '0;
        outage_on = 1'b0;
        end_cycle = cycles[DUT];
        driver_resume[DUT] = 1'b1;
        driver_resume[PEER] = 1'b1;
        while (cycles[DUT] - end_cycle <= OUTAGE_RECOVERY) begin
          @(posedge core_clk[DUT]);
          if (driver_up[DUT] == 4'hF && driver_up[PEER] == 4'hF) begin
            up_cycle = cycles[DUT];
            break;
          end
        end
        driver_on[DUT] = 1'b0;
        driver_on[PEER] = 1'b0;
      end
    join

    $display("%s: noise from dut core cycle %0d to %0d, LOCK_TIMEOUT %0d, every plane up at %0d", what,
             start_cycle, end_cycle, OUTAGE_LOCK, up_cycle);
    $display("%s: when the link came back, failed planes dut %04b, peer %04b, lane lock dut %08b, peer %08b",
             what, resume_failed[DUT], resume_failed[PEER], resume_lock[DUT], resume_lock[PEER]);
    $display("%s: frames received by then, dut %0d, peer %0d", what, received[DUT], received[PEER]);
    for (int side = 0; side < 2; side++) begin
      for (int p = 0; p < 4; p++) begin
        $display("%s: %s plane %0d failed by %0d, re-enabled %0d times in the outage (%0d while draining), %0d after",
                 what, side_name(side), p, first_fail[side][p], outage_reenables[side][p],
                 outage_draining[side][p], later_reenables[side][p]);
      end
    end

    // A lockup ends the run here, since every later wait would only time out.
    if (driver_up[DUT] == 4'h0 && driver_up[PEER] == 4'h0) begin
      $error("%s: lockup, no plane up %0d core cycles after the outage ended and the failed planes were re-enabled (up/failed/draining %s)",
             what, OUTAGE_RECOVERY, outage_states());
      $finish;
    end else if (up_cycle < 0) begin
      $error("%s: not every plane up %0d core cycles after the outage (up/failed/draining %s)", what,
             OUTAGE_RECOVERY, outage_states());
    end

    // RE-ENABLES IN THE OUTAGE
    for (int side = 0; side < 2; side++) begin
      for (int p = 0; p < 4; p++) begin
        if (outage_reenables[side][p] < 2) begin
          $error("%s: %s plane %0d re-enabled %0d times in the outage, at least 2 needed", what, side_name(side), p,
                 outage_reenables[side][p]);
        end else if (outage_draining[side][p] == 0) begin
          $error("%s: %s plane %0d held no frame at any re-enable in the outage", what, side_name(side), p);
        end
      end
    end

    // TRAFFIC AGAIN
    // Frames that a host hands over once every plane is up must reach the far host.
    what = "pair outage recovery";
    offered[DUT] = taken[DUT];
    offered[PEER] = taken[PEER];
    wait_cycles(DUT, OUTAGE_TRAFFIC);
    for (int side = 0; side < 2; side++) begin
      if (received[side] <= offered[1 - side]) begin
        $error("%s: %0d frames reached the %s host %0d core cycles after every plane was up, %0d were sent before",
               what, received[side], side_name(side), OUTAGE_TRAFFIC, offered[1 - side]);
      end
      for (int p = 0; p < 4; p++) begin
        expect_plane_state(side, p, 3'b001, what);
      end
      expect_irq(side, 8'h00, what);
    end
    finish_run(1200);
  endtask

  // RUN SELECTION
  initial begin : main
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "pair_traffic";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    frame_seed[DUT] = mix32(seed ^ 32'h0000_D07D);
    frame_seed[PEER] = mix32(seed ^ 32'h0000_9EE9);
    case (test_name)
      "pair_traffic": run_pair_traffic();
      "pair_handshake": run_pair_handshake();
      "pair_restart": run_pair_restart();
      "pair_timeout": run_pair_timeout();
      "pair_lap": run_pair_lap();
      "pair_outage": run_pair_outage();
      default: $error("unknown test %s", test_name);
    endcase
  end

  initial begin : watchdog
    #1.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns - 1.0);
    $error("watchdog: %s still running at %0t, dut %0d of %0d frames, peer %0d of %0d", test_name, $time,
           received[DUT], taken[PEER], received[PEER], taken[DUT]);
    $finish;
  end

endmodule
