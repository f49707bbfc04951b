FPDUs across a close, the IRD release bound and the new layout run
==================================================================

This round mends two more ordering faults in the RTL, times ``scan_en``
against both clocks in shift, fixes two kinds of long net that electrical
repair never saw, and lays the new netlist out from synthesis. A detailed
route of the last database of the old RTL (``grt_rep_5``) ran beside the RTL
work to see the router on the current flow. Every flow run used four threads,
the router eight.

RTL
---

A close marked only the segments that still waited for their table check
(``733cd59``), and the marks stopped at the lookup. A segment checked before
the close, or marked at it, still sent its completion on ``pl_`` after the
reopen, and a bad one moved the new QP to error. A Read Request held in
``rx_ingress`` behind such segments was judged against the reopened QP. Commit
``2703c33`` carries the mark to where each FPDU acts (``req_flushed`` with a
request, a stale mark beside each done that ``ort_match`` still owes), and
``ord_engine`` drops a marked request with event 7 and lets a stale response
last change nothing but late_count. The same commit bounds the wait of an IRD
release: the response-sent event could lose the slot to a request, lookup or
response last in every cycle. ``769ce30`` makes the age count from the sent
queue's last empty cycle, so a second queued release cannot wait as long again.
That case was found by reading the RTL and was not shown at the ports (see the
testbench commit ``72717f1``).

The testbench cases of ``ee1cca6`` each failed on ``01c5429``:

.. list-table::
   :header-rows: 1

   * - Case (run)
     - ``01c5429``
     - ``769ce30``
   * - QP 45, third segment CRC bad, across close and reopen (``reopen``)
     - QP 45 in error, fence answered kind 3
     - QP 45 open, B placed good
   * - sixth segment CRC bad; third segment 8 bytes off its TO; no read
     - QP 45 in error
     - QP 45 open
   * - Read Request on QP 50 behind six held segments, QP 50 closed and opened
     - old request answered, new one refused (event 2)
     - old request dropped (event 7), new one accepted
   * - QP 60's next request 8 cycles after its FPDU, four-bank request flood
       (``requests``)
     - refused with event 2
     - accepted (smallest distance 7 cycles)

The same-bank flood and the two queued releases of ``72717f1`` pass on both.
The unit test ``late_completion`` expected the old rule in 14 of 1,008
timings and now expects the reopened QP open. The message model gained the
marks and an invariant that no FPDU taken before a close acts on the QP after
it (7,168,514 states, 105 s, no error).

Shift timing of scan_en
-----------------------

``shift.sdc`` gives ``scan_en`` the tester's 5 ns against ``reg_clk`` as well
as ``clk`` and cuts the pairing of each delay with the other clock's
registers. The 10 ns ``set_max_delay`` is gone. The early run on the
placement of ``rtl_22`` passed ``exceptions`` but failed ``constrained``::

   fail crossings/shift: clk to reg_clk: no bound on the paths to
   cross_addr[0]$_DFFE_PP_/SE, cross_addr[1]$_DFFE_PP_/SE and 85 more;
   reg_clk to clk: no bound on the paths to _282657_/SE, _282658_/SE and
   30684 more

A bound of one core period on that pairing fails by 4.3 ns (slack -4,295.3 ps
in a probe on the same placement), because the path starts 5 ns late. The item is a ``tool:`` row, and ``scripts/check_scan_enable.tcl``
stands in. It passed on ``rtl_22``'s placement (30,773 pins) and in CI at
``37a9cd6`` (30,807 pins), and failed with the ``reg_clk`` delay left out (87
pins not timed) and with the cuts removed (pins timed from ``reg_clk`` to
``clk``).

Two kinds of unrepaired net
---------------------------

Of the 175 pins over the slew limit after ``grt_rep_5``, the worst were these::

   _176151_/B                            320.00 1147.84 -827.84 (VIOLATED)
   u_stage_buf.waiting_room[2]$_SDFF_PP0_/D  320.00 1113.67 -793.67 (VIOLATED)

The first is the input of the core reset mux at the core's centre, driven
from the south-west corner by a gate of ``test_mode``. Case analysis holds
``test_mode`` at 0 in both modes, and ``repair_design`` skips the nets that it
holds constant. On ``grt_rep_5``'s database a plain ``repair_design`` changed
nothing, and with the case lifted it inserted 9 buffers in 2 nets and the mux
inputs fell to 37 and 69 ps. Every electrical repair of the flow now lifts the
case for its duration (``repair_electrical``, ``be46d20``). The second is a
tie net: synthesis maps every constant to one TIELO cell, and this one drove
24 loads across the block. Global placement now gives each load its own tie
cell (``repair_tie_fanout``, 59 TIELO cells). Placed in the floorplan first,
the ties landed on the die edge and the power grid check failed with
PSM-0069, so the split moved after global placement (``0c84f4b``).

