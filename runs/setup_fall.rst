Setup fall from release 1.1 to 1.2
==================================

Sign-off setup slack at SS fell from +80.2 to +72.6 ps in functional mode
and from +228.9 to +216.0 ps in shift mode between release 1.1 (``289b41a``)
and release 1.2 (``638bcf4``). Release 1.2 is also the first in which clock
gates with at most 16 registers drive them directly (prach_fde floorplan,
clocking and power, Clock gate groups). We timed the worst paths of both
releases on their sign-off layouts and split the fall between its causes.
The direct drive is not the cause of either fall. Most of it is in the
data paths.

Runs
----

Release 1.1 was rebuilt in a fresh clone of ``289b41a`` with its own build
folder, at 8 threads as it was released. The sign-off slack check then ran
on that build:

::

   make final THREADS=8                                             3 min 41 s
   signoff run signoff/prach_fde.toml --only slack -j 4 --out /var/cache/prach_build/r11_slack
                                                                    399 s, PASS

It reads +80.154 ps (func) and +228.910 ps (shift) at SS, the
release 1.1 figures to the last digit. For release 1.2 we used the outputs of the release's
own sign-off run (+72.553 and +215.960 ps), so no slack run was repeated
there.

``scripts/setup_paths.tcl`` times a sign-off layout in ``openroad`` as sign-off does:
the sign-off's own copies of the sequential libraries, its layout and SS
parasitics, ``constraints/<mode>.sdc`` with the sign-off variables,
propagated clocks, on-chip variation, and the parasitics read again after
the constraints. It writes ``report_checks -path_delay max
-group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded``
and then times each named register pair with ``-fields {slew cap fanout
input_pin}``. It gives the sign-off's worst slack to 0.1 ps in all four
cases. Each run took 121 to 153 s and 1.8 GB at one thread, from the root of
each release's clone:

::

   SETUP_PATHS_DIR=<sign-off folder> SETUP_PATHS_MODE=func \
   SETUP_PATHS_PAIRS=pairs_func.txt SETUP_PATHS_OUT=<prefix> \
   openroad -no_splash -no_init -threads 1 -exit scripts/setup_paths.tcl

``scripts/setup_paths.py`` reads the reports into slack, launch and capture latency,
common-path credit, the point where the two clock paths part and the cells
between that point and each register. ``scripts/compare_paths.py`` splits the change
of each pair that both releases time. ``scripts/clock_classes.py`` sorts every
endpoint of the sign-off's own slack list by where its clock paths part,
from the routed netlist. The pair lists hold the union of both releases'
worst 20 (39 pairs in functional mode, 40 in shift mode).

Worst paths
-----------

In functional mode every one of the worst 20 endpoints of both releases is
in ``clk`` (the crossings into the banks sit at +216.0 ps). We class them by
where the launch and capture clock paths part:

.. list-table:: Worst 20 setup endpoints, func, SS
   :header-rows: 1

   * - Class
     - Release
     - Paths
     - Slack (ps)
     - Credit (ps)
     - Derate past the common point (ps)
     - Launch clock slew (ps)
   * - Two gate groups on one leaf buffer
     - 1.1
     - 1
     - +80.2
     - 31.4
     - 4.7
     - 13.9
   * - Two gate groups on one leaf buffer
     - 1.2
     - 5
     - +72.6 to +91.9
     - 29.2 to 30.1
     - 4.2 to 4.9
     - 40.7 to 52.8
   * - Apart above the leaf buffers
     - 1.1
     - 19
     - +80.3 to +98.7
     - 17.2 to 23.0
     - 8.4 to 12.7
     - 13.7 to 33.6
   * - Apart above the leaf buffers
     - 1.2
     - 14
     - +73.8 to +90.9
     - 9.3 to 21.0
     - 8.6 to 18.5
     - 23.6 to 72.2
   * - One leaf, no gate
     - 1.2
     - 1
     - +90.9
     - 30.2
     - 3.7
     - 29.0

