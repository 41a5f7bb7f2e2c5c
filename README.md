# Volta-PES cross-track position estimator

Volta-PES is the cross-track position estimator of a four-reader TDMR disk SoC on ASAP7. Once per sector it fits each reader's samples by least squares to the ideal readback of the main and both adjacent tracks, and the adjacent-track weights give an offset, which goes to servo and selects one of 64 equalizer coefficient sets for the read channel. Each part has two levels, a top with the shared decision path, skew buffers, Gram accumulation and AXI4-Lite register port, and four instances of one hardened partition, one per reader, in a row. The 1.1 GHz part of release 1.5 (909 ps at SS, 0.63 V, 100 C) has the levels `crosstrack_reader` and `crosstrack_top`. The 1.25 GHz grade (800 ps at SS, levels `crosstrack_reader_1250` and `crosstrack_top_1250`) is that of release 1.7, which lays it out again from release 1.5's RTL with its clock gates as a drop-in replacement of release 1.4, at 87% of its power. The compact derivative of release 1.6 (levels `crosstrack_reader_compact` and `crosstrack_top_compact`) is the 1.1 GHz part with the coefficient bank on a 256x64 memory in smaller outlines.

![Routed top level](runs/img/crosstrack_top_routed_07.png)

The routed top of release 1.5, 376.704 by 125.184 um (`make picture-routed`, [Release 1.5](runs/release_1_5.rst)), readers 0 to 3 from the west and the top column at the east end.

The design is described in [Cross-track position estimator specification](doc/specification.rst), [Interface](doc/interface.rst), [Bus plan](doc/bus_plan.rst), [Design review](doc/design_review.rst), [Integration notes](doc/integration.rst) and [Engineering changes](doc/eco.rst). [Releases](doc/releases.rst) gives each release with its full results, and [Runs](runs/README.rst) lists every run.

## Results

Each column comes from the release run named in its first row, unless a cell names another run.

