Lane views against flat timing
==============================

The chip is timed with each lane instance linked to the lane's timing view,
which ``write_timing_model`` writes from the routed lane (Views, in the flow
manual). The own check ``lane-views`` bounds those views at the lane's edge.
Every mode is timed at the slow and the fast corner twice, once with the views and once flat
with both netlists and both levels' extracted wire, and at every lane pin the
view slack minus the flat slack must lie between -0.150 and +0.020 ns. The
check also compares the extracted slew at each lane's ``clk`` pin with the slew
the views were written with. Release 1.2 (chip run C18, lane run L14) is the
first input it was run on, and it fails there as expected::

    python3 tests/lane_views.py --out build/own/lane_views

The twelve OpenSTA sessions ran two at a time on two threads each, in 85 s in
all. Each view session took 10 to 11 s and each flat session 15 to 17 s. The
run ended with ``lane views: FAIL, 46 failures``. Out of bound were 42 of the
48 class rows below (all but hold at the result outputs), and the clock slew
failed at all four lane clock pins.

Pins without a timed path either way are bits 40 to 63 of ``in_track_a`` and
``in_track_b`` on both lanes, which have no load inside the lane, and
``scan_en`` in func and bist, which the mode holds at 0. No pin was timed one
way only.

Results
-------

Each row gives the pin nearest to or furthest outside the bound, over both
lanes, and the range of differences over the class. A positive difference means the
view is optimistic. Bist sources the func constraints and gives the same
figures to the picosecond. The ``clk`` rows take the worst slack over every
boundary pin of the lane, each way, since every path across the edge is
launched or captured on the lane's clock tree.

Link-side data and control inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ======  =====  =====================  =========  =========  ===============  ================
Modes       Corner  Check  Worst pin              View (ns)  Flat (ns)  Difference (ns)  Range (ns)
==========  ======  =====  =====================  =========  =========  ===============  ================
func, bist  slow    setup  lane 0 cfg_par_min[0]  5.021      5.332      -0.311           -0.311 to +0.167
func, bist  slow    hold   lane 0 cfg_par_min[0]  2.107      1.688      +0.419           +0.025 to +0.419
func, bist  fast    setup  lane 0 cfg_vol_x0[7]   6.782      6.687      +0.095           -0.077 to +0.095
func, bist  fast    hold   lane 0 cfg_par_min[0]  0.717      0.592      +0.126           -0.011 to +0.126
shift       slow    setup  lane 0 cfg_par_min[0]  36.688     36.999     -0.311           -0.311 to +0.167
shift       slow    hold   lane 0 cfg_par_min[0]  2.107      1.688      +0.419           +0.025 to +0.419
shift       fast    setup  lane 0 cfg_vol_x0[7]   38.449     38.354     +0.095           -0.077 to +0.095
shift       fast    hold   lane 0 cfg_par_min[0]  0.717      0.592      +0.126           -0.011 to +0.126
==========  ======  =====  =====================  =========  =========  ===============  ================

Result outputs
~~~~~~~~~~~~~~

==========  ======  =====  ====================  =========  =========  ===============  ================
Modes       Corner  Check  Worst pin             View (ns)  Flat (ns)  Difference (ns)  Range (ns)
==========  ======  =====  ====================  =========  =========  ===============  ================
func, bist  slow    setup  lane 0 out_bin[8]     1.441      1.310      +0.131           +0.080 to +0.131
func, bist  slow    hold   lane 0 out_bin[9]     2.905      3.022      -0.118           -0.118 to -0.075
func, bist  fast    setup  lane 1 out_bin[9]     5.775      5.719      +0.057           +0.028 to +0.057
func, bist  fast    hold   lane 0 out_reason[1]  1.330      1.356      -0.026           -0.046 to -0.026
shift       slow    setup  lane 0 out_bin[8]     33.108     32.977     +0.131           +0.080 to +0.131
shift       slow    hold   lane 0 out_bin[9]     2.905      3.022      -0.118           -0.118 to -0.075
shift       fast    setup  lane 1 out_bin[9]     37.442     37.386     +0.057           +0.028 to +0.057
shift       fast    hold   lane 0 out_reason[1]  1.330      1.356      -0.026           -0.046 to -0.026
==========  ======  =====  ====================  =========  =========  ===============  ================

