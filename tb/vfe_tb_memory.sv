// CONTENTS
function automatic logic [255:0] memory_line(bit [34:0] line);
  if (memory.exists(line))
    return memory[line];
  return {8{32'hDEAD_BEEF}};
endfunction

function automatic void memory_write16(bit [39:0] address, bit [127:0] data);
  logic [255:0] value;
  value = memory_line(address[39:5]);
  if (address[4])
    value[255:128] = data;
  else
    value[127:0] = data;
  memory[address[39:5]] = value;
endfunction

function automatic void memory_write64(bit [39:0] address, bit [511:0] data);
  for (int chunk = 0; chunk < 4; chunk++)
    memory_write16(address + 40'(16 * chunk), data[128*chunk +: 128]);
endfunction

function automatic bit [31:0] memory_word(bit [39:0] address);
  logic [255:0] value;
  value = memory_line(address[39:5]);
  return value[32*address[4:2] +: 32];
endfunction

function automatic void memory_set_word(bit [39:0] address, bit [31:0] data);
  logic [255:0] value;
  value = memory_line(address[39:5]);
  value[32*address[4:2] +: 32] = data;
  memory[address[39:5]] = value;
endfunction

// A beat that reaches a record or command line is noted against its frame, which tells the
// work-item window which frames are loaded or fetched.
function automatic void note_line_arrival(bit [34:0] line);
  int frame;
  int bit_index;
  if (line_records.exists(line)) begin
    frame = line_records[line];
    bit_index = int'(line - f_first_line[frame]);
    if (bit_index >= 0 && bit_index < 260 && !f_lines[frame][bit_index]) begin
      f_lines[frame][bit_index] = 1'b1;
      f_lines_got[frame]++;
      if (f_lines_got[frame] == f_lines_needed[frame])
        f_loaded_cycle[frame] = cycle;
    end
  end
  if (line_command.exists(line)) begin
    frame = line_command[line];
    f_command_lines[frame][line[0]] = 1'b1;
  end
endfunction

// READ CHANNEL
function automatic void read_address_taken();
  bit [39:0] address;
  int beats;
  int fault;
  longint due;
  address = axi_araddr;
  beats = int'(axi_arlen) + 1;
  trace($sformatf("read %010h, %0d beats", address, beats));
  if (address[4:0] != 0)
    fail($sformatf("read address %010h is not 32-byte aligned", address));
  if (axi_arsize != 3'd5 || axi_arburst != 2'd1)
    fail($sformatf("read of arsize %0d, arburst %0d", axi_arsize, axi_arburst));
  if (axi_arlen > 8'd15)
    fail($sformatf("read burst of %0d beats", beats));
  if (int'(address[11:0]) + 32 * beats > 4096)
    fail($sformatf("read burst at %010h of %0d beats crosses a 4 KB line", address, beats));
  if (int'(axi_arid) != axi_id)
    fail($sformatf("read with arid %0d, AXI_CONTROL.id is %0d", axi_arid, axi_id));
  if (burst_address.size() >= 16)
    fail("a 17th read burst outstanding");
  if (!read_region_known(address, beats))
    fail($sformatf("read of %0d beats at %010h lies outside every ring and record area", beats, address));
  fault = 0;
  if (read_fault_kind != 0 && address < read_fault_high && address + 40'(32 * beats) > read_fault_low) begin
    fault = read_fault_kind;
    read_fault_kind = 0;
  end
  if (address < watch_high && address + 40'(32 * beats) > watch_low)
    watch_reads++;
  due = cycle + READ_LATENCY;
  if (slow_cycles > 0 && address < slow_high && address + 40'(32 * beats) > slow_low)
    due += slow_cycles;
  burst_address.push_back(address);
  burst_beats.push_back(beats);
  burst_due.push_back(due);
  burst_fault.push_back(fault);
  burst_fault_session.push_back(read_fault_session);
  for (int beat = 0; beat < beats; beat++)
    beat_data.push_back(memory_line(address[39:5] + 35'(beat)));
endfunction

function automatic void read_beat_taken();
  bit [39:0] address;
  address = burst_address[0] + 40'(32 * beat_index);
  if (burst_fault[0] == 0)
    note_line_arrival(address[39:5]);
  else if (burst_fault[0] != 2 ? beat_index == 0 : beat_index == burst_beats[0] - 1)
    session_read_failed(burst_fault_session[0]);
  beat_data.pop_front();
  beat_index++;
  if (beat_index == burst_beats[0]) begin
    burst_address.pop_front();
    burst_beats.pop_front();
    burst_due.pop_front();
    burst_fault.pop_front();
    burst_fault_session.pop_front();
    beat_index = 0;
  end
endfunction

function automatic void read_channel_edge();
  bit hold;
  if (axi_arvalid && axi_arready)
    read_address_taken();
  hold = axi_rvalid && !axi_rready;
  if (axi_rvalid && axi_rready)
    read_beat_taken();

  arready_q = !chance(ar_stall_percent);
  if (hold)
    return;
  rvalid_q = 1'b0;
  if (burst_address.size() > 0 && burst_due[0] <= cycle + 1 && !chance(r_gap_percent)) begin
    rvalid_q = 1'b1;
    rdata_q = beat_data[0];
    rlast_q = (beat_index == burst_beats[0] - 1);
    rid_q = 4'(axi_id);
    rresp_q = 2'b00;
    case (burst_fault[0])
      1: rresp_q = 2'b10;
      2: if (rlast_q) rresp_q = 2'b11;
      3: rid_q = 4'(axi_id) ^ 4'b0101;
      default: ;
    endcase
  end
endfunction

// WRITE CHANNEL
function automatic void write_channel_edge();
  bit hold;
  bit [39:0] address;
  bit [31:0] strobe;
  bit [255:0] data;
  bit [3:0] id;
  int session;
  bit [1:0] response;

  if (axi_awvalid && axi_awready) begin
    if (axi_awlen != 0 || axi_awsize != 3'd5 || axi_awburst != 2'd1)
      fail($sformatf("write of awlen %0d, awsize %0d, awburst %0d", axi_awlen, axi_awsize, axi_awburst));
    if (axi_awaddr[4:0] != 0)
      fail($sformatf("write address %010h is not rounded down to 32 bytes", axi_awaddr));
    if (int'(axi_awid) != axi_id)
      fail($sformatf("write with awid %0d, AXI_CONTROL.id is %0d", axi_awid, axi_id));
    if (writes_open >= 1)
      fail("a second write address while a write is outstanding");
    writes_open++;
    aw_address.push_back(axi_awaddr);
    aw_id.push_back(axi_awid);
  end
  if (axi_wvalid && axi_wready) begin
    if (!axi_wlast)
      fail("write data without wlast");
    if (wdata_open >= 1)
      fail("a second write data beat while a write is outstanding");
    wdata_open++;
    w_data.push_back(axi_wdata);
    w_strobe.push_back(axi_wstrb);
  end
  while (aw_address.size() > 0 && w_data.size() > 0) begin
    address = aw_address.pop_front();
    id = aw_id.pop_front();
    data = w_data.pop_front();
    strobe = w_strobe.pop_front();
    session = writeback_taken(address, strobe, data);
    response = 2'b00;
    if (write_fault_kind != 0 && session == write_fault_session) begin
      if (write_fault_kind == 1)
        response = 2'b10;
      else
        id = id ^ 4'b1010;
      write_fault_kind = 0;
    end
    b_due.push_back(cycle + 2 + (b_delay_max > 0 ? random_range(0, b_delay_max) : 0)
                    + ((b_hold_session >= 0 && session == b_hold_session) ? b_hold_cycles : 0));
    b_id.push_back(id);
    b_resp.push_back(response);
  end

  hold = axi_bvalid && !axi_bready;
  if (axi_bvalid && !axi_bready && cycle > core_release_cycle + 8)
    fail("bready low outside reset");
  if (axi_bvalid && axi_bready) begin
    b_due.pop_front();
    b_id.pop_front();
    b_resp.pop_front();
    writes_open--;
    wdata_open--;
  end

  awready_q = !chance(aw_stall_percent);
  wready_q = !chance(w_stall_percent);
  if (hold)
    return;
  bvalid_q = 1'b0;
  if (b_due.size() > 0 && b_due[0] <= cycle + 1) begin
    bvalid_q = 1'b1;
    bid_q = b_id[0];
    bresp_q = b_resp[0];
  end
endfunction

// A write is held to the write-back of exactly one session, and its value to what that session may
// release. Returns the session, or -1.
function automatic int writeback_taken(bit [39:0] line_address, bit [31:0] strobe, bit [255:0] data);
  int session;
  bit [39:0] address;
  bit [31:0] value;
  session = -1;
  for (int s = 0; s < SESSIONS; s++)
    if (h_programmed[s] && h_writeback[s][39:5] == line_address[39:5])
      session = s;
  if (session < 0) begin
    fail($sformatf("write to %010h, which is no session's write-back address", line_address));
    return -1;
  end
  address = h_writeback[session];
  if (strobe != (32'hF << address[4:0]))
    fail($sformatf("write-back of session %0d with strobes %08h, address %010h", session, strobe, address));
  value = data[8*address[4:0] +: 32];
  trace($sformatf("write-back of session %0d: %0d", session, value));
  memory_set_word(address, value);
  writeback_log.push_back(session);
  writeback_check(session, value);
  return session;
endfunction

// STABILITY
function automatic void check_held(bit was_waiting, bit valid_now, bit [288:0] earlier, bit [288:0] later, string port);
  if (was_waiting && !valid_now)
    fail($sformatf("%s valid fell before ready", port));
  else if (was_waiting && earlier != later)
    fail($sformatf("%s changed while valid and not ready", port));
endfunction

function automatic void stability_edge();
  bit [63:0] ar_value;
  bit [63:0] aw_value;
  bit [288:0] w_value;
  ar_value = {axi_arid, axi_arlen, axi_arsize, axi_arburst, axi_araddr};
  aw_value = {axi_awid, axi_awlen, axi_awsize, axi_awburst, axi_awaddr};
  w_value = {axi_wlast, axi_wstrb, axi_wdata};
  check_held(ar_waiting, axi_arvalid, 289'(ar_waiting_value), 289'(ar_value), "axi_ar");
  check_held(aw_waiting, axi_awvalid, 289'(aw_waiting_value), 289'(aw_value), "axi_aw");
  check_held(w_waiting, axi_wvalid, w_waiting_value, w_value, "axi_w");
  ar_waiting = axi_arvalid && !axi_arready;
  ar_waiting_value = ar_value;
  aw_waiting = axi_awvalid && !axi_awready;
  aw_waiting_value = aw_value;
  w_waiting = axi_wvalid && !axi_wready;
  w_waiting_value = w_value;
  for (int k = 0; k < LINKS; k++) begin
    check_held(link_waiting[k], work_valid[k], 289'(link_waiting_item[k]), 289'(work_data[128*k +: 128]),
               $sformatf("work link %0d", k));
    link_waiting[k] = work_valid[k] && !work_ready[k];
    link_waiting_item[k] = work_data[128*k +: 128];
  end
endfunction

function automatic void memory_reset();
  burst_address.delete();
  burst_beats.delete();
  burst_due.delete();
  burst_fault.delete();
  burst_fault_session.delete();
  beat_data.delete();
  beat_index = 0;
  aw_address.delete();
  aw_id.delete();
  w_data.delete();
  w_strobe.delete();
  b_due.delete();
  b_id.delete();
  b_resp.delete();
  writes_open = 0;
  wdata_open = 0;
  ar_waiting = 0;
  aw_waiting = 0;
  w_waiting = 0;
  link_waiting = 0;
  read_fault_kind = 0;
  write_fault_kind = 0;
  axi_id = 0;
endfunction
