Implementation flow
===================

Inquill-VTX is built at two levels. ``vtx_lane`` is synthesized, placed and
characterized on its own, and ``vtx_chip`` reads its abstract LEF and one
Liberty view per corner, with the lanes as fixed blocks. Both levels run the
same Yosys script and their own OpenROAD scripts, one per stage, each stage
writing a database that the next one reads. Everything is driven by the
Makefile from the root of the checkout, and all output lands in ``build/``.
The chip's hand-off views, constraints and figures are given in the
integration notes.

Building
--------

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Leaves
   * - ``synth-lane``
     - ``flow/synth.tcl`` on the files of ``designs/vtx_lane.json``
     - ``build/vtx_lane/synth.v`` and its statistics
   * - ``place-lane``
     - ``flow/vtx_lane/floorplan.tcl``, ``pdn.tcl`` and ``place.tcl``
     - ``floorplan.odb``, ``pdn.odb``, ``place.odb`` and ``reports/``
   * - ``cts-lane``
     - ``flow/vtx_lane/cts.tcl`` after ``place-lane``
     - ``cts.odb``
   * - ``route-lane``
     - ``flow/vtx_lane/route.tcl``
     - ``grt.odb``, ``route.guide``, ``route.odb``
   * - ``gds-lane``
     - ``flow/vtx_lane/finish.tcl``, then ``flow/lib/stream_gds.py`` in KLayout
     - ``final.odb``, ``.def``, ``.v``, ``.sdc``, ``.spef`` and ``.gds``
   * - ``views-lane``
     - ``flow/vtx_lane/views.tcl``, ``margins.tcl`` and ``check_arcs.py``
       once for each corner, on ``final.odb``
       (``LANE_VIEW_STAGE=place`` takes ``place.odb``)
     - ``vtx_lane.lef`` and ``vtx_lane_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - ``synth-chip``
     - ``flow/synth.tcl`` on the files of ``design.json``, the lane a black box
     - ``build/vtx_chip/synth.v`` and its statistics
   * - ``floorplan-chip``, ``place-chip``
     - ``flow/vtx_chip/floorplan.tcl``, ``pdn.tcl``, ``place.tcl``
     - ``build/vtx_chip/floorplan.odb``, ``pdn.odb``, ``place.odb``, ``place.def``
   * - ``cts-chip``, ``route-chip``
     - ``flow/vtx_chip/cts.tcl``, then ``route.tcl``
     - ``cts.odb``, ``grt.odb``, ``route.odb``
   * - ``eco-chip``
     - ``flow/vtx_chip/extract.tcl`` and ``eco.tcl`` on ``route.odb``, then
       on ``eco.odb`` for up to four more rounds
     - ``route_slow.spef``, ``route_fast.spef``, ``eco.odb``, ``eco_slow.spef``,
       ``eco_fast.spef``
   * - ``final-chip``
     - ``flow/vtx_chip/finish.tcl``
     - ``final.odb``, ``.def``, ``.v``, ``.sdc`` and SPEF at three scalings
   * - ``gds-chip``
     - ``flow/lib/stream_chip_gds.py``, then ``flow/lib/seal_fill.py``, both in
       KLayout with the kit's set-up
     - ``streamed.gds``, ``final.gds``
   * - ``eco1-source``
     - copies ``rtl/``, ``tb/``, ``model/``, the case generator and the cases
       to ``build/eco1`` and applies the patches of ``eco/frame_loss``
     - the patched sources and ``build/eco1/design.json``
   * - ``synth-eco1``
     - ``flow/synth.tcl`` on the patched RTL
     - ``build/vtx_chip_eco1/synth.v``, the equivalence reference
   * - ``edit-eco1``
     - ``flow/vtx_chip_eco1/edit.tcl`` on the base chip's ``final.odb``
     - ``placed.odb``, ``edit.odb`` and ``reports/edit_cells.txt``
   * - ``route-eco1``
     - ``flow/vtx_chip/extract.tcl``, then ``flow/vtx_chip_eco1/check.tcl``
       in ``func`` and ``shift``, and ``repair.tcl`` where a target is
       missed, for up to five rounds
     - ``eco.odb``, ``eco_slow.spef``, ``eco_fast.spef``,
       ``reports/round_N.txt``
   * - ``final-eco1``, ``gds-eco1``
     - ``flow/vtx_chip/finish.tcl``, ``stream_chip_gds.py`` and
       ``seal_fill.py``, as for the base chip
     - ``build/vtx_chip_eco1/final.*``, ``final.gds``
   * - ``report-eco1``, ``stream-eco1``
     - ``flow/vtx_chip_eco1/report.tcl``, and the stream outputs of the ECO
       chip one corner a session
     - ``reports/new_nets.txt``, ``reports/stream_*.txt``
   * - ``eco2-source``, ``synth-eco2``
     - copies the sources as ``eco1-source`` does, applies the patches of
       ``eco/frame_loss`` and then those of ``eco/frame_ready``, and
       synthesizes the copy
     - ``build/eco2/``, ``build/vtx_chip_eco2/synth.v``
   * - ``edit-eco2`` to ``gds-eco2``
     - ``flow/vtx_chip_eco2/edit.tcl`` on the ECO chip's ``final.odb``, then
       the rounds, final stage and GDS of the first ECO on
       ``build/vtx_chip_eco2``
     - ``build/vtx_chip_eco2/``, as for the ECO chip
   * - ``chip3-source``
     - copies the sources as ``eco1-source`` does, applies the patches of
       both ECOs and the derivative's case generator patch, sets ``LANES``
       to 3 in the copy's package and puts the derivative's cases in
     - ``build/chip3/`` and ``build/chip3/design.json``
   * - ``synth-chip3`` to ``gds-chip3``
     - ``flow/synth.tcl`` on the copy, ``flow/vtx_chip3/floorplan.tcl``
       (with its ``pads.tcl`` and ``macros.tcl``), then the chip's
       ``pdn.tcl`` to ``finish.tcl`` and the GDS scripts on
       ``build/vtx_chip3``
     - ``build/vtx_chip3/``, as for the base chip
   * - ``own-checks``
     - the project's own checks (``own-four-state-rtl`` and the rest), on
       the chip level that ``OWN_LEVEL`` names (``own-checks-eco1``,
       ``own-checks-eco2`` and ``own-checks-chip3`` for the ECO chips and
       the derivative)
     - ``build/own/``, ``build/own_eco1/``, ``build/own_eco2/``,
       ``build/own_chip3/``
   * - ``check-floorplan``
     - ``tests/check_floorplan.py`` on the placed chip, after ``place-chip``
     - its verdict on the console
   * - ``ci-flow``
     - the lane through placement, then ``flow/lib/ci_checks.tcl``
     - ``build/ci/``
   * - ``early``
     - ``signoff run --early`` on the placed lane and the synthesized chip
     - ``build/signoff/vtx_lane.early``, ``build/signoff/vtx_chip.early``
   * - ``signoff``
     - the levels of ``SIGNOFF_LEVELS`` (lane, base chip, both ECO chips and
       derivative unless set) to GDS, ``signoff run`` on each, then the own
       checks on each chip database among them
     - ``build/signoff/LEVEL``, ``build/own/``, ``build/own_eco1/``,
       ``build/own_eco2/``, ``build/own_chip3/``
   * - ``clean``
     - removes both levels' build folders
     -

