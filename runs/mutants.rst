Mutants
=======

The sign-off command's mutation check passed its bars at both levels from
the first landing on. Its survivors then got better tests: the bench's
``hazards``, ``merge_full``, ``strides`` and ``axil`` runs gained directed
cases, and eight of the sixteen earlier survivors are now caught.

Earlier survivors and what now catches them, or why no port can show them
(worked out by reading the RTL path; these are not proofs):

======================================== ====================================
mutant                                   outcome
======================================== ====================================
merge lane ``last_b_alloc`` bit stuck    caught: ``merge_full``, last entry
                                         dropped by a whole row at once
merge lane ``b_match`` / ``b_lookup``    caught: ``merge_full``, a head piece
                                         hitting the last entry
merge lane ``b_take``                    caught: ``hazards`` and ``merge_full``
write planner bank row                   caught: ``strides``, misaligned
                                         sweep (credits leak, the run hangs)
write and read planner route terms       caught: ``strides``, one-pass rate
                                         and feed latency checks
slice read map head-present stuck at 1   not observable: its extra reads are
                                         on the read half and reach no output
bank lane ``bank_ce`` stuck at 1,        not observable: a repeated access of
``g_bank[7]`` enable                     the lane's last word, or a write to
                                         rows the new tile has not written
lost reset of ``merge_a_whole``          not observable: cleared on the first
                                         of the two reset edges
``rmw_entry`` loaded every cycle         not observable: the chosen entry
                                         cannot change during a flush
output queue ``queue_bytes`` (head byte  caught: ``stalls``, a last beat held
count of entry 9 read from entry 1)      at the head of every entry
``queue_all_port`` inverted              changes only the cycle of a drain
                                         grant, which the interface leaves
                                         free
descriptor queue ``~full`` stuck at 1    redundant: the registers refuse a
                                         push to a full queue first
read planner ``aligned`` term            unreachable: a misaligned lane
                                         always comes with eight others
======================================== ====================================

The checks were run again on commit ``2700dda``'s RTL. With the bench of that
commit the top caught 30 of 30 mutants of the whole draw (one more proved
equivalent) and 17 of 20 in control logic. The ``queue_bytes`` mutant was
already caught there, but only by the ``vectors`` run, whose traffic happened
to hold a last beat in entry 9 while ``vec_out_tready`` was 0. On commit
``5bf2de6``'s RTL it had survived the same bench. The ``stalls`` run now
sends one-beat drain tiles with distinct LAST_BYTES under a slow
``vec_out_tready``, so that every entry in turn holds a last beat at the head,
and catches it on purpose. The mutant check still names ``vectors`` for it,
the first run to fail; its own command with ``+signoff_mutant=2`` shows
``stalls`` failing as well.

===== ============= =========== ======== =========
level bench         whole draw  control  survivors
===== ============= =========== ======== =========
top   ``2700dda``   30 of 30    17 of 20 3
top   ``76f780b``   30 of 30    17 of 20 3
slice ``2700dda``   28 of 30    16 of 20 6
slice ``76f780b``   28 of 30    16 of 20 6
===== ============= =========== ======== =========

The top's survivors are the last three rows of the table above. Five of the
slice's are in its not-observable rows (head-present stuck at 1, the
``bank_ce`` and ``g_bank[7]`` enables, the lost reset of ``merge_a_whole`` and
``rmw_entry`` loaded every cycle). The sixth is a ``last_b_alloc`` fault like
the first row's, drawn now at bit 2 of the four-entry table of bank lane 1.
By the RTL path it shows only when a head piece opens entry 2 and the next
pass merges into that entry at once. The ``merge_full`` cases aim at the last
entry, and no run catches the fault at entry 2, so it still needs a test.
Head-route mutants on misaligned writes only slow such beats, and the
interface gives no rate for them, so no test catches them.

Final RTL (slice run ``s10``)
-----------------------------

The whole sign-off run ``s10`` of the slice on commit ``9b84613`` (RTL of
``9124835``) passes the mutation check's bars with six survivors:

=========================================================== =========================
survivor                                                    status
=========================================================== =========================
``lcu_bank_map.sv:59`` head-present term stuck at 1         not observable (above)
``lcu_corner_turn.sv:126`` ``2'(k) == issue_place`` stuck   caught by ``transpose``
at 1, in ``fill_enable``                                    (below)
``lcu_corner_turn.sv:208`` bit 0 of a constant inverted     not observable (below)
in ``block_byte``'s ``turn_index`` compare
``lcu_merge_lane.sv:360`` ``port_ce`` stuck at 1            not observable (above)
``lcu_merge_lane.sv:108`` lost reset of ``merge_a_whole``   not observable (above)
``lcu_merge_lane.sv:241`` ``rmw_entry`` loaded every cycle  not observable (above)
=========================================================== =========================

