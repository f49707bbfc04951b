-- Sundress-RRE ordering, message level

const
  QP_COUNT: 2;
  ENTRY_COUNT: 2;
  CONTEXT_COUNT: 2;
  IRD_LIMIT: 2;
  ORD_MAX: 2;
  OPS_PER_QP: 2;
  INBOUND_PER_QP: 3;
  SEG_DEPTH: 3;
  PL_DEPTH: 2;
  DONE_DEPTH: 2;
  IRQ_DEPTH: 4;
  LATE_MAX: 15;

type
  qp_t: scalarset(QP_COUNT);
  entry_t: 0..ENTRY_COUNT-1;
  entry_count_t: 0..ENTRY_COUNT;
  ctx_t: 0..CONTEXT_COUNT-1;
  op_t: 0..OPS_PER_QP-1;
  op_count_t: 0..OPS_PER_QP;
  inb_t: 0..INBOUND_PER_QP-1;
  inb_count_t: 0..INBOUND_PER_QP;
  ord_t: 1..ORD_MAX;
  count_t: 0..IRD_LIMIT;
  late_t: 0..LATE_MAX;
  kind_t: enum {GRANTED, FENCE_RELEASED, READ_FLUSHED, FENCE_FLUSHED};
  op_state_t: enum {OP_IDLE, OP_QUEUED, OP_POSTED, OP_RELEASED, OP_PLACED,
                    OP_COMPLETE, OP_FLUSHED};

  op_rec: record
    is_read: boolean;
    state: op_state_t;
    before_reopen: boolean;
  end;

  word_rec: record
    valid: boolean;
    in_error: boolean;
    fence_pending: boolean;
    waiting: boolean;
    ord_limit: ord_t;
    inbound_count: count_t;
    granted_count: entry_count_t;
    list_valid: boolean;
    head: entry_t;
    tail: entry_t;
    match_valid: boolean;
    match_ptr: entry_t;
    late_count: late_t;
  end;

  entry_rec: record
    used: boolean;
    qp: qp_t;
    op: op_t;
    granted: boolean;
    next: entry_t;
  end;

  sq_msg: record
    qp: qp_t;
    op: op_t;
  end;

  rel_msg: record
    qp: qp_t;
    kind: kind_t;
  end;

  -- flushed and stale are the block's marks. before_close records that the
  -- FPDU was taken on rx_ before a close of its QP, for the check alone.
  seg_msg: record
    op: op_t;
    last: boolean;
    bad: boolean;
    flushed: boolean;
    before_close: boolean;
  end;

  pl_msg: record
    qp: qp_t;
    op: op_t;
    last: boolean;
    found: boolean;
    live: boolean;
    good: boolean;
    corrupt: boolean;
    late: boolean;
    before_open: boolean;
    stale: boolean;
    before_close: boolean;
  end;

  inb_msg: record
    read: inb_t;
    flushed: boolean;
    before_close: boolean;
  end;

  irq_msg: record
    qp: qp_t;
    read: inb_t;
  end;

  ctx_rec: record
    active: boolean;
    qp: qp_t;
    read: inb_t;
    wait_valid: boolean;
    wait_index: ctx_t;
  end;

