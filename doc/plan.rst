Peer address resolver
=====================

The peer address resolver ``par`` turns all-reduce chunk descriptors from the
collective engine into transport segments. For each chunk it looks up the
communicator and the destination rank's memory windows, cuts the chunk at
window and page boundaries, gives each segment a path by weighted round robin,
and hands the segments to transport on eight per-path ports. It counts the
outstanding segments of every flow and tells the engine when a flow has
drained.

The 800 Gb/s NIC holds two instances, one for each 400G transmit pipe. The
block is one flat ASAP7 level placed by the NIC as a hard macro. It runs at
1.06 GHz (``core_clk``, 943 ps), takes table loads over an AHB-Lite slave on a
500 MHz fabric clock, and holds 17 SRAM macros and about 48,000 cells at a
split fan-out of 4 (47,440 cells in the first synthesis).

This page is the specification and the implementation plan. You find the
ports, the bit formats, the register map and the outcome of colliding requests
in *Interface*, and the module boundaries and unit interfaces in *Units and
their interfaces*.

Data flow
---------

A descriptor enters on the west edge. Its communicator addresses the context
table and its flow addresses the path weights. The context gives the base of
the communicator's windows, so the block can compute the chunk's window
indices and read every touched window in one pass. The splitter cuts the chunk
into segments, up to ``SPLIT_FANOUT`` (F) a cycle, and the segments cross a
crossbar into eight port queues on the east edge. Transport returns
completions on two ports at the south end of the east edge. The counters turn
them into releases, which leave on the west edge.

The block holds these memories:

=====================  ======================  =====  ===========================  ======================
table                  macro                   count  contents                     entry ``x`` sits in
=====================  ======================  =====  ===========================  ======================
communicator context   ``fakeram_256x64``      1      256 contexts of 64 bits      row ``x``
path weights           ``fakeram_256x64``      4      1,024 flows, 8 weights each  macro ``x[9:8]``,
                                                                                   row ``x[7:0]``
window table           ``fakeram_256x128``     8      2,048 windows of 128 bits    bank ``x[2:0]``,
                                                                                   row ``x[10:3]``
flow counters          ``fakeregfile_128x64``  4      1,024 words of 32 bits       bank ``x[1:0]``,
                                                                                   row ``x[8:2]``,
                                                                                   half ``x[9]``
=====================  ======================  =====  ===========================  ======================

Eight consecutive windows sit in eight different banks, so the up to eight
windows of one chunk never meet in one bank. The window, context and weight
macros are single-port and have no write mask. The counter macros have one read
and one write port and a bit write mask.

Formats
-------

The bit positions of the descriptor, the three tables, the segment, the
completion and the release are given in *Interface*, section Formats. One
format is internal. Each flow's counter word holds its count of outstanding
segments and its round-robin position:

=======  =============  ===================================================
bits     field          use
=======  =============  ===================================================
[23:0]   count          segments admitted and not yet completed
[31:24]  position       calendar slot of the flow's next segment
=======  =============  ===================================================

Half 0 of a counter row is macro bits [31:0] and half 1 is bits [63:32]. A
write of one flow uses the write mask to leave the other half unchanged. The
clearing walk after a core reset sets every word to zero.

Resolution
----------

The context gives the window-table base, the rank count, the windows per rank
as a power of two (``wpr``), the window span as a power of two and the remote
page size (4 KB, 64 KB or 2 MB). Window boundaries fall at multiples of the
span and page boundaries at multiples of the page size, so every cut falls at a
multiple of the grain ``G = min(span, page size)``.

For a chunk with ``last = offset + length - 1`` (57 bits):

* the first and last windows in rank space are ``w0 = offset >> span_log2``
  and ``w1 = last >> span_log2``,
* window ``k`` of the rank is global window ``base + (rank << wpr) + k``,
  computed without wrap,
* the segment count is ``n = (last >> log2 G) - (offset >> log2 G) + 1``.

Segment ``j`` (``0 <= j < n``) starts at rank-space offset ``s_j``, which is
``offset`` for ``j = 0`` and ``((offset >> log2 G) + j) << log2 G`` otherwise.
It ends at ``min(s_(j+1), offset + length)``. Its window is
``s_j >> span_log2``, and its remote address is that window's base plus
``s_j mod span``, a 48-bit add that wraps. The key, device ID and generation
come from its window and the flow from the descriptor. The first segment has
its first flag set and segment ``n - 1`` its last flag.

Every touched window is checked before any segment of the chunk is issued. A
chunk that fails gets exactly one error release with the first code that
applies in this table, no segment and no counter change:

====  ===============================================================================
code  the chunk is rejected when
====  ===============================================================================
1     the context is invalid: valid bit 0, span log2 below 12 or above 47, or page
      code 3
2     the length is zero
3     the rank is not below the rank count
4     the chunk runs past the rank's windows (``w1 >= 2^wpr``)
5     the chunk touches more than eight windows (``w1 - w0 >= 8``)
6     the index of the last window is 2,048 or more
7     no path is left (the weights under the path mask sum to zero)
8     a touched window is invalid
9     a touched window is shorter than the part of the chunk that it holds
10    the reserved byte is not zero
====  ===============================================================================

For code 9, window ``k`` must reach ``(last mod span) + 1`` bytes when
``k = w1`` and the whole span otherwise, compared at full width. Code 11 comes
only from the counters (a completion underflow). The reserved byte travels with
the chunk to the window checks so that a later change can compare it with the
window generation in the same stage. That change replaces code 10 with code 12
(section Late change: window generation check).

Path choice
-----------

Every flow follows its own weights, and no path state is shared between flows.
The position in the flow's counter word is read with the count. When a chunk
of ``n`` segments is admitted, segment ``j`` takes calendar slot
``q = (position + j) mod 256`` and the position advances by ``n``.

