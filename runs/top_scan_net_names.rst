Top, names of the scan chains' first nets
=========================================

The structure check of run ``t05`` found the inner net scan_out[3] beside the
port of that name, and a netlist written from the layout joined the two into
one net with two drivers.

At the top each chain starts on the net that slice 3 drives from its
scan_out pin, which synthesis names after the top's scan_out port that it
feeds. The stitch script moves the port to the chain's last flop and leaves
that net to feed the first one, under the port's name. All eight chains were
left so after the stitch. The buffers that repair puts on these nets took the
name off some of them later, and five were left in the placed layout of
``t05`` and one in its routed layout::

    - scan_out[2] ( rebuffer14585 Y ) ( rebuffer27511 A ) + USE SIGNAL ;
    - scan_out[3] ( rebuffer14591 Y ) ( rebuffer38210 A ) + USE SIGNAL ;

The stitch script now renames a chain's first net to ``slice_scan_out_K``
once the port has left it, if it still has a port's name.

======================================== ================ ================
placed top (``3_3_place``)               before           after
======================================== ================ ================
inner nets named like a scan_out port    5                0
sign-off structure on the placed DEF     6 of 7 items,    7 of 7 items
                                         fails on drivers
======================================== ================ ================

Before is the placed layout of ``t05`` and after that of run ``b01``, both
judged by a trial copy of the sign-off configuration whose DEF is the placed
one. The chains of ``b01`` hold 1,345 or 1,346 flops each, as before, and
``make check-floorplan-top`` traces all eight from scan_in to scan_out. A
netlist written from the placed top (``make netlist-top``) passes the scan
shift through all eight chains with the routed slice of ``s04``, 6,885 to
6,890 flops a chain, and ``scan-shift-top-bad`` fails on it as it must. The
routed top was not built, so its final netlist is not yet seen.
