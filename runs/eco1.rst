Run E1: the frame loss ECO on release 1.3's chip
================================================

Run E1 made release 1.4 (revision 1 of the interface) as a functional ECO
on the signed-off database of run C28, in the build folder of the clean
rebuild L19 and C28, whose base stages stayed untouched. It ran
``make gds-eco1`` from the stage inputs of commit ``6481f39``, then
``signoff run`` on ``signoff/vtx_chip_eco1.toml``, once with ``--record``
over the function, logic, timing and layout groups and once in full. The
patched RTL gains exactly two registers over release 1.3's
(``u_core.u_tx.lost_seen`` and ``u_core.u_tx.header_flags[2]``).

The edit
--------

The edit added 17 cells and removed or resized none. ``reports/edit_cells.txt``
lists them with their places.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Place (um)
     - Function
   * - ``u_core.eco1_ev_lost``
     - ``sg13g2_or3_1``
     - 2247, 1160
     - OR of the three loss events, beside the counters' loads
   * - ``eco1_tap_1``
     - ``sg13g2_buf_2``
     - 2538, 1186
     - feeds the OR from station 1's event net, whose nearest load lay
       317 um away
   * - ``u_core.u_tx.lost_seen$_DFF_PN0_``, ``u_core.u_tx.eco1_lost_next``
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_a21o_1``
     - 2626, 963 and 2631, 971
     - the sticky loss flag
   * - ``eco1_tap_2``
     - ``sg13g2_buf_2``
     - 2610, 967
     - drives the inverted frame end to the two new loads, since that net
       already had 7 of its 8
   * - ``u_core.u_tx.header_flags[2]$_DFFE_PN0P_``, ``u_core.u_tx.eco1_flag2_next``
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_mux2_1``
     - 2638, 967 and 2622, 960
     - header flag 2, loaded at the frame end
   * - ``u_core.u_tx.eco1_byte3_high``, ``_middle``, ``_low``, ``_count``,
       ``_flag``; ``eco1_tx_data2_next``
     - three ``sg13g2_nor4_1``, ``sg13g2_and4_1``, ``sg13g2_and3_1``,
       ``sg13g2_a21o_1``
     - 2719 to 2746, 895 to 907
     - byte count 3 with the flag, ORed into ``tx_data[2]``'s pad register
   * - ``u_core.u_regs.eco1_revision_high``, ``_read``, ``_low``,
       ``eco1_read_data0_next``
     - ``sg13g2_nor4_1``, ``sg13g2_and4_1``, ``sg13g2_nor2_1``,
       ``sg13g2_a21o_1``
     - 2505 to 2526, 1103 to 1111
     - a read of 0x06 sets read data bit 0

