==========================
Sundress-RRE specification
==========================

Sundress-RRE is the iWARP RDMA read engine of one 400 GbE port of our
SmartNIC, and the chip carries two of them. It takes the TCP offload engine's
receive stream on the west edge and splits it into Read Requests and Read
Responses. A Read Request is answered by reading host memory over the east
edge and sending Read Responses back out west. A Read Response is matched to
one of our own outstanding reads and its data handed to the placement engine
on the east edge. The block also keeps the read ordering state (IRD, ORD and
read fences) of 1,024 queue pairs, and it carries the placement engine's
576-bit write bus from the north edge to the south edge through two register
stages.

We build it on ASAP7 at 843.75 MHz, with about 157,000 cells and 11 SRAMs,
and move it to the updated kit by ECO once the frozen design has passed
sign-off. What is seen at the ports and registers is specified in
Sundress-RRE ports and registers.


Level and size
==============

The block is one level, ``sundress_rre``, hardened flat. A partition would
add budgets and views without shortening any path, so its timing is flat
timing.

The plan estimated about 50,000 instances and 12,000 registers. The first
synthesis of the full RTL gave 156,660 cells, 29,190 of them flops and 13,220
buffers, at ``NUM_CONTEXTS`` = 4. Most of it does not depend on the context
count: two 512-bit CRC32c trees, two 64-byte aligners and the 512-bit pipeline
registers of both directions. ``NUM_CONTEXTS`` was tried at each accepted value
from 3 to 6, which gave 151,283 to 170,891 cells, so none comes near the
estimate. It stays at 4, the count for which the testbench cases are
generated. Below 3 the send stream would starve against host read latency. The
planned size is therefore about 157,000 cells, and the runs table keeps the
counts.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 15 15 35 35

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
   * - ``clk``
     - ``clk``
     - 1.185185 ns (843.75 MHz)
     - 10 ns (100 MHz)
   * - ``reg_clk``
     - ``reg_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - 10 ns

The core clock is 8% above 781.25 MHz, the 400 GbE word rate on a 512-bit
bus, so each direction moves one 64-byte beat per cycle with 8% to spare for
framing. Uncertainty is 36 ps for setup and 8 ps for hold on both clocks in
both modes.

The two clocks are never timed against each other. The only crossing is the
register handshake. Its request and acknowledge go through ``sync_2ff``, and
the address, data and result fields beside them are held stable and used only
after the synchronized edge. Every crossing path is bounded by
``set_max_delay -ignore_clock_latency`` of one core period (1.185 ns) with
``set_false_path -hold``, so a held field always arrives before the
synchronized edge that releases it, which takes at least two cycles of the
receiving clock.

Mode ``func`` has ``scan_en`` and ``test_mode`` at 0. In ``shift`` both are 1,
both clocks run at 100 MHz from the tester, and every clock gate passes its
clock through its test enable.


Resets
======

``rst_n`` resets the core and ``reg_rst_n`` the register front end. Each goes
through ``reset_sync``, two flops on its own clock, and is used inside as the
synchronous active-high ``rst`` or ``reg_rst``, because no ASAP7 scan flop has
an asynchronous reset. In ``shift`` the synchronizer is bypassed by
``test_mode``, so the tester drives both resets directly.

After a core reset ``ord_engine`` writes the closed state into all 1,024 QP
words, four banks in parallel over 256 cycles, and holds ``init_busy`` high
until it ends. ``rx_ingress``, ``stage_buf`` and ``ord_engine`` keep their
readies low while ``init_busy`` is high, and ``csr`` answers every access with
an error during the reset and the sweep. ``pwb_pipe`` takes no reset. After a
register reset ``reg_front`` waits until the core has dropped its acknowledge
of any access the reset cut off before it takes a new one, so the core never
sees a stale request edge.

What each reset does at the ports, and what the partners must do, is given in
Sundress-RRE ports and registers, section Resets.


Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Module
     - Job
   * - Receive parser
     - ``rx_ingress``
     - Input register, MPA CRC32c check (one ``crc32c_512``), FPDU header
       decode. Read Requests go to the ordering engine and Read Responses to
       the response matcher. Anything else is dropped with an event. An FPDU
       that waits here when a flush of its QP starts is marked, so that it
       acts only on the closed QP.
   * - Ordering engine
     - ``ord_engine``
     - QP state of 1,024 QPs in four 256x64 banks. One event per cycle through
       a read, modify and write pipeline (see `Ordering rules`_).
   * - Inbound read queue
     - ``irq_fifo``
     - 256 accepted requests of 256 bits in two 256x128 macros. Hands them to
       the contexts in arrival order, and straight to a free context when the
       queue is empty.
   * - Response context
     - ``resp_ctx`` x ``NUM_CONTEXTS``
     - One inbound read at a time. Splits it into FPDUs at MULPDU, asks for
       staging blocks and issues one host descriptor per FPDU, and hands each
       filled FPDU to the send path.
   * - Completion path
     - ``stage_buf``
     - Staging pool of 16 blocks of 8 beats in four 64x256 macros. Issues the
       host descriptors, aligns each completion beat into FPDU payload
       position (64-byte aligner) and writes it into staging.
   * - Send path
     - ``tx_egress``
     - Picks the next complete FPDU, merges the 16-byte header into the first
       beat, adds pad and CRC32c (second ``crc32c_512``) and drives ``tx_``.
   * - Response matcher
     - ``ort_match``
     - Outstanding-read table of 256 entries in one 256x128 macro. Checks
       each Read Response segment, aligns its payload to the sink TO (64-byte
       aligner) and drives ``pl_desc_`` and ``pl_``.
   * - Register port
     - ``reg_front``, ``csr``
     - ``reg_front`` runs on ``reg_clk`` and crosses each access to the core
       with a synchronized four-phase handshake. ``csr`` holds the registers
       and reaches the QP table through the ordering engine.
   * - Pass-through
     - ``pwb_pipe``
     - Two register stages on ``clk`` without reset. Data registers load only
       when valid (clock gated), valid registers every cycle.
   * - Events
     - ``ev_queue``
     - Eight-entry queue of error events from four sources, counting the ones
       it loses.
   * - Wrappers
     - ``sram_256x128``, ``sram_256x64``, ``sram_64x256``, ``clock_gate``,
       ``sync_2ff``, ``reset_sync``
     - Kit macros and cells stand only inside these.

Every signal port is registered within about 30 um of its pin, and every
valid/ready interface has a registered ready (a skid buffer where needed), so
no port path runs combinationally through the block.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 20 8 18 32

   * - Use
     - Macro
     - Count
     - Words x bits
     - Instances
   * - Inbound read queue
     - ``fakeram_256x128``
     - 2
     - 256 x 256
     - ``u_queue_low`` (bits 127 to 0), ``u_queue_high`` (255 to 128)
   * - Outstanding-read table
     - ``fakeram_256x128``
     - 1
     - 256 x 128
     - ``u_table``
   * - QP state
     - ``fakeram_256x64``
     - 4
     - 1,024 x 64
     - ``u_qp_bank0`` to ``u_qp_bank3``, bank b holds the QPs with QP bits 1
       to 0 equal to b, at index QP bits 9 to 2
   * - Staging
     - ``fakeram7_64x256``
     - 4
     - 128 beats x 512
     - ``u_stage_even_low``, ``u_stage_even_high``, ``u_stage_odd_low``,
       ``u_stage_odd_high``