Clock (worst boundary pin of the lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ======  =====  ==========  =========  =========  ===============  ================
Modes       Corner  Check  Worst pin   View (ns)  Flat (ns)  Difference (ns)  Range (ns)
==========  ======  =====  ==========  =========  =========  ===============  ================
func, bist  slow    setup  lane 1 clk  1.276      1.138      +0.139           +0.106 to +0.139
func, bist  slow    hold   lane 0 clk  1.147      0.878      +0.269           +0.257 to +0.269
func, bist  fast    setup  lane 1 clk  5.560      5.520      +0.040           +0.031 to +0.040
func, bist  fast    hold   lane 0 clk  0.401      0.313      +0.089           +0.069 to +0.089
shift       slow    setup  lane 1 clk  23.835     23.675     +0.161           +0.098 to +0.161
shift       slow    hold   lane 0 clk  1.146      0.878      +0.268           +0.257 to +0.268
shift       fast    setup  lane 1 clk  27.692     27.635     +0.057           +0.046 to +0.057
shift       fast    hold   lane 0 clk  0.401      0.313      +0.089           +0.069 to +0.089
==========  ======  =====  ==========  =========  =========  ===============  ================

Scan and reset pins
~~~~~~~~~~~~~~~~~~~

==========  ======  =====  =================  =========  =========  ===============  ================
Modes       Corner  Check  Worst pin          View (ns)  Flat (ns)  Difference (ns)  Range (ns)
==========  ======  =====  =================  =========  =========  ===============  ================
func, bist  slow    setup  lane 1 scan_in[0]  4.630      4.309      +0.322           +0.042 to +0.322
func, bist  slow    hold   lane 0 rst_n       2.779      2.544      +0.235           -0.106 to +0.235
func, bist  fast    setup  lane 0 scan_in[0]  7.094      6.994      +0.101           +0.021 to +0.101
func, bist  fast    hold   lane 0 rst_n       0.809      0.729      +0.080           -0.041 to +0.080
shift       slow    setup  lane 1 scan_in[0]  36.297     35.975     +0.322           +0.042 to +0.322
shift       slow    hold   lane 0 rst_n       6.786      6.551      +0.235           -0.106 to +0.235
shift       fast    setup  lane 0 scan_in[0]  38.761     38.661     +0.101           +0.021 to +0.101
shift       fast    hold   lane 0 rst_n       5.380      5.300      +0.080           -0.041 to +0.080
==========  ======  =====  =================  =========  =========  ===============  ================

The extracted slew at the lane clock pins (worst of rise and fall, any mode)
is 0.217 and 0.189 ns at the slow corner and 0.070 and 0.083 ns at the fast
corner for lanes 0 and 1. The views were written with an ideal edge (0 ns),
and the check reports no ``views_clock_slew.txt`` in the lane folder.

Causes
------

The causes were separated in OpenSTA sessions of the lane alone, which
reproduce the release views to the last digit and write a model once more
with one setting changed, and in ``report_checks -format full_clock_expanded``
on the worst pins of the chip, with views and flat (func, lane 0).

1. Load on ``clk``. The view's pin capacitance (0.064 pF) stands in for the
   lane's clock wire and its two ``sg13g2_buf_8`` inputs. The net from
   ``clkbuf_leaf_205_clk_in`` carries 0.2615 pF with the view and 0.2611 pF
   flat, and the leaf buffer's output arrives within 2 ps both ways at both
   corners. The lane-side wire adds 11 ps (slow) and 9 ps (fast) up to the
   first lane buffer, which the view holds in its arcs. This cause is under
   0.011 ns.

2. OCV inside the lane. The view has no derates. A model written after
   ``unset_timing_derate`` is identical to the release view, so
   ``write_timing_model`` leaves out the 0.95/1.05 of the lane's constraints.
   The view's clock insertion delay is 1.327 ns late and 1.058 ns early at the
   slow corner, 0.561 and 0.456 ns at the fast corner (``max_clock_tree_path``
   and ``min_clock_tree_path`` of ``clk``). Flat, the insertion from the lane's
   first clock buffer to its 1468 registers spans 1.207 to 1.489 ns late and
   1.092 to 1.347 ns early (slow), and 0.496 to 0.607 ns late and 0.449 to
   0.549 ns early (fast). The derates on the capture clock alone cost about
   0.07 ns of hold at the inputs at the slow corner and 0.03 ns at the fast
   corner. Setup at the inputs loses about 0.05 and 0.02 ns.
   The clock-to-output arcs are derated by the chip's own 1.05 and 0.95, as
   the flat paths are, so the outputs carry little of this cause.

3. Clock slew at the pin. The views are written with an ideal edge at
   ``clk``. With the extracted slew set on ``clk`` (0.217 ns slow, 0.083 ns
   fast), every clock-to-output arc and the insertion delay grow by 0.106 ns
   (slow) and 0.033 ns (fast), and every check arc moves by the same amount.
   The view is optimistic by that much for hold at the inputs and for setup
   at the outputs, and pessimistic by that much the other way. At the slow
   corner this is most of the output rows (+0.131 setup, -0.118 hold).

4. Slew and load at the data pins. The lane constraints drive each data input
   with ``sg13g2_buf_4``, and that cell's delay is counted into the scalar
   check arcs. A model written without the driving cell has its hold arcs
   larger and setup arcs smaller by 0.26 (fall) and 0.31 ns (rise) at
   ``cfg_par_min[0]``, 0.20 ns at ``rst_n``, 0.16 to 0.19 ns at ``in_valid`` and
   0.07 to 0.09 ns at ``cfg_dist_cut[6]`` at the slow corner, and by 0.02 to
   0.085 ns at the fast corner. The chip's own driver and wire are timed in
   front of the pin as well, so the buf_4 delay is counted twice. This makes
   hold at the inputs optimistic and setup pessimistic by an amount that
   grows with the pin's internal load, which is why setup at the inputs
   ranges from -0.311 to +0.167 ns.

The worst input pin adds up from these causes. At ``cfg_par_min[0]`` (slow,
hold, falling data), the view requires 0.555 ns of hold at the pin and flat
timing requires the data 0.174 ns later at the register (``input46`` and the
lane wire) against a clock 1.380 ns behind the pin::

    view  3.328 ^ u_core.g_lane[0].u_lane/clk (vtx_lane)
          0.555   3.741   library hold time               slack 2.107
    flat  4.708 ^ u_core.g_lane[0].u_lane/par_min[0]$_DFF_PN0_/CLK
         -0.232   4.334   library hold time               slack 1.688

The driving cell gives 0.259 ns, the ideal edge 0.106 ns, OCV about 0.08 ns
and the clock wire 0.011 ns, 0.456 ns in all against the measured 0.419 ns.
At ``out_bin[8]`` (slow, setup) the arc and the flat path agree at the pin
(6.943 against 6.950 ns), and the chip's first gate behind the pin then takes
0.424 ns with the view and 0.548 ns flat. The lane's ``sg13g2_buf_1`` output
driver drives 0.26 pF of chip wire at a slew of 1.64 ns, and the view drives
that wire as a lumped load.

Latest arrival at the outputs
-----------------------------

The statement that ``write_timing_model`` builds the clock-to-output arcs from
the latest arrival only, so that hold is optimistic at outputs whose paths
differ in length, is refuted for this lane. Each output is the ``Q`` of one
register behind one output buffer. In the lane alone, the early arrival at
every output (nine examined, both corners) is exactly 0.95/1.05 of the late
one, for example 2.645 against 2.924 ns at ``out_valid`` (slow), so the
early and late paths are the same and the difference without derates is
0 ps. Hold at the result outputs is pessimistic in the chip (-0.026 to
-0.118 ns), because of the ideal edge in cause 3.

Fault case
----------

The ``lane-views`` case of the own-check faults scales every clock-to-output
table of the views by 1.05 (114 tables in the slow, typical and fast views)
and runs the check on func::

    python3 tests/own_faults.py --only lane-views --jobs 1 --out build/own/faults

It ended with ``lane-views ok 38 s ... failed as expected (exit 1)``. Hold at
the result outputs, which passes on the release views, then fails with
``FAIL func/slow hold result outputs: 25 of 30 pins out of bound, worst
u_core.g_lane[1].u_lane/out_bin[3] +0.074 ns`` and ``FAIL func/fast hold
result outputs: 10 of 30 pins out of bound, worst
u_core.g_lane[0].u_lane/out_bin[3] +0.029 ns``.

Release 1.3 views on C19
------------------------

The views of run L15 carry an entry buffer at ``clk``, the chip's clock slew at
the pin and check arcs timed with the lane's OCV over the slew at the input
(Views, in the flow manual). Two trials timed them against C18's chip before
the chip was rebuilt, with the check called directly on that build:

* Check arcs as one number per input, computed with the budget's driver slew,
  read 0.188 ns of setup too much at ``in_track_b[30]``, where a chip hold
  buffer gives the pin 1.47 ns of slew and the lane's input ``buf_1`` takes
  0.54 ns. The arcs became tables over six input slews.
* With views written at 0.040 ns of clock slew, C18's leaves gave the pins
  0.147 to 0.174 ns, and every class read about 0.1 ns optimistic at the slow
  corner. Views written at 0.174 ns brought the rows within +0.033 ns but for
  one scan input, so the slew explained the offset. C19 then drives each lane's
  clock pin from a ``buf_8`` of its own.

C19 is the chip rebuilt by ``make`` from its floorplan on L15's views (no lane
margins, hold repaired to 0.05 ns). ``make own-lane-views`` on it:

==============  ======  =====  ==============================  =========  =========  ===============  =======
Class           Corner  Check  Worst pin                       View (ns)  Flat (ns)  Difference (ns)  Outside
==============  ======  =====  ==============================  =========  =========  ===============  =======
link inputs     slow    setup  lane 1 in_track_b[3]            6.790      6.782      +0.008           0
link inputs     slow    hold   lane 0 cfg_par_min[14]          1.122      1.087      +0.035           9
result outputs  slow    setup  lane 0 out_bin[9]               1.799      1.770      +0.029           5
result outputs  slow    hold   lane 1 out_bin[3]               3.196      3.175      +0.022           1
clk             slow    setup  lane 0                          0.086      0.068      +0.018           0
clk             slow    hold   lane 1                          0.373      0.366      +0.007           0
scan and reset  slow    setup  lane 0 scan_out[3]              4.287      4.263      +0.024           1
scan and reset  slow    hold   lane 0 scan_out[0]              2.866      2.810      +0.056           3
link inputs     fast    setup  lane 1 cfg_par_min[14]          7.414      7.409      +0.005           0
link inputs     fast    hold   lane 0 in_track_b[16]           0.320      0.306      +0.015           0
result outputs  fast    setup  lane 0 out_bin[9]               5.641      5.620      +0.021           1
result outputs  fast    hold   lane 1 out_bin[3]               1.177      1.174      +0.003           0
clk             fast    setup  lane 0                          5.051      5.036      +0.015           0
clk             fast    hold   lane 1                          0.068      0.063      +0.006           0
scan and reset  fast    setup  lane 0 scan_out[3]              6.652      6.639      +0.013           0
scan and reset  fast    hold   lane 0 scan_out[0]              1.165      1.149      +0.016           0
==============  ======  =====  ==============================  =========  =========  ===============  =======

