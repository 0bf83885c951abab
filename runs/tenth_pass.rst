Tenth pass: clock wires round the SRAMs, and the top's last slew misses
=======================================================================

Release 1.0 (D14, T13) left the tile open on port skew (68.0 ps on 112 of 1,644 port
registers), the VSS drop (1.01%), 3 router violations and 1 LVS short, and the top
open on 2 slew misses, the tile's router marker in its DRC sample and ``levels``.
This pass read the tile's port skew misses down to one wire, tried a change of the
tile's tree stage at that cause (X3, routed as D15, not taken), and gave the top's
ECO stage a last step for slew misses that its repair leaves (T14, taken).

The figures marked "own STA" below come from a scratch OpenSTA script of this pass
(not committed) that reads a routed database with either sign-off's SS parasitics
of the release run or its own extraction with the platform's rules file, and
measures each register's clock arrival against the mean of all registers, as
sign-off's port skew does. On D14 with sign-off's SS parasitics it counted the
same 1,644 port registers and the same 112 over 50 ps as sign-off; its worst was
70.9 ps where sign-off's is 68.0 ps.

Port skew: where D14's 112 misses come from
--------------------------------------------

Own STA on D14 with sign-off's SS parasitics, grouped by the clock buffer that
drives the registers:

- 96 registers behind the clock gates of east staging lanes 1 to 3, 55 to 60 ps
  after the mean. The bank's read gate (128 registers, not port registers) reads
  +60 ps too.
- 11 registers behind ``clkbuf_local_5`` (+56 ps) and 5 behind ``clkbuf_local_9`` and
  ``clkbuf_local_10`` (+69 to +71 ps), the far sinks' local buffers whose moves up the
  tree stopped at the 40 um reach.

The tree stage's placement estimate on D14's routed database (before the ECO) puts
those three gates at +2 to +4 ps; every other gate and local buffer is within about
10 ps of the extracted figure. The difference sits on one net, ``delaynet_18_clk``,
from ``delaybuf_18_clk`` at (58.7, 56.2) um in the hop channel to ``clkbuf_leaf_6_clk``
at (99.6, 61.0) um in the east channel, which drives the east staging gates and the
read gate. Between them stand bitmap levels 1 and 3's SRAMs (x 60.8 to 94.1 um,
abutted at y 48.8 um): they block M1 to M4, and M5 runs north-south only, so the
wire goes up to the band between the SRAM rows (y 95.6 to 99.8 um), across and down.
Sign-off's extraction gives it 29.8 fF against 12.8 fF estimated, and the stage
after it 111.6 ps against 40.5 ps.

The global route is no better a judge: on D14's tree stage output a fresh global
route puts ``clkbuf_local_9`` and ``clkbuf_local_10`` at +101 and +98 ps (extracted
+71 and +69).

Trials of the tree stage
------------------------

X2 took trial X1 (balancing on global-route wires) further: clock cells held FIRM
after balancing, and hold and setup repair left to the route stage, on global-route
parasitics. A fresh global route of its tree stage output put the leaf buffers of
one half of the register tree 95 to 105 ps after the mean, which the stage's own
incremental global route had balanced; the route stage's hold repair inserted 6
buffers for 2,432 endpoints (setup at -60.9 ps on the global route) and left hold at
-32.2 ps. It was stopped before detailed routing.

X3 changed the tree stage at the cause:

- A clock buffer in the band that a wire crosses by, on every tree net whose driver
  and load stand on either side of an SRAM (both straight-line routes between them
  cross one), and an SRAM's own clock buffer placed in that band where its wire to
  the pin would go round another SRAM. Bands under 1 um (the seams between abutted
  SRAMs) carry no wire. On D14's placement this put 5 buffers in: in the band at
  y 97 um for ``clkbuf_leaf_6_clk``, at y 98 um for two walk stage registers, and in
  the 1.5 um strip along the south edge for the bank's registers and the key gate.
  With them, the estimate saw the east staging lanes 51 ps late, near the extracted
  +56 to +60.
- Moves up the tree allowed to 120 um where the new wire does not go round an
  SRAM, each offset taken from the registers' mean as it stands after the moves so
  far, and two balancing passes.
- Each SRAM's clock buffer centred on the nearest VSS strap at or west of its leaf,
  for the drop: beside the leaf, walk level 1's buffer stood at the east end of a
  row that the SRAM cuts off, 4.4 um from the last strap, and read D14's worst VSS
  drop (7.07 mV).

At the tree stage's estimate every SRAM, local buffer, band buffer and gate ended
within -23 to +37 ps of the mean. Two variants were judged there and dropped: a
limit on the registers' summed spread kept every band buffer and bitmap SRAM from
moving (+59 to +89 ps), and the 40 um reach (X4) kept the band buffers at +46 to
+90 ps.

D15 is X3 through the whole tile chain (``make tile-gds tile-views`` at 8 threads,
flow not committed). Own STA on its own extraction:

- Port skew at SS: 47 of 1,644 port registers over 50 ps, worst +91.2 ps
  (``u_isect.g_bitmap[0].bypass_reg``): 45 on leaves of the register tree, 76 to
  91 ps after the mean, and 2 behind a local buffer at +50 ps; the east staging
  lanes now read -7 to -9 ps.
