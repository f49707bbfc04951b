// ord_engine test of a late response last after a QP is closed and reopened
`timescale 1ns / 1ps

module tb_ord_engine_reopen;
  import sundress_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic        init_busy;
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
  logic        lookup_valid = 1'b0;
  logic        lookup_ready;
  logic [9:0]  lookup_qp = '0;
  logic        lookup_read_last = 1'b0;
  logic        lookup_resp_valid;
  logic        lookup_resp_hit;
  logic [7:0]  lookup_resp_index;
  logic        done_valid = 1'b0;
  logic        done_ready;
  logic [9:0]  done_qp = '0;
  logic        done_read_last = 1'b0;
  logic        done_good = 1'b0;
  logic        done_stale = 1'b0;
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
  logic        ev_valid;
  logic [31:0] ev_data;

  ord_engine dut (.*);

  // A flush walks one entry every three cycles, and a response last reaches
  // the release queue about five cycles after its transfer.
  localparam int ANSWER_WAIT = 12;
  localparam int QP = 5;

  int cycle = 0;
  int errors = 0;

  // logs
  int          ev_code [$];
  int          ev_qp [$];
  int          ev_detail [$];
  int          rel_qp [$];
  int          rel_kind [$];
  int          post_index [$];
  logic [63:0] last_rdata;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ev_valid) begin
      ev_code.push_back(int'(ev_data[31:28]));
      ev_qp.push_back(int'(ev_data[27:18]));
      ev_detail.push_back(int'(ev_data[17:0]));
    end
    if (sq_rel_valid && sq_rel_ready) begin
      rel_qp.push_back(int'(sq_rel_qp));
      rel_kind.push_back(int'(sq_rel_kind));
    end
    if (ort_wr_valid) begin
      post_index.push_back(int'(ort_wr_index));
    end
    if (csr_rdata_valid) begin
      last_rdata <= csr_rdata;
    end
  end

  function automatic string kind_name(input int kind);
    case (kind)
      REL_GRANTED: return "read granted";
      REL_FENCE: return "fence released";
      REL_READ_FLUSHED: return "read flushed";
      default: return "fence flushed";
    endcase
  endfunction

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0d: %s", cycle, message);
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

  task automatic open_qp(input int qp, input int ird, input int ord);
    csr_access(1'b1, qp, {1'b1, 21'd0, 5'(ird), 5'(ord)});
  endtask

  task automatic close_qp(input int qp);
    csr_access(1'b1, qp, 32'd0);
  endtask

  task automatic read_qp(input int qp, output qp_word_t word);
    csr_access(1'b0, qp, 32'd0);
    word = qp_word_t'(last_rdata);
  endtask

  task automatic post(input bit fence, input int qp, input logic [31:0] stag);
    @(negedge clk);
    sq_req_valid = 1'b1;
    sq_req_op = fence;
    sq_req_qp = 10'(qp);
    sq_req_stag = stag;
    sq_req_to = 64'h1000;
    sq_req_len = 32'd4096;
    do @(posedge clk); while (!sq_req_ready);
    @(negedge clk);
    sq_req_valid = 1'b0;
    step(4);
  endtask

  task automatic lookup(input int qp, input bit last, output bit hit, output int index);
    @(negedge clk);
    lookup_valid = 1'b1;
    lookup_qp = 10'(qp);
    lookup_read_last = last;
    do @(posedge clk); while (!lookup_ready);
    @(negedge clk);
    lookup_valid = 1'b0;
    do @(posedge clk); while (!lookup_resp_valid);
    hit = lookup_resp_hit;
    index = int'(lookup_resp_index);
    step(1);
  endtask

  // Response last as ort_match raises it at the pl_ handshake of the last
  // beat. ort_match marks it stale when its segment was past the lookup at
  // the close.
  task automatic response_last(input int qp, input bit stale);
    @(negedge clk);
    done_valid = 1'b1;
    done_qp = 10'(qp);
    done_read_last = 1'b1;
    done_good = 1'b1;
    done_stale = stale;
    do @(posedge clk); while (!done_ready);
    @(negedge clk);
    done_valid = 1'b0;
    done_stale = 1'b0;
    step(4);
  endtask

  task automatic expect_release(input int qp, input int kind, input string name);
    for (int wait_cycles = 0; wait_cycles < ANSWER_WAIT && rel_qp.size() == 0; wait_cycles++) begin
      step(1);
    end
    if (rel_qp.size() == 0) begin
      check(1'b0, $sformatf("%s: no answer, expected qp %0d %s", name, qp, kind_name(kind)));
    end else begin
      check(rel_qp[0] == qp && rel_kind[0] == kind,
            $sformatf("%s: answer qp %0d %s, expected qp %0d %s",
                      name, rel_qp[0], kind_name(rel_kind[0]), qp, kind_name(kind)));
      void'(rel_qp.pop_front());
      void'(rel_kind.pop_front());
    end
  endtask

  task automatic expect_quiet(input string name);
    step(ANSWER_WAIT);
    foreach (rel_qp[i]) begin
      check(1'b0, $sformatf("%s: unexpected answer qp %0d %s", name, rel_qp[i], kind_name(rel_kind[i])));
    end
    foreach (ev_code[i]) begin
      check(1'b0, $sformatf("%s: unexpected event %0d qp %0d detail %0d", name, ev_code[i], ev_qp[i], ev_detail[i]));
    end
    rel_qp.delete();
    rel_kind.delete();
    ev_code.delete();
    ev_qp.delete();
    ev_detail.delete();
  endtask

  task automatic expect_flush_event(input int qp, input int detail, input string name);
    for (int wait_cycles = 0; wait_cycles < ANSWER_WAIT && ev_code.size() == 0; wait_cycles++) begin
      step(1);
    end
    if (ev_code.size() == 0) begin
      check(1'b0, {name, ": no flush event"});
    end else begin
      check(ev_code[0] == EV_FLUSH && ev_qp[0] == qp && ev_detail[0] == detail,
            $sformatf("%s: event %0d qp %0d detail %0d, expected %0d %0d %0d",
                      name, ev_code[0], ev_qp[0], ev_detail[0], EV_FLUSH, qp, detail));
      void'(ev_code.pop_front());
      void'(ev_qp.pop_front());
      void'(ev_detail.pop_front());
    end
  endtask

  task automatic expect_word(input int qp, input bit list_valid, input int granted,
                             input bit fence_pending, input string name);
    qp_word_t word;
    read_qp(qp, word);
    check(word.valid && !word.error && word.list_valid == list_valid
          && int'(word.granted_count) == granted && word.fence_pending == fence_pending,
          $sformatf("%s: valid %0d error %0d list_valid %0d granted_count %0d fence_pending %0d, expected 1 0 %0d %0d %0d",
                    name, word.valid, word.error, word.list_valid, word.granted_count,
                    word.fence_pending, list_valid, granted, fence_pending));
  endtask

  task automatic expect_table_free();
    step(4);
    check(dut.free_count == 9'd256, $sformatf("free table entries %0d, expected 256", dut.free_count));
  endtask

  // Each case starts from a core reset so that a failure cannot spill into the next.
  task automatic reset_and_open();
    @(negedge clk);
    rst = 1'b1;
    step(3);
    rst = 1'b0;
    while (init_busy) begin
      @(posedge clk);
    end
    step(2);
    rel_qp.delete();
    rel_kind.delete();
    ev_code.delete();
    ev_qp.delete();
    ev_detail.delete();
    open_qp(QP, 2, 1);
  endtask

  // Read A is granted and its last segment passes the check. Its last beat
  // then waits on pl_ while the QP is closed, which flushes A, and reopened.
  task automatic old_read_flushed();
    bit hit;
    int index;
    int old_index;

    post_index.delete();
    post(1'b0, QP, 32'h0a00_0005);
    expect_release(QP, REL_GRANTED, "read A");
    old_index = post_index[0];
    lookup(QP, 1'b1, hit, index);
    check(hit && index == old_index,
          $sformatf("last segment of read A: hit %0d entry %0d, expected entry %0d", hit, index, old_index));

    close_qp(QP);
    expect_flush_event(QP, 1, "close with read A granted");
    expect_quiet("close with read A granted");
    open_qp(QP, 2, 1);
    expect_word(QP, 1'b0, 0, 1'b0, "reopened QP");
  endtask

  initial begin
    bit hit;
    int index;
    int new_index;
    int waiting_index;

    // fence behind the new read
    reset_and_open();
    old_read_flushed();
    post_index.delete();
    post(1'b0, QP, 32'h0b00_0005);
    expect_release(QP, REL_GRANTED, "read B");
    new_index = post_index[0];
    post(1'b1, QP, 32'h0);
    expect_quiet("fence behind read B");

    response_last(QP, 1'b1);
    expect_quiet("late response last of read A with read B and a fence behind it");
    expect_word(QP, 1'b1, 1, 1'b1, "after the late response last of read A");

    lookup(QP, 1'b1, hit, index);
    check(hit && index == new_index,
          $sformatf("last segment of read B: hit %0d entry %0d, expected hit in entry %0d", hit, index, new_index));
    expect_quiet("lookup of read B");
    response_last(QP, 1'b0);
    expect_release(QP, REL_FENCE, "fence at the response last of read B");
    expect_quiet("after read B completed");
    expect_word(QP, 1'b0, 0, 1'b0, "after read B completed");

    expect_table_free();

    // waiting post behind the new read at ORD 1
    reset_and_open();
    old_read_flushed();
    post_index.delete();
    post(1'b0, QP, 32'h0b00_0005);
    expect_release(QP, REL_GRANTED, "read B");
    post(1'b0, QP, 32'h0c00_0005);
    expect_quiet("read C waits at ORD 1");
    new_index = post_index[0];
    waiting_index = post_index[1];

    response_last(QP, 1'b1);
    expect_quiet("late response last of read A with read B granted and read C waiting");
    expect_word(QP, 1'b1, 1, 1'b0, "after the late response last of read A");

    lookup(QP, 1'b1, hit, index);
    check(hit && index == new_index,
          $sformatf("last segment of read B: hit %0d entry %0d, expected hit in entry %0d", hit, index, new_index));
    expect_quiet("lookup of read B");
    response_last(QP, 1'b0);
    expect_release(QP, REL_GRANTED, "read C at the response last of read B");
    expect_quiet("after read B completed");

    lookup(QP, 1'b1, hit, index);
    check(hit && index == waiting_index,
          $sformatf("last segment of read C: hit %0d entry %0d, expected hit in entry %0d", hit, index, waiting_index));
    response_last(QP, 1'b0);
    expect_quiet("after read C completed");
    expect_word(QP, 1'b0, 0, 1'b0, "after read C completed");

    expect_table_free();

    // last segment of the new read checked before the late response last
    reset_and_open();
    old_read_flushed();
    post_index.delete();
    post(1'b0, QP, 32'h0b00_0005);
    expect_release(QP, REL_GRANTED, "read B");
    new_index = post_index[0];
    lookup(QP, 1'b1, hit, index);
    check(hit && index == new_index,
          $sformatf("last segment of read B: hit %0d entry %0d, expected hit in entry %0d", hit, index, new_index));
    post(1'b1, QP, 32'h0);
    expect_quiet("fence behind read B");

    response_last(QP, 1'b1);
    expect_quiet("late response last of read A after the last segment of read B");
    expect_word(QP, 1'b1, 1, 1'b1, "after the late response last of read A");

    response_last(QP, 1'b0);
    expect_release(QP, REL_FENCE, "fence at the response last of read B");
    expect_quiet("after read B completed");
    expect_word(QP, 1'b0, 0, 1'b0, "after read B completed");

    expect_table_free();

    if (errors == 0) begin
      $display("PASS ord_engine reopen test");
      $finish;
    end else begin
      $display("FAIL ord_engine reopen test: %0d errors", errors);
      $fatal(1, "ord_engine reopen test failed");
    end
  end

  initial begin
    #200000;
    $display("FAIL ord_engine reopen test: timeout");
    $fatal(1, "ord_engine reopen test failed");
  end

endmodule
