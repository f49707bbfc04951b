// Host completion aligner. Each completion beat is rotated so that payload byte k lands at
// FPDU byte 16 + k, and each output beat joins the low lanes of the previous rotated beat with
// the high lanes of the current one. A completion whose tag is not the oldest outstanding
// descriptor is dropped whole and reported.
module stage_align
  import sundress_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         init_busy,
  input  logic         scan_en,

  input  logic         hc_tvalid,
  output logic         hc_tready,
  input  logic [511:0] hc_tdata,
  input  logic         hc_tlast,
  input  logic [7:0]   hc_tuser,

  // oldest outstanding descriptor, and the count taken on hrd_ and not yet completed
  input  logic [4:0]   desc_taken,
  input  logic [7:0]   desc_tag,
  input  logic [5:0]   desc_shift,
  input  logic         desc_skip,
  input  logic [5:0]   desc_beats,
  output logic         desc_pop,

  // FPDU beats in staging order
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic [CTX_BITS-1:0] out_ctx,
  output logic [2:0]   out_slot,
  output logic [5:0]   out_beat,
  output logic         out_last,

  output logic         stray
);

  // input register and skid
  logic         in_valid;
  logic [511:0] in_data;
  logic         in_last;
  logic [7:0]   in_user;
  logic         in_credit;
  logic         spare_valid;
  logic [511:0] spare_data;
  logic         spare_last;
  logic [7:0]   spare_user;
  logic         spare_credit;
  logic         spare_credit_more;
  logic         credit_now;
  logic         credit_more;
  logic         in_take;
  logic         in_pop;
  logic         spare_valid_next;
  logic         in_load;
  logic         spare_load;
  logic         input_clk;
  logic         spare_clk;

  // packet state at the input
  logic in_expect_first;
  logic in_dropping;
  logic in_match;
  logic in_drop;

  // rotated beat
  logic         rot_valid;
  logic [511:0] rot_data;
  logic         rot_first;
  logic         rot_last;
  logic [CTX_BITS-1:0] rot_ctx;
  logic [2:0]   rot_slot;
  logic [5:0]   rot_shift;
  logic         rot_skip;
  logic [5:0]   rot_beats;
  logic         rot_load;
  logic         rot_pop;
  logic [511:0] rotate_stage [7];
  logic         rotate_clk;
  logic         previous_clk;

  // combine state
  logic [511:0] prev_data;
  logic [5:0]   emitted;
  logic         tail;
  logic         tail_pending;
  logic         split_tail;
  logic [CTX_BITS-1:0] tail_ctx;
  logic [2:0]   tail_slot;
  logic [511:0] joined;

  logic         skip_beat;
  logic [5:0]   beat_index;
  logic [5:0]   emitted_next;
  logic [63:0]  low_lanes;

  assign in_take = hc_tvalid && hc_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (in_load) begin
      in_valid <= spare_valid || in_take;
      spare_valid <= 1'b0;
    end else if (in_take) begin
      spare_valid <= 1'b1;
    end
  end

  assign in_load = in_pop || !in_valid;
  assign spare_load = !in_load && in_take;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_load),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gclk        (spare_clk)
  );

  // Each beat carries its credit from its own hc_ edge, that is, whether a descriptor taken
  // on hrd_ before that edge is still outstanding. A beat in the spare can see one pop on its
  // way to the input register, so the spare keeps two levels.
  assign credit_now = desc_taken > 5'd1 || (desc_taken == 5'd1 && !desc_pop);
  assign credit_more = desc_taken > 5'd2 || (desc_taken == 5'd2 && !desc_pop);

  always_ff @(posedge input_clk) begin
    if (spare_valid) begin
      in_data <= spare_data;
      in_last <= spare_last;
      in_user <= spare_user;
      in_credit <= desc_pop ? spare_credit_more : spare_credit;
    end else begin
      in_data <= hc_tdata;
      in_last <= hc_tlast;
      in_user <= hc_tuser;
      in_credit <= credit_now;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= hc_tdata;
    spare_last <= hc_tlast;
    spare_user <= hc_tuser;
    spare_credit <= credit_now;
    spare_credit_more <= credit_more;
  end

  assign spare_valid_next = !in_load && (spare_valid || in_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      hc_tready <= 1'b0;
    end else begin
      hc_tready <= !init_busy && !spare_valid_next;
    end
  end

  // tag check on the first beat of each completion
  assign in_match = in_credit && (in_user == desc_tag);
  assign in_drop = in_dropping || (in_expect_first && !in_match);
  assign rot_load = in_valid && !in_drop && (!rot_valid || rot_pop);
  assign in_pop = rot_load || (in_valid && in_drop);
  assign desc_pop = rot_load && in_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_expect_first <= 1'b1;
      in_dropping <= 1'b0;
      stray <= 1'b0;
    end else begin
      stray <= in_valid && in_expect_first && !in_match;
      if (in_pop) begin
        in_expect_first <= in_last;
        in_dropping <= in_drop && !in_last;
      end
    end
  end

  // byte rotation toward higher lanes by desc_shift
  assign rotate_stage[0] = in_data;

  for (genvar level = 0; level < 6; level++) begin : g_rotate
    localparam int BITS = 8 << level;
    assign rotate_stage[level + 1] = desc_shift[level]
        ? {rotate_stage[level][511 - BITS:0], rotate_stage[level][511:512 - BITS]}
        : rotate_stage[level];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rot_valid <= 1'b0;
    end else if (rot_load) begin
      rot_valid <= 1'b1;
    end else if (rot_pop) begin
      rot_valid <= 1'b0;
    end
  end

  clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (rot_load),
    .test_enable (scan_en),
    .gclk        (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    rot_data <= rotate_stage[6];
  end

  always_ff @(posedge clk) begin
    if (rot_load) begin
      rot_first <= in_expect_first;
      rot_last <= in_last;
      rot_ctx <= desc_tag[7:5];
      rot_slot <= desc_tag[2:0];
      rot_shift <= desc_shift;
      rot_skip <= desc_skip;
      rot_beats <= desc_beats;
    end
  end

  // join with the previous rotated beat
  assign skip_beat = rot_first && rot_skip;
  assign beat_index = rot_first ? 6'd0 : emitted;
  assign emitted_next = beat_index + {5'd0, !skip_beat};
  assign tail = rot_last && (emitted_next < rot_beats);

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      low_lanes[lane] = 6'(lane) < rot_shift;
    end
    for (int lane = 0; lane < 64; lane++) begin
      joined[8 * lane +: 8] = low_lanes[lane] ? prev_data[8 * lane +: 8] : rot_data[8 * lane +: 8];
    end
  end

  // A completion can need one beat more than it brings. That last beat holds only the low
  // lanes of the last rotated beat, which by then sit in prev_data, so it goes out in the
  // next cycle from there. The rotate stage is free meanwhile, and a skipped first beat of
  // the next completion is taken under the tail, so the input does not lose a cycle.
  always_comb begin
    out_valid = 1'b0;
    out_data = joined;
    out_ctx = rot_ctx;
    out_slot = rot_slot;
    out_beat = beat_index;
    out_last = beat_index == rot_beats - 6'd1;
    rot_pop = 1'b0;
    split_tail = 1'b0;
    if (tail_pending) begin
      out_valid = 1'b1;
      out_data = prev_data;
      out_ctx = tail_ctx;
      out_slot = tail_slot;
      out_beat = emitted;
      out_last = 1'b1;
      rot_pop = rot_valid && skip_beat && !tail && out_ready;
    end else if (rot_valid && skip_beat) begin
      out_valid = tail;
      out_data = rot_data;
      out_last = 1'b1;
      rot_pop = !tail || out_ready;
    end else if (rot_valid) begin
      out_valid = 1'b1;
      split_tail = tail && out_ready;
      rot_pop = out_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      emitted <= 6'd0;
      tail_pending <= 1'b0;
    end else begin
      if (rot_pop) begin
        emitted <= emitted_next;
      end
      if (split_tail) begin
        tail_pending <= 1'b1;
      end else if (out_ready) begin
        tail_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (split_tail) begin
      tail_ctx <= rot_ctx;
      tail_slot <= rot_slot;
    end
  end

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (rot_pop),
    .test_enable (scan_en),
    .gclk        (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    prev_data <= rot_data;
  end

endmodule
