r03 to r07: closing placed timing
=================================

After r01 the admit decision of the flow counters was moved one cycle
earlier into registers (commit 7c03372). The path from the counters through
the stall to the window macros went from -102 ps to a positive slack, and the
next paths came up.

r03 missed by 70 ps on the configuration read: the table entry came straight
from nine macro outputs across the die into the word select of the core
configuration block, started by the word-select register. The bank enables
of the window index waited for the full error code, including the 32-bit
index adder (-47 ps). Both were fixed in the RTL (commit 54c2ad7): the entry
is registered before the word select, and the bank reads are enabled by the
registered early errors only.

r04 then missed by 130 ps on a net, not on logic:

::

   Startpoint: u_config.clear_active
   Endpoint: u_front.g_bank[7].u_bank.u_macro.u_macro
     499.4 ^ rebuffer11064/Y (BUFx8)   99.5 fF, 8 loads along the north edge
     995.3 ^ u_macro/wd_in[56]          slew 1115.9 ps, slack -130.3

The window write data is one net per bit to all eight banks. Repair had left
it unbuffered because no slew limit applied at the macro pins. The
constraints now set 227 ps on the whole design, the SRAM views' own limit.

r05, with the limit, missed by 154 ps on unsized buffer chains of the
configuration buses (the request registers in the west column drive every
table macro). Placement had no setup repair. r06 added repair before
legalization and got worse (-320 ps): repair dropped buffers into fenced
regions, and legalization moved cells up to 229 um. r07 repairs after
legalization and legalizes again (largest move 89 um) and meets timing.

=====================  ========  ========  ========  ========  ========
figure                 r03       r04       r05       r06       r07
=====================  ========  ========  ========  ========  ========
WNS (ps)               -69.6     -130.3    -154.3    -319.9    0.0
TNS (ps)               -515.9    -1,277.3  -2,309.7  -2,007.2  0.0
design area (um2)      25,235    25,313    25,653    25,629    25,762
=====================  ========  ========  ========  ========  ========

r07's placed netlist was proved equal to the RTL (equivalent, 26 s). Its
cells are 9.9% super-low Vt, 16.8% low Vt and the rest regular, out of
64,836 placed standard cells (taps and macros aside). Its longest scan chain
holds 790 flops (chain 1, by the chain trace of the netlist).

Split fan-out
-------------

The first synthesis (r01, commit daefef6) gave 47,440 cells at
``SPLIT_FANOUT`` = 4, the planned value and the one nearest 48,000, so it
was kept. The registered admit decision then added about 4,000 cells. At the
RTL of r07, synthesis gives 47,792 cells at F = 3, 51,477 at F = 4 and
54,768 at F = 5. F = 5 no longer fits the scan target: its 12,685 registers
leave about 12,300 in the core domain against 15 chains of at most 800.
F = 3 would lose a quarter of the segment rate for 7% of area, so F stays
at 4.

Not run: clock tree, routing, the fast corner and shift-mode timing; the
shift constraints were checked only for endpoints and matches.
