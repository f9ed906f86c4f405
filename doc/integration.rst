Integration notes
=================

``hog`` is delivered as a hard block with GDS, LEF, Liberty at the slow and
fast corners, its netlist, a stand-alone SDC for each mode, SPEF at the
extracted capacitance and at each corner, and slack reports of every port and
of the register file's read ports. These notes are for the team that places it
in the SoC.

Speed grades
------------

From release 1.4 the same layout is delivered at two grades, which differ only
in the compute clock. Choose the grade by the SoC's ``clk``, and time the block
with that grade's stand-alone SDC.

========= ========= =========== ================================ ==============================
Grade     ``clk``   Setup       Block's constraints              Hand-off folder
                    uncertainty
========= ========= =========== ================================ ==============================
120 MHz   8.333 ns  0.250 ns    ``constraints/clocks_120.sdc``   ``build/handoff/grade_120``
                                and ``constraints/hog_func.sdc``
135 MHz   7.407 ns  0.222 ns    ``constraints/clocks_135.sdc``   ``build/handoff/grade_135``
                                and ``constraints/hog_func.sdc``
========= ========= =========== ================================ ==============================

The GDS, LEF, netlist, DEF, SPEF and the Liberty models at both corners are
one set for both grades, in ``build/handoff``. Each grade's folder adds its
stand-alone SDC of each mode and its port and read port reports, beside links
to that set. The Liberty models are written with the 135 MHz constraints, and
their arcs do not depend on the period. Scan shift is the same at both grades.

Compact derivative
------------------

From release 1.5 the same netlist is also delivered in a smaller outline,
``hog_compact``, at the 120 MHz grade alone. Ports, function, registers,
constraints and port budgets are those of the 120 MHz grade. Its views stand
in ``build/handoff_compact``, with the grade's folder
``build/handoff_compact/grade_120``, and carry the same file names. Use the
derivative's own LEF, Liberty, SDC and SPEF: the pins and arcs are the same,
but the places, the clock tree and the wires are its own.

=============================== ============================== ==============================
Item                            Main layout (``hog``)          Derivative (``hog_compact``)
=============================== ============================== ==============================
Die, um                         2,030.88 x 1,625.40            1,892.16 x 1,515.78
Keep-out, 200 x 200 um, from    (1,830.88, 1,425.40)           (1,692.16, 1,315.78)
``hist_*``, west edge, y        1,003.68 to 1,411.20           954.72 to 1,301.28
``det_*``, ``ahb_*``, ``hclk``, 1,417.50 to 2,010.54           1,347.78 to 1,871.94
``hresetn``, south edge, x
``clk``, ``rst_n``, test pins,  19.74 to 612.78                19.74 to 543.06
south edge, x
Grades                          120 and 135 MHz                120 MHz
Spare cells                     1,056 in 46 clusters           990 in 43 clusters
=============================== ============================== ==============================

The pins keep their order along each edge and their layers (Metal3 on the
west edge, Metal2 on the south edge). The keep-out is held the same way in
both: no cells, and no routing but the TopMetal2 grid, and the supply pins are
on TopMetal2.

Clocks and resets
-----------------

- ``clk`` is the compute clock and ``hclk`` the 100 MHz fabric clock.
  They are asynchronous to each other; every path between them inside the
  block is a synchronizer or data held behind one, bounded by
  ``set_max_delay`` in the block's constraints. Do not time them together at
  the SoC.
- ``rst_n`` may be asserted and released at any time; the block releases it
  internally two ``clk`` edges later. ``hresetn`` must be released
  synchronously to ``hclk``, as AMBA requires.
- Each reset must be held low for at least 100 ns.
- In scan shift both clock ports carry the 25 MHz shift clock, and
  ``scan_en`` and ``test_mode`` are held at 1.

Programming sequence
--------------------

1. Wait until ``STATUS.BUSY`` reads 0 (after reset it does).
2. Write GAIN1, GAIN2, BIAS0, BIAS1, THRESH0, THRESH1 and the 440 weight words
   (880 word writes from 0x1000).
