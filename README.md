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
`doc/interface.rst`, the tile's port budgets in `doc/tile_budgets.rst` and the
review of the plan in `doc/design_review.rst`.
Runs and their records are in `runs/`.

## Status

The design is not signed off.
The RTL is frozen at `4777a0a`: from here on, an RTL change needs a reason from a
report, a review or a failing test, and coverage runs in CI (`make ci`).
The last RTL changes were the lane-by-lane table read-back (`6ee0349`), which the
tile's congestion and a 533 ps setup miss called for, and per-tile resets of the
bus stages (`4777a0a`), which a 276 ps setup miss of the top called for.

- The tile (run D4, `runs/third_pass.rst`) ends SIGNOFF OPEN with 21 checks
  passed. Setup misses by 82.6 ps (533 in D2), hold by 24.2 ps in shift mode (146),
  port skew is 58.4 ps against 50 (139), and IR drop is 0.76%. Its router ends at
  16,033 violations in the east halves of two hop blocks of the bitmap channel, so
  routing, DRC and LVS stay open. The open items are listed in `signoff/pending`.
- The top was rebuilt on the new tile (run T3), but its detailed route was stopped
  after 14 iterations at 2,067 violations, so it has no new GDS or sign-off run.
  The last signed-off top is T2 (`runs/second_pass.rst`). Since then its tree stage
  buffers the test enables, its crossing entries pass on T2's netlist, its bus
  stages reset locally, and its grid reads 1.99% and 2.01% drop on T2's layout.
- Flat timing was last run on D2 and T2; it was not rerun, since T3 has no routed
  layout.
- The tile holds 4,172 hold buffers (6,948 in D2), after the write data exception
  and the halved tile-to-tile allowance in the port budgets.
- Tile utilization is 15.3% routed against 48%, because the ten SRAMs and their pin
  channels fix the outline (listed in `signoff/pending`).

The next changes are in the flow: the hop's input pins spread away from the east
SRAMs' pin walls, the hop registers clocked at the tile's mean, the ECO stage's
router resuming instead of restarting, the top's dense M8 band kept over the
tiles, and each tile's chunk registers anchored above it.

## Targets

