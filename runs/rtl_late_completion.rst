Late completions after a QP close and reopen
============================================

This is the first RTL change after the freeze. Its reason is the failing unit
test of review weakness W2 (``make -C tests/unit/ord_engine reopen``), which
had stood in CI as a listed miss. QP 5 is closed and reopened while the last
beat of its old read waits on ``pl_``. On the frozen RTL, taking that beat
releases the fence behind the new read and leaves its entry popped::

    FAIL 361: late response last of read A with read B and a fence behind it: unexpected answer qp 5 fence released
    FAIL 368: after the late response last of read A: valid 1 error 0 list_valid 0 granted_count 0 fence_pending 0, expected 1 0 1 1 1
    FAIL ord_engine reopen test: 11 errors

What changed
------------

The flush now counts in late_count, four spare bits of the QP word, the reads
it frees whose L segment had already found its read. A response last on a QP
with late_count above zero is dropped, and one with the last-segment flag
counts it down. ``ort_match`` sets that flag only for an L segment whose lookup
found its read, also when the check was poisoned later. The behaviour at the
ports is written in Sundress-RRE ports and registers, section Closing a QP and
errors, and the reasoning in the specification, section Late completions.

A first version kept the old poisoning, in which every bad response last of a
QP poisons that QP's check in progress. A case worked through against the
first version broke it: read A's L segment has a wrong STag and waits on
``pl_`` through the close and reopen, new read B's segment is being checked
when A's beat is taken, and A's event, although dropped by late_count, poisons
B's check. B is placed bad and QP 5 goes to error. The ``late_completion``
unit test, written for that case, gave on the first version::

    FAIL 368 bad old last: read B: pl_tuser 0 on the last beat, expected 1
    FAIL 375 bad old last: QP 5 valid 1 error 1 list_valid 0 granted_count 0 late_count 0, expected 1 0 0 0 0
    sweep mode 1: 161 of 336 cases failed
    FAIL late completion test: 329 errors

The final version poisons a
check only on ``flush_start_valid``, which ``ord_engine`` raises a cycle after
a flush starts. That also covers checks in flight at a close, which nothing
poisoned before.

A second case worked through against this version broke it from the other
side. Read A is granted on QP 5 with a fence behind it, and answers for QPs 6
to 9 fill the release queue while ``sq_rel_ready`` is low. A middle segment of
A with a CRC error is taken on ``pl_`` while QP 5 is open. Its completion has
no last-segment flag, so it is not counted, and it waits in the holding
register for release room. A close and then an open pass it, because a
register write needs no room, and when ``sq_rel_ready`` rises it moves the
reopened QP 5 to error. The new ``bad middle`` cases of the
``late_completion`` test gave::

    FAIL 1149 bad middle before close: close answered before the completion of the bad segment was processed
    FAIL 1212 bad middle before close: reopened QP 5 valid 1 error 1 list_valid 0 late_count 0, expected 1 0 0 0
    FAIL 1232 bad middle before close: post B on the reopened QP answered with kind 2, expected 0
    bad middle at close: 25 of 25 cases failed
    FAIL late completion test: 131 errors

``ord_engine`` now holds a QP_CONFIG write until the completions taken on
``pl_`` before it have entered the pipeline. When it takes the write it sets
a two-bit count to three, the most that the done buffer of ``ort_match`` and
the holding register can hold, and counts it down at each response last. The
count clears once neither holds a completion. The write also waits for any
flush that those completions start. The 25 timings move the last beat from
before the close to 24 cycles into it. At offset 1 the beat is taken at the
edge where ``ord_engine`` takes the close, and the completion is still
processed first. From offset 2 on it is processed after the close, on the
closed QP. As first written, the case waited for the close with
``sq_rel_ready`` held low. That now waits for ever, because the completion
needs release room before the close can go, so the test lets one answer out
during the close.

The same change fixes W1. The write buffer holds ``NUM_CONTEXTS`` + 3 entries
and never fewer than seven, so the netlist at 4 contexts is unchanged.

Added state: late_count in spare bits of the QP word (no new macro bits), 15
flip-flops for the flush walk and the found flags, one for the flush pulse and
two for the write wait.

Checks run on the change
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (frozen RTL or first version)
     - After
   * - ``ord_engine`` reopen unit test
     - fail, 11 errors (frozen RTL)
     - pass
   * - ``late_completion`` unit test (``ord_engine`` and ``ort_match``, the
       case above, B in three segments, 1,008 close and release timings)
     - fail, 329 errors, 161 of 336 timings in one mode (first version)
     - pass
   * - ``late_completion``, the bad middle segment before the close and 25
       timings around it
     - fail, 131 errors, 25 of 25 timings (count without the write wait)
     - pass
   * - ``make unit``, ``scripts/four_state.sh``, ``scripts/check_docs.py``
     - pass
     - pass
   * - ``make model``, message model with close and reopen
     - W2 error in 13 steps without late_count (97,310 states)
     - no error, 3,741,077 states in 49 s; pipeline model 409,089 states
       in 21 s
   * - ``make model`` with the write wait (close and open after the done
       queue is empty)
     - error in 14 steps when the open does not wait (65,368 states)
     - no error, 3,633,388 states in 45 s; pipeline model 409,089 states
       in 18 s
   * - ``signoff run --only design,bench,mutants,coverage``
     - pass (frozen RTL, ``signoff_2``)
     - pass: bench 14 of 14, coverage 6 of 6, mutants 2 of 2 items with the
       same two survivors as before (``runs/mutants.rst``)
   * - ``signoff run --only design,bench,mutants,coverage`` with the write
       wait
     - pass (count alone, as above)
     - pass: design 14 of 14, bench 14 of 14, coverage 6 of 6, mutants 2 of
       2 items with the same two survivors

What was not run
----------------

The change has not been through synthesis and the layout flow, and mutants
were not run on the write wait. The routed
figures in the README come from the frozen RTL. No top-level testbench run
closes and reopens a QP with a late beat, so the case is covered by unit tests
and the message model only. The message model leaves out the poisoning of
checks. W4 (a segment that finds no read and has a good CRC sends no response
last) and W5 (an old segment checked after the reopen against a reused sink
STag) stay open in the design review table.
