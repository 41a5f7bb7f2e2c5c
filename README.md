# Volta-PES cross-track position estimator

Volta-PES estimates, once per sector, how far each of the four readers of a TDMR head sits off the main track. Each reader's samples are fitted by least squares to the ideal readback of the main track and of both adjacent tracks, and the adjacent-track weights give a fractional offset. The offset goes to servo and selects one of 64 equalizer coefficient sets, which is streamed to the read channel. The design has two levels on ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C): the top `crosstrack_top`, which holds the shared decision path, skew buffers, Gram accumulation and the AXI4-Lite register port, and four instances of the hardened partition `crosstrack_reader`, one per reader, in a row.

![Routed top level](runs/img/crosstrack_top_routed_04.png)

The routed top of release 1.1 from its merged GDS, 376.704 by 125.184 um (`make picture-routed`, release run in [runs/release_1_1.rst](runs/release_1_1.rst)). Readers 0 to 3 stand from the west, each outlined in yellow (the cell boundary layer, which also outlines the die), with its coefficient bank and sample buffer as the dark blocks along its south edge. The top column with its two skew buffers is at the east end. Wiring is dark blue on M4, green on M5, light blue on M6 and magenta on M7, and the M9 supply mesh is drawn in grey outline.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the design review with the test or run for each finding is [doc/design_review.rst](doc/design_review.rst), the long buses are in [doc/bus_plan.rst](doc/bus_plan.rst), [doc/integration.rst](doc/integration.rst) has the integration notes with the hand-off views and the changes of each release, and [doc/eco.rst](doc/eco.rst) describes how a released top is changed.

## Releases

| Release | Commit | What changed | Release run |
|---|---|---|---|
| 1.0 | fbf5358 | first release | from a clean checkout of abe4667, whose later commits change only a bench recipe, the tools README and the release records ([runs/release_1_0.rst](runs/release_1_0.rst)) |
| 1.1 | 6b7d193 | STATUS bit 1 is write-1-to-clear, and a STATUS write is answered with OKAY in place of SLVERR | from a clean checkout of 6b7d193; later commits change only documents, run records and a script that compares GDS files without their dates ([runs/release_1_1.rst](runs/release_1_1.rst)) |

Release 1.1 is an engineering change on the routed release-1.0 top. The partition is unchanged. The top keeps the placement, clock tree, pins and outline of release 1.0, and 8 new cells beside the registers they change, with 25 nets routed again, carry the change ([runs/eco_01.rst](runs/eco_01.rst)). The release-1.0 top still builds from its own target (`make release-1.0`), from the committed files alone. The interface and the model carry the new rule, and a twelfth testbench run checks it ([runs/status_w1c_01.rst](runs/status_w1c_01.rst)).

## Status

Both levels of release 1.1 are signed off. From a clean checkout, `make signoff` gives SIGNOFF PASS for the partition `crosstrack_reader` and then for the top `crosstrack_top`, in both modes, with the outline goals of the locked limits and, at the top, with the frozen table against release 1.0 and the equivalence check against the synthesis of the release-1.1 RTL. `signoff run --release` then gives SIGNOFF PASS at both levels, and the project's own scripts for the targets that sign-off does not measure all pass in that same checkout.

What is open:

- Two mutants of the partition survive, each with its reason in [runs/mutants_03.rst](runs/mutants_03.rst). Mutant 26 is the clamp of the solver, which the clamp checker shows never acts in the testbench runs (4,320 scaled terms, all inside the range), and mutant 103 is equivalent in every reachable state. No drawn mutant falls on the new STATUS logic, and all 16 changes of it made by hand were caught.
- The protocol checkers are bound into the testbench in the project's own RTL runs (`make assertions-bench`), not in sign-off's bench, whose design check refuses a testbench that reaches inside the design ([runs/assertions_01.rst](runs/assertions_01.rst)). The two AXI response checkers meet stalled responses in the testbench run `test=status_clear`, whose AXI master holds its ready outputs low for random spans ([runs/status_w1c_01.rst](runs/status_w1c_01.rst)), as well as in their forced cases.
- The top's static drop on VSS is 1.93% against its 2.0% share. Its cause is the position of the bumps against reader 0, and a checkerboard bump map moved the worst node to VDD at 1.99% ([runs/ir_01.rst](runs/ir_01.rst)). The figure rests on the assumed bump map.
- The east inputs' room in flat timing is 57.1% against a budget of 52%. The budgets were not iterated after the first rebudget (bus plan).
- Paths through the SRAMs, power and drop rest on the SRAMs' typical-only Liberty and on their power from the requirements, and are estimates.

