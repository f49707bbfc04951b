Completions taken before their descriptor
=========================================

Sundress-RRE ports and registers (section Host read completions) makes a
descriptor outstanding from its transfer on ``hrd_`` until its completion has
been taken. A completion whose tag is not that of the oldest outstanding
descriptor is dropped whole with event 6, and this holds also for the tag of a
descriptor still waiting on ``hrd_``. The aligner does not follow that rule
when its input skid is blocked, and ``tests/formal/stray_window`` shows it.
The sections up to Result are of the RTL before ``0307dbd``, on which the
check failed and ran as a listed miss. The mend and the check's result on it
follow in Mend.

The window
----------

``stage_align`` compares the tag of a completion's first beat with the head
descriptor while the beat sits in the input register, and the compare is
gated by ``head_taken`` of ``stage_buf`` as it is in that cycle. A beat
taken on ``hc_`` while the input register cannot move into the rotate stage
waits in the spare register first. The rotate stage holds while the tail beat
of a packet goes out or while the staging write skid is full. If ``hrd_``
takes the head descriptor during that wait, ``head_taken`` is already high
when the beat reaches the input register, and the beat is matched. Its payload
is sent and the descriptor is popped, although it was not outstanding when the
beat was taken.

There is a second, narrower case. ``head_taken`` is set by ``hrd_take`` at
the same edge, so a first beat taken on ``hc_`` at the edge that takes its
descriptor on ``hrd_`` is matched even without the spare. We read the rule as
counting that descriptor as not yet taken, because the host cannot have seen
it before that edge. The comment beside ``head_taken`` suggests that the RTL was
written to the other reading, and the interface document does not settle
it. The check therefore runs both ways (``SAME_EDGE``).

The check
---------

``prepare.py`` builds the same copies as the ``hc_tready`` check (see Bound
on ``hc_tready`` drops), with its functions, and makes three changes. ``hrd_take`` is a free input, so
``taken_count`` and ``head_taken`` stay as RTL. The head descriptor's shift
becomes a port as well. The aligner brings out its input and spare valids,
``in_load``, ``in_expect_first``, ``in_match`` and ``rot_load``.

``stray_window.sv`` keeps the rules of the ``hc_tready`` check (resets and
sweep, ``hc_`` held until the transfer, staging reads at most six in one bank
in a row, aligned beats alternating banks) and adds these:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule in the check
     - Reason
   * - ``hrd_`` takes a descriptor in any cycle out of reset and the sweep,
       with at most 16 outstanding
     - A granted descriptor can wait on ``hrd_`` for any time
   * - Each tag has a payload length of 1 to 2,034 bytes and a first lane,
       fixed for the run and chosen by the tag's two low bits
     - A completion carries its descriptor's length, placed by host address
   * - A completion has exactly the beats that its length and first lane
       need, and the head's beats, shift and skip follow from them as at a
       grant
     - Packets of another length are outside the specification
   * - The head holds its tag until it is popped, and no tag comes back
       within the run
     - A tag comes back only after 32 grants to its context

The solver picks one first beat on ``hc_``. Its credit is the number of
descriptors taken on ``hrd_`` before that edge and not popped since, less one
for every pop while the beat waits. When the beat is compared with no credit
left, the head it meets was taken after the beat, and then ``in_match`` and
``rot_load`` must be low and ``ev_valid`` must rise two cycles later. The
``reach`` task covers a watched beat that meets its own descriptor and is
matched, so the rules leave normal completions possible.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 22 12

   * - Task
     - Property
     - Engine
     - Result
     - Run time
   * - ``window``
     - a take at the beat's own edge counts as outstanding
     - bmc3, depth 40
     - fails at step 8
     - 7 s
   * - ``same_edge``
     - a take at the beat's own edge does not count
     - bmc3, depth 40
     - fails at step 4
     - 6 s
   * - ``reach``
     - a watched beat is matched with its own descriptor
     - smtbmc yices
     - reached at step 4
     - 6 s

``make formal-stray-window`` took 20 s on one core, below 100 MB. The lines
of the run::

    SBY 18:21:12 [stray_window_window] summary:   failed assertion stray_window._witness_.check_2290 at stray_window.sv:297.9-297.28 step 8
    SBY 18:21:12 [stray_window_window] summary:   failed assertion stray_window._witness_.check_2293 at stray_window.sv:298.9-298.28 step 8
    SBY 18:21:19 [stray_window_same_edge] summary:   failed assertion stray_window._witness_.check_2289 at stray_window.sv:297.9-297.28 step 4
    SBY 18:21:26 [stray_window_reach] summary:   reached cover statement stray_window._witness_.check_2299 at stray_window.sv:309.7-309.66 step 4
    FAIL: known failing check of the present RTL, which matches a completion against a descriptor taken on hrd_ after the completion's first beat

