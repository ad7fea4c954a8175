// DECODE CORES
// Each core answers every slice item on the completion link of the same number, after a delay.
// The reserved top byte of a completion is random, since the design must ignore it.
function automatic void core_accept(int link, int s, bit [4:0] picture, int index);
  bit [31:0] word;
  bit [7:0] status;
  status = 8'h00;
  if (decode_error_session == s) begin
    status = decode_error_status;
    decode_error_session = -1;
  end
  word = {8'(random32()), status, 7'(index), picture, 4'(s)};
  core_queue_word[link].push_back(word);
  core_queue_due[link].push_back(cycle + random_range(completion_delay_min, completion_delay_max));
endfunction

function automatic void inject_stray(int link, int s);
  bit [31:0] word;
  word = random32();
  word[3:0] = 4'(s);
  stray_queue[link].push_back(word);
endfunction

function automatic void completion_link_edge(int k);
  int chosen;
  if (cpl_valid[k] && !cpl_ready[k])
    return;
  cpl_valid_q[k] = 1'b0;
  if (chance(cpl_gap_percent))
    return;
  if (stray_queue[k].size() > 0) begin
    cpl_valid_q[k] = 1'b1;
    cpl_data_q[32*k +: 32] = stray_queue[k].pop_front();
    return;
  end
  chosen = -1;
  for (int position = 0; position < core_queue_word[k].size(); position++)
    if (core_queue_due[k][position] <= cycle + 1 && !hold_sessions[core_queue_word[k][position][3:0]]) begin
      chosen = position;
      break;
    end
  if (chosen >= 0) begin
    cpl_valid_q[k] = 1'b1;
    cpl_data_q[32*k +: 32] = core_queue_word[k][chosen];
    core_queue_word[k].delete(chosen);
    core_queue_due[k].delete(chosen);
  end
endfunction

function automatic void links_edge();
  bit window;
  bit waiting;
  bit [127:0] item;
  window = item_window_open();
  if (window)
    item_cycles++;

  // longest run of cycles in which a fetched ready frame waits and no item leaves
  waiting = item_window && work_ready == 8'hFF && (frames_splitting > 0 || ready_frame_waiting(1))
            && (work_valid & work_ready) == 0;
  stall_run = waiting ? stall_run + 1 : 0;
  if (stall_run > longest_stall)
    longest_stall = stall_run;

  for (int k = 0; k < LINKS; k++)
    if (cpl_valid[k] && cpl_ready[k])
      completion_taken(k, cpl_data[32*k +: 32]);

  for (int k = 0; k < LINKS; k++) begin
    item = work_data[128*k +: 128];
    if (work_valid[k] && !link_waiting[k] && item[3:0] == ITEM_HEADER)
      header_shown(k, item);
  end
  for (int k = 0; k < LINKS; k++) begin
    item = work_data[128*k +: 128];
    if (work_valid[k] && work_ready[k]) begin
      link_item_taken(k, item);
      if (window)
        item_eighths += (item[3:0] == ITEM_SLICE) ? 8 : 1;
    end
  end

  for (int k = 0; k < LINKS; k++) begin
    work_ready_q[k] = !link_stall[k] && chance(ready_percent);
    completion_link_edge(k);
  end
endfunction

function automatic void cores_reset();
  for (int k = 0; k < LINKS; k++) begin
    core_queue_word[k].delete();
    core_queue_due[k].delete();
    stray_queue[k].delete();
  end
  cpl_valid_q = 0;
  decode_error_session = -1;
endfunction

function automatic int cores_waiting();
  int count;
  count = 0;
  for (int k = 0; k < LINKS; k++)
    count += core_queue_word[k].size() + stray_queue[k].size() + int'(cpl_valid[k]);
  return count;
endfunction
