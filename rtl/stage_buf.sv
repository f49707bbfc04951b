// Staging buffer for Read Response payload. It grants each FPDU all of its 8-beat blocks at
// once from a shared pool of 16 and sends the FPDU's host descriptor. Completions come back in
// descriptor order, are aligned into FPDU position and written into the FPDU's blocks, and
// tx_egress reads them back one beat per cycle. Beat i of block b sits in bank i[0] at word
// b*4 + i[2:1], so one write and one read run each cycle in opposite banks.
module stage_buf
  import sundress_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    init_busy,
  input  logic                    scan_en,

  input  logic [NUM_CONTEXTS-1:0] fpdu_req_valid,
  output logic [NUM_CONTEXTS-1:0] fpdu_req_ready,
  input  logic [NUM_CONTEXTS-1:0] alloc_free,
  input  logic [15:0]             fpdu_req_length [NUM_CONTEXTS],
  input  logic [31:0]             fpdu_req_src_stag [NUM_CONTEXTS],
  input  logic [63:0]             fpdu_req_src_to [NUM_CONTEXTS],
  output logic [NUM_CONTEXTS-1:0] fpdu_filled,

  output logic                    hrd_valid,
  input  logic                    hrd_ready,
  output logic [127:0]            hrd_data,

  input  logic                    hc_tvalid,
  output logic                    hc_tready,
  input  logic [511:0]            hc_tdata,
  // The descriptor places every byte, so tkeep is not needed.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]             hc_tkeep,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                    hc_tlast,
  input  logic [7:0]              hc_tuser,

  // one beat of a context's oldest FPDU per request, in order
  input  logic                    rd_valid,
  input  logic [CTX_BITS-1:0]     rd_ctx,
  input  logic                    rd_last,
  output logic                    rd_data_valid,
  output logic [511:0]            rd_data,

  output logic                    ev_valid,
  output logic [31:0]             ev_data
);

  localparam int SLOTS = 8;
  localparam int DESC_DEPTH = 16;
  localparam int WAITING_BLOCKS = 3;
  localparam int LIST_BITS = 5 * BLOCK_BITS;
  localparam int SKID_DEPTH = 3;

  typedef struct packed {
    logic                last;
    logic [CTX_BITS-1:0] ctx;
    logic                bank;
    logic [5:0]          addr;
    logic [1:0]          slot;
  } skid_entry_t;

  typedef struct packed {
    logic [7:0] tag;
    logic [5:0] shift;
    logic       skip;
    logic [5:0] beats;
  } pending_desc_t;

  // block pool
  logic [BLOCK_BITS-1:0] free_list [STAGE_BLOCKS];
  logic [BLOCK_BITS-1:0] free_read;
  logic [BLOCK_BITS-1:0] free_write;
  logic [4:0]            free_count;

  // blocks of each granted FPDU, by context and sequence
  logic [LIST_BITS:0]    blocks [NUM_CONTEXTS][SLOTS];
  logic                  start_odd;
  logic [4:0]            sequence_number [NUM_CONTEXTS];
  logic [4:0]            held [NUM_CONTEXTS];

  // grant
  logic [2:0]              need [NUM_CONTEXTS];
  logic [2:0]              need_even [NUM_CONTEXTS];
  logic [2:0]              need_odd [NUM_CONTEXTS];
  logic [5:0]              request_beats [NUM_CONTEXTS];
  logic [5:0]              request_shift [NUM_CONTEXTS];
  logic                    request_skip [NUM_CONTEXTS];
  logic [NUM_CONTEXTS-1:0] request_seen;
  logic [6:0]              waiting_held;
  logic [2:0]              waiting_room;
  logic                    waiting_pause;
  logic                    waiting_started;
  logic [NUM_CONTEXTS-1:0] free_before;
  logic [NUM_CONTEXTS-1:0] fits;
  logic                    free_asking;
  logic [NUM_CONTEXTS-1:0] after_last;
  logic                    grant;
  logic [CTX_BITS-1:0]     grant_index;
  logic [CTX_BITS-1:0]     last_grant;
  logic [2:0]              grant_blocks;
  logic [5:0]              grant_beats;
  logic [5:0]              grant_shift;
  logic                    grant_skip;
  logic [15:0]             grant_length;
  logic [31:0]             grant_stag;
  logic [63:0]             grant_to;
  logic [4:0]              grant_sequence;
  logic [LIST_BITS-1:0]    grant_list;
  hrd_desc_t               grant_desc;
  pending_desc_t           grant_pending;

  // descriptor output
  logic      hrd_spare_valid;
  hrd_desc_t hrd_spare;
  logic      hrd_take;

  // granted descriptors, entry 0 is the oldest
  pending_desc_t desc_queue [DESC_DEPTH];
  pending_desc_t desc_head;
  logic [4:0]    desc_count;
  logic          desc_pop;

  // descriptors taken on hrd_ and not yet completed
  logic [4:0]    taken_count;

  // aligned beats
  logic                align_valid;
  logic                align_ready;
  logic [511:0]        align_data;
  logic [CTX_BITS-1:0] align_ctx;
  logic [2:0]          align_slot;
  logic [5:0]          align_beat;
  logic                align_last;
  logic                align_stray;
  logic [BLOCK_BITS-1:0] align_block;
  logic [LIST_BITS:0]    align_list;
  logic [5:0]            align_place;

  // write skid, entry 0 is the oldest, its data in fixed slots
  skid_entry_t          skid [SKID_DEPTH];
  logic                 skid_last [SKID_DEPTH];
  logic [CTX_BITS-1:0]  skid_ctx [SKID_DEPTH];
  logic                 skid_bank [SKID_DEPTH];
  logic [1:0]           skid_slot [SKID_DEPTH];
  logic [5:0]           skid_addr [SKID_DEPTH];
  logic [511:0]         skid_data [SKID_DEPTH];
  logic                 skid_clk [SKID_DEPTH];
  logic [SKID_DEPTH-1:0] slot_used;
  logic [1:0]           free_first;
  logic [1:0]           skid_count;
  logic [SKID_DEPTH-1:0] skid_held_last;
  logic [SKID_DEPTH-1:0] skid_eligible;
  logic [SKID_DEPTH-1:0] same_context_last;
  logic                 hold_fill;
  logic                 release_fill;
  logic                 held_fill;
  logic [1:0]           held_fill_older;
  logic [CTX_BITS-1:0]  held_fill_ctx;
  logic                 skid_write;
  logic [1:0]           skid_write_index;
  logic [1:0]           skid_kept;
  logic                 written_last;
  logic [CTX_BITS-1:0]  written_ctx;
  logic                 written_bank;
  logic [5:0]           written_addr;
  skid_entry_t          skid_new;
  logic                 skid_push;

  // skid after each outcome of this cycle's write, for the data selects
  skid_entry_t           outcome_skid [SKID_DEPTH];
  logic [1:0]            outcome_kept;
  logic                  outcome_hold;
  logic                  outcome_release;
  logic                  outcome_held_fill;
  logic [SKID_DEPTH-1:0] outcome_held_last;
  logic [SKID_DEPTH-1:0] outcome_select [SKID_DEPTH + 1][2];
  logic [SKID_DEPTH-1:0] next_select [2];

  // read position of each context
  logic [2:0]            read_slot [NUM_CONTEXTS];
  logic [5:0]            read_beat [NUM_CONTEXTS];
  logic                  read_bank [NUM_CONTEXTS];
  logic [2:0]            next_slot [NUM_CONTEXTS];
  logic [5:0]            next_beat [NUM_CONTEXTS];
  logic [5:0]            rd_beat;
  logic [BLOCK_BITS-1:0] rd_block;
  logic [LIST_BITS:0]    rd_list;
  logic [5:0]            rd_place;
  logic                  rd_bank;
  logic                  rd_free;

  // macro ports
  logic         bank_ce [2];
  logic         bank_we [2];
  logic [5:0]   bank_addr [2];
  logic [SKID_DEPTH-1:0] bank_select [2];
  logic         bank_clk [2];
  logic [511:0] bank_wdata [2];
  logic         read_clk;
  logic [511:0] even_rdata;
  logic [511:0] odd_rdata;
  logic         read_valid_1;
  logic         read_valid_2;
  logic         read_bank_1;
  logic         read_bank_2;

  // Blocks needed (for an FPDU that starts in either bank), beats and alignment of each
  // request. They are registered, so a request is considered one cycle after it appears,
  // when its fields have been stable for a cycle. Payload byte k goes to FPDU byte 16 + k.
  always_ff @(posedge clk) begin
    for (int index = 0; index < NUM_CONTEXTS; index++) begin
      need_even[index] <= 3'(({1'b0, fpdu_req_length[index]} + 17'd527) >> 9);
      need_odd[index] <= 3'(({1'b0, fpdu_req_length[index]} + 17'd591) >> 9);
      request_beats[index] <= 6'(({1'b0, fpdu_req_length[index]} + 17'd79) >> 6);
      request_shift[index] <= 6'd16 - fpdu_req_src_to[index][5:0];
      request_skip[index] <= fpdu_req_src_to[index][5:0] > 6'd16;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= '0;
    end else begin
      request_seen <= fpdu_req_valid & ~fpdu_req_ready;
    end
  end

  // Blocks held by contexts still waiting for an older read, summed a cycle late to keep
  // the adder out of the grant path. A grant to such a context, or a context that starts
  // waiting, can make the sum stale, so no such grant follows in the next cycle. Nor does
  // one follow a grant to a free context, which drops its request for that cycle while it
  // works out its next FPDU and would otherwise let a waiting context in ahead of it.
  always_comb begin
    waiting_held = 7'd0;
    for (int index = 0; index < NUM_CONTEXTS; index++) begin
      if (!alloc_free[index]) begin
        waiting_held = waiting_held + {2'd0, held[index]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_room <= 3'(WAITING_BLOCKS);
      waiting_pause <= 1'b1;
      free_before <= '1;
    end else begin
      if (waiting_held < 7'(WAITING_BLOCKS)) begin
        waiting_room <= 3'(7'(WAITING_BLOCKS) - waiting_held);
      end else begin
        waiting_room <= 3'd0;
      end
      waiting_pause <= grant;
      free_before <= alloc_free;
    end
  end

  // A context still waiting for an older read of its QP gets blocks only while no other
  // context asks, because blocks it holds stay idle until that older read is sent.
  always_comb begin
    free_asking = (fpdu_req_valid & alloc_free) != '0;
    waiting_started = (free_before & ~alloc_free) != '0;
    for (int index = 0; index < NUM_CONTEXTS; index++) begin
      need[index] = start_odd ? need_odd[index] : need_even[index];
      fits[index] = fpdu_req_valid[index] && request_seen[index]
                    && ({2'd0, free_count} >= {4'd0, need[index]})
                    && (alloc_free[index]
                        || (!free_asking && !waiting_pause && !waiting_started
                            && need[index] <= waiting_room));
    end
  end

  // round robin, one grant per cycle, only with room for the descriptor
  always_comb begin
    for (int index = 0; index < NUM_CONTEXTS; index++) begin
      after_last[index] = CTX_BITS'(index) > last_grant;
    end
    grant = !hrd_spare_valid && (fits != '0);
    grant_index = '0;
    for (int index = NUM_CONTEXTS - 1; index >= 0; index--) begin
      if (fits[index]) begin
        grant_index = CTX_BITS'(index);
      end
    end
    for (int index = NUM_CONTEXTS - 1; index >= 0; index--) begin
      if (fits[index] && after_last[index]) begin
        grant_index = CTX_BITS'(index);
      end
    end
  end

  always_comb begin
    fpdu_req_ready = '0;
    grant_length = '0;
    grant_stag = '0;
    grant_to = '0;
    grant_sequence = '0;
    grant_blocks = '0;
    grant_beats = '0;
    grant_shift = '0;
    grant_skip = 1'b0;
    for (int index = 0; index < NUM_CONTEXTS; index++) begin
      if (CTX_BITS'(index) == grant_index) begin
        fpdu_req_ready[index] = grant;
        grant_length = fpdu_req_length[index];
        grant_stag = fpdu_req_src_stag[index];
        grant_to = fpdu_req_src_to[index];
        grant_sequence = sequence_number[index];
        grant_blocks = need[index];
        grant_beats = request_beats[index];
        grant_shift = request_shift[index];
        grant_skip = request_skip[index];
      end
    end
    for (int index = 0; index < 5; index++) begin
      grant_list[BLOCK_BITS * index +: BLOCK_BITS] = free_list[free_read + BLOCK_BITS'(index)];
    end
  end

  assign grant_desc.tag = {grant_index, grant_sequence};
  assign grant_desc.reserved = 8'd0;
  assign grant_desc.length = grant_length;
  assign grant_desc.stag = grant_stag;
  assign grant_desc.to = grant_to;

  assign grant_pending.tag = grant_desc.tag;
  assign grant_pending.shift = grant_shift;
  assign grant_pending.skip = grant_skip;
  assign grant_pending.beats = grant_beats;

  // free list
  always_ff @(posedge clk) begin
    if (rst) begin
      free_read <= '0;
      free_write <= '0;
      free_count <= 5'(STAGE_BLOCKS);
      for (int index = 0; index < STAGE_BLOCKS; index++) begin
        free_list[index] <= BLOCK_BITS'(index);
      end
    end else begin
      if (grant) begin
        free_read <= free_read + {1'b0, grant_blocks};
      end
      if (rd_free) begin
        free_list[free_write] <= rd_block;
        free_write <= free_write + 1'b1;
      end
      free_count <= free_count - (grant ? {2'd0, grant_blocks} : 5'd0) + {4'd0, rd_free};
    end
  end

  // per-context block lists and counts
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < NUM_CONTEXTS; index++) begin
        sequence_number[index] <= 5'd0;
        held[index] <= 5'd0;
      end
    end else begin
      for (int index = 0; index < NUM_CONTEXTS; index++) begin
        if (grant && CTX_BITS'(index) == grant_index) begin
          sequence_number[index] <= sequence_number[index] + 5'd1;
        end
        held[index] <= held[index]
                       + ((grant && CTX_BITS'(index) == grant_index) ? {2'd0, grant_blocks} : 5'd0)
                       - {4'd0, rd_free && rd_ctx == CTX_BITS'(index)};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < NUM_CONTEXTS; index++) begin
      if (grant && CTX_BITS'(index) == grant_index) begin
        blocks[index][grant_sequence[2:0]] <= {start_odd, grant_list};
      end
    end
  end

  // An FPDU with an odd number of beats flips the bank its successor starts in, so the
  // write stream keeps alternating banks across FPDUs. The successor then starts at beat 1
  // of its first block and can need one more block.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= '0;
      start_odd <= 1'b0;
    end else if (grant) begin
      last_grant <= grant_index;
      start_odd <= start_odd ^ grant_pending.beats[0];
    end
  end

  // host descriptors, registered with one spare
  assign hrd_take = hrd_valid && hrd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      hrd_valid <= 1'b0;
      hrd_spare_valid <= 1'b0;
    end else if (!hrd_valid || hrd_take) begin
      hrd_valid <= hrd_spare_valid || grant;
      hrd_spare_valid <= 1'b0;
    end else if (grant) begin
      hrd_spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!hrd_valid || hrd_take) begin
      hrd_data <= hrd_spare_valid ? hrd_spare : grant_desc;
    end else if (grant) begin
      hrd_spare <= grant_desc;
    end
  end

  // granted descriptors in issue order
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_count <= 5'd0;
    end else begin
      desc_count <= desc_count + {4'd0, grant} - {4'd0, desc_pop};
    end
  end

  // A descriptor is outstanding only from the edge that takes it on hrd_, not from its grant.
  // The aligner judges each completion by this count as it stood at the completion's own edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      taken_count <= 5'd0;
    end else if (hrd_take && !desc_pop) begin
      taken_count <= taken_count + 5'd1;
    end else if (!hrd_take && desc_pop) begin
      taken_count <= taken_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DESC_DEPTH; index++) begin
      if (desc_pop) begin
        if (grant && desc_count == 5'(index + 1)) begin
          desc_queue[index] <= grant_pending;
        end else if (index < DESC_DEPTH - 1) begin
          desc_queue[index] <= desc_queue[(index + 1) % DESC_DEPTH];
        end
      end else if (grant && desc_count == 5'(index)) begin
        desc_queue[index] <= grant_pending;
      end
    end
  end

  // completion aligner
  assign desc_head = desc_queue[0];

  stage_align u_align (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .init_busy   (init_busy),
    .hc_tvalid   (hc_tvalid),
    .hc_tready   (hc_tready),
    .hc_tdata    (hc_tdata),
    .hc_tlast    (hc_tlast),
    .hc_tuser    (hc_tuser),
    .desc_taken  (taken_count),
    .desc_tag    (desc_head.tag),
    .desc_shift  (desc_head.shift),
    .desc_skip   (desc_head.skip),
    .desc_beats  (desc_head.beats),
    .desc_pop    (desc_pop),
    .out_valid   (align_valid),
    .out_ready   (align_ready),
    .out_data    (align_data),
    .out_ctx     (align_ctx),
    .out_slot    (align_slot),
    .out_beat    (align_beat),
    .out_last    (align_last),
    .stray       (align_stray)
  );

  always_comb begin
    align_list = '0;
    for (int index = 0; index < NUM_CONTEXTS; index++) begin
      if (align_ctx == CTX_BITS'(index)) begin
        align_list = blocks[index][align_slot];
      end
    end
    align_place = align_beat + {5'd0, align_list[LIST_BITS]};
    align_block = align_list[BLOCK_BITS * align_place[5:3] +: BLOCK_BITS];
  end

  // read position of the requesting context
  always_comb begin
    rd_beat = '0;
    rd_list = '0;
    for (int index = 0; index < NUM_CONTEXTS; index++) begin
      if (rd_ctx == CTX_BITS'(index)) begin
        rd_beat = read_beat[index];
        rd_list = blocks[index][read_slot[index]];
      end
    end
    rd_place = rd_beat + {5'd0, rd_list[LIST_BITS]};
    rd_block = rd_list[BLOCK_BITS * rd_place[5:3] +: BLOCK_BITS];
  end

  always_comb begin
    rd_bank = 1'b0;
    for (int index = 0; index < NUM_CONTEXTS; index++) begin
      if (rd_ctx == CTX_BITS'(index)) begin
        rd_bank = read_bank[index];
      end
    end
  end
  assign rd_free = rd_valid && (rd_last || rd_place[2:0] == 3'd7);

  always_comb begin
    for (int index = 0; index < NUM_CONTEXTS; index++) begin
      next_slot[index] = read_slot[index];
      next_beat[index] = read_beat[index];
      if (rd_valid && rd_ctx == CTX_BITS'(index)) begin
        if (rd_last) begin
          next_slot[index] = read_slot[index] + 3'd1;
          next_beat[index] = 6'd0;
        end else begin
          next_beat[index] = read_beat[index] + 6'd1;
        end
      end
    end
  end

  // The bank of each context's next read is kept in a register, because the write side
  // needs it early in the cycle. It lags a new block list by a cycle, which is harmless
  // because an FPDU is read only after its data has come back from the host.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < NUM_CONTEXTS; index++) begin
        read_slot[index] <= 3'd0;
        read_beat[index] <= 6'd0;
        read_bank[index] <= 1'b0;
      end
    end else begin
      for (int index = 0; index < NUM_CONTEXTS; index++) begin
        read_slot[index] <= next_slot[index];
        read_beat[index] <= next_beat[index];
        read_bank[index] <= next_beat[index][0] ^ blocks[index][next_slot[index]][LIST_BITS];
      end
    end
  end

  for (genvar index = 0; index < SKID_DEPTH; index++) begin : g_skid_fields
    skid_entry_t entry;

    assign entry = skid[index];
    assign skid_last[index] = entry.last;
    assign skid_ctx[index] = entry.ctx;
    assign skid_bank[index] = entry.bank;
    assign skid_slot[index] = entry.slot;
    assign skid_addr[index] = entry.addr;
  end

  // Reads always win their bank. A write that meets the read bank waits in the skid, and an
  // entry behind it may go first when it is for the other bank. When that entry is the last
  // beat of an FPDU, its fpdu_filled is held until the entries ahead of it are written. We
  // hold one such pulse at a time and never two for one context.
  always_comb begin
    for (int index = 0; index < SKID_DEPTH; index++) begin
      same_context_last[index] = 1'b0;
      for (int older = 0; older < SKID_DEPTH; older++) begin
        if (older < index && skid_last[older] && skid_ctx[older] == skid_ctx[index]) begin
          same_context_last[index] = 1'b1;
        end
      end
      skid_held_last[index] = index != 0 && skid_last[index]
                              && (held_fill || same_context_last[index]);
      skid_eligible[index] = (2'(index) < skid_count) && !skid_held_last[index]
                             && !(rd_valid && rd_bank == skid_bank[index]);
    end
    skid_write = skid_eligible != '0;
    skid_write_index = '0;
    for (int index = SKID_DEPTH - 1; index >= 0; index--) begin
      if (skid_eligible[index]) begin
        skid_write_index = 2'(index);
      end
    end
    written_last = skid_last[0];
    written_ctx = skid_ctx[0];
    written_bank = skid_bank[0];
    written_addr = skid_addr[0];
    for (int index = 1; index < SKID_DEPTH; index++) begin
      if (skid_write_index == 2'(index)) begin
        written_last = skid_last[index];
        written_ctx = skid_ctx[index];
        written_bank = skid_bank[index];
        written_addr = skid_addr[index];
      end
    end
  end

  assign skid_kept = skid_count - {1'b0, skid_write};
  // The ready to the aligner ignores this cycle's write, so the read bank does not reach
  // back into the aligner and the completion input.
  assign align_ready = skid_count != 2'(SKID_DEPTH);
  assign skid_push = align_valid && align_ready;

  // A new beat goes to a data slot that is free at the start of the cycle.
  always_comb begin
    slot_used = '0;
    for (int index = 0; index < SKID_DEPTH; index++) begin
      if (2'(index) < skid_count) begin
        for (int slot = 0; slot < SKID_DEPTH; slot++) begin
          if (skid_slot[index] == 2'(slot)) begin
            slot_used[slot] = 1'b1;
          end
        end
      end
    end
    free_first = '0;
    for (int slot = SKID_DEPTH - 1; slot >= 0; slot--) begin
      if (!slot_used[slot]) begin
        free_first = 2'(slot);
      end
    end
  end

  assign skid_new = {align_last, align_ctx, align_place[0], align_block, align_place[2:1],
                     free_first};

  for (genvar slot = 0; slot < SKID_DEPTH; slot++) begin : g_skid_slot
    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (skid_push && free_first == 2'(slot)),
      .test_enable (scan_en),
      .gclk        (skid_clk[slot])
    );

    logic [511:0] data;

    always_ff @(posedge skid_clk[slot]) begin
      data <= align_data;
    end

    assign skid_data[slot] = data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_kept + {1'b0, skid_push};
    end
  end

  assign hold_fill = skid_write && written_last && skid_write_index != 2'd0;
  assign release_fill = held_fill && skid_write && skid_write_index < held_fill_older;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_fill <= 1'b0;
      held_fill_older <= 2'd0;
    end else if (hold_fill) begin
      held_fill <= 1'b1;
      held_fill_older <= skid_write_index;
      held_fill_ctx <= written_ctx;
    end else if (release_fill) begin
      held_fill <= held_fill_older != 2'd1;
      held_fill_older <= held_fill_older - 2'd1;
    end
  end

  // close the gap left by the written entry, then append
  always_ff @(posedge clk) begin
    for (int index = 0; index < SKID_DEPTH; index++) begin
      if (2'(index) < skid_kept) begin
        if (skid_write && 2'(index) >= skid_write_index && index < SKID_DEPTH - 1) begin
          skid[index] <= skid[(index + 1) % SKID_DEPTH];
        end
      end else if (2'(index) == skid_kept && skid_push) begin
        skid[index] <= skid_new;
      end
    end
  end

  // macro input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce[0] <= 1'b0;
      bank_ce[1] <= 1'b0;
      bank_we[0] <= 1'b0;
      bank_we[1] <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_ce[bank] <= (rd_valid && rd_bank == 1'(bank))
                         || (skid_write && written_bank == 1'(bank));
        bank_we[bank] <= skid_write && written_bank == 1'(bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (rd_valid && rd_bank == 1'(bank)) begin
        bank_addr[bank] <= {rd_block, rd_place[2:1]};
      end else if (skid_write && written_bank == 1'(bank)) begin
        bank_addr[bank] <= written_addr;
      end
    end
  end

  // A written bank takes its oldest entry that is not a held last beat, because the read
  // blocks only its own bank and every entry ahead of a write is valid. Failing that, the
  // youngest entry is the one. The data selects are registered one cycle ahead: for each
  // outcome of this cycle's write (0 for none, k for entry k-1) they are worked out from
  // the skid and held_fill as the edge will leave them, and the write picks one at the end.
  // So each 512-bit mux is driven from flops, and the read request meets only that pick.
  always_comb begin
    for (int outcome = 0; outcome <= SKID_DEPTH; outcome++) begin
      outcome_kept = skid_count - 2'(outcome != 0);
      for (int index = 0; index < SKID_DEPTH; index++) begin
        outcome_skid[index] = skid[index];
        if (2'(index) < outcome_kept) begin
          if (outcome != 0 && index >= outcome - 1 && index < SKID_DEPTH - 1) begin
            outcome_skid[index] = skid[(index + 1) % SKID_DEPTH];
          end
        end else if (2'(index) == outcome_kept && skid_push) begin
          outcome_skid[index] = skid_new;
        end
      end

      outcome_hold = 1'b0;
      outcome_release = 1'b0;
      if (outcome != 0) begin
        outcome_hold = skid_last[(outcome + SKID_DEPTH - 1) % SKID_DEPTH] && outcome != 1;
        outcome_release = held_fill && 2'(outcome - 1) < held_fill_older;
      end
      outcome_held_fill = held_fill;
      if (rst) begin
        outcome_held_fill = 1'b0;
      end else if (outcome_hold) begin
        outcome_held_fill = 1'b1;
      end else if (outcome_release) begin
        outcome_held_fill = held_fill_older != 2'd1;
      end

      for (int index = 0; index < SKID_DEPTH; index++) begin
        outcome_held_last[index] = 1'b0;
        if (index != 0 && outcome_skid[index].last) begin
          outcome_held_last[index] = outcome_held_fill;
          for (int older = 0; older < index; older++) begin
            if (outcome_skid[older].last && outcome_skid[older].ctx == outcome_skid[index].ctx) begin
              outcome_held_last[index] = 1'b1;
            end
          end
        end
      end

      for (int bank = 0; bank < 2; bank++) begin
        outcome_select[outcome][bank] = SKID_DEPTH'(1) << outcome_skid[SKID_DEPTH - 1].slot;
        for (int index = SKID_DEPTH - 2; index >= 0; index--) begin
          if (outcome_skid[index].bank == 1'(bank) && !outcome_held_last[index]) begin
            outcome_select[outcome][bank] = SKID_DEPTH'(1) << outcome_skid[index].slot;
          end
        end
      end
    end

    for (int bank = 0; bank < 2; bank++) begin
      next_select[bank] = outcome_select[0][bank];
      for (int index = 0; index < SKID_DEPTH; index++) begin
        if (skid_write && skid_write_index == 2'(index)) begin
          next_select[bank] = outcome_select[index + 1][bank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_select[bank] <= next_select[bank];
    end
  end

  // write data register of each bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_data
    logic [511:0] selected;
    logic [511:0] data;

    always_comb begin
      selected = '0;
      for (int slot = 0; slot < SKID_DEPTH; slot++) begin
        selected = selected | (skid_data[slot] & {512{bank_select[bank][slot]}});
      end
    end

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (skid_write && written_bank == 1'(bank)),
      .test_enable (scan_en),
      .gclk        (bank_clk[bank])
    );

    always_ff @(posedge bank_clk[bank]) begin
      data <= selected;
    end

    assign bank_wdata[bank] = data;
  end

  // the FPDU is complete once its last beat is written
  always_ff @(posedge clk) begin
    if (rst) begin
      fpdu_filled <= '0;
    end else begin
      for (int index = 0; index < NUM_CONTEXTS; index++) begin
        fpdu_filled[index] <= (skid_write && written_last && !hold_fill
                               && written_ctx == CTX_BITS'(index))
                              || (release_fill && held_fill_older == 2'd1
                                  && held_fill_ctx == CTX_BITS'(index));
      end
    end
  end

  sram_64x256 u_stage_even_low (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0][255:0]),
    .rdata (even_rdata[255:0])
  );

  sram_64x256 u_stage_even_high (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0][511:256]),
    .rdata (even_rdata[511:256])
  );

  sram_64x256 u_stage_odd_low (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1][255:0]),
    .rdata (odd_rdata[255:0])
  );

  sram_64x256 u_stage_odd_high (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1][511:256]),
    .rdata (odd_rdata[511:256])
  );

  // read data three cycles after rd_valid
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      read_valid_1 <= rd_valid;
      read_valid_2 <= read_valid_1;
      rd_data_valid <= read_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_1 <= rd_bank;
    read_bank_2 <= read_bank_1;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid_2),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= read_bank_2 ? odd_rdata : even_rdata;
  end

  // completion with a tag that is not the oldest outstanding
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= align_stray;
    end
  end

  assign ev_data = {EV_STRAY_COMPLETION, 28'd0};

endmodule
