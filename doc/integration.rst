Integration notes
=================

Inquill-VTX is the vertex processor of a proton-therapy range telescope, one
chip per tracker telescope on the existing silicon-strip readout hybrid. It
takes clusters over a 12-bit double-data-rate link, forms space points and
tracks, finds the closest approach of track pairs in two geometry lanes and
streams a 4,096-bin vertex histogram out once a frame. The core runs at
120 MHz in IHP SG13G2 with seven SRAM macros and two instances of the
separately hardened lane ``vtx_lane``. The die is 4,020 x 2,045 um with a
3,300 x 1,319.22 um core, inside a ring of 53 wire-bond pads whose bottom edge
keeps the bond-finger order of the previous part.

The figures below come from the sign-off run C18 of the routed, sealed and
filled chip (release 1.2, rebuilt from a clean checkout) and from run L14 of
the lane. Their databases are those of the earlier runs C17 and L13. Setup is
met with +0.071 ns at the slow corner (``func`` and ``bist``) and hold with
+0.050 ns at the fast corner (every mode); release 1.1 (runs C11 and L9) met
them with +0.181 ns and +0.045 ns. Both levels are signed off (see
Sign-off). What the pads and registers do
is specified in the interface document, the plan in the specification, and
the stages of the build in the implementation flow document.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``, the
chip's at the top and the lane's in ``build/handoff/vtx_lane``, from the final
databases and GDS of both levels (``build/vtx_chip`` and ``build/vtx_lane``).

.. list-table::
   :header-rows: 1

   * - View
     - Chip file
     - Content
   * - GDS
     - ``vtx_chip.gds``
     - The sealed and filled layout, with the kit's bond pads and seal ring and
       the lanes' own layout.
   * - LEF
     - ``vtx_chip.lef``
     - An abstract with the outline, the pad pins on TopMetal2 and the
       occupied layers blocked.
   * - Liberty
     - ``vtx_chip_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - A timing model of ``func`` on the extracted wires, one per corner,
       each written in a session that holds only its own corner.
   * - netlist
     - ``vtx_chip.v``
     - The routed netlist without supply pins and without the cells that have
       no signal pin (fill, bond pads, supply pads), for simulation and
       timing.
   * - netlist with supplies
     - ``vtx_chip.pg.v``
     - The same netlist with supply pins and the supply pads, for LVS and
       power-aware simulation.
   * - SPEF
     - ``vtx_chip_slow.spef``, ``vtx_chip_fast.spef``
     - Parasitics extracted with the kit's rules, the capacitance scaled by
       1.12 (slow) and 0.88 (fast) as sign-off scales it.
   * - SDC
     - ``vtx_chip_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - One file per mode, flattened and resolved as sign-off reads it, every
       exception preceded by its written reason.

The lane's views stand beside them under the same names (``vtx_lane.gds``,
``vtx_lane.lef`` and so on), because the chip's netlist instantiates
``vtx_lane`` as a block. The lane's port delays refer to the register nearest
the mean clock arrival, and sign-off picks that register at each corner in a
session of its own. The lane's SDC is therefore written once per mode and
corner (``vtx_lane_func_slow.sdc``, ``_func_fast.sdc``, ``_shift_slow.sdc``,
``_shift_fast.sdc``), each resolved with that corner alone loaded, and must be
read with the SPEF and Liberty of the same corner.

``tests/handoff_check.py`` reads every view back: OpenROAD reads the LEF
abstracts, OpenSTA reads each Liberty view and times each level's netlist,
SPEF and SDC in every mode at the slow and the fast corner. Each worst setup
and hold slack is compared with the one that sign-off states for the same
level, mode and corner (``build/signoff/LEVEL/report.json``), and a difference
over 1 ps fails. A missing view or sign-off figure, a tool error, an
unconstrained endpoint or a missing parasitic fails it as well.

The lane's Liberty views are written with the clock slew that the chip gives
the lane's clock pin (0.040 ns slow, 0.018 ns fast), and their setup and hold
arcs carry the lane's OCV, as tables over the slew at the input. The
clock-to-output arcs carry no derate, so a design that reads them must apply
its own 5% to the lane's arcs, as the chip's constraints do. Every signal pin
of the lane meets one buffer beside the pin, the outputs' being
``sg13g2_buf_4``, so the pin capacitance in the views is that buffer's and the
chip's wire is driven by it. Against flat timing of both netlists the views
read between 0.008 ns less and 0.009 ns more slack at every lane pin (run C28,
release 1.3, ``make own-lane-views``), within the project's bound of -0.150
to +0.020 ns.
Release 1.2's views read up to 0.35 ns more hold. Flat timing in OpenSTA must
read the boundary nets' coupling capacitors grounded, since the timer drops
those whose node is a hierarchical pin (``make own-flat-timing`` reads such
copies of both SPEF files).

