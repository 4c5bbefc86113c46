..
   ===========================================================================
   2026-12-21-signoff-all.rst : closure run of both levels
   ===========================================================================

#################################
Closure Run of Both Levels
#################################

``make signoff THREADS=8`` (``scripts/signoff_all.sh``) was started on
2026-12-20 at 23:27 in the release checkout at commit 5e990e2. That checkout
held the routed partition of run record 2026-12-20-signoff-all (commit
2c1f938). No input of the partition's stages changed between 2c1f938 and
5e990e2, so its layout and views were kept, and the top was built again from
synthesis. Figures are at SS unless named otherwise.

1. Changes that the run carries
===============================

The run follows the misses of run record 2026-12-20-signoff-all:

* RTL after the freeze (commit 0869591), from the second review of the plan
  and the flat-timing miss. A data-lane error after DESKEW makes training
  write DESKEW again, up to three times (case 3). Each channel reset passes
  a ``sync2`` before it reaches ``link_up`` and ``valid_q`` (case 4). A
  channel reset during training holds training at SETTLE and discards a
  training scan (case 5). The management decoder's clock-gate enables come
  from registers, so no gate enable depends on ``mgmt_req_valid``.
* Global-route estimates for the top (``flow/d2drx/wire_rc.tcl``). On the
  routed top of 2c1f938 they gave 1.32 times the wire capacitance of the
  routed SPEF (600 signal nets, summed; median ratio 0.56). Hold repair at
  global route therefore saw 148 ps on the wire into ``u_chan0/scan_in[1]``
  where 106 ps were routed. The layers' capacitance is scaled by 0.76 for the
  top's estimates.
* The top's grid and bump assumption (D2DRX Specification, section 11):
  M7 straps in every free gap of the reservation, M8 and M9 straps of
  1.6 um at 5.4 um a net, and a 6 x 12 bump array at 32.047 um with 36 sites
  of each rail.
* ``make signoff`` runs the ECO stage (``make top-eco``), and sign-off and
  the project's checks read the top from the flow variant ``eco``. Flat
  timing reads each level's netlist and parasitics from its sign-off run.
  The views, the schedule table and their failing cases run after sign-off.
* The flow SDC of the top bounds the resets toward ``scan_clk`` to one scan
  cycle (commit 57c3770). The partition's flow SDC was left as its layout was
  built.

2. Sequence
===========

The run went as follows:

1. 23:27, commit 5e990e2: the partition's stages were up to date and its
   views were not written again. Its sign-off failed on the bench, because
   the committed testbench still expected both flags to fall at the first
   core edge after a channel reset (``BENCH FAIL rx_wrst0_n: fa_valid 1
   fa_link_up 1 after the first core edge``).
2. 00:13, the checkout moved to commit 36da4a3 (testbench and documents
   only) during the top's detailed route. The partition's sign-off ran again
   there and passed. Every later step of the run read 36da4a3.
3. 01:36, the top's sign-off on the first ECO database failed on three slew
   limits only. The ECO stage gained design repair (commit 04cea33), and
   ``make top-eco`` ran again on the same routed top.
4. 02:48, the second ECO database was written at 04cea33, and the top's
   sign-off and the project's checks ran on it at 14 threads, by the steps
   of ``scripts/signoff_all.sh`` after the top's build (a copy of the script
   without its build steps, outside the repository). The partition's
   sign-off of step 2 stands for this run, since no input of it changed
   between 36da4a3 and 04cea33.

3. Partition
============

The partition's sign-off at 36da4a3 passed, and so did its run with
``--release``:

.. code-block:: text

   SIGNOFF PASS d2drx_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS d2drx_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures are those of run record 2026-12-20-signoff-all: setup +51.9 ps,
hold +5.5 ps at FF, 53,731 placed cells, 31.2 mW at TT and a drop of 0.49%.
The bench's runs took 46.5 s in that run, on a loaded machine.

4. Top, routed
==============

Hold repair at global route now sees the misses that routing leaves. On the
partition's scan inputs it started from -82.5 ps and ended at +10.0 ps, the
margin, after 248 buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 195 endpoints with hold violations.
   final |       0 |     248 |            0 |    +0.0% |  10.005 |   0.000 | u_stream_out/fa_data[265]$_DFF_P_/SI

Global routing ended with no overflow (M2 23.4%, M7 3.6%), and detailed
routing took 44 minutes at 8 threads with 0 violations. The sign-off's slack
check on the routed database before the ECO (``--only parasitics,slack`` on
the base variant) reads the following, against the run before:

.. table:: Top sign-off slack by item, with the worst path's class

   ================  ==========================================  ==========================================  ===============
   Item              2026-12-20-signoff-all, routed              This run, routed                            This run, ECO
   ================  ==========================================  ==========================================  ===============
   setup, func, SS   -11.0 ps, 4 endpoints: port to clock-gate   -9.7 ps, 16 endpoints: decoder to           +7.5 ps
                     enable                                      training controller
   hold, func, SS    -28.9 ps, 3 endpoints: scan inputs into     +12.9 ps                                    +25.5 ps
                     the partitions
   hold, func, FF    -5.7 ps, 11 endpoints: scan inputs into     -6.6 ps, 26 endpoints: SRAM write data      +7.5 ps
                     the partitions
   hold, shift, FF   -1.5 ps, 5 endpoints: SRAM write data       -6.6 ps, 26 endpoints: SRAM write data      +7.5 ps
   ================  ==========================================  ==========================================  ===============

The new setup class runs from ``u_mgmt_decoder/data_slot_q[1]`` to
``u_repair_ctrl/lock_status[104]``. The SRAM write-data hold is the class
that the SRAM clock advance costs (D2DRX Specification, section 10.3).

