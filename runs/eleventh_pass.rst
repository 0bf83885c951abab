Eleventh pass: the tile's clock tree at its causes, and the top on it
=====================================================================

The tenth pass left the tile (D14) open on port skew (68.0 ps on 112 of 1,644 port
registers), the VSS drop (1.01%), 3 router violations and 1 LVS short, and traced
96 of the port skew misses to one clock wire that goes round bitmap levels 1 and 3's
SRAMs. This pass changed the tile's tree stage at the causes it found, trial by
trial on D14's placement (X5 to X12), took the result through the whole tile chain
as run D17, gave the tile's ECO stage a hold step, and built the top on D17 as run
T15.

The figures marked "own STA" come from a scratch OpenSTA script of this and the
last pass (not committed), which counts the same port registers as sign-off and
measures each register's clock arrival against the mean of all registers; "at the
estimate" means on the tree stage's placement parasitics after its repairs.

Tree stage trials
-----------------

All trials start from D14's detailed placement (``6_dplace.odb``). X5 to X11 ran
the tree stage alone from scratch scripts; X6, X9, X10 and X12 also went on into
the route stage from worktrees.

- X5: tenth pass's X3 band buffers (a buffer in the band that a tree wire crosses
  by wherever driver and load stand on either side of an SRAM), its SRAM buffers on
  the VSS straps and in bands, the 40 um move reach, and a walk up the tree that
  passes over a net whose driver is out of reach instead of stopping there. The
  east staging lanes' band buffer climbed from ``delaynet_18_clk`` to the gate
  tree's ``clknet_0_clk`` (27 um away; the level between stood 51 um away, which
  had stopped X4's walk) and its 224 registers came to -0.2 ps from the mean. 32
  port registers stayed over 50 ps, all behind local buffers (+59 to +96 ps), two
  of them local buffers below the bank's band buffers in the south strip.
- X5b: X5 with each register farther than the sink reach from its buffer hung on
  the nearest register leaf of its own tree within that reach (11 moved); the
  remaining local buffers stood where no leaf was near.
- X5c: X5b without local buffers below band buffers, and band and local buffers
  allowed a driver no farther than their present one. At the tree stage's log the
  bank's band buffer still read +56 ps and two north local buffers +51 and +61 ps.
- X6: X5c with the library's delay cells (HB1xp67 to HB4xp67) allowed in the hold
  repair of shift mode. At the estimate 21 port registers were over 50 ps: 11
  behind the bank's band buffer (+75 ps), 6 and 4 behind two local buffers near the
  clock pin (+68, +61 ps). Read there: these hang on leaves of the register tree,
  and that tree's leaf ``clkbuf_3_7_0_clk_regs`` itself drove its registers 35 ps
  after the mean. Stopped in the route stage.
- X7: X6 with the delay cells allowed in the functional hold repair too (tree stage
  only): 1,986 HB4xp67 (202.7 um2) where X6 had 3,010 BUFx2 (219.4 um2), 8% less.
- X9: X6 with one more step after the tree is built: the delay buffers that the
  builder put between the clock pin's buffer and the register tree's root are taken
  out one at a time, from the pin's end, while that brings the register tree's
  registers nearer the mean. Before it, those 91 registers were +19.1 ps; one
  buffer out gave +3.4 ps. At the estimate 11 port registers were over 50 ps, all
  behind the bank's band buffer (+55.7 ps worst). Routed with the delay cells in
  both hold repairs: its route stage's setup repair left +25.8 ps, then the
  shift-mode hold repair, which times setup only in shift mode at 100 MHz, put in 56
  delay cells, and after the second global route setup read -254.5 ps (X12, the
  same stage without delay cells, read -2.6 ps there). Delay cells on paths that
  bind setup in the functional mode are the likely cause; the paths were not read.
  Stopped.
