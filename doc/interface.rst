================================
Sundress-RRE ports and registers
================================

Sundress-RRE answers inbound RDMA Read Requests from host memory and matches
inbound Read Responses to the reads our own send queue engine has posted. On
the west edge it sees iWARP traffic (MPA, DDP and RDMAP) one FPDU per
AXI4-Stream packet. On the east edge it issues host read descriptors, takes
the host's completions, passes checked response data to the placement engine,
and grants reads and releases fences for the send queue engine. The placement
engine's write bus passes through from the north edge to the south edge.

This document is what a testbench sees. How the block does it is in the
Sundress-RRE specification.


Conventions
===========

Every port is synchronous to ``clk`` except the register port, which is
synchronous to ``reg_clk``, and the two resets, which may change at any time.

A valid/ready transfer happens on a rising edge at which both are high. A
source never waits for ready before raising valid, and once valid is high it
holds valid and its data until the transfer. Every ready that the block drives
comes from a register.

Byte lane k of a 512-bit bus is ``data[8k+7:8k]``, and lane 0 is the first byte
on the wire. Protocol fields of more than one byte are big-endian in the byte
stream, so the first byte of a field is its most significant byte. The one
exception is the CRC32c field of an FPDU (see `CRC32c`_).

On ``rx_`` and ``tx_``, ``tkeep`` is contiguous from lane 0 on every beat, only
the last beat of a packet may be partial, and because FPDU lengths are
multiples of four a last beat always holds whole 32-bit words. On ``hc_`` and
``pl_`` the data is placed by address instead, so the first beat may start at
any lane (see `Host read completions`_ and `Placement data`_).

A queue pair number (QP) is 10 bits, so there are 1,024 QPs. ``NUM_CONTEXTS``
is the number of response contexts, 4 unless the runs table records another
value.


Port list
=========

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 843.75 MHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``clk``
   * - ``reg_clk``
     - in
     - 1
     - Register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - Register port reset, active low
   * - ``rx_tvalid``, ``rx_tready``
     - in, out
     - 1, 1
     - Receive stream handshake (TCP offload engine)
   * - ``rx_tdata``, ``rx_tkeep``
     - in
     - 512, 64
     - Receive data and byte enables
   * - ``rx_tlast``
     - in
     - 1
     - Last beat of an FPDU
   * - ``rx_tuser``
     - in
     - 10
     - QP of the FPDU, constant over the packet
   * - ``tx_tvalid``, ``tx_tready``
     - out, in
     - 1, 1
     - Send stream handshake (TCP offload engine)
   * - ``tx_tdata``, ``tx_tkeep``
     - out
     - 512, 64
     - Send data and byte enables
   * - ``tx_tlast``
     - out
     - 1
     - Last beat of an FPDU
   * - ``tx_tuser``
     - out
     - 10
     - QP of the FPDU, constant over the packet
   * - ``hrd_valid``, ``hrd_ready``
     - out, in
     - 1, 1
     - Host read descriptor handshake
   * - ``hrd_data``
     - out
     - 128
     - Host read descriptor
   * - ``hc_tvalid``, ``hc_tready``
     - in, out
     - 1, 1
     - Host completion handshake
   * - ``hc_tdata``, ``hc_tkeep``
     - in
     - 512, 64
     - Completion data and byte enables
   * - ``hc_tlast``
     - in
     - 1
     - Last beat of a completion
   * - ``hc_tuser``
     - in
     - 8
     - Tag of the descriptor the completion answers
   * - ``pl_desc_valid``, ``pl_desc_ready``
     - out, in
     - 1, 1
     - Placement descriptor handshake
   * - ``pl_desc_data``
     - out
     - 128
     - Placement descriptor
   * - ``pl_tvalid``, ``pl_tready``
     - out, in
     - 1, 1
     - Placement data handshake
   * - ``pl_tdata``, ``pl_tkeep``
     - out
     - 512, 64
     - Placement data and byte enables
   * - ``pl_tlast``
     - out
     - 1
     - Last beat of a segment
   * - ``pl_tuser``
     - out
     - 1
     - Segment good, valid on the last beat
   * - ``sq_req_valid``, ``sq_req_ready``
     - in, out
     - 1, 1
     - Send queue request handshake
   * - ``sq_req_op``
     - in
     - 1
     - 0 read post, 1 fence query
   * - ``sq_req_qp``
     - in
     - 10
     - QP of the request
   * - ``sq_req_stag``, ``sq_req_to``, ``sq_req_len``
     - in
     - 32, 64, 32
     - Sink STag, sink TO and length of a posted read
   * - ``sq_rel_valid``, ``sq_rel_ready``
     - out, in
     - 1, 1
     - Send queue answer handshake
   * - ``sq_rel_qp``
     - out
     - 10
     - QP of the answer
   * - ``sq_rel_kind``
     - out
     - 2
     - Kind of answer (see `Send queue requests and answers`_)
   * - ``ev_valid``, ``ev_ready``
     - out, in
     - 1, 1
     - Error event handshake (QP manager)
   * - ``ev_data``
     - out
     - 32
     - Error event
   * - ``pwb_in_valid``, ``pwb_in_data``
     - in
     - 1, 576
     - Placement write bus from the north edge
   * - ``pwb_out_valid``, ``pwb_out_data``
     - out
     - 1, 576
     - Placement write bus to the south edge
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - Register access request and write select
   * - ``reg_addr``
     - in
     - 8
     - Register word address
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_ack``, ``reg_err``
     - out
     - 1, 1
     - Acknowledge and error
   * - ``reg_rdata``
     - out
     - 32
     - Read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - Scan shift enable and test mode, both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - Scan chains


