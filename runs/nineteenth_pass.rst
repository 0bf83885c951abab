Nineteenth pass: a clean build through a router stop, and hold pads on the port paths
=====================================================================================

``make signoff`` on a clean checkout of ``5d311ee`` exited with 2: the top's ECO
stage stopped in detailed routing on DRT-1231, and neither level was signed off.
This pass mends the router stop (``29cbae0``) and the order of ``make signoff``
(``fbf75e5``), builds both levels from an empty build folder (D24 and T23), finds
that flat timing then misses hold at a key input, and mends that in the top's hold
stage (``42afa0a``). ``make signoff`` on a clean checkout of ``42afa0a`` in an empty
build folder then failed the tile's sign-off on setup (D25); the tile's ECO stage
was mended (``65672d0``) and tried on D25's routed database. Two whole ``make
signoff`` runs on clean checkouts of ``65672d0`` in empty build folders followed.
In the first, the tile (D26) failed sign-off on slew; its top (T25) was not read.
In the second, the tile (D27) passed sign-off and renewed its figures, and the top
(T26) was built to GDS and stopped during its sign-off run, so no build on the
present flow is signed off at both levels.

The router stop (``29cbae0``, ``fbf75e5``)
------------------------------------------

The detailed router raises DRT-1231 where a wire that it finds in place meets a pin
of its net away from every access point that the session's pin access gives it.
This happens on nets that no edit touched, and which pins it names varies from build
to build. The ECO's routing procedure cleared only the named pins' nets and allowed
four starts; the build of ``5d311ee`` needed more, naming among others
``u_result.entry_fields[51]_reg/SE`` and ``u_result.entry_handle[232]_reg/D``.

``route_in_detail`` (``flow/common/eco_route.tcl``) now clears, at the first such
stop, the wires of every signal net but the clock's, the fixed hop wires and
do-not-touch nets, with the named pins' nets, and routes again from the guides. It
goes on while each stop names new pins, up to six starts, and ends with an error on a
pin named twice. The top's route repair calls the same procedure.

``make signoff`` built both levels before either sign-off run, so the top's failed
build left the tile without one too. It now signs the tile off after the tile's
build and views, and where the top's build or views fail, it does not start the
top's run and the own checks and fails naming them.

The first clean build: D24 and T23 (``fbf75e5``)
------------------------------------------------

