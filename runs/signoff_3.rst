Whole sign-off run on the synthesis that keeps array rows
=========================================================

Run ``signoff_3`` is the third whole ``signoff run signoff/sundress_rre.toml``,
with both modes, every corner and every check, and the first on the synthesis
of commit ``a835289``. The build folder was empty at the start, and every
database, netlist, GDS and view was made by make from commit ``14ad307`` in
one working session::

    make cts THREADS=12
    make global_route THREADS=12
    make signoff THREADS=12 DROUTE_END_ITER=0 FINAL_FROM=route SIGNOFF_FLAGS=--record

As in ``signoff_2``, the router was capped at one pass and the repair after
routing was skipped (``FINAL_FROM=route``), so that the whole run fits in the
session.

==============================  ==========  ==========================================
stage                           minutes     result
==============================  ==========  ==========================================
synthesis to placement repair   33          157,697 cells, -6.3 ps (``rtl_10``)
clock tree (``cts_6``)          45          setup -25.2 ps, hold +2.8 ps (estimates)
global route (``grt_3``)        17          no overflow, 2.35 m
detailed route (``route_4``)    37          one pass, 62,210 router markers
final stage, GDS and views      14          SPEF of each corner
``signoff run``                 219         SIGNOFF FAIL, every check reported
own checks                      4           4 of 5 pass
==============================  ==========  ==========================================

Results
-------

The run ended with every check reported::

    SIGNOFF FAIL sundress_rre (not signed off): 20 passed; failed: rtl, routing, ir, clocks; open: drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============  =======  =====================================================
check          result   figure
=============  =======  =====================================================
lock           pass
size           pass
bench          pass     14 of 14 items
design         pass
structure      pass
coverage       pass     98.9% of lines, 98.0% of branches
equiv          pass
gatesim        pass     20 of 20 runs on both netlists
mutants        pass     28 of 30, 20 of 20 in control logic
crossings      pass
placement      pass
grid           pass     7 of 7 items
parasitics     pass
corners        pass     11 of 11 items
power          pass     138.9 mW in the workload, 66.5 mW of it in the macros
macros         pass     15 of 15 items
exceptions     pass     17 exceptions, 312 endpoints
constrained    pass     19 of 19 items
sdc            pass     23 of 23 items
goals          pass     die area 79,751 um2 against the frozen outline
rtl            fail     only the two pending rows that are no longer needed
routing        fail     42,092 router violations after one pass; no open,
                        no net above M7
ir             fail     VSS 5.25% (36.8 mV), VDD 3.21% (22.5 mV) against 3%
clocks         fail     port skew in func 184.0 ps against 59.3 ps (345 to
                        369 of 5,433 port registers); clock slew 354.6 ps
                        at TT against 60 ps on 73 pins
lvs            open     4,795 shorts
drc            open     13 rules beyond a stock block's in 168 of 840
                        windows; 64,802 stock markers not judged
electrical     open     slew: 6,488 pins at SS, 881 at TT, 473 at FF;
                        capacitance: 3 to 4 pins, worst 53.6 fF against
                        46.08 fF
slack          open     setup func SS -458.9 ps and TT -92.3 ps; output
                        setup func SS -95.7 ps; hold -73.5 ps SS,
                        -103.0 ps TT, -135.9 ps FF in both modes; 27 of 36
                        items pass
frozen         N/A      no start database before the ECO
rebuilt        N/A      no committed view is named
antenna        N/A      the kit has no antenna rules
levels         N/A      no macro is a hardened block
faults         N/A      no [[fault]] is listed
record         N/A      17 figures written to ``runs/signoff.csv``, not
                        compared
=============  =======  =====================================================

``routing``, ``ir`` and ``clocks`` reported for the first time in a whole run,
and their misses now stand in ``signoff/pending``. The timing checks took
most of the time. Each STA session runs alone on one thread, and the timing
audit took about an hour for each mode, after which the routing check ran
most of its tiles one after another. The routing check counts what one router pass
leaves, as ``drc`` and ``lvs`` do. The IR drop is worst beside the south
staging macros, for both rails, with the supplies taken as ideal at the 16
M9 pin shapes of each rail. The clock misses are in the leaf nets of the
staging skid-slot clock gates, where one ``BUFx12f`` drives ten flops spread
over 70 to 80 um, so those flops (among them a scan chain's last flop, which
counts as a port register) are clocked about 180 ps after the mean and with
a slow edge.

What changed against ``signoff_2``
----------------------------------

``rtl`` now proves every output and register equal to the RTL. Its only
failures are the two pending rows that it no longer needs, which are removed
from ``signoff/pending`` with this record::

    FAIL  rtl          7 of 9 items passed, 1851 s
        fail pending/outputs: nothing fails under the pending row sundress_rre:rtl:outputs: remove the row
        fail pending/registers: nothing fails under the pending row sundress_rre:rtl:registers: remove the row

Timing is worse than in ``signoff_2``, for the two causes found at the global
route (``runs/routing.rst``):

=================  ======================  ======================
figure             ``signoff_2``           ``signoff_3``
=================  ======================  ======================
setup SS           -286.4 ps, 5,720        -458.9 ps, 7,169
setup TT           met                     -92.3 ps, 66
output setup SS    -24.7 ps, 1             -95.7 ps, 4
hold SS            -53.8 ps, 381           -73.5 ps, 1,362
hold TT            -55.7 ps, 1,068         -103.0 ps, 2,525
hold FF            -62.0 ps, 2,410         -135.9 ps, 4,084
slew SS, TT, FF    6,518, 894, 434         6,488, 881, 473
capacitance        3 pins, 49.7 fF         4 pins, 53.6 fF
=================  ======================  ======================

The worst setup path is again the staging write select
``u_stage_buf.write_slot[1]`` into ``wd_in[130]`` of
``u_stage_even_high``, and the worst hold path is
``u_ord_engine.wb_data[3][37]`` into the QP-state macro ``u_qp_bank3``, whose
clock arrives about 200 ps after the register mean on the extracted
parasitics (own check ``clock_skew``). The repair after routing, probed on a
copy of this run's routed database (``runs/route_repair.rst``), brought setup
to -45.0 ps and the slew misses from 6,495 to 784 pins before rerouting.

The own checks (``scripts/own_checks.sh``) ran beside the sign-off run, on
its final netlist, database and SPEF files, with their output in a folder of
their own::

    key          result figure
    scan_shift   PASS   17 of 17 chains shift through in 5611 cycles
    four_state   PASS   16 control outputs known for 600 cycles after reset
    slvt_share   PASS   5.55% of instances (limit 28%), 611 banned instances
    utilization  PASS   45.7% (target 46% +- 2)
    clock_skew   FAIL   macro clock pins within 201.0 ps of the register mean (limit 59), extracted parasitics

``make signoff`` ran them again after the sign-off run, into
``build/own_checks``, with the same five lines. The 611 banned instances are
the cells that the later kit update bans, which the ECO must replace.

What was not run
----------------

The repair after routing as part of the flow, a router run to convergence and
the kit update by ECO. The RTL change for review weakness W2, which came after
commit ``14ad307``, has not been through this run.
