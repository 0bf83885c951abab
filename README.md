# chambray-pce

chambray-pce is a multi-field packet classification engine for ASAP7 at 1.0 GHz.
It takes one 144-bit header key per cycle from the header parser on its north edge,
walks the key's eight 16-bit chunks through SRAM tries in eight identical hardened
tiles, intersects the tiles' group bitmaps, probes two rule banks with the two
highest-priority surviving groups, and returns a 35-bit result to the queue manager
on its south edge.
Tables load through a request/acknowledge register port on a 200 MHz management
clock.

![Routed block: eight tiles between the west and east ends, fill left out](runs/top_route.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the tile's port budgets in `doc/tile_budgets.rst`, what chip
integration needs in `doc/integration.rst` and the review of the plan in
`doc/design_review.rst`; release 1.0 is described in `doc/release.rst`.
Runs and their records are in `runs/`.

## Release

| Version | Commit | Date | Tile `pce_tile` | Block `chambray_pce` |
|---|---|---|---|---|
| 1.0 | `468f3ed` | 2026-12-26 | SIGNOFF FAIL, not signed off | SIGNOFF FAIL, not signed off |

Release 1.0 is not signed off. It is the design as `make signoff` builds it from a
fresh clone of `468f3ed`, run once in an empty build folder in 2 h 54 min
(`runs/release_1.0.rst`); the release note is `doc/release.rst`.
Its open items were the rows of `signoff/pending` then: at the tile the static drop on
VSS, 3 router violations with one LVS short, port skew and utilization; at the top
2 slew misses and the tile's markers in its DRC sample; in flat timing the skew,
the insertion delay and the tap spread; and the hold-buffer share. The top's slew
misses have since been fixed (run T14, below).
Since the release, the tile's clock tree was rebuilt at the causes of its misses
and the top built again on it, three times, and the tile's ECO stage gained a hold
round with buffers: the current build is tile D22 and top T19
(`runs/fifteenth_pass.rst`), whose figures the targets table gives. The status
below starts with the release run's figures.

## Status

Both levels pass sign-off: the tile as run D22 and the block as run T19. The design
is not signed off flat, since the block's flat skew and insertion delay miss their
targets, the tile's utilization stays under 48%, and T19's tap spread at FF is
10.8 ps against the tile budgets' 10 ps; the four are rows of `signoff/pending` with
their best figures and causes, and the first three with three attempts each.
No `make signoff` on a clean checkout of the current flow has run: D22 and T19 were
built in a clone of `62be03a` brought to `e0d5b24`, from the tile's ECO stage on.
The RTL is frozen at `4777a0a`: from here on, an RTL change needs a reason from a
report, a review or a failing test, and coverage runs in CI (`make ci`).
One change has been made since, with its report in the commit: the key spine and
address stages reset from their own tiles' synchronizers (`9fb7b1b`), because with
each stage fixed above its tile the east reset missed by 36.5 ps across the strip.
Two more follow from routed timing.
The lookup enable is registered in the middle of the strip on its way to the east
end, because T7's tree stage missed by 93.5 ps from `enable_reg` to
`u_key_in.enable_q_reg`, and `key_ready` now follows a `CONTROL` write a cycle
later, still before its acknowledge.
The group select has a reset synchronizer of its own beside its clock gates, and the
halfway registers in the middle of the strip reset from tile 4's, because T6 missed
by 134.4 ps from the west end's synchronizer to the block gate's enable.
A fourth follows from the tile's floorplan.
About 450 table write and read data signals crossed the band between the bitmap
stack and the trie row to reach the bank and trie levels 1 and 0, and held the band
at 18 um.
Those SRAMs now write from a copy of staging lanes 0 to 3 beside them
(`u_cfg.g_east_staging[*]`), and every table read moves into the staging register
one lane a cycle, as bitmap reads already did, so two 32-bit buses cross instead.
A trie read is acknowledged two cycles later than before, and a bank read four.
The band is now 4 um.

A fifth follows from the tile's timing.
Every word held for a table read now shifts down a lane in each cycle of its
transfer, and the read-back takes its low lane (`fb44153`), because the lane count
had to select a lane in every SRAM's read register and set the tile's worst setup
path (-63.2 ps on run D9).

A sixth follows from the tile's timing too.
A tile now registers a register read's address and answers a cycle later, so that
the lane select no longer starts at the `cfg_addr` port, from which it missed by
19.1 ps in the tile (D10) and by 67.6 ps in flat timing (T11).

The group count is 1,024, the planned value, so the block holds 72 SRAMs and the
hop carries 1,061 bits (`runs/sizing.rst`). The tile is built round one hop
channel the tile's height, with the table lanes of the bank and trie levels 1 and 0
crossing the band east of the stack 32 bits wide (`runs/sixth_pass.rst`).

- The tile (run D14 of the release, `runs/release_1.0.rst`) is 121.18 x 143.91 um,
  17,438 um2, within the 17,500 um2 goal; utilization is 37.9% of the core less the
  SRAMs against 48%. Sign-off gives SIGNOFF FAIL with 22 checks passed, among them
  setup (+0.7 ps at SS), hold (+0.7 ps at FF) in both modes and slew. It fails on
  the static drop (VSS 1.01% against 1%) and on a pending row for DRC markers that
  D14 no longer has, and stays open on 3 router violations in the hop channel with
  the 1 LVS short among them, and on port skew (68.0 ps against 50 on 112 port
  registers).
- The top (run T13 of the release, on D14's routed views) is 1,067.3 x 213.6 um
  (227,934 um2, aspect 4.997) with 9 um channels. Sign-off gives SIGNOFF FAIL with
  25 checks passed: setup (+46.1 ps at SS) and hold (+4.3 ps at FF) in both modes at
  every corner, clocks, static drop (1.32% on VDD, 1.33% on VSS against 2%),
  routing, lvs, the macro views and the goals pass. It fails on 2 slew misses at SS
  (324.5 ps against 320, and 84.2 ps at tile 0's `scan_en` against the tile view's
  80) and on `levels`, since the tile fails, and its DRC sample stays open on 6
  markers inside tiles 0 and 4 at one of the tile's router violations.
- With the pending rows brought to the release's results, a second `signoff run` of
  each level on the release's own databases gives SIGNOFF OPEN for both (tile 24
  checks passed, top 26), with the same figures (`runs/release_1.0.rst`).
- The top's DRC runs on sign-off's sample of windows (45 minutes at 6 jobs in the
  release run), and its LVS traces the tiles to their pins and does not check inside
  them.
- Since the release, the top's ECO stage gives a stronger buffer to each driver
  whose load is still over its slew limit after repair. Run T14, the release's
  routed top through that stage, passes sign-off's `electrical` check, which T13
  failed on 2 slew misses (`runs/tenth_pass.rst`). Sign-off gives T14 SIGNOFF
  OPEN with 27 checks passed (setup +47.7 ps at SS, hold +4.3 ps at FF), open on the
  tile's markers in its DRC sample and on `levels`, since the tile is open; flat
  timing, the tap report and the cell mix on T14 with D14 give T13's figures.
- The tile's port skew misses came from clock wires that the tree stage's estimate
  took shorter or faster than routed: one wire round bitmap levels 1 and 3's SRAMs,
  and long wires routed on M2 and M3 where the estimate takes M5. The tree stage now
  puts a buffer in the band that such a wire crosses by, hangs far registers on the
  nearest leaf of their tree, trims the delay buffers above the register tree until
  its registers meet the mean, and places the SRAM clock buffers on the VSS straps,
  and the route stage keeps clock nets on M4 and M5; the ECO stage also swaps the
  register that launches a hold miss to a slower Vt (`runs/eleventh_pass.rst`).
  The tile built so, run D17 (commit `75e13e8`), signed with `--record`, gives
  SIGNOFF OPEN with 27 checks passed, open only on 6 router violations on M3 (at
  bitmap level 2's SRAM pins and an M5 strap's via stack): setup +13.4 ps at SS,
  hold +0.3 ps at FF, port skew 48.4 ps, drop 0.52% on VDD and 0.56% on VSS, no LVS
  short, and 2,871 hold buffers against D14's 3,896.
- The top built on D17's views, run T15 (ECO stage of commit `649c660`, which now
  puts a buffer halfway along a wire whose strong driver still leaves a slew miss),
  gives setup +39.1 ps at SS, hold +8.6 ps at FF, no slew miss, drop 1.23% on VDD and
  1.40% on VSS, no router violation and no marker in its DRC sample. Sign-off gives
  T15 SIGNOFF OPEN with 29 checks passed, open only on `levels` while the tile is
  open (`runs/eleventh_pass.rst`).
