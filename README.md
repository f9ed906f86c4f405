# HAKONE-HOG

HAKONE-HOG is the pedestrian and cyclist detector of an automotive camera SoC.
It takes 8x8-pixel cell histograms of a VGA image pyramid at octave levels,
builds two intermediate scales per octave, normalizes 2x2-cell blocks and
scores every 48x96-pixel window against two linear templates, at 30 frames a
second. This repository holds the block `hog`, hardened flat in IHP SG13G2 with
seven 512x64 SRAMs, from RTL to layout. Release 1.3 is signed off at 120 MHz.
Release 1.4 will sign off one new base layout twice: as `hog` at 120 MHz and as
`hog_135` at 135 MHz.

![routed layout](runs/img/hog_routed.png)

## Targets and results

Figures are from release 1.3 (commit `6e42784`, runs R09 and R10, records in `runs/`), signed off at 120 MHz
with SIGNOFF PASS for `hog` and `hog_eco`. Main has since moved to the base of release 1.4 (see State), and no
layout of it is signed off yet.

| Target | Limit | Release 1.3 (R09) |
|---|---|---|
| Frame of the VGA pyramid (octaves 0 to 2) | at most 4,000,000 cycles | 3,700,793 cycles |
| Cycles per window, steady state | 440 to 445 at four columns | 443 |
| Setup of `clk`, slow corner with 5% OCV | at least +0.40 ns | +0.727 ns |
| Hold, fast corner, both modes | 0 ns | +0.082 ns |
| Register file read ports, one cycle, both corners | at least +1.0 ns setup | +1.224 to +1.328 ns setup, +0.423 to +0.507 ns hold |
| Power on the workload, typical corner | at most 31.0 mW | 29.227 mW |
| I/O budgets (3.3, 4.2, 5.5 and 4.5 ns) | met at both corners | every port met (`ports.txt` of the hand-off) |
| Register file clock-gate share | at least 95% | 99.8% |
| Cells | about 30,000 | 29,838 logic cells, 40,940 placed with 990 spares |
| Outline | rectangle 1.25:1, 52% starting utilization | 2,030.88 x 1,625.40 um, 54.5% routed |
| Keep-out, pin edges, signal layers Metal1 to Metal5 | as the specification | held |
| Scan chains | four, balanced | 1,522 to 1,527 flops, shift simulation passes |
| Static IR drop | at most 3% per rail | 0.17% |
| Mutants, coverage | 26 of 30 and 14 of 20 caught; 90% lines and branches | 27 of 30, 19 of 20; 99.7% and 99.2% |
| DRC (kit deck, no waiver), LVS | clean | clean; extra rules and density not run (open) |

## Releases

| Release | Commit | What it changed | Record |
|---|---|---|---|
| 1.3 | `6e42784` | spare cells, and `CTRL.TEMPLATE_OFF` made in metal on them | `runs/release_1_3.rst` |
| 1.2 | `25784ca` | clock gates on the register groups, 35.5 to 26.1 mW | `runs/release_1_2.rst` |
| 1.1 | `6077c75` | band B placed by the data flow, register file between the columns | `runs/release_1_1.rst` |
| 1.0 | `7a06142` | first signed-off layout | `runs/release_1_0.rst` |

### Rebuilding release 1.3

The sign-off command compares a checkout with the locked files in the lock
folder beside it (`signoff help project`). Release 1.3's locked files differ
from today's (its bench, its `hog_eco` limits, and no 135 MHz limits), so a
rebuild takes that commit's own copies. In an empty folder, with `LOCK` set to
the lock folder that the command reads for a checkout named `hog` there:

    git clone <this repository> hog && cd hog && git checkout 6e42784
    mkdir -p "$LOCK"
    git archive 6e42784 tb/hog_tb.sv signoff/hog.limits.toml signoff/hog_eco.limits.toml \
      tests/cases/oct0_short tests/cases/oct1_short tests/cases/oct2_oct1 tests/cases/oct2_pair \
      tests/cases/oct2_single tests/cases/rows_bad tests/cases/vga tests/cases/vga_thresh | tar -x -C "$LOCK"
    signoff lock      # LOCK PASS: 35 files
    make release

This was done once in a folder of its own; the verdict is in `runs/release_1_3_rebuild.rst`.

## State

Closed: the specification and interface document, the review table
(`doc/design_review.rst`), the bit-exact reference model and its vector cases,
the full-size RTL at four columns, the self-checking testbench, mutants and
coverage, the four-state check, constraints by mode, and the flow from
synthesis to GDS with scan chains, spare cells, clock trees, routing and a
repair on the routed layout's corner timing. `make signoff` rebuilds the block
from a clean checkout, runs the project's own checks and the sign-off command.

Release 1.4, the 135 MHz grade on a new base layout, is under way:

- Done: release 1.3's change is in the RTL, model and bench, `eco/` and its
  configuration have left, the register file's write-order assertion is fixed,
  and `make equivalence-release` proves the RTL equal to release 1.3's
  (`runs/rtl_freeze.rst`). The functional constraints are written once, with a
  clock file for each grade (`constraints/`), and the flow closes to 135 MHz.
  `signoff/hog_135.toml` judges the 135 MHz grade.
- Open: the 135 MHz plan in the specification, any RTL change it needs, the
  base layout R11 signed off at both grades, hand-off views for both grades,
  and the release.

Open from release 1.3, with figures in `runs/release_1_3.rst`:

- The first global route overflows by 46,765 tracks (R07: 28,785). The router
  clears it, and the layout routes with no overflow.
- The clock tree's spread (0.292 ns at the slow corner) meets the clock
  report's 0.3 ns only under a skew bound of 0.15 ns.
- The kit's extra DRC rules are not run. The density rules fail without fill
  (`make density`, run R10a), and the block is delivered unfilled.
- The read multiplexers still have cells driving over 40 fF.

The block is flat, so the check of flat timing across a hierarchy does not apply.

## Use

    make test        # what CI runs (.ci/run): model, bench and mutants, unit harnesses, four-state check, flow to global placement
    make units       # the unit harnesses alone (make units-bad and make activity-bad run them on broken RTL copies)
    make signoff     # the block to GDS, its checks, hand-off views and the sign-off command
    make release     # make signoff under the release bars, its figures compared with runs/signoff.csv
    make handoff     # GDS, LEF, Liberty, netlist, DEF, SPEF, stand-alone SDC and port reports of the final layout
    make equivalence-release # the RTL proved equal to release 1.3's
    make template-cases      # the cases with CTRL.TEMPLATE_OFF set, derived by the model
    make help        # every target

The project needs the `signoff` command, Verilator, OpenROAD with OpenSTA and
OpenROAD-flow-scripts, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in
`$PDK_ROOT`, and the synthesis, layout, equivalence and simulation tools listed
in `tools/README.rst`, which also says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (with the physical plan), interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model, vector generator, register-file cycle model |
| `tb/`, `tests/` | top-level testbench, vector cases, unit harnesses, check inputs that must fail |
| `constraints/` | SDC for the functional and scan shift modes, and the compute clock of each grade |
| `flow/` | floorplan generator, hooks and settings of the layout flow |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `tools/` | everything that names the synthesis, layout, equivalence and simulation tools |
| `runs/` | table of runs, their records and pictures |
