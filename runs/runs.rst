..
   ===========================================================================
   runs.rst : table of implementation runs
   ===========================================================================

####
Runs
####

Every implementation run that decided something is listed below with the
stage it reached. Timing is setup at SS and hold at FF, the worst of the
clocks and modes; placed rows use placement parasitics and ideal clocks,
tree rows placement parasitics with the tree, and routed rows the sign-off
run's extracted parasitics where one ran, else the flow's SPEF. DRC is the
router's count after detailed routing. The records named in the last column
give the tool lines, the cause and the fix.

=====  ==========  ======  =======  ========  =========  ========  ========  =====  =========  ========================
Level  Commit      Depth   Stage    WNS       TNS        Hold      Overflow  DRC    Cells      Record
=====  ==========  ======  =======  ========  =========  ========  ========  =====  =========  ========================
chan   a290249     8       place    +58.9 ps  0          +17.7 ps  not run   n.r.   42,469     2026-12-20-chan-place 1
chan   3a20d6e     10      place    +45.7 ps  0          not kept  not run   n.r.   46,332     2026-12-20-chan-place 2
chan   98ea8b1     10      place    +46.9 ps  0          not kept  not run   n.r.   46,393     2026-12-20-chan-place 2
chan   dd86da8     11      place    +58.9 ps  0          +12.3 ps  not run   n.r.   48,898     2026-12-20-chan-place 3
top    368a1cd     11      place    -134.0    -26.0 ns   -12.3 ps  not run   n.r.   25,824     2026-12-20-top-place 2
top    ecc43b1     11      place    +1.6 ps   0          -11.6 ps  not run   n.r.   25,656     2026-12-20-top-place 3
chan   917a240     11      cts      +54.0 ps  0          +9.9 ps   not run   n.r.   53,120     2026-12-20-chan-route 1
chan   917a240     11      cts      +62.0 ps  0          +9.8 ps   not run   n.r.   52,633     2026-12-20-chan-route 1
chan   917a240     11      route    +58.8 ps  0          -70.1 ps  0         0      52,789     2026-12-20-chan-route 3
top    917a240     11      route    failed    n.r.       n.r.      0         n.r.   n.r.       2026-12-20-top-route 2
top    917a240     11      route    +17.8 ps  0          -36.8 ps  0         0      28,805     2026-12-20-top-route 4
chan   e296903     11      route    +51.9 ps  0          +5.5 ps   0         0      53,731     2026-12-20-signoff-all 3
top    4605a60     11      cts      failed    n.r.       n.r.      n.r.      n.r.   n.r.       2026-12-20-signoff-all 2
top    2c1f938     11      route    -11.0 ps  -26.3 ps   -5.7 ps   0         0      29,470     2026-12-20-signoff-all 4
top    93a0e12     11      eco      +1.2 ps   0          +3.5 ps   n.r.      0      29,890     2026-12-20-signoff-all 7
top    5e990e2     11      route    -9.7 ps   -92.0 ps   -6.6 ps   0         0      29,516     2026-12-21-signoff-all 4
top    36da4a3     11      eco      +5.9 ps   0          +6.1 ps   n.r.      0      30,059     2026-12-21-signoff-all 5
top    04cea33     11      eco      +7.5 ps   0          +7.5 ps   n.r.      0      30,069     2026-12-21-signoff-all 5
chan   77be970     11      route    +52.3 ps  0          +5.0 ps   0         0      53,731     2026-12-21-signoff-views 3
top    70486de     11      eco      +2.0 ps   0          -5.0 ps   n.r.      0      30,577     2026-12-21-signoff-views 4
chan   3d5215e     11      route    +52.9 ps  0          +5.1 ps   0         0      53,731     2026-12-21-signoff-rerun 3
top    3d5215e     11      route    -0.1 ps   -0.1 ps    -4.2 ps   0         0      30,135     2026-12-21-signoff-rerun 4
chan   4312147     11      route    +52.9 ps  0          +5.1 ps   0         0      53,731     2026-12-21-signoff-release 3
top    4312147     11      eco      +2.3 ps   0          +6.2 ps   n.r.      0      30,791     2026-12-21-signoff-release 4
chan   c3d2917     11      route    +52.9 ps  0          +5.1 ps   0         0      53,731     2026-12-21-signoff-trim 3
top    c3d2917     11      eco      +2.3 ps   0          +6.2 ps   n.r.      0      30,791     2026-12-21-signoff-trim 4
chan   ac151a5     11      route    +53.4 ps  0          +5.5 ps   0         0      53,731     2026-12-22-signoff-clean 3
top    ac151a5     11      eco      +9.1 ps   0          +7.8 ps   n.r.      0      30,547     2026-12-22-signoff-clean 4
top    dd811c4     11      rel11    +9.0 ps   0          +8.3 ps   n.r.      0      30,555     2026-12-23-rel11-eco 4
chan   3cdfe98     11      route    +53.4 ps  0          +5.5 ps   0         0      53,731     2026-12-23-rel11-signoff 6
top    3cdfe98     11      rel11    +9.0 ps   0          +8.3 ps   n.r.      0      30,555     2026-12-23-rel11-signoff 4
chan   cb63181     11      route    +53.4 ps  0          +5.5 ps   0         0      53,731     2026-12-23-rel11-clean 1
top    cb63181     11      rel11    +9.0 ps   0          +8.3 ps   n.r.      0      30,555     2026-12-23-rel11-clean 5
chan   01029c4     11      rel12    +53.2 ps  0          +5.5 ps   0         0      53,755     2026-12-24-rel12 3
top    a05026c     11      rel12    +9.0 ps   0          +8.5 ps   n.r.      0      30,555     2026-12-24-rel12 5
=====  ==========  ======  =======  ========  =========  ========  ========  =====  =========  ========================

