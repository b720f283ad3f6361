# Oxtongue-LCU

Oxtongue-LCU is the tensor layout converter of an NPU tile. It sits between
the tile's vector unit and its systolic array, takes tensors as 128-byte beats
from one side, writes them into a 64 KB ping-pong tile buffer in the order
that the target layout needs, and reads them out on the other side. It
converts among NCHW, NHWC and blocked layouts at byte granularity, at 1.2 GHz
in ASAP7. The block is the top level `lcu` and four instances of the hardened
partition `lcu_slice`, with 32 bank macros in the slices and four staging
macros at the top.

![routed top t54: slices blue, staging macros red, standard cells grey](doc/images/lcu_routed.png)

## Status

**The RTL of this revision is in commit `e81b9f7`, which adds the row
passes of misaligned writes to the RTL of `8555be6`. Its layouts are the
slice s31 and the top t54 (the flow of commit `ae53483`), which an empty
build folder at that commit rebuilt with identical DEF and GDS. `lcu_slice`
is signed off: SIGNOFF PASS in s31r. `lcu` is not signed off: t54 ends its
flow 213.5 ps short of setup at SS, because the router detoured the write
address generator's nets around an overflowing channel mouth, and those
nets also break the slew limit; its whole run t54s ends SIGNOFF FAIL on
that slew, which is now listed, and is open on setup, cells, IR and goals;
in the `make signoff` call at `49a2278`, on the identical layout, the top's
run gives SIGNOFF OPEN.
Three layouts of the top on this RTL fail for one cause, the routes of
the write issue and its address generator through the channels' mouths:
t54 misses setup, and the two attempts at its cause overflowed elsewhere
(t55 failed global route, t56 kept 26 router violations), so t54 stays the
delivered top. The revised floorplan's
ECO on t54 (e17) runs to its GDS with router faults in the moved feed band;
its whole run e17s ended SIGNOFF FAIL on two rows that were missing or
stale when it ran (electrical, record), both now set right, and is open on
routing, DRC, LVS, setup, cells, IR and goals.**

