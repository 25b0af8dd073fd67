=========================
Murun-HDPC specification
=========================

Murun-HDPC is the HDPC row-block elimination engine of the packet-FEC offload chip. You hand it a dense block
of up to 128 rows by 128 inactivated columns, HDPC rows included, as the sparse-phase decoder leaves it. The engine
reduces the block by Gauss-Jordan elimination over GF(256) and returns the solved symbols in column order. Each row
operation applies to the row's 128 coefficient octets and to its 512-octet symbol together, at one row operation per
cycle.

Octets multiply in a direct polynomial array modulo the RFC 6330 field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D).
No multiplication goes through log or exponent tables. The one inverse that SCALE needs comes from a
256-entry table, which the RTL builds at elaboration from the powers of the generator 2 and synthesis turns into
logic in the column select.

The engine is built in ASAP7 at 1.0 GHz as two levels. ``hdpc_slice`` is the hardened symbol-slice partition and is
placed eight times, as four mirrored pairs. ``hdpc_top`` holds the spine logic flat between the pairs, together with
the eight partition instances. The ports, registers and stream formats are given in the Murun-HDPC interface.

Block format
============

A block has R rows and C columns, each from 1 to 128, and you set both in the DIMS register before START. Every row
carries all 128 coefficient octets (columns 0 to 127) and a 512-octet symbol, whatever C is. Columns C to 127 are
carried and transformed like any other data but are never eliminated.

A block with C greater than R can never have full rank. It always ends rank deficient, at column R at the latest.

Data organisation
=================

Partition ``p`` (0 to 7) owns coefficient columns 16p to 16p+15 and 64 of the 512 symbol octets of every row. Symbol
octet ``x`` travels in symbol beat ``s = x / 32`` of its row. It is held by partition ``2(s mod 4) + (x / 16 mod 2)``
as chunk ``s / 4`` of that partition's 64 octets. Each 256-bit symbol beat therefore goes to exactly one pair, with
its low 128 bits in the west partition and its high 128 bits in the east one. Pair ``j`` holds partitions ``2j``
(west) and ``2j+1`` (east), and pair 0 is the southmost.

.. list-table:: Memories of one partition
   :header-rows: 1
   :widths: 18 30 8 44

   * - memory
     - macro
     - count
     - contents
   * - coefficients
     - ``fakeregfile_128x64``, 1R1W, both ports on ``clk``
     - 2
     - columns 0 to 7 and 8 to 15 of all 128 rows, address = row
   * - symbols
     - ``fakeram7_64x256``, single port
     - 4
     - bank = row parity, address = row / 2, half A holds chunks 0 and 1, half B chunks 2 and 3

Four symbol macros make two banks of two halves. A row's 64 octets lie in the bank of its parity, split over that
bank's half A and half B macros. The shipped models of both macros are stubs or have the wrong ports, so the project
keeps its own behavioural models for simulation, and the RTL reaches each macro only through its wrapper
(``hdpc_sym_ram``, ``hdpc_coef_ram``).

Operation
=========

You write DIMS and then START. The engine loads the block from ``s_axis``, solves it, and sends the result on
``m_axis`` without further commands. STATUS reports the phase and, when the block has ended, its outcome.

Load
----

The engine accepts exactly R rows, in order 0 to R-1, at up to one beat per cycle. Each row is 20 beats of 256 bits.
Four coefficient beats come first (beat ``b`` carries columns 32b to 32b+31, which belong to pair ``b``), then
sixteen symbol beats. The engine counts the beats itself. ``s_axis_tlast`` is only checked against the count.

The load chain carries each beat north to its pair, where each partition takes its 128 bits by strobe. A partition
writes a coefficient chunk into both coefficient macros at once. Because the symbol macros have no write mask, a
partition keeps symbol chunks 0 and 2 in a 128-bit staging register and writes a whole 256-bit half when chunk 1 or 3
arrives.

Solve
-----

