Power
=====

Power is judged on the sustained ``workload`` run of the chip testbench
(2,500 tracks and 20,000 pairs in 680 us) at the typical corner, with
parasitics extracted from the final layout. Each lane is judged in its own
run and counted twice at the top. The tables are written by
``tests/power_table.py`` from the sign-off outputs of both levels::

    python3 tests/power_table.py --run C11 --out runs/power_c11.rst

It sorts every instance of ``power/instances.tsv`` by kind and by unit,
traces the clock network from each register and macro clock pin to its
source, lists the registers that synthesis gave a load enable, and splits the
SRAM macros' internal power into edges with the port idle and edges with an
access, from the macros' typical Liberty and the workload's pin activity. It
fails on a missing file, an unparsed line, an instance that it cannot
classify, and sums that differ from the report by more than 0.1%.

Release 1.1
-----------

Run C11 (with lane run L9) drew 111.87 mW. The generated tables are in
``runs/power_c11.rst``.

.. list-table:: Where the power of release 1.1 goes (C11, typical corner)
   :header-rows: 1

   * - Kind
     - Cells
     - mW
     - Share
   * - Registers, top
     - 8,370
     - 38.51
     - 34.4%
   * - Clock tree cells, top
     - 1,584
     - 24.53
     - 21.9%
   * - Lanes (2 x 16.365)
     - 2
     - 32.73
     - 29.3%
   * - Pads
     - 53
     - 7.73
     - 6.9%
   * - SRAM macros
     - 7
     - 5.88
     - 5.3%
   * - Combinational logic, top
     - 43,479
     - 2.47
     - 2.2%

The registers' power is almost all internal power of the clock pin: 4.6 uW
for each of the top's registers whether it loads or not, against 0.39 mW of
switching power for all 8,370 together. The core clock's tree is 1,471
``sg13g2_buf_8``, and 7,603 of the 7,806 core registers sit fourteen cells
below the pad (``tests/clock_tree.py`` on C11's final database). A ``buf_8`` draws 0.077 pJ a
cycle internally at the typical corner, a ``buf_4`` 0.038 pJ and a register's
clock pin 0.022 pJ, so each leaf buffer costs about as much as three of the
registers that it drives. Inside each lane the split is the same: registers
8.58 mW, clock tree 4.24 mW, logic 3.55 mW.

Synthesis gave 6,659 of the top's 8,370 registers and 989 of the lane's
1,468 a load enable, each built as a feedback multiplexer ahead of the flop.
They draw 30.65 mW at the top and 5.21 mW in each lane. Only the five SRAM
read-register gates written in the RTL stop a clock, behind which sit 192
registers. The enables are folded by logic mapping into the gates ahead of
each flop, so C11 has no single net that carries an enable and no slack of
one to report.

The SRAM macros' Liberty charges nothing for a clock edge while every enable
of the port is low. Edges on which a read or write enable is high without a
memory enable cost 0.3 to 1.9 pJ. On the workload that is 0.22 mW for all
seven macros (0.19 mW counting enables that share a net once), almost all of
it because the banks and the track buffer hold ``A_REN`` high between
accesses. Gating the SRAM clocks would save at most that, so the SRAM clocks
stay on the free clock.

Release 1.2
-----------

Run C13 (with lane run L11) draws 64.64 mW on the same workload, 42% less
than release 1.1, and run C17 (with lane run L13), the build whose figures
are recorded for release 1.2, draws 64.77 mW. The generated tables are in
``runs/power_c13.rst`` and ``runs/power_c17.rst``. The lane is judged in its
own run at 11.90 mW against 16.36 mW. The clean-checkout runs C18 and L14 of release
1.2 wrote per-instance power tables (``power/instances.tsv``) equal to C17's
and L13's byte for byte, so the C17 tables are release 1.2's.

.. list-table:: Power by kind, release 1.1 against 1.2 (typical corner, mW)
   :header-rows: 1

   * - Kind
     - C11
     - C13
     - C17
   * - Registers, top
     - 38.51
     - 11.61
     - 11.58
   * - Clock tree cells, top
     - 24.53
     - 11.60
     - 11.62
   * - Clock gates, top
     - 0.01
     - 2.37
     - 2.37
   * - Lanes (two)
     - 32.73
     - 23.80
     - 23.80
   * - Pads
     - 7.73
     - 7.74
     - 7.74
   * - SRAM macros
     - 5.88
     - 5.88
     - 5.88
   * - Combinational logic, top
     - 2.47
     - 1.65
     - 1.79
   * - Total
     - 111.87
     - 64.64
     - 64.77

Three changes make the difference, each read from the table above before it
was made.

* Clock gates inferred at synthesis stop the clock of every group of at least
  four registers that share a load enable. At the top, 381 gates take 6,404
  registers, and the lane's 24 gates take 982. The registers' enables are
  high in 0.3% of the workload in the histogram banks, 8.7% in the stations,
  3.9% in the track former and 2.4% in the pair scheduler
  (``runs/power_c13.rst``, clock gates by unit), so their clock pins are
  mostly still.
* Each gate is split into copies of at most eight registers, and each copy
  drives its registers through one ``sg13g2_buf_4``. The gated branch of the
  tree stops with its gate, and the tree no longer carries an H-tree of
  ``buf_8`` below every gate.
* Every leaf buffer of the tree is an ``sg13g2_buf_4`` instead of an
  ``sg13g2_buf_8``, at half the internal power.

The gates themselves cost 2.37 mW at the top, most of it in their clock pins,
which toggle every cycle. The SRAM macros and pads are unchanged. The enable
setup slack at the gates is at least +0.623 ns at the slow corner in C13
(``tests/clock_tree.py``), so no enable had to be registered a cycle earlier.

Release 1.3
-----------

Run C28 (with lane run L19), release 1.3's clean-checkout build, draws
65.03 mW, 0.25 mW more than C17. The generated tables are in
``runs/power_c28.rst``. The differences by kind, in mW, read from the two
generated tables:

.. list-table:: Power by kind, release 1.2 against 1.3 (typical corner, mW)
   :header-rows: 1

   * - Kind
     - C17
     - C28
   * - Registers, top
     - 11.58
     - 11.64
   * - Clock tree cells, top
     - 11.62
     - 11.83
   * - Clock gates, top
     - 2.37
     - 2.37
   * - Lanes (two)
     - 23.80
     - 24.11
   * - Pads
     - 7.74
     - 7.73
   * - SRAM macros
     - 5.88
     - 5.88
   * - Combinational logic, top
     - 1.79
     - 1.47
   * - Total
     - 64.77
     - 65.03

The lane's own run gives 12.05 mW against 11.90 mW, 0.11 mW of it in its
clock tree cells (380 against 373, the entry buffer at ``clk`` among them).
At the top the clock tree cells take 0.21 mW more (2,037 against 2,030
cells, among them a ``buf_8`` of its own at each SRAM clock net), and the other combinational logic 0.31 mW less (29,788 against
30,544 cells, with fewer hold buffers).
