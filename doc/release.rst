chambray-pce release 1.0
========================

:Version: 1.0
:Commit: ``468f3ed``
:Date: 2026-12-26
:Status: not signed off

Release 1.0 is the multi-field packet classification engine at 1,024 groups: eight
hardened ``pce_tile`` blocks (run D14) in the ``chambray_pce`` block (run T13), built
by ``make signoff`` from a fresh clone of ``468f3ed`` in an empty build folder.
The run and its figures are recorded in ``runs/release_1.0.rst``.

Verdicts
--------

================  ===========================================================
Level             Sign-off verdict of the release run
================  ===========================================================
``pce_tile``      SIGNOFF FAIL, 22 checks passed
``chambray_pce``  SIGNOFF FAIL, 25 checks passed
================  ===========================================================

Neither level is signed off. Both levels meet setup and hold at every corner in both
modes, in their own sign-off and in flat timing; both pass the bench, gate-level
simulation, coverage, mutants, equivalence, crossings, constraints and their outline
goals; the block passes clocks, static drop, routing and LVS.

Open items
----------

Each is a row of ``signoff/pending`` or a miss in the README's targets table.

- Tile: static drop on VSS 1.01% against 1%; 3 router violations in the hop channel
  at the M5 straps' via stacks and bitmap level 3's SRAM pins, with 1 LVS short;
  port skew 68.0 ps against 50; utilization 37.9% against 48%.
- Block: 2 slew misses at SS (324.5 ps against 320, and 84.2 ps at tile 0's
  ``scan_en`` against 80); 6 DRC markers in sign-off's sample, inside tiles 0 and 4
  at one of the tile's router violations; ``levels`` while the tile is not signed off.
- Flat timing: skew 252.0 ps at SS against 100, insertion delay 691.0 ps against 595,
  tap spread 24.3 ps at SS against 20 (10 in the tile's budgets).
- Hold buffers: 11.2% of the tile's cell area and 10.1% of the block's, against 10%.
- The tile's routed result varies between runs of one commit at the same thread
  count (3, 1 and 17 router violations in three routes from the same placement).

What the release holds
----------------------

- RTL of both levels, frozen at ``4777a0a`` with the six changes since that the
  README lists, the reference model, the bench and its cases.
- Constraints of both levels in both modes, the flow that builds both levels from
  RTL to GDS, and the sign-off configuration.
- ``make views``: GDS, LEF, gate-level netlist, SPEF at SS, TT and FF, Liberty at SS,
  TT and FF (one corner a session) and the SDC of each mode, for the tile and for
  the block, in ``build/views/``. Nothing of it is committed; ``make signoff`` builds
  it.
- Documents: the specification (``doc/spec.rst``), the interface
  (``doc/interface.rst``), the tile's port budgets (``doc/tile_budgets.rst``), the
  integration guide (``doc/integration.rst``) and the design review
  (``doc/design_review.rst``).

Rebuilding it
-------------

On a machine with the tools that the README lists, ``make signoff`` from a clean
checkout of ``468f3ed`` builds both levels, the views and every report; it took
2 h 54 min at 8 threads on this project's machine.
Runs at a fixed thread count are not bit-exact from the tile's tree stage on, so a
rebuild can differ from the release in its routed figures.
