HAKONE-HOG block specification
==============================

HAKONE-HOG scores a VGA image pyramid for pedestrian and cyclist templates at
30 frames per second. The gradient block upstream sends 8x8-pixel cell
histograms at octave levels only. This block builds the two intermediate scales
of every octave, normalizes 2x2-cell blocks and scores every 48x96-pixel window
against two linear templates. It is hardened as one flat block, ``hog``, in
IHP SG13G2 with seven ``RM_IHPSG13_1P_512x64_c2_bm_bist`` SRAMs. The compute
clock ``clk`` runs at 120 MHz, so a frame has 4,000,000 cycles.

The ports, registers, record format and reset behaviour are specified in the
interface document (doc/interface.rst). This document gives the function
bit-exactly, the data flow through the units, the schedule and the physical
plan. The Python reference model (``model/hog_model.py``) implements the
function and is the arbiter of every result.

Pyramid geometry
----------------

An octave arrives as a raster of cells, one cell per beat, rows top to bottom
and cells left to right. Octave ``o`` (0, 1 or 2) is ``80 >> o`` cells wide and
``60 >> o`` cells high. Every octave is scored at three scales ``s``: the
octave itself (s = 0) and the intermediate scales at 2^(-1/3) (s = 1) and
2^(-2/3) (s = 2). A scale's grid is the octave's grid times its factor,
rounded down:

======  =========  =========  =========
Octave  Scale 0    Scale 1    Scale 2
======  =========  =========  =========
0       80 x 60    63 x 47    50 x 37
1       40 x 30    31 x 23    25 x 18
2       20 x 15    15 x 11    12 x 9
======  =========  =========  =========

A window is 6 x 12 cells and moves by one cell. A scale of width W and height H
has (W - 5) x (H - 11) windows. Scales lower than 12 rows (scales 1 and 2 of
octave 2) have no windows and are never stored. A VGA frame has 8,110 windows:

======  =============================  ================
Octave  Windows (scale 0, 1, 2)        Groups of five
======  =============================  ================
0       3,675 + 2,088 + 1,170          735 + 432 + 234
1       665 + 312 + 140                133 + 72 + 28
2       60                             12
======  =============================  ================

Resampling
----------

Intermediate scales are built from the octave's cells, channel by channel (a
cell has eight channels, its orientation bins). Cell ``(x, y)`` of scale
``s`` samples the octave at the Q12 coordinates ``u = x * STEP_s`` and
``v = y * STEP_s``, with ``STEP_1 = 5161`` and ``STEP_2 = 6502`` (2^(1/3) and
2^(2/3) rounded to Q12). The integer parts ``x0 = u >> 12`` and
``y0 = v >> 12`` select the four source cells, and the fractions are cut to
8 bits, ``fx = (u >> 4) & 255`` and ``fy = (v >> 4) & 255``. With ``a``,
``b``, ``c``, ``d`` the channel values at ``(x0, y0)``, ``(x0 + 1, y0)``,
``(x0, y0 + 1)`` and ``(x0 + 1, y0 + 1)``:

.. code-block:: text

   top = a * (256 - fx) + b * fx
   bot = c * (256 - fx) + d * fx
   v   = top * (256 - fy) + bot * fy           (unsigned, 24 bits)
   g   = v * GAIN_s                            (GAIN_s unsigned Q2.14)
   out = min(255, (g + 2^29) >> 30)

The gain is the power-law correction of the feature magnitudes between scales,
programmed per scale. The result rounds half up and saturates to 8 bits. The
four source cells always lie inside the octave, because the scale sizes are
rounded down (for example scale 1 of octave 0 reads at most column 79 and
row 58).

Block normalization
-------------------

A block is 2 x 2 cells. Its 32 features are taken in the order top left, top
right, bottom left, bottom right, each cell's eight bins in bin order, so
feature ``i = cell * 8 + bin``. With ``f_i`` the 8-bit inputs:

.. code-block:: text

   S  = 1 + sum(f_i^2)                          (1 to 2,080,801, 21 bits)
   p  = the even shift in 0..20 that puts M = S << p into [2^20, 2^22)
   y0 = SEED[M >> 16]                           (index 16 to 63)
   q  = (y0 * y0) >> 15
   t  = (M * q) >> 22
   r  = 3 * 2^15 - t
   y1 = (y0 * r) >> 16                          (16 bits, about 2^15 / sqrt(M / 2^22))
   out_i = min(255, (((f_i * y1) << (p / 2)) + 2^17) >> 18)

``SEED[k] = floor(2^15 / sqrt((k + 0.5) / 64) + 0.5)`` for ``k`` = 16 to 63
(a 48-entry table of 16-bit values, 64,535 down to 32,897). ``y1`` is one
Newton step on the seed. The output approximates ``256 * f_i / sqrt(S)``, and
the formula above is exact. It differs by one from that value rounded
half up in 923,629 of the 527,125,376 legal pairs ``(f_i, S)``, with
``S`` from ``1 + f_i^2`` to 2,080,801 (for example ``f_i = 1`` and ``S = 6``
give 104, not 105). The constant 1 in ``S`` keeps an all-zero block defined.

Scoring
-------

A window at cell ``(x, y)`` of a scale holds 5 x 11 blocks; block ``(bx, by)``
has its top left cell at ``(x + bx, y + by)``. Feature index ``k`` runs block
row by block row, ``k = ((by * 5 + bx) * 32) + i``, so a window has 1,760
features. For each of the two templates ``t``:

