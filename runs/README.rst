Runs
====

Each row is a run that decided something.
Timing is setup (WNS, TNS) and hold at SS with ideal clocks, placement parasitics,
5% OCV and 30 ps of setup uncertainty, with scan flops in, except where the stage
says otherwise.
Clock tree rows give propagated clocks after repair, at SS and FF.
Routed rows give sign-off's extracted figures where it ran (D2, T2, D4, D5, T6) and
the global route's estimate otherwise (T2a; D3 and T3, which were stopped in detailed
route; T5, which was stopped after its global route and ran on the flow of ``32f0848``
without the RTL change of ``9fb7b1b`` and without the idle register's fixed place);
their overflow is the global route's after the tree.
T7a, T7 and H44 were stopped and give global-route figures: T7a in its first
detailed-route iteration, on a flow that left the group select's registers FIRM and
was not committed as such; T7 after 15 detailed-route iterations; H44, the tile with
``HOP_CHANNEL=44.0``, after 3 (cell area at the tree stage). G1 is T7's global
route with straight guides for tile 0's output nets, routed two iterations apart
from the flow with a trial copy of the guide script that was committed after it;
its count is after iteration 1.
C4's hold buffers are counted in ``third_pass.rst``; E1 gives its ECO stage's own
figures.
Overflow is otherwise the global router's estimate after detailed placement.
DRC is the detailed router's violation count at the end of the run.
The records beside this table give the causes and fixes.
The commit is the one that holds the run's RTL and flow; F0 ran on a flow that was
not yet committed.
F1 to F9 are the sixth pass's floorplan trials of the tile at 1,024 groups, judged
at the placed global route, at 6 threads except F1 (8); each ran on a flow that was
committed only with the chosen settings.
D6 stopped in its first detailed-route iteration (``DRT-0255``), and its row gives
the tree stage's cell area and the global route's overflow.
D7's routed figures are sign-off's (hold at FF); its overflow is the global
route's after the tree.
T8 and T8b, both on D7, stopped at once in detailed route (``DRT-0073``) and give
their global routes' timing; T8b also its tree stage's cell area.
D9's routed figures are sign-off's (hold at FF in shift mode), with its route
stage at 13 iterations as committed in ``c2e9dc9``.
T9 ran with D9's abstract and D7's timing views, and gives its global route's timing
and overflow and the detailed router's count; its sign-off, run without the function
checks, drc and lvs, passes setup and misses hold by 41.5 ps at FF
(``sixth_pass.rst``).
D10's routed figures are sign-off's (hold at FF in shift mode); its global route's
overflow report was lost with its route log.
E2 and E3 are trials of the tile's ECO stage on D9 and D10 with the route stage's
violating nets routed again, stopped after detailed-route iterations 1 and 2; E3's
timing is its extracted report before repair.
T10, the top on D9's routed views, gives its ECO stage's extracted figures before
repair (hold at FF), and was stopped in the ECO's detailed route.
T11, the top on D10's routed views, gives sign-off's figures (``seventh_pass.rst``).
D11 and D13 give sign-off's figures (hold at FF); D11 ran on a flow between
``9e9a5f5`` and ``d354d4b`` that set input transitions in the tile's constraints,
which sign-off's ``sdc`` check refused, and before the register read moved a cycle.
D12 was stopped in detailed route and gives its global route's timing after repair
and its tree stage's cell area.
T12x, the top's flow of this pass on D10's views, gives its global route's timing
and the detailed router's count, and was not taken further.
T12, the top on D13's routed views, gives sign-off's figures (``eighth_pass.rst``);
its ECO's router ended with 404 markers of its own, which sign-off's checker, run
afresh, does not find.
E4 is a trial of a tile ECO on D13's routed database that sized up drivers and
routed the route stage's violated nets again, stopped after 13 detailed-route
iterations; D13e is the committed ECO stage (a Vt swap, no wire changed) on D13's
routed database, with sign-off's figures from a run by itself (``ninth_pass.rst``).
X1 is a trial of the tile's tree stage that judged its moves on global-route wires,
and gives a fresh global route of its output (hold at FF) and its tree stage's cell
area; its overflow was not read.
D14x is the release run's first attempt, on ``711ee16``, stopped in the top's
detailed route when the ECO stage was added; it gives its tile's global-route timing
(hold at FF) and the detailed router's count.
D14 and T13 are the release 1.0 run (``release_1.0.rst``), from a fresh clone of
``468f3ed``, and give sign-off's figures (hold at FF).
X2, X3 and X4 are trials of the tile's tree stage on D14's placement
(``tenth_pass.rst``). X2 gives its route stage's global-route timing after repair
(hold at FF), stopped before detailed routing. X4 was judged at the tree stage's
estimate and not routed. D15 is X3 through the whole tile chain on a flow that was
not committed, with the figures of an own STA on its own extraction (setup at SS,
hold at FF) and its tree stage's cell area. D16 is D14's flow with only the SRAM
clock buffers moved to the straps, run from a worktree on a flow that was not
committed, with sign-off's figures from a run by itself (hold at FF) and its tree
stage's cell area. T14e is T13's routed database through an ECO with a 10% design-rule
margin, with sign-off's figures from a run by itself; T14 is the same database
through the committed ECO stage, with sign-off's figures.
X5 to X12 are trials of the tile's tree stage on D14's placement
(``eleventh_pass.rst``). X5, X6 and X11 give own STA on the tree stage's placement
estimate after its repairs (hold at SS) and were not routed to the end; X9 and X10
give their route stage's global-route timing after repair (hold over SS and FF), stopped
there. X12 is the flow of D17 without the ECO stage's hold step, with sign-off's
figures from a run by itself (hold at FF). D17 is the tile of commit ``75e13e8``
and T15 the top on D17's views through the ECO stage of ``649c660``, each with
sign-off's figures from ``signoff run --record`` (hold at FF) and, for T15, the
global route's overflow.
R40 is D17's route stage run again with 40 detailed-route iterations (DRC after the
21st). X13a and X13 are the twelfth pass's tree stage trials on D14's placement, X13a
with its global-route timing after repair (hold over SS and FF), stopped in detailed
route, X13 with own STA on the tree stage's estimate (hold at SS); D18 is X13 through
the tile chain of commit ``a9996fe``, with sign-off's figures from ``signoff run
--record`` (hold at FF).
T16a is the top on D18's views through the ECO stage of ``a9996fe``, with sign-off's
figures from a run with ``--only`` on its timing, clock, drop and level checks, and
the detailed router's count after the ECO; T16 is the same top through the ECO of
``1ecdda7``, the tap balance and the route repair of ``723fbfc``, with sign-off's
figures from ``signoff run --record``.
G24, G24c and G24d are the thirteenth pass's trials of the tile's tree stage with
clock gates split into clones, on D18's placement (``thirteenth_pass.rst``), with
the tree stage's own figures after its repairs (hold over SS and FF). D19a is G24d
through the tile chain and D19 the same with the tree stage's slew repair, each with
sign-off's figures from a run by itself (hold at FF) and the detailed router's
count; D19's overflow is its global route's after repair. R1 to R3 are route
repair trials on D19's routed database, stopped or ended with the router's count.
T17a is the top of that pass's tree stage on D19a's views, with its global route's
timing after repair, stopped in detailed route. T17 is the top on D19's views with
the spine's first node moved, with sign-off's figures from a run with ``--only``
(hold at FF) that leaves drc, lvs and the function checks out, and the global
route's overflow. TC3 is a trial of the top's tree stage alone with clones of 12
registers, judged on its clock slew at TT at the placement estimate. None of these
ran on a committed flow: the pass's tree stages were not committed then.
D20 is D19's tree stage routed again with the strips beside the SRAMs, with
sign-off's figures from ``make signoff-tile`` with ``--record`` and its global
route's overflow after repair. K12 is a trial of the tile's tree stage alone with
clones of 12, judged on its clock arrivals at the placement estimate. TC4 and TC5
are trials of the top's tree stage alone with clones bounded by extent, judged on
their TT clock slew at the placement estimate. T18 is the top on D20's views
through the hold stage, with sign-off's figures from ``make signoff-top`` with
``--record`` and its global route's overflow (``fourteenth_pass.rst``).
D21 is the tile of a ``make signoff`` on a fresh clone of ``62be03a``, with the
figures of a sign-off run beside the top's build and its global route's overflow
after repair; D22 is D21's routed tile through the ECO stage of ``e0d5b24``, with
sign-off's figures from ``make signoff-tile`` with ``--record``. T19 is the top on
D22's views from synthesis in the same clone, with sign-off's figures from ``make
signoff-top`` with ``--record`` and its global route's overflow
(``fifteenth_pass.rst``).
D23 is the tile of a fresh clone built on the flow of ``1e171ab``, with sign-off's
figures from ``make signoff-tile`` with ``--record`` and its global route's overflow
after repair. T20a is the top on D23's views with its clock nets on M6 and M7 and
the trunk's rule kept, stopped after its route stage, with the detailed router's
count after 20 iterations and the global route's overflow after repair; its timing
was not read. T20b is the
top on D23 on the flow of ``5db5b88`` through its route stage, with the global
route's timing after repair (hold at SS and FF) and the router's count. T20 is the
top on D23 on the flow of ``e274a3e``, with sign-off's figures from ``make
signoff-top`` with ``--record`` and its global route's overflow
(``sixteenth_pass.rst``).
T21 is the top on D23 on the flow of ``3768008``, with sign-off's figures from one
``make signoff`` with ``--record`` and its global route's overflow
(``seventeenth_pass.rst``).
SB1 and SB2 are trials of the sink balance stage alone on T21's tap-balanced
database, with no figures in the table: SB1 let cells take a slower flavor, SB2 only
faster ones, both from the root down. T22 is T21's ECO database through the flow of
``164202d`` (tap balance, sink balance, hold swaps, route repair), with sign-off's
figures from one ``make signoff`` with ``--record`` and T21's overflow
(``eighteenth_pass.rst``).
D24 and T23 are a clean build of ``fbf75e5`` and D25 one of ``42afa0a``, each in an
empty build folder, with sign-off's figures and their global routes' overflow after
repair (the top of the second, T24, was stopped in its route stage); D24's and
T23's build folder was lost with the machine that built it, and T23's cell area was
not read before. D25e is D25's routed database
through the ECO stage of ``65672d0`` in a copy of its build folder, at 4 threads,
with sign-off's ``slack`` check alone. D26 (with its top T25, not read) and D27 with
T26 are two clean builds of ``65672d0``, each in an empty build folder; T26 was
stopped in its sign-off run, and its timing is given stage by stage in the record
(``nineteenth_pass.rst``).

