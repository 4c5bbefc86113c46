..
   ===========================================================================
   2026-12-20-top-place.rst : top-level floorplan and placement runs
   ===========================================================================

#######################################
Top-Level Floorplan and Placement Runs
#######################################

The top ``d2drx`` was synthesized, floorplanned and placed with
``make top-place`` (ORFS, ASAP7, the partition as a hardened macro from its
abstract, the eight SRAMs from the kit's views). Timing is at SS with
placement parasitics and ideal clocks, and rests on the partition's abstract
of its placed database without a clock tree, so the figures are estimates.
The SRAMs have typical-only timing with a 10% derate. No clock tree or route
was run, so overflow and DRC are not measured.

1. Runs on a provisional abstract
=================================

The floorplan scripts were first developed against a provisional partition
abstract of the planned 105 x 62 um outline. Those runs settled the fenced
4 um port-buffer strip, the SRAM stacks (R0 below, MX above, clock pins
meeting at the seam) and the M7 reservation, and showed that the
partition's real size did not fit the planned 144 x 288 um block. Their
timing figures rest on invented arcs and are not used.

2. First run on the real abstract
=================================

The partition's depth-11 abstract (record 2026-12-20-chan-place, run 3)
first gave core_clk -555 ps and rx_wclk -3.4 ns. The views carried
clock-tree arcs computed from the partition's unbuffered clock nets (757 to
1,120 ps on core_clk, 3.9 to 5.8 ns on rx_wclk). The abstract step now drops
them from views of a partition without a tree; they return once the views
are written after the partition's clock tree. The placement on commit
368a1cd then reported:

.. code-block:: text

   core_clk   WNS -134.0 ps   TNS -26.0 ns (525 endpoints)
     u_eyescan/u_slice3/state[0] -> ... -> u_eyescan/u_slice3/bin[2]
   rx_wclk0   WNS -115.3 ps   u_chan0 scan_out[0] -> scan_out[0]
   rx_wclk1   WNS  -74.2 ps

The core_clk path ran from a slice's busy flag through the management
status check, the training start and the scan start back into the slices in
one cycle. The rx_wclk paths ended at the scan ports of chain 0, whose last
register captures on the falling edge, while the top timed those ports to
the rising edge.

3. Fix and second run
=====================

The start and stop requests into the four slices are now registered in
``eyescan`` (a registered start counts as busy), and chain 0's scan ports are
timed to the falling edge as in the partition's SDC. The placement on commit
ecc43b1 reported:

.. code-block:: text

   core_clk   setup WNS      1.6 ps
   rx_wclk0   setup WNS     22.3 ps
   rx_wclk1   setup WNS     22.3 ps
   rx_wclk2   setup WNS     22.4 ps
   rx_wclk3   setup WNS     22.4 ps
   tns max 0.00
   worst slack min -11.63
   Design area 57809 um^2 78% utilization.

The block is 192.284 x 384.568 um (2:1), with 25,656 standard cells besides
taps, four partitions and eight SRAMs. The worst hold slack (-11.6 ps at FF)
is at SRAM write pins before the planned clock advance of about 46 ps at FF
(D2DRX Specification, section 10.3), which the clock tree stage applies.
``signoff run signoff/d2drx.toml --early`` on the placed database of commit
368a1cd ended SIGNOFF PARTIAL with lock, placement, exceptions, constrained
and sdc passing; it was not repeated on commit ecc43b1.

4. Results
==========

The two runs on the real abstract are compared in the next table.

=======  ===========  =============  ============  ==========  ==========
Commit   core_clk     rx_wclk worst  TNS           Hold (FF)   Util.
=======  ===========  =============  ============  ==========  ==========
368a1cd  -134.0 ps    -115.3 ps      -26.0 ns      -12.3 ps    78.2%
ecc43b1  +1.6 ps      +22.3 ps       0             -11.6 ps    78%
=======  ===========  =============  ============  ==========  ==========

The eye-scan slices crowd toward the middle of the east region rather than
staying in their channels' bands (picture in 2026-12-20-top-place.png), so
each channel's count lane and MON bus cross up to a band. Each channel's
256 output registers stand within 4.2 um of the east edge, level with their
ports.

Not run: clock tree, SRAM clock advance, routing, flat timing across the
hierarchy, shift-mode timing into the partitions (their views carry
functional arcs only).
