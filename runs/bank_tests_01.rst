===============================================
Coefficient bank tests on the compact partition
===============================================

The compact derivative streams each coefficient set from a four-entry buffer in front of a 256x64 single-port memory (architecture, section Compact derivative). Design review findings DR-36 to DR-39 each ask for a test of that bank, and ``tests/bank`` now holds one testbench for each. Three are unit benches around ``coefficient_bank`` and ``coefficient_streamer`` from the compact partition's file list, with the project's ``fakeram_256x64`` model, which gives an unknown read after a write. The bound test runs ``crosstrack_top`` with the compact partition's files and starts each stream by forcing the streamer's selection input in reader 0 for one cycle, because a sector through the estimator would take thousands of cycles. ``make bank-tests`` runs the five tests, and ``make bank-faults`` applies one fault patch per test to a copy of the bank under the build folder. Runs of 2026-12-23 on commit 12c94dd, four-state, with an empty ``HOME``. Both targets together took 6 s.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 34 28

   * - Test
     - Finding
     - Clean
     - Fault (``tests/bank/faults``)
     - On the fault
   * - ``bank_held_beat_tb``
     - DR-36
     - pass
     - ``held_beat.patch``: the last buffer entry takes the memory output in every cycle of a set
     - fail, beat 3 unknown after a load or commit read while a beat waited (57 errors)
   * - ``bank_bound_tb``
     - DR-37
     - pass
     - ``bound.patch``: a commit's write burst waits for the lane to drain
     - fail, commit not done 17 cycles after the bank took it, and its AXI write never answered
   * - ``bank_commit_stream_tb``
     - DR-38
     - pass
     - ``commit_stream.patch``: the stream interrupts a write burst
     - fail, 9 sets mixed (for example beat 0 new and beats 1 to 3 old), bursts cut (36 errors)
   * - ``bank_commit_reset_tb``
     - DR-39
     - pass
     - ``commit_reset.patch``: the staging words take the core reset at once
     - fail, sets half new and half zero after a reset 7 or 8 cycles into a commit (4 errors)
   * - ``bank_reset_command_tb``
     - none
     - FAIL on the first bank, pass after its change
     - ``reset_command.patch``: the command state held in reset for three cycles after the reset ends, as in the first bank
     - fail, commands 0 to 2 cycles after the reset never done

