..
   ===========================================================================
   2026-12-23-rel11-signoff.rst : release 1.1 ECO run again and signed off
   ===========================================================================

############################################
Release 1.1 ECO Run Again and Its Sign-off
############################################

This record covers the following runs on one host on 2026-12-23:

* the release 1.1 ECO script of commit 3cdfe98, which writes the database
  before the extraction, run again with ``make top-rel11 TOP_CORES=4`` on
  the release 1.0 top that run record 2026-12-23-rel11-eco rebuilt at
  0a852d0 (section 2);
* a probe of the router's reports on that top (section 3);
* ``make signoff THREADS=14 RELEASE=1`` at commit 3cdfe98 in a fresh clone
  with an empty ``build/`` and an empty HOME, stopped by hand in the top's
  layout (section 6);
* the sign-off of the ECO's top of section 2, with ``--record`` and
  with ``--release``, and the project's checks on it (sections 4 and 5).

Figures are at SS unless named otherwise. Tools: signoff 1.6d, OpenROAD
26Q2 with OpenROAD-flow-scripts in ``/opt/orfs/flow``, Yosys 0.69+post,
Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8.

1. Result
=========

The ECO script of commit 3cdfe98 gave a top that the sign-off command
passed: ``signoff run signoff/d2drx_rel11.toml -j 14 --record`` ended in
SIGNOFF PASS d2drx-rel11 with 30 checks passed, and the run with
``--release`` in SIGNOFF PASS with 31 checks, its record check passing
19 items against the rows just written. Equivalence with the synthesis of the
patched RTL, the frozen comparison with release 1.0's routed top (ports,
pins, pin order, outline, clock tree) and the four goals passed, with 8
cells added, none removed, resized or moved, and 277 nets routed again.
The project's checks on the 1.1 top passed (section 5).

This is not the clean run that the release needs. The top was laid out
from the release 1.0 database that run record 2026-12-23-rel11-eco rebuilt
at 0a852d0, and the ECO ran at 4 threads, where ``make signoff`` runs it at
14. The clean ``make signoff THREADS=14 RELEASE=1`` at 3cdfe98 was stopped
in the top's layout (section 6), and release 1.1 is not released.

2. ECO Run
==========

``make top-rel11 TOP_CORES=4`` ran from 04:23 to 06:25 UTC, beside the
clean run of section 6 at 14 threads, so its time is not that of a run
alone. The script found the same registers and placed the same cells as in
the first run:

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

The flow's view of the changed registers was the same as in the first run:
setup 257.3 to 223.5 ps and hold 32.1 to 37.5 ps at
``u_mgmt_decoder/local_rdata[0]``, setup 307.2 to 263.3 ps and hold 50.5
to 64.6 ps at ``u_mgmt_decoder/margin[1]``, and +8.85 ps and +8.32 ps for
the whole top. No timing repair was added. The router's lines were:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 567.
   [INFO DRT-0199]   Number of violations = 493.
   [INFO DRT-0199]   Number of violations = 493.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:43:24, elapsed time = 01:47:20, memory = 9895.22 (MB), peak = 10998.86 (MB)

No DRT-1231 was reported. The database was written before the extraction.
``signoff run signoff/d2drx_rel11.toml --only frozen,goals,routing,lvs -j 4``
then passed routing (6 items), lvs (7) and frozen (5) and gave the frozen
figures of the next table. Its goals check stopped because a run with
``--only`` measures no bench or size figure; section 4 gives the full run.

.. table:: Frozen figures against the goals

   ==================  ==========  ==========
   Figure              This run    Goal
   ==================  ==========  ==========
   ``cells_added``     8           50 at most
   ``cells_removed``   0           50 at most
   ``cells_resized``   0           none set
   ``cells_moved``     0           0
   ``nets_rerouted``   277         500 at most
   ==================  ==========  ==========

3. The Router's Reports
=======================

The second iteration's report (493 entries: 296 on M2, 196 on M1, one on
M3, all metal spacing) names 196 nets besides the supplies. By a query of
release 1.0's routed top, 182 of them are clock nets with the tree
builder's non-default rule (36 nm spacing on M1 to M3, double the LEF's):
82 are driven by an ``ICGx1`` clock gate, 95 by a ``BUFx12``, 2 by a
``BUFx8`` and 3 by other cells. The top has 193 nets with such a rule.
The entries lie at the gates' ``GCLK`` pins and the buffers' ``A`` pins
beside a rail.