A stage reruns when the content of its inputs changes, never because of a
file date. Each stage leaves a stamp in ``build/LEVEL/stamps/`` named after a
hash of its scripts, its constraints and the stamp of the stage before it, so
a fresh checkout of the same sources over an existing build folder reruns
nothing. A stamp is dropped when the database it stands for is missing. A
chip stage's hash covers its own script, the scripts that it sources
(``libs.tcl``, ``pads.tcl``, ``macros.tcl``, ``flow/lib/scan_stitch.tcl``) and
the constraints that it reads. Logs are in ``build/LEVEL/logs/``, and each
stage's start and end in ``build/LEVEL/stage_times.txt``. Every stage runs
OpenROAD with 8 threads (``THREADS``), which is pinned because a stage's result
depends on its thread count. Sign-off of the lane runs with 4, and every
``signoff run`` writes to its own folder.

Synthesis
---------

The RTL is read by ``read_slang`` and flattened. Liberty of the slow corner
(``sg13g2_stdcell_slow_1p08V_125C``) maps the logic, and the pads and SRAM
macros enter as black boxes from their own Liberty files. Kit cells that the
RTL instantiates (clock gates, clock muxes) are kept as written. Registers are
renamed after the nets they drive before flip-flop mapping, so every flip-flop
keeps its RTL name for equivalence and for the timing reports.

ABC runs a delay-oriented script (``strash``, ``dch``, ``map -B 0.9``, then
buffering and sizing) against the 8.333 ns period, with ``sg13g2_buf_4`` as the
driver. Pads, clock gates and delay cells are kept out of mapping, because
ABC would otherwise use input pads as buffers. The buffers that ABC inserts are removed
at the floorplan, so cell count and area are reported both with and without
them (``synth_stat_cells.txt`` and ``synth_stat_no_buffers.txt``).

