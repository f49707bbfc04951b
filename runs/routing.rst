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
