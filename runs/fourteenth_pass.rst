Fourteenth pass: the clone trees signed off
===========================================

The thirteenth pass left its clone trees uncommitted: tile D19 failed sign-off's
``routing`` on one M2 marker beside bitmap level 3's SRAM, and the top T17 on it
failed clock slew at TT. This pass found the marker's cause in the route, closed
it in the tile's route stage (D20), bounded the top's clones by extent as well as
count (trials TC4, TC5), built the top on D20 (T18), and signed off both levels.

The tile's marker: D20
----------------------

Read on D19's routed database (a scratch script of the pass, not committed, that
lists the net's wire shapes): ``net5706`` leaves its driver ``wire5710`` on M2,
climbs to M3 at x 60.42 um, jogs on M2 to x 60.77 um and runs 27 um north on M3 on
the last track of the 1 um halo west of bitmap level 3's SRAM (x 60.768 to 60.786
um; the SRAM's obstruction starts at x 60.804 um), then east on M2 along the
SRAM's north side to its four loads. It goes round the SRAM, not over it. The
marker is the via at the foot of that M3 run: its enclosure ends 0.013 um from the
SRAM's obstruction, where M2 and M3 need 0.018 um. A wire on that track is legal
(0.018 um exactly), so the router may take the track and then has no legal place
for the via without moving the whole run; it held the marker from its 14th
iteration to its last, and through route repair trials R1 to R3, which cleared more and more
nets around it and laid the net the same way.

The tile's route stage now lays strips of 0.020 um on M2 and M3 along every SRAM
edge before global routing (``flow/tile/route.tcl``, 72 strips for nine SRAMs) and
takes them off after detailed routing (``flow/common/route.tcl``), so the last
track beside an SRAM is closed to wires and vias alike and the strips are not in
the routed database. Nothing else changed: D20 is D19's tree stage output routed
again (``make tile-views tile-gds``, 8 threads).

The detailed router reached 0 violations in its 8th iteration (D19: 1 at its last). Sign-off on D20
(``make signoff-tile``, 6 jobs): SIGNOFF PASS with 29 checks passed; ``routing``
passes, and sign-off's checker no longer finds the M4 corner marker at bitmap
level 0's pins ``rdata[73]`` and ``[74]`` that it found on D19.

==========================  ==============  ==============
Figure                      D19             D20
==========================  ==============  ==============
Setup at SS                 +16.1 ps        +26.4 ps
Hold at FF                  +7.2 ps         +0.9 ps
Port skew at SS             45.2 ps         45.7 ps
Clock slew at TT            56.4 ps         55.3 ps
Drop on VDD / VSS           0.50% / 0.66%   0.50% / 0.66%
Router violations           1               0
Cell area                   2,434.6 um2     2,432.6 um2
==========================  ==============  ==============

Hold at FF comes down to +0.9 ps with the new route; it passes, with little
margin.

The top's clones by extent: TC4, TC5
------------------------------------

T17's clock slew misses were at clones whose registers lie along one of the top's
bands: by the TT estimate (own STA of the tree stage's output on the placement
estimate, a scratch script, not committed), TC3's worst clone (clusters of 12)
drove 12 registers over 92.7 x 1.6 um. The top's tree stage now also halves a
clone along its longer side until its registers span at most
``TOP_CTS_GATE_REACH`` um (``flow/top/cts.tcl``). Trials of the top's tree stage
alone on T17's placement with D19's views (3 threads each), by the same TT
estimate:

=======  ===================  ==========  =========  ==================================
Trial    Clones               Gates       TT slew    Worst clone
=======  ===================  ==========  =========  ==================================
TC3      at most 12           475         59.7 ps    12 registers over 92.7 x 1.6 um
TC4      24, within 40 um     349         60.1 ps    20 registers over 27.5 x 18.4 um
TC5      16, within 40 um     445         35.3 ps    --
=======  ===================  ==========  =========  ==================================

TC3 ran on T16's placement. With the extent bound, the worst clones of TC4 are
compact and the slew comes from their load, 20 registers on one ``ICGx4``; with 16
they come to 35.3 ps. The top's tree stage takes 16 within 40 um. The south band's
branch (1,333 registers) then comes 19.8 ps late against its match on its spine's
first node (TC4: 12.2 ps), since more clones load it; the latest top register was
636.4 ps at the estimate in both.

