Release 1.4
===========

Release 1.4 is commit ``c6cd372``. It holds a new base layout, run R11, that
carries release 1.3's ``CTRL.TEMPLATE_OFF`` in its RTL, closed to 135 MHz and
signed off at two grades: ``hog`` against the 120 MHz limits and ``hog_135``
with ``clk`` at 7.407 ns. The RTL is release 1.3's, proved equal by ``make
equivalence-release``. The flow clocks each SRAM at least 0.3 ns ahead of its
read registers and builds the clock tree of ``buf_4`` to ``buf_16`` cells
(runs R11a to R11e, the specification's plan for the 135 MHz grade).

Before and after
----------------

R09 is release 1.3's base layout, signed off at 120 MHz. R11 is signed off at
both grades on one layout. Sign-off figures, but for the read ports, the
SRAM lead and the clock spread (the flow's corner extraction, ``make
rf-ports`` and ``make report-cts``) and the global route (the flow's log).

================================ ================ ================ ================
Figure                           R09, 120 MHz     R11, 120 MHz     R11, 135 MHz
================================ ================ ================ ================
Logic cells (synthesized)        29,838 (32,406)  30,041 (32,295)  the same
Placed cells, without fill       40,940           40,646           the same
Cell area                        705,130 um2      708,650 um2      the same
Routed utilization               54.5%            54.6%            the same
Setup, slow corner               +0.727 ns        +1.131 ns        +0.233 ns
Hold, fast corner                +0.082 ns        +0.056 ns        +0.056 ns
Read ports, setup (slow)         +1.224 to +1.328 +2.141 to +2.235 +1.243 to +1.337
Read ports, hold (fast)          +0.423 to +0.507 +0.336 to +0.436 the same
SRAM lead, slow                  0.145 (weights)  0.314 to 0.575   the same
SRAM lead, fast                  --               0.135 to 0.214   the same
Clock insertion, slow (mean)     2.2 ns           1.733 ns         the same
Clock spread, slow               0.292 ns         0.251 ns         the same
Power on the workload            29.227 mW        30.158 mW        33.823 mW
  clock                          7.093 mW         8.445 mW         9.448 mW
  sequential                     15.847 mW        15.842 mW        17.772 mW
  combinational                  5.631 mW         5.221 mW         5.871 mW
  macros                         0.657 mW         0.651 mW         0.732 mW
  leakage                        0.012 mW         0.012 mW         0.012 mW
First global route overflow      46,765 tracks    30,717 tracks    the same
Final route                      0 overflow       0 overflow       the same
Spares                           990 in 43        1,056 in 46      the same
                                 clusters         clusters
Mutants, all and control         27/30, 19/20     27/30, 19/20     26/30, 18/20
================================ ================ ================ ================

The clock power rose by 1.35 mW at 120 MHz, because the tree no longer uses
``buf_1`` and ``buf_2`` cells, and the 135 MHz figures scale with the clock.
The first global route is 16,048 tracks lower than R09's. R11a, the flow of
release 1.3 at 135 MHz on this RTL, was already at 30,274 tracks, and we have
not traced the cause further.

Worst setup path of each endpoint group at the slow corner on R11, sign-off:

================================ ============ ============
Endpoint group                   120 MHz      135 MHz
================================ ============ ============
Bank read registers (0 to 5)     +1.131       +0.233
                                 to +1.383    to +0.485
Weight SRAM read register        +1.233       +0.335
Normalizer product               +1.435       +0.537
Column accumulators              +1.501       +0.603
Normalizer block sum             +1.572       +0.674
Reciprocal square root           +1.604       +0.706
Detect records, ``hit`` path     +1.646       +0.748
Read ports 0 to 3                +2.161       +1.263
                                 to +2.247    to +1.349
================================ ============ ============

Record and release runs
-----------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone at ``811cb07``,
beside the locked limits, built R11 once, ran the project's checks at both
grades and the sign-off command on both configurations, in 73 minutes::

  SIGNOFF PASS hog: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS hog_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals of each configuration hold the targets of its grade::

  hog      setup_slack_ns 1.1309 (at least 0.4)   power_mw 30.158 (at most 31)
  hog_135  setup_slack_ns 0.23287 (at least 0.1)  power_mw 33.823 (at most 34.9)
  both     hold_slack_ns 0.055821 (at least 0)    bench_window_cycles 443 (440 to 445)

The figures went into ``runs/signoff.csv`` with commit ``c6cd372``.

``make release`` (``make signoff SIGNOFF_ARGS=--release``) from a clean clone
at ``c6cd372``, beside the locked limits, rebuilt R11 and ended in 69 minutes
with both configurations signed off under the release bars, the record among
the checks::

  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hog: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hog_135: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff/pending`` is empty. The kit's density rules were run afterwards on
R11's layout (run R11g) and fail without fill, as on release 1.3's.

Hand-off
--------

``make handoff`` wrote one set of views (GDS, LEF, netlist, DEF, SPEF and
Liberty at both corners) and, for each grade, the stand-alone SDC of each
mode, ``ports.txt`` and ``rf_ports.txt``. ``make check-handoff`` passed on
both grades' folders (``244 ports, 35 rows, 0 failures``; ``func and shift:
0 failures``), and ``make check-handoff-bad`` failed as it must on each.
