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

The design is **not signed off**. The geometry lane (`vtx_lane`) passes
sign-off on its own (SIGNOFF PASS, run L5). The chip is routed, sealed and
filled (run C7): every check of `signoff run` passes (setup and hold in
every mode at every corner, DRC, LVS, IR drop and the rest) but one, the
top-layer rule, which counts the bond pads' TopMetal2 pins and is listed as
the command's own (`tool:` row in `signoff/pending`, below). The verdict is
SIGNOFF OPEN. The RTL is frozen, with a 3,300 x 1,319.22 um core in a
4,020 x 2,045 um die.

![vtx_chip after routing](runs/vtx_chip_route.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput at 2 lanes | 7.5 M tracks/s at least | 7.5003 M tracks/s, 60.002 M pairs/s, lanes 100% busy | bench run `workload` |
| Lanes | 2 or 3 | 2 | trial synthesis |
| Cells | about 32,000 (estimate) | 71,224 after synthesis without buffers: top 43,256, lane 13,984 each | C6, C7 |
| Core clock, slow corner, func | 8.333 ns, WNS 0 | chip +0.173 ns, lane +0.037 ns, worst over every mode and corner | C7 sign-off, L5 |
| Hold, every corner | met | chip +0.053 ns (`shift`, fast), lane +0.147 ns | C7 sign-off, L5 |
| Output stream, func | 3.5 ns setup, 1.5 ns hold at the pins | met in sign-off's slack check (one corner a session) | C7 sign-off |
| Starting utilization | 52% | 52.0% at the floorplan, 55.5% routed | C6 |
| Core aspect | about 2.5:1 | 3,300 x 1,319.22 um, 2.50:1 | C6, C7 |
| Scan | four chains within 5% | 2,824 to 2,828 flops, lane segments included, 0.14% apart; flushed at gate level | `make own-scan-shift-chip` on C7 |
| Bottom pad edge | inherited order, 28 pads | in order at a 120 um pitch | `make own-pad-ring` on C7 |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | C7 sign-off |
| Coverage | 90% lines and branches | 99.0% lines, 98.4% branches | C7 sign-off |
| Static IR drop | 2.5% (top), 0.5% (lane) | chip 0.73% (VDD) and 0.39% (VSS) with the supply pads as sources, lane 0.07% | C7 sign-off, L5 |
| Port register skew | within the period's share | `rx_clk` 0.355 ns against 0.6 at the slow corner; every clock and mode met | C7 sign-off |
| DRC, LVS, seal ring and fill | clean | seal ring and fill in, LVS matches, and the kit deck (main and extra rules, density) finds nothing outside the lanes, which sign-off takes as checked in their own run | C7 sign-off |

Figures that involve SRAM timing use the kit's Liberty models of the macros.
The lane's timing at the chip level comes from its own views, and flat
timing of both levels (`make own-flat-timing` on C7) gives +0.158 ns setup
(reset recovery at a register inside lane 1, which sign-off times through the
lane's views) and +0.053 ns hold over every mode at the slow and fast
corners.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vtx_chip` is the top |
| `tb/`, `tests/` | self-checking chip testbench, case generator and generated cases |
| `model/` | Python reference model, bit-exact from clusters to histogram |
| `constraints/` | SDC for the modes `func`, `shift` and `bist`, and for the lane |
| `flow/` | Yosys synthesis and the OpenROAD stage scripts of both levels |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, unit sections, floorplan, pad table, design review |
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
| `make own-checks` | the project's own checks: four-state simulation of RTL and netlists, memory BIST from SPI, scan shift through every chain, flat timing, port register skew, SRAM path depth, pad ring, minimum metal area of the whole GDS |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the own checks |

`build/` holds every output and is never committed. A stage reruns only when
the content of its inputs changes. The runs in `runs/` used `THREADS=8`.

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
kit deck's extra rules still mark 230 `M2.d`, 121 `M3.d` and 13 `M4.d`
(minimum metal area) polygons inside the lanes in sign-off's view of the chip
(C7), which holds the wires of the lane's top cell without the lane's via
cells, so that a wire that ends in a via loses the via's landing metal. `make
own-min-area` (`tests/min_area.py`) applies the kit's `M1.d` to `M5.d` to the
whole GDS, merged through the hierarchy, and finds nothing below the minimum;
on sign-off's view it finds the same 230, 121 and 13 polygons.

Listed weaknesses: two mutants of the histogram bank survive the chip
testbench (an early tag compare stuck at 0, and the spill queue's full flag
held) and are caught only by the bank's own testbench, which sign-off's
mutant run does not use. The stream outputs are left out of repair in the
flow, because two corners in one session mix the generated clock's latency,
and rest on sign-off alone.

The project's own checks all pass on the routed chip (C7, `make
own-checks`: 0 of 11 failed).
