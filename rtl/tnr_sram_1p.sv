module tnr_sram_1p #(
  parameter int WORDS = 1024,
  parameter int BITS = 64
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [BITS-1:0]          write_data,
  input  logic [BITS-1:0]          write_mask,
  output logic [BITS-1:0]          read_data
);

  logic write_enable;
  logic read_enable;

  assign write_enable = enable & write;
  assign read_enable = enable & ~write;

  // only the three sizes below exist as macros; any other leaves read_data undriven
  if (WORDS == 1024 && BITS == 64) begin : g_1024x64
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(enable),
      .A_WEN(write_enable),
      .A_REN(read_enable),
      .A_ADDR(address),
      .A_DIN(write_data),
      .A_DLY(1'b1),
      .A_DOUT(read_data),
      .A_BM(write_mask),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR('0),
      .A_BIST_DIN('0),
      .A_BIST_BM('0)
    );
  end else if (WORDS == 512 && BITS == 64) begin : g_512x64
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(enable),
      .A_WEN(write_enable),
      .A_REN(read_enable),
      .A_ADDR(address),
      .A_DIN(write_data),
      .A_DLY(1'b1),
      .A_DOUT(read_data),
      .A_BM(write_mask),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR('0),
      .A_BIST_DIN('0),
      .A_BIST_BM('0)
    );
  end else if (WORDS == 512 && BITS == 32) begin : g_512x32
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(enable),
      .A_WEN(write_enable),
      .A_REN(read_enable),
      .A_ADDR(address),
      .A_DIN(write_data),
      .A_DLY(1'b1),
      .A_DOUT(read_data),
      .A_BM(write_mask),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR('0),
      .A_BIST_DIN('0),
      .A_BIST_BM('0)
    );
  end

endmodule
