.. =============================================================================
.. specification.rst
.. Psyllid-ACQ block specification
.. =============================================================================

==========================
Psyllid-ACQ specification
==========================

1. Design
=========

Psyllid-ACQ is the acquisition engine of a launch-range translator receiver.
It searches a 16 ms snapshot of sign-bit L1 samples (1.024 MS/s) for one C/A
satellite over a grid of code phase, Doppler and Doppler rate, and returns the
eight strongest code phases with their hypotheses.

Each hypothesis is one acceleration and one fine frequency. Its samples are
dechirped by a second-order NCO and folded into one 1,024-sample block, which
is transformed, multiplied by the conjugate code spectrum at five coarse bin
shifts, and transformed back. The magnitude of each inverse output updates a
max-hold surface of 1,024 code phases. When the grid is done the surface is
scanned into an eight-entry candidate list, which is returned on the output
packet port.

The block is hardened flat as one level, ``psyllid_acq``, in sky130hd, with
nine ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. The core clock is 90 MHz,
and the grade ``psyllid_acq_100mhz`` runs it at 100 MHz (section 13).
Ports, packets and registers are specified in the interface specification.

2. Ports
========

The ports are listed in the table below. The packet ports are timed on
clk_io, and div_sync on clk_core.

================  ====  =====  =========  =====  ===============================================
Port              Dir   Width  Clock      Edge   Use
================  ====  =====  =========  =====  ===============================================
in_valid          I     1      clk_io     west   Input word valid
in_ready          O     1      clk_io     west   Input word accepted
in_data           I     16     clk_io     west   Input word
in_last           I     1      clk_io     west   Last word of an input packet
out_valid         O     1      clk_io     west   Output word valid
out_ready         I     1      clk_io     west   Output word accepted
out_data          O     16     clk_io     west   Output word
out_last          O     1      clk_io     west   Last word of an output packet
rst_core_n        I     1      async      west   Engine reset, clk_core and clk_mem registers
rst_io_n          I     1      async      west   Port reset, clk_io registers
clk_core          I     1                 north  90 MHz from the PLL, beside the keep-out
div_sync          I     1      clk_core   north  Divider alignment pulse
scan_clk          I     1                 south  Scan shift clock
scan_mode         I     1      static     south  Scan mode select
scan_en           I     1      scan_clk   south  Scan shift enable
scan_in           I     8      scan_clk   south  Scan chain inputs
scan_out          O     8      scan_clk   south  Scan chain outputs
================  ====  =====  =========  =====  ===============================================

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The clocks are listed below. Every setup uncertainty is 3% of the period and
every hold uncertainty is 50 ps.

==========  ======================  ==========  ==============================================
Clock       Source                  Period      Drives
==========  ======================  ==========  ==============================================
clk_core    port                    11.111 ns   Engine units, read capture, phase copy
clk_mem     clk_core / 2, on block  22.222 ns   The nine macros and their reset copy registers
clk_io      clk_core / 4, on block  44.444 ns   Packet parser, register file, report formatter
scan_clk    port                    40.0 ns     Every scan flop in mode ``shift``
==========  ======================  ==========  ==============================================

3.2 Dividers
------------

The divider is a pair of flip-flops clocked by clk_core at the end of the
clock trunk, ahead of the core multiplexer, so that the divided clocks do not
pass that multiplexer. Its state is the phase count c (0 to 3). clk_mem is
high for c = 0 and c = 2, and clk_io is high for c = 0 and c = 1, so both rise
together at the clk_core edge that starts c = 0, and clk_mem rises again at
the edge that starts c = 2. No divided pulse is shorter than one clk_core
period. The SDC defines clk_mem and clk_io as generated clocks on a buffer
after each divider flop.

The divider flops are the sources of the divided trees, so their clock
arrival counts toward the insertion delay through the dividers, and they are
left out of the clk_core skew figure, which covers the sinks of the core
tree. They are the only flip-flops outside the scan chains, because scan_clk
never reaches them, and they hold their count while scan_mode is 1. They are
tested by function, since every packet transfer needs clk_io and every macro
access needs clk_mem.

A copy of the count is kept in ordinary clk_core flip-flops with the same next
state, and is given to the engine as ``core_phase``. In a clk_core cycle
``core_phase`` equals c, so engine logic knows which edges coincide.

div_sync is captured by the divider flops, the phase copy and the status
flop. It is a pulse of exactly one clk_core cycle, and two pulses come at
least four clk_core cycles apart, so that no pulse meets the hold that the
pulse before it started, which would leave the count one edge off. An
assertion in the clock unit checks the spacing. Let clk_core edge n sample
div_sync high.

* While both resets are in effect, the divider loads c = 3 at edge n. The
  pulse must come at least 12 clk_core cycles (three clk_io cycles) after
  both resets are asserted, so that the port registers are already in reset
  when the divided clocks move. The
  common rising edge of clk_mem and clk_io is edge n + 1, and every fourth
  edge after it. The chip clock controller aligns its own divide-by-4 to the
  same edge.
