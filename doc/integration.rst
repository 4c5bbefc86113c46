..
   ===========================================================================
   integration.rst : D2DRX chip integration notes
   ===========================================================================

########################
D2DRX Integration Notes
########################

1. Block outline
================

D2DRX is a hard block with its long side on the die edge (west). The four
channel partitions stand in a column along the west side, channel 0 at the
south, and the shared logic and the eight histogram SRAMs lie east of them.
At the elastic buffer depth of 11 the outline is 192.284 x 384.568 um. It is
derived from the partition's synthesized area (D2DRX Specification, section
9.1), so it follows the RTL until RTL freeze, and figures from layout follow
from the routed database.

Channel N's band is the height of partition N (87.21 um). The bands start
2 um above the south edge and repeat every 97.786 um, one partition and one
10.576 um channel, each rounded down to the 0.192 um grid of the M4 and M6
tracks. The top floorplan at depth 11 therefore places the partitions at
x = 3.996 um and y = 1.920, 99.648, 197.568 and 295.296 um. The pins are
placed by side as given in the next table.

.. table:: Pin sides

   ===================================================================  ====  ==============================
   Ports                                                                Side  Position
   ===================================================================  ====  ==============================
   ``afeN_data``, ``afeN_edge``, ``afeN_mon``, ``afeN_pi_code``         west  channel N's band, wire by wire
   ``afeN_mon_phase``, ``afeN_mon_volt``, ``rx_wclkN``, ``rx_wrstN_n``  west  middle of channel N's band
   ``fa_data`` bits of channel c                                        east  channel c's band
   ``fa_valid``, ``fa_link_up``, ``fa_retrain``                         east  middle
   ``mgmt_*``, ``core_clk``, ``core_rst_n``                             east  middle
   ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``  east  north end
   ===================================================================  ====  ==============================

Signal pins are on M4 and M6. The block routes up to M7 and leaves a third of
the M7 tracks free, in a regular pattern, for the neighbouring link's
bump-field routes (1,000 of 3,004 tracks in the top floorplan at depth 11).
M8 and M9 carry the block's power mesh.

2. Clocks
=========

The block takes the clocks listed in the next table.

.. table:: Clocks

   ==============  ==========  =============================================================
   Clock           Frequency   Relation
   ==============  ==========  =============================================================
   core_clk        1.125 GHz   from the die PLL
   rx_wclk0..3     1.0 GHz     from the AFE of each channel, exactly 8/9 of core_clk
   scan_clk        100 MHz     scan shift only
   ==============  ==========  =============================================================

The link partner's PLL must share the package reference with the die PLL, so
that every word clock runs at exactly 8/9 of ``core_clk``. The phases are
unknown and may wander slowly, within the range left after deskew (D2DRX
Specification, section 6.5). No frequency offset is supported. For timing,
the four word clocks are asynchronous to ``core_clk`` and to each other.

3. Resets
=========

Each reset is active low, asserted asynchronously and released inside the
block through a synchronizer in its own domain. The release therefore needs
its clock running. The recommended sequence is as follows:

1. Hold ``core_rst_n`` and ``rx_wrst0_n`` to ``rx_wrst3_n`` low while the
   clocks start.
2. Release each ``rx_wrstN_n`` once channel N's forwarded clock and the AFE
   divider are stable.
3. Release ``core_rst_n`` last, so that training runs once.

A word-clock reset may be asserted alone at any time. It takes the link down
within one core cycle, keeps it down while asserted, leaves the other
channels' state intact, and restarts training when it is released.
``core_rst_n`` alone resets the whole block. ``fa_valid``, ``fa_link_up`` and
``mgmt_req_ready`` fall as soon as ``core_rst_n`` is asserted, without a
clock edge, and ``mgmt_req_ready`` stays low for a few cycles after it ends.

4. Front-end hookup
===================

Each channel's front end is one instance of ``d2drx_afe``. It is placed west
of the block with its east edge facing channel N's band. Its ports carry the
partition's names, and they connect to the block's ports as given in the
next table.

.. table:: AFE connections for channel N

   ======================  =======================  ===
   AFE port                Block port               Dir
   ======================  =======================  ===
   ``rx_wclk``             ``rx_wclkN``             out
   ``afe_data[287:0]``     ``afeN_data[287:0]``     out
   ``afe_edge[287:0]``     ``afeN_edge[287:0]``     out
   ``afe_mon[287:0]``      ``afeN_mon[287:0]``      out
   ``afe_pi_code[125:0]``  ``afeN_pi_code[125:0]``  in
   ``afe_mon_phase[4:0]``  ``afeN_mon_phase[4:0]``  in
   ``afe_mon_volt[3:0]``   ``afeN_mon_volt[3:0]``   in
   ======================  =======================  ===

Direction is seen from the AFE. ``rx_wrstN_n`` comes from the chip's reset
logic, not from the AFE. The pin order along the AFE's east edge, wire by wire
from south to north, is given in the D2DRX Interface Reference, section 3.3.
The block's west ports of channel N follow the same order, with ``rx_wclkN``
at the middle of the band, but they are spread over the 87.21 um band on M4
and M6. The AFE's pins span 61.2 um on M4 at the track pitch, so the chip
routes fan each channel's nets out between the AFE and the block.

The block's front-end budgets are held at its own pins. Sample words must be
valid 350 ps after ``rx_wclkN`` at the block pin, and codes are required
350 ps before the next edge there. The chip routes must therefore keep the
delay of ``rx_wclkN`` and of the sample and code nets alike between the AFE
and the block.

