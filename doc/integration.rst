======================
Murun-HDPC integration
======================

.. figure-source: build/signoff/hdpc_top/report.json (outline, top_signoff_8)

Murun-HDPC reaches the chip as one routed block, ``hdpc_top``, of 235.008 by 872.64 um in ASAP7 at 1.0 GHz. Eight
copies of the hardened partition ``hdpc_slice`` stand in four mirrored pairs along a vertical spine. The spine holds
the pivot sequencer, the column select, the load and unload chains and the register port. The stream ports, the core
clock, the core reset and scan sit on the south edge, and the register port with its clock and reset on the north
edge. Signals route on M1 to M7, and M8 and M9 carry power only. What the engine computes, the stream formats and the
register protocol are given in the Murun-HDPC specification and the Murun-HDPC interface. This guide covers what you
need to place the block on the chip.

The views and plain SDCs committed under handoff/ are the eleventh clean rebuild's partition, release_slice_11
(insertion 346.1 ps at SS, 257.1 ps at TT and 207.8 ps at FF, written at the clock edge that the top delivers), and
handoff/MANIFEST.tsv lists that rebuild's hand-off set. That rebuild, one run of ``make signoff`` on the RTL at this
commit, passed the whole sign-off at both levels (release_slice_11_signoff, release_top_12_signoff,
runs/release_rebuild_11.rst). Release 1.0, the ninth clean rebuild before the register crossing's power-up mend,
passed the whole sign-off and ``signoff run --release`` at both levels (release_slice_9, release_top_10). Other
figures in this guide name the run that made them; the older ones are the port budget and leg figures of the rebudget, from the third
clean rebuild's partition (release_slice_3_signoff, RTL of 4a7c7f9) and from the closure top top_signoff_8 on
top_eco_8 (RTL of 5a6812a, scan ports widened), built on the partition of the earlier closure (slice_signoff_6). Every figure that involves the SRAMs rests on their typical-only views and on estimated SRAM power.

Views
=====

The flow writes the views below (``make hdpc_slice-handoff``, then ``make hdpc_top-gds hdpc_top-spef``). No LEF
abstract or Liberty view of ``hdpc_top`` itself is written, so you either place the block from its DEF or build an
abstract from it.

=========  =========================================  ===========================================================
level      view                                       contents
=========  =========================================  ===========================================================
top        ``8_eco.gds``                              final layout, with the partition's GDS merged into its eight copies
top        ``8_eco.def``, ``8_eco.v``                 placed and routed database and netlist, scan chains included
top        ``8_eco.spef``                             extracted parasitics of the final layout
partition  ``hdpc_slice.lef``                         abstract with signal pins and M6 supply straps
partition  ``hdpc_slice_slow.lib`` and two more       timing views at SS, TT and FF
partition  ``hdpc_slice_slow.latency`` and two more   mean clock insertion of each view
partition  ``7_eco.gds``                              partition layout after its ECO
=========  =========================================  ===========================================================

Floorplan and orientation
=========================

The partition outline is 100.224 by 198.72 um, which is 58 steps of 1.728 um by 23 steps of 8.64 um. Every signal pin
of the partition lies on its west edge in R0. The east copy of each pair is therefore placed in R0 and the west copy
in MY, so that both face the spine. Each copy's origin lies on the 1.728 by 8.64 um grid on which the top's rows and
its M2 to M7 tracks repeat, so a mirrored copy lands its pins on the same tracks as an unmirrored one. The floorplan
stops if a copy lands off this grid, and every copy is fixed (FIRM) once placed. Keep the origin of ``hdpc_top`` on
the same grid of your rows and tracks when you place it, for the same reason.

.. figure-source: build/hdpc_top/2_floorplan.log (origins, spine, channels and strips)

=========  ====  =====  ===========  ==========  ==========
instance   pair  side   orientation  x (um)      y (um)
=========  ====  =====  ===========  ==========  ==========
u_slice_0  0     west   MY           1.728       43.200
u_slice_1  0     east   R0           133.056     43.200
u_slice_2  1     west   MY           1.728       250.560
u_slice_3  1     east   R0           133.056     250.560
u_slice_4  2     west   MY           1.728       457.920
u_slice_5  2     east   R0           133.056     457.920
u_slice_6  3     west   MY           1.728       665.280
u_slice_7  3     east   R0           133.056     665.280
=========  ====  =====  ===========  ==========  ==========