* At any other time, a pulse that agrees with the running phase (c = 3 after
  edge n) changes nothing. A pulse that disagrees holds the count for e
  cycles, with e = (c' - 3) mod 4 and c' the count that edge n would give, so
  the phase is realigned and clk_mem and clk_io periods only lengthen. It sets
  the sticky status bit ``div_realigned``, aborts a run in progress and marks
  the snapshot invalid (section 3.5). A realignment while the engine reset
  is in effect sets no flag.

Loading the count outside reset is not allowed, because skipping states of
the divide-by-4 can shorten a clk_io period to 22.2 ns. The divider flops have no
reset. div_sync must pulse once after clk_core starts and before either reset
is released, and again after every scan session.

3.3 Crossings
-------------

The crossings between clk_core, clk_mem and clk_io are synchronous and fully
timed, with no false path, clock group, asynchronous relation or synchronizer.
Each crossing has a window of one clk_core period, and engine logic keeps to
these rules.

* A clk_io pulse lasts one clk_io cycle. The engine acts on it only in the
  cycle with ``core_phase`` = 0, and from revision C only in the first such
  cycle (section 3.5).
* A clk_core pulse meant for clk_io registers is high only in a cycle with
  ``core_phase`` = 3, so exactly one clk_io edge samples it, unless a
  realignment holds phase 3 (section 3.5).
* Macro inputs come from clk_core registers. The values held in a cycle with
  odd ``core_phase`` are latched by the macro at the clk_mem rising edge that
  ends it.
* The macros read on the falling edge of clk_mem. Each read word is captured
  by a clk_core register at the end of the next odd cycle, half a clk_mem
  cycle after that edge. An address presented in cycle t (odd phase) gives
  its word in the capture register in cycles t + 3 and t + 4.

clk_mem and clk_io rise on clk_core edges, so a macro or clk_io register
samples engine registers on the edge at which they change. Every engine output
toward a macro or toward the port side therefore passes a low-transparent
latch on clk_core (``boundary_latch``), which closes on that edge and holds
the value of the cycle before it. The latch gives those paths their hold time
without delay cells, and it makes zero-delay simulation of RTL and netlists
take the same values as the chip. Signals from clk_io and clk_mem registers
into the engine need no latch. The divided clocks lag clk_core by little
(section 9), so these same-edge paths are timed for hold like any other path,
and the layout repairs those where a divided clock reaches its register before
the clk_core edge that samples the path.

3.4 Resets
----------

rst_core_n clears the engine, and rst_io_n clears the port side, so either can
be asserted alone. Each raw reset enters only a plain two-stage synchronizer
with no asynchronous clear, one for the engine on clk_core and one for the
port side on clk_io. Every register with a reset takes the synchronizer output
synchronously. rst_io_n also enters a second two-stage synchronizer on
clk_core, which serves only the divider's load condition, so that the divider
loads only while both resets are in effect.

The engine's reset is released only at a clk_core edge that is also a clk_mem
rising edge. The engine's clk_mem registers take the same synchronizer output
at the same edge, so the engine and its memory interfaces leave reset
together, and the engine reports itself ready (``engine_ready``) only after
that edge. While the engine reset is asserted every clock gate of the engine
is forced open, so gated pipelines are cleared too.

Datapath registers that are written before use have no reset. Memory contents
survive both resets, but the engine reset clears the ``snapshot_valid`` and
``list_valid`` flags. No port accepts a transfer while the logic behind it is
in reset: in_ready is low while either reset is in effect, and out_valid is
low while the port reset is in effect.

The minimum length of each reset is four clk_io cycles (177.8 ns) with
clk_core running. That covers the two synchronizer stages, the release
alignment of up to one clk_mem cycle, the clearing of the gated pipelines and
one clk_io edge at which the other side sees the reset. What each reset does
alone is given in the interface specification.

3.5 Realignment during a run
----------------------------

A disagreeing div_sync pulse moves clk_mem edges against the engine's phase
copy for up to three cycles, so macro reads and writes in flight can be lost.
The engine therefore aborts a run in progress, sends the error report
``realigned`` in place of candidates, and clears ``snapshot_valid``. A sample
burst is taken as damaged, and never sets ``snapshot_valid``, when the pulse
meets one of its words in the engine or finds the burst open there. A pulse
whose held cycles come before the engine receives the burst's first word
damages nothing, and that burst sets ``snapshot_valid`` when it completes.
The host must reload the whole snapshot, all 2,048 words, before the next
run, because a realignment that meets a word in flight can also write
wrong bytes into other words of the snapshot (see below).

The held phase is the count of the cycle in which the pulse is sampled. A
pulse sampled in a cycle of count 3 repeats phase 3 once (hold of 1), one in
a cycle of count 0 repeats phase 0 twice (hold of 2), and one in a cycle of
count 1 repeats phase 1 three times (hold of 3). A pulse sampled in a cycle
of count 2 agrees. ``div_realign`` is high in the first held cycle.

A repeated odd phase (holds of 1 and 3) lets the code generator and the fold
emit a pair while the transform unit's capture still holds the pair of the
cycle before, which is overwritten, drops a fold read, repeats a transform
read, and latches a write in flight one clk_mem edge late on the rows of the
next pair. All of this happens inside the run that the same pulse aborts.
The abort clears the capture, the stream count, the tags and the chip
selects one edge later, and every word written to a wrong row lies in a bank
or the code store that the next run rewrites before it reads it. The RTL's
checks of one pair per memory cycle, of read-to-write latency, of reads of a
row in flight and of fold reads in odd cycles therefore skip the cycles in
which the phase copy did not advance. The realignment sweeps of the
testbench place pulses of every hold at every step of a run, and the next
run without an engine reset must return the model's candidates.

A request from the port side is a clk_io register, high for one clk_io
cycle, and the engine reads it in the cycle of phase 0. Let a pulse with a
hold of 2 be sampled at the edge that ends the phase-0 cycle t0. Phase 0
then lasts through t0, t0 + 1 and t0 + 2, ``div_realign`` is high in t0 + 1,
and the next clk_io edge ends t0 + 5, so the engine sees the same request in
all three cycles. From revision C a port-side request acts exactly once in
each clk_io cycle, in the first clk_core cycle of phase 0 after a cycle of
another phase. The held cycles act on no port-side request, because the
request there is the one that t0 has already taken. Taken again, it would
repeat a START, or undo a flag or a report that the engine raised in
t0 + 1. The sequencer tells the first cycle by a register of
``core_phase == 0`` from the cycle before (``phase0_q``), and its request
slot ``io_slot`` is phase 0 with that register low. Every clk_io
cycle still holds exactly one such cycle, because a hold only repeats a
phase, and the count is loaded, which can skip phases, only while both
resets are asserted (section 3.2).

The terms that read a port-side request in phase 0 are listed below.

===================  ===========================  ===============================  ===================
Unit                 Request                      Term                             Slot, revision C
===================  ===========================  ===============================  ===================
Sequencer            ``cmd_start``                START taken or rejected          First cycle
Sequencer            ``cmd_abort``                ABORT of a run                   First cycle
Sequencer            ``clear_div_realigned``      Clear of ``div_realigned``       First cycle
Sequencer            ``clear_start_rejected``     Clear of ``start_rejected``      First cycle
Sequencer            ``clear_samples_dropped``    Clear of ``samples_dropped``     First cycle
Sequencer            ``report_taken``             Clear of ``report_pending``      First cycle
Snapshot interface   ``sample_request``           Slot start (``slot_start``)      Every phase-0 cycle
===================  ===========================  ===============================  ===================

The snapshot interface starts a slot in every cycle of phase 0 at revision C
as before. A repeated phase 0 comes only from a hold of 2, with
``div_realign`` high in t0 + 1. With no word in flight and no burst open,
``sample_request`` was low in t0 and cannot rise before the next clk_io
edge, so the repeated slots stay idle. With a word in flight (slot MISS,
LOW, HIGH or DROP) or a burst open, that ``div_realign`` marks the burst as
damaged, so the burst never sets ``snapshot_valid``. The repeated slot can
then take the word again before its acknowledge and merge it with a byte
read for another row, which writes wrong bytes into up to three other words
that share the word's rows (words k - 128, k - 256 and k - 384 for word k of
the last block). Holds of 1 and 3 damage the same words without any
repeated slot start, because they move clk_mem edges against the reads and
writes in flight. A first-cycle gate on the slot start would therefore
leave the damage as it is, and the snapshot interface does not take it.
What keeps the results right is the reload of the whole snapshot after a
realignment, which rewrites every damaged word (section 3.5, first
paragraph). A host that reloads only the burst's own range gets
``snapshot_valid`` set with the damaged words still in the snapshot, and a
run then returns wrong candidates. This holds for every release and is
listed in the interface specification's errata and in the design review
(row H4). The sweep runs realign_reload and realign_partial show the full
and the partial reload (testbench description, section 3.4.2).

Events toward the port side do not change at revision C. A hold only
lengthens a clk_io cycle, and the port side samples engine outputs through
the boundary latches at clk_io edges, which a hold delays and never
repeats, so no engine event reaches the port side twice. Note that with a
hold of 1 the clk_io edge samples the held cycle of phase 3, so a pulse
that is high only in the first cycle of phase 3 is not seen there. The only
such pulse is ``sample_ack``, whose word is then in flight. The same
realignment marks the burst as damaged, the port side offers the word
again, and the engine writes it again.

A flag that the engine sets (``div_realigned``, ``start_rejected`` and
``samples_dropped``) wins over a port-side clear at the same edge. Since a
clear acts only in the first phase-0 cycle, a realignment whose held cycles
follow the clear leaves ``div_realigned`` set.

Releases 1.0 to 1.4 act on a port-side request in every cycle of phase 0.
Under a hold of 2 sampled at the end of t0 this gives three faults, which
revision C fixes.

* START taken twice (design review, row G1). The engine takes START in t0
  and sees it again in the held cycles, where it is rejected. The run is
  aborted with ERROR ``realigned`` as it must be, but ``start_rejected`` is
  also set although the host sent one START, so STATUS reads 0x0302 in place
  of 0x0102.
* Lost ``div_realigned`` (design review, row H2). A clear of the flag taken
  in t0 acts again in t0 + 2, after the engine has set the flag in t0 + 1, so
  the flag reads 0. A run in progress still sends ERROR ``realigned``.
* Lost ERROR report. When the port side takes the header of a report in t0
  and an ERROR report waits behind it, the engine raises the ERROR report
  in t0 + 1, and the repeated ``report_taken`` clears it again in t0 + 2, so
  it is never sent. The sweep run realign_report shows it (testbench
  description, section 3.4.1).

What a host sees at each release, and how it recovers, is given in the
interface specification, section 7.

3.6 Modes
---------

There are two modes. In ``func``, scan_mode and scan_en are 0. In ``shift``,
both are 1, three clock multiplexers replace clk_core, clk_mem and clk_io by
scan_clk, the dividers are bypassed and hold their count, reset synchronizer
outputs are held inactive, and macro chip selects are held off. Both raw
resets are held high during shift, because the synchronizer flops are in the
chains. clk_core may keep running in shift. scan_mode changes only while both
resets are asserted and scan_clk is low, and since the divider enable is not
timed against clk_core at that change, clk_mem and clk_io can show one short
pulse there. A change at the falling clk_core edge of a cycle in which the
count is 3 (clk_mem and clk_io both low) gives no pulse on any of the three
clocks, because every multiplexer then switches between low inputs and the
dividers hold both clocks low through the session. With scan_clk high, the NAND pair of the clk_mem multiplexer
can also give a runt pulse of about 0.5 ns at ss_100C_1v60, because the
select reaches its two inputs at different times. A
scan session therefore ends with both resets asserted, a div_sync pulse at
least 12 clk_core cycles after both resets are asserted and scan_mode has
fallen, since the reset synchronizers see clk_core only from then on, which
loads the divider and the phase copy that the chains overwrote, and both
resets released. No macro content is expected to survive a session.

4. Signal processing
====================

Every operation below is exact in integers. floor(x / 2^k) is an arithmetic
shift right. sat16 and sat8 clamp to the signed 16-bit and 8-bit ranges.
bitrev(i) reverses the ten bits of i. A complex word holds the real part in
bits 15:0 and the imaginary part in bits 31:16.

