Release 1.0: the clean rebuild
==============================

The release asks for one rebuild of both levels from a clean checkout with an empty ``build/``, by
``make signoff``, followed by ``signoff run --release`` at both levels with nothing open. This record gives what
that rebuild did, where it missed, and what was done about it.

The rebuild
-----------

A fresh clone of commit 881c462 got an empty build folder, and ``make -k -j2 signoff FLAT_JOBS=2`` started at
04:36:52 UTC. The two jobs let the partition's sign-off and scan shift run beside the top's flow. Stage times
come from the logs' times against the start.

.. list-table::
   :header-rows: 1

   * - step
     - run
     - wall time from the start
     - result
   * - partition flow, synthesis to GDS, SPEF and views
     - release_slice_1
     - 0 to 61 min
     - global route -90.3 ps setup before its repair; ECO estimate +26.2 ps setup, +10.0 ps hold; 4 hold cells
       taken off setup-failing paths, 145 hold buffers added
   * - partition sign-off
     - release_slice_signoff
     - 61 to 74 min
     - SIGNOFF PASS: setup +19.0 ps at SS, hold +9.5 ps at FF, 35,632 cells, IR 0.374%, 49.3 mW
   * - partition scan shift
     - release_scan
     - 59 min
     - 8 chains of 377 or 378 pass (27 s)
   * - top flow, synthesis to GDS and SPEF
     - release_top_1
     - 62 to 145 min
     - global route +1.5 ps setup after repair; second ECO estimate +12.7 ps setup, +10.0 ps hold; no
       partition clock driver needed moving, since the tree gave every partition clock pin about 70 ps of slew
   * - top sign-off
     - release_top_signoff
     - 145 to 200 min
     - SIGNOFF FAIL on ``clocks``: port skew 51.1 ps at SS against 50 (two of 545 stream port registers over);
       every other check passed (setup +8.7 ps at SS, hold +10.0 ps at FF, IR 1.91%, 409.0 mW)
   * - top scan shift
     - release_scan
     - 144 to 202 min
     - all eleven chains pass (3,463 s, most of it building the top in Verilator)
   * - flat timing
     - none
     - from 202 min
     - stopped unfinished at 224 min, once the top sign-off had failed, to free the machine for the fix

The four-state reset simulation and the floorplan check passed in the first minutes.

**The flow does not repeat bit for bit.** The rebuild's logs equal the earlier build's up to detailed placement,
where the placer's mirroring step turned 9,454 instances against 9,453 before (4_2_cts_repair: 11,915 against
11,919), on the same netlist and scripts. From global route on, the two builds differ. The rebuilt partition came
out better (setup +19.0 against +9.6 ps), and its views moved (insertion 317.1 against 319.2 ps at SS). The views
committed under handoff/ no longer equalled the built ones, which the top's ``[[rebuilt]]`` check would have
failed, so the rebuilt views and plain SDCs were committed (ad000b5) while the top's flow ran and before its
sign-off read them. No flow input changed in that commit.

The miss and its fix
--------------------

The rebuilt top's tree clocked two registers at the foot of the load chain,
``u_load_chain.g_stage[0].previous_tag[12]`` and ``previous_data[182]``, 51.1 ps ahead of the mean arrival of the
545 registers that meet the stream ports, against 50 ps. The earlier build's tree had left them inside
(38.1 ps). Nothing in the flow looked at this spread after the tree.

The second ECO (``flow/hdpc_top/eco_paths.tcl``) now finds the registers at the far end of a timing path from or to
a stream port (543 of them), and puts a ``BUFx2_ASAP7_75t_L`` in front of the clock pin of each one more than 40 ps
ahead of their mean at SS, in rounds until none is left. It reports, and does not touch, a register too late. Its
arrivals carry the SDC's late derate, so they read about 7% wider than the sign-off's.

On the rebuild's database the step found four registers (56.8, 42.5, 42.6 and 57.2 ps ahead) and put one buffer in
front of each; the next round found none, with the earliest 39.1 ps ahead.

The top was then run again from its second ECO in the same checkout (release_top_2), since the first ECO and
everything before it had not changed.

First attempt: the step ahead of hold repair (release_top_2)
------------------------------------------------------------

In the first version the step ran ahead of the resizer's hold repair. Its whole sign-off (release_top_2, ``--record``)
passed ``clocks``, so the port skew was mended, but failed ``slack``: setup at SS read -49.8 ps on seven endpoints,
from ``m_axis_tready`` into ``u_unload_chain.m_axis_tdata[48]`` and its neighbours. The hold repair had now put
four buffers in where release_top_1 had one, among them ``hold15626`` (``HB4xp67_ASAP7_75t_R``) on a 36-load net
behind ``m_axis_tready``. The ECO sees its new nets without wires and estimated +6.0 ps. Extracted, that cell drove
its five loads with a 140 ps edge and took 187 ps. The same run also failed ``routing``: the router's rule check was
killed (exit -9) for memory while the next ECO's detailed route ran beside it, which is this record's fault, not
the layout's. Every other check passed. Flat timing on it was stopped, since its top no longer met setup.

Second attempt: the step after hold repair (release_top_3)
----------------------------------------------------------

The step now runs after the resizer's hold repair and before the endpoint padding, so that the hold that a later
clock costs is padded with delay cells at the registers' own inputs. On the same database the hold repair then
added one buffer, as in release_top_1. The step again found the same four registers and buffered them, with the
earliest 37.8 ps ahead after it. The padding added 1 and 57 delay cells, as before, and the ECO estimated +12.7 ps
setup and +10.0 ps hold.

Only part of the sign-off has run on release_top_3 (``--only parasitics,slack,clocks,electrical``, SIGNOFF PARTIAL):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass: setup +8.7, +150.5 and +198.8 ps at SS, TT and FF in func, +247.8 ps in shift at SS; hold +16.6,
       +11.7 and +10.0 ps
   * - clocks
     - pass: port skew 33.7 ps at SS (0 of 545 registers over), clock skew 115.8 ps, clock slew 37.4 ps
   * - electrical
     - pass: worst slew 319.8 ps against 320
   * - parasitics
     - pass

