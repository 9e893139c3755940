intra_sao release 1.0
=====================

Release 1.0 is the intra mode mapper and SAO decision block as one flat
L-shaped ASAP7 hard block at 680 ps, with 31 SRAM macros and 16 prediction
lanes, signed off by the sign-off command and handed to chip integration. The
chip places two instances, one in each encoder pipeline, each with the
transform block of its pipeline in the notch. How to place, clock, reset and
power them is in the intra_sao integration notes.

Release 1.1 (section Release 1.1 below) replaces it for chip integration.

The release commit is 8cc6c60: run 62 built every stage from a clean clone
of it and signed it off with ``--release`` (see Sign-off below). The commits
after it change no input of release 1.0's stages: they hold the records of
run 62, these notes, the README, the choice of flags in ``make signoff``, and
ECO 1.

Contents
--------

- The RTL (rtl/, frozen at commit 9ce933c with the two changes that the
  README lists), the behavioural models of the kit's three macros (models/),
  the bench (tb/) and the reference model (model/).
- The constraints of both modes (constraints/), the layout flow (flow/) and the
  command lines of the team's tools (tools/), from which ``make signoff``
  builds every stage on an empty build folder.
- The hand-off views below, built by ``make views`` from the routed database.
- The documents: specification, interface, integration notes, bus plan and
  design review, with the run records in runs/.

Views
-----

The small views are kept in views/ and the sign-off command compares each
with the one just built ([[rebuilt]] entries). The large ones are built by
``make views`` into build/intra_sao/views/ and are given here by size and
SHA-256, as built by run 62 on a clean clone of the release commit. The
netlist and the SPEF came out byte for byte equal in every build of this
layout that was compared, run 62's with 14 layout threads among them. The GDS
writes the time of writing into its library and cell headers, so its
checksum is that of run 62's build: two earlier builds of this layout
differed in 1,674 bytes, all at the places of those dates as far as was
looked (the first twenty).

============  ====================================  ===========  ================================================================
view          file                                  bytes        SHA-256
============  ====================================  ===========  ================================================================
GDS           build/intra_sao/views/intra_sao.gds   275,231,318  74b2aa3478d7274ffe596e5da765db1253c78ebf36ac31009632ca4da30bdf09
netlist       build/intra_sao/views/intra_sao.v     22,502,948   73d62c4f54b17546454ef30b8c21ab32210d9d402f6dce0bdf767597057033a1
SPEF          build/intra_sao/views/intra_sao.spef  254,033,518  dace303bcda9c7141f27413e34fec127ea9692c3edd80b22ef22bdd86e3802cf
LEF abstract  views/intra_sao.lef                   207,015      d6a7f3737b12df6d51220c6114e5ed25cc8b055bccf69d7027ce19c112045ec7
Liberty, SS   views/intra_sao_slow.lib              2,653,439    de22fcdd81d8758388101078bdce980d3b6563529469f7b3bb9ade0c7ea27c1c
Liberty, FF   views/intra_sao_fast.lib              2,580,730    38e3aa96a10db611a18fb08b3f5deb8b840c4b9a3881f19b55f92714aa7ed5f2
SDC, func     views/intra_sao_func.sdc              7,116        69a652c67da903e52501fcda89d44a32be6dde9cc48eae83275908bb48218171
SDC, shift    views/intra_sao_shift.sdc             6,448        f270fd9e617cc0b089b83fab859493cdf70804430eba58a5df495136c540e171
============  ====================================  ===========  ================================================================

Known limits
------------

- LANES is 16, so the cell count (143,168 synthesized, 169,040 after the ECO)
  is about twice the plan's 77,000; the specification's size section gives
  the reasons.
- Paths to and from the SRAMs are timed on the kit's typical-only macro views
  at every corner, with 10% derates; the sign-off command marks them as
  estimates.
- The abstract has no OVERLAP layer for the L, because the kit's technology
  LEF has none; the notch is kept free by the obstructions, which the
  abutment check reads back.
- The hand-off SDCs give port budgets as fixed delays from the clock pin.
  They time outputs 6 to 26 ps tighter than the block's own constraints,
  which give the reference register credit for shared clock path.
- The Liberty views leave out exceptions with -through or -to (the clk and
  hclk crossing bounds), as the layout tool notes when writing them.

Listed weaknesses
-----------------

