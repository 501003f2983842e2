# ============================================================================
# mbf_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/mbf_top.limits.toml"
design  = "design.json"

# A top of over 100,000 placed instances on 10 mm2: every tool gets twice its time
patience = 2

[files]
synth = "build/mbf_top/synth.v"
def   = "build/mbf_top/final.def"
gds   = "build/mbf_top/final.gds"

# Hardened partition, placed four times
[[macro]]
name  = "mbf_beam"
lef   = "build/mbf_beam/mbf_beam.lef"
gds   = "build/mbf_beam/final.gds"
lib   = { slow = "build/mbf_beam/mbf_beam_slow.lib", typical = "build/mbf_beam/mbf_beam_typ.lib", fast = "build/mbf_beam/mbf_beam_fast.lib" }

# Faults planted in the SRAM models, and the clock gate and grid read checks, which look inside the design
[[extra_bench]]
top      = "mbf_inside_tb"
files    = ["tb/mbf_tb.sv", "tb/mbf_inside_tb.sv"]
plusargs = ["+test=bist_fault +fail_mask=aa4 +faults=2:sa1:5:17,5:sa0:500:40,7:cf1:40:9:5,9:sa1:3:60,11:sa0:509:0",
            "+test=bist_fault +fail_mask=141 +faults=0:sa0:511:63,6:sa1:0:0,8:sa1:200:31",
            "+test=idle",
            "+test=enables",
            "+test=partial +pattern=beams23",
            "+test=orders",
            "+test=order_errors",
            "+test=jumps",
            "+test=orders +video_hold=10:0:5:2560",
            "+test=orders +video_hold=16:0:16:768",
            "+test=orders +video_hold=14:128:11:1920",
            "+test=limit_grid",
            "+test=late_jump",
            "+test=late_jump +jump=frame",
            "+test=bist_reset",
            "+test=late_band",
            "+test=late_band +gap_base=8",
            "+test=row_switch",
            "+test=switch_file +grid_file=tests/cases/switch/grid_q0.hex +shift=0 +latency_limit=18",
            "+test=switch_file +grid_file=tests/cases/switch/grid_q8.hex +shift=1 +latency_limit=15"]

# Scan ports outside shift carry nothing: half the core period
[[timing.port]]
name      = ["scan_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 4.348]
output_ns = [0.0, 4.348]

# The kit's DRC runs its main rules. The extra rules are left out, as a release of over 10,000 cells leaves
# them, because on this die they run for over an hour on one core.
[decks]
extra_rules = false

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/mbf_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mbf_top/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/mbf_top/bist.sdc"]

# Crossings between clk, pclk and tck, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req", "u_cfg.ack", "u_mbist.all_done_q", "u_mbist.busy", "u_mbist.done_q", "u_mbist.fail_q", "u_mbist.run_ack", "u_tap.run_req"]
modes  = ["func", "bist"]
reason = "four-phase request and acknowledge of the APB and BIST crossings, and the BIST status bits, each through a two-flop cdc_sync. The TAP captures the status only while the core reset, synchronized beside it, is high, because a core reset clears it"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_index", "u_apb.req_strb", "u_apb.req_wdata", "u_apb.req_write"]
modes  = ["func", "bist"]
reason = "APB command loaded with the request and held without reset until the next access starts, read by the core as its synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.ack_rdata", "u_cfg.ack_err"]
modes  = ["func", "bist"]
reason = "read data and error loaded before the acknowledge rises and held without reset until the next access starts, taken by the APB side while its synchronized acknowledge is high"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core_rst.g_pin.stage1"]
modes  = ["func", "bist"]
reason = "stage1 is cleared by the reset port and takes the two-flop result pin2, so the synchronized core reset asserts at once and releases on the same edge as the pin reset"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn", "test_rst_n"]
modes  = ["func", "bist"]
reason = "each reset port reaches only the flops of its own rst_sync"

[[crossing]]
scheme = "reset"
from   = ["u_core_rst.g_pin.stage1"]
modes  = ["func", "bist"]
reason = "the synchronized core reset, made again in pclk and tck by rst_sync and cdc_sync before the APB slave and the TAP use it"

# Ports that the top never reads
[[allow]]
what   = "unread_input"
names  = ["apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]"]
reason = "protection attributes are ignored: every register is open to every access type"

[[allow]]
what   = "unread_input"
names  = ["pos0_data[24]", "pos0_data[25]", "pos0_data[26]", "pos0_data[27]", "pos0_data[28]", "pos0_data[29]", "pos0_data[30]", "pos0_data[31]", "pos1_data[24]", "pos1_data[25]", "pos1_data[26]", "pos1_data[27]", "pos1_data[28]", "pos1_data[29]", "pos1_data[30]", "pos1_data[31]", "pos2_data[24]", "pos2_data[25]", "pos2_data[26]", "pos2_data[27]", "pos2_data[28]", "pos2_data[29]", "pos2_data[30]", "pos2_data[31]", "pos3_data[24]", "pos3_data[25]", "pos3_data[26]", "pos3_data[27]", "pos3_data[28]", "pos3_data[29]", "pos3_data[30]", "pos3_data[31]"]
reason = "reserved bits of the position word"

[[allow]]
what   = "unread_input"
names  = ["vid_data[30]", "vid_data[31]", "vid_data[62]", "vid_data[63]"]
reason = "bits 31:30 and 63:62 of a video beat hold no pixel and are not stored"

# Scan added after placement
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location"

# Fed over the supply taps, the block pins that the layout puts on TopMetal2, three on one edge and two on
# the other per rail
[power]
mode     = "func"
corner   = "typ_1p20V_25C"
workload = "test=workload"
