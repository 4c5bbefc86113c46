<!--
============================================================================
README.md : D2DRX block overview, status and measured results
============================================================================
-->

# D2DRX

D2DRX is the receiver of a four-channel die-to-die parallel link in the ASAP7
PDK. It takes 64 lanes at 16 GT/s, each channel of 16 lanes and 2 spares with
its own 1.0 GHz word clock, and hands a 1,024-bit flit stream to the flit
adapter at 1.024 Tb/s in the 1.125 GHz core clock. Each wire has a bang-bang
phase detector and a PI loop steering the front end's phase interpolator,
lane repair maps 18 wires to 16, PRBS-15 aligners find word boundaries, and
elastic buffers deskew the lanes and cross into the core clock. The top
level holds an eye-scan engine with eight histogram SRAMs, the training and
repair controller, a management decoder and the output stage. The channel is
a hardened partition (`d2drx_chan`) placed four times in the top (`d2drx`).

<img src="runs/2026-12-24-rel12-top.png" alt="Routed d2drx top of release 1.2 with its four partitions" width="220">

The picture shows the routed release 1.2 top, drawn from run record
2026-12-24-rel12. The four partitions stand in a column, with the
port buffers along the west edge (green). The strip to the east holds the
eye scan (yellow) around the SRAM stacks, the training controller (cyan),
the management decoder (magenta) and the output registers at the east edge
(red). The top's cells are those of release 1.1.

<img src="runs/2026-12-24-rel12-chan.png" alt="Routed d2drx_chan partition of release 1.2" width="450">

The second picture shows the routed release 1.2 partition from the same
run record, with the wire capture at the west edge, the loops, the repair
muxes, the aligners and the elastic buffers in the order of the data flow.
Its 24 ECO cells are too small to see.

## Status

**Release 1.2 is commit a05026c, and it is signed off.** It changes the
partition alone. A read of an empty data lane raises `ch_error` at the
edge of the read, so that no beat marked valid carries a held word (D2DRX
Interface Reference, section 3.1), and the elastic buffer's pointer
checks, which exist only in simulation, apply to armed lanes only. It is
a functional ECO on release 1.0's routed partition (D2DRX Flow Notes,
section 6), whose patches `make rel12-src` applies to a copy after those
of release 1.1. The ECO script (`make chan-rel12`) adds 24 cells, moves
none, and routes 549 nets again. The partition `d2drx_chan-rel12` gave
SIGNOFF PASS with `--release` (29 checks) at 01029c4, whose partition
files a05026c keeps. The 1.2 top is release 1.1's routed top, byte for
byte, with the 1.2 partition's views and GDS (`make top-rel12`), and
`d2drx-rel12` gave SIGNOFF PASS (30 checks, 31 with `--release`) with
setup +9.0 ps and hold +8.5 ps at FF. Flat timing met its 78 targets,
and the layout checks, views, schedule, scan shift and xsim passed with
the 1.2 partition (run record 2026-12-24-rel12). The three new bench
cases fail on release 1.1's RTL and pass on the 1.2 RTL and, in gatesim,
on the ECO netlists. The steps were run one at a time by make on a host
where release 1.0's and 1.1's layouts had been rebuilt, and `make
signoff` has not been run in one piece for release 1.2. ID stays
32'hD2D0_0101.

**Release 1.1 is commit cb63181, and it rebuilds and is signed off.** In a
fresh clone with an empty `build/` and an empty HOME, `make signoff
THREADS=14 RELEASE=1` at cb63181 ran in one piece in 6 h 34 min on a host
where the partition's layout takes 1 h 26 min, against 47 min on the host
of release 1.0's clean run (run record 2026-12-23-rel11-clean). It built release 1.0,
ran the release 1.1 ECO on release 1.0's routed top, and gave SIGNOFF PASS
on the partition `d2drx_chan` (27 checks, 28 with `--release`) and on the
1.1 top `d2drx-rel11` (30 checks, 31 with `--release`); every check of the
project passed, with `signoff: 21 passed, 0 failed`. The recorded
runs left `runs/signoff.csv` byte for byte as committed. The run took
longer than the requirement's about 5 h 30 min (see Open items).

