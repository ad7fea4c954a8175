localparam int SESSIONS = 16;
localparam int LINKS = 8;
localparam int MAX_FRAMES = 6144;
localparam int READ_LATENCY = 40;

// Items that can stand between the slice buffer and the north ports (one crossbar stage and two
// register stages on each of the eight links, and the slice buffer read), so READ_POINTER may pass
// a frame while that many of its slice items have not yet been taken.
localparam int POINTER_SLACK = 32;

// Frames of a session may still appear this long after its disable is acknowledged, or after the
// failing beat of its read is taken, since the design decided on them earlier.
localparam int STOP_GRACE = 48;

localparam bit [1:0] SLOT_EMPTY = 2'd0;
localparam bit [1:0] SLOT_PENDING = 2'd1;
localparam bit [1:0] SLOT_DECODED = 2'd2;

// REGISTER MAP
localparam bit [11:0] IDENTITY = 12'h000;
localparam bit [11:0] CONFIG = 12'h004;
localparam bit [11:0] AXI_CONTROL = 12'h008;
localparam bit [11:0] STRAY_COUNT = 12'h00C;
localparam bit [11:0] AXI_ERROR = 12'h010;
localparam bit [11:0] RING_BASE_LOW = 12'h00;
localparam bit [11:0] RING_BASE_HIGH = 12'h04;
localparam bit [11:0] RING_SIZE = 12'h08;
localparam bit [11:0] WRITE_POINTER = 12'h0C;
localparam bit [11:0] READ_POINTER = 12'h10;
localparam bit [11:0] WRITEBACK_LOW = 12'h14;
localparam bit [11:0] WRITEBACK_HIGH = 12'h18;
localparam bit [11:0] CONTROL = 12'h1C;
localparam bit [11:0] STATUS = 12'h20;

// MEMORY
logic [255:0] memory [bit [34:0]];
int line_records [bit [34:0]];
int line_command [bit [34:0]];

// READ CHANNEL
int axi_id = 0;
int ar_stall_percent = 0;
int r_gap_percent = 0;
bit [39:0] burst_address [$];
int burst_beats [$];
longint burst_due [$];
int burst_fault [$];
int burst_fault_session [$];
logic [255:0] beat_data [$];
int beat_index = 0;
bit [39:0] slow_low = 0;
bit [39:0] slow_high = 0;
int slow_cycles = 0;
int read_fault_kind = 0;          // armed fault: 1 SLVERR, 2 DECERR on the last beat, 3 wrong ID
int read_fault_session = 0;
bit [39:0] read_fault_low = 0;
bit [39:0] read_fault_high = 0;
bit [39:0] watch_low = 0;
bit [39:0] watch_high = 0;
int watch_reads = 0;

// WRITE CHANNEL
int aw_stall_percent = 0;
int w_stall_percent = 0;
int b_delay_max = 0;
bit [39:0] aw_address [$];
bit [3:0] aw_id [$];
bit [255:0] w_data [$];
bit [31:0] w_strobe [$];
int writes_open = 0;
int wdata_open = 0;
longint b_due [$];
bit [3:0] b_id [$];
bit [1:0] b_resp [$];
int write_fault_kind = 0;         // armed fault: 1 SLVERR, 2 wrong ID
int write_fault_session = -1;
int b_hold_session = -1;          // write responses of this session are held back
int b_hold_cycles = 600;
int writeback_log [$];            // session of every write-back, in order

// PORT REGISTERS OF THE BENCH
logic arready_q = 0;
logic rvalid_q = 0;
logic [3:0] rid_q = 0;
logic [255:0] rdata_q = 0;
logic [1:0] rresp_q = 0;
logic rlast_q = 0;
logic awready_q = 0;
logic wready_q = 0;
logic bvalid_q = 0;
logic [3:0] bid_q = 0;
logic [1:0] bresp_q = 0;
logic [7:0] work_ready_q = 0;
logic [7:0] cpl_valid_q = 0;
logic [255:0] cpl_data_q = 0;

// STABILITY OF THE DESIGN'S OUTPUTS
bit ar_waiting = 0;
bit [63:0] ar_waiting_value = 0;
bit aw_waiting = 0;
bit [63:0] aw_waiting_value = 0;
bit w_waiting = 0;
bit [288:0] w_waiting_value = 0;
bit [7:0] link_waiting = 0;
bit [127:0] link_waiting_item [LINKS];

// DECODE CORES
int ready_percent = 100;          // chance that a link is ready in a cycle
bit [7:0] link_stall = 0;         // links held not ready by the test
int cpl_gap_percent = 0;
int completion_delay_min = 20;
int completion_delay_max = 60;
bit [15:0] hold_sessions = 0;     // completions of these sessions are held back
bit [31:0] core_queue_word [LINKS][$];
longint core_queue_due [LINKS][$];
bit [31:0] stray_queue [LINKS][$];
int decode_error_session = -1;    // the next slice of this session completes with an error status
bit [7:0] decode_error_status = 8'h01;
longint last_completion_cycle [SESSIONS];

