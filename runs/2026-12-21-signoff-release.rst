..
   ===========================================================================
   2026-12-21-signoff-release.rst : make signoff at the release commit
   ===========================================================================

######################################
make signoff at the Release Commit
######################################

``make signoff THREADS=14 CHAN_THREADS=7 RELEASE=1`` ran on 2026-12-21 in
the checkout of run record 2026-12-21-signoff-rerun, moved forward with
``git pull`` and with no local change. It was started three times, at
commits fc4f24b, e584f97 and 4312147, and the run of record is the last,
from 19:28 at 4312147, then named release 1.0. No input of the partition's
stages or of the top's stages up to ``6_final.odb`` differs between
3d5215e and 4312147, and the ECO stage's inputs are the same at e584f97 and
4312147. Make therefore kept the layout databases and views of the rerun,
and the run of record redid both sign-offs with ``--record`` and
``--release`` and the project's checks on the ECO database of e584f97. The
run did not start from an empty ``build/``. Figures are at SS unless named
otherwise.

1. Changes that the run carries
===============================

The run follows run record 2026-12-21-signoff-rerun, whose routed top read
-0.1 ps of setup and -4.2 ps of hold at FF before its ECO stage:

* The check cases read ``grep -q`` from here-strings (commit fc4f24b). Under
  ``pipefail``, ``grep -q`` could exit at its first match and end ``echo``
  with SIGPIPE, and the floorplan case then reported that the ``pin
  layers`` rule had not failed, although the line was there.
* The ECO stage routes every signal net again on its kept guides (commit
  e584f97). At fc4f24b, with only the 3,633 nets of new, resized or moved
  cells cleared, its detailed route stopped after 64 minutes, in its third
  iteration:

  .. code-block:: text

     [ERROR DRT-1231] Pin u_eyescan/u_slice1/result_fields\[3\]\[10\]$_DFFE_PP_/SI does not have access point

  The pin's net was not among the cleared ones and had kept its wires. The
  router's pin-access step had reported 5,033 pins in that run. The stage
  now clears every net, as a full detailed route would start.
