# Oxtongue-LCU

Oxtongue-LCU is the tensor layout converter of an NPU tile. It sits between
the tile's vector unit and its systolic array, takes tensors as 128-byte beats
from one side, writes them into a 64 KB ping-pong tile buffer in the order
that the target layout needs, and reads them out on the other side. It
converts among NCHW, NHWC and blocked layouts at byte granularity, at 1.2 GHz
in ASAP7. The block is the top level `lcu` and four instances of the hardened
partition `lcu_slice`, with 32 bank macros in the slices and four staging
macros at the top.

![routed top t53: slices blue, staging macros red, standard cells grey](doc/images/lcu_routed.png)

## Status

**The RTL of this revision is in commit `714ae00`, which adds the row passes
of misaligned writes (a slice port, 68 registers a slice and 46 at the top)
to the RTL of commit `8555be6`; the layouts and sign-off runs below are of
the RTL of `8555be6`, and commit `714ae00` has been through neither. The
layouts are the slice of s22r and the top t53 (the top flow of commit
`15a5721`), built again from an empty build folder at commit `61c4309`,
where the top reproduced t53's flow figures exactly. `lcu_slice` is signed
off: SIGNOFF PASS in s30 on that build. `lcu` is not signed off: its whole run t53s ends SIGNOFF FAIL, with
setup at SS 50.7 ps short over 276 endpoints and the feed outputs 11.3 ps
short over 42 (open), and its record check failed on one figure, 13,809
excepted endpoints against the 13,803 recorded from t50s: the timing
audit's figures are not yet recorded for t53: a recording run of that
audit takes about 3 hours, and the one started beside the ECO's run was
stopped by a memory guard. The top also has more cells than 1.5 times its planned size
(a 'limit:' row), the command's IR model of the slices reads over its limit
(a 'tool:' row), and the goals stay open. The revised floorplan's ECO (e16)
runs to its GDS but its route rests with 8,521 router violations, which its
sign-off run e16s counts: when this was written it had failed routing
(9,981 violations) and LVS (208 shorts), and had not ended.**
The sign-off command ran on the build of commit `61c4309`, one level at a
time: the slice in s30, the top in t53s, whose power and IR checks take the
slice's power from s30, and the ECO in e16s. Their records are in
`runs/signoff/`.

