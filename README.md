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

Release 1.4 adds revision 1 of the interface: bit 2 of the frame header
flags marks a frame in which a cluster was lost at a station's input queue or
in the clock crossing, and the read-only `REVISION` register (0x06) reads
0x0001. It is made as a functional ECO on release 1.3's signed-off layout, so
the ECO chip (`vtx_chip_eco1`) is release 1.3's chip with 17 cells added, none
moved, removed or resized, and 181 nets rerouted.

Release 1.5 adds a three-lane derivative, `vtx_chip3`: release 1.4's
function with three geometry lanes, in an outline of its own, which accepts
every track at the link's full rate while the hits spread over the banks or
merge (8.3343 M tracks/s in the bench run `workload`, none shed). When every
pair is a hit in one bank at a different word, that bank holds the two-lane
part to about 7.0 M tracks/s and the three-lane part to about 6.2 M (run
B1). Release 1.5 also mends the frame end in both parts: a pipeline reset or
BIST start that met a frame after its last byte had been loaded into the pad
register left `frame_ready` low for a frame that left `tx_data` complete.
The two-lane part takes the mend as a second functional ECO,
`vtx_chip_eco2`, on release 1.4's signed-off ECO chip, which moves two reset
pins and adds no cell (run F1). The derivative takes it in a new layout (run
T9), whose outline is sized from its cells after scan replacement. Release
1.5 is **not signed off**. The second ECO chip (run F1) and the derivative
(run T9) each gave SIGNOFF PASS in the release run, and every own check
passed on both, but they were built by make from an empty build folder in
the development checkout, not from a clean checkout (Status). The base chip and the
first ECO chip stay as released: release 1.4's stage-input digests and the
commands that make prints for its layouts and sign-offs are those of
`c7d4426` (`tests/base_unchanged.sh`).

