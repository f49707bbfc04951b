Whole sign-off run of the first routed block
============================================

Run ``signoff_1`` is the first ``signoff run signoff/sundress_rre.toml`` over
every check, both modes and every corner, on a routed database. It was started
by ``make signoff FINAL_FROM=route SIGNOFF_FLAGS=--record`` on the database of
``route_2`` (three router passes, 5,455 markers left), with no timing repair
after routing: the final stage filled the rows (1,060,928 fillers of the three
threshold-voltage flavours), tied the supplies and wrote the database, DEF and
netlist, the GDS was streamed, and the views were written at each corner. The
run used 14 cores with ``patience = 4``. The machine stopped 2 h 06 min after
the start, before the run had finished, so it has no verdict and no
``runs/signoff.csv``. The table holds every check that had reported by then.

Results
-------

==============  =======  ==========================================================
check           result   figure
==============  =======  ==========================================================
lock            pass
size            pass     143,160 mapped cells, limit 150,000
bench           pass     14 of 14 runs
design          pass
coverage        pass     98.9% of lines, 98.0% of branches
mutants         pass     28 of 30, 20 of 20 in control logic
structure       pass
equiv           pass
gatesim         pass     20 of 20 runs on both netlists
crossings       pass
corners         pass
power           pass     4 of 4 items
frozen          N/A      no start database before the ECO
rebuilt         N/A      no committed view is named
antenna         N/A      the kit has no antenna rules
drc             fail     7 rules beyond a stock block's, 136 markers in 168 of
                         840 windows; 62,884 stock markers not judged
rtl             fail     48 of 2,085 outputs, 3,135 of 28,556 registers
lvs             fail     312 shorts
electrical      fail     slew: 6,778 pins at SS (worst 878 ps against 320 ps),
                         908 at TT, 524 at FF; capacitance: worst 52.1 fF
                         against 46.08 fF
slack           fail     setup func SS -250.5 ps (5,665 of 61,116 endpoints,
                         TNS -279.9 ns), setup func TT -31.1 ps; hold -111.0 ps
                         SS, -107.0 ps TT, -109.3 ps FF; output setup func SS
                         -13.3 ps, shift SS -577.2 ps
==============  =======  ==========================================================

Not reported when the machine stopped: ``ir``, ``routing``, ``clocks``,
``sdc``, ``constrained``, ``exceptions``, ``parasitics``, ``placement``,
``macros``, ``grid``, ``goals``, ``record``, ``levels`` and ``faults``.
``scripts/own_checks.sh`` had not started. Earlier runs on a filled copy of
the ``grt_1`` database passed ``placement``, ``macros``, ``grid``,
``structure``, ``equiv`` and ``crossings`` (``runs/routing.rst``), but those
are not figures of this run.

What the misses come from
-------------------------

The routing misses (``drc``, ``lvs``, ``routing``) are what the router left
after three of its passes, so they say nothing yet about the floorplan. The
DRC markers that count (M4 spacing and bends near the east pin edge at x 337
um, V3 and V4 spacing in the north-west) lie where the router's own markers
were densest.

Setup at SS (-250.5 ps) and the 6,778 slew misses are the global route's
picture again (-205 ps), now on extracted parasitics: long nets that no
``repair_design`` after routing has buffered, into the QP-state bank inputs
and the staging read data. The repair stage for the routed database
(``flow/route_repair.tcl``) exists but has not run, because the router alone
took three hours and the whole run two more.

Hold misses of about 110 ps at every corner sit almost all on scan-in pins
between free and gated clock branches (for example
``u_tx_egress.g_return[0].data[209]`` into ``rd_data[206]/SI`` at FF, 151 ps
of skew between the two branches at FF). The tree's branch trim balances
branch means at SS, which leaves such pairs apart at FF.

In ``shift`` mode three ready outputs miss their output budget by up to 577
ps from ``rst_n``, through the reset synchronizer bypass that ``test_mode``
opens. The functional outputs are not observed in shift, but the constraints
give no reason for leaving the path out yet, so it stays a miss.

``rtl`` compares the final netlist with the RTL by proof and then over random
cycles. It fails on 48 outputs and 3,135 registers, and every one of them
lies in or behind a small queue array that synthesis maps from a memory
(``u_ev_queue.entry``, ``u_stage_buf.desc_queue``, the sent, release-QP and
release-kind queues of ``u_ord_engine``). 610 RTL registers and 1,443 netlist
registers have no partner by name, so the comparison may be pairing the wrong
words. The same netlists pass ``equiv`` against synthesis and ``gatesim``
(20 of 20 bench runs), but neither is a proof against the RTL, so the cause
is open. Naming the mapped words in synthesis is the first thing to try.

What was not run
----------------

The checks listed above as not reported, the own checks, the repair after
routing, the kit update by ECO and a router run to convergence were not run. ``make signoff`` was not run from a clean checkout:
this run started from the global-route database of ``grt_1``, which the same
make targets built earlier.
