module rxe_event (
  input  wire        clk_core,
  input  wire        scan_en,
  input  wire        reset_port,
  input  wire        reset_logic,

  input  wire        devent_valid,
  input  wire [3:0]  devent_code,
  input  wire [7:0]  devent_conn,
  input  wire [23:0] devent_psn,

  input  wire        score_event_valid,
  input  wire [3:0]  score_event_code,
  input  wire [7:0]  score_event_conn,
  input  wire [23:0] score_event_psn,

  input  wire        signal_event_valid,
  input  wire [3:0]  signal_event_code,
  input  wire [7:0]  signal_event_conn,
  input  wire [23:0] signal_event_psn,

  input  wire        head_event_valid,
  input  wire [7:0]  head_event_conn,
  input  wire [23:0] head_event_psn,
  output wire        head_event_taken,
  output wire        event_idle,

  input  wire [7:0]  open_conn,
  output wire        open_head_waiting,

  output reg         evt_valid,
  input  wire        evt_ready,
  output reg  [3:0]  evt_code,
  output reg  [7:0]  evt_conn,
  output reg  [23:0] evt_psn,

  output wire [2:0]  overflow_event_room
);

  localparam [3:0] CODE_OVERFLOW = 4'd7;
  localparam [3:0] CODE_HEAD = 4'd13;
  localparam [3:0] CODE_LOST = 4'd15;

  integer slot;
  integer source;

  reg [2:0]  lossy_count;
  reg [35:0] lossy_entry [0:1];
  reg [2:0]  overflow_count;
  reg [31:0] overflow_entry [0:3];
  reg [7:0]  lost_count;

  // two-entry output buffer, so that evt_ready steers only these registers
  reg [1:0]  output_count;
  reg [35:0] output_spare;

  wire output_pop = evt_valid & evt_ready;
  wire output_room = (output_count != 2'd2);
  wire take_overflow = output_room & (overflow_count != 3'd0);
  wire take_lossy = output_room & ~take_overflow & (lossy_count != 3'd0);
  wire output_push = take_overflow | take_lossy;
  wire [35:0] output_entry = take_overflow ? {CODE_OVERFLOW, overflow_entry[0]} : lossy_entry[0];
  wire [1:0] output_base = output_count - {1'b0, output_pop};

  // overflow events keep a queue of their own, whose room the ingress watches
  wire overflow_event = devent_valid & (devent_code == CODE_OVERFLOW);
  wire overflow_push = overflow_event & ((overflow_count != 3'd4) | take_overflow);
  wire [2:0] overflow_base = overflow_count - {2'd0, take_overflow};

  assign overflow_event_room = 3'd4 - overflow_count;

  // lossy queue, two entries besides the two output registers, filled in a fixed order:
  // lost count, scoreboard, signal unit, datapath
  reg [3:0]  candidate_valid;
  reg [35:0] candidate_data [0:3];
  reg [35:0] lossy_next [0:1];
  reg [1:0]  lost_now;
  reg        lost_reported;
  reg [8:0]  lost_sum;
  reg [7:0]  lost_next;

  always @* begin
    candidate_valid[0] = (lost_count != 8'd0);
    candidate_data[0] = {CODE_LOST, 8'd0, 16'd0, lost_count};
    candidate_valid[1] = score_event_valid;
    candidate_data[1] = {score_event_code, score_event_conn, score_event_psn};
    candidate_valid[2] = signal_event_valid;
    candidate_data[2] = {signal_event_code, signal_event_conn, signal_event_psn};
    candidate_valid[3] = devent_valid & ~overflow_push;
    candidate_data[3] = {devent_code, devent_conn, devent_psn};
  end

  // each candidate's place is the fill level plus the candidates ahead of it
  reg [2:0] position [0:3];
  reg [3:0] accepted;

  wire [2:0] lossy_fill = lossy_count - {2'd0, take_lossy};

  // a head report comes last and enters only a queue that is otherwise empty; one that is
  // refused is not counted, because the scoreboard keeps its connection marked and reports it again
  assign head_event_taken = head_event_valid & (lossy_fill == 3'd0) & ~|candidate_valid;
  // a HEAD event waits only in the first lossy entry, the spare output register or at the pins
  assign open_head_waiting = (evt_valid & (evt_code == CODE_HEAD) & (evt_conn == open_conn))
                           | ((output_count == 2'd2) & (output_spare[35:32] == CODE_HEAD) & (output_spare[31:24] == open_conn))
                           | ((lossy_count != 3'd0) & (lossy_entry[0][35:32] == CODE_HEAD) & (lossy_entry[0][31:24] == open_conn));
  assign event_idle = (lossy_count == 3'd0) & (overflow_count == 3'd0) & (output_count == 2'd0) & (lost_count == 8'd0);

  always @* begin
    position[0] = lossy_fill;
    for (source = 1; source < 4; source = source + 1)
      position[source] = position[source - 1] + {2'd0, candidate_valid[source - 1]};
    for (source = 0; source < 4; source = source + 1)
      accepted[source] = candidate_valid[source] & (position[source][2:1] == 2'd0);
    lossy_next[0] = take_lossy ? lossy_entry[1] : lossy_entry[0];
    lossy_next[1] = lossy_entry[1];
    for (slot = 0; slot < 2; slot = slot + 1) begin
      for (source = 0; source < 4; source = source + 1)
        if (accepted[source] & (position[source][0] == slot[0]))
          lossy_next[slot] = candidate_data[source];
    end
    lost_now = {1'b0, candidate_valid[1] & ~accepted[1]} + {1'b0, candidate_valid[2] & ~accepted[2]} + {1'b0, candidate_valid[3] & ~accepted[3]};
    lost_reported = accepted[0];
    lost_sum = {1'b0, lost_reported ? 8'd0 : lost_count} + {7'd0, lost_now};
    lost_next = lost_sum[8] ? 8'd255 : lost_sum[7:0];
    if (head_event_taken)
      lossy_next[0] = {CODE_HEAD, head_event_conn, head_event_psn};
  end

  wire [2:0] lossy_after = lossy_fill + {2'd0, accepted[0]} + {2'd0, accepted[1]} + {2'd0, accepted[2]} + {2'd0, accepted[3]} + {2'd0, head_event_taken};

  wire queue_enable = take_overflow | take_lossy | overflow_push | (|candidate_valid) | head_event_valid | reset_logic;
  wire queue_clock;

  rxe_clock_gate u_queue_gate (
    .clk         (clk_core),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clock)
  );

  always @(posedge queue_clock) begin
    if (reset_logic) begin
      lossy_count <= 3'd0;
      overflow_count <= 3'd0;
      lost_count <= 8'd0;
    end else begin
      lossy_count <= lossy_after;
      overflow_count <= overflow_base + {2'd0, overflow_push};
      lost_count <= lost_next;
    end
    for (slot = 0; slot < 2; slot = slot + 1)
      lossy_entry[slot] <= lossy_next[slot];
    for (slot = 0; slot < 3; slot = slot + 1)
      if (take_overflow)
        overflow_entry[slot] <= overflow_entry[slot + 1];
    if (overflow_push)
      overflow_entry[overflow_base[1:0]] <= {devent_conn, devent_psn};
  end

  wire output_clock;

  rxe_clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (output_push | output_pop | reset_port | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always @(posedge output_clock) begin
    if (reset_port)
      evt_valid <= 1'b0;
    else
      evt_valid <= (output_base != 2'd0) | output_push;
    if (reset_logic)
      output_count <= 2'd0;
    else
      output_count <= output_base + {1'b0, output_push};
    if (output_pop | (output_count == 2'd0)) begin
      if (output_count == 2'd2) begin
        evt_code <= output_spare[35:32];
        evt_conn <= output_spare[31:24];
        evt_psn <= output_spare[23:0];
      end else begin
        evt_code <= output_entry[35:32];
        evt_conn <= output_entry[31:24];
        evt_psn <= output_entry[23:0];
      end
    end
    if (output_push & (output_base == 2'd1))
      output_spare <= output_entry;
  end

endmodule
