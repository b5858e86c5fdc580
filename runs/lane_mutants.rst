Lane mutants
============

The mutant check of the lane level (``vtx_lane``, judged through the chip
testbench on lane 0) in sign-off run L7 left four survivors::

    5,all,survived,,"rtl/vtx_lane.sv:340: 'par_min == 16'd0' stuck at 0, in the logic of par_threshold"
    21,all,survived,,"rtl/vtx_lane_multiplier.sv:70: bit 2 of '(level[i] & level[i+1]) | (level[i] & level[i+2]) | (level[i+1] & level[i+2])' inverted in 'level[i] & level[i+1]', in the logic of u_multiplier_c.partial_sum (Yosys's $and, pin A, bit 3 of 20)"
    108,control,survived,,"rtl/vtx_lane.sv:677: 'valid[23] | valid[24] | valid[25]' stuck at 1 as the condition of 'distance2 <= mul_s[23:0];', in the logic of distance2"
    109,control,survived,,"rtl/vtx_lane.sv:497: valid[20] inverted as the condition of 'end else if (valid[20]) begin', in the logic of hold5_ty2"

Mutant 5 now fails the ``hazard`` run. The other three change nothing that
the chip reads from a lane, and each has a proof in ``tests/formal``.

Parallel threshold at zero
--------------------------

Mutant 5 drops the rule of Geometry lane, Parallel test, that a ``PAR_MIN``
of 0 is taken as 1. Lane 0 then compares ``D >> 8`` with 0, so no pair is
parallel. Only identical slopes give ``D >> 8 = 0`` (``G = 0`` and so
``k = 0``). Such a pair then has ``D = 0`` and ``Dn = 0``, fails the range
test and is reported as outside (reason 3) instead of parallel (reason 1).
Every case wrote ``PAR_MIN`` as 1 or 41 or left it at its reset value of 1,
so the mutant was never exercised.

The hot corners of the ``hazard`` case send twelve tracks of slope up to 16
from one vertex, and 14 of their pairs have identical slopes. The case now
writes ``PAR_MIN`` as 0. Its expected histogram and counters are unchanged,
and only ``hazard_regs.hex`` differs after regeneration. The generator stops
with an error if the case ever gives fewer than 8 exactly parallel pairs,
and it did so with the limit raised to 15.
With the mutant, lane 0 takes 7 of the 14::

    BENCH FAIL 679.669 us hazard: PARALLEL counted 7, model 14
    BENCH FAIL 679.669 us hazard: OUTSIDE counted 15, model 8
    BENCH FAIL 2 errors

Multiplier c carry
------------------

Multiplier c forms ``dtx^2`` at offset 2 and adds ``dty^2`` to it at offset 3.
Its tree reduces twelve rows to eight, six, four, three and two. The mutant
sits in the second group of the six-row level, whose inputs are a carry row
of the partial products and the sum and carry rows of the negated partial
product, the accumulator (``mul_c_add``) and the constant row. The negated
row and the constant row have no bits below bit 9. Bit 3 of the sum row is
therefore bit 3 of the accumulator, and bit 3 of the carry row is 0. The
mutant turns the carry into bit 4 from ``a & b`` into ``~a & b``, which
differs only when accumulator bit 3 is 1, and then ``G`` is off by 16 and
``D`` by 4,096.

At offset 3 the accumulator holds ``dtx^2``. Bit 3 of a square is set only
for ``dtx`` of 3 or 5 modulo 8. The chip forms only even ``dtx``. Each point
has ``pt_px`` equal to twice its x strip (Front end, Point output),
``tx`` is the difference of two such values, and the pair scheduler passes
the track words unchanged through its queue and the track buffer. Partners
are only tracks accepted since the last pipeline reset, and a BIST run holds
the pipeline in reset, so the March patterns left in the track buffer never
reach a lane. For ``dtx = 2m``, ``dtx^2 = 4 m^2`` with ``m^2`` equal to 0 or
1 modulo 4, so bit 3 is 0.

``tests/formal/vtx_lane_even_slope.sv`` takes the lane with any inputs,
pairs ``LANE_INTERVAL`` apart and bit 22 (``tx`` bit 0) of both track words
clear, and asserts that accumulator bit 3 is 0 at offsets 2 and 3, the only
offsets whose product is used. Two checks on the copy confirmed the rest.
A miter of multiplier c against its mutated copy passed for every operand
and every accumulator with bit 3 clear, and failed with bit 3 free. A
lane-level comparison over 200,000 random pairs gave 40 different outcomes
with odd slopes allowed and none with even slopes.

Even slopes from the link to the lanes
--------------------------------------

Four further proofs carry the even ``tx`` from any link input to the lanes.
Each takes the claim of the one before it as its assumption, starts from a
reset and leaves the reset free afterwards.

