// Ordering state of 1,024 QPs (IRD and ORD counts, ORT lists, fences and flushes).
// An event reads its QP word from one of four single-port banks, registers the
// word at the next edge, then modifies it and writes it into the bank's write
// buffer. Later events take the word from the buffer, or from the result just
// written, through one-hot selects decided a cycle ahead. The buffer retires
// into the bank in any cycle with no read of that bank.
module ord_engine
  import sundress_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  output logic        init_busy,

  // inbound Read Requests, always taken
  input  logic        req_valid,
  input  irq_entry_t  req_entry,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  req_msn,
  /* verilator lint_on UNUSEDSIGNAL */
  // taken on rx_ before a close or flush of its QP
  input  logic        req_flushed,
  output logic        accept_valid,
  output irq_entry_t  accept_entry,
  // rx_ingress drops rx_tready while this is high
  output logic        req_hold,

  // response sent by a context, never stalled
  input  logic        sent_valid,
  input  logic [9:0]  sent_qp,

  // send queue engine
  input  logic        sq_req_valid,
  output logic        sq_req_ready,
  input  logic        sq_req_op,
  input  logic [9:0]  sq_req_qp,
  input  logic [31:0] sq_req_stag,
  input  logic [63:0] sq_req_to,
  input  logic [31:0] sq_req_len,
  output logic        sq_rel_valid,
  input  logic        sq_rel_ready,
  output logic [9:0]  sq_rel_qp,
  output logic [1:0]  sq_rel_kind,

  // outstanding-read table writes, always taken by ort_match
  output logic        ort_wr_valid,
  output logic [7:0]  ort_wr_index,
  output ort_entry_t  ort_wr_entry,

  // segment lookup. On a miss, bit 0 of the index says whether the QP was open
  // and not in error.
  input  logic        lookup_valid,
  output logic        lookup_ready,
  input  logic [9:0]  lookup_qp,
  input  logic        lookup_read_last,
  output logic        lookup_resp_valid,
  output logic        lookup_resp_hit,
  output logic [7:0]  lookup_resp_index,

  // segment done: read last (pop) or bad segment (error and flush)
  input  logic        done_valid,
  output logic        done_ready,
  input  logic [9:0]  done_qp,
  input  logic        done_read_last,
  input  logic        done_good,
  // segment taken on rx_ before a close or flush of its QP
  input  logic        done_stale,

  // flush start, one cycle after the event that starts it, and after every close
  output logic        flush_start_valid,
  output logic [9:0]  flush_start_qp,

  // QP table access from csr
  input  logic        csr_valid,
  output logic        csr_ready,
  input  logic        csr_write,
  input  logic [9:0]  csr_qp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] csr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        csr_rdata_valid,
  output logic [63:0] csr_rdata,

  output logic        ort_full,
  output logic        ev_valid,
  output logic [31:0] ev_data
);

  // One entry per context and three more, but never fewer than the seven that the
  // req_hold level and the receive pipeline depth need at three contexts
  localparam int WB_DEPTH = NUM_CONTEXTS + 3 > 7 ? NUM_CONTEXTS + 3 : 7;
  localparam int OTHER_LEVEL = 2;
  localparam int HOLD_LEVEL = 1;
  localparam int SENT_DEPTH = 16;
  localparam int SENT_URGENT = 4;
  localparam int SENT_AGE_LIMIT = 8;
  localparam int REL_DEPTH = 4;

  typedef enum logic [2:0] {
    K_REQUEST,
    K_LAST,
    K_LOOKUP,
    K_SENT,
    K_FLUSH,
    K_POST,
    K_FENCE,
    K_CSR
  } kind_t;

  // reset sweep
  logic [7:0] sweep_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      sweep_index <= '0;
    end else if (init_busy) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_index == 8'hff) begin
        init_busy <= 1'b0;
      end
    end
  end

  // response-sent queue
  logic [9:0] sent_queue [SENT_DEPTH];
  logic [4:0] sent_count;
  logic       sent_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_count <= '0;
    end else begin
      sent_count <= sent_count + {4'd0, sent_valid} - {4'd0, sent_take};
    end
  end

  // Age of the sent queue since it was last empty. Requests, lookups and response
  // lasts can take the slot in every cycle, so once the queue is old every event
  // in it is urgent and rx_ is held until it has drained. Counting from the head
  // alone would let the second event wait as long again.
  logic [3:0] sent_age;
  logic       sent_old;

  assign sent_old = sent_age >= 4'(SENT_AGE_LIMIT);

  always_ff @(posedge clk) begin
    if (rst || sent_count == 5'd0 || (sent_take && sent_count == 5'd1 && !sent_valid)) begin
      sent_age <= '0;
    end else if (!sent_old) begin
      sent_age <= sent_age + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < SENT_DEPTH; index++) begin
      if (sent_take && index < SENT_DEPTH - 1) begin
        sent_queue[index] <= sent_queue[index + 1];
      end
      if (sent_valid && int'(sent_count) - int'(sent_take) == index) begin
        sent_queue[index] <= sent_qp;
      end
    end
  end

  // holding registers for lookups, response last, posts and csr
  logic       lookup_pending;
  logic [9:0] lookup_hold_qp;
  logic       lookup_hold_last;
  logic       lookup_take;

  logic       done_pending;
  logic [9:0] done_hold_qp;
  logic       done_hold_last;
  logic       done_hold_good;
  logic       done_hold_stale;
  logic       done_take;

  logic       sq_pending;
  logic       sq_hold_op;
  logic [9:0] sq_hold_qp;
  logic [7:0] sq_hold_entry;
  logic       sq_take;

  logic        csr_pending;
  logic        csr_hold_write;
  logic [9:0]  csr_hold_qp;
  logic        csr_hold_open;
  logic [9:0]  csr_hold_limits;
  logic        csr_take;

  // ORT links, granted bits and free list
  logic [7:0] ort_next [256];
  logic       ort_granted [256];
  logic [7:0] free_head;
  logic [8:0] free_count;
  logic       alloc;
  logic       release_entry;
  logic [7:0] release_index;

  // A post takes its ORT entry in the cycle after the transfer, so the east
  // port only loads registers. sq_req_ready is low in that cycle anyway.
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_pending <= 1'b0;
      done_pending <= 1'b0;
      sq_pending <= 1'b0;
      csr_pending <= 1'b0;
      alloc <= 1'b0;
    end else begin
      alloc <= sq_req_valid && sq_req_ready && !sq_req_op;
      if (lookup_valid && lookup_ready) begin
        lookup_pending <= 1'b1;
      end else if (lookup_take) begin
        lookup_pending <= 1'b0;
      end
      if (done_valid && done_ready) begin
        done_pending <= 1'b1;
      end else if (done_take) begin
        done_pending <= 1'b0;
      end
      if (sq_req_valid && sq_req_ready) begin
        sq_pending <= 1'b1;
      end else if (sq_take) begin
        sq_pending <= 1'b0;
      end
      if (csr_valid && csr_ready) begin
        csr_pending <= 1'b1;
      end else if (csr_take) begin
        csr_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid && lookup_ready) begin
      lookup_hold_qp <= lookup_qp;
      lookup_hold_last <= lookup_read_last;
    end
    if (done_valid && done_ready) begin
      done_hold_qp <= done_qp;
      done_hold_last <= done_read_last;
      done_hold_good <= done_good;
      done_hold_stale <= done_stale;
    end
    if (sq_req_ready) begin
      sq_hold_op <= sq_req_op;
      sq_hold_qp <= sq_req_qp;
    end
    if (alloc) begin
      sq_hold_entry <= free_head;
    end
    if (csr_valid && csr_ready) begin
      csr_hold_write <= csr_write;
      csr_hold_qp <= csr_qp;
      csr_hold_open <= csr_wdata[31];
      csr_hold_limits <= csr_wdata[9:0];
    end
  end

  // Readies are registers. Each holding register takes a new event only once
  // it is empty, so ready is low for at least a cycle after every transfer.
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_ready <= 1'b0;
      done_ready <= 1'b0;
      sq_req_ready <= 1'b0;
      csr_ready <= 1'b0;
    end else begin
      lookup_ready <= !init_busy && !(lookup_pending && !lookup_take) && !(lookup_valid && lookup_ready);
      done_ready <= !init_busy && !(done_pending && !done_take) && !(done_valid && done_ready);
      sq_req_ready <= !init_busy && !(sq_pending && !sq_take) && !(sq_req_valid && sq_req_ready)
                      && (free_count - {8'd0, alloc} + {8'd0, release_entry}) != 9'd0;
      csr_ready <= !init_busy && !(csr_pending && !csr_take) && !(csr_valid && csr_ready);
    end
  end

  // ORT entry write at post acceptance
  always_ff @(posedge clk) begin
    if (rst) begin
      ort_wr_valid <= 1'b0;
    end else begin
      ort_wr_valid <= alloc;
    end
  end

  // The entry register doubles as the post's holding register. It loads in
  // every cycle with sq_req_ready high and keeps its value until the write.
  always_ff @(posedge clk) begin
    if (alloc) begin
      ort_wr_index <= free_head;
    end
    if (sq_req_ready) begin
      ort_wr_entry.sink_stag <= sq_req_stag;
      ort_wr_entry.next_to <= sq_req_to;
      ort_wr_entry.remaining <= sq_req_len;
    end
  end

  // flush walk state
  logic       flush_active;
  logic [9:0] flush_qp;
  logic [8:0] flush_freed;
  logic       flush_before_match;
  logic       flush_match_valid;
  logic [7:0] flush_match_ptr;
  logic       flush_skip_head;

  // read stage registers
  logic                s_valid;
  kind_t               s_kind;
  logic [9:0]          s_qp;
  logic                s_flag;
  logic                s_good;
  logic                s_stale;
  logic [7:0]          s_entry;
  logic                s_open;
  logic [9:0]          s_limits;
  logic                s_forward;
  logic                s_hit_valid;
  logic [WB_DEPTH-1:0] s_hit;
  logic [3:0]          s_bank_select;
  logic [WB_DEPTH-1:0] s_slot_select [4];
  logic                s_release;
  irq_entry_t          s_request;

  // result stage registers
  logic                r_valid;
  kind_t               r_kind;
  logic [9:0]          r_qp;
  logic                r_flag;
  logic                r_good;
  logic                r_stale;
  logic [7:0]          r_entry;
  logic                r_open;
  logic [9:0]          r_limits;
  logic [3:0]          r_bank_select;
  logic [WB_DEPTH-1:0] r_slot;
  logic                r_release;
  qp_word_t            word;
  qp_word_t            next_word;
  irq_entry_t          r_request;

  logic [7:0] r_addr;

  assign r_addr = r_qp[9:2];

  // write buffers
  logic [WB_DEPTH-1:0]  wb_valid [4];
  logic [7:0]           wb_addr [4][WB_DEPTH];
  qp_word_t             wb_data [4][WB_DEPTH];
  logic [WB_DEPTH-1:0]  write_select [4];
  logic [3:0]           wb_used [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      wb_used[bank] = '0;
      for (int slot = 0; slot < WB_DEPTH; slot++) begin
        wb_used[bank] = wb_used[bank] + {3'd0, wb_valid[bank][slot]};
      end
    end
  end

  // release queue
  logic [9:0] rel_qp_queue [REL_DEPTH];
  logic [1:0] rel_kind_queue [REL_DEPTH];
  logic [2:0] rel_count;
  logic       rel_push;
  logic [1:0] rel_push_kind;
  logic       rel_pop;

  // A release-capable event may enter only while the queue has room for its
  // own release and for those of the events ahead of it in the pipeline.
  logic rel_room;

  assign rel_room = rel_count + {2'd0, s_valid && s_release} + {2'd0, r_valid && r_release}
                    <= 3'(REL_DEPTH - 1);

  // event slot
  logic [3:0] bank_load [4];
  logic       other_ok [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_load[bank] = wb_used[bank] + {3'd0, s_bank_select[bank]} + {3'd0, r_bank_select[bank]};
      other_ok[bank] = bank_load[bank] <= 4'(OTHER_LEVEL);
    end
  end

  logic       flush_in_flight;
  logic       flush_busy;
  logic       sent_urgent;
  logic       p_valid;
  kind_t      p_kind;
  logic [9:0] p_qp;

  assign flush_in_flight = (s_valid && s_kind == K_FLUSH) || (r_valid && r_kind == K_FLUSH);

  // One flush at a time. An event that can start one is held back while another
  // such event is still in the read or result stage.
  assign flush_busy = flush_active
                      || (s_valid && (s_kind == K_LAST || (s_kind == K_CSR && s_flag)))
                      || (r_valid && (r_kind == K_LAST || (r_kind == K_CSR && r_flag)));
  assign sent_urgent = sent_count >= 5'(SENT_URGENT) || sent_old;

  // A QP_CONFIG write must not pass a completion whose last beat was taken on
  // pl_ before the write arrived, or a bad one could reach the QP after a
  // reopen. The holding register and the done buffer of ort_match hold at most
  // three, so the write lets three enter the pipeline, or waits until none is
  // left, rather than wait for a stream of later ones.
  logic [1:0] done_owed;
  logic       done_ahead;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_owed <= '0;
    end else if (csr_valid && csr_ready) begin
      done_owed <= 2'd3;
    end else if (!done_pending && !done_valid) begin
      done_owed <= '0;
    end else if (done_take && done_owed != 2'd0) begin
      done_owed <= done_owed - 2'd1;
    end
  end

  assign done_ahead = done_owed != 2'd0 && (done_pending || done_valid);

  // Inbound requests always win. Sent events move ahead of lookups and response
  // last once four are waiting, because sent_valid cannot be stalled.
  always_comb begin
    p_valid = 1'b0;
    p_kind = K_REQUEST;
    p_qp = req_entry.qp;
    lookup_take = 1'b0;
    done_take = 1'b0;
    sent_take = 1'b0;
    sq_take = 1'b0;
    csr_take = 1'b0;
    if (init_busy) begin
      p_valid = 1'b0;
    end else if (req_valid) begin
      p_valid = 1'b1;
    end else if (sent_count != 5'd0 && sent_urgent && other_ok[sent_queue[0][1:0]]) begin
      p_valid = 1'b1;
      p_kind = K_SENT;
      p_qp = sent_queue[0];
      sent_take = 1'b1;
    end else if (done_pending && !flush_busy && rel_room && other_ok[done_hold_qp[1:0]]) begin
      p_valid = 1'b1;
      p_kind = K_LAST;
      p_qp = done_hold_qp;
      done_take = 1'b1;
    end else if (lookup_pending && other_ok[lookup_hold_qp[1:0]]) begin
      p_valid = 1'b1;
      p_kind = K_LOOKUP;
      p_qp = lookup_hold_qp;
      lookup_take = 1'b1;
    end else if (sent_count != 5'd0 && other_ok[sent_queue[0][1:0]]) begin
      p_valid = 1'b1;
      p_kind = K_SENT;
      p_qp = sent_queue[0];
      sent_take = 1'b1;
    end else if (flush_active && !flush_in_flight && rel_room && other_ok[flush_qp[1:0]]) begin
      p_valid = 1'b1;
      p_kind = K_FLUSH;
      p_qp = flush_qp;
    end else if (sq_pending && rel_room && other_ok[sq_hold_qp[1:0]]) begin
      p_valid = 1'b1;
      p_kind = sq_hold_op ? K_FENCE : K_POST;
      p_qp = sq_hold_qp;
      sq_take = 1'b1;
    end else if (csr_pending && !(csr_hold_write && (flush_busy || done_ahead || (csr_hold_open && !rel_room)))
                 && other_ok[csr_hold_qp[1:0]]) begin
      p_valid = 1'b1;
      p_kind = K_CSR;
      p_qp = csr_hold_qp;
      csr_take = 1'b1;
    end
  end

  logic [1:0] p_bank;
  logic [7:0] p_addr;
  logic [3:0] p_bank_select;

  assign p_bank = p_qp[1:0];
  assign p_addr = p_qp[9:2];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      p_bank_select[bank] = p_valid && p_bank == 2'(bank);
    end
  end

  // Compares a cycle ahead. The event in the read stage is forwarded from the
  // result at the next edge. The event in the result stage writes its slot at
  // this edge, and any other copy of the QP sits in a buffer slot.
  logic                p_forward;
  logic                p_hit_valid;
  logic [WB_DEPTH-1:0] p_hit;

  always_comb begin
    p_forward = s_valid && s_qp == p_qp;
    p_hit = '0;
    if (r_valid && r_qp == p_qp) begin
      p_hit = r_slot;
    end else begin
      for (int slot = 0; slot < WB_DEPTH; slot++) begin
        p_hit[slot] = wb_valid[p_bank][slot] && wb_addr[p_bank][slot] == p_addr;
      end
    end
    p_hit_valid = p_hit != '0;
  end

  // read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
      s_bank_select <= '0;
      s_forward <= 1'b0;
    end else begin
      s_valid <= p_valid;
      s_bank_select <= p_bank_select;
      s_forward <= p_forward;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      s_slot_select[bank] <= p_bank == 2'(bank) ? p_hit : '0;
    end
    if (p_valid) begin
      s_kind <= p_kind;
      s_qp <= p_qp;
      s_hit_valid <= p_hit_valid;
      s_hit <= p_hit;
      s_entry <= alloc ? free_head : sq_hold_entry;
      s_open <= csr_hold_open;
      s_limits <= csr_hold_limits;
      s_release <= p_kind == K_LAST || p_kind == K_FLUSH || p_kind == K_POST || p_kind == K_FENCE
                   || (p_kind == K_CSR && csr_hold_write && csr_hold_open);
      s_stale <= p_kind == K_REQUEST ? req_flushed : done_hold_stale;
      case (p_kind)
        K_LAST: begin
          s_flag <= done_hold_last;
          s_good <= done_hold_good;
        end
        K_LOOKUP: begin
          s_flag <= lookup_hold_last;
          s_good <= 1'b1;
        end
        K_CSR: begin
          s_flag <= csr_hold_write;
          s_good <= 1'b1;
        end
        default: begin
          s_flag <= 1'b0;
          s_good <= 1'b1;
        end
      endcase
    end
    if (req_valid) begin
      s_request <= req_entry;
    end
  end

  // banks: event read, retire in an idle cycle, or the reset sweep
  logic        bank_ce [4];
  logic        bank_we [4];
  logic [7:0]  bank_addr [4];
  logic [63:0] bank_wdata [4];
  logic [63:0] bank_rdata [4];
  logic        retire [4];
  logic        retire_ready [4];
  logic [WB_DEPTH-1:0] retire_slot [4];
  logic [7:0]  retire_addr [4];
  logic [63:0] retire_data [4];

  // The retire slot comes from registers only. The slot that the result stage
  // writes at this edge is left out, so a rewrite is never lost.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      retire_slot[bank] = '0;
      for (int slot = WB_DEPTH - 1; slot >= 0; slot--) begin
        if (wb_valid[bank][slot] && !write_select[bank][slot]) begin
          retire_slot[bank] = '0;
          retire_slot[bank][slot] = 1'b1;
        end
      end
      retire_ready[bank] = retire_slot[bank] != '0;

      retire_addr[bank] = '0;
      retire_data[bank] = '0;
      for (int slot = 0; slot < WB_DEPTH; slot++) begin
        retire_addr[bank] = retire_addr[bank] | (wb_addr[bank][slot] & {8{retire_slot[bank][slot]}});
        retire_data[bank] = retire_data[bank] | (wb_data[bank][slot] & {64{retire_slot[bank][slot]}});
      end

      retire[bank] = retire_ready[bank] && !init_busy && !p_bank_select[bank];
      bank_ce[bank] = init_busy || retire_ready[bank] || p_bank_select[bank];
      bank_we[bank] = init_busy || retire[bank];
      bank_wdata[bank] = init_busy ? '0 : retire_data[bank];
      if (init_busy) begin
        bank_addr[bank] = sweep_index;
      end else if (p_bank_select[bank]) begin
        bank_addr[bank] = p_addr;
      end else begin
        bank_addr[bank] = retire_addr[bank];
      end
    end
  end

  sram_256x64 u_qp_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  sram_256x64 u_qp_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  sram_256x64 u_qp_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  sram_256x64 u_qp_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // word select from the bank or a slot, one-hot
  logic [63:0] read_word;

  always_comb begin
    read_word = '0;
    for (int bank = 0; bank < 4; bank++) begin
      read_word = read_word | (bank_rdata[bank] & {64{s_bank_select[bank] && !s_hit_valid}});
      for (int slot = 0; slot < WB_DEPTH; slot++) begin
        read_word = read_word | (wb_data[bank][slot] & {64{s_slot_select[bank][slot]}});
      end
    end
  end

  // Slot the result will write: the slot of the event ahead when forwarded,
  // else its hit, else the first free slot. Slots that retire at this edge or
  // the next are not counted as free.
  logic [WB_DEPTH-1:0] free_first [4];
  logic [WB_DEPTH-1:0] s_free;
  logic [WB_DEPTH-1:0] s_target;

  always_comb begin
    s_free = '0;
    for (int bank = 0; bank < 4; bank++) begin
      free_first[bank] = '0;
      for (int slot = WB_DEPTH - 1; slot >= 0; slot--) begin
        if (!wb_valid[bank][slot] && !write_select[bank][slot]) begin
          free_first[bank] = '0;
          free_first[bank][slot] = 1'b1;
        end
      end
      if (s_bank_select[bank]) begin
        s_free = s_free | free_first[bank];
      end
    end
    if (s_forward) begin
      s_target = r_slot;
    end else if (s_hit_valid) begin
      s_target = s_hit;
    end else begin
      s_target = s_free;
    end
  end

  // result stage
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
      r_bank_select <= '0;
      for (int bank = 0; bank < 4; bank++) begin
        write_select[bank] <= '0;
      end
    end else begin
      r_valid <= s_valid;
      r_bank_select <= s_bank_select;
      for (int bank = 0; bank < 4; bank++) begin
        write_select[bank] <= s_bank_select[bank] ? s_target : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_valid) begin
      r_kind <= s_kind;
      r_qp <= s_qp;
      r_flag <= s_flag;
      r_good <= s_good;
      r_stale <= s_stale;
      r_entry <= s_entry;
      r_open <= s_open;
      r_limits <= s_limits;
      r_slot <= s_target;
      r_release <= s_release;
    end
    r_request <= s_request;
  end

  // The event ahead writes its result at the edge this one enters the result
  // stage, so a forwarded event takes that result instead of the read word.
  always_ff @(posedge clk) begin
    word <= s_forward ? next_word : read_word;
  end

  // modify
  qp_word_t   csr_word;
  logic       head_advance;
  logic       match_advance;
  logic       accept;
  logic       event_valid;
  logic [3:0] event_code;
  logic [17:0] event_detail;
  logic       link;
  logic       grant;
  logic [7:0] grant_index;
  logic       lookup_hit;
  logic       flush_start;
  logic       flush_end;
  logic       close_flush;
  logic       qp_live;
  logic       last_live;
  logic       flush_looked_up;
  logic [7:0] head_next;
  logic [7:0] match_next;

  assign qp_live = word.valid && !word.error;
  assign last_live = qp_live && !r_stale;
  assign close_flush = r_flag && !r_open && word.valid && !word.error;
  assign flush_looked_up = flush_before_match && !(flush_match_valid && word.ort_head == flush_match_ptr);
  assign head_next = ort_next[word.ort_head];
  assign match_next = ort_next[word.match_ptr];

  // register access, kept apart from the list logic so csr_rdata stays short
  always_comb begin
    csr_word = word;
    if (r_flag) begin
      csr_word.ird_limit = r_limits[9:5];
      csr_word.ord_limit = r_limits[4:0];
      if (r_open && !word.valid) begin
        csr_word = '0;
        csr_word.valid = 1'b1;
        csr_word.ird_limit = r_limits[9:5];
        csr_word.ord_limit = r_limits[4:0];
        csr_word.late_count = word.late_count;
      end else if (!r_open && word.valid) begin
        csr_word.valid = 1'b0;
        csr_word.match_valid = 1'b0;
      end
    end
  end

  always_comb begin
    next_word = word;
    accept = 1'b0;
    event_valid = 1'b0;
    event_code = '0;
    event_detail = '0;
    rel_push = 1'b0;
    rel_push_kind = REL_GRANTED;
    link = 1'b0;
    grant = 1'b0;
    grant_index = r_entry;
    release_entry = 1'b0;
    release_index = word.ort_head;
    lookup_hit = 1'b0;
    flush_start = 1'b0;
    flush_end = 1'b0;
    head_advance = 1'b0;
    match_advance = 1'b0;

    if (r_valid) begin
      case (r_kind)
        // A request taken on rx_ before a close of its QP is dropped as if it met
        // the closed QP, because the QP may have been reopened since.
        K_REQUEST: begin
          if (!qp_live || r_stale) begin
            event_valid = 1'b1;
            event_code = EV_QP_STATE;
          end else if (word.inbound_count >= word.ird_limit) begin
            event_valid = 1'b1;
            event_code = EV_IRD;
          end else begin
            accept = 1'b1;
            next_word.inbound_count = word.inbound_count + 5'd1;
            next_word.msn = word.msn + 8'd1;
          end
        end

        K_SENT: begin
          if (word.inbound_count != 5'd0) begin
            next_word.inbound_count = word.inbound_count - 5'd1;
          end
        end

        K_POST: begin
          if (!qp_live) begin
            rel_push = 1'b1;
            rel_push_kind = REL_READ_FLUSHED;
            release_entry = 1'b1;
            release_index = r_entry;
          end else begin
            next_word.ort_tail = r_entry;
            if (word.list_valid) begin
              link = 1'b1;
            end else begin
              next_word.list_valid = 1'b1;
              next_word.ort_head = r_entry;
            end
            if (!word.match_valid) begin
              next_word.match_valid = 1'b1;
              next_word.match_ptr = r_entry;
            end
            if (word.granted_count < word.ord_limit) begin
              grant = 1'b1;
              next_word.granted_count = word.granted_count + 5'd1;
              rel_push = 1'b1;
              rel_push_kind = REL_GRANTED;
            end else begin
              // A QP has at most one waiting post, and it is always the tail
              next_word.post_waiting = 1'b1;
            end
          end
        end

        K_FENCE: begin
          if (!qp_live) begin
            rel_push = 1'b1;
            rel_push_kind = REL_FENCE_FLUSHED;
          end else if (word.granted_count == 5'd0 && !word.list_valid) begin
            rel_push = 1'b1;
            rel_push_kind = REL_FENCE;
          end else begin
            next_word.fence_pending = 1'b1;
          end
        end

        K_LOOKUP: begin
          lookup_hit = qp_live && word.match_valid && ort_granted[word.match_ptr];
          if (lookup_hit && r_flag) begin
            if (word.match_ptr == word.ort_tail) begin
              next_word.match_valid = 1'b0;
            end else begin
              match_advance = 1'b1;
            end
          end
        end

        // A read flushed after its last segment was looked up still sends its
        // response last, possibly after a reopen. The flush counts such reads
        // in late_count, and every event of the QP up to the last of them is
        // dropped here. A stale event, from a segment taken on rx_ before a
        // flush of its QP started, changes nothing else either.
        K_LAST: begin
          if (word.late_count != 4'd0) begin
            if (r_flag) begin
              next_word.late_count = word.late_count - 4'd1;
            end
          end else if (last_live && !r_good) begin
            next_word.error = 1'b1;
            next_word.match_valid = 1'b0;
            flush_start = 1'b1;
          end else if (last_live && r_flag && word.list_valid) begin
            release_entry = 1'b1;
            release_index = word.ort_head;
            if (ort_granted[word.ort_head]) begin
              next_word.granted_count = word.granted_count - 5'd1;
            end
            if (word.ort_head == word.ort_tail) begin
              next_word.list_valid = 1'b0;
              if (word.fence_pending) begin
                next_word.fence_pending = 1'b0;
                rel_push = 1'b1;
                rel_push_kind = REL_FENCE;
              end
            end else begin
              head_advance = 1'b1;
              if (word.post_waiting && word.granted_count - 5'd1 < word.ord_limit) begin
                next_word.post_waiting = 1'b0;
                next_word.granted_count = word.granted_count;
                grant = 1'b1;
                grant_index = word.ort_tail;
                rel_push = 1'b1;
                rel_push_kind = REL_GRANTED;
              end
            end
          end
        end

        K_FLUSH: begin
          if (word.list_valid) begin
            release_entry = 1'b1;
            release_index = word.ort_head;
            if (flush_looked_up && !flush_skip_head) begin
              next_word.late_count = word.late_count + 4'd1;
            end
            if (!ort_granted[word.ort_head]) begin
              next_word.post_waiting = 1'b0;
              rel_push = 1'b1;
              rel_push_kind = REL_READ_FLUSHED;
            end
            if (word.ort_head == word.ort_tail) begin
              next_word.list_valid = 1'b0;
            end else begin
              head_advance = 1'b1;
            end
          end else begin
            if (word.fence_pending) begin
              next_word.fence_pending = 1'b0;
              rel_push = 1'b1;
              rel_push_kind = REL_FENCE_FLUSHED;
            end
            next_word.granted_count = '0;
            next_word.match_valid = 1'b0;
            next_word.post_waiting = 1'b0;
            flush_end = 1'b1;
            event_valid = 1'b1;
            event_code = EV_FLUSH;
            event_detail = {9'd0, flush_freed};
          end
        end

        // A QP in error was flushed when it went there, so its close has
        // nothing to free. A write that leaves the QP open also grants a
        // waiting post that the new ORD allows, because a QP with no read
        // granted has no completion left to do it.
        K_CSR: begin
          next_word = csr_word;
          if (close_flush) begin
            flush_start = 1'b1;
          end else if (r_flag && r_open && qp_live && word.post_waiting && word.granted_count < r_limits[4:0]) begin
            next_word.post_waiting = 1'b0;
            next_word.granted_count = word.granted_count + 5'd1;
            grant = 1'b1;
            grant_index = word.ort_tail;
            rel_push = 1'b1;
            rel_push_kind = REL_GRANTED;
          end
        end

        default: begin
        end
      endcase
    end

    // Link reads go into the word last, so each sits one mux from the result.
    if (head_advance) begin
      next_word.ort_head = head_next;
    end
    if (match_advance) begin
      next_word.match_ptr = match_next;
    end
  end

  // write into the buffer, retire to the bank
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int bank = 0; bank < 4; bank++) begin
        wb_valid[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        wb_valid[bank] <= (wb_valid[bank] & ~(retire[bank] ? retire_slot[bank] : '0)) | write_select[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int slot = 0; slot < WB_DEPTH; slot++) begin
        if (write_select[bank][slot]) begin
          wb_addr[bank][slot] <= r_addr;
          wb_data[bank][slot] <= next_word;
        end
      end
    end
  end

  // links, granted bits and free list
  logic [7:0] alloc_next;

  assign alloc_next = ort_next[free_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < 256; index++) begin
        ort_next[index] <= 8'(index + 1);
        ort_granted[index] <= 1'b0;
      end
      free_head <= '0;
      free_count <= 9'd256;
    end else begin
      if (link) begin
        ort_next[word.ort_tail] <= r_entry;
      end
      if (grant) begin
        ort_granted[grant_index] <= 1'b1;
      end
      if (release_entry) begin
        ort_granted[release_index] <= 1'b0;
        ort_next[release_index] <= alloc ? alloc_next : free_head;
        free_head <= release_index;
      end else if (alloc) begin
        free_head <= alloc_next;
      end
      free_count <= free_count - {8'd0, alloc} + {8'd0, release_entry};
    end
  end

  // flush walk

  // A close of a QP in error or already closed starts no flush, but it still
  // sends flush_start. ort_match and rx_ingress then mark the QP's segments
  // that wait for their lookup, because those were taken on rx_ before the
  // close and a lookup after a reopen would check them against the new reads.
  logic close_write;

  assign close_write = r_valid && r_kind == K_CSR && r_flag && !r_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_start_valid <= 1'b0;
    end else begin
      flush_start_valid <= flush_start || close_write;
    end
  end

  assign flush_start_qp = flush_qp;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_active <= 1'b0;
      flush_qp <= '0;
      flush_freed <= '0;
    end else if (flush_start) begin
      flush_active <= 1'b1;
      flush_qp <= r_qp;
      flush_freed <= '0;
    end else if (close_write) begin
      flush_qp <= r_qp;
    end else if (flush_end) begin
      flush_active <= 1'b0;
    end else if (r_valid && r_kind == K_FLUSH && release_entry) begin
      flush_freed <= flush_freed + 9'd1;
    end
  end

  // Entries ahead of the match pointer have had their last segment looked up.
  // A bad response last that starts the flush is itself the head's event, so
  // the head is not counted as late.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_before_match <= 1'b0;
      flush_match_valid <= 1'b0;
      flush_match_ptr <= '0;
      flush_skip_head <= 1'b0;
    end else if (flush_start) begin
      flush_before_match <= 1'b1;
      flush_match_valid <= word.match_valid;
      flush_match_ptr <= word.match_ptr;
      flush_skip_head <= r_kind == K_LAST && r_flag;
    end else if (r_valid && r_kind == K_FLUSH && release_entry) begin
      flush_before_match <= flush_looked_up;
      flush_skip_head <= 1'b0;
    end
  end

  // release queue, head in entry 0 so the port is driven by flops
  assign rel_pop = sq_rel_valid && sq_rel_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_count <= '0;
      sq_rel_valid <= 1'b0;
    end else begin
      rel_count <= rel_count + {2'd0, rel_push} - {2'd0, rel_pop};
      sq_rel_valid <= (rel_count + {2'd0, rel_push} - {2'd0, rel_pop}) != 3'd0;
    end
  end

  // Reset so that sq_rel_kind is never unknown, even while sq_rel_valid is low
  always_ff @(posedge clk) begin
    for (int index = 0; index < REL_DEPTH; index++) begin
      if (rst) begin
        rel_qp_queue[index] <= '0;
        rel_kind_queue[index] <= '0;
      end else begin
        if (rel_pop && index < REL_DEPTH - 1) begin
          rel_qp_queue[index] <= rel_qp_queue[index + 1];
          rel_kind_queue[index] <= rel_kind_queue[index + 1];
        end
        if (rel_push && int'(rel_count) - int'(rel_pop) == index) begin
          rel_qp_queue[index] <= r_qp;
          rel_kind_queue[index] <= rel_push_kind;
        end
      end
    end
  end

  assign sq_rel_qp = rel_qp_queue[0];
  assign sq_rel_kind = rel_kind_queue[0];

  // A close is answered to csr at the end of its flush, so reg_ack follows it.
  // No other flush can start meanwhile, because QP_CONFIG writes and response
  // lasts wait while one is busy.
  logic close_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      close_wait <= 1'b0;
    end else if (r_valid && r_kind == K_CSR && close_flush) begin
      close_wait <= 1'b1;
    end else if (flush_end) begin
      close_wait <= 1'b0;
    end
  end

  // result outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      accept_valid <= 1'b0;
      ev_valid <= 1'b0;
      lookup_resp_valid <= 1'b0;
      csr_rdata_valid <= 1'b0;
      req_hold <= 1'b1;
      ort_full <= 1'b0;
    end else begin
      accept_valid <= accept;
      ev_valid <= event_valid;
      lookup_resp_valid <= r_valid && r_kind == K_LOOKUP;
      csr_rdata_valid <= (r_valid && r_kind == K_CSR && !close_flush) || (close_wait && flush_end);
      // Up to five requests are already in rx_ingress when req_hold is seen, so
      // it rises as soon as a bank holds more than one entry or pending event.
      req_hold <= init_busy
                  || bank_load[0] + {3'd0, p_bank_select[0]} > 4'(HOLD_LEVEL)
                  || bank_load[1] + {3'd0, p_bank_select[1]} > 4'(HOLD_LEVEL)
                  || bank_load[2] + {3'd0, p_bank_select[2]} > 4'(HOLD_LEVEL)
                  || bank_load[3] + {3'd0, p_bank_select[3]} > 4'(HOLD_LEVEL)
                  || sent_count >= 5'd2
                  || sent_old;
      ort_full <= (free_count - {8'd0, alloc} + {8'd0, release_entry}) == 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid && r_kind == K_REQUEST) begin
      accept_entry <= r_request;
    end
    if (event_valid) begin
      ev_data <= {event_code, r_qp, event_detail};
    end
    if (r_valid && r_kind == K_LOOKUP) begin
      lookup_resp_hit <= lookup_hit;
      lookup_resp_index <= lookup_hit ? word.match_ptr : {7'd0, qp_live};
    end
    if (r_valid && r_kind == K_CSR) begin
      csr_rdata <= csr_word;
    end
  end

endmodule
