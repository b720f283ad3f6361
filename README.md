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

**Release 1.1 is declared at commit `d22a4c2`. `lcu_slice` is signed off;
`lcu` and its ECO are not.** One `make signoff SIGNOFF_RECORD="lcu lcu_eco"`
from a clean clone of that commit, beside the project's lock, started at
22:06 UTC on 2026-12-22 (`runs/signoff/release_1_1.rst`): it rebuilt every
level from the RTL to GDS with the hand-off views, ran the sign-off command
on the slice (comparing its record), the top and the ECO (recording theirs),
then the own checks, ending at 01:53 UTC on 2026-12-23. Its verdicts:

| level | verdict | open or failed |
|---|---|---|
| `lcu_slice` | **SIGNOFF PASS**, 28 checks passed, lock and record among them | none |
| `lcu` | SIGNOFF FAIL, 26 checks passed (levels, clocks, sdc, constrained, exceptions, electrical, routing, LVS, DRC, mutants among them) | failed: ir (3.566% and 4.756%, the command's model of the slices' feed; its 'tool:' rows had been removed on an earlier retry and are back from commit `6ebdc4a`); open: setup at SS -61.5 ps over 2,831 endpoints, feed outputs -4.1 ps over 7, goals (stream rate 127.34, die area 165,392 um2) |
| `lcu` ECO (`lcu_eco`) | SIGNOFF FAIL, 27 checks passed (frozen 7 of 7, levels, equivalence, routing, LVS, DRC among them) | failed: ir (as the top); open: setup at SS -62.9 ps over 3,232 endpoints, the moved feed outputs -35.3 ps over 41, goals |

