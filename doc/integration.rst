Integration notes
=================

``par`` is placed in the NIC as a hard macro, one instance for each 400G
transmit pipe. This page describes the block as the chip sees it: its outline
and pins, its supplies, its clocks and resets, its test ports and the views
that you get with it. Two layouts are handed off: the closed layout, run r20
(commit 27b94fd), and the changed layout e01, which adds the window generation
check as an ECO on r20 with the same outline, pins and macros. Both are signed
off (SIGNOFF PASS of ``signoff/par.toml`` on r20 and of
``signoff/par_eco.toml`` on e01). The figures come from r20 unless a row says
otherwise; where e01 differs, both are given.

Outline and pins
----------------

The block is 283.824 um wide and 187.920 um tall (53,336 um2), with its
origin at the lower left corner. The core is inset by 2.16 um on every side.
Signal pins stand on the die edge:

=======  =====  =====  ================================================================
edge     layer  pins   ports
=======  =====  =====  ================================================================
west     M4     163    descriptor (``desc_*``) and release (``rel_*``)
east     M4     1,108  eight segment ports (``seg0_*`` at the north end to ``seg7_*``)
                       and two completion ports (``cpl0_*``, ``cpl1_*``) at the south end
north    M5     94     AHB-Lite slave, ``fabric_clk`` and ``fabric_rst_n`` at the west
                       end; ``core_clk`` and ``core_rst_n`` at the centre
south    M5     34     ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``
=======  =====  =====  ================================================================

Route to the pins from outside the block on their own layers. The block
uses M1 to M7 everywhere inside its outline, and the LEF abstract blocks those
layers over the whole die, so the chip's signal wires must not cross the block
below M8.

Keep-outs: the block's cells and rails stay inside its core, 2.16 um from
every edge, so the chip's own cells may stand up to the outline. Leave the
chip's routing room in front of the east edge, where the 1,108 segment and
completion pins stand on M4, and in front of the west edge
(163 pins on M4). The block draws nothing above M7, and M8 and M9 over it
belong to the chip's power grid.

Supplies
--------

``VDD`` and ``VSS`` are the M7 straps of the block's grid, 26 shapes each,
which are the supply pins of the LEF abstract. The chip's M8 and M9 grid must
land on them with vias down to M7; the block has no wire above M7. Inside the
block, M5 and M6 straps cover the core and feed the M1 and M2 rails and the
macros' M4 supply bars.

The block's own static drop, measured from its M7 pins at the workload's
power (129.4 mW at TT), is 1.66% on ``VDD`` and 1.74% on ``VSS``, against the
block's budget of 3%; e01 gives 129.4 mW and 1.74% as well. Add it to the chip grid's own drop. Both figures rest
on the SRAM macros' power as their views and the plan state it, so they are
estimates.

Clocks and port timing
----------------------

``core_clk`` runs at 1.06 GHz (943 ps) and ``fabric_clk`` at 500 MHz; they
are asynchronous to each other, and every crossing between them is inside the
block. Each clock has its own tree. The port budgets in *Interface*, section
Port timing, count from the mean arrival of the clock at the registers, not
from the clock pin, so the chip must account for that arrival when it
balances its own clocks against the block:

==============  ==========  ==========  ==========
clock           SS          TT          FF
==============  ==========  ==========  ==========
``core_clk``    337 ps      243 ps      190 ps
``fabric_clk``  132 ps      95 ps       75 ps
==============  ==========  ==========  ==========

