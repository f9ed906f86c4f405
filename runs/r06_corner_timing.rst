R06: routed timing read as sign-off reads it, and the outline frozen
====================================================================

R05 passed sign-off with +0.112 ns of setup at the slow corner, while the
flow read the same path at +0.542 ns. The flow's routed repair therefore
aimed at a margin that sign-off did not see, and the hand-off's read port
report gave figures that sign-off could not confirm.

Cause
-----

The sign-off run's own scripts and files in its build folder were read. Its
extraction uses the same rules file as the flow and sets the via resistances
to the values of the technology LEF, so resistance matches. The difference
lies in the corner files: the slow corner's SPEF carries ``*C_UNIT 1.12 PF``
and the fast corner's ``*C_UNIT 0.88 PF``, and its corner check notes that
the rules are nominal only, with max and min RC at 1.12 and 0.88 times their
capacitance. The flow timed both corners on the nominal extraction.

Timing the R05 layout in the flow's own timer separates the two causes:

=================================================== ============ ===========
Flow timer on the R05 layout                        Setup, slow  Hold, fast
=================================================== ============ ===========
flow's nominal extraction (as before)               +0.502 ns    +0.096 ns
sign-off's corner SPEF files                        +0.111 ns    +0.088 ns
flow's extraction, capacitance x 1.12 / x 0.88      +0.131 ns    +0.087 ns
flow's extraction with rules scaled x 1.12 / x 0.88 +0.131 ns    --
sign-off                                            +0.112 ns    +0.088 ns
=================================================== ============ ===========

So the corner scaling is the cause, and the rest, about 0.02 ns on the worst
path, is the difference between the two extractors. On one read multiplexer
net they give 0.0443 and 0.0462 pF at nominal, about 4%. The two weak stages
that R05 named (a ``nand4_1`` and a ``nor2_1`` driving 54 and 70 fF) are the
stages that the extra 12% of load slows most.

Fix
---

- The routed repair extracts with copies of the rules whose capacitance is
  scaled by 1.12 and 0.88 (``flow/corner_parasitics.py``). It repairs twice,
  on the slow corner's capacitance for setup and slew, then on the fast
  corner's for hold, and reports both corners from a SPEF each.
- ``make eco`` writes ``6_final_slow.spef`` and ``6_final_fast.spef`` beside
  the nominal one, and every report of the final layout reads its own corner's
  file: ``make report-route``, ``rf-ports``, ``report-cts``, the hand-off
  views and the new port report.
- The repair's setup aim rose from 0.3 to 0.5 ns (derived in the
  specification's timing budget). On the corner timing its first round
  resized 23 cells (22 up) and swapped the pins of 9 on the paths that bound,
  and setup rose from +0.131 to +0.449 ns; the aim of 0.3 ns had stopped at
  +0.379 ns. Its hold rounds added 50 buffers on the slow corner's
  capacitance; the second run's round on the fast corner's was undone by the
  repair, because it lost more than it won.
- ``make correlation`` lists the 20 worst endpoints of the flow's timing
  beside a sign-off run's.
- The outline is frozen at 2,030.88 x 1,625.40 um (3,300,992 um2, against
  the locked goal of at most 3,301,000 um2). The floorplan script places it,
  and the floorplan check fails on any other outline.

Correlation, before and after
-----------------------------

Before: the R05 layout, the flow's nominal extraction against sign-off at
``18f71b1``. After: the R06 layout (``make signoff`` from a clean clone at
``841eed4``), the flow's corner files against that run's sign-off.

