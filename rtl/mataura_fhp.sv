module mataura_fhp #(
  parameter int FIFO_DEPTH = 12,
  parameter int SCAN_CHAINS = 26
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   rx_fclk0,
  input  logic                   rx_rst0_n,
  input  logic [63:0]            rx_data0,
  input  logic [7:0]             rx_ctrl0,
  input  logic                   rx_fclk1,
  input  logic                   rx_rst1_n,
  input  logic [63:0]            rx_data1,
  input  logic [7:0]             rx_ctrl1,
  input  logic                   rx_fclk2,
  input  logic                   rx_rst2_n,
  input  logic [63:0]            rx_data2,
  input  logic [7:0]             rx_ctrl2,
  input  logic                   rx_fclk3,
  input  logic                   rx_rst3_n,
  input  logic [63:0]            rx_data3,
  input  logic [7:0]             rx_ctrl3,

  output logic                   eg_valid,
  input  logic                   eg_ready,
  output logic [255:0]           eg_data,
  output logic                   eg_first,
  output logic                   eg_last,
  output logic [5:0]             eg_bytes,
  output logic [11:0]            eg_section,

  output logic                   sd_valid,
  input  logic                   sd_ready,
  output logic [15:0]            sd_pc_id,
  output logic [7:0]             sd_seq_id,
  output logic                   sd_dir,
  output logic [2:0]             sd_payload_version,
  output logic [3:0]             sd_filter_index,
  output logic [7:0]             sd_frame_id,
  output logic [3:0]             sd_subframe_id,
  output logic [5:0]             sd_slot_id,
  output logic [5:0]             sd_symbol_id,
  output logic [11:0]            sd_section_id,
  output logic                   sd_rb,
  output logic                   sd_sym_inc,
  output logic [9:0]             sd_start_prb,
  output logic [8:0]             sd_num_prb,
  output logic                   sd_comp_present,
  output logic [7:0]             sd_comp_hdr,
  output logic [15:0]            sd_bytes,

  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic                   ring_in_write,
  input  logic                   ring_in_done,
  input  logic                   ring_in_error,
  input  logic [15:0]            ring_in_addr,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_write,
  output logic                   ring_out_done,
  output logic                   ring_out_error,
  output logic [15:0]            ring_out_addr,
  output logic [31:0]            ring_out_data,
  input  logic [5:0]             ring_node_id,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int LEVEL_WIDTH = $clog2(2 * FIFO_DEPTH);

  // resets
  logic                        core_reset;
  logic                        ring_reset;
  logic                        node_core_reset;

  // lanes
  logic [3:0]                  lane_clk;
  logic [3:0]                  lane_rst_n;
  logic [3:0][63:0]            lane_rx_data;
  logic [3:0][7:0]             lane_rx_ctrl;
  logic [3:0]                  lane_reset;
  logic [3:0]                  lane_core_reset;
  logic [3:0]                  lane_pop;
  logic [3:0]                  lane_nonempty;
  logic [3:0][73:0]            lane_head;
  logic [3:0][LEVEL_WIDTH-1:0] lane_level;
  logic [3:0]                  lane_draining;

  // merge to walker
  logic                        merge_valid;
  logic [255:0]                merge_data;
  logic                        merge_sof;
  logic                        merge_eof;
  logic [5:0]                  merge_bytes;
  logic                        merge_bad;
  logic                        merge_ready;

  // walker to page table
  logic                        page_take;
  logic                        page_take_first;
  logic                        page_free_valid;
  logic [5:0]                  page_free_id;
  logic [6:0]                  page_free_count;
  logic                        page_close;
  logic [5:0]                  page_close_id;
  logic [5:0]                  page_close_next;
  logic [4:0]                  page_close_rows;
  logic                        page_close_last;

  // walker to tracker
  logic                        frag_start;
  logic [23:0]                 frag_key;
  logic [4:0]                  frag_subseq;
  logic                        frag_last;
  logic [5:0]                  frag_head_page;
  logic                        frag_decision_valid;
  logic                        frag_admit;
  logic                        frag_reserve_limited;
  logic [2:0]                  frag_drop_reason;
  logic                        frag_end;
  logic                        frag_end_ok;

  // tracker and emitter to page table
  logic                        page_commit;
  logic [8:0]                  page_commit_owner;
  logic [4:0]                  page_commit_subseq;
  logic                        page_abort;
  logic                        page_release;
  logic [8:0]                  page_release_owner;
  logic                        page_match_valid;
  logic [8:0]                  page_match_owner;
  logic [4:0]                  page_match_subseq;
  logic                        page_match_done;
  logic                        page_match_found;
  logic [5:0]                  page_match_page;
  logic [5:0]                  page_read_id;
  logic [5:0]                  page_read_next;
  logic [4:0]                  page_read_rows;
  logic                        page_read_last;

  // tracker to emitter
  logic                        complete_valid;
  logic                        complete_ready;
  logic [8:0]                  complete_owner;
  logic [5:0]                  complete_head_page;
  logic [4:0]                  complete_last_subseq;
  logic                        release_valid;
  logic [8:0]                  release_owner;

  // buffer
  logic                        row_write;
  logic [9:0]                  row_write_addr;
  logic [255:0]                row_write_data;
  logic                        row_read;
  logic [9:0]                  row_read_addr;
  logic                        row_read_grant;
  logic                        row_read_valid;
  logic [255:0]                row_read_data;

  // ring handshake
  logic                        reg_request;
  logic                        reg_write;
  logic [9:0]                  reg_address;
  logic [31:0]                 reg_write_data;
  logic                        reg_acknowledge;
  logic [31:0]                 reg_read_data;
  logic                        reg_error;
  logic                        core_side_ready;
  logic                        ring_side_ready;
  logic                        core_reset_seen;

  // configuration
  logic                        cfg_enable;
  logic [8:0]                  cfg_carrier_prbs;
  logic                        cfg_comp_hdr_present;
  logic [3:0]                  cfg_iq_width;
  logic [3:0]                  cfg_comp_method;
  logic [9:0]                  cfg_timeout;
  logic [15:0]                 cfg_age_prescale;

  // events and status
  logic                        evt_frame;
  logic                        evt_frame_dropped;
  logic                        evt_lane_overflow;
  logic                        evt_resync;
  logic                        evt_drop_format;
  logic                        evt_drop_bad_frame;
  logic                        evt_drop_no_page_walker;
  logic                        evt_fragment;
  logic                        evt_drop_duplicate;
  logic                        evt_drop_no_page_reserve;
  logic                        evt_drop_timeout;
  logic                        evt_drop_late;
  logic                        evt_message;
  logic                        evt_section;
  logic [6:0]                  status_free_pages;
  logic [6:0]                  status_queue_entries;
  logic [8:0]                  status_live_contexts;

  // reset synchronizers
  reset_sync u_core_reset (
    .clk       (core_clk),
    .reset_in_n(core_rst_n),
    .reset_out (core_reset)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .reset_in_n(ring_rst_n),
    .reset_out (ring_reset)
  );

  // The ring node sees the core reset on its own clock, since core_clk need not run during reset.
  // One hold-off stage keeps its release short of the ring node's service bound after the rise.
  reset_sync #(
    .HOLD_CYCLES(1)
  ) u_node_core_reset (
    .clk       (ring_clk),
    .reset_in_n(core_rst_n),
    .reset_out (node_core_reset)
  );

  // ingress lanes
  assign lane_clk = {rx_fclk3, rx_fclk2, rx_fclk1, rx_fclk0};
  assign lane_rst_n = {rx_rst3_n, rx_rst2_n, rx_rst1_n, rx_rst0_n};
  assign lane_rx_data = {rx_data3, rx_data2, rx_data1, rx_data0};
  assign lane_rx_ctrl = {rx_ctrl3, rx_ctrl2, rx_ctrl1, rx_ctrl0};

  for (genvar lane = 0; lane < 4; lane++) begin : u_lane
    logic        reset_in_n;
    logic [71:0] lane_word;

    // the core reset enters each lane asynchronously through the lane's own synchronizer
    assign reset_in_n = lane_rst_n[lane] && !core_reset;

    reset_sync u_reset (
      .clk       (lane_clk[lane]),
      .reset_in_n(reset_in_n),
      .reset_out (lane_reset[lane])
    );

    lane_capture u_capture (
      .clk      (lane_clk[lane]),
      .rx_data  (lane_rx_data[lane]),
      .rx_ctrl  (lane_rx_ctrl[lane]),
      .lane_word(lane_word)
    );

    lane_fifo #(
      .FIFO_DEPTH(FIFO_DEPTH)
    ) u_fifo (
      .lane_clk       (lane_clk[lane]),
      .lane_reset     (lane_reset[lane]),
      .lane_word      (lane_word),
      .clk            (core_clk),
      .reset          (core_reset),
      .scan_en        (scan_en),
      .pop            (lane_pop[lane]),
      .nonempty       (lane_nonempty[lane]),
      .head_word      (lane_head[lane]),
      .fill_level     (lane_level[lane]),
      .draining       (lane_draining[lane]),
      .lane_core_reset(lane_core_reset[lane])
    );
  end

  lane_merge #(
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_merge (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .cfg_enable       (cfg_enable),
    .lane_nonempty    (lane_nonempty),
    .lane_head        (lane_head),
    .lane_level       (lane_level),
    .lane_draining    (lane_draining),
    .lane_core_reset  (lane_core_reset),
    .lane_pop         (lane_pop),
    .merge_valid      (merge_valid),
    .merge_data       (merge_data),
    .merge_sof        (merge_sof),
    .merge_eof        (merge_eof),
    .merge_bytes      (merge_bytes),
    .merge_bad        (merge_bad),
    .merge_ready      (merge_ready),
    .evt_frame        (evt_frame),
    .evt_frame_dropped(evt_frame_dropped),
    .evt_lane_overflow(evt_lane_overflow),
    .evt_resync       (evt_resync)
  );

  // parsing and reassembly
  header_walker u_walker (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .merge_valid            (merge_valid),
    .merge_data             (merge_data),
    .merge_sof              (merge_sof),
    .merge_eof              (merge_eof),
    .merge_bytes            (merge_bytes),
    .merge_bad              (merge_bad),
    .merge_ready            (merge_ready),
    .page_take              (page_take),
    .page_take_first        (page_take_first),
    .page_free_valid        (page_free_valid),
    .page_free_id           (page_free_id),
    .page_free_count        (page_free_count),
    .page_close             (page_close),
    .page_close_id          (page_close_id),
    .page_close_next        (page_close_next),
    .page_close_rows        (page_close_rows),
    .page_close_last        (page_close_last),
    .frag_start             (frag_start),
    .frag_key               (frag_key),
    .frag_subseq            (frag_subseq),
    .frag_last              (frag_last),
    .frag_head_page         (frag_head_page),
    .frag_decision_valid    (frag_decision_valid),
    .frag_admit             (frag_admit),
    .frag_reserve_limited   (frag_reserve_limited),
    .frag_drop_reason       (frag_drop_reason),
    .frag_end               (frag_end),
    .frag_end_ok            (frag_end_ok),
    .row_write              (row_write),
    .row_write_addr         (row_write_addr),
    .row_write_data         (row_write_data),
    .cfg_carrier_prbs       (cfg_carrier_prbs),
    .cfg_comp_hdr_present   (cfg_comp_hdr_present),
    .cfg_iq_width           (cfg_iq_width),
    .cfg_comp_method        (cfg_comp_method),
    .evt_drop_format        (evt_drop_format),
    .evt_drop_bad_frame     (evt_drop_bad_frame),
    .evt_drop_no_page_walker(evt_drop_no_page_walker)
  );

  frag_tracker u_tracker (
    .clk                     (core_clk),
    .reset                   (core_reset),
    .frag_start              (frag_start),
    .frag_key                (frag_key),
    .frag_subseq             (frag_subseq),
    .frag_last               (frag_last),
    .frag_head_page          (frag_head_page),
    .frag_decision_valid     (frag_decision_valid),
    .frag_admit              (frag_admit),
    .frag_reserve_limited    (frag_reserve_limited),
    .frag_drop_reason        (frag_drop_reason),
    .frag_end                (frag_end),
    .frag_end_ok             (frag_end_ok),
    .page_free_count         (page_free_count),
    .page_commit             (page_commit),
    .page_commit_owner       (page_commit_owner),
    .page_commit_subseq      (page_commit_subseq),
    .page_abort              (page_abort),
    .page_release            (page_release),
    .page_release_owner      (page_release_owner),
    .complete_valid          (complete_valid),
    .complete_ready          (complete_ready),
    .complete_owner          (complete_owner),
    .complete_head_page      (complete_head_page),
    .complete_last_subseq    (complete_last_subseq),
    .release_valid           (release_valid),
    .release_owner           (release_owner),
    .cfg_timeout             (cfg_timeout),
    .cfg_age_prescale        (cfg_age_prescale),
    .evt_fragment            (evt_fragment),
    .evt_drop_duplicate      (evt_drop_duplicate),
    .evt_drop_no_page_reserve(evt_drop_no_page_reserve),
    .evt_drop_timeout        (evt_drop_timeout),
    .evt_drop_late           (evt_drop_late),
    .evt_message             (evt_message),
    .status_queue_entries    (status_queue_entries),
    .status_live_contexts    (status_live_contexts)
  );

  page_table u_pages (
    .clk               (core_clk),
    .reset             (core_reset),
    .page_take         (page_take),
    .page_take_first   (page_take_first),
    .page_free_valid   (page_free_valid),
    .page_free_id      (page_free_id),
    .page_free_count   (page_free_count),
    .page_close        (page_close),
    .page_close_id     (page_close_id),
    .page_close_next   (page_close_next),
    .page_close_rows   (page_close_rows),
    .page_close_last   (page_close_last),
    .page_commit       (page_commit),
    .page_commit_owner (page_commit_owner),
    .page_commit_subseq(page_commit_subseq),
    .page_abort        (page_abort),
    .page_release      (page_release),
    .page_release_owner(page_release_owner),
    .page_match_valid  (page_match_valid),
    .page_match_owner  (page_match_owner),
    .page_match_subseq (page_match_subseq),
    .page_match_done   (page_match_done),
    .page_match_found  (page_match_found),
    .page_match_page   (page_match_page),
    .page_read_id      (page_read_id),
    .page_read_next    (page_read_next),
    .page_read_rows    (page_read_rows),
    .page_read_last    (page_read_last),
    .status_free_pages (status_free_pages)
  );

  reasm_buffer u_buffer (
    .clk           (core_clk),
    .reset         (core_reset),
    .row_write     (row_write),
    .row_write_addr(row_write_addr),
    .row_write_data(row_write_data),
    .row_read      (row_read),
    .row_read_addr (row_read_addr),
    .row_read_grant(row_read_grant),
    .row_read_valid(row_read_valid),
    .row_read_data (row_read_data)
  );

  // egress
  section_emitter u_emitter (
    .clk                 (core_clk),
    .reset               (core_reset),
    .complete_valid      (complete_valid),
    .complete_ready      (complete_ready),
    .complete_owner      (complete_owner),
    .complete_head_page  (complete_head_page),
    .complete_last_subseq(complete_last_subseq),
    .release_valid       (release_valid),
    .release_owner       (release_owner),
    .page_match_valid    (page_match_valid),
    .page_match_owner    (page_match_owner),
    .page_match_subseq   (page_match_subseq),
    .page_match_done     (page_match_done),
    .page_match_found    (page_match_found),
    .page_match_page     (page_match_page),
    .page_read_id        (page_read_id),
    .page_read_next      (page_read_next),
    .page_read_rows      (page_read_rows),
    .page_read_last      (page_read_last),
    .row_read            (row_read),
    .row_read_addr       (row_read_addr),
    .row_read_grant      (row_read_grant),
    .row_read_valid      (row_read_valid),
    .row_read_data       (row_read_data),
    .eg_valid            (eg_valid),
    .eg_ready            (eg_ready),
    .eg_data             (eg_data),
    .eg_first            (eg_first),
    .eg_last             (eg_last),
    .eg_bytes            (eg_bytes),
    .eg_section          (eg_section),
    .sd_valid            (sd_valid),
    .sd_ready            (sd_ready),
    .sd_pc_id            (sd_pc_id),
    .sd_seq_id           (sd_seq_id),
    .sd_dir              (sd_dir),
    .sd_payload_version  (sd_payload_version),
    .sd_filter_index     (sd_filter_index),
    .sd_frame_id         (sd_frame_id),
    .sd_subframe_id      (sd_subframe_id),
    .sd_slot_id          (sd_slot_id),
    .sd_symbol_id        (sd_symbol_id),
    .sd_section_id       (sd_section_id),
    .sd_rb               (sd_rb),
    .sd_sym_inc          (sd_sym_inc),
    .sd_start_prb        (sd_start_prb),
    .sd_num_prb          (sd_num_prb),
    .sd_comp_present     (sd_comp_present),
    .sd_comp_hdr         (sd_comp_hdr),
    .sd_bytes            (sd_bytes),
    .evt_section         (evt_section)
  );

  // register ring
  ring_node u_ring (
    .clk            (ring_clk),
    .reset          (ring_reset),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_done   (ring_in_done),
    .ring_in_error  (ring_in_error),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_done  (ring_out_done),
    .ring_out_error (ring_out_error),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_acknowledge(reg_acknowledge),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error),
    .core_side_ready(core_side_ready),
    .core_in_reset  (node_core_reset),
    .ring_side_ready(ring_side_ready),
    .core_reset_seen(core_reset_seen)
  );

  reg_file u_regs (
    .clk                     (core_clk),
    .reset                   (core_reset),
    .reg_request             (reg_request),
    .reg_write               (reg_write),
    .reg_address             (reg_address),
    .reg_write_data          (reg_write_data),
    .reg_acknowledge         (reg_acknowledge),
    .reg_read_data           (reg_read_data),
    .reg_error               (reg_error),
    .ring_side_ready         (ring_side_ready),
    .core_reset_seen         (core_reset_seen),
    .core_side_ready         (core_side_ready),
    .evt_frame               (evt_frame),
    .evt_frame_dropped       (evt_frame_dropped),
    .evt_lane_overflow       (evt_lane_overflow),
    .evt_resync              (evt_resync),
    .evt_drop_format         (evt_drop_format),
    .evt_drop_bad_frame      (evt_drop_bad_frame),
    .evt_drop_no_page_walker (evt_drop_no_page_walker),
    .evt_fragment            (evt_fragment),
    .evt_drop_duplicate      (evt_drop_duplicate),
    .evt_drop_no_page_reserve(evt_drop_no_page_reserve),
    .evt_drop_timeout        (evt_drop_timeout),
    .evt_drop_late           (evt_drop_late),
    .evt_message             (evt_message),
    .evt_section             (evt_section),
    .status_free_pages       (status_free_pages),
    .status_queue_entries    (status_queue_entries),
    .status_live_contexts    (status_live_contexts),
    .cfg_enable              (cfg_enable),
    .cfg_carrier_prbs        (cfg_carrier_prbs),
    .cfg_comp_hdr_present    (cfg_comp_hdr_present),
    .cfg_iq_width            (cfg_iq_width),
    .cfg_comp_method         (cfg_comp_method),
    .cfg_timeout             (cfg_timeout),
    .cfg_age_prescale        (cfg_age_prescale)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
