# Oxtongue-LCU

Oxtongue-LCU is the tensor layout converter of an NPU tile. It sits between
the tile's vector unit and its systolic array, takes tensors as 128-byte beats
from one side, writes them into a 64 KB ping-pong tile buffer in the order
that the target layout needs, and reads them out on the other side. It
converts among NCHW, NHWC and blocked layouts at byte granularity, at 1.2 GHz
in ASAP7. The block is the top level `lcu` and four instances of the hardened
partition `lcu_slice`, with 32 bank macros in the slices and four staging
macros at the top.

![routed slice: bank macros orange, standard cells grey](doc/images/lcu_slice_routed.png)

The design is not signed off. The slice `lcu_slice` is routed to GDS and its
whole sign-off run ends in `SIGNOFF PASS` (run s04). The top `lcu` reaches GDS
in a first pass that its global route could not close: it ends with 42,600
overflowing tracks and 530,105 router violations (run t05), and its whole
sign-off run fails on routing, DRC, LVS, reset crossings, extraction and the
checks that need it (`runs/top_first_route.rst`). RTL freeze is declared
below.

## Targets and measured results

Slice figures come from its whole sign-off run s04 (commit `484da9f`), top
figures from run t05 (commit `938c5b9`) and the runs named in
`runs/runs.csv`. Timing is at SS with 5% OCV and 25 ps setup uncertainty,
hold at FF with 8 ps.

| target | limit | measured | source |
|---|---|---|---|
| core_clk, slice | 833 ps, setup and hold | setup +7.5 ps, hold +7.8 ps, every mode and corner | sign-off s04 |
| core_clk, top | 833 ps | -29.7 ps after the clock tree; not timed after routing (the layout has router faults) | run t05 |
| stream rate | 128 bytes a cycle | 127.34 | bench `workload` |
| gather rate | at least 64 bytes a cycle | 65.02 | bench `workload` |
| feed latency | at most 9 cycles | 8 | bench `workload` |
| slice cells | planned 48,000 (estimate 24,000) | 36,443 synthesized, 54,433 placed | sign-off s04 |
| top cells | planned 52,000 (estimate 17,000) | 44,092 synthesized | synthesis, run t09 |
| SLVT share | at most 35% of cells | slice 16.4%, top 31.1% (first pass) | runs s03, t05 |
| slice utilization at start | 47% | 47.0% | floorplan |
| slice insertion delay | 300 ps (plan) | 224 ps at SS, skew 29.5 ps | sign-off s04 |
| top to slice clock pin | 250 ps (plan) | about 172 to 200 ps at SS | run t05 |
| static IR drop, slice | 3% per rail, shared with the top | 0.49% | sign-off s04 |
| outline | 1.2:1, north-south longer | 363.2 by 435.8 um | floorplan |
| channels between slices | at most 12 um | 11.7 um | floorplan |
| coverage | 90% of lines and branches | top 99.5% and 99.8%, slice 99.0% and 100% | `runs/coverage.rst` |

## Closed

- The slice: routed with no overflow and no router or DRC violation, and
  `SIGNOFF PASS` on its whole run (setup, hold, clocks, electrical, IR drop,
  LVS, DRC, equivalence, gate-level simulation, coverage and mutants).
- All twelve bench runs pass on the RTL, and lock, design, bench, coverage
  and mutants pass at both levels (`make ci`).
- The placed, scan-stitched slice is proved equivalent to its RTL in CI, and
  the floorplan and scan check and the early sign-off runs pass.
- Scan shift through every chain of the final slice and top netlists, and the
  four-state reset check of the RTL and the top netlist, pass
  (`runs/scan_and_xcheck.rst`).
- The feed latency goal (8 cycles against 9).
- The gather rate goal: 65.02 against 64 bytes a cycle (bench `workload`),
  with 20 channels as one pixel transpose and read-side transposes to NCHW
  (`runs/corner_turn.rst`).

## Open items

`signoff/pending` lists every known miss with its figure. In short:

- Top routing. Global routing of the top leaves 42,600 overflowing tracks,
  most in the west column between the staging macros of slices 2 and 1 and
  at the mouths of the channels, and the router stops with 530,105
  violations. Everything that needs a clean route fails at the top: timing,
  extraction, power, IR drop, DRC and LVS (`runs/top_first_route.rst`).
- Top reset crossings. In run t05 synthesis had folded the reset
  synchronizers' bypass multiplexer so that the raw reset pins reached 3,920
  registers beside their synchronizers even with scan_mode at 0. The bypass
  is now a unit that synthesis keeps whole, and the crossing check passes on
  the synthesized and the placed top (`runs/top_reset_bypass.rst`). The
  routed top has still to show it.