.. code-block:: text

   acc_t = BIAS_t + sum over k of feature_k * W_t[k]      (28-bit two's complement, wrapping)
   detection when acc_t >= THRESH_t                       (signed 28-bit compare)

Weights are signed 8-bit. They are stored four features to a 64-bit word:
word ``k >> 2`` holds template 0's weight of feature ``k`` in bits
``8 * (k & 3) + 7 .. 8 * (k & 3)`` and template 1's in the same bits plus 32.
Words 0 to 439 are used. With ``|BIAS_t|`` below 2^26 the sum never wraps,
since ``|sum| <= 1,760 * 255 * 128 < 2^26``.

Order of work and of records
----------------------------

Octaves are processed in the order they arrive. Within an octave every window
row ``(s, wy)`` is one item, and items are taken in increasing order of the
highest octave row that they need, ``R``, ties in increasing scale:

.. code-block:: text

   R(0, wy) = wy + 11
   R(s, wy) = (((wy + 11) * STEP_s) >> 12) + 1        for s = 1, 2

Within an item, windows are scored in groups of ``NUM_COLUMNS`` horizontally
adjacent windows, ``x0 = 0, N, 2N, ...`` with ``N = NUM_COLUMNS``. A group's
last windows may lie beyond the row, and those columns are idle. At the end of
a group the records of its detections leave in the order column 0 template 0,
column 0 template 1, column 1 template 0, and so on. The record stream is
therefore fully determined by the input and the programmed state, and the
testbench compares it in order.

Input rules
-----------

The input accepts a beat on ``hist_valid`` and ``hist_ready``. It is enabled
when ``CTRL.ENABLE`` is set and the engine is not draining (interface
document). After enabling, and after every clear, it discards beats until one
carries ``hist_frame_first``.

- A beat with ``hist_frame_first`` starts a frame. The frame takes the value of
  the frame counter, which then advances by one (8 bits, wrapping; reset to 0
  by ``rst_n`` only). The beat's ``hist_octave`` starts a new octave.
- A beat whose ``hist_octave`` differs from the current octave starts a new
  octave of the same frame.
- Beats with ``hist_octave`` = 3 are dropped whole and set ``OCTAVE_BAD``,
  also while the input waits for a frame start. Such a beat never starts a
  frame or an octave and never ends a row.
- Within an octave of width ``W0`` and height ``H0``, a beat is stored as the
  next cell of the current row while the row has fewer than ``W0`` cells, and
  dropped otherwise (``ROW_LONG``). ``hist_row_last`` ends the row. A row that
  ends with fewer than ``W0`` cells is padded with zero cells (``ROW_SHORT``).
- Once ``H0`` rows are complete, further beats of that octave are dropped
  (``ROWS_EXTRA``) until ``hist_octave`` changes or ``hist_frame_first``
  arrives.
- An octave that ends early, by a change of ``hist_octave`` or a
  ``hist_frame_first`` before its last row is complete, is padded with zero
  cells to full height (``OCTAVE_SHORT``), and then the beat that ended it
  starts the next octave. Windows over the padded rows are scored like any
  other. A last row that holds all its cells but has not seen
  ``hist_row_last`` counts as incomplete. An octave that ends inside a row sets
  ``OCTAVE_SHORT`` only.

The input processes one beat or padding cell a cycle while the scale-0 ring
has a free row and neither the normalizer nor the resampler, which come first
on a bank, uses the bank that the cell goes to. While they do, the input
waits, and its rate is then not specified beyond the frame time (section
"Throughput"). The input holds at most two beats that it has taken and not
yet processed. While the input is enabled (ENABLE set, no
drain, out of reset), ``hist_ready`` is high in a cycle exactly when at most
one was held at the end of the previous cycle; otherwise it is low. Padding processes
no beat, so after the last beat of a short row at most two more beats are
taken, and after a beat that ends an octave early at most one more, before
``hist_ready`` stays low for the rest of the padding. The held beats are then
processed in order. Every octave reaches the rings at full size, so every ring
row that is written is later released, and the rings cannot deadlock on a
malformed stream.

Data flow
---------

======================  ==============================================================
Unit                    Function
======================  ==============================================================
``hog_input``           skid buffer, sideband decode, the input rules above, writes
                        octave cells into the scale-0 ring, pushes each octave's
                        label and frame into the octave queue
``hog_feature_plane``   six banks, one pair per scale (even and odd ring slots); ring
                        occupancy, the octave queue, and arbitration of the banks;
                        read data registered at each macro, then bank select
``hog_resampler``       builds scale 1 and scale 2 rows from the scale-0 ring
``hog_normalizer``      two lanes, each normalizing one block and writing it into the
                        operand register file at one feature per cycle in entry order;
                        ``hog_rsqrt`` holds the seed table and the Newton step
``hog_operand_rf``      N + P slots of 32 entries of 8 bits, N read ports with
                        independent addresses, two write ports, one clock gate per
                        slot and a write enable per entry
``hog_column``          one window each, two templates, 28-bit accumulators
``hog_weight_mem``      the seventh SRAM; one 64-bit word every four cycles,
                        broadcast to every column
``hog_sequencer``       item order, window groups, block dispatch, step control,
                        ring release
``hog_detect``          threshold results to records and the output FIFO
``hog_ahb_slave``       AHB-Lite slave on ``hclk``; forwards each access to ``clk``
``hog_regs``            programmed state and status on ``clk``, engine control
``hog_sram_512x64``,    wrappers of the SRAM macro, ``sg13g2_slgcp_1``, the two-flop
``hog_clock_gate``,     synchronizer and the reset synchronizer
``hog_sync``,
``hog_reset_sync``
======================  ==============================================================

Rings
~~~~~

Each scale has a ring of 12 cell rows in its bank pair. Rows of a scale are
written in sequence, across octaves and frames, and row number ``n`` of the
sequence goes to ring slot ``n mod 12``, bank ``2s + (slot mod 2)``, word
``(slot >> 1) * 80 + x``. Six slots of 80 words fill 480 of a bank's 512
words. A ring row is released by the sequencer, and for scale 0 also by the
resampler, in sequence order. The input and the resampler write a row only into
a free slot, so ``hist_ready`` falls while the scale-0 ring is full.

The sequencer releases rows as follows. In an item ``(s, wy)`` that is not the
last window row of its scale in the octave, row ``wy`` is released once the
last group of the item has fetched its block row 0. In the last window row, row
``wy + by`` is released once the last group has fetched block row ``by``
(``by`` = 0 to 9), and rows ``wy + 10`` and ``wy + 11`` after block row 10.
Every stored row of an octave is thus released once the last block that reads
it has been fetched, including at the end of an octave, so that the next
octave and the next frame can follow at once. The resampler releases scale-0
row ``y`` once the next rows of both intermediate scales no longer read it.

An item is started only when its ring holds its 12 rows. The item order above
guarantees progress: an item's rows depend only on releases by items that come
earlier.

Scoring schedule
~~~~~~~~~~~~~~~~

The columns score the windows ``x0`` to ``x0 + N - 1`` of one item in lockstep.
A block row has five steps of 32 cycles; in step ``bx`` every column reads its
block ``(x0 + c + bx, y0 + by)`` feature by feature, and the weight pair of
feature ``k`` is broadcast to all columns in the same cycle.

Blocks are fetched and normalized in the order in which they are first read.
Within block row ``by`` of a group, block ``j`` (0 to N + 3) is the block at
``x0 + j``; blocks 0 to N - 1 are first read in step 0 and block ``j >= N`` in
step ``j - N + 1``. Counting blocks ``q`` continuously over block rows, groups
and items, block ``q`` is written into slot ``q mod (N + P)``, where ``P`` is
the number of spare slots, 1 for four and five columns and 2 for six. The rules
are:

- A write port writes a block's 32 entries in entry order on consecutive
  cycles.
- Block ``q`` may start its write once the step in which its slot's previous
  block (``q - N - P``) is last read has begun. A write of entry ``i`` at or
  after that step's read of entry ``i`` is then behind the read.
- A step may begin only when every block that it reads started its write at
  least one cycle before, so each read of entry ``i`` follows its write.
- Writes start in block order; at most two writes (one per port) take place in
  a cycle, and never to the same entry.

Within a block row each step needs one new block, which one lane delivers in
32 cycles. At a block-row change all N blocks change. The new row's blocks can
only be written behind the last reads of the old row, so the two lanes deliver
the new row's first N blocks over the last two steps of the old row and the
first step of the new one, and each change costs one or two stall cycles. With
``P`` spare slots, ``N - P`` of the new row's blocks replace blocks that the old
row's last step reads, so they start only once that step has begun. The lanes
start at most four blocks by the end of that step, two at its start and two 32
cycles later. Six columns with one spare slot would need five, which stalls
the new row by 33 cycles, so six columns have the second spare slot.
Blocks beyond the scale's last block column (read only by idle columns) are
written as zero without fetching.

The register file has one clock gate per slot, and each entry loads through
its own write enable. A port writes a slot's entries in order, so the slot's
gate opens for the 32 cycles of one block, and 99.8% of the unit's flops are
behind gates. This is preferred over one gate per entry because every gate
instance costs the same simulation time whatever it drives, and 192 of them
tripled the run time of the sustained workload.

The feature plane answers every read request after a fixed latency, so the
normalizer's responses are spaced at least as far apart as its requests. The
normalizer asserts this.

Control and reset
~~~~~~~~~~~~~~~~~

All programmed state is on ``clk``. The AHB slave on ``hclk`` forwards each
access by a four-phase request and acknowledge handshake through
``hog_sync``; the address and data hold registers have no reset, and they
load only in the cycle that raises a request, so a transfer sampled while
``hresetn`` cuts a request never changes what the ``clk`` side may still be
serving. Each reset is
synchronized into the other domain on both edges and applied there as a
synchronous reset of that domain's end of the handshake. The slave's two
synchronizers hold their reset values for two ``hclk`` edges after
``hresetn``, so a transfer waits until then before it is refused or forwarded.
Otherwise a transfer right after both resets could raise its request on the
reset value, be refused once the real state arrived, and still be served by
the ``clk`` side, whose late acknowledge would then end the next transfer. The
behaviour seen at the ports is in the interface document.

Throughput
----------

At 1,760 cycles a group, a frame of 1,646 groups takes 2.90 million cycles of
the 4.0 million. Stalls of one or two cycles at each of the 11 block-row
changes of a group add at most 36,000 cycles, and the first rows of each
octave about 1,000 each. The sustained workload of the testbench measures
``frame_cycles``, from a frame's first input beat to its last record, against
the limit of 4,000,000, and ``window_cycles`` over the full groups of an
octave-0 row (352 to 357 with five columns).

Physical plan
-------------

Size
~~~~

The seven macros are 784.48 x 191.34 um each, 1,050,717 um2 together. The
synthesis at four columns gives 29,863 logic cells and 623,620 um2 of standard
cells with every flop counted as a scan flop. At the starting utilization of
52% over cells and macros the core needs 3.22 mm2, and at 1.25:1 the die is
2,030.88 x 1,625.40 um with a 10 um margin round the core. Until the RTL
freeze the floorplan script sized the die from each synthesis (the first, at
787,361 um2 of cells, gave 2,126.40 x 1,704.78 um). The outline is now frozen
at 2,030.88 x 1,625.40 um, or 3,300,992 um2 against the goal of at most
3,301,000 um2 in the limits. The floorplan script places the frozen outline
and prints the starting utilization that the netlist gives in it, and the
floorplan check fails on any other outline.

Floorplan
~~~~~~~~~

.. code-block:: text

   +--------------------------------------------------------------+-------+
   | ch | bank0 (scale 0, R0)     ch | bank1 (scale 0, R0)     |   | keep- |
   |    |                           |                         |   |  out  |
   |----+------ band A: input, normalizer, resampler at ch, ------+-------|
   W    |              scale-0 and scale-1 read registers            east  |
   |    | bank2 (scale 1, MX)     ch | bank3 (scale 1, MX)     |    strip |
   |    | bank4 (scale 2, R0)     ch | bank5 (scale 2, R0)     |          |
   |---- band B: columns 0, 1 | operand RF | columns 2, 3 -----------------|
   |          | weight SRAM (MX) |  weights, detect, AHB slave, regs       |
   +----------------------------------------------------------------------+
              S: clk, test pins   |   S: det_*, ahb_*

Every macro has its pins on one long edge and faces a logic band. The top row
(scale 0) faces band A from above and the scale-1 row faces it from below;
the scale-2 row faces band B from above and the weight SRAM faces it from
below, so each bank's read register sits at its pins. The register file is in
the middle of band B with the columns on both sides, and the weight broadcast
runs up from the weight SRAM's pins. An 80 um channel on the west edge and a
100 um one between the two macro columns carry wires between the bands; the east
strip carries scale 2's read data up and its write data,
addresses and the normalizer's lanes down. Macro halos are 40 um, and soft
blockages keep the channel mouths open. The north-east keep-out is 200 x
200 um with a hard placement blockage and a routing blockage on every layer
but TopMetal2.

The register file and the four columns are placed in regions of band B that
the floorplan script finds by the instance names of their units. The file's
region is 1,134 x 265 um above the weight SRAM, with 0.55 of its area in
cells. Columns 0 and 1 stand west of it and columns 2 and 3 east, each in a
286 x 121 um region at 0.60, 20 um away. Each read port's data register is
placed in its column's region, so on the side of the file that faces the
column. Every region keeps the macro halo and a further 20 um strip of rows
clear in front of the pin edges of the weight SRAM and of banks 4 and 5, for
their read, address and data registers, and stays below the mouth of the
central channel. The regions bind global placement only. A hook removes them
after it, so that the cells added later (repair, hold and port buffers, clock
tree leaves and lockup latches) are placed beside their nets.

The density comes from the R06 layout, where the file's nets took 733,000 um
of routed wire for 166,000 um2 of cells, or 4.4 um per um2. Global routing
offers about 5.9 um per um2 on Metal2 to Metal5 after its layer adjustments.
At 0.55 the file's own wire takes 2.4 um per um2 of its region, about 41% of
that, and leaves the rest for the weight broadcast, the operand buses, the
select nets and the clock. Regions from 0.36 to 0.60 all routed without
overflow (run R07). The lower densities cut the first global route's overflow
only a little, while the wider file and its clock tree cost up to 1.9 mW.

``hist_*`` pins are on the west edge at band A. ``det_*`` and ``ahb_*`` pins
are on the south edge right of the weight SRAM, where the output register and
the AHB slave are placed; ``clk``, its reset and the test pins are on the south
edge left of it, under band B.

.. figure:: ../runs/img/hog_units.png
   :width: 100%

   Standard cells of the routed layout, coloured by unit.

The figure shows the routed layout of run R09, with each standard cell in
the colour of the unit that contains it and the spare cells in black. The
other cells (clock trees and gates' buffer trees, repair buffers, the reset
synchronizer and fill) are grey, and the seven SRAMs are drawn as outlines.
The data flow can be followed from the ``hist_*`` pins on the west edge. The
input (red) and the normalizer (orange) fill band A, with the resampler
(light blue) in a strip under the scale-0 pin edges at the central channel.
The feature plane's cells (dark blue) line the pin edges of the six banks.
In band B the register file (purple) stands above the weight SRAM, with
columns 0 and 1 (greens) west of it and columns 2 and 3 east, so each
column's operand bus is at most about 180 um long. The sequencer (pink)
stands west of the weight SRAM (R08 had it in the east strip), and the
weight memory (brown), detect, the AHB slave and the registers east of
it at the ``det_*`` and ``ahb_*`` pins. The figure is drawn by ``make
image-units``, which stops when a unit has no cells.

The resampler reads the scale-0 read registers at the top of band A and
writes the data registers of scales 1 and 2 at the pin edges of banks 2 to
5, so some of its nets must cross the bank stacks wherever it stands. For
global placement it is held in band A at the central channel, under the
scale-0 pin edges (831 x 129 um at 0.50), so that only its 64 write data
nets to scale 2 cross, and the region is removed with the others. On release
1.1's netlist that region raised the first global route's overflow from
28,785 to 41,934 tracks, because global placement had already put the
resampler along the west channel and west of the weight SRAM (run R08a). On
release 1.2's clock-gated netlist the placer moved it into band A east
without a region (44,198 tracks), and held in band B it read scale 0's data
across the stacks (42,240 tracks). At the central channel the first route
overflowed by 37,459 tracks, the least of the arrangements tried (run R08).

Spare cells
~~~~~~~~~~~

The base layers of the layout carry spare cells, so that a late fix can be
made in the metal and via layers alone. They are grouped in clusters of a
fixed kit, which holds the cells of a small control change: a two-bit register
with load enables, its decode and a few terms into existing logic. Every kind
is one that synthesis already uses.

==================== ===== ========= ==========================================
Cell                 Kit   um2 each  Use
==================== ===== ========= ==========================================
``sg13g2_inv_1``     2     5.44      inversion, polarity fixes
``sg13g2_buf_2``     2     9.07      buffering a new load
``sg13g2_nand2_1``   2     7.26      decode
``sg13g2_nor2_1``    2     7.26      decode, gating
``sg13g2_a21o_1``    2     12.70     AND-OR, a term into existing logic
``sg13g2_o21ai_1``   1     9.07      OR-AND
``sg13g2_xor2_1``    1     14.52     compare, parity
``sg13g2_mux2_1``    2     18.14     load enable, select
``sg13g2_sdfrbpq_1`` 2     63.50     register bit with reset
``sg13g2_antennanp`` 2     5.44      antenna diode
``sg13g2_tielo``     4     7.26      ties the kit's inputs low
==================== ===== ========= ==========================================

A kit is 22 cells and 310 um2. The spares take about 2% of the standard-cell
area. On the layout of run R09 there are 43 clusters, and those of the
registers and of detect, where control changes land, hold two kits, so 45
kits make 990 cells and 13,962 um2, 2.0% of the other standard cells'
691,168 um2. On the base layout of release 1.4 (run R11) the same plan gives
46 clusters, 1,056 cells and 14,893 um2, 2.15% of the other standard cells'
693,758 um2, with every register within 226 um of a cluster.

The clusters follow the data flow. Each of these units gets one at the median
of its cells, where its logic and so a late change lies: the configuration registers, the AHB slave, detect, the
sequencer, each column, the normalizer, the resampler, the input and the
register file. The feature plane's registers spread over the whole die, so
its clusters stand beside each bank pair, in the central channel at the pin
edge, and the weight memory's stands beside its SRAM on the east side. Then
a cluster is added at the register farthest from every cluster, until every
register has one within 230 um (Manhattan) at global placement. The routed
layout must keep every register within 250 um, which allows 20 um for
legalization. No cluster stands within 110 um of a macro's pin edge, in front
of its pins. That band carries the read data to its registers and their
repeaters. In a first layout with the weight memory's cluster in front of its
SRAM's pins, that SRAM's read path was the worst of the block.

The clusters are inserted after global placement and before the scan stitch,
by a script that finds the units' registers and the macros by query. A kit's
inputs are tied low by its tie cells, eight pins at most to each, within the
library's fanout limit, and its outputs and diode pins are left open. The
spare flops are clocked by the ungated ``clk`` and reset by the compute reset
(the net at ``CTRL.ENABLE``'s register), and the stitch puts them into the
chains, so a change taps neither a clock tree nor a chain. The 90 spare flops
take about 0.19 mW of clock power at 17.8 fJ per edge, and their leaves of
the ``clk`` tree a little more. With them the four chains hold 1,522 to 1,527
flops. The combinational spares and the tie cells are dont_touch, and every
spare is held firm once legalized, so that the repairs and the clock tree
neither remove, resize nor move them. The places at legalization are listed,
and ``make check-spares`` compares the routed layout with the list and
measures each register's distance to the nearest cluster, by unit. It fails
on a layout without the input's cluster (``make check-spares-bad``).

The spares are named ``spare_CLUSTER_N``, their tie cells
``spare_CLUSTER_tieN`` and the tie nets ``spare_CLUSTER_lowN``.

Release 1.3's change, ``CTRL.TEMPLATE_OFF``, was made on these spares (run
R10). It took two spare flops with their load muxes near the ``CTRL``
register, two AND-OR gates at the roots of ``read_data[1]`` and ``[2]``, and
a mux, an inverter and an AND-OR at ``hit``'s root in detect, and rerouted 27
nets in Metal1 to Metal5. Release 1.4 is a new base layout that holds the
field in its RTL, with the same spare-cell plan for later changes.

Clocks and timing budget
~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM read path sets the compute clock. At the slow corner the macro's
clock to output is 6.42 to 6.66 ns, 6.99 ns with the 5% late derate, against
8.08 ns left of the 8.333 ns period after the 0.25 ns setup uncertainty. The
scan flop's setup leaves about 0.8 ns for the wire and for clock skew, so each
bank's read register is placed at its pins and the macros are clocked no later
than their read registers (the tree puts each SRAM 46 to 272 ps ahead on
the layout of run R04; a SRAM that the tree clocks late, or less than 0.1 ns
ahead, is moved up one level of the tree, because the routed wires moved bank 5
of run R07 from 0.002 ns ahead to 0.051 ns behind).

Hold is tightest into the SRAMs' data and address pins, whose library hold
time is 0.36 ns at the fast corner, with the macro clocked ahead of the
registers that write it. Hold is repaired after the clock tree with a 0.1 ns
margin, and that margin wears away in detailed routing. A last repair
therefore runs on the routed layout's own extraction and routes only the nets
that it changes.

Routed timing is read the way sign-off reads it. Sign-off extracts the
layout once and times the slow corner on 1.12 times the extracted
capacitance and the fast corner on 0.88 times it (the unit line of its corner
SPEF files). Until run R06 the flow timed both corners on the nominal
extraction, which read setup on the register file's read path 0.39 to 0.51 ns
better than sign-off and hold into the SRAMs up to 45 ps better. The routed
repair now extracts with rules whose capacitance is scaled the same way, once
for each corner, and the reports of the final layout read a SPEF for each
corner. What remains is the difference between the two extractors, about 4%
of wire capacitance on long nets (0.0443 against 0.0462 pF on one read
multiplexer net). Over the 20 worst endpoints of the R06 layout, the flow
reads setup at the slow corner between 0.117 ns worse and 0.029 ns better
than sign-off, and hold at the fast corner within 0.012 ns (``make
correlation``). On the R05 layout after a repair with a 0.3 ns aim it read
the read ports up to 0.070 ns better.

The repair margins cover that difference. The hold margin of 0.05 ns leaves
at least 38 ps at sign-off. The setup aim of 0.5 ns is the 0.07 ns by which
the flow can read the read path better, plus at least 0.3 ns kept at
sign-off for the long read multiplexer nets, whose delay grows fastest with
any change in wire load, plus room that the repair does not always reach.
The read ports must keep 1.0 ns at sign-off, which that aim does not reach
(0.68 to 0.84 ns on the R07 floorplan without more). The flow's repairs after
the clock tree and on the routed layout therefore time the read port data
registers with 0.7 ns more setup uncertainty, an aim of 1.2 ns that covers the
1.0 ns and the up to 0.12 ns by which the flow can read better than sign-off.
The constraints that sign-off and the hand-off read do not carry it.

The register file's read (address register, 160-to-1 multiplexer, data
register) and each column's accumulate are single-cycle paths. The operand
bus into the columns and the weight broadcast have one register stage on each
side of the file. The AHB slave's outputs are registered, so the 4.5 ns output
budget and the 5.5 ns input budget leave at least 4.5 ns of the 10 ns
``hclk`` period inside the block.

