Runs r84 to r88: global routing overflow of par_lp, the window channels' regions released after placement
==========================================================================================================

r67, the layout of release 1.1, leaves 2 tracks of overflow at its first
global route and 1 at the end of the global route stage, at bank 1's edges
on M6. Each window channel's region is a fence, so the gates that serve the
channel stand in the gaps between the pairs and their wires cross the banks.
Without the regions (r82) the first route's wirelength fell by 22%, but the
bank registers drifted into the middle of the core and setup fell 123 ps
short. These runs keep the regions for the first global placement, which
puts the registers beside their banks, and drop them before the incremental
placement that follows the scan stitching, so that the other gates may take
the channels' free rows.

All runs went from r67's floorplan to the end of the global route stage at
eight threads with r67's settings and the switch ``PLACE_CHANNEL_RELEASE``
(``make lp-grt LP_BUILD=DIR PLACE_CHANNEL_RELEASE=...``), which stays in the
Makefile and which no layout sets, with ``PLACE_CHANNEL_DENSITY``,
``PLACE_BANK_STREET`` and ``GRT_FINAL_ROUTE`` beside it. r84 and r85 were then taken on to GDS
(``make lp-gds``) and judged by the sign-off command's slack, electrical and
power checks alone (``signoff run CONFIG --only slack,electrical,power`` on a
copy of ``signoff/par_lp.toml`` that points at the run's folder). Overflow is
counted against the capacity left after the layer adjustments, and every
overflowing edge still had free tracks. The stage's end is the second repair
round's incremental route, or in r87 and r88 the full route that follows it.
The route stage routes every net afresh after the pin restore, and that
figure is given where the run reached it.

Runs
----

r84 (``PLACE_CHANNEL_RELEASE=free``)
    The regions dropped, and the registers free to move. They left the
    channels: bank 0's 268 registers stood between x = 50.6 and 102.9 um
    (mean 87.6 um, 35 um east of the channel) at a mean height of 98.7 um,
    below the bank row, and two of the first channel's 536 were still in it.
    The first global route ended with no overflow, for the first time on
    ``par_lp`` (wirelength 948,885 um against r67's 1,130,480, 4.1% of the
    die above what detailed routing can fill against 9.6%). The repair rounds'
    incremental routes left 5 and then 4 tracks, below the bank row at x = 126,
    150 and 167 um, and the route stage's fresh route left 1 (M6, over bank 4's
    west edge at y = 108 um). Detailed routing ended with no violation. Worst
    setup slack after placement -61.3 ps (r67: -43.9), met at the stage's end.
    Sign-off: setup +0.5 ps, hold +13.5 ps, power 123.82 mW (r67: +10.9 ps,
    +7.6 ps, 123.67 mW), with the clock network at 8.65 mW against 8.46, since
    the registers spread out.

r85 (``PLACE_CHANNEL_RELEASE=hold``)
    The regions dropped, and the 2,719 cells of their groups (the bank
    registers and the cells that joined them) fixed through the incremental
    placement. The registers stayed in the channels (bank 0's mean x 47.7 um,
    as in r67), and 1,416 to 1,715 other cells moved into each channel, where
    r67 has 204 to 269. The gap east of bank 1 (x = 75.1 to 87.7 um over the
    bank row) held 234 cells, against 1,492 in r67. The first route left
    1 track at bank 1's channel edge (wirelength 1,006,163 um, 5.5% of the
    die above 100%). The repair rounds' incremental routes left 24 and then
    14 tracks, below the bank row at the channel mouths and at bank 3's and
    bank 4's west edges, and the route stage's fresh route left 2, on the
    same row (x = 167 and 223 um, y = 99 um). Worst setup slack after
    placement -61.0 ps, after the clock tree -132.7 ps, met at the stage's end.
    Detailed routing ended with no violation. Sign-off: setup +9.8 ps, hold
    +11.5 ps, power 123.50 mW, with the clock network at 8.34 mW against
    r67's 8.46.

r86 (``PLACE_CHANNEL_RELEASE=hold PLACE_CHANNEL_DENSITY=40``)
    r85 with the density in the channels' boxes capped at 40% during the
    incremental placement, to leave the banks' pin edges room. The channels
    took 1,127 to 1,621 other cells and the gap 249. The first route left
    3 tracks (wirelength 1,007,224 um), the tightest area moved to bank 4's
    east edge at the bank row's south end, and the stage ended with 6. Setup
    was met at the stage's end.

r87 (r85 with ``GRT_FINAL_ROUTE=1``)
    The stage ends with a full global route of every net after the two
    repair rounds, so that its routes are those of a fresh route, as the
    route stage's are. The placement, clock tree and repair rounds were r85's
    (the same global placement, SHA-256 4684316a...). The fresh route left
    2 tracks on the bank row's south edge (x = 167 and 191 um, y = 98 to
    100 um), the figure of r85's route stage, and setup at the stage's end
    fell from met to -5.9 ps, because the repairs had timed the incremental
    routes.

