r08: first pass through routing
===============================

The flow was run from r07's placement through the clock tree, global route,
detailed route, fill and the GDS merge (commit c5dff99, build
``build/par``). The sign-off command then timed the routed layout with its
own extraction, with ``--only slack,electrical,clocks``.

Setup and hold are met in both modes at every corner:

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   setup_slack_func_SS_ns 0.0207   hold_slack_func_FF_ns 0.0126
   setup_slack_shift_SS_ns 3.589   hold_slack_shift_FF_ns 0.0126
   clock_latency_ns 0.295   clock_skew_ns 0.092   port_skew_ns 0.019

Slew is not met, and the detailed router left violations:

::

   FAIL  electrical   7 of 13 items passed
   fail slew/func/SS: 495 pins over; worst _064373_/A 0.4743 ns (at most 0.227),
        u_front.g_bank[1].u_bank.s4_hold[84]/SI 0.4443 ns (at most 0.227)
   fail slew/func/TT: 151 pins over; worst u_config_cdc.access_wdata[67]/SE 0.3665 ns

   router: 512 violations (244 metal spacing, 102 end-of-line spacing,
   70 end-of-line keep-out, 48 corner spacing, 35 shorts)

The slew misses sit on the scan enable and scan data nets (SE and SI pins),
which no repair buffers because they carry no timing in functional mode, and
on the configuration buses. The 227 ps limit of the constraints applies to
them in every mode. The fix planned is a buffer tree for ``scan_en`` and a
repair pass in shift mode before routing. Every router violation lies at the
pin edge of counter register file 0 (x 195 to 206 um, y below 40 um); the
other three counter macros route clean. A trial route with that macro moved
16 nm east left no violation, which points at the track phase of its
mirrored pin edge. The floorplan script does not yet align it, so the fix is
open.

==========================  ========  ========  ========
figure                      r07       r08       limit
==========================  ========  ========  ========
setup, SS (ps)              0.0       +20.7     0
hold, FF (ps)               \-        +12.6     0
clock skew (ps)             \-        92
router violations           \-        512       0
slew pins over, SS          \-        495       0
==========================  ========  ========  ========

r07's figures were taken with ideal clocks and placement parasitics, r08's
with the tree and parasitics extracted by the sign-off command. Not run:
the whole sign-off run (routing, DRC, LVS, power and drop, gate-level
simulation, equivalence of the final netlist). The clocks check passed on a clean
repeat of the run; it took 42 minutes, most of it in two single-threaded
sessions.