Not run on it: the rest of the whole sign-off (layout, DRC, LVS, drop, power, function and the record), flat timing
and scan shift, and ``signoff run --release``. Since release_top_3 comes from a rerun of one stage and not from one
uninterrupted rebuild, the release's exit criterion still asks for a clean rebuild with the fixed second ECO.

Second rebuild: the partition misses setup (release_slice_2)
-------------------------------------------------------------

A second fresh clone, of commit dced7e6 with the fixed second ECO, got an empty build folder, and
``make -k -j2 signoff FLAT_JOBS=2`` started at 11:05:28 UTC. The partition's flow ended after 78 min. Its layout
again differed from the first rebuild's (view insertion 320.7 ps at SS against 317.1), so its views and plain SDCs
were committed (4d024b4) while the top's flow ran; no flow input changed in that commit.

The partition's whole sign-off (release_slice_2, ``--record``) failed one item:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 184 s
           fail setup/func/SS: -0.003286 ns (at least 0), ul_hold to g_bank[1].g_half[1].u_ram/u_macro/ce_in;
           1 of 7260 endpoints miss, by 0.003286 ns in all

Every other check passed (hold +7.6 ps at FF, IR 0.374%, 49.2 mW, DRC and LVS clean). The path runs from the
``ul_hold`` input, 420 ps after the reference clock pin, through three hold cells on the input net and one after
the unload logic's NOR2, to the enable of one symbol SRAM. The ECO had estimated +5.7 ps at its end: its setup
repair, with a margin of 5 ps, found nothing to do, and its hold repair may spend setup down to zero on the
estimate, since ``repair_timing -hold`` takes no setup margin unless it is given one. The sign-off, on the wires
routed after the ECO, read 9.0 ps less; in the first rebuild it had read 7.2 ps less (+26.2 against +19.0).

**The fix.** The partition's ECO now repairs setup with a margin of 15 ps and gives its hold repair the same setup
margin (593230d). Run again on release_slice_2's routed database (eco_margin_15), the setup repair swapped two
endpoints' cells in Vt, the hold repair again added 138 buffers, and the ECO estimated +17.0 ps. A partial
sign-off (``--only parasitics,slack,electrical,clocks``) passed with setup +9.3 ps at SS on the same path and hold
+7.6 ps at FF. That database is not the release: the rebuild was stopped while the top's detailed route ran,
and a third clean rebuild started from 593230d.

Third rebuild: the top misses the slew limit (release_slice_3, release_top_4)
------------------------------------------------------------------------------

A third fresh clone, of commit 593230d with both fixes, got an empty build folder, and
``make -k -j2 signoff FLAT_JOBS=2`` started at 13:00:47 UTC.

.. list-table::
   :header-rows: 1

   * - step
     - run
     - wall time from the start
     - result
   * - partition flow, synthesis to GDS, SPEF and views
     - release_slice_3
     - 0 to 67 min
     - global route -143.8 ps before the ECO; 5 hold cells taken off setup-failing paths; 229 hold buffers; the
       ECO's detailed route stopped once on a pin without access (DRT-1231) and ran again; ECO estimate +18.3 ps
       setup, +10.0 ps hold
   * - partition sign-off
     - release_slice_3_signoff
     - 67 to 77 min
     - SIGNOFF PASS: setup +4.0 ps at SS (``ul_hold`` to an SRAM ``ce_in``), hold +0.4 ps at FF
       (``u_load`` ``staging[36]`` to an SRAM ``wd_in``), 35,840 cells, IR 0.374%, 49.3 mW
   * - ``signoff run --release`` on the partition, lock compared
     - release_slice_3_release
     - 77 to 97 min, beside the top's flow
     - SIGNOFF PASS, the record within its tolerance
   * - top flow, synthesis to GDS and SPEF
     - release_top_4
     - 67 to 156 min
     - global route -49.4 ps after repair; first ECO estimate +5.2 ps, -58.6 ps on its extracted wires; second ECO
       estimate +13.2 ps setup, +10.0 ps hold; the port skew step buffered one register (45.8 ps ahead) and left
       one late register as it was
   * - top sign-off
     - release_top_4_signoff
     - 156 to 219 min
     - SIGNOFF FAIL on ``electrical`` only: 15 pins over the slew limit at SS, the worst 378.9 ps against 320;
       every other check passed (setup +13.3 ps at SS, hold +10.0 ps at FF, port skew 44.6 ps, IR 1.91%,
       409.3 mW, DRC and LVS clean)
   * - top scan shift
     - release_scan_3
     - 156 to 218 min
     - SCAN SHIFT PASS, all eleven chains (3,327 s, most of it building the top in Verilator)
   * - flat timing
     - release_flat_3
     - 218 to 279 min
     - FLAT TIMING PASS in both modes at SS and FF: setup +13.3 ps at SS, hold +0.4 ps at FF (inside the
       partition, the same SRAM write data path as its own sign-off), least partition pin group +11.6 ps. The two
       runs that make started were stopped at 222 min to free memory for the fix below, and the four runs went again
       one or two at a time with ``make flat-run-RUN`` and ``make flat-summary``.

The budget legs on this top are further over than on the closure build, though flat timing passes:
``cmd`` 565.9 ps on ``u_slice_6`` (550), ``ld`` 560.4 ps on ``u_slice_1`` (540), ``ul_in`` 506.5 ps on ``u_slice_6``
(420) and ``ul_out`` 751.7 ps on ``u_slice_6`` (480), with +59.4 ps of flat slack on the last (``budget_legs``).

The partition's margins are thin: the sign-off read 14.3 ps less setup than the ECO's estimate (7.2 and 9.0 ps in
the two rebuilds before) and 9.6 ps less hold (0.5 and 2.4 ps before). Both pass, and both are listed as
weaknesses.

**The top's miss.** The slew misses are ten nets, each from an ``HB4xp67`` hold cell that the first ECO's hold
repair put in, to one load at the end of a long wire. The hold repair runs after that ECO's own slew repair and sees
its new wires only as estimates. The second ECO read all of them on the first one's extracted wires (its log lists
``hold16431/Y`` at 376.0 ps), but its slew step only sizes up drivers, and a hold cell has no stronger size, so it
changed nothing ("slew round 0: 10 drivers, 0 sized up").

