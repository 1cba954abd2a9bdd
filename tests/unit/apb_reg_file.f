../../rtl/sync_cell.sv
../../rtl/reset_sync.sv
../../rtl/clock_gate.sv
../../rtl/apb_bridge.sv
../../rtl/reg_file.sv
apb_reg_file_tb.sv
