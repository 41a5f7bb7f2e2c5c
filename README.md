# Volta-PES cross-track position estimator

Volta-PES estimates, once per sector, how far each of the four readers of a TDMR head sits off the main track. Each reader's samples are fitted by least squares to the ideal readback of the main track and of both adjacent tracks, and the adjacent-track weights give a fractional offset. The offset goes to servo and selects one of 64 equalizer coefficient sets, which is streamed to the read channel. The design has two levels on ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C): the top `crosstrack_top`, which holds the shared decision path, skew buffers, Gram accumulation and the AXI4-Lite register port, and four instances of the hardened partition `crosstrack_reader`, one per reader, in a row. Release 1.4 adds a 1.25 GHz grade (800 ps at SS) of both levels, `crosstrack_reader_1250` and `crosstrack_top_1250`: the same RTL, ports, pins and outline, a drop-in part beside the 1.1 GHz design. Release 1.5 replaces release 1.3 at 1.1 GHz under the same level names: the same function, ports, pins and outline, laid out again with clock gates and smaller clock trees, for 12% less power a partition and 13% less in all at the sign-off workload. The 1.25 GHz grade stays release 1.4. Release 1.6 adds the compact derivative of the 1.1 GHz part, `crosstrack_reader_compact` and `crosstrack_top_compact`: release 1.5's function, register map, cycle counts, ports and pin order, with the coefficient bank on a 256x64 memory behind a four-entry beat buffer, in outlines of 7,400 and 43,390 um2 in place of 8,241 and 47,157 um2. Release 1.5 and the 1.25 GHz grade are built and signed off beside it unchanged.

![Routed top level](runs/img/crosstrack_top_routed_07.png)

The routed top of release 1.5 from its merged GDS, 376.704 by 125.184 um (`make picture-routed`, release run in [Release 1.5](runs/release_1_5.rst)). Readers 0 to 3 stand from the west, each outlined in yellow (the cell boundary layer, which also outlines the die), with its coefficient bank and sample buffer as the dark blocks along its south edge. The top column with its two skew buffers is at the east end. Wiring is dark blue on M4, green on M5, light blue on M6 and magenta on M7, and the M9 supply mesh is drawn in grey outline.

![Routed compact top](runs/img/crosstrack_top_compact_routed.png)

The routed top of the compact derivative from its merged GDS, 361.152 by 120.144 um (`make picture-routed GRADE=compact`, release run in [Release 1.6](runs/release_1_6.rst)), drawn as above. Each partition is 64.800 um wide, with its sample buffer (8.36 by 33.6 um) and, east of it, its 256x64 bank (16.72 by 42.0 um) on its south edge.

![Spare groups](runs/img/spares_02.png)

The spare groups on the same die (`make picture-spares`, same run): each partition's 18 groups in green, drawn in all four partitions (dark blue) beside their SRAMs (light blue), and the top column's 35 groups in yellow beside its skew buffers. Each mark stands at a group's tie cell.

![Spares used by release 1.3](runs/img/eco_01.png)

The change of release 1.3 at the top's register block, about 30 by 25 um (`make picture-eco`, from the routed release-1.3 top of the same run): the 15 spares that it uses in red, the free spares nearby in yellow, the wire of the 33 nets that it routed again in light blue, on M2 and M3, and the other cells in grey.

The specification is [Cross-track position estimator specification](doc/specification.rst), the ports and registers are in [Interface](doc/interface.rst), the design review with the test or run for each finding is [Design review](doc/design_review.rst), the long buses are in [Bus plan](doc/bus_plan.rst), [Integration notes](doc/integration.rst) has the integration notes with the hand-off views and the changes of each release, and [Engineering changes](doc/eco.rst) describes how a released top is changed.

## Releases

