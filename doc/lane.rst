Geometry lane
=============

A geometry lane (``vtx_lane``) takes two track records, finds the points of
closest approach of the two lines, and decides whether the pair adds a count
to the vertex histogram. It accepts a pair at most once every four core
cycles and gives its result exactly ``LANE_LATENCY`` (27) cycles after the
pair, with no stall. Its ports are listed in the unit boundaries of the
specification.

The arithmetic below is on integers and is exact as written. The reference
model implements it as given, and the lane matches it bit for bit.

Geometry
--------

Every coordinate is in quarter strips. Station 0 lies at z = 0 and station 1
at z = 512, so track i is the line through ``(x_i, y_i, 0)`` with direction
``(tx_i, ty_i, 512)``. Line 1 is ``in_track_a`` (the new track) and line 2 is
``in_track_b`` (its partner). The lane reads only these fields of the track
record:

.. list-table::
   :header-rows: 1

   * - Symbol
     - Record bits
     - Format
   * - ``x_i``
     - 10:0
     - unsigned
   * - ``y_i``
     - 21:11
     - signed
   * - ``tx_i``
     - 30:22
     - signed
   * - ``ty_i``
     - 39:31
     - signed

The time stamp, the self product and bit 63 are not used. Every 64-bit value
is a legal input, including slopes of -256.

Notation
--------

``a >> n`` is ``floor(a / 2^n)`` for any integer ``a``, which is the
arithmetic shift for negative values. ``bitlen(a)`` is the number of bits of
a non-negative integer (0 for 0). Products, sums and differences are exact.

Closest approach
----------------

With ``w = p1 - p2``, ``a = d1.d1``, ``b = d1.d2``, ``c = d2.d2``,
``d = d1.w`` and ``e = d2.w``, the closest points lie at the line parameters
``s = (be - cd) / D`` and ``t = (ae - bd) / D`` with ``D = ac - b^2``, and
their depths are ``512 s`` and ``512 t``. Because ``w`` has no z component,
these terms reduce to small products of the record fields:

* ``D = 2^18 G + k^2``,
* ``be - cd = k m2 - 2^18 q``,
* ``ae - bd = k m1 - 2^18 q``,

with ``G``, ``k``, ``q``, ``m1`` and ``m2`` as defined in the first table.
The lane forms these exactly and then drops the low five bits of ``k``,
``m1`` and ``m2``. Its denominator and numerators are therefore about
``2^-10`` times the exact ones, which keeps the wide multiplier at 13 by 16
bits.

.. list-table:: Exact terms
   :header-rows: 1

   * - Term
     - Definition
     - Format
   * - ``wx``, ``wy``
     - ``x1 - x2``, ``y1 - y2``
     - 12 bits signed
   * - ``dtx``, ``dty``
     - ``tx1 - tx2``, ``ty1 - ty2``
     - 10 bits signed
   * - ``k``
     - ``tx1 ty2 - ty1 tx2``
     - 18 bits signed
   * - ``G``
     - ``dtx^2 + dty^2``
     - 20 bits unsigned
   * - ``q``
     - ``dtx wx + dty wy``
     - 22 bits signed
   * - ``m1``
     - ``tx1 wy - ty1 wx``
     - 21 bits signed
   * - ``m2``
     - ``tx2 wy - ty2 wx``
     - 21 bits signed

.. list-table:: Scaled denominator and numerators
   :header-rows: 1

   * - Term
     - Definition
     - Format
   * - ``kh``
     - ``k >> 5``
     - 13 bits signed
   * - ``m1h``, ``m2h``
     - ``m1 >> 5``, ``m2 >> 5``
     - 16 bits signed
   * - ``D``
     - ``256 G + kh^2``
     - 28 bits unsigned
   * - ``Ns``
     - ``kh m2h - 256 q``
     - 31 bits signed
   * - ``Nt``
     - ``kh m1h - 256 q``
     - 31 bits signed

Tests
-----

The tests are applied in this order, and the first that fails gives the
reason code.

Parallel test
~~~~~~~~~~~~~

The pair is parallel (reason 1) when ``(D >> 8) < P``, where ``P`` is
``PAR_MIN``, or 1 when ``PAR_MIN`` is 0. ``D >> 8`` equals
``G + (kh^2 >> 8)`` and is 0 only for identical slopes, so at ``P = 1`` only
exactly parallel tracks are rejected.

Quotients and range test
~~~~~~~~~~~~~~~~~~~~~~~~

The denominator is normalized to 12 bits and each numerator is shifted with
it:

* ``e = max(0, bitlen(D) - 12)`` (0 to 16), and ``Dn = D >> e``,
* ``M = N`` for ``N >= 0`` and ``M = -N - 1`` for ``N < 0``, then
  ``X = M >> e``, for ``N = Ns`` and ``N = Nt`` in turn.

