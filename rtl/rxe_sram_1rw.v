module rxe_sram_1rw #(
  parameter WIDTH = 64
) (
  input  wire             clk,
  input  wire             test_mode,
  input  wire             enable,
  input  wire             write,
  input  wire [7:0]       address,
  input  wire [WIDTH-1:0] write_data,
  output wire [WIDTH-1:0] read_data
);

  // shifting must never write a macro
  wire chip_enable = enable & ~test_mode;

  generate
    if (WIDTH == 128) begin : g_256x128
      fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
      );
    end else begin : g_256x64
      fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
      );
    end
  endgenerate

endmodule
