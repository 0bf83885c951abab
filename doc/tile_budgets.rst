Tile port budgets
=================

One set of constraints times ``pce_tile`` in all eight places of the strip.
Every budget in it counts from the mean clock arrival at the tile's own registers
(``at_mean_arrival clk``), so it holds before and after the clock tree alike.
This page derives the budgets in ``constraints/pce_tile.func.sdc`` and
``constraints/pce_tile.shift.sdc`` and states what the top level must meet for
them to hold.
All times are in ps and all loads in fF.

Clock allowances
----------------

The budgets of a path that crosses the tile boundary must add up to the period,
less the setup uncertainty, plus the wire between the two pins and the
difference between the mean clock arrivals at the two ends.

==============================  =========  ==============================================
Allowance                       Value      Origin
==============================  =========  ==============================================
Period *T*                      1000       Core clock
Setup uncertainty *U*           30         Specification
Tile to tile, Δ\ :sub:`t`       20         10 tap arrival spread, and 5% of the unshared
                                           part of the top's trunk (about 200 at SS)
Tile to top band, Δ\ :sub:`b`   50         Band registers balanced to the tile's mean
Walk wire *w*                   10         Across the 10 um channel between tiles
Hop wire *w*                    15         110 um of M6 (1.3 kΩ, 19 fF) after its driver
==============================  =========  ==============================================

For a path launched in one tile and captured in the next, the capturing tile's
input budget *I* and the launching tile's output budget *O* must satisfy

* setup: *I*\ :sub:`max` + *O*\ :sub:`max` ≥ *T* − *U* + *w* + Δ,
* hold: *I*\ :sub:`min` ≤ −\ *O*\ :sub:`min` + *w*\ :sub:`min` − Δ.

The driving gate's delay into the hop is part of the launching tile's own check,
because the hop's wire capacitance is the load on ``isect_out``.

Budgets
-------

====================================  ==========  ==========  ===========  ===========
Ports                                 Input max   Input min   Output max   Output min
====================================  ==========  ==========  ===========  ===========
``chunk*``, ``tile_id``, ``cfg_*``    200         −25
``probe_*``, ``scan_in``              200         −25
``rst_n``, ``scan_en``                400         −25
``walk_in_*``                         400         10
``isect_in*``, ``color_in``           560         35
``cfg_ack``, ``cfg_rdata``,                                   600          −30
``bank_*``, ``scan_out``
``walk_out_*``                                                650          −30
``isect_out*``, ``color_out``                                 470          −50
====================================  ==========  ==========  ===========  ===========

The walk hand-off gives 400 + 650 = 1050 against the 1000 that setup needs, and
10 against the 12 that hold allows.
The intersection hop gives 560 + 470 = 1030 against 1005, and 35 against 45.
The hop's minimum budgets matter most, because all 1,061 hop inputs are
registered at once.
The hop registers' gated clock comes about 27 ps after the tile's mean at FF, so
their launch into ``isect_out`` is late by as much and their capture of
``isect_in`` needs the data later by as much.
The budgets follow that: the launching tile holds ``isect_out`` for 50 ps after
its mean, which its register, AND gate and driver give without hold buffers
(65 ps at FF on the placed tile), and the capturing tile takes ``isect_in`` from
35 ps.
At 15 and −30 the tile's hold repair put one or two buffers on every hop input
(1,060 of its 3,871 hold buffers, 11.8% of the cell area, at the tree stage of
the first 1,024-group tile).
At 35 and −50 the same tile's tree stage left 2,725 hold buffers, 8.6% of the
cell area.
Inside the tile, the launching side has 320 ps from its clock to ``walk_out``
and 500 ps to ``isect_out``, which covers the bitmap SRAM's 240 ps derated
access, the AND gate and the drive into the hop.
The capturing side has 570 ps from ``walk_in`` to the level 0 SRAM's address and
410 ps from ``isect_in`` to its registers.

Inputs from the band registers leave the top 150 ps (200 less Δ\ :sub:`b`) from its
register's clock to the tile pin, and the tile 770 ps to its registers.
Outputs to the band registers give the tile 370 ps from its clock to the pin and
leave the top about 520 ps to its register.
The minimum budgets make the launching tile hold its outputs for 38 ps after its
mean clock edge (30 plus the 8 ps hold uncertainty), so that the capturing side
needs few hold buffers.

Scan shift mode runs the clock at 10 ns.
The scan ports take half the shift period on each side (5000) and keep the
functional minimum budgets.
The functional ports keep their functional budgets, which hold at any period.
``scan_en`` is held at 0 by case analysis in functional mode and left free in
shift mode, so that both shift and capture paths are timed there.

Loads, drivers and input slews
------------------------------

Every input is driven by ``BUFx2_ASAP7_75t_R``, as sign-off's constraint checks
require.
The tile's Liberty views give each input but the clock a ``max_transition``: 80 ps on
the band, reset, scan and walk inputs, and 200 ps on the hop inputs, whose plain M6
wire gave up to 162 ps at its far end at SS in run T11.
The top's repair and sign-off keep to these limits.
Run T11 was laid out against views without them, and drove the band buses into the
tiles at up to 320 ps and one scan input at 6.9 ns, which neither its repair nor its
sign-off saw; flat timing lost up to 91 ps in a tile's input buffer there.
The budgets above are timed with the sharper edge of the ``BUFx2`` driver, so a slower
input edge costs time in the tile's first gate that only flat timing shows: in T11 the
input buffer on tile 5's ``cfg_addr[1]`` took 138 ps behind a 122 ps edge against 47 ps
in the tile's own sign-off (run D10).
Every output drives 2 fF, except the intersection outputs, which drive the hop:
22 fF of M6 wire and the neighbour's input, with at most 80 ps of transition at the
pin.
Cells and nets are derated by 5% early and late, and the SRAMs, which have only a
typical view, by 10%.

Requirements on the top level
-----------------------------

* Balance the band registers next to each tile to within 50 ps of that tile's mean
  register arrival, and keep the spread of the tile taps within 10 ps.
* Reach each tile input from its band register within 150 ps, and each band
  register from a tile output within 520 ps, including the register's setup.
* Place the registers at the west end that capture tile 0's intersection no
  farther than one hop (110 um of M6) from its ``isect_out`` pins.
* Drive ``rst_n`` and, in shift mode, ``scan_en`` to every tile within 350 ps of
  their registers' clock.
* Keep the slew at each tile input within its ``max_transition`` in the tile's views
  (80 ps, and 200 ps on the hop inputs).
