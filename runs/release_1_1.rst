Release 1.1
===========

Release 1.1 is commit ``6077c75``. It holds the RTL of release 1.0, the band B
floorplan, read port aim, scan stitching and SRAM clock lead of run R07, the
hand-off checks that compare the stand-alone SDC and list the unused ports,
and R07's figures in ``runs/signoff.csv``, against which the release bars
compare the run.

The release run is ``make release`` (``signoff run signoff/hog.toml
--release`` after the project's own checks and the hand-off views) from a
clean clone at ``6077c75``, placed beside the locked limits so that the lock
was compared. It ended with SIGNOFF PASS in 38 minutes, with every figure
equal to R07's record::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  crossings    10 of 10 items passed, 115 s
  PASS  bench        16 of 16 items passed, 120 s
          note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow
  PASS  slack        42 of 42 items passed, 226 s
  PASS  gatesim      24 of 24 items passed, 471 s
  PASS  mutants      2 of 2 items passed, 911 s
  PASS  power        4 of 4 items passed, 1200 s
  PASS  lvs          10 of 10 items passed, 1277 s
  PASS  ir           2 of 2 items passed, 1320 s
  PASS  drc          3 of 3 items passed, 1356 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hog: 30 passed; not applicable: frozen, rebuilt, levels, faults

Hand-off views on the same layout
---------------------------------

``make release`` builds the hand-off views with ``make handoff``, which ends
with ``make check-handoff``, and runs ``make check-handoff-bad``. Both passed
on the layout that the sign-off command judged. The port report (part)::

  mode   port                       dir bits  budget from  setup slow worst bit           hold fast worst bit
  func   ahb_hrdata[31:0]           out   32   4.500 spec       4.449 ahb_hrdata[8]           0.166 ahb_hrdata[10]
  func   ahb_htrans[0]              in     1   5.500 spec  unconnected                    unconnected
  func   det_data[63:56,48:32,28:0] out   54   4.200 spec       2.959 det_data[34]            0.149 det_data[8]
  func   det_data[55:49,31:29]      out   10   4.200 spec  constant 0                    constant 0
  func   hist_data[63:0]            in    64   3.300 spec       3.409 hist_data[52]           0.122 hist_data[59]
  shift  scan_in[3:0]               in     4  10.000 spec      27.686 scan_in[2]              0.121 scan_in[1]
  shift  scan_out[3:0]              out    4  10.000 spec      27.496 scan_out[1]             0.153 scan_out[0]
  244 ports, 35 rows, 0 failures

Every unconnected or constant port is listed in the interface document. The
comparison of each stand-alone SDC with the block's constraints read back the
same clocks, port delays and exceptions, and found the setup slack of every
port within the 0.126 ns of the integration notes::

  func: read back 2 clocks, 484 port delays (by port and side), 18 exceptions and 252 settings from each file
  func: setup slack of 128 inputs with hog_func.sdc less the block's, from -0.0008 ns (hist_data[0]) to +0.0000 ns (hresetn), bound -0.126 ns
  func: setup slack of 90 outputs with hog_func.sdc less the block's, from -0.0519 ns (ahb_hrdata[8]) to -0.0363 ns (ahb_hrdata[9]), bound -0.126 ns
  shift: setup slack of 94 outputs with hog_shift.sdc less the block's, from -0.0519 ns (ahb_hrdata[8]) to -0.0363 ns (ahb_hrdata[28]), bound -0.126 ns
  func and shift: 0 failures

The read port report of the hand-off (``rf_ports.txt``) gives +1.233 to
+1.440 ns of setup at the slow corner and +0.404 to +0.452 ns of hold at the
fast corner. The broken copies failed the view check with 24 and 2 failures,
the SDC comparison with 8 and 1, and the interface document without the row
of ``ahb_htrans[0]`` failed the port report.

CI (``.ci/run``) from a clean clone at ``6077c75``, with an empty HOME, passed
in 15 minutes.

Not judged
----------

The release leaves out what release 1.0 left out: the kit's extra DRC rules
and its density rules, the SRAMs' insides (black boxes to DRC and LVS) and
glitch power. The setup slack of the stand-alone SDC is compared at the slow
corner only. ``signoff/pending`` is empty.

Summary at the release
----------------------

Release 1.1 is commit ``6077c75``: the code of R07 and its record in
``runs/signoff.csv``. It places band B as the specification draws it. The
register file stands above the weight SRAM in a region at 0.55 density, with
columns 0 and 1 west of it and 2 and 3 east, each read port's data register
in its column's region, and every SRAM pin edge kept clear for its registers.
The regions bind global placement only (``flow/floorplan.py``,
``flow/global_place_post.tcl``). The flow's repairs aim 0.7 ns higher on the
read port data registers than on the rest of the block
(``flow/read_port_aim.tcl``), and the scan stitching keeps each synchronizer's
first stage ahead of its own second stage. ``runs/r07_band_b.rst`` gives the
measurement of R06 (``make rf-measure``), the attempts and the figures against
R06. The hand-off check now compares each stand-alone SDC with the block's
constraints of its mode, including the setup slack of every port, and the
port report fails on an unused or constant port that the interface document
does not list.

``make release`` from a clean clone at ``6077c75``, beside the locked limits,
ended with SIGNOFF PASS in 38 minutes: 30 checks passed, the lock, the goals
and the record among them, with every figure equal to R07's. ``make handoff``,
``make check-handoff`` (with the SDC comparison) and ``make check-handoff-bad``
passed on the same layout (``runs/release_1_1.rst``). ``signoff/pending`` is
empty.

What stayed open at release 1.1:

- The first global route overflows by 28,785 tracks, against 17,928 for
  R06. No arrangement of the plan came down to R06's figure in 17 attempts
  (lowest 26,924, at 1.9 mW more power); the overflow lies in the register
  file and where nets between bands A and B first cross the bank stacks. The
  router clears it, and the layout routes with no overflow.
- The workload's power (35.456 mW) is only 0.044 mW under release 1.0's
  35.5 mW, and placements of the same floorplan differ by up to 0.5 mW.
- The kit's extra DRC rules are not run. A release of a block over 10,000
  cells leaves them out, and so does the sign-off configuration. On the R05
  layout all of them but the latch-up rules LU.c and LU.c1 ended clean, and
  those two had not ended when the sign-off command's 180-minute time-out
  stopped them. Density rules were not run either.
- The read multiplexers still have cells driving over 40 fF (578, against
  710 on R06), and their longest nets reach 1,070 um across the 1,134 um
  wide file.
- The flow's extraction gives about 4% less wire capacitance than sign-off's
  on long nets; the repair's aims cover it.
- The sign-off command counts mutants on the top-level bench only (27 of 30);
  the unit harnesses catch two of the survivors.
- The testbench is locked, and its twelve runs take 52 to 57 s under load, over
  the sign-off command's 40 s guidance, which slows the gate-level and mutant
  runs.
