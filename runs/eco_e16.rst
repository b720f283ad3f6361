I/O ECO e16 on the top t53: the round runs to its layout with route faults
=========================================================================

Run ``e16`` is the ECO (``eco/``) on the routed top ``t53``, rebuilt from an
empty build folder at commit ``61c4309`` (the top flow of ``15a5721``; the
slice of ``s22r``). Its sign-off run is ``e16s`` (below). Every layout step
ran at the flow's thread counts.

What stopped the round before
-----------------------------

On the same top, built from a clean checkout at commit ``32130c7``, the
round stopped in its routed repair (``5_3_eco_repair``): the detailed route
before it had rested with faults around the moved feed band, and the
repair's extraction refused a layout with faults, so the round had no
final stage, no GDS and no sign-off run, and ``make signoff`` built no
hand-off views either. From ``61c4309`` the routed repair extracts with the
same setting as the final stage, which keeps the parasitics of a layout with
route faults, and ``make signoff`` builds the other goals when one fails.
The faults stay in the layout and sign-off counts them.

The round
---------

========================================== ==========================================
step                                        figure
========================================== ==========================================
pins moved                                  1,027, 80.064 um north; 511 port buffers
                                            toward their pins
incremental global route                    4,706 tracks over, the tightest area near
                                            (340.9, 275.9) um, east of the slices at the
                                            south end of the moved band
setup on global routes after the move,      -117.1 ps (base -59.4 ps in its final stage)
before its repair
cells added or resized                      116 on the moved nets, 72 on the feed
                                            outputs' paths in the routed repair
first detailed route (``5_2_eco_route``)    10,424 violations when the router rested
routed repair, on extracted wires           -113.6 ps before it
second detailed route (``5_eco``)           8,521 violations when the router rested
final stage (faults extracted)              setup -99.6 ps, TNS -27.83 ns, hold +8.9 ps
========================================== ==========================================

The ECO's own checks (``make eco-checks``) all ran and passed on this
layout: 689 of 124,290 cells added, removed, moved or resized (0.55%, at
most 4%), the 785 clock tree cells unchanged, 2,310 of 2,310 vector delays
at 410 ps in both modes, and the netlist equivalent to the RTL; each bad
input was caught.

The cause is the one of ``e12`` to ``e15`` (``signoff/pending``,
``lcu_eco_layout``): the feed nets of the slices south of the band now run
north through the east margin past y = 276 um, beside the read issue's cells,
where the base's own wires already hold most tracks, and the frozen
placement gives the band no room.

Sign-off run e16s
-----------------

The whole run of ``signoff/lcu_eco.toml`` with ``--record``, at six jobs,
on this build had not ended when the work was landed, about 1 h 45 min in,
with DRC and the timing audit still running
(``runs/signoff/lcu_eco_e16s_partial.txt``). By then 18 checks had passed,
among them frozen (the base's ports, logic, clock tree, placement, pin order
and outline, with the 515 listed moves), equivalence, electrical, power,
gatesim and mutants (survivor 91 alone). It had failed:

* routing: 9,981 violations in 40 of its 43 items, all in the east margin
  around the moved band (the most: 1,380 end-of-line keep-outs on M5, 1,197
  on M3, 731 shorts on M5 and 642 on M7);
* LVS: 208 shorts;
* size: 89,739 cells against 78,000, the base's netlist (the 'limit:' row
  ``lcu_eco:size:cells`` was added after the run started).

Open on pending rows: setup at SS -72.2 ps over 298 of 42,640 endpoints
(5.335 ns in all; worst from the read issue's map_beat[75] to its pick[3])
and the moved feed outputs -47.3 ps over 231 of 2,229 (3.654 ns; worst
u_slice_3/arr_feed_data[84] to arr_feed_data[852]), and IR ('tool:').
Since the run did not end, its figures were not recorded.

Sign-off run e16r
-----------------

The whole run with ``--record`` was started again at eight jobs. The
machine's out-of-memory killer stopped it after about two hours, when the
first placement step of ``t55`` filled the memory
(``runs/signoff/lcu_eco_e16r_partial.txt``). By then 19 checks had passed.
IR was among them (0.96% and 0.97%) only because the slices counted at no
power: the build's slice report had been emptied, so the levels check found
no slice run, and the power check took the slices' Liberty alone. DRC
failed, on 9 of its 12 rule items in the 350 windows that it ran, all in
the band; routing, LVS, slack and size stood open on their rows. The timing
audit had not ended, and no figure was recorded.
