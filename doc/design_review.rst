..
   ===========================================================================
   design_review.rst : D2DRX review and implementation findings
   ===========================================================================

###################
D2DRX Design Review
###################

1. Findings on the plan
=======================

The plan was reviewed against the requirements alone, by working concrete
cases through it. Each fault below was shown with its failing case, and the
plan was changed as stated. Sections named in the fix column are those of the
D2DRX Specification. The findings are listed in the next table.

.. table:: Review findings

   ===  ==================================================  ========  ====================================================  ========================================
   No.  Failing case                                        Severity  Fix                                                   Covered by
   ===  ==================================================  ========  ====================================================  ========================================
   R1   Wire 5 of channel 2 is stuck at 0. Its lane never   high      Count lanes start with training, so the scan runs     bench run ``stuck``
        locks, reads never start and the link stays down              before alignment. A run over all 32 phases fails the
        with both spares free. Scanned, the stuck wire                wire. A lane not aligned within ``LOCK_WORDS`` has
        shows 512 zero bins and passes.                               its wire retired. (6.2)
   R2   The PRBS-15 period is odd, so all 16 bit offsets    high      The partner restarts each lane pattern from a fixed   bench runs ``offsets`` and ``skew``
        give valid words. Two lanes 3 UI apart both lock              seed at a word start every 2,048 words. The seed's
        at offset 0, and their markers are 6,144 words                offset is the boundary and the restart the marker.
        apart.                                                        (6.1)
   R3   A reflected Gray pointer at depth 9 or 12 changes   high      Folded Gray code modulo 2 x ``EB_DEPTH``, one bit     pointer assertion on every bench run,
        three bits at the wrap, so ``sync2`` can read a               per step at every depth. (5)                          ``skew`` through several wraps
        pointer far off and drop the link. Neither
        sign-off nor zero-delay simulation shows it.
   R4   Rising-edge capture over a 0 ps minimum input       high      C registers capture on the falling edge, with chains  partition clock tree with hold repair at
        delay needs three delay cells on each of 864                  of their own. (4.1, 14)                               FF, hold-area script, timing sign-off
        inputs, the whole 8% hold budget.                                                                                   (``--only timing``)
   R5   ``rx_wrst1_n`` falls in mid-traffic. Storage        high      Storage has no reset, the write pointer holds, and    bench run ``resets``
        clears and the pointer steps 6 to 0, so zeros or              each ``rx_wrstN_n`` clears ``fa_valid`` and
        stale words leave marked valid for 2 to 3 beats.              ``fa_link_up`` at the first core edge. (3.2)
   R6   Channel 1 has wires 3, 9 and 14 below the floor.    high      Training ends in FAILED with EXHAUSTED set and        bench run ``closed``
        Two are retired and wire 14 still carries a lane              ``fa_link_up`` low. At most three alignment rounds.
        with the link up.                                             (6.2)
   R7   ``fa_retrain`` in mid-stream. ``fa_valid`` follows  medium    ``fa_valid`` is the cadence ANDed with link up,       assertion on every bench run, bench run
        the read cadence, so training words leave marked              registered. Link up falls in the first cycle of       ``retrain``
        valid.                                                        training. (5, 6.2)
   R8   ``core_rst_n`` falls 0.2 ns after edge k. The       high      Ready is the register ANDed with the                  bench runs ``resets`` and ``mgmt``
        registered ready stays high to edge k+1, where a              decoder's synchronized reset, which is
        word is taken and lost.                                       asserted asynchronously with the pin. (3.2)
   R9   At depth 6 with lanes two words apart, word 7       high      The range is derived from the depth, both pointer     bench run ``skew``: 2 words of skew in
        overwrites word 1 before it is read. A one-cycle              crossings, the read-start pipeline and the cadence    channel 0 over 4 phases, 3 words over 16
        ``sync2`` slip fails one word.                                spread, less one word found by the bench (F2).        phases. ``make bench-slip`` runs
                                                                      ``EB_DEPTH`` is 11. (2.1, 6.5)                        ``skew``, ``workload`` and ``resets``
                                                                                                                            with random slips, and sweeps word
                                                                                                                            clocks 1.6, 2.6 and 3.6 ns apart across
                                                                                                                            channels. 2.6 ns never overflows. With
                                                                                                                            every crossing slipped, 2 words and
                                                                                                                            1.6 ns fail at some phases. Open.
   R10  An SRAM clock advance of 60 ps at SS is about 35    high      SRAM clock pins advanced about 80 ps at SS (46 ps at  top clock tree, schedule table,
        ps at FF, against 55 ps of derated hold, so most              FF), within 110 ps. (10.3)                            hold-area script, flat timing at FF
        of 640 SRAM inputs get a delay cell.
   R11  The named registers (about 4,900) take 1,780 um2,   medium    The outline is derived from the synthesized area at   partition synthesis and floorplan at
        so 95 x 62 um is 63% full before hold cells.                  57% so that the block is 2:1. ``EB_DEPTH`` is set     depths 10 and 11, placement at depth 10,
        Raising ``EB_DEPTH`` until the synthesized count              by the deskew range, because every depth forecasts    CI floorplan check
        reaches 117,000 overshoots placed cells.                      far more than 117,000 cells. (2.1, 9.1)
   ===  ==================================================  ========  ====================================================  ========================================

The pin counts, port budgets and insertion targets of the plan recompute as
stated. The 1,001 west-edge pins use 44% of the M4 and M6 tracks on 62 um,
and 32% on the derived partition core height of 85.05 um.

