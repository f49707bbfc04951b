Clock tree and the repair after it
==================================

The tree stage (``flow/cts.tcl``) starts from ``place_repair.odb`` of run
``rtl_9``. It takes the macros' clock pins off ``clk``, builds the tree with
``clock_tree_synthesis``, hangs each macro on a leaf net of the register tree,
reads the constraints again with the tree built, and repairs setup at SS and
hold at FF in one session with both corners loaded.

Run ``cts_1``
-------------

The first run hung each macro on the leaf net of the register nearest the
macro's origin. Setup repair reached -6.9 ps, and hold repair then met
19,114 endpoints with violations and stopped with 10,203 hold buffers::

    final |  32 | 855 | 160 | 35 | 117 | +0.1% |   -6.945 | -77882.2 | -29.8 | 10 | u_ord_engine.wb_data\[2\]\[15\]$_DFFE_PP_/D
    final |   0 | 10203 |  0 | +4.8% | -119.515 | -76327.039 | u_irq_fifo.u_queue_low.u_macro/wd_in[40]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst hold path showed the cause. The inbound queue macro was clocked
185 ps after the registers that feed it at FF::

    279.7  279.7   clock network delay (propagated)     launch, accept_entry[40]
    464.7  464.7   clock network delay (propagated)     capture, u_irq_fifo.u_queue_low.u_macro
     50.0  501.7   library hold time
                  -122.4   slack (VIOLATED)

A macro's origin is its lower-left corner, and for the mirrored macros that is
the side away from the pins, so the chosen register and its leaf buffer lay
far from the clock pin and drove a long wire to it. The stage now takes the
register nearest the clock pin itself.

The register latencies (one line per clock-gate branch, SS) showed a second
fault. The tree builder balanced the gated branches against the free-running
tree only roughly:

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - mean latency at SS (ps)
   * - ``u_ort_match.u_desc_gate``
     - 123
     - 477
   * - free-running tree
     - 12,202
     - 493 (1st to 99th percentile 468 to 524)
   * - ``u_rx_ingress.u_held_gate`` (west input registers)
     - 609
     - 524
   * - ``u_pwb_pipe`` stage gates (pass-through)
     - 576 each
     - 537, 539
   * - ``u_tx_egress.u_output_gate`` (west output registers)
     - 512
     - 548
   * - ``u_rx_ingress.u_skid_gate`` (west input registers)
     - 609
     - 553
   * - ``u_rx_ingress.u_result_gate``
     - 236
     - 559

The mean over all registers was 509 ps, so the west skid registers stood 44 ps
late on average and up to 68 ps at their worst, beyond the 59 ps (5% of the
period) that the port registers are allowed. The flow also read the
constraints before any wire estimate, so the register that it took for the
mean arrival was 50 ps off the true mean.

Fixes
-----

``flow/clock_balance.tcl`` now follows the tree. It finds the root of each
branch (the clock pin of each gate, and the input of each buffer whose subtree
is free-running), measures every branch's mean latency at SS, and puts
``BUFx4f`` delay buffers at the roots of the early branches until each is
within one step (18 ps) of the latest. Tried on the database of ``cts_1``, three
rounds put in 70 buffers and brought the branch means from 477 to 559 ps to
537 to 559 ps, the free-running registers to 518 to 574 ps (1st to 99th
percentile), and the overall mean to 546 ps. The stages after the tree now
estimate parasitics before they read the constraints. The hold margin of
repair is 5 ps, on top of the 8 ps hold uncertainty.

Run ``cts_3``
-------------

With the trim in, ``cts_3`` came to -24 ps of setup and needed 21,255 hold
buffers, and hold still failed by 127 ps. The worst paths ended at the inbound
queue and QP bank macros again. Their clock pins lie at the north edge, at the
far corner of each macro from the logic, and the nearest registers on the
free-running tree were 50 um away, so three macros and a long wire hung on one
leaf net::

    11  107.2   21.0   25.6  361.7 ^ clkbuf_leaf_394_clk_regs/Y (BUFx12f_ASAP7_75t_L)
               306.7  137.2  498.8 ^ u_ord_engine.u_qp_bank2.u_macro/clk (fakeram_256x64)

That leaf's registers were late too. Each macro now gets a ``BUFx4f`` of its
own, placed on its pin face beside the clock pin and driven by the parent net of
the leaf buffer nearest the pin.