var
  requester_on: boolean;
  responder_on: boolean;
  word: array [qp_t] of word_rec;
  entry: array [entry_t] of entry_rec;
  flush_active: boolean;
  flush_qp: qp_t;
  flush_before_match: boolean;
  flush_match_valid: boolean;
  flush_match_ptr: entry_t;
  flush_skip_head: boolean;

  -- send queue engine
  ops: array [qp_t] of array [op_t] of op_rec;
  sq_next: array [qp_t] of op_count_t;
  sq_fifo: array [0..QP_COUNT-1] of sq_msg;
  sq_count: 0..QP_COUNT;
  rel_fifo: array [0..QP_COUNT-1] of rel_msg;
  rel_count: 0..QP_COUNT;

  -- requester side network, placement
  net_fifo: array [qp_t] of array [0..ENTRY_COUNT-1] of op_t;
  net_count: array [qp_t] of 0..ENTRY_COUNT;
  seg_fifo: array [qp_t] of array [0..SEG_DEPTH-1] of seg_msg;
  seg_count: array [qp_t] of 0..SEG_DEPTH;
  pl_fifo: array [0..PL_DEPTH-1] of pl_msg;
  pl_count: 0..PL_DEPTH;
  done_fifo: array [0..DONE_DEPTH-1] of pl_msg;
  done_count: 0..DONE_DEPTH;
  corrupt_left: 0..1;
  close_left: 0..1;
  open_left: 0..1;
  stale_hit: array [qp_t] of boolean;
  stale_acted: array [qp_t] of boolean;

  -- responder side
  peer_issued: array [qp_t] of inb_count_t;
  peer_outstanding: array [qp_t] of count_t;
  inb_fifo: array [qp_t] of array [0..IRD_LIMIT-1] of inb_msg;
  inb_count: array [qp_t] of 0..IRD_LIMIT;
  irq_fifo: array [0..IRQ_DEPTH-1] of irq_msg;
  irq_count: 0..IRQ_DEPTH;
  ctx: array [ctx_t] of ctx_rec;
  resp_next: array [qp_t] of inb_count_t;
  sent_fifo: array [0..CONTEXT_COUNT-1] of qp_t;
  sent_count: 0..CONTEXT_COUNT;

-- functions

function free_entries(): entry_count_t;
var n: entry_count_t;
begin
  n := 0;
  for e: entry_t do
    if !entry[e].used then
      n := n + 1;
    end;
  end;
  return n;
end;

function granted_entries(q: qp_t): entry_count_t;
var n: entry_count_t;
begin
  n := 0;
  for e: entry_t do
    if entry[e].used & entry[e].qp = q & entry[e].granted then
      n := n + 1;
    end;
  end;
  return n;
end;

function waiting_op(q: qp_t): op_t;
begin
  assert sq_next[q] > 0 "release with nothing posted";
  return sq_next[q] - 1;
end;

procedure send_release(q: qp_t; k: kind_t);
begin
  assert rel_count < QP_COUNT "release queue overflow";
  rel_fifo[rel_count].qp := q;
  rel_fifo[rel_count].kind := k;
  rel_count := rel_count + 1;
end;

-- A kind 1 release is only correct once every earlier read of the same open
-- reached placement.
procedure release_fence(q: qp_t);
var f: op_t;
begin
  f := waiting_op(q);
  for o: op_t do
    if o < f & ops[q][o].is_read & !ops[q][o].before_reopen then
      assert ops[q][o].state = OP_PLACED | ops[q][o].state = OP_COMPLETE
        "fence released before an earlier read reached placement";
    end;
  end;
  send_release(q, FENCE_RELEASED);
end;

procedure grant_entry(q: qp_t; e: entry_t);
begin
  assert entry[e].used & entry[e].qp = q & !entry[e].granted "grant of a foreign entry";
  assert entry[e].op = waiting_op(q) "grant does not match the waiting post";
  entry[e].granted := true;
  word[q].granted_count := word[q].granted_count + 1;
  send_release(q, GRANTED);
end;

procedure free_entry(e: entry_t);
begin
  entry[e].used := false;
  undefine entry[e].qp;
  undefine entry[e].op;
  undefine entry[e].granted;
  undefine entry[e].next;
end;

procedure clear_list(q: qp_t);
begin
  word[q].list_valid := false;
  undefine word[q].head;
  undefine word[q].tail;
end;

procedure clear_match(q: qp_t);
begin
  word[q].match_valid := false;
  undefine word[q].match_ptr;
end;

-- A response last carries the read_last flag only for a last segment whose
-- lookup found its read.
function event_flag(m: pl_msg): boolean;
begin
  return m.found & m.last;
end;

-- A missed segment raises a response last when its CRC failed or when its
-- lookup found the QP open and not in error (a stray). A miss on a closed or
-- error QP belongs to a flushed read and raises none.
function raises_event(m: pl_msg): boolean;
begin
  return (m.found & (m.last | !m.good)) | (!m.found & (m.corrupt | m.live));
end;

function late_events(q: qp_t): late_t;
var n: late_t;
begin
  n := 0;
  for i: 0..PL_DEPTH-1 do
    if i < pl_count & pl_fifo[i].qp = q & pl_fifo[i].late then
      n := n + 1;
    end;
  end;
  for i: 0..DONE_DEPTH-1 do
    if i < done_count & done_fifo[i].qp = q & done_fifo[i].late then
      n := n + 1;
    end;
  end;
  return n;