The spine is 31.104 um wide (18 grid steps), the channels between pairs are 8.64 um, the south strip is 43.2 um and
the north strip 8.64 um, with 1.728 um between each partition and the die edge. Rows exist only in the spine and the
two strips, 1.08 um clear of every partition, and the channels hold no cells. ``slice_id`` of each copy is tied to
its instance number.

Ports
=====

Every port of ``hdpc_top`` is a signal pin on M5. The budgets are the input and output delays outside the block, and
each counts from the mean clock arrival at the block's own registers (see Clocks), not from the clock port.

.. figure-source: rtl/hdpc_top.sv (width)
.. figure-source: build/signoff/hdpc_top/layout/final.def (edge, x and layer, top_signoff_8)
.. figure-source: constraints/hdpc_top.func.sdc (func budget)
.. figure-source: constraints/hdpc_top.shift.sdc (shift budget)

======================================================  ===  ============  ====  ==============  ===========  ============
port                                                    dir  width         edge  x (um)          func budget  shift budget
======================================================  ===  ============  ====  ==============  ===========  ============
``clk``                                                 in   1             S     117.5           1.0 ns       10 ns
``rst_n``                                               in   1             S     118.2           see Resets   see Resets
``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``   in   256, 1, 1     S     80.7 to 105.5   450 ps       450 ps
``s_axis_tready``                                       out  1             S     80.9            450 ps       450 ps
``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``   out  256, 1, 1     S     129.6 to 154.3  450 ps       450 ps
``m_axis_tready``                                       in   1             S     151.5           450 ps       450 ps
``scan_en``                                             in   1             S     107.3           held at 0    held at 1
``scan_in``                                             in   11            S     106.5 to 107.6  200 ps       2.0 ns
``scan_out``                                            out  11            S     127.5 to 128.4  200 ps       2.0 ns
``clk_reg``                                             in   1             N     119.0           4.0 ns       10 ns
``rst_reg_n``                                           in   1             N     104.4           see Resets   see Resets
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``    in   1, 1, 12, 32  N     109.9 to 157.5  2.0 ns       2.0 ns
``reg_ack``, ``reg_rdata``                              out  1, 32         N     108.2 to 126.1  2.0 ns       2.0 ns
======================================================  ===  ============  ====  ==============  ===========  ============

The clock rows give the period. The stream budgets count against ``clk``, the register port's against ``clk_reg``,
``scan_in[9]`` and ``scan_out[9]`` against ``clk_reg`` and the other scan ports against ``clk``. Every minimum delay is
0. ``reg_wdata[31:16]`` is not read, because the writable fields lie in bits 15 to 0.

.. figure-source: constraints/hdpc_top.func.sdc (drivers, loads, crossing bound)

Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and both clock ports with a ``BUFx4f_ASAP7_75t_R``. Outputs drive
5 fF, except ``reg_ack`` and ``reg_rdata`` at 10 fF. Inside the block, paths between ``clk`` and ``clk_reg`` are
bounded to 1.0 ns each way and have no hold check, because they cross only through synchronised four-phase
handshakes.

Partition pins
--------------

The partition pins are routed inside the top. They are listed here because the partition's constraint set, which
the hand-off set carries, budgets them after the one rebudget from flat timing. Loop pins, the clock, the reset and ``slice_id`` sit at mid-height of the spine edge, the load and unload
pins spread over the whole edge, and scan sits at the ends (``scan_in`` at the south end, ``scan_out`` at the north
end). The budgets are the maxima of the Murun-HDPC specification, section Partition budgets. Every minimum is 0
except ``cmd`` and ``mul`` at 50 ps, and ``scan_out`` at 30 ps in shift. The legs of this top at FF go below these
minima by up to 35.1 ps (``ul`` outputs of ``u_slice_4``; ``coef`` outputs of ``u_slice_2`` by 0.6 ps in shift,
release_flat_11), and by up to 45.5 ps on the closure build (flat_after_2). The hold checks of the partition's views at its pins are binding, and a top repairs hold
against them.

.. figure-source: build/hdpc_slice/handoff/hdpc_slice.lef (layer)
.. figure-source: constraints/hdpc_slice.func.sdc (func budget)
.. figure-source: constraints/hdpc_slice.shift.sdc (shift budget)

