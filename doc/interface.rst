chambray-pce interface
======================

You connect chambray-pce to the header parser on its north edge, to the queue
manager on its south edge, and to the management processor on its west edge.
All key and result signals are synchronous to ``clk`` (1.0 GHz), and the register
port is synchronous to ``mgmt_clk`` (200 MHz).
The two clocks are asynchronous.

Block ports
-----------

==================  =====  =======  =====  ===============================================
Port                Dir    Width    Side   Meaning
==================  =====  =======  =====  ===============================================
``clk``             in     1        north  Core clock, at the middle of the north edge
``rst_n``           in     1        north  Core reset, active low, asynchronous assertion
``key_valid``       in     1        north  A key is offered
``key_ready``       out    1        north  The block accepts a key in this cycle
``key_data``        in     144      north  The key (see below)
``result_valid``    out    1        south  A result is offered
``result_ready``    in     1        south  The queue manager takes the result
``result_data``     out    35       south  The result (see below)
``mgmt_clk``        in     1        west   Management clock
``mgmt_rst_n``      in     1        west   Management reset, active low
``reg_req``         in     1        west   Register request
``reg_write``       in     1        west   1 for a write, 0 for a read
``reg_addr``        in     16       west   Word address
``reg_wdata``       in     32       west   Write data
``reg_ack``         out    1        west   One-cycle acknowledge
``reg_rdata``       out    32       west   Read data, valid with ``reg_ack``
``scan_en``         in     1        west   Scan shift enable
``test_mode``       in     1        west   Bypasses the reset synchronizers
``scan_in``         in     36       west   Scan chain inputs
``scan_out``        out    36       west   Scan chain outputs
==================  =====  =======  =====  ===============================================

``key_data`` bits, from the top bit down:

===========  =====================
Bits         Field
===========  =====================
[143:112]    source address
[111:80]     destination address
[79:64]      source port
[63:48]      destination port
[47:40]      protocol
[39:32]      TCP flags
[31:28]      zone
[27:16]      VLAN
[15:0]       handle
===========  =====================

``result_data`` bits:

=========  ==============  =========================================
Bits       Field           Meaning
=========  ==============  =========================================
[34:19]    handle          The key's handle
[18]       hit             A pseudorule matched
[17]       hit_second      The match came from the second group
[16]       no_group        No group survived
[15:4]     rule            Rule ID, zero without a hit
[3:0]      action          Action, zero without a hit
=========  ==============  =========================================

Key and result handshakes
-------------------------

A key transfers in a cycle in which ``key_valid`` and ``key_ready`` are both high.
``key_ready`` does not depend on ``key_valid`` in the same cycle.
A result transfers in a cycle in which ``result_valid`` and ``result_ready`` are both
high, and ``result_data`` is held while ``result_valid`` is high and
``result_ready`` is low.
Results come out in the order of their keys.

``key_ready`` is low while ``CONTROL.enable`` is clear, while every credit is in use,
for one cycle for each table command but a refused clear, before its ``reg_ack``, and while the core is in
reset.
A write to ``CONTROL.enable`` has reached ``key_ready`` by the time its ``reg_ack``
is high.
With ``result_ready`` held high, the block accepts one key per cycle.
A result is offered 33 cycles after its key or in the cycle after the result before it
leaves, whichever is later, so a key accepted while ``result_ready`` is high, and held
high from then on, waits at most 39 cycles.

Register port
-------------

You start a request by raising ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a
write, ``reg_wdata``, and you hold them until ``reg_ack`` is high for one cycle.
``reg_rdata`` is valid in that cycle.
You may start the next request in the following cycle.
A ``reg_req`` still high in the cycle after ``reg_ack`` starts the next request.
One request is in progress at a time, so requests on one address or resource never
meet.

Each request crosses to ``clk`` and back through two-flop synchronizers.
Counted from the first cycle in which ``reg_req`` is high for a request, or from the
cycle after a reset ends if that is later, ``reg_ack`` is high within the number of
``mgmt_clk`` cycles below.
Each figure is 6 ``mgmt_clk`` cycles plus the request's ``clk`` cycles, rounded up to
whole ``mgmt_clk`` cycles.
The figures hold while ``clk`` is at least five times as fast as ``mgmt_clk``, as at
1.0 GHz and 200 MHz.

