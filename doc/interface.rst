.. =============================================================================
.. interface.rst
.. Packets, registers and port behaviour
.. =============================================================================

==============================
Psyllid-ACQ interface
==============================

1. Packet ports
===============

The block has one input and one output packet port of 16-bit words, both on
clk_io. A word is transferred at a clk_io rising edge with valid and ready
both high, and ``last`` marks the final word of a packet. Once a sender raises
valid it holds valid, data and last until the transfer. The block follows the
same rule on the output port, and its in_ready does not depend on in_valid in
the same cycle.

The first word of every packet is a header, whose bits 15:12 give the type.

2. Input packets
================

The input packet types are listed below.

======  =========  ===============================================  =======================================
Type    Name       Header bits 11:0                                  Words after the header
======  =========  ===============================================  =======================================
0x1     WRITE      7:0 first register address                        One data word a register, address +1 each
0x2     READ       7:0 first address, 11:8 count - 1                 None
0x3     SAMPLES    10:0 first sample word index k                    Sample words k, k + 1, ... (modulo 2,048)
0x4     START      Zero                                              None
0x5     ABORT      Zero                                              None
0x6     REPORT     Zero                                              None
======  =========  ===============================================  =======================================

WRITE and READ addresses count modulo 256.

Sample word k carries samples 8k to 8k + 7, sample 8k + q in bits 2q+1:2q
with I in the lower bit. A sign bit of 0 is +1. The 2,048 sample words hold
the whole 16,384-sample snapshot.

2.1 Commands
------------

START begins a run with the configuration held at that moment. The run uses
that copy to its end, so register writes during a run take effect at the next
START. START is rejected, and ``start_rejected`` is set, while a run is in
progress, while ``snapshot_valid`` is 0, and while the engine is not ready.
A rejected START changes nothing but ``start_rejected``.

ABORT stops a run within 16 clk_core cycles and sends the ERROR report
``aborted``. With no report waiting, a STATUS fetched at the sixth clk_io
edge after the edge that takes ABORT, or later, reads ``busy`` 0, and the
ERROR header can be taken from the seventh edge. ABORT with no run in
progress has no effect. The engine holds one report at a time until the
port has taken its header, so a stopped run stays in progress (``busy`` 1)
until the report before it has been taken, and only then raises its own
ERROR report and ends. A START meanwhile is
rejected like any START during a run. Every run that a START began thus
sends exactly one report, in the order of the runs, with its own code.

REPORT sends the candidate list of the last completed run again, or the ERROR
report ``no_list`` when ``list_valid`` is 0.

3. Output packets
=================

The output packet types are listed below.

======  ===========  ============================================  =====================================
Type    Name         Header bits 11:0                               Words after the header
======  ===========  ============================================  =====================================
0x2     READ reply   Copy of the READ header's bits 11:0            One data word a register
0x8     CANDIDATES   5:0 PRN of the run                             Three words for each of 8 candidates
0x9     ERROR        Error code                                     None
======  ===========  ============================================  =====================================

Each candidate of the list takes three words, best first.

=======  ===========================================================
Word     Bits
=======  ===========================================================
0        15:13 coarse shift index m, 12:10 acceleration index ai, 9:0 code phase
1        Metric bits 15:0
2        15:12 fine frequency index fi, 11:6 zero, 5:0 metric bits 21:16
=======  ===========================================================

The error codes are listed below.

======  ==============  ========================================================
Code    Name            Cause
======  ==============  ========================================================
1       aborted         ABORT during a run
2       realigned       A disagreeing div_sync pulse during a run
0xFC3   engine_reset    Engine reset while a CANDIDATES packet was being sent
4       no_list         REPORT with no valid candidate list
======  ==============  ========================================================

An ERROR packet is one word with ``last``, except for ``engine_reset``. That
word (0x9FC3) closes the CANDIDATES packet that was open, so that packet ends
with it. Its bits 11:6 are set, which no candidate word has, so the host can
tell it from the last candidate word even when it takes that word's place.

A completed run sends its CANDIDATES packet unasked. Output packets never
interleave. When a READ reply and a report both wait at a packet boundary, the
READ reply goes first. The order of a REPORT reply and an engine report that
wait together is free, so a REPORT reply can go out ahead of an ERROR report
raised before the REPORT arrived. Engine reports keep their own order.

