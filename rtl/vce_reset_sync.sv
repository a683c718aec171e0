// Reset synchronizer

module vce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic q
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // Pass the raw reset in scan mode so that the tester controls every flop.
  // The OR needs no mux, because the raw reset also clears the second stage.
  assign q = second | (scan_mode & rst_n);

endmodule