Release 1.1 changes the reset value of ID from 32'hD2D0_0100 to
32'hD2D0_0101 and that of MARGIN from 8 to 10 phases (D2DRX Interface
Reference, section 7.2); nothing else changes, and the partition not at
all. It is a functional ECO on release 1.0's routed top (D2DRX Flow
Notes, section 5). `rtl/`, `tb/` and `model/` stay those of release 1.0;
the change is kept as patches in `eco/`, which `make rel11-src` applies to
a copy under `build/rel11/src`. On the patched copy the model's 162 tests
pass, and the sign-off command's bench, coverage (98.2% of lines, 96.3% of
branches) and mutants (90%, 85% in control) pass at the specification's
bars. The bench run `revision` fails on release 1.0's RTL and final
netlist and passes on the 1.1 RTL and netlist. The ECO script (`make
top-rel11`) finds the registers by query, adds 8 cells in free sites,
moves, removes and resizes none, routes 277 nets again against the goal of
500, and stops with FLW-0960 on a copy whose MARGIN register was renamed.
Against release 1.0, setup stays at +9.0 ps (+9.1 ps) and the worst hold
at FF is +8.3 ps (+7.8 ps).

**Release 1.0 is commit ac151a5, and it rebuilds and is signed off.**
`make signoff THREADS=14 RELEASE=1` at ac151a5 ran in one piece in 2 hours
30 minutes on another host (run record 2026-12-22-signoff-clean), with
SIGNOFF PASS on the partition and on the top `d2drx` (29 checks, 30 with
`--release`). Its scripts and RTL are unchanged since, and `make signoff`
still builds its layout as the start of release 1.1; `make signoff
TOP_RELEASE=1.0` signs off its top. Release 1.0's ECO stage names no cell:
it sets the flit and management input budgets from the flat mean clock
arrival that it rebuilds from the database at hand (D2DRX Flow Notes,
section 2). Commit c3d2917, the release before it, passed sign-off only
with layout databases of earlier runs. Runs are listed in `runs/runs.rst`.

**RTL freeze.** The RTL was frozen at commit ecc43b1. Two changes followed.
`mgmt_req_ready` is gated by the decoder's synchronized reset (commit
d4a2631, from the crossing report), and commit 0869591 answers cases 3 to 5
of the second review of the plan and the flat-timing miss on
`mgmt_req_valid` (D2DRX Design Review, section 2). The die outline is
192.284 x 384.568 um, 73,946.3 um2, and the partition's 148.284 x 87.210 um
(D2DRX Specification, section 9.1). After the freeze an RTL change needs a
reason from a report, a review or a failing test.

