Routing
=======

Global route probes
-------------------

Before the clock tree stage was settled, global routing was tried on the
database of run ``cts_1`` with the branch trim applied (``grt_probe``), at four
threads. With half of the M2 and M3 tracks held back and a quarter of M4 to M7,
the router was still removing overflow after 15 extra iterations (25 minutes)
and was stopped. With a quarter held back on every layer, two extra iterations
left 34,780 overflows::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1689100        778637           46.10%            10 /  0 / 7655
    M4             1787664        686769           38.42%             9 /  0 / 19609
    M6             1384856        454778           32.84%             6 /  0 / 7494
    Total         10486878       3205747           30.57%            25 /  9 / 34780

Almost all of it was horizontal, in the gcells over the staging macros beside
their pin columns (capacity 6 there, since the macros block M1 to M4), where the
read data of the east pair runs west to ``tx_egress`` and the aligned
completion data runs east to west into the pairs. The vertical layers were
lightly used (M5 18%, M7 3%). With the full 50 extra iterations allowed, the
same settings reached no overflow in 12 iterations and 16 minutes::

    Total         10486878       3548171           33.83%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2419537 um

so the flow keeps a quarter of every layer (``flow/global_route.tcl``).

Detailed route probe
--------------------

The detailed router was then run on the probe's guides (``drt_probe``, eight
threads) to learn its time and memory before the real run. Pin access took 16
minutes. In the first pass the process grew to 21 GB at 10% and 35 GB at 20%,
which would not have fitted the machine's 47 GB if it had kept growing, so an
80 GB swap file was added outside the checkout. It then stayed at 35 GB::

    Completing 10% with 0 violations.
        elapsed time = 00:06:09, memory = 20999.89 (MB).
    Completing 20% with 0 violations.
        elapsed time = 00:12:24, memory = 34763.64 (MB).
    Completing 30% with 13718 violations.
        elapsed time = 00:21:40, memory = 35107.42 (MB).

Replacing glibc's allocator with jemalloc (LD_PRELOAD) changed nothing
(20 GB at 10%). The probe was stopped at 40% when the real global route stage
needed the memory. A first pass of about 70 minutes at eight threads follows
from it. Routing this design therefore needs about 35 GB, and a machine with
less must add swap.

Global route of the clock-tree database
---------------------------------------

On ``cts_4`` the stage reached no overflow in 16 minutes (``grt_1``)::

    M2             1689101        815723           48.29%             0 /  0 /  0
    M4             1787664        685561           38.35%             0 /  0 /  0
    M6             1384856        391158           28.25%             0 /  0 /  0
    Total         10486879       3380962           32.24%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2300927 um

Timing on the global route's parasitics fell from -22 ps (wire estimates after
the tree) to -205 ps::

    wns max -204.94
    tns max -199538.94
    worst slack min -134.50

The worst paths run through long nets with slews of 350 to 490 ps at SS, for
example into ``u_tx_egress.merge_data[375]`` (42 fF, 127 ps of wire delay on the
last net), and start at late leaves of the tree (621 ps against 535 ps at the
capture register). A repair on these parasitics was tried first and had not
finished its first pass after 55 minutes, so it was stopped and left out: the
stage now repairs only with ``GLOBAL_ROUTE_REPAIR=1``, and the repair moves to
the routed database (``flow/route_repair.tcl``), which first runs
``repair_design`` for the slew and capacitance of the long nets.

Detailed route of the global route
----------------------------------

``route_1`` runs the detailed router on ``grt_1`` at twelve threads. Pin access
took 16 minutes. The first pass reached 80% after 42 minutes, with 34,468
violations and 46 GB of memory::

    Completing 50% with 23200 violations.
        elapsed time = 00:20:27, memory = 38874.71 (MB).
    Completing 80% with 34468 violations.
        elapsed time = 00:41:46, memory = 46199.62 (MB).

At twelve threads the process grows past the 35 GB of the eight-thread probe,
and it went into swap at about 47 GB. The first pass ended after 56 minutes
with 62,228 violations, most of them on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0   3457      0    837      0    376      0     19
    Metal Spacing      207   1642      0   2133      0    392      0     89
    Recheck             23  10316      0   6993      0   1750      0    263
    Short                0   7180    279   1585     42    590     33    139
    eolKeepOut           0  18012      0   2955      0   1781      0    105
    [INFO DRT-0267] cpu time = 10:23:23, elapsed time = 00:56:21, memory = 45047.65 (MB), peak = 47724.78 (MB)
    Total wire length = 1966583 um.
    Total number of vias = 2155943.

