# Murun-HDPC

Murun-HDPC is one HDPC row-block elimination engine of a RaptorQ (RFC 6330) packet-FEC chip. It takes a dense block
of up to 128 rows by 128 inactivated columns from the sparse-phase decoder, reduces it by Gauss-Jordan elimination
over GF(256) at one row operation per cycle, and returns the solved symbols in column order. Octets multiply in a
direct polynomial array under the field polynomial 0x11D. The engine is built in ASAP7 at 1.0 GHz as eight mirrored
hardened partitions (`hdpc_slice`, 16 coefficient columns and 64 symbol octets of every row each, with six SRAMs)
around a spine in the top level (`hdpc_top`) that holds the pivot sequencer, the column select, the 256-bit load and
unload streams and a register port.

![hdpc_slice, final layout](doc/images/hdpc_slice_final.png)

*`hdpc_slice` as signed off (run release_slice_10, its `7_eco` database without fill): the symbol SRAM column on
the east edge, the two coefficient SRAMs at mid-height, the spine-facing pins on the west edge.*

![hdpc_top after routing](doc/images/hdpc_top_routed.png)

*`hdpc_top` on the mended RTL after the fourth pass of its second ECO, detailed routing and fill (run
top_path_pass4): four mirrored pairs of partitions on the spine, the south strip with the stream ports at the
bottom.*

![south end of hdpc_top](doc/images/hdpc_top_south.png)

*The south 93 um of `hdpc_top` (top_path_pass4): the 43.2 um stream strip with the load and unload front ends at the
foot of the spine, and the bottom of pair 0 on either side.*

**Status.** The RTL at this commit is release 1.0's (tag `v1.0`) with one mend: `rst_reg_n` also resets the
core's side of the register crossing (d5be8cf), so that after a power-up with `rst_n` released first the core no
longer takes the register side's power-on request as a START (runs/crossing_reset.rst). The power-up bench
(`make powerup`) and the four-state reset simulation in its second reset order fail on the RTL of 1.0 and pass on
the mend, at both `MUL_OCTETS` values. The tenth clean rebuild built the mended design on a new machine: its
partition passed the whole sign-off (release_slice_10_signoff), and its top, after the second ECO had repeated
four times on its own extracted wires, passed the whole sign-off (SIGNOFF PASS, top_path_pass4_signoff), scan
shift through all eleven chains (release_scan_10) and flat timing in both modes at SS and FF (release_flat_10).
`make budget-legs` fails, with 7 of 80 legs over, and stays open. The top that make built first had failed its
sign-off by 0.9 ps of setup and one pin over the slew limit (release_top_11_signoff); the later passes ran by hand
on that routed database, and the committed flow, which now repeats the second ECO, has not yet run a clean rebuild
to the end (runs/release_rebuild_10.rst). Figures at the top rest on the partition's views, and every figure that
touches the SRAMs rests on their typical-only models. The partition's port budgets were rebudgeted once from flat
timing (runs/rebudget.rst). The RTL was frozen at 4a7c7f9, with the top's scan ports widened at 5a6812a
(runs/rtl_freeze.rst), and the crossing mend is the one change since.

## Tenth rebuild

The tenth rebuild ran on a new machine with an empty build/. A fresh clone of 6172d30 built the partition
(`make hdpc_slice-handoff`, from 13:16 UTC), whose RTL and flow the mend leaves unchanged; the mend, its tests and
the documents (d5be8cf to e3424a1) were pulled in before any top stage, and `make -k -j2 signoff FLAT_JOBS=2
SIGNOFF_THREADS=8` then ran from 14:53 UTC. The rebuilt partition's views and plain SDCs were committed (b929dab)
before the top's sign-off read them. The top's sign-off was stopped at 48 min, once its two misses were known, and
its scan shift with it. The second ECO was then repeated by hand on the routed top in a copy of the rebuild's
build folder, and the final top's sign-off, scan shift and flat timing ran there.