4.1 Samples and snapshot
------------------------

A sample is two sign bits, I in the lower bit and Q in the upper bit. A sign
bit of 0 is +1 and 1 is -1. The snapshot holds samples n = 0 to 16,383, that
is 16 code periods p of 1,024 samples j, with n = 1,024 p + j. Snapshot word
j holds sample j of period p in bits 2p+1:2p, so one read feeds every lane.

4.2 Hypothesis grid
-------------------

A run searches ``accel_count`` (1 to 8) accelerations and ``freq_count`` (1
to 16) fine frequencies, accelerations in the outer loop. Hypothesis h has
acceleration index ai and frequency index fi, with h = ai x freq_count + fi.

* f = freq_start + fi x freq_step, in units of 2^-48 cycle per sample
* a = accel_start + ai x accel_step, in units of 2^-48 cycle per sample squared

Both are 48-bit two's complement, modulo 2^48. Each hypothesis is tried with
five coarse shifts s = shift_start + m (m = 0 to 4, modulo 1,024), in bins of
1/1,024 cycle per sample. The frequency tried is f + s/1,024 cycles per
sample.

4.3 Dechirp and fold
--------------------

Sample n is rotated by the NCO phase phi(n) = f n + a n (n - 1) / 2 (48 bits,
modulo 2^48). Each lane runs one code period with the recurrence below,
starting at n0 = 1,024 p.

* phase(n0) = f n0 + a n0 (n0 - 1) / 2, freq(n0) = f + a n0
* phase(n + 1) = phase(n) + freq(n), freq(n + 1) = freq(n) + a

The table index is k = phase[47:42]. The table holds, for k = 0 to 63,
C[k] = round(31 cos(2 pi (k + 0.5) / 64)) and S[k] = round(31 sin(2 pi (k +
0.5) / 64)), with halves rounded away from zero, so every value lies in
-31 to 31. With sI and sQ the sample's signs, the rotated sample is

* I'(n) = sI C[k] + sQ S[k]
* Q'(n) = sQ C[k] - sI S[k]

The fold sums the 16 periods: X[j] = sum over p of (I'(1,024 p + j), Q'(1,024
p + j)), which lies within -992 to 992 and is stored sign-extended in block X
at index j. With 8 lanes the fold takes two passes, periods 0 to 7 and then 8
to 15, and the second adds into the block. The result is the same for 8 and
16 lanes.

4.4 Transforms
--------------

Both transforms work in place on 1,024 complex 16-bit words, one radix-2
butterfly at a time, with twiddles W[m] = (round(32767 cos(2 pi m / 1,024)),
round(-32767 sin(2 pi m / 1,024))) for m = 0 to 511, halves away from zero.
The complex product used below is

cmul((dr, di), (wr, wi)) = (floor((dr wr - di wi) / 2^15), floor((dr wi + di wr) / 2^15)).

A stage on bit k pairs i (bit k clear) with i2 = i + 2^k, and uses twiddle
index m = (i mod 2^k) x 2^(9-k). Its scale bit sc is bit k of the pass's
schedule register. Scaling is floor(v / 2^sc).

The forward transform is decimation in frequency: natural order in, bit
reversed order out (block position i holds bin bitrev(i)). Stages run on k =
9 down to 0.

* s = u + v, d = u - v (17 bits)
* out(i) = sat16(floor(s / 2^sc)), out(i2) = sat16(floor(cmul(d, W[m]) / 2^sc))

The inverse transform is decimation in time with conjugate twiddles: bit
reversed order in, natural order out. Stages run on k = 0 up to 9.

* t = cmul(v, conj(W[m]))
* out(i) = sat16(floor((u + t) / 2^sc)), out(i2) = sat16(floor((u - t) / 2^sc))

The forward transform of a hypothesis uses ``fwd_scale``, the inverse uses
``inv_scale`` and the code's forward transform uses ``code_scale``.

4.5 Code generation and code store
----------------------------------

The C/A code of PRN ``prn`` (1 to 32) comes from the G1 and G2 registers with
the standard phase-select taps. Sample j of the block takes chip max(j - 1, 0),
so chip 0 is used twice and the 1,023 chips fill 1,024 samples. A chip bit of
0 is +1. The code block is X[j] = (+1,024 or -1,024, 0).

After its forward transform, position i of X holds bin b = bitrev(i). The code
store keeps the conjugate of each bin, quantized:

* Cr[b] = sat8(floor(Xr[i] / 2^code_shift)), Ci[b] = sat8(floor(-Xi[i] / 2^code_shift))

Code store word w (0 to 511) holds bin w in bits 15:0 and bin w + 512 in bits
31:16, each half with the real part in its lower byte.

4.6 Code multiply
-----------------

For coarse shift s, each position i of block Y is written from position i of
block X, using code bin c = (bitrev(i) - s) mod 1,024:

Y[i] = (sat16(floor((Xr Cr - Xi Ci) / 128)), sat16(floor((Xr Ci + Xi Cr) / 128)))

This equals cmul(X[i], (256 Cr, 256 Ci)) saturated. Positions i and i + 1 (i
even) use bins that differ by 512, so one code store word serves both.

4.7 Search surface
------------------

Inverse output y[c] is code phase c. Its metric is M = min(floor((yr^2 +
yi^2) / 2^9), 2^22 - 1). The surface holds one 32-bit word per code phase:

=======  ======================================
Bits     Field
=======  ======================================
31:10    Metric M
9:7      Acceleration index ai
6:3      Fine frequency index fi
2:0      Coarse shift index m
=======  ======================================

The first search of a run writes every word without comparing. Every later
search writes a word only when its new metric is strictly greater than the
stored one.

4.8 Candidate list
------------------

After the last search the surface is scanned in code phase order. An entry
joins the sorted list when the list holds fewer than eight entries or its
metric is strictly greater than the smallest listed metric, and it is placed
after every listed entry of greater or equal metric. The list therefore runs
by metric from high to low, and by code phase from low to high among equal
metrics.

5. Memories
===========

Every store is built from the 512 x 32 two-port macro. Port 0 writes and port
1 reads. Port 0 is never read.

==========  ========  ============================================================
Store       Macros    Organization
==========  ========  ============================================================
Snapshot    S0, S1    Word j in S(j mod 2) at row floor(j / 2)
Transform   T0 to T3  Blocks X and Y, 1,024 complex words each, 256 words a bank
Code        C0        Conjugate code spectrum, word w holds bins w and w + 512
Surface     U0, U1    Code phase c in U(c mod 2) at row floor(c / 2)
==========  ========  ============================================================

Element i of block X lies in bank (d0 + d1 + d2 + d3 + d4) mod 4, where d0 to
d4 are the base-4 digits of i, at row i[9:2]. Block Y adds 2 to the bank
number and 256 to the row, so X and Y never share a word, and X and Y words of
the same index are in different banks.

A stage on bit k pairs it with the other bit k' of the same base-4 digit. In
each clk_mem cycle the transform reads the four elements i, i + 2^k, i + 2^k',
i + 2^k + 2^k' (bits k and k' of i clear) and does two butterflies. The four
elements differ only in one digit, so they lie in four different banks. Each
pass over a block reads and writes two elements i and i + 1 (i even) a clk_mem
cycle, which lie in two banks of one block, and the code multiply's old Y
words lie in the other two.

The path from bank read to write-back is at most 12 clk_core cycles, counted
from the cycle that presents the read address to the clk_mem edge at which
the macro latches the write. Every stage visits the groups of four elements in
the same order, so a word is read in the next stage at least 64 clk_mem cycles
after its write, and stages follow each other without a drain.

The macro has a typical-corner view only, which the constraints derate by 10%
at every corner, and its tables reach input slews of 0.04 ns. Each non-clock
macro input is driven by a buffer beside the pin, and the inputs still see
up to 0.18 ns at the slow corner in run r28. Every timing figure that rests
on the macro, its read and write paths and its clock pins, is therefore an
estimate from a typical-only view at extrapolated slews.

6. Units
========

6.1 Unit list
-------------

The units are listed below. Sections 8, 11.3 and 13.3 give the synthesized
cell counts.

