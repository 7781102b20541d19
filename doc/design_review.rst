Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and worked from the requirements and the plan alone. They worked concrete
cases through it and reported only faults that they could show with a failing
case. A second reading of the fixed plan found three more (rows a to c). The
plan was fixed as below, and *Peer address resolver* and *Interface* describe
the fixed design. Each row names the testbench run or the flow run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 35 12

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - One round-robin position for the whole block ignores each flow's weights.
       Flow A (weight on path 0 only) and flow B (eight equal weights) alternate
       one-segment chunks, and every segment of B goes to path 1.
     - serious
     - Each flow has its own position and its own weights, through the
       256-slot bit-reversed calendar. No path state is shared between flows.
     - paths
   * - 2
     - Port queues of two entries with a flopped ``segN_ready``. A credit is
       away for three cycles, so a port carries two segments in three cycles,
       0.89 F at F = 6 against 0.98 F. Popping on the flopped ready sends one
       segment twice.
     - serious
     - Three entries a port, with room counted as credits. ``segN_ready``
       loads the output register in the same cycle, and its flopped copy only
       returns the credit.
     - ready, workload
   * - 3
     - A streaming flow starves its own completions. Flow 3 is admitted every
       cycle, its completions wait behind the admits in the same bank, the
       count reaches the limit and the chunk rate falls to 0.5.
     - serious
     - Each bank's write merges the admit and the completions for the same row
       in one cycle.
     - flow_update, workload
   * - 4
     - A held counter value goes stale. Chunk Y reads count 4 and waits behind
       a held chunk while its flow's completion writes 0. Y then writes
       ``4 + n``, the flow never drains and no release comes.
     - serious
     - Every stage that holds a counter value takes each write to its row
       until the chunk is admitted or dropped.
     - limit
   * - 5
     - A 32-bit AHB write to a 128-bit window entry or a 64-bit context entry
       rewrites the whole row, because the macros have no write mask.
     - serious
     - The slave stages the entry and writes it whole on its last word. A read
       returns one word of a whole-entry read.
     - tables
   * - 6
     - A held chunk blocks the write that would release it. With the limit at
       0, a chunk holds at admit, the limit write waits behind it in the
       pipeline, and ``ahb_hreadyout`` stays low forever.
     - serious
     - Configuration accesses do not travel with chunks. Each macro has a port
       arbiter with a one-cycle bubble after eight cycles of waiting, ``LIMIT``
       and ``STATUS`` are written directly, and ``LIMIT`` resets to its
       largest value.
     - limit
   * - 7
     - The first AHB transfer after ``fabric_rst_n`` rises completes OKAY while
       the slave is still in its synchronized reset and is lost. Writes to
       core registers during a core reset or the clearing walk are lost the
       same way.
     - serious
     - The address phase is captured in flops without reset and answered with
       wait states until the reset ends. Every core-side address gets ERROR
       during a core reset and the walk.
     - fabric_reset, core_reset
   * - 8
     - A completion overshoots a flow (count 3, two completions of 2). The count
       saturates at zero with no release, and the engine waits forever.
     - serious
     - A write whose exact result falls below zero sends an error release
       with code 11, unless the count plus the admit merged with it was zero,
       and sets the sticky bit.
     - limit
   * - 9
     - A core reset alone while transport holds segments. Old completions
       drain the flow's new chunk early and release it while its segments are
       in flight.
     - serious
     - No change to the logic. Transport and the collective engine must be
       reset with the core or be idle, and completions from before a core reset
       are not supported.
     - core_reset
   * - 10
     - Ranks past the end of the window table alias other ranks' windows: rank
       2,048 with base 0 and one window per rank resolves to window 0.
     - minor
     - No wrap. A window index of 2,048 or more rejects the chunk with code 6.
     - errors
   * - 11
     - Forming a group from the next F calendar positions loses throughput
       with unequal weights: weights (2,1,1,1,1,1,1,1) give 3.6 segments a
       cycle at F = 4 where the ports could take 4.
     - serious
     - A lane whose path repeats, or whose port has no credit, waits alone
       while the other lanes issue.
     - paths
   * - 12
     - The planned size of 96,000 cells in the limits lets synthesis reach
       144,000 cells, three times the estimate.
     - minor
     - None. The planned size is a ceiling at twice the estimate, because
       synthesis settings alone move the count by half. The design is held to
       about 48,000 cells by ``SPLIT_FANOUT``, and the count is reported
       (47,440 at F = 4 in the first synthesis).
     - synthesis cell count in the run table
   * - 13
     - The pipeline table is one cycle short. With the bank addresses in flops
       in the channels, the window data is registered at the end of cycle 5,
       not 4.
     - minor
     - Stages renumbered. The first segment reaches the pins 10 cycles after
       acceptance, against 11.
     - workload (``latency_cycles``)
   * - a
     - Path choice follows the address, not the flow's sequence of segments.
       32 one-segment chunks of one flow at the same offset all take path 0.
     - serious
     - The position is kept per flow in the counter word and advances by
       ``n`` on every admit.
     - paths
   * - b
     - A flow streaming chunks into one counter bank keeps the bank busy in
       every cycle, so another flow's completion and release in that bank wait
       without limit.
     - serious
     - Starvation guard: a completion that has waited 16 cycles at its queue
       head holds the admits to that bank until it is served.
     - limit
   * - c
     - A waiting lane can be overtaken forever by newer segments for the same
       path.
     - serious
     - The grant for each path follows segment order, kept in an F x F matrix
       together with the paths of the lanes still waiting in the stage 7 slot.
       A waiting lane is granted before any later segment for its path.
     - paths