Registers that share a clock and a load enable, at least four of them, get a
clock gate in place of their feedback multiplexers (Yosys ``clockgate`` with
``sg13g2_slgcp_1``, ahead of flip-flop mapping). The gate's test input is tied
low at synthesis and driven from the scan enable once the chains are
stitched, so every gated flop shifts. The SPI registers stay ungated, because
they draw 0.03 mW in all and in shift mode their clock arrives through the SPI
clock mux about 1 ns after the core registers that lead into them along the
chains. The top has 381 inferred gates over 6,404 registers and the lane 24
over 982, besides the five SRAM read-register gates of the RTL.

At the top, the lane is blackboxed and its instances lose the local
parameters that the front end attaches to them, because the back end's netlist
reader accepts no parameters on a cell.

Lane footprint and pins
-----------------------

The core outline was computed at the floorplan from the cell area after buffer
removal and scan replacement, at the starting utilization of 52% and twice as
wide as it is high, on the 0.48 um site and the 3.78 um row. The clock gates
took a tenth of the cell area away, so the outline is now held at the one
that this rule gave before them, 889.92 x 446.04 um, which the chip's
floorplan follows. A margin of two rows surrounds the core. ``LANE_CORE``
overrides the outline with a core width and height.

The lane sits in band 1, under the crossbar row, and the pairs come down the
free column to the right of strip B. Both lie above the lane, so every signal
pin is on the north edge, on Metal4, at least two tracks apart.

.. list-table::
   :header-rows: 1

   * - Ports
     - North edge, from the west
     - Faces
   * - ``out_valid``, ``out_reason``, ``out_bin``, ``scan_*``
     - 0 to 30% of the width
     - the crossbar and the bank pipelines
   * - ``cfg_*``, ``clk``, ``rst_n``
     - 30 to 45%
     - the register file, through the crossbar row
   * - ``in_valid``, ``in_track_a``, ``in_track_b``
     - 45 to 100%
     - the pair scheduler, down the free column

The supplies are TopMetal1 straps, 2.2 um wide at a 50.4 um pitch, joined to
the Metal1 rails by via stacks. They extend to the block edge and are the
lane's ``VDD`` and ``VSS`` pins, which the top's TopMetal2 straps cross. The
lane has no ring. Signals use Metal2 to Metal5, so TopMetal1 over the lane
carries power only.

Scan flops replace every flip-flop at the floorplan, before the power grid is
built, because ``scan_replace`` crashes on this kit once a grid exists. After
global placement ``flow/lib/scan_stitch.tcl`` joins them into four chains that
run row by row, alternating in direction, from ``scan_in[i]`` to
``scan_out[i]``, with lengths equal to within one flop. The lane has no
synchronizer, so no chain can end on one.

``flow/lib/gate_clusters.tcl`` then splits every inferred clock gate into
copies that each drive at most eight flops, halving each group across its
longer side until it fits, and places each copy at the centre of its flops.
A gate then stands where a leaf buffer of the tree would, and every gated flop
sits the same depth below the tree. The lane then has 165 gates, the top
1,079 and the five of the RTL.

Placement
---------

Placement buffers the ports, places for timing, stitches the chains, repairs
slew, capacitance and fanout, and then repairs setup at the slow corner before
legalizing. Timing is reported at the slow corner with 5% derates, 0.25 ns of
setup uncertainty and an ideal clock, in ``reports/place_setup.rpt`` and
``reports/place_hold.rpt``.

Lane back end
-------------

The clock tree, routing and finishing stages load the slow and the fast
Liberty in one session (``flow/vtx_lane/corners.tcl``), so that setup is
repaired at the slow corner and hold at the fast one. Each stage reads the
lane's constraints once the tree exists with ``clock_tree_built`` set, and the
port delays then count from the mean clock arrival at the lane's registers.

Each scan input first gets an ``sg13g2_buf_2`` at its pin, because the chains
are stitched after placement has buffered the ports. Liberty's fanout limit of
8 applies to clock nets as well, so leaf clusters hold at most 8 flops within
60 um and the trunk is buffered every 100 um. The tree builder adds no dummy
loads, and it hangs the clock gates on a tree of their own beside the register
tree, balanced against it by delay buffers of its own.

The tree builder gives each gate's few flops an H-tree of up to three buffers,
so gated flops would land up to 0.6 ns apart. ``flow/lib/gated_tree.tcl``
replaces each such branch by exactly one ``sg13g2_buf_4`` where the gate's
flops lie within 300 um (half the perimeter of their bounding box). A more
spread group keeps the builder's branch, because one ``buf_4`` over a
millimetre of wire gave 257 ps of clock slew at the typical corner in run
C13, against 150 ps allowed. The tree stage also sizes every
leaf buffer of the tree, which drives at most eight clock pins nearby, from
``sg13g2_buf_8`` to ``sg13g2_buf_4`` (half the internal power, within
the slew limit). Where the gated flops then arrive after the free ones, delay
buffers go ahead of the register tree's root until their medians agree within
0.06 ns. After the tree, the constraints are read again, setup is repaired with
0.1 ns of margin and hold with 0.05 ns, and the new cells are legalized.