The second pass took about 6 minutes for each tenth of the design, so the
router needs several more hours to converge at this rate. The run could not
end inside the working session that started it, so ``route_1`` has no final
violation count, and no routed database, GDS or sign-off run exists yet. Half
of the M2 violations are end-of-line keep-outs, where M2 also carries the
follow-pin rails, so the M2 load is the first thing to study before the next
run.

Layout checks before routing
----------------------------

``signoff run --only placement,macros,grid`` was run on a copy of the
``grt_1`` database. Placement (legal, taps) and macros (LEF, Liberty and our
own models agree on every pin) pass. Grid fails because the cells that the
tree and the repairs added have no supply connection yet::

    fail pins: 37518 supply pins are on no net of their kind (global_connect ties cells that were added late): clone15423/VDD, ...

The final stage runs ``global_connect`` after the fillers, so the final
database is expected to pass. That has not been seen yet.

Detailed route with a pass limit
--------------------------------

A full run of the router needs more hours than a working session has, and no
database is written before it ends, so ``route_2`` ran on the same ``grt_1``
guides with the passes capped (``DROUTE_END_ITER=2``, which gives passes 0 to
2) at twelve threads. The first pass repeated ``route_1`` exactly (62,228
violations, about 70 minutes). The second and third passes cut the count
quickly::

    [INFO DRT-0199]   Number of violations = 62228.
    [INFO DRT-0199]   Number of violations = 8103.
    [INFO DRT-0199]   Number of violations = 5455.
    [INFO DRT-0267] cpu time = 32:55:38, elapsed time = 03:04:07, memory = 38588.69 (MB), peak = 47755.47 (MB)

What the third pass left, by layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    130      0     45      0
    EOL                  0    400      0     86      0     76      0      6
    Metal Spacing      109    108      0    598      0     51      0      4
    Recheck              7    509      0    409      0     47      0      0
    Short                0    246     11    142      1     58      0      5
    eolKeepOut           0   1728      0    314      0    327      0     30

A count of the markers in 20 um squares (``route_drc.rpt``) puts most of them
in the north-west, between x 20 and 80 um above y 100 um (up to 160 a square),
where the receive parser with its CRC tree and the first pass-through stage
sit, and along the central corridor at x 200 to 260 um. A seventh of them
involve a supply net (468 with ``VSS``, 232 with ``VDD``), mostly M3 spacing
to the M2-to-M5 via stacks of the power grid. The passes were still removing
about a third of the markers each, so the count is expected to fall further
with more passes. The flow's ``route`` stage keeps the router's own limit of
64 passes, and the cap is used only for a first pass through to GDS.

Each pass took 40 to 75 minutes, and the process held 38 to 47 GB, so it ran
partly in swap (up to 14 GB of it). The first pass took 70 minutes against 56
in ``route_1``, because a trial of the logic checks on a filled copy of the
global-route database ran beside it for half an hour with up to 10 GB and was
then stopped. The second pass ran at 7.5 minutes per tenth of the design,
against 6 in ``route_1``.

Global route of the rebuilt tree
--------------------------------

``grt_2`` routes ``cts_5``, which carries 8,463 more hold buffers than
``cts_4``. The router needed twelve extra iterations (two for ``grt_1``) and
ended with no overflow and 2.32 m of wire in 15 minutes::

    Total         10486879       3393172           32.36%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2315682 um

On the global route's parasitics setup is -230.5 ps (``grt_1`` -204.9 ps) and
hold -57.4 ps (``grt_1`` -134.5 ps). The worst hold paths are still scan
shifts into a late gated branch, for example from
``u_irq_fifo.head_entry[0][373]`` (clock at 314.6 ps at FF) through six hold
buffers into ``u_rx_ingress.verdict_entry[113]/SI`` (clock at 462.2 ps), so
the buffers that the tree stage sized on wire estimates fall short once the
clock wires are routed.

One pass for the whole sign-off run
-----------------------------------

``route_3`` routes ``grt_2`` with a single pass (``DROUTE_END_ITER=0``), so
that the final stage, the views and a whole sign-off run fit in the same
working session after a rebuild from an empty build folder. The pass took
62 minutes at twelve threads, in 47.7 GB at its peak with 8 GB in swap, and
left what the first pass of ``route_1`` left::

    [INFO DRT-0199]   Number of violations = 62058.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    Short                0      1   7130    293   1679     37    534     35    145
    eolKeepOut           0      0  18123      0   2869      0   1792      0    120
    [INFO DRT-0267] cpu time = 11:21:28, elapsed time = 01:02:34, memory = 44421.41 (MB), peak = 47727.70 (MB)

