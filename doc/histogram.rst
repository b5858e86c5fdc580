Histogram and output stream
===========================

Hits leave the lanes, pass the crossbar ``vtx_bin_xbar`` and land in four
banks ``vtx_hist_bank``, one per value of ``depth[1:0]``. Each bank counts into
its own 512x32 single-port macro through ``vtx_sram_1p512x32``. ``vtx_tx``
times the frames, reads and clears the banks in bin order and drives the
output stream. All three units run on ``clk``. Widths are in bits and every
output is registered.

Ports
-----

.. list-table:: ``vtx_bin_xbar`` (parameter ``LANES``, 2 or 3)
   :header-rows: 1

   * - Port
     - Dir
     - Connects to
     - Function
   * - ``clk``, ``rst_n``
     - in
     - clock, pipeline reset
     -
   * - ``lane_valid[LANES-1:0]``
     - in
     - ``out_valid`` of each lane
     - Lane result valid
   * - ``lane_reason[LANES*2-1:0]``
     - in
     - ``out_reason`` of each lane
     - Outcome code, lane k in bits ``2k+1:2k``
   * - ``lane_bin[LANES*12-1:0]``
     - in
     - ``out_bin`` of each lane
     - Bin index, lane k in bits ``12k+11:12k``
   * - ``ev_hits[1:0]``, ``ev_parallel[1:0]``, ``ev_distance[1:0]``,
       ``ev_outside[1:0]``
     - out
     - ``vtx_regs``
     - Outcomes this cycle, 0 to ``LANES``
   * - ``upd_valid[4*LANES-1:0]``
     - out
     - ``upd_valid`` of bank b from bits ``b*LANES+LANES-1:b*LANES``
     - Update of lane k for bank b
   * - ``upd_word[LANES*9-1:0]``, ``upd_inc_lo[LANES*2-1:0]``,
       ``upd_inc_hi[LANES*2-1:0]``
     - out
     - every bank
     - Word address and increments of lane k's update
   * - ``bank_room[3:0]``, ``bank_clear_busy[3:0]``
     - in
     - ``room``, ``clear_busy`` of banks 3 to 0
     -
   * - ``hist_room``
     - out
     - ``vtx_pair_sched``
     - Credit, see below
   * - ``hist_clear_busy``
     - out
     - ``vtx_reset_ctrl``, ``vtx_tx``
     - Clear sweep running, 1 from reset

.. list-table:: ``vtx_hist_bank`` (parameter ``LANES``), instances ``u_hist_bank0`` to 3
   :header-rows: 1

   * - Port
     - Dir
     - Connects to
     - Function
   * - ``clk``, ``rst_n``
     - in
     - clock, pipeline reset
     -
   * - ``upd_valid[LANES-1:0]``, ``upd_word``, ``upd_inc_lo``, ``upd_inc_hi``
     - in
     - crossbar
     - Updates for this bank
   * - ``room``, ``clear_busy``
     - out
     - crossbar
     - Queue can take every update in flight, clear sweep running
   * - ``ev_bank_overflow``
     - out
     - ``vtx_regs`` (bit b of its ``ev_bank_overflow``)
     - An update was lost
   * - ``flag_saturated``
     - out
     - ``vtx_tx`` (bit b)
     - A half was clipped at 0xFFFF
   * - ``sweep_req``, ``sweep_word[8:0]``
     - in
     - ``vtx_tx`` (bit b of ``sweep_req``)
     - Read-and-clear request
   * - ``sweep_valid``, ``sweep_data[31:0]``
     - out
     - ``vtx_tx`` (bit b, bits ``32b+31:32b``)
     - Old value of the swept word
   * - ``req_en``, ``req_we``, ``req_addr[8:0]``, ``req_wdata[31:0]``
     - out
     - ``vtx_sram_1p512x32``
     - Wrapper request, straight from registers
   * - ``rd_data[31:0]``
     - in
     - ``vtx_sram_1p512x32``
     - Wrapper read data

.. list-table:: ``vtx_tx``
   :header-rows: 1

   * - Port
     - Dir
     - Connects to
     - Function
   * - ``clk``
     - in
     - clock
     -
   * - ``rst_chip_n``
     - in
     - synchronized chip reset
     - Resets the divider and the pad registers only
   * - ``pipe_rst_n``
     - in
     - pipeline reset
     - Resets everything else
   * - ``cfg_frame_len[15:0]``
     - in
     - ``vtx_regs``
     - ``FRAME_LEN``
   * - ``hist_clear_busy``
     - in
     - crossbar
     -
   * - ``flag_shed``
     - in
     - ``ev_shed`` of ``vtx_pair_sched``
     - A 1 in any cycle sets the frame's shed flag
   * - ``flag_saturated[3:0]``
     - in
     - banks
     -
   * - ``sweep_req[3:0]``, ``sweep_word[8:0]``
     - out
     - banks
     -
   * - ``sweep_valid[3:0]``, ``sweep_data[127:0]``
     - in
     - banks
     -
   * - ``frame_done``
     - out
     - ``vtx_regs``
     - One cycle, as the last byte leaves
   * - ``frame_num[15:0]``
     - out
     - ``vtx_regs``
     - Frame being accumulated
   * - ``tx_data_out[7:0]``, ``tx_valid_out``, ``tx_clk_out``
     - out
     - pads
     -

