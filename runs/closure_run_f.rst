Global route of rtl_15, its detailed route and the shared clock tree
====================================================================

The tree database of ``rtl_15`` (``cts_16``, ``runs/closure_run_e.rst``) is
the first of the current flow whose global route ended with no overflow. This
record covers that route, the detailed route that followed it, and a change to
the tree that the route's timing called for. Every run used four threads
unless it says otherwise.

Global route of rtl_15
----------------------

The global route stage of ``cts_16`` (``grt_12``, flow ``e6f9c78``, with a
quarter of M2 to M4 and a tenth of M5 to M7 kept and the trunk rule taken off)
ended after 10 of its 50 extra iterations with no overflow. The router took
22.5 minutes of the stage's 54.8 minutes, in 6.3 GB::

   M2             1689735        813081           48.12%             0 /  0 /  0
   M4             1778823        727847           40.92%             0 /  0 /  0
   M6             1809345        659302           36.44%             0 /  0 /  0
   Total         11510416       3819222           33.18%             0 /  0 /  0

The branch trim on the global route's wires added 1,235 delay buffers (branch
means 547 to 597 ps before, 579 to 597 ps after), and every macro clock came
within 22 ps of the register mean at SS without a buffer. Timing on the
global route's parasitics was far from the tree stage's estimate:

======================  ==========  ==========  ==========  ===============
figure                  ``cts_16``  ``grt_12``  probe       probe, no clock
                                                            derate
