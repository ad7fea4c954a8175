// REGISTER PORT
// One four-phase transfer. The request is driven on the falling edge of reg_clk and reg_ack is
// sampled on the rising edge. A reset of the register domain drops the request, and the transfer
// then returns without an acknowledge.
// With register_hold set, the request stays up that many reg_clk cycles past the acknowledge.
static task automatic register_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                               output bit [31:0] read_data, output bit acknowledged);
  int epoch;
  int waited;
  while (register_busy)
    @(posedge reg_clk);
  register_busy = 1;
  acknowledged = 0;
  read_data = 0;
  waited = 0;
  while (!reg_rst_n || reg_ack) begin
    @(posedge reg_clk);
    waited++;
    if (waited == 2000)
      fail("reg_ack stays high with no request");
  end
  @(negedge reg_clk);
  epoch = reg_reset_epoch;
  reg_write_q = write;
  reg_addr_q = address;
  reg_wdata_q = data;
  reg_req_q = 1;
  waited = 0;
  forever begin
    @(posedge reg_clk);
    if (epoch != reg_reset_epoch)
      break;
    if (reg_ack) begin
      read_data = reg_rdata;
      acknowledged = 1;
      trace($sformatf("register %s %03h: %08h", write ? "write" : "read", address, write ? data : reg_rdata));
      last_ack_time = $realtime;
      if (write && reg_rdata != 0)
        fail($sformatf("reg_rdata is %08h with the acknowledge of a write to %03h", reg_rdata, address));
      repeat (register_hold) begin
        @(posedge reg_clk);
        if (epoch != reg_reset_epoch)
          break;
      end
      break;
    end
    waited++;
    if (waited == 4000) begin
      fail($sformatf("no reg_ack for the %s of %03h", write ? "write" : "read", address));
      break;
    end
  end
  @(negedge reg_clk);
  reg_req_q = 0;
  register_busy = 0;
endtask

static task automatic register_write(input bit [11:0] address, input bit [31:0] data);
  bit [31:0] ignored;
  bit acknowledged;
  do
    register_access(1, address, data, ignored, acknowledged);
  while (!acknowledged && error_count == 0);
endtask

static task automatic register_read(input bit [11:0] address, output bit [31:0] data);
  bit acknowledged;
  do
    register_access(0, address, 0, data, acknowledged);
  while (!acknowledged && error_count == 0);
endtask

static task automatic register_expect(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask,
                               input string what);
  bit [31:0] value;
  register_read(address, value);
  if ((value & mask) != (expected & mask))
    fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
endtask

static task automatic read_pointer(input int s, output bit [15:0] value);
  bit [31:0] word;
  register_read(session_register(s, READ_POINTER), word);
  if (word[31:16] != 0)
    fail($sformatf("READ_POINTER of session %0d reads %08h", s, word));
  value = word[15:0];
  pointer_check(s, value, "READ_POINTER");
endtask

// Active, draining, error and error_code are compared where the mask asks, and decode_error
// where the model knows it.
static task automatic status_expect(input int s, input bit active, input bit draining, input bit error, input int code,
                             input bit [31:0] mask, input string what);
  bit [31:0] value;
  bit [31:0] expected;
  register_read(session_register(s, STATUS), value);
  expected = {23'd0, 1'b0, 4'(code), 1'b0, error, draining, active};
  if (s_decode_error[s] != 2) begin
    expected[8] = s_decode_error[s] == 1;
    mask[8] = 1'b1;
  end
  mask = mask & 32'h0000_01F7;
  if ((value & mask) != (expected & mask))
    fail($sformatf("%s: STATUS of session %0d reads %03h, expected %03h under mask %03h", what, s, value, expected, mask));
endtask

// AXI REGISTERS
static task automatic set_axi_control(int id, int lead);
  register_write(AXI_CONTROL, {16'h0, 8'(lead), 4'h0, 4'(id)});
  axi_id = id;
endtask

