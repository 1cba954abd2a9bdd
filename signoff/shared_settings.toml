[[timing.macro_pin]]
name = ["u_frame_store.u_frame_ram*.u_macro/A_DOUT*", "u_time_walk.u_table_ram.u_macro/A_DOUT*"]
reason = "the memories' Liberty gives each read output a capacitance limit of 6.4e-14, a value in farads where picofarads are read, which no load meets; the SDC holds these pins to the intended 64 fF, and the flow reads copies of the Liberty with that limit"

[power]
mode = "func"
workload = "test=workload"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chain stitching and the test enable of inferred clock gates are added after the floorplan"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "hit_data[26]", "hit_data[27]", "hit_data[28]", "hit_data[29]", "hit_data[30]", "hit_data[31]", "hit_data[32]", "hit_data[33]", "hit_data[34]", "hit_data[35]", "hit_data[36]", "hit_data[37]", "hit_data[38]", "hit_data[39]", "hit_data[58]", "hit_data[59]", "hit_data[60]", "hit_data[61]", "hit_data[62]"]
reason = "byte-address bits and reserved hit-word fields that the specification ignores"

[[allow]]
what = "unread_input"
names = ["apb_enable"]
reason = "the APB bridge opens a transfer on the select of any phase and answers only once the core has acknowledged, so the access phase needs no decoding"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "core reset pin into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_bridge.u_reset_sync.stage1"]
modes = ["func"]
reason = "APB reset pin into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb_bridge.u_core_reset_sync.stage1"]
modes = ["shift"]
reason = "in test mode the core reset pin bypasses its synchronizer, and the APB side samples it through its own two-flop synchronizer of the core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_reg_file.ack"]
reason = "request and acknowledge of the four-phase register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
reason = "the synchronized core reset, sampled by the APB side through a two-flop synchronizer to refuse accesses while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.addr_hold", "u_apb_bridge.req_write", "u_apb_bridge.req_wdata"]
reason = "address, direction and write data are held while the request is up and are read only after the core has seen the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.ack_rdata", "u_reg_file.ack_err"]
reason = "read data and error are held while the acknowledge is up and are read only after the APB side has seen the synchronized acknowledge"

[[extra_bench]]
top = "final_read_tb"
files = ["tests/unit/final_read_tb.sv"]
plusargs = ["+test=short", "+test=short +gaps=20 +seed=3", "+test=random"]
