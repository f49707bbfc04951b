// ord_engine development test
`timescale 1ns / 1ps

module tb_ord_engine;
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

  // A read enters at edge E and is accepted at E + 3 (read stage, result stage).
  // A flush walks one entry every three cycles, so answers can come a few
  // cycles after the event that caused them.
  localparam int ACCEPT_EDGES = 3;
  localparam int FLUSH_WAIT = 8;

  int cycle = 0;
  int errors = 0;

  // logs
  int      accept_count = 0;
  int      accept_cycle [$];
  int      accept_qp [$];
  int      ev_code [$];
  int      ev_qp [$];
  int      ev_detail [$];
  int      rel_qp [$];
  int      rel_kind [$];
  int      ort_index_of_post [$];
  logic [63:0] last_rdata;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (accept_valid) begin
      accept_cycle.push_back(cycle);
      accept_qp.push_back(int'(accept_entry.qp));
    end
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
      ort_index_of_post.push_back(int'(ort_wr_index));
    end
    if (csr_rdata_valid) begin
      last_rdata <= csr_rdata;
    end
    if (dut.s_valid && dut.s_target == 0) begin
      errors++;
      $display("FAIL %0d: write buffer overflow in bank %0d", cycle, dut.s_qp[1:0]);
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0d: %s", cycle, message);
    end
  endtask

  task automatic step(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // csr access through the holding register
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

  function automatic qp_word_t read_word();
    return qp_word_t'(last_rdata);
  endfunction

  task automatic read_qp(input int qp, output qp_word_t word);
    csr_access(1'b0, qp, 32'd0);
    word = read_word();
  endtask

  // request presented in the cycle before edge E; returns E
  task automatic request(input int qp, output int edge_index);
    @(negedge clk);
    req_valid = 1'b1;
    req_entry = '0;
    req_entry.qp = 10'(qp);
    req_entry.size = 32'(qp);
    @(posedge clk);
    edge_index = cycle;
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic sent(input int qp);
    @(negedge clk);
    sent_valid = 1'b1;
    sent_qp = 10'(qp);
    @(negedge clk);
    sent_valid = 1'b0;
  endtask

  task automatic post(input bit fence, input int qp);
    @(negedge clk);
    sq_req_valid = 1'b1;
    sq_req_op = fence;
    sq_req_qp = 10'(qp);
    sq_req_stag = 32'h5a00_0000 | 32'(qp);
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

  task automatic done(input int qp, input bit last, input bit good);
    @(negedge clk);
    done_valid = 1'b1;
    done_qp = 10'(qp);
    done_read_last = last;
    done_good = good;
    do @(posedge clk); while (!done_ready);
    @(negedge clk);
    done_valid = 1'b0;
    step(4);
  endtask

  task automatic expect_release(input int qp, input int kind, input string name);
    step(3);
    for (int wait_cycles = 0; wait_cycles < FLUSH_WAIT && rel_qp.size() == 0; wait_cycles++) begin
      step(1);
    end
    if (rel_qp.size() == 0) begin
      check(1'b0, {name, ": no release"});
    end else begin
      check(rel_qp[0] == qp && rel_kind[0] == kind,
            $sformatf("%s: release qp %0d kind %0d, expected qp %0d kind %0d",
                      name, rel_qp[0], rel_kind[0], qp, kind));
      void'(rel_qp.pop_front());
      void'(rel_kind.pop_front());
    end
  endtask

  task automatic expect_no_release(input string name);
    step(3);
    check(rel_qp.size() == 0, {name, ": unexpected release"});
    rel_qp.delete();
    rel_kind.delete();
  endtask

  task automatic expect_event(input int code, input int qp, input int detail, input string name);
    step(3);
    for (int wait_cycles = 0; wait_cycles < FLUSH_WAIT && ev_code.size() == 0; wait_cycles++) begin
      step(1);
    end
    if (ev_code.size() == 0) begin
      check(1'b0, {name, ": no event"});
    end else begin
      check(ev_code[0] == code && ev_qp[0] == qp && ev_detail[0] == detail,
            $sformatf("%s: event %0d qp %0d detail %0d, expected %0d %0d %0d",
                      name, ev_code[0], ev_qp[0], ev_detail[0], code, qp, detail));
      void'(ev_code.pop_front());
      void'(ev_qp.pop_front());
      void'(ev_detail.pop_front());
    end
  endtask

  initial begin
    int edge_index;
    int edges [$];
    bit hit;
    int index;
    int first_index;
    qp_word_t word;

    // reset and sweep
    step(3);
    @(negedge clk);
    rst = 1'b0;
    begin
      int busy_cycles = 0;
      while (init_busy) begin
        @(posedge clk);
        busy_cycles++;
      end
      check(busy_cycles >= 256 && busy_cycles <= 258, $sformatf("sweep took %0d cycles", busy_cycles));
      check(!sq_req_ready || busy_cycles > 0, "sq_req_ready during sweep");
    end
    step(2);

    // request latency and IRD on a fresh QP
    open_qp(8, 2, 1);
    request(8, edge_index);
    step(3);
    check(accept_cycle.size() == 1 && accept_cycle[0] == edge_index + ACCEPT_EDGES,
          $sformatf("request latency: accept at %0d for read at %0d",
                    accept_cycle.size() ? accept_cycle[0] : -1, edge_index));
    accept_cycle.delete();
    accept_qp.delete();
    request(8, edge_index);
    request(8, edge_index);
    expect_event(EV_IRD, 8, 0, "IRD exceeded");
    check(accept_cycle.size() == 1, "second request accepted, third dropped");
    accept_cycle.delete();
    accept_qp.delete();
    read_qp(8, word);
    check(word.inbound_count == 5'd2 && word.msn == 8'd2, "inbound count and msn after two accepts");

    // response sent frees a slot
    sent(8);
    step(3);
    request(8, edge_index);
    step(3);
    check(accept_cycle.size() == 1, "request after response sent accepted");
    accept_cycle.delete();
    accept_qp.delete();

    // invalid QP
    request(9, edge_index);
    expect_event(EV_QP_STATE, 9, 0, "request on a closed QP");

    // back-to-back requests on one QP bypass from the result stage
    open_qp(16, 3, 1);
    @(negedge clk);
    req_valid = 1'b1;
    req_entry = '0;
    req_entry.qp = 10'd16;
    repeat (4) @(negedge clk);
    req_valid = 1'b0;
    step(4);
    check(accept_cycle.size() == 3, $sformatf("four back-to-back requests at IRD 3: %0d accepted", accept_cycle.size()));
    expect_event(EV_IRD, 16, 0, "fourth back-to-back request dropped");
    accept_cycle.delete();
    accept_qp.delete();
    read_qp(16, word);
    check(word.inbound_count == 5'd3, "inbound count 3 after the burst");

    // posts then a same-bank request burst: every request exactly 2 edges
    open_qp(0, 4, 4);
    open_qp(4, 4, 4);
    open_qp(12, 4, 4);
    open_qp(20, 4, 4);
    open_qp(24, 4, 4);
    @(negedge clk);
    sq_req_valid = 1'b1;
    sq_req_op = 1'b0;
    sq_req_qp = 10'd0;
    do @(posedge clk); while (!sq_req_ready);
    @(negedge clk);
    sq_req_qp = 10'd4;
    do @(posedge clk); while (!sq_req_ready);
    @(negedge clk);
    sq_req_qp = 10'd12;
    do @(posedge clk); while (!sq_req_ready);
    @(negedge clk);
    sq_req_valid = 1'b0;
    edges.delete();
    foreach (edges[i]) edges.delete(i);
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      @(negedge clk);
      req_valid = 1'b1;
      req_entry = '0;
      req_entry.qp = 10'(i < 2 ? 4 * i : 20 + 4 * (i - 2));
      @(posedge clk);
      edges.push_back(cycle);
    end
    @(negedge clk);
    req_valid = 1'b0;
    step(6);
    check(accept_cycle.size() + ev_code.size() == NUM_CONTEXTS, "every burst request answered");
    for (int i = 0; i < accept_cycle.size() && i < edges.size(); i++) begin
      check(accept_cycle[i] == edges[i] + ACCEPT_EDGES, $sformatf("burst request %0d took %0d edges", i, accept_cycle[i] - edges[i]));
    end
    accept_cycle.delete();
    accept_qp.delete();
    ev_code.delete();
    ev_qp.delete();
    ev_detail.delete();
    expect_release(0, REL_GRANTED, "burst post 0");
    expect_release(4, REL_GRANTED, "burst post 4");
    expect_release(12, REL_GRANTED, "burst post 12");
    step(10);

    // ORD 1: second post waits in its own entry, granted when the first pops (R2)
    open_qp(32, 2, 1);
    ort_index_of_post.delete();
    post(1'b0, 32);
    expect_release(32, REL_GRANTED, "first post granted");
    post(1'b0, 32);
    expect_no_release("second post waits at ORD 1");
    first_index = ort_index_of_post[0];
    lookup(32, 1'b1, hit, index);
    check(hit && index == first_index, "last segment of the first read hits its entry");
    lookup(32, 1'b0, hit, index);
    check(!hit, "segment of the ungranted read finds no outstanding read");
    done(32, 1'b1, 1'b1);
    expect_release(32, REL_GRANTED, "waiting post granted at the pop");
    lookup(32, 1'b1, hit, index);
    check(hit && index == ort_index_of_post[1], "second read checked against its own entry");
    done(32, 1'b1, 1'b1);
    read_qp(32, word);
    check(!word.list_valid && word.granted_count == 0, "list empty after both pops");

    // ORD 2: a segment of the second read before the first read pops (C1)
    open_qp(36, 2, 2);
    ort_index_of_post.delete();
    post(1'b0, 36);
    post(1'b0, 36);
    expect_release(36, REL_GRANTED, "C1 first grant");
    expect_release(36, REL_GRANTED, "C1 second grant");
    lookup(36, 1'b1, hit, index);
    check(hit && index == ort_index_of_post[0], "C1 first read's last segment");
    lookup(36, 1'b0, hit, index);
    check(hit && index == ort_index_of_post[1], "C1 second read's segment before the first pop");
    done(36, 1'b1, 1'b1);
    lookup(36, 1'b1, hit, index);
    check(hit && index == ort_index_of_post[1], "C1 second read's last segment");
    done(36, 1'b1, 1'b1);

    // fence: released when the list empties, not earlier (R6)
    open_qp(40, 2, 2);
    post(1'b1, 40);
    expect_release(40, REL_FENCE, "fence with nothing outstanding");
    post(1'b0, 40);
    expect_release(40, REL_GRANTED, "read before the fence");
    post(1'b1, 40);
    lookup(40, 1'b1, hit, index);
    expect_no_release("fence held after the last segment's lookup");
    done(40, 1'b1, 1'b1);
    expect_release(40, REL_FENCE, "fence released by the response last");

    // zero-length read: one segment with its single empty beat (C6)
    post(1'b0, 40);
    expect_release(40, REL_GRANTED, "zero-length read granted");
    lookup(40, 1'b1, hit, index);
    check(hit, "zero-length segment hits");
    done(40, 1'b1, 1'b1);
    read_qp(40, word);
    check(!word.list_valid && word.granted_count == 0, "zero-length read popped");

    // bad segment: QP to error and flush, waiting post answered (C4)
    open_qp(44, 2, 1);
    post(1'b0, 44);
    expect_release(44, REL_GRANTED, "flush case first grant");
    post(1'b0, 44);
    done(44, 1'b1, 1'b0);
    expect_release(44, REL_READ_FLUSHED, "waiting post answered by the flush");
    expect_event(EV_FLUSH, 44, 2, "flush event");
    read_qp(44, word);
    check(word.error && !word.list_valid && word.granted_count == 0, "flushed QP word");
    post(1'b0, 44);
    expect_release(44, REL_READ_FLUSHED, "post on an error QP");
    post(1'b1, 44);
    expect_release(44, REL_FENCE_FLUSHED, "fence on an error QP");
    lookup(44, 1'b1, hit, index);
    check(!hit, "response on a flushed QP misses");
    request(44, edge_index);
    expect_event(EV_QP_STATE, 44, 0, "request on an error QP");

    // close with a pending fence (C4)
    open_qp(48, 2, 1);
    post(1'b0, 48);
    expect_release(48, REL_GRANTED, "close case grant");
    post(1'b1, 48);
    close_qp(48);
    expect_release(48, REL_FENCE_FLUSHED, "pending fence answered by the close");
    expect_event(EV_FLUSH, 48, 1, "close flush event");
    open_qp(48, 2, 1);
    read_qp(48, word);
    check(word.valid && !word.error && !word.list_valid && word.inbound_count == 0, "reopened QP is fresh");

    // IRD race of the message model: sent one cycle ahead of the request
    open_qp(52, 1, 1);
    request(52, edge_index);
    step(4);
    accept_cycle.delete();
    @(negedge clk);
    sent_valid = 1'b1;
    sent_qp = 10'd52;
    @(negedge clk);
    sent_valid = 1'b0;
    req_valid = 1'b1;
    req_entry = '0;
    req_entry.qp = 10'd52;
    @(negedge clk);
    req_valid = 1'b0;
    step(4);
    check(accept_cycle.size() == 0, "request one cycle after sent still sees the old count");
    expect_event(EV_IRD, 52, 0, "IRD race drop");
    @(negedge clk);
    sent_valid = 1'b1;
    @(negedge clk);
    sent_valid = 1'b0;
    step(1);
    request(52, edge_index);
    step(4);
    check(accept_cycle.size() == 1, "request two cycles after sent accepted");
    accept_cycle.delete();

    // release queue backpressure: six fences while sq_rel_ready is low, none lost
    for (int i = 0; i < 6; i++) begin
      open_qp(128 + i, 1, 1);
    end
    rel_qp.delete();
    rel_kind.delete();
    sq_rel_ready = 1'b0;
    fork
      for (int i = 0; i < 6; i++) begin
        @(negedge clk);
        sq_req_valid = 1'b1;
        sq_req_op = 1'b1;
        sq_req_qp = 10'(128 + i);
        do @(posedge clk); while (!sq_req_ready);
        @(negedge clk);
        sq_req_valid = 1'b0;
      end
      begin
        step(40);
        check(sq_rel_valid && rel_qp.size() == 0, "releases held while sq_rel_ready is low");
        sq_rel_ready = 1'b1;
      end
    join
    step(20);
    check(rel_qp.size() == 6, $sformatf("%0d of 6 fence releases after backpressure", rel_qp.size()));
    for (int i = 0; i < rel_qp.size(); i++) begin
      check(rel_qp[i] == 128 + i && rel_kind[i] == REL_FENCE, "fence releases in order");
    end
    rel_qp.delete();
    rel_kind.delete();

    // write buffer: a long same-bank stream of distinct QPs paced by req_hold
    for (int i = 0; i < 12; i++) begin
      open_qp(64 + 4 * i, 2, 1);
    end
    begin
      bit pipe [4] = '{default: 1'b0};
      int pipe_qp [4];
      int sent_count = 0;
      int presented = 0;
      bit ready = 1'b1;
      edges.delete();
      accept_cycle.delete();
      accept_qp.delete();
      while (presented < 24) begin
        @(negedge clk);
        req_valid = pipe[3];
        req_entry = '0;
        req_entry.qp = 10'(pipe_qp[3]);
        if (pipe[3]) begin
          presented++;
        end
        for (int s = 3; s > 0; s--) begin
          pipe[s] = pipe[s - 1];
          pipe_qp[s] = pipe_qp[s - 1];
        end
        pipe[0] = ready && sent_count < 24;
        pipe_qp[0] = 64 + 4 * (sent_count % 12);
        if (pipe[0]) begin
          sent_count++;
        end
        @(posedge clk);
        if (req_valid) begin
          edges.push_back(cycle);
        end
        ready = !req_hold;
      end
      @(negedge clk);
      req_valid = 1'b0;
      step(6);
      check(accept_cycle.size() == 24, $sformatf("paced stream: %0d of 24 accepted", accept_cycle.size()));
      for (int i = 0; i < accept_cycle.size() && i < edges.size(); i++) begin
        check(accept_cycle[i] == edges[i] + ACCEPT_EDGES, $sformatf("stream request %0d took %0d edges", i, accept_cycle[i] - edges[i]));
      end
      for (int i = 0; i < 12; i++) begin
        read_qp(64 + 4 * i, word);
        check(word.inbound_count == 5'd2, $sformatf("QP %0d inbound count %0d", 64 + 4 * i, word.inbound_count));
      end
    end

    // table full: sq_req_ready low, a post from an idle QP goes on after one pop (R3)
    for (int q = 0; q < 16; q++) begin
      open_qp(256 + q, 1, 16);
    end
    rel_qp.delete();
    rel_kind.delete();
    begin
      int free_before;
      free_before = 256 - 3;
      for (int i = 0; i < free_before; i++) begin
        post(1'b0, 256 + (i % 16));
      end
    end
    step(4);
    check(ort_full && !sq_req_ready, "table full");
    rel_qp.delete();
    rel_kind.delete();
    open_qp(300, 1, 1);
    fork
      post(1'b0, 300);
      begin
        step(20);
        lookup(256, 1'b1, hit, index);
        done(256, 1'b1, 1'b1);
      end
    join
    expect_release(300, REL_GRANTED, "post from an idle QP after a pop");

    step(10);
    if (errors == 0) begin
      $display("PASS ord_engine unit test");
    end else begin
      $display("FAILED ord_engine unit test: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAILED ord_engine unit test: timeout");
    $finish;
  end

endmodule