======================================  ========  ===================================================
Unit                                    Clock     Function
======================================  ========  ===================================================
Clock and reset unit                    clk_core  Dividers, phase copy, clock multiplexers, reset synchronizers
Packet parser                           clk_io    Input packets, sample words, commands
Register file                           clk_io    Configuration, status, counters readback
Report formatter                        clk_io    Candidate reports, readback replies, error reports
Snapshot interface                      clk_core  Read-modify-write of 2-bit samples, fold reads
Fold control and lanes                  clk_core  Lane start values, LANES lanes, adder tree
C/A code generator                      clk_core  G1 and G2 registers, PRN taps, sample mapping
Transform unit                          clk_core  Passes over blocks X and Y, butterfly, code multiply
Search unit                             clk_core  Metric, surface read-modify-write, candidate list
Sequencer                               clk_core  Configuration snapshot, grid loops, passes, counters
Memory interfaces (9)                   clk_mem   Chip-select deselect, read capture
======================================  ========  ===================================================

LANES is 16 or 8, because it must divide the 16 periods. Every macro latches
its inputs straight from clk_core registers of the unit that owns it, which
keeps the transform path within its 12 cycles. The memory interface holds the
boundary latches of the macro inputs, the clk_mem reset copy that deselects
the macro, the shift-mode deselect and the clk_core read capture register.

6.2 Passes
----------

The sequencer runs a satellite as a series of passes. A pass over block X or
Y takes 512 clk_mem cycles, and a transform takes ten stages of 256 clk_mem
cycles.

==============  ==========================================================  ==============
Pass            Action                                                      Streams
==============  ==========================================================  ==============
CODE_WRITE      Writes the code block into X                                code in
FORWARD         Forward transform of X                                       
CODE_STORE      Writes the quantized conjugate of X into C0                 
FOLD_WRITE      Writes the fold into X                                      fold in
FOLD_ADD        Adds the second fold pass into X (8 lanes)                  fold in
MULTIPLY        Writes Y from X and C0 at coarse shift s                    
INVERSE         Inverse transform of Y                                       
SEARCH          Reads Y for the search                                      search out
==============  ==========================================================  ==============

FOLD_WRITE and MULTIPLY can also read the old Y words for the search, which
is how the search of one inverse output is carried out in the pass that
follows it. The order for one satellite is:

#. CODE_WRITE, FORWARD (``code_scale``), CODE_STORE
#. For each hypothesis: FOLD_WRITE (searching the previous hypothesis's last
   inverse output), FOLD_ADD with 8 lanes, FORWARD (``fwd_scale``), then five
   times MULTIPLY (searching the previous inverse output) and INVERSE
   (``inv_scale``)
#. SEARCH of the last inverse output, then the candidate scan

The first pass of a satellite searches nothing, and the first search writes
the surface without comparing, so no result of an earlier or aborted run
survives.

6.3 Unit interfaces
-------------------

The interfaces between engine units are streams of pairs. One pair is at most
one a clk_mem cycle, and it carries positions i and i + 1 (i even) of a block
as two words. A stream's ``valid`` is high for one clk_core cycle per pair.

==================  ==================  =====================================================
Stream              From, to            Fields
==================  ==================  =====================================================
code                code generator,     ``code_valid``, ``code_index`` (even j),
                    transform unit      ``code_chips`` (bit 0 for j, bit 1 for j + 1)
fold                fold control,       ``fold_valid``, ``fold_index`` (even j),
                    transform unit      ``fold_word0``, ``fold_word1`` (complex words)
search              transform unit,     ``search_valid``, ``search_index`` (even c),
                    search unit         ``search_word0``, ``search_word1`` (complex words)
==================  ==================  =====================================================

The sequencer starts each pass with a one-cycle ``pass_start`` and its
parameters (kind, scale schedule, coarse shift, whether to search), and waits
for ``pass_done``, which the transform unit gives once the pass's last write
is latched. It starts the fold, the code generator and the candidate scan the
same way. An engine abort returns every unit to idle within 16 cycles. The
engine holds one report (``report_pending``) until the port side has taken
its header. A completed run waits before its candidate scan until that
place is free and the port side neither sends a CANDIDATES packet nor holds
a REPORT request, and a stopped run waits in its abort state, still busy, with
its error code held (``finish_code``), until it can raise its ERROR report,
so no report is merged into another or takes the code of a later stop.

7. Schedule and cycle budget
============================

The budget below counts clk_core cycles for the worst transform time allowed.

==================================================  ==========  ===========  ==========
Step                                                Per         LANES = 16   LANES = 8
==================================================  ==========  ===========  ==========
Code generation, code transform, code store         satellite   7,500        7,500
Fold into X, overlapping the last search            hypothesis  1,024        2,048
Forward transform of X                              hypothesis  5,400        5,400
Code multiply into Y with the previous search, x5   hypothesis  5,120        5,120
Inverse transform of Y, x5                          hypothesis  27,000       27,000
Last search and candidate scan                      satellite   2,100        2,100
Total for 128 hypotheses                            satellite   4,943,232    5,074,304
==================================================  ==========  ===========  ==========

The limit is 5.1 million cycles. The table gives the bound with every
transform at its limit of 5,400 cycles. A transform of 10 stages of 512
butterflies takes 5,120 cycles plus the pipeline, and the RTL measures 5,133.
The sign-off goal counts run_cycles + (128 - run_hypotheses) x
hypothesis_cycles, where hypothesis_cycles is the longest hypothesis, which is
the last one with the final search. With the measured figures at 16 lanes the
goal is 4,884,787 cycles, 4.2% under the limit. At 8 lanes with the measured
transform time it is about 5,018,000 (1.6% under), while at 8 lanes with every
transform at 5,400 cycles the goal as computed would pass the limit, so LANES
= 8 relies on the measured transform time.

8. Floorplan
============

The outline is a 1.6:1 rectangle, long side east-west. Utilization is the
area of standard cells, taps and macros over the core area less the PLL
keep-out, measured by the floorplan check at the floorplan. It starts at 46%.
The macros follow the data flow from west to east.

The RTL is frozen, and the outline is fixed from the frozen netlist of
32,491 cells. Later RTL changes need a reason from a report, a review or a
failing test, and they leave the outline as it is. Four changes came after
the freeze. The divider flops moved ahead of the core multiplexer (section
3.2), because the divided clocks missed their insertion limit, and the
netlist grew from 32,491 to 32,670 cells. The clock multiplexers became NAND
pairs (section 9), for the clock report of run r15, and the report formatter
counts a report as taken once its header is taken (interface specification,
section 6.1), for a failing testbench run. With both, synthesis gave 32,194
cells. The fourth, for design review row H6, keeps a stopped run in
progress until its ERROR report has the report place (section 6.3). The
areas at the floorplan of run r28 are listed below, and the cell count
includes the nine macros.

==================================  =====================
Quantity                            Value
==================================  =====================
Cells after synthesis               31,881
Standard cell area                  304,797 um2
Macro area, nine SRAMs              2,560,846 um2
Taps                                1.64% of the free rows
Core less the keep-out              6,383,477 um2
Utilization                         45.85%
Die, width x height                 3,246.68 x 2,029.12 um
Die area                            6.588 mm2
Core, width x height                3,206.20 x 2,007.36 um
==================================  =====================

=============  ==================================================================
Region         Contents
=============  ==================================================================
North-west     Port logic, a short way in from the packet pins on the west edge
West column    S0 and S1 in its north part, lanes and adder tree east of them
Centre         T0 to T3 in a 2 by 2 cluster, transform unit and clock unit between
East column    C0 with the code generator, U0 and U1 with the search unit
North-east     PLL keep-out, 250 by 250 um, with no cells, wires or straps
=============  ==================================================================

Each transform bank faces its read port edge to the central channel. Every
macro lies on the manufacturing grid and keeps both data edges on a channel
of at least 100 um. Every clk_mem and clk_io sink lies within 3.8 mm
(Manhattan) of the clk_core pin.

9. Clock tree, power grid and scan
==================================

clk_core enters at the north edge beside the keep-out. A trunk of strong clock
buffers takes it to the clock and reset unit at the die centre, from which the
core, mem and io trees are built. Each tree starts at a clock multiplexer, a
NAND pair of two nand2_4 and a nand2_8 with an inv_2 on the select. The
divider flops take the clock at the end of the trunk, so the divided clocks
skip the core multiplexer (0.40 ns rising at the slow corner on the latest
clk_core path of run r28), which the clk_core tree passes. The divider flop
and its buffer take longer (1.05 ns at the slow corner and 0.33 ns at the
fast corner in run r28), and on the mean over their sinks the divided clocks
lag clk_core at both corners. In run r28 clk_mem lags by 0.454 ns and clk_io
by 0.326 ns at the slow corner, and by 0.077 ns and 0.070 ns at the fast
corner. The clock check holds that lag at zero or more at the slow corner,
and reports it at the fast corner without judging it. The same-edge paths
between the divided clocks and clk_core are timed for hold at both corners
(section 3.3). The boundary latches of section 3.3 hold the same-edge
clk_core to clk_mem and clk_io paths, so those paths need no hold repair. Insertion delay is at most 3.5 ns for clk_core and 4.0 ns
through either divider, and skew is at most 0.6 ns within each domain.

