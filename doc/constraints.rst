prach_fde timing constraints
============================

``prach_fde`` has two clocks, ``clk`` for the core and ``pclk`` at 100 MHz for
the APB registers. ``clk`` runs at 1.1 GHz (909 ps) in the faster speed grade
and at 1.0 GHz in the other, and one layout, built to the faster grade, serves
both. They come from unrelated sources, so every path
between them is a crossing. The constraints are written in ps and fF, and they
are read in two modes: functional mode for the design at speed, and shift mode
for the scan chains.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``constraints/common.sdc``
     - Clocks, uncertainty, derates, port drive and load and crossings, for
       both modes
   * - ``constraints/func_1100.sdc``, ``constraints/func.sdc``
     - Functional mode at 1.1 GHz and at 1.0 GHz: the periods, then
       ``common.sdc`` and ``func_interfaces.sdc``
   * - ``constraints/func_interfaces.sdc``
     - Functional mode for both grades: ``scan_en`` = 0, ``scan_mode`` = 0,
       the bounds on the asynchronous resets and the port budgets
   * - ``constraints/shift.sdc``
     - Shift mode: ``scan_en`` = 1, ``scan_mode`` = 1, ``rst_n`` = 1,
       ``presetn`` = 1, both clocks at 10 ns and the tester's port budgets

Each mode file sets the two periods and then reads ``common.sdc``. Synthesis
and layout read ``func_1100.sdc``, and each grade's sign-off configuration
names its own functional file. Port delays
follow, because they count from the mean clock arrival at the registers, which
is known only once clocks, case analysis and loads are in place.

Clocks, uncertainty and derates
-------------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 909 ps (1.1 GHz grade), 1000 ps (1.0 GHz grade)
     - 10000 ps
     - 30 ps
     - 8 ps
   * - ``pclk``
     - 10000 ps
     - 10000 ps
     - 30 ps
     - 8 ps

Cell and net delays get a derate of 5% early and 5% late. The three memories
(``fakeram_256x128``, ``fakeram_256x64``, ``fakeram7_128x64``) have a typical
view only, so their own delays get 10% in place of 5%. Their read access of
218 ps is then timed as 240 ps at the slow corner.

Every input is driven by ``BUFx4_ASAP7_75t_L``, clocks included, and every
output drives 10 fF.

Port budgets
------------

A port delay counts from the mean arrival of its clock at the registers, so
the clock tree's insertion delay cancels and only the spread of the port
registers around the mean remains. The sign-off holds those registers close to
the mean, within 5% of the period on ASAP7. What is left inside the block, after the
outside delay, the setup uncertainty and the register's setup time of about
16 ps, is given in the last column.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (max, min)
     - Output (max, min)
     - Left inside
   * - ``s_axis_smp_*``, ``occ_strobe``, ``m_axis_bin_tready``
     - ``clk``
     - 450, 0 ps
     -
     - 504 ps to the input register
   * - ``m_axis_bin_tdata``, ``_tkeep``, ``_tuser``, ``_tlast``, ``_tvalid``
     - ``clk``
     -
     - 400, 0 ps
     - 570 ps from the clock edge
   * - ``txp_in_*``
     - ``clk``
     - 550, 0 ps
     -
     - 404 ps to the first stage
   * - ``txp_out_*``
     - ``clk``
     -
     - 500, 0 ps
     - 470 ps from the clock edge
   * - ``apb_addr``, ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_wdata``
     - ``pclk``
     - 4000, 0 ps
     -
     - 5954 ps
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - ``pclk``
     -
     - 4000, 0 ps
     - 5970 ps
   * - ``scan_in[1]`` to ``scan_in[15]``
     - ``clk``
     - 450, 0 ps
     -
     - 504 ps
   * - ``scan_out[1]`` to ``scan_out[15]``
     - ``clk``
     -
     - 400, 0 ps
     - 570 ps
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``pclk``
     - 4000, 0 ps
     - 4000, 0 ps
     - 5954 ps, 5970 ps

The sample beat is registered once at the pin, and the bins leave straight
from the output unit's registers, so both budgets hold a port buffer, a wire
to the west or east edge and at most a few gates. The transit bus has the
least room. Its first stage is placed within 20 um of the north edge and its
second within 20 um of the south edge, so that the 404 and 470 ps hold a short
wire and a buffer each.

Chain 0 holds the ``pclk`` registers and chains 1 to 15 the ``clk``
registers, so each scan port is timed on the clock of its chain. In functional
mode the chains are idle but still reach the pins, and we give the scan ports
the budgets of the functional ports beside them.

