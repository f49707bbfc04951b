Three RTL mends, the tree stage's hold report and the repair on the global route
================================================================================

This round mends three RTL faults, each found with a testbench case that
failed before the mend, and changes three things in the flow and the
constraints: the tree stage's hold report, the timing of ``scan_en`` in shift
mode, and the way the repair on the global route's parasitics wraps its
incremental route. Every run used four threads on a new machine, which ran the
same placement repair in 75 minutes against 45.5 on the last one.

RTL mends
---------

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Fault
     - Cause and mend
     - Testbench case
   * - A completion with the tag of a descriptor that waits on ``hrd_`` is
       sent as payload
     - ``stage_buf`` queued a descriptor at its staging grant, and the
       aligner compared ``hc_tuser`` with the queue head whenever the queue
       was not empty. A count of descriptors taken on ``hrd_`` now gates the
       compare (``head_taken``).
     - ``errors``: QP 274, descriptor held on ``hrd_``, an early packet with
       its tag. Before: the third FPDU carried the early bytes and no event
       6 was raised.
   * - A raised ORD never grants a waiting post
     - ``ord_engine`` granted a waiting post only at a post or a completion.
       A QP_CONFIG write that keeps the QP open and not in error now grants
       it when granted_count is below the new ORD, with room in the release
       queue.
     - ``ordering``: QPs 33 to 35. Before: no answer 100 cycles after the
       write, and the run ended on its idle time-out.
   * - A reopened QP is moved to error by segments of its old read taken on
       ``rx_`` before the close
     - A close reached the completions on ``pl_`` and the check in progress,
       but not the segments that wait for their lookup. Every close now sends
       ``flush_start``, and ``rx_ingress`` and ``ort_match`` mark the QP's
       waiting segments, which end as a miss on a closed QP.
     - ``reopen``: QPs 45 and 46. Before: events 5 and 8 on QP 45, B's
       segment placed bad, and the reopened QP 46 moved to error.

With the three mends every bench run passes, and the function checks of
sign-off at ``733cd59`` pass (28 of 30 mutants and 19 of 20 in control, the
same survivors as before, and 98.9% of lines and 97.8% of branches covered).
Synthesis gives 159,587 cells against 161,016 in 10.3 minutes (``rtl_17``).
The added logic is seven flags with a 10-bit compare each, a 5-bit count and a
grant leg beside the post's own in the QP-state loop, so most of the 1,429
fewer cells come from the mapping, not from the change.

Placement repair of ``rtl_17`` took 143 minutes and ended at WNS -36.5 ps,
TNS -4.75 ns and hold +12.1 ps, against -4.3 ps, -43 ps and +12.3 ps for
``rtl_16``. The ten worst paths all run through the QP-state loop of
``ord_engine``, from the word register into a write buffer's data::

    Startpoint: u_ord_engine.word[17]$_DFF_P_
    Endpoint: u_ord_engine.wb_data[1][419]$_DFFE_PP_
      1145.9   data arrival time
      1109.4   data required time
       -36.5   slack (VIOLATED)

Bit 17 of the word is in match_ptr, so the path is the segment lookup's
update, and the new grant leg of the QP_CONFIG event sits in the same
next-word select. Which part of the loop grew has not been found. The loop
has no second cycle to spare, so a mend would move the grant out of the
loop, for example into a follow-up event after the write.

Tree stage hold report
----------------------

From ``7ad99db`` the tree stage set a hold false path on every functional
register input before its second hold repair (setup guard off, for the
scan-in pins), and a second ``read_sdc`` did not remove it. The legalization
after that repair and ``reports/cts_timing.txt`` therefore saw only scan-in,
port and macro pins, and the hold figures of ``cts_7``, ``clk_3``, ``clk_4``,
``cts_10`` and ``cts_13`` to ``cts_17`` were not the block's. Those records and
rows now say so. ``cts_5`` and ``cts_6`` ran before the exception existed. The
stage now calls ``unset_path_exceptions -hold`` on the same pins as soon as
that repair ends.

``cts_18`` is the tree stage of the ``rtl_16`` netlist with this change, run
to get the block's hold at the end of the stage. Its placement repair
repeated ``rtl_16`` exactly (WNS -4.30 ps, TNS -43.43 ps, hold +12.30 ps), and
its repairs inserted the same 5,444 and 719 hold cells and ended at the same
setup as ``cts_17`` (-43.41 ps, -1.51 ns), in 221 minutes. With every hold
check in the report, the worst hold at the end of the stage is -0.7 ps at FF,
into the address of a staging macro::

    Startpoint: u_stage_buf.bank_addr[0][2]$_DFFE_PP_
    Endpoint: u_stage_buf.u_stage_even_high.u_macro
         -0.7   slack (VIOLATED)

The next endpoints are aligner registers at +0.2 and +2.7 ps, so the block's
hold at the tree stage was within a picosecond of met, and the +4.8 ps of
``cts_17`` was near it.

``scan_en`` in shift mode
-------------------------

Shift mode held ``scan_en`` at 1 by case analysis, and the flow cut its paths,
so the scan-enable tree was timed nowhere. It is now an input with the 5 ns
scan budget on ``clk``, and the flow cuts only its setup at the core period
and repairs its hold. The 87 SE pins and the clock gates of the ``reg_clk``
chain are a crossing from ``clk``. A second input delay on ``reg_clk`` with
false paths through the port failed the early run::

    FAIL  exceptions   2 of 3 items passed
            fail paths: 2 of 18 exceptions match no path in any mode
    FAIL  constrained  18 of 19 items passed
            fail crossings/shift: clk to reg_clk: no bound on the paths to cross_addr[0]$_DFFE_PP_/SE ...

A bound of one core period cannot hold a path that starts 5 ns after the clock,
so these paths carry a 10 ns ``set_max_delay`` from the port. The locked
``max_delay_ns`` is 1.185, so the early run reports::

    OPEN  sdc          22 of 23 items passed
            fail limits/shift: set_max_delay: 10 (at most 1.185)

and the item stands in ``signoff/pending``. Their hold falls under the
crossing's false path and is not timed.

Repair on the global route
--------------------------

``grt_rep_1`` stopped in its setup repair with ``GRT-0228`` (edge usage
65,535). On global route parasitics ``repair_design`` and ``repair_timing``
open an incremental global route of their own
(``Resizer::incrementalParasiticsBegin``), and the stage had opened a second
one around them, so each change was seen by two of them. The stage now wraps
only the legalization after each repair, as the stock flow's global route
stage does. The stage has not run yet with this change.

Not run
-------

The tree stage of the ``rtl_17`` netlist (running at the time of this record),
its global route and the repair on it,
detailed routing, the whole ``signoff run``, the scan shift simulation and the
own checks on a routed database. The same nesting of an incremental global
route around the repairs is in ``flow/route_repair.tcl`` and
``flow/eco_repair.tcl`` and is not changed, since neither has run since.
