==============================================================================
r14 Functional ECO of release 1.1 on the routed 1.0 database
==============================================================================

The RTL of release 1.1 (``eco/pifo_1.1.patch``) was synthesized with the
script, libraries and cell list of release 1.0 and patched into the routed
netlist of release 1.0 by ``make eco``. The patch rebuilds the cones of every
compare point that the new netlist changes, reuses an old net only where a
proof holds it equal, and is proved equal to the new netlist before the
layout moves a cell. The new cells were placed around the locked cells of
1.0, the new flops were clocked from the nearest leaf of their clock gate and
joined the nearest scan chain with room, and the changed nets were routed
incrementally and repaired locally.

Three layouts were made. The first, on the RTL with the quick list as first
written, left -194.9 ps of setup slack at SS after repair on 1,314 endpoints,
and its incremental detailed route did not converge (1,349 violations after
29 minutes, stopped). Its worst paths ran from the quick list's bucket through
the 512-bit occupancy selects to the bank addresses, which synthesis alone had
timed at -417 ps. The quick list's marks were then kept in flops (section 4.4),
and the second layout routed with no violation and repaired to -47.6 ps, still
on the issue path from the bank outputs to the bank addresses, now through the
choice between the quick list and the active word. That choice was then made
from flops and the pointer stage only, and the third layout is the one below.
A netlist of the first RTL laid out by the whole 1.0 flow met timing at
+23.6 ps, which shows that the misses came from the fixed placement rather
than the logic.

The third layout was built by ``make eco`` on commit 4dd8df0 with the chain
ends traced from the scan ports (the second had left a second driver on
``scan_out[6]``, whose end the 1.0 repair had rebuilt under other names). Its
frozen figures and timing are listed below, from the ECO's own step reports
(``build/eco1/reports``) and the flow's timer. The sign-off figures follow.

=======================================  ==================
Figure                                   Value
=======================================  ==================
compare points changed                   3,085 of 7,866
registers added                          89
cells added by the patch                 12,093
cells removed                            12,286
buffers added by the repair              786
cells resized by the repair              1,486
existing cells moved                     75 (repair only)
nets routed by the incremental route     17,517
scan chains on ``clk``                   293 to 300 flops
=======================================  ==================

The patch replaces most of the bucket unit. The engine's choices feed the bank
grants, the free lists and the pointer-table writes, so about 3,000 compare
points change with it, and a cone is rebuilt whole wherever a reused net could
not be proved.

=====================================  ===========  ===========
Timing (flow timer)                    Setup, SS    Hold, FF
=====================================  ===========  ===========
release 1.0, final                     +46.9 ps     +11.8 ps
ECO, routed, before repair             -2,916.3 ps  -34.0 ps
ECO, after local repair                -50.6 ps     +15.1 ps
=====================================  ===========  ===========

Both netlists were proved equal to the patched RTL: the patched netlist before
layout and the final netlist after it (``make eco``, both EQUIVALENT). The
project's own checks on the final netlist passed: scan shift through all 24
chains, the four-state reset simulation of the RTL, synthesized and final
netlists, and the cell audit (54,737 standard cells, SLVT 3.90%, no excluded
cell).

The whole sign-off of ``signoff/pifo_eco1.toml`` was run at eight jobs on this
layout. It is not a sign-off. The lines that failed::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 3 ports meet logic with no buffer or pad between: rst_n, scan_out[16], scan_out[20]
    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.040308 ns (at least 0), u_bucket.u_bank[7].u_bank.u_macro/rd_out[52]
          to u_bucket.u_bank[0].u_bank.u_macro/addr_in[4]; 337 of 14571 endpoints miss, by 4.696 ns in all

    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 65.888 ps (at most 60), u_bucket.written_elem[34]$_DFF_P_/CLK; 36 of 6851 pins over
          fail slew/shift/TT: 65.888 ps (at most 60), u_bucket.written_elem[34]$_DFF_P_/CLK; 36 of 6851 pins over
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for pifo_eco1: run once with --record, and commit it
    SIGNOFF FAIL pifo_eco1 (not signed off): 26 passed; failed: slack, clocks, electrical, record

Every other check passed, among them structure (the chain ends), frozen (ports,
pins, pin order and outline of 1.0 kept), equiv, gatesim, lvs, drc, routing,
ir, power, bench, coverage, mutants and the goals, which include the four rate
goals of 1.1 (appends 1.5000 and 1.5000, hot 1.0909 and 1.3986). The record
check has nothing to compare until a passing layout is recorded.

The causes are known. The clock slew is that of the leaves that took the new
flops, which were hung on the nearest leaf of their clock gate without
rebuilding the leaf's buffer. The setup miss is the refill issue path from a bank's
output to the bank addresses, about 26 levels with every cell already SLVT,
which the locked placement of 1.0 leaves no room to shorten: the new cells
sit in the gaps around the bucket unit (picture ``eco1_cells.png``), and the
same logic laid out from scratch met timing. The port-buffer faults come from
the patch. Its rebuilt cones read ``rst_n`` at the port rather than behind the
port's buffer, and the ends of chains 16 and 20, which had no port buffer,
now end on the new inverter at the port. Both are faults of the patch script,
to be mended by taking an input from its port buffer's output and by ending a
rebuilt chain on a buffer. These are the fixes for the next attempt, together
with a resized or added leaf buffer for the new flops and, for the setup miss,
a placement that may move the unchanged cells of the bucket unit.

The pictures ``eco1_layout.png`` (the routed ECO) and ``eco1_cells.png`` (the
12,879 cells that are not in release 1.0, highlighted) were drawn from this
build. Not made: the hand-off views of 1.1, which need a signed-off layout,
and the layout measurement of the own checks, which reads the sign-off's
parasitics.
