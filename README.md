# Murun-HDPC

Murun-HDPC is one HDPC row-block elimination engine of a RaptorQ (RFC 6330) packet-FEC chip. It takes a dense block
of up to 128 rows by 128 inactivated columns from the sparse-phase decoder, reduces it by Gauss-Jordan elimination
over GF(256) at one row operation per cycle, and returns the solved symbols in column order. Octets multiply in a
direct polynomial array under the field polynomial 0x11D. The engine is built in ASAP7 at 1.0 GHz as eight mirrored
hardened partitions (`hdpc_slice`, 16 coefficient columns and 64 symbol octets of every row each, with six SRAMs)
around a spine in the top level (`hdpc_top`) that holds the pivot sequencer, the column select, the 256-bit load and
unload streams and a register port.

![hdpc_slice after detailed placement](doc/images/hdpc_slice_placed.png)

*`hdpc_slice` after detailed placement (run slice_route_2): the symbol SRAM column on the east edge, the two
coefficient SRAMs at mid-height, the spine-facing pins on the west edge.*

![hdpc_top after routing](doc/images/hdpc_top_routed.png)

*`hdpc_top` after its second ECO, detailed routing and fill (run top_eco_5): four mirrored pairs of partitions on
the spine, the south strip with the stream ports at the bottom.*

**Status: both levels signed off.** The whole `signoff` run gives SIGNOFF PASS at both levels: `hdpc_slice` on
the routed database after its ECO (slice_signoff_5) and `hdpc_top` after its two ECO stages (top_signoff_6). Flat
timing across both levels passes. The single rebudget of the partition's port budgets is not done (see below). The
RTL is frozen at commit 4a7c7f9 (runs/rtl_freeze.rst).
Figures come from the flow at this README's commit and the RTL of commit 4a7c7f9, each from the run that its row names.
Figures at the top rest on the partition's views and are estimates, and every figure that touches the SRAMs rests
on their typical-only models.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| load of a 128 x 128 block | about 2,600 cycles (goal 2,600) | 2,560 | bench test=workload |
| solve of a dense random 128 x 128 block | about 17,000 cycles per operation cycle | 16,555 at 1 cycle an operation | bench test=workload |
| unload of a 128 x 128 block | about 2,100 cycles (goal 2,100) | 2,048 | bench test=workload |
| worst-case solve (every candidate last) | stated in the specification | 18,076 | bench test=cases, reverse_triangular_128 |
| solve at `MUL_OCTETS` = 40 | about 34,000 | 33,070 (op_cycles 2) | make sim40 |
| cells per partition | about 24,000 (limit 48,000) | 27,433 at synthesis, 34,943 routed | slice_signoff_5 |
| cells in the spine | about 12,000 (limit 24,000) | 22,186 at synthesis; 28,437 routed without taps and fill, 2,208 of them hold cells | top_eco_5 |
| partition utilisation | 54% | 54.4% at the floorplan, 58.5% routed (cells, taps and macros over the core) | slice_signoff_5 |
| partition outline | 1:2, width n x 1.728 um, height n x 8.64 um | 100.224 x 198.72 um (1:1.98) | slice_signoff_5 |
| top outline | about 230 x 840 um | 235.008 x 872.64 um | top_signoff_6 |
| setup and hold, partition | clean at SS, TT and FF | setup +22.5 ps at SS, hold +9.8 ps at FF | slice_signoff_5 |
| slew, partition | within the Liberty limit | no pin over 320 ps | slice_signoff_5 |
| setup and hold, top | clean at SS, TT and FF | setup +15.2 ps at SS, hold +10.0 ps at FF, in both modes; no endpoint misses | top_signoff_6 |
| slew, top | within the Liberty limit | no pin over the limit (worst 315.9 ps against 320) | top_signoff_6 |
| clock slew and port skew, top | 60 ps and 50 ps | clock slew 34.7 ps; port skew 37.7 ps | top_signoff_6 |
| flat timing across both levels | every partition pin group met in all eight contexts | every group meets at SS and FF (least setup +180.5 ps, least hold +9.2 ps at FF); the whole design meets (setup +10.2 ps, hold +9.2 ps) | make flat-timing on top_eco_5 |
| partition budgets at the top | legs within the partition budget table | 19 groups within; ld_valid 421.5 ps and ul_data 406.8 ps over 400 (placement estimate) | top_trial_6 |
| SLVT share | at most 32% of cells | 0.2% in the partition, 5.6% of the spine's cells without taps and fill | slice_signoff_5, top_eco_5 |
| scan chains | every flop on a chain, each shifts | partition 8 chains of 377 or 378 flops; top 10 chains (76 to 5,000 flops) all pass on the final netlists | make scan-shift on slice 7_eco and top_eco_5 |
| static IR drop | 0.5% partition, 2.0% top per rail | 0.37% in the partition; VDD 1.90% and VSS 1.40% at the top | slice_signoff_5, top_signoff_6 |
| DRC and LVS | clean | 0 judged markers at both levels; LVS passes at both (metal traced to pins, the kit has no deck) | slice_signoff_5, top_signoff_6 |
| power at TT | stated in the specification | 49.0 mW per partition, 406.9 mW for the engine (SRAMs estimated) | slice_signoff_5, top_signoff_6 |
| line and branch coverage | 90% | 98.5% and 96.6% at the partition, 99.0% and 98.5% at the top | slice_signoff_5, top_signoff_6 |

