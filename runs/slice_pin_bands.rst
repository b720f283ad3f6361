Slice with its vector pins in the bands
=======================================

The top's routing fixes (``runs/top_routing.rst``) change the slice twice:
its 544 vector pins move from one M6 column at the middle of the west edge to
the bands above and below the staging macro, alternating M4 and M6, and its
M6 tracks start at 20 nm. Slice ``s11`` is the slice before both changes, as
the whole run of commit ``b9e5419`` built it, and it passed the whole
sign-off (``runs/signoff/lcu_slice_s11.txt``). The runs below judge each
rebuild with ``signoff run signoff/lcu_slice.toml --only slack,electrical``.

Each rebuild routes with no violation, but its timing moved. In ``s12`` the
exchange input ``xr_in[217]`` missed setup by 3.9 ps, and the input
``wr_flush`` met logic with no buffer::

    fail setup/func/SS: -0.003921 ns (at least 0), xr_in[217] to r7_data[217]$_DFF_P_/D
    fail port_buffers: 1 ports meet logic with no buffer or pad between: wr_flush

In ``s12`` the port drove a buffer of the timing repair at global placement,
which the port-buffer step then left alone, and a later repair joined an
AND5 to the port's net. The net from each port to its one buffer is now held
(``setDoNotTouch`` after ``buffer_ports``), first for the port-buffer cell
alone (``s13``), which missed this net, then for any buffer (``s14a``).
The routed repairs' margins were raised at the same time.

====== ================================= ============ ============= ============
run    change                            flow setup   sign-off      electrical
                                         (ps)         setup (ps)
====== ================================= ============ ============= ============
s11    before the pin change             -6.0         +2.3          pass
s12    pins in the bands, M6 tracks      -18.3        -3.9          wr_flush
s13    port nets to BUFx4 held, routed   -17.4        -0.56 (output wr_flush
       setup margin 20 ps                             setup), hold
                                                      -0.27
s14a   port nets to any buffer held,     -15.2        -0.20         pass
       hold margin 4 ps
s14b   routed setup margin 30 ps         -11.9        -0.19         pass
====== ================================= ============ ============= ============

The flow's worst paths are output ports (``mc_return[6]``, ``xr_out``),
which the sign-off command's budgets pass. The sign-off miss left in ``s14b``
is one exchange input::

    fail setup/func/SS: -0.000189 ns (at least 0), xr_in[221] to r7_data[221]$_DFF_P_/D;
      1 of 23598 endpoints miss

Its path is the input budget of 633 ps, the port buffer (a BUFx2 that drives
15 fF of wire, 52 ps) and a hold buffer (62 ps) ahead of the register. The
routed repair did not size the port buffer up, although its margin asked for
30 ps.

The top built on ``s14b`` (the whole run of commit ``d1ee6fe``, run ``t24``)
did not route. Its global route ended with 3,723 overflowing tracks, most in
the middle channel near (211, 227) um, against 198 for ``t22`` on the slice
of ``s12``, and its detailed route stood near 9,000 violations after five
iterations (34,788, 22,227, 9,955, 10,566, 10,235), when the run was stopped.
The same global route with ``-allow_congestion`` gave the same 3,723. The
slice's pins and outline are those of ``s12``, so the difference comes from
its timing views, which change the top's synthesis and placement. The whole
run of commit ``dd356fc`` therefore goes back to the slice of ``s12``, whose
setup miss of 3.9 ps and unbuffered ``wr_flush`` stand in
``signoff/pending``. The held port nets and the higher margins wait for a top
floorplan whose routing does not hang on the views of the slice.