4. Registers
============

Every register is 16 bits wide. Unmapped addresses read as zero, and writes to
them or to read-only registers are ignored. Configuration registers are reset
by the port reset, and the engine flags, counters and the surface sum by the
engine reset. Revision B adds the two SURFACE_SUM registers and changes the ID,
as marked in the table, and is otherwise the same as revision A. Revision C
changes only the ID.

========  =================  ======  ========  ==============================================================
Address   Name               Access  Reset     Contents
========  =================  ======  ========  ==============================================================
0x00      ID                 RO      0xAC01    Block identifier, 0xAC02 in revision B, 0xAC03 in revision C
0x01      STATUS             RO/W1C  0x0000    Flags, below
0x02      PRN                RW      0x0001    5:0 satellite PRN, 1 to 32
0x03      GRID               RW      0x00F7    2:0 accel_count - 1, 7:4 freq_count - 1
0x04      SHIFT_START        RW      0x03FE    9:0 first coarse shift, two's complement
0x05      CODE_SHIFT         RW      0x0000    3:0 code store quantization shift
0x06      FWD_SCALE          RW      0x0155    9:0 forward schedule, bit k for the stage on bit k
0x07      INV_SCALE          RW      0x0155    9:0 inverse schedule
0x08      CODE_SCALE         RW      0x03FF    9:0 code forward schedule
0x10      FREQ_START_0       RW      0x0000    freq_start bits 15:0
0x11      FREQ_START_1       RW      0x0000    freq_start bits 31:16
0x12      FREQ_START_2       RW      0x0000    freq_start bits 47:32
0x14      FREQ_STEP_0..2     RW      0x0000    freq_step bits 15:0, 31:16, 47:32 (0x14 to 0x16)
0x18      ACCEL_START_0..2   RW      0x0000    accel_start bits 15:0, 31:16, 47:32 (0x18 to 0x1A)
0x1C      ACCEL_STEP_0..2    RW      0x0000    accel_step bits 15:0, 31:16, 47:32 (0x1C to 0x1E)
0x20      RUN_CYCLES_0       RO      0x0000    run_cycles bits 15:0
0x21      RUN_CYCLES_1       RO      0x0000    run_cycles bits 31:16
0x22      TRANSFORM_CYCLES   RO      0x0000    Longest transform of the last run
0x23      HYPOTHESIS_CYCLES  RO      0x0000    Longest hypothesis of the last run
0x24      RUN_HYPOTHESES     RO      0x0000    Hypotheses completed in the last run
0x26      SURFACE_SUM_0      RO      0x0000    Revision B: surface sum bits 15:0
0x27      SURFACE_SUM_1      RO      0x0000    Revision B: surface sum bits 31:16
========  =================  ======  ========  ==============================================================

The STATUS bits are listed below. Writing 1 to a W1C bit clears it, and
writing 0 leaves it.

=====  =================  ======  ==========================================================
Bit    Name               Access  Meaning
=====  =================  ======  ==========================================================
0      busy               RO      A run is in progress
1      engine_ready       RO      The engine is out of reset
2      snapshot_valid     RO      A sample burst has completed since the last engine reset or realignment
3      list_valid         RO      The candidate list of the last run is complete
8      div_realigned      W1C     A div_sync pulse disagreed with the running phase
9      start_rejected     W1C     A START was rejected
10     samples_dropped    W1C     Sample words arrived during a run and were discarded
11     malformed          W1C     A malformed packet was received
=====  =================  ======  ==========================================================

Bits 8 to 10 are engine flags and bit 11 is a port flag. Bits that the
tables do not list read as 0, and writes to them are ignored.

The counters count clk_core cycles and saturate. run_cycles runs from the
cycle in which the engine takes START to the cycle in which the candidate
list is ready. TRANSFORM_CYCLES is the longest FORWARD or INVERSE pass of the
run, from its start to its last write. HYPOTHESIS_CYCLES is the longest
hypothesis, from its fold start to the next fold start or, for the last, to
the end of the final search. A START that the engine takes clears the
counters, they count during the run, and they keep their values from its
end until the next such START.

4.1 Surface sum (revision B)
----------------------------

