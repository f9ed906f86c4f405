Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second round of cases
(R2) came later, a third (R3) from the closure of the block, and a fourth
(J1) with release 1.1, which places band B by the data flow, and a fifth (J2)
with release 1.2, which gates the clocks of the registers that hold, and a
sixth (J3) with release 1.3, which adds spare cells to the base layout and
makes a functional change on them in metal, a seventh (J4) with release 1.4,
which signs one base layout off at 120 and 135 MHz, an eighth (J5) with
release 1.5, which adds a compact layout of the same netlist, and a ninth (J6)
on the changes of release 1.6 to the AHB slave's reset release and to the
register file at six columns. Each row gives
the failing case, its severity, the fix or the reason for none, and the test
or run that covers it. Bench runs are the
``+test=`` runs of the top-level testbench (tb/hog_tb.sv).

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - Refill at a block-row change: three blocks in one step through two write
       ports stall every change by about 16 cycles (3.19 M cycles a frame), and
       writing two features of one block a cycle overwrites entries before
       they are read.
     - high
     - Blocks go to slot ``q mod (N + P)``, with ``P`` = 1 spare slot and 2
       at six columns; each port writes one block in entry order; a write
       starts once its slot's old block is in its last read step, and a step
       starts once its blocks started writing. Two normalizer lanes. One or
       two stall cycles per change.
     - Cycle model ``model/refill_model.py``; RTL assertions in the register
       file (write ports, entry order, stall bound) active in every bench run;
       ``window_cycles`` in run ``workload``; engine harness runs
       ``n4``, ``n5`` and ``n6_rate_oct1_short`` (1,771 cycles a group) and
       ``make refill-bad``.
   * - DR-2
     - A goal of 360 cycles per window fails on ordinary frames, because rows
       of 58 and 26 windows leave part-filled groups.
     - high
     - The goal is ``frame_cycles`` of one full frame, at most 4,000,000.
     - Run ``workload`` prints ``frame_cycles`` and ``window_cycles``.
   * - DR-3
     - Seven or eight columns starve on two write ports, and four columns fit
       the frame only with almost no stalls.
     - medium
     - ``NUM_COLUMNS`` is held to 4 to 6 and set from the first cell count.
     - Cell counts at the first synthesis (runs/); run ``workload`` at the
       chosen count.
   * - DR-4
     - One-sided reset of a toggle handshake makes the ``clk`` side take a
       stale request for a new one and write cleared hold registers.
     - high
     - Four-phase handshake; all programmed state on ``clk``; each reset
       synchronized into the other domain and applied there synchronously;
       hold registers without reset.
     - Runs ``reset_fabric`` (every offset 0 to 12 after a write's address
       phase, odd and even access counts) and ``reset_core``.
   * - DR-5
     - An AHB slave behind a reset synchronizer answers the first transfers
       after ``hresetn`` while its flops are still in reset.
     - high
     - ``hresetn`` drives the slave directly; the ERROR window after
       ``rst_n`` is specified (6 ``hclk`` cycles). A transfer waits until
       the slave's synchronizers have sampled the ``clk`` side after
       ``hresetn``.
     - Run ``reset_fabric`` (access in the first cycle after release),
       ``reset_core`` (reads in each of the first six cycles) and the control
       harness's ``reset_release`` (both resets released together, ``rst_n``
       from 10 ns before to 15 ns after ``hresetn`` at three ``clk`` periods
       and four phases, a write in the first cycle and reads back to back);
       ``make reset-release-bad``.
   * - DR-6
     - The engine scores with half-loaded weights after reset, and a reset in
       mid-frame shifts positions until the next frame.
     - medium
     - ``CTRL.ENABLE`` resets to 0; after enable the input discards beats
       until ``hist_frame_first``; parameter writes while BUSY end with ERROR.
     - Run ``enable``; four-state run ``scripts/xcheck``.
   * - DR-7
     - Rows of the wrong length overwrite ring rows, and an octave that ends
       early leaves rows waiting for window rows that never come.
     - medium
     - Long rows are cut, short rows padded, and an octave that ends early is
       padded with zero cells to full height, so the rings always see whole
       octaves and every row is released. This replaces skipping the
       windows, which needed a second release path. Sticky status bits.
     - Run ``rows`` (cases ``rows_bad``, ``oct1_short``).
   * - DR-8
     - Ungated port registers bring the register file's clock-gate share
       below 95%.
     - medium
     - Port registers are gated by their port's enable; the share is taken
       over every flop of ``hog_operand_rf``.
     - Gate-share script on the synthesized netlist.
   * - DR-9
     - Releasing a ring only after a whole window row idles the columns at
       octave starts and scale-2 tails.
     - low
     - Rows are released after the last block row that reads them.
     - Run ``workload`` (``frame_cycles``).
   * - DR-10
     - The locked ``cells = 60000`` lets the size check pass at 90,000
       cells.
     - medium
     - No change: the value is a ceiling; size is steered by
       ``NUM_COLUMNS`` and reported against 30,000.
     - Cell count in runs/ at every synthesis.
   * - DR-11
     - Scale 2's write data and addresses had no route in the floorplan.
     - low
     - Added to the floorplan's east strip and central channel.
     - Congestion map of the first placed run.
   * - R2-1
     - An octave's last window row freed all its rows after block row 0,
       while later block rows still read them; intermediate scales of
       octave 2 (11 and 9 rows) were never freed and hung the next frame.
     - high
     - Rows are freed after the last block row that reads them, also in an
       octave's last window row; scales lower than 12 rows are not stored.
     - Run ``backpressure`` (cases ``oct2_pair`` and ``oct2_oct1`` back to
       back).
   * - R2-2
     - Clearing ENABLE withdrew an offered record and let weight writes meet
       the running group.
     - high
     - Clearing ENABLE drains: input stops, the group finishes, its records
       leave normally, then the rings are emptied; BUSY until done, and
       parameter writes end with ERROR while BUSY.
     - Run ``enable``.
   * - R2-3
     - Each reset asserted asynchronously into the other domain's running
       handshake flops.
     - high
     - Each reset is synchronized on both edges into the other domain and
       applied there as a synchronous reset; minimum reset length 100 ns.
     - Runs ``reset_core``, ``reset_fabric``, ``reset_both``; crossing check
       of sign-off.
   * - R2-4
     - Records of consecutive frames could not be told apart.
     - medium
     - An 8-bit frame number in bits 63:56 of every record.
     - Runs ``backpressure`` (two frames) and ``workload``.
   * - R2-5
     - An octave with too many rows had no defined outcome and could hang the
       rings.
     - medium
     - Rows beyond the octave's height are dropped until ``hist_octave``
       changes or ``hist_frame_first`` arrives; sticky ``ROWS_EXTRA``.
     - Run ``rows`` (case ``rows_bad``).
   * - R3-1
     - The bench tied ``ahb_hready`` to ``ahb_hreadyout``, so a slave that
       took an address phase while another slave held the bus in a wait
       state would have passed every run.
     - medium
     - None needed in the RTL: the run below passes, so the slave samples an
       address phase only with ``ahb_hready`` high.
     - Run ``wait_states`` (a second slave with 0 to 8 wait states, transfers
       to the block shown and replaced while ``ahb_hready`` is low).
   * - R3-2
     - From random register values the RTL's checks, guarded by the
       synchronized reset, fired at the first ``clk`` edge before any reset
       had reached their block.
     - low
     - The checks start once their block has seen its reset; they are
       simulation-only code, and the netlist is unchanged.
     - Runs ``random_start`` and ``random_start_both`` (random start, each
       reset at its 100 ns minimum, alone and together).
   * - J1-1
     - Cells that the flow adds after placement (repair, hold and port
       buffers, clock tree leaves, scan lockup latches) join no group, so an
       exclusive region keeps them out, far from their nets. The R06a fence
       left 1,330 of the file's 3,029 added cells outside it, up to 1,186 um
       away, and one read port at -0.834 ns.
     - high
     - The band B regions bind global placement only. The hook after it
       removes them, so that legalization, the clock tree and every repair
       place new cells beside their nets.
     - ``make rf-measure`` counts, for each unit, the added cells outside its
       region and how far they lie (run R07 and its attempts).
   * - J1-2
     - A register file region over the pin edge of the weight SRAM or of
       banks 4 and 5 pushes their read, address and data registers off the
       pins and fails the SRAM read path, the block's worst.
     - high
     - Every region keeps the macro halo and a further 20 um strip of rows
       clear in front of each SRAM pin edge, and stays below the mouth of the
       central channel.
     - The worst setup endpoint (an SRAM read register) and hold at the SRAM
       pins in each attempt's figures (run R07).
   * - J1-3
     - One repair aim of 0.5 ns for the whole block cannot lift the read
       ports to 1.0 ns at sign-off. Without a separate aim the routed read
       ports of the R07 floorplan kept 0.676 to 0.843 ns.
     - medium
     - The flow's repairs, after the clock tree and on the routed layout,
       time the read port data registers with 0.7 ns more setup uncertainty.
       The constraints that sign-off and the hand-off read do not carry it.
     - ``make rf-ports`` and the hand-off's read port report (run R07).
   * - J1-4
     - A change to the testbench after it was locked fails the lock check and
       the release.
     - medium
     - The testbench stays as locked. Its run time (about 55 s under load,
       over the 40 s guidance) is listed as open in the README.
     - The lock check of ``make signoff``, ``make release`` and CI.
   * - J1-5
     - A rewritten register file passes the netlist checks, which compare a
       netlist only with its own RTL, without being equal to release 1.0's.
     - medium
     - The register file was not rewritten: release 1.1 changes only the
       floorplan and the flow, and the RTL is that of release 1.0.
     - ``git diff --exit-code 7a06142 -- rtl/`` is empty at the commit of
       run R07, so no equivalence run against release 1.0's module was needed.
   * - J2-1
     - Counting the saving from every ungated flop overstates it. About half
       of them load in every cycle with no enable, and the columns' result
       registers are already gated from the top module, so load enables alone
       reach about 7.2 mW, short of the 4.5 mW cut once the gates' own power
       and partial loading are counted.
     - high
     - ``make power-groups`` measures by register group, with each flop's
       clock traced through the netlist to its gate. Activity gates cover the
       bank registers, the weight SRAM's read register and the resampler's
       pipeline, each with its reason in the specification's power section.
       The estimate (25.84 mW) was made before the RTL change.
     - ``make power-groups`` on run R07. The bench, and ``make
       equivalence-release`` with the activity-gated registers free. The
       power of run R08.
   * - J2-2
     - The simulator evaluates every gate on every edge (R03: about 0.35 s of
       the workload run per gate), so a gate per enable across nine units
       lengthens the bench and the gate-level and mutant runs that repeat it.
     - medium
     - Eleven gates in nine units, each saving at least 0.3 mW. Groups that
       share an enable share a gate.
     - ``make bench-time``, the twelve runs of the testbench against release
       1.1's, one run at a time on one machine.
   * - J2-3
     - Enables decoded from the held AHB address and data (``hclk``
       registers) reach a gate's enable pin, which the held-request bound
       does not cover, and are timed as a 1.67 ns ``clk`` path against the
       early gate clock.
     - high
     - The configuration registers' gate opens when an access starts or a
       weight access answers, from ``clk`` registers only. The held address
       and data still decide the register's load enable behind the gate, on
       its data pins. The AHB slave's gate is built from ``hclk`` state and
       inputs only.
     - The crossing check of sign-off and the slack of the gate enable pins
       (run R08).
   * - J3-1
     - With ``rtl/`` and ``tb/`` edited in place, a clean ``make signoff``
       lays the new RTL out from scratch, so the change would not start from
       the base layout. A committed base netlist or database is outside the
       requirements.
     - high
     - The frozen design's RTL, testbench and flow stay as they are, and make
       rebuilds the base layout. The change is a patch in ``eco/`` that make
       applies to a copy, with its own configuration ``hog_eco`` and locked
       limits. The change stops when the rebuilt start's placed cells differ
       from the digest recorded in ``runs/``.
     - ``make base-digest`` and ``make base-digest-bad`` (one cell moved)
       in ``make signoff``, and the frozen check of ``hog_eco`` (runs R09
       and R10).
   * - J3-2
     - A spare flop with its clock tied stops the scan stitch, and one placed
       after the stitch fails the chain check. Left off the tree, the change
       must add a sink to a leaf that the tree builder filled to its fanout
       limit. With dont_touch, it stops the tree builder.
     - medium
     - Spare flops are clocked by the ungated ``clk`` and reset by the
       compute reset, inserted before the stitch and stitched into the chains,
       with no dont_touch. Their clock power is stated in the specification.
     - The chain check of ``make check-floorplan``, the scan shift
       simulation and the clock checks of sign-off (run R09); the frozen
       clock tree of ``hog_eco`` (run R10).
   * - J3-3
     - Copying the changed cones from a new synthesis brings in ``hit``'s
       whole fan-in, several hundred gates, against a few dozen spares.
       Sweeping dead gates removes cells, and the flow's antenna repair adds
       diodes. Either one fails the frozen base layers.
     - high
     - The change is the difference on the base netlist, made on nine
       spares. Disconnected gates stay in place. Antennas are cured by metal
       bridges, and the clusters hold spare diodes. No step of the change
       adds a cell, which its script checks.
     - The frozen check of ``hog_eco`` on base layers and placement, and
       the equivalence and RTL checks against the patched RTL (run R10).
   * - J3-4
     - Setting a template's bit while that template's record waits on
       ``det_*`` has no correct outcome. Dropping valid breaks the stream
       rule, and masking it at the port stalls the drain with
       ``STATUS.BUSY`` held at 1.
     - medium
     - The field applies when a record is formed, and a record already on
       offer still leaves. ``CTRL`` stays writable while BUSY.
     - Bench run ``enable`` of the patched bench, and its broken copy that
       withdraws the waiting record (``make eco-bench-bad``).
   * - J3-5
     - Shadow copies in the top-level bench reach inside the design, which
       sign-off's design check refuses, and a new run exceeds the twelve that
       sign-off takes.
     - medium
     - The activity gates are checked in the unit harnesses, which may reach
       inside. The template-off cases run within the existing runs
       ``reset_core`` and ``reset_both``.
     - ``make units`` and ``make activity-bad``; the design and bench
       checks of ``hog_eco`` with twelve runs (run R10).
   * - J4-1
     - Release 1.3's ``make release`` compares its checkout with the locked
       files beside it. Beside the lock of release 1.4 the bench differs and
       the 135 MHz limits are missing, so release 1.3 fails its own sign-off.
     - high
     - The README gives the way to rebuild release 1.3 with the locked files
       of its own commit, in a folder of its own.
     - The rebuild of release 1.3 done once that way
       (``runs/release_1_3_rebuild.rst``).
   * - J4-2
     - The starting figures of the 135 MHz plan were those of the 120 MHz
       sign-off, which lacks release 1.3's term at the root of detect's
       ``hit`` (about -0.18 ns at 135 MHz by the flow's figure), while the
       flow still held ``hit`` from the repairs.
     - high
     - The plan starts from a placed run of the RTL with the change, at
       7.407 ns, with detect's path as a row of its own. The taps are
       released to the repairs.
     - The plan's table in the specification (``make report-groups`` on the
       placed, clock tree and routed layouts of run R11a).
   * - J4-3
     - Bounding a change's cost by the frame alone (about 143 cycles a group
       free) allows one stall at each of a group's 11 block-row changes,
       which makes 443 cycles a window into 446, outside 440 to 445.
     - high
     - A change may add latency, not stalls, and cycles per window stay at
       440 to 445.
     - The bench's ``FIGURE window_cycles`` of the workload run, at every
       sign-off.
   * - J4-4
     - One loss of 0.926 ns for every port is wrong: the ``hclk`` ports do
       not change, ``rst_n`` gains 0.463 ns under its 8 ns bound, the test
       ports at half a period lose 0.435 ns, and ``hist_*`` and ``det_*``
       lose 0.898 ns.
     - medium
     - The plan gives each port group its own change.
     - The per-port slack report of each grade in the hand-off views.
   * - J5-1
     - The main layout's band rule in the derivative's core (1,872.00 x
       1,493.10 um, 723.96 um for the bands) gives band B 352.08 um, the
       file's region 207.90 um high and 1,443 um wide at 0.55 and the columns
       381.6 x 90.72 um at 0.60, so file, columns and gaps need 2,247 um in
       1,872 um and the floorplan script stops. At 0.55 to 0.60 the file needs
       62 to 66 rows, band B 376 to 391 um, and band A's units then fill 55 to
       57% of its rows.
     - high
     - Band B is sized first from its regions (66 rows for the file at 0.55,
       1,203.8 x 249.5 um, columns at 0.60), band A takes the rest, and its
       fill is checked against the derivative's placement density. A 20 um
       halo at the pin edges gives each band 40 um, so band A keeps
       366.7 um and 45.6% fill against a density of 0.55. The read ports are
       held to +1.0 ns with the wider region.
     - The starting table of run R12a and the runs R12b to R12d in the
       specification; the read ports of ``hog_compact`` at both corners
       (``make rf-ports LAYOUT=compact``) and its sign-off (run R12).
   * - J5-2
     - The requirements' outline is 1.25:1 at 52% starting utilization. The
       derivative is at 59.9% by design, so a README row that holds it to
       52% reads as a miss, and the locked limits give only its die area.
     - medium
     - The derivative's own outline target (60%, 1,892.16 x 1,515.78 um) is
       stated in its section of the specification, the floorplan check holds
       each layout to its own outline and placed utilization, and the README
       gives ``hog_compact`` its own column. The main layout keeps 52%.
     - ``make check-floorplan LAYOUT=compact`` in ``make signoff`` and on the
       global placement in CI (``make ci-flow-compact``); the die area goal
       of ``hog_compact``'s sign-off.
   * - J6-1
     - ``hresetn`` falls while a transfer waits for the ``clk`` side and the
       master keeps the next transfer's address phase on the bus. In reset
       ``ahb_hreadyout`` is high, so the slave samples that address phase
       into the hold registers, and the ``clk`` side, which still sees the
       cut request, serves it: a queued write of 0x7 to CTRL sets ENABLE
       after ``hresetn`` alone (54 of 81 phase cases on release 1.5's RTL).
     - high
     - The address phase is held in registers of its own and copied into the
       hold registers only in the cycle that raises a request, with the
       write data.
     - Control harness run ``hreset_queued``.
   * - J6-2
     - A weight write that ``rst_n`` cuts after the SRAM write ends with
       ERROR, and the word keeps the new value.
     - low
     - None in the RTL: the weight memory's contents are undefined after
       ``rst_n``, and the interface document says that such a write may have
       reached its word.
     - Review case only.
   * - J6-3
     - Nothing holds ``NUM_COLUMNS`` to 4 to 6, and seven columns overflow
       the three-bit slot fields without a message.
     - low
     - The sequencer stops elaboration outside 4 to 6.
     - Elaboration at seven columns stops, tried once (run R13).