Release 1.4 is commit `c7d4426` and is **signed off**: runs L21, C30 and E3
built it with `make -j2 signoff` from a clean checkout with an empty build
folder. The geometry lane (`vtx_lane`), release 1.3's chip (`vtx_chip`) and
the ECO chip (`vtx_chip_eco1`) each gave SIGNOFF PASS (28, 31 and 32 passed;
the ECO chip's goals 7 of 7, record 19 of 19, frozen 7 of 7), every own check
passed on both chip databases, `make -j2 signoff` exited 0, and
`signoff run --release` gave SIGNOFF PASS at all three levels. The hand-off
of the ECO chip's views and its check, the stream report and `make
own-faults` passed in the same checkout.

Release 1.3 is commit `9bf405a` and was **signed off**: runs L19 and C28 built
it with `make -j2 signoff` from a clean checkout with an empty build folder,
the geometry lane (`vtx_lane`) and the chip (`vtx_chip`) both gave SIGNOFF
PASS with every own check passing, and `signoff run --release` gave SIGNOFF
PASS at both levels. Release 1.3's RTL, constraints and stage scripts stay
in place in every later commit, so `make` still rebuilds its chip, which is
the base of the ECO. Releases 1.2 (commit `e934867`) and 1.1 (commit
`a699ba4`) stay buildable from their commits, as their sections below say.

![vtx_chip_eco1 of release 1.4 after routing, run E1 (run E3's picture is byte for byte the same)](runs/vtx_chip_route_e1.png)

![vtx_chip3, the three-lane derivative of release 1.5, after routing, run T9 (Metal5 and the top metals shown)](runs/vtx_chip3_route_t9.png)

## Targets and results

Release 1.5's figures come from its runs L23, F1, L24 and T9, built by make
from an empty build folder in the development checkout, which passed
sign-off and its release bars but are not signed off (Status). Release 1.4's
figures are those of the ECO chip from its clean-checkout
build (runs L21 and E3) and release 1.3's come from its own (runs L19 and
C28), unless a cell names another run. Every figure of E3's sign-off report
equals run E1's, on which the ECO was developed, and C30 rebuilt C28 byte for
byte.

| Target | Specification | Release 1.5, three-lane derivative (L24, T9) | Release 1.5, two-lane part: second ECO chip (L23, F1) | Release 1.4, ECO chip (L21, E3) | Release 1.3 (L19, C28) |
|---|---|---|---|---|---|
| Throughput | 7.5 M tracks/s at least at two lanes, 8.3 at three | 8.3343 M tracks/s with none shed (bench run `workload` on the derivative's RTL; its goal is 8.3) while the hits spread over the banks or merge; about 6.2 M with every pair a hit in one bank at a different word (run B1) | 7.5003 M tracks/s, 60.002 M pairs/s, 100% (bench run `workload`); about 7.0 M with every pair a hit in one bank at a different word (run B1) | 7.5003 M tracks/s, 60.002 M pairs/s, 100% (bench run `workload`); about 7.0 M with every pair a hit in one bank at a different word (run B1) | 7.5003 M tracks/s, 60.002 M pairs/s, lanes 100% busy (bench run `workload`) |
| Lanes | 2 or 3 | 3 | 2 | 2 | 2 |
| Cells | about 32,000 (estimate) | 32,434 top cells after synthesis without buffers (two lanes: 31,152) | release 1.4's ECO chip with no cell added; the patched RTL synthesizes to 31,152 top cells | release 1.3's layout with 17 cells added; the patched RTL synthesizes to 31,078 top cells | 55,931 after synthesis without buffers: top 31,187, lane 12,372 each |
| Core clock, slow corner, func | 8.333 ns, WNS 0 | +0.346 ns (T9, every mode and corner) | chip +0.116 ns, lane +0.358 ns | chip +0.115 ns, lane +0.358 ns (the lane is release 1.3's) | chip +0.123 ns, lane +0.358 ns, worst over every mode and corner |
| Hold, every corner | met | +0.051 ns (T9, fast) | chip +0.047 ns (`shift`, fast), lane +0.056 ns | chip +0.046 ns (`shift`, fast), lane +0.056 ns | chip +0.047 ns (`shift`, fast), lane +0.056 ns |
| Lane views against flat timing | the project's bound: -0.150 to +0.020 ns at every lane pin | -0.025 to +0.007 ns (T9) | -0.008 to +0.009 ns (`make own-checks-eco2`) | -0.008 to +0.009 ns (`make own-checks-eco1`) | -0.008 to +0.009 ns (`make own-lane-views`) |
| Output stream, func | 3.5 ns setup, 1.5 ns hold at the pins | setup +3.447 ns (slow), hold +5.345 ns (slow) (`make stream-chip3`) | setup +3.924 ns (slow), hold +4.615 ns (slow) (`make stream-eco2`) | setup +3.925 ns (slow), hold +4.614 ns (slow) (`make stream-eco1`) | setup +3.926 ns (slow), hold +4.621 ns (slow), one corner a session (`make stream-chip`) |
| Starting utilization | 52% | 51.9% at the floorplan over the cells after scan replacement, SRAMs and three lanes; 54.1% placed, 55.3% routed | 53.8% routed | 53.8% routed | 52% after placement, 53.8% routed |
| Core aspect | about 2.5:1 | 3,576 x 1,428.84 um, 2.50:1; die 9,257,880 um2 against at most 9,700,000 | the same as release 1.4 | the same | 3,300 x 1,319.22 um, 2.50:1; die 8,220,900 um2 |
| Scan | four chains within 5% | 3,359 to 3,362 flops, each chain through one segment of every lane, 0.09% apart; flushed at gate level | release 1.4's chains | 2,824, 2,829, 2,828 and 2,827 flops, 0.18% apart; flushed at gate level; the two new registers in chain 1 | 2,824, 2,827, 2,828 and 2,827 flops, lane segments included, 0.14% apart; flushed at gate level (`make own-scan-shift-chip`); every clock gate's test input on the scan enable (`make own-clock-tree`) |
| Bottom pad edge | inherited order, 28 pads | inherited order at exactly 120 um, centred on the wider die (`make check-floorplan-chip3`) | the same (`make own-checks-eco2`) | the same (`make own-checks-eco1`) | in order at a 120 um pitch (`make own-pad-ring`) |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 on the derivative's RTL; the survivors answered by the proofs, which pass on its sources | 28 of 30, 18 of 20 on the patched RTL | 28 of 30, 18 of 20 on the patched RTL; 14 of 16 hand mutants of the changed lines caught, and one of the two survivors answered by a better test, the other unobservable (`runs/eco1.rst`) | chip 28 of 30, 18 of 20; lane 29 of 30, 18 of 20; the survivors change nothing at the pads, which `make bank-proof` proves |
| Coverage | 90% lines and branches | 99.3% lines, 99.0% branches | 99.3% lines, 98.8% branches | 99.0% lines, 98.4% branches | 99.0% lines, 98.4% branches |
| Power, `func` workload at the typical corner | at most 100 mW | 79.12 mW | 65.04 mW | 65.04 mW | 65.03 mW (lane 12.05 mW) |
| Static IR drop | 2.5% (top), 0.5% (lane) | 0.476% (worst rail) | 0.478% (worst rail) | 0.478% (VDD) and 0.234% (VSS) | chip 0.478% (VDD) and 0.234% (VSS) with the supply pads as sources, lane 0.059% |
| Port register skew | within the period's share | `rx_clk` 0.541 ns against 0.6, `clk` in `shift` 0.464 ns against 1.2, worst of every clock and mode (T9) | `clk` in `shift` 1.102 ns against 1.2, worst of every clock and mode | `rx_clk` 0.476 ns against 0.6, `clk` in `shift` 1.102 ns against 1.2 | `rx_clk` 0.476 ns against 0.6, `clk` in `shift` 1.102 ns against 1.2, at the slow corner; every clock and mode met |
| SRAM clock lead | 0.5 ns before the register mean (release 1.3's aim) | least 0.687 ns at `u_bank1` (T9) | least 0.590 ns at `u_bank1` | least 0.590 ns at `u_bank1` | least 0.590 ns at `u_bank1` (`make own-clock-tree`, slow, final extracted database) |
| Clock slew | 150 ps (typical corner) | at most 112 ps | at most 109 ps | at most 109 ps | at most 109 ps |
| Signal layers | Metal1 to Metal5, TopMetal1 and TopMetal2 for the ring and core grid | 0 um of signal wire on TopMetal1 and TopMetal2 | 0 um of signal wire on TopMetal1 and TopMetal2 | 0 um of signal wire on TopMetal1 and TopMetal2 | 0 um of signal wire on TopMetal1 and TopMetal2; every routing setting of the flow tops out at Metal5 |
| DRC, LVS, seal ring and fill | clean | seal ring and fill in, LVS matches, and the kit deck (main and extra rules, density) finds nothing outside the lanes (4,835 s) | seal ring and fill in, LVS matches, and the kit deck finds nothing outside the lanes (3,876 s) | seal ring and fill in, LVS matches, and the kit deck (main and extra rules, density) finds nothing outside the lanes (4,688 s) | seal ring and fill in, LVS matches, and the kit deck (main and extra rules, density) finds nothing outside the lanes, which sign-off takes as checked in their own run |
| Frame loss flag and `REVISION` | revision 1 of the interface | release 1.4's | release 1.4's | bench run `frameloss` and every header of every run; release 1.3 fails `overload`, `spi` and `frameloss` | revision 0 |
| ECO size | at most 100 cells added and 500 nets rerouted |  | no cell added, removed, resized or moved, 93 nets rerouted, the base layers frozen (against the ECO chip) | 17 cells added, none removed, resized or moved, 181 nets rerouted | |
| Frame end | `frame_ready` for every complete frame | the mend in the copy; bench sweep of `pipe_reset` and BIST start over the frame end | the mend as the second ECO; the same sweep, which fails on release 1.4 | **missed**: a frame that a reset meets 1 to 3 cycles before its end leaves complete with no `frame_ready` (the sweep fails) | the same |

Figures that involve SRAM timing use the kit's Liberty models of the macros.
The lane's timing at the chip level comes from its own views. Flat timing of
both levels (`make own-flat-timing`) reads each net that crosses a lane's
edge with both levels' wire. It must lie between sign-off's worst slack less
0.020 ns and plus 0.150 ns in every mode and corner, and equal sign-off's
within 1 ps on every path group whose worst path touches no lane pin. On C28
its worst slack equals sign-off's within 3 fs in every mode and corner
(+0.123 ns setup at slow, +0.047 ns hold at fast), and every such path
group's equals sign-off's.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vtx_chip` is the top |
| `tb/`, `tests/` | self-checking chip testbench, case generator and generated cases |
| `model/` | Python reference model, bit-exact from clusters to histogram |
| `constraints/` | SDC for the modes `func`, `shift` and `bist`, and for the lane |
| `flow/` | Yosys synthesis and the OpenROAD stage scripts of both levels, the ECO scripts of release 1.4 (`flow/vtx_chip_eco1`), and the derivative's rules, floorplan, pad, macro and tree scripts (`flow/vtx_chip3`) |
| `eco/` | release 1.4's RTL and test patches, its generated cases and the patched copy's design description |
| `variants/` | the three-lane derivative's design description, case generator patch and generated cases (`variants/vtx_chip3`) |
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
| `bash .ci/run` | the test command: bank testbench, chip bench with mutants and coverage, the lane through placement with its checks, early sign-off of both levels, the floorplan check, the patched bench and early sign-off of both ECO chips, and the derivative's bench, early sign-off, proofs and floorplan check |
| `make route-lane`, `make views-lane` | the lane through routing, or to its GDS and timing views |
| `make place-chip`, `make final-chip`, `make gds-chip` | the chip through placement, through ECO and extraction, or to its sealed and filled GDS |
| `make eco1-source`, `make gds-eco1` | release 1.4's patched sources in `build/eco1`, and the ECO chip from release 1.3's final database to its sealed and filled GDS; `make report-eco1` and `make stream-eco1` report its new nets and its stream outputs |
| `make eco2-source`, `make gds-eco2` | release 1.5's patched sources in `build/eco2` (both ECOs' patches), and the second ECO chip `vtx_chip_eco2` from the ECO chip's final database to its sealed and filled GDS; `make stream-eco2`, `make own-checks-eco2` and `make own-faults-eco2` report and check it |
| `make chip3-source`, `make place-chip3`, `make gds-chip3` | the three-lane derivative's sources in `build/chip3`, and the derivative through placement or to its sealed and filled GDS in `build/vtx_chip3`; `make bank-proof-chip3`, `make stream-chip3`, `make own-checks-chip3` and `make own-faults-chip3` prove, report and check it |
| `make own-checks` | the project's own checks: four-state simulation of RTL and netlists, memory BIST from SPI on RTL and on the layout netlists, scan shift through every chain, flat timing held to sign-off's slacks, the lane views against flat timing, port register skew, SRAM path depth, pad ring, minimum metal area of the whole GDS, the clock tree and the SRAM clock lead |
| `make own-checks-eco1` | the same checks on the ECO chip `vtx_chip_eco1`, with its patched RTL, netlists, database and sign-off report, into `build/own_eco1`; `OWN_LEVEL`, `OWN_CHIP` and `OWN_OUT` select any chip level for `make own-checks` and `make own-faults` |
| `make -j2 signoff` | the lane, the base chip, both ECO chips and the derivative from a clean checkout to GDS, `signoff run` on each (the lane's beside the chips' flow), then the own checks on each chip database; it exits 0 only on SIGNOFF PASS at every level with every own check passing. `SIGNOFF_LEVELS` chooses the levels, for example `make -j2 signoff SIGNOFF_LEVELS="vtx_lane vtx_chip3"` |
| `make stream-chip` | the stream outputs' setup and hold at each corner in a session of its own |
| `make handoff`, `make handoff-check` | the hand-off views of the lane and of the shipped chip level (`HANDOFF_CHIP_LEVEL`, the second ECO chip by default, its views still named `vtx_chip`) into `build/handoff`, and their read-back in OpenSTA, each worst slack held to that level's sign-off within 1 ps; for the derivative, `HANDOFF_CHIP_LEVEL=vtx_chip3 HANDOFF_OUT=build/handoff_chip3` (and `HANDOFF_CHECK_OUT=build/handoff_check_chip3` for the check) |
| `make own-faults`, `make own-faults-eco1` | each own check against a copy of its input with one defect, which it must reject, on the base or an ECO chip; on the shipped level the hand-off check is also given a sign-off figure 2 ps better |
| `tests/base_unchanged.sh REFERENCE CHECKOUT` | compares two clean checkouts' stage-input digests of the lane, the chip and the ECO chip and their `make -n gds-chip gds-eco1 signoff-chip signoff-eco1`, which shows that a later commit leaves release 1.4 as built |
| `make bank-proof` | the k-induction proofs of the histogram bank, the BIST controller, the lane and the even track slopes from the link to the lanes |