The second ECO now also puts a repeater on each net still over the limit after that step: a ``BUFx12f`` halfway
between the driver and its loads for a net of up to four loads, as the first ECO does, and a ``BUFx6f`` at the centre
of each group of loads for a larger one (37d7e75). Run again from release_top_4's first ECO, outside the rebuild:

.. list-table::
   :header-rows: 1

   * - run
     - second ECO
     - partial sign-off (parasitics, slack, clocks, electrical)
   * - eco_slew_1
     - 37d7e75: 10 nets given a repeater, estimate +13.2 ps setup, +10.0 ps hold
     - FAIL on ``electrical``: 2 pins over at SS, ``hold16400/Y`` at 323.7 ps and its load at 324.5 ps, a net
       that the ECO had not read over 320; setup +12.1 ps, hold +10.0 ps, port skew 44.6 ps
   * - eco_slew_2
     - as eco_slew_1, with both slew steps working to 300 ps: 66 drivers sized up, 54 nets given a repeater
     - FAIL on ``electrical``: 4 pins over at SS, the worst 655.7 ps at the input of one of the new repeaters;
       setup +11.4 ps, hold +7.3 ps

The fix cut the misses from 15 pins to 2 but does not close them, and the margin tried in eco_slew_2 made a new and
larger miss whose cause was not found in this session; it was not committed. The top's slew therefore stays open.

The slew misses traced to where the hold cells stand
-----------------------------------------------------

**eco_slew_2's repeater.** The 655.7 ps pin is the input of the ``BUFx6f`` that the repeater step put at the centre
of the twelve ``slice_id`` pins driven by one ``TIEHIx1`` cell: the pins lie along 620 um of the spine, the tie cell
sits at the south end, and the repeater stood 413 um from it. The 300 ps target reached that net only because a
limit set on the design (``set_max_transition 300``) applies to the partitions' pins and the ports, which have no
limit of their own (a constant ``slice_id`` net reads 1,270 ps at a partition pin, the scan outputs up to 1,842 ps
at their ports, none of which the sign-off judges), while the library cells' pins keep the Liberty's own 320 ps:
the target tightened nothing that the sign-off reads.

**The cause of the misses.** Each pin over the limit in release_top_4 and eco_slew_1 sits on a net driven by an
``HB4xp67`` hold cell in the spine; of eco_slew_2's four, two are on such a net, one is the tie net above, and one
(321.6 ps) is an inverter's input 155 um from the ``BUFx4f`` that drives it. The resizer's hold repair put each cell about half
way along the wire that it split, for example ``hold16426`` 57 um from its one load and 57 um from its driver
``place12062``, and the hold cell, with its slow output edge (about 17 ps per fF at SS), drove the far half. The ECO
sees a new net without wires, so it read these edges short; the driver's net keeps its name and its extracted
parasitics, so the ECO read the wire on the driver's side as the whole original wire.

**The fix.** Both top ECOs now move each hold cell that they add to the centre of its loads before legalisation,
following chains of hold cells over up to four passes. The long wire then stays on the driver ahead of the hold
cell, which drove it before the repair and was sized for it on the extracted wires, and what the ECO reads matches
the layout. On release_top_4's routed database, both ECOs run again outside the rebuild (hold_move):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - first ECO
     - 377 hold buffers, 113 of them moved to their loads (109 in the first pass, 23 in the second); largest
       legalisation move 2.7 um; estimate +5.2 ps setup, +10.0 ps hold
   * - second ECO, on the first one's extracted wires
     - setup +0.2 ps before it (-48.6 ps in release_top_4) and no pin over the slew limit, so neither slew step
       changed anything; estimate +13.1 ps setup, +10.0 ps hold
   * - partial sign-off (parasitics, slack, clocks, electrical)
     - SIGNOFF PARTIAL, all four pass: setup +13.5 ps at SS, hold +10.0 ps at FF, port skew 44.4 ps, clock slew
       33.9 ps; worst slew 319.6 ps against 320, on a ``BUFx2`` repair buffer that drives 118 um to one load

The worst slew of hold_move passes by 0.4 ps. A margin for the second ECO's sizing step was tried on hold_move's
first ECO (slew_margin): the driver of each pin over 310 ps, read pin by pin from the timer, sized up (6 drivers
found, 5 sized). Its partial sign-off failed ``electrical`` with one pin over, ``_22715_/A`` at 335.0 ps, the input of
an inverter 155 um from the ``BUFx4f`` that drives it, which had stayed under the worst pin in hold_move. That margin
was not committed; the hold cells' move alone was (the commit after f00e23a), and the worst slew stays a thin
margin, listed as a weakness.

Fourth rebuild: the partition misses clock slew and slew (release_slice_4)
--------------------------------------------------------------------------

A fourth fresh clone, of commit c4eb559, got an empty build folder, and ``make -k -j2 signoff FLAT_JOBS=2`` started
at 18:30:24 UTC. The partition's flow reached its routed database (6_final) in 71 min, 77 ps further from setup
closure than the third rebuild's (global route -197.7 ps after repair, -211.5 ps on the extracted wires, against
-120.1 and -143.8).

**The ECO stopped.** Its step that takes hold cells off setup-failing paths bypassed two cells and then met a name
that the timer gave and the database did not hold (``invalid command name "NULL"``); the names that failed so,
``g_bank[1].g_half[0].u_ram/hold11492`` and six more, carry the bracketed generate names. The step now keeps such a
cell (f00e23a). The clone was fast-forwarded to f00e23a and make started again in the same build folder at
19:47:57 UTC; by the stage digests only the partition's ECO and what follows it ran again.

**The partition's sign-off (release_slice_4_signoff, ``--record``)** failed two checks; every other check passed
(setup +2.2 ps at SS, hold +7.7 ps at FF, IR 0.374%, 49.8 mW, DRC and LVS clean):

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 2 pins over; worst _2183_/A 0.323 ns (at most 0.32), _2754_/A 0.3229 ns
           fail slew/func/FF: 13 pins over; worst u_lanes/_09446_/A1 0.3213 ns (at most 0.32)
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 86.745 ps (at most 60), u_lanes/symbol_data[51]$_DFF_P_/CLK; 4 of 3019 pins over

