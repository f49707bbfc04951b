RTL comparison and widened register arrays
==========================================

In ``signoff_1`` the ``rtl`` check failed on 48 outputs and 3,135 registers,
all in or behind the small queue arrays that synthesis turns into
flip-flops. We reran the check alone (``signoff run --only rtl``) on copies
of the floorplan database of the rebuild, which has the same netlist with
the scan flops swapped in but not stitched. The first run repeated the
routed failure::

    ERROR rtl          3 of 6 items passed, 1734 s
        fail outputs: 48 of 2085 outputs differ from the RTL: sq_rel_kind[0], tx_tkeep[1], ...
        fail registers: 3136 of 28557 registers' next states differ from the RTL: u_ev_queue.entry[1][0], ...
        note: 604 registers of the RTL have no partner: u_ord_engine.rel_kind_queue[3][0], ...
        note: 1419 registers of the final netlist have no partner: _270801_, ...

Cause
-----

The netlist is right and the pairing is wrong. Inside ``synth``, ``memory
-nomap`` runs ``memory_share`` and ``opt_mem_widen``, which merge neighbouring
rows of a register array into one wide row, and ``memory_map`` then names the
flip-flops after the merged rows. The check reads the RTL without widening,
so its names follow the RTL's rows. The synthesis log shows it for 19
arrays::

    Widening base width of memory u_ev_queue.entry in module sundress_rre by factor 4.
    Mapping memory \u_ev_queue.entry in module \sundress_rre:
      created 2 $dff cells and 0 static cells of width 128.

In five arrays the second merged row takes a name that the RTL uses for
another row, which gives 74 wrong pairs:

================================  ==========  ===========  ===================================
array                             RTL rows    netlist      example
================================  ==========  ===========  ===================================
``u_ev_queue.entry``              8 x 32      2 x 128      netlist ``[1][5]`` is RTL ``[4][5]``
``u_stage_buf.desc_queue``        16 x 21     2 x 168      netlist ``[1][0]`` is RTL ``[8][0]``
``u_ord_engine.sent_queue``       16 x 10     2 x 80       netlist ``[1][3]`` is RTL ``[8][3]``
``u_ord_engine.rel_qp_queue``     4 x 10      2 x 20       netlist ``[1][0]`` is RTL ``[2][0]``
``u_ord_engine.rel_kind_queue``   4 x 2       2 x 4        netlist ``[1][1]`` is RTL ``[2][1]``
================================  ==========  ===========  ===================================

The other 14 arrays became a single wide row (``u_tx_egress.delay_data`` is
1 x 1024 in place of 2 x 512). They give no wrong pair, but their upper bits
have no partner, which left ``tx_tdata`` and ``tx_tkeep`` unmatched.

With the rows renamed, three smaller effects remain. ``fsm`` recodes
``u_rx_ingress.check_class`` (two bits, no reset) as one-hot, so its bits pair
with the wrong RTL bits (``check_class[1]``, ``verdict_request`` and
``verdict_malformed`` differ). ``memory_dff`` moves the CRC word-count
register ``stage_words_m1`` of each ``crc32c_512`` behind its correction ROM.
And ``rx_ev_data[28]`` and ``ort_ev_data[30]``, which have no reset and always
load 1, are replaced by constants.

Runs
----

Each run is ``signoff run --only rtl -j 2`` on a floorplan database.

=====  ==========================================  ===========================  =========================  ==============
run    netlist                                     outputs                      registers                  without partner
=====  ==========================================  ===========================  =========================  ==============
1      synthesis as committed                      48 fail (1 differs)          3,136 fail (80 differ)     604 / 1,419
2      same netlist, the 19 arrays' flip-flops     2,085 of 2,085 proved        52 fail (3 differ)         7 / 525
       renamed to RTL rows by a script
3      resynthesized with ``memory -nomap          2,085 of 2,085 proved        80 unmatched, 0 differ     7 / 1,017
       -nowiden`` and no recoding of
       ``check_class``
4      run 3 with two ``[[retimed]]`` entries      proof stage clean            random runs not finished
=====  ==========================================  ===========================  =========================  ==============

Run 2 changes names only, so it shows that ``sq_rel_kind[0]`` and the 80
differing registers of run 1 come from the pairing and not from the logic.
Run 4 ran out of memory in its 64 random runs under the 13 GB cap that the
run was given beside the detailed router, so the random stage is not judged.

A first attempt mapped the arrays before ``synth`` with ``memory -nowiden
-nordff``. It added 1% of cell area, which moved the die to 346.68 x 231.12
um (80,124 um2) over the frozen outline's 79,751 um2, so it was dropped. With
the coarse steps of ``synth`` written out and ``memory -nomap -nowiden`` in
place of ``memory -nomap``, the floorplan keeps the frozen outline (cells
19,649 um2 against 19,694 um2).

Fix
---

Synthesis writes out the coarse steps of ``synth`` with ``memory -nomap
-nowiden`` and keeps the RTL coding of ``check_class``, and the sign-off
configuration lists the moved CRC registers and the two constant event bits
under ``[[retimed]]`` (the constant bits are removed rather than moved, so
that entry leans on the table's purpose and is to be checked by the random
runs). Neither has been through the whole flow yet: timing,
``equiv``, the gate-level runs and the scan checks have not run on the new
netlist, and the routed block of ``signoff_2`` still has the widened arrays.
