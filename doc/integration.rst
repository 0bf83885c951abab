chambray-pce integration
========================

chambray-pce is a multi-field packet classification engine for ASAP7 at 1.0 GHz,
delivered as one hard block, ``chambray_pce``.
The block is a strip about five times as wide as it is tall, placed between the
header parser to the north and the queue manager to the south, with the management
processor on its west edge.
Inside it, eight copies of the hardened tile ``pce_tile`` stand in a row between a
west end and an east end, with a north band and a south band of top-level logic
above and below them.
You place the block as a whole, feed its supply on M9, and time it either from its
Liberty views or from its netlists and parasitics.
The function is described in the chambray-pce specification, and the ports and
registers in the chambray-pce interface guide.

The figures in this guide are those of the last build at 1,024 groups recorded in
full: the tile of run D23 and the block of run T22, which was laid out on D23's
routed views.
Both levels' sign-off runs, hand-off views and flat timing come from one
``make signoff`` on a clean checkout of ``164202d`` (``runs/eighteenth_pass.rst``).
The flow has changed since, and no build on the present flow has yet run to its
end (``runs/nineteenth_pass.rst``), so ``make views`` on a present build hands off
views of a later layout than these figures describe.
Drop, clock and timing figures come from the sign-off runs, the hand-off views and
the flat timing of these two runs.

Outline
-------

======================  ======================================  =====
Item                    Current build                           Run
======================  ======================================  =====
Block outline           1,067.256 x 213.570 um (227,934 um2)    T22
Aspect ratio            4.997                                   T22
Tile outline            121.176 x 143.910 um (17,438 um2)       D23
Tile pitch              130.176 um (9.000 um channels)          T22
West and east ends      17.424 um wide each                     T22
South and north bands   34.560 and 35.100 um high               T22
======================  ======================================  =====

The floorplan settings give the rest:

* the channels between tiles are at least 9 um wide, and the tile pitch is rounded
  up to a multiple of 0.144 um so that the tiles' M3 and M5 edge pins stay on the
  block's tracks,
* the ends take the width that a 5:1 outline needs, and at least 17.28 um; where
  the row of tiles is too wide for that, the bands grow instead, the south band in
  steps of 8.64 um so that the tiles' M2, M4 and M6 pins stay on the block's tracks,
* the standard-cell rows stand 0.54 um (two row heights) in from the die edge.

Pins
----

Every signal pin is a 0.024 um wide shape that reaches 0.192 um into the block from
its edge, on a track of its layer.
The abstract LEF gives the place of each pin.

===================================================================  =====  =====  ==============================================
Ports                                                                Edge   Layer  Place
===================================================================  =====  =====  ==============================================
``clk``, ``rst_n``                                                   north  M5     Middle of the edge, ``rst_n`` 1 um east of
                                                                                   ``clk`` (``clk`` at x 533.628 um in T22)
``key_data[143:16]``                                                 north  M5     Over each tile's chunk pins
``key_valid``, ``key_ready``, ``key_data[15:0]``                     north  M5     Over the east end, from 1 um east of tile 7,
                                                                                   at a 0.192 um step
``result_valid``, ``result_ready``, ``result_data``                  south  M5     Over the east end, near the south-east corner,
                                                                                   at a 0.192 um step
``mgmt_clk``, ``mgmt_rst_n``, ``reg_*``, ``test_mode``, ``scan_en``  west   M4     Upper part of the edge, at a 0.192 um step,
                                                                                   ending 4 um below the north edge
``scan_in``, ``scan_out``                                            west   M4     From 4 um above the south edge, at a
                                                                                   0.192 um step, ``scan_in`` and ``scan_out``
                                                                                   of a chain side by side
``VDD``, ``VSS``                                                     top    M9     The M9 straps (see Power)
===================================================================  =====  =====  ==============================================

Routing layers and blockages
----------------------------

The block routes on M1 to M7, and the tiles route on M1 to M5.
The block's signals lie on M2 to M7.
Its clock nets that drive no register, the trunk among them, lie on M6 and M7,
and the nets from the last clock buffers to the registers lie on M2 to M7.
M8 and M9 carry only power.
The abstract LEF obstructs M1 to M9 and the threshold-voltage implant layers over
the whole outline, so you route nothing over the block and reach its signal pins
only from the edge.
In T22's abstract the obstructions end at x 1,066.716 um, which leaves a strip
0.54 um wide along the east edge open on every layer, so keep your routing out of
that strip as well.
The tile's abstract obstructs M1 to M5 in the same way, and it is needed only to
read the block's own database or netlist.

