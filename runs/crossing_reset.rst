Register crossing at power-up
=============================

After a power-up with both resets at their minimum lengths and ``rst_n`` released first, the engine could start a
block that no START had asked for. This record gives the case, the cause, the mend in d5be8cf and the runs before
and after it.

Case
----

``clk`` at 1.0 GHz (edges at 0.6, 1.6, 2.6 ns), ``clk_reg`` at 250 MHz (edges at 0.6, 4.6, 8.6 ns). Every register
holds its power-on value, with ``u_regport.cross_req`` at 1. ``rst_n`` is low from 0.24 to 8.24 ns and ``rst_reg_n``
from 6.05 to 22.05 ns, so the pulses overlap and ``rst_n`` rises first. No register request and no stream beat is
presented.

The core's internal reset is active from 2.6 to 10.6 ns. At 11.6 and 12.6 ns the core's request synchroniser
samples ``cross_req``, still at its power-on 1, and at 13.6 ns the core takes it as a START with the power-on ROWS
and COLS. The register side's reset clears ``cross_req`` only at 16.6 ns. ``s_axis_tready`` rose and STATUS read
0x0001_0001 (BUSY, PHASE 1). With ROWS at 0 or above 128 the load never ends, because its end test compares a 7-bit
row count with ROWS-1, and every later START is ignored as busy.

Cause
-----

The two sides of the crossing were reset by different resets that act at different times. The register side
clears its request with ``rst_reg`` and never clears the payload. The core side took any synchronised request once
its own reset had ended. When ``rst_n`` ended first, the core side saw the register side's power-on state as a
request. The four-state reset simulation missed it, because its testbench drove both reset pins low from time 0,
the one order in which the register side's reset acts before the core leaves reset.

Mend
----

``rst_reg_n`` now also passes a two-flop synchroniser in ``clk`` (``u_reg_reset_core``) and the spine's reset
register (``cross_rst``), which resets ``hdpc_core_if`` together with ``rst_n``. For overlapping resets the core
side is held from the first reset's third ``clk`` edge to the last one's, and the register side clears its request
at its second ``clk_reg`` edge, before the core side can leave reset in either order. The sequencer is still reset
by ``rst_n`` alone, so a block survives ``rst_reg_n``. The register side learns of a core reset only through the
acknowledge, so a request presented after ``rst_reg_n`` is released and before ``rst_n`` has acted could meet the
core's power-on acknowledge when ``clk`` is slow; the interface therefore asks that ``rst_n`` fall at least 4
``clk`` cycles before ``rst_reg_n`` rises at power-on, which the rated clocks give for any overlap.

Tests
-----

- ``make powerup``: a bench of its own (tb/powerup_tb.sv) that deposits ``cross_req`` = 1, a random payload and a
  random register-side state, then sweeps ``rst_reg_n`` falling 1.0 to 6.5 ns after ``rst_n`` in 0.5 ns steps, 192
  power-ups a run, four runs at each ``MUL_OCTETS`` value. It checks that ``s_axis_tready`` and ``m_axis_tvalid``
  stay low, that STATUS, DIMS and CYCLES read their reset values, and that the next START runs a block to the
  reference result.
- ``make reset-four-state``: the Icarus simulation from all-X state now runs twice, with both pins low from time 0
  and with ``rst_n`` at 0.24 to 8.24 ns and ``rst_reg_n`` at 6.05 to 22.05 ns.
- ``test=powerup`` in the sign-off bench: the same reset order from the simulator's own power-on state, with the
  same checks and no reach into the design. It found the defect at only 6 of 200 Verilator seeds (48, 67, 164, 170,
  175, 187) and passes at the sign-off's seed and from an all-ones start, where ``cross_kind`` = 3 is no START. It is
  a check of the reset order, not a regression for this case; ``make powerup`` is.