==========  =====================================================================  ====  ====  ======  ===========  ============
group       pins                                                                   dir   bits  layer   func budget  shift budget
==========  =====================================================================  ====  ====  ======  ===========  ============
coef        ``coef_data``, ``coef_valid``                                          out   9     M4, M6  410 ps       410 ps
cand        ``cand_row``, ``cand_valid``                                           out   8     M4, M6  470 ps       470 ps
cmd         ``cmd_valid``, ``cmd_op``, ``cmd_row``                                 in    10    M4, M6  550 ps       550 ps
mul         ``mul_data``, ``mul_valid``                                            in    9     M4, M6  560 ps       560 ps
load        ``ld_valid``, ``ld_row``, ``ld_sel``, ``ld_data``                      in    139   M4      540 ps       540 ps
unload in   ``ul_req``, ``ul_row``, ``ul_chunk``, ``ul_hold``                      in    11    M6      420 ps       420 ps
unload out  ``ul_data``, ``ul_valid``                                              out   129   M6      480 ps       480 ps
reset       ``rst_n``                                                              in    1     M4      350 ps       350 ps
clock       ``clk``                                                                in    1     M6
identity    ``slice_id``                                                           in    3     M4, M6  1.0 ns max   1.0 ns max
scan        ``scan_en``                                                            in    1     M4      held at 0    held at 1
scan        ``scan_in``                                                            in    8     M4      400 ps       2,160 ps
scan        ``scan_out``                                                           out   8     M4      400 ps       2,810 ps
supply      ``VDD``, ``VSS``                                                                   M6      straps
==========  =====================================================================  ====  ====  ======  ===========  ============

The ``slice_id`` pins are tied, so they carry a 1.0 ns bound and no hold check in place of a budget.

Clocks
======

``clk`` enters on M5 at the centre of the south edge and runs up the spine as a trunk with a tap at each pair.
``clk_reg`` enters at the north edge and has a small tree of its own. The two clocks are asynchronous, and both carry
the 100 MHz shift clock in the shift mode. The top's tree clocks every spine register with a path to or from a
partition pin at the partitions' own insertion delay, so the partition's insertion is part of the engine's.

.. figure-source: build/hdpc_slice/handoff/hdpc_slice_{slow,typical,fast}.latency (insertion)
.. figure-source: build/hdpc_slice/handoff/hdpc_slice_{slow,typical,fast}.lib (clock tree path, pin capacitance)
.. figure-source: build/signoff/hdpc_slice/report.json (sign-off arrival, release_slice_3_signoff)

======  =============  ==============  ====================  =====================  ================
corner  view           insertion (ps)  clock tree path (ps)  sign-off arrival (ps)  ``clk`` pin (fF)
======  =============  ==============  ====================  =====================  ================
SS      0.63 V, 100 C  320.1           282.4 to 375.4        346.8                  11.36
TT      0.70 V, 25 C   239.2           216.3 to 292.3        254.7                  11.71
FF      0.77 V, 0 C    193.7           173.4 to 246.5        204.0                  12.27
======  =============  ==============  ====================  =====================  ================

