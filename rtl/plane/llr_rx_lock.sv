// Marker search and word lock for one receive lane.
module llr_rx_lock (
  input  logic        clk,
  input  logic        reset,
  input  logic        lane_reset,
  input  logic        restart,        // lanes too far apart to deskew
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        out_valid,
  output logic        out_marker,     // word in the marker slot
  output logic [63:0] out_data,
  output logic        locked
);

  import llr_pkg::*;

  localparam logic [8:0] LAST_POSITION = 9'd256;  // marker slots are 257 words apart
  localparam logic [8:0] SEARCH_READY = 9'd257;   // a whole marker period searched
  localparam logic [1:0] MISS_LIMIT = 2'd3;

  typedef enum logic {
    SEARCH,
    LOCKED
  } lock_state_t;

  logic clear;

  assign clear = reset | lane_reset;

  // INPUT STAGE
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_match;

  always_ff @(posedge clk) begin
    if (clear) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= word_data;
    in_match <= (word_data == MARKER_WORD);
  end

  // SILENT LANE
  // A lane clock that stops delivers no words, so no marker can be missed by count.
  // Eight core cycles without a word drop lock instead.
  logic [3:0] idle_count;
  logic       idle_expired;

  assign idle_expired = idle_count[3];

  always_ff @(posedge clk) begin
    if (clear || in_valid) begin
      idle_count <= '0;
    end else if (!idle_expired) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  // LOCK STATE
  // In the search, position counts the words since the search began, up to SEARCH_READY. Locked, it
  // counts the words since the last marker slot.
  lock_state_t  state;
  lock_state_t  state_next;
  logic [8:0]   position;
  logic [8:0]   position_next;
  logic [1:0]   misses;
  logic [1:0]   misses_next;
  logic         at_slot;
  logic         search_ready;
  logic         pair_found;
  logic         emit;
  logic [256:0] history;

  assign at_slot = (position == LAST_POSITION);
  assign search_ready = (position == SEARCH_READY);

  // A marker word pairs with the marker word 257 words before it. Words from before the search began
  // never pair, so a stale flag from before a lane reset or a stopped lane clock is never used.
  assign pair_found = search_ready && in_match && history[256];

  always_comb begin
    state_next = state;
    position_next = position;
    misses_next = misses;
    emit = 1'b0;

    if (in_valid) begin
      position_next = at_slot ? '0 : position + 1'b1;

      case (state)
        SEARCH: begin
          position_next = search_ready ? position : position + 1'b1;
          if (pair_found) begin
            state_next = LOCKED;
            position_next = '0;
            misses_next = '0;
            emit = 1'b1;
          end
        end

        default: begin
          emit = 1'b1;
          if (at_slot && in_match) begin
            misses_next = '0;
          end else if (at_slot) begin
            misses_next = misses + 1'b1;
            if (misses_next == MISS_LIMIT) begin
              state_next = SEARCH;
              emit = 1'b0;
            end
          end
        end
      endcase
    end

    // A word that arrives as the silence ends is the first of the new search.
    if (idle_expired || restart) begin
      state_next = SEARCH;
      position_next = {8'd0, in_valid};
      emit = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      state <= SEARCH;
      position <= '0;
      misses <= '0;
      out_valid <= 1'b0;
      out_marker <= 1'b0;
    end else begin
      state <= state_next;
      position <= position_next;
      misses <= misses_next;
      out_valid <= emit;
      out_marker <= at_slot || pair_found;
    end
  end

  // MATCH HISTORY
  // One match flag for each of the last 257 words, so that any number of payload words equal to the
  // marker word can lie between two markers. history[i] belongs to the word i + 1 places before the
  // current one. It holds while locked, and every word that the search counts is shifted in.
  logic history_clk;

  llr_icg u_history_icg (
    .clk    (clk),
    .enable (in_valid && (state_next == SEARCH)),
    .scan_en(scan_en),
    .gclk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history <= {history[255:0], in_match};
  end

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

  assign locked = (state == LOCKED);

endmodule
