Reset, BIST and lane mutants
============================

The mutant check of a CI run of the current commit left four survivors
outside the histogram banks::

    4,all,survived,,rtl/vtx_mbist.sv:61: u_core.u_mbist.pass is never reset
    16,all,survived,,"rtl/vtx_reset_sync.sv:22: u_core.u_reset.u_core_sync.test_mode stuck at 1 as the condition of 'test_mode ? rst_in_n : stage2', in the logic of u_core.u_reset.u_rx_sync.rst_out_n"
    24,all,survived,,rtl/vtx_clock_gate.sv:8: u_core.g_lane[0].u_lane.scan_en inverted at pin SCE of u_core.u_bank2.u_read_gate.u_icg
    98,control,survived,,"rtl/vtx_lane.sv:356: u_core.g_lane[0].u_lane.valid[6] stuck at 1 as the condition of 'end else if (valid[6]) begin', in the logic of u_core.g_lane[0].u_lane.parallel"

Sign-off applies each mutant to the flattened design, so the net names in
the list are aliases. Mutant 16 acts on the receiver's synchronizer
(``u_rx_sync``) alone, and mutant 24 on the ``scan_en`` input of one clock
gate.

Receiver reset synchronizer
---------------------------

Mutant 16 makes ``u_rx_sync`` pass ``rst_link_n`` straight through, as in
test mode. The receiver then leaves reset in the core cycle after
``link_run`` rises, without any ``rx_clk`` edge, and ``STATUS.ready``
follows two core cycles later. Interface, Cluster link, requires that the
receiver leave reset on the second rising edge of ``rx_clk`` and that
``STATUS.ready`` stay 0 while ``rx_clk`` is stopped. The existing resets all
run with ``rx_clk`` running, where the mutant only moves ``ready`` earlier by
two to five core cycles, well inside the slack of a ``STATUS`` poll over SPI.

The ``resets`` run therefore ends with a short step (``test_link_clock_stop``)
before the test-mode reset. The link driver is stopped, ``rx_clk`` is held
low, ``CONTROL.link_reset`` is set and cleared, and ``STATUS`` is read 40
cycles later. ``ready`` must read 0. ``rx_clk`` is then restarted, and
``ready`` must rise as after any reset. With the mutant the run fails::

    BENCH FAIL 2362.183 us rx_clk stopped: STATUS.ready rose after link_reset
    BENCH FAIL 1 errors

BIST pass register
------------------

``pass`` selects the solid or striped background of March C-. The mutant
drops its reset, so it holds whatever it held before ``rst_n``. It is read
in two places: the ``S_MARCH`` branch that chooses between a second pass and
``S_DISABLE``, and the stripe bit of the command branch. The collars use the
stripe bit only for ``bist_din``, which the macro takes only with its BIST
memory enable set, and for the expected word, which is compared only two
cycles after a BIST read. Both enables come from ``S_MARCH`` alone. The only
way into ``S_MARCH`` is from ``S_ENABLE``, which clears ``pass`` in the same
cycle. Its reset value therefore never reaches a macro, a compare or
``BIST_RESULT``, and the mutant changes nothing at the pads.

``tests/formal/vtx_mbist_pass.sv`` proves this on ``vtx_mbist`` with free
inputs, ``rst_n`` included. It marks the write in ``S_ENABLE`` and asserts
that neither ``S_MARCH`` nor the memory enable bit of either command branch
is seen before that write since the last reset.

Bank 2 read clock gate
----------------------

The bank's read register is clocked only in the cycle after a read, because a
write also changes the macro's ``A_DOUT``. Mutant 24 inverts ``scan_en`` at
the gate's ``SCE`` input of bank 2 only. In functional mode and in BIST
``scan_en`` is 0, so the gate is always on and the register loads ``A_DOUT``
in every cycle. In the cycle after a read both versions load the same word
at the same edge. The histogram bank uses ``rd_data`` only in S2 (merge,
sweep word and saturation flag), and the collar compares it only two cycles
after a BIST read, which is again the cycle after ``read_pending``. The other
cycles hold different values that nothing reads, so the mutant only costs
clock power.

``tests/formal/vtx_hist_bank_read.sv`` proves that S2 always follows a read
cycle (``req_en`` with ``req_we`` low) by two cycles. It takes the bank with
any updates, sweep requests and read data, under the bank's own input rules
(no update or sweep while clearing, sweeps spaced, no update into a full
slot).

In shift mode (``scan_en`` at 1) the mutant would gate off the 32 read
register flops of bank 2 and break their chain. That mode exists only in the
scan-inserted netlist, which the scan shift simulation covers, and the RTL
testbench cannot see it.

Lane parallel flag
------------------