The tile was built from an empty build folder at 8 threads (tree stage 637 s, route
1,384 s, ECO 356 s), then ``make signoff THREADS=8 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` ran on a clean clone of ``fbf75e5`` sharing that build
folder, with the tile's stages up to date. The figures below were read from that
run's reports; its build folder did not outlive the machine it ran on.

- D24's ECO: hold -10.0 ps before, 11 registers to a slower Vt, 7 cells new, 14 nets
  routed again with 0 violations in one start, hold +5.0 ps after.
- T23's route stage: 0 violations, overflow 303 after repair.
- T23's ECO, 3,826 s: the router stopped with DRT-1231 at ``seed0[47]_reg/SE`` after
  29 min (251 violations after its first iteration); the wires of 23,447 signal nets
  were cleared, with ``net9156``, and the second start ended its 20 iterations with
  198 violations, unchanged from iteration 4 on. 1,379 cells new or resized, 2,672
  nets touched, no hold pad; setup +83.0 ps, hold +14.8 ps at SS and +6.8 ps at FF
  after.
- Tap balance: taps 279.5 to 281.5 ps, spread 1.9 ps at SS. Sink balance: 246 cells
  swapped in 2 passes, the top's registers from 484.3 / 507.2 / 559.5 ps (min / mean
  / max) to 484.3 / 502.0 / 525.8 ps against a match of 510.6 ps.
- Hold swaps: functional hold +2.1 ps, setup +96.9 ps, shift hold +2.7 ps, 0
  registers swapped. Route repair: 246 nets cleared, 633 violations to 0 in one start.

Both levels passed sign-off: D24 with setup +7.8 ps and hold +5.0 ps at FF, port
skew 47.0 ps, drop 0.51% / 0.65%; T23 with setup +97.3 ps and hold +2.3 ps at SS
from ``key_data[7]`` to ``handle[7]_reg/D`` (+5.6 ps at FF from ``key_data[13]``),
drop 1.33% / 1.52%. Flat timing of T23 with D24 then failed on hold as well as skew:

==============================  ==============================  ==============================
Flat figure                     T22 with D23                    T23 with D24
==============================  ==============================  ==============================
Hold at SS, func and shift      +0.6 ps, ``handle[5]_reg``      -1.0 ps, ``handle[7]_reg/D``
Hold at FF                      +5.9 ps                         +4.0 ps, ``handle[13]_reg/D``
Skew at SS / FF                 176.1 / 117.8 ps                179.6 / 117.2 ps
Insertion delay at SS           583.3 ps                        581.6 ps
==============================  ==============================  ==============================

The failing path at SS: ``key_data[7]`` is launched at the key inputs' budget
reference (461.7 ps, the register nearest the mean arrival over both levels'
registers), passes ``input122`` (BUFx2) and ``place8875`` (BUFx3) and reaches
``handle[7]_reg/D`` at 546.8 ps; the register's clock arrives at 541.2 ps through
the port spine, and with 8 ps of uncertainty and -1.5 ps of hold time 547.8 ps is
required.

The cause and the mend (``42afa0a``)
------------------------------------

The top repaired hold with buffers only in its ECO stage, before the tap and sink
balances. The balances move the registers' clock arrivals, and with them the mean
arrival from which the key inputs' budgets count (``at_mean_arrival`` with ``-min 0``
in the top's functional constraints). On T23 this took the key inputs from +14.8 ps
after the ECO to +2.1 ps in the hold stage, which reads the same extracted wires
with the constraints read again. That stage gave only a launching register a slower
Vt, which no path from a port reaches, and the route repair and final stages repair
no timing. Flat timing counts the budgets from the mean over the tiles' registers as
well, 3.3 ps worse at ``handle[7]_reg`` than the top's own sign-off on T23.

The hold stage (``make top-hold-swap``, ``flow/top/hold_swap.tcl``) now, after its
register swaps, pads each path from an input port or to an output port within 10 ps
of a hold miss at SS or FF, in the functional or the shift mode
(``flow/top/port_hold.tcl``): a ``BUFx2_ASAP7_75t_R`` goes in ahead of the last cell
input on the path, next to that cell, where the worst functional setup path through
that input has at least 60 ps, in up to three rounds. The pads are legalized with
every other cell locked in place, their nets are routed globally and left without
wires, and the route repair stage lays them with the nets that the ECO's router
left. The cell mix counts the pads (``port_hold_pad_<N>``) as hold buffers.

The margin covers the 3.3 ps between the top's own timing and flat timing at the key
inputs on T23. The stage's script and the route repair's were first run, with
stand-in views and constraints, on the routed gcd example of the flow scripts in
ASAP7 (441 nets), with port budgets set to miss. With one path 3.6 ps short, the
stage padded it (hold +14.6 ps after), legalized the pad 0.6 um from its place, and
the route repair's script routed its two nets with no violation and no net left
without wires. With 35 paths up to 93.6 ps short, three rounds of pads (104) did not
reach the margin, and the legalizer found no room for 70 of them in that design's
nearly full rows, so the stage stopped with an error (DPL-0036).

The clean build of ``42afa0a``: D25 and T24
-------------------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` started on a clean
clone of ``42afa0a`` in an empty build folder. This machine ran the tile's stages
slower than the one that built D24: tree stage 965 s (D24: 637 s), route 2,619 s
(1,384 s), ECO 561 s (356 s).

D25 is not D24: its cell area is 2,482.2 um2 (D24: 2,432.6 um2), and its route stage
ended with 3 of global overflow after repair (D24: 5). The route stage's setup
repair on the global route's wires ended at +26.4 ps (margin 25 ps); its hold repair
followed, 23 buffers in the functional mode and 99 in the shift mode, and the global
route after it read -10.2 ps. The routed tile read -5.8 ps on the ECO's extraction,
and the ECO, which swaps for slew and hold and adds hold buffers, left it so.

