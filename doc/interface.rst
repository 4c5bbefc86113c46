..
   ===========================================================================
   interface.rst : D2DRX ports, registers and protocols
   ===========================================================================

#########################
D2DRX Interface Reference
#########################

D2DRX receives one die-to-die parallel link of 64 lanes on four channels and
delivers a 1,024-bit flit stream. This document gives every port and register
of the block (``d2drx``) and of its channel partition (``d2drx_chan``), the
management packet format, the training protocol seen by the link partner, and
the outcome wherever two requests can meet on one address or resource. The
plan, sizes and budgets are in the D2DRX Specification.

1. Conventions
==============

All buses are little-endian (bit 0 is the least significant). Serial bit 0 of
a 16-bit word is the first bit in time. Channel ``c`` is 0 to 3, wire ``w`` is
0 to 17 (wires 16 and 17 are the spares), and lane ``l`` is 0 to 15. All
management registers are 32 bits wide and word-addressed. Reserved bits read
as 0 and ignore writes.

The following constants are used throughout.

=================  ==========  =====================================================
Constant           Value       Meaning
=================  ==========  =====================================================
``EB_DEPTH``       11          elastic buffer entries per lane (set in ``d2drx_pkg``)
``FRAME_WORDS``    2048        training frame length in words
``LOCK_WORDS``     4160        aligner time-out: two frames and 64 words
``EOT_WORD``       16'hFFFF    end-of-training word
``CADENCE``        8 of 9      core cycles that carry a read strobe
=================  ==========  =====================================================

2. Block ports (d2drx)
======================

The block's ports are listed below by interface. ``N`` is the channel number.

.. table:: Front-end ports, west edge, one set per channel

   ========================  ===  =====  ==============================================
   Port                      Dir  Width  Function
   ========================  ===  =====  ==============================================
   ``rx_wclkN``              in   1      word clock of channel N, 1.0 GHz
   ``rx_wrstN_n``            in   1      reset of channel N's word-clock domain, active low
   ``afeN_data``             in   288    data sample word of wire w at [16w+15:16w]
   ``afeN_edge``             in   288    edge sample word of wire w at [16w+15:16w]
   ``afeN_mon``              in   288    monitor sample word of wire w at [16w+15:16w]
   ``afeN_pi_code``          out  126    phase-interpolator code of wire w at [7w+6:7w]
   ``afeN_mon_phase``        out  5      monitor phase offset
   ``afeN_mon_volt``         out  4      monitor voltage offset
   ========================  ===  =====  ==============================================

.. table:: Flit adapter, management, clock and test ports, east edge

   ========================  ===  =====  ==============================================
   Port                      Dir  Width  Function
   ========================  ===  =====  ==============================================
   ``core_clk``              in   1      core clock, 1.125 GHz
   ``core_rst_n``            in   1      core reset, active low
   ``fa_data``               out  1024   flit; channel c lane l at [256c+16l+15:256c+16l]
   ``fa_valid``              out  1      ``fa_data`` holds a flit in this cycle
   ``fa_link_up``            out  1      link trained and carrying flits
   ``fa_retrain``            in   1      start training (each cycle it is high)
   ``mgmt_req_data``         in   32     request word
   ``mgmt_req_valid``        in   1      request word valid
   ``mgmt_req_last``         in   1      last word of a request packet
   ``mgmt_req_ready``        out  1      request word accepted
   ``mgmt_rsp_data``         out  32     response word
   ``mgmt_rsp_valid``        out  1      response word valid
   ``mgmt_rsp_last``         out  1      last word of a response packet
   ``mgmt_rsp_ready``        in   1      response word accepted
   ``scan_clk``              in   1      scan shift clock, 100 MHz
   ``test_mode``             in   1      selects ``scan_clk`` on every clock tree
   ``scan_en``               in   1      scan shift enable
   ``scan_in``               in   36     chain inputs (8c+k: partition c chain k; 32+k: top chain k)
   ``scan_out``              out  36     chain outputs, numbered as ``scan_in``
   ========================  ===  =====  ==============================================

In functional mode ``test_mode`` and ``scan_en`` are 0. The RTL declares the
scan ports and drives ``scan_out`` low; the chains are stitched after
synthesis.

Each wire's front-end words are launched by the AFE on the rising edge of
``rx_wclkN`` and are valid from 350 ps after it until the next rising edge. The
block applies ``afeN_pi_code``, ``afeN_mon_phase`` and ``afeN_mon_volt`` from
registers clocked by ``rx_wclkN``, and the AFE takes them at the next rising
edge. All ``fa_`` and ``mgmt_`` ports are synchronous to ``core_clk``.

