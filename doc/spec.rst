..
   ===========================================================================
   spec.rst : D2DRX specification, floorplan and clocking
   ===========================================================================

###################
D2DRX Specification
###################

1. Design
=========

D2DRX is the receiver of one 16 GT/s die-to-die parallel link of 64 lanes.
It hands a 1,024-bit flit stream to the flit adapter at 1.024 Tb/s. The link
arrives as four channels of 18 wires (16 lanes and 2 spares). Each channel
carries its own forwarded clock, which the analog front end (AFE) divides by 8
into the word clock ``rx_wclkN``. Every wire delivers 16-bit data, edge and
monitor sample words once per word clock. The block is built in the ASAP7 PDK
with OpenROAD-flow-scripts.

The link partner sends all 64 lanes in lockstep from a PLL that shares the
package reference with the die PLL. Every ``rx_wclkN`` therefore runs at
exactly 8/9 of ``core_clk``, with an unknown and slowly wandering phase. The
clocks are asynchronous for timing. No frequency offset is supported. The
elastic buffers absorb phase and lane skew only, and an overflow or underflow
takes the link down.

Ports, registers, packet formats and the training protocol seen by the partner
are defined in the D2DRX Interface Reference.

2. Levels and units
===================

The design has two levels. The channel partition ``d2drx_chan`` is hardened
once and placed four times (``u_chan0`` to ``u_chan3``). The top level
``d2drx`` holds the units shared by the channels. The units are listed in the
next table with the planning estimate and the synthesized count of each
instance, including its synchronizers and clock gates. The partition counts
are from its synthesis at ``EB_DEPTH`` = 11 (run record
2026-12-20-chan-place), and the top counts from the synthesis of its own
logic around the partition abstract of that run (run record
2026-12-20-top-place).

.. table:: Units, cells per instance

   ============  ============  =====  ============================================  ======  ===========
   Level         Module        Inst.  Function                                      Plan    Synthesized
   ============  ============  =====  ============================================  ======  ===========
   d2drx_chan    chan_capture      1  AFE sample registers, falling edge, 864 bits   1,900        1,729
   d2drx_chan    wire_loop        18  phase detector, PI filter, 7-bit code            450          875
   d2drx_chan    lane_repair       1  18-to-16 shift mux, registered                   700        1,209
   d2drx_chan    prbs_align       16  word-boundary search, barrel shift, lock         350  580 to 682
   d2drx_chan    mon_count         1  disagreement count of the selected wire          300          595
   d2drx_chan    elastic_buf      16  data lane, 16 bits, ``EB_DEPTH`` entries         294        1,168
   d2drx_chan    elastic_buf       1  count lane, 6 bits, ``EB_DEPTH`` entries         294          856
   d2drx_chan    chan_regs         1  registers, status, clock-crossing handshakes   1,500          908
   d2drx         d2drx_chan        4  hardened partition                            25,000       49,696
   d2drx         eyescan           1  grid stepping, bins, run analysis, 4 slices    4,800       11,123
   d2drx         hist_ram          8  wrapper of ``fakeregfile_128x64``              macro        macro
   d2drx         repair_ctrl       1  training sequence, wire retirement             1,500        4,302
   d2drx         mgmt_decoder      1  management packets and register access         2,500        2,052
   d2drx         reg_arbiter       4  partition register bus, training first          none          187
   d2drx         stream_out        1  read cadence, 1,024-bit output register        2,600        2,526
   ============  ============  =====  ============================================  ======  ===========

Kit cells are instantiated only in four wrappers: ``sync2`` (two-flop
synchronizer), ``reset_sync``, ``clk_gate`` (ICG) and ``clk_mux`` (functional
or scan clock). The first top placement, around a provisional partition
abstract, added 4,000 buffers on the west ports and 1,139 on the others,
against the plan's 4,000.

2.1 Size and EB_DEPTH
---------------------

The plan set ``EB_DEPTH`` by a forecast of placed cells, to come nearest the
117,000 cells of the requirements (25,000 a partition and 17,000 at the top):

   N\ :sub:`placed`\ (D) = 4 N\ :sub:`chan`\ (D) + N\ :sub:`top` + N\ :sub:`port` + N\ :sub:`tree` + N\ :sub:`hold`

Synthesis leaves this rule nothing to choose. The partition is 47,059 cells
at depth 10 and 49,696 at depth 11 on the same RTL, and 42,704 at depth 8 on
an earlier RTL. Even at depth 8 the four partitions alone come to 170,816
synthesized cells, so no accepted depth comes near 117,000. The count rule
alone would pick depth 8, which has no deskew range. ``EB_DEPTH`` is
therefore set by the deskew function instead. It is 11, the smallest depth
whose range covers the plan's two words of lane skew within a channel at
every swept phase (section 6.5).

The planned size is therefore the one measured at depth 11. The layout has
244,993 placed cells, 4 x 53,731 in the partitions and 30,069 at the top
after its ECO stage (run record 2026-12-21-signoff-all), which is 2.1 times
the 117,000 of the requirements. Placed cells are standard cells other than
taps and fillers, and the top's figure leaves out the partitions and SRAMs.
Synthesis gives 219,485 of them (4 x 49,696 + 20,701), and layout adds
25,508.

The tables below come from a synthesis that keeps every unit
(``make size-table``, ``scripts/unit_size.py``). It takes its settings from
the flow's own configuration and gives the flow's partition netlist cell for
cell. The top is synthesized with the partition as a black box, and gives
the flow's 20,701 cells of the routed top. A unit's cells include
its synchronizers and clock gates, and its flops are all flip-flops, scan
or not.

.. Generated by scripts/unit_size.py (make size-table). Do not edit by hand.

The synthesized size of the partition by unit is given in the next table.

.. table:: Partition d2drx_chan, synthesized size by unit

   =========================  =====  ======  =====  =========  ==========  ======
   Unit                       Inst.   Cells  Flops  Inverters  Area (um2)   Share
   =========================  =====  ======  =====  =========  ==========  ======
   Capture                        1   1,729    864        864       352.8    3.5%
   Wire loops                    18  15,750  1,296      1,530     2,019.5   31.7%
   Lane repair                    1   1,209    304        330       203.7    2.4%
   Aligners                      16   9,935  1,472      1,353     1,329.2   20.0%
   Monitor count                  1     595     58         31        84.7    1.2%
   Elastic buffers               17  19,544  4,181      2,436     2,958.8   39.3%
   Channel registers              1     908    201        129       131.3    1.8%
   Clock muxes, resets, glue             26      6          2         3.7    0.1%
   Total                             49,696  8,382      6,675     7,083.7  100.0%
   Flow synthesis                    49,696                       7,083.7
   Difference                             0                           0.0
   =========================  =====  ======  =====  =========  ==========  ======

The synthesized size of the top by unit is given in the next table. Macros are
not counted (4 d2drx_chan, 8 fakeregfile_128x64).

.. table:: Top d2drx, synthesized size by unit

   =========================  =====  ======  =====  =========  ==========  ======
   Unit                       Inst.   Cells  Flops  Inverters  Area (um2)   Share
   =========================  =====  ======  =====  =========  ==========  ======
   Eye scan                       1  11,032  2,580      1,755     1,708.3   53.3%
   SRAM wrappers                  8       8      0          0         0.3    0.0%
   Training controller            1   4,184    486        387       525.0   20.2%
   Management decoder             1   2,178    325        250       292.9   10.5%
   Register arbiters              4     748    100        108        90.9    3.6%
   Output stage                   1   2,540  1,118      1,038       491.7   12.3%
   Clock muxes, resets, glue             11      2          1         1.4    0.1%
   Total                             20,701  4,611      3,539     3,110.5  100.0%
   Flow synthesis                    20,701                       3,110.5
   Difference                             0                           0.0
   =========================  =====  ======  =====  =========  ==========  ======

The growth from synthesis to the placed layout is given in the next table, by
the flow's own cell types.

.. table:: Cells from synthesis to layout, one partition and the top

   =============================  ================  ================  ======  ==========  ==========  ======
   Cell type                      Partition synth.  Partition layout  Growth  Top synth.  Top layout  Growth
   =============================  ================  ================  ======  ==========  ==========  ======
   Flops                                     8,382             8,365     -17       4,611       4,611       0
   Clock gates                                 221               221       0          92          92       0
   Multi-input gates                        31,353            31,335     -18      10,607      10,609      +2
   Inverters                                 6,675             6,657     -18       3,539       3,539       0
   Clock inverters                               0               284    +284           0         147    +147
   Other buffers                             2,951                16  -2,935       1,824          22  -1,802
   Repair, port and hold buffers                 0             5,329  +5,329           0       9,817  +9,817
   Clock tree buffers                            0             1,514  +1,514           0         672    +672
   Tie cells                                   114                10    -104          28         560    +532
   Total                                    49,696            53,731  +4,035      20,701      30,069  +9,368
   =============================  ================  ================  ======  ==========  ==========  ======

