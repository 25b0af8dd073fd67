Tenth clean rebuild, on the mended RTL
======================================

The tenth rebuild builds both levels again on a new machine, with the register crossing mended (d5be8cf,
runs/crossing_reset.rst). The partition passed its whole sign-off. The top failed its sign-off by 0.9 ps of setup
and one pin 7.2 ps over the slew limit. The second ECO was then made to repeat on its own extracted wires, and on
the routed top its fourth pass left every check met; that top passed the whole sign-off, scan shift through every
chain and flat timing. ``make budget-legs`` fails with 7 of 80 legs over.

Set-up
------

A fresh clone of 6172d30 got an empty build folder, and ``make hdpc_slice-handoff`` started at 13:16 UTC on the
partition's RTL and flow, which the mend leaves unchanged. The mend, its tests and the documents (d5be8cf to
e3424a1) were pulled in before any top stage, and ``make -k -j2 signoff FLAT_JOBS=2 SIGNOFF_THREADS=8`` then ran from
14:53. The rebuilt partition's views and plain SDCs differed from the committed ones, as on every rebuild, and were
committed (b929dab) and pulled in before the top's sign-off read them.

Partition
---------

The partition flow took 98 min to its views (release_slice_10). Global route left +35.0 ps of setup and -10.5 ps of
hold after repair, and the ECO's two passes ended at +40.4 / +10.0 and +39.5 / +10.0 ps. Its whole sign-off
(release_slice_10_signoff, beside the top's flow) passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 90 s
   PASS  clocks       10 of 10 items passed, 226 s
   PASS  ir           2 of 2 items passed, 512 s
   SIGNOFF PASS hdpc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +39.4 ps at SS, hold +10.0 ps at FF, clock slew 34.4 ps, clock skew 80.1 ps, port skew 25.2 ps, IR 0.374%,
49.9 mW. Scan shift through its eight chains passed on its final netlist.

Top flow
--------

The top's flow took 78 min from synthesis to its extracted final database (release_top_11). The three flops that
the mend adds (``u_reg_reset_core`` and ``cross_rst``) joined the spine's chains, which now hold 2,501 and 2,502
flops, and the synchroniser's first stage leads its second as the stitching rule requires. Tree repair ended at
-11.8 / +9.9 ps, global route at +3.0 / +10.0 ps after repair. The first ECO started from -6.1 / -14.5 ps on
extracted wires, split one clock leaf by repeating its net (the rule of 2340918, first used in a rebuild) and
estimated +3.3 / +10.0 ps. The second ECO started from -53.1 ps on the ``s_axis`` capture window and estimated
+10.5 / +10.0 ps with no pin over the slew limit.

Sign-off
--------

The top's whole sign-off (release_top_11_signoff) failed two checks:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 2058 s
           fail slew/func/SS: 1 pins over; worst _26153_/A1 0.3272 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst _26153_/A1 0.3272 ns (at most 0.32)
   FAIL  slack        29 of 30 items passed, 2060 s
           fail setup/func/SS: -0.000916 ns (at least 0), u_sequencer.rows[2]$_SDFFE_PP0P_/QN to
           u_load_chain.s_axis_tready$_SDFFE_PP0P_/D; 1 of 11518 endpoints miss, by 0.000916 ns in all

23 checks had passed, ``crossings``, ``rebuilt``, ``bench``, ``gatesim``, ``equiv``, ``clocks`` and ``power`` among
them, when the run was stopped at 48 min with its make, to free the machine for the repair; ``drc``, ``ir``,
``goals`` and ``record`` had not ended, and the top's scan shift beside it was stopped in its Verilator build. The
make's own stop took those children with it, which was not intended.

The flow's timer on the extracted final database read both misses exactly as the sign-off did. The setup path
runs 0.94 ns from ``u_sequencer.rows`` through the load's end test and three long-wire buffers to
``s_axis_tready``, launched 88 ps after its capture. The slew pin sits behind ``place11897``, a BUFx2 that drives
131 um of wire to one load. Neither was there in the second ECO's own figures, because the ECO times the 79 nets
that it routes again as they were before it.

Repair passes on the routed database
------------------------------------

The second ECO was made to repeat on its own extracted wires (36c5b22, 03cc671, 72f4bb7): pass N writes ``8_eco_N``, which is
extracted for the next, and a pass that finds setup, hold, slew and capacitance met on its source stops with
``PATH_ECO_CLEAN``; make runs at most five and lets the last one's result stand for the sign-off to judge. The
rebuild's ``8_eco`` became pass 1's result, and the later passes ran by hand in a copy of the rebuild's build folder,
with the committed script.

.. list-table:: Passes of the second ECO on the tenth rebuild's top, each on the previous pass's extraction
   :header-rows: 1
   :widths: 10 30 30 30

   * - pass
     - source, as extracted
     - repairs
     - result, as extracted
   * - 1
     - 7_eco: -53.1 ps setup
     - 9 hold cells (7 moved to their loads), 79 nets routed again
     - setup -0.9 ps, hold +8.8 ps, ``_26153_/A1`` at 327.2 ps
   * - 2 (top_path_pass2)
     - as above
     - ``place11897`` sized up, setup repair, 1 hold cell moved to its loads, 10 nets routed again
     - setup +5.1 ps, hold +10.0 ps, ``_26229_/A1`` at 331.0 ps
   * - 3 (top_path_pass3)
     - as above
     - a repeater halfway on ``slice_ul_data[32]``, 1 hold cell moved to its loads, 5 nets routed again
     - setup +8.3 ps, hold -0.5 ps, ``_25576_/A2`` at 344.2 ps
   * - 4 (top_path_pass4)
     - as above
     - two slew drivers sized up, 2 hold cells moved to their loads, 8 nets routed again
     - setup +5.1 ps, hold +10.0 ps, no pin over the slew or capacitance limits
   * - 5
     - as above
     - none: ``PATH_ECO_CLEAN: 8_eco_4 meets every check, pass 5 changes nothing``
     - 8_eco is 8_eco_4

Passes 2 and 3 each mended what they saw and left one new miss on a net that they routed again. In both the cause
is the same: the pass's hold repair puts a hold cell on a path within the 10 ps hold margin, and the step that
moves each new hold cell to the centre of its loads leaves the long wire to the driver ahead. In pass 2 that
driver was the partition output ``u_slice_7/ul_data[32]``, which the top cannot size, on 127 um of wire. The step
was written for the first ECO's hold cells, whose driver ahead had driven the same wire before the repair. Pass 4
mended the last slew pin by sizing and its hold cells left no new miss. Passes 1 to 4 ran with the same steps; the
slew steps' 20 ps margin (28e4d98), written for the misses of passes 2 and 3, came after pass 4 and served only the
fifth pass's check, which makes no repair. make now runs at most five passes, the count that this top took, but with
the margin in every pass a rebuild from the committed files will not repeat these passes exactly; that has not
been run.

Final top
---------

The whole sign-off of the fourth pass's top (top_path_pass4_signoff, 11 threads, beside CI) gave SIGNOFF PASS with
29 checks passed: setup +5.1 ps at SS, hold +10.0 ps at FF in func and shift, port skew 35.8 ps, clock slew 37.5 ps,
IR 1.929%, 413.6 mW, DRC, LVS and routing clean. A first whole run on it (top_path_pass4_signoff_1) had passed every check
but ``levels``, because the partition's own sign-off lay in the rebuild's clone; that run's folder, on the same GDS
(md5 1143f354), was copied in before the second. Scan shift passed through all eleven chains in 1,211.5 s
(release_scan_10), and flat timing passed in both modes at SS and FF (release_flat_10): func setup +5.1 ps at SS,
hold +18.3 ps at SS and +5.0 ps at FF, shift hold +20.3 and +9.2 ps. The budget check failed with 7 of 80 legs over
(budget_legs_10), all on the north pair's ``cmd``, ``mul`` and ``ul_in`` and the tester's ``scan_in[2]``.

What is open
------------

The committed flow, with the second ECO's passes in make and the slew margin in every pass, has not run a clean
rebuild to the end; this top's passes ran by hand, before the margin. The hold-cell move that caused the misses of
passes 2 and 3 is unchanged. ``budget_legs`` stays open.

The eleventh clean rebuild (runs/release_rebuild_11.rst) ran the committed flow, with these passes in make, from a
clean checkout to sign-off.
