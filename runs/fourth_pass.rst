Fourth pass: hop pin columns, register copies and the top grid
===============================================================

The third pass left the tile's router with thousands of violations in the east
halves of the level 0 and level 1 hop blocks (D4), and the top's router with
2,067 violations on M6, V6 and M7 after 14 iterations (T3).
These runs rebuilt the tile with interleaved hop pin columns and without the ECO
stage, and the top on that tile with its dense M8 band over the tiles only and
every register copy kept.

Hop pin columns (D5)
--------------------

The hop's eight input columns stood in the channel's east half and the eight
output columns in its west half.
The input buffers and the hold buffers in front of them (one or two for each of
the 1,317 inputs) were therefore placed against the east SRAMs' pin walls, where
D4's router left nearly all of its violations (x from 55 to 70 um, y from 10 to
40 and 60 to 90 um in the route stage's report).
The columns now alternate over the whole channel, each input column just east of
its output column, so that both stay on one M6 track.

The trial was built in a folder of its own with the same scripts, settings and
thread count as the committed flow, and its stages were then taken over with
``STAMP_ACCEPT=1``.

=========  =======  =======  =======  =======  ==============  ============
Run        Iter 0   Iter 1   Iter 2   Iter 3   Global route    Hold buffers
=========  =======  =======  =======  =======  ==============  ============
D4         19,607   12,587   11,287   8,443    -58.9 / -15.7   4,018
D5         15,239   9,827    8,503    5,260    -51.3 / -14.7   4,747
=========  =======  =======  =======  =======  ==============  ============

Global route gives setup and hold WNS in ps at SS and FF; hold buffers are the
tree stage's.
With the inputs nearer their outputs, 729 more hold buffers were needed, which
the channel now takes more evenly.

ECO stage taken out of the tile's chain
---------------------------------------

The ECO stage's router starts again from its first iteration over every region
that holds a violation.
On D4 it began at 19,773 violations, close to the route stage's own first
iteration (19,607), and ended at 16,033 from the route stage's 8,443; setup went
from -58.9 to -82.6 ps.
The tile's final stage therefore reads the route stage's database, as the top's
does, and the ECO stage stays a target of its own.

Sign-off of the tile (D5)
-------------------------

``signoff run`` on the routed tile ended SIGNOFF OPEN with 21 checks passed and
the record renewed (``--record``).
Its first run read 25,349 router violations, 12,221 of them M2 minimum-area
markers all over the tile.
The final stage had written its database after extracting parasitics, which
drops the router's patches (sign-off's note says so), while the DEF and the GDS
kept them.
The final stage now writes the database first; the tile's views came out
byte-identical, so the top's stages stayed valid.
D4's 29,852 had the same cause.

=====================  ===============  ===============
Figure                 D4               D5
=====================  ===============  ===============
Setup WNS at SS        -82.6 ps         -87.8 ps
Hold WNS               -24.2 ps         -23.3 ps
Router violations      29,852           5,211
DRC markers            749              618
LVS shorts             242              252
Port skew              58.4 ps (miss)   passes
Clock slew at TT       151 ps, 31 pins  96.8 ps, 22 pins
Slew misses at SS      17               53
IR drop                0.76%            0.77%
=====================  ===============  ===============

The setup miss is still the read-back from ``bitmap_lane`` to the staging lanes,
on wires that detour round the level 1 block.
The worst hold path starts at ``tile_id``, a strap that the top ties off, so it
never switches; it is listed, not excepted.
The slew misses lie on the scan enable tree at the walk's entry select registers,
which the ECO stage used to repair.

The hop blocks are overfull.
In D5's final database the cells in the channel's level 0 and level 1 blocks
cover 70% to 93% of the area between the SRAMs' halos, against 15% for the tile
as a whole:

==============================  ==========  ============  ===========  ============
Box (x, y in um)                Cell area   Read words    Segments     Hold buffers
==============================  ==========  ============  ===========  ============
level 1 east, 54-70, 60-85      83%         237           133          557
level 1 west, 36-54, 60-85      93%         265           223          780
level 0 west, 36-54, 5-35       82%         268           257          836
level 0 east, 54-70, 5-35       70%         216           174          664
==============================  ==========  ============  ===========  ============

Each level's 512 read-back registers, 256 segment registers and about 1,400 hold
buffers stand in a channel 34 um wide between two SRAM pin walls, with M2 to M5
only.
A wider channel, or the read-back registers moved into the level gaps, is the
next floorplan change; it was not tried in this pass.

Register copies at the top
--------------------------

