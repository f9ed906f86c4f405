R05: hold repaired on the routed layout, second full sign-off run
=================================================================

R04b left one hold miss at the fast corner, in both modes::

  u_feature_plane/scale_wdata_q[2][26]  ->  u_feature_plane/u_bank5/u_macro/A_DIN[26]   slack -0.0059 ns

The SRAM asks 0.36 ns of hold on its data pins at the fast corner, and the
macro is clocked ahead of the registers that write it. Hold is repaired after
the clock tree with a 0.1 ns margin, but the margin wears away in detailed
routing, and a margin of 0.15 ns before routing gave no better result. The
flow's own extraction of the routed layout read this pin at +0.011 ns, so the
flow saw no miss at all.

Fix
---

``make eco`` now follows ``make finish``. It reads the routed database,
extracts it, repairs hold and setup on those wires with a 0.05 ns hold margin,
routes only the nets that changed, puts the fillers back and checks the
wiring. The flow then writes its final reports and GDS as the variant ``eco``,
which is the layout that sign-off, the reports and the hand-off read. On the
layout of RTL ``8c986b2`` the step added 99 hold buffers and took about a
minute; the router left no violation, and ``check_wiring`` found no fault.

============================== ============ ============
Flow view (own extraction)     before       after
============================== ============ ============
setup, slow corner             +0.504 ns    +0.502 ns
hold, fast corner              +0.011 ns    +0.096 ns
hold, slow corner              +0.035 ns    +0.237 ns
utilization                    54.3%        54.3%
============================== ============ ============

A build from a clean clone at ``ea7a3fa`` gave the same DEF, byte for byte.

Sign-off on the repaired layout
-------------------------------

Two full runs of the sign-off command read this layout. The first
(``signoff run signoff/hog.toml`` on the build of ``53de056``) ran the kit's
deck with its extra rules. Every check passed except two: ``slack`` failed
only because the two hold rows of R04b were still pending and nothing failed
under them, and ``drc`` stopped at the command's time-out. The main deck
(front end, back end, wells) and five of the six extra decks found no marker,
the front-end extras after 1 h 45 min on one core, but the latch-up rules
LU.c and LU.c1 had not ended after 180 minutes::

  OPEN  drc          2 of 3 items passed, 11674 s
          error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

A release of a block over 10,000 cells leaves the extra rules out, so the
configuration now does the same (``[decks] extra_rules = false``) and the main
deck runs in full. The record run below is ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone at ``18f71b1``.

It ended with SIGNOFF PASS in 34 minutes, 28 checks passed and none open::

  PASS  slack        42 of 42 items passed, 249 s
  PASS  electrical   19 of 19 items passed, 240 s
  PASS  gatesim      18 of 18 items passed, 570 s
  PASS  mutants      2 of 2 items passed, 841 s
  PASS  power        4 of 4 items passed, 902 s
  PASS  ir           2 of 2 items passed, 1018 s
  PASS  drc          3 of 3 items passed, 1213 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  lvs          10 of 10 items passed, 1214 s
  SIGNOFF PASS hog: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The notes of that run also say what was not judged. The lock was not
compared, because the clone stands alone; the kit's density rules were not
run; the SRAMs are black boxes to DRC and LVS; glitch power is left out; and
237 of the 20,077 compare points of the RTL check rest on 20,000 random
cycles rather than a proof. Its figures are in ``runs/signoff.csv``.

============================== ============== ============
Sign-off figure                R04, R04b      R05
============================== ============== ============
setup, slow corner (func)      +0.112 ns      +0.112 ns
hold, fast corner (both modes) -0.006 ns      +0.088 ns
power on the workload (typ)    35.4 mW        35.5 mW
static IR drop VDD / VSS       0.17 / 0.16%   0.12 / 0.13%
DRC, main deck                 not ended      0 markers
verdict                        FAIL           PASS
============================== ============== ============

Correlation
-----------

The flow's timer and the sign-off command read the same routed layout
differently. Hold on the SRAM pins differs by about 17 ps, which the 0.05 ns
margin covers. Setup differs by about 0.39 ns on the register file's read
path (flow +0.50 ns, sign-off +0.11 ns). The total wire capacitance of the two
extractions agrees within 3%, so the wires are not the cause. Most of the gap
lies in two weak stages near the end of the read multiplexer (a ``nand4_1``
driving 54 fF and a ``nor2_1`` driving 70 fF), which sign-off reads about 12%
slower. Setup still passes at sign-off, so it is left as it is, and a future change
that costs setup must be judged at sign-off rather than in the flow.

The kit's fast SRAM view writes the ``max_capacitance`` of the read data pins
as the string ``"6.4e-14"``, which the flow takes for 6.4e-14 pF and reports
as 448 pins over their limit. The sign-off command reads the limit as 64 fF,
and its electrical check passes on every pin.

Project checks
--------------

All run from ``make signoff`` on the repaired layout; each also fails on a
broken input (the ``-bad`` targets).

- Floorplan and chains (``make check-floorplan`` on the routed DEF):
  utilization 53.8% without fill, keep-out, pin sides, macro orientations and
  layers held, four chains of 1,500, 1,501, 1,501 and 1,501 flops with a
  lockup latch at each change of clock, 0 failures. The chain check is new in
  this run; the broken layout fails it on a missing lockup latch, a chain
  ending on a synchronizer's first stage and three missing chains.
- Clock trees (``make report-cts``, on the final extraction). The tree of
  ``clk`` reaches its registers between 1.706 and 1.896 ns at the slow corner
  (0.191 ns spread) and between 0.735 and 0.819 ns at the fast one; gated and
  free branches differ by 0.038 ns on average at the slow corner. ``hclk``
  spreads over 10 ps. Every SRAM is clocked 51 to 266 ps (slow) and 34 to
  111 ps (fast) ahead of its first read register, and no clock net drives
  over 8 pins. The report now fails on any of these, and fails on the
  placement before the tree.
- Register file read ports (``make rf-ports``): setup at least +0.542 ns
  (slow), hold at least +0.315 ns (fast), on every port.
- Scan shift simulation of the routed netlist: all four chains shift a pattern
  in and out (6,003 flops); a copy with one link cut fails.
- Hand-off views (``make handoff``): LEF, Liberty at both corners, netlist,
  SPEF and SDC written and checked; clock-to-output of the ``clk`` outputs at
  most 5.210 ns slow and 2.257 ns fast.

The 7,168 off-grid Metal1 pin shapes that R04 quoted inside the SRAMs' GDS
came from the kit's own DRC script with its off-grid table, which the sign-off
deck does not contain; the sign-off deck finds no marker on this layout.