end;

-- The walk counts late reads from the head up to the match pointer as it
-- stood here. Flagged events of the QP still in flight are marked late for
-- the late_count check.
procedure start_flush(q: qp_t; skip_head: boolean);
begin
  flush_active := true;
  flush_qp := q;
  flush_before_match := true;
  flush_match_valid := word[q].match_valid;
  if word[q].match_valid then
    flush_match_ptr := word[q].match_ptr;
  else
    undefine flush_match_ptr;
  end;
  flush_skip_head := skip_head;
  clear_match(q);
  for i: 0..PL_DEPTH-1 do
    if i < pl_count & pl_fifo[i].qp = q & raises_event(pl_fifo[i])
       & event_flag(pl_fifo[i]) then
      pl_fifo[i].late := true;
    end;
  end;
  for i: 0..DONE_DEPTH-1 do
    if i < done_count & done_fifo[i].qp = q & event_flag(done_fifo[i]) then
      done_fifo[i].late := true;
    end;
  end;
end;

-- flush_start_valid marks every FPDU of the QP that the block holds: a
-- segment waiting for its lookup, the completion owed for a segment past it,
-- and a Read Request not yet processed.
procedure mark_flushed(q: qp_t);
begin
  for i: 0..SEG_DEPTH-1 do
    if i < seg_count[q] then
      seg_fifo[q][i].flushed := true;
    end;
  end;
  for i: 0..PL_DEPTH-1 do
    if i < pl_count & pl_fifo[i].qp = q then
      pl_fifo[i].stale := true;
    end;
  end;
  for i: 0..DONE_DEPTH-1 do
    if i < done_count & done_fifo[i].qp = q then
      done_fifo[i].stale := true;
    end;
  end;
  for i: 0..IRD_LIMIT-1 do
    if i < inb_count[q] then
      inb_fifo[q][i].flushed := true;
    end;
  end;
end;

procedure note_close(q: qp_t);
begin
  for i: 0..SEG_DEPTH-1 do
    if i < seg_count[q] then
      seg_fifo[q][i].before_close := true;
    end;
  end;
  for i: 0..PL_DEPTH-1 do
    if i < pl_count & pl_fifo[i].qp = q then
      pl_fifo[i].before_close := true;
    end;
  end;
  for i: 0..DONE_DEPTH-1 do
    if i < done_count & done_fifo[i].qp = q then
      done_fifo[i].before_close := true;
    end;
  end;
  for i: 0..IRD_LIMIT-1 do
    if i < inb_count[q] then
      inb_fifo[q][i].before_close := true;
    end;
  end;
end;

procedure push_done(m: pl_msg);
begin
  assert done_count < DONE_DEPTH "done queue overflow";
  done_fifo[done_count] := m;
  done_count := done_count + 1;
end;

procedure pop_sq();
begin
  for i: 0..QP_COUNT-2 do
    sq_fifo[i] := sq_fifo[i+1];
  end;
  undefine sq_fifo[QP_COUNT-1];
  sq_count := sq_count - 1;
end;

procedure pop_rel();
begin
  for i: 0..QP_COUNT-2 do
    rel_fifo[i] := rel_fifo[i+1];
  end;
  undefine rel_fifo[QP_COUNT-1];
  rel_count := rel_count - 1;
end;

procedure pop_pl();
begin
  for i: 0..PL_DEPTH-2 do
    pl_fifo[i] := pl_fifo[i+1];
  end;
  undefine pl_fifo[PL_DEPTH-1];
  pl_count := pl_count - 1;
end;

procedure pop_done();
begin
  for i: 0..DONE_DEPTH-2 do
    done_fifo[i] := done_fifo[i+1];
  end;
  undefine done_fifo[DONE_DEPTH-1];
  done_count := done_count - 1;
end;

procedure pop_irq();
begin
  for i: 0..IRQ_DEPTH-2 do
    irq_fifo[i] := irq_fifo[i+1];
  end;
  undefine irq_fifo[IRQ_DEPTH-1];
  irq_count := irq_count - 1;
end;

procedure pop_sent();
begin
  for i: 0..CONTEXT_COUNT-2 do
    if i + 1 < sent_count then
      sent_fifo[i] := sent_fifo[i+1];
    end;
  end;
  undefine sent_fifo[sent_count-1];
  sent_count := sent_count - 1;
