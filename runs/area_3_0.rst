Release 3.0: area account
=========================

This record accounts for the area of release 3.0's release layout (commit af2c7b1),
the final DEF of run 6 in run record *Release 3.0: closing the 100 MHz grade*, which
is bit-identical to the release build (run record *Release 3.0*). The next release
must fit the same design into 3.5 mm2, 409,050 um2 (10.5%) less than this die.
Figures are from the release layout (``final.def``) unless marked as from the placed
layout of the same run (``2_3_place_detail.def``).

``make area_account`` runs ``scripts/area_account.tcl`` in OpenROAD on both layouts
(reports ``area_*.rpt``). The keep-outs are the DEF's placement blockages, the groups
its store macros, and the zones those of the floorplan and the global route. On the
floorplan the script gives that stage's own figures again (cells 779,316 um2, rows
outside the keep-outs 1,715,384 um2, 45.4%).

Outline
-------

==========================  =====================  ==========  ======
part                        size (um)              area (um2)  of die
==========================  =====================  ==========  ======
die                         3,413.66 x 1,145.12     3,909,050  100.0%
core                        3,373.18 x 1,123.36     3,789,295   96.9%
insets                      20.24 W/E, 10.88 S/N      119,755    3.1%
macros, each group          4 x 479.78 x 397.50       762,850   19.5%
column channel, each group  80.04 x 397.50, twice      63,632    1.6%
inner channel, each group   1,039.60 x 85.50           88,886    2.3%
halos, each group           40.00 on three sides      121,588    3.1%
keep-out, each group        1,079.60 x 960.50       1,036,956   26.5%
south band, each group      1,079.60 x 83.72           90,384    2.3%
north band, each group      1,079.60 x 79.14           85,440    2.2%
centre zone                 1,213.98 x 1,123.36     1,363,737   34.9%
==========================  =====================  ==========  ======

The parts add up to the die exactly, 10.88 + 83.72 + 40 + 397.5 + 85.5 + 397.5 + 40 +
79.14 + 10.88 um up it and 20.24 + 2 x (479.78 + 80.04 + 479.78 + 40) + 1,213.98 +
20.24 um across. The inner channel spans the whole group, the column channel only the
macros' height, and the outer columns are flush with the core edge. The macros take
39.0% of the die, the rest of the keep-outs 14.0%, the bands 9.0% and the centre 34.9%.

Cells
-----

Each instance takes the first kind whose name and master patterns both match, and
the script stops if one matches none. Instances are counted on the release layout.

==============  =========================================  =========  ==========  =========
kind            patterns (name, master)                    instances  placed um2  final um2
==============  =========================================  =========  ==========  =========
logic           synthesized, ``_N_`` or hierarchical          43,991     305,823    298,040
logic           ``remap*``, rebuilt by timing repair           1,941           0     11,267
flops           ``s*df*``, lockup latch ``scan_lockup_*``     15,540     469,136    470,322
clock gates     ``sdlclkp``                                      198       3,716      3,716
clock tree      ``clkbuf_*``, 30 of them delay cells           5,048           0     47,111
repair buffers  ``rebuffer*``                                 10,440      57,465     55,814
repair buffers  ``hold*``                                      1,085           0      5,366
repair buffers  ``load_slew*``, ``max_cap*``,                    871       4,597      6,547
                ``fanout*``, ``wire*``
repair buffers  ``input*``, ``output*``, ``antbuf*``,            345          60      2,523
                ``scan_out_buffer_*``
spares          ``spare_c*``                                   1,976           0     20,560
ties            ``conb_1``                                        52         195        195
antenna         ``ANTENNA_*`` diodes, ``antload*``               189           0        561
cells           all of the above                              81,676     840,993    922,023
taps            ``TAP_*``, ``tapvpwrvgnd_1``                  29,924      37,441     37,441
fill            ``FILLER_*``, ``fill_*``                     196,918           0  1,228,451
==============  =========================================  =========  ==========  =========

The delay cells (``clkdlybuf4s*``) are the skew repair's. No ``split*``,
``max_length*``, ``clkload*`` or decap cell was found. The rebuffers come from the
timing-driven global placement (62,471 um2, +8.07% in its log), so placement starts
from 840,993 um2. Each cell counts in the zone that holds its centre (um2, instances
in parentheses, both groups). When placed, only the 16 macro clock gates (300 um2)
lie in the keep-outs.