The 135 MHz grade
~~~~~~~~~~~~~~~~~

From release 1.4 one base layout is signed off twice: as ``hog`` against the
120 MHz limits and as ``hog_135`` with ``clk`` at 7.407 ns and 0.222 ns of
setup uncertainty. Every other limit is the same. A layout closed at 135 MHz
also meets 120 MHz, so the flow closes to the 135 MHz constraints from its
first step, and the reports of both grades read the same layout. The
functional constraints are written once (``constraints/hog_func.sdc``), and
each grade's clock file (``constraints/clocks_120.sdc``,
``constraints/clocks_135.sdc``) sets the period and the setup uncertainty
ahead of them.

A register-to-register path on ``clk`` loses 0.898 ns at 135 MHz: 0.926 ns
of period less 0.028 ns of uncertainty. The targets at 135 MHz are setup of at
least +0.10 ns at the slow corner, hold of at least 0 at the fast corner in
both modes, every read port at least +0.25 ns, every port budget, and at most
34.9 mW on the workload (31.0 mW scaled by 135/120). On the same layout the
120 MHz grade keeps the targets of release 1.3, with setup of at least
+0.40 ns and at most 31.0 mW.

Starting figures
^^^^^^^^^^^^^^^^

The plan starts from run R11a: the RTL of release 1.3's change, synthesized
and laid out with the 135 MHz constraints and the flow of release 1.3.
``make report-groups`` gives the worst setup path of each endpoint group at
the slow corner. Placement is read with ideal clocks and estimated wires, the
clock tree stage after its repair with estimated wires, and the routed layout
after the routed repair on the flow's corner extraction. The last column is
sign-off at 135 MHz on that layout.

