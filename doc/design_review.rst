.. =============================================================================
.. design_review.rst
.. Findings against the plan and their cover
.. =============================================================================

=========================
Psyllid-ACQ design review
=========================

1. Findings
===========

The architecture plan was reviewed before design work by reviewers who had no
part in it and who worked concrete cases through it. A second reading of the
plan raised five more cases (S1 to S5), the project's own review added D1
to D3, and a review of the specification against the plan after the first
integration added V1 to V8. The divider flops moved ahead of the core
multiplexer after the RTL freeze, and a reviewer with no part in that change
read sections 3.2, 3.6 and 9 of the specification against the requirements
(C1 to C9). The clock multiplexers were then built from NAND cells and the
clock tree's branches reshaped, and one reviewer with no part in that change
worked it through against the requirements (M1 to M7). The plan of
revision B, the first functional ECO, was given with the requirements and
the released design's documents and RTL to one reviewer with no part in it
(E1 to E5), and so was its second plan for the read path and the hand-off,
with the earlier findings (E6 to E9). The realignment sweeps and the
gate-level simulation of release 1.4 raised G1 to G3. The plan of
revision C, the second functional ECO, had the same review as the earlier
changes (H1 to H3). That review could not make the first-cycle rule itself
fail. A hold only repeats a phase, so every clk_io cycle still holds exactly
one phase-0 cycle that follows another phase, and a load of the count,
which can skip a phase, is made only while both resets are asserted. The
table below gives each failing case, its severity, the fix in the
specification and what covers it. The status of each cover is given
in section 2. The 100 MHz grade had a review of its own, judged on its
placed and routed reports, and its rows stand in a table of their own in
section 3 (S1 and S2 as that review names them, and S3 for the grade's RTL
patch).

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - Serious
     - The divider flop, its buffer and its multiplexer add about 1.4 ns that
       clk_core sinks do not carry. With the divider inside the clk_core skew
       budget the divided clocks reach the far west sinks at about 4.75 ns
       against 4.0 ns.
     - Divider flops at the tree root, left out of the clk_core skew figure.
       Planned lag of 0.5 to 0.6 ns for the divided clocks with hold repair.
       An insertion budget per segment (specification, section 9). Every
       divided-clock sink within 3.8 mm of the clk_core pin.
     - Floorplan check (sink distances) at every placement. Insertion and
       skew measurement on the routed layout at both corners. Run r12 gave
       clk_mem 4.231 ns and clk_io 4.001 ns at ss_100C_1v60. With the divider
       flops ahead of the core multiplexer (rows C1 to C9) run r14 gave
       3.806 and 3.348 ns.
   * - R2
     - Serious
     - An asynchronous reset assertion clears a core word between clk_io
       edges, so a clk_io register captures a mixed word, and a chip select
       can change inside its setup window.
     - Raw resets enter only plain two-stage synchronizers, and every
       register takes its reset synchronously (specification, section 3.4).
     - Testbench runs reset_io, reset_core and reset_both, which sweep the
       assertion over every clk_core cycle of a sample hand-off and of an
       output word. Sign-off crossings with the reset scheme.
   * - R3
     - Serious
     - Separate synchronizers on clk_core and clk_mem release the engine up
       to four core cycles before its memory interfaces, so a request made at
       once after reset is lost.
     - One engine synchronizer. The engine reset and the clk_mem copy in each
       memory interface change at the same clk_mem rising edge, and
       engine_ready follows it.
     - Testbench: an access in the first cycle after each reset ends.
   * - R4
     - Serious
     - Loading count 0 from state 2 makes one clk_io period 33.3 ns.
     - Load only while both resets are in effect, otherwise hold the count
       for one to three cycles and set a sticky bit (specification, section
       3.2).
     - Testbench run divsync, with div_sync in each phase in and out of
       reset. RTL assertions in the clock and reset unit on the minimum
       clk_io high and low time and on clk_io rising only with clk_mem.
   * - R5
     - Minor
     - With rows i[9:2] for both blocks, X[0] and Y[2] share bank 0, row 0.
     - Y rows are 256 + i[9:2].
     - Model against RTL on full searches with five coarse shifts (workload
       and satellites runs). Model self-check of the mapping.
   * - R6
     - Minor
     - Memories survive resets, so a report can list the previous satellite's
       peak, and the first pass of a run searches stale data.
     - The first pass of a run searches nothing, and its first search writes
       without comparing.
     - Testbench runs satellites (two satellites in a row) and abort (a search
       after an aborted run), checked against the model.
   * - R7
     - Minor
     - A clk_mem register in front of the macro makes the read to write-back
       path exactly 12 cycles with no slack.
     - Every macro latches its inputs straight from clk_core registers.
     - RTL assertion in the transform unit on the latency of every butterfly,
       active in every testbench run.
   * - R8
     - Minor
     - The SRAM address and mask pins carry a 0.04 ns slew limit that no cell
       meets at the slow corner.
     - Run-time copy of the view without the limit, an SDC maximum transition
       on those pins, and sign-off entries with the reason. A buffer beside
       each non-clock macro input brought the worst input slew from 0.53 to
       0.18 ns. Every figure that rests on the macro is an estimate
       (specification, section 5).
     - Sign-off electrical check; SRAM input slews measured on the routed
       layout (run r14).
   * - R9
     - Minor
     - Taps add about 0.06 mm2, so the planned outline reads 47%.
     - Utilization counts cells, taps and macros over the core less the
       keep-out, and the outline is fixed from the measured area at RTL
       freeze.
     - Floorplan check, which reports utilization at the floorplan.
   * - R10
     - Minor
     - Divider and synchronizer flops hold shifted data after a scan session,
       and resets held low during shift clear flops in the chains.
     - Raw resets held high in shift. A session ends with both resets and a
       div_sync pulse.
     - Scan shift simulation, which ends with that sequence and checks a
       clean start.
   * - S1
     - Serious
     - A sample burst or a register write during a run changes the data or
       the grid being searched, and the list mixes two snapshots.
     - The run uses its own copy of the configuration, taken at START.
       Sample words during a run are accepted and discarded, and
       samples_dropped is set (interface specification, section 5).
     - Testbench run malformed (SAMPLES and WRITE during a run, then a run
       checked against the model).
   * - S2
     - Serious
     - The plan does not say which clk_core edge after div_sync is the common
       rising edge of clk_mem and clk_io, so the block's clk_io can lag the
       fabric's by 22.2 ns.
     - The common rising edge is edge n + 1 after the edge n that samples
       div_sync (specification, section 3.2).
     - Every testbench run drives the ports from an independent fabric
       divider built to that rule.
   * - S3
     - Serious
     - Synchronous resets do not reach registers behind closed clock gates,
       so a stale flag survives the reset.
     - Every engine clock gate is forced open while the engine reset is in
       effect, and the minimum reset length includes those clocks.
     - Gate-level runs from random start states in sign-off.
   * - S4
     - Serious
     - A disagreeing div_sync during a run moves clk_mem edges against the
       engine's phase copy, loses memory accesses, and the run still reports
       candidates.
     - The run is aborted with the ERROR report realigned, and snapshot_valid
       is cleared (specification, section 3.5).
     - Testbench run divsync.
   * - S5
     - Serious
     - A reset of one side in mid-packet loses packet framing on either
       port.
     - On rst_io_n the sender restarts with a header. On rst_core_n an open
       CANDIDATES packet is closed with the ERROR word engine_reset and
       ``last`` (interface specification, sections 3 and 6).
     - Testbench runs reset_io and reset_core.
   * - D1
     - Minor
     - A report triggered while the port side is in reset is lost, and the
       host never learns that the run ended.
     - The engine holds report_pending until the port side takes it, so the
       report goes out after the port reset ends.
     - Testbench run reset_io (port reset during a run).
   * - D2
     - Minor
     - A new run's candidate scan can change the list while a slow host still
       holds back the previous CANDIDATES packet.
     - The sequencer starts the scan only when no report is open.
     - Testbench run backpressure.
   * - D3
     - Serious
     - clk_mem and clk_io rise on clk_core edges, so a macro or port register
       sampled engine registers on the edge that changed them. In zero-delay
       simulation of the synthesized RTL a sample acknowledge was lost and a
       burst hung, and on the chip every such path needed hold buffers.
     - Low-transparent boundary latches on clk_core in front of every macro
       input and every engine output to the port side (specification, section
       3.3). The candidate word is selected on the engine side, so only 16
       bits of the list cross.
     - Mutant runs and gate-level runs of sign-off, which simulate the
       synthesized logic without delays. Placed timing through the latches.
   * - V1
     - Serious
     - An engine reset during an input packet: the parser drops its packet,
       so the word the host still holds after the reset is read as a header
       (a WRITE data word 0x1006 becomes a WRITE to address 0x06).
     - The parser keeps its framing through an engine reset, and discards
       only the rest of a SAMPLES packet and any START or ABORT (interface
       specification, section 6).
     - Testbench run reset_core, with the assertion swept over every word of
       a WRITE of 15 registers and around a READ header.
   * - V2
     - Serious
     - The boundary latches have no scan twin and stopped the scan swap.
     - They are left out of the chains by name, and the floorplan check finds
       lockup latches by name.
     - CI flow through placement and the floorplan check.
   * - V3
     - Minor
     - An engine reset when the 25th CANDIDATES word is due: the closing word
       0x9003 is also a valid candidate word.
     - The closing word is 0x9FC3, whose bits 11:6 no candidate word has.
     - Testbench: an engine reset during a report at eleven points from the
       header to a complete packet, the closing word in place of the last
       word among them (runs reset_core, workload, satellites, abort,
       reset_io and malformed).
   * - V4
     - Minor
     - A SAMPLES burst that spans the end of a run wrote its later words over
       the old snapshot and set snapshot_valid.
     - Once a word of a burst is dropped, the rest of that burst is dropped
       as well (interface specification, section 5).
     - Testbench runs malformed (a burst across the end of a run, then a run
       against the model) and divsync (a realignment during a burst that is
       being dropped in a run).
   * - V5
     - Minor
     - A div_sync pulse of two cycles loads or holds twice.
     - div_sync is specified as a single-cycle pulse, with an RTL assertion.
     - Every testbench run (assertion in the clock and reset unit).
   * - V6
     - Minor
     - A div_sync pulse four cycles after the resets can load the divider
       before the port registers are in reset and shorten one clk_io period
       on live port logic.
     - The pulse must come at least 12 clk_core cycles after both resets are
       asserted (specification, section 3.2).
     - Testbench power-up sequence in every run, with a bench check on the
       pulse.
   * - V7
     - Minor
     - The cycle budget and the goal formula disagree, and at 8 lanes with
       every transform at 5,400 cycles the goal exceeds 5.1 million.
     - Section 7 now derives the goal from the measured figures and states
       the condition for 8 lanes.
     - Workload figures in every sign-off run.
   * - V8
     - Minor
     - The specification described drains between stages that the transform
       unit does not need.
     - Section 5 states the read-after-write distance instead.
     - Transform assertions on in-flight reads.
   * - V9
     - Minor
     - A realignment during a SAMPLES burst that a run was dropping marked
       the burst as damaged, and the mark outlived the burst. The next burst
       then left snapshot_valid clear, so START was refused after a reload.
     - The mark ends with its burst, whether the last word is written or
       dropped.
     - Testbench run divsync (STATUS after a burst that follows the dropped
       one).
   * - V10
     - Minor
     - After a scan session the port outputs show the chains' state until
       rst_io_n has passed its synchronizer, and the shift simulation counted
       two such words as a packet.
     - The interface specification states that the fabric takes no word while
       it holds rst_io_n (section 6).
     - Scan shift simulation on the routed netlist.
   * - C1
     - Serious
     - The path from the phase copy to the divider flops has about 2 ns of
       clock skew, because the divider flops take clk_core at the end of the
       trunk and the phase copy sits on the core tree. Counted in the
       clk_core skew figure, the 0.6 ns limit and the 4.0 ns divider limit
       cannot both be met.
     - The divider flops are the sources of the divided trees: their arrival
       counts toward the divider insertion delay, and the clk_core skew
       figure covers the sinks of the core tree (section 3.2). The path is
       timed with that skew in every mode and corner.
     - Clock check; sign-off timing (the flops are listed as clocked apart).
   * - C2
     - Major
     - With the lag cut by the multiplexer delay, a clk_io or clk_mem register
       can be clocked before the clk_core register that samples it on the
       same edge, most of all at the fast corner, so a short path into the
       engine can miss hold.
     - These paths are timed for hold like any other and repaired by the
       layout (section 3.3).
     - Sign-off hold in every mode at ss and ff; crossing report; gate-level
       runs of the testbench on the routed netlist.
   * - C3
     - Major
     - In shift mode clk_core is defined, and an enable flop from synthesis
       would keep a scan_clk path into the divider flops, timed as if the two
       clocks were related.
     - Synthesis uses no enable flop, the hold loop is a gate that the case
       analysis on scan_mode cuts, and the constraint comment says so.
     - Shift-mode timing on the layout: no path from scan_clk to clk_core.
   * - C4
     - Major
     - The two divider flops are on no chain, so a stuck fault in them or in
       their hold gates passes every scan pattern.
     - Section 3.2 names their test: every packet transfer needs clk_io and
       every macro access needs clk_mem.
     - Testbench runs on the synthesized and routed netlists.
   * - C5
     - Major
     - A div_sync pulse during the hold that the pulse before it started
       leaves the count one edge off, since the hold length assumes no hold
       in progress.
     - Pulses come at least four clk_core cycles apart (section 3.2).
     - Assertion in the clock unit, seen to fail on pulses two cycles apart.
   * - C6
     - Minor
     - The planned lag of 0.1 to 0.3 ns was not derived, and a lag of zero
       or more at every corner does not hold at the fast corner, where the
       divider flop takes about as long as the core multiplexer and a clock
       gate.
     - Section 9 gives the lag measured on the routed layout at both
       corners. The clock check holds it at zero or more at the slow corner
       and reports it at the fast corner, where the same-edge paths rest on
       hold timing (C2).
     - Clock check at ss and ff; sign-off hold at ff.
   * - C7
     - Minor
     - A load outside reset can shorten a clk_io period to 22.2 ns, not the
       33.3 ns given, and the phase copy was not named as a div_sync
       endpoint.
     - Section 3.2 corrected.
     - Port budget check of div_sync in sign-off.
   * - C8
     - Minor
     - Section 3.6 called scan_mode static while clocks run, but clk_core runs
       in shift, and it did not say that the divider loses the held count
       at the first functional edge.
     - Section 3.6 rewritten: scan_mode changes only under both resets, and
       the session ends with a div_sync pulse that loads the divider.
     - Scan shift simulation on the routed netlist.
   * - C9
     - Minor
     - "Every register a scan flop" left out the latches.
     - Section 9 says every flip-flop but the two divider flops, and that
       latches are on no chain.
     - Scan chain trace of the routed netlist.
   * - M1
     - Serious
     - In a trial build whose netlist put two inverters on scan_clk ahead of
       the io multiplexer only, the io tree ran 1.54 ns behind the core tree
       in shift mode at ss, and port registers on it stood 1.49 ns from the
       scan_clk mean, beyond the 1.2 ns that sign-off allows.
     - Synthesis of the released RTL feeds scan_clk to the three
       multiplexers directly, and the layout puts the same port and repair
       buffers ahead of all three. Sign-off's port skew check in shift mode
       stands as the cover.
     - Sign-off clocks check in shift mode at every corner. Run r16: worst
       port register 0.648 ns from the scan_clk mean at ss (limit 1.2 ns).
   * - M2
     - Serious
     - The trial branch built the old gated branches, because the new ones
       stood only in a file of the trial, and its own layout failed the
       clock check (3.582 ns, skew 0.633 ns).
     - The branches are defined in the flow's settings, and every figure
       comes from a build of committed files.
     - Clean-checkout build of run r16 and its clock check.
   * - M3
     - Moderate
     - clk_core skew of 0.519 ns on the trial layout left 0.081 ns against
       the 0.6 ns limit, short of the 0.1 ns aimed for.
     - The ECO stage pads clk_core and clk_mem leaves in up to three rounds
       on routed wires, with a gap of 0.20 ns to the latest leaf.
     - Clock check of run r16.
   * - M4
     - Minor
     - When scan_mode falls while scan_clk and clk_mem are both high, the
       NAND pair of the clk_mem multiplexer gives a runt pulse of 0.48 ns at
       ss, because repair buffers stand ahead of its select inverter only.
       The mux2 cell gave none.
     - Specification section 3.6 and integration notes section 4.2: scan_clk
       is held low while scan_mode changes. A session already ends with both
       resets and no macro content survives it.
     - Scan shift simulation ends with scan_clk low. Gate-level case scan
       with routed delays, and scan_bad as its failure case, run r19 (row
       G3).
   * - M5
     - Minor
     - Section 9 of the specification, section 3.3 of the integration notes
       and a comment gave the mux2 figures.
     - Brought to run r16.
     - Reading of the documents against the record of run r16.
   * - M6
     - Minor
     - A switch for non-default rules on the upper tree nets was left off,
       so its loop never ran.
     - Removed before the change landed.
     - Review of the committed flow.
   * - M7
     - Minor
     - The synthesis script changed in the same commit as the RTL.
     - The synthesis script landed in a commit of its own.
     - Commit history.
   * - E1
     - Serious
     - Kept start cells force an override multiplexer after the old read
       cone of the output word, on the boundary latch to clk_io path that
       held 0.085 ns in run r16. A mux2_1 adds 0.32 to 0.41 ns there at ss.
     - The start's read cone and output word register stay. Revision B's
       words reach out_data through a late word register and a select bit,
       with one multiplexer between the output word register and the
       start's port buffer (specification, section 11.2). The first plan,
       which replaced the read cone with the patched netlist's deeper cone,
       missed setup at ss by 0.157 ns in run r17.
     - Sign-off timing at ss in func mode and the crossing report on the
       revision B database, with the worst port-side path and the late
       word's worst path of r16, r17 and r18 in the record of run r18.
   * - E2
     - Serious
     - About 64 new clk_core sinks on existing leaves of at most 32 sinks,
       one of which already read 152 ps of slew at tt, with 0.105 ns of
       clk_core skew left.
     - New sinks go on new leaves of at most 24 sinks, fed from the parent
       nets above the nearest leaves' delay cells, no more than two to a
       parent net. The base's ECO stage then splits and pads leaves on the
       revision B database.
     - The clock check (insertion, skew, slew) on sign-off's parasitics and
       sign-off at every corner, runs r17 and r18.
   * - E3
     - Minor
     - ABORT or a disagreeing div_sync in the last cycle of the candidate
       scan takes the aborted run's sum, while the search unit's gate is
       closed in that cycle.
     - The held sum loads on ``list_complete``, the condition that sets
       ``list_valid``, on the free-running clock (specification, section
       11.1).
     - Testbench runs abort and divsync: ABORT and realignment swept over
       the last cycles of the scan, each outcome checked with the sum
       against the model.
   * - E4
     - Minor
     - A two-word READ of 0x26 with out_ready low across a list completion
       reads an old lower half with a new upper half.
     - The upper half is held when SURFACE_SUM_0 is fetched and read by the
       fetch of 0x27 that follows it in the same reply (interface
       specification, section 4.1).
     - Testbench run satellites: a two-word READ held on its first word
       across the completion of the next list.
   * - E5
     - Minor
     - Location stitching puts the new flops on one or two chains, and
       balancing by hand sends chains across the die.
     - The new flops go in segments of at most 12 ahead of the nearest flop
       of their own tree, at most 24 to a chain, with buffers on each join
       longer than 150 um and a scan enable buffer for each segment. The rerouted chain nets count in nets_rerouted.
     - The scan shift simulation through every chain of the revision B
       netlist, runs r17 and r18.
   * - E6
     - Minor
     - Hand-off budgets counted as plain numbers from each corner's mean
       carry no derate, while sign-off counts from a register's derated
       arrival. In run r16's shift mode the worst hold at every corner is a
       port path, and it would move by about 5% of the scan_clk mean (0.19,
       0.11 and 0.07 ns at ss, tt and ff), beyond the read-back's 0.020 ns.
     - One hand-off constraint file per mode and corner, each counting from
       the register nearest that corner's mean arrival, picked as sign-off
       picks it in its session of that corner.
     - make handoff read-back and model check at both levels, both modes,
       all three corners, run r18.
   * - E7
     - Minor
     - A multiplexer in place of the out_data port buffers leaves switching
       ports without a buffer, and the frozen table allows removing only
       cells of replaced cones, of which there are none.
     - The multiplexer goes between the output word register and the
       start's port buffer, and no start cell is removed.
     - ECO sign-off, electrical and frozen checks, run r18.
   * - E8
     - Minor
     - The formatter's load condition carries report_pending from its
       boundary latch, so the new enable pins would hang on a start latch
       600 um away, on a half-cycle path.
     - The late word and its select bit load whenever the port is free,
       from full-cycle terms only.
     - Testbench: replies of 0x00, 0x26 and 0x27 with out_ready low and a
       report pending. ECO setup at ss on the new endpoints, run r18.
   * - E9
     - Minor
     - The held upper half kept as a term of the register file's 0x27 word
       changes the output word register's cone, so equivalence cannot pair
       it with the start's and the cone must be replaced again.
     - The held half feeds only the late word's 0x27 input, and the register
       file's 0x27 word stays 0.
     - ECO equivalence with no replaced cone, frozen check, run r18.
   * - G1
     - Moderate
     - At releases 1.0 to 1.4 a disagreeing div_sync with a hold of 2,
       sampled at the end of the clk_core cycle in which the engine takes
       START, holds phase 0 while cmd_start is still high. The engine takes
       the same START again and sets ``start_rejected``, so STATUS reads
       0x0302 in place of 0x0102 after the ERROR ``realigned``, although the
       host sent one START.
     - Fixed at revision C. The sequencer acts on a port-side request only
       in the first cycle of phase 0, told by a register of
       ``core_phase == 0`` from the cycle before (specification, sections
       3.5 and 12). The base and revision B keep the fault as an erratum
       (interface specification, section 7).
     - The revision C realignment sweeps, run r20. At the base and
       revision B, realign_early stays a listed miss that must fail with
       this STATUS and nothing else, run r19. Of the six slot mutants, the
       three that no sweep kills (ABORT and the clears of start_rejected and
       samples_dropped) are proved equal to revision C's sequencer by
       k-induction, under request rules that every revision C sweep checks
       (slot proofs, sections 2 and 3; testbench description, section
       3.5.3), run r21.
   * - G2
     - Minor
     - A realignment in the code write, the snapshot read or the fold with
       a hold of 1 or 3 repeats an odd phase. A captured pair is overwritten,
       a fold read dropped, a transform read repeated and a write in flight
       latched late on the next pair's rows, and the RTL's assertions
       stopped simulation.
     - None in the design: the same pulse aborts the run, the abort clears
       the capture, count, tags and chip selects, and the next run rewrites
       every wrong row before reading it (specification, section 3.5). The
       four assertions skip the cycles in which the phase copy did not
       advance.
     - Realignment sweeps realign_write, realign_held, realign_early and
       realign_late at both levels, each pulse followed by a run against the
       model with no engine reset and a check that no run reads a row an
       earlier run wrote. Gate-level case realign at both corners, run r19.
   * - G3
     - Minor
     - The scan-exit glitch hazard of row M4 had no simulation with routed
       delays. With the routed delays, scan_mode raised a quarter period into
       a cycle of count 0 gave a 6.7 ns pulse on every clk_mem and clk_io
       pin at ss_100C_1v60, and lowered a quarter period after a clk_core
       edge gave a 0.94 ns pulse on clk_core pins at ff_n40C_1v95.
     - scan_mode changes at a falling clk_core edge of a cycle of count 3
       (specification, section 3.6, integration notes, section 4.2).
     - Gate-level case scan at both corners of both levels, with the clock
       monitor on every clock pin, and the failure case scan_bad, run r19.
   * - H1
     - Minor (raised as Serious)
     - As raised, realign_early, a listed miss at the base and revision B,
       meant that their testbenches fail and that no run could give SIGNOFF
       PASS at every level. This does not hold, since run r19 signed off
       both levels with realign_early judged as an expected failure by its
       exact STATUS. The plan did not say so, nor where the new cases of
       revision C live.
     - realign_early and the new sweeps are part of revision C's test
       patch. The base and revision B keep their released design and
       testbenches with the expected failures, and the interface
       specification lists the errata of releases 1.0 to 1.4 (section 7).
     - ``make bench-sweeps`` at all three levels inside ``make signoff``,
       run r20.
   * - H2
     - Moderate
     - At the base and revision B, a clear of ``div_realigned`` taken in
       t0, with a hold of 2 sampled at the edge that ends t0, acts again in
       t0 + 2 after the engine has set the flag in t0 + 1. The flag is lost,
       while the engine still sends ERROR ``realigned``. The plan stated no
       priority between a set and a clear, and did not test holds of 1
       and 3.
     - A flag that the engine sets wins over a port-side clear at the same
       edge (interface specification, section 5.1), and at revision C a
       clear acts only in the first phase-0 cycle (specification, section
       3.5). The sweep places pulses at every count around each request and
       expects the flag set. The lost flag is a second expected failure at
       the base and revision B.
     - Revision C realignment sweeps, run r20. Expected failure at the base
       and revision B.
   * - H3
     - Moderate
     - Targets derived from the patch alone (one flop and one gate on the
       slot) leave out the clock pin on a clk_core leaf, the scan enable,
       the chain net that the splice cuts in two and the hold buffers at ff
       toward loads on other leaves, so nets_rerouted and cells_added would
       fail at sign-off. A chain picked by location can be one of the long
       chains of revision B, which lengthens the shift or widens the spread
       of chain lengths.
     - The targets count the physical work as well (specification, section
       12.3). The new flop goes on one of the shortest chains near the
       sequencer, and the ECO states the chain lengths that its scan shift
       simulation holds (section 12.2).
     - ECO sign-off goals and frozen check, scan shift simulation at
       revision C, runs r20 and r21; the goal on rerouted nets is missed,
       also by the held route of run r21H (specification, section 12.4).
   * - H4
     - Moderate
     - Found by a simulation of revision B and revision C while revision C
       was built. A hold of 2 in the HIGH slot of word 2047 of a burst
       takes the word again before its acknowledge and writes wrong bytes
       into words 1663, 1791 and 1919, which share its rows. A hold of 3
       at the word's take damages the same words and word 2047. The burst
       is marked damaged, but reloading only words 1920 to 2047 sets
       ``snapshot_valid`` with the three words still wrong, and the run's
       CANDIDATES and surface sum then differ from the model.
     - No design change. A first-cycle gate on the snapshot interface's
       slot start would not stop the damage of holds 1 and 3. The host
       must reload all 2,048 words after any realignment (specification,
       section 3.5, and interface specification, section 7, where it is
       listed as an erratum of every release).
     - Sweeps realign_reload and realign_partial at all three levels.
       realign_reload passes with the full reload, and realign_partial,
       with words 1920 to 2047 reloaded, is a listed miss that fails with
       the three damaged words and the wrong candidates.
   * - H5
     - Moderate
     - Found in the RTL while revision C was specified. At releases 1.0 to
       1.4, when the port side takes a report's header in t0 and an ERROR
       report waits behind it, a hold of 2 sampled at the edge that ends t0
       lets ``report_taken`` act again in t0 + 2, after the engine has
       raised the ERROR report in t0 + 1, so the ERROR report is never sent.
     - Revision C takes ``report_taken`` in the first phase-0 cycle only
       (specification, section 3.5); listed as an erratum of releases 1.0
       to 1.4 (interface specification, section 7).
     - Revision C realignment sweep of report taken, run r20. Sweep
       realign_report, a listed miss at the base and revision B that passes
       at revision C.
   * - H6
     - Major
     - With out_ready held low behind a REPORT reply, three runs aborted in
       turn send two ERROR reports. The engine held one waiting ERROR
       report as a flag beside its one report place, so a third merged into
       the second, every later stop rewrote the waiting code, and a stopped
       run ended at once, so the next START was taken.
     - A stopped run stays in progress until its ERROR report has the
       report place, with its code held until then, and START is rejected
       meanwhile (specification, section 6.3, interface specification,
       section 2.1). The RTL is mended at every level.
     - Sweep report_queue at all four levels, run r28. It failed at the
       base and revision C before the mend.

