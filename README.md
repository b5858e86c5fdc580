# Inquill-VTX

Inquill-VTX is the vertex processor of a proton-therapy range telescope, built
in IHP SG13G2. It receives silicon-strip clusters over a 12-bit double-data-rate
link at 50 MHz, forms space points in two tracker stations, joins them into
straight tracks, pairs every new track with up to eight earlier ones, finds the
closest approach of each pair in fixed point in two geometry lanes, and
accumulates the midpoints in a 4,096-bin histogram that is streamed out once a
frame. The core runs at 120 MHz with seven SRAM macros, inside a 53-pad
wire-bond ring whose bottom edge keeps the bond-finger order of the previous
part.

Release 1.0 is tag `v1.0` (commit `1f91ce7`). Runs L8 and C10 built it with
`make -j2 signoff` from a clean checkout. Every database, netlist and view
equals that of the earlier runs L7 and C9 byte for byte, and the GDS files
differ only in their time stamps. The later commits add tests and
documents and change no input of any build stage. The design is **not
signed off**. The geometry lane (`vtx_lane`) passes sign-off (SIGNOFF PASS,
run L8). The chip is routed, sealed and filled, and its sign-off run ended
SIGNOFF OPEN, every check passing except one that is open as the command's
own (`tool:` row in `signoff/pending`): the top-layer rule counts the bond
pads' TopMetal2 pins. The RTL is frozen, with a 3,300 x 1,319.22 um core in
a 4,020 x 2,045 um die.

![vtx_chip after routing, run C9 (C10 is the same layout)](runs/vtx_chip_route.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput at 2 lanes | 7.5 M tracks/s at least | 7.5003 M tracks/s, 60.002 M pairs/s, lanes 100% busy | bench run `workload` |
| Lanes | 2 or 3 | 2 | trial synthesis |
| Cells | about 32,000 (estimate) | 71,224 after synthesis without buffers: top 43,256, lane 13,984 each | C10, L8 |
| Core clock, slow corner, func | 8.333 ns, WNS 0 | chip +0.181 ns, lane +0.037 ns, worst over every mode and corner | C10 sign-off, L8 |
| Hold, every corner | met | chip +0.045 ns (`shift`, slow), lane +0.147 ns | C10 sign-off, L8 |
| Output stream, func | 3.5 ns setup, 1.5 ns hold at the pins | setup +3.438 ns (slow), hold +5.295 ns (slow), one corner a session | `make stream-chip` and sign-off on C10 |
| Starting utilization | 52% | 52.0% at the floorplan, 55.6% routed | C10 |
| Core aspect | about 2.5:1 | 3,300 x 1,319.22 um, 2.50:1; die 8,220,900 um2 within the outline goal | C10 sign-off |
| Scan | four chains within 5% | 2,824 to 2,828 flops, lane segments included, 0.14% apart; flushed at gate level | `make own-scan-shift-chip` in C10 |
| Bottom pad edge | inherited order, 28 pads | in order at a 120 um pitch | `make own-pad-ring` in C10, `tests/pad_table.py` on C9 (the same DEF) |
| Mutants | 26 of 30, 14 of 20 | chip 28 of 30, 18 of 20; lane 29 of 30, 18 of 20. The seven survivors (chip 4, 24, 98, 110; lane 21, 108, 109) change nothing at the pads, which `make bank-proof` proves | CI bench run on the final commit, lane run in `runs/lane_mutants.rst`; C10's own run (release testbench) chip 28 of 30, 18 of 20, lane 28 of 30, 18 of 20 |
| Coverage | 90% lines and branches | 99.0% lines, 98.4% branches | C10 sign-off |
| Static IR drop | 2.5% (top), 0.5% (lane) | chip 0.727% (VDD) and 0.388% (VSS) with the supply pads as sources, lane 0.07% | C10 sign-off, L8 |
| Port register skew | within the period's share | `rx_clk` 0.348 ns against 0.6 at the slow corner; every clock and mode met | C10 sign-off |
| DRC, LVS, seal ring and fill | clean | seal ring and fill in, LVS matches, and the kit deck (main and extra rules, density) finds nothing outside the lanes, which sign-off takes as checked in their own run | C10 sign-off |

Figures that involve SRAM timing use the kit's Liberty models of the macros.
The lane's timing at the chip level comes from its own views, which carry
the lane's extracted wires from C9 on. Flat timing of both levels (`make
own-flat-timing` in C10) gives +0.181 ns setup and +0.045 ns hold over every
mode at the slow and fast corners, equal to sign-off's.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vtx_chip` is the top |
| `tb/`, `tests/` | self-checking chip testbench, case generator and generated cases |
| `model/` | Python reference model, bit-exact from clusters to histogram |
| `constraints/` | SDC for the modes `func`, `shift` and `bist`, and for the lane |
| `flow/` | Yosys synthesis and the OpenROAD stage scripts of both levels |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes, implementation flow, unit sections, floorplan, pad table, design review |
| `runs/` | runs table, run records and layout pictures |

## Building and testing

The tools are Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 PDK under `$PDK_ROOT`. The project's
sign-off is the installed `signoff` command, which the project needs and does
not contain.

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: bank testbench, chip bench with mutants and coverage, the lane through placement with its checks, early sign-off of both levels, the floorplan check |
| `make route-lane`, `make views-lane` | the lane through routing, or to its GDS and timing views |
| `make place-chip`, `make final-chip`, `make gds-chip` | the chip through placement, through ECO and extraction, or to its sealed and filled GDS |
| `make own-checks` | the project's own checks: four-state simulation of RTL and netlists, memory BIST from SPI on RTL and on the layout netlists, scan shift through every chain, flat timing, port register skew, SRAM path depth, pad ring, minimum metal area of the whole GDS |
| `make -j2 signoff` | both levels from a clean checkout to GDS, `signoff run` on each (the lane's beside the chip's flow), then the own checks |
| `make stream-chip` | the stream outputs' setup and hold at each corner in a session of its own |
| `make handoff`, `make handoff-check` | the hand-off views of both levels into `build/handoff`, and their read-back in OpenSTA |
| `make own-faults` | each own check against a copy of its input with one defect, which it must reject |
| `make bank-proof` | the k-induction proofs of the histogram bank, the BIST controller, the lane and the even track slopes from the link to the lanes |

`build/` holds every output and is never committed. A stage reruns only when
the content of its inputs changes, and each level's `stage_times.txt` records
the wall time of every stage. `THREADS` is pinned at 8, because a stage's
result depends on it; at 8 threads the same commit gives the same database
(runs C7 and C8, C9 and C10).

## Status

The RTL is frozen. A later change needs a reason from a report, a review
finding or a failing test.

Open, listed in `signoff/pending` with its figure, as a row of the sign-off
command itself (`tool:`):

- The top-layer rule counts the 33 signal ports, which are the bond pads'
  pins on TopMetal2, as a wire-bond pad's must be. Stand-in: the floorplan
  check (`make own-pad-ring`) finds no signal wire above Metal5, and sign-off
  measures no wire on TopMetal1 or TopMetal2.

The DRC check passes, with the lanes taken as checked in their own run. The
kit deck's extra rules mark 364 minimum-area polygons (230 `M2.d`, 121
`M3.d`, 13 `M4.d`) in sign-off's view of the chip, all inside the two lanes,
because that view holds the wires of the lane's top cell without the lane's
via cells (counted in C9 and C10, as in C7). `make own-min-area`
(`tests/min_area.py`) applies the kit's `M1.d` to `M5.d` to the whole GDS,
merged through the hierarchy, and finds nothing below the minimum.

