==============================
Static drop of the compact top
==============================

The compact die carries nearly release 1.5's power on 8% less area, and the top's share of the drop, 2.0% per rail, was the likeliest miss (specification, Compact derivative). Its drop was therefore checked on the first compact top, with release 1.5's grid, before the grid was settled. The bump map keeps the rule of the integration notes (Power feed) on the smaller die: three rows 50 um apart centred on it, at y = 10.072, 60.072 and 110.072 um, 14 pads a row from at least 17 um inside the ends, 21 pads of 16 um on each rail. ``scripts/bump_sources.py`` on the compact DEF wrote 540 feed points on VDD and 567 on VSS.

The trial configuration was the compact top's own, in the build folder, without its frozen table and with each partition at release 1.5's 24.05 mW (``power.macro_mw``), since the compact partition had not yet been signed off. The placed DEF could not be judged, because the check extracts the routed nets for the power it needs::

   ERROR ir           0 of 1 items passed, 83 s
           error run: extraction found no routed net

So the check ran on the first routed compact top (commit 9cb0523, ``signoff run TRIAL.toml --only ir -j 4``), whose grid equals the placed one's::

   drop/VDD 1.6256 % (at most 2), 11.4 mV at u_reader3 (265.77, 59.946)
   drop/VSS 1.7251 % (at most 2), 12.1 mV at u_reader0 (35.365, 59.946)

.. list-table::
   :header-rows: 1

   * - Rail
     - Release 1.5 (sign-off)
     - Compact, first routed top
   * - VDD
     - 1.545%
     - 1.626% (11.4 mV, u_reader3)
   * - VSS
     - 1.711%
     - 1.725% (12.1 mV, u_reader0)
   * - Power in all
     - 113.67 mW
     - 114 mW, partitions at 24.05 mW

The worst VSS node is again reader 0's pin row, which has no VSS bump column to its west, and the drop there is nearly all the partitions' current. Scaled to the locked partition goal of 25.54 mW, it would read about 1.84%, still within the 2.0% share. The grid of release 1.5 is therefore kept at the compact top, and the 1.25 GHz grade's M8 pairs at 2.7 um (the record "Top drop at 1.25 GHz and M8 trial"), which cost M6 tracks over the partitions, were not needed. In its own sign-off the compact partition dropped 0.287% on VDD and 0.373% on VSS against its 0.5%, the latter at the sample buffer's clock buffer in the rows west of that memory.

Not checked
===========

The scaled 1.84% was not run. The drops rest on the workload's activity without glitches and on the SRAMs' power from the requirements, so they are estimates. The sign-off figures of the final top are in `Sign-off of the compact derivative <signoff_compact_01.rst>`__.
