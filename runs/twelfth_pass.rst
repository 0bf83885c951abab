Twelfth pass: SRAM clocks at the registers' mean, the tile signed off, and tap balance
=====================================================================================

The eleventh pass left the tile (D17) open on 6 router violations, and flat timing of
the top on it (T15) missing skew (259.0 ps) and insertion delay (716.1 ps), both at
a tile's bank SRAM clock pin, and the tap spread (21.7 ps at SS). This pass let the
tile's router run on, brought every SRAM clock of the tile to the registers' mean,
gave the top a tap balance step after its ECO, and built the tile D18 and the top
T16 on it.

Router iterations: R40
----------------------

D17's route stage stopped after its 20th detailed-route iteration (index 20 of
``-droute_end_iter 20``) with 6 violations. The counts of its last iterations were
4, 4, 4, 12, 7, 6, 6: the 17th, a wider rip-up, undid the 4 it had held since the
14th. R40 ran D17's route stage again on D17's tree stage output at 8 threads with
40 iterations. It repeated D17's counts to the 20th and reached none in the 21st
(an iteration of under a minute).

Trying again on the routed database instead (the tile's ECO stage routes nothing)
stopped both times in the router: with the marked nets' wires cleared, and with
nothing cleared, ``detailed_route`` on D17's ECO database stopped in its first
iteration with DRT-1231 on the tile input ``color_in[12]``, an M5 pin inside the die
that the route stage had reached. With ``-no_pin_access`` it stopped on DRT-0218
(guides not connected). The route stage now goes on to 40 iterations
(``ROUTE_ITERATIONS`` in ``flow/tile/tile.mk``).

SRAM clocks: X13
----------------

D17's tree stage hangs each SRAM's clock buffer on the register tree and moves its
input up the tree while that brings the SRAM nearer the registers' mean. The levels
within the 40 um move reach of an SRAM buffer are one or several stages apart: the
bank's SRAM buffer stood 60 um from the driver of its leaf's net and stayed there at
+77.4 ps at the estimate, since the next net within reach, ``delaynet_24_clk`` of
the delay chain above the register tree, clocked it about as early as the walk SRAMs
of levels 0 and 1 took it (-61 ps). Own STA on D17's extraction (a scratch script,
not committed) read:

=================  ==========  ==========  ===============  ==================
SRAM               D17 at SS   D17 at FF   D18 at SS        D18 at FF
=================  ==========  ==========  ===============  ==================
bank               +100.9      +70.2       -18.4            -17.6
bitmap level 0     -13.9       -5.8        -14.4            -4.1
bitmap level 1     -18.5       -10.8       -18.3            -8.3
bitmap level 2     -14.6       -6.4        -15.9            -6.0
bitmap level 3     -18.6       -11.4       -18.1            -8.6
walk level 0       -79.7       -40.0       -17.4            -7.3
walk level 1       -88.0       -49.3       -12.1            -1.9
walk level 2       +35.2       +24.9       -8.0             -4.7
walk level 3       +38.9       +29.1       -16.4            -7.6
=================  ==========  ==========  ===============  ==================

Clock arrival at the SRAM's clock pin less the mean of the tile's 2,978 registers,
in ps, on the flow's own extraction of the final database.

The tree stage now takes an SRAM that ends more than 10 ps late up to the first net
within reach that clocks it early, and puts ``BUFx2`` delay buffers in front of its
SRAM buffer while each brings it nearer the mean (``CTS_SRAM_DELAY_BUFFER``,
``CTS_SRAM_TOLERANCE``). Setup from and to the SRAMs had margin for the move: on D17
the tightest was 44.0 ps at SS into walk level 0, whose SRAM now comes later, and
its worst SRAM hold at FF after repair was +10.6 ps, at the bank, whose SRAM now
comes earlier.