Framing
=======

The TCP offload engine delivers one MPA FPDU per packet on ``rx_``, starting at
lane 0, with MPA markers negotiated off. The block sends FPDUs on ``tx_`` the
same way. An FPDU is laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bytes
     - Content
   * - 0 to 1
     - ULPDU_Length, the length of the ULPDU in bytes (DDP header included)
   * - 2 to 1 + ULPDU_Length
     - ULPDU (DDP header, RDMAP header where there is one, payload)
   * - next 0 to 3
     - Pad, zero, up to a multiple of four bytes
   * - last 4
     - CRC32c

The first two bytes of the ULPDU are the DDP and RDMAP control bytes.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Bits 7 to 0
   * - 2
     - T (7), L (6), reserved (5 to 2), DV (1 to 0) = 01
   * - 3
     - RV (7 to 6) = 01, reserved (5 to 4), opcode (3 to 0)

Opcode 0001 is a Read Request and 0010 a Read Response. T is 1 for a tagged
header and 0 for an untagged one, and L marks the last segment of a message.
Reserved bits are sent as zero and ignored on receive.

Read Request
------------

A Read Request uses the untagged header on queue 1 and is always exactly one
beat of 52 bytes (``tkeep`` = ``0x000F_FFFF_FFFF_FFFF``).

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Bytes
     - Field
     - Value
   * - 0 to 1
     - ULPDU_Length
     - 46
   * - 2, 3
     - Control
     - ``0x41``, ``0x41``
   * - 4 to 7
     - Reserved
     - 0
   * - 8 to 11
     - QN
     - 1
   * - 12 to 15
     - MSN
     - Not checked
   * - 16 to 19
     - MO
     - 0
   * - 20 to 23
     - Sink STag
     -
   * - 24 to 31
     - Sink TO
     -
   * - 32 to 35
     - Read size in bytes
     - 0 allowed
   * - 36 to 39
     - Source STag
     -
   * - 40 to 47
     - Source TO
     -
   * - 48 to 51
     - CRC32c
     -

A Read Request packet that is not one beat of 52 bytes, or whose ULPDU_Length,
T, L, DV, RV, opcode, QN or MO differ from the table, is malformed. The MSN is counted in the
QP state (eight bits) but a mismatch is not reported.

Read Response
-------------

