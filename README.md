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

![Routed d2drx_chan partition, units coloured west to east](runs/2026-12-20-signoff-all-chan.png)

The picture shows the routed partition of `make signoff`: capture registers
at the west edge, then the 18 wire loops, lane repair, the 16 aligners and
the 17 elastic buffers, with the read side at the east edge.

## Status

The partition `d2drx_chan` is **signed off** (SIGNOFF PASS, 26 checks
passed). The top `d2drx` is **not signed off**. After a timing ECO on its
routed database (`make top-eco`), its sign-off reads SIGNOFF OPEN with 28 checks passing: slack,
electrical and every other check pass, and the static IR check stays open
under a pending row that starts with `tool:`, because the check loads each
hardened partition as one node at its centre (Open items). The own stand-in
for that check fails too, so the top's supply grid is not closed. Both
levels were built by one `make signoff` run from a clean checkout (run
record 2026-12-20-signoff-all, commit 2c1f938), whose partition layout its
first attempt had built at commit e296903 with the same flow inputs; its own
verdict for the top, before the ECO, was SIGNOFF FAIL on slack (setup
-11.0 ps, hold -28.9 ps). Runs are listed in `runs/runs.rst`.

**RTL freeze.** The RTL was frozen at commit ecc43b1. One change followed,
with the crossing check's report as its reason: `mgmt_req_ready` is gated by
the decoder's synchronized reset instead of the raw `core_rst_n` (commit
d4a2631), because the raw pin reached the request registers through the
accept logic. The die outline is 192.284 x 384.568 um, 73,946.3 um2 (D2DRX
Specification, section 9.1). After the freeze an RTL change needs a reason
from a report, a review or a failing test.

The targets of the requirements are listed below against the measured
results. "make signoff" is the run of 2026-12-20 at commit 2c1f938 (run
record 2026-12-20-signoff-all): the routed databases of both levels, their
sign-off runs and the project's own checks on them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock setup, SS | 1.125 GHz met | partition +51.9 ps; top +1.2 ps after the ECO (-11.0 ps before); flat -11.0 ps on 4 endpoints after the ECO (miss, own check) | make signoff and top-eco: sign-off, `make flat-timing` |
| Word clock setup, SS | 1.0 GHz met | partition +51.9 ps worst of both clocks | make signoff, partition sign-off |
| Hold, SS and FF | met in every mode | partition +5.5 ps at FF (func and shift); top +3.5 ps at FF in shift, +8.3 ps at FF and +25.1 ps at SS in func after the ECO (-28.9 ps at SS before); flat +0.3 ps at FF after the ECO | make signoff and top-eco: sign-off, `make flat-timing` |
| Stream rate | `bench_stream_gbps` at least 1023.5 | 1024.000 Gb/s | make signoff, bench |
| Partition utilization | 57% at the start | 57.0% at floorplan, 61.1% routed | make signoff, `make layout-checks` |
| Channels between partitions | at most 12 um | 10.518, 10.710, 10.518 um | make signoff, `make layout-checks` |
| SLVT share | at most 32% of cells | partition 20.8%, top 11.7% | make signoff, `make layout-checks` |
| rx_wclk insertion | at most 350 ps from the partition pin | 303.5 ps max, 287.4 ps mean at SS; 272.8 ps flat | make signoff, `make chan-summary`, `make flat-timing` |
| core_clk insertion | at most 595 ps from the block pin | 337.2 ps at SS, flat | make signoff, `make flat-timing` |
| Skew, partition domains | at most 80 ps | rx_wclk 34.2 ps, core_clk 9.8 ps at SS | make signoff, `make flat-timing` |
| Skew, core_clk through the hierarchy | at most 100 ps | 74.0 ps at SS, 54.5 ps at FF over 8,691 registers | make signoff, `make flat-timing` |
| Scheduled offsets | each within 110 ps | SRAM pins -65.2 to -71.4 ps at SS, -46.2 to -53.0 ps at FF (planned -80 at SS) | make signoff, `make flat-timing` |
| Hold-buffer area | under 8% of cell area per level | partition 2.74%, top 5.05% (6.05% after the ECO) | make signoff and top-eco, `make layout-checks` |
| M7 reservation | a third of the tracks free | 1,000 of 3,004 tracks blocked, no wire inside | make signoff, `make layout-checks` |
| Static IR drop | partition 1.0%, top 2.0%, 3% in all | partition 0.49% (3.4 mV) at TT; top: the check reads VDD 8.76%, VSS 10.14% at a partition's single node (tool: see Open items); the top's own cells VDD 3.91%, VSS 6.72% (miss) | make signoff and top-eco: sign-off, `make layout-checks` |
| Scan chains | every chain shifts | 44 chains of both levels | make signoff, `make scan-shift` |
| No unknown control output after reset | four-state simulation | both levels pass | make signoff, `make xsim` |
| Coverage | 90% of lines and branches | partition 99.2% / 98.0%, top 98.3% / 96.4% | make signoff, sign-off; CI |
| Mutants | 85% of 30, 70% of 20 in control | partition 93.3%, control 90.0%; top 90.0%, control 85.0% | make signoff, sign-off |
| Size | about 117,000 placed cells | 4 x 53,731 + 29,890 = 244,814 after the ECO (miss) | make signoff and top-eco, sign-off |
| Testbench time | under 40 s | 45 s in the partition's sign-off run (miss) | make signoff, sign-off |

