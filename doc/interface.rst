Interface
=========

This page gives what you see at the pins of ``par``: every port, every format,
the AHB register map, and the outcome wherever two requests meet on one
address or resource. The function behind it is described in *Peer address
resolver*. Every transfer happens at a rising edge of the port's clock at which
its valid and ready are both high. The block takes no notice of a port's data
unless that holds, so a sender may change or withdraw data that has not been
taken.

Ports
-----

=====================  ======  ===  ==============  =====  ==============================================
port                   width   dir  clock           edge   use
=====================  ======  ===  ==============  =====  ==============================================
``desc_valid``         1       in   ``core_clk``    west   descriptor offered
``desc_ready``         1       out  ``core_clk``    west   descriptor can be taken (from a flop)
``desc_data``          128     in   ``core_clk``    west   descriptor
``rel_valid``          1       out  ``core_clk``    west   a release this cycle (no ready)
``rel_data``           32      out  ``core_clk``    west   release
``segN_valid``         1       out  ``core_clk``    east   segment on port N, N = 0 to 7
``segN_ready``         1       in   ``core_clk``    east   transport takes port N's segment
``segN_data``          128     out  ``core_clk``    east   segment
``cplN_valid``         1       in   ``core_clk``    east   completion on port N, N = 0 or 1
``cplN_ready``         1       out  ``core_clk``    east   completion can be taken
``cplN_data``          32      in   ``core_clk``    east   completion
``ahb_hsel``           1       in   ``fabric_clk``  north  AHB-Lite slave select
``ahb_haddr``          16      in   ``fabric_clk``  north  byte address
``ahb_htrans``         2       in   ``fabric_clk``  north  transfer type
``ahb_hwrite``         1       in   ``fabric_clk``  north  write
``ahb_hsize``          3       in   ``fabric_clk``  north  transfer size
``ahb_hready``         1       in   ``fabric_clk``  north  previous transfer complete
``ahb_hwdata``         32      in   ``fabric_clk``  north  write data
``ahb_hrdata``         32      out  ``fabric_clk``  north  read data
``ahb_hreadyout``      1       out  ``fabric_clk``  north  slave ready
``ahb_hresp``          1       out  ``fabric_clk``  north  0 OKAY, 1 ERROR
``core_clk``           1       in                   north  core clock, 943 ps
``core_rst_n``         1       in   asynchronous    north  core reset, active low
``fabric_clk``         1       in                   north  fabric clock, 2 ns
``fabric_rst_n``       1       in   asynchronous    north  fabric reset, active low
``scan_en``            1       in   test            south  scan shift enable, 0 in functional mode
``test_mode``          1       in   test            south  test mode, 0 in functional mode
``scan_in``            16      in   test            south  scan chain inputs
``scan_out``           16      out  test            south  scan chain outputs
=====================  ======  ===  ==============  =====  ==============================================

Every bus is a packed vector with bit 0 as its least significant bit. The
segment ports stand on the east edge in path order, ``seg0`` at the north end,
and the completion ports at its south end. ``HBURST``, ``HPROT`` and
``HMASTLOCK`` are not ports, so a burst is served as a sequence of single
transfers.

Port timing
^^^^^^^^^^^

Delays are a share of the owning clock's period, counted from its rising edge.

=====================================  ===============  ================
ports                                  input delay      output delay
=====================================  ===============  ================
``desc_*``                             65% (613 ps)     65% (613 ps)
``rel_*``                                               40% (377 ps)
``segN_*``                             45% (424 ps)     45% (424 ps)
``cplN_*``                             50% (471 ps)     50% (471 ps)
``ahb_*``                              50% (1.0 ns)     50% (1.0 ns)
every port in scan shift               50% of 10 ns     50% of 10 ns
=====================================  ===============  ================

Formats
-------

Descriptor
^^^^^^^^^^