A Read Response segment uses the tagged header and carries the data sink's
STag and the TO of its first payload byte. The payload starts at byte 16.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Bytes
     - Field
     - Value
   * - 0 to 1
     - ULPDU_Length
     - 14 + payload length
   * - 2, 3
     - Control
     - ``0x81`` (``0xC1`` on the read's last segment), ``0x42``
   * - 4 to 7
     - STag
     - Sink STag of the read
   * - 8 to 15
     - TO
     - Sink TO of the first payload byte
   * - 16 onwards
     - Payload, pad, CRC32c
     - Payload may be empty

A received Read Response is malformed if its ULPDU_Length is below 14 or if the
packet length differs from ``2 + ULPDU_Length`` rounded up to a multiple of
four, plus four. Any other opcode, a DV or RV other than 01, or a Read Request
with T set or a Read Response with T clear, is a bad opcode. A received Read
Response may have any ULPDU_Length up to 65,535. MULPDU bounds only the FPDUs
that the block sends.

CRC32c
------

The CRC is CRC32c (polynomial ``0x1EDC6F41``, reflected, initial value
``0xFFFFFFFF``, final XOR ``0xFFFFFFFF``) over ULPDU_Length, the ULPDU and the
pad in wire order. Its four bytes are sent least significant byte first. For
example, the CRC of the ASCII bytes ``123456789`` is ``0xE3069283``, which goes
on the wire as ``83 92 06 E3``. Computed over a whole FPDU including its CRC
field, the CRC of a good FPDU is ``0x48674BC7``.

When CONTROL bit 0 is 0 the receive CRC is not checked, so a CRC error is
neither reported nor counted and the FPDU is treated as good. An FPDU is
checked under the value of the bit when its check is made, which can be long
after its ``rx_`` transfer while ``pl_tready`` is low.


Receive stream
==============

``rx_tready`` is low during core reset and the QP sweep that follows it (see
`Resets`_), and at other times when the block is full. Every packet is one
FPDU, and the block handles each as below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - FPDU
     - Outcome
   * - Good Read Request
     - Accepted against the QP's IRD limit (see `Responses`_)
   * - Read Request with a CRC error
     - Dropped with event 1. The QP state is unchanged.
   * - Read Request on a QP that is closed or in error
     - Dropped with event 7
   * - Read Request beyond the QP's IRD limit
     - Dropped with event 2
   * - Read Response
     - Checked against the QP's outstanding reads and passed to ``pl_``
       (see `Placement data`_)
   * - Read Response with a CRC error
     - Event 1. The segment is passed to ``pl_`` marked bad, which moves the
       QP to error.
   * - Bad opcode or malformed Read Request
     - Dropped with event 3, nothing reaches ``pl_``
   * - Read Response with ULPDU_Length below 14
     - Dropped with event 3 (event 1 instead when its CRC fails), nothing
       reaches ``pl_``
   * - Read Response whose packet length disagrees with ULPDU_Length
     - Event 3. Its CRC is the packet's last four bytes, and event 1 follows
       when that fails. The segment goes to ``pl_`` marked bad, with a
       descriptor length of ULPDU_Length - 14, up to the packet's last beat or
       the end that ULPDU_Length gives, whichever comes first.

An FPDU that fails its CRC gives event 1. Whether the same FPDU also gives
event 3, 4 or 5 is left open, and the testbench accepts either.

FPDUs are handled in ``rx_`` order. A Read Request is therefore judged against
its QP's state and IRD limit when it is processed, behind the response segments
ahead of it, and that can be long after its ``rx_`` transfer while
``pl_tready`` is low. A close of the QP in that time still acts first: a Read
Request taken on ``rx_`` before ``reg_req`` of a close and not processed when
the close takes effect is dropped with event 7, also when the QP has been
reopened since (see `Closing a QP and errors`_).


Responses
=========

An accepted Read Request is answered with one or more Read Response FPDUs on
``tx_``. Each carries ``min(MULPDU - 14, bytes left)`` payload bytes, so every
FPDU but the last has a ULPDU_Length of exactly MULPDU. The TO of each FPDU is
the sink TO plus the offset of its first byte in the read, and L is set on the
last. A zero-length read is answered as in `Zero-length reads`_.

Take QP 5 receiving a Read Request for 4,000 bytes from source STag
``0x1234`` at source TO ``0x10000`` into sink STag ``0xABCD`` at sink TO
``0x200``, with MULPDU 1,440. The block sends three FPDUs with 1,426,
1,426 and 1,148 payload bytes at TO ``0x200``, ``0x792`` and ``0xD24``, and L
set on the third. The first two are 1,448 bytes long (23 beats, the last with
lanes 0 to 39), the third 1,168 bytes (19 beats, the last with lanes 0 to 15).

The responses of one QP leave in the order the requests were accepted, and
the FPDUs of one read leave in order. FPDUs of different
QPs may interleave FPDU by FPDU, but never within a packet. ``tx_tvalid`` may
drop between beats of a packet.

A read counts against its QP's IRD limit from its acceptance until the block
releases it. That happens after the whole completion of its last FPDU has been
taken on ``hc_``, at least 4 cycles before that FPDU's first beat is offered on
``tx_``, and earlier while FPDUs ahead of it wait on ``tx_``. With no other
traffic on ``rx_``, a Read Request whose last beat is taken on ``rx_`` up to 9
cycles before ``tx_tvalid`` rises for that FPDU is checked against the lowered
count, and one taken 10 or more cycles before is checked against the old one.
Read Requests and Read Response segments that reach the ordering engine in
the same cycles go first, so with other traffic the release can come later.
Once it has waited 8 cycles, ``rx_tready`` is held low until it is made.
Whatever the traffic, a Read Request whose last beat is taken on ``rx_`` 8 or
more cycles after the last beat of that FPDU is taken on ``tx_`` is checked
against the lowered count. A request that arrives within two cycles of the
idle-traffic point above, or with other traffic between that point and this
bound, may be accepted or refused with event 2.
A peer is at least a network round trip away, so it never sees the difference.


Host read descriptors
=====================

Each Read Response FPDU with payload gets exactly one host read descriptor,
which reads exactly that FPDU's payload bytes from host memory.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - ``hrd_data`` bits
     - Field
     - Meaning
   * - 127 to 120
     - tag
     - {context (3 bits), sequence (5 bits)}
   * - 119 to 112
     - reserved
     - 0
   * - 111 to 96
     - length
     - Payload bytes of the FPDU, 1 to 2,034
   * - 95 to 64
     - stag
     - Source STag of the read
   * - 63 to 0
     - to
     - Source TO plus the FPDU's offset in the read

In the example above the first descriptor has length 1,426 at the request's
source TO, the second starts 1,426 bytes later. Descriptors of one read are
issued in FPDU order. Descriptors of different reads may interleave.


Host read completions
=====================

The host answers every descriptor with one packet on ``hc_`` carrying
``hc_tuser`` equal to the descriptor's tag. Completions return in the order
the descriptors were issued, across all contexts. A packet carries exactly the
descriptor's length in bytes, placed by host address. The first byte sits at
lane ``to mod 64`` of the first beat, later beats are full, and ``hc_tkeep``
marks the valid lanes. The first beat's ``hc_tkeep`` runs from that lane to
lane 63, or to the last byte if the packet is one beat. The last beat's runs
from lane 0 to the last byte.

For the second descriptor of the example (source TO ``0x10592``) the first beat
has lanes 18 to 63, 21 full beats follow, and the last beat has lanes 0 to 35.

A descriptor is outstanding from its transfer on ``hrd_`` until its completion
packet has been taken. A completion packet is judged at the transfer of its
first beat on ``hc_``, however long that beat then waits inside the block, and
a descriptor taken on ``hrd_`` at that same edge is not yet outstanding for it.
A completion packet whose tag is not that of the oldest descriptor outstanding
at that transfer is taken whole and dropped with event 6 (QP field 0), nothing
of it is sent, and the oldest descriptor stays outstanding. This holds also for
the tag of a descriptor that is waiting on ``hrd_`` and has not yet been taken.
A packet whose length differs from its descriptor's is outside this specification.

``hc_tready`` is low during core reset and the sweep, and can drop for up to 11
cycles in a row while the staging memory is busy.


Placement descriptors
=====================

Every received Read Response segment that is not dropped gives one placement
descriptor. It is transferred before or in the same cycle as the segment's
first ``pl_`` beat, and the placement engine must take descriptors without
waiting for data.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - ``pl_desc_data`` bits
     - Field
     - Meaning
   * - 127 to 118
     - qp
     - QP of the segment (from ``rx_tuser``)
   * - 117
     - last_segment
     - L bit of the segment
   * - 116 to 112
     - reserved
     - 0
   * - 111 to 96
     - length
     - Payload bytes of the segment
   * - 95 to 64
     - stag
     - STag of the segment
   * - 63 to 0
     - to
     - TO of the segment's first payload byte

Descriptors and data segments come in the order the segments arrived on
``rx_``.


Placement data
==============

The payload of each segment is passed to ``pl_`` as it arrives, placed by sink
address. The first byte sits at lane ``TO mod 64`` of the first beat, later
beats are full, and ``pl_tkeep`` marks the payload bytes. For example, a
segment of 100 bytes at TO ``0x1003`` is two beats, lanes 3 to 63 and then
lanes 0 to 38.

``pl_tuser[0]`` on the last beat says whether the segment is good. It is 1
when the CRC is good (or not checked) and the segment passed the table check,
and it is meaningful only on the last beat. The last beat may wait for the CRC
result. The placement engine must discard a segment marked bad.

The table check compares a segment with the QP's next read that has not yet
seen its last segment, taking the QP's reads in the order they were posted.
The segment is good when the QP is open and not in error, that read exists and
has been granted, the segment's STag equals the read's sink STag, its TO
equals the read's next expected TO (the posted sink TO advanced by the earlier
good segments), and its length fits the bytes the read still expects. A
segment with L set must use up exactly the bytes left. A failure gives event 4
(no such read) or event 5 (STag, TO or length mismatch), and the segment is
still passed, marked bad.

