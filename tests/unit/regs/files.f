rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/reset_control.sv
rtl/skid_size.sv
rtl/event_counter.sv
rtl/apb_slave.sv
rtl/core_regs.sv
rtl/flow_control.sv
tests/unit/regs/regs_unit_tb.sv