If ``X >= 128 Dn`` for either line, the closest point lies 65,536 or more
units from station 0 along z and cannot be represented. The pair is then
reported as outside the volume (reason 3) without the distance test.
Otherwise ``Q = floor(512 X / Dn)``, which is 0 to 65,535, and the closest
point's depth is ``Z = Q`` for ``N >= 0`` and ``Z = -Q`` for ``N < 0``. This
gives ``Zs`` from ``Ns`` and ``Zt`` from ``Nt``, 17 bits signed each.

Distance cut
~~~~~~~~~~~~

The closest points are ``(x1 + Zs tx1 / 512, y1 + Zs ty1 / 512, Zs)`` and
``(x2 + Zt tx2 / 512, y2 + Zt ty2 / 512, Zt)``. Their separation is rounded
to whole units:

* ``Px1 = Zs tx1``, ``Py1 = Zs ty1``, ``Px2 = Zt tx2``, ``Py2 = Zt ty2``
  (26 bits signed each),
* ``sx = (512 wx + 256 + Px1 - Px2) >> 9``,
* ``sy = (512 wy + 256 + Py1 - Py2) >> 9``,
* ``sz = Zs - Zt``.

The pair fails the cut (reason 2) when ``sx^2 + sy^2 + sz^2 > 16 DIST_CUT``.
A component of magnitude 2,048 or more fails at every ``DIST_CUT`` value, so
the lane saturates the components to 12 bits before squaring.

Volume test
~~~~~~~~~~~

The midpoint of the closest points, rounded half up, is

* ``mx = (512 (x1 + x2 + 1) + Px1 + Px2) >> 10``,
* ``my = (512 (y1 + y2 + 1) + Py1 + Py2) >> 10``,
* ``mz = (Zs + Zt + 1) >> 1``,

each 17 bits signed. With the volume origin and the bin widths from the
registers (origins read as signed 16-bit values):

* ``bx = (mx - VOL_X0) >> BIN_SHIFT[3:0]``,
* ``by = (my - VOL_Y0) >> BIN_SHIFT[3:0]``,
* ``depth = (mz - VOL_Z0) >> BIN_SHIFT[11:8]``.

The pair is outside the volume (reason 3) unless ``0 <= bx <= 7``,
``0 <= by <= 7`` and ``0 <= depth <= 63``. Otherwise it is a hit (reason 0)
in bin ``64 depth + 8 bx + by``, which is ``{depth[5:0], bx[2:0], by[2:0]}``.

Result
------

.. list-table::
   :header-rows: 1

   * - ``out_reason``
     - Outcome
     - ``out_bin``
   * - 0
     - hit
     - bin index
   * - 1
     - parallel
     - 0
   * - 2
     - distance cut
     - 0
   * - 3
     - out of range or outside the volume
     - 0

``out_reason`` and ``out_bin`` are valid only in the cycle where
``out_valid`` is 1.

Registers
---------

These registers of the interface act on the lanes. The reset values place
the volume over the detector's full x and y range and over the 8,192 units
upstream of station 0, in cubic bins of 256 by 256 by 128 units.

.. list-table::
   :header-rows: 1

   * - Register
     - Reset
     - Meaning
   * - ``PAR_MIN``
     - 1
     - Parallel threshold on ``D >> 8``, 0 is taken as 1
   * - ``DIST_CUT``
     - 1024
     - Largest squared distance between the closest points, in units of
       16 quarter strips squared (1024 is 128 units)
   * - ``VOL_X0``
     - 0
     - Volume origin x, signed
   * - ``VOL_Y0``
     - 0xFC00
     - Volume origin y, signed (-1024)
   * - ``VOL_Z0``
     - 0xE000
     - Volume origin z, signed (-8192)
   * - ``BIN_SHIFT``
     - 0x0708
     - Bits 3 to 0 x and y bin width, bits 11 to 8 depth bin width, each as a
       power of two

The lane registers its configuration inputs every cycle and uses them at
different points of its pipeline. A pair inside the lane while a register
changes may see either value at each use, so the x, y and depth bins of one
pair can follow different values.

Precision
---------

The scaled terms and the 12-bit divisor limit the precision, not the
rounding of the result. For tracks from a common vertex between 500 and 8,000
units upstream, with slopes up to 120, position noise of 2 units and ``G`` of
at least 64 (vertex, slopes and noise drawn uniformly), in each coordinate
apart, 999 pairs in 1,000 are within 0.8 units of the floating-point result in
x and y and within 3.5 units in z. The scaling of
``k``, ``m1`` and ``m2`` by 2^-5 costs the least parallel of these pairs
more. Over four million random pairs the largest errors were 2.9 units in x
and y and 13.3 units in z (``tests/lane_precision.py``, run P1), and no
bound is proved. Nearly parallel pairs (``G`` below 64) can be off by up to
about 65 units in z, which is well below the spread that the slope
resolution gives them.

Worked example
--------------

