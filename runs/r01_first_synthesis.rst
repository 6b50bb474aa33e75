.. =============================================================================
.. r01_first_synthesis.rst
.. First synthesis and the lane count
.. =============================================================================

==========================
r01: first synthesis
==========================

The first synthesis of the full RTL at 16 lanes gave 29,258 cells (6,078
registers) and met 11.111 ns by the synthesis estimate. The lane count is
chosen to come nearest the planned 39,000 placed cells, so both values were
synthesized on the same RTL once the boundary latches were in.

=======  ========  =========  =====================
LANES    Cells     Registers  Area um2 (with macros)
=======  ========  =========  =====================
16       33,223    7,248      2,874,677
8        27,054    6,150      2,820,146
=======  ========  =========  =====================

Registers include the 928 boundary latches. Placement adds about 2,000 repair
buffers and the tap cells, so 16 lanes is the nearer value and is kept.