Step ``k`` (0 to C-1) eliminates column ``k`` around the pivot row ``p_k``. The step opens with a SCALE on ``p_k``
whose multiplier is ``inv(a[p_k][k])``, so the pivot becomes 1 in column ``k``. ELIM operations then follow on every
other row ``x`` in the wrapped order ``p_k+1, ..., R-1, 0, ..., p_k-1``, with multiplier ``a[x][k]``. Each ELIM
computes ``row[x] = row[x] + a[x][k] * row[p_k]`` over the coefficients and the symbol. An ELIM whose multiplier is 0
is issued all the same, so every step issues all R rows.

An ELIM may follow its SCALE in the next cycle, before the pivot-row register holds the normalised pivot. The
pivot-row register captures the normalised pivot from the write-back register when the operation in P7 is a
valid SCALE. In that same cycle the array takes its pivot operand from the write-back register through the 640-bit
read-modify-write bypass, and in every other cycle from the pivot-row register. Note that the condition is a valid
SCALE in P7 and not the cycle after a SCALE issue, because a parity NOP may follow the SCALE.

Pivot choice
------------

Each partition has a look-ahead detector on its write-back register. In step ``k`` the partition that owns column
``k+1`` (``slice_id`` = (k+1) / 16) reports every row it writes back whose new coefficient in column ``k+1`` is
nonzero, with ``cand_valid`` and ``cand_row``. During the load, partition 0 reports every row whose column-0
coefficient is nonzero, as the row's coefficient chunk is written.

The sequencer captures each report at the spine and matches it to its operation by the fixed loop latency. It drops
rows that are already pivots, using its 128-bit used mask, and takes the first that remains. Because the detector
reports rows in issue order, the first remaining report is the first unused row in the order of step ``k``. Step
``k+1`` starts as soon as step ``k`` has issued all its rows and its candidate is known. The last step, C-1, looks for
no candidate. After the load the sequencer waits a fixed drain of 17 cycles for the last column-0 reports before it
decides on ``p_0``.

Rank deficiency
---------------

The engine stops with RANK_DEFICIENT in two cases, and RANK_COLUMN always gives the column that has no pivot.

* If no row has a nonzero entry in column 0 when the load ends, there is no candidate for ``p_0``. The engine stops
  at once with RANK_COLUMN 0. This holds for every C, C = 1 included.
* If step ``k``, for ``k`` below C-1, ends with no candidate, the engine stops with RANK_COLUMN ``k+1``.

A rank-deficient block sends nothing on ``m_axis``. DONE is set as the engine stops.

Algorithm
---------

The reference model implements exactly the following, and the RTL must give the same pivots, the same rank result
and the same output symbols. Arithmetic is in GF(256) with polynomial 0x11D, and multiplication is by shift and add
with reduction. ``a[r][c]`` is coefficient ``c`` of row ``r``, and ``row[r]`` is the whole 640-octet row.

.. code-block:: text

   p_0 = lowest r with a[r][0] != 0
   if there is none: stop, RANK_DEFICIENT, RANK_COLUMN = 0

   for k = 0 .. C-1:
       used[p_k] = 1
       order = p_k, p_k+1, ..., R-1, 0, ..., p_k-1
       row[p_k] = inv(a[p_k][k]) * row[p_k]
       for x in order without its first entry:
           m = a[x][k]                          read before the update
           row[x] = row[x] + m * row[p_k]       issued also when m = 0
       if k < C-1:
           p_{k+1} = first x in order with used[x] == 0 and a[x][k+1] != 0
           if there is none: stop, RANK_DEFICIENT, RANK_COLUMN = k+1

   output the symbols of rows p_0, p_1, ..., p_{C-1}, in that order

Unload
------

Unload starts when the last operation of step C-1 has been written back. For ``c`` = 0 to C-1 the engine sends the
symbol of row ``p_c`` as 16 beats, so the output is the solution in column order. The sequencer keeps the pivot
table (128 entries of 7 bits) for this. The unload chain requests one chunk from every partition at once every four
cycles, each pair loads its chunk into its stage of the south-bound chain, and the chain shifts the beats out in
order.