Run ``cts_4``
-------------

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ns)
     - hold buffers
     - worst hold (ps)
     - branch means at SS (ps)
   * - ``cts_1``
     - -23.0
     - -0.10
     - 10,203
     - -122.4
     - 477 to 559
   * - ``cts_3``
     - -24.0
     - -4.84
     - 21,255
     - -126.5
     - 548 to 569
   * - ``cts_4``
     - -22.2
     - -3.02
     - 6,892
     - -66.5
     - 539 to 557

In ``cts_4`` all registers lie between 514 and 608 ps at SS (mean 547) and
between 318 and 410 ps at FF (mean 353). The port registers of the west edge
are within 28 ps of the mean at SS and 39 ps at FF. Every hold path still
failing ends at a scan-in pin, launched from an early leaf of the free-running
tree and captured in a late gated branch, for example::

    305.3  clock network delay (propagated)   u_irq_fifo.head_entry[0][378]  launch
    399.0  clock network delay (propagated)   u_ort_match.g_slot[2].header[25]  capture
                                      -65.1   slack (VIOLATED)

Hold repair stopped with RSZ-0064 after one buffer on these paths. Their launch
registers also start setup-critical paths, which the repair guards. The global
route stage therefore runs a second hold repair with that guard off (the
buffers go before the scan-in pin and delay only the shift path) and a setup
repair after it.

Run ``cts_5``: hold repair with the setup guard off
---------------------------------------------------

After ``signoff_1`` showed hold misses of about 110 ps at every corner, all on
scan-in pins, the stage got a second hold repair that may lose setup. A buffer
before a scan-in pin delays only the shift path, and the first repair had
stopped on exactly those pins::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 6892 hold buffers.
    [INFO RSZ-0046] Found 4298 endpoints with hold violations.
        final |   0 |   8463 |   0 |  +1.6% |   5.003 |   0.000 | u_ort_match.u_align.g_slot[2].slot[71]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 8463 hold buffers.

``cts_5`` comes from a rebuild from an empty build folder, with the frozen RTL
of commit ``608eb43`` and the same synthesis, placement and tree as ``cts_4``
plus this step. Synthesis and placement repeated their earlier figures
exactly (156,498 cells, -4.7 ps after placement repair). Hold on wire
estimates went from -66.5 ps to +3.7 ps. Setup went from -22.2 ps to
-67.3 ps (TNS -4.2 ns), because detailed placement moved cells by up to 16 um
to legalize the 8,463 new buffers. The worst paths now run from
``u_ort_match.u_align.flush_pending`` to the ``pl_tdata`` port registers, a
fan-out that was near its limit before.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ns)
     - hold buffers
     - worst hold (ps)
     - instances
   * - ``cts_4``
     - -22.2
     - -3.02
     - 6,892
     - -66.5
     - 180,981
   * - ``cts_5``
     - -67.3
     - -4.21
     - 15,355
     - +3.7
     - 199,343 (9,888 taps)

The stage took 33 minutes at twelve threads. Whether the hold margin of 5 ps
survives extraction is measured by the whole sign-off run that follows.

Run ``cts_6``: the synthesis that keeps array rows
--------------------------------------------------

``cts_6`` repeats ``cts_5`` on the synthesis of commit ``a835289``, which keeps
the RTL rows of register arrays (``runs/rtl_check.rst``), from an empty build
folder. Synthesis gave 157,697 cells and 29,670 flops, the floorplan the same
outline, and placement repair -6.3 ps (TNS -0.22 ns). The tree stage needed
more hold buffers than before, because the first hold repair met three times
as many failing endpoints::

    final |  18 | 752 | 82 | 9 | 48 | +0.0% |  -24.992 | -81685.8 | -38.9 |  9 | pl_desc_valid
    [INFO RSZ-0046] Found 15163 endpoints with hold violations.
    final |   0 | 19548 |  0 | +3.7% | -92.894 | -49161.488 | u_rx_ingress.u_crc.partial[40]$_DFF_P_/SI
    [INFO RSZ-0046] Found 4257 endpoints with hold violations.
    final |   0 |  8505 |  0 | +1.6% |   5.000 |   0.000 | u_stage_buf.u_align.spare_data[142]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ns)
     - hold buffers
     - worst hold (ps)
     - instances
   * - ``cts_5``
     - -67.3
     - -4.21
     - 15,355
     - +3.7
     - 199,343 (9,888 taps)
   * - ``cts_6``
     - -25.2
     - -2.82
     - 28,053
     - +2.8
     - 199,525 (9,888 taps)

The stage took 45 minutes at twelve threads, most of it in the two hold
repairs. Setup and hold here rest on wire estimates for the clock and data
nets.
