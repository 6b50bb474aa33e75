.. =============================================================================
.. README.rst
.. Layout runs of psyllid_acq and their records
.. =============================================================================

====================
Psyllid-ACQ runs
====================

1. Runs
=======

Every run that decided something is listed below, failed ones too. Timing is
at ss_100C_1v60 with the func constraints (5% derates, 3% setup uncertainty);
before the clock tree it uses ideal clocks and placement wire estimates.
Area is the design area of cells and macros.

=====  ===============  ========  ========  ========  ========  =====  ============  ==========================================
Run    Stage reached    WNS ns    TNS ns    Hold ns   Overflow  DRC    Area um2      Record
=====  ===============  ========  ========  ========  ========  =====  ============  ==========================================
r01    synthesis                                                       2,844,870     r01_first_synthesis.rst
r02    placement        -1.99     -98.83    0.00                                     r02_first_placement.rst
r03    placement        0.00      0.00      0.00                                     r03_placement_closure.rst
r04    placement        -4.90               0.00                                     r04_boundary_latches.rst
r05    placement        0.00      0.00      0.00                       3,026,055     r04_boundary_latches.rst
=====  ===============  ========  ========  ========  ========  =====  ============  ==========================================

Overflow and DRC counts start with global and detailed routing.
