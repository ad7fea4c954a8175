// Time slices, staging of frames into the two halves and the choice of the frame to split.
module session_scheduler #(
  parameter int SESSIONS = 16
) (
  input  logic                     clock,
  input  logic                     in_reset,

  // SESSION STATE
  input  logic [SESSIONS-1:0]      session_enable,
  input  logic [SESSIONS-1:0]      session_error,
  input  logic [SESSIONS-1:0][3:0] time_slice,
  input  logic [SESSIONS-1:0]      disable_pulse,
  input  logic                     read_error,
  input  logic [3:0]               read_error_session,

  // QUEUE HEADS AND READINESS
  input  logic [SESSIONS-1:0]      head_valid,
  input  logic [SESSIONS-1:0][7:0] head_ref_mask,
  input  logic [SESSIONS-1:0][4:0] head_picture,
  input  logic [SESSIONS-1:0]      ready,
  output logic [SESSIONS-1:0]      first_valid,
  output logic [SESSIONS-1:0][7:0] first_ref_mask,
  output logic [SESSIONS-1:0][4:0] first_picture,

  // HALVES
  input  logic                     stage_data_valid,
  input  logic                     stage_data_half,
  input  logic [1:0]               records_done,
  input  logic [1:0]               records_near,
  input  logic [1:0]               records_requested,
  input  logic                     sequencer_free,
  output logic [1:0]               half_named,
  output logic [1:0]               half_cmd_loaded,
  output logic [1:0][3:0]          half_session,
  output logic                     older_half,
  output logic [SESSIONS-1:0]      staged,

  // DECISIONS
  output logic                     name_valid,
  output logic                     name_half,
  output logic [3:0]               name_session,
  output logic                     evict_valid,
  output logic [3:0]               evict_session,
  output logic [1:0]               half_drop,
  output logic                     issue_valid,
  output logic                     issue_half,
  output logic [3:0]               issue_session,
  output logic                     issue_loaded
);

  logic [1:0]               cmd_wait;
  logic [1:0]               records_loaded;
  logic [1:0][7:0]          half_ref_mask;
  logic [1:0][4:0]          half_picture;
  logic [3:0]               turn_session;
  logic                     turn_valid;
  logic [3:0]               turn_count;
  logic [SESSIONS-1:0]      turn_member;      // session in turn, one-hot
  logic                     turn_left;
  logic [1:0]               issue_settle;
  logic                     name_settle;
  logic                     evict_settle;

  logic [SESSIONS-1:0][1:0] in_half;
  logic [SESSIONS-1:0]      stageable;
  logic [SESSIONS-1:0]      head_ready;
  logic [SESSIONS-1:0]      stageable_q;
  logic [SESSIONS-1:0]      head_ready_q;
  logic [SESSIONS-1:0]      keep_ready_q;
  logic [1:0]               half_first;
  logic [1:0]               half_ready;
  logic [1:0]               half_stopped;
  logic [1:0]               candidate;
  logic                     settle;
  logic                     can_name;
  logic                     free_half;
  logic [3:0]               turn_limit;
  logic                     keep_turn;
  logic                     ready_found;
  logic [3:0]               ready_pick;
  logic [SESSIONS-1:0]      ready_grant;
  logic                     blocked_found;
  logic [3:0]               blocked_pick;
  logic [SESSIONS-1:0]      blocked_grant;
  logic [SESSIONS-1:0]      name_grant;
  logic [7:0]               name_ref_mask;
  logic [4:0]               name_picture;
  logic [1:0][SESSIONS-1:0] half_member;     // session of each half, one-hot
  logic                     name_now;
  logic [3:0]               name_pick;
  logic                     evict_now;
  logic                     evict_half;
  logic                     issue_now;
  logic                     issue_pick;
  logic [1:0]               drop_now;

  // STAGED FRAMES BY SESSION
  always_comb begin
    for (int s = 0; s < SESSIONS; s++) begin
      for (int h = 0; h < 2; h++) begin
        in_half[s][h] = half_named[h] & half_member[h][s];
      end
      staged[s] = |in_half[s];
    end
    half_first[0] = ~(half_named[1] & (half_session[1] == half_session[0]) & older_half);
    half_first[1] = ~(half_named[0] & (half_session[0] == half_session[1]) & ~older_half);
  end

  // OLDEST UNISSUED FRAME OF EACH SESSION
  // Registered: an issue forces its session's ready to 0 for the cycle in which this is old.
  always_ff @(posedge clock) begin
    for (int s = 0; s < SESSIONS; s++) begin
      if (in_half[s][0] & half_first[0]) begin
        first_ref_mask[s] <= half_ref_mask[0];
        first_picture[s] <= half_picture[0];
      end else if (in_half[s][1]) begin
        first_ref_mask[s] <= half_ref_mask[1];
        first_picture[s] <= half_picture[1];
      end else begin
        first_ref_mask[s] <= head_ref_mask[s];
        first_picture[s] <= head_picture[s];
      end
      if (in_reset) begin
        first_valid[s] <= 1'b0;
      end else begin
        first_valid[s] <= staged[s] | head_valid[s];
      end
    end
  end

  // CANDIDATES
  // The queue heads' state is registered; it is a cycle old only after a naming, a giving way
  // or an issue, when no naming is taken, and a disable still acts at once.
  always_ff @(posedge clock) begin
    for (int s = 0; s < SESSIONS; s++) begin
      if (in_reset) begin
        stageable_q[s] <= 1'b0;
        head_ready_q[s] <= 1'b0;
        keep_ready_q[s] <= 1'b0;
      end else begin
        stageable_q[s] <= head_valid[s] & session_enable[s] & ~session_error[s];
        head_ready_q[s] <= head_valid[s] & session_enable[s] & ~session_error[s] & ~staged[s] & ready[s];
        keep_ready_q[s] <= head_valid[s] & session_enable[s] & ~session_error[s] & ready[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SESSIONS; s++) begin
      stageable[s] = stageable_q[s] & ~disable_pulse[s];
      head_ready[s] = head_ready_q[s] & ~disable_pulse[s];
    end
    for (int h = 0; h < 2; h++) begin
      half_ready[h] = half_first[h] & (|(ready & half_member[h]));
      half_stopped[h] = (|(disable_pulse & half_member[h])) | (read_error & (read_error_session == half_session[h]));
      candidate[h] = half_named[h] & half_cmd_loaded[h] & (records_loaded[h] | (records_near[h] & records_requested[h])) & half_ready[h] & ~half_stopped[h];
    end
  end

  round_robin_pick #(.WIDTH(SESSIONS), .INDEX_BITS(4)) u_ready_pick (
    .request (head_ready),
    .last    (turn_session),
    .found   (ready_found),
    .grant   (ready_grant),
    .index   (ready_pick)
  );

  round_robin_pick #(.WIDTH(SESSIONS), .INDEX_BITS(4)) u_blocked_pick (
    .request (stageable),
    .last    (turn_session),
    .found   (blocked_found),
    .grant   (blocked_grant),
    .index   (blocked_pick)
  );

  // STAGING
  // The queue heads' registered state lags a naming or a giving way by two cycles and an issue
  // by three, so no decision is taken until it settles.
  assign settle = issue_valid | (|issue_settle) | name_valid | name_settle | evict_valid | evict_settle;
  assign free_half = ~(~half_named[0] & ~cmd_wait[0]);
  assign can_name = ((~half_named[0] & ~cmd_wait[0]) | (~half_named[1] & ~cmd_wait[1])) & ~settle;
  assign turn_limit = (time_slice[turn_session] == 4'd0) ? 4'd1 : time_slice[turn_session];
  assign keep_turn = turn_valid & turn_left & (|(keep_ready_q & ~disable_pulse & turn_member));
  assign name_now = can_name & (keep_turn | ready_found | blocked_found);

  // The summary of the chosen queue head is gathered with the one-hot choice, to keep the
  // encoded index off this path.
  always_comb begin
    if (keep_turn) begin
      name_pick = turn_session;
      name_grant = turn_member;
    end else if (ready_found) begin
      name_pick = ready_pick;
      name_grant = ready_grant;
    end else begin
      name_pick = blocked_pick;
      name_grant = blocked_grant;
    end
    name_ref_mask = 8'd0;
    name_picture = 5'd0;
    for (int s = 0; s < SESSIONS; s++) begin
      name_ref_mask = name_ref_mask | (name_grant[s] ? head_ref_mask[s] : 8'd0);
      name_picture = name_picture | (name_grant[s] ? head_picture[s] : 5'd0);
    end
  end

  // GIVING WAY
  // Both halves blocked while another session has a ready frame: the younger frame leaves.
  assign evict_now = (&half_named) & ~half_ready[0] & ~half_ready[1] & (|head_ready) & ~settle;
  assign evict_half = ~older_half;

  // SPLITTING
  assign issue_now = sequencer_free & ~issue_valid & (|candidate);
  assign issue_pick = (&candidate) ? older_half : candidate[1];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      drop_now[h] = half_named[h] & (half_stopped[h] | (evict_now & (evict_half == 1'(h))));
    end
  end

  // HALF STATE
  always_ff @(posedge clock) begin
    for (int h = 0; h < 2; h++) begin
      if (in_reset | drop_now[h] | (issue_now & (issue_pick == 1'(h)))) begin
        half_named[h] <= 1'b0;
      end else if (name_now & (free_half == 1'(h))) begin
        half_named[h] <= 1'b1;
      end

      if (in_reset) begin
        cmd_wait[h] <= 1'b0;
      end else if (name_now & (free_half == 1'(h))) begin
        cmd_wait[h] <= 1'b1;
      end else if (stage_data_valid & (stage_data_half == 1'(h))) begin
        cmd_wait[h] <= 1'b0;
      end

      if (in_reset | (name_now & (free_half == 1'(h)))) begin
        half_cmd_loaded[h] <= 1'b0;
      end else if (stage_data_valid & (stage_data_half == 1'(h)) & half_named[h]) begin
        half_cmd_loaded[h] <= 1'b1;
      end

      if (in_reset | (name_now & (free_half == 1'(h)))) begin
        records_loaded[h] <= 1'b0;
      end else if (records_done[h] & half_named[h]) begin
        records_loaded[h] <= 1'b1;
      end

      // A free half follows the choice every cycle, so the naming decision stays off its enable.
      if (~half_named[h] & ~cmd_wait[h]) begin
        half_session[h] <= name_pick;
        half_member[h] <= name_grant;
        half_ref_mask[h] <= name_ref_mask;
        half_picture[h] <= name_picture;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (in_reset) begin
      older_half <= 1'b0;
    end else if (name_now) begin
      older_half <= half_named[~free_half] ? ~free_half : free_half;
    end
  end

  // TURN
  // Whether the turn has frames left is registered; it is old only in the cycle after a
  // naming, when no naming is allowed.
  always_ff @(posedge clock) begin
    if (in_reset) begin
      turn_valid <= 1'b0;
      turn_session <= 4'd0;
      turn_member <= '0;
      turn_count <= 4'd0;
      turn_left <= 1'b0;
    end else begin
      turn_left <= turn_count < turn_limit;
      if (name_now) begin
        turn_valid <= 1'b1;
        turn_session <= name_pick;
        turn_member <= name_grant;
        turn_count <= keep_turn ? turn_count + 4'd1 : 4'd1;
      end else if (evict_now | (|(disable_pulse & turn_member))) begin
        turn_valid <= 1'b0;
      end
    end
  end

  // EVENTS
  always_ff @(posedge clock) begin
    if (in_reset) begin
      name_valid <= 1'b0;
      evict_valid <= 1'b0;
      issue_valid <= 1'b0;
      issue_settle <= 2'b00;
      name_settle <= 1'b0;
      evict_settle <= 1'b0;
      half_drop <= 2'b00;
    end else begin
      name_valid <= name_now;
      evict_valid <= evict_now;
      issue_valid <= issue_now;
      issue_settle <= {issue_settle[0], issue_valid};
      name_settle <= name_valid;
      evict_settle <= evict_valid;
      half_drop <= drop_now;
    end
  end

  always_ff @(posedge clock) begin
    if (name_now) begin
      name_half <= free_half;
      name_session <= name_pick;
    end
    if (evict_now) begin
      evict_session <= half_session[evict_half];
    end
    if (issue_now) begin
      issue_half <= issue_pick;
      issue_session <= half_session[issue_pick];
      issue_loaded <= records_loaded[issue_pick] | records_done[issue_pick];
    end
  end

endmodule