The routing, DRC and LVS figures of ``signoff_2`` therefore describe a first
pass, with about ten times the markers that three passes left in ``route_2``.
For the last tenth of the pass the router ran at 7% of the processor, waiting
on swap, because the process had outgrown the 48 GB of memory. More passes at
twelve threads will be slowed the same way, and eight threads held 35 GB in
the probe of ``drt_probe``.

Global route of ``cts_6``
-------------------------

``grt_3`` routes ``cts_6`` with the same settings. It needed the extra
iterations again and ended without overflow, at 2.35 m of wire, in 14
minutes of routing (17 for the stage)::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    Total         10486576       3450955           32.91%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2354948 um

On the global route's parasitics, setup is -421.0 ps (TNS -336.7 ns) and hold
-152.3 ps, against -230.5 ps and -57.4 ps in ``grt_2``. The two worst cases
have clear causes:

* Setup: the staging write select ``u_stage_buf.write_slot[1]`` drives the
  4:1 write-data select of all four staging macros through a fan-out tree of
  ``BUFx2`` cells with 32 loads each, then a long wire (257 ps in one
  ``BUFx16f`` stage) into ``wd_in`` of ``u_stage_even_high``. The arrival is
  2,142 ps against 1,721 ps required.
* Hold: the QP-state macros are clocked about 250 ps after the write-buffer
  registers that feed them (586 ps against 338 ps at FF), so a path of two
  gates from ``u_ord_engine.wb_data[3][37]`` into ``u_qp_bank3`` misses by
  152 ps. On wire estimates in ``cts_6`` the same macros met hold (+5.4 ps).
  The difference is one wire. The macro's clock buffer ``clock_macro_5``
  stands 5 um from the clock pin, but its input hangs on the net of
  ``clkbuf_6_31_0_clk_regs``, the parent of the nearest leaf buffer, which
  stands about 57 um away at (70, 174) um and drives twelve loads. At FF that
  wire takes 42 ps on placement estimates and 160 ps on the global route's
  parasitics, with a slew of 534 ps at the buffer's input::

      61.8   13.3   15.1  294.4 ^ clkbuf_6_31_0_clk_regs/Y   placement estimate
            147.0   42.2  336.6 ^ clock_macro_5/A
      83.4   13.6   15.9  304.6 ^ clkbuf_6_31_0_clk_regs/Y   global route
            533.6  159.7  464.3 ^ clock_macro_5/A

  The clock wire estimate assumes M5, and the routed branch is far more
  resistive. That net is long in itself: its driver stands in the channel
  at x 70 um, and its other loads are ten leaf buffers at x 153 to 166 um,
  so the two QP-bank macro buffers at x 115 um tap a wire of about 100 um
  with twelve loads. Choosing instead the parent driver nearest each macro
  pin does not help: in a trial of the tree stage on ``rtl_10`` those
  drivers stood 27 to 97 um from the pins (57 um for ``u_qp_bank3``), and
  the trial was stopped there. The macro feed needs a driver of its own near
  the macro, balanced on routed parasitics.

Neither is repaired before detailed routing, so that the whole sign-off run
fits in this working session. The first needs a shorter write-data path
(select copies per macro, or a register per bank next to its macros), the
second a clock feed for the macros that is balanced on routed wires.

One pass on the new synthesis
-----------------------------

``route_4`` routes ``grt_3`` with one pass, as ``route_3`` did. The pass took
36 minutes at twelve threads and peaked at 47.8 GB, against 62 minutes for
``route_3``, which had spent its last tenth waiting on swap. It leaves about
the same number of markers::

    [INFO DRT-0199]   Number of violations = 62210.
    Short                0      2   7246    254   1566     25    590     29    144     20    116      5      6
    eolKeepOut           0      0  18021      0   2975      0   1815      0    123      0     12      0      3
    [INFO DRT-0267] cpu time = 06:28:14, elapsed time = 00:36:27, memory = 44376.91 (MB), peak = 47756.22 (MB)

The routed wire is 2.01 m with 2.22 million vias, and the final stage and the
GDS followed in three minutes.