Pads
----

The pads are the kit's 3.3 V I/O cells, ``sg13g2_IOPadIn`` for inputs and
``sg13g2_IOPadOut16mA`` for outputs, each behind a 70 x 70 um bond pad. Every
output is timed into 10 pF. The six core supply pairs (``VDD``, ``VSS``) stand
two on each of the left, top and right edges and feed the core ring on
TopMetal1 and TopMetal2. The bottom edge carries no core supply pad, as the
inherited order requires, and holds two of the four I/O supply pairs
(``IOVDD``, ``IOVSS``). The other two are on the top edge. In test mode the
scan chains enter on ``rx_data[3:0]`` and leave on ``tx_data[3:0]``. The pad
table document derives the edge pitches, and its bottom pitch of 120 um is the
one to which the hybrid's bond fingers are matched.

.. include:: pad_table.inc

``python3 tests/pad_table.py build/vtx_chip/final.def`` writes the table
above and the centres of the pad table document. It exits with status 1 and
names each fault, writing nothing, when a pad is missing or the bottom edge
leaves the inherited order, for example
``bottom edge differs from the previous part's bond-finger order (28 pads, 28
inherited) at position 5: rx_data[1] where rx_data[0] belongs``. With
``--check`` it only checks.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Frequency
     - Source
   * - ``clk``
     - input, top edge
     - 120 MHz in ``func`` and ``bist``, 25 MHz in ``shift``
     - the board, or the tester in ``shift``
   * - ``rx_clk``
     - input, bottom edge
     - 50 MHz
     - forwarded by the link's transmitter with ``rx_data`` and ``rx_valid``,
       which are sampled on both edges
   * - ``spi_sclk``
     - input, left edge
     - 10 MHz at most, low between frames
     - the SPI master
   * - ``tx_clk``
     - output, bottom edge
     - 60 MHz
     - generated in the chip as ``clk`` / 2 by a divider register and
       forwarded with ``tx_data`` and ``tx_valid``

``clk``, ``rx_clk`` and ``spi_sclk`` are asynchronous to each other. The
stream outputs change only on the ``clk`` edge on which ``tx_clk`` falls, so
the board receives each byte with a full core period of setup and of hold
around the rising edge of ``tx_clk``. ``tx_clk`` runs from just after
``rst_n`` rises, through the soft resets and BIST. ``STATUS.ready`` needs
``rx_clk`` running, because it reports that the receiver, on ``rx_clk``, has
left reset. In test mode the ``rx_clk`` and ``spi_sclk`` registers are put on
``clk``.

Reset sequence
--------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n`` low
     - every register, then the histogram
     - 100 ns, with ``clk`` running or not
   * - ``CONTROL.link_reset``
     - link receiver and both sides of its clock crossing
     - one core cycle
   * - ``CONTROL.pipe_reset``
     - everything from the link receiver to the output stream, the frame
       number and the counters, then the histogram
     - one core cycle
   * - BIST run
     - as ``CONTROL.pipe_reset``
     - the run, about 10,800 core cycles

A reset takes hold without a clock. After power-up, ``rst_n`` is held low for
at least 100 ns and released with ``clk`` running. The core leaves reset on
the second ``clk`` edge, the histogram banks are then cleared in about 520
core cycles, and the link leaves reset once ``rx_clk`` has given two rising
edges. The first SPI frame may start 2 us after ``rst_n`` rises, and no frame
may be in progress while ``rst_n`` rises. ``STATUS.ready`` rises within 10 us
(4.36 us in simulation), and clusters sent after it reads 1 are taken. The
soft resets are set and cleared by two writes to ``CONTROL``, so they last at
least one SPI frame. Configuration registers, ``frame_ready`` and
``BIST_RESULT`` keep their values through them.

SPI programming
---------------

The port is an SPI slave in mode 0 with 16-bit registers. A write frame is a
command byte (bit 7 low, then the 7-bit address) and 16 data bits, 24 clocks
in all. A read frame is a command byte with bit 7 high, 8 turnaround clocks
and 16 clocks of data on ``spi_miso``, 32 clocks in all. ``spi_cs_n`` stays
high for at least 200 ns between frames. A normal session is:

#. Wait 2 us after ``rst_n`` rises and read ``ID`` (0x00), which returns
   0x5658.
#. Write ``CONTROL`` (0x01) with 0x0002 to hold the pipeline, write the
   configuration registers (0x10 to 0x1D) and ``FRAME_LEN`` (0x04), and read
   them back.
#. Write ``CONTROL`` with 0x0000 and read ``STATUS`` (0x02) until bit 0
   (``ready``) is 1. The link may then send clusters.
