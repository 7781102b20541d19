Runs r22 to r24: global routing overflow at window bank 1
==========================================================

Global routing of r20, the closed layout, leaves a small overflow that
detailed routing clears with no violation. The flow's rule is to start
detailed routing only with no overflow, so the item stays open. This record
gives its cause as read from the congestion report and the nets at each
edge, and the three attempts that followed r21's fresh route. All three
changed only the clock tree and global route stages; synthesis, floorplan and
placement of each run were byte for byte those of r20. None was taken, and
r20 stays the closed layout.

The overflow in r20
-------------------

The global route stage routes once (32 congestion iterations), then repairs
and routes the changed nets again in two rounds:

=========================  ==========  ==========  ==========
step                       r20         r21         r24
=========================  ==========  ==========  ==========
first global route         10 tracks   10 tracks   4 tracks
after repair round 1       6 tracks    \-          3 tracks
after repair round 2       4 tracks    9 (fresh)   3 tracks
setup at the stage's end   -1.0 ps     \-          -9.7 ps
=========================  ==========  ==========  ==========

Every edge is over by one track and, in the router's words, all of them have
free tracks: the overflow is against the capacity left after the layer
adjustments. The edges lie in three kinds of place:

- gcells over bank 1 at its east edge (x 73.5 to 74.1 um), where the macro
  blocks M2 to M4 and the gcell keeps only M6's 8 horizontal tracks, and at its
  west edge (x 57.0 um), where the gcell straddles the edge;
- the gcell of the die's top row above bank 1's east edge (capacity 47, usage
  48), between the bank's top at 185.76 um and the die edge at 187.92 um;
- one gcell south of the banks (x 66.7, y 90.1 um).

The 49 nets at the top-row gcell were traced to their cells. Most belong to
window bank pair 0, whose registers stand in the channel between banks 0 and
1 (x 44 to 56 um), while their glue and repair cells stand east of bank 1
(x 75 to 86 um): the gates that load bank 1's row registers, the address
remap gates and buffers that drive bank 1's address pins (which face the
channel), and the delay cells of hold repair between the row registers and
those gates. The channel's region admits only the pair's registers and clock
gates, and the legalizer keeps every other cell out of it, so these cells
settle beyond the next bank and their wires cross bank 1 on M6 or around its
north end.

Attempts
--------

r21 (GDS, not taken)
    A fresh global route of the repaired netlist at the end of the stage, in
    place of the incremental routes. Overflow 9 tracks, against 10
    (``r17_closure.rst``).

r22 (global route, not taken)
    Two changes on the cause above. Chains of buffers, inverters and delay
    cells whose source and loads all lie in one region join that region as a
    whole (24 cells joined, most of them hold chains), and global routing
    counts the gcells that straddle a macro edge as blocked
    (``set_macro_extension 1``). On r20's clock tree database, global routing
    alone gave 2 tracks with both changes and 3 with the macro extension
    alone, against 6 for the same probe without either. In the full flow the
    first route gave 22 tracks, and after the second repair round 161 tracks
    on 156 edges; setup at the stage's end -1.3 ps. Where the 161 tracks lie
    was not traced; r24 below takes the macro extension alone.

r23 (global route, not taken)
    A cell that drives only macro pins joins the region that the pins face,
    whatever its inputs, as a port driver does, together with r22's chains and
    without the macro extension. 253 more cells joined the channels in the
    clock tree stage (699 against 446). Overflow 33 tracks at the first route
    and 25 after the second round, most of them between x 50 and 80 um, in
    the pair's channel and over bank 1; setup at the stage's end -0.2 ps.

r24 (global route; GDS built for the record)
    The macro extension alone, on r20's flow. Overflow 4 tracks at the first
    route and 3 after both rounds; setup at the stage's end -9.7 ps, against
    r20's -1.0 ps. Built on to GDS from the same database (at four threads
    from detailed routing on, so main's eight-thread flow would not give it
    exactly), it routed with no violation, and the final report read no
    setup or hold miss (worst 7.5 ps setup, 13.9 ps hold in its summary
    paths; no sign-off run). The closed layout is not changed: r20 is the
    layout of the release runs, a new closed layout needs its own whole
    sign-off and a new ECO, and r24 does not reach zero either.

Where this leaves the item
--------------------------

Three different attempts after r21 missed zero. The best figure is r24's
3 tracks on 3 edges; the released layout r20 ends its global route stage at
4 tracks on 4 edges (10 at the first route). What limits it is the bank
channels' fences: the pair's glue and repair cells are kept out of the
channel whose pins and registers they serve, so their wires cross a bank on
M6, where a bank's gcells hold 8 tracks. Drawing the cells in (r23) moves the
crowding into the channel. A layout without it would give the glue room
beside the channel, for example with wider gaps between the pairs of banks,
which is a floorplan change and needs a new closure. The item stays in
``signoff/pending``.
