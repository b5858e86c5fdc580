Clean rebuilds
==============

Each run started from a fresh clone with an empty ``build/`` and ran
``make -j2 signoff`` with the pinned 8 threads, so that the lane's sign-off
ran beside the chip's flow. Each level's ``stage_times.txt`` gives the wall
time of every stage. The machine was shared with other work during every run.

Reproduction of C7 and L5 (runs L6 and C8)
------------------------------------------

L6 and C8 ran on commit ``568f4d8``, whose stage inputs are those of C7 and
L5. The lane's sign-off passed with every figure of the record check equal to
L5's (setup +0.036657 ns, hold +0.147373 ns, 224,363 um2 of cells, 903,128 um
of wire, 16.3645 mW). The chip's synthesized netlist, placed DEF, routed
slack, ECO slacks and final DEF and netlist are byte for byte those of C7:

.. list-table::
   :header-rows: 1

   * - Figure
     - C7
     - C8
   * - Setup, slack after routing (slow, extracted)
     - -0.4236 ns
     - -0.4236 ns
   * - Setup and hold after the first ECO round
     - -0.0164, +0.0742 ns
     - -0.0164, +0.0742 ns
   * - Setup and hold after the second round
     - +0.1731, +0.0736 ns
     - +0.1731, +0.0736 ns
   * - ``final.def``, ``final.v``
     -
     - identical to C7's

The same commit therefore gives the same database at a fixed thread count.
C8 was stopped during the seal ring and fill, once its final database had
been compared, because the lane views had meanwhile been found to carry no
wire delay (below), which made a chip on new views the one to sign off.

Lane views with wires (runs L7 and C9)
--------------------------------------

The read-back of the hand-off views found that ``flow/vtx_lane/views.tcl``
ran ``extract_parasitics`` but never read the result into the timer, so the
lane's Liberty views held no wire delay. The lane's worst setup read 1.664 ns
in that session before and after extraction, and 0.221 ns once the SPEF was
read back. With corrected views, the C7 chip read -0.268 ns of func setup at
the slow corner at ``u_core.g_lane[1].u_lane/rst_n``, against +0.158 ns in
flat timing of both netlists. Each view now writes its corner's SPEF
(capacitance times 1.12 slow, 1.0 typical, 0.88 fast) and reads it back
before ``write_timing_model``. The lane's abstract is unchanged, and the
reset pin's recovery requirement in the slow view rose from 0.760 to
2.274 ns.

L7 and C9 ran on commit ``b87e407``. The lane's database is that of L6, and
its sign-off passed again. The chip was rebuilt from the floorplan on the new
views. Routing left -0.494 ns of setup (C7: -0.424 ns), and one ECO round
(121 buffers, 26 resized cells, 36 hold buffers, 29 diodes) ended at
+0.1808 ns setup and +0.0595 ns hold.

.. list-table:: Wall time of each stage, in minutes
   :header-rows: 1

   * - Stage
     - L6 / C8
     - L7 / C9
     - L8 / C10
     - L9 / C11
   * - lane synthesis to placement
     - 0.8
     - 0.8
     - 1.0
     - 0.7
   * - lane routing
     - 16.9
     - 15.9
     - 18.2
     - 17.4
   * - lane final and views
     - 0.6
     - 0.8
     - 0.8
     - 0.8
   * - lane sign-off
     - 13
     - 13
     - 13.2
     - 11.3
   * - chip synthesis
     - 0.8
     - 0.7
     - 0.8
     - 0.6
   * - chip floorplan, grid, placement
     - 5.8
     - 5.9
     - 6.6
     - 5.8
   * - chip clock tree
     - 1.4
     - 1.3
     - 1.2
     - 1.0
   * - chip routing
     - 38.5
     - 45.2
     - 44.5
     - 42.4
   * - chip ECO
     - 26.1 (two rounds)
     - 15.5 (one round)
     - 16.3 (one round)
     - 14.5 (one round)
   * - chip final
     - 1.1
     - 0.9
     - 0.9
     - 1.0
   * - chip GDS, seal ring and fill
     - stopped
     - 17.7
     - 23.5
     - 19.8
   * - chip sign-off
     - not run
     - 66.1
     - 92.6
     - 85.4
   * - own checks
     - not run
     - not timed
     - 34.7
     - 36.0

Sign-off of L7 and C9
---------------------

