R04: first routed layout and first full sign-off run
====================================================

The flow now runs from synthesis to GDS (``make finish``): scan flops swapped
after the floorplan, four chains stitched by location after global placement
(1,500 or 1,501 flops each, hclk flops between two lockup latches), clock
trees with clusters of at most 8 sinks and a 0.3 ns skew bound, repair after
the tree with the SDC read again, global and detailed routing on Metal1 to
Metal5, antenna repair and fill without decap cells. On eight threads it takes
about three minutes from the floorplan on.

Three causes decided the routing (the commits give each figure):

- Metal5 straps over the cells put via rows on every rail crossing and left
  Metal2 to Metal4 one vertical passage every 52.92 um; without them the
  overflow after placement fell from 44,171 tracks to 180.
- Two-cut via stacks from the rails, two sites of padding round the register
  file's cells, a soft blockage at the east strip's mouth and a 100 um central
  channel took it to 0 after the clock tree.
- The scale-1 and scale-2 SRAM rows abutted, and their Metal2 shapes on the
  shared edge were 0.05 um apart (2,576 M2.b faults in the kit's deck); they
  now stand one row apart.

Full sign-off run (``signoff run signoff/hog.toml``) on the layout built at
``83c76ff`` (RTL ``8c986b2``, 29,863 logic cells):

============ ======== ==========================================================
Check        Result   Figure or cause
============ ======== ==========================================================
design       PASS
bench        PASS     nine runs; frame 3,700,793 cycles, 443 cycles a window
coverage     PASS     90% of lines and branches or more
mutants      PASS     27 of 30 over all modules (3 survivors), control passing
gatesim      PASS     18 of 18, synthesized and final netlists
size         PASS     29,856 cells against the 60,000 ceiling
structure    PASS     listed: 2 lockup latches, 10 reserved record bits,
                      unused AHB inputs
equiv, rtl   PASS     functional mode (scan_en = 0, test_mode = 0)
crossings    PASS     10 of 10 schemes
slack        PASS     setup +0.541 ns slow, hold +0.026 ns fast (func)
clocks, sdc, PASS
constrained,
exceptions,
corners,
parasitics
electrical   FAIL     scan_out[0..3] met logic with no buffer at the port
placement,   PASS
macros, grid,
routing,
antenna
power        PASS     35.4 mW on the workload (typical corner)
ir           PASS     0.17% on VDD, 0.16% on VSS
lvs          PASS     SRAMs as black boxes
drc          open     the kit's full deck had not finished when this record
                      was written; earlier layouts showed 7,168 off-grid Metal1
                      pin shapes inside the SRAMs' own GDS (1,024 each)
============ ======== ==========================================================

A run on the layout before it (same RTL) had failed the workload on the final
netlist, in power, ir and gatesim, because ``scan_out`` followed the chains'
last flops in functional mode, against the interface document. Each
``scan_out`` is now the AND of its chain's end and ``scan_en`` (``58ae650``),
and the electrical fail above was answered by a buffer at each port
(``14fc210``). On that layout the electrical check passes (19 of 19), but
hold at the fast corner misses by 0.006 ns on one SRAM data pin, in both
modes::

  u_feature_plane/scale_wdata_q[2][26]  ->  u_feature_plane/u_bank5/u_macro/A_DIN[26]   slack -0.0059 ns

Hold into the SRAM data pins is repaired before routing with a 0.1 ns margin
and erodes in routing; a margin of 0.15 ns gave no better result. The fix is a
post-route hold ECO on the routed database, which is not written yet. Both
misses and the unfinished DRC stand in ``signoff/pending``.

Project checks on the final layout: the register file's read ports close with
at least 1.05 ns of setup slack (slow) and 0.30 ns of hold (fast) per port
(``make rf-ports``), the scan shift simulation passes through all four chains
and fails on a copy with one link cut (``make scan-sim``, ``scan-sim-bad``),
and every SRAM clock leads its read registers by 46 to 272 ps.

Excerpt of the run's report::

  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 17 s
  PASS  structure    7 of 7 items passed, 47 s
  PASS  bench        13 of 13 items passed, 145 s
  PASS  equiv        6 of 6 items passed, 156 s
  PASS  crossings    10 of 10 items passed, 187 s
  PASS  coverage     3 of 3 items passed, 207 s
  PASS  grid         7 of 7 items passed, 252 s
  PASS  antenna      1 of 1 items passed, 262 s
  PASS  placement    3 of 3 items passed, 357 s
  FAIL  electrical   18 of 19 items passed, 434 s
  PASS  parasitics   3 of 3 items passed, 434 s
  PASS  slack        42 of 42 items passed, 445 s
  PASS  corners      12 of 12 items passed, 449 s
  PASS  macros       7 of 7 items passed, 457 s
  PASS  constrained  19 of 19 items passed, 642 s
  PASS  clocks       16 of 16 items passed, 644 s
  PASS  exceptions   3 of 3 items passed, 646 s
  PASS  sdc          21 of 21 items passed, 647 s
  PASS  routing      5 of 5 items passed, 728 s
  PASS  gatesim      18 of 18 items passed, 1414 s
  PASS  power        4 of 4 items passed, 1546 s
  PASS  lvs          10 of 10 items passed, 1677 s
  PASS  ir           2 of 2 items passed, 1751 s
  PASS  rtl          7 of 7 items passed, 1765 s
  PASS  mutants      2 of 2 items passed, 2099 s
          fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
