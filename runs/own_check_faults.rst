Own checks on bad inputs
========================

Each of the eleven own checks of ``make own-checks`` was run once on a copy of
its input with one small defect built in. ``tests/own_faults.py`` builds every
bad input in a scratch folder from the databases of run C7 in
``build/vtx_chip`` and ``build/vtx_lane``, runs the check on it and counts the
check as failed for the right reason only where it exits non-zero and its
output carries the expected words. The build and the repository files are
only read. A bad input that cannot be built counts as a failure of the driver,
as do a time-out, a crash, a pass or a missing word. Two checks run at a time,
and the timers, the layout reader and the simulators run on one thread each.

The run read C7 and was::

    python3 tests/own_faults.py --out build/own/faults

It ended with ``own faults: 11 of 11 checks failed on their bad input as
expected, 793 s: PASS``. An earlier run of the same bad inputs into another
folder gave the same words for every check in 865 s.

Results
-------

Times include the building of the bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Words of the check
     - Time (s)
   * - ``four-state-rtl``
     - reset of the ``frame_ready`` register left out (``vtx_regs`` copy)
     - ``four_state rtl: FAIL: FOUR-STATE FAIL 0.500 us end of reset: an
       output is unknown (tx_clk 0 tx_valid 0 tx_data 00000000 spi_miso 0
       frame_ready x)``
     - 30
   * - ``four-state-gates``
     - ``RESET_B`` of ``frame_ready_out$_DFFE_PN0P_`` tied high (chip
       netlist copy)
     - ``four_state gates: FAIL: FOUR-STATE FAIL 0.500 us end of reset: an
       output is unknown (... frame_ready x)``
     - 793
   * - ``bist-sim``
     - result bit of ``u_bank0`` held at pass in the BIST controller
       (``vtx_mbist`` copy)
     - ``bist_sim: FAIL: stuck in u_bank0: BIST FAIL 108.650 us BIST_RESULT
       reads 0x0000, expected 0x0008``
     - 48
   * - ``scan-shift-lane``
     - scan inputs of the first flops of chains 0 and 1 crossed (lane
       netlist copy)
     - ``FAIL chain from scan_in[0] leaves on scan_out[1], not scan_out[0]``
     - 2
   * - ``scan-shift-flush`` (the ``scan-shift-lane`` check)
     - ``RESET_B`` of ``mul_w_carry_q[12]$_DFF_PN0_``, the first flop of
       chain 0, tied low (lane netlist copy, C9)
     - ``mismatch chain 0 cycle 369: expected 1, got 0`` and ``chain 0 ...
       flush 431 bits checked, 211 mismatches ...: FAIL``, with chains 1 to 3
       passing
     - 10
   * - ``scan-shift-chip``
     - scan inputs of the first flops of chains 0 and 1 crossed
       (``u_core.u_link_rx.fall_data[0]``, ``rise_data[1]``, chip netlist copy)
     - ``FAIL chain from rx_data[0] leaves on tx_data[1], not tx_data[0]``
     - 8
   * - ``flat-timing``
     - the two ``set_multicycle_path`` lines of ``frame_ready`` left out
       (``func.sdc`` copy)
     - ``FAIL func/slow setup clk: -4.552 ns, 1 failing endpoints``
     - 168
   * - ``port-skew-lane``
     - one ``sg13g2_dlygate4sd3_1`` on the clock pin of
       ``out_valid$_DFF_PN0_`` (database and SPEF copies)
     - ``FAIL func/slow clk out_valid: out_valid$_DFF_PN0_ at 1.759 ns, 0.579
       ns from the mean 1.180 ns, allowance 0.300 ns``
     - 28
   * - ``port-skew-chip``
     - two ``sg13g2_dlygate4sd3_1`` on the clock pin of
       ``frame_ready_out$_DFFE_PN0P_`` (database and SPEF copies)
     - ``FAIL func/slow clk frame_ready: frame_ready_out$_DFFE_PN0P_ at 4.042
       ns, 1.089 ns from the mean 2.953 ns, allowance 0.500 ns``
     - 127
   * - ``sram-path-levels``
     - ``A_ADDR[0]`` of ``u_bank0`` gated with its ``A_MEN`` by an
       ``sg13g2_and2_1`` (chip netlist copy)
     - ``FAIL u_core.u_bank0.u_mem/A_ADDR[0]: 0 levels before insertion, 1
       after``
     - 51
   * - ``pad-ring``
     - ``u_pad_frame_ready`` and its bond pad moved 10 um along the left edge
       (DEF copy)
     - ``FAIL pad positions: centres off the table: u_pad_frame_ready at
       1344.0 (table 1334)``
     - 14
   * - ``layer-settings``
     - chip routing script allows signals up to TopMetal1 (flow copy)
     - ``FAIL layer settings: ... above it or unparsed:
       vtx_chip/route.tcl -signal TopMetal1``
     - 8
   * - ``min-area``
     - isolated 0.3 x 0.3 um Metal2 square (0.09 um2) at (2676.0, 1022.5) in
       the top cell (GDS copy)
     - ``FAIL M2.d: 1 of 447140 Metal2 polygons below 0.144 um2``
     - 65