===========  ==========  ======================================================
bits         field       meaning
===========  ==========  ======================================================
[7:0]        comm        communicator, the context entry
[23:8]       rank        destination rank
[79:24]      offset      byte offset in the rank's address space (56 bits)
[109:80]     length      chunk length in bytes
[119:110]    flow        flow, 0 to 1,023
[127:120]    generation  generation of the windows that the chunk touches
===========  ==========  ======================================================

In the frozen design bits [127:120] are reserved. They must be zero there, and
a chunk with any of them set is rejected with code 10. Section Window
generation check gives the changed design's rule.

Communicator context
^^^^^^^^^^^^^^^^^^^^

===========  ==============  ===================================================
bits         field           meaning
===========  ==============  ===================================================
[0]          valid
[11:1]       base            window-table index of the communicator's window 0
[27:12]      ranks           rank count
[31:28]      wpr             windows per rank, log2
[37:32]      span            window span in bytes, log2 (12 to 47)
[39:38]      page            remote page size: 0 is 4 KB, 1 is 64 KB, 2 is 2 MB,
                             3 is illegal
[47:40]      mask            path mask, bit ``p`` enables path ``p``
[63:48]                      ignored
===========  ==============  ===================================================

The context is invalid when its valid bit is 0, its span is below 12 or above
47, or its page code is 3.

Path weights
^^^^^^^^^^^^

The weight of path ``p`` stands at bits ``[8p+7:8p]`` of the flow's 64-bit
entry, as an unsigned 8-bit number.

Window entry
^^^^^^^^^^^^

===========  ==========  ======================================================
bits         field       meaning
===========  ==========  ======================================================
[0]          valid
[8:1]        generation  copied into every segment of the window
[56:9]       base        remote base address, aligned to the page size
[88:57]      length      window length in bytes from the window's start
[120:89]     key         remote key
[126:121]    device      device ID
[127]                    ignored
===========  ==========  ======================================================

Segment
^^^^^^^

===========  ==========  ======================================================
bits         field       meaning
===========  ==========  ======================================================
[47:0]       address     remote address
[69:48]      length      segment length in bytes
[101:70]     key         window's remote key
[107:102]    device      window's device ID
[115:108]    generation  window's generation
[125:116]    flow        descriptor's flow
[126]        first       first segment of its chunk
[127]        last        last segment of its chunk
===========  ==========  ======================================================

Completion
^^^^^^^^^^

===========  ==========  ======================================================
bits         field       meaning
===========  ==========  ======================================================
[9:0]        flow
[31:10]      count       segments completed (zero changes nothing and sends no release)
===========  ==========  ======================================================

Release
^^^^^^^

===========  ==========  ======================================================
bits         field       meaning
===========  ==========  ======================================================
[9:0]        flow
[10]         error       0 for a drain, 1 for an error
[14:11]      code        0 for a drain, else the error code
[31:15]                  zero
===========  ==========  ======================================================

Codes 1 to 9 and 12 reject a chunk in the changed design, in the order given
in section Window generation check. The frozen design rejects with codes 1 to
10, in the order given in *Peer address resolver*, section Resolution. Code 11
reports a completion underflow.

Descriptor and segment ports
----------------------------

``desc_ready`` is low during a core reset and the clearing walk, for one cycle
when the configuration logic needs a bubble, and while the pipeline is full.
Each accepted chunk ends in exactly one of two ways: its ``n`` segments leave
on the segment ports, or one error release leaves on the release port.

A segment stays on ``segN_data`` with ``segN_valid`` high until it is taken,
and ``segN_ready`` may change in any cycle. The segments of one flow leave one
port in segment order within a chunk and in chunk order. The order across
ports, and between flows, is free. A chunk's segments can leave before the
completions of its earlier chunks return.

Completion and release ports
----------------------------

