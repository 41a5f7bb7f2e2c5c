=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan. They worked concrete cases through it, recomputed its budgets and reported only faults that they could show with a failing case. Each finding below gives that case, its severity, the fix now in the plan or the reason for none, and the test or run that covers it. Testbench runs are named by their ``+test`` argument. Figures of layout runs come from the released layouts, signed off in `Sign-off with the outline goals and no idle buffers <../runs/signoff_03.rst>`__ and `Release 1.0 <../runs/release_1_0.rst>`__ and measured in `Targets outside sign-off on the final layouts <../runs/measure_04.rst>`__, and for release 1.1 signed off and measured in `Release 1.1 <../runs/release_1_1.rst>`__.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A reader centred on the plus track gives an offset of exactly +1.0, which wraps to -1.0 in a signed fraction and selects set 0, the minus-track set. With noise, weights of (-0.02, 0.03, 0.99) give 1.01 and pass every flag test.
     - high
     - The solver compares \|num\| with den before dividing, saturates to -1 and to 1 - 1 LSB (sets 0 and 63) and flags a saturated estimate.
     - Model tests with weights (0, 0, 1), (1, 0, 0) and just beyond each end. Testbench offset_ends.
   * - DR-2
     - At a detector latency of 256 cycles a decision reaches the correlator 265 cycles after its sample. Reader 0 wrote its samples at cycle 2 and needed 262 cycles of storage, but the buffer holds 255.
     - high
     - Every reader writes at cycle 5 after 3 - ``reader_index`` padding stages, and a read side of at least 5 cycles follows the buffer. The delay is set in samples, and the range from L_MIN to 1,024 is derived in the specification.
     - Testbench latency_max and latency_min, in every reader.
   * - DR-3
     - An AXI reset two cycles into an 11-cycle write to reader 0 leaves an untagged response, which the next access takes, so every later access gets the previous one's response. A core reset clears a station that holds a read, so RVALID never rises. At core reset release the top runs before the partitions, so a request can reach a station still in reset.
     - high
     - The core-side node keeps an outstanding flag, and after an AXI reset the slave holds ready low until it clears. An access cut by a core reset is answered with SLVERR, ready stays low until the partitions have left reset, and relay stations hold stop in reset.
     - Testbench reset_axi and reset_core, each reset in mid-access to reader 0 and to the top, and an access in the first cycle after each reset.
   * - DR-4
     - The AXI slave holds a request for one AXI period, two core edges, so a core-side station takes it twice and two responses return. A response offered for one core cycle that ends where ``axi_clk`` does not rise is never seen.
     - high
     - The top's node takes a request, and changes the response it offers, only in a core cycle that ends on an ``axi_clk`` edge.
     - Testbench axi_phases, with accesses on both divider phases and an assertion of one response per request.
   * - DR-5
     - Held in the core reset, the divider stops ``axi_clk``, so with both resets released together the AXI side never sees its own reset. Without a reset its flop is unknown in four-state simulation.
     - medium
     - The phase flop is cleared once at the start of each core reset and then toggles. Each reset is held for at least 8 core cycles.
     - Four-state run with both resets released on one edge. Testbench reset_axi, with an AXI reset during a core reset.
   * - DR-6
     - The equalizer takes beats 0 and 1, beat 2 is offered with ready low and a core reset withdraws it. The next set sends beats 0 to 3, so the equalizer sees six beats before the last.
     - medium
     - Each beat carries its number on ``coef_beat``, and the interface states that a core reset can withdraw a beat on offer.
     - Testbench reset_core, with a beat on offer and ready low, checked by the bench's equalizer model.
   * - DR-7
     - The bank (46.8 um) and the buffer (33.6 um) along the 114 um west edge block M1 to M4 over 80 um. About 640 pins on the remaining 33.6 um would fill 91% of the M4 tracks.
     - high
     - Both macros sit along the south edge, clear of the west and east edges, and the pins use M4 over the full height of both edges. The pin count per edge is derived in the specification.
     - Floorplan check (pin sides, macro orientation), in CI. Global route of the partition: one track over the adjusted capacity on one gcell edge and none over the full capacity, then a detailed route with no violation (``make route-reader``).
   * - DR-8
     - The memories alone draw 42 mW over 360 by 120 um, about 1 W/mm2. Point feeds 50 um apart give 1.6% from the memories alone, above a top share of 1.5%, while a partition fed at its pins drops about 0.2%.
     - medium
     - The shares are 0.5% in a partition and 2.0% at the top, and the top is fed over 16 um pads at a 50 um pitch on the M9 straps.
     - Sign-off IR check at both levels with those sources: 0.28% on VDD and 0.29% on VSS in the partition, 1.75% and 1.93% at the top, against 0.5% and 2.0%.
   * - DR-9
     - The solver and the Gram transfer run after the next sector has started, so the accumulators need holding copies.
     - low
     - The totals and the Gram terms are copied to holding registers at the sector end.
     - Testbench workload, with starts on the cycle after an end.
   * - DR-10
     - A tap or delay written during a sector, or the first sector after a reset, gives a misaligned fit that passes the flag tests.
     - low
     - Shadow registers take effect at the next sector start after a commit, and a sector that starts before the buffers have filled is held and flagged.
     - Testbench taps_mid_sector, and reset_core with a sector right after the reset.
   * - DR-11
     - A request to an address that no node claims leaves the chain and is never answered.
     - low
     - The top's node answers it with SLVERR.
     - Testbench axi_phases, with accesses to unmapped windows and offsets.
   * - DR-12
     - The 64x256 macro has no write mask, so a partial firmware write would copy stale staging words.
     - low
     - A valid bit per staged word and a read-modify-write at commit.
     - Testbench bank_partial.
   * - DR-13
     - A clock gate enabled every other cycle gives a clock that is high for 455 ps of 1,818 ps, not a 50% divide by 2.
     - low
     - The generated clock uses edges 1, 2 and 5 of ``clk``.
     - Sign-off timing in the functional mode.
   * - DR-14
     - The AXI branch may spend its 714 ps cap while the core tree sits near 560 ps, which skews every timed path between the domains and every chain that mixes them.
     - low
     - The AXI branch is balanced to the core tree, and the AXI flops have a scan chain of their own.
     - The insertion and skew script (``make measure-clock``): the AXI flops at 287.4 to 289.8 ps and the core flops at 270.2 to 301.6 ps from the ``clk`` port, and the partition hops between -70.7 and +12.1 ps of capture less launch. Flat timing across both levels in both modes (``make flat-timing``), in which the paths between the domains are timed with the rest: setup +26.2 ps and hold +7.8 ps in the functional mode, +853.6 ps and +9.8 ps in the shift mode.
   * - DR-15
     - About 1,300 transport flops per partition may be missing from the 22,000-cell estimate, which would raise the first outline to about 61%.
     - low
     - The outline is set from the first synthesis at 52%.
     - First synthesis, cell count by unit and the utilization figure.