``signoff-tile`` gave SIGNOFF FAIL for D25: 27 checks passed, ``slack`` failed with
setup -5.8 ps at SS from ``rst_n`` to ``u_isect.g_bitmap[3].u_gate.u_icg_split_8/ENA``,
8 of 7,583 endpoints, 24.7 ps in all. Hold +6.2 ps at FF, port skew 41.8 ps, clock
slew 54.6 ps at TT, drop 0.50% on VDD and 0.64% on VSS, 0 router violations. The path
runs from the input budget (400 ps after the reference register's clock at 244.4 ps) through
``hold8667`` (BUFx2, RVT, a hold buffer at the input), the input buffer, slew and
wire buffers, a NOR2, ``fanout5947`` (BUFx2, LVT, 119 ps of slew into 11 loads) and
``wire5948`` (BUFx12f, RVT) to a clock gate whose clock arrives at 156.3 ps. The
worst setup path of D24 ran from ``rst_n`` to a clock gate enable as well, at +7.8 ps
(``u_isect.g_bitmap[0].u_gate.u_icg_split_2/ENA``); D23's worst read +28.3 ps.

The make went on to build the top on D25's views (T24). Its stages ran slower than
T23's (global placement 308 s against 262 s, tree 145 s against 99 s, and its route
stage had run 80 minutes, the last 40 beside the next build's tile, against
2,313 s for T23's whole stage), and it was stopped by hand at 21:30 (8,349
and 1,168 violations after the detailed router's first two iterations), to leave the
machine to the build of ``65672d0``. The top's new hold stage was therefore not
reached on the block.

The tile's mend (``65672d0``)
-----------------------------

Nothing after the tile's route stage repaired setup. The ECO stage
(``flow/tile/eco.tcl``) now ends with ``swap_setup_paths``
(``flow/common/vt_swap.tcl``) on the final extracted wires: on each path within
5 ps of a setup miss (``ECO_SETUP_MARGIN``), the driving cells, slowest stage
first, take the next faster Vt of the same layout, so that no wire changes. A swap
stands only where the path gains and the worst hold in the functional and the shift
mode stays at or above the lower of the 5 ps hold margin and what it was.

It was tried on D25's routed database, in a copy of D25's build folder with the
stages up to the route taken as built (``STAMP_ACCEPT=1``, since ``flow/tile/tile.mk``
is an input of every tile stage), at 4 threads: the ECO's swaps and hold round were
D25's, and the new step made 3 swaps, ``fanout5947`` to SLVT and ``wire5948`` and
``hold8667`` to LVT, from -5.8 ps to +21.1 ps of setup with hold +6.3 ps in both
modes unchanged. Sign-off's ``slack`` check on that tile passed (``signoff run
--only slack``): setup +21.1 ps at SS, hold +6.2 ps at FF. That tile was not taken
further.

The first build of ``65672d0``: D26 and T25
-------------------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` started on a clean
clone of ``65672d0`` in an empty build folder, beside the top of the previous build.
D26 is neither D24 nor D25: tree stage 1,168 s, route 2,324 s with 0 violations,
ECO 143 s. Its ECO read functional hold +0.3 ps, gave 3 registers a slower Vt (hold
+5.2 ps after) and found setup at +21.0 ps, so the new step made no swap.

``signoff-tile`` gave SIGNOFF FAIL for D26 on ``electrical``: slew at SS of
341.2 ps at ``u_cfg.g_east_staging[1].u_gate.u_icg/ENA`` and 340.7 ps at
``u_cfg.g_east_staging[1].u_gate.u_icg_split_1/ENA``, against 320 ps, in both modes.
Setup +20.1 ps at SS, hold +5.2 ps at FF, 2,430.6 um2 of cells. The ECO swaps the
driver of each net over 304 ps (the limit less 5%) on its own extraction; its log for
D26 was not read for that net before the build folder was lost with the machine,
and neither were the top's stages on D26's views (T25).

The second build of ``65672d0``: D27 and T26
--------------------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` started at 17:10
on a clean clone of ``65672d0`` in an empty build folder, alone on the machine.

D27's stages: tree 1,033 s, route 2,657 s, ECO 584 s. D27 is D25 again up to its ECO:
the route stage's hold repair put in 23 buffers in the functional mode and 99 in the
shift mode, the ECO found 2 nets over 320 ps and swapped 7 drivers (the enable of
``u_cfg.g_east_staging[0].u_gate`` at 320.3 ps among them, no net over 304 ps
left), added 1 hold buffer with 2 nets routed again (0 violations in one start),
and read setup -5.8 ps and hold +6.3 ps before the setup swaps. The new step swapped
``fanout5947`` to SLVT and ``wire5948`` and ``hold8667`` to LVT, as on D25e: setup
+21.1 ps, hold +6.3 ps.

``signoff-tile`` gave SIGNOFF PASS for D27, 28 checks, and ``--record`` renewed the
tile's figures in that clone's ``runs/signoff.csv``: setup +21.1 ps at SS (at the
output ``isect_out[583]``; +29.8 ps from ``rst_n`` to a clock gate enable), hold
+6.2 ps at FF, port skew 41.8 ps at SS, clock slew 54.6 ps at TT, worst data slew
303.7 ps at SS, drop 0.50% on VDD and 0.64% on VSS, no router violation,
2,482.2 um2 of cells (49.5 um2 or 2.03% past D23's recorded 2,432.7 um2, outside
the 2% that the ``record`` check allows without ``--record``), power 41.7 mW.

