intra_sao design review
=======================

intra_sao predicts every transform unit from samples that earlier units and
CTUs leave behind in the row buffer, in the reference builder's registers and
on the transform link's return path. Its main hazard is a sample, or a set of
offset parameters, read before it exists or after it has been overwritten, and
several of the faults below are of that kind.

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it. They worked concrete cases through it by hand
and ran nothing. They showed ten faults (DR-1 to DR-10), each fixed in the plan
that the intra_sao specification now holds. The specification then had the
same kind of review, which showed six more cases (R2-1 to R2-6).

Severity is high for a fault that corrupts the output or loses a transfer in
normal use, and medium for one that misses a goal or appears only in some
picture sizes or settings. The last column names the testbench runs, the
reference model's unit tests (tests/test_model.py) and the flow checks that
cover each case. Their results are reported in the README.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - In a CTU of 8x8 units, unit 42 wrote the CTU's bottom line into its
       column's row-buffer entry (near cycle 1,760). The offset pass of the
       same CTU then took the CTU's own row 63 as the row above, and unit 63
       overwrote the above-left corner through which the next CTU's planar
       prediction is filtered. The encoder's references drifted from the
       decoder's.
     - high
     - Only the offset pass writes the row buffer, after it has read the old
       entry. The reference builder latches the last luma, Cb and Cr samples
       of each prefetched entry as the next CTU's corner. A picture one CTU
       wide takes its top references from the reference builder's registers
       (intra_sao specification, Offset pass and Memories).
     - ``rows`` (three CTU rows of 8x8 units) and ``narrow`` (pictures one
       and two CTUs wide), compared with the model. ``stalls``, where
       back-pressure moves every rewrite later.
   * - DR-2
     - The neighbor could return the first beat of a 16x16 unit 10 cycles
       after that beat left, while later beats of the unit were still being
       sent, which no transform can do. Counting from the last beat instead
       made the 8x8 chain 44 cycles (2,816 a CTU, over the goal) and forced a
       held 32x32 prediction of 10,240 flops.
     - high
     - The 10 cycles count from a unit's last residual beat. An 8x8 unit
       returns its bottom-right tile first, then the tile that the next unit
       needs. A 16x16 or 32x32 winner is predicted again in step with its
       returns, so no prediction is held (intra_sao specification, Transform
       link, Schedule and Throughput).
     - Every run, since the testbench's neighbor waits for whole units and
       every interval of the schedule is checked. ``workload`` for
       ``FIGURE ctu_cycles`` against the goal ctu_lane_cycles. ``mixed`` for
       predicted-again 16x16 and 32x32 winners.
   * - DR-3
     - With macros in one-deep bands and pin channels between them, the
       channels came to 1.7 um on the north band and 0.6 um on the south band,
       and cell rows shorter than 14 um beside a macro got no tap cells.
     - high
     - Macros abut at their 1.5 um halos and their pins are reached from above
       on M5 to M7. Capture registers and the SRAM hold buffers sit in rows
       along each band's inner edge, and the slot map is drawn to scale
       (intra_sao specification, Floorplan).
     - The floorplan check in CI. The first placement's congestion map and
       picture.
   * - DR-4
     - The south-arm band (about 5,400 um2) was to hold the offset statistics,
       the offset decision, the output stage and the parameter RAMs, at 109 to
       119% of its area. The statistics alone need about 21,000 cells for 48
       masked 16-input sums, where 13,000 had been planned.
     - medium
     - The statistics are budgeted at 21,000 cells and spread along the south
       arm. The offset decision moved to the west arm, and the parameter RAMs
       to the notch face and the east edge. The estimate is now about 84,000
       cells.
     - First synthesis, cells by module. Utilization in the floorplan check
       at placement.
   * - DR-5
     - At 9 to 15 lanes a 16-sample tile takes two cycles. At 13 lanes a CTU
       takes about 3,724 cycles against a goal of 3,446 (44,800 / 13).
     - medium
     - LANES takes 16 or 8 only, and any other value stops elaboration. Only
       16 is built (intra_sao specification, Throughput).
     - The elaboration stop on LANES. ``workload``, whose
       ``FIGURE ctu_cycles`` and ``FIGURE lanes`` give ctu_lane_cycles.
   * - DR-6
     - After hresetn alone, an address phase in the first hclk cycle after
       release met the slave still in its synchronised reset and was lost.
       HREADYOUT, held low in reset, later ended the transfer with OKAY.
     - high
     - hresetn is released synchronously to hclk by the system, as AMBA
       expects, and is used without a synchroniser. HREADYOUT is high in
       reset, and the first address phase after release is taken (intra_sao
       specification, Clocks and resets).
     - ``ahb_reset``: hresetn alone in mid-traffic, with a write and a read in
       the first cycle after release. Assertion ``ahb_reset`` on every run.
   * - DR-7
     - After rst_n alone the core went back to its default configuration while
       the AHB registers still read the programmed values, so the next CTU ran
       with the wrong size and lambda. After hresetn alone a sticky status bit
       that the core still held read as clear.
     - high
     - Both crossings run all the time, so each side's copy is refreshed
       shortly after either reset ends. After rst_n, src_ready and mode_ready
       stay low until the first configuration has landed in the core
       (intra_sao specification, Registers and Clocks and resets).
     - ``core_reset``: rst_n alone mid-picture, then a picture compared with
       the model. ``ahb_reset``: status read back after hresetn alone.
       Assertions ``configuration``, ``status`` and ``ready_after_config`` on
       every run.
   * - DR-8
     - One CTU boundary started both the prediction of CTU k+1 and the offset
       pass of CTU k, and both took the configuration there. CTU k's decision
       used the next picture's lambda, and a last partial CTU row was handled
       with the next picture's size.
     - medium
     - Each CTU latches a configuration record when its prediction starts, and
       the record travels with it to its offset pass and decision. A new
       picture size applies from the next picture start (intra_sao
       specification, Configuration record).
     - ``config``: lambda, mode cost and the SAO enables changed between CTUs,
       and the picture size written mid-picture, compared with the model.
       Assertion ``configuration``.
   * - DR-9
     - When CTU k+1 began with a 32x32 unit, its below-left references reached
       CTU k's last unit (rows 56 to 63), which the planned overlap of the two
       CTUs had not yet reconstructed.
     - high
     - The plan allowed the overlap only before an 8x8 or 16x16 first unit.
       The specification removes it, and the next CTU's first unit waits for
       the release of the last unit before it (intra_sao specification, CTU
       start, and R2-3 below).
     - ``mixed``, which has a CTU of 8x8 units followed by one that starts
       with a 32x32 unit. ``short``.
   * - DR-10
     - AVC diagonal down left maps to HEVC mode 34, whose candidate list would
       have held mode 35, which does not exist.
     - medium
     - At the ends of the angular range the neighbors are the next two modes
       inward (34 gives 33 and 32, 2 gives 3 and 4), without wrap-around
       (intra_sao specification, Unit tree and candidates).
     - The model's unit tests of the mapping table. ``edges``, with every AVC
       direction and both ends of the range.

