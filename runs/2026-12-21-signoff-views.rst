..
   ===========================================================================
   2026-12-21-signoff-views.rst : make signoff with scan_clk partition views
   ===========================================================================

###########################################
make signoff with scan_clk Partition Views
###########################################

``make signoff THREADS=8 CHAN_THREADS=7 RELEASE=1`` was started on
2026-12-21 at 04:12 in a fresh clone with an empty ``build/``, at commit
77be970. The run was meant for release 1.0. Its top failed sign-off on two
checks, so no release was made. Figures are at SS unless named otherwise.

1. Changes that the run carries
===============================

The run follows the flat-timing miss of run record 2026-12-21-signoff-all.
There, ``scan_clk`` reached the partitions' ``core_clk`` registers about
140 ps before the top's registers in shift mode, and hold missed on two
paths from the partitions into the top. Neither level's sign-off saw them,
because the partition's timing views were written with ``test_mode`` held
at 0 and had no ``scan_clk`` arc.

* Partition views with ``test_mode`` free (commit 77be970). The views now
  carry 2,227 arcs related to ``scan_clk`` beside the functional ones, so
  the top's flow and sign-off time the boundary in shift mode. The
  functional arcs moved by at most 0.3 ps.
* ``make signoff RELEASE=1`` runs each level's sign-off again with
  ``--release`` after its recorded run, and ``CHAN_THREADS`` pins the
  partition's layout to 7 threads (commit 70486de).

2. Sequence
===========

The run went as follows:

1. 04:12, commit 77be970: the partition was built from synthesis to GDS in
   1 hour 45 minutes, with its views and latency.
2. 05:57: the run was stopped before the partition's sign-off, because
   ``signoff`` refuses ``--record`` together with ``--release`` (a release
   compares its figures with the record). The clone moved to commit
   70486de, which changes only ``scripts/signoff_all.sh`` and the
   specification's text, and ``make signoff`` was started again at 05:58.
   The partition's stages were up to date, since none of their inputs
   differ between the two commits.
3. 05:59 to 07:16: the top was built to GDS in 77 minutes beside the
   partition's sign-off and release runs (23 and 24 minutes). Its ECO stage
   took 45 minutes.
4. 08:02: the top's sign-off failed after 43 minutes. Its release run was
   stopped, since it would fail on the same items, and the project's checks
   ran.

3. Partition
============

The partition's layout at 7 threads has the same cell count as that of
commit 2c1f938. Both of its runs passed:

.. code-block:: text

   SIGNOFF PASS d2drx_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS d2drx_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup is +52.3 ps, hold +5.0 ps at FF, 53,731 placed cells, 31.2 mW at TT
and a drop of 0.49%. Its mean ``core_clk`` latency is 185.2 ps at SS (185.7
ps before). The bench's 12 runs took 54.9 s in its sign-off, beside the
top's build.

4. Top
======

With the new views, hold repair after the tree found 2,530 endpoints
(2,097 before), and global route ended with no overflow and hold at the
10 ps margin. Detailed routing took 47 minutes at 8 threads with 0
violations. The ECO stage inserted 476 hold cells. The top's sign-off
failed on two checks:

.. code-block:: text

   FAIL  slack        39 of 42 items passed, 160 s
           fail hold/shift/SS: -0.007053 ns (at least 0), u_chan2/ch_error to u_repair_ctrl/error_q[2]$_SDFF_PN0_/D; 1 of 13527 endpoints miss
   FAIL  constrained  17 of 19 items passed, 2186 s
           fail input_delay/func: 1 inputs have no set_input_delay: scan_clk
           fail clock/func: 4 register clock pins have no clock: u_chan0/scan_clk, u_chan1/scan_clk, u_chan2/scan_clk, u_chan3/scan_clk
   SIGNOFF FAIL d2drx (not signed off): 27 passed; failed: slack, constrained

The shift-mode miss is the class that flat timing found before, now seen by
sign-off. One path of it was left, because the ECO stage read the
functional SDC, which has no ``scan_clk``. Hold repair at the tree and at
global route had read the flow's SDC and repaired the rest of the class.
The ``constrained`` failure comes from the views as well. In the
functional mode the partitions' ``scan_clk`` pins are now clock pins of
their views, and the top's functional SDC left ``scan_clk`` free.

Two changes follow (commit of this record). The ECO stage reads the flow's
SDC, which leaves ``test_mode`` free and adds ``scan_clk``, so that it
repairs both modes. The functional SDC holds ``scan_clk`` at 0, as the
shift SDC holds the functional clocks. The flow's SDC still leaves it free.
With the new functional SDC, ``signoff run --only constrained`` on this
run's ECO database passed (19 of 19 items). The ECO stage with the flow's
SDC has not been run to sign-off.

The top's other figures were: setup +2.0 ps, hold +5.7 ps at FF in func,
30,577 placed cells, 154.1 mW at TT, and a drop of VDD 1.16% and VSS 1.54%.

5. Own checks
=============

The project's checks ran on the top's ECO database. All passed but flat
timing:

.. table:: The project's own checks of this run

   ======================  ========  ====================================================================
   Check                   Result    Figures
   ======================  ========  ====================================================================
   ``make scan-shift``     pass      46 passed, 44 chains of both levels
   ``make xsim``           pass      both levels
   ``make layout-checks``  pass      top: hold cells 7.31% (3,911), SLVT 10.67%, own cells VDD 0.72%,
                                     VSS 0.71%, sum 2.02%
   ``make flat-timing``    fail      75 passed, 3 failed: shift hold -7.3 ps at SS and -4.8 ps at FF
                                     (the endpoint above); func setup -2.7 ps at SS (2 endpoints)
   ``make views``          pass      27 files
   ``make schedule``       pass      40 passed
   ======================  ========  ====================================================================

The flat setup miss runs from the port ``mgmt_rsp_ready`` to
``u_mgmt_decoder/state[2]``, and from ``u_stream_out/ch_rd_en`` into
``u_chan0``'s buffer fill registers. The top's sign-off read +2.0 ps of
setup, against +7.5 ps in the closure run.

Shift-mode hold in flat timing by stage, against the closure run:

.. table:: Flat shift-mode hold at SS by run

   ======================  ======================================  ================================
   Database                Closure run, views without scan_clk     This run, views with scan_clk
   ======================  ======================================  ================================
   routed, before the ECO  not run                                 -7.2 ps, 1 endpoint
   after the ECO           -11.6 ps, 2 endpoints                   -7.3 ps, 1 endpoint
   ======================  ======================================  ================================

6. Not closed
=============

* The top's sign-off (slack and constrained above), with the two fixes not
  yet in a full run.
* Flat timing: the shift-mode endpoint above and a functional setup miss of
  2.7 ps.
* Release 1.0 was not made.
