Layout of the aligner mend, with whole-route guides for the data nets
=====================================================================

This round lays out the RTL of ``0307dbd``, which judges each host completion
by the descriptors taken on ``hrd_`` before its own ``hc_`` edge, from
synthesis on a new machine with an empty build folder. It is also the first
run whose detailed route gets whole-route guides for the data nets while the
clock nets keep the trimmed routes of the global route stage. Every flow
stage ran at four threads and the router at eight, from commit ``f6ce603``.

Synthesis to the repair stage
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Stage (run)
     - Minutes
     - Result
   * - synthesis to placement repair (``rtl_25``)
     - 22.3
     - 162,518 cells, 30,770 flops, 46.7% utilization, 17 scan chains;
       placement -52.8 ps and -41.3 ns, repaired to 0.0 ps, hold +11.9 ps
   * - tree (``cts_25``)
     - 19.2
     - branch means 498 to 657 ps, trimmed to 639 to 655 ps with 3,649
       buffers; 5,697 hold buffers; setup -47.4 ps, hold -12.6 ps
   * - global route (``grt_20``)
     - 22.3
     - no overflow, 2.62 m; trim on its wires 615 to 668 ps, then 650 to
       693 ps with 1,073 buffers; setup -135.6 ps, TNS -95.4 ns, hold
       -28.6 ps
   * - repair stage (``grt_rep_11``)
     - 46.8
     - 2,418 buffers for slew and capacitance, setup repair, one hold buffer;
       -74.1 ps, TNS -5.5 ns and hold -20.6 ps on its incremental route,
       which ended with no overflow; 210 slew pins

The global route's worst paths are again ``u_tx_egress.skid_valid`` into the
header registers (``header[73]`` at -135.6 ps). After the repair stage the
worst path is an input port, ``hc_tdata[118]`` into the aligner's spare
register, at -74.1 ps::

   703.0  703.0   clock network delay (propagated)
   650.0 1353.0 v input external delay
   132.3 1489.8 v hold38320/Y (HB4xp67_ASAP7_75t_R)
   157.2 1647.0 v hold19155/Y (HB4xp67_ASAP7_75t_R)
    44.5 1691.5 v input80/Y (BUFx2_ASAP7_75t_L)
   114.0 1805.4 v hold19156/Y (HB4xp67_ASAP7_75t_R)
                  u_stage_buf.u_align.spare_data[118]$_DFF_P_/D
   606.9 1792.1   clock network delay (propagated)
   -74.1   slack (VIOLATED)

The spare register's gated clock arrives 96 ps before the mean that the port
delays count from, and three hold delay cells from the tree stage sit on the
port's wire. The spare register is a port register, so this is also the port
clock skew target, which this run does not yet measure.

Guides for the detailed router
------------------------------

On the old guides the router's first pass left twice the violations of a
whole global route's guides (``route_8`` against ``route_5``), and a whole
global route at the end of the repair stage moved the clock nets off their
trimmed wires (``grt_rep_10``). The repair stage (``f6ce603``) now keeps its
incremental route for its timing report, saves the guides of the 10,217 nets
of the ``clk`` and ``reg_clk`` trees (214,851 guides), runs a whole global
route with overflow accepted, and puts the saved guides back on the clock
nets::

   [INFO GRT-0019] Found 10217 clock nets.
   [INFO GRT-0303] Global routing runtime = 00:17:27
   Global route repair: 10217 clock nets keep 214851 guides, data nets on a whole global route

The whole route ended with no overflow and 2.68 m of wire (M2 51.1%, M7
7.3%). ``dbGuide::create`` stops on a null via layer (seen on a test
database), so a guide without one gets its own layer. Whether any clock guide
here had a null via layer was not counted.

Detailed route
--------------

``route_9`` routes those guides at eight threads. The first pass took 36
minutes (route_8 took 98) at a peak of 47.8 GB, with up to 13 GB swapped in
the passes after it, and left
85,047 violations, against 158,370 in ``route_8`` and 79,408 in ``route_5``::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   1137      0    647      0    211      0     45      0
   EOL                  0      0   4380      0   1540      0    889      0    157      0     29      0     14
   Metal Spacing      171      0   2168      0   3735      0    840      0    132      0     72      0     25
   Recheck             29      0  10907      0   7331      0   1976      0    579      0    146      0     19
   Short                0      1   9272    427   2853     58   1742     90    629     41    601      9     37
   eolKeepOut           0      0  21300      0   5059      0   4657      0    861      0    183      0     48

So the guides, and not the RTL, had doubled the router's work, and the kept
clock routes do not bring it back. The later passes went as follows, each
saved:

.. list-table::
   :header-rows: 1
   :widths: 16 22 18

   * - Pass
     - Violations after it
     - Minutes
   * - 0
     - 85,047
     - 36
   * - 1
     - 25,811
     - 45
   * - 2
     - 22,941
     - 32
   * - 3
     - 10,315
     - 23
   * - 4
     - 8,319
     - 13
   * - 5
     - 7,497
     - 11
   * - 6
     - 6,786
     - 11

After pass 6 the markers are spread over M2 to M5, mostly end-of-line
keep-out (3,089) and shorts (1,879)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    292      0    216      0     19      0     12      0
   EOL                  0    226      0    233      0    150      0     70      0     12      0      5
   Metal Spacing        0    121      0    242      0     79      0     60      0     12      0      5
   Short                0    643     64    555     12    386     12    141      3     50      3     10
   eolKeepOut           0    882      0    787      0    985      0    345      0     75      0     15

From pass 3 on each pass removes only about a tenth of what is left, so the
route would need many more passes at this rate. It was stopped after pass 6
(about 3 hours in) to leave the session time for CI, and the passes stay
saved under the stage's key, so ``make route`` with the same inputs resumes
from pass 6 on this machine. Where the markers cluster was not looked at.

Not run or not checked
----------------------

* The detailed route did not finish (6,786 violations after pass 6).
* The repair after routing, the reroute, the final stage, the views, DRC,
  LVS, the routed IR drop, the own checks on a routed database and the whole
  ``signoff run`` have not run on this layout.
* The clock branch means were not measured after the repair stage, and the
  port and macro clock skew not at all.
