Core clock tree and a designed trunk
====================================

The core clock ``clk`` enters through ``u_pad_clk`` at the middle of the top
edge, directly above ``u_win1``. In C7 the stage ``flow/vtx_chip/cts.tcl``
leaves the pad's output net ``clk_in`` unbuffered and lets the tree builder
split it into a register tree (``clk_in_regs``, one H-tree over the whole
core) and a macro tree (``clk_in``) that carries the SRAM and lane clock pins,
the five clock gates and the test inputs of the two clock muxes. Both roots
sit near the middle of the core, 735 and 900 um from the pad.

``tests/clock_tree.py`` reads a database in one OpenROAD session
(``tests/clock_tree.tcl``) at one corner with propagated clocks and the
functional constraints, traces ``clk`` from its pad cell by cell, and reports
the late arrival of every sink less its source edge, by region of the core,
with the registers behind clock gates apart. It also reports the SRAM and lane
clock pins, the trunk from the pad to the first branching points, the cells
between pad and sink, the clock cells by master, and the pessimism that the
5% derates leave on a path between two groups after common path removal. That
pessimism is half the late-to-early spread of each group, less the spread at
the last cell that the two groups share. Parasitics come from placement, from
the global route stored in the database (``--estimate global_route``) or from
a SPEF (``--spef``). The script fails on a session error, an unparsed line, a
sink without an arrival, a clock without registers, and routed clock nets
timed without a SPEF. On C7's ``cts.odb`` with the pad's output net removed it
stopped with ``clock cell u_pad_clk drives no net`` and exit status 1, and on
``final.odb`` without a SPEF with ``routed clock nets timed without a SPEF``.
One database takes about 20 s with 4 threads::

    python3 tests/clock_tree.py --db build/vtx_chip/final.odb \
        --spef build/vtx_chip/final_slow.spef --out build/clock_tree

C7's tree
---------

All figures are at the slow corner in ns. The placement estimate is the one
the tree stage uses, the global-route estimate the one that the route stage
repairs on, and the final figures use ``final_slow.spef``, which
``finish.tcl`` extracted at 1.12 times the capacitance.

.. list-table:: Register insertion delay of C7, mean and skew by region of the core (3 x 2)
   :header-rows: 1

   * - Group
     - Registers
     - After the tree
     - At global route
     - Final, extracted
   * - upper left
     - 958
     - 3.110, 0.421
     - 3.658, 0.291
     - 3.072, 0.262
   * - upper centre
     - 1,965
     - 2.993, 0.332
     - 3.531, 0.328
     - 2.961, 0.347
   * - upper right
     - 1,306
     - 2.998, 0.198
     - 3.564, 0.237
     - 2.939, 0.210
   * - lower left
     - 1,944
     - 2.977, 0.189
     - 3.538, 0.231
     - 2.932, 0.222
   * - lower centre
     - 1,172
     - 2.993, 0.127
     - 3.536, 0.102
     - 2.952, 0.216
   * - lower right
     - 269
     - 3.014, 0.190
     - 3.590, 0.202
     - 2.941, 0.197
   * - behind the five clock gates
     - 192
     - 2.650, 0.303
     - 3.085, 0.152
     - 2.602, 0.280
   * - all registers
     - 7,806
     - 2.996, 0.784
     - 3.545, 0.726
     - 2.953, 0.703
   * - SRAM clock pins (18)
     -
     - 1.991, 0.281
     - 2.382, 0.214
     - 1.875, 0.246
   * - lane clock pins (2)
     -
     - 2.014, 0.094
     - 2.384, 0.042
     - 1.962, 0.031

The registers' mean insertion delay is 3.0 ns after the tree and at
sign-off, and the SRAM clocks lead it by 1.0 to 1.1 ns. The lanes' view adds
0.70 to 0.83 ns inside each lane, so the lane registers run about 0.15 ns
ahead of the top's. Nearly every register has 14 cells between the pad and its
clock pin (7,603 of 7,806), all ``sg13g2_buf_8``. The tree holds 1,471 buffers
and 5 clock gates, and no inverter, since the falling-edge branches belong to
``rx_clk`` and ``spi_sclk``.

The pad's own net is the slowest part of the trunk. It runs round ``u_win1``,
which no clock wire can cross, 1,681 um as routed, and the pad drives it with
no buffer::

    u_pad_clk/p2c             0.593
    clkbuf_regs_0_clk/X       0.974   900 um from the pad, drives one buffer
    clkbuf_0_clk_in_regs/X    1.123   root of the register H-tree

