..
   ===========================================================================
   2026-12-22-signoff-clean.rst : make signoff from an empty build/
   ===========================================================================

#################################
make signoff from an Empty build/
#################################

``make signoff THREADS=14 RELEASE=1`` ran from 11:25 to 13:55 UTC on
2026-12-22 at commit ac151a5, in a fresh clone with an empty ``build/``,
with the specification's limits beside the clone and an empty HOME. It ran
in one piece, with no step continued and no stage run by hand. Both levels
were laid out at 14 threads. Figures are at SS unless named otherwise.

Tools: signoff 1.6d, OpenROAD 26Q2 with OpenROAD-flow-scripts in
``/opt/orfs/flow``, Yosys 0.69+post, Verilator 5.046, Icarus Verilog 13.0,
KLayout 0.30.8.

1. Result
=========

.. code-block:: text

   PASS  build_chan       start     0 s  wall  2811 s
   PASS  build_top        start  2811 s  wall  2440 s
   PASS  flat_timing      start  8456 s  wall   206 s
   PASS  flat_timing_case start  8662 s  wall   328 s
   PASS  layout_checks    start  8456 s  wall     6 s
   PASS  release_chan     start  3369 s  wall   580 s
         SIGNOFF PASS d2drx_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  release_top      start  6717 s  wall  1787 s
         SIGNOFF PASS d2drx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  scan_shift       start  6717 s  wall   122 s
   PASS  schedule         start  8456 s  wall    49 s
   PASS  schedule_case    start  8662 s  wall    67 s
   PASS  signoff_chan     start  2811 s  wall   558 s
         SIGNOFF PASS d2drx_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  signoff_top      start  6717 s  wall  1739 s
         SIGNOFF PASS d2drx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  sram_view        start  6717 s  wall     0 s
   PASS  top_eco          start  5251 s  wall  1466 s
   PASS  views            start  8456 s  wall   130 s
   PASS  views_case       start  8662 s  wall    13 s
   PASS  xsim             start  6717 s  wall     8 s
   signoff: 17 passed, 0 failed

The recorded sign-off runs rewrote ``runs/signoff.csv``, which is committed
with this record.

2. Step Times
=============

The next table compares this run with the run record
2026-12-21-signoff-trim, on the slower host of the earlier runs. That run
reused the layout databases of the earlier runs, so its layout times are
those of run record 2026-12-21-signoff-rerun on the same host.

.. table:: Wall time by step

   ==============================  ===========================  ======================
   Step                            2026-12-21-signoff-trim      This run
   ==============================  ===========================  ======================
   Partition layout and views      3 h 15 min at 7 threads      47 min at 14 threads
   Partition sign-off and release  45 min                       19 min, beside the top
   Top layout                      2 h 10 min                   41 min
   Top ECO                         up to 110 min                24 min
   Top sign-off                    55 min                       29 min
   Top release run                 57 min, after the sign-off   30 min, beside it
   Checks and cases                in the release run's time    9 min after the sign-off
   Whole run from empty            about 8 h 30 min             2 h 30 min
   ==============================  ===========================  ======================

The two hosts differ, so the table does not give the gain of the changes
alone. The changes are the partition's layout at the full thread count, the
top's release run and the checks beside its sign-off (D2DRX Flow Notes,
sections 1 and 4). The run was not repeated on the slower host.

3. Partition
============

The partition has 53,731 placed cells at 61.1% utilization, 2,858 hold
cells (2.74% of its cell area) and 20.8% SLVT cells. Setup is +53.4 ps, hold
+5.5 ps at FF, 31.2 mW at TT and a drop of 0.49%. The committed record held
+52.9 ps, +5.1 ps and 213,812 um of wire; this run gave 213,793 um. The
testbench runs took 31.6 s inside the recorded run. Coverage is 99.2% of
lines and 98.0% of branches, and 28 of 30 mutants (93.3%) and 18 of 20 in
control logic (90.0%) were caught.

.. table:: Partition sign-off slack

   ================  ========  ========================================================================
   Item              Slack     Worst path
   ================  ========  ========================================================================
   setup, func, SS   +57.8 ps  ``u_capture/data_word[50]`` to ``u_mon/data_selected[2]``
   hold, func, FF    +5.5 ps   ``lane[8].u_buf/wr_arm_last`` to ``lane[9].u_buf/storage[2].word[4]`` (SI)
   hold, shift, SS   +23.4 ps  ``lane[13].u_buf/u_rd_ptr_sync/sync_bit[0].stage2`` to ``storage[5].word[1]`` (SI)
   ================  ========  ========================================================================

The record's setup figure of +53.4 ps is the worst of all the partition's
clocks, as the sign-off reports it.

4. Top ECO
==========

