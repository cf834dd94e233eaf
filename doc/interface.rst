Logbook-RFS interface
=====================

Logbook-RFS takes prediction-unit descriptors from the syntax parser, computes each unit's scaled reference
footprint, fetches the footprint's 64-byte lines through a 16 KB cache, and streams them, realigned, to the
interpolator once reconstruction progress covers them. This note defines everything that is seen at the ports
and registers. A testbench written from this note alone can check the block.

Clocks and signal conventions
-----------------------------

- ``clk`` runs at 800 MHz in functional mode. Every port except the APB group is timed on its rising edge.
- ``pclk`` runs at 100 MHz and is asynchronous to ``clk``. The APB group is timed on it.
- A valid/ready transfer completes on a rising edge where both are high. A valid, once high, holds its data
  until the transfer completes. The block never makes a ready depend on a valid in the same cycle.
- Both clocks must run while either reset is asserted. ``pclk`` may stop while no APB access is in progress
  and neither reset is asserted.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - functional clock
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain and of the AXI port, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock
   * - ``presetn``
     - in
     - 1
     - async
     - reset of the APB bridge's ``pclk`` half, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - ``clk``, ``pclk``
     - scan shift enable and test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - ``clk``, ``pclk``
     - scan chains 0 to 14 on ``clk``, chain 15 on ``pclk``; ``scan_out`` is 0 unless ``test_mode`` is 1
   * - ``pu_valid``, ``pu_ready``, ``pu_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - descriptor link
   * - ``prog_valid``, ``prog_slot``, ``prog_rows``
     - in
     - 1, 4, 9
     - ``clk``
     - reconstruction progress strobe
   * - ``ip_valid``, ``ip_ready``, ``ip_data``, ``ip_info``
     - out, in, out, out
     - 1, 1, 512, 40
     - ``clk``
     - interpolator link
   * - ``axi_ar*``, ``axi_r*``
     -
     -
     - ``clk``
     - AXI4 read channels, 40-bit address, 256-bit data, 5-bit ID
   * - ``apb_*``
     -
     -
     - ``pclk``
     - APB slave, ``apb_paddr[11:2]``, 32-bit data, with ``apb_pready`` and ``apb_pslverr``

``axi_arlen`` is always 1, ``axi_arsize`` is always 5 and ``axi_arburst`` is always INCR (1), because every
read is one 64-byte line in two 32-byte beats. The block has no write channels.

Picture storage
---------------

A tile, and a cache line, is 8 samples wide and 4 rows tall, each sample in a 16-bit container, 64 bytes.
Planes are Y, Cb and Cr (plane codes 0, 1 and 2) in 4:2:0. Each plane of a reference slot is stored in tile
order from its base address:

- tile (row ``R``, column ``C``) of plane ``P`` starts at byte ``(BASE_P << 12) + (R * PITCH_P + C) * 64``,
  where ``PITCH_P`` is the luma pitch for Y and the chroma pitch for Cb and Cr;
- sample (row ``r``, column ``s``) of a tile is the little-endian 16-bit word at byte ``(r * 8 + s) * 2`` of
  the tile, so the first AXI beat carries tile rows 0 and 1 and the second beat rows 2 and 3.

The address is taken modulo 2\ :sup:`40`.

Descriptor
----------

One descriptor on ``pu_data`` describes one prediction unit. Reserved bits are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 12:0
     - ``x``
     - luma column of the unit's top-left sample in the current picture
   * - 25:13
     - ``y``
     - luma row of the top-left sample
   * - 32:26
     - ``width_m1``
     - unit width minus 1, in luma samples (1 to 128)
   * - 39:33
     - ``height_m1``
     - unit height minus 1
   * - 57:40
     - ``mv_x``
     - horizontal motion vector, two's complement, 1/16 luma sample
   * - 75:58
     - ``mv_y``
     - vertical motion vector
   * - 79:76
     - ``slot``
     - reference slot
   * - 80
     - ``gen``
     - picture generation that the unit expects in the slot
   * - 96:81
     - ``scale_x``
     - reference width over current width, unsigned, 2.14 fixed point (2048 for 1:8 up to 32768 for 2:1)
   * - 112:97
     - ``scale_y``
     - reference height over current height
   * - 114:113
     - ``planes``
     - bit 0 fetches luma, bit 1 fetches both chroma planes
   * - 122:115
     - ``tag``
     - returned with every beat of the unit
   * - 127:123
     -
     - reserved

