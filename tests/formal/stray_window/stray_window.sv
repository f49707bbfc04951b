// stage_buf with the host, the head descriptor, its hrd_ take and the staging reads free
module stray_window
  import sundress_pkg::*;
#(
  parameter int READ_RUN = 6
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                init_busy,
  input  logic                hc_tvalid,
  input  logic                hc_tlast,
  input  logic [7:0]          hc_tuser,
  input  logic                hrd_take,
  input  logic [7:0]          desc_tag,
  input  logic [5:0]          desc_shift,
  input  logic                desc_skip,
  input  logic [5:0]          desc_beats,
  input  logic                rd_valid,
  input  logic                rd_bank,
  input  logic [CTX_BITS-1:0] rd_ctx,
  input  logic                rd_last,
  input  logic [43:0]         lengths,
  input  logic [23:0]         lanes,
  input  logic                watch
);

  logic       hc_tready;
  logic       ev_valid;
  logic       desc_pop;
  logic       skid_push;
  logic       write_bank;
  logic [5:0] align;

  stage_buf u_stage_buf (
    .clk                (clk),
    .rst                (rst),
    .init_busy          (init_busy),
    .scan_en            (1'b0),
    .fpdu_req_valid     ('0),
    .fpdu_req_ready     (),
    .alloc_free         ('1),
    .fpdu_req_length    ('{default: '0}),
    .fpdu_req_src_stag  ('{default: '0}),
    .fpdu_req_src_to    ('{default: '0}),
    .fpdu_filled        (),
    .hrd_valid          (),
    .hrd_ready          (1'b0),
    .hrd_data           (),
    .hc_tvalid          (hc_tvalid),
    .hc_tready          (hc_tready),
    .hc_tdata           ('0),
    .hc_tkeep           ('0),
    .hc_tlast           (hc_tlast),
    .hc_tuser           (hc_tuser),
    .rd_valid           (rd_valid),
    .rd_ctx             (rd_ctx),
    .rd_last            (rd_last),
    .rd_data_valid      (),
    .rd_data            (),
    .ev_valid           (ev_valid),
    .ev_data            (),
    .formal_hrd_take    (hrd_take),
    .formal_desc_tag    (desc_tag),
    .formal_desc_shift  (desc_shift),
    .formal_desc_skip   (desc_skip),
    .formal_desc_beats  (desc_beats),
    .formal_desc_pop    (desc_pop),
    .formal_read_bank   (rd_bank),
    .formal_write_bank  (write_bank),
    .formal_push        (skid_push),
    .formal_align       (align)
  );

  logic in_valid;
  logic spare_valid;
  logic in_load;
  logic in_expect_first;
  logic in_match;
  logic rot_load;

  assign {in_valid, spare_valid, in_load, in_expect_first, in_match, rot_load} = align;

  logic formal_init = 1'b1;
  logic reset_before;
  logic busy_before;

  always_ff @(posedge clk) begin
    formal_init <= 1'b0;
    reset_before <= rst;
    busy_before <= init_busy;
  end

  // bank alternation of aligned beats, as in the hc_tready check
  always_ff @(posedge clk) begin
    if (skid_push) begin
      write_bank <= !write_bank;
    end
  end

  // reads in one bank in a row
  logic       bank_before;
  logic [3:0] read_run;
  logic [3:0] read_run_next;

  always_comb begin
    if (!rd_valid) begin
      read_run_next = 4'd0;
    end else if (read_run != 4'd0 && rd_bank == bank_before) begin
      read_run_next = read_run + 4'(read_run != 4'd15);
    end else begin
      read_run_next = 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_run <= 4'd0;
    end else begin
      read_run <= read_run_next;
    end
    if (rd_valid) begin
      bank_before <= rd_bank;
    end
  end

  // Each tag has one payload length and first lane, picked by its two low bits and fixed
  // from the first cycle, so every completion is as long as its descriptor says.
  logic [43:0] length_table;
  logic [23:0] lane_table;
  logic [10:0] desc_length;
  logic [5:0]  desc_lane;
  logic [7:0]  packet_tag;
  logic [10:0] packet_length;
  logic [5:0]  packet_lane;
  logic [6:0]  packet_beats;

  always_ff @(posedge clk) begin
    if (formal_init) begin
      length_table <= lengths;
      lane_table <= lanes;
    end
  end

  assign desc_length = length_table[11 * desc_tag[1:0] +: 11];
  assign desc_lane = lane_table[6 * desc_tag[1:0] +: 6];
  assign packet_length = length_table[11 * packet_tag[1:0] +: 11];
  assign packet_lane = lane_table[6 * packet_tag[1:0] +: 6];
  assign packet_beats = 7'(({6'd0, packet_length} + {11'd0, packet_lane} + 17'd63) >> 6);

  // head descriptor and completion beat on offer, from the cycle before
  logic       held_desc;
  logic [7:0] desc_tag_before;
  logic       offered;
  logic       offered_last;
  logic [7:0] offered_user;

  always_ff @(posedge clk) begin
    held_desc <= !rst && !desc_pop;
    desc_tag_before <= desc_tag;
    offered <= !rst && hc_tvalid && !hc_tready;
    offered_last <= hc_tlast;
    offered_user <= hc_tuser;
  end

  // tags of popped heads
  logic [255:0] tag_used;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_used <= '0;
    end else if (desc_pop) begin
      tag_used[desc_tag] <= 1'b1;
    end
  end

  // descriptors taken on hrd_ and not yet popped
  logic [4:0] outstanding;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 5'd0;
    end else begin
      outstanding <= outstanding + 5'(hrd_take) - 5'(desc_pop);
    end
  end

  // beats of the completion on hc_
  logic       hc_take;
  logic       hc_first;
  logic [7:0] first_tag;
  logic [5:0] beat_count;
  logic [5:0] beat_index;

  assign hc_take = hc_tvalid && hc_tready;
  assign packet_tag = hc_first ? hc_tuser : first_tag;
  assign beat_index = hc_first ? 6'd0 : beat_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      hc_first <= 1'b1;
    end else if (hc_take) begin
      hc_first <= hc_tlast;
      first_tag <= packet_tag;
      beat_count <= beat_index + 6'd1;
    end
  end

  // One first beat, chosen by the solver, is followed through the spare and input registers.
  // Its credit counts the descriptors that were taken on hrd_ before its own hc_ edge (not at
  // it) and have not been popped since. With no credit left, the head it meets was not
  // outstanding when the beat was taken. With credit, the head was.
  logic       watching;
  logic       watch_in;
  logic [7:0] watch_tag;
  logic [4:0] credit;
  logic [4:0] credit_start;
  logic       arm;
  logic       unowned;
  logic       owned;
  logic       stray_due;
  logic       event_due;

  assign arm = !rst && !watching && watch && hc_take && hc_first;
  assign credit_start = outstanding;
  assign unowned = watching && watch_in && credit == 5'd0;
  assign owned = watching && watch_in && credit != 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      watching <= 1'b0;
    end else if (arm) begin
      watching <= 1'b1;
      watch_in <= in_load;
      watch_tag <= hc_tuser;
      credit <= credit_start - 5'(desc_pop && credit_start != 5'd0);
    end else if (watching) begin
      watching <= !(watch_in && in_load);
      watch_in <= watch_in || in_load;
      credit <= credit - 5'(desc_pop && credit != 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    stray_due <= !rst && unowned;
    event_due <= !rst && stray_due;
  end

  always_comb begin
    if (formal_init) begin
      assume (rst && init_busy);
    end else begin
      // init_busy is set by a core reset and cleared once by the sweep (specification, Resets)
      assume (!reset_before || init_busy);
      assume (!init_busy || busy_before || reset_before);

      // A source holds valid and data until the transfer (ports and registers, Conventions).
      if (offered) begin
        assume (hc_tvalid && hc_tlast == offered_last && hc_tuser == offered_user);
      end

      // Payloads of 1 to 2,034 bytes, and a completion's beats follow from its length and
      // first lane (ports and registers, Host read completions).
      for (int index = 0; index < 4; index++) begin
        assume (length_table[11 * index +: 11] != 11'd0 && length_table[11 * index +: 11] <= 11'd2034);
      end
      if (hc_tvalid) begin
        assume (hc_tlast == (7'(beat_index) == packet_beats - 7'd1));
      end

      // The head descriptor is granted before it is taken on hrd_ and stays until its
      // completion is popped. Its fields are those a grant derives from the length and first
      // lane of its tag. At most 16 are outstanding.
      if (held_desc) begin
        assume (desc_tag == desc_tag_before);
      end
      assume (desc_beats == 6'(({6'd0, desc_length} + 17'd79) >> 6));
      assume (desc_shift == 6'd16 - desc_lane);
      assume (desc_skip == (desc_lane > 6'd16));
      assume (!hrd_take || (!rst && !init_busy && outstanding < 5'd16));

      // A tag comes back only after 32 grants to its context, and we keep every head's tag
      // new within a run.
      assume (!tag_used[desc_tag]);

      // staging reads, as in the hc_tready check
      assume (read_run_next <= 4'(READ_RUN));
      assume (32'(rd_ctx) < NUM_CONTEXTS);

      // the watched beat enters the input register or the spare, never behind a full spare
      if (arm) begin
        assert (!spare_valid);
      end
      if (watching && watch_in) begin
        assert (in_valid && in_expect_first);
      end

      // A first beat taken before its head descriptor is dropped and reported as event 6
      // (ports and registers, Host read completions).
      if (unowned) begin
        assert (!in_match);
        assert (!rot_load);
      end
      if (event_due) begin
        assert (ev_valid);
      end

      // A first beat taken after its head descriptor is matched when the tags agree.
      if (owned && watch_tag == desc_tag) begin
        assert (in_match);
      end
    end
  end

  // a first beat that meets its own outstanding descriptor is matched
  always_comb begin
    if (!formal_init) begin
      cover (watching && watch_in && credit != 5'd0 && rot_load);
    end
  end

endmodule