#. At each rise of the ``frame_ready`` pad (``STATUS`` bit 1), read the
   counters (0x20 to 0x2F) as needed and write ``FRAME_CLEAR`` (0x03) with
   0x0001, or with 0x0003 to clear the counters as well.
#. To test the memories, write ``BIST_CTRL`` (0x08) with 0x0001, read
   ``STATUS`` until bit 3 (``bist_done``) is 1, and read ``BIST_RESULT``
   (0x09), which is 0 when all seven macros pass. The link resumes when
   ``STATUS.ready`` is 1 again.

Configuration written while clusters flow applies to data that reach a unit
after the write, which is why step 2 holds the pipeline. The interface
document gives every register, counter and the outcome where requests meet.

Modes and constraints
---------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Constraints
   * - ``func``
     - 0
     - 0
     - ``clk`` 8.333 ns, ``rx_clk`` 20 ns, ``spi_sclk`` 100 ns, ``tx_clk``
       generated
     - ``constraints/func.sdc``
   * - ``shift``
     - 1
     - free
     - ``clk`` 40 ns only
     - ``constraints/shift.sdc``
   * - ``bist``
     - 0
     - 0
     - as ``func``
     - ``constraints/bist.sdc``, which reads ``func.sdc``

Every pad is timed at its pin against the ideal edge of its clock, with
0.25 ns setup and 0.05 ns hold uncertainty and 5% derates. The port budgets
are the specification's: ``rx_data`` and ``rx_valid`` 3.0 to 7.0 ns on both
edges of ``rx_clk``, ``tx_data`` and ``tx_valid`` -1.5 to 3.5 ns against
``tx_clk`` at its pin, ``spi_mosi`` and ``spi_cs_n`` 15 to 85 ns against the
rising ``spi_sclk``, ``spi_miso`` 0 to 20 ns against the next rising edge and
``frame_ready`` 0 to 4.0 ns against ``clk``. Every input is driven by
``sg13g2_buf_4`` and every output drives 10 pF. ``bist`` uses the functional
constraints unchanged, because the macros' BIST enables are held by the
controller's registers and no pad sets them.

.. list-table:: Exceptions in the constraints
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``test_mode`` 0 and ``scan_en`` 0 by case analysis
     - func, bist
     - The test clock muxes select the pad clocks, and only the functional
       flop inputs are live.
   * - ``test_mode`` 1, ``scan_en`` free
     - shift
     - Every register runs on ``clk`` and the reset synchronizers are
       bypassed. Scan and capture paths are both timed between the former
       clock domains.
   * - inputs 5 to 10 ns and outputs strobed 5 ns before the next edge, all
       against ``clk``
     - shift
     - The tester drives every pin after the rising edge. The strobe is late
       because ``spi_miso`` leaves a falling-edge register.
   * - hold multicycle 1 from ``clk`` to ``tx_data``, ``tx_valid``
     - func, bist
     - The stream registers load only on the ``clk`` edge on which ``tx_clk``
       falls, which the testbench asserts, so hold is checked against the
       ``tx_clk`` rise one ``clk`` period earlier.
   * - setup multicycle 2, hold 1 from the fall of ``spi_cs_n`` to
       ``spi_sclk``
     - func, bist
     - ``spi_cs_n`` releases the shift logic at least 15 ns before the first
       rising edge, so the falling-edge ``spi_miso`` register sees the release
       one period later. The testbench asserts that no falling edge comes
       between.
   * - setup multicycle 2, hold 1 to ``frame_ready``
     - func, bist
     - A level that software polls and clears, given two core cycles by the
       board.
   * - maximum delay 8.333 ns and no hold from ``rst_n``
     - func, bist
     - Asserted asynchronously and released through the reset synchronizers.
   * - maximum delay 8.333 ns and no hold between ``clk`` and ``rx_clk``
     - func, bist
     - The Gray pointers and the link reset cross through ``vtx_sync``.
   * - maximum delay 8.333 ns and no hold between ``clk`` and ``spi_sclk``
     - func, bist
     - The SPI holding register, its acknowledge, the read value and the core
       reset cross through ``vtx_sync`` or are static while sampled.

The sign-off configuration (``signoff/vtx_chip.toml``) adds the following
entries, each with its reason:

.. list-table::
   :header-rows: 1

   * - Entry
     - Covers
     - Reason
   * - ``[[timing.port]]`` ``*`` in ``shift``
     - inputs 5 to 10 ns, outputs 0 to 5 ns
     - the tester's timing at 25 MHz, as in ``shift.sdc``
   * - ``[[timing.macro_pin]]``
     - the ``pad`` pins of the twelve output pads
     - The board's 10 pF is inside the pads' delay tables but above their
       own Liberty limits (2.1 pF, 1.2 ns).
   * - ``[[inserted]]``
     - scan logic, compared for equivalence with ``scan_en``, ``test_mode``
       and the lanes' ``scan_in`` at 0
     - The chains are stitched by location after global placement, so the
       synthesized netlist lacks them. They run through the lanes' scan
       inputs, which read nothing while ``scan_en`` is low, and leave through
       the ``tx_data`` test muxes.
   * - ``[[crossing]]`` synchroniser
     - the link FIFO's Gray pointers, the SPI request and acknowledge toggles
     - each through a two-stage ``vtx_sync``
   * - ``[[crossing]]`` reset
     - ``rst_n`` into the core synchronizer, the link reset into ``rx_clk``
       and back
     - asserted asynchronously, released through a synchronizer of the
       receiving domain
   * - ``[[crossing]]`` qualified
     - the SPI holding register, the link FIFO's words
     - loaded only while no request is pending, and read only behind the
       synchronized pointer
   * - ``[[crossing]]`` other
     - the read value into ``spi_miso``
     - registered about 40 ns after the 8th rising edge and sampled about
       800 ns later
   * - ``[[crossing]]`` other
     - the core reset into the SPI registers
     - released while ``spi_sclk`` is stopped, since the first frame starts
       2 us after ``rst_n``
   * - ``[[crossing]]`` other, ``shift``
     - ``rst_n``
     - Test mode bypasses the reset synchronizers, and the tester holds
       ``rst_n`` high through shift and capture.
   * - ``[[retimed]]``
     - two track former registers
     - Synthesis merges them with registers that load the same values.

Lane constraints
~~~~~~~~~~~~~~~~

