package fhp_model_pkg;
  import fhp_frame_pkg::*;

  localparam int PAGES = 64;
  localparam int PAGE_ROWS = 16;
  localparam int PAGE_RESERVE = 16;
  localparam int CONTEXTS = 256;

  localparam int CONTEXT_FREE = 0;
  localparam int CONTEXT_FILLING = 1;
  localparam int CONTEXT_COMPLETE = 2;

  localparam int UNDECIDED = 0;
  localparam int PRESENT = 1;
  localparam int ABSENT = 2;

  typedef struct packed {
    bit [15:0] pc_id;
    bit [7:0] seq_id;
    bit dir;
    bit [2:0] payload_version;
    bit [3:0] filter_index;
    bit [7:0] frame_id;
    bit [3:0] subframe_id;
    bit [5:0] slot_id;
    bit [5:0] symbol_id;
    bit [11:0] section_id;
    bit rb;
    bit sym_inc;
    bit [9:0] start_prb;
    bit [8:0] num_prb;
    bit comp_present;
    bit [7:0] comp_hdr;
    bit [15:0] bytes;
  } descriptor_t;

  function automatic string descriptor_text(descriptor_t d);
    string text;
    text = $sformatf("pc_id %h seq_id %h dir %0d version %0d filter %0d frame %0d subframe %0d",
                     d.pc_id, d.seq_id, d.dir, d.payload_version, d.filter_index, d.frame_id, d.subframe_id);
    text = {text, $sformatf(" slot %0d symbol %0d section %0d rb %0d sym_inc %0d start %0d num %0d",
                            d.slot_id, d.symbol_id, d.section_id, d.rb, d.sym_inc, d.start_prb, d.num_prb)};
    text = {text, $sformatf(" comp %0d hdr %h bytes %0d", d.comp_present, d.comp_hdr, d.bytes)};
    return text;
  endfunction

  class fhp_expected;
    descriptor_t descriptor;
    byte unsigned data[$];
    int message;
    bit first;
    bit last;
    bit optional;
  endclass

  class fhp_fragment;
    int subseq;
    int pages;
    descriptor_t header;
    fhp_expected sections[$];
  endclass

  class fhp_context;
    int state = CONTEXT_FREE;
    bit [23:0] key;
    bit [31:0] bitmap;
    bit e_seen;
    int last_subseq;
    longint stamp_early;
    longint stamp_late;
    longint touch_until;
    longint released_at = -1000000;
    bit index_uncertain;
    int pages;
    fhp_fragment fragments[int];
  endclass

  class fhp_message_record;
    int serial;
    int slot;
    int pages;
    int sections;
    int beats;
    int sd_left;
    int eg_left;
    bit optional;
    int absent_delta[COUNTER_COUNT];
    int decision = UNDECIDED;
    int frame;
    int end_byte;
    bit first_beat_seen;
    bit frame_optional;
  endclass

  // failure found while walking a fragment, by the byte at which it shows
  typedef struct {
    int kind;
    int position;
  } failure_t;

  // configuration used by a fragment, or by a frame for CONTROL, around a register write
  localparam int PLAN_OLD = 0;
  localparam int PLAN_NEW = 1;
  localparam int PLAN_EITHER = 2;

  typedef struct {
    bit enable;
    int carrier_prbs;
    int iq_width;
    int comp_method;
    bit comp_hdr_present;
  } parse_config_t;

  localparam int FAIL_NONE = 0;
  localparam int FAIL_FORMAT = 1;
  localparam int FAIL_BAD = 2;
  localparam int FAIL_NO_PAGE = 3;

  class fhp_model;
    // configuration registers
    bit enable;
    int carrier_prbs;
    int iq_width;
    int comp_method;
    bit comp_hdr_present;
    int timeout;
    int age_prescale;

    // reassembly state
    longint unsigned counters[COUNTER_COUNT];
    int free_pages;
    int queued_pages;
    fhp_context contexts[CONTEXTS];
    fhp_message_record records[int];
    int next_serial;
    bit context_frames[int];

    // timing assumptions, in core cycles
    int scrub_sweep_cycles = 4096;
    int transit_cycles = 40;
    int lookup_cycles = 20;
    bit schedule_known;
    longint scrub_origin;
    int scrub_spread = 3;
    longint release_from[$];
    longint release_to[$];
    longint cycle;
    bit race_lookup;
    bit race_pending;
    bit allocation_uncertain;
    real lane_word_cycles = 2.352;
    bit frames_counted_when_disabled = 1;
    bit reserve_counts_own_page = 1;

    // scoreboard
    fhp_expected sd_queue[$];
    fhp_expected eg_queue[$];
    int eg_beat;
    string errors[$];
    string problems[$];
    longint unsigned delivered_bytes;
    int lost_messages;
    int emitted_messages;
    int first_beat_frame;
    int first_beat_end;
    bit egress_held;

    // frames and messages planned around a configuration write, by frame serial and by
    // serial and start byte
    parse_config_t plan_before;
    parse_config_t plan_after;
    int frame_plan[int];
    int message_plan[longint];
    int either_messages;
    // optional frames that lost a message since the counters were last cleared
    bit lost_frames[int];

    function new();
      for (int i = 0; i < CONTEXTS; i++)
        contexts[i] = new();
      reset();
    endfunction

    // core reset: configuration, counters and every buffered message
    function void reset();
      enable = 1;
      carrier_prbs = 273;
      iq_width = 9;
      comp_method = 1;
      comp_hdr_present = 1;
      timeout = 256;
      age_prescale = 1000;
      foreach (counters[i])
        counters[i] = 0;
      free_pages = PAGES;
      queued_pages = 0;
      foreach (contexts[i])
        contexts[i] = new();
      records.delete();
      sd_queue.delete();
      eg_queue.delete();
      eg_beat = 0;
      lost_messages = 0;
      lost_frames.delete();
    endfunction

    function void problem(string text);
      problems.push_back(text);
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    // registers

    function void register_read(int address, output bit [31:0] data, output bit failed);
      failed = 0;
      data = 0;
      if (address == ADDR_ID)
        data = ID_VALUE;
      else if (address == ADDR_CONTROL)
        data = {31'b0, enable};
      else if (address == ADDR_CARRIER_PRBS)
        data = carrier_prbs;
      else if (address == ADDR_COMPRESSION)
        data = {23'b0, comp_hdr_present, comp_method[3:0], iq_width[3:0]};
      else if (address == ADDR_TIMEOUT)
        data = timeout;
      else if (address == ADDR_AGE_PRESCALE)
        data = age_prescale;
      else if (address == ADDR_STATUS)
        data = {7'b0, live_contexts()[8:0], 1'b0, 7'(queue_entries()), 1'b0, 7'(free_pages)};
      else if (counter_address(address))
        data = counters[address - ADDR_COUNTERS];
      else
        failed = 1;
    endfunction

    function void register_write(int address, bit [31:0] data, output bit failed);
      failed = 0;
      if (address == ADDR_CONTROL)
        enable = data[0];
      else if (address == ADDR_CARRIER_PRBS)
        carrier_prbs = data[8:0];
      else if (address == ADDR_COMPRESSION) begin
        iq_width = data[3:0];
        comp_method = data[7:4];
        comp_hdr_present = data[8];
      end else if (address == ADDR_TIMEOUT)
        timeout = data[9:0];
      else if (address == ADDR_AGE_PRESCALE)
        age_prescale = data[15:0];
      else if (counter_address(address))
        counters[address - ADDR_COUNTERS] = 0;
      else
        failed = 1;
    endfunction

    // the collision counter is gone, and its address is unknown
    function bit counter_address(int address);
      return address >= ADDR_COUNTERS && address < ADDR_COUNTERS + COUNTER_COUNT &&
             address != ADDR_COUNTERS + DROP_COLLISION;
    endfunction

    function int live_contexts();
      int count;
      count = 0;
      foreach (contexts[i])
        if (contexts[i].state != CONTEXT_FREE)
          count++;
      return count;
    endfunction

    function int filling_contexts();
      int count;
      count = 0;
      foreach (contexts[i])
        if (contexts[i].state == CONTEXT_FILLING)
          count++;
      return count;
    endfunction

    function int queue_entries();
      return records.size();
    endfunction

    // frames at the merge

    function automatic int byte_at(ref byte unsigned data[$], input int index);
      return (index < data.size()) ? int'(data[index]) : 0;
    endfunction

    // walks one frame in byte order; serial tags its messages for latency
    function void frame(ref byte unsigned data[$], input int bad_word, input longint now,
                        input int serial, input bit optional = 0);
      int offset;
      int bad_byte;
      int next;
      expire(now);
      if (planned_frame(data, bad_word, now, serial, optional))
        return;
      if (!enable) begin
        if (frames_counted_when_disabled)
          counters[FRAMES]++;
        counters[FRAMES_DROPPED]++;
        return;
      end
      counters[FRAMES]++;
      if (bad_word >= 0)
        counters[FRAMES_DROPPED]++;
      bad_byte = (bad_word >= 0) ? bad_word * 32 : 32'h7fffffff;
      offset = 0;
      while (offset < data.size()) begin
        // a message that starts in the first bad word, other than at its first byte, is ignored
        if (offset > bad_byte)
          break;
        next = message(data, offset, bad_byte, now, serial, optional,
                       longint'($ceil(real'((data.size() + 31) / 32) * lane_word_cycles)));
        if (next < 0)
          break;
        offset = next;
      end
    endfunction

    // frames planned around a configuration write

    function parse_config_t parse_config();
      parse_config_t values;
      values.enable = enable;
      values.carrier_prbs = carrier_prbs;
      values.iq_width = iq_width;
      values.comp_method = comp_method;
      values.comp_hdr_present = comp_hdr_present;
      return values;
    endfunction

    function void apply_config(parse_config_t values);
      enable = values.enable;
      carrier_prbs = values.carrier_prbs;
      iq_width = values.iq_width;
      comp_method = values.comp_method;
      comp_hdr_present = values.comp_hdr_present;
    endfunction

    function void plan_message(int serial, int start, int decision);
      message_plan[longint'(serial) * 65536 + start] = decision;
    endfunction

    // The merge takes CONTROL at the start word, so a frame that may see either value is
    // received whole or discarded whole. Such a frame holds one message, which carries the
    // discard in its counts when it never arrives.
    function bit planned_frame(ref byte unsigned data[$], input int bad_word, input longint now,
                               input int serial, input bit optional);
      int decision;
      bit enabled;
      int offset;
      int next;
      int first_record;
      longint frame_cycles;
      if (!frame_plan.exists(serial))
        return 0;
      decision = frame_plan[serial];
      frame_plan.delete(serial);
      enabled = (decision == PLAN_OLD) ? plan_before.enable : ((decision == PLAN_NEW) ? plan_after.enable : 1);
      if (enabled || frames_counted_when_disabled)
        counters[FRAMES]++;
      if (!enabled) begin
        counters[FRAMES_DROPPED]++;
        return 1;
      end
      if (bad_word >= 0)
        problem($sformatf("planned frame %0d carries a bad word", serial));
      frame_cycles = longint'($ceil(real'((data.size() + 31) / 32) * lane_word_cycles));
      first_record = next_serial;
      offset = 0;
      while (offset < data.size()) begin
        next = planned_message(data, offset, now, serial, optional || decision == PLAN_EITHER, frame_cycles);
        if (next < 0)
          break;
        offset = next;
      end
      if (decision == PLAN_EITHER && plan_before.enable != plan_after.enable) begin
        if (next_serial != first_record + 1)
          problem($sformatf("frame %0d that CONTROL may discard holds %0d messages", serial,
                            next_serial - first_record));
        else
          records[first_record].absent_delta[FRAMES_DROPPED]++;
      end
      return 1;
    endfunction

    // A fragment that may see either value is expected twice, once parsed with each, as two
    // optional messages of which the scoreboard keeps the one that arrives.
    function automatic int planned_message(ref byte unsigned data[$], input int start, input longint now,
                                           input int serial, input bit optional,
                                           input longint frame_cycles);
      longint key;
      int decision;
      int next;
      parse_config_t current;
      key = longint'(serial) * 65536 + start;
      if (!message_plan.exists(key))
        return message(data, start, 32'h7fffffff, now, serial, optional, frame_cycles);
      decision = message_plan[key];
      message_plan.delete(key);
      current = parse_config();
      apply_config((decision == PLAN_NEW) ? plan_after : plan_before);
      next = message(data, start, 32'h7fffffff, now, serial, optional || decision == PLAN_EITHER, frame_cycles);
      if (decision == PLAN_EITHER) begin
        apply_config(plan_after);
        void'(message(data, start, 32'h7fffffff, now, serial, 1, frame_cycles));
        either_messages++;
      end
      apply_config(current);
      return next;
    endfunction

    // returns the next message's offset, or -1 when the rest of the frame is ignored
    function automatic int message(ref byte unsigned data[$], input int start, input int bad_byte,
                                   input longint now, input int serial, input bit optional,
                                   input longint frame_cycles);
      int size;
      int c_bit;
      int payload;
      int finish;
      bit [15:0] pc_id;
      bit [7:0] seq_id;
      bit e_bit;
      int subseq;
      int header;
      int section_header;
      failure_t failure;
      int next;
      int last_byte;
      bit bad_applies;
      int bad_position;
      int decision_slot;
      bit allocate;
      fhp_fragment fragment;

      size = data.size();
      c_bit = byte_at(data, start) & 1;
      payload = (byte_at(data, start + 2) << 8) | byte_at(data, start + 3);
      finish = start + 4 + payload;
      next = c_bit ? ((finish + 3) / 4) * 4 : -1;
      pc_id = {8'(byte_at(data, start + 4)), 8'(byte_at(data, start + 5))};
      seq_id = byte_at(data, start + 6);
      e_bit = byte_at(data, start + 7) >> 7;
      subseq = byte_at(data, start + 7) & 8'h7f;
      header = (subseq == 0) ? 12 : 8;
      section_header = comp_hdr_present ? 6 : 4;

      // a message lies within the first bad word when it starts at or before it and ends at or after it
      last_byte = ((finish < size) ? finish : size) - 1;
      bad_applies = bad_byte != 32'h7fffffff && start / 32 <= bad_byte / 32 && bad_byte / 32 <= last_byte / 32;
      bad_position = (bad_byte > start) ? bad_byte : start;

      // checks on bytes 0 to 7, before the tracker
      failure.kind = FAIL_NONE;
      failure.position = 0;
      if (start + 8 > size)
        note_failure(failure, FAIL_FORMAT, size);
      if ((byte_at(data, start) >> 4) != 1)
        note_failure(failure, FAIL_FORMAT, start);
      if (byte_at(data, start + 1) != 0)
        note_failure(failure, FAIL_FORMAT, start + 1);
      if (payload < header - 4 + section_header)
        note_failure(failure, FAIL_FORMAT, start + 3);
      if (subseq > 31)
        note_failure(failure, FAIL_FORMAT, start + 7);
      if (bad_applies && bad_position < start + 8)
        note_failure(failure, FAIL_BAD, bad_position);
      if (failure.kind != FAIL_NONE) begin
        count_failure(failure);
        if (failure.kind == FAIL_BAD)
          return -1;
        if (start + 8 > size)
          return -1;
        return next;
      end

      // tracker decision from the header alone
      decision_slot = -1;
      allocate = 0;
      if (!decide(pc_id, seq_id, subseq, e_bit, now, decision_slot, allocate))
        return next;
      if (decision_slot >= 0 && !allocate)
        contexts[decision_slot].touch_until = now + frame_cycles + transit_cycles;

      // sections and pages of an admitted fragment
      fragment = new();
      fragment.subseq = subseq;
      fragment.header.pc_id = pc_id;
      fragment.header.seq_id = seq_id;
      if (subseq == 0) begin
        fragment.header.dir = byte_at(data, start + 8) >> 7;
        fragment.header.payload_version = byte_at(data, start + 8) >> 4;
        fragment.header.filter_index = byte_at(data, start + 8);
        fragment.header.frame_id = byte_at(data, start + 9);
        fragment.header.subframe_id = byte_at(data, start + 10) >> 4;
        fragment.header.slot_id = {4'(byte_at(data, start + 10)), 2'(byte_at(data, start + 11) >> 6)};
        fragment.header.symbol_id = byte_at(data, start + 11);
      end
      walk_sections(data, start + header, finish, bad_applies, bad_position, decision_slot < 0 || allocate,
                    fragment, failure);
      if (failure.kind != FAIL_NONE) begin
        count_failure(failure);
        if (failure.kind == FAIL_BAD)
          return -1;
        if (finish > size)
          return -1;
        return next;
      end

      // clean end: commit the pages and update the context
      counters[FRAGMENTS]++;
      free_pages -= fragment.pages;
      if (subseq == 0 && e_bit) begin
        complete_message(-1, fragment, null, serial, finish, optional);
      end else begin
        fhp_context entry;
        entry = contexts[decision_slot];
        if (allocate) begin
          entry.state = CONTEXT_FILLING;
          entry.key = {pc_id, seq_id};
          entry.bitmap = 0;
          entry.e_seen = 0;
          entry.last_subseq = 0;
          entry.pages = 0;
          entry.fragments.delete();
          entry.stamp_early = now;
          entry.stamp_late = now + frame_cycles + transit_cycles;
          entry.index_uncertain = allocation_uncertain;
        end
        entry.touch_until = now + frame_cycles + transit_cycles;
        if (optional)
          problem($sformatf("optional fragment %0d of key %h opens or fills a context", subseq,
                            {pc_id, seq_id}));
        entry.bitmap[subseq] = 1;
        entry.fragments[subseq] = fragment;
        entry.pages += fragment.pages;
        if (e_bit) begin
          entry.e_seen = 1;
          entry.last_subseq = subseq;
        end
        check_complete(decision_slot, serial, finish);
      end
      return next;
    endfunction

    function void note_failure(ref failure_t failure, input int kind, input int position);
      int distance;
      distance = failure.position / 32 - position / 32;
      if (failure.kind != FAIL_NONE && failure.kind != kind && distance <= 1 && distance >= -1)
        problem($sformatf("failures at bytes %0d and %0d are too close to order", position,
                          failure.position));
      if (failure.kind == FAIL_NONE || position < failure.position) begin
        failure.kind = kind;
        failure.position = position;
      end
    endfunction

    function void count_failure(failure_t failure);
      case (failure.kind)
        FAIL_FORMAT: counters[DROP_FORMAT]++;
        FAIL_BAD: counters[DROP_BAD_FRAME]++;
        FAIL_NO_PAGE: counters[DROP_NO_PAGE]++;
        default: ;
      endcase
    endfunction

    // pages free at the decision lie between free_pages and free_pages plus the pages of
    // queued messages, because the emitter may release those before the fragment arrives
    function bit releasable(fhp_message_record record);
      return !egress_held || (record.beats <= 3 && record.sections <= 3);
    endfunction

    function int releasable_pages();
      int pages;
      pages = 0;
      foreach (records[i])
        if (releasable(records[i]))
          pages += records[i].pages;
      return pages;
    endfunction

    function bit reserve_met();
      int low;
      int high;
      low = free_pages - (reserve_counts_own_page ? 1 : 0);
      high = low + releasable_pages();
      if (low <= PAGE_RESERVE && high > PAGE_RESERVE)
        problem($sformatf("admission depends on release timing (%0d free, %0d queued)", free_pages,
                          queued_pages));
      return low > PAGE_RESERVE;
    endfunction

    function bit slot_releasable(int slot);
      foreach (records[i])
        if (records[i].slot == slot)
          return releasable(records[i]);
      return 0;
    endfunction

    // a fragment that is not a one-fragment message uses the live context of its key, or
    // else the lowest-numbered free context
    function bit decide(bit [15:0] pc_id, bit [7:0] seq_id, int subseq, bit e_bit, longint now,
                        output int slot, output bit allocate);
      bit [23:0] key;
      int owner;
      int free_slot;
      slot = -1;
      allocate = 0;
      if (subseq == 0 && e_bit) begin
        if (!reserve_met()) begin
          counters[DROP_NO_PAGE]++;
          return 0;
        end
        return 1;
      end
      key = {pc_id, seq_id};
      owner = -1;
      free_slot = -1;
      for (int i = 0; i < CONTEXTS; i++) begin
        if (contexts[i].state == CONTEXT_FILLING && contexts[i].key == key && uncertain_age(contexts[i], i, now)) begin
          if (race_lookup)
            race_pending = 1;
          else
            problem($sformatf("lookup of key %h meets context %0d in its timeout window", key, i));
        end
        if (contexts[i].state != CONTEXT_FREE && contexts[i].key == key)
          owner = i;
        else if (contexts[i].state == CONTEXT_FREE && free_slot < 0)
          free_slot = i;
      end
      if (owner >= 0) begin
        if (contexts[owner].state == CONTEXT_COMPLETE) begin
          if (slot_releasable(owner))
            problem($sformatf("duplicate of key %h depends on emission timing", key));
          counters[DROP_DUPLICATE]++;
          return 0;
        end
        if (contexts[owner].bitmap[subseq]) begin
          counters[DROP_DUPLICATE]++;
          return 0;
        end
        slot = owner;
        return 1;
      end
      if (!reserve_met()) begin
        counters[DROP_NO_PAGE]++;
        return 0;
      end
      slot = free_slot;
      allocate = 1;

      // The context number is seen only through the scrubber's schedule. It is uncertain
      // when a lower context may be freed by now, or the chosen one may still be held.
      allocation_uncertain = now < contexts[free_slot].released_at + lookup_cycles + 8;
      for (int i = 0; i < free_slot; i++)
        if ((contexts[i].state == CONTEXT_FILLING && uncertain_age(contexts[i], i, now)) ||
            (contexts[i].state == CONTEXT_COMPLETE && slot_releasable(i)))
          allocation_uncertain = 1;
      return 1;
    endfunction

    // section walk with the row layout of a fragment in the buffer
    function automatic void walk_sections(ref byte unsigned data[$], input int position,
                                          input int finish, input bit bad_applies,
                                          input int bad_position, input bit limited,
                                          fhp_fragment fragment,
                                          ref failure_t failure);
      int size;
      int section_header;
      int row;
      int page_limit;
      int sections;
      fhp_expected section;
      int count;
      int width;
      int method;
      int prb;
      int length;
      int data_start;

      size = data.size();
      section_header = comp_hdr_present ? 6 : 4;
      failure.kind = FAIL_NONE;
      failure.position = 0;
      if (bad_applies)
        note_failure(failure, FAIL_BAD, bad_position);
      // a fragment under the reserve never takes a page that leaves 16 or fewer free
      page_limit = limited ? free_pages - PAGE_RESERVE - 1 : free_pages;
      if (page_limit < 1)
        check_page(failure, 0, page_limit, position);

      // row 0 is the first descriptor row, with the fragment header in slot 0
      row = 1;
      sections = 0;
      while (position < finish) begin
        if (sections == 255) begin
          note_failure(failure, FAIL_FORMAT, position);
          break;
        end
        if (position + section_header > finish) begin
          note_failure(failure, FAIL_FORMAT, position);
          break;
        end
        if (position + section_header > size) begin
          note_failure(failure, FAIL_FORMAT, size);
          break;
        end
        section = new();
        section.descriptor = fragment.header;
        section.descriptor.section_id = {8'(byte_at(data, position)), 4'(byte_at(data, position + 1) >> 4)};
        section.descriptor.rb = byte_at(data, position + 1) >> 3;
        section.descriptor.sym_inc = byte_at(data, position + 1) >> 2;
        section.descriptor.start_prb = {2'(byte_at(data, position + 1)), 8'(byte_at(data, position + 2))};
        count = byte_at(data, position + 3);
        if (count == 0)
          count = carrier_prbs - int'(section.descriptor.start_prb);
        if (comp_hdr_present) begin
          width = byte_at(data, position + 4) >> 4;
          method = byte_at(data, position + 4) & 15;
          section.descriptor.comp_present = 1;
          section.descriptor.comp_hdr = byte_at(data, position + 4);
        end else begin
          width = iq_width;
          method = comp_method;
          section.descriptor.comp_present = 0;
          section.descriptor.comp_hdr = 0;
        end
        if (count <= 0 || method > 3) begin
          note_failure(failure, FAIL_FORMAT, position + section_header - 1);
          break;
        end
        prb = 3 * ((width == 0) ? 16 : width) + ((method >= 1) ? 1 : 0);
        length = count * prb;
        section.descriptor.num_prb = count;
        section.descriptor.bytes = length;
        if (position + section_header + length > finish) begin
          note_failure(failure, FAIL_FORMAT, position + section_header - 1);
          break;
        end

        // a group of four sections opens with its descriptor row
        if (sections >= 3 && (sections - 3) % 4 == 0) begin
          if (row % PAGE_ROWS == 0)
            check_page(failure, row, page_limit, position);
          row++;
        end
        data_start = position + section_header;
        for (int beat = 0; beat < (length + 31) / 32; beat++) begin
          if (row % PAGE_ROWS == 0)
            check_page(failure, row, page_limit, data_start + ((32 * beat + 31 < length) ? 32 * beat + 31 : length - 1));
          row++;
        end
        if (data_start + length > size) begin
          note_failure(failure, FAIL_FORMAT, size);
          break;
        end
        for (int i = 0; i < length; i++)
          section.data.push_back(data[data_start + i]);
        fragment.sections.push_back(section);
        sections++;
        position = data_start + length;
      end
      if (fragment.sections.size() > 0)
        fragment.sections[$].last = 1;
      fragment.pages = rows_to_pages(row);
    endfunction

    function int rows_to_pages(int rows);
      return (rows + PAGE_ROWS - 1) / PAGE_ROWS;
    endfunction

    function void check_page(ref failure_t failure, input int row, input int page_limit,
                             input int position);
      int page;
      page = row / PAGE_ROWS;
      if (page + 1 > page_limit) begin
        if (page + 1 <= page_limit + releasable_pages())
          problem("page exhaustion while writing depends on release timing");
        note_failure(failure, FAIL_NO_PAGE, position);
      end
    endfunction

    // completion

    function void check_complete(int slot, int serial, int finish);
      fhp_context entry;
      bit [31:0] below;
      entry = contexts[slot];
      if (!entry.e_seen)
        return;
      below = (entry.last_subseq == 31) ? 32'hffffffff : ((32'd1 << (entry.last_subseq + 1)) - 1);
      if ((entry.bitmap & below) != below)
        return;
      if ((entry.bitmap & ~below) != 0) begin
        release_from.push_back(entry.touch_until - transit_cycles);
        release_to.push_back(entry.touch_until + 4);
        counters[DROP_LATE]++;
        free_pages += entry.pages;
        entry.state = CONTEXT_FREE;
        entry.released_at = entry.touch_until;
        entry.fragments.delete();
        return;
      end
      entry.state = CONTEXT_COMPLETE;
      complete_message(slot, null, entry, serial, finish, 0);
    endfunction

    function void complete_message(int slot, fhp_fragment single, fhp_context entry, int serial,
                                   int finish, bit optional);
      fhp_message_record record;
      fhp_fragment parts[$];
      descriptor_t application;
      record = new();
      record.serial = next_serial++;
      record.slot = slot;
      record.optional = optional || race_pending;
      record.frame = serial;
      record.frame_optional = optional;
      record.end_byte = finish;
      if (single != null) begin
        parts.push_back(single);
        record.pages = single.pages;
      end else begin
        for (int i = 0; i <= entry.last_subseq; i++)
          parts.push_back(entry.fragments[i]);
        record.pages = entry.pages;
      end
      application = parts[0].header;
      foreach (parts[i]) begin
        foreach (parts[i].sections[j]) begin
          fhp_expected section;
          section = parts[i].sections[j];
          section.descriptor.dir = application.dir;
          section.descriptor.payload_version = application.payload_version;
          section.descriptor.filter_index = application.filter_index;
          section.descriptor.frame_id = application.frame_id;
          section.descriptor.subframe_id = application.subframe_id;
          section.descriptor.slot_id = application.slot_id;
          section.descriptor.symbol_id = application.symbol_id;
          section.message = record.serial;
          section.optional = optional;
          section.first = (record.sections == 0);
          section.last = 0;
          record.sections++;
          record.beats += (section.data.size() + 31) / 32;
          sd_queue.push_back(section);
          eg_queue.push_back(section);
        end
      end
      sd_queue[$].last = 1;
      record.sd_left = record.sections;
      record.eg_left = record.sections;
      records[record.serial] = record;
      queued_pages += record.pages;
      counters[MESSAGES]++;
      record.absent_delta[MESSAGES] = -1;
      if (race_pending) begin
        // lost to the scrubber: the first fragments time out, and the last opens a context that does too
        record.absent_delta[DROP_TIMEOUT] = 2;
        foreach (sd_queue[i])
          if (sd_queue[i].message == record.serial)
            sd_queue[i].optional = 1;
      end else begin
        record.absent_delta[FRAGMENTS] = -1;
      end
      race_pending = 0;
    endfunction

    // scrubber

    function bit uncertain_age(fhp_context entry, int slot, longint now);
      return !alive(entry, slot, now) && !expired(entry, slot, now);
    endfunction

    function longint prescale();
      return (age_prescale < 16) ? 16 : age_prescale;
    endfunction

    // the scrubber reads slot k in the reserved cycle 15 + 16 (k + 256 n) after core reset
    function longint visit_from(int slot, longint earliest);
      longint phase;
      phase = scrub_origin + 15 + 16 * slot;
      if (earliest <= phase)
        return phase;
      return phase + ((earliest - phase + scrub_sweep_cycles - 1) / scrub_sweep_cycles) * scrub_sweep_cycles;
    endfunction

    // the release port is taken by the emitter or a late drop near a visit
    function bit release_near(longint visit);
      foreach (release_from[i])
        if (release_to[i] >= visit - scrub_spread && release_from[i] <= visit + 2 + scrub_spread)
          return 1;
      return 0;
    endfunction

    // first cycle in which the scrubber may have freed the context
    function longint earliest_free(fhp_context entry, int slot);
      longint limit;
      limit = entry.stamp_early + longint'(timeout) * prescale() + 1;
      if (!schedule_known || entry.index_uncertain)
        return limit;
      return visit_from(slot, limit - scrub_spread) + 2 - scrub_spread;
    endfunction

    // cycle by which the scrubber has certainly freed it, as far as releases up to now tell
    function longint latest_free(fhp_context entry, int slot, longint now);
      longint limit;
      longint visit;
      limit = entry.stamp_late + longint'(timeout + 1) * prescale();
      if (entry.touch_until > limit)
        limit = entry.touch_until;
      if (!schedule_known || entry.index_uncertain)
        return limit + 2 * scrub_sweep_cycles;
      visit = visit_from(slot, limit + scrub_spread);
      while (visit <= now && release_near(visit))
        visit += scrub_sweep_cycles;
      return visit + 2 + scrub_spread;
    endfunction

    function bit alive(fhp_context entry, int slot, longint now);
      return now + lookup_cycles < earliest_free(entry, slot);
    endfunction

    function bit expired(fhp_context entry, int slot, longint now);
      return now >= latest_free(entry, slot, now) + 2;
    endfunction

    function void expire(longint now);
      foreach (contexts[i]) begin
        if (contexts[i].state == CONTEXT_FILLING && expired(contexts[i], i, now)) begin
          counters[DROP_TIMEOUT]++;
          free_pages += contexts[i].pages;
          contexts[i].state = CONTEXT_FREE;
          contexts[i].fragments.delete();
        end
      end
    endfunction

    function bit timeouts_certain(longint now);
      foreach (contexts[i])
        if (contexts[i].state == CONTEXT_FILLING && uncertain_age(contexts[i], i, now))
          return 0;
      return 1;
    endfunction

    // scoreboard

    function void release_message(fhp_message_record record);
      release_from.push_back(cycle);
      release_to.push_back(cycle + 4);
      while (release_from.size() > 256) begin
        void'(release_from.pop_front());
        void'(release_to.pop_front());
      end
      if (record.slot >= 0) begin
        contexts[record.slot].state = CONTEXT_FREE;
        contexts[record.slot].released_at = cycle;
        contexts[record.slot].fragments.delete();
      end
      free_pages += record.pages;
      queued_pages -= record.pages;
      records.delete(record.serial);
    endfunction

    function void drop_message(int serial);
      fhp_message_record record;
      fhp_expected kept[$];
      record = records[serial];
      if (record.decision == PRESENT) begin
        error($sformatf("message %0d is partly missing", serial));
        return;
      end
      record.decision = ABSENT;
      if (record.frame_optional)
        lost_frames[record.frame] = 1;
      foreach (sd_queue[i])
        if (sd_queue[i].message != serial)
          kept.push_back(sd_queue[i]);
      sd_queue = kept;
      kept.delete();
      foreach (eg_queue[i])
        if (eg_queue[i].message != serial)
          kept.push_back(eg_queue[i]);
      eg_queue = kept;
      lost_messages++;
      foreach (record.absent_delta[i])
        counters[i] += longint'(record.absent_delta[i]);
      release_message(record);
    endfunction

    function void account(fhp_expected section, bit on_descriptor);
      fhp_message_record record;
      record = records[section.message];
      record.decision = PRESENT;

      // SECTIONS counts descriptors taken, so it lags while sd_ is held
      if (on_descriptor) begin
        record.sd_left--;
        counters[SECTIONS]++;
      end else begin
        record.eg_left--;
      end
      if (record.sd_left == 0 && record.eg_left == 0) begin
        emitted_messages++;
        release_message(record);
      end
    endfunction

    function void descriptor_seen(descriptor_t actual);
      fhp_expected head;
      forever begin
        if (sd_queue.size() == 0) begin
          error($sformatf("sd_ sent a descriptor that no message explains: %s", descriptor_text(actual)));
          return;
        end
        head = sd_queue[0];
        if (head.optional && head.first && records[head.message].decision == UNDECIDED &&
            actual != head.descriptor) begin
          drop_message(head.message);
          continue;
        end
        break;
      end
      if (actual != head.descriptor)
        error($sformatf("sd_ descriptor differs\n  expected %s\n  actual   %s",
                        descriptor_text(head.descriptor), descriptor_text(actual)));
      void'(sd_queue.pop_front());
      account(head, 1);
    endfunction

    function bit beat_matches(fhp_expected section, int beat, bit [255:0] data, int bytes, bit first,
                              bit last, bit [11:0] id, output string why);
      int expected_bytes;
      int length;
      length = section.data.size();
      expected_bytes = (length - 32 * beat >= 32) ? 32 : length - 32 * beat;
      why = "";
      if (id != section.descriptor.section_id)
        why = $sformatf("eg_section %0d, expected %0d", id, section.descriptor.section_id);
      else if (first != (beat == 0))
        why = $sformatf("eg_first %0d on beat %0d", first, beat);
      else if (last != (32 * (beat + 1) >= length))
        why = $sformatf("eg_last %0d on beat %0d of %0d bytes", last, beat, length);
      else if (bytes != expected_bytes)
        why = $sformatf("eg_bytes %0d, expected %0d", bytes, expected_bytes);
      else begin
        for (int i = 0; i < 32; i++) begin
          byte unsigned expected;
          expected = (i < expected_bytes) ? section.data[32 * beat + i] : 8'h00;
          if (data[8 * i +: 8] != expected) begin
            why = $sformatf("byte %0d of beat %0d is %h, expected %h", i, beat, data[8 * i +: 8], expected);
            break;
          end
        end
      end
      return why == "";
    endfunction

    // returns 1 on the first beat of a message
    function bit beat_seen(bit [255:0] data, int bytes, bit first, bit last, bit [11:0] id);
      fhp_expected head;
      string why;
      bit starts;
      forever begin
        if (eg_queue.size() == 0) begin
          error($sformatf("eg_ sent a beat that no message explains: section %0d bytes %0d first %0d last %0d",
                          id, bytes, first, last));
          return 0;
        end
        head = eg_queue[0];
        if (eg_beat == 0 && head.optional && head.first && records[head.message].decision == UNDECIDED &&
            !beat_matches(head, 0, data, bytes, first, last, id, why)) begin
          drop_message(head.message);
          continue;
        end
        break;
      end
      starts = (eg_beat == 0) && head.first;
      if (starts) begin
        first_beat_frame = records[head.message].frame;
        first_beat_end = records[head.message].end_byte;
      end
      if (!beat_matches(head, eg_beat, data, bytes, first, last, id, why))
        error($sformatf("eg_ beat differs in message %0d section %0d: %s", head.message,
                        head.descriptor.section_id, why));
      delivered_bytes += bytes;
      if (last || 32 * (eg_beat + 1) >= head.data.size()) begin
        eg_beat = 0;
        void'(eg_queue.pop_front());
        account(head, 0);
      end else begin
        eg_beat++;
      end
      return starts;
    endfunction

    // a core reset loses every message that has not left completely
    function void core_reset_seen();
      int serials[$];
      foreach (records[i])
        serials.push_back(i);
      foreach (serials[i])
        if (records.exists(serials[i])) begin
          lost_messages++;
          records.delete(serials[i]);
        end
      reset();
    endfunction

    // A frame that a lane or core reset may have cut is no longer certain to arrive. From a byte
    // on, only the messages that reach that byte become optional.
    function void make_optional(int frame, int from_byte = 0);
      if (context_frames.exists(frame))
        problem($sformatf("frame %0d holds a context fragment and cannot become optional", frame));
      foreach (records[i])
        if (records[i].frame == frame && records[i].decision == UNDECIDED && records[i].end_byte > from_byte) begin
          records[i].optional = 1;
          records[i].frame_optional = 1;
          records[i].absent_delta[FRAGMENTS] = -1;
          foreach (sd_queue[j])
            if (sd_queue[j].message == records[i].serial)
              sd_queue[j].optional = 1;
        end
    endfunction

    function int outstanding();
      return sd_queue.size() + eg_queue.size();
    endfunction

    // entries that must still arrive, leaving out optional messages not seen yet
    function int certain_outstanding();
      int count;
      count = 0;
      foreach (sd_queue[i])
        if (!sd_queue[i].optional || records[sd_queue[i].message].decision == PRESENT)
          count++;
      foreach (eg_queue[i])
        if (!eg_queue[i].optional || records[eg_queue[i].message].decision == PRESENT)
          count++;
      return count;
    endfunction

    // lane counters

    function int lost_frame_count();
      return lost_frames.size();
    endfunction

    function void lane_counts_cleared();
      lost_frames.delete();
    endfunction

    // A frame that a reset, an overflow or a disagreement loses is either discarded whole while
    // the lanes resynchronize, and counted nowhere, or cut after its start word, and then counted
    // in FRAMES, FRAMES_DROPPED and, for its fragment in progress, DROP_BAD_FRAME. Each cut starts
    // a resynchronization of paired lanes. Given the counts read since the last clear, this
    // returns the number of cut frames, or -1 with the reason when no such number fits.
    function int frames_cut(longint frames, longint dropped, longint bad, longint resyncs, int lost_bound,
                            output string why);
      longint cut;
      cut = dropped - longint'(counters[FRAMES_DROPPED]);
      why = "";
      if (bad - longint'(counters[DROP_BAD_FRAME]) != cut)
        why = $sformatf("DROP_BAD_FRAME is %0d over the model and FRAMES_DROPPED %0d",
                        bad - longint'(counters[DROP_BAD_FRAME]), cut);
      else if (frames - longint'(counters[FRAMES]) != cut - lost_frame_count())
        why = $sformatf("FRAMES is %0d over the model, expected %0d cut less %0d lost optional frames",
                        frames - longint'(counters[FRAMES]), cut, lost_frame_count());
      else if (cut < 0 || cut > lost_bound)
        why = $sformatf("%0d frames cut, expected 0 to %0d", cut, lost_bound);
      else if (cut > resyncs)
        why = $sformatf("%0d frames cut by %0d resynchronizations", cut, resyncs);
      return (why == "") ? int'(cut) : -1;
    endfunction

    // optional messages still unseen once everything else has arrived are taken as lost
    function void settle_optional();
      int serials[$];
      foreach (records[i])
        if (records[i].optional && records[i].decision == UNDECIDED)
          serials.push_back(i);
      foreach (serials[i])
        drop_message(serials[i]);
    endfunction
  endclass

endpackage