Mutant 98 loads lane 0's ``parallel`` flag in every cycle instead of at
offset 6. The flag is read only at offset 8 (into ``hold2_parallel``), so
the mutant reads the compare of offset 7 instead of offset 6. The
``denominator`` is loaded at offset 5 and the next pair reloads it no earlier
than its own offset 5, four cycles later, so it is the same at offsets 6 and
7. ``par_min`` follows ``PAR_MIN`` in every cycle. The results can differ
only when ``PAR_MIN`` is written while the pair is inside the lane, and
Interface, Registers, leaves that pair free to see either value.

``tests/formal/vtx_lane_parallel.sv`` keeps a copy of the flag that loads in
every cycle, as the mutant does, and asserts that it equals ``parallel`` at
offset 8. Pairs arrive at least ``LANE_INTERVAL`` cycles apart and
``PAR_MIN`` holds any value. Without the ``PAR_MIN`` assumption the proof
fails at step 9, in the case that the specification leaves free. A miter of the lane against
the mutated copy showed the same case: ``PAR_MIN`` written between the
pair's offsets 6 and 7 gives reason 1 (parallel) with the mutant and a hit
without it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
     - RTL
     - With the mutant
   * - 16, receiver reset synchronizer bypassed
     - receiver leaves reset without ``rx_clk`` edges, ``STATUS.ready``
       early
     - ``resets``, step ``test_link_clock_stop``
     - all 11 runs pass
     - ``resets`` fails, the other 10 runs pass
   * - 4, ``pass`` never reset
     - none at the pads, written in ``S_ENABLE`` before every read
     - ``vtx_mbist_pass`` proof
     - proof passes
     - all 11 runs pass, the proof passes on the mutated copy
   * - 24, bank 2 read gate ``SCE`` inverted
     - read register of bank 2 loads in every cycle
     - ``vtx_hist_bank_read`` proof, gate argument above
     - proof passes
     - all 11 runs pass
   * - 98, lane 0 ``parallel`` loads in every cycle
     - compare taken at offset 7 instead of 6
     - ``vtx_lane_parallel`` proof, register rule above
     - proof passes
     - all 11 runs pass

Each proof passes by k-induction at depth 8 or 12, in under a second. Each
was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - Proof
     - Bad input
     - Result
   * - ``vtx_mbist_pass``
     - copy of ``vtx_mbist`` that goes from ``S_IDLE`` straight to
       ``S_MARCH``
     - ``returned FAIL for basecase``, step 2
   * - ``vtx_hist_bank_read``
     - copy of the bank that issues sweep reads as writes
     - ``returned FAIL for induction`` (the base case cannot pass the
       520-cycle clear at depth 8)
   * - ``vtx_lane_parallel``
     - ``PAR_MIN`` free in every cycle
     - ``returned FAIL for basecase``, step 9

Run time
--------

.. list-table::
   :header-rows: 1

   * - Measure, 2 cores of a shared machine
     - Before
     - After
   * - ``resets`` run
     - 2.55 to 2.83 s
     - 2.64 to 2.73 s
   * - The 11 runs one after another
     - 13.9 s
     - 14.5 s
   * - Sign-off ``bench`` check (``rtl_simulation_s``)
     - not run
     - 28.6 s (14.0 s), 16 of 16 items pass

The new step adds four SPI frames and one ``ready`` wait, a few
microseconds of simulated time.

Commands
--------

* For each mutant, a copy of ``rtl/`` under ``build/`` with the change
  applied (16: ``u_rx_sync`` with ``test_mode`` tied to 1; 24: ``u_bank2``
  with ``!scan_en``; 98: lane 0 only, through a parameter of the copy; 4:
  ``pass`` removed from the reset branch), built with the bench check's
  Verilator command and ``-DSYNTHESIS``, then the 11 runs as the bench check
  starts them. The RTL was built without ``-DSYNTHESIS``.
* ``sby -f tests/formal/vtx_mbist_pass.sby``,
  ``sby -f tests/formal/vtx_hist_bank_read.sby`` and
  ``sby -f tests/formal/vtx_lane_parallel.sby``, each with
  ``-d build/formal/NAME``, from the project root.
* ``signoff run signoff/vtx_chip.toml --only bench --out ...`` on the RTL.

Not checked
-----------

The sign-off ``mutants`` check was not rerun, so the verdict on mutant 16
comes from the copy. The three proofs are not yet part of ``make
bank-proof`` or CI. The proofs take 2 lanes and functional mode, and the
gate argument for BIST mode rests on the collar's RTL, not on a proof. A
lane-level miter against mutant 98 with ``PAR_MIN`` held did not finish its
first compared output in 15 minutes, so the property proof stands in for it.