- Flat timing of T15 with D17 passes setup (+47.3 ps at SS) and hold (+0.3 ps at FF)
  in both modes; its skew (259.0 ps at SS) and insertion delay (716.1 ps) exceed 100
  and 595 ps, both at a tile's bank SRAM clock pin, whose buffer comes 101 ps after
  the tile's register mean in D17. The tap spread on extracted parasitics is 21.7 ps
  at SS and 17.4 ps at FF. Hold buffers are 8.5% of the tile's cell area and 7.8% of
  the block's, under 10%.
- The tile's tree stage now feeds an SRAM that the tree's levels leave late or early
  from an earlier level through delay buffers, so that all nine SRAM clocks come
  within 19 ps of the registers' mean (D17: -88 to +101 ps), and the route stage
  goes on to 40 detailed-route iterations, since D17's route reached no violation
  in its 21st. The ECO's hold swaps keep a 5 ps margin for flat timing. The tile
  built so, run D18 (commit `a9996fe`), signed with `--record`, gives SIGNOFF PASS
  with 28 checks passed: setup +25.4 ps at SS, hold +5.2 ps at FF, port skew 35.6 ps,
  drop 0.46% on VDD and 0.56% on VSS, no router violation, 2,743 hold buffers
  (`runs/twelfth_pass.rst`).
