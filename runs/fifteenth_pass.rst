Fifteenth pass: a build from a clean clone, and the tile's hold round
=====================================================================

The fourteenth pass signed off both levels (tile D20, top T18), but no build from a
clean clone of its head had run. This pass started one, found that the tile it
built failed hold, fixed the tile's ECO stage at that cause, and built the tile's
ECO stage and everything after it again in the same clone (tile D22, top T19).

The build from a clean clone: D21
---------------------------------

``make signoff SIGNOFF_ARGS=--record`` was started at 10:41:30 UTC on 2026-12-27 on
a fresh clone of ``62be03a`` in an empty build folder, at the default 8 threads.
Every tile stage up to detailed placement wrote the same files as the current
build's (D20's), byte for byte. The tree stage did not: its ``optimize_mirroring``
does not repeat exactly at a fixed thread count (``runs/fourteenth_pass.rst``), so
the tile's clock tree, routing and ECO all differ from D20's. This tile is run D21.
The tile's views were written at 11:40. ``signoff run`` on D21 was run beside the
top's build, with its own ``--out`` and 6 jobs:

- SIGNOFF FAIL, 28 checks passed, failed ``slack``: hold -13.5 ps at FF in both
  modes, at 5 of 6,175 endpoints (func), the worst from the input ``chunk_valid``
  to ``u_walk.stage_valid[0]_reg/D``.
- Everything else passed: setup +12.2 ps at SS, port skew 49.1 ps at SS against 50
  (D20: 45.7 ps), clock slew 54.8 ps at TT, drop 0.51% on VDD and 0.64% on VSS, no
  router violation, LVS and the DRC sample clean.

The make was stopped at 12:14, in the top's detailed route, since the top was being
built on a tile that fails.

The cause
~~~~~~~~~

Read in D21's logs and sign-off report:

- The route stage repairs hold on the first global route's wires to a 10 ps margin
  (355 endpoints, 350 buffers), then legalizes and routes globally again. On that
  second global route the worst hold read -24.6 ps (D20: +7.0 ps). After detailed
  routing, the ECO stage's extraction read -16.5 ps.
- The ECO stage's only hold repair was a slower Vt for the register that launches a
  path. It swapped 19 registers and left -13.4 ps: the worst path starts at a port,
  and four more start at registers that are already the slowest Vt.
- On the worst path the capture clock comes late: ``u_walk.stage_valid[0]_reg`` is
  a far register on a local buffer of the register tree, at 178.1 ps at FF, while
  the input's budget counts from a register under a clock gate clone at 128.6 ps.
  That is the in-tile span of the tree that the flat skew row of
  ``signoff/pending`` names.

D20 had passed from the same placement at +0.9 ps only because its tree and route
came out otherwise. Any build can land a few ps below zero here, since the last
repair with buffers ran on estimated wires.

The fix: the ECO stage's hold round
-----------------------------------

The tile's ECO stage (``flow/tile/eco.tcl``, commit ``e0d5b24``) now measures hold
in both modes after its Vt swaps. Below ``ECO_HOLD_MARGIN`` (5 ps) it:

- takes the fill out and starts an incremental global route;
- repairs hold on the extracted wires in the functional mode, then in shift mode,
  to the same 5 ps margin;
- legalizes only the new cells, with every other cell locked;
- routes again only the nets whose pins changed, with the route stage's layers and
  its strips beside the SRAMs; the global route keeps its overflow, as the route
  stage does (``-allow_congestion``);
- fills the rows, writes the database, extracts it again and prints hold in both
  modes.

The top's ECO stage does the same snapshot, legalization, touched-net and
incremental-route steps. They moved into ``flow/common/eco_route.tcl`` as
procedures that both stages call, with their steps unchanged; the top's ECO stage
of T19 ran on them. The top's ECO was not run again on T18's routed database to
compare the two databases. The SRAM strips are a
procedure in ``flow/tile/route_strips.tcl`` for both tile stages.

