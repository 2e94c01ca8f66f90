# Dandong-OBC

Dandong-OBC is the oriented-box leaf culler of a GPU ray-tracing core. The traversal unit sends it a
ray and a leaf slot, eight tiles each test the ray against one oriented box of the leaf with a
conservative slab test, and the top sorts the eight entry distances and returns the hit mask, the
box order and the distances. It is built in ASAP7 for 1.125 GHz as eight copies of a hardened tile
(`obc_tile`) under a top (`obc_top`) with nine SRAMs, the feeders and the sort. The picture shows
release 1.2's routed top (run top-1.2-3), with the clock trunk in red.

![routed top](runs/obc_top/routed.png)

## Targets and results

Figures name their run. Release 1.2's run is top-1.2-3 on tile-1.2, made with `make top-eco3
top-final top-views` and the steps of `make signoff` from a build folder of this commit's flow
inputs (`runs/port_defects.rst`); it is not a `make signoff` run from a clean checkout. The
tile's RTL is unchanged and tile-1.2 repeated release 1.0's tile, so the tile's figures are also
release 1.0's. The verdict
lines are in `runs/obc_tile/signoff.txt` and `runs/obc_top/signoff.txt`, the own checks' lines in
`runs/obc_top/checks.txt`. Release 1.0's figures are in `runs/release.rst`.

| target | specification | measured (release 1.2, runs tile-1.2 and top-1.2-3) | status |
|---|---|---|---|
| core clock at SS, tile routed, every mode and corner | slack at least 0 | sign-off: setup +11.9 ps (SS), hold +6.1 ps (FF), in `func` and `shift` | met |
| core clock at SS, top routed | slack at least 0 | sign-off: setup +18.9 ps (SS), hold +10.2 ps (FF) and +36.4 ps (SS), in `func` and `shift` | met |
| flat timing across the hierarchy | slack at least 0 | `func`: setup +11.8 ps (SS), hold +28.8 ps (SS) and +3.4 ps (FF); `shift`: setup +5,037.9 ps (SS), hold +28.8 ps (SS) and +3.4 ps (FF) | met |
| scan chains shift end to end | every chain | 36 of 36 chains, 25,570 flops, final netlists | met |
| box tests per 1,000 cycles | at least 2,640 | 2,667 (bench `workload`, sign-off) | met |
| latency without contention | at most 32 cycles | 28 (bench `latency`, sign-off) | met |
| tile cells, planned | 27,000 | 25,768 synthesized, 27,262 routed without fill (release 1.0's count; tile-1.2 repeats that tile) | met |
| top's own cells, planned | 17,000 | 22,371 synthesized (sign-off), 34,804 routed (`make check-slvt`'s count) | over plan |
| tile starting utilization | 58% | 59.1% (`make check-floorplan`) | met |
| channels between tiles in a row | at most 10 um | 9.29 to 9.72 um on the routed top | met |
| SLVT share of cells | at most 28% | tile 24.6%, top 5.8%, block 22.0% on the routed databases | met |
| slotted registers within 1 um of their slots | after routing | 707 of 707 at 0.000 um | met |
| insertion delay, every `clk` sink | at most 595 ps | 463.4 ps at SS, 365.6 at TT, 315.5 at FF (`make check-clock-tree`) | met |
| skew, every `clk` sink | at most 100 ps | 93.2 ps at SS, 77.4 at TT, 72.9 at FF (`make check-clock-tree`) | met |
| port registers about their mean | at most 44.45 ps | 23.8 ps at SS, 20.5 at TT, 19.4 at FF (sign-off) | met |
| clock slew at TT | at most 60 ps | 42.5 ps (sign-off) | met |
| data slew | at most 0.32 ns | 0.273 ns at SS, worst pin (sign-off) | met |
| idle power share at TT | at most 15% | 3.4% (5.169 of 150.501 mW), final netlists and SPEF | met |
| static IR drop | 1% tile, 2% top | tile 0.280%; top 1.56% VDD and 1.63% VSS (sign-off) | met |
| DRC and LVS | kit's deck | tile clean; top clean on the windows that sign-off runs, LVS traced | met |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC a mode | built from the final databases and read back by `make handoff-check`, all passed | met |
| coverage, lines and branches | at least 90% | 100% at both levels (sign-off) | met |

## Status

Release 1.0 is the signed-off release: its release run gave SIGNOFF PASS on `obc_tile` (28 checks
passing) and on `obc_top` (30) (`runs/release.rst`).

The RTL, constraints and flow at this commit are release 1.2's, which is not signed off yet.
Release 1.2 mends three defects at the top's ports (the fill port took one fill every second cycle,
a snapshot requested at the end of a core reset returned the capture from before it, and an APB
access held through an APB reset completed with the response from before it), and its `shift` SDCs hold
`scan_en` at 1 on the scan flops rather than on the port, so that OpenSTA times the registers behind
the clock gates; at the top the reset ports also get the `shift` input budget. The top bench has a
check for each defect that fails on the old RTL (`runs/port_defects.rst`). On the databases of
runs tile-1.2 and top-1.2-3, `signoff run --release` gave SIGNOFF PASS on `obc_tile` (28 checks
passing) and on `obc_top` (30), and every own check of `make signoff` passed, the flat clock skew
included (93.2 ps at SS). The top's third ECO round holds that skew: it delays the SRAM clocks and
registers that the flat check reads early. Release 1.2 is signed off only when one `make signoff`
run from a clean checkout passes, and none has finished: top-1.2-3 comes from a build folder kept
across sessions, whose first two ECO rounds' stamps were renewed by hand when their make inputs
changed. `signoff/pending` is empty, since no check fails on the present databases.

Release 1.1's closure flow (the clock trunk routed and fixed first, the leaf trees balanced and the
design repaired at global route, one detailed route and one ECO stage) was `make signoff`'s flow up
to release 1.2, which runs the ECO stage three times.
Its databases gave SIGNOFF PASS at both levels on release 1.0's RTL (run top-1.1-3-eco-2 in
`runs/top_closure.rst`), but its release run was not made before the RTL changed
(`runs/release.rst`, Release 1.1). Release 1.0 is rebuilt from commit e20729a, whose `make signoff`
runs six ECO rounds at `TOP_THREADS=12`. Copies of that release's route and ECO scripts stay in
`flow/obc_top/release-1.0/`, outside the build and CI; they run only in a checkout of e20729a.

Open in the design and its checks (details in `runs/release.rst`, Release 1.0's known weaknesses,
and `runs/port_defects.rst`):

- No `make signoff` run from a clean checkout of release 1.2 has finished. One from commit
  aea56e4, continued after a stop from its saved stages, rebuilt tile-1.2 and top-1.2-3's final
  database byte for byte and gave SIGNOFF PASS on `obc_tile` and `obc_top` and passed the scan,
  four-state and flat-timing checks; its remaining own checks had not run at this commit
  (`runs/port_defects.rst`).
- Flat hold at FF is +3.4 ps on top-1.2-3, inside `u_tile0` (`u_quat/matrix[166]_reg` to a
  register of `u_rotate`), against +6.1 ps for the tile alone at sign-off. The flat skew at SS
  (93.2 ps) is now set by `u_tile7`'s earliest registers, which the third ECO round cannot move.
- The tile's Liberty views give no `max_transition`, so sign-off judges no slew at a tile pin.
- The four-state simulation (`make xcheck`) runs on the RTL, not on a run's netlists.
- The shift SDC leaves hold between `clk` and `pclk` untimed, and the resets' release untimed for
  hold, as `func` does.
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
top-eco top-eco2 top-eco3`; `make top-final` then takes the third ECO round's database (`flow/README.rst`,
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
