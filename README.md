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

**The RTL of this revision is in commit `43892f8`, and the layout of commit
`9f1cf37` (run t48) is built from it. `lcu_slice` is signed off (s25).
`lcu` is not: setup at SS misses by 79.4 ps, one pin is over the slew
limit, the command's IR model of the slices reads over its limit (a 'tool:'
row), and the goals stay open. The revised floorplan's ECO was not run on
this top; it did not route on the tops before it (e12 to e14).**
The sign-off command ran on the build of commit `9f1cf37`: the slice in s25,
then the top in t48s beside it, whose power and IR checks take the slice's
power from s25. Their records are in `runs/signoff/`, their figures in
`runs/signoff.csv`.

| level | verdict | open or failed |
|---|---|---|
| `lcu_slice` | **SIGNOFF PASS** in s25 (`--record`), 27 checks passed, on the RTL of commit `43892f8`; also in s23r and s24 on earlier RTL, with the same slice layout | none |
| `lcu` | SIGNOFF FAIL in t48s (`--record`), 25 checks passed | open: setup at SS -79.4 ps over 258 endpoints (5.2 ns) and feed outputs -23.0 ps over 133 (1.4 ns); IR with the slices' power 3.08% (VDD) and 4.94% (VSS), 'tool:' row; goals (stream 127.17, gather 15.17, die 170,238 um2). Failed: electrical, one pin over the slew limit (load_slew64765/A, 0.342 ns at SS against 0.32) |
| `lcu` ECO (`lcu_eco`) | not run on t48: the ECO did not route on t36, t41 and t43e (e12 to e14), and t48's east margin holds the same read issue | the moved feed band in the east margin overflowed (5,676 tracks at incremental global route on t43e) |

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

Figures come from the sign-off runs s25 (slice) and t48s (top), and from the
own checks on the same databases (`runs/signoff/own_checks_t48.txt`), unless
a cell names another run. Timing is at SS with 5% OCV and 25 ps setup
uncertainty, hold at FF.

| target | limit | slice (s25) | top (t48s) |
|---|---|---|---|
| setup, core_clk 833 ps | at least 0 | +5.7 ps | -79.4 ps (258 endpoints, 5.2 ns), feed outputs -23.0 ps (133, 1.4 ns); flat -83.1 ps |
| hold at FF | at least 0 | +3.9 ps | pass; flat +4.8 ps |
| shift mode setup and hold | at least 0 | pass | pass; flat +92.3 and +4.8 ps |
| slew, capacitance | Liberty and SDC limits | pass | **one pin over**: load_slew64765/A 0.342 ns at SS (0.32) |
| detailed route | no violation | 0 | 0 in the flow (210 tracks over at global route) |
| LVS, DRC | clean | pass | LVS pass; DRC pass (350 of 1,748 windows drawn) |
| static IR drop | slice 0.6%, top 2.4% | pass | command, with the slices' power: 3.076% (VDD) and 4.940% (VSS), its model of the slices' feed ('tool:' row); own check with the slices' current spread not run on t48 (1.244% and 1.263% on t43e) |
| clock insertion, flat | 595 ps (core_clk), 714 ps (axi_clk) | | 580.1 and 496.3 ps at SS |
| skew, flat | 100 ps | | **132.2 ps at SS** (staging macro to the slices' bank macros), 82.8 ps at FF |
| slice clock pins | within 30 ps | | 5.4 ps at SS, 9.7 ps at FF |
| port registers to their clock's mean | 35 ps | | 21.2 ps at SS, 17.3 ps at FF |
| SLVT share | at most 35% | 20.5% | 17.4% |
| power | | 91.2 mW | 452.0 mW with the slices at 91.18 mW each |
| placed cells | | 58,880 (own check, taps and fill left out) | 107,495 (own check, taps and fill left out) |
| stream rate | 128 bytes a cycle | 127.17 (bench `workload`, six tiles of 256 beats each way) | |
| gather rate | at least 64 bytes a cycle | **15.17** (GROUP 1 transpose; see Open items) | |
| feed latency | at most 9 cycles | 8 | |
| coverage | 90% of lines and branches | pass | pass |
| die area | goal at most 158,300 um2 | slice 287.39 by 89.64 um | **170,238 um2** |

`runs/runs.csv` holds every run that decided something, with its stage,
slack, overflow, router violations and area, and `runs/` a record of each.

## Closed

- `lcu_slice` is signed off on this revision: SIGNOFF PASS in s25, 27
  checks passed, setup at SS +5.7 ps, hold at FF +3.9 ps
  (`runs/signoff/lcu_slice_s25.txt`).
- The repairs of the drain hang, the interrupt status after a short AXI
  reset, the GROUP 8 drain rate, the reads from inside a block (64.50 bytes a
  cycle under every mask of `masked_partial_reads`, two passes a beat under
  any masks), the NHWC conversions to and from 16-channel blocks, the group
  transposes below GROUP 8 (128 G / (G + 8) or more) and contiguous input to
  a misaligned destination under the masks of `masked_misaligned_writes` (64
  or more), each with a bench run that fails on the RTL before it.
  `tests/run_bench.sh` passes all 27 runs, and `tests/run_depth16.sh` its 7
  runs at merge depths 16 and 40.
- The top routes with no router violation, 210 tracks over at global route.
- Feed latency (8 cycles).
- Hold buffers that setup pays for are taken out of the routed top in rounds
  (407 on t48), which took the descriptor register's hold chains off the
  setup list (`runs/top_closure.rst`).
- CI: `.ci/run` from a clean clone of commit `725f562`, the RTL and flow of
  this layout but its last stage, passed with an empty HOME
  (`runs/signoff/ci_725f562.txt`).

## Open items

`signoff/pending` lists every known miss with its figure and cause. In short:

- Top setup at SS: -79.4 ps over 258 endpoints (TNS 5.2 ns) and the feed
  outputs -23.0 ps over 133 (t48s), against -102.5 ps over 484 and -14.5 ps
  over 19 on t43e. The worst paths run from the `arr_drain_valid` pin, at the
  middle of the east edge with 375 ps of outside delay, some 340 um west to
  the transpose issue's window state; behind them come the read issue's
  picks, the feed outputs, the read generator's lanes and the write issue's
  pointer into the slices' `wp_addr` (`runs/top_closure.rst`). In this
  revision: the clock of the write issue's registers (t37 to t39), a skid
  behind the write issue's pass register (t42), the hand-over flags taken a
  cycle late (t43), the trim of hold buffers (t43t, t48) and a select of the
  transpose issue's registers by the drain acceptance at the registers (t44,
  t46), which took the `arr_drain_valid` paths off the list but overflowed
  the middle channel's east mouth in both placements and was taken back.