// FRAME TABLE
int frame_count = 0;
int f_session [MAX_FRAMES];
bit [511:0] f_command [MAX_FRAMES];
bit [15:0] f_pointer [MAX_FRAMES];
bit f_malformed [MAX_FRAMES];
bit f_issued [MAX_FRAMES];
bit f_dead [MAX_FRAMES];
bit f_abandoned [MAX_FRAMES];
longint f_issue_cycle [MAX_FRAMES];
bit [7:0] f_header_links [MAX_FRAMES];
int f_broadcasts [MAX_FRAMES];
int f_ref_total [MAX_FRAMES];
bit [127:0] f_ref_items [MAX_FRAMES][8];
bit [127:0] f_slice_seen [MAX_FRAMES];
int f_slices_sent [MAX_FRAMES];
bit f_split_done [MAX_FRAMES];
bit [34:0] f_first_line [MAX_FRAMES];
int f_lines_needed [MAX_FRAMES];
int f_lines_got [MAX_FRAMES];
bit [259:0] f_lines [MAX_FRAMES];
bit [1:0] f_command_lines [MAX_FRAMES];
longint f_loaded_cycle [MAX_FRAMES];

// SESSION MODEL
bit s_enabled [SESSIONS];
bit s_stopping [SESSIONS];
longint s_stop_cycle [SESSIONS];
bit s_error [SESSIONS];
longint s_error_cycle [SESSIONS];
int s_decode_error [SESSIONS];    // 0 clear, 1 set, 2 unknown
int s_frames [SESSIONS][$];
int s_epoch [SESSIONS];           // index of the first frame of the current enable
int s_issue [SESSIONS];           // index of the next frame to issue
int s_open [SESSIONS];            // oldest frame that may still send slices
int s_link_next [SESSIONS][LINKS];
int s_link_frame [SESSIONS][LINKS];
int s_link_refs [SESSIONS][LINKS];
bit [1:0] slot_state [SESSIONS][8];
bit [4:0] slot_picture [SESSIONS][8];
int slot_count [SESSIONS][8];
bit [63:0] descriptor_table [SESSIONS][32];
bit [31:0] busy [SESSIONS];
int in_cores [SESSIONS];
int pending_slices [SESSIONS];
bit [15:0] s_start [SESSIONS];
bit s_writeback_seen [SESSIONS];
bit [15:0] s_last_writeback [SESSIONS];
bit writeback_order_on = 0;
bit writeback_waiting [SESSIONS];             // a release not yet written back
bit [15:0] writeback_target [SESSIONS];
longint writeback_since [SESSIONS];
int writeback_passed [SESSIONS][SESSIONS];    // writes of each other session since then
bit [15:0] s_last_pointer [SESSIONS];
int stray_count = 0;
int issue_log [$];
int frames_splitting = 0;

// FIGURES
bit item_window = 0;
longint item_cycles = 0;
longint item_eighths = 0;        // a broadcast item counts an eighth on each link
int stall_run = 0;
int longest_stall = 0;
bit read_window = 0;
longint read_cycles = 0;
longint read_beats = 0;

// HOST
bit [39:0] h_ring_base [SESSIONS];
int h_ring_field [SESSIONS];
int h_ring_entries [SESSIONS];
bit [39:0] h_writeback [SESSIONS];
bit [39:0] h_record_low [SESSIONS];
bit [39:0] h_record_next [SESSIONS];
bit h_programmed [SESSIONS];
bit h_enabled [SESSIONS];
int h_time_slice [SESSIONS];
bit [15:0] h_write_pointer [SESSIONS];
bit [15:0] h_seen_pointer [SESSIONS];
int h_pending [SESSIONS][$];
int h_in_ring [SESSIONS][$];
bit feeder_on = 0;
int feeder_batch = 6;
int feeder_interval = 16;

// STREAM GENERATOR
bit [4:0] g_slot_picture [SESSIONS][8];
bit [7:0] g_slot_valid [SESSIONS];
int g_next_picture [SESSIONS];
int picture_pool = 32;
bit [15:0] g_frame_number [SESSIONS];

// REGISTER PORT
logic reg_req_q = 0;
logic reg_write_q = 0;
logic [11:0] reg_addr_q = 0;
logic [31:0] reg_wdata_q = 0;
bit register_busy = 0;
int reg_reset_epoch = 0;
int core_reset_epoch = 0;
realtime last_ack_time = 0;
bit reg_ack_before = 0;
int core_reset_reg_edges = 0;
int core_running_reg_edges = 0;
int register_hold = 0;
int reg_edges = 0;
longint core_release_cycle = 0;
