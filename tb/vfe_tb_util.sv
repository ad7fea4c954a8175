// RUN STATE
string test_name = "workload";
int error_count = 0;
int error_limit = 8;
bit trace_on = 0;
longint cycle = 0;
int unsigned random_state = 32'h1234_5678;
bit [63:0] content_salt = 64'h0;

function automatic void fail(string message);
  if (error_count >= error_limit)
    return;
  error_count++;
  $display("BENCH ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  if (error_count == error_limit) begin
    $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
  end
endfunction

function automatic void trace(string message);
  if (trace_on)
    $display("TRACE %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
endfunction

function automatic void note(string message);
  $display("NOTE %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
endfunction

// RANDOM NUMBERS
function automatic int unsigned random32();
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return random_state;
endfunction

function automatic int random_range(int low, int high);
  int unsigned span;
  span = unsigned'(high - low + 1);
  return low + int'(random32() % span);
endfunction

function automatic bit chance(int percent);
  return int'(random32() % 100) < percent;
endfunction

function automatic bit [63:0] random64();
  return {random32(), random32()};
endfunction

function automatic bit [63:0] mix64(bit [63:0] value);
  value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
  value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
  return value ^ (value >> 31);
endfunction

// COMMAND FIELDS
function automatic bit [7:0] command_opcode(bit [511:0] command);
  return command[7:0];
endfunction

function automatic bit [4:0] command_picture(bit [511:0] command);
  return command[12:8];
endfunction

function automatic bit [7:0] command_ref_mask(bit [511:0] command);
  return command[23:16];
endfunction

function automatic bit [7:0] command_refresh_mask(bit [511:0] command);
  return command[31:24];
endfunction

function automatic int command_slices(bit [511:0] command);
  return int'(command[39:32]);
endfunction

function automatic bit [39:0] command_records(bit [511:0] command);
  return command[295:256];
endfunction

function automatic bit [63:0] command_descriptor(bit [511:0] command);
  return command[191:128];
endfunction

// WORK ITEMS
localparam bit [3:0] ITEM_HEADER = 4'd1;
localparam bit [3:0] ITEM_REFERENCE = 4'd2;
localparam bit [3:0] ITEM_SLICE = 4'd3;

function automatic bit [127:0] header_item(int session, bit [511:0] command);
  bit [127:0] item;
  item = '0;
  item[3:0] = ITEM_HEADER;
  item[7:4] = 4'(session);
  item[15:8] = command[39:32];
  item[20:16] = command[12:8];
  item[31:24] = command[23:16];
  item[47:32] = command[407:392];
  item[55:48] = command[391:384];
  item[127:64] = command[191:128];
  return item;
endfunction

function automatic bit [127:0] reference_item(int session, int slot, bit [4:0] picture, bit [63:0] descriptor);
  bit [127:0] item;
  item = '0;
  item[3:0] = ITEM_REFERENCE;
  item[7:4] = 4'(session);
  item[10:8] = 3'(slot);
  item[20:16] = picture;
  item[127:64] = descriptor;
  return item;
endfunction

// Record contents follow from the frame and slice numbers, so the checker needs no copy of them.
function automatic bit [511:0] record_bits(int frame, int index);
  bit [511:0] record;
  for (int word = 0; word < 8; word++)
    record[64*word +: 64] = mix64({8'h5C, 8'(word), 16'(index), 32'(frame)} ^ content_salt);
  return record;
endfunction

function automatic bit [127:0] slice_item(int session, bit [511:0] command, int frame, int index);
  bit [511:0] record;
  bit [127:0] item;
  record = record_bits(frame, index);
  item = '0;
  item[3:0] = ITEM_SLICE;
  item[7:4] = 4'(session);
  item[14:8] = 7'(index);
  item[15] = (index == command_slices(command) - 1);
  item[20:16] = command[12:8];
  item[63:24] = record[39:0];
  item[95:64] = record[95:64];
  item[111:96] = record[271:256];
  item[119:112] = record[279:272];
  item[127:120] = record[327:320];
  return item;
endfunction

function automatic string item_text(bit [127:0] item);
  return $sformatf("%032h", item);
endfunction
