Seventh pass: table read-back, the tile's edges and clock, hold at the top
=========================================================================

D9 and T9 left four classes open that each had one cause in the reports: setup on
the table read-back lanes, the router's violations and hold buffers at the bank
channel's south end, clock slew and port skew at the bank's port registers, and hold
on the top's result bus stages.
This pass fixed each at its cause and rebuilt the tile (D10) and the top on D9's
routed views (T10).

Table read-back
---------------

D9's worst setup path ran from the transfer's lane count through 500 ps of
buffering to every SRAM read register's lane mux and on to the east staging lanes:

.. code-block:: text

   u_walk.table_lane_reg/QN   0.412
   fanout5731 .. fanout5610   0.908   (18, 4, 7, 12, 24, 24, 24 loads)
   _15287_/Y                  1.277   u_cfg.g_east_staging[3].lane_word[24]_reg/D
   slack                     -0.063

The lane count was one register whose value picked a 32-bit lane out of every
word held for a table read, in nine SRAMs across the tile.
Each held word now shifts down a lane in each cycle of the transfer, and the
read-back always takes its low lane (``fb44153``), so the lane count reaches only
the staging lanes' enables.
The transfer takes the same cycles as before.
Bench, coverage and mutants pass at both levels; the tile has one new surviving
mutant, the shift enable of bitmap 0's read gate stuck at 1, which shifts a word
that nothing reads outside a transfer.

The tile's edge rows
--------------------

The SRAMs stand 1.5 um from the core's north and south edges, and the row between
an SRAM and the edge ran the tile's width.
D9's detailed placement put 340 hold buffers of the bank's inputs into the south
row under the bank, up to 20 um from the channel, strung in and out of it
(``hold6060`` at (100.3, 9.4) driving ``hold8322`` at (119.3, 0.5)), and the router
left 149 of its 249 violations in that corner.
The floorplan now cuts the edge rows under and over each SRAM, so that only the
pieces in the channels stay.

Far clock sinks
---------------

The tree builder hangs a register that stands alone in a channel on a level of the
tree high above it.
In D9, 38 registers were clocked from buffers more than 20 um away, the bank's
port registers at the bank channel's south end from 74 um, which gave 136 ps of
clock slew at TT and 65.9 ps of port skew.
The tree stage now gives every group of such sinks a buffer of its own at the
group's centre and feeds it from the tree level that brings it nearest the
registers' mean arrival, as it does for the SRAMs (``CTS_SINK_REACH``, 20 um).
D10's tree stage placed 13 such buffers, each within 15 ps of the mean at SS.

Tile D10
--------

D10 (commit of this record) is D9's outline with the three changes above.
Its global route after repair timed +14.1 ps setup and +0.8 ps hold (D9: -25.9 ps
setup), and the detailed router went 9,585, 3,215, 2,856, 798, 467, 353, 251,
217, 208, 188, 70, 66, 41 and 9 in iterations 0 to 13 (D9: 10,217 to 249).
Its route log was overwritten when a later make started the stage again by mistake
and was stopped at once; the counts above were read from it before that, and the
routed database and its reports are the original ones.

ECO trial on D9
---------------

The ECO stage (``make tile-eco``) was tried on D9 with the nets of the route stage's
249 violations added to the nets that it routes again (``ROUTE_DRC``), to see
whether they route clean from their guides.
Its repair changed 156 cells, and with 448 nets to route the detailed router had
5,249 violations after its iteration 0 and 1,471 after iteration 1, at about two
minutes an iteration, when the trial was stopped for machine time.
The stage was not put into the chain.

The same stage on D10, with its route stage's 9 violations (5 nets) added, changed
167 cells and routed 301 nets again; the detailed router had 2,333, 685 and 496
violations after iterations 0 to 2 and was stopped.
On both tiles the ECO's router starts over from its first iteration in every region
that it touches, which on this tile costs more than it mends, so the tile's final
stage still reads the route stage's database.

Hold at the top
---------------

T9's hold misses at FF were between result bus stages of neighbouring columns,
which the tree stage had met on placement wires:

.. code-block:: text

   u_xbar.g_result[1].second_rule_q[9]_reg/CLK   0.3385   (clk_branch_1_south_gated)
   u_xbar.g_result[2].second_rule_q[9]_reg/CLK   0.4260   (clk_branch_2_south_gated)
   slack (VIOLATED)                             -0.0415

