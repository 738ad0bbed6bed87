# Angelfish-ME

Angelfish-ME is the integer motion search block of a conferencing video encoder, in ASAP7 at 1.4 GHz. For each 16x16
macroblock it scores every position of a configured search range in the reference windows that its spatial and
temporal layer allow, and on enhancement layers the 2x upsampled base-layer block, and returns the best candidate of the
16x16 shape and of the four 8x8 shapes. Eight identical hardened engine partitions (`me_engine`), each with eight
256x64 window banks and one 128x64 block buffer, score 12 candidates every 32 cycles each, and the shared top (`me_top`)
broadcasts the fill, dispatches batches by credit, merges the returns and holds the register ring node.

![me_top routed, engines in two rows around the spine](doc/images/me_top_layout.png)

`me_top` routed (run T12, the base revision of release 1.0), drawn by `make doc-images`, which also draws
`doc/images/me_engine_layout.png` (E5) and `doc/images/me_top_eco_layout.png` (the ECO revision of C2).
`doc/images/me_top_ir_vss.png` is the VSS drop map of run T10 at M7, drawn by `scripts/ir_map.tcl`; the grid and
the drops are the same in T12 and C2.

## State

Release 1.0 is built from the design and flow of commit `2592964`, on which run C2 ran `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout. The same checkout, moved to commit `e8e9725` (the IR-split check's
fix, below) on the same build, then ran `--release` for each configuration and `make handoff` (run C2). The commits
after `2592964` change no input of any layout or sign-off configuration: they fix the IR-split check, which matched
a report to its level by the design's top module and so failed on the ECO revision, add the resized flops to the
disturbance check's report, and add records, figures, pictures, documents and a pending row of the project's own CI
slack check. The RTL is frozen (see the specification, section RTL freeze).

- `me_engine` is signed off: `SIGNOFF PASS` in C2, and with `--release` (C2).
- `me_top`, the base revision, is signed off: `SIGNOFF PASS` in C2, and with `--release` (C2).
- `me_top_eco`, the ECO revision, is signed off: `SIGNOFF PASS` in X3 (its layout of C2 passed `--release` too), with
  its frozen table against the base's routed layout and its disturbance goals.

The project's own checks pass for both revisions (C2): four-state reset, scan shift, SLVT share, IR-drop split, flat
timing across the hierarchy, and the ECO's disturbance and equivalence.

Since release 1.0 the top's and the ECO's final stages extract their parasitics as sign-off does (record T13), so
the layout flow's own reading of the routed top, which the CI check reads, is sign-off's: +8.3 ps setup at SS and
+0.6 ps hold at FF on the unchanged base layout, and `signoff/pending` is empty. The ECO reads the base through that
extraction, so its layout changed, and it was signed off again (record X3).

Release 1.1, the recovery of repair cells and power, is planned in the specification (section Cell and power
recovery) and has not landed: no trial top on the recovered engine has closed, so the flow of release 1.0 stays in
place and its layouts are the signed-off ones. The best trial (records E7 and T14, flow kept as
`tools/trials/recovery.patch`) would place 416,541 cells in the block (eight engines of 45,548 and a top of 52,157)
against the target of 420,000 and release 1.0's 481,587, at about 619.5 mW against 620 mW and release 1.0's
627.6 mW (measured on a trial top with 564 fewer cells); the engine alone passes sign-off's slack, clock and power
checks (+14.1 ps setup, +9.7 ps hold, 74.12 mW). The top misses hold by 0.4 ps on two predictor inputs (setup
+3.0 ps at SS, flow's final report): sign-off's extraction reads its routed clock tree later in the east than in
the west, which the layout tool's own extraction does not see, and the balance on sign-off's extraction after fill
has not quite closed the predictor inputs' window. The placed-cell and power goals are not yet in the sign-off configurations, since the layouts
of release 1.0 would fail them.

The figures below name their runs; each run has its record in `runs/`.

## Targets and measured results

| target (specification) | limit | base revision | ECO revision | state |
|---|---|---|---|---|
| core clock at SS, engine | 714 ps | sign-off setup +26.2 ps (SS), hold +10.3 ps (FF), every check passed (C2, E5) | same engine | signed off |
| core clock at SS, top, routed | 714 ps, hold at FF | sign-off setup +7.9 ps (SS), hold +1.2 ps (FF) (C2) | sign-off setup +7.4 ps, hold +1.8 ps (X3) | met |
| fill input budget | 45% base, 52% ECO | met at sign-off (C2) | met at sign-off and in flat timing (X3) | met |
| result budget and edge | 45% north base, 50% east ECO | met (C2) | east edge, M4, met at sign-off and in flat timing (X3) | met |
| throughput | 96 candidates in 32 cycles | 96.00, and the workload run fails below 99% of it (C2) | same RTL | met |
| last window read to `result_valid` | 14 cycles | 8 in the engine plus at most 6 at the top, held by assertions in every bench run | unchanged | met |
| clock insertion delay across the hierarchy | 650 ps | 352.5 to 463.0 ps at SS with derates (C2, flat script on sign-off's parasitics) | 352.5 to 463.0 ps (X3) | met |
| clock skew across the hierarchy, every sink | 120 ps | 110.4 ps over all sinks, memories included; 96.3 ps over the flip-flops alone (C2, flat script) | 110.5 ps (X3) | met |
| flat setup and hold across the hierarchy | no negative slack | setup +6.0 ps, hold +18.9 ps (C2) | setup +2.4 ps, hold +20.6 ps (X3) | met |
| static IR drop | 0.6% engine, 1.9% top | engine 0.30%; top 1.43% VDD, 1.50% VSS; sum 1.80% (C2) | the base's grid: top 1.50% at most; sum 1.80% (X3) | met |
| SLVT share | 28% of cells | 23.73% of 481,587 cells (C2) | 23.74% of 481,611 cells (X3) | met |
| ECO disturbance | 4% of the top's instances, no new flop, no changed clock cell | | 24 added, 405 resized (104 of them flops, in size or threshold voltage), 224 moved: 613 cells, 0.90% of 68,107 (sign-off's count, which takes a cell that is resized and moved twice: 653); no flop added; 0 of 432 clock cells changed (X3) | met |
| ECO equivalence | the ECO netlist equals the base's | | proved register by register, engines compared at their pins (X3) | met |
| engine outline | 2:1 at 62% starting utilization, die at most 21,404 um2 | die 206.442 x 103.680 um, 21,404 um2 | same | met |
| top outline | 4:1, channels at most 12 um, die at most 269,860 um2 | die 1038.960 x 259.740 um, 269,860 um2, channels 10.422 um | same | met |
| scan | under 1,000 flops an engine chain, 4,000 a top chain | 12 engine chains of at most 893, 33 top chains of at most 2,937, every chain shifted; the 8 reset synchronizer flops have no scan twin (C2) | same (C2) | met |
| testbench, coverage | all runs pass | 10 of 10 runs; lines 99.7%, branches 99.2% at the top (C2) | same RTL | met |
| mutants | sign-off's bars | top 96.7% (control 85.0%), engine 96.7% (90.0%); the survivors and the arguments for them are in record B3 | same RTL | met |
| power, typical corner, bench workload | | 627.6 mW, 600.1 mW of it in the engines; memory power from typical views, an estimate (C2) | 627.7 mW (X3) | |
| cells | ceilings of 70,000 (engine) and 60,000 (top) synthesized, at 1.5 times | 38,664 per engine and 30,138 at the top synthesized; 51,685 and 68,107 placed (C2) | 68,131 placed (X3) | met |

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
| `make test` | the CI check: sign-off's lock, design and bench checks at both levels (with coverage and mutants at the top), both levels through detailed routing, the early sign-off of each placed level, the floorplan and scan check, the slack and router checks against `signoff/pending`, and equivalence of the last netlist with the RTL |
| `make place-engine`, `make final-top` | one level through a stage; every stage saves its database under `build/LEVEL/` and reruns only when the content of its inputs changes |
| `make signoff` | every level of both revisions from a clean checkout to GDS, then the sign-off command on `me_engine`, `me_top` and `me_top_eco` and the project's own scripts (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`). The command takes `--release` only in a run without `--record`: release runs go one configuration at a time, as `make signoff-top SIGNOFF_FLAGS="--release --out build/signoff/me_top.release"` (`signoff-engine`, `signoff-eco` likewise) |
| `make check-own`, `make check-own-eco`, `make check-own-bad` | the project's own scripts (four-state reset check, scan shift, SLVT share, IR-drop split, flat timing), on the base and on the ECO revision, and each of them on a bad input, where it must fail |
| `make handoff` | the hand-off views of both levels and of the ECO revision: GDS, LEF abstract, Liberty per corner, netlist, SPEF and SDC |
| `make eco-top` | the ECO revision: the scripted stage in `eco/` on the base's routed top, its stream and its timing in each mode |

`.ci/run` installs what the project uses and runs `make test`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `me_pkg.sv` holds `CANDIDATE_COLUMNS` and the shared types |
| `model/` | the bit-exact reference model |
| `tb/` | the top-level testbench, the four-state reset bench and the simulation models of the two SRAM macros |
| `constraints/` | SDC of each level by mode, and of the ECO revision |
| `eco/` | the ECO revision's scripted stage on the base's routed top |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts of each level |
| `tools/` | everything specific to the team's tools |
| `scripts/` | the floorplan check, pictures and the GDS merge |
| `checks/` | the project's own checks beside the sign-off command |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | the engine's design description for sign-off |
| `runs/` | run table, records and `signoff.csv`, the figures that the sign-off command holds later runs to |