The lane passed (SIGNOFF PASS, every figure equal to L5). The chip's run
ended SIGNOFF FAIL, 29 passed, open: routing, failed: record. The record
check found ``excepted_endpoints`` at 1,178 against C7's 1,194, the
repair on the new views having changed the endpoints behind the false paths.
Every other figure lay within 2% of C7's. The figures of C9 were then
recorded with ``signoff run --only ... --record`` on the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - C7
     - C9
   * - Setup, worst over every mode and corner
     - +0.173 ns
     - +0.181 ns (``func`` and ``bist``, slow)
   * - Hold, worst over every mode and corner
     - +0.053 ns (``shift``, fast)
     - +0.045 ns (``shift``, slow)
   * - Stream outputs, setup and hold (``make stream-chip``)
     - slow +3.397, +5.549 ns; fast +4.141, +6.110 ns
     - slow +3.438, +5.295 ns; fast +4.154, +6.010 ns
   * - ``rx_clk`` port register skew, slow
     - 0.355 ns
     - 0.348 ns (limit 0.6)
   * - IR drop, VDD and VSS
     - 0.73%, 0.39%
     - 0.727%, 0.388%
   * - Power, ``workload``
     - 111.8 mW
     - 111.9 mW
   * - Cell area, utilization
     - 977,769 um2, 55.5%
     - 979,642 um2, 55.6%
   * - Wire length (TopMetal1, TopMetal2)
     - 3,469,710 um (0, 0)
     - 3,462,561 um (0, 0)
   * - DRC, LVS, die-area goal
     - pass, 27 of 27
     - pass, 27 of 27, 8,220,900 um2 against 8,221,000
   * - Mutants, coverage
     - 26 of 30, 18 of 20; 99.0%, 98.4%
     - the same (bench of that commit)

The top-layer rule still counts the 33 bond pads' TopMetal2 pins, and stays
the command's own open item. ``make own-checks`` passed 12 of 12 in the run
itself, with flat timing at +0.181 ns setup and +0.045 ns hold.

