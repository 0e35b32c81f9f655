rtl/burst_parser.sv
rtl/cell_cutter.sv
tests/unit/parser/parser_tb.sv
