# Dandong-OBC

Dandong-OBC is the oriented-box leaf culler of a GPU ray-tracing core. The traversal unit
sends it a ray and a leaf slot, eight tiles each test the ray against one oriented box of the
leaf with a conservative slab test, and the top sorts the eight entry distances and returns
the hit mask, the box order and the distances. It is built in ASAP7 for 1.125 GHz as eight
copies of a hardened tile (`obc_tile`) under a top (`obc_top`) with nine SRAMs, the feeders
and the sort.

![routed tile](runs/obc_tile/routed.png)

Both levels are signed off by the release run (run release-1, `runs/release.rst`). One `make
signoff` in a clean clone, at the flow of commit 5dfbb83 and continued across stops from its
last finished stage, built the tile and the top to GDS. All 16 of its steps passed: the
builds, SIGNOFF PASS at both levels (the tile with 28 checks passing, the top with 30), and
the project's own checks. `signoff run --release` then gave SIGNOFF PASS at both levels, and
Release 1.0 is made (section Release 1.0). `signoff/pending` is empty. The top has six ECO rounds on extracted parasitics: three
balance the clock, the fourth and fifth repair slew, setup and hold without clock edits, and
the sixth repairs slew on nets of any fanout and moves the registers at both ends of the clock
skew; the second to sixth route every net again on kept guides, so that what each round
measured holds. The picture below shows the release run's routed top, with the clock trunk in
red, from the south-edge `clk` pin to the column nodes and the branch roots, over the placed
cells of the spine.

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

Figures marked release-1 come from the release run (`runs/release.rst`): `make signoff` in a
clean clone, whose flow inputs are those of commit 5dfbb83. That covers its two sign-off runs
(`signoff run signoff/obc_tile.toml` and `signoff/obc_top.toml`, recorded in
`runs/signoff.csv`, verdict lines in `runs/obc_tile/signoff.txt` and `runs/obc_top/signoff.txt`)
and the project's own checks, scan shift, four-state simulation, hand-off and reports on its
final databases (`runs/obc_top/checks.txt`, `runs/obc_top/reports.txt`). Other tile figures
come from the sign-off run of commit 33ca0fe (`runs/tile_route.rst`). Bench figures come from
the release run's sign-off.

| target | specification | measured | status |
|---|---|---|---|
| core clock at SS, tile routed, every mode and corner | slack at least 0 | setup +11.9 ps (SS), hold +6.1 ps (FF), sign-off of run release-1 | met |
| core clock at SS, top routed | slack at least 0 | sign-off: setup +13.4 ps (SS), hold +8.5 ps (FF), +16.0 ps (SS), in `func` and `shift` (run release-1) | met |
| flat timing across the hierarchy | slack at least 0 | `func`: setup +8.1 ps (SS), hold +16.0 ps (SS) and +3.5 ps (FF); `shift`: hold +16.0 ps (SS), +3.5 ps (FF) (run release-1) | met |
| scan chains shift end to end | every chain | 36 of 36 chains, 25,442 flops, final netlists of run release-1 | met |
| box tests per 1,000 cycles | at least 2,640 | 2,667 (bench `workload`) | met |
| latency without contention | at most 32 cycles | 28 (bench `latency`) | met |
| tile cells, planned | 27,000 | 25,768 synthesized, 27,262 routed without fill | met |
| top's own cells, planned | 17,000 | 22,143 synthesized (sign-off), 32,546 routed (run release-1) | over plan |
| tile starting utilization | 58% | 58.2% (`make tile-check`), 59.1% (`make check-floorplan`) | met |
| channels between tiles in a row | at most 10 um | 9.29 to 9.72 um on the routed top | met |
| SLVT share of cells | at most 28% | tile 24.6%, top 6.1%, block 22.2% on the routed databases (run release-1) | met |
| slotted registers within 1 um of their slots | after routing | 707 of 707 at 0.000 um | met |
| insertion delay, every `clk` sink | at most 595 ps | 480.5 ps at SS, 378.6 at TT, 338.7 at FF (run release-1, `make check-clock-tree`) | met |
| skew, every `clk` sink | at most 100 ps | 93.9 ps at SS, 70.8 at TT, 72.7 at FF (run release-1) | met |
| port registers about their mean | at most 44.45 ps | 27.7 ps at SS, 21.4 at TT, 20.2 at FF (sign-off of run release-1) | met |
| clock slew at TT | at most 60 ps | 43.6 ps (sign-off of run release-1) | met |
| data slew | at most 0.32 ns | 0.279 ns at SS, worst pin (sign-off of run release-1) | met |
| idle power share at TT | at most 15% | 3.6% (5.442 of 150.791 mW), final netlists and SPEF (run release-1) | met |
| static IR drop | 1% tile, 2% top | tile 0.280%; top 1.56% VDD and 1.63% VSS (sign-off of run release-1) | met |
| DRC and LVS | kit's deck | tile clean; top clean on the windows that sign-off runs, LVS traced (run release-1) | met |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC a mode | built from run release-1 and read back by `make handoff-check`, all passed | met |
| coverage, lines and branches | at least 90% | 100% at both levels | met |

