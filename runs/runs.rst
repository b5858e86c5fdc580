Runs
====

Every run that decided something, in order. Timing is setup at the slow corner
(1.08 V, 125 C) in ``func`` with 5% derates and 0.25 ns uncertainty, on ideal
clocks at placement and global route. Hold is at the same corner with ideal
clocks unless stated. Overflow is the global router's. DRC is the count of the
router's checker where the run reached routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - S1
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - top 686,535 um2, lane 193,718 um2
     - trial synthesis
   * - L1
     - ``vtx_lane``
     - placement
     - -0.174
     - -1.812
     - +0.426
     - not measured
     - not run
     - 225,483 um2, 55%
     - lane placement
   * - L2
     - ``vtx_lane``
     - placement
     - +0.052
     - 0.000
     - +1.727
     - not measured
     - not run
     - 217,514 um2, 55%
     - lane placement
   * - C1
     - ``vtx_chip``
     - global route, no repair
     - -1.65 (``clk``), -2.20 (``tx_clk``)
     - -647
     - not measured
     - 0
     - not run
     - 52.9%
     - chip placement
   * - C2
     - ``vtx_chip``
     - global route, scan and repair
     - -1.658 (``clk``), -1.405 (``tx_clk``)
     - -191.7 (``clk``)
     - not measured
     - 0
     - not run
     - 2,344,875 um2, 54%
     - chip placement
   * - C3
     - ``vtx_chip``
     - global route, scan and repair
     - -0.907 (``clk``), -1.566 (``tx_clk``)
     - -216.6 (``clk``)
     - not measured
     - 0
     - not run
     - 2,346,448 um2, 54%
     - chip placement
   * - C4
     - ``vtx_chip``
     - global route, full setup repair
     - -0.301 at placement, -0.754 at global route (``clk``); -1.400 (``tx_clk``)
     - -0.301 at placement (``clk``)
     - not measured
     - 0
     - not run
     - 2,346,515 um2, 54%
     - chip placement
   * - L3
     - ``vtx_lane``
     - detailed route, extracted, GDS
     - +0.221 (reset recovery), +0.499 (``clk``)
     - 0.000
     - +0.147 at the fast corner
     - 0
     - 0 (router), 0 antenna
     - 224,363 um2, 57%
     - lane placement
   * - L4
     - ``vtx_lane``
     - sign-off, every check
     - +0.037 (all modes and corners)
     - 0.000
     - +0.147
     - 0
     - 0 (DRC deck), LVS clean
     - 224,363 um2 of cells
     - lane sign-off
   * - L5
     - ``vtx_lane``
     - sign-off again on a fresh build, after the frozen RTL
     - +0.037 (all modes and corners)
     - 0.000
     - +0.147
     - 0
     - 0 (DRC deck), LVS clean
     - 224,363 um2 of cells
     - lane sign-off
   * - C5
     - ``vtx_chip``
     - routed, ECO, sealed and filled; sign-off without DRC and LVS
     - -0.606 (sign-off, ``func`` slow)
     - -5.136 (sign-off)
     - -0.134 (sign-off, ``shift``)
     - 0
     - 0 (router)
     - 960,549 um2 of cells, 55.5%
     - chip routing
   * - C6
     - ``vtx_chip``
     - frozen RTL, routed, four ECO rounds, sealed and filled; full sign-off
     - +0.008 (sign-off, every mode and corner)
     - 0.000
     - +0.062 (sign-off, ``shift``, fast)
     - 0
     - 0 (router); kit deck: main, front, back, wells and density clean, 367 markers in the extra rules
     - 975,666 um2 of cells, 55.5%
     - chip routing
   * - C7
     - ``vtx_chip``
     - frozen RTL from the floorplan: own bond pad abstract, 28 um top VDD straps, clock inverters at size 8, two ECO rounds; sealed and filled; full sign-off
     - +0.173 (sign-off, every mode and corner)
     - 0.000
     - +0.053 (sign-off, ``shift``, fast)
     - 0
     - 0 (router); kit deck: 0 counted, 364 minimum-area markers inside the lanes not counted; LVS clean
     - 977,769 um2 of cells, 55.5%
     - chip routing
   * - L6
     - ``vtx_lane``
     - clean rebuild of L5's inputs; sign-off
     - +0.037 (all modes and corners)
     - 0.000
     - +0.147
     - 0
     - 0 (DRC deck), LVS clean; database identical to L5
     - 224,363 um2 of cells
     - clean rebuilds
   * - C8
     - ``vtx_chip``
     - clean rebuild of C7's inputs, to the final database
     - +0.1731 (flow, extracted, slow)
     - 
     - +0.0736 (flow, extracted, fast)
     - 0
     - 0 (router); final DEF and netlist identical to C7
     - 55% (flow)
     - clean rebuilds
   * - CT1
     - ``vtx_chip``
     - designed clock trunk from C7's placement, to global route
     - +0.172 (global route)
     - 
     - +0.038 (global route)
     - 0
     - not run
     - 1,609 clock buffers
     - clock tree trial
   * - L7
     - ``vtx_lane``
     - clean rebuild, views with extracted wires; sign-off
     - +0.037 (all modes and corners)
     - 0.000
     - +0.147
     - 0
     - 0 (DRC deck), LVS clean; database identical to L6
     - 224,363 um2 of cells
     - clean rebuilds
   * - C9
     - ``vtx_chip``
     - clean rebuild on the lane views with wires, one ECO round, sealed and filled; full sign-off
     - +0.181 (sign-off, every mode and corner)
     - 0.000
     - +0.045 (sign-off, ``shift``, slow)
     - 0
     - 0 (router); kit deck: 0 counted; LVS clean
     - 979,642 um2 of cells, 55.6%
     - clean rebuilds
   * - L8
     - ``vtx_lane``
     - clean rebuild of release 1.0 (``1f91ce7``); sign-off
     - +0.037 (all modes and corners)
     - 0.000
     - +0.147
     - 0
     - 0 (DRC deck), LVS clean; database identical to L7
     - 224,363 um2 of cells
     - clean rebuilds
   * - C10
     - ``vtx_chip``
     - clean rebuild of release 1.0 (``1f91ce7``), sealed and filled; full sign-off, hand-off views
     - +0.181 (sign-off, every mode and corner)
     - 0.000
     - +0.045 (sign-off, ``shift``, slow)
     - 0
     - 0 (router); kit deck: 0 counted, 364 minimum-area markers inside the lanes; LVS clean; database identical to C9
     - 979,642 um2 of cells, 55.6%
     - clean rebuilds
   * - L9
     - ``vtx_lane``
     - clean rebuild of release 1.1 (``a699ba4``); sign-off
     - +0.037 (all modes and corners)
     - 0.000
     - +0.147
     - 0
     - 0 (DRC deck), LVS clean; database identical to L8
     - 224,363 um2 of cells
     - clean rebuilds
   * - C11
     - ``vtx_chip``
     - clean rebuild of release 1.1 (``a699ba4``), sealed and filled; full sign-off (SIGNOFF PASS), hand-off views
     - +0.181 (sign-off, every mode and corner)
     - 0.000
     - +0.045 (sign-off, ``shift``, slow)
     - 0
     - 0 (router); kit deck: 0 counted, 364 minimum-area markers inside the lanes; LVS clean; database identical to C10
     - 979,642 um2 of cells, 55.6%
     - clean rebuilds
   * - L10
     - ``vtx_lane``
     - clock gates inferred at synthesis, gates split to eight flops, one buffer a gated branch, leaf buffers ``buf_4``; sign-off
     - -0.022 (``rst_n`` recovery at gated flops, func, slow)
     - -0.102
     - +0.063
     - 0
     - 0 (DRC deck), LVS clean
     - 212,840 um2 of cells; 11.90 mW against 16.36
     - power
   * - C12
     - ``vtx_chip``
     - trial on L10's views: gated tree with delay buffers ahead of the register tree, through ECO (one round); timing and power checks only
     - +0.094 (sign-off, every mode and corner)
     - 0.000
     - -0.113 (``shift``, slow: scan path into a gated SPI register)
     - 0
     - 0 (router)
     - power check stopped on a delay buffer whose net bore its own name; with the nets renamed, 64.48 mW
     - power
   * - L11
     - ``vtx_lane``
     - L10 with 0.6 ns of setup margin at global route; full sign-off (SIGNOFF PASS), figures recorded. Its stage stamps were moved to the next synthesis script and tree script by hand: those changes leave the lane's synthesized netlist byte for byte the same and add no delay buffer to its tree
     - +0.238 (all modes and corners)
     - 0.000
     - +0.065
     - 0
     - 0 (DRC deck), LVS clean
     - 212,840 um2 of cells; 11.90 mW
     - power
   * - C13
     - ``vtx_chip``
     - release 1.2's first full build on L11: gated tree, two ECO rounds, sealed and filled; full sign-off, not recorded
     - +0.044 (sign-off, every mode and corner)
     - 0.000
     - +0.041 (sign-off, fast)
     - 0
     - 0 (router, DRC deck); LVS clean. SIGNOFF FAIL, 28 passed: clocks (15 clock pins over 150 ps of slew), electrical (a clock inverter drives 13), record
     - 688,004 um2 of cells at the floorplan (823,669 in C11); 64.64 mW
     - power, clock tree
   * - L12, C14
     - both
     - C13's commit with spread gated groups keeping the tree builder's branch and the ECO splitting a moved clock inverter's fanout, run to the ECO, which stopped with 217 nets unrouted. Rerun on C14's routed database: the two nets of the split had no wire, and without the split the same ECO routed every net. The cause was not found: splits of other clock nets, made at the same point of the script, were routed in C15. The inverter's split moved to the tree stage
     - +0.211 (global route)
     - 
     - -0.106 (global route, fast, before the ECO)
     - 0
     - 
     - 
     - clock tree
   * - L13
     - ``vtx_lane``
     - release 1.2's lane at the commit of C15 (tie cells without loads removed); full sign-off, then its figures recorded
     - +0.265 (all modes and corners)
     - 0.000
     - +0.064
     - 0
     - 0 (DRC deck), LVS clean. SIGNOFF FAIL on record alone (figures of release 1.1), 27 passed
     - 212,750 um2 of cells; 11.90 mW
     - power
   * - C15
     - ``vtx_chip``
     - on L13: rx_clk falling-edge inverter's 13 registers split behind two ``buf_4`` at the tree stage, lane clock leaves kept ``buf_8``, repair margins at the lane boundary (0.40 ns hold uncertainty at the lanes' clock pins, late derate 1.11 on their arcs), two ECO rounds; sign-off stopped in DRC once the rest was read
     - +0.052 (extracted, with the boundary margins)
     - 0.000
     - +0.050 (extracted, with the boundary margins)
     - 0
     - 0 (router); LVS clean; electrical, slack, power, IR, gatesim and mutants pass; clocks fail (5 register clock pins over 150 ps at the typical corner, worst 181 ps at ``bist_start``, 230 to 590 um from their clock drivers). Flat timing of both netlists +0.074 ns setup, +0.051 ns hold (fast). The clock-tree check passes (gated offset at most +0.182 ns, pessimism at most 0.274 ns)
     - not read (sign-off stopped)
     - clock tree, lane boundary
   * - C16
     - ``vtx_chip``
     - C15's routed database, ECO giving each register more than 150 um from its clock driver a ``buf_4`` beside it (33 registers); stopped at the GDS
     - +0.073 (extracted, with the boundary margins)
     - 0.000
     - +0.043 (extracted, with the boundary margins)
     - 0
     - flat timing +0.073 ns setup, +0.043 ns hold (fast); on the final wires one BIST result register still slews 0.32 ns at the slow corner, behind a ``buf_4`` leaf whose registers lie 740 um apart, so the rule gave way to one that reads the extracted slew
     - not read
     - clock tree
   * - C17
     - ``vtx_chip``
     - C15's routed database, ECO mending slow register clock edges from the extracted slew (two leaves made ``buf_8``, one register given a ``buf_4``), two ECO rounds, sealed and filled; ``make -j2 signoff`` with L13 on the stage inputs of ``2171798``. The lane's figures had been recorded from L13 before this run, and the chip's were recorded from the same build by ``signoff run --only ... --record`` while its sign-off ran, so the record checks of this run compared against figures of the same build, in the working tree; they are committed since
     - +0.071 (sign-off, every mode and corner)
     - 0.000
     - +0.050 (sign-off, fast)
     - 0
     - 0 (router, DRC deck); LVS clean. SIGNOFF PASS at both levels (chip 31 passed, goals 5 of 5, record 19 of 19; lane 28 passed); own checks 0 of 13 failed, flat timing +0.071 ns setup, +0.050 ns hold (an earlier copy of this row gave +0.043, C16's figure); clock slew at most 107 ps (typical)
     - 916,582 um2 of cells, 54.1%; 64.77 mW
     - power, clock tree, lane boundary
   * - L14
     - ``vtx_lane``
     - clean rebuild of release 1.2 (``e934867``, stage inputs of ``2171798``) in a fresh clone with an empty build folder, ``make -j2 signoff``; sign-off, release run
     - +0.265 (all modes and corners)
     - 0.000
     - +0.064
     - 0
     - 0 (DRC deck), LVS clean; every stage output identical to L13's but the global-route intermediate (SPEF files but their date line, GDS but its time stamps). SIGNOFF PASS, 28 passed; release run SIGNOFF PASS, 28 passed
     - 212,753 um2 of cells; 11.90 mW
     - clean rebuilds
   * - C18
     - ``vtx_chip``
     - clean rebuild of release 1.2 on L14 in the same ``make -j2 signoff``, sealed and filled; full sign-off, own checks, release run, hand-off views, stream outputs
     - +0.071 (sign-off, every mode and corner)
     - 0.000
     - +0.050 (sign-off, fast)
     - 0
     - 0 (router); kit deck: 0 counted, 343 minimum-area markers inside the lanes; LVS clean; every stage output identical to C17's but the global-route intermediate. SIGNOFF PASS, 31 passed, goals 5 of 5, record 19 of 19; own checks 0 of 13 failed, flat timing +0.071 ns setup and +0.050 ns hold; ``make -j2 signoff`` exit 0 after 10,404 s
     - 916,582 um2 of cells, 54.1%; 64.77 mW
     - clean rebuilds, power
   * - L15
     - ``vtx_lane``
     - release 1.3 candidate: entry buffer at ``clk`` from the tree stage, views written with the chip's clock slew and check arcs timed with the lane's OCV over the input slew (``margins.tcl``); ``make views-lane`` from L14's placement, then sign-off
     - +0.280 (sign-off, all modes and corners)
     - 0.000
     - +0.062
     - 0
     - 0 (router, DRC deck), LVS clean; SIGNOFF PASS, 28 passed; the views' ``clk`` pin capacitance 0.0094 pF (L14: 0.0642), insertion delay 1.24 to 1.53 ns at the slow corner (L14: 1.06 to 1.34)
     - 212,830 um2 of cells; 11.92 mW
     - lane views
   * - C19
     - ``vtx_chip``
     - release 1.3 candidate on L15 (stage inputs of ``dcfea40``): ``make gds-chip`` from the floorplan, per-lane clock drivers, no lane margins, hold repaired to 0.05 ns, SRAM clock pins moved up the tree in the ECO (three rounds); ``signoff run`` and own checks one by one
     - +0.086 (sign-off, every mode and corner)
     - 0.000
     - +0.032 (sign-off, fast)
     - 0
     - SIGNOFF FAIL, 27 passed: electrical (0.622 ns of slew at ``u_win1``'s clock pins, 0.595 allowed), routing (13 Metal5 shorts on ``clknet_4_4_0_clk_in``) and LVS (the same short), all on nets the ECO moved SRAM pins onto; DRC pass (4,046 s), goals 5 of 5. Own checks: clock tree PASS (SRAM lead at least 0.600 ns), lane views FAIL (+0.056 ns, bound +0.020), flat timing PASS (+0.068 ns setup against sign-off's +0.086, hold equal), the others pass; 1,895 clock buffers and inverters and 1,682 hold buffers (C18: 1,896 and 1,646)
     - 914,146 um2 of cells; 64.73 mW
     - lane views, clock tree
   * - C20
     - ``vtx_chip``
     - trial of the tree-stage SRAM clock buffers (stage inputs of ``c9c9297``): C19's placement copied into a build folder of its own, ``make final-chip`` at 6 threads against the pinned 8, not streamed or signed off
     - +0.074 (flow's extraction, func)
     - 0.000
     - +0.002 (flow's extraction, fast)
     - 0
     - one ECO round (extracted setup and hold at or above zero after it), router DRC report empty; clock tree PASS with every SRAM pin leading by 0.639 to 0.938 ns; no SRAM pin over the slew limit in the finishing report; ``fanout11554`` drives 8 gate inputs and an antenna diode, which sign-off's fanout check does not count (C19's read at most 8 with such nets present); 1,903 clock buffers and inverters and 1,158 hold buffers (C18: 1,896 and 1,646)
     - not measured
     - clock tree

   * - L16
     - ``vtx_lane``
     - release 1.3 candidate: every port and scan-output buffer beside its pin, the outputs' as ``buf_4`` (stage inputs of ``59fafa6``); ``make views-lane`` from the place stage, then ``signoff run --record``
     - +0.358 (sign-off, all modes and corners)
     - 0.000
     - +0.056
     - 0
     - 0 (router, DRC deck), LVS clean; SIGNOFF PASS, 27 passed in the recording run; place to views in 15 minutes; its views against C19's chip read every lane pin within -0.004 and +0.009 ns of flat timing in func (``runs/lane_views.rst``)
     - 212,261 um2 of cells; 12.05 mW
     - lane views
   * - C21
     - ``vtx_chip``
     - release 1.3 candidate on L16 (stage inputs of ``59fafa6``): ``make gds-chip`` from the floorplan, tree-stage SRAM clock buffers, no lane margins, hold repaired to 0.05 ns; ``signoff run --record``, own checks
     - +0.036 (sign-off, every mode and corner)
     - 0.000
     - +0.051 (sign-off, fast)
     - 0
     - 0 (router), DRC pass (3,662 s), LVS clean, goals 5 of 5; SIGNOFF FAIL only on the three rows that C19 had left in ``signoff/pending`` (electrical, routing, LVS), each with nothing failing under it, so the rows were removed; three ECO rounds; floorplan to GDS in 74 minutes. Own checks 14 of 14 pass once the sign-off report exists (flat timing within 7 fs of sign-off; lane views within -0.003 and +0.019 ns; least SRAM lead 0.503 ns at ``u_win1``); 1,907 clock buffers and inverters and 1,254 hold buffers (C18: 1,896 and 1,646)
     - 905,716 um2 of cells, 53.9%; 64.93 mW
     - lane views, clock tree
   * - L17
     - ``vtx_lane``
     - clean rebuild of ``4bb789a`` (stage inputs of ``59fafa6``) in a fresh clone with an empty build folder, ``make -j2 signoff``; release run
     - +0.358 (all modes and corners)
     - 0.000
     - +0.056
     - 0
     - every stage output identical to L16's, the global-route intermediate included; SIGNOFF PASS, 28 passed, record 17 of 17; release run SIGNOFF PASS, 28 passed
     - 212,261 um2 of cells; 12.05 mW
     - clean rebuilds
   * - C22
     - ``vtx_chip``
     - clean rebuild of ``4bb789a`` on L17 in the same ``make -j2 signoff``, in a checkout of another path
     - -0.727 (flow's extraction, slow, final database)
     - 
     - +0.051 (flow's extraction, fast)
     - 0
     - placement differs from C21's from ``optimize_mirroring`` on, which depends on the checkout's path; the ECO's routing detoured ``_11839_`` from 0.151 to 0.589 pF in its last round, and three rounds left setup at -0.727 ns; 1,229 hold buffers. Sign-off: slack (-0.727 ns, 16 endpoints) and electrical (slew 3.94 ns at ``_41224_/B``, 2.507 allowed; 730 fF at ``cfg_par_min[15]``, 600 allowed) failed, routing, LVS, IR, power, bench, gate-level simulation and mutants passed
     - 2,344,697 um2 design area, 54%
     - clean rebuilds, ECO
   * - C23
     - ``vtx_chip``
     - without ``optimize_mirroring`` at the place and tree stages, ECO stage extracting every round and failing after five late ones (stage inputs of ``8ae14a1``); ``make gds-chip`` from the place stage on L16, stopped in the ECO's second round
     - -0.643 (flow's extraction after the route stage); -3.414 after the first ECO round
     - 
     - +0.018 (flow's extraction after the route stage)
     - 0
     - the first ECO round rerouted ``_12469_`` (``nor2_1`` to a ``buf_8`` 376 um away) from 0.095 to 0.570 pF, 7.3 ns of slew; stopped once C24 had shown the cause of the route stage's miss
     - not measured
     - ECO
   * - C24
     - ``vtx_chip``
     - C23 with the route stage's wire estimates fitted to C21's extraction (stage inputs of ``88d52a3``); ``make gds-chip`` from the place stage on L16; ``signoff run --only ... --record`` and a full ``signoff run``
     - +0.064 (sign-off, every mode and corner); +0.090 on the flow's extraction after the route stage
     - 0.000
     - +0.044 (sign-off, fast)
     - 0
     - global route repaired from -2.149 ns on the fitted estimates (C23: -1.285 on the platform's); one ECO round (+0.064 / +0.048 ns extracted); floorplan to GDS in 60 minutes. Sign-off: electrical FAIL (``fanout4882``, a ``buf_1`` on the scan-enable tree, 301.3 fF in shift against 300), every other check run passed. Own checks: lane views FAIL (+0.021 ns at lane 1's ``out_bin[5]``, 0.49 pF of chip wire, bound +0.020), clock tree PASS (least SRAM lead 0.598 ns)
     - 900,425 um2 of cells; 64.99 mW
     - lane views, ECO
   * - C25
     - both
     - clean rebuild of ``1aa22c3`` (C24's stage inputs) in a fresh clone, ``make -j2 signoff``, stopped in the lane's route stage once C24's views check had failed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - C26
     - ``vtx_chip``
     - release 1.3 candidate (stage inputs of ``268dd2a``): C24's routed database, ECO with a ``buf_8`` beside each lane output over 0.1 pF of chip wire (21 of them) and slew and load repair in ``shift``; ``make gds-chip`` from the ECO stage in a second checkout; ``signoff run --only ... --record``, then a full ``signoff run`` in the main checkout
     - +0.123 (sign-off, every mode and corner)
     - 0.000
     - +0.047 (sign-off, fast)
     - 0
     - two ECO rounds (extracted +0.124 / -0.015 ns, then +0.123 / +0.051 ns); SIGNOFF PASS, 31 passed (DRC 4,598 s at ``-j 4``, goals 5 of 5, record 19 of 19). Own checks run directly: lane views PASS (every pin within -0.008 and +0.009 ns), clock tree PASS (least SRAM lead 0.590 ns at ``u_bank1``); 1,903 clock buffers and inverters and 856 hold buffers (C21: 1,907 and 1,254)
     - 901,151 um2 of cells; 65.03 mW
     - lane views, ECO, clock tree
   * - C27
     - both
     - clean rebuild of ``2ee18a1`` (stage inputs of ``268dd2a``) in a fresh clone with an empty build folder, ``make -j2 signoff``; lane release run; stopped in the chip's sign-off when the machine was replaced (its lane run is L18)
     - 
     - 
     - 
     - 
     - lane SIGNOFF PASS, 28 passed, and its release run SIGNOFF PASS; the chip's databases up to the GDS equal to C26's; the build folder was lost with the machine
     - 
     - clean rebuilds
   * - L19
     - ``vtx_lane``
     - release 1.3: clean rebuild of ``9bf405a`` (stage inputs of ``268dd2a``) in a fresh clone with an empty build folder, ``make -j2 signoff``; release run
     - +0.358 (all modes and corners)
     - 0.000
     - +0.056
     - 0
     - every recorded figure equal to L16's; SIGNOFF PASS, 28 passed, record 17 of 17; release run SIGNOFF PASS, 28 passed (471 s)
     - 212,261 um2 of cells; 12.05 mW
     - clean rebuilds
   * - C28
     - ``vtx_chip``
     - release 1.3: clean rebuild of ``9bf405a`` on L19 in the same ``make -j2 signoff``; release run, ``make handoff handoff-check``, ``make stream-chip``, ``make own-faults``
     - +0.123 (sign-off, every mode and corner)
     - 0.000
     - +0.047 (sign-off, fast)
     - 0
     - ECO rounds and every recorded figure equal to C26's, routed picture byte for byte C26's; SIGNOFF PASS, 31 passed (DRC 3,926 s, goals 5 of 5, record 19 of 19); own checks 0 of 14 failed (lane views within -0.008 and +0.009 ns, least SRAM lead 0.590 ns); release run SIGNOFF PASS, 31 passed (1,430 s); hand-off check PASS, within 3 fs; own faults 17 of 17 bad inputs rejected (360 s)
     - 901,151 um2 of cells, 53.8%; 65.03 mW
     - clean rebuilds
   * - E1
     - ``vtx_chip_eco1``
     - release 1.4: the frame loss ECO on C28's final database (``make gds-eco1``, stage inputs of ``6481f39``), ``signoff run --record`` over function, logic, timing and layout, then the full run with the final bench
     - +0.115 (sign-off, every mode and corner)
     - 0.000
     - +0.046 (sign-off, ``shift``, fast)
     - 0
     - 17 cells added, 181 nets rerouted, one ECO round; SIGNOFF PASS, 32 passed (DRC 4,688 s, goals 7 of 7, record 19 of 19); release run SIGNOFF PASS, 32 passed (1,667 s); own checks 0 of 14 failed; hand-off check PASS, within 4 fs; own faults 18 of 18 bad inputs rejected (433 s)
     - 901,457 um2 of cells, 53.8%; 65.04 mW
     - ``eco1.rst``
   * - L20, C29, E2
     - all three
     - release 1.4: ``make -j2 signoff`` of ``c5832f0`` in a fresh clone with an empty build folder, stopped with the session during the chip's sign-off
     - 
     - 
     - 
     - 
     - lane SIGNOFF PASS, 28 passed; lane, chip and ECO chip databases up to the final DEF byte for byte those of L19, C28 and E1; no chip verdict kept
     - 
     - clean rebuilds
   * - L21
     - ``vtx_lane``
     - release 1.4: clean rebuild of ``c7d4426`` in a fresh clone with an empty build folder, ``make -j2 signoff``; release run
     - +0.358 (all modes and corners)
     - 0.000
     - +0.056
     - 0
     - databases and views byte for byte L19's; SIGNOFF PASS, 28 passed, record 17 of 17; release run SIGNOFF PASS, 28 passed (413 s)
     - 212,261 um2 of cells; 12.05 mW
     - clean rebuilds
   * - C30
     - ``vtx_chip``
     - release 1.4's base: clean rebuild of ``c7d4426`` on L21 in the same ``make -j2 signoff``; release run, ``make stream-chip``, ``make own-faults``
     - +0.123 (sign-off, every mode and corner)
     - 0.000
     - +0.047 (sign-off, fast)
     - 0
     - databases byte for byte C28's; SIGNOFF PASS, 31 passed (DRC 5,103 s beside the ECO chip's sign-off, goals 5 of 5, record 19 of 19); own checks 0 of 14 failed; release run SIGNOFF PASS, 31 passed (1,309 s)
     - 901,151 um2 of cells, 53.8%; 65.03 mW
     - clean rebuilds
   * - E3
     - ``vtx_chip_eco1``
     - release 1.4: clean rebuild of ``c7d4426`` on C30 in the same ``make -j2 signoff``; release run, ``make handoff handoff-check``, ``make stream-eco1``, ``make own-faults-eco1``
     - +0.115 (sign-off, every mode and corner)
     - 0.000
     - +0.046 (sign-off, ``shift``, fast)
     - 0
     - databases, round report and routed picture byte for byte E1's; SIGNOFF PASS, 32 passed (DRC 5,383 s, goals 7 of 7, record 19 of 19, frozen 7 of 7); own checks 0 of 14 failed; release run SIGNOFF PASS, 32 passed (1,638 s); hand-off check PASS, within 4 fs
     - 901,457 um2 of cells, 53.8%; 65.04 mW
     - clean rebuilds
   * - T0
     - ``vtx_chip3``
     - RTL: ``signoff run --only lock,design,bench`` with the locked cases, then with the derivative's cases and mutants and coverage
     -
     -
     -
     -
     - locked cases: overload fails (no track shed), hot bank words 7.5003 M tracks/s; derivative's cases: 12 of 12 runs pass, ``workload`` 8.3343 M tracks/s with none shed, mutants 28 of 30 and 19 of 20, coverage 99.02% and 98.56%
     - 662,373 um2 of top cells, 32,436 cells
     - derivative
   * - T1
     - ``vtx_chip3``
     - placement, the chip's macro plan with the third lane and a 19-row band under the banks
     - +0.154 after repair; -13.656 at global route
     - 0.000; -416.5
     -
     - 670
     -
     - 4,248 x 2,140 um die
     - derivative
   * - T2
     - ``vtx_chip3``
     - global route in the route stage, band of 45 rows
     - -2.426 after repair
     - -14.724
     - -0.222 (fast)
     - 0
     -
     -
     - derivative
   * - T3
     - ``vtx_chip3``
     - global route in the route stage, band of 70 rows; stopped there
     - +0.163 after repair
     - 0.000
     - +0.049 (fast)
     - 0
     -
     - 2,822,857 um2 at global route, 57%
     - derivative
   * - L22
     - ``vtx_lane``
     - release 1.5: ``make -j2 signoff SIGNOFF_LEVELS="vtx_lane vtx_chip3"`` of ``12fe9b1`` in a fresh clone with an empty build folder
     - +0.358 (all modes and corners)
     - 0.000
     - +0.056
     - 0
     - final database, DEF, netlist, LEF and views byte for byte L21's; SIGNOFF PASS, 28 passed
     - 212,261 um2 of cells; 12.05 mW
     - clean rebuilds
   * - T4
     - ``vtx_chip3``
     - release 1.5: the derivative in the same ``make -j2 signoff``; release run, ``make stream-chip3``, hand-off views
     - +0.057 (sign-off, every mode and corner)
     - 0.000
     - +0.007 (sign-off, fast)
     - 0
     - SIGNOFF FAIL, 29 passed (DRC 5,710 s, LVS, goals 5 of 5); failed clocks (port skew of ``clk`` in ``shift``, 1.843 ns against 1.2) and record; release run the same (1,822 s); own checks 12 of 14 (utilization 56.7% against the floorplan check's 56%, gated-to-free pessimism 0.316 ns against 0.300)
     - 970,357 um2 of cells, 56.7%; 78.99 mW
     - derivative
   * - T5
     - ``vtx_chip3``
     - tree stage with the clock muxes' test inputs fed from the trunk, from T3's placement, to the ECO
     - +0.084 extracted on the routed database
     - 
     - +0.021 (fast)
     - 0
     - ECO round 1 -0.051 setup and -0.046 hold; round 2 stopped with RSZ-0074 in the chip's ECO script, and through the derivative's wrapper, by hand, extracted +0.077 and +0.051; ``signoff run --only clocks,electrical,slack`` on the final database: 3 passed, port skew of ``clk`` in ``shift`` 0.788 ns
     - 
     - derivative
   * - L23
     - ``vtx_lane``
     - release 1.5: ``make gds-eco1`` and ``make signoff-lane`` from an empty build folder, on the stage inputs of ``c7d4426``
     - +0.358 (all modes and corners)
     - 0.000
     - +0.056
     - 0
     - SIGNOFF PASS, 28 passed; every recorded figure L21's
     - 212,261 um2 of cells; 12.05 mW
     - frame end ECO
   * - C31
     - ``vtx_chip``
     - release 1.3's chip in the same make, to its final database
     - +0.1225 extracted after two ECO rounds
     - 
     - +0.0509
     - 0
     - route stage +0.090, as C30
     - 
     - frame end ECO
   * - E4
     - ``vtx_chip_eco1``
     - release 1.4's ECO chip in the same make, to its GDS
     - +0.1154
     - 
     - +0.0465 (``shift``, fast)
     - 
     - one round, as E3
     - 
     - frame end ECO
   * - F1
     - ``vtx_chip_eco2``
     - release 1.5: the frame end ECO on E4, ``make gds-eco2``, ``signoff run --record``, ``signoff run --release``
     - +0.116 (all modes and corners)
     - 0.000
     - +0.047 (``shift``, fast)
     - 
     - SIGNOFF PASS, 31 passed (32 in the release run); DRC clean (3,876 s); no cell added, 93 nets rerouted
     - 901,457 um2 of cells, 53.8%; 65.04 mW
     - frame end ECO
   * - T6
     - ``vtx_chip3``
     - release 1.5: the derivative with the frame-end mend, ``make gds-chip3`` from an empty build folder, ``signoff run --record``, ``signoff run --release``
     - +0.231 (all modes and corners; -0.232 at global route, -0.509 extracted after routing)
     - 0.000
     - +0.048 (fast)
     - 0
     - SIGNOFF PASS, 30 passed; DRC clean (4,870 s); ECO two rounds with 12 slow-driver buffers, after a first attempt that crept to -0.009 over four rounds
     - 966,921 um2 of cells, 56.6%; 78.79 mW
     - derivative
   * - T7
     - ``vtx_chip3``
     - the outline from the cells after scan replacement, ``make gds-chip3`` from an empty build folder, ``signoff run --record``, ``signoff run --release``
     - +0.334 (all modes and corners; -0.380 at placement's global route, +0.146 at the route stage's after repair, +0.012 extracted after routing)
     - 0.000
     - +0.051 (fast)
     - 0
     - SIGNOFF FAIL in the record run (crossings, then listed; LVS and levels before the lane's own run), SIGNOFF PASS, 31 passed, in the release run; own checks 12 of 14; DRC clean (7,490 s); ECO three rounds with 4 slow-driver buffers and one clock net routed again by the wrapper
     - 969,336 um2 of cells, 55.3%; 79.14 mW
     - derivative
   * - T8
     - ``vtx_chip3``
     - the derivative's ECO wrapper with two new steps on T7's routed database, lane 0's segment of chain 2 moved one place earlier, ``make gds-chip3``
     - +0.335 (extracted after the third ECO round)
     - 
     - +0.051 (fast)
     - 
     - ECO three rounds; own lane views failed at lane 0's ``scan_out[2]`` (-1.468 ns), clock tree passed (0.298 ns); sign-off run stopped
     - 
     - derivative
   * - T9
     - ``vtx_chip3``
     - the registers off ``clk`` moved behind the register after the segment, ``make gds-chip3`` from T7's routed database, ``signoff run --record``, ``signoff run --release``
     - +0.346 (all modes and corners)
     - 0.000
     - +0.051 (fast)
     - 
     - SIGNOFF PASS, 30 passed (31 in the release run); DRC clean (4,835 s); ECO three rounds; own checks 14 of 14
     - 969,365 um2 of cells, 55.3%; 79.12 mW
     - derivative
   * - P1
     - lane model
     - ``tests/lane_precision.py``, four million random pairs
     - 
     - 
     - 
     - 
     - 
     - 99.9% within 0.8 units in x and y and 3.5 in z, each coordinate apart, worst 2.9 and 13.3
     - lane precision
   * - B1
     - both parts, RTL
     - bench ``workload`` run on the one-bank cases of ``tests/bank_load.py``, four orders each
     - 
     - 
     - 
     - 
     - 
     - 6.94 to 7.00 M tracks/s at two lanes, 6.22 to 6.26 at three
     - bank load