The slot is spread over the 256-entry calendar as ``h = bit-reverse8(q)``.
With ``T`` the sum of the weights under the path mask (a cleared mask bit
zeroes that path's weight) and ``C(p)`` the sum of the masked weights of the
paths below ``p``, the segment takes the path ``p`` with
``C(p) <= (h * T) >> 8 < C(p) + w(p)``.

Because 256 consecutive slots give every value of ``h`` once, path ``p``
receives ``256 w(p) / T`` of a flow's 256 consecutive segments to within one.
With equal weights on 2, 4 or 8 paths under the mask, any 2, 4 or 8
consecutive segments of a flow take different paths.

Splitter and lanes
------------------

A chunk of ``n`` segments leaves the splitter as ``ceil(n / F)`` groups of up
to F consecutive segments, one group a cycle, and stays in stage 5 while its
groups are produced. The held bank registers feed every group, and the earlier
stages stall behind the chunk. A rejected chunk yields a single group with no
lanes and its error code. A chunk of more than F segments that the window
checks reject (codes 8 to 10) leaves stage 5 one cycle after its reject group,
because the check result comes too late in the cycle for the stall signal.

A stalled stage never reads its macro again. Each window bank and the context
and weight lookup keep the macro output of a stalled stage in a hold register
(about 1,150 flops in all), so the macros stay free for configuration accesses
while the pipeline is stalled.

There are F lanes. Each lane has two slots: the stage 7 register (A) and the
lane register (B). The path is computed between A and B. Lane ``i`` moves from
A into B when its B slot is empty or issues in that cycle, and A takes the next
admitted group once every lane has moved.

The lanes of one group can therefore reach B in different cycles, and the time
at which a lane was loaded is not its segment order. The grant follows segment
order instead. An F x F matrix records which of two B lanes holds the earlier
segment. Each B lane carries a flag that it came from the group now in A, and
the paths of the lanes still waiting in A are held in flops. Each cycle, every
path grants at most one B lane, if its port has a credit: the lane with the
earliest segment for that path, and only when no earlier segment of the group
in A waits for the same path. A lane whose path repeats an earlier lane's
path, or whose port has no credit, waits alone while the others issue.

Segments for one path are thus granted in segment order, and chunks follow
each other in order because A takes a new group only when every lane of the
previous one is in B. The segments of one flow leave a port in segment order,
and a waiting segment is never overtaken by a newer one for its path. The
order across ports is free.

Crossbar and port queues
------------------------

The crossbar is the F lane registers broadcast down the east strip, with an
F-to-1 select in front of each port queue. Each queue has three entries. Its
head is the output register that drives ``segN_data`` and ``segN_valid``, and
``segN_ready`` loads that register in the same cycle, so a segment leaves on
every edge at which valid and ready are both high.

The lanes see a port's room as credits. Each port starts with three. A grant
takes one, and one comes back a cycle after each transfer at the pins, from a
flopped copy of ``segN_valid & segN_ready``. A returned credit can be granted
in the cycle in which it arrives, so a credit is away for two cycles:

=====  ==============================================================
cycle  event
=====  ==============================================================
t      grant, crossbar select and queue write (credit taken)
t+1    segment at the pins, transferred at the closing edge
t+2    flopped transfer returns the credit, which can be granted again
=====  ==============================================================

A port that takes one segment a cycle therefore needs two credits, and the
third is spare. The queue holds three entries so that every credit has a
place.

Flow counters
-------------

Each counter bank runs a read, register, add-and-write pipeline with bypass
from its two most recent writes, so one flow's counter takes an update in
every cycle. A chunk's counter read is issued when the chunk moves from stage 4
to stage 5 and always gets its bank in that cycle.

A bank does one read-modify-write of one row per cycle, and that write merges
every update to the row in the cycle: the admit of a chunk (count and position
grow by ``n``) and the completion at the head of each completion queue for that
row (count falls by ``k0`` and ``k1``). A streaming flow therefore takes its
own completions in the same writes as its admits. Completions for other rows of
a busy bank wait in their queue, four entries a port, and ``cplN_ready`` falls
when the queue is full.

When the two queue heads need different rows of one bank, a head that has
waited 16 cycles goes first, and otherwise the ports take turns. A chunk's
counter read on the bank's read port cancels a completion's read in that cycle.
A completion served in cycle ``c`` writes the counter in cycle ``c+2``, and its
release is on ``rel_valid`` in cycle ``c+5``.

The exact result for a flow is ``old + n - k0 - k1``, and the write clamps it
to the range 0 to ``2^24 - 1`` in one step:

* If the result is below zero, the count becomes zero, the sticky underflow
  bit and the underflow flow are recorded in the status registers, and an error
  release with code 11 is queued unless ``old + n`` was zero.
* If the result is exactly zero and a completion with a nonzero count took
  part, a drain release is queued.

When both ports complete the same flow in one cycle, at most one release is
queued.
The engine therefore learns every drain, also of a flow that was overshot.

Admit and snoop
^^^^^^^^^^^^^^^

A chunk is admitted when its flow's held count is below the ``LIMIT`` register
and no completion is owed the bank. A chunk larger than the limit is still
admitted from an empty flow. A chunk whose flow is at or above the limit holds
in stage 6. While it holds, completions keep their bank access, and every stage
that holds a counter value, from its read until its admit, takes each update to
its row in the cycle in which the bank takes it. No held value can go stale,
and a held chunk cannot block the completions that it waits for. ``LIMIT``
resets to its largest value, ``0xFFFFFF``. The changed design also holds a chunk whose
flow's count is at 0xFBFFFF or above, so that no admit takes a count past
``2^24 - 1`` (section Late change: admit bound).

Starvation guard
^^^^^^^^^^^^^^^^

A flow that streams chunks into one bank would otherwise keep that bank busy in
every cycle. A completion at the head of a queue that has waited 16 cycles for
its bank holds every admit into that bank until it is served. Admits into a
busy bank therefore cannot hold back another flow's completion, and with it
that flow's release, without limit.

Releases
^^^^^^^^

The release queue holds eight entries. It takes up to three a cycle, in the
order of the release caused by port 0's completion, the one caused by port 1's
completion and the one of a rejected chunk, and it sends one a cycle on
``rel_valid``. The engine takes every release, so the port has no ready. When
fewer than three entries are free, counting those on their way through the
counter pipeline, the queue stops completion service and holds a rejected
chunk in stage 6. An entry on its way is counted for every completion served in
the last three cycles, whether it makes a release or not, so with both ports
busy on different banks and the queue empty, the ports take about three
completions every two cycles.

Configuration
-------------

Tables are loaded and read over the AHB-Lite slave. Configuration accesses do
not travel with chunks. Each table macro has a port arbiter in which a chunk
read has priority, and a pending configuration access takes the first cycle in
which its macro is free. For every eight cycles that an access waits, the core
configuration logic holds ``desc_ready`` low for one cycle, and the bubble
frees each macro in turn. A chunk that read an entry before a write uses the
old entry, and one that reads it afterwards uses the new one.

The slave collects a whole table entry in a staging register and sends one
write when the entry's last word is written, because the single-port macros
have no write mask. The slave answers a staged word itself, and every other
access waits for the core, so its OKAY means that the core has acted. A read
fetches the whole entry and returns the addressed word. ``LIMIT`` and
``STATUS`` are registers of the core configuration logic and never pass through
a macro port, so a held chunk cannot block a write that would release it.

Pipeline and latency
--------------------

The stage numbering, the work of each cycle and the unit that does it are
given in *Units and their interfaces*, section Pipeline. A register loaded at
the ``k``-th edge after the accepting edge ``E0`` is a stage ``k`` register,
and the floorplan places the stages along the data flow:

======  =======================================================  ==================
stage   registers                                                placed
======  =======================================================  ==================
0       descriptor skid buffer, ``desc_ready``                   west edge
1, 2    context and weight addresses, then their read data       south-west row
3       window indices, ``n``, ``G``, bank address flops         centre, channels
4       banks read                                               north row
5       bank read registers, counter read                        channels
6       window checks, bank select into the lanes                below the banks
7       admit, remote address, position                          centre
8       path choice, lane registers                              centre to east
9       grant, crossbar, port queue heads                        east strip
======  =======================================================  ==================

On an idle block the output registers are loaded at ``E9`` and transport
samples the first ``segN_valid`` at ``E10``, so ``latency_cycles`` is 10
against the limit of 11.

A chunk of at most F segments leaves the splitter in one cycle, so the block
accepts one such chunk a cycle and issues up to F segments a cycle. A longer
chunk takes ``ceil(n / F)`` cycles. ``SPLIT_FANOUT`` can be built from 3 to 6
and moves the area most, and the segment rate scales with it. It is built at 4.
The first synthesis gave 47,440 cells at F = 4, the value nearest to 48,000
cells, and 4 is also the largest value that fits the scan chains (section Scan
and clock gating).

Clocks, resets and crossings
----------------------------

======================  ===========  ==========  ======================================
clock                   functional   scan shift  use
======================  ===========  ==========  ======================================
``core_clk``            943 ps       10 ns       everything but the AHB slave
``fabric_clk``          2.0 ns       10 ns       AHB slave and its side of the crossing
======================  ===========  ==========  ======================================

The two clocks are asynchronous. Setup uncertainty is 28 ps and hold
uncertainty 8 ps in both modes. Setup and hold are met at SS (0.63 V, 100 C)
with 5% OCV, and hold also at FF.

Every flop has a synchronous reset or none, because the kit's scan flops have
no asynchronous reset, and only control state is reset. ``core_rst_n`` and
``fabric_rst_n`` are asynchronous inputs. Each is synchronized by two flops in
its own domain and in the other one. In test mode the synchronized resets are
bypassed by the reset pins.

A core reset clears the core state and starts a clearing walk of 256 cycles
that zeroes every context entry, every window entry and every counter word.
``desc_ready`` and ``cplN_ready`` stay low, and ``segN_valid`` and
``rel_valid`` stay low, until the walk ends. The weights are not cleared. A
core reset abandons the chunks in the block, so the NIC must reset transport
and the collective engine with it or apply it only when they are idle.
Completions for segments issued before a core reset are not supported.

A fabric reset clears the AHB slave and its side of the crossing. The core
side completes or drops the access that it holds as a whole. While
``fabric_rst_n`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` low as
AHB-Lite requires. Both are gated directly by the reset pin (the registered
``ahb_hreadyout`` OR NOT ``fabric_rst_n``, the registered ``ahb_hresp`` AND
``fabric_rst_n``), and the functional constraints bound this path to one
fabric period.
The slave captures each address phase in flops without reset and inserts wait
states in the data phase of a transfer taken before its synchronized reset has
ended, so a transfer in the first cycle after ``fabric_rst_n`` rises is
served.

Every mapped AHB address gets an ERROR response during a core reset and the
walk. The slave sees the core reset through its own synchronizer, so ERROR
starts two or three fabric cycles after ``core_rst_n`` falls, and a staged
table word written in that window gets OKAY.

The configuration crossing is a four-phase request and acknowledge pair
through two-flop synchronizers. The request data is held stable while the
request is up, and the response data while the acknowledge is up, so these
paths are qualified rather than synchronized. Both sides clear the crossing on
either reset. The synchronizer inputs and the qualified data are bounded with
``set_max_delay`` of one core period (0.943 ns), which keeps their skew below
one cycle of the faster clock.

Scan and clock gating
---------------------

The block has full scan with sixteen chains of at most 800 flops, which never
mix the two clock domains. The first synthesis and placement run has 11,925
flops. The core's 11,558 fill fifteen chains of 770 or 771 flops, and the
fabric domain's 367 take the sixteenth chain (``scan_in[15]``). Fifteen chains
hold at most 12,000 core flops, so F = 4 is the largest split fan-out that
fits, because F = 5 needs about 12,100. The chains are stitched by location
after global placement, and ``scan_out`` is tied low in the RTL until then. In
shift mode ``scan_en`` is 1 and both clocks run at 10 ns.

Clock gating is used throughout for register groups with a load enable (stage
registers that stall, bank read registers, lanes and queue entries). SRAMs,
clock gates and synchronizers sit behind wrapper modules. The clock gate wraps
the kit's ICG cell with its test enable tied to ``scan_en``, so every flop
shifts in scan mode. Synthesis also infers clock gates (1,280 in the first
run) with their test enable tied low, and the scan step joins it to
``scan_en``.

Floorplan
---------

The outline is a rectangle 1.5 wide by 1 tall at a starting utilization of
46%, which is low because the crossbar is bound by wiring. The outline is fixed
at RTL freeze. Signals route on M1 to M7, and M8 and M9 carry the chip's power
grid.

Die and core
^^^^^^^^^^^^

The utilization counts the standard cells and the macros over the core area:

::

    A_core = (A_cells + 15,871 um2) / 0.46

The macro area is 8 x (16.72 x 84.0) + 5 x (16.72 x 42.0) + 4 x (8.36 x 33.6)
= 11,236 + 3,511 + 1,124 = 15,871 um2. The die is ``W = 1.5 H`` and the core
is inset from it by a margin ``m`` on every side, so
``(W - 2m)(H - 2m) = A_core``. The margin ``m = 2.16 um`` leaves room for the
pins' access and the ends of the rails, and it keeps the core on a grid of
2.16 um, which is a whole number of rows (0.27 um) and of M4 tracks
(0.048 um).

The cell area comes from the first synthesis and placement run: 47,440 cells
at ``SPLIT_FANOUT`` = 4, of which 11,925 are registers and 1,280 inferred clock
gates, with a standard-cell area of 7,210 um2 before the scan flops are swapped
in. This gives:

=====================  ===========================================  ====================
item                   formula                                      first run
=====================  ===========================================  ====================
core area              (7,210 + 15,871) / 0.46                      50,176 um2
die                    solve ``(1.5H - 4.32)(H - 4.32) = A``        279.7 x 186.5 um
core                   ``H - 4.32`` and ``A`` over it, snapped      276.48 x 181.44 um
die, snapped           core and 2.16 um on each side                280.80 x 185.76 um
=====================  ===========================================  ====================

The core height is snapped to 2.16 um and its width to 0.432 um (eight sites).
The snapped core is 50,165 um2, at 46.0% utilization. The outline is fixed at
RTL freeze.

RTL freeze and the fixed outline
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The RTL is frozen at commit 54c2ad7. Later changes to it go through the ECO
flow on the closed layout and leave the outline as it is. The outline is
derived from that RTL's synthesis by the same formulas:

=====================  ===========================================  ====================
item                   formula                                      RTL freeze
=====================  ===========================================  ====================
cells                  synthesis, ``SPLIT_FANOUT`` = 4              51,477
standard-cell area     synthesis, before the scan flops             7,735 um2
core area              (7,735 + 15,871) / 0.46                      51,317 um2
core                   ``H - 4.32`` and ``A`` over it, snapped      279.504 x 183.600 um
die                    core and 2.16 um on each side                283.824 x 187.920 um
utilization            cells and macros over the snapped core       46.0%
=====================  ===========================================  ====================

The floorplan script holds the die as fixed figures. It still prints the die
that the current netlist would give, and the floorplan check fails on any die
other than the fixed one.

The four counter register files are placed so that their pin stubs keep one
phase on the 0.144 um period of the M3 and M5 tracks: the stub's west edge at
0.112 um in the period for a mirrored macro and at 0.120 um for an unmirrored
one. Each macro moves east by less than one period from its planned slot. At
another phase the router left corner and end-of-line spacing faults between
the pin patches and the ends of the macro's M4 supply bars (run r08).

Placement
^^^^^^^^^

::

     north edge: AHB pins, fabric clock and reset at the west end, core clock and reset at the centre
    +---------+--------------------------------------------------------+--------+
    | AHB     | B0 |ch| B1   B2 |ch| B3   B4 |ch| B5   B6 |ch| B7      | seg0   |
    | slave,  | window banks, 84 um tall, read registers in the ch     | seg1   |
    | CDC     +--------------------------------------------------------+  ...   |
    |         |                                                        | port   |
    | desc    | window index   checks and       admit, path choice,    | queues |
    | skid    | and bank       bank select      lanes                  | and    |
    |         | addresses                                              | cross- |
    | release +--------------------------------+     +-----------------+ bar    |
    | queue   | CX |ch| W0   W1 |ch| W2   W3 |ch |     | K0|ch|K1 K2|ch|K3|  ...   |
    |         | context and weights, 42 um     |     | counters,       | seg7   |
    |         | tall                           |     | 34 um tall      | cpl0   |
    |         |                                |     | cpl queues      | cpl1   |
    +---------+--------------------------------+-----+-----------------+--------+
     south edge: scan and test pins

The eight window banks (16.72 x 84 um, every pin on one long side) stand along
the north edge in four pairs. The two banks of a pair are mirrored (R0 and MY)
so that their pins face one channel, which holds both banks' address flops and
read registers. The context macro and the four weight macros (16.72 x 42 um)
stand along the south edge at the west, in two pairs and one single, each
facing a channel. The four counter macros (8.36 x 33.6 um) stand along the
south edge at the east in two mirrored pairs, beside the completion pins, with
their pipelines at the channel mouths. Every macro is R0 or MY, flush with the
core edge, with a halo and a soft blockage over each channel mouth.

The port queues and output flops form a strip along the east edge, with
``seg0`` at the north end to ``seg7`` and the completion ports at the south
end. Placement density in the strip is held down for its 1,024 output wires.
The descriptor skid buffer and the release queue sit at the west edge beside
their pins.

The west column and the bank channels are fenced regions. Their units are
found by the registers' names, but synthesis flattens the design, so the gates
between a unit's registers and its pins have no unit name. The legalizer keeps
every cell that belongs to no region out of the fences, and in run r15 the AHB
slave's output inverters and decoders stood 60 to 100 um from their pins, below
bank 0, which cost the 2 ps of slew on ``ahb_hreadyout``. The floorplan script
therefore adds to a region's group every clock gate that drives only that
unit's registers. The three west column regions also take every gate whose
neighbours are all the unit's cells, ports or other such gates, up to four
levels of logic from the registers. Nets of more than 16 pins draw no gate in,
so that a bus or an enable tree that leaves the unit keeps its driver outside.
The bank channels take no gates, because there the first level of the bank
select joined the channel and the cycle 6 paths lost 120 ps at placement (run
r18). Buffers that repair adds later join the region of their loads, and a
buffer that drives an output port alone joins the region of its source at the
pin.

Channels
^^^^^^^^

Every signal pin of the three macros is on M4 along one long side: 267 pins at
0.288 um pitch on the 256x128, 139 at 0.288 um on the 256x64 and 210 at
0.144 um on the register file. Pin access is therefore easy (one pin every six
M4 tracks or more). The channel width is set by the wires that run along the
channel and leave through its mouth, on the vertical layers M3 (0.036 um
pitch), M5 (0.048 um) and M7 (0.064 um). These give 64 tracks per um, of which
half is taken as usable beside cell pins and power straps, so a channel
carries 32 wires per um of width.

================  ===========================================  =====  ============  =======
channel           wires through the mouth                      wires  width needed  planned
================  ===========================================  =====  ============  =======
window pair       2 x 128 read, 128 write (shared), 2 x 10     404    12.6 um       14 um
                  address and enables
context, weights  2 x 64 read, 64 write (shared), 2 x 10       212    6.6 um        8 um
pair
single weight     64 read, 64 write, 10                        138    4.3 um        6 um
counter pair      2 x (64 read, 64 write, 14 address,          292    9.1 um        10 um
                  2 enables, 2 write-mask halves)
================  ===========================================  =====  ============  =======

The planned widths leave room for the clock gates and buffers. The read data
pins of the 256x128 lie in the lower 37 um of the macro, nearest the mouth, so
the read registers sit there. The address and clock pins lie at the north end,
where the address flops sit.

The north row then needs 8 x 16.72 + 4 x 14 plus about 2 um between pairs,
about 196 um of the 276.48 um core width. The rest holds the west column and
the east strip, whose 524 broadcast lane wires (F = 4 lanes of 131 bits) need
about 16 um of vertical tracks, so the strip is planned at about 20 um.

Pins
^^^^

=======  ============================================================  =====
edge     ports                                                         pins
=======  ============================================================  =====
west     descriptor (130), release (33)                                163
east     eight segment ports (8 x 130), two completion ports (2 x 34)  1,108
north    AHB-Lite (90), clocks and resets (4)                          94
south    scan and test (34)                                            34
=======  ============================================================  =====

The AHB pins, ``fabric_clk`` and ``fabric_rst_n`` take the north edge over
the west column, 22 um, where a port buffer can stand beside every pin (92
pins, one every 0.24 um, five M5 tracks). Every fabric register is in the west
column, so the fabric tree stays there, and ``fabric_rst_n`` reaches
``ahb_hreadyout`` through one gate. Until run r15 the AHB pins ran on over
window bank 0 and the fabric clock and reset stood at the centre of the north
edge with the core clock. ``ahb_hreadyout`` was then driven from 108 um away,
its last buffer standing beside the path from ``fabric_rst_n``, and it broke
the slew limit by 2 ps.

Every output port is driven by a buffer beside its pin. Where the cell that
drives an output stands more than 15 um from the pin, the clock tree step adds
a buffer at the pin.

The east edge carries 1,108 pins on about 182 um, one every 0.165 um. The pin
placer, which may use M4 and M6, puts them all on M4, where they take about
every third or fourth track. The west edge's pins are on M4 too, and the north
and south edges' pins on M5.

Timing budgets
--------------

The budgets below use the kit's slow-corner Liberty for the flops and cells
and these planning figures:

* scan flop clock to output 90 ps and setup 35 ps (RVT, SS),
* 30 ps per gate level with local wiring,
* 50 ps per 100 um of buffered wire, from the kit's average 32 ohm and
  0.17 fF per um,
* 25 ps for the buffer at each port,
* 5% OCV on the data path and at least 10% derate on the macros, whose timing
  view is typical only.

The macro's clock-to-output time of 218 ps comes from the kit's typical-only
Liberty, so every figure that uses it is an estimate.

Window read path
^^^^^^^^^^^^^^^^

The eight banks cannot all sit beside the splitter, so the path from a macro
through the bank select to a lane register is cut in two. The bank's data is
registered in its channel in cycle 5, and the bank select runs from those
registers in cycle 6:

=====================================  =========  ==========  ===============
item                                   cycle 5    cycle 6     both in one
=====================================  =========  ==========  ===============
launch (macro with 10% derate, flop)   240        90          240
wire                                   10         75          75
bank select and window checks          0          450         450
setup, uncertainty, OCV                78         95          100
total                                  328        710         865
slack of 943 ps                        615        233         78
=====================================  =========  ==========  ===============

In cycle 6 the wire runs from the read registers near the channel mouth to the
lanes below the banks, at most about 150 um, and the logic is about 15 levels
(an 8-to-1 bank select behind the window-number add, beside the length
compare). In one cycle the path would keep only 78 ps, which the macro's real
slow-corner delay would use up. The address of cycle 4 leaves a flop in the
channel a few um from the macro's pins and has more than 700 ps of slack. The
long wire from the window index logic to the address flops falls in cycle 3.

Descriptor capture path
^^^^^^^^^^^^^^^^^^^^^^^

The descriptor port's input delay of 65% (613 ps) leaves 330 ps from the west
pins to the capture flops, while the tables that the descriptor addresses sit
further in. The skid buffer therefore captures the descriptor at the west
edge, and its data reaches each entry through one load select whose control
comes from a flop. ``desc_valid`` drives only the skid buffer's valid bits and
pointer.

==========================================  ======
item                                        ps
==========================================  ======
period                                      943
input delay (65%)                           613
port buffer and 20 um of wire               35
load select, two levels                     60
setup, uncertainty, OCV                     68
slack                                       167
==========================================  ======

``desc_ready`` comes from a flop and must be at the pin 35% into the cycle
(330 ps): flop 90, wire and port buffer 35 and uncertainty 28 leave 177 ps.

Segment ready path
^^^^^^^^^^^^^^^^^^

``segN_ready`` arrives 45% into the cycle (424 ps) and loads the port's output
register in the same cycle, which leaves about 470 ps before the setup edge.

==========================================  ======
item                                        ps
==========================================  ======
period                                      943
input delay (45%)                           424
port buffer and 10 um of wire               30
pop and next-head select, three levels      90
buffer tree to 130 flops, three levels      90
setup, uncertainty, OCV                     75
slack                                       234
==========================================  ======

The output register drives ``segN_data`` and ``segN_valid`` through the port
buffer only, which against the 45% output delay leaves about 370 ps.

Other ports
^^^^^^^^^^^

The completion inputs (50%, 471 ps) go through one select into the completion
queue, about 310 ps of slack. ``cplN_ready`` and the release outputs (40%)
come from flops and keep more than 300 ps. The AHB ports have half of the 2 ns
fabric period on each side of the slave's flops. In shift mode every port has
half of the 10 ns test clock.

Layout timing against sign-off
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Sign-off times each corner in a session of its own, and the port budgets
count from the register nearest that corner's mean clock arrival. The layout
tool loads the slow and the fast corner together, and the constraints then
take one register for both corners, the one whose arrival is nearest the mean
at both. In run r15 that register's late arrival at SS stood 16 ps before the
sign-off reference, so the layout read every input path at SS 14 to 19 ps
better than sign-off, and the descriptor inputs missed setup by 1.2 ps at
sign-off after a routed repair that read them as met.

Every repair and report of the layout therefore reads the port delays again
for the corner that it works on. The layout tool writes the constraints out,
replaces each clock's reference pin by the register nearest that corner's mean
arrival, and reads the port delays back. Setup repair uses the slow corner's
budgets and hold repair the fast corner's. While hold repair runs, the setup
check at SS counts from the fast corner's reference, so the hold repair keeps
the difference between the two references at SS (1 to 6 ps) in hand on setup.
The routed repair reads the slow corner's budgets, and its hold margin takes on
the difference between the two references at FF.

The table compares the layout tool's slack with sign-off's on r15's final
layout, for the worst 50 endpoints of each kind in the functional mode
(``make compare-timing``, layout minus sign-off, a positive value reads
better in the layout):

=========================  ======================  ======================
endpoints                  one reference           reference by corner
=========================  ======================  ======================
setup at SS, worst 50      +13.7 to +19.5 ps       -3.2 to +2.6 ps
setup at SS, registers     -17.4 to -2.2 ps        -17.4 to -2.2 ps
hold at FF, worst 50       -0.8 to +4.2 ps         -0.8 to +4.2 ps
=========================  ======================  ======================

The worst 50 setup endpoints are all descriptor inputs, and the worst 50 hold
endpoints are scan inputs of registers. On r20's final layout, whose repairs
read the budgets by corner, the layout minus sign-off was -12.1 to +0.8 ps on
the worst 50 setup endpoints, -12.1 to -4.7 ps on the worst 50 register
endpoints and -0.2 to +2.6 ps on the worst 50 hold endpoints. On register paths the layout reads
2 to 17 ps worse than sign-off, which costs area but no slack. The remaining
optimism is at most 2.6 ps on setup and 4.2 ps on hold in both layouts, so the
routed repair
aims at 5 ps of setup slack and 5 ps of hold slack (``ECO_SETUP_MARGIN``,
``ECO_HOLD_MARGIN``). The earlier stages repair setup to zero and hold to
15 ps on estimated wires, and the routed repair mends what routing then costs
on the extracted ones.

Power grid
----------

The block's grid has M1 and M2 rails along the cell rows, M5 and M6 straps
over the whole core, and M7 straps that are the block's supply pins. The
chip's M8 and M9 grid lands on the M7 straps, and no wire of the block goes
above M7. The macros block M1 to M4 and have their supply pins as M4 stripes,
so the M5 straps that cross them connect them to the grid.

The static drop limit is 3% per rail, measured from the M7 pins. This is the
block's own share of the chip's drop, since the chip's grid adds its own. The
analysis adds 3 mW for each 256x128 macro and 2 mW for each other macro at full
rate, 42 mW in all (about 67 mA at 0.63 V), to the cells' power from the
sustained workload. The north row of banks carries 24 mW of it along one edge,
so the M5 straps are kept at full density over the window banks.

At most 35% of cells are SLVT.

Verification
------------

The testbench is self-checking and written from this specification and
*Interface*. A reference model of the resolution, the path choice and the
counters predicts every segment and release, and a scoreboard fails on any
lost, duplicated or wrong one. Its runs are:

=================  ==================================================================
run                covers
=================  ==================================================================
workload           sustained traffic with every ready high, which prints
                   ``chunk_rate``, ``segment_rate``, ``split_fanout`` and, on the idle
                   block first, ``latency_cycles``, and gives the activity for power
flow_update        one flow streaming chunks with its completions returned every
                   cycle, which prints ``flow_update_rate``
core_reset         core reset alone in mid-traffic, AHB accesses during the reset and
                   the walk, a descriptor and a completion in the first cycle after it
fabric_reset       fabric reset alone in mid-traffic, an AHB write in the first cycle
                   after it ends, read back
tables             every word of every table written and read back, staging, the
                   register map, unmapped and wrong-size accesses, table accesses
                   under chunk traffic
limit              held chunks, snooped counter values, underflow and the starvation
                   guard
paths              per-flow path choice against the weights, unequal weights, and a
                   waiting segment against a stream of newer ones for its path
ready              ready toggling, random and stopped on the segment ports
errors             every rejection code with its priority order
random             random chunks, tables, ready patterns and completion gaps
replay             the directed and the random case kept with the tests, one run each
=================  ==================================================================

The sign-off command checks the testbench on the RTL and the netlists with
coverage and mutants, equivalence, clock-domain crossings, setup and hold in
both modes at the slow and fast corners with extracted parasitics and 5% OCV,
port budgets, electrical limits, placement, routing, the power grid, static IR
drop, DRC and LVS, and the rate and latency limits from the figures that the
testbench prints. The project's own scripts cover the rest: a scan shift
simulation through every chain, a short four-state simulation in which no
control output is unknown after reset, the SLVT share, and a check of the
placed design against the floorplan and scan targets (utilization, keep-outs,
pin sides, macro orientation, chains and routing layers).

Late change: window generation check
------------------------------------

The collective engine now sends the generation of the windows that a chunk
addresses in descriptor bits [127:120]. The changed design compares it with
the generation of every window that the chunk touches and rejects a mismatch
with code 12. You find the rule, the full order of the codes, the release and
the outcome of a table write in *Interface*, section Window generation check.
The change lands as an ECO on the closed layout, so the frozen RTL stays as it
is. ``make eco-rtl`` copies ``rtl/`` and ``model/`` to ``build/par_eco/eco/``
and applies the patches in ``eco/``, and ``design_eco.json`` describes the
changed design. Everything that the changed design builds lies under
``build/par_eco/``, apart from the closed layout's ``build/par/``.

==========================  ===========================  ===========================================
item                        frozen design                changed design
==========================  ===========================  ===========================================
descriptor bits [127:120]   reserved, must be zero       generation
last check of cycle 6       the byte is not zero         the byte differs from the generation of a
                                                         touched window
its code                    10, after code 9             12, after code 9 (10 is never sent)
registers                   as frozen                    none added or renamed
``latency_cycles``          10                           10
chunk and segment rates     1.00 and 4.00 at F = 4       unchanged
==========================  ===========================  ===========================================

Logic
^^^^^

The descriptor byte already travels with the chunk from stage 1 to stage 5
(``s1_reserved`` to ``s5_reserved``), and every bank's entry sits in its
stage 5 read register. The compare therefore needs no register. It is placed
in ``par_splitter`` in cycle 6, beside the checks of codes 8 and 9, and reads
the eight bank read registers of stage 5 before the bank select, with the
chunk's touched flags, so it covers every group of the chunk. The mismatch is

::

    stale = OR over b of (touched[b] AND (s5_reserved != s5_window[b][8:1]))

and it takes the place of the nonzero test at the end of the ``window_error``
priority. This is 64 XOR gates, eight 8-input reductions, eight touched gates
and one 8-input OR, about 100 cells, and the fan-out of ``s5_reserved`` to
eight banks. An untimed synthesis of ``par_splitter`` alone gives 106 cells
(12 um2) more than the frozen module and the same 824 flops. Code 10 is
``4'b1010`` and code 12 is ``4'b1100``, so the change moves the term out of
the cone of ``s6_error[1]`` and into the cone of ``s6_error[2]``, behind the
``no code 1 to 9`` condition.

The stage registers keep their frozen names, so every register of the frozen
netlist maps by name onto the changed one.

Timing
^^^^^^

The bank read registers and the window checks of codes 8 and 9 already sit
together below the banks, and the generation bits of every bank reach them for
the segments' own generation field, so the compare adds no long wire. It is
about six gate levels deep up to its join (an XOR, the 8-input reduction in two
levels, the touched gate and the 8-input OR in two levels), no deeper than the
32-bit length compare of code 9 beside it, so it fits in cycle 6 (section
Window read path). That is why no stage is added, and the latency stays at 10
cycles.

The ECO passes when every endpoint of the window check (``s6_error``,
``s6_lane_valid``, ``busy``, ``flush``) meets setup at SS in the changed
layout's sign-off, with the same derates and uncertainty as the closed block.
The margin is small. In the routed layout of run r15 the window check
endpoints (``s6_error``, ``s6_lane_valid``, ``busy``, ``flush``) keep 26 to
53 ps of setup slack at SS, on paths from a bank's length bits through the
code 9 compare. The mismatch term must therefore join the check logic no
deeper than the code 9 term, which the ECO has to confirm on the frozen
netlist. A synthesis of the whole changed RTL estimates -30 ps on the path
from ``s5_length`` to ``s6_lane_valid``, against +1 ps for the frozen RTL and
+2 ps for the frozen RTL with only the code changed from 10 to 12. A full
resynthesis is therefore no substitute for the ECO.

Like codes 8 and 9, the result does not feed ``s5_ready``. A chunk of more
than F segments with a mismatch therefore leaves stage 5 one cycle after its
reject group. Only rejected chunks take that cycle, so the chunk and segment
rates do not change.

Layout
^^^^^^

``make eco-layout`` lays the change into a copy of the closed layout under
``build/par_eco/``, then compares the result with the closed layout and runs
the project's checks on it. Each stage keeps its database and is redone only
when the content of its inputs changes.

The frozen RTL is first synthesized again with a record of the synthesis
choices, and this rebuild must give the closed netlist byte for byte. The
patched copy is then synthesized with the same settings, guided by that
record, so that the logic that did not change keeps the structure that the
layout holds. Its estimate meets the clock with 0 ps to spare, against
-30 ps without the record. This netlist is the one that sign-off proves the
changed layout against.

The two netlists are compared point by point, with the registers paired by
name. A point that differs, or that the proof leaves undecided, counts as
changed. Nine registers of ``par_splitter`` changed, as the logic above
predicts: ``s6_lane_valid[3:0]``, ``s6_error[3:1]``, ``busy`` and ``flush``.
No macro input or output port changed.

The fan-in cones of the changed registers are cut at registers, clock gates,
macros and ports. A cone net whose function a net of the closed layout
already computes is taken from the layout, and only the rest is copied, with
the prefix ``eco_``. The functions are compared by simulating both netlists
on the same random register values, drawn at several densities so that wide
compares also switch. A net that stays almost constant under these patterns
is always copied, and so is a net whose layout twin lies more than two cells
deeper, because repair buffers a signal towards its far loads and a late copy
costs the window check its slack. The equivalence check of sign-off proves
the result. Copying the whole cones instead added 1,445 cells and rerouted
about 590 nets of the bank registers across the window banks, where the
router left 529 violations after 21 minutes.

The patch removes the old gates that no longer drive anything, places each
new cell at the mean position of the cells that it connects, and legalizes
the new cells while every other cell is locked. The nets whose pins changed
lose their wires and are routed again, first globally and then in detail.
The closed flow's repair, fill and final stages and the GDS merge then run
on the changed layout.

``make eco-diff`` counts the changes from the two DEF files. It fails if
more than 5% of the closed layout's standard cells moved (fill and tap cells
are not counted), or if a macro, a pin or the outline moved.

