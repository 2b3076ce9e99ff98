module rxe_payload (
  input  wire          clk_core,
  input  wire          scan_en,
  input  wire          reset_logic,
  input  wire          advance,

  input  wire          beat_valid,
  input  wire          beat_first,
  input  wire          beat_last,
  input  wire          beat_payload,
  input  wire [6:0]    beat_amount,
  input  wire [6:0]    beat_last_byte,
  input  wire [1023:0] beat_data,

  output reg           p5_emit,
  output reg  [1023:0] p5_data,
  output reg  [127:0]  p5_strobe
);

  // a lane is one byte and its strobe, and each of the 16 copies of the
  // rotate amount selects for one slice of 8 lanes
  localparam LANES = 128;
  localparam LANE_BITS = 9;
  localparam WIDTH = LANES * LANE_BITS;
  localparam SLICES = 16;
  localparam SLICE_LANES = LANES / SLICES;

  genvar lane;
  genvar slice;
  genvar level;

  // P2: beat, stream-order byte mask and amount copies
  wire [LANES-1:0] from_start;
  wire [LANES-1:0] to_end;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_mask
      if (lane < 32) begin : g_header
        assign from_start[lane] = ~beat_first;
      end else begin : g_body
        assign from_start[lane] = 1'b1;
      end
      if (lane == 0) begin : g_first_lane
        assign to_end[lane] = 1'b1;
      end else begin : g_other_lane
        assign to_end[lane] = ~beat_last | (lane <= beat_last_byte);
      end
    end
  endgenerate

  wire [LANES-1:0] beat_mask = {LANES{beat_valid & beat_payload}} & from_start & to_end;

  reg               p2_valid;
  reg               p2_last;
  reg [WIDTH-1:0]   p2_lanes;
  reg [SLICES*7-1:0] p2_amount;

  wire [WIDTH-1:0] beat_lanes;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_pack
      assign beat_lanes[lane * LANE_BITS +: LANE_BITS] = {beat_mask[lane], beat_data[lane * 8 +: 8]};
    end
  endgenerate

  wire p2_clk;

  rxe_clock_gate u_gate_p2 (
    .clk         (clk_core),
    .enable      (advance | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  always @(posedge p2_clk) begin
    if (reset_logic) begin
      p2_valid <= 1'b0;
      p2_last <= 1'b0;
    end else begin
      p2_valid <= beat_valid;
      p2_last <= beat_last;
    end
    p2_lanes <= beat_lanes;
    p2_amount <= {SLICES{beat_amount}};
  end

  // P3: rotate by whole 16-byte granules
  wire [WIDTH-1:0] granule_stage [0:3];

  assign granule_stage[0] = p2_lanes;

  generate
    for (level = 0; level < 3; level = level + 1) begin : g_granule
      for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
        localparam SOURCE = (lane + LANES - (16 << level)) % LANES;
        wire select = p2_amount[(lane / SLICE_LANES) * 7 + 4 + level];
        assign granule_stage[level + 1][lane * LANE_BITS +: LANE_BITS] = select ? granule_stage[level][SOURCE * LANE_BITS +: LANE_BITS] : granule_stage[level][lane * LANE_BITS +: LANE_BITS];
      end
    end
  endgenerate

  // the bytes that land in the upper lanes are stream bytes 0 to 127 - amount
  wire [LANES-1:0] p2_mask;
  wire [LANES-1:0] lands_upper;
  wire [6:0]       upper_limit = ~p2_amount[6:0];

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lands
      assign p2_mask[lane] = p2_lanes[lane * LANE_BITS + 8];
      if (lane == 0) begin : g_first_byte
        assign lands_upper[lane] = 1'b1;
      end else begin : g_other_byte
        assign lands_upper[lane] = lane <= upper_limit;
      end
    end
  endgenerate

  reg                p3_valid;
  reg                p3_last;
  reg                p3_beat_any;
  reg [WIDTH-1:0]    p3_lanes;
  reg [SLICES*4-1:0] p3_amount_low;
  reg [13:0]         p3_amount;

  wire [SLICES*4-1:0] amount_low;

  generate
    for (slice = 0; slice < SLICES; slice = slice + 1) begin : g_low
      assign amount_low[slice * 4 +: 4] = p2_amount[slice * 7 +: 4];
    end
  endgenerate

  wire p3_clk;

  rxe_clock_gate u_gate_p3 (
    .clk         (clk_core),
    .enable      (advance | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (p3_clk)
  );

  always @(posedge p3_clk) begin
    if (reset_logic) begin
      p3_valid <= 1'b0;
      p3_last <= 1'b0;
      p3_beat_any <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
      p3_last <= p2_last;
      p3_beat_any <= p2_valid & |(p2_mask & lands_upper);
    end
    p3_lanes <= granule_stage[3];
    p3_amount_low <= amount_low;
    p3_amount <= {p2_amount[(SLICES - 1) * 7 +: 7], p2_amount[6:0]};
  end

  // P4: rotate by bytes, and mark the lanes that close the older line
  wire [WIDTH-1:0] byte_stage [0:4];

  assign byte_stage[0] = p3_lanes;

  generate
    for (level = 0; level < 4; level = level + 1) begin : g_byte
      for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
        localparam SOURCE = (lane + LANES - (1 << level)) % LANES;
        wire select = p3_amount_low[(lane / SLICE_LANES) * 4 + level];
        assign byte_stage[level + 1][lane * LANE_BITS +: LANE_BITS] = select ? byte_stage[level][SOURCE * LANE_BITS +: LANE_BITS] : byte_stage[level][lane * LANE_BITS +: LANE_BITS];
      end
    end
  endgenerate

  wire [LANES-1:0] upper_lanes;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_upper
      if (lane < LANES / 2) begin : g_low_half
        assign upper_lanes[lane] = lane >= p3_amount[6:0];
      end else begin : g_high_half
        assign upper_lanes[lane] = lane >= p3_amount[13:7];
      end
    end
  endgenerate

  // the carry-over lanes go out with a beat, or alone in the bubble after a
  // fragment's last beat, so the gate for the next cycle is known here
  wire [LANES-1:0] take_next = upper_lanes & {LANES{p3_valid}};

  reg                     p4_valid;
  reg                     p4_last;
  reg [WIDTH-1:0]         p4_lanes;
  reg [LANES-1:0]         p4_take;
  reg                     p4_beat_any;
  reg [SLICES/2-1:0]      p4_carry_gate;

  wire p4_clk;

  rxe_clock_gate u_gate_p4 (
    .clk         (clk_core),
    .enable      (advance | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (p4_clk)
  );

  always @(posedge p4_clk) begin
    if (reset_logic) begin
      p4_valid <= 1'b0;
      p4_last <= 1'b0;
      p4_beat_any <= 1'b0;
      p4_carry_gate <= {SLICES/2{1'b0}};
    end else begin
      p4_valid <= p3_valid;
      p4_last <= p3_last;
      p4_beat_any <= p3_beat_any;
      p4_carry_gate <= {SLICES/2{p3_valid | (p4_valid & p4_last)}};
    end
    p4_lanes <= byte_stage[4];
    p4_take <= take_next;
  end

  // P5: the upper lanes of a beat close the line held in the carry-over
  // register, and its lower lanes start the next line
  reg [1023:0]    carry_data;
  reg [LANES-1:0] carry_strobe;
  reg             carry_any;
  reg             carry_closing;

  wire [1023:0]    rotated_data;
  wire [LANES-1:0] rotated_strobe;
  wire [LANES-1:0] carry_gate;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_unpack
      assign rotated_data[lane * 8 +: 8] = p4_lanes[lane * LANE_BITS +: 8];
      assign rotated_strobe[lane] = p4_lanes[lane * LANE_BITS + 8];
      assign carry_gate[lane] = p4_carry_gate[lane / 16];
    end
  endgenerate

  wire [LANES-1:0] merged_strobe = (p4_take & rotated_strobe) | (~p4_take & carry_strobe & carry_gate);
  wire [LANES-1:0] next_carry_strobe = rotated_strobe & ~p4_take;
  wire [1023:0]    merged_data;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_merge
      assign merged_data[lane * 8 +: 8] = p4_take[lane] ? rotated_data[lane * 8 +: 8] : carry_data[lane * 8 +: 8];
    end
  endgenerate

  wire p5_clk;

  rxe_clock_gate u_gate_p5 (
    .clk         (clk_core),
    .enable      (advance | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (p5_clk)
  );

  always @(posedge p5_clk) begin
    if (reset_logic)
      p5_emit <= 1'b0;
    else
      p5_emit <= p4_beat_any | (carry_any & p4_carry_gate[0]);
    p5_data <= merged_data;
    p5_strobe <= merged_strobe;
  end

  wire carry_data_clk;

  rxe_clock_gate u_gate_carry_data (
    .clk         (clk_core),
    .enable      ((advance & p4_valid) | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (carry_data_clk)
  );

  always @(posedge carry_data_clk) begin
    carry_data <= rotated_data;
  end

  wire carry_strobe_clk;

  rxe_clock_gate u_gate_carry_strobe (
    .clk         (clk_core),
    .enable      ((advance & (p4_valid | carry_closing)) | reset_logic),
    .test_enable (scan_en),
    .gated_clk   (carry_strobe_clk)
  );

  always @(posedge carry_strobe_clk) begin
    if (reset_logic | ~p4_valid) begin
      carry_strobe <= {LANES{1'b0}};
      carry_any <= 1'b0;
      carry_closing <= 1'b0;
    end else begin
      carry_strobe <= next_carry_strobe;
      carry_any <= |next_carry_strobe;
      carry_closing <= p4_last;
    end
  end

endmodule
