# Volta-PES cross-track position estimator

Volta-PES is the cross-track position estimator of a four-reader TDMR disk SoC on ASAP7. Once per sector it fits each reader's samples by least squares to the ideal readback of the main and both adjacent tracks, and the adjacent-track weights give an offset, which goes to servo and selects one of 64 equalizer coefficient sets for the read channel. Each part has two levels, a top with the shared decision path, skew buffers, Gram accumulation and AXI4-Lite register port, and four instances of one hardened partition, one per reader, in a row. The 1.1 GHz part (909 ps at SS, 0.63 V, 100 C) has the levels `crosstrack_reader` and `crosstrack_top`, the 1.25 GHz grade (800 ps at SS) `crosstrack_reader_1250` and `crosstrack_top_1250`, and the compact derivative, the 1.1 GHz part with the coefficient bank on a 256x64 memory in smaller outlines, `crosstrack_reader_compact` and `crosstrack_top_compact`. Release 1.8 is the current release of all three parts. Its tops keep the adjacent change queue's oldest change for exactly 2,048 cycles, also while a read lane takes a new set delay, and its shift mode times `scan_en` at every level. Its partitions are those of releases 1.5, 1.7 and 1.6.

![Routed top level](runs/img/crosstrack_top_routed_08.png)

The routed 1.1 GHz top of release 1.8, 376.704 by 125.184 um (`make picture-routed`, release run of commit e22c777), readers 0 to 3 from the west and the top column at the east end.

The design is described in [Cross-track position estimator specification](doc/specification.rst), [Interface](doc/interface.rst), [Bus plan](doc/bus_plan.rst), [Design review](doc/design_review.rst), [Integration notes](doc/integration.rst) and [Engineering changes](doc/eco.rst). [Releases](doc/releases.rst) gives each release with its full results, and [Runs](runs/README.rst) lists every run.

## Results

Every column comes from the release run of release 1.8 ([Release 1.8](runs/release_1_8.rst)), commit e22c777, unless a cell names another run. Clock arrival is compared with the release that release 1.8 replaces in each part.

