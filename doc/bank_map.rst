Cactus-PPU bank map
===================

The waveform store holds 2,048 words of 32 bits in eight banks of 256 rows, each
a sky130_sram_1kbyte_1rw1r_32x256_8 macro (``u_store.u_bankN.u_macro``). Port 0
of every macro only writes and port 1 only reads. The store is divided into 128
pages of 16 words, and word k of page p lies in bank k mod 8 at row {p, k[3]}.

An event is a chain of pages linked through the next-page table. Event word e
is word e mod 16 of the chain's page e div 16, so the four header words lie in
banks 0 to 3 of row 2p of the first page. Sample word j is event word 4 + j and
holds samples n_t - P + 2j and n_t - P + 2j + 1 in bits 13:0 and 29:16. The rest
of the last page is left unused. A 32-sample event is 20 words on two pages, the
last four in banks 0 to 3 of the second page's even row.

Write slots
-----------

In cycle t channel c owns bank (c + t) mod 8, so a bank never has two writers.
With edges numbered as in *Cactus-PPU interface* (Sample numbering), the slot
counter is 0 up to edge 1 and advances at every edge from edge 2, so t is
(n - 1) mod 8 in the cycle after edge n. A word taken in its slot enters the
bank's write register at the next edge, and the macro takes it one edge later.

Floorplan
---------

The banks stand in two groups of 2x2, flush with the west and east core edges
of release 4.0's 3,115.12 x 1,123.36 um die (release 3.0's was 3,413.66 x 1,145.12
um, with the same arrangement). The columns of a group are 70.38 um apart and
the rows 71.7 um, and the upper row is mirrored so that the read data of both
rows faces the inner channel. Corners and edges are those of the floorplan,
which ``flow/settings.tcl`` fixes. Each pin group below is named by its first
pin. Its place is taken from the lower-left corner of the 479.78 x 397.5 um
macro in R0 and mirrors with the macro.

===================================  =====  ================================
pin group                            edge   place in R0 (um)
===================================  =====  ================================
din0, clk0, wmask0, addr0[0], dout0  south  x = 29 to 334
csb0, web0, addr0[7:1]               west   y = 28 to 171
dout1, addr1[0], clk1                north  x = 141 to 450
csb1, addr1[3:1]                     east   y = 68 to 83 (addr1), 382 (csb1)
addr1[7:4]                           south  x = 414 to 416
===================================  =====  ================================

====  ================  ===========  =====  =====  =====  =====  ==========
bank  lower left (um)   orientation  din0   csb0   dout1  csb1   addr1[7:4]
====  ================  ===========  =====  =====  =====  =====  ==========
0     20.24, 127.70     R0           south  west   north  east   south
1     570.40, 127.70    R0           south  west   north  east   south
2     20.24, 596.90     MX           north  west   south  east   north
3     570.40, 596.90    MX           north  west   south  east   north
4     2,064.94, 127.70  MY           south  east   north  west   south
5     2,615.10, 127.70  MY           south  east   north  west   south
6     2,064.94, 596.90  R180         north  east   south  west   north
7     2,615.10, 596.90  R180         north  east   south  west   north
====  ================  ===========  =====  =====  =====  =====  ==========

The csb1 side faces the die centre, and in banks 0, 2, 5 and 7 the csb0 side
faces the die edge. ``web0`` is tied low, ``wmask0`` high and ``dout0`` open.