When ``m_axis_tready`` is low, a registered stop holds the chain, the request generator and the partitions' unload
registers (``ul_hold``) together. The skid storage at the south end therefore covers only the latency of that stop,
for which four entries are enough.

Solve time and throughput
=========================

Solve time depends on the data. On a dense random full-rank block the candidate of each step is found early in the
step, and a step costs about R+1 cycles (its R operations and at most one parity NOP). This is about 16,500 cycles for
128 by 128, and the throughput figure is measured on such a block. The slowest full-rank block is one in which every
candidate is the last row of its step. Each step then waits for that row's write-back and report and costs about R+13
cycles, about 18,100 for 128 by 128 (18,076 in the bench's cases run).

Loading takes one cycle a beat (2,560 cycles for 128 rows) and unloading one cycle a beat (2,048 cycles for 128
columns) while the streams run without stalls.

The workload run of the testbench measures these figures on a 128 by 128 dense random full-rank block with continuous
streams and prints them as ``FIGURE`` lines.

.. list-table:: Workload figures
   :header-rows: 1
   :widths: 20 50 30

   * - figure
     - measured
     - target
   * - ``load_cycles``
     - first to last accepted ``s_axis`` beat, inclusive
     - at most 2,600
   * - ``solve_cycles``
     - last accepted load beat to first ``m_axis`` beat
     - at most 17,000 per ``op_cycles``
   * - ``unload_cycles``
     - first to last ``m_axis`` beat, inclusive
     - at most 2,100
   * - ``op_cycles``
     - 80 / ``MUL_OCTETS``, taken from ``hdpc_pkg``
     - 1 at 80 octets, 2 at 40

Pipeline and the multiplier loop
================================

Cycle numbers count from P0, the cycle in which a partition's command register holds the operation. An edge is
named by the cycle that it ends. The table is for 80 octets per cycle.

.. list-table:: Row operation pipeline
   :header-rows: 1
   :widths: 8 62 30

   * - cycle
     - partition
     - spine
   * - P0
     - coefficient read address to both coefficient macros
     -
   * - P1
     - the owner of column ``k`` selects its octet into the coefficient output register at the pin (``coef_valid``),
       and all 128 coefficient bits enter a five-stage delay line
     -
   * - P2
     -
     - capture register, one per partition
   * - P3
     -
     - column select, inverse for SCALE, broadcast register (one copy per pair)
   * - P4
     - symbol read address to the bank of the row's parity, multiplier input register at the pin
     -
   * - P5
     - symbol data register (512 bits, bank selected), multiplier copied to local registers beside the lanes
     -
   * - P6
     - bypass, multiply-add over ``MUL_OCTETS`` octets, write-back register
     -
   * - P7
     - write of the coefficient and symbol banks, detector on the write-back register into the candidate output
       register
     - the candidate register is captured at P8

The multiplier reaches every partition at the end of P4, four cycles after the coefficient read address is registered
at P0. The requirement allows at most seven. The spine has exactly one cycle between its capture and broadcast
registers. The latency is fixed and does not depend on the distance to a pair, and the RTL asserts it.

Each leg of the loop runs from a register at a partition pin to a register in the spine, or back. The outward leg
ends at the capture register, and the return leg starts at the broadcast register. The plan gave each leg 650 ps
outside the partition and about 350 ps inside it, as the floorplan section derives. The rebudget from flat timing
then set each leg's budget from its measured outside leg (section Partition budgets).

Hazards
=======

Two hazards are closed by construction, and the RTL asserts each rule.

The symbol banks are read at P4 and written at P7, three cycles apart. The sequencer issues a row only in a cycle
whose parity equals the row's parity, and fills a gap with a NOP. The read in any cycle then goes to the bank of that
cycle's parity, and the write to the other bank, so a single-port symbol macro never sees a read and a write in one
cycle.

A row is never issued again within eight cycles of its previous issue. Within a step each row is issued once. Across
a step boundary, the next pivot is issued only after its write-back in the previous step has been reported, which is
about ten cycles after its issue. A row that followed the new pivot in the old step's order keeps its distance from
the pivot, and a row that came before it moves R places further away. Every row's distance between its two issues is
therefore at least the pivot's, within one parity NOP. A coefficient read at P0 always comes after the write at P7 of
the same row's previous operation, so no read meets a pending write.

Sizing parameter and the 40-octet variant
=========================================

``MUL_OCTETS`` in package ``hdpc_pkg`` sets the octets multiplied per cycle in each partition. It is never overridden
per instance. It is 80, which gives one row operation per cycle. The value 40 is accepted, and the first synthesis
count decides between them. Every figure in this document is for 80 unless it says otherwise.

At 40 a row operation takes two cycles and runs as two half operations. Half A covers coefficient columns 0 to 7 (the
first coefficient macro) and symbol half A, and half B covers columns 8 to 15 and symbol half B. The sequencer issues
one operation per slot of two cycles, and every operation starts in an even cycle, with half A in that cycle and
half B in the next. The multiplier is sent once per operation and is held for both halves. The parity rule applies
per slot.

The symbol read and write of each half keep the pipeline's distance of three cycles. Half A of every operation is
therefore read in even cycles and written in odd ones, and half B the other way round, so each single-port macro is
read in cycles of one parity and written in cycles of the other. An even read-to-write distance would not work. The
earliest even write is at four cycles, and operation 0 on row 0 would then write half A of the even bank in cycle 8,
the same cycle in which operation 2 on row 2 reads it.

The pivot-row register captures each half when that half of a valid SCALE is in P7, and the bypass applies only
when P7 holds the same half as P6. At 40 that never happens, so the array always takes the pivot from the pivot-row
register. The rule that no row is reissued within eight cycles is unchanged.

A block then takes about 34,000 cycles, and the workload prints ``op_cycles`` as 2.

Spine units
===========

.. list-table:: Spine units
   :header-rows: 1
   :widths: 20 14 66

   * - unit
     - place
     - job
   * - pivot sequencer (``hdpc_sequencer``)
     - centre
     - steps, issue order, parity NOPs, candidate choice, used mask, pivot table, rank deficiency, unload requests
   * - column select (``hdpc_colsel``)
     - centre
     - capture of the eight coefficient outputs, select by column, GF(256) inverse for SCALE, broadcast of command and
       multiplier with one register copy per pair
   * - load chain (``hdpc_load_chain``)
     - south end to each pair
     - 256-bit north-bound chain with one register stage per pair, decoding the beat number into each pair's
       ``ld_valid``, ``ld_sel`` and ``ld_row``
   * - unload chain (``hdpc_unload_chain``)
     - each pair to south end
     - 256-bit south-bound chain loaded by all pairs together, registered stop, skid storage
   * - register port (``hdpc_regport``, ``hdpc_core_if``)
     - north end
     - register file in ``clk_reg``, START and snapshot requests to the core, status back

Register port crossing
======================

The register file lives in ``clk_reg``, and everything it asks of the core crosses by one four-phase handshake.
The register side raises a request with a payload of kind (START or snapshot), ROWS and COLS. The core raises an
acknowledge that carries a 32-bit status payload, held stable while the acknowledge is high. The request and the
acknowledge each pass a two-flop synchroniser (``hdpc_sync``), and the payloads are sampled only when qualified by
them.

The request payload registers are not cleared by ``rst_reg_n``. They change only while the handshake is idle, that
is while the register side's own request is low and the synchronised core acknowledge is low. A ``rst_reg_n`` that
arrives during a START handshake can clear the request, but never the dimensions beside it, so the core can never
copy cleared or mixed dimensions. It copies R and C into registers that only ``rst_n`` clears, in the cycle
in which it takes START.

The core takes a request when it sees the synchronised request high and its acknowledge low. For START it begins
a block if it is idle and ignores the request if a block is in progress. In both cases it then raises the
acknowledge with a status snapshot taken after the START has been applied. The register port completes the CTRL
write only when that acknowledge returns.

Every STATUS or CYCLES read fetches a new snapshot through the same handshake, so a read never returns a status taken
before a START that was acknowledged earlier. The core holds its acknowledge low while it is in reset, so such a read
stalls until the core leaves reset, and so does a START, except for an access that the core answered just before its
reset (Murun-HDPC interface, section Resets).

The core's side of the crossing is reset by either reset. ``rst_reg_n`` reaches it through a synchroniser of its own
in ``clk`` and the spine's reset register, so that it follows the pin as ``rst_n`` does. The core therefore never
takes a request that the register side held from before its own reset, whichever reset is released first.

Clocks, resets and modes
========================

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 14 26 14 46

   * - name
     - kind
     - frequency
     - use
   * - ``clk``
     - core clock
     - 1.0 GHz
     - streams, spine and all partitions
   * - ``clk_reg``
     - register port clock
     - 250 MHz
     - register file, asynchronous to ``clk``
   * - ``rst_n``
     - core reset, active low
     -
     - core logic, streams and partitions
   * - ``rst_reg_n``
     - register port reset, active low
     -
     - register file and both sides of the register crossing

There are two modes. In ``func`` the clocks run as listed. In ``shift`` both clock ports carry the 100 MHz scan
clock and ``scan_en`` is 1. The design is full scan. Every flip-flop is on a chain, and no chain mixes the two clock
domains. SRAMs, clock gates and synchronisers are reached only through wrapper modules. Each clock gate wraps the
kit's integrated gate (``hdpc_clock_gate``) and takes ``scan_en`` as its test enable, so gated registers shift.

No scan flop of the kit has an asynchronous reset, so every reset is synchronous. Each reset pin is asynchronous,
and both its assertion and its release pass two flops of its clock (``hdpc_reset_sync``). The core reset then passes
one register in the spine and one more per pair on its way to the partitions. Control state is reset. Datapath
registers are not, but their valid bits are. Each side of a crossing is reset by its own domain's reset, and the
core's side of the register crossing by ``rst_reg_n`` as well (Register port crossing).

``rst_n`` must be held low for at least 8 ``clk`` cycles and ``rst_reg_n`` for at least 4 ``clk_reg`` cycles and 10
``clk`` cycles. These lengths cover the synchronisers, the pair distribution and the register crossing's handshake
with margin, and a shorter pulse may be missed. The edges at which each reset takes effect at the ports, and what
each reset does there alone and together, are given in the Murun-HDPC interface, section Resets.

Scan chains
===========

Each partition has eight chains. At the top, chain ``i`` (0 to 7) threads chain ``i`` of partitions 0 to 7 in turn.
The spine's core flops are split about evenly between chains 8 and 10, and chain 9 is the ``clk_reg`` chain,
which gives ``scan_in[10:0]`` and ``scan_out[10:0]`` at the top. No spine chain may be longer than the shortest
partition chain (3,016 flops), so that the partition chains set the shift length. Chains are stitched by scan
insertion in the flow, not in the RTL, and the scan shift simulation shifts a pattern through every chain of all
eight instances on the netlist.

Size
====

.. list-table:: Cell estimates
   :header-rows: 1
   :widths: 14 62 24

   * - level
     - unit
     - cells
   * - partition
     - 80 GF(256) multipliers with add and select
     - 12,700
   * - partition
     - pivot register and bypass, symbol, coefficient delay and write-back registers with bank select
     - 4,200
   * - partition
     - load staging, unload select, detector, control
     - 1,500
   * - partition
     - buffers and repair
     - 4,000 to 5,500
   * - spine
     - load chain, unload chain, stop and skid storage
     - 4,500
   * - spine
     - sequencer with pivot table and used mask
     - 2,300
   * - spine
     - column select, register port, resets, long-wire repeaters
     - 3,000
   * - spine
     - hold and repair buffers
     - 2,200

This comes to about 24,000 cells a partition and 12,000 in the spine, or 204,000 as placed, with 48 SRAM macros. The
multiply array moves the size most, and at 40 octets it is about half as large.

Floorplan
=========

Partition
---------

The partition's height is set by its four symbol macros, which stand in one column along the outer edge. Each
``fakeram7_64x256`` is 33.25 by 46.8 um, so the column is 4 x 46.8 = 187.2 um high. All macro pins are on the
macro's M4 left edge and face the logic. The A halves of both banks are adjacent, and so are the B halves. With
about 3.4 um at each end for the end-cap rows and pin clearance the height is about 194 um, and the required 1:2
ratio gives a width of about 97 um. The long edge faces the spine and holds every pin.

The width must be a multiple of 1.728 um and the height a multiple of 8.64 um, so that a mirrored copy keeps its pins
and rows on the top's tracks. Near 97 by 194 um the grid offers 95.04 by 190.08 um (55 and 22 steps, exactly 1:2,
1.44 um above and below the macro column) and 98.496 by 198.72 um (57 and 23 steps).

