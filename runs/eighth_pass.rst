Eighth pass: register reads, shift hold, input slews and the top's drop
=======================================================================

D10 and T11 left, besides the tile's router violations, six classes with a cause in
the reports: setup from the tile's ``cfg_addr`` port, hold in shift mode on scan
enables, port skew, the top's clock slew on one gated clock, the top's static drop,
and flat timing on the same ``cfg_addr`` input.
Reading the flat paths added a seventh: the top drove the tiles' inputs with slews
that nothing checked.
This pass fixed each at its cause, rebuilt the tile three times (D11 to D13) and
the top on D13 (T12), with a trial of the top's flow on D10's views (T12x).

Register reads
--------------

The tile answered a register read in the cycle after its request, with the lane
select decoded from the ``cfg_addr`` port, whose budget leaves 800 ps:

.. code-block:: text

   cfg_addr[1] (in)           0.503   input delay 200 ps after the mean
   input3878 .. fanout5611    0.990   (5, 3, 4, 18, 24, 24 loads)
   _18826_/Y                  1.231   cfg_rdata[2]_reg/D
   slack                     -0.019   run D10, SS

In flat timing (T11) the same path missed by 67.6 ps, 91 ps of it in the tile's
input buffer behind the top's 122 ps edge.
The tile now registers the read's address and answers a cycle later; writes keep
their answer in the next cycle.
The top's done bus already waits for each addressed tile's answer, so nothing else
changed.
Bench, coverage and mutants pass at both levels.

Hold in shift mode
------------------

The flow's hold repair ran on the functional constraints only, which hold
``scan_en`` at 0, so the scan enable and chain paths were never repaired; D10 missed
by 25.8 ps at FF on 28 SE pins.
The tile's tree and route stages now repair hold a second time on the shift mode's
constraints (``flow/common/shift_hold.tcl``).
In D13 the tree stage found 24 endpoints at -24.6 ps and repaired them with 4
buffers; sign-off passes hold in both modes.

Input slews at the tiles
------------------------

The tile's Liberty views carried no ``max_transition`` on their inputs, so neither
the top's repair nor its sign-off checked the slew that the top brought to a tile.
On T11's extracted parasitics the worst input slews per bus at SS were:

.. code-block:: text

   probe_colors 319.9   cfg_wdata 256.5   probe_group 242.1   cfg_addr 214.5
   isect_in 162.4 (the hop)   rst_n 126.2   scan_en 122.4   scan_in[3] of tile 7 6,877

The tile's views now give every input but the clock a ``max_transition``: 80 ps, and
200 ps on the hop inputs, whose plain M6 wire the top cannot buffer.
A trial that set the same slews as input transitions in the tile's constraints failed
sign-off's ``sdc`` check, which wants a driving cell on every input (D11), so the
constraints keep the ``BUFx2`` driver and the limits stand in the views alone.
The top now keeps the hop nets from every repair (``dont_touch``), because with the
new limits its placement repair buffered one tile pair's hop, which the hop stage
then refused (T12x, first try).

Clock gates and far sinks
-------------------------

D11 clocked the east staging lanes' registers 41 to 57 ps after the mean at SS, and
32 of its 1,635 port registers missed the 50 ps port skew.
The tile's tree stage now moves a clock gate whose registers come more than 5 ps late
up the tree, as it already did for the SRAMs' and far sinks' buffers.
D12 did that with no limit on the new wire: its local buffers went up to the
register tree's root over 60 to 109 um of wire, which the placement's estimate (M5
wire) put on time and the global route 100 ps late, and D12's global route missed
setup by 197.3 ps and hold by 150 ps before repair.
D12 was stopped in detailed route.
A move now stops where the new driver would stand more than 40 um away
(``CTS_MOVE_REACH``).
In D13 three of the east staging lanes' gates moved up: their registers were
estimated 4 ps early at placement and came 34 to 37 ps late in sign-off, within the
port skew.
The far sinks' buffers stay on their leaves, 41 to 62 ps late at placement, and five
of their port registers miss the port skew, worst ``field_start_reg`` and the
``u_walk.stage_valid`` registers (68.5 ps).
The placement's estimate of the tile's clock wires is thus still 30 to 40 ps short
wherever a clock net leaves its region.

The top's tree stage now gives registers more than 30 um from their buffer a local
buffer of their own before the branches are matched (``flow/common/local_buffers.tcl``,
shared with the tile); T12's tree stage placed 33.

The top's drop
--------------

The drop analysis feeds a hardened block at the middle of each of its supply pin
shapes, and the tile's pins were one shape a strap, so each tile's 41.4 mW went in
along one line across its middle, and T11 read 3.59% on VDD there.
The same analysis of T11, rerun by hand with each strap's pin cut into 10.8 um
shapes, read 1.15%, its worst node then a top cell at (144.8, 80.2) um.
The tile's pdn stage now writes one pin shape per 10.8 um of each strap, the pitch at
which the top feeds it, so that the top's analysis takes the tile's current at its
feed points, as the tile's own analysis is fed.