.. End of generated tables.

In the partition, the placer removed 2,950 of the 2,951 synthesis buffers.
The resizer then added 5,329 buffers, 1,313 of them on the ports (894 input,
419 output), 1,158 in design repair during placement (slew, capacitance and
long wires) and 2,858 for hold (2,719 after the clock tree, 139 after global
routing). The clock trees take 1,514 buffers and 284 inverters. Scan
adds no flops, because synthesis maps every flop to its scan flop, and scan
insertion removed the 109 tie cells that held SE and SI low. The floorplan
removed 54 unused cells, 17 of them flops. At the top the port buffers lead.
Hold takes 3,424 cells, 2,873 buffers in the flow and 551 delay cells of the
ECO stage, and tie fanout repair in the floorplan inserted the top's tie
cells.

The partition is synthesized with ORFS at the WC corner with LVT, RVT and
SLVT cells, clock gates and scan flops mapped in synthesis, and
``SYNTH_ARGS`` = ``-noabc``. At depth 10, three settings with ABC gave more
cells than this one (47,940, 48,159 and 53,138 against 47,001), so the
setting with the fewest cells was kept (run record 2026-12-20-chan-place).

The repeated units are 1.7 to 4.0 times their plan estimates, which is
finding F1 of the D2DRX Design Review. The elastic buffers take 39% of the
partition (19,544 cells against 4,998 planned), the wire loops 32% (15,750
against 8,100) and the aligners 20% (9,935 against 5,600). The cells come
from these constructs:

* Every flop is a scan flop with a QN output only, so most carry an
  inverter. The partition has 6,675 inverters for 8,382 flops, and the
  capture unit has one for each of its 864 flops.
* Each wire loop forms Kp x vote and Ki x vote at run time from the GAIN
  register and keeps two saturated 18-bit sums, one for the integrator and
  one for the code. Of its 875 cells, 682 are multi-input gates.
* Each buffer reads through an ``EB_DEPTH``-to-1 mux and converts two folded
  Gray pointers to indices for its fill and overflow checks. The 17 buffers
  hold 11,104 multi-input gates besides their 4,181 flops.
* Each aligner compares its two-word window against the first pattern word
  at all 16 offsets, shifts in two stages and unrolls 16 steps of the
  pattern generator for its frame check. This takes 412 multi-input gates
  an aligner on average.

At the top, the eye scan takes about half of the own logic and the training
controller about a fifth, against plan estimates of 4,800 and 1,500 cells.

The sign-off limit of the partition is 50,000 synthesized cells, twice the
plan's estimate, and the partition at depth 11 lies 304 cells below it.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The clocks are listed in the next table. Setup uncertainty is 3% of each
period and hold uncertainty 8 ps. Sign-off adds 5% OCV, and 10% on the
SRAMs, whose timing is typical only.

.. table:: Clocks

   ==============  ==========  ===========================================  =====================================
   Clock           Period      Enters at                                    Drives
   ==============  ==========  ===========================================  =====================================
   core_clk        888.9 ps    block east edge, middle                      top logic, SRAMs, partition read side
   rx_wclk0..3     1000 ps     block west edge, partition N middle          partition N capture, loops, writes
   scan_clk        10 ns       block east edge, north end                   every register in shift mode
   ==============  ==========  ===========================================  =====================================

Inside a partition the word clock is called ``rx_wclk``. The four word clocks
are asynchronous to ``core_clk`` and to each other.

3.2 Resets
----------

Each functional domain has its own active-low reset, asserted asynchronously
and released through a ``reset_sync`` in that domain. Every other register
has a synchronous reset, because ASAP7 has no scan flop with an asynchronous
reset. Storage words of the elastic buffers have no reset. ``scan_clk`` has
no reset of its own.

The effect of each reset asserted alone is given in the next table.

.. table:: Reset of one domain alone

   ==============  =====================================================================================
   Reset           Effect
   ==============  =====================================================================================
   core_rst_n      Every register of the block returns to its reset value, including the write
                   pointers. ``fa_link_up`` and ``fa_valid`` fall at once. ``mgmt_req_ready`` is the
                   ready register ANDed with the decoder's synchronized reset, which is asserted
                   asynchronously with the pin, so no request word is accepted at the edge at which
                   the reset arrives. After release, training starts.
   rx_wrstN_n      Channel N's capture, loops and aligners restart and its buffer writes stop. Its
                   write pointers, storage and core-side registers keep their values, so the core
                   side never sees a pointer jump. The same pin asserts a core-domain ``reset_sync``
                   in stream_out, whose output passes through a ``sync2`` before it reaches any core
                   register. ``fa_valid`` and ``fa_link_up`` fall together at the third core edge
                   after the assertion, or the fourth when the first stage resolves late. Training
                   is held at SETTLE while the reset is asserted. The other channels keep their
                   state. After release, training runs from SETTLE.
   ==============  =====================================================================================

The ``sync2`` after the channel reset synchronizer was added to the RTL after
the freeze, because the second review of the plan found that its asynchronous
assertion reached the D inputs of ``link_up`` and ``valid_q`` directly. A
reset that fell just before a core edge could leave one flag set and the
other clear, or either one metastable, while the flit adapter was not in
reset. Both flags are now cleared by one registered signal. The beats still
marked valid after the assertion come from reads that the partition started
from fills sampled at or before the first core edge after it. Those words
were written before the reset reached the write side, and the fill kept at
every read (at least one word at TARGET = 1, section 6.5) covers them, so no
added beat repeats or skips a word.

No port accepts a transfer while the logic behind it is in reset. After
``core_rst_n`` is released, ``mgmt_req_ready`` stays low until the decoder's
own synchronized reset has ended and its ready register is set, so a request
presented in the first cycle after release waits for ready and is then served
normally. ``fa_retrain`` is ignored while the core is in reset. A wire loop
starts again from its reset integrator (code 64) in the first word-clock cycle
after ``rx_wrstN_n`` is released.

3.3 Modes
---------

The block has two modes, given in the next table.

.. table:: Modes

   ======  =========  =======  ==========================================================
   Mode    test_mode  scan_en  Clocks
   ======  =========  =======  ==========================================================
   func    0          0        core_clk, rx_wclk0..3
   shift   1          1        every ``clk_mux`` selects scan_clk, the only clock defined
   ======  =========  =======  ==========================================================

Sign-off reads one SDC a mode, which holds ``test_mode`` and ``scan_en`` by
case analysis. The flow reads a third SDC a level (``d2drx_chan.flow.sdc``,
``d2drx.flow.sdc``): the functional one with both ports free, and
``scan_clk`` with the shift-mode port budgets on top of it, exclusive of the
functional clocks. ``scan_en`` is then buffered like any other net, and
hold is repaired on the shift paths as well. The partition's crossing
exceptions name the functional clocks, so that hold into the synchronizers'
first stages is repaired for ``scan_clk``, which clocks both trees in shift
mode.

The partition's timing views for the top are written with ``scan_en`` held
at 0 and ``test_mode`` free, so that they carry the arcs of ``scan_clk``
beside those of ``core_clk`` and ``rx_wclk``. In shift mode ``scan_clk``
reaches the partition's ``core_clk`` registers about 140 ps before the top's
own registers, and the top's flow and sign-off time that boundary from these
arcs. Views written with ``test_mode`` held at 0 had no ``scan_clk`` arc,
and only flat timing saw the resulting hold misses (-11.6 ps at SS). Their
functional arcs differ by at most 0.3 ps from those of the held views.

4. Data path and latencies
==========================

4.1 Capture and the wire loop
-----------------------------

The AFE launches each sample word at a rising edge of ``rx_wclk`` and holds it
valid from 350 ps after that edge until the next one. The capture register
(stage C) takes the three words on the falling edge. With the tree's insertion
of 150 to 350 ps the falling edge lands at 650 to 850 ps, inside the valid
window, so the 864 capture inputs need no hold padding.

The loop latency is exactly five word-clock cycles, because the loop gains
assume it. It is counted from the edge E0 at which the AFE launches a word to
the edge E5 at which it applies the resulting code. The stages are listed in
the next table.

.. table:: Wire loop stages

   =====  ========  ==============================================================
   Stage  Edge      Work before the edge
   =====  ========  ==============================================================
   C      E0.5      AFE launch and the pin-to-register path (falling edge)
   1      E1        early and late XORs of the 16 bit pairs, repair mux input
   2      E2        vote sum, -16 to 16
   3      E3        integrator update (one-cycle recurrence, saturated)
   P      E4        code from the integrator and Kp x vote, drives ``afe_pi_code``
   AFE    E5        code applied by the front end
   =====  ========  ==============================================================

The logic may be moved between stages 1 to P, but no stage may be added. A
stage that misses its budget is closed with a scheduled clock offset
(section 10.3).

4.2 Data lanes
--------------

