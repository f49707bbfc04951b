Testbench coverage before RTL freeze
====================================

The first coverage run on the RTL and ten-run testbench of commit 9be2a90
already met the bar of 90% of lines and 90% of branches over all runs::

    lines     98.688 % (at least 90), 1880 of 1905 covered
    branches  97.09 % (at least 90), 734 of 756 covered

``coverage/uncovered.txt`` listed 22 points. We sorted them into points that
no input can reach, points that new stimulus in the existing runs could reach
cheaply, and reachable points that we left uncovered.

Four points cannot be reached, and ``signoff/coverage.toml`` leaves them out
with their reasons: the default arm of ``reg_front``, the wait for
``ack_sync`` at the end of its FLUSH state, and the two ``qp_ready`` wait arms
of ``csr``. An exclusion names the source text, so the last two also leave out
the reachable arm of the same line (two and four points in all). The default
arms of ``csr`` and ``ort_match`` are not excluded, because their text also
matches reachable default arms of other case statements in the same module.

Two groups were reached by new stimulus in the ``ordering`` run. Five one-beat
responses complete while ``sq_rel_ready`` is low and the answer queue is full,
so response-last events wait in ``ord_engine`` and the two-entry done buffer
of ``ort_match`` fills. Posts with random gaps then arrive while one-beat
segments are checked, so an ORT entry is taken and freed in one cycle.

Note that ``signoff/sundress_rre.toml`` does not include
``signoff/coverage.toml`` yet. The middle column comes from that
configuration as it stands, the last from a copy whose ``include`` names
both files, each run from the repository root with ``--only
design,bench,coverage -j 4``.

.. list-table::
   :header-rows: 1

   * - figure
     - before (commit 9be2a90)
     - new cases
     - new cases and exclusions
   * - lines
     - 98.688% (1,880 of 1,905)
     - 98.793% (1,882 of 1,905)
     - 98.893% (1,876 of 1,897)
   * - branches
     - 97.09% (734 of 756)
     - 97.487% (737 of 756)
     - 97.997% (734 of 749)
   * - points left uncovered
     - 22
     - 19
     - 15
   * - simulated time of all runs
     - 113 us
     - 133 us
     - 133 us

All ten runs together still take under 2 s in Verilator (figure
``rtl_simulation_s``, 1.2 s before and 1.1 to 1.7 s after on a loaded
machine), well inside the limit of 40 s for all runs together.

These reachable points stay uncovered:

- ``ort_match`` CHECK_READ, where a lookup answer meets an ORT write. The
  posts fall into step with the lookups, and even with gaps the two never
  met in the same cycle.
- ``ort_match`` poison in CHECK_WRITE, ``csr`` withdrawn (a register reset
  during a slow QP access), ``ev_queue`` dropping an event in a cycle that
  also pops, ``ord_engine`` taking an urgent sent event, and the
  ``stage_align`` tail waiting on a full skid. Each needs two events to meet
  in one cycle.
- ``ord_engine`` K_SENT with an inbound count of zero, which needs a QP
  reopened against the software rule of Sundress-RRE ports and registers,
  section Closing a QP and errors.
- ``ord_engine`` K_LAST popping a head entry that is not granted, which as
  far as we can see only the open weakness W2 of the design review can cause.
- ``reset_sync`` with ``test_mode`` high, which functional runs hold low.
- ``rx_ingress`` beat count saturating, which needs a packet of more than
  2,047 beats.