The ECO rebuilt the flat mean ``core_clk`` arrival and raised the flit and
management input budgets:

.. code-block:: text

   eco: slow, flat mean 321.0 ps over 8743 registers, reference u_eyescan/u_slice3/result_valid[3]$_SDFFE_PP0P_/CLK at 315.6 ps
   eco: fast, flat mean 189.5 ps over 8743 registers, reference u_eyescan/u_slice3/result_valid[3]$_SDFFE_PP0P_/CLK at 181.6 ps
   eco: flit and management inputs +7.9 ps

It found 571 hold endpoints and 18 setup endpoints, added 484 cells,
resized or moved 1,337, and routed every signal net again to no violation.

5. Top
======

The top has 30,547 placed cells, 3,903 hold cells (7.29% of its cell area)
and 10.8% SLVT cells. Both of its runs passed.

.. table:: Top sign-off slack

   ================  ========  ====================================================================
   Item              Slack     Worst path
   ================  ========  ====================================================================
   setup, func, SS   +9.1 ps   ``u_mgmt_decoder/data_slot_q[1]`` to ``u_repair_ctrl/retire_masks[68]``
   hold, func, FF    +9.1 ps   ``u_stream_out/fa_data[328]`` to ``u_eyescan/u_slice1/result_fields[7][14]`` (SI)
   hold, shift, SS   +11.6 ps  ``u_chan1/ch_mon_valid`` to ``u_eyescan/u_slice1/count_valid_q``
   hold, shift, FF   +7.8 ps   ``u_chan2/ch_data[231]`` to ``u_stream_out/lane_eot[46]``
   ================  ========  ====================================================================

The block draws 154.1 mW at TT. The drop is VDD 1.16% and VSS 1.54% at the
partitions' pin nodes, 2.02% in all with the partition's 0.49%. The
testbench runs took 30.0 s inside the recorded run. Coverage is 98.2% of
lines and 96.3% of branches, with 90.0% of mutants and 85.0% in control
logic. The routed top is drawn in ``runs/2026-12-22-signoff-clean-top.png``
and the partition in ``runs/2026-12-22-signoff-clean-chan.png``
(``make pictures PICTURE_RUN=2026-12-22-signoff-clean`` in the same clone).

6. Project's Checks
===================

Every check and every case passed: scan shift (44 chains, 46 items), the
four-state simulation (2 levels), the layout checks (both levels), the
views (27 files), the schedule table (40 items), flat timing (78 items),
and the cases of flat timing (6), the views (13) and the schedule (2).
Flat timing gave:

.. code-block:: text

   PASS  func/slow   setup slack    worst +9.1 ps, TNS 0.0 ps, 0 violating endpoints
   PASS  func/slow   hold slack     worst +23.4 ps, TNS 0.0 ps, 0 violating endpoints
   PASS  func/fast   hold slack     worst +3.8 ps, TNS 0.0 ps, 0 violating endpoints
   PASS  shift/slow  hold slack     worst +10.9 ps, TNS 0.0 ps, 0 violating endpoints
   PASS  shift/fast  hold slack     worst +5.4 ps, TNS 0.0 ps, 0 violating endpoints
   PASS  func/slow   insertion core_clk from port                          335.9 ps, limit 595
   PASS  func/slow   skew core_clk through the hierarchy                   69.3 ps over 8743 pins, limit 100

7. Against the Earlier Release Run
==================================

.. table:: Worst slack by class, after the ECO stage

   ==========================  ==========================  ==========
   Class                       2026-12-21-signoff-trim     This run
   ==========================  ==========================  ==========
   Partition setup, SS         +52.9 ps                    +53.4 ps
   Partition hold, FF          +5.1 ps                     +5.5 ps
   Top setup, func, SS         +2.3 ps                     +9.1 ps
   Top hold, func, FF          +6.2 ps                     +9.1 ps
   Top hold, shift, SS         +11.6 ps                    +11.6 ps
   Top hold, shift, FF         +6.2 ps                     +7.8 ps
   Flat setup, func, SS        +2.3 ps                     +9.1 ps
   Flat hold, func, FF         +0.4 ps                     +3.8 ps
   Flat hold, shift, SS        +19.4 ps                    +10.9 ps
   Flat hold, shift, FF        +5.9 ps                     +5.4 ps
   Top hold cells              4,137 (7.79%)               3,903 (7.29%)
   Top placed cells            30,791                      30,547
   ECO                         two cells swapped by name   none named
   ==========================  ==========================  ==========

8. Not Closed
=============

* Review finding R9 (``make bench-slip``) stays open and was not run again.
* Only the floorplan stages were shown to repeat byte for byte; a second
  run of this commit was not made, so it is not shown that the whole layout
  repeats.
* The run was not made on the slower host of the earlier runs.