## What is closed and what is open

Closed at this commit:

- The specification, interface and design review table (doc/).
- The reference model and fifteen generated cases (model/, tests/cases/); `python3 model/test_model.py` passes.
- The full RTL at `MUL_OCTETS` = 80, which the first synthesis chose over 40 (26,775 against 18,627 cells, with
  24,000 planned). The RTL also runs at 40.
- The self-checking testbench with nine runs, and the four-state reset simulation in Icarus
  (`make reset-four-state`).
- The partition, signed off: routed, with an ECO stage that repairs slew and hold on the extracted wires, GDS,
  SPEF and hand-off views at SS, TT and FF (runs/hdpc_slice_route.rst, runs/hdpc_slice_eco.rst).
- The top, signed off: routed to GDS through two ECO stages on extracted wires, the first for clock leaves, slew,
  Vt swaps and hold, the second for the paths that still missed setup and for more hold on the stream inputs
  (runs/hdpc_top_route.rst).
- RTL freeze at commit 4a7c7f9 (runs/rtl_freeze.rst). A later RTL change needs a reason from a report, a review
  or a failing test, stated in its commit.
- The scan shift simulation through every chain at both levels, and flat timing across both levels in OpenSTA,
  each seen to fail on a bad input.

Open:

- The single rebudget of the partition's port budgets from flat timing is not done; two legs read over their
  400 ps budgets at the top's placement (ld_valid 421.5 ps, ul_data 406.8 ps). Flat timing's per-group slack on
  top_eco_5, its input, is in runs/hdpc_top_route.rst.
- CI (`.ci/run` in a clean clone with an empty HOME) passed in 1,553 s at commit 6a6d002, over the 20-minute aim,
  with a top sign-off and a scan-shift build running beside it. The partition's flow to its trial views and the
  top's mutant run are most of it.

signoff/pending lists each open sign-off item.

## Using the repository

You need these tools on the path: the `signoff` command (the project's sign-off), OpenROAD with OpenSTA,
OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`, default /opt/orfs/flow), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout with its Python module (for the picture) and Python 3.11.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the model's self-test, the bench at both sizes, the four-state reset simulation, the partition's flow
through global placement with its checks, `signoff run --only lock,design,bench,mutants,coverage` at both levels,
`signoff run --early` at both levels (the top's on the partition's trial views), and the floorplan, scan and
budget check. `make hdpc_slice-handoff` takes the partition through its ECO to GDS, SPEF and hand-off views
(about 2 hours on 8 threads from a clean checkout), and `make hdpc_top-gds hdpc_top-spef` takes the top through its two ECO
stages to GDS and SPEF (about 2 hours more). `make signoff` does both, runs the whole sign-off at each level (about 15 and 65
minutes) and then `make scan-shift` (about 30 minutes, most of it building the top in Verilator) and
`make flat-timing` (about 7 minutes at `FLAT_JOBS=2`, 8 GB a process).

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
| doc/ | specification, interface and design review |