The lane's inputs and outputs are registered on both sides of its boundary,
so each boundary path is one register-to-register path of one core period,
8.333 ns less 0.25 ns of setup uncertainty. It is split so that the lane and
the top each keep margin (``constraints/vtx_lane.sdc``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay outside the lane
     - Left inside the lane
   * - inputs, max
     - 4.5 ns
     - 3.58 ns from pin to register
   * - inputs, min
     - 0.2 ns
     -
   * - ``scan_en``, max
     - 2.0 ns
     - 6.08 ns for its fanout to every flop
   * - outputs, max
     - 4.5 ns
     - 3.58 ns from register to pin
   * - outputs, min
     - 0.0 ns
     -

On the top's side, 4.5 ns covers the clock-to-output of the scheduler's
register (about 0.45 ns at the slow corner), up to 800 um of buffered route
from the free column or to the crossbar (about 1.2 ns) and up to 0.3 ns of
skew between the two clock trees, with about 2.5 ns to spare. The minimum
input delay of 0.2 ns is the fastest clock-to-output of a top register at the
fast corner less the skew, and the minimum output delay of 0 ns leaves the
crossbar register's hold to the lane's own clock-to-output. The delays count
from the mean clock arrival at the lane's registers. Inputs are driven by
``sg13g2_buf_4`` and outputs drive 50 fF, about 250 um of Metal3 or Metal4
and a gate. In ``shift`` the same file gives ``clk`` a 40 ns period.

Power and IR drop
-----------------

Power and IR drop of run C17 (lane run L13), the full build of release 1.2's
stage inputs, which passed sign-off at both levels; the clean-checkout runs
C18 and L14 of release 1.2 gave the same figures. Release 1.1's figures
(runs C11 and L9) are given beside them. Release 1.2 gates the clocks of most
registers, which lowers the workload's power from 111.9 mW to 64.8 mW. The
breakdown and its reasons are in the run record of power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - static IR drop, ``VDD``, top level
     - 0.473% (5.68 mV), worst at lane 1; release 1.1 0.727% (8.72 mV)
     - 2.5%
   * - static IR drop, ``VSS``, top level
     - 0.232% (2.79 mV), worst at lane 0; release 1.1 0.388% (4.66 mV)
     - 2.5%
   * - static IR drop inside a lane, ``VDD`` and ``VSS``
     - 0.052% and 0.041% (L13); release 1.1 0.067% and 0.058%
     - 0.5%
   * - power, ``func`` workload at the typical corner
     - 64.8 mW; release 1.1 111.9 mW
     - 100 mW (goal of release 1.2)
   * - of which lanes, clock network, registers, pads and SRAM macros
     - 23.8 mW, 14.0 mW, 11.6 mW, 7.7 mW and 5.9 mW
     -

The drops of the two levels add, so the requirement of 3% per rail is shared
as 2.5% for the top and 0.5% for the lane, and the sum is at most 0.80%. The
drop is static, with ideal supplies at the six pads of each rail, and leaves
out the pads' own current. ``IOVDD`` and ``IOVSS`` feed no logic and are not
analysed. The power is that of the sustained workload at the full link rate
(679.7 us), with each lane counted at the 11.90 mW of its own run and the
activity of a simulation without cell delays, so glitch power is left out.
The clock network holds the clock buffers, the 1,084 clock gates and the two
clock-select multiplexers.

Memory BIST
-----------

The memory BIST is started and read back through the SPI port, in the
functional pad state (``test_mode`` and ``scan_en`` at 0) with ``clk`` at
120 MHz. ``vtx_mbist`` holds the link and the pipeline in reset for the whole
run, tests each of the seven macros through its own BIST ports, and loads one
fail flag per macro into ``BIST_RESULT`` at the end. No other pad takes part,
and the run needs no data on the link.

.. list-table:: Registers of a BIST run
   :header-rows: 1

   * - Addr
     - Register
     - Command byte
     - Use
   * - 0x00
     - ``ID``
     - 0x80 (read)
     - reads 0x5658, a check of the SPI connection
   * - 0x08
     - ``BIST_CTRL``
     - 0x08 (write)
     - data 0x0001 starts a run
   * - 0x02
     - ``STATUS``
     - 0x82 (read)
     - bit 2 ``bist_busy``, bit 3 ``bist_done``, bit 0 ``ready``
   * - 0x09
     - ``BIST_RESULT``
     - 0x89 (read)
     - bits 6 to 0, one fail flag per macro, 0 after reset

A run is driven as follows:

#. Release ``rst_n`` and wait at least 2 us before the first frame.
#. Write 0x0001 to ``BIST_CTRL`` (24 clocks, the command byte 0x08 and then 0x0001).
#. Read ``STATUS`` until ``bist_busy`` is 0. ``bist_done`` must then be 1.
#. Read ``BIST_RESULT``. A macro passes when its bit is 0.
#. Wait for ``STATUS.ready`` before sending clusters. It rises within 10 us of
   the end of the run, after the histogram clear.

.. list-table:: ``BIST_RESULT`` bits
   :header-rows: 1

   * - Bit
     - Wrapper
     - Macro
     - Words x bits
     - BIST accesses per run
   * - 0
     - ``u_win0``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 256 x 32
     - 5,120
   * - 1
     - ``u_win1``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 256 x 32
     - 5,120
   * - 2
     - ``u_trk``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 256 x 64
     - 5,120
   * - 3 to 6
     - ``u_bank0`` to ``u_bank3``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 512 x 32
     - 10,240 each

The march runs over 512 addresses with 10 operations per address and two
backgrounds (solid, then odd bits inverted), which gives 10,240 cycles. The
256-word macros skip the upper half and see 5,120 accesses. ``BIST_EN`` is
high at every macro for 10,248 cycles, the march plus four idle commands
before and four after it.

``bist_busy`` is high for 10,792 core cycles, which is 89.9 us at 120 MHz.

.. list-table:: Length of a run (RTL simulation)
   :header-rows: 1

   * - Step
     - Core cycles
   * - hold, until every collar is idle
     - 16
   * - ``BIST_EN`` set, march, ``BIST_EN`` held
     - 4 + 10,240 + 4
   * - drain and result load
     - 12
   * - histogram clear after the pipeline reset ends
     - about 515
   * - ``bist_busy`` in all
     - 10,792 (89.9 us)

Polled over SPI at 10 MHz, one ``STATUS`` read takes about 3.45 us with the
gap between frames, so software sees ``bist_done`` up to one read later. The
testbench reads it at most 11,177 cycles (93.1 us) after the start frame. The
specification's limit is 50,000 core cycles.

BIST simulation
~~~~~~~~~~~~~~~

``make own-bist-sim`` runs ``tests/bist_sim.py`` on the RTL in Icarus, with
the testbench ``tb/vtx_bist_tb.sv``. The testbench drives the sequence above
from its SPI master and takes the verdict from the SPI reads alone. It
counts the accesses at the BIST pins of each macro only to confirm a full
march. A run fails when a register reads unknown, when the run takes 50,000
cycles or more, when a macro sees other than 20 accesses per word, when
``BIST_RESULT`` differs from the expected value, or when ``STATUS.ready`` is
not back within 10 us. The script runs one fault-free simulation and then
seven with a stuck-at cell, one in each macro, which the testbench restores
to its stuck value on every falling ``clk`` edge.

``make own-bist-sim-gates`` runs the same testbench on the layout netlists of
run C7 (``build/vtx_chip/final.v`` with ``build/vtx_lane/final.v``). The
define ``GATE_LEVEL`` gives the testbench the netlist's escaped instance names
(``\u_core.u_bank2.u_mem``). The kit's cell models get a 0.1 ns delay on every
flop and latch output, because with zero-delay models a register behind a
deeper branch of the clock tree takes its neighbour's new value in the same
edge. The SRAM macros use the kit's functional models. Two simulations run at
once, each on one thread. One is fault free. In the other a second top module,
written by the script (``read_fault.v``), forces bit 17 of ``u_bank2``'s
``A_DOUT`` to 1 for the whole run, and the run passes only if
``BIST_RESULT`` names ``u_bank2`` alone. ``--read-fault MACRO:BIT:VALUE``
selects another bit (``B_DOUT`` for ``u_win0`` and ``u_win1``).

.. list-table:: BIST simulations on run C7
   :header-rows: 1

   * - View
     - Fault
     - ``BIST_RESULT``
     - Failing macros
   * - RTL
     - none
     - 0x0000
     - none
   * - RTL
     - ``u_win0`` word 37 bit 5 stuck at 0
     - 0x0001
     - ``u_win0``
   * - RTL
     - ``u_win1`` word 98 bit 14 stuck at 1
     - 0x0002
     - ``u_win1``
   * - RTL
     - ``u_trk`` word 159 bit 23 stuck at 0
     - 0x0004
     - ``u_trk``
   * - RTL
     - ``u_bank0`` word 220 bit 0 stuck at 1
     - 0x0008
     - ``u_bank0``
   * - RTL
     - ``u_bank1`` word 281 bit 9 stuck at 0
     - 0x0010
     - ``u_bank1``
   * - RTL
     - ``u_bank2`` word 342 bit 18 stuck at 1
     - 0x0020
     - ``u_bank2``
   * - RTL
     - ``u_bank3`` word 403 bit 27 stuck at 0
     - 0x0040
     - ``u_bank3``
   * - netlist
     - none
     - 0x0000
     - none
   * - netlist
     - ``u_bank2`` ``A_DOUT[17]`` forced to 1
     - 0x0020
     - ``u_bank2``
   * - netlist
     - ``u_win1`` ``B_DOUT[13]`` forced to 0 (``--read-fault u_win1:13:0``)
     - 0x0002
     - ``u_win1``

Every run passes. The netlist runs show the same access counts and the same
11,177-cycle poll as the RTL. ``make own-bist-sim`` takes 53 s for all eight
simulations. ``make own-bist-sim-gates`` takes 177 s, of which about 45 s is
compilation and the rest the two simulations side by side, each about
420 MB. The run with ``--read-fault u_win1:13:0`` took 250 s. Run with the force but with the expected result left at 0x0000, the
netlist simulation reports ``BIST_RESULT reads 0x0020, expected 0x0000`` and
fails, so a wrong result read back over SPI fails the check.

Scan test
---------

Every register of the chip is a scan flop, and every clock gate has its test
enable on ``scan_en``. Placement stitches four chains from the ``rx_data[3:0]``
pads to the ``tx_data[3:0]`` pads. Each chain passes through one chain of
each lane, entering on the lane's ``scan_in[i]`` and leaving on its
``scan_out[i]``. The lengths below are traced on the final netlists of run C7.

.. list-table:: Scan chains of run C7
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - In the lanes
     - Falling-edge flops
     - Shift latency (cycles)
   * - 0
     - ``rx_data[0]``
     - ``tx_data[0]``
     - 2,824
     - 2 x 367
     - 29
     - 2,823
   * - 1
     - ``rx_data[1]``
     - ``tx_data[1]``
     - 2,827
     - 2 x 367
     - 0
     - 2,827
   * - 2
     - ``rx_data[2]``
     - ``tx_data[2]``
     - 2,828
     - 2 x 367
     - 0
     - 2,828
   * - 3
     - ``rx_data[3]``
     - ``tx_data[3]``
     - 2,827
     - 2 x 367
     - 0
     - 2,827

The 11,306 scan flops differ in chain length by 0.14%, within the
specification's 5%. The falling-edge flops (the link's falling half and the
SPI output register) lead chain 0, so that chain is one cycle shorter in
latency than in length. Every chain is non-inverting. On its own, the lane
has four chains of 367 flops from ``scan_in[3:0]`` to ``scan_out[3:0]``,
1,468 flops in all, and ``scan_en`` is its only test control.

