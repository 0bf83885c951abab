Seventeenth pass: the trunk's drops guided on M7, and a whole sign-off run
=========================================================================

After the sixteenth pass, the top's trunk lay on M6 and M7 but for three M5 jogs
(T20: 1.09 um on ``clk_trunk_2_0``, ``clk_trunk_2_2`` and ``clk_trunk_2_4``), and
``make check-trunk-layers`` failed on them. This pass finds their cause, mends it in
the top's guide edits (``3768008``), builds the top again on tile D23 (run T21), and
runs ``make signoff`` whole in the clone that holds the build.

The cause
---------

Each level-2 buffer of the trunk stands in the buffer row 4 um below the north
edge (y 209.5 um) and drives the leaf buffers of two tiles in the row 2 um above
the tiles (y 179.6 um), 130 um apart. The global router took the shortest tree: an
M7 drop at the driver, then M6 along the leaf row. That row's M6 is full of the
top's signal wires; on T20's final top, 31 nets had M6 wire between y 178.5 and
181.0 um and x 100 and 115 um. Where a cell of the row had no room, the router's guide
stepped into the next row of cells and back on M7, so ``clk_trunk_2_2``'s guide
zigzagged between the rows at y 178.98 and 179.55 um. A step between rows 0.57 um
apart is one M6 track or a few; two V6 cuts one track apart break the cut
spacing, so the detailed router made each step down to M5 and back, off its
guides (on ``clk_trunk_2_0``: M6 at y 179.536 to x 108.876, M5 down to 179.28,
M6 to x 110.608, M7 up to 179.6). These are the three jogs.

The mend (``3768008``)
----------------------

``flow/top/trunk_guides.tcl`` replaces, between global and detailed routing, the
guides of each trunk net that has a pin outside its driver's row of cells: M6
along the buffer row over the columns of all its pins, an M7 column from that row
down to each pin in another row, and each pin's own cell open from M1 up. The
buffer row's M6 is nearly empty: on T20, between y 207.5 and 212.0 um and x 70 and
215 um, M6 held three trunk nets, one clock net's via and no signal net. Each such net now runs its 130 um of M6 along the buffer
row and drops twice on M7, 30 um each, instead of once; the path from the driver
to each leaf is the same length as before (about 95 um). The edit applies to the
four level-2 nets; the other eleven trunk nets have all their pins in their
driver's row and keep the global router's guides. The top's ``GUIDE_SCRIPT`` is
now ``flow/top/guides.tcl``, which holds the helpers that both guide edits use and
sources ``west_guides.tcl`` and ``trunk_guides.tcl``.

The build: T21
--------------

The clone of the sixteenth pass (``/var/cache`` on the build machine, D23 and T20
built there) was brought to ``3768008`` and ran ``make top-gds`` at 8 threads.
``flow/top.mk`` is an input of every top stage, so the top was built again from
synthesis on D23's views. The tile's stages were up to date.

T21's stages, at 8 threads:

- synthesis to the hop pre-route: 7 minutes (placement 247 s, tree stage 115 s);
- route stage 2,307 s. The log shows the edit:

  .. code-block:: text

     west guides: 1057 nets given straight guides, 3 left with the global router's
     trunk guides: 4 nets given straight guides, 11 within their driver's row left with the global router's

  The detailed router reached 0 violations at its 3rd iteration. The global
  route's overflow after repair is 327, as in T20; the trunk's guides are edited
  after it;
- ECO stage 6,168 s: 1,452 cells new or resized and 2,787 nets routed again. Its
  detailed route stopped twice on the same pins as T20's (DRT-1231 at
  ``u_result.entry_handle[72]_reg/D`` and ``u_result.entry_fields[251]_reg/SI``),
  cleared each pin's net and started again, and ended with 490 violations;
- tap balance: spread 17.8 ps to 1.7 ps at SS, taps at 280.3 to 282.1 ps;
- hold stage: 0 registers swapped; functional hold +6.0 ps and setup +55.0 ps,
  shift-mode hold +6.0 ps, before and after;
- route repair 2,134 s: 298 nets cleared and routed again, from 1,005 violations
  after the first iteration to 0.

The trunk check on the route stage's database and on the final top (``make
check-trunk-layers``) gives the same figures, so the ECO and the tap balance's
swaps left the trunk's wires as routed:

========================================  ==============  ==============
Wire of the 15 trunk nets                 T20             T21
========================================  ==============  ==============
M2 and M3                                 4.5 um          2.8 um
M4                                        6.9 um          6.3 um
M5                                        2.7 um          1.8 um
M6                                        1,551.8 um      1,552.5 um
M7                                        119.9 um        236.0 um
Below M6, not within 1 um of one pin      1.1 um          0
Nets that fail                            3 of 15         0 of 15
Verdict                                   TRUNK FAIL      TRUNK PASS
========================================  ==============  ==============

Each level-2 net now has 59 um of M7, its two drops, where T20's had 30.

Sign-off: one ``make signoff``
------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran whole in the
clone once T21 was built. Its build steps found every stage up to date and wrote
the views of both levels. ``signoff-tile`` gave SIGNOFF PASS for D23 (28 checks
passed; ``record``, ``levels`` and four more do not apply), with D23's figures of
the sixteenth pass. ``signoff-top`` gave SIGNOFF PASS for T21 (29 checks passed,
``levels`` among them). ``runs/signoff.csv`` is the run's ``--record``.

==========================  ==============  ==============
Figure                      T20 (on D23)    T21 (on D23)
==========================  ==============  ==============
Setup at SS                 +60.1 ps        +55.8 ps
Hold at FF                  +7.9 ps         +6.0 ps
Port skew at SS (``clk``)   21.9 ps         19.9 ps
Clock slew at TT            36.5 ps         36.4 ps
Drop on VDD / VSS           1.01% / 1.11%   1.35% / 1.55%
Router violations           0               0
Cell area (top level)       4,040.0 um2     4,041.6 um2
Verdict                     PASS            PASS
==========================  ==============  ==============

T21's worst setup is +55.8 ps at SS, from ``result_ready`` to the output gate's
enable (``u_result.u_output_gate.u_icg/ENA``), as in T20; its worst hold +6.0 ps at
FF, from ``probe_group[6]_reg`` to ``u_xbar.first_group_bus[61]_reg/D``. The worst
drop lies at ``clk_branch_1_west_gated`` (144.72, 106.11 um) on VDD and next to
``clkbuf_1_0_0_clk_branch_1_west_gated_net`` on VSS, within the top's 2%; why it
rose from T20's was not read.

Own checks
~~~~~~~~~~

``signoff-checks`` within the same ``make signoff`` failed on ``flat-timing`` alone.
Every other check passed, and every fault run failed as it must.

- ``flat-timing`` (``flat_timing_T21.txt``): setup +66.2 ps and hold +3.1 ps at SS
  (+5.9 ps at FF) pass. Skew misses: 195.2 ps at SS, an upper bound from the hold
  skew (113.1 ps with the common-path credit; setup skew 147.9 ps), and 129.1 ps at
  FF (setup skew 95.2 ps), the worst hold pair still ``probe_colors[78]_reg`` to
  ``u_xbar.g_result[1].second_action_q[1]_reg``. Insertion delay misses: 619.0 ps
  at SS at ``probe_colors[75]_reg``; the tiles' registers reach 583.3 ps.
- ``check-trunk-layers`` (``trunk_layers_T21.txt``): TRUNK PASS. Its row of
  ``signoff/pending`` is closed. ``check-trunk-layers-fault`` failed on the copy
  with ``clk_trunk_1_0_net`` on M4 (130.19 um away from its pins), as it must.
- ``top-taps-final`` (``taps_T21.txt``): tap spread 1.7 ps at SS and 9.0 ps at FF,
  within the tile budgets' 10 ps (T20: 2.1 and 6.2 ps).
- ``cell-mix`` (``cell_mix_T21.txt``): 171,075 standard cells (8 x 18,215 +
  25,355); SLVT 0.5% of them; hold buffers 7.8% of the tile's cell area, 3.7% of
  the top's and 7.1% of the block's.
- ``check-floorplan-final``: utilization 36.2% stays open under its row; every
  other item passes. ``check-reset-x``, ``check-scan``, ``check-top-gds`` and their
  faults pass as they did.

``make pictures`` drew ``tile_route.png`` and ``top_route.png`` from D23 and T21.

Left open
---------

- Flat skew and insertion delay, and the tile's utilization, stay rows of
  ``signoff/pending`` with T21's figures.
- The top's ECO hit DRT-1231 twice again, on the same two pins, and took 103
  minutes; a fourth stop would end the stage with an error.
- The top's drop rose to 1.35% and 1.55% (T20: 1.01% and 1.11%); the cause was not
  read.
- The top was built again from synthesis, since ``flow/top.mk`` is an input of every
  top stage; whether its stages before routing repeat T20's exactly was not checked.
- No ECO script or patch in the tree is left unused by this layout.