`build/` holds every output and is never committed. A stage reruns only when
the content of its inputs changes, and each level's `stage_times.txt` records
the wall time of every stage. `THREADS` is pinned at 8, because a stage's
result depends on it; at 8 threads the same commit gives the same database
(runs C7 and C8, C9 and C10, C17 and C18; C26 and C28 gave the same
figures and the same routed picture).

## Status

The RTL is frozen. A later change needs a reason from a report, a review
finding or a failing test, and reaches the layout as an ECO, as releases 1.4
and 1.5 do on the two-lane part. `signoff/pending` is empty, as it was when
releases 1.2, 1.3 and 1.4 were signed off.

Release 1.5 is not signed off. Its runs (L23, C31, E4, F1, L24, T7 and T9,
Release 1.5) were built by make from an empty build folder, on stage inputs
that are committed, but in the development checkout rather than in a clean
one. T9 is T7's layout with the ECO stage and the GDS made again, after the
derivative's ECO wrapper gained two steps (implementation flow document,
Three-lane derivative). Sign-off gave SIGNOFF PASS on the lane, on the
second ECO chip and on the derivative (T9), and the release bars passed on
both chip levels. Every own check passed on the second ECO chip and on the
derivative (T9).

Sign-off runs of release 1.4, from one clean checkout of `c7d4426`
(`runs/clean_rebuild.rst`):

