Integration notes
=================

``hog`` is delivered as a hard block with GDS, LEF, Liberty at the slow and
fast corners, its netlist, its SDC by mode, SPEF and a per-port slack report
of the register file. These notes are for the team that places it in the SoC.

Clocks and resets
-----------------

- ``clk`` is the 120 MHz compute clock and ``hclk`` the 100 MHz fabric clock.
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
5.5 ns in and 4.5 ns out. The budgets count from the mean clock arrival at the
block's port registers, so the SoC's clock tree should deliver ``clk`` and
``hclk`` to the block's clock pins with the latency that its own registers on
these paths see.

Physical
--------

- ``hist_*`` pins are on the west edge, ``det_*`` and ``ahb_*`` on the south
  edge.
- The 200 x 200 um north-east corner is kept free for the SoC's process
  monitor: no cells and no routing except the TopMetal2 grid.
- Supply pins are on TopMetal2. Signals use Metal1 to Metal5.

Hand-off views
--------------

``make handoff`` writes the views of one routed layout into ``build/handoff``
and checks them. The layout is the flow's own result unless
``HANDOFF_LAYOUT`` names the results folder of another run.

================= ==================================== ==========================================
File              Content                              Made by
================= ==================================== ==========================================
``hog.gds``       full layout, SRAMs merged            copy of the flow's final GDS
``hog.lef``       abstract with pins and obstructions  written from the routed database
``hog_slow.lib``  timing model at 1.08 V and 125 C     written from the routed database and SPEF
``hog_fast.lib``  timing model at 1.32 V and -40 C     written from the routed database and SPEF
``hog.v``         routed netlist                       written from the routed database, without
                                                       fill cells and antenna diodes
``hog.def``       routed layout                        written from the routed database
``hog.spef``      parasitics                           copy of the flow's extraction
``hog_func.sdc``  functional constraints               copy of ``constraints/hog_func.sdc``
``hog_shift.sdc`` scan shift constraints               copy of ``constraints/hog_shift.sdc``
``rf_ports.txt``  setup and hold slack of each read    ``flow/report_rf_ports.tcl`` at both
                  port of the register file            corners on the routed database and SPEF
================= ==================================== ==========================================

The LEF blocks every layer from Metal1 to TopMetal2 over the whole block,
because cells and signal wires fill Metal1 to Metal5 and the grid covers
TopMetal1 and TopMetal2. Only the pins are open. Signal pins are on Metal2 and
Metal3 with their antenna areas, and ``VDD`` and ``VSS`` are on TopMetal2.
Note that the north-east keep-out is blocked as well, on every layer.

The timing models describe functional mode. Each corner is written in a
session of its own with only that corner's Liberty files loaded:

- slow: ``sg13g2_stdcell_slow_1p08V_125C`` and the SRAM's
  ``slow_1p08V_125C`` view
- fast: ``sg13g2_stdcell_fast_1p32V_m40C`` and the SRAM's ``fast_1p32V_m55C``
  view, which is the only fast view of the SRAM in the PDK

The models are written from the functional SDC without its
``set_driving_cell`` line, with propagated clocks and the routed extraction.
Note the following when the block is timed from them:

- The model leaves out exceptions that end at a pin. ``rst_n`` therefore
  carries setup and hold checks against ``clk``, and ``hresetn`` against
  ``clk`` besides ``hclk``. The block's own constraints replace the checks
  against ``clk`` with an 8 ns bound from the port and no hold check, because
  these paths end in reset synchronizers. Only the checks of ``hresetn``
  against ``hclk`` hold.
- ``scan_en`` and ``test_mode`` are held at 0 in this mode and have no arcs,
  and ``scan_out`` is constant. Shift mode is timed from the netlist and
  ``hog_shift.sdc``.
- Both SDC files source the sign-off helper ``/opt/signoff/sdc.tcl``, which
  places the port budgets at the mean clock arrival of the port registers.

``make check-handoff`` runs at the end of ``make handoff`` and fails unless:

- every file above exists and is not empty, the GDS starts with a GDS header,
  and the DEF and SPEF name the design ``hog``
- the LEF, both timing models and the netlist have the same signal pins with
  the same directions, and the LEF and the models have the same supply pins
- each model is characterized at the voltage and temperature of its corner
- the largest late and the smallest early clock-to-output of the ``clk``
  outputs, and the minimum period of each clock, are smaller in the fast model
  than in the slow one
- the read port report holds the same ports at both corners

A fast model written with both corners loaded in one session kept the slow
minimum period of each clock, and a fast model that carries slow delays hides
hold misses at the level above. ``make check-handoff-bad`` shows the check
failing on both cases.