2. Status
=========

The specification carries every fix in the table. The covers are listed with
the runs that hold them in the testbench description and in the run records.
The first plan of revision B missed setup at ss_100C_1v60 on its read path
in run r17. With the second plan (rows E1 and E6 to E9) run r18 signed off
revision B with every cover of the table met: the worst port-side path holds
0.042 ns and the late word's 1.456 ns, the frozen table has no exceptions,
equivalence proves every register, and the hand-off views are read back at
both levels, both modes and all three corners.

Row G1 is a fault of the design since release 1.0, found by the
realignment sweeps of release 1.4, and the lost flag of row H2 is a second
one. Revision C fixes both: in run r20 realign_early, realign_clear and the
slot runs pass at revision C, so row G1 is fixed at revision C. The base and
revision B stay as released, so both faults remain expected failures of
their sweeps and errata in the interface specification. Rows H1 and H2 are
covered by run r20. Row H3 is covered in part: the frozen check, the scan
shift simulation and the goal on added cells pass, but in run r29 the goal
on rerouted nets is missed (815 against 240), because the router routes
several hundred start nets again around any edit in the port side's
crowded rows, which the derivation left out, and so is the goal on removed
cells (5 against 3), since the old cone of late_word_q[0] holds five cells
on revision B's route of the mended sequencer. Revision C is not signed
off (run record r29, section 1). A route that held every untouched net's
wiring (run r21H) did not close in those rows, since the changed nets need
more tracks there than the held wiring leaves, and with the rest repaired
with every wire free it rerouted 1,181 nets and broke the slew limit, so
revision C keeps the free route (run record r21, section 2). Rows G2 and G3
are covered by run r19.