| check | verdict | figures | run |
|---|---|---|---|
| partition flow | built in 98 min | ECO estimate +39.5 ps setup, +10.0 ps hold; routes clean | release_slice_10 |
| partition sign-off | SIGNOFF PASS | setup +39.4 ps at SS, hold +10.0 ps at FF, clock slew 34.4 ps, clock skew 80.1 ps, port skew 25.2 ps, IR 0.374%, 49.9 mW | release_slice_10_signoff |
| partition scan shift | SCAN SHIFT PASS | 8 chains on the final netlist | release_scan_slice_10 |
| top flow | built in 78 min | global route +3.0 / +10.0 ps after repair; second ECO estimate +10.5 ps setup, +10.0 ps hold; routes clean; spine chains of 2,501 and 2,502 | release_top_11 |
| top sign-off | SIGNOFF FAIL on `slack` and `electrical`; stopped at 48 min | setup -0.9 ps at SS on `u_sequencer.rows[2]` to `u_load_chain.s_axis_tready`; 327.2 ps of slew at `_26153_/A1` (320); 23 checks passed, `crossings`, `rebuilt`, `bench`, `gatesim`, `equiv`, `clocks` and `power` among them; `drc`, `ir`, `goals` and `record` not ended | release_top_11_signoff |
| second ECO, passes 2 to 5 on the routed top, by hand | every check met after pass 4 | passes 2 and 3 each mended the last miss and left a new one behind a moved hold cell (331.0 ps at `_26229_/A1`, then 344.2 ps at `_25576_/A2` and hold -0.5 ps); pass 4 left setup +5.1 ps, hold +10.0 ps and no pin over the slew limit, and pass 5 stopped with `PATH_ECO_CLEAN` | top_path_pass2, top_path_pass3, top_path_pass4 |
| final top sign-off | SIGNOFF PASS, 29 checks | setup +5.1 ps at SS, hold +10.0 ps at FF in func and shift, port skew 35.8 ps, clock slew 37.5 ps, IR 1.929%, 413.6 mW, DRC, LVS and routing clean | top_path_pass4_signoff |
| top scan shift | SCAN SHIFT PASS | all eleven chains of the final top: 3,016 to 3,024 flops through the partitions, 2,501 and 2,502 in the spine, 76 on `clk_reg` (1,211.5 s) | release_scan_10 |
| flat timing | FLAT TIMING PASS in both modes at SS and FF | func setup +5.1 ps at SS (least partition group +112.1 ps), hold +18.3 ps at SS and +5.0 ps at FF; shift hold +20.3 and +9.2 ps | release_flat_10 |
| budget legs | BUDGET LEGS FAIL, open | 7 of 80 legs over: the north pair's `cmd` 574.0 ps (550), `mul` 589.9 ps (560) and `ul_in` 509.3 ps (420), and `scan_in[2]` 2243.0 ps in shift (2160) | budget_legs_10 |
| four-state reset, both orders | RESET FOUR-STATE PASS | 0 unknown control samples after reset | rebuild's make |
| floorplan check | FLOORPLAN PASS | placed partition | rebuild's make |

Release 1.0 (annotated tag `v1.0` on 6cb1ed2) is the engine before the mend, built by the ninth clean rebuild:
SIGNOFF PASS and `signoff run --release` at both levels (release_slice_9, release_top_10), scan shift through every
chain and flat timing in both modes at SS and FF passing, and `make budget-legs` failing with 3 of 80 legs over.
Its verdicts, hand-off set and the runs of all nine rebuilds are in runs/release_1_0.rst. Its RTL can start a block
that nobody wrote after a power-up with `rst_n` released first, in about 2 power-ups in 100 with random power-on
values (runs/crossing_reset.rst).