.. list-table:: Test pins of the chip
   :header-rows: 1

   * - Pin
     - Shift
     - Capture
     - Operation and BIST
   * - ``test_mode``
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``clk``
     - 25 MHz
     - 25 MHz
     - 120 MHz
   * - ``rst_n``
     - 1
     - 1
     - chip reset
   * - ``rx_clk``, ``spi_sclk``
     - low
     - low
     - running

With ``test_mode`` at 1 the ``rx_clk`` and SPI registers run on ``clk``,
every internal reset follows ``rst_n`` without its synchronizer, and
``tx_data[3:0]`` show the chain outputs. ``test_mode`` selects the clock of
those registers through a ``sg13g2_mux2_2`` in ``vtx_clock_mux``, so it must
change only while ``clk`` is low, with ``rx_clk`` and ``spi_sclk`` held low,
to avoid an edge on the muxed clocks. The simulation resets the chip with
``test_mode`` and ``scan_en`` at 0 (``rst_n`` low for 100 ns), runs four
``clk`` cycles, raises ``test_mode`` and ``scan_en`` together 1 ns after a
falling ``clk`` edge, and starts shifting two cycles later. For capture,
``scan_en`` falls while ``test_mode`` stays at 1. ``rst_n`` is held high
through shift and capture.

The shift mode is timed with ``constraints/shift.sdc`` and the sign-off
configuration's ``[[timing.port]]`` entry for it.