The surface sum is the sum of the metric field M (bits 31:10) of all 1,024
surface words, as the candidate scan of a run reads them. It is at most
1,024 x (2^22 - 1), so 32 bits never overflow. The host sets its detection
threshold from the mean, which is the sum divided by 1,024.

The sum belongs to the candidate list that REPORT sends. It is loaded in the
clk_core cycle in which ``list_valid`` is set, and only then, and both cross
to the port side together. A fetch of SURFACE_SUM after a fetch of STATUS
that read ``list_valid`` 1 returns the sum of that list, and one before it
the earlier value. START clears ``list_valid`` and leaves the sum, so during
a run SURFACE_SUM still holds the sum of the last completed list.

A READ reply fetches each data word at the clk_io edge at which the port takes
the word before it. When SURFACE_SUM_0 is fetched, bits 31:16 of the same sum
are held, and a fetch of SURFACE_SUM_1 that directly follows it in the same
reply returns the held bits. A READ of 0x26 with count 2 therefore returns
both halves of one value, however long the port holds the first word. Any
other fetch of SURFACE_SUM_1 returns bits 31:16 of the sum at that edge.

The outcome where requests meet the sum is given below. Every row is new in
revision B.

=====================================================  =====================================================
Case                                                   Outcome
=====================================================  =====================================================
Run completes                                          Sum loaded with ``list_valid``, then the CANDIDATES report
START                                                  Sum kept; ``list_valid`` cleared
ABORT or realignment taken by the engine before the    Run stopped, ERROR report sent, ``list_valid`` stays 0,
cycle in which the list completes, that cycle          sum kept
included
ABORT or realignment after that cycle                  No run in progress: no effect on the list or the sum
REPORT                                                 Sum unchanged; it belongs to the list that is sent
Engine reset                                           Sum 0, ``list_valid`` 0
Port reset                                             Sum kept; a READ reply in flight is abandoned
READ of 0x26, count 2, while a list completes          Both words from one sum, the old or the new one
READ that starts at 0x27                               Upper half of the sum at the fetch
=====================================================  =====================================================

So SURFACE_SUM reads a new value exactly when a run has sent, or is about to
send, its CANDIDATES report, and an ERROR report of that run leaves the old
value.

5. Ordering and conflicts
=========================

Packets take effect in the order in which they arrive, each after every
earlier one. The outcome where requests meet on one resource is given below.

=====================================================  =====================================================
Case                                                   Outcome
=====================================================  =====================================================
WRITE during a run                                     Written; the run keeps its own copy
START during a run                                     Rejected, ``start_rejected`` set
START with ``snapshot_valid`` 0                        Rejected, ``start_rejected`` set
SAMPLES during a run (the fold reads the snapshot)     Words accepted and discarded to ``last``, ``samples_dropped`` set
SAMPLES then START                                     Every word is written before the run starts
ABORT with no run                                      No effect
START up to three clk_io cycles after the edge that    Rejected, ``start_rejected`` set, since the run is still
takes an ABORT that stops a run                        stopping; from four cycles on, with no report waiting
                                                       (section 2.1), START begins the next run
READ reply and report waiting together                 READ reply first, packets never interleave
READ while an earlier reply waits for the port         Header taken, then in_ready low until the earlier reply
                                                       starts
out_ready low                                          Output word held. A run whose search is done holds before
                                                       its candidate scan, still in progress, until no CANDIDATES
                                                       packet is being sent and no earlier report or REPORT
                                                       reply waits; run_cycles counts on, and ABORT or a
                                                       realignment stops it. A stopped run stays in progress
                                                       until the report before it has been taken (section 2.1).
                                                       START is rejected during either hold
Unknown type                                           Words discarded up to ``last``, ``malformed`` set
WRITE or SAMPLES with a header only                    Nothing written, ``malformed`` set
READ, START, ABORT or REPORT with extra words          Header acts, extra words discarded, ``malformed`` set
Realignment during a run                               Run stopped, ERROR ``realigned``, ``div_realigned`` set,
                                                       ``snapshot_valid`` cleared; the next run needs no reset
Realignment with a hold of 2 sampled at the end of     As above. Releases 1.0 to 1.4 also set
the clk_core cycle in which the engine takes START     ``start_rejected`` (section 7)
Engine flag set and cleared at the same edge           Flag set
Clear of ``div_realigned``, then a realignment with    Flag set. Releases 1.0 to 1.4 can lose it (section 7)
a hold of 2 in the same clk_io cycle
=====================================================  =====================================================