Data lanes pass C, then ``lane_repair`` (registered at E1, selects static
outside training), then ``prbs_align`` (barrel shift over two words, two
stages), then the elastic buffer write. ``mon_count`` selects one wire before
repair, so the spares can be scanned, and counts the bits in which its data
and monitor words differ. The MON tag runs through the three ``mon_count``
stages beside the wire select, so a count carries the new tag from the first
word launched at the new offsets. Count and tag enter a 17th buffer lane,
6 bits wide, with its own pointers.

5. Elastic buffers and cadence
==============================

Each lane buffer holds ``EB_DEPTH`` words of 16 bits, written every word-clock
cycle once the lane has started. The pointers count modulo 2 x ``EB_DEPTH`` in
a folded Gray code, formed from the first and last ``EB_DEPTH`` codes of the
5-bit reflected code. This code changes one bit per step at every depth from 6
to 12. A plain reflected code changes three bits at the wrap for any depth
that is not a power of two. The write pointer crosses into ``core_clk``
through ``sync2``, and the read pointer crosses back for the overflow check.

stream_out runs a 9-cycle counter from reset and raises ``ch_rd_en`` on 8
core cycles in 9, for all four partitions at once. Eight reads in 9 x 888.9 ps
= 8.0 ns match the write rate exactly. Within each 9-cycle period the reads
run ahead of an even 1 ns spacing by 0, 111, 222 and so on up to
7 x 111.1 = 778 ps, after which the skipped cycle restores the spacing. This
0.78 ns is the cadence spread used in section 6.5.

``fa_valid`` is the cadence ANDed with link up, registered. It is high on
exactly 8 core cycles in 9 while the link is up, which gives
8/9 x 1.125 GHz x 1,024 bits = 1.024 Tb/s. Each partition registers its read
words at its east edge, and stream_out registers them again at the block's
east edge.

6. Deskew and training
======================

6.1 Training pattern and frame
------------------------------

A serial PRBS-15 alone marks no word boundary. Its period of 32,767 bits is
odd, so every one of the 16 bit offsets yields a valid word stream. The
partner therefore restarts each lane pattern from a fixed seed at a word start
every 2,048 words (``FRAME_WORDS``), on all wires in the same word. The bit
offset at which the seed appears is the word boundary, and the restart is the
deskew marker.

Lane pattern n (0 to 17) uses the seed ``15'h2AAA ^ (n * 15'h0111)``. The 18
seeds are distinct and non-zero, so all patterns are the same sequence at
different phases. A frame of 32,768 bits is one bit longer than the period,
so every restart repeats one bit of the sequence. An aligner locks only after
a whole frame of its own pattern followed by the first word of the next frame,
all at one offset. On a wire that carries another pattern the other pattern's
restart falls inside that frame and breaks the match, so a lane that carries
another lane's pattern never aligns.