| Release | Commit | What changed | Release run |
|---|---|---|---|
| 1.0 | fbf5358 | first release | from a clean checkout of abe4667, whose later commits change only a bench recipe, the tools README and the release records ([Release 1.0](runs/release_1_0.rst)) |
| 1.1 | 6b7d193 | STATUS bit 1 is write-1-to-clear, and a STATUS write is answered with OKAY in place of SLVERR | from a clean checkout of 6b7d193; later commits change only documents, run records and a script that compares GDS files without their dates ([Release 1.1](runs/release_1_1.rst)) |
| 1.2 | 00e7f70 | no change of function, port, pin or outline; both levels laid out again with spare cells in their base layers, for a later change in metal alone | from a clean checkout of 00e7f70; later commits change only the README and the run records ([Release 1.2](runs/release_1_2.rst)) |
| 1.3 | ad9d7b1 | a SKEW write above 8,163 is answered with SLVERR and changes nothing; made in M1, V1, M2, V2 and M3 of the top alone, on 15 spare cells of release 1.2 | from a clean checkout of ad9d7b1; later commits change only the README and the run records ([Release 1.3](runs/release_1_3.rst)) |
| 1.4 | 89d2eb1 | a 1.25 GHz grade of both levels beside release 1.3: the same RTL, ports, pins, pin order and outline, laid out at 800 ps with its own constraints, spare groups and grids | from a clean checkout of 89d2eb1; later commits change only documents, run records and the spare script's form, with which every DEF rebuilt equal ([Release 1.4](runs/release_1_4.rst)) |
| 1.5 | d826a48 | a drop-in replacement of release 1.3 at 1.1 GHz: the same function, register map, cycle counts, ports, pins, pin order and outline, laid out again with clock gates on the coefficient bank, the skew memories and three rarely loaded register groups, and with smaller clock trees; 24.05 mW a partition and 113.67 mW in all, where release 1.3 draws 27.38 and 131.08 mW | from a clean checkout of d826a48; later commits change only documents, run records and the flow include, whose calls of the flow's own make now take one job each, so that `make -j` keeps the flow's stages in order ([Release 1.5](runs/release_1_5.rst)) |
| 1.6 | 28ab690 | the compact derivative beside release 1.5 and the 1.25 GHz grade: the coefficient bank on a 256x64 memory, streamed from a four-entry buffer, with commands that never wait for `coef_ready` and a commit's write burst that a stream or a core reset lets finish; both levels laid out again at 52% starting utilization in a 3:1 outline, 7,399.6 and 43,390 um2; 23.77 mW a partition and 112.52 mW in all | from a clean checkout of 28ab690; later commits change only documents, run records, the tools README and the form of the partition's layout scripts, with which all twelve DEFs rebuilt equal ([Release 1.6](runs/release_1_6.rst)) |

Release 1.1 is an engineering change on the routed release-1.0 top. The partition is unchanged. The top keeps the placement, clock tree, pins and outline of release 1.0, and 8 new cells beside the registers they change, with 25 nets routed again, carry the change ([ECO stage for release 1.1](runs/eco_01.rst)). The interface and the model carry the new rule, and a twelfth testbench run checks it ([STATUS write-1-to-clear in the bench](runs/status_w1c_01.rst)).

Release 1.2 lays the release-1.1 RTL out again at both levels, each in a flow variant and build folder of its own, with groups of spare gates and a spare scan flop placed after global placement and before the scan chains are stitched (specification, Spare cells; [Spare cells of release 1.2](runs/spares_01.rst)). Its outline, ports, pins and pin order equal release 1.1's at both levels, by sign-off's frozen table and by the LEF checksums.

Release 1.3 is a change in metal alone on the routed release-1.2 top. The partition is release 1.2's. Fifteen spare cells beside the register block, chosen by script, gate the SLVERR register's refused term and the shadow clock gate's write term, and 33 nets are routed again on M2 and M3 in a session that holds every other wire ([Metal-only change for release 1.3](runs/metal_eco_01.rst)). No cell is added, moved or resized, and the base layers, the clock tree and every via and metal from V3 up equal release 1.2's by sign-off's frozen table. The interface, the model and the testbench carry the new rule ([SKEW range of release 1.3 in the bench](runs/skew_range_01.rst)). Every older release builds from its own RTL, recreated from committed files by a chain of reverse patches, and `make release-1.0 release-1.1 release-1.2` give the recorded DEFs ([Older releases built from their own RTL](runs/releases_01.rst)).

