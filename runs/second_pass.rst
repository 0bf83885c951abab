Second pass: balanced clock trees, routed tile and top, first sign-off runs
=========================================================================

These runs took both levels to GDS with the flow of this commit series
(``make tile-gds tile-views``, then ``make top-gds``), and ran ``signoff run`` on
each.
Both layouts are dirty, as the tables below show.

Tile clock tree (C2)
--------------------

Run C1's tree was built from cells that scale differently between corners.
The clock gates were the RVT ``ICGx1`` while every clock buffer was LVT, so the
gated registers (about 1,700 of the tile's 1,814) ran ahead of the free ones at FF
and behind them at SS.
The gates are now the LVT ``ICGx1`` (``rtl/pce_clock_gate.sv``), and at placement
parasitics the gated and free registers now lie within about 50 ps of each other at
both corners.

Three more fixes went into ``flow/tile/cts.tcl``:

* A ``BUFx12f`` at the clock pin drives the tree.
  The port's own wire to the roots of the gate tree and the register tree had a
  190 ps slew and added 70 to 125 ps before the first buffer.
* Each SRAM's clock buffer is fed from the level of the register tree that brings
  the SRAM nearest the registers' mean arrival at SS, and sits beside the leaf that
  it is fed near.
  Fed beside a leaf, the walk SRAMs came 60 to 100 ps after the mean, because the
  25 fF pin sits at the end of up to 90 um of wire.
  They now lie within -12 to +18 ps of it.
* Parasitics are estimated before the constraints are read after the tree, since
  the port budgets refer to the register nearest the mean as the SDC is read.

Hold repair then reported::

  [INFO RSZ-0046] Found 2877 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 385 hold buffers.
  [INFO RSZ-0046] Found 23 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 39 hold buffers.

The routed database, however, holds 6,948 instances named ``hold<N>`` (all
``BUFx2_ASAP7_75t_R``), 19.8% of the tile's cell area (``make cell-mix``), so the
repair's message counts something other than instances.
Run C1's 7,144 was the same message, so C1's instance count is not known and the
tree change cannot be said to have cut the hold buffers.
The number of endpoints barely moved (2,890 in C1, 2,877 here): nearly all of them
are SRAM inputs, which need 50 ps of hold, and band inputs with a -25 ps budget, so
the hold cost follows the port budgets and the SRAMs' hold time, not the tree.

=====  ==========================================  =========  ========  ========
Run    Tree                                        Endpoints  WNS       Hold
=====  ==========================================  =========  ========  ========
C1     RVT gates, SRAM buffers at their pins       2,890      -35.7     -8.0
C2     LVT gates, pin buffer, SRAMs matched        2,877      -10.3     -11.6
=====  ==========================================  =========  ========  ========

Endpoints are those that hold repair found; WNS and hold are at SS and FF with
placement parasitics after repair.
The setup miss is a clock gate's enable (``u_isect.g_bitmap[1].u_gate``), whose gate
is clocked about 130 ps before its registers.
Clock insertion in the tile was 278 to 399 ps at SS with placement parasitics.
In the routed tile's view it is 292 to 542 ps at SS and 199 to 422 ps at FF, since
clock wires detour round the congested channel.

Tile routing (D2)
-----------------

Global-route overflow after the tree was 8,189 at the stock capacity margin of 0.25,
against 7,861 in run D1 and 1,609 at this run's placement.
The overflow lies where the bitmap SRAMs' pins meet the hop logic.
Each ``fakeram7_64x256`` has 521 signal pins on every M4 track of 25 um of its
edge, and the two SRAMs of a level face each other across the 34 um channel, so
every M4 track in front of them carries a pin's escape from one side or both.
The tile's average use of the routing layers is 30%, so the margin is now 0.10,
which left 1,317 (705 congested cells against 3,768).

A trial with the east SRAM of each pair flipped (MX), to stagger the two pin walls,
raised placed overflow from 1,609 to 5,037: the hop rows moved with the read pins
and packed the level 1 logic tighter.
It was not kept.

Global-route timing read -474.6 ps setup and -210.3 ps hold.
The setup path is the table read-back: ``u_cfg.target`` selects one of the five
bitmap words (256 bits each) through an AND-OR tree that spans the stack, and
placement's fanout buffers became a chain of long wires (1,138 ps slews).
Detailed routing did not converge::

  [INFO DRT-0199]   Number of violations = 52571.
  [INFO DRT-0199]   Number of violations = 49746.
  [INFO DRT-0199]   Number of violations = 51586.
  [INFO DRT-0199]   Number of violations = 48297.

The tile's flow now stops there (``ROUTE_ITERATIONS`` = 3 runs iterations 0 to 3,
12 to 30 minutes each at 8 threads, 72 minutes for the whole chain from synthesis
to views) and hands a layout with its violations counted to the later stages.
The picture ``tile_route.png`` (fill, decap and tap cells left out) marks each
violation that the router's report lists in black; they cluster in the level 1
block of the hop, where the middle pair of bitmap SRAMs, the hop pins and the
table staging logic meet, and the long grey lines are M5 wires of the write and
read-back buses that run the stack's height.
Of the 32,411 listed, 10,000 are shorts and 10,000 end-of-line keep-outs (the
report stops at 10,000 a kind).
The read-back and write paths of the bitmap SRAMs, which run the stack's height,
and the pin walls are the next changes: a read-back that selects a 32-bit lane at
each SRAM, and a floorplan that gives each SRAM's pin edge a channel of its own.

