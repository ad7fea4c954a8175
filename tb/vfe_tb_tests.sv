// COMMON STEPS
static task automatic reset_start();
  core_rst_n = 0;
  reg_rst_n = 0;
  fork
    begin
      #(10 * reg_period);
      reg_rst_n = 1;
    end
    begin
      #(40 * core_period);
      core_rst_n = 1;
    end
  join
  core_cycles(16);
endtask

static task automatic finish_run();
  core_cycles(20);
  if (error_count == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
  $finish;
endtask

static function automatic void back_pressure(int level);
  ready_percent = level == 0 ? 100 : level == 1 ? 80 : 55;
  ar_stall_percent = level == 0 ? 0 : level == 1 ? 20 : 45;
  r_gap_percent = level == 0 ? 0 : level == 1 ? 15 : 35;
  aw_stall_percent = level == 0 ? 0 : level == 1 ? 30 : 60;
  w_stall_percent = level == 0 ? 0 : level == 1 ? 30 : 60;
  b_delay_max = level == 0 ? 0 : level == 1 ? 10 : 40;
  cpl_gap_percent = level == 0 ? 0 : level == 1 ? 15 : 40;
endfunction

static task automatic start_traffic(int first, int count, int frames, int level);
  back_pressure(level);
  for (int s = first; s < first + count; s++) begin
    session_start(s, 4 + (s % 3), 1 + (s % 3));
    queue_stream(s, frames, 1, 16, 3, 25);
  end
  feeder_on = 1;
  fork
    feeder();
  join_none
endtask

// A read that stays open over a reset of the other domain must still return the register.
static task automatic background_read();
  bit [31:0] value;
  register_read(IDENTITY, value);
  if (value != 32'h5646_4531)
    fail($sformatf("a read of IDENTITY held over a reset returned %08h", value));
endtask

static task automatic wait_frame_issued(int frame, int limit, string what);
  int waited;
  waited = 0;
  while (!f_issued[frame] && waited < limit) begin
    @(posedge core_clk);
    waited++;
  end
  if (!f_issued[frame]) begin
    report_stuck();
    fail($sformatf("%s: %s did not issue within %0d cycles", what, frame_text(frame), limit));
  end
endtask

static task automatic wait_idle(int s, string what);
  bit [31:0] value;
  int tries;
  tries = 0;
  do begin
    core_cycles(40);
    register_read(session_register(s, STATUS), value);
    tries++;
  end while (value[1:0] != 0 && tries < 100);
  if (value[1:0] != 0)
    fail($sformatf("%s: session %0d never became idle, STATUS %03h", what, s, value));
endtask

static task automatic wait_axi_error(bit [7:0] expected, string what);
  bit [31:0] value;
  int tries;
  tries = 0;
  do begin
    core_cycles(40);
    register_read(AXI_ERROR, value);
    tries++;
  end while ((value[7:0] & 8'hF3) != expected && tries < 80);
  if ((value[7:0] & 8'hF3) != expected)
    fail($sformatf("%s: AXI_ERROR reads %02h, expected %02h", what, value[7:0], expected));
endtask

static function automatic bit read_outstanding_in(bit [39:0] low, bit [39:0] high);
  for (int n = 0; n < burst_address.size(); n++)
    if (burst_address[n] < high && burst_address[n] + 40'(32 * burst_beats[n]) > low)
      return 1;
  return 0;
endfunction

static function automatic real per_item();
  return item_eighths == 0 ? 1.0e9 : real'(item_cycles) * 8.0 / real'(item_eighths);
endfunction

// WORKLOAD
static task automatic test_workload();
  real cycles_per_beat;
  real cycles_per_item;
  bit started;
  bit supplied;
  longint first;
  writeback_order_on = 1;
  set_axi_control(9, 40);
  completion_delay_min = 16;
  completion_delay_max = 48;
  for (int s = 0; s < SESSIONS; s++)
    session_start(s, 4, 1 + (s % 4));
  // each stream keeps its own slice count, from 4 to 24
  for (int s = 0; s < SESSIONS; s++)
    queue_stream(s, 40, 4 + 4 * (s % 6), 4 + 4 * (s % 6), 3, 15);
  feeder_batch = 6;
  feeder_interval = 8;
  feeder_on = 1;
  fork
    feeder();
  join_none

  // The figures are taken while the workload is sustained: from the moment every stream has
  // commands in its ring until the host has placed the last frame of some stream.
  do begin
    @(posedge core_clk);
    started = 1;
    for (int s = 0; s < SESSIONS; s++)
      if (s_frames[s].size() == s_epoch[s])
        started = 0;
  end while (!started);
  item_window = 1;
  read_window = 1;
  first = cycle;
  do begin
    @(posedge core_clk);
    supplied = 1;
    for (int s = 0; s < SESSIONS; s++)
      if (h_pending[s].size() == 0)
        supplied = 0;
  end while (supplied);
  item_window = 0;
  read_window = 0;
  note($sformatf("sustained from cycle %0d to %0d, %0d frames issued by then", first, cycle, issue_log.size()));

  wait_quiet(200000, "workload");
  feeder_on = 0;
  check_all_done("workload");
  cycles_per_beat = read_beats == 0 ? 1.0e9 : real'(read_cycles) / real'(read_beats);
  cycles_per_item = per_item();
  note($sformatf("%0d frames, %0d read beats in %0d cycles with a beat due, %0.1f work items in %0d window cycles",
                 issue_log.size(), read_beats, read_cycles, real'(item_eighths) / 8.0, item_cycles));
  $display("FIGURE cycles_per_read_beat %0.4f", cycles_per_beat);
  $display("FIGURE cycles_per_work_item %0.4f", cycles_per_item);
  if (cycles_per_beat > 1.0)
    fail($sformatf("cycles_per_read_beat %0.4f is over its limit of 1.0", cycles_per_beat));
  if (cycles_per_item > 2.0)
    fail($sformatf("cycles_per_work_item %0.4f is over its limit of 2.0", cycles_per_item));
endtask

// LATENCY
// Kind 0 unblocks on a reference, kind 1 on a reused picture whose earlier frame leaves the cores,
// kind 2 on the last of two references. The unblocking completion arrives alone.
static task automatic latency_case(int s, int kind, int slot, inout longint worst);
  int first;
  int blocker;
  int waiter;
  int waited;
  int other;
  longint latency;
  other = (slot + 3) % 8;
  if (!h_enabled[s])
    session_start(s, 4, 1);
  if (kind == 2) begin
    first = make_frame(s, 20, 0, 8'(1 << other), 2, 0);
    host_submit(s, first);
    wait_quiet(5000, "latency");
  end
  hold_sessions[s] = 1'b1;
  case (kind)
    0: begin
      blocker = make_frame(s, 1, 0, 8'(1 << slot), 1, 0);
      waiter = make_frame(s, 2, 8'(1 << slot), 0, 2, 16);
    end
    1: begin
      blocker = make_frame(s, 3, 0, 0, 1, 0);
      waiter = make_frame(s, 3, 0, 8'(1 << slot), 2, 0);
    end
    default: begin
      blocker = make_frame(s, 5, 0, 8'(1 << slot), 1, 48);
      waiter = make_frame(s, 6, 8'(1 << slot) | 8'(1 << other), 0, 3, 32);
    end
  endcase
  host_place(s, blocker);
  host_place(s, waiter);
  doorbell(s);
  waited = 0;
  while (!(f_split_done[blocker] && frame_loaded(waiter)) && waited < 4000) begin
    @(posedge core_clk);
    waited++;
  end
  if (waited >= 4000)
    fail($sformatf("latency: the records of %s were never loaded", frame_text(waiter)));
  core_cycles(150);
  if (f_issued[waiter])
    fail($sformatf("latency: %s issued while blocked", frame_text(waiter)));
  hold_sessions[s] = 1'b0;
  wait_frame_issued(waiter, 2000, "latency");
  latency = f_issue_cycle[waiter] - last_completion_cycle[s];
  note($sformatf("unblock latency %0d cycles: session %0d, kind %0d, slot %0d", latency, s, kind, slot));
  if (latency > worst)
    worst = latency;
  wait_quiet(5000, "latency");
endtask

static task automatic test_latency();
  longint worst;
  worst = 0;
  completion_delay_min = 4;
  completion_delay_max = 4;
  latency_case(0, 0, 0, worst);
  latency_case(15, 0, 7, worst);
  latency_case(6, 2, 3, worst);
  latency_case(9, 1, 5, worst);
  latency_case(3, 0, 4, worst);
  latency_case(12, 2, 6, worst);
  latency_case(10, 1, 1, worst);
  latency_case(0, 0, 2, worst);
  check_all_done("latency");
  $display("FIGURE unblock_latency_cycles %0d", worst);
  if (worst > 15)
    fail($sformatf("unblock_latency_cycles %0d is over its limit of 15", worst));
endtask

// BACK-PRESSURE
static task automatic test_backpressure();
  writeback_order_on = 1;
  set_axi_control(5, 40);
  picture_pool = 12;
  completion_delay_min = 1;
  completion_delay_max = 300;
  back_pressure(2);
  for (int s = 0; s < 8; s++) begin
    session_start(s, 4 + (s % 3), 1 + (s % 3));
    queue_stream(s, 14, 1, 20, 3, 20);
  end
  feeder_on = 1;
  fork
    feeder();
    begin
      core_cycles(2500);
      link_stall = 8'h24;
      core_cycles(800);
      link_stall = 8'h00;
      core_cycles(1500);
      link_stall = 8'hFF;
      core_cycles(400);
      link_stall = 8'h00;
      hold_sessions = 16'h0009;
      core_cycles(600);
      hold_sessions = 16'h0000;
    end
  join_none
  wait_quiet(300000, "back-pressure");
  feeder_on = 0;
  back_pressure(0);
  check_all_done("back-pressure");
endtask

// REGISTERS
static task automatic check_register_map();
  bit [11:0] unmapped [6];

  // global registers with the request held long after the acknowledge
  register_hold = 12;
  register_expect(IDENTITY, 32'h5646_4531, 32'hFFFF_FFFF, "IDENTITY");
  register_expect(IDENTITY | 12'h003, 32'h5646_4531, 32'hFFFF_FFFF, "IDENTITY at byte address 3");
  register_expect(CONFIG, 32'd16, 32'h0000_001F, "CONFIG");
  register_expect(AXI_CONTROL, 32'h0000_2800, 32'h0000_FF0F, "AXI_CONTROL after reset");
  register_expect(STRAY_COUNT, 0, 32'h0000_FFFF, "STRAY_COUNT after reset");
  register_expect(AXI_ERROR, 0, 32'h0000_00F3, "AXI_ERROR after reset");
  register_write(IDENTITY, 32'h0);
  register_write(CONFIG, 32'h0);
  register_expect(IDENTITY, 32'h5646_4531, 32'hFFFF_FFFF, "IDENTITY after a write");
  register_expect(CONFIG, 32'd16, 32'h0000_001F, "CONFIG after a write");
  register_write(AXI_CONTROL, 32'hFFFF_FFFF);
  register_expect(AXI_CONTROL, 32'h0000_FF0F, 32'h0000_FF0F, "AXI_CONTROL written with ones");
  register_write(AXI_CONTROL | 12'h002, 32'h0000_2806);
  register_expect(AXI_CONTROL, 32'h0000_2806, 32'h0000_FF0F, "AXI_CONTROL written at byte address 2");
  set_axi_control(0, 40);
  register_hold = 0;

  unmapped[0] = 12'h014;
  unmapped[1] = 12'h0FC;
  unmapped[2] = 12'h500;
  unmapped[3] = 12'hFFC;
  unmapped[4] = 12'h124;
  unmapped[5] = 12'h4FC;
  foreach (unmapped[n]) begin
    register_write(unmapped[n], 32'hFFFF_FFFF);
    register_expect(unmapped[n], 32'h0, 32'hFFFF_FFFF, "unmapped address");
  end

  // every session's registers, all written before any is read back, so that no two alias
  for (int s = 0; s < SESSIONS; s++) begin
    register_write(session_register(s, RING_BASE_LOW), 32'h5A5A_5A7F ^ (32'(s) << 8));
    register_write(session_register(s, RING_BASE_HIGH), 32'hFFFF_FF30 + 32'(s));
    register_write(session_register(s, RING_SIZE), 32'(s));
    register_write(session_register(s, WRITEBACK_LOW) | 12'h001, 32'h1234_5673 ^ (32'(s) << 4));
    register_write(session_register(s, WRITEBACK_HIGH), 32'h0000_0090 + 32'(s));
    register_write(session_register(s, CONTROL), 32'(s) << 8);
    register_write(session_register(s, WRITE_POINTER), 32'h0000_1000 + 32'(s) * 32'h111);
  end
  for (int s = 0; s < SESSIONS; s++) begin
    register_expect(session_register(s, RING_BASE_LOW), (32'h5A5A_5A7F ^ (32'(s) << 8)) & 32'hFFFF_FFC0,
                    32'hFFFF_FFFF, "RING_BASE_LOW");
    register_expect(session_register(s, RING_BASE_HIGH), 32'h30 + 32'(s), 32'h0000_00FF, "RING_BASE_HIGH");
    register_expect(session_register(s, RING_SIZE), 32'(s), 32'h0000_000F, "RING_SIZE");
    register_expect(session_register(s, WRITEBACK_LOW), 32'h1234_5673 ^ (32'(s) << 4), 32'hFFFF_FFFC,
                    "WRITEBACK_LOW");
    register_expect(session_register(s, WRITEBACK_HIGH), 32'h90 + 32'(s), 32'h0000_00FF, "WRITEBACK_HIGH");
    register_expect(session_register(s, CONTROL), 32'(s) << 8, 32'h0000_0F01, "CONTROL");
    register_expect(session_register(s, WRITE_POINTER), 32'h0000_1000 + 32'(s) * 32'h111, 32'h0000_FFFF,
                    "WRITE_POINTER");
    register_write(session_register(s, WRITE_POINTER), 32'h0);
  end
  register_write(session_register(14, READ_POINTER), 32'h0000_1234);
  register_expect(session_register(14, READ_POINTER), 32'h0, 32'hFFFF_FFFF, "READ_POINTER after a write");
  register_expect(session_register(14, STATUS), 32'h0, 32'h0000_01F7, "STATUS of an idle session");
endtask

// ERRORS
static task automatic test_errors();
  int frame;
  int bad;
  bit [39:0] low;
  check_register_map();
  completion_delay_min = 10;
  completion_delay_max = 40;

  session_start(0, 4, 2);
  queue_stream(0, 600, 2, 10, 2, 20);
  feeder_on = 1;
  fork
    feeder();
  join_none

  // MALFORMED COMMANDS
  for (int s = 1; s <= 5; s++) begin
    session_start(s, s == 5 ? 2 : 4, 1);
    host_place(s, random_frame(s, 2, 6, 2, 100));
    host_place(s, random_frame(s, 2, 6, 2, 0));
    doorbell(s);
  end
  for (int s = 1; s <= 5; s++) begin
    while (s_issue[s] < s_frames[s].size())
      core_cycles(50);
  end
  core_cycles(300);
  for (int s = 1; s <= 5; s++) begin
    case (s)
      1: bad = make_frame(s, 9, 0, 1, 3, 0, 8'h02);
      2: bad = make_frame(s, 9, 0, 1, 0, 0);
      3: bad = make_frame(s, 9, 0, 1, 129, 0);
      4: bad = make_frame(s, 9, 0, 1, 3, 0, 8'h01, 8);
      default: bad = make_frame(s, 9, 0, 1, 255, 16, 8'h81);
    endcase
    host_place(s, bad);
    host_place(s, random_frame(s, 2, 4, 0, 100));
    doorbell(s);
  end
  core_cycles(2000);
  for (int s = 1; s <= 5; s++) begin
    status_expect(s, 1, 0, 1, 1, 32'h0000_00F6, "after a malformed command");
    check_session_done(s, "after a malformed command");
  end
  for (int s = 1; s <= 5; s++) begin
    session_disable(s);
    wait_idle(s, "disable after an error");
    status_expect(s, 0, 0, 0, 0, 32'h0000_0007, "disable after an error");
  end
  session_program(1, 4, ring_base_of(1));
  session_enable(1, 1);
  host_place(1, random_frame(1, 3, 5, 0, 100));
  host_place(1, random_frame(1, 3, 5, 1, 0));
  doorbell(1);

  // AXI READ ERRORS
  for (int s = 6; s <= 8; s++) begin
    session_start(s, 4, 1);
    frame = make_frame(s, 4, 0, 1, 6, 0);
    low = command_records(f_command[frame]);
    read_fault_low = s == 7 ? h_ring_base[s] : low;
    read_fault_high = s == 7 ? h_ring_base[s] + 40'(64 * h_ring_entries[s]) : low + 40'(64 * 6);
    read_fault_kind = s - 5;
    read_fault_session = s;
    host_submit(s, frame);
    wait_axi_error({4'(s), 4'b0001}, "AXI read error");
    status_expect(s, 1, 0, 1, 2, 32'h0000_00F6, "AXI read error");
    // writes to the other global registers leave AXI_ERROR alone
    register_write(STRAY_COUNT, 32'h0);
    stray_count = 0;
    set_axi_control(0, 40);
    register_expect(AXI_ERROR, {24'h0, 4'(s), 4'b0001}, 32'h0000_00F3, "AXI_ERROR after other global writes");
    register_write(AXI_ERROR, 32'h0);
    register_expect(AXI_ERROR, 32'h0, 32'h0000_00F3, "AXI_ERROR after a write");
  end
  for (int s = 6; s <= 8; s++) begin
    session_disable(s);
    wait_idle(s, "disable after an AXI error");
    status_expect(s, 0, 0, 0, 0, 32'h0000_0007, "disable after an AXI error");
  end

  // Record reads fail at random moments of session 0's traffic, which must go on in order.
  for (int n = 0; n < 24; n++) begin
    int s;
    s = n % 2 == 0 ? 6 : 8;
    session_program(s, 4, ring_base_of(s));
    session_enable(s, 1);
    core_cycles(random_range(0, 300));
    frame = make_frame(s, 5'(n), 0, 1, random_range(2, 12), 16 * random_range(0, 3));
    read_fault_low = command_records(f_command[frame]);
    read_fault_high = read_fault_low + 40'(64 * command_slices(f_command[frame]));
    read_fault_kind = 1 + n % 3;
    read_fault_session = s;
    host_submit(s, frame);
    wait_axi_error({4'(s), 4'b0001}, "AXI read error in traffic");
    register_write(AXI_ERROR, 32'h0);
    session_disable(s);
    wait_idle(s, "disable after an AXI error");
  end
  session_program(6, 4, ring_base_of(6));
  session_enable(6, 1);
  host_place(6, random_frame(6, 3, 5, 0, 100));
  doorbell(6);

  // AXI WRITE ERRORS
  for (int s = 9; s <= 10; s++) begin
    session_start(s, 4, 1);
    write_fault_session = s;
    write_fault_kind = s - 8;
    host_place(s, random_frame(s, 2, 4, 0, 100));
    host_place(s, random_frame(s, 2, 4, 1, 0));
    doorbell(s);
    wait_axi_error({4'(s), 4'b0010}, "AXI write error");
    host_place(s, random_frame(s, 2, 4, 1, 0));
    doorbell(s);
    core_cycles(400);
    status_expect(s, 1, 0, 0, 0, 32'h0000_0007, "AXI write error");
    register_write(AXI_ERROR, 32'h0);
  end

  // THE FIRST ERROR NAMES THE SESSION
  session_start(11, 4, 1);
  session_start(12, 4, 1);
  write_fault_session = 11;
  write_fault_kind = 1;
  host_submit(11, random_frame(11, 2, 4, 0, 100));
  wait_axi_error(8'hB2, "first AXI error");
  frame = make_frame(12, 4, 0, 1, 5, 16);
  read_fault_low = command_records(f_command[frame]);
  read_fault_high = read_fault_low + 40'(64 * 5);
  read_fault_kind = 1;
  read_fault_session = 12;
  host_submit(12, frame);
  wait_axi_error(8'hB3, "second AXI error");
  status_expect(12, 1, 0, 1, 2, 32'h0000_00F6, "second AXI error");
  register_write(AXI_ERROR, 32'h0);

  // DECODE STATUS
  // Each of three sessions gets one completion whose status has a single bit set.
  session_start(13, 4, 1);
  for (int n = 0; n < 3; n++) begin
    int s;
    s = n == 0 ? 13 : n == 1 ? 9 : 10;
    decode_error_session = s;
    decode_error_status = n == 0 ? 8'h80 : n == 1 ? 8'h01 : 8'h10;
    host_place(s, random_frame(s, 2, 4, 0, 100));
    host_place(s, random_frame(s, 2, 4, 1, 0));
    doorbell(s);
    while (s_decode_error[s] != 1)
      core_cycles(10);
  end
  wait_quiet(40000, "errors");
  feeder_on = 0;
  status_expect(13, 1, 0, 0, 0, 32'h0000_0007, "decode error");
  status_expect(9, 1, 0, 0, 0, 32'h0000_0007, "decode error");
  status_expect(10, 1, 0, 0, 0, 32'h0000_0007, "decode error");
  status_expect(0, 1, 0, 0, 0, 32'h0000_0007, "no decode error");
  check_all_done("errors");

  // STRAY COMPLETIONS
  register_write(STRAY_COUNT, 32'h0);
  stray_count = 0;
  for (int k = 0; k < 5; k++)
    inject_stray(k, 14);
  for (int k = 5; k < 8; k++)
    inject_stray(k, 0);
  wait_quiet(1000, "stray completions");
  core_cycles(20);
  register_write(AXI_ERROR, 32'h0);
  register_expect(STRAY_COUNT, 32'd8, 32'h0000_FFFF, "STRAY_COUNT");
  register_write(STRAY_COUNT, 32'h0);
  stray_count = 0;
  register_expect(STRAY_COUNT, 32'd0, 32'h0000_FFFF, "STRAY_COUNT after a write");
  for (int k = 0; k < LINKS; k++)
    for (int n = 0; n < 8200; n++)
      inject_stray(k, 14 + (n % 2));
  wait_quiet(80000, "stray completions");
  core_cycles(20);
  register_expect(STRAY_COUNT, 32'h0000_FFFF, 32'h0000_FFFF, "STRAY_COUNT saturated");
  register_write(STRAY_COUNT, 32'h0);
  stray_count = 0;

  // Strays reach no slot: a frame that references slot 0 of session 13 still waits for its picture.
  hold_sessions[13] = 1'b1;
  frame = make_frame(13, 21, 0, 8'h01, 2, 0);
  bad = make_frame(13, 22, 8'h01, 0, 2, 0);
  host_place(13, frame);
  host_place(13, bad);
  doorbell(13);
  while (!f_split_done[frame])
    core_cycles(10);
  core_cycles(200);
  for (int k = 0; k < LINKS; k++)
    inject_stray(k, 12);
  core_cycles(200);
  if (f_issued[bad])
    fail("a frame issued on a stray completion");
  hold_sessions[13] = 1'b0;
  wait_quiet(5000, "errors");
  check_all_done("errors");
endtask

// REVIEW CASES
// Two sessions with the same time slice and only ready frames must issue in alternating runs of
// that many frames. With one-frame runs the first two frames may go either way, while the other
// session's commands are still being fetched.
static task automatic time_slice_case(int first, int second, int time_slice, int frames, int slices);
  int order [$];
  int counts [2];
  int run;
  int skip;
  run = time_slice == 0 ? 1 : time_slice;
  skip = run == 1 ? 2 : 0;
  session_start(first, 4, time_slice);
  session_start(second, 4, time_slice);
  for (int n = 0; n < frames; n++)
    host_place(first, make_frame(first, 5'(n), 0, 8'(1 << n), slices, 16 * (n % 4)));
  for (int n = 0; n < frames; n++)
    host_place(second, make_frame(second, 5'(n), 0, 8'(1 << n), slices, 16 * (n % 4)));
  issue_log.delete();
  doorbell(first);
  doorbell(second);
  wait_quiet(20000, "time slices");
  foreach (issue_log[n])
    if (f_session[issue_log[n]] == first || f_session[issue_log[n]] == second)
      order.push_back(f_session[issue_log[n]]);
  if (order.size() != 2 * frames) begin
    fail($sformatf("time slices: %0d frames of sessions %0d and %0d issued, expected %0d", order.size(), first,
                   second, 2 * frames));
    return;
  end
  // the runs alternate until one session has issued all its frames
  counts[0] = 0;
  counts[1] = 0;
  for (int n = 0; n < 2 * frames && counts[0] < frames && counts[1] < frames; n++) begin
    if (n >= skip && order[n] != (((n - skip) / run) % 2 == 0 ? order[skip] : first + second - order[skip]))
      fail($sformatf("time slices of %0d frames: frame %0d of the issue order is of session %0d, order %p",
                     run, n, order[n], order));
    counts[order[n] == first ? 0 : 1]++;
  end
endtask

static task automatic test_stream();
  int frame;
  int previous;
  int earlier [SESSIONS];
  int later [SESSIONS];
  int staged_early;
  bit [15:0] pointer;
  int big;
  int short_frame;

  // IPPP with the next frame staged while its predecessor waits for decode
  completion_delay_min = 150;
  completion_delay_max = 250;
  session_start(2, 4, 2);
  previous = make_frame(2, 0, 0, 8'h01, 6, 0);
  host_place(2, previous);
  for (int n = 1; n < 8; n++)
    host_place(2, make_frame(2, 5'(n), 8'h01, 8'h01, 6, 16 * (n % 4)));
  host_place(2, make_frame(2, 8, 8'h01, 8'h02, 3, 0));
  host_place(2, make_frame(2, 9, 8'h03, 8'h00, 3, 16));
  host_place(2, make_frame(2, 10, 8'h02, 8'h01, 3, 32));
  host_place(2, make_frame(2, 11, 8'h03, 8'h04, 3, 48));
  host_place(2, make_frame(2, 12, 8'h07, 8'h00, 3, 0));
  doorbell(2);
  wait_quiet(60000, "IPPP stream");
  staged_early = 0;
  for (int n = s_epoch[2] + 1; n < s_frames[2].size(); n++)
    if (f_loaded_cycle[s_frames[2][n]] >= 0 && f_loaded_cycle[s_frames[2][n]] < f_issue_cycle[s_frames[2][n - 1]])
      staged_early++;
  note($sformatf("IPPP stream: %0d of %0d frames had their records loaded before their predecessor issued",
                 staged_early, s_frames[2].size() - s_epoch[2] - 1));

  // 128 slices and 1 slice at record offsets 0 to 48
  completion_delay_min = 10;
  completion_delay_max = 30;
  session_start(3, 4, 1);
  host_place(3, make_frame(3, 1, 0, 8'h01, 128, 0));
  host_place(3, make_frame(3, 2, 0, 8'h02, 128, 16));
  host_place(3, make_frame(3, 3, 0, 8'h04, 1, 0));
  host_place(3, make_frame(3, 4, 0, 8'h08, 1, 16));
  host_place(3, make_frame(3, 5, 8'h03, 8'h10, 128, 48));
  host_place(3, make_frame(3, 6, 0, 8'h20, 1, 32));
  host_place(3, make_frame(3, 7, 8'h30, 8'h40, 127, 16));
  host_place(3, make_frame(3, 8, 0, 8'h80, 2, 48));
  doorbell(3);
  wait_quiet(20000, "slice counts");

  // a reused picture waits until its earlier frame has left the cores
  session_start(4, 4, 1);
  hold_sessions[4] = 1'b1;
  previous = make_frame(4, 7, 0, 8'h02, 4, 0);
  frame = make_frame(4, 7, 0, 8'h04, 3, 16);
  host_place(4, previous);
  host_place(4, frame);
  doorbell(4);
  while (!(f_split_done[previous] && frame_loaded(frame)))
    core_cycles(10);
  core_cycles(400);
  if (f_issued[frame])
    fail("a frame that reuses a picture issued while the earlier frame was in the cores");
  hold_sessions[4] = 1'b0;
  wait_quiet(5000, "picture reuse");

  // a picture that an earlier frame references is busy too
  hold_sessions[4] = 1'b1;
  previous = make_frame(4, 9, 8'h04, 8'h00, 4, 0);
  frame = make_frame(4, 7, 0, 8'h08, 2, 0);
  host_place(4, previous);
  host_place(4, frame);
  doorbell(4);
  while (!(f_split_done[previous] && frame_loaded(frame)))
    core_cycles(10);
  core_cycles(400);
  if (f_issued[frame])
    fail("a frame that writes a referenced picture issued while the referencing frame was in the cores");
  hold_sessions[4] = 1'b0;
  wait_quiet(5000, "picture reuse");

  // the same in every session at once, each with its own slot
  for (int s = 0; s < SESSIONS; s++)
    if (!h_enabled[s])
      session_start(s, 4, 1);
  hold_sessions = 16'hFFFF;
  for (int s = 0; s < SESSIONS; s++) begin
    earlier[s] = make_frame(s, 29, 0, 8'(1 << (s % 8)), 3, 0);
    later[s] = make_frame(s, 29, 0, 8'h00, 2, 16);
    host_place(s, earlier[s]);
    host_place(s, later[s]);
    doorbell(s);
  end
  for (int s = 0; s < SESSIONS; s++)
    while (!f_split_done[earlier[s]])
      core_cycles(10);
  core_cycles(400);
  for (int s = 0; s < SESSIONS; s++)
    if (f_issued[later[s]])
      fail($sformatf("session %0d reused a picture while its earlier frame was in the cores", s));
  hold_sessions = 16'h0000;
  wait_quiet(10000, "picture reuse");

  // time slices of four frames, then of one frame (time_slice 0 acts as 1)
  time_slice_case(5, 6, 4, 8, 4);
  time_slice_case(8, 9, 0, 6, 24);

  // READ_POINTER stays until every record of the frame has been read for splitting
  session_start(7, 4, 1);
  big = make_frame(7, 1, 0, 8'h01, 128, 16);
  host_submit(7, big);
  wait_frame_issued(big, 3000, "read pointer");
  link_stall = 8'hFF;

  // quiet sessions go idle at once while another session's split is held at the links
  for (int s = 0; s < SESSIONS; s++)
    if (s != 7)
      session_disable(s);
  core_cycles(100);
  for (int s = 0; s < SESSIONS; s++)
    if (s != 7) begin
      status_expect(s, 0, 0, 0, 0, 32'h0000_0007, "disabled while another session splits");
      session_restart(s, 1);
      register_expect(session_register(s, CONTROL), 32'h1, 32'h0000_0001, "enabled while another session splits");
    end
  core_cycles(1000);
  read_pointer(7, pointer);
  if (pointer != s_start[7])
    fail("READ_POINTER passed a frame whose slices were held at the links");
  link_stall = 8'h00;
  while (f_slices_sent[big] < 60)
    core_cycles(1);
  link_stall = 8'hFF;
  core_cycles(600);
  read_pointer(7, pointer);
  if (pointer != s_start[7])
    fail("READ_POINTER passed a frame with 68 slices still to send");
  link_stall = 8'h00;
  wait_quiet(5000, "read pointer");

  // and passes a frame whose records have all been read while its items wait at the links
  short_frame = make_frame(7, 2, 0, 8'h02, 4, 16);
  link_stall = 8'hFF;
  host_submit(7, short_frame);
  wait_frame_issued(short_frame, 3000, "read pointer");
  core_cycles(200);
  read_pointer(7, pointer);
  if (pointer != s_start[7] + 16'd2)
    fail("READ_POINTER stayed on a frame whose records had all been read");
  link_stall = 8'h00;
  wait_quiet(5000, "read pointer");
  check_all_done("review cases");
endtask

// SESSION DISABLE
static task automatic test_disable();
  int frame;
  int first;
  int filled [SESSIONS];
  int waiting [SESSIONS];
  completion_delay_min = 10;
  completion_delay_max = 30;

  // completions outstanding
  session_start(3, 4, 1);
  hold_sessions[3] = 1'b1;
  first = make_frame(3, 1, 0, 8'h01, 8, 0);
  host_place(3, first);
  host_place(3, make_frame(3, 2, 8'h01, 8'h01, 8, 16));
  host_place(3, make_frame(3, 3, 8'h01, 8'h01, 8, 32));
  doorbell(3);
  while (!f_split_done[first])
    core_cycles(10);
  core_cycles(200);
  session_disable(3);
  status_expect(3, 0, 1, 0, 0, 32'h0000_0007, "disabled with completions outstanding");
  register_write(session_register(3, CONTROL), 32'h0000_0101);
  register_expect(session_register(3, CONTROL), 32'h0, 32'h0000_0001, "enable written while draining");
  status_expect(3, 0, 1, 0, 0, 32'h0000_0007, "enable written while draining");
  register_write(session_register(3, RING_BASE_LOW), 32'h1234_5600);
  register_expect(session_register(3, RING_BASE_LOW), h_ring_base[3][31:0], 32'hFFFF_FFFF, "RING_BASE_LOW written while draining");
  core_cycles(300);
  status_expect(3, 0, 1, 0, 0, 32'h0000_0007, "still draining");
  hold_sessions[3] = 1'b0;
  while (in_cores[3] > 0)
    core_cycles(10);
  core_cycles(100);
  status_expect(3, 0, 0, 0, 0, 32'h0000_0007, "idle after the last completion");
  inject_stray(1, 3);
  inject_stray(4, 3);
  wait_quiet(1000, "stale completions");
  core_cycles(20);
  register_expect(STRAY_COUNT, 32'(stray_count), 32'h0000_FFFF, "completions after the drain are stray");

  // slots are empty after a disable, so a frame that references one waits
  session_program(3, 4, ring_base_of(3) + 40'h4_0000);
  register_expect(session_register(3, RING_BASE_LOW), h_ring_base[3][31:0], 32'hFFFF_FFFF, "RING_BASE_LOW written while idle");
  session_enable(3, 1);
  frame = make_frame(3, 4, 8'h01, 8'h00, 2, 0);
  host_submit(3, frame);
  core_cycles(1500);
  if (f_issued[frame])
    fail("a frame issued on a slot filled before the disable");
  session_disable(3);
  wait_idle(3, "disable with a blocked frame");
  session_program(3, 4, ring_base_of(3));
  session_enable(3, 2);
  for (int n = 0; n < 6; n++)
    host_place(3, random_frame(3, 2, 8, 2, 20));
  doorbell(3);
  wait_quiet(20000, "after re-enable");
  check_session_done(3, "after re-enable");

  // read outstanding
  session_start(5, 4, 1);
  frame = make_frame(5, 1, 0, 8'h01, 16, 0);
  slow_low = command_records(f_command[frame]);
  slow_high = slow_low + 40'(64 * 16);
  slow_cycles = 600;
  host_submit(5, frame);
  while (!read_outstanding_in(slow_low, slow_high))
    core_cycles(1);
  core_cycles(20);
  session_disable(5);
  status_expect(5, 0, 1, 0, 0, 32'h0000_0007, "disabled with a read outstanding");
  core_cycles(300);
  if (!read_outstanding_in(slow_low, slow_high))
    fail("the slow read returned early");
  status_expect(5, 0, 1, 0, 0, 32'h0000_0007, "still draining with a read outstanding");
  while (read_outstanding_in(slow_low, slow_high))
    core_cycles(1);
  core_cycles(60);
  status_expect(5, 0, 0, 0, 0, 32'h0000_0007, "idle after the read returned");
  slow_cycles = 0;
  session_program(5, 4, ring_base_of(5));
  session_enable(5, 1);
  for (int n = 0; n < 4; n++)
    host_place(5, random_frame(5, 2, 8, 1, 30));
  doorbell(5);
  wait_quiet(20000, "after a read outstanding");
  check_session_done(5, "after a read outstanding");

  // write outstanding
  session_start(6, 4, 1);
  b_hold_session = 6;
  frame = make_frame(6, 1, 0, 8'h01, 3, 0);
  host_submit(6, frame);
  while (!(f_split_done[frame] && in_cores[6] == 0 && writes_open > 0))
    core_cycles(1);
  session_disable(6);
  status_expect(6, 0, 1, 0, 0, 32'h0000_0007, "disabled with a write outstanding");
  core_cycles(200);
  status_expect(6, 0, 1, 0, 0, 32'h0000_0007, "still draining with a write outstanding");
  while (writes_open > 0)
    core_cycles(1);
  core_cycles(60);
  status_expect(6, 0, 0, 0, 0, 32'h0000_0007, "idle after the write response");
  b_hold_session = -1;

  // every slot of every session: completions that arrive while draining reach no slot. A frame
  // that references one emptied slot must then wait, and each round probes another slot.
  for (int s = 0; s < SESSIONS; s++)
    if (!h_enabled[s])
      session_start(s, 4, 1);
  for (int round = 0; round < 8; round++) begin
    hold_sessions = 16'hFFFF;
    for (int s = 0; s < SESSIONS; s++) begin
      filled[s] = make_frame(s, 30, 0, 8'hFF, 3, 16 * ((s + round) % 4));
      host_submit(s, filled[s]);
    end
    for (int s = 0; s < SESSIONS; s++)
      while (!f_split_done[filled[s]])
        core_cycles(10);
    for (int s = 0; s < SESSIONS; s++)
      session_disable(s);
    hold_sessions = 16'h0000;
    for (int s = 0; s < SESSIONS; s++)
      wait_idle(s, "disable of every session");
    for (int s = 0; s < SESSIONS; s++) begin
      session_restart(s, 1);
      waiting[s] = make_frame(s, 31, 8'(1 << ((s + round) % 8)), 8'h00, 1, 0);
      host_submit(s, waiting[s]);
    end
    core_cycles(600);
    for (int s = 0; s < SESSIONS; s++) begin
      if (f_issued[waiting[s]])
        fail($sformatf("session %0d issued a frame on slot %0d, which stale completions reached", s, (s + round) % 8));
      session_disable(s);
    end
    for (int s = 0; s < SESSIONS; s++)
      wait_idle(s, "disable of every session");
    if (round < 7)
      for (int s = 0; s < SESSIONS; s++)
        session_restart(s, 1);
  end

  // ring registers are kept while the session is active
  session_start(8, 4, 1);
  register_write(session_register(8, RING_BASE_LOW), 32'hABCD_0000);
  register_write(session_register(8, RING_SIZE), 32'h9);
  register_write(session_register(8, WRITEBACK_LOW), 32'h0000_7770);
  register_expect(session_register(8, RING_BASE_LOW), h_ring_base[8][31:0], 32'hFFFF_FFFF, "RING_BASE_LOW while active");
  register_expect(session_register(8, RING_SIZE), 32'd4, 32'h0000_000F, "RING_SIZE while active");
  register_expect(session_register(8, WRITEBACK_LOW), h_writeback[8][31:0], 32'hFFFF_FFFC, "WRITEBACK_LOW while active");
  status_expect(8, 1, 0, 0, 0, 32'h0000_0007, "active");
  queue_stream(8, 20, 1, 6, 2, 20);
  feeder_on = 1;
  fork
    feeder();
  join_none
  wait_quiet(40000, "ring registers while active");
  feeder_on = 0;
  check_all_done("disable");
endtask

// COMMAND REFILL
static task automatic test_refill();
  real cycles_per_item;
  completion_delay_min = 8;
  completion_delay_max = 16;
  for (int s = 0; s < SESSIONS; s++) begin
    session_start(s, 4, 1 + (s % 2));
    host_place(s, random_frame(s, 12, 12, 0, 100));
    host_place(s, random_frame(s, 12, 12, 1, 0));
  end
  for (int s = 0; s < SESSIONS; s++)
    doorbell(s);
  while (issue_log.size() == 0)
    core_cycles(1);
  item_window = 1;
  longest_stall = 0;
  for (int s = 0; s < SESSIONS; s++) begin
    for (int n = 0; n < 14; n++)
      host_place(s, random_frame(s, 12, 12, 2, 20));
    doorbell(s);
  end
  wait_quiet(60000, "refill");
  item_window = 0;
  cycles_per_item = per_item();
  note($sformatf("refill: %0.1f work items in %0d window cycles, longest wait with a fetched ready frame %0d cycles",
                 real'(item_eighths) / 8.0, item_cycles, longest_stall));
  $display("FIGURE refill_cycles_per_work_item %0.4f", cycles_per_item);
  $display("FIGURE refill_longest_wait_cycles %0d", longest_stall);
  if (cycles_per_item > 2.0)
    fail($sformatf("work items took %0.4f cycles each while the command buffers refilled, over 2.0", cycles_per_item));
  // A fetched frame needs its records (40 cycles and a beat for each 32 bytes) and the 15 cycles of
  // the issue path, so a longer wait means that a command could not be read from its buffer.
  if (longest_stall > 120)
    fail($sformatf("a fetched ready frame waited %0d cycles with no work item sent while the command buffers refilled",
                   longest_stall));

  // advances gathered behind a held write response are written back in round-robin order
  begin
    int first;
    int frames [SESSIONS];
    int written;
    b_hold_session = 3;
    b_hold_cycles = 3000;
    frames[3] = make_frame(3, 20, 0, 8'h01, 1, 0);
    host_submit(3, frames[3]);
    while (!(f_split_done[frames[3]] && writes_open > 0))
      core_cycles(1);
    written = writeback_log.size();
    for (int s = 0; s < SESSIONS; s++)
      if (s != 3) begin
        frames[s] = make_frame(s, 20, 0, 8'h01, 1, 16);
        host_submit(s, frames[s]);
      end
    for (int s = 0; s < SESSIONS; s++)
      while (!f_split_done[frames[s]])
        core_cycles(10);
    core_cycles(20);
    if (writes_open == 0 || writeback_log.size() != written)
      fail("the held write-back of session 3 was answered before every session had advanced");
    b_hold_session = -1;
    b_hold_cycles = 600;
    while (writeback_log.size() < written + SESSIONS - 1)
      core_cycles(10);
    for (int n = 0; n < SESSIONS - 1; n++)
      if (writeback_log[written + n] != (4 + n) % SESSIONS)
        fail($sformatf("write-back %0d after session 3 went to session %0d, expected session %0d", n + 1,
                       writeback_log[written + n], (4 + n) % SESSIONS));
  end
  check_all_done("refill");
endtask

// DISPLACED STAGED FRAME
static task automatic test_displace();
  int b_first;
  int b_waiting;
  int a_first;
  int a_second;
  int a_third;
  completion_delay_min = 20;
  completion_delay_max = 40;
  session_start(9, 4, 1);
  hold_sessions[9] = 1'b1;
  b_first = make_frame(9, 0, 0, 8'h01, 2, 0);
  host_submit(9, b_first);
  while (!f_split_done[b_first])
    core_cycles(1);

  session_start(2, 4, 8);
  hold_sessions[2] = 1'b1;
  a_first = make_frame(2, 0, 0, 8'h01, 64, 0);
  a_second = make_frame(2, 1, 8'h01, 8'h00, 4, 0);
  a_third = make_frame(2, 2, 8'h01, 8'h00, 64, 16);
  watch_low = command_records(f_command[a_third]);
  watch_high = watch_low + 40'(64 * 64);
  watch_reads = 0;
  host_place(2, a_first);
  host_place(2, a_second);
  host_place(2, a_third);
  doorbell(2);
  wait_frame_issued(a_first, 3000, "displace");
  b_waiting = make_frame(9, 1, 8'h01, 8'h00, 4, 0);
  host_submit(9, b_waiting);
  while (watch_reads == 0 && !f_split_done[a_first])
    core_cycles(1);
  if (watch_reads == 0)
    fail("the third frame's records were not requested before the first frame finished splitting");
  while (f_command_lines[b_waiting] != 2'b11)
    core_cycles(1);
  hold_sessions[9] = 1'b0;
  wait_frame_issued(b_waiting, 3000, "a blocked staged frame gives way");
  if (f_issued[a_second] || f_issued[a_third])
    fail("frames of session 2 issued while their reference was in the cores");
  hold_sessions[2] = 1'b0;
  wait_quiet(10000, "displace");
  note($sformatf("records of the displaced frame were requested %0d times", watch_reads));
  if (watch_reads < 2)
    fail("the displaced frame's records were not read again");
  check_all_done("displace");
endtask

// RESETS
static function automatic bit port_busy(int port);
  case (port)
    0: return axi_arvalid;
    1: return axi_rvalid;
    2: return axi_awvalid;
    3: return axi_wvalid;
    4: return axi_bvalid;
    5: return work_valid != 0;
    6: return cpl_valid != 0;
    default: return reg_req;
  endcase
endfunction

static function automatic real random_phase();
  return 0.05 + 0.9 * real'(random_range(0, 999)) / 1000.0;
endfunction

static task automatic core_reset_pulse();
  core_rst_n = 0;
  #(32 * core_period);
  core_rst_n = 1;
endtask

static task automatic reg_reset_pulse();
  reg_rst_n = 0;
  #(8 * reg_period);
  reg_rst_n = 1;
endtask

// The first transfers after a core reset: a completion in the first cycle, which is stray, and a
// register read in the first reg_clk cycle.
static task automatic after_core_reset(int link, string what);
  inject_stray(link, link);
  register_expect(AXI_CONTROL, 32'h0000_2800, 32'h0000_FF0F, what);
  while (cores_waiting() > 0)
    core_cycles(1);
  core_cycles(10);
  register_expect(STRAY_COUNT, 32'd1, 32'h0000_FFFF, what);
  register_expect(AXI_ERROR, 32'h0, 32'h0000_00F3, what);
  for (int s = 0; s < 4; s++) begin
    register_expect(session_register(s, READ_POINTER), 32'h0, 32'hFFFF_FFFF, what);
    register_expect(session_register(s, STATUS), 32'h0, 32'h0000_0107, what);
    register_expect(session_register(s, CONTROL), 32'h0, 32'h0000_0001, what);
  end
endtask

static task automatic wait_port_busy(int port, string what);
  int waited;
  waited = 0;
  while (!port_busy(port) && waited < 20000) begin
    @(posedge core_clk);
    waited++;
  end
  if (!port_busy(port))
    fail($sformatf("%s: port %0d never had a transfer open", what, port));
endtask

// The reset falls a whole number of core_clk periods after reg_req rises, so a sweep over step
// reaches every core_clk cycle of the transfer and the falling edge of reg_ack.
static task automatic core_reset_in_transfer(int step, bit write);
  bit [31:0] value;
  bit acknowledged;
  bit [31:0] expected;
  realtime released;
  if (!write)
    set_axi_control(3, 42);
  released = 0;
  fork
    register_access(write, AXI_CONTROL, 32'h0000_2A00, value, acknowledged);
    begin
      @(posedge reg_req);
      #(0.3 + step * core_period);
      core_rst_n = 0;
      #(32 * core_period);
      released = $realtime;
      core_rst_n = 1;
    end
  join
  if (!acknowledged)
    fail("a register transfer held over a core reset was not acknowledged");
  if (write) begin
    expected = last_ack_time > released ? 32'h0000_2A00 : 32'h0000_2800;
    register_expect(AXI_CONTROL, expected, 32'h0000_FF0F,
                    $sformatf("write with a core reset %0d core_clk periods into the transfer (acknowledged at %0.3f ns, reset released at %0.3f ns)",
                              step, last_ack_time, released));
  end
  else begin
    expected = last_ack_time > released ? 32'h0000_2800 : 32'h0000_2A03;
    if ((value & 32'h0000_FF0F) != expected)
      fail($sformatf("read with a core reset %0d core_clk periods into the transfer returned %08h, expected %08h (acknowledged at %0.3f ns, reset released at %0.3f ns)",
                     step, value, expected, last_ack_time, released));
  end
  register_write(AXI_CONTROL, 32'h0000_2800);
  axi_id = 0;
  core_cycles(4);
endtask

static task automatic test_core_reset();
  int frame;
  for (int port = 0; port < 8; port++) begin
    start_traffic(0, 4, 10, 1);
    core_cycles(300 + 97 * port);
    feeder_on = 0;
    if (port == 7)
      fork
        background_read();
      join_none
    wait_port_busy(port, "core reset");
    #(core_period * random_phase());
    core_reset_pulse();
    feeder_on = 0;
    back_pressure(0);
    after_core_reset(port, $sformatf("after a core reset with port %0d busy", port));
  end
  for (int step = 0; step < 40; step++) begin
    core_reset_in_transfer(step, 1);
    core_reset_in_transfer(step, 0);
  end

  // slots are empty after a core reset, so a frame that references one waits
  session_start(0, 4, 1);
  host_submit(0, make_frame(0, 1, 8'h00, 8'hFF, 3, 0));
  wait_quiet(5000, "before a core reset");
  #(core_period * random_phase());
  core_reset_pulse();
  core_cycles(10);
  session_start(0, 4, 1);
  frame = make_frame(0, 2, 8'hFF, 8'h00, 2, 0);
  host_submit(0, frame);
  core_cycles(1500);
  if (f_issued[frame])
    fail("a frame issued on slots filled before the core reset");
  session_disable(0);
  wait_idle(0, "disable after a core reset");

  start_traffic(0, 8, 8, 1);
  wait_quiet(200000, "after core resets");
  feeder_on = 0;
  back_pressure(0);
  check_all_done("after core resets");
endtask

static task automatic test_reg_reset();
  bit [31:0] scratch;
  bit [31:0] fresh;
  bit [31:0] value;
  bit acknowledged;
  start_traffic(0, 6, 16, 1);
  for (int n = 0; n < 8; n++) begin
    core_cycles(random_range(200, 700));
    if (n % 2 == 0) begin
      fork
        background_read();
      join_none
      while (!reg_req)
        @(posedge reg_clk);
      repeat (n / 2)
        @(posedge reg_clk);
    end
    #(reg_period * random_phase());
    reg_reset_pulse();
    register_expect(IDENTITY, 32'h5646_4531, 32'hFFFF_FFFF, "first read after a reg reset in traffic");
  end
  wait_quiet(200000, "reg resets in traffic");
  feeder_on = 0;
  back_pressure(0);
  check_all_done("reg resets in traffic");

  register_read(session_register(15, RING_BASE_LOW), scratch);
  for (int step = 0; step < 40; step++) begin
    fresh = {random32() & 32'hFFFF_FFC0};
    fork
      register_access(1, session_register(15, RING_BASE_LOW), fresh, value, acknowledged);
      begin
        @(posedge reg_req);
        #(0.3 + step * core_period);
        reg_reset_pulse();
      end
    join
    // a late acknowledge of the write would answer this read with 0
    register_expect(IDENTITY, 32'h5646_4531, 32'hFFFF_FFFF, "first read after a reg reset in a transfer");
    register_read(session_register(15, RING_BASE_LOW), value);
    if (value != scratch && value != fresh)
      fail($sformatf("a write cut by a reg reset left %08h, neither %08h nor %08h", value, scratch, fresh));
    if (acknowledged && value != fresh)
      fail("an acknowledged write was lost to a reg reset");
    scratch = value;
    register_expect(session_register(15, RING_BASE_LOW), scratch, 32'hFFFF_FFFF, "second read after a reg reset");

    fork
      register_access(0, IDENTITY, 0, value, acknowledged);
      begin
        @(posedge reg_req);
        #(0.3 + step * core_period);
        reg_reset_pulse();
      end
    join
    if (acknowledged && value != 32'h5646_4531)
      fail($sformatf("a read of IDENTITY cut by a reg reset returned %08h", value));
    register_expect(CONFIG, 32'd16, 32'h0000_001F, "first read after a reg reset in a read");
  end
endtask

static task automatic test_both_resets();
  for (int n = 0; n < 6; n++) begin
    start_traffic(0, 4, 10, 1);
    core_cycles(400 + 61 * n);
    feeder_on = 0;
    if (n == 5)
      fork
        background_read();
      join_none
    wait_port_busy(n == 5 ? 7 : n, "both resets");
    #(core_period * random_phase());
    case (n % 3)
      0:
        fork
          core_reset_pulse();
          reg_reset_pulse();
        join
      1: begin
        core_rst_n = 0;
        #(reg_period * 1.3);
        reg_reset_pulse();
        #(32 * core_period - reg_period * 9.3 > 0.0 ? 32 * core_period - reg_period * 9.3 : 0.0);
        core_rst_n = 1;
      end
      default: begin
        reg_rst_n = 0;
        #(core_period * 3.4);
        core_reset_pulse();
        #(8 * reg_period);
        reg_rst_n = 1;
      end
    endcase
    back_pressure(0);
    after_core_reset(n, $sformatf("after both resets, case %0d", n));
  end
  for (int step = 0; step < 40; step++) begin
    bit [31:0] value;
    bit acknowledged;
    fork
      register_access(1, AXI_CONTROL, 32'h0000_2A00, value, acknowledged);
      begin
        @(posedge reg_req);
        #(0.3 + step * core_period);
        fork
          core_reset_pulse();
          reg_reset_pulse();
        join
      end
    join
    register_expect(IDENTITY, 32'h5646_4531, 32'hFFFF_FFFF, "first read after both resets in a transfer");
    register_read(AXI_CONTROL, value);
    if ((value & 32'h0000_FF0F) != 32'h0000_2800 && (value & 32'h0000_FF0F) != 32'h0000_2A00)
      fail($sformatf("AXI_CONTROL reads %08h after both resets cut a write", value));
    register_write(AXI_CONTROL, 32'h0000_2800);
  end
  start_traffic(0, 8, 8, 1);
  wait_quiet(200000, "after both resets");
  feeder_on = 0;
  back_pressure(0);
  check_all_done("after both resets");
endtask