- Three mutants of the sign-off draw survive (29 of 30 and 18 of 20 caught,
  also in run 63 with the bench's new phases). Two are proved equivalent at
  the ports (survivors 28 and 107; 107 under the store's
  one-request-per-half rule, which the bench checks but no proof covers).
  Survivor 104 lets the offset decision's window flag through the first
  cycle of a core reset, and has no proof. In the bench's one-cycle core
  reset, timed onto the band search where it acts, the flag sends a decision
  to the output stage about 20 cycles after the reset, outside the step that
  takes one: the output stage's own RTL assertion reports it (a copy of the
  RTL with the mutation, simulated by hand in Verilator), and with
  assertions off the bench passes, so the ports show no difference there.
  The sign-off command's mutant runs have no RTL assertions.
- The interface checkers and the range assertions run on the RTL only, not at
  gate level, because the sign-off command refuses checkers bound inside the
  design.
- The bench's sweeps of an event against a clear rest on the fixed phase of
  the two clocks, and an event lost to a clear in its landing cycle is seen
  only by the bound ``sticky_status`` assertion.
- Found after the release by the review of ECO 1 (design review, E1-6 and
  E1-7): a core reset or an hresetn pulse of one cycle can let the core
  capture the configuration hold in the cycle in which the AHB side loads
  it, so a LAMBDA or PICTURE_SIZE word could mix old and new bits until the
  next transfer. Resets of several cycles at both clocks are not affected.
  ECO 1 fixes it.
- Found after the release (design review, E1-9): hresetn is inverted
  straight into the AHB slave's synchronous resets and enables. An
  asynchronous assertion inside the setup and hold window of the hclk edge
  at which a configuration transfer is sent can leave the hold with bits of
  two writes (a picture width of 124 or 56 from 60 and 120, say), which the
  core takes for every CTU that starts during the AHB reset, for the whole
  picture in the case of the picture size. The constraints time hresetn as a
  synchronous input, so neither timing nor the crossing check looks at such
  an assertion. A system whose hresetn falls synchronously to hclk is not
  affected. ECO 1 fixes it with a synchroniser.
- The interface note lists RTL behaviour a user may not expect: stale status
  for up to 24 core cycles after rst_n, hresetn alone changing the running
  core's configuration from the next CTU, a clear that can lose an event in
  flight, and configuration writes that land in separate transfers. ECO 1
  removes the first and the third.
- The ECO's hold buffers (656 in run 60, after 1,528 at the tree stage) keep
  10 ps of hold margin for flat chip timing.

Sign-off
--------

Run 62 ran ``make signoff`` on a clean clone of commit 8cc6c60 with an empty
build folder, on a machine that had not built the design before: every stage
to GDS and the views, then ``signoff run signoff/intra_sao.toml -j 14
--release`` (signoff/pending is empty), then the project's own checks. The
verdict line::

    SIGNOFF PASS intra_sao: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal those of run 61 that runs/signoff.csv holds: setup at SS
+4.1 ps (func) and +472 ps (shift), hold at FF +8.0 ps, port skew 23.7 ps of
34, clock slew 34.2 ps of 60, IR drop 2.42% on VDD and 2.29% on VSS,
217.9 mW, 164,586 cells placed on 85,549 um2 of die. The own checks all
passed and refused their bad inputs. The lines of every check and the figures
are in the record "Release 1.0: clean-checkout sign-off".

Release 1.1
-----------

Release 1.1 is ECO 1 (intra_sao specification, ECO 1: the status path),
built by make on release 1.0's routed database and signed off with
``--release`` on its own configuration by run 71 on a clean clone. It
replaces release 1.0 for chip integration and mends the faults listed above
that ECO 1 fixes; its views, limits and weaknesses are in the intra_sao
release 1.1 notes. Release 1.0's views above are unchanged.

Release 1.2
-----------

Release 1.2 is ECO 1 with the AHB slave's data phase mended at the end of
the AHB reset, where release 1.1 answered a transfer in the first two hclk
cycles after hresetn's release with OKAY and dropped it (intra_sao design
review, E1-10). It was built by make on release 1.0's routed database and
signed off with ``--release`` on its own configuration by run 74 on a clean
clone, and it replaces releases 1.0 and 1.1 for chip integration; its views,
limits and weaknesses are in the intra_sao release 1.2 notes.