Crossbar
--------

The crossbar decodes each lane's bin ``{depth[5:0], bx[2:0], by[2:0]}`` into
bank ``depth[1:0]``, word ``{depth[5:2], bx, by[2:1]}`` and half ``by[0]``
(half 0 is bits 15 to 0 of the word). Hits of one cycle that share a word are
sent once, on the lowest lane, with ``upd_inc_lo`` and ``upd_inc_hi`` giving
the hits of each half. Its latency is one cycle.

A lane's ``upd_word`` and increments are loaded only with that lane's hit, so
they hold for at least ``LANE_INTERVAL`` cycles after the ``upd_valid``
pulse. The banks rely on this.

Bank
----

Input and merge table
~~~~~~~~~~~~~~~~~~~~~

A bank keeps one pending bit per lane and moves the lowest pending lane into
its input register each cycle. A lane waits at most ``LANES - 1`` cycles, so
it is taken before the crossbar loads that lane again. A new pulse on a lane
that is still pending is an overflow.

From the input register an update enters the merge table, which has one
entry for each of the 32 values of ``{bx, by[2:1]}``. An entry holds a valid
bit, the tag ``depth[5:2]`` and a 3-bit increment for each half. An update
to a free entry takes it, and an update with the entry's tag is added to it
while both increments stay at 7 or below. Every update to one depth therefore
merges into at most 32 entries. An update that meets another tag, or would
carry an increment past 7, goes to the spill queue instead. The spill queue
is a FIFO of ``SPILL_DEPTH`` updates. A push to a full spill queue is an
overflow.

Pipeline
~~~~~~~~

The macro does one access per cycle, and every operation is a read followed
by a write three cycles later.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Action
   * - 0
     - S0
     - Read request
   * - 1
     - S1
     - Macro access. Address compared with the operations in S2 and S3
   * - 2
     - S2
     - ``rd_data``. Forwarding, add and saturate
   * - 3
     - S3
     - Write request of the result, in the array at the end of the cycle
   * - 4
     - S4
     - Result kept for the read issued in cycle 2

A read cannot be issued in a cycle that carries a write, so an operation in
cycle 0 blocks a read in cycle 3. The densest pattern is three reads and
three writes (R R R W W W), 0.5 operations per cycle. Same-word reads are
therefore 1, 2, 4 or more cycles apart, never 3.

The read of an operation misses the writes of the operations issued one and
two cycles before it. In S2 the base value is the result of the operation in
S3 if its word matches, else the result kept in S4 if its word matches, else
``rd_data``. The younger match wins. The S4 entry is kept one cycle after its
write lands, because the read issued two cycles after it is compared only
then. An operation four or more cycles younger reads the array. Each half of
the base gets its increment and is clipped at 0xFFFF. A clip raises
``flag_saturated`` for one cycle.

Issue order
~~~~~~~~~~~

In every cycle without a write, the bank issues in this order: a due sweep,
then the spill queue and the merge table in turn. The merge table is served
round robin from a pointer that moves past each entry served. An update that
reaches an entry in the cycle that entry is issued starts a new entry.

Sweep
~~~~~

A sweep request seen in cycle t is read in cycle t + 4, and the bank issues
nothing in cycle t + 1, so that read never meets a write. The sweep is an
operation whose result is zero. Its base value, with every earlier update
forwarded, leaves on ``sweep_data`` with ``sweep_valid`` in cycle t + 7.
Requests to one bank must be at least 4 cycles apart.

An update that has reached the array or the pipeline before the sweep's read
counts in the frame that is ending. An update still in the merge table or the
spill queue counts in the next frame. No update is lost or counted twice.

Clear sweep
~~~~~~~~~~~

After ``rst_n`` rises, the bank writes zero to words 0 to 511, one per cycle,
with ``clear_busy`` at 1 and ``room`` at 0. It issues nothing else during the
clear. The four banks clear in parallel, and ``hist_clear_busy`` falls
512 cycles after the pipeline reset ends. A BIST run ends with a pipeline
reset, so the same clear follows it.

Credits
-------

``hist_room`` is 1 only while every bank's spill queue can take every update
of the pairs already issued. The window is ``CREDIT_WINDOW = LANE_LATENCY +
12`` cycles, made up of up to 4 cycles in the scheduler from ``hist_room`` to
the lane's ``in_valid``, the lane latency, 1 cycle in the crossbar, up to
``LANES`` cycles at the bank input, 1 cycle into the spill queue, and 2
cycles of registers back to the scheduler (``room`` and ``hist_room``), at
most ``LANE_LATENCY + 11`` cycles in all. A lane
starts at most one pair in each ``LANE_INTERVAL`` cycles, so