The targets below come from the tenth rebuild where it measured them, and from the closure builds (slice_signoff_6,
top_eco_7, top_signoff_8) for the cell counts, utilisation and outlines.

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
| setup and hold, partition | clean at SS, TT and FF | setup +39.4 ps at SS, hold +10.0 ps at FF, in both modes | release_slice_10_signoff |
| slew, partition | within the Liberty limit | no pin over 320 ps (`electrical` passes); clock slew 34.4 ps, port skew 25.2 ps | release_slice_10_signoff |
| setup and hold, top | clean at SS, TT and FF | setup +5.1 ps at SS, hold +10.0 ps at FF, in both modes; no endpoint misses | top_path_pass4_signoff |
| slew, top | within the Liberty limit | no pin over the limit (`electrical` passes) | top_path_pass4_signoff |
| clock slew and port skew, top | 60 ps and 50 ps | clock slew 37.5 ps; port skew 35.8 ps | top_path_pass4_signoff |
| flat timing across both levels | every partition pin group met in all eight contexts | FLAT TIMING PASS in both modes at SS and FF: func setup +5.1 ps (least partition group +112.1 ps), hold +18.3 ps at SS and +5.0 ps at FF (`ul` of `u_slice_5`); shift hold +20.3 and +9.2 ps | release_flat_10 |
| partition budgets | rebudgeted once from flat timing | rebudgeted once (runs/rebudget.rst); on the tenth rebuild 7 of 80 legs over their maxima: the north pair's `cmd` 574.0 ps (550), `mul` 589.9 ps (560) and `ul_in` 509.3 ps (420), flat slack +116.7 ps or more, and the tester's `scan_in[2]` 2243.0 ps against 2160 in shift (`make budget-legs` fails) | budget_legs_10 |
| SLVT share | at most 32% of cells | 0.2% in the partition, 3.9% of the spine's cells without taps and fill | slice_signoff_6, top_eco_7 |
| scan chains | every flop on a chain, each shifts; no chain longer than the partition chains | partition 8 chains of 377 or 378 flops; top 11 chains: 3,016 to 3,024 through the partitions, two spine chains of 2,501 and 2,502 with the mend (2,500 each in release 1.0) and the `clk_reg` chain of 76; the partition's chains pass on the tenth rebuild's final netlist; all eleven top chains pass on the final top's netlist (1,211.5 s) | release_scan_slice_10, release_scan_10 |
| static IR drop | 0.5% partition, 2.0% top per rail | 0.374% in the partition; 1.929% worst rail at the top | release_slice_10_signoff, top_path_pass4_signoff |
| DRC and LVS | clean | 0 judged markers at both levels; LVS passes at both (metal traced to pins, the kit has no deck) | release_slice_10_signoff, top_path_pass4_signoff |
| power at TT | stated in the specification | 49.9 mW per partition, 413.6 mW for the engine (SRAMs estimated) | release_slice_10_signoff, top_path_pass4_signoff |
| line and branch coverage | 90% | 98.5% and 96.6% at the partition, 99.0% and 98.5% at the top | release_slice_10_signoff, top_path_pass4_signoff |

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
- The hand-off set (`make handoff`, with its manifest), the partition's views and plain SDCs committed under
  handoff/ (now from the tenth rebuild's partition, release_slice_10), and the plain SDCs shown to give the project's
  slack per port group on the earlier partition (runs/handoff_sdc.rst). The manifest (handoff/MANIFEST.tsv, 348
  files) is release 1.0's (handoff_9) and lists the ninth rebuild's views, not the committed ones.
- RTL freeze at commit 4a7c7f9, with the scan port widening after it (runs/rtl_freeze.rst).
- The ninth clean rebuild (fresh clone of dae8672, uninterrupted, 5 h 28 min): SIGNOFF PASS at both levels
  (release_slice_9_signoff, release_top_10_signoff), scan shift through all eight partition chains and all eleven
  top chains, FLAT TIMING PASS in both modes at SS and FF, the four-state reset and floorplan checks, and
  `signoff run --release` at both levels (SIGNOFF PASS, release_slice_9_release, release_top_10_release). Release
  1.0 is tagged on it, with the RTL before the crossing mend.
- The tenth clean rebuild, on the mended RTL: SIGNOFF PASS at both levels (release_slice_10_signoff,
  top_path_pass4_signoff, the top after four passes of its second ECO), scan shift through all eight partition
  chains and all eleven top chains (release_scan_slice_10, release_scan_10), FLAT TIMING PASS in both modes at SS
  and FF (release_flat_10), and the four-state reset and floorplan checks.
- The scan shift simulation through every chain at both levels, and flat timing across both levels in OpenSTA,
  each seen to fail on a bad input.

Open:

- The committed top flow has not run a clean rebuild to the end. On the tenth rebuild the top that make built
  failed by 0.9 ps of setup and one pin at 327.2 ps of slew (release_top_11_signoff), and the second ECO was then
  made to repeat on its own extracted wires: passes 2 and 3 each mended the last miss and left a new one, because
  the step that moves a new hold cell to its loads leaves a long wire on the driver ahead (once a partition output
  that the top cannot size), and pass 4 left every check met (runs/release_rebuild_10.rst). Those passes ran by
  hand on the rebuild's routed top, before the slew steps' 20 ps margin (28e4d98) that make now applies in every
  pass, with at most five passes.
- `make budget-legs` fails: the committed top flow does not hold the legs into the partitions to the partition's
  budgets. On the tenth rebuild 7 of 80 legs are over: the north pair's `cmd` at 574.0 ps against 550, `mul` at
  589.9 ps against 560 and `ul_in` at 509.3 ps against 420 (flat slack +116.7 ps or more), and the tester's
  `scan_in[2]` into `u_slice_0` at 2243.0 ps in shift against 2160 (budget_legs_10). On the ninth the `ul_in` inputs
  of the north pair took 485.7 ps outside against 420 and `scan_in[1]` 2228.8 ps (budget_legs_9); on the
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
is printed whole when it ends. It runs the model's self-test, the bench at both sizes, the power-up and reset window
benches, the four-state reset simulation in both orders, the partition's flow through global placement with its
checks, `signoff run --only lock,design,bench,mutants,coverage` at both levels,
`signoff run --early` at both levels (the top's on the partition's trial views), and the floorplan, scan and
budget check. `make hdpc_slice-handoff` takes the partition through its two ECO passes to GDS, SPEF and hand-off views
(98 minutes on 8 threads in the tenth rebuild), and `make hdpc_top-gds hdpc_top-spef` takes the top through its two
ECO stages to GDS and SPEF (78 minutes in the tenth rebuild with one pass of the second ECO; each further pass and
its extraction took about 20 minutes). `make signoff` does both, runs the whole sign-off at each level (about 15 and 65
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