.. list-table:: Partition area at 97 by 194 um (18,818 um\ :sup:`2`)
   :header-rows: 1
   :widths: 40 14 20 26

   * - item
     - count
     - each (um\ :sup:`2`)
     - total (um\ :sup:`2`)
   * - ``fakeram7_64x256`` (33.25 by 46.8 um)
     - 4
     - 1,556.1
     - 6,224.4
   * - ``fakeregfile_128x64`` (8.36 by 33.6 um)
     - 2
     - 280.9
     - 561.8
   * - standard cells, at an estimated mean of 0.06 um\ :sup:`2`
     - 24,000
     - 0.06
     - 1,440
   * - taps and end caps, estimated
     - 2,400
     - 0.029
     - 70
   * - total
     -
     -
     - 8,296

The macros alone fill 36% of the outline. With the 0.06 um\ :sup:`2` estimate the total fills 44%, and 46% at 95.04
by 190.08 um. A fill of 54% at 97 by 194 um needs 10,160 um\ :sup:`2`, which leaves 3,300 um\ :sup:`2` for the
cells, a mean of about 0.14 um\ :sup:`2`. That mean is closer to this design's mix of flip-flops (``DFFHQNx1`` is
0.29 um\ :sup:`2`) and XOR gates (``XOR2xp5`` is 0.13 um\ :sup:`2`) than the estimate is. The outline cannot shrink
below the macro column, so the partition is bound by its macros. The synthesized area replaces the estimate, and the
final outline is set at RTL freeze so that cells, taps and macros fill 54%. If the synthesized cells are too small
to reach 54% at the smallest outline on the grid, that outline is used and the fill is recorded against the target.