The unit benches share ``bank_harness``, which checks every run at the equalizer side and at the memory's pins. A beat on offer stays unchanged until taken, beats of a set follow back to back, and beat 0 is on offer exactly 2 cycles after the stream's first read. A stream reads its four words on consecutive cycles from word 4s. It starts in the cycle it is due, or at most 3 cycles later and only while a write burst holds the port. Write bursts are four whole words from word 4s, no write comes 3 or more cycles into a core reset, and a load or commit is done within 13 or 17 cycles of the bank taking it. Each check was seen to fail on a throwaway change to a copy of the bank or the streamer (a stream of three reads, a burst that starts inside a reset, a stream held during a command's reads, a beat counter that skips, a lane that drops a held beat, a streamer that reads a cycle early or with no set selected), and the bound test's limit fired with a stricter value of 3.

Held beat (DR-36)
=================

Reader 0's lane holds beat 0, 1, 2 or 3 on a low ``coef_ready`` while a load and then a commit of another set start 6 cycles before to 12 cycles after the selection, 76 cases. For each held beat, commands used the memory in 201 to 210 cycles while it waited, and every set reached the equalizer exactly as it was in the bank.

Bound (DR-37)
=============

Response times are counted in ``axi_clk`` cycles from the first edge at which the request is on offer to the edge at which its response is taken, with ``bready`` and ``rready`` held high. In the bank they are counted in core cycles from the cycle the bank takes the command to the cycle of its done.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Access, reader 0
     - Measured
     - Limit
   * - FLOOR write, a beat held on the lane
     - 11
     -
   * - STATUS read alone
     - 6
     -
   * - BANK_CMD commit, a beat held
     - 15
     - 20
   * - BANK_CMD load, a beat held
     - 13
     - 20
   * - BANK_CMD commit, one or two stream bursts 0 to 12 cycles into it
     - 19
     - 20
   * - BANK_CMD load, the same sweep
     - 17
     - 20
   * - STATUS read offered with a FLOOR write, behind it
     - 18
     -
   * - STATUS read offered with a commit, behind it
     - 22
     - 27
   * - Load in the bank, core cycles
     - 13
     - 13
   * - Commit in the bank, core cycles
     - 17
     - 17

So a BANK_CMD write was answered at most 8 ``axi_clk`` cycles later than a FLOOR write. The figures for the interface are 11 cycles for the FLOOR write and at most 20 for a BANK_CMD write. The bank reached both bounds only with two stream bursts inside the command. After an AXI reset during a commit held with a beat on the lane, a FLOOR write presented in the first cycle after the reset was answered OKAY after 13 cycles and read back. The core reset reaches reader 0's bank 7 cycles after the port, and a BANK_CMD write reaches it 12 cycles after it is offered. Fifteen core resets were swept over a commit of eight staged words, 12 of them reaching the bank 1 to 12 cycles after it took the commit. Every commit was answered SLVERR, and a load presented in the first cycle after each reset found the set old 9 times and new 6 times, never mixed.

Stream and commit (DR-38), commit and reset (DR-39)
===================================================

A stream of set 12 selected 3 cycles before to 20 cycles after a commit of the same set, with all eight words staged, with three, and with a beat held, gave 72 whole sets, 27 old and 45 new. Nine streams started late behind a write burst, at most 3 cycles. Core resets of 8 and 12 cycles starting 0 to 12 cycles after a commit is taken left the set old 14 times and new 12 times. Every commit whose write burst had started before the reset ended new, and 12 words were written inside a reset, none 3 or more cycles into it.

Commands after a core reset
===========================

``bank_reset_command_tb`` presents a load or a commit 0 to 5 cycles after a core reset of 8 cycles ends. A command in the first three of those cycles is dropped: the bank stays idle and never signals done. The bank's ``reset_age`` register holds the command state in reset for three cycles after ``rst_n`` rises, and ``command_valid`` has no ready. A trace of the harness with a load in the first cycle after a reset of 8 cycles and another 9 cycles later (``state`` 0 is idle, 1 read, 2 merge)::

   cycle 37 rst_n 0 reset_age 111 writing 0 state 0 command_valid 0 command_load 0 command_done 0 memory_enable 0
   cycle 38 rst_n 1 reset_age 111 writing 0 state 0 command_valid 1 command_load 1 command_done 0 memory_enable 0
   cycle 39 rst_n 1 reset_age 110 writing 0 state 0 command_valid 0 command_load 1 command_done 0 memory_enable 0
   cycle 40 rst_n 1 reset_age 100 writing 0 state 0 command_valid 0 command_load 1 command_done 0 memory_enable 0
   cycle 41 rst_n 1 reset_age 000 writing 0 state 0 command_valid 0 command_load 1 command_done 0 memory_enable 0
   cycle 47 rst_n 1 reset_age 000 writing 0 state 0 command_valid 1 command_load 1 command_done 0 memory_enable 0
   cycle 48 rst_n 1 reset_age 000 writing 0 state 1 command_valid 0 command_load 1 command_done 0 memory_enable 1
   cycle 52 rst_n 1 reset_age 000 writing 0 state 2 command_valid 0 command_load 1 command_done 1 memory_enable 0

The load of cycle 38 is lost, and the one of cycle 47 is done in cycle 52. A register node waits for that done, so a lost command would stop the whole register port. From the AXI port the window is not met: the bound test presents a BANK_CMD load to each reader in the first cycle after a core reset, ending in either ``axi_clk`` phase, and it reaches reader 3's bank 8 cycles and reader 0's 11 cycles after the reader's reset ends. ``bank_commit_reset_tb`` waits out those three cycles before its load.

The bank was then changed so that the reset's age holds the command state only while ``rst_n`` is low, which still clears a burst flag that is unknown from power-up three cycles into the reset. The test passes on the changed bank and now runs in ``make bank-tests``, and ``reset_command.patch`` restores the first form, on which it fails:

::

   held_beat      pass   0.14 s
   bound          pass   0.71 s
   commit_stream  pass   0.12 s
   commit_reset   pass   0.08 s
   reset_command  pass   0.04 s
   held_beat      clean pass fault FAIL caught
   bound          clean pass fault FAIL caught
   commit_stream  clean pass fault FAIL caught
   commit_reset   clean pass fault FAIL caught
   reset_command  clean pass fault FAIL caught

The other four fault patches were written again for the changed lines around them, with the same changes.

Not checked
===========

The benches ran in the four-state simulator only, not in the two-state one that sign-off uses. No sector was run through the estimator in the bound test, and no netlist was simulated. The unit benches drive the bank's reset directly, without the partition's reset synchronizer.
