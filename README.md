# Dandong-OBC

Dandong-OBC is the oriented-box leaf culler of a GPU ray-tracing core. The traversal unit
sends it a ray and a leaf slot, eight tiles each test the ray against one oriented box of the
leaf with a conservative slab test, and the top sorts the eight entry distances and returns
the hit mask, the box order and the distances. It is built in ASAP7 for 1.125 GHz as eight
copies of a hardened tile (`obc_tile`) under a top (`obc_top`) with nine SRAMs, the feeders
and the sort.

![routed tile](runs/obc_tile/routed.png)

Both levels are signed off. `signoff run signoff/obc_tile.toml --record` gives SIGNOFF PASS on
the routed tile with its rebuilt clock tree (run tile-clock-1, `runs/top_clock.rst`; run again
under `build/signoff/obc_tile` at the commit of the top's last run, with the same verdict,
`runs/obc_tile/signoff.txt`).
`signoff run signoff/obc_top.toml --record` gives SIGNOFF PASS with 29 checks passing on the
routed top of run top-clock-eco-5 (`runs/obc_top/signoff.txt`), and `signoff/pending` is
empty. That top has five ECO rounds on extracted parasitics: three balance the clock, and the
fourth and fifth repair slew, setup and hold without clock edits; the second to fifth route
every net again on kept guides, so that what each round measured holds. The project's own
checks pass on the same databases. Release 1.0 has not been made (section Release 1.0). The
picture below shows the clock trunk in red, from the south-edge `clk` pin to the column nodes
and the branch roots, over the placed cells of the spine.

![routed top](runs/obc_top/routed.png)

## RTL freeze

The RTL is frozen at this commit. None of the top's misses called for an RTL change: each came
from the clock tree, hold repair, long wires or the `scan_en` buffering, and each was closed in
the layout. The floorplan's
die outlines, for the limits:

| level | width (um) | height (um) | area (um2) |
|---|---|---|---|
| `obc_tile` | 126.36 | 49.95 | 6,311.7 |
| `obc_top` | 566.352 | 200.34 | 113,463.0 |

## Targets and results

Tile timing comes from the recorded sign-off run tile-clock-1 (`runs/top_clock.rst`), the other
tile figures from the sign-off run of commit 33ca0fe (`runs/tile_route.rst`). Top figures come
from run top-clock-eco-5 (`runs/top_clock.rst`, `runs/runs.rst`), made with the flow of commit
616c9be:
its flow reports, its whole `signoff run signoff/obc_top.toml --record` (`runs/signoff.csv`,
`runs/obc_top/signoff.txt`), `make -k checks` on the routed top and tile
(`runs/obc_top/checks.txt`), the acceptance tables (`runs/obc_top/reports.txt`) and `make
scan-shift-top` on copies of that run's final netlists. Bench figures come from the same
sign-off run. No release run has been made (`runs/release.rst`).

| target | specification | measured | status |
|---|---|---|---|
| core clock at SS, tile routed, every mode and corner | slack at least 0 | setup +11.9 ps (SS), hold +6.1 ps (FF), sign-off of run tile-clock-1 | met |
| core clock at SS, top routed | slack at least 0 | sign-off: setup +11.7 ps (SS), hold +9.3 ps (FF), +10.4 ps (SS), in `func` and `shift` (run top-clock-eco-5) | met |
| flat timing across the hierarchy | slack at least 0 | `func`: setup +5.3 ps (SS), hold +10.4 ps (SS) and +3.5 ps (FF); `shift`: hold +10.4 ps (SS), +3.5 ps (FF) (run top-clock-eco-5) | met |
| scan chains shift end to end | every chain | 36 of 36 chains, 25,442 flops, final netlists of run top-clock-eco-5 | met |
| box tests per 1,000 cycles | at least 2,640 | 2,667 (bench `workload`) | met |
| latency without contention | at most 32 cycles | 28 (bench `latency`) | met |
| tile cells, planned | 27,000 | 25,768 synthesized, 27,262 routed without fill | met |
| top's own cells, planned | 17,000 | 22,143 synthesized (sign-off), 32,650 routed | over plan |
| tile starting utilization | 58% | 58.2% (`make tile-check`), 59.1% (`make check-floorplan`) | met |
| channels between tiles in a row | at most 10 um | 9.29 to 9.72 um on the routed top | met |
| SLVT share of cells | at most 28% | tile 24.6%, top 6.0%, block 22.1% on the routed databases (run top-clock-eco-5) | met |
| slotted registers within 1 um of their slots | after routing | 707 of 707 at 0.000 um | met |
| insertion delay, every `clk` sink | at most 595 ps | 481.2 ps at SS, 386.5 at TT, 347.8 at FF (run top-clock-eco-5, `make check-clock-tree`) | met |
| skew, every `clk` sink | at most 100 ps | 86.6 ps at SS, 72.5 at TT, 80.1 at FF (run top-clock-eco-5) | met |
| port registers about their mean | at most 44.45 ps | 26.0 ps at SS, 32.6 at TT, 40.3 at FF (sign-off of run top-clock-eco-5) | met |
| clock slew at TT | at most 60 ps | 41.2 ps (sign-off of run top-clock-eco-5) | met |
| data slew | at most 0.32 ns | 0.290 ns at SS, worst pin (sign-off of run top-clock-eco-5) | met |
| idle power share at TT | at most 15% | 3.7% (5.641 of 150.761 mW), final netlists and SPEF (run top-clock-eco-5) | met |
| static IR drop | 1% tile, 2% top | tile 0.363%; top 1.56% VDD and 1.63% VSS (sign-off of run top-clock-eco-5) | met |
| DRC and LVS | kit's deck | tile clean; top clean on the windows that sign-off runs, LVS traced (run top-clock-eco-5) | met |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC a mode | built from run top-clock-eco-5 and read back by `make handoff-check`, all passed | met |
| coverage, lines and branches | at least 90% | 100% at both levels | met |

