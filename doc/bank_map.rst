Cactus-PPU bank map
===================

The waveform store holds 2,048 words of 32 bits in eight banks of 256 rows, one
sky130_sram_1kbyte_1rw1r_32x256_8 macro each. It is divided into 128 pages of 16 words.
Word k of page p is in bank k mod 8 at row {p, k[3]}, so page p uses rows 2p and
2p + 1 of every bank. Port 0 of each macro writes and port 1 reads.

Words of a page
---------------

.. list-table::
   :header-rows: 1

   * - word k
     - bank
     - row
   * - 0 to 7
     - k
     - 2p
   * - 8 to 15
     - k - 8
     - 2p + 1

Event layout
------------

An event is a chain of pages linked through the next-page table. Event word e lies in
word e mod 16 of the chain's page e div 16. Words 0 to 3 are the header, so the header
always fills banks 0 to 3 of row 2p of the first page. Sample word j is event word
4 + j, and the words after the event's last one in its last page are left unused.

.. list-table:: A 32-sample event on pages p0 and p1
   :header-rows: 1

   * - event words
     - page
     - words of the page
     - banks
     - rows
     - content
   * - 0 to 3
     - p0
     - 0 to 3
     - 0 to 3
     - 2 p0
     - header
   * - 4 to 7
     - p0
     - 4 to 7
     - 4 to 7
     - 2 p0
     - sample words 0 to 3
   * - 8 to 15
     - p0
     - 8 to 15
     - 0 to 7
     - 2 p0 + 1
     - sample words 4 to 11
   * - 16 to 19
     - p1
     - 0 to 3
     - 0 to 3
     - 2 p1
     - sample words 12 to 15

Macros
------

Each bank is an ``sram_256x32`` wrapper in the store, with the macro inside it. The
banks stand in two groups of 2x2 at the ends of the core, flush with its short edges.
Both columns of a group have the same orientation, and the rows are mirrored so that
the read data of both rows faces the inner channel between them.

.. list-table::
   :header-rows: 1

   * - bank
     - instance
     - group
     - row
     - column
     - orientation
     - origin (um)
   * - 0
     - ``u_store.u_bank0.u_macro``
     - west
     - lower
     - outer
     - R0
     - 20.24, 134.60
   * - 1
     - ``u_store.u_bank1.u_macro``
     - west
     - lower
     - inner
     - R0
     - 580.06, 134.60
   * - 2
     - ``u_store.u_bank2.u_macro``
     - west
     - upper
     - outer
     - MX
     - 20.24, 617.60
   * - 3
     - ``u_store.u_bank3.u_macro``
     - west
     - upper
     - inner
     - MX
     - 580.06, 617.60
   * - 4
     - ``u_store.u_bank4.u_macro``
     - east
     - lower
     - inner
     - MY
     - 2,353.82, 134.60
   * - 5
     - ``u_store.u_bank5.u_macro``
     - east
     - lower
     - outer
     - MY
     - 2,913.64, 134.60
   * - 6
     - ``u_store.u_bank6.u_macro``
     - east
     - upper
     - inner
     - R180
     - 2,353.82, 617.60
   * - 7
     - ``u_store.u_bank7.u_macro``
     - east
     - upper
     - outer
     - R180
     - 2,913.64, 617.60

The origin is the lower-left corner of the placed macro in die coordinates, from the
floorplan of the block at depth 16 (*Cactus-PPU plan*, Outline). The lower macros'
top edges are at 532.1 um and the upper macros' bottom edges at 617.6 um, which
leaves an inner channel of 85.5 um. The outer column stands against the short
core edge, and the columns of a group are 80.04 um apart.

Pin sides
---------

The macro is 479.78 x 397.5 um. In R0 the read-port controls sit at its east side
and the write-port pins at its south-west corner. The orientations above turn every
read-control side towards the centre, and the write ports towards the band and the
outer end of the group. ``dout0`` is left open, and ``web0`` and ``wmask0`` are tied.

.. list-table::
   :header-rows: 1

   * - pins
     - banks 0, 1 (R0)
     - banks 2, 3 (MX)
     - banks 4, 5 (MY)
     - banks 6, 7 (R180)
   * - ``dout1``, ``clk1``, ``addr1[0]``
     - north, inner channel
     - south, inner channel
     - north, inner channel
     - south, inner channel
   * - ``addr1[3:1]`` and ``csb1``
     - east
     - east
     - west
     - west
   * - ``addr1[7:4]``
     - south, east corner
     - north, east corner
     - south, west corner
     - north, west corner
   * - ``din0``, ``dout0``, ``wmask0``, ``addr0[0]``, ``clk0``
     - south, south band
     - north, north band
     - south, south band
     - north, north band
   * - ``csb0``, ``web0``, ``addr0[7:1]``
     - west
     - west
     - east
     - east
   * - ``vccd1``, ``vssd1``
     - met3 and met4 ring
     - met3 and met4 ring
     - met3 and met4 ring
     - met3 and met4 ring

On the east or west side, ``addr1[3:1]`` lie low and ``csb1`` high in R0 and MY, and
the other way round in MX and R180. ``csb0``, ``web0`` and ``addr0[7:1]`` lie 28 to
171 um from the macro's write edge.

The east and west sides face different things in each column:

- ``addr1[3:1]`` and ``csb1`` face the centre zone on the inner banks (1, 3, 4, 6)
  and the column channel on the outer banks (0, 2, 5, 7).
- ``csb0``, ``web0`` and ``addr0[7:1]`` face the column channel on the inner banks
  and the die edge on the outer banks, where they are reached through the inset
  between core and die.