- X13, first version: the delay buffers stood beside the SRAM buffer. All nine SRAMs
  came within 9 ps of the mean at the estimate, but the bank and walk levels 0 and 1
  tapped ``delaynet_24_clk`` through three 32 um branches, and the register tree
  below that net came 12 ps later against the mean: the far registers' local buffers
  read +46 and +48 ps (D17: +35, +36), the bank's registers 13 ps later. In the
  route stage the shift-mode hold repair then found the bank's scan enables 2.5 ps
  short of its 10 ps margin (D17: 9.6 ps) and put 95 buffers on the scan enable's
  tree, the global route left slew misses up to 446.5 ps there, and hold read
  -23.1 ps. Stopped in detailed routing.
- X13: the first delay buffer of each SRAM stands beside the driver of the net that
  it taps, so that net takes one short branch. At the estimate the SRAMs came -8 to
  +2 ps from the mean, the local buffers +20, +31, +1 and +34 ps, the worst port
  register +46.8 ps, setup +11.3 ps and hold +9.4 ps after repair; the tree stage
  put in 2,562 hold buffers (D17: 2,673). The bank takes 3 delay buffers, walk levels
  0, 1 and 3 two each, level 2 one. Its route stage, let go on to 40 iterations,
  left global-route timing at setup +26.5 ps and hold +7.0 ps after repair and
  reached no violation in its 21st iteration.

The ECO's hold swaps now take a 5 ps margin (``ECO_HOLD_MARGIN``), since T15's flat
timing read the tile's +0.3 ps at FF as the block's worst hold; X13 needed no swap
(hold +5.2 ps over both corners).

Run D18
-------

D18 is X13 through the whole tile chain, ``make tile-gds tile-views`` on commit
``a9996fe`` (stamps accepted after the settings were written into
``flow/tile/tile.mk``). Sign-off with ``--record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 80 s
   PASS  clocks       10 of 10 items passed, 264 s
   PASS  routing      6 of 6 items passed, 278 s
   PASS  ir           2 of 2 items passed, 401 s
   PASS  drc          3 of 3 items passed, 425 s
   SIGNOFF PASS pce_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==============  ==============
Figure                      D17             D18
==========================  ==============  ==============
Setup at SS                 +13.4 ps        +25.4 ps
Hold at FF                  +0.3 ps         +5.2 ps
Port skew at SS             48.4 ps         35.6 ps
Clock slew at TT            42.6 ps         39.4 ps
Drop on VDD / VSS           0.52% / 0.56%   0.46% / 0.56%
Router violations           6               0
Cell area                   2,470.7 um2     2,463.8 um2
==========================  ==============  ==============

The utilization stays what the floorplan gives: 36.7% of the core less the SRAMs
(pending row renewed).

Tap balance
-----------

The top's tree stage balances the eight taps on the placement's wires (T15: 2.9 ps
of spread), and the routed wires spread them (21.7 ps at SS, 17.4 ps at FF). Each
tile's tap has a leaf buffer (``BUFx12f``) and a tap buffer (``BUFx16f``) of its own,
and a swap of either between SLVT, LVT and RVT moves that tap alone, with no cell or
wire moving. On T15's ECO database at SS, an RVT leaf buffer made its tap 12.6 to
14.9 ps later and an SLVT one 6.3 to 7.3 ps earlier; an RVT tap buffer 5.3 to
5.4 ps later, an SLVT one 2.9 to 3.1 ps earlier.

A stage after the top's ECO (``flow/top/tap_balance.tcl``, ``make
top-tap-balance``) measures each tap under the nine pairs of flavors on the ECO's
extraction at SS, takes the target arrival that leaves the least spread, and swaps
each tap's pair to its nearest. On T15's ECO database (trial, not committed as a
run) it swapped 8 buffers and gave:

=============  ================  ================
Tap spread     T15               T15 balanced
=============  ================  ================
SS             21.7 ps           2.8 ps
FF             17.4 ps           7.6 ps
=============  ================  ================

Setup at SS went from +39.1 to +50.6 ps, since the early taps had bound the paths
into the tiles.

The top on D18: T16
-------------------

T16 is the top built by ``make top-gds`` on D18's views, from synthesis, since the
tile's views are inputs of every top stage. Its route stage ended with no violation;
its global route read setup -1.4 ps after repair (T15: +20.4 ps), which the ECO
took to +43.1 ps at SS with hold +5.1 ps at FF on its own extraction.

