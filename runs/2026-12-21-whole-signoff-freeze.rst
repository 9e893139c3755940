Whole sign-off on the freeze layout
===================================

Run 15 is a whole sign-off run,
``signoff run signoff/intra_sao.toml -j 6 --record``, on the layout of run 14
(the netlist of the RTL freeze, 9ce933c), with the configuration, bench and
RTL of commit b60950d. It started at 19:09 and had not ended 2 hours and 15
minutes later, when this record was written: the DRC deck (177 windows, 114
minutes) and the timing audit (over an hour at 175,000 cells) took most of
it. The routing, clocks, sdc, constrained and exceptions checks, the goals
and the record had not reported, so there is no verdict and no line in
runs/signoff.csv yet. What it had reported::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 110 s
    PASS  size         2 of 2 items passed, 137 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 213 s
    PASS  structure    7 of 7 items passed, 312 s
    PASS  coverage     3 of 3 items passed, 337 s
    PASS  placement    4 of 4 items passed, 392 s
    PASS  crossings    6 of 6 items passed, 988 s
    PASS  equiv        6 of 6 items passed, 1038 s
    PASS  lvs          7 of 7 items passed, 1863 s
    PASS  grid         7 of 7 items passed, 2654 s
    PASS  gatesim      24 of 24 items passed, 3060 s
    PASS  power        4 of 4 items passed, 3468 s
    PASS  macros       15 of 15 items passed, 3890 s
    PASS  electrical   13 of 13 items passed, 4080 s
    PASS  parasitics   3 of 3 items passed, 4096 s
    OPEN  slack        35 of 36 items passed, 4115 s
            fail setup/func/SS: -0.002431 ns (at least 0), src_data[140] to u_src_input.head_data[140]$_DFFE_PP_/D; 4 of 72333 endpoints miss, by 0.003286 ns in all [open: -78.2 ps worst setup slack at...
    PASS  corners      11 of 11 items passed, 4118 s
    FAIL  ir           0 of 2 items passed, 4340 s
            fail drop/VDD: 4.1989 % (at most 3), 29.4 mV at u_mode_ram.u_macro (6.76, 190.128)
            fail drop/VSS: 9.7383 % (at most 3), 68.2 mV at u_mode_ram.u_macro (6.76, 190.128)
    FAIL  rtl          5 of 6 items passed, 4373 s
            fail registers: 61 of 35523 registers' next states differ from the RTL: u_reference_builder.u_angular_predictor.u_predictor_dc.far_rows[0], u_reference_builder.u_angular_predictor.u_predict...
    PASS  mutants      2 of 2 items passed, 5739 s
    FAIL  drc          3 of 4 items passed, 6816 s
            fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (88.42, 61.16) in intra_sao, (53.00, 140.00) in intra_sao, (371.2...

Results
-------

* Function. The bench passes on the RTL (16 items), on the synthesized and
  on the routed netlist from three random starts and from all ones (gatesim,
  24 runs). Every unit's exact port intervals, the transform round trip and
  the CTU start, are checked in all of them, so both fixed latencies hold on
  the routed netlist. Coverage passed its bar (99.7% of lines and 98.5% of branches in the same
  check on the freeze RTL before the cost type change).
* Timing. Setup at SS in func misses by 2.4 ps on four input paths, from
  ``src_data`` through the port buffers to ``u_src_input.head_data``; every
  register-to-register path meets 680 ps. Hold is met in both modes (+4.9 ps
  at FF), and no pin is over its slew limit, so the scan enable fix of run 14
  holds.
* IR drop. VDD 4.20% and VSS 9.74% at the mode register file in the
  north-west corner, against 3%. The power is 215 mW at TT on the workload
  (3.2 W/mm2 over the L). The worst standard cells see 2.1% on VDD and 5.0%
  on VSS, at (12, 160) um. The VSS bump lattice starts half a pitch in (50 um
  from the west and south edges), so the west and north strips of the block
  lie 40 um and more from a VSS bump; the register file in that corner adds
  its own pin connection on top. The fix is in the grid and in the bump
  alignment with the chip, and needs a new run.
* RTL match. 61 bits of ``u_predictor_dc.far_rows`` have next states that
  differ between the routed netlist and the RTL as the command reads it,
  while the equivalence checker of the flow proved the same netlist equal to
  the RTL and the bench passes on both. Synthesis spreads the loads of
  the eight equal ``far_enable`` copies among them unevenly (15, 3, 8 and 2
  loads where the RTL gives each the same), which the proof cannot follow. A
  [[retimed]] entry for ``u_predictor_dc`` was added after this run, as the
  command's notes ask for registers that the flow's equivalence checker
  proves; a reading of the module by Yosys's front end against the RTL in
  Verilator (60,000 random cycles) found no difference. With that entry,
  ``signoff run --only rtl`` on the same netlist passed (7 of 7 items, 3,484
  s; 706 of 107,910 compare points rest on 20,000 random cycles).

Open items from this run stand in signoff/pending with these figures.

The run never ended: the machine's session stopped it after about three
hours, before the routing, clocks, sdc, constrained and exceptions checks
reported. Run 19, in the record "Whole sign-off, recorded", is the first that
ended.