end;

function quiet(): boolean;
begin
  if sq_count != 0 | rel_count != 0 | pl_count != 0 | done_count != 0
     | irq_count != 0 | sent_count != 0 | flush_active then
    return false;
  end;
  for c: ctx_t do
    if ctx[c].active then
      return false;
    end;
  end;
  for q: qp_t do
    if net_count[q] != 0 | seg_count[q] != 0 | inb_count[q] != 0 then
      return false;
    end;
    for o: op_t do
      if ops[q][o].state = OP_QUEUED | ops[q][o].state = OP_POSTED then
        return false;
      end;
    end;
    if requester_on & sq_next[q] != OPS_PER_QP then
      return false;
    end;
    if responder_on & word[q].valid & peer_issued[q] != INBOUND_PER_QP
       & peer_outstanding[q] < IRD_LIMIT then
      return false;
    end;
  end;
  return true;
end;

-- start

-- The two sides share only the valid and error bits of the QP word, so each
-- run checks one side against a close at any time.
ruleset ord_a: ord_t; ord_b: ord_t; side: boolean do
startstate "configure"
  var first: boolean;
  begin
    requester_on := side;
    responder_on := !side;
    first := true;
    for q: qp_t do
      word[q].valid := true;
      word[q].in_error := false;
      word[q].fence_pending := false;
      word[q].waiting := false;
      word[q].ord_limit := (first ? ord_a : ord_b);
      first := false;
      word[q].inbound_count := 0;
      word[q].granted_count := 0;
      word[q].list_valid := false;
      undefine word[q].head;
      undefine word[q].tail;
      word[q].match_valid := false;
      undefine word[q].match_ptr;
      word[q].late_count := 0;
      stale_hit[q] := false;
      stale_acted[q] := false;
      for o: op_t do
        undefine ops[q][o].is_read;
        ops[q][o].state := OP_IDLE;
        undefine ops[q][o].before_reopen;
      end;
      sq_next[q] := 0;
      undefine net_fifo[q];
      net_count[q] := 0;
      undefine seg_fifo[q];
      seg_count[q] := 0;
      peer_issued[q] := 0;
      peer_outstanding[q] := 0;
      undefine inb_fifo[q];
      inb_count[q] := 0;
      resp_next[q] := 0;
    end;
    for e: entry_t do
      free_entry(e);
    end;
    flush_active := false;
    undefine flush_qp;
    undefine flush_before_match;
    undefine flush_match_valid;
    undefine flush_match_ptr;
    undefine flush_skip_head;
    undefine sq_fifo;
    sq_count := 0;
    undefine rel_fifo;
    rel_count := 0;
    undefine pl_fifo;
    pl_count := 0;
    undefine done_fifo;
    done_count := 0;
    corrupt_left := 1;
    close_left := 1;
    open_left := 1;
    undefine irq_fifo;
    irq_count := 0;
    for c: ctx_t do
      ctx[c].active := false;
      undefine ctx[c].qp;
      undefine ctx[c].read;
      ctx[c].wait_valid := false;
      undefine ctx[c].wait_index;
    end;
    undefine sent_fifo;
    sent_count := 0;
  end;
end;

-- send queue engine: one post or fence waiting per QP

ruleset q: qp_t; read: boolean do
  rule "sq issues"
    requester_on & sq_next[q] < OPS_PER_QP
    & (sq_next[q] = 0 | (ops[q][sq_next[q]-1].state != OP_QUEUED
                         & ops[q][sq_next[q]-1].state != OP_POSTED))
  ==>
  begin
    ops[q][sq_next[q]].is_read := read;
    ops[q][sq_next[q]].state := OP_QUEUED;
    ops[q][sq_next[q]].before_reopen := false;
    sq_fifo[sq_count].qp := q;
    sq_fifo[sq_count].op := sq_next[q];
    sq_count := sq_count + 1;
    sq_next[q] := sq_next[q] + 1;
  end;
end;

rule "sq takes release"
  rel_count > 0