Every macro is single-port with a one-cycle read, and its read data is valid
only in the cycle after the read. Each wrapper's macro instance is ``u_macro``.
The kit ships no simulation model for ``fakeram7_64x256`` and one that ORs
writes for the others, so we write our own behavioural model of each. The
Liberty views are typical only, so sign-off derates them by 10%, and every
figure that rests on them is an estimate.

The QP word is laid out in Sundress-RRE ports and registers, section QP
registers, because software reads it there. The inbound read queue entry and
the outstanding-read table (ORT) entry are as follows.

.. list-table:: Inbound read queue entry
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - 255 to 234
     - spare
   * - 233 to 224
     - QP
   * - 223 to 192
     - sink STag
   * - 191 to 128
     - sink TO
   * - 127 to 96
     - read size
   * - 95 to 64
     - source STag
   * - 63 to 0
     - source TO

.. list-table:: ORT entry
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - 127 to 96
     - sink STag
   * - 95 to 32
     - next expected TO
   * - 31 to 0
     - remaining length

The ORT entry fills its 128 bits, so the per-QP list link (8 bits) and the
granted bit of each entry live in flip-flops beside the macro, 256 x 9 in all.

The staging buffer holds 128 beats of 512 bits (8 KiB) in two banks by beat
parity. Beat address a lives in the even bank when a is even and in the odd
bank otherwise, at word a/2, and each bank is two 64x256 macros side by side
(low and high halves of the beat). Block b is beats 8b to 8b + 7, four in each
bank. Every cycle there is one write (a completion beat) and one read (a send
beat). A write that meets the read in the same bank waits in a three-entry
skid buffer, and a younger entry for the other bank may be written ahead of
it.

Each aligned beat is loaded into one of three fixed 512-bit data slots of the
skid, and only its bank, word, context and slot number move through the skid
entries. Every cycle the oldest entry that may be written, and whose bank is
not being read, is chosen. The oldest entry may always be written. An entry
behind it may not be written when it is the last beat of an FPDU and either
an earlier last beat that went ahead still has its ``fpdu_filled`` pulse held,
or an older entry is the last beat of an FPDU of the same context. A last beat
that goes ahead of older entries has its ``fpdu_filled`` pulse held until those
entries are written. Each bank drives its macro pair from its own registers,
which are placed just north of the pair's pin column (see Floorplan).

``hc_tready`` falls while the skid is full and no entry may be written, and for
the one cycle in which the aligner emits the tail beat of a packet. A full skid
stays blocked only while the reads stay in the bank of its oldest entry. Only a
read's last FPDU can have a single beat, and four contexts can offer at most five
such reads of one bank in a row, so a blocked stretch lasts at most five cycles,
and a drop is at most two stretches and the tail cycle between them, 11 cycles.
We have seen 3 in simulation with MULPDU 64 and short reads, and 2 with the
workload's sizes.

.. list-table:: Staging write registers of bank b
   :header-rows: 1
   :widths: 30 10 35 25

   * - Register
     - Bits
     - Loaded
     - Drives
   * - ``bank_ce[b]``, ``bank_we[b]``
     - 1 each
     - Every cycle, reset to 0
     - ``ce`` and ``we`` of both macros
   * - ``bank_addr[b]``
     - 6
     - When the bank is read or written
     - ``addr`` of both macros
   * - ``bank_wdata[b]``
     - 512
     - When the bank is written, through its own clock gate, no reset
     - ``wdata``, bits 255 to 0 to the low macro and 511 to 256 to the high
       one
   * - ``bank_select[b]``
     - 3
     - Every cycle, no reset
     - One-hot slot select of the mux in front of ``bank_wdata[b]``

The first three load at the edge after the write is chosen, and the macros write
at the next edge. A beat chosen in cycle N is therefore registered at edge N+1
and written into both macros of its bank at edge N+2, exactly, and its slot can
take a new beat at edge N+2. For example, with beats A (even bank) and B (odd
bank) in the skid and a read of the even bank in cycle N, B is chosen in cycle
N and written at edge N+2. If the odd bank is read in cycle N+1, A is chosen
then and written at edge N+3. The macro pins are driven straight from these
flops, with only the inverter that a QN-only scan flop needs, and the long
wires from the skid end at flops.

The data register's clock gate is enabled by the write choice for its bank,
the same term that loads ``bank_we[b]`` with 1. Its D input is an AND-OR mux of
the three skid slots, selected one-hot by the register ``bank_select[b]``. A
written bank takes its oldest entry that may be written, among entries 0 and
1, or else entry 2. This holds because a read blocks only its own bank and
every entry ahead of the write is valid, so an older entry of the written bank
that is passed over must be a held last beat. The select therefore depends on
the skid registers and ``held_fill`` alone, and ``bank_select`` is loaded every
cycle with its value for the skid as the next edge leaves it. That value is
worked out for each outcome of the cycle's write (none, or entry 0, 1 or 2),
with the shift, the new beat from the aligner and the hold and release of
``fpdu_filled``, and the write choice picks one of the four at the end. So the
read request from ``tx_egress`` reaches the two gate enables, the pin
registers and a 4:1 pick in front of six select flops, and each 512-bit mux is
driven from a flop.

A core reset clears ``bank_ce`` and ``bank_we`` at its first edge, so a write
chosen in the cycle before is dropped, while a write already held in
``bank_we`` at that edge completes with its registered data. The data
registers keep stale data through the reset. That is harmless, because
``bank_we`` stays low until the next chosen write, and that write reloads the
data register at the same edge.


Ordering rules
==============

The ordering engine handles one event per cycle. It reads the QP word from
its bank, registers it, and then updates it (count, IRD and ORD checks) in the
next cycle, so an update is visible to the next cycle's event through a
forward from the result register. A bank cannot read and write in one cycle, so each write-back waits in
its bank's write buffer (``NUM_CONTEXTS`` + 3 entries, at least seven) and retires in a cycle
with no read of that bank, while later reads bypass from it. The bypass
address compares are made a cycle ahead, with the addresses, so only the data
select sits in the loop.

Events take the slot in this order of priority:

1. inbound Read Request,
2. response last,
3. response segment lookup,
4. response sent,
5. flush step,
6. read post or fence query,
7. register access to the QP table.