The two corner-turn survivors came with the pixel and read-side transposes.
The "not observable" rows rest on reading the RTL path, not on proofs.

Corner-turn survivors of ``s10``
--------------------------------

Both were worked out on copies of the RTL in which only ``u_slice_0``
carries the fault, as in the sign-off command's draw. The survivor's text
names a source expression, not the unrolled bit that was changed, so each
fault was tried in every form that the text allows. Each copy was built and
run from the project's root as the sign-off command does::

    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module lcu_tb -Mdir obj -f tb/bench.f
    obj/Vlcu_tb +test=transpose +period_ns=0.833

The place term of ``fill_enable`` (line 126) stuck at 1 lets the read fill
of a two-byte pixel window also write byte ``c`` of the eight blocks of
quarter ``k``, with the data of the window being filled. This reaches a
released beat only when quarter ``k`` still holds an earlier window whose
release reads that byte afterwards. The BF16 pixel transpose of
``transpose``, whose released beats go in one pass, caught the fault only at
the first bytes of a window, in 12 of the 32 forms. All 32 failed
``pixels``, ``turn_order`` and the turn vectors, which the sign-off command
does not run. ``transpose`` now ends with a BF16 pixel transpose of 12
channels over 4 groups with no skew. Every released beat then needs at least
four passes, the windows before a read-filled window still wait for release
in the other quarters through all its fills, and each form fails on that
descriptor's feed data. ``tests/run_bench_bad.sh`` keeps one of them,
quarter 1 byte 5 in every slice, as ``bench_bad_turn_quarter.sed``.

=============================== ============ ================ ===============
fault                           bench        twelve runs      ``transpose``
=============================== ============ ================ ===============
each form, in ``u_slice_0``     before       12 of 32 caught  12 of 32 caught
each form, in ``u_slice_0``     new          32 of 32 caught  32 of 32 caught
quarter 1 byte 5, every slice   before       not caught       not caught
quarter 1 byte 5, every slice   new          caught           caught
none                            new          all pass         pass
=============================== ============ ================ ===============

The inverted constant bit of line 208 is not observable. Its 512
single-bit forms that change a fill which the runs read back (a compare
constant of either element size in any block, or ``x < 16`` made false in a
block below 16) each fail ``transpose``. The forms that survive all 18 runs
add a block from 16 to 31 to the fills of two-byte gather beats, as 16
becoming 17 adds block 16. Such a byte reaches no port:

- A two-byte read-side window has at most four emits, with release indices
  0 to 3, which read blocks 0 to 15 only.
- Every later user of blocks 16 to 31 writes the byte again before it
  releases it. One-byte read-side windows fill all eight positions of all
  32 blocks with their eight gathers before the first emit, pixel windows
  fill all eight positions of their half or quarter before their release,
  and one-byte group transposes fill positions 0 to ``G - 1``, the only bytes
  that their released blocks keep.
- No such user overlaps the gathers. A write-side turn takes input only
  after every emit of the read-side turn before it has left R7, which its
  gathers reach first, and a read-side turn gathers only after its own
  writes, which follow every release of the descriptors before it.

At the slice alone the corner turn's inputs are free, so the mutant check
cannot prove the form equivalent, and it stays a survivor. A trial sequence
outside the bench, a BF16 read-side transpose before one-byte group
transposes of every GROUP, pixel transposes and read-side transposes in both
directions, with credits and ``vec_out`` held off at the hand-over, passed
with the extra fill in every block from 16 to 31 at once and in eight of them
alone. This rests on the RTL path and that trial, not on a proof.

Survivors of the release 1.0 run
--------------------------------

The release 1.0 run (commit ``d4faf52``, ``runs/signoff/release_1_0.rst``)
passes the mutation check's bars at both levels: the slice with the five
survivors of ``s10`` that the tables above explain (not the ``fill_enable``
one, which ``transpose`` catches), the top at 93.3% of its whole draw and
90.0% in control logic with four survivors:

=================================================================== =====================================
survivor at the top                                                 status
=================================================================== =====================================
``lcu_read_plan.sv:23`` ``odd_a != odd_b`` stuck at 1, in the read   still survives the check; a fault of
issue's ``u_beat_plan.route``                                       the whole term is caught (below)
``lcu_write_issue.sv:337`` ``leader[j] && pairs[16*k+j]`` stuck at  still survives the check; a fault of
1 in ``with_leader``                                                the whole term is caught (below)
``lcu_write_issue.sv:815`` ``entry_valid[i]`` inverted, in          explained above: it moves only the
``queue_all_port``                                                  cycle of a drain grant
``lcu_desc_queue.sv:34`` ``~full`` stuck at 1                        explained above: redundant
=================================================================== =====================================