These are the mean arrivals that sign-off counted from in r20. The ECO did not
touch the trees, and e01's sign-off counted from the same arrivals (337.0,
242.8 and 189.8 ps for ``core_clk``; 132.4, 95.5 and 74.6 ps for
``fabric_clk``). The registers at the ports stand within 26.5 ps of the mean
at SS (26.6 ps in e01). The macros hang on the register tree and are clocked
up to 55 ps after the mean at SS. Setup slack is +17.9 ps in r20 and +10.4 ps
in e01 (SS), and hold slack +13.4 and +9.7 ps (FF).

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asynchronous, active low, and each is
synchronized inside the block in its own domain and in the other one. A core
reset clears every table valid bit and counter with a walk of 256 core cycles,
during which ``desc_ready`` and the completion readies stay low and every AHB
access to a core address gets an ERROR response. A core reset abandons the
chunks inside the block, so apply it together with the reset of transport and
the collective engine, or only when they are idle. A fabric reset clears the
AHB slave alone, and ``ahb_hreadyout`` is high while it is asserted.
*Interface*, section Resets, gives the full rules.

Window generation
-----------------

In the closed block (r20), descriptor bits [127:120] are reserved: the engine
must send zero, and any other value rejects the chunk with code 10. In the
changed block (e01), these bits carry the window generation that the engine
fills in. The block compares it with the generation of every window that the
chunk touches, and a mismatch rejects the chunk with code 12 and issues none
of its segments (*Interface*, section Window generation check). The engine
must therefore send the generation that it last wrote into each window entry;
a zero is a generation like any other. Code 10 is retired in e01. The pins,
outline, supplies, clocks and resets of the two layouts are the same, so the
chip can take either view set without other change.

Test
----

The block has 16 scan chains of at most 790 flops, shifted at 10 ns by both
clock ports. Hold ``test_mode`` and ``scan_en`` low in functional operation.
``scan_out`` is gated by ``test_mode``, so it is low in functional operation.
In test mode the reset pins bypass their synchronizers. The
scan chains invert, because the kit's scan flop has only an inverted output;
the chain lengths and polarities are read from the netlist.

Views
-----

``make views`` writes the hand-off views of the closed layout into
``build/par/views/``, those of the changed layout into
``build/par_eco/views/`` and those of the power-recovered layout into
``build/par_lp/views/`` (``make gds eco-layout lp-gds`` first). Each set holds
the same files, and the views and the corners that they serve are:

===================  ==============================================================
view                 use
===================  ==============================================================
``par.gds``          the block's layout; the SRAM macros are empty cells, to be
                     replaced by the memory vendor's layouts
``par.lef``          placement and routing of the chip: pins, M1 to M7 blocked,
                     supplies on M7
``par.v``            the netlist, without fill cells, for the chip's simulation
                     and equivalence
``par_ss.lib``       setup at the chip's slow corner (functional mode)
``par_ff.lib``       hold at the fast corner (functional mode)
``par_tt.lib``       power and typical timing
``par_CORNER.spef``  the block's parasitics for flat timing of the chip; the kit
                     has one set of extraction rules, so the three are the same
``par_func.sdc``,    the block's constraints in functional and scan shift mode,
``par_shift.sdc``    with the port budgets' reference registers written out
===================  ==============================================================

Each timing model was written in a session that loaded its corner alone, and
without drivers on the input ports, so give the ports the chip's drivers. The
models carry the macros' typical-only timing under a 10% derate, so every
arc that passes an SRAM is an estimate. ``make check-views`` compares the
pins of the LEF, each model and the netlist, and fails on any difference;
every set passes it with 1,399 signal pins and the two supply pins. ``make
check-lp-pins`` compares the power-recovered layout's LEF with the changed
layout's, size and pin shapes included, and fails on any difference.

Power-recovered layout
----------------------

``par_lp`` is the changed design laid out afresh for power, with e01's
outline, pins and pin order, so that it drops into e01's place from the same
abstract. Release 1.1's layout is r67, and release 1.2's is r90, which adds
the admit bound: a chunk waits while its flow's count is at 0xFBFFFF or
above (*Interface*, section Completion and release ports). Its views in
``build/par_lp/views/`` are the hand-off. Its ports, port budgets and
supplies are those of e01, and its function is e01's with the admit bound.
With e01 and r67, which compare with ``LIMIT`` alone, keep ``LIMIT`` at
0xFBFFFF or below.
What changes for the chip:

