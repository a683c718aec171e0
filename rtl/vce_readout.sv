// Read-out select stage

module vce_readout (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic        select,
  input  logic [63:0] first,
  input  logic [63:0] second,
  output logic [63:0] data
);

  logic stage_clk;

  vce_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    data <= select ? second : first;
  end

endmodule
