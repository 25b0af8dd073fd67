Eleventh clean rebuild: the committed flow to sign-off
======================================================

The eleventh rebuild builds both levels from a clean checkout with the committed flow, with nothing run by hand,
so that the design's sign-off rests on one run of ``make signoff``. It is the first rebuild with the partitions'
input legs held to their budgets in the top's repair stages (``TOP_LEG_BUDGETS=1``, now the default, 758721e) and
with the second ECO's repeated passes in make.

Set-up
------

A fresh clone of 758721e got an empty build folder (a link to a folder of its own under /var/cache), and
``make -k -j2 signoff FLAT_JOBS=2 SIGNOFF_THREADS=8`` started at 20:38 UTC. A first start on 5aee8d3, two minutes
earlier, was stopped in the partition's synthesis so that the run would take the leg checks' new default. Three
commits were pulled into the clone while it ran, each before any stage that reads it:

- d11de1f (documents only) and c755539 at 21:37, while the partition was in detailed routing. c755539 mends the
  ECOs' slew sizing for a top port in the slew report: a trial of the leg checks on the tenth rebuild's tree, run
  beside this rebuild, stopped in the second ECO's first pass on get_pins for ``scan_out[3]``, which the slew
  steps' 20 ps margin had brought into the report. The fix is in the top's ECO scripts only.
- 39c1822 at 22:27, the rebuilt partition's views and plain SDCs, before the top's sign-off read them. They
  differed from the committed ones, as on every rebuild.

The trial ran from the tenth rebuild's tree (release_top_11's ``4_2_cts``) through the repair stages with the leg
checks, 6 threads, in a copy of that build: tree repair, global route (+21.0 ps setup, -2.7 ps hold after repair),
detailed route (clean) and the first ECO (estimate -6.5 / -2.9 ps, on the ``mul`` leg of ``u_slice_6`` and
``scan_in[4]`` into ``u_slice_0``). With the fix, its second ECO's pass 1 estimated +10.0 / +8.3 ps and pass 2
+11.6 / +10.1 ps; pass 2's detailed route was stopped at 22:21 by a watchdog that ended the trial whenever less
than 4 GB of memory was free, as the rebuild's own top reached detailed routing. The trial gives no sign-off figure.

Partition
---------

