Bank load, run B1
=================

The run measures both parts' rate at the link's full rate when every pair is
a hit in one histogram bank at a different word. ``tests/bank_load.py``
writes a ``workload``-shaped case of nine coplanar lines (``x0 = 1024 +
2 (i - 4)^2``, ``tx = 16 (i - 4)``, ``ty = 0``, one ``y0`` and one time
stamp) in one random order repeated, so that no track comes back within
eight. ``PAIR_WIN`` is 7, ``EXPIRY`` 255, ``DIST_CUT`` 64, ``BIN_SHIFT``
0x0408 and the volume origin (0, -1024, -456). Without shedding, the model
puts every pair into bank 0, in 19 bins at depths 0 to 56.

The bench's ``workload`` run read each case on the RTL of both parts
(release 1.4's sources, and the same with three lanes), in Verilator. The
case opens the 200 us window as the first readout starts, so that the window
holds readouts in their steady share of a frame of 1,100 periods.

.. code-block:: text

   $ python3 tests/bank_load.py CASES --seed 1
   order [2, 1, 8, 0, 3, 4, 7, 6, 5], 2988 tracks, 19 bins at depths [0, 4, 8, 12, 16, 20, 24, 28, 32, 36, 40, 44, 48, 52, 56]
   $ BENCH +test=workload +period_ns=8.333
   workload: 1387 tracks and 11100 pairs in 1500 periods of 16 cycles
   FIGURE tracks_per_us 6.9353
   FIGURE pairs_per_us 55.5022
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Part
     - Seed
     - Accepted M tracks/s
     - Accepted M pairs/s
     - Shed in the window
   * - two lanes
     - 1, 2, 3, 4
     - 6.935, 6.970, 6.995, 6.985
     - 55.50, 55.84, 55.92, 55.83
     - 16.1% to 16.8%
   * - three lanes
     - 1, 2, 3, 4
     - 6.215, 6.245, 6.260, 6.215
     - 49.72, 49.95, 50.15, 49.83
     - 24.9% to 25.4%

Every run ended in BENCH PASS, so ``BANK_OVERFLOW`` and the other counters
that the model predicts were 0 where it says so, the frame headers carried
the shed flag, and the histogram totals equalled ``HITS``. The model does
not shed, so ``SHED``, ``ACCEPTED`` and the bins themselves are not checked
against it. The stock ``workload`` case on the same builds gave 7.5003 and
8.3313 M tracks/s.

Some pairs do not reach the bank. Once a track is shed, a line can come back
within eight accepted tracks and make a parallel pair, so about one pair in
ten is parallel. The three-lane part accepts fewer tracks than the two-lane
part under this load. Its ``hist_room`` was seen low more often, but the
cause was not traced further. Gate-level netlists were not run.
