Thirteenth pass: clock gates at the leaves
==========================================

The twelfth pass left both levels signed off (tile D18, top T16) and flat timing
missing its skew (224.4 ps at SS against 100) and insertion delay (682.4 ps against
595). This pass read both at their cause, the depth of the gated subtrees in both
trees, and tried both tree stages with each clock gate split into clones that drive
their registers directly. The tile built so (D19) comes 50 ps earlier and passes
every check but routing; the top on it (T17) was routed and timed flat, and brings
flat insertion delay from 682.4 to 619.8 ps and setup skew from 203.3 to 159.3 ps
at SS, but misses clock slew at the top. Neither is the current
build: the tree stages of this pass are not committed, and the figures of the
README stay those of D18 and T16. The measurement of flat hold skew was corrected
(``ddefed3``).

Where the latency went
----------------------

Own STA on D18's routed tile (a scratch script, not committed, SS, extracted
parasitics) shows two kinds of clock path below the tile's pin. A register behind a
clock gate: the port buffer, three levels of the gates' tree to the gate
(``u_isect.g_bitmap[2].u_gate.u_icg``, an ``ICGx1`` for the bitmap's 256 segment
registers over 23 x 64 um), the gate, and three more levels below it, 250 ps to the
register. A free register: the port buffer, six ``BUFx12f`` delay buffers that the
tree builder puts above the register tree to match the gated registers (about
115 ps), and four levels, 290 ps. The tree stage's log gave the registers' mean at
283.3 ps, over the tile tree's budget of 255 ps, and its setup skew, from
``chain_start_reg`` to that gate's clock pin, at 153.1 ps: the gate is clocked a
subtree's depth before the registers whose enables come from the same tree.

In flat timing of T16 the skew's pair was of this kind across two tiles
(``u_tile_4/isect_out_valid_reg`` to tile 3's ``g_bitmap[2]`` gate, setup skew
203.3 ps), and the top's largest branches (the south band's 1,338 registers and the
west end's 1,496) were built the same way, up to 160 registers below a gate.

The hold skew of the flat check, 224.4 ps, was the larger of the two figures, but
``report_clock_skew`` subtracts the common-path credit from the hold skew where the
hold check adds it. On D18's pair ``u_walk.stage_active[2]`` to ``cfg_ack`` at SS it
gave -111.4 ps; the hold check's own report of that path gives the launch at
245.7 ps, the capture at 317.3 ps and a credit of 39.7 ps, -31.9 ps. For T16's pair
(``u_mgmt.core_wdata_q[8]`` to ``[19]``) the credited skew is 56.0 ps against the
reported 224.4 ps. Flat timing keeps the reported figure as an upper bound and now
prints the named pair's credited skew beside it (``ddefed3``). Flat timing run
again on T16 with D18 with that script, in functional mode at SS
(``build/flat/credit_t16``), gives the same figures and prints 56.0 ps for the
pair.

Clock gates at the leaves: G24, G24c, G24d
-----------------------------------------

The tile's tree stage now splits each clock gate into clones of at most 24
registers, cut by place in halves along the longer side, each at the middle of its
registers, sharing the gate's enable and test enable (``CTS_GATE_CLUSTER``). Trials
on D18's placement, 8 threads, the tree stage's own figures at the placement
estimate (SS):

============  ==============  ===========  ============  =============  =============
Trial         Registers'      Setup skew   Hold          Setup after    Cell area
              mean            in the tile  buffers       repair
============  ==============  ===========  ============  =============  =============
D18           283.3 ps        153.1 ps     2,557         +11.4 ps       36.4%
G24           261.5 ps        112.2 ps     2,642         +5.4 ps        --
G24c          233.0 ps        97.6 ps      2,235         +18.1 ps       35.6%
G24d          235.4 ps        98.3 ps      2,227         +15.4 ps       35.6%
============  ==============  ===========  ============  =============  =============

Setup skew is ``report_clock_skew`` less the 30 ps uncertainty; cell area is the
utilization of the core less the SRAMs.

- G24 splits only. The builder still gave each clone's 24 registers a root buffer
  and two leaves (a clone in walk pair 1: gate 22.7 ps, then 20.0 and 17.9 ps), and
  its gates' tree was deeper by the 104 clones.