The south branches of the two columns matched within 14 ps at SS on placement
wires, but routed, the longer route of column 2 came 88 ps later at FF.
T10 was the top on D9's routed views with repair on the global route's wires, as in
the tile.
Its hold repair there had not finished its first pass over 1,669 endpoints after 30
minutes, because each buffer it inserts is routed again globally across the whole
top, and the run was stopped.
The route stage now repairs design rules and setup on the global route, and hold is
repaired in the ECO stage on the routed top with its extracted parasitics, which the
final stage now reads.
T10 rerun so reached 0 router violations after iteration 6, with +81.1 ps setup and
-21.9 ps (SS) and -38.9 ps (FF) hold before the ECO; its ECO changed 2,059 cells,
and its router had 3,278 and 316 violations after iterations 0 and 1, then stopped
with ``DRT-1231`` on a pin of ``seed1[52]_reg`` and started again as the stage
provides.
T10 was stopped there, since D10 was ready and T11 on D10 was running.

Top T11
-------

T11 is the top on D10's routed views, with the route stage repairing design rules
and setup on the global route and the ECO stage repairing hold.
Its global route left 231 overflow and its detailed router reached 0 violations
after iteration 6.
Before the ECO, on extracted parasitics, setup was -8.4 ps at SS and hold -17.7 ps
at SS and -32.5 ps at FF; the ECO changed 2,170 cells, routed 4,101 nets again
(3,809, 517, 373, 7 and 0 violations in its iterations) and left +2.2 ps setup at
SS and +6.2 ps hold at FF.

Sign-off
--------

D10's sign-off was run whole, with ``--record``; T11's first without drc and lvs,
which then ran by themselves, and then whole, with ``--record``.

==============  ===============================  ===============================
Check           D10 (tile)                       T11 (top)
==============  ===============================  ===============================
setup           -19.1 ps at SS, ``cfg_addr[1]``  +2.2 ps at SS, pass
                to ``cfg_rdata[2]_reg`` (1
                endpoint)
hold            -25.8 ps at FF in shift mode,    +6.2 ps at FF, pass
                ``scan_en`` to 28 ``SE`` pins
routing         9 markers                        pass
drc             pass on sign-off's sample        pass on 471 of 2,354 windows
lvs             1 short, from the routing        pass, each tile traced to its
                markers                          pins
clocks          slew passes; port skew 50.13 ps  slew 69.3 ps at TT on 11 pins of
                                                 ``u_mgmt.core_request_clk``
electrical      2 slew misses (332.7 ps)         2 slew misses (328.8 ps)
ir              VSS 1.015% against 1%            VDD 3.59%, VSS 3.84% against 2%
goals           17,438 um2, pass                 227,934 um2, pass
==============  ===============================  ===============================

The tile's shift-mode hold misses lie on scan enable inputs, which the route
stage's hold repair does not see, since it times the functional mode only.
The top's drop is worst at the middle of tiles 4 and 1, at the one node where the
analysis injects each tile's 41.4 mW into the top's grid:

.. code-block:: text

   u_tile_4,VDD,M1,599.2600,106.5170,0.674870                        3.59%
   clkbuf_1_1__f_clk_branch_1_west_gated_net,VDD,M1,144.8280,80.1900,0.692907   1.0%, worst top cell

The top's own cells see at most 1.0%.
T9 read 1.05% on the same grid and the same tile pins, and why T11's tile nodes
read more was not found in this pass.

Flat timing, taps and cell mix
------------------------------

``make flat-timing`` on T11 with D10 (``flat_timing_T11.txt``) misses setup by 67.6
ps at SS at ``u_tile_5/cfg_rdata[2]_reg/D``, the register-port input that misses by
19.1 ps in the tile alone, and holds +5.2 ps at FF.
Its skew is 215.9 ps at SS and 138.8 ps at FF against 100 ps, and its insertion
delay 665.2 ps at SS against 595 ps.
Its first run counted the net of one tree buffer a tile that drives nothing (its
sinks had all moved to local buffers) as a net without parasitics; the script now
counts such nets apart, as their number of loads is zero.

The tap report now also runs on the final database with its extracted parasitics
(``make top-taps-final``, ``taps_T11.txt``).
The taps spread 21.9 ps at SS and 16.9 ps at FF, against 2.9 and 2.5 ps at the tree
stage, with tiles 4 and 5 latest; the tree stage balances the taps on placement
wires only.

``make cell-mix`` (``cell_mix_T11.txt``): hold buffers are 9.1% of the tile's cell
area, 5.2% of the top's and 8.4% of the block's; SLVT cells are 0.5% of the block's.

The top's layout checks
-----------------------

The top's drc ran by itself at 8 jobs and passed on sign-off's sample of 471 of the
die's 2,354 windows in 28 minutes, at 21.2 GB of memory in use at its peak; on T6
it had found 3,246 markers, most of them from the grid script's faults fixed since.
Its lvs, which on T6 grew past the machine's 47 GB, ran with sign-off 1.6d in 4.5
minutes at 10.6 GB and passed, with each tile traced to its pins and not checked
inside, so the ``tool:`` row is closed.
``make check-top-gds`` passed on T11: 318,905 components placed as in the DEF, and
the tile's cell equal to D10's GDS on 36 layers.