- Hold at FF: -12.1 ps; setup at SS +8.5 ps; 4,114 hold buffers (D14: 3,896); 4
  router violations.

The cause: the moves put 11 buffers (3 local, 6 SRAM and 2 band buffers) onto
``delaynet_25_clk`` and 4 onto ``delaynet_24_clk``, the nets that feed the register
tree's root buffer, and 5 local buffers onto that buffer's own net ``clk_regs``, with
wires across the whole tile; in D14 only the bank SRAM's buffer hung there
beside the tree. The estimate took each move as a gain for its own sinks; the
extraction shows the root net so loaded that the whole register tree came 76 to 91 ps late against the gated
bitmap registers, which hang on the clock gates' tree and make most of the mean.
The long wires are what the 40 um reach had kept out since run D12.

D15 was not taken; the tile stays D14. What the trials show for the next attempt:
the band buffers make the estimate hold for wires round the SRAMs, and the east
channel's sinks need a branch of their own from near the root, laid through a band,
not moves of single loads onto the root's nets.

Sign-off's drop check on D15 by itself (``signoff run --only ir``, from a worktree
with D15's build) passes both rails: VDD 0.74%, VSS 0.71% (D14: 0.70% and 1.01%).

The drop alone: D16
-------------------

D16 is D14's flow with one change, the SRAM clock buffers centred on the nearest
VSS strap as in X3, built through the whole tile chain from a worktree at 8 threads
(flow not committed) and run through ``signoff run`` by itself with the pending rows
of D14 (not recorded):

- ``ir`` passes on both rails, VDD 0.58% and VSS 0.66%; the row for D14's 1.01%
  matched nothing.
- The route ended with no violation, and ``routing``, ``drc`` and ``lvs`` pass; their
  rows for D14's 3 markers and 1 short matched nothing.
- It fails setup at SS (-18.8 ps, 3 of 7,479 endpoints, from ``table_shift_reg`` to
  east staging lane 0), hold at FF (-6.3 ps, 13 endpoints in function mode and 24
  in shift mode, between east staging lanes) and slew at SS (3 pins, worst
  347.1 ps at ``hold6866/A``), and stays open on port skew (67.5 ps on 25 of 1,644
  port registers, worst ``u_bank.read_valid_reg``).

So the buffers on the straps fix the drop, as the rows' dead ends said; the
route's violations and the timing misses move between runs of one flow, as D13,
D14x and D14 showed (``ninth_pass.rst``), and D16 lost the 0.7 ps of setup and hold
that D14 had. D16 was not taken: a tile with it needs the top built on it and
setup and hold margin in the tile's stages, which this pass did not have time for.

The top's slew misses
---------------------

T14e is T13's routed database through the top's ECO with ``repair_design`` at 10%
slew and capacitance margin. Sign-off on T14e by itself (not recorded) still found
the same 2 slew misses at SS: 324.5 ps at ``wire8935/A`` and 84.2 ps at tile 0's
``scan_en``. Neither net is dont-touch; ``repair_design`` neither buffered nor
resized either. ``net8935`` runs 124 um from ``wire8936`` (``BUFx6f``) at x 139.8 um to
``wire8935`` at x 15.7 um; tile 0's ``scan_en`` is driven by ``wire9133``, also a
``BUFx6f``. T14e's ``levels`` and ``record`` results do not count: the tile's build
link was switched to D15 while its sign-off ran.

The ECO stage now ends its repair with a step of its own: it reads
``report_check_types -max_slew -violators`` and gives each violated pin's driver,
where that is a buffer, a ``BUFx12f``; the legalization and routing that follow
take it like any resized cell. On T13's routed database it upsized those two
drivers, and the ECO's timer then reported no slew miss. T14 is T13's routed
database through this ECO stage (``make top-gds``).

Sign-off on T14 (``make signoff-top SIGNOFF_ARGS=--record``, after ``make views``):
SIGNOFF OPEN (not signed off), 27 checks passed. ``electrical`` passes at every
corner in both modes (worst slew 317.9 ps at SS, at ``_27653_/A``; ``wire8935/A`` now
reads 306 ps at TT); setup +47.7 ps at SS, hold +4.3 ps at FF, static drop 1.32% on
VDD and 1.33% on VSS, routing and LVS pass. It stays open on the same 6 M4.S.1
markers in its DRC sample, inside tiles 0 and 4 at D14's router marker, and on
``levels``, since the tile's own verdict is SIGNOFF OPEN.
The own checks (``make signoff-checks``) on T14 with D14 give T13's figures: flat
setup +0.9 ps at SS and hold +4.3 ps at FF, skew 252.0 ps at SS and 155.3 ps at FF,
insertion delay 691.0 ps at SS (flat timing fails on those two), tap spread 24.3 ps
at SS and 20.0 ps at FF (the FF session run by hand after the SS one failed), and
the same cell mix (hold buffers 11.2% of the tile, 4.8% of the top, 10.1% of the
block); the other checks and their fault runs behave as in the release run.
The tile's own sign-off on D14 was run again with ``--record`` beside it and gave
the release's SIGNOFF OPEN with 24 checks passed.
