Sixth pass: 1,024 groups, a compact tile and the top on it
==========================================================

The group count went from 1,280 to 1,024, the planned value, so that each tile has
four bitmap SRAMs in two levels and the hop carries 1,061 bits.
The tile outline was then redesigned from the macros and from what the channels
must carry, judged at the placed global route, and the chosen tile was built to
GDS.
The top was rebuilt on it with the two strip-crossing paths of the fifth pass
registered or localized in the RTL.

Group count
-----------

At 1,024 groups the tile's synthesized netlist holds 10,583 cells and 1,610 um2 with
the scan flops counted at their scan size, against 12,249 cells and 1,895 um2 at
1,280.
The reference model and the cases follow the package's value, and bench, coverage
and mutants pass at both levels with the same survivors as before (tile 27 of 30
mutants and 19 of 20 control mutants, top 28 of 30 and 18 of 20).

Tile outline
------------

Every SRAM blocks M1 to M4 and the tile routes only up to M5, which runs north to
south, so no horizontal wire can cross an SRAM.
The new packing puts both bitmap levels round one hop channel that runs the tile's
whole height, with trie levels 3 and 2 facing it from the trie row, and the bank
and trie levels 1 and 0 in their own channels east of the stack.
Every east-west signal between the hop channel and those channels then crosses a
band between the stack and the trie row.
The band's height was the deciding figure:

=========  =====  ========  ==========  ===========  =========================
Trial      Band   Hop       Die         Die area     Placed global route
                  channel                            overflow
=========  =====  ========  ==========  ===========  =========================
F1         3.6    27.05     121.2 x     17,243       20,081 (M2 15,329)
                            142.3
F3         9.0    27.05     121.2 x     17,897       11,116
                            147.7
F2         12.0   27.05     121.2 x     18,293       5,463 (M2 4,394)
                            150.9
F4         16.0   27.05     121.2 x     18,747       2,636
                            154.7
F5         16.0   21.65     115.6 x     17,879       3,679
                            154.7
F6         18.0   26.05     122.0 x     19,375       9
                            158.8
F7         18.0   21.65     116.9 x     18,552       496
                            158.8
F8         20.0   21.65     116.9 x     18,806       458
                            160.9
=========  =====  ========  ==========  ===========  =========================

All trials ran at 6 threads on the flow of this pass (F1 at 8), with a pin channel
of 7.5 um and edge bands of 1 um except F6 to F8 (9.5 um and 2 um).
Sizes are in um and um2.
The worst bins of F1 and F2 lie over the east bitmap column and trie levels 2 and
1, where the global router laid wires straight across the SRAMs.
Their nets are the table write data from the staging register in the hop channel to
the bank and to trie levels 1 and 0 (``wd_in``, 128 and 64 bits, through
``wire*`` and ``load_slew*`` repair buffers), their read data, and the walk from
trie level 1 to level 2.
About 500 signals cross, which at about 35 usable M2 and M4 tracks a micron needs a
band of about 15 um.

F6's band was kept for a first whole build (D6), and its route stopped in iteration 0
with ``DRT-0255`` on every pin of the two flipped level 1 bitmap SRAMs: a 46.8 um
SRAM flipped north to south has its pins half an M4 track off when its origin is
snapped as for an upright one.
Flipped SRAMs now snap to their own track origin, and the floorplan check tests
that every macro pin lies on a track of its layer.

The band exists because the table write data and read data of the bank and of trie
levels 1 and 0 crossed it 128 and 64 bits wide, although the register port is 32
bits wide.
The RTL now gives those SRAMs a copy of staging lanes 0 to 3 beside them and moves
every trie and bank read a 32-bit lane a cycle, so that two 32-bit buses cross.
With it, a 4 um band (F9) still overflowed by 179, in the band where it meets the
hop channel; the nets there were scan chain links: a stitch column that took flops
of both the hop channel and the bank channel zigzagged across the east bitmaps at
every step.
Chains now take each channel's flops in a pass of their own, and F9 then overflowed
by 20.

=========  =====  ==========  ===========  ===============  =========================
Trial      Band   RTL         Die area     Chains           Placed global route
                                                            overflow