- G24c also hangs each gate's registers straight on the gate once the builder has
  run, as an ``ICGx4`` (``CTS_GATE_MASTER``), and removes the builder's buffers and
  dummy loads below the gates (517 buffers). The registers now span 201 to 277 ps
  (D18's tree stage output: 269 to 328 ps), with a fifth of the clones 17 to 26 ps
  early against the mean, which the step that moves late gates up the tree does not
  touch.
- G24d gives an early clone ``BUFx2`` delay buffers at its clock pin while each
  brings its registers nearer the mean, as the SRAMs get. 17 gates took delay
  buffers; the gates left earliest (down to -13.9 ps) are those on which one buffer
  overshot.

The trials ran on the pass's working copy of ``flow/tile/cts.tcl`` with a shared
step for both levels (``gate_collapse.tcl``), which is not committed.

Run D19a: G24d routed
---------------------

G24d through the tile chain, with sign-off (GDS not yet written, so drc and lvs did
not run): SIGNOFF FAIL with 25 checks passed. Setup +14.2 ps at SS, hold +1.4 ps at
FF (from the inputs ``chunk[12]`` and ``walk_in_node[2]``). It failed ``electrical``
on 147 pins over the slew limit at SS, up to 515 ps, all on the gates' enables and
``scan_en``, which the clones load: functional mode holds ``scan_en`` at 0, and
repair leaves constant nets alone, so nothing after the placement stage had repaired
them. ``routing`` failed on one M2 spacing marker between net ``_09373_`` and bitmap
level 3's SRAM, which the router held through its last 18 iterations.
The tree stage then repaired slew and capacitance with ``scan_en`` freed, with the
top's 20% margins, before its hold repair.

Run D19
-------

G24d with that repair, through the tile chain (``make tile-gds tile-views``, 8
threads), signed by itself: SIGNOFF FAIL with 28 checks passed, failed only on
``routing``.

==========================  ==============  ==============
Figure                      D18             D19
==========================  ==============  ==============
Registers' mean clock, SS   278.6 ps        228.2 ps
Setup at SS                 +25.4 ps        +16.1 ps
Hold at FF                  +5.2 ps         +7.2 ps
Port skew at SS             35.6 ps         45.2 ps
Clock slew at TT            39.4 ps         56.4 ps
Drop on VDD / VSS           0.46% / 0.56%   0.50% / 0.66%
Router violations           0               1 (sign-off's checker: 2)
Cell area                   2,463.8 um2     2,434.6 um2
==========================  ==============  ==============

The tile's tree now comes 50 ps earlier, inside its 255 ps budget. The clones drive
24 registers each, so the clock slew at TT (56.4 ps, at a bitmap level 3 read
register) and the port skew (45.2 ps at ``u_bank.read_valid_reg``) come near their
limits of 60 and 50 ps.

The router held one M2 spacing marker from its 14th iteration to its last: net
``net5706``, from ``wire5710`` (a ``BUFx6f`` that the tree stage's new repair put
at x 59.1 um, west of bitmap level 3's SRAM) to four loads east of that SRAM, ends on
M2 0.013 um from the SRAM's obstruction at x 60.80 um. Sign-off's checker also
finds an M4 corner spacing marker between ``u_isect.g_bitmap[0].rdata[73]`` and
``[74]`` at bitmap level 0's SRAM pins.

Three trials of a route repair stage on D19's routed database (the top's route repair
made a shared script, which cleared the marked net and routed it again from its
guides) did not remove the marker. With only ``net5706`` cleared (R1) the router
laid it the same way and held 1 violation in its second to fourth iterations. With
every signal net of the cells within 3 um of the marker cleared as well (R2, 123
nets), it came down from 714 to 1 by its 12th iteration and ended with 1 after 35
iterations (1,110 s). A third (R3, 6 threads) cleared every signal net of the
cells within 8 um as well (899 nets): from 3,561 it came to 1 by its 15th iteration
and held it to its 30th, where it was stopped. The first and third were stopped,
and none was kept. The marker sits where the tree stage's repair put a buffer
against the SRAM's west edge for a net that must go round the SRAM, so the next
attempt belongs to placement (a keep-out along the SRAMs' west edges, or another
site for that buffer), not to the router.

The top's tree stage: TC1, TC2, T17a
------------------------------------

The top's tree stage split its clk gates by place group and into even slices of up
to 160 registers along one axis, and let the builder grow a subtree below each. The
trials split each group in halves by place into clones of at most 24 registers and
hang the registers straight on each clone, as in the tile, and ran the top's tree
stage alone (6 threads) on T16's placement, with the tree stage's own report at the
placement estimate (SS, the late arrival with the 5% derate):

- TC1, with D18's views (tile latency matched at 273.4 ps): 306 gates after
  splitting (185 clones), 891 builder buffers removed below them. The latest top
  register came at 682.5 ps (T16's tree stage: 700.1 ps), and the tree stage put in
  721 hold buffers (T16: 839). The south band's branch of 1,338 registers hung on
  the first node of its spine.
- T17a, the whole top chain of the same flow on D19a's views (tile latency matched
  at about 220 ps), stopped in detailed route: the branches that hang on the column
  buffer came late, the south band's by 31.6 ps and four more south branches by 21.7
  to 24.6 ps, since nothing hung earlier than the column buffer. Its global route
  read setup +5.7 ps and hold -16.8 ps (the top leaves hold to its ECO) with 289
  overflow.
- TC2, D19a's views, with the spine's first node at the net that feeds the column
  buffer (the leaf's net, one buffer earlier): every branch came within -13.2 to
  +11.3 ps of its match (the south band's +11.3 ps on that first node), the latest
  top register at 627.9 ps, with 671 hold buffers.

Run T17: the top on D19
-----------------------

The top's flow of TC2 on D19's views, ``make top-gds`` at 8 threads, through the
ECO (0 router violations at its end, 28 minutes), the tap balance and the route
repair (nothing to clear; the router read 0 after 787 s). Sign-off ran with
``--only placement,grid,macros,electrical,parasitics,slack,corners,clocks,ir``,
so it is no sign-off, and drc, lvs, the function checks and ``levels`` did not run
(the tile D19 fails ``routing``). It passed 8 of those 9 checks: setup +71.5 ps at
SS, hold +3.8 ps at FF, no slew miss on data nets, port skew 36.1 ps, drop 1.28% on
VDD and 1.45% on VSS, cell area 4,017.1 um2 (T16: 4,225.0 um2). It failed
``clocks`` on clock slew at TT: 310 of 5,751 clock pins over 60 ps, up to 89.0 ps at
``u_xbar.first_rule_bus[79]_reg``. A top clone drives its 24 registers over a
cluster that the top's bands make longer than the tile's, and an ``ICGx4`` with no
buffer below it is too weak for that wire. A clone there needs a smaller cluster, a
cluster diameter limit, or a buffer of its own.

Flat timing of T17 with D19 (``scripts/flat_timing.sh`` of ``ddefed3`` on the two
sign-off outputs, 6 threads):

==============================  =================  =================
Figure                          T16 with D18       T17 with D19
==============================  =================  =================
Setup at SS                     +51.3 ps           +49.1 ps
Hold at FF                      +4.9 ps            +3.8 ps
Skew at SS (hold bound)         224.4 ps           186.3 ps
Setup skew at SS                203.3 ps           159.3 ps
Hold pair, credited, SS         56.0 ps            44.6 ps
Skew at FF (hold bound)         135.7 ps           122.3 ps
Setup skew at FF                125.5 ps           104.7 ps
Insertion delay at SS           682.4 ps           619.8 ps
Insertion in the tiles, SS      504.7 to 639.9 ps  448.2 to 604.3 ps
Insertion in the top, SS        497.1 to 682.4 ps  449.9 to 619.8 ps
==============================  =================  =================

Both still miss (100 and 595 ps). The setup skew's pair is still a tile's hop
register to the next tile's bitmap clock gate (``u_tile_4/isect_out_valid_reg`` to
``u_tile_3/u_isect.g_bitmap[0].u_gate.u_icg_split_2``), now one cell delay and the
two tiles' unshared trees apart rather than a subtree's depth; the latest pin is a
register port register of the top (``u_mgmt.g_done[4].return_q[0]``), and the
latest tile register comes at 604.3 ps.

Trial TC3 ran the top's tree stage alone with clones of at most 12 registers, on
T16's placement with D19's views (6 threads): 475 gates (354 clones), 610 hold
buffers, the latest top register at 629.3 ps at the estimate (T17's tree stage:
636.4 ps). Clock slew at TT on the placement estimate (own STA of the tree stage's
output, a scratch script, not committed) came to 59.7 ps at worst with no pin over
60 ps; the same measure on T17's tree stage output gives 84.3 ps with 138 pins
over, against sign-off's 89.0 ps and 310 pins on T17's routed top, so 12 registers
leave no margin on the routed wires. It was not routed.

What is left for this change to land: the tile's marker (placement near the SRAMs'
west edges), the top's clock slew (clusters sized for their wire), and then the
full sign-off of both levels and the own checks on the pair.
