// stage_buf with the host, the descriptor at the head and the staging reads free, each under its rule
module hc_ready
  import sundress_pkg::*;
#(
  parameter int LIMIT = 11,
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
  input  logic                desc_skip,
  input  logic [5:0]          desc_beats,
  input  logic                rd_valid,
  input  logic                rd_bank,
  input  logic [CTX_BITS-1:0] rd_ctx,
  input  logic                rd_last
);

  logic hc_tready;
  logic desc_pop;
  logic skid_push;
  logic write_bank;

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
    .ev_valid           (),
    .ev_data            (),
    .formal_hrd_take    (hrd_take),
    .formal_desc_tag    (desc_tag),
    .formal_desc_skip   (desc_skip),
    .formal_desc_beats  (desc_beats),
    .formal_desc_pop    (desc_pop),
    .formal_read_bank   (rd_bank),
    .formal_write_bank  (write_bank),
    .formal_push        (skid_push)
  );

  logic formal_init = 1'b1;
  logic reset_before;
  logic busy_before;
  logic sweep_over;

  always_ff @(posedge clk) begin
    formal_init <= 1'b0;
    reset_before <= rst;
    busy_before <= init_busy;
    sweep_over <= !rst && !init_busy;
  end

  // Aligned beats alternate banks across FPDUs, because an FPDU with an odd number of beats
  // moves the next one's start to the other bank (specification, Memories). That needs every
  // completion to carry its descriptor's length (ports and registers, Host read completions).
  // The first bank after a reset is left free.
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

  // descriptor at the head and completion beat on offer, from the cycle before
  logic       held_desc;
  logic [7:0] desc_tag_before;
  logic       desc_skip_before;
  logic [5:0] desc_beats_before;
  logic       offered;
  logic       offered_last;
  logic [7:0] offered_user;

  always_ff @(posedge clk) begin
    held_desc <= !rst && !desc_pop;
    desc_tag_before <= desc_tag;
    desc_skip_before <= desc_skip;
    desc_beats_before <= desc_beats;
    offered <= !rst && hc_tvalid && !hc_tready;
    offered_last <= hc_tlast;
    offered_user <= hc_tuser;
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

  // consecutive cycles with hc_tready low after the sweep
  logic [4:0] low_run;
  logic [4:0] low_run_next;

  assign low_run_next = (sweep_over && !rst && !hc_tready) ? low_run + 5'(low_run != 5'd31) : 5'd0;

  always_ff @(posedge clk) begin
    low_run <= low_run_next;
  end

  always_comb begin
    if (formal_init) begin
      assume (rst && init_busy);
    end else begin
      // init_busy is set by a core reset and cleared once by the sweep (specification, Resets)
      assume (!reset_before || init_busy);
      assume (!init_busy || busy_before || reset_before);

      // A source holds valid and data until the transfer (ports and registers, Conventions).
      // Tag and length are otherwise free, so stray completions are covered.
      if (offered) begin
        assume (hc_tvalid && hc_tlast == offered_last && hc_tuser == offered_user);
      end

      // The oldest descriptor stays outstanding until its completion is taken (ports and
      // registers, Host read completions), and its 1 to 2,034 bytes fill 1 to 33 beats.
      if (held_desc) begin
        assume (desc_tag == desc_tag_before && desc_skip == desc_skip_before
                && desc_beats == desc_beats_before);
      end
      assume (desc_beats != 6'd0 && desc_beats <= 6'd33);

      // hrd_ takes a descriptor in any cycle out of reset and the sweep, with at most 16
      // outstanding
      assume (!hrd_take || (!rst && !init_busy && outstanding < 5'd16));

      // Staging reads come from a context and stay in one bank for at most READ_RUN cycles in
      // a row. Four contexts can offer five (specification, Memories), and we allow six.
      assume (read_run_next <= 4'(READ_RUN));
      assume (32'(rd_ctx) < NUM_CONTEXTS);

      assert (low_run_next <= 5'(LIMIT));
    end
  end

endmodule
