// Register port, csr and ord_engine together: reg_ack of a QP_CONFIG close against the end of its flush
`timescale 1ps / 1ps

module tb_close_ack;
  import sundress_pkg::*;

  localparam logic [7:0] ADDR_QP_INDEX = 8'h10;
  localparam logic [7:0] ADDR_QP_CONFIG = 8'h11;
  localparam logic [7:0] ADDR_QP_STATE_HI = 8'h13;

  localparam int QP = 5;
  localparam int ACK_TIMEOUT = 400;
  localparam int RELEASE_DELAY = 60;

  // clocks: 1.185 ns core, 10 ns register port, with an odd phase between them
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    forever begin
      #593 clk = 1'b1;
      #592 clk = 1'b0;
    end
  end

  initial begin
    #3217;
    forever begin
      #5000 reg_clk = !reg_clk;
    end
  end

  logic        rst = 1'b1;
  logic        reg_rst = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;

  logic        cross_req;
  logic        cross_we;
  logic [7:0]  cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        cross_err;
  logic        crc_check_enable;
  logic [11:0] mulpdu;

  logic        init_busy;
  logic        req_valid = 1'b0;
  irq_entry_t  req_entry = '0;
  logic [7:0]  req_msn = '0;
  logic        accept_valid;
  irq_entry_t  accept_entry;
  logic        req_hold;
  logic        sent_valid = 1'b0;
  logic [9:0]  sent_qp = '0;
  logic        sq_req_valid = 1'b0;
  logic        sq_req_ready;
  logic        sq_req_op = 1'b0;
  logic [9:0]  sq_req_qp = '0;
  logic [31:0] sq_req_stag = '0;
  logic [63:0] sq_req_to = '0;
  logic [31:0] sq_req_len = '0;
  logic        sq_rel_valid;
  logic        sq_rel_ready = 1'b1;
  logic [9:0]  sq_rel_qp;
  logic [1:0]  sq_rel_kind;
  logic        ort_wr_valid;
  logic [7:0]  ort_wr_index;
  ort_entry_t  ort_wr_entry;
  logic        lookup_ready;
  logic        lookup_resp_valid;
  logic        lookup_resp_hit;
  logic [7:0]  lookup_resp_index;
  logic        done_ready;
  logic        flush_start_valid;
  logic [9:0]  flush_start_qp;
  logic        qp_valid;
  logic        qp_ready;
  logic        qp_write;
  logic [9:0]  qp_num;
  logic [31:0] qp_wdata;
  logic        qp_rdata_valid;
  logic [63:0] qp_rdata;
  logic        ort_full;
  logic        ev_valid;
  logic [31:0] ev_data;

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
    .clk              (clk),
    .rst              (rst),
    .init_busy        (init_busy),
    .cross_req        (cross_req),
    .cross_we         (cross_we),
    .cross_addr       (cross_addr),
    .cross_wdata      (cross_wdata),
    .cross_ack        (cross_ack),
    .cross_rdata      (cross_rdata),
    .cross_err        (cross_err),
    .crc_check_enable (crc_check_enable),
    .mulpdu           (mulpdu),
    .ort_full         (ort_full),
    .irq_empty        (1'b1),
    .rx_fpdu_pulse    (1'b0),
    .tx_fpdu_pulse    (1'b0),
    .crc_error_pulse  (1'b0),
    .ev_dropped       (3'd0),
    .qp_valid         (qp_valid),
    .qp_ready         (qp_ready),
    .qp_write         (qp_write),
    .qp_num           (qp_num),
    .qp_wdata         (qp_wdata),
    .qp_rdata_valid   (qp_rdata_valid),
    .qp_rdata         (qp_rdata)
  );

  ord_engine u_ord (
    .clk               (clk),
    .rst               (rst),
    .init_busy         (init_busy),
    .req_valid         (req_valid),
    .req_entry         (req_entry),
    .req_msn           (req_msn),
    .req_flushed       (1'b0),
    .accept_valid      (accept_valid),
    .accept_entry      (accept_entry),
    .req_hold          (req_hold),
    .sent_valid        (sent_valid),
    .sent_qp           (sent_qp),
    .sq_req_valid      (sq_req_valid),
    .sq_req_ready      (sq_req_ready),
    .sq_req_op         (sq_req_op),
    .sq_req_qp         (sq_req_qp),
    .sq_req_stag       (sq_req_stag),
    .sq_req_to         (sq_req_to),
    .sq_req_len        (sq_req_len),
    .sq_rel_valid      (sq_rel_valid),
    .sq_rel_ready      (sq_rel_ready),
    .sq_rel_qp         (sq_rel_qp),
    .sq_rel_kind       (sq_rel_kind),
    .ort_wr_valid      (ort_wr_valid),
    .ort_wr_index      (ort_wr_index),
    .ort_wr_entry      (ort_wr_entry),
    .lookup_valid      (1'b0),
    .lookup_ready      (lookup_ready),
    .lookup_qp         (10'd0),
    .lookup_read_last  (1'b0),
    .lookup_resp_valid (lookup_resp_valid),
    .lookup_resp_hit   (lookup_resp_hit),
    .lookup_resp_index (lookup_resp_index),
    .done_valid        (1'b0),
    .done_ready        (done_ready),
    .done_qp           (10'd0),
    .done_read_last    (1'b0),
    .done_good         (1'b0),
    .done_stale        (1'b0),
    .flush_start_valid (flush_start_valid),
    .flush_start_qp    (flush_start_qp),
    .csr_valid         (qp_valid),
    .csr_ready         (qp_ready),
    .csr_write         (qp_write),
    .csr_qp            (qp_num),
    .csr_wdata         (qp_wdata),
    .csr_rdata_valid   (qp_rdata_valid),
    .csr_rdata         (qp_rdata),
    .ort_full          (ort_full),
    .ev_valid          (ev_valid),
    .ev_data           (ev_data)
  );

  int    errors = 0;
  int    case_errors = 0;
  string case_name;

  // logs with the time of each answer, event and acknowledge
  int  rel_qp [$];
  int  rel_kind [$];
  time rel_time [$];
  int  ev_code [$];
  int  ev_qp [$];
  int  ev_detail [$];
  time ev_time [$];
  time ack_time;

  always @(posedge clk) begin
    if (sq_rel_valid && sq_rel_ready) begin
      rel_qp.push_back(int'(sq_rel_qp));
      rel_kind.push_back(int'(sq_rel_kind));
      rel_time.push_back($time);
    end
    if (ev_valid) begin
      ev_code.push_back(int'(ev_data[31:28]));
      ev_qp.push_back(int'(ev_data[27:18]));
      ev_detail.push_back(int'(ev_data[17:0]));
      ev_time.push_back($time);
    end
  end

  always @(posedge reg_ack) begin
    ack_time = $time;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      case_errors++;
      $display("FAIL %0t ps %s: %s", $time, case_name, message);
    end
  endtask

  // four-phase access as the host makes it
  task automatic access(input logic we, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic err);
    bit got;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    got = 1'b0;
    for (int count = 0; count < ACK_TIMEOUT && !got; count++) begin
      @(negedge reg_clk);
      got = reg_ack;
    end
    check(got, $sformatf("no reg_ack for access to 0x%02h", addr));
    rdata = reg_rdata;
    err = reg_err;
    reg_req = 1'b0;
    for (int count = 0; count < ACK_TIMEOUT && reg_ack; count++) begin
      @(negedge reg_clk);
    end
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    logic        err;
    access(1'b1, addr, value, rdata, err);
    check(!err, $sformatf("write 0x%02h <- 0x%08h answered with reg_err", addr, value));
  endtask

  task automatic open_qp(input int qp, input int ird, input int ord);
    write_register(ADDR_QP_INDEX, 32'(qp));
    write_register(ADDR_QP_CONFIG, {1'b1, 21'd0, 5'(ird), 5'(ord)});
  endtask

  task automatic post(input int qp, input logic [31:0] stag);
    @(negedge clk);
    sq_req_valid = 1'b1;
    sq_req_op = 1'b0;
    sq_req_qp = 10'(qp);
    sq_req_stag = stag;
    sq_req_to = 64'(stag) << 12;
    sq_req_len = 32'd4096;
    do @(posedge clk); while (!sq_req_ready);
    @(negedge clk);
    sq_req_valid = 1'b0;
    repeat (8) @(negedge clk);
  endtask

  task automatic start_case(input string name);
    case_name = name;
    case_errors = 0;
    @(negedge clk);
    rst = 1'b1;
    sq_rel_ready = 1'b1;
    repeat (6) @(negedge clk);
    rst = 1'b0;
    while (init_busy) begin
      @(negedge clk);
    end
    repeat (4) @(negedge reg_clk);
    rel_qp.delete();
    rel_kind.delete();
    rel_time.delete();
    ev_code.delete();
    ev_qp.delete();
    ev_detail.delete();
    ev_time.delete();
  endtask

  // Close QP 5, which has granted reads and one waiting post, and read its
  // QP word at once. The flush must have answered the post with kind 2 and
  // raised event 8 before reg_ack. sq_rel_ready is raised release_delay
  // reg_clk cycles after reg_req, or left as it is when release_delay is
  // negative.
  task automatic close_and_check(input int freed, input int release_delay);
    logic [31:0] rdata;
    logic        err;
    qp_word_t    word;
    time         request_time;
    time         close_time;
    int          flush_index;
    int          answer_index;

    write_register(ADDR_QP_INDEX, QP);
    ack_time = 0;
    fork
      begin
        if (release_delay >= 0) begin
          repeat (release_delay + 1) @(negedge reg_clk);
          @(negedge clk);
          sq_rel_ready = 1'b1;
        end
      end
    join_none
    request_time = $time;
    access(1'b1, ADDR_QP_CONFIG, 32'd0, rdata, err);
    close_time = ack_time;
    check(!err && close_time > request_time, "close not acknowledged without reg_err");

    access(1'b0, ADDR_QP_STATE_HI, 32'd0, rdata, err);
    word = '0;
    word[63:32] = rdata;
    check(!err && !word.valid && !word.list_valid && word.granted_count == 0,
          $sformatf("QP_STATE_HI after the close: valid %0d list_valid %0d granted_count %0d, expected 0 0 0",
                    word.valid, word.list_valid, word.granted_count));

    wait fork;
    repeat (200) @(negedge clk);
    flush_index = -1;
    foreach (ev_code[index]) begin
      if (ev_code[index] == EV_FLUSH && ev_qp[index] == QP && flush_index < 0) begin
        flush_index = index;
      end
    end
    answer_index = -1;
    foreach (rel_kind[index]) begin
      if (rel_kind[index] == REL_READ_FLUSHED && rel_qp[index] == QP && answer_index < 0) begin
        answer_index = index;
      end
    end

    if (flush_index < 0) begin
      check(1'b0, $sformatf("no event 8 for QP %0d", QP));
    end else begin
      check(ev_time[flush_index] < close_time,
            $sformatf("reg_ack at %0t ps, %0d ps before event 8 at %0t ps",
                      close_time, ev_time[flush_index] - close_time, ev_time[flush_index]));
      check(ev_detail[flush_index] == freed,
            $sformatf("event 8 with detail %0d, expected %0d", ev_detail[flush_index], freed));
    end
    if (answer_index < 0) begin
      check(1'b0, $sformatf("waiting post of QP %0d never answered with kind 2", QP));
    end else begin
      check(rel_time[answer_index] < close_time,
            $sformatf("reg_ack at %0t ps, %0d ps before the kind 2 answer at %0t ps",
                      close_time, rel_time[answer_index] - close_time, rel_time[answer_index]));
    end
  endtask

  // QP 5 at ORD 2 has reads A and B granted and post C waiting. Answers for
  // QPs 6 to 9 fill the release queue, so the flush cannot take a step until
  // sq_rel_ready rises, 60 reg_clk cycles after the close is requested.
  task automatic stalled_flush();
    start_case("stalled flush");
    open_qp(QP, 2, 2);
    for (int qp = 6; qp < 10; qp++) begin
      open_qp(qp, 1, 1);
    end
    post(QP, 32'hA);
    post(QP, 32'hB);
    post(QP, 32'hC);
    check(rel_kind.size() == 2, $sformatf("%0d answers before the stall, expected the grants of A and B",
                                          rel_kind.size()));

    @(negedge clk);
    sq_rel_ready = 1'b0;
    for (int qp = 6; qp < 10; qp++) begin
      post(qp, 32'(qp));
    end
    check(!u_ord.rel_room, "release queue not full before the close");

    close_and_check(3, RELEASE_DELAY);
  endtask

  // QP 5 at ORD 16 has sixteen reads granted and a seventeenth waiting. The
  // send queue engine stays ready, and the flush walks seventeen entries.
  task automatic long_flush();
    start_case("long flush");
    open_qp(QP, 2, 16);
    for (int read = 0; read < 17; read++) begin
      post(QP, 32'(read + 1));
    end
    check(rel_kind.size() == 16, $sformatf("%0d answers before the close, expected 16 grants", rel_kind.size()));

    close_and_check(17, -1);
  endtask

  initial begin
    int failed_cases;
    failed_cases = 0;

    repeat (40) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_rst = 1'b0;

    stalled_flush();
    failed_cases += int'(case_errors != 0);
    long_flush();
    failed_cases += int'(case_errors != 0);

    if (errors == 0) begin
      $display("PASS close acknowledge test");
      $finish;
    end else begin
      $display("FAIL close acknowledge test: %0d of 2 cases failed, %0d errors", failed_cases, errors);
      $fatal(1, "close acknowledge test failed");
    end
  end

  initial begin
    #200000000;
    $display("FAIL close acknowledge test: timeout");
    $fatal(1, "close acknowledge test failed");
  end

endmodule
