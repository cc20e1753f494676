Timing exceptions
=================

The constraints hold 32 timing exceptions. Those in the shared files
(``async.sdc``, ``crossings.sdc``) apply in more than one mode, which makes
48 exceptions counted by mode. Each bounds or cuts a path into a
synchronizer, across the register bridge's handshake, from the rate status,
which changes only while the core clock is stopped, or one that a mode never
captures. None is a multicycle path. The table gives each
exception as the constraints now stand, the endpoints that it covered in
route-3 in each mode, and the reason that it is safe.

Counts
------

Sign-off's exceptions check passed on route-3 and recorded the total:

::

   "exceptions": 44,
   "excepted_endpoints": 14274,
   0 of 44 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
   0 of 44 exceptions match no path in any mode

Its timing audit at SS in each mode lists the endpoints that each exception
covers, by file and line, for example (path shortened):

::

   covers	set_max_delay	constraints/async.sdc:12	40
   covers	set_false_path	constraints/async.sdc:13	40
   covers	set_max_delay	constraints/crossings.sdc:13	359

Every count below is read from that audit, and none was computed by the
project. The 50 counts add up to 14,274, the recorded total, so an endpoint
under two exceptions (a bound and its hold cut, or the two bounds on the
rate status in ``func25``) is counted under each. The audit numbers lines
as they were in route-3, and the table numbers them as the constraints now
stand.

.. list-table::
   :header-rows: 1
   :widths: 14 28 7 7 7 37

   * - Line
     - Exception
     - func25
     - func10
     - shift
     - Reason
   * - ``async.sdc`` 7
     - max delay from ``pps_in``, ``time_load_in``, ``core_rst_n``, ``rate_strap``: one core period, one scan period in ``shift``
     - 70
     - 70
     - 5,409
     - 1PPS, time load and the core reset are asynchronous and ``rate_strap`` is static, and each enters through a synchronizer or a reset synchronizer, so only the wire to the first stage is bounded. In ``shift`` the scan flops take SI, so the paths into their D inputs, most of the 5,409, are not captured.
   * - ``async.sdc`` 8
     - hold cut from the same inputs
     - 70
     - 70
     - 5,409
     - An asynchronous edge has no hold relation to the capturing clock, and a capture one edge late is what the synchronizer allows for.
   * - ``async.sdc`` 14
     - max delay from ``hresetn``: one scan period, ``shift`` only
     - (40)
     - (40)
     - 40
     - In ``shift`` ``hresetn`` reaches only scan flops, which take SI, so it is bounded like the static inputs. Route-3 applied it in every mode (see below).
   * - ``async.sdc`` 15
     - hold cut from ``hresetn``, ``shift`` only
     - (40)
     - (40)
     - 40
     - The same flops capture SI in ``shift``.
   * - ``crossings.sdc`` 5
     - max delay ``hclk`` to the core clock: one core period
     - 48
     - 48
     -
     - The register bridge passes the request and its acknowledge through two-flop synchronizers and holds address and data from one to the other, so the data need only arrive within one core period.
   * - ``crossings.sdc`` 6
     - max delay core clock to ``hclk``: one core period
     - 42
     - 42
     -
     - The same handshake in the other direction, for the read data and error flag. It also covers scan inputs (SI) of ``hclk`` flops fed from core flops, which capture nothing with ``scan_en`` low.
   * - ``crossings.sdc`` 7
     - hold cut ``hclk`` to the core clock
     - 48
     - 48
     -
     - The data are stable across the handshake, and the request's first stage takes an early edge as one cycle of difference.
   * - ``crossings.sdc`` 8
     - hold cut core clock to ``hclk``
     - 42
     - 42
     -
     - As for line 7, with the acknowledge's synchronizer.
   * - ``crossings.sdc`` 12
     - max delay ref25 to ref10: 853.333 ps
     - 3
     - 1
     -
     - Each branch of the clock switch passes its enable to the other through a two-flop synchronizer, so one period of the faster reference bounds the wire.
   * - ``crossings.sdc`` 13
     - max delay ref10 to ref25: 853.333 ps
     - 359
     - 3
     -
     - As for line 12. In ``func25`` it also matches the rate status into the core registers, where ``func25.sdc`` line 34 takes precedence.
   * - ``crossings.sdc`` 14
     - hold cut ref25 to ref10
     - 3
     - 1
     -
     - The other branch's synchronizer takes an early edge as one cycle of difference, which the switch sequence allows.
   * - ``crossings.sdc`` 15
     - hold cut ref10 to ref25
     - 359
     - 3
     -
     - As for line 14. The rate status that it also covers in ``func25`` changes only while the core clock is stopped.
   * - ``func25.sdc`` 30
     - max delay ``u_registers.u_rate_select`` to the 25G branch's first synchronizer stage: 853.333 ps
     - 1
     -
     -
     - The first stage is clocked on ref25 ahead of the switch, about 450 ps before the core register that launches the select, and takes the select as asynchronous, so only the delay is bounded.
   * - ``func25.sdc`` 34
     - max delay ``u_clock_switch.u_sync10`` to ref25: 1,706.667 ps
     - 359
     -
     -
     - The rate status changes only while the core clock is stopped, and the 25G enable passes a two-flop synchronizer after it, so two periods pass before the first core edge that reads it.
   * - ``func25.sdc`` 37
     - max delay ``u_clock_switch.u_sync10`` to ``u_clock_switch.u_sync25``: 853.333 ps
     - 1
     -
     -
     - Within the switch the same register feeds the 25G request's synchronizer, which keeps the one-period bound of line 12 of ``crossings.sdc``.
   * - ``func25.sdc`` 43
     - false path to ``scan_out``
     - 16
     -
     -
     - With ``scan_en`` low every scan flop takes D, so ``scan_out`` carries nothing.
   * - ``func25.sdc`` 47
     - max delay from ``scan_in``: one core period
     - 16
     -
     -
     - ``scan_in`` is never captured with ``scan_en`` low. A chain that starts on the ``hclk`` tree makes it a crossing into ``hclk``, which keeps a bound rather than a cut.
   * - ``func25.sdc`` 48
     - hold cut from ``scan_in``
     - 16
     -
     -
     - Never captured with ``scan_en`` low.
   * - ``func10.sdc`` 30
     - max delay ``u_registers.u_rate_select`` to the 10G branch's first synchronizer stage: 1,600 ps
     -
     - 1
     -
     - As for ``func25.sdc`` line 30, on ref10.
   * - ``func10.sdc`` 36
     - false path to ``scan_out``
     -
     - 16
     -
     - As for ``func25.sdc`` line 43.
   * - ``func10.sdc`` 40
     - max delay from ``scan_in``: one core period
     -
     - 16
     -
     - As for ``func25.sdc`` line 47.
   * - ``func10.sdc`` 41
     - hold cut from ``scan_in``
     -
     - 16
     -
     - As for ``func25.sdc`` line 48.
   * - ``test.sdc`` 24
     - false path from the functional inputs
     -
     -
     - 348
     - With ``scan_en`` high every scan flop takes SI, so the functional inputs are never captured.
   * - ``test.sdc`` 25
     - false path to the functional outputs
     -
     -
     - 304
     - In shift the functional outputs carry chain contents that the tester does not read.
   * - ``test.sdc`` 29
     - max delay ref25 and ref10 to ``scan``: 10 ns
     -
     -
     - 358
     - The clock switch keeps running on the references in shift and meets the core only through its rate status and the rate select, which change at most once a scan period.
   * - ``test.sdc`` 30
     - max delay ``scan`` to ref25 and ref10: 10 ns
     -
     -
     - 6
     - As for line 29.
   * - ``test.sdc`` 31
     - hold cut ref25 and ref10 to ``scan``
     -
     -
     - 358
     - The rate status does not change during shift.
   * - ``test.sdc`` 32
     - hold cut ``scan`` to ref25 and ref10
     -
     -
     - 6
     - The rate select does not change during shift, and it enters the switch through a synchronizer.
   * - ``test.sdc`` 35
     - max delay ref25 to ref10: 853.333 ps
     -
     -
     - 1
     - As for ``crossings.sdc`` line 12.
   * - ``test.sdc`` 36
     - max delay ref10 to ref25: 853.333 ps
     -
     -
     - 1
     - As for ``crossings.sdc`` line 12.
   * - ``test.sdc`` 37
     - hold cut ref25 to ref10
     -
     -
     - 1
     - As for ``crossings.sdc`` line 14.
   * - ``test.sdc`` 38
     - hold cut ref10 to ref25
     -
     -
     - 1
     - As for ``crossings.sdc`` line 14.