Power
-----

The block has one supply, ``VDD``, with ground ``VSS``.
Its supply pins are its M9 straps, which run north to south over the full height
of the core (y 0.531 to 213.039 um in T22).

==========  =====================================================  ======================================
Layer       Straps                                                 Connection
==========  =====================================================  ======================================
M9          0.96 um wide, ``VSS`` and ``VDD`` alternating, each    The block's supply pins
            net at a 3.12 um pitch, first ``VSS`` strap at
            x 1.06 um (342 ``VSS`` and 341 ``VDD`` straps in T22)
M8          Pairs of 0.96 um straps at a 10.8 um pitch, kept off   V8 arrays at a 0.114 um cut pitch
            the tiles' hop rows, and a dense band of 0.48 um       where an M9 strap of the same net
            straps over the middle of each tile                    crosses
M5 to M8    Via stacks of at most six cut rows at a 0.078 um       The tiles' and the top's M5 straps,
            cut pitch                                              outside the hop rows
==========  =====================================================  ======================================

You connect the chip's supply to the M9 straps from above.
The block's IR-drop analysis feeds it from a checkerboard of 16 um bump pads at a
50 um pitch, with the first pad centred 25 um from the south-west corner in both
directions.
A pad is ``VDD`` where its row and column numbers add up to an even number and
``VSS`` elsewhere, and it feeds every M9 strap of its net under it.
Feed the block at least as densely as this, because the analysis does not hold for
sparser feeds.

The static IR-drop limit is 3% of the supply on each rail, counted from the bump
pads to the cells.
It is shared as 2% in the block's own grid and 1% inside a tile, because the drops
of the two levels add.
The tile's analysis feeds each tile only at the points where the block's via
stacks land on its M5 straps.
The current is the cells' power in the workload plus 1.5 mW for each
``fakeram_256x64`` and ``fakeram7_64x256`` and 2.5 mW for each ``fakeram_256x128``.
The drop in the chip's grid and package above the pads is not part of the 3%.
The floorplan leaves gaps in the hop rows, so that the block feeds each tile at 13
heights.
Sign-off measured a static drop of 0.50% on ``VDD`` and 0.67% on ``VSS`` in the tile
(D23) against its 1%, and 1.43% on ``VDD`` and 1.62% on ``VSS`` in the block (T22) against its 2%.
The analysis feeds a hardened block at the middle of each of its supply pin shapes,
so the tile's abstract gives each M5 strap as one pin shape per 10.8 um segment, the
pitch of the block's feeds; with one shape a strap, all of a tile's current went in
on its middle line and the block read 3.59% (T11).

Clocks
------

============  =====================================  =========  ===================
Clock         Pin                                    Frequency  Uncertainty
============  =====================================  =========  ===================
``clk``       North edge, M5, at the middle          1.0 GHz    30 ps setup, 8 ps
                                                                hold
``mgmt_clk``  West edge, M4 (y 193.068 um in T22)    200 MHz    30 ps setup, 8 ps
                                                                hold
============  =====================================  =========  ===================

The two clocks are asynchronous, and the block crosses between them only through its
own synchronizers.
``clk`` drives a root buffer at the pin and a scripted tree on M6 and M7 that ends
in eight leaf buffers, one over each tile's clock pin, and each tile builds its own
tree below its pin.
The registers of the key and result handshakes hang on an earlier branch of the east
leaf.
``mgmt_clk`` has a tree of its own at the west end.

The block's Liberty views give the insertion delay from each clock pin to the
block's registers.
These are the figures of T22's views for a rising edge at the pin:

============  ======  ============  ============
Clock         Corner  Minimum (ps)  Maximum (ps)
============  ======  ============  ============
``clk``       SS      261.5         270.1
``clk``       TT      201.2         212.4
``clk``       FF      167.2         357.5
``mgmt_clk``  SS      31.3          140.7
``mgmt_clk``  TT      23.9          104.9
``mgmt_clk``  FF      19.8          84.6
============  ======  ============  ============