Synthesis merged registers that share clock, data and reset.
The chain that starts tiles 3 and 1 had folded into the spine chain, so one
register at the east end drove both tile 7 and tile 3, and T3's global route read
-356.6 ps on it.
Twenty-eight stage copies of the configuration masks had also folded into one.
The top's synthesis now keeps every flop (6,121 against 6,090).

Each tile's ``chunk_valid`` register is fixed above that tile's pin before global
placement, and the idle flag's half-way register at the middle of the strip.
A chain of two-pin nets has the same length wherever its registers lie between its
ends, so the placer had left them bunched in the middle of the strip.
With the registers fixed, run T5's placement read -36.5 ps from the east reset
synchronizer to ``chunk_valid[0]_reg``, 1,100 um away.
The spine and address stages now reset from their own tiles' synchronizers
(``9fb7b1b``), as the probe and result bus stages do.

Top grid (T5)
-------------

The dense M8 band now belongs to the tiles' grid.
pdngen cuts the core grid's M8 out of a macro grid, so the spread pairs that cross
a tile are laid again in the tiles' grid.
Outside the tiles the M5 to M8 via stacks fall from 10,305 to 8,620 a net, and the
tiles' 2,100 feed points are unchanged.

T5 was the top on D4's views with this grid, the kept registers and the fixed
registers, stopped after its global route:

====  ==============  ==============  ============  ========
Run   Setup at GR     Hold at GR      Overflow      M6
====  ==============  ==============  ============  ========
T3    -356.6          -27.0           1,954         1,466
T5    -291.2          -38.8           2,006         1,456
====  ==============  ==============  ============  ========

The overflow did not move, so it does not come from the band.
In T3's report all of it lies from x 100 to 200 um, on the hop nets that run from
the west end's group select into tile 0's input pins, on M6 rows whose every
track the hop already holds (capacity 0).
T2 showed the same overflow (1,017) and still routed to one violation.

The top on D5 (T6)
------------------

T6 was built on D5's views with ``make top-route``, and then with ``make signoff``
through its final stage, its GDS and sign-off.

=======================  ==============  ==============
Figure                   T3              T6
=======================  ==============  ==============
Setup at placement       -53.2           -497.6
Setup after the tree     -209.6          -194.5
Setup at global route    -356.6          -183.1
Hold at global route     -27.0           -44.8
Overflow (M6)            1,954 (1,466)   3,100 (2,699)
Router, last iteration   2,067 (14th)    1,351 (20th)
Tap spread at SS         3.1             3.1
=======================  ==============  ==============

The placement figure is the hash's XOR tree from ``first_group[9]_reg``, spread
between the south and north bands over tile 0; the tree stage's repair took it
back to -194.5 ps.
The router's violations all lie over tile 0's west half, in the dense M8 band
(y from 110 to 140 um), between hop nets and the band's via stacks.
Those nets run from tile 0's hop outputs to the group select in the west end.
With every M6 track of the hop rows taken, the router carried them through the
band, whose via stacks stand on each of the tile's M5 strap pairs.
T2, with no dense band, had routed the same nets.
The next top run lays these nets as straight wires like the rest of the hop, or
keeps the band clear over tile 0's west half.

Sign-off's run on T6 reported every check up to ``sdc`` and was then killed by the
kernel: its own process held 37 GB, with 43 GB in use on the machine, during the
layout checks.
Run by themselves, ``rtl`` and ``mutants`` passed, and ``ir`` read 3.13% on VDD
and 3.19% on VSS against 2%, at a clock buffer in the channel between tiles 0 and 1
at the dense band's height (y 115 um).
With the band kept to the tiles, and the spread M8 pairs kept out of the band's
rows, the channels there have no M8 strap.
The spread pairs belong in those rows of the channels and ends.
The ``routing`` check by itself (``-j 5``, 16.7 GB in use on the machine at most)
found 1,353 rule markers and 163 shorts on M6, V6 and M7, between the hop nets and
VDD or VSS over tile 0's west half, as the router had left them; it reads the
tiles as their abstracts.
The ``drc`` check by itself cut the merged GDS into 773 windows and had finished 4
of them after 8 minutes at ``-j 4``, so it was stopped; ``lvs`` was not run by
itself.
The checks that reported:

==========  =====================================================================
Check       T6
==========  =====================================================================
crossings   none unlisted (the pending row from T2 is removed)
slack       setup -134.4 ps at SS, from the west end's core reset synchronizer to
            ``u_select.u_block_gate``'s enable; hold -64.3 ps at FF on scan shift
            paths between bus stage registers (424 endpoints)
clocks      port skew 89.6 ps at SS against 50; clock slew 172.9 ps at TT on 41 pins
electrical  141 slew misses at SS, worst 1.02 ns at ``u_select.group_node``
            registers in the west end
