# Angelfish-ME

Angelfish-ME is the integer motion search block of a conferencing video encoder, in ASAP7 at 1.4 GHz. For each 16x16
macroblock it scores every position of a configured search range in the reference windows that its spatial and
temporal layer allow, and on enhancement layers the 2x upsampled base-layer block, and returns the best candidate of the
16x16 shape and of the four 8x8 shapes. Eight identical hardened engine partitions (`me_engine`), each with eight
256x64 window banks and one 128x64 block buffer, score 12 candidates every 32 cycles each, and the shared top (`me_top`)
broadcasts the fill, dispatches batches by credit, merges the returns and holds the register ring node.

![me_top placed, engines in two rows around the spine](doc/images/me_top_layout.png)

`me_top` after placement (run T2), drawn by `make images-top`.

## Targets and measured results

Each figure names the run that gave it, and `runs/` holds the record of each run.

| target (specification) | limit | measured | state |
|---|---|---|---|
| core clock at SS, engine | 714 ps | setup +2.7 ps, hold +17.4 ps (SS) and +7.8 ps (FF) after routing (E3) | met in the flow; sign-off pending |
| core clock at SS, top | 714 ps | setup -137.5 ps at placement, -269.6 ps after routing; hold +5.1 ps at FF (T3) | open |
| throughput | 96 candidates in 32 cycles | 96.00 at 56 batches a macroblock (B2) | met |
| row change cost | measured, no limit | 482 cycles (B2) | recorded |
| last window read to `result_valid` | 14 cycles | 8 in the engine plus at most 6 at the top, held by assertions (B2) | met |
| clock insertion delay across the hierarchy | 650 ps | engine 208 to 230 ps at SS (E3), through the top 339 to 447 ps to the engine registers and 425 to 449 ps to the top's own (T3); flat script not yet run | open |
| clock skew across the hierarchy | 120 ps | engine spread 21.7 ps (E3), 12.9 ps between engine pins, 107 ps over the engine registers through the top (T3); flat script not yet run | open |
| SLVT share | 28% of cells | engine 21.6% (E3), top 0% (T2) | met |
| engine outline | 2:1 at 62% starting utilization | core 205.36 x 102.60 um, 62% at the floorplan (E2) | met |
| top outline | 4:1, channels at most 12 um | die 1026.0 x 256.5 um, channels 10.31 um (T1) | met |
| static IR drop | 0.8% engine, 1.7% top | not measured yet | open |
| testbench, coverage | all runs pass, 90% | 10 of 10 runs pass, coverage passes (B2) | met |
| mutants | 26 of 30, 14 of 20 | 25 of 30 and the control draw passed in the first run (B2) | open |
| cells, as planned | 35,000 per engine, 30,000 at the top | 53,265 per engine routed (E3), 42,845 at the top placed (T2) | over the plan |

The design is **not signed off**. Each open item stands in `signoff/pending` with its figure and cause.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the specification: units, pipeline, memories and port schedule, floorplans and clocking |
| `doc/interface.rst` | ports, beat formats, registers, results, resets and the outcome where requests meet |
| `doc/design_review.rst` | the review cases, their fixes and the tests that cover them |
| `runs/README.rst` | the table of runs and a record of each run that decided something |
| `tools/README.rst` | the synthesis, layout, simulation and equivalence tools, their versions and the step each runs |

## Building and testing

The tools are those installed on the ASAP7 implementation machine: the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD and KLayout for pictures and the GDS merge, Verilator, and the sign-off command
`signoff`, which judges every level. Builds go to `build/`.

| command | what it does |
|---|---|
| `make test` | the CI check: sign-off's lock, design and bench checks at both levels, the flow at full size as far as it goes, the early sign-off of each placed level, equivalence of the last netlist with the RTL, and the floorplan check |
| `make place-engine`, `make place-top` | one level through placement; every stage saves its database under `build/LEVEL/` and reruns only when the content of its inputs changes |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own scripts |
| `make handoff` | the hand-off views of both levels: GDS, LEF abstract, Liberty per corner, netlist, SPEF and SDC |

`.ci/run` installs what the project uses and runs `make test`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `me_pkg.sv` holds `CANDIDATE_COLUMNS` and the shared types |
| `model/` | the bit-exact reference model |
| `tb/` | the top-level testbench and the simulation models of the two SRAM macros |
| `constraints/` | SDC of each level by mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts of each level |
| `tools/` | everything specific to the team's tools |
| `scripts/` | the floorplan check, pictures and the GDS merge |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | the engine's design description for sign-off |
| `runs/` | run table and records |
