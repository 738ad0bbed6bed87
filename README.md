# Angelfish-ME

Angelfish-ME is the integer motion search block of a conferencing video encoder, in ASAP7 at 1.4 GHz. For each 16x16
macroblock it scores every position of a configured search range in the reference windows that its spatial and
temporal layer allow, and on enhancement layers the 2x upsampled base-layer block, and returns the best candidate of the
16x16 shape and of the four 8x8 shapes. Eight identical hardened engine partitions (`me_engine`), each with eight
256x64 window banks and one 128x64 block buffer, score 12 candidates every 32 cycles each, and the shared top (`me_top`)
broadcasts the fill, dispatches batches by credit, merges the returns and holds the register ring node.

![me_top routed, engines in two rows around the spine](doc/images/me_top_layout.png)

`me_top` routed (run T17, the base revision of release 1.2 in work, with its spare clusters), drawn by `make
doc-images`, which also draws `doc/images/me_engine_layout.png` (S1) and `doc/images/me_top_eco_layout.png` (the pin
revision on T17's base). `doc/images/me_top_ir_vss.png` is the VSS drop map of run T10 at M7, drawn by
`scripts/ir_map.tcl`; the grid is the same in release 1.2, whose top drops 1.48% at most at sign-off (C5; 1.48% in C3).

## State

Release 1.2 is in work on this branch and is not released: the last release is 1.1 (below). Release 1.2 adds spare
cells to both levels and a metal-only change of function of the engine, and fixes the top's hold repair, the final
stage's leaf balance and test-net slew, and the ECO's repairs (specification, sections "Spare cells" and "Metal
revision"; design review, cases 45 to 63). Its state, from `make signoff` on a clean checkout of commit `cbc6789` with
the locked files beside it (run C5), which exited 0 in 248 minutes. Its layouts came out with the figures of runs S1, M1,
T17 and C4. The commits after `cbc6789` change documents and the run names in `signoff/pending` alone:

- `me_engine` with spare cells: `SIGNOFF PASS` (29 checks, the lock included; its figures as recorded in
  `runs/signoff.csv`), runs S1 and C5.
- `me_engine_metal`, the metal revision (`signoff run signoff/me_engine.toml -D variant=metal`): `SIGNOFF PASS`
  (30 checks, frozen against the base's routed engine, no cell added, removed, moved or resized, recorded), runs M1
  and C5.
- `me_top` with spare cells: not signed off. `SIGNOFF OPEN` (28 passed): its predictor inputs miss setup at SS by
  22.9 ps on 14 ends (first attempt in this release), and `runs/signoff.csv` holds release 1.1's figures; both are
  listed in `signoff/pending` with their figures. The block draws 617.46 mW at sign-off, each engine counted with the
  73.87 mW of its own run, against 620 mW.
- `me_top_eco`: not signed off. `SIGNOFF OPEN` (29 passed): setup -9.3 ps at SS on 23 predictor input registers, the
  base's miss kept, with hold +1.6 ps at FF (the flow's final report: -8.9 ps and -0.24 ps), and record, both listed.
  2 cells added (hold buffers), 209 resized and 200 moved, 411 by sign-off's count and 375 by the project's, which
  takes a cell that is both resized and moved once, against a limit of 1,812; no flop added or resized, no clock cell
  changed, and its netlist is proved equal to the base's.
- `me_top_metal` and `me_top_eco_metal`, both top revisions with the changed engine: not signed off. Each is
  `SIGNOFF OPEN` on the slack and record of its top above. `me_top_eco_metal` is frozen against the base's routed
  layout as the pin revision is (frozen 3 of 3, goals 6 of 6, 411 cells disturbed); `me_top_metal`, whose layout is
  the base's own file, freezes nothing. `make check-metal` and `make equiv-metal` pass. Their sign-off variants,
  views and own checks are in `tools/metal.mk`.
- The flat timing check (`make check-own`, `make check-own-eco`, and with the changed engine `make check-own-metal`,
  `make check-own-eco-metal`) misses setup at SS on every top, on output ports above all: -23.0 ps at 10 ends
  (`pred_ready`, eight `result_data` bits and one predictor input register) on the base, -9.9 ps at 19 output ports
  on the ECO, -23.8 and -11.1 ps with the changed engine. Across the hierarchy the core ports' delays stand against an
  engine register, where sign-off takes a top register on the output paths' own branch of the tree, so the outputs
  have 77 to 79 ps less than at sign-off and the inputs 19 ps more (design review, case 63). Each top's miss is listed
  in `signoff/pending` under its own key with its figure; the check then prints every figure and ends `FLAT OPEN`,
  and fails on an unlisted or worse setup miss and on hold, insertion delay or skew, which are met (hold +17.6 to
  +19.3 ps, insertion 373.2 to 481.6 ps, skew 108.3 ps). Every other own check passes, and `make check-own-bad`
  passes on C5's build, the flat check's pending-row cases (`check-flat-timing-rows`) included.
- No release run has been made of release 1.2.

Release 1.2 against release 1.1 (runs S1, M1, T17 against C3):

| figure | release 1.1 | release 1.2 so far |
|---|---|---|
| placed cells of the function, engine / top | 45,548 / 52,236 | 45,376 / 44,787 |
| spare cells, engine / top | 0 / 0 | 472 / 531 (block 4,307) |
| block, function (spares apart) | 416,620 | 407,795 |
| hold buffers, engine / top (top behind engine outputs) | 2,723 / 11,545 (8,964) | 2,582 / 5,042 (2,798) |
| engine power at TT on the workload | 74.12 mW | 73.87 mW, spares 9.2 uW |
| sign-off setup / hold, engine | +14.1 / +9.7 ps | +11.0 / +8.8 ps |
| sign-off setup, top | +3.6 ps | -22.9 ps on the predictor inputs |
| engine clock insertion, skew | 0.190 ns, 15.3 ps | 0.194 ns, 22.3 ps |
| CI | 41 to 44 minutes | steps side by side: 31.0 minutes on a clean clone of cbc6789 with an empty HOME, beside run C5; 21.3 minutes on 1069180 alone |

Release 1.1 is built from the design and flow of commit `12f280f`. Run C3 ran `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit `085a92a`: every level of both revisions passed the sign-off command and every own
check passed but the ECO revision's flat timing (-3.8 ps on `result_valid`). Commit `12f280f` measures the ECO's
allowance for flat timing again; the same checkout, moved to it, rebuilt the ECO revision alone (the engine and the
base are unchanged), recorded its sign-off again, and ran `--release` for each configuration and `make handoff`
(run C3). The commits after it are release 1.2's (above), which change its layouts and sign-off configurations. The
RTL's logic is frozen
(see the specification, section RTL freeze).

- `me_engine` is signed off: `SIGNOFF PASS` in C3, and with `--release` (C3).
- `me_top`, the base revision, is signed off: `SIGNOFF PASS` in C3, and with `--release` (C3).
- `me_top_eco`, the ECO revision, is signed off: `SIGNOFF PASS` in C3, with its frozen table against the base's
  routed layout and its disturbance goals, and with `--release` (C3).

The project's own checks pass for both revisions (C3): four-state reset, scan shift, SLVT share, IR-drop split, flat
timing across the hierarchy, and the ECO's disturbance and equivalence. `signoff/pending` was empty at release 1.1.

Release 1.0 is commit `2592964` (run C2): checking it out and running `make signoff` rebuilds it. For the comparison
below its layouts were rebuilt on this machine from commit `0f92869`, which holds the same layout inputs, with the
same cell counts (481,587) and final reports as C2.

Release 1.1 recovers repair cells and power at their causes (specification, section Cell and power recovery):
repairs aim at table timing with no cures for switching neighbours, the engine's clock clusters are wider and its
hold repair may use the platform's hold cells, memories hang on tree nets within a window, the top is aimed 5 ps
after the engine registers in place of 15 ps, and the top's and the ECO's last repairs run on sign-off's
extraction after fill, where the top's routed leaves are also evened out and each constant load gets a tie cell of
its own. Flow and sign-off now agree within 2.2 ps at each level's worst setup and hold ends. Known weaknesses that
stay open are listed in the design review (cases 34 to 44): among them, the top still holds 11,545 hold buffers
(8,964 behind engine outputs, whose cause is not known), the top's leaf balance is made once and not timed again,
the ECO resizes 14 registers and repairs hold at a margin just under 0, and the block's power is 0.34 mW under its
target.

The figures below name their runs; each run has its record in `runs/`.

## Targets and measured results

Release 1.1 (run C3 unless named):

| target (specification) | limit | base revision | ECO revision | state |
|---|---|---|---|---|
| core clock at SS, engine | 714 ps, hold at FF | sign-off setup +14.1 ps (SS), hold +9.7 ps (FF) | same engine | met |
| core clock at SS, top, routed | 714 ps, hold at FF | sign-off setup +3.6 ps (SS), hold +2.0 ps (FF) | sign-off setup +5.1 ps (SS), hold +1.7 ps (FF) | met |
| fill input budget | 45% base, 52% ECO | met at sign-off | met at sign-off and in flat timing | met |
| result budget and edge | 45% north base, 50% east ECO | met | east edge, M4, met at sign-off and in flat timing | met |
| throughput | 96 candidates in 32 cycles | 96.00, and the workload run fails below 99% of it | same RTL | met |
| last window read to `result_valid` | 14 cycles | 8 in the engine plus at most 6 at the top, held by assertions in every bench run | unchanged | met |
| clock insertion delay across the hierarchy | 650 ps | 381.9 to 487.8 ps at SS with derates (flat script on sign-off's parasitics) | 381.9 to 487.8 ps | met |
| clock skew across the hierarchy, every sink | 120 ps | 105.9 ps over all sinks, memories included; 103.4 ps over the flip-flops alone | 105.9 ps | met |
| flat setup and hold across the hierarchy | no negative slack | setup +18.6 ps, hold +7.3 ps | setup +18.2 ps, hold +6.6 ps | met |
| static IR drop | 0.6% engine, 1.9% top | engine 0.34%, top 1.48%, sum 1.82% | the base's grid: top 1.48%, sum 1.82% | met |
| SLVT share | 28% of cells | 13.14% of 416,620 cells | 13.14% of 416,620 cells | met |
| placed cells of the block (release 1.1) | 420,000 | 416,620: 8 x 45,548 + 52,236 (goals 45,600 and 55,200 at sign-off) | 416,620 | met |
| power, typical corner, bench workload (release 1.1) | 620 mW | 619.66 mW, 592.92 mW of it in the engines; memory power from typical views, an estimate | 619.66 mW | met |
| ECO disturbance | 4% of the top's instances (2,089 of 52,236), no new flop, no changed clock cell | | 113 resized (14 of them flops, in size or threshold voltage), 196 moved, none added: 307 cells, 0.59% of 52,236 (sign-off's count, which takes a cell that is resized and moved twice: 309); no flop added; 0 of 433 clock cells changed | met |
| ECO equivalence | the ECO netlist equals the base's | | proved register by register, engines compared at their pins | met |
| engine outline | 2:1 at 62% starting utilization, die at most 21,404 um2 | die 206.442 x 103.680 um, 21,404 um2 | same | met |
| top outline | 4:1, channels at most 12 um, die at most 269,860 um2 | die 1038.960 x 259.740 um, 269,860 um2, channels 10.422 um | same | met |
| scan | under 1,000 flops an engine chain, 4,000 a top chain | 12 engine chains of at most 893, 33 top chains of at most 2,937, every chain shifted; the 8 reset synchronizer flops have no scan twin | same | met |
| testbench, coverage | all runs pass | 10 of 10 runs; lines 99.7%, branches 99.2% at the top | same RTL | met |
| mutants | sign-off's bars | top 96.7% (control 85.0%), engine 96.7% (90.0%); the survivors and the arguments for them are in record B3 | same RTL | met |
| synthesized cells | ceilings of 70,000 (engine) and 60,000 (top), at 1.5 times | 38,664 per engine and 29,476 at the top | same | met |

Release 1.1 against release 1.0 (base revisions; release 1.0 from C2 and its rebuilt layouts, release 1.1 from C3;
cells by `make cell-classes`, power by sign-off's power check):

| figure | release 1.0 | release 1.1 |
|---|---|---|
| placed cells, block | 481,587 | 416,620 |
| placed cells, engine / top | 51,685 / 68,107 | 45,548 / 52,236 |
| setup repair cells, engine / top | 5,175 / 16,239 | 3,395 / 8,957 |
| electrical repair cells, engine / top | 155 / 14,150 | 16 / 1,646 |
| clock tree cells, engine / top | 706 / 430 | 679 / 382 |
| hold buffers, engine / top | 7,191 / 9,385 | 2,723 / 11,545 |
| engine hold buffers: from inputs, into memories, scan links, behind clock gates, other | 392, 3,113, 3,198, 462, 26 | 166, 812, 1,741, 4, 0 |
| top hold buffers: from inputs, from engine outputs, into engines, scan links, other | 2,381, 6,782, 6, 212, 4 | 2,378, 8,964, 1, 195, 7 |
| power of the block | 627.6 mW | 619.7 mW |
| engine power: clock, sequential, combinational, macros, leakage | 75.01 mW: 4.13, 6.92, 7.13, 56.83, 1.31 | 74.12 mW: 4.32, 7.07, 5.89, 56.83, 1.23 |
| top's own cells: clock, sequential, combinational, leakage | 27.57 mW: 7.29, 14.07, 6.21, 0.16 | 26.74 mW: 6.95, 14.70, 5.09, 0.17 |
| sign-off setup / hold, engine | +26.2 / +10.3 ps | +14.1 / +9.7 ps |
| sign-off setup / hold, top | +7.9 / +1.2 ps | +3.6 / +2.0 ps |
| flat setup / hold | +6.0 / +18.9 ps | +18.6 / +7.3 ps |
| flat skew, every sink; insertion | 110.4 ps; 352.5 to 463.0 ps | 105.9 ps; 381.9 to 487.8 ps |
| SLVT share, block (engine / top) | 23.73% (24.53% / 18.86%) | 13.14% (12.10% / 20.38%) |
| static drop, engine / top | 0.30% / 1.50% | 0.34% / 1.48% |

The setup slack that the engine gave back (from +26.2 to +14.1 ps) is what its recovered hold buffers and repair cells
had added. The top's hold buffers behind engine outputs rose, and their cause is open (design review, case 38). The
top's SLVT share rose too, from the threshold swaps of its last setup repair (4,465 cells, run T15); its leakage is
0.17 mW against 0.16 mW. No cell was moved off SLVT by slack in this release beyond what the table aim gave the
engine (24.53% to 12.10%, leakage 1.31 to 1.23 mW).

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the specification: units, pipeline, memories and port schedule, floorplans and clock trees, RTL freeze |
| `doc/interface.rst` | ports, beat formats, registers, results, resets and the outcome where requests meet |
| `doc/design_review.rst` | the review cases, their fixes and the tests that cover them |
| `doc/integration.rst` | what chip integration needs of both revisions: views, pins, clocks, resets, test, power |
| `runs/README.rst` | the table of runs and a record of each run that decided something |
| `tools/README.rst` | the synthesis, layout, simulation and equivalence tools, their versions and the step each runs |

## Building and testing

The tools are those installed on the ASAP7 implementation machine: the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD and KLayout for pictures and the GDS merge, Verilator, ImageMagick for the
README's pictures, and the sign-off command `signoff`, which judges every level and is required. Builds go to `build/`.

| command | what it does |
|---|---|
| `make test` | the CI check: sign-off's lock, design and bench checks at both levels (with coverage and mutants at the top), both levels through detailed routing, the early sign-off of each placed level, the floorplan and scan check, the slack and router checks against `signoff/pending`, equivalence of the last netlist with the RTL, and the metal revision's stage, its check and its proof; independent steps run side by side, each on its own share of the cores |
| `make place-engine`, `make final-top` | one level through a stage; every stage saves its database under `build/LEVEL/` and reruns only when the content of its inputs changes |
| `make signoff` | every level of every revision from a clean checkout to GDS, then the sign-off command on `me_engine`, `me_top` and `me_top_eco` and on the variant `metal` of each (`-D variant=metal`), and the project's own scripts (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`). The command takes `--release` only in a run without `--record`: release runs go one configuration at a time, as `make signoff-top SIGNOFF_FLAGS="--release --out build/signoff/me_top.release"` (`signoff-engine`, `signoff-eco`, `signoff-metal-engine`, `signoff-metal-top`, `signoff-metal-eco` likewise) |
| `make metal-engine`, `make check-metal`, `make equiv-metal` | the metal revision of the engine: the change in `eco/metal` made on the base's routed engine with spare cells, wires and vias alone, what it touched against the base (cells, nets, layers, spares used, boundary and clock wires, timing views at every corner), and its proof against its reference netlist |
| `make check-own-metal`, `make check-own-eco-metal` | the project's own scripts on both top revisions with the changed engine |
| `make crosstalk` | both routed levels timed with the layout tool's term for switching neighbours, by class of path, as an analysis beside sign-off |
| `make check-own`, `make check-own-eco`, `make check-own-bad` | the project's own scripts (four-state reset check, scan shift, SLVT share, IR-drop split, flat timing), on the base and on the ECO revision, and each of them on a bad input, where it must fail, with the cases of the flat check's rows in `signoff/pending` (`check-flat-timing-rows`) |
| `make handoff` | the hand-off views of both levels, of the ECO revision and of the metal revision (the changed engine, and both tops with it): GDS, LEF abstract, Liberty per corner, netlist, SPEF and SDC |
| `make eco-top` | the ECO revision: the scripted stage in `eco/` on the base's routed top, its stream and its timing in each mode |
| `make cell-classes` | placed cells of both levels by class, spare cells apart, and hold buffers by the path that they repair, from the routed DEFs, the farthest register from a spare cluster, and the block's total |

`.ci/run` installs what the project uses and runs `make test`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `me_pkg.sv` holds `CANDIDATE_COLUMNS` and the shared types |
| `model/` | the bit-exact reference model |
| `tb/` | the top-level testbench, the four-state reset bench and the simulation models of the two SRAM macros |
| `constraints/` | SDC of each level by mode, and of the ECO revision |
| `eco/` | the ECO revision's scripted stage on the base's routed top; in `eco/metal/`, the metal revision's stage on the routed engine and its patches of the RTL, the reference model and the testbench |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts of each level |
| `tools/` | everything specific to the team's tools |
| `scripts/` | the floorplan check, pictures and the GDS merge |
| `checks/` | the project's own checks beside the sign-off command |
| `signoff/` | sign-off configurations, the specification's limits and the pending list; in `signoff/variants/`, what each configuration's base and metal variant read |
| `designs/` | the engine's design description for sign-off |
| `runs/` | run table, records and `signoff.csv`, the figures that the sign-off command holds later runs to |
