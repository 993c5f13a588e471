module lane_merge #(
  parameter int FIFO_DEPTH = 8,
  localparam int LEVEL_WIDTH = $clog2(2 * FIFO_DEPTH)
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        cfg_enable,
  input  logic [3:0]                  lane_nonempty,
  input  logic [3:0][73:0]            lane_head,
  input  logic [3:0][LEVEL_WIDTH-1:0] lane_level,
  input  logic [3:0]                  lane_draining,
  input  logic [3:0]                  lane_core_reset,
  output logic [3:0]                  lane_pop,
  output logic                        merge_valid,
  output logic [255:0]                merge_data,
  output logic                        merge_sof,
  output logic                        merge_eof,
  output logic [5:0]                  merge_bytes,
  output logic                        merge_bad,
  input  logic                        merge_ready,
  output logic                        evt_frame,
  output logic                        evt_frame_dropped,
  output logic                        evt_lane_overflow,
  output logic                        evt_resync
);

  // a fill level is compared only once it is newer than the lane's last discard,
  // and pairing needs four such samples in a row, so that a lane two words off
  // is not taken for an aligned one while its next word is in flight
  localparam logic [1:0] PAIR_COUNT = 2'd3;

  // while hunting, every lane discards its head once any level reaches this mark,
  // to leave room for the words and pops still in flight through the pointer
  // synchronizers
  localparam int CROWDED_LEVEL = (FIFO_DEPTH > 7) ? FIFO_DEPTH - 4 : 3;

  logic [3:0]      sof;
  logic [3:0]      eof;
  logic [3:0]      error;
  logic [3:0][3:0] count;
  logic [3:0][1:0] idles;
  logic [3:0]      full_lane;
  logic [3:0]      used_lane;
  logic            word_sof;
  logic            word_eof;
  logic            word_error;
  logic            counts_ok;
  logic            idles_ok;
  logic            agree;
  logic [5:0]      word_bytes;

  logic [3:0]      fuller_next;
  logic [3:0]      fuller;
  logic            spread_ok;
  logic            crowded;
  logic [3:0]      mismatch_drop;
  logic [3:0]      fresh;
  logic [3:0]      judged;

  logic [3:0]      draining_before;
  logic [3:0]      overflow_owed;
  logic [3:0]      overflow_count;

  logic            synced;
  logic            in_frame;
  logic            discard_frame;
  logic            close_pending;
  logic [1:0]      hunt_count;

  logic            all_nonempty;
  logic            all_judged;
  logic            output_free;
  logic            lane_fault;
  logic            step;
  logic            close_frame;
  logic            pop_all;
  logic            take;
  logic            start;
  logic            forward;
  logic            close_now;
  logic            resync_start;

  logic            all_sof_ready;
  logic            settled;
  logic [3:0]      drop_head;
  logic            pair;
  logic            emit_close;
  logic            emit;
  logic            data_load;

  // lane fields
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      sof[lane] = lane_head[lane][65];
      eof[lane] = lane_head[lane][66];
      error[lane] = lane_head[lane][67];
      count[lane] = lane_head[lane][71:68];
      idles[lane] = lane_head[lane][73:72];
      full_lane[lane] = count[lane] == 4'd8;
      used_lane[lane] = count[lane] != 4'd0;
    end
  end

  assign word_sof = sof[0];
  assign word_eof = eof[0];
  assign word_error = |error;

  // lane agreement
  always_comb begin
    counts_ok = used_lane[0];
    for (int lane = 0; lane < 4; lane++) begin
      if (count[lane] > 4'd8) begin
        counts_ok = 1'b0;
      end
    end
    for (int lane = 1; lane < 4; lane++) begin
      if (used_lane[lane] && !full_lane[lane-1]) begin
        counts_ok = 1'b0;
      end
    end
    if (!word_eof && !(&full_lane)) begin
      counts_ok = 1'b0;
    end
  end

  assign idles_ok = idles[1] == idles[0] && idles[2] == idles[0] && idles[3] == idles[0];
  assign agree = (sof == 4'b0000 || sof == 4'b1111) && (eof == 4'b0000 || eof == 4'b1111)
              && counts_ok && idles_ok;

  always_comb begin
    if (used_lane[3]) begin
      word_bytes = 6'd24 + 6'(count[3]);
    end else if (used_lane[2]) begin
      word_bytes = 6'd16 + 6'(count[2]);
    end else if (used_lane[1]) begin
      word_bytes = 6'd8 + 6'(count[1]);
    end else begin
      word_bytes = 6'(count[0]);
    end
  end

  // fill level spread
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      fuller_next[lane] = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if ({1'b0, lane_level[lane]} > {1'b0, lane_level[other]} + 1'b1) begin
          fuller_next[lane] = 1'b1;
        end
      end
    end
  end

  // a lane's comparison describes its head only when the lane held that head in the
  // previous cycle
  always_ff @(posedge clk) begin
    fuller <= fuller_next;
    spread_ok <= !(|fuller_next);
    fresh <= lane_nonempty & ~lane_pop & ~lane_core_reset;
    crowded <= lane_level[0] >= LEVEL_WIDTH'(CROWDED_LEVEL)
            || lane_level[1] >= LEVEL_WIDTH'(CROWDED_LEVEL)
            || lane_level[2] >= LEVEL_WIDTH'(CROWDED_LEVEL)
            || lane_level[3] >= LEVEL_WIDTH'(CROWDED_LEVEL);
  end

  // overflow runs, counted one lane per cycle
  assign overflow_count = overflow_owed & (~overflow_owed + 4'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      draining_before <= '0;
      overflow_owed <= '0;
    end else begin
      draining_before <= lane_draining;
      overflow_owed <= (overflow_owed & ~overflow_count) | (lane_draining & ~draining_before);
    end
  end

  // heads judged by the spread check
  // Paired lanes pop only heads that the fill levels behind spread_ok include, two
  // cycles after the nonempty flag. A lane one frame ahead can show its spread of two
  // for a single core cycle, and that must be acted on before its extra word is paired.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      judged[lane] <= lane_level[lane] > LEVEL_WIDTH'(lane_pop[lane]);
    end
  end

  // paired lanes
  assign all_nonempty = &lane_nonempty;
  assign all_judged = &judged;
  assign output_free = !merge_valid || merge_ready;
  assign lane_fault = !spread_ok || (|lane_core_reset) || (|lane_draining);
  assign step = synced && !lane_fault && all_judged && output_free;
  assign close_frame = step && word_sof && in_frame;
  assign pop_all = step && !close_frame;
  assign take = pop_all && agree;
  assign start = take && word_sof;
  assign forward = take && (word_sof ? cfg_enable : (in_frame && !discard_frame));
  assign close_now = close_frame && !discard_frame;
  assign resync_start = synced && (lane_fault || (pop_all && !agree));

  // resynchronization
  assign all_sof_ready = all_nonempty && (&sof) && (&fresh);
  assign settled = !(|lane_draining) && !(|lane_core_reset) && !close_pending && spread_ok;
  assign drop_head = {4{!synced}} & lane_nonempty
                   & (lane_draining | ~sof | (fresh & fuller) | {4{crowded}} | ({4{all_sof_ready}} & mismatch_drop));
  assign pair = !synced && all_sof_ready && agree && settled && hunt_count == PAIR_COUNT;

  // start words that cannot be paired
  // The fill levels cannot tell aligned lanes from lanes one single-word frame apart,
  // so four one-word heads are discarded together, ready or not. Such heads never see
  // the fourth sample of a pairing, since the discard follows the first. Of heads that
  // disagree on eof, the one-word frames are the ones behind, because the fill levels
  // put the lanes at most one word apart.
  always_ff @(posedge clk) begin
    if (synced) begin
      mismatch_drop <= '0;
    end else if (&eof) begin
      mismatch_drop <= 4'b1111;
    end else if (!all_sof_ready || agree) begin
      mismatch_drop <= '0;
    end else if (eof == 4'b0000) begin
      mismatch_drop <= 4'b1111;
    end else begin
      mismatch_drop <= eof;
    end
  end

  assign emit_close = !synced && close_pending && output_free;

  always_comb begin
    if (pop_all) begin
      lane_pop = 4'b1111;
    end else begin
      lane_pop = drop_head;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      synced <= 1'b0;
      in_frame <= 1'b0;
      discard_frame <= 1'b0;
      close_pending <= 1'b0;
      hunt_count <= '0;
    end else begin
      if (resync_start) begin
        synced <= 1'b0;
      end else if (pair) begin
        synced <= 1'b1;
      end

      if (resync_start || close_frame) begin
        in_frame <= 1'b0;
      end else if (take) begin
        in_frame <= (word_sof || in_frame) && !word_eof;
      end

      if (resync_start) begin
        discard_frame <= 1'b0;
      end else if (start) begin
        discard_frame <= !cfg_enable || word_error;
      end else if (forward && word_error) begin
        discard_frame <= 1'b1;
      end

      if (resync_start) begin
        close_pending <= in_frame && !discard_frame;
      end else if (emit_close) begin
        close_pending <= 1'b0;
      end

      if (synced || !all_sof_ready || !settled || (|drop_head)) begin
        hunt_count <= '0;
      end else if (hunt_count != PAIR_COUNT) begin
        hunt_count <= hunt_count + 1'b1;
      end
    end
  end

  // output register
  assign emit = forward || close_now || emit_close;
  assign data_load = output_free && all_nonempty;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
      merge_sof <= 1'b0;
      merge_eof <= 1'b0;
      merge_bad <= 1'b0;
      merge_bytes <= '0;
    end else begin
      if (emit) begin
        merge_valid <= 1'b1;
      end else if (merge_ready) begin
        merge_valid <= 1'b0;
      end
      if (emit) begin
        merge_sof <= forward && word_sof;
        merge_eof <= !forward || word_eof || word_error;
        merge_bad <= !forward || word_error;
        merge_bytes <= word_bytes;
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : data_slice
    logic        slice_clk;
    logic [63:0] slice_data;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (data_load),
      .test_enable(scan_en),
      .gated_clk  (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_data <= lane_head[lane][63:0];
    end

    assign merge_data[64*lane+:64] = slice_data;
  end

  // events
  always_ff @(posedge clk) begin
    if (reset) begin
      evt_frame <= 1'b0;
      evt_frame_dropped <= 1'b0;
      evt_lane_overflow <= 1'b0;
      evt_resync <= 1'b0;
    end else begin
      evt_frame <= start;
      evt_frame_dropped <= (forward && word_error) || (start && !cfg_enable) || close_now
                        || (resync_start && in_frame && !discard_frame);
      evt_lane_overflow <= |overflow_count;
      evt_resync <= resync_start;
    end
  end

endmodule