The falling-edge arcs of the same views lie above the rising ones (``clk`` at SS:
272.8 to 284.0 ps; at TT the falling maximum is 445.0 ps).
These ``clk`` figures do not describe the registers alike at every corner: T22's own
tap report puts the tiles' clock pins at 280.3 to 282.1 ps at SS and the top's
registers at 490.1 to 533.2 ps, so the SS maximum of 270.1 ps lies below every
clock pin, while at FF the tap report's latest top register (359.5 ps) is close to
the view's 357.5 ps.
Why the timing model's clock-tree arcs differ in this way between corners has not
been read from the tool, so take the block's clock
latency from the arrivals below or from a timing report of the block's netlist and
parasitics, not from these arcs.
On T22's final database with its extracted parasitics, the port registers at the
east end have a mean ``clk`` arrival of 502.7 ps at SS and 313.8 ps at FF, and the
``mgmt_clk`` registers 123.3 and 71.2 ps.
Flat timing of T22 with D23 gives 583.3 ps at SS to the latest register,
``u_tile_2/u_bank.read_valid_reg``, and 383.2 ps at FF, against a 595 ps limit.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers on the
port's clock, not from the clock pin.
A maximum input delay is the time that your logic takes after that arrival to bring
the signal to the pin.
A maximum output delay is the time that your logic needs after the pin, up to its
own capture edge.
The block takes the rest of the period, less the 30 ps setup uncertainty.

Functional mode:

=======================================================  ============  ==========  ===========
Ports                                                    Clock         Input (ps)  Output (ps)
                                                                       max, min    max, min
=======================================================  ============  ==========  ===========
``key_valid``, ``key_data``                              ``clk``       400, 0
``key_ready``                                            ``clk``                   400, 0
``result_ready``                                         ``clk``       400, 0
``result_valid``, ``result_data``                        ``clk``                   400, 0
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``  ``mgmt_clk``  2500, 0
``reg_ack``, ``reg_rdata``                               ``mgmt_clk``              2500, 0
``scan_in[34:0]``, ``scan_out[34:0]``                    ``clk``       500, 0      500, 0
``scan_in[35]``, ``scan_out[35]``                        ``mgmt_clk``  2500, 0     2500, 0
=======================================================  ============  ==========  ===========

The scan ports carry no data in functional mode and change only at the shift rate,
so their paths take a multicycle of 10 for setup and 9 for hold.
``scan_en`` and ``test_mode`` are held at 0.
The resets take a zero input delay against their own clock, a maximum delay of
1000 ps to every register and port gate, and no hold check, because they are
asynchronous at the pins.

In shift mode both clocks run at 10 ns and ``scan_en`` and ``test_mode`` are held at 1.
Every port but the resets then takes 5000 ps (half the period) as its maximum input
or output delay and 0 as its minimum, and the resets are bounded to 10,000 ps.

In both modes every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives
2 fF.
Cells and nets are derated by 5% early and late.
The SRAMs, which have typical views only, and the tiles, whose views carry the SRAMs'
arcs, are derated by 10%.

Resets
------

==============  ============  =====  ===================================================
Reset           Clock         Edge   Clears
==============  ============  =====  ===================================================
``rst_n``       ``clk``       north  Keys in flight, the result FIFO, the credits, the
                                     top registers and each tile's ``ROOT`` register
``mgmt_rst_n``  ``mgmt_clk``  west   The management side of the register port
==============  ============  =====  ===================================================

Both resets are active low.
Each asserts at once and is released through a two-flop synchronizer in every
domain that it reaches.
Hold each reset low for at least 4 ``mgmt_clk`` cycles (20 ns, 20 ``clk`` cycles),
and keep both clocks running during a reset.
Either reset can be applied alone.
The chambray-pce specification, section Resets, gives what each reset does to the
other domain and to a register request in progress.

While a domain is in reset, ``key_ready``, ``result_valid`` and ``reg_ack`` are held
low at the port.
The SRAM contents are undefined at power-up, so after the first reset your software
clears the tables, loads them, and then sets ``CONTROL.enable``.
``key_ready`` stays low until it does.

Scan and test mode
------------------

Every flop except the reset synchronizers and the first stages of the data
synchronizers is a scan flop.
The block has 36 chains, and no chain leaves its tile or the top level, mixes clocks
or ends on a synchronizer's first stage.

========  =================================  ============  ============================
Chains    Ports                              Clock         Flops in D23 and T22
========  =================================  ============  ============================
0 to 31   ``scan_in[4p+3:4p]`` and           ``clk``       744, 745, 745 and 744 in the
          ``scan_out[4p+3:4p]`` for the                    tile's chains 0 to 3 (D23)
          chains of tile *p*