- The SS pins are two loads of ``place1582``, a ``BUFx2`` 56 um from its four loads. The FF pins are 13 of the 35
  loads of ``u_lanes/load_slew12048``, a ``BUFx16f_ASAP7_75t_R``, 38 um away; at FF that cell's edge reads slower
  than at SS. The ECO's slew report, to the limit itself, had listed neither net.
- The clock pins sit on one leaf of the gated symbol clock, ``clknet_leaf_24_u_lanes/symbol_clk``: a ``BUFx12f``
  drives 19 registers spread over 44 um in y, and stands 30 um from the farthest. The three rebuilds before met the
  60 ps limit.
- The ECO estimated +16.3 ps of setup and the sign-off read +2.2 ps, a gap of 14.1 ps (7.2, 9.0 and 14.3 ps in
  the rebuilds before).

**Two fixes tried on that partition's routed database, neither committed** (slice_eco_fix): the ECO split each
clock leaf with a register pin over 60 ps at SS, as the top's ECO does (five leaves, among them two SRAM clock
delay nets), and sized up the driver of each pin over 310 ps at either corner (24 drivers). Its partial sign-off
failed three checks: clock slew 63.1 ps at TT on the same registers, one pin at 322.4 ps (``_4384_/A2``, another
net), and hold -15.1 ps at FF into ``u_lanes/symbol_data[51]`` on the split leaf, whose new buffer the ECO timed
without wires. A leaf split after routing does not serve the partition; the tree itself has to leave such a leaf
out.

