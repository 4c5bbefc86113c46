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

<img src="runs/2026-12-21-signoff-all-top.png" alt="Routed d2drx top with its four partitions" width="220">

The picture shows the routed top of the closure run after its ECO stage: the
four partitions in a column, the port buffers along the west edge (green),
and in the strip to the east the eye scan (yellow) around the SRAM stacks,
the training controller (cyan), the management decoder (magenta) and the
output registers at the east edge (red).

## Status

The block is **not signed off**. The last run with SIGNOFF PASS at both
levels is the closure run (run record 2026-12-21-signoff-all): the partition
`d2drx_chan` with 27 checks (28 with `--release`) and the top `d2drx` with
29, on the top after its ECO stage. Its layouts come from commits 2c1f938
(partition), 5e990e2 (top) and 04cea33 (ECO stage), and flat timing missed
hold in shift mode on two endpoints there, which neither sign-off saw.

The partition's timing views now carry the arcs of `scan_clk` (commit
77be970), so that the top's flow and sign-off time the partitions' boundary
in shift mode. `make signoff` with them (run record 2026-12-21-signoff-views,
commit 70486de) gave SIGNOFF PASS on the partition, also with `--release`,
and SIGNOFF FAIL on the top: one shift-mode hold path (-7.1 ps at SS) that
the ECO stage did not repair because it read the functional SDC, and
`scan_clk` unconstrained in the functional mode. The ECO stage now reads the
flow's SDC and the functional SDC holds `scan_clk` at 0. With the latter,
`signoff run --only constrained` passed on that run's top. A third
`make signoff` with both fixes and a top setup margin of 10 ps (run record
2026-12-21-signoff-rerun, commit 3d5215e) gave SIGNOFF PASS on the
partition again. Its host took 3 hours 15 minutes for the partition's
layout, and the run was stopped before the top's sign-off, so no full run
has judged these fixes yet. Release 1.0 is not made. Runs are listed in
`runs/runs.rst`.

**RTL freeze.** The RTL was frozen at commit ecc43b1. Two changes followed.
`mgmt_req_ready` is gated by the decoder's synchronized reset (commit
d4a2631, from the crossing report), and commit 0869591 answers cases 3 to 5
of the second review of the plan and the flat-timing miss on
`mgmt_req_valid` (D2DRX Design Review, section 2). The die outline is
192.284 x 384.568 um, 73,946.3 um2, and the partition's 148.284 x 87.210 um
(D2DRX Specification, section 9.1). After the freeze an RTL change needs a
reason from a report, a review or a failing test.

The targets of the requirements are listed below against the measured
results. "closure run" is the run of record 2026-12-21-signoff-all,
"views run" that of record 2026-12-21-signoff-views (commit 70486de), and
"rerun" that of record 2026-12-21-signoff-rerun (commit 3d5215e).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock setup, SS | 1.125 GHz met | closure run: partition +51.9 ps, top +7.5 ps, flat +3.3 ps; views run: partition +52.3 ps, top +2.0 ps, flat -2.7 ps on 2 endpoints (miss, own check); rerun: partition +52.9 ps, top -0.1 ps on 1 endpoint on the routed database before the ECO, which did not finish | sign-off, `make flat-timing` |
| Word clock setup, SS | 1.0 GHz met | partition +51.9 ps, worst of both clocks | closure run, partition sign-off |
| Hold, SS and FF | met in every mode | closure run: partition +5.5 ps at FF, top +7.5 ps at FF, flat shift -11.6 ps at SS (2 endpoints, miss); views run: partition +5.0 ps at FF, top func +5.7 ps at FF, top shift -7.1 ps at SS on 1 endpoint (miss, sign-off), flat shift -7.3 ps at SS and -4.8 ps at FF on the same endpoint; rerun: partition +5.1 ps at FF, top -4.2 ps at FF on 13 endpoints on the routed database before the ECO | sign-off, `make flat-timing` |
| Stream rate | `bench_stream_gbps` at least 1023.5 | 1024.000 Gb/s | closure run, bench |
| Partition utilization | 57% at the start | 57.0% at floorplan, 61.1% routed | closure run, `make layout-checks` |
| Channels between partitions | at most 12 um | 10.518, 10.710, 10.518 um | closure run, `make layout-checks` |
| SLVT share | at most 32% of cells | partition 20.8%, top 10.8% | closure run, `make layout-checks` |
| rx_wclk insertion | at most 350 ps from the partition pin | 303.5 ps max, 287.4 ps mean at SS; 272.9 ps flat | 2026-12-20-signoff-all, `make chan-summary`; closure run, `make flat-timing` |
| core_clk insertion | at most 595 ps from the block pin | 344.6 ps at SS, flat | closure run, `make flat-timing` |
| Skew, partition domains | at most 80 ps | rx_wclk 34.2 ps, core_clk 9.8 ps at SS | closure run, `make flat-timing` |
| Skew, core_clk through the hierarchy | at most 100 ps | 79.5 ps at SS, 54.9 ps at FF over 8,743 registers | closure run, `make flat-timing` |
| Scheduled offsets | each within 110 ps | SRAM pins -61.6 to -46.9 ps at SS, -43.7 to -30.3 ps at FF; partition core_clk registers +3.5 to +18.0 ps at SS | closure run, `make schedule` |
| Hold-buffer area | under 8% of cell area per level | partition 2.74%; top 6.54% (closure run, 3,424 cells) and 7.31% (views run, 3,911 cells, 476 of them from the ECO stage) | `make layout-checks` |
| M7 reservation | a third of the tracks free | 1,000 of 3,004 tracks blocked, no wire inside | closure run, `make layout-checks` |
| Static IR drop | partition 1.0%, top 2.0%, 3% in all | partition 0.49% (3.4 mV); top VDD 1.16% (8.1 mV), VSS 1.54% (10.7 mV); 2.02% in all | closure run: sign-off, `make layout-checks` |
| Scan chains | every chain shifts | 44 chains of both levels | closure run, `make scan-shift` |
| No unknown control output after reset | four-state simulation | both levels pass | closure run, `make xsim` |
| Coverage | 90% of lines and branches | partition 99.2% / 98.0%, top 98.2% / 96.3% | closure run, sign-off; CI |
| Mutants | 85% of 30, 70% of 20 in control | partition 93.3%, control 90.0%; top 90.0%, control 85.0% | closure run, sign-off |
| Size | about 117,000 placed cells (an estimate) | 4 x 53,731 + 30,069 = 244,993; 219,485 synthesized (D2DRX Specification, section 2.1) | closure run, sign-off |
| Testbench time | under 40 s | 40.1 s alone at 36da4a3; in the views run's sign-off runs 54.9 s (partition) and 52.2 s (top), beside other runs (miss) | `scripts/run_bench.sh`; sign-off |
| CI time | aim of 20 minutes | 844 s (14.1 min) at af1cbf2 and 793 s at 70486de, both beside other runs; 1,501 s (25.0 min) at 3d5215e beside the rerun's partition layout on a slower host (miss) | CI dry runs in clean clones with an empty HOME |

