include = "signoff/sennar_fhp.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/route"
netlist = "build/syn"

[files]
synth = "$netlist/sennar_fhp.synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/sennar_fhp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sennar_fhp_shift.sdc"]

# MACROS

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# PORT DRIVERS AND LOADS

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SCAN PORTS AND SHIFT MODE
# The tester budget in shift mode is 3 ns of the 10 ns period on every port; in functional mode the scan ports
# get a fixed 0.28 ns.

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at byte addresses, so the two low address bits select nothing"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
to = ["u_regs.u_req_sync.sync_meta"]
reason = "request of the asynchronous four-phase register handshake, taken through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo*.rd_gray", "u_rx_fifo*.wr_gray", "u_tx_fifo*.rd_gray", "u_tx_fifo*.wr_gray",
        "u_rx_fifo*.u_rd_link.step", "u_rx_fifo*.u_wr_link.step", "u_tx_fifo*.u_rd_link.step", "u_tx_fifo*.u_wr_link.step",
        "u_rx_fifo*.u_rd_link.u_sync.sync_q", "u_rx_fifo*.u_wr_link.u_sync.sync_q",
        "u_tx_fifo*.u_rd_link.u_sync.sync_q", "u_tx_fifo*.u_wr_link.u_sync.sync_q",
        "u_symtime.u_strobe_sync.src_toggle", "u_symtime.u_strobe_sync.u_src_link.step",
        "u_symtime.u_strobe_sync.u_dst_link.step", "u_symtime.u_strobe_sync.u_src_link.u_sync.sync_q",
        "u_symtime.u_strobe_sync.u_dst_link.u_sync.sync_q",
        "u_underflow_sync*.src_toggle", "u_underflow_sync*.u_src_link.step", "u_underflow_sync*.u_dst_link.step",
        "u_underflow_sync*.u_src_link.u_sync.sync_q", "u_underflow_sync*.u_dst_link.u_sync.sync_q"]
reason = "Gray FIFO pointers, toggles and the Gray-coded reset handshake steps with their echoes, each bit through two flops"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.sync_meta", "u_core_reset_sync.sync_q"]
modes = ["func"]
reason = "the reset synchroniser of its domain, asserted at once and released through two flops"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_reset_sync.sync_meta", "u_tx_reset_sync.sync_q"]
modes = ["func"]
reason = "the reset synchroniser of its domain, asserted at once and released through two flops"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n*"]
to = ["u_rx_reset_sync*.sync_meta", "u_rx_reset_sync*.sync_q"]
modes = ["func"]
reason = "the reset synchroniser of its domain, asserted at once and released through two flops"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.sync_q", "u_rx_reset_sync*.sync_q", "u_tx_reset_sync.sync_q"]
reason = "each side's reset level is sent to the other side of every crossing, where it passes two flops"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo*.storage"]
to = ["u_ul_compress.fetch_data"]
reason = "FIFO words read only behind the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo*.storage"]
to = ["u_tx_lane*.frame_cycles", "u_tx_lane*.in_symbol", "u_tx_lane*.nibbles", "u_tx_lane*.underflow_q"]
reason = "FIFO words read only behind the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_symtime.held_time"]
to = ["u_symtime.cur_sym"]
reason = "symbol time held in the tx_clk domain at each strobe and taken only on the synchronised strobe toggle; strobes at least six core_clk cycles plus one tx_clk cycle apart leave it stable until taken"

[[crossing]]
scheme = "qualified"
from = ["reg_wr", "reg_addr", "reg_wdata"]
to = ["u_regs.write_q", "u_regs.word_q", "u_regs.wdata_q"]
reason = "held by the requester while reg_req is high, and taken only after the synchronised request"

[[crossing]]
scheme = "static"
from = ["u_regs.prbs_per_symbol"]
to = ["u_rx_lane*.last_element"]
reason = "PRBS_PER_SYMBOL may change only while the uplink is disabled and the lanes are idle, as the interface specification says"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n*", "tx_rst_n"]
reason = "beyond its synchroniser a reset port reaches its domain's logic only through the asynchronous clear of the synchroniser's flops, which asserts the domain reset at once while its release is synchronous; in test mode the synchroniser is bypassed to the port"

# OUTLINE
# The floorplan derives a square core at 52% starting utilization of the netlist: 270.0 um of core and a die
# 274.32 um a side for release 1.1, under the ceiling of the limits.

[[goal]]
figure = "die_area_um2"
max = 75252

# HAND-OFF VIEWS
# The committed views must equal the ones that make handoff builds from the layout.