The insertion is the mean clock arrival at the partition's registers from its ``clk`` pin, as the views give it, and
the clock tree path runs from the Liberty's minimum to its maximum. The views are written without a driver on
``clk``. The table's views were written with an ideal edge on ``clk``; the flow now writes each view at the edge
that the top's tree delivers at the partitions' ``clk`` pins, 70 ps at SS, 48 ps at TT and 36 ps at FF (measured
on the fifth rebuild's top, release_top_6), since the views' arcs and checks are tables over the data pins only.
On the fifth rebuild's partition that edge put about 5 ps on the FF view's clock-to-output and on its hold checks.
Deliver ``clk`` with an edge near those figures, or write the views again at yours. The top's flow drives each
partition's ``clk`` pin from a ``BUFx2_ASAP7_75t_L`` beside it for that reason; without it, on the sixth rebuild's
first top run, one long-wire buffer drove two partitions' pins at up to 300.6 ps (slice_clock_slew). The partition's own sign-off, with a ``BUFx4f_ASAP7_75t_R`` on ``clk``, gives the arrival in the fifth
column, a clock skew of 56.3 ps, a port skew of 21.6 ps at SS and a clock slew of 39.2 ps at TT.

.. figure-source: build/signoff/hdpc_top/report.json (top_signoff_8)

======  ============================  =================  ================================
corner  ``clk`` mean insertion (ps)   ``clk`` port skew  ``clk_reg`` mean insertion (ps)
======  ============================  =================  ================================
SS      717.8                         38.1 ps            55.6
TT      563.8                         34.8 ps            40.9
FF      478.9                         33.4 ps            32.9
======  ============================  =================  ================================

At the top, the clock skew is 92.7 ps over the 5,084 clock pins and the clock slew 35.1 ps at TT, against a limit
of 60 ps. The port skew limits are 50 ps for ``clk`` and 200 ps for ``clk_reg``. Because the port budgets
count from the mean insertion, you must clock the far end of each stream and register path to that arrival or
budget the difference yourself.

Resets
======

Both reset pins are active low and asynchronous at the pin. Each enters a two-flop synchroniser
(``hdpc_reset_sync``) in its own clock domain, and ``rst_reg_n`` a second one in ``clk`` for the core's side of the
register crossing. Both its assertion and its release pass the two flops, because no
scan flop of the kit has an asynchronous reset. Every internal reset is therefore synchronous, and it takes effect
only while its clock runs. The paths from the reset pins are bounded to 1.0 ns and have no hold check. You need no
synchroniser of your own, and the two resets may rise in either order.

.. figure-source: constraints/hdpc_top.func.sdc (pin bound)
.. figure-source: constraints/hdpc_slice.func.sdc (partition rst_n budget, moves with the rebudget)

=============  ===========  ======================  ==========================================================  ==================================
pin            clock        synchroniser            distribution                                                minimum low time
=============  ===========  ======================  ==========================================================  ==================================
``rst_n``      ``clk``      ``u_core_reset``        one register for the spine and one per pair, 350 ps budget  8 ``clk`` cycles
``rst_reg_n``  ``clk_reg``  ``u_reg_reset``         register port directly                                      4 ``clk_reg`` and 10 ``clk`` cycles
``rst_reg_n``  ``clk``      ``u_reg_reset_core``    one register for the core's side of the register crossing   (as above)
=============  ===========  ======================  ==========================================================  ==================================

The internal core reset follows the pin by 3 ``clk`` cycles and the register port's by 2 ``clk_reg`` cycles. The four
pair copies of the core reset are kept as separate flops through synthesis, so that each wire stays local to its
pair. What each reset does at the ports is given in the Murun-HDPC interface, section Resets.

Power
=====

The block has no supply pins on its boundary. Supply enters from above, through bumps onto the M9 straps, and each
partition's supply pins are its own M6 straps, which the top's M7 straps cross with V6 cuts 0.078 um apart.

.. figure-source: flow/hdpc_top/pdn.tcl, flow/hdpc_slice/pdn.tcl

======  =========  ==========  ===================  =====================================================
layer   level      width (um)  pitch per rail (um)  use
======  =========  ==========  ===================  =====================================================
M1, M2  both       0.018       0.54                 rails along the rows
M5      partition  0.12        2.7                  straps
M5      top        0.12        5.4                  straps in the spine and strips
M6      both       0.288       5.4                  straps, in the partition also its supply pins
M7      top        0.6         8.1                  straps over the whole die
M8      top        2.0         12.5                 power only
M9      top        2.0         12.5                 power only, one strap of each rail under every pad of that rail
======  =========  ==========  ===================  =====================================================

The bump map is an assumption of this project, not the chip's. Each rail has a 16 um pad every 50 um in both
directions, with the VSS lattice 25 um off the VDD one in x and y and both centred on the die, 158 pads in all.
Sign-off feeds each rail as ideal sources at points every 2 um along the M9 strap under each pad (710 points for VDD,
544 for VSS). The M9 straps are laid out from this map, so a different bump map needs the grid and the drop done
again.

The static drop is limited to 2.5% per rail and split between the levels, because their drops add. The top holds
2.0% and each partition 0.5%.

.. figure-source: signoff/hdpc_top.limits.toml, signoff/hdpc_slice.limits.toml (limit)
.. figure-source: build/signoff/hdpc_top/report.json (top_signoff_8), build/signoff/hdpc_slice/report.json (slice_signoff_6)

=========  ====  =====  ===============  ========================
level      rail  limit  measured         worst point
=========  ====  =====  ===============  ========================
partition  VDD   0.5%   0.37%, 2.62 mV   coefficient SRAM ``g_coef[1]``
partition  VSS   0.5%   0.37%, 2.57 mV   coefficient SRAM ``g_coef[1]``
top        VDD   2.0%   1.90%, 13.3 mV   in ``u_slice_2``
top        VSS   2.0%   1.41%, 9.86 mV   in ``u_slice_6``
=========  ====  =====  ===============  ========================

.. figure-source: build/signoff/hdpc_top/report.json (top_signoff_8), build/signoff/hdpc_slice/report.json (slice_signoff_6, power)

The engine draws 408.2 mW at TT on the workload run, 393.7 mW of it in the eight partitions (49.2 mW each). The
activity comes from a simulation without cell delays, so glitch power is left out, and the SRAM share is estimated.

Scan
====

Every flop is a scan flop. The layout swaps each ``DFFHQNx`` for the ``SDFHx`` of the same drive and Vt and stitches
the chains, so the chains exist only in the layout netlist, and in RTL simulation ``scan_out`` reads 0. The scan flops
drive QN only, and each flop's SI takes the QN of the one before it. The stored value therefore inverts from one flop
to the next along a chain, and your test patterns must model that inversion. The partition holds 3,019 flops in eight
chains of 377 or 378, and the spine 5,076 flops.

.. figure-source: build/hdpc_slice/3_2_scan_stitch.log, build/hdpc_top/4_1_scan.log (flops)
.. figure-source: rtl/hdpc_top.sv, constraints/hdpc_top.func.sdc (ports)

=====  ==========  ===========  =====  ===================================================================
chain  ports       clock        flops  order
=====  ==========  ===========  =====  ===================================================================
0      bit 0       ``clk``      3,016  chain 0 of ``u_slice_0``, then of ``u_slice_1`` to ``u_slice_7`` in turn
1      bit 1       ``clk``      3,016  chain 1 of each partition, in the same order
2      bit 2       ``clk``      3,024  chain 2 of each partition, in the same order
3      bit 3       ``clk``      3,016  chain 3 of each partition, in the same order
4      bit 4       ``clk``      3,016  chain 4 of each partition, in the same order
5      bit 5       ``clk``      3,024  chain 5 of each partition, in the same order
6      bit 6       ``clk``      3,016  chain 6 of each partition, in the same order
7      bit 7       ``clk``      3,024  chain 7 of each partition, in the same order
8      bit 8       ``clk``      2,501  spine flops on ``clk``, the first and last quarters of a loop up the spine and back
9      bit 9       ``clk_reg``  76     register port flops on ``clk_reg``
10     bit 10      ``clk``      2,502  spine flops on ``clk``, the middle half of the same loop
=====  ==========  ===========  =====  ===================================================================

Each chain uses ``scan_in`` and ``scan_out`` of its own bit. No chain mixes the two clock domains. The first stage of
every synchroniser stands right before its second stage on its chain, so no chain ends on a first stage.

.. figure-source: constraints/hdpc_top.shift.sdc (shift clock and scan budget)
.. figure-source: build/signoff/hdpc_top/report.json (shift slack, top_signoff_8)

To shift, you hold ``scan_en`` at 1, which selects SI on every scan flop and enables every clock gate through its test
enable, so gated registers shift too. You drive ``clk`` and ``clk_reg`` with the 100 MHz shift clock and shift for
the longest chain, 3,024 cycles for chains 2, 5 and 7. The shift constraints allow 2.0 ns outside the block at ``scan_in`` and
``scan_out``. In top_signoff_8 the shift mode meets setup by 234.0 ps at SS and hold by 10.0 ps at FF. For functional
operation ``scan_en`` must be 0.

Note that ``scan_out[7:0]`` are held low while ``scan_en`` is 0, but ``scan_out[8]``, ``scan_out[9]`` and ``scan_out[10]``
follow the last flop of their chains in every mode and toggle in functional operation. Neither constraint set times a change of
``scan_en``, which each holds constant. No test patterns were generated, and fault coverage was not measured.

Register map
============

The fields, reset values and protocol are given in the Murun-HDPC interface, sections Register port and Register map.

======  ==========  ======  ===============  ===============================================================
offset  register    access  reset            use
======  ==========  ======  ===============  ===============================================================
0x000   ID          RO      0x4844_5043      identification, "HDPC" in ASCII
0x004   DIMS        RW      0x0000_8080      ROWS in bits 7:0 and COLS in bits 15:8, reset by ``rst_reg_n`` only
0x008   CTRL        WO      0                START in bit 0
0x00C   STATUS      RO      0                BUSY, DONE, RANK_DEFICIENT, LOAD_ERROR, DIMS_ERROR, RANK_COLUMN, PHASE
0x010   CYCLES      RO      0                ``clk`` cycles of the last solve
======  ==========  ======  ===============  ===============================================================

SRAMs
=====

Each partition holds six SRAM macros of the kit, 48 in the engine. The RTL reaches them only through its wrappers
(``hdpc_sym_ram``, ``hdpc_coef_ram``).

.. figure-source: signoff/hdpc_slice.limits.toml (estimated power)
.. figure-source: constraints/hdpc_slice.func.sdc, constraints/hdpc_top.func.sdc (SRAM derate)

======================  =====================  =============  ======  =============  ==================
macro                   organisation           per partition  engine  size (um)      power (estimate)
======================  =====================  =============  ======  =============  ==================
``fakeram7_64x256``     64 x 256, single port  4              32      33.25 x 46.8   2.5 mW
``fakeregfile_128x64``  128 x 64, 1R1W         2              16      8.36 x 33.6    1.5 mW
======================  =====================  =============  ======  =============  ==================

The kit gives each macro a LEF and one typical Liberty view, and the flow reads that view at SS, TT and FF. The
constraint sets therefore derate the SRAMs' own delays by 10% (0.90 early, 1.10 late) instead of the 5% that applies
elsewhere. At the top the 10% applies to the whole partition view, whose arcs carry the SRAM arcs. Simulation
uses the project's own behavioural models, because the shipped models are stubs or
have the wrong ports. The SRAM power, 13 mW a partition and 104 mW for the engine, is an estimate, and the power and
drop figures above include it. When real macros replace these, you must sign off the partition's timing, power and
drop again with their views.

What the layout leaves to the chip
==================================

.. figure-source: build/signoff/hdpc_top/report.json (top_signoff_8), build/signoff/hdpc_slice/report.json (slice_signoff_6, DRC windows and markers)

* SRAM layouts. The 48 macros are empty cells in both GDS files, and DRC and LVS took them as their LEF pins.
* Metal fill. The flow fills empty sites with ``FILLERxp5`` cells but inserts no metal fill.
* An abstract and timing view of ``hdpc_top``, which the flow does not write.
* Bumps, pads and any grid above M9, matching the bump map above or with the drop analysed again.
* Full DRC. The deck ran on 423 of the top's 2,112 windows and 44 of the partition's 220, and 368,268 markers at the
  top (24,075 in the partition) lie in 17 rules (12) that stock blocks break too and were not judged.
* LVS with devices. The kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins without device
  extraction, and at the top the partitions were traced to their pins only.
* Antenna checks, since the kit has no antenna rules.
* Test patterns and fault coverage.

Open items and known weaknesses
===============================

One row stands in the pending list (``budget_legs``). The top's repair stages now hold each partition input leg to
its budget, and on the eleventh clean rebuild no functional leg runs over; two shift legs still do. The tester's
``scan_in`` into ``u_slice_0`` runs over on the seventh, ninth, tenth and eleventh rebuilds, and on the eleventh the
output leg from ``u_slice_7/scan_out[2]`` to its top port runs over too, behind a port wire of about 477 um that no
repair stage checks: the top's placement gives none of the eleven ``scan_out`` ports a port buffer (it gives one to
each of the other 292 outputs). Without the leg checks, which group ran over changed from build to build (the north pair's
``cmd`` on the closure build and the seventh clean rebuild, its ``ul_in`` on the ninth, and its ``cmd``, ``mul`` and
``ul_in`` on the tenth). ``make budget-legs`` compares each group's worst leg with its maximum and lists these:

.. figure-source: signoff/pending, build/flat_timing/budget_legs.txt and build/flat_timing/flat_timing.tsv of the eleventh, tenth, ninth and seventh clean rebuilds (release_flat_11, release_flat_10, release_flat_9, release_flat_7); top_eco_8 for the closure build

============  =========  ================  ===========  ==========  ===============  ===============
row           group      leg outside (ps)  budget (ps)  copy        flat slack (ps)  build
============  =========  ================  ===========  ==========  ===============  ===============
budget_legs   scan_in    2165.9 (shift)    2160         u_slice_0   +7574.7          eleventh rebuild
budget_legs   scan_out   2843.8 (shift)    2810         u_slice_7   +6919.8          eleventh rebuild
budget_legs   cmd        574.0             550          u_slice_6   +147.8           tenth rebuild
budget_legs   cmd        573.4             550          u_slice_7   +148.2           tenth rebuild
budget_legs   mul        589.9             560          u_slice_6   +180.9           tenth rebuild
budget_legs   mul        589.4             560          u_slice_7   +181.7           tenth rebuild
budget_legs   ul_in      509.3             420          u_slice_6   +116.7           tenth rebuild
budget_legs   ul_in      508.9             420          u_slice_7   +117.2           tenth rebuild
budget_legs   scan_in    2243.0 (shift)    2160         u_slice_0   +7498.3          tenth rebuild
budget_legs   ul_in      485.7             420          u_slice_6   +164.9           ninth rebuild
budget_legs   ul_in      485.5             420          u_slice_7   +164.8           ninth rebuild
budget_legs   scan_in    2228.8 (shift)    2160         u_slice_0   +7491.3          ninth rebuild
budget_legs   cmd        614.3             550          u_slice_6   +95.0            seventh rebuild
budget_legs   cmd        613.9             550          u_slice_7   +96.1            seventh rebuild
budget_legs   scan_in    2225.8 (shift)    2160         u_slice_0   +7488.1          seventh rebuild
budget_legs   cmd        564.4             550          u_slice_6   +130.4           closure build
budget_legs   cmd        563.9             550          u_slice_7   +131.1           closure build
============  =========  ================  ===========  ==========  ===============  ===============

