chambray-pce specification
==========================

chambray-pce is a multi-field packet classification engine for ASAP7 at 1.0 GHz.
It takes one 144-bit packet header key per cycle from the header parser, finds the
highest-priority matching rule in the first two groups that the key's eight 16-bit
chunks allow, and returns a 35-bit result to the queue manager.
Eight identical hardened tiles (``pce_tile``) hold the tries, the group bitmaps and
the rule banks in 72 SRAM macros.
The top level (``chambray_pce``) aligns the chunks, picks the surviving groups,
hashes them, probes the banks and queues the results.

The port and register tables are in the interface guide.
This document gives the function, the pipeline, the table formats, the resets and
the physical plan, with the sizes and margins derived.

Parameters
----------

=============  =======  =============================================================
Name           Value    Meaning
=============  =======  =============================================================
``GROUPS``     1024     Rule groups, a multiple of 256 from 768 to 1280
``CREDITS``    40       Keys in flight, and the depth of the result FIFO
``SEED_BITS``  56       Width of each hash seed
=============  =======  =============================================================

A group number is 11 bits wide at every ``GROUPS`` value.
A tile has ``GROUPS``/256 bitmap SRAMs, four at 1,024.
The group count is set once, in the package ``pce_pkg``, because the hardened
tile takes no parameter from the top.

Classification
--------------

A key is split into eight 16-bit chunks, one for each tile.
Tile 0 lies at the west end of the strip and tile 7 at the east end.

====  ==========================  ===========  ==================================
Tile  Chunk                       Key bits     Role
====  ==========================  ===========  ==================================
7     zone and VLAN               [31:16]      field start and end, chain start
6     protocol and TCP flags      [47:32]      field start and end
5     destination port            [63:48]      field start and end
4     source port                 [79:64]      field start and end
3     destination address high    [111:96]     field start, hands its walk to 2
2     destination address low     [95:80]      continues the walk, field end
1     source address high         [143:128]    field start, hands its walk to 0
0     source address low          [127:112]    continues the walk, field end
====  ==========================  ===========  ==================================

The handle, key bits [15:0], is returned unchanged in the result.
A tile learns its role from the strap input ``tile_id``, which the top ties to the
tile's position.

Trie walk
~~~~~~~~~

Each tile walks its chunk through a four-level trie with a stride of 4 bits.
Level *k* (0 to 3) is one ``fakeram_256x64`` SRAM and consumes nibble *k* of the
chunk, most significant nibble first (level 0 uses chunk bits [15:12]).
A level holds 64 nodes.
A node is four consecutive 64-bit words of four 16-bit entries, so that the entry
for nibble *n* of node *m* is in word ``{m[5:0], n[3:2]}`` at bits
``[16*n[1:0]+15 : 16*n[1:0]]``.

===========  ======  ====================================================
Entry bits   Field   Meaning
===========  ======  ====================================================
[15:13]      --      Reserved, written as zero
[12]         child   The entry points to a node of the next level
[11:6]       node    The child node
[5:0]        color   The leaf-pushed color of the prefix
===========  ======  ====================================================

A walk starts at level 0 in the start node.
At each level the walk reads the entry for its nibble.
If the entry's child bit is set and the level is not the last, the walk goes on to the
child node at the next level.
Otherwise the walk ends with the entry's color and reads no further levels.
At level 3 the color of the entry read is the field's color.
In tiles 3 and 1, the level-3 entry's child bit and node are handed to the west
neighbour (see below); in every other tile they are ignored.

A field-start tile (7, 6, 5, 4, 3, 1) starts at the node in its ``ROOT`` register.
A continuing tile (2, 0) starts at the node that its east neighbour hands over
(``walk_in_node``) when ``walk_in_active`` is set.
When ``walk_in_active`` is clear, the walk in the east tile has already ended, and
the continuing tile takes ``walk_in_color`` as its color without reading its trie.

