Release 1.3
===========

Release 1.3 is commit ``6e42784``. It holds the frozen design of run R09
(RTL ``58392e5``: the six clock gates of run R09a, the change taps and the
AHB request fix), the spare-cell flow, the metal-only change of run R10 as
patches in ``eco/`` with its script and configuration ``hog_eco``, R09's
base-layer digest, and the figures of both runs in ``runs/signoff.csv``,
against which the release bars compare the run.

Before and after
----------------

R08 is release 1.2's layout, R09 the base layout with spare cells and R10 the
change made on it. Sign-off figures, but for the read ports (``make
rf-ports`` on the flow's corner extraction) and the global route (the
flow's log).

================================ ================ ================ ================
Figure                           R08              R09              R10
================================ ================ ================ ================
Logic cells (synthesized)        29,688 (32,252)  29,838 (32,406)  29,658 (32,255)
                                                                   of the patched RTL
Placed cells                     40,922           40,940           40,940
Cell area                        701,826 um2      705,130 um2      705,130 um2
Routed utilization               54.4%            54.5%            54.5%
Setup, slow corner               +0.466 ns        +0.727 ns        +0.727 ns
Hold, fast corner                +0.072 ns        +0.082 ns        +0.082 ns
Read ports, setup (slow)         +1.662 to +2.019 +1.224 to +1.328 unchanged
Read ports, hold (fast)          +0.371 to +0.470 +0.423 to +0.507 unchanged
Power on the workload            26.069 mW        29.227 mW        29.227 mW
  clock                          6.291 mW         7.093 mW         7.093 mW
  sequential                     13.647 mW        15.847 mW        15.847 mW
  combinational                  5.486 mW         5.631 mW         5.631 mW
  macros                         0.645 mW         0.657 mW         0.657 mW
  leakage                        0.012 mW         0.012 mW         0.012 mW
First global route overflow      37,828 tracks    46,765 tracks    27 nets rerouted
Final route                      0 overflow       0 overflow       0 overflow
Spares used and left             --               0 and 990        9 and 981
================================ ================ ================ ================

The kinds add up to the total. Against R08, the clock and the flops take
3.0 mW more, the five gates taken out for the bench's time (2.2 mW by the
estimate) and the 90 spare flops on the ungated clock (about 0.2 mW) among
it. The change adds 0.3 uW.

Release run
-----------

``make release`` (``make signoff SIGNOFF_ARGS=--release``) from a clean clone
at ``6e42784``, beside the locked limits, rebuilt R09 from the frozen design,
ran the project's checks and the sign-off command under the release bars,
then made the change on that layout and signed it off under ``hog_eco``. It
ended in 68 minutes with every figure equal to the record::

  SIGNOFF PASS hog: 30 passed; not applicable: frozen, rebuilt, levels, faults
  base layers: PASS, equal to the recorded start
  spare cells: PASS, every register within 250 um of a cluster
  scan shift passed: 6096 flops in 4 chains
  244 signal pins, 2 supply pins, 4 read ports at each corner, 0 failures
  func and shift: 0 failures
  PASS  frozen       9 of 9 items passed, 446 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hog_eco: 31 passed; not applicable: rebuilt, levels, faults

``make handoff``, ``make check-handoff`` (with the setup and hold comparison
of the stand-alone SDC) and ``make check-handoff-bad`` passed on R09's layout
and again on the changed layout, whose views are the ones left in
``build/handoff``. ``signoff/pending`` is empty. CI (``.ci/run`` with an empty
HOME) from a clean clone at ``6e42784`` passed in 19 minutes.

Not run in the release: the kit's extra DRC rules and density, as in earlier
releases. The density rules were run afterwards on the release run's changed
layout, and fail without fill (run R10a).

Summary at the release
----------------------

Release 1.3 is commit ``6e42784``: the code of R09 and R10 and their records in ``runs/signoff.csv``. It makes
the layout ready for changes in metal and makes one.

