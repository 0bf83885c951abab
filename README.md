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

The group count is 1,024, the planned value, so the block holds 72 SRAMs and the
hop carries 1,061 bits (`runs/sizing.rst`). The tile was redesigned round one hop
channel the tile's height, with the table lanes of the bank and trie levels 1 and 0
crossing the band east of the stack 32 bits wide (`runs/sixth_pass.rst`).

- The tile (run D9, `runs/sixth_pass.rst`) is 121.18 x 143.91 um, 17,438 um2,
  within the 17,500 um2 goal, which sign-off's `goals` check passes; utilization
  is 35.9% of the core less the SRAMs against 48%. Sign-off gives SIGNOFF OPEN with
  22 checks passed: static drop 0.92% (limit 1%), setup -63.2 ps on the table lanes
  that cross the band in one cycle, hold -18.2 ps in shift mode on one scan enable,
  249 router violations where the band meets the hop channel and at the bank
  channel's south end (13 DRC markers on sign-off's sample, 31 LVS shorts), clock
  slew 136 ps and port skew 65.9 ps at the bank's port registers, and 33 slew
  misses. Run D7 before it, fed by the top only at its middle, dropped 16.2%.
- The top (run T9, laid out with D9's abstract) is 1,067.3 x 213.6 um (227,934 um2,
  aspect 4.997) with 9 um channels, within its 230,000 um2 goal, and the detailed
  router reached 0 violations after iteration 6 (T7: 2,265 after 15). Sign-off,
  run without the function checks, drc and lvs, passes setup at every corner
  (+75 ps), static drop (1.05% against 2%), clocks and routing. Hold misses by
  41.5 ps at FF on the result bus stages between tiles, 29 pins miss the slew
  limit, and the tile's view differs from the abstract that T9 was laid out with
  on the Vt marker layers. The top's DRC on T9 was started and did not finish.
- Top LVS stands open: on T6 sign-off's process grew past the machine's memory.
  It is to be run again once the tile passes drc and lvs on the GDS that the top
  reads.
- Flat timing, the cell mix and the other own checks were not run on the new
  levels; their last figures are D5's and T6's at 1,280 groups.

## Targets

The tile's figures come from `signoff run` on run D9 (commit `afac0e1`, route
iterations as in `c2e9dc9`, at 1,024 groups). The top's come from `signoff run`
on run T9 (commit `13caa59`) without the function checks, drc and lvs. Flat
timing and the cell mix were last measured on D5 and T6 at 1,280 groups (commit
`68a25b4`), and those rows say so. Each run has a row in
`runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | tile setup -63.2 ps (miss); top passes at every corner; flat at 1,280: -134.4 ps | D9; T9; D5, T6 |
| Hold at every corner | no miss | tile -18.2 ps at FF in shift mode; top -41.5 ps at FF, -31.6 ps at SS (miss); flat at 1,280: -64.3 ps at FF | D9; T9; D5, T6 |
| Management clock | 200 MHz, asynchronous | constrained, bounded crossings; sign-off's crossings check passes at both levels | D9, T9 |
| Uncertainty | 30 ps setup, 8 ps hold | in both levels' constraints | sign-off `sdc` passes, D9, T9 |
| Port delays | 400 ps keys and results, 2.5 ns register port | in the top's constraints | sign-off `sdc` passes, T9 |
| Sustained throughput | one key a cycle | 1,000 keys per 1,000 cycles, RTL and the tile's netlist | sign-off `bench`, `gatesim`, D9 |
| Latency, key to result | at most 44 cycles | 33, and 39 after backpressure | bench `workload`, `backpressure` |
| Tile utilization | 48% | 35.9% of the core less the SRAMs, routed (miss) | D9 |
| Tile outline (goal) | at most 17,500 um2 | 17,438 um2 (121.18 x 143.91 um) | D9, sign-off `goals` |
| Block outline (goal) | at most 230,000 um2 | 227,934 um2 (1,067.3 x 213.6 um) | T9 |
| Channels between tiles | at most 12 um | 9.0 um | T9 |
| Die aspect ratio | 4.9 to 5.1 | 4.997 | T9 |
| SLVT share of cells | at most 28% | tile 0.5% after the tree stage | D7 |
| Tap spread | 20 ps (10 ps in the tile's budgets) | not reported for T9; 3.1 ps at SS at 1,280; the top's clock checks (port skew, slew) pass on T9 | T6; T9 |
| Skew, flat | 100 ps | not measured at 1,024; 239.0 ps at SS at 1,280 (miss) | D5, T6 |
| Insertion delay, flat | 595 ps | not measured at 1,024; 751.6 ps at SS at 1,280 (miss); T8b's tree stage puts the taps at 302 ps and a top register at 676 ps, SS, placement wires | D5, T6; T8b |
| Hold buffers | under 10% of cell area | tile 8.6% (2,797 buffers) after the tree stage | D7 |
| Static IR drop | 3% a rail (1% tile, 2% top) | tile 0.92%, top 1.05% | D9, T9 |
| Routing, DRC and LVS | clean | tile 249 router violations (sign-off's routing check: 232 markers), 13 DRC markers on sign-off's sample, 31 LVS shorts (miss); top: 0 router violations and sign-off's routing check passes, DRC not complete, LVS open (`tool:` row at 1,280) | D9; T9 |
| Size | about 176,000 cells, 72 SRAMs | 72 SRAMs; 133,733 placed standard cells (8 x 14,069 + 21,181) | D7, T8b; `runs/sizing.rst` |

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, configured in `signoff/` for each level;
  only its SIGNOFF PASS signs a level off. Its LVS of the top needs more than
  this machine's 47 GB (see Status), and stands open as a `tool:` row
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
| `make tile-eco`, `make top-eco` | Design-rule, setup and hold repair on a routed level, with its edits routed; neither final stage reads it |
| `make tile-views` | The routed tile's LEF and SS, FF and TT Liberty, a corner a session |
| `make views` | The hand-off views of both levels in `build/views/`: GDS, LEF, netlist, SPEF and Liberty at SS, TT and FF, and the SDC of each mode |
| `make top-route`, `make top-gds` | The top through its scripted clock tree, the pre-routed hop and routing, and its GDS |
| `make signoff` | Both levels to GDS, then `signoff run` on each and every own check below |
| `make flat-timing`, `make cell-mix` | Flat timing of both levels at SS and FF in both modes from the sign-off outputs, and the SLVT and hold-buffer shares |
| `make top-taps` | The eight tap arrivals and their spread at SS and FF |
| `make top-place` | The top through detailed placement, in `build/chambray_pce/` |
| `make check-reset-x` | Four-state reset simulation of the RTL in Icarus |
| `make check-scan` | Scan shift through every chain of the placed tile and top |
| `make prove-fifo`, `make prove-fifo-fault` | The result FIFO's read select proof at 40 entries, and its failure on a faulty copy |
| `openroad -python -exit scripts/check_floorplan.py -- pce_tile DATABASE` | The floorplan and scan targets of a placed tile |
| `python3 model/make_cases.py` | Regenerates the bench's cases in `tests/cases/` from the reference model |
| `python3 model/pce_model.py stats` | The bank load statistic |

Every stage keeps its database in `build/` and is rebuilt when the content of one
of its inputs changes.
After an edit to a makefile that changes no stage's command, `STAMP_ACCEPT=1 make
TARGET` takes the existing outputs up to `TARGET` as built, as `make -t` would.
`build/` may be a link to a cache folder.
