Runs r54 to r65: global routing overflow of par_lp, once more
==============================================================

r50, the layout of release 1.1, leaves 2 tracks of overflow at its first
global route and 1 at the end of the global route stage. This record gives
what the nets over bank 1 are, and twelve runs of new settings on r50 that each
address one of them. None reached zero. All runs went from the floorplan to
the end of the global route stage at eight threads, with r50's settings and
one or two of the switches below, which are kept in the repository and off
for every layout (``make lp-grt LP_BUILD=DIR NAME=VALUE``). Overflow is
counted against the capacity left after the layer adjustments, and every
overflowing edge still had free tracks.

What crosses bank 1
-------------------

A probe listed the nets whose guides on r50's global route database cross
the vertical line through the middle of bank 1 above the bank row on M6,
the only horizontal layer there: 930 nets, against about 1,150 tracks over
the bank's height (147 gcell rows of 7 or 8 tracks). By the regions of their
pins (W the west column, C0 the first pair's channel, G1 the gap east of bank
1, S the rows below the banks):

=====================================================  =====
nets                                                   count
=====================================================  =====
between C0's cells and cells in G1                       347
between the west column and G1                           193
from G1 to bank 0 and bank 1's pins (buffers, gates)     150
read data of bank 1 to C0, G1 and S                       28
others                                                   212
=====================================================  =====

The first pair's logic stands in G1 because the channel's region keeps out
every cell that is not in its group during global placement: the channel
held 536 bank registers and 481 repair cells, and 3 other gates, while G1
held 515 gates, 872 repair buffers and 143 remapped gates. The window banks'
write data is a broadcast bus: one gate a bit (64 NOR2 that drive only the
eight banks' ``wd_in`` pins, and 64 AND2 that also drive the tables' write
data) reaches the same pin of all eight banks. The NOR2 gates stood in G1 at
the top of the bank row, between their inputs from the AHB slave in the west
column and the banks east of bank 1, so that each of their bits crossed bank
1 twice: from the west column to G1, and from G1 back to the channel's pins.

Runs
----

r54 (global route, ``PLACE_ROUTABILITY=1``)
    Global placement routability driven, with the stage's layer adjustments
    and macro extension. First route 3 tracks, stage end 3 (bank 1's west
    edge and bank 4's); setup -16.5 ps at the stage's end.

r55 (global route, ``FLOORPLAN_TOP_STREET=2.16``)
    The window banks 2.16 um below the core's north edge, so that the top
    rows carry M2, M4 and M6 over the whole width. First route 31 tracks on
    28 edges, stage end 17, along both edges of bank 1 from y = 139 um up;
    setup -16.1 ps. The nets over the bank still took the short way across
    it.

r56 (global route, ``FLOORPLAN_BUS_GROUP=window_channel0``)
    The 64 NOR2 bus drivers in the first channel's group. Placement met
    setup (+10.8 ps, against -43.9 ps in r50). First route 1 track, stage
    end 1, both on one edge at bank 6's pin edge (x = 229.1 um), where pair
    3, whose east side is the crossbar strip, has its logic in the gap west
    of bank 6 in the same way; setup -41.0 ps at the stage's end (core_rst_n
    to the completion queue, seg1_ready). The nets across bank 1 did not
    drop (944): the repair's buffers of the bus trees stood in G1 again,
    driving the channel's pins from there.

r57 (global route, ``FLOORPLAN_BUS_GROUP=west_ahb``)
    The bus drivers in the AHB slave's region. First route 1, stage end 1
    at bank 1's pin edge; setup -111.4 ps.

r58 (global route, ``FLOORPLAN_WEST_GAP=1``)
    A gap between the west column and the first pair as wide as the others
    (four gaps of 10.8 um in place of three of 14.7). First route 6 tracks,
    stage end 5, all at the counter macros; setup -0.1 ps.

r59 (global route, r58 with ``FLOORPLAN_BUS_GROUP=window_channel0``)
    First route 9, stage end 7, at both edges of bank 4 and at the
    counter macros; setup -112.2 ps.

r60 (global route, ``FLOORPLAN_TOP_STREET=4.32`` with r56's bus group)
    A street of 4.32 um above the bank row under a soft blockage. First
    route 7, stage end 3; setup 0.0 ps.

r61 (global route, r60 with ``GRT_BUS_LAYERS=M2-M5``)
    The 130 write data trees (1,092 nets) kept to M2 to M5, so that they
    could not cross a bank and would run in the street. First route 11,
    but the repair rounds' buffers on the longer trees ended the stage at
    2,797 tracks; setup -121.5 ps (-322.7 ps before repair). A probe of the
    same rule on r56's clock tree database, without a street, gave 1,837
    tracks at the channel mouths.

r62 (global route, ``FLOORPLAN_DESCRIPTOR_WIDTH=8``)
    The descriptor skid's region, which its cells filled to 6%, narrowed to
    8 um at the west edge, so that the rows west of bank 0 were open to the
    first pair's logic. First route 11, stage end 3, at both edges of bank
    4 and bank 1's east edge; setup 0.0 ps.

r63 (global route, r62 with r56's bus group)
    First route 9, stage end 4, at bank 1's pin edge and the counter
    macros; setup -135.7 ps.

r64 (global route, ``FLOORPLAN_MIDDLE_GAP=9.072``)
    The gap between the second and third pairs narrowed to 9.07 um and the
    two outer gaps, beside the pairs that have a gap on one side only,
    widened to 17.28 um. First route 6 tracks, stage end 3, at bank 1's pin
    edge and the counter macros; setup -1.3 ps.

r65 (global route, r64 with r56's bus drivers)
    First route 8, stage end 4, at bank 4's pin edge and the counter
    macros; setup -95.8 ps.

Where this leaves the item
--------------------------

r56 is the lowest first route so far (1 track) and the only run that left
bank 1 clear, but its last edge moved to pair 3, which has a gap on one side
only as pair 0 does, and it ended the stage with setup 41 ps short; it was
not taken to the route stage. Each other change moved the overflow to
another bank edge, to the counters or into the street, and the runs show
how little separates the bank row's M6 demand from its capacity: over the
middle of bank 1 it is about 80% on average, and the pin edges, where the
nets to a bank's own pins join those that cross it, are full. The channels'
vertical tracks are the other bound: the gaps beside each pair serve as a
second way out of its channel, over a bank on M6. Zero overflow stays open;
r50 stays the layout of release 1.1.
