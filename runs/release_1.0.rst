Release 1.0 run
===============

The release run is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
``468f3ed`` in an empty build folder, at the default 8 threads, with nothing of an
earlier build present.
It built the tile (run D14) and the top on D14's views (run T13) from synthesis to
GDS, wrote the hand-off views of both levels, ran ``signoff run`` on each level and
then every own check.
It started at 04:55:31 UTC and ended at 07:49:03 UTC on 2026-12-26: 2 h 53 min 32 s
of wall clock.
The clone had no lock folder beside it, so sign-off's ``lock`` check was not
applicable there; ``--record`` wrote ``runs/signoff.csv``, which is committed as the
release's record, so the ``record`` check compared nothing in this run.

Verdicts
--------

================  ==============================================================================
Level             ``signoff run`` verdict
================  ==============================================================================
``pce_tile``      SIGNOFF FAIL (not signed off): 22 checks passed; failed ``ir`` and ``drc``;
                  open ``routing``, ``lvs`` and ``clocks``
``chambray_pce``  SIGNOFF FAIL (not signed off): 25 checks passed; failed ``electrical`` and
                  ``levels``; open ``drc``
================  ==============================================================================

What failed, and why:

- Tile ``ir``: VSS 1.01% (7.07 mV) against 1%, at walk level 1's SRAM clock buffer
  (59.35, 119.34) um in the hop channel; VDD passes. D13 read 1.00% on the same rail.
  No pending row covered it.
- Tile ``drc``: the deck's sample of windows found no marker, so the pending row left
  from D13 (2 'M4 may not bend' markers) matched nothing, and sign-off fails a pending
  row that no longer applies.
  The tile's three router markers lie outside the tile's sample; the top's sample
  finds one of them (below).
- Top ``electrical``: 2 slew misses at SS, 324.5 ps at ``wire8935/A`` against 320 and
  84.2 ps at ``u_tile_0/scan_en`` against the 80 ps of the tile's view.
  The top's ECO stage repairs design rules with no margin; its own extraction after
  routing had counted the same 2.
- Top ``levels``: fails because the tile's verdict is FAIL.

What stayed open under pending rows:

- Tile ``routing``: 3 router markers in the hop channel, at the M5 straps' via
  stacks (x 55.6 um) and bitmap level 3's SRAM pins (x 60.8 um); ``lvs``: the one
  short among them (``VSS`` to ``_04246_`` on M3 at (55.58, 67.50) um).
- Tile ``clocks``: port skew 68.0 ps at SS against 50 on 112 of 1,644 port registers
  (D13: 68.5 ps on 5), worst ``u_walk.stage_valid[1]_reg``.
- Top ``drc``: 6 M4.S.1 markers in the sample, inside tiles 0 and 4 at the tile's
  router marker between ``VDD`` and ``net5937`` at (61.13, 98.53) um.

The pending rows were then brought to these results (tile ``ir`` and top
``electrical`` added, the tile's ``drc`` row removed, the others renewed), and
``signoff run`` was run again on each level in the release's clone, on its own
databases and with those rows (``runs/signoff.csv`` as the release run wrote it):

================  ==============================================================================
Level             Verdict with the renewed pending rows
================  ==============================================================================
``pce_tile``      SIGNOFF OPEN (not signed off): 24 checks passed; open ``routing``, ``ir``,
                  ``lvs`` and ``clocks``
``chambray_pce``  SIGNOFF OPEN (not signed off): 26 checks passed; open ``drc``,
                  ``electrical`` and ``levels``
================  ==============================================================================

The figures of these runs equal the release run's, apart from the RTL simulation's
run time; only the pending rows differ.

Figures
-------

==================================  =========================  =========================
Figure                              Tile D14                   Top T13
==================================  =========================  =========================
Setup at SS                         +0.7 ps                    +46.1 ps
Hold at FF                          +0.7 ps                    +4.3 ps
Static drop (VDD / VSS)             0.70% / 1.01% (limit 1%)   1.32% / 1.33% (limit 2%)
Router violations                   3                          0
Cell area                           2,545.7 um2                4,220.6 um2 (top level)
Die area                            17,438 um2                 227,934 um2
Utilization (core less SRAMs)       37.9%                      --
Port skew at SS (``clk``)           68.0 ps                    42.8 ps
Clock slew                          37.4 ps                    39.6 ps
Mutants caught                      90% (control 95%)          93.3% (control 90%)
Power (sign-off's workload)         41.4 mW                    341.4 mW
==================================  =========================  =========================

The tile's ECO stage swapped 16 drivers to a faster Vt (0 nets over 320 ps left on
its extraction, 1 between 304 and 320 ps); sign-off's ``electrical`` passes on the
tile.
The top's route stage ended with no router violation, and its ECO stage repaired 1,958
cells and ended its detailed route with none either (T12's ECO router had ended at
404).

Own checks
----------

=========================  ======  ==================================================================
Check                      Result  Figures
=========================  ======  ==================================================================
``flat-timing``            FAIL    setup +0.9 ps at SS, hold +4.3 ps at FF (both pass, both modes);
                                   skew 252.0 ps at SS and 155.3 ps at FF against 100; insertion
                                   691.0 ps at SS against 595 (``flat_timing_T13.txt``)
``flat-timing-fault``      pass    the cut parasitics fail as they must (4,000 nets)
``cell-mix``               pass    SLVT 0.6% of the block; hold buffers 11.2% of the tile, 4.8% of
                                   the top and 10.1% of the block, over 10% (``cell_mix_T13.txt``)
``cell-mix-fault``         pass    fails on a missing database
``check-reset-x``          pass    and its fault run fails as it must
``check-scan``             pass    every chain of the routed tile and top shifts; its fault fails
``check-floorplan-final``  pass    every floorplan and scan item
``top-taps``               pass    the tree stage's tap spread at SS and FF
``top-taps-final``         FAIL    tap spread 24.3 ps at SS against the tile budget's 10 (and the
                                   specification's 20); the FF session, run by itself after, gives
                                   20.0 ps (``taps_T13.txt``)
``check-taps-fault``       pass    a moved leaf buffer fails (65.2 ps over 10 ps)
``check-top-gds``          pass    319,683 components as in the DEF, the tile cell equal to the
                                   tile's GDS; its fault run fails as it must
=========================  ======  ==================================================================

The cell-mix script reports the shares and fails only when it cannot count, so the
hold-buffer share over 10% is a miss of the target that the table above names, not a
script failure.

Hand-off views
--------------

``make views`` inside the run wrote both levels' GDS, LEF, netlist, SPEF and Liberty at
SS, TT and FF, one corner a session, and each mode's SDC into ``build/views/``; they
are not committed.
``make pictures`` on the same clone after the run drew ``tile_route.png`` and
``top_route.png``.