.. code-block:: text

   6172d30, make powerup (default size; the 40-octet build gave the same counts)
   seed=1                        1.4 s  POWER-UP FAIL: 192 of 192 power-ups run, 72 missed
   seed=2                        1.6 s  POWER-UP FAIL: 192 of 192 power-ups run, 68 missed
   seed=3,reg_phase_ns=1.1       2.1 s  POWER-UP FAIL: 192 of 192 power-ups run, 65 missed
   seed=4,reg_phase_ns=2.85      2.2 s  POWER-UP FAIL: 192 of 192 power-ups run, 46 missed
       17.60 ns ERROR power-up 0: s_axis_tready 1, m_axis_tvalid 0 with no START written
      157.40 ns ERROR power-up 0: STATUS 0x00010001 after the resets, expected 0

   6172d30, make reset-four-state, order core_first
       17.0 ns ERROR s_axis_tready is X after the reset
     1278.5 ns 1270 clk and 315 clk_reg samples of the control outputs, 965 unknown; 65 checks, 12 errors
   RESET FOUR-STATE FAIL

   2bb7f0b (mend d5be8cf), make powerup reset-four-state
   seed=1                        2.0 s  POWER-UP PASS: 192 of 192 power-ups run, 0 missed
   seed=4,reg_phase_ns=2.85      1.4 s  POWER-UP PASS: 192 of 192 power-ups run, 0 missed
   (all eight runs at both sizes pass)
      502.5 ns 494 clk and 121 clk_reg samples of the control outputs, 0 unknown; 65 checks, 0 errors
   RESET FOUR-STATE PASS

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - 6172d30
     - d5be8cf and its tests
   * - ``make powerup``, power-ups missed in 768 at each size
     - 251
     - 0
   * - four-state reset, order ``core_first``
     - FAIL, 965 unknown samples
     - PASS, 0 unknown
   * - four-state reset, both pins low from time 0
     - PASS
     - PASS
   * - ``make sim sim40``
     - PASS
     - PASS (10 and 2 runs)
   * - ``signoff run --only lock,design,bench,mutants,coverage``, both levels
     - PASS
     - PASS, with the survivors listed in mutants_second.rst and no new one

``make reset-windows`` (tb/reset_windows_tb.sv, a bench of its own that only drives the ports) measures the figures
that the interface gives for the resets and the crossing on 562eb92, and passes:

.. list-table:: Reset windows and latency, measured
   :header-rows: 1
   :widths: 40 60

   * - case
     - measured
   * - ``rst_reg_n`` held 4 ``clk_reg`` and 10 ``clk`` cycles across a STATUS or CYCLES read, START in the next
       cycle, 48 offsets at each of ``clk`` 1.0 GHz, 100, 40 and 25 MHz
     - 48 of 48 STARTs taken at every rate; a 128 x 128 block run to the reference at each
   * - as above with ``rst_reg_n`` held 16 ns at 25 MHz (below the minimum, not a check)
     - 30 of 48 STARTs acknowledged with no block
   * - START taken, then ``rst_n`` 0.1 to 3.6 ``clk`` cycles later for 8 or 30 cycles (64 trials)
     - ``reg_ack`` 6.5 to 10.8 ns after the fall, STATUS 0 after; none later than 4 ``clk`` and 3 ``clk_reg`` cycles
   * - STATUS read 8 to 18 ``clk`` cycles before ``rst_n`` falls (168 trials)
     - 167 acknowledged 1.2 to 11.2 ns after the fall, 1 served after the reset
   * - START, STATUS or CYCLES latency in ``clk_reg`` cycles from the first sampling edge
     - 5 or 6 at 1.0 GHz; at most 29, 62 and 99 at 100, 40 and 25 MHz, within 5 ``clk_reg`` and 10 ``clk`` cycles

The mend changes which STARTs in flight are taken when ``rst_reg_n`` meets them, within what the interface allows.
In ``test=regreset``, a START whose request reaches the core at the edge of ``rst_reg_n`` (START edges -1 and 0)
and a START held while ``rst_n`` rises 0 to 9 ``clk`` cycles before ``rst_reg_n`` clears the port are now never
taken, where 6172d30 took some of them. Both resets together now always leave the core idle.

Not run here: the power-up bench covers the ``rst_n``-first order at minimum lengths and fixed clock phases only,
deposits only the register side's state (the core starts from its own power-on state in each run's first power-up
alone), and holds the port's reset synchroniser idle in half the power-ups, so its miss rate on 6172d30 says nothing
of the rate in the field. The ``core_first`` four-state order has not been run on a gate netlist.
