Whole sign-off, first attempt
=============================

Run 10 started the whole sign-off command on the layout of run 8
(``signoff run signoff/intra_sao.toml -j 4``) at the end of the session and
was stopped after 37 minutes, before its timing, power, IR-drop, DRC,
gate-simulation, RTL-match and mutant checks had reported. Memory stayed
under 23 GB of 47 at 178,000 placed cells. What it reported::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  size         2 of 2 items passed, 96 s
    N/A   antenna      the kit has no antenna rules
    FAIL  structure    5 of 6 items passed, 227 s
            fail unread_input: 9 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0], ahb_hwdata[24], ...
    PASS  placement    4 of 4 items passed, 253 s
    PASS  bench        16 of 16 items passed, 495 s
    PASS  coverage     3 of 3 items passed, 602 s
    FAIL  crossings    2 of 3 items passed, 633 s
            fail unlisted/func: 106 crossings with no [[crossing]] entry: u_ahb_registers.config_ack (clk) to u_ahb_registers.u_config_ack_sync.stage_0 (hclk), ...
    PASS  grid         7 of 7 items passed, 650 s
    PASS  equiv        6 of 6 items passed, 1470 s
    PASS  lvs          7 of 7 items passed, 1582 s

Both failures are missing entries in the configuration, not faults of the
design. The AHB slave serves SEQ like NONSEQ and has no field in
HWDATA[31:24], so those nine inputs are unread by design. The 106 crossings
are the configuration and status handshakes: request and acknowledge through
two-flop synchronisers, and the held words that the other side takes when
the synchronised request arrives. We added one [[allow]] entry and three
[[crossing]] entries (synchroniser, and qualified for the held words) to the
configuration after this run; the structure and crossings checks have not
been run on them yet.
