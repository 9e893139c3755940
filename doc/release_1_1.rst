intra_sao release 1.1
=====================

Release 1.1 is ECO 1 of release 1.0 (intra_sao specification, ECO 1: the
status path): the same flat L-shaped ASAP7 hard block at 680 ps, with the
same pins, abstract and floorplan, whose AHB slave has a new status path, a
synchroniser on hresetn and a configuration crossing mended at resets. It
replaces release 1.0 for chip integration; what changes for the integrator
is in the intra_sao integration notes, Changes with ECO 1.

Release 1.2 replaces release 1.1 (intra_sao release 1.2 notes). Release 1.1
answers a transfer that starts in the first two hclk cycles after hresetn's
release with OKAY and drops it (intra_sao design review, E1-10).

The release commit is b781f9c: run 71 built every stage from a clean
clone with ``make eco1_signoff`` and signed the ECO off with ``--release``
(see Sign-off below). Later commits change ECO 1's patches for release 1.2,
so release 1.1 is built from commit b781f9c.

What changed from release 1.0
-----------------------------

- A clear of a sticky STATUS bit no longer loses an event in flight, and no
  status from before a core reset is read after it: the sticky bits are kept
  on the AHB side (intra_sao specification, ECO 1: the status path).
- hresetn passes a two-flop synchroniser inside the AHB slave, so an
  asynchronous assertion can no longer leave a configuration hold that mixes
  two writes (intra_sao design review, E1-9, a fault of release 1.0).
- A core reset or an hresetn pulse of one cycle no longer lets the core take
  a configuration word while the AHB side loads it (E1-6 and E1-7, faults of
  release 1.0), and a short core reset inside a held hresetn no longer opens
  the input ports with the configuration from before hresetn (E1-8).
- For the integrator: no address phase in the first two hclk cycles after
  hresetn's release (a fault, E1-10, mended in release 1.2), rst_n low for at least 24 core cycles at power-up with
  hclk running, and the first configuration after a core reset within 46
  core cycles of its end instead of 24.

The layout is release 1.0's routed database with a scripted ECO stage: 74
cells added and 66 removed, none moved or resized, 266 nets rerouted on M1
to M7, no router DRC marker. The abstract (views/eco1/intra_sao.lef) equals
release 1.0's byte for byte.

Contents
--------

- Release 1.0's RTL, models, bench and reference model, with ECO 1's patches
  to the RTL and the bench (eco/), which make applies to a copy.
- Release 1.0's constraints and layout flow, the ECO's stage scripts
  (flow/eco*), and its sign-off configuration, signoff/intra_sao_eco1.toml.
- The hand-off views below, built by ``make eco1_views``.
- The documents of release 1.0, updated for ECO 1, with the run records in
  runs/.

Views
-----

The small views were kept in views/eco1/ at commit b781f9c, and the
sign-off command compared each with the one just built; views/eco1/ now
holds release 1.2's. The large ones are built into
build/intra_sao_eco1/views/ and are given by size and SHA-256 as built by
run 71. The netlist and the SPEF equal those of run 70's build byte for
byte; the GDS carries the time of writing in its headers, so its checksum is
that of run 71's build.

============  =========================================  ===========  ================================================================
view          file                                       bytes        SHA-256
============  =========================================  ===========  ================================================================
GDS           build/intra_sao_eco1/views/intra_sao.gds   275,345,608  09229692e3ecea133ba8ff1f3ba4096f05196cb69b387f1b3a53a67e419bb946
netlist       build/intra_sao_eco1/views/intra_sao.v     22,505,357   1a0a28dc74ad3ff11c3ea9a64b74d1aeddf2c7b1be58b5f0ce3b72e601786381
SPEF          build/intra_sao_eco1/views/intra_sao.spef  254,203,697  f0322fb37645da069a0f40807a001ed63be85580690387ccfd107bea6e6a1bb7
LEF abstract  views/eco1/intra_sao.lef                   207,015      d6a7f3737b12df6d51220c6114e5ed25cc8b055bccf69d7027ce19c112045ec7
Liberty, SS   views/eco1/intra_sao_slow.lib              2,653,033    aac9f8c231f4b18ce9c69d135b18e39e944f3582a854c7daee7b947e60dae284
Liberty, FF   views/eco1/intra_sao_fast.lib              2,580,487    41a55aa6a0b10032db590cf1ccb07e871cc30a6e777da2c6b993121684088ce9
SDC, func     views/eco1/intra_sao_func.sdc              7,164        7e562ef490b7e235c0513eb93952739dd5a26c5d1162b81b976eb3073a0972c0
SDC, shift    views/eco1/intra_sao_shift.sdc             6,496        b2a94821d96cdcd17ea8347a2ca2506a8022e7c6f1b51c16ee8c9da3cea585bc
============  =========================================  ===========  ================================================================

Known limits
------------

Release 1.0's known limits stand (intra_sao release 1.0, Known limits). In
addition:

- The constraints, shared with release 1.0, time hresetn as an hclk input;
  behind its synchroniser that times only the release, and the sign-off
  configuration declares its assertion asynchronous to the crossing check
  (intra_sao specification, AHB reset synchroniser).

Listed weaknesses
-----------------

- Three mutants of the sign-off draw survive (29 of 30 and 18 of 20 caught):
  survivors 28, 105 and 108, release 1.0's 28, 104 and 107 (intra_sao
  release 1.0, Listed weaknesses, for what is known of each). Survivor 105
  has no proof.
- The interface checkers and the range assertions run on the RTL only, not
  at gate level.
- No bench run comes near the bounds that the interface states for the
  crossings (22 of 46 core cycles to the first configuration after a core
  reset, 29 of 43 to the first status transfer, 16 and 13 of 24 after
  hresetn's release), since the two clocks keep a fixed phase in the bench.
  Whether a round of phase ``core_reset_in_ahb_reset`` shows the fault that
  E1-8 names depends on the handshake's state when hresetn falls: 15 of its
  36 rounds catch it on the earlier patch.
- An event that meets a clear at the AHB side's capture edge is seen only by
  the bound ``sticky_status`` assertion (phase ``tag_clears_in_burst``); the
  ports do not show which capture met the clear.
- hresetn alone still changes the running core's configuration from its
  next CTU, and configuration writes still land in separate transfers
  (intra_sao interface).
- The flow's hold buffers (656, release 1.0's) keep 10 ps of hold margin for
  flat chip timing; ECO 1 adds none.

Sign-off
--------

Run 71 ran ``make eco1_signoff`` on a clean clone with an empty build
folder: every stage of release 1.0 and of the ECO, then ``signoff run
signoff/intra_sao_eco1.toml -j 7 --release`` (signoff/pending is empty),
then the project's own checks on the ECO. The clone was first of commit
0f8199c, whose make stopped at the ECO's views for want of the release's;
it was moved to b781f9c, which holds the fix, and every finished stage kept
its inputs. The verdict line::

    SIGNOFF PASS intra_sao_eco1: 31 passed; not applicable: antenna, levels, faults

The figures equal those of run 70 that runs/signoff.csv holds, and the
record check found them within its bounds: setup at SS +4.8 ps (func) and
+441 ps (shift), hold at FF +8.0 ps, clk port registers 23.7 ps from the
mean at SS (34 allowed), clock slew 34.3 ps of 60, IR drop 2.42% on VDD and
2.29% on VSS, 217.9 mW, 164,594 cells placed on 85,549 um2 of die. The own
checks all passed and refused their bad inputs. The lines of every check
are in the record "Release 1.1: clean-checkout sign-off of ECO 1".
