Whole sign-off run of commit dd356fc
====================================

``make signoff`` ran from a clean clone of commit ``dd356fc``, beside the
project's checkout, on 15 cores with 47 GB, from 15:50 UTC. It rebuilt the
slice, the top and the ECO, ran the sign-off command on the slice (beside
the top's layout) and on the top, and then started the ECO's run. Its
consoles, with the build folder's path shortened, stand in
``lcu_slice_s15.txt`` and ``lcu_t25.txt``. The layouts are those of runs
``s12``, ``t23`` and ``e03``, built again: the flow's figures came out the
same (slice setup -18.3 ps, top setup -85.7 ps, TNS -47,978.2 ps, hold
+6.1 ps, global route 198 tracks over, no router violation).

============ ======= ============== ====================================================
level        run     verdict        failed or open
============ ======= ============== ====================================================
lcu_slice    s15     SIGNOFF FAIL   record (wire length 725,564 um, recorded 698,070);
                                    open: slack (-3.9 ps), electrical (``wr_flush``)
lcu          t25     SIGNOFF FAIL   clocks, sdc, constrained, exceptions (timing audit
                                    timed out); open: ir, slack, electrical, levels,
                                    goals, record
lcu ECO      e04     not reached    its final stage stopped, and its run was stopped
============ ======= ============== ====================================================

What did not go as the Makefile intends:

- The ECO's final stage stopped on its extraction (``RCX-0577``, 1,528 faults
  of the layout), since the ECO's detailed route rests with faults around the
  moved feed pins and the final stage no longer extracted despite them once
  the base left its first-pass mode. ``make handoff``, which needs the ECO's
  GDS, did not run. Commit ``b498d8e`` gives the ECO's final stage its own
  setting to extract despite the faults; the ECO's GDS and the hand-off views
  were then built in the same folder from that commit.
- The change that ran the slice's sign-off beside the top's layout (commit
  ``55ca1cc``) had dropped the Makefile's list of own checks, so the run's
  own-check step would have run none. Before that step the clone was moved to
  commit ``ba869fd``, which restores the list and changes nothing else that
  the run reads, and the own checks were run there with
  ``make -k own-checks eco-checks`` while the top's sign-off went on.
- The top's run took 2 hours 11 minutes, most of it in DRC (342 windows,
  7,674 s). The ECO's run, which would take as long, was stopped after its
  first checks, so the ECO has no verdict from this run.
- The timing audit of the top in mode func at SS did not finish within the
  command's 60 minutes, so clocks, sdc, constrained and exceptions stopped
  with an error.

Top, the lines that decide::

    OPEN  slack        40 of 42 items passed, 926 s
            fail setup/func/SS: -0.066032 ns (at least 0), u_slice_0/mc_return[0] to
              u_sequencer.u_write_issue.u_credits.slice_enough[0]$_SDFF_PP0_/D; 677 of 31712 endpoints miss
            fail output_setup/func/SS: -0.045093 ns (at least 0), u_slice_0/arr_feed_data[135] to
              arr_feed_data[135]; 158 of 2229 endpoints miss
    OPEN  ir           0 of 2 items passed, 2285 s
            fail drop/VDD: 3.5661 % (at most 2.4), 25 mV at u_slice_1 (194.1, 273.117)
            fail drop/VSS: 4.7557 % (at most 2.4), 33.3 mV at u_slice_3 (194.1, 71.115)
    PASS  routing      5 of 5 items passed, 3393 s
    PASS  lvs          7 of 7 items passed, 1292 s
    PASS  drc          3 of 3 items passed, 7674 s
    PASS  power        4 of 4 items passed, 1096 s
    PASS  crossings    5 of 5 items passed, 135 s

Own checks (``make -k own-checks eco-checks``):

============================== ==========================================================
check                          result
============================== ==========================================================
scan shift, slice and top      pass, 8 chains each; the bad inputs fail as they must
reset X check, RTL and netlist pass; the bad inputs fail as they must
flat timing                    func SS setup -71.9 ps (fail), func FF hold +7.3 ps (pass);
                               both shift sessions stopped on a register that the shift
                               clock does not reach; with the script mended (commit
                               after ``b498d8e``) shift SS setup is +142.7 ps and shift FF
                               hold +9.1 ps, on the registers that the timer reaches: the
                               28,516 registers behind clock gates, whose test enable is
                               held at 1 in shift, get no arrival and are left out
check-clocks, flat            insertion 553.3 ps (core_clk) and 477.4 ps (axi_clk) at SS,
                               slice clock pins within 16.9 ps; misses core_clk skew
                               149.2 ps against 100 and port registers 56.5 ps against 35
                               at SS (30.1 ps at FF); the bad input fails as it must
check-layout-targets           pass (start utilization 47.00%, channels 11.74 um, SLVT
                               17.1% at the top, the feed reserve free)
check-targets-bad              fails: four of its five planted faults are caught, but the
                               blockage in the feed reserve is no longer planted
check-eco-cells                1,158 of 91,338 cells (1.27%) at most 4%, 648 clock tree
                               cells unchanged; the bad input fails (6.20%, 33 clock cells)
check-eco-budgets              2,310 of 2,310 vector delays at least 410 ps in both
                               modes; the bad input fails (1,155 at 333 ps)
equiv-eco                      EQUIVALENT
============================== ==========================================================