Outside a run, the header and the first two words of a sample burst are
taken in consecutive clk_io cycles, the third word four cycles after the
second, and every later word two cycles after the one before it (2,048 words
in 4,096 cycles). Other words are taken at one a cycle, and sample words
discarded during a run at up to one a cycle.

5.1 Requests to the engine
--------------------------

START, ABORT, the clears of the engine flags and the formatter's notice that
a report's header was taken reach the engine as pulses of one clk_io cycle.
From revision C the engine acts on each exactly once, in the first clk_core
cycle of phase 0 of that clk_io cycle. A realignment with a hold of 2
repeats phase 0 twice inside one clk_io cycle, and the held cycles act on no
request (specification, section 3.5). Releases 1.0 to 1.4 act on a request
in every cycle of phase 0, which gives the errata of section 7.

A flag that the engine sets (``div_realigned``, ``start_rejected`` and
``samples_dropped``) wins over a clear from the port side at the same edge,
so an event that meets a clear is kept. A clear that acted in an earlier
cycle never undoes a later set.

6. Resets
=========

The minimum length of each reset is four clk_io cycles with clk_core running.
The behaviour of each reset alone is given below.

===========  ======================================================  ====================================================
Reset        Port side                                               Engine
===========  ======================================================  ====================================================
rst_io_n     in_ready and out_valid low; parser, formatter and       A run goes on with its own configuration copy, and
             registers return to their reset values; a packet in     its report is sent after the reset ends
             flight on either port is abandoned, and the sender
             restarts with a header
rst_core_n   in_ready low; an input packet keeps its framing, the    A run stops and sends nothing more; a report word
             rest of a SAMPLES packet and a START or ABORT are       already offered is held and sent, and reports not yet
             discarded; an open CANDIDATES packet is closed with     offered are dropped; snapshot_valid, list_valid,
             the ERROR word ``engine_reset``; registers keep their   engine flags, counters and, in revision B, the
             values                                                  surface sum clear; memory contents survive
===========  ======================================================  ====================================================

rst_io_n reaches the port registers through a two-stage synchronizer on
clk_io, so out_valid and in_ready can keep their last values for up to three
clk_io edges after the reset is asserted, and in_ready falls within three
clk_io edges of rst_core_n as well. The fabric takes no word and offers
none while it holds rst_io_n. After a scan session these outputs show the state
that the chains left until the reset has reached them.

Sample words accepted before an engine reset may be lost, which is why the
reset clears ``snapshot_valid``. After a port reset the first word offered is
taken as a header. An engine reset alone leaves the input framing as it was,
so the host finishes the packet it had started. After the engine reset ends, in_ready rises
only when ``engine_ready`` is 1, and a START in the first cycle after that is
taken.

6.1 Requests that meet a port reset
-----------------------------------

Let rst_io_n be asserted between clk_io edges A and A + 1. It passes the
synchronizer at edges A + 1 and A + 2, and the port registers are in reset
from edge A + 3. A request that the port side registers for the engine at
edge A + 2 or earlier is taken by the engine in the next clk_core cycle with
``core_phase`` 0, before the reset can clear it, so it is carried out. A
request still held in the parser at edge A + 3 is lost. The fabric takes no
word while it holds rst_io_n, so a word not taken before the assertion has no
effect. The two requests that can wait in the parser, the engine's report and
the REPORT command are listed below.

===============================  ==========================================================
Request                          Outcome
===============================  ==========================================================
Clear of ``div_realigned``,      The register file registers the clear at the clk_io edge
``start_rejected`` or            that ends the cycle in which the parser passes the STATUS
``samples_dropped``              data word on, and the flag is cleared when that edge is no
                                 later than A + 2. With no READ reply open the parser
                                 passes the word on in the cycle after the port takes it,
                                 so a clear always takes effect once the port has taken its
                                 data word. Behind a READ reply (section 5) the word waits
                                 until the reply has fetched its last register, and the
                                 clear is registered at the edge at which the reply's last
                                 word is first offered. The clear is lost when that edge
                                 comes after A + 2.
