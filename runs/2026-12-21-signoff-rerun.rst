..
   ===========================================================================
   2026-12-21-signoff-rerun.rst : make signoff with the ECO fixes
   ===========================================================================

####################################
make signoff with the ECO Fixes
####################################

``make signoff THREADS=8 CHAN_THREADS=7 RELEASE=1`` was started on
2026-12-21 at 09:40 in a fresh clone with an empty ``build/``, at commit
3d5215e. It carries the two fixes of run record 2026-12-21-signoff-views
(the ECO stage reads the flow's SDC, the functional SDC holds ``scan_clk``
at 0) and a setup repair margin of 10 ps at the top. The run did not reach
the top's sign-off. Figures are at SS unless named otherwise.

1. Changes that the run carries
===============================

Flat timing in the views run read two functional setup paths 2.7 ps short,
from the port ``mgmt_rsp_ready`` to ``u_mgmt_decoder/state[2]`` and from
``u_stream_out/ch_rd_en`` into ``u_chan0``'s buffer fill registers, where
the top's sign-off with the partition's views read +2.0 ps. The top's
``SETUP_SLACK_MARGIN`` is therefore 10 ps (5 ps before), at the tree, at
global route and in the ECO stage (commit 3d5215e). The partition is
unchanged.

2. Sequence
===========

The host of this run is slower than that of the earlier runs. The
partition's layout at 7 threads took 3 hours 15 minutes from synthesis to
its views, against 1 hour 45 minutes in the views run, with the same
result. Its detailed route took 136 minutes (8,149 s), of which the first
two iterations took 37 and 46 minutes.

1. 09:40, commit 3d5215e: the partition was built to GDS with its views and
   latency, until 12:56. A CI dry run (25 minutes) and a testbench build ran
   beside its first routing iteration.
2. 12:56: the run was stopped once the partition's step had ended and
   started again with ``THREADS=14 RELEASE=0``, so that the top is built
   with 14 threads. The partition's stages were up to date. The partition's
   sign-off then ran beside the top's build (22.5 minutes).
3. 12:56 to 15:06: the top was built to GDS with 14 threads. Its detailed
   route took 75 minutes (4,484 s) and 13 iterations to 0 violations.
4. 15:07: the ECO stage started. Beside it, ``signoff run --only
   parasitics,slack`` ran on the routed database before the ECO, from a copy
   of the top's configuration whose ``results`` names the base variant, and
   flat timing on that run's parasitics.
5. The run was stopped in the ECO stage, before the top's sign-off and the
   project's checks.

3. Partition
============

The partition's layout has 53,731 placed cells, as in the views run, and
its sign-off passed:

.. code-block:: text

   SIGNOFF PASS d2drx_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup is +52.9 ps, hold +5.1 ps at FF, 31.2 mW at TT and a drop of 0.49%
(3.4 mV). The figures went into ``runs/signoff.csv`` with ``--record``.

4. Top
======

Hold repair after the tree found 2,582 endpoints and ended at -42.8 ps on
``u_chan3/scan_in[1]``. Repair at global route found 6 setup and 176 hold
endpoints and ended at +7.1 ps of setup (``u_repair_ctrl/settle_count[15]``
short of the 10 ps margin) and +10.0 ps of hold, with 142 hold buffers and
no overflow. The routed top has 30,135 placed cells. Its picture, before the ECO, is
``runs/2026-12-21-signoff-rerun-top.png`` (``flow/d2drx/image.tcl`` on the
base variant's ``6_final.odb``, reduced with ``convert``).

The sign-off's slack check on the routed database, before the ECO, reads
the following against the two runs before it:

.. table:: Top sign-off slack on the routed database, before the ECO

   ================  =========================  ================================  ==========================================
   Item              2026-12-21-signoff-all     This run                          Worst path of this run
   ================  =========================  ================================  ==========================================
   setup, func, SS   -9.7 ps, 16 endpoints      -0.1 ps, 1 endpoint               ``u_mgmt_decoder/data_slot_q[1]`` to
                                                                                  ``u_repair_ctrl/bus_wdata[27]``
   hold, func, SS    +12.9 ps                   +2.0 ps                           ``scan_in[4]`` to ``u_chan0/scan_in[4]``
   hold, func, TT    not kept                   -1.9 ps, 1 endpoint               the same path
   hold, func, FF    -6.6 ps, 26 endpoints      -4.2 ps, 13 endpoints             ``u_mgmt_decoder/write_buffer[1][6]`` to
                                                                                  ``u_repair_ctrl/settle_q[8]`` (scan input)
   hold, shift, SS   not kept                   +4.2 ps                           ``u_chan2/ch_data[174]`` into
                                                                                  ``u_stream_out``
   hold, shift, FF   -6.6 ps, 26 endpoints      -4.2 ps, 12 endpoints             as func at FF
   ================  =========================  ================================  ==========================================

The routed database is thus within 5 ps of sign-off in every mode and
corner before the ECO. The ECO stage, with the flow's SPEF and SDC, read
-0.07 ps of setup and -4.39 ps of hold on it, repaired hold on 816
endpoints to +3.35 ps (``u_mgmt_decoder/state[5]`` short of the 10 ps
margin) and then setup on 25 endpoints. Its database was not finished.

Flat timing (``scripts/flat_timing.py``) on the same parasitics gave 76
passed and 2 failed:

.. code-block:: text

   FAIL  func/slow   setup slack    worst -0.1 ps, TNS -0.1 ps, 1 violating endpoints
   FAIL  func/fast   hold slack     worst -4.7 ps, TNS -22.5 ps, 15 violating endpoints
   PASS  shift/slow  hold slack     worst +16.0 ps, TNS 0.0 ps, 0 violating endpoints
   PASS  shift/fast  hold slack     worst +4.3 ps, TNS 0.0 ps, 0 violating endpoints
   PASS  func/slow   skew core_clk through the hierarchy   88.0 ps over 8743 pins, limit 100

The flat setup miss is the sign-off's path above, so flat timing and the
top's sign-off now agree on it. The shift-mode hold misses of the two runs
before (-7.3 ps and -11.6 ps at SS, after their ECOs) are gone before the
ECO. The functional setup paths that flat timing missed in the views run,
from ``mgmt_rsp_ready`` and from ``u_stream_out/ch_rd_en``, are not among
the failures.

5. Not closed
=============

* The top's sign-off and the project's checks did not run on an ECO
  database, so the two fixes of the views run and the new setup margin are
  judged only on the routed database before the ECO, by the slack check and
  flat timing.
* No single ``make signoff`` at one commit has yet given SIGNOFF PASS at
  both levels with every own check passing. On this host such a run needs
  about 6 to 7 hours at 7 threads for the partition.
* Release 1.0 was not made.
