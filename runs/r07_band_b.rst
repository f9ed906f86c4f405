R07: band B placed by the data flow
===================================

Release 1.0 (run R06) left the operand register file spread at low density
over the west half of band B, with all four columns east of it, so the
operand bus ran east along the band and the read multiplexers spanned several
hundred microns. The plan puts the file in the middle of band B, above the
weight SRAM, with two columns on each side. R07 places band B that way and is
the layout of release 1.1. The RTL is that of release 1.0.

Cause, measured on the R06 layout
---------------------------------

``make rf-measure`` reads a layout and writes, for each read port, the wire of
its multiplexer tree (every net between the storage flops and the port's data
register), of the select nets from its address register and of the operand
nets from the data register to the column, every cell on those paths that
drives more than 40 fF, the cells that the flow added after synthesis against
their unit's region, and where a global route stopped after its first pass
overflowed (``runs/img/r06_read_nets.png``, ``runs/img/r07_read_nets.png``).
The R06 layout, rebuilt from release 1.0's commit, gave the same database as
the release (first global route 17,928 tracks over, read port slacks equal).

On R06 each port's multiplexer tree had about 1,240 nets and 80,560 to
84,456 um of wire, with its longest net 719 to 999 um. The select nets were
3,055 to 4,473 um a port, the longest 632 to 909 um, because the address
registers stood about 500 um east of the multiplexers. The operand nets ran
505 to 596 um east to the columns. 710 cells on the read paths drove more
than 40 fF (659 in the multiplexers, 29 on select nets and 22 on operand
nets), the worst a ``slot_select`` register with 141.7 fF and a
``nand2_2`` with 136.6 fF on 884 um. The file's nets took 733,000 um of
routed wire, 4.4 um per um2 of its cells.

