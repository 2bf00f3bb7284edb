Clock tree from six tap buffers
===============================

We tried the tree as a small set of pre-placed taps: one buffer in each
region (two in the west region, one in each tower channel and one in the east
region), fed from a buffer at the core centre, with every sink moved to its
nearest tap. The tree builder then had to be given every tap net and every
clock gate's output net by name, 1,159 nets in all.

Each tap got a well balanced tree of its own, but nothing balanced the taps
against each other, and the nets behind the clock gates were built as trees
of their own on top:

::

   [INFO CTS-0901]  Latency 190.9 - 194.8 ps, skew 3.9 ps, ...
   [INFO CTS-0901]  Latency 136.5 - 138.6 ps, skew 2.1 ps, ...
   [INFO CTS-0901]  Latency 115.4 - 117.9 ps, skew 2.6 ps, ...

.. list-table::
   :header-rows: 1

   * - Tree
     - Tree step
     - Latency at the taps' registers
     - Skew
   * - Builder from the pin
     - 25 s
     - 284 to 313 ps
     - 29 ps (74 ps by the timer)
   * - Six taps
     - 132 s
     - 115 to 195 ps before the gated branches
     - about 80 ps between taps alone

We dropped the taps. The tree now runs as a fixed trunk from the pin to a
buffer at the core centre, and the builder grows the balanced tree from
there. The gated branches were not timed in this run.