Signals and clocks route on met1 to met4. The grid uses met1 rails, met4
stripes and met5 stripes, and met5 crosses the macros to reach their met4
supply pins. The block's supply pins are the met5 stripe ends on the west and
east edges. Static IR drop is at most 3% per rail with 6 mW per macro.

Every flip-flop but the two divider flops is a scan flop, and latches
(boundary, lockup and clock-gate latches) are on no chain. Eight chains are
stitched by location after the first global placement and balanced to within
one flop. A chain takes a lockup latch where it passes between clock trees,
and no chain ends on a synchronizer's first stage. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` cells behind a wrapper, with their test enable on
scan_en.

10. Verification figures
========================

The workload run of the testbench prints the figures below, read from the
cycle counters of the register file.

===============================  ===============================================  ============
Figure line                      Meaning                                          Goal
===============================  ===============================================  ============
FIGURE transform_cycles N        Longest transform of the run                     At most 5,400
FIGURE hypothesis_cycles N       Longest hypothesis of the run                    
FIGURE run_cycles N              Start command to candidate list ready            
FIGURE run_hypotheses N          Hypotheses in the run, five shifts each          
===============================  ===============================================  ============

The goal satellite_cycles is run_cycles + (128 - run_hypotheses) x
hypothesis_cycles, at most 5,100,000.

11. Revision B
==============

11.1 Surface sum
----------------

Revision B adds the sum of the surface metrics, from which the host sets its
detection threshold, and changes the block identifier to 0xAC02. What the
host sees is given in the interface specification, section 4.1. The cycle
count of a run does not change, since the candidate scan already reads every
surface word once.

The search unit adds the metric of each scan entry into a 32-bit
accumulator on its gated clock, cleared at the scan start. The sequencer
drives ``list_complete`` in the cycle in which it sets ``list_valid``, which
is the cycle of the last scan entry's ``scan_done`` with no abort taken. In
that cycle the accumulator is copied into the held sum on the free-running
clk_core, because the search unit's gate is closed by then. The held sum
reaches the port side through 32 more port boundary latches, which take bits
154:123 of the boundary so that the latches of revision A keep their bits.

11.2 Read path
--------------

The register file and the output word register ``out_data_q`` are those of
revision A. For 0x00, 0x26 and 0x27 the register file still returns 0xAC01,
0 and 0, so the read cone of ``out_data_q`` is unchanged, and the words of
revision B reach out_data through a late word register of their own. Its
select bit is set when a reply word (packet state READ_REPLY) of 0x00, 0x26
or 0x27 is loaded and cleared at every other load, and out_data is the late
word while it is set, else ``out_data_q``. out_valid and out_last come
straight from their registers, as before.

The late word and its select bit load whenever the port is free (out_valid
low or out_ready high), so they change only with ``out_data_q`` and hold
while the port stalls. They load from full-cycle terms only. The formatter's
own load condition is not used, because it carries the engine's
report_pending from its boundary latch (design review, E8). The held upper
half of a two-word READ feeds only the late word (E9). The sum's path from
its boundary latches to the late word has half a clk_core cycle and passes at
most three gates, and out_data passes one multiplexer after its registers
within the output budget of 25.3 ns.

The new registers are listed below.

===================================  =====  ================  ==========================================
Register                             Bits   Clock             Function
===================================  =====  ================  ==========================================
``u_search.scan_sum``                32     clk_core, gated   Accumulator of the candidate scan
``u_search.surface_sum``             32     clk_core          Held sum, loaded with ``list_valid``
``u_port_boundary.data_out``         32     clk_core latch    Bits 154:123, the held sum toward clk_io
``u_formatter.sum_upper_q``          16     clk_io            Upper half held at a SURFACE_SUM_0 fetch
``u_formatter.sum_upper_held_q``     1      clk_io            The next fetch reads the held half
``u_formatter.late_word_q``          16     clk_io            Revision B's word of the reply
``u_formatter.late_select_q``        1      clk_io            out_data takes the late word
===================================  =====  ================  ==========================================

11.3 ECO on release 1.1
-----------------------

Revision B is made as an ECO on the routed database of release 1.1, whose
RTL, constraints and flow stay as they are. The RTL change and the testbench
and model changes are patches, applied to a copy of the sources. The ECO's
stages are listed below. Each is a script that writes a database, and the
last two are the base's own stages, run again on the revision B database.

===========  ====================================================================
Stage        Action
===========  ====================================================================
Synthesis    The patched RTL, with the base's synthesis script and constraints
e1_cones     Fan-in cones of the new registers and of the out_data ports copied
             from the patched netlist; every start cell kept
e2_place     New cells legalized at the mean place of their connections among
             the locked start cells, then repaired on placement estimates
e3_clock     New sinks on new leaf cells, fed from the parent nets of the leaves
             nearest to them
e4_scan      New scan flops stitched into the chains beside them
9_drt        Incremental global and detailed route, antenna repair, start
             drivers over the slew limit sized up in place, new drivers within
             a tenth of it sized up, fill
10_eco       The base's ECO stage: leaf split, leaf padding, timing repair,
             cells with a negative delay sized, metal holes routed again
11_final     The base's final stage
===========  ====================================================================

Synthesis of the patched RTL rebuilds the logic of the whole block (33,485
cells with the macros in run r28), but registers keep their names, so the
new registers are found by name. No start register's cone changes, and
sign-off's equivalence check of the final netlist against the patched
netlist pairs every start register with its patched twin. The out_data
ports' cones are copied too. Their multiplexers go between ``out_data_q``
and the start's buffers ahead of each port, at the first of those buffers
whose input also feeds the register's hold path or the next flop of its scan
chain, so that those loads keep the register's value. In run r28 the nets of
out_data[5], out_data[8] and out_data[13] also feed other loads (the next
flop of a scan chain), so these ports take the new cone through a buffer of
their own, and the start's driver keeps those loads on a net of its own. The
start's chain ahead of out_data[14] inverts after its branch point, so the
new cone enters it through an inverter. No start cell is removed (design
review, E7), so the frozen table of the ECO's sign-off has no exceptions.

The new sinks, 130 in all, go on new leaves of at most 24 sinks (three
quarters of a full leaf), so that the start's leaves keep their loads and
slews. No parent net takes more than two new leaves, and no parent net
whose leaves clock a port boundary latch takes one, because those latches
launch the half-cycle paths into clk_io. The 98 new scan flops of each
clock tree are strung into segments of at most 12 in nearest-neighbour
order, and each segment goes in ahead of the flop of its own tree nearest
to its ends whose predecessor is of that tree too, so that no lockup latch
is needed. No chain takes more than 24 new flops, so the longest chain, and
the shift time, grows by at most 24 flops (3%). Such flops of clk_core can
lie far from the port side's new flops, so a join longer than 150 um is
driven through buffers, one beside its driver and one more for every 200 um
beyond it. In run r28 the 98 flops form 9 segments, and the longest join is
897 um. The scan enables of each segment hang on a buffer of their own, fed
from the enable net of the nearest start flop, so that each start enable
net takes at most one new load.

In run r29 the base's ECO stage, run again on revision B's database, pads
5 clk_core and 3 clk_mem leaves and adds 92 cells in its three rounds, and
then makes one inverter of the cones an inv_2 in place of an inv_12, whose
delay at ff_n40C_1v95 was negative behind a long wire (-0.013 ns).

11.4 Targets of the ECO
-----------------------

The ECO's sign-off takes the base's limits and adds goals on the size of the
change, derived from the patch as it was first synthesized. Its cones held
379 gates and 130 new registers, 509 cells in all. Their cells drove 511 new
nets and read 85 nets of the start, 16 inputs of port buffers moved onto the
new cones, the new leaves and their parents took about 16 clock nets, and
the 98 new scan flops touched three nets each. The patch so changed about
920 nets.

==============  =======================================================================
Figure          Bound and reason
==============  =======================================================================
cells_added     At most 1,018, twice the patch: its own cells, and as many again for
                repair buffers, clock leaves and hold buffers
cells_removed   At most 0: no start register's cone is replaced
nets_rerouted   At most 2,760, three times the patch's nets: its own, and twice as
                many for the nets of repair buffers and of neighbours that the router
                routes again
==============  =======================================================================

In run r28 the cones hold 405 gates and the 130 registers, and the cones
stage adds 539 cells. Sign-off counts 837 cells added, none removed and
2,273 nets rerouted, within every bound.

12. Revision C
==============