| Run | Command | Verdict |
|---|---|---|
| L21 | `signoff run signoff/vtx_lane.toml` in `make -j2 signoff` | SIGNOFF PASS, 28 passed; databases and views byte for byte L19's |
| C30 | `signoff run signoff/vtx_chip.toml` in `make -j2 signoff` | SIGNOFF PASS, 31 passed; goals 5 of 5, record 19 of 19; DRC 5,103 s; databases byte for byte C28's |
| E3 | `signoff run signoff/vtx_chip_eco1.toml` in `make -j2 signoff` | SIGNOFF PASS, 32 passed; goals 7 of 7 (`power_mw` 65.04, `cells_added` 17, `nets_rerouted` 181), record 19 of 19, frozen 7 of 7; DRC 5,383 s; databases byte for byte E1's |
| C30, E3 | `make own-checks` on both chip databases in `make -j2 signoff` | 0 of 14 failed on each; `make -j2 signoff` exits 0 after 13,241 s (`signoff: 0 of 5 parts failed`) |
| L21 | `signoff run --release` on the lane | SIGNOFF PASS, 28 passed (413 s, `-j 4`) |
| C30 | `signoff run --release` on the base chip | SIGNOFF PASS, 31 passed (1,309 s, `-j 6`) |
| E3 | `signoff run --release` on the ECO chip | SIGNOFF PASS, 32 passed (1,638 s, `-j 6`) |
| L21, E3 | `make handoff`, `make handoff-check` from the clean checkout | PASS (122 s and 78 s); every worst slack of the ECO chip and the lane within 4 fs of sign-off's in every mode and corner |
| E3, C30 | `make stream-eco1`, `make stream-chip` from the clean checkout | PASS: ECO chip setup +3.925 ns (slow) and +4.407 ns (fast), hold +4.614 and +5.626 ns; base chip +3.926, +4.406, +4.621 and +5.628 ns |
| C30 | `make own-faults` from the clean checkout | PASS, 17 of 17 bad inputs rejected (471 s) |
| E3 | `make own-faults-eco1` from the clean checkout | PASS, 18 of 18 bad inputs rejected, the hand-off check among them on a copy of E3's report with a sign-off slack 2 ps better (475 s) |
| | `bash .ci/run` in another fresh clone of `c7d4426`, empty home folder | 9 passed, 0 failed (601 s) |

A first clean-checkout run of the same stage inputs (L20, C29 and E2, on
`c5832f0`) stopped with the session during the chip's sign-off, after its
lane had passed and its databases had compared byte for byte equal to
L19's, C28's and E1's; no verdict of its chips is kept.

Sign-off runs of release 1.3, from one clean checkout of `9bf405a`
(`runs/clean_rebuild.rst`):

