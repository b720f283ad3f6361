# Oxtongue-LCU

Oxtongue-LCU is the tensor layout converter of an NPU tile. It sits between
the tile's vector unit and its systolic array, takes tensors as 128-byte beats
from one side, writes them into a 64 KB ping-pong tile buffer in the order
that the target layout needs, and reads them out on the other side. It
converts among NCHW, NHWC and blocked layouts at byte granularity, at 1.2 GHz
in ASAP7. The block is the top level `lcu` and four instances of the hardened
partition `lcu_slice`, with 32 bank macros in the slices and four staging
macros at the top.

![placed top level: slices blue, staging macros red, standard cells grey](doc/images/lcu_placed.png)

The design is not signed off. Both levels are synthesized at full size and
placed on their floorplans. Clock trees, routing, GDS and a whole sign-off run
are not done yet, and RTL freeze is not declared.

## Targets and measured results

Figures come from commit `b0607af` (slice) and `a743858` (top), and the runs
named in `runs/runs.csv`.
Timing is placed timing at SS with 5% OCV and 25 ps setup uncertainty, with
ideal clocks and wires estimated from the placement.

| target | limit | measured | source |
|---|---|---|---|
| core_clk, slice | 833 ps | WNS +35.1 ps, TNS 0 | run s02 |
| core_clk, top | 833 ps | WNS -0.9 ps, TNS -0.9 ps | run t04 |
| stream rate | 128 bytes a cycle | 127.34 | bench `workload` |
| gather rate | at least 64 bytes a cycle | 3.41 | bench `workload` |
| feed latency | at most 9 cycles | 8 | bench `workload` |
| slice cells | estimate 24,000 (locked plan 48,000) | 36,042 at MERGE_DEPTH 16 | synthesis |
| top cells | estimate 17,000 (locked plan 34,000) | 50,436 | synthesis |
| SLVT share | at most 35% of cells | slice 16.9%, top 21.6% | placement |
| slice utilization at start | 47% | 47.0% | floorplan |
| outline | 1.2:1, north-south longer | 342.9 by 411.5 um | floorplan |
| channels between slices | at most 12 um | 11.7 um | floorplan |

## Closed

- All twelve bench runs pass on the RTL, and lock, design, bench and mutants
  pass at both levels (`make ci`).
- The placed, scan-stitched slice is proved equivalent to its RTL, and meets
  833 ps at placement.
- The floorplan and scan check passes on both placed levels, and the early
  sign-off runs (constraints, exceptions, taps) pass on the placed slice and
  the synthesized top.
- The feed latency goal (8 cycles against 9).

## Open items

`signoff/pending` lists every known miss with its figure. In short:

- The gather rate is far below 64 bytes a cycle. A transpose whose channel
  count is not a multiple of 8 (20 channels) runs at 3.41, because its
  released beats mix two block offsets and so go as lane passes, and its
  half-filled blocks overflow the merge tables into read-modify-write
  flushes. The INT8 transpose alone runs at 65.02 and the misaligned stream
  at 14.27 with the four-entry tables of MERGE_DEPTH 16.
- The stream rate is 127.34 against 128: about one cycle is lost at each
  hand-over of a buffer half.
- Conversions to NCHW from NHWC or blocked layouts need a corner turn on the
  read side, which is not built.
- Top placed timing misses 833 ps by 0.9 ps at two read-generator address
  bits (run t04, `runs/top_address_paths.rst`), within the 5% that placement
  allows; the write-pass record reaches slice 0 with only 8.3 ps to spare.
- Mutants: the check passes at both levels; the survivors left are listed
  with their reasons in `runs/mutants.rst`, and one at the top still needs a
  test.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the self-checking top-level bench and our own SRAM models |
| `model/` | the reference model and its tests |
| `tests/` | bench scripts and test inputs (`tests/cases/`) |
| `flow/` | constraints by level and mode, floorplan, power grid, placement, scan |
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
    make place-slice        # slice through placement
    make place-top          # top through placement, with the slice's abstract
    make images             # the pictures above, from the placed databases
    tests/run_bench.sh      # every bench run in Verilator

`make ci` runs the model's tests; lock, design, bench and mutants at both
levels; the slice through placement, its equivalence check against the RTL,
the floorplan and scan check with its bad input, a layout step fed a dead
constraint (which must fail); and the early sign-off runs of the placed slice
and of the synthesized top. It took 20 minutes on this machine for commit `70aa3fa`,
most of it in the mutation runs.