12.1 Request slot
-----------------

Revision C, level ``psyllid_acq_eco2``, makes the sequencer act on a
port-side request only in the first clk_core cycle of phase 0 (section
3.5), which fixes the faults of releases 1.0 to 1.4 given there, and
changes the block identifier to 0xAC03. Packets, registers, reports and
cycle counts are otherwise those of revision B.

The sequencer's request slot ``io_slot`` was ``core_phase == 0``. At
revision C it is ``core_phase == 0`` with ``phase0_q`` low, where
``phase0_q`` holds ``core_phase == 0`` from the cycle before. The register
loads in every cycle and has no reset, because the value it powers up with
or takes from a scan session is replaced at the first clk_core edge, while
both resets are still asserted. The snapshot interface keeps its slot start
(section 3.5).

The identifier is returned by revision B's late word (section 11.2), and
0xAC03 differs from 0xAC02 in bit 0 alone, so the cone of bit 0 of the
late word is the only other cone that changes. The register file still returns 0xAC01 for
address 0x00.

The new register is listed below.

==========================  =====  ========  ================================================
Register                    Bits   Clock     Function
==========================  =====  ========  ================================================
``u_sequencer.phase0_q``    1      clk_core  ``core_phase == 0`` in the cycle before, no reset
==========================  =====  ========  ================================================

12.2 ECO on revision B
----------------------

Revision C is made as an ECO on the routed database of revision B, whose
sources, constraints and flow stay as they are. Its RTL change is a patch
applied on top of revision B's. Synthesis of the patched RTL gives the
netlist from which the changed cone is copied and against which sign-off's
equivalence check proves the result. The figures of revision C's own
layout in this section are those of run r28, on revision B's route of that
run.

In revision B's routed netlist ``io_slot`` is not a net of its own, because
synthesis folds ``core_phase == 0`` into the sequencer's gates. The ECO
therefore gates the six request nets where they enter the engine. Behind
the start's buffers, every load of ``cmd_start``, ``cmd_abort``,
``clear_div_realigned``, ``clear_start_rejected``, ``clear_samples_dropped``
and ``report_taken`` whose cone reaches only engine registers moves to a
new and2b cell, which gives the request AND NOT ``phase0_q``. The port
side's own loads keep the request. Each request reaches a register only
ANDed with ``io_slot``, so request & ~phase0_q & (core_phase == 0) equals
request & io_slot of the patched RTL, and sign-off's equivalence check
proves the gated netlist equal to the patched one. In run r28 the eight
engine loads sat on seven nets, so seven and2b cells were added.

The identifier's change replaces the cone of
``u_ports.u_formatter.late_word_q[0]``. Its cone in revision C's
synthesized netlist had 31 gates in run r28, but most of them decode the
address and the port's state as revision B's netlist already does. The ECO
therefore evaluates both netlists over every value of the cones' inputs
(registers, latches and ports, 17 in run r28) and copies only the gates
whose output equals no net of revision B's routed netlist, four of them in
run r28. The D input of ``phase0_q`` takes an existing net that is high in
phase 0. The cells of the old cone that nothing else loads are removed, and
each one is listed as an exception of the frozen table. On revision B's
route of run r28 these are five cells of revision B's synthesis, an a22o,
an a21oi, a nand2b, an inverter and an o21ai. No other start cell is
removed. In run r28 the patch added 12 cells: the flop, the four gates and
the seven and2b cells.

``phase0_q`` is a scan flop on an existing leaf of the ungated clk_core
tree. The leaf must drive at most 24 sinks, three quarters of a full leaf,
and no port boundary latch, since those latches launch half-cycle paths into
clk_io. On the first layout the flop on such a leaf made the start's read
path 0.10 ns slower. Of the leaves that qualify, the one with a sink nearest
to the flop takes it, and the flop moves beside that sink. In run r28 this
was ``ct_ungated_eco1_2`` (24 sinks), with its nearest sink
(``u_search.surface_sum[31]``) 115.8 um from the place that the ECO's
placement gave the flop. The flop's data paths can spare the longer wires at
its pins, and on sign-off's parasitics of run r28 they keep 1.71 ns of setup
slack at ss_100C_1v60 at worst. It is then spliced into the chain that
passes nearest to it among those shorter than the longest, ahead of a
clk_core flop, so that no lockup latch is needed and neither the shift
length nor the spread of chain lengths grows. Its scan enable comes from the
enable net of the flop that it goes ahead of. In run r28 the place found was
on chain 2, between two flops of the surface sum, with joins of 5.4 um and
3.2 um. The shortest chains of that run, 4, 6 and 7, pass far from the
sequencer. With the flop at its first place beside the sequencer, the
nearest place on them, on chain 4, needed joins of 878 um and 875 um.

The chain lengths of run r28 are listed below, as the ECO's scan stages
give them and the scan shift simulation of each level holds them.

=====================  =====  =====  =====  =====  =====  =====  =====  =====
Level                  0      1      2      3      4      5      6      7
=====================  =====  =====  =====  =====  =====  =====  =====  =====
Revision B, run r28    812    814    811    812    790    799    790    790
Revision C, run r28    812    814    812    812    790    799    790    790
=====================  =====  =====  =====  =====  =====  =====  =====  =====

12.3 Targets of the ECO
-----------------------

The ECO's sign-off takes revision B's limits and adds goals on the size of
the change. The goals count the physical work of the ECO as well as the
cells of the patch (design review, row H3).

The patch holds 40 cells: the flop, the three gates of its D cone, the 29
gates of the copied cone of ``late_word_q[0]`` and the seven and2b cells.
The physical work adds hold buffers at ff_n40C_1v95 on the and2b outputs,
whose loads sit on other clk_core leaves with up to 0.5 ns of spread (about
8), repair buffers for slew and setup on the new nets (about 8), buffers of
long scan joins (up to 2), and the clock pads that the base's ECO stage may
add when the new sink moves a leaf (revision B's stage padded 12 leaves in
run r18, about 17 more). That is about 75 cells. The cells removed were
taken as the three cells of the old cone on revision B's route of that
time.

The nets rerouted are the 40 nets that the patch's cells drive, the 13 start
nets that the copied cone reads, the six request nets, the two phase nets,
the D net of ``late_word_q[0]``, the three nets of the removed cells, the
clock leaf net, the two scan data nets at the splice and the scan enable
net, 69 in all, and about 10 nets of the hold and repair buffers, about 80.

The goals are listed below. The bound on added cells is twice the estimate,
and the bound on rerouted nets three times, as for revision B, since the
router routes again the neighbours of nets whose wires it takes off. They
were set for the first form of the patch, with the whole cone of
``late_word_q[0]`` copied, and stand for the smaller patch of section 12.2.

==============  =======================================================================
Figure          Bound and reason
==============  =======================================================================
cells_added     At most 150, twice the estimate of about 75 cells
cells_removed   At most 3, the old cone of ``late_word_q[0]``, every cell of which is
                an exception of the frozen table
nets_rerouted   At most 240, three times the estimate of about 80 nets
==============  =======================================================================

In run r29 sign-off counts 23 cells added, 5 removed and 815 nets
rerouted, so the goals on removed cells and on rerouted nets are missed and
revision C ends sign-off OPEN. The old cone of ``late_word_q[0]`` on
revision B's route holds five cells that nothing else loads (section 12.2),
and all five are removed against the bound of three. The bounds stay as
they were set.

12.4 Route with held wiring
---------------------------

A second route of revision C, with held wiring, was built to bring the
rerouted nets down to the goal. Its scripts (eco/rev_c/route.tcl,
held_prepare.tcl, held_route.tcl, held_procs.tcl and wire_calls.tcl) ran at
commit 73c031b (run r21H) and stay in the tree outside the build. It
starts from the same patched placement, clock pin and splice as
the released route and routes only the nets that the ECO changes, with
every other signal and clock net held as special wires in a session of its
own, so that neither router can move them.

The nets to route are the new nets, every net whose pins changed or moved,
the clk_core leaf of the new flop, the chain nets of the splice and the
nets of any diode that antenna repair adds, 40 in all. A net that only lost
pins keeps its start wires less the branches to those pins and is held as
well. A new cell whose gcell and neighbours are used above 50% on a layer,
or whose pins are covered by held met1, moves to free sites within 100 um
and 15 rows where that holds, nearest to the loads of its output. Where a
pin of a new cell is still covered, the held nets over it are released, and
where the detailed router's violations name held nets, those nets are
released and routed with the changed nets. Every release is logged.