==============  ================  ==============  ===========  ===============  ==============
kind            centre zone       bands           halos        column channels  inner channels
==============  ================  ==============  ===========  ===============  ==============
logic           267,475 (39,948)  41,804 (5,980)       28 (4)                0               0
flops           370,982 (12,221)  99,340 (3,319)            0                0               0
clock gates          2,703 (144)        713 (38)      150 (8)                0         150 (8)
clock tree        33,636 (3,718)  10,605 (1,118)  1,655 (129)         534 (26)        681 (57)
repair buffers    50,313 (9,513)  13,897 (2,252)  2,333 (379)         618 (88)     3,089 (509)
spares            14,036 (1,349)     6,524 (627)            0                0               0
ties, antenna           242 (83)        233 (69)     201 (65)           28 (8)         53 (16)
cells                    739,387         173,116        4,368            1,179           3,973
==============  ================  ==============  ===========  ===============  ==============

Utilization
-----------

Cells without taps and fill over the rows, as the floorplan computes it, with every
cell over the rows outside the keep-outs on the last line. The frozen design started
at 45.4%. Cells, taps and fill cover the release layout's rows to 100.0%.

===============  ==========  ==================  =================
zone             rows (um2)  placed (um2, used)  final (um2, used)
===============  ==========  ==================  =================
centre zone       1,363,737      686,696, 50.4%     739,387, 54.2%
west south band      90,384       38,954, 43.1%      44,192, 48.9%
west north band      85,440       37,572, 44.0%      41,182, 48.2%
east south band      90,384       35,978, 39.8%      40,764, 45.1%
east north band      85,440       41,492, 48.6%      46,978, 55.0%
keep-outs           472,531           300, 0.1%        9,520, 2.0%
all cells         1,715,384      840,993, 49.0%     922,023, 53.8%
===============  ==========  ==================  =================

Wires
-----

A net crosses a zone when one of its routed segments (the DEF's ROUTED and NEW
points) overlaps it, and 276 short nets have no routing. A net is classed by the pins
it serves: the macros' din0, addr0, wmask0, csb0 and web0 (write), addr1 and csb1
(read control), dout1 (read data), scan enables and chain links that feed only scan
data pins (scan), ports ``p*`` and nets ``u_apb.*`` (APB). The reset is walked from
``u_reset_sample`` through buffers, inverters and the test-mode multiplexer. Classes
then follow repair buffers to any depth, forward, and backward only onto a net that
feeds nothing but repair buffers and scan data pins. Of the 81,062 signal nets, 5,248
are clock, 1,143 reset, 2,754 scan, 1,393 write, 111 read control, 621 read data, 296
APB and 69,496 other.

=========================  =====  =====  ====  =====  ====  ====  ===  =====  =====  =======
zone                       clock  reset  scan  write  read  read  APB  other  all    through
                                                      ctl   data
=========================  =====  =====  ====  =====  ====  ====  ===  =====  =====  =======
west south band              291     83   156     77     2    26  131  2,469  3,235       12
west north band              240     61   156     37     5    31  106  2,467  3,103       16
east south band              203     74   135     68     5    28    0  2,797  3,310        9
east north band              492     11   197     30     2    21    0  3,144  3,897        3
west south band mouth         71     28    75     79    11     0    2  1,208  1,474       93
west north band mouth         64     23    58     46    11     0    0  1,035  1,237      114
east south band mouth         43     17    85     73     8     0    0  1,285  1,511       70
east north band mouth         87      6    76     49     8     0    0    738    964       77
west column channel lower     13      0     7     12     5    23    2      8     70       41
west column channel upper     16      0    13     52     5    24    3      4    117       31
east column channel lower      9      4     1     13     8    25    0      5     65       34
east column channel upper      5      0     8     55     5    19    0      1     93       23
west inner channel            44      0    46    116     2   284    4     13    509       19
east inner channel            35      0    27    114     3   290    0      8    477       15
=========================  =====  =====  ====  =====  ====  ====  ===  =====  =====  =======