.. list-table:: Tester timing in shift
   :header-rows: 1

   * - Item
     - Value
   * - ``clk`` period
     - 40 ns (25 MHz), the only clock
   * - Inputs, other than ``clk`` and ``test_mode``
     - driven 5 to 10 ns after the rising ``clk`` edge
   * - Outputs
     - strobed 5 ns before the next rising edge (output delay 0 to 5 ns)
   * - Board
     - inputs driven by ``sg13g2_buf_4``, outputs loaded with 10 pF
   * - Clock uncertainty
     - 0.25 ns setup, 0.05 ns hold, 5% derate on cells and nets
   * - ``test_mode``
     - constant 1
   * - ``scan_en``
     - left free, so scan and capture paths are both timed

The strobe is that late because ``spi_miso`` leaves a falling-edge register,
half a period after the other outputs. The lane is timed in shift with its own
constraints at the same 40 ns period, ``scan_en`` with 0.2 to 2.0 ns of input
delay and its other ports with 0.2 to 4.5 ns.

Scan-shift simulation
~~~~~~~~~~~~~~~~~~~~~

``make own-scan-shift-chip`` and ``make own-scan-shift-lane`` run
``tests/scan_shift.py`` on the final netlists. The script first traces every
chain through the netlist and fails when a register is not a scan flop, when
a scan flop is not clocked from ``clk`` or takes its scan enable from
anything but ``scan_en`` in shift mode, when a chain breaks, forks or loops,
passes from a rising-edge to a falling-edge flop or ends on the first stage
of a synchronizer, or when the lengths differ by more than 5%. It then
simulates in Icarus a flush of random bits, each chain's length plus 64,
through every chain at 40 ns. Inputs change 10 ns after the rising ``clk``
edge and outputs are sampled 10 ns before the next one. The kit's cell models
get the same 0.1 ns on every flop and latch output as in the BIST
simulation. A bit that is unknown or wrong once the pattern arrives fails the
chain. Unknown bits ahead of the pattern are the state from before shift
mode (flops without reset and registers behind a macro not yet read) and are
counted only.

.. list-table:: Scan-shift simulations on run C7
   :header-rows: 1

   * - Level
     - Shift cycles
     - Bits checked per chain
     - Mismatches, unknown
     - Unknown start-up bits
     - Wall time
   * - ``vtx_lane``
     - 798
     - 431 on each chain
     - 0, 0
     - 0
     - 12 s
   * - ``vtx_chip``
     - 5,720
     - 2,888, 2,891, 2,892, 2,891
     - 0, 0
     - 1,400, 952, 482, 96
     - 447 s

Both levels pass.

Three-lane part
---------------

The three-lane part (``vtx_chip3``) has the same pads, registers, modes,
constraints and stream as the two-lane part, and ``ID`` and ``REVISION`` read
the same (interface document, Two-lane and three-lane parts). It is built on
a 4,296 x 2,155 um die with a 3,576 x 1,428.84 um core. Its bottom pad row
has the same order and the same 120 um pitch, centred on the wider die, so
the hybrid's bond fingers fit both parts, but every pad lies at a position of
its own (pad table document, Three-lane derivative). At the link's full rate
it accepts every track while the hits spread over the banks or merge
(8.3343 M tracks/s in the bench run ``workload``), where the two-lane part
sheds about one in ten. When every pair is a hit in one bank at a different
word, that bank limits both parts, to about 7.0 M tracks/s at two lanes and
6.2 M at three (interface document, Two-lane and three-lane parts).

``make handoff HANDOFF_CHIP_LEVEL=vtx_chip3 HANDOFF_OUT=build/handoff_chip3``
writes its views under the names of the two-lane part's (``vtx_chip.gds`` and
the rest) into their own folder, with the lane's views beside them, and
``make handoff-check`` with the same two settings and
``HANDOFF_CHECK_OUT=build/handoff_check_chip3`` reads them back against the
part's sign-off. The lane is the same block in both parts.