| Target | Specification | 1.1 GHz | 1.25 GHz | Compact | Check |
|---|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS under `--release`, 30 checks | SIGNOFF PASS at 800 ps under `--release`, 30 checks | SIGNOFF PASS under `--release`, 30 checks | `make signoff SIGNOFF_ARGS=--release` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS under `--release`, 31 checks | SIGNOFF PASS at 800 ps under `--release`, 31 checks | SIGNOFF PASS under `--release`, 31 checks | as above |
| Clock arrival at the port registers | each group within 10 ps of the release before | -1.8 to +5.5 ps against release 1.5 | -4.2 to +9.3 ps against release 1.7 | -1.7 to +8.4 ps against release 1.6 | `make measure-clock` |
| Core clock at SS, partition | 909 ps | setup +27.1 ps, hold +7.2 ps (FF) | 800 ps, setup +19.4 ps, hold +6.8 ps (FF) | setup +25.6 ps, hold +8.5 ps (FF) | sign-off |
| Core clock at SS, top | 909 ps | setup +119.8 ps, hold +12.3 ps (FF) | 800 ps, setup +44.2 ps, hold +13.1 ps (FF) | setup +112.5 ps, hold +10.0 ps (FF) | sign-off |
| `scan_en` at the 5 ns shift clock | setup and hold in every mode | 2 ns outside, 0.76 ns left at SS in flat timing | 0.21 ns left | 0.67 ns left | sign-off, `make flat-timing` |
| Flat timing, setup and hold (FF) | no negative slack | func +21.4 and +8.3 ps, shift +764.8 and +9.1 ps | func +14.3 and +8.9 ps, shift +213.5 and +8.9 ps | func +17.9 and +8.7 ps, shift +673.0 and +8.7 ps | `make flat-timing` |
| Partition port budgets | rebudgeted from flat timing | west 58% in, 62% out, east 52% in, 62% out ([Partition port budgets from flat timing](runs/budget_01.rst)) | west 61% in, 65% out, east 48% in, 64% out | as at 1.1 GHz | `make flat-timing` |
| Die | 3:1, long side east-west | 376.704 by 125.184 um, 47,157 um2, partition 8,241 um2 | 47,157 and 8,241.3 um2 | 361.152 by 120.144 um, 43,390 um2, partition 7,399.6 um2 | sign-off goals |
| Estimate latency | at most 400 cycles | exactly 115 - r cycles for reader r ([Mutants with the estimate latency fixed](runs/mutants_02.rst)) | 115 - r cycles | 115 - r cycles | testbench |
| Latency, decisions to every correlator and samples to the buffer | at most 10 beyond the set delay, equal, and 5 cycles | 10 and 5 cycles in all four | 10 and 5 cycles in all four | 10 and 5 cycles in all four | `make latency` |
| Insertion delay | 595 ps on `clk`, 714 ps on `axi_clk` | 290.8 ps and 281.5 ps | 329.8 ps and 306.9 ps | 291.1 ps and 285.3 ps | `make measure-clock` |
| Partition utilization | 52% starting | 52.31% starting, 64.8% routed | 52.49% starting with spares | 52.17% starting | `make measure-utilization` |
| Channels | at most 12 um | 12.0 um, 11.97 um to the top column | the same | the same | `make measure-channels` |
| SLVT share | at most 35% of cells | 3.8% partition, 5.4% top, 4.2% overall | 9.3%, 17.1%, 11.0% | 3.1%, 5.7%, 3.6% | `make measure-vt` |
| Static IR drop, VDD and VSS | partition 0.5%, top 2.0%, together 2.5% (1.25 GHz 0.4%, 2.1%) | 0.282% and 0.291%, 1.545% and 1.711% | 0.320% and 0.320%, 1.277% and 1.381% | 0.296% and 0.303%, 1.606% and 1.705% | sign-off |
| Power | at most 25.54 mW a partition, 122.18 mW in all (1.25 GHz 28.04 and 134.29 mW) | 24.05 and 113.68 mW | 27.07 and 128.35 mW | 23.77 and 112.34 mW | sign-off |
| Layers | partitions M1 to M5, top to M7, power M8 and M9 | as specified | the same | the same | sign-off |
| Logic cells | 22,000 a partition, 19,000 at the top (estimates) | 17,563 and 15,285 | 17,563 and 15,285 | 17,404 and 15,285 | sign-off |
| Scan | full scan, 20 chains | 20 chains shift their stitched length | the same | the same | `make scan-shift` |
| Spares, register block | a spare of each kind within R | R 15.3 um, 12.55 um partition, 12.99 um top | R 13.58 um, 9.50 and 10.64 um | R 15.3 um, 10.26 and 13.15 um | `make measure-spares` |
| Coverage, lines and branches | 90% | top 99.26% and 97.47%, partition 99.35% and 97.47% | the same | top 99.30% and 97.63%, partition 99.41% and 97.72% | sign-off |
| Mutants | 85% of 30 and 70% of 20 | top 30 and 20, partition 29 and 19 ([Mutant 26 and the range of the normalised terms](runs/mutants_04.rst)) | the same | top 30 and 20, partition 28 and 18 ([Mutants of the compact partition's bank](runs/mutants_05.rst)) | sign-off |
| Adjacent change queue at its retention | a change that fits is kept | 16 cases pass, 10 of them fail on the old queue ([Adjacent change queue at the end of its retention](runs/queue_retention_01.rst)) | the same top RTL | the same top RTL | `make queue-tests queue-faults` |
| Protocol assertions | each seen to fire | 12 checkers pass, each fires ([Protocol checkers bound from the bench](runs/assertions_01.rst)) | not run at 800 ps | not run | `make assertions-bench assertions-forced` |
| Hand-off views | GDS, LEF, Liberty, SPEF, netlist, SDC | 22 files | 22 files | 22 files | `make handoff` |

## Status

Release 1.8 is signed off at commit e22c777. In its release run from a clean checkout with the locked limits and testbench beside it, `make signoff SIGNOFF_ARGS=--release` gives SIGNOFF PASS at all six levels, and the project's scripts pass for all three parts, `make mask-list` after a mend of its path at commit ede0837 ([Release 1.8](runs/release_1_8.rst)). The releases it replaces, 1.5, 1.6 and 1.7, and every older release still build to their recorded DEFs.

The open items are these. Each is discussed in [Releases](doc/releases.rst), Open items.

- The memory gates' saving rests on Liberty views that charge every clock edge ([Power of release 1.5](runs/power_02.rst)).
- A proof with the gated memories modelled ended without an answer ([Equivalence of the clock gates with release 1.3](runs/equivalence_02.rst)).
- The top's own logic, 8.98 mW against 14.02 mW, leaves out the skew memories' power, which the goal includes ([Power breakdown of release 1.3](runs/power_01.rst)).
- The relay and request stations are not gated, and data-path sizing and Vt recovery were not tried ([Power of release 1.5](runs/power_02.rst)).
- The 1.25 GHz partition's 33.8 mW ceiling is scaled, not run at that power ([Power of release 1.7 at 1.25 GHz](runs/power_04.rst)).
- Release 1.8's smallest margins are readers 2 and 3 of the 1.25 GHz grade, clocked 9.3 ps after release 1.7's against the 10 ps bound, the compact top's `axi` registers at +8.4 ps against release 1.6's, and `scan_en` in the 1.25 GHz grade with 0.21 ns left of its 3 ns ([Release 1.8](runs/release_1_8.rst)).
- The directed test of the change queue does not see alone the start of a lane that retargets in the cycle of a drop, whose effect falls inside the lane's settling ([Adjacent change queue at the end of its retention](runs/queue_retention_01.rst)).
- Release 1.4 can no longer be signed off under its level names, whose limits now hold release 1.7's power goals. Its last run is that of release 1.6 ([Release 1.6](runs/release_1_6.rst)).
- The reference model leaves out the holds for a read lane's settling, which its vectors never reach ([Releases](doc/releases.rst), Open items).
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

It runs the function checks with coverage and mutants, the bank tests, the change queue's test, the protocol checkers, the partition's placement with its checks, the equivalence checks, `signoff run --early` at every level and the four-state simulation. The main targets are below, and [Releases](doc/releases.rst), Builds and targets, lists them all.

| Target | Builds or runs |
|---|---|
| `make bench` | the twelve testbench runs |
| `make grade-1100`, `make grade-1250`, `make grade-compact` | both levels of each part in release 1.8 (`make release-1.8` builds all three) |
| `make release-1.0` to `make release-1.7` | the layouts of an older release |
| `make queue-tests queue-faults` | the change queue's test, and the test on the old queue |
| `make signoff` | every level to GDS, then its sign-off |
| `make measure` | the project's own measures |
| `make handoff` | the hand-off views |
| `make all` | every result from the committed files |

The project needs the machine's `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Python 3 with pytest, and the synthesis, layout, simulation and equivalence tools named in [Tools](tools/README.rst), which also gives their versions and which tool runs each step.
