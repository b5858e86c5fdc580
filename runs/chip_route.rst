Chip clock tree, routing and ECO
================================

The chip stages after placement are ``cts.tcl``, ``route.tcl``, ``extract.tcl``,
``eco.tcl`` and ``finish.tcl`` in ``flow/vtx_chip``, then the GDS with the kit's
bond pads, seal ring and fill. Both corners are loaded in every session, setup
is repaired at the slow corner and hold at the fast one. All runs used 8
threads. Figures are at the slow corner (setup) and the fast corner (hold)
unless stated.

First pass on the earlier RTL (C5)
----------------------------------

C5 took the netlist of the previous revision, whose histogram bank missed by
0.754 ns at global route in C4, through every stage to a sealed and filled
GDS, to find the back end's faults before the RTL changed.

The first clock tree left the clocks ideal, because the chip's SDC, unlike the
lane's, does not call the port-budget helper that propagates them. Every
repair after the tree then worked on ideal clocks. The stages now propagate
the clocks themselves. With 100 um between trunk buffers the registers'
mean insertion delay was 3.35 ns; 200 um gave 3.08 ns. The SRAM clocks
arrived at 1.83 to 2.12 ns, already about 1 ns ahead of the registers, so the
planned move of their pins up the tree (N1) found nothing to move.

With propagated clocks and both corners loaded, the stream outputs read
-0.6 to -1.3 ns::

    16.666   clock tx_clk (rise edge)
     0.091   clk (in)                      <- fast corner delay in a slow report
     2.093   u_pad_tx_clk/pad              <- 4.896 ns for the data pad

The generated clock's latency is taken from the fast library while the data
are slow. The stream outputs are therefore left out of repair in the flow,
and judged by sign-off one corner at a time.

Global route had no overflow. Detailed routing converged to 0 violations in
about 35 minutes, and one antenna violation was left after three rounds of
repair. The first ECO stopped with ``DPL-0033``, because resized cells had been
locked in place with their neighbours, and the second with ``DRT-1010``
(non-orthogonal wires), because extraction in the same session changes the
routed wires. Extraction now runs in a session of its own.

A partial sign-off of C5 (every layout and timing group, no DRC or LVS) then
found what the flow's own reports did not:

.. list-table::
   :header-rows: 1

   * - Item
     - Sign-off's words
     - Cause
     - Fix
   * - setup, func, slow
     - -0.60612 ns, ``tx_clk_out`` to ``u_tx.request_index[9]``
     - the flow extracted at nominal capacitance, sign-off at 1.12 times
     - SPEF at 1.12 and 0.88 for the ECO and the reports
   * - hold, shift
     - -0.13362 ns, ``u_spi.ack_seen`` to ``req_addr[5]/SCD``
     - the SPI and link registers meet the core's in shift behind the test
       muxes, and no stage repaired shift mode
     - hold repair in shift mode in the ECO
   * - output setup, shift
     - -0.29228 ns, ``spi_miso_out`` to ``spi_miso``
     - a falling-edge launch against a strobe 10 ns before the edge
     - the tester strobes 5 ns before the edge
   * - port skew, rx_clk
     - 1.3342 ns (at most 0.6), ``u_link_rx.fall_valid`` at 2.738, mean 1.404
     - the clock inverter of the falling-edge capture registers hangs below a
       leaf, and the input pad's fall is 0.67 ns slower than its rise
     - the ECO moves each clock inverter to the root of its tree
   * - fanout
     - ``clkbuf_0_u_core.u_spi.shift_clk/X`` 16 (at most 8)
     - the tree builder's root of two small trees
     - the ECO splits such a net behind buffers of its own
   * - capacitance, slew
     - 23 pins over, ``u_pad_test_mode/p2c`` slew 1.805 ns
     - ``test_mode`` was held by case analysis during ``repair_design``
     - freed there, as ``scan_en`` was
   * - crossings, equivalence, RTL
     - 546 crossings unlisted; lane scan inputs differ; 48 registers differ
     - no entries yet; synthesis merges two pairs of equal track former
       registers
     - entries under ``[[crossing]]``, ``[[inserted]]`` and ``[[retimed]]``
   * - routing, top layer
     - 33 nets above Metal5
     - the port pins of the pads are the bond pads' TopMetal2
     - listed as open (``signoff/pending``)

C5 also gave the first chip figures of sign-off: IR drop 0.30% on VDD and
0.23% on VSS with the supply pads as sources, 79.0 mW on the workload,
55.5% utilization and 3.37 m of signal wire.

Frozen RTL (C6)
---------------

C6 is the frozen RTL, with the histogram bank's merge decision registered one
cycle ahead, through the same stages with the fixes above.

