..
   ===========================================================================
   integration.rst : D2DRX chip integration notes
   ===========================================================================

########################
D2DRX Integration Notes
########################

1. Block
========

D2DRX is a hard block of 192.284 x 384.568 um that is placed with its long
side on the die edge (west). It receives one die-to-die link of 64 lanes on
four channels from the analog front end (AFE) west of it and delivers a
1,024-bit flit stream on its east edge. The four channel partitions
(``u_chan0`` to ``u_chan3``, 148.284 x 87.210 um each) stand in a column
along the west side, channel 0 at the south, at x = 3.996 um and
y = 1.920, 99.648, 197.568 and 295.296 um. The shared logic and the eight
histogram SRAMs lie in the 40 um region east of them. Channel N's band is the
height of partition N.

The ports are placed by side as given in the next table.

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

Signal pins are on M4 and M6. The partitions route on M1 to M6 and the top up
to M7. M8 and M9 carry the block's power mesh. Port names, widths and
functions are given in the D2DRX Interface Reference, section 2.

2. Clocks
=========

The block takes the clocks listed in the next table. Insertion is measured
from the block pin for ``core_clk`` and from the partition pin for the word
clocks, at SS on the routed databases of ``make signoff`` of 2026-12-20
(``make flat-timing``).

.. table:: Clocks

   ============  =========  ===========================  ===============================  ==============
   Clock         Frequency  Entry                        Source                           Insertion (SS)
   ============  =========  ===========================  ===============================  ==============
   core_clk      1.125 GHz  east edge, middle            die PLL                          337.2 ps
   rx_wclk0..3   1.0 GHz    west edge, middle of band N  AFE of channel N (``rx_wclk``)   272.8 ps
   scan_clk      100 MHz    east edge, north end         tester, shift mode only          not measured
   ============  =========  ===========================  ===============================  ==============

The link partner's PLL must share the package reference with the die PLL, so
that every word clock runs at exactly 8/9 of ``core_clk``. The phases are
unknown and may wander slowly within the range left after deskew (D2DRX
Specification, section 6.5). No frequency offset is supported. For timing
the four word clocks are asynchronous to ``core_clk`` and to each other, and
the chip's constraints create each word clock on the AFE's ``rx_wclk`` pin.

Inside the block ``core_clk`` runs from the east pin through the top's own
tree and two trunks, one to the four partitions' ``core_clk`` pins and one
to the SRAM clock pins. The SRAM pins are clocked early on purpose. The
schedule and the paths that it serves are given in the D2DRX Specification,
section 10.3, and are rewritten by ``make schedule``.

3. Resets
=========

Each reset is active low, asserted asynchronously and released inside the
block through a synchronizer in its own domain, so the release needs its
clock running. The recommended sequence is as follows:

1. Hold ``core_rst_n`` and ``rx_wrst0_n`` to ``rx_wrst3_n`` low while the
   clocks start.
2. Release each ``rx_wrstN_n`` once channel N's forwarded clock and the AFE
   divider are stable.
3. Release ``core_rst_n`` last, so that training runs once.

A word clock may stop, or start for the first time, while its ``rx_wrstN_n``
is asserted. Channel N's codes and monitor offsets (``afeN_pi_code``,
``afeN_mon_phase`` and ``afeN_mon_volt``) are undefined until its first edge.

The effect of each reset asserted alone is given in the next table
(D2DRX Interface Reference, section 6.3).

.. table:: Reset of one domain alone

   ==============  ===========================================================================
   Reset           Effect
   ==============  ===========================================================================
   core_rst_n      Every register of the block returns to its reset value. ``fa_valid``,
                   ``fa_link_up`` and ``mgmt_req_ready`` fall when the pin is asserted,
                   without a clock edge, and no request word is accepted at that edge.
                   ``mgmt_req_ready`` stays low for a few cycles after release. Training
                   starts after release.
   rx_wrstN_n      Channel N's capture, loops and aligners restart and its buffer writes
                   stop. ``fa_valid`` and ``fa_link_up`` fall at the third core edge after
                   the assertion (the fourth when the synchronizer's first stage resolves
                   late) and stay low while it is asserted. The other channels keep their
                   state. Training runs again after release.
   ==============  ===========================================================================

No port accepts a transfer while the logic behind it is in reset.
``fa_retrain`` is ignored while the core is in reset. The training sequence
that the link partner and the management host follow is given in the D2DRX
Interface Reference, section 6.

4. Port budgets
===============

The budgets of the block's ports are given in the next table. The sign-off
holds them in the functional mode at SS, TT and FF.

