Runs r81 to r83: global routing overflow of par_lp, the window channels' fences
===============================================================================

r67, the layout of release 1.1, leaves 2 tracks of overflow at its first
global route and 1 at the end of the global route stage, at bank 1's edges
on M6, the only horizontal layer over a macro. The first pair's gates stand
in the gap east of bank 1 because the channel's region keeps out every cell
that is not in its group. Earlier runs moved those gates into the channel's
group (r69 to r73, r77) or split their nets (r73 to r76). These three runs
changed the fences themselves. None reached zero.

All runs went from the floorplan to the end of the global route stage at
eight threads, with r67's settings and the switch ``FLOORPLAN_CHANNEL_FENCE``
(``make lp-grt LP_BUILD=DIR FLOORPLAN_CHANNEL_FENCE=...``), which stays in
the Makefile and which no layout sets. Only the four window channels'
regions change; the west column's regions stay as in r67. Overflow is
counted against the capacity left after the layer adjustments, and every
overflowing edge still had free tracks.

Runs
----

r81 (global route, ``FLOORPLAN_CHANNEL_FENCE=suggested``)
    The window channels' regions of the soft type (a guide in DEF), so that
    other cells might stand in them. Placement, clock tree and global route
    came out as in r67: the same worst setup slack after placement (-43.93
    ps), the same 536 bank registers and 35 other cells in the first channel
    and 605 cells in the gap east of bank 1, the same first route (2 tracks,
    wirelength 1,130,480 um) and the same stage end (1 track, setup met).
    The global route DEF differs from r67's only in the four regions' type.
    The placer and legalizer keep other cells out of a soft region as out of
    a fence, so this switch changes nothing in the layout.

r82 (global route, ``FLOORPLAN_CHANNEL_FENCE=none``)
    No region for the window channels. The overflow before the router's
    congestion iterations fell from 41,584 tracks to 26,404, the share of the
    die above what detailed routing can fill from 9.6% to 3.3%, and the first
    route's wirelength from 1,130,480 um to 880,881 um. The first route left
    7 tracks on 7 edges and the stage ended with 12 on 11: at bank 0's west
    edge (x = 25.7 to 26.8 um, y = 177.8 to 185.8 um), where the west column
    meets the bank row, on the die's top row above it, and at bank 0's
    channel edge. The banks' registers left the bank row: those of bank 0
    (268 cells) stood between x = 50 and 176 um, with a mean of 126 um, and
    at a mean height of 99 um, below the banks, among the back end's logic.
    Worst setup slack after placement -95.3 ps (r67: -43.9); at the stage's
    end -123.2 ps, total -39,403.5 ps. A probe timed the stage's database
    with global route parasitics and listed 820 endpoints with negative
    setup slack: 291 in the splitter, 223 in the flow counters, 222 clock
    gate enables, 52 in the lanes and the rest in the back end, the index and
    the lookup; none at a bank register.

r83 (global route, ``FLOORPLAN_CHANNEL_FENCE=pairs``)
    Each pair's region widened from the middle of the gap on one side of
    the pair to the middle of the gap on the other (from the west column's
    edge for the first pair, to the east strip for the last), so that the
    bank row held only the banks' registers and the buffers that join them,
    and the gates between them and the rest of the design stood below the
    bank row and reached the channels through their mouths. The first
    pair's registers took 334 places in the channel and 202 in the gap east
    of bank 1, where 131 other cells (repair buffers joined to them) stood.
    The overflow before the congestion iterations rose to 55,006 tracks; the
    first route left 20 tracks on 18 edges (wirelength 1,142,791 um), and the
    stage ended with 52 on 51 edges: along the bank row's south edge (y = 94
    to 102 um) at the gaps and mouths, where the gates that had stood in the
    gaps now pressed against the regions' edge, and at the counter macros.
    Worst setup slack after placement -129.5 ps; at the stage's end -135.8
    ps, total -45,803.8 ps.

=====  ===============================  ==========  ==========  =============  ==========
run    window channel regions           first       stage end   wirelength     setup at
                                        route       (tracks)    first route    stage end
                                        (tracks)                (um)           (ps)
=====  ===============================  ==========  ==========  =============  ==========
r67    fences over the channels         2           1           1,130,480      0.0
r81    soft regions over the channels   2           1           1,130,480      0.0
r82    none                             7           12          880,881        -123.2
r83    fences over the pairs and half   20          52          1,142,791      -135.8
       of each gap
=====  ===============================  ==========  ==========  =============  ==========

Where this leaves the item
--------------------------

The router has no soft region, so a channel either keeps all other cells
out (r67, r81) or holds nothing (r82). Without the fences the wirelength
falls by a fifth and the congestion before the router's iterations by more
than a third, but the banks' 2,144 registers drift into the middle of the
core, the back end's paths lose up to 123 ps, and the overflow moves to the
west column's edge. Fencing the whole bank row for the banks' registers
(r83) pushes the gates that stood in the gaps against the row's south edge,
which then overflows. Zero overflow stays open; r67 stays the layout of
release 1.1.

With the switch unset, ``make gds``, ``make eco-layout`` and ``make
lp-gds`` with the committed scripts reran r20's floorplan, which came out
the same (no later stage of r20 or e01 ran again), and rebuilt r67 from
synthesis to GDS. The final DEFs kept the checksums of their records
(SHA-256 9e0864fdda9e45c2... for r20, d83487f124146741... for e01 and
13115ea1536ae429... for r67). A whole ``make signoff`` from a clean clone
of a0c8096, which holds the switch, then ended with exit 0 after 44 minutes:
SIGNOFF PASS at ``par_lp`` (power 123.67 mW, setup +10.9 ps, hold +7.6 ps),
every project check passed, and the same three final DEFs.
