`timescale 1ns/1ps

module reset_window_tb;

  vfe_tb bench ();

  // WATCHED SIGNALS
  wire core_clk = bench.core_clk;
  wire reg_clk = bench.reg_clk;
  wire core_rst_n = bench.core_rst_n;
  wire reg_rst_n = bench.reg_rst_n;
  wire reg_req = bench.reg_req;
  wire reg_write = bench.reg_write;

  wire request = bench.dut.u_register_port.request;
  wire request_first = bench.dut.u_register_file.u_request_sync.first_stage;
  wire request_seen = bench.dut.u_register_file.request_seen;
  wire access_busy = bench.dut.u_register_file.access_active | bench.dut.u_register_file.access_perform;
  wire acknowledge = bench.dut.u_register_file.acknowledge;
  wire acknowledge_first = bench.dut.u_register_port.u_acknowledge_sync.first_stage;
  wire acknowledge_seen = bench.dut.u_register_port.acknowledge_seen;
  wire ack_q = bench.dut.u_register_port.ack_q;

  // PHASES OF A TRANSFER
  // The R5 window is open while the core side's acknowledge register is high and ack_q, the
  // register behind reg_ack, is still low, so the acknowledge is somewhere in u_acknowledge_sync.
  // The reg-side window is its mirror: request high and request_seen still low, so the request is
  // somewhere in u_request_sync of the register file.
  localparam int IDLE = 0;
  localparam int REQUEST_TAKEN = 1;
  localparam int REQUEST_SYNC = 2;
  localparam int ACCESS = 3;
  localparam int ACKNOWLEDGE_SYNC = 4;
  localparam int ACKNOWLEDGED = 5;
  localparam int RELEASE = 6;

  function automatic string phase_text(int phase, int stage);
    case (phase)
      IDLE: return "idle";
      REQUEST_TAKEN: return "request taken on the reg side";
      REQUEST_SYNC: return $sformatf("request in the core-side synchronizer, stage %0d", stage);
      ACCESS: return "access on the core side";
      ACKNOWLEDGE_SYNC: return $sformatf("acknowledge in the reg-side synchronizer, stage %0d", stage);
      ACKNOWLEDGED: return "acknowledged, reg_req still high";
      default: return "release";
    endcase
  endfunction

  // CLOCK INTERVALS
  // Each edge is timed, since the simulator rounds a half period to its 1 ps precision.
  realtime core_edge_time = -1.0;
  realtime core_shortest = 1.0e9;
  realtime core_longest = 0.0;
  realtime reg_edge_time = -1.0;
  realtime reg_shortest = 1.0e9;
  realtime reg_longest = 0.0;
  int edges_since_request = 0;

  always @(posedge core_clk) begin
    if (core_edge_time >= 0.0) begin
      if ($realtime - core_edge_time < core_shortest)
        core_shortest = $realtime - core_edge_time;
      if ($realtime - core_edge_time > core_longest)
        core_longest = $realtime - core_edge_time;
    end
    core_edge_time = $realtime;
    edges_since_request++;
  end

  always @(posedge reg_clk) begin
    if (reg_edge_time >= 0.0) begin
      if ($realtime - reg_edge_time < reg_shortest)
        reg_shortest = $realtime - reg_edge_time;
      if ($realtime - reg_edge_time > reg_longest)
        reg_longest = $realtime - reg_edge_time;
    end
    reg_edge_time = $realtime;
  end

  // HOST REQUEST
  realtime request_rise = -1.0;
  realtime request_fall = -1.0;
  bit request_write = 0;

  always @(posedge reg_req) begin
    request_rise = $realtime;
    request_write = reg_write;
    edges_since_request = 0;
  end

  always @(negedge reg_req)
    request_fall = $realtime;

  // RESET EVENTS
  realtime core_fall = -1.0;
  realtime reg_fall = -1.0;

  int core_falls = 0;
  int core_in_transfer = 0;
  int r5_cases = 0;
  int r5_reads = 0;
  int r5_stage [3] = '{0, 0, 0};
  int r5_with_reg_reset = 0;
  int reg_falls = 0;
  int reg_in_transfer = 0;
  int reg_cases = 0;
  int reg_stage [2] = '{0, 0};
  int reg_with_core_reset = 0;
  int at_clock_edge = 0;

  // Only flops are sampled, and a reset changes none of them until a clock edge. The other
  // reset is looked at 1 ps later, because the bench drops both resets in one time step.
  task automatic reset_fell(bit core);
    realtime fall;
    realtime offset;
    realtime residue;
    bit open;
    bit write;
    int phase;
    int stage;
    int edges;
    int step;
    bit together;
    bit other_low;
    bit in_window;
    bit was_request;
    bit was_request_first;
    bit was_request_seen;
    bit was_access;
    bit was_acknowledge;
    bit was_acknowledge_first;
    bit was_acknowledge_seen;
    bit was_ack_q;
    string where;
    string verdict;
    string together_text;

    fall = $realtime;
    write = request_write;
    offset = fall - request_rise;
    edges = edges_since_request;
    was_request = request;
    was_request_first = request_first;
    was_request_seen = request_seen;
    was_access = access_busy;
    was_acknowledge = acknowledge;
    was_acknowledge_first = acknowledge_first;
    was_acknowledge_seen = acknowledge_seen;
    was_ack_q = ack_q;

    #0.001;
    if (fall == 0.0)
      return;
    together = core ? reg_fall == fall : core_fall == fall;
    other_low = core ? !reg_rst_n : !core_rst_n;
    if (core_edge_time == fall || reg_edge_time == fall)
      at_clock_edge++;

    // reg_req may have been dropped by reg_rst_n in the same time step
    open = request_rise >= 0.0 && (request_fall < request_rise || request_fall == fall);
    stage = 0;
    if (was_acknowledge & ~was_ack_q) begin
      phase = ACKNOWLEDGE_SYNC;
      stage = was_acknowledge_seen ? 2 : was_acknowledge_first ? 1 : 0;
    end
    else if (was_ack_q)
      phase = open ? ACKNOWLEDGED : RELEASE;
    else if (was_request & ~was_request_seen) begin
      phase = REQUEST_SYNC;
      stage = was_request_first ? 1 : 0;
    end
    else if (was_request & (was_request_seen | was_access))
      phase = ACCESS;
    else if (open)
      phase = REQUEST_TAKEN;
    else if (was_request_first | was_request_seen | was_access | was_acknowledge_first | was_acknowledge_seen)
      phase = RELEASE;
    else
      phase = IDLE;

    if (phase == IDLE)
      where = "no transfer";
    else begin
      step = $rtoi((offset - 0.3) / bench.core_period + 0.5);
      residue = offset - 0.3 - step * bench.core_period;
      where = $sformatf("%s, %0.3f ns after reg_req rose", write ? "write" : "read", offset);
      if (residue < 0.002 && residue > -0.002)
        where = $sformatf("%s (step %0d, core edge %0d)", where, step, edges);
      else
        where = $sformatf("%s (core edge %0d)", where, edges);
      if (!open)
        where = {where, ", reg_req low"};
    end

    verdict = "-";
    if (core) begin
      core_falls++;
      if (phase != IDLE)
        core_in_transfer++;
      in_window = phase == ACKNOWLEDGE_SYNC;
      if (in_window && other_low)
        r5_with_reg_reset++;
      else if (in_window) begin
        r5_cases++;
        r5_reads += int'(!write);
        r5_stage[stage]++;
      end
      if (in_window)
        verdict = other_low ? "R5 state, reg_rst_n low too" : "R5 window";
    end
    else begin
      reg_falls++;
      if (phase != IDLE)
        reg_in_transfer++;
      in_window = phase == REQUEST_SYNC;
      if (in_window && other_low)
        reg_with_core_reset++;
      else if (in_window) begin
        reg_cases++;
        reg_stage[stage]++;
      end
      if (in_window)
        verdict = other_low ? "reg state, core_rst_n low too" : "reg window";
    end
    together_text = together ? " with the other" : "";
    $display("RESET %s falls at %0.3f ns%s: %s; %s; %s", core ? "core_rst_n" : "reg_rst_n", fall,
             together_text, where, phase_text(phase, stage), verdict);
  endtask

  always @(negedge core_rst_n) begin
    core_fall = $realtime;
    reset_fell(1);
  end

  always @(negedge reg_rst_n) begin
    reg_fall = $realtime;
    reset_fell(0);
  end

  // TOTALS
  final begin
    $display("PROBE clocks: core_clk %0.3f to %0.3f ns, reg_clk %0.3f to %0.3f ns, +period_ns=%0.4f",
             core_shortest, core_longest, reg_shortest, reg_longest, bench.core_period);
    $display("PROBE core_rst_n: %0d falls, %0d in a transfer, %0d in the R5 window (%0d reads, %0d writes; stage 0/1/2: %0d/%0d/%0d), %0d more with reg_rst_n low",
             core_falls, core_in_transfer, r5_cases, r5_reads, r5_cases - r5_reads,
             r5_stage[0], r5_stage[1], r5_stage[2], r5_with_reg_reset);
    $display("PROBE reg_rst_n: %0d falls, %0d in a transfer, %0d in the reg window (stage 0/1: %0d/%0d), %0d more with core_rst_n low",
             reg_falls, reg_in_transfer, reg_cases, reg_stage[0], reg_stage[1], reg_with_core_reset);
    $display("PROBE resets at a clock edge: %0d", at_clock_edge);
  end

endmodule
