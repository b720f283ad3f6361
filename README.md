# Oxtongue-LCU

Oxtongue-LCU is the tensor layout converter of an NPU tile. It sits between
the tile's vector unit and its systolic array, takes tensors as 128-byte beats
from one side, writes them into a 64 KB ping-pong tile buffer in the order
that the target layout needs, and reads them out on the other side. It
converts among NCHW, NHWC and blocked layouts at byte granularity, at 1.2 GHz
in ASAP7. The block is the top level `lcu` and four instances of the hardened
partition `lcu_slice`, with 32 bank macros in the slices and four staging
macros at the top.

![routed top t50: slices blue, staging macros red, standard cells grey](doc/images/lcu_routed.png)

## Status

**The RTL of this revision is in commit `fbe19e7`, whose synthesized top is
the netlist of commit `a22302b`. The layouts are the slice of s22r and the
top t50, both rebuilt at commit `c7f73bc`, whose slew stages also repair the
tree of the scan_mode port. `lcu_slice` is signed off: SIGNOFF PASS in s27
on that build. `lcu` is not signed off: setup at SS misses by 58.1 ps, the
top has more cells than 1.5 times its planned size (a 'limit:' row), the
command's IR model of the slices reads over its limit (a 'tool:' row), and
the goals stay open. The revised floorplan's ECO does not route on this top
(e15).**
The sign-off command ran on the build of commit `c7f73bc`: the slice in
s27, and the top in t50s, whose power and IR checks take the slice's power
from s27. Their records are in `runs/signoff/`, their figures in
`runs/signoff.csv`. The bench of commit `609498b` adds a stream to the run
`hazards`, with which CI passed on that commit; the layouts do not depend on
the bench.

| level | verdict | open or failed |
|---|---|---|
| `lcu_slice` | SIGNOFF PASS in s27 (`--record`), 27 checks passed, on the build of commit `c7f73bc` | none; setup +5.7 ps, hold +3.9 ps |
| `lcu` | SIGNOFF FAIL in t50s (`--record`), 24 checks passed | open: setup at SS -58.1 ps over 212 of 42,634 endpoints (3.56 ns) and feed outputs -2.8 ps over 8 of 2,229 (0.011 ns); IR with the slices' power 3.076% (VDD) and 4.941% (VSS), 'tool:' row; goals (stream 127.34, gather 15.17, die 170,238 um2); cells 90,763 against 78,000 ('limit:' row). Failed only on the pending row of the seven scan_mode pins, which t50 repairs and which is gone since |
| `lcu` ECO (`lcu_eco`) | no layout: e15 on t49 stopped at 22,564 router violations, as e12 to e14 on the tops before; not run on t50, which differs from t49 only in the scan_mode net | the moved feed band in the east margin overflows (6,704 tracks at incremental global route) |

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
  written whole without a read. The write issue keeps a table of the 4,096
  blocks of a half that the descriptor has written, so group transposes
  below GROUP 8 take a group in G + 8 cycles in any order of rows, 15.17 to
  62.06 bytes a cycle for GROUP 1 to 7 against the figure 128 G / (G + 8)
  (`group_rates`, 2.88 to 19.50 before; `falling_group_rates`, falling and
  column order, 2.78 to 17.09 and 3.30 before).
- The pieces of beats that the bank masks split chain as those of one-pass
  beats do, and a contiguous misaligned beat that starts a row takes the
  split that puts lane 15 in its second pass, so contiguous input to a
  misaligned destination from the start of a row runs at 63.02 to 65.27
  bytes a cycle under every mask of `masked_misaligned_writes` and
  `misaligned_any_masks` (16.2 and 40.0 before). From inside a row it does
  not (see Open items).
- For timing, the write issue's queue takes its free entry whenever a pass
  waits, a skid behind its pass register takes the push off the enables of
  its wide registers, and both hand-over flags are registers worked out a
  cycle ahead beside their sources, so a stream loses no more at a
  hand-over than before (`handover_loss`: 10 cycles over 11 hand-overs in
  feed and 20 in drain; workload 127.34 bytes a cycle).