- X10: X9 with the clock nets globally routed on M4 and M5 (below). Its global route
  read setup +10.2 ps and hold -2.1 ps after repair, but 18 design-rule misses, 13
  of them pins at 526 to 537 ps of slew against 320 ps; X12 had none there. The
  delay cells' weak drive is the likely cause; the nets were not read. Stopped
  before detailed routing. The delay cells were dropped: their area gain was 8%,
  and both routed trials with them went wrong at the global route.
- X11: X9 with each band buffer placed in its band at its loads' mean x, so that the
  long wire to it carries one pin: at the driver's x the bank's 11 south registers
  hung 55 um along the 1.5 um south strip from their band buffer. Delay cells only
  in the functional repair. At the estimate: 5 port registers over 50 ps, worst
  +50.4 ps.
- X12: X11 with the clock nets on M4 and M5 and no delay cells, through the whole
  tile chain at 8 threads: this is run D17 before the ECO's hold step.

Clock wires on M4 and M5
------------------------

The tree stage estimates clock wires with M5's resistance (``set_wire_rc -clock
-layer M5``). ``report_wire_length`` on D14's routed database puts 6,109 um of its
7,612 um of clock wire on M2 and M3 and 343 um on M5; the platform's RC table gives
M3 0.0363 and M2 0.0462 against M5's 0.0193 per micron. Long clock wires therefore
come later than the tree stage balances them. That reading fits D12's local buffers
(+100 ps on 60 to 109 um of wire at global route) and D15's register tree root (+76
to +91 ps extracted) of the last passes, whose layers were not measured. With the
global router's clock layers set to M4 and M5 (``CLOCK_LAYERS`` in
``flow/tile/tile.mk``), D17's detailed route puts 1,508 um on
M4 and 1,496 um on M5, and 4,467 um on M2 and M3. On D17 the worst port register
reads +50.2 ps at the tree stage's estimate and +48.7 ps on the flow's own extraction
at SS (own STA), and sign-off's port skew is 48.4 ps.

Run D17
-------

D17 is the tile built by ``make tile-gds tile-views`` on commit ``75e13e8``: X12's
flow with the comments brought up to date and the ECO stage's hold step. The route
stage was run twice on the same inputs (in X12's worktree and again in the main
checkout) and gave the same detailed-route report, the same 6 violations and the
same global-route timing both times.

