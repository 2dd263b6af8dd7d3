`timescale 1ns/1ps

package tb_llr_pkg;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_REPLAY_TIMEOUT = 12'h008;
  localparam logic [11:0] REG_RETRY_LIMIT = 12'h00C;
  localparam logic [11:0] REG_LOCK_TIMEOUT = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] REG_PLANE_STATUS = 12'h020;  // + 4P
  localparam logic [11:0] REG_CRC_ERRORS = 12'h040;    // + 16P
  localparam logic [11:0] REG_SEQ_ERRORS = 12'h044;
  localparam logic [11:0] REG_REPLAYS = 12'h048;
  localparam logic [11:0] REG_TIMEOUTS = 12'h04C;
  localparam logic [11:0] REG_OVERFLOWS = 12'h080;     // + 4P, lane 0 in [15:0], lane 1 in [31:16]

  localparam logic [31:0] ID_VALUE = 32'h4C4C_5201;

  // LINK CODES
  localparam logic [63:0] MARKER = 64'hB3C1_5A96_0FE4_7D28;
  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_INIT = 2'd2;
  localparam logic [1:0] ACK_ACK = 2'd1;
  localparam logic [1:0] ACK_NACK = 2'd2;
  localparam logic [1:0] ACK_INIT = 2'd3;

  // INJECTION MODES
  localparam int INJECT_FLIP = 0;      // xor masks into the chosen beat
  localparam int INJECT_REPLACE = 1;   // rewrite the frame with a good CRC, then xor the masks in
  localparam int INJECT_CREDIT = 2;    // add to the credit field, CRC left as sent
  localparam int INJECT_RECODE = 3;    // rewrite the frame with mask 0 xored into its header, with a good CRC

  // FRAME MATCHES
  localparam int MATCH_DATA = 0;
  localparam int MATCH_NACK = 1;
  localparam int MATCH_IDLE = 2;
  localparam int MATCH_ANY = 3;
  localparam int MATCH_INIT_ACK = 4;   // init frame that carries an init acknowledge

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // CRC-32 over bytes 0 to 59, written here from the IEEE 802.3 definition
  function automatic logic [31:0] frame_crc(input logic [511:0] frame);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int n = 0; n < 60; n++) begin
      crc = crc ^ {24'h0, frame[8*n +: 8]};
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  // Host frames carry their index in payload word 2 and hashed words elsewhere.
  // Header and CRC words are filled with noise because the block must overwrite them.
  // With markers set, the lane 1 word of beat 1 and the lane 0 word of beat 2 are marker words.
  function automatic logic [511:0] host_frame(input longint unsigned index, input int unsigned seed,
                                              input bit markers = 1'b0);
    logic [511:0] frame;
    logic [31:0] key;
    key = index[31:0] * 32'd16 + mix32(seed);
    for (int w = 0; w < 16; w++) begin
      frame[32*w +: 32] = mix32(key + w[31:0]);
    end
    frame[95:64] = index[31:0];
    if (markers) begin
      frame[255:192] = MARKER;
      frame[319:256] = MARKER;
    end
    return frame;
  endfunction

  function automatic logic [415:0] frame_payload(input logic [511:0] frame);
    return frame[479:64];
  endfunction

  // Good frame of the given kind, made from a header word that was on the wire
  function automatic logic [511:0] link_frame(input logic [63:0] header, input logic [1:0] kind,
                                              input logic [7:0] seq);
    logic [511:0] frame;
    frame = '0;
    frame[63:0] = header;
    frame[1:0] = kind;
    frame[7:2] = '0;
    frame[15:8] = seq;
    frame[47:32] = '0;
    frame[511:480] = frame_crc(frame);
    return frame;
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = (state == 0) ? 32'h1234_5678 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

endpackage