The misses cost nothing on this die: flat timing across both levels passes at SS and FF in both modes on the
closure build (setup +23.6 ps at SS, hold +8.0 ps at FF), on the seventh clean rebuild (setup +25.9 ps, hold
+4.8 ps at FF on the ``ul`` pins of ``u_slice_4``), on the ninth (setup +13.1 ps, hold +4.4 ps at FF on the
``ul`` pins of ``u_slice_6``), on the tenth (setup +5.1 ps, hold +5.0 ps at FF on the ``ul`` pins of
``u_slice_5``) and on the eleventh (setup +20.1 ps, hold +5.4 ps at FF on the ``ul`` pins of ``u_slice_1``). They matter if you build your own top around the partition with its constraint set:
the budgets then promise more than this top's shift paths give ``u_slice_0``'s ``scan_in`` and ``u_slice_7``'s
``scan_out``.

The ninth clean rebuild, whose top flow held no leg to its budget, has three legs over (release_flat_9): the
``ul_in`` inputs of the north pair at 485.7 and 485.5 ps against 420 (flat slack +164.9 and +164.8 ps), and the
tester's ``scan_in[1]`` into ``u_slice_0`` at 2228.8 ps in shift against 2160. The eighth clean rebuild's top
was built with a trial check in its repair stages that held each partition input to its budget, and none of its 80
legs ran over (release_flat_8); that check, an output delay at each partition pin, also removed the views' hold
checks there, and that top failed hold at the partitions' inputs, so it was taken out. The check in the flow now, a
max delay to each pin less the view's setup time (``flow/hdpc_top/leg_budgets.tcl``), keeps the hold checks; the
eleventh rebuild is the first built with it, and its longest functional legs are ``cmd`` 526.0 ps (550), ``mul``
509.9 ps (560), ``ld`` 499.8 ps (540) and ``ul_in`` 385.8 ps (420). ``TOP_LEG_BUDGETS=0`` leaves it out.