======================  ==========  ==========  ==========  ===============
WNS (ps, SS)            -43.4       -145.2      -145.2      -91.1
TNS (ns, SS)            -1.5        -102.8      -104.4      -51.4
worst hold (ps)         +4.8 [#]_   -26.3       -19.8       +0.6
failing endpoints                               3,656
======================  ==========  ==========  ==========  ===============

.. [#] On scan-in, scan-enable, port and macro pins only. The tree stage's
   report left out the functional register inputs, so the hold row gives no
   tree-stage figure to set against the global route's.

The probe columns read ``grt_12``'s database again in a session of its own
(global route parasitics, both corners), once as it is and once with the 5%
clock derates set to one, everything else alike. The probe read the
constraints before the parasitics, so its port budgets count from a mean
measured without wires, which explains its small difference from the stage. The second is a bound,
not a target, since sign-off keeps the derates.

Why the clock derates cost half the TNS
---------------------------------------

Every one of the worst paths starts at a free-running register whose clock
arrives at about 615 to 630 ps (late, with the derate) and ends at a gated
register clocked at about 540 ps (early). The worst one, into
``u_tx_egress.merge_data[122]``, reads::

   clk (in)                                  72.3
   clock_route_trim_034649 .. delaybuf_123  307.1   nine buffers of delay
   clkbuf_regs_0_clk .. clkbuf_leaf_1229    629.0
   u_tx_egress.return_count[0]/CLK          630.4   launch
   ...
   clk (in)                                 129.9   capture edge at 1185.2
   clkbuf_0_clk .. clkbuf_leaf_170          410.3
   clock_trim_1382 .. u_icg_part60/GCLK     498.4
   u_tx_egress.merge_data[122]/CLK          539.7   capture
   clock reconvergence pessimism              0.0

The tree builder gives the 768 clock gates a tree of their own (``Clock net
"clk" for macros has 768 sinks``) and the 12,222 free-running registers
another (``clk_regs``), split at the clock port. It then delays the register
tree's root by four buffers to match the gate tree, and the branch trim adds
five more. The two trees share no buffer, so the derates count on the whole
insertion delay of about 585 ps on both sides and no reconvergence credit comes
back. The spread of the registers' own latencies is small (mean 584.8 ps,
standard deviation 8.6 ps over 30,634 clock pins at SS), so the loss is
derate, not skew.

A tree in which the gates are fed from the register tree, so that such paths
share it down to near their leaves, was tried in the tree stage (below). It
has not yet given a better tree, and the flow keeps the builder's.

Detailed route of grt_12
------------------------

The route stage of ``grt_12`` (``route_5``, eight threads) finished its first
pass after 69.8 minutes with 79,408 violations, at a peak of 47.0 GB, which is
all of the machine's memory::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0   1106      0    506      0
   EOL                  0   4233      0   1305      0    771      0    116
   Metal Spacing      145   2079      0   3553      0    805      0    117
   Recheck             23  10327      0   7164      0   1920      0    551
   Short                0   8480    370   2465     79   1455     77    485
   eolKeepOut           0  20940      0   4436      0   3861      0    648

The pin access and track assignment took the first 33 minutes. With the
router's 47 GB in memory, the tree trial below (3.5 GB) was swapped out and
made no progress, so the route was stopped in its second pass. Its first pass
is saved (``drt_iter0.odb``, under the key of the stage's inputs), and the
stage resumes from it. The tree change below moves every clock gate, so a
route of ``grt_12`` would be a route of a database that the next run
replaces.

Feeding the clock gates from the register tree
----------------------------------------------

Each trial below ran the tree stage of ``rtl_15``'s placement repair database
up to the branch trim (branch ``cts_share``), and the branch trim's round 0
line shows whether the gates were placed in the tree at the right level. A
branch is a gate's clock pin, or a buffer whose subtree is free-running.

.. list-table::
   :header-rows: 1

   * - Trial
     - Gates
     - Tree nets
     - Branch means, round 0 (SS)
     - Trim buffers, round 0
   * - tree_a
     - each on the net two levels above its nearest leaf
     - not counted
     - 483 to 1,063 ps
     - 18,685
   * - tree_b
     - as tree_a, at most four gates a net
     - 66
     - 490 to 3,401 ps
     - 80,355
   * - tree_c
     - groups of four behind a feed buffer, three levels above the leaf
     - 17
     - 495 to 875 ps
     - 9,533
   * - tree_d
     - groups of four, two levels, at most six feeds a net
     - 53
     - 490 to 677 ps
     - 4,556
   * - tree_e
     - groups of eight, three levels, at most four feeds a net
     - all full
     - none
     - none
   * - tree_f
     - groups of eight, two levels, at most four feeds a net
     - 40
     - 490 to 629 ps
     - 2,539

In ``tree_a`` one net above the aligner of the outstanding-read table took 157
gates and clocked them 540 ps late. In ``tree_b`` the gates beyond the limit
fell through to the farthest net, a fault of that trial's script. Three
levels above the leaf registers the tree has fewer than 24 nets (``tree_e``
filled every one with 96 feeds at four a net), and two levels above at least
53, so the gates, which lie in clusters, must be grouped behind feed buffers. In ``tree_d`` the free-running registers averaged 515 ps and
the gated branches 540 to 680 ps. The latest were groups at x 320 to 340 um
whose nearest nets were full, fed from nets driven 100 um and more to the
west.

Tree trials were first slow in the branch trim. The resizer's
``insert_buffer`` rebuilt the clock network after every buffer, and the first
round of ``tree_a`` had not ended after 40 minutes. The trim now makes its
buffers in the database, and the round of 18,685 buffers took a few minutes.
With that trim and the tree of ``cts_16`` (the same database and script
otherwise), the branch means came out exactly as in ``cts_16`` (483 to 585 ps
and 1,456 buffers in round 0).

``tree_f`` ran the whole tree stage. Before timing repair it was no better
than the builder's tree, measured the same way on the same placement
(``tree_base``, with the trim made in the database):

==============================  =============  ==========
figure before repair (SS)       ``tree_base``  ``tree_f``
==============================  =============  ==========
WNS (ps)                        -99.1          -101.5
TNS (ns)                        -50.5          -63.8
worst hold (ps)                 -92.9          -84.6
WNS without clock derate (ps)   -42.8          -43.5
TNS without clock derate (ns)   -6.8           -10.8
branch means after trim (ps)    564 to 583     608 to 626
==============================  =============  ==========

The clock derates cost the same in both, for two reasons seen in the paths
of ``tree_f``. The gate tree's root buffer ``clkbuf_0_clk`` stayed on the
port, and with it the register tree's four root delay buffers, because the
builder's dummy loads (``clkload1`` to ``clkload6``, inverters at the ends of
the gate tree's trunk) kept part of that tree loaded, so the removal of
load-free buffers stopped short of the root. And the gated branches came 40
to 110 ps later than the free-running registers (feed, gate and two buffer
levels against two tree levels), so the trim put up to seven buffers (125
ps) at the roots of free-running branches, below the point where the paths
part. The worst register path of ``tree_f`` parts at ``clkbuf_0_clk_regs``
and gets 33.1 ps of reconvergence credit, so the credit works where a common
path exists. A next trial should remove the dummy loads with the gate tree (or
build the tree with the builder's ``-dont_use_dummy_load``),
tap the feeds where the feed and gate delay match the tree levels they skip,
and keep the trim from chasing the single latest branch.

Repair after routing on the first pass
--------------------------------------

``route_repair`` ran on a copy of ``route_5``'s first pass (``rr_3``), the
first whole run of its repair part on the full design. It is a probe, since
the first pass still has 79,408 violations and shorts change the extracted
parasitics. Extraction and timing took 11 minutes::

   wns max -200.13
   tns max -213424.42
   worst slack min -29.61

Slew and capacitance repair inserted 1,830 buffers in 1,174 nets in 1.4
minutes, hold repair 2,930 delay cells in 4 minutes (to +5.0 ps), and setup
repair on the worst half of the failing endpoints (2,089 of 4,178) took 93
minutes to reach -34.6 ps, with 375 endpoints left failing (endpoint TNS
-4.2 ns). It changed or added 14,975 cells in all. The resizer warned
``EST-0027 no estimated parasitics. Using wire load models.`` on every step,
so the nets that it changed were timed without wires, and its final figures
are optimistic until the reroute stage extracts again. Its incremental global
route (``global_route -end_incremental``) printed nothing for an hour and was
stopped, as was ``rr_2``'s, so that step needs its own look before the stage
can run end to end.

Not run or not checked
----------------------

* No detailed route reached zero violations, and no reroute, final database
  or sign-off run was made, so every routed figure is still that of
  ``signoff_3``.
* The database trim was run through the tree stage only, not through a
  global route stage.
* ``tree_a`` to ``tree_e`` were stopped in the branch trim and have no
  timing. ``tree_f``'s timing repair was still running at landing.
