Runs r78 to r80: global routing overflow of par_lp, M6 supply straps
====================================================================

r67, the layout of release 1.1, leaves 2 tracks of overflow at its first
global route and 1 at the end of the global route stage, at bank 1's edges
on M6, the only horizontal layer over a macro. The M6 supply straps, a VDD
and a VSS strap of 0.288 um every 5.4 um over the whole core, take about 13
of the 84 M6 tracks in each 5.4 um. The sign-off command's static drop
check on r67, in the run of ``make signoff`` from a clean clone of f343997
(``r67_signoff.txt``), read a worst drop of 1.74% on VSS and 1.66% on VDD
against the limit of 3% a rail, so the grid has room to give M6 tracks back
to signal wires. These three runs tried that. None
reached zero.

All runs went from the floorplan to the end of the global route stage at
eight threads, with r67's settings and the switch ``PDN_M6_STRAPS`` (width,
spacing, pitch and offset of the M6 straps in um; ``make lp-grt
LP_BUILD=DIR PDN_M6_STRAPS=...``), which stays in the Makefile and which no
layout sets. The M5 and M7 straps and every via stay as in r67. With the
switch unset, r20 and r67, rebuilt from synthesis to GDS in folders of their
own with the committed scripts, gave final DEFs with the checksums of their
records (SHA-256 9e0864fdda9e45c2... and 13115ea1536ae429...). Overflow is
counted against the capacity left after the layer adjustments, and every
overflowing edge still had free tracks. Since none was taken, the static drop
of these grids was not measured.

Runs
----

=====  ============================  ==========  ==============  ==========  =============  ==========
run    M6 straps                     M6 supply   first route     stage end   wirelength     setup at
                                     in the      (tracks)        (tracks)    first route    stage end
                                     router's                                (um)           (ps)
                                     capacity
=====  ============================  ==========  ==============  ==========  =============  ==========
r67    0.288 um pair every 5.4 um    1,087,432   2               1           1,130,480      0.0
r78    0.16 um pair every 5.4 um     1,145,147   15              11          1,113,611      -10.1
r79    0.288 um, VDD and VSS         1,174,732   10              7           1,098,135      0.0
       alternating every 5.4 um
r80    0.16 um, alternating          1,206,257   18              12          1,110,427      0.0
=====  ============================  ==========  ==============  ==========  =============  ==========

(The third column is the router's M6 resource at the stage's end, from its
final congestion report; 0.16 um is the next width below 0.288 um that the
deck's width table allows on M6.)

The overflow before the router's congestion iterations fell with the
capacity (41,584 tracks in r67, 35,204, 35,437 and 30,253), but the
iterations ended higher in every run. The edges left at the stage's end lie
where they lay in r67: bank 1's east edge (x = 73.5 um) and west edge (x = 57
to 58.7 um), and the core's top row above them, on gcells of 8 tracks
(capacity 8, usage 9). The gcells are 0.57 um high and a strap pair lies on
one or two gcell rows in every nine or ten, so a narrower or sparser strap
adds tracks to those rows alone, and the rows at
the bank's edges between them keep 8. A change in the grid also changed the
placement (the first timing-driven repair during global placement added
603.6 um2 of buffers in r78 against 606.9 in r67, and the worst setup slack
after placement was -53.6, -37.7 and -69.7 ps against -43.9), so each run
met a different set of nets at those edges.

Where this leaves the item
--------------------------

More M6 capacity in the strap rows does not relieve the rows at bank 1's
edges, which carry 8 tracks a gcell with or without straps, and the figure
follows the placement more than the capacity. Zero overflow stays open; r67
stays the layout of release 1.1 with its grid.
