module rxe_write_issue (
  input  wire          clk_core,
  input  wire          scan_en,
  input  wire          reset_port,
  input  wire          reset_logic,

  output reg           advance,

  input  wire          frag_start,
  input  wire          ctx_put,
  input  wire          ctx_signal,
  input  wire          ctx_open,
  input  wire          ctx_format,
  input  wire          ctx_counted,
  input  wire          ctx_late,
  input  wire          ctx_cross_page,
  input  wire          ctx_flag_lookup,
  input  wire          ctx_split,
  input  wire [7:0]    ctx_conn,
  input  wire [23:0]   ctx_psn,
  input  wire          ctx_kind,
  input  wire [63:0]   ctx_operand,
  input  wire [15:0]   ctx_address_low,
  input  wire [15:0]   ctx_flag_low,
  input  wire [7:0]    ctx_first_length,
  input  wire [7:0]    ctx_second_length,
  input  wire [5:0]    ctx_last_line,

  input  wire [1:0]    tag_reserve,
  output reg  [6:0]    tags_spare,
  output wire          snapshot_busy,
  output wire          overflow_presented,
  output wire          decision_release,

  input  wire          t3_hit,
  input  wire [35:0]   t3_frame,
  input  wire          t3_key_ok,
  input  wire          t3_flag_ok,
  input  wire          s0_hit,
  input  wire [35:0]   s0_frame,
  input  wire          s0_key_ok,
  input  wire          s0_flag_ok,
  input  wire          s1_hit,
  input  wire [35:0]   s1_frame,

  input  wire          p5_emit,
  input  wire [1023:0] p5_data,
  input  wire [127:0]  p5_strobe,

  output reg           axi_awvalid,
  input  wire          axi_awready,
  output wire [5:0]    axi_awid,
  output wire [63:0]   axi_awaddr,
  output wire [7:0]    axi_awlen,
  output wire [2:0]    axi_awsize,
  output wire [1:0]    axi_awburst,
  output wire [3:0]    axi_awcache,
  output wire [2:0]    axi_awprot,
  output reg           axi_wvalid,
  input  wire          axi_wready,
  output reg  [1023:0] axi_wdata,
  output reg  [127:0]  axi_wstrb,
  output reg           axi_wlast,

  output reg           issue_valid,
  output wire [5:0]    issue_tag,
  output wire [7:0]    issue_conn,
  output wire [23:0]   issue_psn,
  output wire          issue_generation,
  output wire          issue_signal,
  output wire          issue_split,
  output wire [5:0]    issue_partner,

  output wire          notice_valid,
  output wire          notice_open,
  output wire [7:0]    notice_conn,
  output wire [23:0]   notice_psn,
  output wire [3:0]    notice_code,
  input  wire          notice_ready,

  output wire          arm_valid,
  output wire [7:0]    arm_conn,
  output wire [23:0]   arm_psn,
  output wire          arm_kind,
  output wire [63:0]   arm_address,
  output wire [63:0]   arm_operand,
  input  wire          arm_full,

  output reg           devent_valid,
  output reg  [3:0]    devent_code,
  output reg  [7:0]    devent_conn,
  output reg  [23:0]   devent_psn,

  input  wire          tag_free_valid,
  input  wire [5:0]    tag_free,
  input  wire          open_done,
  input  wire          conn_error_valid,
  input  wire [7:0]    conn_error_conn
);

  localparam EVENT_KEY      = 4'd1;
  localparam EVENT_PAGE     = 4'd2;
  localparam EVENT_DROPPED  = 4'd5;
  localparam EVENT_OVERFLOW = 4'd7;
  localparam EVENT_FLAG     = 4'd8;
  localparam EVENT_FORMAT   = 4'd11;

  // fragment context fields
  localparam C_PUT          = 0;
  localparam C_SIGNAL       = 1;
  localparam C_OPEN         = 2;
  localparam C_FORMAT       = 3;
  localparam C_COUNTED      = 4;
  localparam C_LATE         = 5;
  localparam C_CROSS_PAGE   = 6;
  localparam C_FLAG_LOOKUP  = 7;
  localparam C_SPLIT        = 8;
  localparam C_KIND         = 9;
  localparam C_CONN         = 10;
  localparam C_PSN          = 18;
  localparam C_OPERAND      = 42;
  localparam C_ADDRESS_LOW  = 106;
  localparam C_FLAG_LOW     = 122;
  localparam C_FIRST_LENGTH = 138;
  localparam C_SECOND_LENGTH = 146;
  localparam C_LAST_LINE    = 154;
  localparam CONTEXT_BITS   = 160;

  wire [CONTEXT_BITS-1:0] context_in = {
    ctx_last_line,
    ctx_second_length,
    ctx_first_length,
    ctx_flag_low,
    ctx_address_low,
    ctx_operand,
    ctx_psn,
    ctx_conn,
    ctx_kind,
    ctx_split,
    ctx_flag_lookup,
    ctx_cross_page,
    ctx_late,
    ctx_counted,
    ctx_format,
    ctx_open,
    ctx_signal,
    ctx_put
  };

  // connection state
  reg [255:0] conn_error;
  reg [255:0] generation;
  reg [7:0]   open_conn;

  wire       record_fault;
  wire [7:0] record_conn;

  function fresh_error;
    input [7:0] conn;
    begin
      fresh_error = (record_fault & (record_conn == conn)) | (conn_error_valid & (conn_error_conn == conn));
    end
  endfunction

  // context stages, in step with the fragment's first beat at P2 and P3
  reg                    fc2_valid;
  reg [CONTEXT_BITS-1:0] fc2;
  reg                    fc3_valid;
  reg [CONTEXT_BITS-1:0] fc3;

  // line fields at P4, on their way to P5
  reg       fc4_valid;
  reg       fc4_late;
  reg       fc4_write;
  reg       fc4_split;
  reg [5:0] fc4_last_line;
  reg [5:0] fc4_split_line;

  // the deciding context is chosen a cycle early and registered, so that the
  // arm request leaves from flops, and a fragment decides in the cycle that
  // its last lookup result is in T3 (at P3 with one lookup, else at P4)
  reg                    decide_early;
  reg                    decide_late;
  reg [CONTEXT_BITS-1:0] decide;
  reg                    decide_error;
  reg                    decide_generation;

  wire next_early = fc2_valid & ~fc2[C_LATE];
  wire next_late = fc3_valid & fc3[C_LATE];
  wire [CONTEXT_BITS-1:0] next_decide = next_late ? fc3 : fc2;

  wire act = advance & (decide_early | decide_late);

  wire [7:0]  decide_conn = decide[C_CONN +: 8];
  wire [23:0] decide_psn = decide[C_PSN +: 24];
  wire        decide_put = decide[C_PUT];
  wire        decide_signal = decide[C_SIGNAL];
  wire        decide_split = decide[C_SPLIT];
  wire        flag_lookup = decide[C_FLAG_LOOKUP];

  wire        key_ok = decide_late ? s0_key_ok : t3_key_ok;
  wire        flag_right = decide_late ? s0_flag_ok : t3_flag_ok;
  wire        first_hit = decide_late ? s0_hit : t3_hit;
  wire [35:0] first_frame = decide_late ? s0_frame : t3_frame;
  wire        second_hit = flag_lookup ? s1_hit : t3_hit;
  wire [35:0] second_frame = flag_lookup ? s1_frame : t3_frame;
  wire        flag_hit = flag_lookup ? t3_hit : first_hit;
  wire [35:0] flag_frame = flag_lookup ? t3_frame : first_frame;

  wire page_ok = first_hit & (~decide[C_CROSS_PAGE] | second_hit);
  wire live = decide_put & ~decide_error;
  wire key_fault = live & ~key_ok;
  wire page_fault = live & key_ok & ~page_ok;
  wire clean = live & key_ok & page_ok;
  wire flag_ok = flag_right & flag_hit;
  wire want_arm = clean & decide_signal & flag_ok;
  wire overflow = want_arm & arm_full;
  wire write = clean & ~overflow;
  wire flag_fault = clean & decide_signal & ~flag_ok;
  wire dropped = decide_put & decide_error;

  assign arm_valid = act & want_arm;
  assign arm_conn = decide_conn;
  assign arm_psn = decide_psn;
  assign arm_kind = decide[C_KIND];
  assign arm_address = {12'd0, flag_frame, decide[C_FLAG_LOW +: 16]};
  assign arm_operand = decide[C_OPERAND +: 64];

  assign record_fault = act & (key_fault | page_fault);
  assign record_conn = decide_conn;

  wire event_now = dropped | overflow | flag_fault | decide[C_FORMAT];
  wire [3:0] event_code = dropped ? EVENT_DROPPED : (overflow ? EVENT_OVERFLOW : (flag_fault ? EVENT_FLAG : EVENT_FORMAT));

  // translation faults and opens go to the scoreboard as notices; an OVERFLOW drop reaches it
  // only as a mark of its connection, taken from the registered event, and never holds the stages
  wire notice_push = act & (key_fault | page_fault | decide[C_OPEN]);
  wire aw_push = act & write;
  wire aw_push_second = aw_push & decide_split;

  // context pipe
  wire stage_clk;

  rxe_clock_gate u_gate_stage (
    .clk         (clk_core),
    .enable      (advance | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    if (reset_logic) begin
      fc2_valid <= 1'b0;
      fc3_valid <= 1'b0;
      fc4_valid <= 1'b0;
      fc4_write <= 1'b0;
      decide_early <= 1'b0;
      decide_late <= 1'b0;
    end else begin
      fc2_valid <= frag_start;
      fc3_valid <= fc2_valid;
      fc4_valid <= fc3_valid;
      fc4_write <= decide_early & write;
      decide_early <= next_early;
      decide_late <= next_late;
    end
    fc4_late <= fc3[C_LATE];
    fc4_split <= fc3[C_SPLIT];
    fc4_last_line <= fc3[C_LAST_LINE +: 6];
    fc4_split_line <= fc3[C_FIRST_LENGTH +: 6];
  end

  wire fc2_clk;
  wire fc3_clk;
  wire decide_clk;

  rxe_clock_gate u_gate_fc2 (
    .clk         (clk_core),
    .enable      ((advance & frag_start) | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (fc2_clk)
  );

  rxe_clock_gate u_gate_fc3 (
    .clk         (clk_core),
    .enable      ((advance & fc2_valid) | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (fc3_clk)
  );

  rxe_clock_gate u_gate_decide (
    .clk         (clk_core),
    .enable      ((advance & (next_early | next_late)) | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always @(posedge fc2_clk) begin
    fc2 <= context_in;
  end

  always @(posedge fc3_clk) begin
    fc3 <= fc2;
  end

  // connection state is read from the P2 context, so a late decider's bits
  // come from its read a cycle earlier
  wire [7:0] fc2_conn = fc2[C_CONN +: 8];
  wire [7:0] fc3_conn = fc3[C_CONN +: 8];
  wire       fc2_error = conn_error[fc2_conn] | fresh_error(fc2_conn);
  wire       fc2_generation = generation[fc2_conn];

  reg fc3_error;
  reg fc3_generation;

  always @(posedge decide_clk) begin
    decide <= next_decide;
    decide_generation <= next_late ? fc3_generation : fc2_generation;
  end

  always @(posedge fc3_clk) begin
    fc3_generation <= fc2_generation;
  end

  // error state read ahead of the decision, kept fresh while stalled
  wire error_watch_clk;

  rxe_clock_gate u_gate_error_watch (
    .clk         (clk_core),
    .enable      (advance | conn_error_valid | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (error_watch_clk)
  );

  always @(posedge error_watch_clk) begin
    if (reset_logic) begin
      fc3_error <= 1'b0;
      decide_error <= 1'b0;
    end else if (advance) begin
      fc3_error <= fc2_error;
      decide_error <= next_late ? (fc3_error | fresh_error(fc3_conn)) : fc2_error;
    end else begin
      fc3_error <= fc3_error | fresh_error(fc3_conn);
      decide_error <= decide_error | fresh_error(decide_conn);
    end
  end

  // connection error and generation flops
  wire connection_clk;

  rxe_clock_gate u_gate_connection (
    .clk         (clk_core),
    .enable      (record_fault | conn_error_valid | open_done | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (connection_clk)
  );

  integer index;
  integer low_index;
  integer high_index;
  integer slot_index;

  // a fault recorded between an open and its completion belongs to the old
  // connection, so the open's completion clears it
  always @(posedge connection_clk) begin
    if (reset_logic) begin
      conn_error <= 256'd0;
    end else begin
      for (index = 0; index < 256; index = index + 1) begin
        if (open_done & (open_conn == index[7:0]))
          conn_error[index] <= 1'b0;
        else if (fresh_error(index[7:0]))
          conn_error[index] <= 1'b1;
      end
    end
  end

  wire open_pass = act & decide[C_OPEN];
  wire generation_clk;

  rxe_clock_gate u_gate_generation (
    .clk         (clk_core),
    .enable      (open_pass | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (generation_clk)
  );

  always @(posedge generation_clk) begin
    if (reset_logic) begin
      generation <= 256'd0;
      open_conn <= 8'd0;
    end else begin
      generation[decide_conn] <= ~generation[decide_conn];
      open_conn <= decide_conn;
    end
  end

  // tags: lowest free for the first piece, highest free for the second
  reg [63:0] in_use;
  reg [63:0] snapshot;
  reg [5:0]  tag_low;
  reg [5:0]  tag_high;

  always @* begin
    tag_low = 6'd0;
    for (low_index = 63; low_index >= 0; low_index = low_index - 1) begin
      if (~in_use[low_index])
        tag_low = low_index[5:0];
    end
  end

  always @* begin
    tag_high = 6'd0;
    for (high_index = 0; high_index < 64; high_index = high_index + 1) begin
      if (~in_use[high_index])
        tag_high = high_index[5:0];
    end
  end

  wire [63:0] free_mask = tag_free_valid ? (64'd1 << tag_free) : 64'd0;
  wire [63:0] take_mask = aw_push ? ((64'd1 << tag_low) | (aw_push_second ? (64'd1 << tag_high) : 64'd0)) : 64'd0;
  // a fragment's unused reservation comes back a cycle after its decision,
  // which only delays a later start and keeps the sum off the arm path
  reg  [1:0]  spare_return;
  wire [1:0]  released = (act & decide_put) ? (decide_split ? 2'd2 : 2'd1) : 2'd0;
  wire [1:0]  taken = aw_push ? (decide_split ? 2'd2 : 2'd1) : 2'd0;
  wire [6:0]  spare_base = tags_spare + {6'd0, tag_free_valid} + {5'd0, spare_return};
  wire [6:0]  spare_less_one = spare_base - 7'd1;
  wire [6:0]  spare_less_two = spare_base - 7'd2;
  wire [6:0]  spare_next = tag_reserve[1] ? spare_less_two : (tag_reserve[0] ? spare_less_one : spare_base);

  wire tag_clk;

  rxe_clock_gate u_gate_tag (
    .clk         (clk_core),
    .enable      (act | tag_free_valid | (tag_reserve != 2'd0) | open_done | (spare_return != 2'd0) | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always @(posedge tag_clk) begin
    if (reset_logic) begin
      in_use <= 64'd0;
      snapshot <= 64'd0;
      tags_spare <= 7'd64;
      spare_return <= 2'd0;
    end else begin
      spare_return <= released - taken;
      in_use <= (in_use | take_mask) & ~free_mask;
      if (open_done)
        snapshot <= in_use & ~free_mask;
      else
        snapshot <= snapshot & ~free_mask;
      tags_spare <= spare_next;
    end
  end

  assign snapshot_busy = snapshot != 64'd0;

  // AW queue: slot 0 is the port register
  localparam AW_BITS = 107;
  localparam AW_SLOTS = 5;

  wire [51:0] first_address = {first_frame, decide[C_ADDRESS_LOW +: 16]};
  wire [3:0]  second_block = decide[C_ADDRESS_LOW + 12 +: 4] + 4'd1;
  wire [51:0] second_address = {decide[C_CROSS_PAGE] ? second_frame : first_frame, second_block, 12'd0};

  wire [AW_BITS-1:0] first_piece = {tag_high, decide_split, want_arm, decide_generation, decide_psn, decide_conn, tag_low, decide[C_FIRST_LENGTH +: 8], first_address};
  wire [AW_BITS-1:0] second_piece = {tag_low, decide_split, want_arm, decide_generation, decide_psn, decide_conn, tag_high, decide[C_SECOND_LENGTH +: 8], second_address};

  reg [AW_BITS-1:0] aw_slot [0:AW_SLOTS-1];
  reg [2:0]         aw_count;

  // every result of the pop is worked out from flops for both values of
  // axi_awready, which arrives late and only chooses between them
  wire       aw_pop = axi_awvalid & axi_awready;
  wire [2:0] aw_added = {1'b0, aw_push_second, aw_push & ~aw_push_second};
  wire [2:0] aw_kept_ready = aw_count - {2'd0, axi_awvalid};
  wire [2:0] aw_count_stay = aw_count + aw_added;
  wire [2:0] aw_count_ready = aw_kept_ready + aw_added;
  wire [2:0] aw_count_next = axi_awready ? aw_count_ready : aw_count_stay;
  wire       aw_any_stay = aw_count_stay != 3'd0;
  wire       aw_any_ready = aw_count_ready != 3'd0;
  wire       aw_valid_next = axi_awready ? aw_any_ready : aw_any_stay;
  wire       aw_head_stay = ~axi_awvalid & aw_any_stay;
  wire       aw_new_head = axi_awready ? aw_any_ready : aw_head_stay;

  // slot contents for each result
  wire [2:0] aw_second_stay = aw_count + 3'd1;
  wire [2:0] aw_second_ready = aw_kept_ready + 3'd1;
  wire [AW_SLOTS*AW_BITS-1:0] aw_slot_stay;
  wire [AW_SLOTS*AW_BITS-1:0] aw_slot_ready;

  genvar slot;
  generate
    for (slot = 0; slot < AW_SLOTS; slot = slot + 1) begin : g_aw_slot
      wire shift_ready = axi_awvalid & (slot < AW_SLOTS - 1) & (slot < aw_kept_ready);
      wire first_stay = aw_count == slot;
      wire first_ready = aw_kept_ready == slot;
      wire second_stay = ~(slot < aw_count) & (aw_second_stay == slot);
      wire second_ready = ~(slot < aw_kept_ready) & (aw_second_ready == slot);
      wire [AW_BITS-1:0] entered_stay = second_stay ? second_piece : aw_slot[slot];
      wire [AW_BITS-1:0] entered_ready = second_ready ? second_piece : aw_slot[slot];

      assign aw_slot_stay[slot * AW_BITS +: AW_BITS] = first_stay ? first_piece : entered_stay;
      assign aw_slot_ready[slot * AW_BITS +: AW_BITS] = shift_ready ? aw_slot[(slot + 1) % AW_SLOTS] : (first_ready ? first_piece : entered_ready);
    end
  endgenerate

  wire [AW_SLOTS*AW_BITS-1:0] aw_slot_next = axi_awready ? aw_slot_ready : aw_slot_stay;

  wire aw_clk;

  rxe_clock_gate u_gate_aw (
    .clk         (clk_core),
    .enable      (aw_pop | aw_push | issue_valid | reset_port | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always @(posedge aw_clk) begin
    if (reset_port | reset_logic)
      axi_awvalid <= 1'b0;
    else
      axi_awvalid <= aw_valid_next;
  end

  always @(posedge aw_clk) begin
    if (reset_logic) begin
      aw_count <= 3'd0;
      issue_valid <= 1'b0;
    end else begin
      aw_count <= aw_count_next;
      issue_valid <= aw_new_head;
    end
    for (slot_index = 0; slot_index < AW_SLOTS; slot_index = slot_index + 1)
      aw_slot[slot_index] <= aw_slot_next[slot_index * AW_BITS +: AW_BITS];
  end

  wire [AW_BITS-1:0] aw_head = aw_slot[0];

  assign axi_awaddr = {12'd0, aw_head[51:0]};
  assign axi_awlen = aw_head[59:52];
  assign axi_awid = aw_head[65:60];
  assign axi_awsize = 3'd7;
  assign axi_awburst = 2'b01;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b010;

  assign issue_tag = aw_head[65:60];
  assign issue_conn = aw_head[73:66];
  assign issue_psn = aw_head[97:74];
  assign issue_generation = aw_head[98];
  assign issue_signal = aw_head[99];
  assign issue_split = aw_head[100];
  assign issue_partner = aw_head[106:101];

  // line position within the fragment at P5
  reg       pf5_write;
  reg       pf5_split;
  reg [5:0] pf5_last_line;
  reg [5:0] pf5_split_line;
  reg [5:0] line_index;

  wire w_push = advance & p5_emit & pf5_write;
  wire push_last = (line_index == pf5_last_line) | (pf5_split & (line_index == pf5_split_line));
  wire push_first = (line_index == 6'd0) | (pf5_split & (line_index == pf5_split_line + 6'd1));

  wire line_clk;

  rxe_clock_gate u_gate_line (
    .clk         (clk_core),
    .enable      (advance | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always @(posedge line_clk) begin
    if (reset_logic) begin
      pf5_write <= 1'b0;
      line_index <= 6'd0;
    end else if (fc4_valid) begin
      pf5_write <= fc4_late ? write : fc4_write;
      line_index <= 6'd0;
    end else if (w_push) begin
      line_index <= line_index + 6'd1;
    end
    if (fc4_valid) begin
      pf5_split <= fc4_split;
      pf5_last_line <= fc4_last_line;
      pf5_split_line <= fc4_split_line;
    end
  end

  // W port register and one skid entry, and a burst's first beat is
  // presented only after its AW was presented in an earlier cycle
  reg         head_full;
  reg         head_first;
  reg         skid_full;
  reg         skid_first;
  reg         skid_last;
  reg [1023:0] skid_data;
  reg [127:0]  skid_strobe;
  reg [3:0]   aw_credit;

  wire w_pop = axi_wvalid & axi_wready;
  wire w_fill = skid_full | w_push;
  wire credit_ready = aw_credit != 4'd0;

  // W state for each value of axi_wready, which picks one at the end
  wire head_free_stay = ~head_full;
  wire head_load_stay = head_free_stay & w_fill;
  wire head_full_stay = ~head_free_stay | w_fill;
  wire skid_full_stay = head_free_stay ? (skid_full & w_push) : w_fill;
  wire head_first_stay = head_load_stay ? (skid_full ? skid_first : push_first) : head_first;
  wire presented_stay = ~head_free_stay & axi_wvalid;
  wire wvalid_stay = head_full_stay & (presented_stay | ~head_first_stay | credit_ready);
  wire used_stay = wvalid_stay & ~presented_stay & head_first_stay;

  wire head_free_ready = ~head_full | axi_wvalid;
  wire head_load_ready = head_free_ready & w_fill;
  wire head_full_ready = ~head_free_ready | w_fill;
  wire skid_full_ready = head_free_ready ? (skid_full & w_push) : w_fill;
  wire head_first_ready = head_load_ready ? (skid_full ? skid_first : push_first) : head_first;
  wire presented_ready = ~head_free_ready & axi_wvalid;
  wire wvalid_ready = head_full_ready & (presented_ready | ~head_first_ready | credit_ready);
  wire used_ready = wvalid_ready & ~presented_ready & head_first_ready;

  wire head_load = axi_wready ? head_load_ready : head_load_stay;
  wire head_full_next = axi_wready ? head_full_ready : head_full_stay;
  wire skid_full_next = axi_wready ? skid_full_ready : skid_full_stay;
  wire head_first_next = axi_wready ? head_first_ready : head_first_stay;
  wire wvalid_next = axi_wready ? wvalid_ready : wvalid_stay;

  // credit count for each pair of late inputs
  wire [3:0] credit_more = aw_credit + 4'd1;
  wire [3:0] credit_less = aw_credit - 4'd1;
  wire [3:0] credit_neither = aw_head_stay ? (used_stay ? aw_credit : credit_more) : (used_stay ? credit_less : aw_credit);
  wire [3:0] credit_w_only = aw_head_stay ? (used_ready ? aw_credit : credit_more) : (used_ready ? credit_less : aw_credit);
  wire [3:0] credit_aw_only = aw_any_ready ? (used_stay ? aw_credit : credit_more) : (used_stay ? credit_less : aw_credit);
  wire [3:0] credit_both = aw_any_ready ? (used_ready ? aw_credit : credit_more) : (used_ready ? credit_less : aw_credit);
  wire [3:0] credit_aw_wait = axi_wready ? credit_w_only : credit_neither;
  wire [3:0] credit_aw_ready = axi_wready ? credit_both : credit_aw_only;
  wire [3:0] credit_next = axi_awready ? credit_aw_ready : credit_aw_wait;

  wire w_data_clk;

  rxe_clock_gate u_gate_w_data (
    .clk         (clk_core),
    .enable      (head_load | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (w_data_clk)
  );

  always @(posedge w_data_clk) begin
    axi_wdata <= skid_full ? skid_data : p5_data;
    axi_wstrb <= skid_full ? skid_strobe : p5_strobe;
    head_first <= head_first_next;
  end

  // wlast is a control output, so it leaves reset known although wvalid is low
  always @(posedge w_data_clk) begin
    if (reset_logic)
      axi_wlast <= 1'b0;
    else
      axi_wlast <= skid_full ? skid_last : push_last;
  end

  wire w_skid_clk;

  rxe_clock_gate u_gate_w_skid (
    .clk         (clk_core),
    .enable      (w_push | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (w_skid_clk)
  );

  always @(posedge w_skid_clk) begin
    skid_data <= p5_data;
    skid_strobe <= p5_strobe;
    skid_last <= push_last;
    skid_first <= push_first;
  end

  // every change of the W state comes with one of these
  wire w_state_active = w_pop | w_push | aw_pop | (act & clean) | (head_full & ~axi_wvalid);
  wire w_state_clk;

  rxe_clock_gate u_gate_w_state (
    .clk         (clk_core),
    .enable      (w_state_active | reset_port | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (w_state_clk)
  );

  always @(posedge w_state_clk) begin
    if (reset_port | reset_logic)
      axi_wvalid <= 1'b0;
    else
      axi_wvalid <= wvalid_next;
  end

  always @(posedge w_state_clk) begin
    if (reset_logic) begin
      head_full <= 1'b0;
      skid_full <= 1'b0;
      aw_credit <= 4'd0;
    end else begin
      head_full <= head_full_next;
      skid_full <= skid_full_next;
      aw_credit <= credit_next;
    end
  end

  // notices: port register and one more entry
  localparam NOTICE_BITS = 37;

  reg [NOTICE_BITS-1:0] notice_slot [0:1];
  reg [1:0]             notice_count;

  wire [3:0] notice_fault_code = key_fault ? EVENT_KEY : EVENT_PAGE;
  wire [NOTICE_BITS-1:0] notice_entry = {decide[C_OPEN], decide_conn, decide_psn, notice_fault_code};
  wire       notice_pop = notice_valid & notice_ready;
  wire [1:0] notice_kept = notice_count - {1'b0, notice_pop};
  wire [1:0] notice_count_next = notice_kept + {1'b0, notice_push};

  wire notice_clk;

  rxe_clock_gate u_gate_notice (
    .clk         (clk_core),
    .enable      (notice_pop | notice_push | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (notice_clk)
  );

  always @(posedge notice_clk) begin
    if (reset_logic)
      notice_count <= 2'd0;
    else
      notice_count <= notice_count_next;
    if (notice_kept == 2'd0)
      notice_slot[0] <= notice_entry;
    else if (notice_pop)
      notice_slot[0] <= notice_slot[1];
    if (notice_kept != 2'd2)
      notice_slot[1] <= notice_entry;
  end

  assign notice_valid = notice_count != 2'd0;
  assign notice_open = notice_slot[0][36];
  assign notice_conn = notice_slot[0][35:28];
  assign notice_psn = notice_slot[0][27:4];
  assign notice_code = notice_slot[0][3:0];

  // events
  wire event_push = act & event_now;
  wire event_clk;

  rxe_clock_gate u_gate_event (
    .clk         (clk_core),
    .enable      (event_push | devent_valid | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always @(posedge event_clk) begin
    if (reset_logic)
      devent_valid <= 1'b0;
    else
      devent_valid <= event_push;
    devent_code <= event_code;
    devent_conn <= decide_conn;
    devent_psn <= decide_psn;
  end

  assign overflow_presented = devent_valid & (devent_code == EVENT_OVERFLOW);
  assign decision_release = act & decide[C_COUNTED] & ~overflow;

  // one registered enable for every stage: room for one more W beat, two
  // more AW pieces and one more notice after this edge. A late and an early
  // split fragment deciding in adjacent cycles leave three pieces queued, so
  // the AW queue has five slots and never stops the stages without backpressure
  wire w_room_stay = ~(head_full_stay & skid_full_stay);
  wire w_room_ready = ~(head_full_ready & skid_full_ready);
  wire w_room = axi_wready ? w_room_ready : w_room_stay;
  wire aw_room_stay = aw_count_stay <= AW_SLOTS - 2;
  wire aw_room_ready = aw_count_ready <= AW_SLOTS - 2;
  wire aw_room = axi_awready ? aw_room_ready : aw_room_stay;
  wire notice_room = notice_count_next <= 2'd1;
  wire advance_next = w_room & aw_room & notice_room;

  // advance can only fall after a push, and is reloaded every cycle while low
  wire advance_clk;

  rxe_clock_gate u_gate_advance (
    .clk         (clk_core),
    .enable      (~advance | act | w_push | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  always @(posedge advance_clk) begin
    if (reset_logic)
      advance <= 1'b1;
    else
      advance <= advance_next;
  end

endmodule
