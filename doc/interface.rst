=====================
Murun-HDPC interface
=====================

``hdpc_top`` has two clock domains. The load and unload streams run on ``clk`` at 1.0 GHz, and the register port runs
on ``clk_reg`` at 250 MHz, asynchronous to ``clk``. You set the block's dimensions and start it through the register
port, send the block on ``s_axis``, and receive the solved symbols on ``m_axis``. What the engine does with the block
is given in the Murun-HDPC specification, section Operation. Both clocks may run below their rated frequencies, in
any ratio. ``clk_reg`` may stop while no register request is pending.

Ports
=====

.. list-table:: ``hdpc_top`` ports
   :header-rows: 1
   :widths: 22 8 8 10 8 44

   * - port
     - dir
     - width
     - clock
     - side
     - description
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - north
     - register port clock, 250 MHz
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - north
     - register port reset, active low
   * - ``s_axis_tdata``
     - in
     - 256
     - ``clk``
     - south
     - load beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - south
     - load beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - south
     - engine takes a load beat
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - south
     - last beat of a row, checked only
   * - ``m_axis_tdata``
     - out
     - 256
     - ``clk``
     - south
     - unload beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - south
     - unload beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - south
     - receiver takes an unload beat
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - south
     - last beat of a symbol
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - north
     - register request
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - north
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``clk_reg``
     - north
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - north
     - transfer complete, high for one cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - north
     - read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - 1 in shift mode, 0 in func
   * - ``scan_in``
     - in
     - 11
     - shift
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 11
     - shift
     - south
     - chain outputs

Load stream
===========

A beat transfers in a cycle in which ``s_axis_tvalid`` and ``s_axis_tready`` are both high. Octet ``i`` of a beat
lies in bits [8i+7:8i]. A block is exactly R rows in order 0 to R-1, and each row is 20 beats.

.. list-table:: Beats of one row
   :header-rows: 1
   :widths: 16 84

   * - beat
     - contents
   * - 0 to 3
     - coefficients, beat ``b`` carries columns 32b to 32b+31 (column 32b+i in octet ``i``)
   * - 4 to 19
     - symbol, beat ``4+s`` carries symbol octets 32s to 32s+31 (octet 32s+i in octet ``i``)

All 128 coefficient columns are sent whatever C is. ``s_axis_tlast`` is expected high on beat 19 of every row and low
on every other beat. The engine counts beats and never frames on ``s_axis_tlast``.

``s_axis_tready`` is high only in the load phase while beats of the block remain. It is low in reset, while idle, and
from the cycle after the last beat of row R-1 is taken. You may hold ``s_axis_tvalid`` low for any number of cycles
between beats. Once the load phase has started, the engine takes one beat in every cycle in which you offer one.

Unload stream
=============

A beat transfers in a cycle in which ``m_axis_tvalid`` and ``m_axis_tready`` are both high. For ``c`` = 0 to C-1 the
engine sends the symbol of pivot row ``p_c`` as 16 beats, so a full-rank block gives 16C beats. Beat ``s`` of a symbol
carries symbol octets 32s to 32s+31 in the same octet order as the load's symbol beats. ``m_axis_tlast`` is high on
beat 15 of every symbol. A rank-deficient block sends nothing.

Once a beat is offered, ``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tlast`` stay unchanged until the beat is
taken. ``m_axis_tvalid`` may be low between beats. You may hold ``m_axis_tready`` low for any number of cycles, and
no beat is lost, repeated or reordered. ``m_axis_tvalid`` is low in reset and whenever no beat is offered.

Register port
=============

Protocol
--------

To make a transfer, you raise ``reg_req`` together with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and hold all four
unchanged until you sample ``reg_ack`` high. ``reg_ack`` is high for exactly one ``clk_reg`` cycle per transfer, and
that cycle completes the transfer. For a read, ``reg_rdata`` is valid in that cycle. For a write it reads 0. In the
cycle after ``reg_ack`` you either drop ``reg_req`` or present the next request, so back-to-back transfers are
allowed. The engine serves one transfer at a time in the order presented and never raises ``reg_ack`` without a
pending request.

