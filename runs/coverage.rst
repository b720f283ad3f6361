Coverage
========

The sign-off command's coverage check builds the bench in Verilator, runs all
twelve runs and counts the RTL's lines and branches (both arms of every if and
?:, every case item), with the instances of a module counted once. The bar is
90% of each at both levels. The slice has no bench of its own and is measured
where it stands in the top's bench, as ``dut.u_slice_0``. The figures below
come from these commands::

    signoff run signoff/lcu.toml --only coverage -j 4 --out build/signoff/cov_lcu
    signoff run signoff/lcu_slice.toml --only coverage -j 4 --out build/signoff/cov_lcu_slice

===== ======== ======================== ========================
level measure  before (``2700dda``)     after (``76f780b``)
===== ======== ======================== ========================
top   lines    1654 of 1662, 99.52%     1654 of 1662, 99.52%
top   branches 625 of 630, 99.21%       629 of 630, 99.84%
slice lines    596 of 602, 99.00%       596 of 602, 99.00%
slice branches 186 of 186, 100%         186 of 186, 100%
===== ======== ======================== ========================

Both levels were above the bar before these changes. The branches that no run
took were all at the top::

    rtl/lcu_axil_regs.sv:136  else  if (!aw_held && !w_held && !aw_take && !w_take) begin
    rtl/lcu_axil_regs.sv:148  else  if (write_done) begin
    rtl/lcu_axil_regs.sv:156  else  if (read_done) begin
    rtl/lcu_axil_regs.sv:160  case  default: begin
    rtl/lcu_reset_sync.sv:22  cond_then  assign rst_out_n = scan_mode ? rst_in_n : second;

The bench sent every AXI4-Lite write with its address and data together and
took every response at once, and never raised ``scan_mode``.

Added cases
-----------

The sign-off command allows twelve bench runs, and the bench has twelve, so
the new cases extend existing runs.

=========== ================================================================
run         added case
=========== ================================================================
``axil``    Every staging register is written with its address up to three
            AXI cycles ahead of its data or behind it, with the write
            response held off for up to four cycles and the read data for up
            to five. No response may come before both halves are taken, a
            held response must keep its value, and each register must read
            back what was written. Three descriptors are then pushed the same
            way, and their output is checked against the model.
``resets``  With ``scan_mode`` at 1 the reset synchronizers are bypassed. After
            an AXI reset the slave must offer the write channel at the first
            AXI edge after the release, and after a core reset a feed credit
            seen at the first core edge after the release must send exactly
            one beat.
``stalls``  Twenty-four one-beat drain tiles with distinct LAST_BYTES, under a
            ``vec_out_tready`` of 15%, so that each output queue entry in turn
            holds a last beat at the head. This case answers a mutant (see the
            mutant record) and adds no coverage.
=========== ================================================================

The bench monitors treat a domain as live from the release of its reset pin
while ``scan_mode`` is 1, because the synchronizers then pass the pin through.

Each new check was seen to fail on a faulty copy of the RTL. The copies are
made in the build folder by ``tests/run_bench_bad.sh`` from the sed scripts
``tests/cases/bench_bad_*.sed``, and each case passes only when its run fails:

================================ ========== ===================================
fault                            run        failure seen
================================ ========== ===================================
reset bypass removed             resets     AXI ready 0 at the first edge after
                                            the AXI reset in scan mode
head byte count of entry 9 read  stalls     TKEEP changed while TVALID was 1
from entry 1                                and TREADY 0
write response dropped after one axil       write response dropped with BREADY
cycle                                       at 0
================================ ========== ===================================

With the core half of the scan case alone, holding ``scan_mode`` at 0 sent no
feed beat for the credit, which the run reported as a failure.

In ``tests/run_bench.sh`` the twelve runs took 9.4 s together before and
8.4 s after. The added cases cost less than the spread between measurements,
and the runs stay well within the 40 s budget. The
``resets``, ``axil`` and ``stalls`` runs also pass in the four-state
simulator. After these changes ``tests/run_bench.sh`` passes all twelve runs,
and lock, design, bench and coverage pass at both levels.

Not covered
-----------

====================================== ==========================================
place                                  reason
====================================== ==========================================
``lcu_axil_regs.sv:160-161``           The ``default`` item of the access state
                                       machine. The state register holds one of
                                       the six named codes from reset on, so the
                                       two spare codes of its three bits are
                                       never reached.
``lcu_pkg.sv:67-72`` (``lane_addr``)   No module calls this function, so no run
                                       can reach it at either level. The address
                                       generators build the lane addresses from
                                       registered offsets of their own.
====================================== ==========================================

No coverage exclusions are set.