========================================  ==============  ===================
Request                                   ``clk`` cycles  ``mgmt_clk`` cycles
========================================  ==============  ===================
Top register                              5               7
Tile register                             25              11
Table command, under any lookup traffic   59              18
Clear, lookups disabled                   281             63
========================================  ==============  ===================

A clear soon after the write that disables lookups can also wait for the pipeline,
which brings it to at most 65 ``mgmt_clk`` cycles.

``reg_ack`` stays low while either reset is active.
A request in progress when ``rst_n`` falls is carried out again after the core leaves
reset, if ``reg_req`` is still high, and acknowledged once.
A request in progress when ``mgmt_rst_n`` falls is never acknowledged, and whether
it took effect is not defined.
The core still finishes that request, and the first request after the reset waits for
it.
A lost clear holds it longest, and ``reg_ack`` for that first request then comes at
most 61 ``mgmt_clk`` cycles plus its figure above after the cycle in which
``mgmt_rst_n`` falls, or within its figure, counted as above, if that is later.

Address map
~~~~~~~~~~~

==================  ============================================================
Address             Window
==================  ============================================================
0x0000 to 0x0006    Top registers
0x1000 to 0x10FF    Broadcast tile window: writes go to every tile
0x2000 to 0x27FF    Tile windows: tile *p* at 0x2000 + 0x100 *p*
==================  ============================================================

A read from the broadcast window returns zero.
An address outside these windows reads zero and ignores writes, and is acknowledged.

Top registers
~~~~~~~~~~~~~

=======  ==============  =====  ===========  ==========================================
Addr     Name            R/W    Reset        Bits
=======  ==============  =====  ===========  ==========================================
0x0000   ``CONTROL``     R/W    0            [0] ``enable``: lookups enabled
0x0001   ``STATUS``      R/W1C  1            [0] ``idle``: no key accepted in the last
                                             40 cycles; [1] ``clear_refused``: a clear
                                             was refused, cleared by writing 1
0x0002   ``SEED0_LOW``   R/W    0            Seed of the first probe, bits [31:0]
0x0003   ``SEED0_HIGH``  R/W    0            [23:0] Seed of the first probe, bits [55:32]
0x0004   ``SEED1_LOW``   R/W    0            Seed of the second probe, bits [31:0]
0x0005   ``SEED1_HIGH``  R/W    0            [23:0] Seed of the second probe, bits [55:32]
0x0006   ``GROUPS``      R      ``GROUPS``   Number of groups
=======  ==============  =====  ===========  ==========================================

Unused bits read zero.
A seed change takes effect for keys hashed after the write, so change seeds with
lookups disabled.

Tile registers
~~~~~~~~~~~~~~

Offsets are within a tile window or the broadcast window.

======  =============  ====  =======  ==============================================
Offset  Name           R/W   Reset    Bits
======  =============  ====  =======  ==============================================
0x00    ``STAGE0``     R/W   --       Staging register bits [31:0]
...     ...            ...   ...      ...
0x07    ``STAGE7``     R/W   --       Staging register bits [255:224]
0x08    ``ROOT``       R/W   0        [5:0] Start node of a field-start tile's walk
0x09    ``COMMAND``    W     --       Table command (below), reads zero
======  =============  ====  =======  ==============================================

Other offsets read zero and ignore writes.

``COMMAND`` fields:

=======  ========  =============================================================
Bits     Field     Meaning
=======  ========  =============================================================
[31:30]  op        0 write, 1 read, 2 clear, 3 none
[29:12]  --        Ignored
[11:8]   table     0 to 3 trie level 0 to 3, 4 to 7 bitmap SRAM 0 to 3, 8 bank
[7:0]    word      Word address (bitmap: [5:0], upper bits ignored)
=======  ========  =============================================================

At 1,024 groups a tile has tables 0 to 8.
Table 9 is a fifth bitmap SRAM, which a tile has only at 1,280 groups.
A ``write`` or ``read`` of a table that the tile does not have is acknowledged and
does nothing.
``reg_ack`` for a ``COMMAND`` write comes after the table access is done, in every
addressed tile.

