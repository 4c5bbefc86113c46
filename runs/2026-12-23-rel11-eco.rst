..
   ===========================================================================
   2026-12-23-rel11-eco.rst : first release 1.1 ECO on the rebuilt top
   ===========================================================================

#####################################
Release 1.1 ECO on the Rebuilt Top
#####################################

Release 1.0 was rebuilt from an empty ``build/`` on a new host, from 20:39
UTC on 2026-12-22, at commit 0a852d0 with the uncommitted release 1.1
changes beside it, which touch no stage of release 1.0. The ECO script
that ran is the one of commit dd811c4, except that it wrote the database
after the extraction and limited the route to four iterations (section 3). The steps were run
one at a time by make (``chan-abstract``, ``top-final`` and ``top-eco`` at
14 threads), not by ``make signoff``, and other runs shared the host, so
the times below are not those of a clean run. The ECO then ran on the
routed top with ``make top-rel11 TOP_CORES=14``, and
``signoff run signoff/d2drx_rel11.toml -j 14`` judged it. Figures are at
SS unless named otherwise.

1. Result
=========

The ECO found its registers, added 8 cells and moved none, routed without
DRT-1231, and met timing at both changed registers. The sign-off run
failed on ``routing`` and ``lvs``, because the script extracted
parasitics before it wrote the database, which drops the wires' patches:

.. code-block:: text

   FAIL  routing      5 of 16 items passed, 750 s
         fail rules/Min_Area/M2: 13275 in .../routing/violations.txt: afe0_data[0] at 0.405 3.051 um, ...
         note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  lvs          6 of 7 items passed, 875 s
         fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at 190.374 125.703 um, ...

The script now writes the database before it extracts. It was not run
again, so release 1.1 has no signed-off top from this run. The other
sign-off figures are given in section 4.

2. ECO Log
==========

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

The flow's view of the two changed registers before and after the change
is given in the next table (worst path over the corners, flow SDC).

.. table:: Slack at the changed registers

   ====================================  ==========  ==========  ==========  ==========
   D pin                                 Setup       Setup       Hold        Hold
                                         before      after       before      after
   ====================================  ==========  ==========  ==========  ==========
   ``u_mgmt_decoder/local_rdata[0]``     257.3 ps    223.5 ps    32.1 ps     37.5 ps
   ``u_mgmt_decoder/margin[1]``          307.2 ps    263.3 ps    50.5 ps     64.6 ps
   ====================================  ==========  ==========  ==========  ==========

No repair was needed. The worst slacks of the whole top in the same view
were +8.85 ps for setup and +8.32 ps for hold.

3. Detailed Route
=================

The router kept the wires of the untouched nets, but its first iteration
reported 567 violations across the block. 444 of the 493 left after the
second iteration were M1 and M2 spacing between 196 untouched signal nets
and the supply rails, for example:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:VDD net:clknet_0_u_eyescan\/u_slice1\/_2473_
           bbox = (161.1540, 113.6430) - (161.1900, 113.6610) on Layer M1

The third iteration left 493 too, and the fourth cleared all of them. No
DRT-1231 was reported. Each iteration took 6 to 12 minutes at 14 threads
and 5 h 36 min of processor time in all, about as long as the full route
of release 1.0's ECO, so routing only the changed nets did not shorten the
stage. The cause of the spacing reports on the unchanged wires was not
found. Removing the fill cells first, as the timing ECO does, did not
change them: a trial on the routed top before its timing ECO reported 544
in its first iteration with the fill left in, and the run here 567 with it
removed.

The run was limited to four iterations (``-droute_end_iter 3``), a limit
that did not bind, since the fourth ended with none. The script no longer
sets it.

4. Sign-off Figures
===================

The run ended in SIGNOFF FAIL. Besides ``routing`` and ``lvs``, ``drc``
failed on the same lost patches (21,700 of V1.M2.EN.2 and 709 of M3.S.6 in
the windows it drew), ``goals`` failed on ``nets_rerouted``, and
``record`` stopped because ``runs/signoff.csv`` has no row for
``d2drx-rel11`` yet, which the first run with ``--record`` writes. The
other checks passed: lock, placement, size, grid, structure, parasitics,
electrical, slack (42 items), crossings, corners, equiv (6 items, the
ECO's netlist against the synthesis of the patched RTL), frozen (ports,
pins, pin order, outline and clock tree kept), design, bench, power,
coverage, macros, ir, gatesim (24 items), rtl and mutants. gatesim ran
every bench run, ``revision`` among them, on the synthesis of the patched
RTL and on the ECO's final netlist, from three random starts and from all
ones.

.. table:: Figures against release 1.0's sign-off (run record 2026-12-22-signoff-clean)

   =====================  ===============  ===============
   Figure                 Release 1.0      This run
   =====================  ===============  ===============
   Setup, SS              +9.1 ps          +9.0 ps
   Hold, worst            +7.8 ps          +8.3 ps
   cells_added            n.a.             8
   cells_removed          n.a.             0
   cells_resized          n.a.             0
   cells_moved            n.a.             0
   nets_rerouted          n.a.             23,291
   =====================  ===============  ===============

``nets_rerouted`` counts every net whose wires differ from the start's.
Because the extraction dropped the patches of all wires, it counts every
net that had one, so the figure says nothing about the route itself. The
corrected script must show it under the goal of 500.

The run ``revision`` on a gate-level top, with the partitions and SRAMs
from the patched copy, gave BENCH FAIL on release 1.0's final netlist
(``make rel11-bench-netlist-1v0``, the same four errors as on the 1.0 RTL)
and BENCH PASS on this run's netlist (``make rel11-bench-netlist``), so
both targets passed. Each took about 61 minutes, almost all of it one
compile of the bench's root module, and 14 to 16 s to run. A missing
netlist makes the target fail with "FAIL: no netlist at".

``make scan-shift`` on the 1.1 top passed 46 of 46 items, with 37,081 scan
flops on traced chains at the top.

5. Step Times
=============

.. table:: Wall time by step on the shared host

   ==============================  ================  ==========================================
   Step                            Wall time         Beside it
   ==============================  ================  ==========================================
   ``make chan-abstract``          1 h 58 min (14)   bench builds, mutants, a netlist bench
   Partition sign-off (``-j 4``)   56 min            the top's layout
   ``make top-final``              1 h 30 min (14)   partition sign-off, a trial ECO at 4
   ``make top-rel11-synth``        1 min 36 s (1)    the top's layout
   ``make top-eco``                62 min (14)       a trial ECO at 4 threads
   ``make top-rel11``              44 min (14)       nothing
   ==============================  ================  ==========================================

6. Not Run or Not Met
=====================

* The ECO was not run again with the database written before the
  extraction, so the 1.1 top is not signed off.
* The project's flat timing, layout checks, views and schedule were not
  run on the 1.1 top.
* The clean ``make signoff RELEASE=1`` run of release 1.1 was not run.