A completion for flow ``f`` with count ``k`` lowers the flow's count by ``k``.
The admit and the completions that meet on one flow in one cycle are applied
together: the exact result ``old + n - k0 - k1`` is clamped to the range 0 to
``2^24 - 1`` in one step, so the count never wraps. The admit's bound below
keeps the result at or under ``2^24 - 1``, so only the clamp at zero acts.
When the result is exactly zero and a completion with a nonzero count took
part, one drain release ``{f, 0, 0}`` is sent; a completion of count 0 sends
no release. When it is below zero, the count becomes zero, ``STATUS`` bit 1 is set, ``f`` is
written into ``UNDERFLOW_FLOW``, and an error release ``{f, 1, 11}`` is sent
unless ``old + n`` was zero. Completions from both ports for the same flow in
one cycle give at most one release. A drain release covers the segments
admitted so far: a chunk of the flow that has been accepted but still waits
before its admit is not in the count.

``cplN_ready`` is low when port N's four-entry queue is full, during a core
reset and the clearing walk, and when the release queue has no room for three
more entries. The room counts one entry for every completion served in the
last three cycles, whether it makes a release or not. So with both ports busy
on different banks and the release queue empty, the ports take about three
completions every two cycles. At most one release is sent a cycle, and the
engine must take it.

A chunk is admitted when its flow's count is below ``LIMIT`` and below
0xFBFFFF, and its count then grows by ``n``. A chunk has at most ``2^18 + 1``
segments (a 30-bit length at a 4 KB grain), and 0xFBFFFF is
``2^24 - 2^18 - 1``, so no admit takes a count past ``2^24 - 1``. A ``LIMIT``
above 0xFBFFFF, its reset value among them, therefore acts as 0xFBFFFF, and
``LIMIT`` reads back as written. A chunk held at the bound waits like a chunk
held at ``LIMIT``. With ``LIMIT`` at 0 no chunk is admitted, and the first
chunk holds the pipeline until ``LIMIT`` is raised. The frozen design and the
layouts of releases 1.0 and 1.1 compare with ``LIMIT`` alone: there a chunk
admitted at a count of 0xFBFFFF or above can take the exact count past
``2^24 - 1``, the clamp drops the excess, and the flow sends its drain release
while segments are still outstanding.

Window generation check
-----------------------

The collective engine writes the generation of the windows that a chunk
addresses into descriptor bits [127:120]. The block compares this byte with
the generation field (bits [8:1]) of every window entry that the chunk
touches, which are windows ``w0`` to ``w1`` of the rank, one to eight entries.
Entries that the chunk does not touch are not compared. When every touched
entry holds the descriptor's generation, the chunk is served as before, and
each of its segments carries that generation in bits [115:108]. When any of
them differs, none of the chunk's segments is issued, the flow's count and
round-robin position are not changed, and one error release with code 12 is
sent.

Every value from 0 to 255 is a generation, and zero is compared like any
other. The frozen design's code 10 for nonzero bits [127:120] does not exist
in the changed design, because no descriptor bit is reserved any more. Code 10
is never sent and is not reused, so you can decode the releases of both
designs with one table.

A chunk gets the first code in this order that applies:

=====  ====  ================================================================
order  code  the chunk is rejected when
=====  ====  ================================================================
1      1     the context is invalid
2      2     the length is zero
3      3     the rank is not below the rank count
4      4     the chunk runs past the rank's windows
5      5     the chunk touches more than eight windows
6      6     the index of the last window is 2,048 or more
7      7     no path is left
8      8     a touched window is invalid
9      9     a touched window is shorter than the part of the chunk that it holds
10     12    a touched window's generation differs from the descriptor's
=====  ====  ================================================================

Codes 1 to 9 are defined as in *Peer address resolver*, section Resolution,
and keep their order, so a chunk that the frozen design rejects with one of
them gets the same code from the changed design. An invalid window keeps
code 8 whatever its generation, because the generation bits of an invalid
entry carry no meaning. The clearing walk leaves every entry at generation 0
with its valid bit 0, and a descriptor with generation 0 must still learn that
the window is not loaded. A short window keeps code 9 because the compare
takes the place of the reserved byte test, which came last, and so leaves
codes 1 to 9 as they were.