| Run | Command | Verdict |
|---|---|---|
| L19 | `signoff run signoff/vtx_lane.toml` in `make -j2 signoff` | SIGNOFF PASS, 28 passed |
| C28 | `signoff run signoff/vtx_chip.toml` in `make -j2 signoff` | SIGNOFF PASS, 31 passed; goals 5 of 5 (`power_mw` 65.03 against 100), record 19 of 19; DRC 3,926 s |
| L19, C28 | `make own-checks` in `make -j2 signoff` | 0 of 14 failed; `make -j2 signoff` exits 0 after 9,859 s |
| L19 | `signoff run --release` on the lane | SIGNOFF PASS, 28 passed (471 s, `-j 4`) |
| C28 | `signoff run --release` on the chip, beside the lane's report | SIGNOFF PASS, 31 passed (1,430 s, `-j 6`) |
| L19, C28 | `make handoff`, `make handoff-check` from the clean checkout | PASS (110 s and 65 s); every worst slack of both levels within 3 fs of sign-off's in every mode and corner |
| C28 | `make stream-chip` from the clean checkout | PASS: setup +3.926 ns (slow) and +4.406 ns (fast), hold +4.621 and +5.628 ns, 27 s |
| L19, C28 | `make own-faults` from the clean checkout | PASS, 17 of 17 bad inputs rejected (360 s) |
| | `bash .ci/run` in another fresh clone of `9bf405a`, empty home folder | 7 passed, 0 failed (533 s) |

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
lane's top cell without the lane's via cells: 330 in C28 (242 `M2.d`,
84 `M3.d`, 4 `M4.d`, every one inside a lane's outline), and 343 in C18. `make own-min-area` (`tests/min_area.py`) applies the kit's `M1.d`
to `M5.d` to the whole GDS, merged through the hierarchy, and finds nothing
below the minimum (C28).

Listed weaknesses (release 1.4):

- Sign-off's mutant draws on the patched RTL (two seeds) put no mutant in the
  changed lines. Sixteen hand mutants of those lines stand in: 14 were caught
  by the first bench, one more after the bench gained a station 0 loss in a
  read-out frame, and the last changes only the reset value of the header
  flags, which never reaches a pin (`runs/eco1.rst`).
- The frame-end sweep of the frame loss run moves a crossing loss across the
  frame end. A station queue loss is checked only inside a frame, and the
  bench takes the readout to start within 300 cycles of the frame end, which
  the specification does not state.
- Each station's flag is checked in one read-out frame only, and the flag's
  clear by `rst_n` after a loss is not tested on its own (the run's resets
  are `pipe_reset` and BIST).
- The test patch that signs off release 1.4 (`eco/frame_loss/bench.patch`
  and its cases) is not among the files that `signoff lock` compares, whose
  list the project does not keep, so a later change to it would pass the
  lock check unseen. Release 1.3's bench and cases are among them.
- The worst `func` path is C28's and lost 7 ps in the ECO, though none of
  its nets was rerouted. The loss was read as coupling and clock-tree load
  from the rerouted nets and the two new sinks, and not traced further
  (`runs/eco1.rst`).

Listed weaknesses (release 1.3, which release 1.4 keeps):

- Seven mutants survive the bench and are answered by proofs in
  `make bank-proof`, not by tests: chip 4, 24, 98 and 110, lane 21, 108 and
  109 (`runs/lane_mutants.rst`, `runs/other_mutants.rst`).
- The proof for lane mutant 21 assumes even track slopes at the lane. A chain
  of four further proofs carries that from any link input through the
  station, the track former and the pair scheduler to the lanes, in
  functional mode. It rests on a model of the track buffer that follows the
  kit's behavioural model of the macro, and on reading how `vtx_core`
  connects the units.
- The route stage's wire estimates were fitted to the extraction of one
  layout (C21's 15,572 routed nets), and Metal2 keeps the platform's
  capacitance, which lies above the fit. A layout whose wire differs much
  from C21's may leave the route stage further from extraction.
- Within an ECO round, the nets that the round reroutes are timed without
  their new wire. Only the extraction after each round sees a detour; the
  stage runs up to five rounds and fails if the last is still late, as it
  did on C22's layout with one round allowed (`runs/own_check_faults.rst`).
- The views check times the slow and the fast corner; the typical view is
  written from the same scripts and is not compared with flat timing.
- The port register skew margins stay small: `rx_clk` 0.476 ns against
  0.6 and `clk` in `shift` 1.102 ns against 1.2 (C28).
- Two comments in the chip's flow scripts overstate their run records:
  `flow/vtx_chip/route.tcl` says the platform reads every layer at five times
  its resistance, where the fit found four to six times on Metal2 and Metal3
  and about 1.5 times on Metal4 and Metal5 (doc/flow.rst, Chip back end);
  `flow/vtx_chip/eco.tcl` says the views' error grew with the chip wire at
  the lane outputs, where it followed the wire loosely
  (`runs/lane_views.rst`). They are left as built, since a change to a stage
  script rebuilds the chip from that stage.

## Release 1.5

Release 1.5 is the three-lane derivative `vtx_chip3`, a second product beside
the two-lane part, and the frame-end mend in both parts. It is not signed off
(Status). What it is:

- Frame end, both parts. A pipeline reset (`CONTROL.pipe_reset` or a BIST
  start) that came between the edge that loads a frame's last byte into the
  pad register and the next byte edge cleared `last_out`, so `frame_ready`
  stayed low for a frame that left `tx_data` complete, in three cycles of
  every frame. `last_out` and `frame_done` are now reset with the pad
  registers (`eco/frame_ready/rtl.patch`, after release 1.4's patch). The
  test patch `eco/frame_ready/bench.patch` sweeps both resets over every core
  cycle from 15 before a frame's end to 2 after it, in the resets run
  (`+test=resets +frameend`, since the bench holds twelve runs at most). It
  fails on release 1.4's sources (a complete frame with `frame_ready` low at
  three points of each kind) and passes on both mended parts (`runs/eco2.rst`).
- Two-lane part. The mend is a second functional ECO, `vtx_chip_eco2`, on
  release 1.4's signed-off ECO chip (`flow/vtx_chip_eco2`, `make gds-eco2`).
  The edit moves the two registers' `RESET_B` to nets of the chip reset's
  tree and adds no cell, so the change lies in the metal and vias alone, and
  `signoff/vtx_chip_eco2.toml` keeps the first ECO's limits with a frozen
  table that holds the base layers. Release 1.4's lane, base chip, ECO chip,
  their stage inputs and their commands stay as `c7d4426` built them
  (`tests/base_unchanged.sh`).
- Three-lane derivative. Release 1.4's function with the frame-end mend and
  `LANES` set to 3 in a copy of the sources (`make chip3-source`,
  `build/chip3`). Pads, their order, registers, `ID`, `REVISION`, the stream,
  clocks, modes and port budgets are the two-lane part's, so software cannot
  tell the parts apart by register (interface document, Two-lane and
  three-lane parts). At the link's full rate it accepts every track while the
  hits spread over the banks or merge; beyond it, or when every pair hits one
  bank at a different word, it sheds whole tracks, counted and flagged.
- The derivative's bench is the locked bench with both test patches. Two
  locked runs are sized to two lanes: with them the derivative fails
  `overload` (no track shed) and reads 7.5003 M tracks/s in the hot bank
  words window. Its own `overload` and `hotbank` cases, made by the case
  generator with `--lanes 3` (`variants/vtx_chip3`), pass and fail on a copy
  with shedding disabled and on the two-lane sources. The copies' benches
  read their cases from their own folders, the one line in which each
  differs from the first ECO's bench copy.
- The derivative's outline follows the chip's rules from its own netlist,
  with its cells measured after scan replacement (793,867 um2): a 3,576 x
  1,428.84 um core on a 4,296 x 2,155 um die. The bottom pad row keeps the inherited order at exactly 120 um,
  centred, and the other edges have pitches of their own (pad table document,
  Three-lane derivative). The third lane stands left of lane 0, and the bank
  pipelines, which it displaces from band 1, lie in a 70-row band under the
  banks (floorplan document, Three-lane derivative; runs T1 to T3).
- `flow/vtx_chip3` holds the derivative's rules (included by the Makefile),
  floorplan, pad and macro scripts, a tree stage that runs the chip's and
  then feeds the clock muxes' test inputs from the trunk, and an ECO wrapper
  that buffers slow drivers on near-critical paths, goes on past RSZ-0074
  in the shift-mode repair, and routes again a net that a round's detailed
  routing leaves without wires. The other stages are the chip's scripts on
  `build/vtx_chip3`. `signoff/vtx_chip3.toml` is the chip's configuration
  with the derivative's files, design and limits.

Build: `make -j2 signoff SIGNOFF_LEVELS="vtx_lane vtx_chip_eco2 vtx_chip3"`
from a clean checkout builds and judges both parts of release 1.5, the base
chip and the first ECO chip on the way.

Runs of release 1.5 (`runs/eco2.rst`, `runs/chip3.rst`, `runs/runs.rst`):

| Run | Command | Result |
|---|---|---|
| T0 | `signoff run --only lock,design,bench,mutants,coverage` on the derivative's RTL before the frame-end mend | with the locked cases `overload` fails; with the derivative's cases 12 of 12 runs pass, `workload` 8.3343 M tracks/s with none shed, mutants 28 of 30 and 19 of 20, coverage 99.02% and 98.56% |
| | `make bank-proof-chip3` | the eleven proofs pass on the derivative's sources (33 s) |
| T1 to T3 | placement and global routing of three macro plans | T3 (70-row bank pipeline band): no overflow, +0.163 ns setup and +0.049 ns hold at global routing after repair |
| L22, T4 | `make -j2 signoff SIGNOFF_LEVELS="vtx_lane vtx_chip3"` in a fresh clone of `12fe9b1` | lane SIGNOFF PASS, 28 passed, every database and view byte for byte L21's; derivative SIGNOFF FAIL, 29 passed (DRC 5,710 s), failed clocks (port skew of `clk` in `shift`, 1.843 ns against 1.2) and record |
| T5 | the tree stage feeds the clock muxes' test inputs from the trunk, finished by hand | port skew of `clk` in `shift` 0.788 ns against 1.2 (`signoff run --only clocks,electrical,slack`) |
| P1, B1 | `tests/lane_precision.py`, `tests/bank_load.py` with the bench | the lane's precision and the rate under a one-bank load (lane document, Precision; interface document, Two-lane and three-lane parts) |
| L23, C31, E4 | `make gds-eco1` and `make signoff-lane` from an empty build folder on the stage inputs of `c7d4426` | lane SIGNOFF PASS, 28 passed (setup +0.358 ns, hold +0.056 ns, 12.05 mW); base chip's route +0.090 ns and ECO +0.1225 / +0.0509 ns after two rounds; ECO chip's round +0.1154 ns setup, +0.0465 ns hold in `shift`, each figure equal to L21's, C30's and E3's |
| F1 | `make gds-eco2`, then `signoff run --record` | SIGNOFF PASS, 31 passed (DRC 3,876 s; frozen 7 of 7 with the base layers; goals 7 of 7, `power_mw` 65.04, `cells_added` 0, `nets_rerouted` 93); setup +0.116 ns, hold +0.047 ns |
| F1 | `signoff run --release` | SIGNOFF PASS, 32 passed, record 19 of 19 (about 1,790 s, `-j 6`) |
| F1 | `make own-checks-eco2`, `make own-faults-eco2`, `make handoff handoff-check`, `make stream-eco2` | own checks 0 of 14 failed (SRAM lead 0.590 ns at least, worst gated-to-free pessimism 0.281 ns); 18 of 18 bad inputs rejected (322 s); hand-off check PASS (126 s and 74 s); stream setup +3.924 ns, hold +4.615 ns (slow) |
| T6 | `make gds-chip3` with the frame-end mend, from an empty build folder | global route -0.232 ns after repair, no overflow; extracted -0.509 ns after routing; ECO two rounds with 12 slow-driver buffers, +0.231 ns setup and +0.048 ns hold (a first attempt without them crept to -0.009 ns over four rounds) |
| T6 | `signoff run --record` | SIGNOFF PASS, 30 passed (DRC 4,870 s, LVS, clocks 27 of 27 with the worst port register skew 0.590 ns, goals 5 of 5, `power_mw` 78.79); the derivative's rows of `runs/signoff.csv` renewed |
| T6 | `signoff run --release` | SIGNOFF PASS, 31 passed, record 19 of 19 (about 1,960 s, `-j 6`) |
| T6 | `make own-checks-chip3`, `make own-faults-chip3`, `make handoff handoff-check` with the derivative's level, `make stream-chip3` | own checks 13 of 14: failed the pad-ring check's routed utilization (56.6% against 48 to 56%); passed the clock tree (gated-to-free pessimism 0.286 ns, SRAM lead 0.611 ns at least), lane views (-0.021 to +0.010 ns), scan shift through 13,445 flops, port skew and the rest; 18 of 18 bad inputs rejected (349 s); hand-off check PASS; stream setup +3.471 ns, hold +5.114 ns (slow) |
| | `bash .ci/run` in fresh clones of `1ec4dd1` and `0f5ce4d`, empty home folder | 15 passed, 0 failed (905 s and 961 s) |
| L24, T7 | `make views-lane gds-lane`, `make gds-chip3` from an empty build folder, with the outline from the cells after scan replacement | placed 54.1%, routed 55.3%; no overflow at either global route; extracted +0.012 ns after routing; ECO three rounds, +0.334 ns setup and +0.051 ns hold; the first round's try stopped on one clock net left unrouted until the wrapper's new step |
| T7 | `signoff run --record` | SIGNOFF FAIL, 27 passed (DRC 7,490 s); failed crossings (the scan path into lane 0, since listed), LVS and levels (the lane not yet judged by its own run); 17 figures written to `runs/signoff.csv` |
| L24 | `signoff run signoff/vtx_lane.toml` | SIGNOFF PASS, 28 passed, record 17 of 17 (setup +0.358 ns, hold +0.056 ns, 12.05 mW) |
| T7 | `signoff run --only crossings`, then `signoff run --record --only power` | crossings 15 of 15 with the new entry; `power_mw` 79.14 renewed |
| T7 | `signoff run --release` | SIGNOFF PASS, 31 passed, record 19 of 19 (about 1,990 s, `-j 8`, beside the own checks and CI) |
| T7 | `make own-checks-chip3`, `make stream-chip3`, `make handoff` and `make handoff-check` with the derivative's level | own checks 12 of 14: failed the lane views (+1.275 ns at lane 0's `scan_in[2]`) and the clock tree (gated-to-free pessimism 0.305 ns against 0.300); passed the floorplan check (55.3% routed), flat timing, scan shift through 13,445 flops, port skew, SRAM lead 0.687 ns at least and the rest; stream setup +3.456 ns, hold +5.350 ns (slow); hand-off check PASS; `make own-faults-chip3` not run |
| | `bash .ci/run` in fresh clones of `015c703` and `3335af3`, empty home folder | 15 passed, 0 failed (about 1,030 s) and 15 passed, 0 failed (about 1,450 s, beside the release run) |
| T8 | `make gds-chip3` with two new steps in the derivative's ECO wrapper, lane 0's segment of chain 2 moved one place earlier | ECO three rounds, +0.335 ns setup and +0.051 ns hold; own lane views failed at the segment's other end (-1.468 ns at lane 0's `scan_out[2]`), clock tree passed (0.298 ns); its sign-off run was stopped |
| T9 | `make gds-chip3` with the registers off `clk` moved behind the register after the segment | ECO stage from T7's routed database, three rounds, +0.346 ns setup and +0.051 ns hold |
| T9 | `signoff run --record` | SIGNOFF PASS, 30 passed (DRC 4,835 s, crossings 14 of 14 without the old entry, `power_mw` 79.12); the derivative's rows of `runs/signoff.csv` renewed |
| T9 | `signoff run --release` | SIGNOFF PASS, 31 passed, record 19 of 19 (about 2,100 s, `-j 6`, DRC 1,245 s) |
| T9 | `make own-checks-chip3`, `make own-faults-chip3`, `make stream-chip3`, `make handoff` and `make handoff-check` with the derivative's level | own checks 0 of 14 failed (lane views -0.025 to +0.007 ns, gated-to-free pessimism 0.297 ns, routed utilization 55.3%, SRAM lead 0.687 ns at least); 17 of 17 bad inputs rejected (454 s); stream setup +3.447 ns, hold +5.345 ns (slow); hand-off check PASS |