r88 (r85 with ``PLACE_BANK_STREET=30`` and ``GRT_FINAL_ROUTE=1``)
    A band from the channel mouths' bottom (y = 95.28 um) to the banks
    (101.76 um), across the bank row, held to 30% density through both
    global placements, to give the wires that turn out of the mouths room
    below the banks. The first route left 6 tracks (tightest area again at
    bank 1's channel edge), the second repair round's incremental route 2,
    and the fresh route at the stage's end 7: at the counter macros, at the
    die's top row above bank 0 and on the bank row's south edge. Worst setup
    slack after placement -96.5 ps, after the clock tree -158.3 ps, and -5.5
    ps at the stage's end.

=====  ================================  =====  =====  ======  ============  =======  =======  ========
run    window channel regions            first  stage  route   wirelength    setup    hold     power
                                         route  end    stage   first route   sign-    sign-    sign-off
                                                               (um)          off      off      (mW)
                                                                             (ps)     (ps)
=====  ================================  =====  =====  ======  ============  =======  =======  ========
r67    fences through placement          2      1      1       1,130,480     +10.9    +7.6     123.67
r84    dropped, registers free           0      4      1       948,885       +0.5     +13.5    123.82
r85    dropped, registers held           1      14     2       1,006,163     +9.8     +11.5    123.50
r86    as r85, channels capped at 40%    3      6      \-      1,007,224     \-       \-       \-
r87    as r85, fresh route at the end    1      2      \-      1,006,163     \-       \-       \-
r88    as r87, street below the banks    6      7      \-      1,000,788     \-       \-       \-
=====  ================================  =====  =====  ======  ============  =======  =======  ========

Two probes were not kept as runs. r84 run again with the switch's final
wording (``free``) gave the same global placement and global route DEFs
(SHA-256 ba93acfa... and 57236105...). r85's global route stage run again
with ``-congestion_iterations 100`` on the repair rounds' incremental routes
gave the same figures, with 3 rerouting passes each, so that option does not
set the passes.

The sign-off command's summary of the partial run on r85 (``--only
slack,electrical,power``, 8 jobs; notes left out):

.. code-block:: text

   PASS  power        4 of 4 items passed, 389 s
   PASS  electrical   13 of 13 items passed, 410 s
   PASS  slack        36 of 36 items passed, 411 s
   figures: power_mw=123.5 period_ns=0.943 setup_slack_ns=0.009776 hold_slack_ns=0.011472
   SIGNOFF PARTIAL exp_r85 (not signed off): 3 passed; not run: lock, design, ...

The other sign-off checks (among them DRC, LVS, equivalence and the frozen
pins), the project's own checks and the views were not run on r84 or r85.

Where this leaves the item
--------------------------

Letting the gates that serve a channel into it works: with the registers held
beside their banks, the gap east of bank 1 holds a sixth of its cells and the
first route's wirelength falls by 11%. The overflow does not go away but
moves to the bank row's south edge, where every channel's logic meets the
rest of the design through the channel's mouth and the macro extension blocks
the lower layers. Only r84 routed the first time without overflow, by taking
the registers away from their banks, which the floorplan keeps beside them
and which left setup at sign-off with half a picosecond. The repair rounds'
incremental routes take up to 50 rerouting passes in r67 and 3 in r84 and
r85, as the layout tool decides, which is why the stage ends above the first
route there; a full route at the stage's end (r87) gives the fresh route's
figure but times the repairs' work on other parasitics. A street below the
banks (r88) moved the overflow to the counters and the die's top row. Zero
overflow stays open; r67 stays the layout of release 1.1, and r85, which
keeps the floorplan and reaches 123.50 mW with setup +9.8 ps at sign-off,
is the base for a next attempt, which would need the bank row's south edge
relieved without moving its overflow elsewhere.

With the switches unset, ``make gds``, ``make eco-layout`` and ``make
lp-gds`` reran the placement and global route stages of r20 and r67, which
came out the same (no later stage ran again), and the final DEFs kept their
checksums (SHA-256 9e0864fdda9e45c2... for r20, d83487f124146741... for e01
and 13115ea1536ae429... for r67). A whole ``make signoff`` from a clean clone
of 6b42414, with the locked limits beside it, ended with exit 0 after 41
minutes: SIGNOFF PASS at ``par_lp`` (30 checks, the lock among them; power
123.67 mW, setup +10.9 ps, hold +7.6 ps), every project check passed, and
the same three final DEFs and ``par_lp``'s netlist.
