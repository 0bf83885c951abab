Eighteenth pass: the top's own registers matched to the tiles on extracted wires
================================================================================

After the seventeenth pass, T21 with D23 signed off at both levels, but its flat
insertion delay (619.0 ps at SS) and flat skew (195.2 ps at SS, 129.1 ps at FF)
were worse than the figures listed before the trunk moved to M6 and M7 (T19 with
D22: 605.2 ps, 190.5 and 126.8 ps). This pass finds the cause in the top's own
clock tree, adds a stage that mends it on the routed top (``164202d``), runs the
top again from its ECO database (run T22), and runs ``make signoff`` whole.

The cause
---------

In T21's flat timing the tiles' registers reach 583.3 ps at SS and the top's own
454.5 to 619.0 ps (``flat_timing_T21.txt``). The late top registers are the probe
and result registers of columns 1 and 2 (``probe_colors``, ``u_xbar.g_probe[1]``,
``u_xbar.g_probe[2]``, ``u_xbar.g_result[1]``), all on clock gate clones under
``clk_branch_1_south_gated``; the worst hold skew pair,
``probe_colors[78]_reg`` (458.7 ps early) to
``u_xbar.g_result[1].second_action_q[1]_reg`` (612.8 ps late), lay inside the top.
T21's tap report on the final database (``taps_T21.txt``) gives the same picture
by column: the mean of column 1's top registers lies 29.7 ps after the match (a
tap, plus the tile view's register midpoint 223.8 ps), columns 3 and 5 about 22 ps
after, and the latest top register at 578.5 ps (midway between early and late).

The tree stage hangs each branch on the spine node that brings it closest to the
match, and pads early gates, on the placement's wires alone. Nothing matched the
top's registers again after routing; the tap balance matches only the eight taps.

The mend (``164202d``)
----------------------

A new stage, ``top-sink-balance`` (``flow/top/sink_balance.tcl``, database
``5_sinks.odb``), runs after the tap balance and before the hold swaps, on the ECO
stage's extracted wires at SS. Every clock cell of the top that drives no tile (977
on T21: branch heads and routes, spine buffers, the tree builder's buffers, clock
gate clones, local buffers and gate pads) takes the flavor, its own or a faster
one, whose registers below centre closest on the match: the middle of their arrival
range against the taps' mean plus the tile view's midpoint plus the tree stage's
8 ps offset (513.1 ps on T21). Every flavor of a cell shares one layout, so no cell
or wire moves, as in the tap balance. The shared procedures of both balances and of
the tap report moved to ``flow/top/clock_balance.tcl``.

Two trials of the stage alone on T21's tap-balanced database set its two rules.
Figures are clock arrivals of the top's 5,662 ``clk`` registers at SS, midway
between early and late; hold is read with the constraints read again after the
swaps, since the port budgets count from the mean arrival of the top's registers.

==============================  ===============  ========  ==============================
Trial                           Registers (ps)   Swaps     Hold at SS after the swaps
==============================  ===============  ========  ==============================
T21 as routed                   490.3 to 578.5   --        +9.1 ps, ``handle[5]_reg/D``
SB1: any flavor, root down      495.9 to 530.8   391       0.0 ps, ``handle[7]_reg/D``
SB2: faster only, root down     484.2 to 530.9   109       +3.4 ps, ``handle[5]_reg/D``
Stage: faster only, leaves up   490.1 to 533.2   210       +4.3 ps, ``handle[5]_reg/D``
==============================  ===============  ========  ==============================

- SB1 also slowed early groups (192 cells to RVT), which brought the handle
  registers, which capture the key inputs, 22 ps later: ``handle[7]_reg`` went from
  +21.8 to 0.0 ps of hold at SS. Its setup at SS fell to +23.3 ps at a clone of the
  output gate that took RVT.
- SB2 made only faster swaps, but a parent that sped up a late subtree took the
  registers on the match beside it early too (the earliest register fell from 490.3
  to 484.2 ps). The top registers' mean fell by 9.1 ps, the key inputs' budget
  reference with it, and ``handle[5]_reg`` lost 5.7 ps of hold.
- The stage as landed takes the cells from the registers up: each group first takes
  what its own clone or buffer gives, and a parent moves only what its subtree still
  has in common. The mean falls by 5.4 ps and ``handle[5]_reg`` keeps +4.3 ps at SS.

The build: T22
--------------

The clone of the sixteenth and seventeenth passes (D23 and T21 built there) was
brought to ``164202d``. Since ``flow/top.mk`` is an input of every top stage and its
edit changed no command of the stages up to the ECO, those stages were taken as
built with ``STAMP_ACCEPT=1 make top-eco`` (``flow/common/stamp.sh``); T22's route
and ECO stages are T21's. ``make signoff THREADS=8 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` then ran whole in the clone's clean checkout of
``164202d`` and built the rest:

- tap balance, 37 s: taps 280.3 to 282.1 ps at SS, spread 1.7 ps, as in T21;
- sink balance, 93 s: 210 cells to SLVT, 118 of them clock gate clones, 70 the tree
  builder's buffers, 10 routes and 8 branch heads of the top's branches, and 4 gate
  pads and spine buffers; the top's registers from 490.3 / 511.9 / 578.5 ps (min /
  mean / max) to 490.1 / 506.5 / 533.2 ps, none more than 20 ps after the match
  (603 before); setup +54.7 ps and hold +9.2 ps at SS before and after, in the
  stage's own session;