.. table:: Port budgets

   ===================================  ============================  ======================================
   Ports                                Budget outside the block      Counted from
   ===================================  ============================  ======================================
   sample words (``afeN_data``,         valid 350 ps after the edge   ``rx_wclkN`` at the block pin
   ``afeN_edge``, ``afeN_mon``)
   codes and offsets (``afeN_pi_code``  required 350 ps before the    ``rx_wclkN`` at the block pin
   and ``afeN_mon_*``)                  next edge
   ``fa_*``                             440 ps in and out             mean ``core_clk`` arrival at the
                                                                      port registers
   ``mgmt_*``                           490 ps in and out             the same
   ``scan_in``, ``scan_out``            100 ps in functional mode     ``rx_wclkN`` at the block pin, or the
                                                                      mean ``core_clk`` arrival, by chain
   every port in shift mode             3.0 ns                        ``scan_clk``
   ===================================  ============================  ======================================

The AFE budgets are held at the block pin, so the chip routes must keep the
delay of ``rx_wclkN`` and that of the sample and code nets alike between
the AFE and the block. The other budgets count from the mean ``core_clk``
arrival at the block's port registers. The hand-off SDC names that point as
a reference pin on the register nearest the mean (``-reference_pin``), so
the chip's timing of these ports needs the block's own clock tree. Every
input is driven by a ``BUFx4`` and every output loaded with 5 fF in the
block's constraints.

5. Front-end hookup
===================

Each channel's front end is one instance of ``d2drx_afe``, 40.000 x 87.210 um.
It is placed west of the block with its south edge at the south edge of
channel N's band and its east edge against the block's west edge. Each AFE
pin then lies on the layer and track of the block port that it faces, so the
two meet by abutment, or by straight wires on M4 and M6 across a gap. The pin
order and pitch are given in the D2DRX Interface Reference, section 3.3. The
AFE's ports connect to the block's ports as given in the next table.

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
logic, and its track on the AFE's edge is left free. The AFE views in
``views/`` are black boxes. The LEF has OBS on M1 to M4 and VDD and VSS as
four M5 straps each. Each Liberty file has the same arcs at every corner: a
350 ps ``rising_edge`` arc from ``rx_wclk`` to the sample words, and a 350 ps
setup and a 0 ps hold check on the inputs, which are 1 fF. ``rx_wclk`` is
declared inout in the Liberty files, because OpenSTA drops timing groups
whose related pin is an output.

6. Power
========

The block has one supply, VDD, and one ground, VSS. The top's M8 and M9 mesh
(1.6 um straps at 5.4 um a net) covers the whole outline and is the block's
supply connection. The static drop is analysed from an assumed array of
micro-bumps at a pitch of 32.047 um, 6 x 12 sites over the outline, with
VDD and VSS on a checkerboard, 36 sites each. Every corner has a bump
22.7 um away, and each bump feeds the M8 and M9 crossings of its net under a
16 um pad (D2DRX Specification, section 11). The chip's bump map replaces
this assumption, and its pitch must stay within 32 um or the drop must be
analysed again.

The drop limit of 3% per rail (21 mV at 0.70 V) is shared between the
levels, because a partition's own drop adds to the drop at its pins. The
figures of the release run (run record 2026-12-22-signoff-clean) are
given in the next table.

.. table:: Power and static drop at TT

   ==========  ============  ============================================  ================
   Level       Drop limit    Measured drop                                 Power
   ==========  ============  ============================================  ================
   partition   1.0% (7 mV)   0.49% (3.4 mV)                                31.2 mW each
   top         2.0% (14 mV)  VDD 1.16% (8.1 mV), VSS 1.54% (10.7 mV)       154.1 mW, block
   ==========  ============  ============================================  ================

The block's power includes the four partitions and each SRAM at 2 mW. Both
figures come from the workload run on the final netlist. The drop in the
package and above M9 is outside these figures.

7. M7 reservation
=================

A third of the M7 tracks is kept free for the neighbouring link's bump-field
routes. M7 runs north to south, and routing blockages over the whole height
of the block take 8 of every 24 tracks, 1,000 of the 3,004 tracks in 125
runs. ``make layout-checks`` found no wire in them on the routed top of
``make signoff`` of 2026-12-20, which has 630 nets on M7. The free tracks
between the runs carry the block's M7 power straps and its own M7 routes.

8. Scan
=======

The scan ports are on the east edge at the north end. In shift mode
``test_mode`` and ``scan_en`` are 1 and every clock tree of the block runs
from ``scan_clk`` at 100 MHz. Shift is the only timed test mode. The chains
are given in the next table, with the lengths that ``make scan-shift``
measured on the first routed databases (D2DRX Specification, section 12).
On the databases of ``make signoff`` of 2026-12-20 all 44 chains shifted.

