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

  // the macro is clocked only in a cycle that reads or writes it. In test mode the gate is open
  // and the chip enable is held off, so the macro sees the clock but is never accessed.
  wire macro_clock;

  rxe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (test_mode),
    .gated_clk   (macro_clock)
  );

  generate
    if (WIDTH == 128) begin : g_256x128
      fakeram_256x128 u_macro (
        .clk     (macro_clock),
        .ce_in   (chip_enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
      );
    end else begin : g_256x64
      fakeram_256x64 u_macro (
        .clk     (macro_clock),
        .ce_in   (chip_enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
      );
    end
  endgenerate

endmodule