Release 1.5 lays both 1.1 GHz levels out again from RTL with clock gates, for less power at the sign-off workload, as a drop-in replacement of release 1.3 (specification, Power). The coefficient bank and both skew memories are clocked through gates enabled by their own chip enables, since their Liberty views charge every clock edge, and the correlator totals, the skew buffers' change history and the servo port registers sit behind gates enabled by their load conditions, so every register loads exactly as before ([Power breakdown of release 1.3](runs/power_01.rst), [Equivalence of the clock gates with release 1.3](runs/equivalence_02.rst)). The trees copy each gate beside its registers, and the top's column is delayed to hold the clock arrival at every port group's registers within 10 ps of release 1.3's ([Release 1.5 layouts and clock arrival](runs/layout_1_5_01.rst)). Release 1.3's RTL of both levels is kept as a reverse patch, from which every older layout and the 1.25 GHz grade are built, and all eight recorded DEFs of releases 1.0 to 1.4 rebuild equal.

## Status

Both levels of release 1.5 are signed off. In the release run from a clean checkout of commit d826a48, with the locked limits and testbench beside it, `make signoff` gives SIGNOFF PASS for the partition `crosstrack_reader` and the top `crosstrack_top`, in both modes, with the outline goals and the power goals of the locked limits (at most 25.54 mW a partition and 122.18 mW in all), and with frozen tables that hold ports, pins, pin order and outline to release 1.3's DEFs built in the same run. `signoff run --release` then gives SIGNOFF PASS at both levels, and the project's own scripts for the targets that sign-off does not measure all pass in that same checkout, the clock arrival at every port group's registers within 10 ps of release 1.3's among them ([Release 1.5](runs/release_1_5.rst)). Release 1.3, which release 1.5 replaces, was signed off in its own release run ([Release 1.3](runs/release_1_3.rst)), and its layouts still build to their recorded DEFs.

