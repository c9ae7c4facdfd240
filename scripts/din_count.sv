// Counts the write-data toggles of every tnr_sram_1p in a bench run, for
// scripts/line_memory_toggles.sh: rising and falling bits of write_data at
// each clock edge, and the writes. A measurement, not a check.
module din_count #(parameter int BITS = 64) (input logic clk, input logic [BITS-1:0] din, input logic we);
  longint rises = 0, falls = 0, writes = 0;
  logic [BITS-1:0] last = '0;
  always @(posedge clk) begin
    rises += $countones(din & ~last);
    falls += $countones(~din & last);
    if (we) writes++;
    last <= din;
  end
  final $display("DIN %m bits %0d rises %0d falls %0d writes %0d", BITS, rises, falls, writes);
endmodule

bind tnr_sram_1p din_count #(.BITS(BITS)) u_din_count (.clk(clk), .din(write_data), .we(enable && write));