3. Set ``CTRL.ENABLE``. The block then takes histogram beats and starts with
   the next beat that carries ``hist_frame_first``.
4. To change parameters, clear ``CTRL.ENABLE``, keep taking records on
   ``det_*`` until ``STATUS.BUSY`` reads 0, and go back to step 2.

Port timing
-----------

The block's port budgets follow the specification's I/O delays: histogram
input 3.3 ns outside the block (the gradient block sits next to the west
edge), detection output 4.2 ns (the consumer is across the die), AHB-Lite
5.5 ns in and 4.5 ns out. The resets and the test ports get half a period in
functional mode, and every port gets 10 ns in scan shift. The budgets count
from the mean clock arrival at the block's port registers, so the SoC's clock
tree should deliver ``clk`` and ``hclk`` to the block's clock pins with the
latency that its own registers on these paths see.

The block's own constraints place each budget at a reference register near the
mean of its clock's tree. The hand-off SDC files count every port delay from
the clock edge at the block's clock pin instead, with the clocks propagated
through the block's own trees, so each delay holds the budget and the clock
arrival at that register:

- an input delay is the budget plus the late arrival (``-max``) or the early
  arrival (``-min``)
- an output delay is the budget less the early arrival (``-max``) or the late
  arrival (``-min``)

A ``-max`` delay takes the arrival at the slow corner and a ``-min`` delay the
one at the fast corner, where each check binds. On the R05 layout the
reference registers see:

===== ================= =================
Clock Slow corner       Fast corner
===== ================= =================
clk   1.704 to 1.884 ns 0.674 to 0.745 ns
hclk  0.491 to 0.543 ns 0.195 to 0.216 ns
===== ================= =================

The histogram inputs therefore get ``-max 5.184`` and ``-min 0.674``. Each SDC
file names the reference registers of its own layout and states their
arrivals in a comment above its port delays.

Timed on the layouts of runs R13 and R14 with their extraction, the hand-off
files leave no port more slack than the block's own constraints at the
binding corner. Outputs lose up to 0.052 ns of setup slack at the slow corner
on the main layout (``ahb_hrdata[0]``) and 0.064 ns on the compact one
(``det_data[13]``), and 0.052 and 0.057 ns of hold slack at the fast corner,
because a number cannot carry the credit for the clock path that the
reference register shares with the output's own register. The credit is the
spread between the late and early arrival along that shared path. Inputs lose
no more than the 1 ps rounding of their delays. Ports, inputs as well as
outputs, lose up to 0.064 ns of setup slack at the slow corner and of hold
slack at the fast corner. At the other corner (setup at fast, hold at slow)
the delays are off by the change of the tree latency between the corners, up
to 1.1 ns either way, so these two checks should not be read from the same
file.

Physical
--------

- ``hist_*`` pins are on the west edge, ``det_*`` and ``ahb_*`` on the south
  edge.
- The 200 x 200 um north-east corner is kept free for the SoC's process
  monitor: no cells and no routing except the TopMetal2 grid. The LEF leaves
  it open on Metal1 to TopMetal1 and blocks only the grid's nine TopMetal2
  straps across it.
- Supply pins are on TopMetal2. Signals use Metal1 to Metal5.

Spare cells and metal-only changes
----------------------------------

The layout holds spare cells for fixes made in metal and via layers alone.
They stand in clusters beside the units' logic and the SRAM pin edges, so that
every register has one within 250 um. The base layout of release 1.4 holds
1,056 spare cells in 46 clusters (14,893 um2), and ``spares.txt`` lists them. Each kit holds inverters, buffers,
NAND2, NOR2, AND-OR, OR-AND, XOR2 and MUX2 gates, two scan flops with reset
and two antenna diodes. The spare flops are clocked by the ungated ``clk``,
reset by the compute reset and stitched into the scan chains. The other
spares have their inputs tied low and their outputs open.