``make top-rel11-ndr-probe TOP_CORES=4`` read release 1.0's routed top,
changed no cell, took the rule off the 193 nets and ran one iteration of
the same route, beside the clean run:

.. code-block:: text

   rel11_ndr_probe: rule taken off 193 nets
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:11:28, elapsed time = 00:18:45, memory = 8850.20 (MB), peak = 9811.59 (MB)

With the rules kept, the same first iteration reported 567 in the ECO run.
The router therefore reports its own earlier pin connections of those
nets against their rule when it reads them again, and clears them by
routing the nets again, which is most of the 277 nets and of the route's
time. Sign-off holds nets with such a rule to the LEF's spacing and passed
them. The script was not changed: a route with the rule taken off would
let the new wires run at the LEF's spacing beside those clock nets, and
that was not tried.

4. Sign-off of the 1.1 Top
==========================

``signoff run signoff/d2drx_rel11.toml -j 14 --out build/signoff/d2drx_rel11
--record`` ran from 08:11 to 09:00 UTC on the database of section 2, with
nothing else of weight on the host. Every check passed or had nothing to
judge (antenna, rebuilt, faults, and record, whose 17 figures it wrote to
``runs/signoff.csv`` as the first rows of ``d2drx-rel11``):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 166 s
   PASS  frozen       5 of 5 items passed, 218 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  bench        20 of 20 items passed, 357 s
   PASS  routing      6 of 6 items passed, 505 s
   PASS  gatesim      24 of 24 items passed, 874 s
   PASS  lvs          7 of 7 items passed, 1197 s
   PASS  mutants      2 of 2 items passed, 1678 s
   PASS  drc          3 of 3 items passed, 2070 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS d2drx-rel11: 30 passed; not applicable: antenna, rebuilt, faults, record