Two points were noted without a fault. Each SRAM input needs about 50 ps of
hold at the fast corner, about 2,400 hold buffers in all, and the rows along
each band's inner edge must have room for them. IR drop could not be judged
until the bump pitch was stated, and the plan now gives 50 um per rail with
16 um pads.

Review of the specification
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - how the specification handles it
     - covered by
   * - R2-1
     - The chosen intra mode and the size of each unit stayed inside the
       block, so the entropy coder had nothing to code them from.
     - high
     - After its two SAO words, every CTU sends one unit word per luma unit
       with the chosen mode, the size and the position. Chroma needs no word
       because it always takes the derived mode (intra_sao specification,
       Entropy stream).
     - Every run, since the entropy stream is compared with the model.
       ``edges`` for every mode, ``mixed`` for every unit size.
   * - R2-2
     - Offsets were chosen per coding-tree block, so one CTU could merge its
       Y block, give Cb a new edge class and give Cr a band offset. H.265
       cannot code that, because merge applies to the whole CTU and Cr shares
       the type and edge class of Cb.
     - high
     - The decision follows the syntax. It makes one merge choice (new, left
       or up) for the CTU, and one type and edge class for Cb and Cr together,
       each with its own band position (intra_sao specification, Offset
       decision).
     - The model's unit tests of the offset decision. ``rows`` and ``mixed``
       for merge left and up, ``config`` for the enables toggled.
   * - R2-3
     - A 4,320-line picture ends with a CTU row of 32 lines, whose CTUs end
       with a unit in rows 0 to 31. The left and below-left references of the
       next CTU's first unit can reach that unit (a 16x16 first unit after
       8x8 units, or any first unit after a 32x32 unit). An early start, as
       the plan allowed before an 8x8 or 16x16 first unit, would read
       references that had not yet returned.
     - high
     - No change was needed. The next CTU's first unit never overlaps the
       last round trip, since it waits for the release of the last unit
       before it (intra_sao specification, CTU start).
     - ``short``, which pairs every last and first unit size across the
       boundaries of 32-line CTUs.
   * - R2-4
     - The neighbor saw only valid, tag and data, and the tag only numbered
       the unit. It could not tell a unit's size, and so its last beat, or
       which tile order an 8x8 unit wanted.
     - high
     - The tag carries the unit's size, the return order of an 8x8 luma unit
       and the unit number (intra_sao specification, Transform link).
     - Every run, since the testbench's neighbor takes each unit's size and
       tile order from its tag. ``errors`` for wrong and missing tags.
   * - R2-5
     - The prefetch of CTU (0, y+1) and the offset pass of CTU (W-1, y) use
       one single-port row-buffer bank when the picture is 25 or 26 columns
       wide (bank 0 or 1), and in general when (W-1) mod 12 is 0 or 1.
     - medium
     - The prefetch goes first, since its latency is fixed, and the offset
       pass waits a cycle, which its slack allows (intra_sao specification,
       Memories).
     - ``banks13`` and ``banks14``, which put the same banks in conflict at 13
       and 14 columns in about half the simulation time, and ``narrow`` and
       ``config`` at one column. Assertions ``row_buffer_bank`` and
       ``row_buffer_wait``.
   * - R2-6
     - In a picture two CTUs wide, CTU (0, y+1) would take its above-right
       references from the row buffer before the offset pass of CTU (1, y)
       had rewritten the entry, and so read the bottom line of CTU (1, y-1).
     - medium
     - Column 0 takes them from the previous CTU's bottom line, which the
       reference builder saves before the prefetch overwrites its registers
       (intra_sao specification, Memories).
     - ``narrow``, whose second picture is two CTUs wide.