The first two have new cases in ``strides``, one of the twelve runs that the
mutation check takes. Each catches a fault of the whole term, written into
every copy of the expression by a case of ``tests/run_bench_bad.sh``. But
the mutation check's own mutants stayed alive on the new bench: in the CI
run of commit ``016df6d`` (``signoff run signoff/lcu.toml --only
lock,design,bench,coverage,mutants``) mutants 5 and 9 are still survivors,
and ``strides`` run alone on the check's mutated build with
``+signoff_mutant=5`` and ``+signoff_mutant=9`` ends with BENCH PASS, the
``paired_banks`` beats on their bound (76 cycles). The check changes one
bit of the operator in the logic that synthesis reads, which appears to
reach fewer of the function's uses than the faulty copies do. Which copy of
the term each mutant lands in was not worked out, so both stay survivors
with no test that catches them, and the cases below are an answer to the
stronger faults only.

``routable`` tells whether a slice's two-level butterfly can take its four
banks to the lane positions (``j % 4``) of the lanes that read them. Level 3
sorts each bank pair by bit 0 of the position, and level 4 then needs the two
banks bound for even positions, and the two bound for odd positions, to
differ in bit 1. With the odd term stuck at 1, a beat that sends two banks of
a slice to one odd position is read as a fast beat, all 16 lanes in one pass,
and one of the two lanes at that position gets the other's data. The new
case reads such beats (lane stride 128, slice stride 120, beats 256 bytes
apart, ``SKEW_ROW`` 0x0102_0000), in which the banks of slice 2 go to
positions 1, 0, 1 and 2. The real RTL reads them lane by lane.

With ``with_leader`` stuck at 1, every lane above the leader counts as one
that shares its pass, so a lane is held back by each lower lane that waits for
a later pass even where the two touch no common bank. Data stay correct and
only passes are added. The new ``paired_banks`` shape writes aligned beats
with two lanes to each of eight banks (lane stride 64, slice stride 8,
``SKEW_ROW`` 0x0102_0000, ``SKEW_LOW`` 16). The bench's model of the planner
gives 60 passes for the 15 beats after the first, and the span of the input
beats must stay within those passes plus one plan cycle a beat, the bound
that ``write_passes`` sets for ``four_banks``. The real RTL sits exactly on
the bound:

.. code-block:: text

    write passes, paired_banks: 16 beats in 76 cycles, 60 passes by the plan (at most 5 a beat)
    FIGURE write_cycles_per_beat_paired_banks 5.00

Each fault was added to a copy of the RTL by its case in
``tests/run_bench_bad.sh``:

============================ ================= ==========================
fault                        release 1.0 bench new ``strides``
============================ ================= ==========================
``bench_bad_read_route``     not run           fails: ``descriptor 16
                                               beat 0 byte 72: expected
                                               48, got 3a``
``bench_bad_pass_leader``    not run           fails: 85 cycles between
                                               the first and the last
                                               beat, over 75
none                         passes            passes
============================ ================= ==========================

The release run's survivor count stands: four at the top.

Mutants 5 and 9 on the mutated netlist
--------------------------------------

A later mutation run of the top (``signoff run signoff/lcu.toml --only
mutants``, same draw, commit ``b379e4b``) gave the same four survivors. Its
mutated netlist shows where the two single-bit mutants sit.

Mutant 9 forces one copy of the term, ``k = 3`` and ``j = 2``, so that
``with_leader[3]`` is always 1, and only in the call of ``pick_lanes`` on
``pick_next``, the one that picks the second and later passes of a beat. The
first pass, led by lane 0, is untouched. The ``paired_banks`` case and the
faulty copies of ``bench_bad_pass_leader`` change every copy and every pass,
which is why they did not reach it. The fault shows only where a later pass
is led by lane 1 or 2, leaves lane 3 behind, and could take a higher lane
that cannot share a pass with lane 3 but touches none of its banks. The new
``split_pairs`` shape of ``strides`` gives every beat that pattern: lanes at
``124 * position + 8 * slice``, so lanes 1 and 3 of each slice lie four bytes
into a block. The bench's planner model gives four passes a beat, and the
beats must stay within the pass bound of ``measure_passes``:

======================== ==================== ======================
build                    ``split_pairs``      ``strides``
======================== ==================== ======================
RTL                      9 beats in 41 cycles BENCH PASS
                         (5.00 a beat)
mutated, no mutant       41 cycles            BENCH PASS
mutated, mutant 9        57 cycles            BENCH FAIL (56 cycles
                                              between the first and
                                              the last beat, over 40)
mutated, mutant 5        41 cycles            BENCH PASS
======================== ==================== ======================

