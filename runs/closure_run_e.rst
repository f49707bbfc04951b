Global route of the tree database and the layer reserve
=======================================================

The tree database of ``rtl_14`` (``cts_15``, ``runs/closure_run_d.rst``) is
the first whose placement has the staging row fixed. Its global route with a
quarter of every layer kept was still removing overflow after 16 extra
iterations, at about 2.5 minutes an iteration. Every run here used four
threads unless it says otherwise.

Where the overflow lies
-----------------------

A global route of ``cts_15`` with three extra iterations and
``-allow_congestion`` (the judging route of ``runs/closure_run_d.rst``) did
not end. After each block of extra iterations the router takes the trunk rule
off the congested clock nets that carry it and starts the block again
(``GRT-0273``). It took the rule off 86, 67, 55 and 16 nets in its first four
blocks and then one net a block, after 230 nets it was stopped. The same route
with the trunk rule taken off all 4,347 nets beforehand (``grt_cts15_1``)
ended in 8 minutes::

   M2             1690783        833041           49.27%             4 /  1 / 1868
   M4             1778823        789559           44.39%             5 /  0 / 1228
   M6             1383333        565173           40.86%             5 /  1 / 942
   Total         10427933       3933627           37.72%            17 / 16 / 5393

Two places hold nearly all of it (overflow in 10 um squares)::

          x 100   110   120   130   ...   220   230   240   250
   y 70      .    61   170   133           58    59   129     6
   y 60      .    55   477   455           55    60     .     .
   y 50      .     .    89   203           76   105     2     .
   y 20      .     .     .     .          148   187   203    41
   y 10      .     .     .     .          126   140   168    48
   y  0      .     .     .     .          212   272   272    48

Over ``u_stage_odd_low`` (x 219 to 252 um, y 2 to 49 um) 1,638 of the 1,986
overflows are horizontal, in the capacity-6 gcells over the macro, and the nets
are the macro output nets of the odd pair (``macro_output_net_*``, 13,739
gcell entries). That is the odd pair's read data on its way west to the read
data register north of the even pair. The second place is the mouth of the
even pair's pin column, inside its write fence, where the overflow is
vertical (capacity 26 and 27) and the nets are the write data
(``bank_wdata``, ``selected``), the read data of both pairs and their repair
buffers.

The column between the two macros of a pair is 20 um wide, and 1,042 signals
leave it (512 write data, 512 read data and the address and controls of two
macros). With a quarter of every layer kept, M3, M5 and M7 give about 960
vertical tracks there. The rest of the wires leave the column sideways over
the macros on M6, the only horizontal layer there. M5 to M7 carry long
straight wires and have no cell pins under them, so they need less of the
detailed router's reserve than M2 to M4, where every pin is reached.

Layer reserve
-------------

With a tenth of M5 to M7 kept and a quarter of M2 to M4 (``grt_cts15_2``,
same database and route) the overflow fell to 721::

   M2             1690783        788657           46.64%             4 /  0 / 121
   M4             1778823        733774           41.25%             3 /  0 / 98
   M6             1809345        656515           36.28%             4 /  0 / 186
   Total         11511464       3827011           33.25%            12 / 11 / 721

What is left sits at the even pair's column mouth (x 110 to 130 um, y 50 to
70 um, up to 133 in a 10 um square). ``flow/global_route.tcl`` now keeps these
reserves (``bcbcda5``), and the stage's global route of ``cts_15`` was started
again with them (``grt_10``).

Read data register between the pairs
------------------------------------

The even pair's column mouth carried its own write and read data and the odd
pair's read data, which turned north into the read fence above it. The read
fence now lies midway between the two pairs, above the strip (x 176.07 to
216.06 um, y 54.00 to 73.98 um, 35% full), so each pair's read data leaves its
column northwards and meets the other pair's above the strip. Judged by the
three-iteration route of the global placement:

.. list-table::
   :header-rows: 1

   * - run
     - read fence
     - reserve on M5 to M7
     - overflow after 3 extra iterations
   * - ``grt_gpl_3``
     - north of the even pair
     - a quarter
     - 4,710
   * - ``grt_gpl_5``
     - midway
     - a quarter
     - 4,049
   * - ``grt_gpl_6``
     - north of the even pair
     - a tenth
     - 1,516
   * - ``grt_gpl_7``
     - midway
     - a tenth
     - 428

With both changes what is left is spread thinly, the most at the bottom of the
read fence (up to 75 in a 10 um square). The change is in
``flow/stage_regions.tcl`` (``3143322``). The flow was run with it from the
same global placement as ``grt_gpl_7`` (``rtl_15``). Its placement before
repair reads -123.7 ps, TNS -118.8 ns, against -72.8 ps and -77.5 ns in
``rtl_14``. The worst paths are the response contexts' control
(``u_irq_fifo.head_count`` to ``g_ctx[2].u_resp_ctx.filled``, 19 logic levels
behind a fan-out tree), not the staging read data, so the loss is placement
variation that the repair is expected to take back.

