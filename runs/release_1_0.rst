Release 1.0
===========

Release 1.0 is commit ``7a06142``. It holds the RTL, constraints and flow of
run R06, the bench run ``random_start_both`` that came one commit after R06,
and R06's figures in ``runs/signoff.csv``, against which the release bars
compare the run.

The release run is ``make release`` (``signoff run signoff/hog.toml
--release`` after the project's own checks and the hand-off views) from a
clean clone at ``7a06142``, placed beside the locked limits so that the lock
was compared. It ended with SIGNOFF PASS in 38 minutes, with every figure equal to R06's
record and the bench at twelve runs::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        16 of 16 items passed, 228 s
  PASS  slack        42 of 42 items passed, 230 s
  PASS  gatesim      24 of 24 items passed, 606 s
  PASS  mutants      2 of 2 items passed, 880 s
  PASS  power        4 of 4 items passed, 950 s
  PASS  ir           2 of 2 items passed, 1083 s
  PASS  lvs          10 of 10 items passed, 1232 s
  PASS  drc          3 of 3 items passed, 1281 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hog: 30 passed; not applicable: frozen, rebuilt, levels, faults

Hand-off views on the same layout
---------------------------------

``make release`` builds the hand-off views with ``make handoff``, which ends
with ``make check-handoff``, and runs ``make check-handoff-bad``; both passed
on the layout that the sign-off command judged. The port report of the release (part)::

  mode   port                       dir bits  budget from  setup slow worst bit           hold fast worst bit
  func   ahb_hrdata[31:0]           out   32   4.500 spec       4.333 ahb_hrdata[25]          0.154 ahb_hrdata[2]
  func   ahb_hwdata[31:0]           in    32   5.500 spec       3.371 ahb_hwdata[16]          0.137 ahb_hwdata[14]
  func   det_data[63:56,48:32,28:0] out   54   4.200 spec       2.908 det_data[2]             0.119 det_data[56]
  func   hist_data[63:0]            in    64   3.300 spec       3.319 hist_data[9]            0.145 hist_data[19]
  shift  scan_in[3:0]               in     4  10.000 spec      27.724 scan_in[2]              0.126 scan_in[1]
  shift  scan_out[3:0]              out    4  10.000 spec      27.437 scan_out[1]             0.234 scan_out[0]
  244 ports, 35 rows, 0 failures

The check read both stand-alone SDC files in a fresh OpenSTA session with
the netlist and the slow Liberty files without a warning or an unconstrained
endpoint, and found the keep-out open in the LEF (``244 signal pins, 2 supply
pins, 4 read ports at each corner, 0 failures``). The broken copies failed it
with 24 and 2 failures, and the tightened SDC failed the port report.

Not judged
----------

The release leaves out what R06 left out: the kit's extra DRC rules (the
latch-up rules LU.c and LU.c1 had not ended within 180 minutes on the R05
layout) and its density rules, the SRAMs' insides (black boxes to DRC and
LVS), glitch power, and 237 of 20,077 compare points of the RTL check, which
rest on 20,000 random cycles. ``signoff/pending`` is empty.

Summary at the release
----------------------

Release 1.0 is commit ``7a06142``: the code of R06 with the bench run
``random_start_both`` added, and the record of R06 in ``runs/signoff.csv``.
``make release`` (``signoff run signoff/hog.toml --release`` after the project's
own checks) from a clean clone at that commit, beside the locked limits,
ended with SIGNOFF PASS in 38 minutes: 30 checks passed, the lock and the
goals among them, and every figure equal to R06's record. ``make handoff`` and
``make check-handoff`` passed on the same layout (``runs/release_1_0.rst``).
Its figures: setup +0.472 ns, hold +0.064 ns, read ports +0.514 to +0.755 ns
setup and +0.312 to +0.371 ns hold, 35.5 mW on the workload, IR drop 0.12%
(VDD) and 0.13% (VSS), routed utilization 53.8%.

``make handoff`` writes the views to ``build/handoff/``: GDS, an abstract LEF
that leaves the keep-out open below TopMetal2, Liberty at the slow and fast
corners, the netlist, DEF, SPEF at nominal and at each corner's capacitance,
a stand-alone SDC for ``func`` and ``shift``, and the slack of every port and of
each read port. ``make check-handoff`` checks them and compares each stand-alone
SDC with the block's own constraints of its mode, and the integration notes
(``doc/integration.rst``) say how to use them and what they leave out.

What stayed open at release 1.0:

- The kit's extra DRC rules are not run. A release of a block over 10,000
  cells leaves them out, and so does the sign-off configuration. On the R05
  layout all of them but the latch-up rules LU.c and LU.c1 ended clean, and
  those two had not ended when the sign-off command's 180-minute time-out
  stopped them. Density rules were not run either.
- The read multiplexer still has weak single-drive stages on long wires,
  because the register file is spread over the west half of band B
  (``runs/img/r06_read_nets.png``). A fence around it overflowed in global routing
  (R06a) and was taken out; the read ports keep at least 0.514 ns at sign-off.
- The flow's extraction gives about 4% less wire capacitance than sign-off's
  on long nets; the repair's 0.5 ns aim covers it.
- The sign-off command counts mutants on the top-level bench only (27 of 30);
  the unit harnesses catch two of the survivors.
- The bench list takes about 55 s under load, over its 40 s budget, which
  slows the gate-level and mutant runs; it holds twelve runs, the most that
  the command takes.