| Target | Specification | 1.1 GHz | 1.25 GHz, release 1.7 | Compact | Check |
|---|---|---|---|---|---|
| Release run | | [Release 1.5](runs/release_1_5.rst), d826a48 | [Release 1.7](runs/release_1_7.rst), 056f3d7 | [Release 1.6](runs/release_1_6.rst), 28ab690 | |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 30 checks, and under `--release` | SIGNOFF PASS at 800 ps under `--release`, 30 checks | SIGNOFF PASS, 29 checks ([Sign-off of the compact derivative](runs/signoff_compact_01.rst)), and under `--release` | `make signoff`, `signoff run --release` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 31 checks, and under `--release` | SIGNOFF PASS at 800 ps under `--release`, 31 checks | SIGNOFF PASS, 30 checks (same run), and under `--release` | as above |
| Clock arrival at the port registers | each group within 10 ps of the release before | -2.5 to +5.3 ps ([Clock arrival at the port registers](runs/measure_05.rst)) | -8.6 to +7.8 ps against release 1.4 ([Release 1.7 layouts](runs/layout_1_7_01.rst)) | -6.1 to +0.9 ps against release 1.5 | `make measure-clock` |
| Core clock at SS, partition | 909 ps | setup +27.1 ps, hold +7.2 ps (FF) | 800 ps, setup +19.4 ps, hold +6.8 ps (FF) | setup +25.6 ps, hold +8.5 ps (FF) | sign-off |
| Core clock at SS, top | 909 ps | setup +121.2 ps, hold +13.1 ps (FF) | 800 ps, setup +36.8 ps, hold +8.2 ps (FF) | setup +112.5 ps, hold +10.8 ps (FF) | sign-off |
| Flat timing, setup and hold (FF) | no negative slack | func +27.1 and +9.0 ps, shift +850.4 and +9.4 ps | func +14.3 and +6.9 ps, shift +723.1 and +3.0 ps ([Release 1.7 layouts](runs/layout_1_7_01.rst)) | func +26.8 and +8.5 ps, shift +833.7 and +9.3 ps | `make flat-timing` |
| Partition port budgets | rebudgeted from flat timing | west 58% in, 62% out, east 52% in, 62% out ([Partition port budgets from flat timing](runs/budget_01.rst)) | west 61% in, 65% out, east 48% in, 64% out | release 1.5's | `make flat-timing` |
| Die | 3:1, long side east-west | 376.704 by 125.184 um, 47,157 um2, partition 8,241 um2 | release 1.4's outline, 47,157 and 8,241.3 um2 | 361.152 by 120.144 um, 43,390 um2, partition 7,399.6 um2 | sign-off goals |
| Estimate latency | at most 400 cycles | exactly 115 - r cycles for reader r ([Mutants with the estimate latency fixed](runs/mutants_02.rst)) | 115 - r cycles | 115 - r cycles | testbench |
| Latency, decisions to every correlator and samples to the buffer | at most 10 beyond the set delay, equal, and 5 cycles | 10 and 5 cycles in all four | 10 and 5 cycles in all four | 10 and 5 cycles in all four | `make latency` |
| Insertion delay | 595 ps on `clk`, 714 ps on `axi_clk` | 291.3 ps and 283.3 ps | 324.6 ps and 310.0 ps | 291.7 ps and 276.8 ps | `make measure-clock` |
| Partition utilization | 52% starting | 52.31% starting, 64.8% routed | 52.49% starting with spares, 52.05% cells alone | 52.17% starting, 60.9% routed | `make measure-utilization` |
| Channels | at most 12 um | 12.0 um, 11.97 um to the top column | the same | the same | `make measure-channels` |
| SLVT share | at most 35% of cells | 3.8% partition, 6.2% top, 4.4% overall | 9.3%, 15.9%, 10.8% | 3.1%, 5.6%, 3.6% | `make measure-vt` |
| Static IR drop, VDD and VSS | partition 0.5%, top 2.0%, together 2.5% (1.25 GHz 0.4%, 2.1%) | 0.282% and 0.291%, 1.545% and 1.711%, 1.83% and 2.00% | 0.320% and 0.320%, 1.233% and 1.381%, 1.553% and 1.701% | 0.296% and 0.303%, 1.607% and 1.705%, 1.90% and 2.01% | sign-off |
| Power | at most 25.54 mW a partition, 122.18 mW in all (1.25 GHz 28.04 and 134.29 mW) | 24.05 and 113.67 mW ([Power of release 1.5](runs/power_02.rst)) | 27.07 and 128.05 mW against 28.04 and 134.29 mW ([Power of release 1.7 at 1.25 GHz](runs/power_04.rst)) | 23.77 and 112.52 mW ([Power of the compact derivative](runs/power_03.rst)) | sign-off |
| Layers | partitions M1 to M5, top to M7, power M8 and M9 | as specified | the same | the same | sign-off |
| Logic cells | 22,000 a partition, 19,000 at the top (estimates) | 17,563 and 15,306 | 17,569 and 15,312 | 17,404 and 15,306 | sign-off |
| Scan | full scan, 20 chains | 20 chains shift their stitched length | the same | the same | `make scan-shift` |
| Spares, register block | a spare of each kind within R | R 15.3 um, 12.6 um partition, 14.2 um top | R 13.58 um, 9.50 and 11.50 um | R 15.3 um, 10.3 and 12.9 um | `make measure-spares` |
| Coverage, lines and branches | 90% | top 99.26% and 97.96%, partition 99.35% and 97.47% | top 99.26% and 97.96%, partition 99.35% and 97.47% | top 99.30% and 98.09%, partition 99.41% and 97.72% | sign-off |
| Mutants | 85% of 30 and 70% of 20 | top 30 and 20, partition 29 and 19 ([Mutant 26 and the range of the normalised terms](runs/mutants_04.rst)) | top 30 and 20, partition 29 and 19 | top 30 and 20, partition 28 and 18 ([Mutants of the compact partition's bank](runs/mutants_05.rst)) | sign-off |
| Protocol assertions | each seen to fire | 12 checkers pass, each fires ([Protocol checkers bound from the bench](runs/assertions_01.rst)) | not run at 800 ps | not run | `make assertions-bench assertions-forced` |
| Hand-off views | GDS, LEF, Liberty, SPEF, netlist, SDC | 22 files | 22 files | the same | `make handoff` |

## Status

Release 1.5 is signed off at commit d826a48. In its release run from a clean checkout, `make signoff` and `signoff run --release` give SIGNOFF PASS at both levels and the project's scripts pass ([Release 1.5](runs/release_1_5.rst)). The 1.25 GHz grade of release 1.7 gives SIGNOFF PASS under `signoff run --release` at both levels in its release run from a clean checkout of commit 056f3d7, with the power goals and frozen tables against release 1.4, and the grade's own scripts pass there ([Release 1.7](runs/release_1_7.rst)). Release 1.4, which it replaces, was signed off at commit 89d2eb1 ([Release 1.4](runs/release_1_4.rst)) and still builds to its recorded DEFs. The compact derivative of release 1.6 is signed off at commit 28ab690 ([Release 1.6](runs/release_1_6.rst)).

The open items are these. Each is discussed in [Releases](doc/releases.rst), Open items.

- The memory gates' saving rests on Liberty views that charge every clock edge ([Power of release 1.5](runs/power_02.rst)).
- A proof with the gated memories modelled ended without an answer ([Equivalence of the clock gates with release 1.3](runs/equivalence_02.rst)).
- The top's own logic, 8.98 mW against 14.02 mW, leaves out the skew memories' power, which the goal includes ([Power breakdown of release 1.3](runs/power_01.rst)).
- The decision registers' clock arrival, +5.2 ps, is closest to the 10 ps bound ([Release 1.5 layouts and clock arrival](runs/layout_1_5_01.rst)).
- The relay and request stations are not gated, and data-path sizing and Vt recovery were not tried ([Power of release 1.5](runs/power_02.rst)).
- The 1.25 GHz partition's 33.8 mW ceiling is scaled, not run at that power ([Power of release 1.7 at 1.25 GHz](runs/power_04.rst)).
- The 1.25 GHz grade's smallest margins are the flat hold at FF in shift, +3.0 ps on `dec_adj_valid`, and readers 2 and 3, clocked 8.6 ps before release 1.4's ([Release 1.7 layouts](runs/layout_1_7_01.rst)).
- Release 1.7's release run left out `make signoff` over all six configurations and the measures of the other two parts, whose layouts rebuilt to their recorded DEFs ([Release 1.7](runs/release_1_7.rst)).
- CI took 21.8 minutes on a clean clone, over its aim of 20 minutes ([Release 1.7](runs/release_1_7.rst)).
- Release 1.4 can no longer be signed off under its level names, whose limits now hold release 1.7's power goals. Its last run is that of release 1.6 ([Release 1.6](runs/release_1_6.rst)).
- Mutants 26 and 103 of the partition survive, one unreachable by any specified input, one equivalent ([Mutant 26 and the range of the normalised terms](runs/mutants_04.rst)).
- The protocol checkers are bound only in the project's RTL runs, not in sign-off's bench ([Protocol checkers bound from the bench](runs/assertions_01.rst)).
- The top's VSS drop is 1.71% against its 2.0% share and rests on the assumed bump map ([Static drop at the top by rail and bump](runs/ir_01.rst)).
- The partition's spare grid is coarser than the spare reach of 15.3 um outside its register block ([Spare cells of release 1.2](runs/spares_01.rst)).
- The top's run skew_range plays the vectors of skew_bits, since sign-off takes twelve runs a level ([SKEW range of release 1.3 in the bench](runs/skew_range_01.rst)).
- The sign-off configurations of releases 1.1 to 1.3 are not kept as files of their own ([Release 1.5](runs/release_1_5.rst)).
- The east inputs' room in flat timing is 58.3% against a budget of 52%, kept from the first rebudget ([Partition port budgets from flat timing](runs/budget_01.rst)).
- Mutants 106 and 23 of the compact bank survive, 106 caught only by the bank tests ([Mutants of the compact partition's bank](runs/mutants_05.rst)).
- The bank tests run outside sign-off's bench, with no sector through the estimator ([Coefficient bank tests on the compact partition](runs/bank_tests_01.rst)).
- The compact bank's command bound rests on selections at least a sector of 256 cycles apart ([Coefficient bank tests on the compact partition](runs/bank_tests_01.rst)).
- The wide bank's older beat register gate has an enable that reads `coef_ready` ([Cross-track position estimator specification](doc/specification.rst), Clock gates).
- The compact top's grid was settled on its first routed layout, not its first placed one ([Static drop of the compact top](runs/ir_compact_01.rst)).
- The protocol checkers were not bound into the compact partition's runs, and were not run at 800 ps ([Release 1.6](runs/release_1_6.rst)).
- Paths through the SRAMs, power and drop are estimates on typical-only Liberty and assumed SRAM power ([Power of release 1.5](runs/power_02.rst)).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the function checks with coverage and mutants, the bank tests, the protocol checkers, the partition's placement with its checks, the equivalence checks, `signoff run --early` at every level and the four-state simulation. The main targets are below, and [Releases](doc/releases.rst), Builds and targets, lists them all.

| Target | Builds or runs |
|---|---|
| `make bench` | the twelve testbench runs |
| `make release-1.5` | both levels of release 1.5 |
| `make grade-1250` | both levels of the 1.25 GHz grade of release 1.7 (`make release-1.4` for release 1.4's) |
| `make grade-compact` | both levels of the compact derivative |
| `make signoff` | every level to GDS, then its sign-off |
| `make measure` | the project's own measures |
| `make handoff` | the hand-off views |
| `make all` | every result from the committed files |

The project needs the machine's `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Python 3 with pytest, and the synthesis, layout, simulation and equivalence tools named in [Tools](tools/README.rst), which also gives their versions and which tool runs each step.
