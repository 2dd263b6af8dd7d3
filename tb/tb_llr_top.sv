`timescale 1ns/1ps

module tb_llr_top;
  import tb_llr_pkg::*;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int LANE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 8;
  localparam int MARKER_CYCLES = 330;  // one marker period of 257 words in core cycles
  localparam int WORKLOAD_CYCLES = 6000;
  localparam int LOSS_LOCK_TIMEOUT = 400;
  localparam int LOSS_LOCK_LIMIT = 1024;  // LOSS_LOCK_TIMEOUT as it acts
  localparam int SWEEP_STEPS = 28;
  localparam int REFAIL_CYCLES = 32;
  localparam real LANE_PERIOD_NS = 1.2047;

  // RUN SETTINGS
  string       test_name = "workload";
  int unsigned seed = 1;
  real         core_period_ns = 0.94118;
  real         watchdog_ns = 100000.0;
  int          replay_stop_shift = 0;  // core cycles before the replay stops of planeloss

  // CLOCKS AND RESETS
  logic       core_clk = 1'b0;
  logic       core_run = 1'b1;
  logic       core_rst_n = 1'b0;
  logic       apb_clk = 1'b0;
  logic       apb_rst_n = 1'b0;
  logic [7:0] lane_rx_clk;
  logic [7:0] lane_rx_rst_n = '0;
  logic [3:0] plane_tx_clk;
  logic [3:0] plane_tx_rst_n = '0;

  // DUT PORTS
  logic         host_tx_valid;
  logic         host_tx_ready;
  logic [511:0] host_tx_data;
  logic         host_rx_valid;
  logic         host_rx_ready;
  logic [511:0] host_rx_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [63:0]  lane_rx_data [8];
  logic [63:0]  lane_tx_data [8];
  logic         scan_en = 1'b0;
  logic [40:0]  scan_in = '0;
  logic [40:0]  scan_out;

  // CHANNEL CONTROLS
  int          ppm [4] = '{200, -200, 120, -80};
  int          lane_phase_ps [8] = '{250, 310, 280, 220, 330, 260, 240, 300};
  int          wander_ps = 120;
  logic [3:0]  tx_run = '1;
  logic [7:0]  rx_run = '1;
  logic [3:0]  clock_pause = '0;
  int          lane_delay [8] = '{3, 5, 6, 2, 4, 4, 2, 6};
  logic [3:0]  cut = '0;
  logic [3:0]  spoil = '0;
  logic [3:0]  hold_ack = '0;
  logic [3:0]  fill_markers = '0;
  logic        wire_check = 1'b0;
  int          inject_request [4] = '{0, 0, 0, 0};
  int          inject_mode [4] = '{0, 0, 0, 0};
  int          inject_match [4] = '{0, 0, 0, 0};
  int          inject_beat [4] = '{0, 0, 0, 0};
  logic [63:0] inject_mask0 [4] = '{64'h0, 64'h0, 64'h0, 64'h0};
  logic [63:0] inject_mask1 [4] = '{64'h0, 64'h0, 64'h0, 64'h0};
  logic [1:0]  inject_kind [4] = '{2'd0, 2'd0, 2'd0, 2'd0};
  logic [7:0]  inject_seq [4] = '{8'd0, 8'd0, 8'd0, 8'd0};
  logic [15:0] inject_add [4] = '{16'd0, 16'd0, 16'd0, 16'd0};
  int          inject_done [4];
  int          tx_beat [4];
  logic [1:0]  tx_kind [4];
  logic [7:0]  tx_seq [4];
  longint      tx_data_frames [4];
  longint      tx_frames [4];
  logic [511:0] tx_frame [4];
  longint      rx_frames [4];
  logic [63:0] rx_header [4];
  int          rx_beat [8];
  int          rx_beat_last [8];
  longint      lane_markers [8] = '{0, 0, 0, 0, 0, 0, 0, 0};  // marker words seen at each receive port

  // HOST SIDE
  logic            traffic_enable = 1'b0;
  int              tx_rate = 100;
  int              ready_percent = 100;
  longint unsigned taken;
  longint unsigned epoch_base;
  longint unsigned received;
  longint unsigned epoch_received;
  longint unsigned cycles;
  logic            payload_markers = 1'b0;   // every host frame carries marker words

  // EXPECTED COUNTER VALUES
  int crc_expected [4] = '{0, 0, 0, 0};
  int replays_expected [4] = '{0, 0, 0, 0};
  int timeouts_expected [4] = '{0, 0, 0, 0};

  // CORE AND APB CLOCKS
  // A stop holds core_clk low from its next falling edge, so every high phase keeps its full length.
  initial begin : core_edges
    real next_ns;
    next_ns = 0.5;
    forever begin
      #(next_ns - $realtime);
      core_clk = core_run ? ~core_clk : 1'b0;
      next_ns = next_ns + core_period_ns / 2.0;
    end
  end

  initial begin : apb_edges
    forever begin
      #(1.1);
      apb_clk = 1'b1;
      #(2.0);
      apb_clk = 1'b0;
      #(0.9);
    end
  end

  // LOOPBACK CHANNELS
  for (genvar p = 0; p < 4; p++) begin : g_plane
    tb_plane_clocks #(
      .START_NS(0.25 + 0.17 * p)
    ) u_clocks (
      .ppm      (ppm[p]),
      .phase0_ps(lane_phase_ps[2*p]),
      .phase1_ps(lane_phase_ps[2*p+1]),
      .wander_ps(wander_ps),
      .tx_run   (tx_run[p]),
      .rx0_run  (rx_run[2*p]),
      .rx1_run  (rx_run[2*p+1]),
      .pause    (clock_pause[p]),
      .tx_clk   (plane_tx_clk[p]),
      .rx0_clk  (lane_rx_clk[2*p]),
      .rx1_clk  (lane_rx_clk[2*p+1])
    );

    tb_lane_channel u_channel (
      .tx_clk        (plane_tx_clk[p]),
      .tx0_data      (lane_tx_data[2*p]),
      .tx1_data      (lane_tx_data[2*p+1]),
      .rx0_clk       (lane_rx_clk[2*p]),
      .rx1_clk       (lane_rx_clk[2*p+1]),
      .rx0_data      (lane_rx_data[2*p]),
      .rx1_data      (lane_rx_data[2*p+1]),
      .delay0        (lane_delay[2*p]),
      .delay1        (lane_delay[2*p+1]),
      .cut           (cut[p]),
      .spoil         (spoil[p]),
      .hold_ack      (hold_ack[p]),
      .fill_markers  (fill_markers[p]),
      .inject_request(inject_request[p]),
      .inject_mode   (inject_mode[p]),
      .inject_match  (inject_match[p]),
      .inject_beat   (inject_beat[p]),
      .inject_mask0  (inject_mask0[p]),
      .inject_mask1  (inject_mask1[p]),
      .inject_kind   (inject_kind[p]),
      .inject_seq    (inject_seq[p]),
      .inject_add    (inject_add[p]),
      .inject_done   (inject_done[p]),
      .check_payload (wire_check),
      .frame_seed    (seed),
      .payload_markers(payload_markers),
      .sent_base     (epoch_base),
      .sent          (taken - epoch_base),
      .tx_beat       (tx_beat[p]),
      .tx_kind       (tx_kind[p]),
      .tx_seq        (tx_seq[p]),
      .tx_data_frames(tx_data_frames[p]),
      .tx_frames     (tx_frames[p]),
      .tx_frame      (tx_frame[p]),
      .rx0_beat      (rx_beat[2*p]),
      .rx1_beat      (rx_beat[2*p+1]),
      .rx_frames     (rx_frames[p]),
      .rx_header     (rx_header[p])
    );
  end

  // MARKER COUNT
  always @(posedge core_clk) begin
    for (int n = 0; n < 8; n++) begin
      if (rx_beat[n] == 4 && rx_beat_last[n] != 4) begin
        lane_markers[n] <= lane_markers[n] + 1;
      end
      rx_beat_last[n] <= rx_beat[n];
    end
  end

  // STRAY MARKER WORDS
  // Marker words at the receive pins that are not the real markers. While a lane is watched, from its release
  // to the second real marker after it, the bench counts pairs of them 257 words apart, on which a search that
  // takes any such pair could lock, and those between the first two real markers.
  longint pin_words [8] = '{default: 0};
  longint pin_markers [8] = '{default: 0};
  longint stray_from [8] = '{default: -1};  // first word watched, -1 when not watched
  longint stray_until [8] = '{default: 0};  // real markers counted when the watch ends
  int     stray_pairs [8] = '{default: 0};
  int     stray_between [8] = '{default: 0};
  real    watch_end_ns [8] = '{default: 0.0};
  bit     pin_marked [8][512];

  for (genvar n = 0; n < 8; n++) begin : g_stray
    always @(posedge lane_rx_clk[n]) begin
      bit stray;
      stray = lane_rx_data[n] == MARKER && rx_beat[n] != 4;
      if (stray && stray_from[n] >= 0 && pin_markers[n] < stray_until[n]) begin
        if (pin_words[n] - 257 >= stray_from[n] && pin_marked[n][(pin_words[n] - 257) % 512]) begin
          stray_pairs[n]++;
        end
        if (pin_markers[n] == stray_until[n] - 1) begin
          stray_between[n]++;
        end
      end
      pin_marked[n][pin_words[n] % 512] = lane_rx_data[n] == MARKER;
      if (rx_beat[n] == 4) begin
        pin_markers[n]++;
        if (stray_from[n] >= 0 && pin_markers[n] == stray_until[n]) begin
          watch_end_ns[n] = $realtime;
        end
      end
      pin_words[n]++;
    end
  end

  // REWINDS AND ACKNOWLEDGEMENTS
  // A data frame on the lanes whose number does not follow the last one starts a replay.
  longint      rewinds [4] = '{default: 0};
  real         rewind_ns [4] = '{default: 0.0};
  longint      ack_changed [4] = '{default: 0};  // core cycle of the last new acknowledgement at the receive pins
  logic [7:0]  seq_seen [4] = '{default: 8'd0};
  logic [15:0] ack_seen [4] = '{default: 16'd0};
  longint      ack_frames [4] = '{default: 0};

  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (tx_seq[p] != seq_seen[p]) begin
        if (tx_seq[p] != seq_seen[p] + 8'd1) begin
          rewinds[p]++;
          rewind_ns[p] = $realtime;
        end
        seq_seen[p] = tx_seq[p];
      end
      if (rx_frames[p] != ack_frames[p]) begin
        if (rx_header[p][31:16] != ack_seen[p]) begin
          ack_changed[p] = cycles;
          ack_seen[p] = rx_header[p][31:16];
        end
        ack_frames[p] = rx_frames[p];
      end
    end
  end

  // HELD FRAMES
  // The bench keeps its own count of held frames for each tag quarter. A data frame counts from the time it
  // leaves on a lane with a good CRC until an acknowledgement that covers it reaches the receive pins of that
  // plane, or until its drained copy leaves on another plane. The block holds each of them at least as long,
  // so no tag of quarter q may be taken while a frame of quarter q + 1 is counted here.
  int          tag_plane [65536];      // plane that sent the tag last, -1 once freed
  logic [7:0]  tag_seq [65536];
  logic [15:0] seq_tag [4][256];
  bit          seq_held [4][256];
  logic [7:0]  oldest_seq [4];
  int          plane_held [4];
  int          quarter_held [4];
  longint      quarter_freed [4];      // core cycle at which the quarter's count last fell to 0
  longint      tx_frames_seen [4];
  longint      rx_frames_seen [4];
  longint      nacks_sent [4] = '{0, 0, 0, 0};  // frames with a good CRC that carry a nack
  bit          held_reset = 1'b0;

  // TAGS GIVEN OUT
  // The striper gives a frame its tag when it takes it from the host transmit entries, which the port does not
  // show. In a cycle with host_tx_ready high at most one entry holds a frame, so every frame handed over before that
  // cycle but the last has its tag. A tag is judged against the counts of the cycle before the first such cycle
  // after the next frame is handed over, the latest in which it can have been given out. While the host offers a
  // frame in every cycle and the credit window is open, that is the cycle of the take.
  longint      tags_given = 0;         // since the last core reset
  int          quarter_held_last [4];  // counts in the cycle before
  longint      quarter_opened [4];     // core cycle in which the quarter's first tag was last given out

  function automatic void free_seq(input int plane, input logic [7:0] seq);
    logic [15:0] tag;
    if (seq_held[plane][seq]) begin
      tag = seq_tag[plane][seq];
      seq_held[plane][seq] = 1'b0;
      plane_held[plane]--;
      if (tag_plane[tag] == plane && tag_seq[tag] == seq) begin
        tag_plane[tag] = -1;
        quarter_held[tag[15:14]]--;
        if (quarter_held[tag[15:14]] == 0) begin
          quarter_freed[tag[15:14]] = cycles;
        end
      end
    end
  endfunction

  // A frame sent again on its own plane is a replay. Sent on another plane, it is a drained copy, and the
  // first plane no longer holds it.
  function automatic void note_sent(input int plane, input logic [511:0] frame);
    logic [15:0] tag;
    logic [7:0] seq;
    logic [7:0] behind;
    tag = frame[47:32];
    seq = frame[15:8];
    if (tag_plane[tag] == plane && tag_seq[tag] == seq) begin
      return;
    end
    free_seq(plane, seq);
    if (tag_plane[tag] >= 0) begin
      seq_held[tag_plane[tag]][tag_seq[tag]] = 1'b0;
      plane_held[tag_plane[tag]]--;
    end else begin
      quarter_held[tag[15:14]]++;
    end
    behind = oldest_seq[plane] - seq;
    if (plane_held[plane] == 0 || (behind != 0 && !behind[7])) begin
      oldest_seq[plane] = seq;
    end
    tag_plane[tag] = plane;
    tag_seq[tag] = seq;
    seq_tag[plane][seq] = tag;
    seq_held[plane][seq] = 1'b1;
    plane_held[plane]++;
  endfunction

  // An ack of n, a nack of n + 1 and an init acknowledge of n + 1 all deliver every frame up to n.
  function automatic void note_received(input int plane, input logic [63:0] header);
    logic [7:0] covered;
    logic [7:0] span;
    case (header[17:16])
      ACK_ACK: covered = header[31:24];
      ACK_NACK, ACK_INIT: covered = header[31:24] - 8'd1;
      default: return;
    endcase
    span = covered - oldest_seq[plane];
    if (plane_held[plane] == 0 || span[7]) begin
      return;
    end
    for (int n = 0; n <= int'(span); n++) begin
      free_seq(plane, oldest_seq[plane] + 8'(n));
    end
    oldest_seq[plane] = covered + 8'd1;
  endfunction

  always @(posedge core_clk) begin
    logic [15:0] tag;
    logic [1:0] lapped;
    if (!core_rst_n) begin
      if (!held_reset) begin
        for (int t = 0; t < 65536; t++) begin
          tag_plane[t] = -1;
        end
        for (int p = 0; p < 4; p++) begin
          seq_held[p] = '{default: 1'b0};
          plane_held[p] = 0;
          oldest_seq[p] = 8'd0;
          quarter_held[p] = 0;
          quarter_held_last[p] = 0;
          quarter_freed[p] = cycles;
          quarter_opened[p] = -1;
          tx_frames_seen[p] = tx_frames[p];
          rx_frames_seen[p] = rx_frames[p];
        end
      end
      tags_given = 0;
      held_reset = 1'b1;
    end else begin
      held_reset = 1'b0;
    end

    // A tag is given out while a frame of the next quarter is held
    if (core_rst_n && host_tx_ready && taken - epoch_base >= tags_given + 2) begin
      tag = 16'(tags_given);
      lapped = tag[15:14] + 2'd1;
      if (quarter_held_last[lapped] != 0) begin
        $error("lap bound: tag %04h given out while %0d frames of quarter %0d are held", tag,
               quarter_held_last[lapped], lapped);
      end
      if (tag[13:0] == 14'd0) begin
        quarter_opened[tag[15:14]] = cycles - 1;
      end
      tags_given++;
    end
    quarter_held_last = quarter_held;

    for (int p = 0; p < 4; p++) begin
      if (tx_frames[p] != tx_frames_seen[p]) begin
        if (core_rst_n && tx_frame[p][1:0] == KIND_DATA && tx_frame[p][511:480] == frame_crc(tx_frame[p])) begin
          note_sent(p, tx_frame[p]);
        end
        if (tx_frame[p][17:16] == ACK_NACK && tx_frame[p][511:480] == frame_crc(tx_frame[p])) begin
          nacks_sent[p]++;
        end
        tx_frames_seen[p] = tx_frames[p];
      end
      if (rx_frames[p] != rx_frames_seen[p]) begin
        if (core_rst_n) begin
          note_received(p, rx_header[p]);
        end
        rx_frames_seen[p] = rx_frames[p];
      end
    end
  end

  // HOST TRANSMIT READY
  // While window_watch is set, host_rx_ready is held low and the host hands frames over one at a time, each
  // taken by the striper before the next. The merge head then stands three tags past the last frame received,
  // with the output stage full, and the credit C equals it. In the cycle after a handover one entry holds the
  // frame and t is its own index, so host_tx_ready must be high exactly while t - C is below 510.
  bit          window_watch = 1'b0;
  longint      window_head;            // merge head and credit while watched, as a frame index
  bit          window_handed = 1'b0;   // a frame was handed over at the last edge
  logic [15:0] window_used;            // t - C with that frame untagged

  always @(posedge core_clk) begin
    if (window_handed && host_tx_ready != (window_used < 16'd510)) begin
      $error("host transmit: host_tx_ready %0b in the cycle after a lone frame was handed over at t - C = %0d, expected %0b",
             host_tx_ready, window_used, window_used < 16'd510);
    end
    window_handed = window_watch && core_rst_n && host_tx_valid && host_tx_ready;
    window_used = 16'(longint'(taken - epoch_base) - window_head);
  end

  // HOST AND APB AGENTS
  tb_host_driver u_driver (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .host_tx_ready(host_tx_ready),
    .host_tx_valid(host_tx_valid),
    .host_tx_data (host_tx_data),
    .enable       (traffic_enable),
    .rate_percent (tx_rate),
    .seed         (seed),
    .payload_markers(payload_markers),
    .taken        (taken),
    .epoch_base   (epoch_base)
  );

  tb_host_scoreboard u_scoreboard (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .host_tx_ready (host_tx_ready),
    .host_rx_valid (host_rx_valid),
    .host_rx_data  (host_rx_data),
    .host_rx_ready (host_rx_ready),
    .ready_percent (ready_percent),
    .seed          (seed),
    .frame_seed    (seed),
    .payload_markers(payload_markers),
    .taken         (taken),
    .epoch_base    (epoch_base),
    .received      (received),
    .epoch_received(epoch_received),
    .cycles        (cycles)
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

  // DESIGN UNDER TEST
  llr_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .host_tx_valid    (host_tx_valid),
    .host_tx_ready    (host_tx_ready),
    .host_tx_data     (host_tx_data),
    .host_rx_valid    (host_rx_valid),
    .host_rx_ready    (host_rx_ready),
    .host_rx_data     (host_rx_data),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .lane0_rx_clk     (lane_rx_clk[0]),
    .lane0_rx_rst_n   (lane_rx_rst_n[0]),
    .lane0_rx_data    (lane_rx_data[0]),
    .lane0_tx_data    (lane_tx_data[0]),
    .lane1_rx_clk     (lane_rx_clk[1]),
    .lane1_rx_rst_n   (lane_rx_rst_n[1]),
    .lane1_rx_data    (lane_rx_data[1]),
    .lane1_tx_data    (lane_tx_data[1]),
    .lane2_rx_clk     (lane_rx_clk[2]),
    .lane2_rx_rst_n   (lane_rx_rst_n[2]),
    .lane2_rx_data    (lane_rx_data[2]),
    .lane2_tx_data    (lane_tx_data[2]),
    .lane3_rx_clk     (lane_rx_clk[3]),
    .lane3_rx_rst_n   (lane_rx_rst_n[3]),
    .lane3_rx_data    (lane_rx_data[3]),
    .lane3_tx_data    (lane_tx_data[3]),
    .lane4_rx_clk     (lane_rx_clk[4]),
    .lane4_rx_rst_n   (lane_rx_rst_n[4]),
    .lane4_rx_data    (lane_rx_data[4]),
    .lane4_tx_data    (lane_tx_data[4]),
    .lane5_rx_clk     (lane_rx_clk[5]),
    .lane5_rx_rst_n   (lane_rx_rst_n[5]),
    .lane5_rx_data    (lane_rx_data[5]),
    .lane5_tx_data    (lane_tx_data[5]),
    .lane6_rx_clk     (lane_rx_clk[6]),
    .lane6_rx_rst_n   (lane_rx_rst_n[6]),
    .lane6_rx_data    (lane_rx_data[6]),
    .lane6_tx_data    (lane_tx_data[6]),
    .lane7_rx_clk     (lane_rx_clk[7]),
    .lane7_rx_rst_n   (lane_rx_rst_n[7]),
    .lane7_rx_data    (lane_rx_data[7]),
    .lane7_tx_data    (lane_tx_data[7]),
    .plane0_tx_clk    (plane_tx_clk[0]),
    .plane0_tx_rst_n  (plane_tx_rst_n[0]),
    .plane1_tx_clk    (plane_tx_clk[1]),
    .plane1_tx_rst_n  (plane_tx_rst_n[1]),
    .plane2_tx_clk    (plane_tx_clk[2]),
    .plane2_tx_rst_n  (plane_tx_rst_n[2]),
    .plane3_tx_clk    (plane_tx_clk[3]),
    .plane3_tx_rst_n  (plane_tx_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // BASIC STEPS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic error;
    u_apb.write(addr, data, error);
    if (error) begin
      $error("apb: pslverr on a write of %08h to %03h", data, addr);
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    u_apb.read(addr, data, error);
    if (error) begin
      $error("apb: pslverr on a read of %03h", addr);
    end
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected) begin
      $error("%s: register %03h reads %08h, expected %08h", what, addr, value, expected);
    end
  endtask

  function automatic logic [11:0] status_addr(input int plane);
    return REG_PLANE_STATUS + 12'(4 * plane);
  endfunction

  function automatic logic [11:0] counter_addr(input logic [11:0] base, input int plane);
    return base + 12'(16 * plane);
  endfunction

  function automatic logic [11:0] overflow_addr(input int plane);
    return REG_OVERFLOWS + 12'(4 * plane);
  endfunction

  task automatic configure(input int replay_timeout, input int retry_limit, input int lock_timeout);
    reg_write(REG_REPLAY_TIMEOUT, 32'(replay_timeout));
    reg_write(REG_RETRY_LIMIT, 32'(retry_limit));
    reg_write(REG_LOCK_TIMEOUT, 32'(lock_timeout));
    reg_expect(REG_REPLAY_TIMEOUT, 32'(replay_timeout), "configure");
    reg_expect(REG_RETRY_LIMIT, 32'(retry_limit), "configure");
    reg_expect(REG_LOCK_TIMEOUT, 32'(lock_timeout), "configure");
  endtask

  // Every chosen reset is asserted now and released at the falling edge after its minimum
  // number of rising edges of its own clock.
  task automatic apply_resets(input bit core, input bit apb, input logic [7:0] lanes, input logic [3:0] planes);
    int core_rises;
    int apb_rises;
    int lane_rises [8];
    int tx_rises [4];
    logic core_last;
    logic apb_last;
    logic [7:0] lane_last;
    logic [3:0] tx_last;
    core_rises = 0;
    apb_rises = 0;
    for (int n = 0; n < 8; n++) begin
      lane_rises[n] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      tx_rises[p] = 0;
    end
    core_last = core_clk;
    apb_last = apb_clk;
    lane_last = lane_rx_clk;
    tx_last = plane_tx_clk;
    if (core) core_rst_n = 1'b0;
    if (apb) apb_rst_n = 1'b0;
    lane_rx_rst_n = lane_rx_rst_n & ~lanes;
    plane_tx_rst_n = plane_tx_rst_n & ~planes;

    forever begin
      @(core_clk or apb_clk or lane_rx_clk or plane_tx_clk);
      if (core && !core_rst_n) begin
        if (core_clk && !core_last) core_rises++;
        if (!core_clk && core_last && core_rises >= CORE_RESET_CYCLES) core_rst_n = 1'b1;
      end
      if (apb && !apb_rst_n) begin
        if (apb_clk && !apb_last) apb_rises++;
        if (!apb_clk && apb_last && apb_rises >= APB_RESET_CYCLES) apb_rst_n = 1'b1;
      end
      for (int n = 0; n < 8; n++) begin
        if (lanes[n] && !lane_rx_rst_n[n]) begin
          if (lane_rx_clk[n] && !lane_last[n]) lane_rises[n]++;
          if (!lane_rx_clk[n] && lane_last[n] && lane_rises[n] >= LANE_RESET_CYCLES) lane_rx_rst_n[n] = 1'b1;
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (planes[p] && !plane_tx_rst_n[p]) begin
          if (plane_tx_clk[p] && !tx_last[p]) tx_rises[p]++;
          if (!plane_tx_clk[p] && tx_last[p] && tx_rises[p] >= LANE_RESET_CYCLES) plane_tx_rst_n[p] = 1'b1;
        end
      end
      core_last = core_clk;
      apb_last = apb_clk;
      lane_last = lane_rx_clk;
      tx_last = plane_tx_clk;
      if ((!core || core_rst_n) && (!apb || apb_rst_n) && ((lane_rx_rst_n & lanes) == lanes)
          && ((plane_tx_rst_n & planes) == planes)) begin
        break;
      end
    end
  endtask

  // PLANE STATUS
  task automatic wait_status(input logic [3:0] planes, input int bit_index, input bit level, input int limit,
                             input string what);
    longint start;
    logic [31:0] status;
    logic [31:0] irq_status;
    bit done;
    start = cycles;
    forever begin
      done = 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (planes[p]) begin
          reg_read(status_addr(p), status);
          if (status[bit_index] != level) done = 1'b0;
        end
      end
      if (done) break;
      if (cycles - start > longint'(limit)) begin
        reg_read(REG_IRQ_STATUS, irq_status);
        $error("%s: PLANE_STATUS bit %0d of planes %04b not %0b within %0d core cycles (last %08h, IRQ_STATUS %02h)",
               what, bit_index, planes, level, limit, status, irq_status[7:0]);
        break;
      end
      wait_cycles(24);
    end
  endtask

  task automatic wait_up(input logic [3:0] planes, input int limit, input string what);
    wait_status(planes, 0, 1'b1, limit, what);
  endtask

  task automatic wait_failed(input logic [3:0] planes, input int limit, input string what);
    wait_status(planes, 1, 1'b1, limit, what);
  endtask

  task automatic wait_drained(input logic [3:0] planes, input int limit, input string what);
    wait_status(planes, 2, 1'b0, limit, what);
  endtask

  task automatic expect_plane_state(input int plane, input logic [2:0] state, input string what);
    logic [31:0] status;
    reg_read(status_addr(plane), status);
    if (status[2:0] != state) begin
      $error("%s: plane %0d status %08h, expected up/failed/draining %03b", what, plane, status, state);
    end
  endtask

  task automatic reenable(input logic [3:0] planes);
    reg_write(REG_CONTROL, {20'h0, planes, 8'h0});
  endtask

  task automatic force_fail(input logic [3:0] planes);
    reg_write(REG_CONTROL, {28'h0, planes});
  endtask

  // TRAFFIC
  task automatic stop_traffic();
    longint start;
    traffic_enable = 1'b0;
    start = cycles;
    while (host_tx_valid) begin
      @(posedge core_clk);
      if (cycles - start > 20000) begin
        $error("host transmit: last frame not taken within 20000 core cycles");
        break;
      end
    end
  endtask

  task automatic wait_delivered(input int limit, input string what);
    longint start;
    start = cycles;
    while (epoch_received != taken - epoch_base) begin
      @(posedge core_clk);
      if (cycles - start > longint'(limit)) begin
        $error("%s: %0d of %0d frames sent since the last core reset came back within %0d core cycles", what,
               epoch_received, taken - epoch_base, limit);
        break;
      end
    end
  endtask

  task automatic inject(input int plane, input int mode, input int match, input int beat,
                        input logic [63:0] mask0, input logic [63:0] mask1);
    longint start;
    inject_mode[plane] = mode;
    inject_match[plane] = match;
    inject_beat[plane] = beat;
    inject_mask0[plane] = mask0;
    inject_mask1[plane] = mask1;
    inject_request[plane] = inject_request[plane] + 1;
    start = cycles;
    while (inject_done[plane] != inject_request[plane]) begin
      @(posedge core_clk);
      if (cycles - start > 4000) begin
        $error("channel %0d: no %s frame passed within 4000 core cycles for injection %0d", plane,
               (match == MATCH_NACK) ? "nack-carrying" : (match == MATCH_DATA) ? "data" : "matching",
               inject_request[plane]);
        break;
      end
    end
  endtask

  task automatic inject_replace(input int plane, input logic [1:0] kind, input logic [7:0] seq, input int match);
    inject_kind[plane] = kind;
    inject_seq[plane] = seq;
    inject(plane, INJECT_REPLACE, match, 0, 64'h0, 64'h0);
  endtask

  task automatic expect_clean_counters(input string what);
    for (int p = 0; p < 4; p++) begin
      reg_expect(counter_addr(REG_CRC_ERRORS, p), 32'h0, what);
      reg_expect(counter_addr(REG_SEQ_ERRORS, p), 32'h0, what);
      reg_expect(counter_addr(REG_REPLAYS, p), 32'h0, what);
      reg_expect(counter_addr(REG_TIMEOUTS, p), 32'h0, what);
    end
  endtask

  task automatic expect_no_overflows(input string what);
    for (int p = 0; p < 4; p++) begin
      reg_expect(overflow_addr(p), 32'h0, $sformatf("%s, plane %0d OVERFLOWS", what, p));
    end
  endtask

  task automatic bring_up(input int replay_timeout, input int retry_limit, input int lock_timeout);
    apply_resets(1'b1, 1'b1, '1, '1);
    configure(replay_timeout, retry_limit, lock_timeout);
    traffic_enable = 1'b1;
    wait_up(4'hF, 5000, "bring-up");
  endtask

  task automatic finish_run(input longint unsigned min_frames);
    ready_percent = 100;
    stop_traffic();
    wait_delivered(20000, "end of run");
    wait_cycles(300);
    expect_no_overflows("end of run");
    if (received < min_frames) begin
      $error("end of run: %0d frames came back, the run needs at least %0d", received, min_frames);
    end
    $display("%s: %0d frames sent, %0d received, %0d core cycles, %0t", test_name, taken, received, cycles,
             $realtime);
    $display("BENCH PASS");
    $finish;
  endtask

  // WORKLOAD
  // All planes at line rate, host ports never stalled, release interval over a fixed window.
  task automatic run_workload();
    longint unsigned start_frames;
    longint unsigned start_cycle;
    real start_ns;
    real interval;
    watchdog_ns = 20000.0;
    bring_up(512, 4, 2048);
    wait_cycles(1000);
    start_frames = received;
    start_cycle = cycles;
    start_ns = $realtime;
    wait_cycles(WORKLOAD_CYCLES);
    interval = real'(cycles - start_cycle) / real'(received - start_frames);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    $display("FIGURE release_interval %0.4f", interval);
    if (interval > 1.3) begin
      $error("workload: release interval %0.4f core cycles per frame, above 1.3", interval);
    end
    expect_clean_counters("workload");
    reg_expect(REG_IRQ_STATUS, 32'h0, "workload");
    finish_run(4000);
  endtask

  // DESKEW
  // Four words of lane skew, lane 1 late on planes 0 and 2 and early on 1 and 3, then the other way.
  task automatic set_skew(input bit flip);
    for (int p = 0; p < 4; p++) begin
      lane_delay[2*p] = ((p % 2 == 1) ^ flip) ? 7 : 3;
      lane_delay[2*p+1] = ((p % 2 == 1) ^ flip) ? 3 : 7;
    end
  endtask

  // The clocks of all planes stop together for a few periods, less than the 8 core cycles that drop lock.
  // Stops are 49 running periods apart to meet every pointer position of the elastic buffers.
  task automatic pause_clocks(input int count, input int periods);
    for (int i = 0; i < count; i++) begin
      #(49.0 * LANE_PERIOD_NS);
      clock_pause = '1;
      #(real'(periods) * LANE_PERIOD_NS);
      clock_pause = '0;
    end
  endtask

  task automatic run_deskew();
    watchdog_ns = 20000.0;
    set_skew(1'b0);
    bring_up(512, 4, 2048);
    wait_cycles(2500);
    stop_traffic();
    wait_delivered(4000, "deskew first half");
    expect_clean_counters("deskew first half");
    expect_no_overflows("deskew first half");

    // The skew changes while the core is in reset, so every lane locks afresh.
    fork
      apply_resets(1'b1, 1'b0, '0, '0);
      begin
        wait_cycles(4);
        set_skew(1'b1);
      end
    join
    traffic_enable = 1'b1;
    wait_up(4'hF, 4000, "deskew second half");
    wait_cycles(600);

    // Short clock pauses cost no lock and no error
    pause_clocks(24, 3);
    wait_cycles(600);
    for (int p = 0; p < 4; p++) begin
      expect_plane_state(p, 3'b001, "clock pauses");
    end
    expect_clean_counters("deskew second half");
    reg_expect(REG_IRQ_STATUS, 32'h0, "deskew");
    finish_run(3000);
  endtask

  // ERRORS
  // RETRY_LIMIT at its minimum, so every single error must be recovered by one replay.
  task automatic note_error(input int plane, input int crc, input int replays, input int timeouts);
    crc_expected[plane] += crc;
    replays_expected[plane] += replays;
    timeouts_expected[plane] += timeouts;
  endtask

  // The frame that carries the nack is corrupted too, so only the replay timeout recovers.
  task automatic lose_nack(input int plane);
    inject(plane, INJECT_FLIP, MATCH_DATA, 2, 64'h0000_0000_0000_8000, 64'h0);
    inject(plane, INJECT_FLIP, MATCH_NACK, 0, 64'h0000_0000_0002_0000, 64'h0);
  endtask

  task automatic run_errors();
    logic [31:0] value;
    watchdog_ns = 40000.0;
    bring_up(256, 1, 2048);
    wait_cycles(500);

    // Single CRC errors in payload, CRC, sequence number and acknowledgement fields
    inject(0, INJECT_FLIP, MATCH_DATA, 1, 64'h0000_0000_0002_0000, 64'h0);
    note_error(0, 1, 1, 0);
    inject(1, INJECT_FLIP, MATCH_DATA, 3, 64'h0, 64'h0000_0100_0000_0000);
    note_error(1, 1, 1, 0);
    inject(2, INJECT_FLIP, MATCH_DATA, 0, 64'h0000_0000_0000_0200, 64'h0);
    note_error(2, 1, 1, 0);
    inject(3, INJECT_FLIP, MATCH_DATA, 0, 64'h0000_0000_0200_0000, 64'h0);
    note_error(3, 1, 1, 0);
    wait_cycles(600);

    // Invalid kind, acknowledgement kind and credit fields, and a lost frame with no CRC error
    inject(1, INJECT_FLIP, MATCH_DATA, 0, 64'h0000_0000_0000_0002, 64'h0);
    note_error(1, 1, 1, 0);
    inject(3, INJECT_FLIP, MATCH_DATA, 0, 64'h0000_0000_0001_0000, 64'h0);
    note_error(3, 1, 1, 0);
    inject(0, INJECT_FLIP, MATCH_DATA, 0, 64'h0100_0000_0000_0000, 64'h0);
    note_error(0, 1, 1, 0);
    inject_replace(2, KIND_IDLE, 8'h00, MATCH_DATA);
    note_error(2, 0, 1, 0);
    wait_cycles(600);

    // Lost nacks
    fork
      lose_nack(0);
      lose_nack(1);
      lose_nack(2);
      lose_nack(3);
    join
    for (int p = 0; p < 4; p++) begin
      note_error(p, 2, 1, 1);
    end
    wait_cycles(900);

    // An idle frame with a bad CRC is counted but raises no nack, even with data frames outstanding
    tx_rate = 30;
    wait_cycles(200);
    for (int i = 0; i < 2; i++) begin
      fork
        inject(0, INJECT_FLIP, MATCH_IDLE, 2, 64'h0000_0400_0000_0000, 64'h0);
        inject(1, INJECT_FLIP, MATCH_IDLE, 1, 64'h0, 64'h0000_0000_0001_0000);
        inject(2, INJECT_FLIP, MATCH_IDLE, 2, 64'h0, 64'h0800_0000_0000_0000);
        inject(3, INJECT_FLIP, MATCH_IDLE, 1, 64'h0000_0000_2000_0000, 64'h0);
      join
      for (int p = 0; p < 4; p++) begin
        note_error(p, 1, 0, 0);
      end
      wait_cycles(150);
    end
    tx_rate = 100;
    wait_cycles(300);

    // Credit pushed 256 ahead while the reorder window is full must not release more tags.
    ready_percent = 0;
    wait_cycles(1500);
    for (int i = 0; i < 3; i++) begin
      inject_add[3] = 16'h0100;
      inject(3, INJECT_CREDIT, MATCH_ANY, 0, 64'h0, 64'h0);
      note_error(3, 1, 0, 0);
      wait_cycles(60);
    end
    wait_cycles(400);
    if (taken - received > 516) begin
      $error("errors: %0d frames in flight after a corrupted credit, the window allows 512", taken - received);
    end
    ready_percent = 100;
    wait_cycles(800);

    // RETRY_LIMIT of 0 acts as 1
    reg_write(REG_RETRY_LIMIT, 32'h0);
    reg_expect(REG_RETRY_LIMIT, 32'h0, "errors");
    wait_cycles(100);
    inject(1, INJECT_FLIP, MATCH_DATA, 2, 64'h0, 64'h0000_0000_0040_0000);
    note_error(1, 1, 1, 0);
    wait_cycles(800);

    stop_traffic();
    wait_delivered(6000, "errors");
    wait_cycles(100);
    for (int p = 0; p < 4; p++) begin
      reg_expect(counter_addr(REG_CRC_ERRORS, p), 32'(crc_expected[p]), $sformatf("errors plane %0d CRC_ERRORS", p));
      reg_expect(counter_addr(REG_TIMEOUTS, p), 32'(timeouts_expected[p]), $sformatf("errors plane %0d TIMEOUTS", p));
      reg_expect(counter_addr(REG_REPLAYS, p), 32'(replays_expected[p]), $sformatf("errors plane %0d REPLAYS", p));
    end
    reg_read(counter_addr(REG_SEQ_ERRORS, 2), value);
    if (value == 0) begin
      $error("errors plane 2 SEQ_ERRORS: 0 after a lost frame");
    end
    reg_expect(REG_IRQ_STATUS, 32'h0, "errors (no plane may fail)");
    wait_up(4'hF, 100, "errors");
    finish_run(3000);
  endtask

  // PLANE LOSS
  task automatic stop_tx_mid_frame(input int plane, input int beat);
    do begin
      @(posedge core_clk);
    end while (!(tx_beat[plane] == beat && tx_kind[plane] == KIND_DATA));
    tx_run[plane] = 1'b0;
  endtask

  task automatic stop_lane_mid_frame(input int lane, input int beat);
    do begin
      @(posedge core_clk);
    end while (rx_beat[lane] != beat);
    rx_run[lane] = 1'b0;
  endtask

  // The plane must fail no sooner than LOCK_TIMEOUT after the fault and within four marker periods after that.
  task automatic expect_lock_failure(input int plane, input longint fault_cycle, input int lock_timeout,
                                     input string what);
    longint delay;
    wait_failed(4'(1 << plane), 4 * MARKER_CYCLES + lock_timeout + 300, what);
    delay = cycles - fault_cycle;
    if (delay < lock_timeout) begin
      $error("%s: plane %0d failed %0d core cycles after the fault, LOCK_TIMEOUT is %0d", what, plane, delay,
             lock_timeout);
    end
    reg_expect(REG_IRQ_STATUS, 32'(1 << plane), what);
    if (!apb_irq) begin
      $error("%s: apb_irq low with IRQ_STATUS bit %0d set and enabled", what, plane);
    end
  endtask

  // Re-enable waits for lane lock, since the handshake itself is held to LOCK_TIMEOUT.
  task automatic recover_plane(input int plane, input string what);
    longint frames;
    wait_drained(4'(1 << plane), 3000, what);
    wait_status(4'(1 << plane), 3, 1'b1, 4 * MARKER_CYCLES, what);
    wait_status(4'(1 << plane), 4, 1'b1, 4 * MARKER_CYCLES, what);
    reenable(4'(1 << plane));
    wait_up(4'(1 << plane), 4000, what);
    reg_write(REG_IRQ_STATUS, 32'hFF);
    reg_expect(REG_IRQ_STATUS, 32'h0, what);
    frames = tx_data_frames[plane];
    wait_cycles(400);
    if (tx_data_frames[plane] == frames) begin
      $error("%s: plane %0d sends no data frame after re-enable", what, plane);
    end
  endtask

  // Returns once a data frame on the lanes is not the one after the previous, the start of a replay.
  task automatic wait_rewind(input int plane, input string what);
    longint start;
    logic [7:0] last_seq;
    last_seq = tx_seq[plane];
    start = cycles;
    forever begin
      @(posedge core_clk);
      if (tx_seq[plane] != last_seq) begin
        if (tx_seq[plane] != last_seq + 8'd1) break;
        last_seq = tx_seq[plane];
      end
      if (cycles - start > 2000) begin
        $error("%s: plane %0d started no replay within 2000 core cycles", what, plane);
        break;
      end
    end
  endtask

  task automatic early_data_frame(input logic [7:0] ahead, input string what);
    logic [31:0] status;
    logic [31:0] crc_errors;
    logic [31:0] seq_errors;
    logic [31:0] replays;
    longint nacks;
    force_fail(4'b0001);
    wait_failed(4'b0001, 500, what);
    wait_drained(4'b0001, 3000, what);
    reg_read(status_addr(0), status);
    reg_read(counter_addr(REG_CRC_ERRORS, 0), crc_errors);
    reg_read(counter_addr(REG_SEQ_ERRORS, 0), seq_errors);
    reg_read(counter_addr(REG_REPLAYS, 0), replays);
    nacks = nacks_sent[0];
    reenable(4'b0001);
    inject_kind[0] = KIND_DATA;
    inject_seq[0] = status[15:8] + ahead;
    inject(0, INJECT_RECODE, MATCH_INIT_ACK, 0, 64'h0000_0000_0003_0000, 64'h0);
    wait_up(4'b0001, 1000, what);
    wait_cycles(300);
    reg_expect(counter_addr(REG_CRC_ERRORS, 0), crc_errors, what);
    reg_expect(counter_addr(REG_SEQ_ERRORS, 0), seq_errors, what);
    reg_expect(counter_addr(REG_REPLAYS, 0), replays, what);
    if (nacks_sent[0] != nacks) begin
      $error("%s: plane 0 sent %0d nacks", what, nacks_sent[0] - nacks);
    end
    reg_expect(REG_IRQ_STATUS, 32'h1, what);
    reg_write(REG_IRQ_STATUS, 32'hFF);
  endtask

  task automatic run_planeloss();
    longint fault_cycle;
    logic [31:0] status;
    logic [31:0] replays;
    watchdog_ns = 50000.0;
    wire_check = 1'b1;
    bring_up(256, 4, LOSS_LOCK_TIMEOUT);
    reg_write(REG_IRQ_ENABLE, 32'h0F);
    wait_cycles(500);

    // Plane 1 cut under load
    cut[1] = 1'b1;
    fault_cycle = cycles;
    expect_lock_failure(1, fault_cycle, LOSS_LOCK_TIMEOUT, "cut plane");
    cut[1] = 1'b0;
    recover_plane(1, "cut plane");

    // tx_clk of plane 2 stopped after two beats of a data frame
    stop_tx_mid_frame(2, 1);
    fault_cycle = cycles;
    expect_lock_failure(2, fault_cycle, LOSS_LOCK_TIMEOUT, "stopped tx_clk");
    wait_drained(4'b0100, 3000, "drain with tx_clk stopped");
    tx_run[2] = 1'b1;
    recover_plane(2, "stopped tx_clk");

    // Lane clock of lane 7 stopped in mid-frame
    stop_lane_mid_frame(7, 2);
    fault_cycle = cycles;
    expect_lock_failure(3, fault_cycle, LOSS_LOCK_TIMEOUT, "stopped lane clock");
    rx_run[7] = 1'b1;
    recover_plane(3, "stopped lane clock");

    // Plane 0 cut under load
    cut[0] = 1'b1;
    fault_cycle = cycles;
    expect_lock_failure(0, fault_cycle, LOSS_LOCK_TIMEOUT, "second cut");
    cut[0] = 1'b0;
    recover_plane(0, "second cut");

    // Plane 0 re-enabled with every frame spoiled, which keeps its handshake from ending
    force_fail(4'b0001);
    wait_failed(4'b0001, 500, "endless handshake");
    wait_drained(4'b0001, 3000, "endless handshake");
    spoil[0] = 1'b1;
    wait_cycles(50);
    reenable(4'b0001);
    fault_cycle = cycles;
    wait_status(4'b0001, 1, 1'b0, 500, "endless handshake");
    wait_failed(4'b0001, LOSS_LOCK_LIMIT + 300, "endless handshake");
    if (cycles - fault_cycle < LOSS_LOCK_LIMIT) begin
      $error("endless handshake: plane 0 failed %0d core cycles after its re-enable, LOCK_TIMEOUT acts as %0d",
             cycles - fault_cycle, LOSS_LOCK_LIMIT);
    end
    spoil[0] = 1'b0;
    recover_plane(0, "endless handshake");

    // A data frame with the init acknowledge and a bad CRC is an error while the handshake runs. The frames
    // behind it are spoiled, so no init renews the acknowledgement state, and the nack must then leave in an
    // idle frame in place of the next init.
    force_fail(4'b0001);
    wait_failed(4'b0001, 500, "error in the handshake");
    wait_drained(4'b0001, 3000, "error in the handshake");
    reg_read(status_addr(0), status);
    reg_read(counter_addr(REG_REPLAYS, 0), replays);
    reenable(4'b0001);
    inject_kind[0] = KIND_DATA;
    inject_seq[0] = status[15:8];
    inject(0, INJECT_REPLACE, MATCH_INIT_ACK, 3, 64'h0, 64'h0000_0001_0000_0000);
    spoil[0] = 1'b1;
    inject(0, INJECT_FLIP, MATCH_NACK, 0, 64'h0, 64'h0);
    if (tx_kind[0] != KIND_IDLE) begin
      $error("error in the handshake: the nack left in a frame of kind %0d, not in an idle frame", tx_kind[0]);
    end
    spoil[0] = 1'b0;
    wait_up(4'b0001, 1000, "error in the handshake");
    reg_expect(counter_addr(REG_REPLAYS, 0), replays, "nack before the plane is up");
    reg_write(REG_IRQ_STATUS, 32'hFF);
    wait_cycles(300);

    // tx_clk stopped at each beat of a replayed frame, then a forced failure. The drain reuses the replay
    // memory's read register, so a replay beat held in the stalled pipeline must not leave later in a frame
    // with a good CRC.
    wait_cycles(replay_stop_shift);
    for (int beat = 0; beat < 4; beat++) begin
      inject(0, INJECT_FLIP, MATCH_DATA, 1, 64'h0000_0000_0002_0000, 64'h0);
      wait_rewind(0, "replay with tx_clk stopped");
      do begin
        @(posedge core_clk);
      end while (tx_beat[0] != beat);
      tx_run[0] = 1'b0;
      wait_cycles(20);
      force_fail(4'b0001);
      wait_failed(4'b0001, 500, "replay with tx_clk stopped");
      wait_drained(4'b0001, 3000, "replay with tx_clk stopped");
      tx_run[0] = 1'b1;
      recover_plane(0, "replay with tx_clk stopped");
    end

    wait_cycles(500);
    reg_expect(REG_IRQ_STATUS, 32'h0, "plane loss");

    // A good data frame with no init acknowledge, in place of the first init that carries one. It reaches the
    // plane after its receive side is done and before it is up, so it is neither taken nor an error, and no
    // nack may leave. Were the frame of the expected number taken, the real frame of that number would later
    // be dropped as a duplicate and its tag would never come back. The frame one ahead is a gap, which counts
    // and raises a nack only once the plane is up.
    early_data_frame(8'd0, "data frame early in the handshake");
    early_data_frame(8'd1, "gap early in the handshake");
    wait_cycles(300);

    init_while_failed(10);
    finish_run(3000);
  endtask

  // FAILOVER
  task automatic drain_fully(input int plane, input string what);
    force_fail(4'(1 << plane));
    wait_failed(4'(1 << plane), 500, what);
    wait_drained(4'(1 << plane), 3000, what);
    reenable(4'(1 << plane));
    wait_up(4'(1 << plane), 4000, what);
  endtask

  task automatic run_failover();
    int plane;
    int next_plane;
    logic [31:0] random_value;
    watchdog_ns = 50000.0;

    // A long link leaves more frames unacknowledged at a failure and lengthens the drains
    for (int n = 0; n < 8; n++) begin
      lane_delay[n] = lane_delay[n] + 36;
    end
    bring_up(512, 4, 2048);
    wait_cycles(400);

    // Lock loss a few cycles after a good frame's last beat, while it may wait for its write slot
    for (int i = 0; i < 8; i++) begin
      plane = i % 4;
      do begin
        @(posedge core_clk);
      end while (rx_beat[2*plane] != 3);
      wait_cycles(2 * i);
      apply_resets(1'b0, 1'b0, 8'(1 << (2 * plane)), 4'b0);
      wait_cycles(200);
    end
    wait_status(4'hF, 3, 1'b1, 3000, "lane reset after a good frame");
    wait_status(4'hF, 4, 1'b1, 3000, "lane reset after a good frame");
    wait_up(4'hF, 3000, "lane reset after a good frame");
    reg_expect(REG_IRQ_STATUS, 32'h0, "lane reset after a good frame");

    // tx_clk stopped half way through a new frame, then a forced failure. The drain alone must return
    // every frame, those in the transmit FIFO included.
    stop_tx_mid_frame(0, 1);
    wait_cycles(20);
    force_fail(4'b0001);
    stop_traffic();
    wait_failed(4'b0001, 500, "half-sent frame");
    wait_drained(4'b0001, 3000, "half-sent frame");
    wait_delivered(3000, "drain of a half-sent frame and the transmit FIFO");
    traffic_enable = 1'b1;
    tx_run[0] = 1'b1;
    reenable(4'b0001);
    wait_up(4'b0001, 4000, "half-sent frame");

    // Again, with the re-enable before tx_clk runs and the cut-off frame still in the pipeline
    stop_tx_mid_frame(0, 1);
    wait_cycles(20);
    force_fail(4'b0001);
    wait_failed(4'b0001, 500, "re-enable with tx_clk stopped");
    wait_drained(4'b0001, 3000, "re-enable with tx_clk stopped");
    reenable(4'b0001);
    wait_cycles(100);
    tx_run[0] = 1'b1;
    wait_up(4'b0001, 4000, "re-enable with tx_clk stopped");

    // Re-enable in the transfer after the failure, so the drain is cut short
    force_fail(4'b0010);
    reenable(4'b0010);
    wait_up(4'b0010, 4000, "re-enable during drain");

    // Force fail and re-enable in one write
    reg_write(REG_CONTROL, 32'h0000_0404);
    wait_cycles(400);
    wait_up(4'b0100, 4000, "fail and re-enable in one write");

    // Every plane failed at once, re-enabled at once
    force_fail(4'hF);
    reenable(4'hF);
    wait_up(4'hF, 4000, "all planes re-enabled during drain");
    wait_cycles(300);

    // Every plane failed with nowhere to drain, re-enabled later
    force_fail(4'hF);
    wait_failed(4'hF, 500, "all planes failed");
    wait_cycles(600);
    reenable(4'hF);
    wait_up(4'hF, 4000, "all planes re-enabled");
    wait_cycles(300);

    // A re-enable can leave a drain grant unanswered. The top must withdraw it or the next drain never starts.
    for (int i = 0; i < 8; i++) begin
      plane = i % 4;
      next_plane = (i + 1) % 4;
      force_fail(4'(1 << plane));
      repeat (7 * i) @(posedge apb_clk);
      reenable(4'(1 << plane));
      drain_fully(next_plane, "drain after a drain cut short");
      wait_up(4'(1 << plane), 4000, "drain after a drain cut short");
    end

    // Failures at random points of the txq handover
    random_value = mix32(seed);
    for (int i = 0; i < 8; i++) begin
      plane = (3 * i + 1) % 4;
      random_value = xorshift(random_value);
      wait_cycles(50 + int'(random_value % 13));
      force_fail(4'(1 << plane));
      wait_failed(4'(1 << plane), 500, "failure during txq handover");
      reenable(4'(1 << plane));
      wait_up(4'(1 << plane), 4000, "failure during txq handover");
    end

    // A last whole drain, which a grant left hanging would block
    drain_fully(2, "last drain");
    wait_cycles(500);
    finish_run(3000);
  endtask

  // REPEATED FAILURE
  task automatic wait_irq(input int limit, input string what);
    int edges;
    edges = 0;
    while (!apb_irq) begin
      @(posedge apb_clk);
      edges++;
      if (edges > limit) begin
        $error("%s: apb_irq not raised within %0d APB cycles", what, limit);
        break;
      end
    end
  endtask

  // Commands reach the core only at the configuration rounds, so a forced failure and its re-enable keep
  // nearly one phase to each other. The first failure of each cycle is therefore an init frame placed on the
  // lane at a chosen core cycle, and the shift moves the failure across a round and the re-enable across the
  // drain's grants. The payload of every data frame on the lanes is checked too, because a drained frame
  // that is wrong is often a copy of a tag already delivered, which the merge drops unseen.
  task automatic run_refail();
    int plane;
    int shift;
    int first_wait;
    int second_wait;
    longint unsigned frames;
    string what;
    watchdog_ns = 60000.0;
    wire_check = 1'b1;
    for (int n = 0; n < 8; n++) begin
      lane_delay[n] = lane_delay[n] + 36;
    end
    bring_up(512, 4, 2048);
    reg_write(REG_IRQ_ENABLE, 32'hFF);
    wait_cycles(400);
    frames = received;

    for (int i = 0; i < REFAIL_CYCLES; i++) begin
      plane = i % 4;
      shift = (7 * i) % 34;
      first_wait = (3 * i) % 8;
      second_wait = (5 * i) % 24;
      what = $sformatf("refail cycle %0d plane %0d", i, plane);

      // Init frame, re-enable during the drain
      wait_cycles(shift);
      inject_replace(plane, KIND_INIT, 8'h00, MATCH_DATA);
      wait_irq(40, what);
      repeat (first_wait) @(posedge apb_clk);
      reenable(4'(1 << plane));
      wait_up(4'(1 << plane), 4000, what);
      reg_expect(REG_IRQ_STATUS, 32'(32'h11 << plane), what);
      reg_write(REG_IRQ_STATUS, 32'hFF);
      wait_cycles(100 + 20 * (i % 8));

      // Forced failure, re-enable during the drain
      force_fail(4'(1 << plane));
      repeat (second_wait) @(posedge apb_clk);
      reenable(4'(1 << plane));
      wait_status(4'(1 << plane), 0, 1'b0, 500, what);
      wait_up(4'(1 << plane), 4000, what);
      reg_expect(REG_IRQ_STATUS, 32'(1 << plane), what);
      reg_write(REG_IRQ_STATUS, 32'hFF);

      // A frame lost in a drain holds the merge head for good, which shows here long before the end of the run
      if (received == frames) begin
        $error("%s: no frame came back during the cycle, the merge head waits for tag %04h", what,
               epoch_received[15:0]);
      end
      frames = received;
    end

    wait_cycles(300);
    reg_expect(REG_IRQ_STATUS, 32'h0, "refail");
    finish_run(3000);
  endtask

  // BACKPRESSURE
  task automatic run_backpressure();
    logic [31:0] random_value;
    longint unsigned in_flight;
    longint unsigned handed;
    watchdog_ns = 40000.0;
    bring_up(512, 4, 2048);
    ready_percent = 50;
    wait_cycles(2500);

    ready_percent = 0;
    wait_cycles(2000);
    in_flight = taken - received;
    $display("backpressure: %0d frames in flight with host_rx_ready held low", in_flight);
    if (in_flight > 516) begin
      $error("backpressure: %0d frames in flight, the window allows 512 plus the output stage", in_flight);
    end

    // Window edge, one frame at a time
    ready_percent = 100;
    stop_traffic();
    wait_delivered(4000, "backpressure, before the window edge");
    ready_percent = 0;
    window_head = longint'(epoch_received) + 3;
    traffic_enable = 1'b1;
    while (longint'(taken - epoch_base) < window_head + 490) begin
      @(posedge core_clk);
    end
    stop_traffic();
    wait_cycles(200);

    window_watch = 1'b1;
    forever begin
      handed = taken;
      @(negedge core_clk) traffic_enable = 1'b1;
      @(negedge core_clk) traffic_enable = 1'b0;
      repeat (100) begin
        if (taken != handed) break;
        @(posedge core_clk);
      end
      if (taken == handed) break;
      wait_cycles(8);
    end
    window_watch = 1'b0;

    // The window holds 512 tags past C and one untagged frame.
    if (longint'(taken - epoch_base) - window_head != 513) begin
      $error("backpressure: the host handed over %0d frames past the credit before the window closed, expected 513",
             longint'(taken - epoch_base) - window_head);
    end
    ready_percent = 100;
    traffic_enable = 1'b1;

    random_value = mix32(seed + 7);
    for (int i = 0; i < 12; i++) begin
      random_value = xorshift(random_value);
      ready_percent = (i % 2 == 0) ? 100 : 0;
      wait_cycles(100 + int'(random_value % 600));
    end
    ready_percent = 20;
    wait_cycles(1500);

    expect_clean_counters("backpressure");
    reg_expect(REG_IRQ_STATUS, 32'h0, "backpressure");
    finish_run(3000);
  endtask

  // RESETS
  task automatic wait_locked(input int limit, input string what);
    wait_status(4'hF, 3, 1'b1, limit, what);
    wait_status(4'hF, 4, 1'b1, limit, what);
    wait_up(4'hF, limit, what);
  endtask

  task automatic expect_reset_values(input string what);
    reg_expect(REG_REPLAY_TIMEOUT, 32'd1024, what);
    reg_expect(REG_RETRY_LIMIT, 32'd4, what);
    reg_expect(REG_LOCK_TIMEOUT, 32'd4096, what);
    reg_expect(REG_IRQ_STATUS, 32'h0, what);
    reg_expect(REG_IRQ_ENABLE, 32'h0, what);
  endtask

  task automatic wait_markers(input int lane, input longint count);
    longint start;
    start = cycles;
    while (lane_markers[lane] < count) begin
      @(posedge core_clk);
      if (cycles - start > 2 * MARKER_CYCLES) begin
        $error("lane %0d: no marker at the receive port within %0d core cycles", lane, 2 * MARKER_CYCLES);
        break;
      end
    end
  endtask

  // The reset falls just after a marker pair has been deskewed, and leaves the other lane locked. The plane
  // must then lock again at the second marker after the release, before the third reaches the port.
  task automatic relock_after_lane_reset(input int lane);
    logic [3:0] plane;
    longint markers;
    plane = 4'(1 << (lane / 2));
    do begin
      @(posedge core_clk);
    end while (rx_beat[lane] != 4);
    wait_cycles(16);
    apply_resets(1'b0, 1'b0, 8'(1 << lane), 4'b0);
    markers = lane_markers[lane];
    wait_status(plane, 3 + lane % 2, 1'b0, 300, "lane reset");
    wait_status(plane, 3, 1'b1, 3 * MARKER_CYCLES, "lane reset");
    wait_status(plane, 4, 1'b1, 3 * MARKER_CYCLES, "lane reset");
    if (lane_markers[lane] - markers > 2) begin
      $error("lane reset: lane %0d locked again only after %0d markers since its release", lane,
             lane_markers[lane] - markers);
    end
  endtask

  // A word slip while the lane confirms its first marker moves the second one out of its slot, so the lane
  // must lock on the marker pair after it. The slip stays within the deskew range.
  task automatic relock_after_slip(input int lane, input int words);
    logic [3:0] plane;
    int lock_bit;
    longint markers;
    logic [31:0] status;
    plane = 4'(1 << (lane / 2));
    lock_bit = 3 + lane % 2;
    do begin
      @(posedge core_clk);
    end while (rx_beat[lane] != 4);
    wait_cycles(16);
    apply_resets(1'b0, 1'b0, 8'(1 << lane), 4'b0);
    markers = lane_markers[lane];

    wait_markers(lane, markers + 1);
    wait_cycles(MARKER_CYCLES / 2);
    lane_delay[lane] = lane_delay[lane] + words;

    wait_markers(lane, markers + 2);
    wait_cycles(80);
    reg_read(status_addr(lane / 2), status);
    if (status[lock_bit]) begin
      $error("word slip: lane %0d locked on a marker that a slip of %0d words moved out of its slot", lane, words);
    end
    wait_status(plane, lock_bit, 1'b1, 2 * MARKER_CYCLES, "word slip");
    if (lane_markers[lane] - markers > 3) begin
      $error("word slip: lane %0d locked again only after %0d markers since its release", lane,
             lane_markers[lane] - markers);
    end
  endtask

  // The core reset runs core_clk for its minimum length, so that its synchronizers flush, and core_clk then
  // stops before the release. The lanes fill and drop while the core is held off, which must not count.
  localparam real COLD_HOLD_NS = 1000.0;

  task automatic cold_release(input bit apb, input logic [7:0] lanes, input logic [3:0] planes, input string what);
    core_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        core_run = 1'b0;
        @(negedge core_clk);
        #(20.0);
        core_rst_n = 1'b1;
        #(COLD_HOLD_NS);
        core_run = 1'b1;
      end
      apply_resets(1'b0, apb, lanes, planes);
    join
    wait_locked(5000, what);
    wait_cycles(500);
    expect_no_overflows(what);
    reg_expect(REG_IRQ_STATUS, 32'h0, what);
    stop_traffic();
    wait_delivered(4000, what);
    traffic_enable = 1'b1;
  endtask

  task automatic run_resets();
    logic [31:0] random_value;
    watchdog_ns = 60000.0;
    bring_up(1000, 5, 4000);
    reg_write(REG_IRQ_ENABLE, 32'hFF);
    wait_cycles(400);

    // Each lane reset alone in mid-traffic
    for (int n = 0; n < 8; n++) begin
      relock_after_lane_reset(n);
    end
    relock_after_slip(0, 2);
    relock_after_slip(1, -2);

    // Lock at the release edges, frames cut by a lane reset, missed markers
    release_before_marker(0, 1);
    release_before_marker(0, 2);
    cut_by_lane_reset(6);
    cut_by_lane_reset(3);
    misses_after_slip(1, 2);
    wait_locked(4000, "lane resets");
    reg_expect(REG_IRQ_STATUS, 32'h0, "lane resets");
    expect_no_overflows("lane resets");
    wait_cycles(300);

    // Each transmit reset alone in mid-traffic
    for (int p = 0; p < 4; p++) begin
      apply_resets(1'b0, 1'b0, 8'b0, 4'(1 << p));
      wait_cycles(150);
    end
    wait_locked(6000, "transmit resets");
    reg_expect(REG_IRQ_STATUS, 32'h0, "transmit resets");
    expect_no_overflows("transmit resets");
    wait_cycles(300);

    // APB reset alone, with a read in the first cycle after it
    apply_resets(1'b0, 1'b1, 8'b0, 4'b0);
    expect_reset_values("first access after the APB reset");
    configure(1000, 5, 4000);
    reg_write(REG_IRQ_ENABLE, 32'hFFF);
    expect_no_overflows("APB reset");
    wait_cycles(300);

    // Core reset alone, the host keeps a frame offered through it
    apply_resets(1'b1, 1'b0, 8'b0, 4'b0);
    reg_expect(REG_REPLAY_TIMEOUT, 32'd1000, "after the core reset");
    reg_expect(REG_RETRY_LIMIT, 32'd5, "after the core reset");
    reg_expect(REG_LOCK_TIMEOUT, 32'd4000, "after the core reset");
    reg_expect(REG_IRQ_ENABLE, 32'hFFF, "after the core reset");
    wait_up(4'hF, 5000, "after the core reset");
    wait_cycles(500);
    expect_no_overflows("after the core reset");

    // Core reset alone and then every reset, released with core_clk held off
    cold_release(1'b0, 8'b0, 4'b0, "core reset released with core_clk off");
    cold_release(1'b1, 8'hFF, 4'hF, "every reset released with core_clk off");
    configure(1000, 5, 4000);
    reg_write(REG_IRQ_ENABLE, 32'hFFF);

    // Every reset together, from wherever the traffic is
    random_value = mix32(seed + 3);
    wait_cycles(int'(random_value % 200));
    #(real'(random_value % 1000) / 1000.0);
    apply_resets(1'b1, 1'b1, 8'hFF, 4'hF);
    reg_expect(REG_ID, ID_VALUE, "first access after every reset");
    expect_reset_values("after every reset");
    configure(1000, 5, 4000);
    wait_up(4'hF, 5000, "after every reset");
    wait_cycles(500);
    expect_no_overflows("after every reset");
    reg_expect(REG_IRQ_STATUS, 32'h0, "resets");
    finish_run(1000);
  endtask

  // RESET SWEEPS
  // The core and APB resets start at every core cycle across a little more than one handshake round.
  task automatic run_resetsweep();
    logic [31:0] status;
    watchdog_ns = 40000.0;
    bring_up(1000, 5, 4000);
    tx_rate = 50;
    wait_cycles(300);

    for (int k = 0; k < SWEEP_STEPS; k++) begin
      repeat (7) @(posedge apb_clk);
      #(0.3 + real'(k) * core_period_ns);
      apply_resets(1'b1, 1'b0, 8'b0, 4'b0);
    end
    reg_expect(REG_REPLAY_TIMEOUT, 32'd1000, "core reset sweep");
    reg_expect(REG_RETRY_LIMIT, 32'd5, "core reset sweep");
    reg_expect(REG_LOCK_TIMEOUT, 32'd4000, "core reset sweep");
    wait_up(4'hF, 5000, "core reset sweep");
    wait_cycles(600);
    reg_expect(REG_IRQ_STATUS, 32'h0, "core reset sweep");
    stop_traffic();
    wait_delivered(4000, "core reset sweep");
    traffic_enable = 1'b1;

    for (int k = 0; k < SWEEP_STEPS; k++) begin
      repeat (3) @(posedge apb_clk);
      #(0.3 + real'(k) * core_period_ns);
      apply_resets(1'b0, 1'b1, 8'b0, 4'b0);
      reg_write(REG_REPLAY_TIMEOUT, 32'(600 + k));
      reg_expect(REG_REPLAY_TIMEOUT, 32'(600 + k), "APB reset sweep");
      reg_expect(REG_LOCK_TIMEOUT, 32'd4096, "APB reset sweep");
    end
    wait_cycles(300);
    for (int p = 0; p < 4; p++) begin
      reg_read(status_addr(p), status);
      if (status[2:0] != 3'b001) begin
        $error("APB reset sweep: plane %0d status %08h, expected up", p, status);
      end
    end
    reg_expect(REG_IRQ_STATUS, 32'h0, "APB reset sweep");
    finish_run(1000);
  endtask

  // APB
  task automatic expect_unmapped(input logic [11:0] addr);
    logic [31:0] value;
    logic error;
    u_apb.read(addr, value, error);
    if (value != 32'h0 || !error) begin
      $error("apb: read of unmapped %03h gave %08h with pslverr %0b, expected 0 with pslverr", addr, value, error);
    end
    u_apb.write(addr, 32'hFFFF_FFFF, error);
    if (!error) begin
      $error("apb: write to unmapped %03h without pslverr", addr);
    end
  endtask

  task automatic expect_field(input logic [11:0] addr, input logic [31:0] written, input logic [31:0] readback);
    reg_write(addr, written);
    reg_expect(addr, readback, "apb field");
  endtask

  task automatic expect_irq_line(input bit level, input string what);
    repeat (2) @(posedge apb_clk);
    if (apb_irq != level) begin
      $error("%s: apb_irq %0b, expected %0b", what, apb_irq, level);
    end
  endtask

  task automatic run_apb();
    logic [31:0] value;
    logic [7:0] next_seq;
    watchdog_ns = 50000.0;
    apply_resets(1'b1, 1'b1, 8'hFF, 4'hF);

    // Reset values, plane status early because lock can follow after 257 words
    reg_expect(REG_ID, ID_VALUE, "reset value");
    for (int p = 0; p < 4; p++) begin
      reg_expect(status_addr(p), 32'h0, "reset value");
    end
    reg_expect(REG_CONTROL, 32'h0, "reset value");
    expect_reset_values("reset value");
    for (int p = 0; p < 4; p++) begin
      reg_expect(counter_addr(REG_CRC_ERRORS, p), 32'h0, "reset value");
      reg_expect(counter_addr(REG_SEQ_ERRORS, p), 32'h0, "reset value");
      reg_expect(counter_addr(REG_REPLAYS, p), 32'h0, "reset value");
      reg_expect(counter_addr(REG_TIMEOUTS, p), 32'h0, "reset value");
      reg_expect(overflow_addr(p), 32'h0, "reset value");
    end
    if (apb_irq) begin
      $error("apb: apb_irq high after reset");
    end

    // Unmapped addresses
    expect_unmapped(12'h01C);
    expect_unmapped(12'h030);
    expect_unmapped(12'h03C);
    expect_unmapped(REG_OVERFLOWS + 12'h010);
    expect_unmapped(12'h0FC);
    expect_unmapped(12'h400);
    expect_unmapped(12'hFFC);

    // Field widths and read-only registers
    expect_field(REG_REPLAY_TIMEOUT, 32'hFFFF_FFFF, 32'h0000_FFFF);
    expect_field(REG_REPLAY_TIMEOUT, 32'h0000_0030, 32'h0000_0030);
    expect_field(REG_RETRY_LIMIT, 32'hFFFF_FFFF, 32'h0000_000F);
    expect_field(REG_RETRY_LIMIT, 32'h0000_0002, 32'h0000_0002);
    expect_field(REG_LOCK_TIMEOUT, 32'hFFFF_FFFF, 32'h0000_FFFF);
    expect_field(REG_LOCK_TIMEOUT, 32'h0000_5A5A, 32'h0000_5A5A);
    expect_field(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_0FFF);
    expect_field(REG_IRQ_ENABLE, 32'h0000_0000, 32'h0000_0000);
    expect_field(REG_ID, 32'h0, ID_VALUE);
    expect_field(REG_CONTROL, 32'h0, 32'h0);
    expect_field(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0);
    reg_write(status_addr(0), 32'hFFFF_FFFF);
    reg_read(status_addr(0), value);
    if (value[31:16] != 0 || value[7:5] != 0 || value[1]) begin
      $error("apb: PLANE_STATUS 0 reads %08h after a write", value);
    end

    configure(256, 4, LOSS_LOCK_TIMEOUT);
    tx_rate = 40;
    traffic_enable = 1'b1;
    wait_up(4'hF, 5000, "apb bring-up");
    for (int p = 0; p < 4; p++) begin
      reg_read(status_addr(p), value);
      if (value[31:16] != 0 || value[7:0] != 8'h19) begin
        $error("apb: PLANE_STATUS %0d of a live plane reads %08h, expected up, both lanes locked", p, value);
      end
    end

    // Counters count and clear on a write
    inject(2, INJECT_FLIP, MATCH_DATA, 1, 64'h0000_0010_0000_0000, 64'h0);
    wait_cycles(300);
    for (int p = 0; p < 4; p++) begin
      reg_expect(counter_addr(REG_CRC_ERRORS, p), (p == 2) ? 32'h1 : 32'h0, "CRC_ERRORS count");
      reg_expect(counter_addr(REG_REPLAYS, p), (p == 2) ? 32'h1 : 32'h0, "REPLAYS count");
      reg_expect(counter_addr(REG_TIMEOUTS, p), 32'h0, "TIMEOUTS count");
    end
    reg_write(counter_addr(REG_CRC_ERRORS, 2), 32'h1234);
    reg_write(counter_addr(REG_REPLAYS, 2), 32'h0);
    reg_write(counter_addr(REG_SEQ_ERRORS, 2), 32'hFFFF_FFFF);
    wait_cycles(100);
    reg_expect(counter_addr(REG_CRC_ERRORS, 2), 32'h0, "CRC_ERRORS clear");
    reg_expect(counter_addr(REG_REPLAYS, 2), 32'h0, "REPLAYS clear");
    reg_expect(counter_addr(REG_SEQ_ERRORS, 2), 32'h0, "SEQ_ERRORS clear");

    // Counters of all planes clear, with the writes shifted over the phases of a handshake round
    for (int shift = 0; shift < 4; shift++) begin
      fork
        inject(0, INJECT_FLIP, MATCH_DATA, 1, 64'h0000_0000_0100_0000, 64'h0);
        inject(1, INJECT_FLIP, MATCH_DATA, 2, 64'h0, 64'h0000_0000_0000_0400);
        inject(2, INJECT_FLIP, MATCH_DATA, 1, 64'h0, 64'h0020_0000_0000_0000);
        inject(3, INJECT_FLIP, MATCH_DATA, 2, 64'h0000_0008_0000_0000, 64'h0);
      join
      wait_cycles(300);
      for (int p = 0; p < 4; p++) begin
        reg_expect(counter_addr(REG_CRC_ERRORS, p), 32'h1, "CRC_ERRORS before a clear");
        reg_expect(counter_addr(REG_REPLAYS, p), 32'h1, "REPLAYS before a clear");
      end
      repeat (shift) @(posedge apb_clk);
      for (int p = 0; p < 4; p++) begin
        reg_write(counter_addr(REG_CRC_ERRORS, p), 32'h0);
        reg_write(counter_addr(REG_REPLAYS, p), 32'h0);
      end
      wait_cycles(100);
      for (int p = 0; p < 4; p++) begin
        reg_expect(counter_addr(REG_CRC_ERRORS, p), 32'h0, "CRC_ERRORS clear");
        reg_expect(counter_addr(REG_REPLAYS, p), 32'h0, "REPLAYS clear");
      end
    end

    // A clear and an error close together leave at most the one new error
    for (int d = 0; d < 8; d++) begin
      fork
        reg_write(counter_addr(REG_CRC_ERRORS, 1), 32'h0);
        begin
          wait_cycles(d * 3);
          inject(1, INJECT_FLIP, MATCH_DATA, 2, 64'h0000_0000_0000_0100, 64'h0);
        end
      join
      wait_cycles(200);
      reg_read(counter_addr(REG_CRC_ERRORS, 1), value);
      if (value > 1) begin
        $error("CRC_ERRORS clear and event in one round: reads %0d, expected 0 or 1", value);
      end
    end
    reg_write(counter_addr(REG_CRC_ERRORS, 1), 32'h0);
    wait_cycles(100);
    inject(1, INJECT_FLIP, MATCH_DATA, 2, 64'h0000_0000_0000_0100, 64'h0);
    wait_cycles(200);
    reg_expect(counter_addr(REG_CRC_ERRORS, 1), 32'h1, "CRC_ERRORS after a clear");

    // Interrupt of a forced failure, with a clear right behind the command
    reg_write(REG_IRQ_ENABLE, 32'h0F);
    force_fail(4'b0010);
    reg_write(REG_IRQ_STATUS, 32'h2);
    wait_failed(4'b0010, 500, "force fail");
    wait_cycles(100);
    reg_expect(REG_IRQ_STATUS, 32'h2, "force fail event against a clear");
    expect_irq_line(1'b1, "force fail");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h2, "clear of a bit that is not set");
    reg_write(REG_IRQ_ENABLE, 32'h0D);
    expect_irq_line(1'b0, "interrupt disabled");
    reg_write(REG_IRQ_ENABLE, 32'h0F);
    expect_irq_line(1'b1, "interrupt enabled");
    reg_write(REG_IRQ_STATUS, 32'h2);
    reg_expect(REG_IRQ_STATUS, 32'h0, "interrupt cleared");
    expect_irq_line(1'b0, "interrupt cleared");

    // A force fail of a failed plane does nothing, a re-enable restarts it
    force_fail(4'b0010);
    wait_cycles(200);
    reg_expect(REG_IRQ_STATUS, 32'h0, "force fail of a failed plane");
    wait_drained(4'b0010, 3000, "force fail");
    reenable(4'b0010);
    wait_up(4'b0010, 4000, "re-enable");
    expect_plane_state(1, 3'b001, "re-enable");

    // Force fail and re-enable in one write
    reg_write(REG_CONTROL, 32'h0000_0404);
    wait_cycles(300);
    wait_up(4'b0100, 4000, "fail and re-enable in one write");
    reg_expect(REG_IRQ_STATUS, 32'h4, "fail and re-enable in one write");
    reg_write(REG_IRQ_STATUS, 32'h4);

    // A force fail that meets the plane failing on its own
    cut[3] = 1'b1;
    wait_status(4'b1000, 3, 1'b0, 4 * MARKER_CYCLES + 200, "cut plane lock");
    wait_cycles(LOSS_LOCK_TIMEOUT - 60);
    force_fail(4'b1000);
    wait_failed(4'b1000, 1000, "force fail meets lock failure");
    reg_expect(REG_IRQ_STATUS, 32'h8, "force fail meets lock failure");
    cut[3] = 1'b0;
    wait_drained(4'b1000, 3000, "force fail meets lock failure");
    reenable(4'b1000);
    wait_up(4'b1000, 4000, "force fail meets lock failure");
    reg_write(REG_IRQ_STATUS, 32'h8);

    // An init frame on a live plane fails it and raises its init bit
    inject_replace(0, KIND_INIT, 8'h5A, MATCH_ANY);
    wait_failed(4'b0001, 500, "init while up");
    wait_cycles(100);
    reg_expect(REG_IRQ_STATUS, 32'h11, "init while up");
    wait_drained(4'b0001, 3000, "init while up");
    reenable(4'b0001);
    wait_up(4'b0001, 4000, "init while up");
    reg_write(REG_IRQ_STATUS, 32'hFF);

    // A late copy of the handshake init is ignored
    stop_traffic();
    wait_delivered(4000, "late init");
    force_fail(4'b0001);
    wait_failed(4'b0001, 500, "late init");
    wait_drained(4'b0001, 3000, "late init");
    reenable(4'b0001);
    wait_up(4'b0001, 4000, "late init");
    reg_read(status_addr(0), value);
    next_seq = value[15:8];
    reg_write(REG_IRQ_STATUS, 32'hFF);
    inject_replace(0, KIND_INIT, next_seq, MATCH_ANY);
    wait_cycles(300);
    expect_plane_state(0, 3'b001, "late copy of the init");
    reg_expect(REG_IRQ_STATUS, 32'h0, "late copy of the init");
    traffic_enable = 1'b1;
    wait_cycles(500);
    finish_run(500);
  endtask

  // LAP
  // A plane's lanes are cut once the host has every frame, and the plane is failed and re-enabled at once, so
  // it keeps through its handshake the frames whose acknowledgements were lost, while three planes carry
  // traffic. Its lanes are made longer so that more acknowledgements are on the way. When the next tag
  // reaches the quarter before theirs (LAP_QUARTER), the top must hold the host back and recall the plane.
  // Every plane is first failed and drained once, and the host rate is checked in each quarter, so a wrong
  // count of freed frames shows as a stall that does not end or as one in normal traffic. A count that is a
  // few frames off shows only in where the stall ends, so that edge is checked against the bench's own count
  // of held frames, with the recalled plane re-enabled throughout its drain and the next plane the last to
  // free its drained copies.
  localparam int LAP_LOCK_TIMEOUT = 65535;
  localparam longint LAP_HOLD = 16200;        // frames taken before the plane holds, late in the first quarter
  localparam longint LAP_QUARTER = 49152;
  localparam longint LAP_SLACK = 64;          // tags that a status snapshot two rounds old can lag by
  localparam int LAP_SPOIL_AFTER = 300;       // core cycles that the next plane stays spoiled after the recall
  localparam int LAP_REOPEN = 32;             // core cycles from the last held frame freed at the pins to a tag

  task automatic lap_reach(input longint frames, input int limit, input string what);
    longint start;
    start = cycles;
    while (taken - epoch_base < frames) begin
      @(posedge core_clk);
      if (cycles - start > longint'(limit)) begin
        $error("%s: the host took %0d of %0d frames within %0d core cycles", what, taken - epoch_base, frames,
               limit);
        break;
      end
    end
  endtask

  task automatic run_lap();
    int plane;
    int next_plane;
    int reenables;
    int handshake_reads;
    logic [1:0] lapped;
    logic [3:0] mask;
    logic [31:0] status;
    longint start;
    longint reopen;
    string what;
    watchdog_ns = 100000.0;
    plane = int'(seed % 4);
    next_plane = (plane + 1) % 4;
    mask = 4'(1 << plane);
    lapped = 2'((LAP_QUARTER >> 14) + 1);
    lane_delay[2 * plane] = lane_delay[2 * plane] + 48;
    lane_delay[2 * plane + 1] = lane_delay[2 * plane + 1] + 48;
    bring_up(512, 4, LAP_LOCK_TIMEOUT);

    // Every plane failed, drained and back
    for (int p = 0; p < 4; p++) begin
      what = $sformatf("lap: plane %0d failed and back", p);
      force_fail(4'(1 << p));
      wait_failed(4'(1 << p), 500, what);
      wait_drained(4'(1 << p), 3000, what);
      reenable(4'(1 << p));
      wait_up(4'(1 << p), 4000, what);
    end
    reg_write(REG_IRQ_STATUS, 32'hFF);
    lap_reach(LAP_HOLD, 26000, "lap: first quarter");

    // Held through a handshake that cannot end
    // Host traffic waits while the plane may still be live, because a frame lost on its lanes would hold the
    // merge head and the credit window.
    what = "lap: held frames";
    stop_traffic();
    wait_delivered(2000, what);
    cut[plane] = 1'b1;
    reg_write(REG_CONTROL, {20'h0, mask, 4'h0, mask});
    wait_status(mask, 0, 1'b0, 500, what);
    traffic_enable = 1'b1;
    $display("%s: plane %0d cut at core cycle %0d, %0d frames taken", what, plane, cycles, taken - epoch_base);
    wait_status(mask, 1, 1'b0, 500, what);
    lap_reach(LAP_QUARTER - LAP_SLACK, LAP_LOCK_TIMEOUT - 2000, "lap: second and third quarters");

    // Stall and recall
    // The plane is re-enabled at every configuration round while it drains, and it must fail again each time
    // until it holds no frame of the lapped quarter. The next plane loses its acknowledgements meanwhile, so
    // it is the last to free its share of the drained copies.
    what = "lap: recall";
    wait_failed(mask, 3000, what);
    if (quarter_held[lapped] == 0) begin
      $error("%s: the bench sees no frame of quarter %0d held by plane %0d", what, lapped, plane);
    end
    spoil[next_plane] = 1'b1;
    start = cycles;
    reenables = 0;
    handshake_reads = 0;
    while (handshake_reads < 2) begin
      reenable(mask);
      reenables++;
      reg_read(status_addr(plane), status);
      handshake_reads = status[1] ? 0 : handshake_reads + 1;
      if (cycles - start > 4000) begin
        $error("%s: plane %0d still failed 4000 core cycles after its recall (status %08h)", what, plane, status);
        break;
      end
    end
    $display("%s: plane %0d re-enabled %0d times, in its handshake by core cycle %0d, %0d frames of quarter %0d held",
             what, plane, reenables, cycles, quarter_held[lapped], lapped);
    wait_cycles(LAP_SPOIL_AFTER);
    spoil[next_plane] = 1'b0;

    // Host window
    what = "lap: window";
    start = cycles;
    while (tags_given <= LAP_QUARTER && cycles - start <= 3000) begin
      @(posedge core_clk);
    end
    if (tags_given <= LAP_QUARTER) begin
      $error("%s: tag %04h not given out within 3000 core cycles", what, 16'(LAP_QUARTER));
    end else begin
      reopen = quarter_opened[LAP_QUARTER >> 14] - quarter_freed[lapped];
      $display("%s: tag %04h given out at core cycle %0d, %0d core cycles after quarter %0d was freed",
               what, 16'(LAP_QUARTER), quarter_opened[LAP_QUARTER >> 14], reopen, lapped);
      if (reopen > LAP_REOPEN) begin
        $error("%s: tag %04h given out %0d core cycles after the last frame of quarter %0d was freed, %0d at most",
               what, 16'(LAP_QUARTER), reopen, lapped, LAP_REOPEN);
      end
    end
    lap_reach(LAP_QUARTER + 2000, 6000, "lap: fourth quarter");

    // Plane back
    cut[plane] = 1'b0;
    recover_plane(plane, "lap: plane back");
    finish_run(LAP_QUARTER + 2000);
  endtask

  // CORE CLOCK LOSS
  // Every plane is its own far end, so core_clk cannot stop at one end of a link alone. It stops for the
  // whole block instead, with the lane, transmit and APB clocks running on. Every receive elastic buffer then
  // overruns, and the transmit elastic buffers run dry, so the frames lost on the lanes are replayed by the
  // same planes once the core runs again. A core below the lane word rate overruns the same way and holds
  // each episode open until it runs at speed again. Each stop of 12 lane cycles or more and each slow phase
  // is one episode per lane. The slow phases that outlast LOCK_TIMEOUT fail every plane.
  localparam real PLL_SLOW_NS = 2000.0;
  localparam real PLL_STUCK_NS = 3000.0;
  localparam real PLL_DRIFT_NS = 10000.0;     // the slowest lane overruns after about 7.5 us
  localparam int RELOCK_CYCLES = 6 * MARKER_CYCLES;   // three missed markers, then two to lock again
  localparam int LOSS_REPLAY_TIMEOUT = 512;
  localparam int OVERRUN_LOCK_TIMEOUT = 4096;
  localparam logic [31:0] OVERRUN_IRQ = 32'h0000_0F00;
  localparam logic [31:0] FAILED_IRQ = 32'h0000_0F0F;
  localparam logic [31:0] ONE_EACH_LANE = 32'h0001_0001;

  logic [7:0] overrun_seen;

  // Polls PLANE_STATUS until every lane has been seen out of lock and then locked again. Lanes already seen
  // in an overrun count as out of lock.
  task automatic watch_relock(input int limit, input logic [7:0] out_of_lock, input string what);
    logic [31:0] status;
    logic [7:0] dropped;
    logic [7:0] relocked;
    longint start;
    dropped = out_of_lock;
    relocked = '0;
    start = cycles;
    while (relocked != 8'hFF) begin
      for (int p = 0; p < 4; p++) begin
        reg_read(status_addr(p), status);
        for (int lane = 0; lane < 2; lane++) begin
          if (!status[3 + lane]) begin
            dropped[2 * p + lane] = 1'b1;
          end else if (dropped[2 * p + lane]) begin
            relocked[2 * p + lane] = 1'b1;
          end
        end
      end
      if (cycles - start > longint'(limit)) begin
        $error("%s: within %0d core cycles, lanes %08b never lost lock and lanes %08b did not lock again", what,
               limit, ~dropped, dropped & ~relocked);
        return;
      end
    end
    $display("%s: every lane lost lock and locked again within %0d core cycles", what, cycles - start);
  endtask

  // Polls PLANE_STATUS until every lane has shown its overrun level.
  task automatic watch_overrun(input real limit_ns, input string what);
    logic [31:0] status;
    real start_ns;
    overrun_seen = '0;
    start_ns = $realtime;
    while (overrun_seen != 8'hFF) begin
      for (int p = 0; p < 4; p++) begin
        reg_read(status_addr(p), status);
        overrun_seen[2 * p +: 2] = overrun_seen[2 * p +: 2] | status[6:5];
      end
      if ($realtime - start_ns > limit_ns) begin
        $error("%s: lanes %08b showed no overrun in PLANE_STATUS within %0.0f ns", what, ~overrun_seen, limit_ns);
        return;
      end
    end
    $display("%s: every lane shows its overrun after %0.0f ns", what, $realtime - start_ns);
  endtask

  task automatic expect_overrun_levels(input logic [1:0] level, input string what);
    logic [31:0] status;
    for (int p = 0; p < 4; p++) begin
      reg_read(status_addr(p), status);
      if (status[6:5] != level) begin
        $error("%s: plane %0d PLANE_STATUS %08h, lane overrun bits %02b, expected %02b", what, p, status,
               status[6:5], level);
      end
    end
  endtask

  task automatic expect_overflows(input logic [31:0] expected, input string what);
    for (int p = 0; p < 4; p++) begin
      reg_expect(overflow_addr(p), expected, $sformatf("%s, plane %0d OVERFLOWS", what, p));
    end
  endtask

  task automatic clear_overflows(input string what);
    for (int p = 0; p < 4; p++) begin
      reg_write(overflow_addr(p), 32'h0);
    end
    wait_cycles(100);
    expect_no_overflows(what);
  endtask

  task automatic clear_interrupts(input logic [31:0] bits, input string what);
    reg_write(REG_IRQ_STATUS, bits);
    reg_expect(REG_IRQ_STATUS, 32'h0, what);
    expect_irq_line(1'b0, what);
  endtask

  // The link must come back without a failure, and frames must flow again. The nack for a frame lost on the
  // lanes can be lost too, so the first frame back may wait for the replay timeout.
  task automatic expect_link_back(input logic [31:0] irq, input string what);
    longint unsigned frames;
    longint start;
    wait_locked(4000, what);
    reg_expect(REG_IRQ_STATUS, irq, what);
    frames = received;
    start = cycles;
    while (received == frames) begin
      @(posedge core_clk);
      if (cycles - start > 2 * LOSS_REPLAY_TIMEOUT) begin
        $error("%s: no frame came back within %0d core cycles after the lanes locked again", what,
               2 * LOSS_REPLAY_TIMEOUT);
        break;
      end
    end
    $display("%s: frames flow again at core cycle %0d, %0d frames back", what, cycles, received);
  endtask

  // core_clk is held low from a falling edge in mid-frame for at least the given number of lane periods.
  task automatic stop_core(input real length_ns);
    do begin
      @(posedge core_clk);
    end while (rx_beat[0] != 1);
    core_run = 1'b0;
    @(negedge core_clk);
    #(length_ns);
    core_run = 1'b1;
  endtask

  task automatic short_stop(input int lane_cycles);
    string what;
    what = $sformatf("core clock stopped for %0d lane cycles", lane_cycles);
    stop_core(real'(lane_cycles) * LANE_PERIOD_NS);
    wait_cycles(400);
    expect_no_overflows(what);
    reg_expect(REG_IRQ_STATUS, 32'h0, what);
    for (int p = 0; p < 4; p++) begin
      expect_plane_state(p, 3'b001, what);
    end
  endtask

  task automatic counted_stop(input real length_ns, input string what);
    stop_core(length_ns);
    watch_relock(RELOCK_CYCLES, 8'h00, what);
    expect_link_back(OVERRUN_IRQ, what);
    expect_overrun_levels(2'b00, what);
    expect_overflows(ONE_EACH_LANE, what);
  endtask

  // Each slow phase is watched for its overrun level while it lasts.
  task automatic slow_core(input real period_ns, input real length_ns, input string what);
    real nominal_ns;
    nominal_ns = core_period_ns;
    fork
      begin
        core_period_ns = period_ns;
        #(length_ns);
        core_period_ns = nominal_ns;
      end
      watch_overrun(length_ns, what);
    join
  endtask

  // A slow phase that fails every plane. The planes are re-enabled once their lanes have locked again, and
  // replay what they hold.
  task automatic failing_slowdown(input real period_ns, input real length_ns, input string what);
    logic [31:0] status;
    reg_write(REG_LOCK_TIMEOUT, 32'd1024);
    slow_core(period_ns, length_ns, what);
    for (int p = 0; p < 4; p++) begin
      reg_read(status_addr(p), status);
      if (!status[1]) begin
        $error("%s: plane %0d not failed at the end of the slow phase (PLANE_STATUS %08h)", what, p, status);
      end
    end
    reg_expect(REG_IRQ_STATUS, FAILED_IRQ, what);
    expect_irq_line(1'b1, what);
    wait_status(4'hF, 3, 1'b1, RELOCK_CYCLES, what);
    wait_status(4'hF, 4, 1'b1, RELOCK_CYCLES, what);
    expect_overrun_levels(2'b00, what);
    expect_overflows(ONE_EACH_LANE, what);
    reg_write(REG_LOCK_TIMEOUT, 32'(OVERRUN_LOCK_TIMEOUT));
    reenable(4'hF);
    wait_up(4'hF, 4000, what);
    clear_interrupts(FAILED_IRQ, what);
    clear_overflows(what);
  endtask

  task automatic run_coreclk();
    logic [31:0] value;
    string what;
    watchdog_ns = 100000.0;
    bring_up(LOSS_REPLAY_TIMEOUT, 8, OVERRUN_LOCK_TIMEOUT);
    wait_cycles(600);
    expect_no_overflows("before the core clock stops");
    expect_overrun_levels(2'b00, "before the core clock stops");

    // Short stops
    short_stop(1);
    short_stop(5);

    // First counted stop, with the overrun interrupt bits cleared one by one
    what = "core clock stopped for 12 lane cycles";
    counted_stop(12.0 * LANE_PERIOD_NS, what);
    expect_irq_line(1'b0, "overrun interrupts disabled");
    reg_write(REG_IRQ_ENABLE, 32'h100);
    expect_irq_line(1'b1, "overrun interrupt of plane 0 enabled");
    reg_write(REG_IRQ_STATUS, 32'h0FF);
    reg_expect(REG_IRQ_STATUS, OVERRUN_IRQ, "write of 1 to the other bits");
    reg_write(REG_IRQ_STATUS, 32'h100);
    reg_expect(REG_IRQ_STATUS, 32'hE00, "overrun bit of plane 0 cleared");
    expect_irq_line(1'b0, "overrun bit of plane 0 cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0FF);
    expect_irq_line(1'b0, "overrun interrupts of planes 1 to 3 disabled");
    reg_write(REG_IRQ_ENABLE, 32'h800);
    expect_irq_line(1'b1, "overrun interrupt of plane 3 enabled");
    reg_write(REG_IRQ_STATUS, 32'hA00);
    reg_expect(REG_IRQ_STATUS, 32'h400, "overrun bits of planes 1 and 3 cleared");
    expect_irq_line(1'b0, "overrun bit of plane 3 cleared");
    reg_write(REG_IRQ_ENABLE, 32'h400);
    expect_irq_line(1'b1, "overrun interrupt of plane 2 enabled");
    clear_interrupts(32'h400, "overrun bit of plane 2 cleared");
    reg_write(REG_IRQ_ENABLE, 32'hFFF);

    // A write clears both lanes of its own plane only
    reg_write(overflow_addr(0), 32'h0001_0000);
    wait_cycles(100);
    reg_expect(overflow_addr(0), 32'h0, "OVERFLOWS clear of plane 0");
    for (int p = 1; p < 4; p++) begin
      reg_expect(overflow_addr(p), ONE_EACH_LANE, "OVERFLOWS of the other planes after a clear of plane 0");
    end
    clear_overflows("OVERFLOWS clear after 12 lane cycles");

    // Longer stops, each one episode per lane
    counted_stop(13.0 * LANE_PERIOD_NS, "core clock stopped for 13 lane cycles");
    expect_irq_line(1'b1, "overrun interrupts enabled");
    clear_interrupts(OVERRUN_IRQ, "stop of 13 lane cycles");
    clear_overflows("OVERFLOWS clear after 13 lane cycles");
    counted_stop(257.0 * LANE_PERIOD_NS, "core clock stopped for 257 lane cycles");
    clear_interrupts(OVERRUN_IRQ, "stop of 257 lane cycles");
    clear_overflows("OVERFLOWS clear after 257 lane cycles");
    counted_stop(10000.0 * LANE_PERIOD_NS, "core clock stopped for 10000 lane cycles");
    clear_interrupts(OVERRUN_IRQ, "stop of 10000 lane cycles");
    clear_overflows("OVERFLOWS clear after 10000 lane cycles");
    wait_cycles(600);

    // Core clock below the lane word rate, no plane failed
    what = "core clock at 0.9 of the lane rate for 2 us";
    slow_core(LANE_PERIOD_NS / 0.9, PLL_SLOW_NS, what);
    watch_relock(RELOCK_CYCLES, overrun_seen, what);
    expect_link_back(OVERRUN_IRQ, what);
    expect_overrun_levels(2'b00, what);
    expect_overflows(ONE_EACH_LANE, what);
    clear_interrupts(OVERRUN_IRQ, what);
    clear_overflows(what);
    wait_cycles(600);

    // Slow for longer than LOCK_TIMEOUT
    failing_slowdown(LANE_PERIOD_NS / 0.9, PLL_STUCK_NS, "core clock at 0.9 of the lane rate for 3 us");
    wait_cycles(600);
    failing_slowdown(LANE_PERIOD_NS / 0.999, PLL_DRIFT_NS, "core clock 0.1% below the lane rate for 10 us");
    wait_cycles(600);
    reg_read(REG_IRQ_STATUS, value);
    if (value != 0) begin
      $error("coreclk: IRQ_STATUS %08h at the end", value);
    end
    finish_run(3000);
  endtask

  // CONFIGURATION ROUNDS
  // A round takes at most 32 ns, a write takes effect in the core within two rounds, and a read returns status
  // at most two rounds old. A plane adds the registers at its ports, and the top its status register.
  localparam real ROUND_NS = 32.0;
  localparam real WRITE_EFFECT_NS = 2.0 * ROUND_NS;
  localparam real STATUS_AGE_NS = 2.0 * ROUND_NS;
  localparam real APB_PERIOD_NS = 4.0;
  localparam int PORT_CYCLES = 4;  // plane input register, the decision, plane output register, top status register

  function automatic int draw(inout logic [31:0] state, input int low, input int high);
    state = xorshift(state);
    return low + int'(state % 32'(high - low + 1));
  endfunction

  // A failure raised by the core at the latest when the write has taken effect reaches apb_irq within two more
  // rounds, sampled at the next APB edge.
  function automatic real failure_bound_ns();
    return WRITE_EFFECT_NS + real'(PORT_CYCLES) * core_period_ns + STATUS_AGE_NS + APB_PERIOD_NS;
  endfunction

  task automatic expect_failure_within(input int plane, input real from_ns, input real bound_ns, input string from_what,
                                     input string what);
    logic [31:0] status;
    logic [31:0] irq_status;
    while (!apb_irq && $realtime - from_ns <= bound_ns) begin
      @(posedge apb_clk);
    end
    if (!apb_irq) begin
      reg_read(REG_IRQ_STATUS, irq_status);
      reg_read(status_addr(plane), status);
      $error("%s: plane %0d not failed %0.1f ns after %s (IRQ_STATUS %03h, PLANE_STATUS %04h), expected %s", what,
             plane, $realtime - from_ns, from_what, irq_status, status,
             $sformatf("its interrupt within %0.1f ns", bound_ns));
      return;
    end
    $display("%s: plane %0d interrupt %0.1f ns after %s, bound %0.1f ns", what, plane, $realtime - from_ns,
             from_what, bound_ns);
    reg_expect(REG_IRQ_STATUS, 32'(1 << plane), what);
  endtask

  task automatic expect_failed(input int plane, input string what);
    logic [31:0] status;
    reg_read(status_addr(plane), status);
    if (!status[1]) begin
      $error("%s: plane %0d PLANE_STATUS %08h after its interrupt, expected failed", what, plane, status);
    end
  endtask

  task automatic expect_not_failed(input int plane, input string what);
    logic [31:0] status;
    reg_read(status_addr(plane), status);
    if (status[1] || apb_irq) begin
      $error("%s: plane %0d failed before the write (PLANE_STATUS %08h, apb_irq %0b)", what, plane, status, apb_irq);
    end
  endtask

  // LOWERED LIMITS
  // A limit written below a count that is already past it acts as soon as the write has taken effect. Every
  // plane has its replay timeout lowered while its far end keeps the last acknowledgement state, lanes lose
  // their clock under a lowered lock timeout, the retry limit falls below the rewinds already counted, and
  // planes re-enabled against a far end that never answers have their handshake bound lowered. The values and
  // the count at the write are drawn by seed.
  localparam int LIMITS_RETRY_LIMIT = 15;

  // The replay leaves the lanes behind at most the rest of a frame and a marker beat (5 beats), the 10 entries
  // of the transmit elastic buffer and the output register, one lane cycle each, and the replay memory's read
  // and capture.
  function automatic real rewind_bound_ns();
    return WRITE_EFFECT_NS + real'(PORT_CYCLES + 2) * core_period_ns + 16.0 * LANE_PERIOD_NS;
  endfunction

  task automatic lowered_replay_timeout(input int plane, input int old_value, input int new_value,
                                        input int idle_cycles);
    string what;
    longint rewinds_before;
    longint start;
    logic [31:0] timeouts;
    logic [31:0] replays;
    real write_ns;
    real bound_ns;
    what = $sformatf("REPLAY_TIMEOUT %0d lowered to %0d after %0d core cycles without ack progress", old_value,
                     new_value, idle_cycles);
    reg_write(REG_REPLAY_TIMEOUT, 32'(old_value));
    wait_cycles(100);
    reg_read(counter_addr(REG_TIMEOUTS, plane), timeouts);
    reg_read(counter_addr(REG_REPLAYS, plane), replays);
    rewinds_before = rewinds[plane];
    hold_ack[plane] = 1'b1;
    start = cycles;
    while (cycles - ack_changed[plane] < longint'(idle_cycles)) begin
      @(posedge core_clk);
      if (cycles - start > longint'(idle_cycles) + 2000) begin
        $error("%s: plane %0d still sees its acknowledgements change %0d core cycles after the hold", what, plane,
               cycles - start);
        break;
      end
    end
    if (rewinds[plane] != rewinds_before) begin
      $error("%s: plane %0d rewound before the write, %0d core cycles after the acknowledgements stopped", what,
             plane, cycles - start);
    end

    reg_write(REG_REPLAY_TIMEOUT, 32'(new_value));
    write_ns = $realtime;
    bound_ns = rewind_bound_ns();
    while (rewinds[plane] == rewinds_before && $realtime - write_ns <= bound_ns) begin
      @(posedge core_clk);
    end
    if (rewinds[plane] == rewinds_before) begin
      $error("%s: plane %0d no rewind %0.1f ns after the write, expected one within %0.1f ns", what, plane,
             $realtime - write_ns, bound_ns);
    end
    $display("%s: plane %0d rewound %0.1f ns after the write, bound %0.1f ns", what, plane,
             rewind_ns[plane] - write_ns, bound_ns);
    hold_ack[plane] = 1'b0;

    // One timeout rewind, counted in both counters
    wait_cycles(200);
    reg_expect(counter_addr(REG_TIMEOUTS, plane), timeouts + 32'd1, what);
    reg_expect(counter_addr(REG_REPLAYS, plane), replays + 32'd1, what);
  endtask

  task automatic lowered_lock_timeout(input int lane, input int old_value, input int new_value,
                                      input int stopped_cycles);
    string what;
    int plane;
    longint start;
    real write_ns;
    plane = lane / 2;
    what = $sformatf("LOCK_TIMEOUT %0d lowered to %0d after %0d core cycles without the clock of lane %0d",
                     old_value, new_value, stopped_cycles, lane);
    reg_write(REG_LOCK_TIMEOUT, 32'(old_value));
    wait_cycles(100);
    rx_run[lane] = 1'b0;
    start = cycles;
    while (cycles - start < longint'(stopped_cycles)) begin
      @(posedge core_clk);
    end
    expect_not_failed(plane, what);
    reg_write(REG_LOCK_TIMEOUT, 32'(new_value));
    write_ns = $realtime;
    expect_failure_within(plane, write_ns, failure_bound_ns(), "the write", what);
    expect_failed(plane, what);
    rx_run[lane] = 1'b1;
    recover_plane(plane, what);
  endtask

  task automatic lowered_handshake_bound(input int plane, input int old_value, input int new_value,
                                         input int handshake_cycles);
    string what;
    logic [3:0] mask;
    longint start;
    real write_ns;
    mask = 4'(1 << plane);
    what = $sformatf("LOCK_TIMEOUT %0d lowered to %0d after %0d core cycles of a handshake that never ends",
                     old_value, new_value, handshake_cycles);
    reg_write(REG_LOCK_TIMEOUT, 32'(old_value));
    force_fail(mask);
    wait_failed(mask, 500, what);
    wait_drained(mask, 3000, what);
    reg_write(REG_IRQ_STATUS, 32'hFF);
    spoil[plane] = 1'b1;
    wait_cycles(50);
    reenable(mask);
    start = cycles;
    wait_status(mask, 1, 1'b0, 500, what);
    while (cycles - start < longint'(handshake_cycles)) begin
      @(posedge core_clk);
    end
    expect_not_failed(plane, what);
    reg_write(REG_LOCK_TIMEOUT, 32'(new_value));
    write_ns = $realtime;
    expect_failure_within(plane, write_ns, failure_bound_ns(), "the write", what);
    expect_failed(plane, what);
    spoil[plane] = 1'b0;
    recover_plane(plane, what);
  endtask

  // The retry count is checked at the next timeout rewind, which can come just before the write takes effect.
  localparam int RETRY_TIMEOUT = 200;

  task automatic lowered_retry_limit(input int plane, input int rewind_count, input int new_value);
    string what;
    longint rewinds_before;
    longint start;
    real write_ns;
    real bound_ns;
    what = $sformatf("RETRY_LIMIT %0d lowered to %0d after %0d timeout rewinds", LIMITS_RETRY_LIMIT, new_value,
                     rewind_count);
    reg_write(REG_REPLAY_TIMEOUT, 32'(RETRY_TIMEOUT));
    wait_cycles(100);
    rewinds_before = rewinds[plane];
    hold_ack[plane] = 1'b1;
    start = cycles;
    while (rewinds[plane] - rewinds_before < longint'(rewind_count)) begin
      @(posedge core_clk);
      if (cycles - start > longint'((rewind_count + 2) * 2 * RETRY_TIMEOUT)) begin
        $error("%s: plane %0d rewound %0d times in %0d core cycles without ack progress, REPLAY_TIMEOUT is %0d",
               what, plane, rewinds[plane] - rewinds_before, cycles - start, RETRY_TIMEOUT);
        break;
      end
    end
    expect_not_failed(plane, what);
    reg_write(REG_RETRY_LIMIT, 32'(new_value));
    write_ns = $realtime;
    bound_ns = failure_bound_ns() + real'(RETRY_TIMEOUT) * core_period_ns;
    expect_failure_within(plane, write_ns, bound_ns, "the write", what);
    expect_failed(plane, what);
    hold_ack[plane] = 1'b0;
    recover_plane(plane, what);
    reg_write(REG_RETRY_LIMIT, 32'(LIMITS_RETRY_LIMIT));
  endtask

  task automatic run_limits();
    logic [31:0] random_value;
    int old_value;
    int new_value;
    int rewind_count;
    watchdog_ns = 60000.0;
    bring_up(1024, LIMITS_RETRY_LIMIT, 4096);
    reg_write(REG_IRQ_ENABLE, 32'h0F);
    wait_cycles(300);
    random_value = mix32(seed + 11);

    // Replay timeout on every plane
    for (int i = 0; i < 4; i++) begin
      old_value = draw(random_value, 2000, 4000);
      new_value = draw(random_value, 200, 800);
      lowered_replay_timeout((i + int'(seed)) % 4, old_value, new_value,
                             draw(random_value, new_value + 200, new_value + 800));
      wait_cycles(200);
    end
    reg_write(REG_REPLAY_TIMEOUT, 32'd1024);

    // Lock timeout with a lane clock stopped
    for (int i = 0; i < 2; i++) begin
      old_value = draw(random_value, 6000, 9000);
      new_value = draw(random_value, 1024, 2000);
      lowered_lock_timeout(draw(random_value, 0, 7), old_value, new_value,
                           draw(random_value, new_value + 300, new_value + 1000));
    end

    // Retry limit
    for (int i = 0; i < 2; i++) begin
      rewind_count = draw(random_value, 4, 10);
      lowered_retry_limit(draw(random_value, 0, 3), rewind_count, draw(random_value, 1, rewind_count - 2));
    end
    reg_write(REG_REPLAY_TIMEOUT, 32'd1024);

    // Handshake bound
    for (int i = 0; i < 2; i++) begin
      old_value = draw(random_value, 6000, 9000);
      new_value = draw(random_value, 1024, 1500);
      lowered_handshake_bound(draw(random_value, 0, 3), old_value, new_value,
                              draw(random_value, new_value + 300, new_value + 1200));
    end
    reg_write(REG_LOCK_TIMEOUT, 32'd4096);
    reg_expect(REG_IRQ_STATUS, 32'h0, "limits");
    finish_run(2000);
  endtask

  // CORE RESETS AND THE CONFIGURATION HANDSHAKE
  // A CONTROL command written while the core is in reset acts in the first round after the release, and
  // PLANE_STATUS shows the last snapshot through the reset. Commands are written 26 to 99 core cycles before
  // the release of a 100-cycle core reset, once with the APB reset at its start as at power-up, and once as a
  // force fail and re-enable in one write. The snapshot is read with traffic running, where only its state
  // bits are known, and with traffic stopped, where the whole value is.
  localparam int CORE_HOLD_CYCLES = 100;

  // A command that waits through the reset is carried by one of the first two rounds after the release.
  task automatic control_in_core_reset(input int plane, input int lead_cycles, input bit with_reenable,
                                       input bit apb_reset);
    string what;
    logic [3:0] mask;
    longint start;
    real release_ns;
    mask = 4'(1 << plane);
    what = $sformatf("CONTROL force fail of plane %0d written %0d core cycles before the release of a core reset",
                     plane, lead_cycles);
    if (with_reenable) what = {what, ", with its re-enable"};
    if (apb_reset) what = {what, ", after an APB reset at its start"};
    wait_up(4'hF, 5000, what);
    reg_expect(REG_IRQ_STATUS, 32'h0, what);

    core_rst_n = 1'b0;
    if (apb_reset) apb_rst_n = 1'b0;
    start = cycles;
    if (apb_reset) begin
      repeat (APB_RESET_CYCLES) @(posedge apb_clk);
      @(negedge apb_clk);
      apb_rst_n = 1'b1;
      reg_write(REG_IRQ_ENABLE, 32'h0F);
    end
    while (longint'(cycles - start) < longint'(CORE_HOLD_CYCLES - lead_cycles - 14)) begin
      @(posedge core_clk);
    end
    reg_write(REG_CONTROL, {20'h0, with_reenable ? mask : 4'h0, 4'h0, mask});
    wait_cycles(lead_cycles);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_ns = $realtime;

    expect_failure_within(plane, release_ns, failure_bound_ns(), "the release", what);
    if (with_reenable) begin
      wait_up(mask, 4000, what);
    end else begin
      expect_failed(plane, what);
      wait_drained(mask, 3000, what);
      reenable(mask);
      wait_up(mask, 4000, what);
    end
    reg_write(REG_IRQ_STATUS, 32'hFF);
    reg_expect(REG_IRQ_STATUS, 32'h0, what);
    if (apb_reset) begin
      configure(1000, 5, 4000);
    end
  endtask

  // Reads that end before the release must show the last snapshot, and reads that start two rounds after it
  // status from after the reset, with the plane neither up nor locked, since no lane can lock again so soon.
  task automatic status_through_core_reset(input bit traffic, input int first_plane);
    string what;
    logic [31:0] previous [4];
    logic [31:0] held [4];
    logic [31:0] again;
    logic [31:0] value;
    bit read_once [4];
    int plane;
    int reads_in_reset;
    int reads_after;
    real start_ns;
    real reset_ns;
    real release_ns;
    bit released;
    what = "PLANE_STATUS through a core reset with traffic stopped";
    if (traffic) what = "PLANE_STATUS through a core reset with traffic running";
    wait_up(4'hF, 5000, what);
    if (!traffic) begin
      stop_traffic();
      wait_delivered(4000, what);
      wait_cycles(100);
    end
    for (int p = 0; p < 4; p++) begin
      reg_read(status_addr(p), previous[p]);
      read_once[p] = 1'b0;
    end
    for (int p = 0; p < 4 && !traffic; p++) begin
      reg_read(status_addr(p), again);
      if (again != previous[p]) begin
        $error("%s: plane %0d PLANE_STATUS %08h, then %08h with no traffic", what, p, previous[p], again);
      end
    end
    reads_in_reset = 0;
    reads_after = 0;

    released = 1'b0;
    release_ns = 0.0;
    core_rst_n = 1'b0;
    reset_ns = $realtime;
    fork
      begin
        wait_cycles(CORE_HOLD_CYCLES);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        release_ns = $realtime;
        released = 1'b1;
      end
      begin
        plane = first_plane % 4;
        forever begin
          start_ns = $realtime;
          reg_read(status_addr(plane), value);
          if (!released) begin
            reads_in_reset++;
            if (!read_once[plane]) begin
              held[plane] = value;
              read_once[plane] = 1'b1;
            end
            if (traffic && (value[7:0] != 8'h19 || value != held[plane])) begin
              $error("%s: plane %0d PLANE_STATUS %08h %0.1f ns into the reset, expected the last snapshot, %s",
                     what, plane, value, start_ns - reset_ns,
                     $sformatf("up with both lanes locked, as first read in the reset (%08h)", held[plane]));
            end
            if (!traffic && value != previous[plane]) begin
              $error("%s: plane %0d PLANE_STATUS %08h %0.1f ns into the reset, expected the last snapshot %08h",
                     what, plane, value, start_ns - reset_ns, previous[plane]);
            end
          end else if (start_ns >= release_ns + 2.0 * ROUND_NS) begin
            reads_after++;
            if (value[4:3] != 2'b00 || value[0]) begin
              $error("%s: plane %0d PLANE_STATUS %08h %0.1f ns after the release, expected %s", what, plane,
                     value, start_ns - release_ns, "status from after the reset, not up and not locked");
            end
            if (start_ns >= release_ns + 200.0) break;
          end
          plane = (plane + 1) % 4;
        end
      end
    join
    $display("%s: %0d reads in the reset, %0d from two rounds after it", what, reads_in_reset, reads_after);
    traffic_enable = 1'b1;
    wait_up(4'hF, 5000, what);
    reg_expect(REG_IRQ_STATUS, 32'h0, what);
  endtask

  task automatic run_corereset();
    logic [31:0] random_value;
    watchdog_ns = 60000.0;
    bring_up(1000, 5, 4000);
    reg_write(REG_IRQ_ENABLE, 32'h0F);
    wait_cycles(300);
    random_value = mix32(seed + 5);

    // Commands
    for (int i = 0; i < 6; i++) begin
      control_in_core_reset((i + int'(seed)) % 4, draw(random_value, 26, 99), i == 5, i == 4);
      wait_cycles(200);
    end

    // Snapshot
    for (int i = 0; i < 4; i++) begin
      status_through_core_reset(i % 2 == 0, i);
      wait_cycles(200);
    end
    finish_run(1000);
  endtask

  // MARKER WORDS IN THE PAYLOAD
  // Every host frame carries marker words on both lanes. A lane reset while its plane sends data frames must
  // relock on the real markers within 658 core cycles, whatever lies between them. The reset is released 110
  // to 240 words after a marker, so the first marker after it comes while data frames still flow. In the
  // second part the far end also fills the payload of its idle frames with marker words, so that such words
  // lie between every pair of real markers while the lane searches.
  localparam int RELOCK_LIMIT = 658;
  localparam real RELOCK_WATCH_NS = 3000.0;  // how long a late lock is still waited for, to report it

  // The lock must show after the second real marker after the release has reached the pins, and no later than
  // its way into the core (three core cycles), the plane's and the top's registers, the status age and two
  // reads. It must also show within the relock bound of the specification, counted from the release.
  task automatic timed_relock(input int lane, input int offset, input string what);
    int plane;
    int lock_bit;
    real assert_ns;
    real release_ns;
    real read_ns;
    real lock_ns;
    real bound_ns;
    real marker_bound_ns;
    logic [31:0] status;
    bit unlocked;
    plane = lane / 2;
    lock_bit = 3 + lane % 2;
    bound_ns = real'(RELOCK_LIMIT) * core_period_ns + STATUS_AGE_NS + 6.0 * APB_PERIOD_NS;
    marker_bound_ns = real'(3 + PORT_CYCLES) * core_period_ns + STATUS_AGE_NS + 6.0 * APB_PERIOD_NS;
    do begin
      @(posedge core_clk);
    end while (rx_beat[lane] != 4);
    #(real'(offset - LANE_RESET_CYCLES) * LANE_PERIOD_NS);
    assert_ns = $realtime;
    apply_resets(1'b0, 1'b0, 8'(1 << lane), 4'b0);
    release_ns = $realtime;
    stray_pairs[lane] = 0;
    stray_between[lane] = 0;
    stray_until[lane] = pin_markers[lane] + 2;
    stray_from[lane] = pin_words[lane];

    // A read that starts two rounds after the assertion can no longer show the lock from before it.
    unlocked = 1'b0;
    forever begin
      read_ns = $realtime;
      reg_read(status_addr(plane), status);
      if (!status[lock_bit]) begin
        unlocked = 1'b1;
      end else if (read_ns >= assert_ns + STATUS_AGE_NS) begin
        break;
      end
      if ($realtime - release_ns > RELOCK_WATCH_NS) begin
        break;
      end
    end
    lock_ns = $realtime;
    while (pin_markers[lane] < stray_until[lane]) begin
      @(posedge core_clk);
    end
    stray_from[lane] = -1;

    // The stimulus itself
    if (stray_pairs[lane] != 0) begin
      $error("%s: stimulus put %0d pairs of payload marker words 257 words apart on lane %0d before its second marker",
             what, stray_pairs[lane], lane);
    end
    if (stray_between[lane] == 0) begin
      $error("%s: stimulus put no payload marker word on lane %0d between the first two markers after its release",
             what, lane);
    end

    if (!status[lock_bit]) begin
      $error("%s: lane %0d not locked %0.1f ns after its release (PLANE_STATUS %04h), expected lock within %s", what,
             lane, lock_ns - release_ns, status,
             $sformatf("%0.1f ns (658 core cycles, the status age and two reads)", bound_ns));
      return;
    end
    $display("%s: lane %0d locked, seen %0.1f ns after its release (bound %0.1f ns) and %0.1f ns after %s", what, lane,
             lock_ns - release_ns, bound_ns, lock_ns - watch_end_ns[lane],
             $sformatf("its second marker (bound %0.1f ns)", marker_bound_ns));
    if (!unlocked) begin
      $error("%s: lane %0d never showed its lock lost after its reset", what, lane);
    end
    if (lock_ns - release_ns > bound_ns) begin
      $error("%s: lane %0d locked, seen %0.1f ns after its release, expected lock within %s", what, lane,
             lock_ns - release_ns, $sformatf("%0.1f ns (658 core cycles, the status age and two reads)", bound_ns));
    end
    if (read_ns < watch_end_ns[lane]) begin
      $error("%s: lane %0d locked, seen in a read that started %0.1f ns before its second marker after the release",
             what, lane, watch_end_ns[lane] - read_ns);
    end
    if (lock_ns - watch_end_ns[lane] > marker_bound_ns) begin
      $error("%s: lane %0d locked, seen %0.1f ns after its second marker after the release, expected within %0.1f ns",
             what, lane, lock_ns - watch_end_ns[lane], marker_bound_ns);
    end
  endtask

  task automatic run_markers();
    logic [31:0] random_value;
    int lane;
    string what;
    watchdog_ns = 40000.0;
    bring_up(2000, 4, 2048);
    reg_write(REG_IRQ_ENABLE, 32'h0F);
    wait_cycles(600);
    random_value = mix32(seed + 9);

    // Marker words in the host payload
    for (int i = 0; i < 6; i++) begin
      lane = (i < 3) ? 3 : draw(random_value, 0, 7);
      what = $sformatf("lane %0d reset under payload marker words", lane);
      timed_relock(lane, draw(random_value, 110, 240), what);
      wait_locked(2000, what);
      wait_cycles(400);
      reg_expect(REG_IRQ_STATUS, 32'h0, what);
    end

    // Marker words between every pair of markers
    for (int i = 0; i < 2; i++) begin
      lane = (i == 0) ? 3 : draw(random_value, 0, 7);
      what = $sformatf("lane %0d reset under marker words in every period", lane);
      fill_markers[lane / 2] = 1'b1;
      timed_relock(lane, draw(random_value, 110, 240), what);
      fill_markers[lane / 2] = 1'b0;
      wait_locked(2000, what);
      wait_cycles(400);
      reg_expect(REG_IRQ_STATUS, 32'h0, what);
    end
    finish_run(2000);
  endtask

  // SENT ACKNOWLEDGEMENTS
  // Good frames that a plane sends are watched for an acknowledgement that it may not send yet: one that
  // covers a frame cut by a lane reset, or an init acknowledge of a start number that reached the plane only
  // while it was failed.
  logic [3:0]  cut_watch = '0;
  logic [7:0]  cut_seq [4];
  int          cut_acks [4] = '{default: 0};
  logic [3:0]  stale_watch = '0;
  logic [7:0]  stale_seq [4];
  int          stale_acks [4] = '{default: 0};
  logic [15:0] sent_ack [4] = '{default: 16'd0};  // acknowledgement fields of the last good frame that carried one
  longint      sent_seen [4] = '{default: 0};

  function automatic bit ack_covers(input logic [15:0] ack, input logic [7:0] seq);
    logic [7:0] covered;
    logic [7:0] span;
    case (ack[1:0])
      ACK_ACK: covered = ack[15:8];
      ACK_NACK, ACK_INIT: covered = ack[15:8] - 8'd1;
      default: return 1'b0;
    endcase
    span = covered - seq;
    return !span[7];
  endfunction

  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (tx_frames[p] != sent_seen[p]) begin
        if (tx_frame[p][511:480] == frame_crc(tx_frame[p]) && tx_frame[p][17:16] != 2'd0) begin
          if (cut_watch[p] && ack_covers(tx_frame[p][31:16], cut_seq[p])) begin
            cut_acks[p]++;
          end
          if (stale_watch[p] && tx_frame[p][17:16] == ACK_INIT && tx_frame[p][31:24] == stale_seq[p]) begin
            stale_acks[p]++;
          end
          sent_ack[p] = tx_frame[p][31:16];
        end
        sent_seen[p] = tx_frames[p];
      end
    end
  end

  // LOCK AT THE RELEASE OF A LANE RESET
  // A release reaches the lane's registers two lane cycles later (Eltanin-LLR integration notes, section
  // Resets), so a marker sampled at the first rising edge after it is lost with the reset, and one sampled at
  // the second edge is taken. The lane locks at the second marker that it takes. No read that starts before
  // that marker is at the pins may show the lock, and it must show within the marker bound after it. Reads
  // start once the lock from before the reset has aged out of the status.
  task automatic release_before_marker(input int lane, input int edges);
    int plane;
    int lock_bit;
    int needed;
    longint markers;
    longint arrived;
    real release_ns;
    real read_ns;
    real marker_ns;
    real bound_ns;
    logic [31:0] status;
    string what;
    plane = lane / 2;
    lock_bit = 3 + lane % 2;
    needed = (edges < 2) ? 3 : 2;
    what = $sformatf("lane %0d released %0d edges before a marker", lane, edges);
    bound_ns = real'(3 + PORT_CYCLES) * core_period_ns + STATUS_AGE_NS + 6.0 * APB_PERIOD_NS;

    // Reset of 20 lane cycles, released so that the next marker comes at the chosen edge
    do begin
      @(posedge lane_rx_clk[lane]);
    end while (rx_beat[lane] != 4);
    repeat (237 - edges) @(posedge lane_rx_clk[lane]);
    @(negedge lane_rx_clk[lane]);
    lane_rx_rst_n[lane] = 1'b0;
    repeat (20) @(posedge lane_rx_clk[lane]);
    @(negedge lane_rx_clk[lane]);
    lane_rx_rst_n[lane] = 1'b1;
    release_ns = $realtime;
    markers = pin_markers[lane];
    repeat (edges) @(posedge lane_rx_clk[lane]);
    if (rx_beat[lane] != 4) begin
      $error("%s: stimulus put no marker at edge %0d after the release", what, edges);
    end

    wait_cycles(int'((STATUS_AGE_NS + 50.0) / core_period_ns));
    marker_ns = -1.0;
    forever begin
      read_ns = $realtime;
      arrived = pin_markers[lane] - markers;
      if (marker_ns < 0.0 && arrived >= needed) begin
        marker_ns = read_ns;
      end
      reg_read(status_addr(plane), status);
      if (status[lock_bit]) begin
        break;
      end
      if (read_ns - release_ns > 3.0 * real'(MARKER_CYCLES) * core_period_ns) begin
        $error("%s: lane %0d not locked %0.1f ns after its release", what, lane, read_ns - release_ns);
        return;
      end
    end
    if (arrived < needed) begin
      $error("%s: lane %0d locked in a read that started with %0d markers at its pins since the release, expected lock at marker %0d",
             what, lane, arrived, needed);
    end else if (read_ns - marker_ns > bound_ns) begin
      $error("%s: lane %0d locked, seen %0.1f ns after marker %0d since its release, expected within %0.1f ns", what,
             lane, read_ns - marker_ns, needed, bound_ns);
    end
    wait_locked(2000, what);
  endtask

  // FRAMES CUT BY A LANE RESET
  // A lane reset clears the lane's lock through the copy of its core-side reset retimed by two core cycles, and
  // the core side falls with the reset (Eltanin-LLR specification, section Resets). A word that the other lane
  // captured half a lane cycle before the reset still has the elastic buffer's two synchronizer stages, the
  // lock and the pairing ahead of it, so a frame that ends on it is cut. It must not be acknowledged before the
  // reset lane can lock again, at its second marker after the release. The reset lane runs four words early, so
  // that its half of the frame is already in the deskew buffer when the reset falls.
  task automatic cut_by_lane_reset(input int lane);
    int plane;
    int other;
    longint frames;
    longint markers;
    bit found;
    string what;
    plane = lane / 2;
    other = lane ^ 1;
    what = $sformatf("lane %0d reset after the last word of a frame on lane %0d", lane, other);

    found = 1'b0;
    for (int i = 0; i < 4000 && !found; i++) begin
      frames = rx_frames[plane];
      @(posedge lane_rx_clk[other]);
      found = rx_beat[other] == 3 && rx_frames[plane] != frames && rx_header[plane][1:0] == KIND_DATA
              && !ack_covers(sent_ack[plane], rx_header[plane][15:8]);
    end
    if (!found) begin
      $error("%s: stimulus found no new data frame ending on lane %0d", what, other);
      return;
    end

    cut_seq[plane] = rx_header[plane][15:8];
    cut_acks[plane] = 0;
    @(negedge lane_rx_clk[other]);
    cut_watch[plane] = 1'b1;
    apply_resets(1'b0, 1'b0, 8'(1 << lane), 4'b0);
    markers = pin_markers[lane];
    while (pin_markers[lane] < markers + 2) begin
      @(posedge core_clk);
    end
    cut_watch[plane] = 1'b0;
    if (cut_acks[plane] != 0) begin
      $error("%s: frame %0d acknowledged in %0d frames sent before lane %0d could lock again", what,
             cut_seq[plane], cut_acks[plane], lane);
    end
    wait_locked(3 * MARKER_CYCLES, what);
  endtask

  // MISSED MARKERS
  // A slip of two words on a locked lane moves its markers out of their slots. The lane keeps its lock over two
  // missed markers and drops it at the third. The shifted marker just after that slot is the first of the new
  // search, so the lane locks again at the next one.
  task automatic misses_after_slip(input int lane, input int words);
    int plane;
    int lock_bit;
    longint markers;
    real bound_ns;
    logic [31:0] status;
    string what;
    plane = lane / 2;
    lock_bit = 3 + lane % 2;
    what = $sformatf("lane %0d slipped %0d words while locked", lane, words);
    bound_ns = real'(3 + PORT_CYCLES) * core_period_ns + STATUS_AGE_NS + 6.0 * APB_PERIOD_NS;

    do begin
      @(posedge lane_rx_clk[lane]);
    end while (rx_beat[lane] != 4);
    repeat (100) @(posedge lane_rx_clk[lane]);
    lane_delay[lane] = lane_delay[lane] + words;
    markers = pin_markers[lane];

    // Two misses keep the lock
    while (pin_markers[lane] < markers + 2) begin
      @(posedge core_clk);
    end
    #(bound_ns);
    reg_read(status_addr(plane), status);
    if (!status[lock_bit]) begin
      $error("%s: lane %0d lost its lock after two missed markers (PLANE_STATUS %04h)", what, lane, status);
    end

    // The third drops it
    while (pin_markers[lane] < markers + 3) begin
      @(posedge core_clk);
    end
    #(bound_ns);
    reg_read(status_addr(plane), status);
    if (status[lock_bit]) begin
      $error("%s: lane %0d still locked %0.1f ns after its third missed marker (PLANE_STATUS %04h)", what, lane,
             bound_ns, status);
    end
    wait_status(4'(1 << plane), lock_bit, 1'b1, 2 * MARKER_CYCLES, what);
    wait_locked(2000, what);
  endtask

  // INIT FRAMES WHILE FAILED
  // Only a receiver in its handshake, not up and not failed, takes the start number of an init frame. Every plane
  // is failed, gets an init frame on its lanes with a number far from its own, and is re-enabled once that frame
  // has arrived. The number must never leave in an init acknowledge. A plane that took it could show it only
  // in a header filled right after the re-enable, before its own handshake replaces it, so the rounds are
  // repeated with the re-enable moved by three core cycles each time.
  task automatic init_while_failed(input int rounds);
    logic [31:0] status;
    string what;
    what = "init frames while failed";
    stop_traffic();
    wait_delivered(4000, what);
    for (int p = 0; p < 4; p++) begin
      reg_read(status_addr(p), status);
      stale_seq[p] = status[15:8] + 8'd128;
      stale_acks[p] = 0;
    end

    stale_watch = '1;
    for (int i = 0; i < rounds; i++) begin
      force_fail(4'hF);
      wait_failed(4'hF, 500, what);
      for (int p = 0; p < 4; p++) begin
        inject_replace(p, KIND_INIT, stale_seq[p], MATCH_IDLE);
      end
      wait_cycles(100 + 3 * i);
      reenable(4'hF);
      wait_up(4'hF, 4000, what);
    end
    stale_watch = '0;

    for (int p = 0; p < 4; p++) begin
      if (stale_acks[p] != 0) begin
        $error("%s: plane %0d sent %0d init acknowledges of start number %0d, which it received only while failed",
               what, p, stale_acks[p], stale_seq[p]);
      end
    end
    reg_write(REG_IRQ_STATUS, 32'hFFF);
    traffic_enable = 1'b1;
  endtask

  // RUN SELECTION
  initial begin : main
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("replay_stop_shift=%d", replay_stop_shift));
    payload_markers = (test_name == "markers");
    case (test_name)
      "workload": run_workload();
      "deskew": run_deskew();
      "errors": run_errors();
      "planeloss": run_planeloss();
      "failover": run_failover();
      "refail": run_refail();
      "backpressure": run_backpressure();
      "resets": run_resets();
      "resetsweep": run_resetsweep();
      "apb": run_apb();
      "lap": run_lap();
      "coreclk": run_coreclk();
      "limits": run_limits();
      "corereset": run_corereset();
      "markers": run_markers();
      default: $error("unknown test %s", test_name);
    endcase
  end

  initial begin : watchdog
    #1.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns - 1.0);
    $error("watchdog: %s still running at %0t with %0d of %0d frames back", test_name, $time, received, taken);
    $finish;
  end

endmodule