=============================  ==============  ===============================
item                           limit           changed layout
=============================  ==============  ===============================
cells added                    none            251 (0.35%), 127 of them by the
                                               patch and the rest by repair
cells removed                  none            28 (0.04%)
cells resized                  none            83 (0.11%)
cells moved                    3,624 (5%)      13 (0.02%)
macros, pins and outline       unchanged       unchanged
router violations              0               0
setup at SS, functional mode   0 ps            +10.4 ps
setup at SS, window check      0 ps            +13.4 ps (``s6_lane_valid[3]``)
hold at FF, functional mode    0 ps            +9.7 ps
=============================  ==============  ===============================

The shares are of the closed layout's 72,481 standard cells. The slack
figures are sign-off's, on the changed layout's own extraction. The window
check endpoints keep at least 13.4 ps of setup slack at SS, against 26 ps in
run r15, and their worst paths start at a bank's generation bits.

Verification
^^^^^^^^^^^^

The reference model predicts the changed design when its ``generation_check``
option is set. The frozen testbench loads window generations other than zero
and sends zero in bits [127:120], so on the changed design most of its chunks
get code 12 and its runs fail as they stand. A directed run of the check needs
these cases:

* a match and a mismatch on one window and on eight, with the mismatch at the
  first, a middle and the last touched window,
