module section_emitter (
  input  logic         clk,
  input  logic         reset,

  input  logic         complete_valid,
  output logic         complete_ready,
  input  logic [8:0]   complete_owner,
  input  logic [5:0]   complete_head_page,
  input  logic [4:0]   complete_last_subseq,
  output logic         release_valid,
  output logic [8:0]   release_owner,

  output logic         page_match_valid,
  output logic [8:0]   page_match_owner,
  output logic [4:0]   page_match_subseq,
  input  logic         page_match_done,
  input  logic         page_match_found,
  input  logic [5:0]   page_match_page,

  output logic [5:0]   page_read_id,
  input  logic [5:0]   page_read_next,
  input  logic [4:0]   page_read_rows,
  input  logic         page_read_last,

  output logic         row_read,
  output logic [9:0]   row_read_addr,
  input  logic         row_read_grant,
  input  logic         row_read_valid,
  input  logic [255:0] row_read_data,

  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [255:0] eg_data,
  output logic         eg_first,
  output logic         eg_last,
  output logic [5:0]   eg_bytes,
  output logic [11:0]  eg_section,

  output logic         sd_valid,
  input  logic         sd_ready,
  output logic [15:0]  sd_pc_id,
  output logic [7:0]   sd_seq_id,
  output logic         sd_dir,
  output logic [2:0]   sd_payload_version,
  output logic [3:0]   sd_filter_index,
  output logic [7:0]   sd_frame_id,
  output logic [3:0]   sd_subframe_id,
  output logic [5:0]   sd_slot_id,
  output logic [5:0]   sd_symbol_id,
  output logic [11:0]  sd_section_id,
  output logic         sd_rb,
  output logic         sd_sym_inc,
  output logic [9:0]   sd_start_prb,
  output logic [8:0]   sd_num_prb,
  output logic         sd_comp_present,
  output logic [7:0]   sd_comp_hdr,
  output logic [15:0]  sd_bytes,

  output logic         evt_section
);

  // Rows of a fragment are read in order from row 0 of its head page. The row
  // after a descriptor row is always data, and the next one is read before the
  // descriptor is back. A one-section fragment then costs three read cycles.
  // That speculative row is classified when the descriptor arrives, one cycle
  // after it was issued.
  typedef enum logic [2:0] {
    SEQ_START,
    SEQ_FIRST,
    SEQ_SPECULATE,
    SEQ_HOLD,
    SEQ_STEP
  } sequence_state_t;

  sequence_state_t sequence_state;
  logic [1:0]  step_slot;
  logic [10:0] step_remaining;
  logic        group_wait;
  logic [5:0]  row_page;
  logic [3:0]  row_index;

  // message in progress and the head of the next fragment
  logic [8:0]  message_owner;
  logic [4:0]  message_subseq;
  logic [4:0]  message_last;
  logic        lookahead_pop;
  logic        next_valid;
  logic [5:0]  next_page;
  logic [8:0]  next_owner;
  logic [4:0]  next_last;

  // current group, first section at index 0
  logic [3:0]  group_valid;
  logic [3:0]  group_last;
  logic [10:0] group_rows [4];
  logic [3:0]  group_single;
  logic [1:0]  group_double;
  logic        group_triple;
  logic [11:0] group_section [4];
  logic [4:0]  group_tail [4];

  // read tags, stage 2 lines up with row_read_valid
  logic        tag1_desc;
  logic        tag1_data;
  logic        tag1_first_group;
  logic        tag1_new_message;
  logic [1:0]  tag1_slot;
  logic        tag1_first;
  logic        tag1_last;
  logic        tag2_desc;
  logic        tag2_data;
  logic        tag2_first_group;
  logic        tag2_new_message;
  logic [1:0]  tag2_slot;
  logic        tag2_first;
  logic        tag2_last;

  logic [2:0]  egress_credit;
  logic [1:0]  descriptor_credit;

  // effective step state
  logic        effective_step;
  logic [1:0]  effective_slot;
  logic [10:0] effective_remaining;
  logic        effective_zero;
  logic        effective_one;
  logic        resolve;
  logic        resolve_data;
  logic        resolve_desc;
  logic [1:0]  resolve_slot;
  logic        resolve_first;
  logic        resolve_last;
  logic        has_next_slot;
  logic [1:0]  following_slot;
  logic        step_more;
  logic        step_next;
  logic        step_desc;
  logic        fragment_end;
  logic        message_final;

  // next fragment head
  logic        pop_now;
  logic        match_now;
  logic        head_available;
  logic [5:0]  head_page;
  logic [8:0]  head_owner;
  logic [4:0]  head_last;
  logic [4:0]  start_subseq;
  logic [4:0]  start_last;
  logic [8:0]  start_owner;

  // issue
  logic        issue_start;
  logic        issue_desc;
  logic        issue_first;
  logic        issue_speculative;
  logic        issue_more;
  logic        issue_next;
  logic        need_egress;
  logic        need_descriptor;
  logic        granted;
  logic        egress_space;
  logic        descriptor_space;

  // arrival
  logic        arrive_desc;
  logic        arrive_data;
  logic [255:0] slots;
  logic [255:0] group_slots;
  logic [15:0] group_bytes [4];
  logic        entry_last;
  logic [4:0]  entry_tail;
  logic [5:0]  entry_bytes;
  logic [255:0] entry_data;
  logic [275:0] entry;

  // egress queue behind the output register
  logic [275:0] egress_queue [3];
  logic [275:0] queue_front;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [1:0]  queue_count;
  logic        egress_take;
  logic        queue_push;
  logic        queue_pop;
  logic        egress_return;

  // descriptor groups and skid buffer
  logic [1:0]  descriptor_busy;
  logic [3:0]  descriptor_pending [2];
  logic [57:0] descriptor_fields [2][4];
  logic [55:0] descriptor_header [2];
  logic        descriptor_head;
  logic        descriptor_tail;
  logic [3:0]  head_pending;
  logic [1:0]  send_slot;
  logic [3:0]  pending_after;
  logic        descriptor_send;
  logic        descriptor_free;
  logic        descriptor_return;
  logic [113:0] descriptor_out;
  logic [113:0] descriptor_skid;
  logic        skid_valid;
  logic        descriptor_take;

  // release after both ports have taken the message
  logic [7:0]  beats_issued;
  logic [7:0]  beats_issued_next;
  logic [7:0]  beats_sent;
  logic [7:0]  descriptors_queued;
  logic [7:0]  descriptors_queued_next;
  logic [7:0]  descriptors_sent;
  logic [2:0]  arrive_count;
  logic [24:0] release_queue [4];
  logic [1:0]  release_head;
  logic [1:0]  release_tail;
  logic [2:0]  release_count;
  logic        release_push;
  logic        release_pop;
  logic        release_room;
  logic [24:0] release_front;
  logic [7:0]  beats_left;
  logic [7:0]  descriptors_left;

  assign page_read_id = row_page;
  assign message_final = message_subseq == message_last;

  // next fragment head
  assign complete_ready = lookahead_pop && !next_valid;
  assign pop_now = complete_ready && complete_valid;
  assign match_now = !lookahead_pop && !next_valid && page_match_done;
  assign head_available = next_valid || pop_now || match_now;
  assign head_page = next_valid ? next_page : (lookahead_pop ? complete_head_page : page_match_page);
  assign head_owner = next_valid ? next_owner : complete_owner;
  assign head_last = next_valid ? next_last : complete_last_subseq;

  assign start_subseq = lookahead_pop ? 5'd0 : message_subseq + 5'd1;
  assign start_last = lookahead_pop ? head_last : message_last;
  assign start_owner = lookahead_pop ? head_owner : message_owner;

  // effective step state and speculative row
  assign resolve = sequence_state == SEQ_HOLD && !group_wait;

  always_comb begin
    effective_step = 1'b0;
    effective_slot = step_slot;
    effective_remaining = step_remaining;
    effective_zero = step_remaining == 11'd0;
    effective_one = step_remaining == 11'd1;
    resolve_data = 1'b0;
    resolve_desc = 1'b0;
    resolve_slot = 2'd0;
    resolve_first = 1'b0;
    resolve_last = 1'b0;
    if (sequence_state == SEQ_STEP) begin
      effective_step = 1'b1;
    end else if (sequence_state == SEQ_SPECULATE && !group_wait) begin
      effective_step = 1'b1;
      effective_slot = 2'd0;
      effective_remaining = group_rows[0];
      effective_zero = group_single[0];
      effective_one = group_double[0];
    end else if (resolve) begin
      if (!group_single[0]) begin
        resolve_data = 1'b1;
        resolve_last = group_double[0];
        effective_step = 1'b1;
        effective_slot = 2'd0;
        effective_remaining = group_rows[0] - 11'd1;
        effective_zero = group_double[0];
        effective_one = group_triple;
      end else if (group_last[0]) begin
        effective_step = 1'b1;
        effective_slot = 2'd0;
        effective_remaining = 11'd0;
        effective_zero = 1'b1;
        effective_one = 1'b0;
      end else if (group_valid[1]) begin
        resolve_data = 1'b1;
        resolve_slot = 2'd1;
        resolve_first = 1'b1;
        effective_step = 1'b1;
        effective_slot = 2'd1;
        effective_remaining = group_rows[1];
        effective_zero = group_single[1];
        effective_one = group_double[1];
      end else begin
        resolve_desc = 1'b1;
      end
    end
  end

  assign following_slot = effective_slot + 2'd1;
  assign has_next_slot = effective_slot != 2'd3 && group_valid[following_slot];
  assign step_more = effective_step && !effective_zero;
  assign fragment_end = effective_step && effective_zero && group_last[effective_slot];
  assign step_next = effective_step && effective_zero && !group_last[effective_slot] && has_next_slot;
  assign step_desc = effective_step && effective_zero && !group_last[effective_slot] && !has_next_slot;

  // issue
  assign issue_start = (sequence_state == SEQ_START || fragment_end) && head_available && release_room;
  assign issue_desc = step_desc;
  assign issue_first = sequence_state == SEQ_FIRST;
  assign issue_speculative = sequence_state == SEQ_SPECULATE && group_wait;
  assign issue_more = step_more;
  assign issue_next = step_next;
  assign need_egress = issue_first || issue_speculative || issue_more || issue_next;
  assign need_descriptor = issue_start || issue_desc || issue_speculative;

  // A speculative row holds one credit of each kind. Its resolution returns
  // the unused one in the same cycle, to let the next fragment start at once.
  assign egress_return = resolve && !resolve_data;
  assign descriptor_return = resolve && !resolve_desc;
  assign egress_space = egress_credit != 3'd0 || egress_return;
  assign descriptor_space = descriptor_credit != 2'd0 || descriptor_return;

  always_comb begin
    row_read = issue_start || issue_desc || need_egress;
    if (need_egress && !egress_space) begin
      row_read = 1'b0;
    end
    if (need_descriptor && !descriptor_space) begin
      row_read = 1'b0;
    end
  end

  assign row_read_addr = issue_start ? {head_page, 4'd0} : {row_page, row_index};
  assign granted = row_read_grant;

  // sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_state <= SEQ_START;
    end else if (granted) begin
      if (issue_start || issue_desc) begin
        sequence_state <= SEQ_FIRST;
      end else if (issue_first) begin
        sequence_state <= group_wait ? SEQ_SPECULATE : SEQ_STEP;
      end else if (issue_speculative) begin
        sequence_state <= SEQ_HOLD;
      end else begin
        sequence_state <= SEQ_STEP;
      end
    end else begin
      if (fragment_end) begin
        sequence_state <= SEQ_START;
      end else if (resolve_desc) begin
        sequence_state <= SEQ_FIRST;
      end else if (effective_step) begin
        sequence_state <= SEQ_STEP;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_wait <= 1'b0;
    end else if ((granted && (issue_start || issue_desc)) || resolve_desc) begin
      group_wait <= 1'b1;
    end else if (arrive_desc) begin
      group_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (granted && issue_first) begin
      step_slot <= 2'd0;
      step_remaining <= group_rows[0];
    end else if (granted && issue_more) begin
      step_slot <= effective_slot;
      step_remaining <= effective_remaining - 11'd1;
    end else if (granted && issue_next) begin
      step_slot <= following_slot;
      step_remaining <= group_rows[following_slot];
    end else if (effective_step) begin
      step_slot <= effective_slot;
      step_remaining <= effective_remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (granted && issue_start) begin
      row_page <= head_page;
      row_index <= 4'd1;
    end else if (granted) begin
      row_index <= row_index + 4'd1;
      if (row_index == 4'd15) begin
        row_page <= page_read_next;
      end
    end
  end

  // message and lookahead
  always_ff @(posedge clk) begin
    if (reset) begin
      lookahead_pop <= 1'b1;
      next_valid <= 1'b0;
      page_match_valid <= 1'b0;
    end else begin
      page_match_valid <= 1'b0;
      if (granted && issue_start) begin
        next_valid <= 1'b0;
        lookahead_pop <= start_subseq == start_last;
        page_match_valid <= start_subseq != start_last;
      end else if (pop_now || match_now) begin
        next_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (granted && issue_start) begin
      message_owner <= start_owner;
      message_subseq <= start_subseq;
      message_last <= start_last;
      page_match_owner <= start_owner;
      page_match_subseq <= start_subseq + 5'd1;
    end
    if (!next_valid) begin
      next_page <= head_page;
      next_owner <= complete_owner;
      next_last <= complete_last_subseq;
    end
  end

  // read tags
  always_ff @(posedge clk) begin
    tag1_desc <= issue_start || issue_desc;
    tag1_data <= issue_first || issue_more || issue_next;
    tag1_first_group <= issue_start;
    tag1_new_message <= issue_start && lookahead_pop;
    tag1_slot <= issue_next ? following_slot : (issue_more ? effective_slot : 2'd0);
    tag1_first <= issue_first || issue_next;
    tag1_last <= effective_one;
    if (resolve) begin
      tag2_desc <= resolve_desc;
      tag2_data <= resolve_data;
      tag2_first_group <= 1'b0;
      tag2_new_message <= 1'b0;
      tag2_slot <= resolve_slot;
      tag2_first <= resolve_first;
      tag2_last <= resolve_last;
    end else begin
      tag2_desc <= tag1_desc;
      tag2_data <= tag1_data;
      tag2_first_group <= tag1_first_group;
      tag2_new_message <= tag1_new_message;
      tag2_slot <= tag1_slot;
      tag2_first <= tag1_first;
      tag2_last <= tag1_last;
    end
  end

  // descriptor row arrival
  assign slots = row_read_data;
  assign arrive_desc = row_read_valid && tag2_desc;
  assign arrive_data = row_read_valid && tag2_data;

  assign group_slots = tag2_first_group ? {64'd0, slots[255:64]} : slots;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      group_bytes[i] = group_slots[64 * i + 4 +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_desc) begin
      for (int i = 0; i < 4; i++) begin
        group_valid[i] <= group_slots[64 * i + 63];
        group_last[i] <= group_slots[64 * i + 62];
        group_section[i] <= group_slots[64 * i + 50 +: 12];
        group_rows[i] <= 11'((group_bytes[i] - 16'd1) >> 5);
        group_single[i] <= group_bytes[i] <= 16'd32;
        group_tail[i] <= group_bytes[i][4:0];
      end
      for (int i = 0; i < 2; i++) begin
        group_double[i] <= group_bytes[i] > 16'd32 && group_bytes[i] <= 16'd64;
      end
      group_triple <= group_bytes[0] > 16'd64 && group_bytes[0] <= 16'd96;
    end
  end

  // data row arrival
  assign entry_last = tag2_first ? group_single[tag2_slot] : tag2_last;
  assign entry_tail = group_tail[tag2_slot];
  assign entry_bytes = (entry_last && entry_tail != 5'd0) ? {1'b0, entry_tail} : 6'd32;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      entry_data[8 * i +: 8] = (6'(i) < entry_bytes) ? row_read_data[8 * i +: 8] : 8'd0;
    end
  end

  assign entry = {entry_data, tag2_first, entry_last, entry_bytes, group_section[tag2_slot]};

  // egress output register and queue
  assign queue_front = queue_head[1] ? egress_queue[2] : (queue_head[0] ? egress_queue[1] : egress_queue[0]);
  assign egress_take = !eg_valid || eg_ready;
  assign queue_pop = egress_take && queue_count != 2'd0;
  assign queue_push = arrive_data && !(egress_take && queue_count == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      eg_valid <= 1'b0;
    end else if (egress_take) begin
      eg_valid <= queue_count != 2'd0 || arrive_data;
    end
  end

  always_ff @(posedge clk) begin
    if (egress_take) begin
      if (queue_count != 2'd0) begin
        {eg_data, eg_first, eg_last, eg_bytes, eg_section} <= queue_front;
      end else begin
        {eg_data, eg_first, eg_last, eg_bytes, eg_section} <= entry;
      end
    end
    if (reset || (egress_take && queue_count == 2'd0 && !arrive_data)) begin
      eg_first <= 1'b0;
      eg_last <= 1'b0;
    end
    if (queue_push) begin
      egress_queue[queue_tail] <= entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (queue_pop) begin
        queue_head <= queue_head == 2'd2 ? 2'd0 : queue_head + 2'd1;
      end
      if (queue_push) begin
        queue_tail <= queue_tail == 2'd2 ? 2'd0 : queue_tail + 2'd1;
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (reset) begin
      egress_credit <= 3'd4;
      descriptor_credit <= 2'd2;
    end else begin
      egress_credit <= egress_credit - 3'(granted && need_egress) + 3'(eg_valid && eg_ready) + 3'(egress_return);
      descriptor_credit <= descriptor_credit - 2'(granted && need_descriptor) + 2'(descriptor_free) + 2'(descriptor_return);
    end
  end

  // descriptor groups
  assign head_pending = descriptor_pending[descriptor_head];
  assign send_slot = head_pending[0] ? 2'd0 : (head_pending[1] ? 2'd1 : (head_pending[2] ? 2'd2 : 2'd3));
  assign descriptor_send = descriptor_busy[descriptor_head] && head_pending != 4'd0 && !skid_valid;
  assign pending_after = head_pending & ~(descriptor_send ? 4'(1) << send_slot : 4'd0);
  assign descriptor_free = descriptor_busy[descriptor_head] && pending_after == 4'd0;
  assign descriptor_out = {descriptor_header[descriptor_head], descriptor_fields[descriptor_head][send_slot]};

  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_busy <= 2'b00;
      descriptor_head <= 1'b0;
      descriptor_tail <= 1'b0;
    end else begin
      if (descriptor_free) begin
        descriptor_busy[descriptor_head] <= 1'b0;
        descriptor_head <= !descriptor_head;
      end
      if (arrive_desc) begin
        descriptor_busy[descriptor_tail] <= 1'b1;
        descriptor_tail <= !descriptor_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_busy[descriptor_head]) begin
      descriptor_pending[descriptor_head] <= pending_after;
    end
    if (arrive_desc) begin
      for (int s = 0; s < 4; s++) begin
        descriptor_pending[descriptor_tail][s] <= slots[64 * s + 63] && !(tag2_first_group && s == 0);
        descriptor_fields[descriptor_tail][s] <= slots[64 * s + 4 +: 58];
      end
      descriptor_header[descriptor_tail] <= tag2_new_message ? slots[63:8] : descriptor_header[!descriptor_tail];
    end
  end

  // descriptor skid buffer and output register
  assign descriptor_take = !sd_valid || sd_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      sd_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (descriptor_take) begin
      sd_valid <= skid_valid || descriptor_send;
      skid_valid <= 1'b0;
    end else if (descriptor_send) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_take) begin
      if (skid_valid) begin
        {sd_pc_id, sd_seq_id, sd_dir, sd_payload_version, sd_filter_index, sd_frame_id, sd_subframe_id, sd_slot_id, sd_symbol_id, sd_section_id, sd_rb, sd_sym_inc, sd_start_prb, sd_num_prb, sd_comp_present, sd_comp_hdr, sd_bytes} <= descriptor_skid;
      end else begin
        {sd_pc_id, sd_seq_id, sd_dir, sd_payload_version, sd_filter_index, sd_frame_id, sd_subframe_id, sd_slot_id, sd_symbol_id, sd_section_id, sd_rb, sd_sym_inc, sd_start_prb, sd_num_prb, sd_comp_present, sd_comp_hdr, sd_bytes} <= descriptor_out;
      end
    end else if (descriptor_send) begin
      descriptor_skid <= descriptor_out;
    end
  end

  // A message keeps its pages until its last beat and its last descriptor
  // have been taken at the ports, so a stalled port holds them as the
  // admission reserve expects.
  assign beats_issued_next = beats_issued + 8'(granted && need_egress) - 8'(egress_return);

  always_comb begin
    arrive_count = 3'd0;
    for (int s = 0; s < 4; s++) begin
      arrive_count = arrive_count + 3'(slots[64 * s + 63] && !(tag2_first_group && s == 0));
    end
  end

  assign descriptors_queued_next = descriptors_queued + (arrive_desc ? 8'(arrive_count) : 8'd0);
  assign release_push = fragment_end && message_final;
  assign release_room = release_count < 3'd3;
  assign release_front = release_queue[release_head];
  assign beats_left = release_front[15:8] - beats_sent;
  assign descriptors_left = release_front[7:0] - descriptors_sent;
  assign release_pop = release_count != 3'd0 && !release_valid && (beats_left == 8'd0 || beats_left[7])
                       && (descriptors_left == 8'd0 || descriptors_left[7]);

  always_ff @(posedge clk) begin
    if (reset) begin
      beats_issued <= 8'd0;
      beats_sent <= 8'd0;
      descriptors_queued <= 8'd0;
      descriptors_sent <= 8'd0;
    end else begin
      beats_issued <= beats_issued_next;
      beats_sent <= beats_sent + 8'(eg_valid && eg_ready);
      descriptors_queued <= descriptors_queued_next;
      descriptors_sent <= descriptors_sent + 8'(sd_valid && sd_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (release_push) begin
      release_queue[release_tail] <= {message_owner, beats_issued_next, descriptors_queued_next};
    end
    if (release_pop) begin
      release_owner <= release_front[24:16];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_head <= 2'd0;
      release_tail <= 2'd0;
      release_count <= 3'd0;
      release_valid <= 1'b0;
    end else begin
      release_valid <= release_pop;
      if (release_push) begin
        release_tail <= release_tail + 2'd1;
      end
      if (release_pop) begin
        release_head <= release_head + 2'd1;
      end
      release_count <= release_count + 3'(release_push) - 3'(release_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      evt_section <= 1'b0;
    end else begin
      evt_section <= sd_valid && sd_ready;
    end
  end

endmodule
