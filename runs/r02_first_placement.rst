R02: first placement on the designed floorplan
==============================================

The first flow through detailed placement, at four columns (RTL ``1808a64``),
on the floorplan of ``flow/floorplan.py``: die 2,126.40 x 1,704.78 um, sized
for 52% from 787,361 um2 of cells (flops counted as scan flops) and
1,050,717 um2 of macros. All 7,162 flops were swapped to scan flops.

Congestion decided the settings. With the placer's density at 0.62 the
estimated global-route overflow was 58,067 tracks and 2.9% of the die was over
capacity, mostly over the left macro column, because wires between the two
logic bands crossed it. Spreading to a density of 0.55 took it to 49,531 and
1.1%; an 80 um channel between the west edge and the left macro column took it
to 42,452 and 0.7%, and to 37,925 and 0.1% on the final placement. The worst
spot left is 185% east of bank 5, where the columns' result wires meet the
scale-2 read data.

====================== ================= ================
Figure                 slow corner       fast corner
====================== ================= ================
setup WNS, clk         0.00 ns           met
setup WNS, hclk        +2.35 ns          met
hold WNS               (ideal clocks)    -0.60 ns
hold TNS               (ideal clocks)    -151 ns
utilization            52.7%
overflow (estimate)    37,925 tracks
====================== ================= ================

Worst setup path (slow, ideal clocks)::

  u_resampler/state_q[1] -> u_feature_plane/bank_wdata_q[3][57]   29 cells   slack 0.00 ns

The hold misses are at the SRAM data inputs and are left to hold repair after
the clock tree. ``signoff run --early`` on the placed DEF passed lock, sdc
(21/21), constrained (19/19) and exceptions (3/3); the placed netlist was
proved equivalent to the RTL with ``scan_en`` held at 0.
