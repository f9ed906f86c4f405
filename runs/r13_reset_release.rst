R13 and R14: the reset release and six columns
==============================================

Release 1.6 mends three faults of the RTL and lays both layouts out again
from the new netlist: R13 is the main layout, signed off as ``hog`` and
``hog_135``, and R14 the compact one, signed off as ``hog_compact``. The
layouts keep R11's and R12's settings but for the compact clock tree's skew
bound (R14a below). Synthesis gives 32,352 cells (R11: 32,295).

The faults
----------

**Both resets released together.** The AHB slave's synchronizer of the
compute reset came out of ``hresetn`` at "running", so for two ``hclk``
edges the slave acted on a value that it had not sampled. A transfer accepted
in the first cycle after ``hresetn`` raised its request on that value, was
answered ERROR once the sampled reset arrived, and dropped the request after
one cycle. The compute side, out of reset by then, still caught it, served it,
and raised its acknowledge late, which then ended the next transfer with the
previous access's data. The control harness's new run ``reset_release``
(both resets low, ``hresetn`` released on an ``hclk`` edge, ``rst_n`` from
10 ns before to 15 ns after it, three ``clk`` periods and four phases, 3,672
releases a seed) failed on about half of the releases::

  read of ID gave 00004000, expected 484f4701, after the write of 0000124f to GAIN2 answered ERROR
  (clk 8.333 ns phase 2.06 ns, rst_n at -6.0 ns from E0)
  ctl_run high, 112 clk cycles high, after the write of 00000003 to CTRL answered ERROR

A transfer now waits in its wait state until both synchronizers have sampled
the compute side after ``hresetn``, one cycle more for an access in the first
cycle, and the run passes. ``make reset-release-bad`` shows it failing on a
copy without the wait.

**``hresetn`` with a transfer queued** (review case J6-1). While a transfer
waited and the master kept the next address phase on the bus, ``hresetn``
raised ``ahb_hreadyout`` at once, the slave sampled that address phase into
the hold registers, and the compute side served the cut request with the new
address and data. The run ``hreset_queued`` failed in about 180 of 1,062
cases a seed::

  GAIN1 reads 0000b439 after hresetn, programmed 00004e42, so the queued write took effect

The address phase is now held in registers of its own and reaches the hold
registers only in the cycle that raises a request. The run passes, and
``make hreset-queued-bad`` shows it failing on the old loading.

**Six columns.** With ``N + 1`` slots, five blocks of a new block row waited
for the old row's last step, and the two lanes took 65 cycles for them, so a
group took 2,123 cycles, 33 stall cycles at each block-row change. The
sequencer's stall assertion allowed exactly that. Six columns now have a
second spare slot (``N + 2``), the assertion holds every column count to 2
stall cycles, and the engine harness's runs ``n4``, ``n5`` and
``n6_rate_oct1_short`` all measure 1,771 cycles a group::

  unfixed  group cycles within items: min 2123, max 2123, mean 2123.0 over 130 groups
  fixed    group cycles within items: min 1771, max 1771, mean 1771.0 over 130 groups

The cycle model agrees (1,771 with the design's slots, 2,123 with one spare
at six columns), and ``make refill-bad`` shows the model, the rate run and
the assertion failing with one spare slot. The delivered netlist has four
columns, and the new sequencer and register file are equal to release 1.5's
there: ``make equivalence-release RELEASE=89a4514 RELEASE_PATCH=`` with
release 1.5's AHB slave in ``RELEASE_RTL`` in place of the new one ended::

  release equivalence: PASS against 89a4514

Outside 4 to 6 columns the sequencer now stops elaboration. Tried once at
seven columns, the synthesis front end stopped with "Design elaboration
failed"; the simulator reports it as a warning under the harnesses'
``-Wno-fatal``.

The record
----------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone at ``175c448``,
beside the locked limits and with an empty build folder, built both layouts
and signed off all three configurations one after the other in 49 minutes.
The routed DEFs are byte for byte those of the runs before the record::

  chains: 4 with [1527, 1528, 1527, 1532] scan flops
  spare cells: PASS, every register within 250 um of a cluster
  scan shift passed: 6114 flops in 4 chains
  244 ports, 35 rows, 0 failures
  func and shift: 0 failures
  SIGNOFF PASS hog: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS hog_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS hog_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The chain, spare and port lines are the same for both layouts. The figures
in ``runs/signoff.csv`` are this run's.

R13: the main layout
--------------------

The flow of R11 on the new netlist. Its routed DEF differs from R11's all
over, as every placement does after a netlist change, and it routes clean.
Sign-off passes at both grades: setup
+1.123 ns at 120 MHz and +0.280 ns at 135 MHz, hold +0.064 ns, read ports
+1.965 to +2.031 ns (120 MHz) and +1.067 to +1.133 ns (135 MHz), clock spread
0.291 ns. The first global route is 30% above R11's, which the report of
``make congestion-regions`` on the clock tree database places in band B and
over the bank stacks::

  first routes: 40374 tracks over (router log, total only)
  after the first pass: 7115 tracks over on 6083 gcell edges (report), Metal2 4428, Metal3 2119, Metal4 346, Metal5 222
  band B                  0.681   1723   2509  35.3%  ...  1463.2  45.1%  17913
  over the SRAMs          1.051   4013   4224  59.4%  ...    54.0   1.7%    811