3. Partition ports (d2drx_chan)
===============================

The partition has the front-end ports of one channel without the channel
number (``rx_wclk``, ``rx_wrst_n``, ``afe_data``, ``afe_edge``, ``afe_mon``,
``afe_pi_code``, ``afe_mon_phase``, ``afe_mon_volt``) on its west edge, and the
ports below on its east edge. Every ``ch_`` port is synchronous to
``core_clk``.

.. table:: Partition east-edge ports

   ========================  ===  =====  ==============================================
   Port                      Dir  Width  Function
   ========================  ===  =====  ==============================================
   ``core_clk``              in   1      core clock
   ``core_rst_n``            in   1      core reset, active low
   ``ch_rd_en``              in   1      read strobe, high on 8 core cycles in 9
   ``ch_rd_go``              in   1      data lanes are read on each ``ch_rd_en``
   ``ch_data``               out  256    lane l at [16l+15:16l], registered
   ``ch_mon_count``          out  6      count-lane word, registered: [4:0] count, [5] tag
   ``ch_mon_valid``          out  1      ``ch_mon_count`` holds a count-lane word
   ``ch_ready``              out  1      every data lane started and at target fill
   ``ch_error``              out  1      a data lane overflowed or underflowed
   ``ch_reg_req``            in   1      register request
   ``ch_reg_we``             in   1      register request is a write
   ``ch_reg_addr``           in   4      register address
   ``ch_reg_wdata``          in   18     write data
   ``ch_reg_ack``            out  1      request done, one cycle
   ``ch_reg_rdata``          out  18     read data, valid with ``ch_reg_ack``
   ``scan_clk``              in   1      scan shift clock
   ``test_mode``             in   1      scan clock select
   ``scan_en``               in   1      scan shift enable
   ``scan_in``               in   8      chain inputs
   ``scan_out``              out  8      chain outputs
   ========================  ===  =====  ==============================================

3.1 Read port
-------------

On a cycle in which ``ch_rd_en`` is high, the count lane is read if it has
started (section 6.2), and the 16 data lanes are read if ``ch_rd_go`` is also
high. The words read appear on ``ch_data`` and ``ch_mon_count`` in the next
cycle, with ``ch_mon_valid`` high if the count lane was read. ``ch_data`` and
``ch_mon_count`` hold their values in cycles without a read.

A read of a lane whose fill is 0 is an underflow. Nothing is read, the read
pointer holds and the lane's output word keeps its value. ``ch_error`` is
high in the next cycle, together with the held word, so that the output
stage never marks the held word valid.

``ch_ready`` is high when every data lane has started writing since the last
``DESKEW`` request and the least-filled data lane, by the synchronized write
pointer, holds at least ``TARGET`` words and at least one word. A ``TARGET``
of 0 therefore acts as 1. ``ch_error`` is high from the first overflow or
underflow of any data lane until the next ``DESKEW`` request. The count lane
does not drive ``ch_error``, but its overflow and underflow are included in
the STATUS flags.

3.2 Register bus
----------------

The top starts a request by raising ``ch_reg_req`` with ``ch_reg_we``,
``ch_reg_addr`` and ``ch_reg_wdata`` held stable. The partition raises
``ch_reg_ack`` for exactly one cycle when the request is done, with the read
data on ``ch_reg_rdata`` in that cycle. The top lowers ``ch_reg_req`` in the
cycle after the acknowledge and keeps it low for at least one cycle. A read,
and a write to TARGET or to a read-only or unmapped address, is acknowledged
in the cycle after it is taken. The acknowledge of a write returns
``ch_reg_rdata`` = 0.

CTRL, RETIRE, MON and GAIN have copies in the word-clock domain. Each write
to one of these registers copies all four into that domain and is
acknowledged only after the word-clock domain has taken them, so a write
that repeats a value also refreshes the other copies. While the word-clock domain is in reset the
write waits, and it is acknowledged after ``rx_wrst_n`` is released.

The partition registers are listed in the next table. All reset to the values
shown on ``core_rst_n``. ``rx_wrst_n`` alone leaves the registers unchanged
but clears the word-clock copy of CTRL, which the next write to CTRL, RETIRE,
MON or GAIN restores.