On the final commit, whose stage inputs are those of ``b87e407``, the same
build also gave: ``make stream-chip`` (figures above), ``make own-faults``
(11 of 11 checks rejected their bad input, 356 s), ``make handoff`` (115 s)
and ``make handoff-check`` (PASS, the worst slack of every mode and corner
equal to sign-off's), and ``make bank-proof`` (four proofs, 10 s).

Sign-off on one commit (runs L8 and C10)
----------------------------------------

L8 and C10 ran on commit ``1f91ce7`` (release 1.0), whose stage inputs are
those of ``b87e407``. Every stage output of both levels is byte for byte that
of L7 and C9: the lane's final DEF, netlist and three Liberty views, and the
chip's synthesized netlist, placed, clock-tree, routed and ECO databases,
final DEF and netlist. The GDS files of both levels differ from L7's and C9's
only in the time stamps of their library and structure records (22,034,615
records of the chip's GDS compared, 609 time stamps apart, none otherwise).
The ECO stage again ended after one round at +0.1808 ns setup and +0.0595 ns
hold.

The lane passed (SIGNOFF PASS, 28 passed). The chip's run ended SIGNOFF
OPEN, with the top-layer rule as its only open item and nothing failed. Its
figures equal those recorded from C9, so the record check passed all 19
items. The lines of the chip's run::

    OPEN  routing      5 of 6 items passed, 632 s
            fail top_layer: 33 nets above Metal5: clk on TopMetal2 at 2009.000 1940.000 um, ...
    PASS  lvs          27 of 27 items passed, 1478 s
    PASS  drc          3 of 3 items passed, 5556 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN vtx_chip (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, faults

Every other check passed as well (lock, design, size, bench, placement,
structure, antenna, equiv, crossings, coverage, parasitics, electrical,
slack, corners, grid, exceptions, constrained, clocks, sdc, gatesim, power,
macros, ir, rtl, mutants). The top-layer rule, tried again with signoff
1.6d, gave the same words as in C9. Its single-threaded first extra rule set
made the DRC check take 93 minutes. ``make own-checks`` then passed 12 of 12
(``own checks: 0 of 12 failed``, ``signoff: 0 of 3 parts failed``), and
``make -j2 signoff`` exited 0 after 14,437 s. ``make stream-chip`` on
the same build gave C9's figures (setup +3.438 ns slow and +4.154 ns fast,
hold +5.295 ns slow and +6.010 ns fast).

The kit deck's extra rules marked 364 minimum-area polygons in the DRC view
of C9 and of C10
(230 ``M2.d``, 121 ``M3.d``, 13 ``M4.d``). Every one lies inside one of the two
lane instances, whose wires the view holds without the lane's via cells, and
the counts equal C7's. The DRC check takes the lanes as checked in their own
run, and ``make own-min-area`` finds no polygon below the minimum in the
merged GDS.

``make handoff`` then ran in the same checkout, from the build of this run
(216 s), and ``make handoff-check`` passed (113 s) with the worst slacks of
sign-off::

    level     mode   corner  setup ns  hold ns
    vtx_chip  func   slow       0.181    0.080
    vtx_chip  func   fast       2.664    0.059
    vtx_chip  shift  slow       5.664    0.045
    vtx_chip  shift  fast       8.698    0.059
    vtx_chip  bist   slow       0.181    0.080
    vtx_chip  bist   fast       2.664    0.059
    vtx_lane  func   slow       0.037    0.345
    vtx_lane  func   fast       2.278    0.147
    vtx_lane  shift  slow      31.704    0.345
    vtx_lane  shift  fast      33.945    0.147
    handoff check: PASS

Release runs
------------

``signoff run --release`` on the lane (L7's build) gave SIGNOFF PASS. On the
chip, beside the lane's own report, it gave::

    SIGNOFF FAIL vtx_chip (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, faults

This run read C9's build from a checkout of ``1f91ce7`` with six cores
(2,274 s). Routing is the open top-layer item, which a release cannot carry.
Levels, LVS and the record check (19 of 19, with the lane's 16.36 mW counted)
passed. The first chip release run had read a build folder without the
lane's report and failed those three as well.

Sign-off on one commit (runs L9 and C11)
----------------------------------------

L9 and C11 ran on commit ``a699ba4`` (release 1.1) in a fresh clone with an
empty ``build/``, on the chip's new limits, which state the layer rule as
zero signal wire on TopMetal1 and TopMetal2. Its stage inputs are those of
release 1.0. Every stage output of both levels is byte for byte that of L8
and C10: the lane's final DEF, netlist, LEF and three Liberty views, and the
chip's synthesized netlist, placed, clock-tree, routed and ECO databases,
final DEF and netlist. The SPEF files differ only in their date line. The
chip's GDS differs from C10's only in the time stamps of its library and
structure records (22,034,615 records compared, 609 time stamps apart, none
otherwise), and the lane's likewise (1,903,969 records, 53 time stamps).
The intermediate database written after global routing (``grt.odb``)
differs from C10's in one internal table and is 24 bytes shorter, as C10's
differs from C9's. Its timing reports, the route log and every later output
are the same. The ECO stage again ended after one round.

Both levels passed. The lane's run::

    PASS  mutants      2 of 2 items passed, 676 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vtx_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The chip's run::

    PASS  routing      5 of 5 items passed, 634 s
    PASS  lvs          27 of 27 items passed, 1385 s
    PASS  drc          3 of 3 items passed, 5120 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vtx_chip: 31 passed; not applicable: frozen, rebuilt, faults

The routing check's five items (inside, opens, rules, shorts and the supply
layer) and the four goals passed, with 0 um of signal wire on TopMetal1 and
on TopMetal2 and a die of 8,220,900 um2. Every one of the chip report's 110
figures equals C10's except the bench's simulation time, so the figures of
``runs/signoff.csv``, recorded from C9, are C11's as well.

``make own-checks`` then passed 12 of 12 (``own checks: 0 of 12 failed``,
``signoff: 0 of 3 parts failed``). The floorplan check, which now reads the
flow's routing-layer settings, gave ``PASS layer settings: 12 routing-layer
settings ... top layers Metal5 against Metal5``. ``make -j2 signoff`` exited
0 after 13,487 s (3.7 hours, against 14,437 s for C10). The lane's release
run ran beside the chip's DRC and the chip's release run beside the own
checks, so the machine was shared during those stages.

``make handoff`` then ran in the same checkout (166 s) and ``make
handoff-check`` passed (105 s) with the worst slacks of sign-off, the same
table as C10's. ``make stream-chip`` gave C10's figures (setup +3.438 ns slow
and +4.154 ns fast, hold +5.295 ns slow and +6.010 ns fast).

At commit ``fbdab33``, which adds proofs, the verdict reading of ``make
signoff`` and documents, ``make -q`` reports every stage of this build up to
date, and each stage's content digest equals C10's.

Release runs of 1.1
-------------------

``signoff run --release`` ran on both levels in the checkout of ``a699ba4``,
on the build of L9 and C11, the chip beside the lane's own report::

    SIGNOFF PASS vtx_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS vtx_chip: 31 passed; not applicable: frozen, rebuilt, faults

The lane's took 434 s with ``-j 4`` and the chip's 1,721 s with ``-j 6``.
Before C11 had finished, the same two release runs had read a copy of C10's
build from another checkout of ``a699ba4``, to learn the new limits' verdict
early. They gave the same verdicts (lane 557 s, chip 2,203 s, both with
``-j 4``).


Sign-off of release 1.2 on one commit (runs L14 and C18)
--------------------------------------------------------

L14 and C18 ran on commit ``e934867`` (release 1.2) in a fresh clone with an
empty ``build/``. Its stage inputs are those of ``2171798``, which runs L13
and C17 built in a checkout that moved across commits of the same stage
inputs; the figures of ``runs/signoff.csv`` were recorded from L13 and C17
and committed before this run. Every stage output of both levels is byte for
byte that of L13 and C17: the lane's synthesized netlist, placed, clock-tree
and routed databases, final database, DEF, netlist, LEF and three Liberty
views, and the chip's synthesized netlist, placed, clock-tree, routed and ECO
databases, final database, DEF and netlist. The SPEF files differ only in
their date line. The chip's GDS differs from C17's only in the time stamps
of its library and structure records (20,885,522 records compared, 615 time
stamps apart, none otherwise), and the lane's likewise (1,741,241 records,
57 time stamps). The intermediate databases written after global routing
(``grt.odb``) of both levels differ from L13's and C17's, as in earlier
rebuilds; the routed databases after them are the same. The ECO stage ended
after its second round, as in C17.

Both levels passed. The lane's run::

    PASS  mutants      2 of 2 items passed, 499 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vtx_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The chip's run::

    PASS  power        5 of 5 items passed, 434 s
    PASS  lvs          27 of 27 items passed, 918 s
    PASS  drc          3 of 3 items passed, 4122 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vtx_chip: 31 passed; not applicable: frozen, rebuilt, faults

Every figure of both reports (85 of the lane, 110 of the chip) equals L13's
and C17's, except the bench's simulation time: ``power_mw`` 64.771 against
the goal of 100 (lane 11.898), setup +0.071178 ns, hold +0.049901 ns, clock
slew at most 107 ps, IR drop 0.473% (VDD). The chip's DRC and LVS read the
lane as checked in the lane's release run (``rel_lane``), which had finished
while the chip was in routing and had left its report beside the lane's
sign-off report; both are SIGNOFF PASS on the same lane.

``make own-checks`` then passed 13 of 13 (``own checks: 0 of 13 failed``,
``signoff: 0 of 3 parts failed``). Flat timing of both netlists gave
+0.071 ns setup and +0.050 ns hold, its table equal to C17's; the clock-tree
check gave a largest gated offset of +0.176 ns, a worst gated-to-free
pessimism of 0.274 ns, the least enable setup slack +0.461 ns and 1,084 of
1,084 gates test-enabled. ``make -j2 signoff`` exited 0 after 10,404 s (2.9
hours).

Stage times, in minutes: lane route 12.8, lane sign-off 8.3; chip place 1.7,
tree 1.6, route 31.9, ECO 22.6 (two rounds), GDS 17.4, chip sign-off 68.7,
own checks 14.8. The lane's release run ran beside the chip's route.

In the same checkout, ``make handoff`` (123 s) and ``make handoff-check``
(76 s) passed. The chip's worst slacks in the hand-off table equal
sign-off's in every mode and corner (``func`` slow +0.071/+0.115 ns, fast
+2.705/+0.050 ns); the lane's lie within 3 ps of its sign-off's (``func`` slow setup +0.268 against +0.265 ns, hold +0.206 against +0.209 ns; in release 1.1 they were equal, and the cause of the difference was not read). ``make
stream-chip`` gave C17's figures: setup +3.493 ns (slow) and +4.253 ns
(fast), hold +4.892 ns and +5.747 ns.

Release runs of 1.2
-------------------

``signoff run --release`` ran on both levels in the checkout of
``e934867``, on the build of L14 and C18, the chip beside the lane's own
report::

    SIGNOFF PASS vtx_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS vtx_chip: 31 passed; not applicable: frozen, rebuilt, faults

The lane's took 427 s with ``-j 4`` and the chip's 1,913 s with
``-j 6``, beside the chip's own checks, hand-off and stream runs.


Sign-off of release 1.3 on one commit (runs L17 and C22)
--------------------------------------------------------

L17 and C22 ran on commit ``4bb789a`` in a fresh clone with an empty
``build/``. Its stage inputs are those of ``59fafa6``, which runs L16 and C21
built in the main checkout, and the figures of ``runs/signoff.csv`` were
recorded from L16 and C21 and committed before this run.

Every stage output of the lane is byte for byte that of L16, the global-route
intermediate included: the synthesized netlist, the floorplan, grid, placed,
clock-tree, routed and final databases, DEF, netlist, LEF and the three
Liberty views. The SPEF files differ only in their date line. Every figure of
the lane's report (85) equals L16's, except the bench's simulation time.

The chip's synthesized netlist, floorplan and grid equal C21's, but its
placed database does not. The first difference in the two logs is the wire
length after ``optimize_mirroring`` (2,494,960.1 against 2,494,959.8 um),
with the same count of mirrored cells. Running the place stage again on the
same grid database, once in each checkout, reproduced each checkout's own
result, so the mirroring depends on the checkout's path. Release 1.2's clean
run, in another path, had reproduced every database. From there on C22 is a
layout of its own, built by the same flow from the same inputs.

The placed databases of the two checkouts were then written again just
before ``optimize_mirroring``, on the same grid database, and are byte for
byte the same, so the mirroring step alone brings the checkout's path into
the result, from the same inputs. Without ``optimize_mirroring`` the place stage
gave byte-equal databases in the two checkouts, and the tree and route stages
run on them in each checkout did too, all but the global-route intermediate
(trial runs at 4 threads, outside ``make``).

The lane passed. The lane's run in ``make -j2 signoff``::

    PASS  mutants      2 of 2 items passed, 577 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vtx_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

``signoff run --release`` on the lane, beside the chip's flow, gave
``SIGNOFF PASS vtx_lane: 28 passed`` as well.

The chip did not close. Its ECO ran its three rounds, and the worst
extracted setup slack went from -1.541 ns after routing to -2.530, -0.693
and, on the final database, -0.727 ns at the slow corner, with hold at
+0.051 ns at the fast corner (C21: -1.671, +0.046, +0.039 and +0.036 ns,
hold +0.051 ns). The worst path of the final database runs through
``_41223_`` (``sg13g2_a21oi_2``), whose net ``_11839_`` reaches two gates
about 700 um away. After routing it carried 0.151 pF, as in C21 (0.147 pF),
but the ECO's detailed routing rerouted it to 0.589 pF, which gives 3.85 ns
of slew and 2.61 ns of delay at the driver. The first round had done the same
to ``_12469_`` (0.093 to 0.479 pF), which the later rounds mended. The ECO
repairs on the extracted wires of the database that it was given, and it
cannot see a detour that its own routing makes until the next round's
extraction, so a detour made in the last round stays. C21 had none in its
last round. The ECO therefore closes a given layout only by chance, and the
flow needs a check of each rerouted net against its wire before the ECO,
with a reroute where it grew, before release 1.3 can be built from any
checkout. The ECO stage also ended after its third round with the extracted
slack still negative, without failing, so ``make`` went on to the GDS and
sign-off.

The chip's sign-off in ``make -j2 signoff`` failed on these nets::

    FAIL  electrical   19 of 28 items passed, 122 s
            fail slew/func/slow_1p08V_125C: 5 pins over; worst _41224_/B 3.94 ns (at most 2.507), _41230_/A_N 3.94 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_core.cfg_par_min[15]$_DFF_PN0_/Q 730.1 fF (at most 600), u_core.cfg_par_min[1]$_DFF_PN0_/Q 654.2 fF (at most 600)
    FAIL  slack        61 of 63 items passed, 137 s
            fail setup/func/slow_1p08V_125C: -0.72679 ns (at least 0), u_core.g_hist[1].u_hist.ev_bank_overflow$_DFF_PN0_/Q to u_core.u_regs.counter[4]$_DFF_PN0_/D; 16 of 18864 endpoints miss, by 10.49 ns in all

Routing, LVS, IR drop, power, the bench, gate-level simulation and mutants
passed in the same run.

Sign-off of release 1.3 on one commit (runs L18 and C27, L19 and C28)
---------------------------------------------------------------------

The stage inputs of release 1.3 are those of ``268dd2a``, which run C26
built from C24's routed database (the place, tree and route stages of
``268dd2a`` equal C24's), and the figures of ``runs/signoff.csv`` were
recorded from L16 and C26 and committed (``2ee18a1``) before these runs.

L18 and C27 ran ``make -j2 signoff`` on ``2ee18a1`` in a fresh clone with an
empty ``build/``. The lane passed (SIGNOFF PASS, 28 passed), its release run
passed, and the chip's stage outputs up to the GDS compared equal to C26's,
byte for byte for the databases and apart from their date lines and time
stamps for the SPEF and GDS files. The machine was replaced while the chip's
sign-off and release runs were running; the build folder was lost with it, so
nothing of these runs is kept but this paragraph.

L19 and C28 ran ``make -j2 signoff`` on ``9bf405a`` (the same stage inputs)
in a fresh clone with an empty ``build/``, on a new machine where C26's build
no longer existed. Equality with C26 is therefore read from the figures, not
from the files: every figure of the lane's report that ``runs/signoff.csv``
records equals L16's, and every one of the chip's equals C26's, to the six
significant digits that the record keeps (setup
+0.122518 ns, hold +0.046538 ns, 65.0252 mW, 901,151 um2 of cells,
3,087,176 um of wire, 81,422 timed and 1,030 excepted endpoints). The ECO
ran two rounds with C26's extracted slacks (+0.1235 / -0.0151 ns, then
+0.1225 / +0.0509 ns), and the routed picture that
``flow/lib/render_layout.py`` draws from C28's final DEF is byte for byte
``runs/vtx_chip_route_c26.png``.

Both levels passed. The lane's run in ``make -j2 signoff``::

    PASS  mutants      2 of 2 items passed, 532 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vtx_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The chip's::

    PASS  mutants      2 of 2 items passed, 1158 s
    PASS  lvs          27 of 27 items passed, 1256 s
    PASS  drc          3 of 3 items passed, 3926 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vtx_chip: 31 passed; not applicable: frozen, rebuilt, faults

The chip's DRC and LVS read the lane as checked in the lane's release run
(``rel_lane``), which had finished while the chip was in routing. The kit
deck's extra rules marked 330 minimum-area polygons (242 ``M2.d``, 84
``M3.d``, 4 ``M4.d``), every one inside a lane's outline, as on C26.