Figures below come from the release-1.1 run from a clean checkout of commit 6b7d193 ([runs/release_1_1.rst](runs/release_1_1.rst)), sign-off and the project's scripts alike, unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks, and under `--release` | `make signoff`, `signoff run --release` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks, and under `--release` | `make signoff`, `signoff run --release` |
| ECO of release 1.1 | placement, clock tree, pins and outline of release 1.0 kept; equal to the release-1.1 RTL | 8 cells added, none removed, resized or moved, 25 nets rerouted; equivalence passes | top sign-off, frozen and equiv |
| Core clock at SS, partition | 909 ps | setup +26.2 ps, hold +7.1 ps (FF) | partition sign-off |
| Core clock at SS, top | 909 ps | setup +95.8 ps, hold +13.2 ps (FF) | top sign-off |
| Flat timing across both levels | no negative slack | func setup +26.2 ps, hold +7.8 ps; shift setup +853.6 ps, hold +9.8 ps | `make flat-timing` |
| Partition port budgets | rebudgeted from flat timing | west 58% in, 62% out; east 52% in, 62% out; each between its outside delay and room in flat timing | `make flat-timing` ([runs/budget_01.rst](runs/budget_01.rst)) |
| Die | 3:1, long side east-west; locked goals 8,250 and 47,200 um2 | 376.704 by 125.184 um, 3.01:1, 47,157 um2; partition 69.120 by 119.232 um, 8,241 um2 | sign-off goals |
| Estimate latency | at most 400 cycles | exactly 115 - r cycles for reader r, checked on every estimate | testbench, every run ([runs/mutants_02.rst](runs/mutants_02.rst)) |
| Decision port to every correlator | at most 10 cycles beyond the set delay, equal in all partitions | 10 cycles in all four, synthesized and routed netlists, set delays of 48 and 8,163 bits | `make latency` |
| Sample port to the reader's buffer | at most 5 cycles | 5 cycles in all four, synthesized and routed netlists | `make latency` |
| Insertion delay | 595 ps on `clk`, 714 ps on `axi_clk` | 301.6 ps and 289.8 ps | `make measure-clock` |
| Partition utilization | 52% starting | 51.9% starting, 65.4% routed | `make measure-utilization`, partition sign-off |
| Channels | at most 12 um | 12.0 um between partitions, 11.97 um to the top column | `make measure-channels` |
| SLVT share | at most 35% of cells | 3.2% partition, 9.5% top, 4.6% overall | `make measure-vt` |
| Static IR drop | 0.5% partition, 2.0% top, 2.5% together | 0.28% VDD and 0.29% VSS in the partition; 1.75% VDD and 1.93% VSS at the top, fed at 16 um bumps; 2.22% together | both sign-offs |
| Layers | partitions M1 to M5, top to M7, power M8 and M9 | as specified, checked by sign-off's routing check | both sign-offs |
| Cells | 22,000 per partition, 19,000 at the top (estimates) | 17,467 logic cells per partition and 15,311 at the top in release 1.0, plus the 8 of the ECO; 111,870 placed with scan, buffers and repair | both sign-offs, `make measure-vt`; choice of phases in [runs/synth_01.rst](runs/synth_01.rst) |
| Scan | full scan, four chains per partition and four at the top, AXI flops on their own | 20 chains shift their stitched length on both final netlists, chain 19 holds the 94 AXI-domain flops | `make scan-shift` |
| Coverage | 90% of lines and branches | top 99.3% and 98.0%, partition 99.4% and 97.5% | both sign-offs |
| Mutants | 85% of 30 and 70% of 20 | top 30 of 30 and 20 of 20; partition 29 of 30 and 19 of 20 | both sign-offs ([runs/mutants_03.rst](runs/mutants_03.rst)) |
| Protocol assertions | restored, each seen to fire | 12 checkers pass in all 12 testbench runs, each fires on its forced case (13 cases), and 5 clean cases pass | `make assertions-bench assertions-forced` ([runs/assertions_01.rst](runs/assertions_01.rst)) |
| Hand-off views | GDS, LEF, Liberty and SPEF by corner, netlist, SDC by mode | all 22 files of both levels; against release 1.0 the partition's 11 (its GDS with the dates zeroed) and the top's LEF are equal | `make handoff` ([doc/integration.rst](doc/integration.rst)) |

The RTL was frozen at commit c956fcf ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)): a later RTL change needs a reason from a report, a review or a failing test, and the one change since is the register-map change of release 1.1. All runs are listed in [runs/README.rst](runs/README.rst).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's tests, the sign-off function checks with coverage and mutants at both levels, the protocol checkers on their forced cases and bound into the testbench, the partition's flow through detailed placement with its floorplan and scan checks, the equivalence check of that placed netlist against the RTL, `signoff run --early` at both levels and the four-state simulation. Its last line counts the steps that passed and failed.

Other targets: `make bench` (the twelve testbench runs in a few seconds), `make cases` (regenerate the vectors with the reference model), `make synth`, `make place-reader route-reader views-reader` (the partition's layout), `make release-1.0` (the routed release-1.0 top), `make route-top` (the release-1.0 top and the ECO on it), `make signoff` (every level from the netlists to GDS, then the whole sign-off of both, the partition first), `make measure` (the project's own scripts), `make scan-shift` (the scan shift simulation), `make assertions-bench` and `make assertions-forced` (the testbench runs with the protocol checkers bound, and each checker seen to fire once), `make handoff` (GDS, LEF, Liberty and SPEF by corner, netlist and SDC by mode of both levels), `make picture-routed` (the picture above) and `make all`, which rebuilds every result from the committed files. `build/` holds every output and is never committed.

Each stage (synthesis of each level, then floorplan, placement, clock tree, routing, finish, the top's ECO and its finish, and views) keeps a stamp in `build/stamps/` with the hashes of the files it reads and of the stages before it. Make redoes a stage when that content changes, together with the stages after it, and not for the dates that a checkout gives its files, so a kept `build/` serves a fresh clone. Deleting a stage's stamp redoes that stage ([runs/reuse_01.rst](runs/reuse_01.rst)).

The project needs the machine's `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Python 3 with pytest, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also gives their versions and which tool runs each step.
