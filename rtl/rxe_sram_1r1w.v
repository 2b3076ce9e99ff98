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

  // each port's clock runs only in a cycle that uses the port. The two gates share the clock and
  // sit side by side at the macro, so a read and a write of one row in one cycle still see one
  // edge. In test mode both gates are open and both enables are held off.
  wire read_clock;
  wire write_clock;

  rxe_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_chip_enable),
    .test_enable (test_mode),
    .gated_clk   (read_clock)
  );

  rxe_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_chip_enable),
    .test_enable (test_mode),
    .gated_clk   (write_clock)
  );

  generate
    if (DEPTH == 64) begin : g_64x64
      fakeregfile_64x64 u_macro (
        .rclk      (read_clock),
        .ren_in    (read_chip_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (write_clock),
        .wen_in    (write_chip_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
      );
    end else begin : g_128x64
      fakeregfile_128x64 u_macro (
        .rclk      (read_clock),
        .ren_in    (read_chip_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (write_clock),
        .wen_in    (write_chip_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
      );
    end
  endgenerate

endmodule
