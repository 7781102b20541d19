r01: first placement at full size
=================================

The first synthesis of the whole RTL at ``SPLIT_FANOUT`` = 4 gave 47,440
cells (11,925 registers, 1,280 inferred clock gates), 7,210 um2 of standard
cells and 15,871 um2 of macros. The floorplan script sized the die from that
area at 46% utilization: 280.80 by 185.76 um. Scan swap and stitching gave
15 core chains of 770 or 771 flops and one fabric chain of 367.

Placement missed setup by 102 ps in functional mode at the slow corner, on
74 endpoints. The worst paths end at the window macros' address and write
data pins:

::

   Startpoint: u_flow_counters.record_value[1][38]
   Endpoint: u_front.g_bank[7].u_bank.u_macro.u_macro
     442.9 v _050675_/Y (AND2x4)          admit_ok, after about 12 levels
     764.0 v _051200_/Y (OR3x1)           stall, across the die
     967.4 v u_macro/addr_in[7]            required 865.0, slack -102.4

The admit decision of the flow counters (south-east corner) was about 12
gate levels deep on registered state. It then stalls the splitter, which
stalls the front end, whose stall selects each window bank's address along
the north edge. The same netlist placed without the channel fences (r02)
missed by 27 ps only, because the placer then pulls the bank logic towards
the centre; the fences hold the bank registers in the channels as the plan
asks.

Fix taken: the admit decision is now computed one cycle early and registered
in the counters, so that it leaves a flop and the stall starts about 350 ps
earlier. The fences stay.

==================  =========  ========  =========
figure              r01        r02       limit
==================  =========  ========  =========
WNS (ps)            -102.4     -26.9     -47 (5%)
TNS (ps)            -1,595.5   -83
failing endpoints   74         \-
utilization         49.4%      \-        46% start
==================  =========  ========  =========

Not run: clock tree, routing, fast corner, shift-mode timing (its constraints
were checked only).

The floorplan and scan check was seen to fail on a bad input: a copy of the
placed DEF with window bank 0 turned to R180 and ``seg3_data[5]`` moved to
the west edge gave two faults and exit code 1. The constraint check failed on
a copy of the functional constraints that names a port that does not exist.