The run with ``--release`` (``-j 10``, from 09:00 to 09:47 UTC, beside the
project's checks) passed every check that the first run passed, and its
record check as well:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS d2drx-rel11: 31 passed; not applicable: antenna, rebuilt, faults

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
   ==========================  ==========================  ==========================

The release 1.0 column is that of the clean run at ac151a5. The start of
this ECO is the top of the same scripts rebuilt at 0a852d0, which was not
signed off on its own; its worst slacks in the flow's view before the
change were +8.85 ps for setup and +8.32 ps for hold, the same as after
it. The worst setup path is the same in both columns
(``u_mgmt_decoder/data_slot_q[1]`` to ``u_repair_ctrl/retire_masks[68]``),
and the worst func hold path at FF is now
``u_eyescan/u_slice3/result_valid[17]`` to ``result_fields[1][3]`` (SI),
away from the change. The 8 placed cells more are the ECO's; the 52 more
synthesized cells are those of the patched RTL's own synthesis.

The 1.1 top is drawn in ``runs/2026-12-23-rel11-signoff-top.png``, made
with ``make top-image TOP_VARIANT=rel11`` and the resize of ``make
pictures``. At that size it looks as release 1.0's, since the 8 cells are
not visible.

5. Project's Checks on the 1.1 Top
===================================

Each ran on the build of sections 2 and 4 with ``TOP_VARIANT=rel11``, the 1.1
sign-off folder, configuration, design and four-state bench, as ``make
signoff`` gives them:

.. table:: Checks on the 1.1 top

   ======================  ========  =========================================================
   Check                   Result    Figures
   ======================  ========  =========================================================
   ``make flat-timing``    PASS      78 items; setup +9.0 ps; hold +23.4 ps (SS), +3.8 ps (FF)
                                     in func, +11.4 ps and +5.1 ps in shift; core_clk
                                     insertion 336.4 ps, skew through the hierarchy 69.4 ps
   ``make layout-checks``  PASS      both levels; top hold cells 7.29% (3,903), SLVT 10.75%,
                                     IR 2.02% in all
   ``make views``          PASS      27 files, 60 check items
   ``make schedule``       PASS      40 items; SRAM pins -69.5 to -55.9 ps at SS, partition
                                     ``core_clk`` registers +7.7 to +13.5 ps
   ``make scan-shift``     PASS      46 items; 37,081 scan flops on traced chains at the top
   ``make xsim``           PASS      both levels, with the 1.1 four-state bench
   flat-timing case        PASS      6 items
   views case              PASS      13 items
   schedule case           PASS      2 items
   ECO query case          PASS      FLW-0960 on the copy with ``margin[1]`` renamed
   ======================  ========  =========================================================


6. Clean Run, Stopped
=====================

``make signoff THREADS=14 RELEASE=1`` at commit 3cdfe98 started at 04:22
UTC in a fresh clone with an empty ``build/`` and an empty HOME, beside the
runs of sections 2 and 3. It was stopped by hand at 08:11, in the top's
detailed route, because the whole run would not have ended within the
working session. Its steps up to then:

.. table:: Steps of the stopped clean run

   ================  ===========  ==============  ===================================================
   Step              Start (UTC)  Wall time       Result
   ================  ===========  ==============  ===================================================
   build_chan        04:22        2 h 13 min      partition routed, views written (route 80 min)
   rel11_src         06:35        2 s             patched copy
   rel11_synth       06:35        1 min 34 s      synthesis of the patched RTL
   signoff_chan      06:35        32 min          SIGNOFF PASS, 27 passed
   release_chan      07:08        24 min          SIGNOFF PASS, 28 passed with ``--release``
   build_top         06:35        stopped         1 h 36 min in, after three iterations of the route
   ================  ===========  ==============  ===================================================

The partition's recorded run left ``runs/signoff.csv`` byte for byte as
committed (wire length 213,792.8 um, as in run record
2026-12-22-signoff-clean). The top's placement took 590 s, its clock tree
1,355 s and its global route 666 s, while the partition's two sign-off runs
ran beside it at 14 jobs each. Section 7 gives the times that the steps
not reached took on this host in earlier runs.

7. Step Times on This Host
==========================

No whole ``make signoff`` of release 1.1 ended. The next table puts
together what each step took on this host, in this record and in run
record 2026-12-23-rel11-eco, each beside other runs unless said otherwise.

.. table:: Step times on this host

   ===============================  ===========================  ======================================
   Step                             Wall time                    Run
   ===============================  ===========================  ======================================
   ``make chan-abstract`` (14)      2 h 13 min                   section 6, beside sections 2 and 3
   Partition sign-off and release   32 + 24 min                  section 6, beside the top's layout
   ``make top-final`` (14)          1 h 30 min                   2026-12-23-rel11-eco
   ``make top-eco`` (14)            62 min                       2026-12-23-rel11-eco
   ``make top-rel11`` (14)          44 min, nothing beside it    2026-12-23-rel11-eco
   ``make top-rel11`` (4)           2 h 2 min                    section 2, beside section 6
   Top sign-off (``-j 14``)         49 min, nothing beside it    section 4
   Top release run (``-j 10``)      47 min                       section 4, beside the checks
   Checks and cases                 45 min, beside the release   section 5
   ===============================  ===========================  ======================================

The steps of ``make signoff`` follow one another from the partition's
layout to the top's release run, so on this host the whole run comes to
about 7 hours, against the requirement of about 5 h 30 min on the slower
host. The clean run of release 1.0 at ac151a5 took 2 h 30 min on the host
of run record 2026-12-22-signoff-clean, where the partition's layout took
47 minutes. Of the ECO's own route, most of the time goes to the clock
nets of section 3.

8. Not Run or Not Met
=====================

* No clean ``make signoff THREADS=14 RELEASE=1`` of release 1.1 ended, so
  release 1.1 has no release run, and the README keeps release 1.0 as the
  signed-off release.
* The whole run does not fit the working session on this host (section 7).
* The ECO's route routes again the 182 clock nets whose rule the router
  reports, and takes as long as a full route; a route that keeps their
  wires was not tried (section 3).
* The netlist runs of ``revision`` (``make rel11-bench-netlist`` and
  ``make rel11-bench-netlist-1v0``) were not run again on this run's
  netlist; the results in run record 2026-12-23-rel11-eco are on the first
  run's netlist, whose ECO log named the same cells, sites and number of
  nets. The netlists were not compared. gatesim in section 4 ran
  ``revision`` on this run's netlist.
* The ECO database of section 2 was routed at 4 threads; one at 14 threads
  was not signed off.
* The testbench runs took 64.2 s inside the top's recorded sign-off and
  60.6 s inside the partition's (section 6, beside the top's layout),
  against the requirement of under 40 s; on the host of run record
  2026-12-22-signoff-clean they took 30.0 s and 31.6 s. The sign-off
  command ran them beside its other checks at 14 jobs.
