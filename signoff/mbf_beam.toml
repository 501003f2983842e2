# ============================================================================
# mbf_beam.toml : sign-off configuration of the beam partition
# ============================================================================

include = "signoff/mbf_beam.limits.toml"
design  = "designs/mbf_beam.json"

[files]
synth = "build/mbf_beam/synth.v"
def   = "build/mbf_beam/final.def"
gds   = "build/mbf_beam/final.gds"

# Faults planted in the SRAM models, and the clock gate and grid read checks, which look inside the design
[[extra_bench]]
top      = "mbf_inside_tb"
files    = ["rtl/top/apb_regs.sv", "rtl/top/cfg_bridge.sv", "rtl/top/emit_port.sv", "rtl/top/lb_bank.sv",
            "rtl/top/lb_sched.sv", "rtl/top/lb_writer.sv", "rtl/top/lb_xbar.sv", "rtl/top/mbf_top.sv",
            "rtl/top/mbist_ctrl.sv", "rtl/top/pos_port.sv", "rtl/top/tap_ctrl.sv", "tb/mbf_tb.sv", "tb/mbf_inside_tb.sv"]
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

# Port budgets, derived in the specification from the top's paths
[[timing.port]]
name      = ["*"]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

[[timing.port]]
name      = ["pos_*", "smp_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["xb_req_*", "row_floor*", "cfg_*", "bist_*", "rst_n", "pin_rst_n"]
modes     = ["func", "bist"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = ["xb_rsp*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 4.348]
output_ns = [0.0, 4.348]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/mbf_beam/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mbf_beam/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/mbf_beam/bist.sdc"]

# Asynchronous inputs
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "the top's core reset after its rst_sync: asserted asynchronously, released on clk and timed as data by its input delay"

# Ports that the partition never reads
[[allow]]
what   = "unread_input"
names  = ["pos_data[24]", "pos_data[25]", "pos_data[26]", "pos_data[27]",
          "pos_data[28]", "pos_data[29]", "pos_data[30]", "pos_data[31]"]
reason = "reserved bits of the position word, ignored by the partition"

[[allow]]
what   = "unread_input"
names  = ["xb_rsp0_data[30]", "xb_rsp0_data[31]", "xb_rsp0_data[62]", "xb_rsp0_data[63]",
          "xb_rsp1_data[30]", "xb_rsp1_data[31]", "xb_rsp1_data[62]", "xb_rsp1_data[63]"]
reason = "bits 31:30 and 63:62 of a line-buffer word hold no pixel and return as 0"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the reset bypass of test mode lies in the top, which drives rst_n and pin_rst_n from their ports"

# Scan added after placement
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location"

# Full-load power at the typical corner, fed over the TopMetal1 supply pins
[power]
mode     = "func"
corner   = "typ_1p20V_25C"
workload = "test=workload"
