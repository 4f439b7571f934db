// Counts the clock edges at which a macro is enabled, for the power estimate.
module enable_count (
  input logic clk,
  input logic enable,
  input logic write,
  input logic read
);

  longint edges;
  longint enabled;
  longint enabled_writes;
  longint enabled_reads;

  initial begin
    edges = 0;
    enabled = 0;
    enabled_writes = 0;
    enabled_reads = 0;
  end

  always @(posedge clk) begin
    edges <= edges + 1;
    if (enable) begin
      enabled <= enabled + 1;
      enabled_writes <= enabled_writes + longint'(write);
      enabled_reads <= enabled_reads + longint'(read);
    end
  end

  final begin
    $display("ENABLES %m edges %0d enabled %0d writes %0d reads %0d", edges, enabled, enabled_writes, enabled_reads);
  end

endmodule

bind bse_sram enable_count u_enable_count (
  .clk    (clk),
  .enable (enable),
  .write  (write),
  .read   (read)
);