The two coefficient macros stand in the logic region at mid-height, next to the loop pins. The loop pins sit at the
middle of the spine-facing edge, with ``clk``. The load and unload pins fill the rest of that edge on M4 and M6.
Partitions route signals on M1 to M6. The partition grid is M1 and M2 rails with M5 and M6 straps, and its supply
pins are the M6 straps.

Top
---

The top stacks four pairs along a vertical spine. East copies are placed in R0 and west copies in MY, the mirrored
abstract. Plain channels between pairs are 10 um. A strip at the south end holds the stream ports, their registers and
the skid storage, and the register port sits at the north end. The sequencer and column select sit at the spine's
centre, between pairs 1 and 2.

The width is 97 + 30 + 97 = 224 um for the two partitions and the spine, and about 230 um with a 3 um margin on
each side. The height is about 20 um for the south strip, 4 x 194 = 776 um for the pairs, 3 x 10 = 30 um for the
channels and about 14 um for the north register port, which comes to about 840 um.

The loop pins are at mid-height of each partition. Pair 0's pins lie at about 117 um from the south edge and pair
1's at about 321 um, while the centre between pairs 1 and 2 is at about 423 um. The end pairs' loop pins are
therefore about 300 um from the select and the centre pairs' about 100 um.

Spine width
-----------

