Units and their interfaces
==========================

This page fixes the module boundaries of ``par`` so that each unit can be
written and tested on its own. Field positions, error codes and register
addresses stand in ``rtl/par_pkg.sv`` and in the interface description; the
names here are those of the RTL.

Conventions
-----------

Every module of the core domain takes ``clk`` (``core_clk``) and ``rst_n``, the
synchronized core reset, active low and applied synchronously. Fabric-domain
modules take ``fabric_clk`` and their own synchronized ``rst_n``. No flop has
an asynchronous reset. Data registers have no reset; only control state
(valid bits, counters, pointers, state machines) is reset.

A register loaded at clock edge ``Ek`` after the accepting edge ``E0`` is a
stage ``k`` register. The logic of cycle ``k`` runs between the stage ``k-1``
registers and the stage ``k`` registers. A macro whose address is presented in
cycle ``k`` samples it at ``Ek``; its data appears in cycle ``k+1`` (218 ps
after the edge) and is registered at ``Ek+1``.

``SPLIT_FANOUT`` (F) is a parameter of ``par`` with a default of 4 and a legal
range of 3 to 6. It is passed down unchanged; nothing overrides it elsewhere.

Pipeline
--------

========  ===========================================================  ===============
cycle     work                                                         unit
========  ===========================================================  ===============
0         descriptor captured in the two-entry skid buffer             par_desc_skid
1         context address (communicator) and weight address (flow)     par_lookup
          to the macros; ``offset + length - 1`` precomputed
2         context and weights registered                               par_lookup
3         window indices, segment count ``n``, ``G``, early errors,    par_window_index
          bank addresses into flops beside each bank
4         window banks read                                            par_window_bank
5         each bank's 128 bits registered beside the bank; counter     par_window_bank,
          read for the chunk's flow                                    par_flow_counters
6         checks on every touched window, bank select into F lanes     par_splitter
          (one group of up to F segments a cycle)
7         admit against the flow counter, remote address add,          par_admit
          round-robin position
8         path choice, lanes refilled (path known on entry)            par_path_choice,
                                                                       par_lanes
9         segment-order grant per path, crossbar, port queue write;    par_lanes,
          the queue's output flops drive the pins                      par_crossbar,
                                                                       par_port_queue
========  ===========================================================  ===============

The output flops are loaded at ``E9`` and transport samples the first segment
at ``E10``: ``latency_cycles`` is 10 on an idle block, against the limit of 11.
The extra stage against the first plan carries the per-flow round-robin
position from the counter word into the path choice.

A chunk with more than F segments stays in stage 5 for ``ceil(n/F)`` cycles:
the splitter reads the held bank registers once per group, and stages 0 to 4
stall behind it. A stalled stage never reads its macro again. Each
``par_window_bank`` and ``par_lookup`` keep the macro output in a hold register
while their stage stalls (about 1,150 flops in all), so the macros stay free
for configuration accesses.

Unit list
---------

One module per file, file name equal to the module name.

==========================  ======================================================
module                      function
==========================  ======================================================
par                         top: ports, unit instances, scan ports
par_pkg                     sizes, field positions, error codes, register map
par_reset_sync              reset synchronizer with test-mode bypass
par_sync                    two-flop bit synchronizer
par_clock_gate              clock gate wrapper, kit ICG with test enable
par_sram_256x128            wrapper of ``fakeram_256x128``
par_sram_256x64             wrapper of ``fakeram_256x64``
par_regfile_128x64          wrapper of ``fakeregfile_128x64``
par_desc_skid               west input skid buffer and ``desc_ready``
par_lookup                  context macro, four weight macros, their arbiters
par_window_index            stage 3 arithmetic and early errors
par_window_bank             one window bank: address flops, macro, arbiter,
                            read register (eight instances)
par_splitter                window checks, group generation, bank select
par_admit                   admit stage, remote address add, position
par_path_choice             calendar position to path, one lane
par_lanes                   F lanes, segment order, per-path grant, credits
par_crossbar                F-to-1 select in front of each port queue
par_port_queue              three-entry queue whose head drives a segment port
par_flow_counters           four counter banks, merged updates, snoop, admit
                            values, completion queues
par_counter_bank            one counter bank's read-modify-write pipeline
par_cpl_queue               four-entry completion queue of one port
par_release_queue           release queue, three writes and one read a cycle
par_ahb_slave               AHB-Lite slave, entry staging, fabric side of the
                            crossing
par_config_cdc_core         core side of the configuration crossing
par_config                  core configuration: limit, status, table access,
                            port arbiter requests, bubble, clearing walk
==========================  ======================================================

Interfaces between units
------------------------

The descriptor front end (``par_desc_skid``, ``par_lookup``,
``par_window_index``, ``par_window_bank``) hands each chunk to the splitter
through the stage 5 registers:

=====================  =======  ===================================================
signal                 width    meaning
=====================  =======  ===================================================
s5_valid               1        a chunk sits in stage 5
s5_ready               1        from the splitter: the chunk leaves stage 5 at this
                                edge (its last group is produced, or it is rejected;
                                a chunk of more than F segments rejected by the
                                window checks leaves one cycle after its group)
