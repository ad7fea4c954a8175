// Reference slots, completion countdown, picture busy marks and per-session ready.
module reference_scoreboard #(
  parameter int SESSIONS = 16
) (
  input  logic                     clock,
  input  logic                     in_reset,

  // COMPLETION, ONE COPY OF THE PICTURE PER SESSION
  input  logic                     completion_valid,
  input  logic [SESSIONS-1:0]      completion_hit,
  input  logic [SESSIONS-1:0][4:0] completion_picture,
  input  logic                     completion_error,

  // FRAME ISSUE
  input  logic                     issue_valid,
  input  logic [3:0]               issue_session,
  input  logic [4:0]               issue_picture,
  input  logic [7:0]               issue_ref_mask,
  input  logic [7:0]               issue_refresh_mask,
  input  logic [7:0]               issue_slice_count,
  output logic [7:0][4:0]          issue_ref_picture,     // slots as they stood at issue

  // SPLITTER
  input  logic                     slice_sent,
  input  logic [3:0]               slice_session,
  input  logic [SESSIONS-1:0]      splitting,

  // OLDEST UNISSUED FRAME OF EACH SESSION
  input  logic [SESSIONS-1:0]      first_valid,
  input  logic [SESSIONS-1:0][7:0] first_ref_mask,
  input  logic [SESSIONS-1:0][4:0] first_picture,

  input  logic [SESSIONS-1:0]      disable_pulse,

  output logic [SESSIONS-1:0]      ready,
  output logic [SESSIONS-1:0]      slices_in_cores,
  output logic                     stray,
  output logic [SESSIONS-1:0]      decode_error
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] DECODED = 2'd2;

  logic [SESSIONS-1:0][7:0][1:0]  slot_state;
  logic [SESSIONS-1:0][7:0][4:0]  slot_picture;
  logic [SESSIONS-1:0][7:0][7:0]  slot_count;
  logic [SESSIONS-1:0][12:0]      in_cores;        // slice items sent and not completed
  logic [SESSIONS-1:0][31:0]      busy;
  logic [SESSIONS-1:0]            counted;
  logic [SESSIONS-1:0]            issuing;
  logic [SESSIONS-1:0][7:0]       refresh;
  logic [SESSIONS-1:0][7:0]       countdown;
  logic [SESSIONS-1:0][7:0]       decoded;
  logic [7:0][4:0]                issuing_slot_picture;
  logic [31:0]                    busy_set;

  // COMPLETION MATCH
  // A completion counts only for a session with slices in the cores; the rest are stray.
  always_comb begin
    for (int s = 0; s < SESSIONS; s++) begin
      slices_in_cores[s] = in_cores[s] != 13'd0;
      counted[s] = completion_hit[s] & slices_in_cores[s];
      decode_error[s] = counted[s] & completion_error;
    end
    stray = completion_valid & ~(|counted);
  end

  always_comb begin
    for (int s = 0; s < SESSIONS; s++) begin
      issuing[s] = issue_valid & (issue_session == 4'(s));
      for (int j = 0; j < 8; j++) begin
        refresh[s][j] = issuing[s] & issue_refresh_mask[j];
        countdown[s][j] = counted[s] & (slot_state[s][j] == PENDING) & (slot_picture[s][j] == completion_picture[s]);
        decoded[s][j] = slot_state[s][j] == DECODED;
      end
    end
  end

  // SLOT UPDATE
  // Disable empties the slots, then a refresh wins over a completion in the same cycle.
  always_ff @(posedge clock) begin
    for (int s = 0; s < SESSIONS; s++) begin
      for (int j = 0; j < 8; j++) begin
        if (in_reset | disable_pulse[s]) begin
          slot_state[s][j] <= EMPTY;
        end else if (refresh[s][j]) begin
          slot_state[s][j] <= PENDING;
        end else if (countdown[s][j] & (slot_count[s][j] == 8'd1)) begin
          slot_state[s][j] <= DECODED;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int s = 0; s < SESSIONS; s++) begin
      for (int j = 0; j < 8; j++) begin
        if (refresh[s][j]) begin
          slot_picture[s][j] <= issue_picture;
          slot_count[s][j] <= issue_slice_count;
        end else if (countdown[s][j]) begin
          slot_count[s][j] <= slot_count[s][j] - 8'd1;
        end
      end
    end
  end

  // SLICES IN THE CORES
  always_ff @(posedge clock) begin
    for (int s = 0; s < SESSIONS; s++) begin
      if (in_reset) begin
        in_cores[s] <= 13'd0;
      end else begin
        in_cores[s] <= in_cores[s] + 13'(slice_sent & (slice_session == 4'(s))) - 13'(counted[s]);
      end
    end
  end

  // PICTURES OF THE ISSUING FRAME
  always_comb begin
    issuing_slot_picture = slot_picture[issue_session];
    busy_set = 32'd1 << issue_picture;
    for (int j = 0; j < 8; j++) begin
      if (issue_ref_mask[j]) begin
        busy_set = busy_set | (32'd1 << issuing_slot_picture[j]);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (issue_valid) begin
      issue_ref_picture <= issuing_slot_picture;
    end
  end

  // BUSY MARKS
  // The marks clear once the cores hold no slice of the session and none is still to be sent.
  always_ff @(posedge clock) begin
    for (int s = 0; s < SESSIONS; s++) begin
      if (in_reset) begin
        busy[s] <= 32'd0;
      end else if (issuing[s]) begin
        busy[s] <= busy[s] | busy_set;
      end else if (~slices_in_cores[s] & ~splitting[s]) begin
        busy[s] <= 32'd0;
      end
    end
  end

  // READY
  // The issuing session reads 0 for a cycle, while its refresh and busy marks land.
  always_ff @(posedge clock) begin
    for (int s = 0; s < SESSIONS; s++) begin
      if (in_reset) begin
        ready[s] <= 1'b0;
      end else begin
        ready[s] <= first_valid[s] & (&(decoded[s] | ~first_ref_mask[s])) & ~busy[s][first_picture[s]] & ~issuing[s] & ~disable_pulse[s];
      end
    end
  end

endmodule
