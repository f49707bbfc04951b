==============================
Sundress-RRE integration notes
==============================

Sundress-RRE is the iWARP RDMA read engine of one 400 GbE port, and the chip
carries two copies of ``sundress_rre``, one per port. Each copy is one flat
hard block of 345.87 x 230.58 um (79,751 um2, long side east-west) with its 11
SRAMs inside, and both copies are built from the same views. What is seen at
the ports is specified in Sundress-RRE ports and registers, and how the block
works in the Sundress-RRE specification.


Hand-off views
==============

``make views`` writes the views of the frozen run's final database
(``build/sundress_rre/final.odb``) to ``build/sundress_rre/views/``, and
``make eco-views`` writes the same files for the kit update's ECO database
(``build/sundress_rre_eco/final.odb``) to ``build/sundress_rre_eco/views/``.
Both runs use the same script and give their files the same names.

=============================== ==================================================
File                            Contents
=============================== ==================================================
``sundress_rre.gds``            Layout, a copy of the run's final GDS
``sundress_rre.lef``            Abstract, with the layers that the block occupies
                                blocked over its whole area
``sundress_rre.v``              Gate netlist, without supply pins
``sundress_rre_slow.lib``       Timing model at the slow corner (library
                                ``sundress_rre_slow``, cell ``sundress_rre``)
``sundress_rre_typical.lib``    Timing model at the typical corner
``sundress_rre_fast.lib``       Timing model at the fast corner
``sundress_rre_slow.spef``      Parasitics of the routed wires, slow corner
``sundress_rre_typical.spef``   Parasitics of the routed wires, typical corner
``sundress_rre_fast.spef``      Parasitics of the routed wires, fast corner
``sundress_rre_func.sdc``       Functional mode constraints
``sundress_rre_shift.sdc``      Scan shift mode constraints
``sundress_rre_pins.csv``       Pin order
=============================== ==================================================

======== ============== ================ =====================================
Corner   Cell libraries Liberty header   Extraction rules
======== ============== ================ =====================================
slow     ASAP7 SS       0.63 V, 100 C    platform's rules in the frozen run,
                                         kit update's rules in the ECO
typical  ASAP7 TT       0.70 V, 25 C     as at the slow corner
fast     ASAP7 FF       0.77 V, 0 C      as at the slow corner
======== ============== ================ =====================================

Each corner is written in an OpenROAD session of its own, which loads only
that corner's cell libraries, because with several corners loaded the fast
model took the slow clock-to-output. The session extracts the routed wires,
writes the corner's SPEF, reads it back and only then reads
``constraints/func.sdc``, because the port delays count from the mean clock
arrival at our registers and that arrival depends on the wires. ASAP7 has one
set of extraction rules for every corner, so the three SPEF files of a run hold
the same parasitics and only the cell libraries differ between corners. The
ECO extracts with the kit update's rules (``build/kit/rcx_patterns.rules``,
12% more capacitance on M1 to M7), so its parasitics differ from the frozen
run's.

The timing models are written from an SDC without ``set_driving_cell``
(``constraints/common.sdc`` leaves it out when ``::timing_view`` is set). A
parent drives our inputs with its own cells, and a model characterized behind
sign-off's ``BUFx4_ASAP7_75t_L`` would count that driver a second time. The
models include our clock tree, as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk``, so the parent must time the block with
a propagated clock. Under an ideal clock OpenSTA takes the tree out of the
block's arcs and the outputs look about one tree delay early.

The two SDC files are each mode's own constraints (``constraints/func.sdc`` and
``constraints/shift.sdc``) as OpenSTA resolves them on the routed block at the
slow corner. Every port delay is written with ``-reference_pin`` on the register
whose clock arrival is nearest the mean, so these files name internal pins and
serve to time the netlist with its SPEF, not the Liberty model. They carry no
``set_driving_cell`` either, so the top must set its own drivers on our inputs.
The shift SDC comes from a fourth session at the slow corner, which reads the
slow SPEF instead of extracting again. The SRAM arcs in every model come from
the kit's typical-only fakeram views, derated by 10%, so paths through an SRAM
in these views are estimates.


Reading the pin order
---------------------

The pin order file has one row for each pin shape, with the columns
``edge,order,port,direction,layer,x_um,y_um``. ``order`` counts from 1 along
each edge, from south to north on the west and east edges and from west to east
on the north and south edges. ``x_um`` and ``y_um`` are the centre of the shape
in um from the lower left corner of the die. ``VDD`` and ``VSS`` have the edge
``top``, one row for each M9 strap, ordered from west to east. The first rows of
the west edge in the test database below read:

.. code-block:: text

   west,1,tx_tvalid,output,M6,0.096,2.320
   west,2,tx_tuser[9],output,M4,0.096,2.460
   west,3,tx_tuser[8],output,M6,0.096,2.704

so ``tx_tvalid`` is the southernmost pin of the west edge, on M6, and the next
pin north of it is ``tx_tuser[9]`` on M4. That file has 4,096 rows: 1,178 on
the west edge, 1,616 on the east, 577 on the north, 693 on the south and 32
straps on top.


