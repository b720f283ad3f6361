# Oxtongue-LCU

Oxtongue-LCU is the tensor layout converter of an NPU tile. It sits between
the tile's vector unit and its systolic array, takes tensors as 128-byte beats
from one side, writes them into a 64 KB ping-pong tile buffer in the order
that the target layout needs, and reads them out on the other side. It
converts among NCHW, NHWC and blocked layouts at byte granularity, at 1.2 GHz
in ASAP7. The block is the top level `lcu` and four instances of the hardened
partition `lcu_slice`, with 32 bank macros in the slices and four staging
macros at the top.

![routed top: slices blue, staging macros red, standard cells grey](doc/images/lcu_routed.png)

## Status

The design is not signed off, and release 1.0 is not declared. The whole
sign-off run (`make signoff`) was made from a clean checkout of commit
`dd356fc`. It did not run to its end: the ECO's final stage stopped on its
router faults, and the ECO's sign-off run was stopped for time after the
top's had taken over two hours. The ECO's GDS, the hand-off views, a partial
sign-off run of the ECO and the own checks were then made in the same folder
from later commits, which change only the Makefile's list of own checks, the
ECO's extraction setting and the flat timing script
(`runs/signoff/whole_run_dd356fc.rst`). The verdicts:

| level | runs | verdict | what fails |
|---|---|---|---|
| `lcu_slice` | slice s15 | SIGNOFF FAIL | setup at SS by 3.9 ps on three exchange inputs, one port without a buffer, and the record (wire length 3.9% over the recorded run) |
| `lcu` | top t25 | SIGNOFF FAIL | setup at SS by 66 ps, IR drop, slew on ten scan inputs, levels (the slice's run), goals (stream rate, die area), record; clocks, sdc, constrained and exceptions stopped when the timing audit ran past the command's 60 minutes |
| `lcu` ECO | ECO e04 | no verdict (run stopped) | its detailed route rests with 6,392 violations around the moved feed pins; a partial run (`runs/signoff/lcu_eco_e04_partial.txt`) passes lock, design, size, structure, placement, grid, equivalence, crossings, frozen (7 of 7), macros and parasitics, and leaves slack, electrical, LVS (202 shorts) and routing open |

The top now routes with no router violation, and its LVS, routing,
parasitics, crossings, corners and power checks pass, but setup at SS misses
by 66 ps, ten scan inputs break the slew limit, and the static IR drop is
3.57% (VDD) and 4.76% (VSS) against 2.4%. The slice passed its whole run
before its vector pins moved to make the top routable (run s11, commit
`b9e5419`); after the move it misses setup by 3.9 ps. Every open item stands
in `signoff/pending` with its figure and cause.

## Targets and measured results

Figures come from the whole run of commit `dd356fc` (slice s15, top t25,
ECO e04) unless a row names another run. Timing is at SS with 5% OCV and
25 ps setup uncertainty, hold at FF.

| target | limit | slice (s15) | top (t25) | ECO (e04) |
|---|---|---|---|---|
| setup, core_clk 833 ps | at least 0 | -3.9 ps (3 endpoints) | -66.0 ps (677 endpoints), feed outputs -45.1 ps; flat -71.9 ps | -66.0 ps (868 endpoints), feed outputs -91.2 ps (404), on an extraction that keeps the router's faults |
| hold at FF | at least 0 | +3.9 ps | +2.6 ps | +6.6 ps (flow) |
| detailed route | no violation | 0 | 0 (13,670 before the track fix, run t18) | 6,392 |
| LVS | clean | passes | passes | 202 shorts |
| DRC | clean | passes | passes | not judged |
| static IR drop | slice 0.6%, top 2.4% | 0.51% | VDD 3.57%, VSS 4.76% | same grid |
| slew, capacitance | Liberty and SDC limits | pass | 10 scan inputs over 320 ps (444 ps) | 13 pins over at SS |
| port buffers | every port buffered | `wr_flush` unbuffered | `scan_out[3]` unbuffered | as the base |
| clock insertion, skew | 595 ps (core_clk), 714 ps (axi_clk), skew 100 ps, port registers 35 ps | 275 ps at SS, skew 28.3 ps, ports 16.2 ps | flat, own check: 553.3 and 477.4 ps, skew 149.2 ps at SS (82.8 at FF), port registers 56.5 ps at SS (30.1 at FF), slice clock pins 16.9 ps; the command's check timed out | frozen |
| power | | 96.0 mW | 472.3 mW, each slice counted at 96.0 mW | |
| SLVT share | at most 35% | 21.8% | 17.1% | |
| placed cells | | 60,766 | 91,330 outside the slices | 91,338 outside the slices |
| cells touched by the ECO | at most 4% | | | 1,158 (1.27%), clock tree unchanged (648 cells) |
| vector port budgets | 410 ps (ECO) | | | 2,310 of 2,310 at 410 ps in both modes (`check-eco-budgets`) |
| stream rate | 128 bytes a cycle | 127.34 (bench `workload`) | | |
| gather rate | at least 64 bytes a cycle | 65.02 | | |
| feed latency | at most 9 cycles | 8 | | |
| coverage | 90% of lines and branches | 100%, 100% | passes | |
| die area | goal at most 158,300 um2 | slice 287.5 by 89.64 um | 165,392 um2 | same |

`runs/runs.csv` holds every run that decided something, with its stage,
slack, overflow, router violations and area, and `runs/` a record of each.

## Closed

- The top routes with no router violation (runs t22, t23 and the whole run).
  8,463 of the 13,670 router faults of run t18 stood at the vector pins of
  the two mirrored slices, whose M6 pins lay 8 and 24 nm off the top's
  tracks. With the M6 tracks from 20 nm at both levels, the slices' corners
  on the 192 nm step of the M4 and M6 grids, and the vector pins in the bands
  beside the staging macros, global routing fell from 2,476 to 198
  overflowing tracks (`runs/top_routing.rst`).
- At the top, the whole run passes lock, design, size, structure, placement,
  crossings (the reset bypass), grid, equivalence, parasitics, macros,
  corners, power, LVS, routing, coverage, RTL and bench.
- The slice routes clean and passes LVS, DRC, IR drop (0.51%), power,
  gate-level simulation, equivalence, coverage and mutants in the whole run.
  Its whole run passed outright before the pin change (run s11).
- Hold at FF in both modes at both levels.
- The workload goals for gather rate (65.02 against 64 bytes a cycle) and
  feed latency (8 against 9 cycles).
- The corner turn's `fill_enable` mutant, which had survived, is caught by
  the bench's `transpose` run, and the other corner-turn survivor is worked
  out as not observable (`runs/mutants.rst`).
- `make ci` passes from a clean clone of commit `dd356fc` with an empty
  HOME (26 minutes on this machine).

## Open items

`signoff/pending` lists every known miss with its figure and cause. In short:

- Top setup at SS: -66.0 ps over 677 endpoints, worst from the slices'
  credit returns into the write issue and in the descriptor queue's address
  arithmetic, and -45.1 ps on 158 feed outputs through the east margin.
- Top IR drop: 3.57% (VDD) and 4.76% (VSS) against 2.4%, at the slices'
  centres, with the denser M8 and M9 grid (from 4.84% and 5.35%). The
  command's model feeds each slice's whole current into the middle of its
  straps. With the current spread as the slice draws it, `make
  check-ir-spread` gives 1.36% (VDD) and 1.31% (VSS), the slice's own 0.514%
  included (`runs/ir_spread.rst`).
- Top electrical: ten scan inputs over the slew limit, which the routed
  repairs do not buffer, and `scan_out[3]`, which the scan stitch joins to a
  flop's output net that also drives logic.
- Slice: setup at SS misses by 3.9 ps on three exchange inputs after the pin
  change, and `wr_flush` meets logic with no buffer. Holding the port nets
  and raising the routed margins mends the port and leaves -0.19 ps
  (run s14b), but the top built on that slice's views overflowed 3,723
  tracks and did not route (run t24), so the whole run keeps the slice of
  s12. The slice's record check fails, since the pin change lengthened its
  wires by 3.9%, and its open run leaves the top's levels check open.
- Global routing of the top still overflows by 198 tracks in the middle
  channel and at two channel mouths, although the detailed route clears
  them, and routability depends on the slice's views (run t24).
- The ECO: its detailed route rests with about 6,400 violations around the
  moved feed pins in the east margin (run e03), where the feed nets and
  their buffers crowd the 30 um margin.
- The stream rate is 127.34 against 128 bytes a cycle, and the die is
  165,392 um2 against the goal of 158,300 um2 (`doc/plan.rst`).
- No run of the top or the ECO has been recorded (`--record`), so their
  record checks cannot pass.
- The locked budget of 333 ps binds the vector ports in mode func, where the
  revision asks for 410 ps; `make check-eco-budgets` stands in there.
- The top's timing audit in mode func at SS ran past the command's 60
  minutes, so its clocks, sdc, constrained and exceptions checks stopped with
  an error. Flat, by the own check, the core_clk skew is 149.2 ps at SS
  against 100 and the port registers lie up to 56.5 ps from their clock's
  mean against 35; insertion and the slice clock pins meet their targets.
- Flat timing across the levels misses setup at SS by 71.9 ps in mode func.
  In mode shift it times only the registers that the timer reaches: the
  28,516 registers behind clock gates, whose test enable is held at 1 in
  shift, get no clock arrival there and are left out. The bad input of
  `check-targets` no longer plants one of its five faults.

## RTL freeze

The RTL is frozen at commit `9124835`, the last change to `rtl/`. Its
workload figures (bench `workload`) are a stream rate of 127.34 bytes a
cycle, a gather rate of 65.02 bytes a cycle and a feed latency of 8 cycles.
Later changes are to the bench, the constraints and the layout only. The
slice outline is 287.5 by 89.64 um and the die 371.25 by 445.5 um
(`doc/plan.rst`, which gives the reason for the growth from the outline of
the first freeze).

## Revised floorplan

The revised tile floorplan is an ECO on the base's routed top, kept in
`eco/`: the vector ports' outside delay rises from 333 to 410 ps, and the
array feed pins move 80.064 um north along the east edge
(`doc/integration.rst`). It has its own sign-off configuration,
`signoff/lcu_eco.toml`, with the same locked limits and a `[frozen]` table
that holds the ports, the logic, the clock tree, the placement, the pin
order and the outline to the base.

    make eco final-eco      # the ECO on build/lcu/results/6_final.odb, to GDS
    make signoff-eco        # its sign-off run and its own checks

The locked limits give the vector ports 333 ps in mode func, and there they
bind ahead of the configuration's own 410 ps entry, so the sign-off command
holds the ECO's constraints to 410 ps in mode shift alone. For mode func
`make check-eco-budgets` stands in: it reads back the constraints of both
modes on the ECO's layout and fails on any vector port under 410 ps.
`make check-eco-cells` holds the ECO to 4% of the top's cells and to an
unchanged clock tree, and `make equiv-eco` proves its netlist against the
RTL. Each of these own checks has a bad input that must fail
(`check-eco-cells-bad`, `check-eco-budgets-bad`).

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
| `doc/` | plan, interface, design review, testbench, integration notes |
| `runs/` | the run table (`runs/runs.csv`) and a record of each run that decided something |

## Building and testing

The project needs the installed synthesis, place-and-route, simulation and
equivalence tools (named with their versions in `tools/README.rst`),
OpenROAD, Verilator, KLayout's Python module, the ASAP7 kit with
OpenROAD-flow-scripts, and the `signoff` command, which is the project's
sign-off. Only `SIGNOFF PASS` from `signoff run` counts as signed off.

    make ci                 # the test command, which CI runs
    make final-slice        # slice to GDS
    make final-top          # top to GDS, with the routed slice's views
    make final-eco          # the ECO to GDS
    make handoff            # GDS, LEF, Liberty by corner, netlist, SPEF and SDC by mode, each level
    make signoff            # every level rebuilt, the sign-off command on each, the own checks
    make flat-timing check-targets   # flat timing across the levels and the plan's targets
    make check-ir-spread    # the top's IR drop with the slices' currents spread
    make images             # the pictures, from the routed databases
    tests/run_bench.sh      # every bench run in Verilator

`make ci` runs the model's tests; lock, design, bench, coverage and mutants
at both levels; the slice through placement, its equivalence check against
the RTL, the floorplan and scan check with its bad input, a layout step fed a
dead constraint (which must fail); and the early sign-off runs of the placed
slice and of the synthesized top. `make signoff` runs outside CI. On this
machine a whole sign-off run takes about 50 minutes for the slice and needs
the machine's memory to itself for the top and the ECO at four jobs.