The latency varies. An access served in ``clk_reg`` alone (ID, DIMS, CTRL without START, a START refused for illegal
dimensions, a write to STATUS or CYCLES, an unlisted address) is acknowledged two cycles after the request is first
sampled. A START, STATUS or CYCLES access waits for the core through the crossing and back. It is acknowledged 5 or 6
cycles after the request is first sampled with ``clk`` at 1.0 GHz and ``clk_reg`` at 250 MHz, and at most 5
``clk_reg`` cycles and 10 ``clk`` cycles after it at any clocks. While the core is in reset it waits (see Resets).

Addresses are byte addresses and must match a listed offset exactly. An unlisted address reads 0, ignores writes and
is acknowledged like a local access. Writes to a read-only register are ignored and acknowledged.

Register map
------------

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 14 12 60

   * - offset
     - name
     - access
     - use
   * - 0x000
     - ID
     - RO
     - identification
   * - 0x004
     - DIMS
     - RW
     - rows and columns of the next block
   * - 0x008
     - CTRL
     - WO
     - START
   * - 0x00C
     - STATUS
     - RO
     - phase and outcome of the current or last block
   * - 0x010
     - CYCLES
     - RO
     - solve cycle count

.. list-table:: ID (0x000)
   :header-rows: 1
   :widths: 14 16 10 16 44

   * - bits
     - field
     - access
     - reset
     - description
   * - 31:0
     - ID
     - RO
     - 0x4844_5043
     - reads "HDPC" in ASCII

.. list-table:: DIMS (0x004)
   :header-rows: 1
   :widths: 14 16 10 16 44

   * - bits
     - field
     - access
     - reset
     - description
   * - 7:0
     - ROWS
     - RW
     - 0x80
     - R, legal from 1 to 128 (128 is 0x80)
   * - 15:8
     - COLS
     - RW
     - 0x80
     - C, legal from 1 to 128
   * - 31:16
     -
     - RO
     - 0
     - reads 0

DIMS holds whatever you write to bits 15:0 and reads it back, legal or not. It is reset by ``rst_reg_n`` only. The
engine checks the value when you write START, and the core copies it when it takes START, so a write to DIMS affects
only the next block that starts.

.. list-table:: CTRL (0x008)
   :header-rows: 1
   :widths: 14 16 10 16 44

   * - bits
     - field
     - access
     - reset
     - description
   * - 0
     - START
     - WO
     - 0
     - writing 1 starts a block, reads 0
   * - 31:1
     -
     - WO
     - 0
     - ignored, read 0

A CTRL write with bit 0 low has no effect and is acknowledged as a local access. A START write with legal DIMS is
acknowledged only when the core has taken it, so on its acknowledge the block has either started or been ignored
because a block was already in progress.

.. list-table:: STATUS (0x00C)
   :header-rows: 1
   :widths: 14 16 10 16 44

   * - bits
     - field
     - access
     - reset
     - description
   * - 0
     - BUSY
     - RO
     - 0
     - a block is in progress, from the START the core takes until DONE
   * - 1
     - DONE
     - RO
     - 0
     - the last block has ended, set until the core takes the next START
   * - 2
     - RANK_DEFICIENT
     - RO
     - 0
     - the last block ended without full rank
   * - 3
     - LOAD_ERROR
     - RO
     - 0
     - a load beat had the wrong ``s_axis_tlast``
   * - 4
     - DIMS_ERROR
     - RO
     - 0
     - the last START was refused because DIMS was illegal
   * - 7:5
     -
     - RO
     - 0
     - reads 0
   * - 15:8
     - RANK_COLUMN
     - RO
     - 0
     - the column without a pivot, valid with RANK_DEFICIENT
   * - 17:16
     - PHASE
     - RO
     - 0
     - 0 idle, 1 load, 2 solve, 3 unload
   * - 31:18
     -
     - RO
     - 0
     - reads 0