Cells are placed standard cells besides taps; at the top they exclude the
four partitions and the eight SRAMs. The first partition tree row used LVT
clock buffers, the second SLVT. The routed partition's hold figure is shift
mode at FF from its sign-off run (func: +7.5 ps); the routed top's figures
are the flow's SPEF with the routed partition's views (sign-off: -36.8 ps at
SS in func). Routed runs were built with the flow of commit 917a240 plus the
routing fixes of commit cfa6264. The rows of 2026-12-20-signoff-all are
``make signoff`` from a clean checkout, with figures from its sign-off runs:
the partition's hold is the worst of both modes at FF, the top's hold at FF
(-28.9 ps at SS in func).
The rows of 2026-12-21-signoff-all take the top's figures from its sign-off
runs: the routed row from a run of the slack check on the routed database
before the ECO, the ECO rows from the full sign-off, with hold the worst of
both modes at FF. The rows of 2026-12-21-signoff-views are ``make signoff``
from a clean clone with the partition's views carrying ``scan_clk``; their
figures come from its sign-off runs, and the top's hold is shift mode at FF
(-7.1 ps at SS, func +5.7 ps at FF).
The rows of 2026-12-21-signoff-rerun are ``make signoff`` from a clean clone
at commit 3d5215e. The partition's figures come from its sign-off run, the
top's from a run of the slack check on the routed database before the ECO,
since the run was stopped in the ECO stage.
The rows of 2026-12-21-signoff-release are ``make signoff`` at commit
4312147 in the clone of the rerun, whose layout stages were up to date; the
ECO stage was built at e584f97, whose inputs are the same. Their figures
come from the sign-off runs, with the top's hold the worst of both modes at
FF.
The rows of 2026-12-21-signoff-trim are ``make signoff`` at commit c3d2917
in the same clone, with the layout of the release run and the ECO's new
flavour swaps. Their figures come from the sign-off runs in the same way.
The rows of 2026-12-22-signoff-clean are ``make signoff`` at commit ac151a5
in a fresh clone with an empty ``build/``, both levels laid out at 14
threads. Their figures come from the sign-off runs in the same way.
The rows of 2026-12-23-rel11-eco and 2026-12-23-rel11-signoff are the
release 1.1 ECO (stage ``rel11``) on release 1.0's routed top, routed at 4
threads; those of 2026-12-23-rel11-clean are ``make signoff RELEASE=1`` at
commit cb63181 in a fresh clone with an empty ``build/``, release 1.0's
layout and the ECO at 14 threads. The partition's row of 2026-12-24-rel12 is
the release 1.2 ECO (stage ``rel12``) on release 1.0's routed partition,
routed at 7 threads beside the top's layout, and the top's row is release
1.1's routed top with the 1.2 partition (stage ``rel12``). The top's hold is the worst of both
modes at FF (shift), from the sign-off runs.

