package fhp_frame_pkg;

  // register map
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_CONTROL = 'h001;
  localparam int ADDR_CARRIER_PRBS = 'h002;
  localparam int ADDR_COMPRESSION = 'h003;
  localparam int ADDR_TIMEOUT = 'h004;
  localparam int ADDR_AGE_PRESCALE = 'h005;
  localparam int ADDR_STATUS = 'h006;
  localparam int ADDR_COUNTERS = 'h010;
  localparam bit [31:0] ID_VALUE = 32'h4D464850;

  // counters in address order from ADDR_COUNTERS
  localparam int FRAMES = 0;
  localparam int FRAMES_DROPPED = 1;
  localparam int LANE_OVERFLOWS = 2;
  localparam int RESYNCS = 3;
  localparam int FRAGMENTS = 4;
  localparam int DROP_FORMAT = 5;
  localparam int DROP_DUPLICATE = 6;
  localparam int DROP_COLLISION = 7;
  localparam int DROP_NO_PAGE = 8;
  localparam int DROP_TIMEOUT = 9;
  localparam int DROP_LATE = 10;
  localparam int MESSAGES = 11;
  localparam int SECTIONS = 12;
  localparam int DROP_BAD_FRAME = 13;
  localparam int COUNTER_COUNT = 14;

  function automatic string counter_name(int index);
    case (index)
      FRAMES: return "FRAMES";
      FRAMES_DROPPED: return "FRAMES_DROPPED";
      LANE_OVERFLOWS: return "LANE_OVERFLOWS";
      RESYNCS: return "RESYNCS";
      FRAGMENTS: return "FRAGMENTS";
      DROP_FORMAT: return "DROP_FORMAT";
      DROP_DUPLICATE: return "DROP_DUPLICATE";
      DROP_COLLISION: return "DROP_COLLISION";
      DROP_NO_PAGE: return "DROP_NO_PAGE";
      DROP_TIMEOUT: return "DROP_TIMEOUT";
      DROP_LATE: return "DROP_LATE";
      MESSAGES: return "MESSAGES";
      SECTIONS: return "SECTIONS";
      DROP_BAD_FRAME: return "DROP_BAD_FRAME";
      default: return "?";
    endcase
  endfunction

  typedef byte unsigned byte_queue_t[$];

  // xorshift generator, so that a seed gives the same traffic in every simulator
  class fhp_random;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return low + int'(longint'(next()) % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // decoded PRB size, for building stimulus
  function automatic int prb_size(int width, int method);
    int bits_per_value;
    bits_per_value = (width == 0) ? 16 : width;
    return 3 * bits_per_value + ((method >= 1 && method <= 3) ? 1 : 0);
  endfunction

  class fhp_section;
    bit [11:0] section_id;
    bit rb;
    bit sym_inc;
    bit [9:0] start_prb;
    bit [7:0] num_prb;
    bit [7:0] comp_hdr;
    bit [7:0] reserved;
    byte unsigned data[$];

    function void fill(fhp_random rng, int length);
      data.delete();
      for (int i = 0; i < length; i++)
        data.push_back(byte'(rng.next()));
    endfunction
  endclass

  class fhp_message;
    bit [3:0] revision = 1;
    bit [2:0] reserved_bits = 0;
    bit [7:0] message_type = 0;
    int payload_size = -1;
    int concatenated = -1;
    bit [15:0] pc_id;
    bit [7:0] seq_id;
    bit last = 1;
    bit [6:0] subseq = 0;
    bit dir;
    bit [2:0] payload_version = 1;
    bit [3:0] filter_index;
    bit [7:0] frame_id;
    bit [3:0] subframe_id;
    bit [5:0] slot_id;
    bit [5:0] symbol_id;
    bit comp_hdr_present = 1;
    fhp_section sections[$];
    byte unsigned tail[$];

    function new(bit [15:0] pc_id = 0, bit [7:0] seq_id = 0, bit [6:0] subseq = 0, bit last = 1);
      this.pc_id = pc_id;
      this.seq_id = seq_id;
      this.subseq = subseq;
      this.last = last;
    endfunction

    function void randomize_application(fhp_random rng);
      dir = rng.next();
      payload_version = rng.next();
      filter_index = rng.next();
      frame_id = rng.next();
      subframe_id = rng.next();
      slot_id = rng.next();
      symbol_id = rng.next();
    endfunction

    // adds a section whose data length follows the given width and method
    function fhp_section add_section(fhp_random rng, bit [11:0] section_id, bit [9:0] start_prb,
                                     bit [7:0] num_prb, int width, int method, int carrier_prbs = 273);
      fhp_section section;
      int count;
      section = new();
      section.section_id = section_id;
      section.rb = rng.next();
      section.sym_inc = rng.next();
      section.start_prb = start_prb;
      section.num_prb = num_prb;
      section.comp_hdr = {width[3:0], method[3:0]};
      section.reserved = rng.next();
      count = (num_prb == 0) ? carrier_prbs - start_prb : num_prb;
      if (count < 0)
        count = 0;
      section.fill(rng, count * prb_size(width, method));
      sections.push_back(section);
      return section;
    endfunction

    function int header_bytes();
      return (subseq == 0) ? 12 : 8;
    endfunction

    function int section_header_bytes();
      return comp_hdr_present ? 6 : 4;
    endfunction

    function int natural_size();
      int size;
      size = header_bytes();
      foreach (sections[i])
        size += section_header_bytes() + sections[i].data.size();
      size += tail.size();
      return size;
    endfunction

    function void append(ref byte unsigned out[$], input bit c_bit);
      int payload;
      payload = (payload_size >= 0) ? payload_size : natural_size() - 4;
      out.push_back({revision, reserved_bits, c_bit});
      out.push_back(message_type);
      out.push_back(payload[15:8]);
      out.push_back(payload[7:0]);
      out.push_back(pc_id[15:8]);
      out.push_back(pc_id[7:0]);
      out.push_back(seq_id);
      out.push_back({last, subseq});
      if (subseq == 0) begin
        out.push_back({dir, payload_version, filter_index});
        out.push_back(frame_id);
        out.push_back({subframe_id, slot_id[5:2]});
        out.push_back({slot_id[1:0], symbol_id});
      end
      foreach (sections[i]) begin
        out.push_back(sections[i].section_id[11:4]);
        out.push_back({sections[i].section_id[3:0], sections[i].rb, sections[i].sym_inc,
                       sections[i].start_prb[9:8]});
        out.push_back(sections[i].start_prb[7:0]);
        out.push_back(sections[i].num_prb);
        if (comp_hdr_present) begin
          out.push_back(sections[i].comp_hdr);
          out.push_back(sections[i].reserved);
        end
        foreach (sections[i].data[j])
          out.push_back(sections[i].data[j]);
      end
      foreach (tail[i])
        out.push_back(tail[i]);
    endfunction
  endclass

  class fhp_frame;
    fhp_message messages[$];
    byte unsigned pad = 8'hA5;
    byte unsigned trailer[$];
    int truncate = -1;
    int bad_word = -1;
    int bad_lane = 0;
    int flip_word = -1;
    int flip_lane = 0;
    bit [7:0] flip_ctrl = 0;

    function void add(fhp_message message);
      messages.push_back(message);
    endfunction

    // concatenated messages are padded to a 4-byte boundary from frame byte 0
    function void build(ref byte unsigned out[$]);
      bit c_bit;
      out.delete();
      foreach (messages[i]) begin
        if (messages[i].concatenated >= 0)
          c_bit = messages[i].concatenated[0];
        else
          c_bit = (i != messages.size() - 1);
        messages[i].append(out, c_bit);
        if (i != messages.size() - 1)
          while (out.size() % 4 != 0)
            out.push_back(pad);
      end
      foreach (trailer[i])
        out.push_back(trailer[i]);
      if (truncate >= 0)
        while (out.size() > truncate)
          void'(out.pop_back());
    endfunction

    function int words();
      byte unsigned bytes[$];
      build(bytes);
      return (bytes.size() + 31) / 32;
    endfunction
  endclass

endpackage
