Ninth pass: the tile's ECO stage, the hold buffers' cause and release 1.0
=========================================================================

D13 and T12 left the tile open on router violations (17, with their LVS shorts and
DRC markers), port skew, 9 slew misses and utilization, and the top open on the
tile's markers in its DRC sample and on ``levels``.
This pass put a scripted ECO stage into the tile's chain for the slew misses, tried
and dropped a reroute of the router's violations, read the cause of the rise in hold
buffers, and made the release run (``release_1.0.rst``).

The tile's ECO stage
--------------------

D13's 9 slew misses at SS (up to 330.4 ps against 320) lay on nets that the route
stage's last repair left alone: 8 on one net of the scan enable's tree, driven by a
``BUFx2`` (``fanout5941``), and one on a bitmap read register's output.
The route stage repairs slew on the global route's wires with a 15% margin, then
repairs hold in shift mode, which in D13 put 186 hold buffers on the scan enable's
tree; its global-route report after that shows no slew miss, so the margin was gone
before detailed routing.

Two ECOs were tried on D13's routed database:

- E4 sized up the drivers of nets over 288 ps on the extracted wires (38 cells,
  most of them ``AND2x2`` on ``table_wdata``), legalized them around the locked
  cells, and cleared the wires of the 16 nets named in the route stage's markers.
  The router, started again on the routed tile, counted 3,908 violations after its
  first iteration and 1,571 after its thirteenth, and the trial was stopped, as E2
  and E3 were on D9 and D10.
  A trial that only cleared those 16 nets' wires (no sizing) grew the same way in its
  first iteration and was stopped.
- D13e swaps each such driver to the next faster Vt of the same cell (RVT to LVT,
  LVT to SLVT). The flavors share one layout, so no cell moves and no wire changes.
  On nets over 304 ps (the limit less 5%) it swapped 7 drivers in 13 seconds: the
  scan enable's ``BUFx2``, four bitmap read registers (``SDFHx1``), one ``AO21x1``
  and one ``AND2x2``. The extracted slews matched sign-off's to the tenth of a
  picosecond (330.4 ps at ``fanout5910/A``, 320.4 ps at ``_18019_/C2``).

Sign-off on D13e (run by itself, not recorded) passes ``electrical`` and leaves
setup (+7.2 ps at SS) and hold (+0.1 ps at FF) as in D13; the only other change is
that the pending row for the slew misses no longer applies.
The stage is ``flow/tile/eco.tcl`` (``make tile-eco``); the tile's final stage now
reads its database.

The router's violations
-----------------------

D13's 17 markers and the first, stopped attempt at the release run (D14x, below) show
the same two spots in the hop channel: the M5 straps' via stacks at x 55.7 um and
bitmap level 3's SRAM pins at x 60.8 um.
Rerouting them on the routed tile does not converge (E4), and the route stage's own
repair holds them from iteration 17 on.
The fix at the cause moves the supply straps' via stacks out of the pin channel or
keeps the hop's routing off the SRAM pin edge; it changes the tile's grid and with
it the top's via landings, and was not tried in this pass.

Run to run
----------

