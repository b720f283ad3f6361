One make signoff of commit 49a2278
==================================

``make signoff`` ran from a clean clone of commit ``49a2278`` (the RTL of
``e81b9f7``, the flow of ``ae53483`` with ``TOP_CHANNEL_MOUTH`` at its
default), in a build folder that started empty, on 15 cores with 47 GB, from
20:33:19 UTC on 2026-12-27, with no other layout or sign-off run beside it.
It compared the recorded figures of ``s31r``, ``t54s`` and ``e17s``; it
recorded none. Consoles: ``runs/signoff/make_signoff_49a2278.txt``.

Layouts
-------

The slice reached its GDS at 20:35:41, the top at 21:05:15, the ECO at
21:19:54 and the hand-off views at 21:21:07. The DEF and GDS of each level
are identical, byte for byte, to those of the build of ``ae53483`` on which
``s31r``, ``t54s`` and ``e17s`` ran (SHA-256 compared for
``6_final.def`` and ``6_final.gds`` of ``lcu_slice``, ``lcu`` and
``lcu_eco``).

Verdicts and checks, in the order they ended
--------------------------------------------

============================ ========== ===========================================================
part                         ended      result
============================ ========== ===========================================================
lcu_slice, whole run (six    21:01:45   SIGNOFF PASS, 28 checks passed, record compared (21 of 21)
jobs, beside the top's
layout)
own checks of the layouts    21:39:49   failed, on the two listed misses: flat timing setup at SS
(beside the ECO's layout                -212.6 ps (TNS 19.3 ns; row flat_timing) and the slices'
and the hand-off views)                 clock pins within 36.2 ps against 30 (row
                                        flat_clock_spread); scan shift of the slice and the top,
                                        the X checks, hold (+6.6 ps), shift timing, the other
                                        clock targets, the floorplan and scan targets pass; every
                                        bad input fails as it must
lcu, whole run (eight jobs)  23:15:39   SIGNOFF OPEN, 25 checks passed, record compared (22 of
                                        22); open: size, ir, slack, electrical, goals, each under
                                        its row; setup at SS -186.1 ps over 454 of 42,740
                                        endpoints, the same figures as t54s
lcu_eco, whole run           not ended  started at 23:15:39; by 00:14 it had passed 17 checks
                                        (frozen 7 of 7, equivalence, rtl, gatesim, power, mutants
                                        among them) and left size, electrical, slack, lvs, ir and
                                        drc open under their rows, with the figures of e17s;
                                        routing and the timing audit were still running
IR spread, ECO checks        not run    they follow the ECO's run
============================ ========== ===========================================================

The status file of the own checks was missing when the recipe read it: the
recipe's shell (``-e``) left the background subshell at the failing make,
before it wrote the status. The goal still counted the part as failed,
since an unreadable status fails the test. Commit ``8e9c095`` keeps each
background part's exit status in a variable before writing it.

What this call did not show
---------------------------

The call ran each part to its end up to the ECO's whole run, which it
started 2 h 42 min after the call began; the ECO's whole run takes about
1 h 39 min (``e17s``, on the same ECO layout, identical DEF and GDS), and
the IR-spread and ECO checks follow it. This record was written while the
ECO's run was still going, and the stop of the working session ends the
call with it, so this call has no verdict of its own for the ECO and no
exit status. The ECO's verdict on this layout is that of ``e17s``
under the rows as they now stand: electrical is open under
``lcu_eco:electrical`` (a run of that check alone, after the row was added),
and the record row that e17s found stale is gone; routing, DRC, LVS, slack,
size, IR and goals are open under their rows.