.. table:: Partition registers

   =====  ==========  ===  ===================================================================
   Addr   Name        Acc  Fields (reset value)
   =====  ==========  ===  ===================================================================
   0      CTRL        RW   [0] LOOP_EN (0), [1] COUNT_EN (0), [2] ALIGN_EN (0), [3] DESKEW (0)
   1      RETIRE      RW   [17:0] retired-wire mask (0)
   2      MON         RW   [4:0] phase (16), [8:5] voltage (8), [13:9] wire (0), [14] tag (0)
   3      GAIN        RW   [3:0] Kp (4), [7:4] Ki (8)
   4      TARGET      RW   [3:0] target fill in words (1). Values above 3 are not supported.
   5      LOCK        RO   [15:0] lane l aligned
   6      TIMEOUT     RO   [15:0] lane l not aligned within ``LOCK_WORDS``
   7      STATUS      RO   [0] ready, [1] count lane started, [2] overflow, [3] underflow
   =====  ==========  ===  ===================================================================

The word-clock side takes phase, voltage, wire and tag of MON together in one
cycle. Writing CTRL with a 0-to-1 change of ALIGN_EN restarts every aligner
and the lock time-out. Writing a 0-to-1 change of DESKEW arms every data lane
to start writing at its next frame marker and clears the overflow and
underflow flags. Writing COUNT_EN from 0 to 1 starts the count lane.
Clearing a bit stops the function. Apart from the refresh of the copies, a
write of a value that the register already holds changes nothing. Writes to
LOCK, TIMEOUT and STATUS are acknowledged and ignored. Addresses 8 to 15 read
as 0 and ignore writes.

The partition accepts any RETIRE value. A mask with more than two bits set
saturates each lane's shift at two, so a lane whose wire would lie further up
takes wire l + 2. The top never writes such a mask (section 7.3). A MON wire
number above 17 selects no wire, and its count is 0.

3.3 AFE pin order
-----------------

The front end of one channel (module ``d2drx_afe``, 40.000 x 87.210 um, the
height of a partition band) has all of its signal pins along its east edge,
which faces the partition's west edge. Each AFE pin lies on the layer and at
the y span of the partition pin that it faces, so that the AFE placed beside
channel N's band meets the band's pins one for one. The pins are grouped
wire by wire from south to north. Within a wire the order is the 16 data
bits, the 16 edge bits, the 16 monitor bits and the 7 code bits, each from
bit 0 upward. ``afe_mon_phase`` follows wire 8, then ``rx_wclk`` at the
middle of the band, one free position for the partition's ``rx_wrst_n``,
which has no AFE pin, and ``afe_mon_volt`` before wire 9.

The 1,001 positions are spread evenly over the free M4 and M6 tracks
between 1.08 and 86.13 um, the partition core's height. M4 tracks lie at
y = 0.012 + 0.048 n and M6 tracks at y = 0.016 + 0.064 n, and M6 tracks under
the partition's M6 supply straps are skipped. Adjacent pins are therefore
0.048 to 0.144 um apart, 0.085 um on average, and a pin is 0.024 um wide on
M4 and 0.032 um on M6. The groups are given in the next table.

