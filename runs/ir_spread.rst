Top IR drop with the slices' currents spread
============================================

The sign-off command's IR check of the top in run ``t25`` (the whole run of
commit ``dd356fc``) reads 3.5661% (25 mV) on VDD and 4.7557% (33.3 mV) on
VSS against 2.4%. The worst pins are ``u_slice_1`` at (194.1, 273.117) and
``u_slice_3`` at (194.1, 71.115), both on the slices' centre line. The slice
alone, in run ``s15``, drops 0.514%.

Cause
-----

The command's current file shows how its model feeds a slice. Each slice
instance meets the top's grid at one node on each of its 17 M6 straps of a
net, at x = 194.1 um, the middle of the strap (0.54 to 286.956 um in the
slice, whose left edge is at 50.352 um). The 68 VDD nodes of the four slices
take 548.65 mA in all, 7.0 to 10.5 mA each, which is the slices' 4 x 96.01 mW
at 0.7 V. Around the worst VSS pin the current runs both ways along the
0.288 um strap to the VSS M7 straps at x = 187.76 and 198.56 um::

  M6,187.7600,71.1150,M6,194.1000,71.1150,3.487e-03
  M6,194.1000,71.1150,M6,198.5600,71.1150,4.876e-03

At 0.38 ohm/sq these are 8.36 and 5.88 ohm, about 29 mV each, so the VSS
figure is mostly the slice's M6 strap. At the worst VDD pin the VDD M7 strap
lies 0.94 um away at x = 193.16 um, and 5.93 mA over 1.24 ohm gives only
7.4 mV. The other 17.7 mV is the rise of that M7 node itself, since the M7
VDD strap at x = 193.16 um and its vias take most of every slice's current
(5.07 of the 7.24 mA entering this strap), from all four slices on the same
centre line. In the slice that current is drawn over its whole width and
enters the M6 straps at every M5 crossing.

Check
-----

``make check-ir-spread`` (``flow/checks.rst``, section IR drop with spread
slice currents) solves the routed top again with each slice replaced by its
M6 straps and by current sinks at the crossings of the slice's M5 and M6
straps. The inputs were the routed top of ``t25``, the routed slice of
``s15`` and the two sign-off reports of the whole run. The two layout sessions
took 22 s on 4 threads and 1.4 GB. The power estimates at the typical corner
and default activity were scaled to the sign-off's figures::

  logic: estimate 68.20 mW, sign-off 29.04 mW, scaled by 0.426
  macro: estimate 27.11 mW, sign-off 66.97 mW, scaled by 2.471
  VDD: 96.01 mW over 893 feed points
  top logic: estimate 182.66 mW, sign-off 42.69 mW, scaled by 0.234
  top macro: estimate 13.43 mW, sign-off 45.52 mW, scaled by 3.389

The bank macros fill the upper half of the slice, so its eight upper straps
of a net carry 9.3 to 10.0 mW each, and the lower ones 1.7 to 3.1 mW.

Results
-------

=================== ================ ================ ================ ================
net                 sign-off,        own check,       own check,       bad input,
                    lumped           lumped           spread           spread
=================== ================ ================ ================ ================
VDD, top's grid     25.0 mV, 3.566%  25.49 mV, 3.642% 5.91 mV, 0.845%  134.01 mV, 19.145%
VSS, top's grid     33.3 mV, 4.756%  35.62 mV, 5.089% 5.54 mV, 0.791%  135.24 mV, 19.320%
VDD, with the slice                                   1.359%           19.659%
VSS, with the slice                                   1.305%           19.834%
=================== ================ ================ ================ ================

From ``build/ir_spread/summary.txt``::

  spread  VDD     5.91  0.845  PHY_EDGE_ROW_1284_1_Right_5572 (48.114, 349.110)
  spread  VSS     5.54  0.791  u_slice_3_spread_VSS_1499 (213.192, 54.915)
  PASS  VDD: 0.845 % on the top's grid + 0.514 % in the slice = 1.359 % (at most 2.4)
  PASS  VSS: 0.791 % on the top's grid + 0.514 % in the slice = 1.305 % (at most 2.4)