.. list-table::
   :header-rows: 1

   * - Figure
     - Rule
     - 2 lanes
     - 3 lanes
   * - ``IN_FLIGHT``
     - ``LANES x ceil(CREDIT_WINDOW / 4)``
     - 20
     - 30
   * - ``SPILL_DEPTH``
     - ``IN_FLIGHT + LANES``
     - 22
     - 33
   * - ``room``
     - spill queue holds at most ``SPILL_DEPTH - IN_FLIGHT`` updates
     - 2
     - 3

Each update is counted as if it spilled, so merging and the table only add
margin. With every hit at one depth the table never spills on a tag, the
spill queue stays below the limit and ``hist_room`` stays at 1, so the lanes
are busy in every slot. Under a sustained load that sends every hit to one
bank at different words, that bank takes one update every two cycles less
its readout, which is fewer than the lanes deliver. Its spill queue then
holds ``hist_room`` at 0 for much of the time, and the scheduler sheds whole
tracks for as long as the load lasts (about 7.0 M tracks/s accepted at two
lanes and 6.2 M at three, run B1). No update is lost then either, and
``BANK_OVERFLOW`` stays 0.

Frames
------

The frame timer starts when ``hist_clear_busy`` falls and counts units of 16
cycles. A frame lasts ``16 max(FRAME_LEN, 1100)`` cycles. ``FRAME_LEN`` is
compared once per unit, so a change applies to the frame in progress, and a
value below the units already counted ends the frame at the next unit. At the
frame end ``frame_num`` increments and the readout of the frame that ended
starts.

The readout requests words in bin order (bin n is bank ``n[7:6]``, word
``{n[11:8], n[5:1]}``), one request at most every 4 cycles and at most two
words ahead of the stream. Because every bank answers after exactly 7 cycles,
words return in order. The header starts on the first falling edge of
``tx_clk`` with two words waiting, about 15 cycles after the frame end. The
frame then runs without a gap for 8,196 bytes (16,392 cycles). The
header carries ``frame_num - 1``. Each word is sent as bytes ``[7:0]``,
``[15:8]``, ``[23:16]``, ``[31:24]``, which is bin 2m low and high, then bin
2m + 1.

The shed and saturation flags are set by ``flag_shed`` and by any bank's
``flag_saturated`` from one frame end to the next, copied into the header of
the frame that ended, and cleared. The saturation flag therefore reports a
count lost to clipping, and a bin that reaches exactly 0xFFFF does not set
it.

``frame_done`` is high for the one cycle that starts at the edge where
``tx_valid_out`` falls after the last byte. It and the register that marks
the last byte are reset by ``rst_chip_n``, as the pad registers are, so a
pipeline reset or BIST start that comes after the last byte has been loaded
still lets the frame be signalled.

Output timing
-------------

``tx_clk_out`` is the output of a divider flop that toggles on every ``clk``
edge. It is reset by ``rst_chip_n`` only, so it runs through the pipeline
reset and BIST. ``tx_data_out`` and ``tx_valid_out`` are ``clk`` registers,
also on ``rst_chip_n``, enabled only when the divider flop is 1, which is the
edge on which ``tx_clk`` falls. Each byte is therefore stable for one ``clk``
period before and after the rising edge of ``tx_clk``. The constraints may
apply a hold multicycle of 1 to these outputs against ``tx_clk``, because the
launch edge where ``tx_clk`` rises never changes them. The module's assertion
``pads_change_as_tx_clk_falls`` checks this rule.

A pipeline reset clears the readout state at once, and ``tx_valid_out`` falls
on the next falling edge of ``tx_clk``, within 2 cycles. The partial frame is
not completed, and the next frame starts again at number 0.

Assertions
----------

.. list-table::
   :header-rows: 1

   * - Module
     - Assertion
     - Property
   * - ``vtx_hist_bank``
     - ``never_overflows``
     - ``ev_bank_overflow`` is never 1
   * - ``vtx_hist_bank``
     - ``sweep_slot_free``
     - a sweep is issued only in a cycle without a write
   * - ``vtx_hist_bank``
     - ``sweeps_spaced``
     - sweep requests are at least 4 cycles apart
   * - ``vtx_hist_bank``
     - ``no_update_while_clearing``
     - no update or sweep during the clear
   * - ``vtx_hist_bank``
     - ``entry_read_ahead``
     - the tag compare and increment sums registered with the input word
       agree with the merge table entry that the word meets
   * - ``vtx_hist_bank``
     - ``spill_flags_follow_count``
     - the registered empty and full flags agree with the spill queue count
   * - ``vtx_tx``
     - ``pads_change_as_tx_clk_falls``
     - pad registers change only where ``tx_clk`` falls
   * - ``vtx_tx``
     - ``readout_ends_before_next_frame``
     - a readout is complete before the next frame end
   * - ``vtx_tx``
     - ``word_ready_for_stream``
     - a word is waiting whenever the stream needs one
