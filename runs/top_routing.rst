Routing the top: the mirrored slices' pins
==========================================

Run ``t18`` (``runs/top_floorplan.rst``) stopped its detailed route with
13,647 violations, and a rebuild of the same commit in the whole run of
commit ``b9e5419`` gave the same flow figures (setup -111.3 ps, TNS
-151.2 ns, hold -0.3 ps) and 13,670 markers in the router's report. Of the
13,375 markers whose place the report gives, 8,519 lie between x = 50 and
60 um, just inside the slices' west edge. Counted by slice, they fall on the
two mirrored slices alone:

================= ============ ======================
slice             orientation  markers at x 50-60 um
================= ============ ======================
``u_slice_0``     R0           1
``u_slice_1``     R0           3
``u_slice_2``     MX           4,656
``u_slice_3``     MX           3,807
================= ============ ======================

Cause
-----

The kit's tracks start 12 nm (M4) and 16 nm (M6) above a multiple of their
pitch. The slice is 89.64 um high, which is 24 nm past a multiple of 48 nm
but 40 nm past a multiple of 64 nm, so mirroring it keeps its M4 pins on a
track and moves its M6 pins 8 nm (``u_slice_2``) or 24 nm (``u_slice_3``)
off the top's M6 tracks. The 544 vector pins of a slice stood on M6 at two
tracks' pitch, and off their tracks every access to them broke the M6, M7
and V6 rules of its neighbours. The earlier reading of ``t18``, that the
nets crowded in from M7 because the staging macro blocks M1 to M4 beside the
edge, explains why the router tried M7, not why only the mirrored slices
failed.

Fixes
-----

Pins in the bands (run ``t21``). The staging macro covers 46.8 um in the
middle of the slice's west edge. The vector pins now stand in the bands above
and below it, alternating M4 at three tracks and M6 at two, so that the top's
wires reach them from the west over free rows. The same run carries the
denser top grid (M8 straps every 5.28 um for each rail, four M9 straps under
each pad column), which lies above the signal layers. Global routing fell
from 2,476 to 414 overflowing tracks, but the detailed route still read
14,975 violations after five iterations, 11,771 of them M7 shorts, and was
stopped.

Tracks (run ``t22``). With the M6 tracks from 20 nm instead of 16, at both
levels, the M4 and M6 grids are both symmetric about the slice's middle
(89.64 um is 24 nm past a multiple of 48 and 40 nm past a multiple of 64),
and they repeat together every 192 nm. Each slice's corner is placed on that
step, so that every pin of every slice lies on the top's tracks. Global
routing read 198 overflowing tracks, most in the middle channel near
(218, 218) um (``t22_congestion.png``), and the detailed route ended with no
violation after 11 iterations::

    [INFO DRT-0199]   Number of violations = 27701.
    [INFO DRT-0199]   Number of violations = 16532.
    ...
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

Routed repairs (run ``t23``). With a clean route, the top again repairs
setup and then hold on the extracted wires (``ALLOW_CONGESTION = 0``), and
each repair's incremental route also ended clean.

====== ============================== ========== ========== ========== ======== =========
run    change                         GR over-   router     setup      TNS      hold
                                      flow       violations (ps)       (ns)     (ps)
====== ============================== ========== ========== ========== ======== =========
t18    base                           2,476      13,670     -111.3     -151.2   -0.3
t21    pins in the bands, grid        414        14,975     (stopped in detailed route)
t22    M6 tracks, 192 nm corners      198        0          -136.4     -68.5    -3.1
t23    routed repairs                 198        0          -85.7      -48.0    +6.1
====== ============================== ========== ========== ========== ======== =========

Setup, TNS and hold are the flow's final figures at SS and FF (``t18``
without repairs after routing, on an extraction that keeps its faults). The
``t18`` overflow is that of its rebuild.

Sign-off on t23
---------------

``signoff run signoff/lcu.toml --only slack,electrical,clocks,routing,lvs``
on ``t23`` (with the slice of ``s12``) gave::

    fail setup/func/SS: -0.066032 ns (at least 0), u_slice_0/mc_return[0] to
      u_sequencer.u_write_issue.u_credits.slice_enough[0]$_SDFF_PP0_/D; 677 of 31712 endpoints miss
    fail output_setup/func/SS: -0.045093 ns (at least 0), u_slice_0/arr_feed_data[135] to
      arr_feed_data[135]; 158 of 2229 endpoints miss
    fail slew/func/SS: 10 pins over; worst u_sequencer.u_read_issue.xr_sel[230]$_DFF_P_/SI 0.4435 ns
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[3]
    fail pending/*: nothing fails under the pending row lcu:lvs: remove the row
    fail pending/*: nothing fails under the pending row lcu:routing: remove the row

Routing and LVS now pass, and hold passes in both modes. Setup at SS misses
by 66 ps (t18: 93.9 ps over 4,050 endpoints). The clocks check had not ended
when the run was stopped to free the machine's memory for the whole sign-off
run. The grid of ``t21`` was not judged for IR drop here.

Open
----

- Setup: the worst paths are the slices' credit returns into the write
  issue and the descriptor queue's address arithmetic, then the feed outputs
  from the slices through the east margin.
- The scan stitch joins ``scan_out[3]`` to the last flop's output net, which
  also drives logic, with no buffer between. Ten scan inputs are over the slew
  limit, because the routed repairs do not rebuffer for slew.
- Global routing still overflows by 198 tracks in the middle channel and at
  two channel mouths, although the detailed route clears them.
