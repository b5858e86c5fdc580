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

Release 1.2 is commit `e934867`. Runs L14 and C18 built it with
`make -j2 signoff` from a clean checkout with an empty build folder. The
design is **signed off**: in that one run the geometry lane (`vtx_lane`) and
the chip (`vtx_chip`) both gave SIGNOFF PASS, with the chip's power goal met
at 64.77 mW on the sustained workload (at most 100 mW; release 1.1 drew
111.87 mW), and every own check passed (`make own-checks`, 0 of 13 failed).
`signoff run --release` then gave SIGNOFF PASS at both levels. Release 1.2
lowers the power by clock gates inferred at synthesis and a clock tree built
for power; the RTL, the function, the pads, the pad table and the outline
(a 3,300 x 1,319.22 um core in a 4,020 x 2,045 um die) are those of release
1.1. Every database, netlist and view of the run equals that of runs L13 and
C17 byte for byte, except the intermediate global-route database, and the
GDS files differ only in their time stamps.

Release 1.1 (commit `a699ba4`, runs L9 and C11) stays buildable from its
commit, as its section below says.

Release 1.3 is in work and not signed off. It writes the lane's timing
views so that they time like the layout, and closes the chip on the
constraints, derates and views that sign-off reads, without the margins that
release 1.2 kept at the lanes' edge. Its full build in the main checkout
(runs L16 and C21, stage inputs of `59fafa6`, built by `make` from the lane's
place stage and the chip's floorplan) gave SIGNOFF PASS for the lane. For the
chip every check passed, and the run failed only on three rows that the
earlier build C19 had left in `signoff/pending`, with nothing failing under
them; the rows were then removed, and every own check passed. The figures of
`runs/signoff.csv` come from these two runs. The clean-checkout run of commit
`4bb789a` (runs L17 and C22) rebuilt the lane byte for byte and signed it off,
release run included, but the chip's placement came out different, because
one placement step depends on the checkout's path, and its ECO left setup at
-0.727 ns on a net that its last round rerouted three times longer. Release
1.3 therefore waits for a deterministic placement and an ECO that checks its
own reroutes. The figures below are release 1.2's unless a row names a 1.3
run.

![vtx_chip of release 1.2 after routing, run C17 (C18 is the same layout)](runs/vtx_chip_route_c17.png)

## Targets and results

Figures are those of release 1.2 (runs C18 and L14, the clean-checkout
build), with release 1.1's (runs C11 and L9) where a row names them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput at 2 lanes | 7.5 M tracks/s at least | 7.5003 M tracks/s, 60.002 M pairs/s, lanes 100% busy | bench run `workload` in C18 |
| Lanes | 2 or 3 | 2 | trial synthesis |
| Cells | about 32,000 (estimate) | 55,937 after synthesis without buffers: top 31,189, lane 12,374 each (release 1.1: 71,224; the clock gates take the load-enable multiplexers out) | C18, L14 |
| Core clock, slow corner, func | 8.333 ns, WNS 0 | chip +0.071 ns, lane +0.265 ns, worst over every mode and corner (release 1.1: +0.181 and +0.037 ns) | C18 sign-off, L14 |
| Hold, every corner | met | chip +0.050 ns (`func`, `shift` and `bist`, fast), lane +0.064 ns (release 1.1: +0.045 and +0.147 ns) | C18 sign-off, L14 |
| Output stream, func | 3.5 ns setup, 1.5 ns hold at the pins | setup +3.493 ns (slow), hold +4.892 ns (slow), one corner a session (release 1.1: +3.438 and +5.295 ns) | `make stream-chip` on C18 |
| Starting utilization | 52% | 52% after placement and 54.1% routed, in release 1.1's outline, which 52% gave before the clock gates took cells out (release 1.1: 52.0% at the floorplan, 55.6% routed) | C18 |
| Core aspect | about 2.5:1 | 3,300 x 1,319.22 um, 2.50:1; die 8,220,900 um2 within the outline goal | C18 sign-off |
| Scan | four chains within 5% | 2,824 to 2,828 flops, lane segments included, 0.14% apart; flushed at gate level; every clock gate's test input on the scan enable | `make own-scan-shift-chip` and `make own-clock-tree` in C18 |
| Bottom pad edge | inherited order, 28 pads | in order at a 120 um pitch | `make own-pad-ring` in C18 |
| Mutants | 26 of 30, 14 of 20 | chip 28 of 30, 18 of 20; lane 29 of 30, 18 of 20. The seven survivors (chip 4, 24, 98, 110; lane 21, 108, 109) change nothing at the pads, which `make bank-proof` proves | C18 and L14 sign-off; lane run in `runs/lane_mutants.rst` |
| Coverage | 90% lines and branches | 99.0% lines, 98.4% branches | C18 sign-off |
| Power, `func` workload at the typical corner | at most 100 mW (release 1.2's goal) | 64.77 mW (lane 11.90 mW); release 1.1: 111.87 mW (C11, lane 16.36 mW in L9) | C18 and L14 sign-off |
| Static IR drop | 2.5% (top), 0.5% (lane) | chip 0.473% (VDD) and 0.232% (VSS) with the supply pads as sources, lane 0.052% (release 1.1: 0.727% and 0.388%, lane 0.07%) | C18 sign-off, L14 |
| Port register skew | within the period's share | `rx_clk` 0.500 ns against 0.6, and `clk` in `shift` 1.119 ns against 1.2, at the slow corner; every clock and mode met (release 1.1: 0.348 and 0.512 ns) | C18 sign-off |
| Clock slew | 150 ps (typical corner) | at most 107 ps | C18 sign-off |
| Signal layers | Metal1 to Metal5, TopMetal1 and TopMetal2 for the ring and core grid | 0 um of signal wire on TopMetal1 and TopMetal2; every routing setting of the flow tops out at Metal5 | C18 sign-off (goals), `make own-pad-ring` in C18 |
| DRC, LVS, seal ring and fill | clean | seal ring and fill in, LVS matches, and the kit deck (main and extra rules, density) finds nothing outside the lanes, which sign-off takes as checked in their own run | C18 sign-off |

Figures that involve SRAM timing use the kit's Liberty models of the macros.
The lane's timing at the chip level comes from its own views, which carry
the lane's extracted wires from C9 on. Flat timing of both levels (`make
own-flat-timing`) reads each net that crosses a lane's edge with both
levels' wire. On C11 it gives +0.181 ns setup and +0.045 ns hold over every
mode at the slow and fast corners, equal to sign-off's. On release 1.2 the
lanes' views read up to 0.35 ns too much hold at the lanes' inputs against
it, and the chip's repair keeps a margin for that (C17 and C18: flat
+0.071 ns setup and +0.050 ns hold, equal to sign-off's). The views of
release 1.3 (L16) read between 0.003 ns less and 0.019 ns more slack than
flat timing at every lane pin on C21 (`make own-lane-views`,
`runs/lane_views.rst`), within the bound of -0.150 to +0.020 ns, and flat
timing of C21 equals sign-off's worst slack in every mode and corner.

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
| `make own-checks` | the project's own checks: four-state simulation of RTL and netlists, memory BIST from SPI on RTL and on the layout netlists, scan shift through every chain, flat timing held to sign-off's slacks, the lane views against flat timing, port register skew, SRAM path depth, pad ring, minimum metal area of the whole GDS, the clock tree and the SRAM clock lead |
| `make -j2 signoff` | both levels from a clean checkout to GDS, `signoff run` on each (the lane's beside the chip's flow), then the own checks; it exits 0 only on SIGNOFF PASS at both levels with every own check passing |
| `make stream-chip` | the stream outputs' setup and hold at each corner in a session of its own |
| `make handoff`, `make handoff-check` | the hand-off views of both levels into `build/handoff`, and their read-back in OpenSTA, each worst slack held to sign-off's within 1 ps |
| `make own-faults` | each own check against a copy of its input with one defect, which it must reject |
| `make bank-proof` | the k-induction proofs of the histogram bank, the BIST controller, the lane and the even track slopes from the link to the lanes |

`build/` holds every output and is never committed. A stage reruns only when
the content of its inputs changes, and each level's `stage_times.txt` records
the wall time of every stage. `THREADS` is pinned at 8, because a stage's
result depends on it; at 8 threads the same commit gives the same database
(runs C7 and C8, C9 and C10, C17 and C18).

## Status

The RTL is frozen. A later change needs a reason from a report, a review
finding or a failing test. `signoff/pending` is empty, as it was when release
1.2, below, was signed off.

Sign-off runs of release 1.2, from one clean checkout of `e934867`
(`runs/clean_rebuild.rst`):

| Run | Command | Verdict |
|---|---|---|
| L14 | `signoff run signoff/vtx_lane.toml` in `make -j2 signoff` | SIGNOFF PASS, 28 passed |
| C18 | `signoff run signoff/vtx_chip.toml` in `make -j2 signoff` | SIGNOFF PASS, 31 passed; goals 5 of 5 (`power_mw` 64.77 against 100), record 19 of 19 |
| L14, C18 | `make own-checks` in `make -j2 signoff` | 0 of 13 failed; `make -j2 signoff` exits 0 after 10,404 s |
| L14 | `signoff run --release` on the lane | SIGNOFF PASS, 28 passed (427 s, `-j 4`) |
| C18 | `signoff run --release` on the chip, beside the lane's report | SIGNOFF PASS, 31 passed (1,913 s, `-j 6`) |
| L14, C18 | `make handoff`, `make handoff-check` from the clean checkout | PASS (123 s and 76 s); the chip's worst slacks equal to sign-off's in every mode and corner, the lane's within 3 ps |

The chip's limits state the specification's layer rule (signals on Metal1
to Metal5, ring and core grid on TopMetal1 and TopMetal2) as zero signal wire
on the two top metals, which the routing check measures. The bond pads' pins
lie on TopMetal2, as a wire-bond pad's must. `make own-pad-ring` also holds
every routing-layer setting of both levels' flow scripts to Metal5, and
`make own-faults` shows it failing on a flow copy that routes the chip up
to TopMetal1.

The DRC check passes, with the lanes taken as checked in their own run. The
kit deck's extra rules mark minimum-area polygons in sign-off's view of the
chip inside the two lanes only, because that view holds the wires of the
lane's top cell without the lane's via cells: 343 in C18 (235 `M2.d`, 104
`M3.d`, 4 `M4.d`), and 364 in C7, C9, C10 and C11 before the clock gates.
`make own-min-area` (`tests/min_area.py`) applies the kit's `M1.d` to `M5.d`
to the whole GDS, merged through the hierarchy, and finds nothing below the
minimum (C18).

Listed weaknesses:

- Seven mutants survive the bench and are answered by proofs in
  `make bank-proof`, not by tests: chip 4, 24, 98 and 110, lane 21, 108 and
  109 (`runs/lane_mutants.rst`, `runs/other_mutants.rst`).
- The proof for lane mutant 21 assumes even track slopes at the lane. A chain
  of four further proofs carries that from any link input through the
  station, the track former and the pair scheduler to the lanes, in
  functional mode. It rests on a model of the track buffer that follows the
  kit's behavioural model of the macro, and on reading how `vtx_core`
  connects the units.
- The designed clock trunk was judged at global route only and never used.
  Its tree stage left the flow in release 1.3, and its record stays in
  `runs/clock_tree.rst`.

## Release 1.3 (in work)

Release 1.3 keeps the RTL, the function, the pads, the pad table and the
outline of release 1.2. What has changed so far:

- The lane's tree stage places an entry buffer beside its `clk` pin, so the
  view's clock pin is one buffer input. The chip drives each lane's clock
  pin from a `sg13g2_buf_8` of its own beside the pin, and the views are
  written with that driver's slew (0.040 ns slow, 0.018 ns fast).
- The views' setup and hold arcs are timed in the lane's own session with
  its OCV derates and without the budget's driving cell, as tables over the
  slew at the input (`flow/vtx_lane/margins.tcl`, `check_arcs.py`).
- The lane's place stage puts every port and scan-output buffer beside its
  pin, the outputs' as `sg13g2_buf_4`, so each lane pin meets one buffer and
  the lane's wire lies behind it.
- The chip's repair drops the margins at the lanes' edge and repairs hold to
  0.05 ns at every stage. Each SRAM clock net gets a `sg13g2_buf_8` of its
  own beside the macro at the tree stage, and the ECO moves no SRAM pin.
- `make own-lane-views` times the chip with the views and flat and bounds
  the difference at every lane pin. `make own-flat-timing` holds flat timing
  to sign-off's worst slack and to each path group's that touches no lane
  pin. `make own-clock-tree` fails below 0.5 ns of lead at any SRAM clock
  pin. `make handoff-check` holds every hand-off slack to sign-off's within
  1 ps, with the lane's SDC written per mode and corner. Flat timing reads
  the boundary nets' coupling capacitors grounded, since OpenSTA drops those
  whose node is a hierarchical pin, and the views check fails where the two
  ways load a boundary net differently.
- The unused trunk variant of the tree stage left the flow.

Runs so far (`runs/runs.rst`):

| Run | Command | Result |
|---|---|---|
| L15 | `make views-lane`, then `signoff run --record` on the lane (stage inputs of `dcfea40`) | SIGNOFF PASS, 28 passed (27 in the recording run); setup +0.280 ns, hold +0.062 ns, 11.92 mW; the lane's figures in `runs/signoff.csv` come from this run |
| C19 | `make gds-chip` from the floorplan on L15's views, then `signoff run` | SIGNOFF FAIL: electrical (slew 0.622 ns against 0.595 at `u_win1`'s clock pins), routing (13 Metal5 shorts between the supplies and `clknet_4_4_0_clk_in`) and LVS (the same short); every timing check passed. All three lie on SRAM clock nets that the ECO had moved up the tree to restore the SRAM lead |
| C19 | own checks, run one by one | clock tree PASS (least SRAM lead 0.600 ns); lane views FAIL (20 rows at 19 pins between +0.021 and +0.056 ns, bound +0.020 ns); flat timing PASS (+0.068 ns setup against sign-off's +0.086, hold +0.032 ns equal); four-state, BIST, scan shift, port skew, SRAM path depth, pad ring and minimum area PASS |
| C20 | trial of the tree-stage SRAM clock buffers from C19's placement, `make final-chip` in a build folder of its own at 6 threads, no GDS or sign-off | one ECO round, extracted setup +0.074 ns and hold +0.002 ns; every SRAM pin leads by 0.639 to 0.938 ns; no SRAM pin over the slew limit; one repair buffer drives 8 gates and an antenna diode, which sign-off's fanout check does not count; lane views as on C19 |
| C19 | `tests/lane_views.py` again with the boundary coupling grounded | lane views FAIL, worst +0.035 ns (hold at `cfg_par_min[14]`), setup at `out_valid` +0.029 ns; flat timing FAIL there (+0.057 ns against sign-off's +0.086). The views lumped up to 880 um of lane wire between a port buffer and its pin into the pin |
| L16 | `make views-lane` from the place stage with the port buffers beside their pins, then `signoff run --record` (stage inputs of `59fafa6`) | SIGNOFF PASS, 27 passed in the recording run; setup +0.358 ns, hold +0.056 ns, 12.05 mW; its views against C19's chip within -0.004 and +0.009 ns |
| C21 | `make gds-chip` from the floorplan on L16's views, then `signoff run --record` | every check passed (DRC 3,662 s, goals 5 of 5, setup +0.036 ns, hold +0.051 ns, 64.93 mW); SIGNOFF FAIL only on C19's three rows in `signoff/pending`, with nothing failing under them, which were then removed |
| C21 | `make own-checks`, flat timing again once the sign-off report existed | 14 of 14 pass: lane views within -0.003 and +0.019 ns, flat timing equal to sign-off within 7 fs, least SRAM lead 0.503 ns (`u_win1`), scan, BIST, four-state, port skew, SRAM path depth, pad ring, minimum area |
| L16, C21 | `make handoff handoff-check` in the main checkout | PASS at both levels, every worst slack within 7 fs of sign-off's |
| C21 | `make own-faults` | 17 of 17 bad inputs rejected, 305 s |
| L17, C22 | `make -j2 signoff` in a fresh clone of `4bb789a` with an empty build folder | lane: every stage output equal to L16's, SIGNOFF PASS (28 passed), release run SIGNOFF PASS; chip: placement apart from C21's from `optimize_mirroring` on, and after three ECO rounds setup -0.727 ns at the slow corner on the final database; sign-off fails slack and electrical (slew 3.94 ns and 730 fF on nets that the ECO rerouted long), while routing, LVS, IR, power, bench, gate-level simulation and mutants pass |

![vtx_chip of release 1.3 after routing, run C21](runs/vtx_chip_route_c21.png)

Open for release 1.3:

- The chip's placement depends on the checkout's path. `optimize_mirroring`
  in `flow/vtx_chip/place.tcl` gives a different result in another path
  from byte-equal inputs (C21 against C22), though release 1.2's clean run
  in another path had reproduced every database. Without it, the place, tree
  and route stages gave byte-equal databases in both paths.
- The ECO can detour a net that it reroutes and cannot see it until the next
  round's extraction. In C22 the last round took `_11839_` from 0.151 to
  0.589 pF, and setup ended at -0.727 ns (`runs/clean_rebuild.rst`).
- The clean-checkout run of one commit, the chip's release run and
  `make handoff handoff-check` on it. `make handoff handoff-check` passed on
  C21 and L16 in the main checkout.
- The SRAM lead at `u_win1` is 0.503 ns on C21, 3 ps above the 0.5 ns that
  the clock-tree check requires.

## Release 1.2

Release 1.2 is commit `e934867`, signed off in runs L14 and C18 (see Status).
It brings the power on the sustained workload to 100 mW or less (the goal on
`power_mw` in `signoff/vtx_chip.toml`; 64.77 mW in C18), with the function,
the RTL, the pads, the pad table and the outline of release 1.1. What
changed:

- Synthesis infers a clock gate (`sg13g2_slgcp_1`) for every group of at
  least four registers that share a load enable, except the SPI registers.
  Scan stitching drives every gate's test input from the scan enable.
- Placement splits each gate into copies of at most eight registers. The
  tree stage drives each copy's registers through one `sg13g2_buf_4` where
  they lie within 300 um, sizes the leaf buffers to `sg13g2_buf_4` (those of
  the lanes' clock pins stay `sg13g2_buf_8`), splits a clock inverter's
  fanout over 8, and puts delay buffers ahead of the register tree's root to
  level the free registers with the gated ones (`runs/clock_tree.rst`).
- The chip's repair keeps margins at the lanes' edge, whose timing views are
  optimistic against flat timing: 0.40 ns of hold uncertainty at the lanes'
  clock pins and a late derate of 1.11 on their arcs. Sign-off and the
  hand-off constraints carry neither.
- The ECO mends slow clock edges at registers from their extracted slew.
- The outlines of both levels are held at release 1.1's. The lane keeps
  0.6 ns of setup margin at global route for the reset's recovery check.
- `tests/power_table.py` writes the power records (`runs/power.rst`),
  `tests/clock_tree.py` bounds the gated branches and checks every gate's
  test input (`make own-clock-tree`), and `make own-flat-timing` joins both
  levels' wire on nets that cross a lane's edge.

Runs of release 1.2 (`runs/runs.rst`):

| Run | Command | Result |
|---|---|---|
| L11 | `signoff run` on the lane | SIGNOFF PASS, 27 passed; 11.90 mW, setup +0.238 ns, hold +0.065 ns |
| C13 | `signoff run` on the chip, built on L11 | SIGNOFF FAIL: clocks (257 ps of clock slew at 15 pins, limit 150), electrical (a clock inverter drives 13, limit 8), record; power 64.64 mW |
| C13 | own checks | 12 of 13 pass; `make own-flat-timing`, then timing boundary nets on one level's wire only, fails |
| L12, C14 | the flow to the ECO | the ECO that split the inverter's fanout left that split's nets unrouted; the split moved to the tree stage |
| L13 | `make -j2 signoff` on `2171798`, then `signoff run --record` | SIGNOFF FAIL on record alone (release 1.1's figures), 27 passed; after recording, SIGNOFF PASS, 28 passed; 11.90 mW, setup +0.265 ns, hold +0.064 ns |
| C15, C16 | the chip to sign-off and to the GDS | clock slew over 150 ps at 5 registers far from their clock drivers; mended in the ECO from the extracted slew |
| C17 | `signoff run` on the chip in `make -j2 signoff` on `2171798`, figures recorded by `signoff run --only ... --record` on the same build | SIGNOFF PASS, 31 passed (DRC 4,369 s), goals 5 of 5, record 19 of 19; 64.77 mW, setup +0.071 ns, hold +0.050 ns, clock slew at most 107 ps (typical corner), IR 0.473% (VDD) and 0.232% (VSS), LVS 27 of 27, mutants as in release 1.1; the lane in the same run SIGNOFF PASS, 28 passed |
| L13, C17 | `make own-checks` in the same `make -j2 signoff` | 0 of 13 failed; flat timing +0.071 ns setup, +0.050 ns hold; `make -j2 signoff` exits 0 |
| L13, C17 | `make own-faults`, `make handoff handoff-check`, `make stream-chip` on the same build | 14 of 14 bad inputs rejected (287 s); hand-off check PASS (203 s), the chip's worst slacks equal to sign-off's, the lane's within 3 ps; stream outputs setup +3.493 ns (slow) and +4.253 ns (fast), hold +4.892 and +5.747 ns |
| L13 | `signoff run --release` on the lane | SIGNOFF PASS, 28 passed (510 s, `-j 4`) |
| C17 | `signoff run --release` on the chip, beside L13's report | SIGNOFF PASS, 31 passed (1,430 s, `-j 6`) |

| L14, C18 | `make -j2 signoff` in a fresh clone of `e934867` with an empty build folder | both levels SIGNOFF PASS (lane 28 passed, chip 31 passed, goals 5 of 5, record 19 of 19), every figure of both reports equal to L13's and C17's but the bench's simulation time; own checks 0 of 13 failed, flat timing +0.071 ns setup and +0.050 ns hold; exit 0 after 10,404 s |
| L14, C18 | `signoff run --release` at both levels, `make handoff handoff-check`, `make stream-chip`, from the same checkout | lane SIGNOFF PASS, 28 passed; chip SIGNOFF PASS, 31 passed; hand-off check PASS; stream outputs setup +3.493 ns (slow) and +4.253 ns (fast), hold +4.892 and +5.747 ns |

Rebuild release 1.2 from a clean checkout of `e934867`, or of any commit up
to `d51e482`, with `make -j2 signoff` (2.9 hours on 15 cores in run C18),
followed by `make handoff handoff-check` for the views. The commits up to
`d51e482` change documents and run records only; later ones belong to
release 1.3.

Still listed:

- The lanes' timing views are optimistic at the lanes' edge against flat
  timing; the chip's repair margins and `make own-flat-timing` cover it, the
  views themselves do not.
- The ECO splits a clock net whose fanout exceeds 8 ahead of its incremental
  global route. Those splits were routed in C15, C17 and C18, but the
  inverter split made at that point in C14 left its two nets unrouted, and
  the cause was not found.
- The SRAM clocks lead the register mean by 0.45 ns against the 0.5 ns that
  the tree stage aims for; the SRAM input hold passes at sign-off.
- The port register skew margins are smaller than in release 1.1: `rx_clk`
  0.500 ns against 0.6 and `clk` in `shift` 1.119 ns against 1.2 (C18).
- Release 1.1's list under Status: the seven mutants answered by proofs,
  the track buffer model and core wiring behind the even slope proofs, and
  the clock trunk judged at global route only.

## Release 1.1

Release 1.1 is commit `a699ba4`. It changes no design input since release
1.0: the RTL, the constraints, the flow and the outline are those of 1.0, and
every stage of both levels rebuilt the same databases. What changed:

- The chip's limits hold the layer rule as zero signal wire on TopMetal1 and
  TopMetal2 in place of a top-layer rule that counted the bond pads' pins,
  which left release 1.0 SIGNOFF OPEN. The `tool:` row for it has left
  `signoff/pending`.
- The floorplan check's layer-settings line reads the flow's own settings
  against the specification's Metal5, and `make own-faults` holds 13 bad
  inputs, all rejected on C10's databases (`runs/own_check_faults.rst`).
- The commits after `a699ba4` add four proofs of even track slopes, make
  `make signoff` read each level's verdict from its report (SIGNOFF OPEN
  also exits 0), and update the documents. None of them touches a stage
  input.

Its sign-off runs (`runs/clean_rebuild.rst`):

| Run | Command | Verdict |
|---|---|---|
| L9 | `signoff run signoff/vtx_lane.toml` in `make -j2 signoff` | SIGNOFF PASS, 28 passed |
| C11 | `signoff run signoff/vtx_chip.toml` in `make -j2 signoff` | SIGNOFF PASS, 31 passed |
| L9, C11 | `make own-checks` in `make -j2 signoff` | 0 of 12 failed; `make -j2 signoff` exits 0 after 13,487 s |
| L9 | `signoff run --release` on the lane | SIGNOFF PASS, 28 passed (434 s, `-j 4`) |
| C11 | `signoff run --release` on the chip, beside the lane's report | SIGNOFF PASS, 31 passed (1,721 s, `-j 6`) |
| L9, C11 | `make handoff`, `make handoff-check` from the clean checkout | PASS (166 s and 105 s), every mode's and corner's worst slack equal to sign-off's |

![vtx_chip of release 1.1 after routing, run C9 (C10 and C11 are the same layout)](runs/vtx_chip_route.png)

Rebuild it from a clean checkout of `a699ba4`, or of any commit up to
`f3e89df`, with `make -j2 signoff` (3.7 hours on 15 cores in run C11), followed by
`make handoff handoff-check` for the views. Still listed: the seven mutants
answered by proofs, the track buffer model and core wiring behind the even
slope proofs, and the clock trunk judged at global route only.

## Release 1.0

Release 1.0 is commit `1f91ce7`, rebuilt from a clean checkout in runs L8
and C10. The lane passed (SIGNOFF PASS). The chip ended SIGNOFF OPEN on the
top-layer rule alone, and its release run gave SIGNOFF FAIL on that rule, so
1.0 was not signed off. Its sign-off runs are recorded in
`runs/clean_rebuild.rst`.