================================ ======== ========= ======== =========
Endpoint group                   placed   tree      routed   sign-off
================================ ======== ========= ======== =========
Normalizer product               +0.165   +0.420    +0.387   +0.482
Normalizer write index           -0.163   +2.347    +2.402   +2.432
Normalizer block sum             +0.215   +0.514    +0.578   +0.684
Reciprocal square root           +0.460   +0.624    +0.660   +0.725
Weight SRAM read register        -0.037   +0.095    +0.085   +0.100
Weight word register             -0.254   +2.641    +2.554   +2.503
Bank read registers (0 to 5)     +0.026   +0.053    +0.130   +0.098
                                 to       to        to       to
                                 +0.063   +0.144    +0.248   +0.227
Column accumulators              +0.411   +0.515    +0.388   +0.492
Detect records, ``hit`` path     +0.348   +0.597    +0.179   +0.153
Read ports 0 to 3                -0.256   +1.047    +0.889   +0.844
                                 to       to        to       to
                                 +0.677   +1.170    +0.955   +0.930
Every ``clk`` register           -0.256   +0.053    +0.085   +0.098
================================ ======== ========= ======== =========

The detect row is the path from the score and template selection through the
threshold compare and ``CTRL.TEMPLATE_OFF`` to the record registers' load
enable. The negative figures at placement are fanout nets before repair
(``ctl_clear`` into the write index, ``issue_valid`` into the weight word
register, one read port's select), which the repairs after the tree buffer.
Every logic path then keeps at least +0.15 ns at sign-off. The paths that set
the clock are the SRAM reads, at +0.098 to +0.227 ns, and the SRAMs were
clocked only 0.166 to 0.311 ns ahead of their read registers.

RTL
^^^

No path needs a change in the RTL. The logic paths keep +0.153 ns (detect)
and +0.482 ns or more (normalizer, columns, reciprocal square root) at
sign-off, and an extra stage would add latency and registers for no
target. The SRAM reads cannot be shortened in the RTL, since each bank's read
data is registered at the macro before bank select by the requirements. The
cycles per window (443) and the frame (3,700,793 cycles) therefore stay as in
release 1.3, and ``make equivalence-release`` proves the RTL equal to release
1.3's.

SRAM clock lead
^^^^^^^^^^^^^^^

The SRAM read path gets its time from the clock tree. After the tree is built,
each SRAM's clock pin is moved up the tree, one buffer at a time, until the
macro is clocked at least 0.3 ns ahead of the earliest of its read registers
at the slow corner, or the net above has no room under the fanout limit of 8
(``flow/cts_repair.tcl``). One level gives 0.08 to 0.15 ns, so the lead comes
out at 0.31 to 0.58 ns at the slow corner and 0.14 to 0.21 ns at the fast
corner on the routed layout of run R11. The 0.3 ns covers the 0.1 ns by which
routed wires took a lead away in earlier layouts and leaves 0.2 ns of setup
for the read path.

The lead is taken from the SRAM's own inputs. Address, data, bit mask and
write enable had +2.919 ns of setup at the slow corner at 135 MHz with the
lead of R11a and keep +2.423 ns in R11 (the weight SRAM's bit mask the
worst). Hold into the SRAM pins gains, since the macro samples earlier than
its registers launch. The worst is +0.056 ns at the fast corner (bank 5's
write data), above the target of 0. The read
registers' own hold from the macro's data outputs keeps +2.00 ns at the fast
corner, against a lead of 0.14 to 0.21 ns there. On R11 the SRAM reads keep
+0.233 ns (bank 4, whose lead is the smallest at 0.314 ns) to +0.485 ns at
135 MHz.

Clock tree
^^^^^^^^^^

The tree builder clusters at most 8 sinks within 60 um, balances the
registers under a skew bound of 0.15 ns, and builds the tree of
``sg13g2_buf_4``, ``buf_8`` and ``buf_16`` alone. The routed spread of the
``clk`` registers at the slow corner is then the bound plus what routing
adds to the estimate, about 0.1 ns: 0.214, 0.251 and 0.283 ns under bounds of
0.12, 0.15 and 0.18 ns (run R11e), each within the clock report's 0.3 ns. The
chosen bound keeps 0.05 ns of margin, and either bound next to it still
passes. The insertion delay is 1.73 to 1.86 ns on average. The stronger cells
cost clock power: 8.45 mW on the workload at 120 MHz against 7.10 mW for the
tree with every buffer (runs R11 and R11f), which the power targets of both
grades still cover.

With the library's ``buf_1`` and ``buf_2`` cells in the list, the builder
padded fast branches with them, and their delay grows most with the routed
load. The spread then followed no order: 0.440, 0.253 and 0.229 ns under the
same bounds (runs R11b and R11c), and R09's 0.292 ns met the limit only at
0.15 ns. The gated registers sit one gate deeper than the free ones, and the
builder balances the two groups against each other (0.199 and 0.220 ns of
spread within each group under 0.15 ns). Moving an SRAM up the tree adds one
pin's load to the net above, which moves its registers by a few ps.

Clock gates
^^^^^^^^^^^

Every clock gate's enable is timed against the gate's own early clock. At
135 MHz on R11 the worst enable from a register keeps +1.32 ns (the register
block's access gate, from the released reset), and the input's beat gate,
which ``hist_valid`` opens, keeps +0.68 ns inside the histogram input budget.
At 120 MHz both gain 0.898 ns. Hold at the gates keeps +0.41 ns at the fast
corner.

Ports
^^^^^

The budgets are in ns and do not scale with the clock, so each port group
changes by its own rule. The histogram and detection ports lose the 0.898 ns
of a register path. The test ports and ``scan_out``, whose budget is half a
period, lose 0.463 ns of budget less 0.028 ns of uncertainty, 0.435 ns. The
compute reset, bounded at 8 ns with an input delay of half a period, gains
0.463 ns. The ``hclk`` ports do not change. On the layout of run R11
(``ports.txt`` of each grade's hand-off):

============================ ========== ========== ==========
Port group (setup, slow)     120 MHz    135 MHz    change
============================ ========== ========== ==========
``hist_data``                +3.455     +2.557     -0.898
``hist_valid``               +1.608     +0.710     -0.898
``det_data``                 +2.936     +2.038     -0.898
``det_ready``                +1.624     +0.726     -0.898
``scan_in``                  +2.668     +2.233     -0.435
``rst_n``                    +1.200     +1.663     +0.463
``ahb_haddr``                +2.406     +2.406     0
``hresetn``                  +1.487     +1.487     0
============================ ========== ========== ==========

Synchronizers
^^^^^^^^^^^^^

The first stage of each ``clk`` synchronizer has the rest of the cycle to
resolve. At the slow corner the path from the first stage to the second keeps
5.88 ns (the reset synchronizer) to 6.50 ns at 135 MHz on R11, against
6.77 to 7.39 ns at 120 MHz. The ``hclk`` synchronizers keep 8.66 to 9.02 ns at
either grade.

Power
~~~~~

Power is judged on the testbench's workload run (one VGA pyramid frame,
6,300 input beats and 16,220 records in 3,720,408 cycles of ``clk``) at the
typical corner, from the gate-level activity that the sign-off command
records on the routed netlist. That activity has no cell delays, so glitch
power is not counted. Release 1.1 (run R07) used 35.456 mW:

====================== ========= ==========================================
Kind                   mW        Notes
====================== ========= ==========================================
Sequential             20.639    6,003 flops, 16.5 mW of it in clock pins
Clock tree             8.982     buffers 4.010, clock nets and sink pin
                                 loads 4.848, 14 gates 0.047
Combinational          5.167
SRAM macros            0.668
Leakage                0.011     included above
====================== ========= ==========================================

A flop's power follows its clock pin. Fitted over every flop of R07, a
``sg13g2_sdfrbpq_1`` takes 17.8 fJ per clock edge, or 4.3 uW at 120 MHz,
and 66 fJ per output change. 3,325 flops had no gate in front of them, and
each took 4.3 to 5.9 uW whether it loaded or not, against about 1.8 uW for a
gated flop of the register file. ``make power-groups`` traces every flop's
clock back through the netlist to a gate or a port, groups the flops by
register, and prices a candidate gate from the share of workload cycles in
which its enable is high. That share comes from an RTL run of the workload
that writes every signal's activity.

A group gets a gate when all of these hold:

- Its flops load in at most a quarter of the workload's cycles.
- The gate saves at least 0.8 mW after its own power, counting the flops'
  clock pins and the share of the leaf buffers that drive them.
- The simulator evaluates every gate at every edge of either clock, which
  costs about 1.5% of release 1.1's bench time per gate (run R09a). The
  bench may take at most 10% longer than release 1.1's, so at most six new
  gates are placed, on the groups with the largest saving.
- Its enable is built from registers of its own clock, or from logic that
  already drives the group's load enable.

Groups that share an enable share one gate, except in the feature plane,
where each scale's registers sit along its own pair of macros and get a gate
each. Two kinds of gate result. An enable gate opens whenever one of its
registers takes a new value, and the register keeps its load enable behind
the gate. An activity gate opens only while a reader can see its registers,
so a held value may differ from release 1.1 in cycles in which nothing reads
it.

.. list-table::
   :header-rows: 1
   :widths: 30 7 9 10 9 35

   * - Gate
     - Flops
     - Kind
     - Share
     - Saving (mW)
     - Opens on
   * - ``u_feature_plane.g_scale[s].u_bank_gate``, one per scale
     - 630
     - activity
     - 0.06 to 0.24
     - 3.57
     - a bank of the scale selected, or read at the last edge
   * - ``u_resampler.u_cell_gate``
     - 353
     - activity
     - 0.19
     - 1.86
     - a cell open, its source cells fetched, or a response arriving
   * - ``u_regs.u_access_gate``
     - 177
     - enable
     - 0.001
     - 1.13
     - an access starting or a weight access answering
   * - ``u_input.u_beat_gate``
     - 136
     - enable
     - 0.003
     - 0.87
     - a beat taken or popped

Savings are estimates from R07's activity. Release 1.2 also gated detect
(0.55 mW), the weight memory's access registers (0.47 mW) and read register
(0.36 mW), the AHB slave's hold registers (0.46 mW) and the sequencer's
group queue (0.36 mW). These five gates were taken out again, because they
save less than the 0.8 mW bar and the bench took 17.9% longer than release
1.1's with them.

Left out: the weight memory's word register (0.31 mW, its enable decoded in
the same cycle from the columns' advance), the columns' operand, product and
accumulator registers (they load in every scoring cycle, 99% of the frame),
and the sequencer's dispatch state (many small groups under different
enables). The gates with an asynchronously reset register also open during
reset, so that the registers see their reset in simulation from any start
state. Every gate opens in scan shift through ``scan_en``.

The activity gates are safe for these reasons:

- A macro takes its address and write data only when it is selected, and
  the bank gate opens in every cycle that selects a bank of its scale.
- The normalizer and the resampler take a bank's read register only in the
  cycle after their own read, and the bank gate opens in that cycle.
- The resampler's pipeline runs from the cycle that starts a cell until the
  cell's word is written. A cell's first pass loads every operand that its
  channels use, so values held between cells reach no output.

The unit harnesses check these arguments by running an ungated copy of each
unit beside the gated one, and every read of a gated register by its reader
must find the copy's value (the front harness for the bank and cell gates).
Each check was seen failing with ``make activity-bad``, which shuts one gate
a cycle early in each of four RTL copies and requires a stale read behind
that gate alone.

The estimate from R07's activity was 25.84 mW for release 1.2, and the
sign-off run of release 1.2 (run R08) read 26.069 mW, 0.23 mW above it. The
difference lies mostly in the register file (+0.17 mW) and the repair
buffers (+0.07 mW), whose placement differs from R07's, which the estimate
keeps as it was. With the six gates of the table, the estimate is 28.04 mW
(25.84 mW and the 2.20 mW of the five gates taken out), or about 28.3 mW
with R08's difference added. No layout of these six gates has been measured
yet.

====================== ========= ========= ==========================================
Kind (mW)              R07       R08       Notes on R08
====================== ========= ========= ==========================================
Sequential             20.639    13.647    flop clock pins 10.1 mW
Clock tree             8.982     6.291     buffers 2.920, clock nets 3.248, 25
                                           gates 0.072
Combinational          5.167     5.486
SRAM macros            0.668     0.645
Total                  35.456    26.069    leakage 0.012 included
====================== ========= ========= ==========================================

By unit the gates took 2.34 mW from the feature plane, 1.66 mW from the
resampler, 0.92 mW from the registers, 0.55 mW from the input, 0.52 mW from
the weight memory, 0.40 mW from detect, 0.33 mW from the AHB slave and
0.29 mW from the sequencer, and 2.72 mW from the clock tree's buffers
(``make power-units``). 4,335 of the 6,006 flops (72.2%) sat behind a gate
in R08, against 2,678 (44.6%) in release 1.1. Without the five gates, about
3,970 flops (66%) are gated.

The clock tree is built by the flow's tree builder with a skew bound of
0.25 ns. Each gate is placed among its flops and drives a tree of its own,
which in R08 had 13 buffers (the sequencer's queue, since taken out) to 82
(the resampler). In R08 the gated ``clk`` registers are clocked 2.015 to
2.199 ns after the port at the slow corner and the free ones 1.976 to
2.135 ns, and every SRAM stays 0.147 to 0.299 ns ahead of its read
registers (``make report-cts``). A gate's enable is timed against the
gate's own clock pin, which sits one gate delay and the gate's tree ahead of
its flops. In R08 the tightest gate enable is the input buffer's, which
includes the ``hist_valid`` input, at +2.09 ns at the slow corner, against
the block's +0.466 ns.

Power grid
~~~~~~~~~~

Metal1 rails under the cells reach TopMetal1 and TopMetal2 straps (6 um wide
at a 40 um pitch) through via stacks of at most two columns. Metal5 straps at
a 20 um pitch run only over the SRAMs, where they join the macros' Metal4
supply pins (VDD!, VDDARRAY! and VSS!) and reach TopMetal1. The Metal5 straps
over the cells that the plan had were dropped: their via rows along the rails
left Metal2 to Metal4 only vertical passages every 52.92 um, and global routing
overflowed by 44,171 tracks (180 without them). The supply pins are on
TopMetal2, and only TopMetal2 crosses the keep-out. The limit is a static drop
of 3% per rail; the sign-off command measured 0.17% on VDD and 0.16% on VSS
(run R04).

The compact derivative
~~~~~~~~~~~~~~~~~~~~~~

From release 1.5 the netlist has a second layout, signed off as
``hog_compact`` at 120 MHz against the limits of the 120 MHz grade with the
die area at most 2,870,000 um2. It is the same RTL and function in an outline
13% smaller, for a chip that has less room for the block. The main layout
stays the product's layout and is signed off as ``hog`` and ``hog_135`` as
before. Both layouts run the same flow with the same settings. What differs
(outline, macro places, halos, band heights, regions and pins) is set in the
floorplan script's table of layouts, and the routed repair's hold margin in
the Makefile. ``make ... LAYOUT=compact`` chooses the derivative, which builds
in ``build/flow_compact``.

Outline
^^^^^^^

The derivation of the main outline, at a starting utilization of 60% in place
of 52%, gives a 2.79 mm2 core for the 623,620 um2 of cells and 1,050,717 um2 of
macros. At 1.25:1, with the main layout's margins and rounded to the site and
row grid, the die is 1,892.16 x 1,515.78 um (3,942 sites by 401 rows),
2,868,098 um2 against the main layout's 3,300,992 um2. The core is
1,872.00 x 1,493.10 um, and the netlist's cells and macros fill 59.9% of it
(60.0% with release 1.6's 626,803 um2 of cells). This is the derivative's own outline target. The main layout keeps the
specification's 52%, and the floorplan check holds each layout to its own
outline and to a placed utilization of 0.50 to 0.65 (main) or 0.58 to 0.73
(derivative).

Four macro rows and the gap between the scale-1 and scale-2 rows leave
1,493.10 - 4 x 191.34 - 3.78 = 723.96 um of height for the two bands, against
833.58 um in the main layout.

Macro arrangement
^^^^^^^^^^^^^^^^^

The main arrangement's top row (an 80 um west channel, bank 0, a 100 um
central channel, bank 1) would end at 1,759.36 um, 67.20 um into the
north-east keep-out, which starts at 1,692.16 um. The first global route of
run R11 read by region shows what each channel carries:

=================== ======= =============================================== ==============
Region of R11       Nets    Drivers                                         First-pass
                                                                            overflow
=================== ======= =============================================== ==============
West channel        955     normalizer 880 (its own cells in the channel)   55 tracks
Central channel     339     feature plane 252, clock 30, resampler 27       4 tracks
East strip          2,008   sequencer 1,429 (its own cells in the strip)    0
Over the stacks     --      resampler writes to scale 2, normalizer nets    3,054 tracks
=================== ======= =============================================== ==============

Both channels serve the wires between band A and band B, beside the scale-1
and scale-2 rows. Above band A there is nothing to connect, so the top row's
channels carry only the clock and the wires from band A into the channel's
mouth. The top row therefore stands flush with the core's west edge: bank 0
at x = 10.08 um and bank 1 at 894.72 um, ending 12.96 um clear of the
keep-out. The central channel keeps its 100 um in both rows, since the
resampler's region is centred under the top row's channel and the scale-2
write data still runs down the lower one. The scale-1 and scale-2 rows keep
the 80 um west channel and the 100 um central channel, so the wires between
the bands take the same routes as in the main layout. The east strip narrows
from 221.44 to 82.72 um of rows, which costs nothing: it carried no overflow in
R11, and the sequencer, whose cells filled it, moves to the corner west of the
weight SRAM.

Halos
^^^^^

An SRAM needs room outside its edges for three things. Pin access needs it
only at the pin edge, where 348 signal pins on Metal2 line the 784 um edge,
2.25 um apart on average, and their wires leave straight down before they
turn. The supply grid needs none, since the macro grid's Metal5 straps lie
over the macro and join its own Metal4 supply pins, and the core rails stop
where the rows are cut. The kit's spacing rules need well under a site,
because the macro's Metal1 obstruction covers its whole box and the cells'
Metal1 needs 0.18 um from it.

The side edges keep 40 um, because the side halos set the channels' widths,
and the channels are kept for wires. The pin edges get 20 um, which hold 41
Metal3 and 41 Metal5 tracks along the edge, with the 20 um strip of rows for
the registers in front. The first route of run R12b left 1 to 66 tracks over
in the seven pin strips, against 3 to 29 in R11's 60 um strips and 0 to 98 in
R12a's. Each band gains 40 um of height
(20 um at each of its pin edges).

The row just under the keep-out has its VDD rail on the keep-out's side in
this row grid, where no via stack to TopMetal1 fits, and the flow's final
report found it cut off from the grid (run R12a). The keep-out's placement
blockage takes that row as well in the derivative, and the row is cut.

Band B first, then band A
^^^^^^^^^^^^^^^^^^^^^^^^^

The main layout's band rule gives band A its units' share of the free height.
In the derivative's core it leaves band B 352.08 um and the file's region
207.90 um, and file, columns and gaps would need 2,247 um of the 1,872 um
width. Band B is therefore sized first. The floorplan script takes the fewest
rows at which the file at 0.55 and a column on each side at 0.60 fit across
the core: 66 rows, 249.48 um. The file's region is 1,203.8 x 249.5 um (R11:
1,151.5 x 260.8 um), and each column's 301.0 to 301.9 x 113.4 um (R11: 291.4
to 292.3 x 117.2 um), 1,847.6 um together. Both densities lie inside the
range that routed in R07 (0.36 to 0.60). With the pin halos, the 20 um
register strip above the weight SRAM and the central channel's mouth, band B
is 355.9 um high (R11: 405.0 um).

