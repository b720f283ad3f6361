Top, address and write-plan paths
=================================

Run ``t03`` missed 833 ps by 156 ps on the write-pass record's way to the
slices, with the address generators' lane adders and the loop counter's
compares next in line. Run ``t04`` is the same die and pin plan with these
changes to the RTL and constraints:

* both address generators add the base in the load multiplexer's cycle, from
  two registered offset stages, and keep one copy of the step increment per
  half of the lanes
* the loop counter's last flag is a register, computed from the same next
  values as its wrap flags
* the write plan stage carries one split flag per bank in place of the block
  rows, which takes the row compares out of the debit logic
* the reset pins keep a one-period bound to the ready and valid outputs, and
  synthesis reads its own SDC without the reset setup paths

================ ========== ========= ===== ============= ========== ============
run              WNS (ps)   TNS (ps)  SLVT  shift WNS     top cells  placed cells
================ ========== ========= ===== ============= ========== ============
t03              -156.0     -25,992   14.6%                52,229     84,285
t04              -0.9       -0.9      21.6% +66.9          50,436     81,239
================ ========== ========= ===== ============= ========== ============

Two endpoints still miss in ``t04``, both bits of the read generator's lane
addresses::

    u_sequencer.read_out/CLK -> u_rd_gen.lane[15][13]/D   required 784.6  arrival 785.5  slack -0.9
    u_sequencer.read_out/CLK -> u_rd_gen.lane[6][13]/D    required 784.4  arrival 784.5  slack -0.1

The write-pass record now reaches ``u_slice_0`` with 8.3 ps to spare. That
margin depends on the placer keeping the pass queue near the middle of the
west column, so the route to the outer slices stays the first candidate for
a per-slice record register if routing loses it.

The size check passes (50,436 cells against 51,000), and all twelve bench
runs pass on this RTL. The figures are from ideal clocks and placement
parasitics, so they are estimates until the clock tree and routing exist.
