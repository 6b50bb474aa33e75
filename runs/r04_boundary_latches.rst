.. =============================================================================
.. r04_boundary_latches.rst
.. Boundary latches toward clk_mem and clk_io
.. =============================================================================

==============================
r04: boundary latches
==============================

The first mutant run could not start, because the unmutated testbench failed
on the RTL as synthesis reads it:

::

  error run: with no mutant on, run test=workload ... does not pass on the RTL
  as Yosys reads it: BENCH FAIL ... word 3 (0xd7f5) of the packet with header
  0x3000 not taken in 2000 clk_io cycles

clk_io and clk_mem come from flip-flops on clk_core, so in a zero-delay
simulation they rise after the clk_core registers of the same edge have
taken their new values. The sample acknowledge, high for one clk_core cycle
before a clk_io edge, was therefore seen low. On the chip the same paths
would need hold buffers, since the divided clocks lag clk_core.

Low-transparent latches on clk_core now sit on every engine output to a macro
or to the port side. They close on the clk_core edge and hold the old value,
which the mutant run and the testbench then passed. The latches leave half a
cycle after they open, and the first placement with them missed by 4.90 ns
on the candidate multiplexer and the engine_ready fan-out in the formatter.
The candidate word is now selected on the engine side and engine_ready is
registered once on clk_io. Scan swap stopped on the latches, which have no
scan twin, and now leaves them out of the chains by name.

=======================================  ========  ==============
Step                                     WNS ns    Chains
=======================================  ========  ==============
Latches, first placement                 -4.90     2 of 8 broken
Candidate word on the engine side        0.00      8 of 8
=======================================  ========  ==============

The placed layout of r05 is 3,246.7 x 2,029.1 um, 45.9% at the floorplan and
47% after placement, with 88,302 instances including taps.
