Lane precision, run P1
======================

The lane's midpoint was compared with the floating-point closest approach of
the same two lines by ``tests/lane_precision.py``, which draws a vertex 500 to
8,000 units upstream, two slopes of up to 120 in x and y, and 2 units of
uniform noise on each track's position at station 0. It keeps pairs whose
positions fit the track format and whose ``G`` is at least 64, and evaluates
the lane with the bit-exact model (``model/vtx_lane_model.py``).

.. code-block:: text

   $ python3 tests/lane_precision.py --pairs 4000000 --seed 1
   4000000 pairs, seed 1, G >= 64, noise 2.0 units
   axis  median     99%   99.9%   worst
   x       0.25    0.57    0.76    2.91
   y       0.25    0.57    0.77    2.87
   z       0.44    1.97    3.43   13.25

The worst error grows with the number of pairs drawn (2.2 units in x and y
and 9.3 in z over 340,000 pairs of seed 1, 2.7 and 11.2 over as many of
seed 2), so the largest figure is a sample, not a bound. Three pairs of the tail,
each passing within 2 units of one vertex, show the cause. Their ``G`` is
small enough that ``k``, ``m1`` and ``m2`` lose low bits to the 2^-5
scaling.

.. list-table::
   :header-rows: 1

   * - Line 1 (x0, y0, tx, ty)
     - Line 2
     - ``G``
     - Lane midpoint
     - Closest approach
   * - 752, 343, -114, 112
     - 834, 377, -104, 116
     - 116
     - 1690, -579, -4215
     - 1691.65, -579.88, -4221.20
   * - 936, 399, 50, 79
     - 848, 420, 42, 81
     - 68
     - 387, -469, -5624
     - 387.40, -468.07, -5616.44
   * - 1004, 810, 34, 105
     - 1084, 731, 40, 99
     - 72
     - 554, -579, -6775
     - 553.70, -581.14, -6784.71

Each 99.9% figure is the quantile of one coordinate's error taken alone. The
run does not count the pairs within all three figures at once, so the figures
are not a share of whole midpoints. The lane section on precision gives them
for each coordinate apart, with the way the pairs are drawn, and this run's
largest errors in place of a bound of 1.3 units in x and y and 5 units in z,
which these pairs exceed. Its earlier wording read the figures as a share of
whole midpoints. The lane's arithmetic is unchanged.