``make own-checks`` then passed 14 of 14 (``own checks: 0 of 14 failed``,
``signoff: 0 of 3 parts failed``):

- lane views: every lane pin's view slack within -0.0079 ns (hold at lane
  0's ``out_bin[8]``, ``func`` slow) and +0.0091 ns (setup at lane 0's
  ``out_bin[2]``, ``func`` slow) of flat timing, 5,832 rows; the extracted
  clock slew at the lanes' ``clk`` pins 0.049 and 0.042 ns at slow and 0.022
  and 0.018 ns at fast, against 0.040 and 0.018 ns in the views;
- flat timing: the worst slack of every mode and corner within 3 fs of
  sign-off's, and every path group's equal to sign-off's;
- clock tree: PASS, the SRAM clock pins leading the mean of the 7,806
  registers of ``clk`` by 0.590 ns (``u_bank1``) to 0.964 ns (``u_win1``'s
  port A);
- scan shift: four chains of 2,824, 2,827, 2,827 and 2,828 flops, lanes'
  segments included, 0.1% apart; four-state simulation, memory BIST from SPI
  on RTL and layout netlists, port skew, SRAM path depth, pad ring and
  minimum area (nothing below the minimum on Metal1 to Metal5) passed.

Stage times, in minutes: lane synthesis to views 15.7 (route 13.9), lane
sign-off 9.1; chip place 1.7, tree 1.8, route 31.0, ECO 23.5 (two rounds),
final 0.6, GDS 9.1, chip sign-off 65.5, own checks 15.2.
``make -j2 signoff`` exited 0 after 9,859 s (2.7 hours). The chip's
release run and the stream report ran beside its sign-off.