==>
var q: qp_t;
var o: op_t;
begin
  q := rel_fifo[0].qp;
  o := waiting_op(q);
  if ops[q][o].state != OP_POSTED then
    error "release for a QP with nothing waiting";
  end;
  switch rel_fifo[0].kind
  case GRANTED:
    if !ops[q][o].is_read then
      error "read grant answers a fence";
    end;
    ops[q][o].state := OP_RELEASED;
    assert net_count[q] < ENTRY_COUNT "network queue overflow";
    net_fifo[q][net_count[q]] := o;
    net_count[q] := net_count[q] + 1;
  case READ_FLUSHED:
    if !ops[q][o].is_read then
      error "read flush answers a fence";
    end;
    ops[q][o].state := OP_FLUSHED;
  case FENCE_RELEASED:
    if ops[q][o].is_read then
      error "fence release answers a read";
    end;
    ops[q][o].state := OP_COMPLETE;
  case FENCE_FLUSHED:
    if ops[q][o].is_read then
      error "fence flush answers a read";
    end;
    ops[q][o].state := OP_FLUSHED;
  end;
  pop_rel();
end;

-- ordering engine: post or fence, taken only while a free entry exists

rule "ord takes post"
  sq_count > 0 & free_entries() > 0 & rel_count < QP_COUNT
==>
var q: qp_t;
var o: op_t;
var e: entry_t;
begin
  q := sq_fifo[0].qp;
  o := sq_fifo[0].op;
  assert ops[q][o].state = OP_QUEUED "post in a bad state";
  ops[q][o].state := OP_POSTED;
  pop_sq();
  if ops[q][o].is_read then
    if !word[q].valid | word[q].in_error then
      send_release(q, READ_FLUSHED);
    else
      assert !word[q].waiting "second waiting post on one QP";
      e := 0;
      for i: entry_t do
        if !entry[i].used then
          e := i;
        end;
      end;
      entry[e].used := true;
      entry[e].qp := q;
      entry[e].op := o;
      entry[e].granted := false;
      if word[q].list_valid then
        entry[word[q].tail].next := e;
        word[q].tail := e;
      else
        word[q].list_valid := true;
        word[q].head := e;
        word[q].tail := e;
      end;
      if !word[q].match_valid then
        word[q].match_valid := true;
        word[q].match_ptr := e;
      end;
      if word[q].granted_count < word[q].ord_limit then
        grant_entry(q, e);
      else
        word[q].waiting := true;
      end;
    end;
  else
    if !word[q].valid | word[q].in_error then
      send_release(q, FENCE_FLUSHED);
    elsif word[q].granted_count = 0 & !word[q].list_valid then
      release_fence(q);
    else
      word[q].fence_pending := true;
    end;
  end;
end;

-- peer responder: one or two segments per read, in order per QP; a
-- one-segment read stands for the zero-length case too

ruleset q: qp_t; two: boolean; corrupt: boolean do
  rule "peer answers read"
    net_count[q] > 0 & seg_count[q] + (two ? 2 : 1) <= SEG_DEPTH
    & (!corrupt | corrupt_left > 0)
  ==>
  var o: op_t;
  begin
    o := net_fifo[q][0];
    for i: 0..ENTRY_COUNT-2 do
      if i + 1 < net_count[q] then
        net_fifo[q][i] := net_fifo[q][i+1];
      end;
    end;
    undefine net_fifo[q][net_count[q]-1];
    net_count[q] := net_count[q] - 1;
    if corrupt then
      corrupt_left := 0;
    end;
    if two then
      seg_fifo[q][seg_count[q]].op := o;
      seg_fifo[q][seg_count[q]].last := false;
      seg_fifo[q][seg_count[q]].bad := corrupt;
      seg_fifo[q][seg_count[q]].flushed := false;
      seg_fifo[q][seg_count[q]].before_close := false;
      seg_count[q] := seg_count[q] + 1;
      seg_fifo[q][seg_count[q]].op := o;
      seg_fifo[q][seg_count[q]].last := true;
      seg_fifo[q][seg_count[q]].bad := false;
      seg_fifo[q][seg_count[q]].flushed := false;
      seg_fifo[q][seg_count[q]].before_close := false;
      seg_count[q] := seg_count[q] + 1;
    else
      seg_fifo[q][seg_count[q]].op := o;
      seg_fifo[q][seg_count[q]].last := true;
      seg_fifo[q][seg_count[q]].bad := corrupt;
      seg_fifo[q][seg_count[q]].flushed := false;
      seg_fifo[q][seg_count[q]].before_close := false;
      seg_count[q] := seg_count[q] + 1;
    end;
  end;