Setup, slow corner, before::

   ============================================= ========= ========= =========
   Endpoint                                           Flow  Sign-off      Diff
   ============================================= ========= ========= =========
   u_operand_rf/g_read[2].data[5]$_DFF_PN0_/D        0.542     0.112    +0.430
   u_operand_rf/g_read[0].data[6]$_DFF_PN0_/D        0.753     0.239    +0.514
   u_operand_rf/g_read[2].data[0]$_DFF_PN0_/D        0.681     0.314    +0.367
   u_operand_rf/g_read[3].data[0]$_DFF_PN0_/D        0.786     0.354    +0.433
   u_operand_rf/g_read[1].data[0]$_DFF_PN0_/D        0.890     0.383    +0.507
   u_operand_rf/g_read[1].data[4]$_DFF_PN0_/D        0.910     0.397    +0.513
   u_feature_plane/bank_rdata_q[4][11]$_DFF_P_/D     0.502     0.471    +0.031
   u_operand_rf/g_read[0].data[4]$_DFF_PN0_/D        0.988     0.475    +0.513
   u_operand_rf/g_read[2].data[1]$_DFF_PN0_/D        0.881     0.483    +0.399
   u_feature_plane/bank_rdata_q[4][0]$_DFF_P_/D      0.517     0.496    +0.022
   u_feature_plane/bank_rdata_q[4][3]$_DFF_P_/D      0.549     0.523    +0.027
   u_feature_plane/bank_rdata_q[4][45]$_DFF_P_/D     0.571     0.531    +0.041
   u_feature_plane/bank_rdata_q[4][4]$_DFF_P_/D      0.570     0.540    +0.029
   u_feature_plane/bank_rdata_q[4][2]$_DFF_P_/D      0.581     0.556    +0.025
   u_feature_plane/bank_rdata_q[4][49]$_DFF_P_/D     0.599     0.565    +0.034
   u_operand_rf/g_read[3].data[2]$_DFF_PN0_/D        0.929     0.567    +0.362
   u_feature_plane/bank_rdata_q[5][17]$_DFF_P_/D     0.598     0.569    +0.029
   u_operand_rf/g_read[2].data[3]$_DFF_PN0_/D        0.969     0.574    +0.395
   u_operand_rf/g_read[3].data[7]$_DFF_PN0_/D        0.954     0.587    +0.367
   u_feature_plane/bank_rdata_q[4][62]$_DFF_P_/D     0.629     0.593    +0.036
   ============================================= ========= ========= =========

  setup: worst flow 0.502 ns, worst sign-off 0.112 ns, flow minus sign-off from +0.022 to +0.514 ns, mean +0.254 ns

Setup, slow corner, after::

   ============================================= ========= ========= =========
   Endpoint                                           Flow  Sign-off      Diff
   ============================================= ========= ========= =========
   u_feature_plane/bank_rdata_q[4][11]$_DFF_P_/D     0.449     0.472    -0.024
   u_feature_plane/bank_rdata_q[4][0]$_DFF_P_/D      0.465     0.497    -0.032
   u_operand_rf/g_read[3].data[0]$_DFF_PN0_/D        0.543     0.514    +0.029
   u_feature_plane/bank_rdata_q[4][3]$_DFF_P_/D      0.506     0.524    -0.018
   u_feature_plane/bank_rdata_q[4][45]$_DFF_P_/D     0.522     0.532    -0.010
   u_feature_plane/bank_rdata_q[4][4]$_DFF_P_/D      0.524     0.542    -0.018
   u_feature_plane/bank_rdata_q[4][2]$_DFF_P_/D      0.537     0.558    -0.021
   u_feature_plane/bank_rdata_q[4][49]$_DFF_P_/D     0.554     0.566    -0.013
   u_feature_plane/bank_rdata_q[5][17]$_DFF_P_/D     0.553     0.569    -0.016
   u_feature_plane/bank_rdata_q[4][62]$_DFF_P_/D     0.586     0.595    -0.008
   u_feature_plane/bank_rdata_q[4][56]$_DFF_P_/D     0.633     0.638    -0.005
   u_feature_plane/bank_rdata_q[4][55]$_DFF_P_/D     0.637     0.645    -0.008
   u_feature_plane/bank_rdata_q[4][60]$_DFF_P_/D     0.656     0.657    -0.001
   u_feature_plane/bank_rdata_q[4][61]$_DFF_P_/D     0.646     0.658    -0.012
   u_feature_plane/bank_rdata_q[5][6]$_DFF_P_/D      0.647     0.661    -0.014
   u_feature_plane/bank_rdata_q[4][1]$_DFF_P_/D      0.653     0.670    -0.017
   u_feature_plane/bank_rdata_q[4][58]$_DFF_P_/D     0.675     0.681    -0.006
   u_feature_plane/bank_rdata_q[4][59]$_DFF_P_/D     0.676     0.686    -0.009
   u_normalizer/block_sum[20]$_DFFE_PN0P_/D          0.581     0.698    -0.117
   u_feature_plane/bank_rdata_q[4][51]$_DFF_P_/D     0.696     0.700    -0.004
   ============================================= ========= ========= =========

  setup: worst flow 0.449 ns, worst sign-off 0.472 ns, flow minus sign-off from -0.117 to +0.029 ns, mean -0.016 ns

