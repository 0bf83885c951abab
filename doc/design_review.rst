Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan alone.
Each row gives a failing case that was shown, its severity, the fix now in the
specification, and the test or run that covers it.
Rows DR-1 to DR-9 come from the first review and DR-10 to DR-14 from the second.
Rows DR-15 and DR-16 come from a review of the lane-by-lane table read-back and the
hold exception on the table write data, made with the RTL of that change.
Rows DR-17 to DR-21 come from a review of the first full pass, which read the routed
layouts, worst paths and run records against the requirements.
Rows DR-22 to DR-27 come from a review of the specification's floorplan and clocking
sections at 1,024 groups, made before the first full run on the new tile outline
by a reviewer who had only those sections, the SRAM views and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The 1,061-bit intersection hop had to cross each tile east to west below M5,
       where every SRAM blocks M1 to M4. The corridor took 80% of its tracks at
       1,024 groups and more than all of them at 1,280.
     - high
     - The hop runs on the top's M6 over the tiles, one straight track a bit, between
       interior M5 pins over the bitmap SRAMs' pin channels. Power vias and clock
       branches stay out of those rows.
     - Tile and top global route without overflow; the floorplan check of pin
       layers and places
   * - DR-2
     - With a corridor the tile came to about 108 x 175 um, 22% utilization against
       the 48% target.
     - high
     - No corridor. The outline is derived from the macro packing, the pin channels
       and the synthesized cell area at 48%.
     - The utilization figure of the floorplan check on the placed tile
   * - DR-3
     - A table clear needs 256 slots at each SRAM, but the top makes one gap per
       access, so under traffic the clear never finishes and the port hangs.
     - high
     - A clear is accepted only with lookups disabled and the pipeline empty.
     - Bench runs ``clear`` (refused under traffic, then done while draining)
   * - DR-4
     - A short core reset during the acknowledge crossing let the core repeat a
       request and the management side acknowledge a later request that was never
       carried out.
     - high
     - Each reset crosses into the other domain and returns both halves of the
       handshake to idle. A new request starts only after the core's acknowledge
       is seen low.
     - Bench runs ``reset_transfer`` (each reset and both together at the minimum
       length in every core cycle of a register write, and each reset in every
       management cycle of a tile read and every second one of a table write) and
       ``reset_both`` (both resets at the minimum length from a random start, and
       each reset from random register contents)
   * - DR-5
     - The enable and credit registers sat behind clock gates whose enables are
       writes or handshakes, so a synchronous reset never reached them and
       ``key_ready`` was unknown after reset.
     - high
     - Every clock gate's enable includes its registers' reset.
     - The four-state reset simulation; gate-level simulation from random starts
   * - DR-6
     - ``rst_n`` falling just before an edge with ``key_valid`` and ``key_ready`` high
       let the parser count a key that the reset dropped.
     - medium
     - ``key_ready``, ``result_valid`` and ``reg_ack`` are ANDed at the port with their
       domain's reset, which asserts at once.
     - Bench run ``reset_traffic``
   * - DR-7
     - With 48 credits, 12 cycles of backpressure left a standing queue, and every
       later key took 45 cycles or more.
     - medium
     - 40 credits and a 40-entry FIFO, between the 34 that throughput needs and the
       45 that the bound allows.
     - Bench run ``backpressure``
   * - DR-8
     - At 1,024 pseudorules a probe order, about 106 found no entry under a fixed
       hash.
     - medium
     - Seeded hashes and a stated load of 128 pseudorules, with software changing a
       seed when a bucket would overflow.
     - Model statistic of placing random sets; bench runs ``tables`` and ``select``
   * - DR-9
     - Clock gates took their test enable from ``scan_en`` but the plan said
       ``test_mode`` held them open, and the tile has no ``test_mode`` pin.
     - medium
     - Gates take their test enable from ``scan_en`` alone. ``test_mode`` only
       bypasses the reset synchronizers.
     - Scan shift simulation through every chain; ``shift`` mode timing
   * - DR-10
     - A clear that cannot be accepted either hangs the port, when the acknowledge
       waits for lookups to be disabled, or is silently dropped while keys drain.
     - high
     - With lookups enabled the clear is acknowledged at once and
       ``STATUS.clear_refused`` is set. With lookups disabled it waits for the
       pipeline to empty and is acknowledged when done.
     - Bench run ``clear``
   * - DR-11
     - A management reset during a tile access under traffic left the access pending
       in the tile, and its completion acknowledged the next request with the wrong
       data.
     - high
     - On a management reset the core side finishes a started request, discards
       the answer and holds its acknowledge high until then.
     - Bench run ``reset_traffic`` (a management reset at 60 offsets of a tile 7
       table write under full traffic) and ``reset_transfer`` (a management reset
       during a clear, followed at once by a read)
   * - DR-12
     - With an XOR fold, or a CRC with a seeded start, a new seed moves colliding keys
       together, so three keys that share a bucket never fit.
     - high
     - A Toeplitz hash with a 56-bit seed, which is linear in the key, so a new seed
       separates keys whose difference is not in its kernel.
     - Bench run ``tables`` (a colliding set rehashed); model test of the hash
   * - DR-13
     - Leaf nets that feed a tile's clock pin and the top's registers alike clock the
       top 200 ps before the tile, which breaks skew and hold into the tile, while
       port registers at the tile's latency break the port budgets.
     - high
     - Tile-facing registers hang on a subtree under each leaf matched to the tile's
       own tree. Port registers hang on an earlier branch, and the latency steps
       between them by less than 100 ps a pipeline stage.
     - Not built yet: the top clock tree script and the flat skew and insertion
       report
   * - DR-14
     - A tile analysed for IR drop with sources on every M5 strap shows almost no drop
       along the straps under the hop rows, where the top places no vias, so both
       levels pass while the sum exceeds 3%.
     - medium
     - The tile's IR analysis takes its sources only where the top's via stacks land
       on M5. Those places are fixed in the tile floorplan and checked in the placed
       top.
     - Not built yet: the tile's IR run with those sources
   * - DR-15
     - A core reset during a ``clear`` let the wipe flag fall at the same edge as the
       last word written before the reset, so the write data moved under a write
       while their hold check was taken off.
     - low
     - The wipe flag takes the ``clearing`` flag's value in reset, so it falls one
       cycle after any clear write, completed or abandoned.
     - By construction; no bench run resets the core during a ``clear``
   * - DR-16
     - The assertion meant to guard the write data exception compared the wipe flag
       with a copy of its own input expression, so a wipe flag that fell with the
       last write passed it.
     - medium
     - The flag's next value is one signal that feeds both the flag and the
       assertion.
     - The assertion fired in the bench on two deliberate faults: a staging load in
       a write slot, and a wipe flag that falls with the last clear write
   * - DR-17
     - At 1,280 groups the block held 80 SRAMs against 72, each tile stack had a
       third bitmap level holding one SRAM, and the hop carried 1,317 bits, where
       both levels' routing failed.
     - high
     - ``GROUPS`` is 1,024: four bitmap SRAMs a tile, 72 in all, a 1,061-bit hop.
     - Bench, coverage and mutants at 1,024 in CI; the counts at 1,024 in the sizing
       record
   * - DR-18
     - The tile measured 15.5% utilization against 48%. Its hop blocks ran at 70% to
       93% while the trie row and most of the east half held almost no cells.
     - high
     - The tile outline is derived from the two-level bitmap stack, a hop channel
       the whole tile high and a band sized from the signals that cross it.
     - The floorplan trials and the routed tile in the sixth-pass record; the
       die-area goal in sign-off
   * - DR-19
     - Flat insertion delay was 751.6 ps at SS against 595 ps and flat skew 239 ps,
       with no latency budget between the top tree and the tile tree.
     - high
     - A latency budget in the specification's clocking section, both trees built
       to it at SS.
     - Flat timing on extracted parasitics at SS and FF; the tap report
   * - DR-20
     - The lookup enable (-93.5 ps to ``u_key_in.enable_q_reg``) and the west end's
       core reset (-134.4 ps to ``u_select.u_block_gate``) crossed the strip in one
       cycle.
     - medium
     - The enable is registered in the middle of the strip. The select has its own
       reset synchronizer beside its gates.
     - Top setup at SS in sign-off and flat timing; the bench's register cases
   * - DR-21
     - The top's LVS was listed as a fault of the command after running out of
       memory, while the tile's own LVS still failed.
     - medium
     - The top's LVS runs again once the tile passes drc and lvs on the GDS that the
       top reads.
     - Sign-off lvs on the top, not yet rerun
   * - DR-22
     - The top outline was derived from a tile of 133.7 x 239.5 um. The tile at
       1,024 groups is about 121 x 159 um, and with 17.3 um bands the row of eight
       tiles is wider than a 5:1 die allows, so the ends came out negative.
     - high
     - The top floorplan takes the tile's size from its view. Where the row is too
       wide for 5:1 at the bands' minimum, the ends take their minimum and the bands
       grow.
     - The top floorplan report of each run
   * - DR-23
     - The band between the bitmap stack and the trie row must carry the 256-bit
       table write data to the bank and trie levels 1 and 0, and their read data, so
       it must be 18 um high, although the register port is only 32 bits wide.
     - high
     - The bank and trie levels 1 and 0 write from a copy of the staging lanes beside
       them, and every trie and bank read moves a 32-bit lane a cycle, so that two
       32-bit buses cross the band. Scan chains take each channel in a pass of
       their own. The band is 4 um.
     - Placed global route of the 4 um band with 20 overflow (trial F9); the
       tile bench's tables case, which copies words between tables
   * - DR-24
     - Between tiles 4 and 3 about 540 ps of clock path on each side is not shared.
       With 5% OCV that costs about 54 ps of hold, plus 20 ps of tap spread and 8 ps
       of uncertainty, while the tile's port budgets allow 10 ps of tap spread.
     - high
     - Not done: the hop and walk budgets are to be set from the unshared latency,
       or the taps held tighter, and the hold buffers counted before the hop
       channel's width is fixed.
     - Flat hold at SS and FF on extracted parasitics
   * - DR-25
     - The trees' 570 ps budget becomes 598.5 ps with a 5% late derate, over the
       595 ps target before any extraction error.
     - medium
     - The budget is 285 ps for the top tree and 255 ps for the tile tree, 567 ps
       derated.
     - Flat insertion delay at SS
   * - DR-26
     - A latency step of almost 100 ps between the top's port registers and the
       tile-facing ones, plus the 60 ps spread of a tile-matched branch, gives
       155 ps of skew against 100 ps.
     - medium
     - Not done: steps are to be limited to about 40 ps, with the port registers'
       latency stated.
     - Flat skew at SS
   * - DR-27
     - The specification gave a tile pitch of 143.7 um and bands of 17.3 um, which
       are off the 0.144 um and 0.27 um grids and would put the hop wires off track.
     - low
     - The figures are the script's, which steps tiles by 0.144 um in x and the south
       band by 8.64 um, a multiple of the M4 and M6 pitches and of the row height,
       whose span the M2 track pattern repeats. The specification now quotes them
       exactly. Floorplans of the grown bands stepped by the M6 pitch and then by
       0.576 um, and each time the top's router found no access point for a tile's
       walk pin (DRT-0073, on M4 and then on M2), which is how the fault was seen.
     - The top floorplan report; the top's detailed route
