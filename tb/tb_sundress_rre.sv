// Self-checking top-level testbench of sundress_rre
`timescale 1ns / 1ps

module tb_sundress_rre;
  import sundress_pkg::*;

  // record opcodes, as written by model/gen_cases.py
  localparam int OP_END = 0;
  localparam int OP_RXRAW = 1;
  localparam int OP_TXEXP = 2;
  localparam int OP_POST = 3;
  localparam int OP_FENCE = 4;
  localparam int OP_RXSEG = 5;
  localparam int OP_WAIT = 6;
  localparam int OP_IDLE = 7;
  localparam int OP_INITWAIT = 8;
  localparam int OP_REGW = 9;
  localparam int OP_REGR = 10;
  localparam int OP_EVENT = 11;
  localparam int OP_READY = 12;
  localparam int OP_RESET = 13;
  localparam int OP_STRAY = 14;
  localparam int OP_MARK = 15;
  localparam int OP_HOSTLAT = 16;
  localparam int OP_PWB = 17;
  localparam int OP_VALID = 18;
  localparam int OP_GRANT_DUE = 21;

  // completions ahead of their descriptor
  localparam int OP_HRDHOLD = 19;
  localparam int OP_EARLY = 20;
  localparam int EARLY_TIMEOUT = 4000;

  // rule names and close check groups
  localparam int OP_RULE = 23;
  localparam int OP_CLOSE_CHECK = 24;

  // Read Requests and one-beat segments on closed QPs at one beat a cycle
  localparam int OP_FLOOD = 25;
  localparam int REQUEST_BYTES = 52;

  localparam int PROGRAM_SIZE = 16384;
  localparam int POSTS = 4096;
  localparam int MAX_CYCLES = 400000;
  localparam int INIT_SWEEP = 256;
  localparam int INIT_LIMIT = 264;
  localparam int RESET_SETTLE = 4;
  localparam int LATENCY_LIMIT = 10;
  localparam int FPDU_BLOCKS = 5;

  // A read still counts against IRD for a few cycles after its last beat leaves tx_.
  localparam int IDLE_SETTLE = 16;

  localparam logic [7:0] REG_QP_INDEX = 8'h10;
  localparam logic [7:0] REG_QP_CONFIG = 8'h11;

  // post states
  localparam byte POST_NONE = 0;
  localparam byte POST_ACCEPTED = 1;
  localparam byte POST_GRANTED = 2;
  localparam byte POST_DONE = 3;
  localparam byte POST_FLUSHED = 4;
  localparam byte POST_CLOSED = 5;

  // clocks
  real period_ns;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.185185;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #2.7;
    forever begin
      #5.0;
      reg_clk = ~reg_clk;
    end
  end

  // ports of the design
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [16:0]  scan_out;

  logic         rx_tvalid;
  logic         rx_tready;
  logic [511:0] rx_tdata = '0;
  logic [63:0]  rx_tkeep = '0;
  logic         rx_tlast = '0;
  logic [9:0]   rx_tuser = '0;

  logic         tx_tvalid;
  logic         tx_tready;
  logic [511:0] tx_tdata;
  logic [63:0]  tx_tkeep;
  logic         tx_tlast;
  logic [9:0]   tx_tuser;

  logic         hrd_valid;
  logic         hrd_ready;
  logic [127:0] hrd_data;

  logic         hc_tvalid;
  logic         hc_tready;
  logic [511:0] hc_tdata = '0;
  logic [63:0]  hc_tkeep = '0;
  logic         hc_tlast = '0;
  logic [7:0]   hc_tuser = '0;

  logic         pl_desc_valid;
  logic         pl_desc_ready;
  logic [127:0] pl_desc_data;

  logic         pl_tvalid;
  logic         pl_tready;
  logic [511:0] pl_tdata;
  logic [63:0]  pl_tkeep;
  logic         pl_tlast;
  logic [0:0]   pl_tuser;

  logic         sq_req_valid;
  logic         sq_req_ready;
  logic         sq_req_op = '0;
  logic [9:0]   sq_req_qp = '0;
  logic [31:0]  sq_req_stag = '0;
  logic [63:0]  sq_req_to = '0;
  logic [31:0]  sq_req_len = '0;
  logic         sq_rel_valid;
  logic         sq_rel_ready;
  logic [9:0]   sq_rel_qp;
  logic [1:0]   sq_rel_kind;

  logic         ev_valid;
  logic         ev_ready;
  logic [31:0]  ev_data;

  logic         pwb_in_valid = '0;
  logic [575:0] pwb_in_data = '0;
  logic         pwb_out_valid;
  logic [575:0] pwb_out_data;

  logic         reg_req;
  logic         reg_req_q = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_err;

  // Partners follow rst_n as the ARESETn of their channels, and the register host follows
  // reg_rst_n, so their own valid, ready and request drop in the same instant as the pin.
  logic         rx_valid_q = 1'b0;
  logic         hc_valid_q = 1'b0;
  logic         sq_valid_q = 1'b0;
  logic         tx_ready_q = 1'b0;
  logic         hrd_ready_q = 1'b0;
  logic         pl_desc_ready_q = 1'b0;
  logic         pl_ready_q = 1'b0;
  logic         sq_rel_ready_q = 1'b0;
  logic         ev_ready_q = 1'b0;

  assign rx_tvalid = rx_valid_q & rst_n;
  assign hc_tvalid = hc_valid_q & rst_n;
  assign sq_req_valid = sq_valid_q & rst_n;
  assign tx_tready = tx_ready_q & rst_n;
  // For a completion timed to the same edge as its descriptor, the host raises hrd_ready with
  // the early packet's first beat and hc_tready, so hrd_ takes the held descriptor exactly at
  // that hc_ transfer. hc_tready comes from a register in the block, so this makes no loop.
  bit           hrd_with_early = 1'b0;
  assign hrd_ready = (hrd_ready_q | hrd_with_early & hc_tvalid & hc_tready) & rst_n;
  assign pl_desc_ready = pl_desc_ready_q & rst_n;
  // The placement engine may also hold the last beat of every segment, which it does by
  // looking at pl_tlast in the same cycle, as AXI allows a ready to depend on valid.
  bit           pl_hold_last = 1'b0;
  assign pl_tready = pl_ready_q & rst_n & !(pl_hold_last & pl_tvalid & pl_tlast);
  assign sq_rel_ready = sq_rel_ready_q & rst_n;
  assign ev_ready = ev_ready_q & rst_n;
  assign reg_req = reg_req_q & reg_rst_n;

  sundress_rre dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out),
    .rx_tvalid     (rx_tvalid),
    .rx_tready     (rx_tready),
    .rx_tdata      (rx_tdata),
    .rx_tkeep      (rx_tkeep),
    .rx_tlast      (rx_tlast),
    .rx_tuser      (rx_tuser),
    .tx_tvalid     (tx_tvalid),
    .tx_tready     (tx_tready),
    .tx_tdata      (tx_tdata),
    .tx_tkeep      (tx_tkeep),
    .tx_tlast      (tx_tlast),
    .tx_tuser      (tx_tuser),
    .hrd_valid     (hrd_valid),
    .hrd_ready     (hrd_ready),
    .hrd_data      (hrd_data),
    .hc_tvalid     (hc_tvalid),
    .hc_tready     (hc_tready),
    .hc_tdata      (hc_tdata),
    .hc_tkeep      (hc_tkeep),
    .hc_tlast      (hc_tlast),
    .hc_tuser      (hc_tuser),
    .pl_desc_valid (pl_desc_valid),
    .pl_desc_ready (pl_desc_ready),
    .pl_desc_data  (pl_desc_data),
    .pl_tvalid     (pl_tvalid),
    .pl_tready     (pl_tready),
    .pl_tdata      (pl_tdata),
    .pl_tkeep      (pl_tkeep),
    .pl_tlast      (pl_tlast),
    .pl_tuser      (pl_tuser),
    .sq_req_valid  (sq_req_valid),
    .sq_req_ready  (sq_req_ready),
    .sq_req_op     (sq_req_op),
    .sq_req_qp     (sq_req_qp),
    .sq_req_stag   (sq_req_stag),
    .sq_req_to     (sq_req_to),
    .sq_req_len    (sq_req_len),
    .sq_rel_valid  (sq_rel_valid),
    .sq_rel_ready  (sq_rel_ready),
    .sq_rel_qp     (sq_rel_qp),
    .sq_rel_kind   (sq_rel_kind),
    .ev_valid      (ev_valid),
    .ev_ready      (ev_ready),
    .ev_data       (ev_data),
    .pwb_in_valid  (pwb_in_valid),
    .pwb_in_data   (pwb_in_data),
    .pwb_out_valid (pwb_out_valid),
    .pwb_out_data  (pwb_out_data),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err)
  );

  // program and bookkeeping
  logic [511:0] program_text [0:PROGRAM_SIZE-1];
  string test_name;
  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [7:0] field_op(input int index);
    return program_text[index][511:504];
  endfunction

  function automatic logic [7:0] field_flags(input int index);
    return program_text[index][503:496];
  endfunction

  function automatic logic [15:0] field_a(input int index);
    return program_text[index][495:480];
  endfunction

  function automatic logic [31:0] field_b(input int index);
    return program_text[index][479:448];
  endfunction

  function automatic logic [63:0] field_c(input int index);
    return program_text[index][447:384];
  endfunction

  function automatic logic [31:0] field_d(input int index);
    return program_text[index][383:352];
  endfunction

  function automatic logic [31:0] field_e(input int index);
    return program_text[index][351:320];
  endfunction

  function automatic logic [63:0] field_f(input int index);
    return program_text[index][319:256];
  endfunction

  function automatic logic [31:0] field_g(input int index);
    return program_text[index][255:224];
  endfunction

  function automatic logic [31:0] field_h(input int index);
    return program_text[index][223:192];
  endfunction

  // host and peer memory contents
  function automatic logic [7:0] mem_byte(input logic [31:0] stag, input logic [63:0] address);
    logic [31:0] x;
    x = address[31:0] * 32'h9E3779B1 + stag * 32'h85EBCA77;
    x = x ^ (x >> 16);
    return x[7:0] ^ x[15:8];
  endfunction

  function automatic int fpdu_length(input int payload);
    return 16 + payload + ((4 - (payload % 4)) % 4) + 4;
  endfunction

  function automatic int staging_blocks(input int payload);
    return ((fpdu_length(payload) + 63) / 64 + 7) / 8;
  endfunction

  // Read Response FPDU byte
  function automatic logic [7:0] response_byte(input int i, input int payload, input bit last,
                                               input logic [31:0] stag, input logic [63:0] to,
                                               input logic [31:0] crc, input logic [31:0] data_stag,
                                               input logic [63:0] data_to);
    int total;
    logic [15:0] ulpdu;
    total = fpdu_length(payload);
    ulpdu = 16'(payload + 14);
    if (i == 0) return ulpdu[15:8];
    if (i == 1) return ulpdu[7:0];
    if (i == 2) return {1'b1, last, 4'b0000, 2'b01};
    if (i == 3) return 8'h42;
    if (i < 8) return stag[8 * (7 - i) +: 8];
    if (i < 16) return to[8 * (15 - i) +: 8];
    if (i < 16 + payload) return mem_byte(data_stag, data_to + 64'(i - 16));
    if (i < total - 4) return 8'h00;
    return crc[8 * (i - (total - 4)) +: 8];
  endfunction

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // port behaviour set by READY and PWB records
  int ready_low_percent [6];
  int gap_percent [3];
  int pwb_percent = 0;
  int host_latency = 64;

  // per-QP state seen from the ports
  int ord_limit [1024];
  int granted_out [1024];
  int posts_out [1024];
  int qp_in_flight [1024];
  byte post_state [POSTS];
  int post_qp [POSTS];
  int qp_index = 0;

  // expectations
  int tx_expect [1024][$];
  int tx_pending = 0;
  int descriptor_expect [$];
  int pl_desc_expect [$];
  int pl_data_expect [$];
  int answer_expect [1024][$];
  int answers_pending = 0;
  int event_expect [$];
  int events_required = 0;

  // driver queues
  int rx_queue [$];
  int sq_queue [$];

  typedef struct packed {
    logic [7:0]  tag;
    logic [31:0] stag;
    logic [63:0] to;
    logic [31:0] length;
    logic [63:0] due;
  } host_job_t;

  host_job_t host_jobs [$];

  // statistics
  int fpdus_checked = 0;
  int descriptors_checked = 0;
  int segments_checked = 0;
  int answers_checked = 0;
  int events_checked = 0;
  int registers_checked = 0;
  int pwb_beats = 0;

  // throughput windows
  bit measuring = 1'b0;
  longint rx_offered = 0;
  longint rx_beats = 0;
  longint tx_first = -1;
  longint tx_last = -1;
  longint tx_beats = 0;

  // request latency
  int in_flight = 0;
  int held_blocks = 0;
  longint request_take [int unsigned];
  bit request_counted [int unsigned];
  bit request_hard [int unsigned];
  int latency_worst = -1;
  int latency_samples = 0;

  // pass-through latency
  int pwb_latency_min = 1000;
  int pwb_latency_max = -1;
  logic pwb_valid_history [8];
  logic [575:0] pwb_data_history [8];

  // reset tracking
  int core_reset_edges = 0;
  int release_edges = -1;
  bit rx_ready_seen = 1'b0;
  bit hc_ready_seen = 1'b0;
  bit sq_ready_seen = 1'b0;
  int reg_reset_edges = 0;
  bit reset_access_busy = 1'b0;
  int response_lasts = 0;

  // rx driver state
  bit rx_active = 1'b0;
  int rx_item = 0;
  int rx_beat = 0;
  int rx_beats_total = 0;
  int rx_gap = 0;
  bit rx_gap_loaded = 1'b0;

  // sq_req driver state
  bit sq_active = 1'b0;
  int sq_item = 0;
  int sq_lasts_at_start = 0;

  // host completion driver state
  int hc_beat = 0;

  // tx assembly
  logic [511:0] tx_packet_data [64];
  logic [63:0] tx_packet_keep [64];
  int tx_packet_beats = 0;
  logic [9:0] tx_packet_qp;

  // pl_ assembly
  int pl_beat = 0;
  int pl_desc_taken = 0;
  int pl_data_segments = 0;

  // held outputs
  logic [700:0] hold_tx;
  logic [127:0] hold_hrd;
  logic [127:0] hold_pl_desc;
  logic [600:0] hold_pl;
  logic [11:0] hold_sq_rel;
  logic [31:0] hold_ev;
  bit wait_tx = 1'b0;
  bit wait_hrd = 1'b0;
  bit wait_pl_desc = 1'b0;
  bit wait_pl = 1'b0;
  bit wait_sq_rel = 1'b0;
  bit wait_ev = 1'b0;

  // rule under test, named in a BENCH FAIL line when its part fails
  string rule_text = "";
  int rule_errors = 0;

  // segments whose table check may fall on either side of a close
  bit close_check_segment [int];
  bit close_check_good [int];
  bit close_check_bad [1024];
  int close_check_first [1024];
  int close_check_size [1024];

  // kinds of a group segment in RXSEG flags bits 3 to 2
  localparam logic [1:0] CHECK_GOOD = 2'd0;
  localparam logic [1:0] CHECK_MISMATCH = 2'd1;
  localparam logic [1:0] CHECK_CRC = 2'd2;

  // flood on closed QPs and the requests timed against tx_, events owed by code and QP
  int flood_record = -1;
  bit flood_armed = 1'b0;
  bit flood_on = 1'b0;
  int flood_next = 0;
  longint flood_stop = -1;
  int flood_owed [int];
  int flood_events_owed = 0;
  bit rx_flood = 1'b0;
  bit rx_flood_segment = 1'b0;
  logic [9:0] rx_flood_qp;
  int rx_flood_code;
  longint tx_sent_cycle [1024];

  // core reset of the bench
  task automatic clear_core_state();
    rx_queue.delete();
    sq_queue.delete();
    host_jobs.delete();
    for (int qp = 0; qp < 1024; qp++) begin
      tx_expect[qp].delete();
      answer_expect[qp].delete();
      ord_limit[qp] = 0;
      granted_out[qp] = 0;
      posts_out[qp] = 0;
      qp_in_flight[qp] = 0;
    end
    for (int post = 0; post < POSTS; post++) begin
      post_state[post] = POST_NONE;
    end
    tx_pending = 0;
    answers_pending = 0;
    descriptor_expect.delete();
    pl_desc_expect.delete();
    pl_data_expect.delete();
    event_expect.delete();
    events_required = 0;
    request_take.delete();
    request_counted.delete();
    request_hard.delete();
    in_flight = 0;
    held_blocks = 0;
    rx_active = 1'b0;
    rx_gap_loaded = 1'b0;
    rx_flood = 1'b0;
    flood_armed = 1'b0;
    flood_on = 1'b0;
    flood_events_owed = 0;
    flood_owed.delete();
    sq_active = 1'b0;
    hc_beat = 0;
    tx_packet_beats = 0;
    pl_beat = 0;
    pl_desc_taken = 0;
    pl_data_segments = 0;
    rx_valid_q <= 1'b0;
    sq_valid_q <= 1'b0;
    hc_valid_q <= 1'b0;
    wait_tx = 1'b0;
    wait_hrd = 1'b0;
    wait_pl_desc = 1'b0;
    wait_pl = 1'b0;
    wait_sq_rel = 1'b0;
    wait_ev = 1'b0;
  endtask

  // reset checks
  task automatic check_reset();
    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges == 1) begin
        clear_core_state();
      end
      if (core_reset_edges >= RESET_SETTLE) begin
        if (tx_tvalid | hrd_valid | pl_desc_valid | pl_tvalid | sq_rel_valid | ev_valid) begin
          fail("a valid is high during core reset");
        end
        if (rx_tready | hc_tready | sq_req_ready) begin
          fail("a ready is high during core reset");
        end
      end
      release_edges = -1;
      return;
    end

    if (core_reset_edges > 0) begin
      core_reset_edges = 0;
      release_edges = 1;
      rx_ready_seen = 1'b0;
      hc_ready_seen = 1'b0;
      sq_ready_seen = 1'b0;
    end
    // The first edge that samples rst_n high counts as 1.
    if (release_edges >= 0) begin
      release_edges++;
      if (rx_tready && !rx_ready_seen) begin
        rx_ready_seen = 1'b1;
        if (release_edges < INIT_SWEEP) fail($sformatf("rx_tready high %0d cycles after reset", release_edges));
      end
      if (hc_tready && !hc_ready_seen) begin
        hc_ready_seen = 1'b1;
        if (release_edges < INIT_SWEEP) fail($sformatf("hc_tready high %0d cycles after reset", release_edges));
      end
      if (sq_req_ready && !sq_ready_seen) begin
        sq_ready_seen = 1'b1;
        if (release_edges < INIT_SWEEP) fail($sformatf("sq_req_ready high %0d cycles after reset", release_edges));
      end
      if (release_edges > INIT_LIMIT) begin
        if (!(rx_ready_seen && hc_ready_seen && sq_ready_seen)) begin
          fail($sformatf("a ready is still low %0d cycles after reset", INIT_LIMIT));
        end
        release_edges = -1;
      end
    end
  endtask

  // output stability
  task automatic check_stable();
    if (wait_tx && (!tx_tvalid || hold_tx != {tx_tdata, tx_tkeep, tx_tlast, tx_tuser}))
      fail("tx_ changed before it was taken");
    if (wait_hrd && (!hrd_valid || hold_hrd != hrd_data)) fail("hrd_ changed before it was taken");
    if (wait_pl_desc && (!pl_desc_valid || hold_pl_desc != pl_desc_data))
      fail("pl_desc_ changed before it was taken");
    if (wait_pl && (!pl_tvalid || hold_pl != {pl_tdata, pl_tkeep, pl_tlast, pl_tuser}))
      fail("pl_ changed before it was taken");
    if (wait_sq_rel && (!sq_rel_valid || hold_sq_rel != {sq_rel_qp, sq_rel_kind}))
      fail("sq_rel_ changed before it was taken");
    if (wait_ev && (!ev_valid || hold_ev != ev_data)) fail("ev_ changed before it was taken");
    wait_tx = tx_tvalid && !tx_tready;
    wait_hrd = hrd_valid && !hrd_ready;
    wait_pl_desc = pl_desc_valid && !pl_desc_ready;
    wait_pl = pl_tvalid && !pl_tready;
    wait_sq_rel = sq_rel_valid && !sq_rel_ready;
    wait_ev = ev_valid && !ev_ready;
    hold_tx = {tx_tdata, tx_tkeep, tx_tlast, tx_tuser};
    hold_hrd = hrd_data;
    hold_pl_desc = pl_desc_data;
    hold_pl = {pl_tdata, pl_tkeep, pl_tlast, pl_tuser};
    hold_sq_rel = {sq_rel_qp, sq_rel_kind};
    hold_ev = ev_data;
  endtask

  // tx_ FPDU check
  task automatic check_fpdu();
    int index;
    int payload;
    int total;
    int qp;
    logic [7:0] expected;
    logic [7:0] seen;
    logic [63:0] keep;
    int bad = -1;

    qp = int'(tx_packet_qp);
    if (tx_expect[qp].size() == 0) begin
      fail($sformatf("unexpected FPDU of %0d beats on QP %0d", tx_packet_beats, qp));
      return;
    end
    index = tx_expect[qp].pop_front();
    tx_pending--;
    payload = int'(field_d(index));
    total = fpdu_length(payload);
    if (tx_packet_beats != (total + 63) / 64) begin
      fail($sformatf("FPDU on QP %0d has %0d beats, expected %0d bytes", qp, tx_packet_beats, total));
    end else begin
      for (int beat = 0; beat < tx_packet_beats; beat++) begin
        keep = '0;
        for (int lane = 0; lane < 64; lane++) begin
          if (64 * beat + lane < total) keep[lane] = 1'b1;
        end
        if (tx_packet_keep[beat] != keep) begin
          fail($sformatf("FPDU on QP %0d beat %0d keep %h, expected %h", qp, beat, tx_packet_keep[beat], keep));
        end
        for (int lane = 0; lane < 64; lane++) begin
          if (keep[lane] && bad < 0) begin
            expected = response_byte(64 * beat + lane, payload, field_flags(index)[0], field_b(index),
                                     field_c(index), field_e(index), field_g(index), field_f(index));
            seen = tx_packet_data[beat][8 * lane +: 8];
            if (seen != expected) begin
              bad = 64 * beat + lane;
              fail($sformatf("FPDU on QP %0d TO %h byte %0d is %h, expected %h", qp, field_c(index), bad, seen,
                             expected));
            end
          end
        end
      end
    end
    fpdus_checked++;

    if (payload > 0) held_blocks -= staging_blocks(payload);
    if (held_blocks < 0) held_blocks = 0;
    if (field_flags(index)[0]) begin
      in_flight--;
      qp_in_flight[qp]--;
      request_take.delete(field_g(index));
      tx_sent_cycle[qp] = cycle;
    end
  endtask

  task automatic monitor_tx();
    if (!(tx_tvalid && tx_tready)) return;
    if (measuring) begin
      if (tx_first < 0) tx_first = cycle;
      tx_last = cycle;
      tx_beats++;
    end
    if (tx_packet_beats == 0) begin
      tx_packet_qp = tx_tuser;
    end else if (tx_tuser != tx_packet_qp) begin
      fail("tx_tuser changed inside an FPDU");
    end
    if (tx_packet_beats < 64) begin
      tx_packet_data[tx_packet_beats] = tx_tdata;
      tx_packet_keep[tx_packet_beats] = tx_tkeep;
    end
    tx_packet_beats++;
    if (tx_tlast) begin
      check_fpdu();
      tx_packet_beats = 0;
    end
  endtask

  // hrd_ descriptors
  task automatic monitor_hrd();
    logic [7:0] tag;
    logic [15:0] length;
    logic [31:0] stag;
    logic [63:0] to;
    int found = -1;
    host_job_t job;
    int latency;

    if (!(hrd_valid && hrd_ready)) return;
    {tag, length, stag, to} = {hrd_data[127:120], hrd_data[111:0]};
    if (hrd_data[119:112] != 0) fail("host descriptor reserved bits set");
    for (int i = 0; i < descriptor_expect.size(); i++) begin
      if (field_g(descriptor_expect[i]) == stag) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected host descriptor STag %h TO %h length %0d", stag, to, length));
    end else begin
      if (field_f(descriptor_expect[found]) != to || field_d(descriptor_expect[found]) != 32'(length)) begin
        fail($sformatf("host descriptor STag %h TO %h length %0d, expected TO %h length %0d", stag, to, length,
                       field_f(descriptor_expect[found]), field_d(descriptor_expect[found])));
      end
      held_blocks += staging_blocks(int'(field_d(descriptor_expect[found])));
      descriptor_expect.delete(found);
    end
    descriptors_checked++;
    // An early packet with this tag may still be on hc_ when its descriptor is taken.
    foreach (host_jobs[i]) begin
      if (host_jobs[i].tag == tag && !is_early_job(host_jobs[i])) begin
        fail($sformatf("descriptor tag %h reused while outstanding", tag));
      end
    end

    if (request_take.exists(stag)) begin
      latency = int'(cycle - request_take[stag]);
      if (request_hard[stag] && latency > LATENCY_LIMIT) begin
        fail($sformatf("request latency %0d cycles for source STag %h", latency, stag));
      end
      if (request_counted[stag]) begin
        latency_samples++;
        if (latency > latency_worst) latency_worst = latency;
      end
      request_take.delete(stag);
    end

    job.tag = tag;
    job.stag = stag;
    job.to = to;
    job.length = 32'(length);
    job.due = 64'(cycle + longint'(host_latency));
    host_jobs.push_back(job);

    if (flood_armed) begin
      flood_armed = 1'b0;
      flood_on = 1'b1;
      flood_next = 0;
      flood_stop = -1;
    end
  endtask

  // placement descriptors and data
  task automatic monitor_pl_desc();
    int index;
    logic [9:0] qp;
    logic last;
    logic [15:0] length;
    logic [31:0] stag;
    logic [63:0] to;

    if (!(pl_desc_valid && pl_desc_ready)) return;
    {qp, last, length, stag, to} = {pl_desc_data[127:118], pl_desc_data[117], pl_desc_data[111:0]};
    if (pl_desc_data[116:112] != 0) fail("placement descriptor reserved bits set");
    if (pl_desc_expect.size() == 0) begin
      fail($sformatf("unexpected placement descriptor QP %0d STag %h", qp, stag));
      return;
    end
    index = pl_desc_expect.pop_front();
    if (qp != field_a(index)[9:0] || last != field_flags(index)[0] || 32'(length) != field_d(index)
        || stag != field_b(index) || to != field_c(index)) begin
      fail($sformatf("placement descriptor %h, expected QP %0d L %0d length %0d STag %h TO %h", pl_desc_data,
                     field_a(index), field_flags(index)[0], field_d(index), field_b(index), field_c(index)));
    end
    pl_desc_taken++;
  endtask

  // A segment looked up after the close is bad with event 4, and lookups keep rx_ order.
  task automatic close_check_verdict(input int index);
    int qp;
    qp = int'(field_a(index)[9:0]);
    if (pl_tuser[0] && !field_flags(index)[1]) begin
      fail($sformatf("segment TO %h of QP %0d taken before the close passed good, expected bad", field_c(index), qp));
    end else if (pl_tuser[0] && close_check_bad[qp]) begin
      fail($sformatf("segment TO %h of QP %0d passed good behind one judged against the closed QP", field_c(index),
                     qp));
    end
    if (!pl_tuser[0] && field_flags(index)[1]) close_check_bad[qp] = 1'b1;
    close_check_good[index] = pl_tuser[0];
  endtask

  task automatic monitor_pl();
    int index;
    int payload;
    int lane_first;
    int beats;
    int position;
    int post;
    int qp;
    logic [63:0] keep;
    logic [511:0] data;

    if (!(pl_tvalid && pl_tready)) return;
    if (pl_data_expect.size() == 0) begin
      fail("unexpected placement data beat");
      return;
    end
    index = pl_data_expect[0];
    payload = int'(field_d(index));
    lane_first = int'(field_c(index) % 64);
    beats = payload == 0 ? 1 : (lane_first + payload + 63) / 64;
    if (pl_beat == 0 && pl_desc_taken <= pl_data_segments) begin
      fail("placement data ahead of its descriptor");
    end

    keep = '0;
    data = '0;
    for (int lane = 0; lane < 64; lane++) begin
      position = 64 * pl_beat + lane - lane_first;
      if (position >= 0 && position < payload) begin
        keep[lane] = 1'b1;
        data[8 * lane +: 8] = mem_byte(field_b(index), field_c(index) + 64'(position));
      end
    end
    if (pl_tkeep != keep) begin
      fail($sformatf("placement beat %0d of TO %h keep %h, expected %h", pl_beat, field_c(index), pl_tkeep, keep));
    end else begin
      for (int lane = 0; lane < 64; lane++) begin
        if (keep[lane] && pl_tdata[8 * lane +: 8] != data[8 * lane +: 8]) begin
          fail($sformatf("placement beat %0d of TO %h lane %0d is %h, expected %h", pl_beat, field_c(index), lane,
                         pl_tdata[8 * lane +: 8], data[8 * lane +: 8]));
          break;
        end
      end
    end
    if (pl_tlast != (pl_beat == beats - 1)) begin
      fail($sformatf("pl_tlast %0d on beat %0d of %0d", pl_tlast, pl_beat, beats));
    end
    pl_beat++;
    if (!pl_tlast && pl_beat < beats) return;

    if (close_check_segment.exists(index)) begin
      close_check_verdict(index);
    end else if (pl_tuser[0] != field_flags(index)[1]) begin
      fail($sformatf("segment TO %h good bit %0d, expected %0d", field_c(index), pl_tuser[0],
                     field_flags(index)[1]));
    end
    void'(pl_data_expect.pop_front());
    pl_data_segments++;
    pl_beat = 0;
    segments_checked++;

    if (field_flags(index)[0]) begin
      response_lasts++;
      post = int'(field_h(index)[15:0]);
      qp = int'(field_a(index)[9:0]);
      if (post != 0 && post_state[post] == POST_GRANTED) begin
        post_state[post] = POST_DONE;
        if (granted_out[qp] > 0) granted_out[qp]--;
        if (posts_out[qp] > 0) posts_out[qp]--;
      end
    end
  endtask

  // send queue answers
  task automatic monitor_sq_rel();
    int index;
    int qp;
    int post;

    if (!(sq_rel_valid && sq_rel_ready)) return;
    qp = int'(sq_rel_qp);
    if (answer_expect[qp].size() == 0) begin
      fail($sformatf("unexpected send queue answer kind %0d on QP %0d", sq_rel_kind, qp));
      return;
    end
    index = answer_expect[qp].pop_front();
    answers_pending--;
    answers_checked++;
    if (32'(sq_rel_kind) != field_e(index)) begin
      fail($sformatf("send queue answer kind %0d on QP %0d, expected %0d", sq_rel_kind, qp, field_e(index)));
    end
    post = int'(field_g(index)) % POSTS;
    case (sq_rel_kind)
      2'd0: begin
        if (field_op(index) != OP_POST || post_state[post] != POST_ACCEPTED) fail("grant for no waiting read");
        granted_out[qp]++;
        if (granted_out[qp] > ord_limit[qp]) begin
          fail($sformatf("QP %0d has %0d reads granted, ORD %0d", qp, granted_out[qp], ord_limit[qp]));
        end
        post_state[post] = POST_GRANTED;
      end
      2'd1: begin
        if (posts_out[qp] != 0) fail($sformatf("fence released on QP %0d with %0d reads open", qp, posts_out[qp]));
      end
      2'd2: begin
        post_state[post] = POST_FLUSHED;
        if (posts_out[qp] > 0) posts_out[qp]--;
      end
      default: begin
      end
    endcase
  endtask

  // events
  task automatic monitor_ev();
    int found = -1;
    int flood_key;
    if (!(ev_valid && ev_ready)) return;
    for (int i = 0; i < event_expect.size(); i++) begin
      if (((ev_data ^ field_b(event_expect[i])) & field_d(event_expect[i])) == 0) begin
        found = i;
        break;
      end
    end
    flood_key = 1024 * int'(ev_data[31:28]) + int'(ev_data[27:18]);
    if (found < 0 && ev_data[17:0] == 0 && flood_owed.exists(flood_key) && flood_owed[flood_key] > 0) begin
      flood_owed[flood_key]--;
      flood_events_owed--;
      events_checked++;
      return;
    end
    if (found < 0) begin
      fail($sformatf("unexpected event code %0d QP %0d detail %0d", ev_data[31:28], ev_data[27:18], ev_data[17:0]));
      return;
    end
    if (!field_flags(event_expect[found])[0]) events_required--;
    event_expect.delete(found);
    events_checked++;
  endtask

  // pass-through
  task automatic monitor_pwb();
    for (int i = 7; i > 0; i--) begin
      pwb_valid_history[i] = pwb_valid_history[i - 1];
      pwb_data_history[i] = pwb_data_history[i - 1];
    end
    pwb_valid_history[0] = pwb_in_valid;
    pwb_data_history[0] = pwb_in_data;
    if (cycle < 8) return;

    if (pwb_out_valid != pwb_valid_history[2] || (pwb_out_valid && pwb_out_data != pwb_data_history[2])) begin
      fail($sformatf("pass-through output %0d does not match the input two cycles earlier", pwb_out_valid));
    end
    if (pwb_out_valid) begin
      pwb_beats++;
      for (int delay = 0; delay < 8; delay++) begin
        if (pwb_valid_history[delay] && pwb_data_history[delay] == pwb_out_data) begin
          if (delay < pwb_latency_min) pwb_latency_min = delay;
          if (delay > pwb_latency_max) pwb_latency_max = delay;
          break;
        end
      end
    end
  endtask

  // A latency sample counts only while the pool could grant the largest FPDU all along.
  task automatic check_staging_room();
    if (held_blocks <= STAGE_BLOCKS - FPDU_BLOCKS) return;
    foreach (request_counted[stag]) request_counted[stag] = 1'b0;
  endtask

  // rx_ driver
  function automatic bit rx_eligible(input int index);
    int post;
    if (field_op(index) != OP_RXSEG) return 1'b1;
    post = int'(field_g(index));
    return post == 0 || post_state[post % POSTS] == POST_GRANTED || post_state[post % POSTS] == POST_DONE
           || post_state[post % POSTS] == POST_CLOSED;
  endfunction

  // A Read Request with flags bit 3 waits until its last beat can be taken e cycles after
  // the last beat of its QP's next FPDU with L on tx_.
  function automatic bit rx_due(input int index);
    int qp;
    if (field_op(index) != OP_RXRAW || !field_flags(index)[3]) return 1'b1;
    qp = int'(field_a(index)[9:0]);
    return tx_sent_cycle[qp] >= 0 && cycle >= tx_sent_cycle[qp] + longint'(field_e(index)) - 1;
  endfunction

  // A FLOOD record is followed by its entries. Bit n of e marks entry n as an RXSEG record
  // of a one-beat segment, raising event g. The others are Read Request packets, raising
  // event b, whose QPs are packed in c and then f in their own order.
  task automatic flood_present();
    int requests_before = 0;
    for (int n = 0; n < flood_next; n++) begin
      if (!field_e(flood_record)[n]) requests_before++;
    end
    rx_flood = 1'b1;
    rx_active = 1'b1;
    rx_item = flood_record + 1 + flood_next;
    rx_beat = 0;
    rx_beats_total = 1;
    rx_flood_segment = field_e(flood_record)[flood_next];
    if (rx_flood_segment) begin
      rx_flood_qp = field_a(rx_item)[9:0];
      rx_flood_code = int'(field_g(flood_record));
      pl_desc_expect.push_back(rx_item);
      pl_data_expect.push_back(rx_item);
    end else begin
      rx_flood_qp = requests_before < 4 ? field_c(flood_record)[16 * requests_before +: 10]
                                        : field_f(flood_record)[16 * (requests_before - 4) +: 10];
      rx_flood_code = int'(field_b(flood_record));
    end
    flood_next = (flood_next + 1) % int'(field_a(flood_record));
  endtask

  task automatic rx_present();
    int index;
    int total;
    int payload;
    logic [511:0] data;
    logic [63:0] keep;

    index = rx_item;
    if (rx_flood && !rx_flood_segment) begin
      total = REQUEST_BYTES;
      data = program_text[index];
    end else if (field_op(index) == OP_RXRAW) begin
      total = int'(field_b(index));
      data = program_text[index + 1 + rx_beat];
    end else begin
      payload = int'(field_d(index));
      total = fpdu_length(payload);
      data = '0;
      for (int lane = 0; lane < 64; lane++) begin
        if (64 * rx_beat + lane < total) begin
          data[8 * lane +: 8] = response_byte(64 * rx_beat + lane, payload, field_flags(index)[0], field_b(index),
                                              field_c(index), field_e(index), field_b(index), field_c(index));
        end
      end
    end
    keep = '0;
    for (int lane = 0; lane < 64; lane++) begin
      if (64 * rx_beat + lane < total) keep[lane] = 1'b1;
    end
    rx_tdata <= data;
    rx_tkeep <= keep;
    rx_tlast <= rx_beat == rx_beats_total - 1;
    rx_tuser <= rx_flood ? rx_flood_qp : field_a(index)[9:0];
    rx_valid_q <= 1'b1;
  endtask

  task automatic rx_taken();
    int index;
    logic [31:0] stag;
    bit free;
    index = rx_item;
    if (measuring) rx_beats++;
    if (rx_beat != rx_beats_total - 1) begin
      rx_beat++;
      return;
    end

    rx_active = 1'b0;
    if (rx_flood) begin
      rx_flood = 1'b0;
      flood_owed[1024 * rx_flood_code + int'(rx_flood_qp)]++;
      flood_events_owed++;
      return;
    end
    rx_gap_loaded = 1'b0;
    if (field_op(index) != OP_RXRAW) return;
    if (field_flags(index)[3]) begin
      $display("note: Read Request on QP %0d taken %0d cycles after the last beat of the QP's FPDU on tx_",
               field_a(index), cycle - tx_sent_cycle[field_a(index)[9:0]]);
      if (flood_on) flood_stop = cycle + longint'(field_d(flood_record));
    end
    stag = field_g(index);
    if (stag != 0 && field_flags(index)[0]) begin
      free = in_flight < NUM_CONTEXTS && qp_in_flight[field_a(index)[9:0]] == 0
             && held_blocks <= STAGE_BLOCKS - FPDU_BLOCKS && ready_low_percent[1] == 0;
      request_take[stag] = cycle;
      request_counted[stag] = free && field_flags(index)[2];
      request_hard[stag] = field_flags(index)[1];
      in_flight++;
      qp_in_flight[field_a(index)[9:0]]++;
    end
  endtask

  task automatic drive_rx();
    int index;
    if (!rst_n) return;
    if (rx_valid_q && rx_tready) rx_taken();
    if (rx_valid_q && !rx_tready) return;
    rx_valid_q <= 1'b0;

    // the flood fills the cycles in which no packet of the program is due
    if (!rx_active && flood_on && flood_stop >= 0 && cycle >= flood_stop) flood_on = 1'b0;
    if (!rx_active && (rx_queue.size() == 0 || !rx_due(rx_queue[0]))) begin
      if (!flood_on) return;
      flood_present();
    end
    if (!rx_active) begin
      index = rx_queue[0];
      if (!rx_gap_loaded) begin
        rx_gap = field_op(index) == OP_RXRAW ? int'(field_d(index)) : int'(field_h(index)[31:16]);
        rx_gap_loaded = 1'b1;
      end
      if (rx_gap > 0) begin
        rx_gap--;
        return;
      end
      if (!rx_eligible(index)) return;
      void'(rx_queue.pop_front());
      rx_item = index;
      rx_beat = 0;
      rx_active = 1'b1;
      if (field_op(index) == OP_RXRAW) begin
        rx_beats_total = (int'(field_b(index)) + 63) / 64;
      end else begin
        rx_beats_total = (fpdu_length(int'(field_d(index))) + 63) / 64;
        pl_desc_expect.push_back(index);
        pl_data_expect.push_back(index);
      end
    end

    if (gap_percent[0] > 0 && int'(next_random() % 100) < gap_percent[0]) return;
    rx_present();
  endtask

  // sq_req_ driver
  task automatic drive_sq();
    int index;
    if (!rst_n) return;
    if (sq_valid_q && sq_req_ready) begin
      index = sq_item;
      sq_active = 1'b0;
      if (field_op(index) == OP_POST) begin
        post_state[int'(field_g(index)) % POSTS] = POST_ACCEPTED;
        post_qp[int'(field_g(index)) % POSTS] = int'(field_a(index)[9:0]);
        posts_out[field_a(index)[9:0]]++;
        if (field_flags(index)[1] && response_lasts == sq_lasts_at_start) begin
          fail($sformatf("read post on QP %0d taken while the table was full", field_a(index)));
        end
      end
    end
    if (sq_valid_q && !sq_req_ready) return;
    sq_valid_q <= 1'b0;
    if (sq_queue.size() == 0) return;
    if (gap_percent[2] > 0 && int'(next_random() % 100) < gap_percent[2]) return;
    index = sq_queue.pop_front();
    sq_item = index;
    sq_active = 1'b1;
    sq_lasts_at_start = response_lasts;
    sq_req_op <= field_op(index) == OP_FENCE;
    sq_req_qp <= field_a(index)[9:0];
    sq_req_stag <= field_b(index);
    sq_req_to <= field_c(index);
    sq_req_len <= field_d(index);
    sq_valid_q <= 1'b1;
  endtask

  // host completions
  task automatic drive_hc();
    host_job_t job;
    logic [511:0] data;
    logic [63:0] keep;
    logic [63:0] base;
    logic [63:0] address;
    int beats;

    if (!rst_n) return;
    if (hc_valid_q && hc_tready) begin
      job = host_jobs[0];
      beats = (int'(job.to % 64) + int'(job.length) + 63) / 64;
      if (beats == 0) beats = 1;
      hc_beat++;
      if (hc_beat == beats) begin
        void'(host_jobs.pop_front());
        hc_beat = 0;
      end
    end
    if (hc_valid_q && !hc_tready) return;
    hc_valid_q <= 1'b0;
    if (host_jobs.size() == 0) return;
    job = host_jobs[0];
    if (longint'(job.due) > cycle) return;
    if (gap_percent[1] > 0 && int'(next_random() % 100) < gap_percent[1]) return;

    beats = (int'(job.to % 64) + int'(job.length) + 63) / 64;
    if (beats == 0) beats = 1;
    base = job.to - (job.to % 64) + 64'(64 * hc_beat);
    data = '0;
    keep = '0;
    for (int lane = 0; lane < 64; lane++) begin
      address = base + 64'(lane);
      if (address >= job.to && address < job.to + 64'(job.length)) begin
        keep[lane] = 1'b1;
        data[8 * lane +: 8] = mem_byte(job.stag, address);
      end
    end
    hc_tdata <= data;
    hc_tkeep <= keep;
    hc_tlast <= hc_beat == beats - 1;
    hc_tuser <= job.tag;
    hc_valid_q <= 1'b1;
  endtask

  task automatic drive_ready();
    tx_ready_q <= int'(next_random() % 100) >= ready_low_percent[0];
    hrd_ready_q <= int'(next_random() % 100) >= ready_low_percent[1];
    pl_desc_ready_q <= int'(next_random() % 100) >= ready_low_percent[2];
    pl_ready_q <= int'(next_random() % 100) >= ready_low_percent[3];
    sq_rel_ready_q <= int'(next_random() % 100) >= ready_low_percent[4];
    ev_ready_q <= int'(next_random() % 100) >= ready_low_percent[5];
  endtask

  task automatic drive_pwb();
    logic [575:0] data;
    for (int word = 0; word < 18; word++) begin
      data[32 * word +: 32] = next_random();
    end
    data[63:0] = 64'(cycle);
    pwb_in_valid <= int'(next_random() % 100) < pwb_percent;
    pwb_in_data <= data;
  endtask

  // completions ahead of their descriptor
  int hrd_stalled = 0;
  int early_record = -1;
  bit early_sent = 1'b0;
  logic [7:0] early_tag;
  logic [31:0] early_stag;
  logic [63:0] early_to;
  int early_length = 0;
  int early_events = 0;
  int early_events_before = 0;

  // Descriptors that hrd_ still takes before hrd_ready is held low, -1 for no hold
  int hrd_budget = -1;

  // early completion timed against the held descriptor
  bit early_timed = 1'b0;
  bit early_same_edge = 1'b0;
  bit hrd_release = 1'b0;
  longint early_first_edge = -1;
  longint early_last_edge = -1;
  longint early_hrd_edge = -1;

  function automatic bit is_early_job(input host_job_t job);
    return early_sent && job.stag == early_stag && job.to == early_to;
  endfunction

  task automatic monitor_early();
    int ulpdu;
    int payload;
    int alike;
    logic [7:0] seen;

    if (hrd_valid && hrd_ready && hrd_budget > 0) hrd_budget--;
    hrd_stalled = hrd_valid && !hrd_ready ? hrd_stalled + 1 : 0;
    if (ev_valid && ev_ready && ev_data[31:28] == 4'd6) early_events++;

    // An FPDU whose payload is mostly the early packet's bytes has sent that packet.
    if (!(early_sent && tx_tvalid && tx_tready && tx_tlast)) return;
    ulpdu = int'({tx_packet_data[0][7:0], tx_packet_data[0][15:8]});
    payload = ulpdu - 14;
    if (payload <= 0 || payload > early_length || 16 + payload > 64 * 64) return;
    alike = 0;
    for (int i = 0; i < payload; i++) begin
      seen = tx_packet_data[(16 + i) / 64][8 * ((16 + i) % 64) +: 8];
      if (seen == mem_byte(early_stag, early_to + 64'(i))) alike++;
    end
    if (2 * alike > payload) begin
      fail($sformatf("FPDU on QP %0d carries the completion with tag %h that was taken on hc_ before its descriptor was outstanding",
                     tx_packet_qp, early_tag));
    end
  endtask

  // Timed one edge after the packet, the hold ends at the edge that takes its last beat and
  // hrd_ready is high for the next edge. Timed to the same edge, it ends at the first beat,
  // for which hrd_with_early has raised hrd_ready. A descriptor taken at any other edge means
  // the bench could not arrange the case.
  task automatic monitor_timed_early();
    longint wanted;
    string timing;
    if (!early_timed) return;
    if (hc_tvalid && hc_tready && host_jobs.size() > 0 && is_early_job(host_jobs[0])) begin
      if (hc_beat == 0) early_first_edge = cycle;
      if (early_same_edge && hc_beat == 0) hrd_budget = -1;
      if (hc_tlast) begin
        early_last_edge = cycle;
        if (!early_same_edge) begin
          hrd_budget = -1;
          hrd_release = 1'b1;
        end
      end
    end

    if (!(hrd_valid && hrd_ready) || early_hrd_edge >= 0) return;
    early_hrd_edge = cycle;
    wanted = early_same_edge ? early_first_edge : early_last_edge < 0 ? -1 : early_last_edge + 1;
    timing = early_same_edge ? "at the first beat" : "one edge after the last beat";
    if (hrd_data[127:120] != early_tag || cycle != wanted) begin
      fail($sformatf("descriptor with tag %h taken on hrd_ at cycle %0d, not %s of the early completion with tag %h (first beat at %0d, last at %0d), so the case was not arranged",
                     hrd_data[127:120], cycle, timing, early_tag, early_first_edge, early_last_edge));
    end
  endtask

  task automatic hold_hrd_ready();
    if (hrd_release) begin
      hrd_ready_q <= 1'b1;
    end else if (hrd_budget == 0) begin
      hrd_ready_q <= 1'b0;
    end
    hrd_release = 1'b0;
    hrd_with_early <= early_timed && early_same_edge && hrd_budget == 0 && host_jobs.size() > 0
                      && is_early_job(host_jobs[0]) && hc_beat == 0;
  endtask

  // The early packet has the length and address of the descriptor waiting on hrd_ but data
  // of its own. With flags bit 1 it goes after every completion owed, else ahead of them.
  // With bit 2 it is queued right behind the completions owed, which the host holds back
  // until the last of them is due, so that all of them leave back to back. hrd_ then takes
  // the held descriptor one edge after the packet's last beat, or with bit 3 at the edge of
  // its first beat.
  task automatic send_early();
    host_job_t job;
    bit after_owed;
    bit timed;
    logic [63:0] last_due;
    if (early_record < 0 || !rst_n) return;
    if (hrd_budget != 0 || hrd_stalled < int'(field_d(early_record))) return;
    timed = field_flags(early_record)[2];
    after_owed = field_flags(early_record)[1];
    if (!timed) begin
      if (hc_valid_q || hc_beat != 0) return;
      if (after_owed ? host_jobs.size() != 0 : host_jobs.size() == 0) return;
    end else if (host_jobs.size() == 0) begin
      fail($sformatf("every completion owed had been taken on hc_ before the descriptor with tag %h was held, so its early completion cannot follow them",
                     hrd_data[127:120]));
    end
    // A completion already on hc_ keeps its time.
    if (timed && host_jobs.size() > 0) begin
      last_due = host_jobs[host_jobs.size() - 1].due;
      for (int i = hc_valid_q || hc_beat != 0 ? 1 : 0; i < host_jobs.size(); i++) host_jobs[i].due = last_due;
    end
    job.tag = hrd_data[127:120];
    job.stag = field_b(early_record);
    job.to = hrd_data[63:0];
    job.length = 32'(hrd_data[111:96]);
    job.due = 64'(cycle);
    if (timed) begin
      host_jobs.push_back(job);
    end else begin
      host_jobs.push_front(job);
    end
    early_timed = timed;
    early_same_edge = field_flags(early_record)[3];
    early_first_edge = -1;
    early_last_edge = -1;
    early_hrd_edge = -1;
    early_tag = job.tag;
    early_stag = job.stag;
    early_to = job.to;
    early_length = int'(job.length);
    early_events_before = early_events;
    early_sent = 1'b1;
    early_record = -1;
  endtask

  task automatic early_record_run(input int index);
    int count = 0;
    if (!field_flags(index)[0]) begin
      early_sent = 1'b0;
      early_record = index;
      while (early_record >= 0) begin
        @(posedge clk);
        count++;
        if (count > EARLY_TIMEOUT) begin
          fail("no descriptor held on hrd_ for an early completion");
          finish_run();
        end
      end
      return;
    end

    if (!early_sent) return;
    foreach (host_jobs[i]) begin
      if (host_jobs[i].stag == early_stag && host_jobs[i].to == early_to) begin
        fail($sformatf("completion with tag %h ahead of its descriptor was not taken whole on hc_", early_tag));
      end
    end
    if (early_events == early_events_before) begin
      fail($sformatf("completion with tag %h came before its descriptor was outstanding and gave no event 6",
                     early_tag));
    end
    if (early_timed && early_hrd_edge < 0) begin
      fail($sformatf("descriptor with tag %h was never taken on hrd_ after its early completion", early_tag));
    end
    early_timed = 1'b0;
  endtask

  // Monitors see the values before the edge, then every partner drives its next values.
  always @(posedge clk) begin
    cycle++;
    if (measuring && rx_tvalid) rx_offered++;
    check_reset();
    if (rst_n) begin
      check_stable();
      monitor_tx();
      monitor_hrd();
      monitor_pl_desc();
      monitor_pl();
      monitor_sq_rel();
      monitor_ev();
      monitor_early();
      monitor_timed_early();
    end
    monitor_pwb();
    check_staging_room();
    drive_rx();
    drive_sq();
    send_early();
    drive_hc();
    drive_ready();
    hold_hrd_ready();
    drive_pwb();
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_edges++;
      if (reg_reset_edges >= RESET_SETTLE && reg_ack) fail("reg_ack high during register reset");
    end else begin
      reg_reset_edges = 0;
    end
  end

  initial begin
    foreach (pwb_valid_history[i]) pwb_valid_history[i] = 1'b0;
  end

  // register port, four-phase on reg_clk
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit acknowledged);
    int count = 0;
    acknowledged = 1'b0;
    read_data = '0;
    error = 1'b0;
    @(posedge reg_clk);
    reg_req_q <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        reg_req_q <= 1'b0;
        return;
      end
      if (reg_ack) break;
      count++;
      if (count > 200) begin
        fail($sformatf("no reg_ack for address %h", address));
        reg_req_q <= 1'b0;
        return;
      end
    end
    acknowledged = 1'b1;
    read_data = reg_rdata;
    error = reg_err;
    reg_req_q <= 1'b0;
    count = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_ack || !reg_rst_n) break;
      count++;
      if (count > 200) begin
        fail($sformatf("reg_ack stuck for address %h", address));
        return;
      end
    end
  endtask

  task automatic register_record(input int index);
    logic [31:0] data;
    bit error;
    bit acknowledged;
    logic [7:0] address;
    bit write;

    write = field_op(index) == OP_REGW;
    address = field_a(index)[7:0];

    // A raised ORD can grant a waiting post before reg_ack, so the higher of the two limits
    // holds while the write is in progress
    if (write && address == REG_QP_CONFIG && !field_flags(index)[0] && field_b(index)[31]) begin
      if (int'(field_b(index)[4:0]) > ord_limit[qp_index]) ord_limit[qp_index] = int'(field_b(index)[4:0]);
    end

    reg_access(write, address, field_b(index), data, error, acknowledged);
    registers_checked++;
    if (!acknowledged) return;
    if (error != field_flags(index)[0]) begin
      fail($sformatf("register %h %s gave reg_err %0d", address, write ? "write" : "read", error));
    end
    if ((write || error) && data != 0) fail($sformatf("register %h gave reg_rdata %h", address, data));
    if (!write && !error && ((data ^ field_b(index)) & field_d(index)) != 0) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, field_b(index),
                     field_d(index)));
    end
    if (write && !error && address == REG_QP_INDEX) qp_index = int'(field_b(index)[9:0]);
    if (write && !error && address == REG_QP_CONFIG) begin
      ord_limit[qp_index] = int'(field_b(index)[4:0]);
      // A close ends the granted reads of the QP, so their late completions count for nothing
      if (!field_b(index)[31]) begin
        granted_out[qp_index] = 0;
        posts_out[qp_index] = 0;
        for (int post = 0; post < POSTS; post++) begin
          if (post_qp[post] == qp_index && post_state[post] == POST_GRANTED) post_state[post] = POST_CLOSED;
        end
      end
    end
  endtask

  // waiting post after a QP_CONFIG write
  task automatic grant_due_record(input int index);
    int qp;
    int count = 0;
    qp = int'(field_a(index)[9:0]);
    while (answer_expect[qp].size() > 0) begin
      if (count == int'(field_b(index))) begin
        fail($sformatf("QP %0d has %0d reads granted under ORD %0d, but its waiting post is not granted %0d cycles after the QP_CONFIG write",
                       qp, granted_out[qp], ord_limit[qp], count));
        return;
      end
      @(posedge clk);
      count++;
    end
  endtask

  task automatic reset_access(input bit register_domain, input logic [7:0] address);
    logic [31:0] data;
    bit error;
    bit acknowledged;
    reset_access_busy = 1'b1;
    reg_access(1'b0, address, 32'd0, data, error, acknowledged);
    reset_access_busy = 1'b0;
    if (register_domain) begin
      if (acknowledged) $display("note: register access completed before the register reset");
    end else if (!acknowledged || !error || data != 0) begin
      fail($sformatf("register read during core reset gave ack %0d err %0d data %h", acknowledged, error, data));
    end
  endtask

  task automatic reset_record(input int index);
    int length;
    bit register_domain;
    bit access;
    length = int'(field_b(index));
    register_domain = field_flags(index)[0];
    access = field_flags(index)[1];
    // An access raised one reg_clk cycle ahead is still in flight when the reset starts.
    if (!register_domain) begin
      if (access) begin
        fork
          reset_access(1'b0, field_a(index)[7:0]);
        join_none
        @(posedge reg_clk);
      end
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b0;
      repeat (length) @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      while (reset_access_busy) @(posedge clk);
    end else begin
      if (access) begin
        fork
          reset_access(1'b1, field_a(index)[7:0]);
        join_none
        repeat (2) @(posedge reg_clk);
      end
      #1.0;
      reg_rst_n = 1'b0;
      repeat (length) @(posedge reg_clk);
      #1.0;
      reg_rst_n = 1'b1;
      if (reset_access_busy) fail("register access still open after the register reset");
    end
  endtask

  // A valid must not wait for its ready, so one held back by a stall must be up by now
  task automatic check_valid(input int ports, input bit drained);
    string names [6] = '{"tx_tvalid", "hrd_valid", "pl_desc_valid", "pl_tvalid", "sq_rel_valid", "ev_valid"};
    logic [5:0] valid;
    valid = {ev_valid, sq_rel_valid, pl_tvalid, pl_desc_valid, hrd_valid, tx_tvalid};
    for (int port = 0; port < 6; port++) begin
      if (ports[port] && !valid[port]) fail($sformatf("%s is low while its data waits for ready", names[port]));
    end
    if (drained && (rx_queue.size() > 0 || rx_active)) fail("rx_ has not taken every packet sent so far");
  endtask

  function automatic bit all_done();
    return rx_queue.size() == 0 && !rx_active && !rx_valid_q && sq_queue.size() == 0 && !sq_active
           && host_jobs.size() == 0 && tx_pending == 0 && tx_packet_beats == 0 && descriptor_expect.size() == 0
           && pl_desc_expect.size() == 0 && pl_data_expect.size() == 0 && answers_pending == 0
           && events_required == 0 && !flood_armed && !flood_on && flood_events_owed == 0;
  endfunction

  task automatic report_pending();
    $display("pending: rx %0d, sq %0d, host %0d, FPDUs %0d, descriptors %0d, placement %0d/%0d, answers %0d, events %0d",
             rx_queue.size() + int'(rx_active), sq_queue.size() + int'(sq_active), host_jobs.size(), tx_pending,
             descriptor_expect.size(), pl_desc_expect.size(), pl_data_expect.size(), answers_pending,
             events_required);
    for (int qp = 0; qp < 1024; qp++) begin
      if (answer_expect[qp].size() > 0) begin
        $display("  QP %0d waits for send queue answer kind %0d", qp, field_e(answer_expect[qp][0]));
      end
      if (tx_expect[qp].size() > 0) begin
        $display("  QP %0d waits for %0d FPDUs", qp, tx_expect[qp].size());
      end
    end
    foreach (event_expect[i]) begin
      if (!field_flags(event_expect[i])[0]) $display("  event %h not seen", field_b(event_expect[i]));
    end
    if (flood_armed || flood_on || flood_events_owed != 0) begin
      $display("  flood %s, %0d events owed", flood_armed ? "waits for hrd_" : flood_on ? "on" : "off",
               flood_events_owed);
    end
  endtask

  task automatic close_rule();
    if (rule_text != "" && errors > rule_errors) begin
      $display("BENCH FAIL %s (%0d errors)", rule_text, errors - rule_errors);
    end
    rule_text = "";
  endtask

  task automatic rule_record(input int index);
    close_rule();
    rule_errors = errors;
    for (int i = 0; i < int'(field_b(index)); i++) begin
      rule_text = $sformatf("%s%c", rule_text, program_text[index + 1 + i / 64][8 * (i % 64) +: 8]);
    end
  endtask

  // optional events of a QP still expected, dropped as they are counted
  function automatic int drop_optional(input int qp, input int code);
    int left = 0;
    logic [31:0] word;
    word = {4'(code), 10'(qp), 18'd0};
    for (int i = event_expect.size() - 1; i >= 0; i--) begin
      if (field_flags(event_expect[i])[0] && field_b(event_expect[i]) == word) begin
        event_expect.delete(i);
        left++;
      end
    end
    return left;
  endfunction

  // The first record of a group marks the segments that follow it. The last one names the
  // first d segments, which the model checked before the close, and the optional events 4
  // (e) and 5 (g) of the group. The design may have checked only the first k of them, and
  // the rest are then bad with event 4 (optional beside a CRC error) instead of their own
  // verdict and event 5. Some k must fit every verdict and the optional events raised, and
  // the events not raised are dropped.
  task automatic close_check_record(input int index);
    int qp;
    int first;
    int checked;
    int used_4;
    int used_5;
    int crc_after = 0;
    int need_4;
    int maybe_4;
    int need_5;
    int segment;
    bit fits;
    bit found = 1'b0;
    logic [1:0] kind;
    qp = int'(field_a(index)[9:0]);
    if (field_b(index) != 0) begin
      close_check_bad[qp] = 1'b0;
      close_check_first[qp] = index + 1;
      close_check_size[qp] = int'(field_b(index));
      for (int i = 1; i <= int'(field_b(index)); i++) begin
        if (field_op(index + i) != OP_RXSEG || field_a(index + i)[9:0] != 10'(qp)) begin
          fail($sformatf("bad record %0d after a close check group", index + i));
        end
        close_check_segment[index + i] = 1'b1;
      end
      return;
    end

    first = close_check_first[qp];
    checked = int'(field_d(index));
    for (int i = checked; i < close_check_size[qp]; i++) begin
      if (field_flags(first + i)[3:2] == CHECK_CRC) crc_after++;
    end
    used_4 = int'(field_e(index)) - drop_optional(qp, 4);
    used_5 = int'(field_g(index)) - drop_optional(qp, 5);
    for (int k = 0; k <= checked; k++) begin
      fits = 1'b1;
      need_4 = 0;
      maybe_4 = crc_after;
      need_5 = 0;
      for (int i = 0; i < checked; i++) begin
        segment = first + i;
        kind = field_flags(segment)[3:2];
        if (kind == CHECK_GOOD && close_check_good[segment] != (i < k)) fits = 1'b0;
        if (i < k && kind == CHECK_MISMATCH) need_5++;
        if (i >= k && kind != CHECK_CRC) need_4++;
        if (i >= k && kind == CHECK_CRC) maybe_4++;
      end
      if (fits && used_5 == need_5 && used_4 >= need_4 && used_4 <= need_4 + maybe_4) found = 1'b1;
    end
    if (!found) begin
      fail($sformatf("QP %0d: no number of segments checked before the close fits the verdicts and the %0d events 4 and %0d events 5 raised",
                     qp, used_4, used_5));
    end
  endtask

  task automatic finish_run();
    close_rule();
    $display("checked: %0d FPDUs, %0d descriptors, %0d segments, %0d answers, %0d events, %0d register accesses, %0d pass-through beats",
             fpdus_checked, descriptors_checked, segments_checked, answers_checked, events_checked,
             registers_checked, pwb_beats);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic wait_idle(input int timeout);
    int count = 0;
    while (!all_done()) begin
      @(posedge clk);
      count++;
      if (count > timeout) begin
        fail("timeout waiting for the design to finish its work");
        report_pending();
        finish_run();
      end
    end
  endtask

  task automatic mark_record(input int index);
    int rx_percent;
    int tx_percent;
    if (field_a(index) != 0) begin
      measuring = 1'b1;
      rx_offered = 0;
      rx_beats = 0;
      tx_first = -1;
      tx_last = -1;
      tx_beats = 0;
      return;
    end
    measuring = 1'b0;
    rx_percent = rx_offered == 0 ? 0 : int'(rx_beats * 1000 / rx_offered);
    tx_percent = tx_first < 0 ? 0 : int'(tx_beats * 1000 / (tx_last - tx_first + 1));
    $display("rx %0d beats taken in %0d cycles offered, tx %0d beats sent in a window of %0d cycles", rx_beats,
             rx_offered, tx_beats, tx_last - tx_first + 1);
    if (field_flags(index)[0] && tx_percent < 10 * int'(field_d(index))) begin
      fail($sformatf("tx_ busy %0d.%0d%% of its window, expected at least %0d%%", tx_percent / 10, tx_percent % 10,
                     field_d(index)));
    end
    if (field_flags(index)[2] && rx_percent < 10 * int'(field_e(index))) begin
      fail($sformatf("rx_ took a beat in %0d.%0d%% of the cycles offered, expected at least %0d%%", rx_percent / 10,
                     rx_percent % 10, field_e(index)));
    end
    if (field_flags(index)[1]) begin
      $display("request latency over %0d requests that found a context free", latency_samples);
      $display("FIGURE rx_beats_pct %0d.%0d", rx_percent / 10, rx_percent % 10);
      $display("FIGURE tx_beats_pct %0d.%0d", tx_percent / 10, tx_percent % 10);
      $display("FIGURE request_latency_cycles %0d", latency_samples > 0 ? latency_worst : 999);
      $display("FIGURE pwb_latency_cycles %0d",
               pwb_latency_max < 0 ? 999 : (pwb_latency_min != 2 ? pwb_latency_min : pwb_latency_max));
    end
  endtask

  // program interpreter
  initial begin
    string cases;
    string path;
    int pc;
    int index;
    int op;
    int count;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    path = {cases, "/", test_name, ".hex"};
    foreach (program_text[i]) program_text[i] = '1;
    $readmemh(path, program_text);
    if (program_text[0] == '1) begin
      $display("no program in %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    $display("run %s from %s", test_name, path);

    foreach (ready_low_percent[i]) ready_low_percent[i] = 0;
    foreach (gap_percent[i]) gap_percent[i] = 0;
    for (int post = 0; post < POSTS; post++) begin
      post_state[post] = POST_NONE;
      post_qp[post] = -1;
    end

    repeat (12) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    pc = 0;
    forever begin
      index = pc;
      op = int'(field_op(index));
      pc++;
      case (op)
        OP_END: break;
        OP_RXRAW: begin
          rx_queue.push_back(index);
          if (field_flags(index)[3]) tx_sent_cycle[field_a(index)[9:0]] = -1;
          pc += (int'(field_b(index)) + 63) / 64;
        end
        OP_RXSEG: rx_queue.push_back(index);
        OP_TXEXP: begin
          tx_expect[field_a(index)[9:0]].push_back(index);
          tx_pending++;
          if (field_d(index) != 0) descriptor_expect.push_back(index);
        end
        OP_POST, OP_FENCE: begin
          sq_queue.push_back(index);
          answer_expect[field_a(index)[9:0]].push_back(index);
          answers_pending++;
        end
        OP_EVENT: begin
          event_expect.push_back(index);
          if (!field_flags(index)[0]) events_required++;
        end
        OP_WAIT: repeat (int'(field_b(index))) @(posedge clk);
        OP_IDLE: begin
          wait_idle(int'(field_b(index)));
          repeat (IDLE_SETTLE) @(posedge clk);
        end
        OP_INITWAIT: begin
          count = 0;
          while (!(rx_tready && sq_req_ready)) begin
            @(posedge clk);
            count++;
            if (count > int'(field_b(index))) begin
              fail("rx_tready and sq_req_ready never rose after reset");
              finish_run();
            end
          end
        end
        OP_REGW, OP_REGR: register_record(index);
        OP_READY: begin
          for (int port = 0; port < 6; port++) begin
            if (field_a(index)[port]) ready_low_percent[port] = int'(field_b(index));
          end
          for (int port = 0; port < 3; port++) begin
            if (field_a(index)[8 + port]) gap_percent[port] = int'(field_b(index));
          end
          if (field_a(index)[6]) pl_hold_last = field_b(index) != 0;
        end
        OP_RESET: reset_record(index);
        OP_STRAY: begin
          host_jobs.push_back({field_a(index)[7:0], field_b(index), field_c(index), field_d(index), 64'(cycle)});
        end
        OP_MARK: mark_record(index);
        OP_HOSTLAT: host_latency = int'(field_b(index));
        OP_PWB: pwb_percent = int'(field_a(index));
        OP_VALID: check_valid(int'(field_a(index)), field_flags(index)[0]);
        OP_HRDHOLD: hrd_budget = field_flags(index)[0] ? -1 : int'(field_a(index));
        OP_EARLY: early_record_run(index);
        OP_GRANT_DUE: grant_due_record(index);
        OP_RULE: begin
          rule_record(index);
          pc += (int'(field_b(index)) + 63) / 64;
        end
        OP_CLOSE_CHECK: close_check_record(index);
        OP_FLOOD: begin
          flood_record = index;
          flood_armed = 1'b1;
          pc += int'(field_a(index));
        end
        default: begin
          fail($sformatf("bad record %0d in %s", index, path));
          finish_run();
        end
      endcase
    end

    wait_idle(20000);
    repeat (200) @(posedge clk);
    if (!all_done()) report_pending();
    finish_run();
  end

  // watchdog
  initial begin
    #(period_ns * MAX_CYCLES);
    $display("watchdog: run %s still busy after %0d cycles", test_name, MAX_CYCLES);
    report_pending();
    close_rule();
    $display("BENCH FAIL");
    $finish;
  end

endmodule