Below that root the H-tree's first level alone takes four buffers at 200 um
spacing (1.27 to 1.72 ns), and each later level one or two. The global-route
estimate reads the pad's net and the first buffer at 0.85 ns, against 0.38 ns
extracted, because the router gives the net Metal2 and Metal3, and it puts the
whole tree 0.6 ns later than extraction does.

Because the SRAMs, the lanes and the gated branches leave the register tree
at the pad, their paths to the registers share only the pad (0.59 ns), while
paths between registers share the register root (1.12 ns):

.. list-table:: OCV pessimism after common path removal, C7 final, extracted
   :header-rows: 1

   * - Path between
     - Last common cell, late arrival
     - Pessimism, worst pair of groups
   * - registers of one region, or of two regions
     - ``clkbuf_0_clk_in_regs``, 1.123
     - 0.098 to 0.186
   * - registers and SRAM clock pins
     - ``u_pad_clk``, 0.593
     - 0.180
   * - registers and gated registers
     - ``u_pad_clk``, 0.593
     - 0.214

The 0.3 ns that 5% on each side of a 3.0 ns insertion delay would give is
never reached: common path removal gives back the spread of the shared pad and
root, and the worst pair costs 0.21 ns.

The trunk
---------

A trunk of few strong buffers on long wires reaches the regions sooner than an
H-tree buffered every 200 um, and a deeper common point leaves less
pessimism. The trial's tree stage, ``flow/vtx_chip/cts_trunk.tcl``, was a
variant of ``cts.tcl`` that wrote to ``$CHIP_BUILD``. No stage used it, and it
left the flow in release 1.3; it can be read at commit ``e934867``. It built
the tree as follows:

* The registers are halved three times, across the longer side of each
  group's box at its median, into eight regions of 953 registers.
* The pad drives 395 um along the core's top edge to an entry buffer beside
  ``u_win1``. From there a ``sg13g2_buf_16`` at the middle of the core feeds
  two halves, four quarters and eight taps. A tap sits at the centre of its
  region's registers and every other trunk buffer halfway between the two it
  drives, moved clear of the macros and their keep-outs.
* The SRAM and lane clock pins, the clock gates and the clock muxes' test
  inputs hang on one macro net, buffered at the trunk's root.
* ``clock_tree_synthesis -clk_nets`` gets the eight tap nets, the macro net
  and every other net that clocks registers, with the stock settings
  (clusters of 8, 60 um, buffers every 200 um).
* Regions whose trees came out shallower get ``sg13g2_buf_8`` ahead of their
  tap, one for each 0.13 ns short of the slowest region (10 in all). The rest
  of the stage, the SRAM lead rule, repair and reports, is that of
  ``cts.tcl``.

The trial started from C7's ``place.odb`` in its own build folder and ran the
route stage with ``STOP_AT_GLOBAL_ROUTE`` set, with 4 threads against C7's 8.
The tree stage took 1 min 35 s and the route stage to global route
11 min 35 s. A control kept ``cts.tcl`` unchanged and added only the entry
buffer to ``place.odb`` (1 min 11 s and 10 min 4 s).

.. list-table:: Trial against C7, slow corner for setup and insertion, fast corner for hold (ns)
   :header-rows: 1

   * - Figure
     - C7
     - Trunk
     - Entry buffer only
   * - After the tree, placement estimate
     -
     -
     -
   * - register insertion delay, mean (min to max)
     - 2.996 (2.469 to 3.253)
     - 3.002 (2.793 to 3.499)
     - 3.242 (2.633 to 3.329)
   * - register skew
     - 0.784
     - 0.706
     - 0.696
   * - SRAM lead on the register mean
     - 1.006
     - 0.565
     - 1.052
   * - OCV pessimism, registers of two regions, and worst pair
     - 0.187, 0.223
     - 0.169, 0.182
     - 0.182, 0.223
   * - clock buffers (of them ``buf_16``)
     - 1,471 (0)
     - 1,609 (17)
     - 1,473 (1)
   * - setup and hold before repair, all corners
     - -0.141, -0.165
     - -0.233, -0.408
     - -0.142, -0.273
   * - ``clk`` setup, slow, and hold, fast, after repair
     - +0.125, +0.038
     - +0.097, +0.042
     - +0.100, +0.040
   * - hold buffers
     - 186
     - 182
     - 174
   * - At global route, global-route estimate
     -
     -
     -
   * - register insertion delay, mean (min to max)
     - 3.545 (3.004 to 3.730)
     - 2.623 (2.383 to 3.051)
     - 3.384 (2.901 to 3.514)
   * - register skew
     - 0.726
     - 0.669
     - 0.613
   * - OCV pessimism, registers of two regions, and worst pair
     - 0.192, 0.265
     - 0.156, 0.170
     - 0.188, 0.239
   * - setup and hold before repair, all corners
     - -0.599, -0.094
     - -0.709, -0.061
     - -0.554, +0.003
   * - ``clk`` setup, slow, and hold, fast, after repair
     - +0.060, +0.046
     - +0.172, +0.038
     - +0.044, +0.051
   * - hold buffers at global route
     - 0
     - 40
     - 23
   * - overflow, wire length
     - 0, 4,664,584 um
     - 0, 4,659,948 um
     - 0, 4,659,530 um