R11's first pass left 1,027 tracks in band B and 3,054 over the stacks. Band
B's are 78% the register file's, as in R11, so the file's wiring lies less
tidily in its region. The routed wire grew by 6.3% (3.36 against 3.16 m) and
power by 0.20 mW.

R14a and R14: the compact layout
--------------------------------

R14a, the flow of R12 on the new netlist, routed clean, but its clock tree
spread the ``clk`` registers over more than the 0.3 ns of ``make
report-cts``::

  clock  group         count      min     mean      max   spread
  clk    all            6015    1.689    1.851    1.999    0.310
  FAIL clk registers spread over 0.310 ns

Routing added 0.16 ns to the tree builder's 0.15 ns bound, against about
0.1 ns on the main layout, because the derivative's wiring is denser. R14
builds the compact tree under 0.12 ns, the bound at which R11e gave the
smallest spread, and spreads the registers over 0.256 ns (gated 0.198 ns,
free 0.256 ns), with every SRAM 0.305 to 0.551 ns ahead of its read
registers. The tighter bound makes the tree deeper: 2.02 ns of mean insertion
delay against R12's 1.81 ns. The main layout keeps 0.15 ns.

The first route is 47% above R12's, most of it over the bank stacks (5,585
tracks after the first pass, R12: 819), and the routed wire grew by 5.5%.
With the deeper tree, power rose by 0.89 mW to 30.619 mW, which keeps
0.38 mW under the 31.0 mW target. The worst hold is +0.038 ns, the removal
check of ``rst_n`` at the reset synchronizer, as in R12.

Before and after
----------------

Sign-off figures of the record run unless a make target is named.

=========================================== ===================== ===================== ===================== =====================
Figure                                      R11 (``hog``)         R13 (``hog``)         R12 (``hog_compact``) R14 (``hog_compact``)
=========================================== ===================== ===================== ===================== =====================
Synthesized cells                           32,295                32,352                32,295                32,352
Standard cell area                          708,650 um2           710,560 um2           740,921 um2           730,630 um2
Setup, slow corner, 120 MHz                 +1.131 ns             +1.123 ns             +1.009 ns             +0.958 ns
Setup at 135 MHz (``hog_135``)              +0.233 ns             +0.280 ns             --                    --
Hold, fast corner, both modes               +0.056 ns             +0.064 ns             +0.047 ns             +0.038 ns
Read ports, slow, 120 MHz (``rf-ports``)    +2.141 to +2.235 ns   +1.965 to +2.031 ns   +1.778 to +1.828 ns   +1.795 to +1.824 ns
Read ports, slow, 135 MHz                   +1.243 to +1.337 ns   +1.067 to +1.133 ns   --                    --
Read ports, fast, hold                      +0.336 ns             +0.421 ns             +0.374 ns             +0.447 ns
Clock spread, mean insertion, slow          0.251 ns, 1.73 ns     0.291 ns, 1.64 ns     0.279 ns, 1.81 ns     0.256 ns, 2.02 ns
SRAM lead, slow (``report-cts``)            0.314 to 0.575 ns     0.398 to 0.501 ns     0.357 to 0.582 ns     0.305 to 0.551 ns
Power on the workload                       30.158 mW             30.362 mW             29.726 mW             30.619 mW
Power at 135 MHz                            33.823 mW             34.049 mW             --                    --
Static IR drop                              0.17%                 0.14%                 0.12%                 0.20%
Signal wire                                 3.16 m                3.36 m                3.17 m                3.35 m
First global route, flow                    30,717 tracks         40,011 tracks         33,238 tracks         48,781 tracks
Spare cells                                 1,056 in 46 clusters  1,012 in 44 clusters  990 in 43 clusters    1,012 in 44 clusters
Scan chains                                 1,524 to 1,529 flops  1,527 to 1,532 flops  1,523 to 1,527 flops  1,527 to 1,532 flops
Mutants, all and control                    27/30, 19/20          27/30, 19/20          27/30, 19/20          27/30, 19/20
=========================================== ===================== ===================== ===================== =====================

The stand-alone SDC files of the hand-off lose up to 0.052 ns of slack on
the main layout's outputs and 0.064 ns on the compact one's, and the
integration notes give these figures.

Not run
-------

The kit's extra DRC rules were not run on either layout, as in every release.
The density rules, run apart from the record by ``make density`` on each
layout (runs R13g and R14g), fail without fill as before: 86 markers over 12
rules on the main layout and 41 over 10 on the compact one, with Activ at
27.3% and 29.4% against 35%. The read multiplexers' cells over 40 fF were not
measured again.
