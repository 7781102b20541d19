Runs r89 and r90: the admit bound laid into par_lp
===================================================

The changed design admits a chunk only while its flow's count is below
``LIMIT`` and below 0xFBFFFF, so that no admit takes a count past
``2^24 - 1`` (*Interface*, section Completion and release ports;
*Implementation plan*, section Late change: admit bound). The power-recovered
layout ``par_lp`` carries the change from r90 on. r67, the layout of release
1.1, and the layouts of release 1.0 (r20, e01) compare with ``LIMIT`` alone.

The bench's admit bound run
---------------------------

The ``admit_bound`` run (``make lp-check-admit-bound``, the four-state
simulator on the RTL) sends 64 chunks of ``2^18`` segments on flow 600 with
``LIMIT`` at its reset value and completions held back. On the patched copy
of the changed design without the bound (``make check-admit-bound
'LP_RTL_FILES=$(ECO_RTL_FILES)'``) it failed with 6 errors: 16,777,216
segments issued before the chunk held (64 chunks, against 63 x ``2^18`` =
16,515,072), an unexpected drain release after every segment but one was
completed, the held chunk's segments missing, a drain release with one
segment outstanding, the underflow release lost and ``STATUS[1]`` set. On
r67's final netlist (``make lp-check-admit-bound-netlist`` with r67's
``final.v``, 7 min 50 s on four threads) it failed with the same six errors,
so the layout of release 1.1 carries the fault. With the bound it passes on
the RTL (about 10 s) and on r90's final netlist.

The reference model's checks gained two cases of the bound (the 64th chunk
held at ``63 x 2^18`` with ``LIMIT`` at its reset value, and a ``LIMIT``
below the bound compared as written and read back as written).

Runs
----

Both runs go from synthesis of the patched copy ``build/par_lp_rtl/`` to GDS
(``make lp-gds``) with r67's settings, at eight threads. Synthesis gives
51,304 cells, 12,234 of them registers (r67: 51,353 and 12,210), and misses
its own estimate of the clock by 43 ps (r67: 30 ps). The 24 registers of
``u_config.admit_limit`` are the only new ones, but the cell mix changed
across the design (2,479 cells of other types by count against r67's
netlist). A synthesis guided by r67's record of choices
(``tools/synth_like.tcl``, which gives r67's netlist byte for byte from the
design without the bound) built 159 of 167 operators as recorded and gave
r89's netlist byte for byte, so the record does not keep the rest of r67's
structure, and it was not used. Overflow is counted as in
``r84_overflow.rst``; every overflowing edge had free tracks, and detailed
routing ended with no violation in both runs.

=====================================  ===================  ===================  ===================
figure                                 r67                  r89                  r90
=====================================  ===================  ===================  ===================
west_ahb group after the floorplan     1,027 cells          1,014                968
first global route, overflow           2 tracks             7                    6
global route stage's end, overflow     1                    2                    5
route stage's fresh route, overflow    1                    5                    9
first route wirelength                 1,130,480 um         1,139,381            1,068,908
worst setup after the clock tree       -37.7 ps             -181.8               0.0
worst setup at the global route end    0.0 ps               -88.8                0.0
routed, before repair (layout's view)  +11.8 ps, 11 pins    -62.8 ps, 177 pins   +16.1 ps, 2 pins
final, layout's own view               0.0 ps               -4.4 ps, 9 pins      0.0 ps
sign-off setup, SS                     +10.9 ps             -14.5 ps             see below
sign-off slew, pins over 227 ps        0                    7 (worst 312 ps)     see below
=====================================  ===================  ===================  ===================

r89
    The flow as it stood. The worst paths after the clock tree ran from
    ``seg7_ready`` to the enables of port 7's queue clock gates at the east
    edge: the signal went 260 um west to an AND gate in the AHB region, at
    x = 24.5 um, and back. That gate, ``seg7_valid``'s output gate, and
    ``seg2_valid``'s had joined the group ``west_ahb``: one input comes from
    the AHB unit's ``core_ready`` register, the other from ungrouped logic,
    and the glue rule counted the east output pin as nothing. The same rule
    had put ``seg2_valid``'s gate and gates of ``test_mode`` into the group
    in r67 too, where it cost no slack. The repair rounds ended with 4.4 ps
    of setup missing and nine pins over the slew limit in the layout's own
    view. Sign-off (slack, electrical and power checks only): setup
    -14.5 ps at SS from ``seg7_ready`` to ``clockgate$_1073/ENA``, 17 of
    27,759 endpoints missing by 168 ps in all, and 7 pins over the slew
    limit at SS.

r90 (``GLUE_PORT_SIDE=1``)
    The glue rule counts a port as the region at its pin where that is a
    growing group, and as outside elsewhere (``flow/group_glue.tcl``), so a
    gate at a pin on another edge stays out. Only ``fabric_rst_n``'s gates,
    whose pin stands at the AHB region, still join it among the gates at
    non-AHB ports; 968 cells joined ``west_ahb``. The switch is in the
    floorplan stage's hash and is set for ``par_lp`` alone, so r20 and e01
    rebuild as before. Setup was met from the clock tree on, the routed
    layout kept 16.1 ps before its repair, and the final layout met every
    limit in the layout's own view. The global routing overflow is worse than
    r67's (6, 5 and 9 tracks) and stays open (``tb/pending``).