end;

-- segment lookup through the match pointer

ruleset q: qp_t do
  rule "ord looks up segment"
    seg_count[q] > 0 & pl_count < PL_DEPTH
  ==>
  var s: seg_msg;
  var live: boolean;
  var found: boolean;
  var pass: boolean;
  var old_read: boolean;
  var m: entry_t;
  begin
    s := seg_fifo[q][0];
    for i: 0..SEG_DEPTH-2 do
      seg_fifo[q][i] := seg_fifo[q][i+1];
    end;
    undefine seg_fifo[q][SEG_DEPTH-1];
    seg_count[q] := seg_count[q] - 1;

    -- A flushed segment gets no lookup and ends as if it had found the QP
    -- closed, because the QP may have been reopened since.
    live := word[q].valid & !word[q].in_error & !s.flushed;
    old_read := ops[q][s.op].before_reopen;
    found := live & word[q].match_valid;
    if found then
      found := entry[word[q].match_ptr].granted;
    end;
    pass := false;
    if found then
      m := word[q].match_ptr;
      pass := entry[m].op = s.op;
      -- A segment of a flushed read taken on rx_ after the close can reach
      -- the lookup after the reopen. It fails the STag compare, and the QP's
      -- own reads may then miss.
      if old_read then
        stale_hit[q] := true;
      elsif !pass & !stale_hit[q] then
        error "segment checked against the wrong entry";
      end;
      if s.last then
        if m = word[q].tail then
          clear_match(q);
        else
          word[q].match_ptr := entry[m].next;
        end;
      end;
    elsif live & !old_read & !stale_hit[q] then
      error "response on a good QP found no outstanding read";
    end;

    pl_fifo[pl_count].qp := q;
    pl_fifo[pl_count].op := s.op;
    pl_fifo[pl_count].last := s.last;
    pl_fifo[pl_count].found := found;
    pl_fifo[pl_count].live := live;
    pl_fifo[pl_count].good := found & pass & !s.bad;
    pl_fifo[pl_count].corrupt := s.bad;
    pl_fifo[pl_count].late := false;
    pl_fifo[pl_count].before_open := false;
    pl_fifo[pl_count].stale := s.flushed;
    pl_fifo[pl_count].before_close := s.before_close;
    pl_count := pl_count + 1;
  end;
end;

-- placement handshake of a segment's last beat raises response last

rule "placement takes segment"
  pl_count > 0 & done_count < DONE_DEPTH
==>
var m: pl_msg;
begin
  m := pl_fifo[0];
  pop_pl();
  if m.last & m.good then
    assert ops[m.qp][m.op].state = OP_RELEASED "placed a read that was not sent";
    ops[m.qp][m.op].state := OP_PLACED;
  end;
  if raises_event(m) then
    push_done(m);
  end;
end;

rule "ord takes response last"
  done_count > 0 & !flush_active & rel_count < QP_COUNT
==>
var m: pl_msg;
var q: qp_t;
var h: entry_t;
var live: boolean;
var flag: boolean;
begin
  m := done_fifo[0];
  pop_done();
  q := m.qp;
  live := word[q].valid & !word[q].in_error;
  flag := event_flag(m);
  if word[q].late_count != 0 then
    if flag then
      word[q].late_count := word[q].late_count - 1;
    end;
  elsif m.stale then
    -- taken on rx_ before a flush of its QP started, so it changes nothing
  elsif live & !m.good then
    if m.before_close then
      stale_acted[q] := true;
    end;
    if m.before_open then
      error "completion taken before the open acts on the reopened QP";
    end;
    if !m.live & !m.corrupt then
      error "segment of a flushed read moves the reopened QP to error";
    end;
    word[q].in_error := true;
    start_flush(q, flag);
    mark_flushed(q);
  elsif live & flag & word[q].list_valid then
    if m.before_close then
      stale_acted[q] := true;
    end;
    if ops[q][m.op].before_reopen | m.before_open then
      error "response last of a flushed read acts on the reopened QP";
    end;
    h := word[q].head;
    if entry[h].op != m.op then
      error "response last pops the wrong entry";
    end;
    assert entry[h].granted "pop of an ungranted entry";
    ops[q][m.op].state := OP_COMPLETE;
    word[q].granted_count := word[q].granted_count - 1;
    if h = word[q].tail then
      clear_list(q);
    else
      word[q].head := entry[h].next;
    end;
    free_entry(h);
    if !word[q].list_valid then
      if word[q].fence_pending then
        word[q].fence_pending := false;
        release_fence(q);
      end;
    elsif word[q].waiting & word[q].granted_count < word[q].ord_limit then
      word[q].waiting := false;
      grant_entry(q, word[q].tail);
    end;
  elsif live & !ops[q][m.op].before_reopen then
    error "response last on an empty list";
  end;