The partition flow took 83 min to its views (release_slice_11). Global route left +12.8 ps of setup and -5.1 ps of
hold after repair. The ECO's first pass went from +8.6 / -13.0 ps on extracted wires to an estimate of +26.0 /
+10.0 ps, and its second from +23.9 / -11.1 ps to +23.9 / +10.0 ps; both routed clean. Its whole sign-off
(release_slice_11_signoff, beside the top's flow) passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 81 s
   PASS  clocks       10 of 10 items passed, 344 s
   PASS  ir           2 of 2 items passed, 633 s
   SIGNOFF PASS hdpc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +23.5 ps at SS, hold +5.5 ps at FF (4.5 ps under the ECO's estimate), clock slew 39.1 ps, clock skew 79.5 ps,
port skew 21.9 ps, IR 0.374%, 50.2 mW, line and branch coverage 98.5% and 96.6%. Scan shift through its eight
chains passed on its final netlist (release_scan_slice_11). The views' mean insertion is 346.1 ps at SS, 257.1 ps at
TT and 207.8 ps at FF.

Top flow
--------

The top's flow took 160 min from synthesis at 22:01 to its extracted final database (release_top_12), with the leg
checks in every repair stage: 1,368 partition input pins held to their budgets less 5 ps (``scan_in`` -16 ps) from
the view's 346.1 ps insertion. The spine's chains hold 2,501 and 2,502 flops and the ``clk_reg`` chain 76. Tree
repair ended at -37.9 / +10.0 ps, global route at +0.1 / +8.8 ps after repair, and the detailed route was clean. The
first ECO went from +2.1 / -8.9 ps on extracted wires to an estimate of +5.1 / -1.1 ps and routed clean.

The second ECO ran all five passes, since every pass found the flow's own leg checks on ``scan_in`` into
``u_slice_0`` short by up to 18.2 ps, which are not sign-off checks; make then let the fifth pass's result stand.

.. list-table:: Passes of the second ECO on the eleventh rebuild's top, each on the previous pass's extraction
   :header-rows: 1
   :widths: 8 34 34 24

   * - pass
     - source, as extracted
     - repairs
     - estimate after
   * - 1
     - 7_eco: setup -13.1 ps at ``u_unload_chain.m_axis_tdata[13]``, hold +8.2 ps
     - 293 slew driver sizings and 112 slew repeaters (20 ps under the limit), 9 hold cells, 616 nets routed again
     - +10.2 / +9.6 ps
   * - 2
     - 8_eco_1: setup -18.2 ps on the ``scan_in`` leg checks, hold +1.1 ps; two pins over the slew limit, 867.6 and
       519.2 ps, at the inputs of pass 1's repeaters for two nets of 12 loads
     - 23 sizings, 8 repeaters, 12 hold cells, 105 nets routed again
     - -9.4 / +10.0 ps
   * - 3
     - 8_eco_2: -11.1 ps on the leg checks, hold 0.0 ps, no pin over the limits
     - 9 sizings, 4 repeaters, 2 hold cells, 47 nets routed again
     - -11.1 / +10.0 ps
   * - 4
     - 8_eco_3: -10.6 ps on the leg checks, hold +10.0 ps
     - 7 sizings, 2 repeaters, 8 nets routed again
     - -10.6 / +10.0 ps
   * - 5
     - 8_eco_4: -11.0 ps on the leg checks, hold +9.1 ps
     - 6 sizings, 2 repeaters, 12 nets routed again
     - -11.0 / +10.0 ps; 8_eco_5 stands as 8_eco

The passes took 27, 19, 20, 17 and 17 minutes. The first pass's detailed route peaked at 36.7 GB on 8 threads. Two
weaknesses of the second ECO show here:

- The slew steps work to 300 ps, and about a hundred drivers stay over that after each round of sizing (122, 108
  and 105 in pass 1's three rounds), so pass 1 sized 293 drivers and routed 616 nets again.
- Where a net of 12 loads stays over 300 ps behind its repeater, each pass puts one more repeater ahead of its
  loads: the nets ``_20310_`` and ``_20311_`` now run through six and seven repeaters, counted from the passes'
  logs. Pass 1's repeaters for them, placed at their
  loads' centre, left 867.6 and 519.2 ps on the wire from the driver, which pass 2 mended with a repeater halfway.
- A pass stops early only when its source meets every check of the flow, leg checks included, so a leg check
  that the passes cannot meet costs all five.

Sign-off
--------

The top's whole sign-off (release_top_12_signoff, 8 threads, 00:41 to 01:30 UTC, beside the top's scan shift)
passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1575 s
   PASS  slack        30 of 30 items passed, 1576 s
   PASS  drc          3 of 3 items passed, 2933 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS hdpc_top: 29 passed; not applicable: lock, frozen, antenna, faults, record

Setup +20.1 ps at SS, hold +10.0 ps at FF in func and shift, clock slew 32.7 ps, clock skew 87.0 ps, port skew
40.4 ps, IR 1.943%, 416.2 mW, line and branch coverage 99.0% and 98.5%, 28,245 placed cells in the spine. The
``rebuilt`` check passed on the views committed in 39c1822, and ``levels`` on the partition's own sign-off in the
same clone. The lock comparison reads N/A in the clone, which has no lock folder beside it.

Scan shift passed through all eleven top chains in 2,769.6 s (release_scan_11), beside the sign-off.

Flat timing and the budget legs
-------------------------------

Flat timing passed in both modes at SS and FF (release_flat_11, two runs at a time, 12 to 21 minutes a run): func
setup +20.1 ps at SS with the least partition group at +150.5 ps (``ul`` of ``u_slice_6``), func hold +19.5 ps at SS
and +5.4 ps at FF (``ul`` of ``u_slice_1``), shift setup +241.9 ps, shift hold +19.5 ps at SS and +10.0 ps at FF.

``make budget-legs`` failed with 2 of 80 legs over, both in shift (budget_legs_11):

.. code-block:: text

   over: shift ss scan_in u_slice_0 u_slice_0/scan_in[2]: outside 2165.9 ps against 2160
         (constraints/hdpc_slice.shift.sdc), flat slack 7574.7 ps
   over: shift ss scan_out u_slice_7 u_slice_7/scan_out[2]: outside 2843.8 ps against 2810
         (constraints/hdpc_slice.shift.sdc), flat slack 6919.8 ps

No functional leg is over: the longest are ``cmd`` 526.0 ps (550), ``mul`` 509.9 ps (560), ``ld`` 499.8 ps (540),
``ul_in`` 385.8 ps (420), ``ul_out`` 382.3 ps (480), ``coef`` 371.7 ps (410), ``cand`` 351.2 ps (470) and ``rst``
239.7 ps (350). Against release 1.0's three legs over (``ul_in`` 485.7 ps, ``scan_in[1]`` 2228.8 ps), the
``ul_in`` miss is gone and the ``scan_in`` leg is 62.9 ps shorter; the ``scan_out`` leg is new. Its path leaves
``u_slice_7`` through the spine's gate and four BUFx6f repeaters to a BUFx24 at y = 477 um, which drives the wire to
the ``scan_out[2]`` port at the die's south edge: 506.5 ps of wire delay and 1529.2 ps of slew at the port at SS.
The tenth rebuild's longest ``scan_out`` leg was 2693.8 ps. The leg checks cover partition inputs only, and the
ECOs' slew steps cannot mend such a port (no stronger buffer than BUFx24, and ports are not split), so nothing in
the flow shortens it.

Hand-off set
------------

``make handoff-commit-copy`` in the clone at 39c1822 (the files that the rebuild had changed in the checkout put
back first, so that the manifest's commit is clean) built the set of 348 files, and the plain SDCs matched the
project's constraints within 0.1 ps on all 44 rows (HANDOFF SDC CHECK PASS). The manifest and the six views under
handoff/hdpc_slice were committed together; each view's sha256 equals the manifest's.

Timings
-------

The make ran 5 h 23 min, from 20:38 to 02:01 UTC: partition flow 83 min, partition sign-off 11 min beside the top's
flow, top flow 160 min, top sign-off 49 min beside the top's scan shift (46 min), flat timing 33 min. It ended with
exit 2, from ``budget-legs`` only.

Synthesis run serially after the rebuild
----------------------------------------

CI failed on ae76dc5, a records-only commit after the rebuild, in the trial top's synthesis: ORFS's synthesis rule
names ``1_2_yosys.v`` and ``1_2_yosys.sdc`` as two targets of one recipe, so under the project's ``make -j`` it ran
Yosys twice side by side in one results folder, and the log ended after a Yosys run's last step with no error line
(the same race as ci_6cb1ed2_1). Every synthesis log of this rebuild shows the pair: three Yosys runs where two are
needed. a8022da passes ``-j1`` to ORFS at both levels. Both levels' synthesis was run again with it in a fresh clone
of a8022da (the top against this rebuild's hand-off views) and gave the rebuild's netlists, equal once the clone's
own path is taken out of the source attributes (synth_serial_check). Every later stage reads the netlist, so the
rebuild stands for a8022da.

What is open
------------

``budget_legs`` stays in signoff/pending with the two shift legs. The second ECO's weaknesses above stand, and the
``scan_out`` port wires want a repeater near each port, which the flow does not place.