=========  =====  ==========  ===========  ===============  =========================
F9         4.0    lanes       17,438       by column        179
F9         4.0    lanes       17,438       a channel a      20
                                           pass
=========  =====  ==========  ===========  ===============  =========================

Tile D7
-------

D7 is F9 built whole at 8 threads (commit ``3a8ea6a``): 121.18 x 143.91 um,
17,438 um2, within the 17,500 um2 goal, which sign-off's ``goals`` check passes.
Utilization is 35.3% of the core less the SRAMs after the tree stage (2,373 um2 of
cells), against 48%.
The hop budgets of this pass (below) left 2,797 hold buffers, 8.6% of the cell area.
The detailed router went 8,527, 2,892, 1,026 (iteration 3), 650, 600, 508, 360,
250 and 223 after iteration 12, where the stage stopped, all of them where the band
meets the hop channel (x 50 to 70 um, y 90 to 100 um).

``make signoff-tile`` on D7 gave SIGNOFF FAIL with 21 checks passed:

==============  =================================================================
Check           D7
==============  =================================================================
goals           pass: die area 17,438 um2 against 17,500
slack           setup -243.8 ps at SS, ``u_walk.table_lane_reg`` to
                ``u_cfg.g_east_staging[1].lane_word[22]_reg`` through BUFx2 fanout
                trees (391 endpoints); hold -10.2 ps at FF on a scan link, -5.8 ps
                at SS on ``isect_in[146]``
routing         223 markers at the band's west end
drc             9 markers (M4.S.2 8, V4.S.1-2-3 1) at (59.9, 95.3) um, on 39 of
                195 windows
lvs             23 shorts, from the routing violations
clocks          clock slew 81.6 ps at TT on 11 pins against 60
electrical      155 slew misses at SS, worst 476 ps
ir              error: the feed points in ``signoff/`` were still D5's
==============  =================================================================

With the feed points regenerated from the top's grid on D7 (T8's floorplan), the
drop was 16.2% on VDD and 15.7% on VSS at trie level 0, against 1%.
The top could land via stacks on the tile's straps only in the 16 um gap at the
tile's middle (253 points a net between y 66 and 78 um), because the hop rows
covered half of the M6 tracks everywhere else, and trie level 0 stands 50 um from
there.
The drop read 0.70 V at the feed points, 0.67 V at the south edge and 0.59 V at the
north-east corner.

The setup miss appeared between the tree stage (+1.0 ps, placement wires) and the
global route (-151.8 ps), because the repair buffers were sized for placement
wires, and the route stage does not repair.

Tile D9
-------

D9 takes three fixes from D7:

* The hop rows leave a 5 um gap every 10.8 um, one of them on the middle, each wide
  enough for a pair of the top's M8 straps and their via stacks. On a top floorplan
  with D9's abstract the top's grid feeds the tile at 13 heights from 6 to 138 um,
  299 points a net. Level 0 takes 93% of the tracks left to it and level 1 86%.
* The route stage repairs design rules, setup and hold on the global route's wires
  (``GROUTE_REPAIR``), with the router following the edits.
* The route stage runs up to 24 iterations.

Its first route stopped with ``GRT-0232`` in the incremental global route after
repair, which stopped on the overflow (60) that the first global route had allowed,
also with ``-allow_congestion``; the stage now routes globally a second time after
repair.
Repair took setup at global route from about -150 ps (D7) to -25.9 ps, and the
second global route left 173 overflow.
A run with 24 detailed-route iterations was stopped in iteration 15, because from
iteration 13 on each took about 10 minutes; the stage now stops after 13.
D9 (commit ``afac0e1`` with ``ROUTE_ITERATIONS`` 13, as in ``c2e9dc9``) ended with
249 router violations.

``signoff run`` on D9 gave SIGNOFF OPEN, with 22 checks passed and every failure on
the pending list:

==============  ========================  ==========================================
Check           D7                        D9
==============  ========================  ==========================================
goals           17,438 um2, pass          17,438 um2, pass
ir              16.2% (feed points of     0.92% on VDD, pass (299 feed points a net)
                D7's top), fail
slack, setup    -243.8 ps at SS           -63.2 ps at SS, same lanes (250 endpoints)
slack, hold     -10.2 ps at FF            -18.2 ps at FF in shift mode, scan_en to
                                          ``u_bank.read_valid_reg/SE`` (4 endpoints)
routing         223                       232
drc             9 markers                 13 markers, M4 at the bank channel's south
                                          end and at the band
lvs             23 shorts                 31 shorts
clocks          slew 81.6 ps at TT        slew 136.3 ps at TT, port skew 65.9 ps, at
                                          ``bank_valid_reg``
electrical      155 slew misses           33 slew misses
cell area       2,373 um2                 2,413 um2 (35.9% of the core less SRAMs)
==============  ========================  ==========================================

The run was made with ``--record``, so ``runs/signoff.csv`` now holds D9's figures.

Hop budgets
-----------

On the first 1,024-group tile the tree stage put 3,871 hold buffers (11.8% of the
cell area), one or two on every hop input.
At FF the hop registers' gated clock came 26.7 ps after the tile's mean, against
which the budgets count, so a hop input at 15 ps missed hold, while the tile's own
register, AND gate and driver held ``isect_out`` for 65 ps after the mean against
the 30 ps that the output budget asked.
The budgets moved to 35 ps on the inputs and -50 ps on the outputs, which keeps the
20 ps tile-to-tile allowance, and the same tile's tree stage then left 2,725 hold
buffers, 8.6% of the cell area.

Top
---

The top's floorplan now lets the bands grow where the row of tiles is too wide for
5:1 at the bands' minimum, with 9 um channels: 1,067.256 x 213.570 um, 227,934 um2,
aspect 4.997.
T8 and T8b, on D7, stopped at once in detailed route with ``DRT-0073``: no access
point for ``u_tile_0/walk_in_active`` (M4) and then ``walk_in_color[2]`` (M2).
The grown south band was first a multiple of the M6 pitch (34.816 um) and then of
0.576 um (35.136 um), which put the tiles' M4 and then M2 side pins off the top's
tracks; ASAP7's M2 tracks repeat with the row height.
The band now steps by 8.64 um (34.56 um).

T9 ran on D9's abstract with D7's timing views, since D9 was still routing.
Its global route left 261 overflow (249 on M6 over tile 0's output pin columns,
where the guides for those nets are replaced), against T7's 3,284, with setup +4.5
ps and hold -30.9 ps at global route.
The detailed router went 7,913, 1,015, 500, 8, 1, 1 and 0 after iteration 6.

=========  ==============  ===============  ===================
Run        Overflow        Router, it. 1    Router, end
=========  ==============  ===============  ===================
T6         3,100           --               1,351 (it. 19)
T7         3,284           4,742            2,265 (it. 15)
T9         261             1,015            0 (it. 6)
=========  ==============  ===============  ===================

Sign-off of T9
--------------

T9's sign-off was run without bench, gate-level simulation, coverage, mutants,
``drc`` and ``lvs``, with D9's routed views in place of the abstract that T9 was
laid out with:

==============  =============================================================
Check           T9
==============  =============================================================
slack, setup    +75.1 ps, passes at SS, TT and FF in both modes
slack, hold     -41.5 ps at FF, -31.6 ps at SS, from
                ``u_xbar.g_result[1].second_rule_q`` to ``g_result[2]`` (472
                endpoints at FF), timed by the tile's views
clocks          every item passes (clock slew 59.5 ps at TT)
routing         every item passes
ir              1.05% against 2%, pass
levels          fail: no run of the tile's own in the default folder has judged
                its GDS (D9's ran from another checkout)
crossings       pass
electrical      29 slew misses at SS, worst 398 ps at ``colors[22]_reg/D``
macros          fail: the tile's obstructions on the Vt marker layers differ
                from the abstract T9 was laid out with (written at D9's grid
                stage)
==============  =============================================================

Not run in this pass
--------------------

The top's ``lvs``, which is to run again once the tile passes drc and lvs; flat
timing, the cell mix, the tap report and the scan and reset checks on the new
levels; ``make views`` on them.
The route log of D9 holds lines of a route that was stopped and written to the same
file, so its iteration counts are read from the stage's reports instead.
