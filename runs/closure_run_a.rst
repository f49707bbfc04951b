Flow from synthesis to global route after the W4 and W6 fix
============================================================

The first run of this round takes the RTL with the W1, W2, W4 and W6 fixes
(before the staging write path change) through the flow from an empty build
folder to global route, with the new grid (``runs/ir_grid.rst``), the macro
output buffers, the tree of ``runs/clock_feed.rst`` with each macro feed
beside the nearest leaf buffer beyond the pin face, and the global route stage
that compares every macro with the register mean. Stages up to placement
repair ran at commit ``239a1ac``, the tree at ``3fcebda`` and global route at
``22cb4c9``, all by ``make global_route THREADS=8``. The wall time and peak
memory of each stage come from the ``.time`` files that make now writes.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - result
     - wall time
     - peak memory
   * - ``rtl_11``
     - synthesis
     - 157,908 cells
     - 4.8 min
     - 0.9 GB
   * - ``rtl_11``
     - floorplan, grid
     - 345.87 x 230.58 um, 45.9%, no supply pin unconnected
     - 0.3 and 2.3 min
     - 0.9 and 2.9 GB
   * - ``rtl_11``
     - global and detailed placement
     - 17 chains
     - 11.0 and 0.9 min
     - 1.5 GB
   * - ``rtl_11``
     - placement repair
     - 1,047 macro outputs buffered; WNS -3.4 ps, TNS -26 ps
     - 4.9 min
     - 1.6 GB
   * - ``cts_7``
     - tree and its repair
     - 649 trunk nets on the rule; WNS -22.9 ps, TNS -2.7 ns, hold +4.2 ps
       on scan-in, scan-enable, port and macro pins only; 6,389 hold buffers
       with the setup guard and 8,367 on scan-in pins (14,756, where
       ``cts_6`` used 28,053)
     - 37.1 min
     - 4.0 GB
   * - ``grt_5``
     - global route
     - no overflow after 22 overflow iterations, 2.40 m of wire; WNS
       -283.9 ps, TNS -167.1 ns, hold -190.9 ps
     - 28.8 min
     - 5.8 GB

Setup at global route is the staging write select again, the path that the
staging write path change removes::

    668.8 ^ u_stage_buf.write_slot[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    ...
   1867.0 v wire7049/Y (BUFx6f_ASAP7_75t_L)
                            -282.8   slack (VIOLATED)

The worst hold paths end at the aligner's ``prev_data`` registers, behind the
gated clock ``u_stage_buf.u_align.previous_clk``. Its second-level trunk net
was 71 ps on the placement estimate and 182 ps on the global route's wires in
the trial ``grt_4``, because its driver was legalized far from its loads, so
the branch that the tree stage had trimmed to the latest mean on the estimate
ends up about 110 ps late once routed. The global route stage now trims the
branches again on the global route's wires.

The macros against the register mean on the global route's wires (positive
is late):

.. list-table::
   :header-rows: 1

   * - macro
     - SS (ps)
     - FF (ps)
   * - ``u_irq_fifo.u_queue_high``
     - +20
     - +5
   * - ``u_irq_fifo.u_queue_low``
     - +19
     - +4
   * - ``u_ord_engine.u_qp_bank0``
     - +167
     - +157
   * - ``u_ord_engine.u_qp_bank1``
     - +24
     - +14
   * - ``u_ord_engine.u_qp_bank2``
     - +75
     - +59
   * - ``u_ord_engine.u_qp_bank3``
     - +15
     - -3
   * - ``u_ort_match.u_table``
     - +56
     - +45
   * - ``u_stage_buf.u_stage_even_high``
     - +26
     - +7
   * - ``u_stage_buf.u_stage_even_low``
     - +34
     - +15
   * - ``u_stage_buf.u_stage_odd_high``
     - +19
     - +2
   * - ``u_stage_buf.u_stage_odd_low``
     - +14
     - -4

Eight of the eleven are within the 59 ps of the specification at both
corners. QP bank 0 (its feed 86 um from the nearest leaf beyond its pin face,
at the south mouth of the QP column), QP bank 2 (75 um) and the outstanding-read
table (59 um) are late by the delay of their feed wire, which a leaf-level tap
can't take back. A tap higher in the tree is being tried (``runs/clock_feed.rst``).

The grid was checked by sign-off on a final database made from this global
route (``ir_a``: ``FINAL_FROM=global_route`` and ``signoff run --only
grid,power,ir``). ``grid`` passed on the new grid. ``power`` and ``ir``
stopped, since their extraction found no routed net, so the routed drop of
the new grid is still only the flow's estimate (``runs/ir_grid.rst``).

Detailed routing was not started on this run, since setup and hold were far
from met at global route and the staging write path change was about to
land.