=======  ==========  ==================  ========  ===========  ========  ==========  =====  ============  ==========
Run      Level       Stage reached       WNS (ps)  TNS (ps)     Hold      Overflow    DRC    Cell area     Commit
=======  ==========  ==================  ========  ===========  ========  ==========  =====  ============  ==========
S1       both        synthesis           --        --           --        --          --     see sizing    ``f7b1edb``
R2       tile        detailed placement  -1,511    -905,272     -21.7     61,442      --     1,778 um2     ``318f534``
T4       tile        detailed placement  -160      -17,827      -12.7     163,376     --     --            ``318f534``
R5       tile        detailed placement  -0.3      --           -19.0     175,100     --     --            ``bdfdd3a``
R7       tile        detailed placement  -5.6      -32.2        -19.4     133,250     --     1,834 um2     ``bdfdd3a``
R10      tile        detailed placement  +1.0      0            -18.7     9,290       --     1,871 um2     ``09af816``
F0       top         detailed placement  -175      -17,772      --        255,281     --     --            ``f7b1edb``
P1       top         detailed placement  -50.8     -50.8        --        350,964     --     --            ``dea31d4``
P2       top         detailed placement  -0.4      -0.4         +11.2     349,663     --     3,574 um2     ``dea31d4``
R13      tile        detailed placement  +0.1      0            -21.1     1,554       --     1,996 um2     ``f66d142``
C1       tile        clock tree          -35.7     -44.3        -8.0      --          --     2,571 um2     ``83ac8ce``
D1       tile        detailed route      -674      -242,774     -738.6    7,861       45193  --            ``83ac8ce``
T1       top         detailed route      -471.7    -49,333      -520.5    890         2      --            ``83ac8ce``
C2       tile        clock tree          -10.3     --           -11.6     --          --     --            ``097e965``
D2       tile        detailed route      -533      --           -146      1,317       48297  2,556 um2     ``f93d690``
T2a      top         detailed route      -720.7    -102,174     -121.7    --          0      --            ``b927fa0``
T2       top         detailed route      -276      --           -83       1,017       1      4,371 um2     ``68312d9``
R14      tile        detailed placement  +3.3      0            -21.0     0           --     2,636 um2     ``9e7ef6b``
C4       tile        clock tree          --        --           --        --          --     --            ``6ee0349``
C5       tile        clock tree          +5.1      --           +8.2      --          --     --            ``9e7ef6b``
D3       tile        detailed route      -58.9     --           -15.7     10          7597   --            ``9e7ef6b``
D4       tile        detailed route      -82.6     --           -24.2     10          16033  3,011 um2     ``975f7be``
E1       top         ECO trial           -314.4    -157,235     -62.0     --          2453   --            ``975f7be``
T3       top         detailed route      -356.6    --           -27.0     1,954       2067   --            ``7a39cbf``
D5       tile        detailed route      -87.8     -8,059       -23.3     0           5211   3,049 um2     ``68a25b4``
T5       top         global route        -291.2    -4,534.5     -38.8     2,006       --     --            --
T6       top         detailed route      -134.4    -2,494       -64.3     3,100       1351   4,887 um2     ``68a25b4``
T7a      top         global route        -98.9     -125.8       -35.6     3,420       --     --            --
T7       top         detailed route      -31.6     -142.7       -40.6     3,284       2265   --            ``9360986``
G1       top         detailed route      --        --           --        --          1868   --            --
H44      tile        detailed route      -94.8     -8,959.1     -14.1     0           7575   2,998 um2     ``9360986``
F1       tile        detailed placement  +1.2      0            -27.1     20,081      --     2,054 um2     --
F2       tile        detailed placement  +2.0      0            -26.9     5,463       --     --            --
F3       tile        detailed placement  +4.3      0            -26.9     11,116      --     --            --
F4       tile        detailed placement  +4.6      0            -26.9     2,636       --     --            --
F5       tile        detailed placement  -0.4      --           -26.9     3,679       --     --            --
F6       tile        detailed placement  +4.9      0            -26.0     9           --     --            --
F7       tile        detailed placement  +4.9      0            -25.7     496         --     --            --
F8       tile        detailed placement  +4.8      0            -25.7     458         --     --            --
F9       tile        detailed placement  +4.0      0            -26.2     20          --     2,088 um2     --
D6       tile        detailed route      --        --           --        249         --     2,308 um2     --
D7       tile        detailed route      -243.8    -42,130      -10.2     74          223    2,373 um2     ``3a8ea6a``
T8       top         detailed route      +24.7     0            -26.0     1,601       --     --            --
T8b      top         detailed route      -15.5     -15.9        -24.0     --          --     4,006 um2     --
D9       tile        detailed route      -63.2     -4,995       -18.2     173         249    2,413 um2     ``afac0e1``
T9       top         detailed route      +4.5      0            -30.9     261         0      --            ``13caa59``
D10      tile        detailed route      -19.1     -19.1        -25.8     --          9      2,466 um2     ``3d6ee81``
E2       tile        ECO trial           --        --           --        --          1471   --            ``f115ee6``
E3       tile        ECO trial           -19.4     -19.4        +5.2      --          496    --            ``f115ee6``
T10      top         detailed route      +81.1     0            -38.9     235         0      --            ``f115ee6``
T11      top         ECO                 +2.2      0            +6.2      231         0      4,165 um2     ``f115ee6``
D11      tile        detailed route      -10.9     -10.9        -4.0      0           18     2,451 um2     --
D12      tile        detailed route      -197.3    -1,826.7     -19.9     3           --     2,467 um2     ``d354d4b``
D13      tile        detailed route      +7.2      0            +0.1      4           17     2,548 um2     ``b63068f``
T12x     top         detailed route      -4.3      -4.3         -22.9     274         0      --            ``b63068f``
T12      top         ECO                 +44.5     0            +6.9      281         0      4,233 um2     ``b63068f``
E4       tile        ECO trial           --        --           --        --          1571   --            --
D13e     tile        ECO                 +7.2      0            +0.1      4           17     2,548 um2     ``468f3ed``
X1       tile        clock tree trial    -77.2     --           -62.4     --          --     2,503 um2     --
D14x     tile        detailed route      +7.6      0            -5.0      --          1      --            ``711ee16``
D14      tile        ECO                 +0.7      0            +0.7      4           3      2,546 um2     ``468f3ed``
T13      top         ECO                 +46.1     0            +4.3      272         0      4,221 um2     ``468f3ed``
X2       tile        clock tree trial    -60.9     --           -32.2     --          --     --            --
D15      tile        ECO                 +8.5      0            -12.1     --          4      2,471 um2     --
X4       tile        clock tree trial    --        --           --        --          --     --            --
D16      tile        ECO                 -18.8     -44.4        -6.3      --          0      2,478 um2     --
T14e     top         ECO                 +57.3     0            +3.8      272         0      4,222 um2     --
T14      top         ECO                 +47.7     0            +4.3      272         0      4,221 um2     ``68631e3``
X5       tile        clock tree trial    +6.0      --           +8.5      --          --     --            --
X6       tile        clock tree trial    +7.6      --           +7.8      --          --     --            --
X9       tile        global route        -254.5    -1,909.7     -36.4     --          --     --            --
X10      tile        global route        +10.2     0            -2.1      --          --     --            --
X11      tile        clock tree trial    +11.2     --           +9.6      --          --     --            --
X12      tile        ECO                 +13.4     0            -3.1      0           6      2,470.7 um2   --
D17      tile        ECO                 +13.4     0            +0.3      0           6      2,470.7 um2   ``75e13e8``
T15      top         ECO                 +39.1     0            +8.6      254         0      4,238.0 um2   ``649c660``
R40      tile        detailed route      --        --           --        --          0      --            --
X13a     tile        global route        +32.1     0            -23.1     --          --     --            --
X13      tile        clock tree trial    +11.3     --           +9.4      --          --     --            --
D18      tile        ECO                 +25.4     0            +5.2      0           0      2,463.8 um2   ``a9996fe``
T16a     top         ECO                 +44.7     0            +5.1      255         288    4,225.0 um2   ``a9996fe``
T16      top         route repair        +43.6     0            +4.9      255         0      4,225.0 um2   ``723fbfc``
G24      tile        clock tree trial    +5.4      --           +4.9      --          --     --            --
G24c     tile        clock tree trial    +18.1     --           +8.2      --          --     --            --
G24d     tile        clock tree trial    +15.4     --           +8.1      --          --     --            --
D19a     tile        ECO                 +14.2     0            +1.4      --          1      2,424.0 um2   --
D19      tile        ECO                 +16.1     0            +7.2      5           1      2,434.6 um2   --
R1       tile        route repair trial  --        --           --        --          1      --            --
R2       tile        route repair trial  --        --           --        --          1      --            --
R3       tile        route repair trial  --        --           --        --          1      --            --
T17a     top         global route        +5.7      0            -16.8     289         --     --            --
T17      top         route repair        +71.5     0            +3.8      293         0      4,017.1 um2   --
TC3      top         clock tree trial    --        --           --        --          --     --            --
D20      tile        ECO                 +26.4     0            +0.9      7           0      2,432.6 um2   ``eb648e9``
K12      tile        clock tree trial    +7.8      --           +8.0      --          --     --            --
TC4      top         clock tree trial    --        --           --        --          --     --            --
TC5      top         clock tree trial    --        --           --        --          --     --            --
T18      top         route repair        +79.8     0            +6.4      279         0      4,050.6 um2   ``a57b383``
D21      tile        ECO                 +12.2     0            -13.5     5           0      2,432.1 um2   ``62be03a``
D22      tile        ECO                 +12.6     0            +2.6      5           0      2,432.8 um2   ``e0d5b24``
T19      top         route repair        +88.8     0            +5.6      255         0      4,052.1 um2   ``e0d5b24``
D23      tile        ECO                 +28.3     0            +5.9      7           0      2,432.7 um2   ``1e171ab``
T20a     top         route               n/a       n/a          n/a       373         156    3,932.6 um2   ``1e171ab``
T20b     top         route               +12.4     0            -17.0     258         0      3,939.4 um2   ``5db5b88``
T20      top         route repair        +60.1     0            +7.9      327         0      4,040.0 um2   ``e274a3e``
T21      top         route repair        +55.8     0            +6.0      327         0      4,041.6 um2   ``3768008``
SB1      top         sink balance trial  --        --           --        --          --     --            --
SB2      top         sink balance trial  --        --           --        --          --     --            --
T22      top         route repair        +59.9     0            +5.5      327         0      4,041.6 um2   ``164202d``
D24      tile        ECO                 +7.8      0            +5.0      5           0      2,432.6 um2   ``fbf75e5``
T23      top         route repair        +97.3     0            +2.3      303         0      n/a           ``fbf75e5``
D25      tile        ECO                 -5.8      -24.7        +6.2      3           0      2,482.2 um2   ``42afa0a``
D25e     tile        ECO trial           +21.1     0            +6.2      3           0      2,482.2 um2   ``65672d0``
D26      tile        ECO                 +20.1     0            +5.2      n/a         0      2,430.6 um2   ``65672d0``
D27      tile        ECO                 +21.1     0            +6.2      3           0      2,482.2 um2   ``65672d0``
T26      top         route repair        --        --           --        292         0      n/a           ``65672d0``
=======  ==========  ==================  ========  ===========  ========  ==========  =====  ============  ==========

