e01: the window generation check as an ECO
============================================

This run lays the window generation check into a copy of the closed layout
with ``make eco-layout``, on four threads. The closed layout is the routed
block in ``build/par/results``, and the changed layout is written to
``build/par_eco/results``. The comparison of the two netlists found nine
changed registers in ``par_splitter`` and proved every other register, macro
input and output equal.

Whole cones
-----------

The first patch copied the full fan-in cones of the nine registers from the
new netlist: 1,445 cells, with about 590 nets of the bank read registers
given new loads. The incremental global route drops the wires of every net
whose pins change, so all of these nets were routed again across the window
banks, where M6 carries the bank row's crossing wires. The router stopped
after 21.5 minutes with 529 violations left, 423 of them on M6 over the
banks.

Reused nets
-----------

The patch now takes every cone net whose function a net of the closed layout
already computes from that net, and copies only the rest. Synthesis of the
patched RTL follows the record of the closed run, so that less of the cone
is built anew. The patch shrank to 118 cells, 169 nets lost their wires,
and the detailed route was clean in 25 s.

The first such patch took the first layout net that matched. For the
generation bits that was a copy at the end of a chain of four repair buffers,
and the window check endpoints missed setup by 268 ps after the routed
repair, which gave up on them. The patch now takes the matching net with the
fewest cells behind it and copies a cell where the layout's net lies more
than two cells deeper. The routed repair then took setup from -452 ps on the
routed patch to +4.3 ps in its first round and +7.2 ps in its second, with
hold at +9.7 ps and no pin over a limit. ``make eco-diff`` reports:

::

   eco-diff: 72481 standard cells in the closed layout, fill and tap cells not counted
   eco-diff: cells added       251    0.35 %
   eco-diff: cells removed      28    0.04 %
   eco-diff: cells resized      83    0.11 %
   eco-diff: cells moved        13    0.02 %
   eco-diff: macros moved 0, pins changed 0, outline unchanged
   eco-diff: PASS

Results
-------

==================================  ==============  ==============  ===============
item                                whole cones     first reuse     e01
==================================  ==============  ==============  ===============
cells copied                        1,445           118             127
nets routed again by the patch      619             169             176
router violations after the patch   529             0               0
setup at SS after routed repair     not reached     -268 ps         +7.2 ps
==================================  ==============  ==============  ===============

The sign-off command (``--only frozen,goals,equiv,structure,placement,routing,slack``)
gave these figures for e01, the same counts as ``make eco-diff``:

::

   PASS  frozen       3 of 3 items passed, 383 s
   PASS  equiv        6 of 6 items passed, 551 s
   PASS  slack        36 of 36 items passed, 972 s
   PASS  routing      6 of 6 items passed, 1098 s
   ERROR goals        3 of 7 items passed, 0 s

============================  ==========  ==================
figure                        limit       e01
============================  ==========  ==================
cells added                   none        251
cells removed                 none        28
cells resized                 none        83
cells moved                   3,624       13
nets rerouted                 none        1,143
pins, pin order, outline      unchanged   unchanged
router violations             0           0
setup, func, SS               0 ps        +10.4 ps
hold, func, FF                0 ps        +9.7 ps
============================  ==========  ==================

Frozen, equivalence, structure, placement, routing and slack passed. The
goals check failed only on the four bench figures, which that run does not
measure. A separate run of ``design`` and ``bench`` on the changed RTL passed
with a chunk rate of 1, a segment rate of 4, 10 cycles of latency and a flow
update rate of 1. ``make eco-checks`` passed the floorplan check, the scan
shift through all sixteen chains, the four-state runs of the patched RTL and
of the changed netlist, and the SLVT and chain targets (17.1% SLVT, longest
chain 790).

Whole sign-off run
------------------

A whole run of ``signoff run signoff/par_eco.toml`` on e01, without
``--record``, passed 29 checks, DRC, LVS, clocks, crossings, gate-level
simulation, power, IR drop, coverage and mutants among them, with setup
+10.4 ps and hold +9.7 ps. It ended SIGNOFF FAIL on the record check alone,
because ``runs/signoff.csv`` has no row for ``par_eco`` yet: the run must be
made once with ``--record`` and the file committed. The summary is in
``e01_signoff.txt``::

   PASS  frozen       3 of 3 items passed, 565 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for par_eco: run once with --record, and commit it
   SIGNOFF FAIL par_eco (not signed off): 29 passed; failed: record

The run was then made again with ``--record`` on the same layout and gave
SIGNOFF PASS, with the same figures (setup +10.4 ps, hold +9.7 ps, 13 cells
moved); it wrote the ``par_eco`` rows of ``signoff.csv``::

   PASS  frozen       3 of 3 items passed, 622 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS par_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Global routing
--------------

The incremental global route of the patched nets left 28 tracks of overflow
on 28 gcell edges, and the routed repair's reroute 144 tracks on 143 edges;
detailed routing ended with no violation after each, and the sign-off
router check found none. No attempt was made at this overflow. It stays in
``signoff/pending`` with r20's.

Equivalence
-----------

The reuse of layout nets rests on random simulation, so only an
equivalence proof shows the patch right. Sign-off's equivalence check proves
e01's final netlist equal to the patched RTL's synthesis netlist at every
register, output and macro input; its check of that synthesis netlist against
the RTL leaves 275 of 39,803 compare points on 20,000 random cycles, as it
does for the closed design. ``make eco-equiv`` proves e01's final netlist
equal to the patched RTL in full (EQUIVALENT, about two minutes on four
threads), and fails with the frozen RTL in its place (INCONCLUSIVE, exit 2).

Views
-----

The views of the changed layout are built by ``make views`` and pass
``make check-views``::

   views: par_ss.lib against par.lef: same 1399 signal pins and 2 supply pins
   views: par_tt.lib against par.lef: same 1399 signal pins and 2 supply pins
   views: par_ff.lib against par.lef: same 1399 signal pins and 2 supply pins
   views: par.v against par.lef: same 1399 signal pins
   VIEWS PASS

Release run
-----------

``signoff run signoff/par_eco.toml --release`` on e01 gave SIGNOFF PASS with
30 checks passed, the record compared with ``signoff.csv`` among them
(``release_1_0.txt``)::

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS par_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
