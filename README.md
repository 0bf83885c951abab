# chambray-pce

chambray-pce is a multi-field packet classification engine for ASAP7 at 1.0 GHz.
It takes one 144-bit header key per cycle from the header parser on its north edge,
walks the key's eight 16-bit chunks through SRAM tries in eight identical hardened
tiles, intersects the tiles' group bitmaps, probes two rule banks with the two
highest-priority surviving groups, and returns a 35-bit result to the queue manager
on its south edge.
Tables load through a request/acknowledge register port on a 200 MHz management
clock.

![Placed block: eight tiles between the west and east ends](runs/top_place.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the tile's port budgets in `doc/tile_budgets.rst` and the
review of the plan in `doc/design_review.rst`.
Runs and their records are in `runs/`.

## Status

The design is not signed off: no level has been through `signoff run` in full.
Both levels are placed at full size (1,280 groups, 80 SRAMs) on their designed
floorplans, with scan chains stitched, and the bench passes at the RTL with
coverage and mutants.
The four-state reset simulation passes on the RTL, and the scan shift simulation
passes through every chain of the placed tile and of the top.
The clock trees, routing, GDS and hand-off views are not built yet, and the
project's flat timing, skew, hold-buffer and IR scripts are not written yet.
What stands open:

- Tile utilization is 11.6% after placement against 48%, because the ten SRAMs
  and their pin channels fix the outline (listed in `signoff/pending`).
- The global-route estimate overflows by 9,290 in the tile's bitmap channel and by
  349,663 at the top, almost all on M6, where the intersection hop uses every
  track of its rows (`runs/top_placement.rst`).
- The top misses setup by 0.4 ps on the result FIFO's read multiplexer.
- Hold is met only at SS with ideal clocks; FF, the clock-tree targets, hold
  buffers and IR drop are not measured.

## Targets

Measured figures come from placement with ideal clocks at SS unless stated; each
names its run in `runs/` and the commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | WNS tile +1.0 ps, top -0.4 ps | R10 `09af816`, P2 `dea31d4` |
| Management clock | 200 MHz, asynchronous | constrained, bounded crossings | P2 `dea31d4` |
| Uncertainty | 30 ps setup, 8 ps hold | in both levels' constraints | early sign-off in CI |
| Port delays | 400 ps keys and results, 2.5 ns register port | in the top's constraints | early sign-off in CI |
| Sustained throughput | one key a cycle | 1,000 keys per 1,000 cycles | bench `workload`, `c4edf91` |
| Latency, key to result | at most 44 cycles | 33, and 39 after backpressure | bench `workload`, `backpressure`, `c4edf91` |
| Tile utilization | 48% | 11.6% placed, 8.2% at the floorplan (miss) | R10 `09af816` |
| Channels between tiles | at most 12 um | 10.0 um | P2 `dea31d4` |
| Die aspect ratio | 4.9 to 5.1 | 5.000 (1310.9 x 262.2 um) | P2 `dea31d4` |
| SLVT share of cells | at most 28% | tile 1.5%, top 5.3% | R10 `09af816`, P2 `dea31d4` |
| Tap spread, skew, insertion | 20 ps, 100 ps, 595 ps | not built | |
| Hold buffers | under 10% of cell area | not built | |
| Static IR drop | 3% a rail (1% tile, 2% top) | not run | |
| Size | about 176,000 cells, 72 SRAMs | 139,285 placed cells (8 x 14,247 + 25,309), 80 SRAMs at 1,280 groups | R10, P2; `runs/sizing.rst` |

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, configured in `signoff/` for each level;
  only its SIGNOFF PASS signs a level off
- OpenROAD with its Python, and OpenROAD flow scripts' ASAP7 platform at
  `$FLOW_HOME/platforms/asap7`
- Yosys with `read_slang`, Verilator 5 and Icarus Verilog
- KLayout with its Python module, for the layout pictures
- Python 3 with its standard library, for the reference model

## Use

| Command | Result |
|---|---|
| `make ci` | The test command: bench, coverage and mutants at both levels, the tile through global placement, the floorplan check, and early sign-off of both levels |
| `make tile-place` | The tile through detailed placement, in `build/pce_tile/` |
| `make tile-views` | The placed tile's LEF and SS and FF Liberty, marked as estimates |
| `make top-place` | The top through detailed placement, in `build/chambray_pce/` |
| `make check-reset-x` | Four-state reset simulation of the RTL in Icarus |
| `make check-scan` | Scan shift through every chain of the placed tile and top |
| `openroad -python -exit scripts/check_floorplan.py -- pce_tile DATABASE` | The floorplan and scan targets of a placed tile |
| `python3 model/make_cases.py` | Regenerates the bench's cases in `tests/cases/` from the reference model |
| `python3 model/pce_model.py stats` | The bank load statistic |

Every stage keeps its database in `build/` and is rebuilt when the content of one
of its inputs changes.
`build/` may be a link to a cache folder.