Inbound requests never wait. A response-sent event moves ahead of response
lasts and lookups once four are waiting, or once the sent queue has not been
empty for 8 cycles. In the second case req_hold also stays high until the
queue has drained, so requests and small segments at line rate cannot hold an
IRD release for long. The age counts from the queue's last empty cycle rather
than from the head's arrival, because a second event behind the head would
otherwise wait as long again once the head is taken.
Every other event is held off a bank while more than two entries of its write
buffer are in use.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Effect
   * - Inbound Read Request
     - On a QP that is closed or in error, or marked as taken before a flush
       of its QP started, event 7 and drop. Else, with
       inbound_count at ird_limit, event 2 and drop. Else inbound_count and
       msn count up and the request goes to the inbound read queue.
   * - Response sent
     - A context has sent its read's last FPDU. inbound_count counts down.
   * - Read post
     - On a QP that is closed or in error, answer kind 2 at once. Else write
       the read into a free ORT entry and link it at the QP's tail. If
       granted_count is below ord_limit and no older entry of the QP is
       ungranted, set its granted bit, count granted_count up and answer kind
       0. Else it waits ungranted.
   * - Fence query
     - On a QP that is closed or in error, answer kind 3. With an empty list
       answer kind 1 at once. Else set fence_pending.
   * - Segment lookup
     - Read only. The match pointer gives the entry the segment is checked
       against. A segment with L set moves the pointer along the link, and
       match_valid drops when it passes the tail. No match entry, or an
       ungranted one, means no outstanding read, and the answer then says
       whether the QP is open and not in error.
   * - Response last
     - Raised by the ``pl_`` handshake of the last beat of a segment with L set
       (the single empty beat of a zero-length segment included). Pops the
       head entry, counts granted_count down, grants the next ungranted entry
       if ORD allows, and releases a pending fence when the list becomes
       empty. A bad segment moves the QP to error instead and starts a flush.
       While the QP's late_count is not zero the event is dropped, and a
       stale event changes nothing (see `Late completions`_).
   * - Flush step
     - Walks the QP's list one entry per slot, frees the entry, answers an
       ungranted post with kind 2, counts late_count up for an entry ahead of
       the match pointer, and at the end answers a pending fence with kind 3
       and raises event 8.
   * - Register access
     - Reads or writes the word for ``csr`` (QP_CONFIG, QP_STATE_LO and
       QP_STATE_HI). A write waits for the completions ahead of it (see
       `Writes behind completions`_). A write that leaves the QP open and not
       in error grants its waiting post if granted_count is below the new
       ord_limit. A close of an open QP starts a flush and is answered when
       the flush ends.

``sq_req_ready`` is low while the free ORT entries do not exceed the posts in
the ordering pipeline, so a post never waits for table space. ``csr`` keeps
IRD_SUM and refuses a QP write that would take it above 256, so the inbound
read queue never overflows.

Late completions
----------------

A read can be flushed after its last segment has been looked up and while
that segment's last beat still waits on ``pl_``. The beat may be taken after
the QP has been closed and reopened, and its response last carries only the QP
number, so it would pop the head entry of the new read. The entry index would
not tell them apart, because the flush puts the old entry at the head of the
free list and the next post takes it at once.

``ort_match`` gives a response last the last-segment flag only for a segment
with L set whose lookup found its read, and it sends that event even when a
flush has since poisoned the segment's check. The flush counts the entries it
frees ahead of the match pointer in the QP word's late_count, so each counted
entry is answered by exactly one flagged event. A flagged bad event that
starts the flush is the head entry's own, so that entry is not counted. An
open keeps late_count. While late_count is above zero, a response last on the
QP is dropped, and a flagged one counts late_count down. Segments reach
``pl_`` in lookup order, so every event of the QP up to the last counted one
is late.

At most seven such events are in flight (three segment slots, two done
credits, the holding register and the pipeline), so four bits are enough.

A segment without L, or whose lookup found no read, is not counted. It sends a
response last when its check found the read and failed the compare, when its
CRC is bad, or when it is a stray, which is a miss on a QP that is open and not
in error. On a miss ``ord_engine`` returns that state in bit 0 of
``lookup_resp_index``, and ``ort_match`` keeps it per slot. A miss on a closed
or error QP, a check that a flush poisoned, or a segment marked when a flush
started or a close took effect, comes from a read the flush has freed, so with
a good CRC it sends nothing. QP 4, open with no read, that gets a segment with
a good CRC goes to error when the segment's last beat is taken (design review,
W4).

Every segment of the QP that has reached ``ort_match`` when the flush starts
was taken on ``rx_`` before it, so its response last must leave a reopened QP
alone, whatever its verdict and CRC. ``flush_start_valid`` therefore marks
every slot whose segment has the QP, checked or not, and ``ort_match`` keeps a
stale mark beside each done it still owes. The mark is set at retire from the
slot's mark, and later by ``flush_start_valid`` on its QP, until
``ord_engine`` takes the done. A stale response last changes nothing but
late_count, which it counts down as any flagged event does. The done credits
keep at most two dones between retire and ``ord_engine``, so the marks cost 24
flip-flops and two 10-bit compares. A done that has reached the holding
register of ``ord_engine`` needs no mark, because a QP_CONFIG write waits for it
(see `Writes behind completions`_), so it meets the closed QP before any
reopen. For example, QP 5 is closed while the last beat of a middle segment of
read A, with a CRC error, waits on ``pl_`` and A's L segment has not arrived.
QP 5 is reopened, and taking that beat changes nothing, so the new QP 5 stays
open.

A segment of an old read taken on ``rx_`` after the close can reach its lookup
after the reopen, and it cannot be told from a stray, because the QP word no longer holds anything of the old
read. It is taken as one and moves the reopened QP to error, as a compare
against the new read would (design review, W5). Sending the event for every
miss would also move the reopened QP to error for the segments that missed
while the QP was closed, which the ``late_completion`` unit test and the
message model rule out.

Writes behind completions
-------------------------

A response last can wait in the holding register for a long time, because it
needs room in the release queue and the send queue engine may hold
``sq_rel_ready`` low. A close needs no such room, but a write with bit 31 set
enters only with room in the release queue, because it grants the QP's waiting
post when granted_count is below the new ord_limit. If a close passed the
completion of a bad segment taken while the QP was open, that segment would
not raise its error and flush. If an open passed a completion that is not
stale, for example of a bad segment taken on ``rx_`` while the QP was closed,
that completion would move the reopened QP to error. So ``ord_engine`` holds a
QP_CONFIG write until the completions taken before it have entered the
pipeline.

The ``pl_`` handshake of a last beat writes the done buffer of ``ort_match``
at the same edge, and ``done_valid`` is high from the next cycle, so there is
no stage in which a taken completion is invisible. When ``ord_engine`` takes a
write from ``csr`` it sets done_owed to 3, the most that the two-entry done
buffer and the holding register can hold after that edge. Every response last
that takes the slot counts done_owed down, and it clears in any cycle in which
neither the buffer nor the holding register has a completion. The write takes
the slot only when done_owed is zero or no completion is waiting, and no flush
is busy. The rule is therefore:

* a completion whose last beat was taken on ``pl_`` at or before the edge that
  hands the write to ``ord_engine`` is processed first, together with any
  flush it starts;
* a completion taken later may be processed before or after the write.

For example, QP 5 has read A granted and a fence waiting, and answers for QPs
6 to 9 fill the release queue. A middle segment of A with a CRC error is taken
on ``pl_``. A close written now waits until the send queue engine takes an
answer, the completion moves QP 5 to error and the flush answers the fence
with kind 3. Only then does the close act, on a QP already in error. A bad
segment taken after the close was handed over either moves QP 5 to error
first or meets the closed QP, and the open waits for it in turn, so neither
reaches the reopened QP.

