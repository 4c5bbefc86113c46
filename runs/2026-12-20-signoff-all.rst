..
   ===========================================================================
   2026-12-20-signoff-all.rst : make signoff from a clean checkout
   ===========================================================================

#####################################################
make signoff from a Clean Checkout
#####################################################

``make signoff THREADS=7`` (``scripts/signoff_all.sh``) was run in a fresh
clone with an empty ``build/`` on 2026-12-20. It builds the partition to GDS
and its views, signs it off beside the top's build, builds the top to GDS,
signs it off, and runs the project's own checks. Figures are at SS unless
named otherwise.

1. Changes that the run carries
===============================

The run followed the misses of the first routed runs
(2026-12-20-chan-route, 2026-12-20-top-route):

* Flow SDCs (``constraints/*.flow.sdc``). The flow reads the functional SDC
  with ``test_mode`` and ``scan_en`` free and adds ``scan_clk`` with the
  shift-mode port budgets. ``scan_en`` is then buffered by repair, and hold
  is repaired on the shift paths. The partition's crossing exceptions name
  the functional clocks, so that hold into the synchronizers' first stages
  is repaired for ``scan_clk``. Sign-off reads the unchanged func and shift
  SDCs, with their case analysis.
* The top's rows start 0.54 um above the south edge, so that its
  south-most rail is no longer half outside the die without vias.
* Global routing: M2 0.7, M3 0.5, above 0.25, in ``route_layers.tcl``.
* RTL, after the freeze, with the crossing report as the reason:
  ``mgmt_req_ready`` is gated by the decoder's synchronized reset, not the
  raw ``core_rst_n``, which reached the request registers through the
  accept logic (``reset/core_rst_n``: "core_rst_n reaches
  u_mgmt_decoder._3591_.ENA, which is no flip-flop"). The bench passed its
  12 runs in 45.6 s with the change.
* A crossing entry for the partitions' reset pins, and an SRAM view without
  the kit's power tables for sign-off (``make sram-view``).

2. Three attempts
=================

The first attempt, at commit e296903, built the partition to GDS and wrote
its views, then stopped in ``clock_latency.tcl``:

.. code-block:: text

   read_sdc build/flow/d2drx_chan/results/asap7/d2drx_chan/base/6_final.sdc
   Signal 11 received
    3# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)

The routed partition's SDC is the flow's, whose ``scan_clk`` port budgets
refer to a register that the functional case analysis cuts off from
``scan_clk``. The script now loads the database without the stage's SDC and
reads the functional SDC alone (commit 4605a60).

The second attempt, at 4605a60, found the partition's stages up to date,
wrote its views and latency (``core_clk`` 185.7 ps, ``rx_wclk`` 287.3 ps at
SS), and stopped at the top's tree stage:

.. code-block:: text

   Error: cts.tcl, 90 afe0_data[287] already has an input delay with a reference pin,
   which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

``clock_post.tcl`` read the flow's SDC, and ``post_cts.tcl`` read it again
over the ``scan_clk`` budgets with reference pins. ``clock_post.tcl`` now
reads the functional SDC for its balance (commit 2c1f938). The partition's
sign-off of this attempt was stopped too: its slack and electrical checks
passed, and failed only on the three pending rows that no longer had a
miss, which were removed (commit 6a8609a).

The third attempt, at commit 2c1f938, ran whole. The partition's layout is
the one that the first attempt built; no input of its stages changed
between e296903 and 2c1f938.

3. Partition
============

Global routing took 6 minutes (25 before, antenna checks included) with no
overflow:

.. code-block:: text

   M2              106334         75657           71.15%             0 /  0 /  0
   M3              295961        108536           36.67%             0 /  0 /  0
   M4              342664        143424           41.86%             0 /  0 /  0
   M5              328900         22914            6.97%             0 /  0 /  0
   M6              209953         21856           10.41%             0 /  0 /  0

Detailed routing took 64 minutes at 7 threads (97 minutes at 8 threads
before), with 13,625 violations after the first iteration (18,600 before),
then 1,232, 734, 23, 1, 1 and 0.

After the tree, hold repair inserted 2,719 buffers (+2.7% of area) on 2,342
endpoints, most of them on scan inputs and on the paths into the first
synchronizer stages that ``scan_clk`` now times; global routing added 139.
No setup violation was found at either stage.

The sign-off (``--record``) passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 272 s
   PASS  slack        36 of 36 items passed, 273 s
   PASS  ir           2 of 2 items passed, 1112 s
   PASS  mutants      2 of 2 items passed, 1268 s
   SIGNOFF PASS d2drx_chan: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. table:: Partition sign-off figures

   ================================  ============================
   Figure                            Value
   ================================  ============================
   Setup slack, SS                   +51.9 ps (func), +1,445 ps (shift)
   Hold slack, FF                    +5.5 ps (func and shift)
   ``rx_wclk`` mean arrival, SS      287.3 ps
   ``core_clk`` mean arrival, SS     185.7 ps
   Clock skew                        97.8 ps (sign-off's figure)
   Placed cells, logic cells         53,731, 46,631
   Utilization                       61.5%
   Power, TT                         31.2 mW
   Static drop                       0.49% (3.4 mV)
   DRC, router violations            0, 0
   Lines, branches                   99.2%, 98.0%
   Mutants, control mutants          93.3%, 90.0%
   ================================  ============================

The routed partition's trees, from ``make chan-summary
SUMMARY_STAGE=6_final``:

.. code-block:: text

   summary: rx_wclk   slow  registers  7332  latency min  269.3 mean  287.4 max  303.5 ps  spread   34.2 ps
   summary: core_clk  slow  registers  1033  latency min  181.6 mean  185.8 max  191.4 ps  spread    9.8 ps
   summary: scan_clk  slow  registers  8365  latency min  238.5 mean  306.2 max  336.3 ps  spread   97.8 ps

The sign-off's ``clock_skew_ns`` (97.8 ps) is the spread of ``scan_clk``
over both trees in shift mode, where the target of 80 ps a domain does not
apply; each functional domain stays within 35 ps.

4. Top
======

The top was built on the routed partition's views. ``clock_post.tcl``
balanced its branches on the partition's routed latency:

.. code-block:: text

   clock_post: unpadded, top registers 332.1, partition registers 320.8, SRAM pins 259.6 ps
   top registers (mean)                              331.0        0.0
   u_eyescan/u_slice0/u_hist0/u_ram/rclk             258.7      -72.4
   u_chan0 registers (pin + 185.7)                   338.5        7.5

Hold repair after the tree inserted 2,652 buffers and global routing 107.
Setup repair after the tree ended on two endpoints at -2,170.6 ps,
``fa_valid`` and ``fa_link_up``: the flow's SDC bounded ``core_rst_n``, which
gates both, to one core period while ``scan_clk``'s output budget of
3,000 ps applied to the same ports. Sign-off, with its own SDCs, reads
+389.3 ps on that path. The flow SDCs now bound the resets toward
``scan_clk`` to one scan cycle (commit 57c3770, after this run).

Global routing took 6.6 minutes with no overflow, and detailed routing 41
minutes at 7 threads (95 minutes at 4 threads before), with 10,169
violations after the first iteration and 0 after the fourteenth.

The sign-off (``--record``) gave:

.. code-block:: text

   FAIL  slack        37 of 42 items passed, 81 s
           fail setup/func/SS: -0.010984 ns (at least 0), mgmt_req_valid to u_mgmt_decoder/_3708_/ENA; 4 of 13435 endpoints miss
           fail hold/func/SS: -0.028919 ns (at least 0), scan_in[1] to u_chan0/scan_in[1]; 3 of 13427 endpoints miss
           fail hold/func/FF: -0.005688 ns (at least 0), scan_in[12] to u_chan1/scan_in[4]; 11 of 13427 endpoints miss
           fail hold/shift/FF: -0.001538 ns (at least 0), u_eyescan/u_slice1/bin_even[9]$_DFFE_PP_/QN to
                u_eyescan/u_slice1/u_hist0/u_ram/wdata_in[9]; 5 of 8747 endpoints miss
   OPEN  ir           0 of 2 items passed, 954 s
           fail drop/VDD: 8.757 % (at most 2), 61.3 mV at u_chan3 (78.138, 337.773)
           fail drop/VSS: 10.144 % (at most 2), 71 mV at u_chan3 (78.156, 337.389)
   SIGNOFF FAIL d2drx (not signed off): 21 passed; failed: crossings, macros, grid, lvs, slack, electrical, levels; open: ir

Crossings, macros, grid, LVS, electrical and levels failed only on their
pending rows, which no longer had a miss ("nothing fails under the pending
row"): the crossing entry and the RTL change cleared ``reset/core_rst_n``,
the routed views cleared the LEF difference, the core inset joined the
south-most VSS rail, the flow SDC buffered ``scan_en``, and the partition
now signs off. The rows were removed. Setup is +92.0 ps at TT and +149.9 ps
at FF; power is 153.7 mW at TT, of which 124.7 mW are the four partitions
and 16 mW the SRAMs at 2 mW each.

The setup miss runs from ``mgmt_req_valid`` (490 ps port budget) through a
hold buffer that the flow put on the input (``hold11619``, 31 ps) to the
decoder's clock-gate enables, whose setup is 47 ps. The hold misses are the
scan inputs into the partitions' ``scan_in`` pins, in functional mode. Both
are for an ECO stage on the routed top.

The ``ir`` check loads each partition as one node at its centre; the
partition's current enters the top's grid there (section 11 of the D2DRX
Specification). Its figures are kept under a pending row whose reason starts
with ``tool:``. The stand-in of ``make layout-checks``, over the top's own
cells in the same analysis, reads VDD 3.91% at ``core_clk_sram_band1``
(168.4, 143.4 um) and VSS 6.72% at ``clkbuf_leaf_88_clk_regs``
(191.7, 360.2 um), both over the top's 2.0%.

5. Own checks
=============

.. table:: The project's own checks in make signoff

   ===================  ========  =====================================================================
   Check                Result    Figures
   ===================  ========  =====================================================================
   ``scan-shift``       pass      46 passed, 0 failed; 44 chains of both levels shift intact
   ``xsim``             pass      2 passed, 0 failed
   ``flat-timing``      fail      76 passed, 2 failed: setup -22.8 ps at SS (4 endpoints), hold -8.6 ps
                                  at FF (15 endpoints), both in func; shift hold +4.5 ps
   ``layout-checks``    fail      partition passes; top fails the IR share, the IR sum and the
                                  stand-in over its own cells
   ===================  ========  =====================================================================

The run's summary:

.. code-block:: text

   PASS  build_chan
   PASS  build_top
   FAIL  flat_timing (see build/signoff_all/flat_timing.log)
   PASS  flat_timing_case
   FAIL  layout_checks (see build/signoff_all/layout_checks.log)
   PASS  scan_shift
   PASS  signoff_chan
   FAIL  signoff_top (see build/signoff_all/signoff_top.log)
   PASS  sram_view
   PASS  xsim
   signoff: 7 passed, 3 failed

In this run ``layout-checks`` took the top's open ``ir`` check for one that
had not run ("ir check open"); it now reads the figures of an open check,
and on the same report gives 10.14% for the top and 10.63% for the sum
(commit a02c5ab, after the run).

Flat timing applied the partitions' crossing exceptions to each copy (76
passed where the first routed databases gave 72). Its clock figures at SS:
``core_clk`` insertion 337.2 ps from the block pin, skew 74.0 ps through the
hierarchy over 8,691 registers, ``rx_wclk`` insertion 272.8 ps from each
partition pin, skew 34.2 ps (``rx_wclk``) and 9.8 ps (``core_clk``) in each
partition, SRAM offsets -65.2 to -71.4 ps. Hold cells take 2.74% of the
partition's cell area and 5.05% of the top's, none of them behind an SRAM
input (``flow/d2drx/schedule_cost.py``).

6. Time
=======

The partition took 1 hour 40 minutes from synthesis to GDS in the first
attempt. The third attempt took about 2 hours: views and latency 5 minutes,
the top 62 minutes to GDS beside the partition's sign-off (21 minutes), the
top's sign-off 41 minutes, and the own checks about 15 minutes.

7. Timing ECO on the top
========================

``make top-eco`` (``flow/d2drx/eco.tcl``) was then run on the routed top of
this run, in the same build. It reads the routed database with the flow's
SPEF and the functional SDC of sign-off, repairs hold and then setup with
the flow's margins (10 and 5 ps), legalizes, destroys the wires of the nets
of new, resized or moved cells, routes them again incrementally, fills, and
writes the flow variant ``eco`` with its final report and GDS.

The first try stopped in the incremental global route:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

With the capacities of ``route_layers.tcl`` (M2 0.7), the routed wires left
no room; the ECO now keeps the platform's capacities and allows congestion
for the detailed router. The second try:

.. code-block:: text

   worst slack max -8.92
   worst slack min -28.92
   [INFO RSZ-0032] Inserted 20 hold buffers.
   [INFO RSZ-0051] Resized 3 instances: 2 up, 0 up match, 0 down, 1 VT
   eco: 420 cells added, 2248 nets to route again
   [INFO DRT-0199]   Number of violations = 1841.
   [INFO DRT-0199]   Number of violations = 554.
   [INFO DRT-0199]   Number of violations = 531.
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 6.30
   worst slack min 10.02

Detailed routing took 34 minutes at 7 threads. The repair's last line
reports 20 hold buffers, but ``make layout-checks`` on the ECO database
finds 3,177 hold cells against 2,757 before (410 of them ``HB4xp67``), which
agrees with the script's count of 420 added cells. The hold cells take
6.05% of the top's cell area (limit 8%). The script now counts added and
moved cells apart. The last two slack lines are the session's own timing
after the reroute, with no new extraction.

The top's sign-off on the ECO database (``signoff run signoff/d2drx.toml
-D results=build/flow_top/results/asap7/d2drx/eco --record``), with the
pending rows of the slack misses removed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 89 s
   PASS  slack        42 of 42 items passed, 90 s
   OPEN  ir           0 of 2 items passed, 536 s
   PASS  drc          3 of 3 items passed, 1264 s
   PASS  mutants      2 of 2 items passed, 1346 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN d2drx (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +1.2 ps at SS (``mgmt_req_valid`` to ``u_mgmt_decoder/_3708_/ENA``)
and hold +3.5 ps at FF in shift, +8.3 ps at FF and +25.1 ps at SS in func;
29,890 placed cells, 153.7 mW. ``make flat-timing`` on the ECO database,
with the flow's SPEF, passed 77 of 78 targets; it reads -11.0 ps at SS on
the same four ``mgmt_req_valid`` paths, and hold +0.3 ps at FF in func.
The stand-in over the top's own cells reads as before (VDD 3.91%, VSS
6.72%).
