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
