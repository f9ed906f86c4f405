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

Summary at the release
----------------------

Release 1.2 is commit ``25784ca``: the code of R08 and its record in
``runs/signoff.csv``. It lowers the workload's power from 35.456 to 26.069 mW
with eleven clock gates on the register groups that hold their value, on the
same function. ``make power-groups`` measured release 1.1's power by register
group, with each flop's clock traced through the netlist to its gate, and
priced each candidate gate from the share of workload cycles in which its
enable is high (an RTL run of the workload that writes SAIF). The
specification's power section gives the rule, the groups and why each
activity gate is safe. ``runs/rtl_freeze.rst`` gives the reason for the RTL
change and ``runs/r08_clock_gates.rst`` the attempts, the sign-off findings
and the figures against R07.

- Enable gates on the configuration and response registers (opened only by
  ``clk`` registers), the input buffer, detect, the AHB hold and read data
  registers, the weight memory's access registers and the sequencer's group
  queue. Activity gates on each scale's bank address, write data and read
  registers, the weight SRAM's read register and the resampler's pipeline.
  Each opens in scan shift through ``scan_en``.
- ``make equivalence-release`` proves the RTL equal to release 1.1's, with the
  gates read as enables, ``scan_en`` and ``test_mode`` at 0, and the
  activity-gated registers cut free on both sides (``tools/README.rst``). The
  bench, the unit harnesses, coverage, the gate-level runs and mutants pass.
- A bench run on a new case, ``oct2_above``, whose thresholds sit one above a
  window's score, replaces the default case of the threshold run. It catches
  a mutant of the detection threshold that every other run let through.
- The floorplan holds the resampler at the central channel in band A for
  global placement, the clock tree's skew bound is 0.25 ns, and the scan
  port buffers are kept from removal.
- ``make check-handoff`` also compares each port's hold slack at the fast
  corner, and the integration notes state the 0.126 ns bound for inputs and
  outputs alike.

``make release`` from a clean clone at ``25784ca``, beside the locked limits,
ended with SIGNOFF PASS in 40 minutes: 30 checks passed, the lock, the goals
and the record among them, with every figure equal to R08's. ``make handoff``,
``make check-handoff`` (with the setup and hold comparison of the stand-alone
SDC) and ``make check-handoff-bad`` passed on the same layout
(``runs/release_1_2.rst``). ``signoff/pending`` is empty.

What stays open at release 1.2:

- The bench's twelve runs take 11.8% and 13.5% more CPU time than release
  1.1's (medians of two sets of three alternating passes, 55.8 s against
  49.9 s and 56.8 s against 50.0 s). Single passes on this shared machine
  ranged from 2% less to 61% more, so the figure is uncertain, but both
  medians are over the 10% bar. Every gate adds a clock that the simulator
  evaluates at every edge of either clock, about 1.5% of release 1.1's bench
  time per gate. After the release, the five gates that saved least
  (2.20 mW together) were taken out, and the bench then took 0.9% and 5.5%
  more CPU time than release 1.1's (run R09a). The estimate of that RTL is
  28.04 mW, and no layout of it has been run yet.
- The first global route overflows by 37,828 tracks, against 28,785 for
  R07. Nets between bands A and B rose from 171 to 238 with the gated
  netlist, and four arrangements of the resampler (none, band B, and the
  central channel before and after the last RTL change) gave 37,459 to
  45,458. The router clears it, and the layout routes with no overflow.
- The kit's extra DRC rules and density are not run, as in releases 1.0 and
  1.1.
- The read multiplexers still have cells driving over 40 fF, and their
  longest nets reach across the file.
- The flow's extraction gives about 4% less wire capacitance than sign-off's
  on long nets; the repair's aims cover it.
- Mutant survivor 5 (the AHB read data load with the acknowledge inverted)
  changes no output, by the handshake, but the one-clock prover cannot show
  it.