Placement came to -0.628 ns at global route with ideal clocks (C4: -0.754),
and +0.109 ns after repair at placement. After the tree the registers' mean
insertion delay was 3.04 ns, the SRAM clocks arrived at 1.83 to 2.12 ns, and
186 hold buffers went in. Global route had no overflow (Metal2 26.6%, Metal3
25.1%), with +0.060 ns setup and +0.046 ns hold after repair, and 537 diodes
beside the lanes' pins. Detailed routing converged to 0 violations and 0
antenna violations.

The ECO took three rounds, each from the same routed database:

.. list-table::
   :header-rows: 1

   * - ECO
     - Change
     - ``clk`` setup, slow, extracted (ns)
     - Cause found in the worst path
   * - before
     - none, SPEF at 1.12 times the capacitance
     - -0.424
     - ``tx_clk_out`` through the stream's phase logic, weak fanout buffers
   * - 1
     - repair on that SPEF
     - -0.911
     - ``repair_design`` split a fanout of 9 with a ``buf_1``, whose new net
       had no parasitics until routed
   * - 2
     - ``buf_1`` and ``buf_2`` barred
     - -1.018
     - a ``dlygate4sd3_1`` took the ``buf_1``'s place
   * - 3
     - delay cells barred too, until hold repair
     - +0.154
     - none; sign-off then found 4 capacitance and 1 fanout misses
   * - 4
     - capacitance margin 35%, slew margin 30%; clock inverters moved before
       the fanout split
     - +0.008
     - none

Each round also repairs hold in shift mode (-0.059 ns before, 49 buffers).

Sign-off of C6
--------------

``signoff run signoff/vtx_chip.toml`` on C6 passed every timing check: setup
+0.0084 ns (``func`` and ``bist``, slow corner, the stream's phase logic from
``tx_clk_out`` to ``u_tx.word_rest[0]``) and hold +0.0617 ns (``shift``, fast
corner), with electrical, sdc, constraints, exceptions, crossings,
equivalence, RTL, structure, placement, grid, antenna, power, IR drop,
gate-level simulation, coverage and mutants passing as well. The project's
flat timing of both levels read the same figures (+0.008 and +0.062 ns).

.. list-table::
   :header-rows: 1

   * - Check
     - C5 (earlier RTL)
     - C6
   * - setup, worst mode and corner (ns)
     - -0.606
     - +0.008
   * - hold, worst mode and corner (ns)
     - -0.134
     - +0.062
   * - electrical misses
     - 18 items
     - 0
   * - port skew, ``rx_clk``, slow (ns, at most 0.6)
     - 1.334
     - 0.803
   * - crossings, equivalence, RTL
     - not listed
     - pass

What failed:

* ``clocks``: the port skew of ``rx_clk`` (0.803 ns). The rising and falling
  capture registers of the link see the input pad's rise and fall, 0.67 ns
  apart at the slow corner.
* ``lvs``: ``macro/bondpad_70x70: 1 faults at the macro's edge: the LEF pin pad
  has no Metal2 under it``. The first run on C6 also found the lane differing
  from its own GDS, because the merge had left the lane's standard cells
  empty; the stream was corrected and the second run did not report it.
* ``routing``: ``33 nets above Metal5``, each a signal port on its bond pad.
* ``drc``: the kit deck's main, front-end, back-end, well and density tables
  found nothing; its extra rule sets found 231 ``M2.d``, 121 ``M3.d`` and 13
  ``M4.d`` (minimum metal area) markers, all inside the two lanes, where the
  chip's metal fill meets the lanes' own wires, and 2 ``Slt.c.TM2`` markers
  on the TopMetal2 grid above the SRAM strip at y = 1,700 um. The fill is to
  stay out of the lanes, as it does out of the SRAMs. The first of the six
  extra rule sets was still running after more than 70 minutes, single
  threaded, when the run had to stop, so the DRC check and the run's verdict
  and recorded figures are missing; ``runs/signoff.csv`` has no chip row yet.

Reading the C6 markers again, for C7, changed two of these findings. The
minimum-area polygons are not where fill meets the lanes: they are wires of
the lanes' top cell, which sign-off's DRC view (``drc/checked.gds``) holds
without the lanes' via cells, so a wire that ends in a via loses the via's
landing metal. At the first marker, a Metal2 wire of 0.2 x 0.57 um (0.114
um2) meets the Metal2 of a Via1 and a Via2 cell; together they measure 0.146
um2, over the 0.144 of M2.d. ``tests/min_area.py`` found the same 231, 121 and
13 polygons in that view and none in the GDS itself. The two slit markers
are the 40 um TopMetal2 straps from the VDD ring to the two top VDD pads, not
the grid above the SRAMs. The first extra rule set, run alone on the same
view afterwards, ended after 85 minutes with no marker.

Bond pad abstract, straps and clock inverters (C7)
--------------------------------------------------

