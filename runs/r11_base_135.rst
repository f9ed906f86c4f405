R11: the base layout of release 1.4 at 135 MHz
==============================================

Release 1.4 lays out the RTL of release 1.3's change (commit ``106cf97``)
as a new base, closed to the 135 MHz constraints and signed off at both
grades. Two trial runs decided the plan before the recorded run.

R11a: the flow of release 1.3 at 7.407 ns
-----------------------------------------

The flow of release 1.3, unchanged but for the constraints, from synthesis to
the routed repair at six threads. Its endpoint groups at placement, after the
tree and on the routed layout are the plan's starting table (the
specification's section on the 135 MHz grade). The routed repair ended at
+0.085 ns in the flow::

  before  slow setup  -0.453 ns  hold   0.178 ns
  after   slow setup   0.085 ns  hold   0.260 ns
  after   fast setup   2.143 ns  hold   0.056 ns

Sign-off's timing checks on that layout (``--only``) passed every slack item
at both grades, with the 135 MHz setup just under the target::

  135 MHz  slow  setup +0.098 ns   fast  hold +0.059 ns
  120 MHz  slow  setup +0.847 ns   fast  hold +0.059 ns

The worst 30 endpoints were all SRAM reads, bank 5 and the weight SRAM first
(+0.098 and +0.100 ns). The tree clocked the SRAMs only 0.166 to 0.311 ns
ahead of their read registers, since the flow moved a macro up the tree only
when it led by less than 0.1 ns. The worst logic path was detect's ``hit``
path at +0.153 ns, then the normalizer's product at +0.482 ns. No RTL change
was needed for the target, and none can shorten an SRAM read.

R11b: SRAMs clocked 0.3 ns ahead
--------------------------------

The only change is in ``flow/cts_repair.tcl``: each SRAM's clock pin is moved
up the tree, one buffer at a time, until the macro leads its earliest read
register by 0.3 ns or the net above is full. The tree stage printed::

  SRAM u_feature_plane/u_bank0/u_macro moved up 3 levels: clocked 0.478 ns ahead of its read registers
  SRAM u_feature_plane/u_bank3/u_macro moved up 2 levels: clocked 0.338 ns ahead of its read registers
  SRAM u_feature_plane/u_bank4/u_macro moved up 2 levels: clocked 0.334 ns ahead of its read registers
  SRAM u_weight_mem/u_sram/u_macro moved up 3 levels: clocked 0.467 ns ahead of its read registers

==================================== ============ ============
Figure (sign-off, ``--only``)        R11a         R11b
==================================== ============ ============
Setup, slow, 135 MHz                 +0.098 ns    +0.290 ns
Setup, slow, 120 MHz                 +0.847 ns    +1.122 ns
Hold, fast                           +0.059 ns    +0.060 ns
SRAM lead, slow (routed)             0.166-0.311  0.345-0.597
SRAM lead, fast (routed)             0.063-0.120  0.137-0.227
SRAM input setup, slow, 135 MHz      +2.919 ns    +2.915 ns
SRAM read register hold, fast        +2.090 ns    +1.972 ns
Detect ``hit`` path, 135 MHz         +0.153 ns    +0.406 ns
Read ports, slow, 135 MHz            +0.844-0.930 +1.022-1.178
Clock spread, slow (routed)          0.279 ns     0.253 ns
Flow's routed repair, slow setup     +0.085 ns    +0.303 ns
==================================== ============ ============

The worst path is now bank 4's read at +0.290 ns, with the smallest lead
(0.345 ns). The detect path gained as well, by a different placement of its
repair buffers. The read ports keep +1.02 ns at 135 MHz and +1.95 ns at
120 MHz (``make rf-ports``), and every port budget is met at both grades
(``make handoff``). The run decided the flow of R11.

R11c to R11e: the clock tree's spread against its bound
-------------------------------------------------------

The clock report holds the ``clk`` registers' routed spread at the slow corner
to 0.3 ns. R11b met it at 0.253 ns under the tree builder's skew bound of
0.15 ns. R11c repeated R11b under bounds of 0.12 and 0.18 ns, and the spread
did not follow the bound::

  bound 0.12 ns   spread 0.440 ns   FAIL clk registers spread over 0.440 ns
  bound 0.15 ns   spread 0.253 ns   (R11b)
  bound 0.18 ns   spread 0.229 ns