The first global route of R06 overflowed by 17,928 tracks. Stopped after one
pass, it left 235 gcell edges over: 97 in the channels (mostly the central
channel between the bank stacks and band A's bottom mouth), 81 beside the
feature plane and 46 in the register file. The file itself was not the main
source, because it was spread at about 0.33 of its area.

The fence of R06a held the file in a 920 x 340 um region (313,202 um2). Its
166,345 um2 of cells gave a density of 0.53, and the placement padding of two
sites a side raised that to about 0.76. Its first global route overflowed by
33,783 tracks (33,564 in R06a's own log), in vertical runs over the bank 2 and
4 stack and the central channel, and along the pin edge of banks 4 and 5,
which the fence's top edge came within 10 um of, so the banks' registers had
no strip of their own. The fence was exclusive, and the cells that the flow
added after placement join no group: 1,330 of the file's 3,029 added cells
lay outside it, up to 1,186 um away, and port 3 ended at -0.834 ns.

Attempts
--------

Every attempt keeps the regions for global placement only and removes them
in the hook after it, so that added cells are placed beside their nets. The
regions keep each SRAM's halo and a 20 um strip of rows in front of its pin
edge. Read port slack is from ``make rf-ports`` on the routed layout (setup,
slow corner), or at the clock tree with estimated wires where the attempt was
not routed. Power is the sign-off command's power check on the workload, at
the typical corner. R06 has 17,928 tracks and 35.45 mW.

======= ================================================ =========== ====================== ======== =============================
Attempt Register file and columns                        First route Read ports, setup       Power    Outcome
======= ================================================ =========== ====================== ======== =============================
R07a    file 1,247 x 265 um at 0.50, columns 0.50,       39,045      0.414 to 0.705 (tree)   --       rejected: overflow, timing
        padding on every file cell
R07b    as R07a without padding                          29,945      0.890 to 1.218 (tree)   --       rejected: overflow
R07c    file at 0.40 and 0.36 with wings down both       30,106,     0.786 to 1.508 (tree)   --       rejected: overflow
        sides of the weight SRAM                         29,235
R07d    as R07c at 0.36, columns 0.60, padding on the    26,924      1.493 to 1.974          37.41    rejected: power
        multiplexer cells only, read port aim
R07e    as R07d without the read port aim                27,213      0.676 to 0.843          37.21    rejected: read ports, power
R07f    columns only, file left free                     31,543,     --                      --       rejected: the file drifts
                                                         24,854                                       east of the columns
R07g    file at 0.50, columns 0.50, read port aim        30,244      1.251 to 1.319          35.61    rejected: power
R07h    as R07g with an aim 0.15 ns lower                30,664      1.039 to 1.185          35.68    rejected: read ports, power
R07i    as R07g with one site of multiplexer padding     38,979      1.218 to 1.554          35.96    rejected: overflow, power
R07j    file at 0.60 and 0.55, columns 0.60              29,985,     1.218 to 1.304,         35.82,   rejected: power
                                                         29,577      1.280 to 1.299          35.63
R07k    file 1,134 x 265 um at 0.55, columns 0.50,       33,455      1.226 to 1.534          35.49    signed off: crossings fail
        read port aim
R07l    R07k with the synchronizer stitching             34,201      1.242 to 1.273          35.60    rejected: power
R07m    as R07l, file at 0.50                            28,579      1.292 to 1.399          35.97    rejected: power
R07n    as R07l, columns at 0.60                         29,007      1.247 to 1.303          35.43    clock tree report fails
R07     R07n with a 0.1 ns SRAM clock lead               28,785      1.233 to 1.440          35.46    kept
======= ================================================ =========== ====================== ======== =============================

The placer packs the multiplexers into the middle of whatever region holds
the file, at its own target density, while the storage flops spread over the
whole region. So a lower density moved little of the overflow (R07b to R07c):
the multiplexer cells have to be spread themselves (R07d, 26,924 tracks, the
lowest of the plan's arrangements). But the wider file, with the columns at
the ends of the band and the file's clock tree spread over the wings, cost
1.07 mW more in the clock tree and 0.9 mW elsewhere. Between 0.50 and 0.60 the
power moved by up to 0.5 mW from one placement to the next, with no trend, so
the release takes the attempt that stayed within release 1.0's 35.5 mW. A power
recovery pass after the clock tree (``repair_timing -recover_power``) changed
no cell and was dropped.

Without an aim of its own (R07e) the routed read ports kept 0.676 to
0.843 ns. The flow's repairs after the clock tree and on the routed layout now
read the read port data registers with 0.7 ns more setup uncertainty
(``flow/read_port_aim.tcl``), and R07h shows that 0.15 ns less leaves too
little for sign-off.

R07k went through ``make signoff``: 28 checks passed (35.49 mW, setup
+0.436 ns, hold +0.027 ns, DRC and LVS clean) and the crossing check failed::

   FAIL  crossings    9 of 10 items passed
     fail synchroniser/u_reset_sync.stage2: u_reset_sync.stage2 to
     u_ahb_slave.u_sync_core_rst.stage1: stage 1 of 2 (u_ahb_slave.u_sync_core_rst.stage1)
     must feed one flip-flop of its own clock and nothing else, and feeds
     scan_lockup_1_1, u_ahb_slave.u_sync_core_rst.q

The new placement put the core reset synchronizer's first stage last in a
chain's run of ``hclk`` flops, so its output went on to a lockup latch. The
stitching kept first stages only off the chain ends. It now stitches each
first stage directly ahead of its own second stage, found by name, so a first
stage feeds its second stage alone (chains of 1,499 to 1,504 flops). That
changes the placement from global placement on, and the attempts R07l to R07n
repeat the choice of densities with it.

R07n then stopped ``make signoff`` at the project's clock tree report::

   u_feature_plane/u_bank5/u_macro             1.499    1.448    1.551   -0.051
   FAIL u_feature_plane/u_bank5/u_macro is clocked 0.051 ns after its first read register

After the tree bank 5 had been 0.002 ns ahead of its read registers, so the
step that moves a late SRAM up one level of the tree left it, and the routed
wires put it behind. The step now also moves an SRAM that is less than
0.1 ns ahead. In R07 only bank 5 moved, and every SRAM leads its registers by
0.08 to 0.23 ns at the slow corner.

No attempt brought the first global route down to R06's 17,928 tracks. After
one pass R07 leaves 1,543 gcell edges over: 743 in the register file, 511 in
the channels and over the bank stacks (nets between band A and band B that
the first pass takes straight over the macros) and 199 beside the feature
plane. Every attempt routed with no overflow in the end. The select
nets, at 1,800 to 2,800 um a port, are a small part of the file's wire, so the
measurement gives no reason to restructure the multiplexer, and the RTL was
left as it is.

Result
------

R07 against R06 (flow figures from ``make rf-measure``, ``make rf-ports`` and
``make report-route`` on the routed layouts, power from the sign-off
command's power check):

=============================================== ========================== ==========================
Figure                                          R06                        R07
=============================================== ========================== ==========================
read port setup, slow (ports 0 to 3)            0.780 0.733 0.737 0.543    1.440 1.239 1.278 1.233
read port hold, fast (ports 0 to 3)             0.308 0.368 0.347 0.323    0.405 0.404 0.452 0.436
multiplexer wire a port                         80,560 to 84,456 um        66,786 to 76,939 um
longest multiplexer net                         719 to 999 um              814 to 1,070 um
select wire a port (longest net)                3,055 to 4,473 um (909)    1,814 to 2,578 um (612)
operand wire a port                             505 to 596 um              125 to 182 um
read path cells driving over 40 fF              710                        578
first global route overflow                     17,928 tracks              28,785 tracks
after one pass (in the file)                    235 edges (46)             1,543 edges (743)
final global route overflow, router faults      0, 0                       0, 0
worst setup, slow (endpoint)                    0.449 ns (bank 4 read)     0.420 ns (weight read)
worst hold, fast, functional and shift          0.067 ns, 0.067 ns         0.077 ns, 0.077 ns
utilization, routed                             53.8%                      53.9%
power on the workload (typical)                 35.45 mW                   35.46 mW
=============================================== ========================== ==========================

Power by unit (``make power-units``), R06 to R07: clock tree buffers 9.308 to
8.935 mW, resampler 2.633 to 2.703, weight memory 2.209 to 2.274, normalizer
3.504 to 3.568, repair buffers at the top 0.309 to 0.459, every other unit
within 0.03 mW, 35.452 to 35.456 mW in all. The compact file shortens its
clock tree, and the weight broadcast, which now reaches columns at both ends
of band B, takes more buffers and wire.

Of the 10,877 cells added after synthesis, 132 of the register file's 2,822
lie outside its region (up to 621 um away), and 21 to 68 of each column's (up
to 814 um away, on the paths from the columns to the detection output in the
south-east). The SRAM read registers stay at their pins: the worst setup
endpoint is the weight SRAM's read register ``fetched[27]`` at +0.42 ns in the
flow, and the worst hold endpoint an SRAM input pin at +0.08 ns.

Pictures: ``runs/img/hog_units.png`` (cells by unit), ``runs/img/hog_routed.png``
and the read nets with the first pass's overflow in
``runs/img/r06_read_nets.png`` and ``runs/img/r07_read_nets.png``.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone at ``1cd235a``,
beside the locked limits, ended with SIGNOFF PASS in 40 minutes and wrote
R07's figures to ``runs/signoff.csv`` (setup +0.458 ns, hold +0.072 ns,
35.456 mW, cell area 686,349 um2, wire 3,067,680 um). The project's own checks
passed before it (floorplan 0 failures at 53.9% utilization, chains of 1,499
to 1,504 flops, clock trees, read ports, scan shift, hand-off views and SDC
comparison, each also on a broken input)::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  bench        16 of 16 items passed, 115 s
          note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
  PASS  crossings    10 of 10 items passed, 128 s
  PASS  slack        42 of 42 items passed, 232 s
  PASS  mutants      2 of 2 items passed, 991 s
  PASS  power        4 of 4 items passed, 1048 s
  PASS  ir           2 of 2 items passed, 1172 s
  PASS  lvs          10 of 10 items passed, 1319 s
  PASS  drc          3 of 3 items passed, 1370 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS hog: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The static drop is 0.19% on VDD and 0.20% on VSS. ``make rf-ports`` on that
layout reads the read ports at +1.233 to +1.440 ns of setup (slow) and
+0.404 to +0.452 ns of hold (fast), the same as in the table above.

Open
----

- The first global route overflows by 28,785 tracks, against 17,928 for R06.
  The lowest of the plan's arrangements, 26,924 (R07d), cost 1.9 mW.
- The workload's power is 35.456 mW, 0.044 mW under the 35.5 mW bar, and
  placements of the same floorplan differ by up to 0.5 mW.
- The longest multiplexer nets are longer than R06's (up to 1,070 um), since
  the file is 1,134 um wide.
