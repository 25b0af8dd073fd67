# Murun-HDPC

Murun-HDPC is one HDPC row-block elimination engine of a RaptorQ (RFC 6330) packet-FEC chip. It takes a dense block
of up to 128 rows by 128 inactivated columns from the sparse-phase decoder, reduces it by Gauss-Jordan elimination
over GF(256) at one row operation per cycle, and returns the solved symbols in column order. Octets multiply in a
direct polynomial array under the field polynomial 0x11D. The engine is built in ASAP7 at 1.0 GHz as eight mirrored
hardened partitions (`hdpc_slice`, 16 coefficient columns and 64 symbol octets of every row each, with six SRAMs)
around a spine in the top level (`hdpc_top`) that holds the pivot sequencer, the column select, the 256-bit load and
unload streams and a register port.

![hdpc_slice, final layout](doc/images/hdpc_slice_final.png)

*`hdpc_slice` as signed off (run release_slice_11, its `7_eco` database without fill): the symbol SRAM column on
the east edge, the two coefficient SRAMs at mid-height, the spine-facing pins on the west edge.*

![hdpc_top after routing](doc/images/hdpc_top_routed.png)

*`hdpc_top` as signed off after its second ECO, detailed routing and fill (run release_top_12): four mirrored
pairs of partitions on the spine, the south strip with the stream ports at the bottom.*

![south end of hdpc_top](doc/images/hdpc_top_south.png)

*The south 93 um of `hdpc_top` (release_top_12): the 43.2 um stream strip with the load and unload front ends at the
foot of the spine, and the bottom of pair 0 on either side.*

**Status.** The design at this commit is not signed off, because one of the project's own checks fails: one clean
rebuild of the committed flow (`make -k -j2 signoff` in a fresh clone, runs/release_rebuild_11.rst) gave SIGNOFF
PASS at both levels, scan shift through every chain, flat timing in both modes at SS and FF, and the four-state
reset and floorplan checks, but `make budget-legs` failed with 2 of 80 partition legs over their budgets, both in
shift, and that miss stands in signoff/pending. The figures below come from that rebuild unless a row names another run. Figures at the top rest on the
partition's views, and every figure that touches the SRAMs rests on their typical-only models. The partition's
port budgets were rebudgeted once from flat timing (runs/rebudget.rst). The RTL was frozen at 4a7c7f9, with the
top's scan ports widened at 5a6812a and the register crossing's power-up mend at d5be8cf (runs/rtl_freeze.rst,
runs/crossing_reset.rst).

## Eleventh clean rebuild

A fresh clone of 758721e with an empty build/ ran `make -k -j2 signoff FLAT_JOBS=2 SIGNOFF_THREADS=8` from 20:38
UTC. Two commits were pulled in before any top stage read them: the ECOs' slew sizing fix (c755539) and the
documents (d11de1f). The rebuilt partition's views and plain SDCs were committed (39c1822) and pulled in before the
top's sign-off read them. Nothing ran by hand. The commits since change the documents, the records and the
hand-off set, and run ORFS serially (a8022da), which gives both levels the rebuild's synthesized netlists
(synth_serial_check).