Run T18: the top on D20
-----------------------

The top's flow with clones of 16 within 40 um on D20's views, ``make top-gds`` at 8
threads. Its tree stage made 443 gates (322 clones) and removed 1,284 builder
buffers below them; the south band's branch came 17.7 ps late on its spine's
first node, and the latest top register at 631.8 ps at the estimate. The global
route's overflow was 279, the detailed router reached 0, and the ECO's router 0
(28 minutes).

A first sign-off run of T18 (``make signoff-top``, stopped after its timing checks
had run) failed ``slack`` on one hold miss at FF, in both modes: -2.6 ps from
``u_xbar.first_bucket[61]`` to ``probe_bucket[5]``. The launch hangs on leaf 0's
east branch and the capture on leaf 1's west branch; at FF the capture's clock
comes 64 ps after the launch's (328.3 and 392.3 ps). The ECO stage had repaired hold to
its 10 ps margin before it routed its 1,511 hold buffers, and its own extraction
after that route read the same miss (-2.5 ps), which no stage after it repaired.

The top now has a hold stage between the tap balance and the route repair
(``flow/top/hold_swap.tcl``, ``make top-hold-swap``): on the ECO's extracted
wires at SS and FF, each register that launches a path within 5 ps at FF takes
the next slower Vt of the same layout where setup holds, as the tile's ECO stage
does, so no cell moves and no wire changes. The swaps moved from the tile's ECO
script to a shared one (``flow/common/vt_swap.tcl``); the tile's ECO with the
moved code, run again on D20's routed database, wrote a database identical byte
for byte to D20's. On T18 the stage swapped ``u_xbar.first_bucket[61]`` from LVT
to RVT: hold in functional mode from -2.6 to +6.4 ps, setup unchanged at +79.8 ps.
In shift mode, which the stage reads over the functional constraints as the
tile's ECO does, it read -1.4 ps at a path from the input ``key_data[6]`` that no
register swap can reach; sign-off, which reads each mode by itself, gave that
path +6.6 ps in the first run.

The tile's clock arrivals by kind
---------------------------------

Own STA of D20 (a scratch script, not committed; SS, propagated clock, no derate),
each register's clock pin by the cell that drives it, on the tree stage's output
with the placement estimate and on the final database with its extracted wires:

=======================  =====  =====================  =====================
Clock pins               Count  Tree stage, estimate   Final, extracted
=======================  =====  =====================  =====================
Clock gates' own pins    137    157.0 to 209.3 ps      171.7 to 229.2 ps
Registers on a gate      2,887  204.6 to 247.4 ps      219.6 to 273.2 ps
                                (mean 233.0)           (mean 251.7)
Registers on the tree    55     227.7 to 237.6 ps      245.1 to 257.8 ps
Registers on a far-sink  15     232.2 to 265.8 ps      252.8 to 283.5 ps
buffer
Registers on a band      21     241.7 to 276.7 ps      265.8 to 298.5 ps
buffer
=======================  =====  =====================  =====================

Nearly every register now hangs on a clock gate's clone. Inside one tile the pins
span 127 ps on the extracted wires: from the earliest gate's own pin
(``u_isect.g_bitmap[0].u_gate.u_icg_split_2``, 171.7 ps, whose 24 registers come
at 219.6 to 221.8 ps, 30 ps before the mean, after a 46 ps gate delay) to the bank's
port registers on the band buffers (``bank_rule[*]``, ``u_bank.read_valid``, up to
298.5 ps). Against the specification's budgets (the tile tree 255 ps to a flop, its
own spread within 60 ps) the mean meets the budget and the spread does not. The
flat setup skew's pair is of this kind across two tiles: a hop register on a
far-sink buffer in one tile (``isect_out_valid_reg``, 268.3 ps in D20) to the
earliest clock gate's pin in the next.

