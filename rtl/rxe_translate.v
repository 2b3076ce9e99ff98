module rxe_translate (
  input  wire        clk_core,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        reset_logic,
  input  wire        sweep_active,
  input  wire [7:0]  sweep_index,
  input  wire        advance,

  input  wire        lookup_valid,
  input  wire [1:0]  lookup_step,
  input  wire [7:0]  lookup_key,
  input  wire [7:0]  lookup_set,
  input  wire [23:0] lookup_tag,
  input  wire [47:0] check_start,
  input  wire [48:0] check_end,
  input  wire [47:0] check_flag,
  input  wire [48:0] check_flag_end,
  input  wire        key_write,
  input  wire [7:0]  key_index,
  input  wire [63:0] key_base_word,
  input  wire [63:0] key_end_word,
  input  wire        page_write,
  input  wire        page_way,
  input  wire [7:0]  page_set,
  input  wire [63:0] page_word,

  output reg         t3_hit,
  output reg  [35:0] t3_frame,
  output reg         t3_key_ok,
  output reg         t3_flag_ok,
  output reg         s0_hit,
  output reg  [35:0] s0_frame,
  output reg         s0_key_ok,
  output reg         s0_flag_ok,
  output reg         s1_hit,
  output reg  [35:0] s1_frame
);

  // table port: sweep, then writes, then lookups
  wire key_lookup = lookup_valid & (lookup_step == 2'd0);

  wire        key_enable = sweep_active | key_write | key_lookup;
  wire        key_store = sweep_active | key_write;
  wire [7:0]  key_address = sweep_active ? sweep_index : (key_write ? key_index : lookup_key);
  wire [63:0] key_base_data = sweep_active ? 64'd0 : key_base_word;
  wire [63:0] key_end_data = sweep_active ? 64'd0 : key_end_word;

  wire        way0_enable = sweep_active | (page_write & ~page_way) | lookup_valid;
  wire        way1_enable = sweep_active | (page_write & page_way) | lookup_valid;
  wire        page_store = sweep_active | page_write;
  wire [7:0]  page_address = sweep_active ? sweep_index : (page_write ? page_set : lookup_set);
  wire [63:0] page_data = sweep_active ? 64'd0 : page_word;

  wire [63:0] key_base_read;
  wire [63:0] key_end_read;
  wire [63:0] way0_read;
  wire [63:0] way1_read;

  rxe_sram_1rw #(.WIDTH(64)) u_key_base (
    .clk        (clk_core),
    .test_mode  (test_mode),
    .enable     (key_enable),
    .write      (key_store),
    .address    (key_address),
    .write_data (key_base_data),
    .read_data  (key_base_read)
  );

  rxe_sram_1rw #(.WIDTH(64)) u_key_end (
    .clk        (clk_core),
    .test_mode  (test_mode),
    .enable     (key_enable),
    .write      (key_store),
    .address    (key_address),
    .write_data (key_end_data),
    .read_data  (key_end_read)
  );

  rxe_sram_1rw #(.WIDTH(64)) u_page_way0 (
    .clk        (clk_core),
    .test_mode  (test_mode),
    .enable     (way0_enable),
    .write      (page_store),
    .address    (page_address),
    .write_data (page_data),
    .read_data  (way0_read)
  );

  rxe_sram_1rw #(.WIDTH(64)) u_page_way1 (
    .clk        (clk_core),
    .test_mode  (test_mode),
    .enable     (way1_enable),
    .write      (page_store),
    .address    (page_address),
    .write_data (page_data),
    .read_data  (way1_read)
  );

  // T2 request fields, beside the read data
  reg        t2_valid;
  reg [1:0]  t2_step;
  reg [23:0] t2_tag;
  reg [47:0] t2_start;
  reg [48:0] t2_end;
  reg [47:0] t2_flag;
  reg [48:0] t2_flag_end;

  wire t2_clk;

  rxe_clock_gate u_gate_t2 (
    .clk         (clk_core),
    .enable      (advance | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (t2_clk)
  );

  always @(posedge t2_clk) begin
    if (reset_logic)
      t2_valid <= 1'b0;
    else
      t2_valid <= lookup_valid;
    t2_step <= lookup_step;
    t2_tag <= lookup_tag;
  end

  wire bounds_clk;

  rxe_clock_gate u_gate_bounds (
    .clk         (clk_core),
    .enable      (key_lookup | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (bounds_clk)
  );

  always @(posedge bounds_clk) begin
    t2_start <= check_start;
    t2_end <= check_end;
    t2_flag <= check_flag;
    t2_flag_end <= check_flag_end;
  end

  // page hit, way 0 first
  wire way0_hit = way0_read[63] & (way0_read[59:36] == t2_tag);
  wire way1_hit = way1_read[63] & (way1_read[59:36] == t2_tag);
  wire [35:0] hit_frame = way0_hit ? way0_read[35:0] : way1_read[35:0];

  // bounds: each compare is the carry out of a subtraction
  wire [63:0] key_base = {16'd0, key_base_read[47:0]};
  wire        write_right = key_base_read[48];
  wire        signal_right = key_base_read[49];
  wire        key_present = key_base_read[50];

  wire start_above_base;
  wire end_below_limit;
  wire flag_above_base;
  wire flag_below_limit;
  wire [63:0] unused_start_difference;
  wire [63:0] unused_end_difference;
  wire [63:0] unused_flag_difference;
  wire [63:0] unused_flag_end_difference;
  wire        unused_word_bits = ^{key_base_read[63:51], way0_read[62:60], way1_read[62:60]};

  rxe_cia_adder #(.WIDTH(64)) u_start_compare (
    .a         ({16'd0, t2_start}),
    .b         (~key_base),
    .carry_in  (1'b1),
    .sum       (unused_start_difference),
    .carry_out (start_above_base)
  );

  rxe_cia_adder #(.WIDTH(64)) u_end_compare (
    .a         (key_end_read),
    .b         (~{15'd0, t2_end}),
    .carry_in  (1'b1),
    .sum       (unused_end_difference),
    .carry_out (end_below_limit)
  );

  rxe_cia_adder #(.WIDTH(64)) u_flag_compare (
    .a         ({16'd0, t2_flag}),
    .b         (~key_base),
    .carry_in  (1'b1),
    .sum       (unused_flag_difference),
    .carry_out (flag_above_base)
  );

  rxe_cia_adder #(.WIDTH(64)) u_flag_end_compare (
    .a         (key_end_read),
    .b         (~{15'd0, t2_flag_end}),
    .carry_in  (1'b1),
    .sum       (unused_flag_end_difference),
    .carry_out (flag_below_limit)
  );

  // the remote address space ends at 2^48: a range that ends beyond it is out of bounds,
  // since the page number after the last page would wrap to page 0
  wire end_in_space = ~t2_end[48] | (t2_end[47:0] == 48'd0);
  wire flag_in_space = ~t2_flag_end[48] | (t2_flag_end[47:0] == 48'd0);

  wire key_ok = key_present & write_right & start_above_base & end_below_limit & end_in_space;
  // the flag's 8 bytes must be aligned, so that they lie in the page of its one lookup
  wire flag_aligned = (t2_flag[2:0] == 3'd0);
  wire flag_ok = signal_right & flag_above_base & flag_below_limit & flag_in_space & flag_aligned;

  // T3 results
  reg       t3_valid;
  reg [1:0] t3_step;
  wire      t3_clk;

  rxe_clock_gate u_gate_t3 (
    .clk         (clk_core),
    .enable      (advance | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (t3_clk)
  );

  always @(posedge t3_clk) begin
    if (reset_logic)
      t3_valid <= 1'b0;
    else
      t3_valid <= t2_valid;
    t3_step <= t2_step;
    t3_hit <= way0_hit | way1_hit;
    t3_frame <= hit_frame;
    t3_key_ok <= key_ok;
    t3_flag_ok <= flag_ok;
  end

  // earlier steps of a fragment, kept for its decision
  wire save0 = advance & t3_valid & (t3_step == 2'd0);
  wire save1 = advance & t3_valid & (t3_step == 2'd1);
  wire save0_clk;
  wire save1_clk;

  rxe_clock_gate u_gate_save0 (
    .clk         (clk_core),
    .enable      (save0 | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (save0_clk)
  );

  rxe_clock_gate u_gate_save1 (
    .clk         (clk_core),
    .enable      (save1 | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (save1_clk)
  );

  always @(posedge save0_clk) begin
    s0_hit <= t3_hit;
    s0_frame <= t3_frame;
    s0_key_ok <= t3_key_ok;
    s0_flag_ok <= t3_flag_ok;
  end

  always @(posedge save1_clk) begin
    s1_hit <= t3_hit;
    s1_frame <= t3_frame;
  end

endmodule