The partitions' load and unload ports count 2,048 wires (eight partitions with 128 in and 128 out each). They enter
the spine horizontally on M4 and M6 and end at the chain stage beside their pair, so they never run side by side
along the spine. A pair's 512 such wires take under a tenth of the horizontal tracks along its 194 um edge.

Along the spine, the widest cross-section lies just south or north of the centre. It carries one load beat (256 bits
and a 13-bit tag), one unload beat (256 bits with valid and last), the loop wires of two pairs (2 x 53, with 34 out
and 19 in per pair), the unload requests, resets and scan threads, about 700 wires in all. M5 and M7 give 20.8 and
15.6 vertical tracks per um (pitches 48 and 64 nm). With about a quarter of M7 taken by the power straps and the clock
trunk and a 70% routing fill, about 23 tracks per um are left, so the spine needs about 700 / 23 = 30 um. M3 is kept
for the spine cells' local routing. The spine's cells (about 12,000) need under 2,000 um\ :sup:`2` of its
24,000 um\ :sup:`2`, so the spine is bound by its wires.

Loop legs
---------

The platform's RC table gives M5 19.3 ohm/um and 0.17 fF/um, so a 300 um net is 5.8 kOhm and 51 fF. Repeated every
100 um with ``BUFx4f`` at SS (about 50 ps into 18 fF) and about 13 ps of wire per segment, the net takes about 190 ps.
The outward leg (partition coefficient register to spine capture register) then uses about 210 ps of its 650 ps with
setup, and the return leg (spine broadcast register, about 100 ps clock to output at SS, to the partition's multiplier
register) about 300 ps. The centre pairs' 100 um legs take about 65 ps of wire. Inside the partition each leg has
about 350 ps, less the 30 ps setup uncertainty, for a pin register's clock to output and pin buffer, or for an input
register's setup. The multiply array is not on a loop leg, because it sits between the registers of P5 and P6.

