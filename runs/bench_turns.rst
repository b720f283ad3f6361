Bench runs for partial passes and corner turns
==============================================

The bench was extended for partial write passes, pixel transposes and
read-side transposes (``doc/testbench.rst``). The workload's 20 channels now
go as one pixel transpose, and read-side transposes from NHWC and from
16-channel blocks join the gather figure. Six runs were added to
``tests/run_bench.sh``, and the sign-off runs ``transpose`` and ``axil`` were
extended. The runs were made in Verilator on the bench at ``49f7cdb``, with
the RTL of ``7d74b09`` (partial passes, chained pieces, hand-over) merged with
that of ``fc57a6f`` (corner turn), which ``aa2045f`` leaves unchanged.

Results
-------

================================= ====== =====================================
run                               result failed check
================================= ====== =====================================
the twelve sign-off runs          pass
``write_passes``                  pass
``pixels``                        fail   ``pixels_bf16_12``: 63.02 bytes a
                                         cycle, below 64
``read_turn``                     pass
``turn_order``                    pass
``turn_fields``                   pass
``vectors +vectors=turn_vectors`` pass
================================= ====== =====================================

On the RTL before the merge (``2a0f08b``, no corner turn for pixels or reads,
lane passes) every new run failed at its first check: the workload and
``pixels`` on the data of the first pixel transpose, ``read_turn`` on the data
of the first read-side transpose, ``turn_order`` on a pixel transpose that took
input while the read-side transpose before it had 32 beats to send,
``turn_fields`` on D_CTRL reading back 0x7F7F, and ``write_passes`` on two
offsets a beat that took 16 cycles a beat against 2 planned passes.

Pixel transposes of two-byte elements
-------------------------------------

A BF16 pixel transpose of 12 channels over 8 groups, whose released beats
each go in one pass to 16 distinct banks, took input at 63.02 bytes a cycle.
The INT8 transpose of the same shape ran at 68.27, which is the 2C staging
cycles a group. The pass log shows 96 pushes for 96 released beats, all fast,
and the input of a group spread over 13 cycles with the group starting 26
cycles after the one before, 2 cycles more than the staging port needs::

    PASS 181 wait gate debit 00000000 chain 0000 return 00000000 accept 1
    PASS 188 push fast debit 00000000 chain 0000 return 00000000 accept 1
    PASS 189 wait gate debit 00000000 chain 0000 return 00000000 accept 0
    PASS 190 wait gate debit 00000000 chain 0000 return 00000000 accept 1

The gate stops the input after the eighth beat of each group and again before
the next group, so the sustained rate is 128 x 12 / 26 = 59 bytes a cycle
against the interface's 64. The cause inside the corner turn was not looked
for.

Figures
-------

================================== ========= ====================================
figure                             value     note
================================== ========= ====================================
``stream_bytes_per_cycle``         127.34    feed 127.58, drain 127.34
``gather_bytes_per_cycle``         65.02     the INT8 transpose of 8 channels
20-channel pixel transpose         66.78     12 groups, D_SKEW_ROW 0x02010000
misaligned stream                  128.00
NHWC to NCHW, 64 channels          66.06     at the array pins
16-channel blocks to NCHW          66.06     at the array pins
``feed_latency_cycles``            8
NHWC to NCHW, 16 channels          68.27     INT8; BF16 66.06
blocks to NCHW, 20 channels        60.95     at least 58.18 by the interface
NHWC to NCHW, 20 channels          5.12      gathers in lane passes; the first
                                             beat of a window up to 191 cycles
                                             after its credit
20-channel pixels, masks of zero   27.09     data correct
64-channel chunk, 84-byte pixels   9.91      about 33 by the plan's estimate
================================== ========= ====================================

The write passes, in cycles a beat between the first and last input beat
against the passes of the pass rule:

================== ====== ====== ===================================================
stream             cycles passes note
================== ====== ====== ===================================================
four banks         5.00   4.00   whole blocks; one plan cycle a split beat
two offsets        4.48   2.00   debits of two for each tail and head in a bank lane
four offsets       9.42   4.00
two offsets,       4.74   3.03
row fold
stride 12          9.57   3.00   pieces open to the flush
stride 10          14.27  4.00
stride 13          22.70  8.00
================== ====== ====== ===================================================

Coverage and faulty RTL
-----------------------

The sign-off command's bench and coverage items pass at the top with the
twelve sign-off runs, which take 8.6 s together:

======== ======================== ========================
measure  before (``6d8bda5``)     after (``49f7cdb``)
======== ======================== ========================
lines    99.78%                   99.89%
branches 98.91%                   99.86%
======== ======================== ========================

Before ``transpose`` and ``axil`` were extended, the BF16 pixel windows, the
refusal of pixel transposes and the two-byte fill word were reached only by
runs outside the sign-off list. Three faulty copies of the RTL were added to
``tests/run_bench_bad.sh``, and all six cases pass:

================================ ==================================================
case                             failure seen
================================ ==================================================
``bench_bad_turn_interlock``     descriptor 1 took input for the corner turn while
                                 read-side descriptor 0 had 32 output beats left
``bench_bad_pixel_windows``      vec_out descriptor 16 beat 0 byte 8: expected 13,
                                 got 8e
``bench_bad_pixel_refusal``      push answered 00, expected SLVERR
================================ ==================================================

Not run
-------

The six new runs are outside the sign-off list, so the sign-off command's
mutants and gate-level runs do not see them. The slice's coverage was not run
again.