The gate-level four-state run takes most of the time, because the bench plays
the whole of frame 0 even after the first unknown output. Every other check
ran on the second slot meanwhile.

Changes to the checks
---------------------

``tests/flat_timing.py`` took the SDC of each mode only from the chip's
sign-off configuration. It now takes ``--sdc MODE FILE`` to replace one mode's
SDC. ``tests/min_area.py`` ran its layout operations on four threads. It now
takes ``--threads``, which is still 4 by default. Without either option both
checks behave as before, and both were run again on C7:

.. list-table::
   :header-rows: 1

   * - Check
     - C7 own-check run
     - After the change
   * - ``flat-timing``
     - PASS, 52 path groups met
     - PASS, the same 52 slacks and endpoint counts
   * - ``min-area``
     - 0 of 5 rules failed, 447,139 Metal2 polygons
     - 0 of 5 rules failed, the same polygon counts on every layer

The ``min-area`` run after the change used ``--threads 2``, the thread budget
of that run. The thread count does not enter the result.

Notes
-----

The crossed chains are found by the chain trace, so the scan-shift check
stops with ``not simulated, because a chain is broken``. The trace follows the
scan input, clock and scan enable of each flop but not its reset, so a flop
held in reset passes it and only the flush can find it. That bad input
(``scan-shift-flush``) was added to the driver after the C9 run and run alone
on C9's lane netlist::

    python3 tests/own_faults.py --chip build/vtx_chip --lane build/vtx_lane --only scan-shift-flush

It ended with ``own faults: 1 of 1 checks failed on their bad input as
expected, 10 s: PASS``. The trace passed, the flush was simulated and chain 0
alone failed.

The whole driver, with this bad input, then ran on C10 (whose databases are
C9's) and ended with ``own faults: 12 of 12 checks failed on their bad input
as expected, 907 s: PASS``.

The floorplan check's layer-settings line (part of ``pad-ring`` in ``make
own-checks``) no longer reads the chip's limits. It takes Metal5 from the
specification's layer rule, reads every ``set_routing_layers`` in both levels'
flow scripts and fails where a routing script sets none. Its bad input,
``layer-settings``, is a copy of ``flow/`` whose chip routing script lets
signals reach TopMetal1, passed to the check with ``--flow``. The time in the
table comes from the whole driver's run on C10's databases, which ended with
``own faults: 13 of 13 checks failed on their bad input as expected, 791 s:
PASS``.

On the chip one delay cell adds about 0.55 ns at the slow corner, within
0.05 ns of the 0.5 ns allowance, so the chip's bad input carries two cells.
The registers' fast-corner arrivals stay within their allowance in both
bad inputs. In the SPEF copies the wire of the clock net now ends on the
first delay cell's input, and the new nets behind the delay cells carry no
parasitics.

