# HAKONE-HOG

HAKONE-HOG is the pedestrian and cyclist detector of an automotive camera SoC.
It takes 8x8-pixel cell histograms of a VGA image pyramid at octave levels,
builds two intermediate scales per octave, normalizes 2x2-cell blocks and
scores every 48x96-pixel window against two linear templates, at 30 frames a
second. This repository holds the block `hog`, hardened flat in IHP SG13G2 with
seven 512x64 SRAMs, from RTL to layout. The main layout is signed off at two
speed grades, as `hog` with the compute clock at 120 MHz and as `hog_135` at
135 MHz. A compact layout of the same netlist, 13% smaller, is signed off as
`hog_compact` at 120 MHz.

![routed layout](runs/img/hog_routed.png)

## Targets and results

Release 1.6 (commit `ff53a14`, runs R13 and R14, records in `runs/`) is **signed off** in all three configurations:
`make release` from a clean clone at that commit, beside the locked limits, gave SIGNOFF PASS for `hog`, `hog_135`
and `hog_compact` under the release bars, 30 checks each with the record among them, in 40 minutes
(`runs/release_1_6.rst`). It mends the AHB slave's handling of both resets released together and of `hresetn` with
a transfer queued, and the register file at six columns, and lays both layouts out again (`runs/r13_reset_release.rst`).
The figures below are those of the record run at `175c448`, which the release repeated. Figures of the sign-off
command unless a make target is named.