## Open items

Each unmet item stands in `signoff/pending` with its figure.

* Top timing after the ECO: sign-off reads +1.2 ps at SS on the paths from
  `mgmt_req_valid` to the decoder's clock-gate enables, and flat timing
  (`make flat-timing` on the ECO database with the flow's SPEF) -11.0 ps on
  the same four paths. The path keeps a hold buffer on its input and the
  47 ps setup of the ICG. The ECO database is the flow variant `eco` of the
  make signoff build; `make signoff` does not run the ECO stage yet.
* Static IR drop at the top. The sign-off's `ir` check loads each hardened
  partition as one node at its centre that draws all 44.6 mA of the
  partition, so its figures (VDD 8.76%, VSS 10.14% at `u_chan3`) describe no
  real drop. This is listed with a reason that starts with `tool:`. The
  stand-in in `make layout-checks` judges the top's own cells in the same
  analysis, and fails as well: VDD 3.91% in the SRAM band, VSS 6.72% at the
  east edge, 73 um from the nearest assumed VSS bump. The top's grid and the
  bump assumption need work.
* The flow SDCs bound the resets toward `scan_clk` since commit 57c3770, which
  the run did not have: its top reported -2,170.6 ps at `fa_valid` in the
  flow (not in sign-off) and spent its setup repair there.
* Size (review finding F1): 244,814 placed cells against about 117,000.
* Testbench time: 45 s against 40 s.
* `EB_DEPTH` is 11 (review finding F2); the randomized synchronizer slips of
  review finding R9 are not simulated.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `d2drx_pkg.sv` holds the shared sizes |
| `models/` | simulation model of the `fakeregfile_128x64` SRAM with the LEF's pins |
| `tb/` | self-checking top-level testbench and its vectors (`tb/vectors`, generated) |
| `model/` | Python reference model; `model/gen_vectors.py` writes `tb/vectors` |
| `constraints/` | SDC by level and mode (`func`, `shift`) for sign-off, and the flow's SDC (`flow`) with the mode ports free |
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

It writes the SRAM view for sign-off's power (`make sram-view`) and runs,
side by side, `signoff run --only lock,design,bench,mutants,coverage`
on the top and `--only lock,design,bench,coverage` on the partition, the
Verilator lint, the model's pytest suite, the four-state reset simulation,
the partition flow through global placement with its CI checks and early
sign-off (`scripts/ci_flow.sh`), the top's synthesis and early sign-off, and
the failing cases of the project's own checks. Logs are in `build/test/`.

`make signoff THREADS=7` builds both levels to GDS (`chan-abstract`,
`top-final`), runs `signoff run --record` on the partition beside the top's
build and then on the top, and then the project's own checks: `scan-shift`,
`xsim`, `flat-timing`, `layout-checks` and the flat-timing failing case. From
a clean checkout it took about 4 hours (run record 2026-12-20-signoff-all)
and runs outside CI. Results go under `build/` (a link to a folder outside
the checkout is fine).