The release: eight clean rebuilds each missed one check, since the flow does not repeat bit for
bit: the first the top's clock port skew, the second the partition's setup by 3.3 ps, the third the top's slew
limit on ten nets behind hold cells, the fourth the partition's clock slew on one leaf and its slew by 3 ps, the
fifth the partition's setup, hold and clock slew, the sixth the top's hold in shift at FF on the tester's
``scan_in[6]``, the seventh the top's slew and clock slew on one badly split clock leaf, and the eighth the top's
hold at FF at the partitions' inputs, hidden by the trial leg check. Each is fixed in the flow. The ninth clean
rebuild passed the whole sign-off at both levels (release_slice_9_signoff, setup +26.9 ps and hold +10.0 ps;
release_top_10_signoff, setup +13.1 ps and hold +9.5 ps), scan shift through every chain, flat timing in both
modes at SS and FF (least flat hold 4.4 ps at FF on the ``ul`` pins of ``u_slice_6``), and ``signoff run
--release`` at both levels; its hand-off set was built with its manifest, and release 1.0 is tagged on it, with
``budget_legs`` open. On the mended RTL the tenth rebuild passed the whole sign-off at both levels
(release_slice_10_signoff; top_path_pass4_signoff, setup +5.1 ps and hold +10.0 ps), scan shift through every chain and
flat timing in both modes at SS and FF (least flat hold 5.0 ps at FF on the ``ul`` pins of ``u_slice_5``), but
only after passes of its second ECO run by hand. The eleventh, one run of ``make signoff`` on the committed flow,
passed the whole sign-off at both levels (release_slice_11_signoff, setup +23.5 ps and hold +5.5 ps;
release_top_12_signoff, setup +20.1 ps and hold +10.0 ps), scan shift through every chain and flat timing in both
modes at SS and FF (least flat hold 5.4 ps at FF on the ``ul`` pins of ``u_slice_1``), with ``budget_legs`` open.

