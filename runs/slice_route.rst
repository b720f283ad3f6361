Slice, clock tree to GDS
========================

Run ``s03`` takes the slice from placement through the clock tree, global
and detailed routing and repair on extracted wires to GDS. Three problems
decided its settings.

Macro branch of the clock tree
------------------------------

The tree builder put the eight bank macros on a branch of their own. They
were clocked at 121 ps at SS against 256 to 289 ps at the registers, a spread
of 150 to 168 ps, which alone breaks the 100 ps skew target. The macros' clock
pins are now taken off the clock before the tree is built and each gets a
BUFx8 fed two levels above the nearest ungated register leaf. Routed, the
macros are clocked at 180 ps and the registers at 242 to 275 ps at SS.

Output queue fence
------------------

Global routing with the output queue's registers held in a fence at the west
edge ended with congestion (GRT-0116) at every adjustment tried, always in the
10 um column at the fence's east edge, where every horizontal track of the
height was asked for::

    [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to 171% near (57.0, 86.6) um
    (fence 17.1 um)  10 um columns by overflow: 0  742..870  9  0 ...  (all rows)

A wider fence (23.6 um) moved the column with it. Without the fence the same
netlist routed globally with 10 overflowing edges and in detail with no
violation. The queue head then reached the vector output pins late, and the
repairs took the flow's worst slack to -4.6 ps on vec_out_data. Sign-off timed
those outputs with 11.5 ps to spare. The flow and sign-off differ in the
register that the SDC takes as the mean clock arrival: the flow's timer counts an output
against that register's early arrival and sign-off against its late one,
about 35 ps apart.

Enable of the read pointer
--------------------------

Sign-off then missed one endpoint by 1.5 ps: oq_pop to the enable of the
clock gate that synthesis had put on the queue's ten-bit read pointer. The
gate's setup (52 ps) and its clock, a buffer ahead of the registers, cost
that path about 50 ps against a multiplexer. Synthesis now leaves those
registers without a gate (``UNGATED_REGISTERS``), and sign-off meets every
setup and hold check.

Results
-------

================================ =========================================
item                             s03
================================ =========================================
cells (no fill, taps or macros)  53,775, of which 8,797 SLVT (16.4%)
hold buffers                     about 7,400 (5,781 at the tree)
global route                     no overflow, 702,728 um of wire
detailed route                   0 violations
setup and hold at sign-off       met in both modes at SS, TT and FF
clock at SS (flow, routed)       macros 180 ps, registers 242 to 275 ps
================================ =========================================

Most hold buffers pad port inputs whose minimum delay is 0 against the mean
clock arrival, which the registers behind them see up to 25 ps later at FF,
and the macros' inputs. They are a cost in area and not a miss.

The whole sign-off run of this layout (``s04``, below) measured the
figures that this record estimates.

Whole sign-off run
------------------

Run ``s04`` is ``signoff run signoff/lcu_slice.toml --record`` on the routed
slice of commit ``484da9f``, and it ends in ``SIGNOFF PASS``. The console
output stands in ``runs/signoff/lcu_slice_s04.txt``, and ``runs/signoff.csv``
holds the figures that the command recorded. A first whole run (``s04a``) of
the same layout had failed two checks: structure, on scan_mode, which the
slice keeps for a uniform scan interface and does not read (now under
``[[allow]]`` with its reason), and record, which had no row yet.

====================================== =====================
figure                                 s04
====================================== =====================
setup slack, worst mode and corner     +7.5 ps (func, SS)
hold slack, worst mode and corner      +7.8 ps (FF)
clock latency at SS                    224 ps
clock skew                             29.5 ps
port registers against the mean        15.8 ps
placed cells                           54,433
utilization after routing              57.1%
wire                                   589 mm, 611,737 vias
router and DRC violations              0 and 0
static IR drop                         0.49% (3.4 mV)
power on the workload                  83.5 mW, 66.9 mW of it in the macros
coverage                               99.0% lines, 100% branches
mutants                                93.3%, control 80%
====================================== =====================

The figures that touch the bank macros are estimates, because the macros
have typical timing views only.
