A descriptor read before its pieces are written
===============================================

With ``vec_in_tvalid`` held low, two feed descriptors were pushed: A, three
beats of whole blocks from address 0, and B, two beats to W_BASE 0x7663 read
back as three beats from R_BASE 0x7660. The input was then raised and held,
so that B's last beat was accepted two cycles after A's. B's first feed beat
carried older bank content at byte 3 (address 0x7663) in place of B's first
input byte.

A's last pass was an aligned pass of blocks that A had not written, queued
with every merge credit in hand and charged none, so A counted as merged
before its input arrived, and B's passes followed. B's last pass was queued
on the edge that accepted A's last beat, charging credits for its pieces,
and at the next edge A's whole last pass issued with TKEEP all ones. The
write issue took that event for the open descriptor, which was then B, and
counted B as merged while its pieces were still in the merge tables. The
hand-over then started B's reads once B's last pass reached W6.

Commit ``8555be6`` counts the last passes that are queued and not yet
issued, and the whole-beat event counts only when the issued last pass is
the only one, which is then the open descriptor's own. The open descriptor's
own whole last beat is still merged four cycles before its last write.

==================================== ======================= ===================
bench run                            RTL before ``8555be6``  ``8555be6``
==================================== ======================= ===================
``merge_before_input``, depth 16     fail (byte 3: 9e, db)   pass
``merge_before_input``, depth 40     fail (byte 3: 9e, db)   pass
``handover_loss``, lost cycles       10 feed, 20 drain       10 feed, 20 drain
``workload``, stream and gather      127.34, 15.17           127.34, 15.17
==================================== ======================= ===================

Played alone, the case fails on the old RTL when the input rises 7 to 20
core cycles after the edge that takes the push response, and passes at 1 to
6; the run plays 5 to 12 in both halves, and sixteen random rounds of the
same shape. The faulty copy ``bench_bad_whole_owner`` takes the count out
again, and ``make bench-bad`` caught all 19 of its cases with it (commit
``fd9184b``). The drain direction is not played, since only a feed
descriptor's whole last beat counts as merged on acceptance.
