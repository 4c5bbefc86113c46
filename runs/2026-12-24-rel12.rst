..
   ===========================================================================
   2026-12-24-rel12.rst : release 1.2 ECO and sign-off at both levels
   ===========================================================================

###############################################
Release 1.2 ECO and Sign-off
###############################################

Release 1.0 was rebuilt from an empty ``build/`` on a new host from 00:55
UTC on 2026-12-24, at commit b4e925e with the release 1.2 files
uncommitted beside it, which touch no stage of release 1.0 or 1.1. The
steps were run one at a time by make (``chan-abstract``, ``top-final``,
``top-eco`` and ``top-rel11`` at 14 threads, the partition's ECO at 7
threads beside the top's layout), not by ``make signoff``, and the host
was shared throughout, so the times below are not those of a clean run.
The files were committed at 01029c4 as the second ECO run and the release
run read them. The first ECO run, the recorded sign-off and the first
bench on release 1.1 read earlier versions, as sections 2 and 3 give.
The top's ECO of release 1.1, the 1.2 top, its sign-off and the checks
followed at c6e652e on the same host from 07:28 UTC, and the top's files
of a05026c were in place for them (section 5). Figures are at SS unless
named otherwise.

1. Faults and Fix
=================

In LINK_UP, a read of a data lane whose synchronized fill is 0 reads
nothing, and ``ch_data`` keeps the lane's previous word. The lane's
underflow flag is set at the edge of that read, and ``chan_regs``
registered ``ch_error`` from the flag one edge later, so ``stream_out``
registered the held words into ``fa_data`` with ``fa_valid`` high before
``ch_error`` reached it. The fix raises ``ch_error`` from the read itself:
``elastic_buf`` gives ``empty_read`` (armed, read and fill 0), and
``chan_regs`` ORs the 16 data lanes' ``empty_read`` into the next state of
``ch_error``.

The elastic buffer's checks that the read pointer's copy in ``rx_wclk``
moves at most two steps, and that the write pointer's copy in ``core_clk``
changes at most one bit, sampled the copies on every edge. While a word
clock is stopped in its reset, an unarmed lane's read pointer steps on to
the write pointer, and a word clock that has not run yet leaves power-on
values in the write pointer and both copies. The checks now apply only to
armed lanes, which is where the copies are used. This changes no logic.

2. Testbench
============

The three cases of the D2DRX Flow Notes, section 6.1, were run on release
1.1's RTL and on release 1.2's RTL in unoptimized Verilator builds, inside
the runs of the list that hold them. On 1.1 each run fails at its case:

.. code-block:: text

   eot,seed=10      BENCH FAIL flit 6192 channel 2 lane 0: 3c28, expected 812c,
                    the word of the flit before (16 errors)
   retrain,seed=7   %Error: elastic_buf.sv:293: Assertion failed in
                    d2drx_tb.dut.u_chan0.u_count_buf: elastic_buf: synchronized
                    read pointer moves more than two steps
   resets,seed=2    %Error: elastic_buf.sv:293: Assertion failed in
                    d2drx_tb.dut.u_chan1.lane[0].u_buf: elastic_buf: synchronized
                    read pointer moves more than two steps

On 1.2 the three runs end in BENCH PASS. In ``eot`` channel 2 drifted
1,660 ps before the link fell, after 8,386 flits, and ERROR named channel
2 alone. Each case alone (``+test=underflow_drift +seed=13``,
``wclk_stop +seed=14``, ``wclk_late +seed=15``) also failed on 1.1 and
passed on 1.2 in the build of ``scripts/run_bench.sh``.

``make rel12-bench`` (the sign-off command's bench on the patched copy)
passed 17 of 17 items, with the twelve runs taking 68 s on the shared host.
``make rel12-bench-1v1`` then ran the same bench on release 1.1's RTL, and
``eot`` and ``retrain`` failed as above, but ``resets`` passed. The sign-off
command builds the bench with ``--x-initial unique`` and starts it from
zeros. Its build of the 1.1 RTL gave

.. code-block:: text

   +test=wclk_late +seed=15                            BENCH PASS
   +test=wclk_late +seed=15 +verilator+rand+reset+2    %Error: elastic_buf.sv:304: Assertion
                                                       failed in d2drx_tb.dut.u_chan2.lane[0].u_buf
   +test=resets +seed=2 +verilator+rand+reset+2        %Error: ... d2drx_tb.dut.u_chan1.lane[1].u_buf:
                                                       synchronized write pointer changes more
                                                       than one bit

and its build of the 1.2 RTL passed ``resets`` from the random start. The
unoptimized build of ``scripts/run_bench.sh``'s sources failed ``resets`` on
1.1 from zeros, ones and random values alike. A reading of the two
builds' sources, not confirmed by a run, points at the flip-flop models
that ``scripts/run_bench.sh`` writes. They keep QN as the stored bit, and
the reset flip-flop of ``reset_sync`` acts only at a falling edge of its
reset. A reset held low from time 0 has no such edge, so its first stage
is never cleared, the late word clock's reset releases one edge early,
and the read pointer's copy in ``rx_wclk`` still holds its power-on code
when the check at line 293 first looks. In the sign-off command's build
from zeros every pointer starts at its reset value, so the write pointer
cannot jump when its clock starts, and only a power-on value other than
the reset value shows the fault. ``make rel12-src`` now gives ``resets`` the random
start (``eco/rel12/random_start``), and ``make rel12-bench-1v1`` was run
again (section 4).

3. Partition ECO
================

The first run of ``flow/d2drx_chan/rel12.tcl`` placed its 24 cells where
they could abut existing cells and kept the clock tree's double-spacing
rule. Its route reported 1,079 violations after the first iteration and
1,365, 1,194 and about 1,190 in the next ones, at clock pins beside the
rails, and stopped 1 h 40 min in with

.. code-block:: text

   [ERROR DRT-1231] Pin lane\[7\].u_buf/storage\[6\].word\[12\]$_DFFE_PP_/SE does not have access point

The script now places each cell two sites clear of every other cell, and
takes the rule off the 455 clock nets for the route and puts it back
afterwards (D2DRX Flow Notes, section 6.2). The second run placed the same
24 cells within a few sites of the first run's places, routed 109 changed
nets, and its route reported 184, 9 and 0 violations and took 19 min 41 s.
Its own extraction gave

.. code-block:: text

   rel12: 24 cells added
   rel12: 109 nets to route
   rel12: rule taken off 455 nets for the route
   [INFO DRT-0199]   Number of violations = 0.
   rel12: after the change, u_regs/ch_error$_SDFF_PN0_/D
            372.47   slack (MET)          setup at the D pin, 480.93 before
             20.67   slack (MET)          hold at the D pin, 78.71 before

``make chan-rel12-abstract`` wrote an abstract equal to release 1.0's. The
clock latency file moved from 185.4 to 189.0 ps on ``core_clk`` and from
287.6 to 287.8 ps on ``rx_wclk`` at SS (113.1 to 114.7 and 174.9 to 175.0
ps at FF). A comparison of the two databases found the wires and rules of
all 1,425 clock nets unchanged. The two SPEF files show the cause. The
net ``cclk``, the output of the core clock's mode mux ahead of every
core_clk branch, rose from 3.94 to 4.88 fF. Its new wire neighbour ``rel12_lane_empty``,
the OR of the 16 lanes' empty flags, adds 1.57 fF of coupling, and the
capacitance to ground and to other nets falls by 0.63 fF, since the new
wire shields them. No other net of the core clock's tree changed by
more than 0.1 fF, and timing counts coupling as capacitance to ground, so
the mux's slower edge reaches every core_clk register. The shift was not
split into the mux's delay and its slew's effect on the buffers after it.

``signoff run signoff/d2drx_chan_rel12.toml -j 7 --record`` ended in
SIGNOFF FAIL with 27 checks passed and one failed, the goal that the
configuration then set for the nets routed again:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
         fail nets_rerouted: 549 (at most 300)

The goal of 300 was taken from the changed nets alone. The router also
routed again the nets that it found beside them, and 549 are 1.0% of the
partition's 52,612 signal nets. The goal is now under 1.5% of them (750),
the rule of the release 1.1 top, and the run with ``--release`` follows.
The record run wrote the partition's 17 rows ``d2drx_chan-rel12`` to
``runs/signoff.csv``.

The partition's figures against release 1.0's recorded ones are given in
the next table.

.. table:: Partition, release 1.0 and 1.2

   ========================  ===========  ===========
   Figure                    1.0          1.2
   ========================  ===========  ===========
   Setup slack, SS           +53.4 ps     +53.2 ps
   Hold slack, FF            +5.47 ps     +5.49 ps
   Cell area                 7,596.2 um2  7,598.8 um2
   Wire length               213,793 um   214,228 um
   Power, TT, workload       31.160 mW    31.163 mW
   Cells added, moved        n/a          24, 0
   Nets routed again         n/a          549
   Coverage, lines/branches  99.2/98.0%   99.2/98.1%
   Mutants, all/control      93.3/90.0%   93.3/90.0%
   IR drop                   0.49%        0.49%
   ========================  ===========  ===========

Equivalence of the ECO's netlist with the synthesis of the 1.2 RTL, the
frozen comparison (ports, pins, pin order, outline and clock tree, 0
changes), routing, LVS and DRC, timing in every mode and corner, and
gatesim (24 items, every run of the 1.2 bench on the synthesis and on the
final netlist) passed. The synthesis of the 1.2 RTL for ``files.synth``
has 50,662 cells against release 1.0's 49,696. It serves only the proof.

4. Release Run and the Bench on Release 1.1
===========================================

With the goal at 750 and ``resets`` from a random start, ``signoff run
signoff/d2drx_chan_rel12.toml -j 7 --release`` gave

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv        5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS d2drx_chan-rel12: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

with the same figures as the recorded run (setup +53.2 ps, hold +5.5 ps at
FF, 549 nets routed again) and the twelve bench runs taking 65.4 s.

``make rel12-bench-1v1`` then passed, with the three runs that hold the
cases failing on release 1.1's RTL and the other nine passing:

.. code-block:: text

   fail  run/test=eot,seed=10                 BENCH FAIL flit 6192 channel 2 lane 0: 3c28, expected 812c,
                                              the word of the flit before (16 errors)
   fail  run/test=resets,seed=2,verilator+rand+reset+2 %Error: elastic_buf.sv:304: Assertion failed in
                                              d2drx_tb.dut.u_chan1.lane[1].u_buf
   fail  run/test=retrain,seed=7              %Error: elastic_buf.sv:293: Assertion failed in
                                              d2drx_tb.dut.u_chan0.u_count_buf
   PASS: the 3 runs of release 1.2 fail on release 1.1's RTL, the rest pass

``make chan-rel12-case`` stopped the ECO script with FLW-0970 on a copy of
the partition whose lane 9 ``fill[2]`` register was renamed, and wrote no
database. ``make layout-checks`` at the partition level on the 1.2
database passed, with 57.0% utilization at floorplan, 61.1% routed, 20.8%
SLVT cells, 2.74% hold-cell area and 0.49% IR drop.

5. Top and Checks
=================

Release 1.1's ECO on the top (``make top-rel11``) was run again from 07:28
UTC at 14 threads, since the first try had been stopped in its route. Its
route reported 567, 493, 493 and 0 violations, and the step took 45 min.
``make top-rel12`` then took 4 min and wrote a ``6_final.odb`` equal
to release 1.1's byte for byte and a GDS with the 1.2 partition. The
synthesis of the patched top (``make top-rel12-synth``) gave 20,753 cells,
as release 1.1's.

The first ``signoff run signoff/d2drx_rel12.toml -j 14 --record`` stopped
its ``frozen`` check, whose start was release 1.1's database:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 134 s
           error run: frozen.start is the final layout itself

The run was stopped. The configuration now compares the top with release
1.0's routed top, from which the 1.1 ECO started, with the goals of the
1.1 top, and ``make top-rel12`` fails unless its database equals release
1.1's (``cmp`` of release 1.0's database against it fails, as it must).
This is commit a05026c. The second run gave

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 236 s
   PASS  slack        42 of 42 items passed, 187 s
   PASS  bench        20 of 20 items passed, 498 s
           note: the runs took 59 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 844 s
   PASS  mutants      2 of 2 items passed, 2156 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS d2drx-rel12: 30 passed; not applicable: antenna, rebuilt, faults, record

in 48 min, and wrote the top's 17 rows ``d2drx-rel12`` to
``runs/signoff.csv``. The run with ``--release`` followed at 7 threads
beside the checks and gave ``SIGNOFF PASS d2drx-rel12: 31 passed`` in
1 h 18 min, with its record check equal to the rows just written. The top's figures against release 1.1's recorded ones
are given in the next table.

.. table:: Top, release 1.1 and 1.2

   ==========================  ===========  ===========
   Figure                      1.1          1.2
   ==========================  ===========  ===========
   Setup slack, SS             +9.0 ps      +9.0 ps
   Hold slack, FF              +8.3 ps      +8.5 ps
   Power, TT, workload         154.083 mW   154.094 mW
   Flat setup, SS              +9.0 ps      +9.0 ps
   Flat hold, FF, func         +3.8 ps      +3.8 ps
   Flat hold, FF, shift        +5.1 ps      +4.6 ps
   core_clk skew, flat, SS     69.4 ps      69.4 ps
   Partition registers, SS     +7.7 to      +11.2 to
                               +13.5 ps     +17.1 ps
   Coverage, lines/branches    98.2/96.3%   98.2/96.5%
   Mutants, all/control        90.0/85.0%   90.0/85.0%
   ==========================  ===========  ===========

The worst hold at FF, in both modes, is a path of the eye scan inside the
top. The partitions' later core_clk (section 3) shows in the scheduled
offset of their registers and in flat shift hold, and left every target
met. With the 1.2 variant and partition, ``make flat-timing`` met 78 of 78
targets, ``make layout-checks`` passed at both levels, ``make views``
passed 60 checks (with the partition's release run as its sign-off
record), ``make schedule`` 40, ``make scan-shift`` 46 (8,121 and 37,081
scan flops on traced chains) and ``make xsim`` both levels. The cases of
flat timing, the views, the schedule and both ECO scripts ran after them.

6. Surviving Mutants
====================

The mutant checks passed at both levels, at the same scores as before the
release, but each left mutants alive:

.. code-block:: text

   d2drx   20 all      elastic_buf.sv:263  u_chan0.lane[0].u_buf.rd_rst_n stuck at 0, logic of lane[10] underflow
   d2drx   26 all      sync2.sv:23         status synchronizer clock inverted at a write-pointer stage 2
   d2drx   27 all      elastic_buf.sv:262  u_chan0.lane[13].u_buf.underflow stuck at 0
   d2drx   93 control  elastic_buf.sv:94   u_chan2.lane[6].u_buf.wr_arm_last inverted
   d2drx   99 control  eyescan_slice.sv:469  'state == RESULT' inverted, u_slice0 result_fields
   d2drx  105 control  chan_regs.sv:77     'accept & ch_reg_we' stuck at 0, u_chan3 target
   chan    16 all      elastic_buf.sv:58   Gray decode term inverted, u_count_buf rd_index_sync
   chan    26 all      elastic_buf.sv:76   bit 5 of the pointer difference stuck at 0, u_count_buf wr_overflow
   chan    96 control  chan_regs.sv:77     'accept & ch_reg_we' inverted, gain_reg
   chan   108 control  chan_regs.sv:223    take inverted, kp

Three of the top's (20, 26 and 27) are the kinds that the D2DRX
Specification, section 16, gives as unobservable at the ports: a
half-cycle change of one synchronizer stage, and the underflow flag of a
single data lane. No better test was written for the other seven in this
release, and they stay open.

7. Not Run
==========

``make signoff`` was not run in one piece for release 1.2, and its time
is not known. ``make rel12-bench`` was not run again after ``resets`` got
its random start; the release runs' bench and gatesim ran the final list.
The flip-flop models of ``scripts/run_bench.sh`` (section 2) were not
changed or run to confirm the reading.