Release runs of 1.3
-------------------

``signoff run --release`` ran on both levels in the checkout of ``9bf405a``,
on the build of L19 and C28, the chip beside the lane's release report::

    SIGNOFF PASS vtx_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS vtx_chip: 31 passed; not applicable: frozen, rebuilt, faults

The lane's took 471 s with ``-j 4``, beside the chip's route stage, and the
chip's 1,430 s with ``-j 6``, beside the chip's sign-off in ``make``. In a
release run the command leaves out the kit's extra DRC rules at this size
(its note: "the kit's extra rules were not run: this is a release of over
10,000 cells"); the sign-off run in ``make`` ran them.

In the same checkout, ``make handoff`` (110 s) and ``make handoff-check``
(65 s) passed. Every worst slack of both levels in the hand-off table lies
within 3 fs of sign-off's, in every mode and corner (``func`` slow: chip
+0.122517 against +0.122518 ns setup, lane +0.357666 against +0.357667 ns;
``shift`` fast hold: chip +0.046538 ns, equal). ``make stream-chip`` (27 s)
gave setup +3.926 ns (slow) and +4.406 ns (fast) and hold +4.621 ns and
+5.628 ns at the stream outputs.

``make own-faults`` on the same build ended with ``own faults: 17 of 17
checks failed on their bad input as expected, 360 s: PASS``.

