Bench gaps on release 1.0
=========================

Release 1.0's notes listed three gaps in the bench: no one-cycle core reset,
no offset pass waiting behind a stalled output port, and no event meeting a
clear of its STATUS bit. This record covers run 63, the sign-off command's
function group on release 1.0 (commit 8cc6c60's RTL, constraints and layout)
with a bench that closes them. Only tests and documents changed.

New phases
----------

All phases sit in the existing twelve runs. The design review, section
Interface rules, names each against its rule.

================================  ==========  ==================================================
phase                             run         what it checks
================================  ==========  ==================================================
pulse_between_edges               core_reset  a 0.2 ns rst_n pulse that no clk edge samples low
                                              changes nothing
one_cycle_reset                   core_reset  rst_n low for one clk period in an offset pass,
                                              with a source beat, a returned beat with a wrong
                                              tag and an AHB transfer in the first cycle after
                                              the core reset; the table "rst_n alone"
short_pulse_reset                 core_reset  a 0.2 ns pulse across an edge while source beats
                                              are taken: a one-cycle core reset, same checks
dbk_stall_next_pass               rows        dbk_ready held about 3,800 cycles, longer than a
                                              pass, so the next CTU's pass waits behind it
entropy_stall_next_pass           rows        the same with ent_ready, about 4,400 cycles
framing_landing_sweep             errors      one SOURCE_FRAMING event at each offset from -2
                                              to +26 core cycles after a clear's write
tag_landing_sweep                 banks13     the same for TAG_ERROR
framing_clear_in_flight           errors      events between the write and the landing
tag_mismatch_bursts               banks13     consecutive tag mismatches right after a clear
================================  ==========  ==================================================

The sweeps rest on the fixed phase of the two clocks in the bench (34 hclk
cycles are 100 clk cycles), so one iteration puts its event in the core
cycle in which the clear lands. The bench reads the outcome of each offset
and requires one landing offset between 1 and 24 that explains them all. It
cannot see which cycle is the landing one, so an event lost to a clear in
that very cycle is judged by the bound assertion ``sticky_status``
(checks/range_assertions), not by the sign-off bench. On release 1.0 the bit
was kept from offset 6 on in ``errors`` and from offset 3 on in ``banks13``.

Each new check was seen to fail on a copy of the RTL broken for it, outside
the repository: a synchroniser with asynchronous assertion and one of three
flops (the pulse phases), a clear that wins in its landing cycle (only
``sticky_status`` fails), clears that land 30 cycles late, a run of
mismatches counted once, a dbk beat dropped during a stall, the next pass
started at dbk_last, and a third source beat taken into a full skid buffer.

Run 63
------

``signoff run signoff/intra_sao.toml --only bench,gatesim,coverage,mutants -j 8``
on commit 1254c70 with release 1.0's build::

    PASS  bench        16 of 16 items passed, 145 s
    PASS  coverage     3 of 3 items passed, 184 s
    PASS  mutants      2 of 2 items passed, 705 s
            note: survivor 28 (all): rtl/angular_predictor.sv:115: bit 5 of 'beat_mode - 6'd10' stuck at 0 ...
            note: survivor 104 (control): rtl/sao_decision.sv:685: ... reset stuck at 0 ... u_sao_decision.window_valid
            note: survivor 107 (control): rtl/source_store.sv:124: u_source_store.g_bank[6].read_b_here stuck at 1
    PASS  gatesim      24 of 24 items passed, 858 s

=======================  ==============  ==============
figure                   run 62          run 63
=======================  ==============  ==============
RTL simulation, 12 runs  20.9 s          25.8 s
lines                    99.668 %        99.668 %
branches                 98.472 %        98.472 %
mutants, all             29 of 30        29 of 30
mutants, control         18 of 20        18 of 20
=======================  ==============  ==============

No phase fails on release 1.0, so intra_sao has no listed miss from them.

Survivor 104
------------

Survivor 104 is still neither killed nor proved. ``one_cycle_reset`` was
timed to land the core reset on the last band position of the Cr search,
where the mutant acts. Run side by side outside the project, the mutant then
makes a stray offset decision 18 cycles after the reset, with every output
port equal to the original's in every cycle: the output stage is idle and
ignores it, and its parameter-RAM write is rewritten by row 0 of the new
picture before row 1 reads it. The RTL's own assertion in output_stage
(a decision outside E_PREPARE) fires on the mutant, but the sign-off
command's mutant runs read the RTL without assertions. A side-by-side proof
of the offset decision alone (about 24,000 cells and 4,400 flops) stopped on
an internal error of the solver at its first frame and was not pursued;
nothing of it is in the repository.

Found later
-----------

The review of ECO 1 and the assertions written for it (design review, Review
of ECO 1) show two faults of release 1.0 in the configuration crossing
(E1-6, E1-7): after a core reset or an hresetn pulse of one cycle, the core
can capture the configuration hold in the cycle in which the AHB side loads
it. In zero-delay simulation such a capture takes old or new values, both
legal, so no bench run shows it; the ``config_hold`` assertion does, in
sweeps of one-cycle resets outside the twelve runs. ECO 1 fixes both.