- A spare is named ``spare_CLUSTER_N``, its tie cells ``spare_CLUSTER_tieN``
  and their nets ``spare_CLUSTER_lowN``. ``spares.txt`` in the hand-off views
  lists every spare with its kind, cluster and place.
- The hand-off netlist and DEF carry the spares like any other cell, with the
  diodes left out of the netlist as the routed repair's are. A spare flop adds
  a clock pin and a scan link, so a level above sees them in the chain
  lengths.
- A metal-only change starts from the routed database that ``make`` rebuilds
  from the RTL of the release, reconnects spares in a script, routes the
  changed nets in metal and via layers alone and writes the GDS. Its own
  sign-off configuration checks that cells, fill, pins, outline and the
  TopMetal1 and TopMetal2 grid are unchanged. Release 1.3 made
  ``CTRL.TEMPLATE_OFF`` in this way, and its commit ``6e42784`` holds the
  scripts. From release 1.4 that field is part of the RTL.

Hand-off views
--------------

``make handoff`` writes the views of one routed layout into ``build/handoff``,
and each grade's constraints and reports into ``build/handoff/grade_120`` and
``build/handoff/grade_135``, and checks each grade's folder. The layout is the flow's own result unless
``HANDOFF_LAYOUT`` names the results folder of another run.

================= ==================================== ==========================================
File              Content                              Made by
================= ==================================== ==========================================
``hog.gds``       full layout, SRAMs merged            copy of the flow's final GDS
``hog.lef``       abstract with pins and obstructions  written from the routed database, with the
                                                       keep-out opened
``hog_slow.lib``  timing model at 1.08 V and 125 C     written from the routed database and
                                                       ``hog_slow.spef``
``hog_fast.lib``  timing model at 1.32 V and -40 C     written from the routed database and
                                                       ``hog_fast.spef``
``hog.v``         routed netlist                       written from the routed database, without
                                                       fill cells and antenna diodes
``hog.def``       routed layout                        written from the routed database
``hog.spef``      parasitics                           copy of the flow's extraction
``hog_slow.spef`` parasitics, capacitance x 1.12       the extraction scaled as sign-off times the
                                                       slow corner
``hog_fast.spef`` parasitics, capacitance x 0.88       the extraction scaled as sign-off times the
                                                       fast corner
``hog_func.sdc``  functional constraints, stand-alone  ``flow/handoff_sdc.tcl`` from the grade's
                  (one for each grade)                 clock file, ``constraints/hog_func.sdc``
                                                       and the clock arrivals of the routed layout
``hog_shift.sdc`` scan shift constraints, stand-alone  the same from ``constraints/hog_shift.sdc``
``ports.txt``     budget, setup and hold slack of      ``flow/report_ports.tcl`` in both modes at
                  every port (one for each grade)      both corners, ``flow/port_table.py``
``rf_ports.txt``  setup and hold slack of each read    ``flow/report_rf_ports.tcl`` at both
                  port of the register file (one for   corners, against 1.0 ns of setup at
                  each grade)                          120 MHz and 0.25 ns at 135 MHz
``spares.txt``    spare cells with kind, cluster and   ``scripts/check_spares.py`` from the
                  place                                routed DEF, which also checks their reach
================= ==================================== ==========================================

Every timing view and report is made on the routed database in one session
for each corner, with only that corner's Liberty files and that corner's SPEF
loaded. The corner SPEF files differ from ``hog.spef`` only in their
capacitance unit.

The LEF blocks every layer from Metal1 to TopMetal2 over the whole block but
the keep-out, because cells and signal wires fill Metal1 to Metal5 and the
grid covers TopMetal1 and TopMetal2. Only the pins are open. Signal pins are on
Metal2 and Metal3 with their antenna areas, and ``VDD`` and ``VSS`` are on
TopMetal2. The keep-out is taken from the routed database (the hard placement
blockage under the routing obstructions) and is blocked only where the layout
has shapes of its own there, which are the TopMetal2 straps of ``VDD`` and
``VSS``.