The new layout run
------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Minutes
     - WNS
     - TNS
     - Hold
   * - ``rtl_24``
     - synthesis, 162,746 cells, utilization 46.7%
     - 9.3
     -
     -
     -
   * - ``rtl_24``
     - placement, before repair
     -
     - -55.5 ps
     - -29.7 ns
     - +10.6 ps
   * - ``rtl_24``
     - placement repair to the 50 ps margin
     - 8.7
     - met
     - 0
     - +10.9 ps
   * - ``cts_24``
     - tree stage
     - 32.0
     - -29.1 ps
     - -0.08 ns
     - -26.4 ps
   * - ``grt_19``
     - global route, no overflow
     - 39.0
     - -234.8 ps
     - -108.1 ns
     - -25.1 ps

The repair stage on ``grt_19`` (``grt_rep_6``) inserted 2,501 buffers in
894 nets for slew and capacitance and took setup from -132.1 to +0.1 ps in
14 minutes. Its hold repair on the global route's parasitics then took 62
minutes for 163 cells (3,760 endpoints from -48.6 ps to +5.0 ps). A stack
sample during it showed why::

   #4 grt::GlobalRouter::updateDirtyRoutes(bool)
   #5 est::EstimateParasitics::updateParasitics()
   #6 rsz::RepairHold::makeHoldDelay(...)
   #7 rsz::RepairHold::repairEndHold(...)

Every delay cell routes its nets again at once. The stage's last incremental
global route, after the legalization, then stopped::

   [ERROR GRT-0116] Global routing finished with congestion.
   Error: global_route_repair.tcl, 57 GRT-0116

A trial copy (``grt_rep_7``) repaired hold on placement estimates inside one
incremental global route instead: 4 minutes (4,043 endpoints at -67.2 ps to
+5.0 ps on those estimates), and the same GRT-0116 at the end. Both
incremental routes reroute only the changed nets, and the setup repair's 772
resized and 56 added or cloned cells left overflow that they could not clear,
where the same step passed on ``grt_rep_5``. The stage now keeps the hold
repair on placement estimates, accepts the incremental route's overflow and
ends with a whole global route of the repaired netlist (``grt_rep_8``). The
hold that placement estimates miss is left to the repair after routing.

``rtl_23``, the same flow on the netlist of ``2703c33``, reached placement
repair (met in 8.3 minutes) and was stopped when ``769ce30`` changed the RTL.
The tree stage's worst setup path is a completion data input into the staging
aligner, and its worst hold the ORT macro's write data. At global route the
trim converged (603 to 699 ps, then 677 to 707 ps, 2,861 buffers), and the
worst path runs from ``u_tx_egress.skid_valid`` to the header registers through
a NAND2x1 that drives 11 loads at 501 ps of slew.

Detailed route of the old database
----------------------------------

``route_6`` routed ``grt_rep_5`` at eight threads. Its first pass took 99
minutes and ended with 153,595 violations, mostly M2 to M4 end-of-line
keep-out (31,395 on M2), shorts (22,568 on M2) and spacing, at a peak of 46.6
GB, beside the new run's early stages, with up to 15 GB swapped. M7 carried
only 43 mm of the 2.24 m of wire, against 459 to 645 mm on each of M2 to M4.
The route was stopped early in the second pass to give the new run its memory.
Its first pass is kept outside the build for the trial below.

Repair after routing on that pass
---------------------------------

Two trials ran ``flow/route_repair.tcl`` on a copy of ``route_6``'s first
pass, with the setup call left out for time. The stage now gives the resizer
placement estimates before it reads the extracted parasitics, so that a net
it changes has an estimate of its own. ``rr_4`` printed no ``EST-0027``, where
``rr_3`` printed it on every step. Slew repair inserted 692 buffers in 475
nets and hold repair 321 cells, and 8,008 cells were changed or added.

The incremental global route around the repairs, which printed nothing for an
hour in ``rr_2`` and ``rr_3``, is gone. A whole global route for the new
guides ran 40 minutes in ``rr_4`` and stopped::

   [ERROR GRT-0116] Global routing finished with congestion.

It routes only the nets without wires (15,539), around the wires of every
other net, so local overflow remains that its extra iterations cannot clear.
``rr_5`` accepts the overflow after two extra iterations: 30 seconds, total
overflow 1,069 at 7.2% usage, and the stage ran through in 13.4 minutes.

Not run or not checked
----------------------

* The repair stage has not yet ended on the new RTL, so there is no
  database to route. ``grt_rep_8`` was started with the whole global route at
  the end.
* No detailed route of the new RTL, no repair after routing, no reroute, no
  whole ``signoff run``. Every routed figure in ``signoff/pending`` is still
  ``signoff_3``'s.
* No reroute has run on ``rr_5``'s guides, and no setup call on the routed
  parasitics since ``rr_3``.
* Why the first pass of ``route_6`` left twice the violations of ``route_5``,
  and how the underused M7 bears on it, has not been found.