The test command of the README, ``bash .ci/run``, ran in another fresh clone
of ``9bf405a`` with an empty home folder, beside the lane's release run and
the chip's route stage: ``7 passed, 0 failed``, in 533 s.

Sign-off of release 1.4 on one commit (runs L20, C29 and E2, L21, C30 and E3)
------------------------------------------------------------------------------

Release 1.4's stage inputs are those of ``6481f39`` (the ECO's flow,
configuration and own checks) with the bench fix of ``9e63067``, on which
run E1 was made (``runs/eco1.rst``); the figures of ``runs/signoff.csv``
for the ECO chip were recorded from E1 and committed (``38d02a5``) before
these runs. Release 1.3's RTL, constraints and stage scripts are unchanged
in these commits, so ``make`` builds release 1.3's lane and chip on the way
to the ECO chip.

L20, C29 and E2 ran ``make -j2 signoff`` on ``c5832f0`` in a fresh clone
with an empty ``build/``. The lane passed (SIGNOFF PASS, 28 passed), and its
final database, netlist, DEF and views, the chip's place, tree, route, ECO
and final databases and DEF, and the ECO chip's synthesis, placed, edit,
ECO and final databases, final DEF and round report compared byte for byte
equal to L19's, C28's and E1's. The session ended while the chip's
sign-off and the ECO chip's GDS were running, and every run stopped with
it; nothing of their verdicts is kept but this paragraph.