Records:

* ``sizing.rst``: the group count from the first synthesis (S1)
* ``tile_placement.rst``: the tile's placement runs (R2 to R10)
* ``top_placement.rst``: the top's placement runs
* ``first_pass.rst``: the bitmap channel (R11 to R13), the clock trees and the first
  routing of both levels (C1, D1, T1)
* ``second_pass.rst``: the balanced clock trees (C2, C3), the routed tile (D2) and top
  (T2a, T2), and the first sign-off runs of both levels
* ``third_pass.rst``: the lane-by-lane read-back (R14), the hold budgets (C4, C5),
  the tile route and its ECO stage (D3, D4), the top's tree stage, grid and RTL
  fixes, the top ECO trial (E1) and the top on the new tile (T3)
* ``fourth_pass.rst``: the interleaved hop pins and the tile without its ECO stage
  (D5), the top's kept registers, fixed registers and grid (T5), the top on D5 (T6)
  and the mutants caught
* ``fifth_pass.rst``: the top's DRC on T6 and its LVS attempt, the grid and
  placement fixes that followed (T7a, T7), the straight guides (G1) and the
  wide-channel tile trial (H44)
* ``sixth_pass.rst``: 1,024 groups, the tile outline trials (F1 to F9), the table
  lanes, the tiles D6, D7 and D9, and the top on them (T8, T8b, T9)