The tile again: D22
-------------------

The clone was brought to ``e0d5b24``. The tile stages up to the route stage were
taken as built (``STAMP_ACCEPT=1 make tile-route``): the commit changed
``flow/tile/tile.mk``, an input of every tile stage, and moved the route stage's
strip code into a procedure without changing what it does. The route stage was
therefore not run again on the new scripts.
From the ECO stage on, everything ran again at 8 threads.

The hold round on D21's routed tile:

- it put in 10 hold buffers (``BUFx2`` in RVT), in both modes' repairs;
- it routed the 20 nets that they touch to 0 violations;
- the round took 8 minutes, the whole ECO stage 529 s;
- on the new wires it read +2.7 ps in both modes.

A trial of the same stage at 6 threads (a scratch build folder, before the commit)
wrote a database identical to this one, byte for byte.

Sign-off on D22 (``make signoff-tile SIGNOFF_ARGS=--record``, 6 jobs): SIGNOFF PASS
with 28 checks passed (``record`` does not apply with ``--record``).

==========================  ==============  ==============  ==============
Figure                      D20             D21             D22
==========================  ==============  ==============  ==============
Setup at SS                 +26.4 ps        +12.2 ps        +12.6 ps
Hold at FF                  +0.9 ps         -13.5 ps        +2.6 ps
Port skew at SS             45.7 ps         49.1 ps         49.3 ps
Clock slew at TT            55.3 ps         54.8 ps         54.8 ps
Drop on VDD / VSS           0.50% / 0.66%   0.51% / 0.64%   0.51% / 0.64%
Router violations           0               0               0
Cell area                   2,432.6 um2     2,432.1 um2     2,432.8 um2
Verdict                     PASS            FAIL            PASS
==========================  ==============  ==============  ==============

D22's worst hold is +2.6 ps at FF, from the input ``rst_n`` to ``bank_hit_reg/D``.
The round stops at its margin on the extracted wires; sign-off reads 0.1 ps less.
Its port skew, 49.3 ps against 50, is D21's tree and leaves 0.7 ps.
Both of those margins come from the tree stage, which does not repeat exactly:
the same placement gave 45.7 ps (D20) and 49.3 ps (D22).

The top on D22: T19
-------------------

In the same clone, ``make top-gds`` then built the top on D22's views from
synthesis (run T19), on the flow of ``e0d5b24``, at 8 threads, beside D22's sign-off.
Its stages:

- route stage: 0 router violations; global-route overflow 255 after repair;
- ECO stage: 1,495 cells new or resized, 2,888 nets routed again. Its detailed
  route stopped twice on a pin without an access point (DRT-1231, at
  ``chunk[9]_reg/SI`` and ``u_result.entry_handle[59]_reg/SI``). Each time the
  stage cleared that pin's net and started the router again, as it is written to.
  It ended after 84 minutes with 472 violations (T18's ECO: 29 minutes, 0), and
  read +87.5 ps setup at SS and +9.0 ps hold at FF on its extraction;
- tap balance, then the hold stage: 3 registers swapped, hold +3.4 to +5.6 ps in
  the functional mode, +3.1 ps in shift mode;
- route repair: the 472 violations' nets routed again, from 992 violations at its
  first iteration to 0.

After the build, the rest of ``make signoff``'s steps ran by hand in the same clone:

- ``make views`` beside ``make signoff-top SIGNOFF_ARGS=--record
  SIGNOFF_JOBS=10``, since the top's sign-off reads none of ``build/views``;
- ``make signoff-checks`` once the top's sign-off had written its parasitics.

Sign-off on T19 (``make signoff-top SIGNOFF_ARGS=--record``, 10 jobs): SIGNOFF PASS
with 29 checks passed, ``levels`` among them, since D22 passes (``record`` does
not apply with ``--record``).

==========================  ==============  ==============
Figure                      T18 (on D20)    T19 (on D22)
==========================  ==============  ==============
Setup at SS                 +79.8 ps        +88.8 ps
Hold at FF                  +6.4 ps         +5.6 ps
Port skew at SS (``clk``)   35.2 ps         32.4 ps
Clock slew at TT            39.1 ps         37.6 ps
Drop on VDD / VSS           1.22% / 1.52%   1.30% / 1.54%
Router violations           0               0
Cell area (top level)       4,050.6 um2     4,052.1 um2
Verdict                     PASS            PASS
==========================  ==============  ==============

LVS and the DRC sample pass. T19's worst hold at FF is +5.6 ps, from
``u_xbar.delay_no_group_q[1]_reg`` to ``[2]``.

Own checks on T19 with D22
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-checks`` failed on ``flat-timing`` and ``top-taps-final``. Every
other check passed, and every fault run failed as it must.

- ``flat-timing`` (``flat_timing_T19.txt``):
  - setup passes: +79.8 ps at SS;
  - hold passes: +2.2 ps at FF;
  - skew misses: 190.5 ps at SS, an upper bound from the hold skew (setup skew
    159.2 ps), and 126.8 ps at FF (setup skew 104.8 ps);
  - insertion delay misses: 605.2 ps at SS. The top's latest register is
    ``u_mgmt.u_request_sync.first_stage_reg``, and the tiles' registers reach
    603.8 ps.
  - Both misses are rows of ``signoff/pending``, as they were for T18 with D20
    (187.7, 125.6 and 607.7 ps).
- ``top-taps-final`` (``taps_T19.txt``): tap spread 3.1 ps at SS and 10.8 ps at FF,
  against the tile budgets' 10 ps (the specification's 20 ps is met). T18 read
  9.2 ps at FF. The tap balance stage matches the taps at SS only, by the Vt
  flavors of each tile's leaf and tap buffers; at FF, tile 7's tap comes at
  196.0 ps and tile 2's at 206.8 ps. This is a new row of ``signoff/pending``.
- ``cell-mix`` (``cell_mix_T19.txt``): 171,134 standard cells in the block
  (8 x 18,214 + 25,422). SLVT is 0.5% of them. Hold buffers take 7.8% of the
  tile's cell area, 3.8% of the top's and 7.1% of the block's.

The top's trunk
---------------

Read on T18's final database with sign-off's SS parasitics, using a scratch
report of the clock path to each tile's ``clk`` pin that was not committed:

- The clk port reaches a tile's tap at about 296 ps.
- Of that, the port, the root and the trunk's BUFx12f repeaters and branches take
  about 220 ps, at 30 to 51 ps a stage with their wires. The leaf and tap
  buffers, with the wire to the leaf, add about 75 ps.
- The top's own registers are padded up to the tiles' registers by the delay
  spines (65 ps on the path to ``u_xbar.hash_second_index_q[0]``), so the
  insertion delay is set by the tiles: the tap plus up to about 305 ps inside a
  tile.

A faster trunk (stronger stages, or the trunk on the upper layers) would move the
tiles and the top's registers together. It is where the insertion delay row's next
attempt starts. None was run.

Left open
---------

- No ``make signoff`` has run on a clean checkout of the current flow. D22 and T19
  were built in the clone of ``62be03a`` after it was brought to ``e0d5b24``: the
  tile from its ECO stage on, the top from synthesis. The tile stages before that
  were D21's, taken as built. Commit ``14f342f`` then added
  ``flow/common/eco_route.tcl`` to the inputs of the top's ECO stage and changed no
  command.
- The tile's tree stage still does not repeat exactly, so a clean build gets a tree
  of its own. From one placement, D20 and D21 came out at 45.7 and 49.1 ps of port
  skew against 50, and at +26.4 and +12.2 ps of setup.
- The top's ECO stage hit DRT-1231 twice in T19 and was allowed four starts. A fourth
  such stop would end the stage with an error.
- ``make pictures`` on the clone drew ``tile_route.png`` and ``top_route.png`` from
  D22 and T19.