A write waits for at most three completions and the flushes they start,
besides every event of higher priority, and never for completions taken after
it. Each of those completions needs room in the release queue, so a QP_CONFIG
write can wait on ``sq_rel_ready``, as a close already did for its flush
steps. Register reads do not wait. done_owed is two flip-flops, and ``done_valid`` comes
from a register of ``ort_match``, so the slot choice gains one gate and the
bypass loop is unchanged.

A close is answered to ``csr`` only when its flush ends, so ``reg_ack`` follows
event 8 and the answers of the flush (design review, W6). The close sets
close_wait in the result stage, and the flush end clears it and raises
``csr_rdata_valid``. No other flush can run in between, because QP_CONFIG
writes and response lasts wait while one is busy. A close of a QP in error
starts no flush, because the error flushed the QP already. Otherwise such a
close behind a full release queue would wait for room to end a flush that frees
nothing. The answer costs one flip-flop, and ``csr_rdata_valid`` stays a
register.

Checks in flight at a flush
---------------------------

A flush can free the entry of a segment whose check is still under way, and a
new post can take that entry. ``ord_engine`` therefore raises
``flush_start_valid`` with ``flush_start_qp`` in the cycle after a bad response
last that starts a flush, and after every close, also of a QP that is in error
or already closed. ``ort_match``
poisons its check in progress when the QP matches. It then drops the write-back
and treats the segment as having no outstanding read, so the segment is passed
marked bad with event 4. A poisoned segment with L set whose lookup found its
read has already moved the match pointer, so its response last keeps the
last-segment flag and is counted as late.

The pulse costs one flip-flop, since ``flush_qp`` already holds the QP. A close
that starts no flush loads ``flush_qp`` too, which is safe because no flush runs
while a QP_CONFIG write is in the pipeline. The
flush frees its first entry two cycles after the pulse, a post takes it a
cycle later at the earliest, and the table write of that post comes one cycle
after that. Any write-back from the pulse on is dropped, so an old check never
writes into a reused entry. A lookup taken in the pulse cycle or later enters
the ordering pipeline behind the flush and misses, so that check is left
alone. A segment of the QP still waiting for its lookup, in a slot of
``ort_match`` or in the input, skid or segment register of ``rx_ingress``, is
marked by the pulse instead. A marked segment gets no lookup and ends as a miss
on a closed QP, so it is never checked against a reopened QP, and its done is
stale. The marks cost seven flip-flops, each with a 10-bit QP compare.

A Read Request of the QP in the input or skid register of ``rx_ingress`` is
marked by the pulse in the same way. The mark follows the request through the
check, verdict and result registers to ``ord_engine``, which drops a marked
request with event 7, so a request that waited behind held segments is never
answered on, nor counted against, a reopened QP. A request already past the
input register reaches ``ord_engine`` behind the event that raised the pulse,
where it meets the closed or error QP anyway, so those three registers need no
compare.

A response last that is dropped while late_count is above zero, that is
stale, or that finds its QP closed or in error, starts no flush and poisons
nothing. Poisoning at
the bad response last itself would mark a reopened QP's new read bad when the
dropped event of a bad old read went by (design review, W2).

Second review fixes
-------------------

Four of these rules came from the second review of this plan (see Sundress-RRE
design review). The match pointer (C1) lets the next read's segments be checked
while the previous read's last beat still waits for ``pl_tready``, because the
head is popped only at that beat. The IRD sum limit (C3) bounds the inbound
read queue. The flush (C4) answers every waiting post and fence of a QP that is
closed or moves to error, so the send queue engine never waits on a QP that
will see no more responses. A zero-length segment (C6) gives one empty ``pl_``
beat so that it, too, completes its read. The staging fixes C2 and C5 are
under `Staging credit`_.


Response order
==============

Requests leave the inbound read queue in arrival order. When a context takes a
request it records the youngest other active context on the same QP, leaving
out any context whose completion pulse is asserted in that same cycle, and it
may prefetch host data but not send until that context's completion pulse.
Responses therefore leave in order per QP, and a freed context that is reused
at once is never waited on by mistake.

A context pulses its completion in the cycle after ``tx_egress`` takes its
read's last FPDU for sending, and that pulse is the response-sent event. The
FPDU's beats still follow on ``tx_``, and ``tx_egress`` sends FPDUs in the order
it takes them, so a younger context of the same QP can never overtake. Because
``tx_egress`` takes at most one FPDU per cycle, at most one context completes
in a cycle.

``tx_egress`` takes one complete FPDU at a time from the contexts that may
send, and the order among contexts of different QPs is free. A zero-length
read is one header-only FPDU with no host descriptor.


Staging credit
==============

The staging buffer is one pool of 16 blocks of 8 beats. A context asks for the
blocks of one FPDU at a time, and the grant is all or none. Since MULPDU is at
most 2,048, an FPDU is at most 2,056 bytes or 33 beats, so it never needs more
than five blocks. A context issues the FPDU's host descriptor only once the
blocks are granted, and each block returns to the pool when ``tx_egress`` has
read it.

A context is allocation-free when every older context of its QP has issued
all of its descriptors. Contexts that are not allocation-free hold at most
three blocks between them. An FPDU at MULPDU 1,440 is 1,448 bytes, 23 beats or
three blocks, so a waiting context can prefetch one such FPDU.

The sizes work out as follows. The waiting contexts hold at most 24 beats, so
the context that may send can hold 104 beats. A host round trip is about 70
cycles at 64 cycles of host latency, and the largest FPDU is 33 beats, so 104
beats cover both. With a single QP sending 16 KiB reads back to back the next
context becomes allocation-free as soon as the current one has issued its last
descriptor, so it fills the pool while the current read drains and the send
stream keeps its rate.


Request latency
===============

A Read Request's last beat in to its first host descriptor out takes at most
10 cycles, CRC check included, when a context is free, its first FPDU's blocks
can be granted and ``hrd_ready`` is high. The edge that takes the beat is
edge 0.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Register
   * - 0
     - Input register (``rx_ingress``)
   * - 1
     - CRC partial remainders, header fields
   * - 2
     - CRC remainder
   * - 3
     - CRC compare, request valid
   * - 4
     - QP-state read (SRAM address)
   * - 5
     - QP word register (bank output, or the write-buffer entry that the
       bypass compares made a cycle earlier select)
   * - 6
     - IRD check, count up (result register), with the previous event's
       result taken in if it was on the same QP
   * - 7
     - Context load, or inbound queue write
   * - 8
     - Staging block request registered in ``stage_buf``
   * - 9
     - First descriptor register (``hrd_``)
   * - 10
     - Descriptor taken

No edge is spare. The QP word is registered one edge after the bank read so
that the update loop runs from a register through the modify logic back to a
register, with only one select in front of it. An update is still visible to
the next cycle's event, because the result of an event on the same QP is taken
at the edge that registers the next word. A burst of ``NUM_CONTEXTS`` requests
on one bank, the longest burst in which a context is still free, reads at edges
4, 5, 6 and so on without a stall, because inbound requests always win the
slot and the write buffer holds at least seven entries.