Hold, fast corner, before::

   ============================================= ========= ========= =========
   Endpoint                                           Flow  Sign-off      Diff
   ============================================= ========= ========= =========
   u_feature_plane/u_bank0/u_macro/A_DIN[4]          0.108     0.088    +0.020
   u_weight_mem/u_sram/u_macro/A_DIN[56]             0.107     0.089    +0.017
   u_feature_plane/u_bank1/u_macro/A_DIN[5]          0.132     0.091    +0.040
   u_feature_plane/u_bank1/u_macro/A_ADDR[4]         0.096     0.092    +0.004
   u_weight_mem/u_sram/u_macro/A_DIN[34]             0.113     0.092    +0.021
   u_feature_plane/u_bank3/u_macro/A_DIN[19]         0.104     0.093    +0.010
   u_feature_plane/u_bank0/u_macro/A_DIN[34]         0.105     0.094    +0.011
   g_column[0].u_column/result1[2]$_DFF_PN0_/SCD     0.118     0.094    +0.024
   g_column[0].u_column/result1[5]$_DFF_PN0_/SCD     0.116     0.095    +0.021
   g_column[0].u_column/result1[4]$_DFF_PN0_/SCD     0.116     0.095    +0.021
   u_feature_plane/u_bank0/u_macro/A_DIN[46]         0.106     0.095    +0.011
   u_feature_plane/u_bank3/u_macro/A_ADDR[1]         0.100     0.095    +0.005
   g_column[3].u_column/result0[3]$_DFF_PN0_/SCD     0.119     0.096    +0.023
   u_feature_plane/u_bank3/u_macro/A_DIN[26]         0.106     0.097    +0.009
   u_weight_mem/u_sram/u_macro/A_DIN[35]             0.119     0.097    +0.022
   u_feature_plane/u_bank0/u_macro/A_DIN[53]         0.109     0.098    +0.011
   g_column[0].u_column/result0[6]$_DFF_PN0_/SCD     0.118     0.098    +0.021
   u_feature_plane/u_bank2/u_macro/A_DIN[8]          0.142     0.098    +0.045
   g_column[0].u_column/result0[1]$_DFF_PN0_/SCD     0.120     0.098    +0.022
   u_feature_plane/u_bank3/u_macro/A_ADDR[0]         0.104     0.098    +0.006
   ============================================= ========= ========= =========

  hold: worst flow 0.096 ns, worst sign-off 0.088 ns, flow minus sign-off from +0.004 to +0.045 ns, mean +0.018 ns

Hold, fast corner, after::

   ========================================= ========= ========= =========
   Endpoint                                       Flow  Sign-off      Diff
   ========================================= ========= ========= =========
   u_feature_plane/u_bank1/u_macro/A_DIN[15]     0.067     0.064    +0.003
   u_feature_plane/u_bank2/u_macro/A_DIN[11]     0.083     0.076    +0.006
   u_feature_plane/u_bank0/u_macro/A_ADDR[1]     0.070     0.077    -0.007
   u_feature_plane/u_bank5/u_macro/A_DIN[26]     0.068     0.077    -0.009
   u_feature_plane/u_bank5/u_macro/A_DIN[3]      0.075     0.078    -0.003
   u_weight_mem/u_sram/u_macro/A_DIN[38]         0.076     0.079    -0.003
   u_feature_plane/u_bank4/u_macro/A_DIN[35]     0.089     0.079    +0.010
   u_feature_plane/u_bank5/u_macro/A_DIN[15]     0.068     0.079    -0.012
   u_feature_plane/u_bank2/u_macro/A_DIN[37]     0.080     0.080    -0.001
   u_feature_plane/u_bank2/u_macro/A_DIN[39]     0.080     0.082    -0.002
   u_feature_plane/u_bank4/u_macro/A_DIN[16]     0.083     0.082    +0.000
   u_weight_mem/u_sram/u_macro/A_ADDR[8]         0.083     0.083    +0.000
   u_feature_plane/u_bank1/u_macro/A_DIN[36]     0.085     0.083    +0.002
   u_feature_plane/u_bank0/u_macro/A_ADDR[6]     0.076     0.084    -0.008
   u_weight_mem/u_sram/u_macro/A_DIN[37]         0.077     0.086    -0.009
   u_feature_plane/u_bank3/u_macro/A_DIN[24]     0.086     0.087    -0.001
   u_feature_plane/u_bank0/u_macro/A_DIN[19]     0.087     0.087    -0.001
   u_feature_plane/u_bank3/u_macro/A_DIN[22]     0.087     0.087    -0.001
   u_feature_plane/u_bank3/u_macro/A_ADDR[4]     0.087     0.088    -0.001
   u_feature_plane/u_bank4/u_macro/A_DIN[5]      0.085     0.088    -0.003
   ========================================= ========= ========= =========

  hold: worst flow 0.067 ns, worst sign-off 0.064 ns, flow minus sign-off from -0.012 to +0.010 ns, mean -0.002 ns

