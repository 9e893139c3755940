intra_sao release 1.2
=====================

Release 1.2 is ECO 1 of release 1.0 (intra_sao specification, ECO 1: the
status path) with the AHB slave's data phase mended at the end of the AHB
reset: the same flat L-shaped ASAP7 hard block at 680 ps, with the same pins,
abstract and floorplan as release 1.0. It replaces releases 1.0 and 1.1 for
chip integration; what changes for the integrator is in the intra_sao
integration notes, Changes with ECO 1.

The release commit is ca0017d: run 74 built every stage from a clean clone
with ``make eco1_signoff`` and signed the ECO off with ``--release`` (see
Sign-off below). The commits after it change no input of any stage.

What changed from release 1.1
-----------------------------

- A transfer that a master starts in the first or second hclk cycle after
  hresetn's release is done, as AHB-Lite requires. Release 1.1 answered it
  with OKAY and dropped it (a write was lost, a read returned 0), since its
  AHB reset, two edges late behind the synchroniser, held the address phase
  (intra_sao design review, E1-10). The slave now takes address phases
  during the AHB reset, and a read or write whose data phase meets the
  reset's last edge waits one cycle with ahb_hreadyout low and ends after
  the reset (intra_sao specification, ECO 1: AHB reset synchroniser).
- ahb_hreadyout is now driven through gates from the slave's registers and
  the synchroniser's last stage, with no path from a pin; its output delay
  at SS is in the Liberty views.
- For the integrator the rule of release 1.1, that no transfer may be
  addressed to the block in the first two hclk cycles after the release, is
  gone. The other rules of release 1.1 stand: rst_n low for at least 24
  core cycles at power-up with hclk running, and the first configuration
  after a core reset within 46 core cycles of its end.

What changed from release 1.0 is release 1.1's list (intra_sao release 1.1
notes, What changed from release 1.0) with the first-cycles rule replaced by
the item above.

The layout is release 1.0's routed database with a scripted ECO stage:
105 cells added and 88 removed, none moved or resized, 363 nets
rerouted on M1 to M7, no router DRC marker. The abstract
(views/eco1/intra_sao.lef) equals release 1.0's byte for byte.

Views
-----

The small views are kept in views/eco1/ and the sign-off command compares
each with the one just built. The large ones are built into
build/intra_sao_eco1/views/ and are given by size and SHA-256 as built by
run 74. They equal those of run 73's build byte for byte but the GDS, which
carries the time of writing in its headers, so its checksum is that of run
74's build.

============  =========================================  ===========  ================================================================
view          file                                       bytes        SHA-256
============  =========================================  ===========  ================================================================
GDS           build/intra_sao_eco1/views/intra_sao.gds   275,380,164  bd1db01ac776d501c084fc0d48a59a3fc2389da2a2cccde26c4bef11c69b70be
netlist       build/intra_sao_eco1/views/intra_sao.v      22,507,107  acce1c27fac70317e67be9adb8dcba906b28e5c73a47359413cbeed5cae19487
SPEF          build/intra_sao_eco1/views/intra_sao.spef  254,228,233  4b60fb09861de9f79da20724a46c5780e50903692e0096acf9b59491b028ad37
LEF abstract  views/eco1/intra_sao.lef                       207,015  d6a7f3737b12df6d51220c6114e5ed25cc8b055bccf69d7027ce19c112045ec7
Liberty, SS   views/eco1/intra_sao_slow.lib                2,655,472  1dfdd3e625c422aef8e52a16ee82c62fbdd4fb3d67184d1a27403bb453516e39
Liberty, FF   views/eco1/intra_sao_fast.lib                2,585,177  370a7c503ba35938ee20cd09aa393a2110076a14641bd98cb416d1b89f8d178e
SDC, func     views/eco1/intra_sao_func.sdc                    7,164  0b2aef94a0b428f1c758ddda2f59ef609b2071667ed170e38dcdcb07ea83c3c3
SDC, shift    views/eco1/intra_sao_shift.sdc                   6,496  8d3350be425780251368e8700d6677eddbaf8a3c05199b69e1933e3f072efc5d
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
  survivors 28, 106 and 109, release 1.0's 28, 104 and 107 (intra_sao
  release 1.0, Listed weaknesses, for what is known of each). Survivor 106
  has no proof.
- The interface checkers and the range assertions run on the RTL only, not
  at gate level. The bench's own checks of phase ``ahb_first_cycles`` ran on
  the routed netlist in the sign-off command's gate-level runs.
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
- A data phase that the registers' power-up state leaves is dropped at the
  first reset edge after an idle bus cycle. The RTL bench starts registers
  at 0 or X; the sign-off command's gate-level runs start the routed
  netlist's registers at ones and at three random draws, and whether a draw
  left a data phase pending was not read. The four-state check shows the
  outputs known after reset.
- hresetn alone still changes the running core's configuration from its
  next CTU, and configuration writes still land in separate transfers
  (intra_sao interface).
- The flow's hold buffers (656, release 1.0's) keep 10 ps of hold margin for
  flat chip timing; ECO 1 adds none.
- The sign-off command's rtl check does not pair 39 of sao_statistics'
  class_mask registers on this ECO, though that unit is release 1.0's logic
  unchanged and release 1.1's runs paired them. The ECO's configuration
  lists class_mask and rowbuf_op_write_data as retimed, so what they feed
  rests on the check's random runs; the flow's equivalence check proves the
  routed netlist equal to the patched RTL (make eco1_equiv).

Sign-off
--------

Run 74 ran ``make eco1_signoff`` on a clean clone with an empty build
folder: every stage of release 1.0 and of the ECO, then ``signoff run
signoff/intra_sao_eco1.toml -j 7 --release`` (signoff/pending is empty),
then the project's own checks on the ECO. The clone was first of commit
5bc5503, whose ECO configuration would have failed the rtl check; it was
moved to ca0017d, which changes only that configuration, and every finished
stage kept its inputs. The verdict line::

    SIGNOFF PASS intra_sao_eco1: 31 passed; not applicable: antenna, levels, faults

The figures equal those of run 73 that runs/signoff.csv holds, and the
record check found them within its bounds: setup at SS +4.8 ps (func) and
+462 ps (shift), hold at FF +8.0 ps, clk port registers 23.7 ps from the
mean at SS (34 allowed), clock slew 34.3 ps of 60, IR drop 2.42%, 217.9 mW,
164,603 cells placed on 85,549 um2 of die. The gate-level runs ran phase
``ahb_first_cycles`` on the routed netlist. The own checks all passed and
refused their bad inputs. The lines of every check are in the record
"Release 1.2: ECO 1's data phase at the end of the AHB reset".