Top clock tree (C3)
-------------------

The top's registers were spread from 423 to 1,276 ps at SS on the trial
placement, against about 672 ps for the tile registers beside them.
The causes were gates that each drove hundreds of registers across the west end
(``u_select.u_vector_gate`` drove 1,320 over 230 x 170 um, 5 levels deep), gates
sorted into columns by their own place rather than their registers', and one
delay chain a column matched on the mean of gated and free registers together.

``flow/top/cts.tcl`` now splits each gate by the place of its registers (237
gates, 116 of them clones that share the enable), gives each group of free
registers and each group of gates a routed branch from its column buffer, hangs
each branch at the node of a delay spine that brings it nearest the tile's
registers, and pads early gates.
On the trial placement (tile view from the clock tree stage):

=================================  =================  =================
Figure                             SS                 FF
=================================  =================  =================
Tap arrivals, spread               332.8 to 335.9,    220.2 to 222.7,
                                   3.1                2.6
Top registers against the match    -10.3 to +35.3     -37.2 to +16.0
Largest insertion to a top flop    707.9              464.5
=================================  =================  =================

Insertion is still over the 595 ps target: the taps take 335 ps and the tile
another 278 to 399.
Trunk spacing was tried at 60, 100 and 150 um (taps at 369, 335 and 338 ps).

Top with the routed tile (T2)
-----------------------------

The top was rebuilt from synthesis on the routed tile's views (``make top-gds``).
Its tree matched the view's clock tree paths (292.4 to 541.9 ps, midpoint 417.1 ps).
The first route of this top (T2a) gave a netlist that Yosys could not read, since
the tree script named each new clock net like the buffer that drives it (370 names),
and sign-off's netlist checks and parasitics check stopped on it; the nets now take a
``_net`` suffix.
The split gates' enables had no buffers (1.8 ns slews, -549 ps at SS from the reset
synchronizer to the gates), and the top had no hold repair after its tree, so the
tree stage now ends with ``repair_design`` and setup and hold repair at SS::

  [INFO RSZ-0038] Inserted 91 buffers in 42 nets.
  [INFO RSZ-0046] Found 431 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1036 hold buffers.

Setup repair ended at -306.8 ps, on paths from the top into tile inputs
(``u_tile_3/chunk_valid``), which the routed tile's view now times against a clock
that is late and spread inside the tile.

Tap report (``flow/top/tap_report.tcl``, each corner alone, placement parasitics)::

  Tap spread 3.3, limit 20.0
  East end (port registers)  740.4 /  762.6 /  775.9, -0.3 ahead of tile 7's registers, limit 100.0
  Largest insertion delay to a top flop 803.5, to a tile's registers 753.2, limit 595.0

At FF the spread is 2.7 ps and the largest insertion 533.3 ps.
Every column's registers lie within 12.3 ps of the match at SS.