The flow now reads within 0.03 ns of sign-off on the worst setup endpoints
and within 0.012 ns on hold. The largest remaining difference, on the
normalizer's sum (0.117 ns), has the flow reading worse than sign-off, which
costs only repair effort. On the R05 layout after the same repair, the flow
read the read ports at most 0.070 ns better than sign-off, which the setup aim
covers.

Read ports
----------

Sign-off slack of each read port's data registers (functional mode):

====== ================= ================= ================ ================
Port   Setup slow, R05   Setup slow, R06   Hold fast, R05   Hold fast, R06
====== ================= ================= ================ ================
0      +0.239 ns         +0.737 ns         +0.312 ns        +0.312 ns
1      +0.383 ns         +0.711 ns         +0.371 ns        +0.371 ns
2      +0.112 ns         +0.755 ns         +0.348 ns        +0.348 ns
3      +0.354 ns         +0.514 ns         +0.325 ns        +0.325 ns
====== ================= ================= ================ ================

``make rf-ports`` on the R06 layout, from the corner files, reads setup
+0.780, +0.733, +0.737 and +0.543 ns and hold +0.308, +0.368, +0.347 and
+0.323 ns, within 0.043 ns of sign-off on every port. R05's report read
+0.542 ns or more on every port from the nominal extraction.

The read multiplexer still has weak stages. The kit has ``nand4`` only in
drive 1, and on the R06 layout such cells of the file still drive 60 to 85 fF
with slews of 1.1 to 1.5 ns on port paths. Their cause is the placement: the
unit picture (``runs/img/hog_units.png``) shows the register file spread over
the west half of band B and up the west channel, with the four columns east
of it, so the multiplexer's wires run several hundred microns.

A fence that held the file in a 920 x 340 um box above the weight SRAM was
tried on one full run (``make eco`` in a scratch build). It crowded the
routing: the first global route overflowed by 33,564 tracks (17,928 without
the fence), one read port's path ended at -0.834 ns after the routed repair,
and the other paths dropped to +0.22 ns. The fence was taken out again. A
wider region, or buffers at the multiplexer's weak stages, is left for later
work.

Sign-off
--------

The record run is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone
at ``841eed4``, placed beside the locked limits so that the lock was compared.
It ended with SIGNOFF PASS in 37 minutes, with the project's own checks
passing and every broken input failing them::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        15 of 15 items passed, 171 s
          note: the runs took 56 s in all; over 40 s makes gatesim and mutants slow
  PASS  slack        42 of 42 items passed, 274 s
  PASS  mutants      2 of 2 items passed, 952 s
  PASS  ir           2 of 2 items passed, 1318 s
  PASS  lvs          10 of 10 items passed, 1438 s
  PASS  drc          3 of 3 items passed, 1515 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS hog: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals read ``bench_frame_cycles`` 3.7008e+06 (at most 4e+06) and
``die_area_um2`` 3.301e+06 (at most 3.301e+06). The bench at that commit held
eleven runs; ``random_start_both`` came one commit later and is in the
release run. The notes left unjudged what R05 left: glitch power, density
rules, the SRAMs' insides, and 237 of 20,077 compare points of the RTL check,
which rest on 20,000 random cycles. Mutants are 27 of 30 (control 20 of 20),
with the same three survivors as in R05, and coverage is 99.7% of lines and
99.2% of branches. Its figures are in ``runs/signoff.csv``.

============================== ============== ==============
Figure                         R05            R06
============================== ============== ==============
setup, slow corner (func)      +0.112 ns      +0.472 ns
hold, fast corner (both modes) +0.088 ns      +0.064 ns
worst read port, setup slow    +0.112 ns      +0.514 ns
worst read port, hold fast     +0.312 ns      +0.312 ns
flow minus sign-off, setup     +0.39 ns       -0.024 ns
flow minus sign-off, hold      +0.008 ns      +0.003 ns
utilization, routed            53.8%          53.8%
power on the workload (typ)    35.5 mW        35.5 mW
die, um                        2,030.88 x     2,030.88 x
                               1,625.40       1,625.40
============================== ============== ==============

Hold at the fast corner fell by 24 ps. The repair now sees the fast corner's
smaller capacitance, on which the SRAM data paths are quicker, and it stops at
its 0.05 ns margin, which sign-off confirms within 3 ps.
