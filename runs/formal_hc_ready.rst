Bound on hc_tready drops
========================

Sundress-RRE ports and registers (section Host read completions) lets
``hc_tready`` drop for up to 11 cycles in a row while staging is busy. That
figure came from the reasoning in the Sundress-RRE specification (section
Memories), and simulation had shown at most 3. We now prove it with
SymbiYosys in ``tests/formal/hc_ready``, which ``make formal`` runs after the
two older checks.

When hc_tready falls
--------------------

``hc_tready`` is registered from the spare register of the aligner's input
skid. It is low in the cycle after a beat is taken while the input register
cannot move into the rotate stage, and it rises in the cycle after that move.
The rotate stage holds its beat in two cases: the staging write skid is full
(its ready to the aligner ignores the write of the same cycle), or the tail
beat of a packet is waiting. A full skid stays full while every entry that may
be written is in the bank being read. Nothing else stalls this path. Grants,
``hrd_`` and the descriptor queue only decide whether a completion matches,
and a stray completion is dropped at one beat per cycle.

A drop therefore depends on the bank of each read, the bank of each aligned
beat, the held last beats and the tail cycle. The check keeps all of that as
RTL and leaves the rest free.

What the check covers
---------------------

``prepare.py`` copies ``stage_buf`` and ``stage_align`` into
``build/formal/hc_ready``. Each ``clock_gate`` becomes a load enable on
``clk``, as in the other two checks, and the staging macros read zero, because
their data reaches no control. Three signals of ``stage_buf`` become ports of the copy,
so that any value they can take is covered: the head descriptor's tag, skip
flag and beat count, the bank of each aligned beat, and the bank of each read.
The grant logic, the free list, the block lists and the read positions
therefore drop out of the proof, and the result holds for any grant order and
any mix of FPDU sizes. The inputs are free in every cycle under the rules
below, each written beside its ``assume`` in ``hc_ready.sv``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule in the check
     - Source
   * - ``init_busy`` is set by a core reset and falls once, and a core
       reset may come in any cycle
     - Specification, Resets
   * - ``hc_tvalid``, ``hc_tuser`` and ``hc_tlast`` are held until the
       transfer, and tag and length are otherwise free (strays included)
     - Ports and registers, Conventions and Host read completions
   * - ``hrd_`` takes a descriptor in any cycle out of reset and the sweep,
       with at most 16 outstanding (since ``0307dbd``, which gates the tag
       compare by ``taken_count``; before it ``head_taken`` was free)
     - Ports and registers, Host read descriptors
   * - The head descriptor changes only when the aligner pops it, and it has
       1 to 33 beats
     - Ports and registers, Host read completions and Host read descriptors
       (1 to 2,034 bytes)
   * - Aligned beats alternate banks
     - Specification, Memories (an odd FPDU moves the next start), which
       needs every completion to carry its descriptor's length. Checked to
       depth 12 by the ``order`` task
   * - Staging reads come from a context and stay in one bank for at most
       ``READ_RUN`` cycles in a row
     - Specification, Memories (four contexts can offer five), taken as six
       for margin

The proof is by ``abc pdr``, so it is unbounded. ``below``, ``below_five``
and ``broken`` use ``abc bmc3`` to depth 40 and must fail. ``order`` checks
the bank alternation on the whole of ``stage_buf``, with free contexts (fields
held until the grant, 1 to 2,034 bytes, at most six FPDUs each not yet
aligned), a host that answers the descriptors taken on ``hrd_`` in order with
one completion each, in either of the two beat counts that an FPDU of that
size can arrive in, or sends strays, and free reads.

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 26 12

   * - Task
     - Property
     - Engine
     - Result
     - Run time
   * - ``prove``
     - drop at most 11, ``READ_RUN`` 6
     - pdr
     - proved
     - 3 s
   * - ``below``
     - drop at most 10, ``READ_RUN`` 6
     - bmc3
     - fails at step 25
     - 3 s
   * - ``prove_five``
     - drop at most 9, ``READ_RUN`` 5
     - pdr
     - proved
     - 3 s
   * - ``below_five``
     - drop at most 8, ``READ_RUN`` 5
     - bmc3
     - fails at step 23
     - 3 s
   * - ``broken``
     - drop at most 11, a read blocks writes to both banks
     - bmc3
     - fails at step 19
     - 3 s
   * - ``order``
     - each aligned beat in the other bank from the one before
     - bmc3
     - holds to depth 12
     - 9 s