Sign-off timing also needs a layout, so the DR-13 check gives slack only once the partition and the top are routed.

Second review
=============

A second review of the revised plan found five more cases. The plan now handles them as follows.

.. list-table::
   :header-rows: 1
   :widths: 7 33 38 22

   * - Id
     - Failing case
     - What the plan does now
     - Covered by
   * - R2-1
     - Three tap sets need several writes, so a sector could start with a mix of old and new taps.
     - A COMMIT register. All shadows at both levels are copied together at the first sector start after it, and shadow writes are refused with SLVERR while a commit is pending.
     - Testbench taps_mid_sector, with every tap doubled in stages.
   * - R2-2
     - A new coefficient set could meet one that the equalizer has not finished taking.
     - The set in progress always finishes. One pending set index is kept and overwritten by newer estimates, and the bank is read for it only after beat 3 has left the beat register.
     - Testbench coef_backpressure.
   * - R2-3
     - ``dec_adj_valid`` was lost in the skew buffer.
     - The buffer is written every cycle, and the times at which ``dec_adj_valid`` changes are queued and replayed after the set delay. Invalid adjacent decisions enter the FIR as 0, and a sector with any invalid adjacent decision holds, flagged and with the set unchanged.
     - Testbench skew_bits (at the top, within skew_range), with a gap in ``dec_adj_valid`` inside a sector. Model tests.
   * - R2-4
     - Adjacent tracks could be aligned only to four bits.
     - Each set delay is given in bits. A shift of 0 to 3 bits follows each skew buffer, and its register stage counts in the set delay.
     - Testbench skew_bits (at the top, within skew_range). Model test of a set delay that is not a multiple of 4.
   * - R2-5
     - A sector flagged for unfilled buffers still changed the coefficient set.
     - Unfilled skew or sample buffers hold the set. The top's fill status travels with the sector markers as the hold bit.
     - Testbench reset_core, with a sector right after the reset.