A ``clear`` is refused at once, with ``STATUS.clear_refused`` set, while
``CONTROL.enable`` is set.
Otherwise it waits until no key has been accepted for 40 cycles, then clears every table of every
addressed tile in 256 cycles, and is acknowledged when the last word is written.
The staging register and ``ROOT`` are not changed.

Requests that meet
~~~~~~~~~~~~~~~~~~

==============================================  ==========================================
Case                                            Outcome
==============================================  ==========================================
Table write and a lookup on the same word       The lookup sees the whole old or the whole
                                                new word; keys accepted after ``reg_ack``
                                                see the new word
Clear with lookups enabled                      Acknowledged at once, nothing cleared,
                                                ``STATUS.clear_refused`` set
Clear with lookups just disabled                Held until no key has been accepted for
                                                40 cycles, then done, and results waiting
                                                in the FIFO keep their values
Broadcast and unicast writes                    One request at a time, so they land in
                                                the order they were acknowledged
Register access during ``rst_n``                Not acknowledged until the core leaves
                                                reset, then carried out once
Register access during ``mgmt_rst_n``           Not acknowledged
Seed write under traffic                        Keys hashed before the write use the old
                                                seed, later keys the new one
==============================================  ==========================================

Tile ports
----------

``pce_tile`` is one hardened layout placed eight times.
Its inputs come from registers in the top's bands or in the east neighbour, and its
outputs are registered, except the intersection outputs, which are the AND of a
registered vector and the bitmap SRAMs' read data.

=========================  =====  ===========  =============  ===========================
Port                       Dir    Width        Place          Meaning
=========================  =====  ===========  =============  ===========================
``clk``                    in     1            north, M5      Tile clock from the top's leaf
``rst_n``                  in     1            south          Synchronized core reset
``tile_id``                in     3            north          Position, tied by the top
``chunk_valid``            in     1            north          A walk starts next cycle
``chunk``                  in     16           north          The tile's chunk
``cfg_valid``              in     1            north          Register request, one cycle
``cfg_write``              in     1            north          1 for a write
``cfg_addr``               in     8            north          Tile register offset
``cfg_wdata``              in     32           north          Write data
``cfg_ack``                out    1            north          Request done, one cycle
``cfg_rdata``              out    32           north          Read data, with ``cfg_ack``
``isect_in_valid``         in     1            interior, M5   From tile *p*\ +1
``isect_in``               in     ``GROUPS``   interior, M5   From tile *p*\ +1
``color_in``               in     36           interior, M5   From tile *p*\ +1
``isect_out_valid``        out    1            interior, M5   To tile *p*\ -1
``isect_out``              out    ``GROUPS``   interior, M5   To tile *p*\ -1
``color_out``              out    36           interior, M5   To tile *p*\ -1
``walk_in_active``         in     1            east           From tile *p*\ +1
``walk_in_node``           in     6            east           From tile *p*\ +1
``walk_in_color``          in     6            east           From tile *p*\ +1
``walk_out_active``        out    1            west           To tile *p*\ -1
``walk_out_node``          out    6            west           To tile *p*\ -1
``walk_out_color``         out    6            west           To tile *p*\ -1
``probe_valid``            in     1            south          A probe for this bank
``probe_bucket``           in     8            south          Bucket
``probe_group``            in     11           south          Group
``probe_colors``           in     36           south          Color slots
``bank_valid``             out    1            south          Bank result, two cycles later
``bank_hit``               out    1            south          An entry hit
``bank_rule``              out    12           south          Rule ID of the hit
``bank_action``            out    4            south          Action of the hit
``scan_en``                in     1            south          Scan shift enable
``scan_in``                in     4            south          Scan chain inputs
``scan_out``               out    4            south          Scan chain outputs
=========================  =====  ===========  =============  ===========================

The tile takes ``chunk_valid`` and ``chunk`` in the cycle before its walk starts,
``walk_in_*`` in the same cycle as ``chunk``, ``isect_in*`` in the cycle before its
bitmap read, and ``probe_*`` in the cycle before its bank read.
``bank_*`` outputs are valid two cycles after ``probe_*``.
``walk_out_*`` is valid five cycles after ``chunk``.
``isect_out*`` is valid in the cycle after ``isect_in*``.
``bank_rule`` and ``bank_action`` are zero without a hit.
