module header_walker (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         merge_valid,
  input  logic [255:0] merge_data,
  input  logic         merge_sof,
  input  logic         merge_eof,
  input  logic [5:0]   merge_bytes,
  input  logic         merge_bad,
  output logic         merge_ready,

  output logic         page_take,
  output logic         page_take_first,
  input  logic         page_free_valid,
  input  logic [5:0]   page_free_id,
  input  logic [6:0]   page_free_count,
  output logic         page_close,
  output logic [5:0]   page_close_id,
  output logic [5:0]   page_close_next,
  output logic [4:0]   page_close_rows,
  output logic         page_close_last,

  output logic         frag_start,
  output logic [23:0]  frag_key,
  output logic [4:0]   frag_subseq,
  output logic         frag_last,
  output logic [5:0]   frag_head_page,
  input  logic         frag_decision_valid,
  input  logic         frag_admit,
  input  logic         frag_reserve_limited,
  input  logic [2:0]   frag_drop_reason,
  output logic         frag_end,
  output logic         frag_end_ok,

  output logic         row_write,
  output logic [9:0]   row_write_addr,
  output logic [255:0] row_write_data,

  input  logic [8:0]   cfg_carrier_prbs,
  input  logic         cfg_comp_hdr_present,
  input  logic [3:0]   cfg_iq_width,
  input  logic [3:0]   cfg_comp_method,

  output logic         evt_drop_format,
  output logic         evt_drop_bad_frame,
  output logic         evt_drop_no_page_walker
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_MESSAGE = 3'd1;
  localparam logic [2:0] STATE_EXTRACT = 3'd2;
  localparam logic [2:0] STATE_ADVANCE = 3'd3;
  localparam logic [2:0] STATE_DRAIN = 3'd4;

  localparam logic [1:0] OP_BEGIN = 2'd0;
  localparam logic [1:0] OP_ROW = 2'd1;
  localparam logic [1:0] OP_FAIL = 2'd2;
  localparam logic [1:0] OP_COUNT = 2'd3;

  localparam logic [1:0] REASON_NONE = 2'd0;
  localparam logic [1:0] REASON_FORMAT = 2'd1;
  localparam logic [1:0] REASON_BAD_FRAME = 2'd2;

  localparam int OP_WIDTH = 2 + 3 + 2 + 64 + 256;

  // window
  logic         word0_valid;
  logic [255:0] word0_data;
  logic         word0_sof;
  logic         word0_eof;
  logic [5:0]   word0_limit;
  logic         word0_bad;
  logic         word0_bad_first;
  logic         word1_valid;
  logic [255:0] word1_data;
  logic         word1_sof;
  logic         word1_eof;
  logic [5:0]   word1_limit;
  logic         word1_bad;
  logic         word1_bad_first;
  logic         word0_end;
  logic         drop_one;
  logic         drop_two;
  logic         frame_over;
  logic [11:0]  base_word;
  logic [11:0]  next_word;

  // parser
  logic [2:0]   state;
  logic [2:0]   state_next;
  logic [16:0]  message_start;
  logic [16:0]  section_start;
  logic [16:0]  data_start;
  logic [16:0]  remaining;
  logic [16:0]  data_remaining;
  logic         continued;
  logic [7:0]   section_count;
  logic         comp_present;
  logic [8:0]   carrier_prbs;
  logic [3:0]   iq_width;
  logic [3:0]   comp_method;

  logic [11:0]  section_id;
  logic         section_rb;
  logic         section_sym_inc;
  logic [9:0]   section_start_prb;
  logic [8:0]   prb_count;
  logic [5:0]   prb_size;
  logic [7:0]   section_comp_hdr;

  logic         pending_valid;
  logic [1:0]   pending_kind;
  logic [1:0]   pending_reason;
  logic [63:0]  pending_info;
  logic         pending_push;
  logic         pending_free;
  logic         issue;
  logic [1:0]   issue_kind;
  logic [1:0]   issue_reason;
  logic [63:0]  issue_info;
  logic         message_done;
  logic         begin_ok;

  // data mover
  logic         job_active;
  logic [16:0]  job_start;
  logic [14:0]  job_left;
  logic         job_first;
  logic [63:0]  job_slot;
  logic         job_load;
  logic         job_load_ok;
  logic [5:0]   row_count;
  logic         row_last;
  logic         mover_emit;
  logic         mover_fail;
  logic [255:0] row_data;

  // op queue
  logic                queue_ready;
  logic                queue_push;
  logic [OP_WIDTH-1:0] queue_push_op;
  logic                queue_head_valid;
  logic [OP_WIDTH-1:0] queue_head_op;
  logic                queue_pop;

  walker_window u_window (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .merge_valid     (merge_valid),
    .merge_data      (merge_data),
    .merge_sof       (merge_sof),
    .merge_eof       (merge_eof),
    .merge_bytes     (merge_bytes),
    .merge_bad       (merge_bad),
    .merge_ready     (merge_ready),
    .drop_one        (drop_one),
    .drop_two        (drop_two),
    .word0_valid     (word0_valid),
    .word0_data      (word0_data),
    .word0_sof       (word0_sof),
    .word0_eof       (word0_eof),
    .word0_limit     (word0_limit),
    .word0_bad       (word0_bad),
    .word0_bad_first (word0_bad_first),
    .word1_valid     (word1_valid),
    .word1_data      (word1_data),
    .word1_sof       (word1_sof),
    .word1_eof       (word1_eof),
    .word1_limit     (word1_limit),
    .word1_bad       (word1_bad),
    .word1_bad_first (word1_bad_first)
  );

  // a frame without its eof word still ends where the next one starts
  assign word0_end = word0_valid && (word0_eof || (word1_valid && word1_sof));

  // positions relative to the window, 64 for anything further
  function automatic logic [6:0] window_offset(input logic [16:0] position, input logic [11:0] base, input logic [11:0] following);
    if (position[16:5] == base) begin
      window_offset = {2'b00, position[4:0]};
    end else if (position[16:5] == following) begin
      window_offset = {2'b01, position[4:0]};
    end else begin
      window_offset = 7'd64;
    end
  endfunction

  logic [6:0] message_offset;
  logic [6:0] section_offset;
  logic [6:0] data_offset;
  logic [6:0] job_offset;

  assign message_offset = window_offset(message_start, base_word, next_word);
  assign section_offset = window_offset(section_start, base_word, next_word);
  assign data_offset = window_offset(data_start, base_word, next_word);
  assign job_offset = window_offset(job_start, base_word, next_word);

  // header bytes
  logic         message_active;
  logic [6:0]   header_offset;
  logic [95:0]  message_bytes;
  logic [47:0]  section_bytes;
  logic [5:0]   section_header_length;

  assign message_active = state == STATE_MESSAGE || (state == STATE_IDLE && word0_valid && word0_sof);
  assign header_offset = message_active ? message_offset : section_offset;
  assign section_header_length = comp_present ? 6'd6 : 6'd4;

  walker_header_rotator u_header_rotator (
    .window        ({word1_data, word0_data}),
    .offset        (header_offset[5:0]),
    .message_bytes (message_bytes),
    .section_bytes (section_bytes)
  );

  logic header_ready;
  logic header_waiting;
  logic header_bad;
  logic header_short;
  logic header_none;
  logic app_ready;
  logic app_waiting;
  logic app_bad;
  logic app_short;
  logic app_none;

  walker_span_check u_header_span (
    .start       (header_offset),
    .length      (message_active ? 6'd8 : section_header_length),
    .word0_valid (word0_valid),
    .word0_end   (word0_end),
    .word0_limit (word0_limit),
    .word0_bad   (word0_bad),
    .word1_valid (word1_valid),
    .word1_eof   (word1_eof),
    .word1_limit (word1_limit),
    .word1_bad   (word1_bad),
    .ready       (header_ready),
    .waiting     (header_waiting),
    .bad         (header_bad),
    .short       (header_short),
    .none        (header_none)
  );

  walker_span_check u_app_span (
    .start       (message_offset + 7'd8),
    .length      (6'd4),
    .word0_valid (word0_valid),
    .word0_end   (word0_end),
    .word0_limit (word0_limit),
    .word0_bad   (word0_bad),
    .word1_valid (word1_valid),
    .word1_eof   (word1_eof),
    .word1_limit (word1_limit),
    .word1_bad   (word1_bad),
    .ready       (app_ready),
    .waiting     (app_waiting),
    .bad         (app_bad),
    .short       (app_short),
    .none        (app_none)
  );

  // common and transport header
  logic [15:0] payload_size;
  logic [15:0] pc_id;
  logic [7:0]  seq_id;
  logic        e_bit;
  logic        first_subseq;
  logic [15:0] min_payload;
  logic        header_error;
  logic [16:0] message_span;
  logic [16:0] next_message;
  logic [55:0] header_slot;
  logic        count_bad_message;
  logic [1:0]  app_fail;

  assign payload_size = {message_bytes[23:16], message_bytes[31:24]};
  assign pc_id = {message_bytes[39:32], message_bytes[47:40]};
  assign seq_id = message_bytes[55:48];
  assign e_bit = message_bytes[63];
  assign first_subseq = message_bytes[62:56] == 7'd0;
  assign min_payload = first_subseq ? (cfg_comp_hdr_present ? 16'd14 : 16'd12) : (cfg_comp_hdr_present ? 16'd10 : 16'd8);
  assign header_error = message_bytes[7:4] != 4'd1 || message_bytes[15:8] != 8'd0 || message_bytes[62:61] != 2'd0 || payload_size < min_payload;

  // padding to the next 4-byte boundary is not in the payload size
  assign message_span = {1'b0, payload_size} + 17'd7;
  assign next_message = message_start + {message_span[16:2], 2'b00};

  // application header fields are zero after subsequence 0
  assign header_slot = first_subseq ? {pc_id, seq_id, message_bytes[71:64], message_bytes[79:72], message_bytes[87:80], message_bytes[95:88]} : {pc_id, seq_id, 32'd0};

  // a bad word that starts before this message belongs to an earlier one
  assign count_bad_message = message_offset < 7'd32 ? (!word0_bad || (word0_bad_first && message_start[4:0] == 5'd0)) : (!word1_bad || (word1_bad_first && message_start[4:0] == 5'd0));

  assign app_fail = !first_subseq ? REASON_NONE : app_bad ? REASON_BAD_FRAME : (app_short || app_none) ? REASON_FORMAT : REASON_NONE;

  // section header
  logic [11:0] decoded_id;
  logic        decoded_rb;
  logic        decoded_sym_inc;
  logic [9:0]  decoded_start_prb;
  logic [8:0]  decoded_count;
  logic [5:0]  decoded_size;
  logic [7:0]  decoded_comp_hdr;
  logic        decoded_bad_count;
  logic        decoded_bad_method;
  logic        section_too_short;

  walker_section_decoder u_section_decoder (
    .header       (section_bytes),
    .comp_present (comp_present),
    .carrier_prbs (carrier_prbs),
    .iq_width     (iq_width),
    .comp_method  (comp_method),
    .section_id   (decoded_id),
    .rb           (decoded_rb),
    .sym_inc      (decoded_sym_inc),
    .start_prb    (decoded_start_prb),
    .prb_count    (decoded_count),
    .prb_size     (decoded_size),
    .comp_hdr     (decoded_comp_hdr),
    .bad_count    (decoded_bad_count),
    .bad_method   (decoded_bad_method)
  );

  assign section_too_short = remaining < {11'd0, section_header_length} || section_count == 8'd255;

  // next-section offset, the one-cycle loop
  logic [14:0] section_bytes_total;
  logic [17:0] left_after;
  logic        section_overrun;
  logic        section_last;

  assign section_bytes_total = prb_count * prb_size;
  assign left_after = {1'b0, data_remaining} - {3'd0, section_bytes_total};
  assign section_overrun = left_after[17];
  assign section_last = left_after == 18'd0;

  // parser steps
  always_comb begin
    state_next = state;
    issue = 1'b0;
    issue_kind = OP_COUNT;
    issue_reason = REASON_FORMAT;
    issue_info = {header_slot, message_bytes[60:56], e_bit, 2'b00};
    job_load = 1'b0;
    message_done = 1'b0;
    begin_ok = 1'b0;

    case (state)
      STATE_IDLE, STATE_MESSAGE: begin
        if (message_active) begin
          if (header_none) begin
            state_next = STATE_DRAIN;
          end else if (header_waiting || !pending_free) begin
            state_next = state;
          end else if (header_bad) begin
            issue = count_bad_message;
            issue_reason = REASON_BAD_FRAME;
            state_next = STATE_DRAIN;
          end else if (header_short) begin
            issue = 1'b1;
            state_next = STATE_DRAIN;
          end else if (header_error) begin
            issue = 1'b1;
            message_done = 1'b1;
            state_next = message_bytes[0] ? STATE_MESSAGE : STATE_DRAIN;
          end else if (!(first_subseq && app_waiting)) begin
            issue = 1'b1;
            issue_kind = OP_BEGIN;
            issue_reason = app_fail;
            message_done = 1'b1;
            begin_ok = app_fail == REASON_NONE;
            state_next = begin_ok ? STATE_EXTRACT : STATE_DRAIN;
          end
        end
      end

      STATE_EXTRACT: begin
        issue_kind = OP_FAIL;
        if (section_too_short) begin
          issue = pending_free;
          if (pending_free) begin
            state_next = continued ? STATE_MESSAGE : STATE_DRAIN;
          end
        end else if (header_bad) begin
          issue = pending_free;
          issue_reason = REASON_BAD_FRAME;
          if (pending_free) begin
            state_next = STATE_DRAIN;
          end
        end else if (header_short || header_none) begin
          issue = pending_free;
          if (pending_free) begin
            state_next = STATE_DRAIN;
          end
        end else if (header_ready && (decoded_bad_count || decoded_bad_method)) begin
          issue = pending_free;
          if (pending_free) begin
            state_next = continued ? STATE_MESSAGE : STATE_DRAIN;
          end
        end else if (header_ready) begin
          state_next = STATE_ADVANCE;
        end
      end

      STATE_ADVANCE: begin
        issue_kind = OP_FAIL;
        if (section_overrun) begin
          issue = pending_free;
          if (pending_free) begin
            state_next = continued ? STATE_MESSAGE : STATE_DRAIN;
          end
        end else if (job_load_ok) begin
          job_load = 1'b1;
          if (section_last) begin
            state_next = continued ? STATE_MESSAGE : STATE_DRAIN;
          end else begin
            state_next = STATE_EXTRACT;
          end
        end
      end

      default: begin
        state_next = STATE_DRAIN;
      end
    endcase

    // the mover failing in earlier bytes ends the frame
    if (mover_fail) begin
      state_next = STATE_DRAIN;
      issue = 1'b0;
      job_load = 1'b0;
    end

    if (frame_over) begin
      state_next = STATE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // positions and lengths
  always_ff @(posedge clk) begin
    if (reset) begin
      message_start <= 17'd0;
      section_start <= 17'd0;
      data_start <= 17'd0;
      remaining <= 17'd0;
      data_remaining <= 17'd0;
      continued <= 1'b0;
      section_count <= 8'd0;
    end else begin
      if (frame_over) begin
        message_start <= 17'd0;
      end else if (message_done) begin
        message_start <= next_message;
        continued <= message_bytes[0];
      end

      if (begin_ok) begin
        section_start <= message_start + (first_subseq ? 17'd12 : 17'd8);
        remaining <= {1'b0, payload_size} - (first_subseq ? 17'd8 : 17'd4);
        section_count <= 8'd0;
      end

      if (state == STATE_EXTRACT) begin
        data_start <= section_start + {11'd0, section_header_length};
        data_remaining <= remaining - {11'd0, section_header_length};
      end

      if (job_load) begin
        section_start <= data_start + {2'd0, section_bytes_total};
        remaining <= left_after[16:0];
        section_count <= section_count + 8'd1;
      end
    end
  end

  // configuration is held for the whole fragment
  always_ff @(posedge clk) begin
    if (reset) begin
      comp_present <= 1'b0;
      carrier_prbs <= 9'd0;
      iq_width <= 4'd0;
      comp_method <= 4'd0;
    end else if (begin_ok) begin
      comp_present <= cfg_comp_hdr_present;
      carrier_prbs <= cfg_carrier_prbs;
      iq_width <= cfg_iq_width;
      comp_method <= cfg_comp_method;
    end
  end

  // decoded section, registered for the offset update
  always_ff @(posedge clk) begin
    if (state == STATE_EXTRACT) begin
      section_id <= decoded_id;
      section_rb <= decoded_rb;
      section_sym_inc <= decoded_sym_inc;
      section_start_prb <= decoded_start_prb;
      prb_count <= decoded_count;
      prb_size <= decoded_size;
      section_comp_hdr <= decoded_comp_hdr;
    end
  end

  // one parser operation waits here for the mover to finish
  assign pending_push = pending_valid && !job_active && queue_ready;
  assign pending_free = !pending_valid || pending_push;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else if (issue) begin
      pending_valid <= 1'b1;
    end else if (pending_push || mover_fail) begin
      pending_valid <= 1'b0;
    end
  end

  // load in every free cycle to keep the parser's decision off the wide enable
  always_ff @(posedge clk) begin
    if (pending_free) begin
      pending_kind <= issue_kind;
      pending_reason <= issue_reason;
      pending_info <= issue_info;
    end
  end

  // data mover
  assign row_last = job_left <= 15'd32;
  assign row_count = row_last ? job_left[5:0] : 6'd32;

  logic row_ready;
  logic row_waiting;
  logic row_bad;
  logic row_short;
  logic row_none;

  walker_span_check u_row_span (
    .start       (job_offset),
    .length      (row_count),
    .word0_valid (word0_valid),
    .word0_end   (word0_end),
    .word0_limit (word0_limit),
    .word0_bad   (word0_bad),
    .word1_valid (word1_valid),
    .word1_eof   (word1_eof),
    .word1_limit (word1_limit),
    .word1_bad   (word1_bad),
    .ready       (row_ready),
    .waiting     (row_waiting),
    .bad         (row_bad),
    .short       (row_short),
    .none        (row_none)
  );

  walker_row_rotator u_row_rotator (
    .window (({word1_data, word0_data})),
    .offset (job_start[4:0]),
    .count  (row_count),
    .row    (row_data)
  );

  assign mover_emit = job_active && queue_ready && row_ready && job_offset < 7'd32;
  assign mover_fail = job_active && queue_ready && (row_bad || row_short || row_none);
  assign job_load_ok = pending_free && (!job_active || (mover_emit && row_last));

  always_ff @(posedge clk) begin
    if (reset) begin
      job_active <= 1'b0;
    end else if (job_load) begin
      job_active <= 1'b1;
    end else if ((mover_emit && row_last) || mover_fail) begin
      job_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_load) begin
      job_start <= data_start;
      job_left <= section_bytes_total;
      job_first <= 1'b1;
      job_slot <= {1'b1, section_last, section_id, section_rb, section_sym_inc, section_start_prb, prb_count, comp_present, section_comp_hdr, 1'b0, section_bytes_total, 4'd0};
    end else if (mover_emit) begin
      job_start <= job_start + 17'd32;
      job_left <= job_left - 15'd32;
      job_first <= 1'b0;
    end
  end

  // window release
  logic parser_hold;
  logic mover_hold;
  logic mover_busy;
  logic frame_done;
  logic frame_cut;

  always_comb begin
    parser_hold = 1'b0;
    if (message_active) begin
      parser_hold = message_offset < 7'd32;
    end else if (state == STATE_EXTRACT) begin
      parser_hold = section_offset < 7'd32;
    end else if (state == STATE_ADVANCE) begin
      parser_hold = data_offset < 7'd32;
    end
  end

  // the data start stays held whether the parser keeps it or a new job takes it over,
  // which keeps the offset loop out of the window release
  assign mover_hold = job_active && !mover_emit && !mover_fail && job_offset < 7'd32;
  assign mover_busy = job_active && !(mover_emit && row_last) && !mover_fail;

  // a word is released only once it is known whether the frame ends with it
  assign frame_done = (state == STATE_DRAIN || (state == STATE_IDLE && !word0_sof)) && !mover_busy;
  assign frame_cut = state == STATE_DRAIN && word0_valid && word0_sof && base_word != 12'd0 && !mover_busy;
  assign drop_one = word0_valid && !parser_hold && !mover_hold && !frame_cut && (word0_eof || word1_valid || state == STATE_DRAIN || state == STATE_IDLE) && (!word0_end || frame_done);
  assign drop_two = drop_one && state == STATE_DRAIN && word1_valid && !word0_end && !mover_busy;
  assign frame_over = (drop_one && word0_end) || (drop_two && word1_eof) || frame_cut;

  always_ff @(posedge clk) begin
    if (reset || frame_over || state == STATE_IDLE) begin
      base_word <= 12'd0;
      next_word <= 12'd1;
    end else if (drop_two) begin
      base_word <= base_word + 12'd2;
      next_word <= next_word + 12'd2;
    end else if (drop_one) begin
      base_word <= base_word + 12'd1;
      next_word <= next_word + 12'd1;
    end
  end

  // operations to the row writer, mover first
  always_comb begin
    queue_push = mover_emit || mover_fail || pending_push;
    if (mover_emit) begin
      queue_push_op = {OP_ROW, job_first, row_last, job_slot[62] && row_last, REASON_NONE, job_slot, row_data};
    end else if (mover_fail) begin
      queue_push_op = {OP_FAIL, 3'b000, row_bad ? REASON_BAD_FRAME : REASON_FORMAT, 64'd0, 256'd0};
    end else begin
      queue_push_op = {pending_kind, 3'b000, pending_reason, pending_info, 256'd0};
    end
  end

  walker_op_queue #(
    .WIDTH (OP_WIDTH)
  ) u_op_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (queue_push),
    .push_op    (queue_push_op),
    .ready      (queue_ready),
    .head_valid (queue_head_valid),
    .head_op    (queue_head_op),
    .pop        (queue_pop)
  );

  walker_row_writer u_row_writer (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (scan_en),
    .op_valid                (queue_head_valid),
    .op_kind                 (queue_head_op[326:325]),
    .op_section_first        (queue_head_op[324]),
    .op_section_last         (queue_head_op[323]),
    .op_frag_last            (queue_head_op[322]),
    .op_reason               (queue_head_op[321:320]),
    .op_info                 (queue_head_op[319:256]),
    .op_data                 (queue_head_op[255:0]),
    .op_pop                  (queue_pop),
    .page_take               (page_take),
    .page_take_first         (page_take_first),
    .page_free_valid         (page_free_valid),
    .page_free_id            (page_free_id),
    .page_free_count         (page_free_count),
    .page_close              (page_close),
    .page_close_id           (page_close_id),
    .page_close_next         (page_close_next),
    .page_close_rows         (page_close_rows),
    .page_close_last         (page_close_last),
    .frag_start              (frag_start),
    .frag_key                (frag_key),
    .frag_subseq             (frag_subseq),
    .frag_last               (frag_last),
    .frag_head_page          (frag_head_page),
    .frag_decision_valid     (frag_decision_valid),
    .frag_admit              (frag_admit),
    .frag_reserve_limited    (frag_reserve_limited),
    .frag_end                (frag_end),
    .frag_end_ok             (frag_end_ok),
    .row_write               (row_write),
    .row_write_addr          (row_write_addr),
    .row_write_data          (row_write_data),
    .evt_drop_format         (evt_drop_format),
    .evt_drop_bad_frame      (evt_drop_bad_frame),
    .evt_drop_no_page_walker (evt_drop_no_page_walker)
  );

endmodule