The driver redirects only the inputs named in the table. The lane's Liberty
views (``port-skew-chip``), the lane's abstract and placed database
(``pad-ring``) and the pre-insertion synthesis (``sram-path-levels``) are
still read or made from the build and the RTL, as in ``make own-checks``.

The gate-level memory BIST (``bist-sim-gates``) joined the own checks after
this run and is not in the driver. Its second simulation is its own bad
input: one bit of ``u_bank2``'s read data is forced to 1, and the check
requires a fail for that macro alone. Run once with the expected result left
at 0, that simulation failed with ``BIST FAIL ... BIST_RESULT reads 0x0020,
expected 0x0000``.

The clock-tree check (``make own-clock-tree``, ``tests/clock_tree.py``) came
with release 1.2's clock gates. Its bad input, ``clock-tree``, is a copy of
the chip's final database in which one inferred clock gate's test input is
moved to a new tie-low cell. It ran alone on C13's databases::

    python3 tests/own_faults.py --only clock-tree

and ended with ``own faults: 1 of 1 checks failed on their bad input as
expected, 29 s: PASS``, the check printing ``FAIL clock gate _60794__copy3
(sg13g2_slgcp_1) is not test-enabled: driven by sg13g2_tielo
(fault_sce_tie)``. The whole driver, now of 14 bad inputs, then ran on C13's
databases and ended with ``own faults: 14 of 14 checks failed on their bad
input as expected, 398 s: PASS``.

The flat-timing check now reads the chip's SPEF first and each lane's after
it, so that every net crossing a lane's edge carries both levels' wire, and
it fails on a partly annotated driver. A lane SPEF without the net of one
port (``in_track_a[4]``) made it fail on C13 with 53 drivers without
parasitics. Its failing groups now name their worst endpoint, and its bad
input in the driver expects the ``frame_ready`` endpoint. The whole driver
ran on C17's databases and ended with ``own faults: 14 of 14 checks failed on
their bad input as expected, 287 s: PASS``. Its flat-timing line read
``FAIL func/slow setup clk: -4.899 ns at frame_ready, 1 failing endpoints``
(117 s), where C13 gave -4.879 ns.

The lane-views check compares, at every lane pin, the total capacitance of
the chip net between the views way and the flat way, and fails over 1 fF.
Its bad input, ``lane-views-coupling``, reads both SPEF files unchanged in
the flat way, so that the timer drops the coupling capacitors at the lanes'
boundary nodes. It ran with the folded-derate case on C19's databases::

    python3 tests/own_faults.py --only lane-views lane-views-coupling --jobs 2

and ended with ``own faults: 2 of 2 checks failed on their bad input as
expected, 43 s: PASS``. The coupling case failed in 16 s with ``FAIL
func/slow: net capacitance at 10 lane pins differs by over 0.001 pF between
the ways, worst u_core.g_lane[0].u_lane/scan_out[0] 0.1525 pF with the view,
0.1389 pF flat``.

The whole driver, now of 17 bad inputs, then ran on C21's databases (``make
own-faults``) and ended with ``own faults: 17 of 17 checks failed on their
bad input as expected, 305 s: PASS``. On release 1.3's clean-checkout
build (C28, with L19) it ended with ``own faults: 17 of 17 checks failed on
their bad input as expected, 360 s: PASS``.

ECO stage gate
--------------

The chip's ECO stage extracts every round's result and fails when the last
allowed round still leaves a negative setup or hold slack. It was run once on
C22's routed database, whose first ECO round is known to end late, in a
scratch build folder, with one round allowed and 4 threads::

    make eco-chip ECO_ROUNDS=1 THREADS=4

The round ended at -2.530 ns setup and -0.116 ns hold on the flow's
extraction, and make stopped with ``extracted slack still negative after 1
ECO rounds`` and exit status 2, leaving no ``eco`` stamp behind. To reach the
ECO stage from C22's database, the stamps of the earlier stages in that
scratch folder were renamed to the current inputs' hashes, so the run proves
the gate only and is no build.
