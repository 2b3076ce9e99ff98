module rxe_completion #(
  parameter WINDOW_BITS = 64
) (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        test_mode,
  input  wire        scan_en,

  output wire        reset_port,
  output wire        reset_logic,
  output wire        sweep_active,
  output wire [7:0]  sweep_index,

  input  wire        axi_bvalid,
  output wire        axi_bready,
  input  wire [5:0]  axi_bid,
  input  wire [1:0]  axi_bresp,

  output wire        atom_valid,
  input  wire        atom_ready,
  output wire [63:0] atom_addr,
  output wire [63:0] atom_operand,
  output wire [7:0]  atom_opcode,

  output wire        evt_valid,
  input  wire        evt_ready,
  output wire [3:0]  evt_code,
  output wire [7:0]  evt_conn,
  output wire [23:0] evt_psn,

  input  wire        issue_valid,
  input  wire [5:0]  issue_tag,
  input  wire [7:0]  issue_conn,
  input  wire [23:0] issue_psn,
  input  wire        issue_generation,
  input  wire        issue_signal,
  input  wire        issue_split,
  input  wire [5:0]  issue_partner,

  input  wire        notice_valid,
  output wire        notice_ready,
  input  wire        notice_open,
  input  wire [7:0]  notice_conn,
  input  wire [23:0] notice_psn,
  input  wire [3:0]  notice_code,

  input  wire        arm_valid,
  input  wire [7:0]  arm_conn,
  input  wire [23:0] arm_psn,
  input  wire        arm_kind,
  input  wire [63:0] arm_address,
  input  wire [63:0] arm_operand,
  output wire        arm_full,

  input  wire        devent_valid,
  input  wire [3:0]  devent_code,
  input  wire [7:0]  devent_conn,
  input  wire [23:0] devent_psn,
  output wire [2:0]  overflow_event_room,

  output wire        tag_free_valid,
  output wire [5:0]  tag_free,
  output wire        open_done,
  output wire        open_clear,
  output wire        conn_error_valid,
  output wire [7:0]  conn_error_conn
);

  localparam ADVANCE_BITS = $clog2(WINDOW_BITS) + 1;

  wire                    release_waiting;
  wire                    release_request;
  wire [7:0]              release_conn;
  wire                    release_grant;
  wire                    pending_read_enable;
  wire [7:0]              pending_read_conn;

  wire                    s6_valid;
  wire [7:0]              s6_conn;
  wire [23:0]             s6_head;
  wire [ADVANCE_BITS-1:0] s6_advance;
  wire [23:0]             s6_psn;
  wire                    s6_resend;
  wire                    s6_discard;
  wire                    s6_open;
  wire                    s6_release;
  wire                    s6_reserve;
  wire                    s6_event_valid;
  wire [3:0]              s6_event_code;
  wire                    s6_conn_error;

  wire                    event_idle;
  wire                    head_event_valid;
  wire [23:0]             head_event_psn;
  wire                    head_event_taken;

  wire                    signal_event_valid;
  wire [3:0]              signal_event_code;
  wire [7:0]              signal_event_conn;
  wire [23:0]             signal_event_psn;

  assign open_done = s6_open;

  // an applied open frees the ingress only once no HEAD event of its connection, recorded
  // before the open, waits in the event unit, so that none leaves after ing_ready rises again
  reg        open_hold;
  reg  [7:0] open_hold_conn;
  wire [7:0] open_conn = s6_open ? s6_conn : open_hold_conn;
  wire       open_pending = s6_open | open_hold;
  wire       open_head_waiting;
  wire       open_hold_clock;

  assign open_clear = open_pending & ~open_head_waiting;

  rxe_clock_gate u_open_hold_gate (
    .clk         (clk_core),
    .enable      (open_pending | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (open_hold_clock)
  );

  always @(posedge open_hold_clock) begin
    if (reset_logic)
      open_hold <= 1'b0;
    else
      open_hold <= open_pending & open_head_waiting;
    open_hold_conn <= open_conn;
  end
  assign conn_error_valid = s6_conn_error;
  assign conn_error_conn = s6_conn;

  rxe_reset u_reset (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .reset_port   (reset_port),
    .reset_logic  (reset_logic),
    .sweep_active (sweep_active),
    .sweep_index  (sweep_index)
  );

  rxe_scoreboard #(
    .WINDOW_BITS (WINDOW_BITS)
  ) u_scoreboard (
    .clk_core            (clk_core),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .reset_port          (reset_port),
    .reset_logic         (reset_logic),
    .sweep_active        (sweep_active),
    .sweep_row           (sweep_index[6:0]),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bid             (axi_bid),
    .axi_bresp           (axi_bresp),
    .issue_valid         (issue_valid),
    .issue_tag           (issue_tag),
    .issue_conn          (issue_conn),
    .issue_psn           (issue_psn),
    .issue_generation    (issue_generation),
    .issue_signal        (issue_signal),
    .issue_split         (issue_split),
    .issue_partner       (issue_partner),
    .notice_valid        (notice_valid),
    .notice_ready        (notice_ready),
    .notice_open         (notice_open),
    .notice_conn         (notice_conn),
    .notice_psn          (notice_psn),
    .notice_code         (notice_code),
    .overflow_mark_valid (devent_valid & (devent_code == 4'd7)),
    .overflow_mark_pair  (devent_conn[7:1]),
    .release_waiting     (release_waiting),
    .release_request     (release_request),
    .release_conn        (release_conn),
    .release_grant       (release_grant),
    .pending_read_enable (pending_read_enable),
    .pending_read_conn   (pending_read_conn),
    .event_idle          (event_idle),
    .head_event_valid    (head_event_valid),
    .head_event_psn      (head_event_psn),
    .head_event_taken    (head_event_taken),
    .s6_valid            (s6_valid),
    .s6_conn             (s6_conn),
    .s6_head             (s6_head),
    .s6_advance          (s6_advance),
    .s6_psn              (s6_psn),
    .s6_resend           (s6_resend),
    .s6_discard          (s6_discard),
    .s6_open             (s6_open),
    .s6_release          (s6_release),
    .s6_reserve          (s6_reserve),
    .s6_event_valid      (s6_event_valid),
    .s6_event_code       (s6_event_code),
    .s6_conn_error       (s6_conn_error),
    .tag_free_valid      (tag_free_valid),
    .tag_free            (tag_free)
  );

  rxe_signal #(
    .WINDOW_BITS (WINDOW_BITS)
  ) u_signal (
    .clk_core            (clk_core),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .reset_port          (reset_port),
    .reset_logic         (reset_logic),
    .sweep_active        (sweep_active),
    .sweep_row           (sweep_index[6:0]),
    .arm_valid           (arm_valid),
    .arm_conn            (arm_conn),
    .arm_psn             (arm_psn),
    .arm_kind            (arm_kind),
    .arm_address         (arm_address),
    .arm_operand         (arm_operand),
    .arm_full            (arm_full),
    .pending_read_enable (pending_read_enable),
    .pending_read_conn   (pending_read_conn),
    .s6_valid            (s6_valid),
    .s6_conn             (s6_conn),
    .s6_head             (s6_head),
    .s6_advance          (s6_advance),
    .s6_psn              (s6_psn),
    .s6_resend           (s6_resend),
    .s6_discard          (s6_discard),
    .s6_open             (s6_open),
    .s6_release          (s6_release),
    .s6_reserve          (s6_reserve),
    .release_waiting     (release_waiting),
    .release_request     (release_request),
    .release_conn        (release_conn),
    .release_grant       (release_grant),
    .atom_valid          (atom_valid),
    .atom_ready          (atom_ready),
    .atom_addr           (atom_addr),
    .atom_operand        (atom_operand),
    .atom_opcode         (atom_opcode),
    .event_valid         (signal_event_valid),
    .event_code          (signal_event_code),
    .event_conn          (signal_event_conn),
    .event_psn           (signal_event_psn)
  );

  rxe_event u_event (
    .clk_core            (clk_core),
    .scan_en             (scan_en),
    .reset_port          (reset_port),
    .reset_logic         (reset_logic),
    .devent_valid        (devent_valid),
    .devent_code         (devent_code),
    .devent_conn         (devent_conn),
    .devent_psn          (devent_psn),
    .score_event_valid   (s6_event_valid),
    .score_event_code    (s6_event_code),
    .score_event_conn    (s6_conn),
    .score_event_psn     (s6_psn),
    .signal_event_valid  (signal_event_valid),
    .signal_event_code   (signal_event_code),
    .signal_event_conn   (signal_event_conn),
    .signal_event_psn    (signal_event_psn),
    .head_event_valid    (head_event_valid),
    .head_event_conn     (s6_conn),
    .head_event_psn      (head_event_psn),
    .head_event_taken    (head_event_taken),
    .event_idle          (event_idle),
    .open_conn           (open_conn),
    .open_head_waiting   (open_head_waiting),
    .evt_valid           (evt_valid),
    .evt_ready           (evt_ready),
    .evt_code            (evt_code),
    .evt_conn            (evt_conn),
    .evt_psn             (evt_psn),
    .overflow_event_room (overflow_event_room)
  );

endmodule