.. table:: AFE east-edge pin groups (y in um from the AFE south edge)

   =======  ============================================================================  ==  ==  ======  ======
   Group    Pins, from south to north                                                     M4  M6   South   North
   =======  ============================================================================  ==  ==  ======  ======
   wire 0   afe_data[0:15], afe_edge[0:15], afe_mon[0:15], afe_pi_code[0:6]               34  21   1.104   5.784
   wire 1   afe_data[16:31], afe_edge[16:31], afe_mon[16:31], afe_pi_code[7:13]           32  23   5.824  10.488
   wire 2   afe_data[32:47], afe_edge[32:47], afe_mon[32:47], afe_pi_code[14:20]          35  20  10.560  15.240
   wire 3   afe_data[48:63], afe_edge[48:63], afe_mon[48:63], afe_pi_code[21:27]          34  21  15.264  19.944
   wire 4   afe_data[64:79], afe_edge[64:79], afe_mon[64:79], afe_pi_code[28:34]          35  20  20.016  24.672
   wire 5   afe_data[80:95], afe_edge[80:95], afe_mon[80:95], afe_pi_code[35:41]          36  19  24.720  29.400
   wire 6   afe_data[96:111], afe_edge[96:111], afe_mon[96:111], afe_pi_code[42:48]       31  24  29.440  33.720
   wire 7   afe_data[112:127], afe_edge[112:127], afe_mon[112:127], afe_pi_code[49:55]    35  20  33.792  38.472
   wire 8   afe_data[128:143], afe_edge[128:143], afe_mon[128:143], afe_pi_code[56:62]    35  20  38.496  43.176
   middle   afe_mon_phase[0:4], rx_wclk, free (rx_wrst_n), afe_mon_volt[0:3]               7   3  43.248  43.992
   wire 9   afe_data[144:159], afe_edge[144:159], afe_mon[144:159], afe_pi_code[63:69]    34  21  44.032  48.736
   wire 10  afe_data[160:175], afe_edge[160:175], afe_mon[160:175], afe_pi_code[70:76]    36  19  48.768  53.448
   wire 11  afe_data[176:191], afe_edge[176:191], afe_mon[176:191], afe_pi_code[77:83]    34  21  53.504  58.152
   wire 12  afe_data[192:207], afe_edge[192:207], afe_mon[192:207], afe_pi_code[84:90]    32  23  58.224  62.880
   wire 13  afe_data[208:223], afe_edge[208:223], afe_mon[208:223], afe_pi_code[91:97]    34  21  62.928  67.608
   wire 14  afe_data[224:239], afe_edge[224:239], afe_mon[224:239], afe_pi_code[98:104]   30  25  67.648  72.168
   wire 15  afe_data[240:255], afe_edge[240:255], afe_mon[240:255], afe_pi_code[105:111]  33  22  72.240  76.680
   wire 16  afe_data[256:271], afe_edge[256:271], afe_mon[256:271], afe_pi_code[112:118]  36  19  76.736  81.384
   wire 17  afe_data[272:287], afe_edge[272:287], afe_mon[272:287], afe_pi_code[119:125]  33  22  81.456  86.112
   =======  ============================================================================  ==  ==  ======  ======

The exact position and layer of every pin are those of the partition's
abstract, from which the AFE abstract is written (``scripts/afe_lef.py``).
The block's west ports of channel N lie at the same positions, offset by the
y of partition N's south edge.

4. Front-end data path
======================

4.1 Phase detector and loop
---------------------------

For each wire and word, bit ``i`` of the data word ``d`` is compared with its
predecessor ``p`` (bit ``i-1``, or bit 15 of the previous word for ``i = 0``).
Where ``p`` differs from ``d[i]``, the edge sample ``e[i]`` votes early when it
equals ``p`` and late when it equals ``d[i]``. The vote is the number of early
bits minus the number of late bits, from -16 to 16.

The loop keeps a 16-bit integrator ``I`` in units of 1/512 code (reset value
32,768, code 64). Each word-clock cycle with LOOP_EN set,

* ``I = clamp(I + Ki * vote, 0, 65535)``, and
* ``code = clamp((I + 16 * Kp * vote) >> 9, 0, 127)``, where the shift is an
  arithmetic shift of the signed sum,

with ``I`` on the right-hand side of the second line already updated by the
same vote. A higher code samples later. With LOOP_EN clear the integrator
holds and the code is ``I >> 9``. A reset of either domain returns ``I`` to
its reset value.

The loop latency is exactly five word-clock cycles. The words that the AFE
launches at rising edge E0 are captured on the falling edge that follows, and
the code computed from them is on ``afe_pi_code`` after rising edge E4, so the
AFE applies it at E5.

The front end samples each wire three times a bit. The data sampler sits at
the phase that the wire's code selects, 1/128 UI a code step. The edge sampler
sits half a UI before it. The monitor sampler sits (phase - 16)/32 UI after the
data sampler and (voltage - 8) steps above its threshold, so MON's reset value
puts it on the data sampler. These are properties of the front end that the
block relies on; the block itself only drives the codes and offsets.

4.2 Lane repair
---------------

RETIRE marks up to two wires as retired. Lane ``l`` is carried by the
``l``-th wire, counting from wire 0, that is not retired. With no wire
retired, lanes 0 to 15 use wires 0 to 15. The top never applies a mask with
more than two bits set (sections 6.1 and 7.3), and the partition's handling
of one is given in section 3.2.

4.3 Training pattern and word alignment
---------------------------------------

During training the partner sends on every wire a PRBS-15 frame of
``FRAME_WORDS`` words, restarted on all wires at the same word. The generator
is a 15-bit Fibonacci register ``s``: each step outputs ``s[14]`` and shifts in
``s[14] ^ s[13]`` (x^15 + x^14 + 1). Bit ``k`` of a frame is the output of
step ``k`` after the register is loaded with the seed, and word ``j`` of the
frame holds frame bits ``16j`` to ``16j+15``.

