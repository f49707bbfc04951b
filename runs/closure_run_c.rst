Clock gate split and repeated setup repair
==========================================

The third run of this round starts from the placement of ``rtl_12``
(``runs/closure_run_b.rst``) and works on the long setup repair after the
clock tree. All runs here used four threads.

Tree of the rtl_12 placement
----------------------------

``cts_10`` is the tree stage of the flow at ``46fae1f`` on the placement of
``rtl_12``. It took 98.5 minutes and 4.1 GB. Its setup repair started from the
enable pins of the large clock gates and ended after one call::

   start   WNS -210.5 ps   5,069 failing endpoints   worst u_ort_match.u_desc_gate.u_icg/ENA
   end     WNS  -64.4 ps   TNS -56.2 ns   2,379 failing endpoints

Hold repair then met 16,007 failing endpoints (worst -108.1 ps, a staging
skid-slot scan-in pin) and added 9,172 buffers, and the scan-in pass with the
setup guard off added 9,049 more. The stage ended at WNS -116.1 ps, TNS
-82.5 ns and hold +2.94 ps, a figure that covered only scan-in, scan-enable,
port and macro pins. ``report_clock_skew`` shows the cause of the
enable misses. The clock pin of ``u_ort_match.u_desc_gate.u_icg`` arrives at
341.6 ps and its registers at 614.0 ps, so the enable path loses about 270 ps
against a register-to-register path. Each of the 39 gates drives one branch of
up to several thousand registers spread over half the die, and the tree
builder puts the whole branch below the gate.

Clock gates split by region
---------------------------

The fix copies every gate with more than 32 register clock pins, one copy for
each group of at most 32 nearby registers, placed at the centre of its group
(``flow/clock_gate_split.tcl``). The copies share the enable, so the enable net
now has up to 64 loads, but each gate's clock pin now sits near the bottom of
the tree. On the ``rtl_12`` netlist the 39 gates became 768.

The first trial (``split_1``) ran the split in placement repair with a single
setup repair call. Placement repair ended at WNS -93.4 ps and TNS -138.1 ns
(3,785 endpoints), against -54.7 ps without the split. The tree then had 769
branch roots whose mean latencies spread from 458 to 601 ps at SS, and the
branch trim (2,256 buffers, 204 more in a second pass) brought them to 581 to
599 ps. The macros came -4 to +20 ps from the register mean on the estimate.
The setup repair after the tree started at -177.9 ps (``sq_rel_qp[9]``, 6,937
endpoints), and the run was stopped, because the placement itself was far from
met.

The placement repair had stopped early. ``repair_timing`` gives up once its
rate of TNS gain per interval falls below a threshold after 1,000 iterations,
even with thousands of endpoints still failing, and a new call starts that
count again. Repeated calls on the saved database of ``split_1`` gave::

   call 1   WNS -93.4 ps   TNS -138.1 ns   3,785 endpoints
   call 2   WNS -59.7 ps   TNS  -46.9 ns   2,300 endpoints
   call 3   WNS -29.1 ps   TNS   -7.4 ns     731 endpoints

The flow now repeats the call, at most five times, while the worst slack gains
2 ps or the TNS 10% (``flow/place_repair.tcl``). With that, ``split_2`` ran
placement repair in 47.4 minutes and 1.6 GB:

.. list-table::
   :header-rows: 1

   * - call
     - WNS (ps)
     - TNS (ns)
   * - 1
     - -93.2
     - -138.7
   * - 2
     - -39.3
     - -23.4
   * - 3
     - -16.7
     - -1.9
   * - 4
     - -0.3
     - -0.0
   * - 5
     - 0.0
     - 0.0

After legalization the placement stood at WNS -0.79 ps and TNS -1.47 ps.

Tree with the split gates
-------------------------

``cts_11`` built the tree on the placement of ``split_2`` in 70.8 minutes and
4.2 GB. The setup repair after the tree now starts much closer and ends closer
in one call:

.. list-table::
   :header-rows: 1

   * - run
     - setup repair start
     - setup repair end
     - hold failing endpoints
     - hold buffers
   * - ``cts_10``
     - -210.5 ps, 5,069 endpoints, enable TNS -201 ns
     - -64.4 ps, TNS -56.2 ns, 2,379 endpoints
     - 16,007 (worst -108.1 ps)
     - 9,172 + 9,049 = 18,221
   * - ``cts_11``
     - -140.0 ps (``u_tx_egress.u_skid_gate.u_icg_part12/ENA``), 3,165
       endpoints, enable TNS -83.0 ns
     - -27.8 ps, enable TNS -6.1 ns, 586 endpoints
     - 13,032 (worst -91.3 ps, ``u_ord_engine.wb_addr[3][47]`` scan-in)
     - 16,968 + 6,161 = 23,129