Sign-off runs of release 1.0 (`runs/clean_rebuild.rst`):

| Run | Command | Verdict |
|---|---|---|
| L8 | `signoff run signoff/vtx_lane.toml` in `make -j2 signoff` | SIGNOFF PASS, 28 passed |
| C10 | `signoff run signoff/vtx_chip.toml` in `make -j2 signoff` | SIGNOFF OPEN, 30 passed, open: routing (`tool:` row) |
| L7 | `signoff run --release` on the lane | SIGNOFF PASS |
| C9 | `signoff run --release` on the chip, beside the lane's report | SIGNOFF FAIL, 30 passed, failed: routing (the `tool:` row, which a release cannot carry) |
| L8, C10 | `make own-checks` in `make -j2 signoff` | 0 of 12 failed; `make -j2 signoff` exits 0 |
| C10 | `make handoff`, `make handoff-check` from the clean checkout | PASS, every mode's and corner's worst slack equal to sign-off's |

Listed weaknesses: the designed clock trunk (`flow/vtx_chip/cts_trunk.tcl`)
was judged at global route only and is not used. Three lane mutants (21,
108, 109) and four chip mutants survive the bench and are answered by
proofs, not tests; the proof for mutant 21 assumes the even track slopes
that the front end forms, which rests on reading the RTL and on the bench
(`runs/lane_mutants.rst`). The scan-shift flush is seen to fail on a flop
held in reset (`make own-faults`, `runs/own_check_faults.rst`).

## Release 1.0

Version 1.0 (tag `v1.0`) holds the frozen RTL, the testbenches and proofs,
both levels' flow, the sign-off configurations, and the documents for chip
integration (`doc/integration.rst`). It is rebuilt from a clean checkout of
the tag with `make -j2 signoff` (4 hours on 15 cores in run C10),
followed by `make handoff handoff-check` for the views. Open: the chip's
top-layer `tool:` row, so the chip is not signed off and its release run
fails on that row alone. The commits after the tag add tests, proofs and
documents and change no build stage's input.