Track a is ``0x022C51F38A001D28`` (``x1 = 1320``, ``y1 = 3``, ``tx1 = 40``,
``ty1 = -25``) and track b is ``0x03A25205F10A02FE`` (``x2 = 766``,
``y2 = 320``, ``tx2 = -60``, ``ty2 = 11``), with the registers at their reset
values.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - ``wx``, ``wy``, ``dtx``, ``dty``
     - 554, -317, 100, -36
   * - ``k``, ``G``, ``q``
     - -1060, 11296, 66812
   * - ``m1``, ``m2``
     - 1170, 12926
   * - ``kh``, ``m1h``, ``m2h``
     - -34, 36, 403
   * - ``D``
     - 2892932 (``256 G`` = 2891776, ``kh^2`` = 1156)
   * - ``Ns``, ``Nt``
     - -17117574, -17105096
   * - ``D >> 8``
     - 11300, not parallel
   * - ``bitlen(D)``, ``e``, ``Dn``
     - 22, 10, 2825
   * - ``X`` for s and t
     - 16716, 16704, both below ``128 Dn`` = 361600
   * - ``Q`` for s and t
     - 3029, 3027
   * - ``Zs``, ``Zt``
     - -3029, -3027
   * - ``Px1``, ``Py1``, ``Px2``, ``Py2``
     - -121160, 75725, 181620, -33297
   * - ``sx``, ``sy``, ``sz``
     - -37 (from -18876), -104 (from -53026), -2
   * - squared distance
     - 12189, below ``16 DIST_CUT`` = 16384
   * - ``mx``, ``my``, ``mz``
     - 1102 (from 1129004), 203 (from 208316), -3028 (from -6055)
   * - ``bx``, ``by``, ``depth``
     - 4, 4, 40
   * - result
     - hit, bin 2596 (0xA24)

Implementation
--------------

The pipeline is counted in offsets, offset ``n`` being the ``n``-th cycle
after the cycle in which ``in_valid`` is 1. Because pairs are at least four
cycles apart, a register loaded at offset ``n`` keeps its value through
offset ``n + 4``, and each multiplier serves up to four operations at four
consecutive offsets.

Every multiplier takes its operands and its accumulator from registers that
are loaded in the offset before, so no operand select lies in front of a
multiply. Multipliers a, b, c and s reduce and add in one cycle. Multipliers
w and p are the widest, so their two carry-save rows are registered and
added in the next offset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Work
   * - 0
     - boundary registers load the two records and the configuration
   * - 1
     - differences and sums; operands of offset 2 load
   * - 2
     - a: ``ty1 tx2``; b: ``ty2 wx``; c: ``dtx^2``
   * - 3
     - a: ``k``; b: ``m2``; c: ``G``
   * - 4
     - a: ``ty1 wx``; b: ``dtx wx``; w: ``D`` rows
   * - 5
     - a: ``m1``; b: ``q``; w: ``D`` added
   * - 6
     - w: ``Nt`` rows; parallel test, ``e`` and ``Dn``
   * - 7
     - w: ``Ns`` rows, ``Nt`` added
   * - 8
     - w: ``Ns`` added
   * - 9
     - ``X``, range test; divider start
   * - 10 to 17
     - divider, one radix-4 digit of each quotient per cycle
   * - 18
     - operands of multiplier p load
   * - 19
     - p: ``Px1`` rows; ``Zs``, ``Zt``
   * - 20 to 22
     - p: ``Px2``, ``Py1``, ``Py2`` rows, each added in the next offset
   * - 22
     - ``sx``, ``mx``
   * - 23
     - ``sz``, ``mz``; s: ``sx^2``; x bin
   * - 24
     - ``sy``, ``my``; s: ``sz^2``; depth bin
   * - 25
     - s: ``sy^2``; y bin
   * - 26
     - reason and bin; output registers load

.. list-table:: Multipliers
   :header-rows: 1

   * - Name
     - Operands
     - Offsets
   * - a
     - 12 by 9 bits signed
     - 2 to 5
   * - b
     - 12 by 10 bits signed
     - 2 to 5
   * - c
     - 10 bits signed, squared
     - 2, 3
   * - w
     - 16 by 13 bits signed
     - 4, 6, 7
   * - p
     - 16 bits unsigned by 10 bits signed
     - 19 to 22
   * - s
     - 12 bits signed, squared
     - 23 to 25

Each multiplier is an instance of ``vtx_lane_multiplier``, which reduces the
partial products, the accumulator row and a carry as one carry-save tree and
ends in a single carry-propagate adder. Subtraction of the accumulator uses
its inverse and the carry input. The divider is ``vtx_lane_divider``.

The slopes that go to multiplier p are negated as they load into its operand
register where their numerator is negative, so the quotient enters as an
unsigned magnitude. The divider is restoring radix 4. Each digit compares the
shifted remainder with ``Dn``, ``2 Dn`` and ``3 Dn`` in parallel, so a cycle
holds one 15-bit subtraction and a select. The record fields and flags that
are needed after the divider are held in registers that load at offsets 4, 8,
12, 16 and 20.
