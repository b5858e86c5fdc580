Clean rebuilds
==============

Both runs started from a fresh clone with an empty ``build/`` and ran
``make -j2 signoff`` with the pinned 8 threads, so that the lane's sign-off
ran beside the chip's flow. Each level's ``stage_times.txt`` gives the wall
time of every stage. The machine was shared with other work during both runs.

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
   * - lane synthesis to placement
     - 0.8
     - 0.8
   * - lane routing
     - 16.9
     - 15.9
   * - lane final and views
     - 0.6
     - 0.8
   * - lane sign-off
     - 13
     - 13
   * - chip synthesis
     - 0.8
     - 0.7
   * - chip floorplan, grid, placement
     - 5.8
     - 5.9
   * - chip clock tree
     - 1.4
     - 1.3
   * - chip routing
     - 38.5
     - 45.2
   * - chip ECO
     - 26.1 (two rounds)
     - 15.5 (one round)
   * - chip final
     - 1.1
     - 0.9
   * - chip GDS, seal ring and fill
     - stopped
     - 17.7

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

Release runs
------------

``signoff run --release`` on the lane (L7's build) gave SIGNOFF PASS. On the
chip it gave SIGNOFF FAIL: routing, the open top-layer item that a release
cannot carry, and three failures of that run's set-up, which read the chip
from a build folder without the lane's own sign-off report (levels: no run
of its own has judged the lane's GDS; LVS: nothing shows that the lane is
clean; record: the lane's power uncounted). A chip release run beside the
lane's report was not repeated in this session.