When the last beat of a segment with L set is taken on ``pl_``, the read is
complete. Only then may a completion grant a waiting post or release a fence
on that QP. A QP_CONFIG write can also grant a waiting post (see
`QP registers`_). When the last beat of a segment marked bad is taken, the QP moves to
error, if it is open and not already there, and its reads are flushed (see `Closing a QP and errors`_).
The exceptions are segments of reads that a flush has already freed, which are
described there.

For example, QP 4 is open with no read posted, and a Read Response segment
with a good CRC arrives for it. It is passed marked bad with event 4, and
taking its last beat moves QP 4 to error with event 8 (detail 0). The same
holds for a second L segment after QP 4's only read has completed.


Send queue requests and answers
===============================

The send queue engine posts every RDMA Read Request it intends to send
(``sq_req_op`` = 0, with the read's sink STag, sink TO and length) and sends it
to the peer only once the block has granted it. Before it sends anything past
a read fence it asks with a fence query (``sq_req_op`` = 1, only ``sq_req_qp``
matters) and waits for the release. It presents a new post or fence on a QP
only after the previous one on that QP has been answered, so each QP has at
most one post or fence waiting.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - ``sq_rel_kind``
     - Answer
     - Given
   * - 0
     - read granted
     - At once if the QP has fewer than ORD reads granted, else when a
       completion on ``pl_`` or a QP_CONFIG write leaves it with fewer than
       ORD reads granted
   * - 1
     - fence released
     - At once if the QP has no read outstanding, else when its last
       outstanding read completes on ``pl_``
   * - 2
     - read flushed
     - For a post on a closed or error QP, or a waiting post when its QP is
       flushed
   * - 3
     - fence flushed
     - For a fence on a closed or error QP, or a waiting fence when its QP is
       flushed

Every post gets exactly one answer of kind 0 or 2 and every fence one of kind
1 or 3. A post is accepted whatever the table occupancy, because
``sq_req_ready`` is held low while the outstanding-read table (256 entries)
has no room for the posts already in flight. ``sq_req_ready`` is also low
during core reset and the sweep. While ``sq_rel_ready`` is low the answers are
held in order, and the block may stop taking posts, fences, response data and
QP_CONFIG writes until it rises. A post or fence is judged when the ordering
engine processes it, which can be long after its ``sq_req_`` transfer while
``sq_rel_ready`` is low, so a QP_CONFIG write acknowledged in between applies
to it. The order of answers for different QPs is free.


Events
======

``ev_data`` is ``{code[3:0], qp[9:0], detail[17:0]}``, and detail is 0 except
where the table gives it.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Code
     - Event
     - QP and detail
   * - 1
     - MPA CRC error on receive
     - QP from ``rx_tuser``
   * - 2
     - Read Request beyond the IRD limit, dropped
     - QP
   * - 3
     - Bad opcode or malformed FPDU
     - QP from ``rx_tuser``
   * - 4
     - Read Response with no outstanding read, passed marked bad
     - QP
   * - 5
     - Read Response STag, TO or length mismatch, passed marked bad
     - QP
   * - 6
     - Host completion whose tag is not the oldest descriptor's, dropped
     - QP 0
   * - 7
     - Read Request on a QP that is closed or in error, dropped
     - QP
   * - 8
     - QP flushed
     - QP, detail = table entries freed

The event queue holds eight events. An event that finds it full is lost and
counted in EV_DROPPED, because no source ever waits for the queue. Events from
one source keep their order. Events raised in the same cycle by different
sources are queued in a free order.


Register port
=============

The register port uses a four-phase handshake on ``reg_clk``:

1. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four until ``reg_ack`` rises.
2. The block raises ``reg_ack`` with ``reg_rdata`` and ``reg_err`` valid and
   holds them until ``reg_req`` falls.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The host raises the next ``reg_req`` only after
   it has seen ``reg_ack`` low.

Every access crosses to the core clock and back, so it takes several
``reg_clk`` cycles. An access to the QP table also waits for a free cycle of
the ordering engine, where inbound requests, completions, posts and fences go
first. A write to QP_CONFIG also waits for completions already taken on
``pl_``, and a close for its flush (see `Closing a QP and errors`_).
``reg_rdata`` is 0 on a write and on any access answered with ``reg_err``.


Register map
============

``reg_addr`` is a word address. Access types are RO (read only), RW (read and
write) and WC (read only, and any write clears it without error). Unused bits
read as 0 and are ignored on write. Counters are 32 bits and wrap.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 14 54

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x52524501
     - Block identification
   * - 0x01
     - CONTROL
     - RW
     - 0x00000001
     - Bit 0 enables the receive CRC check
   * - 0x02
     - MULPDU
     - RW
     - 0x000005A0
     - Largest ULPDU sent (1,440), 64 to 2,048
   * - 0x03
     - STATUS
     - RO
     - 0x00000002
     - Bit 0 outstanding-read table full, bit 1 inbound read queue empty
   * - 0x04
     - EV_DROPPED
     - WC
     - 0
     - Events lost on a full event queue. Losses in the cycle of a clearing
       write are kept.
   * - 0x05
     - RX_FPDUS
     - RO
     - 0
     - Packets taken on ``rx_``, dropped ones included. A packet is counted
       once it has been checked, which can be long after its ``rx_`` transfer
       while ``pl_tready`` is low.
   * - 0x06
     - TX_FPDUS
     - RO
     - 0
     - FPDUs sent on ``tx_``
   * - 0x07
     - CRC_ERRORS
     - RO
     - 0
     - FPDUs found with a CRC error while the check is enabled. Like
       RX_FPDUS, an FPDU is counted once it has been checked.
   * - 0x08
     - IRD_SUM
     - RO
     - 0
     - Sum of the IRD limits of all open QPs
   * - 0x10
     - QP_INDEX
     - RW
     - 0
     - Bits 9 to 0 select the QP for the three registers below
   * - 0x11
     - QP_CONFIG
     - RW
     - 0
     - Bit 31 valid (open), bits 9 to 5 IRD limit, bits 4 to 0 ORD limit
   * - 0x12
     - QP_STATE_LO
     - RO
     - 0
     - Bits 31 to 0 of the QP word
   * - 0x13
     - QP_STATE_HI
     - RO
     - 0
     - Bits 63 to 32 of the QP word

An access is answered with ``reg_err`` and has no effect when:

- it reads or writes an address not in the table,
- it writes an RO register,
- it writes MULPDU with a value outside 64 to 2,048 (the whole 32-bit value is
  compared),
- it writes QP_CONFIG with an IRD or ORD limit above 16,
- it writes QP_CONFIG so that IRD_SUM would exceed 256,
- it arrives during core reset or the QP sweep after it.

Changes to CONTROL apply to FPDUs whose last beat arrives after ``reg_ack``.
Changes to MULPDU apply to reads that a context takes after ``reg_ack``. A
read taken while the access is in progress may use either value.

QP registers
------------

A write to QP_CONFIG acts on the QP in QP_INDEX as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - valid
     - Outcome
   * - 0 to 1
     - Opens the QP with a fresh word (counts zero, no reads, error and fence
       clear, MSN zero) and the written limits. late_count is kept.
   * - 1 to 1
     - Changes the limits, which apply to every event of the QP processed
       after ``reg_ack``. If a post waits and the QP is not in error and has
       fewer reads granted than the new ORD, the write grants it, and its kind
       0 answer is queued on ``sq_rel_`` before ``reg_ack`` rises. Such a
       write can therefore wait until ``sq_rel_ready`` rises.
   * - 1 to 0
     - Closes the QP and flushes its reads (see `Closing a QP and errors`_).
       ``reg_ack`` follows the end of the flush.
   * - 0 to 0
     - The QP stays closed

Every accepted write stores the written limits, so a read of QP_CONFIG
returns them whatever the valid bit. Lowering a limit below the current count
keeps the work already accepted or
granted, and no new request is accepted or read granted until the count falls
below the new limit. A limit of 0 is allowed. IRD_SUM counts the IRD limit of
every open QP, so 16 QPs at IRD 16 use up the 256 entries of the inbound read
queue, and opening a 17th with IRD 1 is refused with ``reg_err``. Opening it
with IRD 0 is accepted.

QP_STATE_LO and QP_STATE_HI read
the QP word afresh on each access, so the two halves may come from different
cycles while traffic runs.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - QP word bits
     - Field
     - Meaning
   * - 63
     - valid
     - QP open
   * - 62
     - error
     - QP in error
   * - 61
     - fence_pending
     - A fence query waits
   * - 60 to 56
     - ird_limit
     -
   * - 55 to 51
     - ord_limit
     -
   * - 50 to 46
     - inbound_count
     - Accepted Read Requests not yet answered
   * - 45 to 41
     - granted_count
     - Granted reads not yet complete
   * - 40
     - list_valid
     - The QP has reads in the table
   * - 39 to 32
     - ort_head
     - Oldest table entry
   * - 31 to 24
     - ort_tail
     - Youngest table entry
   * - 23
     - match_valid
     - The QP has a read, granted or waiting, that has not seen its L
       segment
   * - 22 to 15
     - match_ptr
     - Table entry the next segment is checked against
   * - 14 to 7
     - msn
     - Accepted Read Requests, low eight bits
   * - 6 to 3
     - late_count
     - Completions on ``pl_`` still owed by reads that a flush freed after
       the table check of their last segment had found them (see
       `Closing a QP and errors`_)
   * - 2 to 1
     - spare
     - 0
   * - 0
     - post_waiting
     - A post waits ungranted

The table entry numbers depend on the allocation order, which is free, so a
testbench checks only the counts and flags.


Pass-through
============

``pwb_out_valid`` is ``pwb_in_valid`` delayed by exactly two ``clk`` cycles,
and ``pwb_out_data`` holds the data of the last beat that entered with
``pwb_in_valid`` high, two cycles after it entered. There is no
back-pressure. The pipeline takes no reset, so the
delay stays two cycles through any reset of the block. The placement engine
holds ``pwb_in_valid`` low for at least two cycles during its own reset, and
``pwb_out_valid`` is defined two cycles after ``pwb_in_valid`` first is.


Scan and test pins
==================

In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both are
1, ``clk`` and ``reg_clk`` run at 100 MHz from the tester, every clock gate
passes its clock, and the reset synchronizers are bypassed so that ``rst_n``
and ``reg_rst_n`` act directly. Chains 0 to 15 run on ``clk`` and chain 16 on
``reg_clk``. The scan flops have only an inverting output, so a bit is
inverted at every flop it passes. The chain lengths are written by the scan
step of the flow. ``scan_out`` is tied low in the RTL and connected when the
chains are stitched.


Resets
======

``rst_n`` resets the core and ``reg_rst_n`` the register port. Each is taken
through a two-stage synchronizer on its own clock, so it acts two or three
edges after the pin changes. Each must be held low for at least four cycles of
its clock. A port does not accept a transfer while the logic behind it is in
reset, and the first transfer offered after a reset has ended is handled
normally.

Core reset alone
----------------

``rst_n`` is the AXI reset (ARESETn) of every core-clock interface (``rx_``,
``tx_``, ``hrd_``, ``hc_``, ``pl_desc_``, ``pl_``, ``sq_req_``, ``sq_rel_``,
``ev_``). Their partners drop their channel state with ours, so a packet cut by
the reset is lost on both sides and the host returns no completion for a
descriptor issued before it. From the third ``clk`` edge after ``rst_n`` falls
until the reset ends, every valid and ready of these ports is low. All core
state is lost, every register returns to its reset value, and the sweep below
closes every QP.

After ``rst_n`` rises the block writes the closed state into all 1,024 QP words
in 256 cycles. ``rx_tready``, ``hc_tready`` and ``sq_req_ready`` stay low until
that sweep ends and rise no later than 264 ``clk`` cycles after the first edge
that samples ``rst_n`` high. The first transfer offered then is taken.

The register port keeps working through a core reset. Every access that reaches
the core during the reset or the sweep, ID included, is answered with
``reg_err`` and ``reg_rdata`` 0. An access in progress when the core reset
starts is answered the same way. An access started near the end of the sweep
may get either answer, and the first access started after the readies have
risen works normally.

Pass-through through a reset
----------------------------

Neither reset touches the pass-through. Every beat leaves two cycles after it
entered, including beats that enter during a core reset and the first beat
after it.

Register reset alone
--------------------

``reg_rst_n`` is the reset of the register port's host as well, so the host
drops ``reg_req`` while it is low. ``reg_ack`` is low from the third
``reg_clk`` edge after ``reg_rst_n`` falls until the reset ends. An access in
progress is dropped and gets no ``reg_ack``. If it had already reached the
core it completes there, so a cut write may or may not have taken effect. All
core registers and QP words keep their values, and the core ports go on
working. An access whose ``reg_req`` rises in the first ``reg_clk`` cycle after
``reg_rst_n`` rises is handled normally.


Timing figures
==============

The testbench measures these figures and prints each as ``FIGURE name
value``.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Figure
     - Limit
     - Condition
   * - ``request_latency_cycles``
     - at most 10
     - The edge that takes a Read Request's beat on ``rx_`` is edge 0, and
       the edge that takes its first host descriptor on ``hrd_`` gives the
       latency. Holds when a context is free, the staging blocks for the
       first FPDU can be granted and ``hrd_ready`` is high, including bursts
       of up to ``NUM_CONTEXTS`` requests on QPs of one bank (equal QP bits
       1 to 0).
   * - ``pwb_latency_cycles``
     - exactly 2
     - Every beat, through any reset
   * - ``rx_beats_pct``
     - at least 95
     - Beats taken on ``rx_`` per cycle with a beat offered, in the workload
   * - ``tx_beats_pct``
     - at least 95
     - Beats sent on ``tx_`` per cycle of the measurement window, in the
       workload

The workload has host read latency of 64 cycles, completions at one beat per
cycle, MULPDU 1,440, reads of 2 to 16 KiB at random byte alignment on both
sides, the TCP offload and placement engines always ready, and a phase in
which a single QP sends 16 KiB reads back to back. Line rate needs 92.6% of
cycles (781.25 over 843.75 MHz). The worst alignment can turn 23 input beats
into 24 output beats, which bounds both directions at 95.8%.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A Read Request and a read post on one QP in one cycle
     - Both are handled, the request first. They change separate counts, so
       the result does not depend on the order.
   * - Two contexts completing in one cycle
     - Cannot happen. A context completes at the last beat of its last FPDU
       on ``tx_``, and ``tx_`` takes one beat of one FPDU per cycle.
   * - A QP_CONFIG write to a QP with work in flight
     - Accepted requests and granted reads go on. The new limits apply to
       events after ``reg_ack``, and a raised ORD grants a waiting post at the
       write (see `QP registers`_). For example, QP 33 at ORD 0 with a post
       waiting gets kind 0 for it as QP_CONFIG 0x80000004 takes effect.
   * - A post, or the completion of the QP's oldest read, close to a
       QP_CONFIG write that raises ORD
     - The post is granted once (kind 0), in either order.
   * - A completion whose tag has no outstanding descriptor
     - Taken whole and dropped with event 6. Nothing reaches ``tx_``.
   * - A post when the QP has ORD reads granted
     - Waits ungranted in its own table entry. It is granted (kind 0) once a
       completion on ``pl_`` or a QP_CONFIG write leaves the QP with fewer than
       ORD reads granted.
   * - A post and the completion of the QP's oldest read in one cycle, with
       ORD reached
     - The post is granted once, after the completion, in either order.
   * - A fence query while reads are outstanding
     - Released (kind 1) once the last beat of the QP's last outstanding read
       is taken on ``pl_``, never earlier, however long ``pl_tready`` is low.
   * - A fence query and the completion of the QP's last read in one cycle
     - Released once, after the completion, in either order.
   * - A segment of the next read arriving before the previous read's last
       beat is taken on ``pl_``
     - Checked against the next read, because the check moves on at the
       previous read's last segment and not at its completion.
   * - A MULPDU write while reads are in flight
     - Reads already taken by a context keep the old value for every FPDU
       (see `Register map`_).
   * - A QP closed or moved to error with a post or a fence waiting
     - See `Closing a QP and errors`_.
   * - A zero-length read
     - See `Zero-length reads`_.
   * - Opening QPs beyond 256 IRD in total
     - Refused with ``reg_err``. The inbound read queue can then never
       overflow.
   * - A request arriving as an earlier read of its QP completes
     - Accepted or refused with event 2, the order is free (see
       `Responses`_).
   * - The table full when a post is offered
     - ``sq_req_ready`` is low. A post is never refused for lack of space.
   * - Events from several sources in one cycle
     - All are queued while there is room, in a free order.

Closing a QP and errors
-----------------------

A QP is flushed when QP_CONFIG closes it or when a segment marked bad completes
on ``pl_`` and moves it to error. The flush frees every table entry of the
QP, answers a waiting post with kind 2 and a waiting fence with kind 3, and
raises event 8 with the number of entries freed. A close that frees nothing
may raise event 8 with detail 0 or no event at all. After a bad segment the
detail may or may not count the entry of that segment's read. Reads
that were already granted get no further answer. Response segments that
arrive afterwards for the QP find no outstanding read and give event 4.
Afterwards a post on the QP is answered with kind 2 at once, a fence with
kind 3, and a Read Request is dropped with event 7. An error QP leaves the
error state only by a close followed by an open.

The flush has ended when every entry of the QP is freed and its answers and
event 8 are queued. ``reg_ack`` of a close comes only after that, so a read of
QP_STATE_HI after it shows no reads in the table. A close of a QP in error
starts no flush, because the error has flushed the QP already.

For example, QP 9 at ORD 2 has reads A and B granted and post C waiting. A
close answers C with kind 2 and raises event 8 with detail 3. Had a fence been
waiting instead of C, it would be answered with kind 3 and the detail would be
2.

A segment already passed to ``pl_`` when its read is flushed keeps the verdict
it was given, and its completion on ``pl_`` then changes nothing, whatever
that verdict and its CRC. This holds after a reopen too. The flush also counts
in late_count the reads whose last segment (L set) had already found its read
in the table check, and the block drops the QP's completions on ``pl_`` until
the last of those has been taken. For example, QP 5 is closed while the last
beat of read A waits with ``pl_tready`` low, and is reopened. Read B is granted
and a fence is queried behind it. Taking A's last beat then neither releases
the fence nor completes B, and B's segments are checked and placed as usual,
also when A's segment was marked bad.

A write to QP_CONFIG is ordered against completions on ``pl_`` by when the
last beat is taken. A completion taken before ``reg_req`` of the write rises is
processed before the write, together with the flush it starts. One taken
after ``reg_ack`` is processed after the write, and one taken in between may
fall on either side. A bad segment whose last beat is taken before the
``reg_req`` of a close therefore moves the QP to error ahead of the close, and
one taken before the ``reg_req`` of the open never reaches the reopened QP. The
write waits for at most three completions and the flushes they start, but a
completion or a flush step may need room for an answer on ``sq_rel_``, and a
write that keeps the QP open needs room for the grant it may give, so the write
can wait until ``sq_rel_ready`` rises.

For example, QP 5 has read A granted and a fence waiting, and the send queue
engine holds ``sq_rel_ready`` low with four answers for QPs 6 to 9 queued. A
middle segment of A with a CRC error is taken on ``pl_``, and QP 5 is then
closed and opened. QP 5 moves to error, its fence is answered with kind 3 and
event 8 is raised before the close takes effect. The close finds QP 5 in error
and raises no second event 8. After the open, a post on QP 5 is granted with
kind 0.

A close is also ordered against the QP's FPDUs by their ``rx_`` transfer.
Every FPDU of the QP taken on ``rx_`` before ``reg_req`` of the close rises is
judged against the QP as it stood before the close, however long it waits
inside the block:

* A Read Request is either processed before ``reg_ack`` of the close, so that
  inbound_count shows it, or dropped with event 7. It is never answered on,
  nor counted against, a reopened QP.
* A Read Response segment whose table check has not been made when the close
  takes effect is passed marked bad with event 4. Every other segment keeps
  the verdict of its check.
* The completion on ``pl_`` of any such segment that is processed after the
  close changes nothing, whatever its verdict and CRC, also after a reopen.

This holds as well for the close of a QP in error or already closed. An FPDU
taken after ``reg_ack`` of the open is judged against the reopened QP, and one
taken in between may be judged either way.

For example, QP 45 at ORD 4 has read A granted and ``pl_tready`` is low. Six
one-beat segments of A are taken on ``rx_``, the third with a CRC error, and
QP 45 is closed and reopened. Read B is granted and B's segment is taken on
``rx_``. The segments of A whose check had not been made at the close are
passed marked bad with event 4, and A's third segment is passed bad with event
1. When ``pl_tready`` rises, QP 45 stays open and B's segment is placed good
and completes B. The same holds when A's third segment failed its TO compare
before the close, or when QP 45 had no read and the segment found none. A Read
Request on QP 50 taken on ``rx_`` behind A's segments, before QP 50 is closed
and reopened, is dropped with event 7 when its turn comes, and the reopened
QP's first Read Request is accepted.

A segment of the old read that is taken on ``rx_`` after the close is checked
against the reopened QP's reads like any other segment. It fails the
STag, TO or length compare and moves the QP to error, unless the new read uses
the old read's sink STag with a TO and length that the old segment fits, in
which case the old data is placed for the new read. Software must therefore not
post a read with the old read's sink STag on a reopened QP until the old read's
responses can no longer arrive. If the reopened QP has no read outstanding, the
old segment finds none and moves the QP to error like any other segment on an
open QP without a read.

A flush starts when the close of an open QP takes effect, or when the
completion of a bad segment is processed, which can be some cycles after its
last beat is taken. A segment of the QP whose table check is under way at that
point, or that has been taken on ``rx_`` and waits for its check, is passed
marked bad with event 4. Segments checked before that point keep their
verdict. The completions of all these segments change nothing, and a Read
Request of the QP taken on ``rx_`` before that point and not yet processed is
dropped with event 7.

Read Requests already accepted on a closed QP are still answered, and its
inbound_count keeps falling as they are sent. The QP must not be reopened, nor
its share of IRD given to another QP, until QP_STATE_HI shows inbound_count
zero. Otherwise the inbound read queue can overflow and the count can wrap.

Zero-length reads
-----------------

On the responder side a Read Request of size 0 counts against IRD like any
other and is answered with one 20-byte Read Response FPDU (ULPDU_Length 14, L
set, TO equal to the sink TO) without any host descriptor. On the requester
side a post of length 0 takes a table entry like any other. Its one Read
Response segment with no payload gives a placement descriptor of length 0 and
one ``pl_`` beat with ``pl_tlast`` = 1 and ``pl_tkeep`` = 0, carrying the good
bit. Taking that beat completes the read.
