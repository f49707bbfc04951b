Whole sign-off run from an empty build folder
=============================================

Run ``signoff_2`` is the second whole ``signoff run signoff/sundress_rre.toml``
on a routed block, with both modes, every corner and every check. The build folder was empty at the start, so every database, netlist,
GDS and view of the run was made by make from commit ``9a14798`` in one
working session::

    make global_route THREADS=12
    make signoff THREADS=12 DROUTE_END_ITER=0 FINAL_FROM=route SIGNOFF_FLAGS=--record

The second command took the flow on from the global route through one router
pass, the final stage and the views, then ran the command with ``-j 12`` and
``scripts/own_checks.sh``. It skips the repair after routing
(``FINAL_FROM=route``), which has not run yet, and caps the router at one
pass, so that the run fits in the session.

==============================  ==========  ==========================================
stage                           minutes     result
==============================  ==========  ==========================================
synthesis                       7           156,498 cells, as in ``rtl_8``
floorplan to detailed place     24          same figures as before
placement repair                10          -4.7 ps, as in ``rtl_9``
clock tree (``cts_5``)          33          setup -67.3 ps, hold +3.7 ps (estimates)
global route (``grt_2``)        15          no overflow, 2.32 m
detailed route (``route_3``)    75          one pass, 62,058 router markers
final stage, GDS and views      17          1,040,279 fillers, SPEF of each corner
``signoff run``                 over 130    still running at this commit
==============================  ==========  ==========================================

Results
-------

=============  =======  =====================================================
check          result   figure
=============  =======  =====================================================
lock           pass
design         pass
size           pass
bench          pass     14 of 14 items
coverage       pass
structure      pass
equiv          pass
gatesim        pass     20 of 20 runs on both netlists
mutants        pass     28 of 30, 20 of 20 in control logic
grid           pass     7 of 7 items
crossings      pass
placement      pass
macros         pass     15 of 15 items
parasitics     pass
corners        pass
power          pass     4 of 4 items
frozen         N/A      no start database before the ECO
rebuilt        N/A      no committed view is named
antenna        N/A      the kit has no antenna rules
lvs            fail     4,722 shorts
rtl            fail     48 of 2,085 outputs, 3,135 of 28,556 registers
drc            fail     15 rules beyond a stock block's in 168 of 840
                        windows; 63,574 stock markers not judged
electrical     fail     slew: 6,518 pins at SS, 894 at TT, 434 at FF;
                        capacitance: 3 pins, worst 49.7 fF against 46.08 fF
slack          fail     setup func SS -286.4 ps; output setup func SS
                        -24.7 ps; hold -53.8 ps SS, -55.7 ps TT,
                        -62.0 ps FF in both modes; 28 of 36 items pass
=============  =======  =====================================================

``ir``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``routing``,
``goals``, ``record``, ``levels`` and ``faults`` had not reported at this
commit, and the own checks had not started.

What changed against ``signoff_1``
----------------------------------

The shift constraints now hold ``rst_n`` released, as the shift procedure
does, and the shift-mode miss of 577 ps from ``rst_n`` to the ready outputs is
gone. The clock-tree stage repairs the hold left on scan-in pins with the
setup guard off (``runs/clock_tree.rst``), which halved the hold misses:

=============  ======================  ======================
corner         ``signoff_1``           ``signoff_2``
=============  ======================  ======================
SS             -111.0 ps, 1,537        -53.8 ps, 381
TT             -107.0 ps, 2,902        -55.7 ps, 1,068
FF             -109.3 ps, 4,762        -62.0 ps, 2,410
=============  ======================  ======================

What is left of hold is the same kind of path, for example
``u_rx_ingress.held[5]`` into ``u_rx_ingress.u_crc.partial[22]/SI`` at FF. The
buffers were sized on wire estimates, and the routed clock wires of the gated
branches add 40 to 60 ps, so a hold repair on the routed database is needed.

Setup at SS is -286.4 ps (5,720 endpoints, TNS -270.2 ns) against -250.5 ps.
The worst path now runs from the staging write select
``u_stage_buf.write_slot[0]`` through four levels of fan-out buffers (22 to 32
loads each) and a long routed wire (268 ps in one ``BUFx6f`` stage) into
``wd_in[35]`` of a staging macro. Setup at TT, which failed by 31 ps in
``signoff_1``, now passes. Slew misses are fewer (6,518 pins at SS against
6,778), and three pins remain over capacitance (worst ``rd_data[483]``, 49.7 fF against
46.08 fF at FF). None of these has had a
repair on routed parasitics, which is the next step of the flow.

``drc`` and ``lvs`` count what one router pass leaves: 4,722 shorts and 15
rules beyond a stock block's, mostly M4 spacing and bends in the east half of
the corridor (x 250 um, y 55 to 70 um). ``rtl`` fails exactly as in
``signoff_1``, because the netlist comes from the same synthesis. The cause is
found (``runs/rtl_check.rst``) and the synthesis fix is committed after this
run, so it has not been through the flow yet.

What was not run
----------------

The repair after routing, a router run to convergence and the kit update by
ECO. The synthesis of commit ``a835289``, which keeps the register arrays'
rows, was run only through placement in CI, not through this run.
