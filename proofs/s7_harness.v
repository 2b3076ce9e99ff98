module s7_harness #(
  parameter WINDOW_BITS = 64
) (
  input  wire                          clk_core,
  input  wire                          reset_request,
  input  wire                          test_mode,
  input  wire                          scan_en,

  input  wire                          axi_bvalid,
  output wire                          axi_bready,
  input  wire [5:0]                    axi_bid,
  input  wire [1:0]                    axi_bresp,

  input  wire                          issue_valid,
  input  wire [5:0]                    issue_tag,
  input  wire [7:0]                    issue_conn,
  input  wire [23:0]                   issue_psn,
  input  wire                          issue_generation,
  input  wire                          issue_signal,
  input  wire                          issue_split,
  input  wire [5:0]                    issue_partner,

  input  wire                          notice_valid,
  output wire                          notice_ready,
  input  wire                          notice_open,
  input  wire [7:0]                    notice_conn,
  input  wire [23:0]                   notice_psn,
  input  wire [3:0]                    notice_code,

  input  wire                          release_request,
  input  wire [7:0]                    release_conn,
  output wire                          release_grant,

  output wire                          pending_read_enable,
  output wire [7:0]                    pending_read_conn,

  input  wire                          event_idle,
  output wire                          head_event_valid,
  output wire [23:0]                   head_event_psn,
  input  wire                          head_event_taken,

  output wire                          s6_valid,
  output wire [7:0]                    s6_conn,
  output wire [23:0]                   s6_head,
  output wire [$clog2(WINDOW_BITS):0]  s6_advance,
  output wire [23:0]                   s6_psn,
  output wire                          s6_resend,
  output wire                          s6_discard,
  output wire                          s6_open,
  output wire                          s6_release,

  output wire                          s6_event_valid,
  output wire [3:0]                    s6_event_code,
  output wire                          s6_conn_error,

  output wire                          tag_free_valid,
  output wire [5:0]                    tag_free
);

  // a request holds rst_core_n low for at least 16 cycles, the minimum of the specification, so
  // the proof sees only the resets that the block may be given
  reg [3:0] reset_remaining;

  always @(posedge clk_core) begin
    if (reset_request)
      reset_remaining <= 4'd15;
    else if (reset_remaining != 4'd0)
      reset_remaining <= reset_remaining - 4'd1;
  end

  wire rst_core_n = ~reset_request & (reset_remaining == 4'd0);

  // the scoreboard behind the reset pipeline, as in rxe_completion
  wire       reset_port;
  wire       reset_logic;
  wire       sweep_active;
  wire [7:0] sweep_index;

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
    .s6_event_valid      (s6_event_valid),
    .s6_event_code       (s6_event_code),
    .s6_conn_error       (s6_conn_error),
    .tag_free_valid      (tag_free_valid),
    .tag_free            (tag_free)
  );

endmodule
