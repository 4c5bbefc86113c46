..
   ===========================================================================
   flow.rst : D2DRX implementation flow notes
   ===========================================================================

####################
D2DRX Flow Notes
####################

1. Sequence
===========

``make signoff`` builds both levels from the committed files and then signs
them off. Its steps are given in the next table, in the order in which they
start. ``THREADS`` sets the thread count of every layout step and sign-off
run, and ``CHAN_THREADS`` that of the partition's layout (the same by
default).

.. table:: Steps of make signoff

   ================  =======================================  ==================================================
   Step              Command                                  Runs beside
   ================  =======================================  ==================================================
   build_chan        ``make chan-abstract``                   nothing
   signoff_chan      ``signoff run ... --record``             build_top, top_eco
   release_chan      ``signoff run ... --release``            build_top, top_eco, after signoff_chan
   build_top         ``make top-final``                       the partition's sign-off runs
   top_eco           ``make top-eco``                         the partition's sign-off runs
   sram_view         ``make sram-view``                       nothing
   signoff_top       ``signoff run ... --record``             release_top, scan_shift, xsim
   release_top       ``signoff run ... --release``            signoff_top, then the checks
   scan_shift, xsim  ``make scan-shift``, ``make xsim``       the top's sign-off runs
   flat_timing       ``make flat-timing``                     layout_checks, views, schedule, release_top
   layout_checks     ``make layout-checks``                   the other checks
   views, schedule   ``make views``, ``make schedule``        the other checks
   cases             flat timing, views and schedule cases    each other
   ================  =======================================  ==================================================

With ``RELEASE=1`` the top's two sign-off runs use half of ``THREADS``
each. The release run's record check then compares with
``runs/signoff.csv`` as it stands when the check runs, which is either the
committed file or the one that the recorded run beside it has just written.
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

   ==============================  ===============  ===============  ================
   Step                            Slower host      9a96af7          ac151a5
   ==============================  ===============  ===============  ================
   Partition layout and views      3 h 15 min (7)   85 min (7)       47 min (14)
   Partition sign-off and release  45 min           12 min, beside   19 min, beside
   Top layout                      2 h 10 min       51 min           41 min
   Top ECO                         up to 110 min    28 min, failed   24 min
   Top sign-off                    55 min           not reached      29 min
   Top release run and checks      57 min, after    not reached      30 min, beside
   Checks after the sign-off       in the above     not reached      9 min
   Whole run                       about 8 h 30     2 h 53, stopped  2 h 30 min
   ==============================  ===============  ===============  ================

The run is shorter mainly because the partition's layout now uses every
thread, and because the top's release run and the checks that need no
sign-off run beside its sign-off. The ECO still routes every signal net
again (section 2). The run was not repeated on the slower host.