Mutant 5 forces ``odd_a != odd_b`` in the ``routable`` term of bank group 0
(banks 0 to 3) of the read plan. It is not observable. ``route`` feeds only
``fast``, which also needs every one of the 16 banks hit by exactly one lane,
so each lane position (``j % 4``) reads exactly four banks. Enumerating the
256 position tuples of one group, the fault changes ``routable`` on 16
tuples, each with a repeated position (the multisets 0, 1, 1, 2 and 0, 2,
3, 3), and the unfaulted term is true on 16 tuples, each a permutation of
0 to 3. A repeated position in group 0 leaves some other group with a
repeated position too, whose own term is then false, so ``fast`` cannot
change. The faulty copies of ``bench_bad_read_route`` change all four
groups at once, where two groups can repeat positions together, and are
caught. This rests on the RTL path and that enumeration, not on a proof by
the sign-off command, which left the mutant undecided.

The mutation check, run again on commit ``2a7dca1`` (``signoff run
signoff/lcu.toml --only mutants``), now catches mutant 9: the top's whole
draw reaches 96.7% (29 of 30) and control logic stays at 90.0%, with three
survivors, mutant 5 above and the ``queue_all_port`` and ``~full`` rows
explained earlier (console ``runs/signoff/lcu_mutants_split_pairs.txt``).
No faulty copy was added for the new case, whose bad input is the check's
own mutant 9 on its mutated build, and ``make bench-bad`` was not run again
on this commit.


A faulty copy of the RTL for the same fault followed on the next commits:
``tests/cases/bench_bad_later_leader.sed`` makes lane 3 always share the
leader's pass in the picks of a beat's second and later passes only, in the
write issue, and ``make bench-bad`` then caught all ten faulty copies, the new
one by ``strides`` (log excerpt)::

    PASS bench_bad_later_leader       caught by +test=strides
         [9066.372 ns, cycle 10884] strides: split_pairs: 9 beats took 56 cycles between the first and the last, the planner's passes 32
    10 passed, 0 failed

Open pieces and riding heads
----------------------------

Two survivors of the slice's draw came with the write issue's open tail
pieces and the read path's riding heads:

====================================================================== =====================
survivor                                                               status
====================================================================== =====================
``lcu_merge_lane.sv:298`` ``!(merge_lone && merge_head_only)`` stuck   caught by ``hazards``
at 1, in ``g_lane[1]``'s ``entry_chain``
``lcu_bank_map.sv:48`` ``end_head && has_head[j]`` stuck at 0, in      caught by ``strides`` on
``u_read_map``                                                         faulty copies; survives
                                                                       the command's draw (s23r)
====================================================================== =====================

Neither fault could act in the twelve runs. A copy of the RTL that prints
every cycle in which the faulty term would change ``entry_chain`` or a
lane's ``tail_on`` counted none in them. Of the other runs tried,
``masked_misaligned_writes`` reached the first term, in bank lane 0 only, and
``masked_partial_reads`` the second.

The first fault lets a lone chained head piece, which completes the lane's
open tail piece, also clear the chain mark of the open head piece in the same
bank lane. The next tail piece into the lane is still chained by the top,
but the slot finds no marked entry and leaves the completed block for a
later free slot. By the RTL path that pass returns ``2'(-1)`` credits
instead of none, so the lane's counter ends four high, and the descriptor
never counts as merged.

The pattern needs a bank lane that a misaligned contiguous stream gives an
open head piece and an open tail piece in one pass. Under ``SKEW_ROW``
0x0201_0000 (row bits 0 and 1 into bank bits 2 and 3) the stream gives it to
bank lane 0 of some rows. Row bit 7 folded into bank bit 0 inverts bit 0 of
every bank from row 128 on, and on the printing copy the faulty term then
acts in bank lane 1 of slices 0 and 2. ``hazards`` now writes 32 beats from
byte 16,385 under ``SKEW_ROW`` 0x0201_0080, once in each direction. A first
try, a stream 27 bytes into a row under 0x0001_0001 and ``SKEW_LOW`` 0x02,
reached the faulty term in bank lane 1 of slice 0 15 times but was not
caught, even with the fault in every lane. Why it did not reach the ports
was not worked out.

The second fault makes the read bank map give the tail of a lane that ends
its row with an offset in a pass of part code ``PART_END_HEAD`` as well.
That lane's tail bytes were already written by its own earlier pass, and the
riding pass writes them again with other bytes. Under
``SKEW_ROW`` 0x0101_0101 the two parts of a lane that starts in block 15 of
a row share a bank, and its head rides. ``strides`` now reads 64 beats from
byte 121 and from byte 113 under that fold in each direction, so that lane
0 (read ahead of the shared passes) and lane 1 (joined to lane 0) of slice 0
ride.

Each fault was measured on copies of the RTL built and run as the sign-off
command does. The copy with the first fault in bank lane 1 of slice 0 alone
passes the fault to ``lcu_merge_lane`` through a port set only for that
instance. The second fault is gated by ``slice_id`` in ``lcu_bank_map``, and
the write map, whose ``end_head`` is 0, is not changed by it.