Footprint
---------

The footprint is the block of reference samples that the interpolator's filters need for the unit. All
shifts are arithmetic (floor), and products are exact.

- Corner positions, in 1/16 luma sample of the current picture: ``left = 16 * x + mv_x``,
  ``right = 16 * (x + width_m1) + mv_x``, ``top = 16 * y + mv_y``, ``bottom = 16 * (y + height_m1) + mv_y``.
- Scaled to the reference: ``L = (left * scale_x) >> 14`` and ``R = (right * scale_x) >> 14``, and ``T`` and
  ``B`` from ``top`` and ``bottom`` with ``scale_y``.
- Luma samples (8-tap filter): columns ``(L >> 4) - 3`` to ``(R >> 4) + 4``, rows ``(T >> 4) - 3`` to
  ``(B >> 4) + 4``.
- Chroma samples (4-tap filter, half resolution): columns ``(L >> 5) - 1`` to ``(R >> 5) + 2``, rows
  ``(T >> 5) - 1`` to ``(B >> 5) + 2``.
- Each range is clamped to the reference plane: luma columns to 0 to ``WIDTH_M1`` and rows to 0 to
  ``HEIGHT_M1`` of the slot; chroma columns to 0 to ``WIDTH_M1 >> 1`` and rows to 0 to ``HEIGHT_M1 >> 1``.
- The tile range is the clamped first and last sample divided by 8 for columns and by 4 for rows. The
  horizontal phase is the clamped first column modulo 8.

The chroma range uses the luma corner of the unit's last sample, so it can hold one more chroma column or row
than the filter needs.

Pieces
------

Each footprint is cut into pieces of at most four by four tiles. Planes are taken in the order Y, Cb, Cr,
only those that ``planes`` asks for.

- Column groups start at the first tile column and advance by 4 tiles where the phase is 0, else by 3, so a
  group's last beat can be completed by the next group. A group holds up to 4 columns and the last group ends
  at the last tile column.
- Within a column group, pieces take 4 tile rows at a time from the first tile row; the last piece takes
  what is left. The unit's first piece (first plane, first column group) is one tile row only, and the next
  piece of that group starts one row lower.
- Pieces are made in plane order, then column group, then row group.

A piece is held until its reference rows are final. Its bottom row is the last sample row of its lowest tile,
in luma rows (a chroma row ``c`` counts as luma row ``2c + 1``). Adding ``FILTER_MARGIN`` and clamping to
``HEIGHT_M1`` gives the last luma row that the piece depends on, and the piece needs
``(row >> CTU_LOG2) + 1`` completed CTU rows, where ``CTU_LOG2`` is 5, 6 or 7. A piece is ready when its slot's
generation equals the descriptor's ``gen``, the slot's completed count is at least that number, and all its
lines are in the cache.

Beats
-----

Every line of a piece leaves as one beat on the interpolator link, in row-major order within the piece. Beats
of one piece are never interleaved with beats of another. ``ip_data`` holds the four sample rows of one tile
row, 8 samples each, starting at the tile's first column plus the phase:

- sample ``s`` of row ``r`` is ``ip_data[(r * 8 + s) * 16 +: 16]``;
- for ``s + phase < 8`` it is sample ``s + phase`` of the beat's own tile, and otherwise sample
  ``s + phase - 8`` of the next tile to the right in the same tile row of the piece;
- where that next tile is not in the piece, the samples are 0 and the beat is marked partial.

With phase 0 no beat is partial. With a nonzero phase the last column of every piece row is partial, and the
next column group repeats that tile as its first column in full. The interpolator discards a partial beat
unless it is the footprint's last tile column.

.. list-table:: ``ip_info``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``tag``
     - the descriptor's tag
   * - 9:8
     - ``plane``
     - 0 Y, 1 Cb, 2 Cr
   * - 21:10
     - ``row``
     - tile row of the beat's tile
   * - 32:22
     - ``col``
     - tile column of the beat's tile
   * - 35:33
     - ``phase``
     - horizontal phase of the footprint
   * - 36
     - ``partial``
     - the right part of the beat is missing and zero
   * - 37
     - ``error``
     - a line whose samples the beat carries came from an AXI error response, or the piece was released by a
       slot restart
   * - 38
     - ``piece_last``
     - last beat of its piece
   * - 39
     - ``piece_first``
     - first beat of its piece

