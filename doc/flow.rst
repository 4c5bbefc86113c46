..
   ===========================================================================
   flow.rst : D2DRX implementation flow notes
   ===========================================================================

####################
D2DRX Flow Notes
####################

1. Sequence
===========

``make signoff`` builds both levels of release 1.0 from the committed
files, makes the release 1.1 ECO on the top (section 5), and then signs off
the partition and the release 1.1 top. Its steps are given in the next
table, in the order in which they start. ``THREADS`` sets the thread count
of every layout step and sign-off run, and ``CHAN_THREADS`` that of the
partition's layout (the same by default). ``make signoff TOP_RELEASE=1.0``
leaves out the steps of release 1.1 and signs off release 1.0's top with
``signoff/d2drx.toml``, as before.

.. table:: Steps of make signoff

   ================  =======================================  ==================================================
   Step              Command                                  Runs beside
   ================  =======================================  ==================================================
   build_chan        ``make chan-abstract``                   nothing
   signoff_chan      ``signoff run ... --record``             build_top, top_eco
   release_chan      ``signoff run ... --release``            build_top, top_eco, after signoff_chan
   rel11_src         ``make rel11-src``                       the partition's sign-off runs
   rel11_synth       ``make top-rel11-synth``                 build_top
   build_top         ``make top-final``                       the partition's sign-off runs
   top_eco           ``make top-eco``                         the partition's sign-off runs
   top_rel11         ``make top-rel11``                       the partition's sign-off runs
   sram_view         ``make sram-view``                       nothing
   signoff_top       ``signoff run ... --record``             scan_shift, xsim
   release_top       ``signoff run ... --release``            the checks, after signoff_top
   scan_shift, xsim  ``make scan-shift``, ``make xsim``       the top's sign-off runs
   flat_timing       ``make flat-timing``                     layout_checks, views, schedule, release_top
   layout_checks     ``make layout-checks``                   the other checks
   views, schedule   ``make views``, ``make schedule``        the other checks
   cases             flat timing, views, schedule, ECO cases  each other
   ================  =======================================  ==================================================

With ``RELEASE=1`` the top's release run follows its recorded run and uses
half of ``THREADS``, beside the checks. Its record check then compares with
the ``runs/signoff.csv`` that the recorded run has just written: release
1.1's top has no committed row before its first recorded run, and a
release run beside the recorded one would find none.
Each step writes its log, exit code and times under
``build/signoff_all/``.

A run that was stopped is continued by running ``make signoff`` again at the
same commit on the same ``build/``. Make skips the layout stages whose
results are newer than their inputs, and a stage that was interrupted is
run again from its start. The sign-off runs and the checks are always
repeated. The logs of the stopped part are moved to
``build/signoff_all.<time>/``.

2. Top ECO
==========

``flow/d2drx/eco.tcl`` works on the routed top. It repairs slew and
capacitance, then hold and setup with the flow's margins of 10 ps, places
the new and resized cells, routes every signal net again on its guides,
and fills. It depends on no instance name, net name or figure of an
earlier run.

