Global route overflow over the staging row
==========================================

The tree database ``cts_13`` (``runs/closure_run_c.rst``) was the first of the
current RTL to reach global routing, and the router was still removing
overflow after 22 extra iterations. ``grt_5``, on the RTL before the staging
write path change, had none with the same script. All runs here used four
threads.

Where the overflow lies
-----------------------

The global route of ``cts_13`` was run again with two extra iterations and a
congestion report after each (``grt_8``). After the first extra iteration
10,805 gcells overflowed, by 32,565 in all, and 94% of it was horizontal. More
than half sat in gcells of capacity 6, which are the gcells over a macro, where
M1 to M4 are blocked and only M6 runs east-west. Counted in 10 um squares
(overflow per square, staging row only)::

          x 140   150   160   170   ...   210   220   230   240   250
   y 40     222   283   293   168         145   402   800   681   168
   y 20     599   485   469   130          75   543   583   818   180
   y  0     487   493   614   146         169   787   728   679    93

The squares are over ``u_stage_even_high`` (x 140 to 173) and
``u_stage_odd_low`` (x 219 to 252), the two macros beside the 45 um strip
between the staging pairs. The nets in those gcells are mostly macro output
nets (498 over ``u_stage_odd_low``) and repair buffer nets. The strip held
864 skid-slot flops (``u_stage_buf.g_skid_slot``), 1,556 wire buffers and 583
slew buffers. The output buffers of ``u_stage_even_high`` and
``u_stage_odd_high`` sit in their pin columns, and most of their loads were
wire buffers in the strip at y 0 to 20 um, so each read data net ran straight
across a macro on M6. The placer put the skid slots there because the strip
lies between the two write-data fences, and repair then buffered the long nets
along their straight lines, which also cross the macros.

A second hot spot is the mouth of the even pair's pin column (x 120 to 130,
y 50 to 70), inside the write-data fence, at 50% fill.

The same pattern shows on the global placement alone. The global route of
``rtl_13``'s ``global_place.odb`` with three extra iterations (``grt_gpl_1``,
4 minutes) left 41,193 overflows, 24,000 of them in capacity-6 gcells over the
same two macros::

   M2             1710999        822784           48.09%            16 /  1 / 6617
   M4             1777821        733701           41.27%            10 /  0 / 16644
   M6             1383333        521412           37.69%            11 /  1 / 13664
   Total         10444466       3635202           34.81%            40 / 34 / 41193

so a change to the floorplan or placement can be judged there in minutes
rather than after the three-hour tree stage.

Strip blocked
-------------

The first fix blocks the strip between the staging pairs from the core edge to
the top of the macros' halos (x 178.38 to 213.75 um, y 2.16 to 53.96 um) and
cuts its rows, so that it gets no taps (``flow/floorplan.tcl``). The
write-data fences are filled to 35% rather than 50%, which makes them 23.2 um
tall in place of 16.2 um (``flow/stage_regions.tcl``). A first version left
the rows and their taps under the blockage, and the detailed placement check
failed on them (``DPL-0033``).

The same three-iteration route of the new global placement (``grt_gpl_2``)
left 29,068 overflows, and the hot spot moved west, over
``u_stage_even_low`` (x 87 to 120 um), with up to 2,302 in a 10 um square. The
nets there were the read data of all four macros (``rdata`` of
``u_stage_even_low`` 222, ``u_stage_odd_low`` 199, ``u_stage_even_high`` 151,
``u_stage_odd_high`` 148). Their only load is the staging read data register
(``rd_data``), which selects between the pairs and feeds ``tx_egress``, and
the placer had put it in the south-west beside ``tx_egress``. Every read data
bit then ran west along the staging row, across the macros.

Read data register fenced
-------------------------