end;

-- close and open from csr, each after the completions already taken on pl_

ruleset q: qp_t do
  rule "csr closes QP"
    close_left > 0 & word[q].valid & !flush_active & done_count = 0
  ==>
  begin
    close_left := 0;
    note_close(q);
    word[q].valid := false;
    -- a QP in error was flushed when it went there, but its FPDUs are marked
    if !word[q].in_error then
      start_flush(q, false);
    end;
    mark_flushed(q);
  end;

  -- Software reopens a QP only once inbound_count is zero. The peer of the
  -- reopened QP is a new one, with no read outstanding.
  rule "csr opens QP"
    open_left > 0 & !word[q].valid & !flush_active & done_count = 0
    & word[q].inbound_count = 0
  ==>
  begin
    -- late_count is kept, because late events of the closed QP can still arrive
    open_left := 0;
    peer_outstanding[q] := 0;
    resp_next[q] := peer_issued[q];
    for i: 0..DONE_DEPTH-1 do
      if i < done_count & done_fifo[i].qp = q then
        done_fifo[i].before_open := true;
      end;
    end;
    word[q].valid := true;
    word[q].in_error := false;
    for o: op_t do
      if ops[q][o].state != OP_IDLE & ops[q][o].state != OP_QUEUED then
        ops[q][o].before_reopen := true;
      end;
    end;
  end;
end;

-- flush walk, one entry per step

rule "ord flush step"
  flush_active & rel_count < QP_COUNT
==>
var q: qp_t;
var h: entry_t;
var looked_up: boolean;
begin
  q := flush_qp;
  if word[q].list_valid then
    h := word[q].head;
    -- late reads, head up to the match pointer
    looked_up := flush_before_match & !(flush_match_valid & h = flush_match_ptr);
    if looked_up & !flush_skip_head then
      assert word[q].late_count < LATE_MAX "late_count overflow";
      word[q].late_count := word[q].late_count + 1;
    end;
    flush_before_match := looked_up;
    flush_skip_head := false;

    -- a granted read is freed silently; its responses will miss
    if !entry[h].granted then
      word[q].waiting := false;
      send_release(q, READ_FLUSHED);
    end;
    if h = word[q].tail then
      clear_list(q);
    else
      word[q].head := entry[h].next;
    end;
    free_entry(h);
  else
    if word[q].fence_pending then
      word[q].fence_pending := false;
      send_release(q, FENCE_FLUSHED);
    end;
    word[q].granted_count := 0;
    flush_active := false;
    undefine flush_qp;
    undefine flush_before_match;
    undefine flush_match_valid;
    undefine flush_match_ptr;
    undefine flush_skip_head;
  end;
end;

-- responder side: peer keeps within our IRD

