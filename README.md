# Dandong-OBC

Dandong-OBC is the oriented-box leaf culler of a GPU ray-tracing core. The traversal unit sends it a
ray and a leaf slot, eight tiles each test the ray against one oriented box of the leaf with a
conservative slab test, and the top sorts the eight entry distances and returns the hit mask, the
box order and the distances. It is built in ASAP7 for 1.125 GHz as eight copies of a hardened tile
(`obc_tile`) under a top (`obc_top`) with nine SRAMs, the feeders and the sort. The picture shows
release 1.0's routed top, with the clock trunk in red.

![routed top](runs/obc_top/routed.png)

## Targets and results

Figures marked release-1 come from the release run, `make signoff` in a clean clone at the flow of
commit 5dfbb83, which the release commit e20729a rebuilds. Bench figures come from the same run's
sign-off, and other tile figures from the sign-off run of commit 33ca0fe (`runs/tile_route.rst`).
The verdict lines are in `runs/obc_tile/signoff.txt` and `runs/obc_top/signoff.txt`.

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

## Status

Release 1.0 is signed off at both levels. The release run gave SIGNOFF PASS on `obc_tile` (28 checks
passing) and on `obc_top` (30), and `signoff/pending` is empty. The table above gives its figures.

The RTL and constraints at this commit are release 1.2's, which is not signed off yet. Release 1.2
mends three defects at the top's ports (the fill port took one fill every second cycle, a snapshot
requested at the end of a core reset returned the capture from before it, and an APB access held
through an APB reset completed with the response from before it), and the `shift` SDCs of both
levels now hold `scan_en` at 1 on the scan flops rather than on the port, so that OpenSTA times the
registers behind the clock gates. The top bench has a check for each defect that fails on the old
RTL. Its layout with the 1.1 closure flow, run top-1.2-2 (`runs/port_defects.rst`), was stopped in
its detailed route (2 violations left after 16 passes), so release 1.2 has no sign-off verdict
yet and no miss of it has been measured. The tile's RTL is unchanged and its build repeated release 1.0's tile
(sign-off setup +11.85 ps, hold +6.1 ps at FF, in `func` and `shift`).

Release 1.1's closure flow (the clock trunk routed and fixed first, the leaf trees balanced and the
design repaired at global route, one detailed route and one ECO stage) was `make signoff`'s flow up
to release 1.2, which runs the ECO stage twice.
Its databases gave SIGNOFF PASS at both levels on release 1.0's RTL (run top-1.1-3-eco-2 in
`runs/top_closure.rst`), but its release run was not made before the RTL changed
(`runs/release.rst`, Release 1.1). Release 1.0 is rebuilt from commit e20729a, whose `make signoff`
runs six ECO rounds at `TOP_THREADS=12`. Copies of that release's route and ECO scripts stay in
`flow/obc_top/release-1.0/`, outside the build and CI; they run only in a checkout of e20729a.

Open in the design and its checks (details in `runs/release.rst`, Release 1.0's known weaknesses):

- The tile's Liberty views give no `max_transition`, so sign-off judges no slew at a tile pin.
- The four-state simulation (`make xcheck`) runs on the RTL, not on a run's netlists.
- The shift SDC leaves hold between `clk` and `pclk` untimed and treats the resets as asynchronous,
  as `func` does.
- At the top, a tile's clock gate forced open through its test enable or its `!rst_n` term survives
  the benches, and the sort's `cross_1_2` stuck at 0 is equivalent (*Verification*, section
  Mutants).
- The top bench does not judge the response to an unaligned APB address, and no bench runs scan with
  `scan_en` high. Counter wrap is checked on the RTL and the reset-to-port delay by static timing.
- The SRAM views are typical only and the fakeram macros have no layout, so the top's DRC and LVS
  cannot see inside them and figures that rest on them are estimates.

## Building and checking

`bash .ci/run` is the test command. It runs the model's tests, the vector check, the benches,
mutants and coverage at both levels, the tile flow through global placement and the early sign-off
of the placed tile and the top's netlist, and ends with a line `N passed, N failed`. It also runs
`python3 scripts/stage_inputs.py`, which fails when a flow stage sources a file that is not among
the stage's make inputs, and checks that it rejects the bad case in `tests/cases/stage_inputs`. The
model's tests also run alone (`python3 -m unittest discover -s model`), and
`python3 model/gen_vectors.py` rewrites the bench vectors in `tests/cases/`.

`make signoff` builds both levels from a clean checkout to GDS and hand-off views, runs
`signoff run` on each and then the project's own checks (`scripts/signoff.sh`), outside CI. The top
is built at `TOP_THREADS := 12` (`flow/obc_top/top.mk`), and its one detailed route takes about two
hours of the run. Each stage saves its database under `build/` and reruns only when its inputs'
content changes, so `make signoff` started again after a stop continues from its last finished
stage. Its parts also run on their own:

| target | what it does |
|---|---|
| `make tile-gds tile-views` | the tile to GDS and its views (LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC) in `build/obc_tile/views/` |
| `make top-final top-views` | the same for the top, on the routed tile's views (`TILE_FINAL=1`, the default) or the placed tile's (`TILE_FINAL=0`) |
| `make handoff` | both levels' views, built first if stale, copied into `build/handoff/`, with an SDC for each of `func` and `shift` |
| `make handoff-check` | reads both levels back into OpenROAD, links each netlist and reads each SDC, failing on any warning or error |
| `make handoff-selftest` | the tile's hand-off check on its views, and on copies with a cut `func` SDC and with `scan_en` held on the port in `shift`, which must fail |
| `make reports` | the acceptance tables `power/power.csv`, `slots.csv` and `tiles.csv` under `build/checks/` |
| `make scan-shift-tile scan-shift-top xcheck` | scan shift at both levels and four-state simulation (*Verification*) |
| `make -k checks` | flat timing, skew and insertion delay, idle power, SLVT share, slots, utilization and channels |

The top's closure stages run one at a time as `make top-trunk top-balance top-repair top-route
top-eco top-eco2`; `make top-final` then takes the second ECO round's database (`flow/README.rst`,
Stages).

## Tools the project needs

The installed `signoff` command is the project's sign-off and must be on the PATH, with Yosys (with
read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing else is installed by the project. Detailed routing
of the top needs about 23 GB of memory, so only one top route should run at a time.

## Release 1.0

The commit e20729a rebuilds release 1.0, whose RTL, constraints and flow scripts are those of commit
5dfbb83. The release run (run release-1) ended with `16 passed, 0 failed`, and on its databases
`signoff run --release` gave:

    SIGNOFF PASS obc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS obc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

`bash .ci/run` passed on a fresh clone of commit 548c7fa with an empty `HOME` in about 13 minutes
(`10 passed, 0 failed`). *Release 1.0* (`runs/release.rst`) records the run.

## Documents

- `doc/specification.rst`: the design, its box test, pipeline, floorplan, clocking, power and test.
- `doc/interface.rst`: ports, fields, handshakes, ordering, resets and registers.
- `doc/integration.rst`: outline, pins, clock, power, scan and memories for the integrator.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `doc/verification.rst`: the benches and the project's own checks.
- `runs/`: the run table (`runs/runs.rst`) and a record of each run that decided something.