L21, C30 and E3 ran ``make -j2 signoff`` on ``c7d4426`` (the same stage
inputs; the commits after ``c5832f0`` change documents only) in a fresh
clone with an empty ``build/``, on the machine that still held the build
folder of L19, C28 and E1, so equality is read from the files:

.. list-table::
   :header-rows: 1

   * - Stage outputs
     - Compared with
     - Result
   * - lane ``final.odb``, ``final.def``, ``final.v``, ``vtx_lane.lef``,
       the three ``.model.lib`` views
     - L19
     - byte for byte equal
   * - chip ``place.odb``, ``cts.odb``, ``route.odb``, ``eco.odb``,
       ``final.odb``, ``final.def``, ``final.v``
     - C28
     - byte for byte equal
   * - ECO chip ``synth.v``, ``placed.odb``, ``edit.odb``, ``eco.odb``,
       ``final.odb``, ``final.def``, ``final.v``, ``reports/round_1.txt``,
       ``reports/edit_cells.txt``
     - E1
     - byte for byte equal
   * - the routed picture that ``flow/lib/render_layout.py`` draws from E3's
       ``final.def``
     - ``runs/vtx_chip_route_e1.png``
     - byte for byte equal

Every figure of the three sign-off reports equals that of L19's, C28's and
E1's reports, apart from the bench's simulation time (``rtl_simulation_s``).
All three levels passed. The lane's run::

    PASS  mutants      2 of 2 items passed, 530 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vtx_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The base chip's::

    PASS  mutants      2 of 2 items passed, 1205 s
    PASS  lvs          27 of 27 items passed, 1379 s
    PASS  drc          3 of 3 items passed, 5103 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vtx_chip: 31 passed; not applicable: frozen, rebuilt, faults