With the current spread, both nets meet 2.4% with the slice's own drop added.
The worst VDD pin is one of the top's own cells, at the east end of a row
just west of ``u_slice_0``. The sign-off run read 3.1 mV at the same pin, so
the scaled default activity is the more pessimistic there. The worst slice
feed point reads 4.98 mV on VDD (``u_slice_0``) and 5.54 mV on VSS
(``u_slice_3``).

The own lumped run is 0.5 mV over the sign-off's on VDD and 2.3 mV over on
VSS. Two differences pull in opposite directions. The sign-off's script sets
M8 and M9 to 0.401 ohm/sq, where the check takes the extraction rules' 0.338
and 0.356; with 0.401 the own lumped run reads 26.9 and 36.1 mV. The
sign-off's solver joins the 17 middle nodes of a slice's pin, so each strap
takes what its path allows (7.24 mA at the worst VDD strap), while the
layout tool's solver shares an instance's current equally among its pin
shapes (8.07 mA each). A single sink with 17 pin shapes gave the same figures
as 17 sinks, so the joined model could not be rebuilt in the layout tool.

Left in place, the slice instance is fed differently again by the layout
tool's solver, which spreads its current over the points where the top's
vias land on its straps. With the slices' power alone that gave 1.85 mV on
VDD, which matches neither the sign-off's model nor the slice's own grid, so
the check removes the slices.

The bad input takes the top's M7 straps and their vias off the middle third
of ``u_slice_1`` (630 shapes), and both nets miss by far.

Open points
-----------

- The slices' power is a default-activity estimate, shaped only by the
  sign-off's totals of cells and macros. With one scale for the whole slice
  (1.007) instead of one for each group, the spread run read 5.94 mV (VDD)
  and 5.24 mV (VSS), and the slice feed points 3.56 and 3.83 mV. The
  workload's own distribution over the slice was not used.
- Each cell feeds the nearest M5 and M6 crossing, while the slice's grid
  shares it among the neighbouring crossings. The slice's own 0.514% covers
  the path from cell to strap and is added at its worst wherever it lies.
- Only the static drop at the typical corner was checked. No milder grid
  fault than the bad input (for example a single M7 strap) was tried.
- The check reads the top's and the slice's sign-off reports, so it can run
  only after both sign-off runs, as ``make signoff`` orders it.

Retry of the command's check
----------------------------

``signoff run signoff/lcu.toml --only ir`` on the routed top of t26, run
again with the command at version 1.6d (the version of the t26 runs), read
the same figures as before:
VDD 3.566% (25 mV at ``u_slice_1``, 194.1, 273.117 um) and VSS 4.7557%
(33.3 mV at ``u_slice_3``, 194.1, 71.115 um), fed over the 396 pin shapes of
each net on M9. Its model still feeds each slice at the slice's centre line,
so the pending row keeps its 'tool:' reason (console
``runs/signoff/lcu_t26_ir_1.6d.txt``).

Second retry: the command's check passes
----------------------------------------

