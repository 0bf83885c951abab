Sixteenth pass: the top's clock trunk on M6 and M7, and two checks that could not fail
======================================================================================

Reading the flow against the requirements found three faults. The top's clock
trunk was not held to M6 and M7. The cell-mix script never compared its figures
with the limits. The shift-mode hold swaps judged setup with the shift mode's
10 ns clock. This pass mends all three, adds a check of the trunk's layers, and
builds both levels again in one fresh clone: tile D23 and top T20.

The three faults and their mends
--------------------------------

The trunk (``1e171ab``, ``e274a3e``, ``d36ea5f``)
  The top's tree stage set the clock layers to M4 to M7 and estimated clock wires
  with M5's resistance, and the route stage routed with the same M4 to M7.
  The trunk buffers stand 4 um below the north edge, where M4 is free, so the
  router laid most of the trunk there. ``flow/common/route.tcl`` also took every
  net's non-default rule off before global routing, so the trunk's double width
  and spacing, assigned in the tree stage, never reached the router.

  The global router gives the clock layer range to the clock nets that drive no
  register, and the top's placement, tree, congestion, route and ECO stages now
  give that range as M6 to M7. The nets that drive registers keep the signal layers.
  The tree stage and the tap report estimate clock wires with M6 and M7's
  resistance (11.9 and 12.5 ohm/um against M5's 19.3). The routing script strips
  no rules any more, and the tile's tree is built with ``-apply_ndr none``.

  The first try kept the trunk's rule (run T20a, stopped after its route stage).
  It laid 287 um of the trunk on M4. The trunk's nets overlap along the one buffer
  row, and at double width and spacing a global-routing cell of that row held
  three of them on M6 (tracks at 209.232, 209.424 and 209.616 um over
  ``clk_trunk_1_4``'s span), so the router laid the others on M4 off their guides.
  The trunk now takes no rule (``e274a3e``).

The check (``scripts/check_trunk_layers.py``)
  It walks the routed top's trunk from ``clk_trunk_root`` to the eight leaf
  buffers and sums each net's wire by layer. It fails on a piece of wire below M6
  unless both its ends lie within 1 um of the same pin of its net (the buffers'
  pins are on M1, so each pin takes a via stack and may take an access wire), on
  an unrouted net, and on a load that is neither a trunk nor a leaf buffer.
  ``make check-trunk-layers`` runs it on the final top, and
  ``make check-trunk-layers-fault`` on a copy with ``clk_trunk_1_0_net`` laid on M4
  from pin to pin, which must fail; ``make signoff`` runs both. The fault first
  passed, because both ends of that M4 piece lay near a pin; ``d36ea5f`` requires
  both ends near the same pin.

The cell mix (``c2faa8c``)
  ``scripts/cell_mix.py`` now fails when SLVT exceeds 28% of a level's cells or
  hold buffers reach 10% of its cell area, at the tile, the top and the block,
  unless ``signoff/pending`` lists the miss as ``cell-mix/LEVEL/slvt`` or
  ``cell-mix/LEVEL/hold``. Hold buffers are now ``hold<N>`` (hold repair) and
  ``eco_hold_pad_<N>`` (the top ECO's pads). ``make cell-mix-fault`` adds a bad
  input: the tile written with every other cell on its SLVT master.

The hold swaps (``1e171ab``)
  ``swap_hold_launches`` (``flow/common/vt_swap.tcl``) now collects the shift
  mode's hold launches with the shift constraints loaded, reads the functional
  constraints back, and tries each swap against the functional worst setup. It
  returns with the functional constraints read and prints the functional setup
  after its swaps. The tile's ECO stage and the top's hold stage use it.

The build
---------

A fresh clone of ``5db5b88`` in an empty build folder, started at 22:58 UTC on
2026-12-27, built the tile through detailed placement at 8 threads. The clone was
then brought to ``1e171ab``, which built the tile from its tree stage on, its views,
and the top through placement and, as T20a, through routing. At ``e274a3e`` the top
was built again from its tree stage on (T20). The later commits change no input of
a build stage, so the last run of every stage had the inputs of the commit that
lands. The sign-off runs and own checks of ``make signoff`` then ran by hand in the
clone, at ``2234a16``: ``make signoff-tile`` and ``make signoff-top`` with
``--record``, ``make signoff-checks`` and ``make views``. A whole ``make signoff``
was not run. A copy of ``stamp.sh`` that reports instead of building (not
committed) found all 36 stamped outputs of ``make tile-gds tile-views top-gds`` up
to date at ``2234a16``.

The tile: D23
~~~~~~~~~~~~~

Tree stage 634 s, route stage 1,196 s (0 violations at its 16th iteration,
overflow 7 after repair), ECO stage 243 s. The ECO's log shows the new swaps:

.. code-block:: text

   eco: func mode, hold 1.2 ps, setup 28.0 ps before the hold swaps
   eco: shift mode, hold 1.2 ps before the hold swaps
   eco: shift mode, hold 1.2 ps, setup 4019.2 ps after the hold swaps
   eco: func mode, hold 1.2 ps, setup 28.0 ps after the hold swaps
   eco: 4 registers swapped to a slower Vt for hold
   eco: hold 5.9 ps in func mode and 5.9 ps in shift mode, worst of SS and FF

The hold round then added 2 buffers and routed 4 nets to 0 violations.

Sign-off on D23 ran twice on the same files: once with its own ``--out`` and 4 jobs
beside the top's build, and again as ``make signoff-tile SIGNOFF_ARGS=--record``.

Both gave SIGNOFF PASS with the same figures: 29 checks passed, and 28 with
``--record``, where ``record`` does not apply.

==========================  ==============  ==============
Figure                      D22             D23
==========================  ==============  ==============
Setup at SS                 +12.6 ps        +28.3 ps
Hold at FF                  +2.6 ps         +5.9 ps
Port skew at SS             49.3 ps         44.8 ps
Clock slew at TT            54.8 ps         55.3 ps
Drop on VDD / VSS           0.51% / 0.64%   0.50% / 0.67%
Router violations           0               0
Cell area                   2,432.8 um2     2,432.7 um2
Verdict                     PASS            PASS
==========================  ==============  ==============

D23's worst hold at FF is +5.9 ps, from ``u_walk.stage_valid[0]_reg`` to
``u_walk.g_pair[0].read_word[4]_reg/SI``, and its worst setup +28.3 ps at SS, from
``rst_n`` to a bitmap clock gate's enable. Its tree differs from D22's, since the
tree stage does not repeat exactly.

The top: T20, and the trunk before the mend (T20b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To show the check failing on the flow before the mend, a second clone of
``5db5b88`` took D23's tile files as built (``STAMP_ACCEPT=1``) and built the top
through its route stage at 6 threads (run T20b). The check on both routed tops:

========================================  ==============  ==============  ==============
Wire of the 15 trunk nets                 T20b            T20a            T20
========================================  ==============  ==============  ==============
Flow                                      ``5db5b88``     ``1e171ab``     ``e274a3e``
Clock nets that drive no register         M4 to M7        M6 and M7       M6 and M7
Trunk rule at the router                  none            double          none
M2 and M3                                 15.0 um         36.5 um         4.5 um
M4                                        1,204.1 um      286.9 um        6.9 um
M5                                        120.3 um        4.3 um          2.7 um
M6                                        345.9 um        1,270.7 um      1,551.8 um
M7                                        0               97.2 um         119.9 um
Below M6, not within 1 um of one pin      1,332.1 um      317.8 um        1.1 um
Nets that fail                            15 of 15        15 of 15        3 of 15
========================================  ==============  ==============  ==============

T20b's trunk rule was assigned and stripped before global routing; the router then
took M4 for most of the trunk, as the check's first use shows:

.. code-block:: text

   clk_trunk_root_net                 none             2.02     0.55   171.54     0.00     0.00     0.00     0.00   174.08
   FAIL clk_trunk_root_net: 174.08 um of wire below M6 not within 1.0 um of one of its pins
   total                                               9.85     5.11  1204.13   120.30   345.94     0.00     0.00
   TRUNK FAIL: 15 problems on 15 trunk nets

T20's 14 um below M6 lie at pins but for three jogs on M5, 0.13 to 0.51 um long, on
``clk_trunk_2_0``, ``clk_trunk_2_2`` and ``clk_trunk_2_4``, where each drop from
the trunk row meets the leaf row. There the global router's guide steps between
two rows of cells on M7, and the detailed router made the step on M5, off its
guides. The check stays as written, so ``make check-trunk-layers`` fails on T20;
the miss is a row of ``signoff/pending``.

Extracted from the route stage's databases (before the ECO and the tap balance),
the tap report reads:

==================================  ==================  ==================
Route stage, extracted              T20b (M4 to M7)     T20 (M6 and M7)
==================================  ==================  ==================
Taps at SS                          285.0 to 310.3 ps   271.6 to 287.0 ps
Mean tap at SS                      298.2 ps            277.2 ps
Tap spread at SS                    25.3 ps             15.4 ps
Taps at FF                          192.5 to 213.4 ps   175.1 to 187.6 ps
Tap spread at FF                    21.0 ps             12.5 ps
Latest top register at SS           583.6 ps            567.0 ps
Latest tile register at SS          534.1 ps            510.8 ps
==================================  ==================  ==================

The two tops share D23 and the top's synthesized netlist. Their placements differ
(T20b ran at 6 threads, on the placement scripts of ``5db5b88``), and their tree
stages differ in the clock wire estimate (M5 against M6 and M7), so the comparison
is not of the trunk alone. With the trunk on M6 and M7 the taps come 21 ps earlier
at SS and 24 ps at FF. The reports ran by
hand on scratch extractions and are not committed.

T20's stages on the flow of ``e274a3e``, at 8 threads:

- tree stage 104 s; route stage 2,143 s, 0 router violations at its 4th iteration,
  global-route overflow 327 after repair (T19: 255). All 246 cells that overflow lie
  west of x 100 um, on the ``isect`` nets into tile 0, and none holds a clock net;
- ECO stage 4,760 s: 1,431 cells new or resized and 2,752 nets routed again. Its
  detailed route stopped twice on a pin without access (DRT-1231, at
  ``u_result.entry_handle[72]_reg/D`` and ``u_result.entry_fields[251]_reg/SI``),
  cleared each pin's net and started again, and ended with 510 violations;
- tap balance: spread 15.4 ps to 2.1 ps at SS, taps at 283.6 to 285.7 ps;
- hold stage: 0 registers swapped; functional hold +8.0 ps and setup +57.3 ps,
  shift-mode hold +2.2 ps, before and after;
- route repair: 305 nets cleared and routed again, from 886 violations to 0.

The ECO does not touch the trunk, so the final top's trunk is the route stage's.

Sign-off on T20 (``make signoff-top SIGNOFF_ARGS=--record``, 11 jobs) first ran
beside the tile's second sign-off run and gave SIGNOFF FAIL on ``levels`` alone,
with 28 checks passed: the tile's run had emptied its folder at its start, so the
top's ``levels`` check found no run that had judged the tile's GDS. Run again once
the tile's run had passed, with 12 jobs: SIGNOFF PASS with 29 checks passed, ``levels`` among
them (``record`` does not apply with ``--record``).

==========================  ==============  ==============
Figure                      T19 (on D22)    T20 (on D23)
==========================  ==============  ==============
Setup at SS                 +88.8 ps        +60.1 ps
Hold at FF                  +5.6 ps         +7.9 ps
Port skew at SS (``clk``)   32.4 ps         21.9 ps
Clock slew at TT            37.6 ps         36.5 ps
Drop on VDD / VSS           1.30% / 1.54%   1.01% / 1.11%
Router violations           0               0
Cell area (top level)       4,052.1 um2     4,040.0 um2
Verdict                     PASS            PASS
==========================  ==============  ==============

T20's worst setup is +60.1 ps at SS, from ``result_ready`` to the output gate's
enable (``u_result.u_output_gate.u_icg/ENA``), and its worst hold +7.9 ps at FF,
from ``probe_colors[15]_reg`` to ``probe_colors[51]_reg``. LVS and the DRC sample
pass.

Own checks on T20 with D23
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-checks`` failed on ``flat-timing`` and ``check-trunk-layers``.
Every other check passed, and every fault run failed as it must, the two new ones
among them.

- ``flat-timing`` (``flat_timing_T20.txt``):

  - setup passes: +71.4 ps at SS;
  - hold passes: +2.1 ps at SS, +4.0 ps at FF;
  - skew misses: 196.6 ps at SS, an upper bound from the hold skew (112.8 ps with
    the common-path credit; setup skew 149.8 ps), and 129.5 ps at FF (setup skew
    95.0 ps). T19 with D22 read 190.5 and 126.8 ps. The worst hold pair is now
    inside the top's own tree, from ``probe_colors[78]_reg`` to
    ``u_xbar.g_result[1].second_action_q[1]_reg``;
  - insertion delay misses: 620.2 ps at SS at ``probe_colors[75]_reg`` (early
    arrival 538.4 ps). The tiles' registers reach 587.7 ps (T19: 603.8 ps). The
    probe and result registers of columns 1 and 2 (``probe_colors``,
    ``u_xbar.g_probe[2]``, ``u_xbar.g_result[1]``) reach 613 to 620 ps. The top's
    tree matches them to the tiles' view on its placement estimate; they were
    already the latest at the route stage (607.0 ps there).

- ``top-taps-final`` (``taps_T20.txt``): tap spread 2.1 ps at SS and 6.2 ps at FF,
  both within the tile budgets' 10 ps (T19: 3.1 and 10.8 ps). Its row of
  ``signoff/pending`` is closed.
- ``cell-mix`` (``cell_mix_T20.txt``): 171,054 standard cells in the block
  (8 x 18,215 + 25,334). SLVT is 0.5% of them (limit 28%). Hold buffers take 7.8%
  of the tile's cell area, 3.6% of the top's and 7.1% of the block's (limit 10%).
  No ``eco_hold_pad_<N>`` was inserted in T20. ``cell-mix-fault`` failed both bad
  inputs, the SLVT one at 50.07% of the tile's cells.
- ``check-trunk-layers`` (``trunk_layers_T20.txt``): TRUNK FAIL, 3 problems on 15
  nets, the three M5 jogs above. ``check-trunk-layers-fault`` failed on the copy
  with ``clk_trunk_1_0_net`` on M4 (130.19 um away from its pins), as it must.
- ``check-floorplan-final``: utilization 36.2% stays open under its row; every other
  floorplan and scan item passes.
- ``check-reset-x``, ``check-scan``, ``check-top-gds`` and their faults pass as they
  did.

Left open
---------

- ``check-trunk-layers`` fails on T20's three M5 jogs (1.09 um). A trial that gave
  the three nets straight guides (M7 down from the driver, M6 along the leaf row)
  and routed them again on T20's routed database left 39 router violations after
  the router's first iteration and was stopped; it was not committed. Laying the
  trunk's wires before routing, as the hop's are, is the next attempt.
- The top's probe and result registers in columns 1 and 2 now set the flat
  insertion delay and skew. The tree stage matched them on its estimate; nothing
  matches them again on the extracted wires.
- The top's setup margin fell from +88.8 to +60.1 ps, at ``result_ready`` to the
  output gate's enable; it was not read further.
- The top's ECO hit DRT-1231 twice again and took 79 minutes; a fourth stop would
  end the stage with an error.
- The tile's tree stage still does not repeat exactly; D23's port skew is 44.8 ps
  against 50.
- ``make views`` ran after the sign-off runs; the views are not committed, and no
  check reads them.
- ``make pictures`` drew ``tile_route.png`` and ``top_route.png`` from D23 and T20.
- No ECO script or patch in the tree is left unused by this layout, so none was
  moved out of the build.
