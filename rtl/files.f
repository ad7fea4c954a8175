rtl/reset_sync.sv
rtl/sync_cell.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/round_robin_pick.sv
rtl/register_port.sv
rtl/register_file.sv
rtl/ring_fetcher.sv
rtl/command_buffer.sv
rtl/slice_buffer.sv
rtl/descriptor_table.sv
rtl/record_parser.sv
rtl/reference_scoreboard.sv
rtl/session_scheduler.sv
rtl/completion_arbiter.sv
rtl/dispatch_crossbar.sv
rtl/vfe.sv
