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

**The RTL repairs of this revision are in commit `0b2df5b`, and the
layout of commit `caa5aba` is built from them. `lcu_slice` is signed
off again; `lcu` is not, and the ECO has no routed layout on the new base.**
The sign-off command ran on the build of that commit, one level at a time:
the slice (runs s21 and s21r), then the top (t36). Their records are in
`runs/signoff/`, their figures in `runs/signoff.csv`.

| level | verdict | open or failed |
|---|---|---|
| `lcu_slice` | **SIGNOFF PASS** in s21r (`--record`), 27 checks passed; s21 failed only the record, whose gather figure and power follow the new workload | none |
| `lcu` | not signed off: the whole run t36 had reached its IR check when this was written; 19 checks had passed (lock, design, size, structure, placement, grid, bench, equiv, crossings, parasitics, corners, rtl, macros, coverage, gatesim, power, LVS among them) | failed: electrical (2 pins over the slew limit); open: setup at SS -86.7 ps over 1,868 endpoints, feed outputs -52.3 ps over 99, IR ('tool:' rows), goals (gather 2.88, stream 127.34, die 170,238 um2) |
| `lcu` ECO (`lcu_eco`) | not run: the ECO on t36 does not route (run e12) | the moved feed band in the east margin overflows (3,338 tracks at incremental global route), and detailed routing held at about 3,900 violations after 19 iterations, so the ECO was stopped; the ECO of release 1.1 (e11) was laid on t32 |

What changed since release 1.1 (commit `d22a4c2`), each with a bench run
that fails on the RTL before its repair (`doc/testbench.rst`):

- The drain grant count is sized from every source of grants, so a drain
  pixel transpose whose beats come late completes (`drain_late`).
- IRQ_STATUS ignores the counts' step to zero after either reset, for any
  reset length (`axi_short_reset`).
- A drain group transpose grants the next group's first rows ahead, so
  GROUP 8 takes a group every 16 cycles in both directions (`drain_groups`,
  66.06 bytes a cycle).
- A read beat that cannot go in one pass is split into the fewest lane sets
  that share a pass, so contiguous reads from inside a block run at 64.50
  bytes a cycle in both directions (4.06 before, `partial_reads`).
- A PAIRS bit in W_LANE and R_LANE places lanes 2k and 2k+1 as the halves
  of one 16-byte unit, so NHWC with 17 to 64 one-byte channels converts to
  and from 16-channel blocks in one descriptor (`nhwc_blocks`, 128 bytes a
  cycle for 32 channels).
- Group transposes below GROUP 8 keep their rate (`group_rates` fails, a
  listed miss): the bank macros have no byte write mask, so each of their
  pieces is read and written back, which bounds them at 8 G bytes a cycle.
- The workload's gather figure now includes the gathers with partial blocks
  and reads 2.88 bytes a cycle, so the gather goal is open.
- The top's east margin grows from 30 to 36 um for the read issue's new
  cells, and the die to 376.65 by 451.98 um; the top's route takes out the
  nets that its first route leaves in violation and routes them again
  (`runs/top_closure.rst`).

## Targets and measured results

Figures come from the sign-off runs s21r (slice) and t36 (top) on the build
of commit `caa5aba`, and from the own checks on the same databases, unless a
cell names another run. Timing is at SS with 5% OCV and 25 ps setup
uncertainty, hold at FF.

| target | limit | slice (s21r) | top (t36) |
|---|---|---|---|
| setup, core_clk 833 ps | at least 0 | +3.0 ps | -86.7 ps (1,868 endpoints, 28.12 ns), feed outputs -52.3 ps (99); flat -84.7 ps |
| hold at FF | at least 0 | +3.9 ps | pass; flat +7.3 ps |
| shift mode setup and hold | at least 0 | pass | pass; flat +80.1 and +8.8 ps |
| slew, capacitance | Liberty and SDC limits | pass | **2 pins over** (0.339 ns against 0.32 on one net across `u_slice_1`) |
| detailed route | no violation | 0 | 0 in the flow (95 tracks over at global route) |
| LVS, DRC | clean | pass | LVS pass; DRC not reached when this was written |
| static IR drop | slice 0.6%, top 2.4% | pass | command: 3.045% (VDD) and 4.806% (VSS), its model of the slices' feed ('tool:' rows, retried on this run); own check with the slices' current spread: not run on t36 |
| clock insertion, flat | 595 ps (core_clk), 714 ps (axi_clk) | | 538.1 and 448.1 ps at SS |
| skew, flat | 100 ps | | **147.5 ps at SS (miss)**, **123.8 ps at FF (miss)** |
| slice clock pins | within 30 ps | | **42.1 ps at SS (miss)** |
| port registers to their clock's mean | 35 ps | | **43.8 ps at SS (miss)**, 27.7 ps at FF |
| SLVT share | at most 35% | 21.8% | 17.6% |
| power | | 88.9 mW | reported by the run (`runs/signoff.csv`) |
| placed cells | | 60,767 | 84,683 (flow) |
| stream rate | 128 bytes a cycle | 127.34 (bench `workload`, six tiles of 256 beats each way) | |
| gather rate | at least 64 bytes a cycle | **2.88** (GROUP 1 transpose; see Open items) | |
| feed latency | at most 9 cycles | 8 | |
| coverage | 90% of lines and branches | pass | 99.9% lines, 99.6% branches |
| die area | goal at most 158,300 um2 | slice 287.5 by 89.64 um | **170,238 um2** |