* ``seventh_pass.rst``: the table read-back, the tile's edge rows and far clock
  sinks (D10), the ECO trials (E2, E3), and hold at the top (T10, T11)
* ``eighth_pass.rst``: the register read a cycle later, hold in shift mode, input
  slew limits in the tile's views, clock gates and far sinks in the tree stages, the
  tile's supply pin shapes and the top's drop (D11 to D13, T12x, T12)
* ``ninth_pass.rst``: the tile's ECO stage (E4, D13e), run-to-run variation (D14x),
  the hold buffers' and far sinks' cause in the tile's tree and the tree trial X1
* ``release_1.0.rst``: the release 1.0 run (D14, T13), its verdicts, figures and
  own checks
* ``tenth_pass.rst``: the cause of the tile's port skew misses, the tree stage trials
  (X2, X3 with D15, X4), the SRAM clock buffers and the tile's drop (D16), and the
  top's last slew misses (T14e, T14)
* ``eleventh_pass.rst``: the tile's tree stage at its causes (X5 to X12), the clock
  wires on M4 and M5, the tile D17 with its ECO hold step, and the top on it (T15)
* ``flat_timing_T13.txt``, ``taps_T13.txt``, ``cell_mix_T13.txt``: flat timing, the
  tap report and the cell mix of the release run (T13 with D14)