- hold swaps, 114 s: functional hold +5.4 ps and setup +59.5 ps, shift-mode hold
  +2.6 ps (both corners loaded), 0 registers swapped, since the closest paths start
  at input ports (T21: +6.0, +55.0 and +6.0 ps);
- route repair, 1,487 s: 298 nets cleared and routed again, from 1,005 violations
  after the first iteration to 0, as in T21;
- final, GDS and views of the top; the tile's stages and views were up to date.

``make pictures`` drew ``top_route.png`` from T22; it came out the same file as
T21's, since no cell or wire of the drawing changed.

Sign-off
--------

``signoff-tile`` gave SIGNOFF PASS for D23 (28 checks passed) with the figures of
the sixteenth pass. ``signoff-top`` gave SIGNOFF PASS for T22 (29 checks passed,
``levels`` among them). ``runs/signoff.csv`` is the run's ``--record``.

==========================  ==============  ==============
Figure                      T21 (on D23)    T22 (on D23)
==========================  ==============  ==============
Setup at SS                 +55.8 ps        +59.9 ps
Hold, worst corner          +6.0 ps at FF   +5.5 ps at SS
Port skew at SS (``clk``)   19.9 ps         14.5 ps
Clock slew at TT            36.4 ps         36.4 ps
Drop on VDD / VSS           1.35% / 1.55%   1.43% / 1.62%
Router violations           0               0
Cell area (top level)       4,041.6 um2     4,041.6 um2
Verdict                     PASS            PASS
==========================  ==============  ==============

T22's worst setup at SS runs from ``u_select.g_block_leaf[24].g_block.any_q_reg``
to ``second_group[4]_reg/D``. Its worst hold is +5.5 ps at SS from ``key_data[5]``
to ``handle[5]_reg/D`` and +6.2 ps at FF from ``cfg_valid[7]_reg`` to
``cfg_wdata[227]_reg/SI``.

Own checks
~~~~~~~~~~

``signoff-checks`` within the same ``make signoff`` failed on ``flat-timing``
alone, on the skew. Every other check passed, and every fault run failed as it must.

- ``flat-timing`` (``flat_timing_T22.txt``), the test of this mend:

  ==============================  ==============================  ==============================
  Flat figure                     T21 with D23 (before)           T22 with D23 (after)
  ==============================  ==============================  ==============================
  Insertion delay at SS           619.0 ps, ``probe_colors[75]``  583.3 ps, in tile 2's bank
  Insertion, top's registers      454.5 to 619.0 ps               454.5 to 570.1 ps
  Insertion, tiles' registers     436.4 to 583.3 ps               436.4 to 583.3 ps
  Insertion delay at FF           399.5 ps                        383.2 ps
  Skew at SS                      195.2 ps (top pair)             176.1 ps (tile 7's bank)
  Skew at FF                      129.1 ps (top pair)             117.8 ps (tile 5's bank)
  Setup skew at SS / FF           147.9 / 95.2 ps                 147.9 / 91.4 ps
  Setup at SS                     +66.2 ps                        +59.9 ps
  Hold at SS / FF                 +3.1 / +5.9 ps                  +0.6 / +5.9 ps
  ==============================  ==============================  ==============================

  The insertion delay now meets its 595 ps limit, and its row of
  ``signoff/pending`` is closed. The skew misses 100 ps still: every worst pair now
  lies inside a tile (at SS from ``u_tile_7/u_bank.probe_key[32]_reg`` to
  ``u_tile_7/bank_rule[0]_reg``, 93.6 ps with the common-path credit), and its row
  gives T22's figures. Flat hold at SS is +0.6 ps at ``handle[5]_reg``, from the
  key input, 2.5 ps less than T21's, since the port budgets' reference moved
  earlier with the top's mean arrival.
- ``top-taps-final`` (``taps_T22.txt``): tap spread 1.7 ps at SS and 9.0 ps at FF.
  The top registers' mean by column now lies -0.9 to +5.9 ps from the match at SS
  (T21: -0.9 to +29.7 ps), and -7.3 to +4.1 ps at FF (T21: up to +11.9 ps).
- ``check-trunk-layers`` (``trunk_layers_T22.txt``): TRUNK PASS, wire for wire as
  T21's, since the trunk's routes are T21's.
- ``cell-mix`` (``cell_mix_T22.txt``): SLVT 0.6% of the block's cells (top 3.3%,
  T21 2.5%); hold buffers 7.8%, 3.7% and 7.1%, as in T21.
- ``check-floorplan-final``: utilization 36.2% stays open under its row; every
  other item passes. ``check-reset-x``, ``check-scan``, ``check-top-gds`` and their
  faults pass as they did.

Left open
---------

- Flat skew, 176.1 ps at SS and 117.8 ps at FF, and the tile's utilization stay rows
  of ``signoff/pending``.
- Hold margins at the key inputs are thinner: +5.5 ps in the top's sign-off and
  +0.6 ps in flat timing at SS (T21: +9.1 in the top's stage, +3.1 flat). The hold
  swaps reach no port path.
- The stage reads the register arrivals at SS only, as the tree stage and the tap
  balance do; at FF the columns' means lie within 7.3 ps of the match.
- The top's drop rose to 1.43% and 1.62% from flavor swaps alone (T21: 1.35% and
  1.55%); the cause was not read.
- The views' ``clk`` clock-tree arcs give 270.1 ps as the maximum at SS, below every
  clock pin's arrival, and 357.5 ps at FF near the top's latest register; why they
  differ between corners was not read from the tool.
- No ECO script or metal patch in the tree is left unused by this layout.
