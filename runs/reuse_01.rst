=====================================
Stages reused by content, not by date
=====================================

Make used to redo a stage when one of its sources was newer than its output. A fresh checkout gives every source a new date, so a kept ``build/`` was redone from synthesis on. A clone of commit 0c2ed13 with the build folder of a finished layout showed it: ``make -n place-reader`` listed synthesis of the partition and then ``do-1_synth``, ``do-floorplan`` and ``do-place`` of the flow, although no file had changed.

Scheme
======

Each stage now has a stamp in ``build/stamps/``. The stamp holds a line of settings (the tool's version line and the flow's install folder), the SHA-256 of every file that the stage reads, and the hash of each earlier stage's stamp. Its rule runs on every call of make, even under ``make -n``, and rewrites the stamp only when that content differs, printing what changed. The output of a stage depends on its stamp and on the output of the stage before, so make compares stamps with outputs, and all of them lie in ``build/`` with the dates of the run that wrote them. The layout, which used to run as two targets (through placement, then to GDS), is split into five, one for each group of the flow's stages. Each still runs its stages unconditionally from the database saved by the stage before, so the flow's own make, with the netlist and SDC hidden by ``-o``, decides nothing. The partition's layout comes out unchanged. A build made with the rules of 0c2ed13 in a separate folder gave the same placed and final DEF, netlist, SPEF, SDC, LEF and slow Liberty of the partition, byte for byte. The two GDS files differ only in the date fields of their library and structure headers.

.. list-table::
   :header-rows: 1

   * - Stamp
     - Output that depends on it
     - Files hashed
     - Earlier stamps
   * - ``LEVEL.synth``
     - ``synth.v``
     - the RTL listed in the level's design file, its SDC, the sign-off SDC helper, the synthesis and library scripts
     - none
   * - ``LEVEL.floorplan``
     - ``2_floorplan.odb``
     - ``flow/LEVEL/config.mk``, the layout SDC, the level's SDC, the helper, the floorplan hooks
     - ``LEVEL.synth``, and for the top ``crosstrack_reader.views``
   * - ``LEVEL.place``
     - ``placed.def``
     - the placement hooks (``scan_stitch.tcl``)
     - ``LEVEL.floorplan``
   * - ``LEVEL.cts``
     - ``4_cts.odb``
     - the clock tree hooks and the scripts they source
     - ``LEVEL.place``
   * - ``LEVEL.route``
     - ``5_route.odb``
     - the routing hooks (``reader_routing.tcl`` in the partition)
     - ``LEVEL.cts``
   * - ``LEVEL.finish``
     - ``final.def``, ``.gds``, ``.v``, ``.spef``, ``.sdc``
     - the final report hook (``top_final.tcl`` at the top)
     - ``LEVEL.route``
   * - ``LEVEL.views``
     - LEF and Liberty by corner
     - ``reader_abstract.tcl``, the level's SDC, the helper
     - ``LEVEL.finish``
   * - ``bench.build``
     - the testbench binary
     - the RTL, SRAM models, bench files and the cell model
     - none

The hooks of a stage are read from ``config.mk``: a script under ``flow/scripts/`` counts for the stage whose variable names it (``POST_GLOBAL_PLACE_TCL`` for placement, ``PRE_CTS_TCL`` and ``POST_CTS_TCL`` for the clock tree, and so on), together with any script that it sources. A script under any other variable counts for the floorplan, the first stage. Synthesis reads the level's SDC and not the layout SDC. The layout SDC is first read where the netlist is taken into the flow (``do-1_synth``, in the floorplan target) and again by the clock repair hook, so a change to it redoes the layout from the floorplan and leaves synthesis alone. Only the lists of sources and macros count from a design file, so a new bench argument there no longer resynthesizes.

Runs
====

The rules are those of commit db2d11a. The partition and the top were built to GDS and views in the work tree's empty build folder with ``FLOW_THREADS=4``. ``make place-reader`` took 35.5 s (about 4 s of it synthesis), ``make route-reader views-reader`` 65.5 s and ``make route-top views-top`` 86.7 s. A fresh clone of the branch then had its ``build`` point at the same folder. In it, ``make -n place-reader`` printed only the three stamp checks::

   scripts/stamp.sh build/stamps/crosstrack_reader.synth
   scripts/stamp.sh build/stamps/crosstrack_reader.floorplan
   scripts/stamp.sh build/stamps/crosstrack_reader.place

``make place-reader`` ran no stage and took 1.4 s, and ``make -n route-top views-top`` printed the fourteen stamp checks and nothing else.

