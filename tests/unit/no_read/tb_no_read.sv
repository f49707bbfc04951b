// ord_engine and ort_match together: a Read Response segment for an open QP with no read outstanding
`timescale 1ns / 1ps

module tb_no_read;
  import sundress_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic        init_busy;
  logic        scan_en = 1'b0;
  logic        req_valid = 1'b0;
  irq_entry_t  req_entry = '0;
  logic [7:0]  req_msn = '0;
  logic        req_flushed = 1'b0;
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
  logic        lookup_valid;
  logic        lookup_ready;
  logic [9:0]  lookup_qp;
  logic        lookup_read_last;
  logic        lookup_resp_valid;
  logic        lookup_resp_hit;
  logic [7:0]  lookup_resp_index;
  logic        done_valid;
  logic        done_ready;
  logic [9:0]  done_qp;
  logic        done_read_last;
  logic        done_good;
  logic        done_stale;
  logic        flush_start_valid;
  logic [9:0]  flush_start_qp;
  logic        csr_valid = 1'b0;
  logic        csr_ready;
  logic        csr_write = 1'b0;
  logic [9:0]  csr_qp = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_rdata_valid;
  logic [63:0] csr_rdata;
  logic        ort_full;
  logic        ord_ev_valid;
  logic [31:0] ord_ev_data;

  logic         seg_valid = 1'b0;
  logic         seg_ready;
  logic         seg_first = 1'b0;
  logic         seg_last = 1'b0;
  logic [511:0] seg_data = '0;
  logic [63:0]  seg_keep = '0;
  logic [9:0]   seg_qp = '0;
  logic [31:0]  seg_stag = '0;
  logic [63:0]  seg_to = '0;
  logic [15:0]  seg_length = '0;
  logic         seg_read_last = 1'b0;
  logic         seg_flushed = 1'b0;
  logic         seg_status_valid = 1'b0;
  logic         seg_status_crc_ok = 1'b0;
  logic         pl_desc_valid;
  logic         pl_desc_ready = 1'b1;
  logic [127:0] pl_desc_data;
  logic         pl_tvalid;
  logic         pl_tready = 1'b1;
  logic [511:0] pl_tdata;
  logic [63:0]  pl_tkeep;
  logic         pl_tlast;
  logic [0:0]   pl_tuser;
  logic         match_ev_valid;
  logic [31:0]  match_ev_data;

  ord_engine u_ord (
    .*,
    .ev_valid (ord_ev_valid),
    .ev_data  (ord_ev_data)
  );

  ort_match u_match (
    .*,
    .ev_valid (match_ev_valid),
    .ev_data  (match_ev_data)
  );

  localparam int QP = 4;
  localparam int ANSWER_WAIT = 20;

  int cycle = 0;
  int errors = 0;
  int case_errors = 0;
  string case_name;

  // logs, verdicts keyed by segment TO
  logic [63:0] last_rdata;
  pl_desc_t    desc_taken [$];
  bit          verdict [longint];
  int          rel_qp [$];
  int          rel_kind [$];
  int          ord_ev_code [$];
  int          ord_ev_qp [$];
  int          ord_ev_detail [$];
  int          match_ev_code [$];
  int          match_ev_qp [$];
  int          accepted;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (pl_desc_valid && pl_desc_ready) begin
      desc_taken.push_back(pl_desc_t'(pl_desc_data));
    end
    if (pl_tvalid && pl_tready && pl_tlast) begin
      if (desc_taken.size() == 0) begin
        errors++;
        $display("FAIL %0d %s: last beat on pl_ without a descriptor", cycle, case_name);
      end else begin
        verdict[longint'(desc_taken[0].to)] = pl_tuser[0];
        void'(desc_taken.pop_front());
      end
    end
    if (sq_rel_valid && sq_rel_ready) begin
      rel_qp.push_back(int'(sq_rel_qp));
      rel_kind.push_back(int'(sq_rel_kind));
    end
    if (ord_ev_valid) begin
      ord_ev_code.push_back(int'(ord_ev_data[31:28]));
      ord_ev_qp.push_back(int'(ord_ev_data[27:18]));
      ord_ev_detail.push_back(int'(ord_ev_data[17:0]));
    end
    if (match_ev_valid) begin
      match_ev_code.push_back(int'(match_ev_data[31:28]));
      match_ev_qp.push_back(int'(match_ev_data[27:18]));
    end
    if (accept_valid) begin
      accepted++;
    end
    if (csr_rdata_valid) begin
      last_rdata <= csr_rdata;
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      case_errors++;
      $display("FAIL %0d %s: %s", cycle, case_name, message);
    end
  endtask

  task automatic step(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic csr_access(input bit write, input int qp, input logic [31:0] data);
    @(negedge clk);
    csr_valid = 1'b1;
    csr_write = write;
    csr_qp = 10'(qp);
    csr_wdata = data;
    do @(posedge clk); while (!csr_ready);
    @(negedge clk);
    csr_valid = 1'b0;
    do @(posedge clk); while (!csr_rdata_valid);
    step(2);
  endtask

  task automatic read_qp(input int qp, output qp_word_t word);
    csr_access(1'b0, qp, 32'd0);
    word = qp_word_t'(last_rdata);
  endtask

  task automatic send_query(input bit fence, input int qp, input logic [31:0] stag, input logic [63:0] to,
                            input logic [31:0] length);
    @(negedge clk);
    sq_req_valid = 1'b1;
    sq_req_op = fence;
    sq_req_qp = 10'(qp);
    sq_req_stag = stag;
    sq_req_to = to;
    sq_req_len = length;
    do @(posedge clk); while (!sq_req_ready);
    @(negedge clk);
    sq_req_valid = 1'b0;
    sq_req_op = 1'b0;
  endtask

  // One-beat segment, payload from lane 16 and at most 48 bytes
  task automatic segment(input int qp, input logic [31:0] stag, input logic [63:0] to, input int length,
                         input bit read_last, input bit crc_ok);
    @(negedge clk);
    seg_valid = 1'b1;
    seg_first = 1'b1;
    seg_last = 1'b1;
    seg_qp = 10'(qp);
    seg_stag = stag;
    seg_to = to;
    seg_length = 16'(length);
    seg_read_last = read_last;
    seg_data = {8{64'h0123_4567_89ab_cdef}};
    seg_keep = ((64'd1 << length) - 64'd1) << 16;
    do @(posedge clk); while (!seg_ready);
    @(negedge clk);
    seg_valid = 1'b0;
    seg_status_valid = 1'b1;
    seg_status_crc_ok = crc_ok;
    @(negedge clk);
    seg_status_valid = 1'b0;
  endtask

  task automatic read_request(input int qp);
    @(negedge clk);
    req_valid = 1'b1;
    req_entry = '0;
    req_entry.qp = 10'(qp);
    req_entry.sink_stag = 32'h77;
    req_entry.size = 32'd64;
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  function automatic string answer_text(input int kind);
    return kind < 0 ? "no answer" : $sformatf("kind %0d", kind);
  endfunction

  // First answer after index, or -1 when none came in time
  task automatic answer_after(input int index, output int kind);
    for (int count = 0; count < ANSWER_WAIT && rel_kind.size() <= index; count++) begin
      step(1);
    end
    kind = rel_kind.size() > index ? rel_kind[index] : -1;
  endtask

  task automatic start_case(input string name);
    case_name = name;
    case_errors = 0;
    @(negedge clk);
    rst = 1'b1;
    step(3);
    rst = 1'b0;
    while (init_busy) begin
      @(posedge clk);
    end
    step(2);
    desc_taken.delete();
    verdict.delete();
    rel_qp.delete();
    rel_kind.delete();
    ord_ev_code.delete();
    ord_ev_qp.delete();
    ord_ev_detail.delete();
    match_ev_code.delete();
    match_ev_qp.delete();
    accepted = 0;
    csr_access(1'b1, QP, {1'b1, 21'd0, 5'd2, 5'd4});
  endtask

  // The stray segment is passed marked bad with event 4, and taking its last
  // beat moves QP 4 to error with a flush that frees nothing. From then on a
  // post gets kind 2, a fence kind 3 and a Read Request event 7.
  task automatic expect_error_state(input logic [63:0] to, input bit crc_ok, input int answers_before);
    qp_word_t word;
    int       kind;
    int       flushes;
    int       no_read;

    if (!verdict.exists(longint'(to))) begin
      check(1'b0, "last beat of the stray segment never taken on pl_");
    end else begin
      check(!verdict[longint'(to)], "stray segment passed with pl_tuser 1, expected marked bad");
    end

    no_read = 0;
    foreach (match_ev_code[index]) begin
      check(match_ev_qp[index] == QP, $sformatf("ort_match event on QP %0d", match_ev_qp[index]));
      no_read += int'(match_ev_code[index] == EV_NO_READ);
    end
    if (crc_ok) begin
      check(match_ev_code.size() == 1 && no_read == 1,
            $sformatf("%0d ort_match events with %0d of code 4, expected one event 4",
                      match_ev_code.size(), no_read));
    end

    flushes = 0;
    foreach (ord_ev_code[index]) begin
      if (ord_ev_code[index] == EV_FLUSH && ord_ev_qp[index] == QP) begin
        flushes++;
        check(ord_ev_detail[index] == 0, $sformatf("event 8 with detail %0d, expected 0", ord_ev_detail[index]));
      end
    end
    check(flushes == 1, $sformatf("%0d flush events for QP %0d, expected 1", flushes, QP));

    read_qp(QP, word);
    check(word.valid && word.error,
          $sformatf("QP %0d valid %0d error %0d, expected 1 1", QP, word.valid, word.error));
    check(!word.list_valid && word.granted_count == 0 && !word.post_waiting,
          $sformatf("QP %0d list_valid %0d granted_count %0d post_waiting %0d, expected 0 0 0",
                    QP, word.list_valid, word.granted_count, word.post_waiting));
    check(rel_kind.size() == answers_before,
          $sformatf("%0d answers before the new post, expected %0d", rel_kind.size(), answers_before));

    send_query(1'b0, QP, 32'hC, 64'h3010, 32'd32);
    answer_after(answers_before, kind);
    check(kind == REL_READ_FLUSHED, $sformatf("post after the stray segment got %s, expected kind 2", answer_text(kind)));

    send_query(1'b1, QP, 32'h0, 64'h0, 32'd0);
    answer_after(answers_before + 1, kind);
    check(kind == REL_FENCE_FLUSHED, $sformatf("fence after the stray segment got %s, expected kind 3", answer_text(kind)));

    flushes = ord_ev_code.size();
    read_request(QP);
    step(10);
    check(accepted == 0, "Read Request after the stray segment accepted");
    check(ord_ev_code.size() == flushes + 1 && ord_ev_code[flushes] == EV_QP_STATE,
          $sformatf("Read Request after the stray segment gave %0d events, expected one event 7",
                    ord_ev_code.size() - flushes));
  endtask

  // QP 4 has never posted a read
  task automatic no_read_case(input string name, input bit read_last, input bit crc_ok);
    start_case(name);
    segment(QP, 32'h44, 64'h1010, 32, read_last, crc_ok);
    step(40);
    expect_error_state(64'h1010, crc_ok, 0);
  endtask

  // Read A has completed, then a second L segment arrives in its STag
  task automatic after_last_read();
    int kind;
    start_case("after the last read completed");
    send_query(1'b0, QP, 32'hA, 64'h1010, 32'd32);
    answer_after(0, kind);
    check(kind == REL_GRANTED, $sformatf("read A got %s, expected kind 0", answer_text(kind)));
    segment(QP, 32'hA, 64'h1010, 32, 1'b1, 1'b1);
    step(40);
    check(verdict.exists(64'h1010) && verdict[64'h1010], "read A not placed good");

    segment(QP, 32'hA, 64'h1030, 32, 1'b1, 1'b1);
    step(40);
    expect_error_state(64'h1030, 1'b1, 1);
  endtask

  initial begin
    int failed_cases;
    failed_cases = 0;

    // The CRC error case is the reference: the RTL already raises the error there
    no_read_case("no read, CRC error", 1'b1, 1'b0);
    failed_cases += int'(case_errors != 0);
    no_read_case("no read, L segment", 1'b1, 1'b1);
    failed_cases += int'(case_errors != 0);
    no_read_case("no read, middle segment", 1'b0, 1'b1);
    failed_cases += int'(case_errors != 0);
    after_last_read();
    failed_cases += int'(case_errors != 0);

    if (errors == 0) begin
      $display("PASS no read test");
      $finish;
    end else begin
      $display("FAIL no read test: %0d of 4 cases failed, %0d errors", failed_cases, errors);
      $fatal(1, "no read test failed");
    end
  end

  initial begin
    #1000000;
    $display("FAIL no read test: timeout");
    $fatal(1, "no read test failed");
  end

endmodule