32 to 34  ``scan_in[34:32]``,                ``clk``       1,879 each (T22)
          ``scan_out[34:32]``
35        ``scan_in[35]``, ``scan_out[35]``  ``mgmt_clk``  84 (T22)
========  =================================  ============  ============================

The tile's chain report of D23 gives ``scan_out`` true for tile chains 0 and 3 and
inverted for chains 1 and 2.

======================  ==========================  ==========
Signal                  Functional                  Shift
======================  ==========================  ==========
``scan_en``             0                           1
``test_mode``           0                           1
``clk``, ``mgmt_clk``   1.0 GHz and 200 MHz         10 ns each
======================  ==========================  ==========

``scan_en`` is the test enable of every clock gate, so the gates are open during
shift.
``test_mode`` routes the resets around their synchronizers, so that during test they
come straight from the pins.

Register port
-------------

The register port is on the west edge and runs on ``mgmt_clk``.
Its request and acknowledge handshake, the address map and the registers are
described in the chambray-pce interface guide, section Register port.
Its budgets are in the table under Port budgets.

Views
-----

``make views`` writes the hand-off views of both levels from the final routed
databases into ``build/views/chambray_pce/`` and ``build/views/pce_tile/``.
A view is written again when the content of one of its inputs changes.

=============================  ==========================================================
File                           Content
=============================  ==========================================================
``chambray_pce.gds``           Layout of the block, with the tiles' and cells' layouts
``chambray_pce.lef``           Abstract with the outline, the pins and the obstructions
``chambray_pce_ss.lib``        Timing model at SS (0.63 V, 100 C), for setup
``chambray_pce_tt.lib``        Timing model at TT (0.70 V, 25 C), for power
``chambray_pce_ff.lib``        Timing model at FF (0.77 V, 0 C), for hold
``chambray_pce.v``             Gate-level netlist, which instantiates ``pce_tile``
``chambray_pce_ss.spef``       Parasitics of the top level, for SS
``chambray_pce_tt.spef``       Parasitics of the top level, for TT
``chambray_pce_ff.spef``       Parasitics of the top level, for FF
``chambray_pce.func.sdc``      Constraints of the functional mode
``chambray_pce.shift.sdc``     Constraints of the scan shift mode
``pce_tile*``                  The same views of the tile, in ``build/views/pce_tile/``
=============================  ==========================================================

Take these points into account when you use the views:

* Each timing model is written from the functional mode in an openroad session of
  its own, with propagated clocks and the corner's parasitics.
  The drivers of the clock ports are left out, because the model would otherwise
  count them into every arc.
  The block's model times the tiles from the tile's model of the same corner.
* The platform's extraction rules hold a single model, so the three parasitic files
  of a level carry the same resistances and capacitances and differ only in their
  date line.
* The netlists leave out tap, fill and decap cells and have no supply pins.
  For a flat analysis you read ``pce_tile.v`` and its parasitics with the block's.
* The SRAMs have no layout in the kit, so their cells are empty in both GDS files.
* The constraints source the sign-off tool's ``/opt/signoff/sdc.tcl`` for
  ``at_mean_arrival``, which your timing session needs in order to read them.
* ``make views`` writes the views from the final databases of the build at hand.
  The views that this guide describes were written from D23 and T22 by the
  ``make signoff`` named above, with each corner's timing model and parasitics in a
  session of its own.

Not signed off
--------------

Both levels pass sign-off, the tile as run D23 and the block as run T22, but the
design is not signed off: the block's flat skew misses its target and the tile's
utilization stays under its target.

============  ============  ========================================================
Level         Check         T22 with D23
============  ============  ========================================================
pce_tile      Utilization   36.2% of the core less the SRAMs, against 48%
block         Flat skew     176.1 ps at SS and 117.8 ps at FF, against 100 ps, upper
                            bounds from the hold skew at pairs inside a tile; setup
                            skew 147.9 and 91.4 ps
============  ============  ========================================================

Setup and hold of both levels and of flat timing, flat insertion delay, the
routing, LVS, clocks, slew and static drop of both levels, the tap spread and the
hold-buffer share pass; the figures are in ``runs/eighteenth_pass.rst``.
Flat hold at SS passes by 0.6 ps, from ``key_data[5]`` to ``handle[5]_reg``, which
the block's own sign-off gives +5.5 ps.