``EOT_WORD`` (``16'hFFFF``) cannot appear in an aligned training word. The
longest run of ones in a PRBS-15 is 15 bits, and an aligned word never spans a
restart.

6.2 Training sequence
---------------------

Training is run by ``repair_ctrl``. It starts after either kind of reset is
released, on the TRAIN bit, on ``fa_retrain`` and after a data-lane error while
the link is up. ``fa_link_up`` and ``fa_valid`` fall in the first cycle of
training. The states and their bounds are given in the next table.

.. table:: Training states

   ==========  ===========================================================  =================================
   State       Action                                                       Bound
   ==========  ===========================================================  =================================
   SETTLE      loops enabled, count lanes started                           LOOP_SETTLE cycles (0.91 us)
   SCAN        eye scan of all 72 wires, channels in parallel               about 0.82 ms, or skipped
   RETIRE      failed wires of each channel become its mask                 a few cycles
   MAP_WAIT    masks written to the partitions, wait for MAP_ACK            none, paced by management
   ALIGN       aligners search, lock or time out                            ``LOCK_WORDS`` (4.16 us)
   DESKEW      lanes start at their next marker, wait for ``ch_ready``      one frame and the fill, 2.1 us,
                                                                            four times with retries
   EOT_WAIT    data lanes read, wait for ``EOT_WORD`` on all 64 lanes       none, paced by the partner
   LINK_UP     flits delivered
   FAILED      too many failed wires, failed alignment, or a lane error
   ==========  ===========================================================  =================================

A wire fails in RETIRE when its eye width is below MARGIN or its zero-error
run covers all 32 phases. A stuck wire never disagrees with its monitor, so
all 512 of its bins are zero and its run covers all 32 phases. Such a wire
therefore fails, as the reference documents advise for windows close to the
full range (Multi-Lane LVDS ADC Interface: Per-Lane Deskew with IDELAY, "The
training pattern decides whether the scan works"). The count lanes start in
SETTLE, so the scan runs before any data lane is aligned.

The scan time follows from the default timing. A point's counting starts
SETTLE = 24 cycles after its MON write is acknowledged, and its DWELL = 64
tagged words take 72 cycles at the read cadence. The next point's write
leaves four words early and is acknowledged about 9 cycles later, so points
follow each other every 24 + 67.5 + 9, about 100 cycles. A wire takes
512 x 100 + about 265 read and result cycles, about 51,500 cycles, and 18
wires take about 926,000 cycles, or 0.82 ms. With SETTLE = 0 the point drops
to about 82 cycles and the scan to 0.68 ms. At the bench timing (SETTLE = 4,
DWELL = 1) the next write leaves as soon as the current one is acknowledged,
and a point takes about 9 cycles, against 18 when every point waited for its
own write and SETTLE.

``LOCK_WORDS`` = 4,160 follows from the frame. An aligner enabled just after a
frame start waits up to 2,048 words for the next seed, then checks 2,048 words
and the first word of the following frame, 4,097 words in all. The remaining
63 words cover the ALIGN_EN crossing and the aligner pipeline, and
4,160 = 65 x 64.

A lane that times out has its wire added to its channel's mask, and training
returns to MAP_WAIT. A channel has two spares, so at most two such rounds can
succeed. The third ALIGN that ends with a timed-out lane ends training in
FAILED, as does a mask that would exceed two wires. FAILED sets EXHAUSTED for
each channel concerned and leaves ``fa_link_up`` low, so ``fa_valid`` is never
high.

A data-lane overflow or underflow in DESKEW, after every channel has
acknowledged the DESKEW write, starts the deskew again. The controller writes
CTRL without DESKEW, waits 32 cycles once every channel has acknowledged, and
writes DESKEW again. The wait lets each read pointer step back to its write
pointer, which takes at most 2 x ``EB_DEPTH`` - 1 = 21 cycles after a
three-cycle pointer crossing. Three retries are allowed (STATUS.DESKEW_RETRIES),
and the fourth error ends training in FAILED with ERROR set for the channels
concerned. An error in EOT_WAIT ends training in FAILED at once, because the
partner may already have left the training pattern after DESKEWED was set, and
no marker would follow.

A word-clock reset of any channel holds training at SETTLE from the core edge
at which its synchronized assertion arrives, whatever the state, and training
runs from SETTLE after the release. No register write, scan point or mask
update of the aborted training completes after the hold starts. A training
scan that is aborted this way is discarded. Each slice clears every result
at once, so that every EYE word reads 0, and does not write the wire in hand.
RETIRE therefore never works from counts of a scan that a reset interrupted, and with SKIP_SCAN set the next training keeps the masks as they
were. The hold and the discard were added to the RTL after the freeze, as the
second review of the plan asked.

6.3 Partner wire map
--------------------

The receiver's repair map must match the partner's, or lanes 5 to 15 can end
up shifted by one wire. Training therefore holds in MAP_WAIT after every
change of the masks until management writes MAP_ACK, which confirms that the
partner has applied the same map. Before any map is confirmed the map is the
one with no wire retired. The partner sends lane pattern l on the wire that
carries lane l, and patterns 16 and 17 on the wires that carry no lane, so
every wire carries a pattern and an idle spare is never retired as stuck.

6.4 End of training
---------------------

In DESKEW every data lane starts writing at its next marker, so entry 0 of
every lane holds frame word 0. When every channel's ``ch_ready`` is high and no
channel's ``ch_error`` is set, ``ch_rd_go`` rises for all four partitions in the
same cycle and STATUS.DESKEWED is set.

The DESKEW write crosses into each word clock on its own. When it reaches one
channel just before marker k and another just after it, the second starts a
frame (2,048 words) later. The early lanes then fill to ``EB_DEPTH`` about 11
words after marker k, long before the late channel's ``ch_ready``, and raise
their overflow flag and ``ch_error``. ``ch_ready`` alone cannot show the
split, because the early channel is at its target fill. The controller
therefore retries the deskew as section 6.2 states. The retried write follows
the overflow by the clearing write, the 32-cycle wait and two crossings, so it
reaches every channel some tens of words after marker k, far from marker
k + 1, and every lane starts at marker k + 1. The retry was added to the RTL after the
freeze, as the second review of the plan asked. Lanes of one channel share the
DESKEW copy, but a channel whose markers are up to two words apart can be
split the same way, and the same overflow and retry cover it. The partner learns DESKEWED through management, then sends
``EOT_WORD`` once on every lane in the same word, followed by flits. The first
beat after the one that holds ``EOT_WORD`` on all 64 lanes is the first flit.
``fa_link_up`` rises with or before its ``fa_valid``.

6.5 Deskew range and EB_DEPTH
-----------------------------

A lane's latency is the time from the write of a word to its read. Two limits
bound it. The read may not come before the synchronized write pointer shows
the word (underflow), and the write D words later may not come before the
read pointer, synchronized back into the word clock, shows the word as read
(overflow). Both checks see the other side through ``sync2``. A pointer
change is sampled by the first edge of the other clock after it, or by the
next edge when the first flop resolves late, and is used one edge after the
second flop.

The read start is set by the lane that starts last. Its first words reach
``ch_ready`` through its write-pointer crossing. ``ch_ready`` is registered in
the partition, and ``ch_rd_go`` is registered once at the top from the four
``ch_ready``. Reads begin with the next ``ch_rd_en``. A lane that starts S
earlier than the last one has S more latency, and the cadence adds its spread.
The terms are listed in the next table.

.. table:: Deskew budget for depth D (ns)

   =========================================================  ==========
   Term                                                       Worst case
   =========================================================  ==========
   Write pointer sampled in core_clk (one cycle and 30 ps)          0.92
   Second flop and the fill compare into ``ch_ready``               1.78
   ``ch_rd_go`` register and the first read                         1.78
   Skipped cycle and cadence spread (never both on one read)        0.89
   Read pointer returned to rx_wclk (1.03 ns and 2 edges)           3.03
   Total                                                            8.40
   =========================================================  ==========

By this budget, lanes could start up to D - 8.4 ns apart. Lanes of one
channel start whole words apart and share the word-clock edges at which the
read pointer returns, and taken over every rx_wclk phase and cadence phase
their spread could reach D - 8 words. The testbench found this one word
optimistic. Its skew run delays lane 11 of channel 0 by whole words behind
lane 3 and, at each training, moves all four word clocks by the same step
against ``core_clk``. The sweep covers 9 ns, so it crosses both the
word-clock period and the 8 ns cadence against the frame marker. The
results of its 16-phase sweeps are given in the next table.

.. table:: Skew sweep of the testbench, 16 phases over 9 ns

   ========  =========  =============================================
   EB_DEPTH  Lane skew  Result
   ========  =========  =============================================
   10        2 words    overflow at 1 of 16 phases (1125 ps)
   10        3 words    overflow at 12 of 16 phases
   11        2 words    link up at all 16 phases, every flit correct
   11        3 words    overflow at 1 of 16 phases (7312 ps)
   ========  =========  =============================================

Every column of the range is therefore taken one word (1 ns) below the
budget. Lanes of different channels can start up to D - 9.4 ns apart, and
lanes of one channel up to D - 9 words apart. A lane's start is its arrival
rounded up to its own word-clock edge, which adds up to 1 ns between lanes of
different channels, so the arrival skew of any two lanes can be up to
D - 10.4 ns. The latest lane keeps a margin of one core cycle (0.89 ns)
against underflow at TARGET = 1, so the default TARGET needs no change. Each
word of TARGET above 1 takes 1 ns from every column of the range, because the
latest lane must then hold one more word before the read starts. The range
at each depth, at TARGET = 1, is given in the next table.

.. table:: Deskew range

   ========  ======================  =====================  ====================
   EB_DEPTH  Start spread, channels  Arrival skew, any two  Spread in a channel
   ========  ======================  =====================  ====================
   8         none                    none                   none
   9         none                    none                   0 words
   10        0.6 ns                  none                   1 word
   11        1.6 ns                  0.6 ns (9 UI)          2 words
   12        2.6 ns                  1.6 ns (25 UI)         3 words
   ========  ======================  =====================  ====================

The columns do not hold together. All 64 lanes share one read start, so a
spread within a channel adds to the spread between channels.

Depths below 10 leave no range between channels. Depth 11 is the smallest
that holds the plan's two words within a channel, and the smallest with any
range of arrival skew between channels (section 2.1). Phase wander
after deskew is taken from the same range, so a link with arrival skew s
keeps (D - 10.4 - s) ns for wander.

The main testbench keeps the four word clocks in phase, and its
synchronizers never resolve late, because Verilator flops have no
metastability. The slip testbench (``make bench-slip``, section 16) replaces
the synchronizers with models that resolve late at random and offsets the
word clocks between channels. Its results are given in section 16. They
leave this range open (review finding R9), because with random slips 2.6 ns
between channels never overflows and with every change slipped the stated
edges fail at some phases.

The reference model gives an independent bound (``python3
model/gen_vectors.py --deskew``). It sweeps two lanes over every position
against ``core_clk`` and the cadence in steps of 1/9 word, with TARGET = 1
and a read start pipeline of two core cycles, and finds the largest skew that
never raises the overflow flag. Its results in words are given in the next
table for two models of the synchronizer slips.

.. table:: Deskew range of the reference model (words)

   ========  =======================  ====================================
   EB_DEPTH  Every crossing may slip  Slips only within 1/9 ns of an edge
   ========  =======================  ====================================
   8         none                     0.44
   10        0.78                     2.44
   11        1.78                     3.44
   12        2.78                     4.44
   ========  =======================  ====================================

The testbench results within a channel lie between the two columns. A word
is actually overwritten before it is read only about three words beyond the
flag's range, because the flag waits for the read pointer's return crossing.

Skew beyond the range is not confined to its channel. All 64 lanes share one
read start, so the early lanes of every channel wait for the late lane. With
skew in channel 0 alone, the failing phase of 2 words at depth 10 and that of
3 words at depth 11 both end with STATUS 0001f029 (FAILED, DESKEWED set,
ERROR set for all four channels). One word beyond the range overflows at
some rx_wclk phases only. A link at that edge trains on one attempt and fails
on the next, the intermittent signature described in the reference guide on
D-PHY lane alignment errors behind a SerDes ("What a D-PHY lane alignment
error actually tells you"), so the testbench sweeps the phase.

7. Eye scan and analysis
========================

Each channel slice of ``eyescan`` steps its monitor over 32 phases by 16
voltages for each of its 18 wires, with the four slices in parallel. For each
point it writes MON with a tag that alternates from point to point, and adds
the monitor counts of the first DWELL count-lane words with that tag into one
32-bit saturating bin. Words that arrive before the point has settled are
skipped, by the rule of the D2DRX Interface Reference, section 8. Bins of
phases 2k and 2k+1 of voltage v form one 64-bit word at address 16v + k,
written whole.

Two points are in flight at most. The next point's write leaves when the
current point is acknowledged and within four cycles of its settle time and
four words of its DWELL (``ISSUE_LEAD``). A write needs at least 3.8 ns from
``mon_req`` to the word-clock copy, and a count at least 6.5 ns from its AFE
launch to the slice input register, so at least five more counted words of
the current point arrive before its tag stops. Once that write has left,
the current point counts its tagged words without waiting out the rest of
SETTLE, which the tag makes safe. SCAN_TIMING is taken at the start of each
wire, because a DWELL raised while the next write is out could ask for more
words than the point will get.

After the 512 points of a wire, the slice reads one word per cycle, row by row.
The zero test of both bins and the run counter update lie in the SRAM read
cycle, from ``rdata`` to the run registers, and this loop is not pipelined. The
result is the middle of the longest run of zero-error bins along the phase
axis, as the reference documents use it (Multi-Lane LVDS ADC
Interface: Per-Lane Deskew with IDELAY, "Coarse phase plus a delay on every
lane"). Its width, row and clip flags are kept
with it. A run that touches phase 0 or 31 is clipped, and a grid with no zero
bin gives width 0. The 72 results are held in a table at the top.

8. Memories
===========

The eight histogram memories are ASAP7 ``fakeregfile_128x64`` macros, two per
channel slice, each behind the ``hist_ram`` wrapper. Their properties are
given in the next table.

.. table:: Histogram memory

   ====================  ====================================================
   Property              Value
   ====================  ====================================================
   Size                  8.36 x 33.6 um, 128 words of 64 bits
   Pins                  all signal pins on the west edge, M4
   Clocks                separate rclk and wclk, both on ``core_clk``
   Timing (typical)      read 218 ps, setup 50 ps, hold 50 ps
   Derate                10%, because only a typical view exists
   Power for IR          2 mW each
   Contents              voltages 0 to 7 in the first, 8 to 15 in the second
   ====================  ====================================================

The kit ships no simulation model with these pins, so the project writes its
own from the LEF. Timing that rests on the typical-only view is an estimate.

9. Floorplan
============

9.1 Outline
-----------

The outline is a 2:1 rectangle with its long side on the die edge (west). A
4 um strip along the west edge holds the top's port buffers. The four
partitions stand in a column beside it, channel 0 at the south, separated by
plain channels of at least 10 um and at most 12 um. The top region, 40 um
wide, lies east of the column.

The partition core is sized from the scan-inserted synthesized cell area A
at 57% utilization, and its height h is chosen so that the block is exactly
2:1. Each partition edge lies 1.08 um outside its core, and the block has
2 um margins at the south and north ends. The block is then
4 (h + 2.16) + 3 x 10 + 2 x 2 um high and 4 + (w + 2.16) + 40 um wide, and
the 2:1 condition gives

   h = 0.5 w + 12.42, with w h = A / 0.57

``flow/d2drx_chan/floorplan.py`` solves these, rounds the height down to whole
rows, so that rounding widens the channels rather than narrowing them, and
rounds the width up to whole sites. The derivation at ``EB_DEPTH`` = 11 is
worked out below.

* A = 7,083.7 um\ :sup:`2` (8,382 flops), so w h = 12,427.5 um\ :sup:`2`.
* w = 145.72 um and h = 85.28 um. The height becomes 315 rows (85.050 um) and
  the width 2,706 sites (146.124 um), at 57.0%.
* The partition is 148.284 x 87.210 um.
* The block is 192.284 x 384.568 um, and the channels are
  (384.568 - 4 x 87.210 - 4) / 3 = 10.576 um.
* The west edge has 3 x 288 + 126 + 5 + 4 + 2 = 1,001 pins, on
  85.05 / 0.048 + 85.05 / 0.064 = 3,099 tracks of M4 and M6, 32%, within the
  limit of half.

The die outline is fixed at RTL freeze from this derivation. It is
192.284 x 384.568 um, 73,946.3 um\ :sup:`2`, with each partition
148.284 x 87.210 um.

The top's rows start 0.54 um above the south edge. With rows from the edge,
the south-most VSS rail lay half outside the die, pdngen left it without
vias to the straps, and the sign-off found VSS in two pieces.

The first cut of 105 x 62 um (block 144 x 288 um) rested on the plan's unit
estimates, which forecast 3,515 um\ :sup:`2` of cells at depth 8. The
synthesized area is about twice that, so the first cut is replaced by this
derivation. At depth 10 the same derivation gave a core of 142.398 x 83.430 um
and a block of 188.558 x 377.116 um with 10.252 um channels.

9.2 Placement
-------------

Each channel's band at the top holds, from west to east, its eye-scan slice,
its two SRAMs stacked with their pins facing west, and the output registers of
its 256 bits against the east edge. Two SRAMs take 67.2 um of the 87.21 um band.
``mgmt_decoder``, ``repair_ctrl`` and the cadence counter sit at the middle of
the east edge, next to ``core_clk`` and the management ports.

Inside a partition the data flows from west to east. The capture registers
and the P registers form a column at the west edge, and the 18 loops follow
in the order of their pins, then repair, aligners, buffers and the read side
at the east edge. The west-edge pins follow the AFE pin order of the D2DRX
Interface Reference, section 3.3.

9.3 Routing layers
------------------

Partitions route on M1 to M6. The top routes up to M7 and keeps a third of
the M7 tracks free for the neighbouring link's bump-field routes, by routing
blockages in a regular pattern. The 1,024 bits cross the top region on M4 and
M6, over the SRAMs on M5 and M6. M8 and M9 carry power only.

Global routing gives M2 a capacity adjustment of 0.7, M3 0.5 and the layers
above 0.25 (``flow/common/route_layers.tcl``), where the platform sets 0.25
on every layer. On the tree-stage partition this halved the global route's
demand on M2 (148,134 to 73,213) without overflow, for 0.6% more wire. The
first routed partition, with the platform's setting, spent 97 minutes in
detailed routing, most of it on M2. The placer keeps the platform's setting.

10. Clock structure and schedule
================================

10.1 Trees
----------

In each partition ``rx_wclk`` enters at the middle of the west edge, passes
its ``clk_mux`` and drives one tree, with the falling-edge C registers on its
leaves. ``core_clk`` enters the partition at the middle of its east edge and
drives the read side. Both trees are built by the flow's tree builder from
SLVT buffers (``BUFx12``, ``BUFx8`` and ``BUFx4``), because LVT buffers gave
an ``rx_wclk`` insertion of 378 ps at SS after the tree, against the 350 ps
target. The clock gates of the elastic-buffer storage are leaves of the main
tree, with their own trees below them.

At the top the tree builder clocks only the top's registers, from the output
of ``u_core_clk_mux``. The partitions' ``core_clk`` pins and the SRAM clock
pins are held off it, and ``flow/d2drx/clock_post.tcl`` adds two trunks of
its own after the tree is built.

* The partition trunk starts at the ``core_clk`` root, ahead of the mux, as
  the RTL connects the partitions. One buffer at the middle of the column
  drives one buffer between each pair of partitions, which drives the two
  pins, so that the four wires are equal.
* The SRAM trunk starts at the mux output. It has the same two levels, and a
  third buffer in each channel band drives the four clock pins of that
  band's two SRAMs.

Delay buffers at the roots of the top tree and of the two trunks then place
the partitions' registers, which lie the partition's own mean ``core_clk``
latency behind their pins, on the mean of the top's registers, and the SRAM
pins 80 ps ahead of it. The partition latency is measured on the routed
partition, one corner per session, and passed to the top's flow. The flow
writes the arrivals it reached to ``clock_schedule.txt`` in the top's
reports.

10.2 Insertion and skew
-----------------------

The targets are given in the next table.

.. table:: Clock targets

   ========================================  ========
   Target                                    Limit
   ========================================  ========
   rx_wclk insertion from the partition pin  350 ps
   core_clk insertion from the block pin     595 ps
   Skew outside scheduled pins, partition    80 ps
   Skew of core_clk across the hierarchy     100 ps
   Each scheduled offset                     110 ps
   Hold buffers, each level                  8% of cell area
   ========================================  ========

The word-clock insertion sets both AFE paths, because their budgets are held
at the pin. The falling edge samples at 500 ps plus insertion, so 350 ps puts
it at 850 ps, still 150 ps before the next word. The P register must reach the
pin 350 ps before the next edge, so insertion, clock-to-Q and the path share
1000 - 350 - 30 = 620 ps, leaving about 200 ps of path at 350 ps insertion.
The 595 ps of ``core_clk`` allows 350 ps for a partition's read-side tree and
245 ps for the top trunk from the east pin to the farthest partition pin.

10.3 Scheduled offsets
----------------------

Offsets are used where a loop cannot be pipelined or a fixed pin needs hold.
The planned offsets are listed in the next table.

.. table:: Planned offsets

   ===================================  ============  ================================================
   Pins                                 Offset (SS)   Serves
   ===================================  ============  ================================================
   SRAM rclk and wclk (16 pins)         80 ps early   SRAM input hold, ``rdata`` to run registers
   Wire-loop registers (stages 1 to P)  up to 110 ps  a loop stage that misses at placement
   Run registers of the analysis loop   up to 110 ps  the read loop, if the SRAM advance is not enough
   ===================================  ============  ================================================

The SRAM advance is derived from the hold at its inputs. The SRAM needs
50 ps x 1.1 = 55 ps of hold, plus 8 ps of uncertainty. A flop's clock-to-Q
at FF is about 28 ps, so an FF advance of at least 35 ps lets every input
meet hold without delay cells. Branch delays at FF are about 0.58 of those at
SS, so an SS advance of 80 ps gives 46 ps at FF, 11 ps above that need. A
60 ps advance would give only 35 ps at FF, and most of the 640 SRAM inputs
would need a delay cell. The read loop gains the same 80 ps at SS, and the
paths into the SRAM lose it, which leaves them
889 - 27 - 80 - 55 - 70 = 657 ps. The advance is within the 110 ps limit.

The flow makes two offsets, both in ``clock_post.tcl`` (section 10.1). The
SRAM trunk advances the 16 SRAM clock pins, and the partition trunk places
the partitions' ``core_clk`` registers on the mean of the top's registers,
with delay buffers at its root where needed. No wire-loop or run register is
scheduled, because no loop stage missed at placement or after the tree. The
schedule below is written by ``make schedule``, one corner per timing
session, and the target fails if an offset exceeds 110 ps, as
``make schedule-case`` shows with one SRAM branch slowed in a copy of the
constraints. ``make flat-timing`` states the same SRAM offsets against the
mean of every ``core_clk`` register of the hierarchy, partitions included.

.. schedule table begin

.. Generated by scripts/schedule_table.py (make schedule) from the databases
   of make signoff at commit ac151a5, top after make top-eco.

The next two tables give the schedule of the databases of make signoff at
commit ac151a5, top after make top-eco. Offsets are the midpoint of early and
late arrival with the corner's extracted parasitics, against the mean of the
domain's registers: the top's own registers for ``core_clk`` and the
partition's ``rx_wclk`` registers for the wire loop. A partition's registers
count at their pin's arrival plus the partition's own mean latency from that
pin. Hold cells are those that hold repair inserted in front of the offset's
inputs. The roots of the top tree and of the SRAM trunk carry no delay buffer.

.. table:: Scheduled offsets

   ==================================  ======================  ==========================================  ==============  ==============  =============
   Pins                                Count                   Made by                                     SS (ps)         FF (ps)         Hold cells
   ==================================  ======================  ==========================================  ==============  ==============  =============
   SRAM rclk and wclk                  16 pins                 SRAM trunk                                  -69.7 to -56.1  -48.7 to -36.3  5 (0.39 um2)
   Partition ``core_clk`` registers    4 partitions            partition trunk, 1 delay buffer (0.07 um2)  +7.5 to +13.4   +7.9 to +12.9   0 (0.00 um2)
   Wire-loop registers, stages 1 to P  1,296 pins a partition  none, tree leaves                           -15.8 to -0.0   -9.0 to +2.7    not scheduled
   Run registers                       52 pins at the top      none, tree leaves                           -18.2 to +17.2  -9.8 to +11.6   not scheduled
   ==================================  ======================  ==========================================  ==============  ==============  =============

Slack without an offset is that of the same path with its scheduled pins moved
to the domain's mean, which is the slack with the offset added or taken off.

.. table:: Paths served by the offsets

   ================================  ================================  =========  =========  ============
   Offset                            Paths                             Check      With (ps)  Without (ps)
   ================================  ================================  =========  =========  ============
   SRAM rclk and wclk                SRAM inputs                       setup, SS  +359.5     +417.3
   SRAM rclk and wclk                SRAM inputs                       hold, FF   +15.7      -32.6
   SRAM rclk and wclk                ``rdata`` to run registers        setup, SS  +240.8     +183.6
   SRAM rclk and wclk                ``rdata`` to run registers        hold, FF   +142.7     +180.0
   Partition ``core_clk`` registers  top registers to ``ch_`` inputs   setup, SS  +90.6      +77.9
   Partition ``core_clk`` registers  top registers to ``ch_`` inputs   hold, FF   +46.3      +59.2
   Partition ``core_clk`` registers  ``ch_`` outputs to top registers  setup, SS  +224.0     +236.6
   Partition ``core_clk`` registers  ``ch_`` outputs to top registers  hold, FF   +36.5      +24.6
   Wire-loop registers               loop stages                       setup, SS  +70.0      +70.0
   Wire-loop registers               loop stages                       hold, FF   +24.8      +24.8
   ================================  ================================  =========  =========  ============

.. schedule table end

11. Power
=========

Each partition has M1 and M2 rails with M5 and M6 straps, and its supply pins
are its 16 M6 straps of each rail. The top has the same lower grid in its own
region. Over the whole block it has M7 straps in the free gaps of the M7
reservation and an M8 and M9 mesh, with VSS and VDD in turn on each layer.
Via stacks join the M7 straps to every M6 strap that they cross, the
partitions' supply pins included, and to the M8 straps. The SRAMs' M4 pins
are joined to the M5 straps. The grid is given in the next table. Each offset
is measured from the block's origin to the centre of the rail's first strap.

.. table:: Top supply grid

   =====  ==========  ==========  ==========  ==========  ==========  ===========
   Layer  Direction   Width (um)  Pitch (um)  VDD (um)    VSS (um)    Region
   =====  ==========  ==========  ==========  ==========  ==========  ===========
   M1/M2  horizontal  0.018       0.54        row edges   row edges   top region
   M5     vertical    0.120       5.4         0.492       0.300       top region
   M6     horizontal  0.288       5.4         1.437       1.053       top region
   M7     vertical    0.416       6.144       5.104       2.032       block
   M8     horizontal  1.600       5.4         4.240       1.540       block
   M9     vertical    1.600       5.4         3.700       1.000       block
   =====  ==========  ==========  ==========  ==========  ==========  ===========

The static drop of 3% per rail is shared between the levels, because a
partition's own drop adds to the drop at its pins. At the typical corner of
0.70 V, 3% is 21 mV. The partition takes 1.0% (7 mV), because its cells lie
within a few microns of a via stack and its current is small. Its routed
database reads 0.49%. The top takes 2.0% (14 mV), because its mesh carries
the current of the whole block sideways from the feed points.

The feed points are assumed bumps. Die-to-die micro-bumps on an advanced
package are placed at 25 to 55 um. The analysis assumes a square array at a
pitch of 32.047 um, which divides the 192.284 x 384.568 um outline into
6 x 12 cells with a site in the middle of each. The block has no signal
bumps of its own, so every site is a supply. VDD takes the sites whose
column and row numbers add to an even number, VSS the others, 36 sites each.
Every corner has a bump 22.7 um away, and every point lies within 50.7 um of
a site of each rail (32.0 um inside the array). Each bump has a 16 um pad,
which lands on every M8 and M9 crossing of its net under it, nine on most
bumps. These crossings are the feed points in ``signoff/d2drx.common.toml``,
written by ``flow/d2drx/bump_sources.py``. The chip's bump map replaces this
assumption when it is known. Each SRAM is taken at 2 mW. The rest of the
power comes from the workload run on the final netlist.

The grid is sized from the block's current. The routed top draws 153.7 mW at
TT, 220 mA on each rail, of which each partition draws 44.5 mA and the top's
own cells and SRAMs 41 mA. Each bump then feeds 6.1 mA. The sign-off reads M7
to M9 at 0.401 ohm a square and a V6 or V7 cut at 8.2 ohm. The drop to a
partition's pins is estimated in the next table.

.. table:: Drop estimate to a partition's pins

   ===============================  ================================================  =======
   Stage                            Estimate                                          Drop
   ===============================  ================================================  =======
   M8 and M9 mesh                   1.35 ohm a square from a 16 um pad to the edge    0.7 mV
                                    of the bump's 2,054 um2 share
   M7 from an M8 strap              0.96 ohm/um, at most 2.7 um, two stacks' current  0.6 mV
   V6 into a pin                    6 cuts (1.4 ohm), 0.12 mA a stack                 0.2 mV
   ===============================  ================================================  =======

The mesh figure is I R / 2 pi x (ln(25.6 / 9.0) - 0.5), with the pad taken as
a disc of 9.0 um radius and the share as one of 25.6 um. Over each partition
the M7 straps cross its 16 pins of each rail in 23 or 24 columns, so its
current enters through 368 to 384 via stacks. The M8 and M9 pitch equals the
M6 pitch, which keeps the M7 runs short and puts three straps of each net
under every pad. The 0.416 um M7 straps leave 0.32 um of free track on each
side in their 1.056 um gaps, and the routed top used 4,787 um of M7 for
signals. The estimate leaves most of the top's 14 mV for the lower grid in
the top region and for the chip's real bump map, which can have fewer supply
bumps than assumed here.

The sign-off adds the 2 mW of each SRAM to what the macro's Liberty view
states, and the kit's view states 1.345 pJ a clock edge, about 22 mW an SRAM
at ``core_clk``. Sign-off therefore reads a copy of the view without its
power tables (``make sram-view``, written under ``build/views``). On the
first routed top this took the block's power from 202.2 to 153.8 mW.

The sign-off's drop analysis draws each partition's current at one node,
joined to the middle of each of the partition's M6 supply pins. The current
enters the pins through every via stack over the partition and runs along
the pins to their middles, so the figure at that node is the top grid's drop
into the pins plus that run. ``make layout-checks`` also judges the worst
drop over the top's own cells and SRAMs in the same analysis. To separate the
run along the pins, the same analysis was repeated with each partition's
current drawn evenly along its pins. The grid was evaluated on the routed top
after the ECO, with its supply wiring replaced by this grid and its signal
wiring kept. The results are compared with the first grid in the next table.

.. table:: Top drop on the routed top

   ==========================================  ================  ================
   Figure                                      First grid        This grid
   ==========================================  ================  ================
   Sign-off, VDD                               8.76% (u_chan3)   1.16% (u_chan3)
   Sign-off, VSS                               10.14% (u_chan3)  1.54% (u_chan0)
   Top's own cells, VDD                        3.91%             0.71%
   Top's own cells, VSS                        6.72%             0.68%
   Partition pins, current spread, VDD         5.34%             0.23%
   Partition pins, current spread, VSS         7.46%             0.34%
   Sum with the partition's 0.49%, worst rail  10.63%            2.02%
   ==========================================  ================  ================

With the current spread, the first grid still dropped 5.34% and 7.46% at the
pins, so most of its figure at the node was the top grid's own drop. The
sign-off's figure at the node therefore stands as the top's drop. The top
rebuilt with this grid reads VDD 1.16% (8.1 mV) and VSS 1.54% (10.7 mV) in
its sign-off, and 0.60% and 0.68% over its own cells, which with the
partition's 0.49% is 2.02% in all (run record 2026-12-21-signoff-all).

12. Test
========

Scan uses SDFH flops mapped in synthesis and stitched by location after
global placement, in chains of one clock domain and edge each, at most 1,200
flops long. Reset synchronizers and the first stage of every synchronizer
are kept out of the chains. Clock gates take ``scan_en`` on their test
enable. Scan ports are declared in the RTL at both levels, and shift mode
runs at 100 MHz. The chains are allotted as given in the next table, with
the lengths that ``scripts/scan_shift.py`` measured on the routed databases
of both levels (run records 2026-12-20-chan-route and 2026-12-20-top-route).

.. table:: Scan chains

   ==========  ========  ============================  ==========================
   Level       Chain     Registers                     Flops
   ==========  ========  ============================  ==========================
   d2drx_chan  0         ``rx_wclk`` falling edge, C                          864
   d2drx_chan  1 to 6    ``rx_wclk`` rising edge                       1,063 each
   d2drx_chan  7         ``core_clk``                                         879
   d2drx       32 to 34  ``core_clk``                                  1,138 each
   d2drx       35        ``core_clk``                                       1,135
   ==========  ========  ============================  ==========================

Chain k of partition c uses ``scan_in[8c+k]`` and ``scan_out[8c+k]``, and the
top's chains use bits 32 to 35 directly.

13. Sign-off configuration
==========================

Each level has ``signoff/NAME.toml`` with NAME ``d2drx_chan`` and ``d2drx``,
which includes the locked ``signoff/NAME.limits.toml``. The modes are
``func`` and ``shift``, each with its own SDC, at the kit's SS, TT and FF
corners. At the top, ``d2drx_chan`` is a hardened block with its LEF, GDS and
Liberty, and ``fakeregfile_128x64`` is a macro with the project's model.
Flops and clock buffers use LVT, SLVT is at most 32% of cells, and RVT is
allowed.

The workload run prints ``FIGURE stream_gbps`` (valid beats x 1,024 bits over
the measured time), which is held to 1,023.5 Gb/s. The project's own scripts
measure utilization, channel widths, the SLVT share, skew, insertion, the
offsets, hold-buffer area, the M7 reservation, scan shift through every
chain, unknown outputs after reset and flat timing across the hierarchy.

14. Budgets
===========

The stage budgets are at SS 0.63 V 100 C, after uncertainty and before OCV,
and are confirmed at the first placement. They are given in the next table,
with clock-to-Q about 55 to 80 ps and setup about 15 to 25 ps at SS.

.. table:: Stage budgets

   ==================================  =====================================================  ===========
   Path                                Budget                                                 First cut
   ==================================  =====================================================  ===========
   AFE pin to C register               500 + insertion - 350 - 30 - setup                     245 ps
   C to stage 1 (half cycle)           500 - 30 - clock-to-Q - setup                          400 ps
   Stage 1 to 2, 2 to 3, 3 to P        1000 - 30 - clock-to-Q - setup                         900 ps
   P register to ``afe_pi_code``       1000 - 350 - 30 - insertion - clock-to-Q               300 ps
   SRAM ``rdata`` to run registers     889 - 27 - 240 + advance - setup                       680 ps
   ``fa_`` register to pin             889 - 440 - 27 - clock-to-Q                            350 ps
   ``mgmt_`` pin to register           889 - 490 - 27                                         370 ps
   AFE input hold at FF                1000 - (500 + insertion) - hold - 8                    400 ps
   SRAM input hold at FF               clock-to-Q + path + advance - 55 - 8                   > 0
   ==================================  =====================================================  ===========

The first cut takes 150 ps of word-clock insertion at the AFE inputs (about
90 ps at FF), 250 ps at the P registers, 240 ps for the derated SRAM read and
an 80 ps advance.

14.1 First placement
--------------------

The partition was placed at depths 10 and 11 through detailed placement and
timed with ideal clocks, the SS libraries and placement parasitics (run
record 2026-12-20-chan-place). The results are given in the next table.

.. table:: Partition placement

   =============================  ==================  ==================
   Item                           Depth 10            Depth 11
   =============================  ==================  ==================
   ``rx_wclk`` setup WNS, TNS     +57.8 ps, 0         +58.9 ps, 0
   ``core_clk`` setup WNS, TNS    +46.9 ps, 0         +70.4 ps, 0
   Hold WNS                       +17.9 ps            +12.3 ps
   Placed cells, taps left out    46,393              48,898
   Utilization                    56.4%               56.4%
   LVT, RVT, SLVT share of cells  26.2, 57.2, 16.6%   26.9, 53.6, 19.5%
   =============================  ==================  ==================

At both depths the worst ``rx_wclk`` path runs from an ``afe_edge`` pin to its
falling-edge capture register, and the worst ``core_clk`` path from a
``chan_regs`` output register (``ch_reg_rdata`` at depth 10, ``ch_ready`` at
depth 11) to its pin. No wire-loop stage is among the worst paths, so no loop
stage needs a scheduled offset at this point. The clock trees, routing, hold
at FF and shift-mode timing have not been run.

15. Risks
=========

The main risks are these:

* Hold cells on scan shift paths at FF. Stitching by location along the
  tree's leaves keeps them few.
* The SRAM read loop, which rests on a typical-only view with a 10% derate.
* Pin density on the partition's west edge and in the port-buffer strip, and
  a top region 40 um wide.
* The partition's size, which is close to its sign-off limit of 50,000
  cells at depth 11 (section 2.1).
* Gray coding, pulse width and reconvergence, which the sign-off command does
  not judge. The testbench asserts that every pointer register changes at most
  one bit per edge.
* The exact 9/8 clock ratio. With periods rounded to 889 ps and 1000 ps the
  buffers drift by one entry every 8 us, so the testbench keeps femtosecond
  precision.

16. Test plan
=============

Each review finding and each case of the D2DRX Design Review is covered by a
testbench run or a flow run, as listed in the next table. Every bench run also
asserts that ``fa_valid`` implies ``fa_link_up``, that neither flag changes
between clock edges unless ``core_rst_n`` is asserted, and that no pointer
register changes more than one bit per edge.

.. table:: Coverage

   ======  ===================================================  =====================================================
   Item    Case                                                 Covered by
   ======  ===================================================  =====================================================
   R1      dead or stuck wire                                   bench run ``stuck``
   R2      word boundary of the training pattern                bench runs ``offsets`` and ``skew``
   R3      Gray pointers at every depth                         pointer assertion on every run, ``skew`` through wraps
   R4      front-end hold                                       partition clock tree with hold repair, hold-area
                                                                script, ``signoff run --only timing``
   R5      word-clock reset in mid-traffic                      bench run ``resets``
   R6      more failed wires than spares                        bench run ``closed``
   R7      retrain in mid-traffic                               bench run ``retrain``
   R8      request on the reset edge                            bench runs ``resets`` and ``mgmt``
   R9      deskew range                                         bench run ``skew``: 2 words over 4 phases, 3 words
                                                                over 16 phases, ``make bench-slip``, open
   R10     SRAM input hold                                      top clock tree, schedule table, flat timing at FF
   R11     first-cut sizes                                      partition synthesis and floorplan at depths 10 and
                                                                11, CI floorplan check
   S1      partner wire map                                     bench runs ``partner_map`` and ``stuck``
   S2      end of training                                      bench run ``eot``
   S3      lanes of two channels a frame apart                  bench run ``deskew_straddle``, also at the end of
                                                                ``skew``
   S4      channel reset just before a core edge                bench runs ``chan_reset_edge`` and ``resets``
   S5      channel reset in the eye scan and in DESKEW          bench run ``train_reset``, also at the end of
                                                                ``retrain``
   F1      partition and top size                               synthesis of both levels, open
   F2      deskew budget one word optimistic                    bench run ``skew`` with 16 phases at depths 10 and 11
   ------  ---------------------------------------------------  -----------------------------------------------------
   Rate    1.024 Tb/s and activity for power                    bench run ``workload``
   Loop    five-cycle latency and tracking                      bench run ``loop``
   Mgmt    requests that meet, packet errors                    bench run ``mgmt``
   Scan    capture mode clocked by ``scan_clk``                 bench run ``scan_clock``
   Reset   each reset alone, accesses after its release         bench run ``resets``, ``+reset=0`` to ``3`` for
                                                                ``rx_wrstN_n`` and ``+reset=4`` for ``core_rst_n``
   ======  ===================================================  =====================================================

The sign-off admits twelve bench runs, so the runs of cases S3 to S5 also run
inside runs of the list. ``deskew_straddle`` runs at the end of ``skew``,
``train_reset`` at the end of ``retrain``, and ``chan_reset_edge`` is the
channel part of ``resets``. ``drive_reset`` closes ``resets``. Each of them
can also be run alone by its name.

The ``resets`` run asserts each reset alone in mid-traffic and checks the
outcome given in section 3.2. A channel reset falls 1 fs, 2 ps, 20 ps or
150 ps before a core edge, and both flit flags are sampled after each of the
next six edges. They must fall together at the third edge, with ``fa_valid``
on its cadence until then, and stay low while the reset is asserted. Training
must hold at SETTLE, the channel's loops must be at code 64, the other
channels' loops must not return to code 64, and the management registers must
keep their values. ``core_rst_n`` falls while a request word is being taken, and
must clear both flags and ``mgmt_req_ready`` at once. In the first core cycle
after each release a request packet is presented and ``fa_retrain`` is
raised. After ``core_rst_n``, ``mgmt_req_ready`` must still be low after the
first edge, and the requests must then be served with every register at its
reset value. After a channel reset, its loops must be at code 64 after the
first word-clock edge. Every reset ends with a new training and checked
flits.

The testbench drives every request word 0.1 ns after a core edge.
``drive_reset`` asserts ``core_rst_n`` 0.05 ns after the edge that takes the
header of a three-word write, while a one-word read waits behind it. The
testbench's queue of requests is dropped at once in the first round and at
the next core edge in the second, and a CONFIG write and two reads are posted
in the reset. No remaining word of the write or the read may appear on
``mgmt_req_data`` after the assertion, and the three later requests must be
answered in order, with the registers at their reset values.

The DESKEW write cannot reach two channels on either side of a marker from the
block's ports. It leaves a few tens of cycles after the last lane locks, and a
lane locks just after a marker, so the run finds DESKEW at frame words 26 to
36. ``deskew_straddle`` therefore makes the same split start with a two-word
burst error on the late channels once STATUS shows DESKEW, with the word
clocks 0.3, 0.6 and 0.9 ns apart. The late aligners lose lock and start a frame
or more after the early lanes, which overflow. The link must then come up with
every flit correct and ERROR clear. Each split took two deskew retries.

``train_reset`` pulses ``rx_wrst2_n`` in a training scan after its first wire,
and ``rx_wrst1_n`` in DESKEW. Training must hold at SETTLE with no scan
running, run from SETTLE after each release, read every EYE word as 0 after
the first pulse, retire no wire and come up with every flit correct. SKIP_SCAN
is set before the first pulse to keep the restarted training short, so a
complete scan after an aborted one is not exercised.

The testbench (``bash scripts/run_bench.sh``) was first run with these checks
on the RTL at depth 11 of commit 0869591, with the deskew retry, the ``sync2``
after the channel reset synchronizers and the training hold of sections 3.2
and 6.2. Besides the checks of each run, every training is followed by exact
checks of the RETIRE and LOCK registers, the reset values of the front-end
outputs are checked after every reset, and the eye scans of ``stuck`` and
``closed`` are compared result by result against the bench's own
deterministic front-end model. The next table gives the 16 runs at commit
ac151a5, which adds ``drive_reset``, run with ``bash scripts/run_bench.sh``
and the 16 names, beside a layout run on 14 threads. All 16 runs pass, and the
workload run prints ``FIGURE stream_gbps 1024.000``. The 12 runs of the list
took 32.4 s together in that run. The sign-off's bench check, which runs
them with its own seeds, measured 30.0 s at the top and 31.6 s at the
partition in run record 2026-12-22-signoff-clean, beside other runs, under
the aim of 40 s. On the slower host of run record 2026-12-21-signoff-trim the
same check measured 61 s and 55 s, so the figure follows the host.

.. table:: Testbench runs at depth 11, commit ac151a5

   ===================  ======  =======  ===========
   Run                  Result  Seconds  Core cycles
   ===================  ======  =======  ===========
   ``workload``         pass       1.12       16,244
   ``resets``           pass       2.58       42,460
   ``stuck``            pass       5.82       97,157
   ``closed``           pass       5.12       88,854
   ``skew``             pass      10.30      169,773
   ``offsets``          pass       1.05       15,308
   ``retrain``          pass       2.60       43,208
   ``mgmt``             pass       1.22       19,095
   ``loop``             pass       0.61        9,680
   ``partner_map``      pass       0.64       10,112
   ``eot``              pass       1.01       15,565
   ``scan_clock``       pass       0.33        4,699
   ``deskew_straddle``  pass       2.63       38,429
   ``chan_reset_edge``  pass       2.19       35,428
   ``train_reset``      pass       1.22       20,164
   ``drive_reset``      pass       0.05           77
   ===================  ======  =======  ===========

``drive_reset`` alone starts from reset and runs no training, so its 77
cycles are only the two resets inside the drive delay and the three requests
after each.

On the RTL of commit da84b84, before those changes, ``deskew_straddle`` ends in
FAILED with STATUS 00011009, ``chan_reset_edge`` and ``resets`` see both flags
fall at the first core edge, and ``train_reset`` finds the scan still running
in the reset (STATUS 00000042) and the results of wire 0 kept.

``signoff run signoff/d2drx.toml --only lock,design,bench,mutants`` on the RTL
and bench of commit 8fa1b2a caught 27 of 30 mutants over all modules and 17 of
20 in control logic. The three survivors of the first set are a half-cycle latency change of
one synchronizer stage, which zero-delay simulation cannot show, and the
underflow flags of two single data lanes, which no input can raise alone
because all 16 lanes of a partition are written from one word clock and read
together.

``make bench-slip`` (``scripts/run_bench_slip.sh``) builds the same RTL and
testbench with simulation models in place of ``sync2`` and ``reset_sync``
(``tb/slip``). For every change of its input, each ``sync2`` instance draws
whether its first stage resolves late, in which case the change reaches the
output one edge later. Only the latest change before an edge can slip, and only
within a window before that edge, 111 ps by default (the step between core and
word-clock edges). A wider window would let a write pointer step and the next
one reach the same core edge, which a real flop never shows. ``reset_sync``
must slip as well, because a release close to the edge violates the recovery
time of its first stage, so its model delays a release in the window by one
edge in the same way. Assertion stays asynchronous. The seed, the share of late
changes (50% by default) and the window are set by ``+slip_seed``,
``+slip_percent`` and ``+slip_window_ps``, and ``+reset_slip_percent`` sets
the share for ``reset_sync`` alone. At 100% and no window, the latest change
before every edge is one edge late, which comes closest to the assumption of
the deskew budget in section 6.5 that every crossing may slip. Before the
runs, a Gray counter stepping every 889 ps and 400 reset releases are driven
into a 1 ns clock through the models, and the share of late changes in the
window must lie within 10 points of the setting. The same check fails on the
plain cells (0 of 2,496 changes late).

The word clocks are put out of phase by ``+wclk_offset_ps`` of the clock
source, which delays each word clock, and with it the partner's words, after
its first edges. These runs are ``workload`` runs with ``+delay=0``, so every
lane of a channel starts in the same word and the start spread between
channels equals the offset. In the ``late`` sets channel 0 lags the other three
channels, and in the ``early`` sets it leads them. Each set moves all four
clocks together over 9 ns against ``core_clk`` in 16 steps, or 8 steps at
100%. One word beyond the range, a run passes if it either trains to FAILED
with ERROR set (overflow) or delivers every flit correctly, and the set must
overflow at least once. The results are given in the next table.

.. table:: Runs of make bench-slip at depth 11

   ==========================================  ===============  ======  ==========================================
   Runs                                        Slips            Phases  Result
   ==========================================  ===============  ======  ==========================================
   ``workload_s1`` to ``s3``                   50%, 111 ps      random  pass, 1024 Gb/s
   ``resets_s1`` to ``s3``                     50%, 111 ps      random  pass
   ``skew_s1`` to ``s3``                       50%, 111 ps      4, 16   pass, 3 words overflow at 2, 3 and 2 of 16
   ``skew_every``                              100%, no window  4, 16   fail, 2 words overflow at 2 of 4 phases
   ``late_1600``, ``early_1600``               50%, 111 ps      16      pass at every phase
   ``spread_1600`` (0, 0.53, 1.07 and 1.6 ns)  50%, 111 ps      16      pass at every phase
   ``late_1600_every``, ``early_1600_every``   100%, no window  8       fail at 2 of 8 phases each
   ``late_2600``, ``early_2600``               50%, 111 ps      16      link up at every phase, no overflow (miss)
   ``late_3600``, ``early_3600``               50%, 111 ps      16      overflow at 9 of 16 phases each
   ==========================================  ===============  ======  ==========================================

With slips in the window, both stated edges hold, 2 words within a channel
and 1.6 ns between channels. Across channels the range is wider than stated.
At 2.6 ns every phase trains with every flit correct, so the set one word
beyond sees no overflow and fails as a miss, and overflow appears at 3.6 ns.
At 100% with no window, both edges fail at some phases. ``skew_every``
ends its first training with STATUS 0001f029, and the failing cross-channel
runs with 0001e029 (channel 0 late) and 00011029 (channel 0 early), which is
in line with the reference model's bound of 1.78 words when every crossing may
slip. No run brought the link up with a wrong flit. On the RTL and testbench
of commit 36da4a3 the target took 1,936 s with two jobs, of which 1,735 s were
the Verilator build and 200 s the model check and the 138 runs. These runs are
not among the bench runs of the sign-off.
