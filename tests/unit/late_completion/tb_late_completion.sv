// ord_engine and ort_match together: late completions after a QP close and reopen
`timescale 1ns / 1ps

module tb_late_completion;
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

  localparam int QP = 5;
  localparam logic [2:0] CHECK_WAIT = 3'd1;

  int cycle = 0;
  int errors = 0;
  int case_errors = 0;
  string case_name;

  // logs, keyed by segment TO
  logic [63:0] last_rdata;
  pl_desc_t    desc_taken [$];
  bit          verdict [longint];
  bit          found [longint];
  int          rel_kind [$];
  int          ord_ev_code [$];
  int          ord_ev_detail [$];
  int          match_ev_code [$];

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
    if (lookup_resp_valid) begin
      found[longint'(u_match.check_header.to)] = lookup_resp_hit;
    end
    if (sq_rel_valid && sq_rel_ready) begin
      rel_kind.push_back(int'(sq_rel_kind));
    end
    if (ord_ev_valid) begin
      ord_ev_code.push_back(int'(ord_ev_data[31:28]));
      ord_ev_detail.push_back(int'(ord_ev_data[17:0]));
    end
    if (match_ev_valid) begin
      match_ev_code.push_back(int'(match_ev_data[31:28]));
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

  task automatic open_qp(input int qp);
    csr_access(1'b1, qp, {1'b1, 21'd0, 5'd2, 5'd4});
  endtask

  // csr acknowledges a close only once its flush has ended
  task automatic close_qp(input int qp);
    csr_access(1'b1, qp, 32'd0);
    while (u_ord.flush_active) begin
      @(posedge clk);
    end
    step(2);
  endtask

  task automatic read_qp(input int qp, output qp_word_t word);
    csr_access(1'b0, qp, 32'd0);
    word = qp_word_t'(last_rdata);
  endtask

  task automatic post(input int qp, input logic [31:0] stag, input logic [63:0] to, input logic [31:0] length);
    @(negedge clk);
    sq_req_valid = 1'b1;
    sq_req_op = 1'b0;
    sq_req_qp = 10'(qp);
    sq_req_stag = stag;
    sq_req_to = to;
    sq_req_len = length;
    do @(posedge clk); while (!sq_req_ready);
    @(negedge clk);
    sq_req_valid = 1'b0;
    step(8);
  endtask

  task automatic fence(input int qp);
    @(negedge clk);
    sq_req_valid = 1'b1;
    sq_req_op = 1'b1;
    sq_req_qp = 10'(qp);
    do @(posedge clk); while (!sq_req_ready);
    @(negedge clk);
    sq_req_valid = 1'b0;
    sq_req_op = 1'b0;
    step(8);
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

  task automatic start_case(input string name);
    case_name = name;
    case_errors = 0;
    @(negedge clk);
    rst = 1'b1;
    pl_tready = 1'b1;
    sq_rel_ready = 1'b1;
    step(3);
    rst = 1'b0;
    while (init_busy) begin
      @(posedge clk);
    end
    step(2);
    desc_taken.delete();
    verdict.delete();
    found.delete();
    rel_kind.delete();
    ord_ev_code.delete();
    ord_ev_detail.delete();
    match_ev_code.delete();
    open_qp(QP);
  endtask

  task automatic expect_verdict(input logic [63:0] to, input bit good, input string name);
    if (!verdict.exists(longint'(to))) begin
      check(1'b0, $sformatf("%s: last beat never taken on pl_", name));
    end else begin
      check(verdict[longint'(to)] == good,
            $sformatf("%s: pl_tuser %0d on the last beat, expected %0d", name, verdict[longint'(to)], good));
    end
  endtask

  task automatic expect_final(input bit in_error);
    qp_word_t word;
    read_qp(QP, word);
    check(word.valid && word.error == in_error && !word.list_valid && word.granted_count == 0
          && word.late_count == 0,
          $sformatf("QP %0d valid %0d error %0d list_valid %0d granted_count %0d late_count %0d, expected 1 %0d 0 0 0",
                    QP, word.valid, word.error, word.list_valid, word.granted_count, word.late_count, in_error));
    check(u_ord.free_count == 9'd256, $sformatf("free table entries %0d, expected 256", u_ord.free_count));
  endtask

  task automatic expect_answers(input int granted);
    int count;
    count = 0;
    foreach (rel_kind[index]) begin
      check(rel_kind[index] == REL_GRANTED, $sformatf("answer of kind %0d to a post", rel_kind[index]));
      count += rel_kind[index] == REL_GRANTED;
    end
    check(count == granted, $sformatf("%0d reads granted, expected %0d", count, granted));
  endtask

  // Read A's only segment has L and a wrong STag. Its last beat waits on pl_
  // while QP 5 is closed and reopened. Read B is then posted and its only
  // segment is good, and A's beat is taken while B's check waits for its lookup.
  task automatic bad_old_last();
    start_case("bad old last");
    post(QP, 32'hA, 64'h1010, 32'd32);
    pl_tready = 1'b0;
    segment(QP, 32'hBAD, 64'h1010, 32, 1'b1, 1'b1);
    step(12);
    check(pl_tvalid, "last beat of read A is not waiting on pl_");

    close_qp(QP);
    open_qp(QP);
    post(QP, 32'hB, 64'h2010, 32'd32);
    fork
      segment(QP, 32'hB, 64'h2010, 32, 1'b1, 1'b1);
      begin
        while (!(u_match.check_state == CHECK_WAIT && u_match.check_header.to == 64'h2010)) begin
          @(posedge clk);
        end
        @(negedge clk);
        pl_tready = 1'b1;
      end
    join
    step(40);

    expect_verdict(64'h1010, 1'b0, "read A");
    expect_verdict(64'h2010, 1'b1, "read B");
    expect_final(1'b0);
    expect_answers(2);
    check(ord_ev_code.size() == 1 && ord_ev_code[0] == EV_FLUSH && ord_ev_detail[0] == 1,
          $sformatf("%0d ord_engine events, expected one flush of one entry", ord_ev_code.size()));
    check(match_ev_code.size() == 1 && match_ev_code[0] == EV_MISMATCH,
          $sformatf("%0d ort_match events, expected the mismatch of read A", match_ev_code.size()));
  endtask

  // The same with read B in three segments. A's beat is taken while B's
  // middle segment waits for its lookup, and B must still complete good.
  task automatic bad_old_last_middle();
    start_case("bad old last, middle segment");
    post(QP, 32'hA, 64'h1010, 32'd32);
    pl_tready = 1'b0;
    segment(QP, 32'hBAD, 64'h1010, 32, 1'b1, 1'b1);
    step(12);

    close_qp(QP);
    open_qp(QP);
    post(QP, 32'hB, 64'h2010, 32'd128);
    fork
      begin
        segment(QP, 32'hB, 64'h2010, 48, 1'b0, 1'b1);
        segment(QP, 32'hB, 64'h2040, 48, 1'b0, 1'b1);
        segment(QP, 32'hB, 64'h2070, 32, 1'b1, 1'b1);
      end
      begin
        while (!(u_match.check_state == CHECK_WAIT && u_match.check_header.to == 64'h2040)) begin
          @(posedge clk);
        end
        @(negedge clk);
        pl_tready = 1'b1;
      end
    join
    step(40);

    expect_verdict(64'h1010, 1'b0, "read A");
    expect_verdict(64'h2010, 1'b1, "read B, first segment");
    expect_verdict(64'h2040, 1'b1, "read B, middle segment");
    expect_verdict(64'h2070, 1'b1, "read B, last segment");
    expect_final(1'b0);
    expect_answers(2);
  endtask

  // Read A is granted on QP 5 with a fence behind it, and the send queue
  // engine holds sq_rel_ready low while answers for QPs 6 to 9 fill the release
  // queue. A middle segment of A with a CRC error has its last beat taken on
  // pl_ either while QP 5 is open (offset -1) or offset cycles after the close
  // is offered. One answer is let out during the close and the rest only after
  // the open is written. Whatever the offset, the bad segment must never reach
  // the reopened QP, which takes read B with kind 0.
  task automatic bad_middle_close(input int offset);
    qp_word_t word;
    int close_done;
    int open_done;
    int answers;
    if (offset < 0) begin
      start_case("bad middle before close");
    end else begin
      start_case($sformatf("bad middle at close, offset %0d", offset));
    end
    for (int qp = 6; qp < 10; qp++) begin
      open_qp(qp);
    end
    post(QP, 32'hA, 64'h1010, 32'd128);
    sq_rel_ready = 1'b0;
    fence(QP);
    for (int qp = 6; qp < 10; qp++) begin
      post(qp, 32'(qp), 64'(qp) << 12, 32'd32);
    end
    check(!u_ord.rel_room, "release queue not full before the segment");

    pl_tready = offset < 0;
    segment(QP, 32'hA, 64'h1010, 32, 1'b0, 1'b0);
    step(20);
    if (offset < 0) begin
      expect_verdict(64'h1010, 1'b0, "read A, middle segment");
    end

    close_done = -1;
    fork
      begin
        csr_access(1'b1, QP, 32'd0);
        close_done = ord_ev_code.size();
      end
      begin
        step(offset);
        pl_tready = 1'b1;
      end
      begin
        step(10);
        sq_rel_ready = 1'b1;
        @(negedge clk);
        sq_rel_ready = 1'b0;
      end
    join
    if (offset < 0) begin
      check(close_done > 0 && ord_ev_code[0] == EV_FLUSH,
            "close answered before the completion of the bad segment was processed");
    end
    for (int count = 0; count < 40 && u_ord.flush_active; count++) begin
      @(posedge clk);
    end

    fork
      begin
        open_qp(QP);
        open_done = ord_ev_code.size();
      end
      begin
        step(10);
        sq_rel_ready = 1'b1;
      end
    join
    step(40);
    expect_verdict(64'h1010, 1'b0, "read A, middle segment");
    check(ord_ev_code.size() == open_done,
          $sformatf("%0d ord_engine events after the open, expected none", ord_ev_code.size() - open_done));

    read_qp(QP, word);
    check(word.valid && !word.error && !word.list_valid && word.late_count == 0,
          $sformatf("reopened QP 5 valid %0d error %0d list_valid %0d late_count %0d, expected 1 0 0 0",
                    word.valid, word.error, word.list_valid, word.late_count));
    answers = rel_kind.size();
    post(QP, 32'hB, 64'h2010, 32'd32);
    step(10);
    check(rel_kind.size() == answers + 1 && rel_kind[answers] == REL_GRANTED,
          $sformatf("post B on the reopened QP answered with kind %0d, expected 0",
                    rel_kind.size() > answers ? rel_kind[answers] : -1));
    check(rel_kind.size() == 7 && rel_kind[5] == REL_FENCE_FLUSHED,
          $sformatf("%0d answers, expected 7 with the fence answered by kind 3", rel_kind.size()));

    segment(QP, 32'hB, 64'h2010, 32, 1'b1, 1'b1);
    for (int qp = 6; qp < 10; qp++) begin
      segment(qp, 32'(qp), 64'(qp) << 12, 32, 1'b1, 1'b1);
    end
    step(40);
    expect_verdict(64'h2010, 1'b1, "read B");
    expect_final(1'b0);
  endtask

  // mode 1 cases whose lookup of A came after the close
  int missed_before_close = 0;

  // Mode 0: A and B have good L segments. Mode 1: A's L segment has a CRC
  // error. Mode 2: as 0, then read D is posted after the reopen, its L segment
  // is looked up and QP 5 is closed and reopened once more. QP 5 is closed
  // offset cycles into the segments, and pl_tready rises release cycles into
  // read C's segment. A's segment is taken before the close, so its
  // completion changes nothing whatever its CRC, also when A's lookup came
  // after the close and found no read, and QP 5 ends open in every mode.
  task automatic sweep_case(input int mode, input int offset, input int release_delay);
    start_case($sformatf("sweep mode %0d offset %0d release %0d", mode, offset, release_delay));
    post(QP, 32'hA, 64'h1010, 32'd32);
    post(QP, 32'hB, 64'h2010, 32'd32);
    pl_tready = 1'b0;
    fork
      begin
        segment(QP, 32'hA, 64'h1010, 32, 1'b1, mode != 1);
        segment(QP, 32'hB, 64'h2010, 32, 1'b1, 1'b1);
      end
      begin
        step(offset);
        close_qp(QP);
      end
    join
    open_qp(QP);
    if (mode == 2) begin
      post(QP, 32'hD, 64'h4010, 32'd32);
      segment(QP, 32'hD, 64'h4010, 32, 1'b1, 1'b1);
      step(offset);
      close_qp(QP);
      open_qp(QP);
    end
    post(QP, 32'hC, 64'h3010, 32'd32);
    fork
      segment(QP, 32'hC, 64'h3010, 32, 1'b1, 1'b1);
      begin
        step(release_delay);
        pl_tready = 1'b1;
      end
    join
    step(60);

    if (mode == 1 && !(found.exists(64'h1010) && found[64'h1010])) begin
      missed_before_close++;
    end
    expect_verdict(64'h3010, 1'b1, "read C");
    expect_final(1'b0);
  endtask

  initial begin
    int sweep_cases [3];
    int sweep_failures [3];
    int close_cases;
    int close_failures;

    bad_old_last();
    bad_old_last_middle();
    bad_middle_close(-1);
    close_cases = 0;
    close_failures = 0;
    for (int offset = 0; offset < 25; offset++) begin
      bad_middle_close(offset);
      close_cases++;
      close_failures += int'(case_errors != 0);
    end
    $display("bad middle at close: %0d of %0d cases failed", close_failures, close_cases);

    for (int mode = 0; mode < 3; mode++) begin
      sweep_cases[mode] = 0;
      sweep_failures[mode] = 0;
      for (int offset = 0; offset < 24; offset++) begin
        for (int release_delay = 0; release_delay < 14; release_delay++) begin
          sweep_case(mode, offset, release_delay);
          sweep_cases[mode]++;
          sweep_failures[mode] += int'(case_errors != 0);
        end
      end
      $display("sweep mode %0d: %0d of %0d cases failed", mode, sweep_failures[mode], sweep_cases[mode]);
    end
    $display("sweep mode 1: %0d cases with A's lookup after the close", missed_before_close);
    if (missed_before_close == 0) begin
      errors++;
      $display("FAIL sweep mode 1 never looked A up after the close");
    end

    if (errors == 0) begin
      $display("PASS late completion test");
      $finish;
    end else begin
      $display("FAIL late completion test: %0d errors", errors);
      $fatal(1, "late completion test failed");
    end
  end

  initial begin
    #20000000;
    $display("FAIL late completion test: timeout");
    $fatal(1, "late completion test failed");
  end

endmodule