Review of ECO 1
---------------

ECO 1 (intra_sao specification, ECO 1: the status path) was reviewed by a
reviewer who had no part in it and was given the requirements, the
specification and the change. The cases were worked by hand through the
patched RTL, with short simulations of the status and configuration crossings
where a case hung on clock phase. The review showed five faults of the change
(E1-1 to E1-5) and one of release 1.0 in the configuration crossing (E1-6).
The assertion written for E1-6 then showed a seventh (E1-7), also present in
release 1.0. Two more were found later by working the configuration crossing
through both resets: E1-8 in the patch, and E1-9 in release 1.0 as well.
E1-10 was found in release 1.1, in the synchroniser that mends E1-9. The
RTL patch and the specification were fixed for all but E1-3, whose bound is
now stated instead. The testbench phases below come with the ECO's bench
patch, and the assertions are bound into the patched RTL as section Interface
rules describes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1-1
     - hresetn low for one hclk cycle in mid-traffic reset the AHB side's
       status acknowledge but not the core's request or the synchronisers.
       A second toggle then circulated for about 20 ns, the core reloaded
       the status hold up to 8 ps before an AHB capture, and an event after
       the release was overwritten before any capture and lost.
     - high
     - The status acknowledge is reset only by the core reset notice. Under
       hresetn the AHB side takes no capture and the core waits with its
       hold, so the handshake only pauses (intra_sao specification, ECO 1:
       the status path, Outcomes).
     - ``ahb_reset``: phases ``ahb_reset_one_cycle`` and
       ``ahb_reset_two_cycles``, with tag mismatches around hresetn and one
       framing error after each release. Assertions ``status_hold`` and
       ``sticky_status``.
   * - E1-2
     - In a four-state simulation the core reset notice and its acknowledge
       each waited for the other's known value, so they stayed unknown unless
       both resets overlapped at power-up. No status transfer ran, and
       CONFIG_LANDED never read set.
     - medium
     - At power-up rst_n must be low for at least 24 core cycles while hclk
       runs (intra_sao specification, ECO 1: the status path). Silicon from
       any start recovers after one notice.
     - The four-state simulation of the patched RTL, which applies the
       power-up rule and requires no control output unknown after reset.
   * - E1-3
     - After a core reset of one cycle the first status transfer waits for
       the whole four-phase notice. From the end of the reset to the first
       copy took 23.5 to 28.8 core cycles in 500 simulated resets, against
       the 16 and 24 cycles then stated, and up to 33 by the worst-case sum.
     - medium
     - No change to the RTL. The bound is derived and stated as 43 core
       cycles, with the reads in between returning reset values (intra_sao
       interface, Resets at the ports).
     - ``core_reset``: phase ``core_reset_one_cycle`` reads STATUS, CTU_COUNT
       and BAD_TAG in every hclk cycle from before rst_n falls until
       CONFIG_LANDED is due. Assertion ``status`` allows 43 cycles after a
       core reset.
   * - E1-4
     - The interface note still gave release 1.0's status rules, so a bench
       written from it failed on the ECO: a clear sent to the core, the old
       copy after a core reset, and sticky bits that survive hresetn.
     - low
     - The interface note gives ECO 1's rules in Registers, Resets at the
       ports and Requests that meet, with release 1.0's rules kept beside
       them.
     - Every run of the bench patch, which checks the ECO's rules.
       ``errors`` and ``banks13`` for the clear, ``ahb_reset`` and
       ``core_reset`` for the resets.
   * - E1-5
     - The specification said that a clear clears only events that a read
       could have seen. A capture at the end of the write's address phase is
       seen only in that write's own data phase and is cleared unseen. The
       notice's arrival was also given as 10.7 ns where the sum is 8.7 ns.
     - low
     - The text states the rule by the end of the data phase, names the
       exception, and corrects the sum.
     - Phases ``framing_landing_sweep`` (``errors``) and
       ``tag_landing_sweep`` (``banks13``): every event from the write's
       data phase on keeps its bit. Phases ``framing_clear_in_flight`` and
       ``tag_mismatch_bursts``.
   * - E1-6
     - Present in release 1.0. A core reset of one cycle reset the core's
       configuration acknowledge while its synchronised request still showed
       the old toggle. The AHB side then sent every 2 ns, and the core
       captured the configuration hold 32 ps after it changed, so LAMBDA or
       PICTURE_SIZE could take bits of two writes.
     - high
     - ECO 1 lets the acknowledge follow the synchronised request through a
       core reset without a capture (intra_sao specification, ECO 1:
       Configuration capture under a short core reset).
     - Assertion ``config_hold``, which fails on release 1.0 under a sweep
       of one-cycle core resets. ``core_reset``: phase
       ``core_reset_one_cycle``.
   * - E1-7
     - Present in release 1.0 and in the first ECO 1 patch. hresetn reset the
       configuration request, so after a short AHB reset the AHB side could
       find its reset request equal to an old acknowledge and load a new hold
       while the core captured the toggle from before the reset. The
       ``config_hold`` assertion saw the hold loaded 27 ps before a capture
       in 17 of a sweep of one-cycle hresetn pulses.
     - high
     - The configuration request is not reset by hresetn, so the handshake
       only pauses; it returns to 0 under the core reset notice, while no
       transfer runs (intra_sao specification, ECO 1: Configuration capture
       under a short core reset).
     - Assertion ``config_hold``. ``ahb_reset``: phases
       ``ahb_reset_one_cycle`` and ``ahb_reset_two_cycles``, whose placement
       in the twelve runs does not hit the window, so the sweep is what
       showed the fault.
   * - E1-8
     - In the patch. A core reset of 2 to 10 clk periods, 0 to 120 ns after
       hresetn fell and while it was held low, ended with ``config_ack`` 1
       before the core reset notice had forced ``config_request`` to 0. The
       core saw that 0 as a transfer, captured the hold from before hresetn
       (LAMBDA 0x1234, MODE_COST 0x21, CONTROL 1) and raised ``src_ready``
       and ``mode_ready`` 4 to 11 core cycles after the core reset, with
       hresetn still low.
     - high
     - The core's acknowledge follows the synchronised request, without a
       capture, from the start of a core reset until the notice's handshake
       has ended (intra_sao specification, ECO 1: Configuration capture
       under a short core reset). The first configuration after a core reset
       lands within 46 core cycles instead of 24.
     - ``ahb_reset``: phase ``core_reset_in_ahb_reset`` (36 rounds over both
       offsets and N = 2 to 10), which fails on the earlier patch in 15
       rounds.
   * - E1-9
     - Present in release 1.0 and in the earlier patch. hresetn reached the
       synchronous resets and enables of the 168 hclk registers directly, so
       an assertion inside the setup and hold window of a ``config_send``
       edge could load part of a new hold and keep the rest, and the core
       then captured the mixed word. The status capture and the sticky bits
       could split alike. A zero-delay simulation can't show it, and the
       constraints timed hresetn as a synchronous input.
     - high
     - hresetn passes a two-flop synchroniser in ``ahb_registers`` and the
       AHB reset is its output (intra_sao specification, ECO 1: AHB reset
       synchroniser).
     - Sign-off crossing check with hresetn declared asynchronous (scheme
       reset in the ECO's configuration), which fails on release 1.0's
       layout and passes on the ECO's. ``ahb_reset``: phase
       ``ahb_first_cycles`` for the new release timing (E1-10).
   * - E1-10
     - Present in release 1.1. With E1-9's synchroniser the AHB reset ended
       two hclk edges after hresetn's release and held the address-phase
       registers, so a transfer that a master started in the first two hclk
       cycles after the release ended with OKAY and had no effect: a write
       was lost and a read returned 0. AHB-Lite lets a master start a
       transfer in the first cycle after the release.
     - high
     - The slave takes address phases during the AHB reset, and a read or
       write whose data phase meets a reset edge waits with
       ``ahb_hreadyout`` low and ends after the reset (intra_sao
       specification, ECO 1: AHB reset synchroniser). ``ahb_hreadyout`` is
       now a gate of the slave's registers and the synchroniser's output,
       with no path from a pin.
     - ``ahb_reset``: phase ``ahb_first_cycles`` (24 rounds: hresetn low at
       1 to 12 edges, a write and a read with their address phases at the
       first and second edge after the release, each read back or checked
       against a value the reset changed), which fails on release 1.1's
       patch. Assertion ``ahb_reset``.

Interface rules
---------------

Each rule of the intra_sao interface note, sections Resets at the ports and
Requests that meet, is covered by these testbench runs and assertions. The
assertions are bound into the RTL beside the sign-off testbench
(tb/range/interface_rules.sv) and run on all twelve testbench runs by
checks/range_assertions. Each fails on a copy of the RTL broken for it, which
the same script writes and runs. An assertion's name is the word after
``INTERFACE`` in its message.

.. list-table::
   :header-rows: 1
   :widths: 26 30 22 22

   * - rule
     - testbench runs
     - assertion
     - broken copy that it fails on
   * - rst_n alone: valids and readies low, returned beats unused
     - ``core_reset``, with a held offset pass and a unit in flight. Its
       phase ``one_cycle_reset`` holds rst_n low for one clk period at the
       last band position of an offset pass, with a unit on the link, and
       checks a source beat, a returned beat with a wrong tag and an AHB
       transfer in the first cycle after. Its phase ``short_pulse_reset``
       takes a 0.2 ns pulse across an edge while source beats are taken.
     - ``core_reset``
     - dbk_valid without its reset
   * - rst_n alone: readies low until the configuration lands, and STATUS,
       CTU_COUNT and BAD_TAG cleared, also after a one-cycle core reset
     - every run, at its first reset; ``core_reset`` with its phases
       ``one_cycle_reset`` and ``short_pulse_reset``
     - ``ready_after_config``
     - the landed flag set in reset
   * - rst_n alone: a pulse that no clk edge samples changes nothing
     - ``core_reset``, phase ``pulse_between_edges`` (TAG_ERROR and BAD_TAG
       kept, every stream unbroken)
     - none (the testbench checks the registers and the streams)
     -
   * - hresetn alone: OKAY, ready, no write while asserted
     - every run, at its first reset; ``ahb_reset``
     - ``ahb_reset``
     - HREADYOUT low in reset
   * - hresetn alone: the first address phase after release
     - ``ahb_reset``
     - none (the testbench checks both transfers)
     -
   * - configuration reaches the core within 24 core cycles, also after
       either reset
     - ``config``, ``core_reset``, ``ahb_reset``
     - ``configuration``
     - a single configuration transfer
   * - status copy within 24 core cycles; events around a clear
     - ``errors``, ``core_reset``, ``ahb_reset``. Phases
       ``framing_clear_in_flight`` (``errors``: the bit set before a clear's
       write, then events right after the write and in the last cycle before
       the landing, all cleared) and ``tag_mismatch_bursts`` (``banks13``:
       mismatches on consecutive beats from the first cycle after a clear's
       write up to the cycle before its landing, up to its landing cycle, and
       over a whole unit, with BAD_TAG holding the last)
     - ``status``
     - a single status transfer
   * - an event wins over a clear in the same cycle
     - phases ``framing_landing_sweep`` (``errors``) and ``tag_landing_sweep``
       (``banks13``): one event at each offset from 2 cycles before a clear's
       write to 26 after it, every write at the same point of the 100-cycle
       clock pattern, so that one event meets the landing. The testbench
       requires the bit cleared before one offset and kept from it on, with
       that offset within 24 core cycles.
     - ``sticky_status`` (every event sets its bit)
     - a clear that wins over an event in its landing cycle
   * - store halves: one port a half in a cycle
     - every run; ``stalls`` fills both halves
     - ``store_half``
     - the source half taken while busy; every recon write in half 0
   * - row-buffer bank shared by prefetch and offset pass
     - ``banks13``, ``banks14``, ``narrow``, ``config``
     - ``row_buffer_bank``, ``row_buffer_wait``
     - no arbitration; bank 0 refused to the offset pass
   * - merge-up entry read before it is written
     - ``rows``, ``mixed`` (merge up compared with the model)
     - ``merge_entry``
     - no read at the pass start
   * - mode words written once and read once
     - every run; ``stalls`` with gaps on the mode port
     - ``mode_slot``
     - five slots for four
   * - stalled dbk or ent port during the next CTU
     - ``stalls`` (600-cycle holds on each sink), ``rows`` (dbk held
       until the entropy words end), ``core_reset``. Phases
       ``dbk_stall_next_pass`` and ``entropy_stall_next_pass`` (``rows``)
       hold one port in the pass of CTU k until CTU k+1 has been
       reconstructed, about 4,000 cycles. The testbench checks both streams
       beat by beat, no beat of CTU k+1 before both streams of CTU k have
       ended, the start of CTU k+2, and its source port at two beats until
       the third cycle after that end.
     - ``stream_order``
     - the last dbk beat offered again

ECO 1's bench patch changes the rules above where the interface gives ECO 1's
and adds its own. Its assertions are bound into the patched RTL by make
eco1_range_assertions, which runs all twelve runs in four states, and make
eco1_interface_rules_bad requires each of them to fire on a copy of the
patched slave broken for it (last column), in Verilator like the release's
copies. The release's copies of the slave do not apply to the patched one.

.. list-table::
   :header-rows: 1
   :widths: 26 30 22 22

   * - rule under ECO 1
     - testbench runs
     - assertion
     - broken copy that it fails on
   * - hresetn alone: the AHB reset from the second or third edge after the
       fall to the second after the release; a read or write whose data
       phase meets a reset edge waits and ends after the reset
     - ``ahb_reset``, phase ``ahb_first_cycles`` (a write and a read at the
       first two edges after the release, each done after one wait state or
       none)
     - ``ahb_reset``
     - hresetn used raw; HREADYOUT low in reset (``short``); HREADYOUT high
       at a reset edge with a data phase under way; a waiting data phase
       dropped at the reset's last edge
   * - rst_n inside a held hresetn: readies low and no CTU start until
       hresetn is released and a configuration has landed
     - ``ahb_reset``, phase ``core_reset_in_ahb_reset`` (36 rounds, N = 2 to
       10)
     - ``ready_after_config`` (no landing before hresetn's release)
     - the acknowledge following the request only during the core reset, as
       in the earlier patch (which fails the phase in 15 rounds); the landed
       flag set in reset (``short``)
   * - first configuration within 46 core cycles of a core reset, within 24
       of hresetn's release; first status transfer within 43 and 24
     - ``core_reset``, ``ahb_reset``, ``config``
     - ``ready_after_config``, ``configuration``, ``status``
     - both transfers 63 core cycles late after the notice (``core_reset``),
       or 31 hclk cycles late after hresetn (``ahb_reset``)
   * - configuration and status copies follow within 24 core cycles
     - ``config``, ``short``
     - ``configuration``, ``status``
     - a single configuration transfer; a single status transfer
   * - an event that a capture brings wins over a clear that ends its data
       phase at the capture edge
     - ``banks13``, phase ``tag_clears_in_burst``: clears written at eight
       hclk edges in a row amid mismatches on every beat of a unit, so that
       one of them meets a capture that carries TAG_ERROR; the bit reads 1
       afterwards
     - ``sticky_status`` (the bit set at the edge after such a capture)
     - a clear that wins over the captured event