Band A takes the rest, 366.7 um (R11: 427.1 um). Its units (input, feature
plane, resampler and normalizer, 279,233 um2 at synthesis) fill 45.6% of its
rows between the pin halos, below the placement density of 0.55, which the
derivative keeps. A run at 0.60 (R12c) changed the first route's overflow by
0.5% and left the placement's shape as it was, so the main layout's value
stands. At
placement, band A holds 0.46 and band B 0.52 of their area in cells (R11:
0.42 and 0.45).

The resampler's region follows the same rule, centred under the top row's
channel (825.1 x 128.5 um at 0.50). The channel mouths follow the channels:
the top row's at 794.56 to 894.72 um and the lower rows' at 874.56 to
974.88 um.

Starting figures
^^^^^^^^^^^^^^^^

Run R12a is the flow of R11 in the derivative's outline with the least change
that lets the floorplan script place the macros and the regions: the top row
flush west and band B sized first, with 40 um halos. It ran through global
route. Densities are cell area over region area at placement, overflow is
what the first pass of a global route on the clock tree database left, by
region, and timing is at the slow corner at 120 MHz with ideal clocks
(``make report-groups``).

========================= ========= ========= ========= =========
Figure                    R11       R12a      R12b      R12d
========================= ========= ========= ========= =========
Band A height, um         427.1     328.9     366.7     366.7
Band B height, um         405.0     393.7     355.9     355.9
Band A density            0.42      0.48      0.48      0.46
Band B density            0.45      0.53      0.52      0.52
First routes, tracks      30,717    38,046    35,215    33,238
Left over the stacks      3,054     2,049     2,679     819
Left in band B            1,027     878       1,482     1,145
Left in the channels      59        619       170       286
Global route wire, um     3,964,835 3,924,183 4,000,720 3,940,005
Worst placed path, ns     +0.642    -0.377    -0.124    +0.502
Read ports placed, ns     +0.642    +0.354    +0.233    +1.009
                          to        to        to        to
                          +1.575    +0.888    +1.095    +1.356