Three routes of this tile's route stage came from placements identical byte for
byte at 8 threads: D13 (17 router violations), the release run's first attempt
D14x (1; stopped in the top's detailed route when the ECO stage was added) and the
release run D14 (3).
The tree stage is where they part: a rerun by hand of D14's tree stage on the same
placement gave the same timing reports, but its detailed placement mirrored 8,865
cells where D14's mirrored 8,867, and the databases differ.
Runs at a fixed thread count are therefore not bit-exact from the tree stage on,
and a routed figure can move between two runs of the same commit; a pending row
that names a count can then be stale on the next run.

Hold buffers
------------

The tile's hold buffers, counted by instance name in the routed netlists, went from
3,077 (D10) and 2,873 (D11) to 3,922 (D13), 11.2% of its cell area.
Counted by the net that starts each buffer chain, chains from internal nets went
from 2,367 to 3,035 and chains from the hop inputs (``isect_in``) from 107 to 440.
The tree stage's log shows where the clock moved between the two:

.. code-block:: text

   tree stage, SS, from the registers' mean       D11              D13 flow
   walk level SRAMs 0 to 3                        -14.5 to +5.1    +50.8 to +86.8 ps
   far sinks' local buffers, at their outputs     -13.3 to +13.9   +8.5 to +62.3 ps
   hold before repair, worst / total              -97.1 / -8,143.5 -162.0 / -9,624.5 ps
   worst hold endpoint                            walk level 0's SRAM address pins

In D11 every SRAM buffer and local buffer was moved up the tree until it met the
mean; since D13 a move stops where the new driver stands more than 40 um away
(``CTS_MOVE_REACH``), which holds the walk SRAMs' buffers (23 to 66 um from their
leaf) and most local buffers on their leaves.
The late SRAM clocks need later data at the SRAMs' inputs, and the late local
buffers are also the port skew misses (68.5 ps).
The 40 um limit came from D12, where such moves over 60 to 109 um of wire were
100 ps later on the global route than the placement's estimate.
The placement's estimate of those wires is wrong where they cross an SRAM.
The SRAMs block M1 to M4, and the tile routes on M2 to M5, whose only layer over an
SRAM (M5) runs north-south, so an east-west clock wire has to go round the SRAM,
while the estimate takes the straight Steiner length at M5's resistance.
On D13's tree, read by hand at placement and after a global route of the same
database (``clkbuf_local_9``, fed from ``clkbuf_3_6_0_clk_regs`` in the hop channel
at (58.7, 119.3) um, sits at (91.0, 98.3) um east of bitmap level 3's SRAM):

.. code-block:: text

                                    placement estimate   global route
   wire delay to clkbuf_local_9/A   12.6 ps              52.8 ps
   slew at clkbuf_local_9/A         47.4 ps              160.2 ps
   clkbuf_local_9/Y from the mean   +60.4 ps             +113.8 ps

Routing the clock on M4 and M5 only (a global route of the same database with the
clock layers so limited) left that buffer at +106.4 ps, so the layers are not the
cause; the detour is.
The fix is a tree stage that judges its moves on wires that go round the SRAMs.
Trial X1 (a copy of the tree stage, not committed) globally routed the placed tile
before the moves, judged every move on the global route's wires with an incremental
route after each, and lifted the 40 um reach.
At the moves themselves it balanced well: the SRAMs came within -18.2 to +14.0 ps of
the registers' mean and the local buffers within -38.8 to +27.4 ps.
The rest of the stage still repaired hold on the placement's estimate, which now
took the moved buffers' long wires for short ones; it inserted 2,912 hold buffers
(D14's tree stage: 2,560), and a fresh global route of its output put the local
buffers at up to +101.3 ps, setup at -77.2 ps and hold at -62.4 ps, against +113.8,
-53.5 and -37.5 ps for D13's tree on the same measure.
X1 was not taken further: the repair after the moves has to run on the same
global-route wires, and that was not tried in this pass.
Why the hop inputs' chains grew fourfold was not read from the paths.

Release 1.0
-----------

The release run (``release_1.0.rst``) built D14 and T13 from a fresh clone of
``468f3ed`` in 2 h 54 min.
D14's ECO stage swapped 16 drivers and left no slew miss at the tile; D14 failed
sign-off on its ``VSS`` drop (1.01% against 1%) and on the pending row for DRC markers
that its sample no longer found, and stayed open on 3 router violations, 1 LVS short
and port skew (68.0 ps, now on 112 port registers).
T13's route and ECO ended with no router violation (T12's ECO: 404); it failed on 2
slew misses that its ECO's repair, which takes no margin, left, and on ``levels``.
Flat timing passes setup (+0.9 ps) and hold (+4.3 ps); skew, insertion delay and the
tap spread (24.3 ps at SS) still miss.
The pending rows were then brought to the release's results.
