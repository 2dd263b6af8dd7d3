`timescale 1ns/1ps

module tb_pair_link
  import tb_llr_pkg::*;
#(
  parameter int  SIDE = 0,
  parameter int  PLANE = 0,
  parameter real START_NS = 0.3
) (
  input  int          ppm,           // transmit PLL offset
  input  int          phase0_ps,     // lane clock delay behind tx_clk, below half a period
  input  int          phase1_ps,
  input  int          delay0,        // words
  input  int          delay1,
  input  logic        judge,         // wire checks armed, resynchronized on the next marker
  input  logic        spoil,         // corrupt acknowledges ahead of the first data frame
  input  logic        garble,        // noise in place of the lane words at the far end
  input  logic [63:0] tx0_data,
  input  logic [63:0] tx1_data,
  output logic        tx_clk,
  output logic        rx0_clk,
  output logic        rx1_clk,
  output logic [63:0] rx0_data,
  output logic [63:0] rx1_data,

  output longint      markers,       // marker beats seen on the wire
  output longint      frames,        // frames seen on the wire
  output logic [63:0] header,        // header word of the last frame
  output int          early_data,    // first acknowledge of a handshake delivered on a data frame
  output logic [7:0]  early_seq      // sequence number of that data frame
);

  localparam real PERIOD_NS = 1.2047;
  localparam int DEPTH = 16;

  logic [63:0]  lane0_words [DEPTH];
  logic [63:0]  lane1_words [DEPTH];
  longint       written = 0;
  bit           synced = 1'b0;
  int           position = 0;
  bit           armed = 1'b0;
  bit           cut_short = 1'b0;
  int           cuts = 0;
  bit           cut_expected = 1'b0;
  bit           spoil_done = 1'b0;
  bit           spoiled = 1'b0;
  logic [63:0]  cut_header = '0;
  logic [511:0] frame = '0;
  logic [63:0]  noise0 = 64'h9E37_79B9_7F4A_7C15 ^ 64'(16 * SIDE + 2 * PLANE);
  logic [63:0]  noise1 = 64'h9E37_79B9_7F4A_7C15 ^ 64'(16 * SIDE + 2 * PLANE + 1);
  string        name = "";

  initial begin
    name = $sformatf("%s plane %0d lanes", (SIDE == 0) ? "dut" : "peer", PLANE);
    markers = 0;
    frames = 0;
    header = '0;
    early_data = 0;
    early_seq = '0;
    rx0_data = '0;
    rx1_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      lane0_words[i] = '0;
      lane1_words[i] = '0;
    end
  end

  function automatic logic [63:0] next_noise(input logic [63:0] state);
    logic [63:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  function automatic real half_period();
    return PERIOD_NS * (1.0 + real'(ppm) * 1.0e-6) / 2.0;
  endfunction

  // CLOCKS
  // Edge times are kept as reals so that the ppm offset survives the 1 ps rounding.
  initial begin : tx_edges
    real next_ns;
    tx_clk = 1'b0;
    next_ns = START_NS;
    forever begin
      #(next_ns - $realtime);
      tx_clk = ~tx_clk;
      next_ns = next_ns + half_period();
    end
  end

  initial begin : rx0_edges
    real next_ns;
    rx0_clk = 1'b0;
    next_ns = START_NS;
    forever begin
      #(next_ns + real'(phase0_ps) / 1000.0 - $realtime);
      rx0_clk = ~rx0_clk;
      next_ns = next_ns + half_period();
    end
  end

  initial begin : rx1_edges
    real next_ns;
    rx1_clk = 1'b0;
    next_ns = START_NS;
    forever begin
      #(next_ns + real'(phase1_ps) / 1000.0 - $realtime);
      rx1_clk = ~rx1_clk;
      next_ns = next_ns + half_period();
    end
  end

  // WIRE CHECKS
  // A plane that fails in mid-frame moves the rest of that frame into its replay memory instead of the
  // lanes, so a bad CRC is accepted on the one or two data frames right before the idle frames of a failed
  // plane: a replayed frame whose beat was held at the failure, and the frame that follows it
  // (Eltanin-LLR specification, section Start, failure and re-enable).
  task automatic check_frame();
    logic [1:0] kind;
    kind = frame[1:0];
    if (frame[511:480] != frame_crc(frame)) begin
      cut_short = 1'b1;
      cut_header = frame[63:0];
      cuts = cuts + 1;
    end else if (cut_expected) begin
      $error("%s: frame with a bad CRC, header %016h, and no failure after it (next header %016h, good)", name,
             cut_header, frame[63:0]);
    end else if (kind == 2'd3) begin
      $error("%s: frame of invalid kind, header %016h", name, frame[63:0]);
    end else if (frame[7:2] != 0) begin
      $error("%s: reserved bits %02h sent, header %016h", name, frame[7:2], frame[63:0]);
    end else if (kind != KIND_DATA && (frame[47:32] != 0 || frame[479:64] != 0)) begin
      $error("%s: %s frame with tag %04h or a payload, header %016h", name, (kind == KIND_INIT) ? "init" : "idle",
             frame[47:32], frame[63:0]);
    end else if (kind == KIND_IDLE && frame[15:8] != 0) begin
      $error("%s: idle frame with sequence number %02h", name, frame[15:8]);
    end
    if (frame[511:480] == frame_crc(frame)) begin
      cuts = 0;
    end
    cut_expected = 1'b0;
  endtask

  // A handshake is open from a frame that carries no acknowledgement. Its first acknowledge normally
  // rides on an init or idle frame, and on a data frame when the sender came up first. With spoil set, the
  // init and idle frames that carry it reach the far end with a bad CRC, as after a link error, so the
  // data frame is the first good one that does.
  task automatic note_header(input logic [63:0] word);
    if (cut_short && (word[1:0] != KIND_IDLE || word[17:16] != 2'd0)) begin
      if (cuts == 1 && word[1:0] == KIND_DATA) begin
        cut_expected = 1'b1;
      end else begin
        $error("%s: frame with a bad CRC, header %016h, and no failure after it (next header %016h)", name,
               cut_header, word);
      end
    end
    cut_short = 1'b0;
    frames = frames + 1;
    header = word;
    spoiled = spoil && !spoil_done && word[17:16] == 2'd3 && word[1:0] != KIND_DATA;
    if (spoiled) begin
      return;
    end
    if (word[17:16] == 2'd0 && word[1:0] != KIND_DATA) begin
      armed = 1'b1;
    end else if (armed && word[17:16] != 2'd0) begin
      if (word[17:16] == 2'd3 && word[1:0] == KIND_DATA) begin
        early_data = early_data + 1;
        early_seq = word[15:8];
        spoil_done = spoil;
      end
      armed = 1'b0;
    end
  endtask

  // TRANSMIT SIDE
  always @(posedge tx_clk) begin
    logic [63:0] word0;
    logic [63:0] word1;
    bit marker;
    int beat;
    word0 = tx0_data;
    word1 = tx1_data;
    marker = word0 == MARKER && word1 == MARKER;
    if (marker) begin
      markers = markers + 1;
    end

    if (!spoil) begin
      spoil_done = 1'b0;
    end

    if (!judge) begin
      synced = 1'b0;
      cut_short = 1'b0;
      cuts = 0;
      cut_expected = 1'b0;
      spoiled = 1'b0;
    end else if (!synced) begin
      if (marker) begin
        synced = 1'b1;
        position = 0;
      end
    end else if (position == 256) begin
      if (!marker) begin
        $error("%s: no marker after 64 frames (words %016h %016h)", name, word0, word1);
        synced = 1'b0;
      end
      position = 0;
    end else begin
      beat = position % 4;
      frame[128*beat +: 64] = word0;
      frame[128*beat+64 +: 64] = word1;
      if (beat == 0) begin
        note_header(word0);
      end
      if (beat == 3) begin
        check_frame();
      end
      if (beat == 1 && spoiled) begin
        word0 = word0 ^ 64'h1;
      end
      position = position + 1;
    end

    lane0_words[written % DEPTH] = word0;
    lane1_words[written % DEPTH] = word1;
    written = written + 1;
  end

  // RECEIVE SIDE
  // Lane clocks lag tx_clk by less than half a period, so each falling edge sees a settled queue. While
  // garble is high the far end receives noise on both lanes with its clocks still running, as over a
  // link that has gone down, so it misses markers and loses lock.
  always @(negedge rx0_clk) begin
    if (garble) begin
      noise0 = next_noise(noise0);
      rx0_data <= noise0;
    end else if (written > longint'(delay0)) begin
      rx0_data <= lane0_words[(written - 1 - delay0) % DEPTH];
    end
  end

  always @(negedge rx1_clk) begin
    if (garble) begin
      noise1 = next_noise(noise1);
      rx1_data <= noise1;
    end else if (written > longint'(delay1)) begin
      rx1_data <= lane1_words[(written - 1 - delay1) % DEPTH];
    end
  end

endmodule