SRAM reads placed, ns     +0.861    +0.552    +0.518    +0.502
                          to        to        to        to
                          +0.961    +0.946    +0.959    +0.872
========================= ========= ========= ========= =========

The channels are the west and central channels and the east strip. R12a's
worst placed path is the normalizer's block sum (-0.377 ns), whose cells were
split between band A and the corner west of the weight SRAM. The repairs
after the tree took the block's worst path to +0.193 ns at 135 MHz at the
flow's global route. Its channels took 619 tracks of the first pass's
overflow, because the normalizer spilled into the west channel from a band A
of 328.9 um. The 20 um pin halo of R12b gave band A 37.8 um more, and the
channels' share fell to 170 tracks, while band B, 37.8 um lower, took more.
R12d holds the reset synchronizer next to its pin (below), and R12 is R12d's
flow.

Reset synchronizer
^^^^^^^^^^^^^^^^^^

The reset synchronizer drives the reset tree of every flop, so the placer has
no pull on its two flops, and in R12b it left them at the east end of the
file, 1,100 um from the ``rst_n`` pin. The pin's path to them is bounded at
8 ns from the port, 4.17 ns of it the input delay at 120 MHz, and seven buffers
on the long wire left +0.432 ns at the slow corner (R11: +1.366 ns), the
block's worst setup figure. In the derivative the synchronizer is held for
global placement in a 40.3 x 18.9 um region in the rows next to the pin, and
the path keeps +2.831 ns (R12d). The root of the reset tree then pulls on the
rest of the placement from the south-west corner: the normalizer stays whole
in band A, the sequencer takes the corner west of the weight SRAM as in R11,
and the first pass left 819 tracks over the stacks in place of 2,679.