Through counts the nets with no pin in the zone. The inner mouths carry 849 (west)
and 727 nets. On average the bands use 54 to 73 of about 240 met1 tracks and 45 to 58
of about 120 met3 tracks, the south band mouths 128 of 364 and 96 to 100 of 182.

The global route put 305 tracks over the layer margins (``congestion_zones.rpt``,
route with layer margins), none on met4. The zones overlap. The west south band mouth
has 48, the west group 36, the inner mouths 6 and 4, and no north zone has any.

=======================  ====  ====  ====  =====
zone                     met1  met2  met3  total
=======================  ====  ====  ====  =====
east column south mouth    50     0    49     99
east south band            34     0    46     80
east group                 33     1    27     61
east south band mouth      27     0    31     58
west south band            14     1    39     54
centre zone                 9     6    33     48
all zones                 125     9   171    305
=======================  ====  ====  ====  =====

What sets each part
-------------------

===============  ========================================================================
part             set by
===============  ========================================================================
macros           The macro, 479.78 x 397.50 um.
halos            The 40 um halo rule only. Cells cover 4,368 um2 (2.1%) of their 206,976
                 um2 of rows, mostly 379 repair buffers (2,333 um2) and 129 tree cells
                 (1,655 um2). The keep-out zones have 36 and 61 tracks over the margins.
column channels  The 80 um channel setting, two halos (80.04 on the site grid). Rows 1.2%
                 and 0.9% used, 65 to 117 nets on 14 to 33 of 174 met2 tracks. The east
                 group's column south mouth (99 tracks over) is over on met1 and met3
                 only, the layers that run along the band, not those out of the channel.
inner channels   Two halos and the 5.5 um snap of the macro edges to the routing grid.
                 284 and 290 read data nets run along its 1,039.6 um and take on average
                 33 to 36 of the 126 met3 tracks and 42 to 45 of the 251 met1 tracks.
                 Rows 2.7% and 2.4% used, mostly by 509 repair buffers (3,089 um2).
bands            77 um of rows and the grid snap, grown from 60 um to keep the die at 3:1
                 (*Cactus-PPU plan*, Floorplan, Outline). 45% to 55% used, by cells that
                 carry their own wires (3,103 to 3,897 nets, 3 to 16 through). The south
                 bands and their mouths have 48 to 80 tracks over each, the north bands
                 none.
centre zone      Only the 45% starting utilization rule (*Cactus-PPU plan*, Floorplan,
                 Outline). 50.4% used when placed, 54.2% when finished, fullest 100 um
                 bin 56.8% at global placement (``density_global.rpt``), 48 tracks over.
insets           20.24 um west and east for the outer columns' side pins (*Cactus-PPU
                 plan*, Floorplan, Outline). The plan does not derive the 10.88 um south
                 and north.
===============  ========================================================================

Where the area can come from
----------------------------

The macros are fixed, and the halos, the channels and the centre zone are held by
rules rather than by what they carry. The keep-outs less their macros take 548,212
um2 (14.0% of the die) with cells on 2.0% of their rows and their channels' tracks
under half used. The centre zone alone could give the 409,050 um2. Made 357.2 um
narrower, it leaves 1,314,107 um2 of rows outside the keep-outs and a starting
utilization of 59.3% (64.0% placed, 70.2% finished). The bands are the tight part,
since the south bands and their mouths hold most of the crowding. Each lever yields,
to first order with every other part held:

==================================  ==============  ================================
lever, per um                       die area (um2)  rows outside the keep-outs (um2)
==================================  ==============  ================================
centre zone width                            1,145                             1,123
halo, on every side of both groups           9,118                             2,754
band height, south and north                 6,827                             6,746
inner channel height                         3,414                             1,214
column channel width, both groups            2,290                               326
==================================  ==============  ================================

What was not measured
---------------------

The tracks in use are means over each zone, not the peak at its narrowest cut. The
skew repair's 10 larger buffers look like the tree builder's, so only its 30 delay
cells are counted apart. A functional net that also feeds a scan chain keeps its
functional class, and classes follow synthesized buffers only on the reset. The
placed layout's crossings use the box around each net's pins and are not compared
here. No timing or power was judged for any lever.