The SDC files need nothing but ``hog.v`` and the Liberty files of the cells
and the SRAM. They keep every command of the block's own constraints,
exceptions with their reasons included, and write the port delays as numbers
(see "Port timing"). Both set the clocks propagated, because their port
delays count from the clock pins.

The timing models describe functional mode. Each corner is written in a
session of its own with only that corner's Liberty files loaded:

- slow: ``sg13g2_stdcell_slow_1p08V_125C`` and the SRAM's
  ``slow_1p08V_125C`` view
- fast: ``sg13g2_stdcell_fast_1p32V_m40C`` and the SRAM's ``fast_1p32V_m55C``
  view, which is the only fast view of the SRAM in the PDK

The models are written from the block's functional constraints without
their ``set_driving_cell`` line, with propagated clocks and the corner's
extraction. Note the following when the block is timed from them:

- The model leaves out exceptions that end at a pin. ``rst_n`` therefore
  carries setup and hold checks against ``clk``, and ``hresetn`` against
  ``clk`` besides ``hclk``. The block's own constraints replace the checks
  against ``clk`` with an 8 ns bound from the port and no hold check, because
  these paths end in reset synchronizers. Only the checks of ``hresetn``
  against ``hclk`` hold.
- ``scan_en`` and ``test_mode`` are held at 0 in this mode and have no arcs,
  and ``scan_out`` is constant. Shift mode is timed from the netlist and
  ``hog_shift.sdc``.
- Exceptions between the block's own registers do not touch the model's
  arcs.

Port slack report
-----------------

``ports.txt`` has a row for each port, or for the bits of a bus that end
alike, in functional mode, and a row for each test port in scan shift. It is
timed with the block's own constraints, as sign-off times them.

=========== ==================================================================
Column      Meaning
=========== ==================================================================
budget      the specification's I/O delay where it names the port (``spec``),
            otherwise the delay of the block's constraints (``SDC``)
setup slow  worst setup slack at the slow corner of the paths from an input
            or to an output, with the bus bit that has it
hold fast   worst hold slack at the fast corner, with its bit
=========== ==================================================================

A row without a slack gives the reason: ``clock``, ``constant`` (held by the
mode's case analysis, or tied inside the block), ``unconnected`` (an input
that no logic reads) or ``false path`` (named by an exception of the block's
constraints). On the R05 layout these are ``ahb_hburst``, ``ahb_hprot`` and
``ahb_htrans[0]`` (unconnected), ten ``det_data`` bits and ``scan_out`` in
functional mode (constant 0), and the hold of ``rst_n`` (false path). Every
unconnected and constant port of each mode is listed with its reason in the
interface document (doc/interface.rst, "Unused and constant ports"). The least
slacks are:

================= ============================ ============================
Mode, ports       Setup, slow corner           Hold, fast corner
================= ============================ ============================
func, inputs      +0.836 ns (``rst_n``)        +0.126 ns (``scan_in[1]``)
func, outputs     +2.377 ns (``hist_ready``)   +0.119 ns (``det_data[56]``)
shift, test ports +27.509 ns (``scan_out[1]``) +0.126 ns (``scan_in[1]``)
================= ============================ ============================

The report prints a FAIL line and exits non-zero on a negative slack, on a
port that has no timed path and none of the reasons above, on a constrained
delay below the specification's budget, on an unconnected or constant port
that the interface document does not list, and on a listed port that is timed.
``make check-handoff-bad`` shows it failing on constraints that give the
histogram inputs 7.5 ns and the detection outputs no delay, and on a copy of
the interface document without the row of ``ahb_htrans[0]``.

``make check-handoff`` runs at the end of ``make handoff`` and fails unless:

- every file above exists and is not empty, the GDS starts with a GDS header,
  the DEF and the three SPEF files name the design ``hog``, and the
  capacitance unit rises from ``hog_fast.spef`` to ``hog.spef`` to
  ``hog_slow.spef``