The new cells took the place of 36 fillers, and 20 fillers went into the
sites left beside them. The new registers joined ``clknet_leaf_192_clk_in_regs``
(header flag 0's leaf, 6 loads before), the pipeline reset net ``net1719``
and the scan enable net ``net5624``, and the scan chain runs
``u_core.u_tx.shed_seen`` to ``lost_seen`` to ``header_flags[2]`` to
``u_core.ev_outside[1]``. No new net came near the 600 um repeater step, so
the edit placed no repeater. Sign-off counted 17 cells added, none removed,
resized or moved, and 181 nets rerouted (goals: at most 100 and 500). Of
those, 51 are the nets on the new cells, which the edit routed again (the
table below and ``reports/new_nets.txt``), and the other 130 are neighbours
whose wires the detailed router moved on the way.

The first round's extraction met every target, so the stage ended after one
round:

.. list-table:: ``reports/round_1.txt``
   :header-rows: 1

   * - Mode
     - Setup (ns)
     - Hold (ns)
     - Slew, capacitance, fanout misses
   * - ``func``
     - +0.1154
     - +0.0503
     - 0, 0, 0
   * - ``shift``
     - +4.7702
     - +0.0465
     - 0, 0, 0

New and changed nets
--------------------

``make report-eco1`` gives every net on a new cell, with its extracted load
at the slow corner and the worst ``func`` slack through its driver (setup at
the slow corner, hold at the fast one). The nets with new wire only:

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Capacitance (fF)
     - Setup (ns)
     - Hold (ns)
   * - ``u_core.ev_lost``
     - 1
     - 93.4
     - +5.424
     - +0.573
   * - ``eco1_tap_net_1``
     - 1
     - 59.5
     - +5.424
     - +0.778
   * - ``eco1_tap_net_2``
     - 2
     - 14.8
     - +3.537
     - +0.611
   * - ``u_core.u_tx.lost_seen``
     - 3
     - 14.0
     - +6.955
     - +0.193
   * - ``u_core.u_tx.lost_next``
     - 1
     - 4.3
     - +3.593
     - +0.267
   * - ``u_core.u_tx.header_flags[2]``
     - 3
     - 41.7
     - +6.710
     - +0.237
   * - ``u_core.u_tx.flag2_next``
     - 1
     - 7.4
     - +3.537
     - +0.269
   * - ``u_core.u_tx.byte3_high``, ``_middle``, ``_low``
     - 1 each
     - 3.7, 4.8, 4.9
     - +6.144, +5.675, +6.094
     - +0.412, +0.435, +0.423
   * - ``u_core.u_tx.byte3_count``, ``byte3_flag``
     - 1 each
     - 7.4, 4.2
     - +5.675, +5.675
     - +0.412, +0.279
   * - ``tx_data2_next``
     - 1
     - 3.4
     - +2.511
     - +0.279
   * - ``u_core.u_regs.revision_high``, ``_read``, ``_low``
     - 1 each
     - 6.2, 8.2, 5.7
     - +6.208, +6.208, +6.641
     - +0.356, +0.283, +0.291
   * - ``u_core.u_regs.read_data0_next``
     - 1
     - 3.5
     - +2.331
     - +0.283

The largest new net is the loss OR's output, 93 fF over about 570 um from
the OR to the flag, far below the 600 fF that the plan feared at 2 to
3.3 mm. The loss events already run to the counters beside the register
block, so the OR sits there and only its one output crosses to the stream's
header flags. The widest changed nets are the
inverted frame end (``_12401_``, 253 fF, 8 loads) and ``tx_valid``'s next
value (``net1176``, 196 fF). The byte count's bit 6 carried 240 fF before
the ECO as well.

Timing before and after
-----------------------

Sign-off's worst slack of each mode and corner, C28 against E1:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup C28 (ns)
     - Setup E1 (ns)
     - Hold C28 (ns)
     - Hold E1 (ns)
   * - ``func``, slow
     - +0.122518
     - +0.115419
     - +0.168016
     - +0.167885
   * - ``func``, fast
     - +2.693710
     - +2.693682
     - +0.050878
     - +0.050266
   * - ``shift``, slow
     - +4.705683
     - +4.770207
     - +0.131736
     - +0.131597
   * - ``shift``, fast
     - +9.070788
     - +9.070525
     - +0.046538
     - +0.046496
   * - ``bist``, slow
     - +0.122518
     - +0.115419
     - +0.168016
     - +0.167885

The worst ``func`` path is C28's, from ``u_core.g_hist[3].u_hist.port_busy``
to the enable of the clock gate ``_60603__copy1``, and none of its nets was
rerouted. It lost 7 ps: its launch clock arrives 3 ps later at the leaf
``clkbuf_leaf_96_clk_in_regs``, its data 3 ps slower, and the capture clock
2 ps earlier, each a few femtofarads of coupling or load from the rerouted
nets and the two new sinks of the register tree. The cause was not traced
further. Power on the workload is 65.04 mW
(C28: 65.03), cell area 901,457 um2 (901,151), wire 3,090,456 um
(3,087,176), and the static drop 0.478% as before. The stream outputs
(``make stream-eco1``) have setup +3.925 ns and hold +4.614 ns at the slow
corner, +4.407 and +5.626 ns at the fast one (C28: +3.926, +4.621, +4.406,
+5.628).

Sign-off
--------

The full run, with the final bench, gave SIGNOFF PASS, 32 passed, in
78 minutes (DRC with the kit's extra rules 4,688 s)::

    PASS  frozen       7 of 7 items passed
    PASS  drc          3 of 3 items passed, 4688 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vtx_chip_eco1: 32 passed; not applicable: rebuilt, faults

The goals are the chip's (throughput 7.5003 M tracks/s, die area, no signal
wire on TopMetal1 and TopMetal2, 65.04 mW against 100) and the ECO's own
(17 cells added against 100, 181 nets rerouted against 500). The frozen
check finds no change to ports, pins, pin order, outline or placement, and
only the two listed sinks on the clock tree. ``make handoff handoff-check``
wrote the ECO chip's views and read every worst slack back within 4 fs of
this run's, and the lane's within 1 fs.

``signoff run --release`` then gave SIGNOFF PASS, 32 passed, in 1,667 s
at ``-j 6`` (in release mode the command leaves out the kit's extra DRC
rules at this size).

The own checks passed on the ECO chip (``make own-checks-eco1``, 0 of 14
failed). Flat timing of both levels equals this run's worst slack within
4 fs in every mode and corner. The lane views lie between -0.0081 and
+0.0091 ns of flat timing at all 5,832 pin checks, as on C28. The least SRAM
clock lead is 0.590 ns (``u_bank1``), the four chains hold 2,824, 2,829,
2,828 and 2,827 flops (the two new registers in chain 1) and flush at gate
level, and BIST from SPI and the four-state run pass on the layout netlist.
``make own-faults-eco1`` rejected 18 of 18 bad inputs, among them the
hand-off check on a copy of this run's report with the ``func`` slow setup
slack 2 ps better.

Configuration
-------------

``signoff/vtx_chip_eco1.toml`` is the chip's configuration with the patched
copy's files and bench, the ECO's limits file (equal to the chip's), a
``[frozen]`` table and two goals::

    -include = "signoff/vtx_chip.limits.toml"
    -design = "design.json"
    +include = "signoff/vtx_chip_eco1.limits.toml"
    +design = "build/eco1/design.json"
    -synth = "build/vtx_chip/synth.v"
    -odb = "build/vtx_chip/final.odb"
    -gds = "build/vtx_chip/final.gds"
    +synth = "build/vtx_chip_eco1/synth.v"
    +odb = "build/vtx_chip_eco1/final.odb"
    +gds = "build/vtx_chip_eco1/final.gds"
    +[frozen]
    +start = "build/vtx_chip/final.odb"
    +keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
    +except = ["u_core.u_tx.lost_seen$_DFF_PN0_", "u_core.u_tx.header_flags[2]$_DFFE_PN0P_"]
    +[[goal]] cells_added, max 100
    +[[goal]] nets_rerouted, max 500

The frozen check first failed on ``clock_tree`` alone, naming the two new
registers as added sinks. Placement counts no filler, so the fillers that
the edit took out need no entry.

Tests
-----

The patched bench passes every run on the patched RTL (``frameloss`` took
2.9 s of the twelve runs' 16.9 s). On release 1.3's RTL three runs fail on
the new checks, and on release 1.3's synthesized and layout netlists the same
three fail from all four starts (``--only gatesim``, 459 s)::

    run/test=overload  BENCH FAIL 493.590 us frame 2 of the epoch does not flag the clusters lost in it
    run/test=spi       BENCH FAIL 47.081 us after the first frames: register 0x06 reads 0x0000, expected 0x0001
    run/test=frameloss REVISION: register 0x06 reads 0x0000, expected 0x0001

Sign-off's mutants on the patched RTL: 28 of 30 and 18 of 20, the four
survivors of release 1.3 (answered by ``make bank-proof``); a second draw
(``--seed 2``) gave 27 of 30 and 18 of 20. Neither draw put a mutant in the
changed lines. Coverage is 99.02% of lines and 98.41% of branches, with no
line of ``vtx_tx`` or ``vtx_regs`` uncovered.

Sixteen hand mutants of the RTL patch's lines were then run through the
patched bench in Verilator, one build each, every run from the repository
root with the sign-off bench's build options:

.. list-table::
   :header-rows: 1

   * - Line
     - Change
     - Caught by
   * - ``vtx_core.sv`` 512
     - ``ev_fifo_drop`` left out of the OR
     - ``frameloss``, ``overload``
   * - ``vtx_core.sv`` 512
     - station 0's ``ev_queue_drop[0]`` left out
     - survived; ``frameloss`` after the bench fix below
   * - ``vtx_core.sv`` 512
     - station 1's ``ev_queue_drop[1]`` left out
     - ``frameloss``
   * - ``vtx_core.sv`` 522
     - ``flag_lost`` fed from ``ev_shed``
     - ``frameloss``, ``workload``, ``hotbank``, ``overload``, ``saturation``
   * - ``vtx_tx.sv`` 108
     - ``lost_seen`` not reset
     - ``frameloss`` (losses before ``pipe_reset`` carried over)
   * - ``vtx_tx.sv`` 109
     - header flags reset to 4
     - survived: the value never reaches a pin
   * - ``vtx_tx.sv`` 111
     - flags 1 and 2 swapped, or flag 2 not loaded
     - ``frameloss``, ``overload`` (and ``saturation`` for the swap)
   * - ``vtx_tx.sv`` 114
     - ``lost_seen`` not cleared at the frame end, or a loss in that cycle
       dropped
     - ``frameloss`` (the second by the frame-end sweep: a loss 25 cycles
       before the readout flagged in neither frame)
   * - ``vtx_tx.sv`` 118
     - not sticky, or ``flag_lost`` ignored
     - ``frameloss``, ``overload``
   * - ``vtx_tx.sv`` 198
     - flag 2 on byte bit 3
     - ``frameloss``, ``overload``
   * - ``vtx_regs.sv`` 67, 85, 222
     - ``REVISION`` at 0x07, ``REVISION`` = 0x0003, or its read line left
       out
     - ``frameloss``, ``spi``

The survivor that drops station 0's event showed a gap in the bench: each
station 0 burst of the frameloss case was followed by a BIST run or
``pipe_reset`` before any header went out, and the burst labelled as
station 0's went to station 1's planes. The test patch now sends that burst
to station 0's u and v planes (commit ``9e63067``), only
``frameloss_link.hex`` changes, and the mutant fails::

    BENCH FAIL 789.644 us station 0 losses: frame 1 has bit 2 of its flags at 0, expected 1

With the fixed bench, sign-off's mutants are again 28 of 30 and 18 of 20,
and coverage 99.02% and 98.41%. The mutant that drops station 1's event
fails the same way.

Tries that decided something
----------------------------

* The first edit named each new net after its cell, and Yosys refused the
  written netlist in the frozen check (``Cannot add cell
  \eco1_tx_data2_next because a signal with the same name was already
  created``). New nets now take the RTL's name or drop the cell's prefix.
* The first edit put the byte edge (``tx_clk_out``'s net) into the
  ``tx_data[2]`` term. That net also enables the pad registers' clock gate,
  and rerouting it moved the forwarded ``tx_clk``: every stream output
  shifted by about 0.2 ns (setup +4.125, hold +4.402 ns at the slow corner)
  and the net needed an antenna diode. The pad register loads only through
  that gate, so the edit now checks that the gate's enable is the byte edge
  and leaves the edge out of the term. The equivalence check passed on both
  versions.
* Timing reports through the new nets in the editing session crashed
  OpenSTA (signal 11 in ``Genclks::copyGenClkSrcPaths``), as did
  ``sta::max_fanout_violation_count``. The edit reports estimated loads
  only, and the rounds count violators from ``report_check_types``.
* A round that read ``shift.sdc`` over the functional constraints read
  -10.67 ns of setup in ``shift``, since constraints add up within a
  session. Each mode is now checked in a session of its own.

Clean rebuild (run E3)
----------------------

Run E3 rebuilt the ECO chip in release 1.4's clean-checkout
``make -j2 signoff`` of ``c7d4426`` (runs L21, C30 and E3,
``runs/clean_rebuild.rst``). Its synthesized netlist, placed, edit, ECO and
final databases, final DEF and netlist, cell list and round report are byte
for byte E1's, and so is the routed picture drawn from its final DEF. Every
figure of its sign-off report equals E1's apart from the bench's simulation
time: SIGNOFF PASS, 32 passed (DRC 5,383 s beside the base chip's
sign-off), and its release run passed (32 passed, 1,638 s). The own checks,
the hand-off and its check, the stream report and ``make own-faults-eco1``
passed on E3 with E1's figures.