=================================  ===============  ===============
figure (whole sign-off runs)       e01              ``par_lp``, r90
=================================  ===============  ===============
power, workload at TT              129.4 mW         123.53 mW
core_clk mean arrival, SS          337 ps           294 ps
core_clk mean arrival, TT          243 ps           214 ps
core_clk mean arrival, FF          190 ps           168 ps
port registers from the mean, SS   26.6 ps          45.6 ps
=================================  ===============  ===============

The port budgets count from the mean arrival, so the chip's timing of the
block's ports follows the new arrivals in the views' models and constraints.

Spare cells
^^^^^^^^^^^

``par_lp`` holds 54 clusters of spare cells for a metal-only change, each with
the 11 cells that the *Implementation plan* lists in section Spare cells,
named ``<cluster>_<cell>`` (``spare_2_3_nand2``, for example), with the tie net
``<cluster>_tie``. The flip-flop's clock pin is on ``core_clk``. The position
is the lower left corner of the cluster's row of cells, from the die origin,
and the region is the fenced region that the cluster stands in. The table is
generated from r90's final DEF by ``scripts/spare_table.py``.

=========  =======  =======  ===============  =====
cluster    x (um)   y (um)   region           cells
=========  =======  =======  ===============  =====
spare_0_0  15.984   17.280   west_release     11
spare_0_1  46.710   17.010                    11
spare_0_2  78.084   17.010                    11
spare_0_3  103.032  17.010                    11
spare_0_4  134.460  17.010                    11
spare_0_5  171.180  17.010                    11
spare_0_6  202.122  17.010                    11
spare_0_7  229.824  17.010                    11
spare_0_8  264.384  17.280                    11
spare_1_0  15.984   47.520   west_release     11
spare_1_1  47.034   50.760                    11
spare_1_2  78.084   47.790                    11
spare_1_3  109.134  47.790                    11
spare_1_4  140.184  47.790                    11
spare_1_5  171.234  47.520                    11
spare_1_6  202.176  47.520                    11
spare_1_7  233.334  47.790                    11
spare_1_8  264.384  47.790                    11
spare_2_0  15.930   78.570   west_descriptor  11
spare_2_1  46.926   78.300                    11
spare_2_2  77.706   78.300                    11
spare_2_3  109.080  78.300                    11
spare_2_4  140.130  78.300                    11
spare_2_5  171.018  78.300                    11
spare_2_6  202.284  78.570                    11
spare_2_7  233.172  78.300                    11
spare_2_8  264.276  78.300                    11
spare_3_0  15.984   109.080  west_descriptor  11
spare_3_1  46.980   108.810  window_channel0  11
spare_3_2  78.084   109.080                   11
spare_3_3  109.134  109.080  window_channel1  11
spare_3_4  140.022  108.810                   11
spare_3_5  171.234  108.810  window_channel2  11
spare_3_6  202.284  109.080                   11
spare_3_7  233.334  108.810  window_channel3  11
spare_3_8  264.384  109.080                   11
spare_4_0  15.984   139.590  west_descriptor  11
spare_4_1  47.034   139.590  window_channel0  11
spare_4_2  78.084   139.590                   11
spare_4_3  109.134  139.590  window_channel1  11
spare_4_4  140.184  139.590                   11
spare_4_5  171.234  139.320  window_channel2  11
spare_4_6  202.284  139.320                   11
spare_4_7  233.334  139.320  window_channel3  11
spare_4_8  264.384  139.320                   11
spare_5_0  15.984   170.100  west_ahb         11
spare_5_1  47.034   170.370  window_channel0  11
spare_5_2  78.084   170.370                   11
spare_5_3  109.134  170.370  window_channel1  11
spare_5_4  140.184  170.370                   11
spare_5_5  171.234  170.370  window_channel2  11
spare_5_6  202.284  170.370                   11
spare_5_7  233.334  170.370  window_channel3  11
spare_5_8  264.384  170.370                   11
=========  =======  =======  ===============  =====