Trial K12, the tile's tree stage alone on D20's placement with clones of at most 12
registers (8 threads, estimate as above): 255 gate pins at 201.9 to 243.6 ps,
registers on a gate at 238.7 to 277.4 ps (mean 251.7 ps, 18.7 ps later than D20's
tree stage), band registers up to 293.6 ps. The span inside the tile comes to
92 ps against D20's 120 ps at the estimate, since each gate drives half the load,
but the tree comes later by the gates it adds. It was not routed.

After that stage, the route repair (829 s, nothing to clear) and the final stage,
sign-off on T18 (``make signoff-top`` with ``--record``, 6 jobs, 55 minutes): SIGNOFF
PASS with 29 checks passed, ``levels`` among them.

==========================  ==============  ==============
Figure                      T16             T18
==========================  ==============  ==============
Setup at SS                 +43.6 ps        +79.8 ps
Hold at FF                  +4.9 ps         +6.4 ps
Clock slew at TT            --              39.1 ps
Port skew at SS (clk)       --              35.2 ps
Drop on VDD / VSS           1.19% / 1.43%   1.22% / 1.52%
Router violations           0               0
Cell area                   4,225.0 um2     4,050.6 um2
==========================  ==============  ==============

Tap spread on the final database's extracted wires (``make top-taps-final``): 2.3 ps
at SS and 9.2 ps at FF (``taps_T18.txt``). Cell mix (``cell_mix_T18.txt``): 171,161
standard cells in the block (8 x 18,213 + 25,457), SLVT 0.5% of them, hold buffers
7.8% of the tile's cell area, 3.8% of the top's and 7.1% of the block's.

Flat timing of T18 with D20
---------------------------

``make signoff-checks`` on the two sign-off outputs (``flat_timing_T18.txt``):

==============================  =================  =================
Figure                          T17 with D19       T18 with D20
==============================  =================  =================
Setup at SS                     +49.1 ps           +73.7 ps
Hold at FF                      +3.8 ps            +2.2 ps
Skew at SS (hold bound)         186.3 ps           187.7 ps
Setup skew at SS                159.3 ps           153.1 ps
Hold pair, credited, SS         44.6 ps            108.7 ps
Skew at FF (hold bound)         122.3 ps           125.6 ps
Setup skew at FF                104.7 ps           97.7 ps
Insertion delay at SS           619.8 ps           607.7 ps
Insertion in the tiles, SS      448.2 to 604.3 ps  449.0 to 602.3 ps
Insertion in the top, SS        449.9 to 619.8 ps  452.0 to 607.7 ps
==============================  =================  =================

Skew and insertion delay still miss. The setup skew's pair is the same as T17's
(``u_tile_4/isect_out_valid_reg`` to ``u_tile_3``'s earliest clock gate, above);
the hold bound's pair at SS is now a top register to tile 7's latest register
(``u_xbar.g_probe[7].tile_valid_q`` to ``u_tile_7/u_bank.read_valid``, 108.7 ps
with the common-path credit), and the insertion delay ends at a top register of the
crossbar's hash stage (``u_xbar.hash_second_index_q[0]``). Both figures are now
rows of ``signoff/pending`` with their attempts: the latency budget with both trees
built to it (D17 with T15: 259.0 and 716.1 ps), the SRAM clocks matched to the
registers (D18 with T16: 224.4 and 682.4 ps), and the clock gates split into clones
at the leaves (D20 with T18). The table above of the tile's clock arrivals by kind
names what a next attempt has to move: the bank's port registers on band buffers
and the earliest clones' gate pins, both inside the tile. The other own checks
pass (reset, scan, the tile's final floorplan, the tap reports, the top's GDS), and
each fault run fails as it must.

One shared step
---------------

The tile's and top's tree stages created a clone in the same seven lines; both now
call ``clone_gate`` in ``flow/common/gate_collapse.tcl``. Run again with the shared
step in the same folder as the old script's rerun, the top's tree stage wrote a
database identical byte for byte; the tile's (8 threads, the whole chain again from
its floorplan in a second working copy) differed from the old script's rerun only
in the orientation of 4 cells, where two runs of the old script differ in 1: the
tree stage's mirroring step (``optimize_mirroring``) does not repeat exactly from
run to run at a fixed thread count. D20's
and T18's tree stages were taken as built for the shared step, and the stages after
them were not run again.