After the tree the trunk gains nothing. The placement estimate gives every
clock wire 2.49 ohm/um, so the trunk's long segments cost what the
H-tree's buffers cost: 0.50 ns from the entry to the root (1,093 um) and
0.36 to 0.39 ns for each half. At global route the router puts the trunk on
Metal4 and Metal5 (0.63 to 0.68 ohm/um), the trunk reaches its taps at 1.5
to 1.9 ns with the balance buffers, and the registers come 0.92 ns earlier
than C7's. The entry buffer alone gives 0.16 ns of that, so most of the gain
is the trunk's.
Setup at global route after repair is 0.11 ns better and hold 0.008 ns worse.

The trunk also costs something. The macro tree hangs below the root, so the
SRAM lead falls to 0.57 ns (cts.tcl's rule asks for 0.5 ns), the hold at
the SRAM inputs before repair falls from -0.165 to -0.408 ns, and the gated
registers arrive 0.3 ns after the rest. A variant that fed the macro net from
the entry buffer kept a lead of 0.7 ns but put the registers at 3.13 ns after
the tree. A first version, with no entry buffer and the macro pins on the
taps, reached 2.71 ns after the tree, but its pad drove 820 um round
``u_win1`` as C7's does, and it was not taken to global route. The tree
builder printed ``CTS-0179`` (no path found for a sink pin) for over 1,000
registers while it balanced the taps. Every sink still had an arrival in the
report afterwards. Two repair buffers (``fanout3698``, ``fanout3470``) were
left over the fanout limit of 8 at global route, which C7's ECO would split.

Assessment
----------

The gain rests on the global-route estimate, which puts C7's own tree 0.6 ns
later than extraction does. Most of that error is in the pad's net on Metal2
and Metal3, while the trunk's long nets are on Metal4 and Metal5, so the trunk
probably keeps a gain of about 0.3 to 0.5 ns of insertion delay once routed
and extracted. The pessimism falls by about 0.04 ns. Detailed routing,
extraction, the ECO and sign-off were not run, so neither figure is
confirmed, and neither were the fast corner's insertion delay, the shift and
BIST modes, or the port skew of the ``tx`` outputs.

C7 already passes every timing check (setup +0.173 ns, hold +0.053 ns), and
the trunk's one clear gain at global route, 0.11 ns of setup, buys no check
that fails. It adds 138 clock buffers, halves the SRAM lead and moves the
gated registers late. A full run through sign-off is not worth it now. The
variant stays available if a later change needs setup margin on the core
clock, and the SRAM lead would then need to be restored first.

Gated tree of release 1.2
-------------------------

Release 1.2 gates the clock of 6,404 of the top's registers (section
"Release 1.2" of the power record). The tree builder hangs every clock gate
on the macro tree, beside the SRAM and lane clock pins, and gives each gate
an H-tree of its own below. On the first trial the gated registers arrived
0.16 to 0.66 ns after the free ones of their region, and 1,266 hold buffers
went in after the tree. Three steps of the tree stage fix that: each gate is
split into copies of at most eight registers at placement, each copy drives
its registers through exactly one ``sg13g2_buf_4``, and delay buffers ahead
of the register tree's root bring the free registers level with the gated
ones (three on ``clk``, two on ``rx_clk`` in C13). The leaf buffers of the
whole tree become ``sg13g2_buf_4``.