The targets of the requirements are listed below against the measured
results of release 1.2 (run record 2026-12-24-rel12): the partition's
sign-off at commit 01029c4 and the top's at a05026c, with the project's
checks on the same databases, unless a row names another run. Sign-off
figures come from `signoff run --record`, the others from the project's
checks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock setup, SS | 1.125 GHz met | partition +53.2 ps, top +9.0 ps, flat +9.0 ps | sign-off, `make flat-timing` |
| Word clock setup, SS | 1.0 GHz met | partition +53.2 ps, worst of all its clocks | partition sign-off |
| Hold, SS and FF | met in every mode | partition +5.5 ps at FF; top +8.5 ps at FF in func and in shift; flat +3.8 ps at FF in func, +4.6 ps at FF in shift | sign-off, `make flat-timing` |
| Stream rate | `bench_stream_gbps` at least 1023.5 | 1024.000 Gb/s | bench, both levels |
| Partition utilization | 57% at the start | 57.0% at floorplan, 61.1% routed | `make layout-checks` |
| Channels between partitions | at most 12 um | 10.518, 10.710, 10.518 um | `make layout-checks` |
| SLVT share | at most 32% of cells | partition 20.8%, top 10.75% | `make layout-checks` |
| rx_wclk insertion | at most 350 ps from the partition pin | 273.0 ps at SS, flat | `make flat-timing` |
| core_clk insertion | at most 595 ps from the block pin | 336.4 ps at SS, flat | `make flat-timing` |
| Skew, partition domains | at most 80 ps | rx_wclk 33.5 ps, core_clk 10.1 ps at SS | `make flat-timing` |
| Skew, core_clk through the hierarchy | at most 100 ps | 69.4 ps at SS, 39.2 ps at FF over 8,743 registers | `make flat-timing` |
| Scheduled offsets | each within 110 ps | SRAM pins -69.5 to -55.9 ps at SS, -48.5 to -36.1 ps at FF; partition core_clk registers +11.2 to +17.1 ps at SS | `make schedule` |
| Hold-buffer area | under 8% of cell area per level | partition 2.74% (2,858 cells), top 7.29% (3,903 cells) | `make layout-checks` |
| M7 reservation | a third of the tracks free | 1,000 of 3,004 tracks blocked, no wire inside | `make layout-checks` |
| Static IR drop | partition 1.0%, top 2.0%, 3% in all | partition 0.49%; top VDD 1.16%, VSS 1.54% at the partitions' pin nodes (0.67% and 0.61% over the top's own cells); 2.02% in all | sign-off, `make layout-checks` |
| Scan chains | every chain shifts | 44 chains of both levels; 8,121 scan flops in the partition and 37,081 at the top, all on traced chains | `make scan-shift` |
| No unknown control output after reset | four-state simulation | both levels pass | `make xsim` |
| Coverage | 90% of lines and branches | partition 99.2% / 98.1%, top 98.2% / 96.5% | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | partition 93.3%, control 90.0%; top 90.0%, control 85.0% | sign-off |
| ECO | outline, pins and clock tree kept | partition: 24 cells added, none moved or removed, 549 nets routed again, abstract equal to release 1.0's; top: release 1.1's database | sign-off (`[frozen]`, goals), `make top-rel12` |
| Size | about 117,000 placed cells (an estimate) | 4 x 53,755 + 30,555 = 245,575; release 1.0's synthesis 219,537 (D2DRX Specification, section 2.1) | sign-off, `make layout-checks` |
| Testbench time | under 40 s | 59 s (top) and 71.8 s (partition) inside the recorded sign-offs on a shared host, not met; 31.6 s (partition) and 30.0 s (1.0 top) on the host of run record 2026-12-22-signoff-clean | sign-off |
| CI time | aim of 20 minutes | 1,915 s (32 min) for a dry run of `.ci/run` at a05026c in a clean clone with an empty HOME, at nice 19 beside the top's release run, 22 of 22 steps passed; 2,182 s at 01029c4; 509 s at ac151a5 beside the release run | CI |
| `make signoff` time | one working session, about 5 h 30 min on the slower host | release 1.2: not run in one piece; release 1.1: 6 h 34 min from an empty `build/` at 14 threads, not met; release 1.0: 2 h 30 min on a faster host (run record 2026-12-22-signoff-clean) | run record 2026-12-23-rel11-clean |

## Open items

The misses of the project's own checks stand in `signoff/pending` with
their figures.

* `make signoff` has not been run in one piece for release 1.2. Its steps
  were run one at a time by make, with the same commands (run record
  2026-12-24-rel12, section 5).
* Surviving mutants: the mutant checks pass at both levels, but six
  mutants of the top's draw and four of the partition's survive, and no
  better test has been written for them yet. Three were explained earlier
  as unobservable at the ports (D2DRX Specification, section 16), and the
  others are listed with their reasons in
  run record 2026-12-24-rel12, section 6.
* Release 1.2's late word-clock case fails on release 1.1's RTL in the
  sign-off command's bench only from random power-on values, so its run
  `resets` starts from them (`+verilator+rand+reset+2`). From zeros every
  pointer starts at its reset value there, so the write pointer cannot
  jump when its clock starts. The unoptimized build of
  `scripts/run_bench.sh` fails the case from zeros as well. A reading of
  its flip-flop models, not confirmed by a run, finds that they apply a
  reset held from time 0 only at a falling edge, which never comes (run
  record 2026-12-24-rel12, section 2). A held `EOT_WORD` on the beat
  after EOT, the second symptom of the underflow fault, has no case of
  its own.
* Release 1.2 keeps ID at 32'hD2D0_0101, because a new ID lies in the top
  and would need an ECO there.
* The release 1.2 partition's core_clk latency, as its views give it,
  rose from 185.4 to 189.0 ps at SS with every clock wire unchanged,
  because a new wire beside the clock mux's output adds 1.57 fF of
  coupling (run record 2026-12-24-rel12, section 3). The top's hold and
  flat timing met with it, and the scheduled offset of the partitions'
  core_clk registers rose to +17.1 ps.