Global-route timing read -330.3 ps setup and -27.9 ps hold (was -720.7 and -121.7
before the repairs), and detailed routing ended at one violation, an M6 short between two pre-routed hop
wires (``isect[2431]`` and ``isect_colors[13]`` at x 250.8 um), as in run T1.

Sign-off runs
-------------

Both runs used ``signoff run ... --record``; ``signoff.csv`` holds their figures.
Every failure is listed in ``signoff/pending`` with its figure and cause.

The tile (D2, ``make tile-gds tile-views`` at ``f93d690``) ended::

  SIGNOFF FAIL pce_tile (not signed off): 20 passed; failed: gatesim, routing, drc,
  lvs, slack, clocks, electrical

Gate-level simulation failed every run from random start states with
``result_valid high while rst_n is low`` at cycle 1: the bench held both resets low
from time zero, so registers with an asynchronous reset saw no edge.
The bench now lowers them at 1 ps, and ``--only bench,gatesim`` then passed 24 of 24.
The others follow from the congested level 1 block: 48,297 router violations, 345
shorts in the traced GDS, setup -533 ps on the table read-back, hold -146 ps, port
register skew 139 ps against 50, and 555 slew misses on the read-back select nets.
IR drop was 0.81% against the tile's 1%.

The first top run (T2a) stopped in every netlist check on the clock net names.
The second (T2) ran with the fixed names and the tree-stage repairs:

The run was stopped by the kernel for memory twice (at 8 and 10 cores, with the
flat timing or the top route beside it), after 14 and 16 minutes, with routing, DRC, LVS
and antennas not yet reported, so it has no verdict and wrote no figures.
Its finished checks::

  PASS  lock, size, structure, design, equiv, bench, coverage, gatesim (24 of 24),
        parasitics, corners, placement, grid, power, macros, constrained,
        exceptions, sdc, mutants, rtl
  FAIL  crossings    109 crossings with no [[crossing]] entry
  FAIL  electrical   664 slew misses at SS, worst a split gate's SE pin (1.48 ns)
  FAIL  slack        setup -276 ps at SS (reset synchronizer to a result gate's
                     enable), hold -83 ps at SS and -92 ps at FF (crossbar scan paths)
  FAIL  clocks       port skew 64 ps against 50 at SS, clock slew 99 ps at TT
  FAIL  ir           drop 10.8% on VDD and 10.2% on VSS against 2%

Run again alone (``--only routing,drc,lvs``, 3 cores), the layout checks were killed
as well, after 13 minutes, with sign-off's process at 48 GB, the machine's memory::

  Out of memory: Killed process 9312 (python3) total-vm:49476708kB, anon-rss:48157552kB

The top holds the tile's 48,297 router violations eight times, so these checks
wait for a clean tile.

Flat timing (``make flat-timing``, both levels from sign-off's extracted outputs,
each tile copy with its own parasitics)::

  FAIL func SS: setup WNS -533.5 ps at u_tile_0/u_cfg.g_staging[1].lane_word[22]_reg/D
  FAIL func SS: hold WNS -146.3 ps at u_tile_0/u_isect.g_bitmap[3].segment[254]_reg/SI
  FAIL func SS: clock skew 390.5 ps over 100 ps
  FAIL func SS: insertion delay 942.3 ps over 595 ps at u_tile_3/u_isect.g_bitmap[1].bypass_reg/CLK
  FAIL func FF: setup WNS -25.7 ps at u_tile_0/u_cfg.g_staging[3].lane_word[18]_reg/D
  FAIL func FF: hold WNS -134.8 ps at u_tile_0/u_isect.g_bitmap[3].segment[254]_reg/SI
  FAIL func FF: clock skew 325.2 ps over 100 ps
  FAIL func FF: insertion delay 698.6 ps over 595 ps at u_tile_3/u_isect.g_bitmap[1].bypass_reg/CLK

Shift mode gives the same hold, skew and insertion figures.
The worst skew and insertion lie at the tiles' ``bypass_reg`` of bitmap 1, whose
gated clock wire detours round the congested block (665 ps slew at TT in the tile's
own run), so they follow the tile's routing, not the top's tree.
Not run in this pass: ``make signoff`` as one command (its parts ran one by one),
the flat-timing and cell-mix fault targets, the scan shift simulation on the routed
netlists, and any post-route repair or ECO.