* generation 0 against 0 and against a nonzero entry, and 255,
* a mismatch together with each of codes 1 to 9, which must win,
* a mismatch in an untouched neighbour, which must pass,
* a mismatched chunk of more than F segments followed by a passing chunk,
* a window write that changes the generation, before and after its OKAY,
* no release with code 10 for any byte in bits [127:120].


Late change: admit bound
------------------------

A flow's count holds its segments admitted and not yet completed, in 24 bits,
and a chunk has up to ``2^18 + 1`` segments (a 30-bit length at a 4 KB grain).
The frozen design admits a chunk while its flow's count is below ``LIMIT``
alone, so with ``LIMIT`` above 0xFBFFFF, its reset value among them, an admit
can take the exact count past ``2^24 - 1``. The merged write clamps it there,
the excess segments are lost from the count, and the flow's drain release
leaves while segments are still outstanding; the last of them then
underflows. The changed design also holds a chunk while its flow's count is at
0xFBFFFF (``2^24 - 2^18 - 1``) or above, so no admit takes a count past
``2^24 - 1`` (*Interface*, section Completion and release ports).

==========================  ===========================  ===========================================
item                        frozen design                changed design
==========================  ===========================  ===========================================
admit while the count is    below ``LIMIT``              below ``LIMIT`` and below 0xFBFFFF
``LIMIT`` read back         as written                   as written
registers                   as frozen                    ``u_config.admit_limit`` (24 flops) added
==========================  ===========================  ===========================================