============================================ ====== ===================== =====================
copy                                         bench  twelve runs           failing check
============================================ ====== ===================== =====================
``entry_chain`` fault, every lane            before all pass              none
``entry_chain`` fault, every lane            new    ``hazards`` fails     descriptor 22 hangs
``entry_chain`` fault, slice 0 lane 1        new    ``hazards`` fails     descriptor 22 hangs
``tail_on`` fault, slice 0                   new    ``strides`` fails     descriptor 25 data
``tail_on`` fault, every slice               new    ``strides`` fails     descriptor 25 data
none                                         new    all 27 runs pass      none
============================================ ====== ===================== =====================

On the unchanged RTL ``tests/run_bench.sh`` passes all 27 runs with every
``FIGURE`` value as before the new cases. ``hazards`` now takes 2,251 cycles
(1,947 before) and ``strides`` 6,723 (6,099), or 0.30 s and 0.86 s of wall
time, well inside the sign-off command's 40 s a run.

The failing checks were these::

    [18080.265 ns, cycle 21705] hazards: timeout after 20000 cycles: 0 vec_in and 32 drain beats not taken, 32 feed and 32 vec_out beats not sent; next drain: descriptor 23 beat 0; next feed: descriptor 22 beat 0; next vec_out: descriptor 23 beat 0
    [3743.085 ns, cycle 4494] strides: arr_feed descriptor 25 beat 0 byte 0: expected cb, got fa

``make bench-bad`` then caught all twelve faulty copies, the two new ones by
the new cases (log excerpt)::

    PASS bench_bad_open_head          caught by +test=hazards
         [18080.265 ns, cycle 21705] hazards: timeout after 20000 cycles: 0 vec_in and 32 drain beats not taken, 32 feed and 32 vec_out beats not sent; next drain: descriptor 23 beat 0; next feed: descriptor 22 beat 0; next vec_out: descriptor 23 beat 0
    PASS bench_bad_riding_tail        caught by +test=strides
         [3743.085 ns, cycle 4494] strides: arr_feed descriptor 25 beat 0 byte 0: expected cb, got fa
    12 passed, 0 failed

The sign-off command's mutation check was not run again on these commits, so
whether its own mutants of the two terms now fail is not yet measured.

The slice's whole run ``s23r``, on the tree of commit ``3f55ce7`` with these
cases, no longer lists the ``entry_chain`` survivor, and still lists the
``tail_on`` one. The command draws its faults on the synthesized cells, where
the loop over the 16 lanes gives one AND term per lane, and its note names the
source term without the lane. The copies above put the fault in every lane of
the slice at once. A copy that takes the faulty lane from a plusarg, in slice
0 only, and prints every cycle in which the term acts, showed that the reads
from bytes 121 and 113 reach the term in lanes 0 and 1 only. With the fault in
lane 2 alone the first failing check is in a descriptor added after them, so
those reads pass. The command's mutant is therefore most likely the term of
another lane, although its note does not say which.

``strides`` now also reads 64 beats from byte 8 (15 - L) + 1 + (L mod 7)
under ``SKEW_ROW`` 0x0101_0101 for each lane L from 2 to 14, alternating the
direction, so that the head of lane L rides. The printing copy then counted
the term acting 64 times in lanes 0 and 1 and 32 times in each of lanes 2 to
14, and each copy with the fault in one lane of slice 0 fails ``strides``:

============ =========================================================================
fault lane   first failing check in ``strides``
============ =========================================================================
0            ``arr_feed descriptor 25 beat 0 byte 0: expected 02, got 80``
1            ``arr_feed descriptor 26 beat 0 byte 8: expected c3, got 0b``
2            ``arr_feed descriptor 29 beat 0 byte 16: expected 4e, got 9b``
3 to 14      feed or ``vec_out`` data of descriptor 27 + L, in lane L of beat 0 or 1
15           none, the run passes
all          ``arr_feed descriptor 25 beat 0 byte 0: expected 02, got 80``
============ =========================================================================

Lane 15 never rides, because the plan has no candidate above it, and a riding
pass needs every other lane with a head to stay inside its row. The term of
lane 15 can act only if the plan picks lane 15, apart and at the end of its
row, into a riding pass. No traffic tried did so, and whether the plan can do
it was not worked out. ``tests/cases/bench_bad_riding_lane.sed`` puts the
fault in lane 9 of slice 0 alone (log excerpt further down). Whether the
command's mutant now fails is measured only by its next run.

Top survivors of ``t43es``
--------------------------