Signals are routed on Metal2 to Metal5 over the 0.48 um and 0.42 um tracks that
the floorplan makes. Global routing keeps 65% of Metal2, 50% of Metal3 and 15%
of Metal4 and Metal5 in reserve, which leaves the detailed router little to
fix. Slew, capacitance and timing are repaired on the global route's
estimates. These read the reset tree about 0.4 ns faster and long nets' slew
lower than extraction at maximum RC does, so repair keeps a 40% margin on slew
and capacitance and 0.6 ns on setup. Gated flops clock up to 0.16 ns ahead of
the mean, and the reset's recovery check at those flops needs that margin
(0.4 ns left it 0.022 ns short in run L10). Antennas are then repaired with jumpers and
``sg13g2_antennanp`` diodes. The lane is judged at this point, before the
detailed router starts.

Plain fill cells (``sg13g2_fill_8`` to ``sg13g2_fill_1``) are placed before
detailed routing, which then routes around them. Decap cells are left out,
because they break Metal1 spacing on this kit. Nets that still break an
antenna rule after detailed routing get diodes, with the fill taken out and put
back, and are routed again, up to three times.

``finish.tcl`` writes the database, DEF, netlist and constraints before any
extraction, because extraction drops the router's patches. It then extracts
with the platform's OpenRCX rules, writes the SPEF and reports both corners.
``flow/lib/stream_gds.py`` streams the DEF in KLayout with the kit's cell
layouts from the PDK and the platform's layer map, which puts pins on
datatype 2 and their labels on datatype 25. The LEF files are given by full
path, because a relative path would count from the DEF's folder and the vias
would be lost with only a warning. The lane is a block, so it gets neither a
seal ring nor metal fill.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree
     - Global route
     - Extracted
   * - setup WNS, slow corner, registers (ns)
     - +0.199
     - +0.456
     - +0.499
   * - recovery WNS from ``rst_n``, slow corner (ns)
     - +0.133
     - +0.400
     - +0.221
   * - hold WNS, fast corner (ns)
     - +0.149
     - +0.150
     - +0.147
   * - setup TNS (ns)
     - 0
     - 0
     - 0
   * - utilization
     - 56%
     - 57%
     - 57%

The tree has 261 ``sg13g2_buf_8`` in 7 or 8 levels, and its latency at the slow
corner runs from 0.92 to 1.20 ns. Global routing ends without overflow at 41%
of the routing resources and 1,159 mm of estimated wire. The detailed route
has 903 mm of wire and 114,690 vias and ends with no violation. Antenna repair
added one jumper and 110 diodes after global routing and 5 diodes after the
first detailed route, and the final check finds no antenna violation. The
back end takes about 15 minutes on four threads, 13 of them in routing.

Sign-off of the routed lane passes timing in both modes at every corner, with
0.037 ns of setup slack at the slow corner and maximum RC (the recovery of
``rst_n``) and 0.147 ns of hold at the fast corner. Clock skew is 0.20 ns and
the clock slew 61 ps. Routing, antennas, DRC, LVS, the grid and the static drop
(0.07% at 16.4 mW) pass as well. What remains open stands in
``signoff/pending``.

Views
-----

Each view is written in an OpenROAD session that holds only its own corner,
because with several corners loaded every view gets the slow corner's
clock-to-output and hides hold at the top. The constraints are read without a
driving cell on ``clk``, which the timing model would otherwise add to every
arc. The abstract LEF is written once, from the slow session. The views are
taken from the routed database with propagated clocks and extracted
parasitics. ``LANE_VIEW_STAGE=place`` writes them from the placed database
instead, for early work at the top, and those views carry no clock tree
latency and must be taken as estimates.

Every other signal pin meets one buffer as well. The place stage puts each
port buffer of ``buffer_ports`` and each scan-output buffer beside its pin,
the outputs' as ``sg13g2_buf_4``, so the lane's wire lies behind the buffer.
A view lumps the wire between a port buffer and its pin into the pin's
capacitance and drops its resistance. Left where the placer put them, the
buffers sat up to 880 um from their pins, and the views read up to 0.035 ns
more slack than flat timing (run C19, ``runs/lane_views.rst``).

