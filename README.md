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
misses have since been fixed (run T14, `runs/tenth_pass.rst`).
The last build recorded in full is tile D23 and top T22
(`runs/eighteenth_pass.rst`), whose figures the targets table gives.

## Status

The last build recorded in full is tile D23 and block T22
(`runs/eighteenth_pass.rst`), whose figures the targets table gives: both levels
passed sign-off, and of the own checks only `flat-timing` failed, on the skew.
The design is not signed off, since the block's flat skew misses its target and the
tile's utilization stays under 48%; the two are rows of `signoff/pending` with
their figures, causes and attempts.

A clean `make signoff` of main does not sign off the design today, and no build on
the present flow has yet run to its end (`runs/nineteenth_pass.rst`).
`runs/signoff.csv` still holds the figures of D23 and T22, laid out on the flows of
`1e171ab` and `164202d`. A clean build of the present flow lays out a different tile
(D27: 2,482.2 um2 of cells against the recorded 2,432.7 um2), so without
`SIGNOFF_ARGS=--record` sign-off's `record` check fails the tile and its `levels`
check then fails the top. The one whole run with `--record` on the present flow
(D27 and T26) signed the tile off, built the top to GDS with no router violation,
and was stopped during the top's sign-off run, so no top on the present flow has yet
been signed off or timed flat.

The present flow differs from T22's in four ways (`runs/nineteenth_pass.rst`): the
top's router lays every signal wire again from its guides at a router stop
(DRT-1231); `make signoff` signs the tile off before it builds the top; the top's
hold stage pads each port path within 10 ps of a hold miss after the clock balances;
and the tile's ECO stage ends with setup swaps on the final wires. Clean tile builds
of one flow are not repeatable: D26, an earlier clean build of the same commit as
D27, failed the tile's sign-off on slew, 341.2 ps at SS at a staging gate's enable
against 320 ps.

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

Each run that decided something has a row in `runs/README.rst` and a record
beside it, from the first floorplan to the latest build.

## Targets