The rows are those of ``func``. ``shift`` and ``bist`` give the same
differences. The extracted clock slew at the lane pins is 0.038 and 0.036 ns
at the slow corner and 0.017 and 0.016 ns at the fast corner, against 0.040 and
0.018 ns in the views. The most pessimistic pin reads -0.072 ns, within the
bound. Twenty rows of ``func`` (19 pins) read between 0.021 and 0.056 ns
optimistic, all but one at the slow corner: hold at nine bits of
``cfg_par_min``, setup at five result outputs, and one to three rows each at
``scan_in[0]``, ``scan_out[0]``, ``scan_out[3]`` and ``out_bin[3]``. The check fails, and stands in
``signoff/pending``. The first run of the check on C19 also named
``in_track_a[12]`` (+0.489 ns) and ``scan_in[1]`` (+0.366 ns) of lane 1, which
share one chip net. The check read every lane-side load of that net for
each pin, and now reads the lane's own net behind the pin, on which both lie
within the bound.

Trial C20, the same views on a chip whose SRAM clocks changed, gives the
same rows within 3 ps (worst +0.056 ns at ``scan_out[0]``, hold at the slow
corner), and the clock slew at the lane pins reads 0.038 and 0.039 ns (slow)
and 0.017 ns (fast), so the misses belong to the views rather than to one
layout. One path of the worst row was read. At ``scan_out[0]`` of lane 0
(slow hold, into ``u_hist.upd_inc_hi[2]/SCD``) the view's clock-to-output arc
gives 2.468 ns after the early derate, where flat timing gives 2.427 ns to
the same pin through ``scan_out_buffer_0`` (a ``buf_1``). The view sees
0.153 pF on that driver (its pin capacitance of 0.1125 pF, the lane's own wire,
plus the chip's net), flat timing 0.139 pF. Whether the view counts the
boundary node twice or flat timing drops part of the chip's net where the two
SPEF files join was not found. The other rows were not read path by path. The likely causes are
the lumped pin capacitance of a long lane-side wire (0.2 pF at
``cfg_par_min``) against the distributed wire of flat timing, which sets the
slew that the hold tables are read at, and the output arcs, which evaluate
the driver's table at the chip's load without the lane-side wire's
resistance. The folded-derate fault case still fails as expected on C19's
views (35 s), though its words are weaker now, because hold at the result
outputs already fails by 2 ps at the slow corner.

Coupling at the boundary nodes
------------------------------

The worst row on C19 came from the flat way, not from the views. In a flat
session the lane's ports and the chip's lane pins are hierarchical pins, and
OpenSTA drops a coupling capacitor whose node on the net being read is such a
pin, while it grounds every other one. At ``scan_out[0]`` of lane 0 the flat
session read 0.1389 pF on the output driver, the views' session 0.1525 pF. The
difference is one 0.0136 pF capacitor in the lane's SPEF between the port node
and a neighbouring lane net. In the lane's slow SPEF 76 coupling entries touch
a port node, and in the chip's 3,032 touch a lane pin.

``flat_timing.py`` and the flat way of ``lane_views.py`` now read copies of
both files in which each such capacitor is grounded on the net's own node, as
the timer treats all others. With the copies the flat total at ``scan_out[0]``
is 0.1525 pF and its hold difference -0.006 ns (view 2.866 ns, flat 2.871 ns).
``lane_views.py`` also compares the total capacitance of the chip net at every
lane pin between the two ways and fails over 1 fF. Reading the files unchanged
fails that comparison at 10 pins of C19, worst ``scan_out[0]`` (the
``lane-views-coupling`` case of the own-check faults, 16 s).

C19 and L15 timed again with the grounded copies, func:

==============  ======  =====  ==============================  =========  =========  ===============  =======
Class           Corner  Check  Worst pin                       View (ns)  Flat (ns)  Difference (ns)  Outside
==============  ======  =====  ==============================  =========  =========  ===============  =======
link inputs     slow    setup  lane 1 in_track_b[3]            6.790      6.782      +0.008           0
link inputs     slow    hold   lane 0 cfg_par_min[14]          1.122      1.087      +0.035           9
result outputs  slow    setup  lane 0 out_valid                0.086      0.057      +0.029           6
result outputs  slow    hold   lane 1 out_bin[10]              2.887      2.888      -0.001           0
scan and reset  slow    setup  lane 0 scan_out[3]              4.287      4.263      +0.024           3
scan and reset  slow    hold   lane 1 scan_in[1]               0.856      0.850      +0.006           0
link inputs     fast    hold   lane 0 in_track_b[16]           0.320      0.306      +0.015           0
result outputs  fast    setup  lane 0 out_bin[9]               5.641      5.620      +0.021           1
==============  ======  =====  ==============================  =========  =========  ===============  =======

Hold at the outputs now lies within 2 ps, and setup at ``out_valid`` became the
worst output row, because the flat way now loads it fully. Flat timing of C19
with the same copies gives +0.057 ns of setup in func at the slow corner on
that path, 0.029 ns below sign-off's +0.086 ns, so ``make own-flat-timing``
fails there too.

One path was read. ``out_valid`` of lane 0 leaves the lane through
``output214``, a ``sg13g2_buf_1`` that the placer put 650 um from the pin, and
that drives 0.29 pF at 1.83 ns of slew. The view gives 7.170 ns at the pin and
the chip's first gate 0.437 ns more (7.607 ns). Flat timing gives 7.066 ns at
the buffer's output and 7.632 ns at the same gate. The view lumps the lane's
wire between the buffer and the pin into the pin's capacitance, so it drops
that wire's resistance between a weak driver and the chip's loads. The
``cfg_par_min`` pins carry 0.19 pF of lane wire in the same way, ahead of an
input buffer placed 880 um from the pin (``input51`` at
``cfg_par_min[14]``). These rows were not read path by path.

Port buffers beside the pins
----------------------------

The lane's place stage now puts each input, output and scan-output buffer
beside its pin, the outputs' buffers sized ``sg13g2_buf_4``, so each pin meets
one buffer and the lane's wire lies behind it (Views, in the flow manual).
Run L16 is the lane rebuilt so. Its views, timed against C19's chip (built on
L15) with the check called directly on that build, in func:

==============  ======  =====  ==============================  =========  =========  ===============
Class           Corner  Check  Worst pin                       View (ns)  Flat (ns)  Difference (ns)
==============  ======  =====  ==============================  =========  =========  ===============
link inputs     slow    setup  lane 1 in_track_b[30]           5.974      5.967      +0.007
link inputs     slow    hold   lane 0 cfg_vol_z0[9]            1.291      1.292      -0.001
result outputs  slow    setup  lane 0 out_reason[1]            1.466      1.461      +0.005
result outputs  slow    hold   lane 1 out_bin[10]              2.751      2.750      +0.002
clk             slow    setup  lane 0                          1.244      1.240      +0.004
clk             slow    hold   lane 0                          0.546      0.550      -0.004
scan and reset  slow    setup  lane 0 scan_in[0]               5.054      5.045      +0.009
scan and reset  slow    hold   lane 1 scan_out[2]              1.796      1.796      -0.000
link inputs     fast    setup  lane 1 cfg_vol_z0[9]            7.059      7.055      +0.004
link inputs     fast    hold   lane 0 cfg_par_min[7]           0.388      0.389      -0.001
result outputs  fast    setup  lane 0 out_reason[0]            5.551      5.545      +0.005
result outputs  fast    hold   lane 1 out_bin[10]              1.099      1.099      +0.000
clk             fast    setup  lane 0                          5.412      5.409      +0.003
clk             fast    hold   lane 1                          -0.068     -0.067     -0.001
scan and reset  fast    setup  lane 1 scan_in[0]               7.228      7.224      +0.004
scan and reset  fast    hold   lane 1 scan_out[2]              0.647      0.647      -0.000
==============  ======  =====  ==============================  =========  =========  ===============