.. figure:: ../runs/img/hog_compact_units.png
   :width: 100%

   Standard cells of the derivative's routed layout (run R14), coloured by unit.

Routing and read ports
^^^^^^^^^^^^^^^^^^^^^^

The same wires run in a core 6.9% narrower and 6.8% lower, and band B's wires
meet in 12% less height, so the first route was expected above R11's and
below R09's 46,765 tracks. R12's first route overflowed by 33,238 tracks
(R11: 30,717), with 0.6% less global route wire, and routed without overflow.
The file's region is 52 um wider and 11 um lower than R11's at the same
density, so the select nets grow by about 5%, against the 1.1 ns by which
R11's read ports beat the +1.0 ns target at 120 MHz. R12 keeps +1.778 to
+1.828 ns at the slow corner (R11: +2.141 to +2.235 ns). On release 1.6's
netlist the first route overflows by 48,781 tracks (R14, against R13's
40,011) and routes without overflow, and the read ports keep +1.795 to
+1.824 ns (R13: +1.965 to +2.031 ns).

Hold at the SRAM inputs
^^^^^^^^^^^^^^^^^^^^^^^

On R12b sign-off read the hold into bank 5's data pins at +0.001 ns at the
fast corner, 0.06 ns under the routed repair's figure, against 0.015 ns on
the main layout. The repair times without the 5% derates, which take most
from paths whose two clock branches part high in the tree, as an SRAM's and
its registers' do once the SRAM's clock pin is moved up. The derivative's routed repair keeps 0.12 ns of hold
in hand in place of 0.05 ns. In R12d the SRAM inputs keep +0.151 ns, and the
worst hold is +0.047 ns, the removal check of ``rst_n`` at the synchronizer
in scan shift, now that the synchronizer stands at its pin. R14 keeps
+0.038 ns on the same check.

Power grid, clock tree, spares and chains
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The grid is the main layout's, built by query, with the same strap pitches.
R14 reads a static drop of 0.20% on VSS against the limit of 3% (R13:
0.14%). The clock tree is built the same way: each SRAM's clock pin is moved
up the tree until it leads its read registers by at least 0.3 ns (0.305 to
0.551 ns in R14), and the tree is of buf_4 to buf_16. Its skew bound is
0.12 ns, because the derivative's denser wiring adds more to the builder's
estimate than the main layout's: under 0.15 ns R14a spread the ``clk``
registers over 0.310 ns, and R14 spreads them over 0.256 ns at 2.02 ns of mean
insertion delay (R13: 0.291 ns at 1.64 ns under 0.15 ns). The spare clusters
are placed by the same rules, and every register lies within 250 um of one
(``make check-spares``). The four chains hold 1,527 to 1,532 flops, and the
shift simulation passes.