| check | verdict | figures | run |
|---|---|---|---|
| partition flow | built in 83 min | global route +12.8 ps setup after repair; ECO estimate +23.9 ps setup, +10.0 ps hold; routes clean | release_slice_11 |
| partition sign-off | SIGNOFF PASS | setup +23.5 ps at SS, hold +5.5 ps at FF, clock slew 39.1 ps, clock skew 79.5 ps, port skew 21.9 ps, IR 0.374%, 50.2 mW | release_slice_11_signoff |
| partition scan shift | SCAN SHIFT PASS | 8 chains on the final netlist | release_scan_slice_11 |
| top flow | built in 160 min | leg checks in every repair stage; global route +0.1 / +8.8 ps after repair; first ECO estimate +5.1 / -1.1 ps; five passes of the second ECO, each short only on the flow's own leg checks for `scan_in` into `u_slice_0` (last estimate -11.0 / +10.0 ps); routes clean; spine chains of 2,501 and 2,502 | release_top_12 |
| top sign-off | SIGNOFF PASS, 29 checks | setup +20.1 ps at SS, hold +10.0 ps at FF in func and shift, clock slew 32.7 ps, clock skew 87.0 ps, port skew 40.4 ps, IR 1.943%, 416.2 mW, DRC, LVS and routing clean | release_top_12_signoff |
| top scan shift | SCAN SHIFT PASS | all eleven chains: 3,016 to 3,024 flops through the partitions, 2,501 and 2,502 in the spine, 76 on `clk_reg` (2,769.6 s, beside the sign-off) | release_scan_11 |
| flat timing | FLAT TIMING PASS in both modes at SS and FF | func setup +20.1 ps at SS (least partition group +150.5 ps), hold +19.5 ps at SS and +5.4 ps at FF (`ul` of `u_slice_1`); shift setup +241.9 ps, hold +19.5 and +10.0 ps | release_flat_11 |
| budget legs | BUDGET LEGS FAIL, open | 2 of 80 legs over, both in shift: the tester's `scan_in[2]` into `u_slice_0` 2165.9 ps (2160) and `u_slice_7/scan_out[2]` to its port 2843.8 ps (2810); no `cmd`, `mul` or `ul_in` leg over (longest 526.0, 509.9 and 385.8 ps against 550, 560 and 420) | budget_legs_11 |
| four-state reset, both orders | RESET FOUR-STATE PASS | 0 unknown control samples after reset | rebuild's make |
| floorplan check | FLOORPLAN PASS | placed partition | rebuild's make |

Release 1.0 (annotated tag `v1.0` on 6cb1ed2) is the engine before the crossing mend: its verdicts, hand-off set
and the runs of its nine rebuilds are in runs/release_1_0.rst. The tenth rebuild built the mended RTL; its top was
signed off only after passes of the second ECO run by hand on its routed database, with
`flow/hdpc_top/eco_paths.tcl` at 36c5b22 (pass 2) and 03cc671 (passes 3 and 4), and this rebuild supersedes it
(runs/release_rebuild_10.rst).

