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

**The RTL of this revision is in commit `57401a5`, and the layout of commit
`3f55ce7` (run t43e) is built from it. `lcu_slice` is signed off (s23r).
`lcu` is not: setup at SS misses by 102.5 ps, the command's IR model of the
slices reads over its limit (a 'tool:' row), and the goals stay open. The
revised floorplan's ECO does not route on the new top (e14).**
The sign-off command ran on the build of commit `3f55ce7`: the slice in s23r
and the top in t43es, which overlapped in time, then the top's power and IR
checks alone (t43e_ir) beside the slice's run, whose power the top's IR
takes. Their records are in `runs/signoff/`, their figures in
`runs/signoff.csv`.

| level | verdict | open or failed |
|---|---|---|
| `lcu_slice` | **SIGNOFF PASS** in s23r (`--record`), 27 checks passed; also in s22r on the RTL of commit `4dc8543`, with the same slice layout | none |
| `lcu` | SIGNOFF FAIL in t43es (`--record`), 26 checks passed | open: setup at SS -102.5 ps over 484 endpoints (14.1 ns) and feed outputs -14.5 ps over 19; IR with the slices' power 3.08% (VDD) and 4.94% (VSS), 'tool:' row, t43e_ir; goals (stream 127.17, gather 15.17, die 170,238 um2). Failed: levels, because the slice's run beside it was s22r, on other inputs; the check alone beside s23r passes |
| `lcu` ECO (`lcu_eco`) | not run: the ECO on t43e does not route (run e14) | the moved feed band in the east margin overflows (5,676 tracks at incremental global route), and detailed routing stood at 13,156 violations in its 20th iteration |

What changed since release 1.1 (commit `d22a4c2`). Each repair has a bench
run that fails on the RTL before it (`doc/testbench.rst`).

- The drain grant count is sized from every source of grants, so a drain
  pixel transpose whose beats come late completes (`drain_late`).
- IRQ_STATUS ignores the counts' step to zero after either reset, for any
  reset length (`axi_short_reset`).
- A drain group transpose grants the next group's first rows ahead, so
  GROUP 8 takes a group every 16 cycles in both directions (`drain_groups`,
  66.06 bytes a cycle).
- A read beat that cannot go in one pass is split into the fewest lane sets
  that share a pass, and a contiguous beat that starts inside a block goes
  in two passes, one a row, whatever the masks, so contiguous reads from
  inside a block run at 64.50 bytes a cycle in both directions
  (`partial_reads`, 4.06 before; `masked_partial_reads`, 43.12 before, and
  43.34 to 58.51 before the row split under the drawn masks of that run).
- A PAIRS bit in W_LANE and R_LANE places lanes 2k and 2k+1 as the halves
  of one 16-byte unit, so NHWC with 17 to 64 one-byte channels converts to
  and from 16-channel blocks in one descriptor (`nhwc_blocks`, 128 bytes a
  cycle for 32 channels).
- A piece to a block that no earlier input of the descriptor wrote is
  written whole without a read, so group transposes below GROUP 8 take a
  group in G + 8 cycles, 15.17 to 62.06 bytes a cycle for GROUP 1 to 7 against
  the figure 128 G / (G + 8) (`group_rates`, 2.88 to 19.50 before).
- The pieces of beats that the bank masks split chain as those of one-pass
  beats do, so contiguous input to a misaligned destination runs at 64 bytes
  a cycle or more under the bank masks of `masked_misaligned_writes` (16.2
  before).
- For timing, the write issue's queue takes its free entry whenever a pass
  waits, a skid behind its pass register takes the push off the enables of
  its wide registers, and the hand-over of a half takes the read side's
  closing flag and the merge count a cycle late (stream rate 127.17 bytes a
  cycle, 127.34 before).
- The top's east margin is 36 um wide for the read issue's cells, and the
  die 376.65 by 451.98 um; the top's route takes out the nets that its first
  route leaves in violation and routes them again (`runs/top_closure.rst`).

## Targets and measured results

Figures come from the sign-off runs s23r (slice) and t43es (top), and from the
own checks on the same databases, unless a cell names another run. Timing is
at SS with 5% OCV and 25 ps setup uncertainty, hold at FF.

