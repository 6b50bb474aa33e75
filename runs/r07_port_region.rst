.. =============================================================================
.. r07_port_region.rst
.. Congestion from the port-side region
.. =============================================================================

==============================
r07: port-side region
==============================

The current netlist (32,360 cells, 6,930 registers) was taken through the
flow of r06 unchanged. Global routing ended over the adjusted capacity, with
the worst tiles on the east edge of S1 and at the mouth of the channel
between T3 and U1::

  [INFO GRT-9010] 4140 gcell edges exceed the adjusted capacity by 8709 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (924.6, 1407.6) (952.2, 1435.2) um: 141% of what detailed routing can fill; 1.4% of the die is above 100%.
  [WARNING GRT-1288] Incremental routing left 1865 tracks of overflow ... the tightest area is near (786.6, 1366.2) um.

A count of placed cells in 100 um bins showed why. The north of the die,
from the transform banks to the keep-out and from y = 1,500 um to the top
edge, held no cell at all, while the channel between S0 and S1 held 200 to
300 cells in every bin. The port-side region spanned the whole band under the
north edge, west of the clk_core pin, and the placer keeps every cell that is
not in the region's group out of it. About 0.8 mm2 of free rows were lost,
and the engine logic was pressed into the channels between the macros.

The region now ends at the west edge of the transform banks, which still
holds the 382 port cells within the clk_io reach. Soft blockages were then
put over every channel narrower than 160 um between two macros. Both were
judged by a global route of the placed database alone, before the tree, as
listed below.

=========================================  ==========  =========  ============
Placement                                  Overflow    Worst      Above 100%
=========================================  ==========  =========  ============
r07 flow                                   9,063       138%       1.5%
Channel blockages, region as before        12,345      290%       1.4%
Region ending at the banks                 5,732       123%       1.4%
Region ending at the banks, blockages      5,504       135%       0.9%
=========================================  ==========  =========  ============

With the old region the blockages made matters worse, because the cells had
nowhere else to go. Blockages with a density limit in place of soft ones left
the taps under them, and detailed placement stopped with DPL-0033.

The complete run with both changes (r08) ended global routing with 4,724
tracks over the adjusted capacity and none over the real one, and detailed
routing reached zero violations in 22 s against 134 s for r07. The remaining
tight tiles lie on the east edge of S1, where the port 1 pins of S0 and S1
and the port 0 pins of T0 and T2 share a channel of 118 um. No run has yet
ended global routing with zero overflow against the adjusted capacity.