The sign-off verdicts of the routed databases are given in the next table.

=====  ===========  ===========================  ==============================================
Level  Run          Verdict                      Failed checks
=====  ===========  ===========================  ==============================================
chan   chan-route   SIGNOFF FAIL, 24 passed      slack (shift hold), electrical (``scan_en`` slew)
top    top-route    SIGNOFF FAIL, 21 passed      slack, electrical, crossings, macros, grid, ir, lvs (one VSS open), levels
chan   signoff-all  SIGNOFF PASS, 26 passed      none
top    signoff-all  SIGNOFF FAIL, 21 passed      slack (setup -11.0 ps, hold -28.9 ps); ir open (tool); six checks on stale pending rows
top    top-eco      SIGNOFF OPEN, 28 passed      none; ir open (tool)
chan   closure      SIGNOFF PASS, 27 passed      none (28 passed with ``--release``)
top    closure      SIGNOFF FAIL, 28 passed      electrical (slew, 3 pins), first ECO database
top    closure      SIGNOFF PASS, 29 passed      none, second ECO database
chan   views        SIGNOFF PASS, 27 passed      none (28 passed with ``--release``)
top    views        SIGNOFF FAIL, 27 passed      slack (shift hold, 1 endpoint), constrained (``scan_clk`` in func)
chan   rerun        SIGNOFF PASS, 27 passed      none
top    release      stopped, slack failed        slack: a stale pending row, at commit e584f97
chan   release      SIGNOFF PASS, 27 passed      none (28 passed with ``--release``)
top    release      SIGNOFF PASS, 29 passed      none (30 passed with ``--release``)
chan   trim         SIGNOFF PASS, 27 passed      none (28 passed with ``--release``)
top    trim         SIGNOFF PASS, 29 passed      none (30 passed with ``--release``)
chan   clean        SIGNOFF PASS, 27 passed      none (28 passed with ``--release``)
top    clean        SIGNOFF PASS, 29 passed      none (30 passed with ``--release``)
chan   rel11-clean  SIGNOFF PASS, 27 passed      none (28 passed with ``--release``), at 3cdfe98, run stopped
top    rel11        SIGNOFF PASS, 30 passed      none (31 with ``--release``), not a clean run
chan   rel11-clean  SIGNOFF PASS, 27 passed      none (28 passed with ``--release``), at cb63181
top    rel11-clean  SIGNOFF PASS, 30 passed      none (31 passed with ``--release``), at cb63181
chan   rel12        SIGNOFF FAIL, 27 passed      goals (``nets_rerouted`` 549 against the first goal of 300)
chan   rel12        SIGNOFF PASS, 29 passed      none, with ``--release`` and the goal of 750, at 01029c4
top    rel12        stopped, frozen error        ``frozen.start`` was the final layout itself, at c6e652e
top    rel12        SIGNOFF PASS, 30 passed      none (31 passed with ``--release``), at a05026c
=====  ===========  ===========================  ==============================================

The partition's placed area at depth 11 is 7,010.2 um2 at 56.4% utilization,
and the top's design area with its macros is 57,809 um2 at 78%. The
partition's placed hold figures are the flow's worst hold slack before a
clock tree.