The top's whole run ``t43es`` passed the mutation check's bars (86.7% of the
whole draw and 95.0% in control logic by the design's own bench) with four
survivors: a bit of the write planner's ``bank_head_row`` OR tree stuck at 0
(``lcu_write_plan.sv:91``), a route select of the beat planner's
``tail_route`` (``lcu_write_plan.sv:21``), the inverted ``entry_valid`` term
of ``queue_all_port`` (``lcu_write_issue.sv:1128``, which changes only the
cycle of a drain grant, as before) and ``read_closing_q`` stuck at 0
(``lcu_sequencer.sv:265``).

The closing flag matters in the feed stream of ``workload``. Tiles 3 and 5
wait for the read of their half, and the read issue's closing flag (the last
read two edges ahead, with the plan and map stages holding fast beats) lets
their input start a cycle before that last read issues. A copy that prints
every cycle in which the registered flag alone allows a start counted 7 in
``workload`` and none in ``stalls``, ``random`` seed 1 and ``merge_full``.
With the register held at 0 the drain stream figure stays at 127.17 bytes a
cycle, while the feed stream drops from 127.50 to 127.34:

================== ============== ==============
input gap after    unchanged RTL  flag held at 0
================== ============== ==============
tile 1, 3 and 5    1 cycle        1 cycle
tile 2 and 4       4 cycles       5 cycles
================== ============== ==============

``workload`` now fails when a feed tile's input starts more than 4 cycles
after the tile before it.

The write planner's fault leaves row bit 5 of lane 8's head out of its bank's
head row in the pass planner, so a bank that takes that head in a pass of rows
32 and up gets a wrong split and wrong fresh and chain decisions. No traffic
in the twelve runs writes misaligned passes to those rows. ``strides`` now
writes 128 contiguous beats from bytes 4,099 and 4,101 and from 12,294, under
``SKEW_ROW`` 0x0201_0000, 0x0000_0001 and 0x0001_0000 with ``SKEW_LOW`` 0x08,
and a copy with the bit held at 0 in ``u_pass_plan`` alone hangs there::

    [23371.481 ns, cycle 28057] strides: timeout after 20000 cycles: 251 vec_in and 128 drain beats not taken, 256 feed and 128 vec_out beats not sent; next vec_in: descriptor 42 beat 5; next drain: descriptor 43 beat 0; next feed: descriptor 42 beat 0; next vec_out: descriptor 43 beat 0

The path from the wrong row to the hang was not traced.

The route select of ``tail_route`` can only turn a routable order of the
first four lanes into an unroutable one. Held at 1, ``even_a`` takes bank bit
1 of lane 1 instead of lane 0. When bank bit 0 of lane 0 is 0 the check still
needs bank bit 0 of lane 1 to be 1. If the two lanes' bank bit 1 are equal,
both values agree. If they differ, the first four lanes hold the four bank
lanes once each and are routable, while the faulty select calls them
unroutable. The only effect is that such a beat is not fast and goes to the
pass planner, whose own route check is whole. A copy with the select held at
1 in ``u_beat_plan``'s first group, which prints every cycle in which the
faulty route differs from the true one, gave these counts:

========================================= ====== ================== ============
run                                       cycles on a fast beat       log
========================================= ====== ================== ============
``strides`` with a one-pass shape          224    224                as unchanged
``transpose``                              8      8                  as unchanged
``random`` seed 2                          25     0                  passes
``random`` seed 3                          116    0                  passes
``random`` seed 1, ``write_passes``        0      0                  passes
``workload``                               0      0                  passes
========================================= ====== ================== ============