The held route does not close. The router takes up no part of a net's
wires, so the changed start nets are routed anew among the held wires, and
in the port side's rows between the two macros they need more tracks than
the held wiring leaves. After 44 releases, 78 routed nets and eight rounds,
212 violations were left, all of them between routed nets, and the repair
that routed them with every wire free moved 570 start nets. In run r21H
sign-off counted 1,181 rerouted nets, 36 cells added and 3 removed, and
nine pins over the slew limit at ss_100C_1v60 (1.95 ns at worst). Revision
C is therefore released with the free route of section 12.2, which moves
fewer nets (815 in run r29), and its goal on rerouted nets stays missed.

13. 100 MHz grade
=================

13.1 Clocks and periods
-----------------------

The 100 MHz grade, level ``psyllid_acq_100mhz``, is a full implementation of
revision C's sources from synthesis to GDS with clk_core at 100 MHz. Its
function, packets, registers and cycle counts are those of revision C
(section 12). One RTL patch of the grade changes a decode in the snapshot
interface and leaves its function as it is (section 13.6). The dividers,
clock multiplexers, modes and scan are those of sections 3.2, 3.6 and 9. Run
r22 was the first placement and route of the grade, at commit 4f3a4cf,
before the work of sections 13.4 to 13.6, and run r23 closed its layout at
commit 52f30fa. The delivered layout is that of run r28, ``make signoff``
from a clean clone of commit ca00cea, which holds the sequencer change of
section 8. It is signed off with SIGNOFF PASS, and its gate-level cases pass
at both corners. A figure of this section names its run.

The clocks of the grade are listed below. Every setup uncertainty is 3% of
the period and every hold uncertainty is 50 ps.

==========  ======================  ==========  ========  ========
Clock       Source                  Period      Setup     Hold
==========  ======================  ==========  ========  ========
clk_core    port                    10.000 ns   0.300 ns  0.050 ns
clk_mem     clk_core / 2, on block  20.000 ns   0.600 ns  0.050 ns
clk_io      clk_core / 4, on block  40.000 ns   1.200 ns  0.050 ns
scan_clk    port                    40.0 ns     1.200 ns  0.050 ns
==========  ======================  ==========  ========  ========

The derates, the port drivers and loads and the slew limit of 0.75 ns are
the base's. The path from each reset pin to its first synchronizer stages
is bounded to one clk_core period (10.000 ns), and the minimum length of
each reset, four clk_io cycles, is 160 ns. The limits on insertion delay
(3.5 ns for clk_core and 4.0 ns through a divider) and on skew (0.6 ns
within each domain) are those of section 9.

13.2 Timing windows
-------------------

Each window below runs from the launching edge to the capturing edge, less
the setup uncertainty of the capturing clock. The capturing register's own
setup time, and the clock-to-output time of a macro or latch that launches
the path, come out of it. The port budgets keep their values in ns (20.0,
17.8 and 5.0 ns), each counted from the mean clock arrival at the
registers.

======================================  ===================================  ========================
Path                                    Window at 10 ns                      Derivation
======================================  ===================================  ========================
clk_core register to clk_core register  9.7 ns                               10.0 - 0.3
clk_mem register to clk_mem register    19.4 ns                              20.0 - 0.6
clk_io register to clk_io register      38.8 ns                              40.0 - 1.2
clk_io register to clk_core register    9.7 ns                               10.0 - 0.3
Port boundary latch to clk_io register  3.8 ns less the time borrowed        5.0 - 1.2
clk_io register to port boundary latch  4.7 ns to the opening edge, then     5.0 - 0.3
                                        the borrow limit
Memory boundary latch to macro          4.4 ns less the time borrowed        5.0 - 0.6
Macro read to clk_core register         9.7 ns                               10.0 - 0.3
Packet inputs                           18.8 ns                              40.0 - 20.0 - 1.2
Packet outputs                          21.0 ns                              40.0 - 17.8 - 1.2
div_sync, pin to D setup                2.53 ns                              10.0 - 5.0 - 0.3 - 2.167
======================================  ===================================  ========================

The boundary latches are transparent while clk_core is low (section 3.3). A
port boundary latch opens at the falling edge, half a period (5.0 ns)
before the clk_io edge that samples it through the port side's read cone,
so that cone has 5.0 - 1.2 = 3.8 ns, less whatever the path into the latch
borrows past the opening edge. A path from a clk_io register into a port
boundary latch, such as the candidate word select, reaches the opening edge
in 5.0 - 0.3 = 4.7 ns and can borrow up to the closing edge, half a period
later less the latch's setup. The timer gives that borrow limit as 4.827 ns
at ss_100C_1v60 in the routed path groups of run r28, on sign-off's
parasitics.

The memory boundary latches open at the same falling edge, half a period
before the clk_mem edge at which the macro latches its inputs, which leaves
5.0 - 0.6 = 4.4 ns. A macro reads on the falling edge of clk_mem, and a
clk_core register captures the word half a clk_mem cycle later (section
3.3), so the read has 10.0 - 0.3 = 9.7 ns.

A packet input may arrive 20.0 ns after the clk_io arrival, which leaves
40.0 - 20.0 - 1.2 = 18.8 ns inside the block. A packet output must be at
its pin 17.8 ns before the next edge, which leaves 40.0 - 17.8 - 1.2 =
21.0 ns from the clk_io register.

div_sync may arrive 5.0 ns after the mean clk_core arrival, but the divider
flops take clk_core at the end of the trunk, 2.167 ns ahead of that mean at
ss_100C_1v60 in run r16. The path from the pin to the divider flops therefore
has 10.0 - 5.0 - 0.3 - 2.167 = 2.53 ns, their setup included. In run r16
div_sync took 2.97 ns of its 3.61 ns at 90 MHz (0.642 ns of slack), which
misses the grade's window by about 0.44 ns, so the grade routes it by plan
(section 13.4). In run r28 the divider flops take clk_core 2.132 ns ahead
of the mean at ss_100C_1v60, the difference between sign-off's mean
clk_core arrivals in mode func (2.901 ns) and in mode shift (0.769 ns),
where clk_core reaches the divider flops alone. That leaves 2.57 ns.

13.3 Synthesis
--------------

Synthesis reads revision C's sources with the patch of section 13.6 and
constraints of its own, which are the functional constraints with a later
div_sync input delay. Synthesis sees ideal clocks, so the input delay of
5.0 + 2.167 + 1.0 = 8.167 ns carries the early clock of the divider flops
and about 1.0 ns for the planned route of section 13.4. div_sync then
enters the divider's next state at its last gates.

The least period is 8.4 ns, which keeps the base's margin of 1.6 ns below
the period for scan, derates and placed wires, and the effort is high. The
netlists are listed below with the period that synthesis estimates for the
layout. The netlist at the default effort was synthesized for run r22 and
not laid out.

=========================  =======  ===============  ========  ======
Netlist                    Effort   div_sync delay   Estimate  Cells
=========================  =======  ===============  ========  ======
Run r22                    Default  5.0 ns           9.88 ns   33,275
Run r22                    High     5.0 ns           8.94 ns   31,812
Run r28, with the patch    High     8.167 ns         8.94 ns   31,897
=========================  =======  ===============  ========  ======

The counts include the nine macros. Sign-off of run r28 counts 31,888
cells without them, 7,061 of them registers, and 41,997 placed cells.

13.4 div_sync route
-------------------

div_sync runs from its pin on the north edge to the divider flops at the
crossing of the central channels along the trunk's own way. It goes west
under the north edge to the channel east of the t1 bank, south down that
channel and west along the central channel, 2,077 um in all. The route is
built at the detail placement stage, before repair, from five cells. A
buf_12 stands beside the pin and four inv_16 follow at equal steps along
the way, each driving the next, and the last one takes every load of
div_sync. The port buffer of the other inputs (buf_4) is not used at the
pin, because in an earlier layout of run r23 it took 0.48 ns to drive the
first 415 um (run record r23, section 1). The cells and their nets are
kept as placed and routed on met3 and met4, and each net takes its
driver's name with ``_net``. The
stage script finds the pin and the banks by query and takes the trunk's
midpoint from the settings, so the route follows the floorplan.

The divider flops and the gates of their next state within eight levels of
the route's end are moved beside the route's end with it, so that repair at
placement sizes them for the wires they will have. These gates are then
kept from the end of placement until global route, because the placement
estimates read the route slower than its met3 and met4 wires and repair
strung buffers into them. From global route on, repair may size them.

The outputs of the divider flops take no repair buffer until the clock
unit puts its taps on them, because a buffer between a divider flop and its
clock buffer cannot be taken out there and adds its delay to the divided
clock. In the layout tool's repair the div_sync budget counts from the mean
arrival of the slow corner, as sign-off counts it. With both corners loaded
the layout tool took it from a later register, and repair worked on a path
that sign-off met. Repair closes every end within reach, so a path that it
cannot close does not stop the others.