* The partition's ECO script repeats the placement procedures of release
  1.1's, which stays as it was released.

* `make signoff` time: the clean run of release 1.1 took 6 h 34 min,
  against the requirement of about 5 h 30 min on the slower host (run
  record 2026-12-23-rel11-clean, section 2). The top's release run follows
  its recorded run (D2DRX Flow Notes, section 1), and the ECO's detailed
  route takes 39 minutes of its 48, because the router reports the tree
  builder's double-spacing rule on 182 unchanged clock nets at their gate
  and buffer pins and routes them again; with the rule taken off, the same
  first iteration reports nothing (`make top-rel11-ndr-probe`, D2DRX Flow
  Notes, section 5.4). A route that keeps those wires was not tried, and
  release 1.1's script is not changed after its release.
* Testbench time: 59 s inside the 1.2 top's recorded sign-off and 71.8 s
  inside the partition's, on a shared host, against under 40 s (run record
  2026-12-24-rel12); 30.0 s on the host of run record
  2026-12-22-signoff-clean.
* The netlist runs `make rel11-bench-netlist` and `-1v0` were not run again
  on the clean run's ECO netlist; the sign-off's gatesim ran `revision` on
  it.

* Cross-channel deskew range (review finding R9): with random synchronizer
  slips (`make bench-slip`), 2.6 ns between channels never overflows, so the
  overflow one word beyond the stated range is not seen. With every change
  slipped, the stated edges fail at some phases. Second-review case 3 is
  covered with a burst error that delays the late channels, because from the
  ports the DESKEW write always lands a few tens of cycles after a marker.
  `make bench-slip` was not run again at ac151a5.
* Flat hold at FF in functional mode keeps +3.8 ps, and the top's hold cells are at
  7.29% of its cell area against 8%, so little room is left for a later
  ECO.
* Repeatability: two partition layouts at one commit and thread count are
  equal through global route; the whole layout was not shown to repeat, and
  the release run's partition, at 14 threads, differs from the earlier
  runs' at 7 (D2DRX Flow Notes, section 3). The ECO's budget rule was run
  on two routed tops that differ (section 2). A second clean run of
  `make signoff THREADS=14 RELEASE=1` at 0a852d0 on another host, from
  14:32 to 17:20 UTC on 2026-12-22 (2 h 48 min), passed 17 of 17 steps with
  SIGNOFF PASS at both levels, also with `--release`, and its recorded runs
  left `runs/signoff.csv` byte for byte as committed. Every recorded figure
  of the layout therefore repeated at 14 threads on two hosts. The clean
  run of release 1.1 at cb63181 (run record 2026-12-23-rel11-clean) left
  the file byte for byte as well, with its ECO at 14 threads against the
  4 of the run that wrote the 1.1 rows. The databases themselves were not
  compared.
* `make signoff` time on the slower host of run record
  2026-12-21-signoff-trim was not measured after the changes; there the
  partition's layout alone took 3 hours 15 minutes at 7 threads.
* Size: 245,575 placed cells in release 1.2 against the estimate of about 117,000 (review
  finding F1, D2DRX Specification, section 2.1). This is not a target, and
  the specification gives the measured size by unit.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `d2drx_pkg.sv` holds the shared sizes |
| `models/` | simulation model of the `fakeregfile_128x64` SRAM with the LEF's pins |
| `tb/` | self-checking top-level testbench and its vectors (`tb/vectors`, generated); `tb/slip/` the synchronizer-slip models |
| `model/` | Python reference model; `model/gen_vectors.py` writes `tb/vectors` |
| `constraints/` | SDC by level and mode (`func`, `shift`) for sign-off, and the flow's SDC (`flow`) with the mode ports free |
| `flow/` | ORFS configuration, hooks and Python floorplan generators by level; `views.mk` and `size.mk` for the hand-off views, schedule and size tables |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's limits |
| `views/` | black-box views of the analog front end (`d2drx_afe`), written by `scripts/afe_lef.py` |
| `doc/` | specification, interface reference, review table, integration notes |
| `runs/` | run table, run records and layout pictures |
| `scripts/`, `tests/` | test driver, CI flow check, the project's own checks and their failing cases |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its verdict SIGNOFF PASS counts as signed off. It also uses
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, Python 3.11
with pytest, KLayout's Python module (`$PYTHON_EXE`, for the view check) and
ImageMagick (`make pictures`). `.ci/run` checks that they are present and
installs pytest if it is missing.