## Open items

Each open miss stands in `signoff/pending` with its figures.

* The top's sign-off in the views run: shift-mode hold of -7.1 ps at SS on
  `u_chan2/ch_error` into `u_repair_ctrl/error_q[2]`, and `scan_clk`
  without a constraint in the functional mode. Both fixes are committed
  (the ECO stage reads the flow's SDC, the functional SDC holds `scan_clk`
  at 0), and a full `make signoff` with them has not run. With the new
  functional SDC, `signoff run --only constrained` passed on the views
  run's top, so that check has no row in `signoff/pending`. In the rerun
  the routed top read shift-mode hold of +4.2 ps at SS and -4.2 ps at FF
  on 12 endpoints before the ECO, whose database was not finished.
* Flat timing in the views run: the same shift-mode endpoint (-7.3 ps at SS,
  -4.8 ps at FF), and setup -2.7 ps at SS on two endpoints in the
  functional mode, from the port `mgmt_rsp_ready` and from
  `u_stream_out/ch_rd_en` into a partition, where the top's sign-off read
  +2.0 ps. In the rerun, flat timing on the routed top before the ECO gave
  setup -0.1 ps at SS on 1 endpoint and hold -4.7 ps at FF on 15, with
  shift mode passing.
* One clean run: no single `make signoff` at one commit has yet given
  SIGNOFF PASS at both levels with every own check passing. The rerun
  stopped before the top's sign-off, on a host where the partition's
  layout took 3 hours 15 minutes at 7 threads (1 hour 45 minutes before).
* Cross-channel deskew range (review finding R9): with random synchronizer
  slips (`make bench-slip`), 2.6 ns between channels never overflows, so the
  overflow one word beyond the stated range is not seen. With every change
  slipped, the stated edges fail at some phases. Second-review case 3 is
  covered with a burst error that delays the late channels, because from the
  ports the DESKEW write always lands a few tens of cycles after a marker.
* Size: 244,993 placed cells against the estimate of about 117,000 (review
  finding F1, D2DRX Specification, section 2.1). This is not a target, and
  the specification gives the measured size by unit.
* Testbench time: 40.1 s alone, and over 50 s inside sign-off runs beside
  other runs, against 40 s.
* Release 1.0 is not made.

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

`make signoff THREADS=8 CHAN_THREADS=7` builds both levels to GDS
(`chan-abstract`, `top-final`, `top-eco`), runs `signoff run --record` on
the partition beside the top's build and then on the top, and then the
project's own checks side by side: `scan-shift`, `xsim`, `flat-timing`,
`layout-checks`, `views` (the hand-off views and their check), `schedule`
(the scheduled clock offsets), and the failing cases of flat timing, the
views and the schedule. `CHAN_THREADS` pins the partition's layout to the
thread count that it was built with, and `RELEASE=1` runs each level's
sign-off once more with `--release` after its recorded run. A stage is
redone only when its database or its scripts are newer, so a run whose
layout inputs are unchanged redoes the sign-off and the checks alone. From a
clean checkout it took about 4 hours and 45 minutes in the views run and
runs outside CI. On the host of the rerun, the partition's layout alone took
3 hours 15 minutes at 7 threads, its detailed route 136 minutes.
`make bench-slip` (about 32 minutes) runs the testbench with synchronizer slips, and
`make size-table` the per-unit size tables. Results go under `build/` (a link
to a folder outside the checkout is fine).
