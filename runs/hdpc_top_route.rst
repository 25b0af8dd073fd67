Top-level scan, clock tree and routing
=====================================

This record covers ``hdpc_top`` from the placed database (runs/hdpc_top_trial.rst) through the spine's scan
chains, the clock tree, timing repair, global and detailed routing, fill and GDS. The partitions are read as the
views written from the routed partition (SS insertion 318.3 ps, FF 193.3 ps, in
``build/hdpc_slice/abstract/*.latency``). You rebuild it with ``make hdpc_top-gds``, which runs the stages in
``flow/hdpc_top`` on 8 threads (``TOP_THREADS``); ``make hdpc_top-scan``, ``hdpc_top-cts`` and ``hdpc_top-route``
stop earlier. Those views came from the first routed partition (slice_route_1). The flow now reads the trial views
written from the rebuilt partition's repaired tree, so a rebuild gives somewhat different figures. Timing is at SS and FF together with placement or global-route parasitics, 5% OCV, 10% on the
partition, 30 ps setup and 8 ps hold uncertainty; nothing is extracted yet, so every figure is an estimate.

Placement again
---------------

The views changed, so synthesis and placement ran again (5 min 43 s with synthesis). Synthesis gave the same
22,186 spine cells, and placement the same kind of result as top_trial_6:

.. code-block:: text

   partition clock pins at -318.3 ps, the slow view's mean insertion delay
   worst slack max 21.9
   tns max 0.0

Scan chains
-----------

``flow/hdpc_top/scan.tcl`` swaps each ``DFFHQNx*`` in place for the ``SDFHx*`` of the same drive and Vt, ties SE
to ``scan_en``, and stitches chain 8 (every ``clk`` flop) and chain 9 (every ``clk_reg`` flop). Both scan ports
of each chain sit at the south edge, so each chain climbs the spine's west half and comes back down its east
half, in serpentine bands whose height is chosen for the shortest hops. A new ``BUFx2`` buffers each scan input
at its port, and the output buffer that held each scan output low in the RTL now takes the chain's last flop.
Each synchroniser's first stage is put right before its own second stage, so its only scan hop goes to the flop
that it feeds anyway and no chain ends on it. The stage then traces chains 0 to 7 through buffers and stops if
any partition's ``scan_in`` is not fed from the partition before it as in the RTL.

.. code-block:: text

   swapped 5077 flops for scan flops
   chain 8: 5000 flops on clk, 9175 um of hops
   chain 9: 77 flops on clk_reg, 96 um of hops
   chains 0 to 7 thread u_slice_0 to u_slice_7 as in the RTL

Clock tree
----------

``clock_tree_synthesis`` puts the eight partition clock pins on a macro tree and the 5,000 spine registers on a
register tree below it, and delays the register tree by 11 buffers to the partitions' Liberty insertion. It
balances by ``max_clock_tree_path`` (356 to 379 ps at SS), not by the mean insertion to the partition's registers,
and its long-wire repair made the end pairs' pins 114 ps later than the centre pairs'. Out of the tree builder:

.. code-block:: text

   slow: interface registers mean 724.6 (669.2 to 894.8)
     u_slice_0/clk  456.3 + view 318.3 = registers  774.6; interface registers minus partition  -50.0
     u_slice_2/clk  341.9 + view 318.3 = registers  660.2; interface registers minus partition  +64.4

``flow/hdpc_top/cts.tcl`` then makes three changes, each measured again at SS:

- Ten leaf buffers (among them 156 of the load chain's ``g_stage[1]`` registers) hung behind chains of long-wire
  buffers, and their registers came about 170 ps after the rest. Each group of them gets a ``BUFx12f`` of its own
  beside it, fed from the net one level above its nearest on-time branch, and the chain is removed (three groups).
  A first version hung them on that branch itself, which made the branch's other leaves late.
- The four centre pins get five ``BUFx2`` each (20 in all), which brings all eight pins within 9 ps of the latest.
- Two ``BUFx4f`` in front of the register tree's root bring the interface registers (the 2,344 spine registers with
  a path to or from a partition pin, found by tracing logic from the partition pins) to within 8 ps of the pins
  plus the view's insertion at SS.

``clk_reg`` has its own tree of 9 buffers, 2 levels deep. The comparison that the plan asks for, after the tree:

.. list-table:: Spine interface registers against the partitions' registers (pin + view insertion), ps
   :header-rows: 1
   :widths: 22 16 16 16 16

   * - corner
     - interface mean
     - end pairs' registers
     - centre pairs' registers
     - spread of the spine
   * - SS
     - 756.9
     - 755.9 to 757.3 (+1.0 to -0.4)
     - 763.6 to 764.9 (-6.7 to -8.0)
     - 700.2 to 876.1
   * - FF
     - 498.7
     - 522.7 to 524.2 (-24.0 to -25.5)
     - 479.9 to 480.5 (+18.3 to +18.9)
     - 450.8 to 594.8

The rule holds at SS within 8 ps. At FF it is off by up to 25 ps, because the centre pins' delay buffers and the
end pins' long-wire buffers (``BUFx12f``/``BUFx16f`` SLVT on long wires) scale differently between the corners.
Balancing at both corners needs delay cells whose SS/FF ratio matches the long wires'; that was not tried.

Timing repair after the tree
----------------------------

``flow/hdpc_top/cts_repair.tcl`` reads the constraints again with ``::clock_tree_built`` set (not
``partition_latency.tcl``), propagates the clocks, frees ``scan_en`` and repairs setup and then hold (10 ps margin)
at SS and FF. With ``-allow_setup_violations`` the hold pass took setup from -10.9 to -290.8 ps over hold repair and
legalisation, so hold repair now may not spend setup. The spine then needs 5,461 hold buffers (counted in the
database; ``RSZ-0032`` reports 20). About 1,200 of them end on ``SI`` pins of the chains, whose hops
cross leaves up to 175 ps apart, and most of the rest sit in chains on the ``s_axis_tdata`` inputs: the inputs'
``-min 0`` counts from the reference register's early arrival (about 675 ps at SS with the 0.95 derate), while
the stream registers' late arrival is up to 877 ps, so each input wants about 200 ps of delay.

Setup is lost at legalisation, and the worst paths run through the hold buffers on the stream inputs:

.. code-block:: text

   after setup repair      worst slack max -42.3
   after hold repair       worst slack max -42.3, min -57.9
   after legalisation      worst slack max -213.6, tns max -9454.6 (285 endpoints)
   worst path              s_axis_tdata[*] -> u_load_chain.g_stage[0].previous_data[*] through hold buffers

Global route
------------

Signals route on M2 to M7 and the clock on M4 to M7. The first run (top_route_2) overflowed at a layer adjustment
of 0.25 after 50 rounds, all of it in the south strip between x = 60 and 100 um, where the stream inputs' hold
buffers stand:

.. code-block:: text

   Total          6634363       1187818           17.90%            58 / 70 / 9799
   [ERROR GRT-0116] Global routing finished with congestion.

At 0.1 the route ends without overflow after 8 rounds. ``-allow_congestion`` stays on both routes, so that a
run with overflow still writes its database for the detailed router; check the congestion report of each run.

Repair on the routed estimates then starts from -360.1 ps. Setup repair removes 435 hold buffers and ends at
-43.8 ps; hold repair, kept from spending setup, ends 4 ps short on ``u_unload_chain.count[0]``. The stage takes
12 minutes, most of it in repair.

.. code-block:: text

   after repair, global-route parasitics
   worst slack max -43.8
   tns max -3502.9
   worst slack min -21.9
   failing setup endpoints: 195
   failing hold endpoints: 15
   u_load_chain.g_stage[0].previous_data[199]$_DFF_P_/D   -43.8 (VIOLATED)
   scan_out[4] (output)                                   -41.4 (VIOLATED)

The clock rule on the routed estimates, with the clock wires from the router rather than M5:

.. code-block:: text

   slow: interface registers mean 776.1 (712.9 to 898.5)
     u_slice_0/clk  452.4 + view 318.3 = registers  770.7; interface registers minus partition   +5.4
     u_slice_3/clk  456.1 + view 318.3 = registers  774.4; interface registers minus partition   +1.8
   fast: interface registers mean 515.7 (460.9 to 615.7)
     u_slice_0/clk  344.1 + view 193.3 = registers  537.4; interface registers minus partition  -21.7
     u_slice_4/clk  293.4 + view 193.3 = registers  486.7; interface registers minus partition  +29.0

Detailed route
--------------

The first attempt, at 20 rounds, was stopped in its second round: each round takes 8 to 10 minutes on 8 threads
here, so 20 do not fit one run. ``flow/hdpc_top/detail_route.tcl`` now gives ``-droute_end_iter 2``, which runs
rounds 0 to 2.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13937.     (round 0)
   [INFO DRT-0199]   Number of violations = 6912.      (round 1)
   [INFO DRT-0199]   Number of violations = 6574.      (round 2)
   Short     M2 511, M3 475, M4 428, M5 161, M6 80, M7 16
   eolKeepOut  M2 534, M3 621, M4 1107, M5 429, M6 174, M7 18
   Total wire length = 643778 um.
   [INFO DPL-0001] Placed 1685616 filler instances.

The stage takes 26 minutes and still ends with 6,574 markers, shorts among them, so ``6_final.odb`` is not clean.
The count was still falling; more rounds, or less crowding at the stream ports, are the next step. The GDS rule
merges the partition's ``6_final.gds`` for the eight copies in 30 seconds; its log leaves no cell empty but the
SRAM macros:

.. code-block:: text

   [WARNING] LEF Cell 'fakeram7_64x256' ignored. Matches GDS_ALLOW_EMPTY.
   [WARNING] LEF Cell 'fakeregfile_128x64' ignored. Matches GDS_ALLOW_EMPTY.
   [INFO] No orphan cells in the final layout

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - top_route_1
     - top_route_2
     - top_route_3
   * - late leaves
     - hung on the nearest branch
     - hung on the nearest branch
     - own buffer each group
   * - hold repair
     - setup violations allowed
     - setup kept
     - setup kept
   * - hold buffers
     - 5,702 (RSZ-0032)
     - 5,750
     - 5,461
   * - WNS / TNS at SS after legalisation (ps)
     - -290.8 / -42,903
     - -178.2 / -14,615.5
     - -213.6 / -9,454.6
   * - worst hold (ps)
     - 9.4
     - -33.2
     - -57.9
   * - global-route overflow
     - not run
     - 9,799 at 0.25
     - 0 at 0.1
   * - WNS / TNS at SS after global-route repair (ps)
     - not run
     - not run
     - -43.8 / -3,502.9
   * - worst hold after global-route repair (ps)
     - not run
     - not run
     - -21.9
   * - hold buffers after global-route repair
     - not run
     - not run
     - 5,497
   * - spine cells after global-route repair
     - not run
     - not run
     - 31,581
   * - router markers after round 2
     - not run
     - not run
     - 6,574

Not yet checked
---------------

Setup misses at SS by 43.8 ps on the routed estimates, on the stream inputs behind their hold buffers, on the load
chain's counters and on ``scan_out[4]``. The core scan outputs leave ``u_slice_7`` at the north end for ports at the
south edge, about 700 ps of buffered wire against the functional mode's 200 ps output budget; moving those ports to
the north edge would shorten the leg. The FF corner does not meet the plan's clock rule (21 to 29 ps off on the
routed estimates). The hold buffers were not reduced: stitching the chains after the tree, by clock leaf, and a
port reference with common-path credit would cut most of them. With them the spine holds 31,581 cells, over the
24,000 that ``signoff/hdpc_top.limits.toml`` plans for it.

The routed database has 6,574 router markers. Parasitics were not extracted and no timing was run on the routed
wires. The static drop was not measured, and
sign-off was not run on the result. The GDS merges ``build/hdpc_slice/6_final.gds``; the partition's ECO stage
writes ``7_eco.gds``, and once it lands the top's GDS rule and ``signoff/hdpc_top.toml`` should name that file.

Second routed pass (top_route_4)
--------------------------------

92% of top_route_3's router markers lay in the south strip between x = 60 and 140 um, at the stream ports,
where the strip was three row pitches (25.9 um) tall. The input hold buffers crowded it, because every stream
input wants 60 to 130 ps of hold delay: its minimum input delay of 0 counts from the early arrival at the
reference register, 5% below a mean of about 760 ps, and the capturing registers sat on leaves up to 120 ps
later still. A trial that fed the stream registers' leaves from a higher level of the tree made them later, not
earlier, because the higher nets' drivers stand 200 to 400 um up the spine. The pass therefore changed:

- the south strip to five pitches (43.2 um), which makes the die 235.0 x 872.6 um, and the stream ports' spans to
  100 um each;
- the late-leaf threshold of the tree to 30 ps over the spine's mean (60 before), which re-hung 25 leaves;
- the repairs after the tree to the kit's HB hold cells, which the fractional-drive exclusion had barred;
- global routing to an adjustment of 0.2, with 24 detailed-route iterations allowed;
- the stages after synthesis to the routed partition's views (6_final), and the top got an extraction stage.

.. code-block:: text

   after repair, global-route parasitics
   worst slack max 5.0
   worst slack min 9.6
   Total          7606591       1116922           14.68%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 6084.
   [INFO DRT-0199]   Number of violations = 795.
   [INFO DRT-0199]   Number of violations = 417.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

The spine took 1,684 hold buffers (5,497 before) and 27,786 cells (31,581), and detailed routing ended clean after
five iterations in 20 minutes. At SS the interface registers sat within -7 to +4 ps of the partitions' registers
after the tree, and at FF within +5 to +15 ps.

First whole sign-off (top_signoff_1)
------------------------------------

``signoff run signoff/hdpc_top.toml`` took 65 minutes on 8 threads, with drc last to finish. Routing, drc and lvs
pass, with no router or DRC marker, and so do bench, coverage (99.0% of lines, 98.5% of branches), mutants,
equivalence, gate simulation and power (406 mW with the eight partitions). The run ended in SIGNOFF FAIL, mostly
because the pending rows written before any run named groups that passed. The groups that did fail:

.. list-table:: Misses of top_signoff_1 and what followed
   :header-rows: 1
   :widths: 16 44 40

   * - group
     - finding
     - fix
   * - structure
     - ``reg_wdata[31:16]`` unread
     - listed under ``[[allow]]``: the register map's fields lie in bits 15 to 0
   * - crossings
     - 33 crossings from two unnamed ``clk_reg`` flops
     - Yosys had re-encoded ``u_regport.cross_kind`` as a state machine, flattened, into three flops; the RTL
       now marks it ``fsm_encoding = "none"``
   * - macros
     - the partition's LEF differs from the one the layout was made with
     - synthesis read the trial LEF; every stage now reads the hand-off views
   * - sdc
     - scan output budget of 0 in the functional mode (the check wants more than 0)
     - the RTL holds ``scan_out[7:0]`` low outside shift by an AND with ``scan_en``, so the 200 ps budget stands
       again and the 870 ps south-bound wire from ``u_slice_7`` carries no functional path
   * - ir
     - VSS 2.19% against 2.0%; VDD not judged, since a source point lay past the end of its strap
     - M7 straps 0.8 um (0.544), M8 and M9 straps 2.0 um (1.6); source points kept on their strap
   * - slack
     - setup -102.6 ps at SS on the unload chain's ``arriving`` fan-out, -90.6 ps on ``scan_out[7]``; hold
       -26.2 ps at FF on stream inputs
     - global-route repair margins of 60 ps for setup and 25 ps for hold
   * - electrical
     - 101 pins over 320 ps at SS, worst 446 ps
     - global-route slew margin of 30%
   * - clocks
     - clock slew 241 ps at TT on 14 pins of one leaf spread over 200 um; port skew 63.9 ps on one stream
       register
     - not fixed (see top_route_5)
   * - levels
     - the partition's run predates the RTL change
     - the partition's sign-off is run again

The extracted long spine wires ran up to 110 ps slower than the global-route estimates on the same nets, which
is the main gap between top_route_4's +5.0 ps and top_signoff_1's -102.6 ps.

Third routed pass (top_route_5)
-------------------------------

The fixes above went in together, and the pass ran from synthesis. Its first attempt also repaired every clock
wire over 60 um ahead of the balancing steps, and setup after the tree's repair stood at -321 ps. That clock
change was taken out, and setup stayed at -308 ps, so it was not the cause: the flow frees ``scan_en`` for hold
repair, which made the new AND gates pass the partitions' chains to the scan outputs at the functional period,
and setup repair stalled on those eight paths (-308 ps) with 256 ``m_axis_tready`` paths behind them
(-210 ps). With setup to the gated scan outputs cut in the flow only (sign-off's functional mode holds
``scan_en`` at 0, and its shift mode times them at 10 ns), repair after the tree ended at -38.3 ps. The clock
wire repair was not tried again, so the 241 ps clock slew stays open.

.. code-block:: text

   after repair, global-route parasitics
   worst slack max -47.1
   worst slack min -39.4
   Total          7544191       1117393           14.81%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 6545.
   [INFO DRT-0199]   Number of violations = 892.
   [INFO DRT-0199]   Number of violations = 556.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.

The global-route hold margin of 25 ps was too broad: it found 4,350 endpoints, most of them scan hops, and took
the spine to 5,919 hold buffers and 32,052 cells (1,684 and 27,786 in top_route_4), over the plan's 24,000. The
stream inputs that missed hold were a few hundred; a margin on those alone is the next step. Detailed routing
still ended clean, in 22 minutes.

Second whole sign-off (top_signoff_2)
-------------------------------------

``signoff run signoff/hdpc_top.toml -j 10 --record`` on top_route_5 took 61 minutes, with the partition's
slice_signoff_5 on the same RTL, which levels accepts. Structure, crossings, macros, sdc and the power grid now
pass: the static drop is 1.53% on VDD and 1.83% on VSS against the top's 2.0%, with both rails judged. The run
ends in SIGNOFF FAIL on drc, which no pending row named: the M7 power straps widened to 0.8 um break M7.W.2, a
640 nm maximum width for horizontal M7, in 43 places. They go back to 0.64 um or less at a tighter pitch in the
next pass, which the drop leaves room for.

.. code-block:: text

   fail rule/M7.W.2: 43 of 'Max. horizontal width of M7 : 640nm' at (90.77, 435.75) in hdpc_top ...

Slack, slew and clock slew stay open:

.. code-block:: text

   fail setup/func/SS: -0.048897 ns, s_axis_tdata[157] to u_load_chain.g_stage[0].previous_data[157]$_DFF_P_/D;
        9 of 11512 endpoints miss
   fail hold/func/FF: -0.042378 ns, m_axis_tready to u_unload_chain.m_axis_tdata[232]$_DFFE_PP_/D;
        17 of 11510 endpoints miss
   fail slew/func/SS: 7 pins over; worst _35964_/Y 0.3935 ns (at most 0.32)

.. list-table:: Top sign-off before and after
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top_signoff_1 (top_route_4)
     - top_signoff_2 (top_route_5)
   * - setup slack at SS
     - -102.6 ps, 88 endpoints
     - -48.9 ps, 9 endpoints
   * - hold slack at FF
     - -26.2 ps, 127 endpoints
     - -42.4 ps, 17 endpoints
   * - pins over the slew limit at SS
     - 101, worst 446 ps
     - 7, worst 394 ps
   * - static drop, VDD and VSS
     - not judged, 2.19%
     - 1.53%, 1.83%
   * - clock slew at TT, port skew at SS
     - 241.3 ps on 14 pins, 63.9 ps on one register
     - 74.1 ps on 16 pins, 40.3 ps
   * - spine cells, hold buffers
     - 27,786, 1,684
     - 32,052, 5,919
   * - router and DRC markers
     - 0 and 0
     - 0 and 43 (M7.W.2)

Both remaining timing misses are stream ports: the inputs' paths now carry hold buffers that setup then pays
for, and the ``m_axis_tready`` fan-out to the 256 unload registers is short on hold at FF. An ECO stage on the
top's extracted wires, as the partition has, is the next step, with a hold margin on the stream ports only.

Flat timing and scan shift
--------------------------

``make flat-timing`` on top_route_5 with the partition's ``7_eco`` took 16 minutes at ``FLAT_JOBS=1``. Every
partition pin group in all eight contexts meets setup at SS and hold at SS. At FF one group misses, hold
-20.5 ps through ``u_slice_6``'s ``ul`` pins into ``u_unload_chain.chain_data[3]``; the worst partition setup
slack is +8.9 ps on the ``ul`` pins of the north pair. The top-level stream paths miss as in sign-off (setup
-48.8 ps at SS, hold -60.1 ps at FF). ``build/flat_timing/flat_timing.tsv`` holds the table. Every loaded net is
annotated; 1,916 drivers without parasitics drive no load.

``make scan-shift`` passes at both levels on the final netlists: the partition's eight chains of 377 or 378 flops
in Icarus, and the top's ten chains (3,016 to 3,024 flops through the eight partitions, 5,000 on ``clk`` and 76
on ``clk_reg``) in Verilator, whose build took 32 minutes.


Fourth routed pass and the first top ECO (top_route_6, top_eco_1)
-----------------------------------------------------------------

The pass ran from the power grid with three changes. The M7 straps went to 0.6 um every 8.1 um, the same share of
M7 as before and within M7.W.2. Setup repair at global route keeps its buffers (``-skip_buffer_removal``), and
hold repair there takes a margin of 10 ps. A count of the hold cells by stage corrected the third pass's
diagnosis: the tree's repair had placed 1,771 of them and global route 4,148, most on scan hops, so the 25 ps
margin at global route was the cause. This pass had 1,945 hold cells after global route, and global routing took
6 minutes instead of 36.

.. code-block:: text

   before repair, global-route parasitics
   worst slack max -46.9
   worst slack min -15.5
   after repair, global-route parasitics
   worst slack max -24.6          (13 endpoints, all s_axis_tdata into g_stage[0])
   worst slack min 6.3
   Total          7525453       1143367           15.19%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 7398 ... 807 ... 479 ... 12 ... 0.

The stream inputs still carry three HB4 cells each (about 400 ps at SS). Their window is narrow: a minimum input
delay of 0 counts from the early arrival at the reference register, with 5% OCV on about 780 ps of insertion and no
reconvergence credit, so hold at FF needs 70 to 95 ps of path, and an HB4 cell is 40 ps at FF but 130 ps at SS.

The new ECO stage (``flow/hdpc_top/eco.tcl``) read ``6_final`` with its extracted SPEF. Its own timing agreed with
top_signoff_2 on the third pass's database (9 setup and 17 hold endpoints, the same 393.5 ps worst slew). On this
pass it split 10 clock leaves, sized 8 slew drivers, and its setup repair reached +5.9 ps by 29 Vt swaps. Routing
ended clean after one DRT-1231 retry. The extracted result was far worse, though:

.. code-block:: text

   worst slack max -275.8    (1,118 endpoints; m_axis_tready to u_unload_chain.beat_taken)
   u_unload_chain.beat_taken$_SDFF_PP0_/D  320.00  821.62 -501.62 (VIOLATED)
   wire16219/Y                             320.00  800.83 -480.83 (VIOLATED)

The stage had freed the HB hold cells from its start, and ``repair_design``, which sees wires it has just made only
as wire-load estimates, took 17 ``HB1xp67`` cells as long-wire buffers. The ECO now frees them only for hold
repair. Its 10 leaf splits also left the worst clock pins at 106 ps at SS: those leaves spanned up to 157 um of a
thin register column, so halves were still too long. That led to the fifth pass.

A whole sign-off run on this database (``--out build/signoff/hdpc_top_6``, not recorded) still gave the grid
figures: the static drop is 1.90% on VDD and 1.40% on VSS against 2.0%, and routing, LVS, power and macros pass.

Fifth routed pass (top_route_7, top_eco_2 and top_eco_3)
--------------------------------------------------------

The tree builder's clusters follow the interface registers, which sit in thin columns beside the partitions'
pins. One leaf of 18 registers ran from y = 157 to 314 um at x = 107 um, and the nets that feed the leaf buffers
spanned up to 200 um, with 179 ps of slew at the leaf buffers' inputs. The builder's own settings did not help:
with ``-sink_clustering_size 12 -sink_clustering_max_diameter 25`` the leaves still spanned up to 184 um, and 34
clock pins stayed over 60 ps at SS on the placement estimates (39 with the defaults). ``cts.tcl`` now cuts every
leaf net to at most 40 um and every net that feeds leaf buffers to at most 80 um, each part behind a copy of the
driver fed from the driver's own input net, before the late leaves are moved and the tree is delayed.

.. code-block:: text

   clock nets split: 78 leaf buffers and 22 branch buffers added
   clock pins over 60 at SS (placement estimate): 8, worst 71.7   (39, worst 111.0, in top_route_6)
   slow: spine registers mean 770.5 (721.0 to 815.7)               (767.5, 729.0 to 832.8)

Global route ended at -70.8 ps of setup on the stream inputs (65 endpoints) and -3.9 ps of hold, with 2,082 hold
cells, and detailed routing ended clean after seven iterations in 23 minutes. On the extracted wires before the ECO, setup
was -104.2 ps on 198 endpoints, hold +0.2 ps, and only the eight partition clock pins (behind their BUFx2 delay
buffers, 72 ps) were over 60 ps at SS.

The first ECO run on this pass (top_eco_2) was killed by the kernel while it routed, because a whole sign-off run
held 11 GB beside its 24 GB; a top detailed route is run alone since. Its second run ended clean, but on the
extracted wires 701 endpoints missed setup by up to 57.1 ps. ``repair_design`` had buffered long wires that it
sees only as wire-load estimates, and one of its ``BUFx2`` cells drove 31 fF at 156 ps of slew in the middle of
``u_sequencer.rows``, which added 150 ps to 665 paths. The ECO now leaves ``repair_design`` out, lets setup repair
only size and swap cells, and gives a slow wire with few loads a ``BUFx12f`` repeater halfway (top_eco_3).

On top_eco_3 the ECO split no clock leaf (none was over 60 ps at SS), sized four slew drivers and put one
repeater on a long wire, swapped the Vt of 118 cells for setup and added 107 hold buffers. Detailed routing of the
478 touched nets ended clean. On its extracted wires:

.. code-block:: text

   before the ECO (6_final)           after the ECO (7_eco)
   worst slack max -104.2             worst slack max -26.2
   failing setup endpoints: 198       failing setup endpoints: 11
   worst slack min 0.2                worst slack min 10.0
   3 pins over the slew limit         no pin over the slew limit
   clock pins over 60 ps at SS: the eight partition clock pins only, before and after

The 11 misses are the stream paths. Their hold cells have to give 70 to 95 ps at FF, which costs three to four
times as much at SS, and the window between the two closes by a few tens of picoseconds wherever the capturing
register's leaf sits late.

Flat timing on top_eco_3
------------------------

``make flat-timing FLAT_JOBS=2`` on top_eco_3 with the partition's ``7_eco`` took 6 minutes. Every partition pin
group meets setup at SS and hold at SS and FF in all eight contexts of both modes. The least setup slack is
+180.2 ps (the ``ul`` pins of ``u_slice_7``) and the least hold slack +8.9 ps at FF (the ``ul`` pins of
``u_slice_6``, -20.5 ps on top_route_5). Only top-level stream paths miss: setup -32.3 ps at SS from
``m_axis_tready`` into ``u_unload_chain.m_axis_tdata``, and hold -1.1 ps at FF from ``s_axis_tvalid`` into
``u_load_chain.row_count``. Every loaded net is annotated.

Third whole sign-off (top_signoff_4)
------------------------------------

``signoff run signoff/hdpc_top.toml -j 8 --record`` on top_eco_3 took 65 minutes and ended in SIGNOFF OPEN,
with slack the only open group. DRC, LVS, routing, the grid, IR, clocks, electrical, crossings, macros, sdc,
power, coverage and mutants pass.

.. code-block:: text

   fail setup/func/SS: -0.027976 ns (at least 0), m_axis_tready to u_unload_chain.m_axis_tdata[219]$_DFFE_PP_/D;
        11 of 11512 endpoints miss, by 0.1551 ns in all
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed

.. list-table:: Top sign-off before and after
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top_signoff_2 (top_route_5)
     - top_signoff_4 (top_eco_3)
   * - setup slack at SS
     - -48.9 ps, 9 endpoints
     - -28.0 ps, 11 endpoints
   * - hold slack, worst corner
     - -43.4 ps, 17 endpoints
     - +10.0 ps
   * - pins over the slew limit
     - 7, worst 394 ps
     - none
   * - clock slew at TT, skew, port skew
     - 74.1 ps on 16 pins, 121.8 ps, 40.3 ps
     - 34.7 ps, 115.0 ps, 37.6 ps
   * - static drop
     - 1.53% VDD, 1.83% VSS
     - 1.90% VDD, 1.40% VSS
   * - DRC
     - 43 markers of M7.W.2
     - none judged

Second top ECO (top_eco_4)
--------------------------

The 11 endpoints that top_signoff_4 left were not stream-input hold cells, as the earlier record guessed, but the
``m_axis_tready`` paths into ``u_unload_chain.m_axis_tdata``. Read on top_eco_3's extracted wires, one at SS and one
at FF with sign-off's parasitics, each of them passed through ``place11862`` (``BUFx10``, 62 loads, 76 fF), whose
wire to its farthest loads took 78 to 92 ps and whose slow edge then doubled the next cell's delay:

.. code-block:: text

   place11862/Y    BUFx10_ASAP7_75t_SL   62 loads   1392.5
   clone16418/Y    BUFx4_ASAP7_75t_R                1578.8   (186.2 ps: 78 ps of wire, then a 36 ps input edge)
   slack at u_unload_chain.m_axis_tdata[20]/D                  -19.0

The loads of that net lie in a box of 25 x 26 um; the extracted net had 7.8 kOhm over 233 resistors on M2 and M3,
where the ECO's estimate gave the cell after it 117 ps in place of 186. Four of the 11 paths also ended in an
``HB4xp67`` hold cell (104 ps at SS), with 46 to 60 ps of hold to spare at FF. The first ECO could not see either:
it repairs with its new wires estimated, and the ECO session showed +5.5 ps where sign-off read -28.0 ps.

``eco_paths.tcl`` is a second ECO stage (``8_eco``) on the first one's extracted wires. It splits a net on a path
under 10 ps of setup whose wire to a load takes over 30 ps and which has more than 16 loads, into groups of at most
16 loads by halves along the longer side, each behind a ``BUFx6f`` at the group's centre; it then sizes for setup,
takes hold cells down a size on paths under 30 ps while their endpoint keeps 15 ps of hold, and repairs hold with a
10 ps margin. On top_eco_3 it split one net (``net11862``, 62 loads, into four groups), took 33 hold cells down a
size, swapped the Vt of six cells, upsized one and added two hold buffers; detailed routing of the 92 touched nets
ended clean in 22 minutes. On its own extracted wires, with both corners loaded:

.. code-block:: text

   before (7_eco)                       after (8_eco)
   worst slack max -26.2                worst slack max 15.4
   failing setup endpoints: 11          failing setup endpoints: 0
   worst slack min 10.0                 worst slack min 10.0
   u_unload_chain.m_axis_tdata[219]/D: -26.2 -> +59.0;  m_axis_tdata[20]/D: -19.0 -> +67.1

The spine has 28,420 cells without taps and fill (28,414 before), 2,191 of them hold buffers.

Flat timing on top_eco_4
------------------------

``make flat-timing FLAT_JOBS=2`` on top_eco_4 with the partition's ``7_eco``: every partition pin group meets setup
at SS and hold at SS and FF in all eight contexts of both modes; the least setup slack is +180.8 ps (the ``ul``
pins of ``u_slice_7``) and the least hold +9.3 ps at FF (the ``ul`` pins of ``u_slice_6``). The design's setup
meets at +15.4 ps at SS. One top-level path misses hold at FF by 0.7 ps, from ``s_axis_tvalid`` into
``u_load_chain.row_count[5]``, where the top's own timing at FF reads +9.2 ps. The two runs read the same SDC, but
the flat run draws the reference register of ``at_mean_arrival`` from every register of the flat design, the
partitions' among them, and the top from its own; how much of the 9.9 ps between them that accounts for was not
measured. Every loaded net is annotated.

Fourth whole sign-off (top_signoff_5)
-------------------------------------

``signoff run signoff/hdpc_top.toml -j 8 --record`` on top_eco_4 (``8_eco.odb`` and ``8_eco.gds``) took 66 minutes
and ended in SIGNOFF PASS, with every group passing (antenna, frozen, rebuilt, faults and record not applicable).

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS hdpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top timing in top_signoff_5, worst slack in ps
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +15.4
     - +160.6
     - +231.5
     - +27.4
     - +17.2
     - +9.2
   * - shift
     - +107.0
     - +345.8
     - +472.2
     - +27.4
     - +17.2
     - +9.2

No endpoint misses, so the total negative slack is 0 at every corner. The worst setup path runs from
``u_unload_chain.arriving[8]`` to ``u_unload_chain.chain_data[1][184]``, and the worst hold path from
``s_axis_tvalid`` to ``u_load_chain.row_count[5]``. No pin is over the slew or capacitance limit (worst slew
315.9 ps at ``wire13500/A`` against 320). Clock slew is 34.6 ps at TT, port skew 37.7 ps, skew 114.1 ps and mean
insertion 754 ps at SS. The drop is 1.90% on VDD and 1.40% on VSS. Power is 406.9 mW at TT, 392.4 mW of it in the
partitions and their SRAM estimates. DRC shows no judged marker; LVS traces the GDS's metal to the cells' pins.

More hold on the stream inputs (top_eco_5)
------------------------------------------

To close the flat run's 0.7 ps, the second ECO now pads the paths from the stream input ports to 20 ps of hold
in place of 10, with the same rule as its other hold padding: a delay cell in front of the capturing pin, only
where the pin's setup slack covers three times the cell's delay. The stage was run again from top_eco_3 with that
one change (top_eco_5): the same split and the same 33 hold cells a size down, then 17 delay cells on stream-input
endpoints under 20 ps. Detailed routing of the 125 touched nets ended clean in 20 minutes. (The committed
``eco_paths.tcl`` differs from the copy that ran only in comment lines.) On its own extracted
wires, with both corners loaded, setup is +13.6 ps and hold +10.0 ps; the spine has 28,437 cells without taps and
fill, 2,208 of them hold cells.

``make flat-timing FLAT_JOBS=4`` on top_eco_5 (4.5 minutes) passes in every run:

.. code-block:: text

   mode   corner  check  scope      worst
   func   ss      setup  design     10.2
   func   ss      hold   design     21.2
   func   ff      hold   design     9.2
   shift  ss      setup  design     107.0
   shift  ss      hold   design     27.6
   shift  ff      hold   design     9.2
   FLAT TIMING PASS

Every partition pin group meets in all eight contexts of both modes: the least setup slack is +180.5 ps at SS (the
``ul`` pins of ``u_slice_7``) and the least hold +9.2 ps at FF (the ``ul`` pins of ``u_slice_6``), which is also
the design's worst hold in the flat run. Every loaded net is annotated. The per-group figures, the input to the
partition's rebudget, are in ``build/flat_timing/flat_timing.tsv`` of the run; at FF:

.. code-block:: text

   scope      worst  coef   cand   cmd    mul    ld    ul
   u_slice_0  16.0   74.6   92.9   182.0  209.2  34.7  16.0
   u_slice_1  33.4   71.9   92.8   182.5  210.1  33.4  50.4
   u_slice_2  18.7   24.9   18.7   144.6  145.4  53.2  22.6
   u_slice_3  19.5   19.5   23.2   145.4  145.7  63.2  25.9
   u_slice_4  15.9   21.0   15.9   125.3  129.3  45.5  30.2
   u_slice_5  10.9   21.0   20.5   125.9  131.2  46.7  10.9
   u_slice_6   9.2   78.8   81.8   243.7  246.4  77.3   9.2
   u_slice_7  15.7   50.5   58.3   244.3  247.5  82.7  15.7

Fifth whole sign-off (top_signoff_6)
------------------------------------

``signoff run signoff/hdpc_top.toml -j 8 --record`` on top_eco_5 took 73 minutes (a scan-shift build ran beside it)
and ended in SIGNOFF PASS, every group passing as in top_signoff_5:

.. code-block:: text

   SIGNOFF PASS hdpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top timing in top_signoff_6, worst slack in ps
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +15.2
     - +159.9
     - +231.0
     - +27.6
     - +17.2
     - +10.0
   * - shift
     - +107.0
     - +345.8
     - +472.2
     - +27.6
     - +17.2
     - +10.0

The total negative slack is 0 at every corner. The worst setup path now runs from ``s_axis_tvalid`` to
``u_load_chain.beat_count[1]``, and the worst hold path is a scan shift path into
``u_unload_chain.chain_data[1][99]/SI``; ``s_axis_tvalid`` into ``u_load_chain.row_count[5]`` no longer leads.
Slew, clocks, drop and power read as in top_signoff_5 (worst slew 315.9 ps against 320; clock slew 34.7 ps, port
skew 37.7 ps, skew 114.2 ps; 1.90% VDD and 1.40% VSS; 406.9 mW). DRC shows no judged marker and LVS passes. The
spine's cells fill 81.1% of the top's core together with the eight partitions (sign-off's utilisation figure).
This is the top's final database.

Scan shift on the final top netlist
-----------------------------------

``make scan-shift-top`` on top_eco_5's ``8_eco.v``, with the partition's ``7_eco.v`` in its eight copies, passes:
all ten chains shift the pattern through (chains 0 to 7 of 3,016 to 3,024 flops through all eight partitions,
the spine's core chain of 5,000 and the ``clk_reg`` chain of 76), in 975 s with Verilator. The same run on
top_eco_3's netlist had passed too (1,793 s). Two earlier builds beside a detailed route and a sign-off were
stopped for memory before they finished.
