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
