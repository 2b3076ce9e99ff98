module rxe_signal #(
  parameter WINDOW_BITS = 64
) (
  input  wire                          clk_core,
  input  wire                          test_mode,
  input  wire                          scan_en,
  input  wire                          reset_port,
  input  wire                          reset_logic,
  input  wire                          sweep_active,
  input  wire [6:0]                    sweep_row,

  input  wire                          arm_valid,
  input  wire [7:0]                    arm_conn,
  input  wire [23:0]                   arm_psn,
  input  wire                          arm_kind,
  input  wire [63:0]                   arm_address,
  input  wire [63:0]                   arm_operand,
  output wire                          arm_full,

  input  wire                          pending_read_enable,
  input  wire [7:0]                    pending_read_conn,

  input  wire                          s6_valid,
  input  wire [7:0]                    s6_conn,
  input  wire [23:0]                   s6_head,
  input  wire [$clog2(WINDOW_BITS):0]  s6_advance,
  input  wire [23:0]                   s6_psn,
  input  wire                          s6_resend,
  input  wire                          s6_discard,
  input  wire                          s6_open,
  input  wire                          s6_release,
  input  wire                          s6_reserve,

  output wire                          release_waiting,
  output wire                          release_request,
  output wire [7:0]                    release_conn,
  input  wire                          release_grant,

  output reg                           atom_valid,
  input  wire                          atom_ready,
  output wire [63:0]                   atom_addr,
  output reg  [63:0]                   atom_operand,
  output wire [7:0]                    atom_opcode,

  output reg                           event_valid,
  output wire [3:0]                    event_code,
  output reg  [7:0]                    event_conn,
  output reg  [23:0]                   event_psn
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

  localparam ADVANCE_BITS = $clog2(WINDOW_BITS) + 1;

  // eight shared overflow entries and a spare one, which only the put-with-signal at its
  // connection's head can take, after a probe reserved it for a connection that dropped a
  // put-with-signal while its table signal was held and whose head lies below that signal
  localparam ENTRIES = 9;
  localparam SPARE = 8;
  localparam PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  localparam [3:0] CODE_SIGNAL_DISCARD = 4'd6;
  localparam [3:0] CODE_RESEND = 4'd10;
  localparam [3:0] CODE_DUPLICATE = 4'd12;

  integer entry;
  integer other;

  // table entries: valid and due bits in flops, PSN and kind in the pending macro,
  // flag address and operand in the signal table
  reg [255:0] table_valid;
  reg [255:0] table_due;

  // overflow queue
  reg [ENTRIES-1:0]    queue_valid;
  reg [ENTRIES-1:0]    queue_due;
  reg [ENTRIES-1:0]    queue_discard;
  reg [3:1]            queue_code [0:ENTRIES-1];
  wire [8*ENTRIES-1:0]  queue_conn;
  wire [24*ENTRIES-1:0] queue_psn;
  wire [ENTRIES-1:0]    queue_kind;
  wire [52*ENTRIES-1:0] queue_address;
  wire [64*ENTRIES-1:0] queue_operand;

  // PSN order of each pair of entries, set when the later one was armed
  reg [PAIRS-1:0] pair_lower;
  reg [PAIRS-1:0] pair_equal;

  function integer pair_index;
    input integer low;
    input integer high;
    pair_index = low * (ENTRIES - 1) - (low * (low - 1)) / 2 + high - low - 1;
  endfunction

  // bit ENTRIES*i+j: entry i has a lower (or the same) PSN than entry j
  reg [ENTRIES*ENTRIES-1:0] queue_lower;
  reg [ENTRIES*ENTRIES-1:0] queue_equal;

  always @* begin
    queue_lower = {(ENTRIES * ENTRIES){1'b0}};
    queue_equal = {(ENTRIES * ENTRIES){1'b0}};
    for (entry = 0; entry < ENTRIES; entry = entry + 1)
      for (other = entry + 1; other < ENTRIES; other = other + 1) begin
        queue_lower[ENTRIES*entry + other] = pair_lower[pair_index(entry, other)];
        queue_lower[ENTRIES*other + entry] = ~pair_lower[pair_index(entry, other)] | pair_equal[pair_index(entry, other)];
        queue_equal[ENTRIES*entry + other] = pair_equal[pair_index(entry, other)];
        queue_equal[ENTRIES*other + entry] = pair_equal[pair_index(entry, other)];
      end
  end

  // decisions of the last S6 op, applied to the state bits one cycle later
  reg        apply_table_clear;
  reg        apply_table_due;
  reg        apply_fetch;
  reg        apply_kind;
  reg [7:0]  apply_conn;
  reg [ENTRIES-1:0] apply_queue_clear;
  reg [ENTRIES-1:0] apply_queue_mark;
  reg [ENTRIES-1:0] apply_queue_due;
  reg [3:1]  apply_code;
  reg        apply_table_event;
  reg [23:0] apply_event_psn;

  reg        fetch_valid;
  reg        fetch_reading;
  reg [7:0]  fetch_conn;
  reg        fetch_kind;
  reg        release_busy;

  // spare entry reservation: a connection and the PSN at its head
  reg        reserve_valid;
  reg [7:0]  reserve_conn;
  reg [23:0] reserve_psn;

  wire reserve_match = reserve_valid & (reserve_conn == arm_conn) & (reserve_psn == arm_psn);

  // arm
  // an entry released from the table stays in use until its row has been read
  wire queue_full = &queue_valid[SPARE-1:0];
  wire arm_in_use = table_valid[arm_conn] | (fetch_valid & (fetch_conn == arm_conn));

  assign arm_full = arm_in_use & queue_full & ~reserve_match;

  wire arm_take = arm_valid & ~arm_full & ~unit_reset & ~sweep_active;
  wire arm_drop = arm_valid & arm_full & ~unit_reset & ~sweep_active;
  wire table_arm = arm_take & ~arm_in_use;
  wire queue_arm = arm_take & arm_in_use;

  reg [3:0] free_slot;

  always @* begin
    free_slot = SPARE;
    for (entry = SPARE - 1; entry >= 0; entry = entry - 1)
      if (~queue_valid[entry])
        free_slot = entry[3:0];
  end

  wire [ENTRIES-1:0] queue_insert = queue_arm ? ({{(ENTRIES - 1){1'b0}}, 1'b1} << free_slot) : {ENTRIES{1'b0}};

  // PSN order against the entries already held, for the release order
  wire [24*ENTRIES-1:0] arm_difference;

  genvar compare;

  generate
    for (compare = 0; compare < ENTRIES; compare = compare + 1) begin : g_arm_compare
      wire carry_unused;

      rxe_cia_adder #(
        .WIDTH (24)
      ) u_arm_compare (
        .a         (arm_psn),
        .b         (~queue_psn[24*compare +: 24]),
        .carry_in  (1'b1),
        .sum       (arm_difference[24*compare +: 24]),
        .carry_out (carry_unused)
      );
    end
  endgenerate

  reg [ENTRIES-1:0] arm_below;
  reg [ENTRIES-1:0] arm_same;

  always @* begin
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
      arm_below[entry] = arm_difference[24*entry + 23];
      arm_same[entry] = (arm_psn == queue_psn[24*entry +: 24]);
    end
  end

  // pending macro: PSN and kind, two connections a row, written at arm. Bit 25 is the drop
  // bit: an OVERFLOW drop sets it alone, in a cycle in which no arm writes, and the next arm
  // of the table entry clears it with the rest of the word
  wire [31:0] pending_write_word = {6'd0, arm_drop, arm_kind, arm_psn};
  wire [31:0] pending_half_mask = arm_drop ? 32'h0200_0000 : 32'hffff_ffff;
  wire [63:0] pending_write_data = sweep_active ? 64'd0 : {pending_write_word, pending_write_word};
  wire [63:0] pending_write_mask = sweep_active ? {64{1'b1}} : (arm_conn[0] ? {pending_half_mask, 32'd0} : {32'd0, pending_half_mask});
  wire [63:0] pending_row;

  rxe_sram_1r1w #(
    .DEPTH (128)
  ) u_pending (
    .clk           (clk_core),
    .test_mode     (test_mode),
    .read_enable   (pending_read_enable),
    .read_address  (pending_read_conn[7:1]),
    .read_data     (pending_row),
    .write_enable  (sweep_active | table_arm | arm_drop),
    .write_address (sweep_active ? sweep_row : arm_conn[7:1]),
    .write_data    (pending_write_data),
    .write_mask    (pending_write_mask)
  );

  // signal table: arms write it first, releases read it in the cycles left over
  wire fetch_read = fetch_valid & ~fetch_reading & ~table_arm;
  wire [127:0] table_row;

  rxe_sram_1rw #(
    .WIDTH (128)
  ) u_table (
    .clk        (clk_core),
    .test_mode  (test_mode),
    .enable     (table_arm | fetch_read),
    .write      (table_arm),
    .address    (table_arm ? arm_conn : fetch_conn),
    .write_data ({arm_operand, arm_address}),
    .read_data  (table_row)
  );

  // pending read data follows the scoreboard op to S6; arms written after the read are
  // merged at S5, so the S6 copy is exact
  reg        pending4_valid;
  reg [7:0]  pending4_conn;
  reg        pending5_valid;
  reg [7:0]  pending5_conn;
  reg [25:0] pending5_word;
  reg [23:0] pending6_psn;
  reg        pending6_kind;
  reg        pending6_drop;
  reg        history1_valid;
  reg [7:0]  history1_conn;
  reg [24:0] history1_word;
  reg        history2_valid;
  reg [7:0]  history2_conn;
  reg [24:0] history2_word;

  wire [31:0] pending_half = pending4_conn[0] ? pending_row[63:32] : pending_row[31:0];
  wire [5:0]  pending_spare_unused = pending_half[31:26];

  // an arm after the read clears the drop bit; a drop after the read is missed here, and its
  // pair mark, set after this probe's pick, brings another probe
  reg [25:0] pending5_early;
  reg [25:0] pending5_merged;

  always @* begin
    if (history1_valid & (history1_conn == pending5_conn))
      pending5_early = {1'b0, history1_word};
    else if (history2_valid & (history2_conn == pending5_conn))
      pending5_early = {1'b0, history2_word};
    else
      pending5_early = pending5_word;
    if (table_arm & (arm_conn == pending5_conn))
      pending5_merged = {1'b0, arm_kind, arm_psn};
    else
      pending5_merged = pending5_early;
  end

  // release order against the table entry, one stage early: an arm in this cycle makes
  // the table entry new, and a new entry is never a release candidate
  wire [24*ENTRIES-1:0] order_difference;
  reg  [ENTRIES-1:0]    table_below_next;
  reg  [ENTRIES-1:0]    table_below;

  generate
    for (compare = 0; compare < ENTRIES; compare = compare + 1) begin : g_order_compare
      wire carry_unused;

      rxe_cia_adder #(
        .WIDTH (24)
      ) u_order_compare (
        .a         (queue_psn[24*compare +: 24]),
        .b         (~pending5_early[23:0]),
        .carry_in  (1'b1),
        .sum       (order_difference[24*compare +: 24]),
        .carry_out (carry_unused)
      );
    end
  endgenerate

  always @* begin
    for (entry = 0; entry < ENTRIES; entry = entry + 1)
      table_below_next[entry] = ~order_difference[24*entry + 23] & (order_difference[24*entry +: 24] != 24'd0);
  end

  wire pending_clock;

  rxe_clock_gate u_pending_gate (
    .clk         (clk_core),
    .enable      (pending_read_enable | pending4_valid | pending5_valid | table_arm | history1_valid | history2_valid | unit_reset),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always @(posedge pending_clock) begin
    if (unit_reset) begin
      pending4_valid <= 1'b0;
      pending5_valid <= 1'b0;
      history1_valid <= 1'b0;
      history2_valid <= 1'b0;
    end else begin
      pending4_valid <= pending_read_enable;
      pending5_valid <= pending4_valid;
      history1_valid <= table_arm;
      history2_valid <= history1_valid;
    end
    pending4_conn <= pending_read_conn;
    pending5_conn <= pending4_conn;
    pending5_word <= pending_half[25:0];
    pending6_psn <= pending5_merged[23:0];
    pending6_kind <= pending5_merged[24];
    pending6_drop <= pending5_merged[25];
    table_below <= table_below_next;
    history1_conn <= arm_conn;
    history1_word <= {arm_kind, arm_psn};
    history2_conn <= history1_conn;
    history2_word <= history1_word;
  end

  // S6: the connection's held signals
  // state as it stands once the previous op is applied
  wire apply_hit = (apply_conn == s6_conn);
  wire table_due_now = (table_due[s6_conn] | (apply_hit & apply_table_due)) & ~(apply_hit & apply_table_clear);
  wire table_held = s6_valid & table_valid[s6_conn] & ~(apply_hit & apply_table_clear);
  wire [ENTRIES-1:0] queue_valid_now = queue_valid & ~apply_queue_clear;
  wire [ENTRIES-1:0] queue_due_now = queue_due | apply_queue_due;
  wire [ENTRIES-1:0] queue_discard_now = queue_discard | apply_queue_mark;

  reg [ENTRIES-1:0] queue_held;

  always @* begin
    for (entry = 0; entry < ENTRIES; entry = entry + 1)
      queue_held[entry] = s6_valid & queue_valid_now[entry] & ~queue_discard_now[entry] & (queue_conn[8*entry +: 8] == s6_conn);
  end

  // distances from the head for the crossing, and PSN matches for resends and duplicates
  wire [23:0]  match_psn = s6_release ? pending6_psn : s6_psn;
  wire [24*ENTRIES-1:0] queue_difference;
  wire [23:0]  table_difference;
  wire         table_difference_carry_unused;

  generate
    for (compare = 0; compare < ENTRIES; compare = compare + 1) begin : g_queue_compare
      wire carry_unused;

      rxe_cia_adder #(
        .WIDTH (24)
      ) u_queue_compare (
        .a         (queue_psn[24*compare +: 24]),
        .b         (~s6_head),
        .carry_in  (1'b1),
        .sum       (queue_difference[24*compare +: 24]),
        .carry_out (carry_unused)
      );
    end
  endgenerate

  rxe_cia_adder #(
    .WIDTH (24)
  ) u_table_compare (
    .a         (pending6_psn),
    .b         (~s6_head),
    .carry_in  (1'b1),
    .sum       (table_difference),
    .carry_out (table_difference_carry_unused)
  );

  wire [7:0] advance_byte = {{(8 - ADVANCE_BITS){1'b0}}, s6_advance};
  wire crossing = s6_valid & (s6_advance != {ADVANCE_BITS{1'b0}});

  reg [ENTRIES-1:0] queue_zero;
  reg [ENTRIES-1:0] queue_passed;
  always @* begin
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
      queue_zero[entry] = (queue_psn[24*entry +: 24] == match_psn);
      queue_passed[entry] = (queue_difference[24*entry + 8 +: 16] == 16'd0) & (queue_difference[24*entry +: 8] < advance_byte);
    end
  end

  // head crossing marks signals due
  wire table_cross = crossing & table_held & ~table_due_now & (table_difference[23:8] == 16'd0) & (table_difference[7:0] < advance_byte);
  wire [ENTRIES-1:0] queue_cross = {ENTRIES{crossing}} & queue_held & ~queue_due_now & queue_passed;

  // resend behind the head: its own signal is one that was never due
  wire resend_op = s6_valid & s6_resend;
  wire table_resend = resend_op & table_held & ~table_due_now & (pending6_psn == s6_psn);
  wire [ENTRIES-1:0] resend_match = {ENTRIES{resend_op & ~table_resend}} & queue_held & ~queue_due_now & queue_zero;
  wire [ENTRIES-1:0] queue_resend = resend_match & ~(resend_match - {{(ENTRIES - 1){1'b0}}, 1'b1});

  // connection error
  wire discard_op = s6_valid & s6_discard;
  wire table_discard = discard_op & table_held;
  wire [ENTRIES-1:0] queue_error_discard = {ENTRIES{discard_op}} & queue_held;

  // open discards without events
  wire open_op = s6_valid & s6_open;
  wire table_open_clear = open_op & table_held;
  wire [ENTRIES-1:0] queue_open_clear = {ENTRIES{open_op}} & queue_held;

  // release: lowest PSN among the due signals, wherever held
  wire release_op = s6_valid & s6_release;
  wire table_candidate = release_op & table_held & table_due_now;
  wire [ENTRIES-1:0] queue_candidate = {ENTRIES{release_op}} & queue_held & queue_due_now;
  wire table_wins = table_candidate & ~|(queue_candidate & ~(table_below | queue_zero));

  reg [ENTRIES-1:0] queue_wins;
  reg [ENTRIES-1:0] queue_duplicate;
  reg               table_duplicate;
  reg [3:0]         win_slot;

  always @* begin
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
      queue_wins[entry] = ~table_wins & queue_candidate[entry];
      for (other = 0; other < ENTRIES; other = other + 1)
        if (other != entry)
          if (queue_candidate[other] & ~queue_lower[ENTRIES*entry + other])
            queue_wins[entry] = 1'b0;
          else if (queue_candidate[other] & queue_equal[ENTRIES*entry + other] & (other < entry))
            queue_wins[entry] = 1'b0;
    end
    win_slot = 4'd0;
    table_duplicate = 1'b0;
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
      if (queue_wins[entry]) begin
        win_slot = entry[3:0];
        table_duplicate = table_held & queue_zero[entry];
      end
      queue_duplicate[entry] = table_wins & queue_held[entry] & queue_zero[entry];
      for (other = 0; other < ENTRIES; other = other + 1)
        if ((other != entry) & queue_wins[other] & queue_held[entry] & queue_equal[ENTRIES*entry + other])
          queue_duplicate[entry] = 1'b1;
    end
  end

  wire queue_release = |queue_wins;

  // discarded queue entries leave one per cycle with their event
  reg [3:0] drain_slot;

  always @* begin
    drain_slot = 4'd0;
    for (entry = ENTRIES - 1; entry >= 0; entry = entry - 1)
      if (queue_valid[entry] & queue_discard[entry])
        drain_slot = entry[3:0];
  end

  wire drain_any = |(queue_valid & queue_discard);
  wire table_event = table_discard | table_resend | table_duplicate;
  wire drain_take = drain_any & ~apply_table_event;
  wire [ENTRIES-1:0] drain_mask = drain_take ? ({{(ENTRIES - 1){1'b0}}, 1'b1} << drain_slot) : {ENTRIES{1'b0}};

  // S6 decisions
  wire table_clear = table_discard | table_resend | table_duplicate | table_open_clear | table_wins;
  wire [ENTRIES-1:0] queue_mark = queue_resend | queue_error_discard | queue_duplicate;
  wire apply_any = apply_table_clear | apply_table_due | apply_fetch | apply_table_event | (|apply_queue_clear) | (|apply_queue_mark) | (|apply_queue_due);
  wire apply_clock;

  rxe_clock_gate u_apply_gate (
    .clk         (clk_core),
    .enable      (s6_valid | apply_any | unit_reset),
    .test_enable (scan_en),
    .gated_clk   (apply_clock)
  );

  always @(posedge apply_clock) begin
    if (unit_reset) begin
      apply_table_clear <= 1'b0;
      apply_table_due <= 1'b0;
      apply_fetch <= 1'b0;
      apply_queue_clear <= {ENTRIES{1'b0}};
      apply_queue_mark <= {ENTRIES{1'b0}};
      apply_queue_due <= {ENTRIES{1'b0}};
      apply_table_event <= 1'b0;
    end else begin
      apply_table_clear <= table_clear;
      apply_table_due <= table_cross;
      apply_fetch <= table_wins;
      apply_queue_clear <= queue_open_clear | queue_wins;
      apply_queue_mark <= queue_mark;
      apply_queue_due <= queue_cross;
      apply_table_event <= table_event;
    end
    apply_conn <= s6_conn;
    apply_kind <= pending6_kind;
    apply_event_psn <= resend_op ? s6_psn : pending6_psn;
    if (resend_op)
      apply_code <= CODE_RESEND[3:1];
    else if (discard_op)
      apply_code <= CODE_SIGNAL_DISCARD[3:1];
    else
      apply_code <= CODE_DUPLICATE[3:1];
  end

  // table bits
  wire [255:0] apply_mask = 256'd1 << apply_conn;
  wire [255:0] arm_mask = table_arm ? (256'd1 << arm_conn) : 256'd0;
  wire [255:0] clear_mask = apply_table_clear ? apply_mask : 256'd0;
  wire [255:0] due_mask = apply_table_due ? apply_mask : 256'd0;
  wire table_clock;

  rxe_clock_gate u_table_gate (
    .clk         (clk_core),
    .enable      (table_arm | apply_table_clear | apply_table_due | unit_reset),
    .test_enable (scan_en),
    .gated_clk   (table_clock)
  );

  always @(posedge table_clock) begin
    if (unit_reset) begin
      table_valid <= 256'd0;
      table_due <= 256'd0;
    end else begin
      table_valid <= (table_valid & ~clear_mask) | arm_mask;
      table_due <= ((table_due & ~clear_mask) | due_mask) & ~arm_mask;
    end
  end

  // spare entry reservation
  // the reserved PSN is its connection's head, so any advance of that head has passed it.
  // A probe reserves only for a connection that dropped a put-with-signal while its table
  // signal was held, and whose head lies below that signal: the put at the head was sent
  // before the table signal's and is still to arrive
  wire reserve_hit = s6_valid & (s6_conn == reserve_conn);
  wire reserve_end = reserve_valid & ((arm_take & reserve_match) | (reserve_hit & (crossing | open_op | discard_op)));
  wire head_below_table = ~table_difference[23] & (table_difference != 24'd0);
  wire reserve_set = s6_reserve & table_held & pending6_drop & head_below_table & ~reserve_valid & ~queue_valid[SPARE];
  wire reserve_clock;

  rxe_clock_gate u_reserve_gate (
    .clk         (clk_core),
    .enable      (reserve_set | reserve_end | unit_reset),
    .test_enable (scan_en),
    .gated_clk   (reserve_clock)
  );

  always @(posedge reserve_clock) begin
    if (unit_reset)
      reserve_valid <= 1'b0;
    else
      reserve_valid <= reserve_set | (reserve_valid & ~reserve_end);
    if (reserve_set) begin
      reserve_conn <= s6_conn;
      reserve_psn <= s6_head;
    end
  end

  // queue state
  wire queue_state_clock;

  rxe_clock_gate u_queue_state_gate (
    .clk         (clk_core),
    .enable      (queue_arm | apply_any | drain_any | unit_reset),
    .test_enable (scan_en),
    .gated_clk   (queue_state_clock)
  );

  always @(posedge queue_state_clock) begin
    if (unit_reset) begin
      queue_valid <= {ENTRIES{1'b0}};
      queue_due <= {ENTRIES{1'b0}};
      queue_discard <= {ENTRIES{1'b0}};
    end else begin
      queue_valid <= (queue_valid & ~apply_queue_clear & ~drain_mask) | queue_insert;
      queue_due <= (queue_due | apply_queue_due) & ~queue_insert;
      queue_discard <= (queue_discard | apply_queue_mark) & ~queue_insert;
    end
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
      if (apply_queue_mark[entry])
        queue_code[entry] <= apply_code;
      for (other = entry + 1; other < ENTRIES; other = other + 1) begin
        if (queue_insert[entry]) begin
          pair_lower[pair_index(entry, other)] <= arm_below[other] | arm_same[other];
          pair_equal[pair_index(entry, other)] <= arm_same[other];
        end else if (queue_insert[other]) begin
          pair_lower[pair_index(entry, other)] <= ~arm_below[entry];
          pair_equal[pair_index(entry, other)] <= arm_same[entry];
        end
      end
    end
  end

  // queue payload, one clock gate a slot
  genvar payload;

  generate
    for (payload = 0; payload < ENTRIES; payload = payload + 1) begin : g_queue_payload
      wire       payload_clock;
      reg  [7:0]  conn;
      reg  [23:0] psn;
      reg         kind;
      reg  [51:0] address;
      reg  [63:0] operand;

      assign queue_conn[8*payload +: 8] = conn;
      assign queue_psn[24*payload +: 24] = psn;
      assign queue_kind[payload] = kind;
      assign queue_address[52*payload +: 52] = address;
      assign queue_operand[64*payload +: 64] = operand;

      rxe_clock_gate u_payload_gate (
        .clk         (clk_core),
        .enable      (queue_insert[payload] | unit_reset),
        .test_enable (scan_en),
        .gated_clk   (payload_clock)
      );

      always @(posedge payload_clock) begin
        conn <= arm_conn;
        psn <= arm_psn;
        kind <= arm_kind;
        address <= arm_address[51:0];
        operand <= arm_operand;
      end
    end
  endgenerate

  // event register, table events first; every signal event code is even
  reg [3:1] event_code_high;

  assign event_code = {event_code_high, 1'b0};

  wire event_clock;

  rxe_clock_gate u_event_gate (
    .clk         (clk_core),
    .enable      (apply_table_event | drain_any | event_valid | unit_reset),
    .test_enable (scan_en),
    .gated_clk   (event_clock)
  );

  always @(posedge event_clock) begin
    if (unit_reset)
      event_valid <= 1'b0;
    else
      event_valid <= apply_table_event | drain_any;
    if (apply_table_event) begin
      event_code_high <= apply_code;
      event_conn <= apply_conn;
      event_psn <= apply_event_psn;
    end else begin
      event_code_high <= queue_code[drain_slot];
      event_conn <= queue_conn[8*drain_slot +: 8];
      event_psn <= queue_psn[24*drain_slot +: 24];
    end
  end

  // release launch: one release in flight, with room kept for its atomic
  reg [1:0] atom_count;
  reg [3:0] group_pointer;

  wire [ENTRIES-1:0] queue_ready = queue_valid & ~queue_discard & queue_due;
  reg  [7:0]         queue_pick_conn;

  always @* begin
    queue_pick_conn = 8'd0;
    for (entry = ENTRIES - 1; entry >= 0; entry = entry - 1)
      if (queue_ready[entry])
        queue_pick_conn = queue_conn[8*entry +: 8];
  end

  reg [15:0] group_due;
  reg [3:0]  group_pick;
  reg [3:0]  member_pick;
  reg [15:0] group_bits;

  always @* begin
    for (entry = 0; entry < 16; entry = entry + 1)
      group_due[entry] = |table_due[16*entry +: 16];
    group_pick = 4'd0;
    for (entry = 15; entry >= 0; entry = entry - 1)
      if (group_due[entry])
        group_pick = entry[3:0];
    for (entry = 15; entry >= 0; entry = entry - 1)
      if (group_due[entry] & (entry >= group_pointer))
        group_pick = entry[3:0];
    group_bits = table_due[16*group_pick +: 16];
    member_pick = 4'd0;
    for (entry = 15; entry >= 0; entry = entry - 1)
      if (group_bits[entry])
        member_pick = entry[3:0];
  end

  wire queue_waiting = |queue_ready;
  wire table_waiting = |group_due;

  assign release_waiting = (queue_waiting | table_waiting) & ~unit_reset & ~sweep_active;
  assign release_request = release_waiting & ~release_busy & (atom_count != 2'd2);
  assign release_conn = queue_waiting ? queue_pick_conn : {group_pick, member_pick};

  reg        queue_push_pending;
  reg  [3:0] queue_push_slot;

  reg        release_finish;

  wire release_done = (release_op & ~table_wins & ~queue_release) | queue_push_pending | fetch_reading;
  wire release_clock;

  rxe_clock_gate u_release_gate (
    .clk         (clk_core),
    .enable      (release_grant | release_busy | unit_reset),
    .test_enable (scan_en),
    .gated_clk   (release_clock)
  );

  always @(posedge release_clock) begin
    if (unit_reset) begin
      release_busy <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_reading <= 1'b0;
      queue_push_pending <= 1'b0;
      release_finish <= 1'b0;
      group_pointer <= 4'd0;
    end else begin
      if (release_grant)
        release_busy <= 1'b1;
      else if (release_finish)
        release_busy <= 1'b0;
      release_finish <= release_done;
      if (apply_fetch)
        fetch_valid <= 1'b1;
      else if (fetch_reading)
        fetch_valid <= 1'b0;
      fetch_reading <= fetch_read;
      queue_push_pending <= queue_release;
      if (release_grant & ~queue_waiting)
        group_pointer <= group_pick + 4'd1;
    end
    if (apply_fetch) begin
      fetch_conn <= apply_conn;
      fetch_kind <= apply_kind;
    end
    queue_push_slot <= win_slot;
  end

  // atomic output, two entries, so that atom_ready steers only these registers
  reg [116:0] atom_spare;
  reg [51:0]  atom_address_bits;
  reg [1:0]   atom_opcode_bits;

  // physical addresses have 52 bits
  assign atom_addr = {12'd0, atom_address_bits};
  assign atom_opcode = {6'd0, atom_opcode_bits};

  wire [11:0]  table_address_high_unused = table_row[63:52];
  wire         atom_pop = atom_valid & atom_ready;
  wire         atom_push = queue_push_pending | fetch_reading;
  wire [116:0] queue_entry = {queue_kind[queue_push_slot], queue_operand[64*queue_push_slot +: 64], queue_address[52*queue_push_slot +: 52]};
  wire [116:0] push_entry = fetch_reading ? {fetch_kind, table_row[127:64], table_row[51:0]} : queue_entry;
  wire [116:0] atom_next = (atom_count == 2'd2) ? atom_spare : push_entry;
  wire [1:0]   atom_base = atom_count - {1'b0, atom_pop};
  wire         atom_clock;

  rxe_clock_gate u_atom_gate (
    .clk         (clk_core),
    .enable      (atom_push | atom_pop | reset_port | unit_reset),
    .test_enable (scan_en),
    .gated_clk   (atom_clock)
  );

  always @(posedge atom_clock) begin
    if (reset_port)
      atom_valid <= 1'b0;
    else
      atom_valid <= (atom_base != 2'd0) | atom_push;
    if (unit_reset)
      atom_count <= 2'd0;
    else
      atom_count <= atom_base + {1'b0, atom_push};
    if (atom_pop | (atom_count == 2'd0)) begin
      atom_address_bits <= atom_next[51:0];
      atom_operand <= atom_next[115:52];
      atom_opcode_bits <= {atom_next[116], ~atom_next[116]};
    end
    if (atom_push & (atom_base == 2'd1))
      atom_spare <= push_entry;
  end

endmodule
