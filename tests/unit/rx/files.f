rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/clock_mux_cell.sv
rtl/clock_switch_cell.sv
rtl/sram_2clk_64x64.sv
rtl/reset_control.sv
rtl/rx_clock_mux.sv
rtl/rx_capture.sv
rtl/elastic_buffer.sv
tb/macros/fakeregfile_64x64.v
tests/unit/rx/asap7_cells.sv
tests/unit/rx/rx_unit_tb.sv