The error release of a chunk with flow ``f`` is:

===========  ==================================================================
bits         value
===========  ==================================================================
[9:0]        the descriptor's flow
[10]         1
[14:11]      12 (``4'b1100``)
[31:15]      zero
===========  ==================================================================

It enters the release queue as the release of a rejected chunk, in the order
of section Ordering and collisions. A mismatched chunk is rejected like a chunk
with code 8 or 9: it is not admitted, so ``LIMIT`` never holds it, and it sends
exactly one release, also when it would have been cut into more than F
segments.

A chunk may span several windows only if they carry one generation. To move a
range of windows to a new generation, write all of them before you send chunks
with the new generation.

A table write that changes a window's generation follows the rule for table
writes against chunk reads in that section. The chunk compares with the
generation of the entry that it read, the same read that gives its segments
their base, key, device and generation. A chunk accepted after the write's
OKAY compares with the new generation. For a chunk accepted before the OKAY
the outcome is free: it uses the old or the new entry, depending on whether
its window read came first, so it can pass with the old generation or get
code 12, and the other way round for a descriptor with the new generation.
A chunk reads all its windows in one cycle and keeps them until its last group
is produced, and the block serves table writes one at a time in the order of
their OKAY responses. A chunk therefore sees every write that was served
before its read and none after it. The compare is made once per chunk, also
for a chunk that passes and then holds at ``LIMIT``.
A chunk that passed its check and then waits at ``LIMIT`` keeps the entry
that it read, and issues with it when its flow drains, also after a later write
to that entry. To move a window to a new generation with a fixed outcome, stop
sending chunks with the old generation, send a chunk of length zero after the
last of them and wait for its error release (code 2), write the entry, and
send chunks with the new generation after the OKAY. The error release of the
chunk of length zero leaves only after every earlier chunk has read its
windows (section Ordering and collisions). A drain release does not serve,
because a chunk that has been accepted but waits before its admit is not in
its flow's count and can still read the entry after the write. The testbench accepts either outcome for a chunk
accepted before the OKAY, and checks that the chunk's segments, or its
release, all come from the one entry that it read.

AHB-Lite slave
--------------

The slave serves word accesses only (``ahb_hsize`` = 2 and ``ahb_haddr[1:0]`` =
0). IDLE and BUSY transfers get a zero-wait OKAY. Every NONSEQ or SEQ transfer
to the block is one access and gets at least one wait state, because the
slave drives its outputs from flops. A write to a table word other than the
entry's last is kept in the slave's staging and answered OKAY without reaching
the core. Every other access crosses to the core clock and inserts wait states
until the core has served it, so its OKAY means that the core has acted: a
write has taken effect, and a read returns the current value. The number of
wait states is not part of the interface.

An ERROR response takes two cycles: ``ahb_hresp`` is 1 with
``ahb_hreadyout`` low, then 1 with ``ahb_hreadyout`` high. These get ERROR:

* a size other than a word, or a misaligned address,
* an unmapped address,
* any mapped address while the core is in reset or in its clearing walk.

A staged word answered with ERROR is not stored.

The slave sees the core reset through a two-flop synchronizer, so ERROR starts
two or three ``fabric_clk`` cycles after ``core_rst_n`` falls. A staged table
word written in that window gets OKAY and stays in staging. A write to a
read-only register is ignored and gets OKAY.

Register map
^^^^^^^^^^^^

====================  ==================  ======  ==============  ============================================
byte address          name                access  reset value     contents
====================  ==================  ======  ==============  ============================================
0x0000 to 0x07FF      context table       R/W     cleared         entry ``c`` at ``8c``, word ``w`` at
                                                                  ``+4w`` (w = 0, 1)
0x1000 to 0x2FFF      weight table        R/W     not reset       flow ``f`` at ``0x1000 + 8f``, word ``w`` at
                                                                  ``+4w`` (w = 0, 1)
0x4000                ``LIMIT``           R/W     0x00FF_FFFF     count limit
0x4004                ``STATUS``          R/W1C   0x0000_0001     status
0x4008                ``UNDERFLOW_FLOW``  RO      0x0000_0000     flow of the last underflow
0x400C                ``ID``              RO      ``F``           build parameters
0x8000 to 0xFFFF      window table        R/W     cleared         window ``i`` at ``0x8000 + 16i``, word ``w``
                                                                  at ``+4w`` (w = 0 to 3)
====================  ==================  ======  ==============  ============================================

Every other address is unmapped. Word ``w`` of an entry holds entry bits
``[32w+31:32w]``. "Cleared" means that the clearing walk writes the whole entry
to zero after a core reset. The weights keep their contents through a reset and
are undefined after power-up. The reset values of the registers are those that
the first readable access returns after a core reset.

=========================  ======  ==========  ======================================================
register and bits          access  reset       meaning
=========================  ======  ==========  ======================================================
``LIMIT[23:0]``            R/W     0xFFFFFF    a chunk is admitted while its flow's count is below it
                                                   and below 0xFBFFFF; reads back as written
``LIMIT[31:24]``           RO      0
``STATUS[0]``              RO      1           core ready
``STATUS[1]``              R/W1C   0           sticky underflow, cleared by writing 1
``STATUS[31:2]``           RO      0
``UNDERFLOW_FLOW[9:0]``    RO      0           flow of the most recent underflow; when both ports
                                                   underflow in one cycle, it takes port 1's flow
``UNDERFLOW_FLOW[31:10]``  RO      0
``ID[3:0]``                RO      F           the built ``SPLIT_FANOUT``, 3 to 6
``ID[31:4]``               RO      0
=========================  ======  ==========  ======================================================

``STATUS[0]`` reads 1 whenever the read succeeds, because the core is ready.
To wait for the end of a core reset, read ``STATUS`` until the response is
OKAY.

Table access
^^^^^^^^^^^^

The slave keeps one staging register per table: one word for the context
table, one for the weights and three for the window table. A write to any word
but an entry's last one stores that word in staging. A write to the last word
(word 1 of a context or weight entry, word 3 of a window entry) writes the
whole entry at once, from the staged words and this word, to the entry that the
last word addresses. The last word's write leaves the staged words as they
are. The staging has a place per word: a write of word ``w`` replaces staged
word ``w`` only. The staging is per table, not per entry: write an entry's
words in one sequence with the last word last, because a write of word ``w`` of
another entry of the same table replaces staged word ``w``. Staged words are
undefined after a fabric reset.

A table read fetches the whole entry and returns the addressed word. It does
not see staged words.

Ordering and collisions
-----------------------

====================================  ==================================================================
requests that meet                    outcome
====================================  ==================================================================
a table write and chunks that read    A chunk reads each entry whole, never a mix of old and new words.
the same entry                        A chunk accepted after the write's OKAY uses the new entry. A chunk
                                      accepted before it uses the old or the new entry, depending on
                                      whether its read came first. A chunk reads the context and weights
                                      three cycles before its windows, so it can see a new context with
                                      old windows: after the communicator's last chunk, send a chunk of
                                      length zero and wait for its error release (code 2) before you
                                      rewrite its windows. A window's generation follows the same rule
                                      (section Window generation check).
a table write and a stream of         The chunk reads have priority. After eight cycles of waiting,
chunk reads of the same macro         ``desc_ready`` falls for one cycle and the write is served.
the admit and completions on one      One write merges them: ``new = old + n - k0 - k1``, clamped as 
counter row                           above, with at most one release for each flow of the row. The admit
                                      decision compares the count before this cycle's completions.
two completions on one bank, other    Served in successive cycles, the ports taking turns. A completion
rows                                  that has waited 16 cycles at its queue head goes first. The counts
                                      and releases of each flow are the same in either order.
a completion and a stream of admits   The admits have priority until the completion has waited 16 cycles
on one bank, other rows               at its queue head. Admits to that bank then wait until it is served.
the three sources of the release      Taken in one cycle in this order: the release caused by port 0's
queue                                 completion, the one caused by port 1's completion, the one of a
                                      rejected chunk. Releases leave one a cycle in that order, after all
                                      those of earlier cycles. The error releases of rejected chunks leave
                                      in the order in which the chunks were accepted.
a ``LIMIT`` write and a held chunk    The held chunk compares with the new limit from the second cycle
                                      after the write is served. The write never waits for the chunk.
a ``STATUS[1]`` clear and an          The underflow wins and the bit stays set. ``UNDERFLOW_FLOW`` takes
underflow in the same cycle           the new flow.
AHB access during a core reset or     ERROR on every mapped address. An access that was waiting for the
the clearing walk                     core when the core reset began ends with ERROR, and a table write
                                      in it may or may not have reached the macro before the walk clears
                                      it.
AHB transfer while ``fabric_rst_n``   Not carried out, with ``ahb_hreadyout`` high, except a transfer whose
is low                                data phase continues after the pin rises, which is served. The master
                                      must not start a transfer then.
AHB transfer in the first cycle       Served: the slave inserts wait states until its synchronized reset
after ``fabric_rst_n`` rises          has ended.
====================================  ==================================================================

Resets
------

Both reset pins are asynchronous inputs, active low, and reach the logic
through two-flop synchronizers in each clock domain, so both clocks must run
while a reset is applied. Hold each reset low for at least four
``fabric_clk`` cycles (8 ns). The logic of each domain enters reset two to
three of its cycles after the pin falls and leaves it two to three of its
cycles after the pin rises. Until the core logic enters reset, the core ports
can still transfer, up to the third ``core_clk`` edge after ``core_rst_n``
falls, and those transfers are abandoned with the rest (section Core reset
alone).

Core reset alone
^^^^^^^^^^^^^^^^

All core state is cleared and the clearing walk runs for 256 ``core_clk``
cycles after the synchronized reset ends. Until the walk ends, ``desc_ready``,
``cpl0_ready`` and ``cpl1_ready`` are low, ``segN_valid`` and ``rel_valid`` are
low, and every mapped AHB address gets ERROR. ``cpl0_ready`` and ``cpl1_ready``
rise with ``desc_ready`` when the walk ends. The walk zeroes every context
entry, every window entry and every counter word, including the round-robin
position. ``LIMIT`` returns to 0xFFFFFF, ``STATUS[1]`` and ``UNDERFLOW_FLOW``
to 0. The weights and the slave's staging keep their contents.

Chunks, segments and releases in the block are abandoned. Reset transport and
the collective engine with the core, or apply the core reset only when they
are idle: completions for segments issued before a core reset are not
supported. A descriptor offered in the first cycle after the walk ends is
accepted, and is rejected with code 1 until its context is loaded.

Fabric reset alone
^^^^^^^^^^^^^^^^^^

The AHB slave and its side of the crossing are cleared. While ``fabric_rst_n``
is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is 0. Both are gated by the
pin itself, so they follow it without a clock edge, within one ``fabric_clk``
period in functional mode. The core side completes or drops the access that it holds as a whole.
Traffic on the descriptor, segment, completion and release ports continues
unchanged, and the tables and registers keep their contents.

Test mode
---------

In functional mode ``scan_en`` and ``test_mode`` are 0. With ``test_mode`` at
1 the reset pins act on the logic directly, bypassing the synchronizers. With
``scan_en`` at 1 every flop shifts from ``scan_in`` to ``scan_out`` on sixteen
chains of at most 800 flops, each on one clock. Chains 0 to 14 hold the
``core_clk`` flops and chain 15 the ``fabric_clk`` flops.