The SDC starts the budgets of the ``core_clk`` ports at the register
nearest the mean arrival. At the top the partitions are macros, and their
registers are left out of that mean. Flat timing counts them, and they lie
later in the tree, so it starts the input paths later. The ECO therefore
rebuilds the flat mean at each corner from the top's registers, each
partition's ``core_clk`` pin arrival, the partition's own mean latency and
its register count (both from the partition's latency file), and raises
the maximum input delay of the flit and management inputs by the distance
from the flat mean to the reference register, at the corner where it is
larger. Setup repair then works on the slack that flat timing reads. The
output budgets are left as they are, because flat timing gives them more
setup slack, and their hold slack in flat timing is judged by the flat
timing check. The ECO stops with an error when the latency file has no
register count or a partition pin has no clock arrival.

On the routed top of run record 2026-12-21-signoff-trim, the rebuilt mean
read 344.4 ps at SS, against 342.2 ps measured by flat timing after that
run's ECO, and the budgets rose by 11.2 ps, against the 8.2 ps by which
flat timing read ``mgmt_req_last`` later than the top's sign-off. The
rebuilt mean is therefore about 2 ps late, which errs on the safe side for
setup.

On the routed top of run record 2026-12-22-signoff-clean, built from an
empty ``build/`` with the partition at 14 threads, the same rule read a flat
mean of 321.0 ps at SS and 189.5 ps at FF over 8,743 registers, against a
reference register at 315.6 ps and 181.6 ps, and raised the budgets by
7.9 ps. The repair found 571 hold endpoints (816 on the first database),
repaired 18 setup endpoints (20 on the first), added 484 cells and resized
or moved 1,337. Flat timing after that run's ECO met all 78 of its targets,
with +9.1 ps of setup at SS. With a latency file that lacks the register
count, the stage stopped before any repair:

.. code-block:: text

   [ERROR FLW-0943] ...lat_without_count.tcl has no chan_registers(core_clk,slow)

The route of the touched nets alone was tried on the same database. The
repair added 646 cells and moved or resized 1,548, and 9,750 nets were
cleared, of which 6,142 only because one of their pins had lost its access
point in the legalization. The detailed route stopped in its second
iteration with the same error as before:

.. code-block:: text

   [ERROR DRT-1231] Pin u_eyescan/u_slice1/result_fields\[3\]\[10\]$_DFFE_PP_/SI does not have access point

Its first two iterations took 8 h 13 min of processor time, against 8 h
02 min for those of the full route in the top's own route stage, so the
incremental route would not have shortened the stage. The cause of the
missing access point was not found, and the ECO keeps the full route.

3. Repeatability
================

Two builds of the partition at one commit and 7 threads were compared stage
by stage: the one of run record 2026-12-21-signoff-rerun and a new one at
commit 9a96af7, whose partition inputs are the same. Each database was
compared by a sorted dump of every instance (master, location, orientation,
status) and every net (pins, wires, guides), by a dump in database order,
and by its log with run times removed. The results are given in the next
table.

.. table:: Two partition builds at 7 threads

   ====================  ===========================  =================================
   Stage                 Content and log figures      Database order and bytes
   ====================  ===========================  =================================
   Synthesis             same                         same
   Floorplan             same                         109 instance and 109 net ids differ
   Placement             same                         differ
   Clock tree            same                         differ
   Global route          same (guides byte for byte)  differ
   Detailed route        differ                       not compared
   ====================  ===========================  =================================

The detailed route is the first stage whose result differs. Its second
track-assignment pass already gives other counts (19,980 and 34,434 vertical
and horizontal wires in the first build, 19,946 and 34,559 in the second),
and its first iteration other violations. Run twice on the same global-route
database at 7 threads, it gave the same figures at every point up to 60% of
its first iteration, for each of the two databases. It differs only because
its input differs in the order of the database's objects.

The order came from the floorplan hook that frees the scan inputs
(``flow/common/scan_insert.tcl``), which removed 109 tie cells in the order
of their sorted handles, that is, by memory address. Address randomization
changes that order on every run, and the freed ids are taken later by the
edge cells of the tap-cell step and by clock-tree nets. The hook now removes
them in netlist order. With that change, two runs of the floorplan stages
gave byte-identical databases. The rest of the flow was not run twice with
the change, so it is not shown that the whole layout now repeats.

Synthesis repeats byte for byte. A run at another thread count gives
another layout. The later stages are judged by whether they close on a
layout that differs a little from the recorded one, not by equal figures.
The sign-off's record check allows 2% of each main figure (2% of the
period for a slack), and the top's ECO selects nothing by name.