.. list-table::
   :header-rows: 1

   * - Proof
     - Design
     - Assumes
     - Asserts
   * - ``vtx_station_even_px``
     - ``vtx_station``
     - nothing (clusters, configuration and window read data free)
     - ``pt_px`` bit 0 is 0 in every cycle
   * - ``vtx_track_former_even_slope``
     - ``vtx_track_former``
     - both stations' ``pt_px`` bit 0 is 0 while valid
     - track word bit 22 is 0, and bit 0 of x in every held point
   * - ``vtx_pair_sched_even_slope``
     - ``vtx_pair_sched`` with a model of the track buffer
     - track word bit 22 is 0 while valid, BIST reaches the buffer only
       while the pipeline is in reset
     - bit 22 of both track words to each lane with its valid set, and of
       every buffer word that a partner read can reach
   * - ``vtx_mbist_pipe_reset``
     - ``vtx_reset_ctrl``, ``vtx_mbist`` and the three strip A collars
     - ``test_mode`` at 0
     - while ``rst_pipe_n`` is high, the track buffer collar's BIST enable,
       memory enable and read are 0

The scheduler proof models bit 22 of the track buffer as a 256-word array
with unknown starting contents, which BIST may write at any address while
the pipeline is in reset, and leaves the other 63 read bits free. A
functional read returns the stored bit one cycle later and the read
register takes it the cycle after. The invariant behind it counts the
tracks accepted since the reset: a partner slot that is alive or pending
names only such a track, and every word up to nine places behind the
write address that such a track wrote has bit 22 clear. The track former
proof needs the same claim on every point it holds (input buffer, current
and updated point, unmatched lists, joined pair), because an unmatched
point can wait indefinitely. Each passes by k-induction, at depth 12 (the
BIST proof at 30), in about 1 s, and the scheduler proof also passes with
``LANES`` at 1 and 3 on a copy of the package. Each was seen to fail on a
bad input:

.. list-table::
   :header-rows: 1

   * - Proof
     - Bad input
     - Result
   * - ``vtx_station_even_px``
     - x strip's bit 0 taken from the u strip
     - ``FAIL``, step 9
   * - ``vtx_track_former_even_slope``
     - station 1's assumption removed
     - ``FAIL``, step 2
   * - ``vtx_pair_sched_even_slope``
     - track former's assumption removed; partner read one word too old;
       BIST writes allowed outside reset
     - ``FAIL``, steps 2, 10 and 7
   * - ``vtx_mbist_pipe_reset``
     - pipeline run ignoring the BIST reset
     - ``FAIL``, step 24

Squared distance enable
-----------------------

Mutant 108 loads ``distance2`` in every cycle except offset 22, where it is
still cleared. The distance cut reads it at offset 26 only, and that value
comes from the clear at offset 22 and the loads at offsets 23, 24 and 25,
which the RTL makes as well. The extra loads change ``distance2`` from offset
27 on, so they change ``out_reason`` only in cycles where ``out_valid`` is 0.
Geometry lane, Result, leaves the outputs undefined there, and the crossbar
counts and routes a lane's outcome only with its valid. Sign-off's own
equivalence proof counts every cycle of an output, so it cannot set this
mutant aside.

``tests/formal/vtx_lane_distance.sv`` keeps a copy of ``distance2`` that
loads as the mutant does and asserts that it equals ``distance2`` at offset
26. The copy's product is formed as ``mul_s - distance2 + copy``, because it
differs from the lane's multiplier s only in the addend. A first version
with its own instance of multiplier s proved the same in 376 s, against 3 s
now. The proof needs no spacing of the pairs.

Slope hold register
-------------------

Mutant 109 loads ``hold5_ty2`` in every cycle except offset 20. Multiplier p
reads it at offset 21 only, as the slope of ``Py2``. The RTL copies
``hold4.ty2`` at offset 20, and the mutant last copies it at offset 19,
because no other pair is at offset 20 one cycle earlier. ``hold4`` loads at
offset 16, and the next pair reaches offset 16 no earlier than this pair's
offset 20, so both copies hold the same value.