Release 1.2 plan
================

The plan for release 1.2, spare cells in the base layers of both levels laid out again from the release-1.1 RTL, was read for faults between its parts before the work began. The five findings and what covers them:

.. list-table::
   :header-rows: 1
   :widths: 7 33 30 30

   * - Id
     - Failing case
     - What the plan does now
     - Covered by
   * - DR-16
     - With one work folder and one chain of stamps per level, a spare stage in a level's configuration also changes release 1.0's floorplan stamp, and the top's release-1.0 rebuild reads the partition's new views, so its DEF no longer matches and the release-1.1 ECO on it no longer matches either.
     - Release 1.2 is a flow variant of its own at both levels, with its own configuration file that includes the level's first one, its own stamps and its own output folder. The configurations of releases 1.0 and 1.1 are unchanged.
     - ``make release-1.0`` and ``make release-1.1`` in the release checkout, with the top's DEF checksums of both releases (`Release 1.2 <../runs/release_1_2.rst>`__).
   * - DR-17
     - With releases 1.1 and 1.2 built side by side, sign-off's files, the partition's views and the measure, scan, latency and hand-off targets point at fixed paths, so the frozen table may compare 1.2 with itself, or the figures may come from 1.1.
     - Each release has its own folder (``build/LEVEL/release_1_2``, the top's ``release_1_0`` and ``release_1_1``). Sign-off's ``[frozen]`` starts at release 1.1's DEF of each level, and every other file, view and target reads release 1.2.
     - Sign-off of both levels, whose frozen tables count the spares among the added cells against the release-1.1 DEFs (`Sign-off of release 1.2 <../runs/signoff_05.rst>`__).
   * - DR-18
     - Spares made after global placement come after the scan stitching in the same hook, so a spare scan flop is on no chain, and a spare near the AXI slave stitched on the wrong clock breaks the AXI chain.
     - Spare flops are scan flops made before the stitching, each on its region's clock, and are stitched into their domain's chains.
     - The scan shift through all 20 chains, the floorplan check's chain balance and AXI chain, and that check seen to fail on a chain cut at a spare flop (`Spare cells of release 1.2 <../runs/spares_01.rst>`__).
   * - DR-19
     - ``dont_touch`` on a spare flop stops the clock tree builder, and a spare flop with its clock tied is an unclocked endpoint.
     - ``dont_touch`` is set on the combinational spares and their tie cells only. Spare flops are clocked from their region's root clock net, with D tied, and left free.
     - The clock tree stage with the spares in, and sign-off's clock, constraint and structure checks (`Sign-off of release 1.2 <../runs/signoff_05.rst>`__).
   * - DR-20
     - The starting-utilization script reads the floorplan database, which holds no spares, so it reports 51.9% whatever their count, and its bar of one point would pass 52.9%. Counting spares in the outline script would widen the die and fail the frozen outline.
     - The starting figure adds the spares' area from the placed database to the floorplan's cell area over the same free area, with a bar below 52.5%. The outline script does not see the spares.
     - ``make measure-utilization`` on the release-1.2 partition, 52.28%, and seen to fail at 52.62% on a placed database with every spare doubled (`Spare cells of release 1.2 <../runs/spares_01.rst>`__).

Release 1.3 plan
================

The plan for release 1.3, the SKEW bound made in metal alone on the spares of the routed release-1.2 top, was read for faults between its parts before the work began. The five findings and what covers them:

.. list-table::
   :header-rows: 1
   :widths: 7 33 30 30

   * - Id
     - Failing case
     - What the plan does now
     - Covered by
   * - DR-21
     - The bound changes a line of ``control_registers.sv`` that the release-1.0 reverse patch uses as context, so release 1.0 no longer builds. The release-1.2 top was laid out from the current synthesis, so the change would lay release 1.2 out again with the bound in it, and the ECO's start would need no change.
     - Each older release builds from its own RTL, recreated from committed files by a chain of reverse patches (``eco/release_1_2.patch``, then ``eco/release_1_0.patch``), with its own synthesis feeding its own layout. The 1.3 synthesis is only the equivalence reference and the source of the patch.
     - ``make release-1.0 release-1.1 release-1.2`` from an empty build folder, with all five DEF checksums equal to those recorded (`Older releases built from their own RTL <../runs/releases_01.rst>`__), and again in the release checkout (`Release 1.3 <../runs/release_1_3.rst>`__).
   * - DR-22
     - ``[frozen] layers`` names layers that must stay unchanged. Listing the changed layers fails on every patched net and leaves the upper layers uncompared.
     - The top's table holds every via and metal from V3 up, by the technology LEF's names, with base layers and clock tree. ``make mask-list`` holds every layer in a run of its own and gives the mask list.
     - The top's frozen table against release 1.2, and the mask list of V1, M1, M2, V2 and M3 (`Metal-only change for release 1.3 <../runs/metal_eco_01.rst>`__).
   * - DR-23
     - Taking the nearest spare of each kind empties the groups at the register block first, so the reach measure, which then counts them as logic, fails.
     - The patch is mapped on paper first, with joined-input stand-ins. The change takes spares by script and passes over one whose loss would leave a register-block flop without a free spare of its kind within R. The reach measure runs on the patched database before routing and counts used spares as logic.
     - ``make measure-spares`` on release 1.3, and the same measure in the change's stage (`Metal-only change for release 1.3 <../runs/metal_eco_01.rst>`__).
   * - DR-24
     - A patch found from the D-pin cones alone touches only the SLVERR register, so a refused write would still be taken. One gated in front of the clock gate's enable without the reset term would hold the old value in the first cycle of a core reset.
     - The two end points are named: the SLVERR register's refused term and the shadow clock gate's write term, whose other input, the core reset, is left as it was.
     - Equivalence of the 1.3 top with the 1.3 synthesis in sign-off, and the netlist runs of the testbench's skew_range case, with a SKEW write of 8,170 in the first cycle of a core reset (`SKEW range of release 1.3 in the bench <../runs/skew_range_01.rst>`__, `Sign-off of release 1.3 <../runs/signoff_06.rst>`__).
   * - DR-25
     - A 1.3 change file in ``eco/changes``, or a metal-only mode in release 1.1's ECO stage, would change release 1.1 and ``make signoff`` with it.
     - The 1.3 change and the spare procedures are files of their own in ``eco/metal`` and ``flow/scripts``, under a stamp of their own. Release 1.1's change file and ECO stage are unchanged.
     - ``make release-1.1`` to DEF 62f2d78a (`Older releases built from their own RTL <../runs/releases_01.rst>`__, `Release 1.3 <../runs/release_1_3.rst>`__).

Release 1.4 plan
================

The plan for release 1.4, the 1.25 GHz grade of both levels, was read for faults before the work began. The five findings and what covers them:

.. list-table::
   :header-rows: 1
   :widths: 7 33 30 30

   * - Id
     - Failing case
     - What the plan does now
     - Covered by
   * - DR-26
     - Synthesis aimed at 90% of 800 ps grows the correlator beyond the 13.3 um2 left under the partition's utilization bar, and the outline may not grow.
     - The grade lays out the release-1.3 synthesis unchanged; the speed comes after placement from Vt swaps and sizing, which keep the footprints.
     - ``make measure-utilization GRADE=1250``: 52.43% with the spares, target 52%, bar below 52.5% (`Sign-off of the 1.25 GHz grade <../runs/signoff_07.rst>`__ and the release run, `Release 1.4 <../runs/release_1_4.rst>`__).
   * - DR-27
     - Paths with less than 109 ps of slack at 909 ps fail at 800 ps, the divider's remainder loop among them, which may not take a pipeline register.
     - The release-1.3 netlists were timed at 800 ps first and the failing end points grouped by unit with a fix for each. Every group closed in the layout, with no RTL change.
     - The survey (`Timing survey of release 1.3 at 1.25 GHz <../runs/survey_1250_01.rst>`__); sign-off of both 1.25 GHz levels with the locked testbench on their final netlists, and ``make latency GRADE=1250`` on the synthesized and routed netlists (`Sign-off of the 1.25 GHz grade <../runs/signoff_07.rst>`__ and the release run, `Release 1.4 <../runs/release_1_4.rst>`__).
   * - DR-28
     - The top's VSS drop scales to about 2.22% at 1.25 GHz against 2.1%.
     - The top's power and drop check ran on the release-1.3 database with the partition's power scaled, and with a trial M8 grid; the trial was adopted for the grade. The partition's power ceiling was first set from the trial and then from the grade's own partition drop, 33.9 mW.
     - The trial (`Top drop at 1.25 GHz and M8 trial <../runs/ir_trial_1250_01.rst>`__); both drop checks at sign-off, 0.367% VSS in the partition and 1.637% VDD at the top (`Sign-off of the 1.25 GHz grade <../runs/signoff_07.rst>`__ and the release run, `Release 1.4 <../runs/release_1_4.rst>`__).
   * - DR-29
     - The spare measure read a fixed 909 ps, so it passed a partition whose farthest register was 14.39 um from a spare against a reach of 13.6 um at 800 ps.
     - The measure reads the period from the level's SDC and stops when the SDC gives none; the register blocks get several spare groups.
     - ``make measure-spares GRADE=1250``: R = 13.58 um, worst 12.23 um; seen to fail on the first 1.25 GHz layout at 22.36 um, and on an SDC without a period (`Sign-off of the 1.25 GHz grade <../runs/signoff_07.rst>`__ and the release run, `Release 1.4 <../runs/release_1_4.rst>`__, `Project checks seen to fail once <../runs/checks_01.rst>`__).
   * - DR-30
     - Freezing the top's pins while the partition's move fails the frozen table or makes about 400 wires jog west of reader 0.
     - Both levels keep the outline, ports, pins and pin order of release 1.3, by frozen tables against release 1.3's DEFs.
     - The frozen tables of both 1.25 GHz sign-offs, 0 changes in each item (`Sign-off of the 1.25 GHz grade <../runs/signoff_07.rst>`__ and the release run, `Release 1.4 <../runs/release_1_4.rst>`__).

Release 1.5 plan
================

The plan for release 1.5, the 1.1 GHz part laid out again for less power as a drop-in for release 1.3 under the same level names, was read for faults before the work began. The five findings and what covers them:

.. list-table::
   :header-rows: 1
   :widths: 7 33 30 30

   * - Id
     - Failing case
     - What the plan does now
     - Covered by
   * - DR-31
     - Every older partition and both 1.25 GHz levels were laid out from the current partition synthesis, the 1.25 GHz top from the current top synthesis, and the grade's sign-off listed the current RTL files. The first clock gate in the RTL would lay releases 1.0 to 1.4 out again with the gate in them, so none of the eight recorded DEFs would be met, and a frozen table against a release-1.3 DEF rebuilt from the new netlist would compare release 1.5 with itself.
     - Release 1.3's RTL of both levels is recreated from a reverse patch (``eco/release_1_3.patch``, ``make rtl-1.3``) and synthesized on its own. Every older layout and both 1.25 GHz levels, with their sign-off configurations, read it, and the frozen references are release 1.3's DEFs built that way.
     - All eight recorded DEFs (partition 3e083353, 7f7141f5 and efacf49f, top 42ae273b, 62f2d78a, f329eeea, 1750d5f4 and 238dbaab) rebuilt equal before the first RTL change landed and after every flow change since, and again in the release run (`Release 1.5 <../runs/release_1_5.rst>`__).
   * - DR-32
     - A shorter clock tree moves the clock arrival at the port registers, against which the SoC balances its boundary, with no change in sign-off, because port delays are timed from the level's own arrival. One buffer level less at the top moves reader 0's sample and coefficient registers and the column's decision registers about 25 ps earlier, and the read channel loses that much hold on the coefficients.
     - ``make measure-clock`` holds the mean clock arrival at SS of each port group's registers within 10 ps of release 1.3's. A group that is missing on either side fails.
     - The measure seen to fail on a reference with one group shifted by 11 ps and on one with a group missing, and on the layout runs that it turned back (`Release 1.5 layouts and clock arrival <../runs/layout_1_5_01.rst>`__). ``make measure-clock`` on the release-1.5 layouts in the release run (`Release 1.5 <../runs/release_1_5.rst>`__).
   * - DR-33
     - Goals rounded to 25.5 and 122.0 mW would ask for 10.2% at the partition, and for 12.7% from the top's own logic when a partition falls just short.
     - The goals are 25.54 and 122.18 mW of total power, in the locked limits. The top's own logic (``power_mw`` less ``macro_power_mw``) is reported against 14.02 mW. That figure leaves out the skew memories' Liberty power, which the 15.576 mW base includes (`Power breakdown of release 1.3 <../runs/power_01.rst>`__), so only the locked totals bind.
     - The power goals of both sign-offs in the release run (`Release 1.5 <../runs/release_1_5.rst>`__).
   * - DR-34
     - A relay station loads on an enable that reads ``out_ready``. In reader 0 that is the ``coef_ready`` port, whose path to the station's registers is already the partition's worst, and a clock gate on that enable would end the path at the gate, whose clock arrives ahead of its registers.
     - No relay station is gated, so no gate's enable reads the stop of a valid/ready path.
     - The list of every clock gate in the specification (Power), in which no relay station, register node or coefficient streamer has a gate.
   * - DR-35
     - The plan's list of gated registers was wrong, and gating the offset stage's passed value, which loads every cycle, would change what the register holds, so a check that matches registers would fail.
     - The candidates come from the measured breakdown (`Power breakdown of release 1.3 <../runs/power_01.rst>`__), and the specification (Power) lists the gated registers and why. No gate changes what a register holds, because each gate's enable is the registers' existing load condition. The offset stage's passed value is not gated.
     - The equivalence checker proves both levels' synthesized netlists equal to release 1.3's RTL with the memory gates added by ``eco/release_1_3_memory_gates.patch`` (``make equivalence-release``, in CI), as recorded in `Equivalence of the clock gates with release 1.3 <../runs/equivalence_02.rst>`__.

Compact derivative plan
=======================

The plan for the compact derivative, the 1.1 GHz design with the coefficient bank on a 256x64 memory and both levels laid out again in smaller outlines beside release 1.5, was read for faults between its parts before the work began. The locked testbench meets none of these cases, since every bank command in its vectors comes before the stream starts. The four findings and what covers them:

.. list-table::
   :header-rows: 1
   :widths: 7 33 30 30

   * - Id
     - Failing case
     - What the plan does now
     - Covered by
   * - DR-36
     - With one 64-bit register after the memory, beats leave back to back only if word b + 2 is read in the cycle that beat b is taken. A load or a commit's merge read while beat 2 waits on a low ``coef_ready`` overwrites the memory output, and beat 3 carries a word of another set. Holding the output instead needs a chip enable or gate enable that reads ``coef_ready``, or an edge with the chip enable low, which the kit's model answers with an unknown read.
     - A set streams from a buffer of four 64-bit entries, filled by four reads on consecutive cycles whatever ``coef_ready`` does, each entry taking the memory output only in the cycle after its read. No gate's enable reads ``coef_ready``. The project's memory model gives an unknown read after an edge with the chip enable low (specification, Compact derivative).
     - ``bank_held_beat_tb`` (``make bank-tests``, in CI): reader 0's beat 0, 1, 2 or 3 held while a load and a commit of another set run, in 76 cases, each set received exactly. Seen to fail on ``tests/bank/faults/held_beat.patch`` (``make bank-faults``, in CI). The power goal of the compact partition's sign-off at the workload (`Coefficient bank tests on the compact partition <../runs/bank_tests_01.rst>`__).
   * - DR-37
     - If commits waited for a stream's last beat, a commit to reader 0 with ``coef_ready[0]`` held low would never finish. A BANK_CMD write is answered only when its operation has finished, and the AXI port handles one access at a time, so the whole register port would stop, also after an AXI reset.
     - A stream holds the port for its four reads only. A load finishes within 13 core cycles and a commit within 17 of the bank taking it, and the interface states the bound at the AXI port (Interface, Coefficient bank).
     - ``bank_bound_tb`` on the top with the compact partitions: with ``coef_ready[0]`` low and a beat on offer, a commit at most 19 and a load at most 17 ``axi_clk`` cycles against a bound of 20 (a FLOOR write takes 11), a STATUS read behind a commit 22 against 27, the bank within 13 and 17 core cycles, an AXI reset during a held commit, and an access in the first cycle after it. Seen to fail on ``bound.patch``, a commit that waits for the lane to drain.
   * - DR-38
     - A stream that becomes due after a commit of the same set has written two of its four words takes the port by priority and reads two new words and two old ones, a set that firmware never wrote.
     - A commit's write burst, once started, finishes before any stream read, and the stream starts at most three cycles later than in release 1.5 (Interface, Where requests meet).
     - ``bank_commit_stream_tb``: a stream of set 12 selected in every cycle from 3 before to 20 after a commit of the same set gave 72 whole sets, 27 old and 45 new, and no stream more than 3 cycles late. Seen to fail on ``commit_stream.patch``, a stream that interrupts the burst.
   * - DR-39
     - A core reset after two of a commit's four writes leaves the set half new in the bank, which no reset clears, so every later stream of that set is mixed.
     - A write burst under way finishes before the bank's command state and staging words take the reset, at most three cycles into a reset of at least 8. The access is still answered with SLVERR.
     - ``bank_commit_reset_tb``: core resets of 8 and 12 cycles 0 to 12 cycles after a commit, each set then wholly old (14) or new (12), no write 3 or more cycles into a reset. Seen to fail on ``commit_reset.patch``. ``bank_reset_command_tb`` found that the first form of the bank dropped a command in the three cycles after a reset, and passes on the changed bank.

Release 1.7 plan
================

The plan for release 1.7, the 1.25 GHz grade laid out again from release 1.5's RTL with its clock gates as a drop-in replacement of release 1.4 under the same level names, was read for faults before the work began. The two findings and what covers them:

.. list-table::
   :header-rows: 1
   :widths: 7 33 30 30

   * - Id
     - Failing case
     - What the plan does now
     - Covered by
   * - DR-40
     - The clock measure had no reference for the 1.25 GHz grade and passed with "no reference for this grade", while release 1.4's port registers lie 26 to 33 ps after release 1.5's. A grade built with release 1.5's trees and column aim would land every port group about 30 ps early with every check passing, and the read channel would lose that much hold on ``coef_data``.
     - Release 1.4's layouts, rebuilt from release 1.3's RTL to their recorded DEFs, are the reference of ``make measure-clock GRADE=1250``. The top's spine to the partitions and its column are delayed at the clock port and aimed at release 1.4's arrivals, the partitions by their pins and the latest tree of the partition's view. The power of the grade is measured with the arrivals held.
     - The measure failed on the first layout (the partitions 7.6 to 15.3 ps early) and on a later one (14 ps late), and with release 1.5's layouts in place of the grade's, every group 26.3 to 35.3 ps early (`Release 1.7 layouts <../runs/layout_1_7_01.rst>`__). The final layouts lie within -8.6 to +7.8 ps of release 1.4's in every group (Integration notes, Release 1.7).
   * - DR-41
     - Flat timing counts the top's input delays from a partition register, while the top's own timing counts from the column's registers, so the top's hold repair stops short on the column's inputs. Release 1.4 had +1.9 ps of flat hold at FF on ``dec_valid``, and a move of the column within DR-40's bound removes it.
     - The grade's top repairs hold after the tree on ``dec_*`` and ``scan_in*`` with the minimum input delay moved back by the difference of the two references, measured on the grade's own flat run and rounded up (20 ps), and keeps that input delay through the later stages, whose setup repair would otherwise take the buffers back. Flat hold at FF is read in both modes before sign-off.
     - Flat timing failed at -0.5 and -1.0 ps with the compact derivative's offset, and at -1.2 and -1.6 ps with offsets repaired after the tree alone. The final layouts hold +6.9 ps (func) and +3.0 ps (shift) at FF on the decision inputs, with the decision inputs' setup met (`Release 1.7 layouts <../runs/layout_1_7_01.rst>`__).

Release 1.8
===========

Two faults were found in release 1.7 and its predecessors after release, one in the top's RTL and one in the constraints of every level. Release 1.8 mends both in all three parts.

.. list-table::
   :header-rows: 1
   :widths: 7 33 30 30

   * - Id
     - Failing case
     - What the design does now
     - Covered by
   * - DR-42
     - Eight changes of ``dec_adj_valid`` at t0 to t0 + 7, then a sector start at t0 + 2,047 that applies a commit. The oldest change stayed in the queue in the cycle in which a read lane took the new set delay and in the next, so a change at t0 + 2,049, which fits, was refused: STATUS read 0x3 and every reader's estimate was held.
     - A change leaves the queue once it is 2,048 cycles old, whatever the read lanes do. A lane that steps onto it takes it in the same cycle, and a lane that retargets in that cycle starts after it with its value (Specification, Skew buffers).
     - ``make queue-tests``: sixteen cases, a lane retargeted at t0 + 2,046 to t0 + 2,049 by an applying sector start or by a SKEW write that changes the shadow, with the ninth change at t0 + 2,049 or t0 + 2,050. STATUS reads 0x1 and every estimate is unflagged with its exact set and offset. Ten cases fail on the old queue (``make queue-faults``, `Adjacent change queue at the end of its retention <../runs/queue_retention_01.rst>`__).
   * - DR-43
     - The functional constraints held ``scan_en`` at 0 and the shift constraints at 1, so no sign-off mode timed its tree, which reaches every scan flop's enable and every clock gate's test enable.
     - The shift mode of every level leaves ``scan_en`` free at the 5 ns shift clock with the scan ports' budget, so its fall ahead of a capture edge and its rise after one are signed off (Integration notes, Scan).
     - Sign-off of all six configurations in the release run of release 1.8 (`Release 1.8 <../runs/release_1_8.rst>`__).