.. list-table:: Figures of the three-lane part (run T9, lane L24) and the two-lane part (run F1, lane L23)
   :header-rows: 1

   * - Figure
     - Three lanes (T9)
     - Two lanes (F1)
   * - Setup, worst over modes and corners
     - +0.346 ns
     - +0.116 ns
   * - Hold, worst over modes and corners
     - +0.051 ns
     - +0.047 ns
   * - Power, ``func`` workload at the typical corner
     - 79.12 mW
     - 65.04 mW
   * - Static IR drop, worst rail
     - 0.476%
     - 0.478%
   * - Clock slew, worst
     - 112 ps
     - 109 ps
   * - Port register skew, worst over clocks and modes
     - 0.541 ns (``rx_clk`` in ``func``, 0.6 ns allowed)
     - 1.102 ns (``clk`` in ``shift``, 1.2 ns allowed)
   * - Scan chains
     - 3,359 to 3,362 flops, each through one segment of every lane
     - 2,824 to 2,829 flops
   * - Output stream, setup and hold at the slow corner
     - +3.447 ns and +5.345 ns
     - +3.924 ns and +4.615 ns

Both parts passed sign-off in these runs, which were made in the
development checkout and are not yet repeated from a clean one, so release
1.5 is not signed off. The three-lane part's power is
higher than the two-lane part's by the third lane and by the tracks that it
no longer sheds.

Known limitations
-----------------

* The track former computes and stores the self product of every track, as
  the track record requires, but the lane forms its denominator from
  cross-product identities and never reads it.
* Tracks follow the order in which the two stations form their points, which
  can differ from link order while one station's input queue holds a backlog.
* ``FIFO_DROP`` counts overflow events of the clock crossing, not lost
  clusters.
* The synthesized design has 71,224 cells without synthesis buffers (top
  43,256, lane 13,984 each), against the requirements' estimate of about
  32,000. The outline is sized from the measured area.
* At two lanes, same-word updates reach a histogram bank 1, 3, 4 or more
  cycles apart and never 2, because lane 1's pairs arrive one cycle after lane
  0's. The chip testbench reaches these spacings through the traffic it sends,
  and the bank's own testbench sets every spacing from 1 to 5 directly.
* The spill queue of a histogram bank never fills in the chip. Once a queue
  holds three updates, ``hist_room`` stops the scheduler, and at most 18 more
  pairs are then on their way, so a queue holds at most 20 of its 22 updates.
  A k-induction proof of the bank under the crossbar's arrival pattern
  (``tests/formal``) confirms it. The full flag, the drop of an update at a
  full queue and ``BANK_OVERFLOW`` are therefore reached only by the bank's
  own testbench, and a fault that holds the full flag cannot be seen from the
  pads.

Sign-off
--------

In runs L14 and C18, ``make -j2 signoff`` from a clean checkout of release
1.2 gave SIGNOFF PASS at both levels, with the power goal met (64.77 mW
against at most 100 mW), and ``make own-checks`` passed every check (0 of 13
failed). ``signoff/pending`` is empty. The release runs (``signoff run
--release``) of both levels passed as well (lane 28 passed, chip 31
passed). Release 1.1 passed the same way in runs L9 and C11 (0 of 12 own
checks failed).

The specification's layer rule is held as zero signal wire on TopMetal1 and
TopMetal2, which sign-off measures at 0 um. Each bond pad's pin lies on
TopMetal2, as a wire-bond pad's must, and every routing-layer setting of both
levels' flow scripts ends at Metal5 (``make own-pad-ring``).

DRC takes the lanes as checked in their own run. The kit deck's
minimum-area rules mark 235 ``M2.d``, 104 ``M3.d`` and 4 ``M4.d`` polygons
(run C18; 230, 121 and 13 in C11), all inside the lanes, in sign-off's view
of the chip, which lacks the lane's via cells. ``make own-min-area`` applies the rules to the whole merged GDS
and finds none.

Building
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make views-lane``
     - the lane to its GDS, LEF and Liberty views
   * - ``make gds-chip``
     - the chip to its sealed and filled GDS, the lane's views first
   * - ``make gds-chip3``
     - the three-lane part to its sealed and filled GDS in ``build/vtx_chip3``
   * - ``make handoff``
     - the hand-off views of both levels in ``build/handoff``
   * - ``python3 tests/handoff_check.py``
     - reads the hand-off views back and times them
   * - ``python3 tests/pad_table.py build/vtx_chip/final.def``
     - the pad table above, checked against the inherited bottom edge
   * - ``make signoff``
     - both levels from a clean checkout, ``signoff run`` on each, then
       ``make own-checks``
   * - ``make own-checks``
     - the project's own checks on the routed chip and lane

A stage reruns only when the content of its inputs changes, every stage runs
OpenROAD with 8 threads, and every output lands in ``build/``. The stages and
their scripts are described in the implementation flow document.