## What runs where

- `bash .ci/run` is the test command. It runs the model's unit tests, checks that the committed
  vectors come from their generator, runs `signoff run --only lock,design,bench,mutants,coverage`
  at both levels, builds the tile through global placement with the floorplan and scan check,
  and runs `signoff run --early` on the placed tile and on the top's synthesized netlist. It
  ends with a line `N passed, N failed`.
- `make signoff` builds both levels from a clean checkout to GDS and hand-off views, runs
  `signoff run` on each, then the project's own checks (`scripts/signoff.sh`). It runs outside
  CI. From an empty `build/` the top alone has seven detailed routes (the route stage and six
  ECO rounds) of about 1 h 40 min to 2 h each on 12 threads (`TOP_THREADS=12`), more than one
  eight-hour session; each stage saves its database and reruns only when its inputs' content
  changes, so `make signoff` started again continues from the last finished stage.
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

- The top closed only after six ECO rounds on the routed database, each about two hours of
  detailed route. The misses of each round came from wires whose routed delay no estimate in
  the round saw: the resizer reads a net that it changes as a wire load model once extracted
  parasitics are loaded (`EST-0027`), so the round's own slack before its route is not to be
  trusted. The fifth round's two steps take such wires at their cause (a copy of a far clock
  gate enable driver, repeaters on long two-pin wires), by rules that the log prints
  (`runs/top_clock.rst`).
- The first five ECO rounds repair data slew only on nets with one driver and one load, and
  leave other nets to `repair_design`; only the sixth round (`flow/obc_top/eco_last.tcl`)
  buffers every load pin over the margin. The release run's fifth round left 19 pins over
  0.32 ns at sign-off, which the sixth round repaired (0.279 ns after it).
- The sixth round's clock edits use two thresholds, target - 28 ps for the early registers and
  target + 48 ps for the late ones. They were chosen by reading the release run's fifth-round
  database against the flat clock tree check's sink table (`runs/release.rst`). On another
  database they are not known to fit. The skew at SS is 93.9 ps against the 100 ps limit; the
  SRAMs' sinks begin at 387.5 ps, 1.0 ps after the earliest register (386.5 ps, `make
  check-clock-tree` of release-1), so moving the top's registers alone gains little more.
- The tile's Liberty views give no `max_transition` on their pins, so sign-off judges no slew
  at a tile pin. The top's ECO holds every load pin under 288 ps at SS on the flow's own
  extraction, by OpenSTA; that figure is not a sign-off figure.
- The tile clock pins arrive at 259.1 to 275.8 ps at SS (release-1), over the plan's 240 ps and 16.7 ps
  apart against 10 (design review C3); the skew limit over every sink is met.
- Routing only the changed nets after an ECO, keeping every other wire, met about half a million
  router violations within 20% of the first pass in each of three tries (the second and fourth
  rounds had 496 and 117 edits), for a cause not found; the rounds therefore route every net
  again on kept guides, about two hours each (`runs/top_clock.rst`).
- The ECO measures port registers at FF by each register's capture clock delay; that measure
  did not reproduce sign-off's port skew at FF on top-clock-eco-2 (28.9 against 45.8 ps), and
  the difference was not explained. Sign-off's own figure passes on release-1 (20.2 ps at FF).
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

Release 1.0 is the design of this commit. Its RTL, constraints and flow scripts are those of
commit 5dfbb83; the commits after it change only records and documents. The release run
(run release-1, `runs/release.rst`) is `make signoff` in a clean clone. Between machine stops
the clone took later commits and rebuilt each stage whose inputs' content changed, so its
final databases are those that the flow of commit 5dfbb83 builds from the committed files.
The run's console output ends:

    16 passed, 0 failed

Every step passed: both builds, both sign-offs, scan shift at both levels, four-state
simulation, flat timing, clock tree, idle power, SLVT share, slots, floorplan, hand-off,
hand-off check and reports. On the databases it built, `signoff run signoff/obc_tile.toml
--release` and `signoff run signoff/obc_top.toml --release` each ran with an `--out` of its own
(`runs/obc_tile/signoff.txt`, `runs/obc_top/signoff.txt`):

    SIGNOFF PASS obc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS obc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Before them, `signoff run --record` at both levels (SIGNOFF PASS) wrote the committed
`runs/signoff.csv`, and the `--release` runs' `record` check compared their figures with it.
`bash .ci/run` passed on a fresh clone of commit 548c7fa with an empty `HOME` in about 13
minutes (`10 passed, 0 failed`); the commits after it change the README and
`runs/release.rst` only. The release run
spanned several sessions. Most of its time went to the top's route and six
ECO rounds, each about 1 h 40 min of detailed route on 12 threads. The figures
in the table above are the release run's. What the release leaves weak is listed under Known
weaknesses.

## Documents

- `doc/specification.rst`: the design, the box test's arithmetic, pipeline, floorplan,
  clocking, power, test and resets.
- `doc/interface.rst`: ports, fields, handshakes, ordering, resets and registers.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `doc/verification.rst`: the benches and the project's own checks.
- `runs/`: the run table and a record of each run that decided something.