The core clears RANK_DEFICIENT, RANK_COLUMN and LOAD_ERROR when it takes START and sets DONE when the block ends,
either after the last unload beat is taken or when it stops rank deficient. LOAD_ERROR is set during the load one
``clk`` cycle after a beat with the wrong ``s_axis_tlast`` is taken, and these three fields describe the block once
DONE is set. RANK_COLUMN is 0 when column 0 has no nonzero entry, and ``k+1`` when step ``k`` finds no pivot for
column ``k+1``. PHASE 1 covers the drain after the last load beat, and PHASE 2 covers the wait for the last
write-back. These fields are reset by ``rst_n``.

DIMS_ERROR belongs to the ``clk_reg`` domain. It is set by a START write while DIMS is illegal and cleared by the next
START write with legal DIMS, whether the core takes that START or ignores it, and by ``rst_reg_n``.

.. list-table:: CYCLES (0x010)
   :header-rows: 1
   :widths: 14 16 10 16 44

   * - bits
     - field
     - access
     - reset
     - description
   * - 31:0
     - CYCLES
     - RO
     - 0
     - ``clk`` cycles of the solve, from the end of the load to the start of the unload or to the stop

CYCLES is cleared when the core takes START, counts during the solve of the current block and then holds until the
next START. It counts one a ``clk`` cycle from the second cycle after the last load beat until PHASE goes to 3 or the
block stops, so the drain counts, and a block that stops at column 0 reads 17. It is reset by ``rst_n``.

Every STATUS or CYCLES read fetches a new snapshot from the core. The snapshot is taken after the read's request
reaches the core, and therefore after any START acknowledged earlier. All core fields of one snapshot come from the
same ``clk`` cycle. DIMS_ERROR is added on the register side in the acknowledge cycle.

Sequences
=========

Register write to DIMS
  You raise ``reg_req`` with ``reg_we`` = 1, ``reg_addr`` = 0x004 and the value in cycle ``n``. ``reg_ack`` is high in
  cycle ``n+2``, and DIMS reads the new value from then on. In cycle ``n+3`` you drop ``reg_req`` or present the next
  request.

Register read of STATUS
  You raise ``reg_req`` with ``reg_we`` = 0 and ``reg_addr`` = 0x00C in cycle ``n``. The request crosses to the core,
  the core answers with a snapshot, and ``reg_ack`` rises with the latency given under Protocol, with the snapshot
  on ``reg_rdata`` for that one cycle.

One block
  You write DIMS and then write 1 to CTRL. The core takes START and sets BUSY and PHASE 1. If the core starts the
  block, ``s_axis_tready`` rises before the START is acknowledged, and the CTRL write is acknowledged with the latency
  given under Protocol. You send 20R beats. ``s_axis_tready`` falls after the last beat, and 18 ``clk`` cycles
  after the last beat is taken PHASE goes to 2. About R+1 ``clk`` cycles a step later, C steps in all, PHASE goes to
  3, and the first ``m_axis`` beat is offered at most 9 ``clk`` cycles later. The engine offers 16C beats, one a
  cycle while ``m_axis_tready`` stays high. After a cycle with ``m_axis_tready`` low, at most one cycle can pass
  without a beat. Two cycles after the last beat is taken, BUSY falls and DONE rises. For a 128 by 128 block the
  load takes about 2,560 cycles, the solve about 16,500 and the unload about 2,048.

Rank-deficient block
  As above until the step that finds no pivot, or until the end of the load when column 0 is all zero. BUSY then falls
  and DONE and RANK_DEFICIENT rise with RANK_COLUMN set, PHASE returns to 0, and ``m_axis_tvalid`` stays low.

Back-to-back blocks
  You wait until a STATUS read shows DONE, then write DIMS if it changes and write START again. The next load can
  begin only after the core has taken that START, so it never overlaps the previous unload.

Requests that meet
==================