5. Top, after the ECO
=====================

The first ECO repaired hold on 734 endpoints and setup on 20, with the flow's
SPEF, and its detailed route of 2,733 nets ended with 0 violations after
43 minutes. Sign-off on it:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 140 s
           fail slew/func/SS: 3 pins over; worst u_eyescan/place8092/A 0.3422 ns (at most 0.32), place8094/A 0.332 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 141 s
   PASS  ir           2 of 2 items passed, 1133 s
   SIGNOFF FAIL d2drx (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The slew miss sits on a net from ``u_mgmt_decoder/_2249_`` that routing made
longer; the flow's SPEF shows the same 342 ps. The ECO now runs
``repair_design`` with 10% margins first. On this database that found 9 slew
violations, resized one cell and inserted two buffers, after which none
remained.

The second ECO inserted the two buffers, found the same 734 hold and 20
setup endpoints, inserted 551 delay cells for hold, and routed 2,800 nets again with 0 violations. With the flow's
SPEF it ended at +5.1 ps of setup and +8.9 ps of hold. Sign-off on it passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 90 s
   PASS  slack        42 of 42 items passed, 91 s
   PASS  ir           2 of 2 items passed, 558 s
   PASS  mutants      2 of 2 items passed, 1424 s
   SIGNOFF PASS d2drx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Top sign-off figures

   ================================  ============================================
   Figure                            Value
   ================================  ============================================
   Setup slack, SS                   +7.5 ps (func), +6,320.9 ps (shift)
   Hold slack                        +7.5 ps at FF, +25.5 ps at SS (both modes)
   Placed cells                      30,069 (routed 29,516 before the ECO)
   Hold cells                        3,424, 6.54% of the cell area
   Power, TT                         153.8 mW for the block
   Static drop, TT                   VDD 1.16% (8.1 mV), VSS 1.54% (10.7 mV)
   Lines, branches                   98.2%, 96.3%
   Mutants, control mutants          90.0%, 85.0%
   Bench runs                        40.0 s
   ================================  ============================================

The drop is now the design's own. The check's current enters each partition
through all of its M6 pins; its ``u_chanN`` row is the node where those
pins meet. On the first grid, with each partition's current spread along its
pins by an analysis of the project's own, it still read 5.34% and 7.46%, so
the drop was the top grid's. The new grid reads VDD 1.16% (8.1 mV) and VSS
1.54% (10.7 mV), with the partition's 0.49% 2.02% in all.

6. Own checks
=============

The project's own checks ran side by side on the second ECO database, as
given in the next table. The steps took 26 minutes for the top's sign-off
and 16 minutes for the checks at 14 threads, and gave 10 passed, 1 failed.

.. table:: The project's own checks in the closure run

   ======================  ========  ====================================================================
   Check                   Result    Figures
   ======================  ========  ====================================================================
   ``make scan-shift``     pass      46 passed, 44 chains of both levels
   ``make xsim``           pass      both levels, no unknown control output after reset
   ``make layout-checks``  pass      top: hold cells 6.54%, SLVT 10.8%, own cells VDD 0.60%, VSS 0.68%,
                                     sum 2.02%; partition unchanged
   ``make flat-timing``    fail      76 passed, 2 failed: shift hold -11.6 ps at SS (2 endpoints),
                                     -4.1 ps at FF (1 endpoint); func setup +3.3 ps, hold +4.6 ps at FF
   ``make views``          pass      27 files, 60 items of the view check passed
   ``make schedule``       pass      40 passed; SRAM pins -61.6 to -46.9 ps at SS, -43.7 to -30.3 ps at FF
   failing cases           pass      flat timing 6, views 13, schedule 2: each check fails on its broken
                                     inputs
   ======================  ========  ====================================================================

Flat timing in functional mode now passes. On the routed databases of run
record 2026-12-20-signoff-all it read -22.8 ps of setup at SS and -8.6 ps of
hold at FF, and after that run's ECO -11.0 ps on the four ``mgmt_req_valid``
paths, which the RTL change removed. The shift-mode miss
is one class: paths from a partition's ``core_clk`` registers to the top's,
which ``scan_clk`` reaches through the partition's core-clock mux about
140 ps before the top's own registers:

.. code-block:: text

   Startpoint: u_chan1/u_count_buf/rd_valid$_SDFF_PN0_
   Endpoint: u_eyescan/u_slice1/count_valid_q$_SDFF_PN0_
                                -11.6   slack (VIOLATED)
   Startpoint: u_chan2/u_regs/ch_error$_SDFF_PN0_
   Endpoint: u_repair_ctrl/error_q[2]$_SDFF_PN0_
                                 -0.1   slack (VIOLATED)

Neither level's sign-off sees these paths, because the partition's views
are written in the functional mode, where ``scan_clk`` does not reach its
registers. They are data paths, which a capture cycle with ``scan_en`` low
and ``scan_clk`` running would use.

7. Not closed
=============

The items below stay open after this run:

* The flat shift-mode hold miss above. Its fix is a hold buffer at the top
  on the partitions' outputs of this class, or a ``scan_clk`` entry that
  lines the partitions' ``core_clk`` branch up with the top's, and then a
  flat check that feeds the ECO stage.
* The run spans commits 5e990e2, 36da4a3 and 04cea33 rather than one, and
  the partition's layout is that of 2c1f938. No layout input differs
  between these commits.
* ``signoff run --release`` was run on the partition (SIGNOFF PASS), not on
  the top.
* The bench's runs took 40.0 s in the top's sign-off and 46.5 s in the
  partition's, against under 40 s.