* The pending row of the top's shift-mode hold leaves ``signoff/pending``
  (commit 4312147). At e584f97, the top's sign-off on the ECO database
  passed 42 of its 43 slack items and failed only on that row:

  .. code-block:: text

     FAIL  slack        42 of 43 items passed, 167 s
             fail pending/hold/shift/*: nothing fails under the pending row d2drx:slack:hold/shift/*: remove the row

2. Sequence
===========

The run went as follows:

1. 15:51, commit fc4f24b: the partition's and the top's layout stages were
   up to date. The partition's sign-off (27 passed) and release run (28
   passed) ran beside the ECO stage, whose detailed route stopped with
   DRT-1231 at 17:20.
2. 17:24, commit e584f97: the ECO stage ran again. Its repair found 816
   hold and 25 setup endpoints, added 656 cells and resized or moved 1,550.
   Its detailed route of all 36,279 nets took about 90 minutes beside the
   partition's two sign-off runs (iterations of 28 and 37 minutes first)
   and ended with 0 violations. The stage took 110 minutes.
3. 19:21: the top's sign-off failed on the stale pending row above and was
   stopped, with the rest of that run.
4. 19:28, commit 4312147: ``make signoff`` ran again. Every layout stage
   was up to date. The partition's sign-off and release runs took 23 and
   25 minutes, and the top's sign-off started at 20:25.
5. 21:29: the top's sign-off passed after 64 minutes. Its release run and
   the project's checks followed side by side. The checks and their cases
   ended at 22:01, and the top's release run passed at 22:30. ``make
   signoff`` ended with 16 steps passed and 1 failed (flat timing).

3. Partition
============

The partition's layout is that of the rerun, with 53,731 placed cells. Both
of its runs passed, with the same figures as the rerun's (``runs/signoff.csv``
did not change):

.. code-block:: text

   SIGNOFF PASS d2drx_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS d2drx_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup is +52.9 ps, hold +5.1 ps at FF, 31.2 mW at TT and a drop of 0.49%.

4. Top
======

The ECO stage read -0.07 ps of setup and -4.39 ps of hold on the routed
database with the flow's SPEF and SDC. It repaired hold on 816 endpoints to
+3.35 ps and setup on 25 endpoints to +8.75 ps, added 656 cells and
resized or moved 1,550, and routed all 36,279 nets again to 0 violations.
The top then has 30,791 placed cells and 4,137 hold cells, 7.79% of its
cell area. Its sign-off and its release run passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 170 s
   PASS  ir           2 of 2 items passed, 1125 s
   PASS  drc          3 of 3 items passed, 2389 s
   SIGNOFF PASS d2drx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS d2drx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The worst paths of the sign-off are given in the next table.

.. table:: Top sign-off slack after the ECO stage

   ================  ========  ==================================================================
   Item              Slack     Worst path
   ================  ========  ==================================================================
   setup, func, SS   +2.3 ps   ``u_mgmt_decoder/address[0]`` to ``u_eyescan/eye_rdata[7]``
   hold, func, SS    +22.2 ps  ``u_mgmt_decoder/data_slot_q[1]`` to ``data_word_q[4]`` (scan input)
   hold, func, FF    +6.2 ps   the same path
   hold, shift, SS   +11.6 ps  ``u_chan1/ch_data[105]`` to ``u_stream_out/lane_eot[22]``
   hold, shift, FF   +6.2 ps   as func at FF
   ================  ========  ==================================================================

Sign-off's setup is 6.4 ps below the +8.75 ps that the stage reached on the
flow's parasitics before every net was routed again. The block draws
154.1 mW at TT, and the drop is VDD 1.16% and VSS 1.54% at the partitions'
pin nodes, 2.02% in all with the partition's 0.49%. The picture of the
routed top after the ECO is ``runs/2026-12-21-signoff-release-top.png``
(``make top-image``, reduced with ``convert``).

5. Project's checks
===================

Scan shift (44 chains, 46 items), the four-state simulation (2 levels),
the layout checks (both levels), the views (27 files, 60 items of the view
check) and the schedule table (40 items) passed, and so did the failing
cases of flat timing (6), the views (13) and the schedule (2). Flat timing
failed on one item of 78:

.. code-block:: text

   FAIL  func/slow   setup slack    worst -4.6 ps, TNS -8.6 ps, 2 violating endpoints
   PASS  func/fast   hold slack     worst +0.4 ps, TNS 0.0 ps, 0 violating endpoints
   PASS  shift/slow  hold slack     worst +19.4 ps, TNS 0.0 ps, 0 violating endpoints
   PASS  shift/fast  hold slack     worst +5.9 ps, TNS 0.0 ps, 0 violating endpoints
   PASS  func/slow   skew core_clk through the hierarchy   84.5 ps over 8743 pins, limit 100

The two endpoints are ``u_mgmt_decoder/index[3]`` and ``index[4]``, both
from the port ``mgmt_req_last``. The top's sign-off reads them at +3.6 and
+4.2 ps of setup and +30.6 ps of hold at FF. Each path holds a hold buffer
that the ECO stage's hold repair added with the flow's SDC
(``u_mgmt_decoder/hold12447``, HB4xp67, 111.4 ps at SS). Flat timing times
the port's budget against the clock at a partition register
(``u_chan1/lane[14].u_buf/rd_gray[1]``, 364.5 ps at SS) and reads the
path 8.2 ps worse than the top's sign-off. A smaller delay cell in place of
that buffer would leave hold margin at FF, since sign-off reads 30.6 ps
there. It was not tried in this run.

6. Violations by class
======================

The next table follows each class of violation over the last four runs.
Top figures are the sign-off's, flat figures those of ``make
flat-timing``, all after the ECO stage except where named.

.. table:: Worst slack by class

   ==========================  =================  =================  =========================  =================
   Class                       Closure run        Views run          Rerun, before the ECO      This run
   ==========================  =================  =================  =========================  =================
   Top setup, func, SS         +7.5 ps            +2.0 ps            -0.1 ps (1 endpoint)       +2.3 ps
   Top hold, func, FF          +7.5 ps            +5.7 ps            -4.2 ps (13)               +6.2 ps
   Top hold, shift, SS         not kept           -7.1 ps (1)        +4.2 ps                    +11.6 ps
   Top hold, shift, FF         not kept           -5.0 ps            -4.2 ps (12)               +6.2 ps
   Flat setup, func, SS        +3.3 ps            -2.7 ps (2)        -0.1 ps (1)                -4.6 ps (2)
   Flat hold, func, FF         not kept           not kept           -4.7 ps (15)               +0.4 ps
   Flat hold, shift, SS        -11.6 ps (2)       -7.3 ps (1)        +16.0 ps                   +19.4 ps
   Flat hold, shift, FF        not kept           -4.8 ps (1)        +4.3 ps                    +5.9 ps
   core_clk skew, hierarchy    79.5 ps            not kept           88.0 ps                    84.5 ps
   ==========================  =================  =================  =========================  =================

7. Not closed
=============

* Flat timing misses setup by 4.6 ps at SS on the two paths above, so the
  block is not signed off, although both levels gave SIGNOFF PASS.
* The run reused the layout databases of the rerun's clone and did not
  start from an empty ``build/``. On this host a run from an empty
  ``build/`` takes about 8 hours 30 minutes.
* The testbench runs took 65 s and 62 s inside the sign-off runs, beside
  other runs, against under 40 s.
* Review finding R9 (``make bench-slip``) was not run again.