Read-back of the timing models
------------------------------

``make views-check`` (and ``make eco-views-check``) reads each Liberty view back
in OpenSTA and links a one-instance top around the block. The top takes the
period of ``clk`` from ``sundress_rre_func.sdc``, propagates its clock, and times
one input path (``rx_tvalid`` into the block) and one output path
(``tx_tvalid`` out of it) with no outside delay. The check fails when a Liberty
does not load, the cell or one of those pins is missing, or a path is not
found. ``make views-check-test`` shows it failing on a truncated copy of the slow
view, on a copy with the cell renamed, on copies without the timing groups of
either pin, and without an SDC.

The views have so far been written from a test database only, a routed
database of an older RTL after one router pass, copied into the build folder
as ``build/sundress_rre/final.odb``. It is not the signed-off block. On it
``make views`` wrote every file above, and ``make views-check`` printed these
slacks at the ``clk`` period of 1185.1849 ps:

========= ============================ =============================
Corner    Input ``rx_tvalid`` (ps)     Output ``tx_tvalid`` (ps)
========= ============================ =============================
slow      1129.5                       511.9
typical   1181.9                       677.4
fast      1213.2                       771.8
========= ============================ =============================

With no outside delay these slacks show only that each model loads, links
and times. They are not port budgets. On the slow model of that database the
tree arcs on ``clk`` are 414.1 ps (min) and 697.0 ps (max), and ``clk`` to
``tx_tvalid`` reads 673.3 ps under a propagated clock but -23.7 ps under an
ideal one.

``make eco-views`` has run only on a copy of the same test database placed
where the ECO's database goes. Its sessions extracted with the kit's rules,
which raised the ``clk`` pin capacitance of the slow model from 29.4 fF to
32.6 fF, but the run shows nothing of the ECO itself.

Outline and pins
================

Pins of an interface are spread evenly over their span in bus order and
alternate between the two layers of their edge.

====== ================================================ ===== ====== ===========
Edge   Interfaces                                       Pins  Layers Span (um)
====== ================================================ ===== ====== ===========
West   ``rx_``, ``tx_``                                 1,178 M4, M6 whole edge
East   ``hrd_``, ``hc_``, ``pl_desc_``, ``pl_``,        1,616 M4, M6 whole edge
       ``sq_req_``, ``sq_rel_``, ``ev_``
North  ``pwb_in_``                                      577   M5, M7 x 40 to 80
South  ``pwb_out_``                                     577   M5, M7 x 40 to 80
South  ``reg_``, ``scan_``, ``test_mode``, clocks and   116   M5, M7 x 0 to 40
       resets
====== ================================================ ===== ====== ===========

The placement engine's 576-bit write bus with its valid crosses the block from
north to south. ``pwb_out_valid`` is ``pwb_in_valid`` delayed by exactly 2
``clk`` cycles, and each beat's data leaves with it, with no back-pressure and
no reset. Its two register stages sit in a
channel at x 40 to 80 um, the first against the north edge and the second
against the south edge, so the bus enters and leaves over the same span.
The placement engine must hold ``pwb_in_valid`` low for at least two cycles
during its own reset.

All 11 SRAMs lie inside the block, east of that channel, along the north and
south edges. Signals use M1 to M7, and M8 and M9 carry only power. The abstract
blocks the layers that the block occupies over its whole area, so the top
routes no signal across a copy.


Clocks and modes
================

=========== ================================ ===============
Clock       Mode ``func``                    Mode ``shift``
=========== ================================ ===============
``clk``     843.75 MHz (1.185185 ns)         100 MHz
``reg_clk`` 100 MHz, asynchronous to ``clk`` 100 MHz
=========== ================================ ===============

In ``func`` the top holds ``scan_en`` and ``test_mode`` at 0. In ``shift`` both
are 1, both clocks run at 100 MHz from the tester, and every clock gate passes
its clock. The two clocks need no relation to each other, because the only
crossing is the register handshake, which is synchronized inside. We time both
clocks with 36 ps of setup and 8 ps of hold uncertainty. Both enter on the
south edge.


Resets
======

``rst_n`` resets the core and ``reg_rst_n`` the register port. Each may be
asserted at any time, is released through a two-stage synchronizer on its own
clock, and must be held low for at least four cycles of that clock. In
``shift`` the synchronizers are bypassed by ``test_mode``, so the tester drives
both resets directly. The tester must hold ``rst_n`` high while it shifts,
and the shift constraints take it as constant. Through the bypass, ``rx_tready``
falls in the same cycle as ``rst_n`` and the other readies and valids at the
next ``clk`` edge. Neither reset touches the
pass-through.

