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

TOP_RESULTS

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