START                            START is passed to the engine at the clk_io edge that ends
                                 the cycle in which the engine acknowledges the last sample
                                 word, and the run starts when that edge is no later than
                                 A + 2. Otherwise START is lost, and STATUS shows neither
                                 busy nor start_rejected. Let the last sample word be taken
                                 at edge S. START offered right behind a one-word burst is
                                 taken at S + 1 and passed on at S + 4, so it is lost when
                                 A is S + 1. Behind a burst of two words START is taken at
                                 S + 4, and behind a longer burst at S + 2. Either way it
                                 always reaches the engine, and so does a START taken with
                                 no sample word pending, which is passed on at the next
                                 edge.
Report (CANDIDATES or ERROR)     The engine counts a report as delivered once the fabric
                                 has taken its header word. A header still offered, or not
                                 yet offered, when the reset reaches the formatter is
                                 dropped, the report stays pending in the engine, and it is
                                 sent again from its header after the reset ends. A packet
                                 whose header was taken is abandoned like any other, and
                                 REPORT still returns the list.
REPORT command                   The request waits in the formatter, which the reset
                                 clears, so a reply whose header the fabric has not taken
                                 is dropped with its request, and the host sends REPORT
                                 again.
===============================  ==========================================================

The engine flags are set by the engine and are never cleared by the port
reset. The engine reset clears them itself, so a clear that meets it has no
effect of its own, and a realignment while the engine reset is in effect
sets no flag.

7. Errata
=========

Releases 1.0 to 1.4 have three errata, all of them fixed in revision C.
Each needs a realignment with a hold of 2 (specification, section 3.5) in
the clk_io cycle of a request to the engine. The host can tell the level
from the ID register, which reads 0xAC01 at releases 1.0 and 1.1 and at the
base level of release 1.4, 0xAC02 at releases 1.2 and 1.3 and at revision B
of release 1.4, and 0xAC03 at revision C.

What the host sees is given below for each release.

======================  ===============================================  ===============================
Erratum                 Releases 1.0 to 1.4 (ID 0xAC01 and 0xAC02)       Revision C (ID 0xAC03)
======================  ===============================================  ===============================
START taken twice       The run is stopped with ERROR ``realigned``,     STATUS reads 0x0102
                        and STATUS then reads 0x0302, with
                        ``start_rejected`` set although one START was
                        sent
Lost ``div_realigned``  ERROR ``realigned`` arrives for a run in         ``div_realigned`` reads 1
                        progress, but ``div_realigned`` reads 0
Lost ERROR report       An ERROR report that waits behind another        The ERROR report is sent
                        report is never sent when the other report's
                        header is taken in that clk_io cycle
======================  ===============================================  ===============================

At releases 1.0 to 1.4 the host recovers as follows.

* START taken twice. After ERROR ``realigned`` the host clears
  ``start_rejected`` with the same write that clears ``div_realigned``
  (0x0300 to STATUS). The flag carries no event of its own, because the
  one START did start the run that the realignment stopped.
* Lost ``div_realigned``. The host takes ERROR ``realigned`` itself as the
  sign of a realignment. With no run in progress no report is sent, and
  the only sign left is ``snapshot_valid``, which every realignment
  clears.
* Lost ERROR report. The host takes ``busy`` at 0 after an ABORT or a
  realignment as the end of the run, whether or not its ERROR report has
  arrived. The testbench's run realign_report shows the lost report at the
  base and revision B, where it is a listed miss, and passes at revision C
  (testbench description, section 3.4.1).

One more erratum holds at every release, revision C included, and is not
fixed. A realignment that meets a sample word in flight can write wrong
bytes into up to three other words that share its macro rows (specification,
section 3.5). The burst is marked damaged and ``snapshot_valid`` reads 0, but
a later burst that rewrites only part of the snapshot sets
``snapshot_valid`` again with those words still wrong, and a run then
returns wrong candidates. After any realignment, seen as
``div_realigned`` or ERROR ``realigned``, the host must reload all 2,048
words of the snapshot. The testbench places a hold of 2 in the HIGH slot of
word 2047 of a burst over words 1920 to 2047, which damages words 1663, 1791
and 1919 at every level. After a reload of all 2,048 words a run returns the
model's candidates and surface sum (run realign_reload). After a reload of
words 1920 to 2047 alone it returns wrong candidates, which is a listed miss
at every level (run realign_partial, testbench description, section
3.4.2).