Power grid and IR drop
----------------------

The static drop is limited to 2.5% per rail and is shared out between the levels because their drops add. The
partition may drop 0.5% and the top 2.0%. SRAM power is estimated at 2.5 mW per ``fakeram7_64x256`` and 1.5 mW per
``fakeregfile_128x64``, which is 13 mW a partition and 104 mW for all 48 macros. These SRAM figures are estimates,
and every drop figure that rests on them is marked as one.

The top crosses the partitions' M6 straps with M7 straps, then M8 and M9, which carry power only. Supply enters at
the chip's bumps, taken as a 50 um grid per rail with VDD and VSS interleaved. That gives each rail one bump per
5,000 um\ :sup:`2`, about 39 over the top's 0.19 mm\ :sup:`2`. At a planning density of about 1.4 W/mm\ :sup:`2` the
engine draws about 270 mW, about 390 mA at 0.7 V, or about 10 mA per bump. Each bump is a pad about 16 um wide, and
the top's power sources are points on the M9 straps under each pad, never on every strap. The M8 and M9 strap widths
and pitches are set from the 2.0% share.

Clock tree
----------

The core clock enters at the south end and runs up the spine as a trunk with a tap at each pair. Every spine register
with a path to or from a partition pin is clocked at the partitions' insertion delay to their registers, as their
timing view gives it. This covers the loop registers, the load chain and unload chain stages, the unload requests,
and the reset and scan distribution. These paths then see no skew between the levels and need no hold buffers in the
spine. ``clk_reg`` has a small separate tree at the north end.