Lane pattern ``n`` (0 to 17) uses the seed ``15'h2AAA ^ (n * 15'h0111)``.
The partner sends pattern ``l`` on the wire that carries lane ``l`` under the
current repair map, and patterns 16 and 17, in that order, on the wires that
carry no lane. Before any map is confirmed, the map is the one with no wire
retired.

Each aligner searches its lane for the first word of its own pattern at any
of the 16 bit offsets. It is aligned when, from that word, it has received a
whole frame of its pattern followed by the first word of the next frame, all
at the same offset. An aligner that is not aligned ``LOCK_WORDS`` words after
ALIGN_EN rose sets its TIMEOUT bit. A lane starts writing only at a frame
marker of an aligned aligner (section 6.2). Once it has started, its aligner
keeps its offset and its LOCK bit and stops checking the pattern until
DESKEW is cleared, whatever ALIGN_EN does.

4.4 Monitor count
-----------------

For the wire selected in MON (before repair, so the spares can be scanned),
the monitor count is the number of bits in which the data word and the
monitor word differ, from 0 to 16. It is written to the count lane together
with a tag bit.

The tag is the MON tag under which the count's monitor samples were taken.
The AFE applies new offsets to the words it launches from the next rising
edge on, and the wire select and tag follow the same schedule. A count
therefore carries the new tag exactly when it comes from a word launched at
the new offsets and the new wire.

5. Elastic buffers
==================

Each of the 16 data lanes and the count lane has a buffer of ``EB_DEPTH``
entries. The write and read pointers count modulo ``2 * EB_DEPTH`` in a folded
Gray code: the first and last ``EB_DEPTH`` codes of the 5-bit reflected Gray
code, so that every step, including the wrap, changes exactly one bit. The
write pointer crosses into the core domain through a two-flop synchronizer and
the read pointer crosses back. Storage words have no reset.

A lane's write pointer is reset by ``core_rst_n`` only. A word-clock reset
stops the writes and leaves the pointer where it is. While a lane is not armed
for a start, its read pointer follows the synchronized write pointer, so the
lane holds no words. An overflow is a write into an entry that the read
pointer, as synchronized into the word-clock domain, has not passed. The
write still takes place. An underflow is a read of a lane whose synchronized
fill is 0 (section 3.1). The lane skew that the buffers absorb at this depth
is derived in the D2DRX Specification, section 6.5.

6. Link training
================

6.1 Sequence
------------

Training is run by the top. It starts after ``core_rst_n`` is released, after
any ``rx_wrstN_n`` is released, on the TRAIN bit of CTRL, on ``fa_retrain``,
and after a data-lane error while the link is up. A start while training is
running restarts it from step 1. While any ``rx_wrstN_n`` is asserted, training
is held at SETTLE. ``fa_link_up`` and ``fa_valid`` are low from
the first cycle of training. The states are listed in the next table.

.. table:: Training states

   =====  ==========  ==================================================================
   State  Name        Action
   =====  ==========  ==================================================================
   0      IDLE        no training since reset
   1      SETTLE      GAIN and TARGET written, CTRL cleared, LOOP_EN and COUNT_EN set,
                      then a wait of LOOP_SETTLE cycles
   2      SCAN        eye scan of all 72 wires (with SKIP_SCAN set, it lasts one cycle
                      and scans nothing)
   3      RETIRE      each channel's failed wires become its RETIRE mask
   4      MAP_WAIT    RETIRE written to the partitions, then a wait for MAP_ACK
   5      ALIGN       ALIGN_EN cleared and set, then a wait until every lane is
                      aligned or has timed out
   6      DESKEW      DESKEW set, then a wait until every channel's ``ch_ready`` is high;
                      on a data-lane error DESKEW is cleared and set again
   7      EOT_WAIT    data lanes read until a beat holds ``EOT_WORD`` on all 64 lanes
   8      LINK_UP     flits delivered
   9      FAILED      a channel has more failed wires than spares, alignment failed, a
                      data lane failed in EOT_WAIT, or the deskew failed four times
   =====  ==========  ==================================================================

LOOP, TARGET and SKIP_SCAN are taken when training starts. A later write to
them takes effect at the next training.