The release run of run record 2026-12-22-signoff-clean set the partition's
layout at 14 threads, so its partition differs from those at 7 threads. Its
figures stayed within the record check of the committed ones: setup
+53.4 ps against +52.9 ps, hold +5.5 ps against +5.1 ps, wire 213,793 um
against 213,812 um.

4. Step Times
=============

The next table gives the wall time of each step of ``make signoff`` from an
empty ``build/``, before the changes of sections 1 to 3 (``make signoff
THREADS=14 CHAN_THREADS=7 RELEASE=1`` at commit 9a96af7, stopped in the
ECO, on a host faster than the slower one) and after them (run record
2026-12-22-signoff-clean, ``THREADS=14`` for both levels, on this
machine). The figures of the first are those recorded when it ran, and its
host may differ from this machine. The step times of the slower host
of run record 2026-12-21-signoff-trim are given beside them; that run
reused its layouts, so its layout figures come from the earlier runs on
that host.

.. table:: Wall time of make signoff by step

   ==============================  ===============  ===============  ================  ==================
   Step                            Slower host      9a96af7          ac151a5           cb63181 (1.1)
   ==============================  ===============  ===============  ================  ==================
   Partition layout and views      3 h 15 min (7)   85 min (7)       47 min (14)       1 h 26 min (14)
   Partition sign-off and release  45 min           12 min, beside   19 min, beside    19 + 19 min, beside
   Top layout                      2 h 10 min       51 min           41 min            1 h 25 min
   Top ECO                         up to 110 min    28 min, failed   24 min            51 min
   Release 1.1 ECO                 none             none             none              48 min
   Top sign-off                    55 min           not reached      29 min            45 min
   Top release run and checks      57 min, after    not reached      30 min, beside    1 h 16 min, after
   Checks after the sign-off       in the above     not reached      9 min             in the above
   Whole run                       about 8 h 30     2 h 53, stopped  2 h 30 min        6 h 34 min
   ==============================  ===============  ===============  ================  ==================

The last column is release 1.1's clean run (run record
2026-12-23-rel11-clean) on the host of the release 1.1 runs, where the
partition's layout takes 1.8 times as long as on the host of ac151a5. The
top's release run there follows its recorded run (section 1).
The run is shorter mainly because the partition's layout now uses every
thread, and because the top's release run and the checks that need no
sign-off run beside its sign-off. The ECO still routes every signal net
again (section 2). The run was not repeated on the slower host.

5. Release 1.1 ECO
==================

Release 1.1 changes two reset values of the management registers, given in
the next table (D2DRX Interface Reference, section 7.2). It is made as a
functional ECO on release 1.0's routed top, so the checkout's ``rtl/``,
``tb/`` and ``model/`` stay those of release 1.0 and ``make`` still
rebuilds release 1.0's database from them.

.. table:: Registers changed by release 1.1

   =================  ===============  ===============
   Register           Release 1.0      Release 1.1
   =================  ===============  ===============
   ID (0x0000)        32'hD2D0_0100    32'hD2D0_0101
   MARGIN (0x0005)    8 phases         10 phases
   =================  ===============  ===============

5.1 Patched Sources
-------------------

``make rel11-src`` copies the RTL, testbench, model, SRAM model, model
tests, four-state bench, specification and ``design.json`` to
``build/rel11/src``, applies the patches in ``eco/`` with no fuzz, writes
the test vectors from the patched model and points the copy's
``design.json`` at the copy. A patch that no longer fits stops the copy.
``eco/rtl.patch`` changes ``BLOCK_ID`` in ``d2drx_pkg.sv`` and the reset
value of ``margin`` in ``mgmt_decoder.sv``. The testbench patch moves the
expected reset values and the retire rule to 10 phases, and adds the run
``revision``. That run reads ID and MARGIN after reset and then trains with
the faults of the run ``stuck`` and two more eyes, one whose widest run is
9 phases (channel 3, wire 6, retired by release 1.1 and kept by release 1.0)
and one of exactly 10 phases (channel 0, wire 13, kept by both). It takes
the place of ``stuck`` in the list of runs, because the sign-off command
allows twelve, and it contains every check of ``stuck``.

