module rxe_sram_1r1w #(
  parameter DEPTH = 128
) (
  input  wire                     clk,
  input  wire                     test_mode,
  input  wire                     read_enable,
  input  wire [$clog2(DEPTH)-1:0] read_address,
  output wire [63:0]              read_data,
  input  wire                     write_enable,
  input  wire [$clog2(DEPTH)-1:0] write_address,
  input  wire [63:0]              write_data,
  input  wire [63:0]              write_mask
);

  // shifting must never write a macro
  wire read_chip_enable = read_enable & ~test_mode;
  wire write_chip_enable = write_enable & ~test_mode;

  generate
    if (DEPTH == 64) begin : g_64x64
      fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .ren_in    (read_chip_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write_chip_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
      );
    end else begin : g_128x64
      fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (read_chip_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write_chip_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
      );
    end
  endgenerate

endmodule
