R12: the compact derivative
===========================

Release 1.5 lays the netlist of release 1.4 out a second time, in an outline
of 1,892.16 x 1,515.78 um at 60% starting utilization, and signs that layout
off as ``hog_compact`` at 120 MHz. The main layout (R11) is unchanged: a
clean ``make eco`` after the floorplan script learned the second layout gave
R11's routed DEF byte for byte. The derivative runs at six flow threads, the
main layout at eight.

R11's first global route by region
----------------------------------

Before the derivative's floorplan was drawn, R11's first global route was read
by region with ``make congestion-regions`` on its clock tree database. The
router gave 31,179 tracks over for its first routes on that database (30,717
in the flow's own global route). The report of a route stopped after its first
pass still holds 4,228 tracks, which are placed by region::

  region               area mm2  over  share  wire mm   nets  cells um2  density
  pin strips (seven)      0.329      64   1.5%    535.6          54,105  0.16
  west channel            0.046      55   1.3%     70.3    955    8,854  0.19
  central channel         0.058       4   0.1%     64.4    339    3,569  0.06
  east strip              0.214       0   0.0%    113.4  2,008   38,946  0.18
  band A                  0.559      24   0.6%    818.3 11,893  244,937  0.44
  band B                  0.673   1,027  24.3%  1,321.7 17,552  315,312  0.47
  over the SRAMs          1.051   3,054  72.2%     55.3  1,505        0  0.00

Almost three quarters lie straight across the bank stacks, on Metal2 and
Metal4, where every gcell edge has no track left: 36 nets cross the west
stack and 18 the east one, each about 30 tracks a macro. Half of the west
stack's are the resampler's 16 write data nets to scale 2, the rest the
normalizer's own nets between its cells in band A and the 839 of them that
stood in the west channel. The east stack carries normalizer, feature plane
and register nets. Band B's quarter is horizontal (Metal3 793, Metal5 159),
78% of it on the register file's nets, inside the file's region. The
channels themselves, the pin strips and band A are nearly clear. The router
takes the stack crossings round the macros in its later rounds, so they cost
wire, not routability.

R12a: the least change
----------------------

The flow of R11 in the new outline, with the two changes without which the
floorplan script stops: the top macro row flush with the core's west edge
(it would end 67.2 um into the keep-out) and band B sized first from its
regions (the old band rule leaves the file 207.90 um of height and the regions
2,247 um of width in 1,872 um). Halos stayed 40 um. The run reached global
route in under two minutes and is the specification's starting table::

  [INFO GRT-9038] Overflow of the first routes: 38046 tracks on 17468 gcell edges, 12657 edges short of tracks.
  [INFO GRT-0018] Total wirelength: 3924183 um

Band A was 328.9 um high, and its units spilled: the normalizer stood in
band A, in the west channel and in the corner west of the weight SRAM, and
its block sum was the worst placed path at -0.377 ns at 120 MHz. The channels
took 619 tracks of the first pass's overflow (R11: 59). Routed, the flow's
final report stopped on the supply check::

  [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 169 cell and 0 block pins.
    The largest: (1719.360, 1311.660) - (1882.080, 1315.660) um, 169 cell and 0 block pins.
  [ERROR PSM-0069] Check connectivity failed on VDD.

That is the row just under the keep-out. In the derivative's row grid its VDD
rail lies on the keep-out's side, where no via stack to TopMetal1 fits; in the
main layout the row under the keep-out has its VSS rail there. The keep-out's
placement blockage now takes that row in the derivative, and the row is cut.

R12b: 20 um at the pin edges
----------------------------

The specification derives the halo from pin access, the grid and the spacing
rules: only the pin edges need room, and 20 um holds 41 Metal3 and 41 Metal5
tracks along them. Each band gained 40 um, band A became 366.7 um and band B
355.9 um. The first route fell to 35,215 tracks and the pin strips stayed
clear (1 to 66 tracks after the first pass, against 3 to 29 in R11). The full
sign-off passed every check but the record, which has no row for a new
configuration, and two figures stood close to their bars::

  slack  max  recovery  0.432103  u_reset_sync/stage1$_DFF_PN0_/RESET_B  rst_n
  slack  min  hold      0.001285  u_feature_plane/u_bank5/u_macro/A_DIN[10]  u_feature_plane/g_scale[2].wdata_q[10]$_DFF_P_/Q

The first is the path from the ``rst_n`` pin to the reset synchronizer, bounded
at 8 ns from the port with 4.17 ns of input delay at 120 MHz. The placer had
left the synchronizer at (1,552, 367) um, 1,100 um from its pin, and seven
buffers on the wire took 1.11 ns (R11: +1.366 ns). The flow closes to
135 MHz, where the input delay is 0.46 ns shorter, so it never saw this as the
worst path. The second is hold into bank 5's data pins, which the routed
repair had left at +0.069 ns by its own timing (``make correlation``: 0.044 to
0.080 ns above sign-off on bank 5's pins, 0.020 ns on bank 4's).

R12c: placement density 0.60
----------------------------

Band A's units fill 45.6% of its rows at synthesis, under the density of 0.55,
yet R12b placed part of the normalizer west of the weight SRAM. A run at 0.60
for the derivative alone tested whether band A lacked room: the first route
moved from 35,215 to 35,043 tracks and the normalizer stayed split, so room was
not the cause, and the density stays 0.55.

R12d: the synchronizer at its pin, hold in hand
-----------------------------------------------

Two changes, both for the derivative alone. The reset synchronizer is held for
global placement in a 40.3 x 18.9 um region in the rows next to ``rst_n``,
and the routed repair keeps 0.12 ns of hold in hand in place of 0.05 ns. The
synchronizer is the root of the reset net of every flop, and with it at the
pin the global placement changed shape: the normalizer stayed whole in band A,
the sequencer took the corner west of the weight SRAM (as in R11), and the
first pass left 819 tracks over the stacks in place of 2,679.

=================================== ========== ========== ==========
Figure                              R12a       R12b       R12d
=================================== ========== ========== ==========
First routes (flow), tracks         38,046     35,215     33,238
Left after the first pass, tracks   3,940      4,726      2,576
Global route wire, um               3,924,183  4,000,720  3,940,005
Worst placed path, 120 MHz, ns      -0.377     -0.124     +0.502
Routed repair, slow setup at 135    --         +0.139     +0.086
Routed repair, fast hold            --         +0.069     +0.138
Sign-off setup, 120 MHz, ns         --         +0.432     +1.009
Sign-off hold, fast, ns             --         +0.001     +0.047
``rst_n`` to synchronizer, ns       --         +0.432     +2.831
Read ports, slow, 120 MHz, ns       --         +1.813     +1.778
                                               to +1.873  to +1.828
Clock spread, slow, ns              --         0.267      0.279
SRAM lead, slow, ns                 --         0.355      0.357
                                               to 0.543   to 0.582
=================================== ========== ========== ==========

R12d's flow is R12's. Its worst setup at sign-off is bank 4's read at
+1.009 ns. Its worst hold is +0.047 ns, the removal check of ``rst_n`` at the
synchronizer in scan shift, and the SRAM inputs keep +0.151 ns at the fast
corner (bank 2's enables). Every check passed but the record.

R12: recorded
-------------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone at ``3056174``,
beside the locked limits, built both layouts side by side, ran the project's
checks on each and signed off ``hog``, ``hog_135`` and ``hog_compact`` one
after the other, in 75 minutes. Both routed DEFs equal those of the runs
before (R11 and R12d)::

  chains: 4 with [1523, 1524, 1523, 1527] scan flops
  spare cells: PASS, every register within 250 um of a cluster
  scan shift passed: 6097 flops in 4 chains
  244 ports, 35 rows, 0 failures
  SIGNOFF PASS hog: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS hog_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS hog_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``hog_compact`` records setup +1.009 ns, hold +0.047 ns, 29.726 mW, a die of
2,868,098 um2 and 3,170,880 um of signal wire. The before-and-after table of
R11 and R12 is in ``release_1_5.rst``.

R12g: density rules on R12
--------------------------

``make density LAYOUT=compact`` on R12's layout, after the release run, took
21 minutes on four cores. As on R11 (run R11g), only the density rules fail,
44 markers over 10 rules, because the block has no fill; the front and back
end rules and the GDS checks pass::

  Activ      Density % = 29.45%  [Min = 35.00%,  Max = 55.00%]
  Metal1     Density % = 27.84%  [Min = 35.00%,  Max = 60.00%]
  Metal2     Density % = 18.44%  [Min = 35.00%,  Max = 60.00%]
  Metal5     Density % = 15.19%  [Min = 35.00%,  Max = 60.00%]
  TopMetal1  Density % = 28.85%  [Min = 25.00%,  Max = 70.00%]

The smaller die raises every layer by 2 to 3 points, and none reaches its
minimum. The integration notes give the chip's fill these figures.