Counts in parentheses are route-3's, for a form that the constraints no
longer have in that mode.

hresetn
-------

In route-3 ``hresetn`` was bounded like an asynchronous input in all three
modes: an input delay of 0.0 ns on ``hclk``, a max delay of one ``hclk``
period (4.0 ns in ``func25`` and ``func10``) with ``-ignore_clock_latency``,
and its hold check cut. The comment above it named an ``hclk`` reset
synchronizer that the RTL does not have. ``hresetn`` is the synchronous reset
of the AHB slave and of the bridge's ``hclk`` half (40 endpoints), and the
AHB system releases it on an ``hclk`` edge. Route-3's slowest path used about
110 ps of the bound:

::

   slack	max	setup	0	3.888205	u_register_bridge.request$_SDFFE_PN0P_/D	hresetn

Its hold was never checked. In ``func25`` and ``func10`` the port is now one
of the AHB inputs of ``ahb.sdc``, with 2.0 ns maximum and 0.0 ns minimum
input delay on ``hclk``, so it takes both setup and hold checks and no
exception. In ``shift`` it keeps the bound of one scan period and the hold
cut. On route-3's netlist this removes 160 of the 14,274 excepted endpoints
(40 for each of the two statements in each functional mode), which would
leave 14,114. That figure is arithmetic, not a run.

Not checked
-----------

- The constraints as they now stand have not been through sign-off or the
  flow. The counts are route-3's, and the ``hresetn`` slack and hold under
  the AHB budget are not known yet.
- Sign-off counts 44 exceptions. The files hold 34, or 50 counted by mode,
  and how sign-off arrives at 44 was not established.
- The hold cuts on the rate select into the first synchronizer stages,
  which lay within one clock and had no proof or assertion, were taken out:
  without them the path holds by 320.9 ps at FF and 567.1 ps at SS in
  ``func25`` and by 298.4 and 536.6 ps in ``func10`` (OpenSTA on route-4's
  final database with sign-off's SPEF), since the core register launches
  about 450 ps after the first stage's edge. The max-delay bounds stay.