- The top's east margin is 36 um wide for the read issue's cells, and the
  die 376.65 by 451.98 um; the top's route takes out the nets that its first
  route leaves in violation and routes them again, the balance stage keeps
  the staging macros' clock within 90 ps of the slices' bank macros, and a
  last stage routes again, with a strong driver, a net still near the slew
  limit. Both slew stages judge the nets of the scan_mode port, which the
  flow's constraints hold constant, as sign-off does (`runs/top_closure.rst`).

## Targets and measured results

Figures come from the sign-off runs s27 (slice) and t50s (top), and from
the own checks on the same databases (`runs/signoff/own_checks_t50.txt`),
unless a cell names another run. Timing is at SS with 5% OCV and 25 ps
setup uncertainty, hold at FF.

| target | limit | slice | top (t50s) |
|---|---|---|---|
| setup, core_clk 833 ps | at least 0 | +5.7 ps | -58.1 ps (212 endpoints, 3.56 ns), feed outputs -2.8 ps (8, 0.011 ns); flat -51.3 ps |
| hold at FF | at least 0 | +3.9 ps | +7.8 ps; flat +6.9 ps |
| shift mode setup and hold | at least 0 | pass | pass; flat +35.9 and +7.7 ps |
| slew, capacitance | Liberty and SDC limits | pass | pass (seven pins of the scan_mode tree over on t49) |
| detailed route | no violation | 0 | 0 in the flow (119 tracks over at global route) |
| LVS, DRC | clean | pass | LVS pass; DRC pass (350 of 1,748 windows drawn) |
| static IR drop | slice 0.6%, top 2.4% | pass | command, with the slices' power: 3.076% (VDD) and 4.941% (VSS), its model of the slices' feed ('tool:' row); own check with the slices' current spread: 1.477% (VDD) and 1.453% (VSS) |
| clock insertion, flat | 595 ps (core_clk), 714 ps (axi_clk) | | **597.1 ps** at SS (u_slice_3's bank macros), 526.7 ps; 401.7 and 324.1 ps at FF |
| skew, flat | 100 ps | | 89.5 ps at SS, 54.2 ps at FF (132.2 ps at SS on t48) |
| slice clock pins | within 30 ps | | 26.1 ps at SS, 14.9 ps at FF |
| port registers to their clock's mean | 35 ps | | 26.4 ps at SS, 16.8 ps at FF |
| SLVT share | at most 35% | 20.5% | 16.8% |
| cells, synthesized | at most 1.5 times the plan | pass | **90,763** against 78,000 (52,000 planned) |
| power | | 91.2 mW | 461.44 mW in t50s, with the slices at 91.19 mW each |
| placed cells | | 58,880 (own check, taps and fill left out) | 125,827 (own check, taps and fill left out) |
| stream rate | 128 bytes a cycle | 127.34 (bench `workload`, six tiles of 256 beats each way) | |
| gather rate | at least 64 bytes a cycle | **15.17** (GROUP 1 transpose; see Open items) | |
| feed latency | at most 9 cycles | 8 | |
| coverage | 90% of lines and branches | pass | pass |
| die area | goal at most 158,300 um2 | slice 287.39 by 89.64 um | **170,238 um2** |

`runs/runs.csv` holds every run that decided something, with its stage,
slack, overflow, router violations and area, and `runs/` a record of each.

## Closed

- The repairs of the drain hang, the interrupt status after a short AXI
  reset, the GROUP 8 drain rate, the reads from inside a block (64.50 bytes a
  cycle under every mask of `masked_partial_reads`, two passes a beat under
  any masks), the NHWC conversions to and from 16-channel blocks, the group
  transposes below GROUP 8 in any order of rows (128 G / (G + 8) or more),
  contiguous input to a misaligned destination from the start of a row under
  every mask tried (64 or more) and the cycles lost at hand-overs, each with
  a bench run that fails on the RTL before it. `tests/run_bench.sh` passes 29
  of its 30 runs (`misaligned_any_masks` is the listed miss), and
  `tests/run_depth16.sh` 9 of its 11 (the same run at merge depths 16 and
  40).
- The flat core_clk skew: 89.5 ps at SS against 100 (132.2 ps on t48).
- The top routes with no router violation, 119 tracks over at global route.
- Feed latency (8 cycles).
- Slew and capacitance at the top: the seven pins of the scan_mode tree on
  t49 pass on t50.
- Mutation survivor 21 of the slice, which the stream added to `hazards`
  catches.
- CI: `.ci/run` from a clean clone of commit `609498b`, the RTL, flow,
  configuration and bench of this result, passed with an empty HOME in 16
  minutes (`runs/signoff/ci_609498b.txt`).

## Open items

`signoff/pending` lists every known miss with its figure and cause. In short:

- Top setup at SS: -58.1 ps over 212 endpoints (TNS 3.56 ns) and the feed
  outputs -2.8 ps over 8 (t50s, as in t49s), against -79.4 ps over 258 and -23.0 ps over
  133 on t48. The worst paths run from the write issue's pointer into the
  slices' `wp_addr`, the read issue's closing flag, the read and write
  issues' picks, the transpose issue's `ct_place` and the flags behind the
  table of written blocks (`runs/top_closure.rst`). In this revision: the
  clock of the write issue's registers (t37 to t39), a skid behind the write
  issue's pass register (t42), the hand-over flags (t43, t49), the trim of
  hold buffers (t43t, t48) and a select of the transpose issue's registers
  by the drain acceptance at the registers (t44, t46), which overflowed the
  middle channel's east mouth and was taken back.
- The top has 90,763 cells (buffers and ties aside) against 1.5 times its
  planned 52,000: the table of written blocks that the any-order rule of
  fresh blocks needs takes about 15,000 (a 'limit:' row).
- The flat core_clk insertion at SS is 597.1 ps against 595, at the bank
  macros of `u_slice_3`, whose clock pin the balance stage delays to meet
  the top's later registers. An earlier clock there would cost the worst
  setup path, into `u_slice_3/wp_addr`, as much, so no layout aimed at it.
- Contiguous input to a misaligned destination from inside a row under bank
  masks: 8.07 to 40.06 bytes a cycle at merge depth 16 for five of the six
  drawn starts inside a row and for W_BASE 343 (22.0 at depth 40), against
  64. The slice's write map and its chaining of pieces admit no two-pass
  split for many of those beats; meeting the figure needs a change of the
  slice.
- The gather goal: 15.17 against 64 bytes a cycle. The corner turn takes a
  group of G channels in G + 8 cycles through the staging macro's single
  port, so group transposes below GROUP 8 run at 128 G / (G + 8) (14.22 to
  59.73 for GROUP 1 to 7), which the goal's 64 does not allow for; the bench
  measures 15.17 to 62.06 in every order of rows. NHWC with 20 one-byte
  channels to NCHW gives 25.60, and aligned beats whose lanes of one number
  read one slice need four passes (R_LANE 32, R_SLICE 8: 32.38).
- Top IR drop (a 'tool:' row, retried with the command's version 1.6d on
  t43e and in t48s, t49s and t50s): the command feeds each slice's whole
  current into the top's grid at the slice's centre line and reads 3.076%
  (VDD) and 4.941% (VSS) against 2.4%. `make check-ir-spread`, which spreads
  the slices' currents, stands in and reads 1.477% and 1.453% on t50 (`runs/ir_spread.rst`).
- The revised floorplan's ECO has no layout or sign-off run on this
  revision: it did not route on t36, t41, t43e and t49 (e12 to e15), since
  its moved feed band lies beside the read issue's cells in the east margin,
  and it was not run on t50.
- The die is 170,238 um2 against the goal of 158,300 um2, and the stream
  rate 127.34 against 128 bytes a cycle (`doc/plan.rst`).
- The locked budget of 333 ps binds the vector ports in mode func, where the
  revision asks for 410 ps; `make check-eco-budgets` stood in on the ECO of
  release 1.1.
- Mutation survivors: in the slice, 95, 103, 104 and 108 (s27 and the CI
  run on commit `609498b`), and at the top `queue_all_port` (91, t50s and
  the same CI run) (`runs/mutants.rst`). The contiguous-read flag with the
  PAIRS bit has no rate test, nor has the write side's contiguous flag with
  PAIRS.
- The release bars (`signoff run --release`), which allow no open item,
  were not run.

## RTL

The last change to `rtl/` is commit `fbe19e7`. Its workload figures (bench
`workload`) are a stream rate of 127.34 bytes a cycle over the workload's six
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