Every tile drives its walk result west as ``walk_out_active``, ``walk_out_node`` and
``walk_out_color``: the child bit, node and color of the entry that ended the walk
(for a walk that ended before level 3, the child bit is zero and the node is the
ending entry's node field, which no tile uses).
A continuing tile whose ``walk_in_active`` is clear passes the handed-over node and
color on.

Intersection
~~~~~~~~~~~~

Each field-end tile (7, 6, 5, 4, 2, 0) reads its bitmap SRAMs at its color.
Bitmap SRAM *j* (``fakeram7_64x256``) holds groups 256\ *j* to 256\ *j*\ +255, and
bit *b* of word *c* is set when group 256\ *j*\ +\ *b* is allowed for color *c*.

The intersection is a vector of ``GROUPS`` bits with a valid bit and six 6-bit
color slots.
It starts in tile 7 as all ones and moves one tile west per cycle.
Each tile registers the vector from its east neighbour, ANDs its bitmap into it
when it is a field-end tile, writes its color into its slot, and drives the result
west without a further register.
Tile 7 ignores its intersection inputs and starts the vector from all ones with all
color slots zero.
Tiles 3 and 1 pass the vector unchanged.

====  ============  =========
Tile  Color slot    Bits
====  ============  =========
7     5             [35:30]
6     4             [29:24]
5     3             [23:18]
4     2             [17:12]
2     1             [11:6]
0     0             [5:0]
====  ============  =========

The vector that leaves tile 0 holds the surviving groups.

Group select and hash
~~~~~~~~~~~~~~~~~~~~~

A lower group number has a higher priority.
The top picks the two lowest-numbered surviving groups: the first group and the
second group.
Later surviving groups are not probed, so a key whose matching pseudorules all lie
in them gets a miss.
The result is the highest-priority match only when software forms the groups so that
every key that matches a rule has a matching pseudorule in its first or second
surviving group.
When no group survives, no probe is sent and the result has ``no_group`` set.
When one group survives, only the first probe is sent.

Each probe is hashed from its group and the six color slots.
The hash key is the 47-bit vector ``K = {group[10:0], colors[35:0]}``.
The hash is a Toeplitz hash with a 56-bit seed *S*: index bit *i* (0 to 9) is the
parity of ``K & S[i+46:i]``.
The first probe uses ``SEED0`` and the second uses ``SEED1``.
A Toeplitz hash is linear in the key, so two keys share an index only when their
difference lies in the kernel of the seed's matrix, and a new seed separates keys
that collide under the old one.
A plain XOR fold of the key and the seed would not, because the seed only adds a
constant to every index.

The 10-bit index selects a bank and a bucket.
The first probe goes to tile ``2*index[1:0]`` (an even tile) and the second probe to
tile ``2*index[1:0]+1`` (an odd tile).
Both use bucket ``index[9:2]``.

Rule banks
~~~~~~~~~~

Each tile has one bank, a ``fakeram_256x128`` of 256 buckets.
A bucket holds two 64-bit entries, entry 0 in bits [63:0] and entry 1 in bits
[127:64].

===========  ========  ==========================================
Entry bits   Field     Meaning
===========  ========  ==========================================
[63]         valid     The entry holds a pseudorule
[62:52]      group     Group number
[51:16]      colors    The six color slots
[15:4]       rule      Rule ID
[3:0]        action    Action
===========  ========  ==========================================

An entry hits when it is valid and its group and colors equal the probe's.
When both entries hit, entry 0 is taken.
A pseudorule (group, colors) can be probed as a first group by one key and as a
second group by another, so software stores it twice: in an even bank at its
``SEED0`` index and in an odd bank at its ``SEED1`` index.

The banks support 128 pseudorules.
With two entries a bucket and 1,024 buckets in each half, a random set of 128 keys
fits under a random seed with a probability of about 0.7, so software finds a
placing seed within a few tries.
At 256 pseudorules that probability falls to about 0.1.
Software places the set, and when a bucket would overflow it changes the seed of
that half and places the whole half again.

Result
~~~~~~

When the first probe hits, its rule is returned.
When the first probe misses and the second hits, the second group's rule is returned
with ``hit_second`` set.
When neither hits, ``hit`` is clear and rule and action are zero.

=========  ==============  =========================================
Bits       Field           Meaning
=========  ==============  =========================================
[34:19]    handle          Key bits [15:0]
[18]       hit             A probe hit
[17]       hit_second      The hit came from the second group
[16]       no_group        No group survived the intersection
[15:4]     rule            Rule ID, zero without a hit
[3:0]      action          Action, zero without a hit
=========  ==============  =========================================

Results leave in the order in which their keys were accepted.

Pipeline
--------

A key is accepted in cycle 0 when ``key_valid`` and ``key_ready`` are both high.
Every later stage is a fixed number of cycles after acceptance, and the pipeline
never stalls.
A value "in cycle *n*" is held by a register from the clock edge that starts
cycle *n*.
An SRAM read "in cycle *n*" is clocked by the edge that starts cycle *n*, so its
data are available during cycle *n*.

=========  ======================================================================
Cycle      Event
=========  ======================================================================
0          Key accepted
1          Key register at the east end, and the key's chunk register above each tile
2          Chunk pipeline, first stage
s-1        Tile's chunk at its ``chunk`` inputs
s to s+3   Trie levels 0 to 3 read
s+4        Walk result registered, ``walk_out`` valid
s+5        Bitmap read, intersection registered and driven west
16 to 18   Group select, three stages
19         Two probes hashed
20         Probes launched
21 to 28   Probes at banks 0 to 7 (``probe_*`` inputs of tile *p* in cycle 21+\ *p*)
22 to 29   Bank *p* read in cycle 22+\ *p*
23 to 30   Bank *p* result at its ``bank_*`` outputs in cycle 23+\ *p*
24 to 31   Result bus, one stage a tile pitch
32         Results merged
33         ``result_valid`` with an empty FIFO
=========  ======================================================================

The walk start *s* of each tile follows from its place in the intersection chain.

====  ===================  =======================  ===========================
Tile  Walk start *s*       ``chunk`` at inputs      Intersection leaves tile
====  ===================  =======================  ===========================
7     3                    2                        8
6     4                    3                        9
5     5                    4                        10
4     6                    5                        11
3     3                    2                        12 (passed through)
2     8                    7                        13
1     5                    4                        14 (passed through)
0     10                   9                        15
====  ===================  =======================  ===========================

Tile 3's walk result is registered in cycle 7 and tile 2 reads its level 0 in
cycle 8 at the handed-over node.
Tile 1's result is registered in cycle 9 and tile 0 starts in cycle 10.
A tile's ``chunk_valid`` marks a live walk.

The latency from acceptance to ``result_valid`` is 33 cycles with an empty FIFO.
The bound is 44, so up to 11 stages can be added during timing closure.

Credits and the result FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``key_ready`` comes from a credit count.
There are ``CREDITS`` credits and the result FIFO has ``CREDITS`` entries, so a
result always finds room.
A credit is taken when a key is accepted and returned when its result leaves
(``result_valid`` and ``result_ready`` both high).
``key_ready`` is registered, and is high in a cycle when lookups are enabled, a
credit is free after the cycle's returns and acceptances, and no table access has
asked for a gap.

The credit count is set by two bounds.

* Throughput: a returned credit gives a new acceptance one cycle later, and that
  key's result is offered 33 cycles after it, so a credit goes round in 34 cycles.
  One key per cycle needs at least 34 credits.
* Latency: when ``result_ready`` has been low, every credit can be in use.
  Each credit then goes round once in every ``CREDITS`` cycles, so a key accepted
  behind the others, while ``result_ready`` is high and held high from then on,
  waits ``CREDITS`` - 1 cycles until its result is offered.
  The 44-cycle bound needs at most 45 credits.

``CREDITS`` = 40 meets both with six stages to spare for timing closure: a key
accepted while ``result_ready`` is high, and held high from then on, waits at most
39 cycles, and 33 with an empty FIFO.

Table management
----------------

Tables are loaded through the register port on ``mgmt_clk`` (200 MHz).
All registers live in the core clock domain.
The management side carries each request to the core with a four-phase handshake
through two-flop synchronizers, and holds the address, data and direction stable
while its request is high.
The core side decodes the request and serves a top register at once or sends a
tile access down the configuration bus.

Every SRAM word is wider than 32 bits, so a tile has a 256-bit staging register,
written and read in eight 32-bit lanes.
A table command moves one word between the staging register and a table:

* ``write`` copies the staging register's low bits to the table word,
* ``read`` copies the table word into the staging register's low bits and leaves
  the rest,
* ``clear`` writes zero to every word of every table of the tile, and leaves the
  staging register and ``ROOT`` unchanged.

A trie word takes lanes 0 and 1, a bank word lanes 0 to 3, and a bitmap word all
eight lanes.
A word read for a table command is held in a register beside its SRAM in the cycle
after its slot, and then moves into the staging register one lane a cycle over a
32-bit bus.
The held word shifts down one lane each cycle, so the bus always takes its low lane
and no lane select has to reach every SRAM's read register.
This keeps wide read data out of the bitmap stack, whose height they would
otherwise run, and out of the band between the stack and the trie row, which every
signal to the bank and to trie levels 1 and 0 crosses.
A tile acknowledges a command a fixed number of cycles after the slot in which its
SRAM is accessed.

==========================  ==================================
Command                     ``cfg_ack`` after the slot, cycles
==========================  ==================================
``write``                   1
``read`` of a trie word     4
``read`` of a bank word     6
``read`` of a bitmap word   10
==========================  ==================================

The bitmap SRAMs and trie levels 3 and 2 take their write data straight from the
staging register.
The bank and trie levels 1 and 0 take theirs from a copy of lanes 0 to 3 that stands
beside them, east of the stack.
Each lane of the copy loads in the same cycles as its staging lane and with the
same value, from ``cfg_wdata`` or from a word read.
During a ``clear`` a wipe flag forces the SRAMs' write data from both to zero, and
the registers keep their contents.
The staging register and its copy never change in a cycle in which a table word is
written, because the top sends one request at a time and a ``clear`` keeps its zero
data for one cycle after its last word, even when a reset ends it.
The constraints therefore take the hold check off the paths from the staging
register, its copy and the wipe flag to the SRAM data pins.
Assertions in the tile check this rule in every RTL simulation, and also that the
copy writes what the staging lanes hold.
A write to the broadcast window reaches all eight tiles.

Configuration bus
~~~~~~~~~~~~~~~~~

The bus runs east along the north band with one register stage a tile pitch, so
tile *p* receives a request two cycles after the tile before it.
The top asserts ``cfg_valid`` for one cycle at the addressed tile, or at every tile
for a broadcast.
A tile answers each request with a one-cycle ``cfg_ack``, carrying ``cfg_rdata`` for
a read, and drives ``cfg_rdata`` to zero in every other cycle.
It answers a register write in the cycle after the request and a register read a
cycle later, because the read registers the address first: read straight from the
``cfg_addr`` port, whose budget leaves 800 ps, the lane select missed setup by 19.1 ps
in the tile (run D10) and by 67.6 ps in flat timing (run T11).
Acknowledges return west on a bus of eight ``done`` bits, one a tile, with one
register stage a tile pitch, and read data are ORed along it.
The core completes the request when every addressed tile has answered.

Table access slots
~~~~~~~~~~~~~~~~~~

A ``write`` or ``read`` command waits in the tile until its SRAM has an idle cycle, in
which no lookup reads it, and uses that cycle.
For every table command but a refused ``clear`` the top holds ``key_ready`` low for
one cycle, ten cycles after the command is sent, when it has reached every tile, and
before its ``reg_ack``.
That gap reaches every SRAM of every tile within 30 cycles, so the command never
waits longer, even under full traffic.
A lookup never reads a word in the cycle in which it is written.

A key accepted after ``reg_ack`` for a ``write`` command sees the new word.
A key in flight at any time between the request and ``reg_ack`` can see the old or
the new word, because the write takes the first idle cycle of its SRAM, which can
come before the command's own gap.
Each read of a lookup sees one whole word.
To change a trie under traffic, software writes the new child nodes before the entry
that points to them, so that every key sees either the old or the new trie.

Table clear
~~~~~~~~~~~

A ``clear`` writes 256 words in 256 cycles, which it cannot find under traffic.
It is therefore accepted only while lookups are disabled.

* With lookups enabled, the top acknowledges the ``clear`` at once, does nothing, and
  sets ``STATUS.clear_refused``.
* With lookups disabled, the top holds the ``clear`` until the pipeline is empty (no
  key accepted in the last 40 cycles), sends it, and acknowledges when every
  addressed tile has finished.
  Disabling lookups and then clearing is therefore safe while keys drain.

Lookups
~~~~~~~

Lookups are enabled by ``CONTROL.enable``, which resets to zero.
SRAM contents are undefined at power-up, so software clears the tables, loads them
and then sets the enable.
``key_ready`` stays low while the enable is clear.

The enable bit is held at the west end and is registered in the middle of the strip
and again at the east end on its way to ``key_ready``.
A change of ``CONTROL.enable`` therefore reaches ``key_ready`` three cycles after
the register changes, which is always before ``reg_ack`` for the write.

Resets
------

The block has two resets, ``rst_n`` for the core clock ``clk`` and ``mgmt_rst_n`` for
``mgmt_clk``.
Each is synchronized into its own domain and into the other by a two-flop reset
synchronizer that asserts at once and releases after two edges of the receiving
clock.
In the core domain the west end, the group select, the east end and each tile have a
synchronizer of their own, because one synchronized reset cannot reach registers
across the whole strip within a cycle.
The group select's synchronizer is placed beside its clock gates, whose enables must
settle early because the gates clock hundreds of registers.
A tile's synchronizer also resets the configuration bus, chunk valid, probe bus and
result bus stages beside it in the bands, and tile 4's resets the halfway registers
of the lookup enable and the idle flag in the middle of the strip.
They release within one cycle of each other.
Control flops are reset synchronously from the synchronizer's output, because no
ASAP7 scan flop has an asynchronous reset.
Data flops have no reset.
``test_mode`` bypasses the synchronizers, so that resets come straight from the pins
during test.

``key_ready``, ``result_valid`` and ``reg_ack`` are each ANDed at the port with the
synchronized reset of their domain, so no port completes a transfer while the
logic behind it is in reset.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` clears every key in flight, the result FIFO, the credits (to
``CREDITS``), ``CONTROL``, ``STATUS`` (``idle`` set), the seeds and every tile's ``ROOT`` register,
and drops a table access in progress.
SRAM contents and staging registers are kept.
A register request in progress is abandoned.
The management side keeps ``reg_ack`` low, and when the core has left reset it sends
the request again if ``reg_req`` is still high.
The request is then carried out and acknowledged once.
Whether the abandoned attempt changed a table or the staging register before the
reset is not defined.

Management reset alone
~~~~~~~~~~~~~~~~~~~~~~

``mgmt_rst_n`` returns the management side to idle and loses the request in
progress, which is never acknowledged.
The management processor is expected to drop ``reg_req`` in the same reset, and a
request that is high after the reset is taken as a new one.
Lookups go on.
The core side finishes any request it has started, including a tile access and its
``key_ready`` gap, and discards the answer.
It holds its acknowledge high from the moment it sees the management reset until
that request has finished, so that the management side, which waits for the core's
acknowledge to be low before it sends a request, cannot take that answer for a later
request.

Minimum lengths
~~~~~~~~~~~~~~~

Each reset must be held low for at least 4 ``mgmt_clk`` cycles (20 ns, 20 ``clk``
cycles).
That covers the synchronizers of both domains and the return of the core's
acknowledge to the management side before the management side leaves reset.
Both clocks must run during a reset.

Clock gating
------------

Registers that load only with a valid bit or a management write sit behind a clock
gate (``pce_clock_gate``, an ``ICGx1`` cell of the low threshold voltage flavour,
as the clock buffers are, so that gated and free branches of a clock tree scale
alike between the corners).
The tree stages split each gate into clones, cut by place, that share its enable
and test enable, and each clone, as an ``ICGx4`` cell of the same flavour, drives
its registers directly with no buffer below it: at most 24 registers in the tile,
and at most 16 registers within 40 um in the top, whose registers lie in long bands.
Every gate's enable includes the reset of its registers, so a synchronous reset
reaches gated control flops.
Gates of data registers without a reset, such as the staging register, leave the
reset out, so that those registers keep their contents through a reset.
The gate's test enable is ``scan_en``, so gates are open during shift and follow
their enables during capture.
The first key register captures every cycle: an enable from ``key_valid``, whose
pin is at the east end, would have to cross the strip within the input budget.

Scan
----

Every flop but the reset synchronizers and the first stages of the data
synchronizers is a scan flop.
The flow swaps flops to ``SDFHx*`` after the floorplan and stitches chains by
location after global placement.
A tile has four chains (``scan_in[3:0]``, ``scan_out[3:0]``).
The top has three ``clk`` chains and one ``mgmt_clk`` chain.
Top chains are ports 32 to 35 and tile *p* uses ports 4\ *p* to 4\ *p*\ +3.
No chain leaves its tile or the top, mixes clocks or ends on a synchronizer's first
stage.
In the RTL the scan outputs of the top's own chains and of the tile are tied low,
and the flow connects them.

Clocking
--------

``clk`` enters at the middle of the north edge, above the boundary between tiles 3
and 4, so that the tile array and its tree are centred on the pin.
The top clock tree is scripted.
A root buffer at the pin drives a symmetric binary tree on M6 and M7 with three
levels of branches to eight leaf buffers, one above each tile's ``clk`` pin.
Each tile builds its own tree below its pin, with the SRAM clock pins balanced
with the flops.
The clock gates' clones are the tree's leaves for their registers, so that a gate
is clocked one cell delay before its registers and not a subtree's depth; a clone
whose registers the tree leaves more than 10 ps before the registers' mean takes
delay buffers at its clock pin, as an SRAM does.
In the tile, every clock wire whose driver and load stand on either side of an SRAM
gets a buffer in the band between the SRAMs that it crosses by, so that it runs
straight or with one bend, as the tree's estimate takes it.
A register more than 20 um from the tree buffer that drives it (typically one that
stands alone in a channel) moves to the nearest leaf of its own tree within 20 um,
or else gets a local buffer, fed from the tree level nearest the registers' mean
arrival, so that its clock keeps a sharp edge.
The delay buffers above the tile's register tree are trimmed until its registers
meet the mean of all registers, which the gated registers make up for the most
part, and each SRAM's clock buffer stands on a ``VSS`` strap.
An SRAM whose clock comes more than 10 ps from that mean on the nearest tree level
is fed from an earlier level through delay buffers, so that every SRAM is clocked
with the flops around it.
The first delay buffer stands beside the driver of the net that it taps, so that
the tree above the registers takes only a short branch.
The tile's clock nets are routed on M4 and M5, whose resistance the tree stage's
estimate assumes.
The top's subtrees give registers more than 30 um from their buffer a local buffer,
before the branches are matched.
Each top branch hangs on a spine of delay buffers beside its column buffer, at the
node that brings its registers closest to the tile's registers; the spine's first
node is the net that feeds the column buffer, for branches, such as the south band's,
whose routes are long.
After the top is routed, the leaf and tap buffers of each tile take the Vt flavors
that bring the eight tap arrivals closest together at SS on the extracted wires.
The flavors share one layout, so no wire changes.

The top's own registers must meet the tiles' flops with little skew and the ports
with little latency, and one latency cannot do both.
Under each leaf, registers that exchange data with the tile (chunk, configuration
and probe registers, and the result bus stage) hang on a subtree matched to the
tile's own tree, so that they are clocked with the tile's flops.
Port registers (the key and result handshakes, the first key register and the
output FIFO) hang on an earlier branch of the east leaf, and the latency steps from
them to the tile-facing registers by less than 100 ps a pipeline stage.
The register port, on ``mgmt_clk``, has its own tree at the west end.

==================================  ==========
Target                              Limit
==================================  ==========
Tap arrival spread (eight leaves)   20 ps
Skew, launch to capture, flat       100 ps
Insertion delay to a flop or SRAM   595 ps
==================================  ==========

The 595 ps insertion delay is split between the two trees, at SS on extracted
parasitics.
Each tree is built to its budget without derating, so that the 5% late derate of
sign-off (27 ps on 540 ps) and extraction fit in the rest.

=============================================  ========  ==========================
Segment                                        Budget    Built by
=============================================  ========  ==========================
Top tree, ``clk`` pin to each tile's ``clk``   285 ps    top tree stage
Tile tree, tile ``clk`` pin to a flop or SRAM  255 ps    tile tree stage
Late derate, 5% of 540 ps                       27 ps
Extraction margin                               28 ps
Total                                          595 ps
=============================================  ========  ==========================

A top register hangs on a branch whose latency matches that of the tile registers
it exchanges data with, so it falls inside the same 540 ps.
The tile tree's own spread is held to 60 ps, so that with the 20 ps tap spread and
the top's matched branches the flat skew stays within 100 ps.

The intersection and walk hand-off are flop-to-flop paths between neighbouring
tiles, clocked from different leaves.
The tile's port budgets allow 10 ps of tap spread, half the target, so that the
1,061 hop inputs need few hold buffers (see the tile budget guide).

Power
-----

The block has one supply, VDD, with ground VSS.
A tile's grid has M1 and M2 rails under the rows and M5 straps at a regular 5.4 um
pitch, which also cross the SRAMs' M4 supply stripes.
The tile's supply pins are its M5 straps, each given as one pin shape per 10.8 um
segment, the pitch at which the top feeds it, so that the top's drop analysis takes
the tile's current along the straps and not at their middle alone.
The top has a mesh on M8 and M9 and reaches each tile's M5 straps through M6 and M7
via stacks placed outside the hop's M6 rows, where no power via may stand.

The static IR-drop limit of 3% of the supply per rail is shared as 1% inside a tile
and 2% at the top, because the drops of the two levels add.
The analysis takes 1.5 mW for each ``fakeram_256x64`` and ``fakeram7_64x256`` and
2.5 mW for each ``fakeram_256x128`` on top of the cells' power from the workload.
The top is fed from a bump pattern on M9.
A tile is fed only at the places where the top's via stacks land on its M5 straps,
never along every strap.
Fed along every strap, a tile would show almost no drop along the straps under the
hop rows, where the bitmap SRAMs draw most of its current, and the two levels could
each pass while their sum exceeds 3%.

Floorplan
---------

The block is a strip about five times as wide as it is tall, between the header
parser to the north and the queue manager to the south.
Eight tiles stand in a row, tile 0 at the west, between a west end and an east end
of equal width, so that the tile array and its clock tree are centred on the clock
pin.
The west end holds the register port, the crossing, the configuration master, the
group select and the hashes.
The east end holds the key handshake, the credits and the output FIFO, with the
result pins on the south edge near the south-east corner.
A north band above the tiles holds the key registers, the chunk delays and the
configuration bus, and each tile's chunk pins lie on the north edge above it.
A south band below the tiles holds the probe buses and the result bus.
Channels between tiles are 10 um wide, within the 12 um limit.
Tiles route on M1 to M5 and the top on M1 to M7; M8 and M9 carry power.

Tile
~~~~

Every ASAP7 SRAM blocks M1 to M4 over its whole area and has its pins on M4 at its
west edge, so M5, which runs north to south, is the only layer that crosses a macro.
Logic therefore sits in channels that the SRAMs' pin edges face, and a signal that
crosses the tile from west to east must pass a band that no SRAM covers.

========================  ==========================================================
Region                    Contents
========================  ==========================================================
Hop channel               Between the two bitmap columns, the whole tile high. The
                          bitmap SRAMs and trie levels 3 and 2 face it. It holds the
                          hop registers, gates and pins, the bitmap read-back
                          registers, the staging register and the configuration
                          logic.
Bitmap stack              Four bitmap SRAMs in two levels, each a facing pair (west
                          one mirrored). Level 1 is also flipped north to south, so
                          that the read data pins of level 0 lie at the stack's
                          south edge, those of level 1 at its north edge, and the
                          write data pins of both meet at its middle.
Bank channel              East of the stack, between the east bitmaps' backs and the
                          bank SRAM's pins. It holds the bank logic and the copy of
                          staging lanes 0 to 3, and the probe and result pins lie on
                          the south edge below it.
Trie row                  Under the north edge: level 3 (mirrored) west of the hop
                          channel and level 2 east of it, both facing it, then
                          levels 1 and 0 as a facing pair at the east edge, where the
                          walk enters.
Band                      Between the stack and the trie row, the full tile wide. It
                          carries the table lanes, walk and scan chains between the
                          hop channel and the channels east of the stack, and holds
                          the walk hand-off pins on both side edges.
========================  ==========================================================

The staging register is placed in the bitmap channel.
Signals between that channel and the channels of the bank and trie levels 1 and 0
cross one band between the stack and the trie row, because those SRAMs block M1 to
M4 and M5 runs north to south.
Only two 32-bit buses cross it with the table data, the lane source east and the
read lanes west, together with the lane enables and the read controls.

The intersection hop runs over the tiles on the top's M6, one straight track a bit.
Its pins are M5 squares in the hop channel, each input on the same M6 track as its
output and east of it.
Level 0's 549 bits (its 512 and the valid and color bits) take rows below the
tile's middle and level 1's 512 bits rows above it, each spread evenly over the
tracks left to it, in the order of the read data pins.
The rows leave a 5 um gap every 10.8 um, one of them on the middle, where the top
lays a pair of M8 straps and lands their via stacks on the tile's M5 straps.
The tile is therefore fed at 13 heights along its straps, and its static drop is
taken from those points.

The widths follow from what each region must carry.
The hop channel holds about 2,000 um2 of cells, which at the density that routed in
the first pass (about 55% locally) needs about 3,700 um2, that is 26 um over the
tile's height.
The band carries the two 32-bit table lanes (write data east, read data west),
their controls, the walk state and the scan chains, about 110 signals, on M2 and
M4 alone, about 35 usable tracks a micron, so it is 4 um high.
The bank and trie channels are 9.5 um wide, so that a strap pair crosses the rows
in them.
The SRAMs stand 1.5 um from the core's north and south edges, and the rows in that
margin are cut under and over each SRAM, so that no cell is placed far from the
channel whose logic it serves.

==========================  ====================  ====================
Figure                      Value                 Source
==========================  ====================  ====================
SRAM area                   10,438 um2            nine macros
Core                        120.10 x 142.83 um    floorplan report
Die                         121.18 x 143.91 um    floorplan report
Die area                    17,438 um2            goal 17,500 um2
Synthesized cells           1,736 um2             with scan flops
==========================  ====================  ====================

With the tables' write and read data crossing the band 128 and 64 bits wide, a
3.6 um band gave a placed global route with 20,081 overflow and 18 um was needed.
The lanes and chains stitched a channel at a time bring it down to 4 um.

Top
~~~

The top's outline follows from the tile and the 5:1 ratio.
Eight tiles of 121.176 x 143.910 um stand at a 130.176 um pitch, which leaves 9 um
channels.
The pitch is a multiple of 0.144 um, so that the tiles' M3 and M5 edge pins fall on
the top's tracks.
The row of tiles is then 1,032.4 um wide, too wide for a 5:1 die at the bands'
17.28 um minimum, so the ends take their minimum of 17.424 um and the bands grow to
34.56 um in the south and 35.10 um in the north.
The south band is a multiple of 8.64 um, so that the tiles' M2, M4 and M6 pins fall
on the top's tracks.
The die is 1,067.256 x 213.570 um (227,934 um2, aspect 4.997), under the 230,000 um2
goal.
Each tile's intersection inputs lie on the same M6 tracks as its east neighbour's
outputs, so the hop runs straight along the strip, laid by script as one fixed M6
wire a bit before the router runs.
Tile 7 ignores its intersection inputs, so they take its own outputs on the same
tracks.
The top's M8 straps stand in the gaps between the hop rows, so its via stacks land
on the tiles' M5 straps at 13 heights.
The figures come from the floorplan report of run T9.