Every row lies within -0.004 and +0.009 ns, and the check passes in func. The
negative hold at the fast corner is C19's, whose repair was made for L15's
lanes; the chip is rebuilt from its floorplan on L16's views (run C21).

Release 1.3 views on C21
------------------------

C21 is the chip rebuilt by ``make`` from its floorplan on L16's views.
``make own-lane-views`` on it passes, each of its twelve sessions taking 10 to
16 s:

==============  ======  =====  ==============================  =========  =========  ===============
Class           Corner  Check  Worst pin                       View (ns)  Flat (ns)  Difference (ns)
==============  ======  =====  ==============================  =========  =========  ===============
link inputs     slow    setup  lane 1 cfg_vol_z0[3]            5.338      5.331      +0.006
link inputs     slow    hold   lane 0 cfg_dist_cut[4]          1.367      1.369      -0.001
result outputs  slow    setup  lane 1 out_bin[1]               2.009      1.991      +0.018
result outputs  slow    hold   lane 0 out_bin[1]               2.614      2.614      -0.001
clk             slow    setup  lane 0                          1.262      1.259      +0.004
clk             slow    hold   lane 1                          0.453      0.457      -0.003
scan and reset  slow    setup  lane 0 scan_in[0]               4.836      4.829      +0.008
scan and reset  slow    hold   lane 1 scan_out[3]              2.221      2.222      -0.000
link inputs     fast    setup  lane 0 in_track_a[19]           7.597      7.593      +0.004
link inputs     fast    hold   lane 1 in_track_a[35]           0.239      0.240      -0.001
result outputs  fast    setup  lane 1 out_bin[1]               5.725      5.705      +0.019
result outputs  fast    hold   lane 0 out_bin[8]               1.123      1.123      -0.001
clk             fast    setup  lane 1                          5.603      5.599      +0.004
clk             fast    hold   lane 0                          0.059      0.060      -0.001
scan and reset  fast    setup  lane 0 scan_in[0]               6.961      6.949      +0.012
scan and reset  fast    hold   lane 1 scan_out[2]              0.685      0.685      -0.000
==============  ======  =====  ==============================  =========  =========  ===============

The rows are those of ``func``. ``shift`` and ``bist`` give the same
differences. Every pin lies within -0.003 and +0.019 ns, and no two ways load
a boundary net differently by over 1 fF. The extracted clock slew at the lane
pins is 0.038 and 0.037 ns at the slow corner and 0.016 ns at the fast corner,
against 0.040 and 0.018 ns in the views. The nearest row to the bound is setup
at ``out_bin[1]`` (+0.019 ns), one ps inside it. It was not read path by path.
Flat timing of C21 equals sign-off's worst slack in every mode and corner
within 7 fs (``make own-flat-timing``).