| target | limit | slice (s23r) | top (t43es) |
|---|---|---|---|
| setup, core_clk 833 ps | at least 0 | +5.7 ps | -102.5 ps (484 endpoints, 14.1 ns), feed outputs -14.5 ps (19); flat -98.3 ps |
| hold at FF | at least 0 | +3.9 ps | pass (+6.4 ps); flat +5.6 ps |
| shift mode setup and hold | at least 0 | pass | pass; flat +36.7 and +5.6 ps |
| slew, capacitance | Liberty and SDC limits | pass | pass |
| detailed route | no violation | 0 | 0 in the flow (21 tracks over at global route) |
| LVS, DRC | clean | pass | LVS pass; DRC pass (350 of 1,748 windows drawn) |
| static IR drop | slice 0.6%, top 2.4% | pass | command, with the slices' power (t43e_ir): 3.075% (VDD) and 4.940% (VSS), its model of the slices' feed ('tool:' row); own check with the slices' current spread: 1.244% and 1.263% |
| clock insertion, flat | 595 ps (core_clk), 714 ps (axi_clk) | | 534.6 and 467.6 ps at SS |
| skew, flat | 100 ps | | 95.9 ps at SS, 57.5 ps at FF |
| slice clock pins | within 30 ps | | 21.7 ps at SS, 12.8 ps at FF |
| port registers to their clock's mean | 35 ps | | 25.8 ps at SS, 24.7 ps at FF |
| SLVT share | at most 35% | 20.5% | 16.7% |
| power | | 91.2 mW | 451.2 mW with the slices at 91.18 mW each (t43e_ir) |
| placed cells | | 58,880 (own check, taps and fill left out) | 102,942 (own check, taps and fill left out) |
| stream rate | 128 bytes a cycle | 127.17 (bench `workload`, six tiles of 256 beats each way) | |
| gather rate | at least 64 bytes a cycle | **15.17** (GROUP 1 transpose; see Open items) | |
| feed latency | at most 9 cycles | 8 | |
| coverage | 90% of lines and branches | pass | pass |
| die area | goal at most 158,300 um2 | slice 287.39 by 89.64 um | **170,238 um2** |

`runs/runs.csv` holds every run that decided something, with its stage,
slack, overflow, router violations and area, and `runs/` a record of each.

## Closed

- `lcu_slice` is signed off on this revision: SIGNOFF PASS in s23r, 27
  checks passed, setup at SS +5.7 ps, hold at FF +3.9 ps
  (`runs/signoff/lcu_slice_s23r.txt`).
- The repairs of the drain hang, the interrupt status after a short AXI
  reset, the GROUP 8 drain rate, the reads from inside a block (64.50 bytes a
  cycle under every mask of `masked_partial_reads`), the NHWC
  conversions to and from 16-channel blocks, the group transposes below
  GROUP 8 (128 G / (G + 8) or more) and contiguous input to a misaligned
  destination under the masks of `masked_misaligned_writes` (64 or more),
  each with a bench run that fails
  on the RTL before it. `tests/run_bench.sh` passes all 27 runs, and
  `tests/run_depth16.sh` its 7 runs at merge depths 16 and 40.
- The top routes with no router violation, 21 tracks over at global route.
- Feed latency (8 cycles).
- The flat clock targets at both corners on t43e: core_clk skew 95.9 ps at
  SS, the slice clock pins 21.7 ps apart, port registers within 25.8 ps of
  their clock's mean (`make check-clocks`, `runs/signoff/own_checks_t43e.txt`).
- Slew and load at the top: the routed hold stage repairs them once more on
  the wires that the setup stage routed (run t43e), and the command's
  electrical check passes.
- CI: `.ci/run` from a clean clone of commit `dd8d73a`, the tree of this
  layout with the last bench cases, passed with an empty HOME
  (`runs/signoff/ci_dd8d73a.txt`; an earlier pass on commit `e7896f2` is in
  `runs/signoff/ci_e7896f2.txt`).

## Open items

`signoff/pending` lists every known miss with its figure and cause. In short:

- Top setup at SS: -102.5 ps over 484 endpoints (TNS 14.1 ns) and the feed
  outputs -14.5 ps over 19 (t43es), against -86.7 ps and -52.3 ps on t36. The
  worst paths run from the `arr_drain_valid` pin, at the middle of the east
  edge with 375 ps of outside delay, some 340 um west to the transpose issue's
  window state, which takes a drain beat in the cycle it arrives; behind them
  come a hold chain on the descriptor register where the descriptor queue's
  `axi_clk` registers meet a late `core_clk` register, the write and read
  issues' picks, the read generator's lanes, the queue's read multiplexer into
  the slices' `wp_addr` and the feed outputs (`runs/top_closure.rst`, runs t41
  to t43). Three attempts were made in this revision: the clock of the write
  issue's registers behind a staging macro's long clock wire (t37 to t39, on
  the previous RTL), a skid behind the write issue's pass register (t42) and
  the hand-over flags taken a cycle late (t43). The last two took TNS at
  global route from 317.7 ns (t41) to 21.9 ns.
- The gather goal: 15.17 against 64 bytes a cycle. The corner turn takes a
  group of G channels in G + 8 cycles through the staging macro's single
  port, so group transposes below GROUP 8 run at 128 G / (G + 8) (14.22 to
  59.73 for GROUP 1 to 7), which the goal's 64 does not allow for; the bench
  measures 15.17 to 62.06. NHWC with 20 one-byte channels to NCHW gives 25.60,
  aligned beats whose lanes of one number read one slice need four passes
  (R_LANE 32, R_SLICE 8: 32.38).
- Top IR drop (a 'tool:' row, retried on this run): the command feeds each
  slice's whole current into the top's grid at the slice's centre line and
  reads 3.075% (VDD) and 4.940% (VSS) against 2.4% (run t43e_ir, beside the
  slice's run s23r). `make check-ir-spread`, which spreads the slices'
  currents, stands in and reads 1.244% and 1.263% (`runs/ir_spread.rst`).
- The revised floorplan's ECO does not route on this top (run e14), as on
  t36 and t41 (e12, e13): its moved feed band lies beside the read issue's
  cells in the east margin, and the ECO's frozen placement gives it no room.
  It has no layout or sign-off run on this revision.
- The die is 170,238 um2 against the goal of 158,300 um2, and the stream
  rate 127.17 against 128 bytes a cycle (`doc/plan.rst`).
- The locked budget of 333 ps binds the vector ports in mode func, where the
  revision asks for 410 ps; `make check-eco-budgets` stood in on the ECO of
  release 1.1.
- Mutation survivors (`runs/mutants.rst`, last run on commit `24ae0ed`):
  the slice's draw keeps the ridden-head term of the read map's tail enable,
  which faulty copies in lanes 0 to 14 of slice 0 fail in `strides`, and the
  top's draw keeps a bit of the pass planner's head-row OR tree, a route
  select of the beat planner and the known `queue_all_port` term.
- The release bars (`signoff run --release`), which allow no open item,
  were not run.

## RTL

The last change to `rtl/` is commit `57401a5`. Its workload figures (bench
`workload`) are a stream rate of 127.17 bytes a cycle over the workload's six
tiles of 256 beats in each direction, a gather rate of 15.17 bytes a cycle
(the lowest of the gathers with partial blocks, a GROUP 1 transpose) and a
feed latency of 8 cycles. The slice outline is 287.39 by 89.64 um at the
required 47% start utilization, and the die 376.65 by 451.98 um
(`doc/plan.rst`, which gives the reasons for the growth from the outline of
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
machine a whole sign-off run took about 40 minutes for the slice (s23r, five
jobs, beside the top's run) and about 95 minutes for the top (t43es, six jobs),
most of it in the timing audit and DRC. The top's power and IR checks take
each slice's power from the slice's own run in the same build. With the run
s22r copied beside it, whose inputs differ from this build's in the top's RTL
and the slice's GDS file, t43es gave the slices no power
(`runs/top_closure.rst`). `make signoff` runs the slice's run before the
top's.