``par_config`` keeps a second copy of ``LIMIT``, ``admit_limit``, written in
the same cycle as ``LIMIT`` with the written value cut to ``ADMIT_LIMIT_MAX``
(0xFBFFFF, from ``par_pkg``), and reset to 0xFBFFFF. The flow counters take it
in place of ``LIMIT`` on their one limit input, so every compare that decides
an admit uses it: the bank's read, bypass and merged compares and the chunk
records' copies. The copy is a register like ``LIMIT``, so the compares are no
deeper, and a held chunk sees a ``LIMIT`` write in the same cycle as before.
The clamp at ``2^24 - 1`` in the merged write stays, and no admit reaches it.

The change is three more patches in ``eco/``: ``admit_bound.patch`` for the
RTL, ``admit_bound_model.patch`` for the reference model, whose admit compares
with the lower of ``LIMIT`` and ``ADMIT_LIMIT_MAX``, and
``admit_bound_bench.patch`` for the bench, which adds the ``admit_bound`` run.
``make lp-rtl`` copies the changed design's patched sources to
``build/par_lp_rtl/``, applies them and writes the cases again from the
patched model, and ``design_lp.json`` describes the result. The
power-recovered layout is laid out from this copy (section Power recovery).
The changed layout e01 stays as it was laid out, from the copy without the
bound, which ``design_eco.json`` describes.