5.2 ECO Script
--------------

``make top-rel11`` runs ``flow/d2drx/rel11.tcl`` on release 1.0's final
top (``6_final.odb`` of the variant ``eco``), writes ``6_1_fill.odb`` with
its SDC under the variant ``rel11``, and takes that variant through the
flow's final report and GDS. The script finds every object that it changes
from the RTL's register names, which synthesis keeps. A register is the one
sequential instance whose name is the RTL name with the suffix that
synthesis adds, and it must have a connected D pin and exactly one
connected output, QN. The registers used are given in the next table. Any
other count stops the script with an error (FLW-0960 to FLW-0963), as does a
database that already holds the ECO (FLW-0964) or an address register
beyond bit 16 (FLW-0965).

.. table:: Registers found by the ECO script

   ==================================  ==========================================================
   Register                            Use
   ==================================  ==========================================================
   ``u_mgmt_decoder/local_rdata[0]``   bit 0 of the read word, whose D pin takes the new ID bit
   ``u_mgmt_decoder/margin[1]``        bit 1 of MARGIN, whose reset value becomes 1
   ``u_mgmt_decoder/address[0..16]``   request address, whose QN outputs decode address 0
   ``u_core_rst_sync/stage2``          core reset synchronizer, whose QN is ``rst_n``
   ==================================  ==========================================================

``local_rdata`` loads ``local_word`` on every edge, and bit 0 of
``local_word`` is 0 for ID in release 1.0. The new bit is therefore the old
D input ORed with a decode of address 0, which is the AND of the 17 address
QN outputs, built from three AND5, one AND2 and one AND4 cell. ``margin``
is reset synchronously, and bit 1 of its next state is 0 while ``rst_n`` is
low. ORing the inverted ``rst_n`` into its D input sets the bit in reset and
leaves it unchanged otherwise. The inverter takes the nearest net of the
``rst_n`` buffer tree that has the polarity of ``rst_n``, traced from
``stage2`` through buffers and inverters. The new cells take the threshold
flavour of the registers that they feed.

No cell of the start database moves. Each new cell is placed in the
nearest run of free sites to the centre of the pins that it connects, where
a site holding only filler or decap cells counts as free, and those fillers
are removed. The script then checks the placement, clears the wires of the
nets that it changed, closes the incremental global route, and runs the
detailed route stage's own ``detailed_route`` on the whole block. The
router keeps the wires of the other nets and routes again only the nets
without wires and those at a violation. A driver left without
loads would be removed, but the change leaves none, because every changed
net keeps its loads through the new gate. The gaps are filled again and
the database is written.

The script reports the setup and hold paths to both D pins before the
change, from the start's SPEF, and after it, from its own extraction.
Timing repair follows only where these paths or sign-off miss.

The checks of the patched sources are given in the next table. Each ran
on this host on the copy made by ``make rel11-src``.

.. table:: Checks of the release 1.1 sources

   ==================================================================================  ==============================================
   Command                                                                             Result
   ==================================================================================  ==============================================
   ``make rel11-model``                                                                162 tests pass
   ``signoff run signoff/d2drx_rel11.toml --only lock,design,bench,mutants,coverage``  bench 20 of 20 items; coverage 98.2% of lines,
                                                                                       96.3% of branches; mutants 90% (27 of 30), 85%
                                                                                       in control (17 of 20)
   ``make rel11-bench-1v0``                                                            run ``revision`` fails on release 1.0's RTL
   ``make xsim`` with the 1.1 design and four-state bench                              both levels pass
   ``make xsim-case`` with the same                                                    the loop without its reset is rejected
   ==================================================================================  ==============================================

