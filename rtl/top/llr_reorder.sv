// Reorder memory with its write-slot arbitration and the window and duplicate drop.
module llr_reorder #(
  parameter int SLICES = 16             // write data slices, each with its own copy of the release select
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              phase,          // bank b is read while phase equals b
  input  logic [15:0]       head,
  input  logic [15:0]       head_next,
  input  logic              advance,        // the head moves in this cycle
  input  logic              head_set,       // valid bit at the head in this cycle
  input  logic [511:0]      valid_bits,
  input  logic [7:0]        full,           // buffer 2P+B is buffer B of plane P
  input  logic [7:0]        full_next,
  input  logic [3:0]        older,
  input  logic [7:0][511:0] frame,
  output logic [7:0]        release_buffer, // written or dropped in this cycle
  output logic              write,
  output logic [8:0]        write_slot,
  output logic [511:0]      read_data       // frame read in the last cycle
);

  logic [7:0][15:0] tag;
  logic [7:0][15:0] distance;
  logic [7:0]       in_window;
  logic [7:0]       in_window_after;  // window of head + 1
  logic [7:0]       slot_at_head;
  logic [7:0]       slot_set;
  logic             head_slot;
  logic [7:0]       at_head;
  logic [7:0]       head_pick;
  logic             head_ready;
  logic [7:0]       waiting;
  logic [3:0]       plane_waiting;
  logic [3:0]       plane_pick;
  logic [7:0]       choice;
  logic [1:0][1:0]  pointer;
  logic             chosen_ok;
  logic [7:0]       chosen_slot;
  logic             chosen_set;
  logic             chosen_window;
  logic             chosen_window_after;
  logic             chosen_slot_at_head;
  logic             chosen_in_window;
  logic             chosen_duplicate;
  logic             chosen_write;
  logic [7:0]       write_address_next;
  logic [7:0]       write_address;
  logic [7:0]       release_next;
  (* keep *)
  logic [7:0]       write_select [SLICES]; // copies of release_buffer, one for each write data slice
  logic [511:0]     write_data;
  logic [1:0][7:0]  bank_address;
  logic             read_bank;        // bank read in the last cycle
  logic [1:0][3:0][127:0] bank_data;

  // LOOKUPS OF EVERY BUFFER
  // Every tag is compared with the head and looked up in the bitmap a cycle ahead, against the head and
  // bitmap of the next cycle, so the choice only selects among registered results. A tag is stored three
  // cycles before its buffer is full, so the results are exact whenever the buffer can be chosen.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      tag[i] = frame[i][47:32];
      distance[i] = tag[i] - head;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (advance) begin
        in_window[i] <= (distance[i] >= 16'd1) & (distance[i] <= 16'd512);
        in_window_after[i] <= (distance[i] >= 16'd2) & (distance[i] <= 16'd513);
        slot_at_head[i] <= (distance[i][8:0] == 9'd1);
      end else begin
        in_window[i] <= (distance[i] <= 16'd511);
        in_window_after[i] <= (distance[i] >= 16'd1) & (distance[i] <= 16'd512);
        slot_at_head[i] <= (distance[i][8:0] == 9'd0);
      end
      slot_set[i] <= (write & (write_slot == tag[i][8:0]))
        | (valid_bits[tag[i][8:0]] & !(advance & (head[8:0] == tag[i][8:0])));
    end
  end

  // HEAD FRAME
  // The head frame takes the next write slot of its bank first. That slot follows when the head bank
  // is read now and the head stays, and a frame whose last beat is at the plane port now is already a
  // candidate. The head bit cannot change before the slot, so it needs no lookup.
  assign head_slot = (head[0] == phase) & !advance;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      at_head[i] = full_next[i] & (tag[i] == head) & head_slot;
    end
    head_pick = '0;
    for (int i = 7; i >= 0; i--) begin
      if (at_head[i]) begin
        head_pick = '0;
        head_pick[i] = 1'b1;
      end
    end
  end

  assign head_ready = |at_head;

  // CHOICE FOR THE NEXT WRITE SLOT
  // One waiting frame of the bank read now is chosen, round-robin over the planes.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      waiting[i] = full[i] & (tag[i][0] == phase);
    end
    for (int p = 0; p < 4; p++) begin
      plane_waiting[p] = waiting[2*p] | waiting[2*p+1];
    end
    plane_pick = '0;
    for (int step = 3; step >= 0; step--) begin
      if (plane_waiting[(int'(pointer[phase]) + step) % 4]) begin
        plane_pick = '0;
        plane_pick[(int'(pointer[phase]) + step) % 4] = 1'b1;
      end
    end
    for (int p = 0; p < 4; p++) begin
      choice[2*p] = plane_pick[p] & waiting[2*p] & (!older[p] | !waiting[2*p+1]);
      choice[2*p+1] = plane_pick[p] & waiting[2*p+1] & (older[p] | !waiting[2*p]);
    end
    chosen_slot = '0;
    for (int i = 0; i < 8; i++) begin
      chosen_slot = chosen_slot | ({8{choice[i]}} & tag[i][8:1]);
    end
  end

  assign chosen_set = |(choice & slot_set);
  assign chosen_window = |(choice & in_window);
  assign chosen_window_after = |(choice & in_window_after);
  assign chosen_slot_at_head = |(choice & slot_at_head);

  // WINDOW AND DUPLICATE DROP
  // When the head moves now, the window shrinks by one and the slot it leaves is clear.
  assign chosen_ok = (|choice) & !head_ready;
  assign chosen_in_window = advance ? chosen_window_after : chosen_window;
  assign chosen_duplicate = chosen_set & !(advance & chosen_slot_at_head);
  assign chosen_write = chosen_ok & chosen_in_window & !chosen_duplicate;

  // WRITE SLOT
  // The write is decided in the cycle before its slot and registered, and the served buffer is a
  // one-hot select, so the write data multiplexer is a plain AND-OR in the write cycle. Each 32-bit
  // slice of the write data has its own copy of the select: a single register drove 512 gates
  // through three levels of buffers, and left the SRAMs' write data no window between setup and
  // hold at global route (runs/22).
  assign release_next = head_ready ? head_pick : ({8{chosen_ok}} & choice);

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
      write <= 1'b0;
      release_buffer <= '0;
      for (int s = 0; s < SLICES; s++) begin
        write_select[s] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (plane_pick[p]) begin
          pointer[phase] <= 2'(p + 1);
        end
      end
      write <= (head_ready & !head_set) | chosen_write;
      release_buffer <= release_next;
      for (int s = 0; s < SLICES; s++) begin
        write_select[s] <= release_next;
      end
    end
    write_address <= write_address_next;
  end

  assign write_address_next = head_ready ? head[8:1] : chosen_slot;
  assign write_slot = {write_address, !phase};

  always_comb begin
    write_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 8; i++) begin
        write_data[s * (512 / SLICES) +: 512 / SLICES] = write_data[s * (512 / SLICES) +: 512 / SLICES]
          | ({(512 / SLICES){write_select[s][i]}} & frame[i][s * (512 / SLICES) +: 512 / SLICES]);
      end
    end
  end

  // SRAM BANKS
  // A bank is read in every cycle of its phase, at the head. The result is used only when the head moved.
  // Each bank's address is registered, so the phase reaches the SRAMs only through the enables.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      bank_address[b] <= (phase != 1'(b)) ? head_next[8:1] : write_address_next;
    end
    read_bank <= phase;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic reading;
    logic writing;

    assign reading = (phase == 1'(b));
    assign writing = write & !reading;

    for (genvar k = 0; k < 4; k++) begin : g_beat
      llr_sram_256x128 u_sram (
        .clk  (clk),
        .ce   (reading | writing),
        .we   (writing),
        .addr (bank_address[b]),
        .wdata(write_data[128*k +: 128]),
        .rdata(bank_data[b][k])
      );
    end
  end

  assign read_data = read_bank ? bank_data[1] : bank_data[0];

endmodule
