# Murun-HDPC

Murun-HDPC is one HDPC row-block elimination engine of a RaptorQ (RFC 6330) packet-FEC chip. It takes a dense block
of up to 128 rows by 128 inactivated columns from the sparse-phase decoder, reduces it by Gauss-Jordan elimination
over GF(256) at one row operation per cycle, and returns the solved symbols in column order. Octets multiply in a
direct polynomial array under the field polynomial 0x11D. The engine is built in ASAP7 at 1.0 GHz as eight mirrored
hardened partitions (`hdpc_slice`, 16 coefficient columns and 64 symbol octets of every row each, with six SRAMs)
around a spine in the top level (`hdpc_top`) that holds the pivot sequencer, the column select, the 256-bit load and
unload streams and a register port.

![hdpc_slice, final layout](doc/images/hdpc_slice_final.png)

*`hdpc_slice` as signed off (run slice_signoff_6, its `7_eco` database without fill): the symbol SRAM column on
the east edge, the two coefficient SRAMs at mid-height, the spine-facing pins on the west edge.*

![hdpc_top after routing](doc/images/hdpc_top_routed.png)

*`hdpc_top` after its second ECO, detailed routing and fill (run top_eco_7): four mirrored pairs of partitions on
the spine, the south strip with the stream ports at the bottom.*

![south end of hdpc_top](doc/images/hdpc_top_south.png)

*The south 93 um of `hdpc_top` (top_eco_7): the 43.2 um stream strip with the load and unload front ends at the
foot of the spine, and the bottom of pair 0 on either side.*

**Status: release 1.0 (tag `v1.0`).** The ninth clean rebuild, a fresh clone of dae8672 run without a stop, passed
the whole sign-off and `signoff run --release` at both levels (release_slice_9_release, release_top_10_release),
scan shift through every chain at both levels and flat timing in both modes at SS and FF (release_flat_9), and its
hand-off set was built with its manifest (handoff_9). It failed only `make budget-legs` (3 of 80 legs over), which
stays open (see Release 1.0). The eight rebuilds before it each missed one check, each fixed in the flow since:
the top's port skew (first), the partition's setup (second), the top's slew behind hold cells (third), the
partition's clock slew and slew (fourth), the partition's setup, hold and clock slew (fifth), shift hold from the
tester's `scan_in` (sixth), a badly split clock leaf (seventh), and hold at the partitions' inputs hidden by leg
checks in the top's repairs (eighth, taken out in 4bb16ed); runs/release_1_0.rst tells each. The flow at this
commit differs from the rebuild's only by the `TOP_LEG_BUDGETS` option of the top's repair stages (8c17421), off by
default.
The partition's port budgets were rebudgeted once from flat timing
(runs/rebudget.rst). The RTL is frozen at commit 4a7c7f9, with the top's scan ports widened after it at 5a6812a
(runs/rtl_freeze.rst). Each figure below names the run that made it; the Release rebuild table gives the
rebuilds', and the targets table the ninth rebuild's. Figures at the top rest on the partition's views, and every
figure that touches the SRAMs rests on their typical-only models.

## Release 1.0

Release 1.0 (annotated tag `v1.0`) is the engine as built by the ninth clean rebuild: a fresh clone of dae8672 with
an empty build/, `make -k -j2 signoff FLAT_JOBS=2 SIGNOFF_THREADS=8`, run without a stop, the partition's views and
plain SDCs committed from it (43fedde) before the top's sign-off. Every figure in this section and in the targets
table below comes from that rebuild, unless a row names another run. The tagged commit adds records, the hand-off
manifest and the `TOP_LEG_BUDGETS` option of the top's repair stages (off by default, so the flow is the rebuild's).

What 1.0 contains:

- The RTL at `MUL_OCTETS` = 80 (frozen at 4a7c7f9, scan ports widened at 5a6812a), the reference model with its
  fifteen cases, the self-checking testbench, and the four-state reset simulation.
- The flow that builds the partition `hdpc_slice` and the top `hdpc_top` to GDS, with the constraints of both modes.
- The hand-off set, built by `make handoff` into build/handoff: the partition's LEF, Liberty at SS, TT and FF,
  netlist, SPEF and plain SDCs of both modes; the merged top GDS with the eight partitions (the SRAMs empty black
  boxes); the top's netlist, SPEF and SDCs; and the flat timing tables and worst path reports. handoff/MANIFEST.tsv
  lists each of its 348 files with the run and commit that made it and its checksum; the LEF, Liberty and SDCs are
  committed beside it.
- The integration notes (doc/integration.rst) and the run records (runs/).

Its verdicts:

| check | verdict | figures | run |
|---|---|---|---|
| partition sign-off and `--release` | SIGNOFF PASS, both | setup +26.9 ps at SS, hold +10.0 ps at FF, clock slew 38.4 ps, IR 0.374%, 50.1 mW | release_slice_9_signoff, release_slice_9_release |
| top sign-off and `--release` | SIGNOFF PASS, both | setup +13.1 ps at SS, hold +9.5 ps at FF, port skew 41.4 ps, clock slew 37.5 ps, IR 1.939%, 415.4 mW | release_top_10_signoff, release_top_10_release |
| scan shift | SCAN SHIFT PASS at both levels | 8 partition chains, all 11 top chains | release_scan_9 |
| release_flat_9 | flat timing of the ninth rebuild, both netlists and SPEFs | FLAT TIMING PASS in both modes at SS and FF | func setup +13.1 ps at SS (least group +129.4 ps), hold +15.6 ps at SS and +4.4 ps at FF; shift hold +17.8 and +10.0 ps; `make budget-legs` fails with 3 of 80 legs over (north pair `ul_in` 485.7 ps against 420; `scan_in` in shift 2228.8 ps against 2160) |
| release_top_10_release | `signoff run --release` on release_top_10, lock, rebuilt views and record compared (04:16 to 05:45 UTC) | SIGNOFF PASS | as release_top_10_signoff; 31 checks passed |
| handoff_9 | `make handoff` in the ninth rebuild's clone at 43fedde, nothing rebuilt | built | 348 files with their runs and checksums in MANIFEST.tsv; HANDOFF SDC CHECK PASS (44 rows within 0.1 ps), and the check fails on a budget raised by 1 ps |
| leg_max_delay_routed | leg_max_delay_top's second ECO routed to the end on its third try (twice killed for memory beside the rebuild), outside the rebuild | SIGNOFF PARTIAL, `--only slack`: PASS; BUDGET LEGS PASS on flat runs at SS | setup +24.7 ps at SS, hold +6.8 ps; 0 of 80 legs over (`cmd` 495.3 ps, `ul_in` 356.6 ps, `scan_in` 2147.0 ps in shift against 2160); no FF flat run |
| flat timing | FLAT TIMING PASS in both modes at SS and FF | func setup +13.1 ps, hold +4.4 ps at FF; shift hold +10.0 ps at FF | release_flat_9 |
| hand-off SDC check | HANDOFF SDC CHECK PASS, and fails on a changed budget | 44 port group rows within 0.1 ps | handoff_9 |
| budget legs | BUDGET LEGS FAIL, open | 3 of 80 legs over the partition's budgets | budget_legs_9 |

`make -k -j2 signoff` took about 328 min on this rebuild; `make` ended with exit 2 on `budget-legs` alone.

Open in 1.0 (signoff/pending, and What is closed and what is open below):

- `budget_legs`: the top as built does not hold every leg into a partition to the partition's budgets. The north
  pair's `ul_in` takes 485.7 ps against 420 and the tester's `scan_in[1]` 2228.8 ps against 2160 in shift; flat
  timing passes with them. A receiver that builds its own top around the partition gets budgets that this top does
  not give those inputs. The flow's leg checks (`TOP_LEG_BUDGETS=1`) stay off until a top built with them is signed
  off.
- Thin places: flat hold at FF 4.4 ps on the `ul` pins of `u_slice_6`; the top's IR at 1.939% of 2%; the `s_axis`
  capture window, closed by the ECOs; the views' hold at SS leaving out the partition's derates; the SRAMs'
  typical-only models and estimated power.

## Release rebuild

Release 1.0 is built from one clean checkout (runs/release_1_0.rst). Its runs so far, each in a fresh clone with an
empty build/:

| run | what | verdict | figures |
|---|---|---|---|
| release_slice_1 | partition flow, synthesis to GDS and views (commit 881c462) | built in 61 min | ECO estimate +26.2 ps setup, +10.0 ps hold |
| release_slice_signoff | whole sign-off of the partition (`--record`) | SIGNOFF PASS | setup +19.0 ps at SS, hold +9.5 ps at FF, 35,632 cells, IR 0.374%, 49.3 mW |
| release_slice_release | `signoff run --release` on the partition, lock compared | SIGNOFF PASS | as above |
| release_scan | scan shift of the partition and of the top of release_top_1 | SCAN SHIFT PASS at both levels | 8 partition chains; 11 top chains (3,463 s) |
| release_top_1 | top flow on the rebuilt partition, synthesis to GDS | built in 83 min | second ECO estimate +12.7 ps setup, +10.0 ps hold |
| release_top_signoff | whole sign-off of release_top_1 | SIGNOFF FAIL on `clocks` only | port skew 51.1 ps at SS against 50 (2 of 545 registers); setup +8.7 ps, hold +10.0 ps |
| release_top_2 | second ECO with the port skew step ahead of hold repair, and its whole sign-off | SIGNOFF FAIL on `slack`, and on `routing`, whose rule check was killed for memory by the next ECO running beside it | `clocks` passes; setup -49.8 ps at SS through a hold cell on an `m_axis_tready` net |
| release_top_3 | second ECO with the step after hold repair (commit 91da942) | SIGNOFF PARTIAL: parasitics, slack, clocks and electrical pass; the rest not run | setup +8.7 ps at SS, hold +10.0 ps at FF; port skew 33.7 ps; worst slew 319.8 ps against 320 |
| release_slice_2 | second rebuild (commit dced7e6): partition flow and whole sign-off | SIGNOFF FAIL on `slack` only | setup -3.3 ps at SS on `ul_hold` to an SRAM enable, after an ECO estimate of +5.7 ps; the rebuild was stopped |
| eco_margin_15 | release_slice_2's routed database through the ECO with a 15 ps setup margin (commit 593230d) | SIGNOFF PARTIAL: parasitics, slack, electrical and clocks pass | setup +9.3 ps at SS, hold +7.6 ps at FF |
| release_slice_3 | third rebuild (commit 593230d): partition flow, whole sign-off (`--record`) | SIGNOFF PASS | built in 67 min; setup +4.0 ps at SS, hold +0.4 ps at FF, 35,840 cells, IR 0.374%, 49.3 mW |
| release_slice_3_release | `signoff run --release` on release_slice_3, lock compared | SIGNOFF PASS | as above |
| release_top_4 | third rebuild: top flow and whole sign-off | SIGNOFF FAIL on `electrical` only | built in 89 min; 15 pins over the slew limit at SS (worst 378.9 ps against 320), all behind hold cells of the first ECO; setup +13.3 ps at SS, hold +10.0 ps at FF, port skew 44.6 ps, IR 1.91%, 409.3 mW |
| release_scan_3 | scan shift of the third rebuild | SCAN SHIFT PASS | all eleven top chains on release_top_4's netlist (3,327 s) |
| release_flat_3 | flat timing of the third rebuild, both netlists and SPEFs | FLAT TIMING PASS in both modes at SS and FF | setup +13.3 ps at SS; hold +0.4 ps at FF inside the partition; least partition pin group +11.6 ps |
| eco_slew_1 | release_top_4's first ECO through the second ECO of 37d7e75, outside the rebuild | SIGNOFF PARTIAL, FAIL on `electrical` | 2 pins over at SS (worst 324.5 ps against 320); setup +12.1 ps, hold +10.0 ps, port skew 44.6 ps |
| eco_slew_2 | as eco_slew_1 with both slew steps working to 300 ps (not committed) | SIGNOFF PARTIAL, FAIL on `electrical` | 4 pins over at SS, worst 655.7 ps at a repeater that stood 413 um from the tie cell driving its net; setup +11.4 ps, hold +7.3 ps |
| hold_move | release_top_4's routed database through both ECOs with each new hold cell moved to the centre of its loads (b651fc5) | SIGNOFF PARTIAL: parasitics, slack, clocks and electrical pass | setup +13.5 ps at SS, hold +10.0 ps at FF, port skew 44.4 ps; worst slew 319.6 ps against 320 |
| slew_margin | as hold_move, with the second ECO also sizing up the driver of each pin over 310 ps (not committed) | SIGNOFF PARTIAL, FAIL on `electrical` | 1 pin at 335.0 ps, an inverter 155 um from its driver; setup +13.5 ps, hold +10.0 ps |
| release_slice_4 | fourth rebuild (commit c4eb559): partition flow; its ECO stopped on a hold cell name, fixed in f00e23a and run again in the same build | built | global route -197.7 ps after repair; ECO estimate +16.3 ps setup, +10.0 ps hold |
| release_slice_4_signoff | whole sign-off of release_slice_4 (`--record`) | SIGNOFF FAIL on `clocks` and `electrical` | clock slew 86.7 ps at TT on 4 registers of one leaf (60); 2 pins at 323.0 ps at SS and 13 at 321.3 ps at FF (320); setup +2.2 ps, hold +7.7 ps, IR 0.374%, 49.8 mW |
| slice_eco_fix | release_slice_4's routed database through an ECO that split slow clock leaves and sized drivers to 310 ps (not committed) | SIGNOFF PARTIAL, FAIL on `clocks`, `electrical` and `slack` | clock slew 63.1 ps; 1 pin at 322.4 ps; hold -15.1 ps at FF on the split leaf |
| release_top_5 | fourth rebuild: top flow on release_slice_4's views with the hold cells' move (b651fc5), and its whole sign-off without `--record` | SIGNOFF FAIL on `rebuilt` and `levels` only | the committed views are release_slice_3's and the partition failed; every other check passes: worst slew 315.1 ps against 320, setup +18.0 ps at SS, hold +6.7 ps at FF, port skew 45.0 ps, clock slew 35.3 ps, IR 1.93%, 412.7 mW |
| cts_cluster | whole partition flow (b651fc5) with leaves of at most 10 registers within 30 um | SIGNOFF PARTIAL: parasitics, slack, clocks and electrical pass | clock slew 40.8 ps, clock skew 69.5 ps, setup +12.8 ps, hold +8.4 ps, worst slew 301.0 ps; 918 hold buffers against 331 |
| release_slice_5 | fifth rebuild (commit 8e648b7): partition flow | built in 69 min | global route -47.5 ps after repair; ECO estimate +21.0 ps setup, +10.0 ps hold; views committed (019a4a0) |
| release_slice_5_signoff | whole sign-off of release_slice_5 (`--record`) | SIGNOFF FAIL on `slack` and `clocks` | setup -17.0 ps at SS through a buffer that the ECO added and timed without wires; hold -2.7 ps at FF; clock slew 60.7 ps at TT on one register; every other check passes |
| release_top_6 | fifth rebuild: top flow on release_slice_5's views | built in 79 min | second ECO estimate +10.6 ps setup, +10.0 ps hold |
| release_top_6_signoff | whole sign-off of release_top_6 by hand, without `--record` | SIGNOFF FAIL on `levels` only (the partition failed) | every other check passes, `rebuilt` among them: setup +8.1 ps at SS, hold +5.3 ps at FF in func and +1.1 ps in shift (`scan_in[4]` into `u_slice_0`), port skew 48.2 ps against 50, clock slew 34.4 ps, worst slew 314.4 ps, IR 1.94%, 415.2 mW, DRC, LVS and routing clean; 105 min on 4 threads |
| release_scan_5 | scan shift of the fifth rebuild | SCAN SHIFT PASS at both levels | 8 partition chains; all eleven top chains (2,819 s) |
| release_flat_5 | flat timing of the fifth rebuild | FLAT TIMING FAIL | setup -14.9 ps inside `u_slice_5` (the partition's miss); hold -5.9 ps at FF on `u_slice_1`'s `ld` inputs, where the views read +10.9 ps; shift runs stopped for memory |
| eco_two_pass | release_slice_5's routed database through the two-pass partition ECO with the clock pin move (committed) | SIGNOFF PARTIAL: parasitics, slack, clocks and electrical pass | setup +10.7 ps at SS (estimate +15.6), hold +9.8 ps at FF, clock slew 28.4 ps, worst slew 304.2 ps |
| release_slice_6 | sixth rebuild (commit 8ff116e, with 93faeba taken in before its views): partition flow; the ECO's second pass run again by hand on the first pass's result with f08dd9a, after the first pass left two spacing violations on a clock root net | built in 3 h 24 min | global route -145.5 ps after repair; 1,126 nets routed again by the first pass; second-pass estimate +15.2 ps setup, +10.0 ps hold; 0 router violations; views committed (752c7db) |
| release_slice_6_signoff | whole sign-off of release_slice_6 (`--record`, 8 min on 10 threads) | SIGNOFF PASS | setup +15.4 ps at SS, hold +10.0 ps at FF, clock slew 39.7 ps, clock skew 75.7 ps, port skew 33.1 ps, worst slew 315.5 ps at FF, 25,526 cells, IR 0.374%, 50.3 mW, DRC and routing clean; scan shift 8 chains PASS |
| slice_clock_slew | sixth rebuild's first top run, stopped in its first ECO | not signed off | partition clock pins of `u_slice_0`, `_1`, `_6`, `_7` at 264.0 to 300.6 ps at SS on the routed top (one long-wire buffer drove two of them); with a BUFx2 beside each pin (938b49a) the tree stage read 80 ps at SS at all eight |
| release_top_7 | sixth rebuild: top flow again from its tree on release_slice_6's views (938b49a), 09:41 to 11:14 UTC | built; its whole sign-off (`--record`, 10 threads) was stopped after `lock` and `rebuilt` passed, by the end of the session; its scan shift was stopped to leave memory to flat timing | global route +10.6 ps setup and +10.0 ps hold after repair; partition clock pins at 81 to 82 ps (SS) and 41 to 42 ps (FF) on estimated wires; first ECO estimate +20.6 / +10.0 ps, second ECO +20.6 / +10.0 ps with 10 port skew buffers; both ECO routes clean |
| release_flat_6 | flat timing of the sixth rebuild (func at SS and FF), stopped by the session's end after the per-partition summaries | no verdict: per-leg tables and path reports partly written, shift mode not run | setup +20.5 ps at SS; hold +17.7 ps at SS and +4.1 ps at FF (`u_slice_5` `ul`); `ld` inputs 27.1 to 69.8 ps at FF, where the fifth rebuild read -5.9 ps |
| release_top_7_signoff | whole sign-off of release_top_7 run again by hand in its clone, without `--record` (6 threads, 72 min) | SIGNOFF FAIL on `slack` only | hold -6.4 ps at FF in shift on `scan_in[6]` into `u_slice_0` (2 endpoints), a path that the functional constraints cut and so no top stage repaired; setup +20.6 ps, func hold +10.0 ps, port skew 42.1 ps, clock slew 34.9 ps, worst slew 313.8 ps, IR 1.948% (2%), 417.4 mW, DRC, LVS and routing clean |
| scan_hold_repair | release_top_7's routed database in OpenROAD with that cut lifted for hold (e1c60ae) | not written back | the timer reads the same two misses (-6.1 and -1.2 ps); hold repair mends both with 8 buffers (+23.5 and +10.3 ps) |
| release_slice_7 | seventh rebuild (fresh clone of 776c28e, `make -k -j2 signoff FLAT_JOBS=2 SIGNOFF_THREADS=8`, from 11:46 UTC; e1c60ae, which touches only the top's flow, pulled in at 13:01 before any top stage): partition flow | built in 85 min | global route -37.0 ps setup after repair; second ECO pass estimate +23.3 ps setup, +10.0 ps hold; routes clean; views committed (4d67847) |
| release_slice_7_signoff | whole sign-off of release_slice_7 (`--record`, run by make) | SIGNOFF PASS | setup +23.4 ps at SS, hold +8.5 ps at FF, clock slew 37.8 ps, clock skew 51.3 ps, port skew 22.4 ps, worst slew 286.5 ps, 25,526 cells, IR 0.374%, 50.0 mW; scan shift 8 chains PASS |
| release_top_8 | seventh rebuild: top flow on release_slice_7's views with e1c60ae, 13:11 to 14:56 UTC | built | global route -46.0 ps setup and -30.4 ps hold after repair, on the load stream's inputs; first ECO estimate +5.9 / +10.0 ps with one clock leaf split; second ECO +28.8 / +10.0 ps with 6 port skew buffers; routes clean |
| release_top_8_signoff | whole sign-off of release_top_8 (`--record`, run by make) | SIGNOFF FAIL on `electrical` and `clocks` | 340.9 ps of slew at SS at the input of the first ECO's clock leaf copy (320), hung on a long-wire buffer's input net; 101.5 ps of clock slew at TT on the register left on that leaf (60); every other check passes: setup +28.8 ps, hold +10.0 ps at FF in func and shift, port skew 39.6 ps, IR 1.934%, 414.5 mW, DRC, LVS and routing clean |
| clock_split_repeat | the first ECO's clock leaf split alone, changed to repeat the leaf's own net beside its loads (2340918), on release_top_8's `6_final` | not routed | both slow registers behind the copy at 16 ps of clock slew, 135 ps at the copy's input (placement estimate) |
| clock_split_routed | release_top_8's `6_final` through both ECOs of 2340918, routed and extracted, outside the rebuild | not signed off | the second ECO's timer, which read 343.9 ps at the old copy's input where sign-off read 340.9, reads no pin over the slew limit and no register clock pin over 60 ps at SS; estimate +27.8 ps setup, +10.0 ps hold |
| release_scan_7 | scan shift of the seventh rebuild | SCAN SHIFT PASS at both levels | 8 partition chains; all eleven top chains (3,736 s) |
| release_flat_7 | flat timing of the seventh rebuild, both netlists and SPEFs | FLAT TIMING PASS in both modes at SS and FF | func setup +25.9 ps at SS (least group +95.0 ps), hold +23.5 ps at SS and +4.8 ps at FF; shift hold +27.5 and +6.6 ps; `make budget-legs` fails with 3 of 80 legs over (north pair `cmd` 614.3 ps against 550; `u_slice_0` `scan_in` in shift 2225.8 ps against 2160) |
| leg_budget_check | release_top_8's routed `8_eco` in OpenROAD with an output delay at each partition input pin against its clock pin | timing probe | the check read each group's longest leg 22 to 31 ps shorter than release_flat_7, and the tester's `scan_in` 36 ps shorter; margins of 30 and 40 ps taken from it |
| leg_budget_grt | release_top_8's tree through the tree repair and global route of 013023e (leg checks in every repair stage) | not routed further | ended as release_top_8 had (-44.7 and -77.0 ps on the `s_axis` window) with no leg check failing; hold through the partition pins not looked at |
| release_slice_8 | eighth rebuild (fresh clone of facba97, `make -k -j2 signoff FLAT_JOBS=2 SIGNOFF_THREADS=8`, from 17:41 UTC; 013023e, which touches only the top's flow, pulled in at 18:05 before any top stage): partition flow | built in 98 min | global route -88.4 ps setup after repair (3 endpoints); second ECO pass estimate +21.8 ps setup, +10.0 ps hold; routes clean; views committed (3785b09) |
| release_slice_8_signoff | whole sign-off of release_slice_8 (`--record`, run by make) | SIGNOFF PASS | setup +22.3 ps at SS, hold +10.0 ps at FF, clock slew 27.4 ps, clock skew 68.7 ps, port skew 24.3 ps, 25,526 cells, IR 0.374%, 50.1 mW; scan shift 8 chains PASS |
| release_top_9 | eighth rebuild: top flow on release_slice_8's views with the leg checks of 013023e, 19:21 to 20:38 UTC | built | global route -56.6 ps setup (the `s_axis` window) and +7.3 ps hold after repair; first ECO estimate +6.1 / +10.0 ps with no clock leaf split; second ECO +10.6 / +10.0 ps with 10 port skew buffers; routes clean |
| release_top_9_signoff | whole sign-off of release_top_9 (`--record`, run by make, 74 min) | SIGNOFF FAIL on `slack` only | hold at FF -8.6 ps in func at `u_slice_0/ld_sel[2]` (10 endpoints) and -20.2 ps in shift from `scan_in[7]` into `u_slice_0` (18 endpoints; -6.4 ps at TT), where the flow read +9.7 ps; every other check passes: setup +9.2 ps, port skew 35.9 ps, clock slew 32.3 ps, IR 1.940%, 415.4 mW, DRC, LVS and routing clean |
| leg_hold_probe | release_top_9's routed `8_eco` in OpenROAD | timing probe | the functional SDC alone reads sign-off's two hold misses (-8.6 and -20.1 ps); with an output delay at the pin, no hold check is reported there; `set_max_delay` keeps the hold check but counts the view's setup time (174.5 ps at `u_slice_6/cmd_row[1]`) |
| release_scan_8 | scan shift of the eighth rebuild | SCAN SHIFT PASS at both levels | 8 partition chains; all eleven top chains (3,276.6 s) |
| release_flat_8 | flat timing of the eighth rebuild, both netlists and SPEFs | FLAT TIMING PASS in both modes at SS and FF | func setup +9.2 ps at SS (least group +157.6 ps), hold +18.7 ps at SS and +5.3 ps at FF; shift hold +24.1 and +1.4 ps; `make budget-legs` passes, 0 of 80 legs over (longest `cmd` 499.5 ps against 550; `scan_in` in shift 2092.9 ps against 2160) |
| hold_fix_routed | release_top_9's first ECO through the second ECO of 61d8b69 (leg checks taken out), outside the rebuild | SIGNOFF PARTIAL, `--only slack`: PASS | the ECO's timer read 20 hold misses (worst -18.7 ps) and repaired them; route clean; setup +9.1 ps at SS, hold +8.0 ps |
| release_slice_9 | ninth rebuild (fresh clone of dae8672, `make -k -j2 signoff FLAT_JOBS=2 SIGNOFF_THREADS=8`, from 23:06 UTC, not stopped, no flow change pulled in): partition flow | built in 104 min | global route +14.3 ps setup after repair; the ECO's first pass ran twice (one DRT-1231 stop, as its rule provides); second pass estimate +26.6 ps setup, +10.1 ps hold; routes clean; views committed (43fedde) |
| release_slice_9_signoff | whole sign-off of release_slice_9 (`--record`, run by make) | SIGNOFF PASS | setup +26.9 ps at SS, hold +10.0 ps at FF, clock slew 38.4 ps, clock skew 76.9 ps, port skew 25.6 ps, 25,526 cells, IR 0.374%, 50.1 mW; scan shift 8 chains PASS |
| release_slice_9_release | `signoff run --release` on release_slice_9, lock and record compared | SIGNOFF PASS | as above; 29 checks passed |
| leg_max_delay_calib | release_top_9's routed top with a max delay to each partition input pin, less the view's setup time | timing probe | the check read the functional legs 5.0 to 13.5 ps longer than release_flat_8 (`rst` up to 1.6 ps shorter) and `scan_in` 21.1 ps longer; margins 5 and -16 ps |
| leg_max_delay_top | release_top_9's tree through the repair stages with those checks (TOP_LEG_BUDGETS=1, committed off), outside the rebuild | not signed off: the second ECO's route was killed for memory beside the rebuild | global route -52.0 ps on the `s_axis` window, hold -7.4 ps on `scan_in` into `u_slice_0`; first ECO routed clean; second ECO estimate +11.8 ps setup, +10.0 ps hold |
| release_top_10 | ninth rebuild: top flow on release_slice_9's views, about 00:51 to 02:43 UTC | built | global route +0.3 ps setup and +2.6 ps hold after repair; first ECO estimate +11.8 / +10.0 ps with no clock leaf split; second ECO +13.2 / +10.0 ps with 7 port skew buffers; routes clean |
| release_top_10_signoff | whole sign-off of release_top_10 (`--record`, run by make, about 93 min) | SIGNOFF PASS | setup +13.1 ps at SS, hold +9.5 ps at FF in func and shift, port skew 41.4 ps, clock slew 37.5 ps, IR 1.939%, 415.4 mW, DRC, LVS and routing clean |
| release_scan_9 | scan shift of the ninth rebuild | SCAN SHIFT PASS at both levels | 8 partition chains; all eleven top chains (3,909.6 s) |

`make -k -j2 signoff FLAT_JOBS=2` took 3 h 20 min to the top's failed sign-off in the first rebuild, 3 h 39 min
in the third, 4 h 49 min to the end of every step in the seventh, 4 h 27 min in the eighth and 5 h 28 min in the ninth (with `SIGNOFF_THREADS=8`; a probe of the top's repair stages ran beside the ninth and slowed its top flow from 77 to about 110 min), the partition's sign-off and scan shift running beside the top's flow. The fourth stopped twice (a
script error in the partition's ECO, and the memory that killed the top's second ECO once) and ran on from the stage
that stopped, so its wall time is not a figure for the release. The fifth ran without a stop; its partition's
sign-off failed at 80 min, so make did not start the top's sign-off, which was run by hand. Flat timing has not run to the end on a rebuilt
top that passes. The flow does not repeat bit for bit (detailed placement's mirroring turned 9,454
instances against 9,453 on the same inputs), so the rebuilt partition's views were committed (ad000b5) before the
top's sign-off read them.

The targets below come from the ninth clean rebuild (fresh clone of dae8672, partition views of 43fedde) where it
measured them, and from the closure builds (slice_signoff_6, top_eco_7, top_signoff_8) for the cell counts,
utilisation and outlines, which the rebuild did not split out. The closure builds also passed everything at both
levels, and `signoff run --release` on their top gave SIGNOFF PASS (release_probe_top, 5,354 s).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| load of a 128 x 128 block | about 2,600 cycles (goal 2,600) | 2,560 | bench test=workload |
| solve of a dense random 128 x 128 block | about 17,000 cycles per operation cycle | 16,555 at 1 cycle an operation | bench test=workload |
| unload of a 128 x 128 block | about 2,100 cycles (goal 2,100) | 2,048 | bench test=workload |
| worst-case solve (every candidate last) | stated in the specification | 18,076 | bench test=cases, reverse_triangular_128 |
| solve at `MUL_OCTETS` = 40 | about 34,000 | 33,070 (op_cycles 2) | make sim40 |
| cells per partition | about 24,000 (limit 48,000) | 27,433 at synthesis, 35,342 routed | slice_signoff_6 |
| cells in the spine | about 12,000 (limit 24,000) | 22,159 at synthesis; 28,159 routed without taps and fill, 1,861 of them hold cells | top_eco_7 |
| partition utilisation | 54% | 55.1% placed before the tree, 58.7% routed (cells, taps and SRAMs over the core) | slice_signoff_6 |
| partition outline | 1:2, width n x 1.728 um, height n x 8.64 um; 19,750 to 20,700 um2 | 100.224 x 198.72 um (1:1.98), 19,917 um2 | slice_signoff_6 |
| top outline | about 230 x 840 um; at most 212,000 um2 | 235.008 x 872.64 um, 205,077 um2 | top_signoff_7 |
| setup and hold, partition | clean at SS, TT and FF | setup +26.9 ps at SS, hold +10.0 ps at FF, in both modes | release_slice_9_signoff |
| slew, partition | within the Liberty limit | no pin over 320 ps (`electrical` passes); clock slew 38.4 ps, port skew 25.6 ps | release_slice_9_signoff |
| setup and hold, top | clean at SS, TT and FF | setup +13.1 ps at SS, hold +9.5 ps at FF, in both modes; no endpoint misses | release_top_10_signoff |
| slew, top | within the Liberty limit | no pin over the limit (`electrical` passes) | release_top_10_signoff |
| clock slew and port skew, top | 60 ps and 50 ps | clock slew 37.5 ps; port skew 41.4 ps | release_top_10_signoff |
| flat timing across both levels | every partition pin group met in all eight contexts | FLAT TIMING PASS in both modes at SS and FF: func setup +13.1 ps (least partition group +129.4 ps), hold +15.6 ps at SS and +4.4 ps at FF (`ul` of `u_slice_6`); shift hold +17.8 and +10.0 ps | release_flat_9 |
| partition budgets | rebudgeted once from flat timing | rebudgeted once (runs/rebudget.rst); on the ninth rebuild 3 of 80 legs over their maxima: `ul_in` of the north pair 485.7 ps against 420 (flat slack +164.9 ps) and the tester's `scan_in[1]` 2228.8 ps against 2160 in shift (`make budget-legs` fails) | budget_legs_9 |
| SLVT share | at most 32% of cells | 0.2% in the partition, 3.9% of the spine's cells without taps and fill | slice_signoff_6, top_eco_7 |
| scan chains | every flop on a chain, each shifts; no chain longer than the partition chains | partition 8 chains of 377 or 378 flops; top 11 chains: 3,016 to 3,024 through the partitions, two spine chains of 2,500 and the `clk_reg` chain of 76; the partition's chains pass on its final netlist; all eleven top chains pass on the ninth rebuild's netlist (3,909.6 s) | release_scan_9 |
| static IR drop | 0.5% partition, 2.0% top per rail | 0.374% in the partition; 1.939% worst rail at the top | release_slice_9_signoff, release_top_10_signoff |
| DRC and LVS | clean | 0 judged markers at both levels; LVS passes at both (metal traced to pins, the kit has no deck) | release_slice_9_signoff, release_top_10_signoff |
| power at TT | stated in the specification | 50.1 mW per partition, 415.4 mW for the engine (SRAMs estimated) | release_slice_9_signoff, release_top_10_signoff |
| line and branch coverage | 90% | 98.5% and 96.6% at the partition, 99.0% and 98.5% at the top | release_slice_9_signoff, release_top_10_signoff |

## Cells and utilisation

The engine places about 311,000 cells without taps, against about 204,000 in the specification's estimate. Hold
cells and the spine make up most of the difference. `make cell-count` splits each level's final database by the
stage that added each cell (build/cell_count/cell_count.tsv, from slice_signoff_6's `7_eco` and top_eco_7's
`8_eco`):

| cells | hdpc_slice | hdpc_top (spine) | engine (8 partitions and the spine) |
|---|---:|---:|---:|
| synthesis | 25,539 | 20,522 | 224,834 |
| port buffers | 334 | 591 | 3,263 |
| scan additions (port buffers of the spine's chains) | 0 | 3 | 3 |
| clock tree | 512 | 572 | 4,668 |
| repair (design, timing and long wires) | 1,080 | 4,606 | 13,246 |
| hold cells | 7,865 | 1,861 | 64,781 |
| ECO | 12 | 4 | 100 |
| total without taps | 35,342 | 28,159 | 310,895 |
| taps | 2,588 | 8,779 | 29,483 |

Scan swaps every flop for its scan twin in place (3,019 in the partition, 5,076 in the spine) and adds no cell.
Synthesis counts exclude the 1,894 and 1,638 synthesis cells that placement removed.

The spine synthesises at 22,159 cells against the estimate of 12,000. Its two 256-bit stream paths take 13,458 of
them: the load chain's beat register and one stage per pair (1,280 flops), and the unload chain's stage per pair,
three skid entries and output register (2,057 flops). The library has no flop with an enable, so every one of
those bits also takes a select of two to four gates for hold, load or shift, and an inverter because the flop
drives QN only. The sequencer's pivot table and used mask (1,024 flops written and read through a 7-bit index)
take 4,063 cells, more than the 2,300 estimated for the whole sequencer. The column select, register port and
resets stay within their estimate.

The utilisation target of 54% counts the placed cells before the clock tree, taps and SRAMs over the core area.
The partition reads 55.1% so (3_3_place) and 58.7% in its final database. The top's figure counts the eight
partitions as macros and reads 81.1%, which is not comparable with the target.

## What is closed and what is open

Closed at this commit:

- The specification, interface, integration notes and design review table (doc/).
- The reference model and fifteen generated cases (model/, tests/cases/); `python3 model/test_model.py` passes.
- The full RTL at `MUL_OCTETS` = 80, which the first synthesis chose over 40 (26,775 against 18,627 cells, with
  24,000 planned). The RTL also runs at 40.
- The self-checking testbench with ten runs, a power-up bench of its own that sets the register side's power-on
  state and releases `rst_n` first (`make powerup`, 192 power-ups a run, at both sizes), and the four-state reset
  simulation in Icarus in two reset orders (`make reset-four-state`).
- The one rebudget of the partition's port budgets from flat timing with extracted parasitics at both levels
  (runs/rebudget.rst), and the partition closed again on it (slice_signoff_6, SIGNOFF PASS).
- The top closed again on the new partition: routed to GDS through both ECO stages, SIGNOFF PASS in top_signoff_7,
  the flat hold miss that followed fixed in the second ECO, and SIGNOFF PASS again on the final database
  (top_signoff_8 on top_eco_8) (runs/hdpc_top_reclosure.rst).
- Flat timing across both levels on the final databases: FLAT TIMING PASS in both modes (runs/rebudget.rst).
- The spine's core flops on two chains of 2,500, so that no chain is longer than the chains through the partitions.
- The hand-off set (`make handoff`, with its manifest), the partition's views and plain SDCs committed under
  handoff/ (now from the ninth rebuild's partition, release_slice_9), and the plain SDCs shown to give the project's slack
  per port group on the earlier partition (runs/handoff_sdc.rst). The manifest (handoff/MANIFEST.tsv,
  348 files) comes from the ninth rebuild (handoff_9).
- RTL freeze at commit 4a7c7f9, with the scan port widening after it (runs/rtl_freeze.rst).
- The ninth clean rebuild (fresh clone of dae8672, uninterrupted, 5 h 28 min): SIGNOFF PASS at both levels
  (release_slice_9_signoff, release_top_10_signoff), scan shift through all eight partition chains and all eleven
  top chains, FLAT TIMING PASS in both modes at SS and FF, the four-state reset and floorplan checks, and
  `signoff run --release` at both levels (SIGNOFF PASS, release_slice_9_release, release_top_10_release). Release
  1.0 is tagged on it.
- The scan shift simulation through every chain at both levels, and flat timing across both levels in OpenSTA,
  each seen to fail on a bad input.

Open:

- `make budget-legs` fails: the committed top flow does not hold the legs into the partitions to the partition's
  budgets. On the ninth rebuild the `ul_in` inputs of the north pair take 485.7 ps outside against 420 (flat slack
  +164.9 ps) and the tester's `scan_in[1]` into `u_slice_0` 2228.8 ps in shift against 2160 (budget_legs_9); on the
  seventh the north pair's `cmd` took 614.3 ps against 550, and on the closure build 564.4 ps. Flat timing passes in
  every one. Two attempts: an output delay at each partition input pin held every leg on the eighth rebuild but hid
  the views' hold checks at the pins, and that top failed hold (taken out in 4bb16ed); a max delay to each pin less
  the view's setup time keeps those checks (`flow/hdpc_top/leg_budgets.tcl`, `make ... TOP_LEG_BUDGETS=1`, off by
  default) and reached a second-ECO estimate of +11.8 ps setup and +10.0 ps hold on the eighth rebuild's tree
  (leg_max_delay_top); routed to the end, it passed sign-off's `slack` (setup +24.7 ps, hold +6.8 ps) and
  `make budget-legs` on flat runs at SS, with no leg over (scan_in 2147.0 ps against 2160; leg_max_delay_routed). No
  whole sign-off, flat run at FF or clean rebuild has been made with it, so it stays off.
- A shorter clock trunk up the spine was tried at the tree stage (runs/hdpc_top_trunk.rst). It cut insertion by
  70 ps but hold cells by only 3%, and it was not taken into the flow.
- In shift mode OpenSTA passes no clock through a clock gate whose test enable is held at 1, so the flat shift runs
  time only the registers outside gated branches (331 of the partition's 3,019; the 2,688 gated ones have no clock
  there).
  The sign-off times every register at each level.
- On the fifth rebuild the partition's FF view asked 20.7 ps less hold at `u_slice_1/ld_row[3]` than the partition
  itself does with the 35 ps clock edge that the top delivers (5.6 ps from the edge, which the views took as ideal,
  15.1 ps from the 5% derates of the partition's SDC, which the views' checks leave out), and flat timing failed hold
  there by 5.9 ps where the top read +10.9 ps (runs/release_1_0.rst, Fifth rebuild). Over the partition's 182 inputs
  the derates' share was up to 24.2 ps at FF and 41.2 ps at SS. The views are now written at the top's edge (70, 48
  and 36 ps at SS, TT and FF), and the top's SDCs give the checks at the views' clock pins 33 ps of hold uncertainty
  in place of 8 (93faeba; on that top the path then reads -14.1 ps, for the ECO to repair). The SS share is left to
  the 45 ps that flat hold had there. On the sixth rebuild flat func hold read +4.1 ps at FF and +17.7 ps at SS
  with every `ld` group at 27.1 ps or more (release_flat_6, a run that did not end); a full flat verdict is open. The views' edge holds
  only where the top drives each partition's clock pin from beside it: on the sixth rebuild's first top run four
  pins read up to 300.6 ps at SS (slice_clock_slew), fixed in the top's tree (938b49a).
- The load stream's input paths have little room between setup at SS and hold at FF. On the seventh rebuild's top
  the registers that capture `s_axis` came 79 ps before the budget's reference register at SS and 99 ps after it at
  FF, since their clock branch is mostly wire; global route's repair left -46.0 ps of setup and -30.4 ps of hold
  there, and only the ECOs on extracted wires closed them (release_top_8). Nothing in the tree yet keeps that branch
  alike in its corners.
- The top's static IR drop on VDD reads 1.93 to 1.95% against 2% on the sixth and seventh rebuilds.
- The fifth rebuild's top (release_top_6_signoff) passed with thin margins: port skew 48.2 ps against 50, hold
  +1.1 ps at FF in shift mode on `scan_in[4]` into `u_slice_0`, worst slew 314.4 ps against 320.
- The flow does not repeat bit for bit, so each rebuild gives a slightly different layout, and the partition's
  committed views must be refreshed from the rebuild before the top's sign-off. Its margins after the ECO are thin:
  the third rebuild's partition signed off with setup +4.0 ps and hold +0.4 ps, 14.3 and 9.6 ps under the ECO's
  estimate, and the fourth's read setup +2.2 ps, 14.1 ps under, the fifth's -17.0 ps, 38.0 ps under; with the
  second pass on extracted wires that gap was 4.9 ps (eco_two_pass, setup +10.7 ps). The top's worst slew passed by 0.4 ps in hold_move.
- CI (`.ci/run` in a clean clone with an empty HOME) ran the test command one target at a time and took 1,335 s
  at commit 23b352f, over the 20-minute aim. With three jobs it passed in 968 s on a clone of commit dced7e6, on a
  machine that was also running the release rebuild. On commit c1b29c3, with the partition's smaller tree leaves, it passed in 705 s
  (ci_c1b29c3), and on 13c2374, with the two-pass partition ECO, in 720 s (ci_13c2374).

signoff/pending lists each open sign-off item.

## Using the repository

You need these tools on the path: the `signoff` command (the project's sign-off), OpenROAD with OpenSTA,
OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`, default /opt/orfs/flow), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout with its Python module (for the picture) and Python 3.11.

The test command, which CI runs through `.ci/run`, is:

    make -j3 --output-sync=target test

Its three jobs run the partition's flow beside the bench and the sign-off's function checks; each target's output
is printed whole when it ends. It runs the model's self-test, the bench at both sizes, the power-up bench, the four-state reset simulation, the partition's flow
through global placement with its checks, `signoff run --only lock,design,bench,mutants,coverage` at both levels,
`signoff run --early` at both levels (the top's on the partition's trial views), and the floorplan, scan and
budget check. `make hdpc_slice-handoff` takes the partition through its two ECO passes to GDS, SPEF and hand-off views
(61 to 69 minutes on 8 threads in the release rebuilds with one pass; the second pass and its extraction took 17
minutes more in eco_two_pass), and `make hdpc_top-gds hdpc_top-spef` takes the top through its two ECO
stages to GDS and SPEF (83 minutes more there). `make signoff` does both, runs the whole sign-off at each level (about 15 and 65
minutes) and then `make scan-shift` (about 30 minutes, most of it building the top in Verilator) and
`make flat-timing` (about 20 minutes a run, four runs, 8 GB a process; `FLAT_JOBS` sets how many run at once).
`make budget-legs` then compares the worst leg of each partition port group in the flat runs with the partition's
budget for it and fails on any leg over. `make handoff` collects the hand-off set into build/handoff with a manifest of files, runs, commit and checksums.

| folder | contents |
|---|---|
| rtl/ | the engine, one module per file, `hdpc_pkg` with the sizing parameter `MUL_OCTETS` |
| models/ | behavioural models of the two SRAM macros |
| tb/ | the top-level testbench and its runs |
| model/, tests/cases/ | the reference model and the cases it generates |
| constraints/ | SDC by level and mode |
| flow/ | synthesis, floorplan, grid, scan and placement scripts by level |
| scripts/ | the project's own checks and the layout picture |
| signoff/, designs/ | sign-off configurations, locked limits and the pending list |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, integration notes and design review |
| handoff/ | the partition's committed views and plain SDCs |