Throughput
==========

Line rate is 781.25 MHz worth of beats in 843.75 MHz of cycles, which is 92.6%.
Both directions are bounded by alignment. At MULPDU 1,440 a Read Response
FPDU is 23 beats, and its 1,426 payload bytes at the worst sink alignment
span 24 beats on ``pl_``, so the receive side takes at least 23 of every 24
cycles, 95.8%. The send side is bounded the same way by the 24 completion
beats that can feed one 23-beat FPDU. We require at least 95% in both
directions in the workload run, which keeps line rate with margin. The
conditions and the figures printed are in Sundress-RRE ports and registers,
section Timing figures.


Timing budgets
==============

Each inside budget is the period less the 36 ps setup uncertainty less the
outside delay. For the west inputs, 1,185 - 535 - 36 = 614 ps remain from the
clock's mean arrival to the first register.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Path
     - Outside
     - Inside
   * - West inputs (``rx_``, ``tx_tready``)
     - 535 ps
     - 614 ps to the first register
   * - West outputs (``tx_``, ``rx_tready``)
     - 475 ps
     - 674 ps from the last register
   * - East, both ways
     - 650 ps
     - 499 ps
   * - Pass-through, both sides
     - 475 ps
     - 674 ps
   * - Register port (``reg_clk``)
     - 5 ns
     - 4.96 ns
   * - Scan ports (``shift``)
     - 5 ns
     - 4.96 ns

Register to register at SS, 0.63 V, 100 C leaves about 1,000 ps of logic and
wire after clock-to-output, setup and the 5% OCV derate. An SRAM read costs
240 ps (218 ps derated by 10%) and its setup 55 ps. A read straight into the
update logic would leave 1,185 - 36 - 240 - 55 = 854 ps, about 810 ps after
the derate, too little for the update with its fanout, so the QP word is
registered after the read and the update runs register to register. The 512-bit
CRC32c reduction (nine to ten XOR levels) is split over two stages ahead of
the one-cycle state loop. Each aligner (six mux levels on 576 bits with the
shift and byte-enable fanout) gets its own stage.

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty in,
must come within 5% of the period (59 ps) before routing starts. Port
registers must be clocked within 30 ps of the mean clock arrival, so the tree
balances the edge registers of the pass-through, west and east interfaces
together.


Floorplan
=========

The outline is a 3:2 rectangle, long side east-west, sized for 46% starting
utilization (standard cells, taps and macros over the core area). The plan
estimated 9,000 um2 of cells after scan, which gave a core of about 270 x 180
um. Synthesis replaced that estimate. At commit 608eb43 the standard cells
take 19,694 um2, swapping the 29,667 flops for scan flops adds 2,163 um2, taps
take 391 um2 and the eleven macros 13,247 um2, so the core needs 35,495 / 0.46
= 77,163 um2. At 3:2 that is 341.55 x 226.26 um on the placement grid, in a die
of 345.87 x 230.58 um, at 45.9%. The floorplan script checks that each macro
row fits its width before it places anything. The x positions below were
planned for a 270 um core and scale with the core width east of the channel.

The core reset synchronizer is placed at the centre of the core rather than
by ``rst_n``. Its output gates the valid and ready of every port on the west
and east edges within the port budgets, and from the south-west corner its
buffer tree reached the east ports 50 ps late.

Frozen outline
--------------

The RTL was frozen with the netlist above (see the README for the commit), so
its outline is the block's outline from here on. The floorplan settings give
the die as these fixed numbers with the 2.16 um core margin, and the outline
no longer follows the netlist:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 345.87
     - 230.58
     - 79,751
   * - Core
     - 341.55
     - 226.26
     - 77,279

The core must hold the 35,495 um2 of standard cells, scan growth, taps and
macros at 46%, so it needs A = 77,163 um2. With a 2.16 um margin m on every
side and a 3:2 die of height H, (1.5 H - 2 m)(H - 2 m) = A gives H = 230.41 um,
which is rounded up to a whole number of row pairs (0.54 um), 230.58 um. The
width is 1.5 H. The die area is a locked goal of sign-off (``die_area_um2`` from
79,750 to 79,751 um2).

Once taps and scan flops are in, the floorplan stage measures the starting
utilization in this outline and stops when it is more than 2 points from 46%.
The netlist with the staging write data registers (30,716 flops) gives
20,165 um2 of cells, 2,239 um2 of scan growth, 288 um2 of taps and end caps
and 13,247 um2 of macros, 46.5% of the core.

Data flows east-west. Receive data runs west to east in the upper part of a
central corridor and send data east to west in its lower part. The
pass-through crosses north to south in a channel at x 40 to 80 um, and every
macro lies east of that channel.

::

     north edge:          pwb_in_ (x 40 to 80)
     +----------+--------+--------------------------------------------+
     | rx_in-   | pwb    | QP 2x2     IRQ pair     ORT    ort_match,  |  y 96 to 180
     | gress,   | stage 1| (logic column inside each group)   csr     |
     | RX CRC   |   |    +--------------------------------------------+
   rx_ -->      |   |    | RX: ORT check, RX aligner ----------------> pl_, pl_desc_
     |          |   |    | resp_ctx x N, irq_fifo logic   -----------> hrd_, sq_, ev_
   tx_ <--      |   |    | TX: staging read <- TX aligner <---------- hc_
     | tx_eg-   |   |    +--------------------------------------------+  corridor y 52 to 91
     | ress,    | pwb    | staging pair A          staging pair B     |  y 0 to 47
     | TX CRC   | stage 2|                                            |
     +----------+--------+--------------------------------------------+
     south edge: reg_, scan_, clk, rst_n (x 0 to 40), pwb_out_ (x 40 to 80)

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Macros
     - Place (um)
     - Orientation
   * - QP banks, 4 x 256x64 (16.7 x 42.0)
     - x 84.2 to 137.7, y 144.4 to 228.4, two stacked on each side of a 20 um column
     - West pair ``MY`` (pins east), east pair ``R0`` (pins west)
   * - Inbound read queue, 2 x 256x128 (16.7 x 84.0)
     - x 171.6 to 220.0, y 144.4 to 228.4, either side of a 15 um column
     - Pins facing the column
   * - ORT, 256x128
     - x 252.2 to 269.0, y 144.4 to 228.4
     - ``MY``, pins east, facing ``ort_match``
   * - Staging pair A, 2 x 64x256 (33.3 x 46.8)
     - x 86.9 to 173.4, y 2.2 to 49.0, either side of a 20 um column
     - Pins facing the column
   * - Staging pair B, 2 x 64x256
     - x 218.8 to 305.2, y 2.2 to 49.0, either side of a 20 um column
     - Pins facing the column

These are the places that ``flow/floorplan.tcl`` gives in the frozen outline,
each group at its share of the core width east of the channel.