The front-end views are listed in the next table.

.. table:: AFE views

   ==========================  ======================================================================
   File                        Content
   ==========================  ======================================================================
   ``views/d2drx_afe.v``       ports only
   ``views/d2drx_afe.lef``     CLASS BLOCK, 40.000 x 62.000 um, signal pins on M4 along the east edge
                               OBS on M1 to M4, VDD and VSS as four M5 straps each
   ``views/d2drx_afe_ss.lib``  SS, 0.63 V, 100 C
   ``views/d2drx_afe_tt.lib``  TT, 0.70 V, 25 C
   ``views/d2drx_afe_ff.lib``  FF, 0.77 V, 0 C
   ==========================  ======================================================================

The size is a placeholder. Its 62 um height is that of the first-cut
partition, not of the present band. Each Liberty file has the same arcs at
every corner. The sample words have a 350 ps ``rising_edge`` arc from
``rx_wclk``, and the inputs a 350 ps setup and a 0 ps hold check against it.
Input pins are 1 fF. ``rx_wclk`` is declared inout in the Liberty files,
because OpenSTA drops timing groups whose related pin is an output. The chip's
constraints create each word clock on the AFE's ``rx_wclk`` pin.

5. Link training
================

Training starts after reset and on every retrain. The partner and the
management host must take the following steps:

1. From the start of training, the partner sends lane pattern l on the wire
   that carries lane l, and patterns 16 and 17 on the wires that carry none,
   with each frame restarted on all wires in the same word. Before any map is
   confirmed, lanes 0 to 15 use wires 0 to 15.
2. The host polls STATUS (0x0003) until the state is MAP_WAIT (4). It reads
   RETIRE[c] (0x0010 + c) for every channel and passes the masks to the
   partner. The partner moves its lanes to the new map.
3. Once the partner has applied the map, the host writes MAP_ACK (bit 1 of
   CTRL, 0x0001). Training aligns the lanes. If a lane fails to align,
   training returns to MAP_WAIT with a larger mask, and steps 2 and 3 repeat,
   at most three times in all.
4. The host polls STATUS until DESKEWED (bit 5) is set, and tells the
   partner to end training.
5. The partner sends ``EOT_WORD`` (``16'hFFFF``) once on all 64 lanes in the
   same word, and flits from the next word on. ``fa_link_up`` rises with or
   before the first ``fa_valid``.

If the state reaches FAILED (9), STATUS gives EXHAUSTED and ERROR per channel,
and LOCK[c] and the EYE results show which wires failed. All channels share
one read start, so lane skew beyond the deskew range in one channel can set
ERROR for all four. A write of TRAIN starts again. Masks that the host writes
to RETIRE[c] are used only by a training with SKIP_SCAN set, because a
training scan replaces them. After a retrain the partner keeps the last
confirmed map until a new one is confirmed. The host learns of a retrain that
the block starts itself (``fa_retrain``, an error, a reset) from STATUS, and
must bring the partner back to step 1.

6. Power
========

The block has one supply, VDD, and one ground, VSS. The top's M8 and M9 mesh
covers the whole outline and is the block's supply connection. The block's
static drop is analysed from feed points on M9, taken as a 36 um square bump
array with the rails on alternate sites (D2DRX Specification, section 11). The
chip's bump map replaces this assumption. Within the block the drop is held to
3% of the supply per rail, 2.0% in the top mesh and 1.0% inside each
partition. The drop in the package and above M9 is outside that figure. The
power figure comes from the workload run on the final netlist, with each SRAM
taken at 2 mW.

7. Scan
=======

The scan ports are on the east edge at the north end. In shift mode
``test_mode`` and ``scan_en`` are 1, and every clock tree of the block runs
from ``scan_clk`` at 100 MHz. Shift is the only timed test mode. The chains
are given in the next table.

.. table:: Scan chains

   ===================  ======================  ==============================================
   Bits                 Chain                   Content
   ===================  ======================  ==============================================
   ``scan_in[8c]``      partition c, 0          capture registers, falling edge of ``rx_wclkc``
   ``scan_in[8c+k]``    partition c, 1 to 6     other ``rx_wclkc`` registers, rising edge
   ``scan_in[8c+7]``    partition c, 7          the partition's ``core_clk`` registers
   ``scan_in[32+k]``    top, 0 to 3             top registers, ``core_clk``
   ===================  ======================  ==============================================

``scan_out`` is numbered as ``scan_in``. Each chain holds registers of one
clock domain and one edge only, at most 1,200 flops (D2DRX Specification,
section 12). Reset synchronizers and the first stage of each synchronizer are
not in any chain. In functional mode ``test_mode`` and ``scan_en`` must be 0.

8. Hand-off views
=================

The Makefile builds the views listed in the next table, for each level
(``d2drx_chan`` and ``d2drx``), from the routed database.

.. table:: Hand-off views

   =========  ==================================================================
   View       Content
   =========  ==================================================================
   GDS        final layout, with the partitions placed in the top
   LEF        abstract with pins, supply straps and obstructions
   Liberty    timing model at SS, TT and FF, one corner per file
   Netlist    final Verilog netlist
   SPEF       extracted parasitics at each corner
   SDC        constraints of the ``func`` and ``shift`` modes
   =========  ==================================================================

Timing through the Liberty model leaves out paths inside the block, so the
block is signed off on its own, and the top is checked flat across the
hierarchy by the project's own script. Figures that rest on the typical-only
SRAM view are estimates.