## What runs where

- `bash .ci/run` is the test command. It runs the model's unit tests, checks that the committed
  vectors come from their generator, runs `signoff run --only lock,design,bench,mutants,coverage`
  at both levels, builds the tile through global placement with the floorplan and scan check,
  and runs `signoff run --early` on the placed tile and on the top's synthesized netlist. It
  ends with a line `N passed, N failed`.
- `make signoff` builds both levels from a clean checkout to GDS and hand-off views, runs
  `signoff run` on each, then the project's own checks (`scripts/signoff.sh`). It takes hours
  and runs outside CI.
- `make tile-gds tile-views` builds the tile to GDS and writes its hand-off views (LEF, Liberty
  for SS, TT and FF, netlist, SPEF, SDC) in `build/obc_tile/views/`. `make top-final top-views`
  does the same for the top on the routed tile's views (`TILE_FINAL=1`, the default; with
  `TILE_FINAL=0` the top takes views of the placed tile and rebuilds from synthesis). `make top-eco`
  balances the clock on the routed top's extracted parasitics and routes the top again (about
  two hours on 8 threads); `make top-eco2`
  balances once more on that result, gives only the nets it changes new guides and routes every
  net again in detail on its guides, and `make top-eco3` does the same on the second round's
  result. `make top-eco4` and `make top-eco5` are rounds without clock edits on the third and
  fourth rounds' results: they repair slew, setup and hold, copy a clock gate enable's far
  driver next to its gate and put repeaters on long two-pin wires. `make top-eco6`
  (`flow/obc_top/eco_last.tcl`) is a sixth round on the fifth's result: it buffers every load pin
  over the data slew margin whatever its net's fanout, gives the earliest top registers a delay
  cell and moves the latest to an earlier net of their unit. `make top-final` takes the
  round that `TOP_ECO` names (6, the default, down to 1) or the route stage (`TOP_ECO=0`). Each
  round is two stages: its repair saves `5_N_eco_unrouted.odb`, and its detailed route starts
  from that database, so a stop in the route does not undo the repair. `make
  top-image` draws the routed top, with the clock trunk in red, into `runs/obc_top/routed.png`. Each stage saves a database
  under `build/` and reruns only when the content of its inputs changes.
- `make handoff` copies each level's final views into `build/handoff/obc_tile/` and
  `build/handoff/obc_top/`: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and an SDC for
  each of `func` and `shift`, named after the level (`obc_tile_TT.lib`, `obc_top.shift.sdc`).
  Stale views are built first. `make handoff-check` reads both levels back into OpenROAD, links
  each netlist (the top on the tile's views and the platform's SRAM views) and reads each SDC,
  failing on any warning or error.
- `make reports` writes the acceptance tables under `build/checks/`: `power/power.csv` (each
  tile, the top's own cells and the block at TT, idle and full load, the SRAMs as estimates),
  `slots.csv` (each slotted register, its slot, its routed place and distance) and `tiles.csv`
  (the eight tile instances against one `obc_tile` master in the DEF, the LEF and the GDS).
- The project's own checks: `make scan-shift-tile scan-shift-top xcheck` (scan shift and
  four-state simulation, `doc/verification.rst`) and `make -k checks` (flat timing, skew and
  insertion delay, idle power, SLVT share, slots, utilization and channels).
- `python3 -m unittest discover -s model` runs the model's tests, and
  `python3 model/gen_vectors.py` rewrites the bench vectors in `tests/cases/`.

## Tools the project needs

The installed `signoff` command is the project's sign-off: `signoff run signoff/obc_tile.toml`
and `signoff run signoff/obc_top.toml`. It must be on the PATH, with Yosys (with read_slang),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing else is installed by the project. Detailed
routing of the top needs about 23 GB of memory and about two hours on 12 threads, so only one
top route should run at a time.

## Known weaknesses