2. Second review
================

A second review of the plan listed five cases. S1 and S2 are protocol
faults of the plan as written, fixed in the D2DRX Interface Reference
(sections 4.3, 6.1 and 6.2). S3 to S5 are hazards in the RTL, fixed by RTL
changes after the freeze. They are listed in the next table.

.. table:: Second review

   ===  ==================================================  ========  ====================================================  ========================================
   No.  Failing case                                        Severity  Fix                                                   Covered by
   ===  ==================================================  ========  ====================================================  ========================================
   S1   The receiver remaps wires without the partner.      high      Training holds in MAP_WAIT after each repair until a  bench runs ``partner_map`` and ``stuck``
        Wire 5 dies and lanes 5 to 15 move to wires 6 to              MAP_ACK write confirms that the partner applied the
        16, while the partner still sends lane 6 on wire              same map. Each lane pattern has its own seed and is
        6. Lanes that carry the same PRBS lock anyway, and            sent on all 18 wires. An aligner locks only after a
        idle spares are retired as stuck.                             whole frame of its own pattern, so a lane that
                                                                      carries another lane's pattern never aligns. (6.1,
                                                                      6.3)
   S2   Nothing marks where training words end and flits    high      Management reads DESKEWED. The partner then sends     bench run ``eot``
        begin. ``fa_valid`` is the cadence ANDed with link            ``EOT_WORD`` on all lanes in one word, and link up
        up, and the partner has no event at which to                  and ``fa_valid`` start with the word after it. (6.4)
        switch.
   S3   The DESKEW write reaches channel 0 just before      high      A data-lane error in DESKEW clears DESKEW and writes  bench run ``deskew_straddle``, also run
        marker k and channel 1 just after it. Channel 1               it again, up to three times, and ``ch_rd_go`` waits   at the end of ``skew``. From the ports
        starts a frame (2,048 words) later, channel 0                 for every ``ch_error`` to clear. (6.2, 6.4)           the write always follows a lock by a few
        overflows, and at depth 11 the pointers no longer                                                                   tens of cycles, so a burst error on the
        meet the same words.                                                                                                late channels makes the split instead.
   S4   A channel reset falls just before a core edge. Its  high      The synchronizer output passes a ``sync2`` before     bench runs ``chan_reset_edge`` and
        synchronizer asserts asynchronously into the logic            any core register, so both flags fall together at     ``resets``, with each reset 1 fs to
        that drops the link, so ``fa_link_up`` and                    the third core edge, or the fourth when the first     150 ps before an edge. Zero-delay
        ``fa_valid`` can differ at that edge or go                    stage resolves late. (3.2)                            simulation shows the edge of each flag,
        metastable while the flit adapter is not in reset.                                                                  not metastability.
   S5   A channel reset pulses in the eye scan and again    high      A channel reset holds training at SETTLE, discards a  bench run ``train_reset``, also run at
        in DESKEW. The scan goes on with missing or stale             training scan with every result, and updates no       the end of ``retrain``. The restarted
        counts and retires wires from them, or training               mask. Training runs from SETTLE after the release.    training skips its scan.
        goes on from the aborted step.                                (6.2)
   ===  ==================================================  ========  ====================================================  ========================================

3. Findings from the implementation
===================================

Synthesis and the testbench found two faults in figures that the plan and the
specification had derived. They are listed in the next table. Sections named
in the fix column are those of the D2DRX Specification.

.. table:: Findings from the implementation

   ===  ==================================================  ========  ====================================================  ========================================
   No.  Failing case                                        Severity  Fix                                                   Covered by
   ===  ==================================================  ========  ====================================================  ========================================
   F1   The partition synthesizes to 49,696 cells at depth  high      Open. Of the partition's cells, the elastic buffers   synthesis of the partition at depths 10
        11 against the plan's 25,000, and the top's own               take 19,544, the wire loops 15,750 and the aligners   and 11 and of the top (run records
        logic to 20,826 against 11,400. The layout has                9,935, and the eye scan takes about half of the       2026-12-20-chan-place and
        244,814 placed cells (4 x 53,731 + 29,890) against            top's. The cells come from QN-only scan flops with    2026-12-20-top-place), ``make
        117,000, and the partition lies 304 cells below               6,675 inverters, run-time gain products and two       size-table``, ``make signoff`` (run
        its sign-off limit of 50,000.                                 saturated 18-bit sums per loop, an 11-to-1 read mux   record 2026-12-20-signoff-all)
                                                                      and Gray-to-index conversions per buffer, and 16
                                                                      window compares, a two-stage barrel shift and an
                                                                      unrolled 16-step generator per aligner. Layout adds
                                                                      4,035 cells a partition and 9,064 at the top, mostly
                                                                      port and hold buffers. ``EB_DEPTH`` is set by the
                                                                      deskew range. (2.1)
   F2   The deskew budget gives two words within a          high      The range is taken one word below the budget: D - 9   bench run ``skew`` with 16 phases at
        channel at depth 10. With lane 11 of channel 0                words within a channel, D - 9.4 ns between channel    depths 10 and 11
        two words behind lane 3, the 16-phase sweep                   starts. ``EB_DEPTH`` is 11, where two words train at
        overflows at 1 phase (1125 ps) and ERROR is set               all 16 phases and three words overflow at one. (6.5)
        for all four channels.
   ===  ==================================================  ========  ====================================================  ========================================
