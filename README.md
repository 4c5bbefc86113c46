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

![Routed d2drx_chan partition, units coloured west to east](runs/2026-12-20-chan-route.png)

The picture shows the routed partition: capture registers at the west edge,
then the 18 wire loops, lane repair, the 16 aligners and the 17 elastic
buffers, with the read side at the east edge.

## Status

The design is **not signed off**. Both levels are routed to GDS and
`signoff run` has run whole on both. The partition's verdict is SIGNOFF
FAIL with 24 checks passing, on hold in shift mode and on the slew of the
unbuffered `scan_en` net. The top's verdict is SIGNOFF FAIL with 21 checks
passing, on slack, electrical, crossings, macros, grid, IR, LVS (one VSS
open) and levels. Every figure below names
the run behind it; runs are recorded in `runs/runs.rst`.

**RTL freeze.** The RTL is frozen at commit ecc43b1 (`rtl/`, `models/`,
unchanged since). The routed runs called for no RTL change: their misses lie
in the flow and the constraints. The die outline is 192.284 x 384.568 um,
73,946.3 um2 (D2DRX Specification, section 9.1). After the freeze an RTL
change needs a reason from a report, a review or a failing test.

The targets of the requirements are listed below against the measured
results. "chan-route" and "top-route" are the routed databases of
2026-12-20 (run records of those names), built with the flow of commit
917a240 and the routing fixes of commit cfa6264; the
sign-off runs read them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock setup, SS | 1.125 GHz met | partition +58.8 ps, top +18.9 ps, TNS 0 | chan-route and top-route sign-off |
| Word clock setup, SS | 1.0 GHz met | partition +58.8 ps worst of both clocks | chan-route sign-off |
| Hold, SS and FF | met in every mode | partition func +7.5 ps at FF; shift -93 ps at SS, -70 ps at FF (miss); top func -36.8 ps at SS (miss) | chan-route and top-route sign-off |
| Stream rate | `bench_stream_gbps` at least 1023.5 | 1024.000 Gb/s | chan-route sign-off, bench |
| Partition utilization | 57% at the start | 57.0% at floorplan, 60.5% routed | `make layout-checks` on chan-route |
| Channels between partitions | at most 12 um | 10.518, 10.710, 10.518 um | `make layout-checks` on top-route |
| SLVT share | at most 32% of cells | partition 21.2%, top 11.8% | `make layout-checks` |
| rx_wclk insertion | at most 350 ps from the partition pin | 343.9 ps max, 311.6 ps mean at SS | chan-route summary |
| core_clk insertion | at most 595 ps from the block pin | 336.3 ps at SS, flat | `make flat-timing` |
| Skew, partition domains | at most 80 ps | rx_wclk 44.8 ps, core_clk 15.1 ps at SS | chan-route summary |
| Skew, core_clk through the hierarchy | at most 100 ps | 80.0 ps at SS, 47.1 ps at FF over 8,691 registers | `make flat-timing` on both routed levels |
| Scheduled offsets | each within 110 ps | SRAM pins -35.9 to -49.9 ps at SS routed (planned -80; -72 after the tree) | `make flat-timing` |
| Hold-buffer area | under 8% of cell area per level | partition 2.03%, top 5.23% | `make layout-checks` |
| M7 reservation | a third of the tracks free | 1,000 of 3,004 tracks blocked, no wire inside | `make layout-checks` on top-route |
| Static IR drop | partition 1.0%, top 2.0%, 3% in all | partition 0.47% (3.3 mV) at TT; top VDD 9.36% (65.5 mV, miss), VSS not in one piece | chan-route and top-route sign-off |
| Scan chains | every chain shifts | 44 chains of both levels, 46 checks pass | `make scan-shift` on the routed databases |
| No unknown control output after reset | four-state simulation | both levels pass | `make xsim` |
| Coverage | 90% of lines and branches | partition 99.2% / 98.0%, top 98.3% / 96.4% | chan-route sign-off; CI |
| Mutants | 85% of 30, 70% of 20 in control | partition 93.3%, control 90%; top 90.0%, control 85.0% | chan-route and top-route sign-off |
| Size | about 117,000 placed cells | 4 x 52,789 + 29,365 = 240,521 (miss) | chan-route and top-route sign-off |
| Testbench time | under 40 s | 47.2 s (miss) | `scripts/run_bench.sh` |

## Open items

Each unmet item stands in `signoff/pending` with its figure.

* `scan_en` is unbuffered at both levels (slew up to 258 ns in the
  partition), and shift-mode hold misses on the functional paths between the
  word-clock and core-clock trees. The flow's SDC holds `scan_en` and
  `test_mode` by case analysis, so repair skips the net and never times shift
  paths. The fix is a flow SDC that leaves both free and adds `scan_clk`,
  while the sign-off modes keep the case analysis; it needs new placements
  and routes.
* The top was balanced on the partition's tree-stage latency (202.5 ps)
  rather than its routed latency (187.7 ps), and was not rebuilt on the
  routed views. Its hold misses on the scan inputs of the partitions follow.
* The top's south-most VSS rail in the strip and the top region is not
  joined to the straps (`grid`), which also stopped the flow's drop analysis.
* The crossing check takes the partitions' `core_rst_n` pins for
  non-register loads of the reset.
* The top's VDD drop is 9.36% against its 2.0% share, at the assumed M9
  bumps; the cause has not been traced.
* The top was laid out with the partition's tree-stage LEF, which differs
  from the routed one in its implant obstructions (`macros`).
* Size (review finding F1): 240,521 placed cells against about 117,000.
* `make signoff` exists but has not run whole from a clean checkout: its
  steps were run one by one on the session's databases (run table).
* Detailed routing took 97 minutes for the partition and 95 for the top,
  mostly on M2, because the platform's one layer adjustment of 0.25
  overrides `ROUTING_LAYER_ADJUSTMENT`.
* `EB_DEPTH` is 11 (review finding F2); the randomized synchronizer slips of
  review finding R9 are not simulated.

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
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, Python 3.11
with pytest, and ImageMagick (`make pictures`). `.ci/run` checks that they
are present and installs pytest if it is missing.

## Building and testing

The test command is

    make test

It runs, side by side, `signoff run --only lock,design,bench,mutants,coverage`
on the top and `--only lock,design,bench,coverage` on the partition, the
Verilator lint, the model's pytest suite, the four-state reset simulation,
the partition flow through global placement with its CI checks and early
sign-off (`scripts/ci_flow.sh`), the top's synthesis and early sign-off, and
the failing cases of the project's own checks. Logs are in `build/test/`.

`make signoff` builds both levels to GDS (`chan-abstract`, `top-final`),
runs `signoff run --record` on each level and then the project's own checks:
`scan-shift`, `xsim`, `flat-timing`, `layout-checks` and the flat-timing
failing case. It takes hours and runs outside CI. Results go under `build/`
(a link to a folder outside the checkout is fine).
