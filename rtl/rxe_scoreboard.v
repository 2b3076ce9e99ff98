module rxe_scoreboard #(
  parameter WINDOW_BITS = 64
) (
  input  wire                          clk_core,
  input  wire                          test_mode,
  input  wire                          scan_en,
  input  wire                          reset_port,
  input  wire                          reset_logic,
  input  wire                          sweep_active,
  input  wire [6:0]                    sweep_row,

  input  wire                          axi_bvalid,
  output reg                           axi_bready,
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

  input  wire                          overflow_mark_valid,
  input  wire [6:0]                    overflow_mark_pair,

  input  wire                          release_waiting,
  input  wire                          release_request,
  input  wire [7:0]                    release_conn,
  output wire                          release_grant,

  output wire                          pending_read_enable,
  output wire [7:0]                    pending_read_conn,

  input  wire                          event_idle,
  output wire                          head_event_valid,
  output wire [23:0]                   head_event_psn,
  input  wire                          head_event_taken,

  output reg                           s6_valid,
  output reg  [7:0]                    s6_conn,
  output reg  [23:0]                   s6_head,
  output reg  [$clog2(WINDOW_BITS):0]  s6_advance,
  output reg  [23:0]                   s6_psn,
  output reg                           s6_resend,
  output reg                           s6_discard,
  output reg                           s6_open,
  output reg                           s6_release,
  output reg                           s6_reserve,

  output reg                           s6_event_valid,
  output reg  [3:0]                    s6_event_code,
  output reg                           s6_conn_error,

  output reg                           tag_free_valid,
  output reg  [5:0]                    tag_free
);

  // local copy of the logic reset, one cycle later, to split its fan-out
  reg  unit_reset;
  wire unit_reset_clock;

  rxe_clock_gate u_unit_reset_gate (
    .clk         (clk_core),
    .enable      (reset_logic | unit_reset),
    .test_enable (scan_en),
    .gated_clk   (unit_reset_clock)
  );

  always @(posedge unit_reset_clock)
    unit_reset <= reset_logic;

  localparam LOG_WINDOW = $clog2(WINDOW_BITS);
  localparam ADVANCE_BITS = LOG_WINDOW + 1;
  localparam WINDOW_MACROS = WINDOW_BITS / 32;
  localparam ROW_BITS = 2 * WINDOW_BITS;
  localparam [ADVANCE_BITS-1:0] FULL_RUN = {1'b1, {LOG_WINDOW{1'b0}}};

  localparam [3:0] CODE_AXI = 4'd3;
  localparam [3:0] CODE_WINDOW = 4'd4;
  localparam [3:0] CODE_STALE = 4'd9;

  integer slot;

  // B register at the east edge
  reg       b1_valid;
  reg [5:0] b1_id;
  reg       b1_error;

  wire b_accept = axi_bvalid & axi_bready;
  wire b1_clock;

  rxe_clock_gate u_b1_gate (
    .clk         (clk_core),
    .enable      (b_accept | b1_valid | unit_reset),
    .test_enable (scan_en),
    .gated_clk   (b1_clock)
  );

  always @(posedge b1_clock) begin
    if (unit_reset)
      b1_valid <= 1'b0;
    else
      b1_valid <= b_accept;
    b1_id <= axi_bid;
    // the block issues no exclusive access, so EXOKAY is an error like SLVERR and DECERR
    b1_error <= axi_bresp[1] | axi_bresp[0];
  end

  // notice queue
  reg [2:0]  notice_count;
  reg        notice_open_entry [0:3];
  reg [7:0]  notice_conn_entry [0:3];
  reg [23:0] notice_psn_entry [0:3];
  reg [3:0]  notice_code_entry [0:3];

  wire notice_waiting = (notice_count != 3'd0);

  assign notice_ready = (notice_count != 3'd4) & ~unit_reset & ~sweep_active;

  // head reports: a connection whose advance at S6 could not be reported directly is
  // marked, and the marked connections are picked round robin, starting above the last one
  reg [255:0] head_marked;
  reg [7:0]   report_last;

  function [8:0] first_marked;
    input [255:0] bits;
    reg [255:0] any;
    reg [2047:0] index;
    reg [7:0] weight;
    integer level;
    integer node;
    begin
      any = bits;
      index = {2048{1'b0}};
      weight = 8'd1;
      for (level = 0; level < 8; level = level + 1) begin
        for (node = 0; node < (128 >> level); node = node + 1) begin
          if (any[2 * node])
            index[8 * node +: 8] = index[16 * node +: 8];
          else
            index[8 * node +: 8] = index[16 * node + 8 +: 8] | weight;
          any[node] = any[2 * node] | any[2 * node + 1];
        end
        weight = weight << 1;
      end
      first_marked = {any[0], index[7:0]};
    end
  endfunction

  wire [255:0] pointer_mask = {{255{1'b1}}, 1'b0} << report_last;
  wire [8:0]   pick_ahead = first_marked(head_marked & pointer_mask);
  wire [8:0]   pick_any = first_marked(head_marked);
  wire [7:0]   report_conn = pick_ahead[8] ? pick_ahead[7:0] : pick_any[7:0];
  wire         report_due;
  wire         report_request = pick_any[8] & (event_idle | report_due) & ~unit_reset & ~sweep_active;

  // probes: a put-with-signal dropped with OVERFLOW marks its connection's pair (the two
  // connections of a memory row), and the marks are scanned one pair a cycle. A marked pair
  // is probed one connection after the other, and the signal unit decides at S6 whether a
  // probe reserves the spare overflow entry for its connection and head PSN
  reg [127:0] probe_marked;
  reg [6:0]   probe_scan;
  reg         probe_waiting;
  reg [6:0]   probe_pair;
  reg         probe_odd;

  // source arbiter: responses first, then notices, then signal releases, then probes, then
  // head reports in free slots only
  wire grant_response = b1_valid;
  wire grant_notice = ~b1_valid & notice_waiting;
  assign release_grant = ~b1_valid & ~notice_waiting & release_request;
  wire grant_probe = ~b1_valid & ~notice_waiting & ~release_request & probe_waiting;
  wire grant_report = ~b1_valid & ~notice_waiting & ~release_request & ~probe_waiting & report_request;
  wire s2_valid = grant_response | grant_notice | release_grant | grant_probe | grant_report;

  wire [7:0] probe_conn = {probe_pair, probe_odd};
  wire probe_free = ~probe_waiting | (grant_probe & probe_odd);
  wire probe_pick = probe_free & probe_marked[probe_scan];
  wire [127:0] probe_set = overflow_mark_valid ? (128'd1 << overflow_mark_pair) : 128'd0;
  wire [127:0] probe_clear = probe_pick ? (128'd1 << probe_scan) : 128'd0;
  wire probe_mark_clock;
  wire probe_scan_clock;

  rxe_clock_gate u_probe_mark_gate (
    .clk         (clk_core),
    .enable      (overflow_mark_valid | probe_pick | unit_reset),
    .test_enable (scan_en),
    .gated_clk   (probe_mark_clock)
  );

  // a mark set in the cycle of its pair's pick stays for the next scan
  always @(posedge probe_mark_clock) begin
    if (unit_reset)
      probe_marked <= 128'd0;
    else
      probe_marked <= (probe_marked & ~probe_clear) | probe_set;
  end

  rxe_clock_gate u_probe_scan_gate (
    .clk         (clk_core),
    .enable      ((|probe_marked) | probe_waiting | unit_reset),
    .test_enable (scan_en),
    .gated_clk   (probe_scan_clock)
  );

  always @(posedge probe_scan_clock) begin
    if (unit_reset) begin
      probe_scan <= 7'd0;
      probe_waiting <= 1'b0;
    end else begin
      if (probe_free)
        probe_scan <= probe_scan + 7'd1;
      probe_waiting <= probe_pick | (probe_waiting & ~(grant_probe & probe_odd));
    end
    if (probe_pick)
      probe_pair <= probe_scan;
    if (probe_pick | grant_probe)
      probe_odd <= ~probe_pick;
  end

  wire notice_push = notice_valid & notice_ready;
  wire [2:0] notice_base = notice_count - {2'd0, grant_notice};
  wire notice_clock;

  rxe_clock_gate u_notice_gate (
    .clk         (clk_core),
    .enable      (notice_push | grant_notice | unit_reset),
    .test_enable (scan_en),
    .gated_clk   (notice_clock)
  );

  always @(posedge notice_clock) begin
    if (unit_reset)
      notice_count <= 3'd0;
    else
      notice_count <= notice_base + {2'd0, notice_push};
    for (slot = 0; slot < 3; slot = slot + 1) begin
      if (grant_notice) begin
        notice_open_entry[slot] <= notice_open_entry[slot + 1];
        notice_conn_entry[slot] <= notice_conn_entry[slot + 1];
        notice_psn_entry[slot] <= notice_psn_entry[slot + 1];
        notice_code_entry[slot] <= notice_code_entry[slot + 1];
      end
    end
    if (notice_push) begin
      notice_open_entry[notice_base[1:0]] <= notice_open;
      notice_conn_entry[notice_base[1:0]] <= notice_conn;
      notice_psn_entry[notice_base[1:0]] <= notice_psn;
      notice_code_entry[notice_base[1:0]] <= notice_code;
    end
  end

  // a notice or release that has waited 16 cycles behind responses takes the next slot,
  // so axi_bready is dropped for one cycle to leave B1 empty there. A due release counts
  // its wait while the release ahead of it is still in the pipeline, and takes the slot as
  // soon as it can be granted
  reg [4:0] wait_count;

  wire other_waiting = notice_waiting | release_waiting | probe_waiting;
  wire other_ready = notice_waiting | release_request | probe_waiting;
  wire other_granted = grant_notice | release_grant | grant_probe;
  wire take_slot = (wait_count >= 5'd15) & other_ready & ~other_granted & axi_bready;

  // reports force a slot only after marks have waited 256 cycles
  // a due report skips the idle check, because direct reports keep the event queue busy
  // through a burst. It is offered at S6 like a direct report. The axi_bready term keeps
  // the forced gap to one cycle while the slot is on its way to B1.
  reg [7:0] report_wait;

  wire report_waiting = pick_any[8] & ~unit_reset & ~sweep_active;
  wire report_take = report_due & report_waiting & axi_bready & ~grant_report;

  assign report_due = (report_wait == 8'd255);
  wire report_wait_clock;

  rxe_clock_gate u_report_wait_gate (
    .clk         (clk_core),
    .enable      (report_waiting | (report_wait != 8'd0) | unit_reset),
    .test_enable (scan_en),
    .gated_clk   (report_wait_clock)
  );

  always @(posedge report_wait_clock) begin
    if (unit_reset | grant_report | ~report_waiting)
      report_wait <= 8'd0;
    else if (report_wait != 8'd255)
      report_wait <= report_wait + 8'd1;
  end

  wire bready_next = ~reset_port & ~sweep_active & ~take_slot & ~report_take;
  wire port_clock;

  rxe_clock_gate u_port_gate (
    .clk         (clk_core),
    .enable      ((bready_next != axi_bready) | other_waiting | (wait_count != 5'd0) | reset_port | unit_reset),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always @(posedge port_clock) begin
    axi_bready <= bready_next;
    if (unit_reset | other_granted | ~other_waiting)
      wait_count <= 5'd0;
    else if (wait_count != 5'd31)
      wait_count <= wait_count + 5'd1;
  end

  // S3 register
  reg        s3_valid;
  reg        s3_response;
  reg        s3_fault;
  reg        s3_open;
  reg        s3_release;
  reg        s3_report;
  reg        s3_probe;
  reg [5:0]  s3_tag;
  reg        s3_error;
  reg [7:0]  s3_conn;
  reg [23:0] s3_psn;
  reg [3:0]  s3_code;

  wire s3_clock;

  rxe_clock_gate u_s3_gate (
    .clk         (clk_core),
    .enable      (s2_valid | s3_valid | unit_reset),
    .test_enable (scan_en),
    .gated_clk   (s3_clock)
  );

  always @(posedge s3_clock) begin
    if (unit_reset)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
    s3_response <= grant_response;
    s3_fault <= grant_notice & ~notice_open_entry[0];
    s3_open <= grant_notice & notice_open_entry[0];
    s3_probe <= grant_probe;
    s3_release <= release_grant;
    s3_report <= grant_report;
    s3_tag <= b1_id;
    s3_error <= b1_error;
    if (grant_notice)
      s3_conn <= notice_conn_entry[0];
    else if (release_request)
      s3_conn <= release_conn;
    else if (probe_waiting)
      s3_conn <= probe_conn;
    else
      s3_conn <= report_conn;
    s3_psn <= notice_psn_entry[0];
    s3_code <= notice_code_entry[0];
  end

  // write tags
  wire [63:0] tag_write_entry = {23'd0, issue_partner, issue_split, issue_signal, issue_generation, issue_psn, issue_conn};
  wire [63:0] tag_entry;

  rxe_sram_1r1w #(
    .DEPTH (64)
  ) u_tags (
    .clk           (clk_core),
    .test_mode     (test_mode),
    .read_enable   (b1_valid),
    .read_address  (b1_id),
    .read_data     (tag_entry),
    .write_enable  (issue_valid & ~unit_reset),
    .write_address (issue_tag),
    .write_data    (tag_write_entry),
    .write_mask    ({64{1'b1}})
  );

  wire [7:0]  tag_conn = tag_entry[7:0];
  wire [23:0] tag_psn = tag_entry[31:8];
  wire        tag_generation = tag_entry[32];
  wire        tag_signal = tag_entry[33];
  wire        tag_split = tag_entry[34];
  wire [5:0]  tag_partner = tag_entry[40:35];
  wire [22:0] tag_spare_unused = tag_entry[63:41];

  // open-piece vector: a set bit means the other piece of this tag's fragment has no response yet
  reg [63:0] partner_open;

  wire partner_still_open = partner_open[s3_tag];
  wire s3_last = ~tag_split | ~partner_still_open;
  wire close_partner = s3_valid & s3_response & tag_split & partner_still_open;
  wire [63:0] issue_mask = issue_valid ? (64'd1 << issue_tag) : 64'd0;
  wire [63:0] close_mask = close_partner ? (64'd1 << tag_partner) : 64'd0;
  wire partner_clock;

  rxe_clock_gate u_partner_gate (
    .clk         (clk_core),
    .enable      (issue_valid | close_partner | unit_reset),
    .test_enable (scan_en),
    .gated_clk   (partner_clock)
  );

  always @(posedge partner_clock) begin
    if (unit_reset)
      partner_open <= 64'd0;
    else
      partner_open <= ((partner_open & ~issue_mask) | (issue_split ? issue_mask : 64'd0)) & ~close_mask;
  end

  // tags are free once their entry has been read
  wire free_clock;

  rxe_clock_gate u_free_gate (
    .clk         (clk_core),
    .enable      (s3_valid | tag_free_valid | unit_reset),
    .test_enable (scan_en),
    .gated_clk   (free_clock)
  );

  always @(posedge free_clock) begin
    if (unit_reset)
      tag_free_valid <= 1'b0;
    else
      tag_free_valid <= s3_valid & s3_response;
    tag_free <= s3_tag;
  end

  // S3 reads of window, head and pending
  wire [7:0]  s3_op_conn = s3_response ? tag_conn : s3_conn;
  wire [23:0] s3_op_psn = s3_response ? tag_psn : s3_psn;

  assign pending_read_enable = s3_valid;
  assign pending_read_conn = s3_op_conn;

  reg [4*ADVANCE_BITS-1:0] s6_shift;
  reg                     s6_write;
  reg                     s6_generation;
  reg                     s6_error;
  reg                     s6_report;
  reg                     s6_marked;
  reg [WINDOW_BITS-1:0]   s6_window;

  wire [23:0]             head_after;
  wire [WINDOW_BITS-1:0]  window_after;
  wire                    head_carry_unused;

  wire state_write = sweep_active | (s6_valid & s6_write);
  wire [6:0] state_write_row = sweep_active ? sweep_row : s6_conn[7:1];
  wire [31:0] head_write_word = {6'd0, s6_error, s6_generation, head_after};
  wire [63:0] head_write_data = sweep_active ? 64'd0 : {head_write_word, head_write_word};
  wire [63:0] head_write_mask = (sweep_active | s6_conn[0]) ? {{32{1'b1}}, {32{sweep_active}}} : {32'd0, {32{1'b1}}};
  wire [ROW_BITS-1:0] window_write_data = sweep_active ? {ROW_BITS{1'b0}} : {window_after, window_after};
  wire [ROW_BITS-1:0] window_write_mask = (sweep_active | s6_conn[0]) ? {{WINDOW_BITS{1'b1}}, {WINDOW_BITS{sweep_active}}} : {{WINDOW_BITS{1'b0}}, {WINDOW_BITS{1'b1}}};

  wire [63:0] head_row;
  wire [ROW_BITS-1:0] window_row;

  rxe_sram_1r1w #(
    .DEPTH (128)
  ) u_heads (
    .clk           (clk_core),
    .test_mode     (test_mode),
    .read_enable   (s3_valid),
    .read_address  (s3_op_conn[7:1]),
    .read_data     (head_row),
    .write_enable  (state_write),
    .write_address (state_write_row),
    .write_data    (head_write_data),
    .write_mask    (head_write_mask)
  );

  genvar macro;

  generate
    for (macro = 0; macro < WINDOW_MACROS; macro = macro + 1) begin : g_window
      rxe_sram_1r1w #(
        .DEPTH (128)
      ) u_window (
        .clk           (clk_core),
        .test_mode     (test_mode),
        .read_enable   (s3_valid),
        .read_address  (s3_op_conn[7:1]),
        .read_data     (window_row[64*macro +: 64]),
        .write_enable  (state_write),
        .write_address (state_write_row),
        .write_data    (window_write_data[64*macro +: 64]),
        .write_mask    (window_write_mask[64*macro +: 64])
      );
    end
  endgenerate

  reg        s5_valid;
  reg [7:0]  s5_conn;

  // S4 register
  reg        s4_valid;
  reg        s4_response;
  reg        s4_fault;
  reg        s4_open;
  reg        s4_release;
  reg        s4_report;
  reg        s4_probe;
  reg [7:0]  s4_conn;
  reg [23:0] s4_psn;
  reg        s4_tag_generation;
  reg        s4_signal;
  reg        s4_last;
  reg        s4_bresp_error;
  reg [3:0]  s4_code;
  reg        s4_same;
  reg        s4_hit_s6;
  reg        s4_hit_s7;

  wire s4_clock;

  rxe_clock_gate u_s4_gate (
    .clk         (clk_core),
    .enable      (s3_valid | s4_valid | unit_reset),
    .test_enable (scan_en),
    .gated_clk   (s4_clock)
  );

  always @(posedge s4_clock) begin
    if (unit_reset)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
    s4_response <= s3_response;
    s4_fault <= s3_fault;
    s4_open <= s3_open;
    s4_release <= s3_release;
    s4_report <= s3_report;
    s4_probe <= s3_probe;
    s4_conn <= s3_op_conn;
    s4_psn <= s3_op_psn;
    s4_tag_generation <= tag_generation;
    s4_signal <= tag_signal;
    s4_last <= s3_last;
    s4_bresp_error <= s3_error;
    s4_code <= s3_code;
    s4_same <= s4_valid & (s4_conn == s3_op_conn);
    s4_hit_s6 <= s5_valid & (s5_conn == s3_op_conn);
    s4_hit_s7 <= s6_valid & (s6_conn == s3_op_conn);
  end

  // S4: a macro read on the edge of a write to its row returns the old word, so the
  // updates now in S6 and S7 are merged here and the one in S5 is bypassed at S5
  reg                    s7_valid;
  reg [23:0]             s7_head;
  reg                    s7_generation;
  reg                    s7_error;
  reg [WINDOW_BITS-1:0]  s7_window;

  wire [31:0] macro_head_word = s4_conn[0] ? head_row[63:32] : head_row[31:0];
  wire [5:0]  macro_head_spare_unused = macro_head_word[31:26];
  wire [WINDOW_BITS-1:0] macro_window = s4_conn[0] ? window_row[ROW_BITS-1:WINDOW_BITS] : window_row[WINDOW_BITS-1:0];

  // the ops ahead were compared one stage earlier, from their registers
  wire hit_s6 = s4_hit_s6;
  wire hit_s7 = s4_hit_s7;

  wire [23:0] merged_head = hit_s6 ? head_after : (hit_s7 ? s7_head : macro_head_word[23:0]);
  wire merged_generation = hit_s6 ? s6_generation : (hit_s7 ? s7_generation : macro_head_word[24]);
  wire merged_error = hit_s6 ? s6_error : (hit_s7 ? s7_error : macro_head_word[25]);
  wire [WINDOW_BITS-1:0] merged_window = hit_s6 ? window_after : (hit_s7 ? s7_window : macro_window);

  // PSN distance from the head, each candidate computed from its own source
  // p - (f + t) is summed in carry-save form, so this path does not wait for the head adder
  wire [23:0] advance_wide = {{(24 - ADVANCE_BITS){1'b0}}, s6_advance};
  wire [23:0] save_sum = s4_psn ^ ~s6_head ^ ~advance_wide;
  wire [22:0] save_carry = (s4_psn[22:0] & ~s6_head[22:0]) | (s4_psn[22:0] & ~advance_wide[22:0]) | (~s6_head[22:0] & ~advance_wide[22:0]);
  wire [23:0] distance_s6;
  wire [23:0] distance_s7;
  wire [23:0] distance_macro;
  wire        distance_s6_carry_unused;
  wire        distance_s7_carry_unused;
  wire        distance_macro_carry_unused;

  rxe_cia_adder #(
    .WIDTH (24)
  ) u_distance_s6 (
    .a         (save_sum),
    .b         ({save_carry[22:0], 1'b1}),
    .carry_in  (1'b1),
    .sum       (distance_s6),
    .carry_out (distance_s6_carry_unused)
  );

  rxe_cia_adder #(
    .WIDTH (24)
  ) u_distance_s7 (
    .a         (s4_psn),
    .b         (~s7_head),
    .carry_in  (1'b1),
    .sum       (distance_s7),
    .carry_out (distance_s7_carry_unused)
  );

  rxe_cia_adder #(
    .WIDTH (24)
  ) u_distance_macro (
    .a         (s4_psn),
    .b         (~macro_head_word[23:0]),
    .carry_in  (1'b1),
    .sum       (distance_macro),
    .carry_out (distance_macro_carry_unused)
  );

  wire [23:0] distance = hit_s6 ? distance_s6 : (hit_s7 ? distance_s7 : distance_macro);

  // S5 register
  reg                    s5_response;
  reg                    s5_fault;
  reg                    s5_open;
  reg                    s5_release;
  reg                    s5_report;
  reg                    s5_probe;
  reg [23:0]             s5_psn;
  reg                    s5_tag_generation;
  reg                    s5_signal;
  reg                    s5_last;
  reg                    s5_bresp_error;
  reg [3:0]              s5_code;
  reg [23:0]             s5_head;
  reg                    s5_generation;
  reg                    s5_error;
  reg [WINDOW_BITS-1:0]  s5_window;
  reg [7:0]              s5_offset;
  reg                    s5_upper_zero;
  reg                    s5_upper_one;
  reg                    s5_behind;
  reg                    s5_behind_borrow;
  reg                    s5_same;

  wire s5_clock;

  rxe_clock_gate u_s5_gate (
    .clk         (clk_core),
    .enable      (s4_valid | s5_valid | unit_reset),
    .test_enable (scan_en),
    .gated_clk   (s5_clock)
  );

  always @(posedge s5_clock) begin
    if (unit_reset)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
    s5_response <= s4_response;
    s5_fault <= s4_fault;
    s5_open <= s4_open;
    s5_release <= s4_release;
    s5_report <= s4_report;
    s5_probe <= s4_probe;
    s5_conn <= s4_conn;
    s5_psn <= s4_psn;
    s5_tag_generation <= s4_tag_generation;
    s5_signal <= s4_signal;
    s5_last <= s4_last;
    s5_bresp_error <= s4_bresp_error;
    s5_code <= s4_code;
    s5_head <= merged_head;
    s5_generation <= merged_generation;
    s5_error <= merged_error;
    s5_window <= merged_window;
    s5_offset <= distance[7:0];
    s5_upper_zero <= (distance[23:8] == 16'd0);
    s5_upper_one <= (distance[23:8] == 16'd1);
    s5_behind <= distance[23];
    s5_behind_borrow <= distance[23] ^ (distance[22:8] == 15'd0);
    s5_same <= s4_same;
  end

  // S5 update loop
  // the window is kept relative to the head, and the shift by the last advance is done
  // at the start of the next cycle from the registered advance
  wire [23:0] head_in = s5_same ? head_after : s5_head;
  wire generation_in = s5_same ? s6_generation : s5_generation;
  wire error_in = s5_same ? s6_error : s5_error;
  wire [WINDOW_BITS-1:0] window_in = s5_same ? window_after : s5_window;
  wire [ADVANCE_BITS-1:0] advance_in = s5_same ? s6_advance : {ADVANCE_BITS{1'b0}};

  wire [8:0] offset_wide = {1'b0, s5_offset} - {{(9 - ADVANCE_BITS){1'b0}}, advance_in};
  wire offset_borrow = offset_wide[8];
  wire [7:0] offset = offset_wide[7:0];
  wire in_window = (offset_borrow ? s5_upper_one : s5_upper_zero) & (offset[7:LOG_WINDOW] == {(8 - LOG_WINDOW){1'b0}});
  wire behind = offset_borrow ? s5_behind_borrow : s5_behind;

  wire current = (s5_tag_generation == generation_in);
  wire response = s5_valid & s5_response & current & ~error_in;
  wire axi_fault = response & s5_bresp_error;
  wire complete = response & s5_last & ~s5_bresp_error;
  wire window_set = complete & in_window;
  wire window_fault = complete & ~in_window & ~behind;
  wire resend = complete & behind & s5_signal;
  wire stale = s5_valid & s5_response & ~current & s5_last;
  wire error_signal = s5_valid & s5_response & current & error_in & s5_last & s5_signal;
  wire notice_fault = s5_valid & s5_fault;
  wire probe_reserve = s5_valid & s5_probe & ~error_in;
  wire open = s5_valid & s5_open;
  wire fault = axi_fault | window_fault | notice_fault;

  wire [WINDOW_BITS-1:0] set_bits = window_set ? ({{(WINDOW_BITS - 1){1'b0}}, 1'b1} << offset[LOG_WINDOW-1:0]) : {WINDOW_BITS{1'b0}};

  // committed run: trailing ones from bit 1, counted by a tree of halves
  function [ADVANCE_BITS-1:0] run_length;
    input [WINDOW_BITS-1:0] bits;
    reg [WINDOW_BITS-1:0] all_ones;
    reg [WINDOW_BITS*ADVANCE_BITS-1:0] count;
    reg [ADVANCE_BITS-1:0] weight;
    integer level;
    integer block;
    begin
      all_ones = bits;
      count = {(WINDOW_BITS * ADVANCE_BITS){1'b0}};
      weight = {{(ADVANCE_BITS - 1){1'b0}}, 1'b1};
      for (level = 1; level <= LOG_WINDOW; level = level + 1) begin
        for (block = 0; block < (WINDOW_BITS >> level); block = block + 1) begin
          if (all_ones[2 * block])
            count[block * ADVANCE_BITS +: ADVANCE_BITS] = count[(2 * block + 1) * ADVANCE_BITS +: ADVANCE_BITS] | weight;
          else
            count[block * ADVANCE_BITS +: ADVANCE_BITS] = count[2 * block * ADVANCE_BITS +: ADVANCE_BITS];
          all_ones[block] = all_ones[2 * block] & all_ones[2 * block + 1];
        end
        weight = weight << 1;
      end
      run_length = all_ones[0] ? FULL_RUN : count[ADVANCE_BITS-1:0];
    end
  endfunction

  wire [ADVANCE_BITS-1:0] run = run_length({window_in[WINDOW_BITS-1:1], 1'b1});
  wire [ADVANCE_BITS-1:0] advance_next = set_bits[0] ? run : {ADVANCE_BITS{1'b0}};

  reg [3:0] event_code_next;

  always @* begin
    if (stale)
      event_code_next = CODE_STALE;
    else if (axi_fault)
      event_code_next = CODE_AXI;
    else if (window_fault)
      event_code_next = CODE_WINDOW;
    else
      event_code_next = s5_code;
  end

  // head marks, changed by the op in S6
  // an advance is offered to the event unit at once and marked only if refused there
  // a report op goes out only if its connection is still marked in S6, so a second pick of
  // the same connection, or a report behind an open or a fault, ends without an event
  wire head_advanced = s6_valid & (s6_advance != {ADVANCE_BITS{1'b0}});
  wire report_offer = s6_valid & s6_report & s6_marked & ~s6_error;
  wire head_offer = head_advanced | report_offer;
  wire head_refused = head_offer & ~head_event_taken;
  wire mark_set = head_advanced & ~head_event_taken;
  wire mark_clear = s6_valid & (s6_open | (s6_write & s6_error) | ((s6_report | head_advanced) & ~head_refused));
  wire mark_after = mark_set | (s6_marked & ~mark_clear);
  wire [255:0] mark_select = 256'd1 << s6_conn;
  wire mark_clock;

  assign head_event_valid = head_offer;
  assign head_event_psn = head_after;

  rxe_clock_gate u_mark_gate (
    .clk         (clk_core),
    .enable      (mark_set | mark_clear | unit_reset),
    .test_enable (scan_en),
    .gated_clk   (mark_clock)
  );

  always @(posedge mark_clock) begin
    if (unit_reset)
      head_marked <= 256'd0;
    else if (mark_set)
      head_marked <= head_marked | mark_select;
    else
      head_marked <= head_marked & ~mark_select;
  end

  wire pointer_clock;

  rxe_clock_gate u_pointer_gate (
    .clk         (clk_core),
    .enable      (grant_report | unit_reset),
    .test_enable (scan_en),
    .gated_clk   (pointer_clock)
  );

  always @(posedge pointer_clock) begin
    if (unit_reset)
      report_last <= 8'd255;
    else
      report_last <= report_conn;
  end

  wire s6_clock;

  rxe_clock_gate u_s6_gate (
    .clk         (clk_core),
    .enable      (s5_valid | s6_valid | unit_reset),
    .test_enable (scan_en),
    .gated_clk   (s6_clock)
  );

  always @(posedge s6_clock) begin
    if (unit_reset) begin
      s6_valid <= 1'b0;
      s6_write <= 1'b0;
      s6_resend <= 1'b0;
      s6_discard <= 1'b0;
      s6_open <= 1'b0;
      s6_release <= 1'b0;
      s6_reserve <= 1'b0;
      s6_report <= 1'b0;
      s6_event_valid <= 1'b0;
      s6_conn_error <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
      s6_write <= window_set | fault | open;
      s6_resend <= resend;
      s6_discard <= fault | error_signal;
      s6_open <= open;
      s6_release <= s5_valid & s5_release;
      s6_reserve <= probe_reserve;
      s6_report <= s5_valid & s5_report;
      s6_event_valid <= stale | fault;
      s6_conn_error <= axi_fault | window_fault;
    end
    s6_conn <= s5_conn;
    s6_head <= open ? s5_psn : head_in;
    s6_window <= open ? {WINDOW_BITS{1'b0}} : (window_in | set_bits);
    s6_advance <= advance_next;
    s6_shift <= {4{advance_next}};
    s6_generation <= generation_in ^ open;
    s6_error <= ~open & (error_in | fault);
    s6_psn <= s5_psn;
    s6_event_code <= event_code_next;
    s6_marked <= s5_same ? mark_after : head_marked[s5_conn];
  end

  // S6: head and window after the update, written back and bypassed
  rxe_cia_adder #(
    .WIDTH (24)
  ) u_head_advance (
    .a         (s6_head),
    .b         (advance_wide),
    .carry_in  (1'b0),
    .sum       (head_after),
    .carry_out (head_carry_unused)
  );

  // four more copies of the advance drive the shifter, a quarter of the window each,
  // to keep their fan-out off the loop
  localparam [WINDOW_BITS-1:0] QUARTER_MASK = {{(3 * WINDOW_BITS / 4){1'b0}}, {(WINDOW_BITS / 4){1'b1}}};

  wire [4*WINDOW_BITS-1:0] shift_quarters;

  genvar quarter;

  generate
    for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_shift
      wire [ADVANCE_BITS-1:0] amount = s6_shift[ADVANCE_BITS*quarter +: ADVANCE_BITS];
      wire [WINDOW_BITS-1:0] shifted = amount[LOG_WINDOW] ? {WINDOW_BITS{1'b0}} : (s6_window >> amount[LOG_WINDOW-1:0]);

      assign shift_quarters[WINDOW_BITS*quarter +: WINDOW_BITS] = shifted & (QUARTER_MASK << (WINDOW_BITS / 4 * quarter));
    end
  endgenerate

  assign window_after = shift_quarters[WINDOW_BITS-1:0] | shift_quarters[2*WINDOW_BITS-1:WINDOW_BITS] | shift_quarters[3*WINDOW_BITS-1:2*WINDOW_BITS] | shift_quarters[4*WINDOW_BITS-1:3*WINDOW_BITS];

  wire s7_clock;

  rxe_clock_gate u_s7_gate (
    .clk         (clk_core),
    .enable      (s6_valid | s7_valid | unit_reset),
    .test_enable (scan_en),
    .gated_clk   (s7_clock)
  );

  always @(posedge s7_clock) begin
    if (unit_reset)
      s7_valid <= 1'b0;
    else
      s7_valid <= s6_valid;
    s7_head <= head_after;
    s7_generation <= s6_generation;
    s7_error <= s6_error;
    s7_window <= window_after;
  end

endmodule
