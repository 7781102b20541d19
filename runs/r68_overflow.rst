Runs r68 to r77: global routing overflow of par_lp, the channels' own gates
===========================================================================

r67, the layout of release 1.1, leaves 2 tracks of overflow at its first
global route and 1 at the end of the global route stage, at bank 1's edges
on M6. This record gives what the nets at the overflowing edges were in r67
and r68, and nine runs of new switches that address them. None reached zero.
All runs went from the floorplan to the end of the global route stage at
eight threads, with r67's settings (``make lp-grt LP_BUILD=DIR NAME=VALUE``);
the switches stay in the Makefile, and no layout sets them. Overflow is
counted against the capacity left after the layer adjustments, and every
overflowing edge still had free tracks. r74 was run again with the committed
scripts and gave the same global route DEF.

What the overflowing edges carry
--------------------------------

A probe listed the nets that the congestion report names at each
overflowing gcell edge, with the place of each pin.

- r67, stage end, at bank 1's east edge on the core's top row: eight of nine
  nets join the west column (x 10 to 25 um) to gates in the gap east of bank
  1 (x 75 to 81 um), crossing banks 0 and 1; these gates are NOR2 bus
  drivers whose buffer trees reach the write data pins of all eight banks
  (those that r56 put into the first channel).
- r68 (r56 again on r67's flow), at bank 6's pin edge: the nets of the last
  pair's stage 5 multiplexers. ``s5_window <= s4_fresh ? read_data :
  s4_hold`` is a multiplexer a bit whose inputs (the bank's read pin and the
  hold register) and load (the window register) all lie in the pair's
  channel, but which synthesis left without a unit name, so that the
  channel's fence kept it out. Those of the last pair stood west of bank 6
  (x 211 um), and each bit crossed the bank three times; those of the first
  pair stood east of bank 1. In the floorplan the rule of r69 below finds
  516 such gates a channel, with the buffers of the select lines.

Runs
----

r68 (global route, ``FLOORPLAN_BUS_GROUP=window_channel0``)
    r56 on r67's flow, to probe it. First route 1 track, stage end 1, both
    at bank 6's pin edge (x = 229.1 um, y = 145.9 um); setup -41.0 ps at the
    stage's end, +0.0 ps after placement. First route wirelength 1,142,569
    um, against 1,130,480 um in r67. r56's overflow and setup figures repeat.

r69 (global route, r68 with ``FLOORPLAN_CHANNEL_GLUE`` on all four channels)
    The gates that serve one channel alone join its group (516 a channel).
    The first route's wirelength fell by 10%, to 1,030,003 um, but it left 3
    tracks on 3 edges, and the stage ended with 3, all at bank 1 (its pin
    edge, its east edge and the top row). The nets at the stage's end were
    repair buffers of the write data bus in the gap east of bank 1, driving
    banks 0 and 1, and the west column's wires to that gap. Setup -103.6 ps at the stage's end
    (a flow counter path, ``record_idle`` to ``record_ok``, with 84 ps of clock
    skew between its registers), -101.7 ps after placement.

r70 (global route, ``FLOORPLAN_CHANNEL_GLUE`` alone)
    First route 24 tracks on 21 edges, stage end 10, all along bank 1's east
    edge (x 71.8 to 74.1 um); setup -10.9 ps. The bus drivers stood in the
    gap east of bank 1 again.

r71 (global route, r69 with ``FLOORPLAN_CHANNEL_MACROS`` on all four)
    Each bank macro counts as a member of its channel's group where a new
    cell joins a region, and placement joins new cells after each of its
    repairs, so that a repair or hold buffer that drives only a bank's pins
    joins the channel in front of them. First route 27 tracks on 24 edges,
    stage end 9, at both edges of bank 1 and above it; setup -68.4 ps.

r72 (global route, r70 with ``FLOORPLAN_CHANNEL_MACROS``)
    First route 19 tracks on 15 edges, stage end 4, at both edges of bank 1;
    setup -112.8 ps.

r73 (global route, r71 with ``FLOORPLAN_BUS_SPLIT=BUFx4_ASAP7_75t_R``)
    Each write data net (128) gets a buffer in each channel whose banks it
    reaches (512 in all), which drives that channel's pins alone. First
    route 7 tracks, stage end 4; setup -78.4 ps.

r74 (global route, r68 with ``FLOORPLAN_BUS_SPLIT=BUFx4_ASAP7_75t_R``)
    First route 4 tracks on 4 edges, stage end 1; setup 0.0 ps at the
    stage's end (-12.8 ps after placement), the only run of this record that
    met setup there. A global route alone on its clock tree database named
    the edges: two below bank 1 (y = 98.6 um), where both banks' read data
    runs east under bank 1 to the bank select; bank 1's pin edge, where
    placement's repair had taken the split buffers out and driven banks 0 and
    1 from the gap east of bank 1 again; and the die's top row above bank 1,
    where the gates that feed the channel's row registers and the hold
    buffers of bank 1's address pins stand in that gap. The stage's last
    edge lay below bank 1 (x = 66.7 um, y = 94.1 um).

r75 (global route, r74 with ``FLOORPLAN_BUS_SPLIT="BUFx4_ASAP7_75t_R keep"`` and ``FLOORPLAN_CHANNEL_MACROS``)
    The split buffers marked do-not-touch, so that the repair keeps them.
    First route 8 tracks, stage end 5; setup -145.5 ps.

r76 (global route, r74 with the split buffers kept)
    First route 9 tracks, stage end 6; setup -145.5 ps.

r77 (global route, r68 with ``FLOORPLAN_CHANNEL_GLUE=window_channel3``)
    Only the last pair's gates, those of r68's overflowing edge, join its
    channel. First route 4 tracks, stage end 4; setup -122.7 ps (-75.6 ps
    after placement).

Where this leaves the item
--------------------------

Putting a channel's own gates inside its fence takes out the wires that
crossed a bank three times and cuts the first route's wirelength by a
tenth, but the channel's edges, which carry its pins' wires out, then
overflow instead, and the worst setup slack after placement fell to
between -27 and -202 ps, against 0.0 ps in r68. Splitting the
write data bus by channel cleared the middle of bank 1 in r74 only while the
repair was free to take the split buffers out, which it did. In every run the
overflow stayed at a bank edge or beneath bank 1 within a few tracks of
capacity, where r67 leaves 2 and 1. Zero overflow stays open; r67 stays the
layout of release 1.1.
