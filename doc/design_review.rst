Design review
=============

The plan was reviewed against the requirements before design work. Each
finding below came with a failing case worked through the plan. The plan was
fixed as shown, and the last column names the test or run of this project
that covers the finding. R19 to R23 come from the review of the routed chip
before hand-off, P1 to P5 from the review of the plan for release 1.2,
which lowers the workload's power by clock gating, and V1 to V6 from the
review of the plan for release 1.3, whose lane views time like the layout.
V7 and V8 were found later, by reading the worst paths of the views check on
run C19, and V9 to V12 by reading the clean rebuild C22 and the chip builds
C23 and C24. E1 to E5 come from the review of the plan for release 1.4, the
frame loss flag made as a functional ECO on release 1.3's layout, and D1 to D5
from the review of the plan for release 1.5, the three-lane derivative.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A single-port bank issues up to three reads before an earlier write
       lands. A later read of the same word returns the stale word and
       overwrites the earlier count, and a readout clear meeting a pending
       write loses the count from both frames.
     - high
     - Each bank keeps every update whose read is issued and whose write has
       not landed, with its whole word. A returning read takes the youngest
       match. The readout clear is an update whose result is zero.
     - bench runs ``hazard`` and ``exact``
   * - R2
     - The SPI reset released through a synchronizer on ``spi_sclk`` loses
       the first two edges of the first frame, so a read decodes as a write.
     - high
     - The SPI shift logic is held in reset while ``spi_cs_n`` is high or the
       core is in reset, and leaves reset on the falling edge of
       ``spi_cs_n``.
     - bench run ``spi``
   * - R3
     - ``spi_cs_n`` rising 15 ns after the last edge clears the shift
       register before the core side has taken the write.
     - high
     - Command and data are copied at the last edge into a holding register
       that ``spi_cs_n`` does not clear, held until the core acknowledges.
     - bench run ``spi``
   * - R4
     - The first floorplan did not fit: the cell area per instance was too
       small, the strips and bands exceeded the core height, and the lanes
       did not fit the right-hand column.
     - high
     - Core recomputed from the measured area, heights that add up, lanes
       placed in band 1 below the bank pipelines.
     - chip placement runs C1 to C3 (no global-route overflow), floorplan
       check
   * - R5
     - The rule for the lane count could pick one lane, which halves the
       throughput.
     - high
     - ``LANES`` is 2 or 3, never 1.
     - bench run ``workload`` at the chosen ``LANES``
   * - R6
     - The throughput target equals the two-lane ceiling, so one lost slot or
       an unaligned window misses it.
     - high
     - The scheduler keeps both lanes busy in every slot in steady state,
       and the figure is taken over whole 16-cycle periods including a
       readout.
     - bench run ``workload``
   * - R7
     - A BIST start during traffic violates the macros' rule of no access
       around a ``BIST_EN`` change, and BIST data reach the histogram.
     - high
     - The controller resets link and pipeline, waits for idle collars,
       switches ``BIST_EN`` with all enables low, and clears the histogram
       before release.
     - bench run ``bist``, assertion in each SRAM wrapper
   * - R8
     - Back-pressure cannot stop pairs already inside the fixed-latency lanes,
       so a hot bank overflows.
     - medium
     - Credits: the scheduler issues only while every bank queue can take
       all updates still in flight. Overflow counter and assertion.
     - bench run ``hotbank``
   * - R9
     - The lane's outputs could not tell the reject reasons apart.
     - medium
     - ``out_reason[1:0]`` on the lane and one counter per reason.
     - bench run ``lanes``
   * - R10
     - Excess link rate appeared as single cluster drops, which form false
       triplets.
     - medium
     - Whole tracks are shed and counted at the scheduler input, and nothing
       upstream stalls.
     - bench run ``workload``
   * - R11
     - Output registers on ``clk`` with a phase enable fail the board's hold
       time when timed from the wrong edge.
     - medium
     - Output registers change only on the edge where ``tx_clk`` falls, with
       a hold multicycle proved by a bench assertion.
     - assertion in every bench run, sign-off timing of ``tx_data``
   * - R12
     - The cell ceiling in the limits is twice the plan.
     - medium
     - No change to the limits. The outline is sized from the measured area,
       and the floorplan check fails above the planned utilization.
     - trial synthesis in the runs table, floorplan check in CI
   * - N1
     - Macro input hold times up to 0.9 ns at the slow corner.
     - note
     - Macro clocks planned about 0.5 ns ahead of their registers.
     - run C6: after the tree the SRAM clocks arrive 0.9 to 1.2 ns ahead of
       the registers' mean, so no pin had to move, and sign-off finds hold met
       in every mode at every corner
   * - R13
     - A bank read issued three cycles after an earlier update of the same
       word returns the old word in the cycle in which the earlier write
       lands. If the earlier entry is dropped at that moment, the count is
       lost, or a readout clear is undone.
     - high
     - An in-flight entry is kept until every read issued before its write
       landed has been compared.
     - bench run ``hazard``, which varies track spacing but cannot set the
       spacing at a bank from the pads; the bank testbench
       ``tb/vtx_hist_bank_tb.sv`` drives same-word spacings 1 to 5 and
       compares every bin with its own count (CI)
   * - R14
     - Six-bit time stamps wrap during a beam pause, so stored clusters and
       tracks pair with new ones of equal stamp.
     - high
     - Stored clusters, points and tracks expire after ``16 EXPIRY`` core
       cycles, counted with saturating age counters.
     - bench run ``windows``
   * - R15
     - Every hit at one depth keeps one bank's single port busy, so the
       readout or the lanes starve.
     - high
     - Bank queues merge updates to a queued word, the readout has
       priority.
     - bench run ``hotbank``
   * - R16
     - Scan capture between former clock domains has no hold check in any
       mode.
     - medium
     - The shift constraints leave ``scan_en`` free, so functional paths on
       the common clock are timed and repaired.
     - run C6: sign-off timing in shift mode at every corner, after the ECO's
       hold repair in shift mode (49 buffers)
   * - R17
     - A pipeline reset alone lets the link fill the crossing, and stale
       clusters enter the stations after release.
     - medium
     - The pipeline reset also holds the receiver and the crossing, and
       clusters sent meanwhile are ignored.
     - bench run ``resets``
   * - R18
     - A shed track written to the track buffer can still become a partner.
     - medium
     - A track is written into the buffer only when the scheduler accepts it.
     - bench run ``overload``
   * - R19
     - With both corners in one session, the generated ``tx_clk`` takes the
       slow corner's latency at the fast corner too, so the flow's repair
       would chase stream-output misses that do not exist, and the stream
       outputs were left out of the flow's reports.
     - medium
     - ``make stream-chip`` times ``tx_data`` and ``tx_valid`` at each
       corner in a session of its own and fails on a negative slack. They
       stay out of the flow's repair, which they do not need.
     - ``make stream-chip``, equal to sign-off's func reports to the
       picosecond on C7
   * - R20
     - The lane's timing views were written after ``extract_parasitics``
       without reading the SPEF back, so they carried no wire delay and the
       chip was timed against lanes without wires.
     - high
     - Each view writes its corner's SPEF and reads it back before
       ``write_timing_model``. The chip is rebuilt on the new views.
     - read-back of the hand-off views, run C9
   * - R21
     - Two histogram-bank mutants survived the chip testbench (the early
       tag compare held at 0, the spill queue's full flag held).
     - medium
     - A hot-bank segment that keeps the merge table busy while the
       readout takes its slots. The held full flag cannot act from the pads,
       which a k-induction proof of the bank shows.
     - bench run ``hotbank``, ``make bank-proof``
   * - R22
     - The project's own checks had not each been seen to fail.
     - medium
     - One bad input per check, built in a copy, with the words the check
       must print.
     - ``make own-faults``
   * - R23
     - The core clock enters at the top edge above ``u_win1`` and the stock
       tree leaves the pad's net unbuffered. Registers see 3.0 ns of
       insertion delay, and the 5% derates on each side were taken to cost
       0.3 ns on paths between distant registers.
     - low
     - None. Common path removal credits the shared pad and root, and the
       worst pair costs 0.21 ns extracted. A designed trunk to eight balanced
       regions read 0.92 ns less insertion delay and 0.11 ns more setup at
       global route, but no gain after the tree, a 0.57 ns SRAM lead and 138
       more clock buffers. The variant of the tree stage that built it left
       the flow in release 1.3, unused.
     - ``tests/clock_tree.py``, run record of the clock tree trial
   * - P1
     - The chip testbench is locked for release 1.2, so a mutant that
       survives in new RTL could not get a better test.
     - medium
     - Clock gates are inferred at synthesis, which leaves the RTL, the
       mutant draw and the bench as they are. No RTL changed.
     - ``signoff`` equivalence of the gated netlists at both levels, runs C13, C17 and C18
   * - P2
     - A gate's clock pin leads its registers' clocks and shares little of the
       tree with the launching register, so an enable path loses that lead
       and the gate's setup time (0.54 ns at the slow corner).
     - medium
     - Enable slack is read at every gate after routing. No enable needed
       registering earlier.
     - enable setup slack in ``tests/clock_tree.py``, runs C13, C17 and C18 (least +0.461 ns)
   * - P3
     - Gated branches that the tree builder balances coarsely against free
       ones, with hold at +0.045 ns in release 1.1.
     - high
     - Each gate is split to drive at most eight flops through exactly one
       buffer, and delay buffers ahead of the register tree level the free
       flops with the gated ones. The clock-tree report bounds the offset by
       region and fails on an ungated test input.
     - ``make own-clock-tree``, its bad input in ``make own-faults``, runs C13, C17 and C18
   * - P4
     - An SRAM clock gate would skip the lead rule of the tree stage and could
       stop memory BIST.
     - medium
     - None needed. The macros' Liberty charges nothing for an idle edge with
       the port's enables low, so gating would save at most 0.22 mW. The SRAM
       clocks stay on the free clock.
     - SRAM split in ``runs/power.rst``, run C11
   * - P5
     - Nothing judged the power target.
     - high
     - A goal on ``power_mw`` of at most 100 mW in the chip's configuration,
       and the record of figures renewed before the clean run.
     - sign-off goals, runs C13, C17 and C18 (64.77 mW); ``runs/signoff.csv`` recorded from L13 and C17, before the clean-checkout runs L14 and C18
   * - V1
     - Clock-to-output arcs cannot carry OCV in the direction that each
       check needs, since one arc serves setup and hold.
     - high
     - Check arcs carry the lane's OCV once, timed with its derates in
       ``margins.tcl``. Output arcs carry none, and the chip's 5% derate
       stays on the lanes.
     - ``make own-lane-views``, which fails on views whose output arcs carry
       a folded 1.05 (``make own-faults``), runs C19 and C21
   * - V2
     - An ideal edge at ``clk`` hides about 45 ps at the slow corner behind
       the lane's entry delay.
     - high
     - The lane's clock pin is one entry buffer's input, the chip drives it
       from a ``buf_8`` beside the pin, and the views are written with that
       driver's slew at each corner.
     - clock slew at the lane pins in ``make own-lane-views``, runs C19 and C21
   * - V3
     - Without margins, lane-edge paths sit on the repair floor, so flat
       timing cannot equal sign-off's there.
     - medium
     - Flat timing's worst slack is held between sign-off's less 0.020 ns and
       sign-off's plus 0.150 ns, and equal to it in each path group whose
       worst path touches no lane pin. Hold is repaired to one margin of
       0.05 ns at every stage.
     - ``make own-flat-timing`` and its spoiled sign-off figure in
       ``make own-faults``, runs C19 and C21
   * - V4
     - New views rebuild the chip from its floorplan, not from the tree
       stage, because the floorplan's stamp hashes them.
     - low
     - Trials time new views against an existing chip by calling the check
       scripts directly. The chip is closed only on databases that ``make``
       built.
     - run C19, ``runs/lane_views.rst``
   * - V5
     - The SRAM lead rule of the tree stage loses up to 0.32 ns by the routed
       database, on a branch that routing made longer than estimated.
     - high
     - The SRAM clock pins get a buffer of their own beside the macro at the
       tree stage, fed from a net that leads by 1.05 ns, which allows 0.35 ns
       for routing. The clock-tree check fails below 0.5 ns at any SRAM clock
       pin. Moving the pins in the ECO instead (run C19) met the lead but
       broke the slew limit and shorted a rerouted net.
     - ``make own-clock-tree``, runs C19, C20 and C21
   * - V6
     - ``make handoff-check`` printed the hand-off slacks and compared them
       with nothing, and the lane's SDC took its reference register with both
       corners loaded.
     - medium
     - The check holds every worst slack to sign-off's within 1 ps, and the
       lane's SDC is written for each mode and corner.
     - ``make handoff-check`` and its spoiled figure, ``runs/handoff_reference.rst``
   * - V7
     - Flat timing lost the coupling capacitors at the lanes' boundary nodes,
       which are hierarchical pins in a flat session, and read up to 0.056 ns
       less hold than the views at a lane output.
     - high
     - Flat sessions read SPEF copies with those capacitors grounded on the
       net's own node, and the views check compares each boundary net's
       capacitance between the two ways.
     - ``make own-lane-views`` and the ``lane-views-coupling`` fault case,
       ``runs/lane_views.rst``
   * - V8
     - Port buffers placed far from their pins put up to 880 um of lane wire
       into a view's pin capacitance, without its resistance.
     - high
     - The lane's place stage puts every port and scan-output buffer beside
       its pin, the outputs' as ``buf_4``.
     - ``make own-lane-views``, runs L16 and C21
   * - V9
     - ``optimize_mirroring`` gave a different chip placement from byte-equal
       inputs in a checkout at another path, so a clean rebuild could not
       repeat the recorded build.
     - high
     - The chip's place and tree stages mirror no cells. Without the step,
       the place, tree and route stages gave byte-equal databases in both
       paths.
     - runs C22 and the clean rebuilds of release 1.3, C27 and C28 (C27's
       databases and C28's figures equal to C26's)
   * - V10
     - The ECO's rerouting can detour a net and nothing extracted the last
       round's result, so a late layout went on to the GDS (C22: -0.727 ns).
     - high
     - Every round's result is extracted, up to five rounds run, and the
       stage fails if the last one is still late.
     - the ECO gate run on C22 (``runs/own_check_faults.rst``), runs C24
       and C26
   * - V11
     - The platform's wire values read long Metal5 nets at half their
       extracted capacitance, so the route stage left weak drivers on long
       nets that extraction showed 1.7 ns late, and the ECO had to recover
       the chip (C21, C23).
     - high
     - The route stage estimates wires with layer values fitted to the
       extraction of C21's routed nets, per corner.
     - runs C24 and C26 (+0.090 ns setup on the flow's extraction after the
       route stage)
   * - V12
     - A lane output with a long chip wire reads up to 0.021 ns more slack
       through the view than flat, beyond the views bound, and the scan
       enable's tree went unrepaired for load because it is constant in
       ``func``.
     - medium
     - The ECO puts a ``buf_8`` beside each lane output over 0.1 pF of chip
       wire and repairs slew and load in ``shift`` too.
     - ``make own-lane-views`` and sign-off's electrical check, runs C24 and
       C26
   * - E1
     - The plan put the loss OR at the stations and estimated the new nets
       at 2 to 3.3 mm across the core, about 0.7 pF unbuffered against the
       register's 600 fF, and a repair after the last route is never routed
       or extracted.
     - high
     - The edit taps each event net beside the loads that it already
       reaches, feeds a far or full net from a buffer beside its nearest
       load, puts repeaters on any new net over 600 um, and estimates the
       new nets with the route stage's fitted layer values. Every round is
       routed and extracted and checks setup, hold, slew, capacitance and
       fanout in ``func`` and ``shift``; the stage fails after five.
     - runs E1 and E3 (``runs/eco1.rst``): the largest new net 93 fF, one
       round
   * - E2
     - A crossing loss reaches the core only with the next cluster, so an
       idle link flags it in a later frame, and ``link_reset`` drops it.
     - medium
     - The interface document states both, and the frame loss run covers
       an overflow across two idle frame ends and an overflow cleared by
       ``link_reset``.
     - bench run ``frameloss`` of the patched bench
   * - E3
     - ``make handoff-check`` read only the base chip's report, so it would
       hold the ECO's views to release 1.3's slacks.
     - medium
     - The own checks, the hand-off and its check take the chip level, its
       configuration, database and report folder as arguments, and the
       hand-off writes the shipped ECO chip.
     - ``make own-checks-eco1``, ``make handoff handoff-check`` and the
       hand-off fault of ``make own-faults-eco1``
   * - E4
     - A configuration built from the listed items alone fails crossings,
       equivalence, electrical and time-outs.
     - medium
     - ``signoff/vtx_chip_eco1.toml`` is the chip's configuration with the
       files, design and bench replaced and ``[frozen]`` and two goals
       added, nothing else (``runs/eco1.rst`` shows the difference).
     - sign-off of runs E1 and E3
   * - E5
     - The bench that signs off release 1.4 lies outside the lock.
     - medium
     - The test patch is written from the revised specification apart
       from the RTL patch, lands in a commit of its own before it, and is
       seen failing on release 1.3's RTL and layout netlists.
     - ``runs/eco1.rst`` (overload, spi and frameloss fail on release 1.3);
       since release 1.5 the patch and its cases are among the files that
       ``signoff lock`` compares
   * - D1
     - The locked ``overload`` and ``hot bank words`` traffic is sized to
       two lanes. At three lanes nothing is shed and the hot bank rate sits
       on its bar, so bench, gate simulation and mutants would fail.
     - high
     - The derivative has its own overload and hot bank cases, made by the
       case generator with the lane count as a setting, apart from its
       sources and in a commit before any layout. The locked failures are
       recorded.
     - run T0 (``runs/chip3.rst``): overload fails with the locked cases and
       hot bank words reads 7.5003; the derivative's cases pass, and fail on
       a copy with shedding disabled and on the two-lane sources
   * - D2
     - The chip's pads script spreads the bottom row to 131 um on a wider
       die, off the hybrid's 120 um fingers, and the floorplan check only
       asks for an even pitch.
     - high
     - The derivative's pads script keeps 120 um, centred. The floorplan
       check requires 120 um on both parts, from each part's pad table.
     - CI floorplan checks of both parts and the pad-ring own check
   * - D3
     - The chip's floorplan script fixes the two-lane outline, so reuse
       through build-folder settings would place three lanes at 62%
       starting utilization.
     - high
     - The derivative has its own floorplan, pad and macro scripts and its
       own frozen outline, from the same rules.
     - runs T1 to T3 (``runs/chip3.rst``) and the floorplan check
   * - D4
     - The own checks and the hand-off map every chip folder but the ECO's
       to the base chip's stamps, and the pad check looks up scripts and pad
       table by level.
     - medium
     - Stamps follow the chip folder for all three chip levels, and the pad
       check reads the derivative's pad table and the chip scripts that its
       rules run.
     - ``make -n own-checks-chip3`` names nothing of the base chip;
       ``make own-checks-chip3`` and ``make own-faults-chip3``
   * - D5
     - Any Makefile change breaks a ``git diff`` proof that release 1.4 is
       untouched, and a run of all four levels takes about 5.4 hours.
     - medium
     - The derivative's rules are in a file of their own. The proof is equal
       stage-input digests and ``make -n`` output, and the release run
       builds the lane and the derivative (``SIGNOFF_LEVELS``).
     - the release record of 1.5 (``runs/clean_rebuild.rst``): 24 digests
       and 180 lines of ``make -n`` equal to those of c7d4426