The ECO chip's::

    PASS  frozen       7 of 7 items passed, 232 s
    PASS  mutants      2 of 2 items passed, 1268 s
    PASS  lvs          27 of 27 items passed, 1499 s
    PASS  drc          3 of 3 items passed, 5383 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vtx_chip_eco1: 32 passed; not applicable: rebuilt, faults

The two chip sign-offs ran side by side, which stretched their DRC to
5,103 s and 5,383 s against C28's 3,926 s and E1's 4,688 s alone. The
figures: lane setup +0.357667 ns, hold +0.056195 ns, 12.05 mW; base chip
setup +0.122518 ns, hold +0.046538 ns, 65.03 mW; ECO chip setup
+0.115419 ns, hold +0.046496 ns (``shift``, fast), 65.04 mW, 17 cells
added, 181 nets rerouted.

``make own-checks`` then passed on both chip databases (``own checks: 0 of
14 failed`` each, ``signoff: 0 of 5 parts failed``):

- base chip: flat timing within 3 fs of sign-off's worst slack in every mode
  and corner; lane views within -0.0079 and +0.0091 ns of flat timing at
  5,832 pin checks; four chains of 2,824, 2,827, 2,828 and 2,827 flops,
  0.14% apart, flushed at gate level; least SRAM clock lead 0.590 ns
  (``u_bank1``);
- ECO chip: flat timing within 4 fs of sign-off's in every mode and corner
  (``func`` slow setup +0.115415 against +0.115419 ns); lane views within
  -0.0081 and +0.0091 ns; four chains of 2,824, 2,829, 2,828 and 2,827
  flops, 0.18% apart, flushed at gate level; least SRAM clock lead
  0.590 ns (``u_bank1``);
- on both: four-state simulation on RTL and layout netlist, memory BIST
  from SPI on RTL and layout netlist, port skew of both levels, SRAM path
  depth, pad ring and minimum area passed.

Stage times, in minutes: lane synthesis to views 14.7 (route 12.5), lane
sign-off 8.9; chip place 1.8, tree 1.9, route 29.6, ECO 24.2 (two rounds),
final 0.7, GDS 10.3; ECO chip synthesis 0.6, edit 6.3, rounds 1.4 (one
round), final 0.7, GDS 9.7; chip sign-off 85.2 beside the ECO chip's
sign-off 89.9; own checks 18.9 (base) and 20.6 (ECO), one after the other.
``make -j2 signoff`` exited 0 after 13,241 s (3.7 hours). The Makefile
starts the own checks only when both chip sign-offs have ended, so the base
chip's own checks do not overlap the ECO chip's sign-off.

Release runs of 1.4
-------------------

``signoff run --release`` ran on every level in the checkout of ``c7d4426``,
on the build of L21, C30 and E3, each into its own folder::

    SIGNOFF PASS vtx_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS vtx_chip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS vtx_chip_eco1: 32 passed; not applicable: rebuilt, faults

The lane's took 413 s with ``-j 4``, beside the chip's route stage; the base
chip's 1,309 s with ``-j 6``, beside the end of both chip sign-offs; the ECO
chip's 1,638 s with ``-j 6``, beside the own checks. In a release run the
command leaves out the kit's extra DRC rules at this size; the sign-off runs
in ``make`` ran them.

In the same checkout, ``make handoff`` (122 s) wrote the ECO chip's views and
``make handoff-check`` (78 s) passed: every worst slack of the ECO chip and
the lane lies within 4 fs of its sign-off's in every mode and corner
(``func`` slow setup: ECO chip +0.115415 against +0.115419 ns, lane
+0.357666 against +0.357667 ns; ``shift`` fast hold: ECO chip +0.046496 ns,
equal). ``make stream-eco1`` (26 s) gave setup +3.925 ns (slow) and
+4.407 ns (fast) and hold +4.614 ns (slow) and +5.626 ns (fast) at the stream
outputs; ``make stream-chip`` (30 s) gave release 1.3's +3.926, +4.406,
+4.621 and +5.628 ns.

``make own-faults`` (471 s) and ``make own-faults-eco1`` (475 s) ran side by
side on the same build and ended with ``own faults: 17 of 17 checks failed
on their bad input as expected`` and ``own faults: 18 of 18 checks failed
on their bad input as expected``, both PASS.

The test command of the README, ``bash .ci/run``, ran in another fresh clone
of ``c7d4426`` with an empty home folder, beside the own-fault runs:
``9 passed, 0 failed``, in 601 s.
