Hand-off SDC of the lane against sign-off
=========================================

In release 1.2 the lane's hand-off views timed ``func`` at the slow corner
with +0.268 ns setup and +0.206 ns hold, against +0.265 ns and +0.209 ns at
sign-off (runs L14 and C18). The chip's figures were equal. The hand-off check
printed both and compared neither.

Cause
-----

The lane's port delays take their reference from ``at_mean_arrival clk``,
which picks the register whose clock arrival lies nearest the mean arrival at
every corner loaded in the session. Sign-off loads one corner a session and
logs its pick in the facts of each mode and corner::

    nearest	clk,m2_high[12]$_DFF_PN0_/CLK          (slow_1p08V_125C)
    reference	clk	m2_high[12]$_DFF_PN0_/CLK	1.342029
    nearest	clk,hold3[29]$_DFF_PN0_/CLK           (fast_1p32V_m40C)
    reference	clk	hold3[29]$_DFF_PN0_/CLK	0.550057

The hand-off SDC was resolved in one session with both corners of the lane
loaded, which picks the register whose larger offset of the two corners is
smallest. The written ``vtx_lane_func.sdc`` and ``vtx_lane_shift.sdc`` referred
every port to ``hold2[45]$_DFF_PN0_/CLK``. The arrivals below are sign-off's
own, midway between early and late.

.. list-table::
   :header-rows: 1

   * - Register
     - Slow arrival (ns)
     - Offset from mean 1.341960 (ps)
     - Fast arrival (ns)
     - Offset from mean 0.550074 (ps)
   * - ``m2_high[12]`` (sign-off, slow)
     - 1.342029
     - +0.07
     - 0.546074
     - -4.00
   * - ``hold3[29]`` (sign-off, fast)
     - 1.350749
     - +8.79
     - 0.550057
     - -0.02
   * - ``hold2[45]`` (hand-off, both corners)
     - 1.339240
     - -2.72
     - 0.547169
     - -2.91

The hand-off reference arrives 2.789 ps earlier than sign-off's at the slow
corner and 2.888 ps earlier at the fast corner. With the 5% derates that moves
every port path by 2.93 ps (late) and 2.65 ps (early) at slow, and by 3.03 ps
at fast, which is the whole difference seen. Paths between registers are not
affected, so the fast corner's hold was equal.

Fix
---

``flow/handoff/sdc.tcl`` now resolves the lane's constraints once per corner,
in a session that holds that corner's library and SPEF alone, as sign-off
does. The lane's SDC is written per mode and corner
(``vtx_lane_func_slow.sdc`` and so on), and the hand-off check reads each with
the SPEF of its own corner. The chip's constraints take no reference register
and keep one SDC per mode. ``tests/handoff_check.py`` now compares every worst
setup and hold slack with ``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns`` of the level's sign-off ``report.json`` and fails
on a difference over 1 ps or on a missing figure.

``make handoff HANDOFF_OUT=build/handoff_trial`` took 112 s, and ``make
handoff-check`` on it (into ``build/handoff_check``) passed in 65 s, and
in 69 s on a repeat. The written SDC refer to ``m2_high[12]`` at slow and
``hold3[29]`` at fast, and differ from the earlier ones in nothing else. The
before column is the same check run on the new views with the earlier
two-corner SDC in place of the lane's.

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup before (ns)
     - Setup after (ns)
     - Setup, sign-off (ns)
     - Hold before (ns)
     - Hold after (ns)
     - Hold, sign-off (ns)
   * - lane ``func`` slow
     - 0.268360
     - 0.265430
     - 0.265430
     - 0.206233
     - 0.208883
     - 0.208883
   * - lane ``func`` fast
     - 2.364877
     - 2.361846
     - 2.361846
     - 0.064127
     - 0.064127
     - 0.064127
   * - lane ``shift`` slow
     - 31.935358
     - 31.932431
     - 31.932430
     - 0.206233
     - 0.208883
     - 0.208883
   * - lane ``shift`` fast
     - 34.031875
     - 34.028845
     - 34.028844
     - 0.064127
     - 0.064127
     - 0.064127
   * - chip ``func`` slow
     - 0.071176
     - 0.071176
     - 0.071178
     - 0.115249
     - 0.115249
     - 0.115249
   * - chip ``func`` fast
     - 2.704837
     - 2.704837
     - 2.704837
     - 0.049902
     - 0.049902
     - 0.049901
   * - chip ``shift`` slow
     - 4.552618
     - 4.552618
     - 4.552621
     - 0.115249
     - 0.115249
     - 0.115249
   * - chip ``shift`` fast
     - 8.961185
     - 8.961185
     - 8.961184
     - 0.049902
     - 0.049902
     - 0.049901
   * - chip ``bist`` slow
     - 0.071176
     - 0.071176
     - 0.071178
     - 0.115249
     - 0.115249
     - 0.115249
   * - chip ``bist`` fast
     - 2.704837
     - 2.704837
     - 2.704837
     - 0.049902
     - 0.049902
     - 0.049901

The largest difference left is 3 fs of rounding (chip ``shift`` slow setup).
The run on the earlier SDC failed on six lane figures, for example::

    FAIL vtx_lane_func_slow: worst setup slack 0.268360 ns, sign-off's 0.265430 ns (differs by +0.002930 ns, over 0.001 ns)

With ``--fault figure`` the check copies both sign-off reports and makes the
lane's ``func`` slow setup figure 2 ps better (0.26543 to 0.26743 ns). It
failed in 3 s for that reason alone::

    FAIL vtx_lane_func_slow: worst setup slack 0.265430 ns, sign-off's 0.267430 ns (differs by -0.002000 ns, over 0.001 ns)

A copy of the lane's report without ``hold_slack_shift_fast_1p32V_m40C_ns``
made it fail before any timing, naming that figure.

Not checked
-----------

The lane's hand-off views have no typical corner SPEF or SDC, and sign-off's
typical pick (``product_first[14]``) differs again. The check times the slow
and fast corners only. The chip's Liberty views were not compared with
sign-off, and the chip's own SPEF was not compared with sign-off's
extraction beyond the equal slacks.