Late change: window generation check
------------------------------------

The window generation check was reviewed before its patch in the same way, by
a reviewer who had no part in it and got only the requirements and the
change's plan (*Peer address resolver*, section Late change: window
generation check, and *Interface*, section Window generation check). Rows 2
and 4 were answered by sections of *Interface* that the reviewer did not get,
and the others were fixed in the plan as below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 35 12

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - g1
     - The window check endpoints keep 26 ps of setup slack at SS in r15, and
       a synthesis of the whole changed RTL estimates -30 ps on the path from
       ``s5_length`` to ``s6_lane_valid``. The plan set no pass criterion.
     - medium
     - The ECO passes only with every window check endpoint met at SS in the
       changed layout's sign-off. The compare must join its cone no deeper
       than the code 9 term.
     - changed layout's sign-off (slack)
   * - g2
     - A 128-bit window entry takes four 32-bit writes with an OKAY each. A
       chunk that reads the entry between them sees the new generation with
       the old base.
     - medium
     - None needed. The slave stages an entry's words and writes the whole
       entry with its last word (*Interface*, section Table access), so the
       last word's OKAY is the write's OKAY.
     - tables
   * - g3
     - A chunk that passed and holds at ``LIMIT`` issues with the old entry
       long after a write's OKAY, and a chunk that waits before its admit is
       in no flow's count, so neither the OKAY nor the drain releases of the
       flows mark the point after which a write has a fixed outcome.
     - medium
     - The procedure sends a chunk of length zero after the last chunk with
       the old generation and writes the entry after its error release
       (code 2), which leaves only after every earlier chunk has read its
       windows. A drain release does not serve: a chunk that waits before its
       admit is not in its flow's count.
     - generation, for a chunk held across a write; the procedure with the
       chunk of length zero is not run by the bench
   * - g4
     - A window write during the clearing walk gets OKAY and is then cleared
       by the walk.
     - medium
     - None needed. Every AHB access to a table gets ERROR during a core reset
       and the walk (*Interface*, section Core reset alone).
     - core_reset
   * - g5
     - The frozen testbench loads nonzero generations and sends zero, so the
       changed design fails it and its rates cannot be measured.
     - medium
     - The testbench change is a patch in ``eco/`` applied to a copy. Its
       traffic carries the touched windows' generation.
     - patched bench, workload
   * - g6
     - Directed cases with few banks and multi-bit differences leave most
       mutants of the 64 compare bits and the 8 touched gates alive.
     - medium
     - The directed run flips each bit of the generation in each bank, and
       puts a mismatch in an untouched neighbour of each bank.
     - generation, mutants
   * - g7
     - The Logic text, read literally, ORs the touched-gated equality, so a
       matching chunk gets code 12. The gate list left out the touched gates.
     - low
     - The plan gives the exact expression and the full gate list.
     - generation
   * - g8
     - The Timing text derived the compare from the lanes, which hold only the
       current group, so a mismatch in the second group of a chunk would be
       seen after the first group issued.
     - low
     - The compare reads the eight bank read registers and the chunk's touched
       flags before the bank select.
     - generation
   * - g9
     - Code 12 is ``4'b1100`` and code 10 ``4'b1010``, so two bits of
       ``s6_error`` change cone, not one.
     - low
     - The plan names both cones for the ECO.
     - changed layout's equivalence
   * - g10
     - The release written as a concatenation ``{f, 1, 12}`` contradicts its
       bit table.
     - low
     - The release is given by its table alone.
     - generation
   * - g11
     - The plan did not say whether a mismatched chunk at ``LIMIT`` waits, or
       that a rejected chunk of more than F segments sends one release.
     - low
     - A mismatched chunk is rejected like one with code 8 or 9: it is never
       admitted, so ``LIMIT`` does not hold it, and it sends exactly one
       release.
     - generation
   * - g12
     - A chunk spanning windows of different generations can never pass.
     - low
     - The rule is stated: windows that one chunk spans carry one generation.
     - generation
   * - g13
     - The plan did not say which outcome the reference model predicts for a
       chunk accepted before a write's OKAY.
     - low
     - The testbench accepts either outcome and checks that the chunk's
       segments or release come from the one entry that it read.
     - generation
   * - g14
     - No figure for the cells that the ECO moves or for the SLVT share.
     - low
     - The ECO stage counts added, removed, resized and moved cells against
       the closed layout, and the changed layout's checks report the SLVT
       share.
     - ECO stage report, checks