In RETIRE a wire has failed when its eye width is below MARGIN or its run
covers all 32 phases. Each channel's mask becomes its set of failed wires,
which replaces the old mask, including wires that management retired. A
channel with more than two failed wires keeps its old mask and sets its
EXHAUSTED bit, and training ends in FAILED. With SKIP_SCAN set, the masks
are kept as they are.

In ALIGN the top reads LOCK and TIMEOUT of every channel until, in each
channel, every one of the 16 lanes has its LOCK or its TIMEOUT bit set. With
no lane timed out, training goes on to DESKEW. Otherwise each timed-out
lane's wire is added to its channel's mask and training returns to MAP_WAIT.
After the third ALIGN that ends with a timed-out lane, or when a mask would
exceed two wires, training ends in FAILED with EXHAUSTED set for each channel
concerned, and the masks are left unchanged.

A data-lane overflow or underflow in DESKEW, once every channel has
acknowledged the DESKEW write, starts the deskew again. The top writes CTRL
with DESKEW clear, waits 32 cycles after every channel has acknowledged it,
and writes DESKEW again. Flags raised before a DESKEW write are stale, and the
write clears them. Three such retries are made, and DESKEW_RETRIES in STATUS
counts them. The fourth error ends training in FAILED with ERROR set for the
channels concerned. An overflow or underflow in EOT_WAIT ends training in
FAILED with ERROR set at once, because the partner may have left the training
pattern after DESKEWED was set. In LINK_UP the same error drops the link at once and
restarts training, and ERROR keeps the bits of the channels concerned through
that training. All 64 lanes share one read start, so a late lane in one
channel adds latency to the early lanes of every channel. Skew beyond the
deskew range in one channel can therefore set ERROR for all four.

6.2 Deskew and link up
----------------------

In DESKEW each data lane starts writing at the next frame marker of its
aligned aligner, so the first word written is word 0 of a frame. A DESKEW
write that reaches two channels on either side of a marker starts them a frame
apart. The early channel then overflows within about 11 words, and the retry
of section 6.1 starts every lane on one marker. The count
lane starts writing when COUNT_EN rises and is read once its synchronized
fill reaches TARGET. When every
channel's ``ch_ready`` is high and no ``ch_error`` is set, ``ch_rd_go`` rises for all four partitions in
the same cycle, so all 64 lanes are read together from frame word 0, and
STATUS.DESKEWED is set.

The partner learns DESKEWED through management, then sends ``EOT_WORD`` once
on every lane in the same word, followed by flits. ``EOT_WORD`` cannot occur
in a PRBS-15 pattern. The first beat after the one that holds ``EOT_WORD`` on
all 64 lanes is the first flit; ``fa_link_up`` rises with or before its
``fa_valid``. From then on ``fa_valid`` is high on exactly 8 core cycles in 9,
and never while ``fa_link_up`` is low.

``fa_retrain`` drops ``fa_link_up`` and ``fa_valid`` at the core edge that
samples it high, and training starts one cycle later. A data-lane error while
the link is up drops them at the edge that samples ``ch_error``.

6.3 Resets
----------

``core_rst_n`` returns every register of the block to its reset value.
``fa_valid`` and ``fa_link_up`` are gated by the reset pin itself, and
``mgmt_req_ready`` by the decoder's synchronized reset, which is asserted
asynchronously with the pin. All three fall when the pin is asserted,
without a clock edge, and no request word is accepted at the edge at which
the reset arrives. After release, training starts.

``rx_wrstN_n`` restarts channel N's loops, aligners and capture, and stops its
buffer writes. Its codes are 64 from the first word-clock edge after the
assertion. Its write pointers and core-side registers keep their values,
and the word-clock copy of CTRL is cleared (section 3.2). Its core-domain
synchronizer asserts asynchronously and is followed by a ``sync2``, so
``fa_valid`` and ``fa_link_up`` fall together at the third core edge after
the assertion (the fourth when the first stage resolves late) and stay low
while it is asserted. Every beat marked valid until then holds a word written
before the reset. From the same edge on, training is held at SETTLE. A
training scan in progress is stopped and its results are discarded: every
EYE word reads 0 until a later scan writes it. No
wire is retired from that scan. The other channels keep their state. After
release, training runs from SETTLE.

7. Management
=============

7.1 Packets
-----------

A request packet is a header word followed, for a write, by LENGTH data words.
``mgmt_req_last`` marks the last word. A response packet is a header word
followed, for a successful read, by LENGTH data words, with ``mgmt_rsp_last``
on the last word. Requests are served in order, one at a time. The two
header words are laid out as given in the next tables.

