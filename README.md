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
The floorplan still keeps the band at `LOGIC_BAND_MIN` (18 um) until a placed run
shows how far it can shrink.

- The tile (run D5, `runs/fourth_pass.rst`) ends SIGNOFF OPEN with 21 checks
  passed. Setup misses by 87.8 ps on the table read-back, hold by 23.3 ps at FF,
  and 22 clock pins exceed the 60 ps slew at TT. Port skew now passes, and IR drop
  is 0.77%. The router leaves 5,211 violations (618 DRC markers, 252 LVS shorts) in
  the hop blocks of the bitmap channel, whose cells cover 70% to 93% of the
  channel's area there. The open items are listed in `signoff/pending`.
- The top (run T6) is built on D5 and routed to 1,351 violations, all between tile
  0's hop pins and the west end, where the hop nets cross the dense M8 band's via
  stacks over tile 0. Sign-off's whole run on T6 was killed by the kernel at 37 GB
  during its layout checks, after reporting every other check: crossings pass now,
  setup misses by 134.4 ps on the west end's reset fanout, hold by 64.3 ps on scan
  shift paths, port skew is 89.6 ps against 50, and IR drop 3.1% against 2%.
  Its DRC, run by itself on sign-off's sample of 773 windows, gives 3,246 markers
  in 15 rules (`runs/fifth_pass.rst`): 1,497 from two faults of the top's grid
  script, since fixed in the flow, 775 at the router's violations over tile 0 and
  974 inside the tiles.
- Sign-off's LVS cannot run on the top on this machine: by itself, at `-j 4` and
  at `-j 1`, its process grew to 49.0 GB while reading the GDS and was killed by
  the kernel (47 GB). It stands open as a `tool:` row in `signoff/pending`, and no
  check of the project's own stands in for it yet.
- The next top build (T7) locks the group select's 1,316 first-stage registers on
  tile 0's hop tracks and carries the grid fixes: setup at global route improved
  from -183.1 to -31.6 ps, but the global router still sees no M6 capacity over
  tile 0's output pin columns, and the detailed router stood at 2,265 violations
  after 15 iterations, when the run was stopped to give LVS the machine's memory.
  T7 has no sign-off run.
- Flat timing of D5 and T6 gives -134.4 ps setup and -64.3 ps hold, 239 ps of skew
  and 752 ps of insertion delay at SS (`make signoff`, which ran as one command
  and failed at the end on the misses above).
- Tile utilization is 15.5% after the tree stage against 48%, because the ten SRAMs
  and their pin channels fix the outline (listed in `signoff/pending`).

The next changes: a whole top build with straight guides for the nets from tile
0's hop outputs (committed; in a trial of two detailed-route iterations, G1, they
cut the router's count after iteration 1 from 4,742 to 1,868), and, in the
tile, the read-back registers moved into the level gaps (a 44 um channel alone,
trial H44, left the router with more violations, not fewer).

## Targets

Routed figures come from `signoff run` on each level (the tile's run D5, the top's
run T6), from the flat timing of both levels on sign-off's extracted outputs
(D5 and T6, `make signoff`), and from the cell mix of the final databases; each row
names its run in `runs/` and the commit of its flow.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | setup WNS tile -87.8 ps, top -134.4 ps, flat -134.4 ps (miss) | D5, T6 `68a25b4` |
| Hold at every corner | no miss | tile -23.3 ps at FF, top -64.3 ps at FF, flat -48.6 ps at SS and -64.3 ps at FF (miss) | D5, T6 |
| Management clock | 200 MHz, asynchronous | constrained, bounded crossings; sign-off's crossings check finds none unlisted on T6 | T6 `68a25b4` |
| Uncertainty | 30 ps setup, 8 ps hold | in both levels' constraints | sign-off `sdc` passes, D5, T6 |
| Port delays | 400 ps keys and results, 2.5 ns register port | in the top's constraints | sign-off `sdc` passes, T6 |
| Sustained throughput | one key a cycle | 1,000 keys per 1,000 cycles, RTL and both netlists | sign-off `bench`, `gatesim`, D5, T6 |
| Latency, key to result | at most 44 cycles | 33, and 39 after backpressure | bench `workload`, `backpressure` |
| Tile utilization | 48% | 15.5% routed, 9.7% at the floorplan (miss) | D5 `68a25b4` |
| Channels between tiles | at most 12 um | 10.0 um | T6 `68a25b4` |
| Die aspect ratio | 4.9 to 5.1 | 5.000 (1370.4 x 274.1 um) | T6 `68a25b4` |
| SLVT share of cells | at most 28% | tile 0.5%, top 4.5%, block 1.1% | `make cell-mix` on D5, T6 |
| Tap spread | 20 ps (10 ps in the tile's budgets) | 3.1 ps at SS, 2.6 ps at FF, placement parasitics | T6 `68a25b4` |
| Skew, flat | 100 ps | 239.0 ps at SS, 158.0 ps at FF (miss) | `make flat-timing` on D5, T6 |
| Insertion delay, flat | 595 ps | 751.6 ps at SS, 511.2 ps at FF, at a bus stage register of the top; the tile's registers 499 to 676 ps at SS (miss) | `make flat-timing` on D5, T6 |
| Hold buffers | under 10% of cell area | tile 11.3% (4,747 buffers), top 0.6%, block 9.6% (miss in the tile) | `make cell-mix` on D5, T6 |
| Static IR drop | 3% a rail (1% tile, 2% top) | tile 0.77%; top 3.13% on VDD and 3.19% on VSS, at a channel between tiles 0 and 1 (miss) | D5, T6 |
| Routing, DRC and LVS | clean | tile 5,211 router violations, 618 DRC markers, 252 LVS shorts; top 1,351 router violations, and sign-off's routing check, run by itself, 1,353 markers and 163 shorts, all over tile 0's west half; top DRC by itself 3,246 markers in 15 rules on 773 sampled windows; top LVS cannot run here (sign-off's process killed at 49.0 GB, a `tool:` row) (miss) | D5, T6 |
| Size | about 176,000 cells, 72 SRAMs | 209,753 routed standard cells (8 x 22,602 in D5 + 28,937 in T6), 80 SRAMs at 1,280 groups | `make cell-mix`; `runs/sizing.rst` |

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