- The top closed only after five ECO rounds on the routed database, each about two hours of
  detailed route. The misses of each round came from wires whose routed delay no estimate in
  the round saw: the resizer reads a net that it changes as a wire load model once extracted
  parasitics are loaded (`EST-0027`), so the round's own slack before its route is not to be
  trusted. The fifth round's two steps take such wires at their cause (a copy of a far clock
  gate enable driver, repeaters on long two-pin wires), by rules that the log prints
  (`runs/top_clock.rst`).
- The top ECO repairs data slew only on nets with one driver and one load. The release run's
  top (`runs/release.rst`) failed sign-off on 19 pins over 0.32 ns, 18 of them loads of one net,
  which the ECO printed as left (`FLW-0113`). The closure run met the limit (0.290 ns).
- The tile's Liberty views give no `max_transition` on their pins, so sign-off judges no slew
  at a tile pin. The top's ECO holds every two-pin net's load under 288 ps at SS on the flow's
  own extraction, by OpenSTA; that figure is not a sign-off figure.
- The tile clock pins arrive at 261.7 to 278.2 ps at SS, over the plan's 240 ps and 16.5 ps
  apart against 10 (design review C3); the skew limit over every sink is met.
- Routing only the changed nets after an ECO, keeping every other wire, met about half a million
  router violations within 20% of the first pass in each of three tries (the second and fourth
  rounds had 496 and 117 edits), for a cause not found; the rounds therefore route every net
  again on kept guides, about two hours each (`runs/top_clock.rst`).
- The ECO measures port registers at FF by each register's capture clock delay; that measure
  did not reproduce sign-off's port skew at FF on top-clock-eco-2 (28.9 against 45.8 ps), and
  the difference was not explained. Sign-off's own figure passes on top-clock-eco-5.
- The four-state simulation (`make xcheck`) runs on the RTL, so it does not depend on a run's
  netlists; it passes at this commit.
- The shift SDC leaves hold between `clk` and `pclk` untimed and treats the resets as
  asynchronous, as `func` does. These exceptions were written after the top's first whole
  sign-off run showed those paths, and the recorded run was made with them.
- Mutants that survive the benches, with both levels passing the bars. The tile bench probes
  its root gate after idle edges and requires `out_hit` and `out_entry` to hold while
  `out_valid` is low, so the tile's benches catch every drawn mutant that is not proved
  equivalent. At the top, forcing a tile's gate open through its test enable or its `!rst_n`
  term still survives, because the feeders raise `clk_en` before every box and no top-level
  input can offer a box to a closed gate. Dropping `!rst_n` from the enable changes nothing
  with known values, since any set valid bit opens the gate by itself, and the kit's gate model
  passes edges on an unknown enable, so no simulation shows it. The sort's `cross_1_2` stuck
  at 0 is equivalent: after the fourth layer key 1 is always below key 2, which
  `make sort-orders` confirms over all 40,320 orders (*Verification*, section Sort orders).
- The top bench checks that unaligned APB addresses take no wait state and change no
  register, while their response stays unspecified, and that each ready and valid port is low 10 ps after its
  reset falls. Counter wrap at 2^32 is beyond a bench run and is checked on the RTL by
  `make counter-wrap`. The benches do not run scan with `scan_en` high, which only the scan
  shift simulation covers, and the reset-to-port delay itself is left to static timing.
- The SRAM views are typical only and the fakeram macros have no layout, so the top's DRC and
  LVS cannot see inside them, and figures that rest on them are estimates.

## Release 1.0

Release 1.0 has not been made. Both levels are signed off by the closure runs, but `make
signoff` from a clean clone has not passed. Its top route and five ECO rounds take
about two hours of detailed route each, about 15 hours of runs on this machine, longer than
the machine lets a run go on (eight hours). It is being run in a clean clone whose `build/`
folder outlives a stop, so that it continues from its last finished stage, and an ECO round
from its saved repair (`runs/release.rst`). It has built both levels to their final
stages and views. Its tile gave SIGNOFF PASS, but its top gave SIGNOFF FAIL on one check,
`electrical`: 19 pins over the 0.32 ns data slew limit, worst 0.370 ns at SS, 18 of them loads
of one net; its own clock tree check also failed, skew 108.2 ps at SS against 100. The ECO repairs slew only on nets with one driver and one load, and the release
run's rounds differ from the closure's from the second round on (commit d31f9f3). Release 1.0
therefore needs a slew repair on nets with more than one load in the ECO, and the ECO rounds
built again. The figures above are those of the closure run
top-clock-eco-5, not of a release run.

## Documents

- `doc/specification.rst`: the design, the box test's arithmetic, pipeline, floorplan,
  clocking, power, test and resets.
- `doc/interface.rst`: ports, fields, handshakes, ordering, resets and registers.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `doc/verification.rst`: the benches and the project's own checks.
- `runs/`: the run table and a record of each run that decided something.
