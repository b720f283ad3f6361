Flat timing and target checks, placed layout
============================================

Run ``f01`` took the placed top and the placed slice of the main line at
about commit ``b184a66`` (the top placed against that slice's views) through
the flat timing session and the target checks. Neither level has a clock
tree at this stage, so the sessions ran with ideal clocks, and the parasitics
are placement estimates that ``openroad`` wrote from each level's DEF. Every
timing figure below is therefore an estimate, and the clock targets could not
be measured.

::

  make flat-timing FLAT_STAGE=3_3_place FLAT_PARASITICS=estimated FLAT_CLOCKS=ideal
  make check-targets FLAT_STAGE=3_3_place FLAT_PARASITICS=estimated FLAT_CLOCKS=ideal

The two estimates and the four sessions took 11 minutes on 4 threads, and the
largest session seen held 4.9 GB.

Flat timing
-----------

======== ====== ====== ========== ========== ============== ======
mode     corner check  WNS (ps)   TNS (ps)   through a      result
                                             slice pin (ps)
======== ====== ====== ========== ========== ============== ======
func     SS     setup  -78.7      -3359.7    -78.7          fail
func     FF     hold   -8.8       -2938.7    -8.8           fail
shift    SS     setup  44.3       0.0        9088.3         pass
shift    FF     hold   -6.0       -23.9      -6.0           fail
======== ====== ====== ========== ========== ============== ======

The worst setup misses run from ``vec_out_tready`` through the top's gate to
the output queue's read pointer in ``u_slice_3`` (down to -78.7 ps) and
``u_slice_0`` (down to -56.0 ps). The worst paths through slices 1 and 2,
nearer the middle of the west edge, meet with 11.2 and 7.2 ps. Next come the
read generator's lanes at the top (down to -48.9 ps) and the read pass
addresses into ``u_slice_0`` (down to -33.6 ps)::

  410.0  410.0 v input external delay
    6.0  416.0 v vec_out_tready (in)
   28.7  464.4 v remap41959/Y (AND2x2_ASAP7_75t_SL)
   44.5  690.6 v load_slew36758/Y (BUFx3_ASAP7_75t_SL)
   36.8  727.4 v u_slice_3/input8200/Y (BUFx6f_ASAP7_75t_SL)
   25.2  857.5 ^ u_slice_3/_56206_/Y (AO32x1_ASAP7_75t_SL)
          857.6 ^ u_slice_3/u_out_queue.read_slot[4]$_SDFFE_PP0P_/D
  -29.0  779.0   library setup time
                 -78.7 slack (VIOLATED)

The slice's constraints give ``oq_pop`` 600 ps outside the slice, which leaves
190 ps for the top's gate and its route after the 410 ps port budget. The top
takes about 275 ps from the port to the last repeater before slice 3. The
top's own timing of this placement was not at hand to compare.

The hold misses lie at the staging macros' ``wd_in``, ``addr_in`` and ``ce_in``
pins, driven from the slices' corner-turn registers (-8.8 ps in func, -6.0 ps
in shift). They are seen before any hold repair and with ideal clocks.

The session set-up was found by trial on the layout of run ``t04``. Reading
the SPEFs again after the SDC (for the loads it sets) either parted the nets
that cross a slice edge or doubled the load of the slices' own nets:

=========================================== ===================== ============
SPEF reads (layout of ``t04``)              drivers annotated     func SS WNS
                                            in part               (ps)
=========================================== ===================== ============
all once, then the top's again after SDC    13,239                -1.0
all once, then all again after SDC          0                     -218.9
all once before the SDC (kept)              0                     -58.4
=========================================== ===================== ============

On that layout the worst path was the same signal, then ending at a clock
gate's enable in ``u_slice_3``, while the top's own timing with the slice
views had reported -0.9 ps. The slice configuration on the main line has
since kept the read pointer ungated.

The top's DEF has nets named like ``scan_out`` ports that are not on those
ports (eight in ``t04``, six here). The first netlist written from ``t04``
joined each such net to its port and showed -377.5 ps through
``axil_rdata``. The estimate step renames them, and the session now fails on
a port with a second driver.

Target checks
-------------

============================== ============================================ ==============
target                         figure                                       result
============================== ============================================ ==============
insertion delay, skew          core_clk drives 24,902 register clock pins,  not measured
                               axi_clk 1,804, with no tree
slice clock pins               no tree                                      not measured
port registers                 16,136 registers found on port paths,        not measured
                               no arrivals
SLVT share                     slice 15.4% (6,928 of 44,965), top 13.6%     pass
                               (10,517 of 77,354), flat 14.9%
slice utilization at start     47.00%                                       pass
channels between slices        11.74, 11.69 and 11.69 um                    pass
pin edges                      no misses at either level                    pass
routing layers                 no wires yet, settings M6 and M7, no pin     pass
                               above
feed pin reserve               feed pins 177.61 to 233.87 um, reserve ends  pass
                               97.61 um below the north edge, no pin or
                               blockage in it
============================== ============================================ ==============

``check-targets`` therefore fails, on the clock check alone. Run with
``FLAT_CLOCKS=propagated``, the functional SS session failed as it must,
with "no clock tree" and a WNS of -160.6 ns from the unbuffered clock nets.

Bad inputs
----------

``flat-timing-bad`` stopped on the missing slice SPEF. With core_clk at
500 ps, a constraint on ``no_such_port`` and a tie cell on ``scan_out[0]``,
the session reported WNS -747.7 ps, the unmatched port, the second driver and
the tie cell's net without parasitics. ``check-clocks-bad`` passed the reports
of a small tree and missed on the damaged copy (insertion 640.0 ps, skew
127.5 ps, slice pins 49.0 ps apart, a port register 107.7 ps from the mean).
``check-targets-bad`` missed on the SLVT slice (100.0%), both channels around
the moved slice (28.32 and -4.90 um), ``arr_drain_data[0]`` and the blockage
in the reserve.

``check-floorplan-bad`` was not run through make here, since it rebuilds the
placed slice. Its damage, applied by hand to the routed slice's DEF, gave the
four expected misses, and the undamaged routed DEF passed with signal wires
on M1 to M6.

Open
----

The clock figures wait for clock trees at both levels, and flat timing for
the routed top. The port registers are checked at SS and FF only, since the
sessions load no typical corner.
