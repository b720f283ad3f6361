Slice pins for the top's routes, and the output queue at its pins
=================================================================

The top's floorplan work (``runs/top_floorplan.rst``) moved three groups of
the slice's pins: the read pass records to the east edge, the exchange pins
spread over the edge east of the first bank, and, after the first top route
on those pins, the array feed pins from M6 to M4. Each move changed the
slice's own placement, and the vector output ports lost the slack that they
had in run ``s04``. All figures are the flow's own after the final stage, at
SS with 25 ps of setup uncertainty; for outputs the flow counts the external
delay from the reference register's early clock arrival, which reads about
16 to 35 ps worse than sign-off (``runs/slice_route.rst``).

Feed pins on M4
---------------

The first detailed route of the top on the moved pins (run ``t09``) stopped
at once::

    [ERROR DRT-0073] No access point for u_slice_3/arr_feed_data[232] (lcu_slice).
    512 pins have none (lcu_slice/arr_feed_data[0] FS: 2, ...)

The slice's M4 pins lie 12 nm and its M6 pins 16 nm above a track, and the
top's tracks have the same offsets. A slice placed R0 keeps both layers on
tracks, but a mirrored one (slices 2 and 3) can have only one of them: its
position must be a multiple of 48 nm for M4 and 56 nm above a multiple of
64 nm for M6, which no position is. The mirrored slices are placed with M4
on tracks, so their 256 feed pins each on M6 were 8 nm off. Feed and drain
pins now alternate on M4, two tracks apart, so that the east edge holds only
M4 pins. The vector pins on the west edge stay on M6 and are 8 nm off a
track in the mirrored slices; the router reached them in ``t09``.

Output queue beside its pins
----------------------------

The worst path runs from the queue's read pointer through the head
multiplexer to ``vec_out_data``, against 490 ps of output delay (410 ps
outside the top and 80 ps across the west column). The placer had put the
queue's 2,560 entries at a median x of 126 um, near the exchange edge that
fills them, so the head multiplexer's outputs crossed half the slice::

    u_out_queue.read_slot[7]/QN      364.2
    ... OA222x2, NAND2, OA211x2
    output10050/Y                    613.5
    vec_out_data[220]                618.4   required 574.4   slack -44.0

The entries of each bit are now placed ahead of global placement in the row
of that bit's output pin, 4 um from the west edge and 2.4 um apart for the
ten slots, and freed afterwards. The head multiplexer then ends beside the
pin, and the queue is filled over the longer way from the exchange, which
is a register-to-register path.

====== ======================================================== ========== ========= ========== ===========
run    slice                                                    setup (ps) TNS (ns)  hold (ps)  DRT
====== ======================================================== ========== ========= ========== ===========
s04    RTL freeze, first pins (sign-off run)                    -4.6 flow  0         +7.8       0
s05    read pass pins east                                      -12.5      -1.4      +8.0       0
s06    s05, exchange pins over the whole edge                   -28.0      -5.7      +4.8       0
s07    s06 on the stream-rate RTL, feed pins on M4              -44.0      -9.5      +6.2       0
s07b   s07, exchange pins east of the first bank                -44.0      -8.8      +4.0       0
s08    s07b, output queue entries in their pins' rows           +12.4      0         +7.3       0
====== ======================================================== ========== ========= ========== ===========

In ``s05`` to ``s07b`` every failing endpoint is a ``vec_out_data`` port.
``s08`` routes with 6 overflowing tracks in global routing and no violation
in detailed routing, with 1,808 hold buffers inserted after the tree.