Both levels of the 1.25 GHz grade (release 1.4) are signed off, and give SIGNOFF PASS again in release 1.5's release run, laid out from release 1.3's RTL recreated by its reverse patch. In the release run from a clean checkout of commit 89d2eb1, with the locked limits and testbench beside it, `make signoff` gives SIGNOFF PASS at all four levels, `crosstrack_reader_1250` and `crosstrack_top_1250` at 800 ps with frozen tables that hold ports, pins, pin order and outline to release 1.3's DEFs, and `signoff run --release` passes at all four. The project's own measures of both grades all pass in that checkout, and the six DEFs of releases 1.0 to 1.3 built there equal their records ([Release 1.4](runs/release_1_4.rst); the grade's layout runs are in [Sign-off of the 1.25 GHz grade](runs/signoff_07.rst)). The release-1.3 RTL is laid out unchanged: the end points that failed at 800 ps in the survey ([Timing survey of release 1.3 at 1.25 GHz](runs/survey_1250_01.rst)) closed with the layout's Vt swaps and sizing, and the grade has its own spare groups and power grids ([Top drop at 1.25 GHz and M8 trial](runs/ir_trial_1250_01.rst)).

Both levels of the compact derivative (release 1.6) are signed off. In the release run from a clean checkout of commit 28ab690, with the locked limits and testbench beside it, `make signoff` gives SIGNOFF PASS at all six configurations, `crosstrack_reader_compact` and `crosstrack_top_compact` among them, with their die-area and power goals (at most 7,500 and 44,000 um2, 25.54 and 122.18 mW) and frozen tables that hold ports and pin order to release 1.5's DEFs built in the same run, and `signoff run --release` passes at both compact levels. The project's own measures of the compact derivative and of both grades pass in that checkout, and the ten DEFs of releases 1.0 to 1.5 and of the 1.25 GHz grade built there equal their records ([Release 1.6](runs/release_1_6.rst)). The bank's findings DR-36 to DR-39 each have a test in `make bank-tests`, seen to fail on a bank that breaks its rule (`make bank-faults`, [Coefficient bank tests on the compact partition](runs/bank_tests_01.rst)). The layout runs are in [Compact derivative layouts](runs/layout_compact_01.rst), [Static drop of the compact top](runs/ir_compact_01.rst) and [Sign-off of the compact derivative](runs/signoff_compact_01.rst).

What is open:

- The saving of the memory gates, about 3.0 mW a partition and 3.7 mW at the top, rests on the memories' Liberty views, which charge every clock edge the same energy whatever the chip enable. A real memory's idle clock power was not modelled ([Power of release 1.5](runs/power_02.rst)).
- That the gated memories see the same accesses as in release 1.3 rests on the memory models doing nothing on an edge with the chip enable low. The equivalence check proves every register and the gates' form against release 1.3 with the gates patched in, and a proof with the memories modelled ended without an answer after 7.8 minutes ([Equivalence of the clock gates with release 1.3](runs/equivalence_02.rst)).
- The top's own logic, its total less its memory power as the review asks, is 8.98 mW against 14.02 mW. That figure leaves out the skew memories' Liberty power, which the 15.576 mW of release 1.3 on which the 14.02 mW rests includes, so release 1.3 already met it with 9.38 mW. The top's whole power table is 11.47 mW against 15.576 mW ([Power breakdown of release 1.3](runs/power_01.rst)).
- The decision registers' clock arrival is the closest to the 10 ps bound, at +5.2 ps. The trees move by as much from one placement to the next as the settings do, so the top's column is aimed at a fixed arrival by the placement's estimate, which lay 12 to 23 ps above the extracted arrival in the layouts tried ([Release 1.5 layouts and clock arrival](runs/layout_1_5_01.rst)).
- The coefficient relay stations and the request stations are not gated, since their load reads a valid/ready stop (design review finding DR-34), and sizing and Vt recovery on data paths were not tried. Both power goals were met without them.
- A 1.25 GHz partition may draw at most 33.9 mW, 2.8 mW above its measured 31.16 mW, before its own 0.4% share of the drop binds. That ceiling is scaled from the release run's drop and was not run at that power (specification, Speed grade 1.25 GHz).
- The 1.25 GHz grade's smallest margin is the flat hold slack at FF, +1.9 ps on `dec_valid` to the top's decision port register.
- Two mutants of the partition survive, each with its reason in [Mutant 26 and the range of the normalised terms](runs/mutants_04.rst). Mutant 26 changes the value of the solver's clamp, which no input allowed by the specification reaches (specification, Range of the normalised terms). The model's tests check that bound on drawn sectors and meet both ends of the range. Mutant 103 is equivalent in every reachable state.
- The protocol checkers are bound into the testbench in the project's own RTL runs (`make assertions-bench`), not in sign-off's bench, whose design check refuses a testbench that reaches inside the design ([Protocol checkers bound from the bench](runs/assertions_01.rst)).
- The top's static drop on VSS is 1.71% against its 2.0% share, and 2.00% together with the partition's against 2.5%. Its cause is the position of the bumps against reader 0 ([Static drop at the top by rail and bump](runs/ir_01.rst)), and the figure rests on the assumed bump map.
- The partition's spare grid is coarser than the spare reach of 15.3 um, because its starting utilization must stay below 52.5%. Its register block has every kind of spare within 12.6 um, but logic cells elsewhere lie up to 26.7 um from the nearest spare of a kind, and the 95th percentile is 18.9 um at most. The top's grid is at the reach.
- Sign-off's design check takes at most twelve testbench runs a level, so the top's run skew_range plays the vectors of skew_bits as its traffic and takes its place in the top's list. The partition's list keeps skew_bits ([SKEW range of release 1.3 in the bench](runs/skew_range_01.rst)).
- The sign-off configurations of releases 1.1 to 1.3, with the top's frozen tables against releases 1.0 to 1.2, are not kept as files of their own, since a configuration must include the locked limits file of its own name, and that file now holds release 1.5's power goals. Their last runs stay recorded in [Release 1.1](runs/release_1_1.rst), [Release 1.2](runs/release_1_2.rst) and [Release 1.3](runs/release_1_3.rst). `make mask-list` still runs release 1.3's frozen check with every layer held, from the top's configuration with release 1.3's files.
- The east inputs' room in flat timing is 58.3% against a budget of 52%. The budgets were kept from the first rebudget, since each still lies between its outside delay and its room (bus plan).
- Two mutants of the compact bank survive sign-off's draw, within its bars (28 of 30 and 18 of 20). Mutant 106 leaves the stream's read flag set, which stops every later bank command. The locked testbench issues no bank command after a stream, and four of the bank tests catch it, but sign-off does not run them. Mutant 23 is equivalent under the specified reset of at least 8 cycles ([Mutants of the compact partition's bank](runs/mutants_05.rst)).
- The bank tests run in the four-state simulator, not in sign-off's bench. The bound test starts its streams by forcing the selection inside reader 0 and runs no sector through the estimator, and the unit benches drive the bank's reset without the partition's synchronizer ([Coefficient bank tests on the compact partition](runs/bank_tests_01.rst)).
- The compact bank's command bound (13 and 17 core cycles, 20 `axi_clk` cycles at reader 0) rests on selections at least a sector of 256 cycles apart, which the specification's sector length gives. A shorter sector is outside the specification.
- The wide bank's beat register gate, older than release 1.5, has an enable that reads `coef_ready` through its beat advance, where the specification said no gate's enable read a valid/ready stop. The specification now says so, and the released RTL is unchanged. The compact bank's gates read no stop.
- The compact top's grid was to be settled by a drop check on its first placed layout, but sign-off's drop check needs extracted wires, so the trial ran on the first routed compact top, which kept release 1.5's grid (1.63% VDD and 1.73% VSS with partitions at 24.05 mW, [Static drop of the compact top](runs/ir_compact_01.rst)).
- The protocol checkers were not bound into the compact partition's runs, and were not run at 800 ps.
- Paths through the SRAMs, power and drop rest on the SRAMs' typical-only Liberty and on their power from the requirements, and are estimates.

Figures below come from the release-1.5 run from a clean checkout of commit d826a48 ([Release 1.5](runs/release_1_5.rst)), sign-off and the project's scripts alike, unless a row names another run. The 1.25 GHz column equals the release-1.4 run of commit 89d2eb1 ([Release 1.4](runs/release_1_4.rst)). The compact column comes from the release-1.6 run from a clean checkout of commit 28ab690 ([Release 1.6](runs/release_1_6.rst)), whose figures equal those of the work build at the same commit.

| Target | Specification | Measured | Run | Measured, 1.25 GHz ([Release 1.4](runs/release_1_4.rst)) | Measured, compact ([Release 1.6](runs/release_1_6.rst)) |
|---|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 30 checks, and under `--release`; frozen against release 1.3 | `make signoff`, `signoff run --release` | SIGNOFF PASS at 800 ps, 30 checks, and under `--release`; frozen against release 1.3 | SIGNOFF PASS, 29 checks, and under `--release`; frozen against release 1.5 (ports, pin order) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 31 checks, and under `--release`; frozen against release 1.3 | `make signoff`, `signoff run --release` | SIGNOFF PASS at 800 ps, 31 checks, and under `--release`; frozen against release 1.3 | SIGNOFF PASS, 30 checks, and under `--release`; frozen against release 1.5 (ports, pin order) |
| Release 1.5 against release 1.3 | a drop-in replacement | ports, pins, pin order and outline of both levels equal to release 1.3's DEFs; the partition's LEF equal; both synthesized netlists equal to release 1.3's RTL with the memory gates patched in | both sign-offs' frozen tables, `make equivalence-release` ([Equivalence of the clock gates with release 1.3](runs/equivalence_02.rst)) | frozen against release 1.3 | the top's synthesized netlist equal to release 1.5's top RTL (`make equivalence-top`, [Equivalence of the top with its RTL](runs/equivalence_03.rst)); the partition's netlist equal to its compact RTL in sign-off |
| Clock arrival at the port registers | each port group's mean at SS within 10 ps of release 1.3's | -2.5 to +5.3 ps: samples +5.3, decisions +5.2, coefficients +3.9, servo -2.3, AXI -1.6, partitions' west and east pins +2.7 to +3.5 | `make measure-clock` ([Clock arrival at the port registers](runs/measure_05.rst)) | no reference for the grade | -6.1 to +0.9 ps against release 1.5: samples -2.0, decisions -1.9, coefficients -2.2, servo +0.9, AXI -6.1, partitions' pins -1.8 to -2.6 |
| Spares | groups near the likeliest changes, every spare flop on a chain | 18 groups (234 cells) per partition, four of them at the register block, and 35 (455) at the top; every register of both register blocks within 15.3 um of a spare of each kind (12.6 um at worst in the partition, 14.2 um at the top); every spare flop, 18 per partition and 35 at the top, on a chain of its own clock | `make measure-spares`, `make scan-shift` | R = 13.58 um at 800 ps; worst register-block distance 12.23 um in the partition, 12.07 um at the top; 234 spare cells per partition | 18 groups (234 cells) per partition and 33 (429) at the top; every register of both register blocks within 15.3 um of a spare of each kind (10.3 um at worst in the partition, 12.9 um at the top); every spare flop, 18 per partition and 33 at the top, on a chain of its own clock |
| Core clock at SS, partition | 909 ps | setup +27.1 ps, hold +7.2 ps (FF); release 1.3: +39.2 and +9.0 | partition sign-off | 800 ps: setup +17.4 ps, hold +7.5 ps (FF) | setup +25.6 ps, hold +8.5 ps (FF) |
| Core clock at SS, top | 909 ps | setup +121.2 ps, hold +13.1 ps (FF); release 1.3: +113.5 and +11.2 | top sign-off | 800 ps: setup +44.9 ps, hold +10.9 ps (FF) | setup +112.5 ps, hold +10.8 ps (FF) |
| Flat timing across both levels | no negative slack | func setup +27.1 ps, hold +9.0 ps (FF); shift setup +850.4 ps, hold +9.4 ps (FF) | `make flat-timing` | func setup +20.9 ps, hold +1.9 ps (FF); shift setup +723.6 ps, hold +2.4 ps (FF) | func setup +26.8 ps, hold +8.5 ps (FF); shift setup +833.7 ps, hold +9.3 ps (FF) |
| Partition port budgets | rebudgeted from flat timing | west 58% in, 62% out; east 52% in, 62% out; each between its outside delay and room in flat timing (west 50.6% to 63.8% in, 55.2% to 72.1% out; east 35.6% to 58.3% in, 54.0% to 75.1% out) | `make flat-timing` ([Partition port budgets from flat timing](runs/budget_01.rst)) | west 59% in, 65% out; east 48% in, 64% out; each between outside delay and room | release 1.5's, each between outside delay and room (west 51.6% to 62.3% in, 52.7% to 70.2% out; east 36.6% to 55.7% in, 51.8% to 74.3% out) |
| Die | 3:1, long side east-west; locked goals 8,250 and 47,200 um2 | 376.704 by 125.184 um, 3.01:1, 47,157 um2; partition 69.120 by 119.232 um, 8,241 um2 | sign-off goals | the same outline, 47,157 and 8,241.3 um2 | 361.152 by 120.144 um, 3.006:1, 43,390 um2 (goal 44,000); partition 64.800 by 114.192 um, 7,399.6 um2 (goal 7,500) |
| Estimate latency | at most 400 cycles | exactly 115 - r cycles for reader r, checked on every estimate | testbench, every run ([Mutants with the estimate latency fixed](runs/mutants_02.rst)) | 115 - r cycles, the locked testbench on the final netlists in sign-off | 115 - r cycles, the locked testbench on RTL and final netlists in sign-off |
| Decision port to every correlator | at most 10 cycles beyond the set delay, equal in all partitions | 10 cycles in all four, synthesized and routed netlists, set delays of 48 and 8,163 bits | `make latency` | 10 cycles in all four, synthesized and routed netlists, 48 and 8,163 bits | 10 cycles in all four, synthesized and routed netlists, 48 and 8,163 bits |
| Sample port to the reader's buffer | at most 5 cycles | 5 cycles in all four, synthesized and routed netlists | `make latency` | 5 cycles in all four | 5 cycles in all four |
| Insertion delay | 595 ps on `clk`, 714 ps on `axi_clk` | 291.3 ps and 283.3 ps | `make measure-clock` | 324.0 ps and 315.5 ps | 291.7 ps and 276.8 ps |
| Partition utilization | 52% starting | 52.31% starting with the spares in release 1.3's outline, 64.8% routed | `make measure-utilization`, partition sign-off | 52.43% starting with the spares | 52.17% starting with the spares, 60.9% routed |
| Channels | at most 12 um | 12.0 um between partitions, 11.97 um to the top column | `make measure-channels` | 12.0 um and 11.97 um | 12.0 um and 11.97 um |
| SLVT share | at most 35% of cells | 3.8% partition, 6.2% top, 4.4% overall, free spares apart | `make measure-vt` | 8.3% partition, 16.3% top, 10.0% overall | 3.1% partition, 5.6% top, 3.6% overall |
| Static IR drop | 0.5% partition, 2.0% top, 2.5% together | 0.282% VDD and 0.291% VSS in the partition; 1.545% VDD and 1.711% VSS at the top, fed at 16 um bumps; 1.83% and 2.00% together. Release 1.3: 0.28% and 0.29%, 1.76% and 1.95%, 2.04% and 2.24% | both sign-offs | 1.25 GHz split 0.4%, 2.1%, 2.5%: partition 0.320% VDD, 0.367% VSS; top 1.637% and 1.589%; 1.957% and 1.956% together | partition 0.296% VDD, 0.303% VSS; top 1.607% and 1.705%; 1.90% and 2.01% together |
| Power | at most 25.54 mW a partition and 122.18 mW in all; the top's own logic reported against 14.02 mW | 24.05 mW a partition, 113.67 mW in all; the top's own logic 8.98 mW (its whole power table 11.47 mW). Release 1.3: 27.38 and 131.08 mW, own logic 9.38 mW (15.58 mW) | both sign-offs ([Power of release 1.5](runs/power_02.rst)) | 31.16 mW a partition, 149.21 mW in all | 23.77 mW a partition, 112.52 mW in all; logic outside the memories 8.56 mW a partition (release 1.5: 8.86) and 8.95 mW at the top (8.98) ([Power of the compact derivative](runs/power_03.rst)) |
| Layers | partitions M1 to M5, top to M7, power M8 and M9 | as specified, checked by sign-off's routing check | both sign-offs | as specified, sign-off's routing check | as specified, sign-off's routing check |
| Cells | 22,000 per partition, 19,000 at the top (estimates) | 17,563 logic cells per partition and 15,306 at the top; 110,539 placed with scan, buffers and repair, 1,391 free spare cells among them | both sign-offs, `make measure-vt`; choice of phases in [First synthesis and the correlated phases](runs/synth_01.rst) | 17,467 logic cells per partition, 15,298 at the top (sign-off) | 17,404 logic cells per partition, 15,306 at the top (sign-off) |
| Scan | full scan, four chains per partition and four at the top, AXI flops on their own | 20 chains shift their stitched length on both final netlists: 1,228, 1,228, 1,228 and 1,229 stages in each partition, 1,251, 1,251, 1,251 and 95 at the top; chain 19 holds the 95 AXI-domain flops with their spare | `make scan-shift` | 20 chains shift their stitched length | 20 chains shift their stitched length: 1,234 and 1,235 stages in each partition, 1,250, 1,250, 1,251 and 95 at the top |
| Coverage | 90% of lines and branches | top 99.26% and 97.96%, partition 99.35% and 97.47% | both sign-offs | top 99.25% and 97.97%, partition 99.35% and 97.49% | top 99.30% and 98.09%, partition 99.41% and 97.72% |
| Mutants | 85% of 30 and 70% of 20 | top 30 of 30 and 20 of 20; partition 29 of 30 and 19 of 20, one survivor out of reach of any specified input and one equivalent | both sign-offs ([Mutant 26 and the range of the normalised terms](runs/mutants_04.rst)) | top 30 of 30 and 20 of 20; partition 29 of 30 and 19 of 20 | top 30 of 30 and 20 of 20; partition 28 of 30 and 18 of 20 ([Mutants of the compact partition's bank](runs/mutants_05.rst)) |
| Protocol assertions | restored, each seen to fire | 12 checkers pass in all 12 testbench runs, each fires on its forced case (13 cases), and 5 clean cases pass | `make assertions-bench assertions-forced` ([Protocol checkers bound from the bench](runs/assertions_01.rst)) | not run at 800 ps | not run on the compact partition |
| Hand-off views | GDS, LEF, Liberty and SPEF by corner, netlist, SDC by mode | all 22 files of both levels of release 1.5 in `build/handoff`; against release 1.3 the partition's LEF is equal and the rest changed ([Integration notes](doc/integration.rst), Release 1.5) | `make handoff` | all 22 files in `build/handoff_1250` | all 22 files in `build/handoff_compact` |

The RTL was frozen at commit c956fcf ([RTL freeze](runs/rtl_freeze.rst)): a later RTL change needs a reason from a report, a review or a failing test, and the changes since are the register-map changes of releases 1.1 and 1.3, the clock gates of release 1.5 and the compact derivative's bank, whose last change followed a failing test of commands after a core reset. All runs are listed in [Runs](runs/README.rst).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's tests, the sign-off function checks with coverage and mutants at both levels and the function checks of the 1.25 GHz grade and of the compact partition, the bank tests and each one's fault, the protocol checkers on their forced cases and bound into the testbench, the partition's flow through detailed placement with its floorplan and scan checks, the equivalence check of that placed netlist against the RTL, of both levels' synthesized netlists against release 1.3's RTL with the memory gates patched in and of the top's netlist against its own RTL, `signoff run --early` at both levels of release 1.5, the 1.25 GHz grade and the compact derivative, and the four-state simulation of the top with either partition. Each step prints its time, and the last line counts the steps that passed and failed.

Other targets: `make bench` (the twelve testbench runs in a few seconds), `make cases` (regenerate the vectors with the reference model), `make synth`, `make place-reader route-reader views-reader` and `make route-top` (the partition and the top of release 1.5), `make release-1.5` (both), `make release-1.3` (the top of release 1.3, the change in metal alone on the top of release 1.2, with release 1.2's partition), `make rtl-1.3` and `make synth-1.3` (release 1.3's RTL from its reverse patch, and its synthesis at both levels), `make release-1.3-patch` (the reverse patch written again after a change of the RTL), `make equivalence-release` (both levels' netlists against release 1.3's RTL), `make release-1.0` (the routed release-1.0 top), `make release-1.1` (the ECO of release 1.1 on it), `make release-1.2` (both levels of release 1.2), `make signoff` (every level of both grades and of the compact derivative from the netlists to GDS, releases 1.0 to 1.3 included, then the whole sign-off of all six configurations, the partitions first), `make mask-list` (the masks that release 1.3 changed), `make measure` (the project's own scripts, the spare reach among them), `make scan-shift` (the scan shift simulation), `make assertions-bench` and `make assertions-forced` (the testbench runs with the protocol checkers bound, and each checker seen to fire once), `make handoff` (GDS, LEF, Liberty and SPEF by corner, netlist and SDC by mode of both levels), `make picture-routed`, `make picture-spares` and `make picture-eco` (the pictures above) `make grade-1250` or `make release-1.4` (both levels of the 1.25 GHz grade), `make bench-1250` and `make early-1250` (its function checks and early sign-off, in CI), `GRADE=1250` on `make measure`, `make scan-shift` and `make picture-routed` (the same at 800 ps, `make all-1250` runs all three), `make bank-tests` and `make bank-faults` (the compact bank's tests, and each seen to fail on its fault patch), `make equivalence-top` (the top's netlist against its RTL), `make four-state-compact`, `make grade-compact` (both levels of the compact derivative; `make synth-compact`, `make place-reader-compact`, `make route-reader-compact` and `make place-top-compact` for its stages), `make bench-compact` and `make early-compact` (its function checks and early sign-off), `GRADE=compact` on `make measure`, `make scan-shift`, `make picture-routed` and `make handoff-grade` (`make all-compact` runs the first three) and `make all`, which rebuilds every result from the committed files. `build/` holds every output and is never committed.

Each stage (synthesis of each level and of each older release's RTL, then for each release's build of each level floorplan, placement, clock tree, routing, finish and views, the top's ECO of release 1.1 and its change of release 1.3, each with its finish) keeps a stamp in `build/stamps/` with the hashes of the files it reads and of the stages before it. Make redoes a stage when that content changes, together with the stages after it, and not for the dates that a checkout gives its files, so a kept `build/` serves a fresh clone. Deleting a stage's stamp redoes that stage ([Stages reused by content, not by date](runs/reuse_01.rst)).

The project needs the machine's `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Python 3 with pytest, and the synthesis, layout, simulation and equivalence tools named in [Tools](tools/README.rst), which also gives their versions and which tool runs each step.