* ``flat_timing_T12.txt``, ``taps_T12.txt``, ``cell_mix_T12.txt``: the same for T12
  with D13
* ``signoff.csv``: the main figures of the last whole sign-off runs, written by
  ``signoff run --record``, which the sign-off check ``record`` compares against
* ``flat_timing_T15.txt``, ``taps_T15.txt``, ``cell_mix_T15.txt``: flat timing, the
  tap report and the cell mix of T15 with D17
* ``twelfth_pass.rst``: the router's iterations (R40), the SRAM clocks in the tile's
  tree (X13a, X13), the tile D18, the top's tap balance and the top on D18 (T16)
* ``thirteenth_pass.rst``: the gated subtrees' depth in both trees, clock gates
  split into clones that drive their registers directly (G24 to G24d, D19a, D19,
  T17a, T17 with flat timing), the route repair trials R1 to R3, and the hold
  skew's common-path credit
* ``fourteenth_pass.rst``: the tile's router marker and the strips beside the SRAMs
  (D20), the tile's clock arrivals by kind and trial K12, the top's clones bounded by
  extent (TC4, TC5), the top's hold stage and the top on D20 (T18)
* ``flat_timing_T18.txt``, ``taps_T18.txt``, ``cell_mix_T18.txt``: flat timing, the
  tap report and the cell mix of T18 with D20
