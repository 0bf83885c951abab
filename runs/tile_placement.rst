Tile placement at 1,280 groups
==============================

These runs took the tile (``make tile-place``) from the first floorplan on the
real RTL to placed timing within the period.
Figures are at SS with ideal clocks, placement parasitics, 5% OCV and 30 ps of setup
uncertainty, with scan flops in.
Overflow is the global router's estimate after detailed placement, with a 0.25
adjustment on M2 to M5.

Role flags
----------

The first placement (run R2, 137.8 um wide) missed by 1,511 ps.
Every failing endpoint was an ``isect_out`` bit, reached from the one flop of
``chain_start`` through a chain of 57 buffers that ``repair_design`` built across the
bitmap stack::

  worst slack max -1511.5
  tns max -905271.8

Buffering by fanout gain and ``repair_timing`` took it to -160 ps, still from the role
flags.
The RTL then changed (commit ``bdfdd3a``): tile 7 loads ones into its vector
register, so ``chain_start`` leaves the output gate, and each 256-bit bitmap segment
has its own registered bypass flag, which synthesis keeps apart.
The worst slack went to -0.3 ps (run R5).

Outline
-------

R2 widened the tile to 137.8 um so that eight tiles alone made a 5:1 strip, which
held utilization at 7.1% of the free core.
From R5 on the tile has the packing width, and the top's end blocks and bands make
the aspect ratio.

Bitmap channel
--------------

From R5 the global route overflowed in the channel between the bitmap SRAMs, where
the hop's registers, gates and pins stand.
Counting the nets whose pins lie on both sides of a horizontal line across the stack
gave 1,630 crossings at level 1 (589 read data, 96 hop, 942 write data, read mux and
buffers), against about 430 usable vertical tracks in an 11.8 um channel.
Two buses run the whole stack: the write data from the staging register to every
SRAM, and the read-back of every bitmap bit into the staging register's read mux.
A diagnostic copy of the RTL without the bitmap read-back (T10, not functional) took
the overflow from 133k to 29.7k, so the read-back is the largest single demand.

=====  ==================================  ===============  ======  ======  ==========
Run    Change                              Core (um)        WNS     Hold    Overflow
=====  ==================================  ===============  ======  ======  ==========
R2     widened for the strip               137.8 x 210.6    -1,511  -21.7   61,442
T4     18 um hop channel, narrow           116.6 x 210.6    -160    -12.7   163,376
R5     new RTL, packing width              110.6 x 210.6    -0.3    -19.0   175,100
R6     hop output buffers, 6 um gaps       110.6 x 218.4    +4.8    -19.0   148,100
T6     R6 at density 0.45 (rejected)       110.6 x 218.4    +1.8    -19.2   170,800
R7     10 um gaps between bitmap levels    110.6 x 226.5    -5.6    -19.4   133,250
T9     25 um hop channel                   124.0 x 226.5    +1.0    -18.7   9,300
R10    T9 taken into the flow              124.0 x 226.5    +1.0    -18.7   9,290
=====  ==================================  ===============  ======  ======  ==========

R10 is the current tile: 14,247 placed cells (1,870.8 um2, taps and fill excluded),
SLVT 1.5% of cells, 11.6% of the free core after repair and 8.2% at the floorplan.
The remaining overflow lies at the mouth of level 1, where the staging register,
its clock gates and the read mux gather.

Not yet done
------------

* The overflow of 9,290 is not zero. Reading a bitmap word back over a 32-bit lane
  bus, and writing through a local lane register at each bitmap level, would remove
  most of the stack-high wiring; this RTL change is the next step.
* Hold misses by up to 18.7 ps on 53 ``chunk`` inputs into the level 0 trie
  address (the SRAM asks 50 ps of hold); hold repair follows the clock tree.
* The hop inputs have no input buffer, to relieve the channel. Sign-off's electrical
  check wants a buffer at every port that switches, so this stands as an open item
  for the routed tile.
* Utilization stays far below 48%, because the ten SRAMs fix the outline
  (``floorplan/pce_tile/utilization`` in the pending list).