The split did not reduce the hold repair. It added 4,900 buffers over
``cts_10`` with 3,000 fewer failing endpoints, so it spends more buffers per
endpoint. The worst endpoints in both runs are scan-in pins, whose data path
is a direct wire from the previous flop of the chain, so a few picoseconds of
skew between two leaves at FF are enough for a miss. How the failing endpoints
split between scan-in and functional pins was not counted. The flow's hold repair used only
buffers, because the platform's dont-use pattern ``*xp*`` also bars the delay
cells HB1xp67 to HB4xp67. The tree stage now frees those cells (LVT and RVT)
for hold repair alone. Repeated setup calls after the tree were tried in
``rtl_13`` (below) and taken out again.

The final figures of ``cts_11`` (its timing report and skew) were not read
before the build machine was replaced, and its databases were lost with it.
The scripts of ``split_1``, ``split_2`` and ``cts_11`` were not yet committed
and were lost too. They were written again from their description for
``49fb8fa``, which adds the delay cells and the repeated calls after the tree.
The run of that commit from an empty build folder is ``rtl_13``.

Detailed router threads
-----------------------

``drt_probe2`` ran the detailed router at four threads on the global route of
``grt_5`` and was stopped at 30% of its first pass:

.. list-table::
   :header-rows: 1

   * - threads
     - pin access
     - 10%
     - 20%
     - 30%
     - memory at 30%
   * - 4 (``drt_probe2``)
     - 14.8 min
     - 5:53
     - 11:02
     - 18:55 (17,042 violations)
     - 35.0 GB
   * - 8 (earlier probe)
     -
     - 6:09
     - 12:24
     - 21:40
     -

The first pass runs at the same pace at four and eight threads, and its memory
doesn't grow with the thread count (20.5 GB at 10%, 34.9 GB at 20%). The
router's region query holds 4.08 million M1 shapes and 6.25 million V1 cuts,
most of them the grid's M1 to M2 connections along the rails. At twelve
threads the first pass took 56 minutes and peaked at 47.7 GB, which swapped.
The route stage now pins its own thread count at eight.

Run of the committed flow
-------------------------

``rtl_13`` runs the flow of ``49fb8fa`` from an empty build folder, by ``make
global_route THREADS=4`` in a work tree of its own, on the RTL of ``rtl_12``.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - wall time
     - peak memory
   * - synthesis
     - 161,016 cells
     - 10.6 min (beside a CI run)
     - 0.9 GB
   * - floorplan, grid
     - 46.5% at the start
     - 0.6 and 5.5 min
     - 0.9 and 2.9 GB
   * - global and detailed placement
     - 17 chains; WNS -204.8 ps before repair
     - 20.7 and 2.9 min
     - 1.5 GB
   * - placement repair
     - 1,249 macro outputs buffered; 39 clock gates split into 768; four
       setup calls; WNS -2.9 ps and TNS -45 ps after legalization
     - 63.4 min
     - 1.6 GB

The setup calls of placement repair:

.. list-table::
   :header-rows: 1

   * - call
     - WNS (ps)
     - TNS (ns)
   * - 1
     - -93.2
     - -144.8
   * - 2
     - -64.2
     - -49.6
   * - 3
     - -25.0
     - -7.0
   * - 4
     - 0.0
     - 0.0

The trajectory differs from ``split_2`` after the first call (-64.2 ps
against -39.3 ps), so the rewritten scripts don't repeat that run exactly,
but both end met before legalization.

Sign-off's logic checks were run on the placement-repaired database by a
scratch configuration (the project's with the database path changed, not
committed), to see whether the gate copies upset them before the long stages:
``equiv`` (108 s), ``structure``, ``crossings`` and ``rtl`` (47.5 min) all
passed. ``drc`` on a GDS streamed from the same database (grid and cells, no
signal wires) passed on the 168 of 840 windows that it drew, with 68,012
markers in nine rules that stock blocks break too.

The tree stage of ``rtl_13`` (``cts_12``) balanced 769 branch roots (2,217 and 172 trim
buffers, branch means 581 to 599 ps at SS), tapped the feeds of QP banks 0
and 2 (83.4 and 71.2 um from their leaves) one level higher, and put every
macro within -11 to +20 ps of the register mean at SS and FF on the placement
estimate, so no macro trim was needed. Its setup repair then ran slowly::

   call 1   start WNS -129.8 ps, 3,398 endpoints (u_ort_match.u_align.u_skid_gate.u_icg_part31/ENA)
            end   WNS  -32.5 ps, TNS -11.2 ns, after 54 minutes
   call 2   start 856 endpoints; no progress line after two hours