The derate past the common point is what the 5% late and early derates add
to the two clock paths below the point where they part, which no credit
takes back: launch × (1 - 1/1.05) plus capture × (1/0.95 - 1). The worst
path of each release:

::

   1.1  u_engine0.word_taps[12] -> first_i_high[22]   +80.2 ps
        clkbuf_leaf_37 > ICGx1 > BUFx12 > CLK   launch 289.0, capture 246.8, credit 31.4
   1.2  u_engine1.word_taps[10] -> first_q_high[22]   +72.6 ps
        clkbuf_leaf_25 > ICGx2 > CLK            launch 270.6, capture 229.5, credit 29.4

Both are the same kind of path: two gate groups of the decimation engine on
one leaf buffer, so the common path ends at the leaf buffer's output. In
release 1.1 the gate and the buffer behind it lay past that point, and in
release 1.2 the gate alone does, sized for the same arrival. The direct
drive therefore creates no new class of path. A pair in two gate groups on
one leaf loses 4.2 to 4.9 ps against the same pair behind one shared gate or
buffer, which is the derate of the gate stage, about 10% of its 35 to 50 ps.
With a gate and a buffer in release 1.1 it lost 4.7 ps. Pairs whose clocks
part above the leaves lose 8.4 to 18.5 ps in either release.

The direct drive does change the clock slew at the registers. The gates
that launch the compared pairs give their registers 16 to 73 ps, most of
them 40 to 53 ps, where the gate's BUFx12 gave 14 to 17 ps. Over the 34 compared pairs whose launch gate drives its registers,
the launch slew rose from 15.6 to 45.5 ps on average and the clock-to-output
delay rose by 5.5 ps on average. It fell by 5.0 ps on the five pairs
launched from buffers.

In shift mode all 20 worst endpoints are ``pclk`` to ``clk`` crossings from
the APB register ``mem_macro``, bounded by ``set_max_delay 1000
-ignore_clock_latency``. Their clock latency and credit are 0 by the
constraint, and neither end is driven by a clock gate. Release 1.1's worst
20 run into the engine's memory write data (``u_engine1.mem_wdata``, +228.9
to +251.3 ps), and release 1.2's into the bank write data
(``bank_wdata``, +216.0 to +235.2 ps).

Split of the fall
-----------------

We split each fall along the worst path of release 1.2. The change of that
pair from release 1.1 to 1.2 is split into its parts, and the last line is
how far the pair lay above release 1.1's worst path. The parts are exact
differences of the two reports, so nothing is left unexplained beyond
rounding.

.. list-table:: Split of the fall at SS (ps, as each adds to the slack)
   :header-rows: 1

   * - Cause
     - func
     - shift
   * - Launch clock insertion (289.1 to 270.6 ps)
     - +18.5
     - 0
   * - Capture clock insertion (244.9 to 229.5 ps)
     - -15.4
     - 0
   * - Common-path credit (17.2 to 29.4 ps)
     - +12.2
     - 0
   * - Launch clock slew on clock-to-output (14.5 to 40.7 ps)
     - -6.6
     - 0
   * - Capture clock slew on setup time (13.9 to 36.9 ps)
     - +2.4
     - 0
   * - Data path cells, with the load on the launch register
     - -31.4
     - -228.9
   * - Data path wires
     - -0.6
     - -19.3
   * - Change of the pair
     - -20.9
     - -248.2
   * - Pair's lead over release 1.1's worst path
     - +13.3
     - +235.3
   * - Fall of the worst slack
     - -7.6
     - -12.9
   * - Unexplained
     - 0.0
     - 0.0

