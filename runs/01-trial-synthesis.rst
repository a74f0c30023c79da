Trial synthesis at PIXEL_CYCLES 4, 5 and 6
==========================================

Commit 4e8d135 (with the averaging network and compensation units as then in
progress), synthesized flat at the slow corner with every register kept, by
``make synth-trial``.

.. code-block:: text

   pixel_cycles,cells,flops,cell_area_um2,total_area_um2
   4,81487,6626,1060830,2111547
   5,82295,6627,1071633,2122349
   6,81932,6627,1066193,2116910

The three counts lie within 1% of each other. Every unit's multiplier
schedule uses four slots, so a longer interval only leaves slots idle and
saves no multiplier. A schedule that used fewer multipliers at 5 or 6 would
save about a fifth of the multiplier area, but it would also miss the
3,000-cycle line period (3,072 and 3,584 cycles a line). We keep
``PIXEL_CYCLES`` at 4.

The count is about twice the plan's 40,500 cells. The units' own synthesis
(see the specification, section Size) shows where: the differential stage
(24,300) and the depth recursion (17,600) each take about twice their
budget, mostly in multipliers, which cost about 850 cells at 15 x 15 in this
kit. The planned size is corrected to about 82,000 cells. The specification's
size check allows 1.5 times the locked 62,000, so 93,000 cells, and the count
is within it. The outline grows with it (see the floorplan run record).

Not done here: no unit was reworked for area. The differential stage's two
normalizers (about 2,900 cells) and its unshared CORDIC engines are the first
candidates if area must come down.

Repeat at the RTL freeze
------------------------

Commit 0cc2efa, after the area rework of compensation, the differential stage
and the depth recursion, by the same target:

.. code-block:: text

   pixel_cycles,cells,flops,cell_area_um2,total_area_um2
   4,72772,6448,963949,2014666
   5,72525,6449,965089,2015805
   6,71946,6449,958965,2009682

The interval still moves the count by under 1%, and 4 stays. The planned size
is now about 73,000 cells, within the size check's allowance of 1.5 times the
62,000 of the limits (93,000) but above the limits' 62,000 itself.
