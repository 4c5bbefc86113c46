..
   ===========================================================================
   2026-12-20-bench.rst : testbench, deskew sweep and mutant runs
   ===========================================================================

#####################################
Testbench, Deskew Sweep and Mutations
#####################################

The self-checking testbench (``tb/``, 11 runs) was run with
``scripts/run_bench.sh`` (Verilator 5.046, ``--binary --timing``) and through
``signoff run signoff/d2drx.toml --only lock,design,bench,mutants``. The
runs below decided the elastic-buffer depth and the shape of the bench.

1. First runs
=============

The first run of all 11 runs on the full RTL (depth 8) passed 9 and failed 2
in 90.5 s. ``skew`` overflowed every channel with one word of lane skew, and
``retrain`` saw ``fa_link_up`` fall three core cycles after the edge that
sampled ``fa_retrain`` instead of one. Two RTL changes followed: the link now
drops at the edge that samples ``fa_retrain``, and each elastic buffer gates
its storage clock once per lane instead of once per entry (the profile had
shown most of the time in the simulator's clock triggers), which took a scan
run from about 30 s to 21 s.

The eye-scan runs (``stuck`` and ``closed``) then dominated at about 180,000
core cycles each, 18 core cycles a scan point. A point tag on the MON register
and the count lane let the slice overlap the next point's register write with
the current dwell, and a point fell to 9 cycles (97,129 and 88,700 cycles).
The bench's own models were rewritten with word-wide operations.

2. Deskew sweep
===============

The skew run places lane 11 of channel 0 whole words behind lane 3 and moves
all four word clocks together against core_clk over 9 ns, which covers the
word-clock period and the 8 ns cadence. With 16 phases it printed:

.. code-block:: text

   depth 10: skew 2 words, phase 1125 ps: STATUS 0001f029   (1 of 16 overflow)
   depth 11: skew 2 words: 16 of 16 phases train, every flit correct
   depth 11: skew 3 words, phase 7312 ps: overflow, STATUS 0001f029
   depth 11: skew 3 words: 1 of 16 phases overflow

The analytic budget had given two words at depth 10, so it was one word
optimistic (review finding F2). ``EB_DEPTH`` was set to 11, where the range
within a channel is two words, and the skew run now sweeps four phases at the
edge and 16 one word beyond it.

3. Results
==========

The runs are compared in the next table.

===========================  ======  ===========  ======================
State                        Depth   Runs passed  Seconds, all runs
===========================  ======  ===========  ======================
first full run               8       9 of 11      90.5
lane clock gate, retrain     10      10 of 11     65.1
point tag, faster models     10      11 of 11     40.9
edge and beyond sweeps       11      11 of 11     47.8
===========================  ======  ===========  ======================

The workload run printed ``FIGURE stream_gbps 1024.000`` (8,000 valid beats
in 9,000 core cycles). ``signoff`` passed the bench check (19 of 19 items) and
noted that the runs took 48 s against its 40 s aim. Its mutant check caught
21 of 30 mutants over all modules (85% needed) and passed the control set.
The survivors were two loop gain terms that the default gains never drive,
a reset value of ``afe_mon_volt``, two eye-scan readout faults that the
bench's tolerance of two phases hid, a clock mux that no run switches to
``scan_clk``, two single-lane underflow flags and one synchronizer stage on
the inverted clock.

Not run: randomized synchronizer slips (Verilator flops have no
metastability), word clocks of different channels out of phase, gate-level
simulation and coverage.