The own checks passed but two: flat timing misses setup at SS in mode func
by 68.8 ps (the top's misses), and the flat core_clk skew at SS is 101.1 ps
against 100 (93.3 ps in t26), a miss first seen in this run, on which no fix
was tried. Every open item stands in `signoff/pending` with its figure and
cause. The figures below come from this run and name its runs s20, t32 and
e11.

What changed since release 1.0: the slice keeps its port-buffer step, which
closes its setup (+3.0 ps) and buffers `wr_flush`, and the top is
synthesized and placed on the slice's views from before that step and takes
the final views from its clock tree on (`flow/lcu/lcu.mk`), which keeps a
top placement that routes (run t32, `runs/top_closure.rst`). The slice's
whole runs s20 and s20r (`runs/slice_closure.rst`) came first. With the
slice's run passing, the top's levels check passes too. The commits after
`d22a4c2` restore the IR rows, add the new pending rows and the run's
records and figures (`runs/signoff.csv`, recorded by the run) and notes, and
change no RTL, constraint or flow script.

## Targets and measured results

Figures come from the release 1.1 run of commit `d22a4c2`
(`runs/signoff/release_1_1.rst`), whose layouts are those of slice s20, top
t32 and ECO e11, unless a cell names another run; the own checks ran on the
same databases. Timing is at SS with 5% OCV and 25 ps setup uncertainty,
hold at FF.

| target | limit | slice (s20) | top (t32) | ECO (e11) |
|---|---|---|---|---|
| setup, core_clk 833 ps | at least 0 | +3.0 ps | -61.5 ps (2,831 endpoints), feed outputs -4.1 ps (7); flat -68.8 ps | -62.9 ps (3,232 endpoints), feed outputs -35.3 ps (41) |
| hold at FF | at least 0 | +3.9 ps | +8.8 ps; flat +7.3 ps | +8.8 ps |
| shift mode setup and hold | at least 0 | pass | +14.2 ps and pass; flat +10.5 ps and +9.1 ps | +14.2 ps and pass |
| detailed route | no violation | 0 | 0 (132 tracks over at global route) | 0 |
| LVS, DRC | clean | pass | pass | pass |
| static IR drop | slice 0.6%, top 2.4% | 0.514% | command: 3.566% and 4.756% (its model feeds each slice at its centre line; 'tool:' row); own check with the slices' current spread: 1.524% and 1.310% | command as the top |
| slew, capacitance, port buffers | Liberty and SDC limits | pass | pass | pass |
| clock insertion | 595 ps (core_clk), 714 ps (axi_clk) | 275 ps at SS | flat: 496.7 ps (core_clk) and 464.7 ps (axi_clk) at SS | frozen |
| skew, flat | 100 ps | 28.3 ps | **101.1 ps at SS (miss)**, 68.1 ps at FF | frozen |
| port registers to their clock's mean | 35 ps | 16.2 ps | command: 13.3 ps; flat: 23.2 ps at SS, 16.8 ps at FF | frozen |
| slice clock pins | within 30 ps | | 9.4 ps at SS, 9.5 ps at FF | frozen |
| power | | 96.0 mW | 471.4 mW, each slice counted at 96.0 mW | 472.3 mW |
| SLVT share | at most 35% | 21.8% | 16.0% | 16.6% |
| placed cells | | 60,767 | 82,901 outside the slices, taps and fill | 83,068 |
| cells touched by the ECO | at most 4% | | | 1,142 of 82,909 (1.38%), clock tree unchanged (413 cells) |
| vector port budgets | 410 ps (ECO) | | | 2,310 of 2,310 at 410 ps in both modes (`check-eco-budgets`) |
| stream rate | 128 bytes a cycle | 127.34 (bench `workload`) | | |
| gather rate | at least 64 bytes a cycle | 65.02 | | |
| feed latency | at most 9 cycles | 8 | | |
| coverage | 90% of lines and branches | pass (the slice is tested through the top's bench) | 99.9%, 99.9% | |
| die area | goal at most 158,300 um2 | slice 287.5 by 89.64 um | 165,392 um2 | same |

`runs/runs.csv` holds every run that decided something, with its stage,
slack, overflow, router violations and area, and `runs/` a record of each.

## Closed

- `lcu_slice` is signed off: SIGNOFF PASS in the release 1.1 run, 28 checks
  passed with the lock and the record compared, setup at SS +3.0 ps, hold
  at FF +3.9 ps, IR drop 0.514% (`runs/signoff/release_1_1_lcu_slice.txt`).
- The top's levels check passes, since the slice's run passes on the same
  GDS and RTL.
- The top's clocks, sdc, constrained and exceptions checks pass. Their
  timing audit searches the paths of each of the 4,473 ports alone, before
  and after the exceptions; the configuration's patience of 12 lets it
  finish.
- Top electrical: a port buffer at the end of each scan chain, and a repair
  of slew and load on the extracted wires ahead of the routed setup repair,
  which mended a scan net that the router had taken round the middle channel
  (444 ps of slew in t25).
- The clock targets of the plan, flat across the levels (`make
  check-clocks`; figures in the table).
- The top routes with no router violation and passes LVS and DRC (runs t22
  to t26, t32). The ECO's route in the east margin ends with no violation.
- Hold at FF in both modes at both levels.
- The workload goals for gather rate (65.02 against 64 bytes a cycle) and
  feed latency (8 against 9 cycles).
- `make ci` passes from a clean clone of commit `b8d78df` with an empty
  HOME (`.ci/run`, 17 minutes 40 seconds on this machine).
- One `make signoff` from a clean clone rebuilds every level, base and ECO,
  to GDS with the hand-off views, and reaches a verdict on each (release
  1.1, commit `d22a4c2`, `runs/signoff/release_1_1.rst`).
- `make bench-bad` catches all ten faulty copies of the RTL, among them a
  copy of the mutation check's mutant 9 in the write issue's later passes
  (`runs/mutants.rst`).

## Open items

`signoff/pending` lists every known miss with its figure and cause. In short:

- Top setup at SS: -61.5 ps over 2,831 endpoints (TNS -29.8 ns) in the
  release 1.1 run (t32; -62.8 ps over 3,486 in t26). The misses are paths
  that cross the die in one cycle between the read side's control in the
  east margin and the write side's in the west column (64 bits of the read
  issue's lane map drive 3,721 endpoints whose mean place lies 310 um west),
  the top's launches into the slices (`wp_addr`) and the drain handshake
  into the corner-turn issue. A move of the lane map registers toward their
  endpoints made placement worse (t27), a second routed repair changed
  nothing, and a probe that swaps every LVT cell on the failing paths to
  SLVT leaves the worst path as it is (`make vt-probe-top`). The feed
  outputs miss by 4.1 ps over 7 ends.
- The top's routability rests on the middle channel, whose horizontal
  tracks take about 540 nets across any line in it. The top routes (t22 to
  t26, t32, with 132 to 198 tracks over at global route) when it is placed
  on the views of t26's slice; placed on the final views of a slice with the
  port-buffer step it overflowed (t28: 4,362 tracks, t30: 937). So the top
  is placed on the slice's views from before that step and takes the final
  views from its clock tree on; a later change to the slice that moves the
  views it is placed on would make the route a question again
  (`runs/top_closure.rst`).
- Top IR drop (a 'tool:' row): the command feeds each slice's whole current
  into the top's grid at one node of each M6 strap on the slice's centre
  line and reads 3.566% (VDD) and 4.756% (VSS) against 2.4%, which fails the
  top's and the ECO's runs in release 1.1. A retry in an earlier session had
  passed (0.98%) only because no run of the slice stood beside it, so the
  slices had 0 W; the rows were removed then and are back from commit
  `6ebdc4a`. `make check-ir-spread`, which spreads each slice's current as
  the slice draws it, stands in (`runs/ir_spread.rst`).
- What fills the top's middle channel: about 13,700 placed cells, half of
  its combinational cells and the write issue's entries not the exchange's
  (`scripts/channel_cells.awk`). A fence that keeps the channel for the
  exchange during global placement (t31, `EXCHANGE_FENCE=1`, off by
  default) emptied it of the write issue but moved the overflow to the
  channel's ends (730 tracks).
- The flat core_clk skew at SS is 101.1 ps against 100 in release 1.1
  (93.3 ps in t26): the top's tree, built on the slice's final views, left
  the slice clock pins 9.4 ps apart at SS against 2.9 ps. First seen in this
  run; no fix was tried (row `flat_clock_skew`).
- The ECO: setup at SS -62.9 ps over 3,232 endpoints, and the moved feed
  outputs -35.3 ps over 41 ends (-29.7 ps over 47 on t26), the worst from
  `u_slice_3`, whose wires to its pins grow by the move; the rest is the
  base's (`runs/eco_margin.rst`).
- The stream rate is 127.34 against 128 bytes a cycle, and the die is
  165,392 um2 against the goal of 158,300 um2 (`doc/plan.rst`).
- The locked budget of 333 ps binds the vector ports in mode func, where the
  revision asks for 410 ps; `make check-eco-budgets` stands in there.
- Flat timing across the levels misses setup at SS in mode func (the top's
  misses). In mode shift it times only the registers that the timer
  reaches: the registers behind clock gates, whose test enable is held at 1
  in shift, get no clock arrival there and are left out (the command's own
  shift timing covers them).
- The mutation check passes its bars with three survivors at the top (run on
  commit `2a7dca1`). The read issue's route mutant (`lcu_read_plan.sv:23`)
  survives, and by reasoning on the RTL path with an enumeration of the term
  it cannot change an output (`runs/mutants.rst`); that is not a proof by the
  command.
- The release bars (`signoff run --release`), which allow no open item,
  were not run.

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
machine a whole sign-off run takes about 40 minutes for the slice and 85
for the top or the ECO at six jobs, most of it in the timing audit and DRC,
and the top's and the ECO's runs need the machine's memory to themselves.
