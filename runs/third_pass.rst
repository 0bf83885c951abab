Third pass: lane-by-lane read-back, hop budgets, ECO stage and top grid
======================================================================

The second pass (D2, T2) left the tile's bitmap channel unroutable and its
table read-back 533 ps short.
These runs rebuilt the tile from the RTL of ``6ee0349`` onwards and the top from
that tile's views, with ``make tile-gds tile-views`` and then ``make top-gds``.

Lane-by-lane read-back (R14)
----------------------------

The 256-bit AND-OR of the five bitmap words ran the stack's height into the
staging register.
Each bitmap word read for a table command is now held in a register beside its
SRAM and moves into the staging register over a 32-bit bus, one lane a cycle.
The write data still come straight from the staging register.

=====  ========================================  ========  ===========  ==========
Run    Tile at detailed placement                WNS       Overflow     Cell area
=====  ========================================  ========  ===========  ==========
R13    256-bit read-back, 0.25 margin            +0.1      1,554        1,996 um2
R14    lane-by-lane read-back, 0.10 margin       +3.3      0            2,636 um2
=====  ========================================  ========  ===========  ==========

R14's overflow is the global router's after its extra iterations at the route
stage's margin, which ``dplace.tcl`` now also uses (it used 0.25).
Placed utilization rose from 10.2% to 13.4%, because of the 1,280 read registers.

Hold cost (C4, C5)
------------------

The staging register and a new wipe flag never change at an edge that writes a
table word, so the constraints take the hold check off their 1,664 paths to the
SRAM data pins.
An assertion in ``pce_tile_cfg`` checks the rule in every RTL run.
It fired in the bench on a staging load in a write slot and on a wipe flag that
falls with the last clear write, both deliberate faults.

The tree stage still reported 2,532 hold endpoints (C4), and the database held
6,405 ``hold<N>`` buffers, 14.7% of the cell area.
With those buffers removed from C4's database, FF hold missed at 1,685 endpoints,
1,280 of them ``isect_in`` inputs::

  -5.0  208.3 v input external delay
  ...
   1.0  241.4 ^ u_isect.g_bitmap[2].segment[188]_reg/CLK (SDFHx1_ASAP7_75t_L)
 -24.3   slack (VIOLATED)

The hop registers hang on gated subtrees that the tree builder left about 30 ps
after the tile's mean arrival at FF, and the hop's -5 ps minimum budget put the
input 5 ps before it.
The tile-to-tile allowance in the budgets was 40 ps for a 20 ps tap spread; the
top's taps spread 3.3 ps (T2), so the allowance is now 20 ps with the taps held to
10 ps, and the hop's minimum budget is +15 ps and the walk's +10 ps.

=====  ====================================  ============  ============  ============
Run    Tree stage                            Hold bufs     Cell area     Hop inputs
=====  ====================================  ============  ============  ============
C4     write data exception, hop -5 ps       6,405         14.7%         about 4,100
C5     and hop +15 ps, walk +10 ps           4,018         9.8%          2,464
=====  ====================================  ============  ============  ============

Buffers are counted in the database and attributed to their first driver.
About 1,000 of the remaining buffers sit on scan links between neighbouring flops.
The routed tile (D4) holds 4,172.

Tile route and ECO (D3, D4)
---------------------------

After the tree the global route overflowed at 10 places (1,317 in D2), and its
timing read -58.9 ps setup and -15.7 ps hold.
The detailed router converged slowly (D3)::

  [INFO DRT-0199]   Number of violations = 19607.
  [INFO DRT-0199]   Number of violations = 12587.
  [INFO DRT-0199]   Number of violations = 11287.
  [INFO DRT-0199]   Number of violations = 8443.
  [INFO DRT-0199]   Number of violations = 7597.

That run was stopped after iteration 4, about 8 minutes an iteration.
D4 stops the route stage after iteration 3 (8,443) and hands the layout to the new
ECO stage (``flow/common/eco.tcl``).
Of the 8,443, 3,431 are end-of-line keep-outs and 2,269 shorts on M2 to M4, nearly all in
the east halves of the level 0 and level 1 blocks of the channel, where the hop's
input pins, their input and hold buffers and the east SRAM's pin wall meet.

The ECO stage repairs on parasitics extracted in a session of its own, then routes
the edits.
Its detailed route starts again from iteration 0 over the whole tile, which on
this dirty layout undid the route stage's progress::

  eco: net13393 rerouted from scratch for u_isect.g_bitmap\[3\].read_word\[145\]_reg/SE (DRT-1231)
  [INFO DRT-0199]   Number of violations = 19773.
  ...
  eco: detailed route done at 24:54, 16033 violations

=====  =====================  ==========  ==========  =========  ========  ==========
Run    Point                  Setup SS    Hold FF     Slew SS    Router    Hold bufs
=====  =====================  ==========  ==========  =========  ========  ==========
D2     routed                 -533        -146        555        48,297    6,948
D4     routed, before ECO     -69.6       -9.6        126        8,443     --
D4     after ECO              -82.6       +9.3        17         16,033    4,172
=====  =====================  ==========  ==========  =========  ========  ==========