The targets below come from the eleventh rebuild where it measured them, and from the closure builds
(slice_signoff_6, top_eco_7, top_signoff_8) for the cell counts, utilisation and outlines.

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
| setup and hold, partition | clean at SS, TT and FF | setup +23.5 ps at SS, hold +5.5 ps at FF, in both modes | release_slice_11_signoff |
| slew, partition | within the Liberty limit | no pin over 320 ps (`electrical` passes); clock slew 39.1 ps, port skew 21.9 ps | release_slice_11_signoff |
| setup and hold, top | clean at SS, TT and FF | setup +20.1 ps at SS, hold +10.0 ps at FF, in both modes; no endpoint misses | release_top_12_signoff |
| slew, top | within the Liberty limit | no pin over the limit (`electrical` passes) | release_top_12_signoff |
| clock slew and port skew, top | 60 ps and 50 ps | clock slew 32.7 ps; port skew 40.4 ps | release_top_12_signoff |
| flat timing across both levels | every partition pin group met in all eight contexts | FLAT TIMING PASS in both modes at SS and FF: func setup +20.1 ps (least partition group +150.5 ps), hold +19.5 ps at SS and +5.4 ps at FF (`ul` of `u_slice_1`); shift hold +19.5 and +10.0 ps | release_flat_11 |
| partition budgets | rebudgeted once from flat timing | rebudgeted once (runs/rebudget.rst); on the eleventh rebuild 2 of 80 legs over their maxima, both in shift: the tester's `scan_in[2]` into `u_slice_0` 2165.9 ps against 2160 and the output leg of `u_slice_7/scan_out[2]` 2843.8 ps against 2810, flat slack +6919.8 ps or more (`make budget-legs` fails) | budget_legs_11 |
| SLVT share | at most 32% of cells | 0.2% in the partition, 3.9% of the spine's cells without taps and fill | slice_signoff_6, top_eco_7 |
| scan chains | every flop on a chain, each shifts; no chain longer than the partition chains | partition 8 chains of 377 or 378 flops; top 11 chains: 3,016 to 3,024 through the partitions, two spine chains of 2,501 and 2,502 and the `clk_reg` chain of 76; all pass on the final netlists (the top's in 2,769.6 s) | release_scan_slice_11, release_scan_11 |
| static IR drop | 0.5% partition, 2.0% top per rail | 0.374% in the partition; 1.943% worst rail at the top | release_slice_11_signoff, release_top_12_signoff |
| DRC and LVS | clean | 0 judged markers at both levels; LVS passes at both (metal traced to pins, the kit has no deck) | release_slice_11_signoff, release_top_12_signoff |
| power at TT | stated in the specification | 50.2 mW per partition, 416.2 mW for the engine (SRAMs estimated) | release_slice_11_signoff, release_top_12_signoff |
| line and branch coverage | 90% | 98.5% and 96.6% at the partition, 99.0% and 98.5% at the top | release_slice_11_signoff, release_top_12_signoff |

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
  state and releases `rst_n` first (`make powerup`, 192 power-ups a run, at both sizes), a bench that measures the
  reset windows and the crossing's latency at four `clk` rates (`make reset-windows`), and the four-state reset
  simulation in Icarus in two reset orders (`make reset-four-state`).
- The register crossing's power-up mend (d5be8cf): both resets, overlapping at their minimum lengths and released
  in either order, leave the engine idle from any power-on state (runs/crossing_reset.rst).
- The one rebudget of the partition's port budgets from flat timing with extracted parasitics at both levels
  (runs/rebudget.rst), and the partition closed again on it (slice_signoff_6, SIGNOFF PASS).
- The top closed again on the new partition: routed to GDS through both ECO stages, SIGNOFF PASS in top_signoff_7,
  the flat hold miss that followed fixed in the second ECO, and SIGNOFF PASS again on the final database
  (top_signoff_8 on top_eco_8) (runs/hdpc_top_reclosure.rst).
- Flat timing across both levels on the final databases: FLAT TIMING PASS in both modes (runs/rebudget.rst).
- The spine's core flops on two chains (2,501 and 2,502 with the mend), so that no chain is longer than the chains
  through the partitions.
- The hand-off set (`make handoff`, with its manifest) of the eleventh rebuild: the partition's views, plain SDCs
  and manifest committed together under handoff/, so that the manifest lists the committed files, and the plain
  SDCs shown to give the project's slack per port group on an earlier partition (runs/handoff_sdc.rst).
- RTL freeze at commit 4a7c7f9, with the scan port widening after it (runs/rtl_freeze.rst).
- The ninth clean rebuild (fresh clone of dae8672, uninterrupted, 5 h 28 min): SIGNOFF PASS at both levels
  (release_slice_9_signoff, release_top_10_signoff), scan shift through all eight partition chains and all eleven
  top chains, FLAT TIMING PASS in both modes at SS and FF, the four-state reset and floorplan checks, and
  `signoff run --release` at both levels (SIGNOFF PASS, release_slice_9_release, release_top_10_release). Release
  1.0 is tagged on it, with the RTL before the crossing mend.
- The eleventh clean rebuild, one run of `make signoff` on the committed flow and the mended RTL with nothing run
  by hand: SIGNOFF PASS at both levels (release_slice_11_signoff, release_top_12_signoff), scan shift through all
  eight partition chains and all eleven top chains (release_scan_slice_11, release_scan_11), FLAT TIMING PASS in
  both modes at SS and FF (release_flat_11), and the four-state reset in both orders and the floorplan check
  (runs/release_rebuild_11.rst).
- The top's repair stages hold each partition input leg to its budget (`flow/hdpc_top/leg_budgets.tcl`, on by
  default, `TOP_LEG_BUDGETS=0` to leave it out): on the eleventh rebuild no `cmd`, `mul`, `ld`, `ul_in` or `rst` leg
  is over its budget, where the tenth, built without it, had six over.
- The scan shift simulation through every chain at both levels, and flat timing across both levels in OpenSTA,
  each seen to fail on a bad input.

Open:

- `make budget-legs` fails with 2 of 80 legs over, both in shift (budget_legs_11): the tester's `scan_in[2]` into
  `u_slice_0` at 2165.9 ps against 2160, and the output leg from `u_slice_7/scan_out[2]` to the top's `scan_out[2]`
  port at 2843.8 ps against 2810 (flat slack +6919.8 ps or more). The flow's leg check on `scan_in` read up to
  11.0 ps short in each of the second ECO's five passes, which could not shorten it; no repair stage checks the
  `scan_out` output legs. On the tenth rebuild, built without the leg checks, 7 of 80 were over (`cmd` 574.0 ps,
  `mul` 589.9 ps, `ul_in` 509.3 ps, `scan_in[2]` 2243.0 ps; budget_legs_10), and on the ninth 3 of 80 (`ul_in`
  485.7 ps, `scan_in[1]` 2228.8 ps; budget_legs_9). Flat timing passes in every one.
- The top's eight `scan_out` ports are each driven by a BUFx24 about 477 um away, the last of the long-wire
  repeaters, and `scan_out[2]` reads 1529.2 ps of slew at SS in flat timing (release_flat_11). The ports carry no
  slew limit in the sign-off, and shift at 100 MHz has 6.9 ns to spare, but the ECOs' slew steps cannot mend such a
  port: they find no stronger buffer to size to and they split no port's net.
- The second ECO's passes stop early only when their source meets every check of the flow, the leg checks
  included, so a leg check that they cannot meet (`scan_in` into `u_slice_0` on the eleventh rebuild) costs all five
  passes, 100 minutes. Their slew steps work to 300 ps: about a hundred drivers stay over that after sizing (pass 1
  sized 293 and routed 616 nets again), and a net of 12 loads that stays over it gets one more repeater at its loads
  in every pass (`_20310_` and `_20311_` run through six and seven). The partition's sign-off hold at FF (+5.5 ps) came
  4.5 ps under its ECO's estimate, and flat hold at FF is 5.4 ps.
- The lock comparison reads N/A in a clone without the lock folder beside it, and `signoff run --release` has not
  been run on the eleventh rebuild; no release is tagged on the mended RTL.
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
- CI failed twice in the trial top's synthesis (ci_6cb1ed2_1, ci_ae76dc5): ORFS's synthesis rule ran Yosys twice
  side by side under make's job server. ORFS now runs with `-j1` (a8022da), which takes that race away; no other
  race inside ORFS was looked for.

signoff/pending lists each open sign-off item.

## Using the repository

You need these tools on the path: the `signoff` command (the project's sign-off), OpenROAD with OpenSTA,
OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`, default /opt/orfs/flow), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout with its Python module (for the picture) and Python 3.11.

The test command, which CI runs through `.ci/run`, is:

    make -j3 --output-sync=target test

Its three jobs run the partition's flow beside the bench and the sign-off's function checks; each target's output
is printed whole when it ends. It runs the model's self-test, the bench at both sizes, the power-up and reset window
benches, the four-state reset simulation in both orders, the partition's flow through global placement with its
checks, `signoff run --only lock,design,bench,mutants,coverage` at both levels,
`signoff run --early` at both levels (the top's on the partition's trial views), and the floorplan, scan and
budget check. `make hdpc_slice-handoff` takes the partition through its two ECO passes to GDS, SPEF and hand-off views
(83 minutes on 8 threads in the eleventh rebuild), and `make hdpc_top-gds hdpc_top-spef` takes the top through its two
ECO stages, the second in up to five passes, to GDS and SPEF (160 minutes in the eleventh rebuild with five passes of
17 to 27 minutes; the first pass's detailed route peaked at 36.7 GB). `make signoff` does both, runs the whole
sign-off at each level (about 11 and 50 minutes) and then `make scan-shift` (46 minutes for the top beside its
sign-off, most of it building the top in Verilator) and `make flat-timing` (12 to 21 minutes a run, four runs, 8 GB a
process; `FLAT_JOBS` sets how many run at once). The eleventh rebuild took 5 h 23 min with `make -k -j2 signoff
FLAT_JOBS=2 SIGNOFF_THREADS=8` on 15 cores and 47 GB.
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
