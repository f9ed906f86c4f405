Release 1.5: the compact derivative
===================================

Release 1.5 adds a second layout of release 1.4's netlist, ``hog_compact``, in
an outline 13.1% smaller, and signs it off at 120 MHz beside the main layout,
which is still signed off as ``hog`` and ``hog_135``. The RTL, the testbench
and the flow's settings of the main layout are those of release 1.4, and the
main layout's routed DEF is the same as R11's.

R11 and R12 were recorded by ``make signoff SIGNOFF_ARGS=--record`` from a
clean clone at ``3056174``, beside the locked limits, in 75 minutes: SIGNOFF
PASS for ``hog``, ``hog_135`` and ``hog_compact``, 29 checks each. The rows of
``hog`` and ``hog_135`` in ``runs/signoff.csv`` did not change, and
``hog_compact`` got its own (``r12_compact.rst``).

``make release`` from a clean clone of the record commit ``89a4514``, beside
the locked limits and with an empty build folder, built both layouts side by
side, ran the project's checks on each and the sign-off command on the three
configurations side by side under the release bars. It ended after 65 minutes
with every configuration signed off, each figure within the record::

  chains: 4 with [1524, 1526, 1524, 1529] scan flops
  chains: 4 with [1523, 1524, 1523, 1527] scan flops
  spare cells: PASS, every register within 250 um of a cluster
  scan shift passed: 6103 flops in 4 chains
  scan shift passed: 6097 flops in 4 chains
  244 ports, 35 rows, 0 failures
  func and shift: 0 failures
  SIGNOFF PASS hog: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS hog_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS hog_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The chains and spare lines come first for the main layout, then for the
derivative, and the port checks passed at each grade of each layout.

Before and after
----------------

R11 is the main layout and R12 the derivative, both at 120 MHz. Sign-off
figures unless a make target is named. First-pass overflow by region comes
from ``make congestion-regions`` on each clock tree database.

=========================================== ======================= =======================
Figure                                      R11 (``hog``)           R12 (``hog_compact``)
=========================================== ======================= =======================
Die area                                    3,300,992 um2           2,868,098 um2
Core area                                   3,222,621 um2           2,795,083 um2
Starting utilization                        52.0%                   59.9%
Routed utilization, cells and macros        54.6%                   64.1%
Row fill, cells over cells and filler       40.1%                   50.4%
Standard cell area                          708,650 um2             740,921 um2
Placed cells, of them hold cells            40,639, 182             44,243, 3,142
Signal wire, vias                           3,160,000 um, 330,133   3,170,880 um, 340,204
First global route, flow                    30,717 tracks           33,238 tracks
Left after the first pass                   4,228 tracks            2,576 tracks
  over the stacks                           3,054                   819
  band B                                    1,027                   1,145
  band A                                    24                      142
  channels and east strip                   59                      286
  pin strips                                64                      166
Setup, slow corner                          +1.131 ns               +1.009 ns
Hold, fast corner, both modes               +0.056 ns               +0.047 ns
Read ports, slow (``make rf-ports``)        +2.141 to +2.235 ns     +1.778 to +1.828 ns
Read ports, fast                            +5.878 ns setup,        +5.733 ns setup,
                                            +0.336 ns hold          +0.374 ns hold
SRAM lead, slow (``make report-cts``)       0.314 to 0.575 ns       0.357 to 0.582 ns
Insertion delay, mean, and spread, slow     1.733 ns, 0.251 ns      1.810 ns, 0.279 ns
Power on the workload                       30.158 mW               29.726 mW
  internal, switching, leakage              21.784, 8.363, 0.012    21.410, 8.303, 0.012
  clock, sequential, combinational          8.445, 15.842, 5.221    7.917, 15.809, 5.349
  macros                                    0.651                   0.651
Static IR drop                              0.17% (2.09 mV)         0.12% (1.43 mV)
Spare cells                                 1,056 in 46 clusters    990 in 43 clusters
=========================================== ======================= =======================

The derivative gives up 0.12 ns of setup and 0.36 to 0.41 ns on the read
ports, and keeps every target with room. Its clock tree is shorter and
uses 0.53 mW less, so the block uses 0.43 mW less on the workload despite
4.6% more cell area, most of it hold cells that the routed repair's 0.12 ns
margin put in. The static drop is lower, with less power drawn over shorter
straps.

Not run
-------

The kit's extra DRC rules were not run on either layout. The density rules,
run apart from the release by ``make density LAYOUT=compact`` (run R12g),
fail on the derivative without fill as on the main layout (run R11g), 44
markers over 10 rules, with Activ at 29.5% and Metal1 to Metal5 at 15.2% to
27.8% against 35%.