- The top gets two stages after its ECO. A tap balance gives each tile's leaf and
  tap buffers the Vt flavors that bring the eight taps together at SS on the
  extracted wires, and a route repair lays again the nets that the ECO's router
  left with violations (288 in run T16, after a pin without access made it start
  again). The top built on D18, run T16 (commit `723fbfc`), signed with `--record`,
  gives SIGNOFF PASS with 29 checks passed, `levels` among them: setup +43.6 ps at
  SS, hold +4.9 ps at FF, no slew miss, drop 1.19% on VDD and 1.43% on VSS, no
  router violation, LVS and its DRC sample pass. Its tap spread on extracted
  parasitics is 2.8 ps at SS and 8.7 ps at FF (T15: 21.7 and 17.4 ps).
- Flat timing of T16 with D18 passes setup (+51.3 ps at SS) and hold (+4.9 ps at FF)
  in both modes. Its skew (224.4 ps at SS, 135.7 ps at FF) and insertion delay
  (682.4 ps at SS) still exceed 100 and 595 ps. They now end at the top's own
  registers: the skew between two core-side registers of the register port at the
  west end (`u_mgmt.core_wdata_q[8]` and `[19]`), the insertion delay at the
  crossbar's result registers, while the tiles' registers reach 640 ps. Hold
  buffers are 8.1% of the tile's cell area and 7.5% of the block's.
- Flat timing's hold skew comes from `report_clock_skew`, which subtracts the
  common-path credit from the hold skew where the hold check adds it, so the
  figure is an upper bound; the script now prints the named pair's credited skew
  beside it. On T16 with D18 (func, SS, rerun with the script of `ddefed3`) the
  hold bound stays 224.4 ps and its pair's credited skew is 56.0 ps; the setup skew,
  which takes the credit, is 203.3 ps, from a tile's hop register to the next
  tile's bitmap clock gate, which the tile tree clocks a gated subtree's depth
  before its registers.