The revised floorplan's ECO was not laid out on this top (run e12, see Open
items); its last figures are those of release 1.1 on the previous RTL.

`runs/runs.csv` holds every run that decided something, with its stage,
slack, overflow, router violations and area, and `runs/` a record of each.

## Closed

- `lcu_slice` is signed off again on this revision: SIGNOFF PASS in s21r,
  27 checks passed, setup at SS +3.0 ps, hold at FF +3.9 ps
  (`runs/signoff/lcu_slice_s21r.txt`). Its first whole run, s21, failed only
  on the record, whose gather figure and power follow the new workload.
- The repairs of the drain hang, the interrupt status after a short AXI
  reset, the GROUP 8 drain rate, the reads from inside a block (64.50 bytes a
  cycle) and the NHWC conversions to and from 16-channel blocks, each with a
  bench run that fails on the RTL before it (`tests/run_bench.sh`: 23 of 24
  runs pass, `group_rates` is the listed miss).
- The top routes with no router violation at 95 tracks over at global
  route, after its east margin grew to 36 um and its route took a second
  pass over the nets that the first left in violation.
- Feed latency (8 cycles) and the stream rate's shape, 127.34 bytes a cycle
  over six tiles of 256 beats in each direction.

## Open items

`signoff/pending` lists every known miss with its figure and cause. In short:

- The gather goal: 2.88 against 64 bytes a cycle. Group transposes below
  GROUP 8 release pieces that no later group completes, and the bank macros
  have no byte write mask, so each piece is read, merged and written back
  through the bank's single port. That bounds them at 8 G bytes a cycle, and
  they run at 2.88 to 19.50 (GROUP 1 to 7). The bench run `group_rates`,
  which asks the former figure of 128 G / (G + 8), fails and stays in as a
  listed miss, outside the sign-off command's extra runs (whose mutation
  check needs every run to pass). NHWC with 20 one-byte channels to NCHW
  gives 18.57, aligned beats whose lanes of one number read one slice need
  four passes (R_LANE 32, R_SLICE 8: 32.4), and misaligned reads with some
  bank masks run below 64 (60.7 and 43.1 measured).
- Top setup at SS: -86.7 ps over 1,868 endpoints (TNS 28.12 ns) and the
  feed outputs -52.3 ps over 99, against -61.5 ps and -4.1 ps on the RTL of
  release 1.1; no repair was tried on t36.
- Top slew: one net that the routed repair left with an x1 driver across
  `u_slice_1` is 19 ps over the slew limit.
- The flat clock targets at SS: skew 147.5 ps against 100, the slice clock
  pins 42.1 ps apart against 30, and port registers up to 43.8 ps from their
  clock's mean against 35. The tree left the slice pins spread before the
  balance stage, which added one buffer to `u_slice_0` alone
  (`build/lcu/logs/4_2_balance.log`); no fix was tried.
- Top IR drop (a 'tool:' row, retried on this run): the command feeds each
  slice's whole current into the top's grid at the slice's centre line and
  reads 3.045% (VDD) and 4.806% (VSS) against 2.4%. `make check-ir-spread`,
  which spreads the slices' currents, stands in; it needs the top's whole
  run and was not run on t36.
- The revised floorplan's ECO does not route on this top: its moved feed
  band lies beside the read issue's new cells in the east margin, global
  routing of the moved nets leaves 3,338 tracks over, and detailed routing
  held at several thousand violations (run e12). It has no sign-off run on
  this revision.
- The die is 170,238 um2 against the goal of 158,300 um2, and the stream
  rate 127.34 against 128 bytes a cycle (`doc/plan.rst`).
- The locked budget of 333 ps binds the vector ports in mode func, where the
  revision asks for 410 ps; `make check-eco-budgets` stood in on the ECO of
  release 1.1.
- CI: `.ci/run` from a clean clone of this revision was started and stopped after its bench and coverage checks passed, to keep the machine's memory for the top's sign-off run; it has not run to its end on this revision (its last pass was on commit `b8d78df`).
- The release bars (`signoff run --release`), which allow no open item,
  were not run.

## RTL

The last change to `rtl/` is commit `0b2df5b`. Its workload figures (bench
`workload`) are a stream rate of 127.34 bytes a cycle over the workload's six
tiles of 256 beats in each direction, a gather rate of 2.88 bytes a cycle
(the lowest of the gathers with partial blocks, a GROUP 1 transpose; reads
from inside a block give 64.50, NHWC with 20 channels to NCHW 18.57 over six
chunks) and a feed latency of 8 cycles. The slice outline is 287.5 by 89.64
um and the die 376.65 by 451.98 um (`doc/plan.rst`, which gives the reasons
for the growth from the outline of the first freeze).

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
machine a whole sign-off run takes about 40 minutes for the slice and 85
for the top or the ECO at six jobs, most of it in the timing audit and DRC,
and the top's and the ECO's runs need the machine's memory to themselves.