Open:

- The clean-checkout run: `make -j2 signoff SIGNOFF_LEVELS="vtx_lane
  vtx_chip_eco2 vtx_chip3"` in a fresh clone of the commit that records these
  runs, with an empty build folder, followed by the release runs, the
  hand-off checks and the own faults of both parts. L23 to T9 were made on
  the same stage inputs but in the development checkout.
- The derivative's ECO wrapper buffers a logic cell output that slews more
  than 1.0 ns with less than 0.3 ns of setup slack, because a `nand3_1`, a
  cell with one size, held T6's worst path on a long wire through four
  rounds. The two-lane chip's ECO has no such step, and the placement that
  left that gate on 112 fF of wire was not changed.
- The derivative's clock tree passes with little margin: the worst
  gated-to-free OCV pessimism on T9 is 0.297 ns against 0.300, at gates of
  synthesis's clock gating in the lower left region, which the wrapper's
  read-gate step does not move.
- The wrapper's scan step moves the registers off `clk` ahead of a lane
  segment and stops the stage where the register after the segment is off
  `clk` too, or is another lane. T9 had one such segment.
- In T7 one clock net that the chip's ECO split under the SPI shift clock's
  root came out of the round's detailed routing with neither wires nor
  guides. The wrapper's new step routes such a net again after a global
  route of the whole design. Why the incremental global route left that net
  out was not traced, and the two-lane chip's ECO has no such step.