- The thirteenth pass tried both tree stages with each clock gate split into
  clones of at most 24 registers that drive them directly (`runs/thirteenth_pass.rst`).
  The tile built so, run D19, comes 50 ps earlier (registers' mean 228.2 ps at SS,
  D18 278.6 ps, against a 255 ps budget) and passes every sign-off check but
  routing, where one M2 spacing marker at bitmap level 3's SRAM stayed through
  the router's last iterations and three route repair trials. The top on it, run
  T17, timed flat with D19, brings the insertion delay to 619.8 ps and the setup
  skew to 159.3 ps at SS (hold bound 186.3 ps), both still misses, and fails the
  top's clock slew (310 pins over 60 ps at TT) in a sign-off run of its timing,
  clock and drop checks.
- The fourteenth pass landed those tree stages (`runs/fourteenth_pass.rst`). The
  tile's marker was a via on the halo's last M3 track beside the SRAM, 0.013 um from
  its obstruction; the tile's route stage now closes the last M2 and M3 track along
  every SRAM edge while it routes. D19's tree stage routed so, run D20, gives SIGNOFF
  PASS with 29 checks passed (`make signoff-tile` with `--record`): setup +26.4 ps
  at SS, hold +0.9 ps at FF, port skew 45.7 ps, clock slew 55.3 ps at TT, drop 0.50%
  on VDD and 0.66% on VSS, no router violation.
- The top's clones now also span at most 40 um, with at most 16 registers (TT clock
  slew 35.3 ps at the tree stage's estimate, against 84.3 ps for T17's), and a hold
  stage after the tap balance gives a register that launches a path within 5 ps of
  a hold miss at FF a slower Vt of the same layout, as the tile's ECO does: the
  top's ECO left -2.6 ps at FF after routing its hold buffers. The top on D20, run
  T18, gives SIGNOFF PASS with 29 checks passed (`make signoff-top` with
  `--record`): setup +79.8 ps at SS, hold +6.4 ps at FF, clock slew 39.1 ps at TT,
  port skew 35.2 ps, drop 1.22% on VDD and 1.52% on VSS, no router violation, LVS
  and its DRC sample pass.
- Flat timing of T18 with D20 passes setup (+73.7 ps at SS) and hold (+2.2 ps at
  FF). Its skew is 187.7 ps at SS as the hold bound (153.1 ps setup skew) and
  125.6 ps at FF (97.7 ps setup skew), and its insertion delay 607.7 ps at SS
  (T16 with D18: 224.4, 135.7 and 682.4 ps), still over 100 and 595 ps. Inside one
  tile the clock pins span 127 ps, from the earliest clock gate's own pin to the
  bank's port registers on band buffers, against the tile tree's 60 ps spread
  budget.
- The fifteenth pass ran `make signoff` on a fresh clone of `62be03a` in an empty
  build folder (`runs/fifteenth_pass.rst`). Its tile, run D21, differs from D20
  from the tree stage on, since that stage does not repeat exactly, and fails
  sign-off on hold: -13.5 ps at FF in both modes at 5 endpoints, the worst from
  the input `chunk_valid`. The route stage's last hold repair runs on estimated
  wires, and the ECO stage's Vt swaps reach no path from a port. The tile's ECO
  stage now adds hold buffers on the extracted wires where hold in either mode is
  under 5 ps after its swaps, and routes again only the nets that they touch
  (`e0d5b24`). In the same clone, the tile from its ECO stage on, run D22, gives
  SIGNOFF PASS with 28 checks passed: setup +12.6 ps at SS, hold +2.6 ps at FF,
  port skew 49.3 ps, clock slew 54.8 ps at TT, drop 0.51% on VDD and 0.64% on VSS,
  no router violation (10 hold buffers, 20 nets routed again to 0 violations).
- The top on D22, run T19, built from synthesis in that clone, gives SIGNOFF PASS
  with 29 checks passed (`make signoff-top` with `--record`): setup +88.8 ps at SS,
  hold +5.6 ps at FF, port skew 32.4 ps, clock slew 37.6 ps at TT, drop 1.30% on
  VDD and 1.54% on VSS, no router violation, LVS and its DRC sample pass. Flat
  timing of T19 with D22 passes setup (+79.8 ps at SS) and hold (+2.2 ps at FF);
  its skew (190.5 ps at SS, 126.8 ps at FF) and insertion delay (605.2 ps at SS)
  still miss. Its tap spread is 3.1 ps at SS and 10.8 ps at FF, over the tile
  budgets' 10 ps at FF, since the tap balance matches the taps at SS only.

