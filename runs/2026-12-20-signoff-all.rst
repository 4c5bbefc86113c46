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