| level | verdict | open or failed |
|---|---|---|
| `lcu_slice` | SIGNOFF PASS in s30, 28 checks passed, on the build of commit `61c4309` | none; setup +5.7 ps, hold +3.9 ps |
| `lcu` | SIGNOFF FAIL in t53s, 25 checks passed (levels, power with the slices at 91.19 mW from s30, routing, DRC, LVS, electrical, hold, gatesim, equivalence, coverage, mutants with survivor 91 alone, and the timing audit among them); failed: record (excepted_endpoints 13,809 against the 13,803 of t50s; the audit's figures of t53 not yet recorded) | open: setup at SS -50.7 ps over 276 of 42,640 endpoints (4.741 ns; worst from the write issue's map_lanes[182] to its pick[7]) and feed outputs -11.3 ps over 42 of 2,229; IR 3.076% (VDD) and 4.9406% (VSS), 'tool:' row; cells 89,739 against 78,000 ('limit:' row); the goals |
| `lcu` ECO (`lcu_eco`) | e16s (`--record`) not ended when this was written (`runs/signoff/lcu_eco_e16s_partial.txt`); by then 18 checks had passed, among them frozen (the base's ports, logic, clock tree, placement, pin order and outline), equivalence, electrical, power, gatesim and mutants, with DRC and the timing audit still running | failed: routing (9,981 violations in 40 of its 43 items, around the moved band), LVS (208 shorts), size (89,739 cells; its 'limit:' row `lcu_eco:size:cells` was added after that run started); open: setup at SS -72.2 ps over 298 endpoints and the moved feed outputs -47.3 ps over 231; IR ('tool:' row); the moved feed band in the east margin overflows (4,706 tracks at incremental global route) and the detailed route rests with 8,521 violations (`runs/eco_e16.rst`) |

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
  beats do, and a contiguous misaligned beat that does not go in one pass
  goes in two, one a row, as reads do: the lane that ends its row gives its
  tail in the first and its head in the second, and each piece crosses the
  exchange on the lane of its block's low bits, which each slice moves to
  its bank lane. Contiguous input to a misaligned destination runs at 64.00
  to 65.27 bytes a cycle under every mask and from every start of
  `masked_misaligned_writes`, `misaligned_any_masks` and
  `misaligned_rate_rows`, at merge depths 16 and 40 (`misaligned_any_masks`:
  8.07 at depth 16 and 21.99 at 40 before).
- For timing, the write issue's queue takes its free entry whenever a pass
  waits, a skid behind its pass register takes the push off the enables of
  its wide registers, and both hand-over flags are registers worked out a
  cycle ahead beside their sources, so a stream loses no more at a
  hand-over than before (`handover_loss`: 10 cycles over 11 hand-overs in
  feed and 20 in drain; workload 127.34 bytes a cycle).
- A whole last input beat counts a descriptor as merged only when it is
  that descriptor's own last pass. Before, an earlier descriptor's whole last
  beat could count the next descriptor as merged while its pieces were still
  in the merge tables, and its reads could return older bank content
  (`merge_before_input`, which fails on the RTL before the mend at merge
  depths 16 and 40).
- The top's east margin is 36 um wide for the read issue's cells, and the
  die 376.65 by 451.98 um; the east 10 um of each channel between slices is
  kept free of cells in global placement, as the west mouths are; the top's
  route, its routed repairs and its slew reroute take out the nets that they
  leave in violation and route them again, up to six rounds; the balance stage keeps
  the staging macros' clock within 90 ps of the slices' bank macros, and a
  last stage routes again, with a strong driver, a net still near the slew
  limit. Both slew stages judge the nets of the scan_mode port, which the
  flow's constraints hold constant, as sign-off does (`runs/top_closure.rst`).

## Targets and measured results

Figures come from the sign-off runs s30 (slice) and t53s (top) and from
the own checks on the top t53 (`runs/signoff/own_checks_t53.txt`), unless a
cell names another run. Timing is at SS with 5% OCV and 25 ps setup
uncertainty, hold at FF.

| target | limit | slice | top (t53) |
|---|---|---|---|
| setup, core_clk 833 ps | at least 0 | +5.7 ps | **-50.7 ps** in t53s (276 endpoints, 4.741 ns), feed outputs **-11.3 ps** (42); flat -51.6 ps (TNS 6.25 ns); flow -59.4 ps |
| hold at FF | at least 0 | +3.9 ps | pass in t53s; flat +6.9 ps; flow +8.9 ps |
| shift mode setup and hold | at least 0 | pass | pass in t53s; flat +4.4 and +7.7 ps |
| detailed route | no violation | 0 | 0 (41 tracks over at global route); routing and DRC pass in t53s |
| static IR drop | slice 0.6%, top 2.4% | pass | command, with the slices' power: 3.076% (VDD) and 4.9406% (VSS) in t53s, its model of the slices' feed ('tool:' row); `make check-ir-spread`, the slices' currents spread: 1.294% (VDD) and 1.397% (VSS) |
| clock insertion, flat | 595 ps (core_clk), 714 ps (axi_clk) | | 540.4 ps at SS (u_slice_0's bank macros), 467.0 ps; 361.2 and 285.7 ps at FF |
| skew, flat | 100 ps | | 86.5 ps at SS, 59.6 ps at FF |
| slice clock pins | within 30 ps | | 24.4 ps at SS, 20.5 ps at FF |
| port registers to their clock's mean | 35 ps | | 23.5 ps at SS, 22.3 ps at FF |
| scan chains | 8, every scan flop on one | 8 | 8 (2,104 to 2,105 flops each) |
| feed reserve free | no pin or blockage east of the slices from the band's top to 80 um above it | | free |
| SLVT share | at most 35% | 20.5% | 23.1% |
| cells, synthesized | at most 1.5 times the plan | pass | **89,739** against 78,000 (52,000 planned), t53s |
| placed cells | | 58,880 (own check, taps and fill left out) | 124,282 (own check, taps and fill left out) |
| stream rate | 128 bytes a cycle | 127.34 (bench `workload`, six tiles of 256 beats each way) | |
| gather rate | at least 64 bytes a cycle | **15.17** (GROUP 1 transpose; see Open items) | |
| feed latency | at most 9 cycles | 8 | |
| coverage | 90% of lines and branches | pass | |
| die area | goal at most 158,300 um2 | slice 287.39 by 89.64 um | **170,238 um2** |

`runs/runs.csv` holds every run that decided something, with its stage,
slack, overflow, router violations and area, and `runs/` a record of each.

## Closed

- The repairs of the drain hang, the interrupt status after a short AXI
  reset, the GROUP 8 drain rate, the reads from inside a block (64.50 bytes a
  cycle under every mask of `masked_partial_reads`, two passes a beat under
  any masks), the NHWC conversions to and from 16-channel blocks, the group
  transposes below GROUP 8 in any order of rows (128 G / (G + 8) or more),
  contiguous input to a misaligned destination under any masks and from any
  start (64 or more), the cycles lost at hand-overs and the reads of a
  descriptor before its pieces are written, each with a bench run that fails
  on the RTL before it. `tests/run_bench.sh` passes its 32 runs, and
  `tests/run_depth16.sh` its 15.
- The flat clock targets on t53: core_clk insertion 540.4 ps at SS against
  595, skew 86.5 ps, slice clock pins within 24.4 ps and port registers
  within 23.5 ps of their clock's mean.
- The top routes with no router violation, 41 tracks over at global route,
  with the channels' east mouths kept free of cells up to the slices' east
  edge, and the feed reserve free (t53).
- Feed latency (8 cycles).
- `make bench-bad`: every one of its 19 faulty copies of the RTL fails its
  run (commit `fd9184b`).

## Open items

`signoff/pending` lists every known miss with its figure and cause. In short:

- Top setup at SS: -50.7 ps over 276 endpoints in t53s (4.741 ns in all)
  and the feed outputs -11.3 ps over 42, -51.6 ps flat (TNS 6.25 ns). The
  worst paths run into the write issue's pick from its lane map, into the
  read issue's closing flag and into the read pass records of `u_slice_0`
  (`pass_addr`); the worst feed output comes from `u_slice_0`. Attempts in
  this revision (`runs/top_closure.rst`): the clock of the write issue's
  registers (t37 to t39), a skid behind the write issue's pass register
  (t42), the hand-over flags (t43, t49), the trim of hold buffers (t43t,
  t48), a select of the transpose issue's registers by the drain acceptance
  at the registers (t44, t46) and the channels' east mouths kept free of
  cells (t52, t53).
- The row passes of misaligned writes (commit `714ae00`) have been neither
  synthesized nor laid out. In the write issue the two-pass split still
  reaches pick through one select, whose control gains an OR beside the
  one-pass test; the lanes that the pass plan reads from pick meet an AND
  with a register, and its exchange selects pass one more select. Each
  slice adds a 4:1 select of the exchange bytes ahead of the merge compare,
  its control a register, and a select of the write map's switch
  destinations.
- The top's record check fails in t53s on one figure of the timing audit:
  13,809 endpoints under the nine exceptions, against the 13,803 recorded
  from t50s (counts must match exactly). `signoff run signoff/lcu.toml --only
  exceptions --record` renews it; it takes about 3 hours and was not run to
  its end (a start beside the ECO's run was stopped for memory).
- The top has 89,739 cells (buffers and ties aside, t53s) against 1.5 times its
  planned 52,000: the table of written blocks that the any-order rule of
  fresh blocks needs takes about 15,000 (a 'limit:' row). The table is read
  and written at two blocks of each of its 16 bank lanes a cycle and cleared
  in one cycle at a descriptor's start, which no memory macro of the kit
  does, so no smaller form of it was tried.
- The gather goal: 15.17 against 64 bytes a cycle. The corner turn takes a
  group of G channels in G + 8 cycles through the staging macro's single
  port, so group transposes below GROUP 8 run at 128 G / (G + 8) (14.22 to
  59.73 for GROUP 1 to 7), which the goal's 64 does not allow for; the bench
  measures 15.17 to 62.06 in every order of rows. NHWC with 20 one-byte
  channels to NCHW gives 25.60, and aligned beats whose lanes of one number
  read one slice need four passes (R_LANE 32, R_SLICE 8: 32.38).
- Top IR drop (a 'tool:' row, tried again in t53s with the command's
  version 1.6d): the command feeds each slice's whole current into the top's
  grid at the slice's centre line and reads 3.076% (VDD) and 4.9406% (VSS)
  against 2.4%, unchanged since t50s. `make check-ir-spread`, which spreads
  the slices' currents, stands in: 1.294% (VDD) and 1.397% (VSS) on t53 (`runs/ir_spread.rst`).
  It reads the top's power from the top's whole run, which counts the
  slices only when the slice's own run passed on the same GDS and RTL (its
  levels check); without that count the check fails and says so.
- The revised floorplan's ECO (e16 on t53, `runs/eco_e16.rst`) runs to its
  GDS, but its moved feed band lies beside the read issue's cells in the
  east margin: 4,706 tracks over at incremental global route, and the
  detailed route rests at 8,521 violations. The round extracts the layout
  with its faults and goes on, so that `make signoff` reaches the ECO's
  sign-off and its own checks. Its run e16s had failed routing (9,981
  violations) and LVS (208 shorts) and timed setup at SS -72.2 ps over 298 endpoints and the moved feed
  outputs -47.3 ps over 231 when this was written, and had not ended. A base that kept that
  stretch of the margin free of logic (p52, `FEED_WAY_FREE`) lost 39 ps of
  setup at global route and did not route itself.
- The die is 170,238 um2 against the goal of 158,300 um2, and the stream
  rate 127.34 against 128 bytes a cycle (`doc/plan.rst`).
- The locked budget of 333 ps binds the vector ports in mode func, where the
  revision asks for 410 ps; `make check-eco-budgets` stands in and holds
  the 2,310 vector delays of e16 to 410 ps in both modes.
- Mutation survivors: in the slice, 95, 103, 104 and 108 (s30), and at the
  top `queue_all_port` (91, t53s) (`runs/mutants.rst`). The contiguous-read flag with the
  PAIRS bit has no rate test, nor has the write side's contiguous flag with
  PAIRS.
- The release bars (`signoff run --release`), which allow no open item,
  were not run.

## RTL

The last change to `rtl/` is commit `714ae00`. Its workload figures (bench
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
slice and of the synthesized top. `make signoff` runs outside CI. It builds
every level and the ECO to GDS and their hand-off views, runs the sign-off
command on the slice (beside the layout of the top and the ECO), then on
the top and on the ECO, one at a time, and then the own checks; every part
runs even when one fails, and the goal fails if any part failed. A layout
step that stops leaves its later steps unbuilt, and their checks fail. On
this machine, from an empty build folder at commit `61c4309`, the slice took
about 3 minutes to GDS, the top 16 and the ECO about 20; the slice's whole run took 39
minutes at six jobs (s30, beside the top's layout), the top's 3 h 2 min
(t53s, six jobs, most of it in the timing audits of the two modes), the
ECO's had not ended after 1 h 45 min (e16s), and the own checks about an hour. The top's power and IR
checks take each slice's power from the slice's own run in the same build,
whose input hashes must match, the slice's GDS file among them; the GDS
merge writes no time stamps, so a layout written again gives the same file.
