// FRAMES
function automatic int new_frame(int session, bit [511:0] command);
  int frame;
  int slices;
  bit [39:0] records;
  bit [34:0] last_line;
  frame = frame_count;
  if (frame >= MAX_FRAMES) begin
    $display("BENCH FAIL: the frame table is full");
    $finish;
  end
  frame_count++;
  f_session[frame] = session;
  f_command[frame] = command;
  f_pointer[frame] = 0;
  slices = command_slices(command);
  records = command_records(command);
  f_malformed[frame] = command_opcode(command) != 8'h01 || slices == 0 || slices > 128 || records[3:0] != 0;
  f_issued[frame] = 0;
  f_dead[frame] = 0;
  f_abandoned[frame] = 0;
  f_issue_cycle[frame] = -1;
  f_header_links[frame] = 0;
  f_broadcasts[frame] = 0;
  f_ref_total[frame] = 0;
  f_slice_seen[frame] = 0;
  f_slices_sent[frame] = 0;
  f_split_done[frame] = 0;
  f_lines[frame] = 0;
  f_lines_got[frame] = 0;
  f_lines_needed[frame] = 0;
  f_command_lines[frame] = 0;
  f_loaded_cycle[frame] = -1;
  f_first_line[frame] = records[39:5];
  if (!f_malformed[frame]) begin
    for (int index = 0; index < slices; index++)
      memory_write64(records + 40'(64 * index), record_bits(frame, index));
    last_line = 35'((records + 40'(64 * slices) - 40'd1) >> 5);
    f_lines_needed[frame] = int'(last_line - f_first_line[frame]) + 1;
    for (bit [34:0] line = f_first_line[frame]; line <= last_line; line++)
      line_records[line] = frame;
  end
  return frame;
endfunction

function automatic bit frame_ready(int frame);
  int s;
  bit [7:0] mask;
  s = f_session[frame];
  mask = command_ref_mask(f_command[frame]);
  for (int slot = 0; slot < 8; slot++)
    if (mask[slot] && slot_state[s][slot] != SLOT_DECODED)
      return 0;
  return !busy[s][command_picture(f_command[frame])];
endfunction

function automatic bit frame_loaded(int frame);
  return f_lines_got[frame] == f_lines_needed[frame];
endfunction

function automatic string frame_text(int frame);
  bit [511:0] c;
  c = f_command[frame];
  return $sformatf("frame %0d (session %0d, command %0d, picture %0d, refs %02h, refresh %02h, %0d slices)",
                   frame, f_session[frame], f_pointer[frame], command_picture(c), command_ref_mask(c),
                   command_refresh_mask(c), command_slices(c));
endfunction

function automatic string slots_text(int s);
  string text;
  text = "";
  for (int slot = 0; slot < 8; slot++)
    text = {text, $sformatf(" %0d:%s/%0d/%0d", slot, slot_state[s][slot] == SLOT_EMPTY ? "empty" :
            slot_state[s][slot] == SLOT_PENDING ? "pending" : "decoded", slot_picture[s][slot], slot_count[s][slot])};
  return text;
endfunction

// ISSUE
// A frame issues in the cycle in which its header first shows on any link. The design decided a few
// cycles earlier, and completions reach this model before they reach the design, so a frame that
// the design may issue is always ready here too.
function automatic void frame_issue(int frame);
  int s;
  bit [511:0] c;
  bit [7:0] mask;
  bit [7:0] refresh;
  bit [4:0] picture;
  int count;
  s = f_session[frame];
  c = f_command[frame];
  mask = command_ref_mask(c);
  refresh = command_refresh_mask(c);
  picture = command_picture(c);
  if (f_malformed[frame])
    fail($sformatf("malformed %s issued", frame_text(frame)));
  if (!s_enabled[s] && !s_stopping[s])
    fail($sformatf("%s issued while its session is disabled", frame_text(frame)));
  if (s_error[s] && cycle > s_error_cycle[s] + STOP_GRACE)
    fail($sformatf("%s issued after its session stopped on an error", frame_text(frame)));
  for (int slot = 0; slot < 8; slot++)
    if (mask[slot] && slot_state[s][slot] != SLOT_DECODED)
      fail($sformatf("%s issued before slot %0d was decoded; slots%s", frame_text(frame), slot, slots_text(s)));
  if (busy[s][picture])
    fail($sformatf("%s issued while picture %0d is busy (%0d slices of the session outstanding)",
                   frame_text(frame), picture, pending_slices[s]));

  count = 0;
  for (int slot = 0; slot < 8; slot++)
    if (mask[slot]) begin
      f_ref_items[frame][count] = reference_item(s, slot, slot_picture[s][slot],
                                                 descriptor_table[s][slot_picture[s][slot]]);
      busy[s][slot_picture[s][slot]] = 1'b1;
      count++;
    end
  f_ref_total[frame] = count;
  busy[s][picture] = 1'b1;
  descriptor_table[s][picture] = command_descriptor(c);
  for (int slot = 0; slot < 8; slot++)
    if (refresh[slot]) begin
      slot_state[s][slot] = SLOT_PENDING;
      slot_picture[s][slot] = picture;
      slot_count[s][slot] = command_slices(c);
    end
  pending_slices[s] += command_slices(c);
  trace($sformatf("issue %s", frame_text(frame)));
  f_issued[frame] = 1;
  f_issue_cycle[frame] = cycle;
  s_issue[s]++;
  frames_splitting++;
  issue_log.push_back(frame);
endfunction

function automatic void frame_progress(int frame);
  if (!f_split_done[frame] && f_broadcasts[frame] == LINKS * (1 + f_ref_total[frame])
      && f_slices_sent[frame] == command_slices(f_command[frame])) begin
    f_split_done[frame] = 1;
    if (!f_abandoned[frame])
      frames_splitting--;
    if (!f_abandoned[frame] && !f_dead[frame])
      writeback_due(f_session[frame], f_pointer[frame] + 16'd1);
    trace($sformatf("split done: frame %0d, issued at %0d, loaded at %0d", frame, f_issue_cycle[frame], f_loaded_cycle[frame]));
  end
endfunction

// LINKS
function automatic void header_shown(int link, bit [127:0] item);
  int s;
  int frame;
  s = int'(item[7:4]);
  if (s_link_next[s][link] >= s_frames[s].size())
    return;
  frame = s_frames[s][s_link_next[s][link]];
  if (!f_issued[frame] && !f_dead[frame] && s_link_next[s][link] == s_issue[s])
    frame_issue(frame);
endfunction

function automatic void header_taken(int link, bit [127:0] item);
  int s;
  int frame;
  int previous;
  bit [127:0] expected;
  s = int'(item[7:4]);
  if (s_link_next[s][link] >= s_frames[s].size()) begin
    fail($sformatf("header %s on link %0d, but session %0d has no command left", item_text(item), link, s));
    return;
  end
  frame = s_frames[s][s_link_next[s][link]];
  if (!f_issued[frame]) begin
    fail($sformatf("header %s on link %0d: the next frame of session %0d in command order is %s, which cannot issue",
                   item_text(item), link, s, frame_text(frame)));
    return;
  end
  expected = header_item(s, f_command[frame]);
  if (item != expected)
    fail($sformatf("header on link %0d is %s, expected %s for %s", link, item_text(item), item_text(expected),
                   frame_text(frame)));
  previous = s_link_frame[s][link];
  if (previous >= 0 && s_link_refs[s][link] != f_ref_total[previous])
    fail($sformatf("link %0d took the header of %s before all references of frame %0d", link, frame_text(frame),
                   previous));
  s_link_frame[s][link] = frame;
  s_link_refs[s][link] = 0;
  s_link_next[s][link]++;
  f_header_links[frame][link] = 1'b1;
  f_broadcasts[frame]++;
  frame_progress(frame);
endfunction

function automatic void reference_taken(int link, bit [127:0] item);
  int s;
  int frame;
  bit [127:0] expected;
  s = int'(item[7:4]);
  frame = s_link_frame[s][link];
  if (frame < 0 || s_link_refs[s][link] >= f_ref_total[frame]) begin
    fail($sformatf("reference item %s on link %0d follows no header that names it", item_text(item), link));
    return;
  end
  expected = f_ref_items[frame][s_link_refs[s][link]];
  if (item != expected)
    fail($sformatf("reference item on link %0d is %s, expected %s for %s", link, item_text(item),
                   item_text(expected), frame_text(frame)));
  s_link_refs[s][link]++;
  f_broadcasts[frame]++;
  frame_progress(frame);
endfunction

function automatic int slice_frame(int s, bit [4:0] picture);
  for (int position = s_open[s]; position < s_issue[s]; position++) begin
    int frame;
    frame = s_frames[s][position];
    if (f_issued[frame] && !f_dead[frame] && f_slices_sent[frame] < command_slices(f_command[frame])
        && command_picture(f_command[frame]) == picture)
      return frame;
  end
  return -1;
endfunction

function automatic void slice_taken(int link, bit [127:0] item);
  int s;
  int frame;
  int index;
  int slices;
  bit [127:0] expected;
  s = int'(item[7:4]);
  frame = slice_frame(s, item[20:16]);
  if (frame < 0) begin
    fail($sformatf("slice item %s on link %0d belongs to no issued frame of session %0d", item_text(item), link, s));
    return;
  end
  slices = command_slices(f_command[frame]);
  index = int'(item[14:8]);
  if (!f_header_links[frame][link])
    fail($sformatf("slice item %s on link %0d ahead of the header of %s", item_text(item), link, frame_text(frame)));
  else if (s_link_frame[s][link] == frame && s_link_refs[s][link] != f_ref_total[frame])
    fail($sformatf("slice item %s on link %0d ahead of the references of %s", item_text(item), link,
                   frame_text(frame)));
  if (index >= slices) begin
    fail($sformatf("slice index %0d of %s", index, frame_text(frame)));
    return;
  end
  if (f_slice_seen[frame][index]) begin
    fail($sformatf("slice %0d of %s sent twice (link %0d)", index, frame_text(frame), link));
    return;
  end
  expected = slice_item(s, f_command[frame], frame, index);
  if (item != expected)
    fail($sformatf("slice item on link %0d is %s, expected %s for %s", link, item_text(item), item_text(expected),
                   frame_text(frame)));
  f_slice_seen[frame][index] = 1'b1;
  f_slices_sent[frame]++;
  in_cores[s]++;
  frame_progress(frame);
  while (s_open[s] < s_issue[s] && (f_split_done[s_frames[s][s_open[s]]] || f_dead[s_frames[s][s_open[s]]]
                                    || f_slices_sent[s_frames[s][s_open[s]]] == command_slices(f_command[s_frames[s][s_open[s]]])))
    s_open[s]++;
  core_accept(link, s, item[20:16], index);
endfunction

function automatic void link_item_taken(int link, bit [127:0] item);
  case (item[3:0])
    ITEM_HEADER: header_taken(link, item);
    ITEM_REFERENCE: reference_taken(link, item);
    ITEM_SLICE: slice_taken(link, item);
    default: fail($sformatf("work item of type %0d on link %0d: %s", item[3:0], link, item_text(item)));
  endcase
endfunction

// COMPLETIONS
function automatic void completion_taken(int link, bit [31:0] word);
  int s;
  bit [4:0] picture;
  s = int'(word[3:0]);
  picture = word[8:4];
  if (s >= SESSIONS || in_cores[s] == 0) begin
    if (stray_count < 16'hFFFF)
      stray_count++;
    return;
  end
  in_cores[s]--;
  if (pending_slices[s] > 0)
    pending_slices[s]--;
  last_completion_cycle[s] = cycle;
  if (word[23:16] != 0 && s_decode_error[s] == 0)
    s_decode_error[s] = 1;
  for (int slot = 0; slot < 8; slot++)
    if (slot_state[s][slot] == SLOT_PENDING && slot_picture[s][slot] == picture) begin
      slot_count[s][slot]--;
      if (slot_count[s][slot] == 0)
        slot_state[s][slot] = SLOT_DECODED;
    end
  if (pending_slices[s] == 0)
    busy[s] = 0;
endfunction

// READ POINTER
// Frames of the current enable whose READ_POINTER advance the design may already have made.
function automatic int releasable(int s, bit exact);
  int count;
  count = 0;
  for (int position = s_epoch[s]; position < s_frames[s].size(); position++) begin
    int frame;
    int slices;
    frame = s_frames[s][position];
    slices = command_slices(f_command[frame]);
    if (!f_issued[frame] || f_dead[frame])
      break;
    if (exact ? f_slices_sent[frame] < slices : f_slices_sent[frame] + POINTER_SLACK < slices)
      break;
    count++;
  end
  return count;
endfunction

function automatic void pointer_check(int s, bit [15:0] value, string source);
  int advance;
  int allowed;
  advance = int'(16'(value - s_start[s]));
  allowed = releasable(s, 0);
  if (advance > allowed)
    fail($sformatf("%s of session %0d is %0d, %0d commands past the enable, but only %0d frames have issued with their slices gone",
                   source, s, value, advance, allowed));
  if (16'(value - s_last_pointer[s]) >= 16'h8000)
    fail($sformatf("%s of session %0d went back from %0d to %0d", source, s, s_last_pointer[s], value));
  else
    s_last_pointer[s] = value;
endfunction

function automatic void writeback_check(int s, bit [31:0] value);
  if (value[31:16] != 0)
    fail($sformatf("write-back of session %0d carries %08h, not a zero-extended pointer", s, value));
  if (s_writeback_seen[s] && (16'(value[15:0] - s_last_writeback[s]) == 0 || 16'(value[15:0] - s_last_writeback[s]) >= 16'h8000))
    fail($sformatf("write-back of session %0d repeats or goes back: %0d after %0d", s, value[15:0], s_last_writeback[s]));
  pointer_check(s, value[15:0], "write-back");
  writeback_order(s, value[15:0]);
  s_writeback_seen[s] = 1;
  s_last_writeback[s] = value[15:0];
endfunction

// WRITE-BACK ORDER
// Sessions with an advance to write are served in round-robin order, so no other session may be
// written twice while one waits. The wait is counted from a few cycles after the frame's last
// slice item was taken, by when its last record has surely been read. The write-back itself can
// come before that item, since the pointer moves once the record is read.
function automatic void writeback_due(int s, bit [15:0] target);
  if (!writeback_order_on)
    return;
  if (s_writeback_seen[s] && 16'(s_last_writeback[s] - target) < 16'h8000)
    return;
  if (!writeback_waiting[s]) begin
    writeback_waiting[s] = 1;
    writeback_since[s] = cycle + 8;
    for (int other = 0; other < SESSIONS; other++)
      writeback_passed[s][other] = 0;
  end
  writeback_target[s] = target;
endfunction

function automatic void writeback_order(int written, bit [15:0] value);
  if (!writeback_order_on)
    return;
  for (int s = 0; s < SESSIONS; s++) begin
    if (!writeback_waiting[s])
      continue;
    if (s == written) begin
      // a value formed before the last release leaves the session waiting for another turn
      if (16'(value - writeback_target[s]) < 16'h8000)
        writeback_waiting[s] = 0;
      else if (cycle >= writeback_since[s]) begin
        writeback_since[s] = cycle;
        for (int other = 0; other < SESSIONS; other++)
          writeback_passed[s][other] = 0;
      end
    end
    else if (cycle >= writeback_since[s]) begin
      writeback_passed[s][written]++;
      if (writeback_passed[s][written] == 2)
        fail($sformatf("session %0d was written back twice while session %0d waited since cycle %0d for %0d",
                       written, s, writeback_since[s], writeback_target[s]));
    end
  end
endfunction

// SESSION EVENTS
function automatic void session_clear(int s);
  for (int slot = 0; slot < 8; slot++) begin
    slot_state[s][slot] = SLOT_EMPTY;
    slot_picture[s][slot] = 0;
    slot_count[s][slot] = 0;
  end
  busy[s] = 0;
endfunction

function automatic void session_enabled(int s, bit [15:0] pointer);
  for (int position = s_epoch[s]; position < s_frames[s].size(); position++) begin
    int frame;
    frame = s_frames[s][position];
    if (f_issued[frame] && !f_split_done[frame] && f_broadcasts[frame] != LINKS * (1 + f_ref_total[frame]))
      fail($sformatf("session %0d enabled again while broadcast items of %s are still due", s, frame_text(frame)));
    if (!f_issued[frame] || !f_split_done[frame]) begin
      if (f_issued[frame] && !f_split_done[frame] && !f_abandoned[frame])
        frames_splitting--;
      f_dead[frame] = 1;
    end
  end
  s_epoch[s] = s_frames[s].size();
  s_issue[s] = s_epoch[s];
  s_open[s] = s_epoch[s];
  for (int k = 0; k < LINKS; k++) begin
    s_link_next[s][k] = s_epoch[s];
    s_link_frame[s][k] = -1;
    s_link_refs[s][k] = 0;
  end
  session_clear(s);
  pending_slices[s] = in_cores[s];
  s_enabled[s] = 1;
  s_stopping[s] = 0;
  s_error[s] = 0;
  s_start[s] = pointer;
  s_last_pointer[s] = pointer;
  s_writeback_seen[s] = 0;
endfunction

function automatic void session_disabled(int s);
  s_enabled[s] = 0;
  writeback_waiting[s] = 0;
  s_stopping[s] = 1;
  s_stop_cycle[s] = cycle;
  if (s_decode_error[s] == 1)
    s_decode_error[s] = 2;
endfunction

// After the grace period the disable is complete: slots are empty and frames that did not issue are
// gone. Frames that issued may still deliver the slice items that had left the slice buffer.
function automatic void session_stop_done(int s);
  s_stopping[s] = 0;
  session_clear(s);
  for (int position = s_issue[s]; position < s_frames[s].size(); position++)
    f_dead[s_frames[s][position]] = 1;
  session_abandon(s);
  pending_slices[s] = in_cores[s];
endfunction

// Issued frames of a stopped session need not deliver the slice items that are still missing.
function automatic void session_abandon(int s);
  for (int position = s_epoch[s]; position < s_issue[s]; position++) begin
    int frame;
    frame = s_frames[s][position];
    if (f_issued[frame] && !f_split_done[frame] && !f_abandoned[frame]) begin
      f_abandoned[frame] = 1;
      frames_splitting--;
    end
  end
endfunction

// A failing read stops its session once the failing beat is taken. A frame whose records were
// still landing may have issued already, and its missing slices are not required.
function automatic void session_read_failed(int s);
  if (s_error[s])
    return;
  s_error[s] = 1;
  s_error_cycle[s] = cycle;
  session_abandon(s);
endfunction

function automatic void model_core_reset();
  for (int frame = 0; frame < frame_count; frame++)
    if (!f_split_done[frame])
      f_dead[frame] = 1;
  for (int s = 0; s < SESSIONS; s++) begin
    s_epoch[s] = s_frames[s].size();
    s_issue[s] = s_epoch[s];
    s_open[s] = s_epoch[s];
    for (int k = 0; k < LINKS; k++) begin
      s_link_next[s][k] = s_epoch[s];
      s_link_frame[s][k] = -1;
      s_link_refs[s][k] = 0;
    end
    session_clear(s);
    s_enabled[s] = 0;
    s_stopping[s] = 0;
    s_error[s] = 0;
    s_error_cycle[s] = 0;
    s_decode_error[s] = 0;
    in_cores[s] = 0;
    pending_slices[s] = 0;
    s_start[s] = 0;
    s_last_pointer[s] = 0;
    s_writeback_seen[s] = 0;
    writeback_waiting[s] = 0;
    h_programmed[s] = 0;
    h_enabled[s] = 0;
    h_pending[s].delete();
    h_in_ring[s].delete();
    for (int picture = 0; picture < 32; picture++)
      descriptor_table[s][picture] = 0;
  end
  stray_count = 0;
  frames_splitting = 0;
endfunction

function automatic void model_init();
  for (int s = 0; s < SESSIONS; s++) begin
    s_frames[s].delete();
    s_decode_error[s] = 0;
    in_cores[s] = 0;
    last_completion_cycle[s] = 0;
    h_ring_base[s] = 0;
    h_ring_field[s] = 4;
    h_ring_entries[s] = 16;
    h_writeback[s] = 0;
    h_record_low[s] = 0;
    h_record_next[s] = 0;
    h_time_slice[s] = 1;
    h_write_pointer[s] = 0;
    h_seen_pointer[s] = 0;
    g_slot_valid[s] = 0;
    g_next_picture[s] = 0;
    g_frame_number[s] = 0;
    s_stop_cycle[s] = 0;
    s_last_writeback[s] = 0;
    for (int slot = 0; slot < 8; slot++)
      g_slot_picture[s][slot] = 0;
  end
  model_core_reset();
endfunction

// FIGURES
// A ready frame is taken as staged once its last record beat has been accepted. The refill run
// also asks for frames whose command alone has arrived.
function automatic bit ready_frame_waiting(bit fetched);
  for (int s = 0; s < SESSIONS; s++)
    if (s_enabled[s] && !s_error[s] && s_issue[s] < s_frames[s].size()) begin
      int frame;
      frame = s_frames[s][s_issue[s]];
      if (!f_dead[frame] && !f_malformed[frame] && frame_ready(frame)
          && (fetched ? f_command_lines[frame] == 2'b11 : frame_loaded(frame)))
        return 1;
    end
  return 0;
endfunction

function automatic bit item_window_open();
  if (!item_window || work_ready != 8'hFF)
    return 0;
  return frames_splitting > 0 || ready_frame_waiting(0);
endfunction
