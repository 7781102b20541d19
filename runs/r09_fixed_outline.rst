r09 to r16: fixed outline, clean route and the routed repair
=============================================================

These runs take the RTL frozen at 54c2ad7 to a routed layout on the outline
fixed at RTL freeze (die 283.824 x 187.920 um). Each ran the whole flow from
synthesis with eight threads.

r09: outline, counter pin phase and gated scan outputs
-------------------------------------------------------

The floorplan now holds the fixed die, and the four counter register files
sit at one phase of the 144 nm M3 and M5 track period (commit 7a612f4,
before the repair stage). Every ``scan_out`` leaves through an AND gate that
``test_mode`` opens. The layout estimates are priced from the extraction
rules, and repair also buffers ports under case analysis.

The router left no violation, against 512 in r08, all of which had been at
the pin edge of counter register file 0. The four-state run on the placed
netlist now passes in functional mode:

::

   [INFO DRT-0199]   Number of violations = 0.
   xprop: 339 core and 157 fabric samples of the control outputs
   XPROP PASS

The final report on the layout tool's own extraction still missed setup
by 44.7 ps and listed 239 pins over the 227 ps slew limit. The estimates of
global route cannot see the detours of the detailed router.

r10: repair on the routed layout
--------------------------------

A repair stage after detailed routing (``flow/eco.tcl``) extracts the routed
wires, repairs slew, setup and hold, routes the changes and extracts again,
in up to five rounds. On r09's routed database it took setup from -44.7 to
+22.6 ps and the pins over the slew limit from 235 to 0 in the layout tool's
view, with the router still clean:

::

   Routed: setup slack -44.747, total -233.031, hold slack 10.177, pins at or over limits 235.
   Round 1 kept: setup slack 22.583, total 0.000, hold slack 10.206, pins at or over limits 51.
   Round 4 kept: setup slack 22.585, total 0.000, hold slack 8.570, pins at or over limits 0.

The whole sign-off run (``signoff run signoff/par.toml --record``, both
modes, every check group) then ran on r10. Every check passed but
electrical:

::

   PASS  slack        36 of 36 items passed
   PASS  clocks, drc, routing, lvs, ir, power, equiv, rtl, gatesim, crossings, mutants
   FAIL  electrical   7 of 13 items passed
   fail slew/func/SS: 546 pins over; worst load_slew36872/A 0.4301 ns (at most 0.227)
   fail slew/func/TT: 71 pins over
   fail slew/func/FF: 12 pins over
   SIGNOFF FAIL par (not signed off): 27 passed; failed: electrical

Of the 546 pins, 442 are scan-enable (SE) pins and the rest are the buffers
of the same trees. The layout tool's timer computes no slew on a net that
case analysis holds constant, and the functional constraints hold
``scan_en`` and ``test_mode`` at 0. Its repair and its reports therefore
never saw these nets, while the sign-off command limits their slew in every
mode. A probe that read the sign-off parasitics into the layout tool gave 0
pins over with the functional constraints and 544 with the case analysis
removed.

r11: test controls free in the layout steps
-------------------------------------------

The layout steps now read the functional constraints and then release
``scan_en`` and ``test_mode`` from case analysis
(``flow/free_test_controls.tcl``). Repair then builds their buffer trees,
and the shift paths through the scan inputs get hold repair. The
constraints of both modes are unchanged. The whole sign-off run on r11
(``signoff run signoff/par.toml --record``) gave:

::

   PASS  slack        36 of 36 items passed
   FAIL  electrical   11 of 13 items passed
   fail slew/func/SS: 5 pins over; worst wire43090/A 0.2887 ns (at most 0.227), ahb_hwdata[5] 0.2437 ns (at most 0.227)
   FAIL  clocks       14 of 16 items passed
   fail slew/func/TT: 208.53 ps (at most 60), u_config_cdc.access_wdata[30]$_DFFE_PP_/CLK; 4 of 12210 pins over
   PASS  drc, routing, lvs, ir, power, equiv, rtl, gatesim, crossings, coverage, mutants, goals
   figures: setup_slack_ns=0.021836 hold_slack_ns=0.006316 power_mw=129.59
   SIGNOFF FAIL par (not signed off): 26 passed; failed: clocks, electrical

The same misses hold in shift mode. The five slew pins sit on two AHB write
data inputs and one configuration net. The first buffer of ``ahb_hwdata[5]``
lies 55 um east of its pin, and the port's wire detours about 50 um south
around the crowded north-west corner, where the 90 AHB pins share the 22 um
of edge above the west column. The repair stage had stopped after its rounds
with 11 pins at or over its own limit, which keeps 10% of the slew limit in
hand.

The four clock pins hang on one leaf buffer (``clkbuf_leaf_194_core_clk``
at x 76 um) that drives four flops up to 60 um apart: a word of the
configuration crossing in the west column, the acknowledge flops of window
banks 0 and 1, and the first stage of a reset synchronizer. The tree was
built before placement repair moved them, and nothing rebuilds a leaf
afterwards. r10's tree had no such leaf (clock slew 46 ps at TT).