- Spare cells (``flow/spare_cells.tcl``, the specification's spare-cell plan): 990 cells, 2.0% of the standard-cell area, in 43 clusters placed by the data
  flow, inserted after global placement and before the scan stitch. The spare flops are on the ungated ``clk`` and
  the compute reset and in the chains, the other spares have their inputs tied low, and all are held firm once
  legalized. ``make check-spares`` checks their places and every register's reach to a cluster, and fails without
  the input's cluster. The hand-off lists them in ``spares.txt``.
- The change of release 1.3, ``CTRL.TEMPLATE_OFF`` (bits 2:1), is three patches in ``eco/`` that make applies to a
  copy of the frozen RTL, testbench and model (``runs/r10_patch.rst``). ``make metal-eco`` rebuilds R09, stops when its
  placed cells differ from the digest in ``runs/r09_base_layers.sha256`` (``make base-digest-bad`` moves one cell),
  reconnects nine spares (two flops, three muxes, three AND-ORs and an inverter), routes 27 nets and writes the
  GDS. ``signoff/hog_eco.toml`` judges it against the patched RTL with R09's layout as the frozen start
  (``runs/r10_metal_eco.rst``).
- Checks and bench time: the four remaining activity gates are checked in the unit harnesses where a reader
  takes a gated register (``make activity-bad``); five gates were taken out, so the bench takes 0.9% and 5.5% more
  CPU time than release 1.1's instead of 11.8% and 13.5% (run R09a); the integration notes and the hand-off
  describe the spares and how a metal-only change is made.
- Flow: the repairs after the tree and at global route keep 0.2 ns of setup in hand; the flow reads copies of the
  SRAM's views with ``A_DOUT``'s load limit in the library's units, which lets the repairs rebuild the read data nets
  (``runs/r09_spare_cells.rst``); the tree's skew bound is 0.15 ns. The RTL keeps the change's taps by name, and
  the AHB slave drops a request left from an unreset start while the compute side is in reset, which a gate-level
  random start of R09's first sign-off found (``runs/rtl_freeze.rst``).

``make release`` from a clean clone at ``6e42784``, beside the locked limits, ended with SIGNOFF PASS for ``hog`` (30
checks) and ``hog_eco`` (31 checks) in 68 minutes, the record among them with every figure equal to R09's and R10's.
``make handoff``, ``make check-handoff`` and ``make check-handoff-bad`` passed on both layouts (``runs/release_1_3.rst``).
``signoff/pending`` is empty.

What stays open at release 1.3:

- The first global route overflows by 46,765 tracks, against R07's 28,785 (R08: 37,828). The spare clusters and
  the setup margin of the repairs add to the band B crowding. The router clears it, and the layout routes with no
  overflow.
- The clock tree's routed spread (0.292 ns at the slow corner) stays within the clock report's 0.3 ns only under a
  skew bound of 0.15 ns; bounds of 0.18 to 0.25 ns gave 0.328 to 0.404 ns.
- The kit's extra DRC rules are not run, as in earlier releases. The density rules, run once on R10's layout
  (``make density``, run R10a), fail without fill: Activ reads 27.3% and Metal1 to Metal5 14.0% to 24.9% against
  the kit's 35% minimum. The block is delivered unfilled, and the integration notes give the chip's fill these
  figures.
- The bench of the change does not run a frame with both templates off, and checks a ``CTRL`` write with
  ``det_ready`` high only by readback, since which record it applies from depends on timing.
- The register file's write-order assertion is wrong in the frozen RTL, though the design is right. The clear that
  ends a drain in the ``program`` run drops both staged writes one cycle after it is sampled, as the interface
  document's section "Enable, drain and BUSY" asks. The assertion leaves that case out only through
  ``disable iff (clear)``, and a one-cycle clear has fallen before the next edge. The simulator follows IEEE 1800,
  which evaluates the disable condition on current values over the whole attempt, and reports the assertion twice.
  Verilator does not. With ``!clear`` added to the antecedent, on a copy, the simulator's ``program`` run passes with
  no assertion. The fix waits for the next base layout, since the frozen RTL stays as it is (``runs/r10_patch.rst``).
- The read multiplexers still have cells driving over 40 fF, and the flow's extraction gives about 4% less wire
  capacitance than sign-off's on long nets.