.. table:: Request header

   =======  =========  ===================================================
   Bits     Field      Meaning
   =======  =========  ===================================================
   [31:28]  OP         1 read, 2 write; others are rejected
   [27:24]  TAG        returned in the response
   [23:16]  LENGTH-1   number of registers minus one, at consecutive addresses
   [15:0]   ADDR       first register address
   =======  =========  ===================================================

.. table:: Response header

   =======  =========  ===================================================
   Bits     Field      Meaning
   =======  =========  ===================================================
   [31:28]  OP         the request's OP
   [27:24]  TAG        the request's TAG
   [23:16]  LENGTH-1   the request's LENGTH-1
   [15:4]   0
   [3:0]    STATUS     0 done, 1 bad OP, 2 bad length, 3 bad address, 4 busy,
                       5 bad value
   =======  =========  ===================================================

The decoder checks a request in this order: OP, then length, then each data
word against its address and value. A read request is the header alone, and a
read header without ``mgmt_req_last`` is a bad length. A write packet is a bad
length when ``mgmt_req_last`` does not fall on its LENGTH-th data word. A
packet with a bad OP or a bad length is consumed up to its last word, and
nothing is written.

A write packet is held until its last word has arrived and is then applied
one word a cycle, at consecutive addresses. The words before the first
rejected word are applied, the rest are not, and the STATUS of the rejected
word is returned. A write to a read-only or unmapped address is answered
with STATUS 3. CTRL is write-only and reads as 0.

A read returns LENGTH words from consecutive addresses. The mapped addresses
form separate regions: 0x0000 to 0x0007, 0x0010 to 0x0017, and the 18 EYE
words of each channel. A read whose first and last addresses are not in one
region is rejected whole with STATUS 3. A rejected request is answered by a
response header alone.

7.2 Register map
----------------

The management registers are listed in the next table.