Other weaknesses that you should know:

* The partition's views leave out its own 5% early and late derates, so they ask less hold at its inputs than the
  partition does: on the fifth rebuild's partition that share was up to 24.2 ps at FF and up to 41.2 ps at SS over
  its 182 inputs, and with the then ideal clock edge (5.6 ps more) flat timing failed hold at ``u_slice_1/ld_row[3]``
  by 5.9 ps while the top read +10.9 ps on the views. The top's SDCs now give the checks at the views' ``clk`` pins
  33 ps of hold uncertainty in place of 8, only when the partition is read as its view; on that top the path then
  read -14.1 ps, for the top's ECO to repair. At SS the share is not covered, where flat hold at the partitions'
  inputs had 45.0 ps or more (release_flat_5). Keep that margin when you time against the views, and time the
  partition's inputs flat as well. On the seventh clean rebuild, built with the margin, flat hold at the ``ld``
  inputs read 27.5 ps or more at FF, and the least group 4.8 ps (release_flat_7).

* Timing, power and drop rest on the SRAMs' typical-only views and estimated power (see SRAMs).
* Figures at the top rest on the partition's views. Flat timing with both netlists and their parasitics stands
  beside them, but it is the project's own check, not the sign-off's.
* In the shift mode, OpenSTA passes no clock through a clock gate whose test enable is held at 1, so the flat shift
  runs time only the registers outside gated branches, 331 of each partition's 3,019, and leave the 2,688 gated ones
  without a clock. The sign-off times the gated ones as well.
* The partition's timing margins are thin: setup +4.0 ps at SS and hold +0.4 ps at FF in release_slice_3_signoff,
  both on paths to the symbol SRAMs, whose views are typical only.
* The slew limit is met with little to spare at the top: the worst pin read 319.6 ps, 315.1 ps and 314.4 ps against
  320 in the three tops built with the hold cells' move (hold_move, release_top_5, release_top_6). The port skew of
  release_top_6 read 48.2 ps against 50, and its hold in shift mode +1.1 ps at FF.
* Nets that the sign-off does not judge carry slow edges: the constant ``slice_id`` straps, one tie cell for up to
  twelve partition pins along the spine, read up to 1,270 ps at a partition pin, and the scan outputs up to 1,842 ps
  at their ports with the SDC's load (hold_move, at SS).
* The stream inputs carry hold cells, because a minimum input delay of 0 counts from the early clock arrival at the
  reference register. Hold at FF is met by 10.0 ps on the whole block, and a far end that launches stream data earlier
  than the budget assumes uses that margin first.
* ``scan_out[8]``, ``scan_out[9]`` and ``scan_out[10]`` toggle in functional operation (see Scan).
* DRC was sampled by window, LVS traced metal only, and glitch power is not counted.
