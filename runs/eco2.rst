Run F1: the frame end ECO on release 1.4's chip
===============================================

A pipeline reset, from ``CONTROL.pipe_reset`` or a BIST start, that fell
between the edge that loads a frame's last byte into the pad register and
the next byte edge cleared ``last_out``. ``frame_done`` then never pulsed and
``frame_ready`` stayed low, while the loaded byte still left ``tx_data`` and
``tx_valid`` fell on its normal edge. The pad registers are reset by the chip
reset alone, so in three cycles of every frame a complete frame reached the
board unsignalled. The mend (``eco/frame_ready/rtl.patch``) resets
``last_out`` and ``frame_done`` with the pad registers.

Run F1 made the mend a second functional ECO on the ECO chip of release 1.4,
with ``make gds-eco2`` from an empty build folder. The lane (L23), the base
chip (C31) and the ECO chip (E4) were built by make in the same folder from
release 1.4's stage inputs, which ``tests/base_unchanged.sh`` found equal to
``c7d4426``'s. Their figures equal L21's, C30's and E3's: the lane's
sign-off passed with 28 items, the base chip's route stage ended at
+0.090 ns and its ECO at +0.1225 and +0.0509 ns after two rounds, and the
ECO chip's round report reads +0.1154 ns setup and +0.0465 ns hold in
``shift``.

The bench
---------

``eco/frame_ready/bench.patch`` adds a sweep that follows the resets run
(``+test=resets +frameend``), because the bench holds twelve runs at most.
It measures a frame's end at the pins and the latency of a register write
from its 24th ``spi_sclk`` edge, then applies ``CONTROL.pipe_reset`` and,
separately, a BIST start at every core cycle from 15 before the frame end E
to 2 after it. Each frame that a reset meets must be partial with
``frame_ready`` low or complete with ``frame_ready`` high.

.. list-table::
   :header-rows: 1

   * - Reset lands at
     - Bytes sent
     - ``frame_ready``, release 1.4
     - ``frame_ready``, mended
   * - E-15 to E-4
     - 8,190 to 8,195
     - 0
     - 0
   * - E-3, E-2, E-1
     - 8,196
     - 0 (error)
     - 1
   * - E to E+2
     - 8,196
     - 1
     - 1

On release 1.4's sources the run ends ``BENCH FAIL 12 errors`` (each of the
six points is reported by the sweep and by the bench's frame monitor), for
example::

    BENCH FAIL 13327.636 us BIST start at E-1: the frame is complete, but frame_ready is 0 and STATUS reads 0x0004

With the mend it passes on the two-lane and the three-lane copies. The
resets run with the sweep takes 15 ms of simulated time and about 15 s in
Verilator, and every other run prints the same lines as without the patch.

The edit
--------

The patched netlist resets both registers from ``u_core.rst_core_n``. The
edit found them on the pipeline reset's tree, the chip reset's tree apart
from it, and moved each ``RESET_B`` to the nearest net of the chip reset's
tree with room for one more load::

    u_core.u_tx.last_out$_DFF_PN0_: RESET_B from net1714 to net2150
    u_core.frame_done$_DFF_PN0_: RESET_B from net1822 to net2118
    edit: 4 nets to route

.. list-table::
   :header-rows: 1

   * - Net
     - Tree
     - Loads before
     - Loads after
   * - ``net1714``, ``net1822``
     - pipeline reset
     - 8, 8
     - 7, 7
   * - ``net2150``, ``net2118``
     - chip reset
     - 2, 4
     - 3, 5

No cell was added, removed, resized or moved, and no antenna diode was
needed. The components of the final DEF are those of the ECO chip, so the
change lies in the metal and vias alone, and the frozen table keeps the base
layers as well. The first round met every target, so no repair ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO chip (E4)
     - Second ECO chip (F1)
   * - ``func`` setup, slow (ns)
     - +0.1154
     - +0.1163
   * - ``func`` hold, fast (ns)
     - +0.0503
     - +0.0511
   * - ``shift`` hold, fast (ns)
     - +0.0465
     - +0.0465
   * - Stream setup, slow and fast (ns)
     - not run (E3: +3.925, +4.407)
     - +3.924, +4.406
   * - Stream hold, slow and fast (ns)
     - not run (E3: +4.614, +5.626)
     - +4.615, +5.626

Stage times: edit 4.7 minutes, one round 1.0, final 0.6, GDS 13.3.

Sign-off
--------

``signoff run --record`` on ``signoff/vtx_chip_eco2.toml`` (8 cores, beside
the derivative's sign-off) gave SIGNOFF PASS with 31 items passed and the
record, rebuilt and faults checks not applicable. The record check was not
compared, because that run wrote the level's first rows of
``runs/signoff.csv``. The bench ran its twelve runs on the RTL, on the
synthesized netlist and on the final netlist from three random starts and
all ones (gatesim 24 of 24), and the mutants and coverage checks passed on
the patched RTL.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 165 s
   PASS  drc          3 of 3 items passed, 3876 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vtx_chip_eco2: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - F1
     - Limit or goal
   * - Setup, every mode and corner (ns)
     - +0.116
     - 0
   * - Hold, every mode and corner (ns)
     - +0.047
     - 0
   * - ``power_mw``
     - 65.04
     - 100
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0, 0
     - at most 100 added
   * - ``nets_rerouted``
     - 93
     - 500

Sign-off counts 93 nets whose wires differ from the ECO chip's, where the
edit destroyed four. The detailed router's repair of the new wires moved
some of their neighbours, which the frozen base layers allow.


``signoff run --release`` (6 cores, about 1,790 s) then gave SIGNOFF PASS
with 32 items passed, the record check comparing all 19 of its figures with
the rows just written. On the same build ``make own-checks-eco2`` failed 0
of 14 own checks (least SRAM clock lead 0.590 ns at ``u_bank1``, worst
gated-to-free pessimism 0.281 ns), ``make own-faults-eco2`` saw all 18 bad
inputs rejected (322 s), the layer-settings fault on a copy of the edit
script among them, and ``make handoff handoff-check`` wrote the second ECO
chip's views and held every worst slack to sign-off's (126 s and 74 s).
