Corner turn: pixel and read-side transposes
===========================================

The gather figure of the bench workload was 3.41 bytes a cycle against at
least 64. It is set by the 20-channel INT8 transpose, which the bench sends as
group transposes of 8, 8 and 4 channels. Every released block lands at
``20x + 8w``, so half of them start 4 bytes into a block, each released beat
mixes two offsets and goes as 16 lane passes, and the half-filled blocks wait
in the four-entry merge tables until a read-modify-write flush. Conversions
to NCHW were not built at all (review case S4).

Pixel transposes now release the NHWC stream of pixel pairs in whole blocks.
A pair of 20 one-byte channels is 40 bytes, five whole blocks. The first
pixel of each pair is taken into the corner-turn register from the write data
on the edge that stores it into staging, and the second from the staging read,
so every staging row is written once and read once and a group costs 40
staging cycles for 2,560 bytes. Windows of eight pair bytes alternate between
the register's halves and release while the next one fills. Read-side
transposes fill the same register from gather passes at R7 and release one
channel of 128 pixels an emit pass, through the output assembly register.
The plan was reviewed before the RTL (design review rows T1 to T11).

The first build put the capture and the read fill behind separate enables
and multiplexers at every register bit, which cost 3,207 slice cells. The
corner turn now takes every fill through one 32-byte fill word whose sources
are selected by one-hot terms, split by half only because the last two reads
of a pixel group and the first two captures of the next land on the same
edges, and a gather beat is taken from the completed output assembly, so no
byte enable reaches the register.

=============================================== ============ ============
figure                                          ``ed5e71a``  ``fc57a6f``
=============================================== ============ ============
bench ``gather_bytes_per_cycle``                3.41         3.41
bench ``stream_bytes_per_cycle``                127.34       127.34
bench ``feed_latency_cycles``                   8            8
20 channels, 8 groups, one descriptor           not built    68.27
4 channels, 16 groups, one descriptor           not built    66.06
NHWC 64 channels to NCHW, output rate           not built    68.27
NHWC 20 channels to NCHW, output rate           not built    6.34
slice cells, synthesized                        36,451       38,631
slice cell area, synthesized                    5,986 um2    6,237 um2
corner turn cells, synthesized alone            4,686        5,927
corner turn without read-side transposes        4,686        5,456
slice core at 47%                               278.8 um     284.9 um
slice cells, placed (run ``c01``)               48,325       50,453
slice cell area, placed                         7,599 um2    7,863 um2
top cells, synthesized with the placed slice    50,431       51,461
=============================================== ============ ============

At ``fc57a6f`` the bench still sent the 20 channels as three group
transposes, so its gather figure was unchanged. The rates of the new modes come from a short
directed simulation outside ``tb/`` that drives the descriptors of the
interface's examples (D_SKEW_ROW 0x02010000 for the 20 channels, 0x20100804
for the 64) and checks every output beat against the reference model; it
measures the input rate from the first to the last accepted input beat, as
the bench does, and the output rate from the first to the last output beat.
It is not part of the repository. The bench's own runs for these modes,
written from the specification afterwards, are given below.

In the slice's synthesis estimate the worst paths stay outside the corner
turn (6.4 ps into a bank macro's address, against 4.6 ps before). At the top
the window count of pixel transposes is now among the tightest paths:

    Path from vec_in_tvalid to u_sequencer.u_transpose_issue.open_windows[1]$_DFF_P_/D:
    starts at 415.297, arrives at 786.844, is needed at 788.128, slack 1.283

With the bench's runs
---------------------

The bench's runs for these modes were written from the specification and
merged here together with the partial write passes. On that merged RTL the
pixels run failed one rate check:

    pixel transpose ... BF16 12 channels: 63.02 bytes a cycle, below 64

Two-byte windows take only four staging cycles, and with two halves each
window waited for the release of the window two before it, which the write
path queues about five cycles after the window's last fill. Two-byte windows
now use the register's four quarters, and the ready-window count holds four.
All 18 bench runs and the six faulty-RTL cases then pass:

=============================================== ============
figure (bench, merged RTL at ``0a7663b``)       value
=============================================== ============
``gather_bytes_per_cycle``                      65.02
20 channels as one pixel transpose, 12 groups   66.78
BF16 pixel transpose, 12 channels               68.27
NHWC 64 channels to NCHW, at the array pins     66.06
16-channel blocks to NCHW, 32 channels          66.06
20 channels of 16-channel blocks to NCHW        60.95
NHWC 20 channels to NCHW                        5.12
``feed_latency_cycles``                         8
slice cells, synthesized                        39,517
slice cell area, synthesized                    6,303 um2
corner turn cells, synthesized alone            6,350
corner turn without read-side transposes        5,910
slice core at 47%                               286.4 um
top cells, synthesized with the placed slice    57,854
=============================================== ============

The slice figures include the partial write passes, which synthesize to
5,995 um2 on their own against 5,986; the top's include their planner. The
quarters cost 41 um2 in the corner turn.

The growth does not fit the locked slice outline. With the corner turn
alone (``fc57a6f``) the placed slice core at the flow's 47% is 284.85 by
88.56 um against 278.80 by 88.56 um, and 48.0% at start in the outline of
279.9 by 89.6 um against 47 +-0.5%. On the merged RTL with the quarters it is
286.42 um, or 48.3% in the outline, which would take the die past its
158,300 um2 goal (about 161,600 um2 by the plan's sizing, not laid out).
Pixel transposes alone would be about 47.5%. The one-hot fill word saved 48
um2 in the corner turn alone, yet the slice came out 29 um2 larger than with
the chain of priorities, so synthesis moves a few tens of um2 elsewhere from
build to build.

On the merged RTL the bench's 18 runs, the six faulty-RTL cases of ``make
bench-bad`` and the model's 40 tests pass. The placed slice passes the
floorplan and scan check at its wider core and is proved equivalent to the
RTL. The sign-off items bench, coverage and mutants pass at both levels, at
the slice with 93% of all mutants caught (28 of 30, at least 85) and 80% of
control mutants (16 of 20, at least 70); before the bench's runs drove the new fills they missed
at 80% and 65%, with 8 of 13 survivors in the corner turn. The early sign-off
runs of the placed slice and the synthesized top pass on the merged RTL. The slice
and the top were not taken past placement and synthesis, and the read-side
transpose of NHWC sources whose pixels are not whole blocks stays slow.