| level | verdict | open or failed |
|---|---|---|
| `lcu_slice` | SIGNOFF PASS in s31r, 27 checks passed (`runs/signoff/lcu_slice_s31r.txt`), and in the `make signoff` call at `49a2278`, 28 checks passed, record compared | none; setup +7.6 ps, hold +3.0 ps, 91.68 mW |
| `lcu` | SIGNOFF FAIL in t54s (`--record`, `runs/signoff/lcu_t54s.txt`), 24 checks passed, among them levels, power with each slice at 91.68 mW from s31r, routing, DRC, LVS, hold, gatesim, equivalence, coverage, the timing audit and mutants (survivors 9, 91, 108 and 109); failed: electrical (slew 0.570 ns at 19 pins, on the detoured nets; its row `lcu:electrical` was added after the check ran, and a run of that check alone now gives OPEN, `runs/signoff/electrical_rows_t54_e17.txt`); SIGNOFF OPEN in the `make signoff` call at `49a2278` on the identical layout, 25 checks passed, record compared (`runs/signoff/make_signoff_49a2278.rst`) | open: setup at SS -186.1 ps over 454 of 42,740 endpoints (15.99 ns; worst from `u_wr_gen.lane[10][8]` to the write issue's `map_lanes[171]`) and feed outputs -6.8 ps over 4 of 2,229; IR 4.379% (VDD) and 4.2311% (VSS), 'tool:' row; cells 91,675 against 78,000 ('limit:' row); the goals |
| `lcu` ECO (`lcu_eco`) | SIGNOFF FAIL in e17s (`--record`, 1 h 39 min, `runs/signoff/lcu_eco_e17s.txt`), 22 checks passed, among them frozen, equivalence, gatesim, power, mutants, hold, the timing audit and the levels; failed: electrical (the base's 19 pins and one moved feed buffer at 0.322 ns; row `lcu_eco:electrical` added after the run; a run of that check alone now gives OPEN) and record (the stale row `lcu_eco:record`, removed after the run, which recorded the ECO's 20 figures) | open: routing (6,234 violations in the east margin), DRC (9 of 12 rule items there), LVS (336 shorts between the moved feed nets and their neighbours), setup -186.1 ps over 460 endpoints and the moved feed outputs -85.3 ps over 338, cells, IR ('tool:' row), goals |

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
  die 379.35 by 455.22 um (the slice is 290.41 um wide with the row passes);
  the east 10 um of each channel between slices is
  kept free of cells in global placement, as the west mouths are; the top's
  route, its routed repairs and its slew reroute take out the nets that they
  leave in violation and route them again, up to six rounds; the balance stage keeps
  the staging macros' clock within 90 ps of the slices' bank macros, and a
  last stage routes again, with a strong driver, a net still near the slew
  limit. Both slew stages judge the nets of the scan_mode port, which the
  flow's constraints hold constant, as sign-off does (`runs/top_closure.rst`).
  Every layout step runs at six threads, the count that made s31 and t54,
  since a layout repeats exactly only at the thread count that made it.

## Targets and measured results

Figures come from the sign-off runs s31r (slice) and t54s (top) and from
the own checks on the top t54 (`runs/signoff/own_checks_t54.txt`), unless a
cell names another run. Timing is at SS with 5% OCV and 25 ps setup
uncertainty, hold at FF.

| target | limit | slice | top (t54) |
|---|---|---|---|
| setup, core_clk 833 ps | at least 0 | +7.6 ps | **-186.1 ps** in t54s (454 endpoints, 15.99 ns), feed outputs **-6.8 ps** (4); flat -212.6 ps (TNS 19.3 ns); flow -213.5 ps |
| hold at FF | at least 0 | +3.0 ps | pass in t54s; flat +6.6 ps; flow +7.9 ps |
| shift mode setup and hold | at least 0 | pass | pass in t54s; flat +70.0 and +7.8 ps |
| slew | 0.32 ns | pass | **0.570 ns** at 19 pins in t54s (the detoured nets) |
| detailed route | no violation | 0 | 0 (620 tracks over at global route); routing passes in t54s |
| static IR drop | slice 0.6%, top 2.4% | pass | command, with the slices' power: 4.379% (VDD) and 4.2311% (VSS) in t54s, its model of the slices' feed ('tool:' row); `make check-ir-spread`, the slices' currents spread: 1.247% (VDD) and 1.274% (VSS) |
| clock insertion, flat | 595 ps (core_clk), 714 ps (axi_clk) | | 500.5 ps at SS, 422.2 ps; 332.8 and 259.5 ps at FF |
| skew, flat | 100 ps | | 80.7 ps at SS, 56.4 ps at FF |
| slice clock pins | within 30 ps | | **36.2 ps** at SS, 19.7 ps at FF |
| port registers to their clock's mean | 35 ps | | 33.9 ps at SS, 27.6 ps at FF |
| scan chains | 8, every scan flop on one | 8 (1,413 to 1,414 flops each) | 8 (2,110 to 2,111 flops each) |
| feed reserve free | no pin or blockage east of the slices from the band's top to 80 um above it | | free |
| SLVT share | at most 35% | 21.8% | 25.4% |
| cells, synthesized | at most 1.5 times the plan | pass (39,952) | **91,675** against 78,000 (52,000 planned), t54s |
| placed cells | | 60,308 (own check, taps and fill left out) | 128,739 (own check, taps and fill left out) |
| stream rate | 128 bytes a cycle | 127.34 (bench `workload`, six tiles of 256 beats each way) | |
| gather rate | at least 64 bytes a cycle | **15.17** (GROUP 1 transpose; see Open items) | |
| misaligned input rate | at least 64 bytes a cycle | 64.00 to 65.27 (`misaligned_any_masks`, `misaligned_rate_rows`, merge depths 16 and 40) | |
| feed latency | at most 9 cycles | 8 | |
| coverage | 90% of lines and branches | pass | |
| die area | goal at most 158,300 um2 | slice 290.41 by 89.64 um | **172,688 um2** |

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
- The flat clock targets on t54 but one: core_clk insertion 500.5 ps at SS
  against 595, skew 80.7 ps, and port registers within 33.9 ps of their
  clock's mean (the slices' clock pins are an open item).
- The top routes with no router violation, 620 tracks over at global route,
  with the channels' east mouths kept free of cells up to the slices' east
  edge, and the feed reserve free (t54).
- Feed latency (8 cycles).
- `make bench-bad`: every one of its 20 faulty copies of the RTL fails its
  run (one whole run at commit `baf0909`: RTL of `e81b9f7`, 20 passed, 0
  failed).

## Open items

`signoff/pending` lists every known miss with its figure and cause. In short:

- Top setup at SS on t54: -186.1 ps over 454 endpoints in t54s (15.99 ns in
  all), and the feed outputs -6.8 ps over 4. The worst paths run from the
  write address generator (`u_wr_gen`) into the write issue's lane map. The
  placer drew 248 of the generator's cells into the channel between slices 0
  and 1, whose west mouth then overflowed at global route (137%), and the
  router detoured the generator's nets around it: one net between gates
  18 um apart took 332 um of wire. Those nets also break the slew limit at
  19 pins (0.570 ns against 0.32, check electrical). Holding the generator's
  registers in the west column during global placement (t55) moved the write
  issue into the middle channel, and global routing failed there. Keeping
  the west 130 um of that channel free of cells (t56, `TOP_CHANNEL_MOUTH`)
  kept the generator west of the slices, but the middle channel's east mouth
  overflowed and the route kept 26 violations there. These are three
  attempts on this RTL, so the miss stands with t54's figures. On the RTL
  of `8555be6` the top t53 reached -50.7 ps over 276 endpoints
  (`runs/top_closure.rst`).
- The slices' clock pins of t54 lie within 36.2 ps of each other at SS,
  against 30 (19.7 ps at FF). Before routing, the balance stage measured
  u_slice_1 77.1 ps off its aim and gave it one buffer; once routed,
  u_slice_1 is the latest of the four. t53 met the target at 24.4 ps.
