Runs r66 and r67: the threshold recovery of par_lp
==================================================

On r50 the threshold recovery after the routed repair swapped no cell: each
of its three rounds was taken back whole, and SLVT stayed at 13.7% of the
standard cells. This record gives the cause, the fix, and the two runs that
took it to sign-off. Both runs are r50 up to the route stage, byte for byte
(the same DEF at every stage from the floorplan on); they differ from r50 in
the eco stage alone.

Cause
-----

A probe repeated r50's first round (guard 40 ps: 8,683 cells with at least
55 ps of setup slack swapped one flavour up) on r50's database. The worst
setup slack fell to -158.8 ps; taking back every swapped cell under the 15 ps
margin left 3,803 cells and a worst slack of 14.35 ps, 0.15 ps under the
round's floor of 14.5 ps. That path, from ``u_front.u_skid.read_pointer`` to
``u_front.u_lookup.s1_last[56]``, held no swapped cell. Thirteen of its
cells had a swapped cell on another input: a cell's output slew is the worst
over its input arcs, so a slower side input slows the path downstream. The
script found no swapped cell under the margin and took the round back whole,
and so it did in the rounds of 20 and 10 ps. Taking back the swapped cells
that load the path's nets instead made the path 1.3 ps worse.

Fix
---

Where the paths under the floor hold no swapped cell under the margin, the
recovery now takes back the swapped cells that drive another input of a cell
on those paths (up to 200 endpoints), and only where there are none takes
the round back whole. The drive-strength recovery uses the same step. On
r50's database the threshold recovery then swapped 9,806 cells (5,901 LVT
to RVT, 3,905 SLVT to LVT) with 15 ps of margin, and the layout's own timing
read 14.3 ps of setup after it.

r66 (GDS, whole sign-off run)
-----------------------------

The fix with the margin of 15 ps. SLVT fell to 8.0%. The whole recorded run
failed on slack alone: setup -7.2 ps in functional mode at SS, from
``u_back.g_port[7].u_port_queue.tail_valid`` to ``middle_valid``, one of
27,711 endpoints; power 123.65 mW. The layout's own extraction read +15.8 ps
on that path. ``make compare-timing`` on the worst 50 setup endpoints of the
run gave the layout's slack minus sign-off's as median +1.6 ps and at most
+23.0 ps (that path), with +12.3 and +9.0 ps on two other port queue paths:
strings of INVx1 cells over long wires, whose loads the sign-off extraction
reads 5 to 9% higher. Timed in the layout tool with the sign-off run's
parasitics, the path read -7.1 ps. Two swapped cells stood on it (an OA21x2
from LVT to RVT and one from SLVT to LVT).

r67 (GDS, whole sign-off run)
-----------------------------

The margin of the threshold recovery raised to 30 ps, above the largest
difference between the two extractions that the comparison found, so that
no swapped cell stands on a path with less than that in the layout's own
timing. The recovery swapped 8,256 cells (5,168 LVT to RVT, 3,088 SLVT to
LVT) and took back 43 drivers of side inputs; the layout's own timing read
15.2 ps. Timed with r66's sign-off parasitics, which hold for r67 because a
swap moves no wire, setup read +11.0 ps (the same port queue path, as on
r50) and hold +7.6 ps. SLVT holds 9.2% of the standard cells. The whole
recorded run is in ``r67_signoff.txt``.