.. list-table:: Outcomes where requests meet on one address or resource
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - START while a block is in progress
     - Acknowledged when the core's acknowledge returns and ignored. The block and STATUS are unchanged, except that
       a legal START clears DIMS_ERROR.
   * - DIMS written while a block is in progress
     - Stored at once and readable. The running block keeps the R and C it copied at START, and the new value applies
       to the next START.
   * - START with illegal DIMS (ROWS or COLS 0 or above 128)
     - Acknowledged as a local access and never passed to the core. DIMS_ERROR is set, and the engine's state, any
       running block included, is unchanged.
   * - C greater than R
     - Legal. The block always ends rank deficient, with RANK_COLUMN at most R.
   * - Register access while ``rst_reg_n`` is low
     - Not acknowledged after the edges given under Resets. A request still held when the internal reset ends is
       served then as a new request.
   * - START in flight when ``rst_reg_n`` is asserted
     - The core may or may not take it, and the order is free. If it does, it copies complete dimensions, because the
       payload it reads is not cleared by ``rst_reg_n``. Read STATUS after the reset to see whether a block started.
       A START reissued after the reset is ignored if the first one was taken.
   * - Register access while only ``rst_n`` is low
     - ID, DIMS, a CTRL write without START, a START with illegal DIMS and unlisted addresses complete normally.
       START, STATUS and CYCLES stall until the core leaves reset and then complete, and the START is taken because
       the core is idle after reset. An access that the core answered just before its reset can still complete in
       the reset's first cycles (see Resets).
   * - STATUS or CYCLES read while the status changes
     - The snapshot shows the core either before or after the change, and the order is free. Its fields always come
       from one ``clk`` cycle, and it is never older than a START acknowledged before the read was presented.
   * - ``s_axis_tlast`` high on a beat other than 19, or low on beat 19
     - LOAD_ERROR is set for the block. The engine carries on with the beats as counted, and the block is solved and
       unloaded from them.
   * - ``s_axis_tvalid`` low for any length during the load
     - The load waits. Nothing times out.
   * - Beats offered while no load is running
     - Not taken, because ``s_axis_tready`` is low. They wait until the next block's load starts.
   * - ``m_axis_tready`` low for any length
     - The offered beat is held unchanged. The engine stays BUSY in PHASE 3, and no beat is lost, repeated or
       reordered.
   * - A rank-deficient block
     - Nothing is sent on ``m_axis``. DONE, RANK_DEFICIENT and RANK_COLUMN describe the block.
   * - Back-to-back blocks
     - A START written before DONE is ignored as a START while busy. A START written after DONE is taken, and its
       load starts only then.

Resets
======

Both reset pins are active low and asynchronous. Each is synchronised in its own clock domain and then acts as a
synchronous reset, and ``rst_reg_n`` is synchronised in ``clk`` as well, where it resets the core's side of the
register crossing. A transfer can still complete at the fourth ``clk`` edge (``rst_n``, and ``rst_reg_n`` in the
core) or the third ``clk_reg`` edge (``rst_reg_n``) after the pin falls. After that no port accepts one until the
internal reset ends, at the third ``clk`` edge or the second ``clk_reg`` edge after the pin rises (``s_axis_tready``
low, ``m_axis_tvalid`` low, no ``reg_ack``), so the first access after a reset simply waits on its handshake. The
exception is a START, STATUS or CYCLES access, which the core answers: it can still be acknowledged up to 4 ``clk``
cycles and 3 ``clk_reg`` cycles after ``rst_n`` falls. The core served it before the reset, and a START acknowledged
then belongs to the block that the reset abandons or, with ``clk_reg`` below its rated frequency, to one that the
core takes again after the reset.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 16 68

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - Any block is abandoned and the core returns to idle (BUSY, DONE, the flags, CYCLES and PHASE 0).
       ``s_axis_tready`` and ``m_axis_tvalid`` go low, and a partly sent symbol is cut off without its
       ``m_axis_tlast``. The register side is untouched, so DIMS and DIMS_ERROR keep their values. Any other START,
       STATUS or CYCLES access pending across the reset completes after it, and the START is taken. After a reset
       that met a START in flight, read STATUS to see whether a block runs.
   * - ``rst_reg_n`` alone
     - 4 ``clk_reg`` cycles and 10 ``clk`` cycles
     - DIMS returns to 0x0000_8080 and DIMS_ERROR clears. A pending register transfer is dropped without an
       acknowledge, and you must present it again after the reset. A block in progress continues and completes
       correctly, and the streams are not affected.
   * - both
     - each its own length
     - Everything returns to idle, and a pending register transfer is dropped as with ``rst_reg_n`` alone. The two
       may rise in either order. A START presented while the core is still in reset waits for it. At power-on assert
       both resets so that they overlap, with ``rst_n`` falling at least 4 ``clk`` cycles before ``rst_reg_n``
       rises. ``rst_n`` alone leaves the register side as it is, and a request held there since power-on can reach
       the core.