Other figures of the r11 run: 0 router violations and 0 shorts or opens, 0
DRC markers beyond the classes that stock blocks break (61,077 of those;
the deck ran on 111 of the die's 551 windows), LVS clean (the kit has no LVS
deck, so the metal and vias were traced to the cells' pins), static drop
1.66% on VDD and 1.74% on VSS, 129.6 mW on the workload at TT, skew at the
port registers 16.6 ps for ``core_clk`` and 29.9 ps for ``fabric_clk`` at
SS, and clock skew over all registers 110 ps. Power and drop take the
macros' power from their Liberty views and are estimates.

r12: more rounds of the routed repair
-------------------------------------

The same layout as r11 up to detailed routing (the figures of every stage
repeated exactly), with up to eight rounds of routed repair and a slew
margin of 15% in place of five and 10%. The repair's own count of pins at or
over its limit fell from 11 to 6, but the sign-off command read the same five
pins over the limit (``--only electrical,slack``, setup +20.5 ps, hold
+6.3 ps). The settings of r11 were kept.

r13: a buffer at every port whose first cell is far away (stopped)
------------------------------------------------------------------

The port buffer step was changed to give a buffer, moved beside the pin,
to every port whose first cell lay more than 20 um away. It gave 655 ports a
buffer after the clock tree, and another 237 and 236 in the rounds of global
route, because the new buffers were moved off their pins again when the
crowded edge rows were legalized. Setup at global route fell from -156 to
-251 ps, and after two rounds of routed repair setup still missed by 20 ps
with 782 pins over the repair's limit. The run was stopped and the change
taken back. A narrower fix that touches only the AHB inputs, or that spreads
the 90 AHB pins over more of the north edge than the 22 um above the west
column, is still to be tried.

r14: leaf clusters bounded to 30 um
-----------------------------------

On r11's settings, the clock tree builder was held to leaf clusters of at
most 30 um (``-sink_clustering_max_diameter``). A probe that reads the
routed layout with the typical-corner Liberty and the layout tool's
extraction, and that read r11's worst register clock pin at 199 ps against
the sign-off command's 209 ps with the same four pins over, found the worst
clock pin of r14 at 141 ps, on a clock gate. The layout tool's final report
then listed 61 pins over the slew limit, up to 530 ps, again on AHB input
wires at the north-west corner. The slew misses of the AHB inputs move
from run to run with the placement, so they needed their own fix.

r15: AHB pins spread over bank 0, leaf clusters bounded
-------------------------------------------------------

The 90 AHB pins now run from the west end of the north edge over the west
column and window bank 0, about 40 um in place of 22 um, and the leaf
clusters stay bounded to 30 um (commit 1d5b2a3). Global route met setup to
-25 ps (r11: -156 ps) with 2 tracks of overflow, and the router left no
violation. The routed repair ended at setup +12.3 ps and hold +10.0 ps in
its own view, with 23 pins at or over its limit. The layout tool's final
report listed 5 pins over the slew limit, the worst 12 ps over
(``ahb_hreadyout``), and the clock probe found no register clock pin over
60 ps (worst 30 ps).

The whole sign-off run on r15 (``signoff run signoff/par.toml --record``)
gave:

::

   OPEN  electrical   11 of 13 items passed
   fail slew/func/SS: 1 pins over; worst ahb_hreadyout 0.229 ns (at most 0.227)
   FAIL  slack        35 of 36 items passed
   fail setup/func/SS: -0.001225 ns (at least 0), desc_data[3] to u_front.u_skid.entry_data[1][3]$_DFFE_PP_/D;
        2 of 27711 endpoints miss, by 0.002329 ns in all
   FAIL  clocks       16 of 18 items passed
   fail pending/slew/func/TT: nothing fails under the pending row par:clocks:slew/func/TT: remove the row
   PASS  drc, routing, lvs, ir, power, equiv, rtl, gatesim, crossings, coverage, mutants, goals
   figures: setup_slack_ns=-0.001225 hold_slack_ns=0.008889 power_mw=128.96

The clock slew miss of r11 is gone (worst register clock pin 28.8 ps at
TT), and the clocks check failed only on the pending rows of r11, which are
removed. One slew pin is left, the AHB output ``ahb_hreadyout`` at 229 ps,
2 ps over. Setup misses by 1.2 ps on two paths from ``desc_data[3]`` into
the descriptor skid buffer. The input arrives at 65% of the period from the
mean clock arrival, and the path holds five hold buffers (about 210 ps)
that the input's early arrival asks for; the routed repair read the path
13 ps better than the sign-off command. Hold is met by 8.9 ps, static drop
is 1.75%, the skew at the port registers is 18.1 ps for ``core_clk`` and
18.9 ps for ``fabric_clk``, and the clock skew over all registers is 110 ps
at SS. The summary is in ``r15_signoff.txt``.

r16: a larger setup margin in the routed repair (taken back)
------------------------------------------------------------

On r15's routed database, the routed repair aimed at 15 ps of setup in
place of 5. After eight rounds its own view read setup +14.2 ps but 57 pins
at or over its slew limit, against 23 in r15, so the run was stopped
before fill and the margin set back to 5 ps. The sign-off command did not
run on it.

Runs compared
-------------

==========================  ========  ========  ========  ========  ========  ========
figure                      r08       r09       r10       r11       r15       limit
==========================  ========  ========  ========  ========  ========  ========
router violations           512       0         0         0         0         0
setup, SS (ps)              +20.7     -44.7     +19.7     +21.8     -1.2      0
hold, FF (ps)               +12.6     \-        +8.1      +6.3      +8.9      0
slew pins over, SS          495       \-        546       5         1         0
clock pins over, TT         0         \-        0         4         0         0
area (um2)                  26,684    26,506    26,547    26,831    26,755
==========================  ========  ========  ========  ========  ========  ========

r08, r10, r11 and r15 are timed by the sign-off command, r09 by the layout tool's
final report. Slack that touches the SRAM macros rests on their
typical-only views and is an estimate.
