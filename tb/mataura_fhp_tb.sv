`timescale 1ns / 1ps

module mataura_fhp_tb;
  import fhp_frame_pkg::*;
  import fhp_model_pkg::*;

  localparam real LANE_PERIOD = 2.352;
  localparam real RING_PERIOD = 20.0;
  localparam real LANE_START = 4.0;
  localparam real FOREVER = 1.0e12;
  localparam bit [5:0] NODE_ID = 6'd21;
  localparam int KIND_CERTAIN = 0;
  localparam int KIND_OPTIONAL = 1;
  localparam int KIND_ABSENT = 2;
  localparam int MAX_PRINTED = 20;

  // run settings
  string test_name;
  int unsigned seed;
  real core_period;
  real lane_phase[4];
  real latest_phase;
  real watchdog_ns;

  fhp_model model;
  fhp_random rng;
  fhp_random ready_rng;
  int failures;
  int unprinted;

  // scenarios of the run, and failures by scenario
  string scenarios[$];
  string phase_name;
  int phase_failures[string];
  int phase_printed[string];

  // clocks and resets
  logic core_clk = 1'b0;
  bit core_phase;
  longint core_half_periods;
  bit core_stop_request;
  bit core_held;
  real core_stopped_ns;
  logic ring_clk = 1'b0;
  logic [3:0] lane_clock = 4'b0000;
  logic [3:0] lane_run;
  logic core_rst_n;
  logic ring_rst_n;
  logic [3:0] rx_rst_n;

  // lanes
  logic [63:0] rx_data[4];
  logic [7:0] rx_ctrl[4];
  logic [63:0] slot_data[4];
  logic [7:0] slot_ctrl[4];

  // egress and descriptor ports
  logic eg_valid;
  logic eg_ready;
  logic [255:0] eg_data;
  logic eg_first;
  logic eg_last;
  logic [5:0] eg_bytes;
  logic [11:0] eg_section;
  logic sd_valid;
  logic sd_ready;
  logic [15:0] sd_pc_id;
  logic [7:0] sd_seq_id;
  logic sd_dir;
  logic [2:0] sd_payload_version;
  logic [3:0] sd_filter_index;
  logic [7:0] sd_frame_id;
  logic [3:0] sd_subframe_id;
  logic [5:0] sd_slot_id;
  logic [5:0] sd_symbol_id;
  logic [11:0] sd_section_id;
  logic sd_rb;
  logic sd_sym_inc;
  logic [9:0] sd_start_prb;
  logic [8:0] sd_num_prb;
  logic sd_comp_present;
  logic [7:0] sd_comp_hdr;
  logic [15:0] sd_bytes;

  // register ring
  logic ring_in_valid;
  logic ring_in_write;
  logic ring_in_done;
  logic ring_in_error;
  logic [15:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_write;
  logic ring_out_done;
  logic ring_out_error;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic [5:0] ring_node_id;

  mataura_fhp dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_fclk0(lane_clock[0] & lane_run[0]),
    .rx_rst0_n(rx_rst_n[0]),
    .rx_data0(rx_data[0]),
    .rx_ctrl0(rx_ctrl[0]),
    .rx_fclk1(lane_clock[1] & lane_run[1]),
    .rx_rst1_n(rx_rst_n[1]),
    .rx_data1(rx_data[1]),
    .rx_ctrl1(rx_ctrl[1]),
    .rx_fclk2(lane_clock[2] & lane_run[2]),
    .rx_rst2_n(rx_rst_n[2]),
    .rx_data2(rx_data[2]),
    .rx_ctrl2(rx_ctrl[2]),
    .rx_fclk3(lane_clock[3] & lane_run[3]),
    .rx_rst3_n(rx_rst_n[3]),
    .rx_data3(rx_data[3]),
    .rx_ctrl3(rx_ctrl[3]),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .eg_first(eg_first),
    .eg_last(eg_last),
    .eg_bytes(eg_bytes),
    .eg_section(eg_section),
    .sd_valid(sd_valid),
    .sd_ready(sd_ready),
    .sd_pc_id(sd_pc_id),
    .sd_seq_id(sd_seq_id),
    .sd_dir(sd_dir),
    .sd_payload_version(sd_payload_version),
    .sd_filter_index(sd_filter_index),
    .sd_frame_id(sd_frame_id),
    .sd_subframe_id(sd_subframe_id),
    .sd_slot_id(sd_slot_id),
    .sd_symbol_id(sd_symbol_id),
    .sd_section_id(sd_section_id),
    .sd_rb(sd_rb),
    .sd_sym_inc(sd_sym_inc),
    .sd_start_prb(sd_start_prb),
    .sd_num_prb(sd_num_prb),
    .sd_comp_present(sd_comp_present),
    .sd_comp_hdr(sd_comp_hdr),
    .sd_bytes(sd_bytes),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_done(ring_in_done),
    .ring_in_error(ring_in_error),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_done(ring_out_done),
    .ring_out_error(ring_out_error),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .ring_node_id(ring_node_id),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // reporting

  // each scenario prints its own first mismatches, so that one failing scenario hides no other
  function automatic void fail(string text);
    if (!phase_failures.exists(phase_name)) begin
      phase_failures[phase_name] = 0;
      phase_printed[phase_name] = 0;
    end
    failures++;
    phase_failures[phase_name]++;
    if (phase_printed[phase_name] < MAX_PRINTED) begin
      $display("[%0.3f ns] mismatch in %s: %s", $realtime, phase_name, text);
      phase_printed[phase_name]++;
    end else begin
      unprinted++;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // core cycles run so far; a stopped core_clk skips whole periods
  function automatic longint now_cycles();
    return longint'(($realtime - core_stopped_ns) / core_period);
  endfunction

  // collects what the model found since the last call
  function automatic void collect();
    foreach (model.errors[i])
      fail(model.errors[i]);
    foreach (model.problems[i])
      fail({"stimulus the model cannot predict: ", model.problems[i]});
    model.errors.delete();
    model.problems.delete();
  endfunction

  // lane clocks, lane drivers and the frame stream

  class fhp_lane_frame;
    byte unsigned bytes[$];
    int bad_word = -1;
    int bad_lane = 0;
    int flip_word = -1;
    int flip_lane = 0;
    bit [7:0] flip_ctrl = 0;
    int gap = 0;
    int only_lane = -1;
    int serial;
    int kind;
    int least_kind;
    bit unpaired;
    longint prb_bytes;
  endclass

  fhp_lane_frame stream[$];
  fhp_lane_frame current;
  fhp_lane_frame recent[$];
  int current_word;
  int next_frame_serial;
  real frame_start[int];
  real lane_discard_from[4];
  real lane_discard_until[4];
  real lane_accept_from[4];
  longint offered_bytes;
  longint busy_ticks;
  longint counted_ticks;
  bit count_ticks;
  int optional_frames;
  int absent_frames;
  bit force_optional;
  bit traffic_running;
  real paired_from;
  int expected_resyncs;
  int known_cuts;
  longint counter_values[COUNTER_COUNT];

  // one-word frames that start from the first time on may be lost, and from the second are lost
  real unpaired_maybe_from;
  real unpaired_from;

  function automatic real lane_edge(int lane, longint index);
    return LANE_START + lane_phase[lane] + index * LANE_PERIOD;
  endfunction

  // time of the count-th rising edge of a lane strictly after a time
  function automatic real lane_edge_after(int lane, real time_ns, int count);
    longint index;
    index = longint'($floor((time_ns - LANE_START - lane_phase[lane]) / LANE_PERIOD)) + 1;
    while (lane_edge(lane, index) <= time_ns)
      index++;
    return lane_edge(lane, index + count - 1);
  endfunction

  function automatic real core_edge_after(real time_ns, int count);
    longint index;
    index = longint'($floor((time_ns - core_period / 2) / core_period)) + 1;
    while (core_period / 2 + index * core_period <= time_ns)
      index++;
    return core_period / 2 + (index + count - 1) * core_period;
  endfunction

  function automatic real capture_time(int serial, int word, int lane);
    return frame_start[serial] + word * LANE_PERIOD + 0.05 + LANE_PERIOD / 2 + lane_phase[lane];
  endfunction

  // A lane reset holds the lane from its third edge after the fall. A frame that is still in
  // progress then is dropped, and one that ends on the first or second edge may be kept.
  function automatic int classify(real tick, int words = 1);
    int kind;
    kind = KIND_CERTAIN;
    for (int lane = 0; lane < 4; lane++) begin
      real capture;
      capture = tick + 0.05 + LANE_PERIOD / 2 + lane_phase[lane];
      if (capture + (words - 1) * LANE_PERIOD >= lane_discard_from[lane] && capture <= lane_discard_until[lane])
        return KIND_ABSENT;
      if (capture < lane_accept_from[lane])
        kind = KIND_OPTIONAL;
    end
    return kind;
  endfunction

  // a word whose control bits the lanes disagree on ends the frame as a bad word does
  function automatic int first_bad_word(fhp_lane_frame frame);
    if (frame.flip_word >= 0 && (frame.bad_word < 0 || frame.flip_word < frame.bad_word))
      return frame.flip_word;
    return frame.bad_word;
  endfunction

  function automatic void start_frame(fhp_lane_frame frame);
    real tick;
    tick = $realtime;
    frame_start[frame.serial] = tick;
    frame.kind = classify(tick, (frame.bytes.size() + 31) / 32);
    if (frame.kind < frame.least_kind)
      frame.kind = frame.least_kind;
    if (frame.unpaired && tick >= unpaired_from)
      frame.kind = KIND_ABSENT;
    else if (frame.unpaired && tick >= unpaired_maybe_from && frame.kind == KIND_CERTAIN)
      frame.kind = KIND_OPTIONAL;
    if (frame.kind == KIND_ABSENT) begin
      absent_frames++;
    end else begin
      if (frame.kind == KIND_OPTIONAL)
        optional_frames++;
      if (frame.kind == KIND_CERTAIN && paired_from == FOREVER)
        paired_from = tick + 20.0;
      offered_bytes += frame.prb_bytes;
      model.frame(frame.bytes, first_bad_word(frame), now_cycles(), frame.serial, frame.kind == KIND_OPTIONAL);
    end
    recent.push_back(frame);
    while (recent.size() > 64)
      void'(recent.pop_front());
  endfunction

  function automatic void produce_word();
    if (current == null && stream.size() > 0) begin
      if (stream[0].gap > 0) begin
        stream[0].gap--;
      end else begin
        current = stream.pop_front();
        current_word = 0;
        start_frame(current);
      end
    end
    if (count_ticks) begin
      counted_ticks++;
      if (current != null)
        busy_ticks++;
    end
    if (current == null) begin
      for (int lane = 0; lane < 4; lane++) begin
        slot_data[lane] = '0;
        slot_ctrl[lane] = '0;
      end
      return;
    end
    begin
      int size;
      int words;
      size = current.bytes.size();
      words = (size + 31) / 32;
      for (int lane = 0; lane < 4; lane++) begin
        logic [63:0] data;
        int count;
        data = '0;
        for (int b = 0; b < 8; b++) begin
          int index;
          index = 32 * current_word + 8 * lane + b;
          if (index < size)
            data[8 * b +: 8] = current.bytes[index];
        end
        count = size - 32 * current_word - 8 * lane;
        count = (count > 8) ? 8 : ((count < 0) ? 0 : count);
        slot_data[lane] = data;
        slot_ctrl[lane] = {4'(count), (current.bad_word == current_word && current.bad_lane == lane),
                           (current_word == words - 1), (current_word == 0), 1'b1};
        if (current.flip_word == current_word && current.flip_lane == lane)
          slot_ctrl[lane] ^= current.flip_ctrl;
        if (current.only_lane >= 0 && current.only_lane != lane) begin
          slot_data[lane] = '0;
          slot_ctrl[lane] = '0;
        end
      end
      current_word++;
      if (current_word == words)
        current = null;
    end
  endfunction

  task automatic producer();
    #(LANE_START - LANE_PERIOD / 2 - 0.05);
    forever begin
      produce_word();
      #(LANE_PERIOD);
    end
  endtask

  task automatic lane_clock_process(int lane);
    #(LANE_START + lane_phase[lane] - LANE_PERIOD);
    forever begin
      lane_clock[lane] = 1'b1;
      #(LANE_PERIOD / 2);
      lane_clock[lane] = 1'b0;
      rx_data[lane] = slot_data[lane];
      rx_ctrl[lane] = slot_ctrl[lane];

      // a new phase takes effect here, by stretching this low phase to the new grid
      #(lane_edge_after(lane, $realtime + LANE_PERIOD / 2 - 0.01, 1) - $realtime);
    end
  endtask

  function automatic int send(fhp_frame frame, int gap = 0);
    fhp_lane_frame entry;
    entry = new();
    frame.build(entry.bytes);
    entry.bad_word = frame.bad_word;
    entry.bad_lane = frame.bad_lane;
    entry.flip_word = frame.flip_word;
    entry.flip_lane = frame.flip_lane;
    entry.flip_ctrl = frame.flip_ctrl;
    entry.gap = gap;
    entry.least_kind = force_optional ? KIND_OPTIONAL : KIND_CERTAIN;
    entry.serial = next_frame_serial++;
    entry.prb_bytes = 0;
    foreach (frame.messages[i])
      foreach (frame.messages[i].sections[j])
        entry.prb_bytes += frame.messages[i].sections[j].data.size();
    stream.push_back(entry);
    return entry.serial;
  endfunction

  // a frame that the lanes must discard whole, which the model never sees
  function automatic void send_absent(fhp_frame frame, int gap = 0);
    void'(send(frame, gap));
    stream[$].least_kind = KIND_ABSENT;
  endfunction

  function automatic int send_message(fhp_message message, int gap = 0);
    fhp_frame frame;
    frame = new();
    frame.add(message);
    return send(frame, gap);
  endfunction

  task automatic wait_stream_empty();
    while (stream.size() > 0 || current != null)
      @(posedge core_clk);
  endtask

  // waits until the stream has left and every expected section has been seen; optional
  // messages still unseen after a grace time count as lost
  task automatic wait_quiet(real limit_ns = 20000.0, real settle_ns = 40.0);
    real give_up;
    give_up = $realtime + limit_ns;
    wait_stream_empty();
    while (model.certain_outstanding() > 0 && $realtime < give_up)
      @(posedge core_clk);
    if (model.certain_outstanding() > 0)
      fail($sformatf("%0d descriptors and %0d sections still expected after %0.0f ns", model.sd_queue.size(),
                     model.eg_queue.size(), limit_ns));
    #(settle_ns);
    if (model.outstanding() > 0) begin
      #(400.0);
      model.settle_optional();
    end
  endtask

  // waits until every context that is bound to time out has done so
  task automatic wait_timeouts(real limit_ns = 20000.0);
    real give_up;
    give_up = $realtime + limit_ns;
    forever begin
      model.expire(now_cycles());
      if (model.filling_contexts() == 0 || $realtime > give_up)
        break;
      #(100.0);
    end
    if (model.filling_contexts() > 0)
      fail($sformatf("%0d contexts have not timed out after %0.0f ns", model.filling_contexts(), limit_ns));
  endtask

  // the frames whose words may still be in a lane when it is reset
  function automatic void cut_frames(real time_ns);
    foreach (recent[i]) begin
      int words;
      words = (recent[i].bytes.size() + 31) / 32;
      if (recent[i].kind == KIND_CERTAIN &&
          capture_time(recent[i].serial, words - 1, 0) + 30.0 >= time_ns) begin
        model.make_optional(recent[i].serial);
        recent[i].kind = KIND_OPTIONAL;
        optional_frames++;
      end
    end
  endfunction

  // egress monitor and ready drivers

  int eg_ready_percent;
  int sd_ready_percent;
  int ready_coupling;
  int eg_budget = -1;
  int sd_budget = -1;
  longint descriptors_taken;
  longint sections_taken;
  bit eg_presented;
  real eg_launch;
  real previous_core_edge;
  bit eg_held;
  bit sd_held;
  logic [255 + 6 + 12 + 2:0] eg_held_payload;
  descriptor_t sd_held_payload;
  int core_reset_edges;
  bit measure_latency;
  real latency_worst;
  real latency_samples[$];

  function automatic descriptor_t sd_payload();
    descriptor_t d;
    d.pc_id = sd_pc_id;
    d.seq_id = sd_seq_id;
    d.dir = sd_dir;
    d.payload_version = sd_payload_version;
    d.filter_index = sd_filter_index;
    d.frame_id = sd_frame_id;
    d.subframe_id = sd_subframe_id;
    d.slot_id = sd_slot_id;
    d.symbol_id = sd_symbol_id;
    d.section_id = sd_section_id;
    d.rb = sd_rb;
    d.sym_inc = sd_sym_inc;
    d.start_prb = sd_start_prb;
    d.num_prb = sd_num_prb;
    d.comp_present = sd_comp_present;
    d.comp_hdr = sd_comp_hdr;
    d.bytes = sd_bytes;
    return d;
  endfunction

  always @(negedge core_clk) begin
    bit eg_allowed;
    bit sd_allowed;
    eg_allowed = 1;
    sd_allowed = 1;
    if (ready_coupling == 1)
      eg_allowed = descriptors_taken > sections_taken;
    if (ready_coupling == 2)
      sd_allowed = sections_taken > descriptors_taken;
    eg_ready = eg_allowed && ready_rng.range(0, 99) < eg_ready_percent;
    sd_ready = sd_allowed && ready_rng.range(0, 99) < sd_ready_percent;

    // a budget, where set, lets exactly that many more transfers through
    if (eg_budget >= 0)
      eg_ready = eg_budget > 0;
    if (sd_budget >= 0)
      sd_ready = sd_budget > 0;
  end

  always @(posedge core_clk) begin
    logic [255 + 6 + 12 + 2:0] eg_payload;
    descriptor_t descriptor;
    eg_payload = {eg_data, eg_bytes, eg_section, eg_first, eg_last};
    descriptor = sd_payload();
    model.cycle = now_cycles();

    // core reset: ports idle from the third edge, and nothing from before it is sent
    if (core_rst_n !== 1'b1) begin
      core_reset_edges++;
      if (core_reset_edges == 2) begin
        model.core_reset_seen();
        eg_presented = 0;
        descriptors_taken = 0;
        sections_taken = 0;
        optional_frames = 0;
        absent_frames = 0;
        expected_resyncs = 0;
        known_cuts = 0;
      end
      if (core_reset_edges >= 3 && (eg_valid !== 1'b0 || sd_valid !== 1'b0))
        fail($sformatf("eg_valid %b, sd_valid %b during core reset", eg_valid, sd_valid));
      if (core_reset_edges >= 3 && (eg_first !== 1'b0 || eg_last !== 1'b0))
        fail($sformatf("eg_first %b, eg_last %b during core reset", eg_first, eg_last));
      eg_held = 0;
      sd_held = 0;
    end else begin
      core_reset_edges = 0;

      // valid holds with its payload until ready
      if (eg_held && (eg_valid !== 1'b1 || eg_payload !== eg_held_payload))
        fail("eg_ payload changed or valid fell before eg_ready");
      if (sd_held && (sd_valid !== 1'b1 || descriptor !== sd_held_payload))
        fail("sd_ payload changed or valid fell before sd_ready");
      eg_held = eg_valid === 1'b1 && eg_ready !== 1'b1;
      sd_held = sd_valid === 1'b1 && sd_ready !== 1'b1;
      eg_held_payload = eg_payload;
      sd_held_payload = descriptor;
      if (eg_valid === 1'bx || sd_valid === 1'bx)
        fail("eg_valid or sd_valid unknown out of reset");
      if (eg_valid === 1'b0 && (eg_first !== 1'b0 || eg_last !== 1'b0))
        fail($sformatf("eg_first %b, eg_last %b while eg_valid is low", eg_first, eg_last));

      // transfers
      if (eg_valid === 1'b1 && !eg_presented) begin
        eg_presented = 1;
        eg_launch = previous_core_edge;
      end
      if (sd_valid === 1'b1 && sd_ready === 1'b1) begin
        model.descriptor_seen(descriptor);
        descriptors_taken++;
      end
      if (eg_valid === 1'b1 && eg_ready === 1'b1) begin
        if (model.beat_seen(eg_data, eg_bytes, eg_first, eg_last, eg_section) && measure_latency) begin
          real start;
          real latency;
          start = capture_time(model.first_beat_frame, (model.first_beat_end - 1) / 32, 0) -
                  lane_phase[0] + latest_phase;
          latency = eg_launch - start;
          latency_samples.push_back(latency);
          if (latency > latency_worst)
            latency_worst = latency;
        end
        if (eg_last === 1'b1)
          sections_taken++;
        eg_presented = 0;
      end
    end
    previous_core_edge = $realtime;
    collect();
  end

  // ready budgets
  always @(posedge core_clk) begin
    if (eg_budget > 0 && eg_valid === 1'b1 && eg_ready === 1'b1)
      eg_budget--;
    if (sd_budget > 0 && sd_valid === 1'b1 && sd_ready === 1'b1)
      sd_budget--;
  end

  // register ring

  typedef struct {
    bit write;
    bit done;
    bit error;
    bit [15:0] addr;
    bit [31:0] data;
    longint cycle;
  } ring_packet_t;

  longint ring_cycle;
  ring_packet_t ring_seen[$];
  int ring_reset_edges;
  real ring_ready_from;
  real core_ring_ready_from;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_rst_n !== 1'b1) begin
      ring_reset_edges++;
      if (ring_reset_edges >= 3 && ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid %b during ring reset", ring_out_valid));
    end else begin
      ring_reset_edges = 0;
    end
    // a packet that leaves while the node is in reset is not judged: it is lost by definition,
    // and before the first reset has acted it is the random start state
    if (ring_out_valid === 1'b1 && ring_rst_n === 1'b1) begin
      ring_packet_t packet;
      packet.write = ring_out_write;
      packet.done = ring_out_done;
      packet.error = ring_out_error;
      packet.addr = ring_out_addr;
      packet.data = ring_out_data;
      packet.cycle = ring_cycle;
      ring_seen.push_back(packet);
    end else if (ring_out_valid !== 1'b0 && ring_reset_edges == 0 && ring_cycle > 2) begin
      fail("ring_out_valid unknown");
    end
  end

  // drives one packet for one ring cycle; returns the cycle in which the node samples it
  task automatic ring_put(bit write, bit done, bit error, bit [15:0] addr, bit [31:0] data,
                          output longint arrival);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_done = done;
    ring_in_error = error;
    ring_in_addr = addr;
    ring_in_data = data;
    arrival = ring_cycle + 1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_done = 1'b0;
    ring_in_error = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
  endtask

  // the first packet after a cycle with an address, waiting up to a number of cycles for it
  task automatic ring_wait(bit [15:0] addr, longint after, int limit, output ring_packet_t packet,
                           output bit found);
    found = 0;
    forever begin
      foreach (ring_seen[i])
        if (!found && ring_seen[i].addr == addr && ring_seen[i].cycle > after) begin
          packet = ring_seen[i];
          ring_seen.delete(i);
          found = 1;
        end
      if (found || ring_cycle > after + limit)
        break;
      @(posedge ring_clk);
      #0.1;
    end
  endtask

  task automatic ring_wait_ready();
    while ($realtime < ring_ready_from || $realtime < core_ring_ready_from)
      @(posedge ring_clk);
  endtask

  // one access to this node; checks the answer's form and time
  task automatic ring_access(bit write, int address, bit [31:0] data, output bit [31:0] read_data,
                             output bit error, output int latency);
    longint arrival;
    ring_packet_t packet;
    bit found;
    bit [15:0] addr;
    addr = {NODE_ID, 10'(address)};
    ring_put(write, 1'b0, 1'b0, addr, write ? data : 32'h5a5a_0f0f, arrival);
    ring_wait(addr, arrival, 12, packet, found);
    read_data = 0;
    error = 1;
    latency = -1;
    if (!found) begin
      fail($sformatf("no ring answer to %s of 0x%03h within 12 cycles", write ? "write" : "read", address));
      return;
    end
    latency = packet.cycle - arrival;
    if (latency > 8)
      fail($sformatf("ring answer to 0x%03h after %0d cycles", address, latency));
    if (!packet.done || packet.write != write)
      fail($sformatf("ring answer to 0x%03h has done %0d write %0d", address, packet.done, packet.write));
    if (write && packet.data != data && !packet.error)
      fail($sformatf("ring write answer carries 0x%08h, not the write data", packet.data));
    if (packet.error && packet.data != 0 && !write)
      fail($sformatf("ring read error answer carries data 0x%08h", packet.data));
    read_data = packet.data;
    error = packet.error;
  endtask

  // register access checked against the model
  task automatic register_read(int address, output bit [31:0] value);
    bit [31:0] expected;
    bit expected_error;
    bit error;
    int latency;
    ring_wait_ready();
    ring_access(0, address, 0, value, error, latency);
    model.register_read(address, expected, expected_error);
    if (error != expected_error)
      fail($sformatf("read of 0x%03h: error %0d, expected %0d", address, error, expected_error));
    else if (!error && value != expected && address < ADDR_COUNTERS)
      fail($sformatf("read of 0x%03h: 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  task automatic register_write(int address, bit [31:0] value);
    bit expected_error;
    bit error;
    bit [31:0] answer;
    int latency;
    ring_wait_ready();
    ring_access(1, address, value, answer, error, latency);
    model.register_write(address, value, expected_error);
    if (error != expected_error)
      fail($sformatf("write of 0x%03h: error %0d, expected %0d", address, error, expected_error));
  endtask

  task automatic ring_pass(bit write, bit done, bit error, bit [15:0] addr, bit [31:0] data);
    longint arrival;
    ring_packet_t packet;
    bit found;
    ring_put(write, done, error, addr, data, arrival);
    ring_wait(addr, arrival, 4, packet, found);
    if (!found)
      fail($sformatf("packet for 0x%04h did not pass", addr));
    else if (packet.cycle != arrival + 1 || packet.write != write || packet.done != done ||
             packet.error != error || packet.data != data)
      fail($sformatf("packet for 0x%04h passed after %0d cycles as %0d%0d%0d %08h", addr,
                     packet.cycle - arrival, packet.write, packet.done, packet.error, packet.data));
  endtask

  // counters and status against the model; loose ones may differ by frames that a reset cut
  task automatic check_counters(bit loose = 0, int minimum_overflows = 0, int maximum_overflows = -1);
    bit [31:0] value;
    int slack;
    model.expire(now_cycles());
    if (!model.timeouts_certain(now_cycles()))
      fail("counters read while a timeout may or may not have happened");
    slack = optional_frames + absent_frames;
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      longint expected;
      if (i == DROP_COLLISION)
        continue;
      register_read(ADDR_COUNTERS + i, value);
      counter_values[i] = value;
      expected = model.counters[i];
      if (loose && (i == FRAMES || i == FRAMES_DROPPED || i == DROP_BAD_FRAME)) begin
        if (value + slack < expected || value > expected + slack)
          fail($sformatf("%s is %0d, expected %0d within %0d", counter_name(i), value, expected, slack));
      end else if (loose && i == LANE_OVERFLOWS && maximum_overflows >= 0) begin
        if (value < minimum_overflows || value > maximum_overflows)
          fail($sformatf("LANE_OVERFLOWS is %0d, expected %0d to %0d", value, minimum_overflows,
                         maximum_overflows));
      end else if (loose && (i == RESYNCS || i == LANE_OVERFLOWS)) begin
        if (value < (i == RESYNCS ? expected_resyncs : minimum_overflows) || value > expected + slack + 8)
          fail($sformatf("%s is %0d, expected at least %0d", counter_name(i), value,
                         (i == RESYNCS) ? expected_resyncs : minimum_overflows));
      end else if (value != expected) begin
        fail($sformatf("%s is %0d, expected %0d", counter_name(i), value, expected));
      end
    end
    if (loose)
      check_cut_frames(slack);
    register_read(ADDR_STATUS, value);
    note($sformatf("counters read: %0d messages, %0d sections, %0d frames, %0d lost optional messages, %0d resyncs due",
                   model.counters[MESSAGES], model.counters[SECTIONS], model.counters[FRAMES],
                   model.lost_messages, expected_resyncs));
  endtask

  // a write of any value clears each counter, here after a run has made it count
  task automatic clear_counters();
    for (int i = 0; i < COUNTER_COUNT; i++)
      if (i != DROP_COLLISION)
        register_write(ADDR_COUNTERS + i, rng.next());
    expected_resyncs = 0;
    known_cuts = 0;
    model.lane_counts_cleared();
    check_counters();
  endtask

  // lane counters

  longint lane_marked[COUNTER_COUNT];
  longint model_marked[COUNTER_COUNT];
  int lost_marked;

  // FRAMES, FRAMES_DROPPED and DROP_BAD_FRAME, as read by check_counters, against the frames that
  // resets, overflows and disagreements may have cut
  function automatic void check_cut_frames(int slack);
    string why;
    int cut;
    cut = model.frames_cut(counter_values[FRAMES], counter_values[FRAMES_DROPPED], counter_values[DROP_BAD_FRAME],
                           counter_values[RESYNCS], slack, why);
    if (cut < 0)
      fail(why);
    else if (cut < known_cuts)
      fail($sformatf("%0d frames cut, expected at least %0d", cut, known_cuts));
    else
      note($sformatf("%0d frames cut after their start word, %0d optional frames lost", cut,
                     model.lost_frame_count()));
  endfunction

  function automatic bit lane_counter(int index);
    return index == FRAMES || index == FRAMES_DROPPED || index == LANE_OVERFLOWS || index == RESYNCS ||
           index == DROP_BAD_FRAME;
  endfunction

  task automatic read_lane_counters(output longint values[COUNTER_COUNT]);
    bit [31:0] value;
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      values[i] = 0;
      if (lane_counter(i)) begin
        register_read(ADDR_COUNTERS + i, value);
        values[i] = value;
      end
    end
  endtask

  task automatic mark_lane_counts();
    read_lane_counters(lane_marked);
    foreach (model_marked[i])
      model_marked[i] = model.counters[i];
    lost_marked = model.lost_frame_count();
  endtask

  // Growth of the lane counters since the mark. A cut frame adds one to FRAMES, FRAMES_DROPPED
  // and DROP_BAD_FRAME over the model, and an optional frame lost whole takes one from FRAMES.
  task automatic expect_lane_counts(string what, int least_cuts, int most_cuts, int resyncs, int overflows);
    longint values[COUNTER_COUNT];
    longint grown[COUNTER_COUNT];
    longint modelled[COUNTER_COUNT];
    longint cut;
    int lost;
    read_lane_counters(values);
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      grown[i] = values[i] - lane_marked[i];
      modelled[i] = longint'(model.counters[i]) - model_marked[i];
    end
    lost = model.lost_frame_count() - lost_marked;
    cut = grown[FRAMES_DROPPED] - modelled[FRAMES_DROPPED];
    if (cut < least_cuts || cut > most_cuts)
      fail($sformatf("FRAMES_DROPPED grew by %0d over %s, expected %0d and %0d to %0d cut frames",
                     grown[FRAMES_DROPPED], what, modelled[FRAMES_DROPPED], least_cuts, most_cuts));
    else if (grown[DROP_BAD_FRAME] != modelled[DROP_BAD_FRAME] + cut)
      fail($sformatf("DROP_BAD_FRAME grew by %0d over %s, expected %0d", grown[DROP_BAD_FRAME], what,
                     modelled[DROP_BAD_FRAME] + cut));
    else if (grown[FRAMES] != modelled[FRAMES] + cut - lost)
      fail($sformatf("FRAMES grew by %0d over %s, expected %0d with %0d cut and %0d optional lost",
                     grown[FRAMES], what, modelled[FRAMES] + cut - lost, cut, lost));
    if (grown[RESYNCS] != resyncs)
      fail($sformatf("RESYNCS grew by %0d over %s, expected %0d", grown[RESYNCS], what, resyncs));
    if (grown[LANE_OVERFLOWS] != overflows)
      fail($sformatf("LANE_OVERFLOWS grew by %0d over %s, expected %0d", grown[LANE_OVERFLOWS], what,
                     overflows));
  endtask

  // resets

  function automatic void lanes_closed(int first, int last, real discard_from);
    for (int lane = first; lane <= last; lane++) begin
      lane_discard_from[lane] = discard_from;
      lane_discard_until[lane] = FOREVER;
      lane_accept_from[lane] = FOREVER;
    end
  endfunction

  real minimum_reset_ns;

  // Concurrent steps are started with join_none and counted out here, because the
  // simulator's split of long processes can lose the local state of a blocking join.
  int branches_running;

  // A lane released by the core discards the words on its first 10 edges after the core's 10th
  // edge after the rise and accepts every word from its 12th edge after the core's 11th. The edges
  // between may go either way.
  function automatic void lane_release_after_core(int lane, real release_edge);
    lane_discard_until[lane] = lane_edge_after(lane, release_edge, 10) + 0.001;
    lane_accept_from[lane] = lane_edge_after(lane, core_edge_after(release_edge, 1), 12) - 0.001;
  endfunction

  task automatic core_reset(real length_ns = 0.0);
    real rise;
    if (length_ns == 0.0)
      length_ns = minimum_reset_ns;
    core_rst_n = 1'b0;
    lanes_closed(0, 3, $realtime);
    paired_from = FOREVER;
    core_ring_ready_from = FOREVER;
    #(length_ns);
    core_rst_n = 1'b1;
    rise = $realtime;
    for (int lane = 0; lane < 4; lane++)
      lane_release_after_core(lane, core_edge_after(rise, 10));
    core_ring_ready_from = rise + 8 * RING_PERIOD;
    model.schedule_known = 1;
    model.scrub_origin = longint'((core_edge_after(rise, 11) - core_stopped_ns) / core_period);
  endtask

  task automatic lane_reset(int lane, real length_ns = 0.0);
    real rise;
    if (length_ns == 0.0)
      length_ns = minimum_reset_ns;
    rx_rst_n[lane] = 1'b0;
    if ($realtime >= paired_from)
      expected_resyncs++;
    paired_from = FOREVER;
    cut_frames($realtime);
    lanes_closed(lane, lane, lane_edge_after(lane, $realtime, 3) - 0.001);
    #(length_ns);
    rx_rst_n[lane] = 1'b1;
    rise = $realtime;
    lane_discard_until[lane] = lane_edge_after(lane, rise, 10) + 0.001;
    lane_accept_from[lane] = lane_edge_after(lane, rise, 12) - 0.001;
  endtask

  task automatic ring_reset(real length_ns = 4 * RING_PERIOD);
    ring_rst_n = 1'b0;
    ring_ready_from = FOREVER;
    #(length_ns);
    ring_rst_n = 1'b1;
    ring_ready_from = $realtime + 15 * RING_PERIOD;
  endtask

  task automatic bring_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n = '0;
    lanes_closed(0, 3, 0.0);
    ring_ready_from = FOREVER;
    core_ring_ready_from = FOREVER;
    #(100.0 + RING_PERIOD / 4);
    branches_running = 2;
    fork
      begin
        core_reset(0.001);
        branches_running--;
      end
      begin
        ring_reset(0.001);
        branches_running--;
      end
    join_none
    rx_rst_n = '1;
    wait (branches_running == 0);
  endtask

  // stimulus

  int key_counter;

  function automatic void next_key(output bit [15:0] pc_id, output bit [7:0] seq_id);
    pc_id = 16'h2000 + 16'(key_counter / 256);
    seq_id = 8'(key_counter);
    key_counter++;
  endfunction

  // widths and methods of a realistic carrier mix
  function automatic void pick_compression(output int width, output int method);
    case (rng.range(0, 9))
      0, 1, 2, 3: begin width = 9; method = 1; end
      4, 5: begin width = 14; method = 1; end
      6: begin width = 0; method = 0; end
      7: begin width = 12; method = 1; end
      8: begin width = 8; method = 1; end
      default: begin width = 16; method = 2; end
    endcase
  endfunction

  function automatic fhp_message make_message(bit [15:0] pc_id, bit [7:0] seq_id, int subseq, bit last,
                                              int sections, int low_prbs, int high_prbs, int minimum_bytes);
    fhp_message message;
    int width;
    int method;
    message = new(pc_id, seq_id, subseq, last);
    message.randomize_application(rng);
    for (int i = 0; i < sections; i++) begin
      pick_compression(width, method);
      void'(message.add_section(rng, 12'(rng.range(0, 4095)), 10'(rng.range(0, 200)),
                                8'(rng.range(low_prbs, high_prbs)), width, method));
    end
    while (message.natural_size() < minimum_bytes)
      void'(message.add_section(rng, 12'(rng.range(0, 4095)), 10'(rng.range(0, 200)), 1, 9, 1));
    return message;
  endfunction

  // one message in one to four fragments, each at least the line-rate minimum
  function automatic void make_fragments(int count, int low_prbs, int high_prbs, output fhp_message parts[$]);
    bit [15:0] pc_id;
    bit [7:0] seq_id;
    next_key(pc_id, seq_id);
    parts.delete();
    for (int subseq = 0; subseq < count; subseq++) begin
      fhp_message part;
      part = make_message(pc_id, seq_id, subseq, subseq == count - 1, rng.range(1, 4), low_prbs, high_prbs,
                          (count == 1) ? 44 : 68);
      parts.push_back(part);
    end
  endfunction

  // sustained traffic: keeps the stream from running dry for a time
  task automatic traffic(real duration_ns, int fragmented_percent, int concatenated_percent,
                         int low_prbs, int high_prbs, int gap_words = 0);
    real stop;
    fhp_message waiting[$];
    stop = $realtime + duration_ns;
    while ($realtime < stop || waiting.size() > 0) begin
      fhp_frame frame;
      if (stream.size() >= 2) begin
        @(posedge core_clk);
        continue;
      end
      frame = new();
      if (waiting.size() > 0 && (rng.chance(50) || $realtime >= stop)) begin
        frame.add(waiting.pop_front());
      end else if (rng.chance(fragmented_percent)) begin
        fhp_message parts[$];
        make_fragments(rng.range(2, 4), low_prbs, high_prbs, parts);
        frame.add(parts.pop_front());
        foreach (parts[i])
          waiting.push_back(parts[i]);
      end else begin
        int messages;
        int size;
        messages = rng.chance(concatenated_percent) ? rng.range(2, 5) : 1;
        size = 0;
        for (int i = 0; i < messages; i++) begin
          fhp_message parts[$];
          make_fragments(1, low_prbs, high_prbs, parts);
          if (i > 0 && size + parts[0].natural_size() > 9000)
            break;
          frame.add(parts[0]);
          size += (parts[0].natural_size() + 3) / 4 * 4;
        end
      end
      void'(send(frame, gap_words));
    end
  endtask

  // tests

  // simulated time after which a scenario counts as hung
  function automatic real watchdog_for(string name);
    case (name)
      "workload", "pages", "resets", "scrubber", "reorder", "reserve", "held_contexts", "clock_stop_resets",
          "lane_clock_slip", "lane_stop_core_reset", "core_reset_pairing", "lane_reset_pairing",
          "overflow_pairing":
        return 60000.0;
      "pairing_trace": return 150000.0;
      "lane_reset_phase": return 150000.0;
      "lane_slip": return 500000.0;
      "ring_core_reset": return 200000.0;
      "core_release_phase", "late_lane_frame": return 60000.0;
      default: return 40000.0;
    endcase
  endfunction

  // scenarios that share a run follow its own one
  function automatic void list_scenarios();
    scenarios.delete();
    scenarios.push_back(test_name);
    case (test_name)
      "latency": scenarios.push_back("fragment_rate");
      "short": scenarios.push_back("late_lane_frame");
      "reorder": scenarios.push_back("hash_pair");
      "resync": begin
        scenarios.push_back("lane_slip");
        scenarios.push_back("lane_clock_slip");
        scenarios.push_back("overflow_pairing");
      end
      "pages": begin
        scenarios.push_back("reserve");
        scenarios.push_back("bypass_owner");
        scenarios.push_back("held_contexts");
      end
      "resets": begin
        scenarios.push_back("lane_reset_phase");
        scenarios.push_back("core_clock_stop");
        scenarios.push_back("lane_clock_stop");
        scenarios.push_back("clock_stop_resets");
        scenarios.push_back("lane_stop_core_reset");
        scenarios.push_back("core_reset_pairing");
        scenarios.push_back("lane_reset_pairing");
        scenarios.push_back("pairing_trace");
        scenarios.push_back("core_release_phase");
      end
      "ring": begin
        scenarios.push_back("ring_core_reset");
        scenarios.push_back("ring_clock_stop");
        scenarios.push_back("ring_short_reset");
      end
      "format": begin
        scenarios.push_back("config_write");
        scenarios.push_back("valid_gap");
      end
      "backpressure": scenarios.push_back("status_hold");
      default: ;
    endcase

    // a power-up with the clocks stopped comes before the run's own scenarios
    if ($test$plusargs("power_up"))
      scenarios.push_front("power_up");
  endfunction

  // what a scenario leaves unexplained is its own failure, before the next one resets the core
  task automatic close_phase();
    collect();
    foreach (ring_seen[i])
      fail($sformatf("ring packet for 0x%04h in cycle %0d was not expected", ring_seen[i].addr,
                     ring_seen[i].cycle));
    ring_seen.delete();
    if (model.outstanding() > 0)
      fail($sformatf("%0d descriptors and %0d sections never arrived", model.sd_queue.size(),
                     model.eg_queue.size()));
  endtask

  // Each later scenario starts after a core reset at the minimum length, so that it
  // finds the reset state that it would find in a run of its own.
  task automatic run_test();
    foreach (scenarios[i]) begin
      if (i > 0) begin
        close_phase();
        phase_name = scenarios[i];
        note($sformatf("scenario %s", phase_name));
        if (phase_name == "lane_slip")
          core_reset_moving_lanes();
        else
          core_reset_recorded();
      end
      run_scenario(scenarios[i]);
    end
  endtask

  // Lane 2 leads the others by just under half a lane period, the limit at the pins.
  function automatic void take_slip_phases();
    lane_phase = '{1.19, 1.19, 0.02, 1.19};
    latest_phase = 1.19;
  endfunction

  // The lane clocks move to the slip phases inside a core reset, so that the reset
  // rather than the phase step decides where each lane starts.
  task automatic core_reset_moving_lanes();
    branches_running = 1;
    fork
      begin
        core_reset_recorded(20.0);
        branches_running--;
      end
    join_none
    #(1.0);
    take_slip_phases();
    wait (branches_running == 0);
    note($sformatf("lane phases %0.3f %0.3f %0.3f %0.3f ns", lane_phase[0], lane_phase[1], lane_phase[2],
                   lane_phase[3]));
  endtask

  // Each scenario runs in a fork of its own, which Verilator builds as a function of its own.
  // Inlined into one function, the scenarios took the C++ compiler over 20 minutes.
  task automatic run_scenario(string name);
    case (name)
      "workload": fork test_workload(); join
      "latency": fork test_latency(); join
      "reorder": fork test_reorder(); join
      "format": fork test_format(); join
      "resync": fork test_resync(); join
      "pages": fork test_pages(); join
      "short": fork test_short(); join
      "resets": fork test_resets(); join
      "ring": fork test_ring(); join
      "backpressure": fork test_backpressure(); join
      "scrubber": fork test_scrubber(); join
      "reserve": fork test_reserve(); join
      "bypass_owner": fork test_bypass_owner(); join
      "held_contexts": fork test_held_contexts(); join
      "lane_slip": fork test_lane_slip(); join
      "hash_pair": fork test_hash_pair(); join
      "ring_core_reset": fork test_ring_core_reset(); join
      "lane_reset_phase": fork test_lane_reset_phase(); join
      "core_clock_stop": fork test_core_clock_stop(); join
      "lane_clock_stop": fork test_lane_clock_stop(); join
      "config_write": fork test_config_write(); join
      "status_hold": fork test_status_hold(); join
      "clock_stop_resets": fork test_clock_stop_resets(); join
      "lane_clock_slip": fork test_lane_clock_slip(); join
      "lane_stop_core_reset": fork test_lane_stop_core_reset(); join
      "core_reset_pairing": fork test_core_reset_pairing(); join
      "lane_reset_pairing": fork test_lane_reset_pairing(); join
      "overflow_pairing": fork test_overflow_pairing(); join
      "pairing_trace": fork test_pairing_trace(); join
      "core_release_phase": fork test_core_release_phase(); join
      "fragment_rate": fork test_fragment_rate(); join
      "valid_gap": fork test_valid_gap(); join
      "late_lane_frame": fork test_late_lane_frame(); join
      "ring_clock_stop": fork test_ring_clock_stop(); join
      "ring_short_reset": fork test_ring_short_reset(); join
      "power_up": fork test_power_up(); join
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  function automatic real next_tick();
    return LANE_START - LANE_PERIOD / 2 - 0.05 +
           $ceil(($realtime - (LANE_START - LANE_PERIOD / 2 - 0.05)) / LANE_PERIOD + 0.001) * LANE_PERIOD;
  endfunction

  // returns when a frame pushed now starts on words that every lane is certain to take
  task automatic wait_lanes_open();
    while (classify(next_tick()) != KIND_CERTAIN)
      #(next_tick() - $realtime + 0.01);
  endtask

  // sends a frame so that its first word is the first one certain to be taken
  task automatic send_when_open(fhp_frame frame);
    wait_stream_empty();
    wait_lanes_open();
    void'(send(frame));
  endtask

  function automatic real percent(longint part, longint whole);
    return (whole == 0) ? 0.0 : 100.0 * real'(part) / real'(whole);
  endfunction

  // full line rate with a realistic mix; also the activity run for power
  task automatic test_workload();
    real rate;
    real busy;
    wait_lanes_open();
    count_ticks = 1;
    traffic(12000.0, 30, 30, 1, 24);
    wait_stream_empty();
    count_ticks = 0;
    wait_quiet();
    check_counters();
    busy = percent(busy_ticks, counted_ticks);
    rate = percent(model.delivered_bytes, offered_bytes);
    note($sformatf("ingress busy %0.2f%% of %0d lane cycles, %0d of %0d PRB bytes delivered", busy,
                   counted_ticks, model.delivered_bytes, offered_bytes));
    if (busy < 99.0)
      fail($sformatf("offered load was only %0.2f%% of line rate", busy));
    $display("FIGURE line_rate_pct %0.2f", rate);
  endtask

  // one message at a time, ends on every lane and at drifting clock phases
  task automatic test_latency();
    wait_lanes_open();
    measure_latency = 1;
    for (int i = 0; i < 48; i++) begin
      fhp_message parts[$];
      if (i % 3 == 2) begin
        make_fragments(2, 1, 8, parts);
        void'(send_message(parts[0]));
        wait_quiet(2000.0, 40.0);
        void'(send_message(parts[1], rng.range(0, 3)));
      end else begin
        make_fragments(1, 1, 4 + i % 12, parts);
        void'(send_message(parts[0], rng.range(0, 3)));
      end
      wait_quiet(2000.0, 30.0 + rng.range(0, 5));
    end
    measure_latency = 0;
    note($sformatf("%0d latency samples, worst %0.3f ns", latency_samples.size(), latency_worst));
    if (latency_samples.size() != 48)
      fail($sformatf("%0d latency samples, expected 48", latency_samples.size()));
    if (latency_worst > 24.0)
      fail($sformatf("latency %0.3f ns exceeds 24 ns", latency_worst));
    check_counters();
    $display("FIGURE latency_ns %0.3f", latency_worst);
  endtask

  function automatic fhp_message fragment(bit [15:0] pc_id, bit [7:0] seq_id, int subseq, bit last,
                                          int sections = 1, int prbs = 3);
    fhp_message message;
    message = new(pc_id, seq_id, subseq, last);
    message.randomize_application(rng);
    for (int i = 0; i < sections; i++)
      void'(message.add_section(rng, 12'(16 * subseq + i), 10'(i), 8'(prbs), 9, 1));
    return message;
  endfunction

  // both slots of every pair opened, dropped as late and opened again
  // Each group of eight pairs is opened again with egress held, so that a copy of each
  // completing fragment meets a complete context.
  task automatic sweep_slots();
    for (int group = 0; group < 128; group += 8) begin
      for (int pair = group; pair < group + 8; pair++) begin
        bit [7:0] seq_low;
        bit [7:0] seq_high;
        seq_low = 8'(2 * pair) ^ 8'h61;
        seq_high = 8'(2 * pair + 1) ^ 8'h62;
        void'(send_message(fragment(16'h6100, seq_low, 0, 0, 1, 2)));
        void'(send(single_frame(one_message(1, 9, 1, 1))));
        void'(send_message(fragment(16'h6200, seq_high, 0, 0, 1, 2)));
        void'(send(single_frame(one_message(1, 9, 1, 1))));
        void'(send_message(fragment(16'h6100, seq_low, 2, 0, 1, 5)));
        void'(send_message(fragment(16'h6200, seq_high, 2, 0, 1, 5)));
        void'(send_message(fragment(16'h6100, seq_low, 1, 1, 1, 2)));
        void'(send_message(fragment(16'h6200, seq_high, 1, 1, 1, 2)));
        while (stream.size() > 24)
          @(posedge core_clk);
      end
      wait_stream_empty();
      eg_ready_percent = 0;
      sd_ready_percent = 0;
      model.egress_held = 1;
      for (int pair = group; pair < group + 8; pair++) begin
        bit [7:0] seq_low;
        bit [7:0] seq_high;
        fhp_message closing_low;
        fhp_message closing_high;
        seq_low = 8'(2 * pair) ^ 8'h61;
        seq_high = 8'(2 * pair + 1) ^ 8'h62;
        closing_low = fragment(16'h6100, seq_low, 1, 1, 1, 2);
        closing_high = fragment(16'h6200, seq_high, 1, 1, 1, 2);
        void'(send_message(fragment(16'h6100, seq_low, 0, 0, 1, 2)));
        void'(send_message(fragment(16'h6200, seq_high, 0, 0, 1, 2)));
        void'(send_message(closing_low));
        void'(send_message(closing_high));
        void'(send_message(closing_low));
        void'(send_message(closing_high));
      end
      wait_stream_empty();
      #(100.0);
      model.egress_held = 0;
      eg_ready_percent = 100;
      sd_ready_percent = 100;
    end
    wait_quiet(4000.0);
  endtask

  // every last subsequence, complete and with a late fragment that does not arrive last
  task automatic sweep_last_subseq();
    for (int last = 1; last < 32; last++)
      for (int late = 0; late < 2; late++) begin
        fhp_message parts[$];
        bit [15:0] pc_id;
        bit [7:0] seq_id;
        if (late && last == 31)
          break;
        next_key(pc_id, seq_id);
        for (int subseq = 0; subseq <= last; subseq++)
          parts.push_back(fragment(pc_id, seq_id, subseq, subseq == last, 1, 2));
        if (late)
          parts.push_back(fragment(pc_id, seq_id, rng.range(last + 1, 31), 0, 1, 2));
        shuffle(parts);
        if (late && parts[$].subseq > last) begin
          fhp_message held;
          held = parts[$];
          parts[$] = parts[0];
          parts[0] = held;
        end
        wait_stream_empty();
        wait_free_pages(34);
        foreach (parts[i])
          void'(send_message(parts[i]));
      end
    wait_quiet(4000.0);
  endtask

  // out of order, duplicate, late and timed-out fragments, and slot-pair collisions
  task automatic test_reorder();
    fhp_message message;
    wait_lanes_open();
    sweep_slots();
    sweep_last_subseq();
    check_counters();
    register_write(ADDR_TIMEOUT, 40);
    register_write(ADDR_AGE_PRESCALE, 16);
    wait_lanes_open();

    // out of order: 2 (E), 0, 1
    void'(send_message(fragment(16'h3001, 8'h10, 2, 1, 2)));
    void'(send_message(fragment(16'h3001, 8'h10, 0, 0, 1)));
    void'(send_message(fragment(16'h3001, 8'h10, 1, 0, 3)));
    wait_quiet();

    // duplicates before completion: 1, 1, 0, 0, 3 (E), 2
    message = fragment(16'h3002, 8'h20, 1, 0, 2);
    void'(send_message(message));
    void'(send_message(message));
    message = fragment(16'h3002, 8'h20, 0, 0);
    void'(send_message(message));
    void'(send_message(message));
    void'(send_message(fragment(16'h3002, 8'h20, 3, 1)));
    void'(send_message(fragment(16'h3002, 8'h20, 2, 0)));
    wait_quiet();

    // duplicate of a message held at egress, then a copy after it has left
    eg_ready_percent = 0;
    sd_ready_percent = 0;
    model.egress_held = 1;
    #(5 * core_period);
    void'(send_message(fragment(16'h3003, 8'h30, 0, 0, 4)));
    message = fragment(16'h3003, 8'h30, 1, 1, 4);
    void'(send_message(message));
    void'(send_message(message));
    wait_stream_empty();
    #(100.0);
    model.egress_held = 0;
    eg_ready_percent = 100;
    sd_ready_percent = 100;
    wait_quiet();
    void'(send_message(message));
    wait_quiet();

    // late: 0, 3, then 1 with E; a later message in the same slot pair sends its own data
    void'(send_message(fragment(16'h3004, 8'h40, 0, 0)));
    void'(send_message(fragment(16'h3004, 8'h40, 3, 0)));
    void'(send_message(fragment(16'h3004, 8'h40, 1, 1)));
    void'(send_message(fragment(16'h3004, 8'h41, 1, 1)));
    void'(send_message(fragment(16'h3004, 8'h41, 0, 0)));
    wait_quiet();

    // never complete: no E, and a bit above the last with subsequence 0 missing
    void'(send_message(fragment(16'h3005, 8'h50, 0, 0)));
    void'(send_message(fragment(16'h3005, 8'h51, 1, 1)));
    void'(send_message(fragment(16'h3005, 8'h51, 3, 0)));

    // keys 4000/40, 4000/41 and 4001/41 share slots 0 and 1; 4001/40 too
    void'(send_message(fragment(16'h4000, 8'h40, 0, 0)));
    void'(send_message(fragment(16'h4000, 8'h41, 0, 0)));
    void'(send_message(fragment(16'h4001, 8'h41, 0, 0)));
    void'(send_message(fragment(16'h4001, 8'h40, 0, 1)));
    void'(send_message(fragment(16'h4000, 8'h40, 1, 1)));
    wait_quiet();
    void'(send_message(fragment(16'h4000, 8'h41, 1, 1)));
    wait_quiet();
    void'(send_message(fragment(16'h4001, 8'h41, 0, 0)));
    void'(send_message(fragment(16'h4001, 8'h41, 1, 1)));
    wait_quiet();

    // a one-fragment message leaves a context of the same key alone
    void'(send_message(fragment(16'h3006, 8'h60, 1, 0)));
    void'(send_message(fragment(16'h3006, 8'h60, 0, 1)));
    void'(send_message(fragment(16'h3006, 8'h60, 0, 0)));
    void'(send_message(fragment(16'h3006, 8'h60, 2, 1)));
    wait_quiet();

    // the late fragment and collision found by the protocol models, on slots 0x10 and 0x11
    void'(send_message(fragment(16'h0000, 8'h10, 0, 0)));
    void'(send_message(fragment(16'h0000, 8'h10, 2, 0)));
    void'(send_message(fragment(16'h0000, 8'h10, 1, 1)));
    wait_quiet();
    void'(send_message(fragment(16'h0000, 8'h10, 0, 0, 2)));
    void'(send_message(fragment(16'h0000, 8'h10, 1, 1, 2)));
    wait_quiet();
    void'(send_message(fragment(16'h0000, 8'h10, 0, 0)));
    void'(send_message(fragment(16'h0001, 8'h10, 0, 0)));
    void'(send_message(fragment(16'h0000, 8'h11, 0, 0)));
    void'(send_message(fragment(16'h0000, 8'h10, 1, 1)));
    void'(send_message(fragment(16'h0001, 8'h10, 1, 1)));
    wait_quiet();

    // every context left filling times out
    wait_timeouts();
    check_counters();
    clear_counters();
  endtask
  function automatic fhp_message one_message(int sections, int width, int method, int prbs,
                                             bit header_present = 1);
    bit [15:0] pc_id;
    bit [7:0] seq_id;
    fhp_message message;
    next_key(pc_id, seq_id);
    message = new(pc_id, seq_id, 0, 1);
    message.randomize_application(rng);
    message.comp_hdr_present = header_present;
    for (int i = 0; i < sections; i++)
      void'(message.add_section(rng, 12'(rng.range(0, 4095)), 10'(rng.range(0, 100)), 8'(prbs), width, method));
    return message;
  endfunction

  function automatic fhp_frame single_frame(fhp_message message);
    fhp_frame frame;
    frame = new();
    frame.add(message);
    return frame;
  endfunction

  // a section of at least 22 data bytes, to stay at line rate, with a given last beat
  function automatic void section_with_tail(int tail, output int prbs, output int width, output int method);
    for (int count = 1; count <= 32; count++)
      for (int bits = 1; bits <= 16; bits++)
        for (int kind = 0; kind < 2; kind++)
          if (count * prb_size(bits % 16, kind) >= 22 && (count * prb_size(bits % 16, kind) - 1) % 32 + 1 == tail) begin
            prbs = count;
            width = bits % 16;
            method = kind;
            return;
          end
    prbs = 1;
    width = 9;
    method = 1;
  endfunction

  // a one-section message of at least 44 bytes whose length modulo 32 is given
  function automatic fhp_message message_of_length(int residue);
    for (int count = 1; count <= 8; count++)
      for (int bits = 1; bits <= 16; bits++)
        for (int kind = 0; kind < 2; kind++)
          if (18 + count * prb_size(bits % 16, kind) >= 44 && (18 + count * prb_size(bits % 16, kind)) % 32 == residue)
            return one_message(1, bits % 16, kind, count);
    return one_message(1, 9, 1, 1);
  endfunction

  // format errors, section encodings and concatenation
  task automatic test_format();
    fhp_message message;
    fhp_frame frame;
    int frame_ends[5];
    frame_ends = '{5, 14, 23, 29, 32};
    wait_lanes_open();

    // header errors, each followed in its frame by a good message
    for (int i = 0; i < 7; i++) begin
      frame = new();
      message = one_message(2, 9, 1, 2);
      case (i)
        0: message.revision = 2;
        1: message.revision = 0;
        2: message.message_type = 1;
        3: begin message.subseq = 32; message.last = 0; end
        4: message.subseq = 127;
        5: message.payload_size = 13;
        default: message.payload_size = 8;
      endcase
      frame.add(message);
      if (i < 5)
        frame.add(one_message(1, 14, 1, 4));
      void'(send(frame));
    end

    // subsequence above 31 in a later fragment, and a short payload there
    message = fragment(16'h5001, 8'h01, 33, 1);
    void'(send_message(message));
    message = fragment(16'h5001, 8'h02, 1, 1);
    message.payload_size = 9;
    void'(send_message(message));

    // section errors, each followed by a good message, alone and behind messages of 1 to 4 PRBs
    for (int i = 0; i < 45; i++) begin
      frame = new();
      if (i >= 9)
        frame.add(one_message(1, 9, 1, i / 9));
      message = one_message(3, 9, 1, 2);
      case (i % 9)
        0: message.payload_size = message.natural_size() - 5;
        1: message.payload_size = message.natural_size() - 4 - 10;
        2: message.tail = {8'h00, 8'h00};
        3: message.tail = {8'h01, 8'h20, 8'h00, 8'h05, 8'h91, 8'h00};
        4: message.sections[1].comp_hdr = 8'h94;
        5: message.sections[2].comp_hdr = 8'h9f;
        6: begin message.sections[0].num_prb = 0; message.sections[0].start_prb = 273; end
        7: begin message.sections[0].num_prb = 0; message.sections[0].start_prb = 600; end
        default: message.sections[1].num_prb = 200;
      endcase
      frame.add(message);
      if (i % 9 != 1)
        frame.add(one_message(1, 9, 1, 3));
      void'(send(frame));
    end

    // errors in the first section of a message that starts at byte 52, right behind the
    // last fragment of a context in the same frame
    for (int i = 0; i < 5; i++) begin
      bit [15:0] pc_id;
      bit [7:0] seq_id;
      fhp_message closing;
      next_key(pc_id, seq_id);
      void'(send_message(fragment(pc_id, seq_id, 0, 0, 1, 1)));
      closing = new(pc_id, seq_id, 1, 1);
      void'(closing.add_section(rng, 1, 0, 1, 12, 1));
      frame = new();
      frame.add(closing);
      message = one_message(2, 9, 1, 2);
      case (i)
        0: message.sections[0].comp_hdr = 8'h94;
        1: begin message.sections[0].num_prb = 0; message.sections[0].start_prb = 273; end
        2: message.sections[0].num_prb = 200;
        3: frame.bad_word = 2;
        default: frame.truncate = 52 + 12 + 3;
      endcase
      frame.add(message);
      if (i < 3)
        frame.add(one_message(1, 9, 1, 3));
      void'(send(frame));
    end

    // truncated frames: in a section, in the transport header, in the application header
    frame = single_frame(one_message(2, 9, 1, 3));
    frame.truncate = 70;
    void'(send(frame));
    frame = single_frame(one_message(1, 9, 1, 3));
    frame.truncate = 6;
    void'(send(frame));
    frame = single_frame(one_message(1, 9, 1, 3));
    frame.truncate = 10;
    void'(send(frame));

    // frames one or two bytes short of their message, ending on each lane and on a full word
    foreach (frame_ends[k])
      for (int cut = 1; cut <= 2; cut++) begin
        frame = single_frame(message_of_length((frame_ends[k] + cut) % 32));
        frame.truncate = frame.messages[0].natural_size() - cut;
        void'(send(frame));
      end

    // last beats of every length from 1 to 32 bytes
    for (int tail = 1; tail <= 32; tail += 8) begin
      message = one_message(0, 9, 1, 1);
      for (int i = 0; i < 8; i++) begin
        int prbs;
        int width;
        int method;
        section_with_tail(tail + i, prbs, width, method);
        void'(message.add_section(rng, 12'(tail + i), 10'(i), 8'(prbs), width, method));
      end
      void'(send(single_frame(message)));
    end

    // 255 sections pass and 256 fail, at 30 bytes each to stay at line rate
    void'(send(single_frame(one_message(255, 8, 0, 1))));
    void'(send(single_frame(one_message(256, 8, 0, 1))));

    // all PRBs of the carrier, 14-bit BFP, uncompressed and method 2 in one message
    message = one_message(0, 9, 1, 1);
    void'(message.add_section(rng, 1, 0, 0, 9, 1));
    void'(message.add_section(rng, 2, 0, 4, 14, 1));
    void'(message.add_section(rng, 3, 10, 3, 9, 1));
    void'(message.add_section(rng, 4, 20, 2, 0, 0));
    void'(message.add_section(rng, 5, 30, 5, 12, 2));
    void'(message.add_section(rng, 6, 260, 0, 9, 1));
    void'(send(single_frame(message)));

    // payload sizes of every remainder modulo 4, concatenated, and trailing bytes after C = 0
    for (int i = 0; i < 6; i++) begin
      frame = new();
      for (int j = 0; j < 4 + i % 3; j++) begin
        case ((i + j) % 4)
          0: message = one_message(1, 9, 1, 1);
          1: message = one_message(1, 9, 0, 1);
          2: message = one_message(1, 8, 1, 1);
          default: message = one_message(1, 10, 0, 1);
        endcase
        void'(message.add_section(rng, 7, 0, 8'(1 + j), 14, 1));
        frame.add(message);
      end
      if (i == 3)
        frame.messages[$].concatenated = 1;
      if (i == 4)
        frame.trailer = {8'h10, 8'h00, 8'h00, 8'h40, 8'h55};
      if (i == 5) begin
        frame.messages[$].concatenated = 1;
        frame.trailer = {8'h00, 8'h00, 8'h00};
      end
      void'(send(frame));
    end
    wait_quiet();
    check_counters();

    // bad words: inside a message, in the second of two, after the last, on every lane
    for (int lane = 0; lane < 4; lane++) begin
      frame = new();
      frame.add(one_message(1, 9, 1, 3));
      frame.add(one_message(2, 9, 1, 6));
      frame.bad_lane = lane;
      frame.bad_word = (lane == 3) ? 15 : ((lane == 2) ? 5 : lane + 1);
      for (int i = 0; i < 40; i++)
        frame.trailer.push_back(8'h33);
      void'(send(frame));
    end

    // bad word at the headers of a second message starting at byte 64, 60 or 56
    for (int width = 12; width <= 14; width++) begin
      frame = new();
      frame.add(one_message(1, width, 1, 1));
      frame.add(one_message(2, 9, 1, 3));
      frame.bad_word = 2;
      frame.bad_lane = width - 12;
      void'(send(frame));
    end
    bad_word_followers();
    wait_quiet();

    // the carrier size and compression from configuration, sampled per fragment
    register_write(ADDR_CARRIER_PRBS, 100);
    message = one_message(0, 9, 1, 1);
    void'(message.add_section(rng, 1, 30, 0, 9, 1, 100));
    void'(message.add_section(rng, 2, 99, 0, 14, 1, 100));
    void'(send(single_frame(message)));
    message = one_message(0, 9, 1, 1);
    void'(message.add_section(rng, 3, 100, 0, 9, 1, 100));
    void'(send(single_frame(message)));
    message = one_message(0, 9, 1, 1);
    void'(message.add_section(rng, 4, 0, 0, 12, 1, 100));
    void'(send(single_frame(message)));
    wait_quiet();
    register_write(ADDR_CARRIER_PRBS, 273);
    register_write(ADDR_COMPRESSION, 32'h000);
    void'(send(single_frame(one_message(3, 0, 0, 2, 0))));
    wait_quiet();
    register_write(ADDR_COMPRESSION, 32'h01b);
    void'(send(single_frame(one_message(4, 11, 1, 1, 0))));
    frame = new();
    frame.add(one_message(1, 11, 1, 1, 0));
    frame.add(one_message(2, 11, 1, 2, 0));
    frame.add(one_message(1, 11, 1, 3, 0));
    void'(send(frame));
    wait_quiet();
    register_write(ADDR_COMPRESSION, 32'h034);
    void'(send(single_frame(one_message(2, 4, 3, 5, 0))));
    wait_quiet();
    register_write(ADDR_COMPRESSION, 32'h119);
    wait_quiet();
    check_counters();
  endtask

  // A message that reaches into the first bad word is dropped for it, and the message after
  // it starts inside that word, wholly inside it or reaching past it. The same follows a
  // message dropped for a format error in its header or its first section. Only the first
  // message of each frame is counted.
  task automatic bad_word_followers();
    for (int kind = 0; kind < 4; kind++)
      for (int lane = 0; lane < 4; lane++) begin
        fhp_frame frame;
        fhp_message leading;
        byte unsigned bytes[$];
        frame = new();
        case (kind)
          0: leading = message_of_length(4 + 4 * (lane % 2));
          1: leading = message_of_length(16 + 4 * lane);
          2: begin
            leading = message_of_length(4 + 4 * (lane % 2));
            leading.revision = 2;
          end
          default: begin
            leading = one_message(2, 9, 1, 2 + 2 * lane);
            leading.sections[0].comp_hdr = 8'h94;
          end
        endcase
        frame.add(leading);

        // a 21-byte message fits inside the word behind one that ends at byte 4 or 8 of it
        if (kind == 1)
          frame.add(one_message(1, 9, 1, 2));
        else
          frame.add(one_message(1, 1, 0, 1));
        frame.add(one_message(1, 9, 1, 1));
        frame.build(bytes);
        frame.bad_word = (leading.natural_size() - 1) / 32;
        frame.bad_lane = lane;
        if (leading.natural_size() % 32 == 0 || frame.bad_word < 1)
          fail($sformatf("bad-word follower of kind %0d does not start inside the word", kind));
        void'(send(frame));
      end
  endtask

  // configuration writes while fragments are parsed

  localparam int CONFIG_CARRIER = 0;
  localparam int CONFIG_COMPRESSION = 1;
  localparam int CONFIG_CONTROL = 2;
  localparam real CONFIG_WINDOW_NS = 2 * RING_PERIOD;

  int config_counts[3];
  int config_write_inside;
  real config_new_closest;
  real config_old_closest;

  // A zero-count section from PRB carrier - 2 has two PRBs at that carrier size and one at a
  // carrier size one lower, where the last 28 bytes read as a 1-PRB section at 7 bits. Either
  // way the message parses whole, and the first descriptor tells which size was used.
  function automatic void add_carrier_section(fhp_message message, bit [11:0] section_id, int carrier);
    fhp_section section;
    bit [11:0] inner_id;
    section = message.add_section(rng, section_id, 10'(carrier - 2), 8'd0, 9, 1, carrier);
    inner_id = section_id ^ 12'h800;
    section.data[28] = inner_id[11:4];
    section.data[29] = {inner_id[3:0], 2'(rng.next()), 2'b00};
    section.data[30] = 8'(rng.range(0, 200));
    section.data[31] = 8'd1;
    section.data[32] = 8'h71;
    section.data[33] = 8'(rng.next());
  endfunction

  // Without the compression header, 8 PRBs at 9 bits are 224 bytes, and at 7 bits 176 bytes
  // followed by a 2-PRB section of 48 bytes.
  function automatic void add_width_section(fhp_message message, bit [11:0] section_id);
    fhp_section section;
    bit [11:0] inner_id;
    section = message.add_section(rng, section_id, 10'(rng.range(0, 200)), 8'd8, 9, 1);
    inner_id = section_id ^ 12'h800;
    section.data[176] = inner_id[11:4];
    section.data[177] = {inner_id[3:0], 2'(rng.next()), 2'b00};
    section.data[178] = 8'(rng.range(0, 200));
    section.data[179] = 8'd2;
  endfunction

  // one-fragment messages of 3 to 11 sections, two to a frame at times
  function automatic fhp_frame config_frame(int kind, int carrier);
    fhp_frame frame;
    frame = new();
    if (kind == CONFIG_CONTROL) begin
      frame.add(one_message(2, 9, 1, rng.range(1, 3)));
      return frame;
    end
    for (int count = rng.range(1, 2); count > 0; count--) begin
      fhp_message message;
      bit [15:0] pc_id;
      bit [7:0] seq_id;
      next_key(pc_id, seq_id);
      message = new(pc_id, seq_id, 0, 1);
      message.randomize_application(rng);
      if (kind == CONFIG_CARRIER) begin
        add_carrier_section(message, 12'(rng.range(0, 2047)), carrier);
        for (int i = rng.range(4, 9); i > 0; i--) begin
          int width;
          int method;
          pick_compression(width, method);
          void'(message.add_section(rng, 12'(rng.range(0, 2047)), 10'(rng.range(0, 90)),
                                    8'(rng.range(2, 6)), width, method, carrier));
        end
        add_carrier_section(message, 12'(rng.range(0, 2047)), carrier);
      end else begin
        message.comp_hdr_present = 0;
        for (int i = rng.range(3, 5); i > 0; i--)
          add_width_section(message, 12'(rng.range(0, 2047)));
      end
      frame.add(message);
    end
    return frame;
  endfunction

  function automatic void message_starts(fhp_frame frame, output int starts[$]);
    int offset;
    starts.delete();
    offset = 0;
    foreach (frame.messages[i]) begin
      starts.push_back(offset);
      offset = (offset + frame.messages[i].natural_size() + 3) / 4 * 4;
    end
  endfunction

  function automatic real byte_capture(real frame_tick, int index);
    return frame_tick + (index / 32) * LANE_PERIOD + 0.05 + LANE_PERIOD / 2 + lane_phase[(index % 32) / 8];
  endfunction

  function automatic int config_decision(real capture, real sample_edge);
    if (capture > sample_edge)
      return PLAN_NEW;
    if (capture <= sample_edge - CONFIG_WINDOW_NS)
      return PLAN_OLD;
    return PLAN_EITHER;
  endfunction

  // Eight or more frames back to back, and a write whose request the node samples on a ring
  // edge chosen against the middle message. Its first byte is captured within one lane period
  // after the edge, just before the old-value bound, within one lane period before the edge
  // or about half the window before it, by round. The first frame waits up to nine lane
  // periods to line them up.
  task automatic config_round(int kind, int round);
    fhp_frame frames[$];
    int starts[$][$];
    real ticks[$];
    int serials[$];
    int address;
    bit [31:0] value;
    bit [31:0] answer;
    bit failed;
    real sample_edge;
    real lead;
    int carrier;
    int gap;
    int target;
    int total;
    int lost_before;
    int either_before;
    parse_config_t old_values;
    parse_config_t new_values;

    old_values = model.parse_config();
    new_values = old_values;
    case (kind)
      CONFIG_CARRIER: begin
        address = ADDR_CARRIER_PRBS;
        new_values.carrier_prbs = 199 - old_values.carrier_prbs;
        value = new_values.carrier_prbs;
      end
      CONFIG_COMPRESSION: begin
        address = ADDR_COMPRESSION;
        new_values.iq_width = 16 - old_values.iq_width;
        value = {23'd0, new_values.comp_hdr_present, 4'(new_values.comp_method), 4'(new_values.iq_width)};
      end
      default: begin
        address = ADDR_CONTROL;
        new_values.enable = !old_values.enable;
        value = new_values.enable;
      end
    endcase

    carrier = (old_values.carrier_prbs > new_values.carrier_prbs) ? old_values.carrier_prbs : new_values.carrier_prbs;
    total = 0;
    for (int i = 0; i < ((kind == CONFIG_CONTROL) ? 16 : 8); i++) begin
      int offsets[$];
      frames.push_back(config_frame(kind, carrier));
      message_starts(frames[i], offsets);
      starts.push_back(offsets);
      total += offsets.size();
    end
    target = total / 2;

    case (round % 4)
      0: lead = -LANE_PERIOD;
      1: lead = CONFIG_WINDOW_NS;
      2: lead = 0.0;
      default: lead = CONFIG_WINDOW_NS / 2;
    endcase
    wait_stream_empty();
    wait_lanes_open();
    sample_edge = 0.0;
    for (gap = 0; gap < 10; gap++) begin
      real tick;
      real capture;
      int index;
      ticks.delete();
      tick = next_tick() + gap * LANE_PERIOD;
      index = 0;
      capture = 0.0;
      foreach (frames[i]) begin
        ticks.push_back(tick);
        for (int j = 0; j < starts[i].size(); j++) begin
          if (index == target)
            capture = byte_capture(tick, starts[i][j]);
          index++;
        end
        tick += frames[i].words() * LANE_PERIOD;
      end
      sample_edge = ring_edge_after(capture + lead - 0.001, 1);
      if (sample_edge - capture - lead < LANE_PERIOD)
        break;
    end
    if (gap == 10 || sample_edge - RING_PERIOD / 2 - 1.0 < $realtime + 2 * LANE_PERIOD) begin
      fail($sformatf("configuration round %0d found no ring edge for its target", round));
      return;
    end

    // the plan, then the frames, in the same time step
    model.plan_before = old_values;
    model.plan_after = new_values;
    foreach (frames[i]) begin
      serials.push_back(send(frames[i], (i == 0) ? gap : 0));
      model.frame_plan[serials[i]] = PLAN_OLD;
      for (int j = 0; j < starts[i].size(); j++) begin
        real first;
        real last;
        int decision;
        first = byte_capture(ticks[i], starts[i][j]);
        last = byte_capture(ticks[i], starts[i][j] + frames[i].messages[j].natural_size() - 1);
        decision = config_decision(first, sample_edge);
        config_counts[decision]++;
        if (kind == CONFIG_CONTROL)
          model.frame_plan[serials[i]] = decision;
        else
          model.plan_message(serials[i], starts[i][j], decision);
        if (decision == PLAN_OLD && kind != CONFIG_CONTROL && last > sample_edge + 4 * core_period)
          config_write_inside++;
        if (decision == PLAN_NEW && first - sample_edge < config_new_closest)
          config_new_closest = first - sample_edge;
        if (decision == PLAN_OLD && sample_edge - first < config_old_closest)
          config_old_closest = sample_edge - first;
      end
    end
    lost_before = model.lost_messages;
    either_before = model.either_messages;

    ring_access_at(sample_edge, 1, address, value, answer);
    model.register_write(address, value, failed);
    wait_quiet();
    if (kind != CONFIG_CONTROL && model.lost_messages - lost_before != model.either_messages - either_before)
      fail($sformatf("%0d copies lost for %0d fragments that may use either value, one each expected",
                     model.lost_messages - lost_before, model.either_messages - either_before));
  endtask

  // CARRIER_PRBS, COMPRESSION and CONTROL written while long fragments arrive back to back,
  // then TIMEOUT lowered under open contexts
  task automatic test_config_write();
    bit [15:0] pc_id;
    bit [7:0] seq_id;
    config_counts = '{0, 0, 0};
    config_write_inside = 0;
    config_new_closest = FOREVER;
    config_old_closest = FOREVER;
    wait_lanes_open();
    ready_coupling = 1;
    register_write(ADDR_CARRIER_PRBS, 100);
    for (int round = 0; round < 8; round++)
      config_round(CONFIG_CARRIER, round);
    register_write(ADDR_CARRIER_PRBS, 273);
    register_write(ADDR_COMPRESSION, 32'h019);
    for (int round = 0; round < 8; round++)
      config_round(CONFIG_COMPRESSION, round);
    register_write(ADDR_COMPRESSION, 32'h119);
    for (int round = 0; round < 4; round++)
      config_round(CONFIG_CONTROL, round);
    ready_coupling = 0;
    check_counters();
    note($sformatf("%0d fragments or frames with the old value, %0d with either, %0d with the new",
                   config_counts[PLAN_OLD], config_counts[PLAN_EITHER], config_counts[PLAN_NEW]));
    note($sformatf("%0d old fragments with the write inside them; new value %0.3f ns after the edge, old %0.3f ns before it",
                   config_write_inside, config_new_closest, config_old_closest));
    if (config_write_inside == 0 || config_new_closest > LANE_PERIOD ||
        config_old_closest > CONFIG_WINDOW_NS + LANE_PERIOD)
      fail("the configuration rounds missed a bound of the window");

    // a lower TIMEOUT frees contexts that are already older, at the scrubber's next visit
    register_write(ADDR_AGE_PRESCALE, 16);
    register_write(ADDR_TIMEOUT, 512);
    for (int i = 0; i < 4; i++) begin
      next_key(pc_id, seq_id);
      void'(send_message(fragment(pc_id, seq_id, 0, 0)));
    end
    wait_quiet();
    #(1000.0);
    check_counters();
    register_write(ADDR_TIMEOUT, 8);
    #(4096 * core_period + 300.0);
    check_counters();
    register_write(ADDR_TIMEOUT, 256);
    register_write(ADDR_AGE_PRESCALE, 1000);
  endtask

  // A start word that paired lanes disagree on loses its frame whole, so only RESYNCS counts it.
  task automatic paired_start_disagreement();
    bit [7:0] flips[4];
    flips = '{8'h04, 8'h40, 8'h02, 8'h04};
    mark_lane_counts();
    for (int round = 0; round < 4; round++) begin
      fhp_frame frame;
      int serial;
      send_when_open(single_frame(one_message(1, 9, 1, 2)));
      wait_quiet();
      frame = single_frame(one_message(1, 9, 1, 3));
      frame.flip_word = 0;
      frame.flip_lane = round;
      frame.flip_ctrl = flips[round];
      serial = next_frame_serial;
      send_absent(frame);
      void'(send(single_frame(one_message(1, 9, 1, 2)), 20));
      wait_started(serial);
      if ($realtime >= paired_from)
        expected_resyncs++;
      paired_from = FOREVER;
      wait_quiet();
    end
    expect_lane_counts("four start words that paired lanes disagree on", 0, 0, 4, 0);
  endtask

  // waits for a frame to start
  task automatic wait_started(int serial);
    while (!frame_start.exists(serial))
      @(posedge core_clk);
  endtask

  // lane resynchronization after a lane reset and after an overflow
  task automatic test_resync();
    int first;
    real storm_end;
    wait_lanes_open();

    // two-word frames back to back; lane 2 is reset while the others hold frame B
    first = next_frame_serial;
    for (int i = 0; i < 60; i++)
      void'(send(single_frame(one_message(1, 9, 1, 1))));
    wait_started(first + 20);
    @(negedge lane_clock[2]);
    lane_reset(2);
    wait_quiet();

    // each lane reset at eight points of its clock period under two-word frames
    background_pairs(4200.0);
    for (int lane = 0; lane < 4; lane++)
      for (int step = 0; step < 8; step++) begin
        real edge_time;
        #(120.0);
        edge_time = lane_edge_after(lane, $realtime + 3.0, 1);
        #(edge_time - 0.15 - 0.29 * step - $realtime);
        lane_reset(lane);
      end
    wait_background();
    wait_quiet();

    // lane disagreement while paired, then in two start words while resynchronizing
    mark_lane_counts();
    for (int round = 0; round < 2; round++) begin
      fhp_frame frame;
      int serial;
      send_when_open(single_frame(one_message(1, 9, 1, 2)));
      wait_quiet();
      frame = single_frame(one_message(1, 9, 1, 3));
      frame.flip_word = 2;
      frame.flip_lane = 1 + round;
      frame.flip_ctrl = 8'h10;
      serial = send(frame);
      frame = single_frame(one_message(1, 9, 1, 3));
      frame.flip_word = 0;
      frame.flip_lane = 3 - round;
      frame.flip_ctrl = 8'h40;
      send_absent(frame, 4);
      frame = single_frame(one_message(1, 9, 1, 3));
      frame.flip_word = 0;
      frame.flip_lane = 2 * round;
      frame.flip_ctrl = 8'h04;
      send_absent(frame, 4);
      void'(send(single_frame(one_message(1, 9, 1, 2)), 20));
      wait_started(serial);
      if ($realtime >= paired_from)
        expected_resyncs++;
      paired_from = FOREVER;
      wait_quiet();
    end
    expect_lane_counts("two disagreements and four start words discarded while resynchronizing", 0, 0, 2, 0);
    paired_start_disagreement();

    // a frame of 255 nine-byte sections stalls the walker far longer than the FIFOs absorb
    force_optional = 1;
    first = send(single_frame(one_message(255, 1, 0, 1)));
    wait_started(first);
    if ($realtime >= paired_from)
      expected_resyncs++;
    paired_from = FOREVER;
    for (int i = 0; i < 212; i++)
      void'(send(single_frame(one_message(1, 9, 1, 1))));
    force_optional = 0;
    for (int i = 0; i < 40; i++)
      void'(send(single_frame(one_message(1, 9, 1, 1))));
    wait_quiet(20000.0);
    check_counters(1, 1);
    clear_counters();
  endtask

  // the page reserve and page exhaustion
  task automatic test_pages();
    bit [15:0] pc_ids[$];
    bit [7:0] seq_ids[$];
    fhp_message message;
    wait_lanes_open();

    // first fragments of 64 messages before any second: 47 open a context, 17 are refused
    for (int i = 0; i < 64; i++) begin
      bit [15:0] pc_id;
      bit [7:0] seq_id;
      next_key(pc_id, seq_id);
      pc_ids.push_back(pc_id);
      seq_ids.push_back(seq_id);
      void'(send_message(fragment(pc_id, seq_id, 0, 0)));
    end
    wait_quiet();
    check_counters();

    // a continuing fragment of 18 pages runs out while it is written; a new message is refused
    message = new(pc_ids[0], seq_ids[0], 1, 0);
    void'(message.add_section(rng, 1, 0, 0, 9, 1));
    void'(message.add_section(rng, 2, 0, 46, 9, 1));
    void'(send_message(message));
    void'(send(single_frame(one_message(1, 9, 1, 2))));
    wait_quiet();
    check_counters();

    // second fragments one at a time, each after the previous message has left
    for (int i = 0; i < 64; i++) begin
      void'(send_message(fragment(pc_ids[i], seq_ids[i], 1, 1)));
      wait_quiet();
    end
    for (int i = 47; i < 64; i++) begin
      void'(send_message(fragment(pc_ids[i], seq_ids[i], 0, 0)));
      wait_quiet();
    end
    check_counters();

    // subsequences 1 and 2 of eight messages before any 0, four pages each
    pc_ids.delete();
    seq_ids.delete();
    for (int i = 0; i < 8; i++) begin
      bit [15:0] pc_id;
      bit [7:0] seq_id;
      next_key(pc_id, seq_id);
      pc_ids.push_back(pc_id);
      seq_ids.push_back(seq_id);
      void'(send_message(fragment(pc_id, seq_id, 1, 0, 1, 55)));
      void'(send_message(fragment(pc_id, seq_id, 2, 1, 1, 55)));
    end
    wait_quiet();
    check_counters();
    for (int i = 0; i < 8; i++) begin
      void'(send_message(fragment(pc_ids[i], seq_ids[i], 0, 0)));
      wait_quiet();
    end
    for (int i = 6; i < 8; i++) begin
      void'(send_message(fragment(pc_ids[i], seq_ids[i], 1, 0, 1, 55)));
      void'(send_message(fragment(pc_ids[i], seq_ids[i], 2, 1, 1, 55)));
      wait_quiet();
    end
    check_counters();

    // one-page fragments after three open contexts, twice with another layout, then
    // two-page fragments after one and after two open contexts
    fill_buffer('{3, 4, 5, 6, 7, 8, 8, 7, 6, 4, 3}, 3, 1);
    fill_buffer('{8, 3, 7, 4, 6, 5, 5, 6, 4, 7, 3, 3}, 3, 1);
    fill_buffer('{3, 4, 5, 6, 7, 6}, 1, 19);
    fill_buffer('{6, 7, 6, 5, 4, 3}, 2, 19);
    clear_counters();
  endtask

  // waits until the model has seen enough messages leave to free a number of pages
  task automatic wait_free_pages(int pages, real limit_ns = 4000.0);
    real give_up;
    give_up = $realtime + limit_ns;
    while (model.free_pages < pages && $realtime < give_up)
      @(posedge core_clk);
    if (model.free_pages < pages)
      fail($sformatf("only %0d pages free after %0.0f ns", model.free_pages, limit_ns));
  endtask

  function automatic void shuffle(ref fhp_message parts[$]);
    for (int i = parts.size() - 1; i > 0; i--) begin
      int j;
      fhp_message held;
      j = rng.range(0, i);
      held = parts[i];
      parts[i] = parts[j];
      parts[j] = held;
    end
  endfunction

  // messages of 3 to 8 fragments sent round robin while egress is held, then pages
  // handed out again to the open contexts
  // One-PRB fragments are two words long so that they end before their decision, and a
  // gap word keeps the lanes from falling behind at that size.
  task automatic fill_buffer(int counts[$], int open_contexts, int prbs);
    fhp_message grid[16][8];
    fhp_message holders[$];
    bit [15:0] pc_id;
    bit [7:0] seq_id;
    bit [31:0] status;
    wait_lanes_open();
    eg_ready_percent = 0;
    sd_ready_percent = 0;
    model.egress_held = 1;
    #(5 * core_period);

    for (int h = 0; h < open_contexts; h++) begin
      next_key(pc_id, seq_id);
      holders.push_back(fragment(pc_id, seq_id, 1, 1, 1, 1));
      void'(send_message(fragment(pc_id, seq_id, 0, 0, 1, 1), 1));
    end
    foreach (counts[m]) begin
      fhp_message parts[$];
      next_key(pc_id, seq_id);
      for (int subseq = 0; subseq < counts[m]; subseq++)
        parts.push_back(fragment(pc_id, seq_id, subseq, subseq == counts[m] - 1, 1, prbs));
      shuffle(parts);
      foreach (parts[r])
        grid[m][r] = parts[r];
    end
    for (int r = 0; r < 8; r++)
      foreach (counts[m])
        if (r < counts[m])
          void'(send_message(grid[m][r], 1));
    wait_stream_empty();
    #(300.0);
    register_read(ADDR_STATUS, status);

    model.egress_held = 0;
    eg_ready_percent = 100;
    sd_ready_percent = 100;
    wait_free_pages(8);
    foreach (holders[h])
      void'(send_message(holders[h]));
    wait_quiet();
    check_counters();
  endtask

  // keeps the stream full of frames from a generator for a time
  task automatic short_traffic(real duration_ns, int kind);
    real stop;
    stop = $realtime + duration_ns;
    while ($realtime < stop) begin
      fhp_frame frame;
      if (stream.size() >= 2) begin
        @(posedge core_clk);
        continue;
      end
      frame = new();
      case (kind)
        0: frame.add(one_message(rng.range(20, 40), 11, 1, 1, 0));
        1: begin
          int count;
          count = rng.range(1, 40);
          for (int i = 0; i < count; i++)
            frame.add(one_message(1, 9, 1, 1, 0));
        end
        2: begin
          fhp_message parts[$];
          bit [15:0] pc_id;
          bit [7:0] seq_id;
          next_key(pc_id, seq_id);
          for (int subseq = 0; subseq < 2; subseq++) begin
            fhp_message part;
            part = new(pc_id, seq_id, subseq, subseq == 1);
            part.randomize_application(rng);
            part.comp_hdr_present = 0;
            void'(part.add_section(rng, 1, 0, 1, 9, 1));
            void'(part.add_section(rng, 2, 1, 1, 9, 1));
            parts.push_back(part);
          end
          frame.add(parts[0]);
          void'(send(frame));
          frame = new();
          frame.add(parts[1]);
        end
        default: frame.add(one_message(rng.range(10, 60), 8, 0, 1, 0));
      endcase
      void'(send(frame));
    end
  endtask

  task automatic check_delivery(string what, longint offered_before, longint delivered_before);
    longint offered;
    longint delivered;
    offered = offered_bytes - offered_before;
    delivered = model.delivered_bytes - delivered_before;
    note($sformatf("%s: %0d of %0d PRB bytes delivered", what, delivered, offered));
    if (delivered != offered)
      fail($sformatf("%s delivered %0d of %0d PRB bytes", what, delivered, offered));
  endtask

  // short sections and messages at line rate
  task automatic test_short();
    longint offered_before;
    longint delivered_before;
    for (int kind = 0; kind < 4; kind++) begin
      case (kind)
        0: register_write(ADDR_COMPRESSION, 32'h01b);
        1, 2: register_write(ADDR_COMPRESSION, 32'h019);
        default: register_write(ADDR_COMPRESSION, 32'h008);
      endcase
      wait_lanes_open();
      offered_before = offered_bytes;
      delivered_before = model.delivered_bytes;
      short_traffic(2000.0, kind);
      wait_quiet();
      case (kind)
        0: check_delivery("38-byte sections", offered_before, delivered_before);
        1: check_delivery("44-byte messages", offered_before, delivered_before);
        2: check_delivery("68-byte fragments", offered_before, delivered_before);
        default: check_delivery("28-byte sections", offered_before, delivered_before);
      endcase
    end
    check_counters();

    // lane 2 reset under 38-byte sections, with words still in its FIFO
    // A cut frame stays queued in the model until it settles, so each cut is settled
    // before the next one to keep the page count certain.
    register_write(ADDR_COMPRESSION, 32'h01b);
    for (int cut = 0; cut < 4; cut++) begin
      wait_lanes_open();
      branches_running = 1;
      fork
        begin
          short_traffic(500.0, 0);
          branches_running--;
        end
      join_none
      #(200.0 + real'(rng.range(0, 2352)) / 1000.0);
      lane_reset(2);
      wait (branches_running == 0);
      wait_quiet();
    end
    register_write(ADDR_COMPRESSION, 32'h019);
    for (int i = 0; i < 8; i++)
      send_when_open(single_frame(one_message(rng.range(1, 4), 9, 1, rng.range(1, 30))));
    wait_quiet();
    register_write(ADDR_COMPRESSION, 32'h119);
    check_counters(1);
  endtask

  // random and coupled readies, and egress held until the pages run out
  task automatic test_backpressure();
    wait_lanes_open();
    eg_ready_percent = 60;
    sd_ready_percent = 50;
    traffic(3000.0, 30, 30, 1, 16);
    wait_stream_empty();
    ready_coupling = 1;
    eg_ready_percent = 80;
    sd_ready_percent = 70;
    traffic(2000.0, 30, 30, 1, 16);
    wait_stream_empty();
    ready_coupling = 2;
    traffic(2000.0, 30, 30, 1, 16);
    wait_quiet();
    ready_coupling = 0;

    // complete messages keep their pages while egress is held, and new ones meet the reserve
    eg_ready_percent = 0;
    sd_ready_percent = 0;
    model.egress_held = 1;
    #(5 * core_period);
    for (int i = 0; i < 50; i++)
      void'(send(single_frame(one_message(4, 9, 1, 1))));
    wait_stream_empty();
    #(300.0);
    begin
      bit [31:0] status;
      register_read(ADDR_STATUS, status);
    end
    model.egress_held = 0;
    eg_ready_percent = 100;
    sd_ready_percent = 100;
    wait_quiet();
    check_counters();
  endtask
  // ring edges are at 10 + 20 n ns
  function automatic real ring_edge_after(real time_ns, int count);
    longint index;
    index = longint'($floor((time_ns - RING_PERIOD / 2) / RING_PERIOD)) + 1;
    while (RING_PERIOD / 2 + index * RING_PERIOD <= time_ns)
      index++;
    return RING_PERIOD / 2 + (index + count - 1) * RING_PERIOD;
  endfunction

  // an access whose request the node samples on a given ring edge; it must be served
  task automatic ring_access_at(real edge_time, bit write, int address, bit [31:0] data,
                                output bit [31:0] read_data);
    bit error;
    int latency;
    if ($realtime > edge_time - RING_PERIOD / 2 - 1.0) begin
      fail($sformatf("ring access for the edge at %0.1f ns is late", edge_time));
      return;
    end
    #(edge_time - RING_PERIOD / 2 - 1.0 - $realtime);
    ring_access(write, address, data, read_data, error, latency);
    if (error)
      fail($sformatf("access to 0x%03h on the first served ring edge was refused", address));
  endtask

  task automatic ring_pass_at(real edge_time, bit [15:0] addr);
    if ($realtime > edge_time - RING_PERIOD / 2 - 1.0) begin
      fail($sformatf("passing packet for the edge at %0.1f ns is late", edge_time));
      return;
    end
    #(edge_time - RING_PERIOD / 2 - 1.0 - $realtime);
    ring_pass(1'b1, 1'b0, 1'b0, addr, 32'hc0de_0000 | 32'(ring_cycle));
  endtask

  // drives packets on consecutive ring cycles from the next falling edge
  task automatic ring_burst(ring_packet_t packets[$], output longint first_arrival);
    @(negedge ring_clk);
    first_arrival = ring_cycle + 1;
    foreach (packets[i]) begin
      ring_in_valid = 1'b1;
      ring_in_write = packets[i].write;
      ring_in_done = packets[i].done;
      ring_in_error = packets[i].error;
      ring_in_addr = packets[i].addr;
      ring_in_data = packets[i].data;
      #(RING_PERIOD);
    end
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_done = 1'b0;
    ring_in_error = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
  endtask

  function automatic ring_packet_t packet_of(bit write, bit done, bit error, bit [15:0] addr, bit [31:0] data);
    ring_packet_t packet;
    packet.write = write;
    packet.done = done;
    packet.error = error;
    packet.addr = addr;
    packet.data = data;
    packet.cycle = 0;
    return packet;
  endfunction

  real last_core_rise;
  real last_ring_rise;

  task automatic core_reset_recorded(real length_ns = 0.0);
    core_reset(length_ns);
    last_core_rise = $realtime;
  endtask

  task automatic ring_reset_recorded(real length_ns = 4 * RING_PERIOD);
    ring_reset(length_ns);
    last_ring_rise = $realtime;
  endtask

  // one-fragment traffic beside a test, so that frames cut by a reset can be dropped whole
  task automatic background_traffic(real duration_ns);
    traffic_running = 1;
    fork
      begin
        traffic(duration_ns, 0, 30, 1, 12);
        traffic_running = 0;
      end
    join_none
  endtask

  // back-to-back two-word frames whose last word carries data on lanes 0 to 2
  task automatic background_pairs(real duration_ns);
    traffic_running = 1;
    fork
      begin
        real stop;
        stop = $realtime + duration_ns;
        while ($realtime < stop) begin
          if (stream.size() >= 2)
            @(posedge core_clk);
          else
            void'(send(single_frame(one_message(1, 14, 1, 1))));
        end
        traffic_running = 0;
      end
    join_none
  endtask

  task automatic wait_background();
    while (traffic_running)
      @(posedge core_clk);
  endtask

  task automatic ring_drive(bit write, bit [15:0] addr, bit [31:0] data);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_done = 1'b0;
    ring_in_error = 1'b0;
    ring_in_addr = addr;
    ring_in_data = data;
    #(RING_PERIOD);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
  endtask

  // every reset alone and together, at its minimum length, in mid-traffic and across crossings
  task automatic test_resets();
    bit [31:0] value;
    longint arrival;
    ring_packet_t packet;
    bit found;
    bit [15:0] timeout_addr;
    timeout_addr = {NODE_ID, 10'(ADDR_TIMEOUT)};
    wait_lanes_open();

    // random state first, then the core reset in mid-traffic and the first served access
    eg_ready_percent = 70;
    sd_ready_percent = 70;
    background_traffic(3600.0);
    #(700.0);
    core_reset_recorded();
    ring_access_at(ring_edge_after(last_core_rise, 8), 0, ADDR_CONTROL, 0, value);
    if (value != 1)
      fail($sformatf("CONTROL reads 0x%08h after a core reset", value));

    // each lane reset alone
    for (int lane = 0; lane < 4; lane++) begin
      #(real'(rng.range(150, 300)));
      lane_reset(lane);
    end

    // the ring reset alone: forwarding from the 12th edge, service from the 15th
    #(100.0);
    ring_reset_recorded();
    ring_pass_at(ring_edge_after(last_ring_rise, 12), {6'(NODE_ID + 1), 10'h001});
    ring_access_at(ring_edge_after(last_ring_rise, 15), 0, ADDR_ID, 0, value);
    wait_background();
    wait_quiet();
    check_counters(1, 0, 0);

    // each lane reset alone while paired and idle
    for (int lane = 0; lane < 4; lane++) begin
      bit [31:0] resyncs_before;
      bit [31:0] resyncs_after;
      send_when_open(single_frame(one_message(1, 9, 1, 2)));
      wait_quiet();
      mark_lane_counts();
      register_read(ADDR_COUNTERS + RESYNCS, resyncs_before);
      lane_reset(lane);
      send_when_open(single_frame(one_message(1, 9, 1, 2)));
      wait_quiet();
      expect_lane_counts($sformatf("a reset of idle lane %0d", lane), 0, 0, 1, 0);
      register_read(ADDR_COUNTERS + RESYNCS, resyncs_after);
      if (resyncs_after != resyncs_before + 1)
        fail($sformatf("RESYNCS went from %0d to %0d over a reset of idle lane %0d", resyncs_before,
                       resyncs_after, lane));
    end

    // all resets together, each at its own minimum length
    background_traffic(1200.0);
    #(400.0);
    branches_running = 6;
    fork
      begin
        core_reset_recorded();
        branches_running--;
      end
      begin
        lane_reset(0);
        branches_running--;
      end
      begin
        lane_reset(1);
        branches_running--;
      end
      begin
        lane_reset(2);
        branches_running--;
      end
      begin
        lane_reset(3);
        branches_running--;
      end
      begin
        ring_reset_recorded();
        branches_running--;
      end
    join_none
    wait (branches_running == 0);
    ring_pass_at(ring_edge_after(last_ring_rise, 12), {6'(NODE_ID - 1), 10'h002});
    ring_access_at(ring_edge_after(last_ring_rise, 15), 0, ADDR_TIMEOUT, 0, value);
    if (value != 256)
      fail($sformatf("TIMEOUT reads %0d after the resets", value));
    wait_background();
    wait_quiet();
    eg_ready_percent = 100;
    sd_ready_percent = 100;

    // core reset in successive core cycles of a held ring write
    for (int step = 0; step < 22; step++) begin
      ring_wait_ready();
      @(negedge ring_clk);
      arrival = ring_cycle + 1;
      branches_running = 1;
      fork
        begin
          #(RING_PERIOD / 2 + 4.0 * step + 0.3);
          core_reset_recorded();
          branches_running--;
        end
      join_none
      ring_drive(1'b1, timeout_addr, 32'(300 + step));
      wait (branches_running == 0);
      ring_wait(timeout_addr, arrival, 16, packet, found);
      if (!found)
        fail($sformatf("write held at a core reset %0d ns after it arrived was never answered", 4 * step));
      else if (!packet.done || (!packet.error && packet.data != 32'(300 + step)))
        fail($sformatf("write held at a core reset %0d ns after it arrived answered with done %0d error %0d",
                       4 * step, packet.done, packet.error));
      ring_access_at(ring_edge_after(last_core_rise, 8), 0, ADDR_TIMEOUT, 0, value);
      if (value != 256)
        fail($sformatf("TIMEOUT reads %0d after a core reset %0d ns into a write", value, 4 * step));
    end

    // ring reset in successive ring cycles of a held ring write
    for (int step = 0; step < 12; step++) begin
      bit [31:0] previous;
      previous = model.timeout;
      ring_wait_ready();
      @(negedge ring_clk);
      arrival = ring_cycle + 1;
      branches_running = 1;
      fork
        begin
          #(RING_PERIOD / 2 + RING_PERIOD * (step / 2) + 10.0 * (step % 2) + 0.5);
          ring_reset_recorded();
          branches_running--;
        end
      join_none
      ring_drive(1'b1, timeout_addr, 32'(400 + step));
      wait (branches_running == 0);
      ring_pass_at(ring_edge_after(last_ring_rise, 12), {6'(NODE_ID + 2), 10'h003});
      ring_access_at(ring_edge_after(last_ring_rise, 15), 0, ADDR_TIMEOUT, 0, value);
      if (value != previous && value != 400 + step)
        fail($sformatf("TIMEOUT reads %0d after a ring reset in a write of %0d", value, 400 + step));
      model.timeout = value;
      ring_seen.delete();
    end
    register_write(ADDR_TIMEOUT, 256);

    // core reset in successive core cycles of a lane word's crossing
    for (int step = 0; step < 9; step++) begin
      int serial;
      ring_wait_ready();
      serial = send(single_frame(one_message(2, 9, 1, 6)));
      wait_started(serial);
      #(capture_time(serial, 4, 0) - $realtime + step * core_period + 0.1);
      core_reset_recorded();
      send_when_open(single_frame(one_message(1, 9, 1, 2)));
      wait_quiet();
    end

    // lane reset in successive core cycles of a lane word's crossing
    for (int step = 0; step < 9; step++) begin
      int serial;
      serial = send(single_frame(one_message(2, 9, 1, 6)));
      wait_started(serial);
      #(capture_time(serial, 4, 1) - $realtime + step * core_period + 0.1);
      lane_reset(1);
      send_when_open(single_frame(one_message(1, 9, 1, 2)));
      wait_quiet();
    end
    check_counters(1, 0, 0);
  endtask

  // register access, ring forwarding and the ring during a core reset
  task automatic test_ring();
    bit [31:0] value;
    bit [31:0] patterns[4];
    int writable[5];
    ring_packet_t packets[$];
    longint arrival;
    ring_packet_t packet;
    bit found;
    bit error;
    int latency;
    patterns = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_a5a5, 32'h5a5a_5a5a};
    writable = '{ADDR_CONTROL, ADDR_CARRIER_PRBS, ADDR_COMPRESSION, ADDR_TIMEOUT, ADDR_AGE_PRESCALE};
    ring_wait_ready();

    // every address from reset, known or not
    for (int address = 0; address < 'h22; address++)
      register_read(address, value);
    register_read('h100, value);
    register_read('h3ff, value);

    // read back of every writable register, unused bits, read-only and unknown addresses
    foreach (writable[i])
      foreach (patterns[j]) begin
        register_write(writable[i], patterns[j]);
        register_read(writable[i], value);
      end
    register_write(ADDR_CONTROL, 1);
    register_write(ADDR_CARRIER_PRBS, 273);
    register_write(ADDR_COMPRESSION, 32'h119);
    register_write(ADDR_TIMEOUT, 256);
    register_write(ADDR_AGE_PRESCALE, 1000);
    register_write(ADDR_ID, 32'h1234_5678);
    register_write(ADDR_STATUS, 32'hffff_ffff);
    register_write('h007, 1);
    register_write('h01e, 1);
    register_write('h3ff, 1);
    register_read(ADDR_ID, value);
    register_read(ADDR_STATUS, value);

    // counters count, and a write of any value clears them
    wait_lanes_open();
    traffic(300.0, 30, 30, 1, 8);
    void'(send(single_frame(one_message(2, 9, 1, 2))));
    frame_with_error();
    wait_quiet();
    check_counters();
    for (int i = 0; i < COUNTER_COUNT; i++)
      register_write(ADDR_COUNTERS + i, rng.next());
    check_counters();

    // CONTROL bit 0 low discards whole frames, which are still counted
    register_write(ADDR_CONTROL, 0);
    for (int i = 0; i < 3; i++)
      void'(send(single_frame(one_message(2, 9, 1, 2))));
    wait_quiet();
    register_write(ADDR_CONTROL, 1);
    for (int i = 0; i < 2; i++)
      void'(send(single_frame(one_message(2, 9, 1, 2))));
    wait_quiet();
    check_counters();

    // packets for other nodes, and answers for this one, pass unchanged one cycle later
    for (int i = 0; i < 16; i++) begin
      bit [5:0] node;
      node = 6'(rng.range(0, 63));
      if (node == NODE_ID)
        node = ~NODE_ID;
      ring_pass(rng.next(), i % 4 == 3, rng.next(), {node, 10'(rng.next())}, rng.next());
    end
    ring_pass(1'b0, 1'b1, 1'b0, {NODE_ID, 10'h000}, 32'h1111_2222);
    ring_pass(1'b1, 1'b1, 1'b1, {NODE_ID, 10'h002}, 32'h3333_4444);
    packets.delete();
    for (int i = 0; i < 6; i++)
      packets.push_back(packet_of(i % 2, 1'b0, 1'b0, {6'(NODE_ID + 1 + i), 10'(i)}, 32'(i * 7)));
    ring_burst(packets, arrival);
    #(3 * RING_PERIOD);
    foreach (packets[i]) begin
      ring_wait(packets[i].addr, arrival + i, 2, packet, found);
      if (!found || packet.cycle != arrival + i + 1 || packet.data != packets[i].data)
        fail($sformatf("packet %0d of a burst did not pass in one cycle", i));
    end

    // passing packets leave first while the node holds a request
    packets.delete();
    packets.push_back(packet_of(1'b0, 1'b0, 1'b0, {NODE_ID, 10'(ADDR_ID)}, 0));
    packets.push_back(packet_of(1'b1, 1'b0, 1'b0, {6'(NODE_ID + 9), 10'h010}, 32'h0bad_f00d));
    packets.push_back(packet_of(1'b0, 1'b1, 1'b0, {6'(NODE_ID + 9), 10'h011}, 32'hfeed_0001));
    ring_burst(packets, arrival);
    #(12 * RING_PERIOD);
    ring_wait(packets[1].addr, arrival + 1, 2, packet, found);
    if (!found || packet.cycle != arrival + 2)
      fail("a packet passing a held request was delayed");
    ring_wait(packets[2].addr, arrival + 2, 2, packet, found);
    if (!found || packet.cycle != arrival + 3)
      fail("a second packet passing a held request was delayed");
    ring_wait(packets[0].addr, arrival, 11, packet, found);
    if (!found || packet.error || packet.data != ID_VALUE || packet.cycle == arrival + 2 ||
        packet.cycle == arrival + 3 || packet.cycle > arrival + 10)
      fail("the held request was not answered correctly around passing packets");

    // a second request while one is held is refused and not performed
    packets.delete();
    packets.push_back(packet_of(1'b1, 1'b0, 1'b0, {NODE_ID, 10'(ADDR_CARRIER_PRBS)}, 77));
    packets.push_back(packet_of(1'b1, 1'b0, 1'b0, {NODE_ID, 10'(ADDR_CARRIER_PRBS)}, 88));
    ring_burst(packets, arrival);
    #(12 * RING_PERIOD);
    ring_wait(packets[0].addr, arrival, 11, packet, found);
    if (!found || packet.cycle != arrival + 2 || !packet.error || !packet.done || packet.data != 88)
      fail("a second request while one was held was not refused on the next cycle");
    ring_wait(packets[0].addr, arrival, 11, packet, found);
    if (!found || packet.error || packet.data != 77)
      fail("the held request was disturbed by a second one");
    model.carrier_prbs = 77;
    register_read(ADDR_CARRIER_PRBS, value);
    register_write(ADDR_CARRIER_PRBS, 273);

    // requests during a core reset return on the next cycle with error, and others pass
    branches_running = 1;
    fork
      begin
        core_reset_recorded(400.0);
        branches_running--;
      end
    join_none
    #(60.0);
    ring_access(1'b0, ADDR_ID, 0, value, error, latency);
    if (!error || latency != 1 || value != 0)
      fail($sformatf("read during core reset: error %0d after %0d cycles, data 0x%08h", error, latency, value));
    ring_access(1'b1, ADDR_CONTROL, 0, value, error, latency);
    if (!error || latency != 1)
      fail($sformatf("write during core reset: error %0d after %0d cycles", error, latency));
    ring_pass(1'b0, 1'b0, 1'b0, {6'(NODE_ID + 3), 10'h004}, 32'h0);
    wait (branches_running == 0);
    ring_access_at(ring_edge_after(last_core_rise, 8), 0, ADDR_CONTROL, 0, value);
    if (value != 1)
      fail($sformatf("CONTROL reads 0x%08h after a core reset", value));

    // reads and writes held when a 300 ns core reset starts
    for (int step = 0; step < 4; step++) begin
      bit [15:0] timeout_addr;
      bit write;
      bit [31:0] normal_data;
      timeout_addr = {NODE_ID, 10'(ADDR_TIMEOUT)};
      write = step % 2 == 0;
      normal_data = write ? 32'(500 + step) : 32'd256;
      ring_wait_ready();
      @(negedge ring_clk);
      arrival = ring_cycle + 1;
      branches_running = 1;
      fork
        begin
          #(RING_PERIOD / 2 + 0.3 + 1.5 * step);
          core_reset_recorded(300.0);
          branches_running--;
        end
      join_none
      ring_drive(write, timeout_addr, 32'(500 + step));
      wait (branches_running == 0);
      ring_wait(timeout_addr, arrival, 8, packet, found);
      if (!found)
        fail($sformatf("request held at a 300 ns core reset %0.1f ns after it arrived had no answer within 8 cycles",
                       0.3 + 1.5 * step));
      else if (packet.cycle > arrival + 8)
        fail($sformatf("request held at a 300 ns core reset answered after %0d cycles", packet.cycle - arrival));
      else if (!packet.done || packet.write != write || (!packet.error && packet.data != normal_data) ||
               (packet.error && !write && packet.data != 0))
        fail($sformatf("%s held at a 300 ns core reset answered with done %0d error %0d data 0x%08h",
                       write ? "write" : "read", packet.done, packet.error, packet.data));
      ring_access_at(ring_edge_after(last_core_rise, 8), 0, ADDR_TIMEOUT, 0, value);
      if (value != 256)
        fail($sformatf("TIMEOUT reads %0d after a core reset during a held write", value));
    end
    check_counters();
  endtask

  task automatic frame_with_error();
    fhp_frame frame;
    frame = single_frame(one_message(3, 9, 1, 4));
    frame.bad_word = 2;
    frame.bad_lane = 1;
    void'(send(frame));
  endtask


  // the scrubber's read of a slot, as the time of the edge that starts its reserved cycle
  function automatic real visit_time(int slot, real after_ns);
    longint cycle;
    cycle = model.visit_from(slot, longint'((after_ns - core_stopped_ns) / core_period) + 1);
    return (real'(cycle) + 0.5) * core_period + core_stopped_ns;
  endfunction

  class fhp_timed_frame;
    real capture;
    fhp_frame frame;
  endclass

  fhp_timed_frame schedule[$];

  function automatic void schedule_frame(fhp_message message, real capture_ns);
    fhp_timed_frame entry;
    int position;
    entry = new();
    entry.capture = capture_ns;
    entry.frame = single_frame(message);
    position = 0;
    while (position < schedule.size() && schedule[position].capture <= capture_ns)
      position++;
    schedule.insert(position, entry);
  endfunction

  // sends each scheduled frame so that its first word is captured within a lane period before its time
  task automatic run_schedule();
    while (schedule.size() > 0) begin
      fhp_timed_frame entry;
      real push;
      entry = schedule.pop_front();
      push = entry.capture - 0.05 - LANE_PERIOD / 2 - lane_phase[0] - LANE_PERIOD;
      if ($realtime > push)
        fail($sformatf("scheduled frame for %0.1f ns is late", entry.capture));
      else
        #(push - $realtime);
      if (stream.size() > 0 || current != null) begin
        fail($sformatf("scheduled frame for %0.1f ns waits for the previous one", entry.capture));
        wait_stream_empty();
      end
      void'(send(entry.frame));
    end
  endtask

  function automatic fhp_message slot_fragment(bit [7:0] pc_high, int slot, int subseq, bit last, int prbs = 3);
    return fragment({pc_high, 8'h00}, 8'(slot) ^ pc_high, subseq, last, 1, prbs);
  endfunction

  // the three scrubber races of the protocol models, one slot pair for each offset so that
  // one sweep covers every offset of a race
  task automatic test_scrubber();
    real base;
    real sweep;
    register_write(ADDR_TIMEOUT, 4);
    register_write(ADDR_AGE_PRESCALE, 16);

    // after the core reset every context is free, so two quiet sweeps time nothing out
    #(2 * 4096 * core_period + 200 * core_period);
    expect_status(64, 0, "after two quiet scrubber sweeps");
    check_counters();

    wait_lanes_open();
    sweep = 4096 * core_period;
    base = visit_time(0, $realtime + 1300 * core_period);
    for (int k = 0; k < 16; k++) begin
      real visit;

      // lookup against the scrubber: either the message is whole, or it times out entirely
      visit = base + 256 * k * core_period;
      schedule_frame(slot_fragment(8'h50, 16 * k, 0, 0), visit - 1088 * core_period);
      schedule_frame(slot_fragment(8'h50, 16 * k, 1, 1), visit + (-40 + 4 * k) * core_period);

      // a pending end write: B times out, then A takes its slot just before the next visit
      visit = base + (256 * k + 128) * core_period;
      schedule_frame(slot_fragment(8'h60, 16 * k + 8, 0, 0), visit - 1088 * core_period);
      schedule_frame(slot_fragment(8'h60, 16 * k + 9, 0, 0),
                     visit + sweep + ((-36 + 2 * k) * core_period - 3 * LANE_PERIOD));
      schedule_frame(slot_fragment(8'h60, 16 * k + 9, 1, 1),
                     visit + sweep + (24 + 2 * k) * core_period);

      // an open fragment: a three-page last fragment spans the visit that would time out A
      visit = base + (256 * k + 64) * core_period + 2 * sweep;
      schedule_frame(slot_fragment(8'h70, 16 * k + 4, 0, 0), visit - 1144 * core_period);
      schedule_frame(slot_fragment(8'h70, 16 * k + 4, 1, 1, 52), visit - (24 + 2 * k) * core_period);
    end
    model.race_lookup = 1;
    run_schedule();
    wait_quiet();
    model.race_lookup = 0;
    wait_timeouts();
    check_counters();
  endtask

  // STATUS while messages are part way through the ports

  // lets exactly so many beats and descriptors through, and waits until they have left
  task automatic take_transfers(int beats, int descriptors);
    real give_up;
    eg_budget = beats;
    sd_budget = descriptors;
    give_up = $realtime + 2000.0;
    while ((eg_budget > 0 || sd_budget > 0) && $realtime < give_up)
      @(posedge core_clk);
    if (eg_budget > 0 || sd_budget > 0)
      fail($sformatf("%0d beats and %0d descriptors still not offered", eg_budget, sd_budget));
    #(20.0);
  endtask

  function automatic void check_status_fields(bit [31:0] value, int messages, int pages, int contexts,
                                              string when);
    if (value[14:8] != messages || value[6:0] != pages || value[24:16] != contexts)
      fail($sformatf("STATUS %s shows %0d complete messages, %0d free pages and %0d live contexts, expected %0d, %0d and %0d",
                     when, value[14:8], value[6:0], value[24:16], messages, pages, contexts));
  endfunction

  // read against the model, and against the counts that the scenario states
  task automatic expect_status_fields(int messages, int pages, int contexts, string when);
    bit [31:0] value;
    register_read(ADDR_STATUS, value);
    check_status_fields(value, messages, pages, contexts, when);
  endtask

  // The last transfer of a message is let through on a core_clk edge set against the ring
  // edge that samples a STATUS read: the first edge after it, or 3.4 to 4.4 core cycles before
  // it (3.5 at 1.0 ns), just past the three cycles after which the read no longer counts it.
  task automatic status_around_release(bit before_read, int messages, int pages, int contexts);
    real sample_edge;
    real transfer;
    bit [31:0] value;
    sample_edge = ring_edge_after($realtime + 2 * RING_PERIOD, 1);
    transfer = before_read ? core_edge_after(sample_edge - 4.4 * core_period, 1) : core_edge_after(sample_edge, 1);
    if (eg_valid !== 1'b1 || sd_budget != 0)
      fail("the last beat is not offered before its timed transfer");
    branches_running = 1;
    fork
      begin
        #(transfer - core_period / 2 - 0.1 - $realtime);
        eg_budget = 1;
        branches_running--;
      end
    join_none
    ring_access_at(sample_edge, 0, ADDR_STATUS, 0, value);
    wait (branches_running == 0);
    check_status_fields(value, messages, pages, contexts,
                        $sformatf("read %0.1f ns after the last beat", sample_edge - transfer));
    #(20.0);
  endtask

  // Three messages are held: M1 of two fragments with two 4-beat sections each, M2 of one
  // fragment with three 3-beat sections, and M3 of two fragments with one 2-beat section
  // each. A fragment of these takes one page (a descriptor row and at most nine data rows).
  task automatic test_status_hold();
    bit [15:0] pc_id;
    bit [7:0] seq_id;
    wait_lanes_open();
    eg_budget = 0;
    sd_budget = 0;
    model.egress_held = 1;
    next_key(pc_id, seq_id);
    void'(send_message(fragment(pc_id, seq_id, 0, 0, 2, 4)));
    void'(send_message(fragment(pc_id, seq_id, 1, 1, 2, 4)));
    void'(send(single_frame(one_message(3, 9, 1, 3))));
    next_key(pc_id, seq_id);
    void'(send_message(fragment(pc_id, seq_id, 0, 0, 1, 2)));
    void'(send_message(fragment(pc_id, seq_id, 1, 1, 1, 2)));
    wait_stream_empty();
    #(300.0);
    expect_status_fields(3, 59, 2, "with three messages held");

    // M1 through eg_ part way, then all its descriptors and all but its last beat
    take_transfers(1, 0);
    expect_status_fields(3, 59, 2, "after the first beat of M1");
    take_transfers(14, 4);
    expect_status_fields(3, 59, 2, "with M1 short of its last beat");
    take_transfers(1, 0);
    expect_status_fields(2, 61, 1, "after the last beat of M1");

    // M2 through eg_ whole, and sd_ short of its last descriptor
    take_transfers(9, 2);
    expect_status_fields(2, 61, 1, "with M2 short of its last descriptor");
    take_transfers(0, 1);
    expect_status_fields(1, 62, 1, "after the last descriptor of M2");

    // M3's last beat just after the read's ring edge, then a one-beat message's last beat
    // about 3.5 core cycles before it
    take_transfers(3, 2);
    expect_status_fields(1, 62, 1, "with M3 short of its last beat");
    status_around_release(0, 1, 62, 1);
    expect_status_fields(0, 64, 0, "after M3");
    void'(send(single_frame(one_message(1, 9, 1, 1))));
    wait_stream_empty();
    #(100.0);
    expect_status_fields(1, 63, 0, "with a one-beat message held");
    take_transfers(0, 1);
    status_around_release(1, 0, 64, 0);

    eg_budget = -1;
    sd_budget = -1;
    model.egress_held = 0;
    wait_quiet();
    check_counters();
  endtask

  // egress control and status for the buffer runs

  task automatic hold_egress();
    eg_ready_percent = 0;
    sd_ready_percent = 0;
    model.egress_held = 1;
    #(5 * core_period);
  endtask

  task automatic open_egress();
    model.egress_held = 0;
    eg_ready_percent = 100;
    sd_ready_percent = 100;
  endtask

  task automatic expect_status(int pages, int contexts, string when);
    bit [31:0] value;
    bit error;
    int latency;
    ring_wait_ready();
    ring_access(0, ADDR_STATUS, 0, value, error, latency);
    if (error)
      fail($sformatf("STATUS read %s answered with error", when));
    else if (value[6:0] != pages || (contexts >= 0 && value[24:16] != contexts))
      fail($sformatf("STATUS %s shows %0d free pages and %0d live contexts, expected %0d and %0d", when,
                     value[6:0], value[24:16], pages, contexts));
  endtask

  // one fragment of 273 PRBs at 9 bits: 7,644 bytes, 240 rows, 15 pages
  function automatic fhp_message full_fragment(bit [15:0] pc_id, bit [7:0] seq_id, int subseq, bit last);
    fhp_message message;
    message = new(pc_id, seq_id, subseq, last);
    message.randomize_application(rng);
    void'(message.add_section(rng, 12'(rng.range(0, 4095)), 10'd0, 8'd0, 9, 1));
    return message;
  endfunction

  // four two-fragment messages of 15-page fragments, interleaved, against the page reserve
  task automatic test_reserve();
    bit [31:0] value;
    register_write(ADDR_TIMEOUT, 200);
    register_write(ADDR_AGE_PRESCALE, 64);
    wait_lanes_open();
    hold_egress();

    // A0 B0 C0 D0 A1 B1 C1 D1
    for (int subseq = 0; subseq < 2; subseq++)
      for (int index = 0; index < 4; index++)
        void'(send_message(full_fragment(16'h7100, 8'(16 * index), subseq, subseq == 1)));
    wait_stream_empty();
    #(300.0);
    expect_status(4, 3, "with A complete and held");
    if (model.counters[DROP_NO_PAGE] != 4 || model.counters[MESSAGES] != 1)
      fail($sformatf("the model expects %0d page drops and %0d messages, not 4 and 1",
                     model.counters[DROP_NO_PAGE], model.counters[MESSAGES]));
    check_counters();

    // A leaves, then the buffer takes a new message beside the held contexts of B and C
    open_egress();
    wait_quiet();
    expect_status(34, 2, "after A has left");
    begin
      bit [15:0] pc_id;
      bit [7:0] seq_id;
      next_key(pc_id, seq_id);
      void'(send_message(fragment(pc_id, seq_id, 1, 1, 2, 5)));
      void'(send_message(fragment(pc_id, seq_id, 0, 0, 1, 4)));
      void'(send(single_frame(one_message(2, 9, 1, 3))));
    end
    wait_quiet();
    check_counters();

    // B and C time out and every page returns
    wait_timeouts();
    expect_status(64, 0, "after the timeouts");
    check_counters();
  endtask

  // one-fragment messages queued behind a held egress, and their pages used again
  task automatic test_bypass_owner();
    int first_serial;
    wait_lanes_open();
    hold_egress();

    // X holds a context and one page; M1, M2 and two more messages wait, 17 pages stay free
    void'(send_message(fragment(16'h0000, 8'h00, 0, 0, 1, 3)));
    wait_stream_empty();
    first_serial = model.next_serial;
    void'(send_message(full_fragment(16'h0101, 8'h01, 0, 1)));
    void'(send_message(full_fragment(16'h0102, 8'h02, 0, 1)));
    void'(send_message(full_fragment(16'h0103, 8'h03, 0, 1)));
    void'(send(single_frame(one_message(1, 9, 1, 5))));
    wait_stream_empty();
    #(300.0);
    expect_status(17, 1, "with four messages held");
    if (model.next_serial != first_serial + 4)
      fail("the model did not queue the four one-fragment messages");

    // M1 alone leaves
    open_egress();
    while (model.records.exists(first_serial))
      @(posedge core_clk);
    hold_egress();
    #(300.0);
    expect_status(32, 1, "after M1 has left");

    // X continues on the 15 pages that M1 released and completes behind M2
    void'(send_message(full_fragment(16'h0000, 8'h00, 1, 0)));
    void'(send_message(full_fragment(16'h0000, 8'h00, 2, 1)));
    wait_stream_empty();
    #(300.0);
    expect_status(2, 1, "with X complete behind M2");
    open_egress();
    wait_quiet();
    expect_status(64, 0, "after every message has left");
    check_counters();
  endtask

  // complete messages held at egress in every context that a fragment can open, three rounds
  task automatic test_held_contexts();
    int first_context[3] = '{32, 16, 0};
    int last_context[3] = '{46, 31, 15};
    int timeout;
    timeout = 120;
    register_write(ADDR_TIMEOUT, timeout);
    register_write(ADDR_AGE_PRESCALE, 16);
    wait_lanes_open();
    for (int round = 0; round < 3; round++) begin
      bit [15:0] pc_ids[$];
      bit [7:0] seq_ids[$];
      int held;
      real hold_until;
      held = last_context[round] - first_context[round] + 1;

      // contexts 0 to the round's last opened in order; near the reserve each one-fragment
      // message leaves before the next opening, so that the free pages are known
      open_egress();
      for (int slot = 0; slot <= last_context[round]; slot++) begin
        bit [15:0] pc_id;
        bit [7:0] seq_id;
        next_key(pc_id, seq_id);
        pc_ids.push_back(pc_id);
        seq_ids.push_back(seq_id);
        void'(send_message(fragment(pc_id, seq_id, 0, 0)));
        if (slot < 46)
          void'(send(single_frame(one_message(1, 9, 1, 1))));
        if (slot >= 40)
          wait_quiet();
      end
      wait_quiet();
      expect_status(63 - last_context[round], last_context[round] + 1,
                    $sformatf("with contexts 0 to %0d open", last_context[round]));

      // the round's messages completed behind a held egress, then a fragment above the last of each
      hold_egress();
      for (int slot = first_context[round]; slot <= last_context[round]; slot++)
        void'(send_message(fragment(pc_ids[slot], seq_ids[slot], 1, 1)));
      for (int slot = first_context[round]; slot <= last_context[round]; slot++)
        void'(send_message(fragment(pc_ids[slot], seq_ids[slot], 2, 0)));
      wait_stream_empty();
      hold_until = $realtime + ((timeout + 2) * 16 + 4096 + 100) * core_period;

      // contexts below the round time out, the complete ones stay
      wait_timeouts();
      if ($realtime < hold_until)
        #(hold_until - $realtime);
      expect_status(64 - 2 * held, held, $sformatf("with contexts %0d to %0d complete and held past their timeout",
                                                   first_context[round], last_context[round]));
      check_counters();
      open_egress();
      wait_quiet();
      expect_status(64, 0, $sformatf("after the messages of contexts %0d to %0d have left",
                                      first_context[round], last_context[round]));
    end
    check_counters();
  endtask

  // several messages on one hash pair, and 40 more contexts on random keys, all in flight
  task automatic test_hash_pair();
    fhp_message opening[$];
    fhp_message middle[$];
    fhp_message closing[$];
    bit used[bit [23:0]];
    bit [31:0] value;
    bit error;
    int latency;
    wait_lanes_open();

    // six keys with h[7:1] = 0x10 in three-fragment messages
    for (int i = 0; i < 6; i++) begin
      bit [15:0] pc_id;
      bit [7:0] seq_id;
      pc_id = 16'h4500 + 16'(i);
      seq_id = 8'h45 ^ 8'(i) ^ (8'h20 | 8'(i % 2));
      used[{pc_id, seq_id}] = 1;
      opening.push_back(fragment(pc_id, seq_id, 0, 0));
      middle.push_back(fragment(pc_id, seq_id, 1, 0));
      closing.push_back(fragment(pc_id, seq_id, 2, 1));
    end

    // 40 random keys in two-fragment messages
    while (opening.size() < 46) begin
      bit [15:0] pc_id;
      bit [7:0] seq_id;
      pc_id = 16'(rng.next());
      seq_id = 8'(rng.next());
      if (used.exists({pc_id, seq_id}) || pc_id[15:8] == 8'h45)
        continue;
      used[{pc_id, seq_id}] = 1;
      opening.push_back(fragment(pc_id, seq_id, 0, 0));
      closing.push_back(fragment(pc_id, seq_id, 1, 1));
    end
    foreach (opening[i])
      void'(send_message(opening[i]));
    wait_stream_empty();
    #(300.0);
    expect_status(18, 46, "with 46 contexts open");
    shuffle(closing);
    foreach (closing[i])
      void'(send_message(closing[i]));
    foreach (middle[i])
      void'(send_message(middle[i]));
    wait_quiet();
    if (model.counters[MESSAGES] != 46)
      fail($sformatf("the model completed %0d messages, not 46", model.counters[MESSAGES]));
    check_counters();

    // the collision counter is gone and its address is unknown
    ring_wait_ready();
    ring_access(0, ADDR_COUNTERS + DROP_COLLISION, 0, value, error, latency);
    if (!error)
      fail($sformatf("read of 0x%03h answered without error (0x%08h)", ADDR_COUNTERS + DROP_COLLISION, value));
    ring_access(1, ADDR_COUNTERS + DROP_COLLISION, 32'h1, value, error, latency);
    if (!error)
      fail($sformatf("write of 0x%03h answered without error", ADDR_COUNTERS + DROP_COLLISION));
  endtask

  // The four FIFOs of paired lanes fill together behind a stalled walker, so every lane overflows.
  int uneven_stalls;

  function automatic void count_stall_overflows(longint overflows);
    if (overflows != 4)
      uneven_stalls++;
  endfunction

  // A nine-byte section takes the walker two core cycles of T ns and arrives in 9/32 of a lane
  // word of 2.352 ns, so each section of a stall puts the lanes 2 T / 2.352 - 9 / 32 words further
  // ahead of the walker, 0.57 at 1.0 ns and 0.43 at 0.833 ns. Every lane FIFO of 12 entries was
  // seen to overflow from about 11 words ahead at both periods, and the shortest stall gives 11.3
  // words: 20 sections at 1.0 ns and 27 at 0.833 ns.
  function automatic int shortest_stall();
    return int'($ceil(11.3 / (2.0 * core_period / LANE_PERIOD - 9.0 / 32.0)));
  endfunction

  // frames that arrive within 200 ns plus two walker cycles per stall section, 4.7 ns a frame
  function automatic int stall_window(int sections);
    return int'($floor((2 * sections * core_period + 200.0) * 10.0 / 47.0)) + 2;
  endfunction

  // two-word frames behind a frame of short sections that stalls the walker until the
  // lane FIFOs overflow, with lane 2 half a lane period ahead of the others
  task automatic test_lane_slip();
    bit [31:0] overflows_before;
    bit [31:0] overflows_after;
    int missed;
    wait_lanes_open();
    mark_lane_counts();
    uneven_stalls = 0;
    register_read(ADDR_COUNTERS + LANE_OVERFLOWS, overflows_before);
    missed = 0;
    for (int step = 0; step < 126; step++) begin
      int sections;
      int window;
      int first;
      sections = shortest_stall() + step % 42;
      send_when_open(single_frame(one_message(2, 9, 1, 1)));

      // the stall frame and the frames that arrive while the lanes may overflow are optional
      force_optional = 1;
      first = send(single_frame(one_message(sections, 1, 0, 1)), step / 42);
      window = stall_window(sections);
      for (int i = 0; i < window; i++)
        void'(send(single_frame(one_message(1, 9, 1, 1))));
      force_optional = 0;
      for (int i = 0; i < 24; i++)
        void'(send(single_frame(one_message(1, 9, 1, 1))));
      wait_started(first);
      if ($realtime >= paired_from)
        expected_resyncs++;
      paired_from = FOREVER;
      wait_quiet(20000.0);
      register_read(ADDR_COUNTERS + LANE_OVERFLOWS, overflows_after);
      count_stall_overflows(overflows_after - overflows_before);
      if (overflows_after == overflows_before)
        missed++;
      overflows_before = overflows_after;
    end

    // One-word frames once the lanes are paired. After the overflow the lanes pair again only
    // at a frame of two words or more, so each stall ends with two of them, of which the
    // second must arrive, and the one-word frames after the first 24 of the stall are lost.
    for (int step = 0; step < 126; step++) begin
      int sections;
      int window;
      int first;
      sections = shortest_stall() + step % 42;
      send_when_open(single_frame(one_message(1, 4, 0, 1)));

      // One-word frames back to back outrun the walker and the emitter. Only the first 24
      // follow each other closely, to avoid filling the buffer up to the page reserve.
      force_optional = 1;
      first = send(single_frame(one_message(sections, 1, 0, 1)), step / 42);
      window = stall_window(sections);
      for (int i = 0; i < window; i++)
        if (i < 24)
          void'(send(single_frame(one_message(1, 4, 0, 1))));
        else
          send_absent(single_frame(one_message(1, 4, 0, 1)), 1);
      for (int i = 0; i < 16; i++)
        send_absent(single_frame(one_message(1, 4, 0, 1)), 1);
      void'(send(single_frame(one_message(1, 9, 1, 1))));
      force_optional = 0;
      void'(send(single_frame(one_message(1, 9, 1, 1))));
      for (int i = 0; i < 24; i++)
        void'(send(single_frame(one_message(1, 4, 0, 1)), 1));
      wait_started(first);
      if ($realtime >= paired_from)
        expected_resyncs++;
      paired_from = FOREVER;
      wait_quiet(20000.0);
      register_read(ADDR_COUNTERS + LANE_OVERFLOWS, overflows_after);
      count_stall_overflows(overflows_after - overflows_before);
      if (overflows_after == overflows_before)
        missed++;
      overflows_before = overflows_after;
    end
    if (missed > 0)
      fail($sformatf("%0d of 252 stalls did not overflow a lane FIFO", missed));
    if (uneven_stalls > 0)
      fail($sformatf("%0d of 252 stalls did not overflow each of the four lanes once", uneven_stalls));
    expect_lane_counts("252 stalls", 0, 252, 252, 4 * 252);
    check_counters(1, 252 - missed);
  endtask

  // the ring answers a request held at a core reset at every point of its handshake

  int held_reset_cycle;

  task automatic ring_held_at_reset(bit write, real offset_ns, real length_ns, bit passing,
                                    output int answer_cycle, output int reset_cycle,
                                    input int address = ADDR_TIMEOUT, input bit [31:0] normal_read = 256);
    longint arrival;
    ring_packet_t packet;
    bit found;
    bit [15:0] timeout_addr;
    bit [31:0] data;
    int passed;
    real start;
    timeout_addr = {NODE_ID, 10'(address)};
    data = write ? 32'(rng.range(1, 511)) : 32'h5a5a_0f0f;
    ring_wait_ready();
    @(negedge ring_clk);
    start = $realtime;
    arrival = ring_cycle + 1;
    held_reset_cycle = -1;
    branches_running = 1;
    fork
      begin
        #(RING_PERIOD / 2 + offset_ns);
        held_reset_cycle = int'(ring_cycle - arrival);
        core_reset_recorded(length_ns);
        branches_running--;
      end
    join_none
    ring_drive(write, timeout_addr, data);

    // packets for other nodes on every second cycle pass in exactly one cycle
    for (int c = 2; passing && c <= 10; c += 2) begin
      #(start + c * RING_PERIOD - $realtime);
      ring_in_valid = 1'b1;
      ring_in_write = c[1];
      ring_in_done = c == 6;
      ring_in_error = 1'b0;
      ring_in_addr = {6'(NODE_ID + c), 10'(c)};
      ring_in_data = 32'hbeef_0000 | 32'(c);
      #(RING_PERIOD);
      ring_in_valid = 1'b0;
      ring_in_write = 1'b0;
      ring_in_done = 1'b0;
      ring_in_addr = '0;
      ring_in_data = '0;
    end
    ring_wait(timeout_addr, arrival, 40, packet, found);
    answer_cycle = -1;
    if (!found) begin
      fail($sformatf("%s held at a core reset %0.1f ns after it arrived was not answered within 40 cycles",
                     write ? "write" : "read", offset_ns));
    end else begin
      answer_cycle = int'(packet.cycle - arrival);
      passed = 0;
      for (int c = 2; passing && c <= 10; c += 2) begin
        ring_packet_t other;
        bit seen;
        ring_wait({6'(NODE_ID + c), 10'(c)}, arrival + c - 1, 4, other, seen);
        if (!seen || other.cycle != arrival + c + 1 || other.data != (32'hbeef_0000 | 32'(c)) ||
            other.done != (c == 6) || other.write != c[1])
          fail($sformatf("packet for node %0d did not pass in one cycle around a reset %0.1f ns into a held %s",
                         NODE_ID + c, offset_ns, write ? "write" : "read"));
        if (seen && other.cycle < packet.cycle)
          passed++;
      end
      if (answer_cycle > 8 + passed)
        fail($sformatf("%s held at a core reset %0.1f ns after it arrived answered after %0d cycles (%0d passing)",
                       write ? "write" : "read", offset_ns, answer_cycle, passed));
      if (!packet.done || packet.write != write)
        fail($sformatf("answer at a reset %0.1f ns into a held request has done %0d write %0d", offset_ns,
                       packet.done, packet.write));
      else if (packet.error && packet.data != (write ? data : 32'h0))
        fail($sformatf("error answer at a reset %0.1f ns into a held %s carries 0x%08h", offset_ns,
                       write ? "write" : "read", packet.data));
      else if (!packet.error && packet.data != (write ? data : normal_read))
        fail($sformatf("normal answer at a reset %0.1f ns into a held %s carries 0x%08h", offset_ns,
                       write ? "write" : "read", packet.data));
    end
    wait (branches_running == 0);
    reset_cycle = held_reset_cycle;
  endtask

  task automatic test_ring_core_reset();
    bit [31:0] value;
    bit error;
    int latency;
    int normal;
    int steps;
    int answer_cycle;
    int reset_cycle;
    int worst_after_reset;
    int errors_seen;
    int strict_requests;
    ring_wait_ready();
    ring_access(0, ADDR_TIMEOUT, 0, value, error, latency);
    normal = latency;
    steps = int'($ceil((normal + 1) * RING_PERIOD / 2.7)) + 3;
    note($sformatf("a read is answered after %0d ring cycles; %0d reset points per sweep", normal, steps));
    worst_after_reset = 0;
    errors_seen = 0;
    strict_requests = 0;

    // long reset, packets for other nodes passing throughout
    for (int k = 0; k < steps; k++)
      for (int write = 0; write < 2; write++) begin
        ring_held_at_reset(write, -4.0 + 2.7 * k, 300.0, 1, answer_cycle, reset_cycle);
        if (answer_cycle >= 0 && answer_cycle - reset_cycle > worst_after_reset && reset_cycle < answer_cycle)
          worst_after_reset = answer_cycle - reset_cycle;
        ring_access_at(ring_edge_after(last_core_rise, 8), 0, ADDR_TIMEOUT, 0, value);
        if (value != 256)
          fail($sformatf("TIMEOUT reads %0d after a core reset in a held request", value));
      end

    // reset at its minimum length
    for (int k = 0; k < steps; k++)
      for (int write = 0; write < 2; write++) begin
        ring_held_at_reset(write, -4.0 + 2.7 * k, 0.0, 0, answer_cycle, reset_cycle);
        if (answer_cycle >= 0 && answer_cycle - reset_cycle > worst_after_reset && reset_cycle < answer_cycle)
          worst_after_reset = answer_cycle - reset_cycle;
        ring_access_at(ring_edge_after(last_core_rise, 8), 0, ADDR_TIMEOUT, 0, value);
        if (value != 256)
          fail($sformatf("TIMEOUT reads %0d after a short core reset in a held request", value));
      end

    // Requests on the first to seventh ring edge after the rise of a reset at its minimum
    // length, then after the fall of a 130 ns reset. The node sees the reset by the third
    // edge after the fall, so only a request that arrives later, while the core is still in
    // reset, must be refused on the next cycle. Any other may be held for up to 8 cycles.
    for (int long_reset = 0; long_reset < 2; long_reset++)
      for (int edge_count = 1; edge_count <= 7; edge_count++)
        for (int phase = 0; phase < 4; phase++) begin
          bit write;
          bit refused_at_once;
          real length;
          real fall;
          real rise;
          real sample;
          longint arrival;
          ring_packet_t packet;
          bit found;
          bit [15:0] control_addr;
          string when;
          write = phase % 2;
          control_addr = {NODE_ID, 10'(ADDR_CONTROL)};
          length = long_reset ? 130.0 : minimum_reset_ns;
          ring_wait_ready();
          @(negedge ring_clk);
          fall = $realtime + 0.3 + 5.3 * phase;
          rise = fall + length;
          sample = ring_edge_after(long_reset ? fall : rise, edge_count);
          refused_at_once = sample > ring_edge_after(fall, 3) && sample < core_edge_after(rise, 11);
          when = $sformatf("on ring edge %0d after the %s of a %0.1f ns core reset", edge_count,
                           long_reset ? "fall" : "rise", length);
          branches_running = 1;
          fork
            begin
              #(fall - $realtime);
              core_reset_recorded(length);
              branches_running--;
            end
          join_none

          // the request is driven from the falling edge before the edge that samples it
          #(sample - RING_PERIOD / 2 - $realtime);
          arrival = ring_cycle + 1;
          ring_drive(write, control_addr, 32'h1);
          wait (branches_running == 0);
          ring_wait(control_addr, arrival, 12, packet, found);
          if (!found) begin
            fail($sformatf("request %s was not answered", when));
          end else if (refused_at_once) begin
            if (!packet.error || !packet.done || packet.write != write || packet.cycle != arrival + 1 ||
                (write ? packet.data != 1 : packet.data != 0))
              fail($sformatf("request %s, after the node must have seen it, answered after %0d cycles with error %0d data 0x%08h",
                             when, packet.cycle - arrival, packet.error, packet.data));
          end else if (packet.error) begin
            errors_seen++;
            if (!packet.done || packet.write != write || packet.cycle > arrival + 8 ||
                (write ? packet.data != 1 : packet.data != 0))
              fail($sformatf("request %s refused after %0d cycles with 0x%08h", when, packet.cycle - arrival,
                             packet.data));
          end else if (!packet.done || packet.write != write || packet.data != 1 || packet.cycle > arrival + 8) begin
            fail($sformatf("request %s served after %0d cycles with 0x%08h", when, packet.cycle - arrival,
                           packet.data));
          end
          if (refused_at_once)
            strict_requests++;
          if ($realtime < ring_edge_after(last_core_rise, 8) - RING_PERIOD / 2 - 1.0)
            ring_access_at(ring_edge_after(last_core_rise, 8), 0, ADDR_CONTROL, 0, value);
          else
            register_read(ADDR_CONTROL, value);
          if (value != 1)
            fail($sformatf("CONTROL reads 0x%08h after a core reset", value));
        end
    if (strict_requests == 0)
      fail("no request arrived after the node must have seen a core reset");
    note($sformatf("worst answer %0d ring cycles after the reset edge; %0d early requests refused; %0d refused at once",
                   worst_after_reset, errors_seen, strict_requests));
    check_counters();
  endtask

  // lane 2 reset in the middle of a frame at every phase of the lane and core clocks
  task automatic test_lane_reset_phase();
    int core_bins[10];
    int empty_bins;
    wait_lanes_open();
    mark_lane_counts();
    foreach (core_bins[i])
      core_bins[i] = 0;
    for (int step = 0; step < 48; step++) begin
      int cut;
      real fall;
      real first_edge;
      real tick;
      wait_lanes_open();
      for (int i = 0; i < 3; i++)
        void'(send(single_frame(one_message(1, 9, 1, 1))));

      // a seven-word frame cut after its fourth word on lane 2, so still in progress on the third edge
      send_absent(single_frame(one_message(1, 9, 1, 7)));
      cut = next_frame_serial - 1;
      wait_started(cut);
      fall = capture_time(cut, 3, 2) + 0.01 + step * LANE_PERIOD / 48.0;
      #(fall - $realtime);
      core_bins[int'($floor((fall - core_period / 2) / core_period * 10.0)) % 10]++;

      // a frame whose first word lane 2 samples on its first edge after the release
      first_edge = lane_edge_after(2, fall + minimum_reset_ns, 1);
      tick = first_edge - 0.05 - LANE_PERIOD / 2 - lane_phase[2];
      branches_running = 1;
      fork
        begin
          int serial;
          #(tick - LANE_PERIOD / 2 - $realtime);
          serial = send(single_frame(one_message(1, 9, 1, 1)));
          for (int i = 0; i < 16; i++)
            void'(send(single_frame(one_message(1, 9, 1, 1))));
          wait_started(serial);
          if (frame_start[serial] > tick + 0.01)
            fail($sformatf("the frame for lane 2's first edge after its reset started at %0.3f ns, not %0.3f ns",
                           frame_start[serial], tick));
          foreach (recent[i])
            if (recent[i].serial == serial && recent[i].kind != KIND_ABSENT)
              fail("the frame on lane 2's first edge after its reset was taken as one the lanes may keep");
          branches_running--;
        end
      join_none
      lane_reset(2);
      wait (branches_running == 0);
      wait_quiet();
    end
    empty_bins = 0;
    foreach (core_bins[i])
      if (core_bins[i] == 0)
        empty_bins++;
    if (empty_bins > 0)
      fail($sformatf("lane resets missed %0d of 10 tenths of the core clock period", empty_bins));
    expect_lane_counts("48 resets of lane 2 in mid-frame", 48, 48, 48, 0);
    known_cuts = 48;
    check_counters(1, 0, 0);
  endtask

  // core clock stop

  // holds core_clk low from its next falling edge, and returns at that edge with the last rise
  task automatic stop_core_clock(output real last_rise);
    @(posedge core_clk);
    last_rise = $realtime;
    core_stop_request = 1;
    @(negedge core_clk);
  endtask

  // returns at the first rising edge after the restart
  task automatic start_core_clock(real last_rise);
    core_stop_request = 0;
    @(posedge core_clk);
    core_stopped_ns += $realtime - last_rise - core_period;
  endtask

  // A minimum reset of lane 2 that falls about 5 ns after core_clk stops, with core_clk back
  // 5 to 100 ns after the reset ends. Where the lane leaves reset before core_clk returns,
  // a frame is presented on every lane while the clock is still stopped, and it must be lost.
  task automatic test_core_clock_stop();
    real gaps[$];
    wait_lanes_open();
    eg_ready_percent = 100;
    sd_ready_percent = 100;
    gaps.push_back(24.0);
    gaps.push_back(40.0);
    gaps.push_back(100.0);
    gaps.push_back(real'(rng.range(24, 100)));
    gaps.push_back(real'(rng.range(5, 20)));
    gaps.push_back(real'(rng.range(24, 100)));
    gaps.push_back(real'(rng.range(5, 20)));
    foreach (gaps[round]) begin
      bit [31:0] resyncs_before;
      bit [31:0] resyncs_after;
      real last_rise;
      real rise;
      real restart;
      real limit;
      bit late_restart;
      late_restart = gaps[round] >= 40.0;
      register_read(ADDR_COUNTERS + RESYNCS, resyncs_before);

      // traffic on all lanes, cut by the stop with words of its last frame in the FIFOs, or
      // drained where the stopped clock must leave room for a further frame
      background_traffic(real'(rng.range(300, 600)));
      wait_background();
      wait_stream_empty();
      if (late_restart)
        #(real'(rng.range(8, 10)) * LANE_PERIOD);
      else
        #(LANE_PERIOD + real'(rng.range(0, 2351)) / 1000.0);
      stop_core_clock(last_rise);
      #(5.0 + real'(rng.range(0, 2351)) / 1000.0);
      lane_reset(2, 4 * LANE_PERIOD);
      rise = $realtime;

      // two words whose first one lane 2 samples on its 13th edge after the rise
      if (late_restart) begin
        real tick;
        tick = lane_edge_after(2, rise, 13) - 0.05 - LANE_PERIOD / 2 - lane_phase[2];
        #(tick - LANE_PERIOD / 2 - $realtime);
        send_absent(single_frame(one_message(1, 9, 1, 1)));
      end
      #(rise + gaps[round] - $realtime);
      if (late_restart && (current != null || stream.size() > 0))
        fail($sformatf("the frame for the stopped core clock was still being sent at %0.1f ns after the rise",
                       gaps[round]));
      start_core_clock(last_rise);
      restart = $realtime;

      // the lane accepts words once its FIFO's core side has seen the reset
      if (lane_discard_until[2] < restart)
        lane_discard_until[2] = restart;
      limit = restart + 19.0;
      if (lane_accept_from[2] < limit)
        lane_accept_from[2] = limit;
      note($sformatf("core_clk stopped from %0.3f to %0.3f ns, lane 2 reset from %0.3f to %0.3f ns",
                     last_rise + core_period / 2, restart, rise - 4 * LANE_PERIOD, rise));

      // traffic again, every frame from the lane's acceptance delivered, one resynchronization
      background_traffic(real'(rng.range(300, 600)));
      wait_background();
      wait_quiet();
      register_read(ADDR_COUNTERS + RESYNCS, resyncs_after);
      if (resyncs_after != resyncs_before + 1)
        fail($sformatf("RESYNCS went from %0d to %0d over a lane 2 reset with core_clk back %0.1f ns after it",
                       resyncs_before, resyncs_after, restart - rise));
    end
    check_counters(1, 0, 0);
  endtask

  // lane clock stop

  // holds a lane clock low from its next falling edge; returns the first edge that it misses
  task automatic stop_lane_clock(int lane, output real first_missed);
    wait (lane_clock[lane] === 1'b1);
    wait (lane_clock[lane] === 1'b0);
    lane_run[lane] = 1'b0;
    first_missed = lane_edge_after(lane, $realtime, 1);
  endtask

  // lets a lane clock run again from its next falling edge, on its own grid; returns its first edge
  task automatic start_lane_clock(int lane, output real first_edge);
    wait (lane_clock[lane] === 1'b1);
    wait (lane_clock[lane] === 1'b0);
    lane_run[lane] = 1'b1;
    first_edge = lane_edge_after(lane, $realtime, 1);
  endtask

  // the lane takes no word from a time on, and frames still in flight may be lost
  function automatic void lane_closed_now(int lane, real discard_from);
    if ($realtime >= paired_from)
      expected_resyncs++;
    paired_from = FOREVER;
    cut_frames($realtime);
    lanes_closed(lane, lane, discard_from);
  endfunction

  // Edges are counted from the restart, since a stopped clock has none after the rise.
  function automatic void lane_released_at(int lane, real first_edge);
    lane_discard_until[lane] = lane_edge_after(lane, first_edge - 0.01, 10) + 0.001;
    lane_accept_from[lane] = lane_edge_after(lane, first_edge - 0.01, 12) - 0.001;
  endfunction

  // Lane 1 stops with traffic on all lanes: (a) a few ns into a minimum reset of the lane,
  // which rises while the clock is stopped, (b) before the reset falls, and (c) with no
  // reset, followed by a lane reset with the clock running. The clock restarts 20 to 200 ns
  // after the rise, or after the stop in (c).
  task automatic test_lane_clock_stop();
    string cases[$];
    real gaps[$];
    wait_lanes_open();
    eg_ready_percent = 100;
    sd_ready_percent = 100;
    for (int round = 0; round < 4; round++) begin
      cases.push_back("a");
      cases.push_back("b");
    end
    cases.push_back("c");
    cases.push_back("c");
    gaps = '{20.0, 20.0, 200.0, 200.0, real'(rng.range(20, 200)), real'(rng.range(20, 200)),
             real'(rng.range(20, 200)), real'(rng.range(20, 200)), real'(rng.range(20, 200)),
             real'(rng.range(20, 200))};
    foreach (cases[round]) begin
      bit [31:0] resyncs_before;
      bit [31:0] resyncs_after;
      bit [31:0] overflows_before;
      bit [31:0] overflows_after;
      real stop;
      real first_missed;
      real fall;
      real rise;
      real first_edge;
      real accept;
      int certain_after;
      int edges;
      int frames_stopped;
      int first_serial;
      string what;
      first_serial = next_frame_serial;
      register_read(ADDR_COUNTERS + RESYNCS, resyncs_before);
      register_read(ADDR_COUNTERS + LANE_OVERFLOWS, overflows_before);
      background_traffic(real'(rng.range(300, 500)) + gaps[round] + (cases[round] == "c" ? 1100.0 : 500.0));
      #(real'(rng.range(250, 450)) + real'(rng.range(0, 2351)) / 1000.0);

      case (cases[round])
        "a": begin
          fall = $realtime;
          rx_rst_n[1] = 1'b0;
          lane_closed_now(1, lane_edge_after(1, fall, 3) - 0.001);
          #(0.3 + 1.2 * (round / 2) + real'(rng.range(0, 1000)) / 1000.0);
          stop_lane_clock(1, first_missed);
          stop = $realtime;
          if (first_missed < lane_discard_from[1])
            lane_discard_from[1] = first_missed - 0.001;
          if (stop >= fall + 4 * LANE_PERIOD)
            fail("lane 1 clock stopped after its reset had ended");
          #(fall + 4 * LANE_PERIOD - $realtime);
          rx_rst_n[1] = 1'b1;
          rise = $realtime;
          #(gaps[round]);
          start_lane_clock(1, first_edge);
          lane_released_at(1, first_edge);
        end
        "b": begin
          stop_lane_clock(1, first_missed);
          stop = $realtime;
          lane_closed_now(1, first_missed - 0.001);
          #(1.0 + real'(rng.range(0, 19000)) / 1000.0);
          fall = $realtime;
          rx_rst_n[1] = 1'b0;
          #(4 * LANE_PERIOD);
          rx_rst_n[1] = 1'b1;
          rise = $realtime;
          #(gaps[round]);
          start_lane_clock(1, first_edge);
          lane_released_at(1, first_edge);
        end
        default: begin
          int delivered;
          stop_lane_clock(1, first_missed);
          stop = $realtime;
          lane_closed_now(1, first_missed - 0.001);
          #(gaps[round]);
          start_lane_clock(1, first_edge);

          // the frames until the next lane reset may or may not arrive
          lane_discard_until[1] = first_edge - 0.002;
          delivered = model.emitted_messages;
          #(real'(rng.range(200, 400)));
          note($sformatf("%0d messages delivered in the %0.1f ns from the restart of lane 1 to its reset",
                         model.emitted_messages - delivered, $realtime - first_edge));
          fall = $realtime;
          lane_reset(1, 4 * LANE_PERIOD);
        end
      endcase
      accept = lane_accept_from[1];
      what = $sformatf("case (%s), lane 1 clock stopped from %0.3f to %0.3f ns, reset from %0.3f to %0.3f ns",
                       cases[round], stop, first_edge - LANE_PERIOD / 2, fall,
                       cases[round] == "c" ? $realtime : rise);
      frames_stopped = 0;
      for (int serial = first_serial; serial < next_frame_serial; serial++)
        if (frame_start.exists(serial) && frame_start[serial] >= stop && frame_start[serial] < first_edge)
          frames_stopped++;
      if (cases[round] == "a") begin
        edges = 0;
        while (lane_edge_after(1, fall, edges + 1) < stop)
          edges++;
        what = $sformatf("%s, %0d lane 1 edges between the fall and the stop", what, edges);
      end
      note($sformatf("%s, %0d frames started while stopped", what, frames_stopped));

      // every frame from the lane's acceptance delivered, no overflow, and one resynchronization
      // unless lane 1 was paired again between the restart and its reset in case (c)
      wait_background();
      wait_quiet();
      certain_after = 0;
      foreach (recent[i])
        if (recent[i].kind == KIND_CERTAIN && frame_start[recent[i].serial] >= accept - 20.0)
          certain_after++;
      if (certain_after == 0)
        fail($sformatf("no frame was certain after lane 1 accepted words again in %s", what));
      register_read(ADDR_COUNTERS + RESYNCS, resyncs_after);
      register_read(ADDR_COUNTERS + LANE_OVERFLOWS, overflows_after);
      if (resyncs_after != resyncs_before + 1 && !(cases[round] == "c" && resyncs_after == resyncs_before + 2))
        fail($sformatf("RESYNCS went from %0d to %0d in %s", resyncs_before, resyncs_after, what));
      if (overflows_after != overflows_before)
        fail($sformatf("LANE_OVERFLOWS went from %0d to %0d in %s", overflows_before, overflows_after, what));
    end
    check_counters(1, 0, 0);
  endtask

  // clock stops on other lanes and across core resets

  // A minimum reset of a lane with that lane's clock stopped, either a few ns into the reset or
  // before it falls, and restarted a gap after the rise.
  task automatic lane_stop_across_reset(int lane, bit reset_first, real gap);
    real stop;
    real first_missed;
    real fall;
    real rise;
    real first_edge;
    real accept;
    int certain_after;
    string what;
    mark_lane_counts();
    background_traffic(real'(rng.range(300, 500)) + gap + 500.0);
    #(real'(rng.range(250, 450)) + real'(rng.range(0, 2351)) / 1000.0);
    if (reset_first) begin
      fall = $realtime;
      rx_rst_n[lane] = 1'b0;
      lane_closed_now(lane, lane_edge_after(lane, fall, 3) - 0.001);
      #(0.3 + real'(rng.range(0, 4600)) / 1000.0);
      stop_lane_clock(lane, first_missed);
      stop = $realtime;
      if (first_missed < lane_discard_from[lane])
        lane_discard_from[lane] = first_missed - 0.001;
      #(fall + 4 * LANE_PERIOD - $realtime);
    end else begin
      stop_lane_clock(lane, first_missed);
      stop = $realtime;
      lane_closed_now(lane, first_missed - 0.001);
      #(1.0 + real'(rng.range(0, 19000)) / 1000.0);
      fall = $realtime;
      rx_rst_n[lane] = 1'b0;
      #(4 * LANE_PERIOD);
    end
    rx_rst_n[lane] = 1'b1;
    rise = $realtime;
    #(gap);
    start_lane_clock(lane, first_edge);
    lane_released_at(lane, first_edge);
    accept = lane_accept_from[lane];
    what = $sformatf("lane %0d clock stopped from %0.3f to %0.3f ns, reset from %0.3f to %0.3f ns", lane, stop,
                     first_edge - LANE_PERIOD / 2, fall, rise);
    note(what);
    wait_background();
    wait_quiet();
    certain_after = 0;
    foreach (recent[i])
      if (recent[i].kind == KIND_CERTAIN && frame_start[recent[i].serial] >= accept - 20.0)
        certain_after++;
    if (certain_after == 0)
      fail($sformatf("no frame was certain after lane %0d accepted words again (%s)", lane, what));
    expect_lane_counts(what, 0, 1, 1, 0);
  endtask

  // A minimum reset of a lane that falls about 5 ns after core_clk stops, with core_clk back a gap
  // after the rise. With a late restart a frame is presented from the lane's 13th edge while
  // core_clk is still stopped, and it must be lost.
  task automatic core_stop_across_lane_reset(int lane, real gap);
    real last_rise;
    real rise;
    real restart;
    real limit;
    bit late_restart;
    string what;
    late_restart = gap >= 40.0;
    mark_lane_counts();
    background_traffic(real'(rng.range(300, 600)));
    wait_background();
    wait_stream_empty();
    if (late_restart)
      #(real'(rng.range(8, 10)) * LANE_PERIOD);
    else
      #(LANE_PERIOD + real'(rng.range(0, 2351)) / 1000.0);
    stop_core_clock(last_rise);
    #(5.0 + real'(rng.range(0, 2351)) / 1000.0);
    lane_reset(lane, 4 * LANE_PERIOD);
    rise = $realtime;
    if (late_restart) begin
      real tick;
      tick = lane_edge_after(lane, rise, 13) - 0.05 - LANE_PERIOD / 2 - lane_phase[lane];
      #(tick - LANE_PERIOD / 2 - $realtime);
      send_absent(single_frame(one_message(1, 9, 1, 1)));
    end
    #(rise + gap - $realtime);
    if (late_restart && (current != null || stream.size() > 0))
      fail($sformatf("the frame for the stopped core clock was still being sent %0.1f ns after the rise", gap));
    start_core_clock(last_rise);
    restart = $realtime;
    if (lane_discard_until[lane] < restart)
      lane_discard_until[lane] = restart;
    limit = restart + 19.0;
    if (lane_accept_from[lane] < limit)
      lane_accept_from[lane] = limit;
    what = $sformatf("core_clk stopped from %0.3f to %0.3f ns, lane %0d reset from %0.3f to %0.3f ns",
                     last_rise + core_period / 2, restart, lane, rise - 4 * LANE_PERIOD, rise);
    note(what);
    background_traffic(real'(rng.range(300, 600)));
    wait_background();
    wait_quiet();
    expect_lane_counts(what, 0, 1, 1, 0);
  endtask

  // A minimum core reset that falls and rises while core_clk is stopped, with egress idle and
  // words of two frames captured by the lanes meanwhile. The core enters reset on the first edge
  // of the restart, so the edges of the release are counted from there.
  task automatic core_stop_across_core_reset(real gap);
    real last_rise;
    real fall;
    real rise;
    real restart;
    string what;
    wait_quiet();
    stop_core_clock(last_rise);
    #(1.0 + real'(rng.range(0, 2000)) / 1000.0);
    core_rst_n = 1'b0;
    fall = $realtime;
    lanes_closed(0, 3, fall);
    paired_from = FOREVER;
    core_ring_ready_from = FOREVER;
    send_absent(single_frame(one_message(1, 9, 1, 1)));
    send_absent(single_frame(one_message(1, 9, 1, 2)));
    #(minimum_reset_ns);
    core_rst_n = 1'b1;
    rise = $realtime;
    #(rise + gap - $realtime);
    if (current != null || stream.size() > 0)
      fail($sformatf("the frames for the stopped core clock were still being sent %0.1f ns after the rise", gap));
    start_core_clock(last_rise);
    restart = $realtime;

    // what the monitor does at the second edge of a core reset, which it never sees here
    model.core_reset_seen();
    eg_presented = 0;
    descriptors_taken = 0;
    sections_taken = 0;
    optional_frames = 0;
    absent_frames = 0;
    expected_resyncs = 0;
    known_cuts = 0;
    for (int lane = 0; lane < 4; lane++)
      lane_release_after_core(lane, core_edge_after(restart, 9));
    core_ring_ready_from = restart + 8 * RING_PERIOD;
    model.schedule_known = 1;
    model.scrub_origin = longint'((core_edge_after(restart, 11) - core_stopped_ns) / core_period);
    what = $sformatf("core_clk stopped from %0.3f to %0.3f ns, core reset from %0.3f to %0.3f ns",
                     last_rise + core_period / 2, restart, fall, rise);
    note(what);

    // counters from their reset values, with nothing of the two frames counted
    for (int i = 0; i < COUNTER_COUNT; i++)
      lane_marked[i] = 0;
    foreach (model_marked[i])
      model_marked[i] = 0;
    lost_marked = 0;
    expect_lane_counts($sformatf("the reset (%s)", what), 0, 0, 0, 0);
    mark_lane_counts();
    background_traffic(real'(rng.range(300, 600)));
    wait_background();
    wait_quiet();
    expect_lane_counts(what, 0, 0, 0, 0);
  endtask

  // Lane clock stops across lane resets on the other three lanes, core_clk stopped across resets of
  // lanes 0, 1 and 3, and core_clk stopped across a core reset. The lanes are taken in turn from
  // the seed.
  task automatic test_clock_stop_resets();
    int other_lanes[3];
    other_lanes = '{0, 2, 3};
    wait_lanes_open();
    eg_ready_percent = 100;
    sd_ready_percent = 100;
    for (int round = 0; round < 4; round++)
      lane_stop_across_reset(other_lanes[(seed + round) % 3], round % 2 == 0,
                             (round < 2) ? 20.0 : real'(rng.range(20, 200)));
    other_lanes = '{0, 1, 3};
    core_stop_across_lane_reset(other_lanes[seed % 3], real'(rng.range(5, 20)));
    core_stop_across_lane_reset(other_lanes[(seed + 1) % 3], real'(rng.range(40, 100)));
    core_stop_across_lane_reset(other_lanes[(seed + 2) % 3], real'(rng.range(24, 100)));
    core_stop_across_core_reset(real'(rng.range(5, 20)));
    core_stop_across_core_reset(real'(rng.range(40, 100)));
    check_counters(1, 0, 0);
  endtask

  // lane clock stops outside a reset, and across a core reset

  bit feeding;
  bit feed_short;

  // Frames beside a scenario until feeding is cleared: one-word frames of 30 bytes, each behind
  // one idle word, while feed_short is set, and back-to-back frames of two to four words otherwise.
  task automatic feed_frames();
    feeding = 1;
    traffic_running = 1;
    fork
      begin
        while (feeding) begin
          if (stream.size() >= 2)
            @(posedge core_clk);
          else if (feed_short)
            void'(send(single_frame(one_message(1, 4, 0, 1)), 1));
          else
            void'(send(single_frame(one_message(1, 9, 1, rng.range(1, 3)))));
        end
        traffic_running = 0;
      end
    join_none
  endtask

  task automatic stop_feeding();
    feeding = 0;
    wait_background();
  endtask

  // a frame of a 74-byte and a 102-byte message, six words
  function automatic fhp_frame two_message_frame();
    fhp_frame frame;
    frame = new();
    frame.add(one_message(1, 9, 1, 2));
    frame.add(one_message(1, 9, 1, 3));
    return frame;
  endfunction

  // holds a lane clock low over count edges from a given one; returns the first edge after the restart
  task automatic skip_lane_edges(int lane, real first, int count, output real first_edge);
    real first_missed;
    if (first - LANE_PERIOD + 0.3 < $realtime) begin
      fail($sformatf("stimulus: lane %0d edge at %0.3f ns comes too soon to stop the clock before it", lane,
                     first));
      first_edge = $realtime;
      return;
    end
    #(first - LANE_PERIOD + 0.3 - $realtime);
    stop_lane_clock(lane, first_missed);
    #((count - 1) * LANE_PERIOD + 0.1);
    start_lane_clock(lane, first_edge);
    if (first_missed < first - 0.01 || first_missed > first + 0.01 ||
        first_edge < first + count * LANE_PERIOD - 0.01 || first_edge > first + count * LANE_PERIOD + 0.01)
      fail($sformatf("stimulus: lane %0d missed from %0.3f ns and restarted at %0.3f ns, not %0.3f and %0.3f ns",
                     lane, first_missed, first_edge, first, first + count * LANE_PERIOD));
  endtask

  // A stop from a given word of the last of three six-word frames, with nothing sent after them
  // until the MAC resets the stopped lane. The word before the first missed edge is held in the
  // capture register until the restart, so the messages that reach that word may be lost. The
  // frame is cut, by the lane disagreement of its early end on the stopped lane or else by the
  // reset.
  task automatic slip_then_reset(int lane, int word, int edges);
    int target;
    real first_edge;
    string what;
    mark_lane_counts();
    for (int i = 0; i < 4; i++)
      void'(send(single_frame(one_message(1, 9, 1, 1))));
    target = 0;
    for (int i = 0; i < 3; i++)
      target = send(two_message_frame());
    wait_started(target);
    model.make_optional(target, 32 * (word - 1));
    optional_frames++;
    known_cuts++;
    skip_lane_edges(lane, capture_time(target, word, lane), edges, first_edge);
    what = $sformatf("a stop of lane %0d over %0d edges from word %0d of a six-word frame at %0.3f ns", lane, edges,
                     word, capture_time(target, word, lane));
    note(what);
    wait_quiet(4000.0);

    // the MAC's reset of the stopped lane, then frames of two words and more
    lane_reset(lane);
    wait_lanes_open();
    for (int i = 0; i < 6; i++)
      void'(send(single_frame(one_message(1, 9, 1, rng.range(1, 3)))));
    for (int i = 0; i < 3; i++)
      void'(send(two_message_frame()));
    wait_quiet(4000.0);
    expect_lane_counts(what, 1, 1, 1, 0);
  endtask

  // a stop over idle edges between two frames, from the first or the second idle edge
  task automatic slip_idle(int lane, int edges);
    int anchor;
    int ahead;
    real first;
    real first_edge;
    string what;
    mark_lane_counts();
    anchor = send(single_frame(one_message(1, 9, 1, 1)));
    ahead = send(single_frame(one_message(1, 9, 1, 1)));
    void'(send(single_frame(one_message(1, 9, 1, 1)), edges + 3));
    for (int i = 0; i < 8; i++)
      void'(send(single_frame(one_message(1, 9, 1, 1))));
    wait_started(anchor);
    first = capture_time(anchor, 0, lane) + rng.range(4, 5) * LANE_PERIOD;
    skip_lane_edges(lane, first, edges, first_edge);
    if (capture_time(ahead, 1, lane) > first - LANE_PERIOD + 0.01 ||
        first_edge > capture_time(ahead, 1, lane) + (edges + 3) * LANE_PERIOD + 0.01)
      fail("stimulus: the stop of the idle-edge case missed a word");
    what = $sformatf("a stop of lane %0d over %0d idle edges from %0.3f ns", lane, edges, first);
    note(what);
    wait_quiet(4000.0);
    expect_lane_counts(what, 0, 0, 0, 0);
  endtask

  // Lane clocks stopped outside a reset, the lane from the seed in turn: idle edges only, the
  // last word of a frame, and word 3 or 4 of a frame whose first message ends in word 2. That
  // message may be lost from a stop at word 3 and must arrive from a stop at word 4.
  task automatic test_lane_clock_slip();
    wait_lanes_open();
    eg_ready_percent = 100;
    sd_ready_percent = 100;
    send_when_open(single_frame(one_message(1, 9, 1, 1)));
    wait_quiet();
    for (int group = 0; group < 4; group++) begin
      slip_idle((seed + 3 * group) % 4, (group == 3) ? 40 : rng.range(1, 6));
      slip_then_reset((seed + 3 * group + 1) % 4, 5, rng.range(1, 4));
      slip_then_reset((seed + 3 * group + 2) % 4, 3 + group % 2, 1);
    end
    check_counters(1, 0, 0);
  endtask

  // A core reset that falls while a lane clock is high, with that clock held low from its next
  // falling edge, so that the lane sees no edge of the reset, and restarted a gap after the rise.
  // No word that the lane took before the reset may be delivered.
  task automatic core_reset_lane_stopped(int lane, bit short_before, real gap);
    real fall;
    real stop;
    real first_missed;
    real rise;
    real first_edge;
    string frames;
    string what;
    frames = short_before ? "one-word" : "longer";
    feed_short = short_before;
    feed_frames();
    #(real'(rng.range(300, 500)));
    wait (lane_clock[lane] === 1'b0);
    wait (lane_clock[lane] === 1'b1);
    #(0.05 + real'(rng.range(0, 1000)) / 1000.0);

    // core reset with the lane stopped
    fall = $realtime;
    core_rst_n = 1'b0;
    lanes_closed(0, 3, fall);
    paired_from = FOREVER;
    core_ring_ready_from = FOREVER;
    stop_lane_clock(lane, first_missed);
    stop = $realtime;
    if (stop - fall >= LANE_PERIOD / 2)
      fail($sformatf("stimulus: lane %0d had a rising edge between the core reset and its stop", lane));
    #(fall + minimum_reset_ns - $realtime);
    core_rst_n = 1'b1;
    rise = $realtime;
    last_core_rise = rise;
    for (int other = 0; other < 4; other++)
      if (other != lane)
        lane_release_after_core(other, core_edge_after(rise, 10));
    core_ring_ready_from = rise + 8 * RING_PERIOD;
    model.schedule_known = 1;
    model.scrub_origin = longint'((core_edge_after(rise, 11) - core_stopped_ns) / core_period);
    for (int i = 0; i < COUNTER_COUNT; i++)
      lane_marked[i] = 0;
    foreach (model_marked[i])
      model_marked[i] = 0;
    lost_marked = 0;

    // restart with longer frames, released from the restart
    #(gap);
    feed_short = 0;
    start_lane_clock(lane, first_edge);
    if (first_edge > core_edge_after(rise, 11)) begin
      lane_discard_until[lane] = lane_edge_after(lane, first_edge - 0.01, 10) + 0.001;
      lane_accept_from[lane] = lane_edge_after(lane, first_edge - 0.01, 12) - 0.001;
    end else begin
      lane_release_after_core(lane, core_edge_after(rise, 10));
    end
    what = $sformatf("a core reset from %0.3f to %0.3f ns with lane %0d stopped from %0.3f to %0.3f ns after %0s frames",
                     fall, rise, lane, stop, first_edge - LANE_PERIOD / 2, frames);
    note(what);

    // one-word frames again once the lanes are paired on longer ones
    #(real'(rng.range(300, 500)));
    feed_short = 1;
    #(150.0);
    stop_feeding();
    wait_quiet(4000.0);
    expect_lane_counts(what, 0, 0, 0, 0);
  endtask

  // Core resets with one lane clock stopped from before its first edge of the reset until after the
  // rise, the lane from the seed in turn, after one-word and after longer frames.
  task automatic test_lane_stop_core_reset();
    real gaps[$];
    wait_lanes_open();
    eg_ready_percent = 100;
    sd_ready_percent = 100;
    gaps = '{100.0, 20.0, real'(rng.range(40, 100)), real'(rng.range(40, 100)), real'(rng.range(40, 100)),
             real'(rng.range(40, 100)), real'(rng.range(40, 100)), real'(rng.range(40, 100))};

    // one-word frames are lost until a frame of two words or more, the first or the second, pairs the lanes
    force_optional = 1;
    void'(send(single_frame(one_message(1, 9, 1, 1))));
    force_optional = 0;
    void'(send(single_frame(one_message(1, 9, 1, 1))));
    wait_quiet();
    foreach (gaps[round])
      core_reset_lane_stopped((seed + round) % 4, round % 2 == 0, gaps[round]);
    check_counters(1, 0, 0);
  endtask

  // position of a time in the period of a lane clock, from 0 to under one lane period
  function automatic real lane_offset(int lane, real time_ns);
    real offset;
    offset = time_ns - lane_edge(lane, 0);
    return offset - $floor(offset / LANE_PERIOD) * LANE_PERIOD;
  endfunction

  // The core edge that releases the lanes, the 10th after the rise, stepped over a lane period in
  // 48 steps against lane 0 and so against every lane, or 0 where every core edge at the step
  // lies within 1.5 ps of a lane edge. A zero-delay simulation decides such an edge by the order
  // of events.
  function automatic real release_edge_at(real after, real base, int step);
    real target;
    real best;
    real best_distance;
    real edge_time;
    target = base + step * LANE_PERIOD / 48.0;
    best = 0.0;
    best_distance = LANE_PERIOD;
    edge_time = core_edge_after(after, 1);
    for (int n = 0; n < 600; n++) begin
      real distance;
      bit clear;
      distance = lane_offset(0, edge_time) - target;
      distance = distance - $floor(distance / LANE_PERIOD + 0.5) * LANE_PERIOD;
      if (distance < 0.0)
        distance = -distance;
      clear = 1;
      for (int lane = 0; lane < 4; lane++)
        if (lane_offset(lane, edge_time + 0.0015) < 0.003)
          clear = 0;
      if (clear && distance < best_distance) begin
        best = edge_time;
        best_distance = distance;
      end
      edge_time += core_period;
    end
    if (best_distance > LANE_PERIOD / 96.0)
      return 0.0;
    return best;
  endfunction

  // keys of the frames on the last discarding and the first accepting edge, and whether each came
  bit [23:0] release_keys[2];
  bit release_delivered[2];
  bit release_watch;

  always @(posedge core_clk)
    if (release_watch && core_rst_n === 1'b1 && sd_valid === 1'b1 && sd_ready === 1'b1)
      for (int i = 0; i < 2; i++)
        if ({sd_pc_id, sd_seq_id} == release_keys[i])
          release_delivered[i] = 1;

  // Core resets at the minimum length whose release edge steps over a lane period. After each
  // rise a frame starts on the last edge on which some lane must still discard, with a word on
  // every edge that may go either way, and frames of two words follow from the first edge on
  // which every lane must accept. The first frame is never delivered and the others always are.
  task automatic test_core_release_phase();
    int step_bins[48];
    int empty_bins;
    int skipped;
    int deciding[4];
    string failed_steps;
    string first_failure;
    real base;
    wait_lanes_open();
    eg_ready_percent = 100;
    sd_ready_percent = 100;
    foreach (step_bins[i])
      step_bins[i] = 0;
    foreach (deciding[i])
      deciding[i] = 0;
    skipped = 0;
    failed_steps = "";
    base = lane_offset(0, core_edge_after($realtime, 1));
    for (int step = 0; step < 48; step++) begin
      real release_edge;
      real rise;
      real last_discard;
      real first_accept;
      real position;
      int words;
      int span;
      int absent;
      int first;
      fhp_frame frame;
      fhp_frame next;
      string what;
      wait_quiet();

      // the reset, placed so that its release edge comes at the step's phase
      release_edge = release_edge_at($realtime + minimum_reset_ns + 10.0 * core_period + 5.0, base, step);
      if (release_edge == 0.0) begin
        note($sformatf("phase step %0d left out: a lane edge within 1.5 ps of the release edge", step));
        skipped++;
        continue;
      end
      rise = release_edge - 9.5 * core_period;
      #(rise - minimum_reset_ns - $realtime);
      core_reset_recorded();
      if (core_edge_after(rise, 10) > release_edge + 0.001 || core_edge_after(rise, 10) < release_edge - 0.001)
        fail($sformatf("stimulus: the 10th core edge after the rise at %0.3f ns is not %0.3f ns", rise,
                       release_edge));
      position = lane_offset(0, release_edge) - base;
      position = position - $floor(position / LANE_PERIOD) * LANE_PERIOD;
      step_bins[int'($floor(position / (LANE_PERIOD / 48.0) + 0.5)) % 48]++;

      // the producer's ticks whose words land on the window's edges
      last_discard = 0.0;
      for (int lane = 0; lane < 4; lane++) begin
        real tick;
        tick = lane_discard_until[lane] - 0.001 - 0.05 - LANE_PERIOD / 2 - lane_phase[lane];
        if (tick > last_discard)
          last_discard = tick;
      end
      for (int lane = 0; lane < 4; lane++)
        if (lane_discard_until[lane] - 0.001 - 0.05 - LANE_PERIOD / 2 - lane_phase[lane] > last_discard - 0.01)
          deciding[lane]++;
      first_accept = last_discard + LANE_PERIOD;
      while (classify(first_accept, 2) != KIND_CERTAIN)
        first_accept += LANE_PERIOD;
      words = int'((first_accept - last_discard) / LANE_PERIOD);
      if (classify(last_discard) != KIND_ABSENT || classify(last_discard + LANE_PERIOD) == KIND_ABSENT)
        fail($sformatf("stimulus: the tick at %0.3f ns is not the last one that some lane discards", last_discard));
      what = $sformatf("release edge %0.3f ns, lane offsets %0.3f %0.3f %0.3f %0.3f ns, ticks %0.3f and %0.3f ns",
                       release_edge, lane_offset(0, release_edge), lane_offset(1, release_edge),
                       lane_offset(2, release_edge), lane_offset(3, release_edge), last_discard, first_accept);

      // a frame over the last discarding edge and the edges that may go either way, then three
      // frames from the first accepting edge
      #(last_discard - LANE_PERIOD / 2 - $realtime);
      span = (words > 3) ? 3 : words;
      frame = single_frame(one_message(1, 9, 1, span - 1));
      if (frame.words() != span)
        fail($sformatf("stimulus: a frame of %0d words, not %0d", frame.words(), span));
      next = single_frame(one_message(1, 9, 1, 1));
      release_keys[0] = {frame.messages[0].pc_id, frame.messages[0].seq_id};
      release_keys[1] = {next.messages[0].pc_id, next.messages[0].seq_id};
      release_delivered = '{0, 0};
      release_watch = 1;
      absent = send(frame);
      first = send(next, words - span);
      void'(send(single_frame(one_message(1, 9, 1, 1))));
      void'(send(single_frame(one_message(1, 9, 1, 1))));
      wait_started(first);
      if (frame_start[absent] > last_discard + 0.01 || frame_start[absent] < last_discard - 0.01 ||
          frame_start[first] > first_accept + 0.01 || frame_start[first] < first_accept - 0.01)
        fail($sformatf("stimulus: frames started at %0.3f and %0.3f ns (%s)", frame_start[absent],
                       frame_start[first], what));
      foreach (recent[i]) begin
        if (recent[i].serial == absent && recent[i].kind != KIND_ABSENT)
          fail($sformatf("the frame on the last discarding edge was taken as one the lanes may keep (%s)", what));
        if (recent[i].serial == first && recent[i].kind != KIND_CERTAIN)
          fail($sformatf("the frame on the first accepting edge was not taken as certain (%s)", what));
      end
      wait_quiet();
      release_watch = 0;
      if (release_delivered[0] || !release_delivered[1]) begin
        if (failed_steps == "")
          first_failure = $sformatf("step %0d, %s", step, what);
        failed_steps = {failed_steps, $sformatf(" %0d", step)};
        if (release_delivered[0])
          fail($sformatf("step %0d: the frame on the last edge that some lane must discard was delivered (%s)",
                         step, what));
        if (!release_delivered[1])
          fail($sformatf("step %0d: the frame on the first edge that every lane must accept was lost (%s)",
                         step, what));
      end
    end
    if (failed_steps != "")
      note({"phase steps with a frame misjudged:", failed_steps, ", the first at ", first_failure});
    empty_bins = 0;
    foreach (step_bins[i])
      if (step_bins[i] != 1)
        empty_bins++;
    if (empty_bins > skipped)
      fail($sformatf("release edges missed or repeated %0d of 48 steps of the lane period", empty_bins - skipped));
    note($sformatf("steps with the first word on the last discarding edge of lanes 0 to 3: %0d %0d %0d %0d",
                   deciding[0], deciding[1], deciding[2], deciding[3]));
    check_counters(1, 0, 0);
  endtask

  // lane pairing after a reset and after an overflow

  int tag_counter;
  bit tag_watch;
  int mixed_deliveries;
  string first_mixed;
  bit delivered_tags[int];

  // A frame of one message whose lane words all name it. The key and every section ID carry a
  // 12-bit tag, and every data byte carries its low byte, so a word of another frame shows.
  function automatic fhp_frame tagged_frame(int sections, int width, int method, int prbs);
    fhp_message message;
    bit [11:0] tag;
    tag = 12'(tag_counter);
    tag_counter++;
    message = new({12'h700, tag[11:8]}, tag[7:0], 0, 1);
    message.randomize_application(rng);
    for (int i = 0; i < sections; i++) begin
      fhp_section section;
      section = message.add_section(rng, tag, 10'(rng.range(0, 100)), 8'(prbs), width, method);
      foreach (section.data[j])
        section.data[j] = tag[7:0];
    end
    return single_frame(message);
  endfunction

  // one-section tagged frames of 30 bytes (one word), 42 or 54 bytes (two) and 66 to 90 bytes (three)
  function automatic fhp_frame tagged_words(int words);
    case (words)
      1: return tagged_frame(1, 4, 0, 1);
      2: return tagged_frame(1, 4, 0, rng.range(2, 3));
      default: return tagged_frame(1, 4, 0, rng.range(4, 6));
    endcase
  endfunction

  function automatic void mixed_words(string text);
    if (mixed_deliveries == 0)
      first_mixed = text;
    mixed_deliveries++;
    fail({"words of two frames delivered: ", text});
  endfunction

  always @(posedge core_clk) begin
    if (tag_watch && core_rst_n === 1'b1) begin
      if (sd_valid === 1'b1 && sd_ready === 1'b1) begin
        if (sd_section_id !== {sd_pc_id[3:0], sd_seq_id})
          mixed_words($sformatf("key %04h/%02h with section ID %03h", sd_pc_id, sd_seq_id, sd_section_id));
        else
          delivered_tags[int'(sd_section_id)] = 1;
      end
      if (eg_valid === 1'b1 && eg_ready === 1'b1)
        for (int i = 0; i < 32; i++)
          if (i < eg_bytes && eg_data[8 * i +: 8] !== eg_section[7:0]) begin
            mixed_words($sformatf("byte %0d of a beat of section ID %03h is %02h", i, eg_section,
                                  eg_data[8 * i +: 8]));
            break;
          end
    end
  end

  bit one_word_feeding;
  int feed_gap;

  // tagged one-word frames of one length until one_word_feeding is cleared, each behind
  // feed_gap idle words; they are lost from unpaired_from on
  task automatic feed_one_word();
    one_word_feeding = 1;
    traffic_running = 1;
    fork
      begin
        while (one_word_feeding) begin
          if (stream.size() >= 2) begin
            @(posedge core_clk);
          end else begin
            void'(send(tagged_words(1), feed_gap));
            stream[$].unpaired = 1;
          end
        end
        traffic_running = 0;
      end
    join_none
  endtask

  task automatic stop_one_word();
    one_word_feeding = 0;
    wait_background();
  endtask

  // Tagged frames of the given lengths in words while the lanes resynchronize. The lanes must
  // lose every frame before the one that pairs them, which is the first or the second of two
  // words or more, and keep every frame from it on. A frame below 44 bytes is followed by an
  // idle word.
  task automatic pairing_sequence(string what, int words[$]);
    fhp_lane_frame entries[$];
    int tags[$];
    int first_long;
    int paired_at;
    int lost_after;
    int lost_long;
    first_long = -1;
    foreach (words[i]) begin
      fhp_frame frame;
      tags.push_back(tag_counter % 4096);
      delivered_tags.delete(tags[i]);
      frame = tagged_words(words[i]);
      void'(send(frame, (i > 0 && entries[i - 1].bytes.size() < 44) ? 1 : 0));
      stream[$].least_kind = KIND_OPTIONAL;
      entries.push_back(stream[$]);
      if (first_long < 0 && words[i] > 1)
        first_long = i;
    end
    wait_started(entries[first_long].serial);
    if (classify(frame_start[entries[first_long].serial], words[first_long]) != KIND_CERTAIN)
      fail($sformatf("stimulus: the first frame of two words or more after %s starts before every lane accepts",
                     what));
    wait_quiet(4000.0);

    // The lanes pair once, and the frames lost before it hold at most one of two words or more.
    // A frame counts as lost when no descriptor of its own came, so that a frame delivered
    // out of turn cannot hide the frames after it.
    paired_at = -1;
    lost_after = 0;
    lost_long = 0;
    foreach (entries[i]) begin
      bit lost;
      lost = !delivered_tags.exists(tags[i]);
      if (!lost && paired_at < 0)
        paired_at = i;
      if (lost && paired_at >= 0)
        lost_after++;
      if (lost && words[i] > 1)
        lost_long++;
    end
    if (paired_at < 0) begin
      note($sformatf("after %s the lanes did not pair again: all %0d frames lost, %0d of two words or more",
                     what, words.size(), lost_long));
      fail($sformatf("the lanes did not pair again after %s", what));
    end else begin
      note($sformatf("after %s the lanes paired at frame %0d of %0d (%0d words), %0d frames of two words or more lost",
                     what, paired_at, words.size(), words[paired_at], lost_long));
      if (words[paired_at] < 2)
        fail($sformatf("after %s the lanes paired at a one-word frame", what));
      if (lost_long > 1)
        fail($sformatf("after %s %0d frames of two words or more were lost, at most 1 may be", what, lost_long));
      if (lost_after > 0)
        fail($sformatf("after %s %0d frames were lost after the lanes paired at frame %0d", what, lost_after,
                       paired_at));
      if (paired_from == FOREVER)
        paired_from = frame_start[entries[paired_at].serial] + 20.0;
    end

    // the tags' findings since the last report, printed whole because the mismatch lines are capped
    if (mixed_deliveries > 0)
      note($sformatf("up to %s, %0d descriptors or beats carried words of two frames, the first with %s", what,
                     mixed_deliveries, first_mixed));
    mixed_deliveries = 0;
  endtask

  // 24 frames of one to three words, at least four of them of two words or more
  task automatic pairing_frames(string what);
    int words[$];
    int long_frames;
    do begin
      words.delete();
      long_frames = 0;
      for (int i = 0; i < 24; i++) begin
        words.push_back(rng.range(1, 3));
        if (words[i] > 1)
          long_frames++;
      end
    end while (long_frames < 4);
    pairing_sequence(what, words);
  endtask

  // A rise of the core reset such that the core edge before the one on which the core leaves
  // reset, the 10th or the 11th after the rise as chosen, falls between the edges on which the
  // earliest and the latest lane take one word. The lanes, released from that edge, then start
  // to accept one word apart. The skip picks a later such edge.
  function automatic real split_release_rise(real after, bit later, int skip);
    int early;
    int late;
    real edge_time;
    early = 0;
    late = 0;
    for (int lane = 1; lane < 4; lane++) begin
      if (lane_phase[lane] < lane_phase[early])
        early = lane;
      if (lane_phase[lane] > lane_phase[late])
        late = lane;
    end
    edge_time = core_edge_after(after + 12.0 * core_period, 1);
    for (int tries = 0; tries < 1000; tries++) begin
      real low;
      low = lane_edge_after(early, edge_time - LANE_PERIOD, 1);
      if (edge_time > low + 0.05 && edge_time < low - lane_phase[early] + lane_phase[late] - 0.05) begin
        if (skip == 0)
          break;
        skip--;
      end
      edge_time += core_period;
    end
    return edge_time - (later ? 10.5 : 9.5) * core_period;
  endfunction

  // A core reset that splits the lanes by one word under back-to-back one-word frames of one
  // length, which go on for a number of words after every lane accepts, then the given frames,
  // or random ones if none are given.
  task automatic core_reset_round(bit later, int skip, int extra, int words[$]);
    real rise;
    string what;
    rise = split_release_rise($realtime + minimum_reset_ns + 20.0, later, skip);
    #(rise - minimum_reset_ns - $realtime);
    what = $sformatf("a core reset at %0.3f ns and one-word frames", $realtime);

    // nothing presented after the fall is delivered before the lanes pair
    unpaired_from = $realtime;
    feed_gap = 0;
    branches_running = 1;
    fork
      begin
        core_reset_recorded();
        branches_running--;
      end
    join_none
    feed_one_word();
    wait (branches_running == 0);
    foreach (lane_marked[i])
      lane_marked[i] = 0;
    foreach (model_marked[i])
      model_marked[i] = 0;
    lost_marked = 0;

    wait_lanes_open();
    #(extra * LANE_PERIOD);
    stop_one_word();
    if (words.size() > 0)
      pairing_sequence(what, words);
    else
      pairing_frames(what);
    unpaired_from = FOREVER;
    expect_lane_counts(what, 0, 0, 0, 0);
  endtask

  // A reset of one of the paired lanes, falling a given time before one of its edges, while
  // one-word frames come behind one idle word, and back to back from the reset until a number
  // of words after every lane accepts. Then the given frames follow, or random ones if none
  // are given.
  task automatic lane_reset_round(int lane, real before_edge, int extra, int words[$]);
    real edge_time;
    string what;
    mark_lane_counts();
    feed_gap = 1;
    feed_one_word();
    #(real'(rng.range(60, 120)));
    edge_time = lane_edge_after(lane, $realtime + before_edge + 1.0, 1);
    #(edge_time - before_edge - $realtime);
    what = $sformatf("a reset of lane %0d at %0.3f ns and one-word frames", lane, $realtime);

    // a frame is lost from the one whose word the lane discards on its third edge
    unpaired_maybe_from = $realtime;
    unpaired_from = lane_edge_after(lane, $realtime, 3) - 0.05 - LANE_PERIOD / 2 - lane_phase[lane] - 0.001;
    feed_gap = 0;
    lane_reset(lane);
    wait_lanes_open();
    #(extra * LANE_PERIOD);
    stop_one_word();
    if (words.size() > 0)
      pairing_sequence(what, words);
    else
      pairing_frames(what);
    unpaired_maybe_from = FOREVER;
    unpaired_from = FOREVER;
    expect_lane_counts(what, 0, 1, 1, 0);
  endtask

  // Core resets whose release splits the lanes by one word, each followed by back-to-back
  // one-word frames of one length, which the fill levels cannot pair, and then frames of mixed
  // lengths. Half the rounds take the core to leave reset on the 11th edge, half on the 12th.
  task automatic test_core_reset_pairing();
    int none[$];
    tag_watch = 1;
    for (int round = 0; round < 12; round++)
      core_reset_round(round % 2, round / 2, rng.range(2, 16), none);
    tag_watch = 0;
    check_counters(1, 0, 0);
  endtask

  // each lane reset in turn at eight points of its clock period
  task automatic test_lane_reset_pairing();
    int none[$];
    wait_lanes_open();
    tag_watch = 1;
    pairing_frames("the core reset");
    for (int round = 0; round < 8; round++)
      lane_reset_round((seed + round) % 4, 0.15 + 0.29 * round, rng.range(2, 16), none);
    tag_watch = 0;
    check_counters(1, 0, 0);
  endtask

  // new lane clock phases, taken inside a core reset
  task automatic move_lane_phases(real phases[4]);
    branches_running = 1;
    fork
      begin
        core_reset_recorded(20.0);
        branches_running--;
      end
    join_none
    #(1.0);
    lane_phase = phases;
    latest_phase = 0.0;
    foreach (lane_phase[lane])
      if (lane_phase[lane] > latest_phase)
        latest_phase = lane_phase[lane];
    wait (branches_running == 0);
    note($sformatf("lane phases %0.3f %0.3f %0.3f %0.3f ns", lane_phase[0], lane_phase[1], lane_phase[2],
                   lane_phase[3]));
  endtask

  // The protocol model's trace on the release 1.0 rule, on four lanes. After a reset lane 1
  // accepts one word after the others, or the others one word after it, while one-word frames
  // of one length come back to back, 20 of them after every lane accepts. A two-word frame
  // follows among one-word frames, and a second one later. Lane 1 leads the others by just
  // under half a lane period, then by 0.6 ns, and lags them by as much. Each skew has two core
  // resets that split the lanes and eight resets of lane 1 spread over three words.
  task automatic test_pairing_trace();
    real skews[4];
    int trace[$];
    skews = '{1.17, 0.6, -0.6, -1.17};
    trace = '{2, 1, 1, 1, 1, 2, 1, 1, 1, 1, 1, 1, 1, 1};
    tag_watch = 1;
    foreach (skews[s]) begin
      real base;
      base = (skews[s] > 0.0) ? skews[s] + 0.02 : 0.02;
      move_lane_phases('{base, base - skews[s], base, base});
      core_reset_round(0, s, 20, trace);
      core_reset_round(1, s, 20, trace);
      for (int step = 0; step < 8; step++)
        lane_reset_round(1, 0.15 + 3.0 * LANE_PERIOD * step / 8.0, 20, trace);
    end
    tag_watch = 0;
    check_counters(1, 0, 0);
  endtask

  // A frame of short sections stalls the walker until the paired lanes overflow under one-word
  // frames. In the middle of the stall a start word comes without sof on one lane, each lane in
  // turn, and one-word frames go on until well after the stall; then frames of mixed lengths.
  // The last four rounds have one lane, each in turn, lead the others by just under half a lane
  // period, so that it overflows first.
  task automatic test_overflow_pairing();
    wait_lanes_open();
    tag_watch = 1;
    pairing_frames("the core reset");
    for (int round = 0; round < 8; round++) begin
      int lane;
      int sections;
      int stall;
      int tail;
      fhp_frame frame;
      string what;
      if (round >= 4) begin
        real phases[4];
        phases = '{1.19, 1.19, 1.19, 1.19};
        phases[round % 4] = 0.02;
        move_lane_phases(phases);
        wait_lanes_open();
        pairing_frames("the core reset");
      end
      lane = (seed + round) % 4;
      sections = rng.range(40, 61);
      mark_lane_counts();
      send_when_open(tagged_words(2));

      // the stall frame and the frames that may still be taken before the overflow are optional
      force_optional = 1;
      stall = send(tagged_frame(sections, 1, 0, 1));
      for (int i = 0; i < 32; i++)
        void'(send(tagged_words(1)));
      force_optional = 0;
      frame = tagged_words(2);
      frame.flip_word = 0;
      frame.flip_lane = lane;
      frame.flip_ctrl = 8'h02;
      send_absent(frame);
      what = $sformatf("an overflow and a start word without sof on lane %0d", lane);

      // one-word frames for 300 ns plus three walker cycles per stall section
      tail = int'((3 * sections * core_period + 300) / LANE_PERIOD);
      for (int i = 0; i < tail; i++)
        send_absent(tagged_words(1));
      wait_started(stall);
      if ($realtime >= paired_from)
        expected_resyncs++;
      paired_from = FOREVER;
      pairing_frames(what);
      expect_lane_counts(what, 0, 1, 1, 4);
    end
    tag_watch = 0;
    check_counters(1, 4);
  endtask

  // line rate of continuing fragments

  // one fragment of exactly the given size, in one section or in two of 28 bytes or more
  function automatic fhp_message sized_fragment(bit [15:0] pc_id, bit [7:0] seq_id, int subseq, bit last,
                                                int size);
    fhp_message message;
    int sizes[$];
    int counts[$];
    int widths[$];
    int methods[$];
    int room;
    message = new(pc_id, seq_id, subseq, last);
    message.randomize_application(rng);
    for (int count = 1; count <= 8; count++)
      for (int bits = 1; bits <= 16; bits++)
        for (int kind = 0; kind < 2; kind++)
          if (count * prb_size(bits % 16, kind) >= 22) begin
            sizes.push_back(count * prb_size(bits % 16, kind));
            counts.push_back(count);
            widths.push_back(bits % 16);
            methods.push_back(kind);
          end
    room = size - message.header_bytes() - message.section_header_bytes();
    foreach (sizes[i])
      if (sizes[i] == room) begin
        void'(message.add_section(rng, 12'(rng.range(0, 4095)), 10'(rng.range(0, 100)), 8'(counts[i]),
                                  widths[i], methods[i]));
        return message;
      end
    room -= message.section_header_bytes();
    foreach (sizes[i])
      foreach (sizes[j])
        if (sizes[i] + sizes[j] == room) begin
          void'(message.add_section(rng, 12'(rng.range(0, 4095)), 10'(rng.range(0, 100)), 8'(counts[i]),
                                    widths[i], methods[i]));
          void'(message.add_section(rng, 12'(rng.range(0, 4095)), 10'(rng.range(0, 100)), 8'(counts[j]),
                                    widths[j], methods[j]));
          return message;
        end
    fail($sformatf("stimulus: no fragment of %0d bytes", size));
    return message;
  endfunction

  // 90 four-fragment messages in frames back to back, every fragment of one size, taken in
  // subsequence order or with three messages interleaved. The model takes a frame whole when
  // its first word is placed and cannot know which pages are released meanwhile, so a frame
  // holds five or six messages and never needs more than the pages that are certainly free.
  task automatic fragment_frames(int size, int interleave);
    int groups;
    groups = (interleave == 1) ? 5 : 2;
    for (int f = 0; f < 90 / (groups * interleave); f++) begin
      fhp_frame frame;
      frame = new();
      for (int group = 0; group < groups; group++) begin
        bit [15:0] pc_ids[3];
        bit [7:0] seq_ids[3];
        for (int m = 0; m < interleave; m++)
          next_key(pc_ids[m], seq_ids[m]);
        for (int subseq = 0; subseq < 4; subseq++)
          for (int m = 0; m < interleave; m++)
            frame.add(sized_fragment(pc_ids[m], seq_ids[m], subseq, subseq == 3, size));
      end
      void'(send(frame));
    end
  endtask

  // continuing fragments of 68, 72 and 76 bytes at full rate on paired lanes
  task automatic test_fragment_rate();
    int sizes[3];
    sizes = '{68, 72, 76};
    wait_lanes_open();
    void'(send(single_frame(one_message(1, 9, 1, 2))));
    stream[$].least_kind = KIND_OPTIONAL;
    void'(send(single_frame(one_message(1, 9, 1, 2))));
    wait_quiet();
    foreach (sizes[i]) begin
      longint messages_before;
      messages_before = model.emitted_messages;
      fragment_frames(sizes[i], 1);
      wait_quiet(4000.0);
      note($sformatf("%0d-byte fragments: %0d messages delivered", sizes[i], model.emitted_messages - messages_before));
    end
    fragment_frames(68, 3);
    wait_quiet(4000.0);
    check_counters();
  endtask

  // valid low on one lane in one word of a frame

  // one frame of exactly 11 words of one-fragment messages of 21 to 50 bytes
  function automatic fhp_frame short_message_frame();
    fhp_frame frame;
    forever begin
      int size;
      frame = new();
      size = 0;
      while (size <= 320) begin
        fhp_message message;
        int width;
        width = rng.range(1, 10);
        message = one_message(1, width, 0, rng.range(1, 32 / (3 * width) > 0 ? 32 / (3 * width) : 1));
        frame.add(message);
        size = (size + 3) / 4 * 4 + message.natural_size();
      end
      if (size <= 352)
        return frame;
    end
  endfunction

  // Word 2 is missing on one lane, each lane in turn, and the later words follow in the same
  // lane cycles on all four. The lanes disagree at word 2.
  task automatic test_valid_gap();
    wait_lanes_open();
    mark_lane_counts();
    for (int lane = 0; lane < 4; lane++) begin
      fhp_frame frame;
      int serial;
      send_when_open(single_frame(one_message(1, 9, 1, 2)));
      wait_quiet();
      frame = short_message_frame();
      frame.flip_word = 2;
      frame.flip_lane = lane;
      frame.flip_ctrl = 8'h01;
      serial = send(frame);
      void'(send(single_frame(one_message(1, 9, 1, 2)), 20));
      stream[$].least_kind = KIND_OPTIONAL;
      wait_started(serial);
      if ($realtime >= paired_from)
        expected_resyncs++;
      paired_from = FOREVER;
      wait_quiet();
    end
    expect_lane_counts("four frames with valid low on one lane in word 2", 0, 0, 4, 0);
    check_counters(1);
  endtask

  // an extra frame on one late lane

  function automatic fhp_message tagged_message(int sections, int width, int method, int prbs);
    fhp_message message;
    bit [11:0] tag;
    tag = 12'(tag_counter);
    tag_counter++;
    message = new({12'h700, tag[11:8]}, tag[7:0], 0, 1);
    message.randomize_application(rng);
    for (int i = 0; i < sections; i++) begin
      fhp_section section;
      section = message.add_section(rng, tag, 10'(rng.range(0, 100)), 8'(prbs), width, method);
      foreach (section.data[j])
        section.data[j] = tag[7:0];
    end
    return message;
  endfunction

  // The extra frame is two words with sof and then eof on the late lane alone, the others idle,
  // and a frame of 27 bytes and longer messages follows at once on all four lanes. The core
  // clock phase at the late lane's eof write steps over a core period in 20 steps.
  task automatic test_late_lane_frame();
    int late;
    real phases[4];
    late = (seed + 2) % 4;
    phases[(late + 1) % 4] = 0.02;
    phases[(late + 2) % 4] = 0.02 + real'(rng.range(100, 600)) / 1000.0;
    phases[(late + 3) % 4] = 0.02 + real'(rng.range(100, 600)) / 1000.0;
    phases[late] = 0.02 + 1.15;
    move_lane_phases(phases);
    tag_watch = 1;
    wait_lanes_open();
    void'(send(tagged_words(2)));
    stream[$].least_kind = KIND_OPTIONAL;
    void'(send(tagged_words(2)));
    wait_quiet();
    mark_lane_counts();
    for (int step = 0; step < 20; step++) begin
      fhp_frame extra;
      fhp_frame frame;
      real start;
      real best;
      int gap;
      int serial;

      // idle words before the extra frame, chosen for the core clock phase at its eof write
      wait_stream_empty();
      start = next_tick();
      best = 2.0;
      gap = 8;
      for (int g = 8; g < 72; g++) begin
        real write;
        real phase;
        real distance;
        write = start + (g + 1) * LANE_PERIOD + 0.05 + LANE_PERIOD / 2 + lane_phase[late];
        phase = (write - core_period / 2) / core_period;
        phase = phase - $floor(phase);
        distance = phase - (step + 0.5) / 20.0;
        if (distance < 0.0)
          distance = -distance;
        if (distance > 0.5)
          distance = 1.0 - distance;
        if (distance < best) begin
          best = distance;
          gap = g;
        end
      end
      extra = tagged_frame(1, 4, 0, 2);
      repeat (32)
        extra.trailer.push_back(8'h5a);
      extra.truncate = 64;
      serial = next_frame_serial;
      send_absent(extra, gap);
      stream[$].only_lane = late;
      frame = new();
      frame.add(tagged_message(1, 3, 0, 1));
      for (int i = 0; i < 3; i++)
        frame.add(tagged_message(1, 4, 0, rng.range(2, 4)));
      void'(send(frame));
      stream[$].least_kind = KIND_OPTIONAL;
      void'(send(tagged_words(2)));
      wait_started(serial);
      if ($realtime >= paired_from)
        expected_resyncs++;
      paired_from = FOREVER;
      wait_quiet();
    end
    expect_lane_counts("20 extra frames on a late lane", 0, 0, 20, 0);
    if (mixed_deliveries > 0)
      note($sformatf("%0d descriptors or beats carried words of two frames, the first with %s", mixed_deliveries,
                     first_mixed));
    mixed_deliveries = 0;
    tag_watch = 0;
    check_counters(1);
  endtask

  // ring requests while the core is in reset with core_clk stopped

  // the monitor's work at the second edge of a core reset, for a reset that it never sees
  task automatic core_reset_unseen(real restart);
    model.core_reset_seen();
    eg_presented = 0;
    descriptors_taken = 0;
    sections_taken = 0;
    optional_frames = 0;
    absent_frames = 0;
    expected_resyncs = 0;
    known_cuts = 0;
    for (int lane = 0; lane < 4; lane++)
      lane_release_after_core(lane, core_edge_after(restart, 9));
    core_ring_ready_from = restart + 8 * RING_PERIOD;
    model.schedule_known = 1;
    model.scrub_origin = longint'((core_edge_after(restart, 11) - core_stopped_ns) / core_period);
  endtask

  // a read of ID for this node that must be refused with error within 8 ring cycles
  task automatic refused_read(string when);
    bit [31:0] value;
    bit error;
    int latency;
    ring_access(0, ADDR_ID, 0, value, error, latency);
    if (latency >= 0 && !error)
      fail($sformatf("read of ID %s answered without error (0x%08h)", when, value));
    else if (latency >= 0)
      note($sformatf("read of ID %s refused after %0d ring cycles", when, latency));
  endtask

  // core_rst_n falls just after a core_clk rising edge and core_clk stops in its next low
  // phase, so that no rising edge follows the fall; a read of ID arrives four ring cycles later
  task automatic test_ring_clock_stop();
    real last_rise;
    real fall;
    real restart;
    bit [31:0] value;
    wait_lanes_open();
    void'(send(single_frame(one_message(1, 9, 1, 2))));
    wait_quiet();
    ring_wait_ready();
    for (int round = 0; round < 2; round++) begin
      @(posedge core_clk);
      last_rise = $realtime;
      core_stop_request = 1;
      #(0.1);
      core_rst_n = 1'b0;
      fall = $realtime;
      lanes_closed(0, 3, fall);
      paired_from = FOREVER;
      core_ring_ready_from = FOREVER;
      repeat (3) @(negedge ring_clk);
      refused_read($sformatf("four ring cycles after a core reset at %0.3f ns with core_clk stopped", fall));
      #(40.0 + 20.0 * round);
      core_rst_n = 1'b1;
      #(60.0 + 20.0 * round);
      start_core_clock(last_rise);
      restart = $realtime;
      core_reset_unseen(restart);
      register_read(ADDR_ID, value);
      wait_lanes_open();
      void'(send(single_frame(one_message(1, 9, 1, 2))));
      stream[$].least_kind = KIND_OPTIONAL;
      void'(send(single_frame(one_message(1, 9, 1, 3))));
      wait_quiet();
    end
    check_counters(1);
  endtask

  // A read of ID held across a core reset of the minimum length that starts 15 to 45 ns
  // after the request arrives, which puts the reset 18 to 38 ns after the acknowledge.
  task automatic test_ring_short_reset();
    int answer_cycle;
    int reset_cycle;
    bit [31:0] value;
    for (int step = 0; step <= 20; step++) begin
      ring_held_at_reset(0, 15.0 + 1.5 * step, 0.0, 0, answer_cycle, reset_cycle, ADDR_ID, 32'h4D46_4850);
      ring_access_at(ring_edge_after(last_core_rise, 8), 0, ADDR_ID, 0, value);
      if (value != 32'h4D46_4850)
        fail($sformatf("ID reads 0x%08h after a short core reset", value));
    end
    check_counters();
  endtask

  // power-up

  // each lane clock starts in a low phase of its own, so that its first edge is whole
  task automatic start_lane_at(int lane, real at);
    #(at - $realtime);
    @(negedge lane_clock[lane]);
    lane_run[lane] = 1'b1;
    branches_running--;
  endtask

  // Every reset is low and every clock but ring_clk stopped. A read of ID is refused while
  // core_clk is idle, core_rst_n rises after 14 core cycles, the lane clocks start 20 to 200 ns
  // later with their resets low, and then the lane resets rise.
  task automatic test_power_up();
    real rise;
    real lanes_running;
    real starts[4];
    bit [31:0] value;

    // the resets fall just after time 0, so that an input whose random start value is
    // already low still clears its synchronizer chain
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rx_rst_n = '1;
    #(0.001);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n = '0;
    lanes_closed(0, 3, 0.0);
    ring_ready_from = FOREVER;
    core_ring_ready_from = FOREVER;
    #(100.0 + RING_PERIOD / 4);
    ring_rst_n = 1'b1;
    ring_ready_from = $realtime + 15 * RING_PERIOD;
    while ($realtime < ring_ready_from)
      @(posedge ring_clk);
    refused_read("at power-up with core_clk idle");

    start_core_clock(-core_period / 2);
    repeat (13)
      @(posedge core_clk);
    #(0.1);
    core_rst_n = 1'b1;
    rise = $realtime;
    core_ring_ready_from = rise + 8 * RING_PERIOD;
    model.schedule_known = 1;
    model.scrub_origin = longint'((core_edge_after(rise, 11) - core_stopped_ns) / core_period);

    lanes_running = rise;
    for (int lane = 0; lane < 4; lane++) begin
      starts[lane] = rise + real'(rng.range(20000, 200000)) / 1000.0;
      if (starts[lane] > lanes_running)
        lanes_running = starts[lane];
    end
    branches_running = 4;
    fork
      start_lane_at(0, starts[0]);
      start_lane_at(1, starts[1]);
      start_lane_at(2, starts[2]);
      start_lane_at(3, starts[3]);
    join_none
    wait (branches_running == 0);
    note($sformatf("core reset rose at %0.3f ns, lane clocks running from %0.3f ns", rise, lanes_running));
    #(20.0);
    rx_rst_n = '1;
    for (int lane = 0; lane < 4; lane++) begin
      lane_discard_until[lane] = lane_edge_after(lane, $realtime, 10) + 0.001;
      lane_accept_from[lane] = lane_edge_after(lane, $realtime, 12) - 0.001;
    end
    ring_wait_ready();
    register_read(ADDR_ID, value);

    // pairing frames, then ten messages
    wait_lanes_open();
    void'(send(single_frame(one_message(1, 9, 1, 2))));
    stream[$].least_kind = KIND_OPTIONAL;
    for (int i = 0; i < 11; i++)
      void'(send(single_frame(one_message(1, 9, 1, rng.range(2, 6)))));
    wait_quiet();
    check_counters(1, 0, 0);
  endtask

  // verdict

  task automatic finish_test();
    string counts;
    close_phase();
    if (unprinted > 0)
      note($sformatf("%0d further mismatches not printed", unprinted));
    note($sformatf("%0d frames sent (%0d optional, %0d absent), %0d messages and %0d bytes delivered",
                   next_frame_serial, optional_frames, absent_frames, model.emitted_messages,
                   model.delivered_bytes));
    counts = "";
    foreach (scenarios[i]) begin
      int count;
      count = phase_failures.exists(scenarios[i]) ? phase_failures[scenarios[i]] : 0;
      if (i > 0)
        counts = {counts, ", "};
      counts = {counts, $sformatf("%s %0d", scenarios[i], count)};
    end
    if (failures == 0)
      $display("BENCH PASS");
    else if (scenarios.size() > 1)
      $display("BENCH FAIL: %0d mismatches in test %s (%s)", failures, test_name, counts);
    else
      $display("BENCH FAIL: %0d mismatches in test %s", failures, test_name);
    $finish;
  endtask

  initial begin
    failures = 0;
    unprinted = 0;
    test_name = "workload";
    seed = 1;
    core_period = 1.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    list_scenarios();
    phase_name = scenarios[0];
    rng = new(seed);
    ready_rng = new(seed + 1000);
    model = new();
    model.lane_word_cycles = LANE_PERIOD / core_period;
    minimum_reset_ns = 4 * LANE_PERIOD;
    if (10 * core_period > minimum_reset_ns)
      minimum_reset_ns = 10 * core_period;

    // lanes within half a lane period of each other
    latest_phase = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_phase[lane] = real'(rng.range(20, 1120)) / 1000.0;
      if (lane_phase[lane] > latest_phase)
        latest_phase = lane_phase[lane];
    end

    if (test_name == "lane_slip")
      take_slip_phases();

    lane_run = '1;
    ring_node_id = NODE_ID;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_done = 1'b0;
    ring_in_error = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      rx_data[lane] = '0;
      rx_ctrl[lane] = '0;
      slot_data[lane] = '0;
      slot_ctrl[lane] = '0;
    end
    eg_ready_percent = 100;
    sd_ready_percent = 100;
    ready_coupling = 0;
    eg_ready = 1'b0;
    sd_ready = 1'b0;
    eg_presented = 0;
    eg_held = 0;
    sd_held = 0;
    core_reset_edges = 0;
    ring_reset_edges = 0;
    ring_cycle = 0;
    descriptors_taken = 0;
    sections_taken = 0;
    measure_latency = 0;
    latency_worst = 0.0;
    previous_core_edge = 0.0;
    current = null;
    current_word = 0;
    next_frame_serial = 0;
    offered_bytes = 0;
    busy_ticks = 0;
    counted_ticks = 0;
    count_ticks = 0;
    optional_frames = 0;
    absent_frames = 0;
    force_optional = 0;
    traffic_running = 0;
    paired_from = FOREVER;
    expected_resyncs = 0;
    unpaired_maybe_from = FOREVER;
    unpaired_from = FOREVER;
    key_counter = 0;
    core_phase = 0;
    core_half_periods = 0;
    core_stop_request = 0;
    core_held = 0;
    core_stopped_ns = 0.0;

    // core_clk and the lane clocks stay stopped from time 0 for a power-up
    if (scenarios[0] == "power_up") begin
      core_stop_request = 1;
      core_held = 1;
      lane_run = '0;
    end
    watchdog_ns = 0.0;
    foreach (scenarios[i])
      watchdog_ns += watchdog_for(scenarios[i]);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n = '0;
    note($sformatf("test %s, seed %0d, core period %0.3f ns, lane phases %0.3f %0.3f %0.3f %0.3f ns",
                   test_name, seed, core_period, lane_phase[0], lane_phase[1], lane_phase[2], lane_phase[3]));

    // core_clk is held low from a falling edge and restarts with a full high phase
    // Each edge is placed on the grid of half periods from time 0, where the edge times that
    // the bench computes lie. A half period that is not a whole number of picoseconds (0.4165 ns)
    // would otherwise be rounded at every edge and drift from that grid.
    fork
      forever begin
        core_half_periods++;
        #(core_half_periods * core_period / 2 - $realtime);
        core_phase = !core_phase;
        if (!core_phase)
          core_held = core_stop_request;
        core_clk = core_phase && !core_held;
      end
      forever begin
        #(RING_PERIOD / 2);
        ring_clk = ~ring_clk;
      end
      lane_clock_process(0);
      lane_clock_process(1);
      lane_clock_process(2);
      lane_clock_process(3);
      producer();
      begin
        #1;
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        finish_test();
      end
    join_none

    if (scenarios[0] != "power_up")
      bring_up();
    run_test();
    finish_test();
  end

endmodule
