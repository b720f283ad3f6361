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
the netlist equivalent to the RTL; each bad input was caught. No sign-off
run was made on ``e17``.