In the trace of ``window`` a transfer in cycle n happens at the edge that ends
it. Descriptors D1 to D4 carry tags 1, 128, 48 and 240, and completions P1
to P4 are one beat each with the same tags. P1 is 57 bytes from lane 7, so
its FPDU needs a tail beat. The write skid never holds more than one entry, so
it is ready throughout.

::

    cycle hc_ taken  hrd_ taken  taken_count head_taken head in_user spare    in_match in_load rot_load tail_pending skid_count desc_pop
    2     -          D1          0           0          1    -       -        -        1       0        0            0          0
    3     P1 (1)     D2          1           1          1    -       -        -        1       0        0            0          0
    4     P2 (128)   -           2           1          1    1       -        1        1       1        0            0          1  D1 popped
    5     P3 (48)    D3          1           1          128  128     -        1        1       1        0            0          1  D2 popped
    6     P4 (240)   -           1           1          48   48      -        1        0       0        1            1          0  P4 into the spare
    7     -          D4          1           1          48   48      P4 (240) 1        1       1        0            1          1  D3 popped, P4 moves in
    8     -          -           1           1          240  240     -        1        1       1        0            1          1  P4 matched, D4 popped

P4 is taken on ``hc_`` at the end of cycle 6, while D4 is still waiting on
``hrd_``. The tail of P1 holds P2 in the rotate stage, so P3 cannot leave the
input register and P4 goes into the spare. D4 is taken at the end of cycle 7,
one edge later, at the same edge that pops D3 and moves P4 into the input
register. In cycle 8 ``head_taken`` is high and the head tag is 240, so P4 is
matched, its payload goes on to staging and D4 is popped. The rule asks for a
drop and event 6. The completion that the host sends later for D4 will then
meet D5.

In the trace of ``same_edge`` the first beat of P1 (tag 0) and its descriptor
are both taken at the end of cycle 3, and P1 is matched in cycle 4 with no
stall at all.

A copy of the check whose lengths need no tail beat was run by hand. It fails
at step 10 through the full write skid. Reads of bank 0 fill the skid to
three entries in cycle 8, the watched beat goes into the spare at the end of
that cycle, its descriptor is taken at the end of cycle 9, and the beat is
matched in cycle 10. Both stalls of the rotate stage therefore open the
window.

To close the window the aligner has to judge a first beat by the take state
at its own ``hc_`` edge, for example by carrying with it the number of
descriptors that were outstanding then. The RTL has not been changed.

What is not covered
-------------------

PDR was not run, because BMC fails. Grants and the descriptor queue are not
modelled, so the head's tag is free until it is popped, and the check holds
tags distinct within a run. Lengths come in four classes by tag, and the tag
on later beats of a completion is free. The check follows one first beat per
trace. Whether a take at the beat's own edge counts as outstanding is our
reading, and the interface document should state it.

Mend
----

``0307dbd`` gives each beat a credit at its own ``hc_`` edge: whether a
descriptor taken on ``hrd_`` before that edge is still outstanding
(``taken_count`` less the pop of that edge). The spare keeps two levels of it,
because its beat can see one pop on the way to the input register, and the tag
compare is gated by the credit in place of ``head_taken``. Host read
completions now says that a completion is judged at the transfer of its first
beat and that a descriptor taken at that same edge is not yet outstanding, so
the check keeps only that reading (the ``SAME_EDGE`` parameter and its task are
gone). It also gained the converse: a watched beat with credit whose tag
equals the head's must be matched.

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 22 12

   * - Task
     - Property
     - Engine
     - Result on ``0307dbd``
     - Run time
   * - ``window``
     - dropped without credit, matched with credit and the right tag
     - bmc3, depth 40
     - passes
     - 65 s
   * - ``prove``
     - the same, unbounded
     - abc pdr
     - proved
     - 46 s
   * - ``reach``
     - a watched beat is matched with its own descriptor
     - smtbmc yices
     - reached at step 4
     - 3 s

On the RTL of ``9de70eb`` the new ``window`` fails at step 4 (the same-edge
take), and on a copy of the mended RTL whose compare never matches it fails at
step 4 on the converse. The check now runs in ``make formal`` and in CI as
``stray_window``, no longer a listed miss. The testbench's ``errors`` run has
393 timed rounds of the same case (see the testbench's own document), of which
208 fail on ``9de70eb`` and none on ``0307dbd``.