The one-pass shape writes 8 beats whose lanes are three blocks apart, which
puts bank lanes 0, 3, 2 and 1 under lanes 0 to 3 of slice 0. In ``strides`` and ``transpose`` the logs with and without the fault are
identical, cycle counts and the one-pass check included. The pass planner
takes such a beat in one pass at the same rate, so the lost ``plan_fast``
shows neither in the data nor in the timing of this traffic. Whether the
other uses of ``plan_fast`` in the write issue (joined pieces, the hold load
and a group transpose's end pass) can ever differ for a one-pass beat was not
proven. The fault stays listed without a test, and the shape was not kept.

On the unchanged RTL ``tests/run_bench.sh`` passes all 27 runs with every
``FIGURE`` value as before the new cases. ``strides`` now takes 11,223 cycles
(6,735 before), or 1.49 s of wall time, and ``workload`` keeps its 13,571
cycles. The three new faulty copies of ``tests/run_bench_bad.sh`` were built
and run on their own, and each was caught (log excerpt)::

    PASS bench_bad_riding_lane        caught by +test=strides
         [5573.186 ns, cycle 6691] strides: vec_out descriptor 36 beat 1 byte 77: expected 60, got 46
    PASS bench_bad_closing_flag       caught by +test=workload
         [1626.016 ns, cycle 1952] workload: feed stream: descriptor 2 input starts 5 cycles after descriptor 1, more than 4
    PASS bench_bad_head_row_bit       caught by +test=strides
         [13643.707 ns, cycle 16379] strides: descriptor queue stayed full
    3 passed, 0 failed

``bench_bad_head_row_bit`` changes the source line, so both planners of the
write issue get the fault, and it stops ``strides`` earlier than the copy with
the fault in ``u_pass_plan`` alone. The whole list of 16 cases was not run
again on this tree.

The sign-off command's mutation check alone (``--only bench,mutants``) on the
tree of commit ``24ae0ed``: the top's draw no longer lists the closing flag
(caught by ``workload``) and still lists the ``head_row`` bit of the pass
planner, the ``tail_route`` select and ``queue_all_port``; the slice's draw
still lists the ``tail_on`` term with the other three of ``s23r``. The
command faults one synthesised cell of the ``head_row`` OR tree (one bank
lane ``b``), while the faulty copy above changes the source line for every
bank lane, and the ``tail_on`` survivor may be the term of lane 15, which no
run makes ride; neither was worked out further, and both stay listed.

The mutation check of ``.ci/run`` on a clean clone of commit ``725f562``,
the RTL of the read split from the descriptor (``runs/signoff/ci_725f562.txt``),
listed the same survivors: at the top the ``head_row`` bit of the pass
planner (3), the ``tail_route`` select (25) and ``queue_all_port`` (91), and
in the slice 95, 103, 104 (``tail_on``) and 108. No survivor lies in the
new read-split terms (``read_contiguous``, ``map_contiguous``,
``plan_end_lane``, ``plan_low_lanes``, ``plan_high_lanes``); which of them
the draw took was not read out of the run. A mutant that
sets the contiguous flag where the lanes are not contiguous would corrupt
data that every read run checks, while one that clears it only lowers rates,
and ``masked_partial_reads`` fails on that below 64 bytes a cycle for the
eight drawn masks. The contiguous case with the PAIRS bit (R_LANE 16) has no
rate test, so a mutant of the PAIRS term of that flag would survive; it is
listed here and was not tried.

Layout t49
----------

The slice's run ``s26`` on the build of commit ``a22302b`` draws the same
mutants as ``s25``: survivors 95, 103, 104 and 108 stay, and 21 is new,
``!(merge_lone && merge_head_only)`` stuck at 1 in ``lcu_merge_lane.sv`` line
298, in the logic of ``u_merge.g_lane[1].u_lane.entry_chain``. No run that
the check takes reaches that term on this RTL; which change of the write
issue took the runs away from it was not traced, and no better test was
written for it in this revision. The check passed with the survivor inside the bars.

The top's mutation check in ``t49s`` stopped before its draw, because the
configuration gave it the listed miss ``misaligned_any_masks``, which fails
with no mutant on. That run is no longer among the configuration's runs.

Survivor 21 and a new ``hazards`` stream
----------------------------------------

The ``hazards`` stream 1 byte into a row under ``SKEW_ROW`` 0x0201_0080 was
written before the two-pass split took first the swaps of slices that put
lane 15 in the second pass (commit ``d7afe43``). A copy of the RTL that
prints every cycle in which the term acts, and the chained tail piece that
would show it, counted neither in ``hazards`` on commit ``c7f73bc``, and
``bench_bad_open_head`` passed ``hazards``. A model of the write issue's
split and chain rules, written outside the bench, gives every beat of that
stream two passes with lane 15 in the second, and no pass with an open head
piece and an open tail piece in one bank lane.

By the RTL path the term shows at the ports when, in one bank lane, a pass
opens a head piece and a tail piece of another block, the next pass carries
a lone head piece that completes the tail piece, and a later pass, with no
pass into the lane between, carries the tail piece that completes the open
head piece beside a head piece of another block. With the term at 1 the
lone head piece clears the head piece's mark, that later pass writes nothing
and takes an entry, and the lane's credit return reads 3 instead of 0. A
tail piece alone in that pass only writes its block later. In a contiguous
beat from the start of a row whose lane 15 head piece goes to the bank of
lane 0's tail piece, no other head piece meets it, so a two-pass split puts
lane 15 in the second pass; the model found a two-pass split for every beat
from the start of a row that did not go in one, under 300 random masks. It
found the pattern 22 times in 3,000 streams of 32 beats from random starts
under random masks.

``hazards`` now also writes 32 beats from byte 6223 (byte 7 of block 9 of
row 48) under ``SKEW_ROW`` 0x3B3D_384D and ``SKEW_LOW`` 0x23, and from byte
22,607 under 0x3B3D_B84D (row bit 7 folded into bank bit 1), both directions.
In beat 21 of the first, bank lane 1 takes lane 4's tail piece and lane 15's
head piece in the first of two passes and lane 3's lone head piece in the
second, and the first partial pass of beat 22 carries lane 0's tail piece
beside lane 6's head piece. Every fourth beat does the same in another bank
lane. The printing copy counted the term acting 96 times in ``hazards`` and
the chained tail piece after it twice in each of the 16 bank lanes, in the
bank lanes that the model gave.

================================================ =====================================
copy                                             ``hazards``
================================================ =====================================
RTL, bench of ``c7f73bc``                        passes, 2,247 cycles
``bench_bad_open_head``, bench of ``c7f73bc``    passes
RTL, new bench                                   passes, 3,131 cycles
``bench_bad_open_head``, new bench               fails: timeout, descriptor 24 beat 5
term at 1 in bank lane 1 of slice 0 alone        fails: timeout, descriptor 24 beat 24
================================================ =====================================

The failing check of ``bench_bad_open_head``::

    [18273.521 ns, cycle 21937] hazards: timeout after 20000 cycles: 59 vec_in and 64 drain beats not taken, 64 feed and 64 vec_out beats not sent; next vec_in: descriptor 24 beat 5; next drain: descriptor 26 beat 0; next feed: descriptor 24 beat 0; next vec_out: descriptor 26 beat 0

``tests/run_bench.sh`` passes 29 of 30 runs, ``misaligned_any_masks`` the
listed miss with the same figures as before, and ``hazards`` takes 0.28 s
there. The slice's mutation check alone (``--only bench,mutants``) on commit
``f417394`` catches 21 by ``hazards``, whose log ends on the line above: 30
of 30 of the whole draw (one more proved equivalent) and 16 of 20 in control
logic, with survivors 95, 103, 104 and 108 as in ``s26``. The whole list
of ``make bench-bad`` was not run; ``bench_bad_open_head`` was built and run
as the script does.

Survivors on the RTL of e81b9f7 (runs s31r and t54s)
----------------------------------------------------

The slice's run ``s31r`` leaves survivors 95, 103, 104 and 107, the slice's
known four (107 is the ``rmw_start`` term that ``s30`` drew as 108). The top's
run ``t54s`` passes the check with 96.7% of the whole draw and 85.0% in
control logic, and leaves four:

=========================================== ===================================
survivor                                    status
=========================================== ===================================
9 (all): ``lcu_slice.sv`` line 349, bit 0   not observable, by reading the RTL
of ``w2_offset`` inverted in the W3 select  path (below)
91 (control): ``entry_valid[i]`` inverted   as in ``t53s``
in ``queue_all_port``
108 (control): ``~full`` stuck at 1 in the  not observable with scan_mode at 0,
descriptor queue's ``store``                by reading the RTL path (below)
109 (control): ``pass_beat_first`` stuck at caught by new cases in ``stalls``
0 in the read issue's ``continuing``        (below)
=========================================== ===================================

Survivor 9 sits in the select that the row passes of misaligned writes add
to each slice. In a row pass, bytes at or above the offset of a bank lane
take the exchange lane of its tail piece's block and the bytes below it the
lane of its head piece's block. Both pieces of a bank lane's block in a row
pass are pieces of that one block, so both selects name the same exchange
lane, and moving the boundary by one byte changes nothing. In the beat's
first and last blocks only one piece comes through the exchange, and the
bytes outside it are taken from the merge tables or not written. By that
reading no port can show the mutant. This was not proved.

Survivor 109 does not let a pass out without credits: ``continuing`` only
feeds the registered closing flag. With the term stuck, the flag rises while
a descriptor's last read still waits for a feed credit or for room in the
output queue, and the sequencer lets the descriptor after next take input
into the half that is still being read. The ``stalls`` run now holds the
last read of a feed tile for its credit (7 credits for 8 beats) and that of
a drain tile for the output queue (11 beats against 10 entries, vec_out held
off), each with two tiles queued behind it, and checks that the third tile
takes no input until the first has been read. A copy of the RTL with the
term stuck, built without assertions, fails there ("with the first tile's
last read waiting for its credit, the third tile took input"), and with
assertions the sequencer's ``closing_promise`` assertion stops it earlier.
The faulty copy ``bench_bad_closing_waiting`` keeps the case in ``make
bench-bad``. The top's mutation check alone (``--only
lock,design,bench,coverage,mutants``, as CI runs it) on commit ``d6374e3``
catches it: survivors 9, 91 and 108, control logic at 90.0% against 85.0%
in ``t54s``.

Survivor 108 needs the queue to fill in the one AXI cycle between the
register file's test of ``queue_full`` and its push. Pushes are at least
four AXI cycles apart, a pop only lowers the count, and a clear with
scan_mode at 0 lasts across a core edge that empties the queue. The ``axil``
run already pushes a fifth descriptor to a full queue and checks the error
response, PUSH_ERROR, STATUS and the four queued descriptors, and a copy of
the RTL with the term stuck passes it. Only a core reset pulse between two
core edges with scan_mode at 1 could show it, which the interface does not
define, so no case was added.