[[rebuilt]]
committed = "views/sennar_fhp.lef"
built = "build/handoff/sennar_fhp.lef"

[[rebuilt]]
committed = "views/sennar_fhp_*.lib"
built = "build/handoff/sennar_fhp_*.lib"

# Damaged views, planted in the built views of a release run: the abstract and Liberty checks must fail on
# each with their own verdict line.

[[fault]]
name = "view_pin_moved"
build = "scripts/view_faults.sh pin_moved build/handoff/sennar_fhp.lef build/handoff/sennar_fhp.lef"
command = "make handoff-check-lef"
says = "FAIL pins"
needs = ["build/handoff/layout/final.def"]
release = true

[[fault]]
name = "view_supply_m8"
build = "scripts/view_faults.sh supply_m8 build/handoff/sennar_fhp.lef build/handoff/sennar_fhp.lef"
command = "make handoff-check-lef"
says = "FAIL pins"
needs = ["build/handoff/layout/final.def"]
release = true

[[fault]]
name = "view_no_m7"
build = "scripts/view_faults.sh no_m7 build/handoff/sennar_fhp.lef build/handoff/sennar_fhp.lef"
command = "make handoff-check-lef"
says = "FAIL M7"
needs = ["build/handoff/layout/final.def"]
release = true

[[fault]]
name = "view_whole_obstruction"
build = "cp build/handoff/abstract_whole.lef build/handoff/sennar_fhp.lef"
command = "make handoff-check-lef"
says = "FAIL M7"
needs = ["build/handoff/layout/final.def"]
release = true

[[fault]]
name = "view_fast_as_slow"
build = "cp build/handoff/sennar_fhp_func_FF.lib build/handoff/sennar_fhp_func_SS.lib"
command = "make handoff-check-liberty HANDOFF_CHECK_VIEW=func_SS"
says = "differ by more than 1.0 ps"
needs = ["build/handoff/sennar_fhp_func_SS.lib", "build/handoff/sennar_fhp_func_FF.lib"]
release = true

[[fault]]
name = "view_writer_tables"
build = "cp build/handoff/raw/sennar_fhp_func_SS.lib build/handoff/sennar_fhp_func_SS.lib"
command = "make handoff-check-liberty HANDOFF_CHECK_VIEW=func_SS"
says = "differ by more than 1.0 ps"
needs = ["build/handoff/sennar_fhp_func_SS.lib", "build/handoff/raw/sennar_fhp_func_SS.lib"]
release = true

[[fault]]
name = "view_arc_raised"
build = "scripts/view_faults.sh arc_raised build/handoff/sennar_fhp_func_SS.lib build/handoff/sennar_fhp_func_SS.lib"
command = "make handoff-check-liberty HANDOFF_CHECK_VIEW=func_SS"
says = "1 differ by more than 1.0 ps"
needs = ["build/handoff/sennar_fhp_func_SS.lib"]
release = true

[[fault]]
name = "view_index_shifted"
build = "scripts/view_faults.sh index_shifted build/handoff/sennar_fhp_func_SS.lib build/handoff/sennar_fhp_func_SS.lib"
command = "make handoff-check-liberty HANDOFF_CHECK_VIEW=func_SS"
says = "differ by more than 1.0 ps"
needs = ["build/handoff/sennar_fhp_func_SS.lib"]
release = true

[[fault]]
name = "view_tree_raised"
build = "scripts/view_faults.sh tree_raised build/handoff/sennar_fhp_func_SS.lib build/handoff/sennar_fhp_func_SS.lib"
command = "make handoff-check-liberty HANDOFF_CHECK_VIEW=func_SS"
says = "1 differ by more than 1.0 ps"
needs = ["build/handoff/sennar_fhp_func_SS.lib"]
release = true

[[fault]]
name = "view_through_raised"
build = "scripts/view_faults.sh through_raised build/handoff/sennar_fhp_func_SS.lib build/handoff/sennar_fhp_func_SS.lib"
command = "make handoff-check-liberty HANDOFF_CHECK_VIEW=func_SS"
says = "1 differ by more than 1.0 ps"
needs = ["build/handoff/sennar_fhp_func_SS.lib"]
release = true

[[rebuilt]]
committed = "views/constraints/sennar_fhp_*.sdc"
built = "build/handoff/constraints/sennar_fhp_*.sdc"

# SEQUENCE CLEAR
# Without the sequence clear that DL_ENABLE makes in the parser, test=dl_format must fail.

[[fault]]
patch = "tests/directed/revert_seq_clear.patch"
fails = "bench"
