tests/unit/llist/linked_list_tb.sv
rtl/linked_list.sv
rtl/enqueue.sv
rtl/free_list.sv
rtl/vfifo_manager.sv
rtl/dequeue.sv
rtl/sram_bank_256x256.sv
rtl/sram_link_256x32.sv
tb/macros/fakeram7_256x256.v
tb/macros/fakeram7_256x32.v