On release 1.0's RTL the run ``revision`` reports the four differences
below, and the runs ``mgmt``, ``resets`` and ``scan_clock``, which read ID or
MARGIN after a reset, fail as well. The other eight runs pass.

.. code-block:: text

   ERROR 20000004: ID d2d00100 after reset, expected D2D00101
   ERROR 27111115: MARGIN 00000008 after reset, expected 0000000A
   ERROR 84227111115: RETIRE[3] 00000000 after training to state 8, expected 00040
   ERROR 84234222225: RETIRE[3] 00000 in MAP_WAIT, expected 00040

The sign-off configuration of release 1.1, ``signoff/d2drx_rel11.toml``,
includes the same locked limits and the settings that both tops share
(``signoff/d2drx.common.toml``). Its design is the patched copy, its
``files.synth`` the synthesis of the patched RTL (``make
top-rel11-synth``), so that equivalence proves the ECO's netlist against
the 1.1 RTL, and its ``[frozen]`` table keeps the ports, pins, pin order,
outline and clock tree of release 1.0's routed top. Its goals are no cell
moved, at most 50 cells added and 50 removed, and at most 500 nets routed
again, under 1.5% of the top's 36,043 signal nets. The lock check finds
no locked limits file of the name ``d2drx-rel11``, so it only compares the
locked files, and the configuration includes ``signoff/d2drx.limits.toml``
by name.

5.3 First Run
-------------

The first run on a rebuilt release 1.0 top is run record
2026-12-23-rel11-eco. The script found its registers, added 8 cells and
moved none, and both changed registers kept over 220 ps of setup and
30 ps of hold slack, so no timing repair was added. DRT-1231 did not come
back, because no cell moved and no pin lost its access point. The router
kept the untouched wires, but its first three iterations reported about
500 spacing violations on M1 and M2 between untouched signal wires and the
supply rails, which the fourth cleared. The four iterations took as long
as the full route of release 1.0's ECO. Section 5.4 gives the cause of the
reports.

That run extracted parasitics before it wrote the database, which drops
the wires' patches, so its top failed sign-off's minimum-area,
corner-spacing and via-enclosure rules and a GDS comparison, and every net
that had a patch counted as routed again (23,291 against the goal of 500). The script now writes the
database first, and ran again in section 5.4. Equivalence with the patched
RTL, the frozen comparison, timing in every mode and corner, and gatesim
passed in that sign-off run.

5.4 Second Run and the Router's Reports
---------------------------------------

The script with the database written first ran again on the same rebuilt
top with ``make top-rel11 TOP_CORES=4`` at commit 3cdfe98 (run record
2026-12-23-rel11-signoff, section 2). The router reported the same counts
as in the first run, 567, 493, 493 and 0, and
``signoff run signoff/d2drx_rel11.toml --only frozen,goals,routing,lvs``
passed routing (6 items), lvs (7) and frozen (5), with 8 cells added, none
removed, resized or moved, and 277 nets routed again against the goal of
500. The goals check itself stopped, as it does in any run with
``--only``, because the bench and size figures were not measured. The
whole sign-off of that top then passed, with ``--record`` and with
``--release`` (section 4 of the same record).

The spacing reports come from the clock tree's non-default rule. The
second iteration's report names 196 nets besides the supplies, and 182 of
them are clock nets that carry the tree builder's rule of double spacing
(36 nm on M1 to M3): 82 are driven by an ``ICGx1`` clock gate and 95 by a
``BUFx12``, and each report lies at the gate's ``GCLK`` pin or the
buffer's ``A`` pin beside a rail. The top has 193 nets with such a rule.
``make top-rel11-ndr-probe`` (``flow/d2drx/rel11_ndr_probe.tcl``) reads
release 1.0's routed top, changes no cell, takes the rule off every net
and runs one iteration of the same route: it reported no violation, where
the same iteration with the rules kept reported 567. The router therefore
leaves these pin connections in its final route of release 1.0 and reports
them against the rule when it reads them again. Sign-off holds nets with a
non-default rule to the LEF's spacing and passes them. The release 1.1
script keeps the rules, so its route clears the reports by routing those
nets again, which is most of the 277 nets and of the route's time. The
release 1.1 script was left as it is. The release 1.2 script takes the rule
off during its route and puts it back afterwards (section 6.2).