## Building and testing

The test command is

    make test

It writes the SRAM view for sign-off's power (`make sram-view`) and starts
the partition through global placement at once. Beside it, at a lower
priority, run `signoff run --only lock,design,bench,mutants,coverage` on the
top and `--only lock,design,bench,coverage` on the partition, the Verilator
lint, the model's pytest suite, the four-state reset simulation, the top's
synthesis and early sign-off, and the failing cases that need no placed
partition. The partition's CI checks and early sign-off
(`scripts/ci_flow.sh`) and the remaining cases then run side by side. Logs
and step times are in `build/test/`. In a clean clone with an empty HOME it
took 844 s at commit af1cbf2.

`make signoff THREADS=14 RELEASE=1` builds both levels to GDS
(`chan-abstract`, `top-final`, and `top-eco`, which repairs and routes the
routed top again), runs `signoff run --record` and `--release` on the
partition beside the top's build and then on the top, and runs the
project's own checks: `scan-shift`, `xsim`, `flat-timing`, `layout-checks`,
`views` (the hand-off views and their check), `schedule` (the scheduled
clock offsets), and the failing cases of flat timing, the views and the
schedule. The steps, what runs beside what, and how a stopped run is
continued are given in the D2DRX Flow Notes, section 1. `CHAN_THREADS`
sets the partition's layout thread count apart (the same as `THREADS` by
default), since a layout repeats only at a fixed count. A stage is redone
only when its database or its scripts are newer. In run record
2026-12-22-signoff-clean the whole run took 2 hours 30 minutes at 14
threads; on the host of run records 2026-12-21-signoff-rerun to
2026-12-21-signoff-trim the partition's layout alone took 3 hours 15
minutes at 7 threads. In run record 2026-12-23-rel11-clean, release
1.1's whole run took 6 hours 34 minutes at 14 threads on a host where the
partition's layout alone takes 1 hour 26 minutes. It runs outside CI.
With the default `TOP_RELEASE=1.2`, `make signoff` also copies and patches
the sources of both releases (`make rel11-src`, `make rel12-src`), runs the
release 1.2 ECO on the routed partition and writes its views (`make
chan-rel12`, `make chan-rel12-abstract`) beside the top's layout, signs off
that partition with `signoff/d2drx_chan_rel12.toml`, runs the release 1.1
ECO on the routed top (`make top-rel11`), takes that top through the final
stage with the 1.2 partition (`make top-rel12`), synthesizes the patched
sources of both levels (`make chan-rel12-synth`, `make top-rel12-synth`),
and signs off and checks the top with `signoff/d2drx_rel12.toml`. `make
signoff TOP_RELEASE=1.1` signs off release 1.1's top with release 1.0's
partition, and `TOP_RELEASE=1.0` release 1.0, as before; their scripts and
patches are unchanged. `make rel12-bench` runs the 1.2 bench and `make
rel12-bench-1v1` the 1.2 bench on release 1.1's RTL, whose three runs with
the new cases must fail (D2DRX Flow Notes, section 6), and `make
chan-rel12-case` checks that the partition's ECO script stops on a
renamed fill register. The whole 1.2 run has not been made in one piece
yet.
`make rel11-model`, `make rel11-bench` and `make rel11-bench-1v0` run the
patched model's tests, the 1.1 bench, and the 1.1 bench on release 1.0's
RTL, whose run `revision` must fail (D2DRX Flow Notes, section 5).
`make top-rel11-ndr-probe` runs the router's first iteration on release
1.0's routed top with the clock tree's non-default rules taken off (section
5.4), and `make pictures TOP_VARIANT=rel11` draws the 1.1 top.
`make bench-slip` (about 32 minutes) runs the testbench with synchronizer slips, and
`make size-table` the per-unit size tables. Results go under `build/` (a link
to a folder outside the checkout is fine).