s5_flow                10       descriptor flow
s5_offset              56       descriptor offset
s5_length              30       descriptor length
s5_reserved            8        descriptor reserved byte
s5_span_log2           6        window span, log2
s5_g_log2              6        ``log2 G = min(span, page size)``
s5_nseg                19       segment count ``n``
s5_win_first           11       index of the chunk's first window
s5_win_count           4        windows touched, 1 to 8
s5_weights             64       path weights with masked paths set to zero
s5_weight_sum          11       sum of the masked weights ``T``
s5_error               4        earliest error found in cycles 1 to 3, else 0
s5_window[b]           128      bank ``b``'s registered entry, ``b`` = 0 to 7
=====================  =======  ===================================================

Window ``i`` of the chunk (``i`` = 0 to ``s5_win_count - 1``) is global window
``s5_win_first + i`` and sits in bank ``(s5_win_first + i) mod 8``. Banks that
the chunk does not touch hold stale data and are ignored.

The splitter hands groups to the admit stage through the stage 6 registers:

=====================  ========  ==================================================
signal                 width     meaning
=====================  ========  ==================================================
s6_valid               1         a group sits in stage 6
s6_ready               1         from the admit stage: the group leaves at this edge
s6_first_group         1         group 0 of its chunk
s6_last_group          1         the chunk's last group
s6_error               4         final error code of the chunk (group 0 only);
                                 a rejected chunk has exactly one group and no lanes
s6_flow                10
s6_nseg                19
s6_weights             64        as in stage 5
s6_weight_sum          11
s6_lane_valid          F
s6_lane_index          F x 19    segment index ``j`` within the chunk
s6_lane_offset         F x 48    offset of the segment's start inside its window
s6_lane_length         F x 22    segment length in bytes
s6_lane_window         F x 94    the window's base (48), key (32), device (6) and
                                 generation (8)
=====================  ========  ==================================================

Admit interface between ``par_admit`` and ``par_flow_counters``:

=====================  ======  =========  =============================================
signal                 width   direction  meaning
=====================  ======  =========  =============================================
cnt_read_valid         1       to ctr     a chunk moves from stage 4 into stage 5;
                                          the counters read its flow's row
cnt_read_flow          10      to ctr
admit_valid            1       to ctr     group 0 of the oldest read chunk is in
                                          stage 6 and has no error
admit_flow             10      to ctr
admit_nseg             19      to ctr
admit_ok               1       from ctr   count below the limit and no completion is
                                          owed the bank (registered inputs only)
admit_position         8       from ctr   the flow's round-robin position
admit_fire             1       to ctr     admitted: count += n, position += n
admit_drop             1       to ctr     the oldest read chunk was rejected; its
                                          read is discarded
reject_valid           1       to ctr     a rejected chunk leaves stage 6: error
                                          release with ``reject_flow``, ``reject_code``
reject_flow            10      to ctr
reject_code            4       to ctr
release_room           1       from ctr   the release queue can take three entries
=====================  ======  =========  =============================================

The counters keep the read chunks in order (at most two between read and
admit). Every held value takes each update to its row, in the cycle in which
the bank takes it, until it is admitted or dropped.

Lane interface from ``par_lanes`` to the crossbar and queues: for each port
``p``, ``grant_valid[p]`` and ``grant_lane[p]`` select one of the F lane
registers, and ``credit_return[p]`` comes back from the queue one cycle after a
transfer at the pins. A returned credit can be granted in the cycle in which it
arrives, so the credit loop is two cycles long against three entries.

``par_admit`` loads a group into the stage 7 slots (A) once every lane of the
previous group has moved on. Lane ``i`` moves into its lane register (B) when
that register is empty or issues, so the lanes of one group can reach B in
different cycles. The grant therefore follows segment order, not load time.
An F x F matrix records which of two B lanes holds the earlier segment, each B
lane carries a flag that it came from the group now in A, and the paths of the
lanes still in A are held in flops. A lane in B is granted only when no earlier
segment for its path waits in A or B. Segments of one flow on one port thus
leave in segment order, and a waiting segment is never overtaken by a newer one
for its path.

Configuration access, from ``par_config`` to every table unit (a request is
held until its acknowledge):

=====================  ======  =========================================================
signal                 width   meaning
=====================  ======  =========================================================
cfg_req                1       a table access is pending
cfg_table              2       ``TABLE_CONTEXT``, ``TABLE_WEIGHTS`` or ``TABLE_WINDOW``
cfg_write              1       write the whole entry, else read it
cfg_index              11      entry: communicator, flow or window index
cfg_wdata              128     entry, right-aligned
cfg_ack                1       from the table unit that served it, one cycle
cfg_rdata              128     the entry read, with ``cfg_ack``
cfg_bubble             1       to ``par_desc_skid``: hold ``desc_ready`` low one cycle
clear_active           1       the clearing walk runs (256 cycles after a core reset)
clear_row              8       the row that the walk writes to zero this cycle
=====================  ======  =========================================================

A table unit serves a request in a cycle in which no chunk uses its macro, and
acknowledges it in the next cycle. ``par_config`` raises ``cfg_bubble`` for one
cycle after every eight cycles that a request waits. During the walk every
table unit and counter bank writes zero to ``clear_row`` (whole context and
window entries, counter rows below 128), and ``core_ready`` is low.

Signals from ``par_config`` to the rest of the core: ``core_ready`` (reset and
walk over), ``count_limit`` (24 bits, resets to its largest value). In the
changed design the counters take ``admit_limit`` in its place, ``LIMIT`` cut
to 0xFBFFFF (*Implementation plan*, section Late change: admit bound). From the
counters to ``par_config``: ``underflow_event`` and ``underflow_flow``.
