include = ["signoff/intra_sao_eco1.limits.toml", "signoff/power_sources.toml"]
design = "build/intra_sao_eco1/design.json"
patience = 3

[files]
# The release's synthesized netlist with the ECO's patch, since the layout keeps the release's logic outside it
synth = "build/intra_sao_eco1/synth_patched.v"
def = "build/intra_sao_eco1/final.def"
gds = "build/intra_sao_eco1/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 30 chains after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["hresetn"]
reason = "the AHB reset is asserted at any time and reaches only its two-flop synchroniser, whose output resets the AHB slave's registers at one edge"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous at the pin and passes a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_registers.config_ack", "u_ahb_registers.config_request", "u_ahb_registers.status_ack", "u_ahb_registers.status_request"]
reason = "request and acknowledge of the configuration and status handshakes, each through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_registers.reset_request", "u_ahb_registers.reset_ack"]
reason = "request and acknowledge of the core reset notice, a four-phase handshake, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.hold_control", "u_ahb_registers.hold_pic_width", "u_ahb_registers.hold_pic_height32", "u_ahb_registers.hold_lambda", "u_ahb_registers.hold_mode_cost"]
reason = "configuration words held stable while the request is up; the core takes them when the synchronised request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.hold_tag_error", "u_ahb_registers.hold_framing", "u_ahb_registers.hold_landed", "u_ahb_registers.hold_ctu_count", "u_ahb_registers.hold_bad_tag"]
reason = "status words held stable while the request is up; the AHB side takes them into the copies and into tag_error_sticky and framing_sticky when the synchronised request arrives"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave serves SEQ like NONSEQ, so HTRANS[0] is not needed, and no register has a field in HWDATA[31:24]"

# RETIMED
[[retimed]]
registers = ["u_reference_builder.u_angular_predictor.u_predictor_dc.far_enable*"]
reason = "the eight far_enable copies always hold one value, and synthesis spreads their loads among them unevenly (15, 3, 8 and 2 loads where the RTL gives each the same), which the proof cannot follow; the flow's equivalence checker proves the routed netlist equal to the RTL"

[[retimed]]
registers = ["u_sao_statistics.class_mask*", "u_sao_statistics.rowbuf_op_write_data*"]
reason = "the netlist names the 256 class_mask bits by word, pixel and bit, the RTL as one flat index, and the check pairs 39 of them by neither name nor behaviour on the mended ECO (run 73), though sao_statistics is release 1.0's logic unchanged and runs 70 and 71 paired them; eight rowbuf_op_write_data bits behind them then stay unproved with class_mask listed alone. The flow's equivalence checker proves the routed netlist equal to the patched RTL (make eco1_equiv)"

# ECO
[frozen]
start = "build/intra_sao/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The list is written by flow/eco_except.py (make eco1_except) from the build's figures.
except = [
    "_173247_",
    "_173258_",
    "_173259_",
    "_173266_",
    "_173269_",
    "_173271_",
    "_173302_",
    "_173310_",
    "_173311_",
    "_173312_",
    "_173313_",
    "_173314_",
    "_173326_",
    "_174197_",
    "_174198_",
    "_174199_",
    "_174200_",
    "_197485_",
    "_197486_",
    "_197668_",
    "_197669_",
    "_197670_",
    "_197671_",
    "_197753_",
    "_197754_",
    "_197755_",
    "_218253_",
    "_218254_",
    "_218255_",
    "_218256_",
    "_218265_",
    "_218266_",
    "_218471_",
    "_231011_",
    "_231012_",
    "_231024_",
    "_231050_",
    "_231100_",
    "_231209_",
    "_231210_",
    "_231211_",
    "_239803_",
    "_239806_",
    "_239807_",
    "_239808_",
    "_239810_",
    "_239811_",
    "_239812_",
    "_239813_",
    "_239853_",
    "_239854_",
    "rebuffer11635",
    "rebuffer11637",
    "rebuffer14467",
    "rebuffer14469",
    "rebuffer33058",
    "rebuffer33513",
    "rebuffer33514",
    "rebuffer33516",
    "rebuffer36572",
    "rebuffer36598",
    "rebuffer36599",
    "rebuffer37079",
    "rebuffer38238",
    "rebuffer39480",
    "rebuffer39481",
    "rebuffer7485",
    "remap40062",
    "remap40070",
    "remap40077",
    "remap40078",
    "remap40084",
    "remap40085",
    "remap40086",
    "remap40087",
    "remap40104",
    "remap40105",
    "remap40106",
    "remap40107",
    "remap40109",
    "remap40217",
    "u_ahb_registers.ahb_hreadyout$_SDFF_PP1_",
    "u_ahb_registers.clear_pending[0]$_SDFF_PP0_",
    "u_ahb_registers.clear_pending[1]$_SDFF_PP0_",
    "u_ahb_registers.framing_copy$_DFF_P_",
    "u_ahb_registers.hold_clear[0]$_SDFFE_PP0P_",
    "u_ahb_registers.hold_clear[1]$_SDFFE_PP0P_",
    "u_ahb_registers.tag_error_copy$_DFF_P_",
    "u_ahb_registers.address_taken$_SDFF_PP0_",
    "u_ahb_registers.data_ready$_DFFE_PP_",
    "u_ahb_registers.framing_sticky$_DFF_P_",
    "u_ahb_registers.reset_ack$_DFF_P_",
    "u_ahb_registers.reset_request$_DFFE_PP_",
    "u_ahb_registers.tag_error_sticky$_DFF_P_",
    "u_ahb_registers.u_hresetn_sync.stage_0$_DFF_P_",
    "u_ahb_registers.u_hresetn_sync.stage_1$_DFF_P_",
    "u_ahb_registers.u_reset_ack_sync.stage_0$_DFF_P_",
    "u_ahb_registers.u_reset_ack_sync.stage_1$_DFF_P_",
    "u_ahb_registers.u_reset_request_sync.stage_0$_DFF_P_",
    "u_ahb_registers.u_reset_request_sync.stage_1$_DFF_P_",
]
reason = "the cells of the changed cones that the ECO removes (the sticky-bit clears, the old status copies, the ahb_hreadyout register and their gates) and the twelve registers it adds (the sticky bits, the core reset notice with its two synchronisers, the hresetn synchroniser, address_taken and data_ready), which join the hclk and clk trees at existing leaves"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/eco1/intra_sao.lef"
built = "build/intra_sao_eco1/views/intra_sao.lef"

[[rebuilt]]
committed = "views/eco1/intra_sao_*.lib"
built = "build/intra_sao_eco1/views/intra_sao_*.lib"

[[rebuilt]]
committed = "views/eco1/intra_sao_*.sdc"
built = "build/intra_sao_eco1/views/intra_sao_*.sdc"

# GOALS OF THE ECO
# Intra_sao specification, ECO 1: Size of the ECO. The 433 cells of the synthesised patch cones
# and 68 for repair and hold buffers.
[[goal]]
figure = "cells_added"
max = 501

# Every other cell is locked while the ECO places, so only the listed exceptions may move: the 88
# removed cells and the 12 new registers.
[[goal]]
figure = "cells_moved"
max = 100

# Recorded without a bound: how far the router spreads into neighbouring wires is not derived.
[[goal]]
figure = "nets_rerouted"
