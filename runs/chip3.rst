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