The register and its bank select mux (1,536 cells, 276 um2, found from the
macros' ``rd_out`` pins) now have a fence of their own north of the even
pair's write fence, x 110.14 to 150.13 um, y 77.22 to 97.20 um, also at 35%.
The read data of both pairs leaves the pin columns northwards and runs in the
corridor, where every horizontal layer is free. The route of that placement
(``grt_gpl_3``) left 4,710 overflows:

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - overflow after 3 extra iterations
     - of it in capacity-6 gcells (over macros)
   * - ``grt_gpl_1``
     - ``rtl_13`` (strip open, fences 50% full)
     - 41,193
     - 23,994
   * - ``grt_gpl_2``
     - strip blocked, fences 35% full
     - 29,068
     - 24,300
   * - ``grt_gpl_3``
     - strip blocked, read data register fenced
     - 4,710
     - 1,282

What is left lies at the mouth of the even pair's pin column inside its write
fence (x 110 to 130 um, y 60 to 80 um, up to 833 in a 10 um square), where the
read data of all four macros turns north into the read fence across the write
data wires, and over ``u_stage_odd_low`` (up to 235), where the odd pair's
read data still starts west along the row. The flow was then run from global
placement with these changes (``rtl_14``).

Run of the flow with both fixes
-------------------------------

``rtl_14`` is ``make global_route`` at ``57f0796`` from the synthesized
netlist of ``rtl_13`` (same RTL and synthesis script, so synthesis was not
redone), at four threads. Placement before repair gained back what the staging
change had cost: WNS -72.8 ps and TNS -77.5 ns, against -204.8 ps in
``rtl_13`` and -69.1 ps in ``rtl_11`` before the change. The three placement changes (strip, fence
fill, read fence) were made together, so which of them recovered it was not
separated. Placement repair
buffered 1,316 macro outputs (1,249 in ``rtl_13``), split the 39 clock gates
into 768 and took four setup calls:

.. list-table::
   :header-rows: 1

   * - placement repair
     - ``rtl_13``
     - ``rtl_14``
   * - setup call 1
     - -93.2 ps, TNS -144.8 ns
     - -55.4 ps, TNS -37.8 ns
   * - setup call 2
     - -64.2 ps, TNS -49.6 ns
     - -22.9 ps, TNS -5.3 ns
   * - setup call 3
     - -25.0 ps, TNS -7.0 ns
     - -13.7 ps, TNS -0.0 ns
   * - setup call 4
     - 0, 0
     - +0.4 ps, 0
   * - after legalization
     - -2.9 ps, TNS -45 ps, hold +9.3 ps
     - -0.8 ps, TNS -4.7 ps, hold +10.2 ps
   * - wall time, peak memory
     - 63.4 min, 1.6 GB
     - 53.7 min, 1.7 GB

Global placement took 24.0 minutes (1.5 GB), the power grid 4.7 minutes and
detailed placement 2.0 minutes.

The tree stage of ``rtl_14`` started at 01:44 and was still in its setup call
when these records were landed, so it has no end figures and its global route
has not run. What it had printed by then:

* Branch trim: 769 branch roots, means from 503 to 627 ps at SS, trimmed in two
  rounds (2,067 and 157 buffers) to 607 to 625 ps.
* Macro clock pins against the register mean on the placement estimate: -33 ps
  (the outstanding-read table) to +20 ps (QP bank 0) at SS, and -26 to +13 ps
  at FF, with no trim buffer needed. The outstanding-read table is 33 ps early
  at SS, where ``rtl_13`` had it at +7 ps.
* Setup call: it started from WNS -172.9 ps, 2,702 failing endpoints (worst
  the enable of a ``u_tx_egress.u_skid_gate`` copy), against -129.8 ps and
  3,398 endpoints in ``cts_13``, and ended at -23.1 ps with 545 endpoints
  (worst ``pl_desc_valid``) after about 100 minutes at four threads.

The stage (``cts_15``) ended after 169.9 minutes in 4.2 GB. Its hold figure
covered only scan-in, scan-enable, port and macro pins::

   wns max -25.53
   tns max -3210.37
   worst slack min 3.60

Hold repair met 12,447 failing endpoints and made 2,361 and 866 insertions,
which left 12,718 hold cells in the database (13,116 in ``cts_13``). 4,347
trunk nets carry the trunk rule. Against ``cts_13`` the stage ends 19 ps
better in WNS and 8.4 ns better in TNS, but its setup call took about twice
as long. The stage's global route of this database was in its 16th extra
iteration after about 40 minutes, at about 2.5 minutes an iteration, when the
session ended, so whether the full database routes without overflow is still
open.

A full global route (50 extra iterations) of the global placement with the
read fence (``grt_gpl_4``) stopped in its third extra iteration with
``vector::_M_range_check: __n (which is 0) >= this->size() (which is 0)``
after 2.6 minutes. That database still has the unbuffered clock net of 12,273
pins, which the three-iteration routes also carried without a fault. The cause
was not looked into, and the stage's own global route runs on the tree
database.