- The top's levels check fails: the slice's passing run judged its GDS before
  the merge script was mended, and the slice GDS has since been written again
  from the same layout, so the slice needs a whole run on that file.
- The gather rate is far below 64 bytes a cycle. A transpose whose channel
  count is not a multiple of 8 (20 channels) runs at 3.76, because its
  half-filled blocks overflow the four-entry merge tables of MERGE_DEPTH 16
  into read-modify-write flushes, and its released beats take 8 partial
  passes each. The INT8 transpose alone runs at 65.02 and the misaligned
  stream at 128.00 (`runs/stream_rates.rst`).
- The stream rate is 127.34 against 128: the drain stream loses about two
  cycles at each hand-over of a buffer half, and the feed stream one
  (127.58).
- Conversions to NCHW from NHWC or blocked layouts need a corner turn on the
  read side, which is not built.
- Flat timing and the clock and layout targets are run by `make flat-timing
  check-targets`; their figures on the first pass stand in `signoff/pending`.
- The I/O ECO has run only on the first pass (run e01). There the moved feed
  pins cost their outputs 134 ps of setup, and the repair of the moved nets,
  which judges them on global routes, did not win it back against the
  router's detours on that layout.

## RTL freeze

The RTL is frozen at commit `077b0f8` (the last change to `rtl/`, which
resets the AXI4-Lite write response). It was reopened once for pixel and read-side
transposes (`runs/corner_turn.rst`). Later RTL changes need a reason from a
report, a review or a failing test, and CI runs coverage from here on. The
reset synchronizers' scan bypass has changed since, on the crossing check of
run t05. The
slice outline is 279.9 by 89.6 um and the die 363.2 by 435.8 um.

## Revised floorplan

The revised tile floorplan is an ECO on the base's routed top, kept in
`eco/`: the vector ports' outside delay rises from 333 to 410 ps, and the
array feed pins move 80 um north along the east edge (`doc/integration.rst`).
It has its own sign-off configuration, `signoff/lcu_eco.toml`, with the same
locked limits and a `[frozen]` table, and has so far been tried only on the
faulty first pass of run t05 (`runs/eco_trial.rst`).

    make eco final-eco      # the ECO on build/lcu/results/6_final.odb, to GDS
    make signoff-eco        # its sign-off run and its own checks

The locked limits give the vector ports 333 ps in mode func, and there they
bind ahead of the configuration's own 410 ps entry, so the sign-off command
holds the ECO's constraints to 410 ps in mode shift alone. For mode func
`make check-eco-budgets` stands in: it reads back the constraints of both
modes on the ECO's layout and fails on any vector port under 410 ps.
`make check-eco-cells` holds the ECO to 4% of the top's cells and to an
unchanged clock tree, and `make equiv-eco` proves its netlist against the
RTL.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the self-checking top-level bench and our own SRAM models |
| `model/` | the reference model and its tests |
| `tests/` | bench scripts and test inputs (`tests/cases/`) |
| `flow/` | constraints by level and mode, floorplan, power grid, placement, scan |
| `eco/` | the I/O ECO on the routed top: its script, constraints and make include |
| `tools/` | everything that names a particular EDA tool, see `tools/README.rst` |
| `signoff/` | sign-off configurations, limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

The project needs the installed synthesis, place-and-route, simulation and
equivalence tools (named in `tools/README.rst`), OpenROAD, Verilator, KLayout's
Python module, the ASAP7 kit with OpenROAD-flow-scripts, and the `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff run` counts as signed off.

    make ci                 # the test command, which CI runs
    make final-slice        # slice to GDS
    make final-top          # top to GDS, with the routed slice's views
    make signoff            # both levels rebuilt, the sign-off command on each, the own checks
    make flat-timing check-targets   # flat timing across the levels and the plan's targets
    make images             # the pictures above, from the routed databases
    tests/run_bench.sh      # every bench run in Verilator

`make ci` runs the model's tests; lock, design, bench, coverage and mutants
at both levels; the slice through placement, its equivalence check against
the RTL, the floorplan and scan check with its bad input, a layout step fed a
dead constraint (which must fail); and the early sign-off runs of the placed
slice and of the synthesized top. It took 18 minutes on this machine for
commit `98dbcfb`, most of it in the mutation runs. `make signoff` runs
outside CI; a whole sign-off run takes about 40 minutes for the slice.