The first-cycle rule of rows G1, H2 and H5 leaves three slot mutants that
no sweep can kill (testbench description, section 3.5.3). Each of them,
abort, clear_rejected and clear_dropped, is proved equal to the revision C
sequencer by k-induction under three request rules, which every sweep of
revision C checks, and the killed mutants fail the same proof (slot proofs,
sections 2 and 3).

A third fault of releases 1.0 to 1.4 was found in the RTL while the
specification of revision C was written (row H5). An ERROR report that
waits behind another report is lost when a hold of 2 repeats
``report_taken`` (interface specification, section 7), and revision C fixes
it with the same slot. The sweep realign_report shows the lost report at
the base and revision B, where it is a third listed miss, and passes at
revision C, so row H5 is covered. Row H4 stays open at every level, since
the snapshot interface's damage beyond a burst is left to the host's full
reload. Its cover is the pair of sweeps realign_reload, which passes after
the full reload, and realign_partial, a listed miss at every level after a
reload of the burst's range alone.

The three rows of the 100 MHz grade in section 3 are covered by run r23. Run
r22, the grade's first layout, missed setup at sign-off on div_sync and on
five bits of the snapshot's write data, and its divider flops read a clock
slew over the limit. In run r23 sign-off's worst setup is 0.000 ns, at a
port boundary latch whose input borrows 0.107 ns, and the worst path that
ends at a register has 0.221 ns in the routed path groups. div_sync holds
0.302 ns there, sign-off's worst hold is 0.121 ns, the clock slew is within
its limit, the patched snapshot interface is proved equal to revision C's,
and revision C's locked testbench passes on the grade. Run r22 did not show
the miss of row S2, since its read cone held 0.500 ns on sign-off's
parasitics. The miss came with the later layouts that run record r22
names, and run r23 holds 0.221 ns there. Sign-off of run r23
ends with SIGNOFF FAIL, because the grade had no row in the sign-off record
yet, and every other check that ran passed. Run r24, the recorded run of
release 1.7, rebuilt the same layout and signed it off with SIGNOFF PASS,
and its crossing report passes at the grade's periods (row S2). The grade's
gate-level cases fail in run r24, so the grade is not signed off.