The make went on to the top on D27's views (T26): synthesis to the hop in 12 min
(global placement 342 s, tree 158 s), then the route stage, 4,634 s: global overflow
352, 292 after repair; on the global route's wires setup +8.9 ps and hold -11.6 ps,
with one slew miss (380.6 ps at ``first_group[8]_reg/D``), which the ECO stage
repairs; 0 violations after the detailed router's fifth iteration (8,449 after the
first). The ECO stage started at 20:03: 1,362 cells new or resized, 2,657 nets
touched, no hold pad. Its router stopped with DRT-1231 at
``u_result.entry_fields[313]_reg/SE`` after 24.6 min; the wires of 23,454 signal nets
were cleared, with ``net9207``, and the second start read 8,936 violations after its
first iteration and 1,221 from then to its twentieth. The stage ended after 5,933 s
with 1,221 violations, which the route repair stage takes up; on the ECO's extracted
wires, setup +57.0 ps and hold +21.8 ps at SS, +5.7 ps at FF (before its repair:
+53.3 ps, -12.3 ps and -23.6 ps).

- Tap balance, 49 s: taps 272.1 to 289.3 ps, spread 17.2 ps, to 279.3 to 281.3 ps,
  spread 2.0 ps at SS.
- Sink balance, 129 s: 268 clock cells to a faster flavor in one pass, the top's
  registers from 472.2 / 502.8 / 543.7 ps (min / mean / max) to 472.2 / 498.2 /
  523.9 ps against a match of 504.9 ps, none more than 20 ps late.
- Hold stage, 393 s: functional hold +2.4 ps and shift-mode hold +0.5 ps before it,
  no register swapped; 64 port paths within the 10 ps margin in the first round and
  4 in the second (``handle[14]_reg/D`` at -0.8 ps the worst), 68 pads, none left
  within the margin; the pads legalized with at most 0.8 um of movement, 132 nets
  left for the route repair; functional hold +6.5 ps and setup +76.0 ps after.

The route repair stage, from 21:52, cleared 1,014 nets and routed them with 0
violations in one start (3,608 s). The final stage, the top's GDS and the views of
both levels followed by 23:00, and the top's sign-off run started. The make was
stopped at 23:12 in that run, before its verdict, to commit this record. The clone
and its build folder keep every finished stage, and a make in them goes on from
the sign-off runs.

Left open
---------

- No build on the present flow has run to its end. On this machine D27's stages and
  sign-off took 1 h 24 min, the top's stages to the end of routing 1 h 29 min, its
  ECO 99 min, the balances and hold stage 10 min, the route repair 60 min, and the
  final stage and views 8 min; T26's sign-off run was stopped before its verdict. No top on the present flow has been signed off
  and no flat timing of one has been read, so ``runs/signoff.csv`` keeps D23's and
  T22's figures and ``signoff/pending`` its rows.
- Flat skew and the tile's utilization stay rows of ``signoff/pending`` with D23's
  and T22's figures; T23 with D24 read 179.6 ps at SS, past T22's 176.1 ps.
- The tile's clean builds differ from one another. D24, D25, D26 and D27 come from
  the same scripts and inputs up to the tile's ECO (D26 and D27 from the same
  commit), at 8 threads each, on more than one machine: D25 and D27 agree in every
  figure read, while D24 and D26 read +7.8 and +20.1 ps of setup, with 2,432.6 and
  2,430.6 um2 of cells (D25 and D27: 2,482.2 um2; D23: +28.3 ps, 2,432.7 um2). D26's
  route stage already differed (functional hold +0.3 ps at its ECO against D27's
  +3.4 ps). The cause was not looked into.
- A clean build can fail the tile's slew at SS at the enables of the east staging
  gates, as D26 did by 21.2 ps, although the ECO's slew swaps aim 5% under the
  limit on its own extraction. Why D26's net was left was not found before its build
  folder was lost. One cause found by reading the ECO (``flow/tile/eco.tcl``,
  ``flow/common/vt_swap.tcl``), not confirmed on D26: the register swaps for hold
  come after the slew swaps and are judged by setup alone, and no slew check follows
  them, so a register given a slower Vt can leave the net that it drives over the
  limit. D26's ECO made 3 such swaps, and both pins over the limit are enables of
  one gate and its clone.
- The ECO's second router start on T23 stalled at 198 violations from iteration 4 to
  20, about half an hour; the route repair stage cleared them.
- The router-stop fallback clears every signal wire, not only those that meet a pin
  without access.
- No ECO script or metal patch in the tree is left unused by these changes.
