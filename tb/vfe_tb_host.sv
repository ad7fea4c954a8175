// REGISTER PORT
function automatic bit [11:0] session_register(int s, bit [11:0] offset);
  return 12'h100 + 12'(64 * s) + offset;
endfunction

// MEMORY LAYOUT
function automatic bit read_region_known(bit [39:0] address, int beats);
  bit [39:0] last;
  last = address + 40'(32 * beats - 1);
  for (int s = 0; s < SESSIONS; s++)
    if (h_programmed[s]) begin
      if (address >= h_ring_base[s] && last < h_ring_base[s] + 40'(64 * h_ring_entries[s]))
        return 1;
      if (address >= {h_record_low[s][39:5], 5'd0} && last < h_record_next[s])
        return 1;
    end
  return 0;
endfunction

// Odd sessions have rings that cross a 4 KB line.
function automatic bit [39:0] ring_base_of(int s);
  return 40'h81_0000_0000 + 40'(s) * 40'h10_0000 + ((s % 2) == 1 ? 40'hE00 : 40'h400);
endfunction

function automatic bit [39:0] writeback_of(int s);
  return 40'h9A_0000_2000 + 40'(64 * s) + 40'(4 * (s % 8));
endfunction

// STREAMS
function automatic int make_frame(int s, bit [4:0] picture, bit [7:0] ref_mask, bit [7:0] refresh_mask, int slices,
                                  int offset, bit [7:0] opcode = 8'h01, int misalign = 0);
  bit [511:0] command;
  bit [39:0] records;
  int span;
  for (int word = 0; word < 8; word++)
    command[64*word +: 64] = random64();
  records = h_record_next[s] + 40'(offset + misalign);
  command[7:0] = opcode;
  command[12:8] = picture;
  command[23:16] = ref_mask;
  command[31:24] = refresh_mask;
  command[39:32] = 8'(slices);
  command[295:256] = records;
  command[407:392] = g_frame_number[s];
  g_frame_number[s]++;
  span = 64 * ((slices > 0 && slices <= 128) ? slices : 1);
  h_record_next[s] = ((records + 40'(span) + 40'd63) & ~40'd63) + 40'd64;
  for (int slot = 0; slot < 8; slot++)
    if (refresh_mask[slot]) begin
      g_slot_valid[s][slot] = 1'b1;
      g_slot_picture[s][slot] = picture;
    end
  return new_frame(s, command);
endfunction

// A random frame of a stream: an intra frame or one with up to max_refs references to filled
// slots, with an output picture that no slot holds. Pictures rotate through a pool, and a small
// pool makes a picture come back while its earlier frame may still be in the cores.
function automatic int random_frame(int s, int min_slices, int max_slices, int max_refs, int intra_percent);
  bit [7:0] refs;
  bit [7:0] refresh;
  bit [31:0] held;
  int wanted;
  int slot;
  int picture;
  refs = 0;
  refresh = 0;
  held = 0;
  if (g_slot_valid[s] != 0 && !chance(intra_percent) && max_refs > 0) begin
    wanted = random_range(1, max_refs);
    for (int tries = 0; tries < 24 && $countones(refs) < wanted; tries++) begin
      slot = random_range(0, 7);
      if (g_slot_valid[s][slot])
        refs[slot] = 1'b1;
    end
  end
  for (int k = 0; k < 8; k++)
    if (g_slot_valid[s][k])
      held[g_slot_picture[s][k]] = 1'b1;
  picture = g_next_picture[s] % picture_pool;
  while (held[picture])
    picture = (picture + 1) % picture_pool;
  g_next_picture[s] = (picture + 1) % picture_pool;
  if (refs == 0)
    refresh = 8'(1 << random_range(0, 7)) | (chance(30) ? 8'(1 << random_range(0, 7)) : 8'h00);
  else if (chance(75))
    refresh = 8'(1 << random_range(0, 7));
  return make_frame(s, 5'(picture), refs, refresh, random_range(min_slices, max_slices), 16 * random_range(0, 3));
endfunction

function automatic void queue_stream(int s, int frames, int min_slices, int max_slices, int max_refs, int intra_percent);
  for (int n = 0; n < frames; n++)
    h_pending[s].push_back(random_frame(s, min_slices, max_slices, max_refs, intra_percent));
endfunction

// RING
function automatic void host_place(int s, int frame);
  bit [39:0] address;
  address = h_ring_base[s] + 40'(64 * (int'(h_write_pointer[s]) % h_ring_entries[s]));
  memory_write64(address, f_command[frame]);
  line_command[address[39:5]] = frame;
  line_command[address[39:5] + 35'd1] = frame;
  f_pointer[frame] = h_write_pointer[s];
  s_frames[s].push_back(frame);
  h_in_ring[s].push_back(frame);
  h_write_pointer[s]++;
endfunction

// Ring entries and records that the write-back has released are overwritten at once. A command
// read again from the ring then has opcode 0, and records read again are garbage.
function automatic void host_collect(int s);
  bit [15:0] released;
  int frame;
  bit [39:0] address;
  bit [511:0] junk;
  released = writeback_value(s);
  while (h_seen_pointer[s] != released && h_in_ring[s].size() > 0) begin
    frame = h_in_ring[s].pop_front();
    address = h_ring_base[s] + 40'(64 * (int'(h_seen_pointer[s]) % h_ring_entries[s]));
    for (int word = 0; word < 8; word++)
      junk[64*word +: 64] = random64();
    junk[7:0] = 8'h00;
    memory_write64(address, junk);
    if (!f_malformed[frame])
      for (int index = 0; index < command_slices(f_command[frame]); index++)
        memory_write64(command_records(f_command[frame]) + 40'(64 * index), {8{random64()}});
    h_seen_pointer[s]++;
  end
endfunction

function automatic int ring_space(int s);
  return h_ring_entries[s] - int'(16'(h_write_pointer[s] - h_seen_pointer[s]));
endfunction

function automatic bit [15:0] writeback_value(int s);
  bit [31:0] word;
  word = memory_word(h_writeback[s]);
  return word[15:0];
endfunction

// QUIET
function automatic bit session_quiet(int s);
  int frame;
  if (!h_enabled[s] || s_error[s])
    return 1;
  if (h_pending[s].size() > 0)
    return 0;
  if (s_issue[s] < s_frames[s].size()) begin
    frame = s_frames[s][s_issue[s]];
    return f_malformed[frame];
  end
  return 1;
endfunction

function automatic bit traffic_quiet();
  for (int s = 0; s < SESSIONS; s++) begin
    if (!session_quiet(s))
      return 0;
    if (in_cores[s] > 0 && !hold_sessions[s])
      return 0;
  end
  if (frames_splitting > 0)
    return 0;
  if (burst_address.size() > 0 || writes_open > 0 || b_due.size() > 0)
    return 0;
  for (int k = 0; k < LINKS; k++)
    if (stray_queue[k].size() > 0)
      return 0;
  return 1;
endfunction

function automatic void report_stuck();
  for (int s = 0; s < SESSIONS; s++)
    if (h_enabled[s] && !session_quiet(s)) begin
      if (s_issue[s] < s_frames[s].size()) begin
        int frame;
        frame = s_frames[s][s_issue[s]];
        note($sformatf("waiting: %s, ready %0d, command fetched %0d, records %0d of %0d lines; slots%s; busy %08h",
                       frame_text(frame), frame_ready(frame), f_command_lines[frame] == 2'b11, f_lines_got[frame],
                       f_lines_needed[frame], slots_text(s), busy[s]));
      end
      else
        note($sformatf("waiting: session %0d has %0d frames not yet in its ring", s, h_pending[s].size()));
    end
  for (int s = 0; s < SESSIONS; s++)
    if (in_cores[s] > 0)
      note($sformatf("session %0d has %0d slices in the cores", s, in_cores[s]));
  if (frames_splitting > 0)
    note($sformatf("%0d issued frames still have items to send", frames_splitting));
  if (burst_address.size() > 0 || writes_open > 0)
    note($sformatf("%0d reads and %0d writes outstanding", burst_address.size(), writes_open));
endfunction