.. table:: Management registers

   ===============  ============  ===  ===========================================================
   Address          Name          Acc  Fields (reset value)
   ===============  ============  ===  ===========================================================
   0x0000           ID            RO   32'hD2D0_0101
   0x0001           CTRL          WO   [0] TRAIN, [1] MAP_ACK, [2] SCAN; each a one-cycle request
   0x0002           CONFIG        RW   [0] SKIP_SCAN (0), [7:4] SCAN_CHANNELS (4'hF)
   0x0003           STATUS        RO   [3:0] state, [4] link up, [5] DESKEWED, [6] scan running,
                                       [11:8] EXHAUSTED per channel, [15:12] ERROR per channel,
                                       [17:16] alignment rounds, [19:18] DESKEW_RETRIES
   0x0004           SCAN_TIMING   RW   [7:0] SETTLE core cycles (24), [23:8] DWELL tagged words (64)
   0x0005           MARGIN        RW   [5:0] eye-width floor in phases (10)
   0x0006           TARGET        RW   [3:0] target fill (1). Values above 3 are not supported.
   0x0007           LOOP          RW   [3:0] Kp (4), [7:4] Ki (8), [23:8] LOOP_SETTLE (1024)
   0x0010 + c       RETIRE[c]     RW   [17:0] retired-wire mask of channel c (0)
   0x0014 + c       LOCK[c]       RO   [15:0] lanes aligned, [31:16] lanes timed out
   0x0100+32c+w     EYE[c][w]     RO   eye result of wire w of channel c (section 8)
   ===============  ============  ===  ===========================================================

The table gives releases 1.1 and 1.2, which read the same ID. Release 1.0
reads ID as 32'hD2D0_0100 and resets MARGIN to 8 phases, so a wire whose
widest eye is 8 or 9 phases wide is kept by release 1.0 and retired by
release 1.1. The registers of the releases differ in nothing else. Release
1.2 changes the timing of ``ch_error`` at an underflow (section 3.1).

A DWELL of 0 counts as 1. LOOP, TARGET and SKIP_SCAN are taken when
training starts (section 6.1). SCAN_TIMING is taken at the start of each wire
of a scan, MARGIN when each wire's result is formed, and SCAN_CHANNELS when a
management SCAN is requested. SCAN_CHANNELS selects the channels of a
management scan only, and a training scan covers all four.

ERROR[c] is set by a data-lane overflow or underflow in channel c. It is
cleared when training starts, and at a start that an error in LINK_UP causes,
it holds the channels of that error (section 6.1). A deskew retry does not
set ERROR. DESKEWED stays set until training starts again, so an error in
EOT_WAIT leaves FAILED with DESKEWED set. EXHAUSTED is cleared when training
starts. DESKEW_RETRIES counts the deskew retries of the current training and
is cleared when training starts. LOCK[c] holds the values read at the end of
the last ALIGN.

7.3 Requests that meet
----------------------

The outcome is defined wherever two requests can meet on one resource.

* A TRAIN, ``fa_retrain`` or error restart during training restarts it from
  step 1. Requests in the same cycle count once. A word-clock reset holds
  training at step 1 until its release, whatever else is requested.
* A MAP_ACK outside MAP_WAIT is ignored and answered with STATUS 0.
* A write to CTRL with both SCAN and TRAIN set is answered with STATUS 4, and
  none of its bits takes effect.
* A write to RETIRE[c] with more than two bits set is answered with STATUS 5
  in any state. Otherwise it is applied in IDLE, LINK_UP and FAILED, and
  during training it is answered with STATUS 4. A rejected write leaves the
  mask unchanged. Only the training sequence writes the masks during
  training. A mask written outside training is used by the next training
  only if SKIP_SCAN is set, because a training scan replaces the masks.
* A SCAN while a scan is running, or during training, is answered with STATUS
  4 and changes nothing. A SCAN with SCAN_CHANNELS 0 is answered with STATUS
  0 and scans nothing. A training start during a management scan stops the
  scan once its MON write in progress, if any, is acknowledged. The points
  in flight are dropped, and the results of the wires not finished keep
  their previous values. STATUS.scan running falls two cycles after the
  start, even when that write waits for the release of a word-clock reset,
  and a scan started meanwhile begins once the write is acknowledged. A
  TRAIN or ``fa_retrain`` during a training scan stops it, and the results
  of the wires not finished keep their previous values. Section 6.3 gives
  the outcome of a word-clock reset during a training scan.
* A read of EYE[c][w] in the cycle in which its result is written returns the
  whole old or the whole new result; which one is not defined.

8. Eye scan
===========

The eye scan steps the monitor of each channel over 32 phases by 16 voltages
for each of its 18 wires in turn. The four channels are scanned in parallel.
For each point, in the order voltage 0 to 15 and within it phase 0 to 31, the
channel's MON register is written with the point's offsets and a tag that
alternates from one point to the next. Each point adds into one 32-bit bin,
which saturates at 2^32-1, the monitor counts of the first DWELL count-lane
words that carry its tag and arrive after the point has settled. A point has
settled SETTLE core cycles after its MON write is acknowledged, or earlier
if the next point's MON write is issued first. Words with the other tag are
ignored. The bins of phases 2k and 2k+1 of voltage v form one 64-bit word
(phase 2k in bits [31:0]) at word 16v + k, held in the channel's two
histogram memories (voltages 0 to 7 in the first, 8 to 15 in the second).

The next point's MON write is issued when the current point's write has been
acknowledged, at most four cycles remain of its settle time, and the current
point has counted at least DWELL - 4 words. The write and count-lane latencies
of one point thus overlap the counting of the point before. At most two points
are in flight, one per tag value, so point n + 2 is never written before point
n has its DWELL words. The tag marks the first count taken at the new offsets
(section 4.4), so SETTLE is not needed for correctness. It is kept as an extra
wait for a front end that settles slowly, and a SETTLE of 0 is correct for a
front end that applies the offsets as section 4.4 states.

After the 512 points of a wire, the words are read back in order. Along each
voltage row, a run is a set of consecutive phases whose bins are 0. The
result is the longest run over all rows. Of equal runs, the first found
(lowest voltage, then lowest phase) is kept. The result word is given in the
next table.

.. table:: EYE result word

   =======  ===========  =====================================================
   Bits     Field        Meaning
   =======  ===========  =====================================================
   [4:0]    CENTER       (first phase + last phase) / 2, rounded down
   [10:5]   WIDTH        run length in phases, 0 to 32 (0: no zero bin)
   [14:11]  ROW          voltage of the run
   [15]     CLIP_LOW     the run includes phase 0
   [16]     CLIP_HIGH    the run includes phase 31
   [31]     VALID        a scan has finished this wire since reset
   =======  ===========  =====================================================

A wire whose WIDTH is 0 has CENTER and ROW 0. A run over all 32 phases has
both clip bits set.