The figures come from the last build recorded in full (`runs/eighteenth_pass.rst`):
the tile as run D23 (flow of `1e171ab`) and the top on D23's views as run T22 (flow
of `164202d`), built in one clone, and one `make signoff` with
`SIGNOFF_ARGS=--record` on T22 with D23. Later builds on changed flows are in
`runs/nineteenth_pass.rst`; none has yet run to its end on the present flow.
The channels, aspect ratio and outlines are the same as release 1.0's (T13, D14).
Each run has a row in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | tile +28.3 ps; top +59.9 ps; flat +59.9 ps | D23; T22; flat |
| Hold at every corner | no miss | tile +5.9 ps at FF; top +5.5 ps at SS; flat +0.6 ps at SS | D23; T22; flat |
| Management clock | 200 MHz, asynchronous | constrained, bounded crossings; sign-off's crossings check passes at both levels | D23, T22 |
| Uncertainty | 30 ps setup, 8 ps hold | in both levels' constraints | sign-off `sdc` passes, D23, T22 |
| Port delays | 400 ps keys and results, 2.5 ns register port | in the top's constraints | sign-off `sdc` passes, T22 |
| Sustained throughput | one key a cycle | 1,000 keys per 1,000 cycles, RTL and both levels' netlists | sign-off `bench`, `gatesim`, D23, T22 |
| Latency, key to result | at most 44 cycles | 33 with an empty FIFO, at most 39 with `result_ready` high from the key's cycle on | bench `workload`, `backpressure` |
| Tile utilization | 48% | 36.2% of the core less the SRAMs, routed (miss, `signoff/pending`) | D23 |
| Tile outline (goal) | at most 17,500 um2 | 17,438 um2 (121.18 x 143.91 um) | D23, sign-off `goals` |
| Block outline (goal) | at most 230,000 um2 | 227,934 um2 (1,067.3 x 213.6 um) | T22, sign-off `goals` |
| Channels between tiles | at most 12 um | 9.0 um | T22 |
| Die aspect ratio | 4.9 to 5.1 | 4.997 | T22 |
| SLVT share of cells | at most 28% | 0.6% of the block's cells (tile 0.1%, top 3.3%) | cell mix, `runs/cell_mix_T22.txt` |
| Tap spread | 20 ps (10 ps in the tile's budgets) | 1.7 ps at SS, 9.0 ps at FF on extracted parasitics, after the tap balance | T22, `make top-taps-final`, `runs/taps_T22.txt` |
| Top clock trunk layers | M6 and M7 | 1,788 um on M6 and M7; 11 um below M6, all within 1 um of a pin | T22, `make check-trunk-layers`, `runs/trunk_layers_T22.txt` |
| Skew, flat | 100 ps | 176.1 ps at SS, 117.8 ps at FF, upper bounds from the hold skew, at pairs inside a tile; setup skew 147.9 ps at SS and 91.4 ps at FF (miss, `signoff/pending`) | flat, `runs/flat_timing_T22.txt` |
| Insertion delay, flat | 595 ps | 583.3 ps at SS, at a tile's register; the top's own registers reach 570.1 ps | flat, `runs/flat_timing_T22.txt` |
| Tile port skew | 50 ps | 44.8 ps at SS | D23 |
| Slew and capacitance | Liberty and view limits | tile passes; top passes; clock slew 55.3 ps (tile) and 36.4 ps (top) at TT against 60 | D23; T22 |
| Hold buffers | under 10% of cell area | tile 7.8%, top 3.7%, block 7.1% | cell mix, `runs/cell_mix_T22.txt` |
| Static IR drop | 3% a rail (1% tile, 2% top) | tile 0.50% on VDD, 0.67% on VSS; top 1.43% on VDD, 1.62% on VSS | D23, T22 |
| Routing, DRC and LVS | clean | tile no router violation, LVS and DRC pass; top no router violation, LVS passes, no marker in its DRC sample | D23; T22 |
| Size | about 176,000 cells, 72 SRAMs | 72 SRAMs; 171,075 routed standard cells (8 x 18,215 + 25,355) | cell mix (T22); `runs/sizing.rst` |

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
| `make tile-eco` | The tile's ECO on its routed database: the driver of each net over the SS slew limit less 5% on the extracted wires goes to a faster Vt of the same layout, and the register that launches a hold miss at FF to a slower one where setup holds; where hold in either mode is still under 5 ps, hold buffers go in on the extracted wires and only the nets that they touch are routed again; last, the cells on each path within 5 ps of a setup miss on the final wires go to a faster Vt where hold keeps its floor in both modes; the tile's final stage reads it |
| `make top-eco` | Design-rule, setup and hold repair on the routed top, with its edits routed, and a stronger driver or a buffer halfway along each wire still over its slew limit |
| `make top-tap-balance`, `make top-sink-balance`, `make top-hold-swap`, `make top-route-repair` | After the top's ECO, the Vt flavors of each tile's leaf and tap buffers that bring the taps together at SS, then for each clock cell of the top that drives no tile the flavor, its own or a faster one, that brings the registers below it closest to the tiles' registers at SS, then a slower Vt of the same layout for each register that launches a path within 5 ps of a hold miss at FF where setup holds, and a pad buffer on each path from an input port or to an output port within 10 ps of a hold miss at SS or FF, then the pads' nets and the nets that the ECO's router left with violations routed; the top's final stage reads the fourth |
| `make tile-views` | The routed tile's LEF and SS, FF and TT Liberty, a corner a session |
| `make views` | The hand-off views of both levels in `build/views/`: GDS, LEF, netlist, SPEF and Liberty at SS, TT and FF, and the SDC of each mode |
| `make top-route`, `make top-gds` | The top through its scripted clock tree, the pre-routed hop and routing, and its GDS |
| `make signoff` | The tile to GDS and its views, `signoff run` on the tile, then the top to GDS and the views of both levels, `signoff run` on the top and every own check below; if the top's build fails, the target fails without the top's sign-off and the own checks. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, as the release run did |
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