- The top has 91,675 cells (buffers and ties aside, t54s) against 1.5 times
  its planned 52,000: the table of written blocks that the any-order rule of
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
- Top IR drop (a 'tool:' row, tried again in t54s): the command feeds each
  slice's whole current into the top's grid at the slice's centre line and
  reads 4.379% (VDD) and 4.2311% (VSS) on t54 against 2.4% (3.076% and
  4.9406% on t53). `make check-ir-spread`, which spreads the slices'
  currents, stands in: 1.247% (VDD) and 1.274% (VSS) on t54 (`runs/ir_spread.rst`).
  It reads the top's power from the top's whole run, which counts the slices
  only when the slice's own run passed on the same GDS and RTL (its levels
  check); without that count the check fails and says so.
- The revised floorplan's ECO runs to its GDS on t54 (e17) and on t53
  (e16, `runs/eco_e16.rst`), but its moved feed band lies beside the read
  issue's cells in the east margin: 4,366 tracks over at incremental global
  route on t54 and 5,182 router violations at rest (4,706 and 8,521 on t53).
  The round extracts the layout with its faults and goes on, so that
  `make signoff` reaches the ECO's sign-off and its own checks. The whole
  run e17s reads those faults as 6,234 routing violations, 9 failing DRC
  rule items and 336 LVS shorts, all in the east margin, and the moved feed
  outputs miss setup by 85.3 ps over 338 of 2,229 ends (the base's: 6.8 ps
  over 4). A base that kept that stretch of the margin free of logic (p52,
  `FEED_WAY_FREE`) lost 39 ps of setup at global route and did not route
  itself.
- The die is 172,688 um2 against the goal of 158,300 um2, and the stream
  rate 127.34 against 128 bytes a cycle (`doc/plan.rst`).
- The locked budget of 333 ps binds the vector ports in mode func, where the
  revision asks for 410 ps; `make check-eco-budgets` stands in and holds
  the vector delays of the ECO to 410 ps in both modes.
- Mutation survivors: in the slice, 95, 103, 104 and 107 (s31r), and at the
  top 9, 91 and 108 (the top's mutation check alone on commit `d6374e3`;
  t54s had also left 109, which the new cases in `stalls` now catch). By
  the RTL path, 9 (in the slice's new W3 select) shows at no port, nor does
  108 with scan_mode at 0 (`runs/mutants.rst`). The contiguous-read flag with the
  PAIRS bit has no rate test, nor has the write side's contiguous flag with
  PAIRS.
- One `make signoff` of this revision has not run to its end. The call
  from a clean clone of commit `49a2278`
  (`runs/signoff/make_signoff_49a2278.rst`) rebuilt every level and the
  ECO with DEF and GDS identical to those of s31r, t54s and e17s, and ran
  each part to its end up to the ECO's whole run: the slice SIGNOFF PASS,
  the own checks of the layouts failing only on the two listed misses
  (flat setup, the slices' clock pins), and the top SIGNOFF OPEN with every
  open check under its row, 2 h 42 min after the call began. The session
  stopped the call during the ECO's run, which takes about 1 h 39 min
  (e17s, on the same layout), before the IR-spread and ECO checks that
  follow it, so the call has no ECO verdict and no exit status of its own.
- The release bars (`signoff run --release`), which allow no open item,
  were not run.

## RTL

The last change to `rtl/` is commit `e81b9f7`. Its workload figures (bench
`workload`) are a stream rate of 127.34 bytes a cycle over the workload's six
tiles of 256 beats in each direction, a gather rate of 15.17 bytes a cycle
(the lowest of the gathers with partial blocks, a GROUP 1 transpose) and a
feed latency of 8 cycles. The slice outline is 290.41 by 89.64 um at the
required 47% start utilization, and the die 379.35 by 455.22 um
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
command on the slice (beside the layout of the top), then on
the top and on the ECO, one at a time, with the own checks; every part
runs even when one fails, and the goal fails if any part failed. A layout
step that stops leaves its later steps unbuilt, and their checks fail. On
this machine, from an empty build folder at commit `ae53483`, the slice took
about 6 minutes to GDS, the top 23 and the ECO 17, each beside a sign-off
run; the slice's whole run took 30 minutes at eight jobs (s31r), the top's
1 h 40 min at eight jobs (t54s, most of it in the timing audits of the two
modes), the ECO's 1 h 39 min at eight jobs (e17s), and the own checks about
40 minutes beside another run. In the call at `49a2278` the layouts, the
slice's run, the own checks of the layouts and the top's run together took
2 h 42 min, so one whole call takes about four and a half hours here. `make signoff` runs the own checks of the
layouts beside the ECO's layout and the hand-off views, and the IR-spread
and ECO checks after the whole runs whose reports they read.
The top's power and IR
checks take each slice's power from the slice's own run in the same build,
whose input hashes must match, the slice's GDS file among them; the GDS
merge writes no time stamps, so a layout written again gives the same file.