- The frame-end sweep labels each point by the write latency measured at
  the pins and sweeps at one phase of `spi_sclk` against `clk`. It sends no
  clusters, runs at `test_mode` 0 and 120 MHz only, and does not check that
  a reset ends the frame within four core cycles. Each failing point counts
  twice in the error count, once by the sweep and once by the bench's frame
  monitor.
- The bench's runs took 41 to 46 s together on the loaded machine, over the
  40 s that sign-off asks for; sign-off notes it, and gatesim and mutants run
  longer for it.
- The lane's precision figures (run P1) are samples of random pairs; no
  bound is proved. Under a one-bank load (run B1) the three-lane part accepts
  fewer tracks than the two-lane part, and the cause was not traced past its
  `hist_room` being low more often.
- Listed weaknesses carried from T4: the derivative's `overload` case runs
  with the window settings changed from their defaults and sheds only one or
  two tracks a group; the hot bank bar of 7.5 does not tell two lanes from
  three, which only the exact counter checks do; the own port-skew check
  takes its mean over each clock's port registers and does not stand in for
  sign-off's item. The T5 wrapper's RSZ-0074 skip can leave a round's
  shift-mode slew unrepaired, which sign-off's electrical check judges (it
  passed on T6, T7 and T9).

## Release 1.4

Release 1.4 is revision 1 of the interface (doc/interface.rst, Revisions),
made as a functional ECO on release 1.3's chip. Its commit is `c7d4426`,
which runs L21, C30 and E3 built and signed off from a clean checkout
(Status); the run records below name the commits that they ran. What
changed:

- Bit 2 of the frame header flags is set in a frame in which a cluster was
  lost at a station's input queue or in the clock crossing, sticky over the
  frame and taken at the frame end as bits 0 and 1 are. `REVISION` (0x06)
  reads 0x0001. Nothing else of the function, the pads or the budgets
  changes.
- The RTL change and the test change are patches in `eco/frame_loss`, which
  `make eco1-source` applies to a copy of the sources in `build/eco1`. The
  test patch was written from the revised specification apart from the RTL
  patch and committed before it, and it fails on release 1.3's RTL and
  layout netlists (`runs/eco1.rst`).
- The patched RTL is synthesized with the chip's script, and that netlist is
  the ECO chip's equivalence reference. `flow/vtx_chip_eco1` edits the base
  chip's `final.odb` by query, places the 17 new cells in free sites beside
  their fan-in and fan-out, routes the touched nets incrementally, and runs
  up to five rounds of extraction, checks and repair in `func` and `shift`
  (doc/flow.rst, Functional ECO). One round was enough in E1.
- `signoff/vtx_chip_eco1.toml` is the chip's configuration with the patched
  files and bench, a `[frozen]` table against the base `final.odb` and goals
  of at most 100 cells added and 500 nets rerouted.
- The own checks, the hand-off and its check, `make own-faults` and the
  stream report take the chip level as an argument. `make signoff` builds
  and signs off the lane, the base chip and the ECO chip and runs the own
  checks on both chip databases. `make handoff` writes the ECO chip's views.

Rebuild: from a clean checkout, `make -j2 signoff`, then
`make handoff handoff-check`. Release 1.3's chip is built on the way, from
its unchanged stage inputs.

Runs of release 1.4 (`runs/eco1.rst`, `runs/runs.rst`):

| Run | Command | Result |
|---|---|---|
| E1 | `make gds-eco1` on C28's databases (stage inputs of `6481f39`) | 17 cells added, one round: extracted `func` setup +0.115 ns, hold +0.050 ns, `shift` hold +0.047 ns, no slew, load or fanout miss |
| E1 | `signoff run --record` over function, logic, timing and layout | 26 passed; figures recorded in `runs/signoff.csv` |
| E1 | `signoff run signoff/vtx_chip_eco1.toml` with the final bench | SIGNOFF PASS, 32 passed; goals 7 of 7 (`power_mw` 65.04, `cells_added` 17, `nets_rerouted` 181), record 19 of 19, frozen 7 of 7; DRC 4,688 s |
| E1 | `make own-checks-eco1` | 0 of 14 failed: flat timing within 4 fs of sign-off's worst slack in every mode and corner, lane views within -0.008 and +0.009 ns, least SRAM lead 0.590 ns (`u_bank1`), scan chains 2,824 to 2,829 flops, BIST from SPI and four-state on the layout netlist, pad ring, minimum area |
| E1 | `signoff run --release signoff/vtx_chip_eco1.toml` | SIGNOFF PASS, 32 passed (1,667 s, `-j 6`; the release mode leaves out the kit's extra DRC rules at this size, which the full run ran) |
| E1 | `make stream-eco1` | PASS: setup +3.925 ns (slow) and +4.407 ns (fast), hold +4.614 and +5.626 ns |
| | `bash .ci/run` in a fresh clone of `38d02a5`, empty home folder | 9 passed, 0 failed (624 s), the patched bench and the ECO's early sign-off among them |
| E1 | `make handoff handoff-check`, `make own-faults-eco1` | hand-off check PASS, every worst slack within 4 fs of the ECO's sign-off (84 s); own faults PASS, 18 of 18 bad inputs rejected, the hand-off check among them on a sign-off figure 2 ps better (433 s) |
| L20, C29, E2 | `make -j2 signoff` of `c5832f0` from a clean checkout | stopped with the session during the chip's sign-off; lane SIGNOFF PASS, and every database up to the final DEF byte for byte L19's, C28's and E1's |
| L21, C30, E3 | `make -j2 signoff` of `c7d4426` from a clean checkout, then `signoff run --release` at every level, `make handoff handoff-check`, `make own-faults` and `make own-faults-eco1` | exit 0; SIGNOFF PASS at all three levels in sign-off and release runs, own checks 0 of 14 failed on both chips; every database byte for byte L19's, C28's and E1's (Status, `runs/clean_rebuild.rst`) |

## Release 1.3

Release 1.3 is commit `9bf405a`, signed off in runs L19 and C28 (see
Status). It keeps the RTL, the function, the pads, the pad table and the
outline of release 1.2. What changed:

- The lane's tree stage places an entry buffer beside its `clk` pin, so the
  view's clock pin is one buffer input. The chip drives each lane's clock
  pin from a `sg13g2_buf_8` of its own beside the pin, and each corner's
  views are written, in a session of that corner alone, with that driver's
  slew at the pin (0.040 ns slow, 0.018 ns fast).
- The views' setup and hold arcs are timed in the lane's own session with
  its OCV derates and without the budget's driving cell, as tables over the
  slew at the input (`flow/vtx_lane/margins.tcl`, `check_arcs.py`). The
  clock-to-output arcs carry no derate; the chip's 5% stays on the lanes.
- The lane's place stage puts every port and scan-output buffer beside its
  pin, the outputs' as `sg13g2_buf_4`, so each lane pin meets one buffer and
  the lane's wire lies behind it.
- The chip's repair drops the margins at the lanes' edge (`lane_margins`)
  and reads, from the tree stage on, the constraints, derates and views that
  sign-off reads. Hold is repaired to one general margin of 0.05 ns at every
  stage, in both modes (doc/flow.rst, Chip back end).
- Each SRAM clock net gets a `sg13g2_buf_8` of its own beside the macro at
  the tree stage, aimed at 0.5 ns of lead plus the loss to the routed
  database; the ECO moves no SRAM pin.
- The chip's place and tree stages mirror no cells (`optimize_mirroring`
  gave a different placement in a checkout at another path).
