R08a and R08b: resampler placement on release 1.1
===================================================

The specification's drawing puts the resampler in band A, between the scale-0
banks that it reads and the scale-1 banks that it writes. In release 1.1
(run R07) global placement leaves it along the west channel and in the
south-west of band B instead. R08a and R08b measure that placement and try two
placement regions in band A on release 1.1's netlist. Neither beat release
1.1's own placement there. The RTL is that of release 1.0. With release
1.2's clock-gated netlist the result turned around (run R08), and the central
channel region is used from then on.

Measurement
-----------

``make resampler-measure`` reads a clock tree database, repeats the flow's
first global route on it (with the flow's libraries, constraints and pin
access, so it gives the flow's overflow) and stops it after one pass. It
reports where the resampler's cells lie, the global route wire of the
resampler's nets, the wire of the paths between the resampler and each
bank's registers in the feature plane (``bank_addr_q``, ``scale_wdata_q``
and ``bank_rdata_q``, traced through the logic between them), and which of
the gcell edges still over after the pass carry resampler nets. An edge
counts as over the banks when its centre lies on a bank or its 40 um halo.
The resampler's share of an edge's overflow is its part of the nets on that
edge. With ``RESAMPLER_REFERENCE`` it prints an earlier layout's figures
beside the new ones. ``make resampler-measure-bad`` shows it failing on a
layout whose bank 1 read registers have lost their names.

The release 1.1 database (``4_cts.odb`` of the release build) gives::

  resampler cells                                                 3015
  cells in band A                                                  271
  cells in band B                                                 1554
  centroid x, y um                                             432 374
  box of the middle 80% um                                92 89 806 758
  resampler wire um                                             493876
  of it to the bank registers um                                191218
  read data, bank 0 um (nets)                              70163 (379)
  read data, bank 1 um (nets)                              56171 (382)
  after one pass: edges over (tracks)                      1492 (1935)
  after one pass: resampler share, tracks                        161.5
  after one pass, over the banks: edges over (tracks)       797 (1083)
  after one pass, over the banks: resampler share, tracks        122.6

The resampler is spread from the west channel to the weight SRAM's west
side, far from the scale-0 read registers at the top of band A. Its read
data is the largest part of its wire to the banks (126,000 of 191,000 um).
Its nets cross 444 of the 797 edges left over the banks, but they carry
only 123 of those edges' 1,083 tracks, and 162 of the 1,935 tracks left over
in all (8%). A region can only gain part of that.

Our rebuild of release 1.1 at four threads gave the same netlist and the
same first global route (28,785 tracks), so the attempts below differ from
the release by the region alone.

Attempts
--------

Each attempt adds one exclusive region for the resampler's cells at 0.50
density (``FLOORPLAN_ARGS=--resampler-region channel`` or ``west``). The
hook after global placement removes it with the band B regions. Each ran
from synthesis to the global route (``make global-route THREADS=4``) in a
build folder of its own.

- R08a: 831 x 129 um under the pin edges of banks 0 and 1, centred on the
  central channel and below its mouth, so both scale-0 read register rows
  are near.
- R08b: 353 x 302 um at the west end of band A, between the pin strips, so
  the writes to scale 2 can run down the west channel.

Both regions did what they were meant to do for the resampler. Every cell
sits in band A, and its wire falls by a quarter. But the write data of
scales 1 and 2 (``rs_req_wdata``, one net for both registers) now run from
band A to the scale-2 registers at band B's top edge, and the first pass
takes them straight over the bank stacks. The write data wire doubles, and
the resampler's share of the edges left over the banks rises from 123 to
2,690 and 3,966 tracks. In R08a the write data nets alone make 2,153 of the
2,819 crossings of resampler nets with leftover edges. The normalizer gives
up the middle of band A and takes 89,000 um more wire (R08a), and the whole
design takes 5% and 8% more global route wire. The worst setup endpoint at
the global route is an SRAM read register in all three builds (bank 5's in
release 1.1, the weight SRAM's in R08a and R08b), so the higher slack does
not come from the resampler's own paths.

Result
------

Figures at the global route of each build (the flow's own report) and from
``make resampler-measure`` on its clock tree database:

=================================================== ============ ============ ============
Figure                                              Release 1.1  R08a         R08b
=================================================== ============ ============ ============
first global route overflow, tracks                 28,785       41,934       49,780
after the last round, tracks                        30           165          207
global route wire, um                               3,845,954    4,050,364    4,153,029
worst setup slack at the global route, ns           +0.31        +0.49        +0.66
resampler cells in band A, band B                   271, 1,554   2,955, 0     2,945, 0
resampler centroid, um                              (432, 374)   (931, 1275)  (190, 1217)
resampler wire, um                                  493,876      377,622      365,387
paths to the bank registers, um                     191,218      182,574      180,986
read data, banks 0 and 1, um                        70,163       47,011       27,493
                                                    56,171       36,779       75,669
write data, scales 1 and 2, um                      32,067       61,589       46,003
                                                    32,558       72,129       58,804
addresses, banks 0 to 5 summed, um                  189,597      109,941      115,643
edges over after one pass (tracks)                  1,492        5,729        7,173
                                                    (1,935)      (6,525)      (10,135)
of them over the banks (tracks)                     797 (1,083)  4,316        5,461
                                                                 (4,560)      (7,709)
resampler share over the banks, tracks              122.6        2,689.8      3,965.9
=================================================== ============ ============ ============

The resampler stays where global placement puts it. The switch stays in the
floorplan script, off by default, so either region can be rebuilt. The
specification's floorplan section gives the reason, and its drawing now
shows the resampler beside the weight SRAM.

Open
----

- The attempts stop at the global route. Neither was routed in detail, timed
  on an extraction or signed off, and power was not measured.
- Only two region shapes were tried, both at 0.50. A region in band B's
  west, or one that also moves ``scale_wdata_q[2]``, was not tried.
- The register file's nets took 139,000 um more global route wire in R08a,
  although its region did not change. The cause was not looked into.
- The measurement's wire is that of a route stopped after one pass. Two runs
  on the same database differed by 1 um in one figure.