6. Release 1.2 ECO
==================

Release 1.2 changes the partition alone. A read of an empty data lane now
raises ``ch_error`` at the edge of the read, so that the output stage never
marks the held word valid (D2DRX Interface Reference, section 3.1), and the
elastic buffer's checks of the synchronized pointers, which exist only in
simulation, apply to armed lanes only. It is made as a functional ECO on
release 1.0's routed partition. The top is release 1.1's routed top with
the 1.2 partition's views and GDS, and its ID stays 32'hD2D0_0101, because
a new ID would need an ECO of the top as well. ``rtl/``, ``tb/`` and
``model/`` stay those of release 1.0, and the patches and scripts of
release 1.1 stay as they are.

6.1 Patched Sources
-------------------

``make rel12-src`` makes the release 1.1 copy (section 5.1) under
``build/rel12/src``, applies the patches in ``eco/rel12/`` with no fuzz,
writes the vectors again and points both design descriptions
(``design.json`` and ``designs/d2drx_chan.json``) at the copy.
``eco/rel12/rtl.patch`` gives ``elastic_buf`` the output ``empty_read``,
which is high in a cycle in which the lane is armed and read with a fill
of 0, and ORs the 16 data lanes' ``empty_read`` into the next state of
``ch_error`` in ``chan_regs``. The underflow flag and STATUS are unchanged.
The check that the read pointer's copy in ``rx_wclk`` moves at most two
steps, and that it is a folded Gray code, now applies only while
``wr_arm`` is set, and the check that the write pointer's copy in
``core_clk`` changes at most one bit only while ``rd_arm`` is set. These
are the conditions under which the copies are used.

The testbench patch adds the three cases given in the next table. The
sign-off command admits twelve bench runs, so each case runs inside a run
of the list, and each can also be run alone by its name.

.. table:: Bench cases of release 1.2

   ===================  ====================  ======================================================
   Case                 Runs inside           Stimulus and check
   ===================  ====================  ======================================================
   ``underflow_drift``  end of ``eot``        link up at TARGET 1, then one channel's word clock and
                                              data drift later by 1 ps every 1 to 6 edges until the
                                              link falls; every valid beat is compared with the
                                              partner's flit, and ERROR must name that channel alone
   ``wclk_stop``        end of ``retrain``    ``rx_wrstN_n`` asserted in LINK_UP, the word clock
                                              stopped low 1 to 3 core cycles later for 50 to 280
                                              cycles, restarted, and the reset released 20 cycles
                                              later; the flags must stay low, training must run
                                              again and 300 flits must be correct
   ``wclk_late``        start of ``resets``   one word clock held low from power-on, the other
                                              resets and ``core_rst_n`` released and TRAIN written,
                                              the clock started 200 to 500 cycles later and its
                                              reset released 20 cycles after that; the link must
                                              come up with 300 correct flits
   ===================  ====================  ======================================================

The run ``resets`` starts from random power-on values
(``+verilator+rand+reset+2``, added by ``make rel12-src``). From the
sign-off command's start of zeros, release 1.1's RTL passes the late
start, and from random values its checks fail at the clock's first edges
(run record 2026-12-24-rel12, section 2). ``make rel12-bench-1v1`` runs
the 1.2 bench on release 1.1's RTL and passes only if the three runs fail
and the other nine pass.

The clock source gives the link model a word clock of its own, so that a
stopped ``rx_wclkN`` loses the partner's words instead of delaying them,
as a forwarded clock that stops at the receiver would.

6.2 ECO Script
--------------

