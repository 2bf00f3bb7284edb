Thinned rows along the memory pin edges
=======================================

To take the global route overflow out of tower 1's channel, we tried partial
placement blockages of 40% over the 5 um of rows along each memory's pin
edge. Detailed placement refused them, because the end cells of the rows cut
by the memories are fixed and lie under the blockages:

::

   [WARNING DPL-9532] 4138 of them are fixed and lie under a placement
   blockage, first PHY_EDGE_ROW_191_1_Right_191.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The detailed router had already cleared the overflow of run r1 without help,
so we dropped the blockages rather than trim them around the end cells.