Order of pieces
---------------

Ready pieces issue oldest first, in the order in which they were made. A piece that waits for a fill or for
progress is overtaken by younger ready pieces, so the pieces of one unit, and of different units, can leave in
any order that this rule allows. Where every piece is ready on arrival, beats leave in the order in which the
pieces were made. The interpolator reassembles units from ``tag``, ``plane``, ``row`` and ``col``.

Progress and slot restart
-------------------------

A strobe on ``prog_valid`` sets slot ``prog_slot`` to ``prog_rows`` completed CTU rows. ``prog_rows = 0``
starts a new picture in the slot: it toggles the slot's generation and drops every cached line of the slot's
previous generation. A count that is lower than the previous one, other than 0, is taken as written.

- A descriptor may refer to the slot's next picture before its restart arrives, by carrying the next
  generation. Its pieces wait until the restart and then until progress covers them, and they never hit
  lines of the previous picture. A descriptor can run at most one picture ahead of its slot. A slot's
  descriptors come in picture order, and none of its current picture follows one of its next picture.
- A restart that finds pieces of the previous generation still in the window releases them as they are.
  They issue without fetching their missing lines, whose samples are then undefined, their beats carry
  ``error``, and ``STATUS.STALE`` is set. A released piece stays released. Software must not restart a slot
  that pending units still read.
- A piece of the previous generation is released if it is allocated no later than two cycles after the
  restart strobe. A unit's first piece is allocated four cycles after its accept at the earliest. With one
  generation bit, a descriptor one picture behind its slot cannot be told from one ahead of it.
- A line is fetched only once its piece is ready apart from fills: no read is issued for a line before
  progress covers the piece that needs it. Two pieces that need one line share one read.

Registers
---------

Registers are 32 bits wide at word addresses ``apb_paddr[11:2]``. All of them sit in the ``clk`` domain and
are cleared by ``rst_n``. An access to an address that is not listed completes with ``apb_pslverr`` and reads
0. Unused bits read 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5246_5301. A write is ignored and completes without ``apb_pslverr``.
   * - 0x004
     - ``CONFIG``
     - RW
     - [1:0] ``CTU_SIZE`` (0: 32, 1: 64, 2: 128 rows, 3 reads back as written and counts as 128), reset 2;
       [7:4] ``FILTER_MARGIN`` in luma rows, reset 8
   * - 0x008
     - ``STATUS``
     - W1C
     - [0] ``AXI_ERROR``, set by an error response; [1] ``STALE``, set when a restart releases pieces. A set
       in the cycle of a clear wins.
   * - 0x00C
     - ``AXI_ERRORS``
     - RO, write clears
     - [15:0] error responses, saturating
   * - 0x010
     - ``HIT_LINES``
     - RO, write clears
     - [31:0] looked-up lines that hit, wrapping
   * - 0x014
     - ``MISS_LINES``
     - RO, write clears
     - [31:0] looked-up lines that missed, wrapping
   * - 0x018
     - ``OUTPUT_STALLS``
     - RO, write clears
     - [31:0] cycles with ``ip_valid`` = 1 and ``ip_ready`` = 0, wrapping. Release 1.3 and later
   * - 0x01C
     - ``DESCRIPTOR_STALLS``
     - RO, write clears
     - [31:0] cycles with ``pu_valid`` = 1 and ``pu_ready`` = 0, wrapping. Release 1.3 and later
   * - 0x100 + 0x20 s
     - ``SLOT_Y_BASE``
     - RW
     - [27:0] luma plane base, address bits 39:12
   * - 0x104 + 0x20 s
     - ``SLOT_CB_BASE``
     - RW
     - [27:0] Cb plane base
   * - 0x108 + 0x20 s
     - ``SLOT_CR_BASE``
     - RW
     - [27:0] Cr plane base
   * - 0x10C + 0x20 s
     - ``SLOT_PITCH``
     - RW
     - [10:0] luma tiles a row; [26:16] chroma tiles a row
   * - 0x110 + 0x20 s
     - ``SLOT_SIZE``
     - RW
     - [12:0] ``WIDTH_M1``; [28:16] ``HEIGHT_M1``, in luma samples
   * - 0x114 + 0x20 s
     - ``SLOT_PROGRESS``
     - RW
     - [8:0] completed CTU rows; [16] generation; [31] ``UPDATED``, RO, set by any progress strobe or restart
       of the slot since ``rst_n``. A write sets the generation, and the rows only while ``UPDATED`` is 0.
       A strobe of the slot in the same cycle drops the whole write, and the read-back shows which took
       effect.