- One pin over the slew limit at the top: load_slew64765/A at 0.342 ns at SS
  against 0.32, on a net that the routes take 234 um round the middle
  channel's east mouth for two pins 31 um apart. The flow's extraction reads
  0.305 ns there; its SLVT driver (stage `5_6_slew_swap`) took it from
  0.358 ns. A stronger driver with a new route was not tried.
- The flat core_clk skew at SS is 132.2 ps against 100 (82.8 ps at FF), from
  the staging macros to the slices' bank macros; it was 95.9 ps on t43e.
- The gather goal: 15.17 against 64 bytes a cycle. The corner turn takes a
  group of G channels in G + 8 cycles through the staging macro's single
  port, so group transposes below GROUP 8 run at 128 G / (G + 8) (14.22 to
  59.73 for GROUP 1 to 7), which the goal's 64 does not allow for; the bench
  measures 15.17 to 62.06. NHWC with 20 one-byte channels to NCHW gives 25.60,
  aligned beats whose lanes of one number read one slice need four passes
  (R_LANE 32, R_SLICE 8: 32.38).
- Top IR drop (a 'tool:' row, retried with the command's version 1.6d on
  t43e and in t48s): the command feeds each slice's whole current into the
  top's grid at the slice's centre line and reads 3.076% (VDD) and 4.940%
  (VSS) against 2.4%. `make check-ir-spread`, which spreads the slices'
  currents, stands in; it was not run on t48 for lack of time and read 1.244% and 1.263% on t43e (`runs/ir_spread.rst`).
- The revised floorplan's ECO has no layout or sign-off run on this
  revision: it did not route on t36, t41 and t43e (e12 to e14), since its
  moved feed band lies beside the read issue's cells in the east margin, and
  it was not run on t48.
- The die is 170,238 um2 against the goal of 158,300 um2, and the stream
  rate 127.17 against 128 bytes a cycle (`doc/plan.rst`).
- The locked budget of 333 ps binds the vector ports in mode func, where the
  revision asks for 410 ps; `make check-eco-budgets` stood in on the ECO of
  release 1.1.
- Mutation survivors (`runs/mutants.rst`, last in the CI run on commit
  `725f562`): the slice's draw keeps the ridden-head term of the read map's
  tail enable and three more, and the top's a bit of the pass planner's
  head-row OR tree, a route select of the beat planner and `queue_all_port`.
  The contiguous-read flag with the PAIRS bit has no rate test.
- The release bars (`signoff run --release`), which allow no open item,
  were not run.

## RTL

The last change to `rtl/` is commit `43892f8`. Its workload figures (bench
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
