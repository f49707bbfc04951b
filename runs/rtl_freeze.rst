RTL freeze
==========

The RTL is frozen at the commit that adds this record. The files in ``rtl/``
have not changed since commit ``608eb43``, so every run from ``rtl_8`` on
(placement, the clock tree runs ``cts_1`` to ``cts_4``, global routing) was
made on the frozen RTL.

What was run on it before the freeze:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff --only lock,design,bench,coverage,mutants`` (commit ``b0f249d``)
     - pass: 10 runs, coverage 98.9% of lines and 98.0% of branches,
       mutants 28 of 30 and 20 of 20
   * - ``signoff --only gatesim`` on the synthesized netlist and ``rtl_9``
     - pass, 20 of 20 runs
   * - ``signoff --only size,structure,crossings`` on ``rtl_9``
     - pass, with the constant and unread ports listed with reasons
   * - ``make scan-shift`` on the ``cts_4`` netlist
     - pass, 17 chains

Known weaknesses that stay with the frozen RTL are W1 and W2 in the design
review, and the size (``planned_size`` in ``signoff/pending``). A later RTL
change needs a reason from a report, a review finding or a failing test, named
in its commit.

The frozen outline that 46% starting utilization gives for this netlist is die
345.87 x 230.58 um (79,751 um2) and core 341.55 x 226.26 um (77,279 um2). Its
derivation is in the Sundress-RRE specification, section Frozen outline, and
sign-off holds ``die_area_um2`` to it as a goal.