## Targets

The figures come from the current build (`runs/fifteenth_pass.rst`): the tile as
run D22, the tile of a `make signoff` on a fresh clone of `62be03a`, built again from
its ECO stage on with the flow of commit `e0d5b24`; the top on D22's views as run
T19 (`make top-gds` from synthesis on the same flow); `make signoff-tile` and `make
signoff-top` with `SIGNOFF_ARGS=--record`, and `make signoff-checks` on T19 with
D22.
The channels, aspect ratio and outlines are the same as release 1.0's (T13, D14).
Each run has a row in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | tile +12.6 ps; top +88.8 ps; flat +79.8 ps | D22; T19; flat |
| Hold at every corner | no miss | tile +2.6 ps at FF; top +5.6 ps at FF; flat +2.2 ps at FF | D22; T19; flat |
| Management clock | 200 MHz, asynchronous | constrained, bounded crossings; sign-off's crossings check passes at both levels | D22, T19 |
| Uncertainty | 30 ps setup, 8 ps hold | in both levels' constraints | sign-off `sdc` passes, D22, T19 |
| Port delays | 400 ps keys and results, 2.5 ns register port | in the top's constraints | sign-off `sdc` passes, T19 |
| Sustained throughput | one key a cycle | 1,000 keys per 1,000 cycles, RTL and both levels' netlists | sign-off `bench`, `gatesim`, D22, T19 |
| Latency, key to result | at most 44 cycles | 33, and 39 after backpressure | bench `workload`, `backpressure` |
| Tile utilization | 48% | 36.2% of the core less the SRAMs, routed (miss, `signoff/pending`) | D20, D22 |
| Tile outline (goal) | at most 17,500 um2 | 17,438 um2 (121.18 x 143.91 um) | D22, sign-off `goals` |
| Block outline (goal) | at most 230,000 um2 | 227,934 um2 (1,067.3 x 213.6 um) | T19, sign-off `goals` |
| Channels between tiles | at most 12 um | 9.0 um | T13 |
| Die aspect ratio | 4.9 to 5.1 | 4.997 | T13 |
| SLVT share of cells | at most 28% | 0.5% of the block's cells (tile 0.1%, top 2.5%) | cell mix, `runs/cell_mix_T19.txt` |
| Tap spread | 20 ps (10 ps in the tile's budgets) | 3.1 ps at SS, 10.8 ps at FF on extracted parasitics, after the tap balance (over the tile budgets' 10 ps at FF, `signoff/pending`) | T19, `make top-taps-final`, `runs/taps_T19.txt` |
| Skew, flat | 100 ps | 190.5 ps at SS, 126.8 ps at FF, upper bounds from the hold skew; setup skew 159.2 ps at SS and 104.8 ps at FF (miss, `signoff/pending`) | flat, `runs/flat_timing_T19.txt`, `runs/fourteenth_pass.rst` |
| Insertion delay, flat | 595 ps | 605.2 ps at SS (miss, `signoff/pending`) | flat, `runs/flat_timing_T19.txt` |
| Tile port skew | 50 ps | 49.3 ps at SS (D20: 45.7 ps, from the same placement) | D22 |
| Slew and capacitance | Liberty and view limits | tile passes; top passes; clock slew 54.8 ps (tile) and 37.6 ps (top) at TT against 60 | D22; T19 |
| Hold buffers | under 10% of cell area | tile 7.8%, top 3.8%, block 7.1% | cell mix |
| Static IR drop | 3% a rail (1% tile, 2% top) | tile 0.51% on VDD, 0.64% on VSS; top 1.30% on VDD, 1.54% on VSS | D22, T19 |
| Routing, DRC and LVS | clean | tile no router violation, LVS and DRC pass; top no router violation, LVS passes, no marker in its DRC sample | D22; T19 |
| Size | about 176,000 cells, 72 SRAMs | 72 SRAMs; 171,134 routed standard cells (8 x 18,214 + 25,422) | cell mix (T19); `runs/sizing.rst` |

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, configured in `signoff/` for each level;
  only its SIGNOFF PASS signs a level off. Beside its LVS of the top, which traces
  each tile to its pins only, `make check-top-gds` checks that the top's GDS
  holds every component of the routed DEF as an instance of its own cell at its
  place, and that the tile's cell in it equals the tile's GDS shape for shape
