// Response matcher. Every Read Response segment takes a slot in arrival
// order. A checker looks the segment up through ord_engine, reads its ORT
// entry, checks STag, TO and length and writes the entry back, one segment at
// a time. The payload meanwhile goes through align_rx to pl_. A segment's
// first beat waits until its descriptor has been taken, and its last beat
// until both the check and the CRC verdict are in.
module ort_match
  import sundress_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         init_busy,
  input  logic         scan_en,

  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic         seg_first,
  input  logic         seg_last,
  input  logic [511:0] seg_data,
  input  logic [63:0]  seg_keep,
  input  logic [9:0]   seg_qp,
  input  logic [31:0]  seg_stag,
  input  logic [63:0]  seg_to,
  input  logic [15:0]  seg_length,
  input  logic         seg_read_last,
  input  logic         seg_flushed,
  input  logic         seg_status_valid,
  input  logic         seg_status_crc_ok,

  input  logic         ort_wr_valid,
  input  logic [7:0]   ort_wr_index,
  input  ort_entry_t   ort_wr_entry,

  output logic         lookup_valid,
  input  logic         lookup_ready,
  output logic [9:0]   lookup_qp,
  output logic         lookup_read_last,
  input  logic         lookup_resp_valid,
  input  logic         lookup_resp_hit,
  input  logic [7:0]   lookup_resp_index,

  output logic         done_valid,
  input  logic         done_ready,
  output logic [9:0]   done_qp,
  output logic         done_read_last,
  output logic         done_good,
  output logic         done_stale,

  input  logic         flush_start_valid,
  input  logic [9:0]   flush_start_qp,

  output logic         pl_desc_valid,
  input  logic         pl_desc_ready,
  output logic [127:0] pl_desc_data,

  output logic         pl_tvalid,
  input  logic         pl_tready,
  output logic [511:0] pl_tdata,
  output logic [63:0]  pl_tkeep,
  output logic         pl_tlast,
  output logic [0:0]   pl_tuser,

  output logic         ev_valid,
  output logic [31:0]  ev_data
);

  // Three segments in flight, plus room for a CRC verdict that arrives ahead of its segment
  localparam int SLOT_BITS = 2;
  localparam int SLOTS = 1 << SLOT_BITS;
  localparam int SLOT_LIMIT = SLOTS - 1;
  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic       good;
    logic       done;
    logic [9:0] qp;
    logic       read_last;
  } verdict_t;

  typedef struct packed {
    logic [9:0]  qp;
    logic [31:0] stag;
    logic [63:0] to;
    logic [15:0] length;
    logic        read_last;
  } header_t;

  // Segment slots

  header_t          slot_header [SLOTS];
  header_t          check_header;
  header_t          retire_header;
  header_t          desc_header;
  logic [SLOTS-1:0] slot_checked;
  logic [SLOTS-1:0] slot_hit;
  logic [SLOTS-1:0] slot_found;
  logic [SLOTS-1:0] slot_stray;
  logic [SLOTS-1:0] slot_pass;
  logic [SLOTS-1:0] slot_crc_known;
  logic [SLOTS-1:0] slot_crc_ok;
  logic [SLOTS-1:0] slot_flushed;
  logic [SLOTS-1:0] slot_flush_hit;

  logic [SLOT_BITS-1:0] write_ptr;
  logic [SLOT_BITS-1:0] check_ptr;
  logic [SLOT_BITS-1:0] status_ptr;
  logic [SLOT_BITS-1:0] retire_ptr;
  logic [SLOT_BITS-1:0] desc_ptr;
  logic [SLOT_BITS-1:0] taken_ptr;
  logic [SLOT_BITS:0]   slot_count;
  logic [SLOT_BITS:0]   slot_count_next;
  logic                 slots_ready;

  logic queue_ready;
  logic seg_take;
  logic allocate;
  logic head_valid;
  logic head_first;
  logic head_last;
  logic head_release;
  logic head_pop;
  logic retire;
  logic check_done;
  logic check_hit;
  logic check_found;
  logic check_stray;
  logic check_pass;

  assign seg_ready = queue_ready && slots_ready;
  assign seg_take = seg_valid && seg_ready;
  assign allocate = seg_take && seg_first;
  assign retire = head_pop && head_last;
  assign slot_count_next = slot_count + (SLOT_BITS + 1)'(allocate) - (SLOT_BITS + 1)'(retire);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      status_ptr <= '0;
      retire_ptr <= '0;
      slot_count <= '0;
      slots_ready <= 1'b0;
    end else begin
      write_ptr <= write_ptr + SLOT_BITS'(allocate);
      status_ptr <= status_ptr + SLOT_BITS'(seg_status_valid);
      retire_ptr <= retire_ptr + SLOT_BITS'(retire);
      slot_count <= slot_count_next;
      slots_ready <= !init_busy && slot_count_next < (SLOT_BITS + 1)'(SLOT_LIMIT);
    end
  end

  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    logic    header_clk;
    header_t header;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate && write_ptr == SLOT_BITS'(index)),
      .test_enable (scan_en),
      .gclk        (header_clk)
    );

    always_ff @(posedge header_clk) begin
      header.qp <= seg_qp;
      header.stag <= seg_stag;
      header.to <= seg_to;
      header.length <= seg_length;
      header.read_last <= seg_read_last;
    end

    assign slot_header[index] = header;
    assign slot_flush_hit[index] = flush_start_valid && header.qp == flush_start_qp;
  end

  // Whole headers are selected first, because Icarus cannot take a field of
  // an array element at a variable index
  assign check_header = slot_header[check_ptr];
  assign retire_header = slot_header[retire_ptr];
  assign desc_header = slot_header[desc_ptr];

  // A segment that waits for its lookup, here or in rx_ingress, when
  // flush_start_valid names its QP is marked flushed. It gets no lookup and
  // ends as if it had found the QP closed, because the QP may be reopened
  // before its turn.
  logic seg_flush_hit;

  assign seg_flush_hit = flush_start_valid && seg_qp == flush_start_qp;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_flushed <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (allocate && write_ptr == SLOT_BITS'(slot)) begin
          slot_flushed[slot] <= seg_flushed || seg_flush_hit;
        end else if (slot_flush_hit[slot]) begin
          slot_flushed[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_checked <= '0;
      slot_crc_known <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (check_done && check_ptr == SLOT_BITS'(slot)) begin
          slot_checked[slot] <= 1'b1;
        end else if (retire && retire_ptr == SLOT_BITS'(slot)) begin
          slot_checked[slot] <= 1'b0;
        end
        if (seg_status_valid && status_ptr == SLOT_BITS'(slot)) begin
          slot_crc_known[slot] <= 1'b1;
        end else if (retire && retire_ptr == SLOT_BITS'(slot)) begin
          slot_crc_known[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_done) begin
      slot_hit[check_ptr] <= check_hit;
      slot_found[check_ptr] <= check_found;
      slot_stray[check_ptr] <= check_stray;
      slot_pass[check_ptr] <= check_pass;
    end
    if (seg_status_valid) begin
      slot_crc_ok[status_ptr] <= seg_status_crc_ok;
    end
  end

  // Checker, one segment at a time

  typedef enum logic [2:0] {
    CHECK_IDLE,
    CHECK_WAIT,
    CHECK_READ,
    CHECK_DATA,
    CHECK_COMPARE,
    CHECK_WRITE
  } check_state_t;

  check_state_t check_state;
  logic         check_pending;
  logic [7:0]   check_index;
  ort_entry_t   check_entry;
  ort_entry_t   writeback;
  logic         poison_q;
  logic         poison;
  logic         flush_hit;
  logic         compare_pass;
  logic         table_read;
  logic         table_write;
  logic [127:0] table_rdata;

  assign check_pending = check_ptr != write_ptr;
  assign check_found = check_state == CHECK_COMPARE || check_state == CHECK_WRITE;
  assign lookup_valid = check_state == CHECK_IDLE && check_pending && !slot_flushed[check_ptr];
  assign lookup_qp = check_header.qp;
  assign lookup_read_last = check_header.read_last;

  // A flush that starts on the QP under check can free the segment's entry, so
  // the write-back is dropped and the segment is treated as having no
  // outstanding read. The flush frees its first entry two cycles after
  // flush_start_valid, and a lookup taken from that cycle on misses anyway.
  assign flush_hit = flush_start_valid && flush_start_qp == check_header.qp && check_state != CHECK_IDLE;
  assign poison = poison_q || flush_hit;

  assign compare_pass = check_entry.sink_stag == check_header.stag
                        && check_entry.next_to == check_header.to
                        && {16'h0, check_header.length} <= check_entry.remaining
                        && (!check_header.read_last || {16'h0, check_header.length} == check_entry.remaining);

  assign table_read = !ort_wr_valid
                      && ((check_state == CHECK_WAIT && lookup_resp_valid && lookup_resp_hit)
                          || check_state == CHECK_READ);
  assign table_write = !ort_wr_valid && check_state == CHECK_WRITE && !poison;

  // A miss on a QP that is open and not in error makes the segment a stray,
  // which must move the QP to error. A miss on a closed or error QP, or a
  // check cut short by a flush, belongs to a flushed read and must not.
  always_comb begin
    check_done = 1'b0;
    check_hit = 1'b1;
    check_stray = 1'b0;
    check_pass = 1'b0;
    case (check_state)
      CHECK_IDLE: begin
        if (check_pending && slot_flushed[check_ptr]) begin
          check_done = 1'b1;
          check_hit = 1'b0;
        end
      end
      CHECK_WAIT: begin
        if (lookup_resp_valid && !lookup_resp_hit) begin
          check_done = 1'b1;
          check_hit = 1'b0;
          check_stray = lookup_resp_index[0] && !poison;
        end
      end
      CHECK_COMPARE: begin
        if (!compare_pass || check_header.read_last || poison) begin
          check_done = 1'b1;
          check_hit = !poison;
          check_pass = compare_pass && !poison;
        end
      end
      CHECK_WRITE: begin
        if (poison) begin
          check_done = 1'b1;
          check_hit = 1'b0;
        end else if (table_write) begin
          check_done = 1'b1;
          check_pass = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_state <= CHECK_IDLE;
      check_ptr <= '0;
      poison_q <= 1'b0;
    end else begin
      check_ptr <= check_ptr + SLOT_BITS'(check_done);
      poison_q <= poison && !check_done;
      case (check_state)
        CHECK_IDLE: begin
          if (lookup_valid && lookup_ready) begin
            check_state <= CHECK_WAIT;
          end
        end
        CHECK_WAIT: begin
          if (lookup_resp_valid && !lookup_resp_hit) begin
            check_state <= CHECK_IDLE;
          end else if (lookup_resp_valid && table_read) begin
            check_state <= CHECK_DATA;
          end else if (lookup_resp_valid) begin
            check_state <= CHECK_READ;
          end
        end
        CHECK_READ: begin
          if (table_read) begin
            check_state <= CHECK_DATA;
          end
        end
        CHECK_DATA: begin
          check_state <= CHECK_COMPARE;
        end
        CHECK_COMPARE: begin
          if (check_done) begin
            check_state <= CHECK_IDLE;
          end else begin
            check_state <= CHECK_WRITE;
          end
        end
        CHECK_WRITE: begin
          if (check_done) begin
            check_state <= CHECK_IDLE;
          end
        end
        default: begin
          check_state <= CHECK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (check_state == CHECK_WAIT && lookup_resp_valid) begin
      check_index <= lookup_resp_index;
    end
  end

  logic entry_clk;
  logic writeback_clk;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (check_state == CHECK_DATA),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  clock_gate u_writeback_gate (
    .clk         (clk),
    .enable      (check_state == CHECK_COMPARE),
    .test_enable (scan_en),
    .gclk        (writeback_clk)
  );

  always_ff @(posedge entry_clk) begin
    check_entry <= table_rdata;
  end

  always_ff @(posedge writeback_clk) begin
    writeback.sink_stag <= check_entry.sink_stag;
    writeback.next_to <= check_header.to + {48'h0, check_header.length};
    writeback.remaining <= check_entry.remaining - {16'h0, check_header.length};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= check_done && !(check_hit && check_pass);
    end
  end

  always_ff @(posedge clk) begin
    if (check_done) begin
      ev_data <= {check_hit ? EV_MISMATCH : EV_NO_READ, check_header.qp, 18'h0};
    end
  end

  // Outstanding-read table, where ord_engine writes always win the port

  sram_256x128 u_table (
    .clk   (clk),
    .ce    (ort_wr_valid || table_read || table_write),
    .we    (ort_wr_valid || table_write),
    .addr  (ort_wr_valid ? ort_wr_index : (check_state == CHECK_WAIT ? lookup_resp_index : check_index)),
    .wdata (ort_wr_valid ? ort_wr_entry : writeback),
    .rdata (table_rdata)
  );

  // Release of the queue head

  verdict_t   head_verdict;
  logic       head_good;
  logic       head_done;
  logic       head_desc_taken;
  logic       desc_valid;
  logic       desc_load;
  logic       desc_take;
  pl_desc_t   desc;
  logic [1:0] done_credit;

  // A segment with L set whose lookup found its read has moved the QP's match
  // pointer, so ord_engine expects its done even when a flush has since
  // poisoned the check. Only such a done has read_last set.
  logic head_found_last;

  assign head_found_last = slot_found[retire_ptr] && retire_header.read_last;
  assign head_good = slot_crc_ok[retire_ptr] && slot_hit[retire_ptr] && slot_pass[retire_ptr];
  assign head_done = slot_hit[retire_ptr] ? retire_header.read_last || !head_good
                                          : !slot_crc_ok[retire_ptr] || head_found_last || slot_stray[retire_ptr];

  always_comb begin
    head_verdict.good = head_good;
    head_verdict.done = head_done;
    head_verdict.qp = retire_header.qp;
    head_verdict.read_last = head_found_last;
  end

  // A segment's first beat leaves the queue only after its descriptor has
  // been taken. Its last beat goes only when its check and CRC verdict are
  // both in and a done can be queued for it.
  assign head_desc_taken = taken_ptr != retire_ptr;
  assign head_release = (!head_first || head_desc_taken)
                        && (!head_last || (slot_checked[retire_ptr] && slot_crc_known[retire_ptr]
                                           && (!head_done || done_credit != 2'd0)));

  // Payload alignment to the sink TO

  verdict_t pl_verdict;
  logic     pl_valid;

  align_rx #(
    .DEPTH     (QUEUE_DEPTH),
    .TAG_WIDTH ($bits(verdict_t))
  ) u_align (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (seg_take),
    .in_ready     (queue_ready),
    .in_data      (seg_data),
    .in_keep      (seg_keep),
    .in_first     (seg_first),
    .in_last      (seg_last),
    .in_rotate    (seg_to[5:0] - 6'd16),
    .head_valid   (head_valid),
    .head_first   (head_first),
    .head_last    (head_last),
    .head_release (head_release && head_valid),
    .head_tag     (head_verdict),
    .head_pop     (head_pop),
    .out_valid    (pl_valid),
    .out_ready    (pl_tready),
    .out_data     (pl_tdata),
    .out_keep     (pl_tkeep),
    .out_last     (pl_tlast),
    .out_tag      (pl_verdict)
  );

  // Port valids drop in the first cycle of reset, before the registers clear
  assign pl_tvalid = pl_valid && !rst;
  assign pl_tuser[0] = pl_verdict.good && pl_valid;

  // Placement descriptor. Descriptors run ahead of the data, one per
  // allocated slot in arrival order, so a segment's first beat normally finds
  // its descriptor already taken and the data keep full rate.

  assign desc_load = desc_ptr != write_ptr && (!desc_valid || pl_desc_ready);
  assign desc_take = pl_desc_valid && pl_desc_ready;

  always_comb begin
    desc.qp = desc_header.qp;
    desc.last_segment = desc_header.read_last;
    desc.reserved = '0;
    desc.length = desc_header.length;
    desc.stag = desc_header.stag;
    desc.to = desc_header.to;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
      desc_ptr <= '0;
      taken_ptr <= '0;
    end else begin
      if (desc_load) begin
        desc_valid <= 1'b1;
      end else if (pl_desc_ready) begin
        desc_valid <= 1'b0;
      end
      desc_ptr <= desc_ptr + SLOT_BITS'(desc_load);
      taken_ptr <= taken_ptr + SLOT_BITS'(desc_take);
    end
  end

  logic desc_clk;

  clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (desc_load),
    .test_enable (scan_en),
    .gclk        (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    pl_desc_data <= desc;
  end

  assign pl_desc_valid = desc_valid && !rst;

  // Done to ord_engine at the pl_ handshake of the last beat. A credit is
  // taken when the last beat leaves the queue, so the two-entry done buffer
  // never fills.

  logic        done_push;
  logic        done_pop;
  logic [1:0]  done_count;
  logic [11:0] done_slot [2];
  logic [11:0] done_word;

  assign done_push = pl_tvalid && pl_tready && pl_tlast && pl_verdict.done;
  assign done_pop = done_valid && done_ready;
  assign done_word = {pl_verdict.qp, pl_verdict.read_last, pl_verdict.good};

  always_ff @(posedge clk) begin
    if (rst) begin
      done_credit <= 2'd2;
      done_count <= '0;
    end else begin
      done_credit <= done_credit - 2'(retire && head_done) + 2'(done_pop);
      done_count <= done_count + 2'(done_push) - 2'(done_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (done_pop) begin
      done_slot[0] <= (done_count == 2'd2) ? done_slot[1] : done_word;
      done_slot[1] <= done_word;
    end else if (done_push && done_count == 2'd0) begin
      done_slot[0] <= done_word;
    end else if (done_push) begin
      done_slot[1] <= done_word;
    end
  end

  // Stale marks of the dones still owed, oldest first. A segment in a slot
  // or past it when flush_start_valid names its QP was taken on rx_ before
  // the flush, so its done must change nothing, also after a reopen. Credits
  // keep at most two dones owed between retire and ord_engine.
  logic       mark_push;
  logic       mark_new;
  logic [1:0] mark_count;
  logic [9:0] mark_qp [2];
  logic [1:0] mark_stale;
  logic [1:0] mark_hit;

  assign mark_push = retire && head_done;
  assign mark_new = slot_flushed[retire_ptr] || slot_flush_hit[retire_ptr];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      mark_hit[index] = flush_start_valid && mark_qp[index] == flush_start_qp;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_count <= '0;
    end else begin
      mark_count <= mark_count + 2'(mark_push) - 2'(done_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (done_pop) begin
      mark_qp[0] <= (mark_count == 2'd2) ? mark_qp[1] : retire_header.qp;
      mark_stale[0] <= (mark_count == 2'd2) ? mark_stale[1] || mark_hit[1] : mark_new;
      mark_qp[1] <= retire_header.qp;
      mark_stale[1] <= mark_new;
    end else begin
      if (mark_push && mark_count == 2'd0) begin
        mark_qp[0] <= retire_header.qp;
        mark_stale[0] <= mark_new;
      end else begin
        mark_stale[0] <= mark_stale[0] || mark_hit[0];
      end
      if (mark_push && mark_count == 2'd1) begin
        mark_qp[1] <= retire_header.qp;
        mark_stale[1] <= mark_new;
      end else begin
        mark_stale[1] <= mark_stale[1] || mark_hit[1];
      end
    end
  end

  assign done_valid = done_count != 2'd0;
  assign done_qp = done_slot[0][11:2];
  assign done_read_last = done_slot[0][1];
  assign done_good = done_slot[0][0];
  assign done_stale = mark_stale[0];

endmodule