The ``admit_bound`` run sends 64 chunks of ``2^18`` segments on one flow with
``LIMIT`` at its reset value and holds the completions back: the 64th chunk
must hold at a count of ``63 x 2^18``, the completion of every segment but one
admits it and, with its segments completed too, gives no release, and the last
completion gives exactly one drain release. It takes about 4.2 million core
cycles, because the count reaches the bound only through segments issued at F
a cycle, so it is not among the runs that sign-off repeats on two netlists
from four starts. ``make lp-check-admit-bound`` runs it on the RTL, and CI
runs that target. On the changed design without the bound the run fails at
the 64th chunk, at the false drain release and at the underflow
(``runs/r89_admit_bound.rst``).


Power recovery
--------------

The power-recovered layout ``par_lp`` is the changed design (the frozen RTL
with the window generation check and the admit bound) laid out afresh, with
the pins, pin order and outline of e01, so that the NIC places it from the
same abstract. r67, the layout of release 1.1, was laid out before the admit
bound; r90, the layout of release 1.2, with it and with the same settings,
but for gates at pins on other edges, which it keeps out of the west
column's regions (``GLUE_PORT_SIDE``, run record of r89 and r90). Its goal
is 124.0 mW or less at TT on the workload, 5.4 mW under e01's 129.4 mW, with
the RTL and the constraints unchanged. It is built by ``make lp-gds`` into
``build/par_lp`` and judged by ``signoff/par_lp.toml``.

Where the power goes
^^^^^^^^^^^^^^^^^^^^

``scripts/power_split.py`` splits the sign-off power check's instance list
into the parts below and checks each sum against the run's report. It traces
each clock tree from its port through buffers and clock gates. Wire
capacitance comes from the SPEF and pin capacitance from the TT Liberty. It
exits with 2 on a line that it cannot read, and with 1 when a netlist
instance is missing from the list or the total differs from ``power_mw`` by
more than 0.1 mW. The sign-off power check adds each macro's full-rate power
from the limits to the macro's own figure, so the script reads the limits
too, and without them its total falls 42.0 mW short and it fails.
``make power-split`` runs it on a layout and its sign-off run.

In e01 (whole sign-off run of release 1.0), the parts are:

=====================  ======  ======
part                   cells   mW
=====================  ======  ======
macros, from Liberty       17   62.14
macros, full rate              42.00
clock network           3,386   13.68
registers              12,210    9.50
hold and repair cells  22,764    1.36
other logic            34,344    0.71
total                  72,721  129.39
=====================  ======  ======

The clock network of e01 splits as follows (mW):

=======================  =====  ========  =========  ======
part                     cells  internal  switching  total
=======================  =====  ========  =========  ======
core_clk trunk             378     1.497      3.079   4.577
macro clock buffers         21     0.045      0.278   0.322
clock gates (ICGx1)      1,285     1.152      0.560   1.712
buffer after each gate   1,284     4.922      1.659   6.587
buffers deeper below       303     0.228      0.111   0.340
fabric_clk tree            115     0.081      0.062   0.143
total                    3,386     7.925      5.748  13.682
=======================  =====  ========  =========  ======

The tree builder gives the output of every clock gate a tree of its own, rooted
in a BUFx12 next to the gate, because it roots every tree in the root buffer.
1,269 of the 1,285 core gates clock 4 to 8 registers, so that buffer is the
largest single item. The 1,664 nets that end at register clock pins carry
2.43 mW of switching power, 1.69 mW of it in the registers' clock pins and
0.74 mW in wire, shared by capacitance. Leakage is 2.38 mW, of which the
macros' views give 2.19 mW. The standard cells leak 0.19 mW: 0.165 mW in
12,406 SLVT cells, 0.018 mW in 10,561 LVT cells and 0.007 mW in 49,737 RVT
cells.

Clock tree
^^^^^^^^^^

The tree of ``par_lp`` is built in three steps in the clock tree stage:

1. The tree is built from the ``core_clk`` pin at the north centre as before,
   with BUFx4, BUFx8 and BUFx12, 30 um clusters and a BUFx12 root, and
   balanced with a buffer below each gate.
2. A gate with up to 16 registers, within 40 um of each other (width and
   height of their box), then drives them itself, and the tree builder's
   buffers below it are removed. A gate whose registers lie further apart
   keeps its tree, because no gate size drives such a leaf within the slew
   limit (179 ps at SS on a bank's row registers in r27).
3. Each gate then moves to the centre of its registers and is sized to the
   smallest of ICGx1 to ICGx5 and ICGx8DC whose output slew at SS is within
   45 ps, about 32 ps at TT against sign-off's limit of 60 ps.

The gates move only once the tree stands. Moved before it (r28), the gates
stood away from the logic that the placer had put them beside, and the tree
builder balanced the ungated registers against them with padding buffers: the
trunk grew from 378 buffers to 722, and the block drew 124.46 mW. Moved after
it, the gates' enable paths grow by a few microns, which the repair in the
global route stage takes back.

The gated registers receive their clock one buffer earlier than the tree
builder balanced them, because a gate that drives its registers is faster than
a gate and a BUFx12. The port registers stay within the 47 ps that the clocks
check allows, and the clock tree and global route stages repair setup and hold
on the tree as built. ``make clock-tree`` reports the tree of a final layout by
level, with its cells by size, its gates and its leaf wire lengths:

=========================================  ===========  ===========
``core_clk`` tree                          e01          ``par_lp``
=========================================  ===========  ===========
trunk levels to the clock gates            4 to 7       3 to 5
trunk buffers (BUFx4, BUFx8, BUFx12)       378          410
buffers below clock gates                  1,587        320
clock gates (ICGx1, x2, x3, x4, x5)        1,285 x1     62, 1,132,
                                                        69, 22, 0
clock buffers in all, both clocks          2,067        798
gated leaf nets, mean length               8.5 um       9.0 um
ungated leaf nets, mean length             24.1 um      19.9 um
=========================================  ===========  ===========

Leakage and sizing
^^^^^^^^^^^^^^^^^^

The standard cells of e01 leak 0.19 mW, so a change of threshold flavour can
save 0.1 mW of leakage at most. The fresh layout's repair needed fewer fast
cells: SLVT held 13.4% of the standard cells in r34 against 17.1% in e01.

From r35 on, the routed repair is followed by a threshold recovery
(``flow/vt_recovery.tcl``, on for ``par_lp`` alone). On a full extraction it
swaps every data cell whose setup slack at SS exceeds the 15 ps margin by a
guard one flavour up, SLVT to LVT and LVT to RVT, in three rounds at guards of
40, 20 and 10 ps, and times the layout again after each round. A swap is taken
back where its cell's paths fall under the margin or one of its nets rises over
204 ps of slew (the constraints' 227 ps less the 10% slew margin), and a round
is taken back whole if hold at FF falls under its margin or a capacitance limit
is newly broken. The three flavours of a cell share their outline, pins and
blockages in the kit's LEF, so no wire moves, and registers, clock gates, cells
that drive a clock and the ``dont_touch`` spares stay as they are. On r35 the
rounds swapped 8,924, 3,382 and 539 cells, 12,845 in all (7,871 LVT to RVT and
4,974 SLVT to LVT), and the layout's own report kept setup at +8.0 ps and hold
at +9.3 ps. SLVT now holds 6.4% of the standard cells, the standard cells leak
0.08 mW instead of 0.15, and the repair and logic cells draw 0.11 mW less, a
third of it in their internal power. ``make checks`` holds the SLVT share to
at most 35%.

The layout tool's power recovery took back its whole result on r34's
database, where it resized 12,891 cells and left -2.0 ps of setup, so from r36
on a drive-strength recovery of the project's own (``flow/size_recovery.tcl``,
on for ``par_lp`` alone) runs between the routed repair and the threshold
recovery. On a full extraction it takes every data cell whose setup slack at
SS exceeds the 15 ps margin by a guard to the next smaller cell of the same
function, flavour and pins, in two rounds at guards of 60 and 30 ps. The x1p
and xp sizes stay barred, as in synthesis and repair, and ports' nets,
registers, clock gates, clock cells, hold delay cells and the spares stay as
they are. The smaller cell is no wider and keeps its place, but its pins lie
elsewhere, so the sized cells' nets are routed and extracted again and the
sizes are judged on the new wires, with the threshold recovery's bounds of
slew, margin, hold and capacitance. On r36 7,592 cells went down by 10,129
size steps (4,074 on buffers, 5,329 on inverters, 726 on other gates), cell
area fell from 10,144 to 9,970 um2, and the threshold recovery after it
swapped 10,133 cells, 2,712 fewer than on r35. SLVT holds 7.9% of the
standard cells, and the standard cells leak 0.09 mW. Most logic gates already
stand at x1, the smallest size in use, so the sizes reach mainly the repair
buffers and inverters. On r37, whose global route stage differs (see Global
routing), the sizes took 9,931 steps and the threshold recovery 6,245 swaps.
On r50, whose placement differs, the sizes took 10,948 steps and left setup
at the margin, so the threshold recovery took back each of its rounds: the
worst path fell under the margin with none of the swapped cells on it under
the margin, and a round whose culprit it cannot find goes back whole. SLVT
held 13.7% of the standard cells, they leaked 0.13 mW, and cell area at
sign-off is 9,821 um2. From r66 on, where the paths under the floor hold no
swapped cell under the margin, the recovery takes back the swapped cells that
drive another input of a cell on them, whose slower slews had slowed the
path, and only where there are none the whole round; the drive-strength
recovery's take-back does the same (``runs/r66_vt_recovery.rst``). With the
15 ps margin it swapped 9,806 cells and sign-off failed at -7.2 ps (r66), on
a port queue path of INVx1 cells over long wires where the layout's
extraction reads 23 ps more slack than sign-off's (``make compare-timing``:
median 1.6 ps over the worst 50 endpoints). The threshold recovery therefore
keeps 30 ps; r67, the layout of release 1.1 and r50's up to the route stage,
swapped 8,256 cells (5,168 LVT to RVT, 3,088 SLVT to LVT). SLVT holds 9.2%
of the standard cells, they leak 0.09 mW, and setup at sign-off is +10.9 ps
on the same port queue path as r50.

Global routing
^^^^^^^^^^^^^^

Global routing counts the two gcells beside a macro edge as blocked
(``set_macro_extension 2``), because the gcells that straddle a bank's edge
otherwise offer tracks that the macro covers. On r25's clock tree database,
this gave 4 tracks of overflow at the first global route, against 10 with a
single gcell. Each repair round of the global route stage opens the router's
edit session before it repairs (``GRT_EDIT_SESSION``, from r37): opened after
the repairs, as in the closed layout, it left the routes of the nets that they
had changed overflowing by 1,785 tracks, and the stage ended with 1,492; it
now ends with 5. From r50 on, each pair of counter macros stands back to back
with its pins outward (``FLOORPLAN_COUNTER_BACKS``): where bank 1 was relieved,
the overflow moved to counter 0, whose pins faced the pair's channel while the
first counter bank's logic stood on both sides of it. On r50 the first route
leaves 2 tracks, the stage ends with 1, and the route stage's fresh route
leaves 1, all at bank 1's edges; r67, the layout of release 1.1, is r50 up
to the route stage. The target of no overflow is still missed (see *Power
budget and result* below, and the run records of r37 to r53, r54 to r65, r68 to r77, r78 to r80, r81 to r83 and r84 to r88).
Over the middle of bank 1, 930 nets cross on M6 against about 1,150 tracks;
most join the first pair's channel to its logic in the gap east of bank 1,
which the channel's fence keeps out, or the west column to that gap. The
window banks' write data is a broadcast bus to all eight banks, and its
drivers stood in that gap, so each bit crossed bank 1 twice. In the first
pair's channel (r56) they left bank 1 clear at the first route, with 1 track
at bank 6 and setup 41 ps short; routability-driven placement, a street above
the banks, the bus kept to M2-M5, a west gap, a narrower descriptor region
and wider outer gaps each left 3 to 31 tracks at the first route. The
gates that serve one channel alone, such as the multiplexer before each stage
5 window register, also stood outside its fence, and each of their bits
crossed a bank three times; put into the channel's group (r69 to r73, r77)
they cut the first route's wirelength by 10%, but the channels' edges then
overflowed by 3 to 27 tracks and setup fell short by 11 to 123 ps at the
stage's end. Splitting the write data bus by channel (r74) left 4 tracks at
the first route and 1 at the stage's end, because placement's repair took
the split buffers out again; kept in place (r75, r76), they left 8 and 9.
Narrower M6 supply straps (0.16 um), VDD and VSS straps alternating every
5.4 um, and both (r78 to r80) raised the router's M6 capacity by 5 to 11%,
which r67's worst static drop of 1.74% against 3% allows, but the edges at bank 1
lie on gcell rows between the straps, which keep 8 tracks, and the first route
left 10 to 18 tracks. The router has no soft region: a window channel's region
of the soft type gave r67's layout again (r81). Without the channel regions
(r82) the first route's wirelength fell by 22%, but the banks' registers left
the bank row for the middle of the core, setup fell 123 ps short at the
stage's end and the first route left 7 tracks at the west column's edge; with
each pair's region widened over the pair and half of each gap (r83), the gates
that had stood in the gaps pressed against the bank row's south edge, and the
first route left 20 tracks (run record of r81 to r83). Dropping the channels'
regions after the first global placement let the gates that serve a channel
into its free rows. With the bank registers then free to move (r84) the
first route had no overflow, but the registers left their banks and setup at
sign-off kept 0.5 ps; with the registers held (r85) the first route left 1
track and the overflow moved to the bank row's south edge, and neither a
density cap in the channels, a full route at the stage's end nor a street
below the banks cleared it (r86 to r88, run record of r84 to r88). r90, the
layout of release 1.2, leaves 6 tracks at the first route, 5 at the stage's
end and 9 at the route stage, against r67's 2, 1 and 1, from a netlist that
differs from r67's by the admit bound and the cell mix of a new synthesis.