``make formal`` ran all three checks in 41 s on two cores or fewer. The lines
of this check::

    SBY 17:48:07 [hc_ready_prove] DONE (PASS, rc=0)
    SBY 17:48:09 [hc_ready_prove_five] DONE (PASS, rc=0)
    SBY 17:48:18 [hc_ready_order] DONE (PASS, rc=0)
    SBY 17:48:21 [hc_ready_below] summary:   failed assertion hc_ready._witness_.check_2172 at hc_ready.sv:174.7-174.42 step 25
    SBY 17:48:24 [hc_ready_below_five] summary:   failed assertion hc_ready._witness_.check_2172 at hc_ready.sv:174.7-174.42 step 23
    SBY 17:48:26 [hc_ready_broken] summary:   failed assertion hc_ready._witness_.check_2166 at hc_ready.sv:174.7-174.42 step 19
    PASS: drops of at most 11 cycles proved and reached, 9 with five reads of a bank in a row, banks alternate to depth 12, and the copy whose reads block both banks fails

Worst case
----------

Under the rules of the check the longest drop is exactly 11 cycles with six
reads of one bank in a row, and 9 with five. Swept by hand from two to eight
reads in a row, the longest drop is 2R - 1 cycles for R reads (2 cycles for
a single read). The trace of ``below`` shows how. In cycle 14 all three skid
entries are in bank 1, because the bank 0 beats between them went ahead, and
the two oldest are last beats of FPDUs of context 0. A packet's tail beat
waits in the aligner, and a completion beat is taken into the spare register.
Reads of bank 1 keep the skid full. An idle cycle writes the oldest entry, but
the tail beat takes the freed place at once, so the rotate stage still holds.
The tail beat is a last beat of context 0 in bank 0 and may not be written
ahead of the older last beat of the same context, so six more reads of bank 1
keep the skid full. The next idle cycle ends the drop. From the trace::

    cycle  rd_valid rd_bank skid_count tail_pending hc_tready
    14     1        1       3          1            1     beat taken into the spare register
    15     1        1       3          1            0
    16     1        1       3          1            0
    17     0        -       3          1            0     oldest entry written
    18     1        1       2          1            0     tail beat pushed
    19-23  1        1       3          0            0
    24     0        -       3          0            0     oldest entry written
    25     0        -       2          0            0     beat pushed, rotate stage moves

``hc_tready`` rises again in cycle 26. The reads of bank 1 run in cycles 11
to 16 and 18 to 23. This is the pattern that the specification describes as
two blocked stretches with the tail cycle between them. It needs twelve reads
of one bank within thirteen cycles, broken only by one idle cycle. Four
contexts cannot offer that many single-beat FPDUs, and with five reads in a
row the proof gives 9 cycles. The worst case of the whole block is therefore
at most 9 and probably lower, and we have not found its value.

What is not covered
-------------------

The read rule is reasoning, not proof. The beats of an FPDU alternate banks,
so reads of one bank without an idle cycle between them are the last beat of
one FPDU, then single-beat FPDUs, then the first beat of another. Only a
read's last FPDU can have a single beat, because MULPDU is at least 64 and
every other FPDU carries at least 50 bytes. After that FPDU ``resp_ctx`` asks
for no more blocks until ``tx_egress`` has taken it, and a new read takes far
longer than a few cycles to reach staging. The context of the closing FPDU
has given no single-beat FPDU before it. So four contexts give at most five
reads of one bank in a row, and the check allows six. If ``resp_ctx``,
``tx_egress`` or ``NUM_CONTEXTS`` change, this has to be worked out again.

The bank order of aligned beats is checked only to depth 12. An FPDU boundary
is first reached at step 7, and a copy whose start bank never flips fails the
``order`` task at step 7 (run by hand). PDR on the same wrapper did not
converge in 15 minutes.

We first tried the whole of ``stage_buf`` with free but rule-bound contexts,
send path and host (a queue of the descriptors taken on ``hrd_``, one
completion per descriptor with its length, reads of filled FPDUs only). PDR
did not converge in 15 minutes. BMC finished 15 cycles in 5 minutes and not
16 in 15 minutes, which is too short to build a long drop. That wrapper is not
kept.

The check also shows what staging mutant 105 of the control draw does to the
bound (see Mutant survivors before RTL freeze, section Control survivor after
the staging write path change). Run by hand on a copy with that fault, the
longest drop is 11 cycles with five reads of a bank in a row and 13 with six,
two more than the design in each case. So the mutant stays inside the 11
cycles only while the read rule holds without margin.

On ``0307dbd``, with ``hrd_`` takes free in place of ``head_taken``, the
check was run again: ``prove``, ``prove_five`` and ``order`` pass, and
``below``, ``below_five`` and ``broken`` fail at steps 25, 23 and 19, in
about 15 s together.
