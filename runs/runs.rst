..
   ===========================================================================
   runs.rst : table of implementation runs
   ===========================================================================

####
Runs
####

Every implementation run that decided something is listed below with the
stage it reached. Timing is setup at SS and hold at FF, with placement
parasitics and ideal clocks; the worst of the clocks is given. Overflow and
DRC need a global and detailed route, which no run has reached yet. The
records named in the last column give the tool lines, the cause and the
fix.

=====  ==========  ======  =======  ========  =========  ========  ========  =====  =========  ========================
Level  Commit      Depth   Stage    WNS       TNS        Hold      Overflow  DRC    Cells      Record
=====  ==========  ======  =======  ========  =========  ========  ========  =====  =========  ========================
chan   a290249     8       place    +58.9 ps  0          +17.7 ps  not run   n.r.   42,469     2026-12-20-chan-place 1
chan   3a20d6e     10      place    +45.7 ps  0          not kept  not run   n.r.   46,332     2026-12-20-chan-place 2
chan   98ea8b1     10      place    +46.9 ps  0          not kept  not run   n.r.   46,393     2026-12-20-chan-place 2
chan   dd86da8     11      place    +58.9 ps  0          +12.3 ps  not run   n.r.   48,898     2026-12-20-chan-place 3
top    368a1cd     11      place    -134.0    -26.0 ns   -12.3 ps  not run   n.r.   25,824     2026-12-20-top-place 2
top    ecc43b1     11      place    +1.6 ps   0          -11.6 ps  not run   n.r.   25,656     2026-12-20-top-place 3
=====  ==========  ======  =======  ========  =========  ========  ========  =====  =========  ========================

Cells are placed standard cells besides taps; at the top they exclude the
four partitions and the eight SRAMs. The partition's placed area at depth
11 is 7,010.2 um2 at 56.4% utilization, and the top's design area with its
macros is 57,809 um2 at 78%. The partition's hold figures are the flow's
worst hold slack before a clock tree.