Moving the divider flops to a later clock is ruled out by the insertion
limit through a divider. The clock check of run r28 reads clk_mem's latest
sink at 3.757 ns at ss_100C_1v60, against 4.0 ns.

Each placement stage reports the route in its log, as a line ``div_sync:
pin to ...``. The figures are listed below, from the pin to the D input of
each divider flop at ss_100C_1v60, with the slack as the layout tool reads
it.

=======  ==========================  =====================  =====================  ============================
Run      Stage                       mem_div_q              io_div_q               Wires
=======  ==========================  =====================  =====================  ============================
r28      Detail placement            2.703 ns, 1.623 ns     1.954 ns, 2.385 ns     Placement estimate
r28      Clock tree                  2.854 ns, -0.738 ns    2.302 ns, -0.227 ns    Placement estimate
r22      Final                       3.05 ns, -0.82 ns      2.79 ns, -0.56 ns      Layout tool's extraction
r28      Final                       Not in the report      Not in the report      Layout tool's extraction
=======  ==========================  =====================  =====================  ============================

The final figures come from the final stage's timing report, which lists
the ten worst clk_core paths. In run r28 neither divider flop is among
them, because all ten end at port boundary latches that borrow (0.00 ns).
The negative slack at the clock tree is read on placement estimates, which
do not follow the route's layers.

On sign-off's parasitics the routed path groups read 1.999 ns from the pin
to D of ``u_clocks.mem_div_q`` in run r28, against 3.054 ns in run r22, and
0.088 ns of setup slack at ss_100C_1v60. The five cells of the route take
0.99 ns of it, from the pin to the output of the last inverter. Sign-off of
run r22 read -0.867 ns on that path, the worst setup of the block. In run
r28 that path is the worst that ends at a register, and sign-off reads the
same 0.088 ns. Sign-off's worst setup at ss_100C_1v60 is 0.000 ns, at a
port boundary latch whose input borrows 0.491 ns (section 13.2).

13.5 Floorplan as built
-----------------------

The outline, the macro places, the keep-out, the power grid, the routing
layers and the channels are the base's (section 8), since no placed report
called for a move. The die is 3,246.68 x 2,029.12 um, 6,587,903 um2 against
the limit of 6,587,904 um2 in sign-off of run r28. Every signal pin but
three is at the base's place. The floorplan holds scan_clk, scan_en and
scan_mode to the south edge only, and the pin placer puts them by the
netlist's connections, which differ from one netlist to another. In an
earlier layout of run r23 they had moved by up to 895 um. The grade
therefore places these three at fixed x positions (910.110, 1,463.030 and
1,727.070 um), the base's places up to run r24, before the pin placer runs.
In run r28 the base's pin placer put them at 1,410.590, 914.710 and
884.350 um, up to 843 um from the grade's. They take the 140 x 490 nm shape
of the pins that the floorplan places by name, 5 nm taller than the 140 x
485 nm of the pins that the pin placer puts, which these three have at the
base.

The port region is the base's band under the north edge, 578 um deep, from
the core's west edge to the t0 bank. It holds the port unit's cells and, at
the grade, the port boundary latches and every gate on a path between them
and the port unit's registers in either direction, which the stage script
finds by tracing the netlist before the first global placement. In run r28
these were 155 latches and 646 gates. Without them the placer put the
middle of the read cone beside the engine, south of both its ends, and the
read cone crossed the band twice within its half period.

The trunk's midpoint, where its second inverter stands, lies 214 um further
south in the channel east of the t1 bank, at (2,480, 1,150) um against the
base's (2,480, 1,364) um. The second inverter then drives a shorter wire to
the divider flops and the core multiplexer. At the base's midpoint the
divider flops' clock slew read 151.66 ps at tt_025C_1v80 in sign-off of run
r22, over the limit of 150 ps. In run r28 sign-off's worst clock slew at
tt_025C_1v80 is 145.7 ps, at a port boundary latch
(``u_port_boundary.data_out[125]``), and no clock pin is over the limit.

The leaf copies of the ECO stage stand amid the registers they take over,
not beside the leaf they copy, because a copy beside its leaf drove port
boundary latches far from it over the clock slew limit at tt_025C_1v80. In
run r28 the ECO stage shared two leaves with a copy.

13.6 RTL patch
--------------

The grade's RTL is revision C's with one patch of the snapshot interface,
applied after revision C's patches. The row select ``row`` of the sample
merge picks the four bits of the port's sample word that a merge writes, and
its high bit was ``slot_now == SLOT_HIGH``. ``slot_now`` is the next slot,
which in a slot start depends on the compare of the port's sample index for
a predicted word. The path into the snapshot's write data
(``u_snapshot.din0_q``) therefore ran from the port's sample index through
that compare and the slot encoding into the row select, whose multiplexer
stands beside the sample word's registers in the port band, and back to the
snapshot. It crossed from the port band to the snapshot twice.

That bit is now decoded from the slot register and the slot start alone, as
``slot_start ? slot == SLOT_LOW : slot == SLOT_HIGH``. In a slot start the
next slot is high exactly when the slot is low, and otherwise the slot
holds, so the decode equals ``slot_now == SLOT_HIGH`` and leaves out the
compare. The function and the cycle counts are revision C's.

The snapshot write data of run r22, before the patch, is listed below
against run r28, at ss_100C_1v60.

=============================  ==========  ====================================
Report                         Run r22     Run r28
=============================  ==========  ====================================
Global route                   -0.48 ns    Not among the ten worst clk_core
                                           paths (the tenth 0.00 ns)
Final stage                    -0.39 ns    Not among the ten worst clk_core
                                           paths (the tenth 0.00 ns)
Path groups, sign-off's SPEF   -0.394 ns   1.532 ns on the worst clk_io to
                                           clk_core path, which ends at
                                           ``u_snapshot.addr1_q[5]``
=============================  ==========  ====================================

Sign-off of run r28 reads 0.759 ns on the snapshot write data, at
``u_snapshot.din0_q[2]`` from the phase count (``u_clocks.phase_q``).

Sizing could not mend the path at global route, because its wires ran
between the port band and the snapshot twice. ``make patch-equiv`` proves
the patched module equal to revision C's, pairing its registers by name (298
equivalences), and ``make test-patch-equiv`` sees the proof fail on a copy
with the row select changed. Revision C's locked testbench runs unchanged on
the grade and passes every run in sign-off of run r28. That sign-off proves
the routed netlist equal to the synthesized one, and its RTL check matches
the patched RTL with 148 of 20,453 compare points resting on 20,000 random
cycles alone.

13.7 Cycle budgets
------------------

The cycle budgets of section 7 stand unchanged, at most 5,400 cycles a
transform and 5.1 million cycles a satellite. At 10 ns a transform thus
takes at most 54 us and a satellite at most 51 ms. In run r28 the
testbench measures 5,133 cycles a transform (51.3 us) and sign-off's goal
counts 4,884,787 cycles a satellite (48.8 ms), the figures of revision C.

13.8 Power and IR drop
----------------------

Sign-off computes power and static IR drop as at the base, in mode func at
tt_025C_1v80 on its workload, with 6 mW assumed for each macro on top of
what its view gives. Each supply net is fed as an ideal supply at every one
of its met5 pins. The figures of run r28 are listed below.

=============================  ==========================  ===========================
Figure                         Run r28                     Note
=============================  ==========================  ===========================
Power                          122.1 mW                    No limit
Clock network                  14.6 mW
Macros                         79.1 mW                     Nine macros, view and 6 mW
Static IR drop, VPWR           6.81 mV, 0.378%             Limit 3%, at the T0 macro
Static IR drop, VGND           6.64 mV, 0.369%             Limit 3%, at the T0 macro
=============================  ==========================  ===========================

The assumed 6 mW a macro understates the macros at 50 MHz by about 11%, as
the grade's plan estimates. The drop with the macros at 6.66 mW is an
estimate made here, not a sign-off figure. In run r28 the IR analysis draws
the cells' own power, 43.0 mW (the total less the macros), and 6 mW for each
macro, 97.0 mW in all. At a fixed supply the current follows the power, so
the drop is scaled by the total. The nine macros add 5.9 mW, which gives
102.9 mW, a factor of 1.061, and a drop of about 7.23 mV (0.40%) on VPWR and
7.05 mV (0.39%) on VGND, well inside the limit of 3%. The added current
flows at the macros, so the drop near a macro can rise more than the factor,
and the figures rest on the assumed macro power and the typical-only view of
section 5, as at the base.
