module rxe_ingress (
  input  wire          clk_core,
  input  wire          scan_en,
  input  wire          reset_port,
  input  wire          reset_logic,
  input  wire          sweep_active,

  input  wire          ing_valid,
  output reg           ing_ready,
  input  wire          ing_first,
  input  wire          ing_last,
  input  wire [1023:0] ing_data,

  input  wire          advance,
  input  wire [6:0]    tags_spare,
  output wire [1:0]    tag_reserve,
  input  wire          snapshot_busy,
  input  wire          open_clear,
  input  wire [2:0]    overflow_event_room,
  input  wire          overflow_presented,
  input  wire          decision_release,

  output wire          lookup_valid,
  output wire [1:0]    lookup_step,
  output wire [7:0]    lookup_key,
  output wire [7:0]    lookup_set,
  output wire [23:0]   lookup_tag,
  output wire [47:0]   check_start,
  output wire [48:0]   check_end,
  output wire [47:0]   check_flag,
  output wire [48:0]   check_flag_end,
  output wire          key_write,
  output wire [7:0]    key_index,
  output wire [63:0]   key_base_word,
  output wire [63:0]   key_end_word,
  output wire          page_write,
  output wire          page_way,
  output wire [7:0]    page_set,
  output wire [63:0]   page_word,

  output wire          beat_valid,
  output wire          beat_first,
  output wire          beat_last,
  output wire          beat_payload,
  output wire [6:0]    beat_amount,
  output wire [6:0]    beat_last_byte,
  output wire [1023:0] beat_data,

  output wire          ctx_put,
  output wire          ctx_signal,
  output wire          ctx_open,
  output wire          ctx_format,
  output wire          ctx_counted,
  output wire          ctx_late,
  output wire          ctx_cross_page,
  output wire          ctx_flag_lookup,
  output wire          ctx_split,
  output wire [7:0]    ctx_conn,
  output wire [23:0]   ctx_psn,
  output wire          ctx_kind,
  output wire [63:0]   ctx_operand,
  output wire [15:0]   ctx_address_low,
  output wire [15:0]   ctx_flag_low,
  output wire [7:0]    ctx_first_length,
  output wire [7:0]    ctx_second_length,
  output wire [5:0]    ctx_last_line
);


  localparam OP_PUT        = 8'h01;
  localparam OP_PUT_SIGNAL = 8'h02;
  localparam OP_CFG_KEY    = 8'h10;
  localparam OP_CFG_PAGE   = 8'h11;
  localparam OP_CFG_OPEN   = 8'h12;

  // decoded bits kept with each first beat
  localparam D_PUT         = 0;
  localparam D_SIGNAL      = 1;
  localparam D_OPEN        = 2;
  localparam D_KEY         = 3;
  localparam D_PAGE        = 4;
  localparam D_FORMAT      = 5;
  localparam D_LATE        = 6;
  localparam D_HOLD        = 7;
  localparam D_GAP         = 8;
  localparam D_CROSS_PAGE  = 9;
  localparam D_FLAG_LOOKUP = 10;
  localparam D_SPLIT       = 11;
  localparam D_COUNTED     = 12;
  localparam D_AMOUNT      = 13;
  localparam D_LAST_BYTE   = 20;
  localparam DECODE_BITS   = 27;

  // carry out of a + b by a parallel prefix, so that no ripple follows the pins
  function prefix_carry;
    input [15:0] a;
    input [15:0] b;
    reg   [15:0] carry_generate;
    reg   [15:0] carry_propagate;
    integer span;
    integer position;
    begin
      carry_generate = a & b;
      carry_propagate = a | b;
      for (span = 1; span < 16; span = span * 2) begin
        for (position = 15; position >= span; position = position - 1) begin
          carry_generate[position] = carry_generate[position] | (carry_propagate[position] & carry_generate[position - span]);
          carry_propagate[position] = carry_propagate[position] & carry_propagate[position - span];
        end
      end
      prefix_carry = carry_generate[15];
    end
  endfunction

  // header decode at the pins
  wire [7:0]  pin_opcode = ing_data[7:0];
  wire [12:0] pin_length = ing_data[108:96];
  wire [47:0] pin_address = ing_data[95:48];
  wire [31:0] pin_flag_page = ing_data[175:144];

  wire pin_is_put = (pin_opcode == OP_PUT) | (pin_opcode == OP_PUT_SIGNAL);
  wire pin_length_ok = pin_length[12] ^ (pin_length[11:0] != 12'd0);
  wire pin_put = pin_is_put & pin_length_ok;
  wire pin_signal = (pin_opcode == OP_PUT_SIGNAL) & pin_length_ok;
  wire pin_open = pin_opcode == OP_CFG_OPEN;
  wire pin_key = pin_opcode == OP_CFG_KEY;
  wire pin_page = pin_opcode == OP_CFG_PAGE;
  wire pin_format = ~pin_put & ~pin_open & ~pin_key & ~pin_page;

  // a put splits when address + length passes 4 KiB, that is when
  // address + length + 4095 reaches 8192. The three terms are reduced to two
  // bit by bit, so a single carry is left. Only a put reads the split, and
  // its length is 1 to 4096, so the sum never wraps.
  wire [12:0] split_sum = {pin_length[12], pin_address[11:0] ~^ pin_length[11:0]};
  wire [12:0] split_carry = {pin_address[11:0] | pin_length[11:0], 1'b0};
  wire        pin_split = prefix_carry({3'b111, split_sum}, {3'b000, split_carry});

  // a 4 KiB crossing that starts in the last 4 KiB of a page also crosses the page
  wire pin_cross_page = pin_split & (pin_address[15:12] == 4'hf);
  wire pin_flag_lookup = pin_signal & (pin_flag_page != pin_address[47:16]);

  // rotate amount (address - 32) and last byte (length + 31), modulo 128
  wire [6:0] pin_amount = {pin_address[6] ~^ pin_address[5], ~pin_address[5], pin_address[4:0]};
  wire       length_low_any = pin_length[4:0] != 5'd0;
  wire [4:0] length_borrow = {pin_length[3:0] == 4'd0, pin_length[2:0] == 3'd0, pin_length[1:0] == 2'd0, ~pin_length[0], 1'b1};
  wire [6:0] pin_last_byte = {pin_length[6] ^ (pin_length[5] & length_low_any), pin_length[5] ^ length_low_any, pin_length[4:0] ^ length_borrow};

  // the last line completes after the last beat when the last byte's beat
  // position plus the rotate amount carries out of the line
  wire pin_flush = prefix_carry({9'h1ff, pin_last_byte}, {9'h000, pin_amount});

  wire pin_late = pin_put & (pin_cross_page | pin_flag_lookup);
  wire pin_cross_flag = pin_put & pin_cross_page & pin_flag_lookup;
  // a key load also waits a cycle in I1, so that its end address is summed
  // into a register before the table write
  wire pin_hold = pin_cross_flag | pin_key;
  // a page crossing is also a split, so the gap of a last beat leaves it out
  wire pin_gap_last = pin_put & (pin_flush | pin_split | pin_flag_lookup);
  wire pin_gap = ing_last ? pin_gap_last : (pin_put & pin_flush);

  wire [DECODE_BITS-1:0] pin_decode;

  assign pin_decode[D_PUT] = pin_put;
  assign pin_decode[D_SIGNAL] = pin_signal;
  assign pin_decode[D_OPEN] = pin_open;
  assign pin_decode[D_KEY] = pin_key;
  assign pin_decode[D_PAGE] = pin_page;
  assign pin_decode[D_FORMAT] = pin_format;
  assign pin_decode[D_LATE] = pin_late;
  assign pin_decode[D_HOLD] = pin_hold;
  assign pin_decode[D_GAP] = pin_gap;
  assign pin_decode[D_CROSS_PAGE] = pin_put & pin_cross_page;
  assign pin_decode[D_FLAG_LOOKUP] = pin_flag_lookup;
  assign pin_decode[D_SPLIT] = pin_put & pin_split;
  assign pin_decode[D_COUNTED] = pin_opcode == OP_PUT_SIGNAL;
  assign pin_decode[D_AMOUNT +: 7] = pin_amount;
  assign pin_decode[D_LAST_BYTE +: 7] = pin_last_byte;

  wire accept = ing_valid & ing_ready;

  // west register and skid
  reg                   i1_valid;
  reg                   i1_first;
  reg                   i1_last;
  reg [1023:0]          i1_data;
  reg [DECODE_BITS-1:0] i1_decode;
  reg                   skid_valid;
  reg                   skid_first;
  reg                   skid_last;
  reg [1023:0]          skid_data;
  reg [DECODE_BITS-1:0] skid_decode;

  reg        started;
  reg        gap_owed;
  reg        lookup_page_pending;
  reg        lookup_flag_pending;
  reg [1:0]  lookup_flag_step;
  reg [31:0] lookup_page_target;
  reg [31:0] lookup_flag_target;

  reg        frag_payload;
  reg        frag_gap;
  reg [6:0]  frag_amount;
  reg [6:0]  frag_last_byte;

  // header fields of the beat in I1
  wire [7:0]   i1_key = i1_data[47:40];
  wire [47:0]  i1_address = i1_data[95:48];
  wire [12:0]  i1_length = i1_data[108:96];
  wire [47:0]  i1_flag = i1_data[175:128];

  wire i1_put = i1_decode[D_PUT];
  wire i1_split = i1_decode[D_SPLIT];
  wire lookup_pending = lookup_page_pending | lookup_flag_pending;

  // start of a fragment: tags, second open and table port
  wire tag_wait = i1_put & (i1_split ? (tags_spare < 7'd2) : (tags_spare == 7'd0));
  wire open_wait = i1_decode[D_OPEN] & snapshot_busy;
  wire start_ok = ~gap_owed & ~lookup_pending & ~tag_wait & ~open_wait;
  wire start_now = advance & i1_valid & i1_first & ~started & start_ok;

  wire move_first = started | (start_ok & ~i1_decode[D_HOLD]);
  wire i1_move = advance & i1_valid & ~gap_owed & (~i1_first | move_first);
  wire i1_free = ~i1_valid | i1_move;

  wire fragment_gap = i1_first ? i1_decode[D_GAP] : frag_gap;

  // lookups in slot order
  wire [31:0] second_page;

  wire        unused_page_wrap;

  rxe_cia_adder #(.WIDTH(32)) u_second_page (
    .a         (i1_address[47:16]),
    .b         (32'd0),
    .carry_in  (1'b1),
    .sum       (second_page),
    .carry_out (unused_page_wrap)
  );

  wire step_zero = start_now & i1_put;
  wire step_later = advance & lookup_pending;
  wire [31:0] later_target = lookup_page_pending ? lookup_page_target : lookup_flag_target;

  assign lookup_valid = step_zero | step_later;
  assign lookup_step = step_zero ? 2'd0 : (lookup_page_pending ? 2'd1 : lookup_flag_step);
  assign lookup_key = i1_key;
  assign lookup_set = step_zero ? i1_address[23:16] : later_target[7:0];
  assign lookup_tag = step_zero ? i1_address[47:24] : later_target[31:8];

  wire fragment_end_carry;
  wire flag_end_carry;

  rxe_cia_adder #(.WIDTH(48)) u_fragment_end (
    .a         (i1_address),
    .b         ({35'd0, i1_length}),
    .carry_in  (1'b0),
    .sum       (check_end[47:0]),
    .carry_out (fragment_end_carry)
  );

  rxe_cia_adder #(.WIDTH(48)) u_flag_end (
    .a         (i1_flag),
    .b         (48'd8),
    .carry_in  (1'b0),
    .sum       (check_flag_end[47:0]),
    .carry_out (flag_end_carry)
  );

  assign check_end[48] = fragment_end_carry;
  assign check_flag_end[48] = flag_end_carry;
  assign check_start = i1_address;
  assign check_flag = i1_flag;

  // table writes
  wire [63:0] key_end_sum;
  wire        key_end_carry;
  reg  [63:0] key_end;

  rxe_cia_adder #(.WIDTH(64)) u_key_end (
    .a         ({16'd0, i1_data[111:64]}),
    .b         (i1_data[191:128]),
    .carry_in  (1'b0),
    .sum       (key_end_sum),
    .carry_out (key_end_carry)
  );

  assign key_write = i1_move & i1_first & i1_decode[D_KEY];
  assign key_index = i1_key;
  assign key_base_word = {13'd0, i1_data[50:48], i1_data[111:64]};
  assign key_end_word = key_end;

  wire key_end_clk;

  rxe_clock_gate u_gate_key_end (
    .clk         (clk_core),
    .enable      ((start_now & i1_decode[D_KEY]) | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (key_end_clk)
  );

  // a region that runs past 2^64 is clipped to the top of the address space
  always @(posedge key_end_clk) begin
    key_end <= key_end_carry ? {64{1'b1}} : key_end_sum;
  end

  assign page_write = start_now & i1_decode[D_PAGE];
  assign page_way = i1_data[40];
  assign page_set = i1_data[71:64];
  assign page_word = {i1_data[41], 3'd0, i1_data[95:72], i1_data[179:144]};

  // beat to the payload pipe
  wire [6:0] i1_amount = i1_decode[D_AMOUNT +: 7];
  wire [6:0] i1_last_byte = i1_decode[D_LAST_BYTE +: 7];

  assign beat_valid = i1_move;
  assign beat_first = i1_first;
  assign beat_last = i1_last;
  assign beat_payload = i1_first ? i1_put : frag_payload;
  assign beat_amount = i1_first ? i1_amount : frag_amount;
  assign beat_last_byte = i1_first ? i1_last_byte : frag_last_byte;
  assign beat_data = i1_data;

  // fragment context
  wire [12:0] end_offset = {6'd0, i1_address[6:0]} + i1_length - 13'd1;
  wire [5:0]  last_line = end_offset[12:7];
  wire        unused_end_lane = ^end_offset[6:0];
  wire [5:0]  first_piece_end = 6'd31 - {1'b0, i1_address[11:7]};
  wire [5:0]  second_piece_end = last_line + {1'b0, i1_address[11:7]} - 6'd32;

  assign ctx_put = i1_put;
  assign ctx_signal = i1_decode[D_SIGNAL];
  assign ctx_open = i1_decode[D_OPEN];
  assign ctx_format = i1_decode[D_FORMAT];
  assign ctx_counted = i1_decode[D_COUNTED];
  assign ctx_late = i1_decode[D_LATE];
  assign ctx_cross_page = i1_decode[D_CROSS_PAGE];
  assign ctx_flag_lookup = i1_decode[D_FLAG_LOOKUP];
  assign ctx_split = i1_split;
  assign ctx_conn = i1_data[15:8];
  assign ctx_psn = i1_data[39:16];
  assign ctx_kind = i1_data[112];
  assign ctx_operand = i1_data[255:192];
  assign ctx_address_low = i1_address[15:0];
  assign ctx_flag_low = i1_flag[15:0];
  assign ctx_first_length = {2'd0, i1_split ? first_piece_end : last_line};
  assign ctx_second_length = {2'd0, second_piece_end};
  assign ctx_last_line = last_line;

  assign tag_reserve = step_zero ? (i1_split ? 2'd2 : 2'd1) : 2'd0;

  // west register
  wire i1_clk;

  rxe_clock_gate u_gate_i1 (
    .clk         (clk_core),
    .enable      (i1_free | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (i1_clk)
  );

  always @(posedge i1_clk) begin
    if (reset_logic)
      i1_valid <= 1'b0;
    else
      i1_valid <= skid_valid | accept;
    i1_first <= skid_valid ? skid_first : ing_first;
    i1_last <= skid_valid ? skid_last : ing_last;
    i1_data <= skid_valid ? skid_data : ing_data;
    i1_decode <= skid_valid ? skid_decode : pin_decode;
  end

  // skid, loaded only while I1 cannot take the pins
  wire skid_enable = i1_free ? skid_valid : ~skid_valid;
  wire skid_clk;

  rxe_clock_gate u_gate_skid (
    .clk         (clk_core),
    .enable      (skid_enable | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk) begin
    if (reset_logic)
      skid_valid <= 1'b0;
    else
      skid_valid <= accept;
    skid_first <= ing_first;
    skid_last <= ing_last;
    skid_data <= ing_data;
    skid_decode <= pin_decode;
  end

  // slot sequencing
  wire sequence_clk;

  rxe_clock_gate u_gate_sequence (
    .clk         (clk_core),
    .enable      (advance | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always @(posedge sequence_clk) begin
    if (reset_logic) begin
      started <= 1'b0;
      gap_owed <= 1'b0;
      lookup_page_pending <= 1'b0;
      lookup_flag_pending <= 1'b0;
      lookup_flag_step <= 2'd1;
    end else begin
      if (i1_move)
        started <= 1'b0;
      else if (start_now)
        started <= 1'b1;
      gap_owed <= i1_move & i1_last & fragment_gap;
      if (step_zero) begin
        lookup_page_pending <= i1_decode[D_CROSS_PAGE];
        lookup_flag_pending <= i1_decode[D_FLAG_LOOKUP];
        lookup_flag_step <= i1_decode[D_CROSS_PAGE] ? 2'd2 : 2'd1;
      end else if (lookup_page_pending) begin
        lookup_page_pending <= 1'b0;
      end else begin
        lookup_flag_pending <= 1'b0;
      end
    end
  end

  wire target_clk;

  rxe_clock_gate u_gate_target (
    .clk         (clk_core),
    .enable      (step_zero | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always @(posedge target_clk) begin
    lookup_page_target <= second_page;
    lookup_flag_target <= i1_flag[47:16];
  end

  // fragment fields for the body beats
  wire frag_clk;

  rxe_clock_gate u_gate_frag (
    .clk         (clk_core),
    .enable      ((i1_move & i1_first) | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (frag_clk)
  );

  always @(posedge frag_clk) begin
    if (reset_logic) begin
      frag_payload <= 1'b0;
      frag_gap <= 1'b0;
    end else begin
      frag_payload <= i1_put;
      frag_gap <= i1_decode[D_GAP];
    end
    frag_amount <= i1_amount;
    frag_last_byte <= i1_last_byte;
  end

  // ready
  reg       in_fragment;
  reg       pin_frag_gap;
  reg [1:0] ready_hold;
  reg       open_busy;
  reg [3:0] exposure;

  wire pin_counted = ing_first & pin_decode[D_COUNTED];

  // hold cycles after an accepted beat, by its first and last flags. A single
  // beat that both holds and leaves a gap waits two cycles, and only a
  // cross-page flag lookup does both.
  wire [1:0] ready_hold_quiet = ready_hold - {1'b0, ready_hold != 2'd0};
  wire [1:0] hold_single = {pin_cross_flag, pin_key | (pin_gap_last & ~pin_cross_flag)};
  wire [1:0] hold_accept = ing_first ? (ing_last ? hold_single : {1'b0, pin_hold}) : {1'b0, ing_last & pin_frag_gap};
  wire [1:0] ready_hold_next = accept ? hold_accept : ready_hold_quiet;
  wire       in_fragment_next = accept ? ~ing_last : in_fragment;
  wire       frag_gap_next = (accept & ing_first) ? pin_gap : pin_frag_gap;
  wire       open_still = open_busy & ~open_clear;
  wire       open_busy_next = (accept & ing_first & pin_open) | open_still;

  // the overflow exposure falls when a counted fragment passes its decision
  // without a drop, and that release comes late in the cycle, so both
  // outcomes are compared ahead and the release only chooses between them.
  // The same is done for a counted first beat at the pins.
  wire [3:0] exposure_quiet = exposure - {3'd0, overflow_presented};
  wire [3:0] exposure_counted = exposure_quiet + 4'd1;
  wire [3:0] room = (overflow_presented & (overflow_event_room != 3'd0)) ? {1'b0, overflow_event_room - 3'd1} : {1'b0, overflow_event_room};
  wire       room_kept_quiet = exposure_quiet < room;
  wire       room_released_quiet = exposure_quiet <= room;
  wire       room_kept_counted = exposure_counted < room;
  wire       room_released_counted = exposure_counted <= room;
  wire       room_quiet = decision_release ? room_released_quiet : room_kept_quiet;
  wire       room_counted = decision_release ? room_released_counted : room_kept_counted;
  wire [3:0] exposure_next_quiet = exposure_quiet - {3'd0, decision_release};
  wire [3:0] exposure_next_counted = exposure_counted - {3'd0, decision_release};
  wire [3:0] exposure_next = (accept & pin_counted) ? exposure_next_counted : exposure_next_quiet;

  // a new fragment needs room for one more possible overflow drop. Ready is
  // worked out for an accepted beat and for none, and accept picks one.
  wire ready_common = ~sweep_active & ~open_still;
  wire ready_idle = ready_common & (i1_free | ~skid_valid) & (ready_hold_quiet == 2'd0) & (in_fragment | room_quiet);

  // an accepted beat holds ready low by its own first and last flags, and
  // the slow header decode is the last term of each case
  wire accept_base = ready_common & i1_free & ~skid_valid;
  wire accept_command = accept_base & ~pin_key & ~pin_open;
  wire room_single = pin_decode[D_COUNTED] ? room_counted : room_quiet;
  wire ready_single = accept & ing_first & ing_last & accept_command & room_single & ~pin_gap_last;
  wire ready_head = accept & ing_first & ~ing_last & accept_command & ~pin_cross_flag;
  wire ready_body = accept & ~ing_first & accept_base & (~ing_last | (~pin_frag_gap & room_quiet));
  wire ready_next = ready_single | ready_head | ready_body | (~accept & ready_idle);

  // while ready is high and no beat is offered, only the counters can move
  wire port_reset = reset_port | reset_logic;
  wire port_active = ing_valid | ~ing_ready | (ready_hold != 2'd0) | open_clear | overflow_presented | decision_release;
  wire port_clk;

  rxe_clock_gate u_gate_port (
    .clk         (clk_core),
    .enable      (port_active | port_reset),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk) begin
    if (port_reset)
      ing_ready <= 1'b0;
    else
      ing_ready <= ready_next;
  end

  always @(posedge port_clk) begin
    if (reset_logic) begin
      in_fragment <= 1'b0;
      pin_frag_gap <= 1'b0;
      ready_hold <= 2'd0;
      open_busy <= 1'b0;
      exposure <= 4'd0;
    end else begin
      in_fragment <= in_fragment_next;
      pin_frag_gap <= frag_gap_next;
      ready_hold <= ready_hold_next;
      open_busy <= open_busy_next;
      exposure <= exposure_next;
    end
  end

endmodule