3. 100 MHz grade
================

The rows below belong to the review of the 100 MHz grade, whose IDs are
its own. Rows S1 to S5 of section 1 are those of the plan's second reading.
Run r22 is the grade's first placement and route, and run r23 its closed
layout with a full sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - Serious
     - The divider flops take clk_core at the end of the trunk, 2.167 ns
       ahead of the mean arrival from which the div_sync budget counts (run
       r16), so div_sync has 2.53 ns from its pin to D setup at 10 ns. The
       base's route takes 2.97 ns (run r16), about 0.44 ns too many. In run r22 sign-off read -0.867 ns at ss_100C_1v60 from
       div_sync to ``u_clocks.mem_div_q``, with 3.054 ns from the pin to D.
     - A planned route of a buf_12 and four inv_16 along the trunk's own
       way, 2,077 um on met3 and met4. The divider's next-state
       gates stand beside the divider flops and are kept from placement to
       global route, the divider outputs take no repair buffer until the
       clock unit's taps, and layout repair counts the div_sync budget from
       the slow corner's mean arrival (specification, section 13.4). A
       later clock at the divider flops is ruled out by clk_mem's insertion
       margin.
     - Run r22: path groups at placement, -0.320 ns projected onto run
       r16's tree. Run r23: the div_sync lines of every placement stage,
       and 1.723 ns from the pin to D with 0.302 ns of setup slack at
       ss_100C_1v60 in the routed path groups on sign-off's parasitics
       (3.054 and -0.867 ns in run r22).
   * - S2
     - Serious
     - The port region held the port unit's named cells, but the logic
       between the port boundary latches and the port unit's registers has
       names of its own. The placer kept the middle gates of the read cone
       far from both its ends, so the cone crossed the band twice within
       its 3.8 ns less the borrowed time. Run r22 read 0.500 ns routed, and
       later layouts of the same flow read -0.13 to -0.43 ns (run record
       r22, section 4).
     - The port boundary latches and every gate on a path between them and
       the port unit's registers, in either direction, join the port
       region before the first global placement (specification, section
       13.5).
     - Run r22: path groups at placement, 0.621 ns from latch to clk_io and
       0.919 ns from clk_io to latch. Run r23: 155 latches and 654 gates in
       the region, path groups at placement 0.731 and 0.948 ns on the same
       classes and routed 0.221 and 0.000 ns, the latter with 0.107 ns
       borrowed, and sign-off setup met at every corner.
   * - S3
     - Serious
     - At 10 ns the snapshot's write data (``u_snapshot.din0_q``) missed
       setup. Its path ran from the port's sample index through the compare
       for a predicted word and the slot encoding into the row select of
       the sample word, whose multiplexer stands in the port band, and
       back, so it crossed the band twice and sizing could not mend it.
       Run r22 read -0.48 ns at global route and -0.394 ns routed on
       sign-off's parasitics.
     - The row select of the sample merge is decoded from the slot register
       and the slot start alone, ``slot_start ? slot == SLOT_LOW : slot ==
       SLOT_HIGH``, which equals ``slot_now == SLOT_HIGH`` without the
       compare (specification, section 13.6).
     - ``make patch-equiv`` proves the patched module equal to revision C's
       (298 equivalences), and ``make test-patch-equiv`` sees the proof
       fail on a copy with the row select changed. Run r23: revision C's
       locked testbench passes every run on the grade, sign-off proves the
       routed netlist equal to the synthesized one, and its RTL check
       matches the patched RTL with 146 of 20,456 compare points on 20,000
       random cycles alone, so that check is not a full proof.

The figures that the rows rest on are listed below, at ss_100C_1v60 unless
a corner is named. The path classes are the routed path groups on
sign-off's parasitics.

==========================================  ========================  ==========================
Figure                                      Run r22                   Run r23
==========================================  ========================  ==========================
Sign-off setup, worst                       -0.867 ns, div_sync       0.000 ns, port boundary
                                                                      latch, 0.107 ns borrowed
Sign-off hold, worst                        0.059 ns                  0.121 ns, ff_n40C_1v95
div_sync to the divider flops               -0.867 ns                 0.302 ns
div_sync, pin to D                          3.054 ns                  1.723 ns
Port boundary latch to clk_io               0.500 ns                  0.221 ns
clk_io register to port boundary latch      0.000 ns, 0.834 ns        0.000 ns, 0.107 ns
                                            borrowed                  borrowed
clk_io register to clk_core                 -0.394 ns, snapshot       0.854 ns
                                            write data
Clock slew at tt_025C_1v80, sign-off        151.66 ps, divider flop   123.98 ps, port register
Sign-off checks run                         slack, electrical,        Every check
                                            clocks
Sign-off verdict                            SIGNOFF FAIL (slack,      SIGNOFF FAIL (record)
                                            clocks)
==========================================  ========================  ==========================
