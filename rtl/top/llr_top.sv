// Eltanin-LLR top: four planes, striping, reorder merge and registers.
module llr_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         host_tx_valid,
  output logic         host_tx_ready,
  input  logic [511:0] host_tx_data,
  output logic         host_rx_valid,
  input  logic         host_rx_ready,
  output logic [511:0] host_rx_data,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,
  input  logic         lane0_rx_clk,
  input  logic         lane0_rx_rst_n,
  input  logic [63:0]  lane0_rx_data,
  input  logic         lane1_rx_clk,
  input  logic         lane1_rx_rst_n,
  input  logic [63:0]  lane1_rx_data,
  input  logic         lane2_rx_clk,
  input  logic         lane2_rx_rst_n,
  input  logic [63:0]  lane2_rx_data,
  input  logic         lane3_rx_clk,
  input  logic         lane3_rx_rst_n,
  input  logic [63:0]  lane3_rx_data,
  input  logic         lane4_rx_clk,
  input  logic         lane4_rx_rst_n,
  input  logic [63:0]  lane4_rx_data,
  input  logic         lane5_rx_clk,
  input  logic         lane5_rx_rst_n,
  input  logic [63:0]  lane5_rx_data,
  input  logic         lane6_rx_clk,
  input  logic         lane6_rx_rst_n,
  input  logic [63:0]  lane6_rx_data,
  input  logic         lane7_rx_clk,
  input  logic         lane7_rx_rst_n,
  input  logic [63:0]  lane7_rx_data,
  output logic [63:0]  lane0_tx_data,
  output logic [63:0]  lane1_tx_data,
  output logic [63:0]  lane2_tx_data,
  output logic [63:0]  lane3_tx_data,
  output logic [63:0]  lane4_tx_data,
  output logic [63:0]  lane5_tx_data,
  output logic [63:0]  lane6_tx_data,
  output logic [63:0]  lane7_tx_data,
  input  logic         plane0_tx_clk,
  input  logic         plane0_tx_rst_n,
  input  logic         plane1_tx_clk,
  input  logic         plane1_tx_rst_n,
  input  logic         plane2_tx_clk,
  input  logic         plane2_tx_rst_n,
  input  logic         plane3_tx_clk,
  input  logic         plane3_tx_rst_n,
  input  logic         scan_en,
  input  logic [40:0]  scan_in,
  output logic [40:0]  scan_out
);


  logic                   core_rst_sync_n;
  logic                   core_reset;
  logic                   apb_rst_sync_n;
  logic                   apb_reset;

  logic [3:0]             txq_valid;
  logic [3:0][127:0]      txq_data;
  logic [3:0]             txq_last;
  logic [3:0]             txq_credit;
  logic [3:0]             rxf_valid;
  logic [3:0][127:0]      rxf_data;
  logic [3:0]             rxf_last;
  logic [3:0]             rxf_good;
  logic [3:0]             rxf_ready;
  logic [3:0]             drain_valid;
  logic [3:0][127:0]      drain_data;
  logic [3:0]             drain_last;
  logic [3:0]             drain_ready;
  logic [3:0]             credit_valid;
  logic [3:0][15:0]       credit_tag;
  logic [3:0]             sts_up;
  logic [3:0]             sts_failed;
  logic [3:0]             sts_draining;
  logic [3:0][1:0]        sts_lock;
  logic [3:0][7:0]        sts_next_seq;
  logic [3:0][7:0]        sts_ack_count;
  logic [3:0]             sts_fail_event;
  logic [3:0]             sts_init_error;
  logic [3:0]             sts_crc_error;
  logic [3:0]             sts_seq_error;
  logic [3:0]             sts_replay;
  logic [3:0]             sts_timeout;
  logic [3:0][1:0]        sts_overrun;
  logic [3:0][1:0]        sts_overflow;
  logic [3:0][7:0]        plane_scan_out;

  logic [15:0]            cfg_replay_timeout;
  logic [3:0]             cfg_retry_limit;
  logic [15:0]            cfg_lock_timeout;
  logic [3:0]             cfg_force_fail;
  logic [3:0]             cfg_reenable;
  logic [3:0]             live;
  logic [3:0]             live_next;
  logic [3:0]             failed;
  logic [3:0]             draining;
  logic                   request;
  logic                   acknowledge;
  logic [63:0]            command;
  logic [456:0]           snapshot;

  logic [15:0]            credit;
  logic                   host_full;
  logic                   host_window_open;
  logic [511:0]           host_frame;
  logic                   take_host;
  logic                   take_drain;
  logic [3:0]             take_entry;
  logic [3:0]             load;
  logic [511:0]           load_frame;
  logic [3:0]             entry_free;
  logic [3:0]             entry_waiting;
  logic [3:0][511:0]      entry_frame;
  logic                   drain_full;
  logic [511:0]           drain_frame;
  logic [3:0]             drain_busy;
  logic [3:0]             entry_start;
  logic [3:0][1:0]        entry_quarter;
  logic [3:0]             drain_returned;
  logic                   lap_open;
  logic [3:0]             recall;

  logic [7:0]             buffer_full;
  logic [7:0]             buffer_full_next;
  logic [3:0]             buffer_older;
  logic [7:0][511:0]      buffer_frame;
  logic [7:0]             buffer_release;
  logic [3:0]             good_end;
  logic [3:0][15:0]       open_tag;
  logic                   phase;
  logic [15:0]            head;
  logic [15:0]            head_next;
  logic [15:0]            head_tag;
  logic                   advance;
  logic                   advanced;
  logic                   head_set;
  logic [511:0]           valid_bits;
  logic                   write;
  logic [8:0]             write_slot;
  logic [511:0]           read_data;
  logic                   room;
  logic                   stage_empty;

  // RESETS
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

  assign core_reset = !core_rst_sync_n;
  assign apb_reset = !apb_rst_sync_n;

  // PLANES
  llr_plane u_plane0 (
    .rx0_clk           (lane0_rx_clk),
    .rx0_rst_n         (lane0_rx_rst_n),
    .rx0_data          (lane0_rx_data),
    .rx1_clk           (lane1_rx_clk),
    .rx1_rst_n         (lane1_rx_rst_n),
    .rx1_data          (lane1_rx_data),
    .tx_clk            (plane0_tx_clk),
    .tx_rst_n          (plane0_tx_rst_n),
    .tx0_data          (lane0_tx_data),
    .tx1_data          (lane1_tx_data),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .txq_valid         (txq_valid[0]),
    .txq_data          (txq_data[0]),
    .txq_last          (txq_last[0]),
    .txq_credit        (txq_credit[0]),
    .rxf_valid         (rxf_valid[0]),
    .rxf_data          (rxf_data[0]),
    .rxf_last          (rxf_last[0]),
    .rxf_good          (rxf_good[0]),
    .rxf_ready         (rxf_ready[0]),
    .drain_valid       (drain_valid[0]),
    .drain_data        (drain_data[0]),
    .drain_last        (drain_last[0]),
    .drain_ready       (drain_ready[0]),
    .credit_valid      (credit_valid[0]),
    .credit_tag        (credit_tag[0]),
    .head_tag          (head_tag),
    .cfg_replay_timeout(cfg_replay_timeout),
    .cfg_retry_limit   (cfg_retry_limit),
    .cfg_lock_timeout  (cfg_lock_timeout),
    .cfg_force_fail    (cfg_force_fail[0]),
    .cfg_reenable      (cfg_reenable[0]),
    .sts_up            (sts_up[0]),
    .sts_failed        (sts_failed[0]),
    .sts_draining      (sts_draining[0]),
    .sts_lock          (sts_lock[0]),
    .sts_next_seq      (sts_next_seq[0]),
    .sts_ack_count     (sts_ack_count[0]),
    .sts_fail_event    (sts_fail_event[0]),
    .sts_init_error    (sts_init_error[0]),
    .sts_crc_error     (sts_crc_error[0]),
    .sts_seq_error     (sts_seq_error[0]),
    .sts_replay        (sts_replay[0]),
    .sts_timeout       (sts_timeout[0]),
    .sts_overrun       (sts_overrun[0]),
    .sts_overflow      (sts_overflow[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[16:9]),
    .scan_out          (plane_scan_out[0])
  );

  llr_plane u_plane1 (
    .rx0_clk           (lane2_rx_clk),
    .rx0_rst_n         (lane2_rx_rst_n),
    .rx0_data          (lane2_rx_data),
    .rx1_clk           (lane3_rx_clk),
    .rx1_rst_n         (lane3_rx_rst_n),
    .rx1_data          (lane3_rx_data),
    .tx_clk            (plane1_tx_clk),
    .tx_rst_n          (plane1_tx_rst_n),
    .tx0_data          (lane2_tx_data),
    .tx1_data          (lane3_tx_data),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .txq_valid         (txq_valid[1]),
    .txq_data          (txq_data[1]),
    .txq_last          (txq_last[1]),
    .txq_credit        (txq_credit[1]),
    .rxf_valid         (rxf_valid[1]),
    .rxf_data          (rxf_data[1]),
    .rxf_last          (rxf_last[1]),
    .rxf_good          (rxf_good[1]),
    .rxf_ready         (rxf_ready[1]),
    .drain_valid       (drain_valid[1]),
    .drain_data        (drain_data[1]),
    .drain_last        (drain_last[1]),
    .drain_ready       (drain_ready[1]),
    .credit_valid      (credit_valid[1]),
    .credit_tag        (credit_tag[1]),
    .head_tag          (head_tag),
    .cfg_replay_timeout(cfg_replay_timeout),
    .cfg_retry_limit   (cfg_retry_limit),
    .cfg_lock_timeout  (cfg_lock_timeout),
    .cfg_force_fail    (cfg_force_fail[1]),
    .cfg_reenable      (cfg_reenable[1]),
    .sts_up            (sts_up[1]),
    .sts_failed        (sts_failed[1]),
    .sts_draining      (sts_draining[1]),
    .sts_lock          (sts_lock[1]),
    .sts_next_seq      (sts_next_seq[1]),
    .sts_ack_count     (sts_ack_count[1]),
    .sts_fail_event    (sts_fail_event[1]),
    .sts_init_error    (sts_init_error[1]),
    .sts_crc_error     (sts_crc_error[1]),
    .sts_seq_error     (sts_seq_error[1]),
    .sts_replay        (sts_replay[1]),
    .sts_timeout       (sts_timeout[1]),
    .sts_overrun       (sts_overrun[1]),
    .sts_overflow      (sts_overflow[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[24:17]),
    .scan_out          (plane_scan_out[1])
  );

  llr_plane u_plane2 (
    .rx0_clk           (lane4_rx_clk),
    .rx0_rst_n         (lane4_rx_rst_n),
    .rx0_data          (lane4_rx_data),
    .rx1_clk           (lane5_rx_clk),
    .rx1_rst_n         (lane5_rx_rst_n),
    .rx1_data          (lane5_rx_data),
    .tx_clk            (plane2_tx_clk),
    .tx_rst_n          (plane2_tx_rst_n),
    .tx0_data          (lane4_tx_data),
    .tx1_data          (lane5_tx_data),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .txq_valid         (txq_valid[2]),
    .txq_data          (txq_data[2]),
    .txq_last          (txq_last[2]),
    .txq_credit        (txq_credit[2]),
    .rxf_valid         (rxf_valid[2]),
    .rxf_data          (rxf_data[2]),
    .rxf_last          (rxf_last[2]),
    .rxf_good          (rxf_good[2]),
    .rxf_ready         (rxf_ready[2]),
    .drain_valid       (drain_valid[2]),
    .drain_data        (drain_data[2]),
    .drain_last        (drain_last[2]),
    .drain_ready       (drain_ready[2]),
    .credit_valid      (credit_valid[2]),
    .credit_tag        (credit_tag[2]),
    .head_tag          (head_tag),
    .cfg_replay_timeout(cfg_replay_timeout),
    .cfg_retry_limit   (cfg_retry_limit),
    .cfg_lock_timeout  (cfg_lock_timeout),
    .cfg_force_fail    (cfg_force_fail[2]),
    .cfg_reenable      (cfg_reenable[2]),
    .sts_up            (sts_up[2]),
    .sts_failed        (sts_failed[2]),
    .sts_draining      (sts_draining[2]),
    .sts_lock          (sts_lock[2]),
    .sts_next_seq      (sts_next_seq[2]),
    .sts_ack_count     (sts_ack_count[2]),
    .sts_fail_event    (sts_fail_event[2]),
    .sts_init_error    (sts_init_error[2]),
    .sts_crc_error     (sts_crc_error[2]),
    .sts_seq_error     (sts_seq_error[2]),
    .sts_replay        (sts_replay[2]),
    .sts_timeout       (sts_timeout[2]),
    .sts_overrun       (sts_overrun[2]),
    .sts_overflow      (sts_overflow[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[32:25]),
    .scan_out          (plane_scan_out[2])
  );

  llr_plane u_plane3 (
    .rx0_clk           (lane6_rx_clk),
    .rx0_rst_n         (lane6_rx_rst_n),
    .rx0_data          (lane6_rx_data),
    .rx1_clk           (lane7_rx_clk),
    .rx1_rst_n         (lane7_rx_rst_n),
    .rx1_data          (lane7_rx_data),
    .tx_clk            (plane3_tx_clk),
    .tx_rst_n          (plane3_tx_rst_n),
    .tx0_data          (lane6_tx_data),
    .tx1_data          (lane7_tx_data),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .txq_valid         (txq_valid[3]),
    .txq_data          (txq_data[3]),
    .txq_last          (txq_last[3]),
    .txq_credit        (txq_credit[3]),
    .rxf_valid         (rxf_valid[3]),
    .rxf_data          (rxf_data[3]),
    .rxf_last          (rxf_last[3]),
    .rxf_good          (rxf_good[3]),
    .rxf_ready         (rxf_ready[3]),
    .drain_valid       (drain_valid[3]),
    .drain_data        (drain_data[3]),
    .drain_last        (drain_last[3]),
    .drain_ready       (drain_ready[3]),
    .credit_valid      (credit_valid[3]),
    .credit_tag        (credit_tag[3]),
    .head_tag          (head_tag),
    .cfg_replay_timeout(cfg_replay_timeout),
    .cfg_retry_limit   (cfg_retry_limit),
    .cfg_lock_timeout  (cfg_lock_timeout),
    .cfg_force_fail    (cfg_force_fail[3]),
    .cfg_reenable      (cfg_reenable[3]),
    .sts_up            (sts_up[3]),
    .sts_failed        (sts_failed[3]),
    .sts_draining      (sts_draining[3]),
    .sts_lock          (sts_lock[3]),
    .sts_next_seq      (sts_next_seq[3]),
    .sts_ack_count     (sts_ack_count[3]),
    .sts_fail_event    (sts_fail_event[3]),
    .sts_init_error    (sts_init_error[3]),
    .sts_crc_error     (sts_crc_error[3]),
    .sts_seq_error     (sts_seq_error[3]),
    .sts_replay        (sts_replay[3]),
    .sts_timeout       (sts_timeout[3]),
    .sts_overrun       (sts_overrun[3]),
    .sts_overflow      (sts_overflow[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[40:33]),
    .scan_out          (plane_scan_out[3])
  );

  // SCAN
  // The top's own chains 0 to 8 are stitched in the flow, so their outputs are tied here.
  assign scan_out = {plane_scan_out, 9'd0};

  // CONFIGURATION AND STATUS
  llr_apb_regs u_apb_regs (
    .clk        (apb_clk),
    .reset      (apb_reset),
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
    .reset             (core_reset),
    .request           (request),
    .acknowledge       (acknowledge),
    .command           (command),
    .snapshot          (snapshot),
    .sts_up            (sts_up),
    .sts_failed        (sts_failed),
    .sts_draining      (sts_draining),
    .sts_lock          (sts_lock),
    .sts_next_seq      (sts_next_seq),
    .sts_fail_event    (sts_fail_event),
    .sts_init_error    (sts_init_error),
    .sts_crc_error     (sts_crc_error),
    .sts_seq_error     (sts_seq_error),
    .sts_replay        (sts_replay),
    .sts_timeout       (sts_timeout),
    .sts_overrun       (sts_overrun),
    .sts_overflow      (sts_overflow),
    .recall            (recall),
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

  // TRANSMIT
  llr_credit u_credit (
    .clk         (core_clk),
    .reset       (core_reset),
    .credit_valid(credit_valid),
    .credit_tag  (credit_tag),
    .live        (live),
    .credit      (credit)
  );

  llr_tx_host u_tx_host (
    .clk          (core_clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .host_tx_valid(host_tx_valid),
    .host_tx_ready(host_tx_ready),
    .host_tx_data (host_tx_data),
    .credit       (credit),
    .take         (take_host),
    .full         (host_full),
    .window_open  (host_window_open),
    .frame        (host_frame)
  );

  llr_drain_buffer u_drain (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .draining   (draining),
    .any_live   (|live),
    .drain_valid(drain_valid),
    .drain_data (drain_data),
    .drain_last (drain_last),
    .drain_ready(drain_ready),
    .take       (take_drain),
    .full       (drain_full),
    .frame      (drain_frame),
    .busy       (drain_busy)
  );

  llr_stripe u_stripe (
    .clk             (core_clk),
    .reset           (core_reset),
    .live_next       (live_next),
    .failed          (failed),
    .draining        (draining),
    .drain_busy      (drain_busy),
    .drain_full      (drain_full),
    .drain_frame     (drain_frame),
    .entry_free      (entry_free),
    .entry_waiting   (entry_waiting),
    .entry_frame     (entry_frame),
    .host_full       (host_full),
    .host_window_open(host_window_open & lap_open),
    .host_frame      (host_frame),
    .take_drain      (take_drain),
    .take_entry      (take_entry),
    .take_host       (take_host),
    .load            (load),
    .load_frame      (load_frame)
  );

  for (genvar p = 0; p < 4; p++) begin : g_txq
    llr_txq u_txq (
      .clk       (core_clk),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .live      (live[p]),
      .load      (load[p]),
      .load_frame(load_frame),
      .move_out  (take_entry[p]),
      .free      (entry_free[p]),
      .waiting   (entry_waiting[p]),
      .start     (entry_start[p]),
      .frame     (entry_frame[p]),
      .txq_valid (txq_valid[p]),
      .txq_data  (txq_data[p]),
      .txq_last  (txq_last[p]),
      .txq_credit(txq_credit[p])
    );
  end

  // LAP GUARD
  for (genvar p = 0; p < 4; p++) begin : g_quarter
    assign entry_quarter[p] = entry_frame[p][47:46];
    assign drain_returned[p] = drain_busy[p] & drain_valid[p] & drain_last[p];
  end

  llr_lap_guard u_lap_guard (
    .clk          (core_clk),
    .reset        (core_reset),
    .tag          (host_frame[47:32]),
    .live         (live),
    .start        (entry_start),
    .waiting      (entry_waiting),
    .entry_quarter(entry_quarter),
    .drain_full   (drain_full),
    .drain_quarter(drain_frame[47:46]),
    .returned     (drain_returned),
    .ack_count    (sts_ack_count),
    .open         (lap_open),
    .recall       (recall)
  );

  // RECEIVE AND MERGE
  for (genvar p = 0; p < 4; p++) begin : g_rx_buffer
    llr_rx_buffer u_rx_buffer (
      .clk           (core_clk),
      .reset         (core_reset),
      .scan_en       (scan_en),
      .rxf_valid     (rxf_valid[p]),
      .rxf_data      (rxf_data[p]),
      .rxf_last      (rxf_last[p]),
      .rxf_good      (rxf_good[p]),
      .rxf_ready     (rxf_ready[p]),
      .release_buffer(buffer_release[2*p +: 2]),
      .full          (buffer_full[2*p +: 2]),
      .full_next     (buffer_full_next[2*p +: 2]),
      .older         (buffer_older[p]),
      .frame         (buffer_frame[2*p +: 2]),
      .good_end      (good_end[p]),
      .open_tag      (open_tag[p])
    );
  end

  llr_reorder u_reorder (
    .clk           (core_clk),
    .reset         (core_reset),
    .phase         (phase),
    .head          (head),
    .head_next     (head_next),
    .advance       (advance),
    .head_set      (head_set),
    .valid_bits    (valid_bits),
    .full          (buffer_full),
    .full_next     (buffer_full_next),
    .older         (buffer_older),
    .frame         (buffer_frame),
    .release_buffer(buffer_release),
    .write         (write),
    .write_slot    (write_slot),
    .read_data     (read_data)
  );

  llr_merge u_merge (
    .clk       (core_clk),
    .reset     (core_reset),
    .room      (room),
    .write     (write),
    .write_slot(write_slot),
    .phase     (phase),
    .head      (head),
    .head_next (head_next),
    .advance   (advance),
    .advanced  (advanced),
    .head_set  (head_set),
    .valid_bits(valid_bits),
    .head_tag  (head_tag)
  );

  llr_out_stage u_out_stage (
    .clk          (core_clk),
    .reset        (core_reset),
    .advance      (advance),
    .arriving     (advanced),
    .read_data    (read_data),
    .room         (room),
    .empty        (stage_empty),
    .host_rx_valid(host_rx_valid),
    .host_rx_ready(host_rx_ready),
    .host_rx_data (host_rx_data)
  );

  // MERGE LATENCY
  // A good frame that is the head when its last beat reaches the top, with the output stage empty,
  // reaches the host port within six cycles: capture, write slot wait, write, read, capture, present.
  for (genvar p = 0; p < 4; p++) begin : g_latency
    assert property (@(posedge core_clk) disable iff (core_reset)
      !($past(good_end[p] && (open_tag[p] == head) && stage_empty, 5) && !host_rx_valid && !$past(host_rx_valid, 1)
        && !$past(host_rx_valid, 2) && !$past(host_rx_valid, 3) && !$past(host_rx_valid, 4)));
  end

endmodule