- OpenROAD with its Python, and OpenROAD flow scripts' ASAP7 platform at
  `$FLOW_HOME/platforms/asap7`
- Yosys with `read_slang`, Verilator 5, Icarus Verilog and SymbiYosys (`sby`) with its abc engine
- KLayout with its Python module, for the layout pictures and the GDS
- OpenSTA (`sta`), for flat timing
- Python 3 with its standard library, for the reference model

## Use

| Command | Result |
|---|---|
| `make ci` | The test command: bench, coverage and mutants at both levels, the result FIFO proof, the tile through global placement, the floorplan check, and early sign-off of both levels |
| `make tile-place` | The tile through detailed placement, in `build/pce_tile/` |
| `make tile-route`, `make tile-gds` | The tile through the clock tree and routing, and its GDS |
| `make tile-eco` | The tile's ECO on its routed database: the driver of each net over the SS slew limit less 5% on the extracted wires goes to a faster Vt of the same layout, and the register that launches a hold miss at FF to a slower one where setup holds; where hold in either mode is still under 5 ps, hold buffers go in on the extracted wires and only the nets that they touch are routed again; the tile's final stage reads it |
| `make top-eco` | Design-rule, setup and hold repair on the routed top, with its edits routed, and a stronger driver or a buffer halfway along each wire still over its slew limit |
| `make top-tap-balance`, `make top-hold-swap`, `make top-route-repair` | After the top's ECO, the Vt flavors of each tile's leaf and tap buffers that bring the taps together at SS, then a slower Vt of the same layout for each register that launches a path within 5 ps of a hold miss at FF where setup holds, then the nets that the ECO's router left with violations routed again; the top's final stage reads the third |
| `make tile-views` | The routed tile's LEF and SS, FF and TT Liberty, a corner a session |
| `make views` | The hand-off views of both levels in `build/views/`: GDS, LEF, netlist, SPEF and Liberty at SS, TT and FF, and the SDC of each mode |
| `make top-route`, `make top-gds` | The top through its scripted clock tree, the pre-routed hop and routing, and its GDS |
| `make signoff` | Both levels to GDS, then `signoff run` on each and every own check below; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, as the release run did |
| `make flat-timing`, `make cell-mix` | Flat timing of both levels at SS and FF in both modes from the sign-off outputs, and the SLVT and hold-buffer shares of the tile, the top and the block against their limits, where a row `cell-mix/LEVEL/slvt` or `cell-mix/LEVEL/hold` of `signoff/pending` holds a miss |
| `make top-taps` | The eight tap arrivals and their spread at SS and FF |
| `make top-place` | The top through detailed placement, in `build/chambray_pce/` |
| `make check-reset-x` | Four-state reset simulation of the RTL in Icarus |
| `make check-scan` | Scan shift through every chain of the placed tile and top |
| `make check-top-gds` | The top GDS's instances against its DEF, and its tile cell against the tile's GDS |
| `make check-trunk-layers` | The routed top's clock trunk, from `clk_trunk_root` to the eight leaf buffers, on M6 and M7 |
| `make pictures` | The pictures of both routed levels in `runs/` |
| `make prove-fifo`, `make prove-fifo-fault` | The result FIFO's read select proof at 40 entries, and its failure on a faulty copy |
| `openroad -python -exit scripts/check_floorplan.py -- pce_tile DATABASE` | The floorplan and scan targets of a placed tile |
| `python3 model/make_cases.py` | Regenerates the bench's cases in `tests/cases/` from the reference model |
| `python3 model/pce_model.py stats` | The bank load statistic |

Every stage keeps its database in `build/` and is rebuilt when the content of one
of its inputs changes.
After an edit to a makefile that changes no stage's command, `STAMP_ACCEPT=1 make
TARGET` takes the existing outputs up to `TARGET` as built, as `make -t` would.
`build/` may be a link to a cache folder.
