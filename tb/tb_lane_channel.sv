`timescale 1ns/1ps

module tb_lane_channel
  import tb_llr_pkg::*;
(
  input  logic        tx_clk,
  input  logic [63:0] tx0_data,
  input  logic [63:0] tx1_data,
  input  logic        rx0_clk,
  input  logic        rx1_clk,
  output logic [63:0] rx0_data,
  output logic [63:0] rx1_data,

  input  int          delay0,          // words
  input  int          delay1,
  input  logic        cut,
  input  logic        spoil,           // one payload bit flipped in every frame
  input  logic        hold_ack,        // every frame keeps the acknowledgement fields of the first one held
  input  logic        fill_markers,    // marker words in the payload of idle frames

  input  int          inject_request,  // raised by one for each new request
  input  int          inject_mode,
  input  int          inject_match,
  input  int          inject_beat,
  input  logic [63:0] inject_mask0,
  input  logic [63:0] inject_mask1,
  input  logic [1:0]  inject_kind,
  input  logic [7:0]  inject_seq,
  input  logic [15:0] inject_add,
  output int          inject_done,

  input  logic            check_payload,   // data frames with a good CRC must carry their host payload
  input  int unsigned     frame_seed,
  input  logic            payload_markers,
  input  longint unsigned sent_base,       // host frames taken before the last core reset
  input  longint unsigned sent,            // host frames taken since then

  output int          tx_beat,         // beat of the last word sent, 4 for a marker, -1 unaligned
  output logic [1:0]  tx_kind,
  output logic [7:0]  tx_seq,          // sequence number of the last data frame sent
  output longint      tx_data_frames,
  output longint      tx_frames,       // whole frames sent, counted at beat 3
  output logic [511:0] tx_frame,       // the last of them as the plane sent it
  output int          rx0_beat,
  output int          rx1_beat,
  output longint      rx_frames,       // frames with a good CRC whole at the receive pins
  output logic [63:0] rx_header        // beat 0, lane 0 of the last of them
);

  localparam int DEPTH = 64;

  logic [63:0] lane0_words [DEPTH];
  logic [63:0] lane1_words [DEPTH];
  int          word_beat [DEPTH];
  longint      written = 0;
  int          position = -1;
  bit          active = 1'b0;
  logic [511:0] replacement = '0;
  logic [63:0] credit_mask = '0;
  logic [511:0] sent_frame = '0;
  logic [511:0] wire_frame = '0;     // the frame as it leaves, before spoil
  bit          rewrite = 1'b0;       // CRC to be written again at beat 3
  bit          holding = 1'b0;
  logic [15:0] held_ack = '0;
  bit          filling = 1'b0;
  longint      periods = 0;          // markers sent
  bit          marked0_last [257];   // marker words at each position of the previous period
  bit          marked1_last [257];
  bit          marked0 [257];
  bit          marked1 [257];
  logic [63:0] pin0_words [DEPTH];
  logic [63:0] pin1_words [DEPTH];
  longint      pin0_index [DEPTH];
  longint      pin1_index [DEPTH];
  longint      pin0_last = -1;
  longint      pin1_last = -1;

  initial begin
    inject_done = 0;
    tx_beat = -1;
    tx_kind = 2'd0;
    tx_seq = 8'd0;
    tx_data_frames = 0;
    tx_frames = 0;
    tx_frame = '0;
    rx_frames = 0;
    rx_header = '0;
    rx0_data = '0;
    rx1_data = '0;
    rx0_beat = -1;
    rx1_beat = -1;
    for (int i = 0; i < DEPTH; i++) begin
      lane0_words[i] = '0;
      lane1_words[i] = '0;
      word_beat[i] = -1;
      pin0_index[i] = -1;
      pin1_index[i] = -1;
    end
    for (int q = 0; q < 257; q++) begin
      marked0_last[q] = 1'b0;
      marked1_last[q] = 1'b0;
      marked0[q] = 1'b0;
      marked1[q] = 1'b0;
    end
  end

  // The tag is the frame's number since the core reset, modulo 2^16, and the newest such number is meant.
  task automatic check_sent_frame(input logic [511:0] frame);
    longint unsigned newest;
    longint unsigned number;
    logic [511:0] expected;
    newest = sent - 1;
    number = newest - ((newest - longint'(frame[47:32])) & 64'hFFFF);
    expected = host_frame(sent_base + number, frame_seed, payload_markers);
    if (sent == 0 || number > newest) begin
      $error("lane channel: data frame with tag %04h, which no host frame has had yet", frame[47:32]);
    end else if (frame_payload(frame) != frame_payload(expected)) begin
      $error("lane channel: data frame with tag %04h and sequence number %0d carries the payload of index %0d, not its own",
             frame[47:32], frame[15:8], frame[95:64]);
    end
  endtask

  function automatic bit frame_matches(input logic [63:0] header);
    case (inject_match)
      MATCH_DATA: return header[1:0] == KIND_DATA;
      MATCH_NACK: return header[17:16] == ACK_NACK;
      MATCH_IDLE: return header[1:0] == KIND_IDLE;
      MATCH_INIT_ACK: return header[1:0] == KIND_INIT && header[17:16] == ACK_INIT;
      default: return 1'b1;
    endcase
  endfunction

  // TRANSMIT SIDE
  // Words are taken at each tx_clk edge, framed on the markers, altered on request and queued.
  always @(posedge tx_clk) begin
    logic [63:0] word0;
    logic [63:0] word1;
    int beat;
    word0 = tx0_data;
    word1 = tx1_data;
    beat = -1;

    if (word0 == MARKER && word1 == MARKER) begin
      beat = 4;
      position = 0;
    end else if (position >= 0 && position < 256) begin
      beat = position % 4;
      position = position + 1;
    end else begin
      position = -1;
    end

    // A frame cut short by a failure leaves with its CRC inverted, so only frames with a good CRC are checked
    if (beat >= 0 && beat < 4) begin
      sent_frame[128*beat +: 128] = {word1, word0};
      if (beat == 3) begin
        tx_frame = sent_frame;
        tx_frames = tx_frames + 1;
      end
      if (beat == 3 && check_payload && sent_frame[1:0] == KIND_DATA && sent_frame[511:480] == frame_crc(sent_frame)) begin
        check_sent_frame(sent_frame);
      end
      if (beat == 3 && sent_frame[1:0] == KIND_INIT && (sent_frame[17:16] == ACK_ACK || sent_frame[17:16] == ACK_NACK)
          && sent_frame[511:480] == frame_crc(sent_frame)) begin
        $error("lane channel: init frame sent with acknowledgement kind %0d", sent_frame[17:16]);
      end
    end

    if (beat == 0) begin
      tx_kind = word0[1:0];
      if (word0[1:0] == KIND_DATA) begin
        tx_seq = word0[15:8];
        tx_data_frames = tx_data_frames + 1;
      end
      if (inject_done != inject_request && frame_matches(word0)) begin
        active = 1'b1;
        replacement = link_frame((inject_mode == INJECT_RECODE) ? (word0 ^ inject_mask0) : word0, inject_kind,
                                 inject_seq);
        credit_mask = {word0[63:48] ^ (word0[63:48] + inject_add), 48'h0};
      end
    end

    if (active && beat >= 0 && beat < 4) begin
      case (inject_mode)
        INJECT_REPLACE: begin
          word0 = replacement[128*beat +: 64];
          word1 = replacement[128*beat+64 +: 64];
          if (beat == inject_beat) begin
            word0 = word0 ^ inject_mask0;
            word1 = word1 ^ inject_mask1;
          end
        end
        INJECT_RECODE: begin
          word0 = replacement[128*beat +: 64];
          word1 = replacement[128*beat+64 +: 64];
        end
        INJECT_CREDIT: begin
          if (beat == 0) begin
            word0 = word0 ^ credit_mask;
          end
        end
        default: begin
          if (beat == inject_beat) begin
            word0 = word0 ^ inject_mask0;
            word1 = word1 ^ inject_mask1;
          end
        end
      endcase
      if (beat == 3) begin
        active = 1'b0;
        inject_done = inject_done + 1;
      end
    end

    // HELD ACKNOWLEDGEMENTS AND MARKER FILL
    // A rewritten frame gets its CRC again at beat 3, with the error of the frame as sent kept in it, so a
    // frame cut short by a failure stays bad. The fill alternates between beats 1 and 2 from period to
    // period and skips a position that held a marker word in the period before, so no two marker words
    // in the payload are 257 words apart.
    if (beat == 0) begin
      if (!hold_ack) begin
        holding = 1'b0;
      end else if (!holding) begin
        holding = 1'b1;
        held_ack = word0[31:16];
      end
      if (holding) begin
        word0[31:16] = held_ack;
      end
      filling = fill_markers && word0[1:0] == KIND_IDLE;
      rewrite = holding || filling;
    end
    if (filling && beat == ((periods % 2 == 1) ? 2 : 1)) begin
      if (!marked0_last[position]) word0 = MARKER;
      if (!marked1_last[position]) word1 = MARKER;
    end
    if (beat >= 0 && beat < 4) begin
      wire_frame[128*beat +: 128] = {word1, word0};
      if (beat == 3 && rewrite) begin
        word1[63:32] = frame_crc(wire_frame) ^ sent_frame[511:480] ^ frame_crc(sent_frame);
        rewrite = 1'b0;
      end
      marked0[position] = (word0 == MARKER);
      marked1[position] = (word1 == MARKER);
    end else if (beat == 4) begin
      marked0_last = marked0;
      marked1_last = marked1;
      periods = periods + 1;
    end

    if (spoil && beat == 2) begin
      word0 = word0 ^ 64'h0000_0000_0010_0000;
    end

    tx_beat = beat;
    lane0_words[written % DEPTH] = word0;
    lane1_words[written % DEPTH] = word1;
    word_beat[written % DEPTH] = beat;
    written = written + 1;
  end

  // RECEIVE SIDE
  // Lane clocks lag tx_clk by less than half a period, so each falling edge sees a settled queue.
  always @(negedge rx0_clk) begin
    longint index;
    if (written > longint'(delay0)) begin
      index = written - 1 - delay0;
      rx0_data <= cut ? 64'h0 : lane0_words[index % DEPTH];
      rx0_beat <= word_beat[index % DEPTH];
      pin0_words[index % DEPTH] = cut ? 64'h0 : lane0_words[index % DEPTH];
      pin0_index[index % DEPTH] = index;
      pin0_last = index;
      if (word_beat[index % DEPTH] == 3) begin
        frame_at_pins(index);
      end
    end
  end

  always @(negedge rx1_clk) begin
    longint index;
    if (written > longint'(delay1)) begin
      index = written - 1 - delay1;
      rx1_data <= cut ? 64'h0 : lane1_words[index % DEPTH];
      rx1_beat <= word_beat[index % DEPTH];
      pin1_words[index % DEPTH] = cut ? 64'h0 : lane1_words[index % DEPTH];
      pin1_index[index % DEPTH] = index;
      pin1_last = index;
      if (word_beat[index % DEPTH] == 3) begin
        frame_at_pins(index);
      end
    end
  end

  // FRAMES AT THE RECEIVE PINS
  // A frame is whole once both lanes have shown its last word, and it is taken as the words were at the pins.
  // A lane clock that was stopped skips words, so each of the eight must carry its own index.
  task automatic frame_at_pins(input longint last);
    logic [511:0] frame;
    bit whole;
    if (pin0_last < last || pin1_last < last || last < 3) begin
      return;
    end
    whole = 1'b1;
    for (int beat = 0; beat < 4; beat++) begin
      longint index;
      index = last - 3 + beat;
      if (pin0_index[index % DEPTH] != index || pin1_index[index % DEPTH] != index) begin
        whole = 1'b0;
      end
      frame[128*beat +: 128] = {pin1_words[index % DEPTH], pin0_words[index % DEPTH]};
    end
    if (whole && frame[511:480] == frame_crc(frame)) begin
      rx_header = frame[63:0];
      rx_frames = rx_frames + 1;
    end
  endtask

endmodule
