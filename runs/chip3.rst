Three-lane derivative (vtx_chip3)
=================================

The derivative is release 1.4's chip with ``LANES`` set to 3 in a copy of the
sources (``make chip3-source``), built by its own floorplan, pad and macro
scripts in ``flow/vtx_chip3`` and the chip's later stages on
``build/vtx_chip3``. Every run below was made at 8 threads on the lane of run
L21 (its final database, views and GDS byte for byte L19's).

Sources and bench (run T0)
--------------------------

The copy's bench is the locked bench with release 1.4's patch. The patch names
the ECO's case folder, so the copy's one changed line points it at
``build/chip3/tests/cases``. With the locked two-lane cases the derivative
fails overload and lands on the hot bank bar, as sized::

    BENCH FAIL 386.348 us overload: no track was shed
    BENCH FAIL 386.348 us overload: no flurry track was shed, so the partner check did not act
    hot bank words: 1250 tracks and 10000 pairs in 1250 periods of 16 cycles
    hot bank words: 7.5003 M tracks/s

The derivative's own overload and hot bank cases (``variants/vtx_chip3``,
written by the case generator with ``--lanes 3``) replace those two. On a copy
with shedding disabled the derivative's overload case fails ("overload: no
track was shed", and the group bins account for 109 accepted tracks against
138), and on the two-lane sources its hot bank case fails ("hot bank: SHED
counted 341, model 0").

.. list-table:: Bench on the derivative's RTL (lock, design, bench, mutants, coverage)
   :header-rows: 1

   * - Figure
     - Locked cases
     - Derivative's cases
   * - Runs passed
     - 11 of 12 (overload fails)
     - 12 of 12
   * - ``workload`` tracks per us, tracks shed
     - 8.3343, 0
     - 8.3343, 0
   * - Hot bank, hot bank words (M tracks/s)
     - 8.3343, 7.5003
     - 8.3343, 8.3283
   * - Overload: tracks shed, flurry tracks shed
     - 0, 0
     - 8 of 138, 6 of 24
   * - Mutants, all and control
     - not run
     - 28 of 30 (93.3%), 19 of 20 (95%)
   * - Line and branch coverage
     - not run
     - 99.02%, 98.56%

The three survivors are the ones of release 1.4 (numbered 4, 24 and 98
there): ``u_mbist.pass`` never reset, ``scan_en`` inverted at bank 2's read
gate, and lane 0's ``valid[6]`` stuck at 1 in the parallel test. They are
answered by the proofs ``vtx_mbist_pass``, ``vtx_hist_bank_read`` and
``vtx_lane_parallel`` (chip mutants record). ``make bank-proof-chip3`` runs
all eleven proofs on the derivative's sources, whose package sets ``LANES``
to 3, and all pass (33 s), the spill-queue credit proof under three lanes'
arrivals among them.

Synthesis
---------

.. list-table:: Synthesized top, synthesis buffers left out
   :header-rows: 1

   * - Figure
     - Two lanes (C30)
     - Three lanes
   * - Cells
     - 31,189
     - 32,436
   * - Cell area (um2)
     - 621,851
     - 662,373
   * - Measured by the floorplan, buffers in (um2)
     - 689,076
     - 730,441
   * - Scan flops
     - 8,370
     - 9,041

The growth is the crossbar's third input and the histogram banks, whose spill
queues hold ``LANES`` more entries.

Outline (run T1)
----------------

The chip's rules give a core of 3,528 x 1,413.72 um from 730,441 um2 of cells
and 1,856,698 um2 of SRAMs and lanes, a 4,248 x 2,140 um die (9,090,720 um2).
The pads script keeps the bottom row at 120 um, centred on the die with 124 um
of fillers at each end, and cuts the other edges at 166 um (left), 400 um
(top) and 214 um (right).

T1 reused the chip's macro plan, with the third lane left of lane 0 and 19
rows between the lanes and strip B. Placement met setup after repair (clk
+0.154 ns at the slow corner, as the chip's +0.103), but global routing kept
670 overflows after 50 extra iterations, all between x 1,000 and 2,200 um and
y 800 and 1,100 um. The congestion report names the third lane's pair bus::

    srcs: ... net:u_core.lane_track_a\[132\] net:u_core.lane_track_a\[134\] ...
    comment: capacity:20 usage:23 overflow:3

Lane 2 sits under banks 2 and 3, so its 128-bit pair bus runs under the banks
to the free column, through the 19-row band that the chip gives the bank
pipelines.

Bank pipeline band (runs T2 and T3)
-----------------------------------

T2 raised strip B by 26 rows, which keeps band 2 at the chip's 359.65 um.
Global routing then converged with no overflow (16 extra iterations against
the chip's 6), and the tree left setup at -0.232 ns (chip -0.266). After the
route stage's repair at global routing, though, setup missed by 2.426 ns and
hold by 0.222 ns, where the chip had +0.221 and -0.016 ns::

    u_core.g_hist[2].u_hist.pick[4]/Q
    fanout4486/X (sg13g2_buf_1)    0.367 pF  2.310 ns slew
    ...
    _55778_/Y (sg13g2_nor2_1)      0.278 pF  3.531 ns slew
    _61924__copy1/GATE (sg13g2_slgcp_1)            -2.426 ns

In the two-lane chip the bank pipelines of banks 0 to 2 lie in band 1 under
their banks, which the third lane now covers. Bank 2's pipeline spread over
the 45-row band and into band 2 above its bank (y 945 to 1,433 um against 495
to 930 um in the chip). T3 gives the band 70 rows, which leaves band 2 265 um
high.

In T3 the pipelines of banks 2 and 3 lie under their banks, and every figure
up to global routing is at or better than the two-lane chip's (C30). T3 was
stopped once the route stage had written its global-route database, since the
clean-checkout run of the same scripts builds the rest.

.. list-table:: Placement and global routing, slow corner setup and fast corner hold (ns)
   :header-rows: 1

   * - Figure
     - C30
     - T1
     - T2
     - T3
   * - Placement, clk after repair
     - +0.103
     - +0.154
     - +0.101
     - +0.120
   * - Placement's global route: overflow after extra iterations
     - 0 (6)
     - 670 (50)
     - 0 (16)
     - 0 (6)
   * - Placement's global route, clk (failing endpoints)
     - -0.890 (53)
     - -13.656 (174)
     - -2.677 (247)
     - -0.184 (3)
   * - After the tree, setup
     - -0.266
     -
     - -0.232
     - -0.458
   * - Route stage at global routing, setup before repair
     - -2.149
     -
     - -5.919
     - -0.547
   * - Route stage at global routing after repair, setup and hold
     - +0.221, -0.016
     -
     - -2.426, -0.222
     - +0.163, +0.049

The worst T3 path at global routing runs from bank 3's ``port_busy`` to the
clock gates of its spill queue, as in the chip::

    u_core.g_hist[3].u_hist.port_busy -> _62019_/GATE    +0.163 ns

The new deep logic is the crossbar's three-way merge, which feeds each bank's
``in_tag_match`` and ``in_sum`` registers, and the scheduler's third issue
slot. At placement's global-route estimate the merge into bank 1 was T3's
worst endpoint (``in_tag_match``, -0.184 ns, one of three late endpoints). On
T3's global-route database, read with placement estimates and ideal clocks
after the route stage's repair, the worst of each was:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ns)
   * - ``u_core.g_hist[0].u_hist.in_sum_hi[2]``
     - +0.744
   * - ``u_core.g_hist[1].u_hist.in_tag_match``
     - +0.944
   * - ``u_core.u_sched.recent_life[14]``
     - +1.089

Clean-checkout build (runs L22 and T4)
--------------------------------------

``make -j2 signoff SIGNOFF_LEVELS="vtx_lane vtx_chip3"`` ran in a fresh clone
of ``12fe9b1`` (T3's scripts) with an empty build folder. The lane (L22)
rebuilt L21 byte for byte (final database, DEF, netlist, LEF and the three
views) and passed sign-off with 28 checks. The derivative's placed and tree
databases are byte for byte T3's. The route stage took 34 minutes, and the
ECO stage two rounds:

.. list-table:: Extracted ``func`` slack of the ECO rounds (ns)
   :header-rows: 1

   * - Database
     - Setup (slow)
     - Hold (fast)
   * - ``route.odb``
     - -0.208
     - +0.013
   * - round 1
     - -0.003
     - -0.061
   * - round 2 (final)
     - +0.057
     - +0.007

The routed database's worst path was a recovery check from the pipeline
reset tree (``u_reset.pipe_run``) to bank 2's pipeline, through a chain of
``buf_1`` fanout buffers. ``make stream-chip3`` passed (setup +3.405 ns slow,
+4.218 ns fast, hold +5.285 ns and +5.908 ns).

``signoff run --release`` gave SIGNOFF FAIL with 29 checks passed, DRC (1,408
s in release mode) and LVS among them, and two failed:

::

    fail port_skew/shift/slow_1p08V_125C/clk: 1.8428 ns (at most 1.2),
      u_core.u_link_rx.fall_data[5]$_DFF_NN0_/CLK at 5.214, mean 3.371;
      491 of 9041 port registers over
    error run: runs/signoff.csv has no row for vtx_chip3

The second needs a ``--record`` run on the final layout. The first is a
fault of the layout. In shift mode the link capture registers, the crossing
FIFO's write side and the rx synchronizers take ``clk`` through the rx clock
mux, whose test input the tree builder hung on a leaf of the clk tree. They
therefore see the whole clk tree and then the rx tree::

    clkbuf_leaf_283_clk_in/X (sg13g2_buf_4)        24.268
    u_core.u_rx_clock_mux.u_mux/X (sg13g2_mux2_2)  24.557
    ...
    u_core.u_link_rx.fall_data[5]/CLK              25.514

The two-lane chip has the same structure and passed with 1.102 ns (C30); the
larger die lengthens both trees. The own port-skew check passed T4, because
it takes the mean over each clock's port registers and not over every scan
flop, so it does not stand in for this item.

The full sign-off in ``make -j2 signoff`` gave the same verdict, with DRC
(main and extra rules, density) passing in 5,710 s and LVS matching. The own
checks that followed on T4 failed two of 14:

::

    FAIL utilization: 56.7% of the core (cells 970357 um2, macros 1856698 um2), allowed 48 to 56%
    FAIL gated-to-free pessimism in lower centre is 0.316 ns at clock gate _61943__copy1
      (9 of 166 gates of the region over the bound of 0.300 ns)

The other twelve passed: flat timing, the lane views (-0.094 to +0.008 ns
against the bound of -0.150 to +0.020), scan shift through all 13,445 flops,
BIST from SPI and four-state simulation on the layout netlist, port skew by
the own check's rule, SRAM path depth, minimum area, and the SRAM lead (least
0.775 ns at ``u_win0``).

.. image:: vtx_chip3_route_t4.png
   :alt: vtx_chip3 after routing, run T4

The routed picture (``flow/lib/render_layout.py`` on T4's final DEF) shows the
third lane's pair bus and the crossbar on Metal5 in the band under the banks.

.. list-table:: Sign-off figures of T4 (release run)
   :header-rows: 1

   * - Figure
     - T4
     - Two lanes (E3)
   * - Setup, hold (worst over modes and corners, ns)
     - +0.057, +0.007
     - +0.115, +0.046
   * - ``power_mw``
     - 78.99
     - 65.04
   * - IR drop, worst
     - 0.487%
     - 0.478%
   * - Clock slew
     - 107 ps
     - 109 ps
   * - Die area, utilization
     - 9,090,720 um2, 56.7%
     - 8,220,900 um2, 53.8%
   * - Cell area
     - 970,357 um2
     - 901,457 um2

Shift-mode test clocks (run T5)
-------------------------------

``flow/vtx_chip3/cts.tcl`` runs the chip's tree stage and then feeds the test
input of each clock mux (rx and SPI) through ``sg13g2_buf_8`` stages, one for
every 400 um, from the first trunk net that puts the mux's rising-edge
registers about 0.2 ns after the clk register mean. The first stage stands at
the trunk buffer, because a first try with the buffer beside the mux hung a
1.3 mm wire on a level-1 trunk net and cost 0.15 ns of func hold at the tree
stage. T5 ran in the development build from T3's placement.

.. list-table:: Tree stage, slow corner, placement estimates
   :header-rows: 1

   * - Figure
     - T4
     - T5
   * - rx mux test input arrival (ns)
     - 3.431
     - 2.076 (three stages from ``clknet_1_0_2``, 892 um)
   * - SPI mux test input arrival (ns)
     - 3.088
     - 2.862 (one stage, 102 um)
   * - func setup, hold after the stage (ns)
     - +0.105, +0.050
     - +0.112, +0.047

Global routing in the route stage kept no overflow (+0.174 ns setup, +0.041
ns hold), and the routed database extracted at +0.084 ns setup and +0.021 ns
hold. On it the mux output in shift mode moved from 24.557 to 23.054 ns, but
the falling-edge link capture registers still arrive at 5.197 ns against a
mean of 3.467 ns, because their branch ends in an ``sg13g2_inv_1`` (0.667 ns)
and a split buffer (0.617 ns) that only the ECO's repair sizes up (to
``sg13g2_inv_8``, 0.192 ns, in T4). Measured on rising-edge registers, the
stage's aim leaves that branch about 1.0 ns over the mean even when sized,
which is too close to the 1.2 ns allowed.

The ECO's first round gave -0.051 ns setup and -0.046 ns hold, and the
second stopped in the chip's ``eco.tcl`` during the shift-mode slew repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'fanout7/X' and net 'net7' at grid (1796400, 1119600): found route to 1
      pins, expected 8

``net7`` is an ordinary net of eight ``a21oi`` loads beside bank 3, and its
global route in the ECO session reached one of them. The derivative now runs
the chip's ECO script through ``flow/vtx_chip3/eco.tcl``, which skips that
repair for the round with a note when it stops on RSZ-0074 and fails on any
other error. Repeated by hand on T5's first-round database, the second round
finished and extracted at +0.077 ns setup and +0.051 ns hold, so the ECO
stage would have ended there. The chip's finish script and GDS scripts were
then run by hand on it (T5 final).

On T5's final database, read in shift mode at the slow corner with its
extracted wires, every register's clock now lies within 0.83 ns of the mean
of 3.471 ns: the latest are bank 2's merge table registers at 4.299 ns, and
the link capture registers, whose inverter the ECO sized as in T4, no longer
stand out. The SRAM clock pins lead by up to 0.94 ns, as they are built to.

A trial of the tree stage that sized the two clock inverters to
``sg13g2_inv_8`` first and read each mux's tree over every register, the
inverted ones included, fed the rx test input from the root (1,874 um, five
stages) and the SPI one from ``clknet_1_1_2``. With the unrepaired buffers
of the tree stage in that reading, it put the SPI registers 1.28 ns before
the clk register mean (placement estimates), so it was set aside, and the
tree stage stays as in T5.

``signoff run --record`` over the function, logic, timing and layout groups
on T5's final database passed all 25 checks that it ran and wrote the
derivative's rows of ``runs/signoff.csv`` (setup +0.076707 ns, hold +0.049501
ns, ``power_mw`` 79.08 with each lane at the 12.05 mW of L22's run,
8.3343 M tracks/s). DRC and LVS were not run on T5. On T5 the own checks
still fail the same two items as on T4 (routed utilization 56.7%,
gated-to-free pessimism up to 0.317 ns); the others were not run on it.


Frame end and slow drivers (run T6)
-----------------------------------

Run T6 built the derivative with the frame-end mend of release 1.5
(``eco/frame_ready``) in its copy, with ``make gds-chip3`` from an empty
build folder, on the lane of run L23 (byte for byte L21's figures, SIGNOFF
PASS with 28 items). The mend puts two registers of the output stream on the
chip reset, so synthesis gave 32,434 top cells against T4's 32,436, and the
placement, the tree and the routes all differ from T3's. The tree stage fed
the rx test input at 1.675 ns and the SPI one at 2.700 ns. Global routing
had no overflow and ended at -0.232 ns setup and +0.050 ns hold after
repair, against T3's +0.163 ns.

The extracted routed database read -0.509 ns. Every ECO round then met
the same path in bank 2, from ``upd_valid[1]`` to ``in_sum_lo[2]``, whose
``_48334_`` (``sg13g2_nand3_1``, a cell that the kit has in one size only)
drove 112 fF of wire::

     1    0.112    1.519    1.281    9.028 v _48334_/Y (sg13g2_nand3_1)

Sizing cannot mend that driver, the slew limit is 2.5 ns, so repair_design
passed it, and setup repair reported ``makeBufferedNet failed`` on the
path's other drivers and resized or swapped elsewhere. The rounds crept:

.. list-table:: ECO rounds, extracted, slow setup and fast hold (ns)
   :header-rows: 1

   * - After
     - First attempt
     - With the slow-driver buffers
   * - routing
     - -0.509, +0.013
     - -0.509, +0.013
   * - round 1
     - -0.151, -0.043
     - +0.230, -0.023
   * - round 2
     - -0.069, +0.048
     - +0.231, +0.048 (stage ends)
   * - round 3
     - -0.004, +0.048
     -
   * - round 4
     - -0.009, +0.048
     -

The first attempt stopped at the end of its fifth round, when the
derivative's ECO wrapper was rewritten while that round's session was still
reading it. The wrapper now buffers, before the first repair of each round,
every logic cell output that slews more than 1.0 ns at the slow corner on
the extracted wires with less than 0.3 ns of setup slack. Round 1 put a
``buf_8`` beside 12 such drivers (``a221oi_1``, ``nand3_1``, ``a21oi_1`` and
one ``inv_1``, 1.1 to 2.1 ns of slew) and rerouted 303 nets, and round 2
found none and mended hold. The final stage and GDS followed (ECO 21
minutes, GDS 14).

``signoff run --record`` on T6's final database (8 cores, beside the second
ECO chip's sign-off) gave SIGNOFF PASS with 30 items passed, the record
check not compared, because that run renewed the derivative's rows of
``runs/signoff.csv`` that T5 had written.

.. code-block:: text

   PASS  clocks       27 of 27 items passed, 529 s
   PASS  lvs          27 of 27 items passed, 1176 s
   PASS  drc          3 of 3 items passed, 4870 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS vtx_chip3: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: T4 against T6
   :header-rows: 1

   * - Figure
     - T4
     - T6
   * - Setup, every mode and corner (ns)
     - +0.057
     - +0.231
   * - Hold, every mode and corner (ns)
     - +0.007
     - +0.048
   * - Port register skew, worst (ns)
     - 1.843 (``clk`` in ``shift``, over 1.2)
     - 0.590
   * - Clock slew, worst (ps)
     - 107
     - 125
   * - ``power_mw``
     - 78.99
     - 78.79
   * - Static IR drop, worst rail
     - 0.487%
     - 0.486%
   * - Mutants, all and control
     - 28 of 30, 19 of 20 (T0)
     - 28 of 30, 18 of 20
   * - Line and branch coverage
     - 99.02%, 98.56% (T0)
     - 99.35%, 98.99%
   * - Routed utilization
     - 56.7%
     - 56.6%
   * - Stream setup and hold, slow (ns)
     - +3.405, +5.285
     - +3.471, +5.114

Before the sign-off, the own checks that do not read its report were run on
T6 one by one. All passed but the pad-ring check's utilization (56.6%
routed against its bound of 48 to 56%). The clock-tree check, which failed
on T4 and T5, passed: the worst gated-to-free pessimism is 0.286 ns against
0.300, and the SRAM clock pins lead the register mean by 0.611 ns at least
(``u_win0``). The lane views lie within -0.021 and +0.010 ns of flat timing.

The routed picture of T6 (``runs/vtx_chip3_route_t6.png``, drawn by
``flow/lib/render_layout.py`` from its final DEF) shows Metal5 densest in
the band between the lower SRAM strip and the lanes.

``signoff run --release`` (6 cores, about 1,960 s) then gave SIGNOFF PASS
with 31 items passed, the record check comparing all 19 figures with the
renewed rows. On the same build ``make own-checks-chip3`` failed 1 of 14,
the pad-ring check's utilization, ``make own-faults-chip3`` (with the
derivative's hand-off views) saw all 18 bad inputs rejected (349 s), and
``make handoff`` and ``make handoff-check`` with the derivative's level
passed.


Outline from the scan-replaced cells (run T7)
---------------------------------------------

On T6 the own checks failed only the floorplan check's utilization::

    FAIL utilization: 56.6% of the core (cells 966921 um2, macros 1856698 um2), allowed 48 to 56%

The derivative's floorplan sized its core from the cells that synthesis
gave, before the synthesis buffers were removed and every register was
replaced by its scan flop. On the frame-end netlist the buffers take
68,925 um2 and the scan flops add 131,232 um2 (9,041 flops at 14.5 um2
each), so placement started at 53.1% of T6's core rather than at 52%, and
repair and the clock tree took the routed design to 56.6%. The floorplan now
measures the cells after buffer removal and scan replacement, as the lane's
floorplan does, and the outline is frozen at what that gives.

T7 built the derivative with ``make gds-chip3`` from an empty build folder,
on the lane of run L24, which ``make views-lane gds-lane`` built in the same
folder from release 1.4's lane inputs. The lane's own sign-off was not run
on L24.
The pad table of the derivative was written anew from T7's placed DEF.

.. list-table:: Outline, T6 against T7
   :header-rows: 1

   * - Figure
     - T6
     - T7
   * - Cells measured by the floorplan (um2)
     - 730,441 (run T1's netlist), buffers in, before scan replacement
     - 793,867, after scan replacement
   * - Core (um)
     - 3,528 x 1,413.72
     - 3,576 x 1,428.84
   * - Die (um, um2)
     - 4,248 x 2,140, 9,090,720
     - 4,296 x 2,155, 9,257,880
   * - Utilization at the floorplan, placed, routed
     - 53.1% (computed from T7's measure), not recorded, 56.6%
     - 51.9%, 54.1%, 55.3%
   * - Band 2 (um)
     - 265.15
     - 280.27

Every stage up to routing went as on T6 or better:

.. list-table:: T7 by stage, slow corner setup and fast corner hold (ns)
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement, clk after repair
     - +0.101
   * - Placement's global route
     - no overflow after 5 extra iterations, clk -0.380 (14 endpoints)
   * - After the tree
     - +0.099, +0.046 (rx mux test input 2.025 ns, SPI 2.725 ns)
   * - Route stage at global routing
     - no overflow; -0.558 before repair, +0.146 and +0.050 after
   * - Routed database, extracted
     - +0.012, +0.009 (T6: -0.509, +0.013)

The first ECO round stopped after its detailed routing::

    [WARNING ODB-0232] Net clock_split_net_112368 is not routed.
    Error: eco.tcl, 62 unrouted nets remain

The chip's ECO splits a clock buffer that drives more than eight loads. In
T7 the SPI shift clock's root drove 16 leaf buffers, and the first of the
two new nets came out of the round with neither wires nor guides, while
the second was routed. The number in the
message is the line of the wrapper that sourced the chip's script. Three
tries on the same routed database followed:

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - Antennas repaired with diodes only (the first round had put one jumper)
     - the same net unrouted
   * - Incremental global route after the driver's reconnection, then detailed routing
     - the same net unrouted, no guides. A first version ran inside the
       repairs, which call the same check, and was stopped
   * - Full global route, then detailed routing (tried by hand on the stopped round's database)
     - 47 guides, the net routed, no violation left

The wrapper (``flow/vtx_chip3/eco.tcl``) now does the last, once, when the
chip's script has written its antenna report and a standard-cell net has no
wires, and the diode-only change was dropped. With it the stage ran three
rounds:

.. list-table:: ECO rounds of T7, extracted, slow setup and fast hold (ns)
   :header-rows: 1

   * - After
     - Setup, hold
     - Round's changes
   * - routing
     - +0.012, +0.009
     -
   * - round 1
     - +0.294, -0.076
     - 3 slow-driver buffers, 259 nets routed again, the split net by the new step
   * - round 2
     - +0.331, -0.016
     - 1 slow-driver buffer, 31 nets
   * - round 3 (stage ends)
     - +0.334, +0.051
     - 26 nets

The route stage took 34 minutes, the ECO 31 and the GDS 11, at 8 threads.
The floorplan check passes on the placed and on the final database (0
failed).

.. image:: vtx_chip3_route_t7.png
   :alt: vtx_chip3 after routing, run T7

The routed picture (``flow/lib/render_layout.py`` on T7's final DEF) shows
the same Metal5 band as T6 between strip B and the lanes.

``signoff run --record`` on T7's final database (8 cores) failed three
checks and passed 27, DRC among them (7,490 s, beside the other runs):

.. code-block:: text

   FAIL  crossings    12 of 14 items passed, 113 s
         fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core.u_spi.hold_command[1] (spi_sclk)
           to u_core.g_lane[0].u_lane.scan_in[2] (clk)
   ERROR lvs          27 of 28 items passed, 1400 s
         error inside/vtx_lane: nothing shows that this macro is clean
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 7490 s

The scan stitch, which follows placement, put lane 0's segment of chain 2
after an SPI holding register. In ``func`` and ``bist`` the lane's first
scan flop ignores ``scan_in`` because ``scan_en`` is 0, so the path carries
no data between the clocks, and the derivative's sign-off configuration now
lists it for those two modes with that reason (``--only crossings``: 15 of
15). LVS and levels failed because the lane had not been judged by a
sign-off run of its own in this build folder. That run (L24) then gave
SIGNOFF PASS with 28 items and its record 17 of 17. The record run had
written 17 figures to ``runs/signoff.csv``, ``power_mw`` among them at
42.98 mW without the lanes' power, so ``--record --only power`` renewed it
at 79.14 mW.

``make own-checks-chip3`` on T7 failed 2 of 14. The floorplan check passed
(55.3% routed), as did four-state simulation, BIST from SPI, scan shift
through all 13,445 flops (chains of 3,359 to 3,362), flat timing, port skew,
SRAM path depth and minimum area. The SRAM clock pins lead the register mean
by 0.687 ns at least (``u_bank1``). The two that failed:

.. code-block:: text

   func   slow   setup  scan and reset  u_core.g_lane[0].u_lane/scan_in[2]   7.567   6.292  +1.275  FAIL (1 pins)
   func   fast   setup  scan and reset  u_core.g_lane[0].u_lane/scan_in[2]   8.071   7.547  +0.524  FAIL (1 pins)
   FAIL gated-to-free pessimism in upper left is 0.305 ns at clock gate u_core.u_bank2.u_read_gate.u_icg
     (2 of 225 gates of the region over the bound of 0.300 ns)

``bist`` gives the same two lane-view lines as ``func``. The lane-view miss
is the scan path that sign-off's crossings check found: a path from
``spi_sclk`` into the lane, where the view and the flat netlist time the
lane's capture differently. Every other lane pin lies within -0.021 and
+0.007 ns of flat timing. The clock-tree miss is of the kind that T4 had
(0.316 ns) and T6 did not (0.286 ns). Neither was mended, because a
mend needs a new placement or an ECO on T7's routed database, and the
session ended its runs here.

``make stream-chip3`` passed (setup +3.456 ns slow and +4.102 ns fast, hold
+5.350 ns and +5.941 ns). ``make handoff`` and ``make handoff-check`` with
the derivative's level passed. ``make own-faults-chip3`` was not run on
T7.

``signoff run --release`` (8 cores, about 1,990 s, beside the own checks
and CI) then gave SIGNOFF PASS with 31 items passed, the record check
comparing all 19 figures with the renewed rows (setup +0.334 ns, hold
+0.051 ns, ``power_mw`` 79.14, worst IR drop 0.476%, clock slew 112 ps,
worst port register skew 0.596 ns).


Lane scan order and memory read gates (runs T8 and T9)
------------------------------------------------------

Both of T7's own-check misses were mended by steps in the derivative's ECO
wrapper, which act once, after the first round's incremental global route
has started on T7's routed database. Each later round finds nothing left to
do.

The lane-view miss lay on a crossing bound. ``func`` and ``bist`` limit the
paths between ``spi_sclk`` and ``clk`` with ``set_max_delay
-ignore_clock_latency``. The lane's timing view folds the lane's own clock
latency into the setup of ``scan_in``, and that bound drops clock latency,
so the view counted the lane's insertion delay as slack that flat timing
does not give. The path report at the slow corner with the view reads::

    u_core.u_spi.hold_command[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)    0.000
    u_core.g_lane[0].u_lane/scan_in[2] (vtx_lane)                     1.399   data arrival time
                     8.333    8.333   max_delay
                     0.633    8.966   library setup time

The clock-tree miss lay below a leaf buffer that T7's tree placed between
bank 1's and bank 2's read gates, 400 um apart, whose own trees are three
levels deep. Their registers arrived at 4.06 ns against a register mean of
3.45 ns, and carried the most OCV pessimism against the free registers of
the upper left region.

T8 was the first try. The wrapper moved lane 0's segment of chain 2 one
place earlier, after ``u_core.req_valid`` on ``clk``, which left the SPI
register after the segment, and it gave each memory read gate that hangs
below a leaf the leaf's driver as its clock (five gates, one leaf removed).
The clock-tree check then passed, with bank 1's and bank 2's read gates at
3.07 to 3.09 ns and their registers at 3.74 to 3.76 ns. The lane views
failed at the other end of the segment, where the view folds the same
latency into the clock-to-output arc::

   func   slow   setup  scan and reset  u_core.g_lane[0].u_lane/scan_out[2]   5.449   6.917  -1.468  FAIL (1 pins)
   func   fast   setup  scan and reset  u_core.g_lane[0].u_lane/scan_out[2]   7.204   7.803  -0.598  FAIL (1 pins)

T9 keeps the read-gate step and moves the registers off ``clk`` ahead of a
segment to behind the register that follows it, so that the segment lies
between registers on ``clk`` (``u_core.req_valid`` before it,
``u_core.req_addr[0]`` after it, and ``u_core.u_spi.hold_command[1]`` after
that). The sign-off entry for the old scan path into lane 0 was removed,
since no such path remains. ``make gds-chip3`` reran the ECO stage and the
GDS from T7's routed database:

.. list-table:: ECO rounds of T9, extracted, slow setup and fast hold (ns)
   :header-rows: 1

   * - After
     - Setup, hold
     - Round's changes
   * - routing (T7's)
     - +0.012, +0.009
     -
   * - round 1
     - +0.294, -0.081
     - the wrapper's two new steps, 3 slow-driver buffers, 280 nets routed
       again, the split clock net by the wrapper's routing step
   * - round 2
     - +0.347, -0.010
     - 1 slow-driver buffer, 27 nets
   * - round 3 (stage ends)
     - +0.346, +0.051
     - 24 nets

The ECO took 33 minutes and the GDS 10, at 8 threads.

.. image:: vtx_chip3_route_t9.png
   :alt: vtx_chip3 after routing, run T9

The routed picture (``flow/lib/render_layout.py`` on T9's final DEF) differs
from T7's only in a few routed nets.

``signoff run --record`` on T9's final database (8 cores, beside the own
checks) gave SIGNOFF PASS with 30 items passed, with the lane's own run
(L24) in the same build folder:

.. code-block:: text

   PASS  crossings    14 of 14 items passed, 79 s
   PASS  slack        63 of 63 items passed, 127 s
   PASS  clocks       27 of 27 items passed, 169 s
   PASS  lvs          27 of 27 items passed, 1372 s
   PASS  drc          3 of 3 items passed, 4835 s
   SIGNOFF PASS vtx_chip3: 30 passed; not applicable: frozen, rebuilt, faults, record

The crossings check passes without the entry for the old scan path. Sign-off
takes the path from lane 0's ``scan_out[2]`` to the SPI register's scan input
as a scan path of the chip's own registers. The run renewed the derivative's
rows of ``runs/signoff.csv``.

.. list-table:: Sign-off figures, T7 against T9
   :header-rows: 1

   * - Figure
     - T7
     - T9
   * - Setup, every mode and corner (ns)
     - +0.334
     - +0.346
   * - Hold, every mode and corner (ns)
     - +0.051
     - +0.051
   * - Power, ``func`` workload, typical corner (mW)
     - 79.14
     - 79.12
   * - Worst IR drop
     - 0.476%
     - 0.476%
   * - Clock slew, typical corner (ps)
     - 112
     - 112
   * - Cell area (um2)
     - 969,336
     - 969,365

``signoff run --release`` (6 cores, about 2,100 s) then gave SIGNOFF PASS
with 31 items passed and the record check 19 of 19. Its DRC took 1,245 s.
The record run's DRC took 4,835 s, most of it in one rule deck that ran
alone for over an hour while the own checks ran beside it.

``make own-checks-chip3`` on T9 passed all 14 checks. Every lane pin lies
within -0.025 and +0.007 ns of flat timing, in every mode and corner. The
worst gated-to-free pessimism is 0.297 ns (``_62290__copy2``, lower left),
the routed utilization 55.3%, and the SRAM clock pins lead the register
mean by 0.687 ns at least (``u_bank1``). Scan shift passed through all 13,445
flops in chains of 3,359 to 3,362.

.. list-table:: Own-check figures, T7 against T9
   :header-rows: 1

   * - Figure
     - T7
     - T9
   * - Lane views, view less flat slack (ns)
     - -0.021 to +0.007, and +1.275 at lane 0's ``scan_in[2]``
     - -0.025 to +0.007
   * - Gated-to-free pessimism, worst (ns)
     - 0.305 (``u_core.u_bank2.u_read_gate.u_icg``)
     - 0.297 (``_62290__copy2``)
   * - Bank 1 and bank 2 read gates, late CLK arrival (ns)
     - 3.37
     - 3.07 to 3.09
   * - Clock skew over the registers (ns)
     - 0.915
     - 0.769
   * - Own checks passed
     - 12 of 14
     - 14 of 14

``make stream-chip3`` passed (setup +3.447 ns slow and +4.102 ns fast, hold
+5.345 ns and +5.940 ns), and ``make handoff`` and ``make handoff-check``
with the derivative's level passed. ``make own-faults-chip3`` saw all 17 bad
inputs rejected (454 s).