The counters take their events through a register, so a count lags the ports by one cycle. A write to
a counter sets it to the event registered in the cycle of the write, so a clear loses no event and counts none
twice. Each line of a piece is counted once in ``HIT_LINES`` or ``MISS_LINES``, when its row is looked up
without a stall. ``OUTPUT_STALLS`` and ``DESCRIPTOR_STALLS`` came with release 1.3, which is functional ECO 1 on
release 1.2. In release 1.2, an access to 0x018 or 0x01C completes with ``apb_pslverr`` and reads 0. In both
releases every top-level offset from 0x020 to 0x0FC is unmapped.

A ``CONFIG`` write applies to pieces made after the access. A piece made during the access may take either
value, and a piece already made keeps its need. Write a slot's base, pitch and size registers only while no
unit of its current picture is pending, and before the restart of the picture they describe.

A progress write is how software restores slots after ``rst_n``. A strobe that arrives before the write wins
the count, and the write's count is ignored, so a restore never overwrites a newer count. The generation is not
known to the block after ``rst_n``, so the write sets it even then. Software restores every live slot after
``rst_n``, before that slot's next restart, and reads ``SLOT_PROGRESS`` back before the parser resumes, writing
again until the generation read back is the one written.

Resets
------

- ``rst_n`` clears the whole ``clk`` domain: registers, progress table, cache state, window, miss slots and
  the output queue. Outstanding AXI reads are abandoned, as AXI resets both ends of the interface together.
  Descriptors and beats in flight are lost, so the parser and interpolator are reset with the block.
- ``presetn`` clears only the APB bridge's ``pclk`` half. Registers keep their values. An access that
  ``presetn`` cuts may or may not have taken effect.
- Each reset is synchronized on both edges in its own clock domain. The synchronized reset falls after the
  second edge, the logic clears on the third, and the reset ends two edges after the input rises.
- No port accepts a transfer while the logic behind it is in reset. From the second ``clk`` edge after
  ``rst_n`` falls, ``pu_ready``, ``ip_valid``, ``axi_arvalid`` and ``axi_rready`` are 0, and from the second
  ``pclk`` edge after ``presetn`` falls, ``apb_pready`` is 0.
- An APB access while the ``clk`` domain is in reset completes with ``apb_pslverr``, reads 0 and writes
  nothing. An APB access that starts within three ``pclk`` cycles after the ``clk`` reset ends may still
  complete with ``apb_pslverr``.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 4 ``pclk`` cycles plus 8 ``clk`` cycles
     - three ``clk`` edges to clear the domain, three ``pclk`` edges for the bridge to see the reset and end an
       access in flight, two ``clk`` edges for the dropped request to cross while still in reset, and one cycle
       of each clock for the unknown phase between the clocks, rounded up
   * - ``presetn``
     - 4 ``pclk`` cycles
     - two ``pclk`` edges to enter the domain and one to clear the bridge; the ``clk`` half finishes its
       access on its own

AXI
---

- Each read is one line: ``axi_arid`` is the miss slot (0 to 31), the address is the line's, and at most 32
  reads are outstanding.
- Read data may return interleaved between IDs and in any order of IDs. Beats of one ID arrive in order.
  A read is outstanding from its address handshake until its second beat, and a beat whose ID has no
  outstanding read is dropped, a beat driven in the cycle of its read's handshake or before it included.
- An error response (``axi_rresp`` of 2 or 3 on either beat) is counted in ``AXI_ERRORS``, sets
  ``STATUS.AXI_ERROR``, and its data is delivered as returned to every piece waiting for the line, with
  ``ip_info.error`` set. The line is then left out of the cache, so the next lookup fetches it again. A lookup
  in the very cycle of that fill counts as a next lookup.
