module sundress_rre
  import sundress_pkg::*;
(
  // clocks, resets, test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,

  // TCP offload engine receive stream
  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [511:0] rx_tdata,
  input  logic [63:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic [9:0]   rx_tuser,

  // TCP send stream
  output logic         tx_tvalid,
  input  logic         tx_tready,
  output logic [511:0] tx_tdata,
  output logic [63:0]  tx_tkeep,
  output logic         tx_tlast,
  output logic [9:0]   tx_tuser,

  // host read descriptors
  output logic         hrd_valid,
  input  logic         hrd_ready,
  output logic [127:0] hrd_data,

  // host read completions
  input  logic         hc_tvalid,
  output logic         hc_tready,
  input  logic [511:0] hc_tdata,
  input  logic [63:0]  hc_tkeep,
  input  logic         hc_tlast,
  input  logic [7:0]   hc_tuser,

  // placement descriptors
  output logic         pl_desc_valid,
  input  logic         pl_desc_ready,
  output logic [127:0] pl_desc_data,

  // placement data
  output logic         pl_tvalid,
  input  logic         pl_tready,
  output logic [511:0] pl_tdata,
  output logic [63:0]  pl_tkeep,
  output logic         pl_tlast,
  output logic [0:0]   pl_tuser,

  // send queue engine
  input  logic         sq_req_valid,
  output logic         sq_req_ready,
  input  logic         sq_req_op,
  input  logic [9:0]   sq_req_qp,
  input  logic [31:0]  sq_req_stag,
  input  logic [63:0]  sq_req_to,
  input  logic [31:0]  sq_req_len,
  output logic         sq_rel_valid,
  input  logic         sq_rel_ready,
  output logic [9:0]   sq_rel_qp,
  output logic [1:0]   sq_rel_kind,

  // error events
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [31:0]  ev_data,

  // placement write bus, north to south
  input  logic         pwb_in_valid,
  input  logic [575:0] pwb_in_data,
  output logic         pwb_out_valid,
  output logic [575:0] pwb_out_data,

  // register port on reg_clk
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err
);

  // Scan chains are stitched in the flow
  assign scan_out = '0;

  // resets
  logic rst;
  logic reg_rst;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst       (reg_rst)
  );

  // control and status
  logic        init_busy;
  logic        req_hold;
  logic        crc_check_enable;
  logic [11:0] mulpdu;
  logic        ort_full;
  logic        irq_empty;
  logic        rx_fpdu_pulse;
  logic        tx_fpdu_pulse;
  logic        crc_error_pulse;
  logic [2:0]  ev_dropped;

  // event sources
  logic        rx_ev_valid;
  logic [31:0] rx_ev_data;
  logic        ord_ev_valid;
  logic [31:0] ord_ev_data;
  logic        ort_ev_valid;
  logic [31:0] ort_ev_data;
  logic        stage_ev_valid;
  logic [31:0] stage_ev_data;

  // inbound Read Requests
  logic        req_valid;
  irq_entry_t  req_entry;
  logic [7:0]  req_msn;
  logic        req_flushed;
  logic        accept_valid;
  irq_entry_t  accept_entry;

  // Read Response segments
  logic         seg_valid;
  logic         seg_ready;
  logic         seg_first;
  logic         seg_last;
  logic [511:0] seg_data;
  logic [63:0]  seg_keep;
  logic [9:0]   seg_qp;
  logic [31:0]  seg_stag;
  logic [63:0]  seg_to;
  logic [15:0]  seg_length;
  logic         seg_read_last;
  logic         seg_flushed;
  logic         seg_status_valid;
  logic         seg_status_crc_ok;

  // outstanding-read table
  logic         ort_wr_valid;
  logic [7:0]   ort_wr_index;
  ort_entry_t   ort_wr_entry;
  logic         lookup_valid;
  logic         lookup_ready;
  logic [9:0]   lookup_qp;
  logic         lookup_read_last;
  logic         lookup_resp_valid;
  logic         lookup_resp_hit;
  logic [7:0]   lookup_resp_index;
  logic         done_valid;
  logic         done_ready;
  logic [9:0]   done_qp;
  logic         done_read_last;
  logic         done_good;
  logic         done_stale;
  logic         flush_start_valid;
  logic [9:0]   flush_start_qp;

  // register crossing
  logic         cross_req;
  logic         cross_we;
  logic [7:0]   cross_addr;
  logic [31:0]  cross_wdata;
  logic         cross_ack;
  logic [31:0]  cross_rdata;
  logic         cross_err;

  // QP table access from csr
  logic         csr_qp_valid;
  logic         csr_qp_ready;
  logic         csr_qp_write;
  logic [9:0]   csr_qp_num;
  logic [31:0]  csr_qp_wdata;
  logic         csr_qp_rdata_valid;
  logic [63:0]  csr_qp_rdata;

  // response contexts
  logic [NUM_CONTEXTS-1:0] ctx_idle;
  logic [NUM_CONTEXTS-1:0] ctx_load;
  irq_entry_t              ctx_load_entry;
  logic                    ctx_load_wait_valid;
  logic [CTX_BITS-1:0]     ctx_load_wait_index;
  logic [NUM_CONTEXTS-1:0] ctx_issued_all;
  logic [NUM_CONTEXTS-1:0] ctx_done;
  logic [NUM_CONTEXTS-1:0] ctx_alloc_free;
  logic [9:0]              ctx_qp [NUM_CONTEXTS];

  logic [NUM_CONTEXTS-1:0] fpdu_req_valid;
  logic [NUM_CONTEXTS-1:0] fpdu_req_ready;
  logic [15:0]             fpdu_req_length [NUM_CONTEXTS];
  logic [31:0]             fpdu_req_src_stag [NUM_CONTEXTS];
  logic [63:0]             fpdu_req_src_to [NUM_CONTEXTS];
  logic [NUM_CONTEXTS-1:0] fpdu_filled;

  logic [NUM_CONTEXTS-1:0] send_valid;
  logic [NUM_CONTEXTS-1:0] send_ready;
  logic [9:0]              send_qp [NUM_CONTEXTS];
  logic [31:0]             send_stag [NUM_CONTEXTS];
  logic [63:0]             send_to [NUM_CONTEXTS];
  logic [15:0]             send_length [NUM_CONTEXTS];
  logic [NUM_CONTEXTS-1:0] send_read_last;

  // staging reads
  logic                rd_valid;
  logic [CTX_BITS-1:0] rd_ctx;
  logic                rd_last;
  logic                rd_data_valid;
  logic [511:0]        rd_data;

  // response sent
  logic       sent_valid;
  logic [9:0] sent_qp;

  rx_ingress u_rx_ingress (
    .clk               (clk),
    .rst               (rst),
    .init_busy         (init_busy),
    .scan_en           (scan_en),
    .req_hold          (req_hold),
    .crc_check_enable  (crc_check_enable),
    .flush_start_valid (flush_start_valid),
    .flush_start_qp    (flush_start_qp),
    .rx_tvalid         (rx_tvalid),
    .rx_tready         (rx_tready),
    .rx_tdata          (rx_tdata),
    .rx_tkeep          (rx_tkeep),
    .rx_tlast          (rx_tlast),
    .rx_tuser          (rx_tuser),
    .req_valid         (req_valid),
    .req_entry         (req_entry),
    .req_msn           (req_msn),
    .req_flushed       (req_flushed),
    .seg_valid         (seg_valid),
    .seg_ready         (seg_ready),
    .seg_first         (seg_first),
    .seg_last          (seg_last),
    .seg_data          (seg_data),
    .seg_keep          (seg_keep),
    .seg_qp            (seg_qp),
    .seg_stag          (seg_stag),
    .seg_to            (seg_to),
    .seg_length        (seg_length),
    .seg_read_last     (seg_read_last),
    .seg_flushed       (seg_flushed),
    .seg_status_valid  (seg_status_valid),
    .seg_status_crc_ok (seg_status_crc_ok),
    .rx_fpdu_pulse     (rx_fpdu_pulse),
    .crc_error_pulse   (crc_error_pulse),
    .ev_valid          (rx_ev_valid),
    .ev_data           (rx_ev_data)
  );

  ord_engine u_ord_engine (
    .clk                (clk),
    .rst                (rst),
    .init_busy          (init_busy),
    .req_hold           (req_hold),
    .req_valid          (req_valid),
    .req_entry          (req_entry),
    .req_msn            (req_msn),
    .req_flushed        (req_flushed),
    .accept_valid       (accept_valid),
    .accept_entry       (accept_entry),
    .sent_valid         (sent_valid),
    .sent_qp            (sent_qp),
    .sq_req_valid       (sq_req_valid),
    .sq_req_ready       (sq_req_ready),
    .sq_req_op          (sq_req_op),
    .sq_req_qp          (sq_req_qp),
    .sq_req_stag        (sq_req_stag),
    .sq_req_to          (sq_req_to),
    .sq_req_len         (sq_req_len),
    .sq_rel_valid       (sq_rel_valid),
    .sq_rel_ready       (sq_rel_ready),
    .sq_rel_qp          (sq_rel_qp),
    .sq_rel_kind        (sq_rel_kind),
    .ort_wr_valid       (ort_wr_valid),
    .ort_wr_index       (ort_wr_index),
    .ort_wr_entry       (ort_wr_entry),
    .lookup_valid       (lookup_valid),
    .lookup_ready       (lookup_ready),
    .lookup_qp          (lookup_qp),
    .lookup_read_last   (lookup_read_last),
    .lookup_resp_valid  (lookup_resp_valid),
    .lookup_resp_hit    (lookup_resp_hit),
    .lookup_resp_index  (lookup_resp_index),
    .done_valid         (done_valid),
    .done_ready         (done_ready),
    .done_qp            (done_qp),
    .done_read_last     (done_read_last),
    .done_good          (done_good),
    .done_stale         (done_stale),
    .flush_start_valid  (flush_start_valid),
    .flush_start_qp     (flush_start_qp),
    .csr_valid          (csr_qp_valid),
    .csr_ready          (csr_qp_ready),
    .csr_write          (csr_qp_write),
    .csr_qp             (csr_qp_num),
    .csr_wdata          (csr_qp_wdata),
    .csr_rdata_valid    (csr_qp_rdata_valid),
    .csr_rdata          (csr_qp_rdata),
    .ort_full           (ort_full),
    .ev_valid           (ord_ev_valid),
    .ev_data            (ord_ev_data)
  );

  irq_fifo u_irq_fifo (
    .clk             (clk),
    .rst             (rst),
    .accept_valid    (accept_valid),
    .accept_entry    (accept_entry),
    .ctx_idle        (ctx_idle),
    .ctx_done        (ctx_done),
    .ctx_load        (ctx_load),
    .ctx_load_entry  (ctx_load_entry),
    .ctx_load_wait_valid (ctx_load_wait_valid),
    .ctx_load_wait_index (ctx_load_wait_index),
    .irq_empty       (irq_empty)
  );

  for (genvar index = 0; index < NUM_CONTEXTS; index++) begin : g_ctx
    resp_ctx #(
      .INDEX (index)
    ) u_resp_ctx (
      .clk               (clk),
      .rst               (rst),
      .mulpdu            (mulpdu),
      .load              (ctx_load[index]),
      .load_entry        (ctx_load_entry),
      .load_wait_valid   (ctx_load_wait_valid),
      .load_wait_index   (ctx_load_wait_index),
      .idle              (ctx_idle[index]),
      .qp                (ctx_qp[index]),
      .ctx_issued_all    (ctx_issued_all),
      .ctx_done          (ctx_done),
      .issued_all        (ctx_issued_all[index]),
      .alloc_free        (ctx_alloc_free[index]),
      .done              (ctx_done[index]),
      .fpdu_req_valid    (fpdu_req_valid[index]),
      .fpdu_req_ready    (fpdu_req_ready[index]),
      .fpdu_req_length   (fpdu_req_length[index]),
      .fpdu_req_src_stag (fpdu_req_src_stag[index]),
      .fpdu_req_src_to   (fpdu_req_src_to[index]),
      .fpdu_filled       (fpdu_filled[index]),
      .send_valid        (send_valid[index]),
      .send_ready        (send_ready[index]),
      .send_qp           (send_qp[index]),
      .send_stag         (send_stag[index]),
      .send_to           (send_to[index]),
      .send_length       (send_length[index]),
      .send_read_last    (send_read_last[index])
    );
  end

  stage_buf u_stage_buf (
    .clk               (clk),
    .rst               (rst),
    .init_busy         (init_busy),
    .scan_en           (scan_en),
    .fpdu_req_valid    (fpdu_req_valid),
    .fpdu_req_ready    (fpdu_req_ready),
    .alloc_free        (ctx_alloc_free),
    .fpdu_req_length   (fpdu_req_length),
    .fpdu_req_src_stag (fpdu_req_src_stag),
    .fpdu_req_src_to   (fpdu_req_src_to),
    .fpdu_filled       (fpdu_filled),
    .hrd_valid         (hrd_valid),
    .hrd_ready         (hrd_ready),
    .hrd_data          (hrd_data),
    .hc_tvalid         (hc_tvalid),
    .hc_tready         (hc_tready),
    .hc_tdata          (hc_tdata),
    .hc_tkeep          (hc_tkeep),
    .hc_tlast          (hc_tlast),
    .hc_tuser          (hc_tuser),
    .rd_valid          (rd_valid),
    .rd_ctx            (rd_ctx),
    .rd_last           (rd_last),
    .rd_data_valid     (rd_data_valid),
    .rd_data           (rd_data),
    .ev_valid          (stage_ev_valid),
    .ev_data           (stage_ev_data)
  );

  tx_egress u_tx_egress (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .send_valid     (send_valid),
    .send_ready     (send_ready),
    .send_qp        (send_qp),
    .send_stag      (send_stag),
    .send_to        (send_to),
    .send_length    (send_length),
    .send_read_last (send_read_last),
    .rd_valid       (rd_valid),
    .rd_ctx         (rd_ctx),
    .rd_last        (rd_last),
    .rd_data_valid  (rd_data_valid),
    .rd_data        (rd_data),
    .tx_tvalid      (tx_tvalid),
    .tx_tready      (tx_tready),
    .tx_tdata       (tx_tdata),
    .tx_tkeep       (tx_tkeep),
    .tx_tlast       (tx_tlast),
    .tx_tuser       (tx_tuser),
    .tx_fpdu_pulse  (tx_fpdu_pulse)
  );

  // response-sent events, at most one context completes per cycle
  always_comb begin
    sent_valid = 1'b0;
    sent_qp = '0;
    for (int index = 0; index < NUM_CONTEXTS; index++) begin
      if (ctx_done[index]) begin
        sent_valid = 1'b1;
        sent_qp = ctx_qp[index];
      end
    end
  end

  ort_match u_ort_match (
    .clk               (clk),
    .rst               (rst),
    .init_busy         (init_busy),
    .scan_en           (scan_en),
    .seg_valid         (seg_valid),
    .seg_ready         (seg_ready),
    .seg_first         (seg_first),
    .seg_last          (seg_last),
    .seg_data          (seg_data),
    .seg_keep          (seg_keep),
    .seg_qp            (seg_qp),
    .seg_stag          (seg_stag),
    .seg_to            (seg_to),
    .seg_length        (seg_length),
    .seg_read_last     (seg_read_last),
    .seg_flushed       (seg_flushed),
    .seg_status_valid  (seg_status_valid),
    .seg_status_crc_ok (seg_status_crc_ok),
    .ort_wr_valid      (ort_wr_valid),
    .ort_wr_index      (ort_wr_index),
    .ort_wr_entry      (ort_wr_entry),
    .lookup_valid      (lookup_valid),
    .lookup_ready      (lookup_ready),
    .lookup_qp         (lookup_qp),
    .lookup_read_last  (lookup_read_last),
    .lookup_resp_valid (lookup_resp_valid),
    .lookup_resp_hit   (lookup_resp_hit),
    .lookup_resp_index (lookup_resp_index),
    .done_valid        (done_valid),
    .done_ready        (done_ready),
    .done_qp           (done_qp),
    .done_read_last    (done_read_last),
    .done_good         (done_good),
    .done_stale        (done_stale),
    .flush_start_valid (flush_start_valid),
    .flush_start_qp    (flush_start_qp),
    .pl_desc_valid     (pl_desc_valid),
    .pl_desc_ready     (pl_desc_ready),
    .pl_desc_data      (pl_desc_data),
    .pl_tvalid         (pl_tvalid),
    .pl_tready         (pl_tready),
    .pl_tdata          (pl_tdata),
    .pl_tkeep          (pl_tkeep),
    .pl_tlast          (pl_tlast),
    .pl_tuser          (pl_tuser),
    .ev_valid          (ort_ev_valid),
    .ev_data           (ort_ev_data)
  );

  ev_queue u_ev_queue (
    .clk        (clk),
    .rst        (rst),
    .in_valid   ({stage_ev_valid, ort_ev_valid, ord_ev_valid, rx_ev_valid}),
    .in_data    ({stage_ev_data, ort_ev_data, ord_ev_data, rx_ev_data}),
    .ev_valid   (ev_valid),
    .ev_ready   (ev_ready),
    .ev_data    (ev_data),
    .dropped    (ev_dropped)
  );

  reg_front u_reg_front (
    .reg_clk     (reg_clk),
    .reg_rst     (reg_rst),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_err     (reg_err),
    .cross_req   (cross_req),
    .cross_we    (cross_we),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata),
    .cross_err   (cross_err)
  );

  csr u_csr (
    .clk                (clk),
    .rst                (rst),
    .init_busy          (init_busy),
    .cross_req          (cross_req),
    .cross_we           (cross_we),
    .cross_addr         (cross_addr),
    .cross_wdata        (cross_wdata),
    .cross_ack          (cross_ack),
    .cross_rdata        (cross_rdata),
    .cross_err          (cross_err),
    .crc_check_enable   (crc_check_enable),
    .mulpdu             (mulpdu),
    .ort_full           (ort_full),
    .irq_empty          (irq_empty),
    .rx_fpdu_pulse      (rx_fpdu_pulse),
    .tx_fpdu_pulse      (tx_fpdu_pulse),
    .crc_error_pulse    (crc_error_pulse),
    .ev_dropped         (ev_dropped),
    .qp_valid           (csr_qp_valid),
    .qp_ready           (csr_qp_ready),
    .qp_write           (csr_qp_write),
    .qp_num             (csr_qp_num),
    .qp_wdata           (csr_qp_wdata),
    .qp_rdata_valid     (csr_qp_rdata_valid),
    .qp_rdata           (csr_qp_rdata)
  );

  pwb_pipe u_pwb_pipe (
    .clk           (clk),
    .scan_en       (scan_en),
    .pwb_in_valid  (pwb_in_valid),
    .pwb_in_data   (pwb_in_data),
    .pwb_out_valid (pwb_out_valid),
    .pwb_out_data  (pwb_out_data)
  );

endmodule
