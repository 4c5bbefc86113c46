..
   ===========================================================================
   2026-12-20-chan-place.rst : partition synthesis and placement runs
   ===========================================================================

######################################
Partition Synthesis and Placement Runs
######################################

The channel partition ``d2drx_chan`` was taken through synthesis, floorplan
and detailed placement four times on 2026-12-20, each time with
``make chan-place`` (ORFS, ASAP7, ``CORNER=WC``, LVT RVT SLVT, clock gates
from Yosys ``clockgate``, scan flops mapped in synthesis, eight chains
stitched by location after global placement). Timing is at SS with
placement parasitics and ideal clocks. No clock tree, global or detailed
route was run, so overflow and DRC are not measured.

1. First placement at depth 8
=============================

The first synthesis (RTL of commit a290249 with ``EB_DEPTH`` = 8,
``SYNTH_ARGS = -noabc``) gave 42,704 cells and 6,181.0 um2, against the
plan's 25,000 cells. Sized at 57% with the planned 62 um height, the core
came out 174.6 x 62.1 um, which the planned 144 x 288 um block cannot hold.
Two flow faults were found and fixed on the way:

* Swapping flops for scan flops in the database dropped the SDC objects of
  the replaced instances (``[ERROR STA-0562] get_clocks -to is not a known
  keyword``). The flops are now mapped onto scan flops in Yosys, and the
  floorplan hook only moves SE onto ``scan_en``.
* ``scan_out[0]`` missed by 401.9 ps, because chain 0 ends on a falling-edge
  capture register and was timed to the rising edge. Chain 0's ports are now
  timed to the falling edge.

2. Synthesis settings at depth 10
=================================

``EB_DEPTH`` moved to 10 (the deskew range at 8 is not positive), and three
synthesis settings were compared on the same RTL (commit 3a20d6e). ABC did
not reduce the size, as the next table shows, so ``-noabc`` was kept.

============================  ======  ========  ====  ============  =============
Setting                       Cells   Area um2  SLVT  rx_wclk WNS   core_clk WNS
============================  ======  ========  ====  ============  =============
``-noabc``                    47,001   6,762.8  20%   +59.7 ps      +45.7 ps
ABC default                   47,940   6,830.1  23%   +61.3 ps      +52.2 ps
ABC default, ``ABC_AREA=1``   48,159   6,845.5  26%   +60.4 ps      +65.5 ps
``-noabc``, ``ABC_AREA=1``    53,138   7,329.5  31%   not placed    not placed
============================  ======  ========  ====  ============  =============

The outline was then derived from a 2:1 block instead of a fixed 62 um
height (D2DRX Specification, section 9.1).

3. Placement at depth 11
========================

``EB_DEPTH`` moved to 11 after the testbench's deskew sweep (record
2026-12-20-bench). The run on commit dd86da8 with the flow of commit 368a1cd
gave the figures below. The flow's report lines were:

.. code-block:: text

   floorplan: core 146.124 x 85.050 um at 57.0%, die 148.284 x 87.21 um
   floorplan: block 192.284 x 384.568 um, channels 10.576 um, top region 40 um
   GROUP rx_wclk wns 58.858917 tns 0.0
     PATH 58.9 afe_edge[146] -> u_capture/edge_word[146]$_DFF_N_/D
   GROUP core_clk wns 70.437347 tns 0.0
     PATH 70.4 u_regs/ch_ready$_SDFF_PN0_/QN -> ch_ready
   CELLS 48898 AREA 7010.2 CORE 12427.8 UTIL 56.4

The synthesized partition holds 49,696 cells (7,083.7 um2, 8,382 flops, of
which 8,138 are scan flops). The elastic buffers take 19,544 cells, the wire
loops 15,750 and the aligners 9,935. The Vt split of the placed cells is LVT
26.9%, RVT 53.6% and SLVT 19.5%. The chains hold 864 falling-edge capture
flops in chain 0, 1,063 in each of chains 1 to 6 and 879 core_clk flops in
chain 7. ``signoff run signoff/d2drx_chan.toml --early`` on the placed
database ended SIGNOFF PARTIAL with lock, placement, exceptions,
constrained and sdc passing.

4. Results
==========

The runs are compared in the next table.

=========  ========  =======  ============  =============  =====  ======
Run        Depth     Cells    rx_wclk WNS   core_clk WNS   TNS    Util.
=========  ========  =======  ============  =============  =====  ======
1          8         42,469   +58.9 ps      +85.2 ps       0      56.6%
2          10        46,393   +57.8 ps      +46.9 ps       0      56.4%
3          11        48,898   +58.9 ps      +70.4 ps       0      56.4%
=========  ========  =======  ============  =============  =====  ======

Placed timing is met at both clocks with margin. The open issue is size: the
partition is about twice the plan's estimate (review finding F1), which no
synthesis setting changed.

Not run: clock tree, routing, hold at FF with a built tree, shift-mode
timing in OpenROAD (an ICG with SE held at 1 passes no clock there).