In shift mode the tester drives and strobes every pin 4000 ps into its 10 ns
cycle, so every input and output has 4000 ps on its own clock.

Resets in shift mode
--------------------

The tester holds ``rst_n`` and ``presetn`` high for the whole shift, as the
scan procedure gives it (*prach_fde floorplan, clocking and power*, Scan), so
shift mode sets both to 1 by case analysis and times no path from them. We
chose this over timing them as tester inputs at the shift budget because:

- While ``scan_en`` is high every scan flop loads SI. The resets reach the
  registers only through their synchronous reset logic on the D side, so
  nothing a reset does during shift can change a shifted bit.
- In scan mode the reset synchronizers pass the pins straight through, so a
  reset timed in shift mode would be a path from the pin to the D logic of
  nearly every register, which the repairs would buffer for no gain.
- The reset synchronizers' own flops are not on any chain, and their outputs
  are not used in scan mode.

A reset between shifts belongs to capture, which no mode of these
constraints covers. Functional mode keeps both resets free, with the
909 ps bound and the hold exception below.

Bank read budget
----------------

The engine and output units read the banks with a fixed latency. Data leave a
macro in the cycle after its read, pass the bank's 2:1 column selection, the
tower's 4:1 selection and the lane selection, and are registered by the
requester at the end of that cycle.

.. list-table::
   :header-rows: 1

   * - Item
     - Time
   * - Period (1.0 GHz grade; 91 ps less at 1.1 GHz)
     - 1000 ps
   * - Setup uncertainty
     - 30 ps
   * - Macro clock to read data, 218 ps with the 10% derate
     - 240 ps
   * - Setup of the capturing register
     - 20 ps
   * - Macro clock later than the register's, with the derate on the unshared
       part of the tree
     - 50 ps
   * - Left for the three selections and the wires to the requester
     - 660 ps

The longest of these paths runs from the outer towers to the transform engine
in the middle channel. The memories' own hold time of 50 ps applies to their
address, enable and write data, which come straight from the bank's registers,
and is repaired by the layout.

Clock insertion
---------------

Port budgets do not depend on the insertion delay, but the memories do. A
memory is no sink of the balanced tree, and its clock pin sits on the left
edge of the macro, so any difference between its arrival and the mean of the
registers adds to the 50 ps of the bank read budget above. We therefore budget
at most 300 ps of insertion from the ``clk`` pin to the registers, in no more
than six buffer stages plus one clock gate, and a spread of 30 ps between
register clock pins. Under the 5% derates the unshared part of such a tree
costs at most 30 ps of pessimism on any path.

Exceptions
----------

Each exception below stands in the constraint files with its reason above it.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``scan_mode``
     - func
     - Both are held low in functional use
   * - ``set_case_analysis 1`` on ``scan_en`` and ``scan_mode``
     - shift
     - Both are held high while the chains shift
   * - ``set_max_delay 909 -ignore_clock_latency`` from ``clk`` to ``pclk``
       and from ``pclk`` to ``clk``
     - both
     - Every crossing ends in a two-stage synchronizer or is held stable by a
       request and acknowledge handshake. The bound keeps each wire short, so
       the synchronizer gets nearly a whole period to settle. It is one core
       period of the 1.1 GHz grade in both grades and both modes, because
       the specification's bound has no mode
   * - ``set_false_path -hold`` between ``clk`` and ``pclk``
     - both
     - The capturing edge of an unrelated clock can fall anywhere, so hold
       between them has no meaning
   * - ``set_case_analysis 1`` on ``rst_n`` and ``presetn``
     - shift
     - The tester holds both resets inactive while the chains shift, and no
       shifted bit depends on them
   * - ``set_max_delay 909 -ignore_clock_latency`` from ``rst_n`` and
       ``presetn``
     - func
     - Both resets are asynchronous at the pins. The bound covers the path
       through the reset synchronizer's clear to every register, so a reset
       reaches the whole core within 909 ps of the pin
   * - ``set_false_path -hold`` from ``rst_n`` and ``presetn``
     - func
     - The synchronizers release the reset on their own clock, so the pins have
       no hold relation to either clock

There is no clock group and no false path between the clocks for setup, so a
crossing without a synchronizer shows up as a path over 909 ps.

In shift mode a clock gate's test enable is held high, and OpenSTA then passes
no rising edge through the gate. Registers behind inferred and instantiated
clock gates are therefore untimed in shift mode by the flow's own timer, while
the sign-off times them.
