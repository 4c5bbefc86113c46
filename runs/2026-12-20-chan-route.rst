..
   ===========================================================================
   2026-12-20-chan-route.rst : partition clock tree, routing and sign-off
   ===========================================================================

#############################################
Partition Clock Tree, Routing and Sign-off
#############################################

The channel partition ``d2drx_chan`` was taken from placement to GDS on
2026-12-20 with ``make chan-final`` (ORFS, ASAP7, 8 threads), on the RTL of
commit ecc43b1 and the flow of commit 917a240 with the routing settings of
commit cfa6264. The full ``signoff run`` followed on the
routed database. Figures are at SS unless named otherwise. Stage summaries
come from ``make chan-summary SUMMARY_STAGE=...``
(``flow/common/stage_summary.tcl``), which reads the stage's SPEF once the
partition is routed.

1. Clock tree
=============

The first tree used LVT buffers (``BUFx12``, ``BUFx8``, ``BUFx4``). Its
latest registers were the falling-edge capture registers at the west edge:

.. code-block:: text

   summary: rx_wclk   slow  registers  7332  latency min  330.4 mean  348.6 max  377.9 ps  spread   47.5 ps
   summary: rx_wclk   slow     377.9 ps  u_capture/edge_word[272]$_DFF_N_/CLK

The 350 ps insertion target was missed by 28 ps, so the tree was rebuilt
from the same buffers in SLVT. The tree then gave 351.7 ps, and the routed
database 343.9 ps. Timing was repaired after the tree with the SDC read
again (``flow/common/post_cts.tcl``).

.. table:: Tree and routed database

   ==========================  ===========  ===========  ===========
   Figure                      LVT tree     SLVT tree    Routed
   ==========================  ===========  ===========  ===========
   Setup WNS, SS               +54.0 ps     +62.0 ps     +59.0 ps
   Hold WNS, FF                +9.9 ps      +9.8 ps      -38.0 ps
   ``rx_wclk`` insertion, max  377.9 ps     351.7 ps     343.9 ps
   ``rx_wclk`` spread          47.5 ps      42.7 ps      44.8 ps
   ``core_clk`` insertion      234.5 ps     210.2 ps     196.9 ps
   ``core_clk`` spread         11.6 ps      13.5 ps      15.1 ps
   Cells, besides taps         53,120       52,633       52,779
   SLVT share                  18.2%        21.3%        21.2%
   ==========================  ===========  ===========  ===========

The routed hold figure is the functional path from ``scan_in[0]`` to a
capture register's SI, which the flow did not repair (section 3).

2. Routing
==========

Global routing had no overflow. M2 carried 48.5% of its capacity and M5 and
M6 under 4%, because the platform's ``fastroute.tcl`` sets one adjustment
of 0.25 on every layer and overrides ``ROUTING_LAYER_ADJUSTMENT``. Detailed
routing took 97 minutes and eight iterations, mostly on M2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18600.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Recheck             20   5024      0   2956      0    522      0     43      0      1
   Short                0   1385     38    220      3     97      7     22      0      0
   eolKeepOut           0   5340      0    373      0    144      0     24      0      0

The count then fell to 1,882, 1,248, 65, 7, 7, 12 and 0. Two antenna checks
after routing took about ten minutes each and found nothing. The kit has no
antenna rules, so the repair after global and detailed routing is now
skipped and only the flow's last check stays.

3. Sign-off
===========

The first ``signoff run signoff/d2drx_chan.toml`` failed parasitics, power
and IR on names. The scan stitcher had named the port buffers
``scan_input_buffer_scan_in[3]``, which the netlist and the SPEF escape
differently:

.. code-block:: text

   fail SS: 32 of 53106 loaded nets have no or partial parasitics (unrouted or open?): scan_in[0], scan_out[0], ...
   error run: the parasitics do not fit the layout (net scan_input_buffer_scan_in\[3\] not found)

The stitcher now writes ``scan_input_buffer_scan_in_3``. The 24 names were
changed in place on the filled database by
``flow/common/rename_scan_buffers.tcl``, and the final report and GDS were
written again (``do-6_report do-gds``). Nothing else changed.

The second run (``--record``) gave:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 851 s
           fail slew/func/FF: 8390 pins over; worst loop[15].u_loop/late[5]$_DFF_P_/SE 258.1 ns (at most 0.32)
   FAIL  slack        30 of 36 items passed, 852 s
           fail hold/shift/FF: -0.070079 ns (at least 0), lane[13].u_buf/rd_gray[0]$_SDFFE_PN0P_/QN to
                lane[13].u_buf/u_rd_ptr_sync/sync_bit[0].stage1/D; 129 of 16704 endpoints miss
   PASS  ir           2 of 2 items passed, 1744 s
   SIGNOFF FAIL d2drx_chan (not signed off): 24 passed; failed: slack, electrical

Among its figures: setup slack +58.8 ps at SS, functional hold +7.5 ps at
FF, 31.2 mW at TT for the workload, a static drop of 0.47% (3.3 mV), 0 DRC
markers beyond the 12,914 that stock blocks also carry (36 of 135 windows
checked), 0 router violations, 52,789 placed cells and 46,631 logic cells.
The misses have these causes:

* Slew at 8,387 SE pins, up to 236 ns. ``scan_en`` reaches every scan flop
  unbuffered, because the flow's SDC holds it at 0 by case analysis and
  repair skips constant nets.
* Hold in shift mode at FF, -70 ps on 132 endpoints. With every register on
  ``scan_clk``, the functional paths between the ``rx_wclk`` and
  ``core_clk`` trees (Gray pointers into ``sync2``) become timed, and the
  flow never timed shift mode.
* Output hold at ``scan_out`` in shift mode, -15 ps at FF.
* Hold in functional mode on the path from ``scan_in[0]`` to chain 0, -57 ps
  in the first run, which passed in the second once the port buffer's net
  was annotated.
* The flow's own drop analysis at SS read 2.94% on VDD and 3.05% on VSS,
  against the partition's 1.0%; the sign-off figure is at TT with the
  workload's power.

The fix for the first three is one flow SDC that leaves ``scan_en`` and
``test_mode`` free and adds ``scan_clk``, so that ``scan_en`` is buffered
and shift paths get hold repair, while the sign-off modes hold both ports
by case analysis. It needs a new placement and route, which was not run.

4. Not run
==========

The partition's views for the top were written from the routed database,
one corner a session. The top used views from the tree stage
(``4_cts``) for its own tree and routing, because the routed partition was
not ready in time; its ``core_clk`` latency was 202.5 ps there and 187.7 ps
routed.