``rst_n`` is the AXI reset of every core-clock interface. The top must reset
the partner channels (TCP offload engine, host DMA, placement engine, send
queue engine and QP manager) with the same signal, because the block counts on
them dropping their channel state with ours. After ``rst_n`` rises,
``rx_tready``, ``hc_tready`` and ``sq_req_ready`` rise no later than 264
``clk`` cycles after the first edge that samples it high. ``reg_rst_n`` is the
reset of the register port's host as well. What each reset does at the ports
is given in Sundress-RRE ports and registers, section Resets.


Scan
====

Each copy has 17 chains on ``scan_in[16:0]`` and ``scan_out[16:0]``, 34 at the
chip. A chain never mixes clocks, so there are no lockup latches inside. The
scan flops have only an inverting output, so a chain with an odd number of
flops inverts.

================================= =========== ===== ==============
Chains                            Clock       Flops Output
================================= =========== ===== ==============
0, 4, 8, 12                       ``clk``     1,848 as shifted in
1 to 3, 5 to 7, 9 to 11, 13 to 15 ``clk``     1,849 inverted
16                                ``reg_clk`` 87    inverted
================================= =========== ===== ==============

Loading the ``clk`` chains takes 18.5 us at 100 MHz. The lengths were traced on
the placed and stitched netlist (run record Scan shift simulation of the placed
netlist). The trace of the final netlist is still to come.


Port budgets
============

The delays count from the mean clock arrival at the block's registers, and
all minimum delays are 0. Sign-off drives each input with
``BUFx4_ASAP7_75t_L`` and loads each output with 4 fF.

============= ====================================== =========== ====== ======
Interface     Ports                                  Clock       Input  Output
============= ====================================== =========== ====== ======
West          ``rx_*``, ``tx_*``                     ``clk``     535 ps 475 ps
East          ``hrd_*``, ``hc_*``, ``pl_*``,         ``clk``     650 ps 650 ps
              ``sq_*``, ``ev_*``
Pass-through  ``pwb_*``                              ``clk``     475 ps 475 ps
Register port ``reg_*``                              ``reg_clk`` 5 ns   5 ns
Test          ``scan_in[15:0]``, ``scan_out[15:0]``, ``clk``     650 ps 650 ps
              ``scan_en``, ``test_mode``
Test          ``scan_in[16]``, ``scan_out[16]``      ``reg_clk`` 650 ps 650 ps
Shift mode    every port                             both        5 ns   5 ns
============= ====================================== =========== ====== ======

``scan_en`` is timed in shift mode only, with the shift mode budget given
against the clock of each register and clock gate that it reaches, ``clk`` for
the sixteen core chains and ``reg_clk`` for the register port's chain, so its
setup and hold are checked on both clocks. ``test_mode`` is
static in both modes. The resets take no input delay. Inside, each is bounded at one core period
(1.185 ns) from its pin to its synchronizer. What these budgets leave inside
the block is derived in the Sundress-RRE specification, section Timing budgets.


Clock latency
=============

Because the budgets count from the mean arrival at our registers, the top must
balance its own tree so that the neighbouring registers clock that mean
latency after our ``clk`` pin. After the clock tree of run ``cts_4`` our
registers clock 514 to 608 ps after the pin at SS (mean 547 ps) and 318 to
410 ps at FF (mean 353 ps), and the west port registers lie within 28 ps of the
mean at SS and 39 ps at FF. These figures rest on wire estimates, and the
routed ones will replace them. The Liberty views are written with the tree
propagated, so their arcs from ``clk`` include this latency. No latency has
been recorded for the small ``reg_clk`` tree.


Power
=====

``VDD`` and ``VSS`` are the block's M9 straps, 16 of each, 1.6 um wide at a
21.6 um pitch and running the core's whole height. Static IR drop must
stay within 3% of the supply per rail at sign-off's typical corner (21 mV at
0.7 V). For it the macros are taken at 4 mW for each 256x128 and 64x256 and
2.5 mW for each 256x64, 38 mW in all (54 mA at 0.7 V), and the standard cells
at the activity of the testbench's workload run.

Sign-off takes the supplies as ideal over the whole length of every M9 strap,
so the chip's grid is assumed to reach each strap from above at many points
along it, through bumps or its own top straps, and never only at the block's
edges. Because the drops of both levels add, the 3% is shared out between
them. The block's grid is designed for 2.5% (17.5 mV) from its M9 straps to
its cells, and 0.5% (3.5 mV) is left for the chip from its bumps to our
straps. In the workload of run ``signoff_3`` each strap carries about 12 mA.
M9 has 0.25 ohm/um at that width, so feed points 45 um apart along a strap
already take the chip's 3.5 mV, and the chip's grid must feed every strap at
least that often. A strap fed only at the block's north and south edges would
drop about 90 mV.


Open items
==========

The views have been written only from the test database named above, so none
of the files has been handed over. Detailed routing, the repair after it, the
GDS, IR drop, DRC, LVS and the whole sign-off are open, and the block is not
signed off. See the README for the state and the run its figures come from.
The clock latency and chain lengths above come from databases before routing
and may change. The kit update is taken by ECO on the frozen database and
moves no SRAM, pin or outline, so the ECO's views keep this outline and pin
order.
