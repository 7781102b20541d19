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
