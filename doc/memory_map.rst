Rebanked memory map
===================

Each bank keeps its packed residuals in 256 rows of 256 bits on four ``fakeram_256x64`` and its 256 slot headers in
one ``fakeram7_256x32``. The withdrawn ``fakeram_256x128`` held a whole half-row in one word, so the store was planned
on two of them, one for each half of a row. We now build each half from two ``fakeram_256x64``, a low word and a high
word, which always share the half's address, chip enable and write enable. Rows, granules and half-rows are therefore
placed as before, and only the bits of a half-row are split between two macros.

The encoding, the half-row layout of a slot and the read pipeline are derived in the plan (Attribute compression codec
and ring store, sections Encoding, Memory map and Read and write pipelines).

Residual macros
---------------

The macros stand behind the wrappers ``acc_res_sram`` and ``acc_hdr_sram`` in ``acc_bank``, and each macro is the
instance ``u_macro`` inside its wrapper. The places are those of bank-13's final layout, in a bank of
140.778 x 137.160 um.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Half
     - Row bits
     - Half-row bits
     - Components of a stored vector
     - Origin (um), orientation
   * - ``u_res0``
     - A
     - 63:0
     - 63:0
     - x, y
     - (0.540, 0.576), MY, west flank
   * - ``u_res1``
     - A
     - 127:64
     - 127:64
     - z, w
     - (0.540, 43.632), MY, west flank
   * - ``u_res2``
     - B
     - 191:128
     - 63:0
     - x, y
     - (123.498, 0.576), R0, east flank
   * - ``u_res3``
     - B
     - 255:192
     - 127:64
     - z, w
     - (123.498, 43.632), R0, east flank
   * - ``u_hdr``
     - none
     - 31:0 of the header word
     - none
     - none
     - (66.204, 0.576), R0, south end of the logic column

Address arithmetic
~~~~~~~~~~~~~~~~~~

- The macro address is the row number, 8 bits, and granule g (0 to 127) holds rows 2g and 2g + 1.
- Half-row h of a slot whose base granule is g lies in half A for even h and half B for odd h, at address
  2g + floor(h / 2). The RTL forms it as ``{base, 1'b0}`` plus the 3-bit row within the slot, in ``acc_write`` for a
  row write and in ``acc_read`` for each half of a read.
- Half-rows are counted from the first half-row of attribute 2p. Attribute 2p+1 starts at half-row s, where s is the
  half-row count of attribute 2p.
- Bit b of a half-row lies at bit b of the half's low macro for b below 64, and at bit b − 64 of its high macro
  otherwise.

At ``BATCH`` = 4 a slot has 4 to 8 half-rows and takes one or two granules. The table gives the first granule of a
slot whose base is g. The second granule holds half-rows 4 to 7 at addresses 2g + 2 and 2g + 3 in the same pattern,
and the rule continues to half-row 15 (four granules) at ``BATCH`` = 8.

.. list-table::
   :header-rows: 1

   * - Macro
     - Address 2g
     - Address 2g + 1
   * - ``u_res0``
     - half-row 0, bits 63:0
     - half-row 2, bits 63:0
   * - ``u_res1``
     - half-row 0, bits 127:64
     - half-row 2, bits 127:64
   * - ``u_res2``
     - half-row 1, bits 63:0
     - half-row 3, bits 63:0
   * - ``u_res3``
     - half-row 1, bits 127:64
     - half-row 3, bits 127:64

A granule is therefore 2 rows of 4 macro words of 64 bits, 512 bits in all.

Accesses
~~~~~~~~

- A row write grant writes at most one half-row into each half, each at its own address. The packer keeps one queue of
  half-rows for each half, and each half commits the head of its own queue, which may belong to another slot than the
  other half's head. The row is chosen at E2 of the grant and written at E5.
- A read clocks the residual macros at E5, each half at its own address. A raw vector or a provoking copy enables only
  the half that holds it. A compressed word enables the half that holds the word and also the other half, at the
  attribute's provoking copy there (half-row s or s + 1).
- The low and high macro of a half are always read together, because a word can lie across bit 64 of its half-row.
  With a stride of 40, 48 or 56 bits the second word of a half-row does (bits 95:48 at a stride of 48).
- Reads and writes come from different grants, so no macro is read and written in one cycle. The bank's assertions
  check this for each half.

Header word
-----------

The header macro ``u_hdr`` holds one 32-bit word for each slot, at the slot's header index {batch[6:3], pair}. A write
grant without a free writes it at E3 once the slot has its final base, and a read or free grant reads it at E3.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - base granule of the slot
   * - 14:7
     - classes of attribute 2p, 2 bits a component, x in bits 8:7 (RAW 0, SHARED 1, CONST 2)
   * - 18:15
     - stride code of attribute 2p (0 raw, S/8 compressed, 15 all-CONST)
   * - 26:19
     - classes of attribute 2p+1, x in bits 20:19
   * - 30:27
     - stride code of attribute 2p+1
   * - 31
     - provoking select, 1 for vertex ``BATCH`` − 1

The classes of a raw attribute are written as zero. A free reads the word and derives the slot's size in granules from
the two stride codes, as the writer did, so the size is not stored.

From the old map
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Planned on ``fakeram_256x128``
     - On ``fakeram_256x64``
   * - residual macros a bank
     - 2, one a half
     - 4, two a half
   * - macro word
     - a whole half-row, 128 bits
     - half a half-row, 64 bits
   * - address, enable and write enable
     - one set a half, to one macro
     - one set a half, to both macros of the half
   * - macros in the block
     - 24
     - 40
   * - one flank of residual macros
     - one macro of 16.72 x 84 um with 267 signal pins
     - two macros of 16.72 x 42 um, stacked 1.056 um apart, with 278 signal pins
   * - residual macro area a bank
     - 2,809 um2
     - 2,809 um2

The address, clock, enable and write enable pins now come twice in each flank, which gives the 11 added pins. Apart from
the changes in the table the rebanking moved nothing. The granules, rows and half-rows, the header word and its macro,
the separate addresses of the two halves in a read, the pipeline edges and the write rate are those of the old plan.
The read latency is one cycle longer than in the old plan, because of the return transport register (Attribute
compression codec and ring store, section Read and write pipelines), which lies outside the memory.

Latency and write rate
----------------------

The figures below are from ``signoff run signoff/acc_top.toml --only design,bench`` at commit 2dec964, as the
testbench printed them. The latency and the conflict-free write rate come from run ``test=workload`` and the raw write
rates from run ``test=raw``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Measured
   * - ``read_latency_rd0`` to ``read_latency_rd3`` (cycles)
     - 12 at most
     - 11 on every port
   * - ``write_rate_conflict_free`` (vectors a cycle)
     - 2
     - 2.000
   * - ``write_rate_raw_one_bank``
     - 2
     - 2.000
   * - ``write_rate_raw_all_banks``
     - 2
     - 2.000

The latency figure of a port is the longest of four reads without contention on it, and in that phase and the
conflict-free phase the testbench fails any return that does not take exactly the specified latency.