``tests/clock_tree.py`` now also reports gated registers against the free
ones of their region, the gates' lead and enable setup slack, the OCV
pessimism between a gate's registers and the free ones, and whether every
gate's test input is driven from the scan enable through buffers only. It
fails over 0.25 ns of offset or 0.30 ns of pessimism in any region, or on a
gate that is not test-enabled. The bounds lie between the balanced tree
(below) and the first trial's tree, which fails them (offsets +0.16 to
+0.66 ns). C11's own tree fails the offset bound too, because its five SRAM
read-register gates hang on the macro tree and their registers arrive 0.31
to 0.39 ns early. ``make own-faults`` ties one gate's test input low and sees
the check fail.

.. list-table:: Core clock tree of C11, C13 and C17, slow corner, extracted (ns)
   :header-rows: 1

   * - Figure
     - C11
     - C13
     - C17
   * - Registers behind clock gates
     - 192 of 7,806
     - 6,171 of 7,806
     - 6,171 of 7,806
   * - Clock gates on ``clk``
     - 5
     - 1,018
     - 1,018
   * - Clock buffers on ``clk``
     - 1,471 ``buf_8``
     - 302 ``buf_8``, 1,568 ``buf_4``
     - 319 ``buf_8``, 1,577 ``buf_4``
   * - Cells from the pad to a register
     - 8 to 14 (14 for 7,603)
     - 14 to 17 (14 for 5,899)
     - 14 to 17 (14 for 5,822)
   * - Register insertion delay, mean
     - 2.964
     - 3.168
     - 3.160
   * - Skew over all registers
     - 0.749
     - 1.218
     - 0.946
   * - Gated less free registers, worst region
     - -0.385
     - +0.219 (lower right), -0.169 (upper left)
     - +0.176 (lower right), -0.168 (upper left)
   * - Gated-to-free pessimism, worst region
     - 0.215
     - 0.286
     - 0.274
   * - SRAM clock lead on the register mean
     - 1.098
     - 0.432
     - 0.447
   * - Enable setup slack at the gates, least
     - 6.231
     - 0.623
     - 0.461

The latest registers of C13 (up to 4.10 ns) sit behind gate copies whose
registers lie far apart. ``_60709_`` drives the seven BIST result registers,
spread over more than a millimetre, and its one ``buf_4`` drove 0.26 pF. The
clock slew at 15 such registers reached 257 ps at the typical corner, over
sign-off's 150 ps. From run C14 on, a gate whose
registers spread over more than 300 um (half the perimeter of their bounding
box) keeps the tree builder's branch, which applies to 13 copies at the top
and one in the lane. The SRAM pins' lead of 0.432 ns on the registers' mean
is below the 0.5 ns that the tree stage aims for after the tree, and the
SRAM input hold still passes at sign-off in every mode and corner.

In C17 the BIST result registers behind ``_29852_`` still slewed 0.24 to
0.26 ns at the slow corner on the routed wires, behind two ``buf_4`` leaves of
a spread gate, and ``bist_start`` 0.24 ns at the end of a 370 um trunk wire.
The ECO now reads every register's clock slew on the extracted wires and,
over 0.18 ns, makes a driver of ``buf_4`` or smaller a ``buf_8`` or puts a
``buf_4`` beside the register (two drivers and one register in C17). No
register clock pin of C17 slews more than 0.168 ns at the slow corner. Its
latest register arrives at 3.81 ns, against 4.10 in C13, and the skew over
all registers is 0.946 ns, against 1.218.

The clean-checkout run C18 of release 1.2 rebuilt C17's databases byte for
byte, and its clock-tree report (``make own-clock-tree``) equals C17's, so
the C17 column stands for release 1.2.

SRAM clock lead of release 1.3
------------------------------

``make own-clock-tree`` now reads each SRAM clock pin's own late arrival at the
slow corner on the final extracted database and fails where it leads the mean
of the ``clk`` registers (7,806 rising-edge flops, clock gates and lanes left
out) by less than 0.5 ns. On C18 it fails: the mean lead of the 18 pins is
0.447 ns, as release 1.2 reported, but ``u_bank3`` leads by 0.128 ns and ten
pins lie below 0.5 ns.

The tree stage's rule judged each pin by the output of the driver it moved
to, on the placement estimate. Read on C18's databases, the lead of each pin
at the tree stage, after routing, after the ECO and at the end:

===================  =====  ======  =====  =====  =====
SRAM clock pin       Tree   Routed  ECO    Final  Loss
===================  =====  ======  =====  =====  =====
u_bank0 A_CLK        0.419  0.553   0.452  0.452  -0.032
u_bank1 A_CLK        0.463  0.564   0.451  0.451  +0.012
u_bank2 A_CLK        0.505  0.590   0.613  0.613  -0.108
u_bank3 A_CLK        0.447  0.098   0.128  0.128  +0.319
u_trk A_CLK          0.507  0.583   0.572  0.572  -0.065
u_win0 A_CLK, B_CLK  0.529  0.659   0.680  0.680  -0.151
u_win1 A_CLK, B_CLK  0.511  0.209   0.225  0.225  +0.286
===================  =====  ======  =====  =====  =====

Most of the loss lies on one branch. ``u_bank3`` and ``u_win1`` hang below
``clkbuf_3_7_0`` and ``clkbuf_3_7_1``, whose output nets were estimated at 439
and 446 um and routed at 1,151 and 1,070 um, which makes the branch 0.34 ns
later than estimated. The rule also leaves out the wire from the driver to the
pin (up to 0.155 ns) and takes the mean over every clock's registers, 0.038 ns
later than ``clk``'s.

Run C19 kept the tree stage's rule and moved, in the ECO, every SRAM clock pin
that led the extracted mean by less than 0.55 ns up its tree to the first net
whose driver led by 0.7 ns. The first round moved ``u_bank3`` (0.057 ns) and
``u_win1`` (0.175 ns) to ``clknet_3_7_1_clk_in`` and ``u_bank0`` and
``u_bank1`` to ``clknet_5_8_0_clk_in``. After the second round's routing the
latter led by 0.32 ns only, and the third round moved them to
``clknet_4_4_0_clk_in``. The final leads were 0.600 ns and more, and the check
passed, but sign-off failed: the long wire from ``clknet_3_7_1_clk_in`` gave
``u_win1``'s clock pins 0.622 ns of slew (0.595 allowed), and the third round's
route left 13 Metal5 shorts between the supplies and ``clknet_4_4_0_clk_in``.
The extracted func hold read -0.193 ns after the first round and -0.440 ns
after the second. Once the third round had moved ``u_bank0`` and ``u_bank1``
again, its hold repair found no endpoint below +0.047 ns, which points at
those macros' inputs, though the paths were not read.

The tree stage now gives the pins of each SRAM clock net a ``buf_8`` beside
the macro, fed from the first net whose driver leads the register mean by
1.05 ns on the placement estimate, and the ECO moves no SRAM pin. Trial C20
ran that from C19's placement to the final database, at 6 threads, without
streaming or sign-off. The eight buffers hang on ``clknet_3_2_1`` to
``clknet_3_7_1``. At the tree stage the pins led by 0.61 to 0.89 ns, and on
the final extracted database by 0.639 ns (``u_win1``) to 0.938 ns
(``u_bank2``). The ECO needed one round, and the hold buffers fell from 1,682
(C19) to 1,158. The finishing report shows no SRAM clock pin over the slew
limit. One repair buffer, ``fanout11554``, drives nine input pins, the ninth an
antenna diode that the route stage placed. Sign-off's fanout check counts no
antenna diode: on C19 it read at most 8 while ``net1981`` carried 8 gate
inputs and a diode, and ``net4504`` 6 and 8 diodes. It is no miss.

Run C21 built the same tree stage by ``make`` from the floorplan on L16's
views, at the pinned 8 threads, and was signed off. On its final extracted
database every SRAM clock pin leads the mean of the 7,806 registers of
``clk`` (3.188 ns) by 0.503 ns (``u_win1``, all four pins) to 0.976 ns
(``u_bank2``), and ``make own-clock-tree`` passes. Sign-off finds no slew
over its limit at any SRAM clock pin. The ECO took three rounds, and the chip
holds 1,907 clock buffers and inverters and 1,254 hold buffers. ``u_win1``
has 3 ps to spare, the least of any macro.

Run C26, routed with the fitted wire estimates and closed in two ECO rounds,
keeps the same tree stage. On its final extracted database the SRAM clock
pins lead the register mean (3.231 ns) by 0.590 ns (``u_bank1``) and more,
0.770 ns on average, and ``tests/clock_tree.py`` passes. The chip holds 1,903
clock buffers and inverters and 856 hold buffers, against C21's 1,907 and
1,254, because the route stage now leaves the ECO little to repair.

Release 1.3's clean-checkout run C28 gave the same least lead in ``make
own-clock-tree`` inside ``make -j2 signoff``, 0.590 ns at ``u_bank1``,
against the same register mean of 3.231 ns; the largest was 0.964 ns, at
``u_win1``'s port A.

