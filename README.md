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

![Placed d2drx_chan partition, units coloured west to east](runs/2026-12-20-chan-place.png)

The picture shows the placed partition at depth 11: capture registers at
the west edge, then the 18 wire loops, lane repair, the 16 aligners and the
17 elastic buffers, with the read side at the east edge.

## Status

The design is **not signed off**. The RTL, testbench, reference model,
constraints and flows of both levels exist at full size, and both levels are
placed at 1.125 GHz and 1.0 GHz. Clock trees, routing, GDS and the full
sign-off run are the next stage. Every figure below names the run behind it.

The targets of the requirements are listed below against what has been
measured so far. "Placed" figures are at SS with placement parasitics and
ideal clocks, from the run table in `runs/`; they are estimates until the
clock tree and routing are built.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, placed setup | 1.125 GHz, within 5% of the period at placement | partition +70.4 ps, top +1.6 ps, TNS 0 | chan-place 3 at dd86da8; top-place 3 at ecc43b1 |
| Word clocks, placed setup | 1.0 GHz, within 5% at placement | partition +58.9 ps, top +22.3 ps, TNS 0 | same runs |
| Hold at FF | met in both modes | top -11.6 ps at SRAM write pins before the clock advance; not yet judged with a tree | top-place 3 at ecc43b1 |
| Stream rate | 1.024 Tb/s (`bench_stream_gbps` at least 1023.5) | 1024.000 Gb/s, 8 of 9 cycles | bench workload, `signoff --only bench` at 8fa1b2a |
| Partition utilization | 57% at the start | 57.0% at floorplan, 56.4% placed | chan-place 3 at dd86da8 |
| Channels between partitions | at most 12 um | 10.518, 10.710, 10.518 um | top-place 3 at ecc43b1 |
| Outline | 2:1, partitions in a column on the west | 192.284 x 384.568 um; partition 148.284 x 87.210 um | top-place 3 at ecc43b1 |
| SLVT share | at most 32% of cells | partition 19.5%; top not counted yet | chan-place 3 at dd86da8 |
| Size | about 117,000 placed cells | 4 x 48,898 + 25,656 = 221,248 before the clock tree | chan-place 3, top-place 3 |
| Testbench | all runs pass, under 40 s together | 12 of 12 pass; 47.2 s together (miss) | `scripts/run_bench.sh` at 8fa1b2a |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 | `signoff --only lock,design,bench,mutants` at 8fa1b2a |
| Skew, insertion, offsets, hold-buffer area, IR drop | section "Targets" of the requirements | not measured: no clock tree or power analysis yet | none |

## Open items

Each unmet item stands in `signoff/pending` or in the review table with its
figure.

* Size (review finding F1): the partition synthesizes to 49,696 cells at
  depth 11 against an estimate of 25,000, and the forecast of placed cells
  is about 221,000 against about 117,000. No synthesis setting reduced it;
  the wire loops, elastic buffers and aligners are 1.8 to 4 times their
  estimates (D2DRX Specification, section 2.1).
* `EB_DEPTH` is 11. The count rule alone would pick 8, the smallest depth,
  but the deskew range at 8 is not positive; 11 is the smallest depth at
  which two words of lane skew train at every swept phase (run record
  2026-12-20-bench in `runs/`, review finding F2).
* The testbench takes 47.2 s against its 40 s aim, mostly in the skew
  run's 16-phase sweep beyond the deskew range and the two eye-scan runs.
* The randomized synchronizer slips of review finding R9 and word clocks
  of different channels out of phase are not simulated; the deskew range
  across channels is derived, not measured.
* Clock trees, the scheduled SRAM clock advance, routing, GDS, the full
  `signoff run` at both levels, flat timing, scan shift simulation, the
  four-state reset check and the IR analysis are not done yet, so the
  clock, hold, IR and hold-buffer targets are not measured. The RTL is not
  frozen.
* Placement figures rest on ideal clocks and on the partition's abstract of
  a placed database without a clock tree; they are estimates.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `d2drx_pkg.sv` holds the shared sizes |
| `models/` | simulation model of the `fakeregfile_128x64` SRAM with the LEF's pins |
| `tb/` | self-checking top-level testbench and its vectors (`tb/vectors`, generated) |
| `model/` | Python reference model; `model/gen_vectors.py` writes `tb/vectors` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS configuration, hooks and Python floorplan generators by level |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's limits |
| `views/` | black-box views of the analog front end (`d2drx_afe`) |
| `doc/` | specification, interface reference, review table, integration notes |
| `runs/` | run table, run records and layout pictures |
| `scripts/`, `tests/` | test driver, CI flow check, floorplan check and their failing cases |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its verdict SIGNOFF PASS counts as signed off. It also uses
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator 5, Python 3.11 with pytest, and
ImageMagick (`make pictures` reduces the placement pictures in `runs/`). `.ci/run` checks that they are present
and installs pytest if it is missing.

## Building and testing

The test command is

    make test

It runs, side by side, `signoff run --only lock,design,bench,mutants` on the
top and `--only lock,design,bench` on the partition, the Verilator lint, the
model's pytest suite, the partition flow through global placement with its
CI checks and early sign-off (`scripts/ci_flow.sh`), the top's synthesis and
early sign-off, and the failing cases of the project's own checks. Logs are
in `build/test/`. The bench alone runs with `bash scripts/run_bench.sh`.

The flow targets are `make chan-place chan-abstract` for the partition and
`make top-place` for the top; results go under `build/` (a link to a
folder outside the checkout is fine).
