Release 1.0: the whole sign-off run of commit d4faf52
=====================================================

``make signoff`` ran from a clean clone of commit ``d4faf52`` in a folder of
its own, on 15 cores with 47 GB, from 02:04:36 to 05:30:05 UTC on
2026-12-22 (3 hours 25 minutes), alone on the machine but for a few short
layout and sign-off runs of the slice and the top at up to eight threads
(runs ``s18`` to ``t31``, each in its own build folder). It rebuilt every
level from the RTL, base and ECO, to GDS with the hand-off views, ran the
sign-off command on the slice (beside the layout of the top and the ECO), on
the top and on the ECO, one at a time, and then the own checks.

===================================== ============= ======================
step                                  finished      took
===================================== ============= ======================
slice, synthesis to GDS               02:06:22      2 minutes
top, synthesis to GDS                 02:13:09      6 minutes
ECO on the routed top, to GDS         02:14:58      2 minutes
hand-off views, all three             02:15:38      1 minute
sign-off of ``lcu_slice``             02:37:49      31 minutes (from 02:06)
sign-off of ``lcu``                   03:50:41      73 minutes
sign-off of the ECO (``lcu_eco``)     05:04:09      73 minutes
own checks                            05:30:05      26 minutes
===================================== ============= ======================

Verdicts
--------

============ ============== ==================================================================
level        verdict        open (each on its row in ``signoff/pending``)
============ ============== ==================================================================
lcu_slice    SIGNOFF OPEN   slack (setup at SS -3.9 ps, 3 of 23,598 endpoints), electrical
                            (``wr_flush`` meets logic with no buffer); 25 checks pass
lcu          SIGNOFF OPEN   slack (setup at SS -62.8 ps, 3,486 of 31,712 endpoints; outputs
                            -8.3 ps, 13 of 2,229), ir (tool: VDD 3.566%, VSS 4.7557%), levels
                            (the slice's run is open), goals (stream rate 127.34, die area
                            165,392 um2); 25 checks pass, the record among them
lcu_eco      SIGNOFF OPEN   slack (setup at SS -63.9 ps, 3,689 endpoints; the moved feed
                            outputs -29.7 ps, 47 of 2,229), ir (tool, the base's grid), levels,
                            goals, record (no recorded ECO); 25 checks pass, frozen (7 of 7)
                            among them
============ ============== ==================================================================

No level is signed off. The lock check was not applicable in the clean
clone, since no lock folder stands beside it, and its line is left out of
the consoles here; in the project's checkout the same configurations passed
it (runs ``s15r``, ``t26r`` and ``e10``). Consoles:
``release_1_0_lcu_slice.txt``, ``release_1_0_lcu.txt``,
``release_1_0_lcu_eco.txt``.

The run's ``make`` ended with an error, from the own check ``flat-timing``
alone (``release_1_0_flat_timing.txt``):

======= ======= ======= ========= ========== ========
mode    corner  check   WNS (ps)  TNS (ps)   result
======= ======= ======= ========= ========== ========
func    SS      setup   -70.7     -23,558.2  fail
func    FF      hold    +5.9      0          pass
shift   SS      setup   +2.8      0          pass
shift   FF      hold    +5.9      0          pass
======= ======= ======= ========= ========== ========

Every other own check passed, and each of their bad inputs failed as it must
(``release_1_0_own_checks.txt``, the make lines left out): scan shift at both
levels (8 chains each), X propagation on the RTL and on the netlist, the
clock targets flat across the levels (core_clk insertion 487.4 ps at SS,
skew 93.3 ps at SS and 65.0 ps at FF, slice clock pins within 2.9 and
3.7 ps, port registers within 20.4 and 14.5 ps of their clock's mean), the
floorplan, scan, SLVT, channel and feed-reserve targets, the IR drop with
the slices' currents spread (VDD 1.514%, VSS 1.305%, against 2.4%), the
ECO's cells (1,003 of 84,371, 1.19%, clock tree unchanged), its vector
budgets (2,310 of 2,310 ports at 410 ps in both modes) and its equivalence
with the RTL (equivalent).

The same layouts as runs s15, t26 and e10
-----------------------------------------

Each level came out as the database that the earlier runs signed off:

- the final DEFs of the slice, the top and the ECO are the same as those of
  runs ``s15``, ``t26`` and ``e10`` byte for byte (so are the top's placed
  and globally routed databases, and the synthesized netlists);
- the GDS files differ only in their date records: with the BGNLIB and
  BGNSTR records left out, both the slice's and the top's hash the same;
- the hand-off LEFs and clock files of all three are the same byte for byte.

The top's stages from the scan stitch on ran at six threads, as in ``t26``,
since commit ``d4faf52`` pins them there (``TOP_LATE_CORES``). The figures of
the three sign-off runs are those of ``s15r``, ``t26r`` and ``e10``, and the
README's table holds for this run too.

The ECO's record
----------------

The ECO's run was not made with ``--record``, so its record check had no
row to compare against. A second whole run of the ECO's configuration,
``signoff run signoff/lcu_eco.toml -j 6 --record``, followed in the same
folder from the same commit (05:09 to 06:23 UTC, beside the own checks and a
CI run), into a folder of its own. It read the same figures as the first
(setup at SS -63.9 ps, hold +4.3 ps, 472.1 mW, 1,544,270 um of wire) and
wrote the ECO's rows of ``runs/signoff.csv``, now committed. Its verdict was
SIGNOFF FAIL only because the row ``lcu_eco:record`` then had nothing under
it; the row has been removed (console ``release_1_0_eco_record.txt``)::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row lcu_eco:record: remove the row
    SIGNOFF FAIL lcu_eco (not signed off): 25 passed; failed: record; open: ir, slack, levels, goals