| Target | Limit | `hog` (120 MHz) | `hog_135` (135 MHz) | `hog_compact` (120 MHz) |
|---|---|---|---|---|
| Setup of `clk`, slow corner with 5% OCV and uncertainty | +0.40 ns at 120 MHz, +0.10 ns at 135 MHz | +1.123 ns | +0.280 ns | +0.958 ns |
| Hold, fast corner, both modes | 0 ns | +0.064 ns | +0.064 ns | +0.038 ns |
| Register file read ports, one cycle, per port at both corners | +1.0 ns at 120 MHz, +0.25 ns at 135 MHz | +1.965 to +2.031 ns setup, +0.421 ns hold (`make rf-ports`) | +1.067 to +1.133 ns setup, +0.421 ns hold | +1.795 to +1.824 ns setup, +0.447 ns hold (`make rf-ports LAYOUT=compact`) |
| Power on the workload, typical corner | 31.0 mW at 120 MHz, 34.9 mW at 135 MHz | 30.362 mW | 34.049 mW | 30.619 mW |
| I/O budgets (3.3, 4.2, 5.5 and 4.5 ns) | met at both corners | every port (`ports.txt` of the grade's hand-off) | every port | every port |
| Frame of the VGA pyramid (octaves 0 to 2) | at most 4,000,000 cycles | 3,700,793 cycles | the same | the same |
| Cycles per window, steady state | 440 to 445 at four columns | 443 | 443 | 443 |
| Clock spread of the `clk` registers, slow corner | 0.3 ns (`make report-cts`) | 0.291 ns, 1.642 ns insertion | the same tree | 0.256 ns, 2.022 ns insertion |
| SRAM clock lead over its read registers, slow corner | at least 0.3 ns by the flow | 0.398 to 0.501 ns | the same | 0.305 to 0.551 ns |
| Register file clock-gate share | at least 95% | 99.8% (`make gate-share`) | the same | the same netlist |
| Cells | about 30,000 | 29,944 logic cells, 40,971 placed with 1,012 spares | the same | the same netlist, 43,120 placed with 1,012 spares |
| Die area | at most 3,301,000 um2; 2,870,000 um2 for the derivative | 3,300,992 um2 | the same | 2,868,098 um2 |
| Outline | 1.25:1; 52% starting utilization, the derivative's own 60% | 2,030.88 x 1,625.40 um, 54.7% routed | the same | 1,892.16 x 1,515.78 um, 60.0% starting, 63.8% routed |
| Keep-out, pin edges, signal layers Metal1 to Metal5 | as the specification | held (`make check-floorplan`, `make check-handoff`) | the same | held |
| Scan chains | four, balanced | 1,527 to 1,532 flops, shift simulation passes | the same | 1,527 to 1,532 flops, shift simulation passes |
| Static IR drop | at most 3% per rail | 0.14% | 0.16% | 0.20% |
| Mutants, coverage | 26 of 30 and 14 of 20 caught; 90% lines and branches | 27 of 30, 19 of 20; 99.7% and 99.2% | 26 of 30, 18 of 20 | 27 of 30, 19 of 20; 99.7% and 99.2% |
| DRC (kit deck, no waiver), LVS | clean | clean; extra rules not run, density fails without fill (open) | the same layout | clean; extra rules not run, density fails without fill (open) |

## Releases

| Release | Commit | What it changed | Record |
|---|---|---|---|
| 1.6 | `ff53a14` | the reset release of both domains, `hresetn` with a transfer queued, six columns at the stated rate; both layouts laid out again | `runs/release_1_6.rst` |
| 1.5 | `89a4514` | a compact layout of the same netlist, `hog_compact`, 13% smaller, beside the main layout | `runs/release_1_5.rst` |
| 1.4 | `c6cd372` | new base layout with `CTRL.TEMPLATE_OFF` in the RTL, signed off at 120 and 135 MHz | `runs/release_1_4.rst` |
| 1.3 | `6e42784` | spare cells, and `CTRL.TEMPLATE_OFF` made in metal on them | `runs/release_1_3.rst` |
| 1.2 | `25784ca` | clock gates on the register groups, 35.5 to 26.1 mW | `runs/release_1_2.rst` |
| 1.1 | `6077c75` | band B placed by the data flow, register file between the columns | `runs/release_1_1.rst` |
| 1.0 | `7a06142` | first signed-off layout | `runs/release_1_0.rst` |

### Rebuilding an earlier release

The sign-off command compares a checkout with the locked files in the lock
folder beside it (`signoff help project`). An earlier release's locked files
differ from today's, so a rebuild takes that commit's own copies. In an empty
folder, with `LOCK` set to the lock folder that the command reads for a
checkout named `hog` there:

    git clone <this repository> hog && cd hog && git checkout $COMMIT
    mkdir -p "$LOCK"
    git archive $COMMIT $FILES tests/cases/oct0_short tests/cases/oct1_short tests/cases/oct2_oct1 \
      tests/cases/oct2_pair tests/cases/oct2_single tests/cases/rows_bad tests/cases/vga tests/cases/vga_thresh \
      | tar -x -C "$LOCK"
    signoff lock      # LOCK PASS: 35 files
    make release

| Release | `COMMIT` | `FILES` | Tried once | Record |
|---|---|---|---|---|
| 1.4 | `c6cd372` | `tb/hog_tb.sv signoff/hog.limits.toml signoff/hog_135.limits.toml` | SIGNOFF PASS for `hog` and `hog_135` | `runs/release_1_4_rebuild.rst` |
| 1.3 | `6e42784` | `tb/hog_tb.sv signoff/hog.limits.toml signoff/hog_eco.limits.toml` | SIGNOFF PASS for `hog` and `hog_eco` | `runs/release_1_3_rebuild.rst` |

Each was tried once in a folder of its own, with a fresh clone and an empty
build folder. Release 1.5 takes today's locked files, which have not changed
since; its rebuild was not tried.

Release 1.3's metal-only change is kept in `eco/release_1_3/`, with its routing
script in `tools/release_1_3/`: the RTL, model and bench patches, the change
script and its sign-off configuration. They run at `6e42784` only, outside the
build and CI.

## State

Closed: the specification with the plan of each grade and of the compact derivative, the interface document, the
review table (`doc/design_review.rst`), the reference model and its cases, the RTL at four columns (five and six
columns offered, each at 1,771 cycles a group in the engine harness), the reset release of both domains together and
`hresetn` with a transfer queued (control harness runs `reset_release` and `hreset_queued`), the testbench,
mutants and coverage, the four-state check, constraints by mode for each grade, and the flow from synthesis to GDS
with scan chains, spare cells, clock trees, routing and a repair on the routed layout's corner timing, for both
layouts. `make signoff` builds both layouts side by side from a clean checkout, runs the project's checks on each at
its grades and the sign-off command on `hog`, `hog_135` and `hog_compact`. `make handoff` writes one set of views
per layout (`LAYOUT=compact` for the derivative) and each grade's SDC and port reports.

Open, with figures in the run records:

- The kit's extra DRC rules are not run, as in every release, and the density rules fail without fill (`make
  density`, run R13g: Activ 27.3% and Metal1 to Metal5 13.5% to 25.0% against 35%). The block is delivered
  unfilled, and the integration notes give the chip's fill these figures. The derivative reads 2 to 3 points more on
  each layer (run R14g: Activ 29.4%, Metal1 to Metal5 16.1% to 27.7%).
- The read multiplexers had cells driving over 40 fF on R11; this was not measured again.
- At 135 MHz the locked bench leaves two more mutants than at 120 MHz (26 of 30 and 18 of 20, above the bars):
  the resampler's fetch group without reset, and the drain's clear of its channel count. The front harness's runs
  `cell_reset` and `cell_clear` catch both (`make resampler-bad`, `tb/README.rst`); the locked bench stays as it is,
  so sign-off's count at 135 MHz does not change.
- The first global route overflows by 40,011 tracks in the main layout and 48,781 in the derivative, above release
  1.5's 30,717 and 33,238 and release 1.1's 28,785, and the routed wire is 6% longer than in release 1.5. The
  netlist changed by a few dozen cells, but both placements came out less tidy: band B and the bank stacks hold most
  of the first pass's overflow (`runs/r13_reset_release.rst`). The router clears both, and every target holds, with
  the derivative's power 0.38 mW under its bar.
- The derivative's routed repair keeps 0.12 ns of hold in hand for bank 5's data pins, which its timing without
  the 5% derates misjudges by 0.06 ns. That pads other short paths too: 2,218 hold cells against the main layout's
  331. A repair that times hold with sign-off's derates would need fewer.
- A weight write that `rst_n` cuts may end with ERROR and still have written its word (review case J6-2); the
  interface document says so, and the weight memory is undefined after `rst_n`.

The block is flat, so the check of flat timing across a hierarchy does not apply.

## Use

    make test        # what CI runs (.ci/run): model, bench and mutants, unit harnesses, four-state check, flow to detailed placement
    make units       # the unit harnesses alone (make units-bad and make activity-bad run them on broken RTL copies)
    make signoff     # both layouts to GDS, their checks, hand-off views and the sign-off command on all three configurations
    make release     # make signoff under the release bars, its figures compared with runs/signoff.csv
    make handoff     # GDS, LEF, Liberty, netlist, DEF, SPEF, stand-alone SDC and port reports of the final layout
    make eco LAYOUT=compact  # the compact layout alone, in build/flow_compact; LAYOUT=compact works for every layout target
    make congestion-regions CONGESTION_ODB=... # a first global route's overflow, wire and nets by floorplan region
    make equivalence-release RELEASE=89a4514 RELEASE_PATCH= # the RTL proved equal to an earlier release's RTL
    make report-groups GROUPS_ODB=... # worst setup path of each endpoint group (GRADE=120 or 135)
    make rf-ports GRADE=120  # read ports against a grade's targets (135 by default, 120 with LAYOUT=compact)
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
| `eco/` | release 1.3's metal-only change, kept for its commit |