The clock pin is the input of an entry buffer (``sg13g2_buf_8``) that the
lane's tree stage places beside the pin, after the tree is balanced, so the
view's pin capacitance is that buffer's input and a few micrometres of wire,
and the lane's 400 um of clock wire lies behind it. The chip drives each lane's
clock pin from a ``buf_8`` of its own beside the pin, and the views are written
with the slew that it gives there as the input transition of ``clk``: 0.040,
0.026 and 0.018 ns at the slow, typical and fast corners. The entry delay
inside the lane, and the insertion delay that the chip's tree reads from the
view, then follow the layout. The lane's build folder keeps these values in
``views_clock_slew.txt`` for the chip's views check.

OpenSTA's model writer sets the session's derates aside, and it counts the
budget's driving cell into every check arc, which the chip would count again
behind its own driver. It also writes each check as one number, while the
chip's hold buffers give some lane pins over 1 ns of slew, where the lane's
input buffers take several times their nominal delay (run C18: a scalar arc
read 0.19 ns of setup too much). ``flow/vtx_lane/margins.tcl`` therefore times
the inputs again in a session of the same corner, with the derates in place,
every input at an input delay of zero against ``clk`` and driven by a slew
alone, and the clock's uncertainty and the outputs set aside. The setup margin
is the period less the input's setup slack and the hold margin its hold slack
negated, for each edge that reaches a register, at slews of 0.02, 0.1, 0.3,
0.6, 1.0 and 1.6 ns. ``check_arcs.py`` writes them over the model's setup and
hold arcs as tables over the constrained pin's transition, so the check arcs
carry the lane's OCV once. The clock-to-output arcs carry none, because the
chip's 5% derate applies to the lanes' arcs at the top. The writer builds them
from the latest arrival only, but the early arrival at every output is exactly
0.95/1.05 of the late one, so nothing is lost for hold (run C18,
``runs/lane_views.rst``).

``make own-lane-views`` times the chip with the views and flat, in every mode
at the slow and the fast corner, and compares the slack at every lane pin. The
view's slack may exceed the flat slack by 0.020 ns at most and fall below it
by 0.150 ns at most. It also holds the extracted slew at each lane's clock pin
to within 0.020 ns of the value that the views were written with.
OpenSTA drops a coupling capacitor whose node on the net being read is a
hierarchical pin, which the lanes' ports and pins are in a flat session. The
flat sessions of this check and of ``make own-flat-timing`` therefore read
copies of both SPEF files with those capacitors grounded on the net's own
node, and the check fails where the two ways load a chip net at a lane pin
differently by over 1 fF.

Chip back end
-------------

Every stage after placement loads the slow and the fast libraries of the
cells, pads, SRAMs and lane views in one session (``corners.tcl``), repairs
setup at the slow corner and hold at the fast one, and propagates the clocks
once the tree exists. The stream outputs are left out of repair there,
because with both corners loaded the generated ``tx_clk`` takes the fast
corner's latency against slow data. Sign-off times them one corner at a time.