The same check, run again in a later session with the command still at
version 1.6d, on the top rebuilt by ``make`` at commit ``b379e4b`` (the
release's settings, not compared byte for byte with t26 in this run),
passed both items:

.. code-block:: text

    PASS  ir           2 of 2 items passed, 654 s
          drop/VDD: 0.98214 % (at most 2.4), 6.87 mV at u_stage_1.u_macro (30.727, 273.36)
          drop/VSS: 0.98957 % (at most 2.4), 6.93 mV at u_stage_2.u_macro (30.727, 172.248)
          note: nothing fails under the pending row lcu:ir in signoff 1.6d: remove the row if its fault is mended

Its model has changed. The powers that it now gives the solver set each of
``u_slice_0`` to ``u_slice_3`` at 0 W, so the worst drop lies at the staging
macros in the west column, and the solver's total on VDD is 87.2 mW, the
top's own cells and macros only. The command no longer concentrates the
slices' current on their centre lines, which was the fault of the row, so
the rows ``lcu:ir`` and ``lcu_eco:ir`` are removed. But its figure now
leaves the slices' current out of the top's grid, so it is no longer the
figure that answers the 2.4% target. ``check-ir-spread``, which adds each
slice's current spread as the slice draws it, stays in ``make signoff`` and
reads 1.51% (VDD) and 1.31% (VSS) on t26 and s15 (run above). The ECO's
run of the same check, on the ECO rebuilt from that top, read the same
figures at the same places. The consoles are
``runs/signoff/lcu_ir_1.6d_second_retry.txt`` and
``runs/signoff/lcu_eco_ir_1.6d_second_retry.txt``.

Third look: the release 1.1 run
-------------------------------

In the whole ``make signoff`` run of commit ``d22a4c2`` (release 1.1,
``runs/signoff/release_1_1.rst``), the slice's own run had passed and stood
under ``build/signoff/lcu_slice`` when the top's run began, and the top's IR
check failed again with the figures of release 1.0:

.. code-block:: text

    FAIL  ir           0 of 2 items passed, 1016 s
            fail drop/VDD: 3.566 % (at most 2.4), 25 mV at u_slice_1 (194.1, 273.117)
            fail drop/VSS: 4.7559 % (at most 2.4), 33.3 mV at u_slice_3 (194.1, 71.115)
            note: static, with ideal supplies: VDD over its 396 pin shapes on M9; VSS over its 396 pin shapes on M9

The worst places are again on the slices' centre lines. The command counts
each copy of a hardened block with the power of that block's own run
(``signoff help levels``); in the second retry no run of the slice stood in
the build folder, which is why the slices had 0 W there, and the model that
feeds a slice's current at its centre line had not changed. The pass of the
second retry therefore did not answer the target, and removing the rows on
it was wrong. The rows ``lcu:ir`` and ``lcu_eco:ir`` are back with their
'tool:' reason, and ``check-ir-spread`` (1.51% and 1.31% on t26; its figure
on the layout of release 1.1 is in that run's record) remains the own check
that stands in.

Top of this revision (t43e)
---------------------------

The whole run ``t43es`` began beside the slice's run ``s22r``, whose inputs
differ from the build's in the top's RTL and the slice's GDS file, and its IR
check passed with the four slices at 0 W (0.97% and 0.95%), which does not
answer the target. With the slice's run ``s23r`` on this build beside it, the
command's power and IR checks alone (``t43e_ir``) count each slice at
91.18 mW, 451.18 mW in all, and read 3.0754% (VDD, at ``u_slice_3``) and
4.9396% (VSS, at ``u_slice_2``), again on the slices' centre line
(x = 194.046 um). ``make check-ir-spread``, given that run's figures
(``IR_TOP_REPORT=build/signoff/t43e_ir/report.json``), reads:

.. code-block:: text

    mode    net       mV      %  worst pin
    lumped  VDD    22.50  3.214  u_slice_0_lumped_VDD_5 (194.046, 393.957)
    lumped  VSS    35.24  5.035  u_slice_2_lumped_VSS_8 (194.046, 175.755)
    spread  VDD     5.28  0.755  u_slice_0_spread_VDD_613 (261.984, 393.957)
    spread  VSS     5.41  0.773  u_slice_1_spread_VSS_1549 (213.192, 297.597)
    PASS  VDD: 0.755 % on the top's grid + 0.490 % in the slice = 1.244 % (at most 2.4)
    PASS  VSS: 0.773 % on the top's grid + 0.490 % in the slice = 1.263 % (at most 2.4)

``check-ir-spread-bad`` misses as it must (18.58% and 19.28% with the M7
straps taken off the middle of ``u_slice_1``). The rows ``lcu:ir`` and
``lcu_eco:ir`` stay, with their 'tool:' reason.

Top of t50
----------

The whole run ``t50s`` counts each slice at the 91.19 mW of ``s27`` and the
top at 461.44 mW in all, and reads 3.076% (VDD) and 4.9406% (VSS) on the
slices' centre line as before. ``make check-ir-spread`` on the same build
reads:

.. code-block:: text

    mode    net       mV      %  worst pin
    lumped  VDD    22.50  3.215  u_slice_0_lumped_VDD_5 (194.046, 393.957)
    lumped  VSS    35.24  5.035  u_slice_2_lumped_VSS_8 (194.046, 175.755)
    spread  VDD     6.91  0.987  remap59900 (367.443, 308.070)
    spread  VSS     6.74  0.963  remap59900 (367.443, 307.800)
    PASS  VDD: 0.987 % on the top's grid + 0.490 % in the slice = 1.477 % (at most 2.4)
    PASS  VSS: 0.963 % on the top's grid + 0.490 % in the slice = 1.453 % (at most 2.4)

With the slices' currents spread, the worst node is no longer on a slice but
among the read issue's cells in the east margin, which draw more than on
``t43e`` with the table of written blocks beside them. ``check-ir-spread-bad``
was not run again on this build.

Top of t53
----------

The whole run ``t53s`` (build of commit ``61c4309``) counts each slice at the
91.19 mW of ``s30``, its blocks at 410.26 mW and the top at 460.96 mW in all,
and reads 3.076% (VDD) and 4.9406% (VSS) on the slices' centre line, as in
``t50s``. ``make check-ir-spread`` on the same build reads:

.. code-block:: text

    mode    net       mV      %  worst pin
    lumped  VDD    22.50  3.215  u_slice_0_lumped_VDD_5 (194.046, 393.957)
    lumped  VSS    35.24  5.035  u_slice_2_lumped_VSS_8 (194.046, 175.755)
    spread  VDD     5.63  0.805  PHY_EDGE_ROW_168_1_Right_3571 (48.114, 47.790)
    spread  VSS     6.35  0.907  _167566_ (352.431, 301.860)
    PASS  VDD: 0.805 % on the top's grid + 0.490 % in the slice = 1.294 % (at most 2.4)
    PASS  VSS: 0.907 % on the top's grid + 0.490 % in the slice = 1.397 % (at most 2.4)

``check-ir-spread-bad`` misses as it must (18.58% and 19.28%). The check
takes the top's power from the top's whole run, and the slices' share out of
the top's block power; a top run whose levels check found no passing slice
run on the same GDS and RTL counts the slices at 0 W, and the check then
stops with the top's block power, the slices' count and power, and a pointer
to that check (seen once on a report that gives the blocks 60 mW).

Top of t54
----------

The whole run ``t54s`` (RTL of ``e81b9f7``) counts each slice at the
91.68 mW of ``s31r`` and the top at 463.47 mW in all, and reads 4.379%
(VDD, at u_slice_1 on the line x = 195.558 um) and 4.2311% (VSS) on the
slices' centre line. ``make check-ir-spread`` on the same build reads:

.. code-block:: text

    mode    net       mV      %  worst pin
    lumped  VDD    31.57  4.510  u_slice_0_lumped_VDD_12 (195.558, 357.693)
    lumped  VSS    31.35  4.479  u_slice_3_lumped_VSS_5 (195.558, 59.715)
    spread  VDD     5.33  0.762  remap37171 (355.482, 304.830)
    spread  VSS     5.53  0.789  u_slice_3_spread_VSS_1515 (169.992, 59.715)
    PASS  VDD: 0.762 % on the top's grid + 0.485 % in the slice = 1.247 % (at most 2.4)
    PASS  VSS: 0.789 % on the top's grid + 0.485 % in the slice = 1.274 % (at most 2.4)

``check-ir-spread-bad`` misses as it must (18.92% and 19.09%).
