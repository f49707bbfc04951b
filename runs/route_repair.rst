Repair on the routed database
=============================

``flow/route_repair.tcl`` repairs slew, capacitance, hold and setup on the
routed database with OpenRCX parasitics, then routes the nets it touched
again. It had never run. Probe ``rr_1`` ran its repair part, up to and
including ``detailed_placement``, on a copy of ``route.odb`` from ``route_4``
(one router pass), with three threads beside the whole sign-off run
``signoff_3``. The router part was left out because it needs about 45 GB,
which the sign-off run could not spare. The probe wrote its reports before
any rerouting, so the nets that it changed are timed on placement estimates
and the rest on the extracted parasitics.

The stage extracts once with the platform's single-corner rules and reads
the same SPEF into the slow and the fast corner. It then repairs slew and
capacitance, hold with the setup guard off, and setup on the worst half of
the failing endpoints (``-repair_tns 50``), since a pass over every endpoint
had not ended within an hour at global route::

    [INFO RSZ-0034] Found 1090 slew violations.
    [INFO RSZ-0038] Inserted 1140 buffers in 1095 nets.
    [INFO RSZ-0046] Found 5871 endpoints with hold violations.
        final |   0 | 16581 |  0 | +3.0% |   5.001 |   0.000 | pwb_out_data[208]$_DFF_P_/D
    [INFO RSZ-0094] Found 6636 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 3318 out of 6636 (50.00%) violating endpoints...
        0* |  0 |    0 | 0 |  0 |   0 | +0.0% | -471.079 | -114936.6 | -448546.0 | 6636 | u_ord_engine.u_qp_bank3.u_macro/addr_in[3]
     final |  0 | 2447 | 2 | 59 | 323 | +0.1% |  -45.011 |  -77857.8 |    -720.4 |   94 | scan_out[11]

.. list-table::
   :header-rows: 1

   * - figure (OpenRCX, both corners)
     - before (``route_4``)
     - after the repair (``rr_1``)
   * - setup WNS (ps)
     - -458.9
     - -45.0
   * - setup TNS (ns)
     - -472.3
     - -0.72
   * - hold WNS (ps)
     - -135.9
     - -44.7
   * - pins over the slew limit
     - 6,495
     - 784
   * - pins over the capacitance limit
     - 4
     - 2 (``rd_data[460]`` 52.2 fF, ``rd_data[467]`` 49.8 fF, limit 46.08 fF)

The repair took 32 minutes: one for slew, six for hold and 24 for setup.
Setup came down mostly by resizing, and the 16,581 hold buffers are another
3% of area on top of the 28,053 that the tree stage placed. Hold was met at
+5 ps after its repair and fell to -44.7 ps during the setup repair, so the
order of the two repairs and a last hold pass need another look. These are
probe figures on mixed parasitics, not routed results. The stage's own
rerouting and its figures after a second extraction have not run.

Run ``rr_2`` started the whole stage on a fresh copy of the same routed
database with eight threads, with ``DROUTE_END_ITER=0``. It repeated the
repair of ``rr_1`` with the same figures at every step (1,140 buffers for
slew, 16,581 hold buffers, -45.011 ps after setup repair) and found 35,756 cells changed or added, whose nets lose
their wires::

    Route repair: 35756 cells changed or added

It was then stopped after 35 minutes in ``global_route -end_incremental``,
before detailed routing, because the sign-off run had started its routing
check beside it and the two would not have fitted in memory together. The
incremental global route of that many nets is a cost to plan for, next to
the hour that a router pass takes.
