Release 1.1: the whole sign-off run of commit d22a4c2
=====================================================

``make signoff SIGNOFF_RECORD="lcu lcu_eco"`` ran from a clean clone of
commit ``d22a4c2`` beside the project's lock, on 15 cores with 47 GB, from
22:06:47 UTC on 2026-12-22 to 01:53:45 UTC on 2026-12-23 (3 hours 47
minutes), with no other layout or sign-off run on the machine. It rebuilt
every level from the RTL to GDS with the hand-off views, ran the sign-off
command on the slice (comparing its record, taken by run ``s20r``), on the
top and on the ECO (recording their figures, which ``runs/signoff.csv`` now
holds), one at a time, and then the own checks. The layouts are those of
runs ``s20`` (slice), ``t32`` (top) and ``e11`` (the ECO on ``t32``).

Verdicts
--------

============ ============== ==================================================================
level        verdict        failed or open
============ ============== ==================================================================
lcu_slice    SIGNOFF PASS   none; 28 checks passed, lock and record among them
lcu          SIGNOFF FAIL   failed: ir (VDD 3.566%, VSS 4.7559%, the command's model of the
                            slices' feed; its pending rows had been removed and are back from
                            commit ``6ebdc4a``); open: slack (setup at SS -61.5 ps, 2,831 of
                            31,712 endpoints; outputs -4.1 ps, 7 of 2,229), goals (stream rate
                            127.34, die area 165,392 um2); 26 checks passed, levels, clocks and
                            DRC among them
lcu_eco      SIGNOFF FAIL   failed: ir (as the top); open: slack (setup at SS -62.9 ps, 3,232
                            endpoints; the moved feed outputs -35.3 ps, 41 of 2,229), goals;
                            27 checks passed, frozen (7 of 7), levels and DRC among them
============ ============== ==================================================================

Consoles: ``release_1_1_lcu_slice.txt``, ``release_1_1_lcu.txt``,
``release_1_1_lcu_eco.txt``; the own checks' result lines are in
``release_1_1_own_checks.txt`` (a bad input's MISS or FAIL lines there are
the expected ones).

Own checks
----------

The run's ``make`` ended with an error from two own checks:

* ``flat-timing`` misses setup at SS in mode func:

  ======= ======= ======= ========= ========== ========
  mode    corner  check   WNS (ps)  TNS (ps)   result
  ======= ======= ======= ========= ========== ========
  func    SS      setup   -68.8     -12,353.8  fail
  func    FF      hold    +7.3      0          pass
  shift   SS      setup   +10.5     0          pass
  shift   FF      hold    +9.1      0          pass
  ======= ======= ======= ========= ========== ========

* ``check-clocks`` (within ``check-targets``) misses one target: the flat
  core_clk skew at SS is 101.1 ps against 100 (earliest pin
  ``u_stage_1.u_macro/clk``, the latest a bank macro of ``u_slice_2``);
  at FF it is 68.1 ps. In ``t26`` it was 93.3 ps. The slice clock pins now
  spread over 9.4 ps at SS (188.7 to 198.1 ps) against 2.9 ps in ``t26``.
  This miss was first seen in this run and no fix was tried; it stands as
  the pending row ``flat_clock_skew``.

Every other own check passed, and each bad input failed as it must: scan
shift at both levels (8 chains each), X propagation on the RTL and the
netlist, core_clk insertion 496.7 ps at SS (595), axi_clk 464.7 ps (714),
slice clock pins within 9.4 and 9.5 ps (30), port registers within 23.2 and
16.8 ps of their clock's mean (35), the floorplan, scan, SLVT (slice 21.8%,
top 16.0%), channel and feed-reserve targets, the IR drop with the slices'
currents spread (VDD 1.524%, VSS 1.310%, against 2.4%), the ECO's cells
(1,142 of 82,909, 1.38%, clock tree unchanged), its vector budgets (2,310
of 2,310 ports at 410 ps in both modes) and its equivalence with the RTL
(equivalent).