The two slew lines come from the SDFHx1 tables of the sign-off's LVT SS
library at the path's own load and D slew, with the 5% derate. They give the
timer's clock-to-output (76.8 against 76.7 ps) and setup time (22.7 against
22.7 ps) to 0.1 ps. The clock-to-output of the launch register changed by
-1.8 ps in all, the slew's -6.6 ps and +4.8 ps from a lighter load (2.90 to
2.22 fF). The shift column puts clock-to-output (-10.5 ps, a rising output
where release 1.1's path fell) and setup time (-4.8 ps, a slower D) with
the cells.

In functional mode the clock of the worst pair gained 15.3 ps net. Its two
gates moved from two leaf buffers under ``clkbuf_3_2`` onto one leaf buffer,
which took its credit from 17.2 to 29.4 ps, and the insertion fell by 18.5
ps at launch and 15.4 ps at capture. The direct drive cost the pair 4.2 ps through the clock
slew. The loss is in the data path: 36.2 ps more cell delay, because the
path now takes another branch of the same logic, through an OR3x4 with 35
loads (73.5 ps), and five of its full adders are LVT, where every full adder
on the release 1.1 path is SLVT. Release 1.1's own worst path gained 31.4 ps
(+111.6 ps in release 1.2), mostly from 35.2 ps less cell delay, while its
credit fell by 10.8 ps when its gates left their shared leaf. Over release
1.2's worst 20 pairs the clock parts moved by -0.5 ps on average (credit
-3.0 ps) and the data paths by -47.9 ps. Across the whole block, 39
endpoints lie under +100 ps in release 1.2 against 21 in release 1.1, and
289 against 228 under +150 ps.

In shift mode the crossing from ``mem_macro[2]`` to ``bank_wdata[1286]``
lost 248.2 ps (+464.2 to +216.0 ps). It runs through 13 cells after the
register where release 1.1 had 9, with INVx1 repeaters of 69 and 105 ps
where release 1.1 had INVx3 and INVx5. The engine's crossings gained 43 to
101 ps. The repair buffers these crossings freely, since they keep more than
200 ps, so their slack follows placement and the repair's choices rather
than the clock tree.

The gate clusters moved as well: the 1,178 clock gates hang on 74 tree
buffers in release 1.2 against 111 in release 1.1 (15.9 and 10.6 a buffer),
and under +150 ps the endpoints whose worst path joins two gate groups on
one leaf rose from 26 to 91. Such paths carry more credit than those that
part above the leaves, so this shift is not a loss in itself.

Decision
--------

The clock gates keep driving their registers directly. On the worst paths
the direct drive costs no common-path credit against release 1.1: a pair of
gate groups on one leaf loses 4.2 to 4.9 ps of derate against a shared gate,
as it lost 4.7 ps with the gate's buffer. Its cost is the clock slew at the
registers, 4.2 ps on the worst functional path and nothing in shift mode,
while the data path took 32.0 ps of that path. Going back to a buffer behind
each gate would bring back the 1,141 buffers and the nets between gate and
buffer, 209 of which had no wire on M5 or M6 in release 1.1 and would fail
the yield report as it now stands, and the 31.6 ps of insertion that release 1.2 dropped.

The slew cost can be cut in the gate sizing. The launch registers at 67 to
72 ps of clock slew (ICGx1 groups of nine or ten) lose about 4 ps of
clock-to-output against 45 ps by the same tables, so a lower
``CLOCK_GATE_MAX_SLEW`` (50 ps, say) is the next flow run to try. It gives
more ICGx3 and ICGx5 gates and a looser match of the balanced arrival. The
larger margin is in the data paths of the decimation engine and the mixer.

Not checked
-----------

- No layout was built without the direct drive or with a lower gate slew
  bound, so those costs are estimates from the library tables and from
  release 1.1's yield figures, not timed.
- We did not find which of the flow changes of release 1.2 (freed hold
  buffers, 10 um bank-register strips, memory clocks, routing derating)
  gave the data path changes, nor why the gates gather on fewer leaf
  buffers. The tree builder runs before the gates take over their registers.
- Only the SS corner and setup were looked at. Hold at FF and the typical
  corner's clock slew limit of 60 ps were not reopened.
- No ``signoff run --only slack`` was repeated for release 1.2.