``tests/formal/vtx_lane_hold.sv`` keeps a copy that loads as the mutant does
and asserts that it equals ``hold5_ty2`` at offset 21, with pairs
``LANE_INTERVAL`` apart. Two more assertions serve the induction: no two
offsets closer than ``LANE_INTERVAL`` are valid together, and the copy
equals ``hold4.ty2`` at offset 20. Without them the induction fails at
depth 12.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
     - Bench on the RTL
     - Bench with the mutant
   * - 5, ``PAR_MIN`` of 0 taken literally
     - identical slopes go to the range test and count as outside
     - ``hazard`` case with ``PAR_MIN`` 0
     - all 11 runs pass
     - ``hazard`` fails (``PARALLEL counted 7, model 14``, ``OUTSIDE counted
       15, model 8``), the other 10 runs pass
   * - 21, multiplier c carry inverted
     - ``G`` off by 16 for ``dtx`` of 3 or 5 modulo 8
     - ``vtx_lane_even_slope`` proof, even ``tx`` at the lane
     - all 11 runs pass
     - all 11 runs pass
   * - 108, ``distance2`` loads in every cycle
     - ``out_reason`` changes only while ``out_valid`` is 0
     - ``vtx_lane_distance`` proof
     - all 11 runs pass
     - all 11 runs pass
   * - 109, ``hold5_ty2`` enable inverted
     - copies ``hold4.ty2`` one offset earlier, the same value
     - ``vtx_lane_hold`` proof
     - all 11 runs pass
     - all 11 runs pass

Each proof passes by k-induction at depth 12 in 1 to 3 s, and it passes as
well on the lane copy that carries its mutant. Each was seen to fail on a
copy made to break its claim:

.. list-table::
   :header-rows: 1

   * - Proof
     - Bad input
     - Result
   * - ``vtx_lane_even_slope``
     - ``tx`` bit 0 free
     - ``returned FAIL for basecase``, step 4
   * - ``vtx_lane_distance``
     - equality asserted in every cycle, bounded to 32 steps
     - ``returned FAIL``, step 28, the cycle after the first pair's offset 26
   * - ``vtx_lane_hold``
     - pairs 3 cycles apart, main assertion alone, bounded to 32 steps
     - ``returned FAIL``, step 22

The seven proofs of this record are part of ``make bank-proof`` (``PROOFS`` in the
Makefile), which CI runs.

Sign-off
--------

The lane's mutant check on the working tree now catches mutant 5 and keeps
the other three, which sign-off cannot set aside because it knows neither
the pair spacing nor the chip's track format and counts every cycle of an
output. The run took 4.5 minutes with ``-j 3``::

    PASS  bench        14 of 14 items passed, 69 s
    PASS  mutants      2 of 2 items passed, 271 s
    SIGNOFF PARTIAL vtx_lane (not signed off): 4 passed; not run: coverage, gatesim, ...

Its report gives the two items and the verdict on mutant 5::

    all: 96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    5,all,caught,test=hazard,"rtl/vtx_lane.sv:340: 'par_min == 16'd0' stuck at 0, in the logic of par_threshold"

L7 gave 28 of 30 and 18 of 20. The survivors are now 21, 108 and 109.

Run time
--------

.. list-table::
   :header-rows: 1

   * - Measure, 3 cores of a shared machine
     - Before
     - After
   * - The 11 runs one after another
     - 23.4 s, 23.9 s, 19.9 s
     - 21.5 s, 19.8 s
   * - ``hazard`` run
     - 1.10 to 1.38 s
     - 0.96 to 1.32 s
   * - Sign-off ``bench`` check (``rtl_simulation_s``)
     - 414.6 s (18.8 s) in L7
     - 69.3 s (23.8 s)
   * - ``make bank-proof``
     - 7.6 s, 7.8 s (four proofs)
     - 11.8 s, 13.3 s (seven proofs), 18.4 s (eleven proofs)

The ``hazard`` stream and its simulated cycles are unchanged, so the bench
costs the same. The wall times follow the machine's load, and L7's check
time is not comparable because it ran inside a full sign-off run. The proofs
add about 5 s to CI.

Commands
--------

* ``python3 tests/gen_cases.py``, which rewrote ``hazard_regs.hex`` alone.
* For each mutant, a copy of ``rtl/`` under ``build/`` with the change
  applied to lane 0 alone through a parameter of the copy (21: the inverted
  bit in the second group of the third level of ``u_multiplier_c``; 109: the
  inverted enable on ``hold5_ty2`` alone), built with the bench check's
  Verilator command and the kit's SRAM models, then the 11 runs as the bench
  check starts them.
* ``make bank-proof``, and each bad input as its own ``sby`` run under
  ``build/``.
* ``signoff run -j 3 signoff/vtx_lane.toml --only lock,design,bench,mutants``.

Not checked
-----------

The chain of proofs for even ``tx`` leaves three things to reading. The
track buffer model follows the kit's behavioural model of the macro and the
wrapper's read register, whose clock gate has no model to prove with. How
``vtx_core`` connects the units (the shared ``rst_pipe_n``, the track
buffer's request and read data, the lane inputs) was read, not proved. A
second bad input for the BIST proof, with the drain cut to 2 cycles, gave
``UNKNOWN``, because a full March run is thousands of cycles and lies
beyond a bounded check. Every proof takes functional mode, with
``test_mode`` and ``scan_en`` at 0. The chip level's own mutant
check, ``coverage`` and ``gatesim`` were not rerun.