Tile D13
--------

D13 is the tile on this pass's RTL and flow (D11 ran before the register read and
the gate moves, D12 was stopped); sign-off gives SIGNOFF OPEN with 23 checks passed.

==============  =================================================================
Check           D13 (sign-off, ``--record``)
==============  =================================================================
slack           pass: setup +7.2 ps at SS, hold +0.1 ps at FF, both modes
ir              pass: VDD 0.69%, VSS 1.00% against 1%
clocks          port skew 68.5 ps at SS against 50 on 5 of 1,644 port registers,
                worst ``u_walk.stage_valid[1]_reg``; clock slew passes
electrical      9 slew misses at SS, worst 330.4 ps at ``fanout5910/A``
routing         17 router violations in the hop channel (x 55 to 61 um), at the
                M5 straps' via stacks and bitmap level 3's SRAM pins
lvs             5 shorts, those of the router violations
drc             2 'M4 may not bend' (M4.AUX.3) at (55.68, 22.94) um, at the short
                between VDD and ``net5269``
goals           17,438 um2, pass
==============  =================================================================

The detailed router now runs to iteration 20; D13 came to iteration 13 with 55
violations and stayed at 17 from iteration 17.
Cell area is 2,548.3 um2, 37.9% of the core less the SRAMs against 48%.

Top T12
-------

T12 is the top on D13's routed views; sign-off gives SIGNOFF OPEN with 27 checks
passed, open on ``drc`` and ``levels``.
Its tree stage placed 33 local buffers; its route stage ended with no router
violation, and its ECO stage repaired 2,102 cells and hit one pin without access
(``DRT-1231``), whose net it routed again from scratch.
The ECO's router then ended at iteration 6 with 404 markers of its own, 327 of them
in the block's south-east corner (x 1,000 to 1,060 um, y 0 to 40 um), round the
result FIFO.
Sign-off's own checker, run afresh on the final database, finds none of them, and
its LVS, which would see a short, passes; the layout picture marks the router's
count.
A trial of the top's flow on D10's views (T12x) routed with no violation and was
not taken further.

==============  =================================================================
Check           T12 (sign-off, ``--record``)
==============  =================================================================
slack           pass: setup +44.5 ps at SS, hold +6.9 ps at FF, both modes
clocks          pass, clock slew included (T11: 69.3 ps at TT)
electrical      pass (T11: 2 slew misses); the tiles' inputs hold their limits
ir              pass: VDD 1.21%, VSS 1.33% against 2% (T11: 3.59% and 3.84%)
routing, lvs    pass
drc             8 markers in sign-off's sample of windows, all inside tiles 0 and
                4 at the tile's own markers of D13
levels          open while the tile is
goals           227,934 um2, aspect 4.997, pass
==============  =================================================================

Flat timing, taps and cell mix
------------------------------

``make flat-timing`` on T12 with D13 (``flat_timing_T12.txt``) passes setup (+18.7
ps at SS) and hold (+1.6 ps at FF) in both modes; T11 with D10 missed setup by 67.6
ps on the register read.
Skew is 244.6 ps at SS and 149.6 ps at FF against 100 ps, and insertion delay 687.8
ps at SS against 595 ps, both worse than T11's 215.9 and 665.2 ps; the largest
insertion is at the top's ``probe_colors`` registers, and the tiles' registers
range from 490.0 to 684.8 ps.
The tap report on extracted parasitics (``taps_T12.txt``) gives a spread of 18.0 ps
at SS and 14.8 ps at FF (T11: 21.9 and 16.9), within the specification's 20 ps and
over the tile budget's 10 ps.
The cell mix (``cell_mix_T12.txt``) counts 184,052 cells in the block; hold buffers
are 11.2% of the tile's cell area (D10: 9.1%) and 10.2% of the block's, over the 10%
target: D13's tree stage inserted 2,880 hold buffers where D11's inserted 2,436,
and why is not yet read from the paths.

``make views`` wrote the hand-off views of D13 and T12; the tile's Liberty views carry
the input limits (1,198 inputs), and the block's give the clock insertion delays that
the integration guide lists.

Not done in this pass
---------------------

The tile's router violations in the hop channel, and with them its LVS and DRC
markers, which also show in the top's DRC sample; the far sinks' port skew; the
skew and insertion delay of flat timing; the hold-buffer share; and the release run.
Run D13's tree stage log was overwritten when a ``make signoff-checks`` at another
thread count began to rebuild the tile (stopped in its tree stage, the tile's
placement rebuilt at 8 threads and its tree stage's output, unchanged, taken as
built); the figures above from that log were read before.