ruleset q: qp_t do
  -- After a reopen the requests of the old peer can still fill the receive
  -- side, and the new peer waits behind them.
  rule "peer sends read request"
    responder_on & word[q].valid & peer_issued[q] < INBOUND_PER_QP
    & peer_outstanding[q] < IRD_LIMIT & inb_count[q] < IRD_LIMIT
  ==>
  begin
    inb_fifo[q][inb_count[q]].read := peer_issued[q];
    inb_fifo[q][inb_count[q]].flushed := false;
    inb_fifo[q][inb_count[q]].before_close := false;
    inb_count[q] := inb_count[q] + 1;
    peer_issued[q] := peer_issued[q] + 1;
    peer_outstanding[q] := peer_outstanding[q] + 1;
  end;

  rule "ord takes inbound request"
    inb_count[q] > 0
  ==>
  var r: inb_msg;
  begin
    r := inb_fifo[q][0];
    for i: 0..IRD_LIMIT-2 do
      if i + 1 < inb_count[q] then
        inb_fifo[q][i] := inb_fifo[q][i+1];
      end;
    end;
    undefine inb_fifo[q][inb_count[q]-1];
    inb_count[q] := inb_count[q] - 1;
    if r.flushed | !word[q].valid | word[q].in_error then
      -- event 7, dropped
    elsif word[q].inbound_count >= IRD_LIMIT then
      error "IRD exceeded by a peer that keeps within it";
    else
      if r.before_close then
        stale_acted[q] := true;
      end;
      word[q].inbound_count := word[q].inbound_count + 1;
      assert irq_count < IRQ_DEPTH "inbound read queue overflow";
      irq_fifo[irq_count].qp := q;
      irq_fifo[irq_count].read := r.read;
      irq_count := irq_count + 1;
    end;
  end;

  rule "ord takes response sent"
    sent_count > 0 & sent_fifo[0] = q
  ==>
  begin
    pop_sent();
    if word[q].inbound_count > 0 then
      word[q].inbound_count := word[q].inbound_count - 1;
    end;
    peer_outstanding[q] := peer_outstanding[q] - 1;
  end;
end;

ruleset c: ctx_t do
  rule "context loads"
    !ctx[c].active & irq_count > 0
  ==>
  begin
    ctx[c].active := true;
    ctx[c].qp := irq_fifo[0].qp;
    ctx[c].read := irq_fifo[0].read;
    pop_irq();
    ctx[c].wait_valid := false;
    undefine ctx[c].wait_index;
    for d: ctx_t do
      if d != c & ctx[d].active & ctx[d].qp = ctx[c].qp then
        ctx[c].wait_valid := true;
        ctx[c].wait_index := d;
      end;
    end;
  end;

  rule "context sends response"
    ctx[c].active & !ctx[c].wait_valid & sent_count < CONTEXT_COUNT
  ==>
  var q: qp_t;
  begin
    q := ctx[c].qp;
    if ctx[c].read != resp_next[q] then
      error "responses out of order on a QP";
    end;
    resp_next[q] := resp_next[q] + 1;
    sent_fifo[sent_count] := q;
    sent_count := sent_count + 1;
    ctx[c].active := false;
    undefine ctx[c].qp;
    undefine ctx[c].read;
    for d: ctx_t do
      if ctx[d].wait_valid & ctx[d].wait_index = c then
        ctx[d].wait_valid := false;
        undefine ctx[d].wait_index;
      end;
    end;
  end;
end;

rule "finished"
  quiet()
==>
begin
end;

-- properties

invariant "ORD never exceeded"
  forall q: qp_t do
    granted_entries(q) <= word[q].ord_limit
    & (word[q].in_error | !word[q].valid | granted_entries(q) = word[q].granted_count)
  end;

invariant "IRD never exceeded"
  forall q: qp_t do
    word[q].inbound_count <= IRD_LIMIT
  end;

invariant "waiting post sits at the tail, ungranted"
  forall q: qp_t do
    word[q].waiting -> (word[q].list_valid & !entry[word[q].tail].granted)
  end;

invariant "fence and post never wait together"
  forall q: qp_t do
    !(word[q].waiting & word[q].fence_pending)
  end;

invariant "flushed QP holds no entry"
  forall q: qp_t do
    ((word[q].in_error | !word[q].valid) & !(flush_active & flush_qp = q))
    -> (!word[q].list_valid & !word[q].waiting & !word[q].fence_pending
        & forall e: entry_t do !(entry[e].used & entry[e].qp = q) end)
  end;

invariant "every read ends on a good QP"
  quiet() ->
  forall q: qp_t do
    (word[q].valid & !word[q].in_error) ->
    forall o: op_t do
      !requester_on | ops[q][o].state = OP_COMPLETE | ops[q][o].before_reopen
    end
  end;

invariant "late_count matches the late events in flight"
  forall q: qp_t do
    (flush_active & flush_qp = q) | word[q].late_count = late_events(q)
  end;

invariant "no FPDU taken on rx_ before a close acts on the QP after it"
  forall q: qp_t do
    !stale_acted[q]
  end;
