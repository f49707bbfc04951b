Rebuild of rtl_15, one tree for registers and gates, and the global route's wires
=================================================================================

The build folder was lost with the machine, so the flow was run again from
the synthesized netlist (flow ``116756b``). This record covers that rebuild,
a tree in which the clock gates are ordinary sinks of the register tree, and
a comparison of the placement estimate with the global route's wires on the
same tree database. Every run used four threads.

Rebuild
-------

Synthesis gave 161,016 cells again, and placement repair ended exactly as in
``rtl_15`` (WNS -4.30 ps, TNS -43.43 ps, worst hold +12.30 ps), so the stages
up to placement repair repeat at a pinned thread count. Wall time and peak
memory of each stage (``make stage-times``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - synthesis
     - 5.6 min
     - 0.9 GB
   * - floorplan
     - 0.3 min
     - 0.9 GB
   * - power grid
     - 2.9 min
     - 2.8 GB
   * - global placement
     - 15.9 min
     - 1.5 GB
   * - detailed placement
     - 1.3 min
     - 1.6 GB
   * - placement repair
     - 45.5 min
     - 1.6 GB

One tree for registers and gates
--------------------------------

The builder gives the 768 clock gates a tree of their own, split from the
register tree at the clock port, so a path from a free-running register to a
gated one shares no clock buffer. ``runs/closure_run_f.rst`` took that as the
reason why the 5% clock derates cost half the TNS. With the builder's
``-no_insertion_delay`` the gates become ordinary sinks of one tree
(12,990 sinks), and such paths share the tree down to near their leaves. The
trial ran the tree stage of the rebuilt placement up to timing repair, in the
same way as ``tree_base`` of that record, which this rebuild repeated to the
picosecond.

Before the trim the gated registers came 83 ps after the free-running ones
(541.6 ps against 458.8 ps at SS), since each adds a gate and the two levels of
its own subtree. 390 gates shared a leaf net with registers. The trial put
those registers behind a buffer of their own (140 nets) and trimmed each branch
towards the 90th percentile of the branch means rather than to the latest one,
so the few slow gated branches stay late and do not pull every other branch
after them. A second trial also moved each gate one level up the tree.

.. list-table::
   :header-rows: 1

   * - Figure before repair (SS)
     - ``tree_base``
     - ``tree_single``
     - ``tree_single_up``
   * - Gates
     - own tree from the port
     - sinks of the register tree
     - as ``tree_single``, one level up
   * - Clock buffers, trim included
     - 7,581
     - 9,574
     - 11,754
   * - Free-running registers, mean and SD (ps)
     - 572.2, 10.1
     - 542.2, 4.7
     - 573.4, 5.4
   * - Gated registers, mean and SD (ps)
     - 574.0, 5.2
     - 544.2, 10.4
     - 577.3, 17.9
   * - WNS (ps)
     - -99.1
     - -101.0
     - -105.3
   * - TNS (ns)
     - -50.5
     - -53.9
     - -64.9
   * - Worst hold (ps)
     - -92.9
     - -83.0
     - -170.1
   * - WNS, TNS without clock derate
     - -42.8 ps, -6.8 ns
     - -50.8 ps, -10.7 ns
     - -51.7 ps, -9.8 ns

The shared tree did give the reconvergence credit that the builder's lacks.
Of the worst 400 paths at SS, the 220 failing register paths of
``tree_single`` had a mean credit of 34.5 ps (36.3 ps median), against 13.0 ps
(0 median) for the 195 of ``tree_base``. But its trim left more skew between
branches: it pads about 1,400 leaf-level branches in 18 ps steps, and the 10%
of gated branches above the target stay up to 80 ps late. Split by path type
(all failing endpoints):

.. list-table::
   :header-rows: 1

   * - TNS before repair (ns, SS)
     - ``tree_base``
     - ``tree_single``
   * - register to register
     - -32.8 (1,757 endpoints)
     - -40.3 (1,866)
   * - register to register, no clock derate
     - -3.8 (518)
     - -9.2 (822)
   * - input port to register
     - -15.4 (316)
     - -12.0 (275)
   * - into clock gate enables
     - -2.2 (56)
     - -1.3 (35)

So the derates are not the tree's fault alone: they cost about 5% of the
insertion delay (about 560 ps) at launch and at capture on every path that has
little common path, and their share of the TNS grows with the number of
endpoints near the limit. Moving the gates up a level overloaded the nets above
the leaves (gated SD 36.7 ps before the trim). The flow keeps the builder's
tree. A shared tree would need a finer trim than the 18 ps step before it
could pay.

The placement estimate against the global route
-----------------------------------------------

On ``rtl_15``'s tree database the global route took the worst setup slack from
-43.4 ps to -145.2 ps (``grt_12``). To see where, the tree database of
``tree_base`` (before timing repair) was routed globally with the stage's layer
reserve and three extra iterations (``grt_probe``), and timed on both kinds of
parasitics in one session:

.. list-table::
   :header-rows: 1

   * - Before repair (SS)
     - Placement estimate
     - Global route
   * - WNS (ps)
     - -99.1
     - -292.1
   * - TNS (ns)
     - -50.5
     - -243.0
   * - Worst hold (ps)
     - -92.9
     - -86.1
   * - WNS, TNS without clock derate
     - -42.8 ps, -6.8 ns
     - -234.5 ps, -116.1 ns
   * - Free-running and gated register means (ps)
     - 572.2, 574.0
     - 562.9, 560.2

The tree holds its balance on the routed wires (register SD 10.0 ps and 7.8
ps), so the loss is in the data paths. The wire capacitance of the signal
nets, by the size of the net's pin box:

.. list-table::
   :header-rows: 1

   * - Half perimeter
     - Nets
     - Placement estimate (pF)
     - Global route (pF)
     - Ratio
   * - up to 10 um
     - 124,625
     - 43.1
     - 61.6
     - 1.43
   * - 10 to 30 um
     - 14,644
     - 55.4
     - 66.2
     - 1.19
   * - 30 to 60 um
     - 9,613
     - 82.0
     - 92.4
     - 1.13
   * - 60 to 100 um
     - 4,666
     - 65.1
     - 72.1
     - 1.11
   * - 100 to 200 um
     - 2,316
     - 50.1
     - 56.7
     - 1.13

Short nets gain the most (vias and the way down to the pins), and the global
route's parasitics also carry each layer's and via's resistance in place of
the estimate's average. The timing is very steep in wire load: the same
estimate with 30% more resistance and capacitance gave -263.1 ps and -814.8 ns.
A uniform margin on the estimate is therefore a poor stand-in, and the repair
belongs on the global route's own parasitics.

A repair there was dropped from the stage in ``runs/routing.rst`` because its
first pass had not ended after 55 minutes. On ``grt_probe`` it was timed
(``grt_repair_probe``): ``repair_design`` took 3.4 minutes (1,921 buffers),
and the first 300 iterations of setup repair took 8 minutes and brought the
worst slack from -256.9 ps to -77.2 ps and the endpoint TNS from -301.2 ns to
-144.5 ns. The next 450 iterations on the same few endpoints gained nothing,
which is the part that made the earlier trial look stalled. Neither
``-max_iterations 300`` nor ``-max_passes 100`` ended that first phase early.
A whole call with ``-repair_tns 50`` ran its first phase for about 1,360
iterations and then passed over the worst half of the endpoints, in 70
minutes, and the incremental route of the changed nets took 14 seconds:

.. list-table::
   :header-rows: 1

   * - ``grt_probe``, global route parasitics (SS)
     - WNS (ps)
     - TNS (ns)
   * - before repair
     - -292.1
     - -243.0
   * - after ``repair_design`` (1,921 buffers)
     - -256.9
     - -301.2
   * - after setup repair, as the resizer sees it
     - -85.8
     - -141.5
   * - after the incremental route, timed again
     - -117.4
     - -145.6

The gap between the last two rows is the resizer's own estimate of the nets
it changed against their new global routes.

A stage of its own (``global_route_repair``) now follows the global route:
slew and capacitance, setup over the worst half of the failing endpoints, and
hold with the setup guard, all on the global route's parasitics, then an
incremental global route of the changed nets. The global route stage itself
is as before, so its database (the one of ``grt_12``) is saved before the
repair starts.

Tree stage and global route of rtl_16
-------------------------------------

The tree stage of ``rtl_16`` (``cts_17``) ended exactly as ``cts_16`` (WNS
-43.41 ps, TNS -1.51 ns, worst hold +4.80 ps on scan-in, scan-enable, port
and macro pins only) in 106.8 minutes and 4.2 GB.
Hold repair inserted 5,444 delay cells and then 719 more on the scan-in pins.

Its global route stage (``grt_13``) reached no overflow after 11 extra
iterations in 16.0 minutes (6.3 GB), but its timing was worse than
``grt_12``'s: WNS -254.7 ps, TNS -139.5 ns, worst hold -73.6 ps. The clock
arrivals on the global route's wires at the end of the stage show why::

   free-running registers   mean 658.7 ps  SD 10.0 ps  (SS)
   gated registers          mean 605.9 ps  SD  5.5 ps
   macros                   mean 666.4 ps  SD  8.6 ps

The free-running tree came 53 ps after the gated one. Its root got five trim
buffers in the stage, two in round 0 and three more in rounds 1 and 2::

   clk (in)                         74.6
   clock_route_trim_0, _1          136.6   round 0
   clock_route_trim_964, _965, _975 190.4  rounds 1 and 2
   clock_trim_0 .. _3, delaybuf_120 .. _123, clkbuf_regs_0_clk   418.7
   clkbuf_leaf_1229_clk_regs       712.3   (late, with the 5% derate)

Since commit ``116756b`` the trim makes its buffers in the database, and the
global router does not see them until the incremental route at the end of
the stage. The next round then timed the root's cut input net and the new
nets without their wires, so the root looked early again and got more delay.
``insert_buffer`` (``grt_12``) has the resizer update the parasitics of each
change itself, which is likely why ``grt_12`` did not show this (not checked). The trim now routes the changed nets between rounds
when it runs on the global route's parasitics. The stage was run again with
that change (``grt_14``, below). The repair stage that had started on
``grt_13`` was stopped in its setup repair.

With the changed nets routed between the trim rounds, the stage
(``grt_14``) took 19.0 minutes and 6.3 GB, again with no overflow after 11
extra iterations. The rounds now saw the routed wires (964, 431 and 87
buffers), and the two trees came within 6 ps of each other:

.. list-table::
   :header-rows: 1

   * - Global route stage (SS)
     - ``grt_12``
     - ``grt_13``
     - ``grt_14``
   * - Trim
     - ``insert_buffer``
     - database, no route between rounds
     - database, routed between rounds
   * - WNS (ps)
     - -145.2
     - -254.7
     - -201.2
   * - TNS (ns)
     - -102.8
     - -139.5
     - -109.7
   * - Worst hold (ps)
     - -26.3
     - -73.6
     - -25.9
   * - Free-running, gated register means (ps)
     - not measured
     - 658.7, 605.9
     - 622.9, 616.9

``grt_14`` is still 56 ps worse than ``grt_12`` in WNS. Its mean insertion
delay is about 35 ps higher, because the trim brings every branch up to the
latest one, which rose from 616 to 627 ps as the rounds rerouted the changed
nets. The worst path is the same in all three (``u_tx_egress.return_count[0]``
to ``u_tx_egress.merge_data[122]``); in ``grt_14`` its launch register sits
in the late tail of the free-running tree (689 ps at most against a mean of
622.9 ps). The repair stage was started on ``grt_14``.

The repair stage on ``grt_14`` (``grt_rep_1``) failed. ``repair_design``
took 6 minutes (2,395 buffers), and its setup repair started from -261.6 ps
and 3,700 failing endpoints on the global route's parasitics. About 28
minutes into the setup repair the router stopped the session::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (71, 191) usage=65535 limit=3300
   Error: global_route_repair.tcl, 36 GRT-0228

A usage of 65,535 is a 16-bit count taken below zero, so an incremental
rip-up removed more usage from that edge than the session had counted there.
The stage starts from a saved global route, whose routes the router reads
back from the database, and the probe that did the same on ``grt_probe``
(whose repair ran 70 minutes) did not meet it. The cause is not found yet,
and nothing of the stage's result was saved.

Not run or not checked
----------------------

* The ``global_route_repair`` stage has no result: on ``grt_14`` it stopped
  with ``GRT-0228`` (above), and it was not run again in this session.
* The trim still brings every branch up to the latest one; a target below the
  latest branch was tried only on the shared tree (``tree_single``), not on
  the builder's tree at global route.
* ``global_route -end_incremental`` did end in a session that starts from a
  saved global route (``grt_incremental_probe`` on ``grt_probe``: the 1,921
  buffers of ``repair_design`` rerouted, 176,807 nets, 4.5 minutes for the
  whole session). The step that did not end in ``rr_3`` started from a
  detailed route, which was not tried again.
* No detailed route, repair after routing, DRC, LVS or sign-off run was made.