Timing budgets
==============

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, with extracted parasitics and 5% OCV. SLVT cells are at
most 32% of all cells, and LVT is unrestricted.

.. list-table:: Clocks and top-level budgets
   :header-rows: 1
   :widths: 30 12 58

   * - clock or path
     - mode
     - budget
   * - ``clk``
     - func
     - 1.0 ns, setup uncertainty 30 ps, hold uncertainty 8 ps
   * - ``clk_reg``
     - func
     - 4.0 ns, the same uncertainties
   * - ``s_axis_*``, ``m_axis_*``
     - func
     - 450 ps input and output delay against ``clk``
   * - ``reg_*``
     - func
     - 2.0 ns input and output delay against ``clk_reg``
   * - crossings between ``clk`` and ``clk_reg``
     - func
     - at most one core period (1.0 ns), datapath only
   * - both clock ports
     - shift
     - 10 ns

The crossing bound keeps each payload ahead of the synchronised request or acknowledge that qualifies it.

Partition budgets
-----------------

One partition constraint set, with no per-instance overrides, must hold in all eight placed contexts. The partition's
port budgets live in the partition budget table below, and the project's own constraint check holds the partition SDC
to it. Each budget is the input or output delay at the partition pin against ``clk`` in ``func``.

.. _partition-budget-table:

.. list-table:: Partition budget table
   :header-rows: 1
   :widths: 46 14 20 20

   * - port group
     - direction
     - maximum (ps)
     - minimum (ps)
   * - ``coef_data``, ``coef_valid``
     - output
     - 410
     - 0
   * - ``cand_row``, ``cand_valid``
     - output
     - 470
     - 0
   * - ``cmd_valid``, ``cmd_op``, ``cmd_row``
     - input
     - 550
     - 50
   * - ``mul_data``, ``mul_valid``
     - input
     - 560
     - 50
   * - ``ld_valid``, ``ld_row``, ``ld_sel``, ``ld_data``
     - input
     - 540
     - 0
   * - ``ul_req``, ``ul_row``, ``ul_chunk``, ``ul_hold``
     - input
     - 420
     - 0
   * - ``ul_data``, ``ul_valid``
     - output
     - 480
     - 0
   * - ``rst_n``
     - input
     - 350
     - 0

The table is the one rebudget of the partition, made from flat timing of the first closure with extracted parasitics
at both levels. Each maximum is the longest outside leg over the eight instances at SS, plus 50 ps for the top's own
closure on the new partition, rounded up to 10 ps. Each minimum is the shortest outside leg at FF, less 20 ps, rounded
down to 10 ps, where that is positive, and 0 otherwise. The partition's timing views carry the hold that its pins
need, and the top repairs against them, so a leg below the minimum costs the top hold cells rather than failing. The legs are counted from the mean clock arrival at the
instance's registers, and the whole boundary net is counted outside. The north pair (``u_slice_6`` and
``u_slice_7``), farthest from the spine's centre and from the stream strip, sets every maximum but the candidate
outputs', which ``u_slice_0`` sets. The
run record of the rebudget gives every leg and the flat slack behind each figure.

The scan ports keep 400 ps in ``func``, where no functional path crosses them. In ``shift`` the same rule gives
2,160 ps at ``scan_in`` and 2,810 ps at ``scan_out`` with a minimum of 30 ps there, against the 10 ns period. The
legs of the chains' first and last partitions include the top's own 2 ns to the tester and its wire to the south
edge. ``slice_id`` is a constant tied at the top.

Functional-mode exceptions
--------------------------

In ``func`` the top holds ``scan_en`` at 0, so every scan flop in the partitions takes its D input and no data that
enters a partition's ``scan_in`` reaches a register. The partition's timing view carries the ``scan_in`` checks
whatever ``scan_en`` is, because the view is written with the enable free for the shift mode. The top's functional
constraints therefore cut every path through a partition's ``scan_in``. The path exists only in ``shift``, where the
shift constraint set times it against the 10 ns period.
