module rxe_cia_adder #(
  parameter WIDTH = 64
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  input  wire             carry_in,
  output wire [WIDTH-1:0] sum,
  output wire             carry_out
);

  // each block is one bit longer than the one below it, so its own ripple
  // settles at about the time the incoming block carry arrives
  localparam FIRST_SIZE = 2;

  function integer block_low;
    input integer index;
    integer step;
    begin
      block_low = 0;
      for (step = 0; step < index; step = step + 1)
        block_low = block_low + FIRST_SIZE + step;
      if (block_low > WIDTH)
        block_low = WIDTH;
    end
  endfunction

  function integer block_total;
    input integer width;
    integer count;
    begin
      count = 0;
      while (block_low(count) < width)
        count = count + 1;
      block_total = count;
    end
  endfunction

  localparam BLOCKS = block_total(WIDTH);

  wire [WIDTH-1:0] propagate = a ^ b;
  wire [WIDTH-1:0] carry_generate = a & b;
  wire [BLOCKS:0]  block_carry;

  assign block_carry[0] = carry_in;

  genvar block;
  genvar position;
  generate
    for (block = 0; block < BLOCKS; block = block + 1) begin : g_block
      localparam LOW = block_low(block);
      localparam SIZE = block_low(block + 1) - LOW;

      wire [SIZE:0]   ripple;
      wire [SIZE-1:0] partial;

      // block 0 ripples the real carry, the others add zero and increment
      if (block == 0) begin : g_first
        assign ripple[0] = carry_in;
      end else begin : g_rest
        assign ripple[0] = 1'b0;
      end

      for (position = 0; position < SIZE; position = position + 1) begin : g_bit
        assign partial[position] = propagate[LOW + position] ^ ripple[position];
        assign ripple[position + 1] = carry_generate[LOW + position] | (propagate[LOW + position] & ripple[position]);
      end

      if (block == 0) begin : g_first_sum
        assign sum[LOW + SIZE - 1:LOW] = partial;
        assign block_carry[1] = ripple[SIZE];
      end else begin : g_increment
        wire [SIZE-1:0] ones_below;
        wire [SIZE-1:0] all_propagate;

        assign ones_below[0] = 1'b1;
        assign all_propagate[0] = propagate[LOW];
        for (position = 1; position < SIZE; position = position + 1) begin : g_chain
          assign ones_below[position] = ones_below[position - 1] & partial[position - 1];
          assign all_propagate[position] = all_propagate[position - 1] & propagate[LOW + position];
        end

        assign sum[LOW + SIZE - 1:LOW] = partial ^ (ones_below & {SIZE{block_carry[block]}});
        assign block_carry[block + 1] = ripple[SIZE] | (all_propagate[SIZE - 1] & block_carry[block]);
      end
    end
  endgenerate

  assign carry_out = block_carry[BLOCKS];

endmodule