The latest registers under 0.12 ns (the normalizer's block sum, at 2.147 ns)
hang ten buffers below the root, two of them in clusters that the builder
made for the clock gates, and one a ``sg13g2_buf_2`` that drives a
``sg13g2_buf_16`` over 0.31 ns. The tree held 740 ``buf_2`` and 86 ``buf_1``
cells, which the builder uses to pad fast branches, and whose delay grows most
when the routed load exceeds the estimate.

R11d evened the built tree out with the layout tool's own tree repair at the
same bound before the SRAMs were moved. It made the spread worse (0.452 ns under
0.12 ns and 0.356 ns under 0.18 ns) and was dropped.

R11e built the tree of ``buf_4``, ``buf_8`` and ``buf_16`` alone. The spread
now follows the bound, about 0.1 ns over it once routed:

===================== ========= ========= =========
Figure (routed, slow) 0.12 ns   0.15 ns   0.18 ns
===================== ========= ========= =========
Spread, all ``clk``   0.214     0.251     0.283
Spread, gated         0.144     0.199     0.232
Spread, free          0.189     0.220     0.283
Insertion, mean       1.742     1.733     1.859
SRAM lead             0.21-0.49 0.31-0.58 0.34-0.54
Flow's routed setup   +0.125    +0.254    +0.263
Tree buffers          1,625     1,597     1,642
===================== ========= ========= =========

The bound stays 0.15 ns. Under 0.12 ns one SRAM (bank 3) found no room above
its leaf and kept only 0.213 ns of lead, which cost setup.

R11c to R11e ran at four flow threads, so their layouts differ from one run
to the next in placement of the repairs as well.

R11f: the whole sign-off with every buffer
------------------------------------------

Before the tree's cells were restricted, ``make signoff SIGNOFF_ARGS=--record``
ran from a clean clone at ``29147b2`` (the SRAM lead of R11b, every buffer in
the tree), as a check of everything but the tree. A first attempt at
``b1008a3`` had stopped in the spare cells' broken-input check: without the
input's cluster, the input's registers lay 240 um from the neighbouring
clusters, inside the 250 um reach, so the check rightly passed. The broken
copy now keeps only the weight memory's clusters. R11f then passed at both
grades, its record not kept::

  SIGNOFF PASS hog: 29 passed       setup +1.122 ns  hold +0.060 ns  28.803 mW
  SIGNOFF PASS hog_135: 29 passed   setup +0.290 ns  hold +0.060 ns  32.298 mW

R11: the recorded base
----------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone at ``811cb07``,
with the tree of R11e, in 73 minutes. Its layout equals R11e's at 0.15 ns,
which ran at four threads where R11 ran at eight::

  SIGNOFF PASS hog: 29 passed       setup +1.131 ns  hold +0.056 ns  30.158 mW
  SIGNOFF PASS hog_135: 29 passed   setup +0.233 ns  hold +0.056 ns  33.823 mW

Against R11f the stronger tree took 0.057 ns of setup at 135 MHz (bank 4's
read, whose SRAM kept the smallest lead, 0.314 ns) and cost 1.35 mW of clock
power at 120 MHz, for a spread that follows its bound. The figures are in
``release_1_4.rst``.

Not checked in these runs: the kit's extra DRC rules and density, which the
sign-off configuration leaves out (``make density`` fails without fill, run
R10a). At 135 MHz the bench's draw of mutants leaves two more survivors than
at 120 MHz (26 of 30 and 18 of 20, see ``tb/README.rst``).

R11g: density rules on R11
--------------------------

``make density`` (the sign-off command's drc check with ``density = true`` on
a copy of ``signoff/hog.toml``) on the layout of R11, after the record run,
took 50 minutes on four cores. As on release 1.3's layout (run R10a), only
the density rules fail, 88 markers over 12 rules, because the block has no
fill::

  FAIL  drc          3 of 15 items passed, 3011 s
  Activ      Density % = 27.34%  [Min = 35.00%,  Max = 55.00%]
  Metal1     Density % = 24.96%  [Min = 35.00%,  Max = 60.00%]
  Metal5     Density % = 12.94%  [Min = 35.00%,  Max = 60.00%]
  TopMetal1  Density % = 28.97%  [Min = 25.00%,  Max = 70.00%]

GatPoly (17.34%), TopMetal1 and TopMetal2 (29.25%) pass. Metal5 is 1.1
points lower than on R10. The integration notes give the chip's fill these
figures.