C7 is the frozen RTL again, from the floorplan on, with three changes that
C6's sign-off called for:

* the floorplan reads the bond pad's own abstract
  (``flow/lib/bondpad_70x70.lef``), whose pin is the TopMetal2 plate and the
  exit strip, with no Metal1 or Metal2;
* the TopMetal2 straps from the VDD ring to the top VDD pads are 28 um wide,
  under the 30 um above which TopMetal2 needs slits;
* the ECO gives the clock inverter at the root of each falling-edge branch
  size 8 and lets it drive the loads of the single buffer that the tree
  builder put below it, and runs up to two more rounds while the extracted
  ``func`` setup or hold slack is below zero.

The link's falling-edge path showed where the 0.8 ns came from (C6, slow
corner, extracted, one corner in the session)::

    0.914   u_pad_rx_clk/p2c (sg13g2_IOPadIn)   fall; its rise takes 0.209
    0.469   u_core.u_rx_clock_mux.u_mux/X
    0.383   _58517_/Y (sg13g2_inv_1)            the clock inverter
    0.271   clkbuf_0__00172_/X (sg13g2_buf_8)   a single buffer below it
    0.169   clkbuf_1_0__f__00172_/X             to 7 of the 13 registers

Placement, the tree and routing came out as in C6: 537 diodes beside the
lanes' pins, no overflow, 0 router violations and 0 antenna violations, and
-0.424 ns setup and +0.063 ns hold extracted before the ECO. The ECO rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Extracted ``func`` setup, slow (ns)
     - Extracted ``func`` hold, fast (ns)
   * - before
     - none
     - -0.4236
     - +0.0625
   * - 1
     - clock inverters to the root at size 8, their single buffers removed,
       fanout split, repair
     - -0.0164
     - +0.0742
   * - 2
     - repair on round 1's extraction: 9 buffers, 1 cell resized, 6 hold
       buffers in ``shift``
     - +0.1731
     - +0.0736

Round 1's repair read +0.153 ns before its nets were routed again; the
rerouted nets cost the stream's phase logic 0.17 ns, which round 2, reading
them extracted, won back. The same two rounds on C6's routed database (4
threads, as a trial) ended at -0.0295 and +0.1052 ns.

Sign-off of C7
--------------

``signoff run signoff/vtx_chip.toml --record`` (signoff 1.6d, 8 jobs, about
103 minutes, 97 of them in the DRC) ended ``SIGNOFF OPEN
vtx_chip (not signed off): 29 passed; open: routing``. Its figures went into
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - C6
     - C7
   * - setup, worst mode and corner (ns)
     - +0.008
     - +0.173 (``func`` and ``bist``, slow, ``tx_clk_out`` to
       ``u_tx.word_rest[0]``)
   * - hold, worst mode and corner (ns)
     - +0.062
     - +0.053 (``shift``, fast)
   * - port skew, ``rx_clk``, slow (ns, at most 0.6)
     - 0.803
     - 0.355 (``u_link_rx.fall_data[11]`` at 1.923, mean 1.568)
   * - LVS
     - bond pad LEF on Metal2
     - 27 of 27 items
   * - DRC
     - not concluded
     - pass; 0 counted
   * - ``Slt.c.TM2``
     - 2
     - 0
   * - IR drop, VDD and VSS
     - 0.73%, 0.39%
     - 0.73%, 0.39%
   * - power on the workload (typical)
     - not recorded
     - 111.8 mW
   * - cells, utilization
     - 975,666 um2, 55.5%
     - 977,769 um2, 55.5%

The DRC check treats the lanes as black boxes that passed in their own run,
and counts nothing inside them. The deck's report still holds 230 ``M2.d``,
121 ``M3.d`` and 13 ``M4.d`` markers there, the wires of the lane's top cell
without its via cells, as described under C6; ``make own-min-area`` finds none
in the GDS itself. The one open check is ``routing``: ``33 nets above
Metal5``, each a signal port on its bond pad's TopMetal2, which stays listed
as the command's (``tool:``).

The sign-off step of ``make signoff`` then ran both levels again on the same
databases, with the final ``signoff/pending``: the lane gave SIGNOFF PASS, and
the chip SIGNOFF OPEN with the same figures and only ``routing`` open.

The project's own checks, ``make own-checks`` on C7, passed 11 of 11: flat
timing of both levels +0.158 ns setup (reset recovery at a register inside
lane 1) and +0.053 ns hold, scan shift through four chains of 2,824 to 2,828
flops, the memory BIST from SPI, four-state simulation of RTL and netlists,
port register skew (``rx_clk`` registers 0.390 ns apart and at most 0.195 ns
from the mean, against 0.6),
SRAM path depth, the pad ring and minimum metal area.