A pulse shorter than the minimum length may be missed.

Scan
====

In shift mode both clock ports carry the 100 MHz scan clock and ``scan_en`` is 1. In func mode ``scan_en`` must be 0.
Shifting leaves every flop with scan data, so assert both resets after shift mode and before func operation.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 16 64 20

   * - chain
     - contents
     - flops
   * - 0 to 7
     - chain ``i`` of partition 0, then of partitions 1 to 7 in turn
     - 3,016 to 3,024
   * - 8
     - spine core chain (``clk``), south end of the spine
     - 2,501
   * - 9
     - register port chain (``clk_reg``)
     - 76
   * - 10
     - spine core chain (``clk``), middle of the spine
     - 2,502

The chains are stitched in the layout, and the flop counts are those that scan insertion reports. In RTL
simulation ``scan_out`` reads 0.

Partition ports
===============

``hdpc_slice`` is placed eight times and every pin is on its long edge that faces the spine. For integration, its
ports are listed below. Their timing budgets are in the Murun-HDPC specification, section Partition budgets.

.. list-table:: ``hdpc_slice`` ports
   :header-rows: 1
   :widths: 14 18 8 8 52

   * - group
     - port
     - dir
     - width
     - description
   * - clock, reset
     - ``clk``
     - in
     - 1
     - core clock
   * -
     - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the pair's reset register
   * - identity
     - ``slice_id``
     - in
     - 3
     - partition number 0 to 7, tied at the top (west ``2j``, east ``2j+1`` in pair ``j``)
   * - loop out
     - ``coef_data``
     - out
     - 8
     - coefficient of the current column, from the owning partition
   * -
     - ``coef_valid``
     - out
     - 1
     - ``coef_data`` is valid
   * -
     - ``cand_row``
     - out
     - 7
     - candidate row for the next pivot
   * -
     - ``cand_valid``
     - out
     - 1
     - ``cand_row`` is valid
   * - loop in
     - ``cmd_valid``
     - in
     - 1
     - command valid
   * -
     - ``cmd_op``
     - in
     - 2
     - 0 NOP, 1 ELIM, 2 SCALE, 3 CLEAR (starts a block and restarts column tracking)
   * -
     - ``cmd_row``
     - in
     - 7
     - row of the operation
   * -
     - ``mul_data``
     - in
     - 8
     - multiplier, held for both halves at 40 octets
   * -
     - ``mul_valid``
     - in
     - 1
     - ``mul_data`` is valid
   * - load
     - ``ld_valid``
     - in
     - 1
     - load chunk valid
   * -
     - ``ld_row``
     - in
     - 7
     - row of the chunk
   * -
     - ``ld_sel``
     - in
     - 3
     - 0 coefficients, 1 to 4 symbol chunk 0 to 3
   * -
     - ``ld_data``
     - in
     - 128
     - chunk, bits 127:0 of the beat for the west partition and 255:128 for the east
   * - unload
     - ``ul_req``
     - in
     - 1
     - chunk request
   * -
     - ``ul_row``
     - in
     - 7
     - row of the requested symbol
   * -
     - ``ul_chunk``
     - in
     - 2
     - chunk 0 to 3
   * -
     - ``ul_hold``
     - in
     - 1
     - stop, holds the unload pipeline
   * -
     - ``ul_data``
     - out
     - 128
     - returned chunk
   * -
     - ``ul_valid``
     - out
     - 1
     - ``ul_data`` is valid, three cycles with ``ul_hold`` low after ``ul_req``
   * - scan
     - ``scan_en``
     - in
     - 1
     - shift enable, also the clock gates' test enable
   * -
     - ``scan_in``
     - in
     - 8
     - chain inputs
   * -
     - ``scan_out``
     - out
     - 8
     - chain outputs