// SESSIONS
static task automatic session_program(int s, int ring_field, bit [39:0] ring_base);
  bit [15:0] pointer;
  if (h_programmed[s])
    host_collect(s);
  h_in_ring[s].delete();
  h_ring_base[s] = ring_base;
  h_ring_field[s] = ring_field;
  h_ring_entries[s] = 1 << (ring_field < 4 ? 4 : ring_field);
  h_writeback[s] = writeback_of(s);
  if (h_record_next[s] == 0) begin
    h_record_low[s] = 40'h3C_0000_0000 + 40'(s) * 40'h100_0000;
    h_record_next[s] = h_record_low[s];
  end
  h_programmed[s] = 1;
  register_write(session_register(s, RING_BASE_LOW), ring_base[31:0]);
  register_write(session_register(s, RING_BASE_HIGH), {24'h0, ring_base[39:32]});
  register_write(session_register(s, RING_SIZE), 32'(ring_field));
  register_write(session_register(s, WRITEBACK_LOW), h_writeback[s][31:0]);
  register_write(session_register(s, WRITEBACK_HIGH), {24'h0, h_writeback[s][39:32]});
  read_pointer(s, pointer);
  h_write_pointer[s] = pointer;
  h_seen_pointer[s] = pointer;
  memory_set_word(h_writeback[s], {16'h0, pointer});
  register_write(session_register(s, WRITE_POINTER), {16'h0, pointer});
endtask

static task automatic session_enable(int s, int time_slice);
  h_time_slice[s] = time_slice;
  register_write(session_register(s, CONTROL), 32'h1 | (32'(time_slice) << 8));
  session_enabled(s, h_seen_pointer[s]);
  h_enabled[s] = 1;
  g_slot_valid[s] = 0;
endtask

static task automatic session_disable(int s);
  register_write(session_register(s, CONTROL), 32'(h_time_slice[s]) << 8);
  session_disabled(s);
  h_enabled[s] = 0;
  h_pending[s].delete();
endtask

// Enable again on the same ring, dropping the commands that did not issue.
static task automatic session_restart(int s, int time_slice);
  bit [15:0] pointer;
  host_collect(s);
  h_in_ring[s].delete();
  read_pointer(s, pointer);
  h_write_pointer[s] = pointer;
  h_seen_pointer[s] = pointer;
  memory_set_word(h_writeback[s], {16'h0, pointer});
  register_write(session_register(s, WRITE_POINTER), {16'h0, pointer});
  session_enable(s, time_slice);
endtask

static task automatic session_start(int s, int ring_field, int time_slice);
  session_program(s, ring_field, ring_base_of(s));
  session_enable(s, time_slice);
endtask

// RING
static task automatic doorbell(int s);
  register_write(session_register(s, WRITE_POINTER), {16'h0, h_write_pointer[s]});
endtask

static task automatic host_submit(int s, int frame);
  host_place(s, frame);
  doorbell(s);
endtask

// The host keeps every enabled ring topped up from its pending frames, a random number of
// commands for each doorbell, so that command bursts start anywhere in the ring.
static task automatic feeder();
  int epoch;
  int count;
  int wanted;
  epoch = core_reset_epoch;
  while (feeder_on && epoch == core_reset_epoch) begin
    for (int s = 0; s < SESSIONS && epoch == core_reset_epoch; s++) begin
      if (!h_enabled[s])
        continue;
      host_collect(s);
      wanted = random_range(1, feeder_batch);
      count = ring_space(s);
      if (count > h_pending[s].size())
        count = h_pending[s].size();
      if (count > wanted)
        count = wanted;
      if (count > 0 && (count == wanted || count == h_pending[s].size())) begin
        for (int n = 0; n < count; n++)
          host_place(s, h_pending[s].pop_front());
        doorbell(s);
      end
    end
    repeat (feeder_interval)
      @(posedge core_clk);
  end
endtask

// QUIET
static task automatic wait_quiet(int limit, string phase);
  int waited;
  waited = 0;
  while (!traffic_quiet()) begin
    @(posedge core_clk);
    waited++;
    if (waited > limit) begin
      report_stuck();
      fail($sformatf("%s: traffic did not finish within %0d cycles (a frame never issued)", phase, limit));
      return;
    end
  end
endtask

static task automatic core_cycles(int count);
  repeat (count)
    @(posedge core_clk);
endtask

// Every frame of the session has gone: READ_POINTER and its write-back name the end of the ring.
static task automatic check_session_done(int s, string phase);
  bit [15:0] expected;
  bit [15:0] pointer;
  int waited;
  expected = s_start[s] + 16'(releasable(s, 1));
  waited = 0;
  while (writeback_value(s) != expected && waited < 3000) begin
    @(posedge core_clk);
    waited++;
  end
  if (writeback_value(s) != expected)
    fail($sformatf("%s: the write-back of session %0d holds %0d, expected %0d", phase, s,
                   writeback_value(s), expected));
  read_pointer(s, pointer);
  if (pointer != expected)
    fail($sformatf("%s: READ_POINTER of session %0d is %0d, expected %0d", phase, s, pointer, expected));
  host_collect(s);
endtask

static task automatic check_all_done(string phase);
  for (int s = 0; s < SESSIONS; s++)
    if (h_enabled[s] && !s_error[s]) begin
      check_session_done(s, phase);
      status_expect(s, 1, 0, 0, 0, 32'h0000_0007, phase);
    end
  register_expect(STRAY_COUNT, 32'(stray_count), 32'hFFFF_FFFF, phase);
endtask
