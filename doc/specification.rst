Inquill-VTX specification
=========================

Inquill-VTX is the vertex processor of a proton-therapy range telescope. It
receives silicon-strip clusters over a 12-bit double-data-rate link, forms
space points in two tracker stations, joins them into straight tracks, pairs
each new track with up to eight earlier ones, finds the closest approach of
every pair in fixed point, and accumulates the midpoints in a 4,096-bin
histogram that is streamed out once a frame. The chip is built in IHP SG13G2
with a 120 MHz core clock and seven SRAM macros, inside a 53-pad wire-bond
ring whose bottom edge keeps the bond-finger order of the previous part on
the readout hybrid.

What is seen at the pads and registers is given in the interface document.
The lane arithmetic, the histogram path, the front end and the control units
each have a section of their own. This document covers the plan of the chip:
its units and pipeline, memories, clocks, resets, modes, test, floorplan and
the derivation of the main sizes and margins.

Units and pipeline
------------------

Data flow in one direction, and every unit boundary is registered.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Rate sustained
   * - Link receiver
     - ``vtx_link_rx``
     - ``rx_clk``
     - 50 M clusters/s
   * - Clock crossing, 16 x 25 bits
     - ``vtx_cdc_fifo``
     - ``rx_clk`` to ``clk``
     - 50 M clusters/s
   * - Cluster router
     - ``vtx_cluster_route``
     - ``clk``
     - 120 M clusters/s
   * - Space-point former, one per station
     - ``vtx_station``
     - ``clk``
     - 30 M clusters/s each
   * - Track former
     - ``vtx_track_former``
     - ``clk``
     - one track per cycle
   * - Pair scheduler
     - ``vtx_pair_sched``
     - ``clk``
     - one pair per lane every 4 cycles
   * - Geometry lane, ``LANES`` copies
     - ``vtx_lane``
     - ``clk``
     - 30 M pairs/s each
   * - Bin crossbar
     - ``vtx_bin_xbar``
     - ``clk``
     - one hit per lane per cycle
   * - Histogram bank, four copies
     - ``vtx_hist_bank``
     - ``clk``
     - 0.5 SRAM updates per cycle, more with merging
   * - Readout and output stream
     - ``vtx_tx``
     - ``clk``, ``tx_clk`` = ``clk`` / 2
     - 60 MB/s
   * - SPI port, registers
     - ``vtx_spi``, ``vtx_regs``
     - ``spi_sclk``, ``clk``
     - 10 MHz SPI
   * - Memory BIST
     - ``vtx_mbist``, ``vtx_mbist_collar``
     - ``clk``
     - 120 MHz

The link delivers at most 50 M clusters/s, which is 8.33 M tracks/s at six
clusters a track. Each track is paired with up to eight earlier tracks, and
each lane accepts one pair every four cycles. At 120 MHz and two lanes that is
60 M pairs/s, or 7.5 M tracks/s. The link can therefore offer about 10% more
tracks than the lanes can take. The surplus is shed as whole tracks at the
scheduler's input queue and counted, so nothing upstream of the scheduler
stalls and the clock crossing never drops a cluster in operation.

Flow control behind the lanes is by credits. A lane has a fixed latency and
cannot stall, so the scheduler issues a pair only while every bank queue has
room for all updates that can still arrive from pairs already issued. The
histogram section gives the queue sizes and the credit count.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_win0``, ``u_win1``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - station cluster windows, port A writes, port B searches
   * - ``u_trk``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - track buffer, a ring of 256 accepted tracks
   * - ``u_bank0`` to ``u_bank3``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - histogram banks, interleaved by depth

Each macro is held in a wrapper (``vtx_sram_*``) with its read-data register
and its BIST collar. The functional request pins are driven straight from
registers of the unit, and the read data go straight into the wrapper's
register, so BIST and scan insertion add no logic level to a functional SRAM
path. The macros' own BIST ports are used for the march test. ``A_DLY`` and
``B_DLY`` are tied to 1.

SRAM read path
~~~~~~~~~~~~~~

