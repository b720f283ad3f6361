I/O ECO e17 on the top t54
==========================

Run ``e17`` is the ECO (``eco/``) on the routed top ``t54`` (RTL of
``e81b9f7``), built from an empty build folder at commit ``ae53483``. The
round ran to its GDS as ``e16`` did on ``t53``, with the same cause of its
faults: the moved feed band lies beside the read issue's cells in the east
margin, where the base's own wires already hold most tracks, and the frozen
placement gives the band no room (``runs/eco_e16.rst``).

========================================== ============ ============
step                                        e16 (t53)    e17 (t54)
========================================== ============ ============
pins moved 80.064 um north                  1,027        1,027
incremental global route, tracks over       4,706        4,366
tightest area (um)                          340.9, 275.9 343.1, 269.0
first detailed route, violations at rest    10,424       5,870
second detailed route, violations at rest   8,521        5,182
final stage: setup (faults extracted)       -99.6 ps     -213.5 ps
final stage: TNS                            -27.83 ns    -53.44 ns
final stage: hold                           +8.9 ps      +7.5 ps
========================================== ============ ============

The final stage's worst path is the base's own (``lcu:slack``). The ECO's
own checks (``make eco-checks``) ran and passed: 584 of 128,747 cells
added, removed, moved or resized (0.45%, at most 4%), the 840 clock tree
cells unchanged, 2,310 of 2,310 vector delays at 410 ps in both modes, and
the netlist equivalent to the RTL; each bad input was caught.

Whole run e17s
~~~~~~~~~~~~~~

``signoff run signoff/lcu_eco.toml --record`` ran on the build of ``e17`` at
eight jobs, with the slices' power from ``s31r``, and ended after 5,916 s
(``runs/signoff/lcu_eco_e17s.txt``): SIGNOFF FAIL, 22 checks passed, frozen
(7 of 7), equivalence, gatesim, power, mutants and the timing audit among
them. It failed electrical, on the base's 19 detoured pins (see
``lcu:electrical``) and one moved feed buffer, ``output3033``, at 0.322 ns
at SS, under no row until ``lcu_eco:electrical`` was added after it; and
record, on the row ``lcu_eco:record``, which no longer applied once the run
recorded its figures, and which was then removed. Open: routing (6,234
violations, 37 of 40 rule items, x 340.6 to 379.3 um and y 254.1 to 296.4 um),
DRC (9 of 12 rule items in 350 of the die's 1,748 windows, the most M5.S.2
with 504 markers), LVS (336 shorts between the moved feed nets and their
neighbours), setup at SS (-186.1 ps over 460 of 42,740 endpoints, the base's
paths, and the moved feed outputs -85.3 ps over 338 of 2,229, worst
``u_slice_3/arr_feed_data[163]`` to ``arr_feed_data[931]``), cells, IR
(4.379% and 4.2311%, the 'tool:' row) and the goals. Hold held at +7.7 ps.
