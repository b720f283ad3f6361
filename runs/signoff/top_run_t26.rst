Sign-off runs of the top t26 and its ECO
========================================

The top of run ``t26`` (``runs/top_closure.rst``), built at commit
``809c28a`` on the slice of ``s15``, was signed off whole with
``signoff run signoff/lcu.toml -j 6`` from commit ``81ec71a``, in the
folder where it was built; the later commits up to that one change only the
pending list, records and flow settings whose result on ``t26`` is the same
(the balance stage's aim gives the same choice of no delay buffer). The
slice's report in that folder is the one of the whole run of ``dd356fc``
(run ``s15``), whose slice the top uses. The console stands in
``lcu_t26.txt``. The run took 82 minutes on 15 cores; the timing audit of
the two modes, side by side, ended 80 minutes in, and DRC (342 windows)
82 minutes in.

The ECO ``e10`` on this top (``runs/eco_margin.rst``) was signed off whole
from commit ``7928e56`` (console ``lcu_eco_e10.txt``, 77 minutes), and the
slice of ``s15`` again from commit ``ba4abbe`` (console
``lcu_slice_s15r.txt``, 58 minutes at three jobs beside the ECO's run),
after ``signoff run signoff/lcu_slice.toml --only routing --record`` had
renewed its recorded wire length (725,564 um, from 698,074) for the pin
change of run ``s12``. The slice's new report is the one that the ECO's
levels check read; the top's run had read the slice's report of the whole
run of ``dd356fc``, which failed on that record.

============ ======= ============== ====================================================
level        run     verdict        open
============ ======= ============== ====================================================
lcu_slice    s15r    SIGNOFF OPEN   slack, electrical; 26 checks pass, the record among
                                    them
lcu          t26     SIGNOFF OPEN   slack, ir, levels, goals, record; 25 checks pass
lcu ECO      e10     SIGNOFF OPEN   slack, ir, levels, goals, record; 26 checks pass,
                                    frozen among them
============ ======= ============== ====================================================

Every open item is on ``signoff/pending``::

    OPEN  slack        40 of 42 items passed
            fail setup/func/SS: -0.062819 ns (at least 0), arr_drain_valid to
              u_sequencer.u_transpose_issue.ct_place[1]$_DFF_P_/D; 3486 of 31712 endpoints miss, by 42.63 ns in all
            fail output_setup/func/SS: -0.008293 ns (at least 0), u_slice_0/arr_feed_data[139] to
              arr_feed_data[139]; 13 of 2229 endpoints miss, by 0.06789 ns in all
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.566 % (at most 2.4), 25 mV at u_slice_1 (194.1, 273.117)
            fail drop/VSS: 4.7557 % (at most 2.4), 33.3 mV at u_slice_3 (194.1, 71.115)
    OPEN  levels       0 of 1 items passed
    OPEN  goals        2 of 4 items passed
    OPEN  record       0 of 1 items passed

Against the whole run of ``dd356fc`` (top ``t25``):

====================== ============================ ============================
check                  t25                          t26
====================== ============================ ============================
clocks, sdc,           error: the timing audit      pass (the audit ended 80
constrained,           stopped at the time-out of   minutes in, at patience 12)
exceptions             60 minutes
electrical             10 scan pins over the slew   pass
                       limit, ``scan_out[3]``
                       unbuffered
setup at SS            -66.0 ps, 677 endpoints      -62.8 ps, 3,486 endpoints
                       (TNS -6.0 ns)                (TNS -42.6 ns)
feed outputs           -45.1 ps, 158 endpoints      -8.3 ps, 13 endpoints
hold at FF             +2.6 ps                      +4.3 ps
port registers to      not judged                   10.7 ps of 41.65 (core_clk,
the clock's mean                                    SS)
IR drop (command)      3.57%, 4.76%                 3.57%, 4.76%
power                  472.3 mW                     471.3 mW
verdict                SIGNOFF FAIL                 SIGNOFF OPEN
====================== ============================ ============================

The own checks on the same databases (``make -k`` of the own checks, the
flat timing and the IR check with spread slice currents) pass but flat
timing, whose mode func misses setup at SS by 70.7 ps (TNS -23.6 ns); hold
at FF passes by 5.9 ps, and mode shift by 2.8 ps (setup at SS, the reset's
bound of one period) and 5.9 ps. ``check-clocks`` reads a flat core_clk skew
of 93.3 ps at SS and 65.0 ps at FF, port registers within 20.4 and 14.5 ps
of the mean, slice clock pins within 2.9 and 3.7 ps, and an insertion of
487.4 ps (core_clk) and 469.6 ps (axi_clk) at SS. ``check-ir-spread`` reads
1.51% (VDD) and 1.31% (VSS) with the slice's own 0.514%, and its bad input
19.7% and 19.8%.

The top's figures were then recorded with a second whole run of the same
database, ``signoff run signoff/lcu.toml -j 6 --record`` from commit
``c4e95cf`` (console ``lcu_t26r.txt``), which wrote its figures to
``runs/signoff.csv``: SIGNOFF OPEN again, with the same figures (setup -62.8 ps, hold +4.3 ps, 471.3 mW) and the record check not applicable in a recording run. A first attempt at it had stopped in DRC when
the build disk filled (errno 28 writing a DRC window) and was not used.
