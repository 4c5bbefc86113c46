..
   ===========================================================================
   2026-12-21-signoff-trim.rst : make signoff after the ECO's flavour swaps
   ===========================================================================

######################################
make signoff after the Flavour Swaps
######################################

``make signoff THREADS=14 CHAN_THREADS=7 RELEASE=1`` ran from 23:03 on
2026-12-21 to 01:41 on 2026-12-22 at commit c3d2917, in the checkout of run
record 2026-12-21-signoff-release, moved forward with ``git pull`` and with
no local change. The only change since that run is a second step of the
top's ECO stage. Make kept the layout databases of both levels and redid the
new ECO step, the top's final report and GDS, both sign-offs with
``--record`` and ``--release`` and the project's checks. The run did not
start from an empty ``build/``. Figures are at SS unless named otherwise.

1. Cause and fix
================

Flat timing of the release run missed setup on two paths from the port
``mgmt_req_last``:

.. code-block:: text

   FAIL  func/slow   setup slack    worst -4.6 ps, TNS -8.6 ps, 2 violating endpoints

Each path holds one hold buffer that the ECO's hold repair added
(``u_mgmt_decoder/hold12447`` and ``hold12461``, HB4xp67 in RVT, 111.4 ps
at SS). The top's sign-off read +30.6 ps of hold at FF on the same paths,
so the buffers were larger than hold needs once flat timing moves the
port's budget to the earliest partition register clock.

Commit c3d2917 splits the ECO stage in two. ``flow/d2drx/eco.tcl`` repairs
and routes as before, into the flow folder ``eco_route``, and
``flow/d2drx/eco_trim.tcl`` then gives both buffers the LVT flavour of the
same cell and writes the database of the ``eco`` variant. The two flavours
have the same outline and pin shapes, which the step compares before each
swap, so no cell moves and every wire stands. The step stops with an error
and writes nothing when an instance is missing, has another master, or the
new master differs in outline or pins. A copy of the step with one wrong
instance name and one swap to HB3xp67 ended so:

.. code-block:: text

   eco_trim: Error: HB4xp67_ASAP7_75t_R and HB3xp67_ASAP7_75t_L differ in outline or pin shapes
   eco_trim: Error: no instance u_mgmt_decoder/hold99999
   eco_trim: 2 of 2 swaps failed

Before the commit, flat timing on the release run's sign-off netlist with
the two masters changed, and the release run's sign-off parasitics, met all
78 targets.

The ECO's routed database of the release run (``eco.tcl`` and its inputs
are unchanged since e584f97) was copied into the new ``eco_route`` folder
with its dates kept, so that make did not route it again. A run from an
empty ``build/`` routes it in that folder.

2. Sequence
===========

The run went as follows:

1. 23:03 to 23:10: the layout stages of both levels were up to date. The
   ECO step swapped the two masters, and the final report and GDS of the
   ``eco`` variant took 4.7 minutes together.
2. 23:05 to 23:49: the partition's sign-off (21 minutes) and its release
   run (24 minutes).
3. 23:49 to 00:44: the top's sign-off (55 minutes).
4. 00:44 to 01:41: the project's checks and their cases side by side, and
   the top's release run beside them (57 minutes). ``make signoff`` ended
   with ``signoff: 17 passed, 0 failed``.

3. Partition
============

The partition's layout is that of the release run, 53,731 placed cells.
Both of its runs passed with the release run's figures:

.. code-block:: text

   SIGNOFF PASS d2drx_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS d2drx_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup is +52.9 ps, hold +5.1 ps at FF, 31.2 mW at TT and a drop of 0.49%.
The testbench runs took 55 s inside the first run.

4. Top
======

The top has 30,791 placed cells and 4,137 hold cells, 7.79% of its cell
area, of which two are now HB4xp67 in LVT. Both of its runs passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 158 s
   SIGNOFF PASS d2drx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS d2drx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its worst paths are those of the release run, since the two swapped paths
were not among them:

.. table:: Top sign-off slack

   ================  ========  ==================================================================
   Item              Slack     Worst path
   ================  ========  ==================================================================
   setup, func, SS   +2.3 ps   ``u_mgmt_decoder/address[0]`` to ``u_eyescan/eye_rdata[7]``
   hold, func, FF    +6.2 ps   ``u_mgmt_decoder/data_slot_q[1]`` to ``data_word_q[4]`` (scan input)
   hold, shift, SS   +11.6 ps  ``u_chan1/ch_data[105]`` to ``u_stream_out/lane_eot[22]``
   hold, shift, FF   +6.2 ps   as func at FF
   ================  ========  ==================================================================

The block draws 154.1 mW at TT. The drop is VDD 1.16% and VSS 1.54% at the
partitions' pin nodes, 2.02% in all with the partition's 0.49%. The
testbench runs took 61 s inside the top's first run. The routed top is
drawn in ``runs/2026-12-21-signoff-release-top.png``, whose wires and
placement this run keeps.

5. Project's checks
===================

Every check and every case passed: scan shift (44 chains, 46 items), the
four-state simulation (2 levels), the layout checks (both levels), the
views (27 files, 60 items of the view check), the schedule table (40
items), flat timing (78 items), and the cases of flat timing, the views
(13) and the schedule (2). Flat timing gave:

.. code-block:: text

   PASS  func/slow   setup slack    worst +2.3 ps, TNS 0.0 ps, 0 violating endpoints
   PASS  func/fast   hold slack     worst +0.4 ps, TNS 0.0 ps, 0 violating endpoints
   PASS  shift/slow  hold slack     worst +19.4 ps, TNS 0.0 ps, 0 violating endpoints
   PASS  shift/fast  hold slack     worst +5.9 ps, TNS 0.0 ps, 0 violating endpoints
   PASS  func/slow   skew core_clk through the hierarchy   84.5 ps over 8743 pins, limit 100

The two endpoints of the fix were read afterwards in the same flat
sessions, on this run's sign-off netlists and parasitics, as given in the
next table.

.. table:: Flat slack of the two endpoints

   ===========================  =============  ============  ==============
   Endpoint                     Setup, before  Setup, after  Hold FF, after
   ===========================  =============  ============  ==============
   ``u_mgmt_decoder/index[3]``  -4.6 ps        +25.0 ps      +40.0 ps
   ``u_mgmt_decoder/index[4]``  -4.0 ps        +25.0 ps      +40.1 ps
   ===========================  =============  ============  ==============

6. Violations by class
======================

The next table follows each class over the last three runs, after the ECO
stage. Top figures are the sign-off's, flat figures those of ``make
flat-timing``.

.. table:: Worst slack by class

   ==========================  =================  =================  =================
   Class                       Views run          Release run        This run
   ==========================  =================  =================  =================
   Top setup, func, SS         +2.0 ps            +2.3 ps            +2.3 ps
   Top hold, func, FF          +5.7 ps            +6.2 ps            +6.2 ps
   Top hold, shift, SS         -7.1 ps (1)        +11.6 ps           +11.6 ps
   Top hold, shift, FF         -5.0 ps            +6.2 ps            +6.2 ps
   Flat setup, func, SS        -2.7 ps (2)        -4.6 ps (2)        +2.3 ps
   Flat hold, func, FF         not kept           +0.4 ps            +0.4 ps
   Flat hold, shift, SS        -7.3 ps (1)        +19.4 ps           +19.4 ps
   Flat hold, shift, FF        -4.8 ps (1)        +5.9 ps            +5.9 ps
   ==========================  =================  =================  =================

7. Not closed
=============

* The run reused the layout databases of earlier runs and did not start
  from an empty ``build/``. On this host a run from an empty ``build/``
  takes about 8 hours 30 minutes, longer than a working session here.
* The testbench runs took 55 s and 61 s inside the sign-off runs, beside
  other runs, against under 40 s.
* Review finding R9 (``make bench-slip``) was not run again.
* Flat hold at FF in func keeps only +0.4 ps, on a scan input of a
  partition, and the top's hold cells are at 7.79% of its cell area
  against 8%.