The read access time at the slow corner is up to 5.6 ns for the 256-word
macros and 6.7 ns for the 512-word banks. The macro clock is planned 0.5 ns
ahead of the clock of its registers, so read data reach the capture register
6.2 ns after the register's clock edge at worst. With 5% late derate on the
access time (0.34 ns), 0.25 ns setup uncertainty, about 0.15 ns of register
setup and 0.1 ns of wire, the path needs 7.0 ns of the 8.333 ns period, which
leaves 1.3 ns. Nothing else can share that cycle. The early macro clock also
covers the macros' input hold time, up to 0.9 ns at the slow corner, with
0.5 ns of clock skew instead of about 0.44 ns of hold buffering on each of
about 1,400 macro input pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Registers
   * - ``clk``
     - ``clk`` pad
     - 8.333 ns in func and bist, 40 ns in shift
     - the core, gated by test-enabled clock gates
   * - ``rx_clk``
     - ``rx_clk`` pad
     - 20 ns
     - link capture and the write side of the crossing
   * - ``tx_clk``
     - ``clk`` divided by two
     - 16.667 ns
     - none; forwarded on the ``tx_clk`` pad
   * - ``spi_sclk``
     - ``spi_sclk`` pad
     - 100 ns
     - SPI shift register and MISO

``clk``, ``rx_clk`` and ``spi_sclk`` are asynchronous to each other. Every
crossing between them goes through ``vtx_sync`` or the Gray-pointer FIFO, and
is bounded by a maximum delay of one core period (8.333 ns).

The output registers of the stream run on ``clk`` with an enable from the
divider register, so ``tx_data`` and ``tx_valid`` change only on the ``clk``
edge on which ``tx_clk`` falls. The board then sees a full core period of
setup and of hold around each rising edge of ``tx_clk``. Static timing is
told of the enable by a hold multicycle, and the testbench asserts the
property that justifies it.

In test mode a clock mux in ``vtx_core`` puts the ``rx_clk`` and
``spi_sclk`` registers on ``clk``, so every register shifts on one clock.

Resets
------

``rst_n`` is applied asynchronously to every register and released through a
two-stage synchronizer in the ``clk`` and ``rx_clk`` domains. The SPI shift
logic is held in reset while ``spi_cs_n`` is high and while the core is in
reset, using the synchronized core reset, and leaves reset on the falling edge
of ``spi_cs_n``. That release is timed as recovery against ``spi_sclk``.

Two soft resets are set and cleared by SPI writes to ``CONTROL``. The link
reset holds the receiver and both sides of the crossing. The pipeline reset
holds everything from the receiver to the output stream, because a receiver
left running would fill the crossing while the stations are held, and deliver
stale clusters after the release. Leaving the pipeline reset, or a BIST run,
starts a clear sweep that writes zero into every histogram word, because the
macros power up and leave BIST with arbitrary contents. Only then is the link
released, through its ``rx_clk`` synchronizer. Minimum lengths and the
delays before the first cluster and the first SPI frame are given in the
interface document.

Modes
-----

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
     - all four
     - ``constraints/func.sdc``
   * - ``shift``
     - 1
     - 1
     - ``clk`` at 25 MHz only
     - ``constraints/shift.sdc``
   * - ``bist``
     - 0
     - 0
     - all four, macro BIST enables held high
     - ``constraints/bist.sdc``

Scan capture (``test_mode`` 1, ``scan_en`` 0) runs every register on ``clk``
with the functional paths between the former clock domains live. The shift
constraints therefore leave ``scan_en`` free, so that the flow times and
repairs both the scan paths and the functional paths on the common 25 MHz
clock, without the clock groups of the functional mode.

Test
----

Every register is a scan flop, and every clock gate is a test-enabled
integrated clock gate. Four chains of lengths within 5% of each other are
stitched by placement. They enter on ``rx_data[3:0]`` and leave on
``tx_data[3:0]`` while ``test_mode`` is 1. Each lane carries its own segment
of each of the four chains. No chain ends on the first stage of a
synchronizer.