.. table:: Scan chains

   =================  ===================  ===============================================  ==========
   Bits               Chain                Content                                               Flops
   =================  ===================  ===============================================  ==========
   ``scan_in[8c]``    partition c, 0       capture registers, falling edge of ``rx_wclkc``         864
   ``scan_in[8c+k]``  partition c, 1 to 6  other ``rx_wclkc`` registers, rising edge        1,063 each
   ``scan_in[8c+7]``  partition c, 7       the partition's ``core_clk`` registers                  879
   ``scan_in[32+k]``  top, 0 to 2          top registers, ``core_clk``                      1,138 each
   ``scan_in[35]``    top, 3               top registers, ``core_clk``                           1,135
   =================  ===================  ===============================================  ==========

``scan_out`` is numbered as ``scan_in``. Each chain holds registers of one
clock domain and one edge only. Reset synchronizers and the first stage of
each synchronizer are in no chain. In functional mode ``test_mode`` and
``scan_en`` must be 0, and ``scan_clk`` must be held low, as the functional
SDC holds it.

9. Hand-off views
=================

``make views`` writes the views of both levels into ``build/handoff`` from the
signed-off databases, checks each view against its database and writes a
manifest of the files with their sizes and SHA-256 sums. The views are given
in the next table.

.. table:: Hand-off views of each level (``d2drx_chan`` and ``d2drx``)

   ==========================  ====================================================================
   File                        Content
   ==========================  ====================================================================
   ``LEVEL.gds``               final layout, the top with its partitions and SRAMs
   ``LEVEL.lef``               abstract with pins, supply straps and obstructions
   ``LEVEL_ss.lib``            timing model at SS, and ``_tt`` and ``_ff`` at TT and FF
   ``LEVEL.v``                 final netlist without fill, tap and decap cells
   ``LEVEL_ss.spef``           extracted parasitics of the sign-off, and ``_tt`` and ``_ff``
   ``LEVEL.func.sdc``          functional constraints, written with the mean-arrival references
   ``LEVEL.shift.sdc``         shift-mode constraints
   ``d2drx_afe/*``             the AFE views of section 5
   ==========================  ====================================================================

Each Liberty file is written in its own session with one corner loaded, from
the functional SDC without the driving cell on the clock ports, which the
timing model would otherwise add to every arc. The SDC files are written by
the timer from the constraints of each mode, with each port budget's
reference pin resolved, so they need no script of the project. Times are in
ps and capacitances in fF, the units of the kit's libraries. The ASAP7
kit has one extraction rule set, so the three SPEF files of a level hold the
same parasitics.

The check (``scripts/check_views.py``) holds each view to the database that
it came from, as given in the next table. On the databases of
the release run (run record 2026-12-22-signoff-clean), with the top after
its ECO stage, all 60 items of the view check passed.

.. table:: View check

   ================  ===========================================================================
   View              Held to
   ================  ===========================================================================
   LEF               macro name, size against the die, pin names, directions and shapes
   Liberty           cell name, signal pins and directions, nominal voltage of its corner
   Netlist           module name, ports, instances besides fill, tap and decap cells
   SPEF              design name, every net of two or more pins and no other
   SDC               ports that it names, clocks, case analysis of its mode
   GDS               top cell, outline, placed partitions and SRAMs
   Sign-off record   the database file named in the sign-off's report (SHA-256)
   AFE views         the partition's west pins: names, opposite directions, layer, track, height
   Block west ports  the partition pins that they feed, within 0.096 um
   ================  ===========================================================================

``make views-case`` breaks eight views and the sign-off record and passes
only if the check reports each fault.

The timing models leave out the paths inside the block. The partition is
signed off on its own, and the top is timed flat across the hierarchy by the
project's own script.

10. Open items
==============

The items below are open at this hand-off. Both levels gave SIGNOFF PASS,
also with ``--release``, in ``make signoff`` from an empty ``build/`` at
commit ac151a5 (run record 2026-12-22-signoff-clean), and every check of
the project passed there, flat timing included. That commit is release 1.0.
Release 1.1 (commit cb63181) changes two reset values of the top and is
signed off in the same way (run record 2026-12-23-rel11-clean). Release 1.2
(commit a05026c) changes only the partition. Its partition and its top,
which is release 1.1's with the 1.2 partition, gave SIGNOFF PASS, and
flat timing and the project's checks passed (run record
2026-12-24-rel12), with the steps run one at a time.

* The cross-channel deskew range is open (review finding R9). With random
  synchronizer slips, 2.6 ns between channels never overflows, so the
  overflow one word beyond the stated range is not seen. With every change
  slipped, the stated edges fail at some phases (``make bench-slip``).
* The block has 245,471 placed cells against the estimate of about 117,000
  in the requirements (D2DRX Specification, section 2.1).
* Flat hold at FF in functional mode keeps +3.8 ps, and the top's hold
  cells are at 7.29% of its cell area against 8%, so a later ECO has
  little room.
* The AFE views are black boxes written from the budgets. The front end's
  own views replace them.
