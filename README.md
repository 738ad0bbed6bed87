# Angelfish-ME

Angelfish-ME is the integer motion search block of a conferencing video encoder, in ASAP7 at 1.4 GHz. For each 16x16
macroblock it scores every position of a configured search range in the reference windows that its spatial and
temporal layer allow, and on enhancement layers the 2x upsampled base-layer block, and returns the best candidate of the
16x16 shape and of the four 8x8 shapes. Eight identical hardened engine partitions (`me_engine`), each with eight
256x64 window banks and one 128x64 block buffer, score 12 candidates every 32 cycles each, and the shared top (`me_top`)
broadcasts the fill, dispatches batches by credit, merges the returns and holds the register ring node.

![me_top routed, engines in two rows around the spine](doc/images/me_top_layout.png)

`me_top` routed (run T8), drawn by `make doc-images`, which also draws `doc/images/me_engine_layout.png`.

## State

The RTL is frozen (see the specification, section RTL freeze). The engine is signed off: its whole sign-off run ends
`SIGNOFF PASS` (E4). The block is **not signed off**: the top's whole sign-off (T9) passes every check but power and
IR drop, which the sign-off command cannot take for memories inside the engines and which stand as `tool:` rows in
`signoff/pending`, and the project's flat timing and IR-drop split scripts fail. The top's figures come from the
layout of commit `3f28275` (T9), the engine's from commit `0238ec7` (E4), and each run has its record in `runs/`.

## Targets and measured results

| target (specification) | limit | measured | state |
|---|---|---|---|
| core clock at SS, engine | 714 ps | sign-off setup +23.0 ps (SS), hold +13.2 ps (FF), every check passed (E4) | signed off |
| core clock at SS, top, placed | WNS no worse than -36 ps | 0.0 ps, worst endpoint +22.4 ps (T8, flow) | met |
| core clock at SS, top, routed | 714 ps | sign-off setup +6.5 ps (SS), hold +1.8 ps (FF), in both modes; DRC, LVS, bench at gate level and equivalence pass (T9) | met |
| predictor input budget | 65% outside, 250 ps inside | every predictor input meets setup and hold at sign-off, the worst of the top's paths (T9); missed by 15.4 ps in T7 | met |
| throughput | 96 candidates in 32 cycles | 96.00 at 56 batches a macroblock (B2, and the sign-off bench of E4 and T8) | met |
| row change cost | measured, no limit | 482 cycles (E4) | recorded |
| last window read to `result_valid` | 14 cycles | 8 in the engine plus at most 6 at the top, held by assertions in every bench run | met |
| clock insertion delay across the hierarchy | 650 ps | 321.4 to 466.7 ps at SS with derates (T9, flat script) | met |
| clock skew across the hierarchy | 120 ps | 145.3 ps over all clock pins, since the memories lead by design; 100.6 ps over the flip-flops alone (T9, flat script) | open |
| SLVT share | 28% of cells | 19.24% of 482,473 cells (T9) | met |
| engine outline | 2:1 at 62% starting utilization | die 206.442 x 103.680 um, 68.4% after routing (E4) | met |
| top outline | 4:1, channels at most 12 um | die 1038.960 x 259.740 um, channels 10.422 um | met |
| static IR drop | 0.8% engine, 1.7% top | engine 0.35% (E4); top not measured, see `signoff/pending` | open |
| scan | under 1,000 flops an engine chain, 4,000 a top chain | 12 engine chains of at most 893; 33 top chains of at most 2,937; every chain shifted; the 8 flops of the reset synchronizers, which clear asynchronously, have no scan twin (T9) | met |
| testbench, coverage | all runs pass | 10 of 10 runs on RTL and on the synthesized top; lines 99.7%, branches 99.2% at the top (T9) | met |
| mutants | sign-off's bars | top 90.0% (control 85.0%), engine 93.3% (90.0%); the survivors are listed in the records (T9, E4) | met |
| cells, as planned | 35,000 per engine, 30,000 at the top | 38,664 per engine and 29,434 at the top synthesized; 51,813 and 67,969 placed after routing (E4, T9) | engine over the plan |

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the specification: units, pipeline, memories and port schedule, floorplans and clock trees, RTL freeze |
| `doc/interface.rst` | ports, beat formats, registers, results, resets and the outcome where requests meet |
| `doc/design_review.rst` | the review cases, their fixes and the tests that cover them |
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
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on each level and the project's own scripts |
| `make check-own`, `make check-own-bad` | the project's own scripts (four-state reset check, scan shift, SLVT share, IR-drop split, flat timing), and each of them on a bad input, where it must fail |
| `make handoff` | the hand-off views of both levels: GDS, LEF abstract, Liberty per corner, netlist, SPEF and SDC |

`.ci/run` installs what the project uses and runs `make test`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `me_pkg.sv` holds `CANDIDATE_COLUMNS` and the shared types |
| `model/` | the bit-exact reference model |
| `tb/` | the top-level testbench, the four-state reset bench and the simulation models of the two SRAM macros |
| `constraints/` | SDC of each level by mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts of each level |
| `tools/` | everything specific to the team's tools |
| `scripts/` | the floorplan check, pictures and the GDS merge |
| `checks/` | the project's own checks beside the sign-off command |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | the engine's design description for sign-off |
| `runs/` | run table, records and `signoff.csv`, the figures that the sign-off command holds later runs to |
