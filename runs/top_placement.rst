Top placement at 1,280 groups
=============================

These runs took the top (``make top-place``) through detailed placement with the
placed tile's abstract and Liberty estimate (``make tile-views``).
Figures are at SS with ideal clocks, placement parasitics, 5% OCV and 30 ps of setup
uncertainty.
Overflow is the global router's estimate after detailed placement.

Reset distribution
------------------

The first pass (F0, with a 102.6 x 150.9 um tile from 1,024 groups) missed by
175 ps.
All 213 failing endpoints started at the one core reset synchronizer, which fed the
seed and management registers at the west end, the configuration bus, clock-gate
enables and the ``key_ready`` gate at the east end across the 925 um strip::

  Startpoint: u_core_reset_sync.second_stage_n_reg
  wns -175.0  tns -17772.0

The RTL now gives the east end and each tile a synchronizer of its own (commit
``6e7ad44``).
Flat synthesis then merged the ten synchronizers back into four, because their
flops share clock, data and reset, so the top's synthesis keeps every flop with an
asynchronous reset, and global placement fixes each synchronizer in its region.
No reset path fails after repair.

Floorplan
---------

The tile at 1,280 groups is 125.1 x 227.6 um.
The bands stay at 17.3 um and the ends take the width that the 5:1 ratio needs:
die 1310.9 x 262.2 um (aspect 5.000), tile pitch 135.1 um, channels 10.0 um, ends
120.1 um.
The M8 straps stand between and above the tile's three hop levels, so the via
stacks land on the tile's M5 straps in 14 rows from 35.8 to 223.4 um (644 points,
written for the tile's IR analysis).

Scan chains
-----------

P1 missed by 50.8 ps on a shift path that crossed the strip through 17 buffers,
because chains cut in height bands left the middle band with only the ends' flops.
The chains now follow one loop east along the north half and west along the south
half, cut into three consecutive pieces (P2).

==== =============================================== ======== ======== ====== ==========
Run  Change                                          WNS      TNS      Hold   Overflow
==== =============================================== ======== ======== ====== ==========
F0   first pass, one core reset synchronizer          -175     -17,772  --     255,281
P1   synchronizers per region, 1,280-group floorplan  -50.8    -50.8    --     350,964
P2   scan chains along the strip                      -0.4     -0.4     +11.2  349,663
==== =============================================== ======== ======== ====== ==========

P2 holds 25,309 placed cells (21,773 after synthesis, SLVT 5.3%).
Its one failing endpoint is the result FIFO's 40-entry read multiplexer
(``rtl/pce_result.sv``, from ``read_index_q`` through 16 cells to the output
register), 0.4 ps short; a one-hot read pointer would clear it.
Hold was read at SS only; FF hold was not run at this stage.

The hop on M6
-------------

Almost all of P2's overflow is on M6 over the tiles (321,369 of 349,663).
The hop pins stand on adjacent M6 tracks, so the hop needs every track of its rows,
not the 70% that the plan allowed, and the global router counts only 4 of the 8 M6
tracks in a 0.54 um cell there.
A detailed-route trial of one hop alone (1,330 nets between tiles 3 and 4) fell
from 55,569 violations to 362 in six passes (24 minutes), with a sixth of the wire
detoured to M7.
The hop therefore routes nearly but not fully clean at full track use.
Spreading the hop pins over more of the tile's height, at most every other M6
track, is the next change of the tile floorplan.

Not yet done
------------

* The clock tree, hold repair and FF timing.
* The FIFO read multiplexer (RTL).
* Detailed routing of the hop.
