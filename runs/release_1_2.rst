Release 1.2
===========

Release 1.2 is commit ``25784ca``. It holds the RTL with the eleven clock
gates of run R08 (last RTL change ``dbd708c``), the threshold run on case
``oct2_above``, the resampler region at the central channel, the 0.25 ns
skew bound and the kept scan port buffers, and R08's figures in
``runs/signoff.csv``, against which the release bars compare the run.

The release run is ``make release`` (``signoff run signoff/hog.toml
--release`` after the project's own checks and the hand-off views) from a
clean clone at ``25784ca``, placed beside the locked limits so that the lock
was compared. It ended with SIGNOFF PASS in 40 minutes, with every figure
equal to R08's record::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  crossings    10 of 10 items passed, 135 s
  PASS  bench        16 of 16 items passed, 223 s
          note: the runs took 70 s in all; over 40 s makes gatesim and mutants slow
  PASS  slack        42 of 42 items passed, 259 s
  PASS  clocks       16 of 16 items passed, 424 s
  PASS  gatesim      24 of 24 items passed, 664 s
  PASS  mutants      2 of 2 items passed, 1024 s
  PASS  power        4 of 4 items passed, 1164 s
  PASS  ir           2 of 2 items passed, 1285 s
  PASS  lvs          10 of 10 items passed, 1432 s
  PASS  drc          3 of 3 items passed, 1493 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hog: 30 passed; not applicable: frozen, rebuilt, levels, faults

The bench's 70 s is the sum of its runs' times on a machine that was also
running CI. ``make bench-time``, which times the runs one at a time beside
release 1.1's, gave 11.8% and 13.5% more CPU time in two sets of three
passes, which stays open (README).

Hand-off views on the same layout
---------------------------------

``make release`` builds the hand-off views with ``make handoff``, which ends
with ``make check-handoff``, and runs ``make check-handoff-bad``. Both passed
on the layout that the sign-off command judged. The port report (part)::

  mode   port                       dir bits  budget from  setup slow worst bit           hold fast worst bit
  func   ahb_hrdata[31:0]           out   32   4.500 spec       4.350 ahb_hrdata[12]          0.172 ahb_hrdata[16]
  func   det_data[63:56,48:32,28:0] out   54   4.200 spec       2.963 det_data[17]            0.124 det_data[56]
  func   hist_data[63:0]            in    64   3.300 spec       3.504 hist_data[13]           0.104 hist_data[60]
  shift  scan_in[3:0]               in     4  10.000 spec      27.719 scan_in[3]              0.096 scan_in[1]
  shift  scan_out[3:0]              out    4  10.000 spec      27.595 scan_out[3]             0.150 scan_out[0]
  244 ports, 35 rows, 0 failures

The comparison of each stand-alone SDC with the block's constraints now
times both files at the fast corner as well, and found every port's setup
slack (slow corner) and hold slack (fast corner) within the 0.126 ns of the
integration notes::

  func: setup slack at the slow corner of 90 outputs with hog_func.sdc less the block's, from -0.0937 ns (det_data[0]) to -0.0004 ns (ahb_hresp), bound -0.126 ns
  func: hold slack at the fast corner of 127 inputs with hog_func.sdc less the block's, from -0.0006 ns (hist_data[14]) to -0.0002 ns (ahb_hwdata[31]), bound -0.126 ns
  func: hold slack at the fast corner of 90 outputs with hog_func.sdc less the block's, from -0.0303 ns (hist_ready) to -0.0001 ns (ahb_hresp), bound -0.126 ns
  func and shift: 0 failures

CI (``.ci/run``) from a clean clone at ``25784ca`` with an empty HOME passed
in 14 minutes. Later commits change only documents.
