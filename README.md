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
Both levels now go through every stage to GDS, and `signoff run` has run on each
(`runs/second_pass.rst`):

- The tile (run D2) ends SIGNOFF FAIL. Its detailed route stops with 48,297
  violations where the bitmap SRAMs' pin walls meet the hop logic, so routing, DRC
  and LVS fail, and the table read-back path, whose wires detour round that block,
  misses setup by 533 ps. Hold misses by 146 ps, port registers' clock skew is
  139 ps against 50, and one gated clock wire has a 665 ps slew. The failures are
  listed in `signoff/pending`.
- The top (run T2) routes to one violation, an M6 short between two pre-routed hop
  wires. Its sign-off run has no verdict: its routing, DRC and LVS steps ran out of the
  machine's 48 GB three times on a top that holds the tile's violations eight times. Of its other checks, crossings (109
  unlisted after the clock gates were split), electrical (unbuffered test enables of
  the split gates), slack (setup -276 ps, hold -92 ps), clocks (port skew 64 ps
  against 50) and IR drop (10.8% against 2%) fail; they are listed in
  `signoff/pending`.
- Flat timing of both levels misses setup by 533.5 ps and hold by 146.3 ps, with a
  clock skew of 390.5 ps and an insertion delay of 942.3 ps at SS, at tile registers
  whose clock wire detours round the congested block.
- The clock trees are balanced across corners at both levels: the top's registers
  lie within 12.3 ps of the tile registers beside them and its taps within 3.3 ps.
  The tile still holds 6,948 hold buffers (19.8% of its cell area), driven by the
  SRAMs' 50 ps hold and the band inputs' -25 ps budget.
- Tile utilization is 10.2% after placement against 48%, because the ten SRAMs and
  their pin channels fix the outline (listed in `signoff/pending`).

The next changes are a table read-back and write path that selects a 32-bit lane
at each bitmap SRAM, and a floorplan that gives each SRAM's pin edge a channel of
its own.
RTL freeze is not declared, because those changes touch the RTL.

## Targets

Routed figures come from `signoff run` on each level (runs D2 and T2), from the flat
timing of both levels on sign-off's extracted outputs, and from the cell mix of the
final databases; each row names its run in `runs/` and the commit of its flow.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | setup WNS tile -533 ps, top -276 ps, flat -533.5 ps (miss) | D2 `f93d690`, T2 `68312d9` |
| Hold at every corner | no miss | tile -146 ps, top -92 ps at FF, flat -146.3 ps (miss) | D2, T2 |
| Management clock | 200 MHz, asynchronous | constrained, bounded crossings; 109 crossings unlisted at the top (miss) | T2 `68312d9` |
| Uncertainty | 30 ps setup, 8 ps hold | in both levels' constraints | sign-off `sdc` passes, D2, T2 |
| Port delays | 400 ps keys and results, 2.5 ns register port | in the top's constraints | sign-off `sdc` passes, T2 |
| Sustained throughput | one key a cycle | 1,000 keys per 1,000 cycles, RTL and both netlists | sign-off `bench`, `gatesim`, T2 |
| Latency, key to result | at most 44 cycles | 33, and 39 after backpressure | bench `workload`, `backpressure`, `c4edf91` |
| Tile utilization | 48% | 10.2% placed, 6.8% at the floorplan (miss) | R13 `f66d142` |
| Channels between tiles | at most 12 um | 10.0 um | T2 `68312d9` |
| Die aspect ratio | 4.9 to 5.1 | 5.000 (1370.4 x 274.1 um) | T2 `68312d9` |
| SLVT share of cells | at most 28% | tile 1.6%, top 2.8% | `make cell-mix` on D2, T2 |
| Tap spread | 20 ps | 3.3 ps at SS, 2.7 ps at FF, placement parasitics | T2 `68312d9` |
| Skew, flat | 100 ps | 390.5 ps at SS, 325.2 ps at FF (miss) | `make flat-timing` on D2, T2 |
| Insertion delay, flat | 595 ps | 942.3 ps at SS, 698.6 ps at FF, at a tile register whose clock wire detours (miss) | `make flat-timing` on D2, T2 |
| Hold buffers | under 10% of cell area | tile 19.8% (6,948 buffers), top 1.7%, block 16.6% (miss) | `make cell-mix` on D2, T2 |
| Static IR drop | 3% a rail (1% tile, 2% top) | tile 0.81%, top 10.8% (miss) | D2, T2 |
| Routing and DRC | clean | tile 48,297 router violations, sign-off routing, DRC and LVS fail; top 1 router violation, sign-off's layout checks not reported (miss) | D2, T2 |
| Size | about 176,000 cells, 72 SRAMs | 210,470 routed standard cells (8 x 23,025 + 26,270), 80 SRAMs at 1,280 groups | `make cell-mix`; `runs/sizing.rst` |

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