Placement repair of ``rtl_15`` ended after five setup calls (-56.2, -35.9,
-25.7, -14.6 and -3.5 ps) at WNS -4.3 ps, TNS -43 ps and hold +12.3 ps, in
80.1 minutes and 1.6 GB, with 1,278 macro outputs buffered. ``rtl_14`` ended
at -0.8 ps after four calls in 53.7 minutes. Its tree stage started at 09:27
and had not ended when these records were landed.

Global route stage of ``cts_15``
--------------------------------

The stage's global route with the new reserves and the trunk rule
(``grt_10``, ``bcbcda5``) ran its first block of 50 extra iterations in about
3.5 hours, at 2 to 7 minutes an iteration, took the rule off one net
(``clknet_0_u_stage_buf.g_bank_data[0].u_data_gate.gclk_part13``) and started
the next block of 50. It was stopped in that block's 13th iteration. The
twelve-iteration route of the same database with a report every second
iteration (``grt_cts15_3``) shows why the rule costs so much: the overflow was
163,066 after two iterations and 8,204 after ten, and single top-level trunk
nets stood at a usage of about 200 in gcells of capacity 13 to 20, for
example ``clknet_4_1_0_clk`` at x 113 to 134 um, y 104 to 115 um. After its
first block that route too took the rule off only one net.

The global route stage now takes the trunk rule off every clock net before it
routes (``7ebd37a``; the run used the same change on the placement of
``rtl_14``, ``64b4415``). The clock nets keep their M5 to M7 layer range,
which is what makes their routed delay follow the M5 estimate that the tree
was balanced on. What double spacing would have saved in coupling is not
measured. The stage's global route of ``cts_15`` with that change (``grt_11``) ran all
50 extra iterations in 170.9 minutes (5.5 GB) and stopped with ``GRT-0116``,
235 overflows left, most of them on M6 and M4::

   M4             1778823        757349           42.58%             3 /  0 / 57
   M6             1809345        634869           35.09%             4 /  0 / 144
   Total         11511464       3954877           34.36%            10 /  4 / 235

So neither database of ``rtl_14`` reached detailed routing. Where the 235 lie
was not mapped before landing. The next database is that of ``rtl_15``, whose
global placement left 428 after three iterations against 1,516 for
``rtl_14``'s with the same reserves.

Routing stages
--------------

A detailed route of this block takes several hours (``runs/routing.rst``),
longer than what is left of a session once the tree and the global route have
run. The router can write its database after every pass (``detailed_route_debug
-snapshot_dir`` with the debug group ``snapshot``), and on a database that
already has wires it keeps them: its first three passes only route nets
without wires, and the later ones repair the markers. ``flow/route_passes.tcl``
uses both, so that a stopped route starts again from its last saved pass,
under a key of the stage's inputs (``f4ef877``, ``1c83b62``). On the stock
flow's small example design, routed to global route outside the repository,
a route stopped after its first pass (63 violations) was resumed from that
pass and ended with none after three more.

The repair after routing is split from its detailed route. ``route_repair``
repairs slew, capacitance, hold and setup on the extracted parasitics,
legalizes, removes the wires of every net on a changed cell and saves the
database with their new guides. ``reroute`` routes those nets with the same
saved-pass router. The router on a routed database can stop with ``DRT-1231``
on a pin of an untouched net. The error that reaches Tcl carries only the
message id (``DRT-1231``), not the pin, so the shared router reads the pins
from the stage's log, removes their nets' wires and starts again. The ECO's
own retry (``flow/eco_route.tcl``) took the pin from the error itself, so it
could never have matched. The ECO route now uses the shared router too
(``0c6ed6b``). Neither retry has met a real ``DRT-1231`` yet.

Not run or not checked
----------------------

* No detailed route, repair after routing or sign-off run was made in this
  round, so every routed figure is still that of ``signoff_3``.
* ``grt_cts15_*`` and ``grt_gpl_*`` are judging routes with
  ``-allow_congestion`` and few iterations. They rank placements and settings,
  and are not the stage's result.
* Which of the two changes of ``rtl_15`` (read fence, reserve) the global
  route of its tree database needs is judged only on the global placement.

Tree stage of ``rtl_15``
------------------------

The tree stage of ``rtl_15`` (``cts_16``) ended after 167.2 minutes in 4.2 GB
at WNS -43.4 ps, TNS -1.5 ns and hold +4.8 ps (scan-in, scan-enable, port
and macro pins only), with 3,754 trunk nets (4,347 in
``cts_15``). The three-iteration judging route of it with a tenth of M5 to M7
kept and the trunk rule taken off (``grt_cts16_1``) left 607 overflows,
against 721 for ``cts_15`` (``grt_cts15_2``). Its global route stage
(``grt_12``, at ``2fa030a``) was started after landing and its result is not
part of this record.