**The top on that partition (release_top_5).** The top's flow ran on release_slice_4's views with the hold cells'
move (b651fc5; the clone was fast-forwarded to it before the top's first ECO began). Global route read -23.9 ps after
repair. The first ECO moved 57 new hold cells to their loads; its detailed route stopped twice on pins without
access (DRT-1231) and ran again. On its extracted wires the second ECO read setup +8.7 ps, hold +10.0 ps and no pin
over the slew limit, so its slew steps changed nothing; its port skew step buffered 19 registers and left one late,
and it estimated +18.0 ps setup and +10.0 ps hold. The second ECO was killed once for memory, by a partition
experiment that ran beside it (a stopped experiment had left a second make running in its folder), and ran again
alone with ``make hdpc_top-gds hdpc_top-spef`` in the same build. Since the partition failed, make did not start
the top's sign-off, scan shift or flat timing; the top's whole sign-off was run by hand without ``--record``
(release_top_5_signoff):

.. code-block:: text

   SIGNOFF FAIL hdpc_top (not signed off): 29 passed; failed: rebuilt, levels; not applicable: frozen, antenna, faults

``rebuilt`` failed because the committed partition views are release_slice_3's and this top read
release_slice_4's, which were not committed since that partition failed; ``levels`` failed because the partition's
own sign-off failed. Every other check passed, ``electrical`` among them: worst slew 315.1 ps against 320 at SS,
setup +18.0 ps at SS, hold +6.7 ps at FF, port skew 45.0 ps, clock slew 35.3 ps, IR 1.93%, 412.7 mW, DRC, LVS and
routing clean, wall time 68 min on six threads. The hold cells' move thus held on a whole rebuilt top.

**The fix for the partition's leaf (cts_cluster).** A leaf split after routing does not serve, so the tree now
builds leaves of at most ten registers within 30 um (``-sink_clustering_size 10 -sink_clustering_max_diameter
30``); the builder's own choice had been clusters of 10 or 30 within 50 um. A whole partition flow with it, from an
empty build in a fresh clone of b651fc5 (65 min), read:

.. list-table::
   :header-rows: 1

   * - figure
     - cts_cluster
     - release_slice_4
   * - global route, setup after repair
     - -3.3 ps
     - -197.7 ps
   * - clock buffers created by the tree builder
     - 764
     - 518
   * - hold buffers in the ECO
     - 918
     - 331
   * - ECO estimate, setup
     - +15.2 ps
     - +16.3 ps
   * - sign-off setup at SS, hold at FF
     - +12.8 ps, +8.4 ps
     - +2.2 ps, +7.7 ps
   * - clock slew at TT, clock skew
     - 40.8 ps, 69.5 ps
     - 86.7 ps, 111.5 ps
   * - worst slew
     - 301.0 ps
     - 323.0 ps
   * - view insertion at SS
     - 328.7 ps
     - 326.3 ps

cts_cluster's sign-off was partial (parasitics, slack, clocks and electrical, all four passing); the rest of the
whole sign-off and the top on its views have not run. The change is committed; the next clean rebuild carries it.

Fifth rebuild: the partition misses setup, hold and clock slew (release_slice_5)
--------------------------------------------------------------------------------

A fifth fresh clone, of commit 8e648b7 (the smaller tree leaves of c1b29c3), got an empty build folder, and
``make -k -j2 signoff FLAT_JOBS=2`` started at 00:13:29 UTC. It ran without a stop.

.. list-table::
   :header-rows: 1

   * - step
     - run
     - wall time from the start
     - result
   * - partition flow, synthesis to GDS, SPEF and views
     - release_slice_5
     - 0 to 69 min
     - after the tree +12.1 ps setup, +6.7 ps hold; global route -47.5 ps setup after repair; -40.1 ps setup and
       -11.8 ps hold on the routed wires before the ECO; ECO estimate +21.0 ps setup, +10.0 ps hold (11 buffers from
       ``repair_design``, 255 hold buffers); view insertion 327.4 ps SS, 244.7 ps TT, 198.7 ps FF
   * - partition scan shift
     - release_scan_5
     - 67 min
     - 8 chains of 377 or 378 pass (21.3 s)
   * - partition sign-off (``--record``)
     - release_slice_5_signoff
     - 69 to 80 min
     - SIGNOFF FAIL on ``slack`` and ``clocks``, all else passes
   * - top flow on release_slice_5's views
     - release_top_6
     - 69 to 148 min
     - global route -3.2 ps setup after repair; first ECO moved 45 new hold cells to their loads; second ECO
       buffered 6 registers for port skew and estimated +10.6 ps setup, +10.0 ps hold
   * - flat timing
     - release_flat_5
     - 148 to 179 min
     - FLAT TIMING FAIL: func at SS -14.9 ps setup inside ``u_slice_5``, the partition's own miss; func at FF
       failed; the two shift runs were stopped at 179 min to free memory for the partition's fix
   * - top sign-off
     - none by make
     - 
     - make does not start it when the partition fails; run by hand (release_top_6_signoff, below)

The views of release_slice_5 were committed at 51 min into the run (019a4a0) and the clone fast-forwarded to that
commit, so that the top's ``[[rebuilt]]`` check could compare them.

**The partition's misses.** Its sign-off read:

.. code-block:: text

   FAIL  slack        33 of 36 items passed
           setup/func/SS: -0.017 ns, u_cmd/pipe[3][16]$_SDFF_PP0_/QN to u_lanes/writeback_data[396]$_DFF_P_/D;
                          16 of 7260 endpoints miss, by 0.157 ns in all
           hold/func/FF and hold/shift/FF: -0.00266 ns, u_unload/data_bank$_DFFE_PN_/QN to
                          u_load/staging[104]$_DFF_P_/SI; 1 endpoint
   FAIL  clocks       8 of 10 items passed
           slew/func/TT and slew/shift/TT: 60.679 ps (at most 60), u_load/staging[20]$_DFF_P_/CLK; 1 of 3019 pins

- **Setup and hold.** The ECO estimated +21.0 ps and the sign-off read -17.0 ps, a gap of 38 ps (7.2, 9.0, 14.3
  and 14.1 ps in the four rebuilds before). The ECO reads the extracted SPEF, and the resizer then times every net
  that it adds or changes without wires (EST-0027 in its log): ``repair_timing -setup`` found no violation after
  ``repair_design``, though the routed wires had read -40.1 ps. The failing path runs through
  ``u_lanes/load_slew11307``, a ``BUFx16f_ASAP7_75t_R`` that ``repair_design`` added in the ECO (33 loads,
  51.9 fF), and the ``BUFx5`` behind it takes 127 ps. Extracted after its route, the ECO's result reads -16.9 ps
  setup and -2.7 ps hold in OpenROAD (-17.0 and -2.7 at sign-off).
- **Clock slew.** ``clknet_4_6__leaf_u_load/staging_clk``, one leaf of the staging registers' gated clock, drives
  four registers; its route to ``u_load/staging[20]``, 18 um north of its ``BUFx12f``, runs about 90 um west round
  the coefficient SRAMs on M5 and M6 (20.7 fF of wire on the net). That pin reads 60.7 ps at TT (66.0 ps at SS);
  every other clock pin of the partition stays under 47 ps at SS. The project's SPEF gives the same 60.7 ps.

**Flat hold at the partitions' load inputs.** Besides the partition's own setup miss, release_flat_5's func run at
FF failed hold on the ``ld`` group: -5.9 ps from ``u_load_chain.ld_row[24]`` to ``u_slice_1/u_load/write_row[3]``
(and -4.7 ps into ``u_slice_0``), where the top's own timing on the views reads +10.9 ps for the same path. Traced by
hand in OpenROAD on release_top_6 and release_slice_5 at FF:

- The FF view puts a hold constraint of 144.0 ps on ``u_slice_1/ld_row[3]`` after the partition's clock pin.
- The partition alone, with its SDC and its SPEF, clocks ``write_row[3]`` 222.0 ps after an ideal edge at its clock
  pin and 227.6 ps after the 35 ps edge that the top delivers there (35.3 ps in release_top_6); the pin's data reach
  the register 67.5 ps later, through five hold cells and the input buffer. With the 4.6 ps hold time, the pin's
  own requirement is 159.1 ps for an ideal edge and 164.7 ps for the top's edge.
- Flat timing reads 227.9 ps of clock inside the partition, as the partition alone does with the top's edge.

So the view asks 20.7 ps less hold at that pin than the partition itself does with the clock edge it gets: 5.6 ps
come from the edge, which the views take as ideal, and 15.1 ps from the early and late derates of 5% in the
partition's SDC, which ``write_timing_model`` leaves out of the view's checks: with the derates unset the partition
alone clocks ``write_row[3]`` at 211.4 ps, its data take 71.1 ps, and the pin's requirement is 144.9 ps, against the
view's 144.0. The top's hold margin of 10 ps does not cover it. Fixes to weigh: the derates' share of each
partition pin's clock and data paths as a hold margin at the top's partition pins, or a check derate on the views'
arcs, and the delivered clock edge in the views (``set_input_transition`` on ``clk``); the same gap makes the views
optimistic for setup at the partition's inputs. The check derate was tried in OpenROAD on release_top_6, not in
the flow: ``set_timing_derate -cell_check -early 1.1`` on the ``hdpc_slice`` cell raised the view's hold check at
``u_slice_1/ld_row[3]`` from 144.0 to 158.4 ps and the path's slack from +10.9 to -3.5 ps (flat timing -5.9 ps);
an early derate of 0.9 moved it the other way (129.6 ps, +25.3 ps). This is open; the third rebuild's flat timing had passed, with the least partition pin
group at +11.6 ps.

**Two fixes that did not serve** (on release_slice_5's routed database, in a copy of its build folder, not
committed): giving the resizer global-route estimates with the extracted wires read over them stopped the ECO on
an inconsistent parasitics state (EST-0104); global-route estimates alone read +114.7 ps setup and -52.4 ps hold
after the ECO's first edits, far from the extracted -40.1 and -11.8, and repair stopped on a net whose route no
longer reached its pins (RSZ-0074). Routing the slow clock net again from a new global route gave the same
detour (65.8 ps at SS after the route).

**The fix (eco_two_pass).** The partition's ECO now runs in two passes. The first is the ECO as before, with one
addition: a register whose clock pin reads over 50 ps of slew at SS on the extracted wires moves to the nearest
other leaf of the same gated clock (``u_load/staging[20]`` to ``clknet_4_3__leaf_u_load/staging_clk``, whose
buffer stands 6.6 um away). Its result is extracted, and the second pass repairs on those extracted wires by sizing,
pin swaps and Vt swaps only (``-skip_buffering -skip_buffer_removal -skip_gate_cloning``), with hold cells, so that
the only nets it times without wires are its hold cells' short ones. On release_slice_5's routed database:

.. list-table::
   :header-rows: 1

   * - figure
     - eco_two_pass
     - release_slice_5
   * - clock pins moved to another leaf (first pass)
     - 1 (``u_load/staging[20]``)
     - none
   * - first pass: estimate; extracted after its route
     - +21.0 ps; -14.4 ps setup, -3.0 ps hold
     - +21.0 ps; -16.9 ps, -2.7 ps
   * - second pass: sized 3 cells (2 up, 1 Vt), swapped pins on 2, 20 hold buffers; estimate
     - +15.6 ps setup, +10.0 ps hold
     - (no second pass)
   * - sign-off setup at SS, hold at FF
     - +10.7 ps, +9.8 ps
     - -17.0 ps, -2.7 ps
   * - clock slew at TT (worst pin)
     - 28.4 ps
     - 60.7 ps
   * - worst slew, clock skew, port skew
     - 304.2 ps, 77.7 ps, 19.9 ps
     - 

The partial sign-off of eco_two_pass (``--only parasitics,slack,clocks,electrical``) gave SIGNOFF PARTIAL with all
four passing; the gap between the last estimate and the sign-off's setup fell from 38.0 ps to 4.9 ps. The rest of
the whole sign-off, and a top on its views, have not run. The two passes and their extractions took 31 min on 8
threads (16 and 15 min for the passes), against 14 min for the single pass of release_slice_5.

**The top on release_slice_5 (release_top_6_signoff).** The top's whole sign-off was run by hand without
``--record`` (make does not start it when the partition fails):

.. code-block:: text

   SIGNOFF FAIL hdpc_top (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, faults

``levels`` failed because the partition's own sign-off failed; ``rebuilt`` passed, since release_slice_5's views
had been committed. Every other check passed: setup +8.1 ps at SS, hold +5.3 ps at FF in func and +1.1 ps at FF in
shift (``scan_in[4]`` into ``u_slice_0``), port skew 48.2 ps against 50 at SS, clock slew 34.4 ps, worst slew
314.4 ps against 320, IR 1.94% (VDD) and 1.43% (VSS), 415.2 mW, DRC, LVS and routing clean. It took 105 min on four
threads, beside the partition experiment and CI. So the top flow held on a third rebuilt partition, with margins of
1.8 ps of port skew and 1.1 ps of shift hold; the views' hold optimism above is not in these figures.

**The views' hold margin (view_hold_margin).** Measured in OpenROAD on release_slice_5's routed database at each
of its 182 inputs (clocks left out), as the change in the input's worst hold slack when the SDC's derates are unset:
the derates' share was 22.8 ps on average and up to 24.2 ps at FF (``ul_chunk[0]``, ``scan_in[3]``, the top
``ld_data`` bits), and 37.7 ps on average and up to 41.2 ps at SS. Since the partition's budgets count from its
registers' clock, setting a 35 ps edge on ``clk`` in the partition alone moved those slacks by 0.5 ps at most; in the
view it moved the clock-to-output of ``cand_valid`` from 268.5 to 273.9 ps and the hold checks by about as much. On
release_top_6 the top's tree delivers 69.1 to 70.4 ps at the partitions' ``clk`` pins at SS, 46.7 to 47.6 ps at TT
and 35.2 to 36.1 ps at FF. A hold uncertainty of 30 ps set on ``u_slice_*/clk`` took the place of the clock's 8 ps in
the view's check at ``u_slice_1/ld_row[3]`` (slack +10.9 to -11.1 ps), so OpenSTA applies a pin's hold uncertainty
at a view's checks. The flow now (commit 93faeba):

- writes each view with ``set_input_transition`` on ``clk`` at 70, 48 and 36 ps (SS, TT, FF);
- gives the checks at ``u_slice_*/clk`` a hold uncertainty of 33 ps (8 plus 25 for the derates) in both top SDCs,
  only where the partition is read as its view, so that flat timing, which has the partition's own derates, keeps
  8 ps. With the new SDC on release_top_6, the path through ``u_slice_1/ld_row[3]`` reads -14.1 ps at FF, and 44
  endpoints miss hold at FF, for the top's ECO to repair;
- prints the slew at each partition's ``clk`` pin in the top's clock report.

The SS share, up to 41.2 ps, is not covered by the 25 ps: flat hold at the partitions' inputs had 45.0 ps or more at
SS on release_flat_5. The check derate tried before was not taken, since a factor on the check's value gives least
margin where the requirement is small, while the derates' share is largest there.

Sixth rebuild (release_slice_6)
-------------------------------

A fresh clone of commit 8ff116e with an empty ``build/``, ``make -k -j2 signoff FLAT_JOBS=2``, started at 05:36 UTC.
The views' fix (93faeba, the top's clock edge in the views and the top's hold uncertainty at their clock pins) was
pulled into the clone at 05:55, while the partition was still in placement and before any stage that reads it ran.

**The partition's ECO left two violations.** The partition's global route read -145.5 ps of setup after repair
(-47.5 ps in the fifth rebuild), and the first ECO pass routed 1,126 nets again and moved five clock pins of the
staging registers to a nearer leaf. Its detailed route ended after 24 iterations with two M3 spacing violations
between ``clknet_0_u_load/staging_clk``, the staging clock's root net, and VSS, at (58.01, 68.56) and
(58.01, 69.10) um: that net keeps the tree's double-spacing rule and reaches the input of the level-1 buffer
``clkbuf_3_3_0_u_load/staging_clk`` under a VSS strap's via stack. The first pass does not touch the net, and the
second pass, which routes only the nets it changes, ended its route with the same two violations at iteration 16.
That second pass was stopped, and the ECO now routes again each signal net that the source database's last route
left in a violation (f2df877); routed again with its rule, the net met the same two violations for 16 more
iterations, so the ECO also takes a non-default rule off such a net (f08dd9a). With that, the second pass was run
by hand on the first pass's result in the same build (17 min) and its route ended clean at iteration 5. The first
pass is the same under the new script, since the route it starts from (``5_2_route_drc.rpt``) has no violation;
``make`` was then started again (08:51 UTC, with ``SIGNOFF_THREADS=10``) and went on from the views. So the
partition is what a clean rebuild of f08dd9a gives, if the flow repeats at its fixed thread counts, but it does not
come from one uninterrupted run.

**The partition passed its whole sign-off** (release_slice_6_signoff, ``--record``, 8 min on 10 threads):

.. code-block:: text

   SIGNOFF PASS hdpc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +15.4 ps at SS (the second pass estimated +15.2), hold +10.0 ps at FF, clock slew 39.7 ps at TT, clock skew
75.7 ps, port skew 33.1 ps, worst slew 315.5 ps at FF against 320, 25,526 cells, IR 0.374%, 50.3 mW, DRC and
routing clean. Scan shift passed on all eight chains, and the floorplan and four-state reset checks passed. Its
views, written at the top's clock edge (mean insertion 344.8, 256.1 and 207.0 ps at SS, TT and FF), and its plain
SDCs were committed (752c7db) before the top's sign-off.

**The top's first run: slow edges at four partition clock pins.** The top flow started on release_slice_6's views
at 09:01 UTC. Its clock report, which now prints the slew at each partition's ``clk`` pin, read 265 to 273 ps at
SS after the tree at ``u_slice_0``, ``_1``, ``_6`` and ``_7`` (80 to 105 ps at the others), and on the routed top
(``6_final`` with its extracted wires, read in OpenROAD) 264.0 to 300.6 ps at SS and 260.2 to 297.7 ps at FF there,
against 40.6 to 80.6 ps at the centre four. The end pairs had come out of the tree about 110 ps later than the
centre pairs, so the balancing step gave them no delay buffer, and one long-wire buffer (``wire13197``, a
``BUFx16f_ASAP7_75t_SL`` about 190 um north of the pins) drove both ``u_slice_0/clk`` and ``u_slice_1/clk``. On the
fifth rebuild's top every partition pin had a ``BUFx2`` delay buffer beside it and read 69 to 70 ps at SS, and
the views are now written at that edge; at 300 ps the views' clock arcs and hold checks would be several tens of
ps off at those four partitions. The flow now puts a ``BUFx2_ASAP7_75t_L`` beside each partition's clock pin
before the balancing step (938b49a). Run alone on this rebuild's scan database, the tree stage then read 80.1 to
80.6 ps at SS and 40.4 to 40.8 ps at FF at all eight pins on estimated wires, and the pins' arrivals at SS within
11 ps of each other (24 delay buffers, against 20). The first top run was stopped in its first ECO at 09:41, the
fix pulled into the clone, and ``make`` started again; the top was built again from its tree stage.

**The top built again (release_top_7).** From its tree stage at 09:41 UTC to its GDS and extraction at 11:14: after
the tree all eight partition clock pins read 81 to 82 ps at SS and 41 to 42 ps at FF on estimated wires; global
route +10.6 ps setup and +10.0 ps hold after repair (the hold including the 25 ps at the views' clock pins); the
first ECO's route stopped once on a pin without an access point (DRT-1231) and ran clean on its retry, with an
estimate of +20.6 ps and +10.0 ps; the second ECO added 10 port skew buffers and estimated +20.6 ps and +10.0 ps,
with a clean route. ``make`` then started the top's whole sign-off (``--record``, 10 threads) and its scan shift;
``make`` and the scan shift were stopped so that flat timing (func at SS and FF, two runs) could run beside the
sign-off in memory. When this record was written the sign-off had passed ``lock`` and ``rebuilt`` and was still
running, as was flat timing; neither verdict is recorded here, and the top's scan shift of this rebuild has not run.

**What the sixth rebuild's top left (release_flat_6).** The session ended at 11:45 UTC and stopped both runs. The
top's sign-off had written nothing past ``lock`` and ``rebuilt``, so it has no verdict. Flat timing in func mode had
written its per-partition summary at both corners, and its per-leg tables and path reports only in part; the shift
modes had not started. Read from its two logs:

.. code-block:: text

   func_ss  setup worst 20.5 ps
   func_ss  hold worst 17.7 ps
   func_ff  hold worst 4.1 ps
   func_ff  hold u_slice_1 31.8 (53.2 99.3 167.3 143.4 31.8 32.3)
   func_ff  hold u_slice_5 4.1 (10.5 7.2 154.4 136.2 69.8 4.1)

(groups in the order coef, cand, cmd, mul, ld, ul). The ``ld`` inputs, where the fifth rebuild read -5.9 ps of flat
hold at FF, now read 27.1 to 69.8 ps, and every partition group is positive at both corners; the least is 4.1 ps at
``u_slice_5``'s ``ul`` group, against the top's own estimate of +10.0 ps on the views. This is the first flat
result on views written at the top's clock edge with the 25 ps of extra hold uncertainty at their clock pins
(93faeba) and with a driver beside each partition clock pin (938b49a). It is not a FLAT TIMING verdict: the run did
not end, and shift mode was not timed.

**The sixth rebuild's top signed off by hand (release_top_7_signoff).** In the next session the top's whole sign-off
was run again in the same clone, without ``--record``, on 6 threads (72 min). It failed ``slack`` alone:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 2206 s
           fail hold/shift/FF: -0.006401 ns (at least 0), scan_in[6] to u_slice_0/scan_in[6]; 2 of 11574 endpoints miss, by 0.007922 ns in all
   SIGNOFF FAIL hdpc_top (not signed off): 30 passed; failed: slack; not applicable: frozen, antenna, faults

Every other figure passed: setup +20.6 ps at SS, hold +10.0 ps at FF in func and +25.8 ps at SS in shift, port
skew 42.1 ps (50), clock slew 34.9 ps, worst slew 313.8 ps at SS, IR drop 1.948% on VDD and 1.440% on VSS (2%),
417.4 mW, DRC, LVS and routing clean. The failing path runs from the tester's ``scan_in[6]`` through one input
buffer to ``u_slice_0``'s ``scan_in[6]``, 7.5 ps of wire and cell against a hold requirement of 157 ps from the
view plus the 33 ps of uncertainty at the views' clock pins. The fifth rebuild's top had passed the same check by
1.1 ps with 8 ps of uncertainty there.

The flow never repaired it: every top stage that repairs hold reads the functional constraints with ``scan_en``
freed, and those constraints cut every path through a partition's ``scan_in`` (in func no register takes that
data). In OpenROAD on release_top_7's routed database, lifting the cut showed exactly the two sign-off misses
(-6.1 ps on ``scan_in[6]``, -1.2 ps on ``scan_in[5]``), and ``repair_timing -hold -hold_margin 10`` mended both
with 8 buffers (+23.5 and +10.3 ps; scan_hold_repair). The flow now keeps that cut for setup only, in the tree's
repair, global route and both ECOs (e1c60ae).

Seventh rebuild (release_slice_7, release_top_8)
------------------------------------------------

A fresh clone of commit 776c28e with an empty ``build/``, ``make -k -j2 signoff FLAT_JOBS=2 SIGNOFF_THREADS=8``,
started at 11:46 UTC and not stopped. The fix that lets the top's hold repair see the paths into the partitions'
``scan_in`` (e1c60ae), which touches only the top's flow scripts, was pulled into the clone at 13:01, while the
partition was in its ECO and before any top stage had run; the partition's views and plain SDCs were committed
(4d67847) and pulled in before the top's sign-off, as in the rebuilds before.

**Partition.** Synthesis to views in 85 min: global route -37.0 ps of setup after repair, the ECO's first pass moved
three clock pins and removed one hold cell and routed clean, and its second pass estimated +23.3 ps setup and
+10.0 ps hold. Its whole sign-off (``--record``) gave SIGNOFF PASS: setup +23.4 ps at SS, hold +8.5 ps at FF, clock
slew 37.8 ps, clock skew 51.3 ps, port skew 22.4 ps, worst slew 286.5 ps at SS, 25,526 cells, IR 0.374%, 50.0 mW.
Its scan shift passed on all eight chains.

**Top.** From 13:11 to 14:56 UTC. After the tree's repair it read -41.2 ps of setup and -26.9 ps of hold, and
-46.0 and -30.4 ps after global route's repair, all on the load stream's input paths: the registers that capture
``s_axis`` hang on a clock branch whose delay is mostly wire, and came 79 ps before the budget's reference register
at SS and 99 ps after it at FF, which left their paths almost no room between setup at SS and hold at FF. The first
ECO, on extracted wires, took it from -102.1 / -13.1 ps to an estimate of +5.9 / +10.0 ps; the second ECO
estimated +28.8 / +10.0 ps with six port skew buffers. Both routes ended clean.

The first ECO also split one clock leaf: ``wire13174``, a long-wire buffer that stood 108 um from its two registers
(``u_unload_chain.chain_data[1][148]`` and ``[152]``, 153 ps of clock slew at SS). The split put a copy of the
buffer beside one of them on the buffer's own input net, whose driver stood another 117 um away. Its whole sign-off
(``--record``, 8 threads) failed on exactly that:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 1 pins over; worst clock_leaf_split_1/A 0.3409 ns (at most 0.32)
   FAIL  clocks       fail slew/func/TT: 101.46 ps (at most 60), u_unload_chain.chain_data[1][152]$_DFFE_PP_/CLK; 1 of 5076 pins over
   SIGNOFF FAIL hdpc_top (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, antenna, faults, record

Every other check passed: setup +28.8 ps at SS; hold +10.0 ps at FF in func and in shift, where the sixth
rebuild's top had missed by 6.4 ps (so e1c60ae did its work), and +27.5 ps at SS in shift; port skew 39.6 ps; IR
1.934% on VDD (2%); 414.5 mW; DRC, LVS and routing clean. The split now repeats the leaf's own net beside its
loads when the leaf's input net has its driver farther from the copy than the leaf itself, and moves every load
nearer the copy to it (2340918). Run alone on this top's ``6_final``, that step put both registers behind the copy,
at 16 ps of clock slew and 135 ps at the copy's input on placement-estimated wires (clock_split_repeat). Then, in
a build of its own, this top's ``6_final`` went through both ECOs of 2340918 (clock_split_routed): on the first
ECO's routed and extracted wires the second ECO's timer, which on the rebuild had read 343.9 ps at the old copy's
input where sign-off read 340.9 ps, read no pin over the slew limit and no register clock pin over 60 ps at SS but
the eight partition clock pins (about 82 ps, as on every top since 938b49a, and not counted by sign-off's clock
slew). The second ECO's route ended clean. That database has not been signed off.

Scan shift passed at both levels (all eleven top chains in 3,736 s, beside the top's sign-off). Flat timing
(16:01 to 16:40 UTC, two runs at a time) gave FLAT TIMING PASS in both modes at SS and FF (release_flat_7):

.. code-block:: text

   mode   corner  check  scope      worst
   func   ss      setup  design     25.9
   func   ss      hold   design     23.5
   func   ff      hold   design     4.8
   shift  ss      setup  design     238.9
   shift  ss      hold   design     27.5
   shift  ff      hold   design     6.6
   FLAT TIMING PASS

The least partition group was +95.0 ps of setup (``cmd`` of ``u_slice_6``) and +4.8 ps of hold at FF (``ul`` of
``u_slice_4``). The budget check on its legs failed (``make budget-legs``, run by hand, since the clone's make had
read its Makefile before the target existed):

.. code-block:: text

   budget legs: 80 worst setup legs per group and instance compared with their maxima, 3 over
     over: func ss cmd u_slice_6 u_slice_6/cmd_row[1]: outside 614.3 ps against 550 (constraints/hdpc_slice.func.sdc), flat slack 95.0 ps
     over: func ss cmd u_slice_7 u_slice_7/cmd_row[1]: outside 613.9 ps against 550 (constraints/hdpc_slice.func.sdc), flat slack 96.1 ps
     over: shift ss scan_in u_slice_0 u_slice_0/scan_in[0]: outside 2225.8 ps against 2160 (constraints/hdpc_slice.shift.sdc), flat slack 7488.1 ps

The four-state reset simulation and the floorplan check passed. ``make`` ended with exit 2 (the top's sign-off)
289 min after it started.

Memory
------

Memory bounded what could run side by side: a top sign-off holds about 12 GB, a flat run 8 GB, the top's scan
shift build about 18 GB and a top detailed route 25 GB, on a machine of 47 GB. One overlap too many cost
release_top_2's routing check. Another cost release_top_5's second ECO once: its detailed route (26 GB) met two partition
flows that ran by mistake side by side.