Long chip wires at lane outputs, runs C24 and C26
-------------------------------------------------

C24 was routed with the fitted wire estimates, and its placement put the
histogram logic far from lane 1. The check failed there in every mode at
the fast corner: setup at lane 1's ``out_bin[5]`` read 5.808 ns with the
views and 5.787 ns flat, +0.021 ns against the bound of +0.020. The path was
read both ways. The pin drives 0.49 pF of chip wire to ``_37632_/B``. The
view's output arc reaches the pin 9 ps after the flat path does, but the wire
beyond it takes 0.274 ns behind the view's Liberty driver and 0.298 ns behind
the lane's own ``buf_4``, and the slower edge at the gate adds the rest. The
largest differences were on the longest wires, though not in strict order:

==============================  ==================  ===============
Lane output (C24)               Chip wire (pF)      Difference (ns)
==============================  ==================  ===============
lane 1 ``out_bin[5]``           0.492               +0.021
lane 1 ``out_bin[6]``           0.387               +0.016
lane 1 ``out_bin[0]``           0.358               +0.016
lane 1 ``out_bin[8]``           0.391               +0.015
lane 1 ``out_bin[1]``           0.278               +0.012
lane 0 ``out_bin[1]``           0.108               +0.012
==============================  ==================  ===============

The ECO of C26 therefore puts a ``buf_8`` beside each lane output whose
extracted chip wire exceeds 0.1 pF at the slow corner (21 outputs), so that
the lane drives a short wire only. On C26, with the views of L16, ``make
own-lane-views`` (run as ``tests/lane_views.py`` on C26's build) passes, with
every pin between -0.008 and +0.009 ns:

==============  ======  =====  ==============================  =========  =========  ===============
Class           Corner  Check  Worst pin                       View (ns)  Flat (ns)  Difference (ns)
==============  ======  =====  ==============================  =========  =========  ===============
link inputs     slow    setup  lane 0 in_track_b[10]           4.680      4.685      -0.005
link inputs     slow    hold   lane 0 cfg_dist_cut[10]         0.948      0.943      +0.005
result outputs  slow    setup  lane 0 out_bin[2]               2.394      2.385      +0.009
result outputs  slow    hold   lane 0 out_bin[8]               2.483      2.491      -0.008
clk             slow    setup  lane 0                          1.772      1.766      +0.006
clk             slow    hold   lane 0                          0.414      0.413      +0.001
scan and reset  slow    setup  lane 0 scan_out[0]              4.207      4.199      +0.008
scan and reset  slow    hold   lane 0 scan_out[0]              2.760      2.767      -0.007
link inputs     fast    setup  lane 1 cfg_vol_x0[12]           7.301      7.298      +0.004
link inputs     fast    hold   lane 1 in_track_b[2]            0.155      0.158      -0.003
result outputs  fast    setup  lane 0 out_bin[0]               6.455      6.451      +0.004
result outputs  fast    hold   lane 0 out_bin[0]               1.050      1.055      -0.005
clk             fast    setup  lane 1                          5.533      5.529      +0.003
clk             fast    hold   lane 1                          0.062      0.065      -0.003
scan and reset  fast    setup  lane 0 scan_out[1]              6.831      6.828      +0.003
scan and reset  fast    hold   lane 0 scan_out[1]              0.801      0.804      -0.003
==============  ======  =====  ==============================  =========  =========  ===============

The rows are those of ``func``. ``shift`` and ``bist`` give the same
differences. The extracted clock slew at the lane pins is 0.049 and 0.042 ns at
the slow corner and 0.022 and 0.018 ns at the fast corner, against 0.040 and
0.018 ns in the views.

Release 1.3's clean-checkout run C28 (views of L19, which equal L16's by
every recorded figure; chip figures equal to C26's) passed ``make
own-lane-views`` inside ``make -j2 signoff`` with the same extremes: -0.0079
ns (hold at lane 0's ``out_bin[8]``, slow) and +0.0091 ns (setup at lane 0's
``out_bin[2]``, slow), over 5,832 rows, and the same clock slews at the lane
pins.

Not checked
-----------

The typical view was not checked, because the check covers the slow and
fast corners only, as flat timing does. The slew check takes the worst of rise and fall. The
``clk`` rows compare the lane's worst slack each way and can name different
pins for the view and flat. Recovery and removal checks were left at
OpenSTA's defaults in both ways, as in flat timing.