- the LEF, both timing models and the netlist have the same signal pins with
  the same directions, and the LEF and the models have the same supply pins
- each model is characterized at the voltage and temperature of its corner
- the largest late and the smallest early clock-to-output of the ``clk``
  outputs, and the minimum period of each clock, are smaller in the fast model
  than in the slow one
- the LEF blocks Metal1 to TopMetal2 over all of the die outside the
  200 x 200 um north-east corner, nothing below TopMetal2 inside it, and on
  TopMetal2 inside it nothing beyond the shapes of the supply pins
- each SDC file sources nothing and calls no procedure of the build machine, gives its port delays as
  numbers, states the clock arrivals of each clock in a comment, and keeps
  every exception of the block's constraints with the comment above it
- each SDC file, read with ``hog.v`` and the slow Liberty files of the cells
  and the SRAM in a fresh OpenSTA session, gives no warning, no error and no
  unconstrained endpoint
- the read port report holds the same ports at both corners, and the port
  report has a functional row for every port of the netlist and a shift row
  for every test port
- each SDC file, read back by the router beside the block's own constraints
  of the same mode on the routed database and the slow corner's SPEF, gives
  the same clocks, exceptions and port settings, and every port delay moved by
  the arrival at the register that the block's constraints count from, as
  described under "Port timing"
- every port has a setup slack at the slow corner and a hold slack at the fast
  corner with both files, each with that corner's SPEF, or lacks the check
  with both (constant, unconnected or named by a false path). With the SDC
  file it loses no more slack than stated under "Port timing" and gains no
  more than 1 ps. A port or corner without a slack report fails

A fast model written with both corners loaded in one session kept the slow
minimum period of each clock, and a fast model that carries slow delays hides
hold misses at the level above. ``make check-handoff-bad`` shows the check
failing on both cases, and on a copy whose LEF blocks the keep-out, whose
functional SDC is the block's own and whose shift SDC drops the output delays
on ``clk`` and names a pin that does not exist. The comparison with the
block's constraints is shown failing on a functional SDC with the detection
outputs' ``-max`` delay 1 ns later, one exception dropped and no delay on
``det_ready``, on a shift SDC with a misspelled command, on a missing SDC
file, and on a functional SDC whose histogram inputs' ``-min`` delay is 0.2 ns
earlier and AHB outputs' 0.2 ns later, which moves their hold slack at the
fast corner beyond the bound while no setup slack moves.

Checks left to the SoC
----------------------

The block's layout passes the PDK's main DRC deck (front end, back end and
wells) without a waiver, and LVS. The PDK's extra rules are not part of the
block's sign-off. A release of a block of over 10,000 cells leaves them out,
and on the R05 layout all extra decks but the latch-up rules LU.c and LU.c1
ended clean, while those two had not ended after three hours on one core.
The latch-up rules and the density rules must therefore be run on the chip.

The block has no metal or Activ fill. On the main layout of release 1.6 (run
R13g) and on its compact layout (run R14g) the PDK's density rules read these
global densities, and every layer stays under its maximum:

========== ========= ============ ============
Layer      Main      Derivative   PDK's range
========== ========= ============ ============
Activ      27.3%     29.4%        35% to 55%
GatPoly    17.3%     17.5%        at least 15%
Metal1     25.0%     27.7%        35% to 60%
Metal2     16.2%     18.4%        35% to 60%
Metal3     19.6%     22.8%        35% to 60%
Metal4     19.5%     21.7%        35% to 60%
Metal5     13.5%     16.1%        35% to 60%
TopMetal1  29.0%     28.9%        25% to 70%
TopMetal2  29.3%     29.4%        25% to 70%
========== ========= ============ ============

The chip's fill must therefore add Activ and Metal1 to Metal5 over the block.
Fill on Metal1 to Metal5 adds capacitance to the block's signal nets, which
the block's timing views do not include.
The SRAMs are black boxes to the block's DRC and LVS.