A stack trace of the second call showed it in ``repairSetup_Legacy`` and
``Search::findRequireds``, so it was working, at about one and a half seconds
an iteration with both corners loaded. A tree stage of three hours or more
leaves no room for the route in one session, so the tree stage now makes one
setup call again and leaves the rest to the repair after routing. Two runs of
the stage with one call were started on the placement of ``rtl_13``, one
with the HB delay cells for hold repair and one without, to measure the
delay cells alone. The run of ``49fb8fa`` was left going.

The two one-call runs (``cts_13`` with the delay cells, ``cts_14`` without)
differ only in the hold repair. Both end their setup call at the same point
and meet the same 12,814 failing hold endpoints (worst -91.3 ps, the scan-in
pin of ``csr_qp_rdata[41]``):

.. list-table::
   :header-rows: 1

   * - run
     - insertions, first pass
     - scan-in pass
     - insertions in all
     - hold cells in the database
   * - ``cts_13`` (HB1xp67 to HB4xp67 allowed)
     - 4,073
     - 846 (841 endpoints)
     - 4,919
     - 13,116 ``HB4xp67_ASAP7_75t_R`` (1,339 um2)
   * - ``cts_14`` (buffers only)
     - 16,957
     - 6,169 (2,769 endpoints)
     - 23,126
     - 23,126 ``BUFx2_ASAP7_75t_R`` (1,686 um2)

The repair's own line (``Inserted 4073 hold buffers``) counts insertions.
With the delay cells an insertion can leave more than one cell, and a count of
the ``hold*`` instances in the database of ``cts_13`` finds 13,116 delay cells,
all ``HB4xp67``. The delay cells therefore cut the hold cells by 43% in number
and by 21% in area, not to a fifth as the insertion counts suggested.
``cts_14`` gives almost
exactly the count of ``cts_11`` (23,129), so the growth there came from the
buffers, not from the split. ``cts_13`` took 110 minutes and 4.0 GB and ended
at WNS -44.5 ps (``u_stage_buf.u_align.spare_data[296]``), TNS -11.6 ns and
hold +4.25 ps at the end of the stage (scan-in, scan-enable, port and macro
pins only), on placement estimates. These are the figures of the tree stage
as committed in ``bbf494c``, run by hand on the placement of ``rtl_13``.
``cts_14`` took 119 minutes and 4.1 GB and ended at WNS -32.7 ps, TNS -12.1 ns
and hold +4.38 ps (the same pins only), so the delay cells cost 11.8 ps of
worst setup slack here. The cost sits on two input paths. In ``cts_13`` the
worst two paths run from ``hc_tdata[296]`` and ``hc_tdata[359]`` into
``u_stage_buf.u_align.spare_data``. The input budget counts from the
reference register's late arrival (631.4 ps at SS) and the capture register is
taken at its early arrival (552.0 ps), the 5% OCV between them, although both
registers sit within 5 ps of the mean on the estimate. Hold repair put three
``HB4xp67`` on each input (382 and 391 ps at SS)::

   650.0 1281.4 v input external delay
     3.5 1284.9 v hc_tdata[296] (in)
   121.6 1406.6 v hold25769/Y (HB4xp67_ASAP7_75t_R)
   140.4 1547.0 v hold23923/Y (HB4xp67_ASAP7_75t_R)
    43.4 1590.4 v input219/Y (BUFx2_ASAP7_75t_L)
   129.3 1719.7 v hold23924/Y (HB4xp67_ASAP7_75t_R)
         -44.5   slack (VIOLATED)

Each delay cell adds about 130 ps at SS, so the repair overshoots where a
buffer chain stops closer to the hold need. The next eight paths
(``u_ord_engine.r_kind[2]`` into ``wb_data``) are within 0.4 ps in both runs.
The minimum input delay is 0, so at FF these inputs need some hold delay, and
the coarse step of the delay cell turns it into a setup miss at SS.

Neither run's hold on the functional register inputs was measured, so the
hold cell counts above compare two repairs whose end on those inputs is not
known.

Global route of ``flow/global_route.tcl`` was started by hand on the database
of ``cts_13``. Its first routing was still removing overflow after 22 extra
iterations and 24 minutes, when the session's time ran out, so it gave no
figures. The route was made on the same layer adjustment (0.25) as ``grt_5``,
which routed with no overflow, and the cause has not been looked at.