The north row spans 185 um and the south row 218 um, with the strip between
the pairs, of the 264 um east of the channel, so both fit with their halos. Every macro has its pins on one face
(M4), and that face always looks at logic, never at the die edge. Each macro
has a 5 um halo on every face. Between two facing pin faces that leaves 10 um
of a 20 um column (5 um of the queue pair's 15 um column) for the pin
registers and the hold buffers the macro inputs need. A
gap under 14 um between a macro and the core edge gets no tap cells, so it is
blocked for placement.

A staging bank's 512-bit write data register does not fit that column with its
mux. The register, its mux (two cells a bit) and the inverters to the pins
come to 2,048 cells and 321 um2. The global placement script therefore fences
them in an exclusive region just north of the pair, found by tracing the
pair's ``wd_in`` pins back to their flops. The bank's three select flops and
its clock gate stay outside, near the write choice that drives them, because
their D and enable inputs arrive late in the cycle.

The global placer cannot take such a region (it counts every fixed cell of the
core against the region's free area and diverges), so it sees the fence as a
placement blockage. The fenced cells are then scaled into the fence, keeping
their relative order, and the legalizer places them there. The fence spans the
20 um column and one 10 um pin-face halo over each macro, 40 um in all, starts
at the macros' north halo (y 54.0 um) and is made tall enough to hold its
cells at 35% (23.2 um, to y 77.2 um). At 50% the global route overflowed
inside it. A data flop is then within about 70 um of its pin, with only its
inverter between. Repair and
clock buffers join no fence, so the select trees, the gated clock tree and any
hold buffers on ``wd_in`` are placed around it. The floorplan check fails when
a data flop of a pair lies outside that pair's fence.

The staging read data register (``rd_data``, 512 flops with the bank select
mux, 1,536 cells and 276 um2) has a fence of its own directly north of pair A's
write fence (x 110 to 150 um, y 77.2 to 97.2 um, 35% full), found by tracing
the macros' ``rd_out`` pins forward to their flops. Left free, the placer put
it in the south-west beside ``tx_egress``, and the read data of all four
macros then ran west along the staging row, over the macros, where M1 to M4
are blocked and only M6 runs east-west. In the fence, each pair's read data
leaves its pin column northwards and runs in the corridor.

For the same reason the strip between the two staging pairs (x 178 to 214 um,
up to the macros' north halo at y 54 um) is blocked and has no rows. Logic
placed there pulled the pairs' wires straight across the neighbouring macros.

The west strip (x 0 to 40) holds ``rx_ingress`` and ``tx_egress`` with both
CRC trees beside their pins. The channel holds the pass-through registers,
stage 1 against the north edge and stage 2 against the south edge, and carries
only buses across the corridor there, so its 577 vertical wires on M5 and M7
cross horizontal buses and not the CRC trees or aligners. The aligners sit
east of the channel, the receive one before ``pl_`` and the send one after
``hc_``.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 38 12 14 24

   * - Edge
     - Interfaces
     - Pins
     - Layers
     - Span
   * - West
     - ``rx_``, ``tx_``
     - 1,178
     - M4, M6
     - y 0 to 180
   * - East
     - ``hrd_``, ``hc_``, ``pl_desc_``, ``pl_``, ``sq_req_``, ``sq_rel_``,
       ``ev_``
     - 1,616
     - M4, M6
     - y 0 to 180
   * - North
     - ``pwb_in_``
     - 577
     - M5, M7
     - x 40 to 80
   * - South
     - ``pwb_out_``
     - 577
     - M5, M7
     - x 40 to 80
   * - South
     - ``reg_``, ``scan_``, ``test_mode``, clocks and resets
     - 116
     - M5, M7
     - x 0 to 40

The east edge is the densest. Its 1,616 pins over two layers give about 808
per layer in 180 um, one every 0.22 um, which is one pin in four or five M4
tracks (48 nm) and in three or four M6 tracks (64 nm). The 577 pass-through
pins on each of the north and south edges fit 40 um at about 289 per layer,
one in three M5 tracks and one in two M7 tracks. ``clk`` enters on the south
edge.


Power grid
==========

Supplies are ``VDD`` and ``VSS``. Signals use M1 to M7, and M8 and M9 carry
only power. The grid has followpin rails on M1 and M2, straps on M5 and M6, a
mesh on M7 and M8, and the block's supply pins on its M9 straps. Each macro's
M4 supply stripes are reached by M5 straps over the macro.

Static IR drop must stay within 3% of the supply per rail at sign-off's
typical corner, 21 mV at 0.7 V. Drops of the block and of the chip's grid add,
so the block takes 2.5% (17.5 mV) from its M9 pins to its cells and leaves
0.5% (3.5 mV) to the chip (see the Sundress-RRE integration notes, section
Power). The macros are taken at 4 mW for each 256x128 and 64x256 and 2.5 mW
for each 256x64, 38 mW in all (54 mA at 0.7 V), on top of their views' own
power. The standard-cell power comes from the workload run's activity.

Grid sizing
-----------

In the workload of run ``signoff_3`` the block draws 138.9 mW, 198 mA on each
rail. The macros take 66.5 mW (each view's own 28.5 mW and the specification's
38 mW), and a staging macro up to 7.2 mW, which is 10.3 mA. The standard cells
take 72.4 mW on 56,400 um2 of rows, 1.83 uA/um2 on average and 1.7 times that
in the column between the two staging pairs, where the CRC trees and aligners
sit.

A strap of pitch p (one net) that is fed every L um carries J p per um of its
length and drops J p r L\ :sup:`2` / 8 at the middle, with r its resistance per
um. The table takes r from the kit's sheet resistance and J at the average.

======== ======== ======= ======== ========= ========= =========
Layer    Width    Ohm/sq  Ohm/um   Pitch p   Fed every Drop (mV)
======== ======== ======= ======== ========= ========= =========
M1 + M2  0.018 um 1.27,   27.9     0.54 um   7.2 um    0.18
                  0.83
M5       0.12 um  0.463   3.86     7.2 um    10.8 um   0.74
M6       0.288 um 0.380   1.32     10.8 um   10.8 um   0.38
M7       0.288 um 0.401   1.39     10.8 um   10.8 um   0.40
M8       1.6 um   0.401   0.25     10.8 um   21.6 um   0.29
======== ======== ======= ======== ========= ========= =========

Each M5 strap meets an M6 strap of its net through two V5 cuts (11.8 ohm
each), which carry 142 uA at the average load and drop another 0.84 mV. The
sum is about 3 mV at the average and 5 mV in the staging column, against
6.6 mV at the average for the grid of ``signoff_3`` (M5 every 10.8 um, M6 fed
every 21.6 um by 0.544 um M7 straps, M8 every 21.6 um). That leaves most of
the 17.5 mV to three local effects, which set the worst cells:

* A row that ends at a macro's halo is fed from one side only, over up to one
  M5 pitch. With 7.2 um the rail end drops about 0.7 mV at the average load,
  and several times that where repair buffers line up at the row's end.
* A staging macro's 10.3 mA leaves over its M6 pairs to the three M7 straps of
  each net above it. With M8 every 10.8 um an M7 segment carries about 0.8 mA and
  drops I r L / 8 = 1.5 mV. With one or two 0.544 um straps fed every 21.6 um
  it was about 6 mV.
* The rows nearest the north and south core edges hang beyond the last M6 pair.
  The M6 pairs are centred on the core, so that overhang is at most 4.9 um.

The M9 straps stay at 21.6 um, 16 for each net, so the pins that the chip
feeds are as before. The macro grid's halo (4 um) is kept inside the placement
halo (5 um), so that core M5 straps reach the first rail beyond it.

On the routed database of ``signoff_3`` the flow's own estimate of this grid
is 14.5 mV (2.07%) on ``VDD`` and 15.3 mV (2.18%) on ``VSS``, against 22.5 and
36.8 mV for the grid that run was built with (run record IR drop of the
staging rows).


Clock tree
==========

One tree for ``clk`` serves the 29,591 registers and the 11 macros. About
12,200 registers hang on the free-running part of the tree and the rest behind
39 clock gates in the netlist, the kit's ICG behind ``clock_gate`` with ``scan_en`` on the test
enable. ``reg_clk`` has its own small tree of 87 registers in the south-west
corner, next to ``reg_front``.

Leaf clusters hold at most ten sinks within 25 um. The builder's own choice
was 50 um, and in ``signoff_3`` each staging skid-slot gate's leaf buffers
drove ten flops over 70 to 80 um of routed wire, which gave 355 ps of clock
slew at TT against the 60 ps limit and clocked those port registers 184 ps
after the mean.

The trunk is every clock net whose loads are all clock buffers, inverters,
gates or macros. It is routed on M5 to M7 with twice the minimum spacing (the
``clock_trunk`` rule), while the leaf nets keep the default rule and M2 to
M7. The tree is balanced on an estimate of M5 wire at minimum width (19.3 ohm
and 0.172 fF per um), which the rule keeps honest, since M6 and M7 have less
resistance and the doubled spacing takes out most of the coupling that the
extraction would add. Before the rule, a 90 um trunk branch to a macro buffer
was routed partly on M4 and took 160 ps at FF once extracted, against 42 ps
estimated.

The tree builder would put the macros on a tree of their own, clocked well
before the registers that feed them. So their clock pins are taken off ``clk``
before the tree is built. Afterwards each macro is fed from the register tree
one level above the free-running leaf buffer nearest its clock pin beyond the
pin face. A head buffer (BUFx12f) beside that leaf taps the input net of the
leaf's parent buffer and drives a trunk net on the ``clock_trunk`` rule to a
relay buffer just outside the pin-face halo, which drives the clock pin. The
macro's long feed wire (up to 86 um for the QP-state banks, whose pins face
the column between them) then stands in for a leaf stage and runs on the
trunk layers.

The macros are compared with the register mean twice. The tree stage adds
delay buffers beside the clock pin of any macro more than 30 ps early on the
placement estimate, before hold repair. The global route stage trims the
branches again on the global route's wires and then compares the macros
again, adding buffers until every early macro is within one step (18 ps) of
the mean. A macro that arrives late can't be corrected by delay and is
reported.

Synthesis gives each enable one clock gate, and the placer leaves it beside
its enable logic, 30 to 100 um from the registers it gates. Such a gate sits at
the top of a large branch, so its own clock pin arrives early (341.6 ps against
614.0 ps at the registers in ``cts_10``) and the enable path into it loses the
difference. Before the tree is built, each gate with more than 32 register
clock pins is copied. Its registers are split in halves along the longer side
of their bounding box until each group holds at most 32, and each group gets a
copy of the gate (named ``<gate>_part<n>``) at the centre of the group. The
copies share the gate's clock, enable and test enable nets. On the RTL of
``rtl_12`` the 39 gates become 768.

The builder balances the gated branches against the free-running tree only
roughly. In the first run their mean latencies spread from 477 to 559 ps at
SS, and the west port registers, which sit behind gates, were up to 68 ps from
the mean. Port registers must clock within 5% of the period (59 ps) of the mean
arrival, so after the tree the flow finds the root of every branch (each gate's
clock pin, and each buffer whose subtree is free-running) and puts delay
buffers at the roots of the early branches until every branch mean is within
18 ps of the latest. This brought the branch means to 539 to 557 ps at SS and
the west port registers to within 28 ps of the mean (39 ps at FF).

The trim works at SS. At FF the gated branches end up 20 to 40 ps later than
the free-running tree, so scan-in paths from early free-running leaves into
gated branches need hold buffers.

Even split, each gate copy still sits a level or two above its leaf buffers,
and on the tree of ``cts_18`` the copies' clock pins were reached 74 ps before
the registers (medians 539 and 614 ps at SS). Placement repair, which runs
with ideal clocks, therefore sets a latency of -75 ps on every gate's clock
pin, and 0 on every register's, so that the enables are timed as on the tree
and the registers behind the gates are not. It also repairs setup to a margin
of 50 ps. Once the tree is built, a path's own clock branches take the 5%
derate at launch and capture, which at the mean insertion of 614 ps, less
about 13 ps of common-path credit, costs some 48 ps on every path.


Scan
====

Every flip-flop is a scan flop (ASAP7 ``SDFH``, which has only QN, so chains
invert at every flop). The flops are swapped in by our own script on the
database after the floorplan and stitched by location after global placement.
There are 16 chains on ``clk``, of 1,848 or 1,849 flops, which take 18.5 us to
load at 100 MHz, and one chain of 87 flops on ``reg_clk``. The clock domains are never mixed in
a chain, so no lockup latch is needed, and no chain ends on the first stage of
a synchronizer.


Threshold voltage
=================

Synthesis maps to LVT, which flops and clock buffers keep. RVT replaces LVT
where slack allows, and SLVT is used only for repair, on at most 28% of
instances. From the first run we report SLVT share and the cell classes that
the kit update will ban, and we keep setup margin on the CRC stages, whose
XOR2 and XNOR2 cells lose SLVT in that update.


Routing
=======

Signals are routed on M2 to M7. The global route keeps a quarter of M2 to M4
free for the detailed router, because every cell pin is reached on those
layers, and a tenth of M5 to M7, which carry the long bus wires and have no
pins under them except at the macro faces. Each staging column has to pass
1,042 signals north (512 write data, 512 read data and the address and
controls of two macros) through 20 um, which is about 960 vertical tracks on
M3, M5 and M7 with a quarter kept. The rest then spills over the macros, where
only M6 runs east-west, so the upper layers keep less.

The tree stage repairs timing on placement estimates. The global route's
wires carry 11 to 43% more capacitance than those (the most on short nets,
from vias and pin access), and timing is steep in wire load, so a stage of its
own (``global_route_repair``) repairs slew, capacitance and setup on the
global route's parasitics and reroutes the changed nets globally before the
detailed router starts. Its hold repair runs on placement estimates inside one
incremental global route, because on the global route's parasitics every
delay cell it inserts routes its nets again at once. The stage ends with a
whole global route of the repaired netlist, since an incremental route only
reroutes the changed nets and can leave overflow that it does not clear.

Detailed routing runs in three stages, each saving its database:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Job
   * - ``route``
     - detailed route of the repaired global route's guides
   * - ``route_repair``
     - slew, capacitance, hold and setup repair on the extracted parasitics
       (with placement estimates for the nets it changes), legalization, and
       new guides for every net on a changed cell, whose wires are removed.
       The guide route runs around the other nets' wires, which leave local
       overflow, so it accepts the overflow after two extra iterations and
       leaves it to the detailed router
   * - ``reroute``
     - detailed route of those nets, then extraction and timing

A full route takes longer than a working session. The router therefore writes
its database after every pass, under a key of the stage's inputs, and a stage
that was stopped starts again from the last pass it saved. On a database that
already has wires, the router's first three passes only route the nets that
have none, and the later passes repair what is left, so a resumed route is
not the same as one that ran through. On a routed database the router can
also stop with ``DRT-1231`` on a pin whose net was not touched, because the
old wires cover every access point. The pins are then read from the log,
their nets' wires removed and the route started again, at most five times.


Kit update by ECO
=================

Once the frozen design passes sign-off, the kit update bans every SLVT xp33
cell and the SLVT XOR2 and XNOR2 cells, and raises wire capacitance by 12% on
M1 to M7 for both placement estimates and extraction. A Python technology
set-up script makes the updated kit's cell list and RC rules from the
installed kit, outside the repository.

We take the update by ECO on the frozen database. The frozen RTL and scripts
stay as they are, so that the frozen database can be rebuilt, and the ECO is a
script on that database. It is done when no banned instance is left, the same
targets are met, no SRAM, pin or outline has moved, and at most 10% of
instances have changed. Both the frozen run and the ECO are handed off and
signed off on the same limits.


Kit set-up
----------

``make kit`` runs ``flow/kit_update.py``, which reads the installed ASAP7
platform where it lies and writes the updated kit to ``build/kit``. None of it
is committed. The banned cells are found by name in the Liberty files (every
corner and Vt flavour) and cell LEFs that ``flow/libraries.tcl`` names. A
cell's Vt flavour is the suffix of its name (``_R``, ``_L`` or ``_SL`` for RVT,
LVT and SLVT). The update bans 36 cells, 30 SLVT xp33 cells and the three drive
strengths each of SLVT ``XOR2`` and ``XNOR2``.

.. list-table::
   :header-rows: 1

   * - File in ``build/kit``
     - Contents
     - Read by
   * - ``dont_use.tcl``
     - ``kit_dont_use``, a Tcl list of the banned cells
     - Yosys and OpenROAD, on top of the flow's ``dont_use``
   * - ``dont_use.txt``
     - the same cells, one a line
     - scripts and reports
   * - ``setRC.tcl``
     - the platform's ``setRC.tcl`` with 12% more capacitance on M1 to M7 and
       in the signal and clock wire estimates
     - placement estimates, in place of the platform's file
   * - ``rcx_patterns.rules``
     - the platform's OpenRCX rules with 12% more capacitance on M1 to M7
     - ``extract_parasitics``, and the ``rcx`` entry of each corner in the
       ECO's sign-off configuration
   * - ``summary.txt``
     - banned cells by class, and the capacitance values scaled on each layer
     -

A row of an OpenRCX table holds a spacing, the coupling and fringe
capacitance, and a resistance. In every ``OVER``, ``UNDER``, ``DIAGUNDER``
and ``OVERUNDER`` table of M1 to M7 both capacitances are scaled, and the
spacing and resistance are kept. ``RESOVER`` tables hold only spacings and
resistance, so they are copied unchanged, as is every table of M8, M9 and
``Pad``. The platform's ``setRC.tcl`` sets no RC on M8 and M9, and the kit's
copy leaves them unset too. The rules' ``Metal`` numbers follow the routing
layers of the technology LEF, whose count must match ``LayerCount``.

The script stops without writing anything on a cell name with no Vt flavour,
on finding no banned cell, on a banned cell that the Liberty files and LEFs
don't both hold, on an RC line it doesn't know, and on rules that it can't
parse (a table outside its section, a row that is not four numbers, a missing
``END DIST`` or a wrong number of widths). ``make kit-test`` runs it on four
bad inputs, which must each fail, and then on the kit. There it checks that
both dont-use lists agree, that every M1 to M7 capacitance is 1.12 times the
platform's and every other line of the rules is unchanged, and that OpenROAD's
``report_layer_rc`` shows the scaled estimate. ``make kit-extract`` extracts a
routed database (``KIT_DATABASE``) with both rules files and compares the
total wire capacitance. It takes a few minutes at 200,000 cells, so it runs
outside CI.


ECO stages
----------

``make eco`` runs the ECO on ``build/sundress_rre/final.odb``, which make
rebuilds from the frozen scripts, and writes every database and view to
``build/sundress_rre_eco``. Each stage is one OpenROAD session. Every stage
that times the design extracts it with the kit's rules, reads that SPEF into
the slow and the fast corner, and reads the kit's estimate and banned cells on
top of the flow's constraints.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - ``eco_timing``
     - ``flow/eco_timing.tcl``
     - the frozen database's setup, hold, slew and capacitance on the kit's
       RC, and its banned instances, in ``reports/eco_timing.txt``
   * - ``eco_swap``
     - ``flow/eco_swap.tcl``
     - fill removed, and each banned instance swapped for its LVT twin (RVT
       where no LVT twin has the same pins and width)
   * - ``eco_repair``
     - ``flow/eco_repair.tcl``
     - slew, capacitance, setup and hold repair with the banned cells as
       dont-use, legalization with unchanged cells locked, and the
       incremental global route of every net on a changed cell
   * - ``eco_route``
     - ``flow/eco_route.tcl``
     - detailed route, and a second extraction and timing report
   * - ``eco_final``
     - ``flow/eco_final.tcl``
     - fill, supplies, ``final.odb``, DEF, netlists, SDC and GDS
   * - ``eco-check``
     - ``scripts/eco_checks.py``
     - banned instances left, share of instances changed and SRAM places
       against the frozen database

An SLVT twin swap needs no new wires, because the three Vt flavours of an
ASAP7 cell differ only in their implant layers. ``eco_route`` uses the same
saved-pass router as the frozen flow, with its ``DRT-1231`` retry (see
Routing).

The ECO is signed off by ``signoff/sundress_rre_eco.toml`` on the locked ECO
limits, with the kit's rules as each corner's ``rcx``. Its ``[frozen]`` table
starts from the frozen database and keeps pins, pin order and outline. A goal
holds the changed instances (``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved``) to 10% of the frozen cells, and
``make signoff-eco`` runs sign-off and then the ECO's own checks.


Ordering models
===============

The ordering rules are model-checked in Murphi before the ordering RTL is
written. One model covers the messages between requester, responder and send
queue engine, and one covers the ``ord_engine`` pipeline cycle by cycle with
its banks, write buffers and bypasses, each at the smallest size at which
requests collide. They check table ownership, counts, response and fence order
and freedom from deadlock, and every counterexample becomes a testbench case.