The tree is built with leaf clusters of 8 and trunk buffers every 200 um. The
lanes' clock pins are placed ahead by the insertion delay in their views. The
tree builder hangs the clock gates, SRAM and lane clock pins on a macro tree
beside the register tree, and that tree comes out about 0.5 ns deeper at the
gated flops. The gated branches are rebuilt and the leaves sized as in the
lane, and three ``sg13g2_buf_4`` ahead of the root of ``clk``'s register tree
(two on ``rx_clk``'s) bring the free registers level with the gated ones.
The leaf that drove a lane's clock pin also drives clock gates up to 0.6 mm
away, which gave the pin 0.19 to 0.22 ns of slew at the slow corner (run C18).
Each lane's clock pin therefore gets a ``buf_8`` of its own beside the pin, fed
from that leaf's input, and the leaf stays ``buf_8``. The tree builder
leaves the ``rx_clk`` falling-edge inverter driving its 13 link registers
directly, so a clock inverter's sinks beyond 8 are split into groups, each
behind a ``buf_4``. The SRAM clock pins must lead the registers' mean by
0.5 ns, because the macros' input hold reaches 0.9 ns at the slow corner. The
pins of each clock net of a macro get a ``buf_8`` of their own beside the
macro, fed from the first net up the tree whose driver arrives 1.05 ns before
the registers' mean on the placement estimate: 0.5 ns of lead, 0.2 ns for the
buffer and 0.35 ns that routing added to one branch over its estimate (run
C18). Release 1.2 moved the pins themselves up the tree, and run C19 moved
them again in the ECO from the extracted arrivals, which gave 0.62 ns of slew
at ``u_win1``'s pins and shorts on a rerouted net. On run C21 the pins led
by 0.503 ns (``u_win1``) to 0.976 ns (``u_bank2``) on the final extracted
database, and on run C28 (release 1.3) by 0.590 ns (``u_bank1``) to
0.964 ns (``u_win1``).

From the tree stage on, repair reads the constraints, derates and lane views
that sign-off reads, and no margin of its own at the lanes. Hold is repaired
to 0.05 ns at every stage, in both modes, which covers the difference between
the flow's extraction and sign-off's and the 20 ps by which the views may read
above flat timing. Routing uses
Metal2 to Metal5, with a diode beside every lane pin because the lane's
abstract carries no antenna values, and repairs antennas until
``check_antennas`` is clean.

The chip's place and tree stages do not mirror cells to shorten wires
(``optimize_mirroring``). From byte-equal inputs that step gave a different
placement in a checkout at another path (runs C21 and C22), and without it
the place, tree and route stages gave byte-equal databases in both paths.

Repair at global route estimates each wire from its layers. The platform's
values read long Metal5 nets at about half of their extracted capacitance,
Metal2 and Metal3 at four to six times their resistance and Metal4 and Metal5
at about 1.5 times, so on run C21 the routed chip came
out of the route stage 1.67 ns late on weak drivers of long nets, and the ECO
had to recover it. A least-squares fit of the extracted capacitance and
resistance of 15,572 routed nets of C21 against their length on each layer
gave the values that the route stage now uses, with the extraction's factors
of 1.12 (slow) and 0.88 (fast) on capacitance. Metal2 keeps the platform's
capacitance, which lies above the fit.

.. list-table:: Wire estimates at global route (nominal)
   :header-rows: 1

   * - Layer
     - Capacitance (fF/um), platform
     - Capacitance (fF/um), route stage
     - Resistance (ohm/um), platform
     - Resistance (ohm/um), route stage
   * - Metal2
     - 0.169
     - 0.169
     - 2.54
     - 0.44
   * - Metal3
     - 0.183
     - 0.154
     - 1.54
     - 0.44
   * - Metal4
     - 0.166
     - 0.141
     - 0.63
     - 0.44
   * - Metal5
     - 0.086
     - 0.156
     - 0.68
     - 0.44

Vias Via1 to Via4 take 20 ohm, as the technology LEF gives, against the
platform's 2 ohm. Against C21's extraction, nets over 100 fF then read a
median of 1.09 times their estimate (1.49 with the platform's values). Run C24
left the route stage at +0.090 ns setup and +0.010 ns hold on the flow's
extraction (C21: -1.671 ns setup; C23, without the fit: -0.643 ns).

The ECO is a script on the routed database. It reads SPEF with the
capacitance times 1.12 (slow) and 0.88 (fast), as sign-off extracts, moves
each clock inverter to the root of its tree (below the delay buffers ahead of
the register tree), gives it size 8 and lets it
drive the loads of the single buffer below it, splits clock nets over a
fanout of 8, mends slow clock edges at registers (over 0.18 ns at the slow
corner: a driver of ``buf_4`` or smaller becomes ``buf_8``, and a register
behind a stronger one gets a ``buf_4`` beside it), gives each lane output
whose extracted chip wire exceeds 0.1 pF at the slow corner a ``buf_8``
beside the lane's pin, repairs slew, capacitance and setup with the weakest buffers and
the delay cells barred, repairs hold in ``func``, then slew, load and hold in
``shift`` with ``scan_en`` free, legalizes only new and resized cells, and routes again the
nets whose pins moved. Extraction runs in a session of its own, because it
changes the routed wires of the session's database. Every round's result is
extracted, and further rounds follow, each on the last round's database and
its own extraction, while the extracted setup or hold slack of ``func`` is
below zero (``reports/eco_slack.txt``). The stage fails when the fifth round
still leaves a negative slack, so that a net which a round's own rerouting
detours (run C22: ``_11839_`` from 0.151 to 0.589 pF in the third and last
round, -0.727 ns) stops the build before the GDS. Run C24 needed one round.

The buffers at the lane outputs keep the lane views exact at the chip's
pins. A view drives the chip net as a Liberty model, which reads a long net's
wire delay shorter than the lane's own output buffer does in flat timing. On
C24, without them, the views read up to 0.021 ns more slack than flat timing
at lane 1's ``out_bin[5]``, with 0.49 pF of chip wire, against the bound of
0.020 ns, and the largest differences were on the longest wires (0.28 to
0.49 pF on lane 1's ``out_bin`` pins, 0.011 to 0.021 ns).

The scan enable is held at 0 under the functional constraints, so its buffer
tree is repaired for slew and load in ``shift`` only. On C24, whose ECO did
not yet do so, a ``buf_1`` of that tree drove 301.3 fF against the 300 fF
allowed, and sign-off's electrical check failed.

The floorplan reads the bond pad's abstract from ``flow/lib/bondpad_70x70.lef``:
its pin is the TopMetal2 plate and the exit strip, and it has no Metal1 or
Metal2. The GDS takes the kit's square bond pad, 66 um deep in the 70 um
footprint with a 4 um exit strip on Metal3 to TopMetal2, the kit's seal ring
and the project's own fill of Activ, GatPoly and every metal.

Functional ECO
--------------

Release 1.4 (revision 1 of the interface) is a functional change made on
release 1.3's signed-off chip, as a late change reaches a block whose layout
is signed off. Release 1.3's RTL, constraints and stage scripts stay as they
are, so the base chip still rebuilds byte for byte. The RTL and test changes
are patches in ``eco/frame_loss``, which the build applies to a copy of the
sources in ``build/eco1``. The patched RTL is synthesized with the chip's own
script, and that netlist is the equivalence reference of the ECO chip
(``vtx_chip_eco1``). It has exactly two registers more than the base's, and
its other logic differs only where ABC mapped it differently, so the layout
is edited by hand from the RTL's intent rather than by copying cones.

The netlist edit (``flow/vtx_chip_eco1/edit.tcl``) finds every object by
query on the base chip's ``final.odb``:

* The loss events are the Q nets of the registers ``ev_fifo_drop`` and the
  two stations' ``ev_queue_drop``. Their OR (``sg13g2_or3_1``) is placed at
  the mean of the loads that these nets already reach near the counters, so
  only short branches are added to them.
* The inverted frame end is the select of the hold mux in front of header
  flag 0, which the script checks to be a ``mux2`` holding the flag while
  its select is 1. ``lost_seen`` and ``header_flags[2]`` take the same
  structure (an ``a21o`` and a ``mux2``) beside header flag 0, with the
  register names that the patched synthesis gives.
* Header byte 3 leaves on ``tx_data[2]`` when the byte count is 3. A decode
  of the count and the flag is ORed into the pad register's next value,
  which is 0 there in release 1.3. The pad registers load through a clock
  gate that opens on the byte edge, so the term uses ``tx_valid``'s next
  value and leaves the byte edge out.
* ``REVISION`` sets read data bit 0 on a read of address 0x06, by a decode
  of the request registers ORed into that register's next value.
* A new load more than 300 um from every pin of an existing net, or one that
  would take the net over the fanout limit of 8, is fed from a ``buf_2``
  beside the net's nearest load. A new net whose loads lie more than 600 um
  from its driver gets ``buf_4`` repeaters at even steps. The loss events'
  nets already run to the counters, so no new net needs a repeater.
* The two registers are scan flops. They join the clock leaf, the pipeline
  reset net and the scan enable net of header flag 0's trees that have room
  for two more loads, and go into the chain of the nearest register whose
  output feeds its successor's scan input directly, between the two.

New cells are placed in the run of abutting fillers nearest to their
fan-in and fan-out, and only the fillers under a new cell are taken out;
the sites left over beside it are filled again at once. No base cell moves
or changes size. The new nets' loads are then estimated with the route
stage's fitted layer values (``logs/edit.log``), the touched nets are routed
again by incremental global routing and detailed routing, and a net whose
new wire breaks an antenna ratio gets a diode beside the gate pin, placed in
the same way, for up to three passes.

Each round then extracts the layout in a session of its own and checks, in
``func`` and in ``shift`` one session a mode, setup and hold at both corners
and the slew, capacitance and fanout limits (the output pads' own limits,
which sign-off lists as macro pins, aside). Where a target is missed,
``repair.tcl`` repairs setup, hold with the base flow's 0.05 ns margin,
slew, capacitance and fanout in ``func`` and ``shift``, with every base cell
held at its size, places the new cells in free sites and routes the touched
nets again. The stage fails when the fifth round still misses a target.
Fill cells are in place after the last round, and the final stage, the GDS,
its seal ring and its fill are the base chip's scripts.

Sign-off of the ECO chip (``signoff/vtx_chip_eco1.toml``) is the base
chip's configuration with the patched copy's files and bench, the same
limits, a ``[frozen]`` table against the base ``final.odb`` (ports, pins,
pin order, outline, placement and clock tree kept, the two new clock sinks
excepted) and two goals: at most 100 cells added and 500 nets rerouted.

Second functional ECO
---------------------

The frame end of release 1.5 reaches the two-lane part as a second ECO
(``vtx_chip_eco2``) on the ECO chip's signed-off ``final.odb``, whose
sources, scripts and stage-input digests stay as release 1.4 built them. The
patches in ``eco/frame_ready`` follow those of ``eco/frame_loss`` in a copy
of the sources in ``build/eco2``, and the copy's synthesis is the
equivalence reference. The change moves ``last_out`` and ``frame_done`` of
the output stream from the pipeline reset to the chip reset, so the netlist
edit (``flow/vtx_chip_eco2/edit.tcl``) adds no cell. It checks that both
registers are on the pipeline reset's tree and that the chip reset's tree is
another, then connects each register's ``RESET_B`` to the net of the chip
reset's tree with room for one more load nearest to it, and routes the nets
that it touched again. The marks of the first ECO's cells are taken off
first, so that a repair round may touch only cells of the second. The
rounds, the final stage, the GDS, its seal ring and its fill are the first
ECO's and the base chip's scripts on ``build/vtx_chip_eco2``.

Sign-off of the second ECO chip (``signoff/vtx_chip_eco2.toml``) is the ECO
chip's configuration with the second copy's files and bench, the same
limits, a ``[frozen]`` table against the ECO chip's ``final.odb`` (ports,
pins, pin order, outline, placement and clock tree kept, nothing excepted)
and the same two goals.

Three-lane derivative
---------------------

The derivative ``vtx_chip3`` is release 1.4's function with three lanes and
the frame end of release 1.5. Its rules are in ``flow/vtx_chip3/rules.mk``,
which the Makefile includes, so the base chip's and the ECO chip's rules,
stage-input digests and commands stay as release 1.4 built them
(``tests/base_unchanged.sh`` compares two checkouts). The copy of the
sources sets ``LANES`` to 3 in its package, and its bench is the locked
bench with the test patches of both ECOs. The first of them names the
ECO's case folder, so the copy's bench reads its cases from its own folder,
the one line that differs. The second ECO's copy does the same. The
derivative's own overload and hot bank cases replace the two-lane ones
there, and every other run takes the locked cases.

Its floorplan, pad and macro scripts are its own (floorplan document, Three-lane
derivative). The power grid, placement, scan, clock tree, routing, ECO and
finishing are the chip's scripts, run with ``CHIP_BUILD=build/vtx_chip3``,
and the GDS, seal ring and fill are the chip's as well. The tree stage adds
a step after the chip's that feeds the clock muxes' test inputs from the
trunk. The ECO runs the chip's script through ``flow/vtx_chip3/eco.tcl``,
which adds five steps to each round:

* Once the round's incremental global route has started, the registers on
  ``spi_sclk`` or ``rx_clk`` that the stitch put right ahead of a lane's scan
  segment are moved behind the register on ``clk`` that follows the
  segment. The lane's timing view folds the lane's clock latency into its
  scan arcs, and the crossing's maximum delay ignores clock latency, so the
  view and flat timing would disagree by over a nanosecond at a scan pin
  with such a neighbour.
* At the same point, each memory read gate (``u_read_gate.u_icg``) that
  hangs below a leaf buffer of the tree takes its clock from the leaf's
  driver, where that drives fewer than 8 loads, and a leaf left without
  loads is removed. The gate's own tree is three levels deep, so below a
  leaf its registers arrive last on the clock.
* Before the first repair, a ``buf_8`` is placed beside every logic cell
  output that slews more than 1.0 ns with less than 0.3 ns of setup slack.
* A shift-mode repair that stops on an incomplete global route (RSZ-0074) is
  skipped for the round with a note.
* A net of a standard cell that the round's detailed routing leaves without
  wires gets a new global route of the whole design and a further detailed
  routing, once, before the chip's script checks that every net is routed.

The placed lanes are release 1.3's lane, unchanged. The power grid script is
not sized by lane count: its straps cover the core at one pitch, and the
lanes join them from TopMetal2 wherever they lie.

Sign-off of the derivative (``signoff/vtx_chip3.toml``) is the chip's
configuration with the derivative's files, design and limits, nothing else
changed. Its limits are the chip's with the throughput goal at 8.3 M
tracks/s and the die area at most 9,700,000 um2.

CI checks
---------

``make ci-flow`` places the lane and runs ``flow/lib/ci_checks.tcl`` on the
placed database. It fails when ``check_setup`` reports an unconstrained
endpoint, a port without a delay, an unclocked register, a loop or a generated
clock without its master, when a constraint names an object that does not
exist (the session's log is searched for the timer's warning), when a macro is
not fixed, lies outside the core or is rotated, when ``check_placement``
finds an illegal cell, and when an instance has a supply pin without a net or a
grid is broken.
