Clock skew in the two clock reports
===================================

The block's clock skew is measured twice. ``make clock-report``
(``scripts/clock_report.py``) times the flow's final database with its own
extraction, and ``make memory-clocks`` (``scripts/memory_clocks.tcl``) times
the sign-off's layout with the sign-off's parasitics and liberty copies. On
the release 1.3 build they gave 74.5 and 70.0 ps at SS, with the latest
register at 332.3 and 328.4 ps. We dumped the clock pins of ``clk`` with
their late arrivals from both setups and swapped one input at a time.

Cause
-----

Both reports count the same pins. Each dump holds the same 16,177 pin names:
16,162 register clock pins and the 15 memory clock pins. Neither has an
untimed pin, and both leave out only the 780 register clock pins of
``pclk``. The 1,178 clock gates are no registers to either report, and the
registers behind them are counted (in both modes of ``clock_report``). ``clock_report`` called
all 16,177 pins "registers", which hid the memories in its count.

The difference lies in the parasitics and, for the last half picosecond, in
the timer. Swapping the inputs of ``clock_report``'s setup in the flow's timer on
the flow's ``6_final.odb`` gave:

.. list-table:: Skew at SS, release 1.3, one input changed at a time, ps
   :header-rows: 1

   * - Setup
     - Skew
     - Latest
     - Earliest
   * - ``clock_report`` as released (own extraction, LVT and SLVT of the platform)
     - 74.5
     - 332.3
     - 257.8
   * - RVT added and the sign-off's sequential copies read
     - 74.5
     - 332.3
     - 257.8
   * - on-chip variation set
     - 74.5
     - 332.3
     - 257.8
   * - the sign-off's ``SS.spef`` in place of the extraction
     - 70.5
     - 328.3
     - 257.7
   * - every sign-off input, SPEF read again after the SDC
     - 70.5
     - 328.3
     - 257.7
   * - the same in ``openroad`` on the sign-off's ``final.odb`` (``memory_clocks``)
     - 70.0
     - 328.4
     - 258.3

The libraries, the analysis type and the order of reading change no arrival
by 0.01 ps. Against the SPEF, our own extraction puts single pins -2.9 to
+5.3 ps off (mean +1.5 ps) and adds 4.0 ps to the skew. Along the path to ``data_first[94]`` our own
extraction gives the spine nets 1 to 3 fF more (``clkbuf_leaf_4_clk_spine``
drives 30.1 fF against 28.2 fF), and that register arrives at 328.1 ps on
the sign-off's parasitics. The sign-off sets the via resistances before it
extracts, but the flow's database already holds the same values (V9 aside),
and setting them again changed nothing. On identical inputs, ``openroad``
puts the memory clock pins 0.03 to 0.71 ps later than the flow's timer does, and
the registers within 0.2 ps of it, so the skew is 0.5 ps lower. At FF the
SPEF takes 3.1 ps off (56.2 to 53.1 ps) and the timer 0.1 ps. The
sign-off's SS, FF and TT SPEF files are the same file.

Fix
---

Both scripts now print the pins they count, split into registers and
memories, with a "not counted" line for the untimed pins of ``clk`` and the
register pins of every other clock. The result line of each names its
parasitics and its libraries. ``clock_report.py`` takes ``--liberty`` with
the sign-off's folder of copies, next to the existing ``--spef``, and reads
the RVT libraries and the RVT LEF as ``memory_clocks.tcl`` does.
``memory_clocks.tcl`` takes a DEF as ``MEMORY_CLOCKS_ODB``, because
the flow's timer cannot read the sign-off's database (schema 0.129, ORD-0054). It
now takes the memory arrivals by clock pin rather than by instance. Limits,
the pass and fail rules and the exit codes are those of before.

The README keeps 74.5 ps at SS from ``make clock-report``, which is the
figure over the whole set of pins on the flow's own extraction. The
memory-clocks figure of 70.0 ps is the same set on the sign-off's
parasitics.