gatesim     24 of 24 runs pass
==========  =====================================================================

Flat timing (``make flat-timing``, D5 and T6):

=======  =========  ==========  ==========  ==============
Corner   Setup      Hold        Skew        Insertion
=======  =========  ==========  ==========  ==============
SS       -134.4     -48.6       239.0       751.6
FF       +187.1     -64.3       158.0       511.2
=======  =========  ==========  ==========  ==============

Both modes give the same worst figures; the limits are 100 ps of skew and 595 ps
of insertion delay.
The largest insertion delay is at a bus stage register in the east half
(``u_xbar.g_probe[4].second_group_q``), and the tile's registers see 499 to 676 ps
at SS.

The cell mix of D5 and T6 (``make cell-mix``): hold buffers are 11.3% of the
tile's cell area (4,747) and 9.6% of the block's; SLVT cells are 0.5% of the
tile's cells, 4.5% of the top's and 1.1% of the block's.

``make signoff``
---------------

``make signoff`` ran as one command on the committed flow of ``68a25b4``, with both
levels' stages up to date from ``make tile-gds tile-views`` and ``make top-route``.
It built the top's final stage and GDS, ran ``signoff run`` on both levels and every
own check, and failed at the end, as the open items above make it:

================================  =================================================
Step                              Result
================================  =================================================
signoff-tile                      SIGNOFF OPEN, 22 checks passed
signoff-top                       killed by the kernel during the layout checks
flat-timing                       fails on the misses above, as it should
flat-timing-fault                 fails on 500 nets cut from the tile's SPEF (4,000 in 8 copies)
cell-mix, cell-mix-fault          written; the fault run fails on a missing database
check-reset-x, its fault          pass; the fault run fails (``key_ready`` unknown)
check-scan, check-scan-fault      every chain of both levels shifts; the broken
                                  chain fails
check-floorplan-final             passes, with utilization open at 15.5%
top-taps                          passes at SS and FF
check-taps-fault                  failed to run: the make rule passed its report
                                  folder to openroad as an argument
================================  =================================================

The tap fault rule is fixed in ``top.mk``, and the check then failed on the moved
leaf buffer as it should (62.6 ps over 10 ps).
The top.mk edit made the top's stages stale by their stamps, and a later make
rebuilt the top through its tree stage; the repair and hold figures of the rebuilt
tree equalled T6's to the last digit (-194.487 ps, 421 hold buffers), so the later
stages were taken over with ``STAMP_ACCEPT=1``.

Mutants
-------

Three tile survivors were caught by new parts of the ``select`` case, and the
other eight were shown equivalent by reading the RTL:

=========  =====================================================  =============================
Mutant     Change                                                 Verdict
=========  =====================================================  =============================
tile 17    ``u_bank.read_valid`` loses its reset                  equivalent: it copies
                                                                  ``probe_valid``, which the
                                                                  top holds low through a reset
                                                                  of at least 20 cycles
tile 18    bit 3 of color slot 0 passed inverted                  equivalent: tile 0 writes its
                                                                  own color over slot 0
tile 26    bit 249 of bitmap 0 stuck at 0                         caught: a key for each of the
                                                                  1,280 groups, each with masks
                                                                  that let only its group through
tile 30    walk result clock gate held open                       equivalent: the walk outputs are
                                                                  read only with their valid
tile 95    reset term inverted in a segment gate's enable         equivalent: the gate is open
                                                                  out of reset, and a vector is
                                                                  always loaded before it is read
tile 105   trie level 2 always offered to table access            caught: levels 2 and 3 of tiles
                                                                  3 and 1 read and written back
                                                                  under full traffic
tile 107   command write acknowledged at once                     caught: a bank write under
                                                                  traffic must be acknowledged at
                                                                  least 32 cycles after its own
                                                                  ``key_ready`` gap
top 10     ``u_tile_7.slot_select[1]`` stuck at 1                 equivalent: tile 2 writes over
                                                                  slot 1
top 23     tile 6 stage 2 clock gate held open                    equivalent: stage 2 is read only
                                                                  after a valid load
top 91     probe stage 2 clock gate held open                     equivalent: read only in the
                                                                  cycle after a valid load
top 110    reset term dropped from the block select gate          equivalent: data flops without
                                                                  reset, read only after
                                                                  ``block_valid_q``
=========  =====================================================  =============================

The tile's draw now catches 27 of 30 and 19 of 20 control mutants (26 and 17
before), and the top's 28 of 30 and 18 of 20, as before.
The top numbers 23 and 110 were 22 and 109 before the RTL change of ``9fb7b1b``.
The equivalent survivors stay alive, because no test at the ports can tell them
from the design.