- The route stage estimates wires with layer values fitted to the extracted
  wire of a routed chip, per corner.
- The ECO extracts the result of every round and runs up to five rounds,
  failing if the last one leaves negative setup or hold. It puts a
  `sg13g2_buf_8` beside each lane output that drives over 0.1 pF of chip
  wire, and repairs slew and load in `shift` as well as in `func`.
- New and changed own checks: `make own-lane-views` times the chip with the
  views and flat and bounds the difference at every lane pin, and reads the
  clock slew at each lane's `clk` pin against the views'; `make
  own-flat-timing` holds flat timing to sign-off's worst slack within the
  bound and to each path group's that touches no lane pin; `make
  own-clock-tree` fails below 0.5 ns of lead at any SRAM clock pin; `make
  handoff-check` holds every hand-off slack to sign-off's within 1 ps, with
  the lane's SDC resolved per mode and corner as sign-off does
  (`runs/handoff_reference.rst`). Flat timing reads the boundary nets'
  coupling capacitors grounded, since OpenSTA drops those whose node is a
  hierarchical pin. Each of these checks is seen to fail on a bad input:
  the views check on release 1.2's views and on folded output derates
  (`runs/lane_views.rst`, `make own-faults`), the SRAM lead on release 1.2's
  chip (`runs/clock_tree.rst`), the hand-off check on a spoiled sign-off
  figure (`runs/handoff_reference.rst`), and every own check in
  `make own-faults` (`runs/own_check_faults.rst`).
- The unused trunk variant of the tree stage left the flow; its record stays
  in `runs/clock_tree.rst`.

Runs of release 1.3 (`runs/runs.rst`):

| Run | Command | Result |
|---|---|---|
| L15 | `make views-lane`, then `signoff run --record` on the lane | SIGNOFF PASS; setup +0.280 ns, hold +0.062 ns, 11.92 mW |
| C19 | `make gds-chip` from the floorplan on L15's views, then `signoff run` | SIGNOFF FAIL: electrical, routing and LVS on SRAM clock nets that the ECO had moved up the tree; every timing check passed. Lane views FAIL (up to +0.056 ns at 19 pins) |
| C20 | trial of the tree-stage SRAM clock buffers from C19's placement, to the ECO | every SRAM pin leads by 0.639 to 0.938 ns, no slew miss |
| L16 | `make views-lane` with the port buffers beside their pins, then `signoff run --record` | SIGNOFF PASS; setup +0.358 ns, hold +0.056 ns, 12.05 mW |
| C21 | `make gds-chip` from the floorplan on L16's views, then `signoff run --record` and own checks | every check passed (setup +0.036 ns, hold +0.051 ns, 64.93 mW); own checks 14 of 14 |
| L17, C22 | `make -j2 signoff` in a fresh clone of `4bb789a` | lane byte for byte L16's, SIGNOFF PASS; chip placement apart from C21's from `optimize_mirroring` on, and its last ECO round left -0.727 ns on a detoured net: SIGNOFF FAIL on slack and electrical |
| C23 | without mirroring, ECO extracting every round, from the place stage | -0.643 ns after routing, -3.414 ns after the first ECO round on a detour; stopped |
| C24 | C23 with fitted wire estimates at global route | +0.090 ns after routing, one ECO round; SIGNOFF FAIL on electrical only (a scan-enable buffer at 301.3 fF against 300 in `shift`); lane views +0.021 ns at a long lane output |
| C25 | clean rebuild of C24's stage inputs | stopped in the lane's route stage once C24's views check had failed |
| C26 | C24's routed database, ECO with buffers at long lane outputs and `shift` repair (stage inputs of `268dd2a`), `signoff run --record`, full `signoff run`, own checks run directly | SIGNOFF PASS, 31 passed; setup +0.123 ns, hold +0.047 ns, 65.03 mW; lane views within -0.008 and +0.009 ns; least SRAM lead 0.590 ns |
| L18, C27 | `make -j2 signoff` in a fresh clone of `2ee18a1` (stage inputs of `268dd2a`) | lane SIGNOFF PASS, 28 passed, and its release run SIGNOFF PASS; the chip's stages repeated C26's databases; stopped in the chip's sign-off when the machine was replaced, and its build folder was lost |
| L19, C28 | `make -j2 signoff` in a fresh clone of `9bf405a` (stage inputs of `268dd2a`), release runs, `make handoff handoff-check`, `make stream-chip` | both levels SIGNOFF PASS (lane 28 passed, chip 31 passed, goals 5 of 5, record 19 of 19), every recorded figure equal to L16's and C26's; own checks 0 of 14 failed; release runs SIGNOFF PASS at both levels; hand-off check PASS; stream outputs setup +3.926 ns, hold +4.621 ns (slow) |

Rebuild release 1.3 from a clean checkout of `9bf405a` with
`make -j2 signoff` (2.7 hours on 15 cores in run C28), followed by
`make handoff handoff-check` for the views. Every commit from `268dd2a` to
`9bf405a` has the same stage inputs, and the commits after `9bf405a` that
record runs L19 and C28 change documents and run records only.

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
