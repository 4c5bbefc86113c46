..
   ===========================================================================
   2026-12-23-rel11-clean.rst : make signoff of release 1.1 from an empty build/
   ===========================================================================

###############################################
Release 1.1: make signoff from an Empty build/
###############################################

``make signoff THREADS=14 RELEASE=1`` ran from 10:34 to 17:08 UTC on
2026-12-23 at commit cb63181, in a fresh clone with an empty ``build/``,
with the specification's limits beside the clone and an empty HOME, on the
host of run record 2026-12-23-rel11-signoff. It ran in one piece, with no
step continued, no stage run by hand and nothing else of weight beside it.
It built release 1.0 (the partition, the top and the top's ECO stage), ran
the release 1.1 ECO script on that top, and signed off the partition and
the 1.1 top with ``--record`` and with ``--release``. Both levels were laid
out at 14 threads. Figures are at SS unless named otherwise.

Tools: signoff 1.6d, OpenROAD 26Q2 with OpenROAD-flow-scripts in
``/opt/orfs/flow``, Yosys 0.69+post, Verilator 5.046, Icarus Verilog 13.0,
KLayout 0.30.8.

1. Result
=========

.. code-block:: text

   PASS  build_chan       start     0 s  wall  5188 s
   PASS  build_top        start  5190 s  wall  5145 s
   PASS  flat_timing      start 19027 s  wall   563 s
   PASS  flat_timing_case start 22821 s  wall   791 s
   PASS  layout_checks    start 19027 s  wall    17 s
   PASS  rel11_case       start 22821 s  wall    60 s
   PASS  rel11_src        start  5188 s  wall     2 s
   PASS  rel11_synth      start  5190 s  wall    66 s
   PASS  release_chan     start  6314 s  wall  1162 s
         SIGNOFF PASS d2drx_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  release_top      start 19027 s  wall  3794 s
         SIGNOFF PASS d2drx-rel11: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  scan_shift       start 16324 s  wall   210 s
   PASS  schedule         start 19027 s  wall   152 s
   PASS  schedule_case    start 22821 s  wall   162 s
   PASS  signoff_chan     start  5188 s  wall  1126 s
         SIGNOFF PASS d2drx_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  signoff_top      start 16324 s  wall  2703 s
         SIGNOFF PASS d2drx-rel11: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  sram_view        start 16323 s  wall     1 s
   PASS  top_eco          start 10335 s  wall  3086 s
   PASS  top_rel11        start 13421 s  wall  2902 s
   PASS  views            start 19027 s  wall   461 s
   PASS  views_case       start 22821 s  wall    28 s
   PASS  xsim             start 16324 s  wall    19 s
   signoff: 21 passed, 0 failed

The recorded runs left ``runs/signoff.csv`` byte for byte as committed at
cb63181: the partition's rows are those of run record
2026-12-22-signoff-clean, and the top's ``d2drx-rel11`` rows are those that
run record 2026-12-23-rel11-signoff wrote from its ECO at 4 threads. The
ECO at 14 threads therefore gave the same recorded figures.

2. Step Times
=============

.. table:: Steps of the run

   ================  ===========  ==============  ====================================================
   Step              Start (UTC)  Wall time       Beside it
   ================  ===========  ==============  ====================================================
   build_chan        10:34        1 h 26 min      nothing
   rel11_src         12:01        2 s             the partition's sign-off, the top's layout
   rel11_synth       12:01        1 min 6 s       the same
   signoff_chan      12:01        18 min 46 s     the top's layout
   release_chan      12:19        19 min 22 s     the top's layout
   build_top         12:01        1 h 25 min      the partition's two sign-off runs for 38 min
   top_eco           13:26        51 min          nothing
   top_rel11         14:18        48 min          nothing
   sram_view         15:06        1 s
   signoff_top       15:06        45 min 3 s      scan shift and xsim for 4 min
   scan_shift        15:06        3 min 30 s      the top's sign-off
   xsim              15:06        19 s            the top's sign-off
   release_top       15:51        1 h 3 min       the checks, after signoff_top, at 7 jobs
   flat_timing       15:51        9 min 23 s      the release run and the other checks
   layout_checks     15:51        17 s            the same
   views             15:51        7 min 41 s      the same
   schedule          15:51        2 min 32 s      the same
   cases             16:54        13 min 11 s     each other; flat-timing case 13 min 11 s
   ================  ===========  ==============  ====================================================

The whole run took 6 h 34 min, against the requirement of about 5 h 30 min
on the slower host. Of it, 3 h 43 min went to release 1.0's layout, 48 min
to the ECO, and 2 h 2 min to the sign-off of the 1.1 top, its release run
and the checks.

.. table:: Against the earlier runs

   ==============================  ===============================  ===================================  ===============
   Step                            2026-12-22-signoff-clean         2026-12-23-rel11-signoff, section 7  This run
                                   (release 1.0, another host)      (this host, beside other runs)
   ==============================  ===============================  ===================================  ===============
   Partition layout and views      47 min                           2 h 13 min                           1 h 26 min
   Partition sign-off and release  19 min, beside the top           32 + 24 min                          19 + 19 min
   Top layout                      41 min                           1 h 30 min                           1 h 25 min
   Top ECO stage                   24 min                           62 min                               51 min
   Release 1.1 ECO                 none                             44 min, alone                        48 min
   Top sign-off                    29 min                           49 min, alone                        45 min, beside scan shift
   Top release run                 30 min, beside the sign-off      47 min, beside the checks            63 min, beside the checks
   Checks and cases                9 min after the sign-off         45 min, beside the release           13 min of cases after it
   Whole run                       2 h 30 min                       about 7 h (estimate)                 6 h 34 min
   ==============================  ===============================  ===================================  ===============

The estimate of the earlier record took its layout times from runs that had
other runs beside them; alone, the partition's layout took 1 h 26 min
instead of 2 h 13 min.

3. Release 1.0 Layout
=====================

The partition's layout, its sign-off and its release run repeated the
figures of run record 2026-12-22-signoff-clean. The top's ECO stage wrote
the same lines as in that run:

.. code-block:: text

   eco: slow, flat mean 321.0 ps over 8743 registers, reference u_eyescan/u_slice3/result_valid[3]$_SDFFE_PP0P_/CLK at 315.6 ps
   eco: fast, flat mean 189.5 ps over 8743 registers, reference u_eyescan/u_slice3/result_valid[3]$_SDFFE_PP0P_/CLK at 181.6 ps
   eco: flit and management inputs +7.9 ps
   eco: 484 cells added, 1337 resized or moved, 2977 nets to route again
   eco: 33035 more nets to route again
   [INFO RSZ-0046] Found 571 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 24 hold buffers.
   [INFO RSZ-0094] Found 18 endpoints with setup violations.

Release 1.0's top was not signed off in this run; ``make signoff
TOP_RELEASE=1.0`` does that (D2DRX Flow Notes, section 1).

4. Release 1.1 ECO
==================

``make top-rel11 TOP_CORES=14`` read release 1.0's routed top of section 3
and wrote the ``rel11`` variant. The script's lines:

.. code-block:: text

   rel11: rst_n tree of 38 nets
   rel11: MARGIN reset taps net8397, 0.5 um away
   rel11: rel11_id_and_0_4     AND5x1_ASAP7_75t_L   at (175.068, 194.670)
   rel11: rel11_id_and_5_9     AND5x1_ASAP7_75t_L   at (181.332, 202.770)
   rel11: rel11_id_and_10_14   AND5x1_ASAP7_75t_L   at (184.032, 203.580)
   rel11: rel11_id_and_15_16   AND2x2_ASAP7_75t_L   at (182.304, 201.150)
   rel11: rel11_id_and_all     AND4x1_ASAP7_75t_L   at (180.846, 200.610)
   rel11: rel11_id_or          OR2x2_ASAP7_75t_L    at (175.392, 196.020)
   rel11: rel11_margin_inv     INVx1_ASAP7_75t_L    at (171.450, 193.590)
   rel11: rel11_margin_or      OR2x2_ASAP7_75t_L    at (172.044, 184.950)
   rel11: 8 cells added, 0 removed
   rel11: 28 nets to route

The router's lines:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 567.
   [INFO DRT-0199]   Number of violations = 493.
   [INFO DRT-0199]   Number of violations = 493.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:22:42, elapsed time = 00:39:10, memory = 11383.95 (MB), peak = 14920.68 (MB)

No DRT-1231 was reported. The flow's worst slacks of the top were +8.85 ps
for setup and +8.32 ps for hold, before and after the change, and no
timing repair was added. These are the lines of the runs at 4 threads in
run records 2026-12-23-rel11-eco and 2026-12-23-rel11-signoff; the route's
first three reports are again the clock nets with the tree builder's
double-spacing rule (run record 2026-12-23-rel11-signoff, section 3).

.. table:: Frozen figures against the goals (sign-off, ``frozen`` check)

   ==================  ==========  ==========
   Figure              This run    Goal
   ==================  ==========  ==========
   ``cells_added``     8           50 at most
   ``cells_removed``   0           50 at most
   ``cells_resized``   0           none set
   ``cells_moved``     0           0
   ``nets_rerouted``   277         500 at most
   ==================  ==========  ==========

5. Sign-off of the 1.1 Top
==========================

``signoff run signoff/d2drx_rel11.toml -j 14 --record``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 130 s
   PASS  frozen       5 of 5 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  bench        20 of 20 items passed, 381 s
   PASS  routing      6 of 6 items passed, 564 s
   PASS  gatesim      24 of 24 items passed, 681 s
   PASS  lvs          7 of 7 items passed, 941 s
   PASS  drc          3 of 3 items passed, 1846 s
   PASS  mutants      2 of 2 items passed, 1927 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS d2drx-rel11: 30 passed; not applicable: antenna, rebuilt, faults, record

``signoff run signoff/d2drx_rel11.toml -j 7 --release``, beside the
project's checks:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS d2drx-rel11: 31 passed; not applicable: antenna, rebuilt, faults

.. table:: Top sign-off slack

   ================  ========  ====================================================================
   Item              Slack     Worst path
   ================  ========  ====================================================================
   setup, func, SS   +9.0 ps   ``u_mgmt_decoder/data_slot_q[1]`` to ``u_repair_ctrl/retire_masks[68]``
   hold, func, FF    +8.5 ps   ``u_eyescan/u_slice3/result_valid[17]`` to ``result_fields[1][3]`` (SI)
   hold, shift, SS   +12.1 ps  ``u_chan1`` to ``u_eyescan/u_slice1/count_valid_q``
   hold, shift, FF   +8.3 ps   ``u_chan2`` to ``u_stream_out/lane_eot[46]``
   ================  ========  ====================================================================

.. table:: Before and after the ECO

   ==========================  ==========================  ==========================
   Figure                      Release 1.0, run record     Release 1.1, this run
                               2026-12-22-signoff-clean
   ==========================  ==========================  ==========================
   Setup, func, SS             +9.1 ps                     +9.0 ps
   Hold, func, FF              +9.1 ps                     +8.5 ps
   Hold, shift, SS             +11.6 ps                    +12.1 ps
   Hold, shift, FF             +7.8 ps                     +8.3 ps
   Flat setup, func, SS        +9.1 ps                     +9.0 ps
   Flat hold, func, FF         +3.8 ps                     +3.8 ps
   Flat hold, shift, SS        +10.9 ps                    +11.4 ps
   Flat hold, shift, FF        +5.4 ps                     +5.1 ps
   Placed cells                30,547                      30,555
   Hold cells                  3,903 (7.29%)               3,903 (7.29%)
   Wire length                 221,466 um                  221,565 um
   Power at TT                 154.1 mW                    154.1 mW
   IR drop, top                VDD 1.16%, VSS 1.54%        VDD 1.16%, VSS 1.54%
   Coverage                    98.2% / 96.3%               98.2% / 96.3%
   Mutants                     90.0%, control 85.0%        90.0%, control 85.0%
   Synthesized cells           20,701                      20,753
   Testbench time              30.0 s                      51.6 s
   ==========================  ==========================  ==========================

The release 1.0 column is the clean run of release 1.0 at ac151a5 on
another host; this run rebuilt the same release 1.0 top (section 3). The
52 more synthesized cells are those of the patched RTL's own synthesis,
the 8 more placed cells the ECO's. The worst setup path is the same in both
columns.

6. Project's Checks on the 1.1 Top
==================================

Each ran in the same ``make signoff`` on the 1.1 top, with
``TOP_VARIANT=rel11``, the 1.1 sign-off folder, configuration, design and
four-state bench:

.. table:: Checks on the 1.1 top

   ======================  ========  =========================================================
   Check                   Result    Figures
   ======================  ========  =========================================================
   ``make flat-timing``    PASS      78 items; setup +9.0 ps; hold +23.4 ps (SS), +3.8 ps (FF)
                                     in func, +11.4 ps and +5.1 ps in shift; core_clk
                                     insertion 336.4 ps, skew through the hierarchy 69.4 ps
                                     at SS and 37.4 ps at FF
   ``make layout-checks``  PASS      both levels; top hold cells 7.29% (3,903), SLVT 10.75%;
                                     IR VDD 1.16%, VSS 1.54% at the partitions' pin nodes,
                                     2.02% in all
   ``make views``          PASS      27 files, 60 check items
   ``make schedule``       PASS      40 items; SRAM pins -69.5 to -55.9 ps at SS, -48.5 to
                                     -36.1 ps at FF; partition ``core_clk`` registers +7.7 to
                                     +13.5 ps
   ``make scan-shift``     PASS      46 items; 37,081 scan flops on traced chains at the top
   ``make xsim``           PASS      both levels, with the 1.1 four-state bench
   flat-timing case        PASS      in 13 min 11 s
   views case              PASS      in 28 s
   schedule case           PASS      in 2 min 42 s
   ECO query case          PASS      FLW-0960 on the copy with ``margin[1]`` renamed
   ======================  ========  =========================================================

These are the figures of the same checks in run record
2026-12-23-rel11-signoff, on the ECO database routed at 4 threads.

7. Not Run or Not Met
=====================

* The whole run took 6 h 34 min on this host, against the requirement of
  about 5 h 30 min on the slower host. The top's release run follows its
  recorded run (D2DRX Flow Notes, section 1), and the ECO's route takes
  39 minutes, most of it on clock nets that it routes again (run record
  2026-12-23-rel11-signoff, section 3).
* The testbench took 51.6 s inside the top's recorded sign-off, against
  under 40 s; the sign-off command ran it beside its other checks at 14
  jobs.
* Release 1.0's top was not signed off in this run (section 3).
* The netlist runs of ``revision`` (``make rel11-bench-netlist`` and
  ``make rel11-bench-netlist-1v0``) were not run on this run's netlist;
  gatesim ran ``revision`` on it inside the sign-off (24 items).
* The layout databases were not compared with those of the earlier runs;
  only the recorded figures and the logs' lines were.
