R03: area of the resampler and normalizer, and the bench's run time
===================================================================

Two figures were far off after R01 and R02: the design had 42,737 cells at
four columns against the planned 30,000, and the sustained workload took 84 s
in the sign-off command's Verilator build against 40 s for all runs together.

Cause of the run time: Verilator evaluates every instance of the clock-gate
cell on every clock edge, whatever it gates. The register file had one gate
per entry (192 at five columns) and the engine 30 more; a build with the
entry gates replaced by enables ran the same frame in 28 s, and a two-level
slot and entry gating gave no gain (87 s). The register file now has one gate
per slot with a write enable per entry (99.8% of its flops behind gates), the
read ports share one address gate and one data gate, and the columns and
weight memory use enables. The design went from 191 gate instances to 14.

Cause of the area: the resampler computed a whole channel a cycle and the
normalizer had a parallel Newton step and eight squarers per lane, while the
need is a few thousand resampled cells and one block every 16 cycles a frame.
The resampler now shares one 17 x 8 multiplier over six passes a channel
(60.4 cycles a cell, fast enough by an order of magnitude), and the normalizer
shares one sum of squares and one 16 x 9 multiply-add between its lanes.

================== ====================== ======================
Figure             Before (1808a64)       After (d27f708)
================== ====================== ======================
logic cells        39,036                 29,863
all cells          42,737                 32,401
operand RF         10,115                 9,817
normalizer + rsqrt 10,624                 6,453
resampler          6,449                  2,933
feature plane      3,368                  1,864
input              1,642                  1,028
gate instances     191                    14
workload run       84 s                   about 22 s
nine bench runs    about 120 s            about 38 s
================== ====================== ======================

The frame still takes 3,700,793 cycles and every record matches the model.
Synthesis estimates the clock missed by 0.18 ns on the reset input through the
scan bypass of the reset synchronizer, a path that case analysis removes in
functional mode. Area at four columns is now at the plan, so the column count
stays at four (five would add about 4,500 cells).
