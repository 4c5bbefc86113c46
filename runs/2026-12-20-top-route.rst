..
   ===========================================================================
   2026-12-20-top-route.rst : top clock tree, routing and sign-off
   ===========================================================================

#######################################
Top Clock Tree, Routing and Sign-off
#######################################

The top ``d2drx`` was taken from placement to GDS on 2026-12-20 with
``make top-final CHAN_VIEW_STAGE=4_cts`` (ORFS, ASAP7, 4 threads), on the
RTL of commit ecc43b1 and the flow of commit 917a240 with the SRAM
placement of commit cfa6264. The partition's views came
from its tree stage (``4_cts``), because the routed partition was not ready
when the top's tree was built. The full ``signoff run`` on
``signoff/d2drx.toml`` then read the routed partition's views.

1. Clock tree and schedule
==========================

The tree builder clocked the top's registers from ``u_core_clk_mux``, and
``flow/d2drx/clock_post.tcl`` added the partition and SRAM trunks. The
arrivals it reached at SS, with placement parasitics, were:

.. code-block:: text

   clock_post: unpadded, top registers 336.6, partition registers 342.9, SRAM pins 264.5 ps
   pin                                             arrival     offset
   top registers (mean)                              336.6        0.0
   u_eyescan/u_slice0/u_hist0/u_ram/wclk             264.8      -71.8
   u_eyescan/u_slice0/u_hist1/u_ram/rclk             264.3      -72.3
   u_chan0 registers (pin + 202.5)                   342.9        6.3

All four branches lay within the 8 ps tolerance, so no delay buffer was
added. The SRAM advance came out at 72 ps, 8 ps short of the planned
80 ps. No hold cell lies on a path into an SRAM input
(``flow/d2drx/schedule_cost.py``: 0 of the level's 2,849 hold cells).

2. Routing
==========

The first route stopped in detailed routing with an open tie net at an SRAM:

.. code-block:: text

   [WARNING DRT-0418] Term u_eyescan/u_slice3/u_hist1/u_ram/wmask_in[9] has no pins on routing grid
   Error: net535 1 pin not visited #guides = 9
   [ERROR DRT-0206] checkConnectivity error.

All 210 signal pins of each upper, mirrored SRAM were off the M4 tracks,
because ``place_macro -exact`` kept the mirrored origin. Without ``-exact``
all eight SRAMs have every pin on a track. A second attempt had stopped
earlier, in global routing (DPL-0036), on repair buffers of the
``rx_wrstN_n`` nets dropped over a partition; the global-route stage now
legalizes with the placement stage's reach
(``flow/d2drx/global_route.tcl``).

The route that completed had no global overflow and took nine detailed
iterations (8,078, 1,241, 938, 170, 103, 92, 86, 86, 0 violations).

3. Final report and names
=========================

Two names were changed on the filled database before the final report, by
``flow/common/rename_scan_buffers.tcl`` (20 names): the scan port buffers,
as in the partition, and the trunk nets, which had their driver's name and
read as pins in the SPEF. ``flow/d2drx/clock_post.tcl`` now names those nets
``..._net``.

The flow's drop analysis then stopped on the ground grid:

.. code-block:: text

   Percentage drop  : 6.45 %        (VDD, slow corner, flow's own power)
   [WARNING PSM-0038] Unconnected shape on net VSS at (152.280um, -0.009um) - (192.240um, 0.009um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VSS.

The south-most VSS rail of the strip and of the top region is not joined to
the straps. The GDS was written separately (``do-gds``). The grid needs a
fix in ``flow/d2drx/pdn.tcl`` and a new floorplan.

4. Figures
==========

The routed top, read with the flow's SPEF and the routed partition's views
(``make top-summary SUMMARY_STAGE=6_final``):

.. code-block:: text

   summary: slow  setup WNS     17.8 ps  TNS        0.0 ps  hold WNS    -36.8 ps  TNS      -71.8 ps
   summary: fast  setup WNS    180.0 ps  TNS        0.0 ps  hold WNS    -28.7 ps  TNS    -1008.4 ps
   summary: core_clk  slow  registers  4559  latency min  267.2 mean  313.3 max  347.2 ps  spread   80.0 ps

The sign-off run (``signoff run signoff/d2drx.toml --record``) read the
routed partition's views and failed these checks:

.. code-block:: text

   FAIL  slack        38 of 42 items passed, 100 s
           fail hold/func/SS: -0.036849 ns (at least 0), scan_in[0] to u_chan0/scan_in[0]; 2 of 13427 endpoints miss
           fail hold/shift/FF: -0.00992 ns (at least 0), mgmt_req_data[12] to u_mgmt_decoder/write_buffer[3][12]$_DFFE_PP_/D
   FAIL  electrical   7 of 13 items passed, 101 s
           fail slew/func/FF: 4646 pins over; worst u_reg_arb0/ch_reg_wdata[16]$_SDFFE_PN0P_/SE 1249 ns (at most 0.32)
   FAIL  crossings    3 of 4 items passed, 113 s
           fail reset/core_rst_n: core_rst_n reaches u_chan0.core_rst_n, which is no flip-flop, ...
   FAIL  grid         6 of 7 items passed, 150 s
   FAIL  macros       10 of 11 items passed, 823 s
           fail lef/d2drx_chan: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
   FAIL  ir           0 of 2 items passed, 925 s
           fail drop/VDD: 9.363 % (at most 2), 65.5 mV at u_chan3 (78.138, 337.773)
           error drop/VSS: VSS is not in one piece; see the check grid

The hold misses lie on the scan inputs into the partitions and on
management inputs in shift mode, and the slew misses on the unbuffered
``scan_en`` net, as in the partition. The LEF differences come from laying
the top out with the tree-stage views. The worst VDD drop lies over the
northernmost partition. Its cause was not traced. The first suspect is the
M7 straps, which join the M8 mesh to the partitions' M6 pins and are
sparse beside the reserved tracks. LVS found the same VSS rail open, and ``levels`` fails
because the partition's own run says FAIL:

.. code-block:: text

   fail opens: 1 of 34840 nets open: VSS (PHY_EDGE_ROW_0_east_Left_4266/VSS on M1 at 152.334 0.000 um does not reach port VSS)
   SIGNOFF FAIL d2drx (not signed off): 21 passed; failed: crossings, macros, grid, ir, lvs, slack, electrical, levels

Among its figures: setup slack +18.9 ps at SS, 202.2 mW for the workload,
0 DRC markers beyond the 66,159 that stock blocks also carry (156 of 780
windows checked), 0 router violations, 29,365 placed cells and 18,802 logic
cells, mutants 90.0% and 85.0% in control.

5. Not run
==========

The top was not rebuilt on the routed partition's views. Its balance rests
on the tree-stage partition latency of 202.5 ps, against 187.7 ps routed, so
the partitions' registers now lie about 15 ps earlier than balanced.