Routed figures come from `signoff run` on each level (the tile's run D4, the top's
run T2, whose successor T3 did not finish routing), from the flat timing of both
levels on sign-off's extracted outputs (D2 and T2, not rerun since), and from the
cell mix of the final databases; each row names its run in `runs/` and the commit of
its flow.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | setup WNS tile -82.6 ps, top -276 ps, flat -533.5 ps on D2 and T2 (miss) | D4 `975f7be`, T2 `68312d9` |
| Hold at every corner | no miss | tile -24.2 ps at FF in shift mode, top -92 ps at FF, flat -146.3 ps on D2 and T2 (miss) | D4, T2 |
| Management clock | 200 MHz, asynchronous | constrained, bounded crossings; the top's crossings pass on T2's netlist with the entries of `00b5c22`, not yet on a new signed-off top | T2 `68312d9` |
| Uncertainty | 30 ps setup, 8 ps hold | in both levels' constraints | sign-off `sdc` passes, D2, T2 |
| Port delays | 400 ps keys and results, 2.5 ns register port | in the top's constraints | sign-off `sdc` passes, T2 |
| Sustained throughput | one key a cycle | 1,000 keys per 1,000 cycles, RTL and both netlists | sign-off `bench`, `gatesim`, T2 |
| Latency, key to result | at most 44 cycles | 33, and 39 after backpressure | bench `workload`, `backpressure`, `c4edf91` |
| Tile utilization | 48% | 15.3% routed, 13.4% placed, 9.7% at the floorplan (miss) | D4 `975f7be`, R14 `9e7ef6b` |
| Channels between tiles | at most 12 um | 10.0 um | T2 `68312d9` |
| Die aspect ratio | 4.9 to 5.1 | 5.000 (1370.4 x 274.1 um) | T2 `68312d9` |
| SLVT share of cells | at most 28% | tile 0.9%, top 2.8% | `make cell-mix` on D4, T2 |
| Tap spread | 20 ps (10 ps in the tile's budgets) | 3.1 ps at SS, 2.6 ps at FF, placement parasitics | T3 `7a39cbf` |
| Skew, flat | 100 ps | 390.5 ps at SS, 325.2 ps at FF (miss) | `make flat-timing` on D2, T2 |
| Insertion delay, flat | 595 ps | 942.3 ps at SS, 698.6 ps at FF on D2 and T2; at T3's tree, 616.9 ps to the tile's registers and 700.1 ps to a top register at SS (miss) | `make flat-timing` on D2, T2; `make top-taps` on T3 |
| Hold buffers | under 10% of cell area | tile 10.1% (4,172 buffers), top 1.7% (miss) | `make cell-mix` on D4, T2 |
| Static IR drop | 3% a rail (1% tile, 2% top) | tile 0.76%; top 10.8% in T2, 1.99% VDD and 2.01% VSS with the new grid on T2's layout (miss) | D4, T2 and `3bb4f2a` |
| Routing and DRC | clean | tile 16,033 router violations, 749 DRC markers, 242 LVS shorts; top T2 1 router violation, layout checks not reported; T3 stopped at 2,067 (miss) | D4, T2, T3 |
| Size | about 176,000 cells, 72 SRAMs | 202,534 routed standard cells (8 x 22,033 in D4 + 26,270 in T2), 80 SRAMs at 1,280 groups | `make cell-mix`; `runs/sizing.rst` |

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, configured in `signoff/` for each level;
  only its SIGNOFF PASS signs a level off
- OpenROAD with its Python, and OpenROAD flow scripts' ASAP7 platform at
  `$FLOW_HOME/platforms/asap7`
- Yosys with `read_slang`, Verilator 5 and Icarus Verilog
- KLayout with its Python module, for the layout pictures and the GDS
- OpenSTA (`sta`), for flat timing
- Python 3 with its standard library, for the reference model

## Use

| Command | Result |
|---|---|
| `make ci` | The test command: bench, coverage and mutants at both levels, the tile through global placement, the floorplan check, and early sign-off of both levels |
| `make tile-place` | The tile through detailed placement, in `build/pce_tile/` |
| `make tile-route`, `make tile-gds` | The tile through the clock tree, routing and its ECO stage, and its GDS |
| `make tile-eco`, `make top-eco` | Design-rule, setup and hold repair on a routed level, with its edits routed; the top's final stage does not read it yet |
| `make tile-views` | The routed tile's LEF and SS, FF and TT Liberty, a corner a session |
| `make top-route`, `make top-gds` | The top through its scripted clock tree, the pre-routed hop and routing, and its GDS |
| `make signoff` | Both levels to GDS, then `signoff run` on each and every own check below |
| `make flat-timing`, `make cell-mix` | Flat timing of both levels at SS and FF in both modes from the sign-off outputs, and the SLVT and hold-buffer shares |
| `make top-taps` | The eight tap arrivals and their spread at SS and FF |
| `make top-place` | The top through detailed placement, in `build/chambray_pce/` |
| `make check-reset-x` | Four-state reset simulation of the RTL in Icarus |
| `make check-scan` | Scan shift through every chain of the placed tile and top |
| `openroad -python -exit scripts/check_floorplan.py -- pce_tile DATABASE` | The floorplan and scan targets of a placed tile |
| `python3 model/make_cases.py` | Regenerates the bench's cases in `tests/cases/` from the reference model |
| `python3 model/pce_model.py stats` | The bank load statistic |

Every stage keeps its database in `build/` and is rebuilt when the content of one
of its inputs changes.
After an edit to a makefile that changes no stage's command, `STAMP_ACCEPT=1 make
TARGET` takes the existing outputs up to `TARGET` as built, as `make -t` would.
`build/` may be a link to a cache folder.
