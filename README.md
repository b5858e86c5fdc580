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

Release 1.0 is the chip of run C9, built by `make signoff` from a clean
checkout of commit `b87e407`. The later commits up to the tag `v1.0` change
no input of any build stage (the stage stamps are equal) and add tests,
hand-off targets and documents. The design is **not signed off**. The
geometry lane (`vtx_lane`) passes sign-off (SIGNOFF PASS, run L7). The chip
is routed, sealed and filled, and every check of `signoff run` passes but
two. The top-layer rule counts the bond pads' TopMetal2 pins and is listed
as the command's own (`tool:` row in `signoff/pending`, below). The record
check compared C9 with C7's figures, which it had not yet replaced (Status,
below), so that run's verdict was SIGNOFF FAIL. The
RTL is frozen, with a 3,300 x 1,319.22 um core in a 4,020 x 2,045 um die.

![vtx_chip after routing, run C9](runs/vtx_chip_route.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput at 2 lanes | 7.5 M tracks/s at least | 7.5003 M tracks/s, 60.002 M pairs/s, lanes 100% busy | bench run `workload` |
| Lanes | 2 or 3 | 2 | trial synthesis |
| Cells | about 32,000 (estimate) | 71,224 after synthesis without buffers: top 43,256, lane 13,984 each | C9, L7 |
| Core clock, slow corner, func | 8.333 ns, WNS 0 | chip +0.181 ns, lane +0.037 ns, worst over every mode and corner | C9 sign-off, L7 |
| Hold, every corner | met | chip +0.045 ns (`shift`, slow), lane +0.147 ns | C9 sign-off, L7 |
| Output stream, func | 3.5 ns setup, 1.5 ns hold at the pins | setup +3.438 ns (slow), hold +5.295 ns (slow), one corner a session | `make stream-chip` and sign-off on C9 |
| Starting utilization | 52% | 52.0% at the floorplan, 55.6% routed | C9 |
| Core aspect | about 2.5:1 | 3,300 x 1,319.22 um, 2.50:1; die 8,220,900 um2 within the outline goal | C9 sign-off |
| Scan | four chains within 5% | 2,824 to 2,828 flops, lane segments included, 0.14% apart; flushed at gate level | `make own-scan-shift-chip` on C9 |
| Bottom pad edge | inherited order, 28 pads | in order at a 120 um pitch | `make own-pad-ring`, `tests/pad_table.py` on C9 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 on the final testbench; the four survivors (4, 24, 98, 110) change nothing at the pads, which `make bank-proof` proves | CI bench run on the final commit; C9's own run (earlier testbench) 26 of 30, 18 of 20 |
| Coverage | 90% lines and branches | 99.0% lines, 98.4% branches | C9 sign-off |
| Static IR drop | 2.5% (top), 0.5% (lane) | chip 0.727% (VDD) and 0.388% (VSS) with the supply pads as sources, lane 0.07% | C9 sign-off, L7 |
| Port register skew | within the period's share | `rx_clk` 0.348 ns against 0.6 at the slow corner; every clock and mode met | C9 sign-off |
| DRC, LVS, seal ring and fill | clean | seal ring and fill in, LVS matches, and the kit deck (main and extra rules, density) finds nothing outside the lanes, which sign-off takes as checked in their own run | C9 sign-off |

Figures that involve SRAM timing use the kit's Liberty models of the macros.
The lane's timing at the chip level comes from its own views, which carry
the lane's extracted wires from C9 on. Flat timing of both levels (`make
own-flat-timing` on C9) gives +0.181 ns setup and +0.045 ns hold over every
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
| `make bank-proof` | the bounded proofs of the histogram bank, the BIST controller and the lane |

`build/` holds every output and is never committed. A stage reruns only when
the content of its inputs changes, and each level's `stage_times.txt` records
the wall time of every stage. `THREADS` is pinned at 8, because a stage's
result depends on it; at 8 threads the same commit gives the same database
(runs C7 and C8).

## Status

The RTL is frozen. A later change needs a reason from a report, a review
finding or a failing test.

Open, listed in `signoff/pending` with its figure, as a row of the sign-off
command itself (`tool:`):

- The top-layer rule counts the 33 signal ports, which are the bond pads'
  pins on TopMetal2, as a wire-bond pad's must be. Stand-in: the floorplan
  check (`make own-pad-ring`) finds no signal wire above Metal5, and sign-off
  measures no wire on TopMetal1 or TopMetal2.

The DRC check passes, with the lanes taken as checked in their own run. In
C7 the kit deck's extra rules marked 230 `M2.d`, 121 `M3.d` and 13 `M4.d`
(minimum metal area) polygons inside the lanes in sign-off's view of the
chip, which holds the wires of the lane's top cell without the lane's via
cells; the markers of C9 were not counted. `make own-min-area`
(`tests/min_area.py`) applies the kit's `M1.d` to `M5.d` to the whole GDS,
merged through the hierarchy, and finds nothing below the minimum in C9.

The chip's own run in `make signoff` ended SIGNOFF FAIL on the record check
alone, since the new lane views moved the count of endpoints behind false
paths from 1,194 to 1,178. The figures of C9 were then written to
`runs/signoff.csv` by `signoff run --only
size,placement,routing,slack,power,exceptions,constrained,bench,record
--record` on the same build; a full chip run against them was not repeated.
`signoff run --release` gave SIGNOFF PASS on the lane. On the chip it fails
on the open `tool:` row, as a release must, and that run also failed levels,
LVS and record because it read a build folder without the lane's own report;
it was not repeated beside the lane's report.

Listed weaknesses: the scan-shift check's flush simulation has not been seen
to fail on a bad input, because every bad chain tried so far is caught by its
chain trace first. The lane's own mutant run leaves survivors that have not
been answered with tests. The designed clock trunk (`flow/vtx_chip/cts_trunk.tcl`)
was judged at global route only and is not used.

The project's own checks all pass on C9 (`make own-checks` within `make
signoff`: 0 of 12 failed).

## Release 1.0

Version 1.0 holds the frozen RTL, the testbenches and proofs, both levels'
flow, the sign-off configurations, and the documents for chip integration
(`doc/integration.rst`). It is rebuilt from a clean checkout of the tag with
`make -j2 signoff`, followed by `make handoff handoff-check` for the views.
Open: the chip's top-layer `tool:` row, so the chip is not signed off, and a
chip `--release` run beside the lane's own report.