Figures
-------

All runs are on the release 1.3 build in ``/var/cache/prach_build/release13``
at two threads, and the outputs are in ``/var/cache/prach_build/k1``.

.. list-table:: Both reports on the release 1.3 build, func, ps
   :header-rows: 1

   * - Run
     - Pins
     - SS skew / latest
     - FF skew / latest
   * - Before: ``clock_report.py 6_final.odb`` (flow's timer, own extraction)
     - 16,177 "registers"
     - 74.5 / 332.3
     - 56.2 / 221.1
   * - Before: ``memory_clocks.tcl`` (openroad, sign-off inputs)
     - 16,177
     - 70.0 / 328.4
     - 53.0 / 219.4
   * - After: ``clock_report.py 6_final.odb`` (flow's timer, own extraction)
     - 16,177 (16,162 + 15)
     - 74.5 / 332.3
     - 56.2 / 221.1
   * - After: ``memory_clocks.tcl`` (openroad, sign-off inputs)
     - 16,177 (16,162 + 15)
     - 70.0 / 328.4
     - 53.0 / 219.4
   * - After: ``clock_report.py final.odb --spef SS.spef --liberty`` (openroad)
     - 16,177 (16,162 + 15)
     - 70.0 / 328.4
     - 53.0 / 219.4
   * - After: ``clock_report.py 6_final.odb --spef SS.spef --liberty`` (flow's timer)
     - 16,177 (16,162 + 15)
     - 70.5 / 328.3
     - 53.1 / 219.4
   * - After: ``memory_clocks.tcl`` on ``final.def`` (flow's timer, sign-off inputs)
     - 16,177 (16,162 + 15)
     - 70.5 / 328.3
     - 53.1 / 219.4

With the sign-off's layout, SPEF and copies in one timer the two reports
agree to the last digit. The shift mode of ``clock_report`` gives the func
figures at both corners, as before. The lines of the last two runs at SS:

::

   clock_report clk func slow: 16177 clock pins (16162 registers, 15 memories), 0 untimed,
     insertion 328.4 ps (limit 350.0), skew 70.0 ps (limit 80.0), earliest early arrival 227.0 ps,
     parasitics .../signoff/prach_fde/parasitics/SS.spef,
     liberty SS with 3 copies from .../signoff/prach_fde/liberty PASS
     not counted: 0 untimed pins of clk, 780 register clock pins of pclk
   skew over 16177 clock pins (16162 registers, 15 memories): 70.0 ps, limit 80.0 ps,
     margin 10.0 ps, parasitics .../signoff/prach_fde/parasitics/SS.spef,
     liberty SS with 3 copies from .../signoff/prach_fde/liberty
   not counted: 0 untimed pins of clk, 780 register clock pins of pclk

The identical-input run of ``clock_report`` in ``openroad`` reads the SPEF
once and sets no on-chip variation, so neither setting moves the figures in
that timer either. ``make clock-report-bad`` still fails its bad layout at
both corners (skew 591.0 and 327.1 ps, insertion 591.8 ps, "2 failed"), with
the figures of before.

A ``clock_report`` session takes about 10 s. ``memory_clocks.tcl`` takes
110 s and 1.8 GB in ``openroad`` and 7 s on the DEF in the flow's timer.

Not run
-------

- The ``make clock-report`` and ``make memory-clocks`` targets themselves,
  because they point at the work tree's build. We called the scripts with
  the targets' arguments on the release files.
- A pin-by-pin dump of ``clock_report``'s own setup in ``openroad``. Only
  its extremes were compared there.
- The TT corner, and ``memory_clocks.tcl`` in shift mode, which it does not
  have.
- We did not trace why the two extractors differ by 1 to 3 fF on the spine
  nets, nor why the two timers differ by up to 0.7 ps at the memory clock
  pins.