The memory BIST controller is started over SPI. It asserts the pipeline
reset, waits until every collar is idle, and switches ``BIST_EN`` with every
memory enable low in the cycles before and after the change, as the macros
require. It sends address, data and operation down two pipelined branches, one
along each SRAM strip, with one register stage at each collar. Each collar
drives its macro's BIST ports, compares the read data captured by the
functional read register one cycle later, and keeps a sticky fail flag. The
controller switches ``BIST_EN`` back in the same way, lets the clear sweep run
and releases the resets.

Port budgets
------------

The budgets at the pins follow from the board timing in the requirements.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Budget at the pin
     - Derivation
   * - ``rx_data``, ``rx_valid``
     - ``rx_clk``, both edges
     - input delay 3.0 min, 7.0 max
     - data are valid from 3.0 ns before to 3.0 ns after each edge of a
       10 ns half period
   * - ``tx_data``, ``tx_valid``
     - ``tx_clk`` at its pin
     - output delay 3.5 max, -1.5 min
     - the board receiver's setup and hold
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sclk`` rising
     - input delay 15 min, 85 max
     - valid 15 ns around the rising edge of a 100 ns period
   * - ``spi_miso``
     - ``spi_sclk``, next rising edge
     - output delay 20 max
     - valid 30 ns after the falling edge, which is 50 ns before the next
       rising edge
   * - ``frame_ready``
     - ``clk``, two cycles
     - output delay 4.0 max
     - a level read by software, timed over 16.667 ns

Every input is driven by no more than ``sg13g2_buf_4`` and every output
drives 10 pF.

Levels and power
----------------

The chip is built at two levels. ``vtx_lane`` is hardened once and placed
``LANES`` times in ``vtx_chip``, which holds the pad ring, every other unit
and the seven macros. The requirements allow a static drop of 3% on each
rail. The drops of the two levels add, so the budget is shared as 2.5% for
the top level, from the pads to the lanes' supply pins, and 0.5% inside a
lane.

The ring is on TopMetal1 and TopMetal2 and is fed from the core supply pads
on the left, top and right edges. The bottom edge holds only I/O pads, so the
bottom centre is the point furthest from a feed and sets the strap pitch.
Core straps run vertically on TopMetal1 and horizontally on TopMetal2 above
Metal1 rails. Metal5 straps cross each SRAM strip to join the macros' Metal4
supply pins. The lanes bring their supplies to TopMetal1 pins, which the
top's TopMetal2 straps join. Signals are routed on Metal1 to Metal5.

RTL freeze
----------

The RTL is frozen. A later change to it needs a reason from a report, a
review finding or a failing test, and is recorded with that reason. The
outline is fixed with it: a 3,300 x 1,319.22 um core in a 4,020 x 2,045 um
die, which 52% utilization at 2.5:1 gives from the measured area of the frozen
netlist (823,669 um2 of cells with the synthesis buffers, 1,439,330 um2 of
SRAMs and lanes). The floorplan document derives it.

Revision 1
----------

Release 1.4 is revision 1 of the interface. It adds a frame header flag for
lost clusters and the read-only ``REVISION`` register, and changes nothing
else. It is made as a functional ECO on release 1.3's signed-off layout, so
release 1.3's RTL, constraints and stage scripts stay as they are and still
rebuild that layout. The RTL change is a patch that the build applies to a
copy of the sources (``eco/frame_loss``).

The three loss events are the registered pulses that already feed the
``QUEUE_DROP`` and ``FIFO_DROP`` counters in ``vtx_regs``: one from each
station's input queue and one from the cluster router, which raises it when a
cluster leaves the crossing behind an overflow. Their OR sets a sticky
register in ``vtx_tx`` beside the shed and saturation flags, and the frame end
copies it into bit 2 of the header flags, exactly as for bits 0 and 1. Both
registers are on ``clk`` and are cleared by the pipeline reset, so ``rst_n``,
``CONTROL.pipe_reset`` and a BIST run clear them. ``REVISION`` is a constant in
the register read multiplexer.

Known limitations
-----------------

* The track former computes and stores the self product of every track, as
  the track record requires, but the lane forms its denominator from
  cross-product identities and never reads it.
* Tracks follow the order in which the two stations form their points, which
  can differ from link order while one station's input queue holds a backlog.
  The interface document states the consequence.
* ``FIFO_DROP`` counts overflow events of the crossing, not lost clusters.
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