A comment added to ``constraints/crosstrack_reader_layout.sdc`` in the clone was found by the floorplan's stamp. Synthesis was not redone, and placement followed the floorplan (the flow's make lines are cut short to their targets here and below)::

   stamp crosstrack_reader.floorplan: constraints/crosstrack_reader_layout.sdc
   make ... do-1_synth
   make ... do-floorplan
   stamp crosstrack_reader.place: after crosstrack_reader.floorplan
   make ... do-place

``make -n route-top views-top`` then listed every later stage of both levels: the partition's clock tree, routing, finish and views, and the top from its floorplan to its views, since the top's floorplan reads the partition's views. ``make route-top views-top`` redid them in 2 min 45 s. Reverting the comment gives the stamp its old content back, but that content differs from what the stamp holds now, so the floorplan and placement were redone once more (32.6 s). The stamp keeps only the last content, not the outputs of earlier ones.

A comment in the level's SDC, ``constraints/crosstrack_reader.sdc``, which synthesis reads, redid synthesis as well::

   stamp crosstrack_reader.synth: constraints/crosstrack_reader.sdc
   stamp crosstrack_reader.floorplan: constraints/crosstrack_reader.sdc after crosstrack_reader.synth
   stamp crosstrack_reader.place: after crosstrack_reader.floorplan

A comment in the routing hook ``reader_routing.tcl`` left ``make -n place-reader`` empty and redid only routing and the finish (37.2 s), not the clock tree::

   stamp crosstrack_reader.route: flow/scripts/reader_routing.tcl
   make ... do-route
   stamp crosstrack_reader.finish: after crosstrack_reader.route
   make ... do-finish do-gds

Deleting ``build/stamps/crosstrack_reader.route`` redid routing and the finish in the same way.

The testbench binary follows its own stamp. ``make bench`` built it once in the work tree (1 min 45 s with the eleven runs), and ``make -n bench`` in the clone listed the runs and no build.

From an empty build folder, ``make ci SIGNOFF_CORES=4`` at commit ce2e619 ended in ``6 passed, 0 failed`` after 12.0 min. Its placement wrote the floorplan and placement stamps new, and the equivalence check proved the placed netlist equal to the RTL.

The check seen to act
=====================

A comment in the placement hook ``scan_stitch.tcl``, the script that stitches the scan chains after global placement, must redo placement. It did, and the floorplan and synthesis were kept (22.6 s)::

   stamp crosstrack_reader.place: flow/scripts/scan_stitch.tcl
   make ... do-place

With that hook moved away, make stopped before any stage that reads it::

   make: *** No rule to make target 'flow/scripts/scan_stitch.tcl', needed by 'build/stamps/crosstrack_reader.place'.  Stop.

A script under ``flow/scripts/`` that no ``config.mk`` names would be hashed by no stage, so since commit ce2e619 make refuses to start while one is there. An empty ``extra_probe.tcl`` gave::

   tools/flow.mk:97: *** no stage stamp covers flow/scripts/extra_probe.tcl: name it in a config.mk or among the check scripts.  Stop.

Three scripts are listed by name instead: ``reader_abstract.tcl``, which the views stamp hashes, and ``placed_checks.tcl`` and ``placed_timing.tcl``, which only checks run.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Case
     - Before (commit 0c2ed13)
     - After (commit db2d11a)
   * - fresh clone, kept build, ``make place-reader``
     - synthesis, floorplan and placement redone
     - nothing redone, 1.4 s
   * - fresh clone, kept build, ``make route-top views-top``
     - every stage of both levels redone
     - nothing redone
   * - layout SDC changed
     - floorplan, placement and every later stage
     - the same
   * - level SDC changed
     - synthesis and every later stage
     - the same
   * - routing hook changed
     - floorplan, placement and every later stage of both levels, since every hook was a prerequisite of placement
     - routing and finish of the partition, then the partition's views and the top
   * - placement hook changed
     - floorplan, placement and every later stage of both levels
     - placement and every later stage, the partition's floorplan and synthesis kept

Limits
======

Under ``make -n`` the stamp checks run and rewrite the stamps, so that the dry run lists the right stages. A dry run on a change that is then reverted therefore redoes the stage once. The recipes in the make files, the flow's own scripts and the kit's files under ``$FLOW_HOME`` are not hashed. Only the tool versions and the install folder are in the settings, and a changed recipe needs its stamp deleted. The thread count is not in the settings either. A stage that is redone redoes every stage after it, even when its output comes out the same. Sign-off, the hand-off copy, the measurements, equivalence, the latency and scan shift simulations are checks that run on every call and read the stage outputs. The simulation cell file and the scan chain lengths stay on dates, since they are made from installed files and build outputs only.