``make chan-rel12`` runs ``flow/d2drx_chan/rel12.tcl`` on release 1.0's
final partition (``6_final.odb`` of the variant ``base``), writes
``6_1_fill.odb`` with its SDC under the variant ``rel12``, and takes that
variant through the flow's final report and GDS. ``make
chan-rel12-abstract`` then writes its abstract and its three timing views,
one corner a session, and the clock latency file, as for release 1.0, and
stops unless the abstract equals release 1.0's. The script finds its
objects from the RTL's names, as the release 1.1 script does, and stops
with an error (FLW-0970 to FLW-0979) on any other count. They are given in
the next table.

.. table:: Objects found by the partition's ECO script

   =====================================  ======================================================
   Object                                 Use
   =====================================  ======================================================
   ``u_regs/ch_error``                    register whose D pin takes the new term
   ``u_regs/ctrl[3]``                     CTRL.DESKEW (``rd_arm`` of the data lanes), by its QN
   ``lane[0..15].u_buf/fill[0..4]``       fill registers, whose QN outputs are all high at fill 0
   ``ch_rd_en`` and ``ch_rd_go``          ports, through the output net of their input buffers
   ``u_crst_sync/stage2``                 core reset synchronizer, whose QN is the reset
   =====================================  ======================================================

``ch_error`` is reset synchronously, so its new next state is the old one
ORed with the AND of the core reset, CTRL.DESKEW, ``ch_rd_en``,
``ch_rd_go`` and the OR of the lanes' zero decodes. This takes 24 cells:
16 AND5 decodes of the fill QN outputs, five OR4 cells, one inverter for
CTRL.DESKEW, one AND5 and one OR2 in front of the D pin. The reset input
takes the nearest net of the reset's buffer tree that has its polarity.
Each new cell is placed in the nearest run of free sites to the centre of
its pins, two sites clear of every other cell. In the first run of the
script the cells could abut existing cells, and the route stopped in its
third iteration with DRT-1231 on the SE pin of a storage register of lane
7 (run record 2026-12-24-rel12).

The tree builder's double-spacing rule is taken off the partition's 455
clock nets for the detailed route and put back on the same nets
afterwards. With the rule kept, the first run's route reported 1,079 to
1,365 violations in each of its first three iterations, at clock pins
beside the rails, as at the top in section 5.4. Without it the route
reported 184, 9 and 0 and took 20 minutes, and no unchanged net is routed
again with the rule off except where a changed net runs beside it.

6.3 Top and Sign-off
--------------------

``make top-rel12`` copies release 1.1's filled top (``6_1_fill.odb`` of the
variant ``rel11``) into the variant ``rel12`` and takes it through the
final report and GDS with the 1.2 partition's abstract, timing views, clock
latency and GDS, given on the command line after those of release 1.0. No
cell or wire of the top changes, and the step fails unless its
``6_final.odb`` equals release 1.1's.

``signoff/d2drx_chan_rel12.toml`` includes the partition's locked limits
and the settings that both partitions share
(``signoff/d2drx_chan.common.toml``). Its design is the patched copy's
``designs/d2drx_chan.json``, its ``files.synth`` the synthesis of the
patched RTL (``make chan-rel12-synth``), and its ``[frozen]`` table keeps
the ports, pins, pin order, outline and clock tree of release 1.0's
partition. Its goals are no cell moved, at most 50 cells added and 50
removed, and at most 750 nets routed again, under 1.5% of the
partition's 52,612 signal nets, as at the 1.1 top. ``signoff/d2drx_rel12.toml``
does the same for the top. Its database equals release 1.1's byte for
byte, which ``make top-rel12`` checks, and the sign-off command refuses a
``[frozen]`` start that is the final layout itself. Its ``[frozen]`` table
and goals therefore compare it with release 1.0's routed top, from which
the 1.1 ECO started, as ``signoff/d2drx_rel11.toml`` does.