* ``fifteenth_pass.rst``: a ``make signoff`` from a fresh clone of ``62be03a`` and
  its tile's hold miss (D21), the tile's ECO hold round (D22), the top on it (T19)
  with its own checks, and the top's trunk
* ``flat_timing_T19.txt``, ``taps_T19.txt``, ``cell_mix_T19.txt``: flat timing, the
  tap report and the cell mix of T19 with D22
* ``sixteenth_pass.rst``: the top's clock trunk on M6 and M7 and its check (T20a,
  T20b), the cell mix against its limits, the hold swaps judged by functional
  setup, and a fresh clone's tile (D23) and top (T20) with their own checks
* ``flat_timing_T20.txt``, ``taps_T20.txt``, ``cell_mix_T20.txt``,
  ``trunk_layers_T20.txt``: flat timing, the tap report, the cell mix and the trunk
  check of T20 with D23
* ``seventeenth_pass.rst``: the trunk's drops guided on M7 (T21 on D23), and a whole
  ``make signoff`` on it
* ``flat_timing_T21.txt``, ``taps_T21.txt``, ``cell_mix_T21.txt``,
  ``trunk_layers_T21.txt``: flat timing, the tap report, the cell mix and the trunk
  check of T21 with D23
* ``eighteenth_pass.rst``: the top's own registers matched to the tiles on the
  extracted wires by a sink balance stage (SB1, SB2, T22 on D23), and a whole
  ``make signoff`` on it
* ``flat_timing_T22.txt``, ``taps_T22.txt``, ``cell_mix_T22.txt``,
  ``trunk_layers_T22.txt``: flat timing, the tap report, the cell mix and the trunk
  check of T22 with D23
* ``nineteenth_pass.rst``: the router stop at the top's ECO and the order of ``make
  signoff`` (D24 and T23), port pads in the top's hold stage, setup swaps at the end
  of the tile's ECO (D25, D25e), and two clean builds of ``65672d0`` (D26 and T25,
  D27 and T26)
* ``tile_route.png``, ``top_route.png``: the routed levels of the last build recorded
  in full, D23 and T22, without fill, with the detailed router's violations marked in
  black (none in either)