Spare cells
^^^^^^^^^^^

The block carries clusters of spare cells for a metal-only change after
tape-out. The clusters stand at the centres of a 9 by 6 grid over the core,
with a pitch of 31.06 um across and 30.60 um up (``SPARE_PITCH`` of 32 um,
rounded down to whole columns and rows). A point of the core is then at most
half a pitch from a cluster in each direction, 21.8 um in a straight line and
30.8 um along the routing grid. A grid point that falls on a macro, its
1.08 um halo or a channel mouth moves to the nearest row with room for the
whole cluster, and a cluster in a fenced region joins the region's group so
that the legalizer keeps it there.

Every cluster holds the same 11 cells, all regular Vt and of small drive,
named ``spare_<row>_<column>_<cell>`` with row 0 at the south edge and column
0 at the west edge:

==============  ======================  ==================================
cell            master                  use
==============  ======================  ==================================
``nand2``       NAND2xp5_ASAP7_75t_R    two-input NAND
``nor2``        NOR2xp33_ASAP7_75t_R    two-input NOR
``aoi21``       AOI21xp5_ASAP7_75t_R    AND-OR-invert
``oai21``       OAI21xp5_ASAP7_75t_R    OR-AND-invert
``inv``         INVx1_ASAP7_75t_R       inverter
``buf``         BUFx2_ASAP7_75t_R       buffer, or delay for a hold fix
``mux``         AO22x1_ASAP7_75t_R      multiplexer, with ``mux_select``
``mux_select``  INVx1_ASAP7_75t_R       inverted select for ``mux``
``flop``        DFFHQNx1_ASAP7_75t_R    register with inverted output
``tiehi``       TIEHIx1_ASAP7_75t_R     constant 1, output open
``tielo``       TIELOx1_ASAP7_75t_R     constant 0 for every spare input
==============  ======================  ==================================

The kit has no multiplexer cell, so the mux is the AO22 with the inverter:
the select goes to ``mux_select/A`` and ``mux/B2``, ``mux_select/Y`` to
``mux/A2``, the data for select 0 to ``mux/A1`` and for select 1 to
``mux/B1``. The 54 clusters hold 594 cells, 0.95% of the placed standard
cells. Every input except the flip-flop's clock is on the cluster's tie net
``spare_<row>_<column>_tie``, driven by the ``tielo`` cell, and every output
is open. The flip-flop's clock pin is on ``core_clk``, because a register with
a tied clock is an unclocked register to the timer, and a change that takes
it into use needs the clock there anyway. The cells and tie nets are
``dont_touch``, so repair neither sizes nor buffers them. They are inserted
after global placement and before the first legalization and are fixed
(``FIRM``) once legalized.

A metal-only change keeps every base layer and every cell where it stands,
and changes only signal wiring: M2 to M7 and the vias V1 to V6. M1 stays as
drawn, because it carries the cells' pins and the rails, and M8 and M9 belong
to the chip's grid. To use a spare cell, cut its inputs from the tie net and
route the new connections to its pins. A gate of the old logic that is no
longer needed stays in place with its inputs tied to a spare ``tielo`` net or
a ``tiehi`` output. The sign-off run of such a change keeps the base layers
in its ``[frozen]`` table.

The spare flip-flops are plain DFFHQNx1 cells and are in no scan chain. The
chains are stitched before the spares are added, and the project's chain
trace expects every scan flip-flop to be on a chain. A register that a change
takes into use is therefore outside the scan test, and its logic is covered
by functional test only.

The checks see the spares as follows. The structure check reports no
finding, because their outputs have no net and each tie net has one driver.
Sign-off equivalence and the project's equivalence job compare registers,
macro inputs and ports, and the spares reach none of them, so they lie
outside every compared cone. LVS sees each tie cell as an ordinary cell whose
output net reaches the spare inputs, in the layout as in the netlist, and an
open output as a pin with no wire. *Integration notes*, section Spare cells,
lists the clusters.

Power budget and result
^^^^^^^^^^^^^^^^^^^^^^^

The budget was set from e01's split and the TT Liberty before the layout was
built. The measured column comes from the whole sign-off run of ``par_lp``
(run r67) split by ``make power-split``:

===  ===========================  ======  =============  ========  ==========
fix  part                         e01 mW  expected       measured  ``par_lp``
                                          saving mW      saving    mW
===  ===========================  ======  =============  ========  ==========
1    buffers below clock gates      6.93  5.3             6.35        0.58
1    clock gates                    1.71  -0.3 to -0.5   -1.20        2.91
3    core_clk trunk                 4.58  0.2 to 0.5      0.05        4.53
\-   macro buffers, fabric_clk      0.47  0               0.02        0.45
4    hold and repair cells          1.36  0 to 0.04       0.45        0.91
\-   registers                      9.50  0               0.02        9.48
5    other logic                    0.71  0               0.03        0.68
\-   macros                       104.14  0               0.00      104.14
all  block                        129.39  4.9 to 6.2      5.72      123.67
5    leakage of standard cells      0.19  0 to 0.1        0.10        0.09
===  ===========================  ======  =============  ========  ==========

The last row is counted within the rows above it and shows the flavour mix
alone. Fix 2 of the budget, merging
gates with the same enable, was not made, because it changes the netlist's
clock gating and the equivalence checks would have to prove it. Fix 1 saved
more than expected because the buffers below gates with more than 8
registers went too where their registers lie close. The gates cost more than
expected because ICGx2 drives the leaf net that the BUFx12 drove before, so
the leaf's switching power moved to the gate. The repair cells fell because
the fresh placement needed fewer of them (4,346 hold cells against 5,365).

r34, the same layout without the threshold recovery, drew 124.02 mW and
missed the goal by 0.02 mW; r31, before its pins were restored and its routed
repair aimed at 15 ps, drew 123.97 mW; r28, with the gates moved before the
tree, drew 124.46 mW. The threshold recovery (fix 5) took 0.11 mW from the
repair and logic cells, and r35 drew 123.91 mW, within the goal of 124.0 mW.
r36 adds the drive-strength recovery ahead of it, which took another
0.03 mW from the repair cells together with the smaller threshold recovery
that follows it, and draws 123.88 mW. r37, with the global route stage's edit
session opened before the repairs, draws 123.87 mW, and r50, with the counter
macros back to back, 123.72 mW, although its threshold recovery swapped no
cell (see Leakage and sizing). r67, whose threshold recovery swaps again,
draws 123.67 mW, and r90, with the admit bound, 123.53 mW.
What is left to take is small: the 54 spare flip-flops draw 0.07 mW on
``core_clk``, and merging the gates of one enable (fix 2) was estimated at
0.4 mW.
