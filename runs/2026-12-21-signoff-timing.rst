Sign-off timing on run 8
========================

Run 11 ran the sign-off command's timing, structure and crossing checks on
the routed layout of run 8 (``signoff run signoff/intra_sao.toml --only
timing,structure,crossings -j 4``), the part that the first whole run had not
reached. It took 91 minutes, most of them in the exception and constraint
audit at 178,000 cells. What it reported::

    PASS  structure    7 of 7 items passed, 103 s
    PASS  crossings    6 of 6 items passed, 297 s
    FAIL  electrical   8 of 13 items passed, 1923 s
            fail slew/func/SS: 49 pins over; worst rebuffer32703/A 0.5173 ns (at most 0.32), u_recon_store_access.read_data[34]$_DFFE_PP_/SE 0.5172 ns (at most 0.32)
            fail port_buffers: 87 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[10], ahb_haddr[11], ahb_haddr[1], ahb_haddr[2] and 82 more
    FAIL  slack        35 of 36 items passed, 1937 s
            fail setup/func/SS: -0.072965 ns (at least 0), u_reference_builder.u_angular_predictor.u_predictor_dc.groups[11][1]$_DFF_P_/QN to u_reference_builder.u_angular_predictor.u_predictor_dc.dc_cr[9]$_DFFE_PP_/D; 2631 of 68751 endpoints miss, by 69.06 ns in all
    PASS  corners      11 of 11 items passed, 1937 s
    PASS  exceptions   3 of 3 items passed, 5478 s
    PASS  constrained  19 of 19 items passed, 5480 s
    PASS  clocks       16 of 16 items passed, 5480 s
    FAIL  sdc          20 of 21 items passed, 5481 s
            fail input_delay/func: hresetn: no [[timing.port]] gives input_ns (the SDC has [0, 1] ns against the mean clock arrival at SS)

The configuration entries added after the first whole run hold: structure
and crossings pass. Hold passes in both modes at FF (+0.7 ps), and the
command's setup figure (-73.0 ps) lies within 4 ps of the flow's own after
the ECO (-76.3 ps).

Causes and fixes
----------------

* Slew. Every pin over the limit lies on the scan enable tree. The SDC holds
  scan_en by case analysis in func, so the flow's design-rule repair passed
  over the constant nets, while the command judges their slew in every mode.
  The clock tree and ECO stages now lift the case analysis on scan_en while
  they repair design rules.
* Port buffers. The flow had no port buffers; 87 ports met logic directly.
  Placement now starts with buffer_ports (with the test controls let free
  for it), and scan stitching gives each scan port its own buffer, since
  those ports join their chains only then.
* Setup. The paths are those that the flow reports: the predictor's DC sums,
  the Hadamard cost stages and the statistics trees. They are mended in the
  RTL (record "Timing in the RTL").
* sdc. The hresetn item is the listed limit entry (signoff/pending).