Sign-off on X12 (before the ECO's hold step), with D14's pending rows:

- ``clocks``, ``ir``, ``lvs`` and ``drc`` pass; their pending rows for D14 matched
  nothing.
- ``slack`` failed on hold at FF: -3.1 ps on 2 of 6,071 endpoints in both modes,
  ``u_bank.read_word[7]_reg/QN`` to ``u_bank.probe_key[8]_reg/SI`` and
  ``bank_action[2]_reg`` to ``u_bank.probe_key[20]_reg/SI``. Own STA on the flow's
  extraction gave the same -3.1 ps.

The ECO stage's new hold step takes the register that launches each path short of
hold at FF to the next slower Vt of the same layout, and undoes a swap that takes
setup at SS below what it was: on D17 it swapped those 2 registers from LVT to RVT,
hold went from -3.1 to +0.3 ps, and setup stayed +13.4 ps.

Sign-off on D17 with the renewed pending rows (``signoff/pending``): SIGNOFF FAIL
with 27 checks passed, failed only on ``record`` (cell area 2,470.7 um2 against the
2,545.7 recorded for D14) and open on ``routing``. Its figures:

- setup +13.4 ps at SS, hold +0.3 ps at FF, in both modes;
- port skew 48.4 ps at SS against 50; clock slew 42.6 ps;
- static drop: VDD 0.52%, VSS 0.56% (D14: 0.70% and 1.01%);
- 6 router violations on M3 at three places, 2 at bitmap level 2's SRAM pins in the
  west column and 1 at an M5 strap's via stack, no LVS short, no DRC marker in the
  sample;
- 2,871 hold buffers (D14: 3,896).

Signed again with ``--record``, which renews the tile's rows of ``signoff.csv``, D17
gives SIGNOFF OPEN with 27 checks passed, open only on ``routing``.

Hold buffers
------------

With the hold buffers taken out of X6's tree stage output, own STA at FF finds 371
scan-in pins short of hold at 0 margin, most by under 10 ps; the repair works to a
10 ps margin over the 8 ps of uncertainty, and X7's functional repair found 2,435
endpoints short of that. Their clock skew is small: on D14's tree stage output, 1,008
of the 1,162 scan links that had hold buffers showed -5 to +15 ps of clock skew at FF
(capture less launch, own STA on the placement's estimate). The hold buffers therefore
pay mostly for the margin; the tree of D17 needs 2,871 against D14's 3,896.

The top on D17: T15
-------------------

T15 is the top built by ``make top-gds`` on D17's views (commit ``75e13e8`` for its
stages up to the route, ``649c660`` for its ECO stage), from synthesis, since the
tile's views are inputs of every top stage.

Its first ECO ended with 3 slew misses at SS, 350.7 ps at worst, all on
``net9396``: 125 um of wire from ``wire9397`` at the west end (x 15.0 um) to 3 loads
at x 140 um. Repair had left it, and the ECO's last step (from T14) had swapped the
driver, a ``BUFx16f`` by then, for a ``BUFx12f``, which left the slew where it was:
the wire sets it. The step now upsizes a driver below ``BUFx12f`` as before and puts
a ``BUFx12f`` halfway to the loads' centre where the driver is already that strong.
The ECO run again ended with no slew miss at either corner, setup +37.4 ps at SS and
hold +8.6 ps at FF on its own extraction, and no router violation.

Sign-off on T15 (``signoff run --record``) gave SIGNOFF FAIL with 27 checks passed:
``drc`` failed only because its sample found no marker and the pending row for the
6 markers inside the tiles at D14's router violation matched nothing, and ``levels``
stays open while the tile is open. Its figures: setup +39.1 ps at SS, hold +8.6 ps
at FF in both modes, electrical passes at every corner, drop 1.23% on VDD and 1.40%
on VSS against 2%, no router violation, LVS passes, 4,238.0 um2 of cells.
With that row removed, ``signoff run`` on T15 again (without ``--record``, so that
``record`` compared against the first run's figures) gave SIGNOFF OPEN with 29
checks passed, ``drc`` and ``record`` among them, open only on ``levels``.

The own checks on T15 with D17 (``make signoff-checks``, the FF tap session by
itself after the SS session failed the script's limit; excerpts in
``flat_timing_T15.txt``, ``taps_T15.txt`` and ``cell_mix_T15.txt``):

- flat timing passes setup (+47.3 ps at SS) and hold (+0.3 ps at FF) in both modes;
  the skew is 259.0 ps at SS (T13: 252.0) and the insertion delay 716.1 ps (T13:
  691.0), both misses. Both worst figures end at a tile's bank SRAM clock pin
  (``u_tile_5/u_bank.u_sram.u_macro/clk``): D17's bank SRAM clock buffer comes
  101 ps after the tile's register mean at SS on its extraction (D14: 0.6 ps before
  it at the tree stage's estimate), so the tile's SRAM balance, which the trials did
  not judge, got worse;
- the tap spread on extracted parasitics is 21.7 ps at SS and 17.4 ps at FF (T13:
  24.3 and 20.0), against the specification's 20 ps and the tile's 10 ps budget;
- hold buffers are 8.5% of the tile's cell area, 4.8% of the top's and 7.8% of the
  block's (T13 with D14: 11.2%, 4.8%, 10.1%), under the 10% target;
- the cell mix, the four-state reset simulation, scan shift through every chain,
  the floorplan check (utilization 36.8%, open under its pending row), the tree
  stage's tap report and the top GDS check pass, and each fault check fails as it
  must.