Setup, hold and slew are the ECO stage's own figures on extracted parasitics; D2's
are sign-off's.
The setup miss after the ECO is on paths detoured round the violations.
The picture ``tile_route.png`` marks the 16,033 violations.

The next changes are to spread the hop's input pins into the level gaps, away
from the east SRAM's pin wall, to clock the hop registers at the tile's mean so
that their inputs need no hold buffers, and to let the ECO stage's router resume
rather than restart.

Top tree stage
--------------

The tree stage repaired with ``scan_en`` and ``test_mode`` held at 0 by case
analysis, so the split clock gates' test enables had no buffers (1.48 ns at
sign-off in T2).
It now repairs with both released, with a 20% margin and a fanout limit of 32,
and again after hold repair.
On T2's placement, judged with OpenROAD at placement parasitics:

=============  ===========  ===========  ============  ============
Stage output   func SS      func FF      shift SS      shift FF
=============  ===========  ===========  ============  ============
Before         461 slews    122          461           122
After          0            0            0             0
=============  ===========  ===========  ============  ============

The stage added 624 buffers (91 before), and its setup and hold results did not
change (-306.8 ps setup, 1,037 hold buffers on T2's placement).
The crossing entries now name the reset synchronizers, the handshake
synchronizers and the qualified request and read data registers; sign-off's
crossings check on T2's routed netlist went from 109 unlisted to none.

Top RTL
-------

T2's worst setup path ran from the west end's core reset synchronizer to the clock
gate enables of the bus stages at the east end::

  Startpoint: u_core_reset_sync.second_stage_n_reg
  Endpoint: u_xbar.g_result[7].u_gate.u_icg
                                         -0.2763   slack (VIOLATED)

Each probe and result bus stage now resets from its tile's own synchronizer
(``4777a0a``).

Top power grid
--------------

Sign-off's drop analysis feeds a tile at the middle of each of its M5 strap pins,
about 2.6 mA a strap, and T2's nearest via stacks stood 5.7 um away on 0.12 um M5.
Its M9 straps were 1.6 um every 21.6 um with each bump a single point, and the
rail at the tile halo's north edge had no via.
The grid now has a band of narrow M8 pairs across the tiles' middle line, M9
straps of 0.96 um on a 3.12 um pitch under 16 um bump pads, and core straps 0.5
um off the tiles.
Measured on T2's routed top with its grid rebuilt:

=============================  ========  ========  ======================
Grid and bumps                 VDD       VSS       Measured with
=============================  ========  ========  ======================
T2, one point a bump           10.81%    10.19%    sign-off
New grid, 16 um pads           1.99%     2.01%     sign-off (``ir`` only)
=============================  ========  ========  ======================

The remaining drop is in the via stacks under the strap middles, whose V5 to V7
levels have six cuts each.

Top ECO trial (E1)
------------------

The ECO stage ran on a copy of T2's routed top with a reduced hold budget and one
router iteration:

=======  ==========  ==========  ==========  ==========  =========
Point    Setup SS    Hold SS     Hold FF     Slew SS     Router
=======  ==========  ==========  ==========  ==========  =========
Before   -276.3      -83.1       -92.1       664         1
After    -314.4      -29.0       -62.0       548         2,453
=======  ==========  ==========  ==========  ==========  =========

Setup worsened because repair judged new nets without wires, so the top's final
stage does not read the ECO stage yet.

Top on the new tile (T3)
------------------------

The top was rebuilt from synthesis on D4's views with the new tree stage, grid and
RTL (``make top-gds``).
Its placement read -53.2 ps, and the tree stage ended at -209.6 ps after setup
repair, with no slew or capacitance miss left at placement parasitics.
The taps spread 3.1 ps at SS and 2.6 ps at FF.
Clock insertion to the tile's registers was 616.9 ps at SS (taps at 335 ps, the
tile's view 281.0 ps, 417.1 in D2) and 700.1 ps to a top register, against 595.

The worst path ran from a north band register to tile 3::

  Startpoint: chunk_valid[3]_reg (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_tile_3 (rising edge-triggered flip-flop clocked by clk)
     1   23.2   23.0   85.8 1029.8 v place6302/Y (BUFx12f_ASAP7_75t_SL)
     ...
                            -271.6   slack (VIOLATED)

The path's buffers run west from the east end (``place6302`` at x = 1,153 um) to
tile 3 (546 to 680 um), so the register stands about 500 um from its tile; why
the placer put it there was not traced.
Its wire takes 523 ps against the 150 ps that the band budget leaves the top.
Each tile's chunk registers are to be anchored above their tile, as the reset
synchronizers are.

Global route read -356.6 ps setup and -27.0 ps hold, with 1,954 overflow, 1,466
of it on M6 (T2: 1,017 in all).
The new grid's dense M8 band lands via stacks on M6 across the whole die, the
ends and channels included.
The detailed router did not converge in the time left::

  12867 3663 3214 2709 2561 2439 2339 2316 2261 2256 2194 2120 2101 2067

The run was stopped after iteration 14, so T3 has no routed database, GDS or
sign-off run; T2 remains the last signed-off top.
The dense band is to be kept over the tiles only, where M6 carries the hop
alone, and the chunk registers anchored.
