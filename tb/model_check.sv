module model_check;
  import fhp_frame_pkg::*;
  import fhp_model_pkg::*;

  fhp_model model;
  fhp_random rng;
  int failures;
  int frame_serial;

  task automatic expect_value(string what, longint actual, longint expected);
    if (actual != expected) begin
      $display("MODEL CHECK FAIL: %s is %0d, expected %0d", what, actual, expected);
      failures++;
    end
  endtask

  task automatic expect_counter(int index, longint expected);
    expect_value(counter_name(index), model.counters[index], expected);
  endtask

  task automatic expect_clean();
    foreach (model.problems[i]) begin
      $display("MODEL CHECK FAIL: unexpected ambiguity: %s", model.problems[i]);
      failures++;
    end
    foreach (model.errors[i]) begin
      $display("MODEL CHECK FAIL: unexpected mismatch: %s", model.errors[i]);
      failures++;
    end
    model.problems.delete();
    model.errors.delete();
  endtask

  function automatic fhp_message single(bit [15:0] pc_id, bit [7:0] seq_id, int prbs, int width = 9,
                                        int method = 1);
    fhp_message message;
    message = new(pc_id, seq_id, 0, 1);
    message.randomize_application(rng);
    void'(message.add_section(rng, 12'h101, 10, prbs, width, method));
    return message;
  endfunction

  task automatic send(fhp_frame frame, longint now = 0, bit optional = 0);
    byte unsigned bytes[$];
    frame.build(bytes);
    model.frame(bytes, frame.bad_word, now, frame_serial++, optional);
  endtask

  task automatic send_message(fhp_message message, longint now = 0);
    fhp_frame frame;
    frame = new();
    frame.add(message);
    send(frame, now);
  endtask

  // plays one expected section back through both ports of the scoreboard
  task automatic play(fhp_expected section, int corrupt_beat = -1);
    int length;
    length = section.data.size();
    model.descriptor_seen(section.descriptor);
    for (int b = 0; b < (length + 31) / 32; b++) begin
      bit [255:0] data;
      int bytes;
      data = 0;
      bytes = (length - 32 * b >= 32) ? 32 : length - 32 * b;
      for (int i = 0; i < bytes; i++)
        data[8 * i +: 8] = section.data[32 * b + i];
      if (b == corrupt_beat)
        data[5] = ~data[5];
      void'(model.beat_seen(data, bytes, b == 0, 32 * (b + 1) >= length, section.descriptor.section_id));
    end
  endtask

  task automatic drain(int corrupt_beat = -1);
    while (model.sd_queue.size() > 0)
      play(model.sd_queue[0], corrupt_beat);
  endtask

  initial begin
    fhp_message message;
    fhp_frame frame;
    byte unsigned bytes[$];
    fhp_expected head;
    failures = 0;
    frame_serial = 0;
    rng = new(1);
    model = new();

    // one message, 4 PRBs of 9-bit BFP with udCompHdr: 6 + 4 * 28 bytes of sections
    message = single(16'h1234, 8'h56, 4);
    frame = new();
    frame.add(message);
    frame.build(bytes);
    expect_value("frame bytes", bytes.size(), 4 + 8 + 6 + 112);
    expect_value("payload size", {bytes[2], bytes[3]}, 126);
    send(frame);
    expect_counter(FRAMES, 1);
    expect_counter(FRAGMENTS, 1);
    expect_counter(MESSAGES, 1);
    expect_counter(SECTIONS, 0);
    expect_value("free pages", model.free_pages, 63);
    head = model.sd_queue[0];
    expect_value("num_prb", head.descriptor.num_prb, 4);
    expect_value("bytes", head.descriptor.bytes, 112);
    expect_value("comp_hdr", head.descriptor.comp_hdr, 8'h91);
    expect_value("pc_id", head.descriptor.pc_id, 16'h1234);
    expect_value("frame_id", head.descriptor.frame_id, message.frame_id);
    expect_value("slot_id", head.descriptor.slot_id, message.slot_id);
    expect_value("symbol_id", head.descriptor.symbol_id, message.symbol_id);
    expect_value("start_prb", head.descriptor.start_prb, 10);
    drain();
    expect_counter(SECTIONS, 1);
    expect_value("free pages after emission", model.free_pages, 64);
    expect_value("delivered", model.delivered_bytes, 112);
    expect_clean();

    // 14-bit BFP, 4 PRBs: a 178-byte section; numPrbu = 0 from PRB 10 gives 263 PRBs
    message = new(16'h0001, 8'h01, 0, 1);
    void'(message.add_section(rng, 1, 0, 4, 14, 1));
    void'(message.add_section(rng, 2, 10, 0, 9, 1));
    send_message(message);
    expect_value("14-bit section bytes", model.sd_queue[0].descriptor.bytes + 6, 178);
    expect_value("carrier section PRBs", model.sd_queue[1].descriptor.num_prb, 263);
    expect_value("carrier section bytes", model.sd_queue[1].descriptor.bytes, 263 * 28);
    // rows: descriptor, 6 rows of 172 bytes, 231 rows of 7364 bytes
    expect_value("free pages, 238 rows", model.free_pages, 64 - 15);
    drain();
    expect_clean();

    // uncompressed, no compression header: 48 bytes per PRB
    model.comp_hdr_present = 0;
    model.iq_width = 0;
    model.comp_method = 0;
    message = new(16'h0002, 8'h02, 0, 1);
    message.comp_hdr_present = 0;
    void'(message.add_section(rng, 3, 0, 2, 0, 0));
    send_message(message);
    expect_value("uncompressed bytes", model.sd_queue[0].descriptor.bytes, 96);
    expect_value("uncompressed comp_present", model.sd_queue[0].descriptor.comp_present, 0);
    expect_value("uncompressed comp_hdr", model.sd_queue[0].descriptor.comp_hdr, 0);
    drain();
    model.reset();
    expect_clean();

    // concatenation: message sizes 46, 45, 43 and 48 put each next header on a 4-byte boundary
    frame = new();
    frame.add(single(16'h0003, 8'h00, 1, 9, 1));
    frame.add(single(16'h0003, 8'h01, 1, 9, 0));
    frame.add(single(16'h0003, 8'h02, 1, 8, 1));
    frame.add(single(16'h0003, 8'h03, 1, 10, 0));
    frame.add(single(16'h0003, 8'h04, 1, 9, 1));
    frame.build(bytes);
    expect_value("first message bytes", frame.messages[0].natural_size(), 46);
    expect_value("second header offset", bytes[48], 8'h11);
    expect_value("third header offset", bytes[96], 8'h11);
    expect_value("fourth header offset", bytes[140], 8'h11);
    expect_value("fifth header offset", bytes[188], 8'h10);
    send(frame);
    expect_counter(MESSAGES, 5);
    expect_counter(DROP_FORMAT, 0);
    expect_value("fifth message pc_id", model.sd_queue[4].descriptor.seq_id, 8'h04);
    drain();
    expect_clean();

    // header errors
    model.reset();
    message = single(16'h0005, 8'h05, 1);
    message.revision = 2;
    send_message(message);
    message = single(16'h0005, 8'h06, 1);
    message.message_type = 1;
    send_message(message);
    message = single(16'h0005, 8'h07, 1);
    message.subseq = 32;
    message.last = 0;
    send_message(message);
    message = single(16'h0005, 8'h08, 1);
    message.payload_size = 13;
    send_message(message);
    expect_counter(DROP_FORMAT, 4);
    expect_counter(FRAGMENTS, 0);
    // section past the end, method above 3, numPrbu = 0 past the carrier, truncated frame
    message = single(16'h0005, 8'h09, 2);
    message.payload_size = message.natural_size() - 4 - 1;
    send_message(message);
    message = single(16'h0005, 8'h0a, 2);
    message.sections[0].comp_hdr = 8'h94;
    send_message(message);
    message = new(16'h0005, 8'h0b, 0, 1);
    void'(message.add_section(rng, 1, 300, 0, 9, 1));
    send_message(message);
    frame = new();
    frame.add(single(16'h0005, 8'h0c, 2));
    frame.truncate = 40;
    send(frame);
    expect_counter(DROP_FORMAT, 8);
    expect_counter(FRAGMENTS, 0);
    expect_value("free pages after format drops", model.free_pages, 64);
    expect_clean();

    // reassembly out of order: subsequences 1, 2 (E), 0
    model.reset();
    for (int subseq = 1; subseq <= 3; subseq++) begin
      message = new(16'h0100, 8'h20, subseq % 3, subseq == 2);
      message.randomize_application(rng);
      void'(message.add_section(rng, 10 + subseq % 3, 0, 3, 9, 1));
      send_message(message);
      if (subseq == 1) begin
        send_message(message);
        expect_counter(DROP_DUPLICATE, 1);
      end
    end
    expect_counter(FRAGMENTS, 3);
    expect_counter(MESSAGES, 1);
    expect_value("live contexts", model.live_contexts(), 1);
    expect_value("first emitted section", model.sd_queue[0].descriptor.section_id, 10);
    expect_value("second emitted section", model.sd_queue[1].descriptor.section_id, 11);
    expect_value("third emitted section", model.sd_queue[2].descriptor.section_id, 12);
    expect_value("application header carried", model.sd_queue[2].descriptor.frame_id, message.frame_id);
    drain();
    expect_value("contexts after release", model.live_contexts(), 0);
    expect_value("pages after release", model.free_pages, 64);
    expect_clean();

    // late: subsequences 0, 3, then 1 with E
    message = new(16'h0100, 8'h21, 0, 0);
    void'(message.add_section(rng, 1, 0, 1, 9, 1));
    send_message(message);
    message.subseq = 3;
    send_message(message);
    message.subseq = 1;
    message.last = 1;
    send_message(message);
    expect_counter(DROP_LATE, 1);
    expect_value("pages after late drop", model.free_pages, 64);
    expect_value("contexts after late drop", model.live_contexts(), 0);
    expect_clean();

    // keys 0x000002, 0x000003 and 0x000103 share a hash pair and each opens a context
    model.reset();
    message = new(16'h0000, 8'h02, 0, 0);
    void'(message.add_section(rng, 1, 0, 1, 9, 1));
    send_message(message);
    message.seq_id = 8'h03;
    send_message(message);
    message.pc_id = 16'h0001;
    send_message(message);
    expect_counter(FRAGMENTS, 3);
    expect_value("contexts of one hash pair", model.live_contexts(), 3);
    expect_value("lowest context first", model.contexts[2].key, 24'h000103);
    begin
      bit [31:0] value;
      bit failed;
      model.register_read(ADDR_COUNTERS + DROP_COLLISION, value, failed);
      expect_value("read of 0x017 refused", failed, 1);
      model.register_write(ADDR_COUNTERS + DROP_COLLISION, 0, failed);
      expect_value("write of 0x017 refused", failed, 1);
    end
    expect_clean();

    // admission reserve: the fragment holds its first page at the decision, so from an empty
    // buffer 47 contexts open and the 48th is refused
    model.reset();
    for (int i = 0; i < 48; i++) begin
      message = new(16'h0200 + i, 8'h00, 0, 0);
      void'(message.add_section(rng, 1, 0, 1, 9, 1));
      send_message(message);
    end
    expect_counter(FRAGMENTS, 47);
    expect_counter(DROP_NO_PAGE, 1);
    expect_value("pages at reserve", model.free_pages, 17);
    // a continuing fragment of 23 pages runs out while it is written
    message = new(16'h0200, 8'h00, 1, 0);
    void'(message.add_section(rng, 1, 0, 0, 14, 1));
    send_message(message);
    expect_counter(DROP_NO_PAGE, 2);
    expect_value("pages after abort", model.free_pages, 17);
    // the same message with a small fragment is admitted below the reserve
    message = new(16'h0200, 8'h00, 1, 1);
    void'(message.add_section(rng, 1, 0, 1, 9, 1));
    send_message(message);
    expect_counter(MESSAGES, 1);
    drain();
    expect_value("pages after release", model.free_pages, 18);
    expect_clean();

    // four two-fragment messages of 15-page fragments, A0 B0 C0 D0 A1 B1 C1 D1: D0 stops at
    // its third page, which would leave 16 free, A1 completes A, B1 and C1 find 4 pages, and
    // D1 would open a context below the reserve
    model.reset();
    model.egress_held = 1;
    for (int subseq = 0; subseq < 2; subseq++)
      for (int index = 0; index < 4; index++) begin
        message = new(16'h0700, 8'(index), subseq, subseq == 1);
        void'(message.add_section(rng, 1, 0, 0, 9, 1));
        send_message(message);
        if (subseq == 0 && index == 2)
          expect_value("pages before D0", model.free_pages, 19);
        if (subseq == 0 && index == 3)
          expect_value("pages after D0", model.free_pages, 19);
      end
    expect_counter(DROP_NO_PAGE, 4);
    expect_counter(FRAGMENTS, 4);
    expect_counter(MESSAGES, 1);
    expect_value("pages with A queued", model.free_pages, 4);
    expect_value("A sections", model.sd_queue.size(), 2);
    model.egress_held = 0;
    drain();
    expect_value("pages after A", model.free_pages, 34);
    expect_value("contexts B and C", model.filling_contexts(), 2);
    expect_clean();

    // rows: 8 sections of 96 bytes take 3 descriptor rows and 24 data rows
    model.reset();
    message = new(16'h0300, 8'h00, 0, 1);
    for (int i = 0; i < 8; i++)
      void'(message.add_section(rng, i, 0, 2, 0, 0));
    send_message(message);
    expect_value("section bytes", model.sd_queue[7].descriptor.bytes, 96);
    expect_value("27 rows in 2 pages", model.free_pages, 62);
    drain();
    // 17 rows need a second page
    message = new(16'h0300, 8'h01, 0, 1);
    void'(message.add_section(rng, 0, 0, 13, 9, 1));
    void'(message.add_section(rng, 1, 0, 2, 0, 1));
    send_message(message);
    expect_value("17 rows in 2 pages", model.free_pages, 62);
    drain();
    message = new(16'h0300, 8'h02, 0, 1);
    void'(message.add_section(rng, 0, 0, 13, 9, 1));
    void'(message.add_section(rng, 1, 0, 2, 0, 0));
    send_message(message);
    expect_value("16 rows in 1 page", model.free_pages, 63);
    drain();
    expect_clean();

    // timeout with prescale 16 and timeout 4: by the interface bound, then by the scrubber's
    // schedule, where context 0 is read at 15 + 4096 n
    model.reset();
    model.timeout = 4;
    model.age_prescale = 10;
    message = new(16'h0000, 8'h12, 0, 0);
    void'(message.add_section(rng, 1, 0, 1, 9, 1));
    send_message(message, 1000);
    model.expire(1044);
    expect_value("alive at 44 cycles", model.live_contexts(), 1);
    expect_value("uncertain at 200 cycles", model.timeouts_certain(1200), 0);
    model.expire(1000 + 80 + 40 + 8 + 8192 + 2);
    expect_counter(DROP_TIMEOUT, 1);
    expect_value("pages after timeout", model.free_pages, 64);
    model.reset();
    model.timeout = 4;
    model.age_prescale = 16;
    model.schedule_known = 1;
    model.scrub_origin = 0;
    send_message(message, 1000);
    expect_value("context of key 0000/12", model.contexts[0].state, CONTEXT_FILLING);
    expect_value("alive until the visit", model.timeouts_certain(4089), 1);
    model.expire(4089);
    expect_value("still alive", model.live_contexts(), 1);
    expect_value("uncertain at the visit", model.timeouts_certain(4090), 0);
    model.expire(4117);
    expect_value("uncertain up to the margin", model.live_contexts(), 1);
    model.expire(4118);
    expect_counter(DROP_TIMEOUT, 1);
    expect_clean();

    // bad word in the second of two messages
    model.reset();
    frame = new();
    frame.add(single(16'h0500, 8'h00, 2));
    frame.add(single(16'h0500, 8'h01, 6));
    frame.build(bytes);
    frame.bad_word = 5;
    send(frame);
    expect_counter(FRAMES_DROPPED, 1);
    expect_counter(DROP_BAD_FRAME, 1);
    expect_counter(MESSAGES, 1);
    drain();
    expect_clean();

    // bad word 3 lies inside the first message, and the second starts after it
    model.reset();
    frame = new();
    frame.add(single(16'h0500, 8'h02, 4));
    frame.add(single(16'h0500, 8'h03, 2));
    frame.bad_word = 3;
    send(frame);
    expect_counter(DROP_BAD_FRAME, 1);
    expect_counter(MESSAGES, 0);
    // bad word after a message dropped for format: the next message starts inside the word
    // at byte 76 and is ignored, as is the one after it
    frame = new();
    frame.add(single(16'h0500, 8'h04, 2));
    frame.add(single(16'h0500, 8'h05, 2));
    frame.add(single(16'h0500, 8'h06, 2));
    frame.messages[0].sections[0].comp_hdr = 8'h97;
    frame.bad_word = 2;
    send(frame);
    expect_counter(DROP_FORMAT, 1);
    expect_counter(DROP_BAD_FRAME, 1);
    expect_counter(MESSAGES, 0);
    expect_counter(FRAMES_DROPPED, 2);
    // 256 sections of 7 bytes
    message = new(16'h0500, 8'h07, 0, 1);
    model.comp_hdr_present = 0;
    model.iq_width = 1;
    model.comp_method = 0;
    message.comp_hdr_present = 0;
    for (int i = 0; i < 256; i++)
      void'(message.add_section(rng, i, 0, 1, 1, 0));
    send_message(message);
    expect_counter(DROP_FORMAT, 2);
    void'(message.sections.pop_back());
    send_message(message);
    expect_counter(MESSAGES, 1);
    expect_value("255 sections", model.sd_queue.size(), 255);
    drain();
    expect_clean();

    // scoreboard catches a wrong byte, and skips an optional message that never came
    model.reset();
    send_message(single(16'h0600, 8'h00, 3));
    drain(1);
    expect_value("corrupted beat caught", model.errors.size(), 1);
    model.errors.delete();
    frame = new();
    frame.add(single(16'h0600, 8'h01, 3));
    send(frame, 0, 1);
    send_message(single(16'h0600, 8'h02, 3));
    play(model.sd_queue[1]);
    expect_value("optional lost", model.lost_messages, 1);
    expect_counter(MESSAGES, 2);
    expect_value("pages after optional loss", model.free_pages, 64);
    expect_clean();

    // A fragment that may see either carrier size is expected both ways. At 100 PRBs its
    // section from PRB 98 has 2 PRBs, and at 99 one PRB and a 1-PRB section at 7 bits.
    model.reset();
    message = new(16'h0800, 8'h00, 0, 1);
    void'(message.add_section(rng, 12'h010, 98, 0, 9, 1, 100));
    message.sections[0].data[28] = 8'h80;
    message.sections[0].data[29] = 8'h00;
    message.sections[0].data[30] = 8'h05;
    message.sections[0].data[31] = 8'h01;
    message.sections[0].data[32] = 8'h71;
    message.sections[0].data[33] = 8'h00;
    frame = new();
    frame.add(message);
    model.plan_before = model.parse_config();
    model.plan_before.carrier_prbs = 100;
    model.plan_after = model.plan_before;
    model.plan_after.carrier_prbs = 99;
    model.frame_plan[frame_serial] = PLAN_OLD;
    model.plan_message(frame_serial, 0, PLAN_EITHER);
    send(frame);
    expect_value("copies expected", model.sd_queue.size(), 3);
    expect_value("carrier size after the plan", model.carrier_prbs, 273);
    expect_value("sections at 99 PRBs", model.sd_queue[1].descriptor.num_prb, 1);
    play(model.sd_queue[1]);
    play(model.sd_queue[0]);
    expect_value("copy at 100 PRBs dropped", model.lost_messages, 1);
    expect_counter(FRAGMENTS, 1);
    expect_counter(MESSAGES, 1);
    expect_value("pages after either copy", model.free_pages, 64);
    expect_value("nothing left expected", model.outstanding(), 0);
    expect_clean();
    // counts of the frame lost above: discarded whole, or cut after its start word
    begin
      string why;
      expect_value("lost frames", model.lost_frame_count(), 1);
      expect_value("frame lost whole", model.frames_cut(2, 0, 0, 0, 1, why), 0);
      expect_value("frame cut", model.frames_cut(3, 1, 1, 1, 1, why), 1);
      expect_value("cut without its fragment", model.frames_cut(3, 1, 0, 1, 1, why), -1);
      expect_value("cut without a resynchronization", model.frames_cut(3, 1, 1, 0, 1, why), -1);
      expect_value("lost frame counted", model.frames_cut(3, 0, 0, 0, 1, why), -1);
    end

    if (failures == 0)
      $display("MODEL CHECK PASS");
    else
      $display("MODEL CHECK FAIL: %0d failures", failures);
    $finish;
  end
endmodule