- T16a, the first ECO (6 detailed-route iterations, commit ``a9996fe``): in its 2nd
  iteration the router stopped on ``u_result.entry_fields[100]_reg/SE``, a pin left
  without an access point (DRT-1231, at 330 violations after the 1st). The ECO
  cleared that net's wire (``net9178``) and started the router again, which then
  held 288 violations from its 4th iteration to its 6th: 179 shorts, 144 of them on
  M2, and end-of-line and spacing markers, 198 of the 288 in the east end's south
  corner (x 1,000 to 1,067 um, y 0 to 40 um), among the output FIFO's entries.
  Sign-off of T16a's final database with ``--only`` on its timing, clock, drop and
  level checks passed all ten: setup +44.7 ps at SS, hold +5.1 ps at FF, drop
  1.19% on VDD and 1.43% on VSS, and ``levels`` now passes on D18.
- The ECO again with 20 iterations (commit ``1ecdda7``) repeated T16a's start and
  restart, and held the same 288 from the 4th iteration to the 20th.
- A route repair (``flow/top/route_repair.tcl``) on the tap balance's database
  cleared the wires of the 368 signal nets named in those violations and routed
  them again from their guides: 1,278 violations after its first iteration, none
  after its sixth (25 minutes at 8 threads). It is the stage ``make
  top-route-repair`` of commit ``723fbfc``, whose output was taken from this run of
  the same script on the same inputs (stamp accepted), and the final stage reads it.

The tap balance on T16's ECO database swapped 10 buffers and took the tap spread
from 22.4 to 2.9 ps at SS. On the final database after the route repair, the tap
report reads 2.8 ps at SS and 8.7 ps at FF (``taps_T16.txt``).

Sign-off of T16 with ``--record`` (``make signoff-top``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 127 s
   PASS  routing      6 of 6 items passed, 660 s
   PASS  ir           2 of 2 items passed, 1037 s
   PASS  drc          3 of 3 items passed, 3036 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS chambray_pce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ==============  ==============
Figure                      T15             T16
==========================  ==============  ==============
Setup at SS                 +39.1 ps        +43.6 ps
Hold at FF                  +8.6 ps         +4.9 ps
Drop on VDD / VSS           1.23% / 1.40%   1.19% / 1.43%
Router violations           0               0
Tap spread at SS / FF       21.7 / 17.4 ps  2.8 / 8.7 ps
Cell area                   4,238.0 um2     4,225.0 um2
==========================  ==============  ==============

Own checks on T16 with D18
--------------------------

- Flat timing (``flat_timing_T16.txt``) passes setup (+51.3 ps at SS) and hold
  (+4.9 ps at FF) in both modes. The skew is 224.4 ps at SS and 135.7 ps at FF, and
  the insertion delay 682.4 ps at SS, both still misses. With the tile's SRAMs
  balanced, neither ends at a tile any more. The hold skew's pair is two core-side
  registers of the register port at the west end, ``u_mgmt.core_wdata_q[8]_reg``
  (530.8 ps early) and ``u_mgmt.core_wdata_q[19]_reg`` (671.0 ps late), and the
  latest sinks are the crossbar's ``u_xbar.g_result[*].second_rule_q[1]_reg`` (up to
  682.4 ps late). The tiles' registers reach 639.9 ps late: the tile tree's mean
  (278.6 ps at SS, sign-off's ``clock_latency_ns``) is over the 255 ps of the
  specification's latency budget. Neither the top's register branches nor a
  shallower tile tree was tried in this pass.
- Hold buffers are 8.1% of the tile's cell area, 4.7% of the top's and 7.5% of the
  block's; SLVT cells are 0.5% of the block's (``cell_mix_T16.txt``).
- The four-state reset simulation, scan shift through every chain, the tree
  stage's tap report and the floorplan check (utilization 36.7%, open under its
  pending row) pass, and each fault check run fails as it must (cell mix, reset,
  scan, taps). These were run before the route repair on T16's ECO database, whose
  cells the repair does not change.
- The top's GDS check on T16's final GDS passes (319,696 components placed as in
  the DEF, the tile's cell equal to D18's GDS), and its fault check fails as it
  must.
